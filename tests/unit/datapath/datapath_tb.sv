module datapath_tb;

  // bench-side field arithmetic, kept apart from the design's package
  int gf_exp [512];
  int gf_log [256];

  function automatic int gmul(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int gdiv(input int a, input int b);
    if (a == 0) begin
      return 0;
    end
    return gf_exp[(gf_log[a] + 255 - gf_log[b]) % 255];
  endfunction

  function automatic int apow(input int k);
    return gf_exp[((k % 255) + 255) % 255];
  endfunction

  function automatic int device_of(input int symbol);
    return (symbol < 16) ? symbol : symbol + 2;
  endfunction

  typedef int symbols_t [2][36];

  typedef struct {
    int          id;
    logic [511:0] data;
    logic [575:0] received;
    logic        scrub;
    logic        mark_valid;
    int          mark_device;
    logic        orphan;
    logic        closed;
    // expected results per codeword
    int          status [2];
    logic        device_valid [2];
    int          device [2];
    logic        mark_used [2];
    logic [511:0] corrected;
    int          category [2];
  } line_t;

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         core_open = 1'b0;

  logic         enc_valid = 1'b0;
  logic [511:0] enc_data = '0;
  logic [575:0] dfi_wrdata;
  logic         dfi_wrdata_en;

  logic [575:0] dfi_rddata = '0;
  logic         dfi_rddata_valid = 1'b0;
  logic         head_present = 1'b0;
  logic [5:0]   head_index = '0;
  dddc_pkg::mark_entry_t head_mark = '0;
  logic         head_scrub = 1'b0;
  logic         line_pop;
  logic         line_orphan;

  logic                  syn_valid;
  logic [5:0]            syn_index;
  dddc_pkg::mark_entry_t syn_mark;
  logic                  syn_scrub;
  logic [1:0][31:0]      syn_syndrome;
  logic [1:0]            syn_zero;
  logic [7:0]            syn_mark_locator;
  logic [511:0]          syn_data;
  logic                  clean_valid;
  logic [5:0]            clean_index;
  logic [511:0]          clean_data;
  logic                  short_taken = 1'b0;

  logic [1:0][1:0]       solve_outcome;
  logic [1:0]            solve_device_valid;
  logic [1:0][5:0]       solve_device;
  logic [1:0][35:0]      solve_device_mask;
  logic [1:0][7:0]       solve_device_value;
  logic [1:0]            solve_mark_used;
  logic [1:0][7:0]       solve_mark_value;

  logic                  exit_valid;
  logic [5:0]            exit_index;
  logic                  exit_scrub;
  logic [1:0]            exit_status;
  logic                  exit_uncorrectable;
  logic [1:0]            exit_device_valid;
  logic [1:0][5:0]       exit_device;
  logic [1:0]            exit_mark_used;
  dddc_pkg::mark_entry_t exit_mark;
  logic                  exit_short;
  logic                  corr_valid;
  logic [5:0]            corr_index;
  logic [511:0]          corr_data;
  logic [1:0]            corr_status;

  dddc_encoder u_encoder (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .enc_valid(enc_valid),
    .enc_data(enc_data),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_en(dfi_wrdata_en)
  );

  dddc_syndrome u_syndrome (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .scan_en(1'b0),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .head_present(head_present),
    .head_index(head_index),
    .head_mark(head_mark),
    .head_scrub(head_scrub),
    .line_pop(line_pop),
    .line_orphan(line_orphan),
    .syn_valid(syn_valid),
    .syn_index(syn_index),
    .syn_mark(syn_mark),
    .syn_scrub(syn_scrub),
    .syn_syndrome(syn_syndrome),
    .syn_zero(syn_zero),
    .syn_mark_locator(syn_mark_locator),
    .syn_data(syn_data),
    .clean_valid(clean_valid),
    .clean_index(clean_index),
    .clean_data(clean_data)
  );

  dddc_solver #(.LANES(2)) u_solver (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .syn_valid(syn_valid),
    .syn_mark(syn_mark),
    .syn_syndrome(syn_syndrome),
    .syn_zero(syn_zero),
    .syn_mark_locator(syn_mark_locator),
    .solve_outcome(solve_outcome),
    .solve_device_valid(solve_device_valid),
    .solve_device(solve_device),
    .solve_device_mask(solve_device_mask),
    .solve_device_value(solve_device_value),
    .solve_mark_used(solve_mark_used),
    .solve_mark_value(solve_mark_value)
  );

  dddc_correct u_correct (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .syn_valid(syn_valid),
    .syn_index(syn_index),
    .syn_mark(syn_mark),
    .syn_scrub(syn_scrub),
    .syn_data(syn_data),
    .clean_valid(clean_valid),
    .short_taken(short_taken),
    .solve_outcome(solve_outcome),
    .solve_device_valid(solve_device_valid),
    .solve_device(solve_device),
    .solve_device_mask(solve_device_mask),
    .solve_device_value(solve_device_value),
    .solve_mark_used(solve_mark_used),
    .solve_mark_value(solve_mark_value),
    .exit_valid(exit_valid),
    .exit_index(exit_index),
    .exit_scrub(exit_scrub),
    .exit_status(exit_status),
    .exit_uncorrectable(exit_uncorrectable),
    .exit_device_valid(exit_device_valid),
    .exit_device(exit_device),
    .exit_mark_used(exit_mark_used),
    .exit_mark(exit_mark),
    .exit_short(exit_short),
    .corr_valid(corr_valid),
    .corr_index(corr_index),
    .corr_data(corr_data),
    .corr_status(corr_status)
  );

  always #5 clk = ~clk;

  // symbol access on a dfi line
  function automatic symbols_t split(input logic [575:0] line);
    symbols_t result;
    for (int c = 0; c < 2; c++) begin
      for (int d = 0; d < 36; d++) begin
        result[c][d] = int'({line[144 * (2 * c + 1) + 4 * d +: 4], line[144 * (2 * c) + 4 * d +: 4]});
      end
    end
    return result;
  endfunction

  function automatic logic [575:0] join_symbols(input symbols_t symbols);
    logic [575:0] line;
    for (int c = 0; c < 2; c++) begin
      for (int d = 0; d < 36; d++) begin
        logic [7:0] value;
        value = 8'(symbols[c][d]);
        line[144 * (2 * c) + 4 * d +: 4] = value[3:0];
        line[144 * (2 * c + 1) + 4 * d +: 4] = value[7:4];
      end
    end
    return line;
  endfunction

  function automatic logic [511:0] fabric_data(input symbols_t symbols);
    logic [511:0] data;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 32; k++) begin
        data[8 * (32 * c + k) +: 8] = 8'(symbols[c][device_of(k)]);
      end
    end
    return data;
  endfunction

  function automatic int syndrome(input symbols_t symbols, input int c, input int j);
    int sum;
    sum = 0;
    for (int d = 0; d < 36; d++) begin
      sum = sum ^ gmul(symbols[c][d], apow(j * d));
    end
    return sum;
  endfunction

  // decoding rules, literal
  function automatic void reference_decode(inout symbols_t symbols, input int c, input logic mark_valid, input int m,
                                  output int status, output logic device_valid, output int device, output logic mark_used);
    int s [4];
    int t [3];
    int found;
    int count;
    for (int j = 0; j < 4; j++) begin
      s[j] = syndrome(symbols, c, j);
    end
    status = 0;
    device_valid = 1'b0;
    device = 0;
    mark_used = 1'b0;
    if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0) begin
      return;
    end
    if (!mark_valid) begin
      found = -1;
      count = 0;
      for (int d = 0; d < 36; d++) begin
        if (s[0] != 0 && s[1] == gmul(s[0], apow(d)) && s[2] == gmul(s[1], apow(d)) && s[3] == gmul(s[2], apow(d))) begin
          found = d;
          count++;
        end
      end
      if (count > 1) begin
        $error("reference: %0d devices fit", count);
      end
      if (found < 0) begin
        status = 3;
        return;
      end
      symbols[c][found] = symbols[c][found] ^ s[0];
      status = 1;
      device_valid = 1'b1;
      device = found;
      return;
    end
    for (int j = 0; j < 3; j++) begin
      t[j] = s[j + 1] ^ gmul(apow(m), s[j]);
    end
    if (t[0] == 0 && t[1] == 0 && t[2] == 0) begin
      if (m < 36) begin
        symbols[c][m] = symbols[c][m] ^ s[0];
      end
      status = 2;
      mark_used = 1'b1;
      return;
    end
    found = -1;
    count = 0;
    for (int d = 0; d < 36; d++) begin
      if (d != m && t[1] == gmul(t[0], apow(d)) && t[2] == gmul(t[1], apow(d))) begin
        found = d;
        count++;
      end
    end
    if (count > 1) begin
      $error("reference: %0d devices fit with the mark", count);
    end
    if (found < 0) begin
      status = 3;
      return;
    end
    begin
      int error_device;
      int error_mark;
      error_device = gdiv(t[0], apow(found) ^ apow(m));
      error_mark = s[0] ^ error_device;
      symbols[c][found] = symbols[c][found] ^ error_device;
      if (m < 36) begin
        symbols[c][m] = symbols[c][m] ^ error_mark;
      end
      device_valid = 1'b1;
      device = found;
      mark_used = error_mark != 0;
      status = mark_used ? 2 : 1;
    end
  endfunction

  typedef struct {
    logic send;
    logic random;
    int   mark;
    int   category [2];
    int   device [2];
    int   second [2];
  } step_t;

  step_t plan [$];
  step_t step;
  step_t current;
  step_t pending_step [$];

  // error pattern categories
  localparam int CLEAN = 0;
  localparam int SINGLE = 1;
  localparam int PAIR = 2;
  localparam int TRIPLE = 3;
  localparam int MARK_ONLY = 4;
  localparam int MARK_ONE = 5;
  localparam int MARK_TWO = 6;
  localparam int MARK_ONE_ZERO = 7;

  function automatic int nonzero();
    return $urandom_range(255, 1);
  endfunction

  function automatic int other_device(input int a, input int b);
    int d;
    do begin
      d = $urandom_range(35, 0);
    end while (d == a || d == b);
    return d;
  endfunction

  int break_check;
  logic random_phase = 1'b0;

  int passed;
  int failed;
  int counts [8];
  int status_counts [4];
  int short_lines;
  int bubble_lines;
  int orphans;
  int closed_lines;

  function automatic void check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s at %0t", what, $time);
      end
    end
  endfunction

  function automatic line_t make_line(input int id, input logic [575:0] encoded, input logic [511:0] data, input step_t plan_step);
    line_t line;
    symbols_t symbols;
    symbols_t corrected;
    logic mark_valid;
    logic known;
    logic clean_line;
    int m;
    line.id = id;
    line.data = data;
    line.scrub = plan_step.random & ($urandom_range(9, 0) == 0);
    line.orphan = 1'b0;
    line.closed = 1'b0;
    symbols = split(encoded);

    if (plan_step.mark >= 0) begin
      mark_valid = 1'b1;
      m = plan_step.mark;
    end else if (plan_step.mark == -2) begin
      mark_valid = 1'b0;
      m = $urandom_range(35, 0);
    end else begin
      mark_valid = $urandom_range(1, 0) == 1;
      m = $urandom_range(35, 0);
    end
    line.mark_valid = mark_valid;
    line.mark_device = m;
    clean_line = plan_step.random & ($urandom_range(9, 0) < 3);

    for (int c = 0; c < 2; c++) begin
      int category;
      int d1;
      int d2;
      int d3;
      if (plan_step.category[c] >= 0) begin
        category = plan_step.category[c];
      end else if (clean_line) begin
        category = CLEAN;
      end else if (mark_valid) begin
        category = (($urandom_range(4, 0) == 0) ? CLEAN : $urandom_range(7, 4));
      end else begin
        category = $urandom_range(3, 0);
      end
      d1 = (plan_step.device[c] >= 0) ? plan_step.device[c] : other_device(m, -1);
      d2 = (plan_step.second[c] >= 0) ? plan_step.second[c] : other_device(m, d1);
      d3 = other_device(d1, d2);
      line.category[c] = category;
      case (category)
        SINGLE: begin
          symbols[c][d1] ^= nonzero();
        end
        PAIR: begin
          symbols[c][d1] ^= nonzero();
          symbols[c][d2] ^= nonzero();
        end
        TRIPLE: begin
          symbols[c][d1] ^= nonzero();
          symbols[c][d2] ^= nonzero();
          symbols[c][d3] ^= nonzero();
        end
        MARK_ONLY: begin
          symbols[c][m] ^= nonzero();
        end
        MARK_ONE: begin
          symbols[c][m] ^= nonzero();
          symbols[c][d1] ^= nonzero();
        end
        MARK_ONE_ZERO: begin
          symbols[c][d1] ^= nonzero();
        end
        MARK_TWO: begin
          symbols[c][m] ^= $urandom_range(255, 0);
          symbols[c][d1] ^= nonzero();
          symbols[c][d2] ^= nonzero();
        end
        default: begin
        end
      endcase

      // expectations from the injected pattern
      line.device_valid[c] = 1'b0;
      line.device[c] = 0;
      line.mark_used[c] = 1'b0;
      case (category)
        CLEAN: line.status[c] = 0;
        SINGLE: begin
          line.status[c] = 1;
          line.device_valid[c] = 1'b1;
          line.device[c] = d1;
        end
        PAIR: line.status[c] = 3;
        TRIPLE: line.status[c] = -1;
        MARK_ONLY: begin
          line.status[c] = 2;
          line.mark_used[c] = 1'b1;
        end
        MARK_ONE: begin
          line.status[c] = 2;
          line.device_valid[c] = 1'b1;
          line.device[c] = d1;
          line.mark_used[c] = 1'b1;
        end
        MARK_ONE_ZERO: begin
          line.status[c] = 1;
          line.device_valid[c] = 1'b1;
          line.device[c] = d1;
        end
        default: line.status[c] = 3;
      endcase
      counts[category]++;
    end
    line.received = join_symbols(symbols);

    // rule decoder must agree with the injected pattern
    known = line.status[0] >= 0 && line.status[1] >= 0;
    corrected = symbols;
    for (int c = 0; c < 2; c++) begin
      int status;
      logic device_valid;
      int device;
      logic mark_used;
      reference_decode(corrected, c, mark_valid, m, status, device_valid, device, mark_used);
      if (line.status[c] >= 0) begin
        check(status == line.status[c] && device_valid == line.device_valid[c]
              && (!device_valid || device == line.device[c]) && mark_used == line.mark_used[c],
              $sformatf("reference against injection, line %0d codeword %0d category %0d", id, c, line.category[c]));
      end
      line.status[c] = status;
      line.device_valid[c] = device_valid;
      line.device[c] = device;
      line.mark_used[c] = mark_used;
    end
    if (line.status[0] == 3 || line.status[1] == 3) begin
      line.corrected = fabric_data(symbols);
    end else begin
      line.corrected = fabric_data(corrected);
      if (known) begin
        check(line.corrected == data, $sformatf("reference restores line %0d", id));
      end
    end
    return line;
  endfunction

  function automatic int line_status(input line_t line);
    return (line.status[0] > line.status[1]) ? line.status[0] : line.status[1];
  endfunction

  // pipeline bookkeeping
  line_t lines [$];
  int encode_queue [$];
  int syndrome_queue [$];
  int exit_queue [$];
  logic exit_short_expected [$];
  int in_line;
  int corrected_line;
  logic corrected_expected;
  int next_id;
  int sent;
  logic [511:0] pending_data [$];
  logic [575:0] encoded_line;

  // source: encoder output feeds the read path one cycle later
  task automatic cycle(input step_t plan_step);
    @(negedge clk);

    // syn2 and short path
    short_taken = 1'b0;
    if (syn_valid) begin
      line_t line;
      logic clean;
      check(syndrome_queue.size() > 0, "syn2 line expected");
      line = lines[syndrome_queue.pop_front()];
      clean = line.status[0] == 0 && line.status[1] == 0 && !line.scrub;
      check(clean_valid == clean, $sformatf("clean_valid for line %0d", line.id));
      check(syn_index == 6'(line.id), $sformatf("syn_index for line %0d", line.id));
      if (clean_valid) begin
        check(clean_index == 6'(line.id), $sformatf("clean_index for line %0d", line.id));
        check(clean_data == (line.data ^ 512'(break_check)), $sformatf("clean_data for line %0d", line.id));
        short_taken = $urandom_range(3, 0) != 0;
      end
      exit_queue.push_back(line.id);
      exit_short_expected.push_back(clean_valid & short_taken);
    end else begin
      check(!clean_valid, "clean_valid without a line");
    end

    // corrected register
    if (corrected_expected) begin
      line_t line;
      line = lines[corrected_line];
      check(corr_valid == !line.scrub, $sformatf("corr_valid for line %0d", line.id));
      check(corr_index == 6'(line.id), $sformatf("corr_index for line %0d", line.id));
      check(corr_status == 2'(line_status(line)), $sformatf("corr_status for line %0d", line.id));
      check(corr_data == line.corrected, $sformatf("corr_data for line %0d", line.id));
      if (corr_data != line.corrected && failed <= 20) begin
        for (int n = 0; n < 64; n++) begin
          if (corr_data[8 * n +: 8] != line.corrected[8 * n +: 8]) begin
            $display("  byte %0d is %02x, expected %02x", n, corr_data[8 * n +: 8], line.corrected[8 * n +: 8]);
          end
        end
      end
    end else begin
      check(!corr_valid, "corr_valid without a line");
    end
    corrected_expected = 1'b0;

    // exit
    if (exit_valid) begin
      line_t line;
      logic short_line;
      int status;
      check(exit_queue.size() > 0, "exit line expected");
      line = lines[exit_queue.pop_front()];
      short_line = exit_short_expected.pop_front();
      status = line_status(line);
      status_counts[status]++;
      if (short_line) begin
        short_lines++;
      end else if (status == 0) begin
        bubble_lines++;
      end
      check(exit_index == 6'(line.id), $sformatf("exit_index for line %0d", line.id));
      check(exit_short == short_line, $sformatf("exit_short for line %0d", line.id));
      check(exit_scrub == line.scrub, $sformatf("exit_scrub for line %0d", line.id));
      check(exit_status == 2'(status), $sformatf("exit_status for line %0d: %0d, expected %0d", line.id, exit_status, status));
      check(exit_uncorrectable == (status == 3), $sformatf("exit_uncorrectable for line %0d", line.id));
      check(exit_mark.mark_valid == line.mark_valid && exit_mark.mark_device == 6'(line.mark_device)
            && exit_mark.sat0_device == 6'(line.id), $sformatf("exit_mark for line %0d", line.id));
      for (int c = 0; c < 2; c++) begin
        check(exit_device_valid[c] == line.device_valid[c], $sformatf("exit_device_valid for line %0d codeword %0d", line.id, c));
        if (line.device_valid[c]) begin
          check(exit_device[c] == 6'(line.device[c]), $sformatf("exit_device for line %0d codeword %0d", line.id, c));
        end
        check(exit_mark_used[c] == line.mark_used[c], $sformatf("exit_mark_used for line %0d codeword %0d", line.id, c));
      end
      if (!short_line) begin
        corrected_expected = 1'b1;
        corrected_line = line.id;
      end
    end

    // line in the input register and the tracker head
    in_line = -1;
    if (dfi_rddata_valid) begin
      in_line = encode_queue.pop_front();
    end
    if (random_phase) begin
      core_open = $urandom_range(60, 0) != 0;
      if (in_line >= 0) begin
        lines[in_line].closed = !core_open;
        lines[in_line].orphan = $urandom_range(40, 0) == 0;
      end
    end
    head_present = 1'b0;
    head_index = '0;
    head_mark = '0;
    head_scrub = 1'b0;
    if (in_line >= 0) begin
      line_t line;
      line = lines[in_line];
      head_present = !line.orphan;
      head_index = 6'(line.id);
      head_mark.mark_valid = line.mark_valid;
      head_mark.mark_device = 6'(line.mark_device);
      head_mark.sat0_valid = 1'b1;
      head_mark.sat0_device = 6'(line.id);
      head_scrub = line.scrub;
    end

    #1;
    if (in_line >= 0) begin
      line_t line;
      line = lines[in_line];
      check(line_pop == (!line.orphan && !line.closed), $sformatf("line_pop for line %0d", in_line));
      check(line_orphan == (line.orphan && !line.closed), $sformatf("line_orphan for line %0d", in_line));
      if (line_pop) begin
        syndrome_queue.push_back(in_line);
      end
      if (line.orphan) begin
        orphans++;
      end
      if (line.closed) begin
        closed_lines++;
      end
    end else begin
      check(!line_pop && !line_orphan, "no pop without a line");
    end

    // encoder output becomes the next dfi read line
    dfi_rddata_valid = 1'b0;
    if (dfi_wrdata_en) begin
      line_t line;
      symbols_t symbols;
      logic [511:0] data;
      data = pending_data.pop_front();
      symbols = split(dfi_wrdata);
      for (int c = 0; c < 2; c++) begin
        for (int j = 0; j < 4; j++) begin
          check(syndrome(symbols, c, j) == 0, $sformatf("encoder syndrome %0d of codeword %0d", j, c));
        end
      end
      check(fabric_data(symbols) == data, "encoder data placement");
      line = make_line(next_id, dfi_wrdata, data, pending_step.pop_front());
      lines.push_back(line);
      encode_queue.push_back(next_id);
      next_id++;
      dfi_rddata = line.received;
      dfi_rddata_valid = 1'b1;
    end

    enc_valid = plan_step.send;
    if (plan_step.send) begin
      for (int i = 0; i < 16; i++) begin
        enc_data[32 * i +: 32] = $urandom();
      end
      pending_data.push_back(enc_data);
      pending_step.push_back(plan_step);
      sent++;
    end
  endtask

  function automatic step_t idle_step();
    step_t result;
    result.send = 1'b1;
    result.random = 1'b0;
    result.mark = -1;
    result.category = '{-1, -1};
    result.device = '{-1, -1};
    result.second = '{-1, -1};
    return result;
  endfunction

  function automatic void plan_flush();
    step_t result;
    result = idle_step();
    result.send = 1'b0;
    for (int i = 0; i < 16; i++) begin
      plan.push_back(result);
    end
  endfunction

  initial begin
    int x;
    int lines_random;

    x = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x;
      gf_exp[i + 255] = x;
      gf_log[x] = i;
      x = x << 1;
      if ((x & 256) != 0) begin
        x = x ^ 'h11D;
      end
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];

    if (!$value$plusargs("break=%d", break_check)) begin
      break_check = 0;
    end
    if (!$value$plusargs("lines=%d", lines_random)) begin
      lines_random = 4000;
    end
    in_line = -1;
    corrected_expected = 1'b0;

    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    core_open = 1'b1;

    // every single device, both codewords, no mark
    for (int c = 0; c < 2; c++) begin
      for (int d = 0; d < 36; d++) begin
        for (int r = 0; r < 4; r++) begin
          step = idle_step();
          step.mark = -2;
          step.category[c] = SINGLE;
          step.device[c] = d;
          step.category[1 - c] = CLEAN;
          plan.push_back(step);
        end
      end
    end
    plan_flush();

    // every pair, no mark
    for (int d1 = 0; d1 < 36; d1++) begin
      for (int d2 = d1 + 1; d2 < 36; d2++) begin
        step = idle_step();
        step.mark = -2;
        step.category = '{PAIR, PAIR};
        step.device = '{d1, d2};
        step.second = '{d2, d1};
        plan.push_back(step);
      end
    end
    plan_flush();

    // every mark with every other device
    for (int m = 0; m < 36; m++) begin
      for (int d = 0; d < 36; d++) begin
        if (d != m) begin
          step = idle_step();
          step.mark = m;
          step.category = '{MARK_ONE, MARK_ONE_ZERO};
          step.device = '{d, d};
          plan.push_back(step);
          step.category = '{MARK_ONLY, MARK_TWO};
          step.device = '{-1, d};
          plan.push_back(step);
        end
      end
    end
    plan_flush();

    // random mix with gaps, scrub lines, orphans and closed cycles
    for (int i = 0; i < lines_random; i++) begin
      step = idle_step();
      step.send = $urandom_range(7, 0) != 0;
      step.random = 1'b1;
      plan.push_back(step);
    end
    plan_flush();

    // one call site keeps the verilated bench small
    while (plan.size() > 0) begin
      current = plan.pop_front();
      random_phase = current.random;
      if (!random_phase) begin
        core_open = 1'b1;
      end
      cycle(current);
    end

    check(exit_queue.size() == 0 && syndrome_queue.size() == 0, "every line left");

    $display("lines %0d, categories clean %0d single %0d pair %0d triple %0d mark %0d mark+1 %0d mark+2 %0d mark+1 (mark value 0) %0d",
             next_id, counts[CLEAN], counts[SINGLE], counts[PAIR], counts[TRIPLE], counts[MARK_ONLY], counts[MARK_ONE],
             counts[MARK_TWO], counts[MARK_ONE_ZERO]);
    $display("line status clean %0d corrected %0d corrected with mark %0d uncorrectable %0d, short path %0d, clean bubbles %0d, orphans %0d, closed %0d",
             status_counts[0], status_counts[1], status_counts[2], status_counts[3], short_lines, bubble_lines, orphans, closed_lines);
    $display("checks: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "datapath unit test failed");
    end
    $finish;
  end

endmodule
