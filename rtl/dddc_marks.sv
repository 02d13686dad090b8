module dddc_marks
  import dddc_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  output logic              core_open,
  input  logic              lookup_valid,
  input  logic [7:0]        lookup_rank_bank,
  output mark_entry_t       lookup_mark,
  output logic              mark_write_pending,
  input  logic              exit_valid,
  input  logic              exit_short,
  input  logic              exit_scrub,
  input  logic [1:0]        exit_status,
  input  logic [1:0]        exit_device_valid,
  input  logic [1:0][5:0]   exit_device,
  input  mark_entry_t       exit_mark,
  input  logic [33:0]       exit_addr,
  input  logic [7:0]        exit_rank_bank,
  input  logic              exit_stale,
  input  logic              wb_request,
  input  logic              wb_slot_valid,
  input  logic              auto_mark_en,
  input  logic [2:0]        mark_threshold,
  input  logic              mark_cmd_valid,
  input  logic              mark_cmd_write,
  input  logic [7:0]        mark_cmd_index,
  input  logic [31:0]       mark_cmd_data,
  output logic              mark_cmd_ready,
  output logic              mark_read_valid,
  output logic [31:0]       mark_read_data,
  input  logic              count_cmd_valid,
  input  logic              count_cmd_read,
  input  logic              count_cmd_clear,
  input  logic [7:0]        count_cmd_index,
  output logic              count_cmd_ready,
  output logic              count_read_valid,
  output logic [127:0]      count_read_data,
  input  logic              log_pop_valid,
  output logic              log_pop_done,
  output logic [63:0]       log_pop_data,
  output logic [7:0]        log_count,
  output logic              line_corrected,
  output logic              line_uncorrectable,
  output logic              line_scrub_done,
  output logic              line_writeback,
  output logic              line_writeback_drop,
  output logic [1:0]        event_drop_increment,
  output logic [1:0]        event_merge_increment,
  output logic              log_drop
);

  localparam int EVENT_DEPTH = 8;
  localparam int LOG_DEPTH = 128;
  localparam logic [5:0] NO_DEVICE = 6'd63;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_COUNT_DATA,
    ENGINE_MARK_READ,
    ENGINE_MARK_DATA,
    ENGINE_MARK_PUSH
  } engine_state_t;

  logic clearing;
  logic [7:0] clear_index;
  logic clear_write;

  logic mark_ce;
  logic mark_we;
  logic [7:0] mark_addr;
  logic [31:0] mark_wdata;
  logic [31:0] mark_rdata;
  logic count_ce;
  logic count_we;
  logic [7:0] count_addr;
  logic [127:0] count_wdata;
  logic [127:0] count_rdata;
  logic log_ce;
  logic log_we;
  logic [6:0] log_addr;
  logic [63:0] log_wdata;
  logic [63:0] log_rdata;

  logic exit_valid_q;
  logic exit_short_q;
  logic exit_scrub_q;
  logic [1:0] exit_status_q;
  logic [1:0] exit_device_valid_q;
  logic [1:0][5:0] exit_device_q;
  logic [5:0] exit_marked_device_q;
  logic [33:0] exit_addr_q;
  logic [7:0] exit_rank_bank_q;
  logic exit_stale_q;
  logic wb_request_q;
  logic wb_slot_valid_q;

  logic [3:0] event_count;
  logic [7:0] event_rank_bank [EVENT_DEPTH];
  logic [5:0] event_device [EVENT_DEPTH];
  logic [3:0] event_count_next;
  logic [7:0] event_rank_bank_next [EVENT_DEPTH];
  logic [5:0] event_device_next [EVENT_DEPTH];
  logic [1:0] new_event_valid;
  logic [1:0] event_drop_now;
  logic [1:0] event_merge_now;
  logic event_merged;
  logic event_pop;

  engine_state_t engine_state;
  logic engine_apb;
  logic [7:0] engine_index;
  logic [5:0] engine_device;
  logic engine_need_mark;
  logic engine_need_saturate;
  logic engine_count_clear;
  logic [31:0] engine_mark_value;
  logic [2:0] old_count;
  logic [2:0] new_count;
  logic [127:0] updated_count;
  mark_entry_t current_mark;
  mark_entry_t modified_mark;
  logic saturate_listed;

  logic lookup_take;
  logic engine_read;
  logic retire;
  logic [7:0] read_index;
  logic bypass_hit;
  logic [31:0] bypass_data;
  logic bypass_hit_q;
  logic [31:0] bypass_data_q;
  logic push_request;
  logic push_ready;

  logic [1:0] buffer_valid;
  logic [7:0] buffer_index [2];
  logic [31:0] buffer_data [2];
  logic [1:0] buffer_valid_next;
  logic [7:0] buffer_index_next [2];
  logic [31:0] buffer_data_next [2];

  logic [6:0] log_write_pointer;
  logic [6:0] log_read_pointer;
  logic log_append;
  logic log_full;
  logic log_pop_issue;
  logic log_pop_empty;
  logic [5:0] log_first_device;

  // table clear after reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      core_open <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255) begin
        clearing <= 1'b0;
        core_open <= 1'b1;
      end
    end
  end

  assign clear_write = clearing && core_rst_n;

  // datapath exit
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      exit_valid_q <= 1'b0;
      wb_request_q <= 1'b0;
    end else begin
      exit_valid_q <= exit_valid && core_open;
      wb_request_q <= wb_request && exit_valid && core_open;
    end
  end

  always_ff @(posedge clk) begin
    exit_short_q <= exit_short;
    exit_scrub_q <= exit_scrub;
    exit_status_q <= exit_status;
    exit_device_valid_q <= exit_device_valid;
    exit_device_q <= exit_device;
    exit_marked_device_q <= exit_mark.mark_valid ? exit_mark.mark_device : NO_DEVICE;
    exit_addr_q <= exit_addr;
    exit_rank_bank_q <= exit_rank_bank;
    exit_stale_q <= exit_stale;
    wb_slot_valid_q <= wb_slot_valid;
  end

  assign line_corrected = exit_valid_q && (exit_status_q == STATUS_CORRECTED || exit_status_q == STATUS_CORRECTED_MARK);
  assign line_uncorrectable = exit_valid_q && exit_status_q == STATUS_UNCORRECTABLE;
  assign line_scrub_done = exit_valid_q && exit_scrub_q && !exit_short_q;
  assign line_writeback = wb_request_q && wb_slot_valid_q;
  assign line_writeback_drop = wb_request_q && !wb_slot_valid_q;

  // event queue
  // an event equal to one still queued is absorbed, so a device seen in both codewords
  // or on repeated reads of one line counts once while it waits
  assign new_event_valid[0] = exit_valid_q && !exit_short_q && exit_device_valid_q[0];
  assign new_event_valid[1] = exit_valid_q && !exit_short_q && exit_device_valid_q[1];

  always_comb begin
    event_count_next = event_count;
    event_drop_now = '0;
    event_merge_now = '0;
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      event_rank_bank_next[i] = event_rank_bank[i];
      event_device_next[i] = event_device[i];
    end

    if (event_pop) begin
      for (int i = 0; i < EVENT_DEPTH - 1; i++) begin
        event_rank_bank_next[i] = event_rank_bank[i + 1];
        event_device_next[i] = event_device[i + 1];
      end
      event_count_next = event_count - 4'd1;
    end

    for (int c = 0; c < 2; c++) begin
      event_merged = 1'b0;
      if (new_event_valid[c]) begin
        for (int i = 0; i < EVENT_DEPTH; i++) begin
          if (4'(i) < event_count_next && event_rank_bank_next[i] == exit_rank_bank_q && event_device_next[i] == exit_device_q[c]) begin
            event_merged = 1'b1;
          end
        end
        if (event_merged) begin
          event_merge_now = event_merge_now + 2'd1;
        end else if (event_count_next < 4'(EVENT_DEPTH)) begin
          event_rank_bank_next[event_count_next[2:0]] = exit_rank_bank_q;
          event_device_next[event_count_next[2:0]] = exit_device_q[c];
          event_count_next = event_count_next + 4'd1;
        end else begin
          event_drop_now = event_drop_now + 2'd1;
        end
      end
    end
  end

  // statistics leave through registers to keep the queue compare off the counter adders
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_count <= '0;
      event_drop_increment <= '0;
      event_merge_increment <= '0;
    end else begin
      event_count <= event_count_next;
      event_drop_increment <= event_drop_now;
      event_merge_increment <= event_merge_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      event_rank_bank[i] <= event_rank_bank_next[i];
      event_device[i] <= event_device_next[i];
    end
  end

  // table engine
  // one operation at a time, register commands first. A count update takes two cycles
  // and a mark update three or more, so events are served at most one every two cycles.
  assign mark_cmd_ready = engine_state == ENGINE_IDLE && core_open && mark_cmd_valid;
  assign count_cmd_ready = engine_state == ENGINE_IDLE && core_open && !mark_cmd_valid && count_cmd_valid;
  assign event_pop = engine_state == ENGINE_IDLE && core_open && !mark_cmd_valid && !count_cmd_valid && event_count != 4'd0;

  always_comb begin
    old_count = 3'd0;
    for (int d = 0; d < 36; d++) begin
      if (engine_device == 6'(d)) begin
        old_count = count_rdata[3 * d +: 3];
      end
    end
  end

  assign new_count = old_count == 3'd7 ? 3'd7 : old_count + 3'd1;

  always_comb begin
    updated_count = count_rdata;
    for (int d = 0; d < 36; d++) begin
      if (engine_device == 6'(d)) begin
        updated_count[3 * d +: 3] = new_count;
      end
    end
    if (count_rdata[127:108] != 20'hFFFFF) begin
      updated_count[127:108] = count_rdata[127:108] + 20'd1;
    end
  end

  assign current_mark = mark_entry_t'(lookup_mark);

  always_comb begin
    modified_mark = current_mark;
    modified_mark.unused = '0;
    saturate_listed = (current_mark.sat0_valid && current_mark.sat0_device == engine_device)
                   || (current_mark.sat1_valid && current_mark.sat1_device == engine_device)
                   || (current_mark.sat2_valid && current_mark.sat2_device == engine_device);
    if (engine_need_mark && !current_mark.mark_valid) begin
      modified_mark.mark_valid = 1'b1;
      modified_mark.mark_device = engine_device;
    end
    if (engine_need_saturate && !saturate_listed) begin
      if (!current_mark.sat0_valid) begin
        modified_mark.sat0_valid = 1'b1;
        modified_mark.sat0_device = engine_device;
      end else if (!current_mark.sat1_valid) begin
        modified_mark.sat1_valid = 1'b1;
        modified_mark.sat1_device = engine_device;
      end else if (!current_mark.sat2_valid) begin
        modified_mark.sat2_valid = 1'b1;
        modified_mark.sat2_device = engine_device;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_apb <= 1'b0;
      engine_need_mark <= 1'b0;
      engine_need_saturate <= 1'b0;
      engine_count_clear <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (mark_cmd_ready) begin
            engine_apb <= 1'b1;
            engine_state <= mark_cmd_write ? ENGINE_MARK_PUSH : ENGINE_MARK_READ;
          end else if (count_cmd_ready) begin
            engine_apb <= 1'b1;
            engine_count_clear <= count_cmd_clear;
            if (count_cmd_read) begin
              engine_state <= ENGINE_COUNT_DATA;
            end
          end else if (event_pop) begin
            engine_apb <= 1'b0;
            engine_state <= ENGINE_COUNT_DATA;
          end
        end
        ENGINE_COUNT_DATA: begin
          if (!engine_apb && auto_mark_en && new_count >= mark_threshold) begin
            engine_need_mark <= 1'b1;
          end else begin
            engine_need_mark <= 1'b0;
          end
          engine_need_saturate <= !engine_apb && old_count == 3'd6;
          if (!engine_apb && ((auto_mark_en && new_count >= mark_threshold) || old_count == 3'd6)) begin
            engine_state <= ENGINE_MARK_READ;
          end else begin
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_MARK_READ: begin
          if (engine_read) begin
            engine_state <= ENGINE_MARK_DATA;
          end
        end
        ENGINE_MARK_DATA: begin
          if (engine_apb || modified_mark == current_mark) begin
            engine_state <= ENGINE_IDLE;
          end else begin
            engine_state <= ENGINE_MARK_PUSH;
          end
        end
        default: begin
          if (push_ready) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mark_cmd_ready) begin
      engine_index <= mark_cmd_index;
      engine_mark_value <= mark_cmd_data;
    end else if (count_cmd_ready) begin
      engine_index <= count_cmd_index;
    end else if (event_pop) begin
      engine_index <= event_rank_bank[0];
      engine_device <= event_device[0];
    end else if (engine_state == ENGINE_MARK_DATA) begin
      engine_mark_value <= modified_mark;
    end
  end

  assign mark_read_valid = engine_state == ENGINE_MARK_DATA && engine_apb;
  assign mark_read_data = lookup_mark;
  assign count_read_valid = engine_state == ENGINE_COUNT_DATA && engine_apb;
  assign count_read_data = count_rdata;

  // count table port
  always_comb begin
    count_ce = 1'b0;
    count_we = 1'b0;
    count_addr = engine_index;
    count_wdata = '0;
    if (clear_write) begin
      count_ce = 1'b1;
      count_we = 1'b1;
      count_addr = clear_index;
    end else if (count_cmd_ready) begin
      count_ce = 1'b1;
      count_we = !count_cmd_read;
      count_addr = count_cmd_index;
    end else if (event_pop) begin
      count_ce = 1'b1;
      count_addr = event_rank_bank[0];
    end else if (engine_state == ENGINE_COUNT_DATA) begin
      if (!engine_apb) begin
        count_ce = 1'b1;
        count_we = 1'b1;
        count_wdata = updated_count;
      end else if (engine_count_clear) begin
        count_ce = 1'b1;
        count_we = 1'b1;
      end
    end
  end

  dddc_sram_256x128 u_count_table (
    .clk(clk),
    .scan_en(scan_en),
    .ce(count_ce),
    .we(count_we),
    .addr(count_addr),
    .wdata(count_wdata),
    .rdata(count_rdata)
  );

  // mark table port, lookups first
  assign lookup_take = lookup_valid && core_open;
  assign engine_read = engine_state == ENGINE_MARK_READ && !lookup_take;
  assign retire = buffer_valid[0] && !clear_write && !lookup_take && !engine_read;
  assign read_index = lookup_take ? lookup_rank_bank : engine_index;
  assign push_request = engine_state == ENGINE_MARK_PUSH;
  assign mark_write_pending = buffer_valid[0] || push_request;

  always_comb begin
    mark_ce = 1'b0;
    mark_we = 1'b0;
    mark_addr = read_index;
    mark_wdata = '0;
    if (clear_write) begin
      mark_ce = 1'b1;
      mark_we = 1'b1;
      mark_addr = clear_index;
    end else if (lookup_take || engine_read) begin
      mark_ce = 1'b1;
    end else if (retire) begin
      mark_ce = 1'b1;
      mark_we = 1'b1;
      mark_addr = buffer_index[0];
      mark_wdata = buffer_data[0];
    end
  end

  dddc_sram_256x32 u_mark_table (
    .clk(clk),
    .scan_en(scan_en),
    .ce(mark_ce),
    .we(mark_we),
    .addr(mark_addr),
    .wdata(mark_wdata),
    .rdata(mark_rdata)
  );

  // write buffer, one entry per index
  always_comb begin
    buffer_valid_next = buffer_valid;
    buffer_index_next[0] = buffer_index[0];
    buffer_index_next[1] = buffer_index[1];
    buffer_data_next[0] = buffer_data[0];
    buffer_data_next[1] = buffer_data[1];

    if (retire) begin
      buffer_valid_next = {1'b0, buffer_valid[1]};
      buffer_index_next[0] = buffer_index[1];
      buffer_data_next[0] = buffer_data[1];
    end

    push_ready = 1'b0;
    if (push_request) begin
      if (buffer_valid_next[0] && buffer_index_next[0] == engine_index) begin
        push_ready = 1'b1;
        buffer_data_next[0] = engine_mark_value;
      end else if (buffer_valid_next[1] && buffer_index_next[1] == engine_index) begin
        push_ready = 1'b1;
        buffer_data_next[1] = engine_mark_value;
      end else if (!buffer_valid_next[0]) begin
        push_ready = 1'b1;
        buffer_valid_next[0] = 1'b1;
        buffer_index_next[0] = engine_index;
        buffer_data_next[0] = engine_mark_value;
      end else if (!buffer_valid_next[1]) begin
        push_ready = 1'b1;
        buffer_valid_next[1] = 1'b1;
        buffer_index_next[1] = engine_index;
        buffer_data_next[1] = engine_mark_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    buffer_index[0] <= buffer_index_next[0];
    buffer_index[1] <= buffer_index_next[1];
    buffer_data[0] <= buffer_data_next[0];
    buffer_data[1] <= buffer_data_next[1];
  end

  // Lookup bypass. A write that waits in the engine for a buffer entry is newer than both entries,
  // so lookups take it too, or a read issued after MARK_CMD has finished could miss it.
  always_comb begin
    bypass_hit = 1'b0;
    bypass_data = buffer_data[0];
    if (buffer_valid[0] && buffer_index[0] == read_index) begin
      bypass_hit = 1'b1;
      bypass_data = buffer_data[0];
    end
    if (buffer_valid[1] && buffer_index[1] == read_index) begin
      bypass_hit = 1'b1;
      bypass_data = buffer_data[1];
    end
    if (push_request && engine_index == read_index) begin
      bypass_hit = 1'b1;
      bypass_data = engine_mark_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bypass_hit_q <= 1'b0;
    end else begin
      bypass_hit_q <= bypass_hit && (lookup_take || engine_read);
    end
  end

  always_ff @(posedge clk) begin
    bypass_data_q <= bypass_data;
  end

  assign lookup_mark = bypass_hit_q ? mark_entry_t'(bypass_data_q) : mark_entry_t'(mark_rdata);

  // error log
  assign log_full = log_count == 8'(LOG_DEPTH);
  assign log_append = exit_valid_q && exit_status_q != STATUS_CLEAN && !log_full;
  assign log_drop = exit_valid_q && exit_status_q != STATUS_CLEAN && log_full;
  assign log_pop_issue = log_pop_valid && !log_pop_done && !log_append;

  always_comb begin
    log_first_device = NO_DEVICE;
    if (exit_device_valid_q[1]) begin
      log_first_device = exit_device_q[1];
    end
    if (exit_device_valid_q[0]) begin
      log_first_device = exit_device_q[0];
    end
  end

  assign log_wdata = {5'd0, exit_stale_q, line_writeback_drop, exit_scrub_q, exit_status_q,
                      exit_marked_device_q,
                      log_first_device, exit_rank_bank_q, exit_addr_q};

  always_comb begin
    log_ce = 1'b0;
    log_we = 1'b0;
    log_addr = log_read_pointer;
    if (log_append) begin
      log_ce = 1'b1;
      log_we = 1'b1;
      log_addr = log_write_pointer;
    end else if (log_pop_issue && log_count != 8'd0) begin
      log_ce = 1'b1;
    end
  end

  dddc_sram_128x64 u_error_log (
    .clk(clk),
    .scan_en(scan_en),
    .ce(log_ce),
    .we(log_we),
    .addr(log_addr),
    .wdata(log_wdata),
    .rdata(log_rdata)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      log_write_pointer <= '0;
      log_read_pointer <= '0;
      log_count <= '0;
      log_pop_done <= 1'b0;
      log_pop_empty <= 1'b0;
    end else begin
      log_pop_done <= log_pop_issue;
      log_pop_empty <= log_count == 8'd0;
      if (log_append) begin
        log_write_pointer <= log_write_pointer + 7'd1;
        log_count <= log_count + 8'd1;
      end else if (log_pop_issue && log_count != 8'd0) begin
        log_read_pointer <= log_read_pointer + 7'd1;
        log_count <= log_count - 8'd1;
      end
    end
  end

  assign log_pop_data = log_pop_empty ? 64'd0 : log_rdata;

endmodule
