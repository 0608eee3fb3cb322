// ----------------------------------------------------------------------------
// icg_model.sv: behaviour of the kit's clock gate for proofs
// ----------------------------------------------------------------------------

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic state;

  always_latch begin
    if (!CLK) begin
      state = ENA || SE;
    end
  end

  assign GCLK = CLK && state;

endmodule
