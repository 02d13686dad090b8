module dddc_tracker (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    core_open,
  input  logic                    scan_en,

  input  logic                    cmd_rd_valid,
  input  logic [33:0]             cmd_rd_addr,
  input  logic [7:0]              cmd_rd_rank_bank,
  input  logic [7:0]              cmd_rd_tag,
  input  logic                    cmd_rd_scrub,
  output logic                    cmd_rd_credit,

  output logic                    lookup_valid,
  output logic [7:0]              lookup_rank_bank,
  // verilator lint_off UNUSEDSIGNAL
  input  dddc_pkg::mark_entry_t   lookup_mark,
  // verilator lint_on UNUSEDSIGNAL

  output logic [33:0]             read_addr,
  input  logic                    read_recent_hit,

  input  logic                    demand_valid,
  input  logic [33:0]             demand_addr,

  output logic                    head_present,
  output logic [5:0]              head_index,
  output dddc_pkg::mark_entry_t   head_mark,
  output logic                    head_scrub,
  input  logic                    line_pop,

  input  logic                    exit_valid,
  input  logic                    exit_short,
  input  logic                    exit_scrub,
  input  logic [5:0]              exit_index,
  output logic [33:0]             exit_addr,
  output logic [7:0]              exit_tag,
  output logic [7:0]              exit_rank_bank,
  output logic                    exit_stale,

  input  logic                    leave_valid,
  input  logic [5:0]              leave_index,

  input  logic [5:0]              fresh_index,
  output logic [33:0]             fresh_addr,
  output logic [7:0]              fresh_tag,

  input  logic [5:0]              drain_index,
  output logic [33:0]             drain_addr,
  output logic [7:0]              drain_tag
);

  localparam int ENTRIES = dddc_pkg::TRACKER_ENTRIES;

  // read command input register
  logic        request_valid;
  logic [33:0] request_addr;
  logic [7:0]  request_rank_bank;
  logic [7:0]  request_tag;
  logic        request_scrub;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cmd_rd_valid & core_open;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= cmd_rd_addr;
    request_rank_bank <= cmd_rd_rank_bank;
    request_tag <= cmd_rd_tag;
    request_scrub <= cmd_rd_scrub;
  end

  assign lookup_valid = request_valid;
  assign lookup_rank_bank = request_rank_bank;
  assign read_addr = request_addr;

  // entry state
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] stale;
  logic [33:0]        entry_addr [ENTRIES];
  logic [7:0]         entry_tag [ENTRIES];
  logic [7:0]         entry_rank_bank [ENTRIES];
  logic               entry_scrub [ENTRIES];
  logic [27:0]        entry_mark [ENTRIES];

  // lowest free entry
  logic [5:0] free_index;
  logic       free_found;

  always_comb begin
    free_index = '0;
    free_found = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_index = 6'(i);
        free_found = 1'b1;
      end
    end
  end

  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] fill;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0] demand_hit;

  logic       fill_pending;
  logic [5:0] fill_index;
  logic [5:0] exit_entry;
  logic       scrub_leave;
  logic       exit_live;

  assign exit_live = exit_valid & !exit_short;
  assign scrub_leave = exit_live & exit_scrub;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocate[i] = request_valid & (free_index == 6'(i));
      fill[i] = fill_pending & (fill_index == 6'(i));
      release_entry[i] = (leave_valid & (leave_index == 6'(i))) | (scrub_leave & (exit_entry == 6'(i)));
      demand_hit[i] = demand_valid & (entry_addr[i] == demand_addr);
    end
  end

  // busy and stale flags
  logic start_stale;

  assign start_stale = read_recent_hit | (demand_valid & (demand_addr == request_addr));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= '0;
      stale <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[i]) begin
          busy[i] <= 1'b1;
          stale[i] <= start_stale;
        end else begin
          if (release_entry[i]) begin
            busy[i] <= 1'b0;
          end
          if (demand_hit[i]) begin
            stale[i] <= 1'b1;
          end
        end
      end
    end
  end

  // mark fill one cycle after the lookup
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_pending <= 1'b0;
    end else begin
      fill_pending <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_index <= free_index;
  end

  // entry registers behind per-entry clock gates
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic request_clk;
    logic mark_clk;

    dddc_clock_gate u_request_gate (
      .clk(clk),
      .enable(allocate[i]),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    dddc_clock_gate u_mark_gate (
      .clk(clk),
      .enable(fill[i]),
      .test_enable(scan_en),
      .gated_clk(mark_clk)
    );

    logic [33:0] addr_q;
    logic [7:0]  tag_q;
    logic [7:0]  rank_bank_q;
    logic        scrub_q;
    logic [27:0] mark_q;

    always_ff @(posedge request_clk) begin
      addr_q <= request_addr;
      tag_q <= request_tag;
      rank_bank_q <= request_rank_bank;
      scrub_q <= request_scrub;
    end

    always_ff @(posedge mark_clk) begin
      mark_q <= lookup_mark[27:0];
    end

    assign entry_addr[i] = addr_q;
    assign entry_tag[i] = tag_q;
    assign entry_rank_bank[i] = rank_bank_q;
    assign entry_scrub[i] = scrub_q;
    assign entry_mark[i] = mark_q;
  end

  // queue of indices in DFI issue order
  logic [5:0] order_index [ENTRIES];
  logic [5:0] order_write;
  logic [5:0] order_read;
  logic [6:0] order_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (request_valid) begin
        order_write <= order_write + 6'd1;
      end
      if (line_pop) begin
        order_read <= order_read + 6'd1;
      end
      order_count <= order_count + 7'(request_valid) - 7'(line_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      order_index[order_write] <= free_index;
    end
  end

  // the head index has its own register, loaded with the pushed index when the queue
  // runs empty, so that the head mark is one mux away from a flop
  logic [5:0] read_next;
  logic [5:0] head_next;
  logic [5:0] head_register;

  assign read_next = order_read + 6'(line_pop);
  assign head_next = (order_count == 7'(line_pop)) ? free_index : order_index[read_next];

  always_ff @(posedge clk) begin
    head_register <= head_next;
  end

  assign head_present = order_count != 7'd0;
  assign head_index = head_register;
  assign head_mark = {4'b0000, entry_mark[head_index]};
  assign head_scrub = entry_scrub[head_index];

  // the datapath takes a fixed seven cycles from pop to exit, so the exit entry is read a
  // cycle early and registered to keep the 64-way mux off the late write-back decision.
  // a write accepted in cycle 6 is folded into the registered stale bit
  localparam int POP_TO_EXIT = 6;

  logic [POP_TO_EXIT-1:0] pop_valid;
  logic [5:0]             pop_index [POP_TO_EXIT];
  logic                   exit_expected;
  logic [33:0]            exit_addr_next;

  assign exit_addr_next = entry_addr[pop_index[POP_TO_EXIT-1]];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pop_valid <= '0;
      exit_expected <= 1'b0;
    end else begin
      pop_valid <= {pop_valid[POP_TO_EXIT-2:0], line_pop};
      exit_expected <= pop_valid[POP_TO_EXIT-1];
    end
  end

  always_ff @(posedge clk) begin
    pop_index[0] <= head_index;
    for (int k = 1; k < POP_TO_EXIT; k++) begin
      pop_index[k] <= pop_index[k - 1];
    end
    exit_entry <= pop_index[POP_TO_EXIT-1];
    exit_addr <= exit_addr_next;
    exit_tag <= entry_tag[pop_index[POP_TO_EXIT-1]];
    exit_rank_bank <= entry_rank_bank[pop_index[POP_TO_EXIT-1]];
    exit_stale <= stale[pop_index[POP_TO_EXIT-1]] | (demand_valid & (demand_addr == exit_addr_next));
  end

  // return read ports
  assign fresh_addr = entry_addr[fresh_index];
  assign fresh_tag = entry_tag[fresh_index];

  assign drain_addr = entry_addr[drain_index];
  assign drain_tag = entry_tag[drain_index];

  // credit return
  logic       opened;
  logic [6:0] credit_owed;
  logic [6:0] credit_total;
  logic       credit_pulse;

  assign credit_total = credit_owed + 7'(leave_valid) + 7'(scrub_leave);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      opened <= 1'b0;
      credit_owed <= '0;
      credit_pulse <= 1'b0;
    end else begin
      opened <= core_open;
      if (core_open & !opened) begin
        credit_owed <= 7'(ENTRIES);
        credit_pulse <= 1'b0;
      end else begin
        credit_owed <= credit_total - 7'(credit_total != 7'd0);
        credit_pulse <= credit_total != 7'd0;
      end
    end
  end

  assign cmd_rd_credit = credit_pulse;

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
      assert (!request_valid | free_found);
      assert (!leave_valid | busy[leave_index]);
      assert (!exit_live | busy[exit_entry]);
      assert (exit_valid == exit_expected);
      assert (!exit_valid | (exit_index == exit_entry));
      assert (!line_pop | head_present);
      assert (!(line_pop & fill_pending) | (head_index != fill_index));
      assert (order_count <= 7'(ENTRIES));
      assert (!head_present | (head_register == order_index[order_read]));
    end
  end
`endif

endmodule
