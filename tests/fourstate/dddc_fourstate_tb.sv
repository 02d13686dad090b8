`timescale 1ns / 1ps

module dddc_fourstate_tb;

  localparam real CLK_PERIOD = 0.889;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 30.0;
  localparam int OPEN_TIMEOUT = 400;
  localparam int CHECK_CYCLES = 600;
  localparam int APB_TIMEOUT = 40;
  localparam int MAX_REPORTS = 10;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_MARK_THRESHOLD = 12'h010;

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
  logic cmd_scrub_ready = 1;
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

  // checks
  int errors = 0;
  int unknown_samples[string];
  bit core_checks = 0;
  bit apb_checks = 0;
  int core_cycles = 0;
  int returned = 0;

  function automatic void report(input string what);
    errors++;
    if (errors <= MAX_REPORTS) $error("%0.3f ns: %s", $realtime, what);
  endfunction

  // one-bit outputs are zero-extended, which keeps an X or Z in bit 0
  function automatic void known(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) unknown_samples[name] = 0;
      unknown_samples[name]++;
      report($sformatf("%s is %b", name, value));
    end
  endfunction

  always @(negedge clk) begin
    if (core_checks) begin
      core_cycles++;
      known("dfi_wrdata_en", dfi_wrdata_en);
      known("fab_wr_ready", fab_wr_ready);
      known("fab_rd_valid", fab_rd_valid);
      known("fab_rd_status", fab_rd_status);
      known("cmd_rd_credit", cmd_rd_credit);
      known("cmd_wq_valid", cmd_wq_valid);
      known("cmd_wq_corrected", cmd_wq_corrected);
      known("cmd_scrub_valid", cmd_scrub_valid);
      if (fab_rd_valid === 1'b1 && fab_rd_ready) begin
        returned++;
        if (fab_rd_status !== 2'd0) report($sformatf("line returned with status %b, expected clean", fab_rd_status));
      end
    end
  end

  // the pclk outputs are checked from the release of presetn, because that reset alone defines them
  always @(negedge pclk) begin
    if (apb_checks) begin
      known("apb_pready", apb_pready);
      known("apb_pslverr", apb_pslverr);
      known("irq_ce", irq_ce);
      known("irq_ue", irq_ue);
    end
  end

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) report($sformatf("APB access to %h has no pready after %0d cycles", addr, waited));
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_expect(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [31:0] expected, input logic expected_error);
    logic [31:0] rdata;
    logic error;
    apb_access(write, addr, wdata, rdata, error);
    if (error !== expected_error)
      report($sformatf("APB %s of %h: pslverr %b, expected %b", write ? "write" : "read", addr, error, expected_error));
    else if (!write && !error && rdata !== expected)
      report($sformatf("APB read of %h gives %h, expected %h", addr, rdata, expected));
  endtask

  // the bridge sees the opening two pclk edges late and answers with pslverr until then
  task automatic wait_status();
    logic [31:0] rdata;
    logic error;
    int tries;
    tries = 0;
    do begin
      apb_access(0, REG_STATUS, '0, rdata, error);
      tries++;
    end while (error !== 1'b0 && tries < 10);
    if (error !== 1'b0) report("STATUS still answers with pslverr after the opening");
    else if (rdata !== 32'h1) report($sformatf("STATUS reads %h, expected 1", rdata));
  endtask

  // one read, answered by an all-zero line, which is a clean codeword
  task automatic one_read();
    int waited;
    waited = 0;
    @(negedge clk);
    while (cmd_rd_credit !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (cmd_rd_credit !== 1'b1) report("no read credit after the opening");
    @(negedge clk);
    cmd_rd_valid = 1;
    cmd_rd_addr = 34'h0_0000_1040;
    cmd_rd_rank_bank = 8'h05;
    cmd_rd_tag = 8'h2a;
    @(negedge clk);
    cmd_rd_valid = 0;
    repeat (10) @(negedge clk);
    dfi_rddata_valid = 1;
    @(negedge clk);
    dfi_rddata_valid = 0;
  endtask

  initial begin
    int waited;

    // both resets at their minimum length
    #(RESET_LENGTH);
    rst_n = 1;
    presetn = 1;
    fork
      @(posedge pclk) apb_checks = 1;
    join_none

    // synchronizer and table walk
    waited = 0;
    while (fab_wr_ready !== 1'b1 && waited < OPEN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (fab_wr_ready !== 1'b1) begin
      report($sformatf("codec not open %0d cycles after reset", waited));
    end
    $display("codec open %0d clk cycles after reset", waited);
    core_checks = 1;

    // accesses and the read run side by side
    fork
      begin
        wait_status();
        apb_expect(0, REG_ID, '0, 32'hDDDC_0001, 0);
        apb_expect(1, REG_MARK_THRESHOLD, 32'h3, '0, 0);
        apb_expect(0, REG_MARK_THRESHOLD, '0, 32'h3, 0);
        apb_expect(0, REG_CTRL, '0, 32'h15, 0);
        apb_expect(0, 12'h04C, '0, '0, 1);
      end
      one_read();
    join
    while (core_cycles < CHECK_CYCLES) @(negedge clk);

    if (returned != 1) report($sformatf("%0d lines returned, expected 1", returned));
    foreach (unknown_samples[name]) $display("unknown  %s in %0d samples", name, unknown_samples[name]);
    $display("%0d clk cycles checked, %0d errors", core_cycles, errors);
    if (errors) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20000.0;
    $fatal(1, "watchdog: the run did not finish");
  end

endmodule
