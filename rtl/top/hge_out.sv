// ----------------------------------------------------------------------------
// hge_out.sv: in-order tile collection and phase stream output
// ----------------------------------------------------------------------------

module hge_out (
  input  logic             clk,
  input  logic             port_rst_n,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       part_ready,

  // partition sample ports
  output logic [3:0]       smp_credit,
  input  logic [3:0]       smp_valid,
  input  logic [3:0][31:0] smp_data,
  input  logic [3:0]       smp_last,

  // AXI4-Stream output
  output logic [31:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready,

  // status
  output logic             tile_out,
  output logic             empty
);

  import hge_pkg::TILE_SAMPLES;
  import hge_pkg::TILE_BEATS;

  localparam int FIFO_DEPTH     = 64;
  localparam int PHASE_SLOTS    = FIFO_DEPTH * 4;
  localparam int MAX_CREDITS    = 192;

  // ---------------------------------------------------------------------------
  // sample input registers
  // ---------------------------------------------------------------------------

  logic [3:0]       in_valid;
  logic [3:0][31:0] in_data;
  logic [3:0]       in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_data  <= '0;
      in_last  <= '0;
    end else begin
      in_valid <= smp_valid & part_ready;
      in_data  <= smp_data;
      in_last  <= smp_last & smp_valid & part_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // credits
  // ---------------------------------------------------------------------------

  logic [1:0]  current;
  logic [11:0] granted;
  logic [7:0]  outstanding;
  logic [8:0]  reserved;
  logic        grant;
  logic        arrive;
  logic        finish;
  logic        fifo_pop;

  // Credits stop at the tile's sample count, so no partition keeps a credit
  // that would let its next tile overtake another partition's tile.
  assign grant  = part_ready[current]
               && granted != 12'(TILE_SAMPLES)
               && outstanding != 8'(MAX_CREDITS)
               && reserved != 9'(PHASE_SLOTS);
  assign arrive = in_valid[current];
  assign finish = in_last[current];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current     <= '0;
      granted     <= '0;
      outstanding <= '0;
      reserved    <= '0;
      smp_credit  <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        smp_credit[p] <= grant && current == p[1:0];
      end
      outstanding <= outstanding + {7'd0, grant} - {7'd0, arrive};
      reserved    <= reserved + {8'd0, grant} - {6'd0, fifo_pop, 2'd0};
      if (finish) begin
        current <= current + 2'd1;
        granted <= '0;
      end else if (grant) begin
        granted <= granted + 12'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // sample select and phase
  // ---------------------------------------------------------------------------

  logic        sample_valid;
  logic [31:0] sample_data;
  logic        phase_valid;
  logic [7:0]  phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_data  <= '0;
    end else begin
      sample_valid <= arrive;
      sample_data  <= in_data[current];
    end
  end

  hge_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sample_valid),
    .in_sample (sample_data),
    .out_valid (phase_valid),
    .out_phase (phase)
  );

  // ---------------------------------------------------------------------------
  // beat packing
  // ---------------------------------------------------------------------------

  logic [1:0]  lane;
  logic [23:0] partial;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic [9:0]  beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane       <= '0;
      partial    <= '0;
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_last  <= 1'b0;
      beat_count <= '0;
    end else begin
      beat_valid <= phase_valid && lane == 2'd3;
      if (phase_valid) begin
        lane <= lane + 2'd1;
        case (lane)
          2'd0:    partial[7:0]   <= phase;
          2'd1:    partial[15:8]  <= phase;
          2'd2:    partial[23:16] <= phase;
          default: begin
            beat_data <= {phase, partial};
            beat_last <= beat_count == 10'(TILE_BEATS - 1);
            if (beat_count == 10'(TILE_BEATS - 1)) begin
              beat_count <= '0;
            end else begin
              beat_count <= beat_count + 10'd1;
            end
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // beat FIFO
  // ---------------------------------------------------------------------------

  logic [FIFO_DEPTH-1:0][32:0] fifo;
  logic [5:0]                  fifo_head;
  logic [5:0]                  fifo_tail;
  logic [6:0]                  fifo_count;
  logic                        head_valid;
  logic [32:0]                 head_word;
  logic                        head_pop;
  logic                        skid_valid;

  // The head register takes the oldest beat out of the array, so the array's
  // read select ends at a register and not at the output port.
  assign head_pop = head_valid && !skid_valid;
  assign fifo_pop = fifo_count != 7'd0 && (!head_valid || head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo       <= '0;
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (beat_valid) begin
        fifo[fifo_tail] <= {beat_last, beat_data};
        fifo_tail       <= fifo_tail + 6'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 6'd1;
      end
      fifo_count <= fifo_count + {6'd0, beat_valid} - {6'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_word  <= '0;
    end else begin
      if (fifo_pop) begin
        head_valid <= 1'b1;
        head_word  <= fifo[fifo_head];
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // output register and skid register
  // ---------------------------------------------------------------------------

  logic [32:0]            skid_word;
  (* keep *) logic        next_valid;
  (* keep *) logic [32:0] next_word;
  (* keep *) logic        hold_valid;
  (* keep *) logic [32:0] hold_word;
  (* keep *) logic        hold_skid;

  // The skid register takes every popped beat while it is empty, so the pop
  // never waits for tready.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      skid_word <= '0;
    end else if (!skid_valid) begin
      skid_word <= head_word;
    end
  end

  // Both outcomes of the handshake are formed from registers, and tready only
  // selects between them, which keeps its path to the port flops one mux deep.
  // The outcomes are kept, so that synthesis does not fold tvalid back into
  // the select.
  assign next_valid = skid_valid || head_valid;
  assign next_word  = skid_valid ? skid_word : head_word;
  assign hold_valid = m_axis_tvalid || next_valid;
  assign hold_word  = m_axis_tvalid ? {m_axis_tlast, m_axis_tdata} : next_word;
  assign hold_skid  = m_axis_tvalid && next_valid;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      m_axis_tvalid                <= m_axis_tready ? next_valid : hold_valid;
      {m_axis_tlast, m_axis_tdata} <= m_axis_tready ? next_word : hold_word;
      skid_valid                   <= m_axis_tready ? 1'b0 : hold_skid;
    end
  end

  // ---------------------------------------------------------------------------
  // status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tile_out <= 1'b0;
    end else begin
      tile_out <= m_axis_tvalid && m_axis_tlast && m_axis_tready;
    end
  end

  // Credits held by a partition reserve room but carry no data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= reserved == {1'b0, outstanding} && !m_axis_tvalid && !skid_valid && !head_valid;
    end
  end

endmodule
