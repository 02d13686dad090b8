module dddc_encoder
  import dddc_gf_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         enc_valid,
  input  logic [511:0] enc_data,
  output logic [575:0] dfi_wrdata,
  output logic         dfi_wrdata_en
);

  logic [1:0][3:0][7:0] partial;
  logic [1:0][3:0][7:0] check;
  logic [575:0]         line;

  // data partial syndromes
  always_comb begin
    partial = '0;
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 32; k++) begin
          partial[c][j] = partial[c][j] ^ gf_mul_const(fabric_symbol(enc_data, c, k), alpha_power(j * data_device(k)));
        end
      end
    end
  end

  // check symbols
  always_comb begin
    check = '0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          check[c][i] = check[c][i] ^ gf_mul_const(partial[c][j], CHECK_MATRIX[i][j]);
        end
      end
    end
  end

  // dfi beat layout
  always_comb begin
    line = '0;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 32; k++) begin
        line[144 * (2 * c) + 4 * data_device(k) +: 4] = enc_data[8 * (32 * c + k) +: 4];
        line[144 * (2 * c + 1) + 4 * data_device(k) +: 4] = enc_data[8 * (32 * c + k) + 4 +: 4];
      end
      for (int i = 0; i < 4; i++) begin
        line[144 * (2 * c) + 4 * CHECK_DEVICE[i] +: 4] = check[c][i][3:0];
        line[144 * (2 * c + 1) + 4 * CHECK_DEVICE[i] +: 4] = check[c][i][7:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enc_valid) begin
      dfi_wrdata <= line;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dfi_wrdata_en <= 1'b0;
    end else begin
      dfi_wrdata_en <= enc_valid;
    end
  end

endmodule
