module dddc_correct
  import dddc_gf_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  syn_valid,
  input  logic [5:0]            syn_index,
  input  dddc_pkg::mark_entry_t syn_mark,
  input  logic                  syn_scrub,
  input  logic [511:0]          syn_data,
  input  logic                  clean_valid,
  input  logic                  short_taken,

  input  logic [1:0][1:0]       solve_outcome,
  input  logic [1:0]            solve_device_valid,
  input  logic [1:0][5:0]       solve_device,
  input  logic [1:0][35:0]      solve_device_mask,
  input  logic [1:0][7:0]       solve_device_value,
  input  logic [1:0]            solve_mark_used,
  input  logic [1:0][7:0]       solve_mark_value,

  output logic                  exit_valid,
  output logic [5:0]            exit_index,
  output logic                  exit_scrub,
  output logic [1:0]            exit_status,
  output logic                  exit_uncorrectable,
  output logic [1:0]            exit_device_valid,
  output logic [1:0][5:0]       exit_device,
  output logic [1:0]            exit_mark_used,
  output dddc_pkg::mark_entry_t exit_mark,
  output logic                  exit_short,

  output logic                  corr_valid,
  output logic [5:0]            corr_index,
  output logic [511:0]          corr_data,
  output logic [1:0]            corr_status
);

  localparam int FIRST_HOLD = 3;
  localparam int LAST_HOLD = 7;

  logic [LAST_HOLD:FIRST_HOLD]                   hold_valid;
  logic [LAST_HOLD:FIRST_HOLD]                   hold_short;
  logic [LAST_HOLD:FIRST_HOLD][5:0]              hold_index;
  logic [LAST_HOLD:FIRST_HOLD]                   hold_scrub;
  dddc_pkg::mark_entry_t [LAST_HOLD:FIRST_HOLD]  hold_mark;
  logic [LAST_HOLD:FIRST_HOLD][511:0]            hold_data;

  logic [LAST_HOLD:FIRST_HOLD]                   next_valid;
  logic [LAST_HOLD:FIRST_HOLD]                   next_short;
  logic [LAST_HOLD:FIRST_HOLD][5:0]              next_index;
  logic [LAST_HOLD:FIRST_HOLD]                   next_scrub;
  dddc_pkg::mark_entry_t [LAST_HOLD:FIRST_HOLD]  next_mark;
  logic [LAST_HOLD:FIRST_HOLD][511:0]            next_data;

  logic [35:0]                                   mark_mask;
  logic [511:0]                                  data;
  logic [1:0]                                    status;
  logic                                          uncorrectable;
  logic [1:0][7:0]                               device_value;
  logic [1:0][7:0]                               mark_value;
  logic                                          corrected_clk;
  logic                                          corrected_load;

  // hold stages, entry from syn2
  assign next_valid = {hold_valid[LAST_HOLD-1:FIRST_HOLD], syn_valid};
  assign next_short = {hold_short[LAST_HOLD-1:FIRST_HOLD], clean_valid & short_taken};
  assign next_index = {hold_index[LAST_HOLD-1:FIRST_HOLD], syn_index};
  assign next_scrub = {hold_scrub[LAST_HOLD-1:FIRST_HOLD], syn_scrub};
  assign next_mark = {hold_mark[LAST_HOLD-1:FIRST_HOLD], syn_mark};
  assign next_data = {hold_data[LAST_HOLD-1:FIRST_HOLD], syn_data};

  for (genvar stage = FIRST_HOLD; stage <= LAST_HOLD; stage++) begin : g_hold
    logic                  stage_clk;
    logic                  valid;
    logic                  short_line;
    logic [5:0]            index;
    logic                  scrub;
    dddc_pkg::mark_entry_t mark;
    logic [511:0]          line;

    dddc_clock_gate u_gate (
      .clk(clk),
      .enable(next_valid[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= next_valid[stage];
      end
    end

    always_ff @(posedge stage_clk) begin
      short_line <= next_short[stage];
      index <= next_index[stage];
      scrub <= next_scrub[stage];
      mark <= next_mark[stage];
      line <= next_data[stage];
    end

    assign hold_valid[stage] = valid;
    assign hold_short[stage] = short_line;
    assign hold_index[stage] = index;
    assign hold_scrub[stage] = scrub;
    assign hold_mark[stage] = mark;
    assign hold_data[stage] = line;
  end

  // correction
  always_comb begin
    mark_mask = '0;
    for (int d = 0; d < 36; d++) begin
      mark_mask[d] = hold_mark[LAST_HOLD].mark_valid & (hold_mark[LAST_HOLD].mark_device == 6'(d));
    end
  end

  // an uncorrectable codeword leaves the whole line as received
  assign uncorrectable = (solve_outcome[0] == dddc_pkg::STATUS_UNCORRECTABLE) | (solve_outcome[1] == dddc_pkg::STATUS_UNCORRECTABLE);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      device_value[c] = solve_device_value[c] & {8{!uncorrectable}};
      mark_value[c] = solve_mark_value[c] & {8{!uncorrectable}};
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 32; k++) begin
        data[8 * (32 * c + k) +: 8] = hold_data[LAST_HOLD][8 * (32 * c + k) +: 8]
            ^ ({8{solve_device_mask[c][data_device(k)]}} & device_value[c])
            ^ ({8{mark_mask[data_device(k)]}} & mark_value[c]);
      end
    end
  end

  // line status is the worse codeword
  assign status = (solve_outcome[0] > solve_outcome[1]) ? solve_outcome[0] : solve_outcome[1];

  // exit
  assign exit_valid = hold_valid[LAST_HOLD];
  assign exit_index = hold_index[LAST_HOLD];
  assign exit_scrub = hold_scrub[LAST_HOLD];
  assign exit_status = status;
  assign exit_uncorrectable = uncorrectable;
  assign exit_device_valid = solve_device_valid;
  assign exit_device = solve_device;
  assign exit_mark_used = solve_mark_used;
  assign exit_mark = hold_mark[LAST_HOLD];
  assign exit_short = hold_valid[LAST_HOLD] & hold_short[LAST_HOLD];

  // corrected register
  assign corrected_load = hold_valid[LAST_HOLD] & !hold_short[LAST_HOLD];

  dddc_clock_gate u_corrected_gate (
    .clk(clk),
    .enable(corrected_load),
    .test_enable(scan_en),
    .gated_clk(corrected_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= corrected_load & !hold_scrub[LAST_HOLD];
    end
  end

  always_ff @(posedge corrected_clk) begin
    corr_index <= hold_index[LAST_HOLD];
    corr_data <= data;
    corr_status <= status;
  end

endmodule
