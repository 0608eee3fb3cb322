// ----------------------------------------------------------------------------
// cordic_m12.sv: CORDIC against its stage 7 x_down mutant
// ----------------------------------------------------------------------------

module cordic_m12 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_sample
);

  logic       gold_valid;
  logic [7:0] gold_phase;
  logic       mutant_valid;
  logic [7:0] mutant_phase;

  hge_cordic gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_sample (in_sample),
    .out_valid (gold_valid),
    .out_phase (gold_phase)
  );

  hge_cordic_m12 mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_sample (in_sample),
    .out_valid (mutant_valid),
    .out_phase (mutant_phase)
  );

  // ports
  always_comb begin
    assert (mutant_valid == gold_valid);
    assert (mutant_phase == gold_phase);
  end

  // Strengthening for the induction. The mutant forces bit 17 of y[7] in
  // x_down, which is selected only when y[7] is negative, and y never leaves
  // -32768 to 32768, so that bit is then already set. x grows from at most
  // 32768 by y >>> i at each stage.
  localparam int X_LIMIT [13] = '{32768, 65536, 81920, 90112, 94208, 96256, 97280, 97792, 98048, 98176, 98240,
                                  98272, 98288};

  always_comb begin
    assert (mutant.u_gate.u_icg.state == gold.u_gate.u_icg.state);
    assert (mutant.valid == gold.valid);
    assert (mutant.turn == gold.turn);
    assert (mutant.zero == gold.zero);
  end

  for (genvar i = 0; i < 15; i++) begin : g_z
    always_comb begin
      assert (mutant.z[i] == gold.z[i]);
    end
  end

  for (genvar i = 0; i < 13; i++) begin : g_vector
    always_comb begin
      assert (mutant.x[i] == gold.x[i]);
      assert (mutant.y[i] == gold.y[i]);
      assert (gold.x[i] >= 20'sd0 && gold.x[i] <= 20'(X_LIMIT[i]));
      assert (gold.y[i] >= -20'sd32768 && gold.y[i] <= 20'sd32768);
      assert (gold.turn[i] == gold.y[i][19]);
    end
  end

endmodule
