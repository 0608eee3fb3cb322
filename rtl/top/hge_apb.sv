// ----------------------------------------------------------------------------
// hge_apb.sv: APB slave and handshake into the clk domain
// ----------------------------------------------------------------------------

module hge_apb (
  // APB side
  input  logic        pclk,
  input  logic        prst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte lanes are ignored, and pready can rise no earlier than the access phase.
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [13:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_error
);

  // ---------------------------------------------------------------------------
  // crossing signals
  // ---------------------------------------------------------------------------

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        refuse;
  logic        refuse_sync;
  logic        clk_alive;
  logic        clk_alive_sync;

  logic        hold_write;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] result_data;

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    P_IDLE,
    P_START,
    P_WAIT,
    P_GRACE,
    P_CHECK,
    P_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic [1:0]  check_count;
  logic        check_error;
  logic [31:0] answer_data;

  // Both synchronizers come out of reset high, so that after presetn no request
  // is raised before the acknowledge is seen low and the clk state is known.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_refuse_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (refuse),
    .q     (refuse_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_clk_alive_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (clk_alive),
    .q     (clk_alive_sync)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_state    <= P_IDLE;
      request      <= 1'b0;
      hold_write   <= 1'b0;
      hold_addr    <= '0;
      hold_wdata   <= '0;
      check_count  <= '0;
      check_error  <= 1'b0;
      answer_data  <= '0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
    end else begin
      case (apb_state)
        // The request rises at the end of the setup cycle when the handshake
        // is idle, and a clk side known to be in reset is answered at once.
        P_IDLE: begin
          if (apb_psel) begin
            hold_write <= apb_pwrite;
            hold_addr  <= apb_paddr[15:2];
            hold_wdata <= apb_pwdata;
            if (!clk_alive_sync) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
              apb_state   <= P_DONE;
            end else if (!acknowledge_sync && !refuse_sync) begin
              request   <= 1'b1;
              apb_state <= P_WAIT;
            end else begin
              apb_state <= P_START;
            end
          end
        end

        // The request waits for the previous handshake to return to zero.
        P_START: begin
          if (!clk_alive_sync) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            apb_state   <= P_DONE;
          end else if (!acknowledge_sync && !refuse_sync) begin
            request   <= 1'b1;
            apb_state <= P_WAIT;
          end
        end

        P_WAIT: begin
          if (refuse_sync || (acknowledge_sync && hold_write)) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= refuse_sync;
            apb_prdata  <= '0;
            apb_state   <= P_DONE;
          end else if (acknowledge_sync) begin
            request     <= 1'b0;
            answer_data <= result_data;
            check_count <= '0;
            check_error <= 1'b0;
            apb_state   <= P_CHECK;
          end else if (!clk_alive_sync) begin
            check_count <= '0;
            apb_state   <= P_GRACE;
          end
        end

        // An acknowledge raised before the clk reset may cross after the
        // reset state, and the crossing reset clears it again within about
        // three pclk cycles, so a write ends OKAY at the first edge that sees it.
        P_GRACE: begin
          check_count <= check_count + 2'd1;
          if (acknowledge_sync && hold_write) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
            apb_state   <= P_DONE;
          end else if (check_count == 2'd3) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            apb_state   <= P_DONE;
          end
        end

        // A clk reset that cleared the read data before it was sampled is seen
        // here at the latest, three pclk edges after the sampling edge.
        P_CHECK: begin
          check_count <= check_count + 2'd1;
          if (!clk_alive_sync) begin
            check_error <= 1'b1;
          end
          if (check_count == 2'd2) begin
            apb_pready <= 1'b1;
            if (check_error || !clk_alive_sync) begin
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end else begin
              apb_pslverr <= 1'b0;
              apb_prdata  <= answer_data;
            end
            apb_state <= P_DONE;
          end
        end

        P_DONE: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_state   <= P_IDLE;
        end

        default: begin
          apb_state <= P_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------

  logic seen_low;
  logic busy;

  // clk_alive follows the core reset, the handshake the later crossing reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_alive <= 1'b0;
    end else begin
      clk_alive <= 1'b1;
    end
  end

  // The request synchronizer leaves reset high, so a request raised before
  // the clk reset is ignored until it has returned to zero.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      seen_low    <= 1'b0;
      busy        <= 1'b0;
      acknowledge <= 1'b0;
      refuse      <= 1'b0;
      cmd_valid   <= 1'b0;
      cmd_write   <= 1'b0;
      cmd_addr    <= '0;
      cmd_wdata   <= '0;
      result_data <= '0;
    end else begin
      cmd_valid <= 1'b0;

      if (!request_sync) begin
        seen_low <= 1'b1;
      end

      // address and data are held stable while the request is high
      if (request_sync && seen_low && !acknowledge && !refuse && !busy) begin
        cmd_valid <= 1'b1;
        cmd_write <= hold_write;
        cmd_addr  <= hold_addr;
        cmd_wdata <= hold_wdata;
        busy      <= 1'b1;
      end

      if (busy && cmd_done) begin
        busy        <= 1'b0;
        acknowledge <= !cmd_error;
        refuse      <= cmd_error;
        result_data <= cmd_rdata;
      end

      if ((acknowledge || refuse) && !request_sync) begin
        acknowledge <= 1'b0;
        refuse      <= 1'b0;
      end
    end
  end

endmodule
