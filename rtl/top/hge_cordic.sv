// ----------------------------------------------------------------------------
// hge_cordic.sv: pipelined CORDIC phase of one sample
// ----------------------------------------------------------------------------

module hge_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  output logic        out_valid,
  output logic [7:0]  out_phase
);

  localparam int ITERATIONS = 14;

  // atan(2^-i) in units of 2 pi / 65536
  localparam logic [ITERATIONS-1:0][15:0] ANGLE = {
    16'd1,    16'd3,    16'd5,    16'd10,   16'd20,   16'd41,   16'd81,
    16'd163,  16'd326,  16'd651,  16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // ---------------------------------------------------------------------------
  // clock gate
  // ---------------------------------------------------------------------------

  logic [ITERATIONS:0] valid;
  logic                gclk;

  // The pipeline runs while any stage or the input holds a sample.
  cg_icg u_gate (
    .clk     (clk),
    .en      (in_valid || (|valid) || !rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // half-plane fold
  // ---------------------------------------------------------------------------

  logic signed [15:0]    sample_i;
  logic signed [15:0]    sample_q;
  logic signed [19:0]    x [ITERATIONS-1];
  logic signed [19:0]    y [ITERATIONS-1];
  logic [15:0]           z [ITERATIONS+1];
  logic [ITERATIONS-1:0] turn;
  logic [ITERATIONS:0]   zero;

  assign sample_i = in_sample[15:0];
  assign sample_q = in_sample[31:16];

  // turn[i] is y < 0 at the input of iteration i. The fold takes it from the
  // signs of I and Q, so that no negation lies ahead of it.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      x[0]     <= '0;
      y[0]     <= '0;
      z[0]     <= '0;
      turn[0]  <= 1'b0;
      zero[0]  <= 1'b0;
    end else begin
      valid[0] <= in_valid;
      zero[0]  <= sample_i == 16'sd0 && sample_q == 16'sd0;
      if (sample_i < 16'sd0) begin
        x[0]    <= -20'(sample_i);
        y[0]    <= -20'(sample_q);
        z[0]    <= 16'd32768;
        turn[0] <= sample_q > 16'sd0;
      end else begin
        x[0]    <= 20'(sample_i);
        y[0]    <= 20'(sample_q);
        z[0]    <= 16'd0;
        turn[0] <= sample_q < 16'sd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // rotation stages
  // ---------------------------------------------------------------------------

  // Each stage forms the results of both directions with one adder each and
  // selects them by turn at the end, so the direction's fan-out runs beside
  // the carry chains instead of ahead of them. The candidates are kept,
  // because synthesis would otherwise share one adder between them and put
  // the select back in front of it.
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
    (* keep *) logic [15:0] z_up;
    (* keep *) logic [15:0] z_down;

    assign z_up   = z[i] + ANGLE[i];
    assign z_down = z[i] - ANGLE[i];

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        valid[i+1] <= 1'b0;
        z[i+1]     <= '0;
        zero[i+1]  <= 1'b0;
      end else begin
        valid[i+1] <= valid[i];
        z[i+1]     <= turn[i] ? z_down : z_up;
        zero[i+1]  <= zero[i];
      end
    end

    // the last two stages need no vector
    if (i < ITERATIONS - 2) begin : g_vector
      (* keep *) logic signed [19:0] x_up;
      (* keep *) logic signed [19:0] x_down;
      (* keep *) logic signed [19:0] y_up;
      (* keep *) logic signed [19:0] y_down;

      assign x_up   = x[i] + (y[i] >>> i);
      assign x_down = x[i] - (y[i] >>> i);
      assign y_up   = y[i] - (x[i] >>> i);
      assign y_down = y[i] + (x[i] >>> i);

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          x[i+1]    <= '0;
          y[i+1]    <= '0;
          turn[i+1] <= 1'b0;
        end else begin
          x[i+1]    <= turn[i] ? x_down : x_up;
          y[i+1]    <= turn[i] ? y_down : y_up;
          turn[i+1] <= turn[i] ? y_down[19] : y_up[19];
        end
      end
    end

    // The next stage needs only the sign of y. The sums stay far inside 20
    // bits, so their signs are comparisons.
    if (i == ITERATIONS - 2) begin : g_last_turn
      logic signed [19:0] x_shift;

      assign x_shift = x[i] >>> i;

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          turn[i+1] <= 1'b0;
        end else begin
          turn[i+1] <= turn[i] ? y[i] < -x_shift : y[i] < x_shift;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // rounding to 8 bits
  // ---------------------------------------------------------------------------

  assign out_valid = valid[ITERATIONS];
  assign out_phase = zero[ITERATIONS] ? 8'd0 : z[ITERATIONS][15:8] + {7'd0, z[ITERATIONS][7]};

endmodule
