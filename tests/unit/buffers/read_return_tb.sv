module read_return_tb;

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         clean_valid = 1'b0;
  logic [5:0]   clean_index = '0;
  logic [511:0] clean_data = '0;
  logic         short_taken;
  logic         corr_valid = 1'b0;
  logic [5:0]   corr_index = '0;
  logic [511:0] corr_data = '0;
  logic [1:0]   corr_status = '0;
  logic [5:0]   fresh_index;
  logic [33:0]  fresh_addr;
  logic [7:0]   fresh_tag;
  logic [5:0]   drain_index;
  logic [33:0]  drain_addr;
  logic [7:0]   drain_tag;
  logic         leave_valid;
  logic [5:0]   leave_index;
  logic         fab_rd_valid;
  logic         fab_rd_ready = 1'b0;
  logic [33:0]  fab_rd_addr;
  logic [7:0]   fab_rd_tag;
  logic [511:0] fab_rd_data;
  logic [1:0]   fab_rd_status;

  always #5 clk = ~clk;

  dddc_read_return dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .clean_valid(clean_valid),
    .clean_index(clean_index),
    .clean_data(clean_data),
    .short_taken(short_taken),
    .corr_valid(corr_valid),
    .corr_index(corr_index),
    .corr_data(corr_data),
    .corr_status(corr_status),
    .fresh_index(fresh_index),
    .fresh_addr(fresh_addr),
    .fresh_tag(fresh_tag),
    .drain_index(drain_index),
    .drain_addr(drain_addr),
    .drain_tag(drain_tag),
    .leave_valid(leave_valid),
    .leave_index(leave_index),
    .fab_rd_valid(fab_rd_valid),
    .fab_rd_ready(fab_rd_ready),
    .fab_rd_addr(fab_rd_addr),
    .fab_rd_tag(fab_rd_tag),
    .fab_rd_data(fab_rd_data),
    .fab_rd_status(fab_rd_status)
  );

  // tracker model: every index has a fixed address and tag for its current line
  logic [63:0][33:0] entry_addr;
  logic [63:0][7:0]  entry_tag;

  assign fresh_addr = entry_addr[fresh_index];
  assign fresh_tag = entry_tag[fresh_index];
  assign drain_addr = entry_addr[drain_index];
  // a bad input: the tracker gives a wrong tag for buffered lines
  bit fault;

  assign drain_tag = entry_tag[drain_index] ^ 8'(fault);

  // lines in flight, by index
  logic [63:0]         busy;
  logic [63:0][511:0]  expect_data;
  logic [63:0][1:0]    expect_status;
  int                  sent;
  int                  received;
  int                  errors;
  int                  cycle;
  int                  stall_percent;

  // clean lines that lost the short path come back six cycles later
  logic [7:0]          late_valid;
  logic [7:0][5:0]     late_index;
  int                  slot_cycle;

  function automatic logic [511:0] line_data(input int index, input int serial);
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = 32'(serial * 7919 + index * 104729 + w * 31);
    end
    return value;
  endfunction

  int serial;

  task automatic drive_cycle(input bit want_clean, input bit want_corrected);
    int index;
    int now;
    bit corrected_sent;
    now = slot_cycle % 8;
    clean_valid = 1'b0;
    corr_valid = 1'b0;
    corrected_sent = 1'b0;

    if (late_valid[now]) begin
      late_valid[now] = 1'b0;
      corrected_sent = 1'b1;
      corr_valid = 1'b1;
      corr_index = late_index[now];
      corr_data = expect_data[late_index[now]];
      corr_status = 2'd0;
    end else if (want_corrected) begin
      index = -1;
      for (int i = 0; i < 64; i++) begin
        if (!busy[i] && index < 0) begin
          index = i;
        end
      end
      if (index >= 0) begin
        serial++;
        busy[index] = 1'b1;
        entry_addr[index] = 34'(serial * 64);
        entry_tag[index] = 8'(serial);
        expect_data[index] = line_data(index, serial);
        expect_status[index] = 2'(1 + serial % 3);
        corr_valid = 1'b1;
        corr_index = 6'(index);
        corr_data = expect_data[index];
        corr_status = expect_status[index];
        corrected_sent = 1'b1;
        sent++;
      end
    end

    if (want_clean) begin
      index = -1;
      for (int i = 63; i >= 0; i--) begin
        if (!busy[i] && index < 0) begin
          index = i;
        end
      end
      if (index >= 0) begin
        serial++;
        busy[index] = 1'b1;
        entry_addr[index] = 34'(serial * 64);
        entry_tag[index] = 8'(serial);
        expect_data[index] = line_data(index, serial);
        expect_status[index] = 2'd0;
        clean_valid = 1'b1;
        clean_index = 6'(index);
        clean_data = expect_data[index];
        sent++;
        if (corrected_sent) begin
          late_valid[(slot_cycle + 6) % 8] = 1'b1;
          late_index[(slot_cycle + 6) % 8] = 6'(index);
        end
      end
    end
    slot_cycle++;
  endtask

  always @(negedge clk) begin
    if (core_rst_n && clean_valid && (short_taken == corr_valid)) begin
      $display("ERROR short_taken wrong");
      errors++;
    end
  end

  // fabric side checker, sampled in mid-cycle
  always @(negedge clk) begin
    if (core_rst_n && fab_rd_valid && fab_rd_ready) begin
      received++;
      if (!busy[leave_index]) begin
        $display("ERROR index %0d left twice or never entered at %0t", leave_index, $time);
        errors++;
      end
      if (fab_rd_data !== expect_data[leave_index] || fab_rd_status !== expect_status[leave_index]
          || fab_rd_addr !== entry_addr[leave_index] || fab_rd_tag !== entry_tag[leave_index]) begin
        $display("ERROR index %0d returned wrong content", leave_index);
        errors++;
      end
      busy[leave_index] = 1'b0;
    end
  end

  int rate;

  // stimulus changes just after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    fault = $test$plusargs("fault");
    busy = '0;
    late_valid = '0;
    slot_cycle = 0;
    sent = 0;
    received = 0;
    errors = 0;
    serial = 0;
    repeat (4) step();
    core_rst_n = 1'b1;

    // short path latency: a clean line on the port one edge after it is presented
    step();
    fab_rd_ready = 1'b1;
    drive_cycle(1'b1, 1'b0);
    step();
    drive_cycle(1'b0, 1'b0);
    if (!fab_rd_valid) begin
      $display("ERROR clean line not on the port one cycle after the short path");
      errors++;
    end
    for (int i = 0; i < 4; i++) begin
      drive_cycle(1'b0, 1'b0);
      step();
    end

    // six corrected lines followed by six clean ones into a stalled port
    fab_rd_ready = 1'b0;
    for (int i = 0; i < 12; i++) begin
      drive_cycle(i >= 6, i < 6);
      step();
    end
    for (int i = 0; i < 20; i++) begin
      drive_cycle(1'b0, 1'b0);
      step();
    end
    fab_rd_ready = 1'b1;
    for (int i = 0; i < 60; i++) begin
      drive_cycle(1'b0, 1'b0);
      step();
    end

    // random traffic with a random stall pattern
    for (cycle = 0; cycle < 20000; cycle++) begin
      stall_percent = (cycle / 2000) % 2 == 0 ? 10 : 60;
      fab_rd_ready = ($urandom % 100) >= stall_percent;
      rate = $urandom % 100;
      drive_cycle(rate < 45, rate >= 45 && rate < 75);
      step();
    end
    fab_rd_ready = 1'b1;
    for (int i = 0; i < 300; i++) begin
      drive_cycle(1'b0, 1'b0);
      step();
    end

    if (received != sent) begin
      $display("ERROR sent %0d lines, received %0d", sent, received);
      errors++;
    end
    $display("read_return_tb: %0d lines sent, %0d received, %0d errors", sent, received, errors);
    if (errors == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $fatal(1, "TEST FAIL");
    end
  end

endmodule
