`timescale 1ns / 1ps

module dddc_read_return_tb;
  import dddc_tb_pkg::*;

  localparam real CLK_PERIOD = 0.889;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int CREDITS = 64;
  localparam int OPEN_TIMEOUT = 600;
  localparam int DFI_DELAY = 8;
  localparam int CLEAN_LATENCY = 4;
  localparam int SLOW_LATENCY = 10;
  localparam int FILL_WAITING = 36;
  localparam int PATTERN_START = 60;
  localparam int PATTERN_CYCLES = 400;
  localparam int EARLY_CYCLES = 120;
  localparam int DRAIN_TIMEOUT = 600;
  localparam int QUIET_CYCLES = 16;
  localparam int RUN_MARGIN = 1000;
  localparam int MAX_REPORTS = 20;
  localparam int TAGS = 256;
  localparam int READS = 8192;
  localparam logic [33:0] ADDRESS_BASE = 34'h1_5000_0000;

  // a clean line reaches the input of out this many cycles after its cmd_rd
  localparam int ISSUE_TO_FRESH = DFI_DELAY + CLEAN_LATENCY - 1;
  localparam int SCRIPT_START = 16;
  localparam int CHAIN_LENGTH = 32;
  localparam int RANDOM_START = 16;
  localparam int RANDOM_CYCLES = 6000;

  // corners that the scripted and random cases must reach
  localparam int SINGLE_LINE_MINIMUM = 100;
  localparam int SCRIPT_CORNER_MINIMUM = 20;
  localparam int RANDOM_CORNER_MINIMUM = 5;
  localparam int RANDOM_CHANCE_MINIMUM = 800;
  localparam int FULL_MARK = 56;
  localparam int FILL_MINIMUM = 4;
  localparam int CORRECTED_MINIMUM = 100;
  localparam int CONTENDED_MINIMUM = 10;

  // events of one device at one mark index stay below the reset MARK_THRESHOLD of 4, so that no device is marked
  localparam int EVENT_LIMIT = 3;

  localparam int EXPECT_EMPTY = 0;
  localparam int EXPECT_HOLD = 1;
  localparam int EXPECT_FRESH = 2;
  localparam int EXPECT_WAITING = 3;

  localparam int CASE_FILL = 0;
  localparam int CASE_SCRIPT = 1;
  localparam int CASE_RANDOM = 2;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic [575:0] dfi_rddata = '0;
  logic dfi_rddata_valid = 0;
  wire [575:0] dfi_wrdata;
  wire dfi_wrdata_en;
  logic fab_wr_valid = 0;
  wire fab_wr_ready;
  logic [33:0] fab_wr_addr = '0;
  logic [7:0] fab_wr_tag = '0;
  logic [511:0] fab_wr_data = '0;
  wire fab_rd_valid;
  logic fab_rd_ready = 0;
  wire [33:0] fab_rd_addr;
  wire [7:0] fab_rd_tag;
  wire [511:0] fab_rd_data;
  wire [1:0] fab_rd_status;
  logic cmd_rd_valid = 0;
  logic [33:0] cmd_rd_addr = '0;
  logic [7:0] cmd_rd_rank_bank = '0;
  logic [7:0] cmd_rd_tag = '0;
  logic cmd_rd_scrub = 0;
  wire cmd_rd_credit;
  logic cmd_wr_valid = 0;
  logic [6:0] cmd_wr_slot = '0;
  wire cmd_wq_valid;
  logic cmd_wq_ready = 1;
  wire [6:0] cmd_wq_slot;
  wire [33:0] cmd_wq_addr;
  wire [7:0] cmd_wq_tag;
  wire cmd_wq_corrected;
  wire cmd_scrub_valid;
  logic cmd_scrub_ready = 0;
  wire [33:0] cmd_scrub_addr;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq_ce;
  wire irq_ue;

  dddc dut (.*);

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // run settings
  string case_name;
  int case_kind;
  bit slow_fabric;
  int seed;
  bit seeded = 0;
  int pattern_end = 0;
  int run_limit = 0;

  // bench state
  int cycle = 0;
  int case_start = -1;
  bit monitoring = 0;

  // reads by number, read n with tag n mod 256 once the last read of that tag has left
  logic [33:0] read_addr [READS];
  logic [7:0] read_rank_bank [READS];
  logic [511:0] read_data [READS];
  logic [1:0] read_status [READS];
  logic [575:0] read_line [READS];
  bit read_corrected [READS];
  bit read_returned [READS];
  bit read_reported [READS];
  bit read_initial [READS];
  int tag_owner [TAGS];
  int read_count = 0;
  int dfi_queue[$];
  int dfi_due[$];
  int fresh_queue[$];
  int fresh_due[$];
  bit slow_due[int];
  int device_events [256 * DEVICES];

  // scheduler
  int credits = 0;
  int credit_pulses = 0;
  int outstanding = 0;
  int taken = 0;

  // model of out and of the lines that wait behind it
  int waiting[$];
  int waiting_ahead [READS];
  int became_head [READS];
  int expect_kind = EXPECT_EMPTY;
  int expect_id = -1;
  int out_id = -1;
  logic [33:0] out_addr;
  logic [7:0] out_tag;
  logic [511:0] out_data;
  logic [1:0] out_status;

  // results
  int faults = 0;
  int chances = 0;
  int missed = 0;
  int first_missed = -1;
  int order_faults = 0;
  int first_order = -1;
  int fresh_faults = 0;
  int first_fresh = -1;
  int hold_faults = 0;
  int line_faults = 0;
  int credit_faults = 0;
  int other_faults = 0;
  int waiting_at_start = -1;
  bit out_full_at_start = 0;
  int initial_left_early = 0;
  int waiting_at_end = -1;
  int initial_at_end = -1;
  int waiting_left = 0;
  int peak_waiting = 0;

  // chances by the lines ahead of the line when it was buffered (0, 1, 2 or more), and by
  // whether they came in the cycle after it became the head or later
  int corner_next [3];
  int corner_later [3];
  int fills = 0;
  bit filled = 0;
  int corrected_lines = 0;
  int contended_lines = 0;

  // schedule of the scripted case, one entry a cycle from SCRIPT_START
  bit plan_ready[$];
  bit plan_fresh[$];

  // random traffic
  int phase_left = 0;
  int issue_percent = 0;
  int corrected_percent = 0;
  int ready_style = 0;
  int ready_left = 0;
  bit ready_state = 0;

  function automatic int case_cycle();
    return (case_start < 0) ? -1 : cycle - case_start;
  endfunction

  function automatic void fault(input string message);
    faults++;
    if (faults <= MAX_REPORTS) $display("ERROR cycle %0d: %s", case_cycle(), message);
  endfunction

  function automatic string describe(input int id);
    if (id == -1) return "nothing";
    if (id == -2) return "an unknown line";
    if (id < TAGS) return $sformatf("tag %0h", id);
    return $sformatf("tag %0h (read %0d)", id % TAGS, id);
  endfunction

  function automatic bit remove_waiting(input int id);
    foreach (waiting[k])
      if (waiting[k] == id) begin
        waiting.delete(k);
        return 1;
      end
    return 0;
  endfunction

  function automatic void buffer_line(input int id);
    waiting_ahead[id] = waiting.size();
    if (waiting.size() == 0) became_head[id] = cycle;
    waiting.push_back(id);
  endfunction

  // the line on fab_rd this cycle, -1 for none, -2 for one that no read asked for
  function automatic int observe();
    int id;
    if (fab_rd_valid === 1'b0) return -1;
    if (fab_rd_valid !== 1'b1) begin
      other_faults++;
      fault("fab_rd_valid is unknown");
      return -1;
    end
    if ($isunknown(fab_rd_tag) || tag_owner[fab_rd_tag] < 0) begin
      line_faults++;
      fault($sformatf("fab_rd_valid with tag %0h, which has no outstanding read", fab_rd_tag));
      return -2;
    end
    id = tag_owner[fab_rd_tag];
    if (!read_reported[id] &&
        (fab_rd_addr !== read_addr[id] || fab_rd_data !== read_data[id] || fab_rd_status !== read_status[id])) begin
      read_reported[id] = 1;
      line_faults++;
      fault($sformatf("%s: addr %0h status %0d, expected %0h status %0d, data %s", describe(id), fab_rd_addr,
                      fab_rd_status, read_addr[id], read_status[id], fab_rd_data === read_data[id] ? "as sent" : "differs"));
    end
    return id;
  endfunction

  // the line seen against the one that the rule puts into out
  function automatic void compare(input int observed);
    case (expect_kind)
      EXPECT_HOLD: begin
        if (observed != out_id || fab_rd_addr !== out_addr || fab_rd_tag !== out_tag || fab_rd_data !== out_data ||
            fab_rd_status !== out_status) begin
          hold_faults++;
          fault($sformatf("line %s in out changed to %s before it was taken", describe(out_id), describe(observed)));
          if (observed >= 0) void'(remove_waiting(observed));
        end
      end
      EXPECT_FRESH: begin
        if (observed != expect_id) begin
          fresh_faults++;
          if (first_fresh < 0) first_fresh = case_cycle() - 1;
          fault($sformatf("fresh line %s did not go first, out shows %s", describe(expect_id), describe(observed)));
          buffer_line(expect_id);
          if (observed >= 0 && !remove_waiting(observed)) begin
            other_faults++;
            fault($sformatf("%s on fab_rd out of turn", describe(observed)));
          end
        end
      end
      EXPECT_WAITING: begin
        if (observed != expect_id) begin
          missed++;
          if (first_missed < 0) first_missed = case_cycle() - 1;
          if (missed <= 3)
            $display("cycle %0d: out was free without a fresh line, and waiting %s did not follow (out shows %s)",
                     case_cycle() - 1, describe(expect_id), describe(observed));
          waiting.push_front(expect_id);
          if (observed >= 0) begin
            if (remove_waiting(observed)) begin
              order_faults++;
              if (first_order < 0) first_order = case_cycle();
              fault($sformatf("waiting %s left ahead of the older %s", describe(observed), describe(expect_id)));
            end else begin
              other_faults++;
              fault($sformatf("%s on fab_rd out of turn", describe(observed)));
            end
          end
        end else begin
          waiting_left++;
        end
      end
      default: begin
        if (observed >= 0 && !remove_waiting(observed)) begin
          other_faults++;
          fault($sformatf("%s on fab_rd out of turn", describe(observed)));
        end
      end
    endcase
  endfunction

  // a credit follows a line that has left, in the next cycle at the earliest
  function automatic void check_credit();
    if (cmd_rd_credit === 1'b1) begin
      credits++;
      credit_pulses++;
      if (credit_pulses > CREDITS + taken) begin
        credit_faults++;
        fault($sformatf("credit %0d with only %0d lines taken before it", credit_pulses, taken));
      end
      if (credits + outstanding > CREDITS) begin
        credit_faults++;
        fault($sformatf("%0d credits with %0d reads outstanding", credits, outstanding));
      end
    end else if (cmd_rd_credit !== 1'b0) begin
      credit_faults++;
      fault("cmd_rd_credit is unknown");
    end
  endfunction

  function automatic void count_corner(input int id);
    int ahead;
    ahead = (waiting_ahead[id] > 2) ? 2 : waiting_ahead[id];
    if (cycle == became_head[id] + 1) corner_next[ahead]++;
    else corner_later[ahead]++;
  endfunction

  function automatic void check_output();
    int observed;
    int fresh_id;
    bit free;
    int k;
    k = case_cycle();
    observed = observe();
    compare(observed);
    out_id = observed;
    out_addr = fab_rd_addr;
    out_tag = fab_rd_tag;
    out_data = fab_rd_data;
    out_status = fab_rd_status;

    // transfer
    if (fab_rd_valid === 1'b1 && fab_rd_ready === 1'b1 && observed >= 0) begin
      if (read_returned[observed]) begin
        line_faults++;
        fault($sformatf("%s returned twice", describe(observed)));
      end
      read_returned[observed] = 1;
      tag_owner[observed % TAGS] = -1;
      outstanding--;
      taken++;
      if (read_initial[observed] && k >= PATTERN_START && k < PATTERN_START + EARLY_CYCLES) initial_left_early++;
    end

    // figures at the start and the end of the pattern, lines in out not counted
    if (case_kind == CASE_FILL && k == PATTERN_START - 1) begin
      waiting_at_start = waiting.size();
      out_full_at_start = observed >= 0 && !fab_rd_ready;
      foreach (waiting[i]) read_initial[waiting[i]] = 1;
    end
    if (case_kind == CASE_FILL && k == PATTERN_START + PATTERN_CYCLES - 1) begin
      waiting_at_end = waiting.size();
      initial_at_end = 0;
      foreach (waiting[i]) if (read_initial[waiting[i]]) initial_at_end++;
    end

    // what out must show next cycle
    fresh_id = -1;
    if (fresh_queue.size() > 0 && fresh_due[0] == cycle) begin
      fresh_id = fresh_queue.pop_front();
      void'(fresh_due.pop_front());
    end
    if (slow_due.exists(cycle)) slow_due.delete(cycle);
    free = fab_rd_valid !== 1'b1 || fab_rd_ready === 1'b1;
    if (!free) begin
      expect_kind = EXPECT_HOLD;
      if (fresh_id >= 0) buffer_line(fresh_id);
    end else if (fresh_id >= 0) begin
      expect_kind = EXPECT_FRESH;
      expect_id = fresh_id;
    end else if (waiting.size() > 0) begin
      expect_kind = EXPECT_WAITING;
      expect_id = waiting.pop_front();
      chances++;
      count_corner(expect_id);
      if (waiting.size() > 0) became_head[waiting[0]] = cycle;
    end else begin
      expect_kind = EXPECT_EMPTY;
    end
    if (waiting.size() > peak_waiting) peak_waiting = waiting.size();
    if (waiting.size() >= FULL_MARK) begin
      filled = 1;
    end else if (waiting.size() == 0 && filled) begin
      fills++;
      filled = 0;
    end
  endfunction

  // inputs for the next cycle

  // one device in one codeword or in both, at a mark index whose events stay below the threshold
  function automatic void add_error(input int id);
    int codewords;
    int first;
    int index;
    int device [2];
    bit placed;
    codewords = ($urandom_range(0, 3) == 0) ? 2 : 1;
    first = $urandom_range(0, 1);
    placed = 0;
    for (int attempt = 0; attempt < 32 && !placed; attempt++) begin
      index = $urandom_range(0, 255);
      device[0] = $urandom_range(0, DEVICES - 1);
      device[1] = $urandom_range(0, DEVICES - 1);
      placed = 1;
      for (int c = 0; c < codewords; c++)
        if (device_events[index * DEVICES + device[c]] + codewords > EVENT_LIMIT) placed = 0;
    end
    if (!placed) return;
    read_rank_bank[id] = 8'(index);
    for (int c = 0; c < codewords; c++) begin
      device_events[index * DEVICES + device[c]]++;
      read_line[id] ^= device_error((first + c) % 2, device[c], 8'($urandom_range(1, 255)));
    end
    read_corrected[id] = 1;
  endfunction

  function automatic void issue_read(input bit corrected);
    int id;
    decode_t expected;
    id = read_count++;
    read_data[id] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                     $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    read_line[id] = encode_line(read_data[id]);
    read_rank_bank[id] = 8'($urandom_range(0, 255));
    read_corrected[id] = 0;
    if (corrected) add_error(id);
    read_addr[id] = ADDRESS_BASE + 34'(id << 8) + 34'(read_rank_bank[id]);
    expected = decode_line(read_line[id], 1'b0, 6'd0);
    read_status[id] = expected.status;
    if (expected.data !== read_data[id] || expected.status != (read_corrected[id] ? 2'd1 : 2'd0))
      fault($sformatf("bench: line of %s decodes to status %0d", describe(id), expected.status));
    if (read_corrected[id]) corrected_lines++;
    tag_owner[id % TAGS] = id;
    credits--;
    outstanding++;
    dfi_queue.push_back(id);
    dfi_due.push_back(cycle + DFI_DELAY);
    cmd_rd_valid <= 1;
    cmd_rd_addr <= read_addr[id];
    cmd_rd_rank_bank <= read_rank_bank[id];
    cmd_rd_tag <= 8'(id % TAGS);
    cmd_rd_scrub <= 0;
  endfunction

  function automatic bit can_issue();
    return case_start >= 0 && credits > 0 && read_count < READS && tag_owner[read_count % TAGS] < 0;
  endfunction

  // fresh lines in the order in which they reach out
  function automatic void add_fresh(input int id, input int due);
    int k;
    k = fresh_due.size();
    while (k > 0 && fresh_due[k - 1] > due) k--;
    if (k > 0 && fresh_due[k - 1] == due) fault($sformatf("bench: two lines reach out in cycle %0d", due - case_start));
    fresh_queue.insert(k, id);
    fresh_due.insert(k, due);
  endfunction

  // a phase fills the buffer, drains it, toggles ready around single lines, or mixes at random
  function automatic void new_phase();
    int rates [6];
    rates = '{5, 15, 30, 50, 80, 100};
    phase_left = $urandom_range(60, 200);
    corrected_percent = 20 * $urandom_range(0, 2);
    ready_left = 0;
    case ($urandom_range(0, 3))
      0: begin
        issue_percent = $urandom_range(80, 100);
        ready_style = 3;
      end
      1: begin
        issue_percent = $urandom_range(5, 30);
        ready_style = 2;
      end
      2: begin
        issue_percent = $urandom_range(30, 60);
        ready_style = $urandom_range(0, 1) ? 1 : 4;
      end
      default: begin
        issue_percent = rates[$urandom_range(0, 5)];
        ready_style = $urandom_range(0, 4);
      end
    endcase
  endfunction

  // runs of ready high and low: long, short, mostly high, mostly low, or a new draw each cycle
  function automatic void new_ready_run();
    ready_state = !ready_state;
    case (ready_style)
      0: ready_left = $urandom_range(1, 80);
      1: ready_left = $urandom_range(1, 3);
      2: ready_left = ready_state ? $urandom_range(4, 40) : $urandom_range(1, 2);
      3: ready_left = ready_state ? $urandom_range(1, 3) : $urandom_range(4, 40);
      default: begin
        ready_state = $urandom_range(0, 1);
        ready_left = 1;
      end
    endcase
  endfunction

  function automatic void plan_inputs();
    int k;
    int j;
    bit issue;
    bit corrected;
    k = case_cycle();
    issue = 0;
    corrected = 0;

    if (case_start < 0) begin
      fab_rd_ready <= 0;
    end else if (case_kind == CASE_FILL) begin
      // fabric: stalled while the buffer fills, then the case's pattern, then always ready to drain
      if (k < PATTERN_START) fab_rd_ready <= 0;
      else if (k < PATTERN_START + PATTERN_CYCLES && slow_fabric) fab_rd_ready <= ((k - PATTERN_START) % 3 == 0);
      else fab_rd_ready <= 1;

      // one line in out and FILL_WAITING behind it, then a read in every other cycle that has a credit
      if (can_issue()) begin
        if (k < PATTERN_START) issue = read_count < FILL_WAITING + 1;
        else if (k < PATTERN_START + PATTERN_CYCLES) issue = (k - PATTERN_START) % 2 == 0;
      end
    end else if (case_kind == CASE_SCRIPT) begin
      // the planned ready, and the read of a planned fresh line ISSUE_TO_FRESH cycles ahead
      j = k - SCRIPT_START;
      fab_rd_ready <= (j >= 0 && j < plan_ready.size()) ? plan_ready[j] : 1'b1;
      j = k + ISSUE_TO_FRESH - SCRIPT_START;
      if (j >= 0 && j < plan_fresh.size() && plan_fresh[j]) begin
        issue = can_issue();
        if (!issue) begin
          other_faults++;
          fault("bench: no credit or free tag for a planned read");
        end
      end
    end else begin
      // random phases, then ready to drain
      if (k >= RANDOM_START && k < pattern_end) begin
        if (phase_left == 0) new_phase();
        phase_left--;
        if (ready_left == 0) new_ready_run();
        ready_left--;
        fab_rd_ready <= ready_state;
        issue = can_issue() && $urandom_range(0, 99) < issue_percent;
        corrected = issue && $urandom_range(0, 99) < corrected_percent;
      end else begin
        fab_rd_ready <= 1;
      end
    end

    if (issue) begin
      issue_read(corrected);
    end else begin
      cmd_rd_valid <= 0;
      cmd_rd_addr <= 34'($urandom);
      cmd_rd_tag <= 8'($urandom);
    end

    // the PHY returns each read DFI_DELAY cycles after it
    // A clean line takes the short path unless a slow-path line reaches out in the same cycle,
    // and then leaves with the slow path, so it can hold off a clean line six cycles behind.
    if (dfi_queue.size() > 0 && dfi_due[0] == cycle) begin
      int id;
      int due;
      id = dfi_queue.pop_front();
      void'(dfi_due.pop_front());
      dfi_rddata_valid <= 1;
      dfi_rddata <= read_line[id];
      due = cycle + CLEAN_LATENCY - 1;
      if (read_corrected[id] || slow_due.exists(due)) begin
        if (!read_corrected[id]) contended_lines++;
        due = cycle + SLOW_LATENCY - 1;
        slow_due[due] = 1;
      end
      add_fresh(id, due);
    end else begin
      dfi_rddata_valid <= 0;
      dfi_rddata <= {18{$urandom}};
    end
  endfunction

  always @(posedge clk) begin
    // the process that draws the traffic takes the run's seed
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1;
    end
    if (monitoring) begin
      check_credit();
      check_output();
      if (case_start < 0 && credits == CREDITS) case_start = cycle + 1;
    end
    cycle++;
    plan_inputs();
  end

  // scripted stalls

  function automatic void plan(input bit ready, input bit fresh);
    plan_ready.push_back(ready);
    plan_fresh.push_back(fresh);
  endfunction

  // out takes a line and holds it while the lines ahead and then the line under test are
  // buffered, stays held for hold cycles more and is then free, with a fresh line if
  // fresh_first. The fabric then stalls never, once or three times before the drain.
  function automatic void plan_scenario(input int ahead, input int hold, input bit fresh_first, input int tail);
    plan(1, 1);
    repeat (ahead) plan(0, 1);
    plan(0, 1);
    repeat (hold) plan(0, 0);
    plan(1, fresh_first);
    if (tail == 1) begin
      plan(0, 0);
    end else if (tail == 2) begin
      repeat (3) begin
        plan(0, 0);
        plan(1, 0);
      end
    end
    repeat (ahead + 8) plan(1, 0);
  endfunction

  // a line buffered behind the untaken out line in each stall, then free cycles of ready and
  // hold stalled cycles without a fresh line, length times over
  function automatic void plan_chain(input int ahead, input int free, input int hold, input int length);
    plan(1, 1);
    repeat (ahead) plan(0, 1);
    repeat (length) begin
      plan(0, 1);
      repeat (free) plan(1, 0);
      repeat (hold) plan(0, 0);
    end
    repeat (ahead + 8) plan(1, 0);
  endfunction

  function automatic void plan_single_line();
    for (int ahead = 0; ahead < 4; ahead++)
      for (int hold = 0; hold < 4; hold++)
        for (int fresh_first = 0; fresh_first < 2; fresh_first++)
          for (int tail = 0; tail < 3; tail++)
            plan_scenario(ahead, hold, fresh_first, tail);
    for (int ahead = 0; ahead < 3; ahead++)
      for (int free = 1; free < 3; free++)
        for (int hold = 0; hold < 3; hold++)
          plan_chain(ahead, free, hold, CHAIN_LENGTH);
  endfunction

  // report

  function automatic string figures();
    if (case_kind == CASE_FILL)
      return $sformatf("%0d of the %0d lines waiting at cycle %0d left in cycles %0d to %0d, %0d lines waiting at cycle %0d (%0d since cycle %0d), %0d waiting lines left in %0d cycles in which they could, %0d of %0d lines returned, %0d of %0d credits back",
                       initial_left_early, waiting_at_start, PATTERN_START, PATTERN_START, PATTERN_START + EARLY_CYCLES - 1,
                       waiting_at_end, PATTERN_START + PATTERN_CYCLES - 1, initial_at_end, PATTERN_START, waiting_left, chances,
                       taken, read_count, credits, CREDITS);
    return $sformatf("%0d of %0d lines returned (%0d corrected, %0d clean that lost the short path), %0d waiting lines left in %0d cycles in which they could; by lines ahead when buffered (0, 1, 2 or more), %0d, %0d, %0d of these cycles came right after the line became the head and %0d, %0d, %0d later; %0d waiting at most, %0d times %0d or more and then none; %0d of %0d credits back",
                     taken, read_count, corrected_lines, contended_lines, waiting_left, chances,
                     corner_next[0], corner_next[1], corner_next[2], corner_later[0], corner_later[1], corner_later[2],
                     peak_waiting, fills, FULL_MARK, credits, CREDITS);
  endfunction

  // corners that the case must reach, so that a pass means they were tried
  function automatic string unreached();
    string problems;
    int minimum;
    problems = "";
    if (case_kind == CASE_SCRIPT && corner_next[0] < SINGLE_LINE_MINIMUM)
      problems = {problems, $sformatf("; a single line buffered in the cycle before was due %0d times, expected at least %0d",
                                      corner_next[0], SINGLE_LINE_MINIMUM)};
    minimum = (case_kind == CASE_SCRIPT) ? SCRIPT_CORNER_MINIMUM : RANDOM_CORNER_MINIMUM;
    for (int a = 0; a < 3; a++)
      if (corner_next[a] < minimum || corner_later[a] < minimum)
        problems = {problems, $sformatf("; lines with %0d%s ahead were due %0d times right after becoming the head and %0d times later, expected at least %0d each",
                                        a, a == 2 ? " or more" : "", corner_next[a], corner_later[a], minimum)};
    if (case_kind == CASE_RANDOM) begin
      if (chances < RANDOM_CHANCE_MINIMUM)
        problems = {problems, $sformatf("; %0d cycles in which a waiting line could leave, expected at least %0d", chances,
                                        RANDOM_CHANCE_MINIMUM)};
      if (fills < FILL_MINIMUM)
        problems = {problems, $sformatf("; the list reached %0d lines and emptied %0d times, expected at least %0d", FULL_MARK,
                                        fills, FILL_MINIMUM)};
      if (corrected_lines < CORRECTED_MINIMUM || contended_lines < CONTENDED_MINIMUM)
        problems = {problems, $sformatf("; %0d corrected and %0d contended clean lines, expected at least %0d and %0d",
                                        corrected_lines, contended_lines, CORRECTED_MINIMUM, CONTENDED_MINIMUM)};
    end
    return problems;
  endfunction

  task automatic finish_case();
    string problems;
    problems = "";
    if (missed > 0)
      problems = {problems, $sformatf("; %0d cycles in which a waiting line could leave and did not (first at cycle %0d)",
                                      missed, first_missed)};
    if (order_faults > 0)
      problems = {problems, $sformatf("; %0d waiting lines out of arrival order (first at cycle %0d)", order_faults, first_order)};
    if (fresh_faults > 0)
      problems = {problems, $sformatf("; %0d fresh lines that did not go first (first at cycle %0d)", fresh_faults, first_fresh)};
    if (hold_faults > 0) problems = {problems, $sformatf("; %0d changes of a line before it was taken", hold_faults)};
    if (line_faults > 0) problems = {problems, $sformatf("; %0d lines with a wrong tag, address, data or status", line_faults)};
    if (outstanding > 0) problems = {problems, $sformatf("; %0d lines never returned", outstanding)};
    if (credit_faults > 0 || credits != CREDITS)
      problems = {problems, $sformatf("; %0d of %0d credits back, %0d credit faults", credits, CREDITS, credit_faults)};
    if (case_kind == CASE_FILL && (waiting_at_start != FILL_WAITING || !out_full_at_start))
      problems = {problems, $sformatf("; %0d lines waiting behind %s out at cycle %0d, expected %0d behind a full one", waiting_at_start,
                                      out_full_at_start ? "a full" : "an empty", PATTERN_START, FILL_WAITING)};
    if (case_kind != CASE_FILL) problems = {problems, unreached()};
    if (other_faults > 0) problems = {problems, $sformatf("; %0d other faults", other_faults)};
    if (problems == "" && faults > 0) problems = $sformatf("; %0d faults", faults);

    $display("%s: %s", case_name, figures());
    if (problems == "") begin
      $display("PASS  %s: every waiting line left in the first free cycle without a fresh line, %0d lines returned once with their data",
               case_name, taken);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("FAIL  %s: %s", case_name, problems.substr(2, problems.len() - 1));
      $display("BENCH FAIL");
      $fatal(1, "read return check failed");
    end
  endtask

  initial begin
    for (int t = 0; t < TAGS; t++) tag_owner[t] = -1;
    if (!$value$plusargs("case=%s", case_name)) case_name = "always_ready";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (case_name == "always_ready" || case_name == "slow_fabric") begin
      case_kind = CASE_FILL;
      slow_fabric = case_name == "slow_fabric";
      pattern_end = PATTERN_START + PATTERN_CYCLES;
    end else if (case_name == "single_line") begin
      case_kind = CASE_SCRIPT;
      plan_single_line();
      pattern_end = SCRIPT_START + plan_ready.size();
    end else if (case_name == "random") begin
      case_kind = CASE_RANDOM;
      pattern_end = RANDOM_START + RANDOM_CYCLES;
    end else begin
      $display("FAIL  %s: unknown case", case_name);
      $fatal(1, "unknown case %s", case_name);
    end
    run_limit = OPEN_TIMEOUT + pattern_end + DRAIN_TIMEOUT + RUN_MARGIN;
    $display("case %s, seed %0d", case_name, seed);

    // both resets, then the table clear until the credit burst is in
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1;
    presetn = 1;
    monitoring = 1;
    while (case_start < 0) begin
      @(negedge clk);
      if (cycle > OPEN_TIMEOUT) begin
        $display("FAIL  %s: %0d credits %0d cycles after rst_n rose", case_name, credits, cycle);
        $fatal(1, "no credits");
      end
    end

    // pattern, then the drain
    while (case_cycle() < pattern_end) @(negedge clk);
    begin
      int quiet;
      quiet = 0;
      while (quiet < QUIET_CYCLES && case_cycle() < pattern_end + DRAIN_TIMEOUT) begin
        @(negedge clk);
        quiet = (outstanding == 0 && credits == CREDITS && fab_rd_valid === 1'b0) ? quiet + 1 : 0;
      end
    end
    finish_case();
  end

  initial begin
    wait (run_limit > 0);
    while (cycle < run_limit) @(negedge clk);
    $display("FAIL  %s: the run did not finish in %0d cycles", case_name, run_limit);
    $fatal(1, "watchdog");
  end

endmodule
