`timescale 1ps / 1ps

module tables_tb;

  import dddc_pkg::*;

  localparam int CLK_HALF_PS = 444;
  localparam int PCLK_HALF_PS = 5000;

  // register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] MARK_THRESHOLD = 12'h010;
  localparam logic [11:0] SCRUB_START_LO = 12'h014;
  localparam logic [11:0] SCRUB_START_HI = 12'h018;
  localparam logic [11:0] SCRUB_END_LO = 12'h01C;
  localparam logic [11:0] SCRUB_END_HI = 12'h020;
  localparam logic [11:0] SCRUB_INTERVAL = 12'h024;
  localparam logic [11:0] CE_COUNT = 12'h028;
  localparam logic [11:0] UE_COUNT = 12'h02C;
  localparam logic [11:0] WB_COUNT = 12'h030;
  localparam logic [11:0] WB_DROP_COUNT = 12'h034;
  localparam logic [11:0] CANCEL_COUNT = 12'h038;
  localparam logic [11:0] EVENT_DROP_COUNT = 12'h03C;
  localparam logic [11:0] EVENT_MERGE_COUNT = 12'h040;
  localparam logic [11:0] LOG_DROP_COUNT = 12'h044;
  localparam logic [11:0] SCRUB_COUNT = 12'h048;
  localparam logic [11:0] MARK_INDEX = 12'h050;
  localparam logic [11:0] MARK_DATA = 12'h054;
  localparam logic [11:0] MARK_CMD = 12'h058;
  localparam logic [11:0] COUNT_INDEX = 12'h060;
  localparam logic [11:0] COUNT_CMD = 12'h064;
  localparam logic [11:0] COUNT_DATA0 = 12'h068;
  localparam logic [11:0] LOG_LO = 12'h080;
  localparam logic [11:0] LOG_HI = 12'h084;
  localparam logic [11:0] LOG_COUNT = 12'h088;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq_ce;
  logic irq_ue;

  logic lookup_valid = 1'b0;
  logic [7:0] lookup_rank_bank = '0;
  mark_entry_t lookup_mark;
  logic mark_write_pending;
  logic exit_valid = 1'b0;
  logic exit_short = 1'b0;
  logic exit_scrub = 1'b0;
  logic [1:0] exit_status = '0;
  logic [1:0] exit_device_valid = '0;
  logic [1:0][5:0] exit_device = '0;
  mark_entry_t exit_mark = '0;
  logic [33:0] exit_addr = '0;
  logic [7:0] exit_rank_bank = '0;
  logic exit_stale = 1'b0;
  logic wb_request = 1'b0;
  logic wb_slot_valid = 1'b0;
  logic line_orphan = 1'b0;
  logic [5:0] cancel_increment = '0;

  logic core_rst_n;
  logic apb_rst_n;
  logic core_open;
  logic reg_request;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_done;
  logic reg_error;
  logic [31:0] reg_rdata;
  logic ctrl_writeback_en;
  logic ctrl_scrub_en;
  logic ctrl_auto_mark_en;
  logic [2:0] mark_threshold;
  logic [33:0] scrub_start;
  logic [33:0] scrub_end;
  logic [15:0] scrub_interval;
  logic irq_ce_level;
  logic irq_ue_level;
  logic line_corrected;
  logic line_uncorrectable;
  logic line_scrub_done;
  logic line_writeback;
  logic line_writeback_drop;
  logic [1:0] event_drop_increment;
  logic [1:0] event_merge_increment;
  logic log_drop;
  logic mark_cmd_valid;
  logic mark_cmd_write;
  logic [7:0] mark_cmd_index;
  logic [31:0] mark_cmd_data;
  logic mark_cmd_ready;
  logic mark_read_valid;
  logic [31:0] mark_read_data;
  logic count_cmd_valid;
  logic count_cmd_read;
  logic count_cmd_clear;
  logic [7:0] count_cmd_index;
  logic count_cmd_ready;
  logic count_read_valid;
  logic [127:0] count_read_data;
  logic log_pop_valid;
  logic log_pop_done;
  logic [63:0] log_pop_data;
  logic [7:0] log_count;

  int errors = 0;
  int checks = 0;
  int apb_accesses = 0;
  int apb_completions = 0;
  logic measure_apb = 1'b0;
  int apb_shortest = 1000;
  int apb_longest = 0;

  always #(CLK_HALF_PS) clk = ~clk;
  always #(PCLK_HALF_PS) pclk = ~pclk;

  // units under test
  dddc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  dddc_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst_n_sync(apb_rst_n)
  );

  dddc_apb_bridge u_bridge (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq_ce(irq_ce),
    .irq_ue(irq_ue),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .irq_ce_level(irq_ce_level),
    .irq_ue_level(irq_ue_level)
  );

  dddc_registers u_registers (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .scan_en(scan_en),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .ctrl_writeback_en(ctrl_writeback_en),
    .ctrl_scrub_en(ctrl_scrub_en),
    .ctrl_auto_mark_en(ctrl_auto_mark_en),
    .mark_threshold(mark_threshold),
    .scrub_start(scrub_start),
    .scrub_end(scrub_end),
    .scrub_interval(scrub_interval),
    .irq_ce_level(irq_ce_level),
    .irq_ue_level(irq_ue_level),
    .line_corrected(line_corrected),
    .line_uncorrectable(line_uncorrectable),
    .line_scrub_done(line_scrub_done),
    .line_writeback(line_writeback),
    .line_writeback_drop(line_writeback_drop),
    .line_orphan(line_orphan),
    .cancel_increment(cancel_increment),
    .event_drop_increment(event_drop_increment),
    .event_merge_increment(event_merge_increment),
    .log_drop(log_drop),
    .mark_cmd_valid(mark_cmd_valid),
    .mark_cmd_write(mark_cmd_write),
    .mark_cmd_index(mark_cmd_index),
    .mark_cmd_data(mark_cmd_data),
    .mark_cmd_ready(mark_cmd_ready),
    .mark_read_valid(mark_read_valid),
    .mark_read_data(mark_read_data),
    .count_cmd_valid(count_cmd_valid),
    .count_cmd_read(count_cmd_read),
    .count_cmd_clear(count_cmd_clear),
    .count_cmd_index(count_cmd_index),
    .count_cmd_ready(count_cmd_ready),
    .count_read_valid(count_read_valid),
    .count_read_data(count_read_data),
    .log_pop_valid(log_pop_valid),
    .log_pop_done(log_pop_done),
    .log_pop_data(log_pop_data),
    .log_count(log_count)
  );

  dddc_marks u_marks (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_open(core_open),
    .lookup_valid(lookup_valid),
    .lookup_rank_bank(lookup_rank_bank),
    .lookup_mark(lookup_mark),
    .mark_write_pending(mark_write_pending),
    .exit_valid(exit_valid),
    .exit_short(exit_short),
    .exit_scrub(exit_scrub),
    .exit_status(exit_status),
    .exit_device_valid(exit_device_valid),
    .exit_device(exit_device),
    .exit_mark(exit_mark),
    .exit_addr(exit_addr),
    .exit_rank_bank(exit_rank_bank),
    .exit_stale(exit_stale),
    .wb_request(wb_request),
    .wb_slot_valid(wb_slot_valid),
    .auto_mark_en(ctrl_auto_mark_en),
    .mark_threshold(mark_threshold),
    .mark_cmd_valid(mark_cmd_valid),
    .mark_cmd_write(mark_cmd_write),
    .mark_cmd_index(mark_cmd_index),
    .mark_cmd_data(mark_cmd_data),
    .mark_cmd_ready(mark_cmd_ready),
    .mark_read_valid(mark_read_valid),
    .mark_read_data(mark_read_data),
    .count_cmd_valid(count_cmd_valid),
    .count_cmd_read(count_cmd_read),
    .count_cmd_clear(count_cmd_clear),
    .count_cmd_index(count_cmd_index),
    .count_cmd_ready(count_cmd_ready),
    .count_read_valid(count_read_valid),
    .count_read_data(count_read_data),
    .log_pop_valid(log_pop_valid),
    .log_pop_done(log_pop_done),
    .log_pop_data(log_pop_data),
    .log_count(log_count),
    .line_corrected(line_corrected),
    .line_uncorrectable(line_uncorrectable),
    .line_scrub_done(line_scrub_done),
    .line_writeback(line_writeback),
    .line_writeback_drop(line_writeback_drop),
    .event_drop_increment(event_drop_increment),
    .event_merge_increment(event_merge_increment),
    .log_drop(log_drop)
  );

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("CHECK FAILED at %0t ps: %s", $time, message);
    end
  endtask

  // apb master, driven and sampled at the falling edge
  logic apb_abort = 1'b0;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic completed);
    int wait_cycles;
    @(negedge pclk);
    apb_accesses++;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    completed = 1'b0;
    rdata = '0;
    error = 1'b0;
    forever begin
      @(negedge pclk);
      if (apb_abort) begin
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        if (measure_apb) begin
          apb_shortest = wait_cycles + 2 < apb_shortest ? wait_cycles + 2 : apb_shortest;
          apb_longest = wait_cycles + 2 > apb_longest ? wait_cycles + 2 : apb_longest;
        end
        @(posedge pclk);
        break;
      end
      wait_cycles++;
      if (wait_cycles > 200) begin
        check(1'b0, $sformatf("apb access to %03h never completed", addr));
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (completed) begin
      apb_completions++;
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    logic completed;
    apb_access(1'b1, addr, wdata, rdata, error, completed);
    check(completed && !error, $sformatf("write %03h answered with an error", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    logic completed;
    apb_access(1'b0, addr, '0, rdata, error, completed);
    check(completed && !error, $sformatf("read %03h answered with an error", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    check(rdata == expected, $sformatf("%s reads %08h, expected %08h", name, rdata, expected));
  endtask

  // ready must only come in the access phase of a transfer
  always begin
    @(negedge pclk);
    #100;
    if (apb_rst_n && apb_pready && !(apb_psel && apb_penable)) begin
      check(1'b0, "pready outside an access phase");
    end
  end

  // exit interface driver
  task automatic exit_line(input logic [1:0] status, input logic [33:0] addr, input logic [7:0] rank_bank,
                           input logic [1:0] device_valid, input logic [5:0] device0, input logic [5:0] device1,
                           input logic scrub, input logic short_path, input logic stale,
                           input logic request, input logic slot);
    @(negedge clk);
    exit_valid = 1'b1;
    exit_status = status;
    exit_addr = addr;
    exit_rank_bank = rank_bank;
    exit_device_valid = device_valid;
    exit_device[0] = device0;
    exit_device[1] = device1;
    exit_scrub = scrub;
    exit_short = short_path;
    exit_stale = stale;
    wb_request = request;
    wb_slot_valid = slot;
    @(negedge clk);
    exit_valid = 1'b0;
    exit_device_valid = '0;
    wb_request = 1'b0;
    wb_slot_valid = 1'b0;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_open();
    int cycles;
    cycles = 0;
    while (!core_open && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    check(core_open, "core never opened after reset");
  endtask

  // table access through the register file
  task automatic mark_write(input logic [7:0] index, input logic [31:0] data);
    apb_write(MARK_INDEX, {24'd0, index});
    apb_write(MARK_DATA, data);
    apb_write(MARK_CMD, 32'd1);
  endtask

  task automatic mark_read(input logic [7:0] index, output logic [31:0] data);
    logic [31:0] busy;
    apb_write(MARK_INDEX, {24'd0, index});
    apb_write(MARK_CMD, 32'd2);
    busy = 32'd1;
    while (busy[0]) begin
      apb_read(MARK_CMD, busy);
    end
    apb_read(MARK_DATA, data);
  endtask

  task automatic count_read(input logic [7:0] index, input logic clear, output logic [127:0] data);
    logic [31:0] busy;
    logic [31:0] word;
    apb_write(COUNT_INDEX, {24'd0, index});
    apb_write(COUNT_CMD, {30'd0, clear, 1'b1});
    busy = 32'd1;
    while (busy[0]) begin
      apb_read(COUNT_CMD, busy);
    end
    for (int i = 0; i < 4; i++) begin
      apb_read(COUNT_DATA0 + 12'(4 * i), word);
      data[32 * i +: 32] = word;
    end
  endtask

  function automatic logic [2:0] device_count(input logic [127:0] entry, input int device);
    return entry[3 * device +: 3];
  endfunction

  task automatic lookup(input logic [7:0] index, output logic [31:0] data);
    @(negedge clk);
    lookup_valid = 1'b1;
    lookup_rank_bank = index;
    @(negedge clk);
    lookup_valid = 1'b0;
    data = lookup_mark;
  endtask

  task automatic drain_log();
    logic [31:0] count;
    logic [31:0] word;
    apb_read(LOG_COUNT, count);
    for (int i = 0; i < int'(count); i++) begin
      apb_read(LOG_LO, word);
    end
  endtask

  // lookup checker against a model of every mark write from the cycle the engine holds it
  logic [31:0] mark_model [256];
  logic model_enable = 1'b0;
  logic lookup_pending = 1'b0;
  logic [7:0] lookup_pending_index;
  logic [31:0] lookup_expected;
  int same_cycle_hits = 0;
  int lookups_checked = 0;

  // sampled after the falling edge, when the drivers and the units have settled
  always begin
    @(negedge clk);
    #100;
    if (model_enable) begin
      if (lookup_pending) begin
        lookups_checked++;
        check(lookup_mark == lookup_expected,
              $sformatf("lookup of %02h returned %08h, expected %08h", lookup_pending_index, lookup_mark, lookup_expected));
      end
      if (u_marks.push_request) begin
        mark_model[u_marks.engine_index] = u_marks.engine_mark_value;
        if (lookup_valid && lookup_rank_bank == u_marks.engine_index) begin
          same_cycle_hits++;
        end
      end
      lookup_pending = lookup_valid && core_open;
      lookup_pending_index = lookup_rank_bank;
      lookup_expected = mark_model[lookup_rank_bank];
    end else begin
      lookup_pending = 1'b0;
    end
  end

  // core_open timing after each reset
  int open_delay = -1;
  int cycles_since_release = 0;
  logic counting_release = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      counting_release <= 1'b1;
      cycles_since_release <= 0;
    end else if (counting_release) begin
      cycles_since_release <= cycles_since_release + 1;
      if (core_open) begin
        open_delay <= cycles_since_release;
        counting_release <= 1'b0;
      end
    end
  end

  // tests
  task automatic test_reset_and_clear();
    logic [31:0] rdata;
    logic error;
    logic completed;
    int refused;
    logic [31:0] entry;
    logic [127:0] count;

    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;

    // accesses while the tables clear
    refused = 0;
    apb_access(1'b0, ID, '0, rdata, error, completed);
    check(completed && error, "access during the table clear did not get pslverr");
    while (error && refused < 100) begin
      refused++;
      apb_access(1'b0, ID, '0, rdata, error, completed);
    end
    check(!error && rdata == 32'hDDDC_0001, $sformatf("ID reads %08h after the clear", rdata));
    $display("clear: %0d accesses refused, core open %0d cycles after release", refused + 1, open_delay);
    check(open_delay >= 256 && open_delay <= 260, $sformatf("core opened %0d cycles after release", open_delay));

    // tables read zero after the clear, whatever they held
    lookup(8'h5A, entry);
    check(entry == 32'd0, $sformatf("mark entry 5a is %08h after the clear", entry));
    lookup(8'hFF, entry);
    check(entry == 32'd0, $sformatf("mark entry ff is %08h after the clear", entry));
    count_read(8'h00, 1'b0, count);
    check(count == '0, "count entry 00 not cleared");
    count_read(8'hFF, 1'b0, count);
    check(count == '0, "count entry ff not cleared");
  endtask

  task automatic test_register_map();
    logic [31:0] rdata;
    logic error;
    logic completed;
    logic [11:0] unmapped [9];

    unmapped = '{12'h04C, 12'h05C, 12'h078, 12'h07C, 12'h08C, 12'h100, 12'hFFC, 12'h002, 12'h005};

    // reset values
    apb_expect(ID, 32'hDDDC_0001, "ID");
    apb_expect(CTRL, 32'h0000_0015, "CTRL");
    apb_expect(STATUS, 32'h0000_0001, "STATUS");
    apb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS");
    apb_expect(MARK_THRESHOLD, 32'd4, "MARK_THRESHOLD");
    apb_expect(SCRUB_START_LO, 32'h0, "SCRUB_START_LO");
    apb_expect(SCRUB_START_HI, 32'h0, "SCRUB_START_HI");
    apb_expect(SCRUB_END_LO, 32'h0, "SCRUB_END_LO");
    apb_expect(SCRUB_END_HI, 32'h0, "SCRUB_END_HI");
    apb_expect(SCRUB_INTERVAL, 32'd1024, "SCRUB_INTERVAL");
    for (int i = 0; i < 9; i++) begin
      apb_expect(CE_COUNT + 12'(4 * i), 32'h0, $sformatf("counter %0d", i));
    end
    apb_expect(MARK_INDEX, 32'h0, "MARK_INDEX");
    apb_expect(MARK_DATA, 32'h0, "MARK_DATA");
    apb_expect(MARK_CMD, 32'h0, "MARK_CMD");
    apb_expect(COUNT_INDEX, 32'hFF, "COUNT_INDEX as the clear test left it");
    apb_expect(COUNT_CMD, 32'h0, "COUNT_CMD");
    apb_expect(LOG_LO, 32'h0, "LOG_LO when empty");
    apb_expect(LOG_HI, 32'h0, "LOG_HI");
    apb_expect(LOG_COUNT, 32'h0, "LOG_COUNT");

    // read and write patterns with the implemented bits
    apb_write(CTRL, 32'hFFFF_FFFF);
    apb_expect(CTRL, 32'h0000_001F, "CTRL ones");
    check(ctrl_writeback_en && ctrl_scrub_en && ctrl_auto_mark_en, "CTRL outputs after ones");
    apb_write(CTRL, 32'h0000_000A);
    apb_expect(CTRL, 32'h0000_000A, "CTRL pattern");
    check(!ctrl_writeback_en && ctrl_scrub_en && !ctrl_auto_mark_en, "CTRL outputs after pattern");
    apb_write(MARK_THRESHOLD, 32'hFFFF_FFFE);
    apb_expect(MARK_THRESHOLD, 32'd6, "MARK_THRESHOLD");
    check(mark_threshold == 3'd6, "threshold output");
    apb_write(SCRUB_START_LO, 32'hA5A5_1234);
    apb_write(SCRUB_START_HI, 32'hFFFF_FFFF);
    apb_write(SCRUB_END_LO, 32'h5A5A_8765);
    apb_write(SCRUB_END_HI, 32'h0000_0002);
    apb_write(SCRUB_INTERVAL, 32'h1234_BEEF);
    apb_expect(SCRUB_START_LO, 32'hA5A5_1234, "SCRUB_START_LO");
    apb_expect(SCRUB_START_HI, 32'h0000_0003, "SCRUB_START_HI");
    apb_expect(SCRUB_END_LO, 32'h5A5A_8765, "SCRUB_END_LO");
    apb_expect(SCRUB_END_HI, 32'h0000_0002, "SCRUB_END_HI");
    apb_expect(SCRUB_INTERVAL, 32'h0000_BEEF, "SCRUB_INTERVAL");
    check(scrub_start == 34'h3_A5A5_1234 && scrub_end == 34'h2_5A5A_8765 && scrub_interval == 16'hBEEF,
          "scrub settings outputs");
    apb_write(MARK_INDEX, 32'hFFFF_FF81);
    apb_expect(MARK_INDEX, 32'h0000_0081, "MARK_INDEX");
    apb_write(MARK_DATA, 32'hDEAD_BEEF);
    apb_expect(MARK_DATA, 32'hDEAD_BEEF, "MARK_DATA");
    apb_write(COUNT_INDEX, 32'h0000_01C3);
    apb_expect(COUNT_INDEX, 32'h0000_00C3, "COUNT_INDEX");

    // read-only registers ignore writes
    apb_write(ID, 32'h0);
    apb_expect(ID, 32'hDDDC_0001, "ID after a write");
    apb_write(STATUS, 32'h0);
    apb_expect(STATUS, 32'h1, "STATUS after a write");
    apb_write(LOG_COUNT, 32'hFF);
    apb_expect(LOG_COUNT, 32'h0, "LOG_COUNT after a write");

    // unmapped and unaligned addresses
    for (int i = 0; i < 9; i++) begin
      logic [11:0] bad;
      bad = unmapped[i];
      apb_access(1'b0, bad, '0, rdata, error, completed);
      check(completed && error, $sformatf("read of %03h gave no pslverr", bad));
      apb_access(1'b1, bad, 32'hFFFF_FFFF, rdata, error, completed);
      check(completed && error, $sformatf("write of %03h gave no pslverr", bad));
    end
    apb_expect(CTRL, 32'h0000_000A, "CTRL after unmapped writes");

    // defaults back
    apb_write(CTRL, 32'h0000_0015);
    apb_write(MARK_THRESHOLD, 32'd4);
    apb_write(SCRUB_START_LO, 32'h0);
    apb_write(SCRUB_START_HI, 32'h0);
    apb_write(SCRUB_END_LO, 32'h0);
    apb_write(SCRUB_END_HI, 32'h0);
    apb_write(SCRUB_INTERVAL, 32'd1024);
    apb_write(MARK_DATA, 32'h0);
  endtask

  task automatic test_counters_and_irq();
    logic [31:0] rdata;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] entry;

    for (int i = 0; i < 3; i++) begin
      exit_line(STATUS_CORRECTED, 34'(100 + i), 8'h11, 2'b00, 0, 0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
    end
    for (int i = 0; i < 2; i++) begin
      exit_line(STATUS_CORRECTED_MARK, 34'(200 + i), 8'h12, 2'b00, 0, 0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      exit_line(STATUS_UNCORRECTABLE, 34'h3_0000_0000 + 34'(i), 8'h13, 2'b00, 0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    end
    for (int i = 0; i < 5; i++) begin
      exit_line(STATUS_CLEAN, 34'(300 + i), 8'h14, 2'b00, 0, 0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    end
    for (int i = 0; i < 2; i++) begin
      exit_line(STATUS_CLEAN, 34'(400 + i), 8'h15, 2'b00, 0, 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    end
    @(negedge clk);
    cancel_increment = 6'd3;
    @(negedge clk);
    cancel_increment = 6'd1;
    @(negedge clk);
    cancel_increment = 6'd0;
    line_orphan = 1'b1;
    @(negedge clk);
    line_orphan = 1'b0;
    clk_cycles(4);

    apb_expect(CE_COUNT, 32'd5, "CE_COUNT");
    apb_expect(UE_COUNT, 32'd4, "UE_COUNT");
    apb_expect(WB_COUNT, 32'd3, "WB_COUNT");
    apb_expect(WB_DROP_COUNT, 32'd2, "WB_DROP_COUNT");
    apb_expect(CANCEL_COUNT, 32'd4, "CANCEL_COUNT");
    apb_expect(SCRUB_COUNT, 32'd2, "SCRUB_COUNT");
    apb_expect(EVENT_DROP_COUNT, 32'd0, "EVENT_DROP_COUNT");
    apb_expect(LOG_DROP_COUNT, 32'd0, "LOG_DROP_COUNT");
    apb_expect(LOG_COUNT, 32'd9, "LOG_COUNT after nine lines that were not clean");

    // write clears
    for (int i = 0; i < 9; i++) begin
      apb_write(CE_COUNT + 12'(4 * i), 32'h1234);
      apb_expect(CE_COUNT + 12'(4 * i), 32'h0, $sformatf("counter %0d after a write", i));
    end

    // interrupts, irq_ce disabled at reset
    apb_expect(IRQ_STATUS, 32'h7, "IRQ_STATUS");
    repeat (4) @(posedge pclk);
    check(!irq_ce && irq_ue, "irq levels with the reset enables");
    apb_write(CTRL, 32'h0000_001D);
    repeat (4) @(posedge pclk);
    check(irq_ce && irq_ue, "irq_ce after enabling it");
    apb_write(IRQ_STATUS, 32'h1);
    repeat (4) @(posedge pclk);
    check(!irq_ce && irq_ue, "irq_ce after clearing bit 0");
    apb_write(IRQ_STATUS, 32'h2);
    repeat (4) @(posedge pclk);
    check(irq_ue, "irq_ue held by the orphan bit");
    apb_write(IRQ_STATUS, 32'h4);
    repeat (4) @(posedge pclk);
    check(!irq_ue, "irq_ue after clearing bits 1 and 2");
    apb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    apb_write(CTRL, 32'h0000_0015);

    // log entries and the high-word latch
    entry = '0;
    for (int i = 0; i < 9; i++) begin
      apb_read(LOG_HI, high);
      apb_read(LOG_LO, low);
      if (i > 0) begin
        check(high == entry[63:32], "LOG_HI changed without a pop");
      end
      apb_read(LOG_HI, high);
      entry = {high, low};
      if (i < 3) begin
        check(entry == {5'd0, 1'b0, 1'b0, 1'b0, STATUS_CORRECTED, 6'd63, 6'd63, 8'h11, 34'(100 + i)},
              $sformatf("log entry %0d is %016h", i, entry));
      end else if (i < 5) begin
        check(entry == {5'd0, 1'b1, 1'b1, 1'b0, STATUS_CORRECTED_MARK, 6'd63, 6'd63, 8'h12, 34'(200 + i - 3)},
              $sformatf("log entry %0d is %016h", i, entry));
      end else begin
        check(entry == {5'd0, 1'b0, 1'b0, 1'b0, STATUS_UNCORRECTABLE, 6'd63, 6'd63, 8'h13, 34'h3_0000_0000 + 34'(i - 5)},
              $sformatf("log entry %0d is %016h", i, entry));
      end
    end
    apb_expect(LOG_COUNT, 32'd0, "LOG_COUNT after the pops");
    apb_expect(LOG_LO, 32'd0, "LOG_LO when empty");
    apb_expect(LOG_HI, 32'd0, "LOG_HI after an empty pop");
    rdata = '0;
  endtask

  task automatic test_mark_table();
    logic [31:0] data;

    model_enable = 1'b1;
    mark_write(8'h21, 32'h0000_0047);
    mark_read(8'h21, data);
    check(data == 32'h0000_0047, $sformatf("mark 21 reads %08h over apb", data));
    lookup(8'h21, data);
    check(data == 32'h0000_0047, $sformatf("mark 21 lookup gives %08h", data));

    // lookups in every cycle hold the writes in the buffer and must see them
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          @(negedge clk);
          lookup_valid = 1'b1;
          lookup_rank_bank = 8'h30 + 8'($urandom_range(0, 3));
          // aim at a write that is being pushed, so that both meet in one cycle
          if (u_marks.push_request && i[0]) begin
            lookup_rank_bank = u_marks.engine_index;
          end
        end
        @(negedge clk);
        lookup_valid = 1'b0;
      end
      begin
        clk_cycles(20);
        mark_write(8'h30, 32'h0000_004A);
        check(mark_write_pending, "no write pending while lookups run");
        mark_write(8'h31, 32'h0001_1045);
        mark_write(8'h30, 32'h0000_0041);
        mark_write(8'h32, 32'h0000_0046);
      end
    join
    $display("mark bypass: %0d lookups checked, %0d in the cycle of their write", lookups_checked, same_cycle_hits);
    check(same_cycle_hits > 0, "no lookup met a write in its own cycle");
    clk_cycles(10);
    check(!mark_write_pending, "writes did not retire after lookups stopped");
    lookup(8'h30, data);
    check(data == 32'h0000_0041, $sformatf("mark 30 is %08h from the table", data));
    lookup(8'h31, data);
    check(data == 32'h0001_1045, $sformatf("mark 31 is %08h from the table", data));
    lookup(8'h32, data);
    check(data == 32'h0000_0046, $sformatf("mark 32 is %08h from the table", data));
  endtask

  task automatic test_events();
    logic [127:0] count;
    logic [31:0] data;
    logic [31:0] merged;
    logic [31:0] dropped;
    int applied;

    // one line with the same device in both codewords
    exit_line(STATUS_CORRECTED, 34'h10, 8'h03, 2'b11, 6'd5, 6'd5, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    clk_cycles(10);
    count_read(8'h03, 1'b0, count);
    check(device_count(count, 5) == 3'd1 && count[127:108] == 20'd1, $sformatf("count entry 03 is %032h", count));
    apb_expect(EVENT_MERGE_COUNT, 32'd1, "EVENT_MERGE_COUNT after one line");
    apb_write(EVENT_MERGE_COUNT, 32'd0);

    // threshold marking at the fourth event
    for (int i = 0; i < 3; i++) begin
      exit_line(STATUS_CORRECTED, 34'h20, 8'h07, 2'b01, 6'd9, 6'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
      clk_cycles(12);
    end
    lookup(8'h07, data);
    check(data == 32'd0, $sformatf("mark 07 set before the threshold: %08h", data));
    exit_line(STATUS_CORRECTED, 34'h20, 8'h07, 2'b10, 6'd0, 6'd9, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    clk_cycles(12);
    lookup(8'h07, data);
    check(data == 32'h0000_0049, $sformatf("mark 07 after the threshold: %08h", data));

    // saturation adds the device to the list
    for (int i = 0; i < 8; i++) begin
      exit_line(STATUS_CORRECTED, 34'h30, 8'h08, 2'b01, 6'd11, 6'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
      clk_cycles(12);
    end
    count_read(8'h08, 1'b0, count);
    check(device_count(count, 11) == 3'd7 && count[127:108] == 20'd8, $sformatf("count entry 08 is %032h", count));
    lookup(8'h08, data);
    check(data == {4'd0, 7'd0, 7'd0, 1'b1, 6'd11, 1'b1, 6'd11}, $sformatf("mark 08 after saturation: %08h", data));

    // a second device saturates in the marked entry
    for (int i = 0; i < 7; i++) begin
      exit_line(STATUS_CORRECTED, 34'h30, 8'h08, 2'b10, 6'd0, 6'd35, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
      clk_cycles(12);
    end
    lookup(8'h08, data);
    check(data == {4'd0, 7'd0, 1'b1, 6'd35, 1'b1, 6'd11, 1'b1, 6'd11}, $sformatf("mark 08 after a second saturation: %08h", data));

    // no marking with auto marking off
    apb_write(CTRL, 32'h0000_0011);
    for (int i = 0; i < 5; i++) begin
      exit_line(STATUS_CORRECTED, 34'h40, 8'h09, 2'b01, 6'd2, 6'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
      clk_cycles(12);
    end
    lookup(8'h09, data);
    check(data == 32'd0, $sformatf("mark 09 set with auto marking off: %08h", data));
    apb_write(CTRL, 32'h0000_0015);

    // a burst overruns the queue, then repeats of one event merge
    for (int i = 0; i < 12; i++) begin
      exit_line(STATUS_CORRECTED, 34'h50, 8'(8'h40 + i), 2'b11, 6'(i), 6'(i + 20), 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    end
    for (int i = 0; i < 6; i++) begin
      exit_line(STATUS_CORRECTED, 34'h60, 8'h60, 2'b01, 6'd3, 6'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    end
    clk_cycles(60);
    apb_read(EVENT_MERGE_COUNT, merged);
    apb_read(EVENT_DROP_COUNT, dropped);
    applied = 0;
    for (int i = 0; i < 12; i++) begin
      count_read(8'(8'h40 + i), 1'b0, count);
      applied += int'(count[127:108]);
    end
    count_read(8'h60, 1'b0, count);
    applied += int'(count[127:108]);
    $display("events: 30 sent, %0d applied, %0d merged, %0d dropped", applied, merged, dropped);
    check(applied + int'(merged) + int'(dropped) == 30, "events lost or counted twice");
    check(dropped > 0, "the burst dropped no event");
    check(merged > 0, "no repeated event merged");

    // count commands: clear alone, then read and clear
    apb_write(COUNT_INDEX, 32'h08);
    apb_write(COUNT_CMD, 32'h2);
    count_read(8'h08, 1'b0, count);
    check(count == '0, "count entry 08 not cleared");
    count_read(8'h07, 1'b1, count);
    check(device_count(count, 9) == 3'd4, $sformatf("read and clear of 07 returned %032h", count));
    count_read(8'h07, 1'b0, count);
    check(count == '0, "count entry 07 not cleared by read and clear");

    apb_write(EVENT_MERGE_COUNT, 32'd0);
    apb_write(EVENT_DROP_COUNT, 32'd0);
    drain_log();
  endtask

  task automatic test_log_full();
    logic [31:0] low;
    logic [31:0] high;

    for (int i = 0; i < 130; i++) begin
      exit_line(STATUS_UNCORRECTABLE, 34'(1000 + i), 8'(i), 2'b10, 6'd0, 6'(i % 36), i[0], 1'b0, 1'b0, 1'b0, 1'b0);
    end
    clk_cycles(4);
    apb_expect(LOG_COUNT, 32'd128, "LOG_COUNT when full");
    apb_expect(LOG_DROP_COUNT, 32'd2, "LOG_DROP_COUNT");
    for (int i = 0; i < 128; i++) begin
      apb_read(LOG_LO, low);
      apb_read(LOG_HI, high);
      check({high, low} == {5'd0, 1'b0, 1'b0, i[0], STATUS_UNCORRECTABLE, 6'd63, 6'(i % 36), 8'(i), 34'(1000 + i)},
            $sformatf("log entry %0d is %08h%08h", i, high, low));
    end
    apb_expect(LOG_COUNT, 32'd0, "LOG_COUNT after draining");
    apb_expect(LOG_LO, 32'd0, "LOG_LO when empty");
    apb_write(LOG_DROP_COUNT, 32'd0);
  endtask

  // a reset in some cycle of a write transfer completes it once and never replays it
  task automatic test_core_reset_during_access(input int offset_ps);
    logic [31:0] rdata;
    logic error;
    logic completed;
    int completions_before;

    completions_before = apb_completions;
    fork
      apb_access(1'b1, SCRUB_START_LO, 32'h0000_1234, rdata, error, completed);
      begin
        #(offset_ps);
        rst_n = 1'b0;
        #(30000);
        rst_n = 1'b1;
      end
    join
    check(completed, $sformatf("write with a core reset at %0d ps did not complete", offset_ps));
    check(apb_completions == completions_before + 1, "write completed more than once");
    wait_open();
    repeat (6) @(posedge pclk);
    apb_read(SCRUB_START_LO, rdata);
    check(rdata == 32'd0, $sformatf("write replayed after a core reset at %0d ps (%08h)", offset_ps, rdata));
    apb_expect(STATUS, 32'h1, "STATUS after a core reset");
  endtask

  task automatic test_apb_reset_during_access(input int offset_ps, input logic both);
    logic [31:0] rdata;
    logic error;
    logic completed;

    apb_write(SCRUB_END_LO, 32'h0000_5555);
    fork
      apb_access(1'b0, SCRUB_END_LO, '0, rdata, error, completed);
      begin
        #(offset_ps);
        presetn = 1'b0;
        if (both) begin
          rst_n = 1'b0;
        end
        apb_abort = 1'b1;
        #(30000);
        presetn = 1'b1;
        rst_n = 1'b1;
        @(negedge pclk);
        apb_abort = 1'b0;
      end
    join
    if (both) begin
      wait_open();
      repeat (6) @(posedge pclk);
    end

    // first access after the release
    apb_access(1'b0, CTRL, '0, rdata, error, completed);
    check(completed && !error && rdata == 32'h15,
          $sformatf("first access after an apb reset at %0d ps: %08h error %0d", offset_ps, rdata, error));
    apb_expect(SCRUB_END_LO, both ? 32'h0 : 32'h0000_5555, "SCRUB_END_LO after an apb reset");
    apb_write(SCRUB_END_LO, 32'h0);
  endtask

  // an apb reset while the core still serves a stalled access
  task automatic test_apb_reset_during_stall();
    logic [31:0] rdata;
    logic error;
    logic completed;
    logic [31:0] data;

    fork
      begin
        for (int i = 0; i < 1500; i++) begin
          @(negedge clk);
          lookup_valid = 1'b1;
          lookup_rank_bank = 8'hE0;
        end
        @(negedge clk);
        lookup_valid = 1'b0;
      end
      begin
        clk_cycles(10);
        mark_write(8'hA0, 32'h0000_0040);
        mark_write(8'hA1, 32'h0000_0041);
        mark_write(8'hA2, 32'h0000_0042);
        apb_write(MARK_CMD, 32'd1);
        fork
          apb_access(1'b1, MARK_DATA, 32'h0000_0043, rdata, error, completed);
          begin
            repeat (8) @(posedge pclk);
            check(u_registers.serving, "the mark data write did not stall");
            presetn = 1'b0;
            apb_abort = 1'b1;
            #(30000);
            presetn = 1'b1;
            @(negedge pclk);
            apb_abort = 1'b0;
          end
        join
        apb_access(1'b0, CTRL, '0, rdata, error, completed);
        check(completed && !error && rdata == 32'h15,
              $sformatf("first access after an apb reset during a stall: %08h error %0d", rdata, error));
      end
    join
    clk_cycles(10);
    lookup(8'hA2, data);
    check(data == 32'h0000_0042, $sformatf("mark a2 is %08h after the stall", data));
    apb_expect(MARK_DATA, 32'h0000_0043, "MARK_DATA written by the stalled access");
    apb_write(MARK_DATA, 32'h0);
  endtask

  task automatic test_first_cycle_after_core_reset();
    logic [31:0] rdata;
    logic error;
    logic completed;

    @(negedge pclk);
    rst_n = 1'b0;
    #(30000);
    rst_n = 1'b1;
    apb_access(1'b0, ID, '0, rdata, error, completed);
    check(completed && error, "access right after the core reset got no pslverr");
    wait_open();
    repeat (6) @(posedge pclk);
    apb_expect(ID, 32'hDDDC_0001, "ID once open");
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "all";
    end
    for (int i = 0; i < 256; i++) begin
      mark_model[i] = '0;
    end

    test_reset_and_clear();
    measure_apb = 1'b1;
    test_register_map();
    test_counters_and_irq();
    measure_apb = 1'b0;
    test_mark_table();
    model_enable = 1'b0;
    test_events();
    test_log_full();
    for (int offset = 0; offset < 80000; offset += 3700) begin
      test_core_reset_during_access(offset);
    end
    for (int offset = 0; offset < 60000; offset += 4300) begin
      test_apb_reset_during_access(offset, 1'b0);
    end
    for (int offset = 0; offset < 60000; offset += 7900) begin
      test_apb_reset_during_access(offset, 1'b1);
    end
    test_apb_reset_during_stall();
    test_first_cycle_after_core_reset();

    $display("apb: %0d accesses, %0d to %0d pclk cycles each in the register tests", apb_accesses, apb_shortest, apb_longest);
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
