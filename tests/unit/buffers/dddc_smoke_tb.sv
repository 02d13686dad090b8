module dddc_smoke_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [31:0]  scan_out;
  logic [575:0] dfi_rddata = '0;
  logic         dfi_rddata_valid = 1'b0;
  logic [575:0] dfi_wrdata;
  logic         dfi_wrdata_en;
  logic         fab_wr_valid = 1'b0;
  logic         fab_wr_ready;
  logic [33:0]  fab_wr_addr = '0;
  logic [7:0]   fab_wr_tag = '0;
  logic [511:0] fab_wr_data = '0;
  logic         fab_rd_valid;
  logic         fab_rd_ready = 1'b1;
  logic [33:0]  fab_rd_addr;
  logic [7:0]   fab_rd_tag;
  logic [511:0] fab_rd_data;
  logic [1:0]   fab_rd_status;
  logic         cmd_rd_valid = 1'b0;
  logic [33:0]  cmd_rd_addr = '0;
  logic [7:0]   cmd_rd_tag = '0;
  logic [7:0]   cmd_rd_rank_bank = '0;
  logic         cmd_rd_credit;
  logic         cmd_wr_valid = 1'b0;
  logic [6:0]   cmd_wr_slot = '0;
  logic         cmd_wq_valid;
  logic         cmd_wq_ready = 1'b1;
  logic [6:0]   cmd_wq_slot;
  logic [33:0]  cmd_wq_addr;
  logic [7:0]   cmd_wq_tag;
  logic         cmd_wq_corrected;
  logic         cmd_scrub_valid;
  logic [33:0]  cmd_scrub_addr;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq_ce;
  logic         irq_ue;

  always #444 clk = ~clk;
  always #5000 pclk = ~pclk;

  dddc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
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
    .cmd_rd_scrub(1'b0),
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
    .cmd_scrub_ready(1'b0),
    .cmd_scrub_addr(cmd_scrub_addr),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq_ce(irq_ce),
    .irq_ue(irq_ue)
  );

  int cycle;
  int errors;
  bit fault;
  int credits;

  // counters sampled in mid-cycle
  always @(negedge clk) begin
    if (rst_n && cmd_rd_credit) begin
      credits++;
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  task automatic fail(input string message);
    $display("ERROR %s (cycle %0d)", message, cycle);
    errors++;
  endtask

  logic [511:0] line;
  logic [575:0] stored;
  logic [6:0]   slot;
  int           start;
  int           latency;

  // scheduler side of the hazard sweep: every announcement is taken and written at once
  bit          sweep_on = 1'b0;
  int          slot_queue [$];
  logic [33:0] sweep_addr;
  int          sweep_writeback_cycle;
  int          sweep_demand_cycle;

  always @(negedge clk) begin
    if (sweep_on && rst_n) begin
      if (cmd_wq_valid && cmd_wq_ready) begin
        slot_queue.push_back(int'(cmd_wq_slot));
        if (cmd_wq_corrected && cmd_wq_addr == sweep_addr) begin
          sweep_writeback_cycle = cycle;
        end
      end
      if (fab_wr_valid && fab_wr_ready) begin
        sweep_demand_cycle = cycle;
      end
    end
  end

  always @(posedge clk) begin
    if (sweep_on) begin
      #2;
      cmd_wr_valid = 1'b0;
      if (slot_queue.size() != 0) begin
        cmd_wr_valid = 1'b1;
        cmd_wr_slot = 7'(slot_queue.pop_front());
      end
    end
  end

  // error pattern of one device in all four beats
  function automatic logic [575:0] device_error(input int device);
    logic [575:0] value;
    value = '0;
    for (int b = 0; b < 4; b++) begin
      value[144 * b + 4 * device +: 4] = 4'(b * 5 + 3);
    end
    return value;
  endfunction

  // read a line back and measure the latency, and return the read latency
  task automatic read_back(input logic [575:0] received, input logic [7:0] tag, input logic [1:0] status);
    cmd_rd_valid = 1'b1;
    cmd_rd_addr = 34'h1_2345_6780;
    cmd_rd_tag = tag;
    step();
    cmd_rd_valid = 1'b0;
    repeat (9) step();
    dfi_rddata = received;
    dfi_rddata_valid = 1'b1;
    start = cycle;
    step();
    dfi_rddata_valid = 1'b0;
    latency = -1;
    for (int i = 0; i < 30 && latency < 0; i++) begin
      @(negedge clk);
      if (fab_rd_valid) begin
        latency = cycle - start;
        if (fab_rd_data !== line || fab_rd_tag !== tag || fab_rd_status !== status || fab_rd_addr !== 34'h1_2345_6780) begin
          fail($sformatf("read return differs: status %0d tag %h", fab_rd_status, fab_rd_tag));
        end
      end
      step();
    end
    if (latency < 0) begin
      fail("no read return");
    end
  endtask

  initial begin
    fault = $test$plusargs("fault");
    cycle = 0;
    errors = 0;
    credits = 0;
    repeat (5) step();
    rst_n = 1'b1;
    presetn = 1'b1;

    // the codec opens after its table clear and hands out its credits
    for (int i = 0; i < 600 && credits < 64; i++) begin
      step();
    end
    repeat (4) step();
    $display("credits after reset: %0d at cycle %0d", credits, cycle);
    if (credits != 64) begin
      fail("credit count after reset");
    end

    // fabric write
    for (int w = 0; w < 16; w++) begin
      line[32*w +: 32] = 32'h1000_0001 * (w + 3);
    end
    fab_wr_valid = 1'b1;
    fab_wr_addr = 34'h1_2345_6780;
    fab_wr_tag = 8'h3C;
    fab_wr_data = line;
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      if (fab_wr_ready) begin
        break;
      end
      step();
    end
    start = cycle;
    step();
    fab_wr_valid = 1'b0;

    // announcement
    slot = 'x;
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      if (cmd_wq_valid) begin
        slot = cmd_wq_slot;
        $display("announcement latency: %0d", cycle - start);
        if (cycle - start != 3) begin
          fail("announcement latency");
        end
        if (cmd_wq_addr !== 34'h1_2345_6780 || cmd_wq_tag !== 8'h3C || cmd_wq_corrected) begin
          fail("announcement differs");
        end
        step();
        break;
      end
      step();
    end
    if ($isunknown(slot)) begin
      fail("write never announced");
      slot = '0;
    end

    // dfi write, four cycles after the slot is named
    cmd_wr_valid = 1'b1;
    cmd_wr_slot = slot;
    start = cycle;
    step();
    cmd_wr_valid = 1'b0;
    latency = -1;
    for (int i = 0; i < 10 && latency < 0; i++) begin
      @(negedge clk);
      if (dfi_wrdata_en) begin
        latency = cycle - start;
        stored = dfi_wrdata;
      end
      step();
    end
    $display("write latency: %0d", latency);
    if (latency != 4) begin
      fail("write latency");
    end

    // clean read back
    read_back(stored, 8'h5A, 2'd0);
    $display("clean read latency: %0d", latency);
    if (latency != 4) begin
      fail("clean read latency");
    end

    // one device wrong in both codewords
    repeat (4) step();
    // a bad input adds a second failing device, which the codec must not call corrected
    read_back(stored ^ device_error(7) ^ (fault ? device_error(20) : '0), 8'hA5, 2'd1);
    $display("corrected read latency: %0d", latency);
    if (latency != 10) begin
      fail("corrected read latency");
    end

    // demand write to a corrected line at every offset from its DFI cycle
    sweep_on = 1'b1;
    for (int offset = -8; offset <= 16; offset++) begin
      int dfi_cycle;
      sweep_addr = 34'h2_0000_0000 + 34'(offset + 64) * 64;
      sweep_writeback_cycle = -1;
      sweep_demand_cycle = -1;
      cmd_rd_valid = 1'b1;
      cmd_rd_addr = sweep_addr;
      cmd_rd_tag = 8'(offset + 100);
      cmd_rd_rank_bank = 8'(offset + 100);
      step();
      cmd_rd_valid = 1'b0;
      dfi_cycle = cycle + 9;
      for (int i = 0; i < 40; i++) begin
        dfi_rddata_valid = 1'b0;
        if (cycle == dfi_cycle) begin
          dfi_rddata = stored ^ device_error(11);
          dfi_rddata_valid = 1'b1;
        end
        if (cycle == dfi_cycle + offset) begin
          fab_wr_valid = 1'b1;
          fab_wr_addr = sweep_addr;
          fab_wr_tag = 8'h77;
          fab_wr_data = line;
        end
        @(negedge clk);
        step();
        if (sweep_demand_cycle >= 0) begin
          fab_wr_valid = 1'b0;
        end
      end
      $display("sweep offset %0d: demand write accepted in cycle +%0d, write-back announced in cycle +%0d",
               offset, sweep_demand_cycle - dfi_cycle, sweep_writeback_cycle < 0 ? -1 : sweep_writeback_cycle - dfi_cycle);
      if (sweep_writeback_cycle >= 0 && sweep_demand_cycle >= 0 && sweep_writeback_cycle > sweep_demand_cycle) begin
        fail($sformatf("write-back announced after the demand write at offset %0d", offset));
      end
    end
    repeat (10) step();
    sweep_on = 1'b0;
    cmd_wr_valid = 1'b0;

    // reset in mid-cycle: handshake outputs fall with the pin, credits come back once
    repeat (20) step();
    if (!fab_wr_ready) begin
      fail("fabric write port closed before the reset");
    end
    #300;
    rst_n = 1'b0;
    #1;
    if (fab_wr_ready || cmd_wq_valid || fab_rd_valid || cmd_rd_credit || cmd_scrub_valid || dfi_wrdata_en) begin
      fail("handshake output high during reset");
    end
    repeat (4) step();
    credits = 0;
    rst_n = 1'b1;
    for (int i = 0; i < 600 && credits < 64; i++) begin
      step();
    end
    repeat (8) step();
    $display("credits after the second reset: %0d", credits);
    if (credits != 64) begin
      fail("credit count after the second reset");
    end

    $display("dddc_smoke_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $fatal(1, "TEST FAIL");
    end
  end

endmodule
