module dddc_registers (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         core_open,
  input  logic         scan_en,
  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic         reg_error,
  output logic [31:0]  reg_rdata,
  output logic         ctrl_writeback_en,
  output logic         ctrl_scrub_en,
  output logic         ctrl_auto_mark_en,
  output logic [2:0]   mark_threshold,
  output logic [33:0]  scrub_start,
  output logic [33:0]  scrub_end,
  output logic [15:0]  scrub_interval,
  output logic         irq_ce_level,
  output logic         irq_ue_level,
  input  logic         line_corrected,
  input  logic         line_uncorrectable,
  input  logic         line_scrub_done,
  input  logic         line_writeback,
  input  logic         line_writeback_drop,
  input  logic         line_orphan,
  input  logic [5:0]   cancel_increment,
  input  logic [1:0]   event_drop_increment,
  input  logic [1:0]   event_merge_increment,
  input  logic         log_drop,
  output logic         mark_cmd_valid,
  output logic         mark_cmd_write,
  output logic [7:0]   mark_cmd_index,
  output logic [31:0]  mark_cmd_data,
  input  logic         mark_cmd_ready,
  input  logic         mark_read_valid,
  input  logic [31:0]  mark_read_data,
  output logic         count_cmd_valid,
  output logic         count_cmd_read,
  output logic         count_cmd_clear,
  output logic [7:0]   count_cmd_index,
  input  logic         count_cmd_ready,
  input  logic         count_read_valid,
  input  logic [127:0] count_read_data,
  output logic         log_pop_valid,
  input  logic         log_pop_done,
  input  logic [63:0]  log_pop_data,
  input  logic [7:0]   log_count
);

  localparam int COUNTERS = 9;
  localparam logic [31:0] ID_VALUE = 32'hDDDC_0001;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_MARK_THRESHOLD = 10'h004;
  localparam logic [9:0] ADDR_SCRUB_START_LO = 10'h005;
  localparam logic [9:0] ADDR_SCRUB_START_HI = 10'h006;
  localparam logic [9:0] ADDR_SCRUB_END_LO = 10'h007;
  localparam logic [9:0] ADDR_SCRUB_END_HI = 10'h008;
  localparam logic [9:0] ADDR_SCRUB_INTERVAL = 10'h009;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h00A;
  localparam logic [9:0] ADDR_COUNTER_LAST = 10'h012;
  localparam logic [9:0] ADDR_MARK_INDEX = 10'h014;
  localparam logic [9:0] ADDR_MARK_DATA = 10'h015;
  localparam logic [9:0] ADDR_MARK_CMD = 10'h016;
  localparam logic [9:0] ADDR_COUNT_INDEX = 10'h018;
  localparam logic [9:0] ADDR_COUNT_CMD = 10'h019;
  localparam logic [9:0] ADDR_COUNT_DATA_FIRST = 10'h01A;
  localparam logic [9:0] ADDR_COUNT_DATA_LAST = 10'h01D;
  localparam logic [9:0] ADDR_LOG_LO = 10'h020;
  localparam logic [9:0] ADDR_LOG_HI = 10'h021;
  localparam logic [9:0] ADDR_LOG_COUNT = 10'h022;

  logic serving;
  logic active;
  logic [9:0] word;
  logic [1:0] count_data_offset;
  logic mapped;
  logic finish;
  logic write_now;
  logic [31:0] read_value;
  logic ctrl_irq_ce_en;
  logic ctrl_irq_ue_en;
  logic [2:0] irq_status;
  logic [31:0] counter [COUNTERS];
  logic [5:0] counter_increment [COUNTERS];
  logic [7:0] mark_index;
  logic [31:0] mark_data;
  logic mark_pending;
  logic mark_reading;
  logic mark_busy;
  logic [7:0] count_index;
  logic [127:0] count_data;
  logic count_pending;
  logic count_reading;
  logic count_busy;
  logic [31:0] log_hi;
  logic config_enable;
  logic config_clk;

  // request decode
  assign active = reg_request | serving;
  assign word = reg_addr[11:2];
  assign count_data_offset = 2'(word - ADDR_COUNT_DATA_FIRST);

  always_comb begin
    mapped = 1'b0;
    if (reg_addr[1:0] == 2'b00) begin
      if (word <= ADDR_COUNTER_LAST) begin
        mapped = 1'b1;
      end
      if (word == ADDR_MARK_INDEX || word == ADDR_MARK_DATA || word == ADDR_MARK_CMD) begin
        mapped = 1'b1;
      end
      if (word >= ADDR_COUNT_INDEX && word <= ADDR_COUNT_DATA_LAST) begin
        mapped = 1'b1;
      end
      if (word >= ADDR_LOG_LO && word <= ADDR_LOG_COUNT) begin
        mapped = 1'b1;
      end
    end
  end

  // table registers wait while their command is in flight, so a command always sees the
  // index and data that were written before it.
  always_comb begin
    finish = 1'b1;
    if (mapped && reg_write) begin
      if (word == ADDR_MARK_INDEX || word == ADDR_MARK_DATA || word == ADDR_MARK_CMD) begin
        finish = !mark_busy;
      end
      if (word == ADDR_COUNT_INDEX || word == ADDR_COUNT_CMD) begin
        finish = !count_busy;
      end
    end
    if (mapped && !reg_write && word == ADDR_LOG_LO) begin
      finish = log_pop_done;
    end
  end

  assign write_now = active && finish && mapped && reg_write;
  assign log_pop_valid = active && mapped && !reg_write && word == ADDR_LOG_LO;

  // read data
  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {27'd0, ctrl_irq_ue_en, ctrl_irq_ce_en, ctrl_auto_mark_en, ctrl_scrub_en, ctrl_writeback_en};
      ADDR_STATUS: read_value = {31'd0, core_open};
      ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
      ADDR_MARK_THRESHOLD: read_value = {29'd0, mark_threshold};
      ADDR_SCRUB_START_LO: read_value = scrub_start[31:0];
      ADDR_SCRUB_START_HI: read_value = {30'd0, scrub_start[33:32]};
      ADDR_SCRUB_END_LO: read_value = scrub_end[31:0];
      ADDR_SCRUB_END_HI: read_value = {30'd0, scrub_end[33:32]};
      ADDR_SCRUB_INTERVAL: read_value = {16'd0, scrub_interval};
      ADDR_MARK_INDEX: read_value = {24'd0, mark_index};
      ADDR_MARK_DATA: read_value = mark_data;
      ADDR_MARK_CMD: read_value = {31'd0, mark_busy};
      ADDR_COUNT_INDEX: read_value = {24'd0, count_index};
      ADDR_COUNT_CMD: read_value = {31'd0, count_busy};
      ADDR_LOG_LO: read_value = log_pop_data[31:0];
      ADDR_LOG_HI: read_value = log_hi;
      ADDR_LOG_COUNT: read_value = {24'd0, log_count};
      default: read_value = '0;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (word == ADDR_COUNTER_FIRST + 10'(i)) begin
        read_value = counter[i];
      end
    end
    if (word >= ADDR_COUNT_DATA_FIRST && word <= ADDR_COUNT_DATA_LAST) begin
      read_value = count_data[32 * count_data_offset +: 32];
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      serving <= 1'b0;
      reg_done <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      serving <= active && !finish;
      reg_done <= active && finish;
      reg_error <= active && finish && !mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (active && finish) begin
      reg_rdata <= mapped && !reg_write ? read_value : 32'd0;
    end
  end

  // settings
  assign config_enable = write_now || !core_rst_n;

  dddc_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_enable),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      ctrl_writeback_en <= 1'b1;
      ctrl_scrub_en <= 1'b0;
      ctrl_auto_mark_en <= 1'b1;
      ctrl_irq_ce_en <= 1'b0;
      ctrl_irq_ue_en <= 1'b1;
      mark_threshold <= 3'd4;
      scrub_start <= '0;
      scrub_end <= '0;
      scrub_interval <= 16'd1024;
      mark_index <= '0;
      count_index <= '0;
    end else begin
      case (word)
        ADDR_CTRL: begin
          ctrl_writeback_en <= reg_wdata[0];
          ctrl_scrub_en <= reg_wdata[1];
          ctrl_auto_mark_en <= reg_wdata[2];
          ctrl_irq_ce_en <= reg_wdata[3];
          ctrl_irq_ue_en <= reg_wdata[4];
        end
        ADDR_MARK_THRESHOLD: mark_threshold <= reg_wdata[2:0];
        ADDR_SCRUB_START_LO: scrub_start[31:0] <= reg_wdata;
        ADDR_SCRUB_START_HI: scrub_start[33:32] <= reg_wdata[1:0];
        ADDR_SCRUB_END_LO: scrub_end[31:0] <= reg_wdata;
        ADDR_SCRUB_END_HI: scrub_end[33:32] <= reg_wdata[1:0];
        ADDR_SCRUB_INTERVAL: scrub_interval <= reg_wdata[15:0];
        ADDR_MARK_INDEX: mark_index <= reg_wdata[7:0];
        ADDR_COUNT_INDEX: count_index <= reg_wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // interrupt status, set wins over clear
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      irq_status <= '0;
      irq_ce_level <= 1'b0;
      irq_ue_level <= 1'b0;
    end else begin
      if (write_now && word == ADDR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~reg_wdata[2:0]) | {line_orphan, line_uncorrectable, line_corrected};
      end else begin
        irq_status <= irq_status | {line_orphan, line_uncorrectable, line_corrected};
      end
      irq_ce_level <= irq_status[0] && ctrl_irq_ce_en;
      irq_ue_level <= (irq_status[1] || irq_status[2]) && ctrl_irq_ue_en;
    end
  end

  // statistics counters, clear wins over count
  assign counter_increment[0] = {5'd0, line_corrected};
  assign counter_increment[1] = {5'd0, line_uncorrectable};
  assign counter_increment[2] = {5'd0, line_writeback};
  assign counter_increment[3] = {5'd0, line_writeback_drop};
  assign counter_increment[4] = cancel_increment;
  assign counter_increment[5] = {4'd0, event_drop_increment};
  assign counter_increment[6] = {4'd0, event_merge_increment};
  assign counter_increment[7] = {5'd0, log_drop};
  assign counter_increment[8] = {5'd0, line_scrub_done};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [32:0] sum;

    assign sum = {1'b0, counter[i]} + {27'd0, counter_increment[i]};

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        counter[i] <= '0;
      end else if (write_now && word == ADDR_COUNTER_FIRST + 10'(i)) begin
        counter[i] <= '0;
      end else if (sum[32]) begin
        counter[i] <= '1;
      end else begin
        counter[i] <= sum[31:0];
      end
    end
  end

  // mark table command
  assign mark_busy = mark_pending || mark_reading;
  assign mark_cmd_valid = mark_pending;
  assign mark_cmd_index = mark_index;
  assign mark_cmd_data = mark_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mark_pending <= 1'b0;
      mark_reading <= 1'b0;
      mark_cmd_write <= 1'b0;
      mark_data <= '0;
    end else begin
      if (write_now && word == ADDR_MARK_CMD && reg_wdata[1:0] != 2'b00) begin
        mark_pending <= 1'b1;
        mark_cmd_write <= reg_wdata[0];
      end else if (mark_cmd_ready) begin
        mark_pending <= 1'b0;
      end
      if (mark_cmd_valid && mark_cmd_ready && !mark_cmd_write) begin
        mark_reading <= 1'b1;
      end else if (mark_read_valid) begin
        mark_reading <= 1'b0;
      end
      if (write_now && word == ADDR_MARK_DATA) begin
        mark_data <= reg_wdata;
      end else if (mark_reading && mark_read_valid) begin
        mark_data <= mark_read_data;
      end
    end
  end

  // count table command
  assign count_busy = count_pending || count_reading;
  assign count_cmd_valid = count_pending;
  assign count_cmd_index = count_index;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_pending <= 1'b0;
      count_reading <= 1'b0;
      count_cmd_read <= 1'b0;
      count_cmd_clear <= 1'b0;
      count_data <= '0;
    end else begin
      if (write_now && word == ADDR_COUNT_CMD && reg_wdata[1:0] != 2'b00) begin
        count_pending <= 1'b1;
        count_cmd_read <= reg_wdata[0];
        count_cmd_clear <= reg_wdata[1];
      end else if (count_cmd_ready) begin
        count_pending <= 1'b0;
      end
      if (count_cmd_valid && count_cmd_ready && count_cmd_read) begin
        count_reading <= 1'b1;
      end else if (count_read_valid) begin
        count_reading <= 1'b0;
      end
      if (count_reading && count_read_valid) begin
        count_data <= count_read_data;
      end
    end
  end

  // error log, the high word is latched by the pop
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      log_hi <= '0;
    end else if (log_pop_valid && log_pop_done) begin
      log_hi <= log_pop_data[63:32];
    end
  end

endmodule
