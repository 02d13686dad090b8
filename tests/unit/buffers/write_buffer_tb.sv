module write_buffer_tb;

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         core_open = 1'b0;
  logic         fab_wr_valid = 1'b0;
  logic         fab_wr_ready;
  logic [33:0]  fab_wr_addr = '0;
  logic [7:0]   fab_wr_tag = '0;
  logic [511:0] fab_wr_data = '0;
  logic         recent_room = 1'b1;
  logic         wb_expect = 1'b0;
  logic         cmd_wr_valid = 1'b0;
  logic [6:0]   cmd_wr_slot = '0;
  logic         enc_valid;
  logic [511:0] enc_data;
  logic         wb_request = 1'b0;
  logic         wb_slot_valid;
  logic [6:0]   wb_slot;
  logic [511:0] corr_data = '0;
  logic         announce_valid;
  logic [6:0]   announce_slot;
  logic         announce_ok;
  logic [33:0]  announce_addr;
  logic [7:0]   announce_tag;
  logic         cmd_wq_valid;
  logic         cmd_wq_ready = 1'b0;
  logic [6:0]   cmd_wq_slot;
  logic [33:0]  cmd_wq_addr;
  logic [7:0]   cmd_wq_tag;
  logic         cmd_wq_corrected;

  always #5 clk = ~clk;

  dddc_write_buffer dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .scan_en(1'b0),
    .fab_wr_valid(fab_wr_valid),
    .fab_wr_ready(fab_wr_ready),
    .fab_wr_addr(fab_wr_addr),
    .fab_wr_tag(fab_wr_tag),
    .fab_wr_data(fab_wr_data),
    .recent_room(recent_room),
    .wb_expect(wb_expect),
    .cmd_wr_valid(cmd_wr_valid),
    .cmd_wr_slot(cmd_wr_slot),
    .enc_valid(enc_valid),
    .enc_data(enc_data),
    .wb_request(wb_request),
    .wb_slot_valid(wb_slot_valid),
    .wb_slot(wb_slot),
    .corr_data(corr_data),
    .announce_valid(announce_valid),
    .announce_slot(announce_slot),
    .announce_ok(announce_ok),
    .announce_addr(announce_addr),
    .announce_tag(announce_tag),
    .cmd_wq_valid(cmd_wq_valid),
    .cmd_wq_ready(cmd_wq_ready),
    .cmd_wq_slot(cmd_wq_slot),
    .cmd_wq_addr(cmd_wq_addr),
    .cmd_wq_tag(cmd_wq_tag),
    .cmd_wq_corrected(cmd_wq_corrected)
  );

  typedef struct {
    logic [33:0]  addr;
    logic [7:0]   tag;
    logic [511:0] data;
    int           store_cycle;
  } write_t;

  int cycle;
  bit fault;
  bit offer_taken = 1'b0;
  int errors;
  int accepted;
  int corrected_queued;
  int corrected_dropped;
  int cancelled;
  int announced;
  int earliest;
  int corrected_announced;
  int written;
  int last_store_cycle;

  // hazard queue model, one entry per corrected slot
  logic [31:0] queued;
  write_t      queue_entry [32];
  logic        cancel_now = 1'b0;
  logic [4:0]  head_entry;
  logic        release_valid = 1'b0;
  logic [4:0]  release_entry;

  assign head_entry = {announce_slot[6], announce_slot[3:0]};
  assign announce_ok = queued[head_entry] & ~cancel_now;
  assign announce_addr = queue_entry[head_entry].addr;
  assign announce_tag = queue_entry[head_entry].tag;

  // lines of the read pipeline that may be written back
  logic [15:0]         line_pending;
  logic [15:0][511:0]  line_data;

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = $urandom;
    end
    return value;
  endfunction

  // scheduler model
  write_t demand_order [$];
  write_t announced_slot [128];
  int     slot_list [$];
  write_t read_expect [8];
  logic [7:0] read_expect_valid;
  int     fabric_percent;
  int     ready_percent;
  int     corrected_percent;

  // checks in mid-cycle
  always @(negedge clk) begin
    if (core_rst_n) begin
      offer_taken = fab_wr_valid & fab_wr_ready;
      if (fab_wr_valid & fab_wr_ready) begin
        write_t item;
        item.addr = fab_wr_addr;
        item.tag = fab_wr_tag;
        item.data = fab_wr_data;
        item.store_cycle = cycle + 2;
        demand_order.push_back(item);
        accepted++;
      end

      if (wb_request) begin
        if (wb_slot_valid) begin
          write_t item;
          if (wb_slot[5:4] != 2'b11) begin
            $display("ERROR write-back slot %0d is a demand slot", wb_slot);
            errors++;
          end
          if (queued[{wb_slot[6], wb_slot[3:0]}]) begin
            $display("ERROR write-back slot %0d still queued", wb_slot);
            errors++;
          end
          item.addr = {$urandom, 2'b11};
          item.tag = 8'($urandom);
          item.data = line_data[(cycle + 11) % 16];
          item.store_cycle = cycle + 1;
          queue_entry[{wb_slot[6], wb_slot[3:0]}] = item;
          queued[{wb_slot[6], wb_slot[3:0]}] = 1'b1;
          corrected_queued++;
        end else begin
          corrected_dropped++;
        end
      end

      // the entry leaves the queue at the coming edge
      release_valid = announce_valid;
      release_entry = head_entry;
      if (announce_valid) begin
        if (!announce_ok) begin
          cancelled++;
        end
      end

      if (cmd_wq_valid & cmd_wq_ready) begin
        write_t item;
        announced++;
        if (cmd_wq_corrected != (cmd_wq_slot[5:4] == 2'b11)) begin
          $display("ERROR slot %0d announced with the wrong corrected flag", cmd_wq_slot);
          errors++;
        end
        if (cmd_wq_corrected) begin
          corrected_announced++;
          item = queue_entry[{cmd_wq_slot[6], cmd_wq_slot[3:0]}];
        end else begin
          item = demand_order.pop_front();
        end
        if (item.addr !== cmd_wq_addr || item.tag !== cmd_wq_tag) begin
          $display("ERROR slot %0d announced with address %h tag %h, expected %h %h", cmd_wq_slot, cmd_wq_addr, cmd_wq_tag, item.addr, item.tag);
          errors++;
        end
        if (cycle <= item.store_cycle) begin
          $display("ERROR slot %0d announced before it was written", cmd_wq_slot);
          errors++;
        end
        if (cycle == item.store_cycle + 1) begin
          earliest++;
        end
        if (item.store_cycle < last_store_cycle) begin
          $display("ERROR slot %0d announced out of order", cmd_wq_slot);
          errors++;
        end
        last_store_cycle = item.store_cycle;
        announced_slot[cmd_wq_slot] = item;
        slot_list.push_back(int'(cmd_wq_slot));
      end

      if (enc_valid) begin
        written++;
        if (!read_expect_valid[cycle % 8]) begin
          $display("ERROR write data with no slot read at cycle %0d", cycle);
          errors++;
        end else if (enc_data !== read_expect[cycle % 8].data) begin
          $display("ERROR write data differ at cycle %0d", cycle);
          errors++;
        end
      end else if (read_expect_valid[cycle % 8]) begin
        $display("ERROR missing write data at cycle %0d", cycle);
        errors++;
      end
      read_expect_valid[cycle % 8] = 1'b0;
    end
  end

  // stimulus just after the edge
  task automatic step();
    int pick;
    @(posedge clk);
    #1;
    cycle++;
    if (release_valid) begin
      queued[release_entry] = 1'b0;
      release_valid = 1'b0;
    end

    if (!fab_wr_valid || offer_taken) begin
      fab_wr_valid = ($urandom % 100) < fabric_percent;
      fab_wr_addr = {$urandom, 2'b00};
      fab_wr_tag = 8'($urandom);
      fab_wr_data = random_line();
    end
    recent_room = ($urandom % 100) < 95;

    line_pending[cycle % 16] = ($urandom % 100) < corrected_percent;
    line_data[cycle % 16] = random_line();
    // a bad input: the write-back warning is withheld
    wb_expect = line_pending[(cycle + 13) % 16] && !fault;
    wb_request = line_pending[(cycle + 11) % 16] && (($urandom % 100) < 85);
    corr_data = line_data[(cycle + 10) % 16];
    cancel_now = ($urandom % 100) < 10;

    cmd_wq_ready = ($urandom % 100) < ready_percent;

    cmd_wr_valid = 1'b0;
    if (slot_list.size() != 0 && ($urandom % 100) < 60) begin
      pick = $urandom % slot_list.size();
      cmd_wr_valid = 1'b1;
      cmd_wr_slot = 7'(slot_list[pick]);
      read_expect[(cycle + 3) % 8] = announced_slot[slot_list[pick]];
      read_expect_valid[(cycle + 3) % 8] = 1'b1;
      slot_list.delete(pick);
    end
  endtask

  initial begin
    fault = $test$plusargs("fault");
    cycle = 0;
    errors = 0;
    accepted = 0;
    corrected_queued = 0;
    corrected_dropped = 0;
    cancelled = 0;
    announced = 0;
    earliest = 0;
    corrected_announced = 0;
    written = 0;
    last_store_cycle = 0;
    queued = '0;
    line_pending = '0;
    read_expect_valid = '0;
    fabric_percent = 0;
    ready_percent = 100;
    corrected_percent = 0;
    repeat (4) step();
    core_rst_n = 1'b1;
    repeat (4) step();
    core_open = 1'b1;

    for (int phase = 0; phase < 6; phase++) begin
      fabric_percent = phase % 2 == 0 ? 90 : 40;
      ready_percent = phase < 3 ? 90 : 30;
      corrected_percent = phase * 8;
      repeat (3000) step();
    end

    fabric_percent = 0;
    corrected_percent = 0;
    ready_percent = 100;
    repeat (400) step();

    if (demand_order.size() != 0 || slot_list.size() != 0) begin
      $display("ERROR %0d writes never announced, %0d never written", demand_order.size(), slot_list.size());
      errors++;
    end
    if (dut.demand_free !== '1 || dut.corrected_free !== '1) begin
      $display("ERROR slots still busy at the end");
      errors++;
    end
    $display("write_buffer_tb: %0d fabric writes, %0d corrected queued, %0d dropped, %0d cancelled, %0d announced (%0d corrected), %0d written, %0d errors",
             accepted, corrected_queued, corrected_dropped, cancelled, announced, corrected_announced, written, errors);
    $display("write_buffer_tb: %0d announcements in the cycle after their store", earliest);
    if (errors == 0 && accepted > 1000 && corrected_queued > 100 && cancelled > 10 && earliest > 100) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $fatal(1, "TEST FAIL");
    end
  end

endmodule
