`timescale 1ns / 1ps

module dddc_tb;
  import dddc_tb_pkg::*;

  localparam int READ_RING = 4096;
  localparam int WRITE_RING = 4096;
  localparam int CREDITS = 64;
  localparam int CLEAR_CYCLES = 257;
  localparam int OPEN_SLACK = 24;
  localparam int APB_TIMEOUT = 16;
  localparam int APB_TABLE_TIMEOUT = 400;
  localparam int APB_MAX_CYCLES = 8;
  localparam int MAX_ERRORS = 20;
  localparam int RECENT_WRITES = 16;
  localparam int RECENT_MARGIN = 2;
  localparam int DEMAND_SLOTS = 48;
  localparam int READY_LOG = 4096;
  localparam logic [33:0] POOL_BASE = 34'h1_2340_0000;
  localparam logic [33:0] FRESH_BASE = 34'h2_0000_0000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_MARK_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_SCRUB_START_LO = 12'h014;
  localparam logic [11:0] REG_SCRUB_START_HI = 12'h018;
  localparam logic [11:0] REG_SCRUB_END_LO = 12'h01C;
  localparam logic [11:0] REG_SCRUB_END_HI = 12'h020;
  localparam logic [11:0] REG_SCRUB_INTERVAL = 12'h024;
  localparam logic [11:0] REG_CE_COUNT = 12'h028;
  localparam logic [11:0] REG_UE_COUNT = 12'h02C;
  localparam logic [11:0] REG_WB_COUNT = 12'h030;
  localparam logic [11:0] REG_WB_DROP_COUNT = 12'h034;
  localparam logic [11:0] REG_CANCEL_COUNT = 12'h038;
  localparam logic [11:0] REG_EVENT_DROP_COUNT = 12'h03C;
  localparam logic [11:0] REG_EVENT_MERGE_COUNT = 12'h040;
  localparam logic [11:0] REG_LOG_DROP_COUNT = 12'h044;
  localparam logic [11:0] REG_SCRUB_COUNT = 12'h048;
  localparam logic [11:0] REG_MARK_INDEX = 12'h050;
  localparam logic [11:0] REG_MARK_DATA = 12'h054;
  localparam logic [11:0] REG_MARK_CMD = 12'h058;
  localparam logic [11:0] REG_COUNT_INDEX = 12'h060;
  localparam logic [11:0] REG_COUNT_CMD = 12'h064;
  localparam logic [11:0] REG_COUNT_DATA0 = 12'h068;
  localparam logic [11:0] REG_LOG_LO = 12'h080;
  localparam logic [11:0] REG_LOG_HI = 12'h084;
  localparam logic [11:0] REG_LOG_COUNT = 12'h088;

  localparam logic [4:0] CTRL_RESET = 5'b10101;
  localparam logic [4:0] CTRL_WRITEBACK = 5'b00001;
  localparam logic [4:0] CTRL_SCRUB = 5'b00010;
  localparam logic [4:0] CTRL_AUTO_MARK = 5'b00100;
  localparam logic [4:0] CTRL_IRQ_CE = 5'b01000;
  localparam logic [4:0] CTRL_IRQ_UE = 5'b10000;

  localparam logic [1:0] WB_NONE = 2'd0;
  localparam logic [1:0] WB_SURE = 2'd1;
  localparam logic [1:0] WB_MAYBE = 2'd2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  typedef struct packed {
    logic [33:0] addr;
    logic [7:0] tag;
    logic [7:0] rank_bank;
    logic scrub;
    logic dfi_done;
    logic exited;
    logic returned;
    logic wb_seen;
    logic [1:0] wb_class;
    int epoch;
    int issue;
    int dfi;
    int predicted;
    int wb_cycle;
    logic mark_valid;
    logic [5:0] mark_device;
    logic [35:0] saturated;
    logic [575:0] raw;
    decode_t result;
  } read_t;

  typedef struct packed {
    logic [33:0] addr;
    logic scrub;
    logic ahead;
    int not_before;
    int delay;
    logic [575:0] error;
  } read_request_t;

  typedef struct packed {
    logic [33:0] addr;
    logic [7:0] tag;
    logic [511:0] data;
    int not_before;
    int last_offer;
  } write_request_t;

  typedef struct packed {
    int due;
    logic [6:0] slot;
    logic [575:0] line;
    logic [33:0] addr;
    logic [575:0] old_raw;
    logic [511:0] old_data;
    int owner;
  } dfi_write_t;

  typedef struct packed {
    int cycle;
    logic [6:0] slot;
    logic [33:0] addr;
    logic corrected;
  } announcement_t;

  // ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [31:0] scan_in;
  wire [31:0] scan_out;
  logic [575:0] dfi_rddata;
  logic dfi_rddata_valid;
  wire [575:0] dfi_wrdata;
  wire dfi_wrdata_en;
  logic fab_wr_valid;
  wire fab_wr_ready;
  logic [33:0] fab_wr_addr;
  logic [7:0] fab_wr_tag;
  logic [511:0] fab_wr_data;
  wire fab_rd_valid;
  logic fab_rd_ready;
  wire [33:0] fab_rd_addr;
  wire [7:0] fab_rd_tag;
  wire [511:0] fab_rd_data;
  wire [1:0] fab_rd_status;
  logic cmd_rd_valid;
  logic [33:0] cmd_rd_addr;
  logic [7:0] cmd_rd_rank_bank;
  logic [7:0] cmd_rd_tag;
  logic cmd_rd_scrub;
  wire cmd_rd_credit;
  logic cmd_wr_valid;
  logic [6:0] cmd_wr_slot;
  wire cmd_wq_valid;
  logic cmd_wq_ready;
  wire [6:0] cmd_wq_slot;
  wire [33:0] cmd_wq_addr;
  wire [7:0] cmd_wq_tag;
  wire cmd_wq_corrected;
  wire cmd_scrub_valid;
  logic cmd_scrub_ready;
  wire [33:0] cmd_scrub_addr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq_ce;
  wire irq_ue;

  dddc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_en(dfi_wrdata_en),
    .fab_wr_valid(fab_wr_valid),
    .fab_wr_ready(fab_wr_ready),
    .fab_wr_addr(fab_wr_addr),
    .fab_wr_tag(fab_wr_tag),
    .fab_wr_data(fab_wr_data),
    .fab_rd_valid(fab_rd_valid),
    .fab_rd_ready(fab_rd_ready),
    .fab_rd_addr(fab_rd_addr),
    .fab_rd_tag(fab_rd_tag),
    .fab_rd_data(fab_rd_data),
    .fab_rd_status(fab_rd_status),
    .cmd_rd_valid(cmd_rd_valid),
    .cmd_rd_addr(cmd_rd_addr),
    .cmd_rd_rank_bank(cmd_rd_rank_bank),
    .cmd_rd_tag(cmd_rd_tag),
    .cmd_rd_scrub(cmd_rd_scrub),
    .cmd_rd_credit(cmd_rd_credit),
    .cmd_wr_valid(cmd_wr_valid),
    .cmd_wr_slot(cmd_wr_slot),
    .cmd_wq_valid(cmd_wq_valid),
    .cmd_wq_ready(cmd_wq_ready),
    .cmd_wq_slot(cmd_wq_slot),
    .cmd_wq_addr(cmd_wq_addr),
    .cmd_wq_tag(cmd_wq_tag),
    .cmd_wq_corrected(cmd_wq_corrected),
    .cmd_scrub_valid(cmd_scrub_valid),
    .cmd_scrub_ready(cmd_scrub_ready),
    .cmd_scrub_addr(cmd_scrub_addr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq_ce(irq_ce),
    .irq_ue(irq_ue)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int errors;
  bit finished;

  // bench state, all set by reset_bench before the first clock edge
  int cycle;
  int epoch;
  bit checks_on;
  bit in_reset;
  bit open_seen;
  int release_cycle;
  int open_cycle;
  int credit_burst;
  bit garbage_inputs;

  // scheduler
  int credits;
  int outstanding;
  read_request_t read_queue[$];
  read_request_t scrub_queue[$];
  bit read_generator;
  bit read_hold;
  int phy_delay_min;
  int phy_delay_max;
  int last_due;
  int phy_queue[$];
  int phy_due[$];
  bit orphan_request;
  int next_tag;
  bit tag_busy [256];
  int tag_read [256];

  read_t reads [READ_RING];
  int read_count;
  int exit_queue[$];
  int pending_wb[$];

  // memory behind the PHY
  logic [575:0] memory_raw [logic [33:0]];
  logic [511:0] memory_data [logic [33:0]];
  int pending_writes [logic [33:0]];

  // fabric writes
  write_request_t write_queue[$];
  bit write_generator;
  int write_percent;
  int workload_mix;
  logic [33:0] write_addr [WRITE_RING];
  logic [7:0] write_tag [WRITE_RING];
  logic [511:0] write_data [WRITE_RING];
  int write_accept [WRITE_RING];
  int write_handshake [WRITE_RING];
  int write_epoch [WRITE_RING];
  int write_slot [WRITE_RING];
  int write_free [WRITE_RING];
  bit write_done [WRITE_RING];
  int write_count;
  int unannounced[$];

  // write slots and announcements
  bit slot_busy [128];
  logic [33:0] slot_addr [128];
  logic [511:0] slot_data [128];
  bit slot_corrected [128];
  int slot_owner [128];
  int write_fifo[$];
  bit hold_writes;
  logic [1:0] hold_banks;
  bit log_announcements;
  announcement_t announcements[$];
  int ready_log_start;
  bit ready_log [READY_LOG];
  dfi_write_t dfi_expect[$];
  bit wq_pending;
  logic [6:0] wq_slot;
  logic [33:0] wq_addr;
  logic [7:0] wq_tag;
  logic wq_corrected;

  // fabric read return
  bit rd_pending;
  logic [33:0] rd_addr;
  logic [7:0] rd_tag;
  logic [511:0] rd_data;
  logic [1:0] rd_status;
  int rd_ready_mode;
  int rd_ready_percent;
  int last_stall;
  int reserved [64];
  int write_blocked [64];
  int wq_ready_mode;
  int wq_ready_percent;
  int wq_ready_pulse;
  int scrub_ready_percent;

  // scrub requests seen
  logic [33:0] scrub_seen[$];
  int scrub_seen_cycle[$];
  int scrub_seen_raise[$];
  bit scrub_offered;
  int scrub_raise;

  // mirrors of the codec's tables and settings
  logic [4:0] ctrl;
  bit mark_valid [256];
  logic [5:0] mark_device [256];
  int device_events [256][36];
  logic [35:0] saturated_list [256];

  // statistics since the last clear_statistics
  int stat_reads;
  int stat_returned;
  int stat_corrected;
  int stat_uncorrectable;
  int stat_scrub_corrected;
  int stat_scrub_uncorrectable;
  int stat_scrub_done;
  int stat_wb_sure;
  int stat_wb_maybe;
  int stat_wb_announced;
  int stat_demand_announced;
  int stat_dfi_writes;
  int stat_fab_writes;

  // figures
  int worst_clean;
  int worst_corrected;
  int window_start;
  int window_end;
  int window_reads;
  int window_writes;
  int window_fab_writes;
  int apb_worst_cycles;

  // inputs for the next cycle
  logic next_cmd_rd_valid;
  logic [33:0] next_cmd_rd_addr;
  logic [7:0] next_cmd_rd_rank_bank;
  logic [7:0] next_cmd_rd_tag;
  logic next_cmd_rd_scrub;
  logic next_cmd_wr_valid;
  logic [6:0] next_cmd_wr_slot;
  logic next_dfi_valid;
  logic [575:0] next_dfi_data;
  logic next_fab_wr_valid;
  logic [33:0] next_fab_wr_addr;
  logic [7:0] next_fab_wr_tag;
  logic [511:0] next_fab_wr_data;
  logic next_fab_rd_ready;
  logic next_cmd_wq_ready;
  logic next_cmd_scrub_ready;

  // reporting

  // set at its declaration, since a random start state must not release the test processes early
  bit test_ready = 1'b0;

  task automatic finish_run();
    finished = 1;
    note($sformatf("longest APB access %0d pclk cycles", apb_worst_cycles));
    print_figures();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // lines and memory

  function automatic logic [511:0] seed_data(input logic [33:0] addr);
    logic [31:0] state;
    logic [511:0] data;
    state = addr[31:0] ^ {28'h9e3779b, 2'b00, addr[33:32]};
    if (state == 32'h0) state = 32'h1;
    for (int i = 0; i < 16; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      data[32 * i +: 32] = state;
    end
    return data;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) data[32 * i +: 32] = $urandom;
    return data;
  endfunction

  function automatic logic [575:0] random_line();
    logic [575:0] line;
    for (int i = 0; i < 18; i++) line[32 * i +: 32] = $urandom;
    return line;
  endfunction

  function automatic logic [7:0] random_symbol();
    return 8'($urandom_range(1, 255));
  endfunction

  function automatic logic [7:0] rank_bank_of(input logic [33:0] addr);
    return addr[7:0];
  endfunction

  function automatic void touch_line(input logic [33:0] addr);
    if (!memory_raw.exists(addr)) begin
      memory_data[addr] = seed_data(addr);
      memory_raw[addr] = encode_line(memory_data[addr]);
    end
  endfunction

  function automatic logic [511:0] line_value(input logic [33:0] addr);
    touch_line(addr);
    return memory_data[addr];
  endfunction

  // a soft error stored in memory, repaired only by a write
  function automatic void corrupt_line(input logic [33:0] addr, input logic [575:0] error);
    touch_line(addr);
    memory_raw[addr] = memory_raw[addr] ^ error;
  endfunction

  function automatic bit write_pending(input logic [33:0] addr);
    return pending_writes.exists(addr) && pending_writes[addr] > 0;
  endfunction

  // bench state

  function automatic void reset_scheduler();
    credits = 0;
    outstanding = 0;
    read_queue.delete();
    scrub_queue.delete();
    phy_queue.delete();
    phy_due.delete();
    exit_queue.delete();
    pending_wb.delete();
    orphan_request = 0;
    last_due = 0;
    for (int i = 0; i < 256; i++) begin
      tag_busy[i] = 0;
      tag_read[i] = 0;
    end
    write_queue.delete();
    unannounced.delete();
    for (int i = 0; i < 128; i++) begin
      slot_busy[i] = 0;
      slot_addr[i] = '0;
      slot_data[i] = '0;
      slot_corrected[i] = 0;
      slot_owner[i] = -1;
    end
    write_fifo.delete();

    // writes still in the four-cycle path never reach DRAM
    for (int k = dfi_expect.size() - 1; k >= 0; k--) begin
      memory_raw[dfi_expect[k].addr] = dfi_expect[k].old_raw;
      memory_data[dfi_expect[k].addr] = dfi_expect[k].old_data;
    end
    dfi_expect.delete();
    pending_writes.delete();
    wq_pending = 0;
    rd_pending = 0;
    for (int i = 0; i < 64; i++) begin
      reserved[i] = -1;
      write_blocked[i] = -1;
    end
    credit_burst = CREDITS;
    scrub_offered = 0;
    epoch++;
    ctrl = CTRL_RESET;
    for (int i = 0; i < 256; i++) begin
      mark_valid[i] = 0;
      mark_device[i] = '0;
      saturated_list[i] = '0;
      for (int d = 0; d < 36; d++) device_events[i][d] = 0;
    end
  endfunction

  function automatic void clear_statistics();
    stat_reads = 0;
    stat_returned = 0;
    stat_corrected = 0;
    stat_uncorrectable = 0;
    stat_scrub_corrected = 0;
    stat_scrub_uncorrectable = 0;
    stat_scrub_done = 0;
    stat_wb_sure = 0;
    stat_wb_maybe = 0;
    stat_wb_announced = 0;
    stat_demand_announced = 0;
    stat_dfi_writes = 0;
    stat_fab_writes = 0;
  endfunction

  function automatic void reset_bench();
    errors = 0;
    finished = 0;
    cycle = 0;
    epoch = 0;
    checks_on = 0;
    in_reset = 0;
    open_seen = 0;
    release_cycle = 0;
    open_cycle = -1;
    garbage_inputs = 0;
    read_generator = 0;
    read_hold = 0;
    phy_delay_min = 8;
    phy_delay_max = 8;
    next_tag = 0;
    read_count = 0;
    write_generator = 0;
    write_percent = 100;
    workload_mix = 0;
    write_count = 0;
    hold_writes = 0;
    hold_banks = 2'b00;
    log_announcements = 0;
    announcements.delete();
    ready_log_start = -1;
    rd_ready_mode = READY_ALWAYS;
    rd_ready_percent = 100;
    last_stall = -1000;
    wq_ready_mode = READY_ALWAYS;
    wq_ready_percent = 100;
    wq_ready_pulse = -1;
    scrub_ready_percent = 100;
    scrub_seen.delete();
    scrub_seen_cycle.delete();
    scrub_seen_raise.delete();
    worst_clean = -1;
    worst_corrected = -1;
    window_start = -1;
    window_end = -1;
    window_reads = 0;
    window_writes = 0;
    window_fab_writes = 0;
    apb_worst_cycles = 0;
    memory_raw.delete();
    memory_data.delete();
    for (int i = 0; i < WRITE_RING; i++) begin
      write_addr[i] = '0;
      write_tag[i] = '0;
      write_data[i] = '0;
      write_accept[i] = 0;
      write_handshake[i] = -1;
      write_epoch[i] = -1;
      write_slot[i] = -1;
      write_free[i] = -1;
      write_done[i] = 0;
    end
    for (int i = 0; i < READ_RING; i++) reads[i] = '0;
    reset_scheduler();
    clear_statistics();
    next_cmd_rd_valid = 0;
    next_cmd_rd_addr = '0;
    next_cmd_rd_rank_bank = '0;
    next_cmd_rd_tag = '0;
    next_cmd_rd_scrub = 0;
    next_cmd_wr_valid = 0;
    next_cmd_wr_slot = '0;
    next_dfi_valid = 0;
    next_dfi_data = '0;
    next_fab_wr_valid = 0;
    next_fab_wr_addr = '0;
    next_fab_wr_tag = '0;
    next_fab_wr_data = '0;
    next_fab_rd_ready = 1;
    next_cmd_wq_ready = 1;
    next_cmd_scrub_ready = 1;
  endfunction

  // a demand write accepted up to the exit, whose cmd_wq transfer is at most two cycles before the cmd_rd
  function automatic bit stale(input int id, input int last_accept);
    for (int w = write_count - 1; w >= 0 && w >= write_count - 512; w--) begin
      int i;
      i = w % WRITE_RING;
      if (write_epoch[i] != epoch || write_addr[i] != reads[id % READ_RING].addr || write_accept[i] > last_accept) continue;
      if (write_handshake[i] < 0 || write_handshake[i] >= reads[id % READ_RING].issue - 2) return 1;
    end
    return 0;
  endfunction

  // A device listed in the saturated list looked up at read issue never causes a write-back. One that
  // is not listed but has seven counted events may have been added by the manager since the lookup.
  function automatic bit device_unsaturated(input int i, input logic [5:0] device);
    return !reads[i].saturated[device] && device_events[reads[i].rank_bank][device] < 7;
  endfunction

  function automatic bit device_listed(input int i, input logic [5:0] device);
    return reads[i].saturated[device];
  endfunction

  // write-back class at the exit edge
  function automatic void classify(input int id);
    int i;
    bit unsaturated;
    bit possible;
    decode_t result;
    i = id % READ_RING;
    result = reads[i].result;
    reads[i].exited = 1;
    possible = ctrl[0] && (result.status == 2'd1 || result.status == 2'd2) && result.touched != 2'b00;
    unsaturated = (result.touched[0] && device_unsaturated(i, result.device0)) ||
                  (result.touched[1] && device_unsaturated(i, result.device1));
    if (!possible || stale(id, reads[i].dfi + 8)) reads[i].wb_class = WB_NONE;
    else if (unsaturated) reads[i].wb_class = WB_SURE;
    else if ((!result.touched[0] || device_listed(i, result.device0)) && (!result.touched[1] || device_listed(i, result.device1)))
      reads[i].wb_class = WB_NONE;
    else reads[i].wb_class = WB_MAYBE;

    // a line written back for sure stores in its cycle 9, which holds fabric writes off
    if (reads[i].wb_class == WB_SURE) begin
      stat_wb_sure++;
      write_blocked[(reads[i].dfi + 9) % 64] = reads[i].dfi + 9;
    end
    if (reads[i].wb_class == WB_MAYBE) stat_wb_maybe++;
    if (result.status != 2'd3) begin
      if (result.touched[0]) device_events[reads[i].rank_bank][result.device0]++;
      if (result.touched[1] && !(result.touched[0] && result.device0 == result.device1))
        device_events[reads[i].rank_bank][result.device1]++;
    end
    if (reads[i].scrub) begin
      outstanding--;
      stat_scrub_done++;
      if (result.status == 2'd1 || result.status == 2'd2) stat_scrub_corrected++;
      if (result.status == 2'd3) stat_scrub_uncorrectable++;
    end else begin
      if (result.status == 2'd1 || result.status == 2'd2) stat_corrected++;
      if (result.status == 2'd3) stat_uncorrectable++;
    end
    if (result.status == 2'd1 || result.status == 2'd2) pending_wb.push_back(id);
  endfunction

  function automatic void classify_exits();
    while (exit_queue.size() > 0 && reads[exit_queue[0] % READ_RING].dfi + 8 <= cycle) begin
      classify(exit_queue[0]);
      exit_queue.pop_front();
    end
    while (pending_wb.size() > 0 && read_count - pending_wb[0] > READ_RING / 2) void'(pending_wb.pop_front());
  endfunction

  // monitors, each for the cycle that ends at this edge

  // A write accepted in cycle t joins the recent-write set at edge t+1, and a write handshaken in
  // cycle h leaves it at edge h+4. The writes that must be held then may not exceed the set.
  function automatic void check_recent_room();
    int held;
    held = 1;
    for (int w = write_count - 1; w >= 0 && w >= write_count - 4 * RECENT_WRITES; w--) begin
      int k;
      k = w % WRITE_RING;
      if (write_epoch[k] == epoch && (write_handshake[k] < 0 || write_handshake[k] >= cycle - 2)) held++;
    end
    if (held > RECENT_WRITES)
      fail($sformatf("fabric write accepted with %0d writes to hold in the %0d-entry recent-write set", held, RECENT_WRITES));
  endfunction

  function automatic void monitor_fab_write();
    int w;
    if (fab_wr_ready === 1'bx || fab_wr_ready === 1'bz) fail("fab_wr_ready is unknown");
    if (ready_log_start >= 0 && cycle >= ready_log_start && cycle - ready_log_start < READY_LOG)
      ready_log[cycle - ready_log_start] = fab_wr_ready === 1'b1;
    if (fab_wr_ready === 1'b1 && write_blocked[cycle % 64] == cycle)
      fail($sformatf("fab_wr_ready high in cycle 9 of the line on dfi_rddata in cycle %0d, which is written back",
                     cycle - 9));
    if (!(fab_wr_valid && fab_wr_ready === 1'b1)) return;
    if (garbage_inputs) begin
      fail("fabric write accepted while the codec is in reset or clearing its tables");
      return;
    end
    if (write_queue.size() == 0) begin
      fail("fabric write handshake with nothing offered");
      return;
    end
    check_recent_room();
    w = write_count % WRITE_RING;
    write_addr[w] = write_queue[0].addr;
    write_tag[w] = write_queue[0].tag;
    write_data[w] = write_queue[0].data;
    write_accept[w] = cycle;
    write_handshake[w] = -1;
    write_epoch[w] = epoch;
    write_slot[w] = -1;
    write_free[w] = -1;
    write_done[w] = 0;
    unannounced.push_back(write_count);
    write_count++;
    write_queue.pop_front();
    stat_fab_writes++;
    if (cycle >= window_start && cycle < window_end) window_fab_writes++;
  endfunction

  function automatic void monitor_fab_read();
    int id;
    int i;
    int latency;
    if (fab_rd_valid === 1'b0) begin
      if (rd_pending) fail("fab_rd_valid fell before the line was taken");
      rd_pending = 0;
      return;
    end
    if (fab_rd_valid !== 1'b1) begin
      fail("fab_rd_valid is unknown");
      return;
    end
    if (rd_pending && (fab_rd_addr !== rd_addr || fab_rd_tag !== rd_tag || fab_rd_data !== rd_data ||
                       fab_rd_status !== rd_status))
      fail($sformatf("read return changed while stalled: tag %0h became %0h", rd_tag, fab_rd_tag));
    rd_pending = !fab_rd_ready;
    rd_addr = fab_rd_addr;
    rd_tag = fab_rd_tag;
    rd_data = fab_rd_data;
    rd_status = fab_rd_status;
    if (!fab_rd_ready) return;

    if ($isunknown(fab_rd_tag) || !tag_busy[fab_rd_tag]) begin
      fail($sformatf("read return with tag %0h that has no outstanding read", fab_rd_tag));
      return;
    end
    id = tag_read[fab_rd_tag];
    i = id % READ_RING;
    if (reads[i].scrub || !reads[i].dfi_done) begin
      fail($sformatf("read return with tag %0h before its DFI data (or a scrub line)", fab_rd_tag));
      return;
    end
    latency = cycle - reads[i].dfi;
    if (fab_rd_addr !== reads[i].addr)
      fail($sformatf("tag %0h: fab_rd_addr %0h, expected %0h", fab_rd_tag, fab_rd_addr, reads[i].addr));
    if (fab_rd_status !== reads[i].result.status)
      fail($sformatf("tag %0h addr %0h: fab_rd_status %0d, expected %0d (mark %0d/%0d)", fab_rd_tag, reads[i].addr,
                     fab_rd_status, reads[i].result.status, reads[i].mark_valid, reads[i].mark_device));
    if (fab_rd_data !== reads[i].result.data) begin
      int bad;
      bad = -1;
      for (int b = 63; b >= 0; b--) if (fab_rd_data[8 * b +: 8] !== reads[i].result.data[8 * b +: 8]) bad = b;
      fail($sformatf("tag %0h addr %0h status %0d: fab_rd_data differs, first at byte %0d (%0h, expected %0h)",
                     fab_rd_tag, reads[i].addr, reads[i].result.status, bad, fab_rd_data[8 * bad +: 8],
                     reads[i].result.data[8 * bad +: 8]));
    end
    if (latency < 4) fail($sformatf("tag %0h left %0d cycles after its DFI data", fab_rd_tag, latency));
    if (reads[i].predicted >= 0 && last_stall < reads[i].dfi - 2) begin
      if (cycle != reads[i].predicted)
        fail($sformatf("tag %0h status %0d: latency %0d cycles, expected %0d", fab_rd_tag, reads[i].result.status,
                       latency, reads[i].predicted - reads[i].dfi));
      if (reads[i].result.status == 2'd0 && reads[i].predicted == reads[i].dfi + 4 && latency > worst_clean)
        worst_clean = latency;
      if ((reads[i].result.status == 2'd1 || reads[i].result.status == 2'd2) && latency > worst_corrected)
        worst_corrected = latency;
    end
    reads[i].returned = 1;
    tag_busy[fab_rd_tag] = 0;
    outstanding--;
    stat_returned++;
    if (cycle >= window_start && cycle < window_end) window_reads++;
  endfunction

  // the oldest read of the line and tag that may be written back, else the oldest that may not
  function automatic int find_writeback_read(input logic [33:0] addr, input logic [7:0] tag);
    int chosen;
    chosen = -1;
    foreach (pending_wb[k]) begin
      int i;
      i = pending_wb[k] % READ_RING;
      if (reads[i].epoch == epoch && !reads[i].wb_seen && reads[i].addr == addr && reads[i].tag == tag &&
          (chosen < 0 || (reads[pending_wb[chosen] % READ_RING].wb_class == WB_NONE && reads[i].wb_class != WB_NONE)))
        chosen = k;
    end
    if (chosen >= 0) begin
      int id;
      id = pending_wb[chosen];
      pending_wb.delete(chosen);
      return id;
    end
    return -1;
  endfunction

  // a write-back may not first appear after a demand write to its line that the read could not see
  function automatic void check_writeback_order(input int id);
    int i;
    i = id % READ_RING;
    for (int w = write_count - 1; w >= 0 && w >= write_count - 512; w--) begin
      int k;
      k = w % WRITE_RING;
      if (write_epoch[k] != epoch || write_addr[k] != reads[i].addr || write_accept[k] >= cycle) continue;
      if (write_accept[k] >= reads[i].issue)
        fail($sformatf("write-back of %0h (read in cycle %0d) announced after a demand write accepted in cycle %0d",
                       reads[i].addr, reads[i].issue, write_accept[k]));
      else if (write_handshake[k] < 0 || write_handshake[k] >= reads[i].issue - 2)
        fail($sformatf("write-back of %0h (read in cycle %0d) after a demand write announced in cycle %0d",
                       reads[i].addr, reads[i].issue, write_handshake[k]));
    end
  endfunction

  function automatic void announcement_seen();
    int slot;
    slot = int'(cmd_wq_slot);
    if ($isunknown({cmd_wq_slot, cmd_wq_addr, cmd_wq_tag, cmd_wq_corrected})) begin
      fail("cmd_wq fields unknown while valid");
      return;
    end
    if (slot_busy[slot]) begin
      fail($sformatf("slot %0d announced again before its DFI write", slot));
      return;
    end
    if (!cmd_wq_corrected) begin
      int w;
      if (slot[5:0] >= 48) fail($sformatf("demand write announced in corrected slot %0d", slot));
      if (unannounced.size() == 0) begin
        fail($sformatf("demand write to %0h announced without a fabric write", cmd_wq_addr));
        return;
      end
      w = unannounced[0] % WRITE_RING;
      if (cycle < write_accept[w] + 3)
        fail($sformatf("demand write accepted in cycle %0d announced in cycle %0d", write_accept[w], cycle));
      if (cmd_wq_addr !== write_addr[w] || cmd_wq_tag !== write_tag[w])
        fail($sformatf("demand announcement %0h tag %0h, expected the oldest write %0h tag %0h", cmd_wq_addr, cmd_wq_tag,
                       write_addr[w], write_tag[w]));
      slot_data[slot] = write_data[w];
      slot_addr[slot] = write_addr[w];
      slot_owner[slot] = unannounced[0];
      slot_corrected[slot] = 0;
      write_slot[w] = slot;
      unannounced.pop_front();
      stat_demand_announced++;
    end else begin
      int id;
      int i;
      if (slot[5:0] < 48) fail($sformatf("corrected write announced in demand slot %0d", slot));
      id = find_writeback_read(cmd_wq_addr, cmd_wq_tag);
      if (id < 0) begin
        fail($sformatf("corrected write to %0h tag %0h with no corrected read to match", cmd_wq_addr, cmd_wq_tag));
        return;
      end
      i = id % READ_RING;
      if (reads[i].wb_class == WB_NONE)
        fail($sformatf("corrected write to %0h from a read that must not be written back (read in cycle %0d, DFI cycle %0d, %s, status %0d, outcomes %0d %0d, unmarked device corrected %b, mark %0d/%0d, %s)",
                       cmd_wq_addr, reads[i].issue, reads[i].dfi, reads[i].scrub ? "scrub" : "demand", reads[i].result.status,
                       reads[i].result.outcome0, reads[i].result.outcome1, reads[i].result.touched, reads[i].mark_valid,
                       reads[i].mark_device, !ctrl[0] ? "write-back disabled" : reads[i].result.touched == 2'b00 ||
                       reads[i].result.status == 2'd3 ? "no unmarked device corrected" : "stale"));
      check_writeback_order(id);
      reads[i].wb_seen = 1;
      reads[i].wb_cycle = cycle;
      slot_data[slot] = reads[i].result.data;
      slot_addr[slot] = reads[i].addr;
      slot_owner[slot] = id;
      slot_corrected[slot] = 1;
      stat_wb_announced++;
    end
    slot_busy[slot] = 1;
    if (log_announcements) begin
      announcement_t entry;
      entry.cycle = cycle;
      entry.slot = 7'(slot);
      entry.addr = slot_addr[slot];
      entry.corrected = slot_corrected[slot];
      announcements.push_back(entry);
    end
    if (pending_writes.exists(slot_addr[slot])) pending_writes[slot_addr[slot]]++;
    else pending_writes[slot_addr[slot]] = 1;
  endfunction

  function automatic void monitor_announcements();
    if (cmd_wq_valid === 1'b0) begin
      if (wq_pending) fail("cmd_wq_valid fell before the handshake");
      wq_pending = 0;
      return;
    end
    if (cmd_wq_valid !== 1'b1) begin
      fail("cmd_wq_valid is unknown");
      return;
    end
    if (wq_pending) begin
      if (cmd_wq_slot !== wq_slot || cmd_wq_addr !== wq_addr || cmd_wq_tag !== wq_tag || cmd_wq_corrected !== wq_corrected)
        fail("cmd_wq changed before the handshake");
    end else begin
      announcement_seen();
    end
    wq_slot = cmd_wq_slot;
    wq_addr = cmd_wq_addr;
    wq_tag = cmd_wq_tag;
    wq_corrected = cmd_wq_corrected;
    wq_pending = !cmd_wq_ready;
    if (cmd_wq_ready) begin
      int slot;
      slot = int'(cmd_wq_slot);
      write_fifo.push_back(slot);
      if (!slot_corrected[slot] && slot_owner[slot] >= 0) write_handshake[slot_owner[slot] % WRITE_RING] = cycle;
    end
  endfunction

  function automatic void monitor_dfi_write();
    while (dfi_expect.size() > 0 && dfi_expect[0].due < cycle) begin
      fail($sformatf("no DFI write data for slot %0d", dfi_expect[0].slot));
      dfi_expect.pop_front();
    end
    if (dfi_wrdata_en === 1'b0) begin
      if (dfi_expect.size() > 0 && dfi_expect[0].due == cycle) begin
        fail($sformatf("dfi_wrdata_en low %0d cycles after cmd_wr of slot %0d", 4, dfi_expect[0].slot));
        dfi_expect.pop_front();
      end
      return;
    end
    if (dfi_wrdata_en !== 1'b1) begin
      fail("dfi_wrdata_en is unknown");
      return;
    end
    if (dfi_expect.size() == 0 || dfi_expect[0].due != cycle) begin
      fail("DFI write data with no cmd_wr four cycles before");
      return;
    end
    if (dfi_wrdata !== dfi_expect[0].line) begin
      int bad;
      bad = 0;
      for (int b = 143; b >= 0; b--) if (dfi_wrdata[4 * b +: 4] !== dfi_expect[0].line[4 * b +: 4]) bad = b;
      fail($sformatf("dfi_wrdata of slot %0d differs, first at beat %0d device %0d", dfi_expect[0].slot, bad / 36, bad % 36));
    end
    if (dfi_expect[0].owner >= 0) write_done[dfi_expect[0].owner % WRITE_RING] = 1;
    dfi_expect.pop_front();
    stat_dfi_writes++;
    if (cycle >= window_start && cycle < window_end) window_writes++;
  endfunction

  function automatic void monitor_credit();
    if (open_seen && credit_burst > 0 && cmd_rd_credit !== 1'b1) begin
      fail($sformatf("only %0d of the %0d credits after opening came in consecutive cycles", CREDITS - credit_burst, CREDITS));
      credit_burst = 0;
    end
    if (cmd_rd_credit === 1'b1) begin
      if (!open_seen) begin
        open_seen = 1;
        open_cycle = cycle;
      end
      if (credit_burst > 0) credit_burst--;
      credits++;
      if (credits + outstanding > CREDITS) fail($sformatf("more than %0d read credits", CREDITS));
    end else if (cmd_rd_credit !== 1'b0) begin
      fail("cmd_rd_credit is unknown");
    end
  endfunction

  function automatic void monitor_scrub();
    read_request_t request;
    if (cmd_scrub_valid !== 1'b1) begin
      if (cmd_scrub_valid !== 1'b0) fail("cmd_scrub_valid is unknown");
      scrub_offered = 0;
      return;
    end
    if (!scrub_offered) scrub_raise = cycle;
    scrub_offered = !cmd_scrub_ready;
    if (!cmd_scrub_ready) return;
    request = '0;
    request.addr = cmd_scrub_addr;
    request.scrub = 1;
    scrub_queue.push_back(request);
    scrub_seen.push_back(cmd_scrub_addr);
    scrub_seen_cycle.push_back(cycle);
    scrub_seen_raise.push_back(scrub_raise);
  endfunction

  function automatic void check_closed_ports();
    if (cycle - release_cycle >= CLEAR_CYCLES) return;
    if (fab_wr_ready !== 1'b0 || fab_rd_valid !== 1'b0 || cmd_wq_valid !== 1'b0 || cmd_scrub_valid !== 1'b0 ||
        cmd_rd_credit !== 1'b0 || dfi_wrdata_en !== 1'b0)
      fail($sformatf("port open %0d cycles after rst_n release (table clear takes %0d): ready %b rd_valid %b wq %b scrub %b credit %b wr_en %b",
                     cycle - release_cycle, CLEAR_CYCLES, fab_wr_ready, fab_rd_valid, cmd_wq_valid, cmd_scrub_valid,
                     cmd_rd_credit, dfi_wrdata_en));
  endfunction

  function automatic void check_reset_outputs();
    if (fab_wr_ready !== 1'b0 || fab_rd_valid !== 1'b0 || cmd_wq_valid !== 1'b0 || cmd_scrub_valid !== 1'b0 ||
        cmd_rd_credit !== 1'b0 || dfi_wrdata_en !== 1'b0)
      fail("valid, ready, credit or enable output high while rst_n is low");
  endfunction

  // inputs for the next cycle

  function automatic int allocate_tag();
    for (int k = 0; k < 256; k++) begin
      int t;
      t = (next_tag + k) % 256;
      if (!tag_busy[t]) begin
        next_tag = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  int fresh_count;

  function automatic logic [33:0] fresh_line(input int rank_bank = -1);
    logic [33:0] addr;
    fresh_count++;
    addr = FRESH_BASE + 34'(fresh_count << 8);
    addr[7:0] = (rank_bank < 0) ? 8'($urandom_range(128, 255)) : 8'(rank_bank);
    return addr;
  endfunction

  // error mixes: 0 the workload's, 1 one device on every line, 2 clean
  function automatic read_request_t workload_read();
    read_request_t request;
    int kind;
    int rank_bank;
    int tries;
    request = '0;
    kind = (workload_mix == 1) ? 10 : (workload_mix == 2) ? 99 : $urandom_range(0, 99);
    if (kind < 8) rank_bank = 16 + $urandom_range(0, 7);
    else if (kind >= 25 && kind < 32) rank_bank = $urandom_range(32, 255);
    else rank_bank = $urandom_range(0, 255);
    tries = 0;
    do begin
      request.addr = POOL_BASE + 34'({4'($urandom), 8'(rank_bank)});
      tries++;
    end while (write_pending(request.addr) && tries < 64);
    if (tries >= 64) begin
      request.addr = fresh_line();
      return request;
    end

    if (kind < 8) begin
      // mark plus one other device
      int other;
      int mark;
      mark = int'(mark_device[rank_bank]);
      do other = $urandom_range(0, 35);
      while (other == mark);
      request.error = device_error(0, mark, random_symbol()) ^ device_error(1, mark, random_symbol()) ^
                      device_error($urandom_range(0, 1), other, random_symbol());
    end else if (kind < 25) begin
      int device;
      device = $urandom_range(0, 35);
      case ($urandom_range(0, 2))
        0: request.error = device_error(0, device, random_symbol());
        1: request.error = device_error(1, device, random_symbol());
        default: request.error = device_error(0, device, random_symbol()) ^ device_error(1, device, random_symbol());
      endcase
    end else if (kind < 32) begin
      int first, second, codeword;
      codeword = $urandom_range(0, 1);
      first = $urandom_range(0, 35);
      do second = $urandom_range(0, 35);
      while (second == first);
      request.error = device_error(codeword, first, random_symbol()) ^ device_error(codeword, second, random_symbol());
    end
    return request;
  endfunction

  function automatic void issue_read(input read_request_t request);
    int tag;
    int id;
    int i;
    int due;
    tag = allocate_tag();
    id = read_count++;
    i = id % READ_RING;
    reads[i] = '0;
    reads[i].addr = request.addr;
    reads[i].tag = 8'(tag);
    reads[i].rank_bank = rank_bank_of(request.addr);
    reads[i].scrub = request.scrub;
    reads[i].epoch = epoch;
    reads[i].issue = cycle;
    reads[i].dfi = -1;
    reads[i].predicted = -1;
    reads[i].wb_cycle = -1;
    reads[i].mark_valid = mark_valid[reads[i].rank_bank];
    reads[i].mark_device = mark_device[reads[i].rank_bank];
    reads[i].saturated = saturated_list[reads[i].rank_bank];
    touch_line(request.addr);
    reads[i].raw = memory_raw[request.addr] ^ request.error;
    reads[i].result = decode_line(reads[i].raw, reads[i].mark_valid, reads[i].mark_device);
    tag_busy[tag] = !request.scrub;
    tag_read[tag] = id;
    due = cycle + (request.delay > 0 ? request.delay : $urandom_range(phy_delay_min, phy_delay_max));
    if (due <= last_due) due = last_due + 1;
    last_due = due;
    phy_queue.push_back(id);
    phy_due.push_back(due);
    credits--;
    outstanding++;
    stat_reads++;
    next_cmd_rd_valid = 1;
    next_cmd_rd_addr = request.addr;
    next_cmd_rd_rank_bank = reads[i].rank_bank;
    next_cmd_rd_tag = 8'(tag);
    next_cmd_rd_scrub = request.scrub;
  endfunction

  function automatic void plan_read();
    read_request_t request;
    next_cmd_rd_valid = 0;
    next_cmd_rd_addr = 34'($urandom) ^ {$urandom, 2'b00};
    next_cmd_rd_tag = 8'($urandom);
    if (credits <= 0 || read_hold) return;
    if (scrub_queue.size() > 0) begin
      if (write_pending(scrub_queue[0].addr)) return;
      issue_read(scrub_queue[0]);
      scrub_queue.pop_front();
    end else if (read_queue.size() > 0) begin
      if (read_queue[0].not_before > cycle) return;
      if (!read_queue[0].ahead && write_pending(read_queue[0].addr)) return;
      issue_read(read_queue[0]);
      read_queue.pop_front();
    end else if (read_generator) begin
      issue_read(workload_read());
    end
  endfunction

  function automatic void plan_write();
    int slot;
    dfi_write_t expect_write;
    next_cmd_wr_valid = 0;
    next_cmd_wr_slot = 7'($urandom);
    if (hold_writes || write_fifo.size() == 0) return;
    slot = -1;
    foreach (write_fifo[k])
      if (!hold_banks[write_fifo[k] / 64]) begin
        slot = write_fifo[k];
        write_fifo.delete(k);
        break;
      end
    if (slot < 0) return;
    next_cmd_wr_valid = 1;
    next_cmd_wr_slot = 7'(slot);
    if (slot_corrected[slot] && slot_data[slot] != line_value(slot_addr[slot]))
      fail($sformatf("corrected write of slot %0d overwrites newer data of %0h", slot, slot_addr[slot]));
    expect_write.due = cycle + 4;
    expect_write.slot = 7'(slot);
    expect_write.line = encode_line(slot_data[slot]);
    expect_write.addr = slot_addr[slot];
    touch_line(slot_addr[slot]);
    expect_write.old_raw = memory_raw[slot_addr[slot]];
    expect_write.old_data = memory_data[slot_addr[slot]];
    expect_write.owner = slot_corrected[slot] ? -1 : slot_owner[slot];
    dfi_expect.push_back(expect_write);
    if (!slot_corrected[slot] && slot_owner[slot] >= 0) write_free[slot_owner[slot] % WRITE_RING] = cycle + 2;
    memory_raw[slot_addr[slot]] = expect_write.line;
    memory_data[slot_addr[slot]] = slot_data[slot];
    pending_writes[slot_addr[slot]]--;
    slot_busy[slot] = 0;
  endfunction

  function automatic void plan_dfi();
    next_dfi_valid = 0;
    next_dfi_data = random_line();
    if (phy_queue.size() > 0 && phy_due[0] <= cycle) begin
      int id;
      int i;
      id = phy_queue.pop_front();
      void'(phy_due.pop_front());
      i = id % READ_RING;
      next_dfi_valid = 1;
      next_dfi_data = reads[i].raw;
      reads[i].dfi = cycle;
      reads[i].dfi_done = 1;
      if (!reads[i].scrub) begin
        if (reads[i].result.status == 2'd0 && reserved[(cycle + 4) % 64] != cycle + 4) begin
          reads[i].predicted = cycle + 4;
        end else begin
          reads[i].predicted = cycle + 10;
          reserved[(cycle + 10) % 64] = cycle + 10;
        end
      end
      exit_queue.push_back(id);
    end else if (orphan_request) begin
      orphan_request = 0;
      next_dfi_valid = 1;
    end
  endfunction

  function automatic void plan_fab_write();
    next_fab_wr_valid = 0;
    next_fab_wr_addr = 34'($urandom);
    next_fab_wr_tag = 8'($urandom);
    next_fab_wr_data = random_data();
    if (write_queue.size() == 0 && write_generator && $urandom_range(1, 100) <= write_percent) begin
      write_request_t request;
      request.addr = POOL_BASE + 34'($urandom_range(0, 4095));
      request.tag = 8'($urandom);
      request.data = random_data();
      request.not_before = 0;
      request.last_offer = -1;
      write_queue.push_back(request);
    end

    // a write with a last cycle is withdrawn when it was not accepted by then
    while (write_queue.size() > 0 && write_queue[0].last_offer >= 0 && write_queue[0].last_offer < cycle)
      void'(write_queue.pop_front());
    if (write_queue.size() > 0 && write_queue[0].not_before <= cycle) begin
      next_fab_wr_valid = 1;
      next_fab_wr_addr = write_queue[0].addr;
      next_fab_wr_tag = write_queue[0].tag;
      next_fab_wr_data = write_queue[0].data;
    end
  endfunction

  function automatic logic ready_value(input int mode, input int percent);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(1, 100) <= percent;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void plan_garbage();
    next_cmd_rd_valid = 1'($urandom);
    next_cmd_rd_addr = POOL_BASE + 34'($urandom_range(0, 4095));
    next_cmd_rd_rank_bank = 8'($urandom);
    next_cmd_rd_tag = 8'($urandom);
    next_cmd_rd_scrub = 1'($urandom);
    next_cmd_wr_valid = 1'($urandom);
    next_cmd_wr_slot = 7'($urandom);
    next_dfi_valid = 1'($urandom);
    next_dfi_data = random_line();
    next_fab_wr_valid = 1'($urandom);
    next_fab_wr_addr = 34'($urandom);
    next_fab_wr_tag = 8'($urandom);
    next_fab_wr_data = random_data();
    next_fab_rd_ready = 1'($urandom);
    next_cmd_wq_ready = 1'($urandom);
    next_cmd_scrub_ready = 1'($urandom);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset) reset_scheduler();
      in_reset = 1;
      open_seen = 0;
    end else if (in_reset) begin
      in_reset = 0;
      release_cycle = cycle;
    end

    if (checks_on && !finished) begin
      if (rst_n) begin
        monitor_fab_write();
        classify_exits();
        monitor_fab_read();
        monitor_announcements();
        monitor_dfi_write();
        monitor_credit();
        monitor_scrub();
        check_closed_ports();
        if (!open_seen && cycle - release_cycle > CLEAR_CYCLES + OPEN_SLACK) begin
          fail($sformatf("ports still closed %0d cycles after rst_n release", cycle - release_cycle));
          open_seen = 1;
        end
        if (!fab_rd_ready) last_stall = cycle;
      end else begin
        check_reset_outputs();
      end
    end

    cycle++;

    if (garbage_inputs) begin
      plan_garbage();
    end else begin
      next_fab_rd_ready = ready_value(rd_ready_mode, rd_ready_percent);
      next_cmd_wq_ready = ready_value(wq_ready_mode, wq_ready_percent) || cycle == wq_ready_pulse;
      next_cmd_scrub_ready = ready_value(READY_RANDOM, scrub_ready_percent);
      next_cmd_rd_rank_bank = 8'($urandom);
      next_cmd_rd_scrub = 1'($urandom);
      if (rst_n && !in_reset) begin
        plan_read();
        plan_write();
        plan_dfi();
        plan_fab_write();
      end else begin
        next_cmd_rd_valid = 0;
        next_cmd_wr_valid = 0;
        next_dfi_valid = 0;
        next_fab_wr_valid = 0;
      end
    end

    cmd_rd_valid <= next_cmd_rd_valid;
    cmd_rd_addr <= next_cmd_rd_addr;
    cmd_rd_rank_bank <= next_cmd_rd_rank_bank;
    cmd_rd_tag <= next_cmd_rd_tag;
    cmd_rd_scrub <= next_cmd_rd_scrub & next_cmd_rd_valid;
    cmd_wr_valid <= next_cmd_wr_valid;
    cmd_wr_slot <= next_cmd_wr_slot;
    dfi_rddata_valid <= next_dfi_valid;
    dfi_rddata <= next_dfi_data;
    fab_wr_valid <= next_fab_wr_valid;
    fab_wr_addr <= next_fab_wr_addr;
    fab_wr_tag <= next_fab_wr_tag;
    fab_wr_data <= next_fab_wr_data;
    fab_rd_ready <= next_fab_rd_ready;
    cmd_wq_ready <= next_cmd_wq_ready;
    cmd_scrub_ready <= next_cmd_scrub_ready;
  end

  // test thread helpers, all entered at a falling clk edge

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_open();
    int start;
    start = cycle;
    while (!(open_seen && credits + outstanding == CREDITS && fab_wr_ready === 1'b1)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail("codec did not open after reset");
        return;
      end
    end
  endtask

  function automatic bit idle();
    return outstanding == 0 && read_queue.size() == 0 && scrub_queue.size() == 0 && write_queue.size() == 0 &&
           unannounced.size() == 0 && write_fifo.size() == 0 && dfi_expect.size() == 0 && !wq_pending &&
           cmd_wq_valid === 1'b0 && phy_queue.size() == 0 && exit_queue.size() == 0;
  endfunction

  // waits until every request has left and the announcement channel has been quiet for a while
  task automatic drain(input int limit = 3000);
    int start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 30) begin
      @(negedge clk);
      quiet = (idle() && !read_generator && !write_generator) ? quiet + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d reads outstanding, %0d writes unannounced, %0d slots to write, queue %0d/%0d",
                       limit, outstanding, unannounced.size(), write_fifo.size(), read_queue.size(), write_queue.size()));
        return;
      end
    end
    if (credits != CREDITS) fail($sformatf("%0d read credits after the drain, expected %0d", credits, CREDITS));
  endtask

  function automatic bit written_after_exit(input int id);
    int i;
    i = id % READ_RING;
    for (int w = write_count - 1; w >= 0 && w >= write_count - 512; w--)
      if (write_epoch[w % WRITE_RING] == epoch && write_addr[w % WRITE_RING] == reads[i].addr &&
          write_accept[w % WRITE_RING] > reads[i].dfi + 8)
        return 1;
    return 0;
  endfunction

  // every read since id 'first' that had to be written back was, unless a later demand write cancelled it
  function automatic void check_writebacks(input int first, input string what);
    for (int id = first; id < read_count; id++) begin
      int i;
      i = id % READ_RING;
      if (reads[i].epoch != epoch || !reads[i].exited) continue;
      if (reads[i].wb_class == WB_SURE && !reads[i].wb_seen && !written_after_exit(id))
        fail($sformatf("%s: no write-back of %0h (read in cycle %0d, status %0d)", what, reads[i].addr, reads[i].issue,
                       reads[i].result.status));
    end
  endfunction

  function automatic void read_line(input logic [33:0] addr, input logic [575:0] error = '0, input int not_before = 0,
                                    input bit ahead = 0, input int delay = 0);
    read_request_t request;
    request.addr = addr;
    request.scrub = 0;
    request.ahead = ahead;
    request.not_before = not_before;
    request.delay = delay;
    request.error = error;
    read_queue.push_back(request);
  endfunction

  function automatic void write_line(input logic [33:0] addr, input int not_before = 0, input int last_offer = -1);
    write_request_t request;
    request.addr = addr;
    request.tag = 8'($urandom);
    request.data = random_data();
    request.not_before = not_before;
    request.last_offer = last_offer;
    write_queue.push_back(request);
  endfunction

  function automatic int last_read();
    return read_count - 1;
  endfunction

  function automatic int find_read(input logic [33:0] addr);
    for (int id = read_count - 1; id >= 0 && id >= read_count - READ_RING; id--)
      if (reads[id % READ_RING].addr == addr) return id;
    return -1;
  endfunction

  // APB master, one transfer at a time for the test thread
  bit apb_start;
  bit apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  logic apb_response_error;
  bit apb_response_completed;
  int apb_done;
  int apb_state;
  int apb_waited;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_state != 0 || apb_start) begin
        apb_response_completed = 0;
        apb_response_error = 1;
        apb_start = 0;
        apb_done++;
      end
      apb_state = 0;
      apb_psel <= 0;
      apb_penable <= 0;
    end else if (apb_state == 0) begin
      if (apb_start) begin
        apb_start = 0;
        apb_psel <= 1;
        apb_penable <= 0;
        apb_pwrite <= apb_request_write;
        apb_paddr <= apb_request_addr;
        apb_pwdata <= apb_request_data;
        apb_state = 1;
      end
    end else if (apb_state == 1) begin
      apb_penable <= 1;
      apb_waited = 0;
      apb_state = 2;
    end else begin
      bit table_access;
      table_access = (apb_request_write && apb_request_addr >= REG_MARK_INDEX && apb_request_addr <= REG_COUNT_CMD) ||
                     (!apb_request_write && apb_request_addr == REG_LOG_LO);
      apb_waited++;
      if (apb_pready === 1'b1) begin
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
        apb_response_completed = 1;
        apb_psel <= 0;
        apb_penable <= 0;
        apb_state = 0;
        apb_done++;
        if (apb_waited + 1 > apb_worst_cycles) apb_worst_cycles = apb_waited + 1;
        if (apb_waited + 1 > APB_MAX_CYCLES && !table_access)
          fail($sformatf("APB access to %0h took %0d pclk cycles", apb_request_addr, apb_waited + 1));
        if ($isunknown(apb_pslverr) || (!apb_request_write && !apb_pslverr && $isunknown(apb_prdata)))
          fail($sformatf("APB access to %0h: unknown prdata or pslverr", apb_request_addr));
      end else begin
        if (apb_pready !== 1'b0) fail("apb_pready is unknown during a transfer");
        if (apb_waited > (table_access ? APB_TABLE_TIMEOUT : APB_TIMEOUT)) begin
          fail($sformatf("APB %s of %0h: no pready after %0d cycles", apb_request_write ? "write" : "read",
                         apb_request_addr, apb_waited));
          apb_response_completed = 0;
          apb_response_error = 1;
          apb_psel <= 0;
          apb_penable <= 0;
          apb_state = 0;
          apb_done++;
        end
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error, output bit completed);
    int done;
    done = apb_done;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_data = wdata;
    apb_start = 1;
    wait (apb_done != done);
    rdata = apb_response_data;
    error = apb_response_error;
    completed = apb_response_completed;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bit completed;
    apb_access(1, addr, data, rdata, error, completed);
    if (!completed) fail($sformatf("APB write to %0h did not complete", addr));
    else if (error) fail($sformatf("APB write to %0h: pslverr", addr));
    if (completed && !error && addr == REG_CTRL) ctrl = data[4:0];
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    bit completed;
    apb_access(0, addr, '0, data, error, completed);
    if (!completed) fail($sformatf("APB read of %0h did not complete", addr));
    else if (error) fail($sformatf("APB read of %0h: pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected) fail($sformatf("register %0h%s reads %0h, expected %0h", addr, what, data, expected));
  endtask

  task automatic set_ctrl(input logic [4:0] value);
    apb_write(REG_CTRL, {27'h0, value});
  endtask

  task automatic wait_not_busy(input logic [11:0] addr);
    logic [31:0] data;
    for (int k = 0; k < 20; k++) begin
      apb_read(addr, data);
      if (!data[0]) return;
    end
    fail($sformatf("command register %0h stays busy", addr));
  endtask

  // the rank and bank must have no read in flight
  task automatic set_mark(input int rank_bank, input bit valid, input int device, input logic [31:0] upper = '0);
    apb_write(REG_MARK_INDEX, 32'(rank_bank));
    apb_write(REG_MARK_DATA, {upper[31:7], valid, 6'(device)});
    apb_write(REG_MARK_CMD, 32'h1);
    wait_not_busy(REG_MARK_CMD);
    mark_valid[rank_bank] = valid;
    mark_device[rank_bank] = 6'(device);
    saturated_list[rank_bank] = '0;
    for (int k = 0; k < 3; k++)
      if (upper[13 + 7 * k] && upper[7 + 7 * k +: 6] < 36) saturated_list[rank_bank][upper[7 + 7 * k +: 6]] = 1'b1;
  endtask

  task automatic read_mark(input int rank_bank, output logic [31:0] data);
    apb_write(REG_MARK_INDEX, 32'(rank_bank));
    apb_write(REG_MARK_CMD, 32'h2);
    wait_not_busy(REG_MARK_CMD);
    apb_read(REG_MARK_DATA, data);
  endtask

  task automatic read_counts(input int rank_bank, output logic [127:0] data);
    apb_write(REG_COUNT_INDEX, 32'(rank_bank));
    apb_write(REG_COUNT_CMD, 32'h1);
    wait_not_busy(REG_COUNT_CMD);
    for (int k = 0; k < 4; k++) apb_read(REG_COUNT_DATA0 + 12'(4 * k), data[32 * k +: 32]);
  endtask

  task automatic clear_counters();
    for (logic [11:0] addr = REG_CE_COUNT; addr <= REG_SCRUB_COUNT; addr += 4) apb_write(addr, 32'h0);
  endtask

  // write-back accounting against the codec's counters since clear_counters
  task automatic check_writeback_counters(input string what, input bit exact_drops = 0);
    logic [31:0] queued, dropped, cancelled;
    apb_read(REG_WB_COUNT, queued);
    apb_read(REG_WB_DROP_COUNT, dropped);
    apb_read(REG_CANCEL_COUNT, cancelled);
    note($sformatf("%s: WB_COUNT %0d WB_DROP_COUNT %0d CANCEL_COUNT %0d, announced %0d, eligible %0d (+%0d undecided)",
                   what, queued, dropped, cancelled, stat_wb_announced, stat_wb_sure, stat_wb_maybe));
    if (queued - cancelled != 32'(stat_wb_announced))
      fail($sformatf("%s: WB_COUNT %0d less CANCEL_COUNT %0d is not the %0d corrected announcements", what, queued, cancelled,
                     stat_wb_announced));
    if (queued + dropped < 32'(stat_wb_sure) || queued + dropped > 32'(stat_wb_sure + stat_wb_maybe))
      fail($sformatf("%s: WB_COUNT + WB_DROP_COUNT = %0d, expected %0d to %0d", what, queued + dropped, stat_wb_sure,
                     stat_wb_sure + stat_wb_maybe));
    if (exact_drops && dropped != 0) fail($sformatf("%s: %0d write-backs dropped", what, dropped));
  endtask

  task automatic check_line_counters(input string what);
    logic [31:0] corrected, uncorrectable;
    apb_read(REG_CE_COUNT, corrected);
    apb_read(REG_UE_COUNT, uncorrectable);
    if (corrected != 32'(stat_corrected + stat_scrub_corrected))
      fail($sformatf("%s: CE_COUNT %0d, expected %0d", what, corrected, stat_corrected + stat_scrub_corrected));
    if (uncorrectable != 32'(stat_uncorrectable + stat_scrub_uncorrectable))
      fail($sformatf("%s: UE_COUNT %0d, expected %0d", what, uncorrectable, stat_uncorrectable + stat_scrub_uncorrectable));
  endtask

  // resets

  task automatic assert_core_reset();
    rst_n = 0;
    checks_on = 1;
    #0.001;
    check_reset_outputs();
  endtask

  task automatic core_reset(input real low_ns = 30.0);
    assert_core_reset();
    #(low_ns) rst_n = 1;
  endtask

  task automatic apb_reset(input real low_ns = 30.0);
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    #0.001;
    if (apb_pready !== 1'b0) fail("apb_pready high while presetn is low");
    #(low_ns) presetn = 1;
  endtask

  // a fresh start: both resets, then settings for the test
  task automatic start_codec(input logic [4:0] settings = CTRL_WRITEBACK | CTRL_IRQ_UE);
    fork
      core_reset(40.0);
      apb_reset(40.0);
    join
    @(negedge clk);
    wait_open();
    if (ctrl != settings) set_ctrl(settings);
  endtask

  task automatic print_figures();
    if (worst_clean >= 0) $display("FIGURE clean_latency_cycles %0d", worst_clean);
    if (worst_corrected >= 0) $display("FIGURE corrected_latency_cycles %0d", worst_corrected);
  endtask

  `include "dddc_tb_tests.svh"

  // clocks, each from its own settings so that no start state can stall them
  initial begin
    real period;
    real high;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.889;
    high = real'(int'(period * 500.0)) / 1000.0;
    forever begin
      #(period - high) clk = 1;
      #(high) clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #3.1;
    forever begin
      #5.0 pclk = 1;
      #5.0 pclk = 0;
    end
  end

  initial begin
    #200000.0;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real value;
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    dfi_rddata = '0;
    dfi_rddata_valid = 0;
    fab_wr_valid = 0;
    fab_wr_addr = '0;
    fab_wr_tag = '0;
    fab_wr_data = '0;
    fab_rd_ready = 0;
    cmd_rd_valid = 0;
    cmd_rd_addr = '0;
    cmd_rd_rank_bank = '0;
    cmd_rd_tag = '0;
    cmd_rd_scrub = 0;
    cmd_wr_valid = 0;
    cmd_wr_slot = '0;
    cmd_wq_ready = 0;
    cmd_scrub_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    fresh_count = 0;
    apb_start = 0;
    apb_done = 0;
    apb_state = 0;
    apb_waited = 0;
    apb_response_data = '0;
    apb_response_error = 0;
    apb_response_completed = 0;
    reset_bench();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", value)) value = 0.889;
    period_ns = value;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    if (!(test_name inside {"workload", "inject", "hazards", "stall", "fullrate", "reset_core", "reset_apb", "registers",
                            "scrub", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    test_ready = 1;
  end

endmodule
