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
  localparam int PER_STAGE  = 1;
  localparam int STAGES     = ITERATIONS / PER_STAGE;

  // atan(2^-i) in units of 2 pi / 65536
  localparam logic [ITERATIONS-1:0][15:0] ANGLE = {
    16'd1,    16'd3,    16'd5,    16'd10,   16'd20,   16'd41,   16'd81,
    16'd163,  16'd326,  16'd651,  16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // ---------------------------------------------------------------------------
  // clock gate
  // ---------------------------------------------------------------------------

  logic [STAGES:0] valid;
  logic            gclk;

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

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [19:0] x [STAGES];
  logic signed [19:0] y [STAGES];
  logic [15:0]        z [STAGES+1];
  logic [STAGES:0]    zero;

  assign sample_i = in_sample[15:0];
  assign sample_q = in_sample[31:16];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      x[0]     <= '0;
      y[0]     <= '0;
      z[0]     <= '0;
      zero[0]  <= 1'b0;
    end else begin
      valid[0] <= in_valid;
      zero[0]  <= sample_i == 16'sd0 && sample_q == 16'sd0;
      if (sample_i < 16'sd0) begin
        x[0] <= -20'(sample_i);
        y[0] <= -20'(sample_q);
        z[0] <= 16'd32768;
      end else begin
        x[0] <= 20'(sample_i);
        y[0] <= 20'(sample_q);
        z[0] <= 16'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // rotation stages
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [19:0] xs [PER_STAGE+1];
    logic signed [19:0] ys [PER_STAGE+1];
    logic [15:0]        zs [PER_STAGE+1];

    assign xs[0] = x[s];
    assign ys[0] = y[s];
    assign zs[0] = z[s];

    for (genvar k = 0; k < PER_STAGE; k++) begin : g_iteration
      localparam int I = s * PER_STAGE + k;

      logic turn;

      assign turn    = ys[k] < 20'sd0;
      assign xs[k+1] = turn ? xs[k] - (ys[k] >>> I) : xs[k] + (ys[k] >>> I);
      assign ys[k+1] = turn ? ys[k] + (xs[k] >>> I) : ys[k] - (xs[k] >>> I);
      assign zs[k+1] = turn ? zs[k] - ANGLE[I] : zs[k] + ANGLE[I];
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        valid[s+1] <= 1'b0;
        z[s+1]     <= '0;
        zero[s+1]  <= 1'b0;
      end else begin
        valid[s+1] <= valid[s];
        z[s+1]     <= zs[PER_STAGE];
        zero[s+1]  <= zero[s];
      end
    end

    // the last stage needs only the angle
    if (s < STAGES - 1) begin : g_vector
      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          x[s+1] <= '0;
          y[s+1] <= '0;
        end else begin
          x[s+1] <= xs[PER_STAGE];
          y[s+1] <= ys[PER_STAGE];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // rounding to 8 bits
  // ---------------------------------------------------------------------------

  assign out_valid = valid[STAGES];
  assign out_phase = zero[STAGES] ? 8'd0 : z[STAGES][15:8] + {7'd0, z[STAGES][7]};

endmodule
