// ----------------------------------------------------------------------------
// splat_gate_pair.sv: lanes and crossbar behind both splat gate wirings
// ----------------------------------------------------------------------------

// Copy a has the test enable as the partition wires it, copy b has it
// inverted. Both see the same inputs, which change only after a rising edge of
// clk, as the sequencer's registers do. The lane products are free in every
// step, which covers any register behind them. The assumptions are what the sequencer
// proof establishes: nothing is loaded or placed in a cycle without splat_on,
// nor in the last cycle before splat_on falls. One lane stands for all 16,
// which are the same module with the same parameter.
module splat_gate_pair (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         on_in,
  input  logic         scan_in,
  input  logic         load_in,
  input  logic [15:0]  taps_in,
  input  logic [7:0]   amplitude_in,
  input  logic         place_in,
  input  logic         reverse_in,
  input  logic [1:0]   cycle_in,
  input  logic [7:0]   x_in,
  input  logic [5:0]   y_in,
  input  logic [191:0] product_i_in,
  input  logic [191:0] product_q_in
);

  // ==========================================================================
  // Registered inputs
  // ==========================================================================

  logic         reset_n;
  logic         on;
  logic         scan_en;
  logic         load;
  logic [15:0]  taps;
  logic [7:0]   amplitude;
  logic         place;
  logic         reverse;
  logic [1:0]   cycle;
  logic [7:0]   x;
  logic [5:0]   y;
  always_ff @(posedge clk) begin
    reset_n   <= reset_in;
    on        <= on_in;
    scan_en   <= scan_in;
    load      <= load_in;
    taps      <= taps_in;
    amplitude <= amplitude_in;
    place     <= place_in;
    reverse   <= reverse_in;
    cycle     <= cycle_in;
    x         <= x_in;
    y         <= y_in;
  end

  // ==========================================================================
  // Sequencer guarantees
  // ==========================================================================

  logic armed = 1'b0;
  logic last_reset_n;
  logic last_on;
  logic last_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b1;
    end
    last_reset_n <= reset_n;
    last_on      <= on;
    last_busy    <= load || place;
  end

  always_comb begin
    if (reset_n && !on) begin
      assume (!load && !place);
    end
    if (last_reset_n && last_on && last_busy) begin
      assume (!reset_n || on);
    end
  end

  // ==========================================================================
  // Both wirings
  // ==========================================================================

  logic clk_a;
  logic clk_b;

  cg_icg u_gate_a (
    .clk     (clk),
    .en      (on || !reset_n),
    .test_en (scan_en),
    .gclk    (clk_a)
  );

  cg_icg u_gate_b (
    .clk     (clk),
    .en      (on || !reset_n),
    .test_en (!scan_en),
    .gclk    (clk_b)
  );

  logic [11:0] lane_i_a;
  logic [11:0] lane_q_a;
  logic [11:0] lane_i_b;
  logic [11:0] lane_q_b;

  part_lane u_lane_a (
    .clk           (clk_a),
    .rst_n         (reset_n),
    .row_load      (load),
    .row_taps      (taps),
    .row_amplitude (amplitude),
    .product_i     (lane_i_a),
    .product_q     (lane_q_a)
  );

  part_lane u_lane_b (
    .clk           (clk_b),
    .rst_n         (reset_n),
    .row_load      (load),
    .row_taps      (taps),
    .row_amplitude (amplitude),
    .product_i     (lane_i_b),
    .product_q     (lane_q_b)
  );

  // the crossbars take the same products, which the lanes give both copies
  logic [15:0]       bank_valid_a;
  logic [15:0][6:0]  bank_word_a;
  logic [15:0]       bank_half_a;
  logic [15:0][11:0] bank_i_a;
  logic [15:0][11:0] bank_q_a;
  logic [15:0]       bank_valid_b;
  logic [15:0][6:0]  bank_word_b;
  logic [15:0]       bank_half_b;
  logic [15:0][11:0] bank_i_b;
  logic [15:0][11:0] bank_q_b;

  part_xbar u_xbar_a (
    .clk           (clk_a),
    .rst_n         (reset_n),
    .place_valid   (place),
    .place_reverse (reverse),
    .place_cycle   (cycle),
    .place_x       (x),
    .place_y       (y),
    .product_i     (product_i_in),
    .product_q     (product_q_in),
    .bank_valid    (bank_valid_a),
    .bank_word     (bank_word_a),
    .bank_half     (bank_half_a),
    .bank_i        (bank_i_a),
    .bank_q        (bank_q_a)
  );

  part_xbar u_xbar_b (
    .clk           (clk_b),
    .rst_n         (reset_n),
    .place_valid   (place),
    .place_reverse (reverse),
    .place_cycle   (cycle),
    .place_x       (x),
    .place_y       (y),
    .product_i     (product_i_in),
    .product_q     (product_q_in),
    .bank_valid    (bank_valid_b),
    .bank_word     (bank_word_b),
    .bank_half     (bank_half_b),
    .bank_i        (bank_i_b),
    .bank_q        (bank_q_b)
  );

  // ==========================================================================
  // Claims
  // ==========================================================================

  always_comb begin
    if (armed) begin
`ifdef SPLAT_HOLD
      // both lanes hold the same row
      assert (u_lane_a.taps == u_lane_b.taps && u_lane_a.amplitude == u_lane_b.amplitude);
`elsif SPLAT_LANE
      // A lane's products always agree. The task hold proves that both lanes
      // hold the same row, so lane b's multipliers are fed from lane a's
      // registers, and both copies share them.
      assert (lane_i_a == lane_i_b && lane_q_a == lane_q_b);
`else
      // The crossbar's registers agree whenever a placement is valid, and no
      // placement is valid while the gate is off. Its bank requests are
      // combinational in these registers and in the lane products, so they
      // agree whenever they are valid.
      assert (u_xbar_a.valid == u_xbar_b.valid);
      if (u_xbar_a.valid) begin
        assert (u_xbar_a.reverse == u_xbar_b.reverse && u_xbar_a.cycle == u_xbar_b.cycle &&
                u_xbar_a.x_first == u_xbar_b.x_first && u_xbar_a.y == u_xbar_b.y);
      end
      if (reset_n && !on) begin
        assert (!u_xbar_a.valid && !u_xbar_b.valid);
      end
`endif
    end
  end

endmodule
