`timescale 1ns / 1ps

package dddc_tb_pkg;

  localparam int DEVICES = 36;

  typedef struct packed {
    logic [511:0] data;
    logic [1:0] status;
    logic [1:0] outcome1;
    logic [1:0] outcome0;
    logic [1:0] touched;
    logic [5:0] device1;
    logic [5:0] device0;
    logic [1:0] mark_used;
  } decode_t;

  typedef logic [7:0] symbols_t [2][DEVICES];

  // field x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha(input int exponent);
    /* verilator no_inline_task */
    logic [7:0] value;
    logic [7:0] base;
    int remaining;
    value = 8'h01;
    base = 8'h02;
    remaining = exponent % 255;
    while (remaining != 0) begin
      if (remaining[0]) value = gf_mul(value, base);
      base = gf_mul(base, base);
      remaining = remaining >> 1;
    end
    return value;
  endfunction

  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    /* verilator no_inline_task */
    logic [7:0] result;
    logic [7:0] base;
    int remaining;
    result = 8'h01;
    base = a;
    remaining = 254;
    while (remaining != 0) begin
      if (remaining[0]) result = gf_mul(result, base);
      base = gf_mul(base, base);
      remaining = remaining >> 1;
    end
    return result;
  endfunction

  function automatic int data_device(input int k);
    return (k < 16) ? k : k + 2;
  endfunction

  function automatic symbols_t to_symbols(input logic [575:0] line);
    /* verilator no_inline_task */
    symbols_t symbols;
    for (int c = 0; c < 2; c++)
      for (int d = 0; d < DEVICES; d++)
        symbols[c][d] = {line[144 * (2 * c + 1) + 4 * d +: 4], line[144 * (2 * c) + 4 * d +: 4]};
    return symbols;
  endfunction

  function automatic logic [575:0] from_symbols(input symbols_t symbols);
    /* verilator no_inline_task */
    logic [575:0] line;
    for (int c = 0; c < 2; c++)
      for (int d = 0; d < DEVICES; d++) begin
        line[144 * (2 * c + 1) + 4 * d +: 4] = symbols[c][d][7:4];
        line[144 * (2 * c) + 4 * d +: 4] = symbols[c][d][3:0];
      end
    return line;
  endfunction

  // error pattern of one device in one codeword
  function automatic logic [575:0] device_error(input int codeword, input int device, input logic [7:0] value);
    /* verilator no_inline_task */
    logic [575:0] line;
    line = '0;
    line[144 * (2 * codeword + 1) + 4 * device +: 4] = value[7:4];
    line[144 * (2 * codeword) + 4 * device +: 4] = value[3:0];
    return line;
  endfunction

  function automatic logic [31:0] codeword_syndromes(input symbols_t symbols, input int codeword);
    /* verilator no_inline_task */
    logic [31:0] result;
    for (int j = 0; j < 4; j++) begin
      logic [7:0] sum;
      logic [7:0] root;
      root = (j == 0) ? 8'h01 : (j == 1) ? 8'h02 : (j == 2) ? 8'h04 : 8'h08;
      sum = 8'h00;
      for (int d = DEVICES - 1; d >= 0; d--) sum = gf_mul(sum, root) ^ symbols[codeword][d];
      result[8 * j +: 8] = sum;
    end
    return result;
  endfunction

  function automatic logic [31:0] syndromes(input logic [575:0] line, input int codeword);
    /* verilator no_inline_task */
    return codeword_syndromes(to_symbols(line), codeword);
  endfunction

  function automatic logic [511:0] symbols_data(input symbols_t symbols);
    /* verilator no_inline_task */
    logic [511:0] data;
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 32; k++)
        data[8 * (32 * c + k) +: 8] = symbols[c][data_device(k)];
    return data;
  endfunction

  function automatic logic [511:0] line_data(input logic [575:0] line);
    /* verilator no_inline_task */
    return symbols_data(to_symbols(line));
  endfunction

  // check symbols on devices 16, 17, 34 and 35 make all four syndromes zero
  function automatic logic [575:0] encode_line(input logic [511:0] data);
    /* verilator no_inline_task */
    int check_device [4];
    logic [7:0] matrix [4][8];
    symbols_t symbols;
    check_device = '{16, 17, 34, 35};

    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 8; i++)
        matrix[j][i] = (i < 4) ? gf_alpha(j * check_device[i]) : ((i - 4 == j) ? 8'h01 : 8'h00);

    // invert the 4 x 4 Vandermonde part
    for (int col = 0; col < 4; col++) begin
      int pivot;
      logic [7:0] scale;
      pivot = col;
      while (matrix[pivot][col] == 8'h00) pivot++;
      for (int i = 0; i < 8; i++) begin
        logic [7:0] swap;
        swap = matrix[col][i];
        matrix[col][i] = matrix[pivot][i];
        matrix[pivot][i] = swap;
      end
      scale = gf_inv(matrix[col][col]);
      for (int i = 0; i < 8; i++) matrix[col][i] = gf_mul(matrix[col][i], scale);
      for (int r = 0; r < 4; r++) begin
        logic [7:0] factor;
        factor = matrix[r][col];
        if (r != col && factor != 8'h00)
          for (int i = 0; i < 8; i++) matrix[r][i] ^= gf_mul(factor, matrix[col][i]);
      end
    end

    for (int c = 0; c < 2; c++) begin
      logic [31:0] partial;
      for (int d = 0; d < DEVICES; d++) symbols[c][d] = 8'h00;
      for (int k = 0; k < 32; k++) symbols[c][data_device(k)] = data[8 * (32 * c + k) +: 8];
      partial = codeword_syndromes(symbols, c);
      for (int i = 0; i < 4; i++) begin
        logic [7:0] check;
        check = 8'h00;
        for (int j = 0; j < 4; j++) check ^= gf_mul(matrix[i][4 + j], partial[8 * j +: 8]);
        symbols[c][check_device[i]] = check;
      end
    end
    return from_symbols(symbols);
  endfunction

  // outcome per codeword: 0 clean, 1 corrected, 2 corrected with the mark, 3 uncorrectable
  function automatic decode_t decode_line(input logic [575:0] received, input logic mark_valid, input logic [5:0] mark_device);
    /* verilator no_inline_task */
    decode_t result;
    symbols_t symbols;
    logic [1:0] outcome [2];
    int mark;
    symbols = to_symbols(received);
    mark = int'(mark_device);
    result = '0;

    for (int c = 0; c < 2; c++) begin
      logic [31:0] s;
      logic [7:0] s0, s1, s2, s3;
      logic [7:0] locator;
      int found;
      s = codeword_syndromes(symbols, c);
      {s3, s2, s1, s0} = s;
      outcome[c] = 2'd0;
      found = -1;

      if (s == 32'h0) begin
        outcome[c] = 2'd0;
      end else if (!mark_valid) begin
        locator = 8'h01;
        for (int d = 0; d < DEVICES; d++) begin
          if (found < 0 && s0 != 8'h00 && s1 == gf_mul(s0, locator) && s2 == gf_mul(s1, locator) &&
              s3 == gf_mul(s2, locator))
            found = d;
          locator = gf_mul(locator, 8'h02);
        end
        if (found >= 0) begin
          symbols[c][found] ^= s0;
          outcome[c] = 2'd1;
          result.touched[c] = 1'b1;
          if (c == 0) result.device0 = 6'(found);
          else result.device1 = 6'(found);
        end else begin
          outcome[c] = 2'd3;
        end
      end else begin
        logic [7:0] mark_locator;
        logic [7:0] t0, t1, t2;
        mark_locator = gf_alpha(mark);
        t0 = s1 ^ gf_mul(mark_locator, s0);
        t1 = s2 ^ gf_mul(mark_locator, s1);
        t2 = s3 ^ gf_mul(mark_locator, s2);
        if ({t2, t1, t0} == 24'h0) begin
          symbols[c][mark] ^= s0;
          outcome[c] = 2'd2;
          result.mark_used[c] = 1'b1;
        end else begin
          logic [7:0] found_locator;
          locator = 8'h01;
          found_locator = 8'h00;
          for (int d = 0; d < DEVICES; d++) begin
            if (found < 0 && d != mark && t1 == gf_mul(t0, locator) && t2 == gf_mul(t1, locator)) begin
              found = d;
              found_locator = locator;
            end
            locator = gf_mul(locator, 8'h02);
          end
          if (found >= 0) begin
            logic [7:0] value, mark_value;
            value = gf_mul(t0, gf_inv(found_locator ^ mark_locator));
            mark_value = s0 ^ value;
            symbols[c][found] ^= value;
            symbols[c][mark] ^= mark_value;
            outcome[c] = (mark_value != 8'h00) ? 2'd2 : 2'd1;
            result.mark_used[c] = (mark_value != 8'h00);
            result.touched[c] = 1'b1;
            if (c == 0) result.device0 = 6'(found);
            else result.device1 = 6'(found);
          end else begin
            outcome[c] = 2'd3;
          end
        end
      end
    end

    result.outcome0 = outcome[0];
    result.outcome1 = outcome[1];
    result.status = (outcome[0] > outcome[1]) ? outcome[0] : outcome[1];
    result.data = (result.status == 2'd3) ? line_data(received) : symbols_data(symbols);
    return result;
  endfunction

endpackage
