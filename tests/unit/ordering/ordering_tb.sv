module ordering_tb;
  import dddc_pkg::*;

  localparam int MAX_READS = 16384;
  localparam int MAX_WRITES = 16384;
  localparam int ORDER_DEPTH = 256;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // fault injection for the failing runs
  int fault = 0;

  // scenario inputs
  logic        core_rst_n;
  logic        core_open;
  logic        cmd_rd_valid;
  logic [33:0] cmd_rd_addr;
  logic [7:0]  cmd_rd_rank_bank;
  logic [7:0]  cmd_rd_tag;
  logic        cmd_rd_scrub;
  logic        fab_wr_valid;
  logic [33:0] fab_wr_addr;
  logic        cmd_wq_ready;
  logic        writeback_en;
  logic        hold_writes;
  logic        slots_full;
  logic        fabric_stall;
  int          read_outcome;

  // DUT interconnect
  logic        cmd_rd_credit;
  logic        lookup_valid;
  logic [7:0]  lookup_rank_bank;
  mark_entry_t lookup_mark;
  logic [33:0] read_addr;
  logic        read_recent_hit;
  logic        demand_valid;
  logic [33:0] demand_addr;
  logic        head_present;
  logic [5:0]  head_index;
  mark_entry_t head_mark;
  logic        head_scrub;
  logic        line_pop;
  logic        exit_valid;
  logic        exit_short;
  logic        exit_scrub;
  logic [5:0]  exit_index;
  logic [33:0] exit_addr;
  logic [7:0]  exit_tag;
  logic [7:0]  exit_rank_bank;
  logic        exit_stale;
  logic        leave_valid;
  logic [5:0]  leave_index;
  logic [33:0] fresh_addr;
  logic [7:0]  fresh_tag;
  logic [33:0] drain_addr;
  logic [7:0]  drain_tag;
  logic        fab_wr_ready;
  logic        recent_room;
  logic        exit_uncorrectable;
  logic [1:0]  exit_device_valid;
  logic [1:0][5:0] exit_device;
  mark_entry_t exit_mark;
  logic        wb_request;
  logic        wb_slot_valid;
  logic [6:0]  wb_slot;
  logic        wb_drop;
  logic        wb_stale;
  logic        announce_valid;
  logic [6:0]  announce_slot;
  logic        announce_ok;
  logic [33:0] announce_addr;
  logic [7:0]  announce_tag;
  logic [5:0]  cancel_count;
  logic        cmd_wq_valid;
  logic        cmd_wq_corrected;
  logic        hazard_exit_stale;
  logic        tracker_recent_hit;

  assign hazard_exit_stale = (fault == 1) ? 1'b0 : exit_stale;
  assign tracker_recent_hit = (fault == 2) ? 1'b0 : read_recent_hit;

  dddc_tracker u_tracker (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .scan_en(1'b0),
    .cmd_rd_valid(cmd_rd_valid),
    .cmd_rd_addr(cmd_rd_addr),
    .cmd_rd_rank_bank(cmd_rd_rank_bank),
    .cmd_rd_tag(cmd_rd_tag),
    .cmd_rd_scrub(cmd_rd_scrub),
    .cmd_rd_credit(cmd_rd_credit),
    .lookup_valid(lookup_valid),
    .lookup_rank_bank(lookup_rank_bank),
    .lookup_mark(lookup_mark),
    .read_addr(read_addr),
    .read_recent_hit(tracker_recent_hit),
    .demand_valid(demand_valid),
    .demand_addr(demand_addr),
    .head_present(head_present),
    .head_index(head_index),
    .head_mark(head_mark),
    .head_scrub(head_scrub),
    .line_pop(line_pop),
    .exit_valid(exit_valid),
    .exit_short(exit_short),
    .exit_scrub(exit_scrub),
    .exit_index(exit_index),
    .exit_addr(exit_addr),
    .exit_tag(exit_tag),
    .exit_rank_bank(exit_rank_bank),
    .exit_stale(exit_stale),
    .leave_valid(leave_valid),
    .leave_index(leave_index),
    .fresh_index(leave_index),
    .fresh_addr(fresh_addr),
    .fresh_tag(fresh_tag),
    .drain_index(exit_index),
    .drain_addr(drain_addr),
    .drain_tag(drain_tag)
  );

  dddc_hazard u_hazard (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .fab_wr_valid(fab_wr_valid),
    .fab_wr_ready(fab_wr_ready),
    .fab_wr_addr(fab_wr_addr),
    .demand_valid(demand_valid),
    .demand_addr(demand_addr),
    .read_addr(read_addr),
    .read_recent_hit(read_recent_hit),
    .recent_room(recent_room),
    .cmd_wq_valid(cmd_wq_valid),
    .cmd_wq_ready(cmd_wq_ready),
    .cmd_wq_corrected(cmd_wq_corrected),
    .writeback_en(writeback_en),
    .exit_valid(exit_valid),
    .exit_short(exit_short),
    .exit_uncorrectable(exit_uncorrectable),
    .exit_device_valid(exit_device_valid),
    .exit_device(exit_device),
    .exit_mark(exit_mark),
    .exit_addr(exit_addr),
    .exit_tag(exit_tag),
    .exit_stale(hazard_exit_stale),
    .wb_request(wb_request),
    .wb_slot_valid(wb_slot_valid),
    .wb_slot(wb_slot),
    .wb_drop(wb_drop),
    .wb_stale(wb_stale),
    .announce_valid(announce_valid),
    .announce_slot(announce_slot),
    .announce_ok(announce_ok),
    .announce_addr(announce_addr),
    .announce_tag(announce_tag),
    .cancel_count(cancel_count)
  );

  // scrub generator
  logic        scrub_en;
  logic [33:0] scrub_start;
  logic [33:0] scrub_end;
  logic [15:0] scrub_interval;
  logic        mark_write_pending;
  logic        cmd_scrub_valid;
  logic        cmd_scrub_ready;
  logic [33:0] cmd_scrub_addr;

  dddc_scrub u_scrub (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .scrub_en(scrub_en),
    .scrub_start(scrub_start),
    .scrub_end(scrub_end),
    .scrub_interval(scrub_interval),
    .mark_write_pending(mark_write_pending),
    .cmd_scrub_valid(cmd_scrub_valid),
    .cmd_scrub_ready(cmd_scrub_ready),
    .cmd_scrub_addr(cmd_scrub_addr)
  );

  logic [33:0] scrub_expect;
  int          scrub_last = -1;
  int          scrub_gap_min = 1 << 30;
  int          scrub_gap_max = 0;
  int          scrub_handshakes = 0;
  logic        scrub_pending_seen;
  logic        scrub_enabled_seen;

  always @(posedge clk) begin
    if (core_rst_n) begin
      if (cmd_scrub_valid && (scrub_pending_seen || !scrub_enabled_seen)) begin
        fail("scrub request raised while a mark write waits or scrub is off");
      end
      if (cmd_scrub_valid && cmd_scrub_ready) begin
        if (cmd_scrub_addr != scrub_expect) begin
          fail($sformatf("scrub address %h, expected %h", cmd_scrub_addr, scrub_expect));
        end
        scrub_expect = (scrub_expect >= scrub_end) ? scrub_start : scrub_expect + 34'd1;
        if (scrub_last >= 0) begin
          scrub_gap_min = (cycle - scrub_last < scrub_gap_min) ? cycle - scrub_last : scrub_gap_min;
          scrub_gap_max = (cycle - scrub_last > scrub_gap_max) ? cycle - scrub_last : scrub_gap_max;
        end
        scrub_last = cycle;
        scrub_handshakes++;
      end
    end
    scrub_pending_seen <= mark_write_pending;
    scrub_enabled_seen <= scrub_en & core_open;
  end

  // read records
  logic [33:0] read_line [MAX_READS];
  int          read_cycle [MAX_READS];
  int          read_kind [MAX_READS];
  logic        read_is_scrub [MAX_READS];
  int          read_count = 0;

  // demand write records
  logic [33:0] write_line [MAX_WRITES];
  int          write_accept [MAX_WRITES];
  int          write_handshake [MAX_WRITES];
  int          write_count = 0;

  // corrected slot records, one per hazard entry
  int          slot_state [32];
  int          slot_read [32];
  logic        slot_cancelled [32];
  int          slot_free_at [32];

  // outcome kinds
  localparam int KIND_CLEAN = 0;
  localparam int KIND_CORRECTED = 1;
  localparam int KIND_UNCORRECTABLE = 2;
  localparam int KIND_SATURATED = 3;
  localparam int KIND_MARK_ONLY = 4;
  localparam int KIND_SHORT = 5;

  // slot states
  localparam int SLOT_FREE = 0;
  localparam int SLOT_QUEUED = 1;
  localparam int SLOT_ANNOUNCED = 2;

  // statistics
  int errors = 0;
  int credits = 0;
  int credit_pulses = 0;
  int allocations = 0;
  int drops = 0;
  int announced_corrected = 0;
  int skipped = 0;
  int expected_cancels = 0;
  int counted_cancels = 0;
  int stale_exits = 0;
  int exits = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // line stages, stage 7+k holds a line in its cycle k
  localparam int STAGES = 18;
  logic stage_valid [STAGES];
  int   stage_read [STAGES];
  logic [5:0] stage_index [STAGES];
  mark_entry_t stage_mark [STAGES];
  logic stage_scrub [STAGES];

  int   dfi_id [MAX_READS];
  int   dfi_head = 0;
  int   dfi_tail = 0;
  logic dfi_hold;
  logic dfi_now;

  assign dfi_now = (dfi_head != dfi_tail) && !dfi_hold && (cycle >= read_cycle[dfi_id[dfi_head % MAX_READS]] + 8);

  // cycle 1 of the line is stage 8, the exit is stage 15, the slow leave is stage 17
  assign line_pop = stage_valid[8] & core_open;

  int exit_kind;

  always_comb begin
    exit_valid = stage_valid[15];
    exit_index = stage_index[15];
    exit_scrub = stage_scrub[15];
    exit_mark = stage_mark[15];
    exit_kind = stage_valid[15] ? read_kind[stage_read[15]] : KIND_CLEAN;
    exit_short = exit_kind == KIND_SHORT;
    exit_uncorrectable = exit_kind == KIND_UNCORRECTABLE;
    exit_device_valid = (exit_kind == KIND_CORRECTED || exit_kind == KIND_SATURATED) ? 2'b01 : 2'b00;
    exit_device[0] = (exit_kind == KIND_SATURATED) ? 6'd7 : 6'd5;
    exit_device[1] = 6'd0;
  end

  // leaves wait in a queue, the port takes one per cycle
  logic [5:0] leave_queue [64];
  int leave_head = 0;
  int leave_tail = 0;

  assign leave_valid = (leave_head != leave_tail) & !fabric_stall;
  assign leave_index = leave_queue[leave_head % 64];

  // write buffer model: corrected slot choice
  logic [31:0] slot_busy;
  logic [4:0]  free_entry;
  logic        free_found;

  always_comb begin
    free_entry = '0;
    free_found = 1'b0;
    for (int e = 31; e >= 0; e--) begin
      if (!slot_busy[e]) begin
        free_entry = 5'(e);
        free_found = 1'b1;
      end
    end
  end

  assign wb_slot_valid = free_found & !slots_full;
  assign wb_slot = {free_entry[4], 2'b11, free_entry[3:0]};

  // announcement order and the cmd_wq output register
  logic        order_corrected [ORDER_DEPTH];
  int          order_id [ORDER_DEPTH];
  int          order_read = 0;
  int          order_write = 0;
  logic        wq_valid;
  logic        wq_corrected;
  int          wq_id;
  logic [33:0] wq_addr;

  logic order_have;
  logic head_corrected;
  logic can_load;
  logic load;
  logic [4:0] head_entry;

  assign cmd_wq_valid = wq_valid;
  assign cmd_wq_corrected = wq_corrected;

  always_comb begin
    order_have = order_read != order_write;
    head_corrected = order_corrected[order_read % ORDER_DEPTH];
    head_entry = 5'(order_id[order_read % ORDER_DEPTH]);
    can_load = !wq_valid | cmd_wq_ready;
    announce_valid = order_have & head_corrected & can_load;
    announce_slot = {head_entry[4], 2'b11, head_entry[3:0]};
    load = order_have & can_load & (!head_corrected | announce_ok);
  end

  // demand writes enter the order two edges after acceptance
  logic demand_stage1;
  int   demand_stage1_id;
  logic corrected_stage;
  int   corrected_stage_entry;

  // line is stale for read r at cycle now unless r saw every write accepted so far
  function automatic logic reference_stale(input int read, input int now);
    logic stale;
    stale = 1'b0;
    for (int w = 0; w < write_count; w++) begin
      if (write_line[w] == read_line[read] && write_accept[w] <= now) begin
        if (write_handshake[w] < 0 || read_cycle[read] < write_handshake[w] + 3) begin
          stale = 1'b1;
        end
      end
    end
    return stale;
  endfunction

  // bench state and checks, all sampled before the edge
  always @(posedge clk) begin
    int exit_read;
    int entry;
    logic expect_request;
    logic stale;

    if (!core_rst_n) begin
      for (int j = 0; j < STAGES; j++) begin
        stage_valid[j] <= 1'b0;
      end
      dfi_head = dfi_tail;
      for (int e = 0; e < 32; e++) begin
        slot_state[e] = SLOT_FREE;
        slot_cancelled[e] = 1'b0;
      end
      slot_busy <= '0;
      order_read <= 0;
      order_write <= 0;
      wq_valid <= 1'b0;
      demand_stage1 <= 1'b0;
      corrected_stage <= 1'b0;
      leave_head <= 0;
      leave_tail <= 0;
      fab_wr_ready <= 1'b0;
      credits = 0;
      // writes not yet announced are lost with the reset
      for (int w = 0; w < write_count; w++) begin
        if (write_handshake[w] < 0) begin
          write_accept[w] = 32'h7fffffff;
        end
      end
      for (int e = 0; e < 32; e++) begin
        slot_free_at[e] = -1;
      end
    end else begin
      // credits
      if (cmd_rd_credit) begin
        credits++;
        credit_pulses++;
        if (credits > 64) begin
          fail("more than 64 credits");
        end
      end

      // demand write accepted: record, cancel queued corrected writes of its line
      if (fab_wr_valid & fab_wr_ready) begin
        write_line[write_count] = fab_wr_addr;
        write_accept[write_count] = cycle;
        write_handshake[write_count] = -1;
        for (int e = 0; e < 32; e++) begin
          if (slot_state[e] == SLOT_QUEUED && !slot_cancelled[e] && read_line[slot_read[e]] == fab_wr_addr) begin
            slot_cancelled[e] = 1'b1;
            expected_cancels++;
          end
        end
        demand_stage1 <= 1'b1;
        demand_stage1_id <= write_count;
        write_count++;
      end else begin
        demand_stage1 <= 1'b0;
      end
      counted_cancels += int'(cancel_count);

      // announcement handshake
      if (wq_valid & cmd_wq_ready) begin
        if (wq_corrected) begin
          announced_corrected++;
          slot_free_at[wq_id] = cycle + 3;
        end else begin
          write_handshake[wq_id] = cycle;
        end
      end

      // write-back decision at the exit
      if (exit_valid) begin
        exit_read = stage_read[15];
        exits++;
        if (!exit_short && exit_addr != read_line[exit_read]) begin
          fail($sformatf("exit address %h, read was %h", exit_addr, read_line[exit_read]));
        end
        stale = reference_stale(exit_read, cycle);
        if (stale) begin
          stale_exits++;
        end
        expect_request = writeback_en && !exit_short && !stale
                      && (read_kind[exit_read] == KIND_CORRECTED);
        if (wb_request != expect_request) begin
          fail($sformatf("read %0d line %h: write-back request %0d, expected %0d (stale %0d)",
                         exit_read, read_line[exit_read], wb_request, expect_request, stale));
        end
        if (!exit_short && (wb_stale != stale)) begin
          fail($sformatf("read %0d: wb_stale %0d, expected %0d", exit_read, wb_stale, stale));
        end
      end
      if (wb_drop) begin
        drops++;
      end
      if (wb_request & wb_slot_valid) begin
        entry = int'({wb_slot[6], wb_slot[3:0]});
        if (slot_state[entry] != SLOT_FREE) begin
          fail($sformatf("slot entry %0d allocated while busy", entry));
        end
        slot_state[entry] = SLOT_QUEUED;
        slot_read[entry] = stage_read[15];
        slot_cancelled[entry] = 1'b0;
        allocations++;
        corrected_stage <= 1'b1;
        corrected_stage_entry <= entry;
      end else begin
        corrected_stage <= 1'b0;
      end

      // order pushes: corrected slot written in cycle 9, demand slot written two cycles after acceptance
      begin
        int pushes;
        pushes = 0;
        if (corrected_stage) begin
          order_corrected[order_write % ORDER_DEPTH] <= 1'b1;
          order_id[order_write % ORDER_DEPTH] <= corrected_stage_entry;
          pushes++;
        end
        if (demand_stage1) begin
          order_corrected[(order_write + pushes) % ORDER_DEPTH] <= 1'b0;
          order_id[(order_write + pushes) % ORDER_DEPTH] <= demand_stage1_id;
          pushes++;
        end
        order_write <= order_write + pushes;
      end

      // cmd_wq register load, skip or take
      if (order_have & can_load) begin
        order_read <= order_read + 1;
        if (head_corrected) begin
          entry = int'(head_entry);
          if (announce_ok) begin
            if (slot_state[entry] != SLOT_QUEUED) begin
              fail($sformatf("slot entry %0d announced in state %0d", entry, slot_state[entry]));
            end
            if (slot_cancelled[entry]) begin
              fail($sformatf("cancelled slot entry %0d announced", entry));
            end
            if (announce_addr != read_line[slot_read[entry]] || announce_tag != 8'(slot_read[entry])) begin
              fail($sformatf("slot entry %0d announced with address %h tag %h", entry, announce_addr, announce_tag));
            end
            // a corrected write must not follow a demand write that its read did not see
            if (reference_stale(slot_read[entry], cycle)) begin
              fail($sformatf("corrected write of line %h announced after a newer demand write",
                             read_line[slot_read[entry]]));
            end
            slot_state[entry] = SLOT_ANNOUNCED;
            wq_valid <= 1'b1;
            wq_corrected <= 1'b1;
            wq_id <= entry;
            wq_addr <= announce_addr;
          end else begin
            if (!slot_cancelled[entry]) begin
              fail($sformatf("slot entry %0d skipped without a cancel", entry));
            end
            slot_state[entry] = SLOT_FREE;
            skipped++;
            wq_valid <= 1'b0;
          end
        end else begin
          wq_valid <= 1'b1;
          wq_corrected <= 1'b0;
          wq_id <= order_id[order_read % ORDER_DEPTH];
          wq_addr <= write_line[order_id[order_read % ORDER_DEPTH]];
        end
      end else if (wq_valid & cmd_wq_ready) begin
        wq_valid <= 1'b0;
      end

      // scheduler writes an announced corrected slot three cycles after the handshake
      for (int e = 0; e < 32; e++) begin
        if (slot_state[e] == SLOT_ANNOUNCED && slot_free_at[e] >= 0 && cycle >= slot_free_at[e]) begin
          slot_state[e] = SLOT_FREE;
          slot_free_at[e] = -1;
        end
      end
      for (int e = 0; e < 32; e++) begin
        slot_busy[e] <= slot_state[e] != SLOT_FREE;
      end

      // DFI returns in issue order, at least eight cycles after the command
      if (cmd_rd_valid & core_open) begin
        dfi_id[dfi_tail % MAX_READS] = read_count - 1;
        dfi_tail++;
      end
      stage_valid[8] <= dfi_now;
      stage_read[8] <= dfi_id[dfi_head % MAX_READS];
      if (dfi_now) begin
        dfi_head++;
      end

      // read pipeline
      for (int j = 9; j < STAGES; j++) begin
        stage_valid[j] <= stage_valid[j - 1];
        stage_read[j] <= stage_read[j - 1];
        stage_index[j] <= stage_index[j - 1];
        stage_mark[j] <= stage_mark[j - 1];
        stage_scrub[j] <= stage_scrub[j - 1];
      end
      if (line_pop) begin
        if (!head_present) begin
          fail("line arrived with no head");
        end
        if (head_scrub != read_is_scrub[stage_read[8]]) begin
          fail("head scrub flag wrong");
        end
        stage_index[9] <= head_index;
        stage_mark[9] <= head_mark;
        stage_scrub[9] <= head_scrub;
      end

      // leaves: short path at line cycle 4, slow path at cycle 10, scrub at the exit
      begin
        int pushes;
        pushes = 0;
        if (stage_valid[11] && read_kind[stage_read[11]] == KIND_SHORT) begin
          leave_queue[leave_tail % 64] <= stage_index[11];
          pushes++;
        end
        if (stage_valid[17] && read_kind[stage_read[17]] != KIND_SHORT && !stage_scrub[17]) begin
          leave_queue[(leave_tail + pushes) % 64] <= stage_index[17];
          pushes++;
        end
        leave_tail <= leave_tail + pushes;
      end
      if (leave_valid) begin
        leave_head <= leave_head + 1;
      end

      fab_wr_ready <= core_open & recent_room & !hold_writes;
    end
  end

  // mark table model: rank and bank 1 has device 7 saturated
  always @(posedge clk) begin
    lookup_mark <= '0;
    if (lookup_valid && lookup_rank_bank == 8'd1) begin
      lookup_mark.sat0_valid <= 1'b1;
      lookup_mark.sat0_device <= 6'd7;
    end
  end

  // scenario helpers, driven at the falling edge
  task automatic next_cycle();
    @(negedge clk);
    cmd_rd_valid = 1'b0;
    fab_wr_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic set_read(input logic [33:0] line, input int kind, input logic scrub);
    if (credits == 0) begin
      fail("read issued without a credit");
    end
    credits--;
    read_line[read_count] = line;
    read_cycle[read_count] = cycle;
    read_kind[read_count] = kind;
    read_is_scrub[read_count] = scrub;
    cmd_rd_valid = 1'b1;
    cmd_rd_addr = line;
    cmd_rd_tag = 8'(read_count);
    cmd_rd_scrub = scrub;
    cmd_rd_rank_bank = (kind == KIND_SATURATED) ? 8'd1 : 8'd0;
    read_count++;
  endtask

  task automatic set_write(input logic [33:0] line);
    if (!fab_wr_ready) begin
      fail("scenario write while fab_wr_ready is low");
    end
    fab_wr_valid = 1'b1;
    fab_wr_addr = line;
  endtask

  task automatic reset_block(input int length);
    core_rst_n = 1'b0;
    core_open = 1'b0;
    wait_cycles(length);
    core_rst_n = 1'b1;
    wait_cycles(5);
    core_open = 1'b1;
  endtask

  task automatic expect_counts(input string name, input int allocations_before, input int cancels_before,
                               input int announced_before, input int expect_allocations,
                               input int expect_cancel, input int expect_announced);
    if (allocations - allocations_before != expect_allocations) begin
      fail($sformatf("%s: %0d allocations, expected %0d", name, allocations - allocations_before, expect_allocations));
    end
    if (counted_cancels - cancels_before != expect_cancel) begin
      fail($sformatf("%s: %0d cancels, expected %0d", name, counted_cancels - cancels_before, expect_cancel));
    end
    if (announced_corrected - announced_before != expect_announced) begin
      fail($sformatf("%s: %0d corrected announcements, expected %0d", name,
                     announced_corrected - announced_before, expect_announced));
    end
  endtask

  logic [33:0] next_line = 34'h100;

  function automatic logic [33:0] fresh_line();
    next_line = next_line + 34'h11;
    return next_line;
  endfunction

  // demand write in every cycle from cmd_rd to the slot write and beyond
  task automatic test_write_during_read();
    logic [33:0] line;
    int a0;
    int c0;
    int n0;
    int expect_allocation;
    int expect_cancel;
    int expect_announce;

    for (int offset = -8; offset <= 22; offset++) begin
      line = fresh_line();
      a0 = allocations;
      c0 = counted_cancels;
      n0 = announced_corrected;
      if (offset < 0) begin
        set_write(line);
        wait_cycles(-offset);
        set_read(line, KIND_CORRECTED, 1'b0);
        next_cycle();
      end else begin
        set_read(line, KIND_CORRECTED, 1'b0);
        for (int k = 0; k < offset; k++) begin
          next_cycle();
        end
        set_write(line);
        next_cycle();
      end
      wait_cycles(30);
      // the write is announced three cycles after acceptance, the read sees it three cycles later
      expect_allocation = (offset <= -6 || offset >= 17) ? 1 : 0;
      expect_cancel = (offset == 17 || offset == 18) ? 1 : 0;
      expect_announce = (offset <= -6 || offset >= 19) ? 1 : 0;
      expect_counts($sformatf("write offset %0d", offset), a0, c0, n0, expect_allocation, expect_cancel, expect_announce);
    end
  endtask

  // read issued 0 to 5 cycles after the demand write's handshake
  task automatic test_read_after_announce();
    logic [33:0] line;
    int a0;
    int c0;
    int n0;
    int waited;

    for (int delay = 0; delay <= 5; delay++) begin
      line = fresh_line();
      a0 = allocations;
      c0 = counted_cancels;
      n0 = announced_corrected;
      set_write(line);
      next_cycle();
      waited = 0;
      while (!(wq_valid && cmd_wq_ready && !wq_corrected && wq_addr == line)) begin
        next_cycle();
        waited++;
        if (waited > 20) begin
          fail("demand write never announced");
          break;
        end
      end
      for (int k = 0; k < delay; k++) begin
        next_cycle();
      end
      set_read(line, KIND_CORRECTED, 1'b0);
      next_cycle();
      wait_cycles(30);
      expect_counts($sformatf("read delay %0d", delay), a0, c0, n0, (delay >= 3) ? 1 : 0, 0, (delay >= 3) ? 1 : 0);
    end
  endtask

  // cancels around the cmd_wq register, and cancel against load at one edge
  task automatic wait_for_corrected_in_register(input logic [33:0] line);
    int waited;
    waited = 0;
    while (!(wq_valid && wq_corrected && wq_addr == line)) begin
      next_cycle();
      waited++;
      if (waited > 40) begin
        fail("corrected write never reached cmd_wq");
        break;
      end
    end
  endtask

  task automatic test_cancel_announced();
    logic [33:0] line;
    logic [33:0] other;
    int a0;
    int c0;
    int n0;

    // cancel while ready is low, corrected write already in cmd_wq
    line = fresh_line();
    a0 = allocations;
    c0 = counted_cancels;
    n0 = announced_corrected;
    cmd_wq_ready = 1'b0;
    set_read(line, KIND_CORRECTED, 1'b0);
    next_cycle();
    wait_for_corrected_in_register(line);
    wait_cycles(2);
    set_write(line);
    next_cycle();
    wait_cycles(3);
    if (!(wq_valid && wq_corrected && wq_addr == line)) begin
      fail("announced corrected write left cmd_wq without a handshake");
    end
    cmd_wq_ready = 1'b1;
    wait_cycles(20);
    expect_counts("cancel with ready low", a0, c0, n0, 1, 0, 1);

    // cancel in the take cycle
    line = fresh_line();
    a0 = allocations;
    c0 = counted_cancels;
    n0 = announced_corrected;
    cmd_wq_ready = 1'b0;
    set_read(line, KIND_CORRECTED, 1'b0);
    next_cycle();
    wait_for_corrected_in_register(line);
    wait_cycles(2);
    cmd_wq_ready = 1'b1;
    set_write(line);
    next_cycle();
    wait_cycles(20);
    expect_counts("cancel in the take cycle", a0, c0, n0, 1, 0, 1);

    // cancel of a queued entry behind a stalled announcement
    line = fresh_line();
    other = fresh_line();
    a0 = allocations;
    c0 = counted_cancels;
    n0 = announced_corrected;
    cmd_wq_ready = 1'b0;
    set_write(other);
    next_cycle();
    set_read(line, KIND_CORRECTED, 1'b0);
    next_cycle();
    wait_cycles(25);
    set_write(line);
    next_cycle();
    wait_cycles(3);
    cmd_wq_ready = 1'b1;
    wait_cycles(20);
    expect_counts("cancel of a queued entry", a0, c0, n0, 1, 1, 0);

    // cancel and load at the same edge, register full and taken in that cycle
    line = fresh_line();
    other = fresh_line();
    a0 = allocations;
    c0 = counted_cancels;
    n0 = announced_corrected;
    cmd_wq_ready = 1'b0;
    set_write(other);
    next_cycle();
    set_read(line, KIND_CORRECTED, 1'b0);
    next_cycle();
    wait_cycles(25);
    if (!(announce_slot[5:4] == 2'b11 && order_have && head_corrected)) begin
      fail("same edge: corrected write not at the head");
    end
    cmd_wq_ready = 1'b1;
    set_write(line);
    #1;
    if (!announce_valid || announce_ok) begin
      fail("same edge: load not suppressed by the cancel");
    end
    next_cycle();
    wait_cycles(20);
    expect_counts("same edge", a0, c0, n0, 1, 1, 0);
  endtask

  // all corrected slots busy
  task automatic test_full();
    int a0;
    int d0;
    int n0;
    a0 = allocations;
    d0 = drops;
    n0 = announced_corrected;
    cmd_wq_ready = 1'b0;
    for (int i = 0; i < 34; i++) begin
      set_read(fresh_line(), KIND_CORRECTED, 1'b0);
      next_cycle();
    end
    wait_cycles(40);
    if (allocations - a0 != 32 || drops - d0 != 2) begin
      fail($sformatf("full: %0d allocations and %0d drops, expected 32 and 2", allocations - a0, drops - d0));
    end
    cmd_wq_ready = 1'b1;
    wait_cycles(60);
    if (announced_corrected - n0 != 32) begin
      fail($sformatf("full: %0d announced, expected 32", announced_corrected - n0));
    end
  endtask

  // every credit outstanding with DFI data held back
  task automatic test_deep();
    int a0;
    int n0;
    a0 = allocations;
    n0 = announced_corrected;
    // the oldest read must not sit in entry 0, so two reads go first and only one returns
    set_read(fresh_line(), KIND_CLEAN, 1'b0);
    next_cycle();
    set_read(fresh_line(), KIND_CORRECTED, 1'b0);
    next_cycle();
    wait_cycles(7);
    dfi_hold = 1'b1;
    wait_cycles(20);
    for (int i = 0; i < 63; i++) begin
      set_read(fresh_line(), (i % 4 == 0) ? KIND_CORRECTED : KIND_CLEAN, 1'b0);
      next_cycle();
    end
    wait_cycles(5);
    if (credits != 0 || u_tracker.order_count != 7'd64) begin
      fail($sformatf("deep: %0d credits left, %0d reads queued", credits, u_tracker.order_count));
    end
    dfi_hold = 1'b0;
    wait_cycles(100);
    if (allocations - a0 != 17 || announced_corrected - n0 != 17 || credits != 64) begin
      fail($sformatf("deep: %0d write-backs, %0d announced, %0d credits", allocations - a0,
                     announced_corrected - n0, credits));
    end
  endtask

  // outcomes that are never written back
  task automatic test_outcomes();
    int a0;
    a0 = allocations;
    set_read(fresh_line(), KIND_UNCORRECTABLE, 1'b0);
    next_cycle();
    set_read(fresh_line(), KIND_SATURATED, 1'b0);
    next_cycle();
    set_read(fresh_line(), KIND_MARK_ONLY, 1'b0);
    next_cycle();
    set_read(fresh_line(), KIND_CLEAN, 1'b0);
    next_cycle();
    set_read(fresh_line(), KIND_SHORT, 1'b0);
    next_cycle();
    set_read(fresh_line(), KIND_CORRECTED, 1'b1);
    next_cycle();
    wait_cycles(30);
    writeback_en = 1'b0;
    set_read(fresh_line(), KIND_CORRECTED, 1'b0);
    next_cycle();
    wait_cycles(30);
    writeback_en = 1'b1;
    if (allocations - a0 != 1) begin
      fail($sformatf("outcomes: %0d write-backs, expected the scrub line only", allocations - a0));
    end
  endtask

  // random traffic on four lines
  task automatic test_random(input int length, input int reset_at);
    logic [33:0] lines [4];
    int kind;
    logic scrub;
    for (int i = 0; i < 4; i++) begin
      lines[i] = fresh_line();
    end
    for (int n = 0; n < length; n++) begin
      cmd_wq_ready = ($urandom_range(0, 3) != 0);
      fabric_stall = ($urandom_range(0, 7) == 0);
      dfi_hold = ($urandom_range(0, 3) == 0);
      if (credits > 0 && $urandom_range(0, 2) == 0) begin
        kind = $urandom_range(0, 9);
        scrub = $urandom_range(0, 5) == 0;
        if (kind > KIND_SHORT) begin
          kind = KIND_CORRECTED;
        end
        if (scrub && kind == KIND_SHORT) begin
          kind = KIND_CLEAN;
        end
        set_read(lines[$urandom_range(0, 3)], kind, scrub);
      end
      if (fab_wr_ready && $urandom_range(0, 5) == 0) begin
        set_write(lines[$urandom_range(0, 3)]);
      end
      next_cycle();
      if (n == reset_at) begin
        reset_block(4);
      end
    end
    fabric_stall = 1'b0;
    dfi_hold = 1'b0;
    cmd_wq_ready = 1'b1;
    wait_cycles(80);
  endtask

  task automatic scrub_run(input string name, input int interval, input int length,
                           input logic random_ready, input logic random_pending,
                           input int expect_min, input int expect_max);
    scrub_start = 34'h3_0000_0010;
    scrub_end = 34'h3_0000_0013;
    scrub_interval = 16'(interval);
    scrub_expect = scrub_start;
    scrub_last = -1;
    scrub_gap_min = 1 << 30;
    scrub_gap_max = 0;
    scrub_handshakes = 0;
    next_cycle();
    scrub_en = 1'b1;
    for (int n = 0; n < length; n++) begin
      cmd_scrub_ready = random_ready ? ($urandom_range(0, 2) != 0) : 1'b1;
      mark_write_pending = random_pending ? ($urandom_range(0, 4) == 0) : 1'b0;
      next_cycle();
    end
    scrub_en = 1'b0;
    mark_write_pending = 1'b0;
    wait_cycles(3);
    if (scrub_handshakes < 8) begin
      fail($sformatf("%s: only %0d scrub requests", name, scrub_handshakes));
    end
    if (expect_min > 0 && (scrub_gap_min != expect_min || scrub_gap_max != expect_max)) begin
      fail($sformatf("%s: gaps %0d to %0d cycles, expected %0d to %0d", name, scrub_gap_min, scrub_gap_max,
                     expect_min, expect_max));
    end
  endtask

  task automatic test_scrub();
    scrub_run("interval 4", 4, 60, 1'b0, 1'b0, 4, 4);
    scrub_run("interval 1", 1, 40, 1'b0, 1'b0, 1, 1);
    scrub_run("interval 0", 0, 40, 1'b0, 1'b0, 1, 1);
    scrub_run("random ready and mark writes", 2, 300, 1'b1, 1'b1, 0, 0);
  endtask

  // credits after opening
  task automatic test_credits(input string name);
    wait_cycles(70);
    if (credits != 64) begin
      fail($sformatf("%s: %0d credits after opening, expected 64", name, credits));
    end
  endtask

  initial begin
    if ($value$plusargs("fault=%d", fault)) begin
      $display("fault injection %0d", fault);
    end
    core_rst_n = 1'b0;
    core_open = 1'b0;
    cmd_rd_valid = 1'b0;
    cmd_rd_addr = '0;
    cmd_rd_rank_bank = '0;
    cmd_rd_tag = '0;
    cmd_rd_scrub = 1'b0;
    fab_wr_valid = 1'b0;
    fab_wr_addr = '0;
    cmd_wq_ready = 1'b1;
    writeback_en = 1'b1;
    hold_writes = 1'b0;
    slots_full = 1'b0;
    fabric_stall = 1'b0;
    dfi_hold = 1'b0;
    scrub_en = 1'b0;
    scrub_start = '0;
    scrub_end = '0;
    scrub_interval = 16'd4;
    mark_write_pending = 1'b0;
    cmd_scrub_ready = 1'b0;
    for (int e = 0; e < 32; e++) begin
      slot_free_at[e] = -1;
    end
    reset_block(4);
    test_credits("reset");
    test_write_during_read();
    test_read_after_announce();
    test_cancel_announced();
    test_full();
    test_deep();
    test_outcomes();
    test_random(3000, -1);
    test_random(2000, 700);
    test_credits("reset in traffic");
    test_random(2000, -1);
    test_scrub();
    if (counted_cancels != expected_cancels) begin
      fail($sformatf("%0d cancels counted, %0d expected", counted_cancels, expected_cancels));
    end
    $display("scrub requests in the last run %0d", scrub_handshakes);
    $display("reads %0d, writes %0d, exits %0d, stale exits %0d, write-backs %0d, drops %0d, cancels %0d, skipped %0d, corrected announced %0d",
             read_count, write_count, exits, stale_exits, allocations, drops, counted_cancels, skipped, announced_corrected);
    if (errors != 0) begin
      $display("ORDERING FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("ORDERING PASS");
    $finish;
  end

endmodule
