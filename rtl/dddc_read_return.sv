module dddc_read_return (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  clean_valid,
  input  logic [5:0]            clean_index,
  input  logic [511:0]          clean_data,
  output logic                  short_taken,

  input  logic                  corr_valid,
  input  logic [5:0]            corr_index,
  input  logic [511:0]          corr_data,
  input  logic [1:0]            corr_status,

  output logic [5:0]            fresh_index,
  input  logic [33:0]           fresh_addr,
  input  logic [7:0]            fresh_tag,
  output logic [5:0]            drain_index,
  input  logic [33:0]           drain_addr,
  input  logic [7:0]            drain_tag,
  output logic                  leave_valid,
  output logic [5:0]            leave_index,

  output logic                  fab_rd_valid,
  input  logic                  fab_rd_ready,
  output logic [33:0]           fab_rd_addr,
  output logic [7:0]            fab_rd_tag,
  output logic [511:0]          fab_rd_data,
  output logic [1:0]            fab_rd_status
);

  localparam int BUFFER_LINES = dddc_pkg::TRACKER_ENTRIES;

  // fresh line of this cycle
  // A corrected line owns the port, so a clean line arriving with it stays on the hold
  // pipeline and comes back six cycles later with a zero correction.
  logic         fresh_valid;
  logic [511:0] fresh_data;
  logic [1:0]   fresh_status;

  assign fresh_valid = corr_valid | clean_valid;
  assign short_taken = clean_valid & ~corr_valid;
  assign fresh_index = corr_valid ? corr_index : clean_index;
  assign fresh_data = corr_valid ? corr_data : clean_data;
  assign fresh_status = corr_valid ? corr_status : dddc_pkg::STATUS_CLEAN;

  // waiting lines in arrival order
  logic [BUFFER_LINES-1:0][5:0] wait_index;
  logic [BUFFER_LINES-1:0][1:0] wait_status;
  logic [5:0]                   wait_write;
  logic [5:0]                   wait_read;
  logic [6:0]                   wait_count;
  logic                         wait_push;
  logic                         wait_pop;

  // drain read of the return buffer
  // A read goes out in every cycle without a fresh line. After a read of the head the next
  // entry is read at once, on the chance that the head leaves in this cycle.
  logic       out_open;
  logic       drain_read;
  logic [5:0] drain_target;
  logic       drain_pending;
  logic [5:0] drain_pending_position;
  logic       drain_hit;

  assign drain_hit = drain_pending & (drain_pending_position == wait_read) & (wait_count != 7'd0);

  always_comb begin
    drain_target = wait_read;
    drain_read = ~fresh_valid & (wait_count != 7'd0);
    if (drain_hit) begin
      drain_target = wait_read + 6'd1;
      drain_read = ~fresh_valid & (wait_count > 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drain_pending <= 1'b0;
    end else begin
      drain_pending <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    drain_pending_position <= drain_target;
  end

  assign drain_index = wait_index[wait_read];

  // return buffer
  // Only a fresh line that finds the output busy is written. Chip enable is the one path
  // from fab_rd_ready into the macros.
  logic         buffer_ce;
  logic [5:0]   buffer_addr;
  logic [511:0] buffer_rdata;

  assign out_open = ~fab_rd_valid | fab_rd_ready;
  assign wait_push = fresh_valid & ~out_open;
  assign buffer_ce = fresh_valid ? ~out_open : drain_read;
  assign buffer_addr = fresh_valid ? fresh_index : wait_index[drain_target];

  for (genvar h = 0; h < 2; h++) begin : g_half
    dddc_sram_64x256 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(buffer_ce),
      .we(fresh_valid),
      .addr(buffer_addr),
      .wdata(fresh_data[256*h +: 256]),
      .rdata(buffer_rdata[256*h +: 256])
    );
  end

  // waiting order
  assign wait_pop = out_open & ~fresh_valid & drain_hit;

  always_ff @(posedge clk) begin
    if (wait_push) begin
      wait_index[wait_write] <= fresh_index;
      wait_status[wait_write] <= fresh_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wait_write <= '0;
      wait_read <= '0;
      wait_count <= '0;
    end else begin
      wait_write <= wait_write + 6'(wait_push);
      wait_read <= wait_read + 6'(wait_pop);
      wait_count <= wait_count + 7'(wait_push) - 7'(wait_pop);
    end
  end

  // output register
  logic [5:0] out_index;

  // status is a control output, so it is reset like the valid and never reads unknown
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fab_rd_valid <= 1'b0;
      fab_rd_status <= dddc_pkg::STATUS_CLEAN;
    end else if (out_open) begin
      fab_rd_valid <= fresh_valid | drain_hit;
      if (fresh_valid) begin
        fab_rd_status <= fresh_status;
      end else if (drain_hit) begin
        fab_rd_status <= wait_status[wait_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_open & fresh_valid) begin
      fab_rd_data <= fresh_data;
      fab_rd_addr <= fresh_addr;
      fab_rd_tag <= fresh_tag;
      out_index <= fresh_index;
    end else if (out_open & drain_hit) begin
      fab_rd_data <= buffer_rdata;
      fab_rd_addr <= drain_addr;
      fab_rd_tag <= drain_tag;
      out_index <= wait_index[wait_read];
    end
  end

  assign leave_valid = fab_rd_valid & fab_rd_ready;
  assign leave_index = out_index;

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
      assert (!(clean_valid & corr_valid & (clean_index == corr_index)));
      assert (!wait_push | (wait_count != 7'(BUFFER_LINES)));
    end
  end
`endif

endmodule
