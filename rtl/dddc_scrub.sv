module dddc_scrub (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_open,

  input  logic        scrub_en,
  input  logic [33:0] scrub_start,
  input  logic [33:0] scrub_end,
  input  logic [15:0] scrub_interval,
  input  logic        mark_write_pending,

  output logic        cmd_scrub_valid,
  input  logic        cmd_scrub_ready,
  output logic [33:0] cmd_scrub_addr
);

  logic        active;
  logic        handshake;
  logic [15:0] wait_count;
  logic [15:0] wait_next;
  logic [15:0] interval_less_one;

  assign active = scrub_en & core_open;
  assign handshake = cmd_scrub_valid & cmd_scrub_ready;
  assign interval_less_one = (scrub_interval == 16'd0) ? 16'd0 : scrub_interval - 16'd1;

  // interval counter
  always_comb begin
    if (handshake) begin
      wait_next = interval_less_one;
    end else if (wait_count != 16'd0) begin
      wait_next = wait_count - 16'd1;
    end else begin
      wait_next = 16'd0;
    end
  end

  // the request is withdrawn while a mark write waits. scrub reads fill the lookup cycles
  // that demand reads leave free, and the write retires only in such a cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wait_count <= '0;
      cmd_scrub_valid <= 1'b0;
    end else if (!active) begin
      wait_count <= interval_less_one;
      cmd_scrub_valid <= 1'b0;
    end else begin
      wait_count <= wait_next;
      cmd_scrub_valid <= (wait_next == 16'd0) & !mark_write_pending;
    end
  end

  // address walk, wrapping after the end address
  always_ff @(posedge clk) begin
    if (!active) begin
      cmd_scrub_addr <= scrub_start;
    end else if (handshake) begin
      if (cmd_scrub_addr >= scrub_end) begin
        cmd_scrub_addr <= scrub_start;
      end else begin
        cmd_scrub_addr <= cmd_scrub_addr + 34'd1;
      end
    end
  end

endmodule
