module dddc_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq_ce,
  output logic        irq_ue,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_open,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata,
  input  logic        irq_ce_level,
  input  logic        irq_ue_level
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t apb_state;
  logic request;
  logic held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic acknowledge;
  logic response_error;
  logic [31:0] response_rdata;
  logic request_core;
  logic request_last;
  logic request_edge;
  logic request_waiting;
  logic request_dropped;
  logic access_start;
  logic access_active;
  logic acknowledge_apb;
  logic core_open_apb;
  logic irq_ce_apb;
  logic irq_ue_apb;

  // crossings into pclk
  dddc_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk(pclk),
    .d(acknowledge),
    .q(acknowledge_apb)
  );

  dddc_sync #(.WIDTH(1)) u_sync_core_open (
    .clk(pclk),
    .d(core_open),
    .q(core_open_apb)
  );

  dddc_sync #(.WIDTH(2)) u_sync_irq (
    .clk(pclk),
    .d({irq_ue_level, irq_ce_level}),
    .q({irq_ue_apb, irq_ce_apb})
  );

  // apb side
  // a request is raised only after the previous acknowledge has returned to zero, so a
  // reset of either side can neither replay an access nor answer a new one with an old response.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && !acknowledge_apb) begin
            if (core_open_apb) begin
              request <= 1'b1;
              apb_state <= APB_WAIT;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_state <= APB_DONE;
            end
          end
        end
        APB_WAIT: begin
          if (acknowledge_apb) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_state <= APB_DONE;
          end else if (!core_open_apb) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_DONE;
          end
        end
        default: begin
          if (apb_penable) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // held request, stable while request is high
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && apb_psel) begin
      held_write <= apb_pwrite;
      held_addr <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_state == APB_WAIT && acknowledge_apb) begin
      apb_prdata <= response_rdata;
    end else if (apb_state == APB_IDLE) begin
      apb_prdata <= '0;
    end
  end

  // interrupts
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_ce <= 1'b0;
      irq_ue <= 1'b0;
    end else begin
      irq_ce <= irq_ce_apb;
      irq_ue <= irq_ue_apb;
    end
  end

  // core side
  dddc_sync #(.WIDTH(1)) u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_core)
  );

  // request_last resets high so that a request still raised across a core reset is never taken
  // and an access whose request fell before it finished (an apb reset) gets no acknowledge, so an
  // old response never answers the request raised after it, which starts once the old one is done
  assign request_edge = request_core && !request_last;
  assign access_start = core_open && !access_active && request_core && (request_edge || request_waiting);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_last <= 1'b1;
      request_waiting <= 1'b0;
      request_dropped <= 1'b0;
      reg_request <= 1'b0;
      access_active <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_last <= request_core;
      reg_request <= access_start;

      if (access_start || !request_core) begin
        request_waiting <= 1'b0;
      end else if (request_edge && access_active) begin
        request_waiting <= 1'b1;
      end

      if (access_start) begin
        request_dropped <= 1'b0;
      end else if (access_active && !request_core) begin
        request_dropped <= 1'b1;
      end

      if (access_start) begin
        access_active <= 1'b1;
      end else if (reg_done) begin
        access_active <= 1'b0;
      end

      if (access_active && reg_done && !request_dropped && request_core) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_active && reg_done) begin
      response_error <= reg_error;
      response_rdata <= reg_rdata;
    end
  end

endmodule
