module dddc_syndrome
  import dddc_gf_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  core_open,
  input  logic                  scan_en,

  input  logic [575:0]          dfi_rddata,
  input  logic                  dfi_rddata_valid,

  input  logic                  head_present,
  input  logic [5:0]            head_index,
  input  dddc_pkg::mark_entry_t head_mark,
  input  logic                  head_scrub,
  output logic                  line_pop,
  output logic                  line_orphan,

  output logic                  syn_valid,
  output logic [5:0]            syn_index,
  output dddc_pkg::mark_entry_t syn_mark,
  output logic                  syn_scrub,
  output logic [1:0][31:0]      syn_syndrome,
  output logic [1:0]            syn_zero,
  output logic [7:0]            syn_mark_locator,
  output logic [511:0]          syn_data,

  output logic                  clean_valid,
  output logic [5:0]            clean_index,
  output logic [511:0]          clean_data
);

  // one partial syndrome set per 72-bit channel of the pair
  localparam int GROUPS = 2;
  localparam int GROUP_DEVICES = 18;

  logic                           in_valid;
  logic [575:0]                   in_data;

  logic                           syn1_clk;
  logic                           syn1_valid;
  logic [1:0][GROUPS-1:0][31:0]   syn1_partial;
  logic [511:0]                   syn1_data;
  logic [5:0]                     syn1_index;
  dddc_pkg::mark_entry_t          syn1_mark;
  logic                           syn1_scrub;

  logic                           syn2_clk;
  logic [1:0][GROUPS-1:0][31:0]   partial;
  logic [1:0][31:0]               syndrome;
  logic [511:0]                   data;

  // input register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dfi_rddata_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= dfi_rddata;
  end

  assign line_pop = in_valid & head_present & core_open;
  assign line_orphan = in_valid & !head_present & core_open;

  // partial syndromes per channel
  always_comb begin
    partial = '0;
    for (int c = 0; c < 2; c++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int j = 0; j < 4; j++) begin
          for (int i = 0; i < GROUP_DEVICES; i++) begin
            partial[c][g][8 * j +: 8] = partial[c][g][8 * j +: 8]
                ^ gf_mul_const(dfi_symbol(in_data, c, GROUP_DEVICES * g + i), alpha_power(j * (GROUP_DEVICES * g + i)));
          end
        end
      end
    end
  end

  // data symbols in fabric order
  always_comb begin
    data = '0;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 32; k++) begin
        data[8 * (32 * c + k) +: 8] = dfi_symbol(in_data, c, data_device(k));
      end
    end
  end

  // syn1
  dddc_clock_gate u_syn1_gate (
    .clk(clk),
    .enable(line_pop),
    .test_enable(scan_en),
    .gated_clk(syn1_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      syn1_valid <= 1'b0;
    end else begin
      syn1_valid <= line_pop;
    end
  end

  always_ff @(posedge syn1_clk) begin
    syn1_partial <= partial;
    syn1_data <= data;
    syn1_index <= head_index;
    syn1_mark <= head_mark;
    syn1_scrub <= head_scrub;
  end

  // syndromes
  always_comb begin
    syndrome = '0;
    for (int c = 0; c < 2; c++) begin
      for (int g = 0; g < GROUPS; g++) begin
        syndrome[c] = syndrome[c] ^ syn1_partial[c][g];
      end
    end
  end

  // syn2
  dddc_clock_gate u_syn2_gate (
    .clk(clk),
    .enable(syn1_valid),
    .test_enable(scan_en),
    .gated_clk(syn2_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      syn_valid <= 1'b0;
    end else begin
      syn_valid <= syn1_valid;
    end
  end

  always_ff @(posedge syn2_clk) begin
    syn_syndrome <= syndrome;
    syn_zero[0] <= syndrome[0] == 32'd0;
    syn_zero[1] <= syndrome[1] == 32'd0;
    syn_data <= syn1_data;
    syn_index <= syn1_index;
    syn_mark <= syn1_mark;
    syn_scrub <= syn1_scrub;
    syn_mark_locator <= lookup_alpha_power(syn1_mark.mark_device);
  end

  // short path
  assign clean_valid = syn_valid & syn_zero[0] & syn_zero[1] & !syn_scrub;
  assign clean_index = syn_index;
  assign clean_data = syn_data;

endmodule
