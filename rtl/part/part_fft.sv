// ----------------------------------------------------------------------------
// part_fft.sv: 64-point streaming FFT, forward and inverse
// ----------------------------------------------------------------------------

module part_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_inverse,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // Output k = 0 of a line leaves 130 cycles after its input sample 0: input register 1, stages 0 to 2
  // span + 3 each, stage 3 span + 4, stage 4 span + 2, stage 5 span + 1, reorder 49 + 1. The figure is kept
  // for the pass sequencer and the testbenches, nothing here reads it.
  /* verilator lint_off UNUSEDPARAM */
  localparam int FFT_LATENCY = 130;
  /* verilator lint_on UNUSEDPARAM */

  // Only valid, mode and position state is reset. Sample and twiddle registers start unknown and are
  // qualified by the valid that travels with them.

  // input register
  logic               stage_valid   [4];
  logic               stage_inverse [4];
  logic signed [15:0] stage_re      [4];
  logic signed [15:0] stage_im      [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0]   <= 1'b0;
      stage_inverse[0] <= 1'b0;
    end else begin
      stage_valid[0]   <= in_valid;
      stage_inverse[0] <= in_inverse;
    end
  end

  always_ff @(posedge clk) begin
    stage_re[0] <= in_re;
    stage_im[0] <= in_im;
  end

  // stages 0 to 2, spans 32 to 8
  for (genvar s = 0; s < 3; s++) begin : g_stage
    part_fft_stage #(
      .STAGE (s)
    ) u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (stage_valid[s]),
      .in_inverse  (stage_inverse[s]),
      .in_re       (stage_re[s]),
      .in_im       (stage_im[s]),
      .out_valid   (stage_valid[s + 1]),
      .out_inverse (stage_inverse[s + 1]),
      .out_re      (stage_re[s + 1]),
      .out_im      (stage_im[s + 1])
    );
  end

  // stage 3, span 4
  logic               octant_valid;
  logic               octant_inverse;
  logic signed [15:0] octant_re;
  logic signed [15:0] octant_im;

  part_fft_octant u_octant (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (stage_valid[3]),
    .in_inverse  (stage_inverse[3]),
    .in_re       (stage_re[3]),
    .in_im       (stage_im[3]),
    .out_valid   (octant_valid),
    .out_inverse (octant_inverse),
    .out_re      (octant_re),
    .out_im      (octant_im)
  );

  // stage 4, span 2
  logic               rotate_valid;
  logic signed [15:0] rotate_re;
  logic signed [15:0] rotate_im;

  part_fft_rotate u_rotate (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (octant_valid),
    .in_inverse (octant_inverse),
    .in_re      (octant_re),
    .in_im      (octant_im),
    .out_valid  (rotate_valid),
    .out_re     (rotate_re),
    .out_im     (rotate_im)
  );

  // stage 5, span 1
  logic               last_valid;
  logic signed [15:0] last_re;
  logic signed [15:0] last_im;

  part_fft_last u_last (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rotate_valid),
    .in_re     (rotate_re),
    .in_im     (rotate_im),
    .out_valid (last_valid),
    .out_re    (last_re),
    .out_im    (last_im)
  );

  // natural order
  part_fft_reorder u_reorder (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (last_valid),
    .in_re     (last_re),
    .in_im     (last_im),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im)
  );

endmodule
