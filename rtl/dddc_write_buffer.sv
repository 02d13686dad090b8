module dddc_write_buffer (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  core_open,
  input  logic                  scan_en,

  input  logic                  fab_wr_valid,
  output logic                  fab_wr_ready,
  input  logic [33:0]           fab_wr_addr,
  input  logic [7:0]            fab_wr_tag,
  input  logic [511:0]          fab_wr_data,

  input  logic                  recent_room,

  input  logic                  cmd_wr_valid,
  input  logic [6:0]            cmd_wr_slot,
  output logic                  enc_valid,
  output logic [511:0]          enc_data,

  input  logic                  wb_request,
  output logic                  wb_slot_valid,
  output logic [6:0]            wb_slot,
  input  logic [511:0]          corr_data,

  output logic                  announce_valid,
  output logic [6:0]            announce_slot,
  input  logic                  announce_ok,
  input  logic [33:0]           announce_addr,
  input  logic [7:0]            announce_tag,

  output logic                  cmd_wq_valid,
  input  logic                  cmd_wq_ready,
  output logic [6:0]            cmd_wq_slot,
  output logic [33:0]           cmd_wq_addr,
  output logic [7:0]            cmd_wq_tag,
  output logic                  cmd_wq_corrected
);

  localparam int DEMAND_SLOTS = 48;
  localparam int CORRECTED_PER_BANK = 16;
  localparam int ORDER_ENTRIES = 128;

  logic accept;
  logic corrected_store;
  logic demand_stall;

  assign accept = fab_wr_valid & fab_wr_ready;

  // slot read for dfi
  logic       read_valid;
  logic [6:0] read_slot;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= cmd_wr_valid & core_open;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= cmd_wr_slot;
  end

  // east port register
  logic         east_valid;
  logic [33:0]  east_addr;
  logic [7:0]   east_tag;
  logic [511:0] east_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      east_valid <= 1'b0;
    end else if (!demand_stall) begin
      east_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      east_addr <= fab_wr_addr;
      east_tag <= fab_wr_tag;
      east_data <= fab_wr_data;
    end
  end

  // channel register beside the macros
  // A write-back takes the store cycle of a waiting fabric write, which then stays in this
  // register while the east register holds the next one. Ready is low in that cycle.
  logic         channel_valid;
  logic [33:0]  channel_addr;
  logic [7:0]   channel_tag;
  logic [511:0] channel_data;
  logic         channel_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      channel_valid <= 1'b0;
    end else if (!demand_stall) begin
      channel_valid <= east_valid;
    end
  end

  dddc_clock_gate u_channel_gate (
    .clk(clk),
    .enable(east_valid & ~demand_stall),
    .test_enable(scan_en),
    .gated_clk(channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel_addr <= east_addr;
    channel_tag <= east_tag;
    channel_data <= east_data;
  end

  // free lists
  logic [1:0][DEMAND_SLOTS-1:0]       demand_free;
  logic [1:0][CORRECTED_PER_BANK-1:0] corrected_free;
  logic [1:0][5:0]                    demand_count;

  logic [1:0][5:0] demand_first;
  logic [1:0]      demand_any;
  logic [1:0][3:0] corrected_first;
  logic [1:0]      corrected_any;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      demand_first[b] = '0;
      demand_any[b] = 1'b0;
      for (int i = DEMAND_SLOTS - 1; i >= 0; i--) begin
        if (demand_free[b][i]) begin
          demand_first[b] = 6'(i);
          demand_any[b] = 1'b1;
        end
      end
      corrected_first[b] = '0;
      corrected_any[b] = 1'b0;
      for (int i = CORRECTED_PER_BANK - 1; i >= 0; i--) begin
        if (corrected_free[b][i]) begin
          corrected_first[b] = 4'(i);
          corrected_any[b] = 1'b1;
        end
      end
    end
  end

  // corrected slot for the write-back of cycle 9
  // The bank comes straight from the cmd_wr pins because the dfi read of the next cycle
  // owns that bank and the slot must be named in this cycle.
  logic wb_bank;

  always_comb begin
    if (cmd_wr_valid) begin
      wb_bank = ~cmd_wr_slot[6];
    end else begin
      wb_bank = ~corrected_any[0];
    end
  end

  assign wb_slot_valid = corrected_any[wb_bank];
  assign wb_slot = {wb_bank, 2'b11, corrected_first[wb_bank]};

  logic [6:0] corrected_slot;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      corrected_store <= 1'b0;
    end else begin
      corrected_store <= wb_request & wb_slot_valid & core_open;
    end
  end

  always_ff @(posedge clk) begin
    corrected_slot <= wb_slot;
  end

  // bank steering for the demand write
  logic       demand_bank;
  logic [5:0] demand_index;
  logic [6:0] demand_slot;
  logic       demand_store;

  always_comb begin
    if (read_valid) begin
      demand_bank = ~read_slot[6];
    end else begin
      demand_bank = demand_count[1] > demand_count[0];
    end
  end

  assign demand_index = demand_first[demand_bank];
  assign demand_slot = {demand_bank, demand_index};
  assign demand_stall = corrected_store & channel_valid;
  assign demand_store = channel_valid & ~corrected_store;

  // macro ports
  logic [1:0]         bank_ce;
  logic [1:0]         bank_we;
  logic [1:0][5:0]    bank_addr;
  logic [511:0]       store_data;
  logic [1:0][511:0]  bank_rdata;

  assign store_data = corrected_store ? corr_data : channel_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = read_slot[5:0];
      if (read_valid & (read_slot[6] == 1'(b))) begin
        bank_ce[b] = 1'b1;
      end else if (corrected_store & (corrected_slot[6] == 1'(b))) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = corrected_slot[5:0];
      end else if (demand_store & (demand_bank == 1'(b))) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = demand_index;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      dddc_sram_64x256 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .ce(bank_ce[b]),
        .we(bank_we[b]),
        .addr(bank_addr[b]),
        .wdata(store_data[256*h +: 256]),
        .rdata(bank_rdata[b][256*h +: 256])
      );
    end
  end

  // register beside the buffer
  logic fetch_valid;
  logic fetch_bank;
  logic fetch_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch_valid <= 1'b0;
      enc_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      enc_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= read_slot[6];
  end

  dddc_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(fetch_valid),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    enc_data <= bank_rdata[fetch_bank];
  end

  // address and tag of demand slots
  logic [1:0][DEMAND_SLOTS-1:0][33:0] slot_addr;
  logic [1:0][DEMAND_SLOTS-1:0][7:0]  slot_tag;

  for (genvar b = 0; b < 2; b++) begin : g_slot_bank
    for (genvar i = 0; i < DEMAND_SLOTS; i++) begin : g_slot
      logic        slot_clk;
      logic [33:0] addr;
      logic [7:0]  tag;

      dddc_clock_gate u_slot_gate (
        .clk(clk),
        .enable(demand_store & (demand_slot == {1'(b), 6'(i)})),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        addr <= channel_addr;
        tag <= channel_tag;
      end

      assign slot_addr[b][i] = addr;
      assign slot_tag[b][i] = tag;
    end
  end

  // free list update
  logic [1:0][DEMAND_SLOTS-1:0]       demand_release;
  logic [1:0][DEMAND_SLOTS-1:0]       demand_take;
  logic [1:0][CORRECTED_PER_BANK-1:0] corrected_release;
  logic [1:0][CORRECTED_PER_BANK-1:0] corrected_take;
  logic                               order_skip;
  logic [6:0]                         order_head;

  always_comb begin
    demand_release = '0;
    demand_take = '0;
    corrected_release = '0;
    corrected_take = '0;
    if (read_valid & (read_slot[5:4] != 2'b11)) begin
      demand_release[read_slot[6]][read_slot[5:0]] = ~demand_free[read_slot[6]][read_slot[5:0]];
    end
    if (read_valid & (read_slot[5:4] == 2'b11)) begin
      corrected_release[read_slot[6]][read_slot[3:0]] = 1'b1;
    end
    if (order_skip) begin
      corrected_release[order_head[6]][order_head[3:0]] = 1'b1;
    end
    if (demand_store) begin
      demand_take[demand_bank][demand_index] = 1'b1;
    end
    if (wb_request & wb_slot_valid & core_open) begin
      corrected_take[wb_bank][wb_slot[3:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      demand_free <= '1;
      corrected_free <= '1;
      demand_count <= {6'(DEMAND_SLOTS), 6'(DEMAND_SLOTS)};
    end else begin
      for (int b = 0; b < 2; b++) begin
        demand_free[b] <= (demand_free[b] | demand_release[b]) & ~demand_take[b];
        corrected_free[b] <= (corrected_free[b] | corrected_release[b]) & ~corrected_take[b];
        demand_count[b] <= demand_count[b] + 6'(|demand_release[b]) - 6'(|demand_take[b]);
      end
    end
  end

  // fabric write ready
  // Ready is low in the cycle in which a write-back stores, because that cycle's store goes to
  // the write-back and the fabric write pipeline holds still.
  logic ready_next;

  assign ready_next = core_open & recent_room & ~wb_request & (demand_count[0] >= 6'd4) & (demand_count[1] >= 6'd4);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fab_wr_ready <= 1'b0;
    end else begin
      fab_wr_ready <= ready_next;
    end
  end

  // announcement order
  // A slot written while the order is empty goes straight to the head, so a fabric write
  // accepted in cycle t can be announced from edge t+3.
  logic [ORDER_ENTRIES-1:0][6:0] order_slot;
  logic [6:0]                    order_write;
  logic [6:0]                    order_read;
  logic [7:0]                    order_count;
  logic                          order_empty;
  logic                          order_push;
  logic [6:0]                    order_push_slot;
  logic                          order_pop;
  logic                          order_enter;
  logic                          order_leave;
  logic [6:0]                    stored_head;
  logic                          head_valid;
  logic                          head_corrected;
  logic                          wq_open;
  logic                          wq_load;

  assign order_push = corrected_store | demand_store;
  assign order_push_slot = corrected_store ? corrected_slot : demand_slot;
  assign order_empty = order_count == 8'd0;
  assign stored_head = order_slot[order_read];

  assign head_valid = ~order_empty | order_push;
  assign order_head = order_empty ? order_push_slot : stored_head;
  assign head_corrected = order_head[5:4] == 2'b11;
  assign wq_open = ~cmd_wq_valid | cmd_wq_ready;

  assign announce_valid = head_valid & head_corrected & wq_open;
  assign announce_slot = order_empty ? corrected_slot : stored_head;
  assign order_pop = head_valid & wq_open;
  assign order_skip = announce_valid & ~announce_ok;
  assign wq_load = order_pop & (~head_corrected | announce_ok);

  assign order_enter = order_push & ~(order_empty & order_pop);
  assign order_leave = order_pop & ~order_empty;

  always_ff @(posedge clk) begin
    if (order_enter) begin
      order_slot[order_write] <= order_push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      order_write <= order_write + 7'(order_enter);
      order_read <= order_read + 7'(order_leave);
      order_count <= order_count + 8'(order_enter) - 8'(order_leave);
    end
  end

  // announcement register
  logic [33:0] head_addr;
  logic [7:0]  head_tag;

  always_comb begin
    head_addr = announce_addr;
    head_tag = announce_tag;
    if (order_empty) begin
      if (!corrected_store) begin
        head_addr = channel_addr;
        head_tag = channel_tag;
      end
    end else begin
      for (int i = 0; i < DEMAND_SLOTS; i++) begin
        if (stored_head[5:0] == 6'(i)) begin
          head_addr = slot_addr[stored_head[6]][i];
          head_tag = slot_tag[stored_head[6]][i];
        end
      end
    end
  end

  // the corrected flag is a control output, so it is reset with the valid
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_wq_valid <= 1'b0;
      cmd_wq_corrected <= 1'b0;
    end else if (wq_open) begin
      cmd_wq_valid <= wq_load;
      if (wq_load) begin
        cmd_wq_corrected <= head_corrected;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wq_load) begin
      cmd_wq_slot <= order_head;
      cmd_wq_addr <= head_addr;
      cmd_wq_tag <= head_tag;
    end
  end

`ifndef SYNTHESIS
  // the checks start at the first reset, since a random start state need not be legal
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(corrected_store & demand_store));
      assert (!(corrected_store & accept));
      assert (!demand_store | demand_any[demand_bank]);
      assert (!(read_valid & corrected_store & (read_slot[6] == corrected_slot[6])));
      assert (!order_enter | (order_count != 8'(ORDER_ENTRIES)));
    end
  end
`endif

endmodule
