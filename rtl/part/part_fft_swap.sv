// ----------------------------------------------------------------------------
// part_fft_swap.sv: exchange of two index bits in a sample stream
// ----------------------------------------------------------------------------

module part_fft_swap #(
  parameter int LOW  = 0,
  parameter int HIGH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int SPAN = (1 << HIGH) - (1 << LOW);

  // input position
  logic [HIGH:0] in_count;
  logic          early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count <= '0;
    end else if (in_valid) begin
      in_count <= in_count + 1'b1;
    end
  end

  // Samples with index bits (HIGH, LOW) = (1, 0) bypass the delay. The sample leaving the delay in that
  // cycle has bits (0, 1) and goes round once more, so it comes out SPAN cycles late. The count rests at
  // zero between lines, so no valid term is needed.
  assign early = in_count[HIGH] && !in_count[LOW];

  // valid delay
  logic valid_line [SPAN];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SPAN; i++) begin
        valid_line[i] <= 1'b0;
      end
    end else begin
      valid_line[0] <= in_valid;
      for (int i = 1; i < SPAN; i++) begin
        valid_line[i] <= valid_line[i - 1];
      end
    end
  end

  assign out_valid = valid_line[SPAN - 1];

  // sample delay, every second word held inverted to suit the kit's inverting flops
  localparam bit HEAD_INVERTED = (SPAN % 2) == 0;

  logic [31:0] data_line [SPAN];
  logic [31:0] head;

  assign head = HEAD_INVERTED ? ~data_line[SPAN - 1] : data_line[SPAN - 1];

  always_ff @(posedge clk) begin
    data_line[0] <= early ? head : in_data;
    for (int i = 1; i < SPAN; i++) begin
      data_line[i] <= ~data_line[i - 1];
    end
  end

  assign out_data = early ? in_data : head;

endmodule
