module dddc_solver
  import dddc_gf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  syn_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  dddc_pkg::mark_entry_t syn_mark,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0][31:0]      syn_syndrome,
  input  logic [1:0]            syn_zero,
  input  logic [7:0]            syn_mark_locator,

  output logic [1:0][1:0]       solve_outcome,
  output logic [1:0]            solve_device_valid,
  output logic [1:0][5:0]       solve_device,
  output logic [1:0][35:0]      solve_device_mask,
  output logic [1:0][7:0]       solve_device_value,
  output logic [1:0]            solve_mark_used,
  output logic [1:0][7:0]       solve_mark_value
);

  // one lane per codeword, and only the two-lane build is verified
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    if (lane < LANES) begin : g_solve
      logic [5:0]       active;
      logic [5:1]       stage_clk;

      logic [3:0][7:0]  syndrome;
      logic [2:0][7:0]  forney;
      logic [3:0][7:0]  search;
      logic [7:0]       search_inverse;

      logic [35:0]      match;
      logic [7:0]       scaled;

      logic             found;
      logic [5:0]       device;

      logic [6:0]       difference;

      logic [7:0]       device_value;
      logic [7:0]       mark_value;
      logic             single;
      logic [1:0]       outcome;

      logic [3:0][7:0]  solve1_search;
      logic [7:0]       solve1_inverse;
      logic [7:0]       solve1_syndrome;
      logic             solve1_marked;
      logic [5:0]       solve1_mark;

      logic [35:0]      solve2_match;
      logic             solve2_zero;
      logic [7:0]       solve2_scaled;
      logic [7:0]       solve2_syndrome;
      logic             solve2_marked;
      logic [5:0]       solve2_mark;

      logic [35:0]      solve3_match;
      logic             solve3_single;
      logic [5:0]       solve3_device;
      logic [6:0]       solve3_difference;
      logic             solve3_zero;
      logic [7:0]       solve3_scaled;
      logic [7:0]       solve3_syndrome;
      logic             solve3_marked;

      logic [35:0]      solve4_match;
      logic             solve4_single;
      logic [5:0]       solve4_device;
      logic [7:0]       solve4_factor;
      logic             solve4_zero;
      logic [7:0]       solve4_scaled;
      logic [7:0]       solve4_syndrome;
      logic             solve4_marked;

      logic [1:0]       solve5_outcome;
      logic             solve5_device_valid;
      logic [5:0]       solve5_device;
      logic [35:0]      solve5_mask;
      logic [7:0]       solve5_device_value;
      logic             solve5_mark_used;
      logic [7:0]       solve5_mark_value;

      // lane activity
      assign active[0] = syn_valid & !syn_zero[lane];

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          active[5:1] <= '0;
        end else begin
          active[5:1] <= active[4:0];
        end
      end

      for (genvar stage = 1; stage <= 5; stage++) begin : g_gate
        dddc_clock_gate u_gate (
          .clk(clk),
          .enable(active[stage - 1]),
          .test_enable(scan_en),
          .gated_clk(stage_clk[stage])
        );
      end

      // forney syndromes with the mark
      assign syndrome = syn_syndrome[lane];

      always_comb begin
        for (int j = 0; j < 3; j++) begin
          forney[j] = syndrome[j + 1] ^ gf_mul(syn_mark_locator, syndrome[j]);
        end
        search[3] = syndrome[3];
        for (int j = 0; j < 3; j++) begin
          search[j] = syn_mark.mark_valid ? forney[j] : syndrome[j];
        end
      end

      assign search_inverse = lookup_alpha_inverse_power(syn_mark.mark_device);

      always_ff @(posedge stage_clk[1]) begin
        solve1_search <= search;
        solve1_inverse <= search_inverse;
        solve1_syndrome <= syndrome[0];
        solve1_marked <= syn_mark.mark_valid;
        solve1_mark <= syn_mark.mark_device;
      end

      // position search over all devices
      always_comb begin
        for (int d = 0; d < 36; d++) begin
          match[d] = (gf_mul_const(solve1_search[0], alpha_power(d)) == solve1_search[1])
                   & (gf_mul_const(solve1_search[1], alpha_power(d)) == solve1_search[2])
                   & (solve1_marked | (gf_mul_const(solve1_search[2], alpha_power(d)) == solve1_search[3]))
                   & !(solve1_marked & (solve1_mark == 6'(d)));
        end
      end

      assign scaled = gf_mul(solve1_search[0], solve1_inverse);

      always_ff @(posedge stage_clk[2]) begin
        solve2_match <= match;
        solve2_zero <= solve1_search[2:0] == 24'd0;
        solve2_scaled <= scaled;
        solve2_syndrome <= solve1_syndrome;
        solve2_marked <= solve1_marked;
        solve2_mark <= solve1_mark;
      end

      // located device
      always_comb begin
        device = '0;
        for (int d = 0; d < 36; d++) begin
          device = device | ({6{solve2_match[d]}} & 6'(d));
        end
      end

      assign found = |solve2_match;
      assign difference = {1'b0, device} - {1'b0, solve2_mark};

      always_ff @(posedge stage_clk[3]) begin
        solve3_match <= solve2_match;
        solve3_single <= found & !solve2_zero;
        solve3_device <= device;
        solve3_difference <= difference;
        solve3_zero <= solve2_zero;
        solve3_scaled <= solve2_scaled;
        solve3_syndrome <= solve2_syndrome;
        solve3_marked <= solve2_marked;
      end

      // forney factor
      always_ff @(posedge stage_clk[4]) begin
        solve4_match <= solve3_match;
        solve4_single <= solve3_single;
        solve4_device <= solve3_device;
        solve4_factor <= lookup_inverse_one_plus_alpha(solve3_difference);
        solve4_zero <= solve3_zero;
        solve4_scaled <= solve3_scaled;
        solve4_syndrome <= solve3_syndrome;
        solve4_marked <= solve3_marked;
      end

      // error values and outcome
      always_comb begin
        single = solve4_single;
        device_value = solve4_marked ? gf_mul(solve4_scaled, solve4_factor) : solve4_syndrome;
        mark_value = 8'h00;
        outcome = dddc_pkg::STATUS_UNCORRECTABLE;
        if (!solve4_marked) begin
          if (single) begin
            outcome = dddc_pkg::STATUS_CORRECTED;
          end
        end else if (solve4_zero) begin
          single = 1'b0;
          mark_value = solve4_syndrome;
          outcome = dddc_pkg::STATUS_CORRECTED_MARK;
        end else if (single) begin
          mark_value = solve4_syndrome ^ device_value;
          outcome = (mark_value != 8'h00) ? dddc_pkg::STATUS_CORRECTED_MARK : dddc_pkg::STATUS_CORRECTED;
        end
      end

      always_ff @(posedge stage_clk[5]) begin
        solve5_outcome <= outcome;
        solve5_device_valid <= single;
        solve5_device <= solve4_device;
        solve5_mask <= solve4_match & {36{single}};
        solve5_device_value <= single ? device_value : 8'h00;
        solve5_mark_used <= mark_value != 8'h00;
        solve5_mark_value <= mark_value;
      end

      // outcome as far as solve3 knows it, for the write buffer's early warning

      // idle lanes report a clean codeword
      assign solve_outcome[lane] = solve5_outcome & {2{active[5]}};
      assign solve_device_valid[lane] = solve5_device_valid & active[5];
      assign solve_device[lane] = solve5_device;
      assign solve_device_mask[lane] = solve5_mask & {36{active[5]}};
      assign solve_device_value[lane] = solve5_device_value & {8{active[5]}};
      assign solve_mark_used[lane] = solve5_mark_used & active[5];
      assign solve_mark_value[lane] = solve5_mark_value & {8{active[5]}};
    end else begin : g_idle
      logic [5:0] active;

      // without a lane the codeword is only checked
      assign active[0] = syn_valid & !syn_zero[lane];

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          active[5:1] <= '0;
        end else begin
          active[5:1] <= active[4:0];
        end
      end

      assign solve_outcome[lane] = active[5] ? dddc_pkg::STATUS_UNCORRECTABLE : dddc_pkg::STATUS_CLEAN;
      assign solve_device_valid[lane] = 1'b0;
      assign solve_device[lane] = '0;
      assign solve_device_mask[lane] = '0;
      assign solve_device_value[lane] = '0;
      assign solve_mark_used[lane] = 1'b0;
      assign solve_mark_value[lane] = '0;
    end
  end

endmodule
