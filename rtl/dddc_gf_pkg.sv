package dddc_gf_pkg;

  localparam logic [8:0] FIELD_POLYNOMIAL = 9'h11D;

  // check symbols from the data partial syndromes, the inverse of the
  // vandermonde matrix of the check locators alpha^16, alpha^17, alpha^34, alpha^35
  localparam logic [3:0][3:0][7:0] CHECK_MATRIX = {
    {8'hB1, 8'hF7, 8'h42, 8'h92},
    {8'h67, 8'hE7, 8'h3A, 8'hAB},
    {8'hCC, 8'h3A, 8'hB8, 8'h79},
    {8'h1A, 8'h2A, 8'hC0, 8'h41}
  };

  localparam int CHECK_DEVICE [4] = '{16, 17, 34, 35};

  // field arithmetic
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    gf_times_alpha = {value[6:0], 1'b0} ^ (value[7] ? FIELD_POLYNOMIAL[7:0] : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] column;
    logic [7:0] result;
    column = b;
    result = 8'h00;
    for (int i = 0; i < 8; i++) begin
      result = result ^ (a[i] ? column : 8'h00);
      column = gf_times_alpha(column);
    end
    gf_mul = result;
  endfunction

  // with a constant factor every column folds, so only the xor network remains
  function automatic logic [7:0] gf_mul_const(input logic [7:0] value, input logic [7:0] factor);
    logic [7:0] column;
    logic [7:0] result;
    column = factor;
    result = 8'h00;
    for (int i = 0; i < 8; i++) begin
      result = result ^ ({8{value[i]}} & column);
      column = gf_times_alpha(column);
    end
    gf_mul_const = result;
  endfunction

  function automatic logic [254:0][7:0] build_alpha_power();
    logic [254:0][7:0] table_value;
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < 255; i++) begin
      table_value[i] = power;
      power = gf_times_alpha(power);
    end
    build_alpha_power = table_value;
  endfunction

  localparam logic [254:0][7:0] ALPHA_POWER = build_alpha_power();

  function automatic logic [7:0] alpha_power(input int exponent);
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    alpha_power = ALPHA_POWER[reduced];
  endfunction

  function automatic logic [255:0][7:0] build_alpha_log();
    logic [255:0][7:0] table_value;
    table_value = '0;
    for (int i = 0; i < 255; i++) begin
      table_value[ALPHA_POWER[i]] = 8'(i);
    end
    build_alpha_log = table_value;
  endfunction

  localparam logic [255:0][7:0] ALPHA_LOG = build_alpha_log();

  // 1/(1 + alpha^k), k = 0 has no inverse and gives zero
  function automatic logic [7:0] inverse_one_plus_alpha(input int exponent);
    logic [7:0] sum;
    sum = 8'h01 ^ alpha_power(exponent);
    inverse_one_plus_alpha = (sum == 8'h00) ? 8'h00 : alpha_power(-int'(ALPHA_LOG[sum]));
  endfunction

  // lookup tables on a device number or a difference of two
  function automatic logic [63:0][7:0] build_power_by_device(input int sign);
    logic [63:0][7:0] table_value;
    for (int i = 0; i < 64; i++) begin
      table_value[i] = alpha_power(sign * i);
    end
    build_power_by_device = table_value;
  endfunction

  function automatic logic [127:0][7:0] build_inverse_by_difference();
    logic [127:0][7:0] table_value;
    for (int i = 0; i < 128; i++) begin
      table_value[i] = inverse_one_plus_alpha((i < 64) ? i : i - 128);
    end
    build_inverse_by_difference = table_value;
  endfunction

  localparam logic [63:0][7:0] ALPHA_POWER_BY_DEVICE = build_power_by_device(1);
  localparam logic [63:0][7:0] ALPHA_INVERSE_BY_DEVICE = build_power_by_device(-1);
  localparam logic [127:0][7:0] INVERSE_ONE_PLUS_ALPHA_BY_DIFFERENCE = build_inverse_by_difference();

  function automatic logic [7:0] lookup_alpha_power(input logic [5:0] device);
    lookup_alpha_power = ALPHA_POWER_BY_DEVICE[device];
  endfunction

  function automatic logic [7:0] lookup_alpha_inverse_power(input logic [5:0] device);
    lookup_alpha_inverse_power = ALPHA_INVERSE_BY_DEVICE[device];
  endfunction

  // difference of two device numbers in two's complement
  function automatic logic [7:0] lookup_inverse_one_plus_alpha(input logic [6:0] difference);
    lookup_inverse_one_plus_alpha = INVERSE_ONE_PLUS_ALPHA_BY_DIFFERENCE[difference];
  endfunction

  // symbol mapping
  function automatic int data_device(input int symbol);
    data_device = (symbol < 16) ? symbol : symbol + 2;
  endfunction

  function automatic logic [7:0] dfi_symbol(input logic [575:0] line, input int codeword, input int device);
    dfi_symbol = {line[144 * (2 * codeword + 1) + 4 * device +: 4], line[144 * (2 * codeword) + 4 * device +: 4]};
  endfunction

  function automatic logic [7:0] fabric_symbol(input logic [511:0] data, input int codeword, input int symbol);
    fabric_symbol = data[8 * (32 * codeword + symbol) +: 8];
  endfunction

endpackage
