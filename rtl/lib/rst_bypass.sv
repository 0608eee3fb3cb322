// ----------------------------------------------------------------------------
// rst_bypass.sv: test-mode bypass of a synchronized reset
// ----------------------------------------------------------------------------

module rst_bypass (
  input  logic test_mode,
  input  logic pin_rst_n,
  input  logic sync_rst_n,
  output logic rst_n
);

  logic test_mode_n;

  // Kit cells, so that synthesis keeps one plain mux: built from the behaviour,
  // it added a consensus term that joins the reset pin to the domain's reset
  // in functional mode.
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (pin_rst_n),
    .B1 (test_mode_n),
    .B2 (sync_rst_n),
    .Y  (rst_n)
  );

endmodule
