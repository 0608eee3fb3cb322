// ----------------------------------------------------------------------------
// part_fft_loop.sv: delay-feedback butterfly loop of one FFT stage
// ----------------------------------------------------------------------------

module part_fft_loop #(
  parameter int STAGE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               second,
  output logic               near_valid,
  output logic signed [16:0] head_re,
  output logic signed [16:0] head_im
);

  localparam int SPAN = 32 >> STAGE;
  localparam int HALF = 5 - STAGE;

  // input position within a block of two spans
  logic [HALF:0] in_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count <= '0;
    end else if (in_valid) begin
      in_count <= in_count + 1'b1;
    end
  end

  // The count rests at zero between lines, so the second half needs no valid term.
  assign second = in_count[HALF];

  // valid of the sample that reaches the head in the next cycle
  if (SPAN > 1) begin : g_valid
    logic valid_line [SPAN - 1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int i = 0; i < SPAN - 1; i++) begin
          valid_line[i] <= 1'b0;
        end
      end else begin
        valid_line[0] <= in_valid;
        for (int i = 1; i < SPAN - 1; i++) begin
          valid_line[i] <= valid_line[i - 1];
        end
      end
    end

    assign near_valid = valid_line[SPAN - 2];
  end else begin : g_next
    assign near_valid = in_valid;
  end

  // Every second word of the sample delay is held inverted. The kit's flops have an inverted output only, so
  // a plain chain would need an inverter on every bit.
  localparam bit HEAD_INVERTED = (SPAN % 2) == 0;

  // sample delay with difference feedback
  logic signed [16:0] data_re [SPAN];
  logic signed [16:0] data_im [SPAN];
  logic signed [16:0] sample_re;
  logic signed [16:0] sample_im;
  logic signed [16:0] dif_re;
  logic signed [16:0] dif_im;

  assign sample_re = 17'(in_re);
  assign sample_im = 17'(in_im);
  assign head_re   = HEAD_INVERTED ? ~data_re[SPAN - 1] : data_re[SPAN - 1];
  assign head_im   = HEAD_INVERTED ? ~data_im[SPAN - 1] : data_im[SPAN - 1];
  assign dif_re    = head_re - sample_re;
  assign dif_im    = head_im - sample_im;

  always_ff @(posedge clk) begin
    data_re[0] <= second ? dif_re : sample_re;
    data_im[0] <= second ? dif_im : sample_im;
    for (int i = 1; i < SPAN; i++) begin
      data_re[i] <= ~data_re[i - 1];
      data_im[i] <= ~data_im[i - 1];
    end
  end

endmodule
