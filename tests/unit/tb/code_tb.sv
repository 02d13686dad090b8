module code_tb;
  import dddc_tb_pkg::*;

  int errors = 0;

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) data[32 * i +: 32] = $urandom;
    return data;
  endfunction

  function automatic logic [7:0] random_symbol();
    return 8'($urandom_range(1, 255));
  endfunction

  task automatic expect_line(input string what, input logic [575:0] line, input logic mark_valid, input logic [5:0] mark,
                             input logic [511:0] data, input logic [1:0] status, input logic check_data);
    decode_t result;
    result = decode_line(line, mark_valid, mark);
    if (result.status != status || (check_data && result.data != data)) begin
      errors++;
      if (errors < 10) $display("ERROR %s: status %0d, expected %0d, data %s", what, result.status, status,
                                result.data == data ? "equal" : "differs");
    end
  endtask

  initial begin
    logic [511:0] data;
    logic [575:0] line;
    data = random_data();
    line = encode_line(data);
    if (syndromes(line, 0) != 0 || syndromes(line, 1) != 0 || line_data(line) != data) begin
      errors++;
      $display("ERROR encoder");
    end
    expect_line("clean", line, 0, 0, data, 0, 1);
    expect_line("clean marked", line, 1, 7, data, 0, 1);

    for (int c = 0; c < 2; c++)
      for (int d = 0; d < 36; d++) begin
        expect_line($sformatf("single c%0d d%0d", c, d), line ^ device_error(c, d, random_symbol()), 0, 0, data, 1, 1);
        expect_line($sformatf("mark alone c%0d d%0d", c, d), line ^ device_error(c, d, random_symbol()), 1, 6'(d), data, 2, 1);
      end

    for (int d = 0; d < 36; d++)
      for (int e = d + 1; e < 36; e++) begin
        int c;
        c = $urandom_range(0, 1);
        expect_line($sformatf("pair %0d %0d", d, e), line ^ device_error(c, d, random_symbol()) ^ device_error(c, e, random_symbol()),
                    0, 0, data, 3, 0);
        expect_line($sformatf("mark %0d plus %0d", d, e), line ^ device_error(c, d, random_symbol()) ^ device_error(c, e, random_symbol()),
                    1, 6'(d), data, 2, 1);
        expect_line($sformatf("mark %0d plus clean %0d", d, e), line ^ device_error(c, e, random_symbol()),
                    1, 6'(d), data, 1, 1);
      end

    for (int i = 0; i < 2000; i++) begin
      int m, d, e, c;
      m = $urandom_range(0, 35);
      d = $urandom_range(0, 35);
      e = $urandom_range(0, 35);
      c = $urandom_range(0, 1);
      if (d == m || e == m || d == e) continue;
      expect_line("mark plus two", line ^ device_error(c, m, random_symbol()) ^ device_error(c, d, random_symbol()) ^
                  device_error(c, e, random_symbol()), 1, 6'(m), data, 3, 0);
    end

    // device 9 alone in codeword 0, devices 9 and 22 in codeword 1
    expect_line("r8", line ^ device_error(0, 9, 8'h5a) ^ device_error(1, 9, 8'h33) ^ device_error(1, 22, 8'hc1), 0, 0,
                line_data(line ^ device_error(0, 9, 8'h5a) ^ device_error(1, 9, 8'h33) ^ device_error(1, 22, 8'hc1)), 3, 1);

    if (errors == 0) $display("code_tb: 1 passed, 0 failed");
    else $display("code_tb: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end
endmodule
