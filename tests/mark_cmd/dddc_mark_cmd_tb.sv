`timescale 1ns / 1ps

// Mark table commands at the ports of dddc while the table's engine is at work.
// Written from the dddc interface, sections Registers (MARK_INDEX, MARK_DATA, MARK_CMD),
// Mark entry, Count entry, Meeting requests (mark write and a lookup of the same entry,
// manager update and APB write of one mark entry, APB read of a mark entry) and Line status.
//
// Case events: DFI lines with one failing device at the traffic's indices keep the engine
// serving error events, and MARK_CMD writes and reads come while it does. Every entry must
// read back as written, and every read issued once MARK_CMD reads not busy again must be
// decoded with the written entry (a marked device plus one other failing device is
// corrected with the mark, which an unmarked entry could not do).
// Case blocked: a read in every cycle keeps buffered mark writes from the table, so the
// engine holds a third write. A MARK_CMD read given then must stay busy while the lookups
// go on, and must return the entry once they stop.
module dddc_mark_cmd_tb;
  import dddc_tb_pkg::*;

  localparam real CLK_PERIOD = 0.889;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int CREDITS = 64;
  localparam int OPEN_TIMEOUT = 600;
  localparam int DFI_DELAY = 8;
  localparam int TAGS = 256;
  localparam int READS = 32768;
  localparam int MAX_REPORTS = 20;
  localparam int APB_TIMEOUT = 4000;
  localparam int BUSY_POLLS = 40;
  localparam int DRAIN_TIMEOUT = 2000;
  localparam int RUN_LIMIT = 200000;
  localparam logic [33:0] ADDRESS_BASE = 34'h2_4000_0000;
  localparam logic [31:0] SENTINEL = 32'hFFFF_FFFF;

  // reads of the traffic use the indices below this; the commands write entries at and above it
  localparam int TRAFFIC_INDICES = 128;
  localparam int EVENT_COMMANDS = 24;
  localparam int READBACK_EVERY = 3;
  localparam int ISSUE_PERCENT = 85;
  localparam int ENTRY_PERCENT = 30;
  localparam int FILL_CYCLES = 200;
  localparam int TAIL_CYCLES = 400;
  localparam int ENTRY_CYCLES = 400;
  localparam int BLOCKED_POLLS = 3;
  localparam int BLOCKED_EXTRA = 100;

  // The manager adds a device to the saturated list of an entry when its count goes from 6 to 7,
  // which would change a written entry, so a device gives at most six events at a written entry.
  // Counts start at 0 after the reset, and a marked device gives no event.
  localparam int EVENT_LIMIT = 6;

  // corners that a pass must have reached
  localparam int EVENT_DROP_MINIMUM = 500;
  localparam int ENTRY_LINE_MINIMUM = 200;
  localparam int ENTRY_MARKED_MINIMUM = 100;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_EVENT_DROP_COUNT = 12'h03C;
  localparam logic [11:0] REG_MARK_INDEX = 12'h050;
  localparam logic [11:0] REG_MARK_DATA = 12'h054;
  localparam logic [11:0] REG_MARK_CMD = 12'h058;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_EVENTS = 1;
  localparam int TRAFFIC_EVERY = 2;
  localparam int TRAFFIC_ENTRIES = 3;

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
  logic fab_rd_ready = 1;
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  string case_name;
  int seed;
  bit seeded = 0;
  int cycle = 0;
  bit monitoring = 0;
  bit opened = 0;
  int traffic = TRAFFIC_OFF;

  // reads by number; read n has tag n mod 256 once the last read of that tag has left
  logic [33:0] read_addr [READS];
  logic [511:0] read_data [READS];
  logic [1:0] read_status [READS];
  logic [575:0] read_line [READS];
  bit read_at_entry [READS];
  bit read_returned [READS];
  int tag_owner [TAGS];
  int read_count = 0;
  int dfi_queue[$];
  int dfi_due[$];
  int credits = 0;
  int credit_pulses = 0;
  int outstanding = 0;
  int taken = 0;

  // the mark table as far as the bench knows it: an index is known once its write command
  // reads not busy again, and only then do reads use it
  logic [31:0] entry_value [256];
  bit entry_known [256];
  int entry_events [256 * DEVICES];
  int known[$];
  int written[$];

  // results
  int faults = 0;
  int line_faults = 0;
  int entry_line_faults = 0;
  int credit_faults = 0;
  int apb_faults = 0;
  int busy_faults = 0;
  int readback_faults = 0;
  int traffic_readbacks = 0;
  int readbacks = 0;
  int held_faults = 0;
  int bench_faults = 0;
  int entry_lines = 0;
  int entry_marked_lines = 0;
  int gap_cycles = 0;
  int every_cycles = 0;
  int event_drops = -1;
  int commands_under_traffic = 0;

  function automatic void fault(input string message);
    faults++;
    if (faults <= MAX_REPORTS) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // an entry with device numbers 0 to 35 and bits 31:28 zero; three of four mark a device
  function automatic logic [31:0] new_entry();
    logic [31:0] value;
    value = '0;
    value[5:0] = 6'($urandom_range(0, DEVICES - 1));
    value[6] = $urandom_range(0, 3) != 0;
    value[12:7] = 6'($urandom_range(0, DEVICES - 1));
    value[13] = $urandom_range(0, 1);
    value[19:14] = 6'($urandom_range(0, DEVICES - 1));
    value[20] = $urandom_range(0, 1);
    value[26:21] = 6'($urandom_range(0, DEVICES - 1));
    value[27] = $urandom_range(0, 1);
    return value;
  endfunction

  function automatic logic [7:0] error_value();
    return 8'($urandom_range(1, 255));
  endfunction

  function automatic int other_device(input int device);
    int d;
    d = $urandom_range(0, DEVICES - 2);
    return (d >= device) ? d + 1 : d;
  endfunction

  // credits: the burst after the reset, then one after each line that has left
  function automatic void check_credit();
    if (cmd_rd_credit === 1'b1) begin
      credits++;
      credit_pulses++;
      if (credit_pulses > CREDITS + taken || credits + outstanding > CREDITS) begin
        credit_faults++;
        fault($sformatf("credit %0d with %0d lines taken and %0d outstanding", credit_pulses, taken, outstanding));
      end
    end else if (cmd_rd_credit !== 1'b0) begin
      credit_faults++;
      fault("cmd_rd_credit is unknown");
    end
  endfunction

  // every line on fab_rd against the decoding of what was sent with the entry the bench expects
  function automatic void check_output();
    int id;
    if (fab_rd_valid === 1'b0) return;
    if (fab_rd_valid !== 1'b1) begin
      line_faults++;
      fault("fab_rd_valid is unknown");
      return;
    end
    if ($isunknown(fab_rd_tag) || tag_owner[fab_rd_tag] < 0) begin
      line_faults++;
      fault($sformatf("fab_rd_valid with tag %0h, which has no outstanding read", fab_rd_tag));
      return;
    end
    id = tag_owner[fab_rd_tag];
    if (fab_rd_addr !== read_addr[id] || fab_rd_data !== read_data[id] || fab_rd_status !== read_status[id]) begin
      line_faults++;
      if (read_at_entry[id]) entry_line_faults++;
      fault($sformatf("read %0d at index %0d: status %0d, expected %0d, address %s, data %s", id, read_addr[id][7:0],
                      fab_rd_status, read_status[id], fab_rd_addr === read_addr[id] ? "as sent" : "differs",
                      fab_rd_data === read_data[id] ? "as expected" : "differs"));
    end
    read_returned[id] = 1;
    tag_owner[fab_rd_tag] = -1;
    outstanding--;
    taken++;
  endfunction

  function automatic bit can_issue();
    return opened && credits > 0 && read_count < READS && tag_owner[read_count % TAGS] < 0;
  endfunction

  // A read at a known entry has errors at its marked device and at one other device in one
  // codeword, and sometimes the marked device in the other codeword too; at an entry without a
  // mark it has one failing device. A traffic read has one failing device in one or both
  // codewords, or none in the blocked case.
  function automatic void issue_read(input bit at_entry);
    int id;
    int index;
    int c;
    int mark;
    decode_t expected;
    decode_t unmarked;
    logic [511:0] data;
    logic [575:0] line;
    bit mark_valid;
    id = read_count++;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
            $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    line = encode_line(data);
    mark_valid = 0;
    mark = 0;
    c = $urandom_range(0, 1);
    if (at_entry) begin
      // the device that gives the line's event, at an entry where it has given fewer than
      // EVENT_LIMIT events
      bit placed;
      int device;
      placed = 0;
      for (int attempt = 0; attempt < 32 && !placed; attempt++) begin
        index = known[$urandom_range(0, known.size() - 1)];
        mark_valid = entry_value[index][6];
        mark = int'(entry_value[index][5:0]);
        device = mark_valid ? other_device(mark) : $urandom_range(0, DEVICES - 1);
        placed = entry_events[index * DEVICES + device] < EVENT_LIMIT;
      end
      if (!placed) begin
        at_entry = 0;
        mark_valid = 0;
        mark = 0;
      end else begin
        entry_events[index * DEVICES + device]++;
        line ^= device_error(c, device, error_value());
        if (mark_valid) begin
          line ^= device_error(c, mark, error_value());
          if ($urandom_range(0, 1)) line ^= device_error(1 - c, mark, error_value());
        end
      end
    end
    if (!at_entry) begin
      index = $urandom_range(0, TRAFFIC_INDICES - 1);
      if (traffic != TRAFFIC_EVERY) begin
        line ^= device_error(c, $urandom_range(0, DEVICES - 1), error_value());
        if ($urandom_range(0, 3) == 0) line ^= device_error(1 - c, $urandom_range(0, DEVICES - 1), error_value());
      end
    end
    expected = decode_line(line, mark_valid, 6'(mark));
    unmarked = decode_line(line, 1'b0, 6'd0);
    if (at_entry && mark_valid && (expected.status != 2'd2 || unmarked.status != 2'd3)) begin
      bench_faults++;
      fault($sformatf("bench: line at marked index %0d decodes to %0d with the mark and %0d without", index,
                      expected.status, unmarked.status));
    end
    if (!at_entry && expected.status != ((traffic != TRAFFIC_EVERY) ? 2'd1 : 2'd0)) begin
      bench_faults++;
      fault($sformatf("bench: traffic line decodes to %0d", expected.status));
    end
    read_addr[id] = ADDRESS_BASE + 34'(id << 8) + 34'(index);
    read_data[id] = expected.data;
    read_status[id] = expected.status;
    read_line[id] = line;
    read_at_entry[id] = at_entry;
    if (at_entry) begin
      entry_lines++;
      if (mark_valid) entry_marked_lines++;
    end
    tag_owner[id % TAGS] = id;
    credits--;
    outstanding++;
    dfi_queue.push_back(id);
    dfi_due.push_back(cycle + DFI_DELAY);
    cmd_rd_valid <= 1;
    cmd_rd_addr <= read_addr[id];
    cmd_rd_rank_bank <= 8'(index);
    cmd_rd_tag <= 8'(id % TAGS);
    cmd_rd_scrub <= 0;
  endfunction

  function automatic void plan_inputs();
    bit issue;
    bit at_entry;
    issue = 0;
    at_entry = 0;
    case (traffic)
      TRAFFIC_EVENTS: begin
        issue = can_issue() && $urandom_range(0, 99) < ISSUE_PERCENT;
        at_entry = known.size() > 0 && $urandom_range(0, 99) < ENTRY_PERCENT;
      end
      TRAFFIC_EVERY: begin
        every_cycles++;
        issue = can_issue();
        if (!issue) gap_cycles++;
      end
      TRAFFIC_ENTRIES: begin
        issue = can_issue() && $urandom_range(0, 1);
        at_entry = 1;
      end
      default: begin
      end
    endcase
    if (issue) begin
      issue_read(at_entry);
    end else begin
      cmd_rd_valid <= 0;
      cmd_rd_addr <= 34'($urandom);
      cmd_rd_tag <= 8'($urandom);
    end

    // the PHY returns each read DFI_DELAY cycles after it
    if (dfi_queue.size() > 0 && dfi_due[0] == cycle) begin
      int id;
      id = dfi_queue.pop_front();
      void'(dfi_due.pop_front());
      dfi_rddata_valid <= 1;
      dfi_rddata <= read_line[id];
    end else begin
      dfi_rddata_valid <= 0;
      dfi_rddata <= {18{$urandom}};
    end
  endfunction

  always @(posedge clk) begin
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1;
    end
    if (monitoring) begin
      check_credit();
      check_output();
      if (!opened && credits == CREDITS) opened = 1;
    end
    cycle++;
    plan_inputs();
  end

  // APB master: setup, then access until pready; every access must end without an error
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 0;
    rdata = 'x;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) begin
        apb_faults++;
        fault($sformatf("apb_pready unknown in an access to %0h", addr));
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        apb_faults++;
        fault($sformatf("APB %s of %0h: no pready in %0d pclk cycles", write ? "write" : "read", addr, APB_TIMEOUT));
        break;
      end
    end
    if (apb_pslverr !== 1'b0) begin
      apb_faults++;
      fault($sformatf("APB %s of %0h ended with pslverr %b", write ? "write" : "read", addr, apb_pslverr));
    end
    rdata = apb_prdata;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1, addr, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_access(0, addr, '0, data);
    if ($isunknown(data)) begin
      apb_faults++;
      fault($sformatf("APB read of %0h is unknown", addr));
    end
  endtask

  // polls MARK_CMD until it reads not busy
  task automatic wait_not_busy(input string what);
    logic [31:0] data;
    for (int k = 0; k < BUSY_POLLS; k++) begin
      apb_read(REG_MARK_CMD, data);
      if (data[0] === 1'b0) return;
    end
    busy_faults++;
    fault($sformatf("MARK_CMD stays busy after %0d reads (%s)", BUSY_POLLS, what));
  endtask

  task automatic write_entry(input int index, input logic [31:0] value, input logic [31:0] command);
    apb_write(REG_MARK_INDEX, 32'(index));
    apb_write(REG_MARK_DATA, value);
    apb_write(REG_MARK_CMD, command);
  endtask

  function automatic void make_known(input int index);
    entry_known[index] = 1;
    known.push_back(index);
  endfunction

  // a read command into a MARK_DATA that holds a value no entry has
  task automatic read_entry(input int index, input string what);
    logic [31:0] data;
    apb_write(REG_MARK_DATA, SENTINEL);
    apb_write(REG_MARK_INDEX, 32'(index));
    apb_write(REG_MARK_CMD, 32'h2);
    wait_not_busy(what);
    apb_read(REG_MARK_DATA, data);
    readbacks++;
    if (data !== entry_value[index]) begin
      readback_faults++;
      fault($sformatf("mark entry %0d reads %0h (%s), written %0h", index, data, what, entry_value[index]));
    end
  endtask

  task automatic wait_drained();
    int quiet;
    quiet = 0;
    for (int k = 0; k < DRAIN_TIMEOUT && quiet < 16; k++) begin
      @(negedge clk);
      quiet = (outstanding == 0 && credits == CREDITS && fab_rd_valid === 1'b0) ? quiet + 1 : 0;
    end
  endtask

  task automatic run_events();
    logic [31:0] data;
    int drops_before;
    traffic = TRAFFIC_EVENTS;
    repeat (FILL_CYCLES) @(posedge clk);
    apb_read(REG_EVENT_DROP_COUNT, data);
    drops_before = int'(data);
    for (int k = 0; k < EVENT_COMMANDS; k++) begin
      int index;
      index = TRAFFIC_INDICES + k;
      entry_value[index] = new_entry();
      write_entry(index, entry_value[index], (k % 2) ? 32'h3 : 32'h1);
      commands_under_traffic++;
      wait_not_busy($sformatf("write of entry %0d under traffic", index));
      written.push_back(index);
      make_known(index);
      if (k % READBACK_EVERY == READBACK_EVERY - 1) begin
        read_entry(written[$urandom_range(0, written.size() - 1)], "read command under traffic");
        commands_under_traffic++;
        traffic_readbacks++;
      end
    end
    apb_read(REG_EVENT_DROP_COUNT, data);
    event_drops = int'(data) - drops_before;
    repeat (TAIL_CYCLES) @(posedge clk);
    traffic = TRAFFIC_OFF;
    wait_drained();
    foreach (written[i]) read_entry(written[i], "read command without traffic");
  endtask

  task automatic run_blocked();
    logic [31:0] data;
    int held;
    entry_value[250] = new_entry();
    write_entry(250, entry_value[250], 32'h1);
    wait_not_busy("write of entry 250 without traffic");
    traffic = TRAFFIC_EVERY;
    repeat (50) @(posedge clk);
    // two writes fill the buffer, which cannot write the table while a lookup comes in every
    // cycle, and the engine holds the third
    for (int index = 200; index < 203; index++) begin
      entry_value[index] = new_entry();
      write_entry(index, entry_value[index], 32'h1);
      commands_under_traffic++;
      written.push_back(index);
    end
    wait_not_busy("third write with a read in every cycle");
    apb_write(REG_MARK_DATA, SENTINEL);
    apb_write(REG_MARK_INDEX, 32'd250);
    apb_write(REG_MARK_CMD, 32'h2);
    commands_under_traffic++;
    held = 0;
    for (int k = 0; k < BLOCKED_POLLS; k++) begin
      apb_read(REG_MARK_CMD, data);
      if (data[0] === 1'b1) held++;
    end
    if (held != BLOCKED_POLLS) begin
      held_faults++;
      fault($sformatf("the read command of entry 250 read not busy in %0d of %0d polls while a lookup came every cycle",
                      BLOCKED_POLLS - held, BLOCKED_POLLS));
    end
    repeat (BLOCKED_EXTRA) @(posedge clk);
    traffic = TRAFFIC_OFF;
    wait_not_busy("read of entry 250 after the lookups stopped");
    apb_read(REG_MARK_DATA, data);
    readbacks++;
    traffic_readbacks++;
    if (data !== entry_value[250]) begin
      readback_faults++;
      fault($sformatf("mark entry 250 reads %0h after the lookups stopped, written %0h", data, entry_value[250]));
    end
    wait_drained();
    make_known(250);
    foreach (written[i]) begin
      read_entry(written[i], "read command without traffic");
      make_known(written[i]);
    end
  endtask

  task automatic finish_case();
    string problems;
    problems = "";
    if (readback_faults > 0) problems = {problems, $sformatf("; %0d mark entry reads differ from the entries written", readback_faults)};
    if (held_faults > 0) problems = {problems, "; a read command read not busy while every cycle had a lookup"};
    if (entry_line_faults > 0)
      problems = {problems, $sformatf("; %0d lines at written entries were not decoded with the entry written", entry_line_faults)};
    if (line_faults > entry_line_faults)
      problems = {problems, $sformatf("; %0d other lines with a wrong tag, address, data or status", line_faults - entry_line_faults)};
    if (busy_faults > 0) problems = {problems, $sformatf("; MARK_CMD stayed busy %0d times", busy_faults)};
    if (apb_faults > 0) problems = {problems, $sformatf("; %0d APB faults", apb_faults)};
    if (outstanding > 0) problems = {problems, $sformatf("; %0d lines never returned", outstanding)};
    if (credit_faults > 0 || credits != CREDITS)
      problems = {problems, $sformatf("; %0d of %0d credits back, %0d credit faults", credits, CREDITS, credit_faults)};
    if (bench_faults > 0) problems = {problems, $sformatf("; %0d bench faults", bench_faults)};
    if (case_name == "events") begin
      if (event_drops < EVENT_DROP_MINIMUM)
        problems = {problems, $sformatf("; %0d events dropped while the commands came, expected at least %0d", event_drops,
                                        EVENT_DROP_MINIMUM)};
      if (entry_lines < ENTRY_LINE_MINIMUM || entry_marked_lines < ENTRY_MARKED_MINIMUM)
        problems = {problems, $sformatf("; %0d lines at written entries, %0d of them marked, expected at least %0d and %0d",
                                        entry_lines, entry_marked_lines, ENTRY_LINE_MINIMUM, ENTRY_MARKED_MINIMUM)};
    end
    if (case_name == "blocked" && gap_cycles > 0)
      problems = {problems, $sformatf("; %0d of %0d cycles without a read while a read was due in every cycle", gap_cycles,
                                      every_cycles)};
    if (problems == "" && faults > 0) problems = $sformatf("; %0d faults", faults);
    $display("%s: commands under traffic %0d (reads %0d)%s, read commands compared %0d, %0d of %0d lines returned, %0d at written entries (%0d marked), %0d of %0d credits back",
             case_name, commands_under_traffic, traffic_readbacks,
             (case_name == "events") ? $sformatf(", %0d events dropped while they came", event_drops) :
                                       $sformatf(", a read in each of %0d cycles (%0d without)", every_cycles, gap_cycles),
             readbacks, taken, read_count, entry_lines, entry_marked_lines, credits, CREDITS);
    if (problems == "") begin
      $display("PASS  %s: every mark entry read back as written and every line was decoded with the entry written", case_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("FAIL  %s: %s", case_name, problems.substr(2, problems.len() - 1));
      $display("BENCH FAIL");
      $fatal(1, "mark command check failed");
    end
  endtask

  initial begin
    logic [31:0] data;
    for (int t = 0; t < TAGS; t++) tag_owner[t] = -1;
    if (!$value$plusargs("case=%s", case_name)) case_name = "events";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (case_name != "events" && case_name != "blocked") begin
      $display("FAIL  %s: unknown case", case_name);
      $fatal(1, "unknown case %s", case_name);
    end
    void'($urandom(seed + 1000));
    $display("case %s, seed %0d", case_name, seed);

    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1;
    presetn = 1;
    monitoring = 1;
    while (!opened) begin
      @(negedge clk);
      if (cycle > OPEN_TIMEOUT) begin
        $display("FAIL  %s: %0d credits %0d cycles after rst_n rose", case_name, credits, cycle);
        $fatal(1, "no credits");
      end
    end
    repeat (8) @(posedge pclk);
    // write-back, scrub, automatic marks and interrupts off, so that only APB writes the mark table
    apb_write(REG_CTRL, 32'h0);
    apb_read(REG_CTRL, data);
    if (data[2:0] !== 3'b000) begin
      apb_faults++;
      fault($sformatf("CTRL reads %0h after a write of 0", data));
    end

    if (case_name == "events") run_events();
    else run_blocked();

    // reads at every entry written, decoded with it
    traffic = TRAFFIC_ENTRIES;
    repeat (ENTRY_CYCLES) @(posedge clk);
    traffic = TRAFFIC_OFF;
    wait_drained();
    finish_case();
  end

  initial begin
    while (cycle < RUN_LIMIT) @(negedge clk);
    $display("FAIL  %s: the run did not finish in %0d cycles", case_name, RUN_LIMIT);
    $fatal(1, "watchdog");
  end

endmodule
