module dddc_hazard (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    core_open,

  input  logic                    fab_wr_valid,
  input  logic                    fab_wr_ready,
  input  logic [33:0]             fab_wr_addr,

  output logic                    demand_valid,
  output logic [33:0]             demand_addr,

  input  logic [33:0]             read_addr,
  output logic                    read_recent_hit,
  output logic                    recent_room,

  input  logic                    cmd_wq_valid,
  input  logic                    cmd_wq_ready,
  input  logic                    cmd_wq_corrected,

  input  logic                    writeback_en,
  input  logic                    exit_valid,
  input  logic                    exit_short,
  input  logic                    exit_uncorrectable,
  input  logic [1:0]              exit_device_valid,
  input  logic [1:0][5:0]         exit_device,
  // verilator lint_off UNUSEDSIGNAL
  input  dddc_pkg::mark_entry_t   exit_mark,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [33:0]             exit_addr,
  input  logic [7:0]              exit_tag,
  input  logic                    exit_stale,

  output logic                    wb_request,
  input  logic                    wb_slot_valid,
  input  logic [6:0]              wb_slot,
  output logic                    wb_drop,
  output logic                    wb_stale,

  input  logic                    announce_valid,
  input  logic [6:0]              announce_slot,
  output logic                    announce_ok,
  output logic [33:0]             announce_addr,
  output logic [7:0]              announce_tag,

  output logic [5:0]              cancel_count
);

  localparam int QUEUE_ENTRIES = dddc_pkg::CORRECTED_SLOTS;
  localparam int RECENT_ENTRIES = 16;

  // demand write accepted this cycle
  logic accept;

  assign accept = fab_wr_valid & fab_wr_ready & core_open;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      demand_valid <= 1'b0;
    end else begin
      demand_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    demand_addr <= fab_wr_addr;
  end

  // corrected-write queue, one entry per corrected slot
  logic [QUEUE_ENTRIES-1:0] queued;
  logic [33:0]              queue_addr [QUEUE_ENTRIES];
  logic [7:0]               queue_tag [QUEUE_ENTRIES];

  logic [4:0] allocate_entry;
  logic [4:0] announce_entry;
  logic       allocate;

  assign allocate_entry = {wb_slot[6], wb_slot[3:0]};
  assign announce_entry = {announce_slot[6], announce_slot[3:0]};
  assign allocate = wb_request & wb_slot_valid;

  // same-cycle cancel on the raw port address
  logic [QUEUE_ENTRIES-1:0] cancel;

  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      cancel[i] = accept & queued[i] & (queue_addr[i] == fab_wr_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queued <= '0;
    end else begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        if (allocate & (allocate_entry == 5'(i))) begin
          queued[i] <= 1'b1;
        end else if (cancel[i] | (announce_valid & (announce_entry == 5'(i)))) begin
          queued[i] <= 1'b0;
        end
      end
    end
  end

  // the offered slot takes the address at every exit, decided or not. the slot is free,
  // so nothing reads it, and the load enable stays off the late port compare
  logic capture;

  assign capture = exit_valid & wb_slot_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (capture & (allocate_entry == 5'(i))) begin
        queue_addr[i] <= exit_addr;
        queue_tag[i] <= exit_tag;
      end
    end
  end

  // announcement of the head slot
  // the port address is compared with the muxed head address rather than selected from
  // the cancel vector, which keeps the path from the pins to cmd_wq short
  logic announce_hit;

  assign announce_addr = queue_addr[announce_entry];
  assign announce_tag = queue_tag[announce_entry];
  assign announce_hit = accept & (announce_addr == fab_wr_addr);
  assign announce_ok = queued[announce_entry] & !announce_hit;

  // cancel counting
  logic [QUEUE_ENTRIES-1:0] cancel_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cancel_seen <= '0;
    end else begin
      cancel_seen <= cancel;
    end
  end

  always_comb begin
    cancel_count = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      cancel_count = cancel_count + 6'(cancel_seen[i]);
    end
  end

  // write-back decision at the exit
  logic [1:0] saturated;
  logic       touched;
  logic       demand_match;
  logic       port_match;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      saturated[c] = (exit_mark.sat0_valid & (exit_mark.sat0_device == exit_device[c]))
                   | (exit_mark.sat1_valid & (exit_mark.sat1_device == exit_device[c]))
                   | (exit_mark.sat2_valid & (exit_mark.sat2_device == exit_device[c]));
    end
  end

  assign touched = |(exit_device_valid & ~saturated);
  assign demand_match = demand_valid & (demand_addr == exit_addr);
  assign port_match = accept & (fab_wr_addr == exit_addr);
  assign wb_stale = exit_stale | demand_match | port_match;
  assign wb_request = exit_valid & !exit_short & writeback_en & !exit_uncorrectable & touched & !wb_stale;
  assign wb_drop = wb_request & !wb_slot_valid;

  // recent demand writes, in acceptance order
  logic [RECENT_ENTRIES-1:0] recent_valid;
  logic [33:0]               recent_addr [RECENT_ENTRIES];
  logic [3:0]                recent_write;
  logic [3:0]                recent_release;
  logic [4:0]                recent_count;
  logic [2:0]                handshake_delay;
  logic                      demand_handshake;
  logic                      release_oldest;

  assign demand_handshake = cmd_wq_valid & cmd_wq_ready & !cmd_wq_corrected;
  assign release_oldest = handshake_delay[2];

  // an entry is released at the fourth edge after its handshake, so a read issued up to
  // two cycles after the handshake and captured one cycle later still sees it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      handshake_delay <= '0;
      recent_valid <= '0;
      recent_write <= '0;
      recent_release <= '0;
      recent_count <= '0;
    end else begin
      handshake_delay <= {handshake_delay[1:0], demand_handshake};
      if (demand_valid) begin
        recent_valid[recent_write] <= 1'b1;
        recent_write <= recent_write + 4'd1;
      end
      if (release_oldest) begin
        recent_valid[recent_release] <= 1'b0;
        recent_release <= recent_release + 4'd1;
      end
      recent_count <= recent_count + 5'(demand_valid) - 5'(release_oldest);
    end
  end

  always_ff @(posedge clk) begin
    if (demand_valid) begin
      recent_addr[recent_write] <= demand_addr;
    end
  end

  always_comb begin
    read_recent_hit = 1'b0;
    for (int i = 0; i < RECENT_ENTRIES; i++) begin
      if (recent_valid[i] & (recent_addr[i] == read_addr)) begin
        read_recent_hit = 1'b1;
      end
    end
  end

  // room for the registered write and writes in this and the next cycle
  assign recent_room = recent_count <= 5'(RECENT_ENTRIES - 3);

`ifndef SYNTHESIS
  // the checks start at the first reset, since a random start state need not be legal
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ordering checks
  always @(posedge clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(allocate & queued[allocate_entry]));
      assert (!(allocate & announce_valid & (allocate_entry == announce_entry)));
      assert (!(demand_valid & (recent_count == 5'(RECENT_ENTRIES)) & !release_oldest));
      assert (!(release_oldest & (recent_count == 5'd0)));
      assert (!(announce_valid & announce_ok & accept & (announce_addr == fab_wr_addr)));
      assert (!(allocate & port_match));
      assert (!allocate | (wb_slot[5:4] == 2'b11));
      assert (!announce_valid | (announce_slot[5:4] == 2'b11));
      assert ((cancel_seen & queued) == '0);
    end
  end
`endif

endmodule
