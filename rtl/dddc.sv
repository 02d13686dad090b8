module dddc #(
  parameter int SOLVER_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  input  logic [575:0] dfi_rddata,
  input  logic         dfi_rddata_valid,
  output logic [575:0] dfi_wrdata,
  output logic         dfi_wrdata_en,

  input  logic         fab_wr_valid,
  output logic         fab_wr_ready,
  input  logic [33:0]  fab_wr_addr,
  input  logic [7:0]   fab_wr_tag,
  input  logic [511:0] fab_wr_data,

  output logic         fab_rd_valid,
  input  logic         fab_rd_ready,
  output logic [33:0]  fab_rd_addr,
  output logic [7:0]   fab_rd_tag,
  output logic [511:0] fab_rd_data,
  output logic [1:0]   fab_rd_status,

  input  logic         cmd_rd_valid,
  input  logic [33:0]  cmd_rd_addr,
  input  logic [7:0]   cmd_rd_rank_bank,
  input  logic [7:0]   cmd_rd_tag,
  input  logic         cmd_rd_scrub,
  output logic         cmd_rd_credit,

  input  logic         cmd_wr_valid,
  input  logic [6:0]   cmd_wr_slot,

  output logic         cmd_wq_valid,
  input  logic         cmd_wq_ready,
  output logic [6:0]   cmd_wq_slot,
  output logic [33:0]  cmd_wq_addr,
  output logic [7:0]   cmd_wq_tag,
  output logic         cmd_wq_corrected,

  output logic         cmd_scrub_valid,
  input  logic         cmd_scrub_ready,
  output logic [33:0]  cmd_scrub_addr,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         irq_ce,
  output logic         irq_ue
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_open;

  dddc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  dddc_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst_n_sync(apb_rst_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // port-side handshake registers before reset gating
  logic buffer_wr_ready;
  logic announce_valid_q;
  logic return_valid;
  logic tracker_credit;
  logic scrub_valid;
  logic encoder_wrdata_en;
  logic bridge_pready;

  // The handshake outputs fall with the raw reset pins, because a synchronous reset
  // would leave them asserted until the next edge.
  assign fab_wr_ready = buffer_wr_ready & rst_n;
  assign cmd_wq_valid = announce_valid_q & rst_n;
  assign fab_rd_valid = return_valid & rst_n;
  assign cmd_rd_credit = tracker_credit & rst_n;
  assign cmd_scrub_valid = scrub_valid & rst_n;
  assign dfi_wrdata_en = encoder_wrdata_en & rst_n;
  assign apb_pready = bridge_pready & presetn;

  // tracker and syndrome
  logic                  head_present;
  logic [5:0]            head_index;
  dddc_pkg::mark_entry_t head_mark;
  logic                  head_scrub;
  logic                  line_pop;
  logic                  line_orphan;

  logic                  lookup_valid;
  logic [7:0]            lookup_rank_bank;
  dddc_pkg::mark_entry_t lookup_mark;

  logic [33:0]           read_addr;
  logic                  read_recent_hit;
  logic                  demand_valid;
  logic [33:0]           demand_addr;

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
  logic                  short_taken;

  // solver to correction
  logic [1:0][1:0]       solve_outcome;
  logic [1:0]            solve_device_valid;
  logic [1:0][5:0]       solve_device;
  logic [1:0][35:0]      solve_device_mask;
  logic [1:0][7:0]       solve_device_value;
  logic [1:0]            solve_mark_used;
  logic [1:0][7:0]       solve_mark_value;

  // exit of the correction pipeline
  logic                  exit_valid;
  logic [5:0]            exit_index;
  logic                  exit_scrub;
  logic [1:0]            exit_status;
  logic                  exit_uncorrectable;
  logic [1:0]            exit_device_valid;
  logic [1:0][5:0]       exit_device;
  dddc_pkg::mark_entry_t exit_mark;
  logic                  exit_short;
  logic [33:0]           exit_addr;
  logic [7:0]            exit_tag;
  logic [7:0]            exit_rank_bank;
  logic                  exit_stale;

  logic                  corr_valid;
  logic [5:0]            corr_index;
  logic [511:0]          corr_data;
  logic [1:0]            corr_status;

  // write-back and announcements
  logic                  wb_request;
  logic                  wb_slot_valid;
  logic [6:0]            wb_slot;
  logic                  wb_stale;
  logic                  recent_room;
  logic                  announce_valid;
  logic [6:0]            announce_slot;
  logic                  announce_ok;
  logic [33:0]           announce_addr;
  logic [7:0]            announce_tag;
  logic [5:0]            cancel_count;
  logic                  enc_valid;
  logic [511:0]          enc_data;

  // read return
  logic [5:0]            fresh_index;
  logic [33:0]           fresh_addr;
  logic [7:0]            fresh_tag;
  logic [5:0]            drain_index;
  logic [33:0]           drain_addr;
  logic [7:0]            drain_tag;
  logic                  leave_valid;
  logic [5:0]            leave_index;

  // registers and tables
  logic                  ctrl_writeback_en;
  logic                  ctrl_scrub_en;
  logic                  ctrl_auto_mark_en;
  logic [2:0]            mark_threshold;
  logic [33:0]           scrub_start;
  logic [33:0]           scrub_end;
  logic [15:0]           scrub_interval;
  logic                  irq_ce_level;
  logic                  irq_ue_level;
  logic                  mark_write_pending;

  logic                  reg_request;
  logic                  reg_write;
  logic [11:0]           reg_addr;
  logic [31:0]           reg_wdata;
  logic                  reg_done;
  logic                  reg_error;
  logic [31:0]           reg_rdata;

  logic                  line_corrected;
  logic                  line_uncorrectable;
  logic                  line_scrub_done;
  logic                  line_writeback;
  logic                  line_writeback_drop;
  logic [1:0]            event_drop_increment;
  logic [1:0]            event_merge_increment;
  logic                  log_drop;

  logic                  mark_cmd_valid;
  logic                  mark_cmd_write;
  logic [7:0]            mark_cmd_index;
  logic [31:0]           mark_cmd_data;
  logic                  mark_cmd_ready;
  logic                  mark_read_valid;
  logic [31:0]           mark_read_data;
  logic                  count_cmd_valid;
  logic                  count_cmd_read;
  logic                  count_cmd_clear;
  logic [7:0]            count_cmd_index;
  logic                  count_cmd_ready;
  logic                  count_read_valid;
  logic [127:0]          count_read_data;
  logic                  log_pop_valid;
  logic                  log_pop_done;
  logic [63:0]           log_pop_data;
  logic [7:0]            log_count;

  dddc_tracker u_tracker (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .scan_en(scan_en),
    .cmd_rd_valid(cmd_rd_valid),
    .cmd_rd_addr(cmd_rd_addr),
    .cmd_rd_rank_bank(cmd_rd_rank_bank),
    .cmd_rd_tag(cmd_rd_tag),
    .cmd_rd_scrub(cmd_rd_scrub),
    .cmd_rd_credit(tracker_credit),
    .lookup_valid(lookup_valid),
    .lookup_rank_bank(lookup_rank_bank),
    .lookup_mark(lookup_mark),
    .read_addr(read_addr),
    .read_recent_hit(read_recent_hit),
    .demand_valid(demand_valid),
    .demand_addr(demand_addr),
    .head_present(head_present),
    .head_index(head_index),
    .head_mark(head_mark),
    .head_scrub(head_scrub),
    .line_pop(line_pop),
    .exit_valid(exit_valid),
    .exit_short(exit_short),
    .exit_scrub(exit_scrub),
    .exit_index(exit_index),
    .exit_addr(exit_addr),
    .exit_tag(exit_tag),
    .exit_rank_bank(exit_rank_bank),
    .exit_stale(exit_stale),
    .leave_valid(leave_valid),
    .leave_index(leave_index),
    .fresh_index(fresh_index),
    .fresh_addr(fresh_addr),
    .fresh_tag(fresh_tag),
    .drain_index(drain_index),
    .drain_addr(drain_addr),
    .drain_tag(drain_tag)
  );

  dddc_syndrome u_syndrome (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .scan_en(scan_en),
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

  dddc_solver #(
    .LANES(SOLVER_LANES)
  ) u_solver (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .scan_en(scan_en),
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
    .exit_mark_used(),
    .exit_mark(exit_mark),
    .exit_short(exit_short),
    .corr_valid(corr_valid),
    .corr_index(corr_index),
    .corr_data(corr_data),
    .corr_status(corr_status)
  );

  dddc_hazard u_hazard (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .fab_wr_valid(fab_wr_valid),
    .fab_wr_ready(buffer_wr_ready),
    .fab_wr_addr(fab_wr_addr),
    .demand_valid(demand_valid),
    .demand_addr(demand_addr),
    .read_addr(read_addr),
    .read_recent_hit(read_recent_hit),
    .recent_room(recent_room),
    .cmd_wq_valid(announce_valid_q),
    .cmd_wq_ready(cmd_wq_ready),
    .cmd_wq_corrected(cmd_wq_corrected),
    .writeback_en(ctrl_writeback_en),
    .exit_valid(exit_valid),
    .exit_short(exit_short),
    .exit_uncorrectable(exit_uncorrectable),
    .exit_device_valid(exit_device_valid),
    .exit_device(exit_device),
    .exit_mark(exit_mark),
    .exit_addr(exit_addr),
    .exit_tag(exit_tag),
    .exit_stale(exit_stale),
    .wb_request(wb_request),
    .wb_slot_valid(wb_slot_valid),
    .wb_slot(wb_slot),
    .wb_drop(),
    .wb_stale(wb_stale),
    .announce_valid(announce_valid),
    .announce_slot(announce_slot),
    .announce_ok(announce_ok),
    .announce_addr(announce_addr),
    .announce_tag(announce_tag),
    .cancel_count(cancel_count)
  );

  dddc_scrub u_scrub (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .scrub_en(ctrl_scrub_en),
    .scrub_start(scrub_start),
    .scrub_end(scrub_end),
    .scrub_interval(scrub_interval),
    .mark_write_pending(mark_write_pending),
    .cmd_scrub_valid(scrub_valid),
    .cmd_scrub_ready(cmd_scrub_ready),
    .cmd_scrub_addr(cmd_scrub_addr)
  );

  // write side
  dddc_write_buffer u_write_buffer (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .scan_en(scan_en),
    .fab_wr_valid(fab_wr_valid),
    .fab_wr_ready(buffer_wr_ready),
    .fab_wr_addr(fab_wr_addr),
    .fab_wr_tag(fab_wr_tag),
    .fab_wr_data(fab_wr_data),
    .recent_room(recent_room),
    .cmd_wr_valid(cmd_wr_valid),
    .cmd_wr_slot(cmd_wr_slot),
    .enc_valid(enc_valid),
    .enc_data(enc_data),
    .wb_request(wb_request),
    .wb_slot_valid(wb_slot_valid),
    .wb_slot(wb_slot),
    .corr_data(corr_data),
    .announce_valid(announce_valid),
    .announce_slot(announce_slot),
    .announce_ok(announce_ok),
    .announce_addr(announce_addr),
    .announce_tag(announce_tag),
    .cmd_wq_valid(announce_valid_q),
    .cmd_wq_ready(cmd_wq_ready),
    .cmd_wq_slot(cmd_wq_slot),
    .cmd_wq_addr(cmd_wq_addr),
    .cmd_wq_tag(cmd_wq_tag),
    .cmd_wq_corrected(cmd_wq_corrected)
  );

  dddc_encoder u_encoder (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .enc_valid(enc_valid),
    .enc_data(enc_data),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_en(encoder_wrdata_en)
  );

  // read side
  dddc_read_return u_read_return (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .clean_valid(clean_valid),
    .clean_index(clean_index),
    .clean_data(clean_data),
    .short_taken(short_taken),
    .corr_valid(corr_valid),
    .corr_index(corr_index),
    .corr_data(corr_data),
    .corr_status(corr_status),
    .fresh_index(fresh_index),
    .fresh_addr(fresh_addr),
    .fresh_tag(fresh_tag),
    .drain_index(drain_index),
    .drain_addr(drain_addr),
    .drain_tag(drain_tag),
    .leave_valid(leave_valid),
    .leave_index(leave_index),
    .fab_rd_valid(return_valid),
    .fab_rd_ready(fab_rd_ready),
    .fab_rd_addr(fab_rd_addr),
    .fab_rd_tag(fab_rd_tag),
    .fab_rd_data(fab_rd_data),
    .fab_rd_status(fab_rd_status)
  );

  // marks, counts and log
  dddc_marks u_marks (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_open(core_open),
    .lookup_valid(lookup_valid),
    .lookup_rank_bank(lookup_rank_bank),
    .lookup_mark(lookup_mark),
    .mark_write_pending(mark_write_pending),
    .exit_valid(exit_valid),
    .exit_short(exit_short),
    .exit_scrub(exit_scrub),
    .exit_status(exit_status),
    .exit_device_valid(exit_device_valid),
    .exit_device(exit_device),
    .exit_addr(exit_addr),
    .exit_rank_bank(exit_rank_bank),
    .exit_stale(wb_stale),
    .wb_request(wb_request),
    .wb_slot_valid(wb_slot_valid),
    .exit_mark(exit_mark),
    .auto_mark_en(ctrl_auto_mark_en),
    .mark_threshold(mark_threshold),
    .mark_cmd_valid(mark_cmd_valid),
    .mark_cmd_write(mark_cmd_write),
    .mark_cmd_index(mark_cmd_index),
    .mark_cmd_data(mark_cmd_data),
    .mark_cmd_ready(mark_cmd_ready),
    .mark_read_valid(mark_read_valid),
    .mark_read_data(mark_read_data),
    .count_cmd_valid(count_cmd_valid),
    .count_cmd_read(count_cmd_read),
    .count_cmd_clear(count_cmd_clear),
    .count_cmd_index(count_cmd_index),
    .count_cmd_ready(count_cmd_ready),
    .count_read_valid(count_read_valid),
    .count_read_data(count_read_data),
    .log_pop_valid(log_pop_valid),
    .log_pop_done(log_pop_done),
    .log_pop_data(log_pop_data),
    .log_count(log_count),
    .line_corrected(line_corrected),
    .line_uncorrectable(line_uncorrectable),
    .line_scrub_done(line_scrub_done),
    .line_writeback(line_writeback),
    .line_writeback_drop(line_writeback_drop),
    .event_drop_increment(event_drop_increment),
    .event_merge_increment(event_merge_increment),
    .log_drop(log_drop)
  );

  // register file and apb
  dddc_registers u_registers (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .scan_en(scan_en),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .ctrl_writeback_en(ctrl_writeback_en),
    .ctrl_scrub_en(ctrl_scrub_en),
    .ctrl_auto_mark_en(ctrl_auto_mark_en),
    .mark_threshold(mark_threshold),
    .scrub_start(scrub_start),
    .scrub_end(scrub_end),
    .scrub_interval(scrub_interval),
    .irq_ce_level(irq_ce_level),
    .irq_ue_level(irq_ue_level),
    .line_corrected(line_corrected),
    .line_uncorrectable(line_uncorrectable),
    .line_scrub_done(line_scrub_done),
    .line_writeback(line_writeback),
    .line_writeback_drop(line_writeback_drop),
    .line_orphan(line_orphan),
    .cancel_increment(cancel_count),
    .event_drop_increment(event_drop_increment),
    .event_merge_increment(event_merge_increment),
    .log_drop(log_drop),
    .mark_cmd_valid(mark_cmd_valid),
    .mark_cmd_write(mark_cmd_write),
    .mark_cmd_index(mark_cmd_index),
    .mark_cmd_data(mark_cmd_data),
    .mark_cmd_ready(mark_cmd_ready),
    .mark_read_valid(mark_read_valid),
    .mark_read_data(mark_read_data),
    .count_cmd_valid(count_cmd_valid),
    .count_cmd_read(count_cmd_read),
    .count_cmd_clear(count_cmd_clear),
    .count_cmd_index(count_cmd_index),
    .count_cmd_ready(count_cmd_ready),
    .count_read_valid(count_read_valid),
    .count_read_data(count_read_data),
    .log_pop_valid(log_pop_valid),
    .log_pop_done(log_pop_done),
    .log_pop_data(log_pop_data),
    .log_count(log_count)
  );

  dddc_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(bridge_pready),
    .apb_pslverr(apb_pslverr),
    .irq_ce(irq_ce),
    .irq_ue(irq_ue),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .irq_ce_level(irq_ce_level),
    .irq_ue_level(irq_ue_level)
  );

endmodule
