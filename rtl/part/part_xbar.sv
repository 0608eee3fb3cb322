// ----------------------------------------------------------------------------
// part_xbar.sv: lane-to-bank crossbar of the splat
// ----------------------------------------------------------------------------

module part_xbar #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // placement, one cycle ahead of the lane products
  input  logic                   place_valid,
  input  logic                   place_reverse,
  input  logic [1:0]             place_cycle,
  input  logic signed [7:0]      place_x,
  input  logic [5:0]             place_y,
  input  logic [LANES*12-1:0]    product_i,
  input  logic [LANES*12-1:0]    product_q,

  // one request a bank
  output logic [15:0]            bank_valid,
  output logic [15:0][6:0]       bank_word,
  output logic [15:0]            bank_half,
  output logic [15:0][11:0]      bank_i,
  output logic [15:0][11:0]      bank_q
);

  localparam int CYCLES = 16 / LANES;

  // ==========================================================================
  // Placement register
  // ==========================================================================

  logic              valid;
  logic              reverse;
  // tap group of the cycle, unused at 16 lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        cycle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [7:0] x_first;
  logic [5:0]        y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid   <= 1'b0;
      reverse <= 1'b0;
      cycle   <= '0;
      x_first <= '0;
      y       <= '0;
    end else begin
      valid   <= place_valid;
      reverse <= place_reverse;
      cycle   <= place_cycle;
      x_first <= place_x;
      y       <= place_y;
    end
  end

  // ==========================================================================
  // Tap order
  // ==========================================================================

  // Element k of the placement lands at x_first + k. Tap t sits at element t, or at 15 - t for the
  // mirrors to the left. Each lane serves taps t = c * LANES + lane in cycle c.
  logic [16*24-1:0] element;

  for (genvar k = 0; k < 16; k++) begin : g_element
    localparam int LANE_FORWARD = k % LANES;
    localparam int LANE_REVERSE = (15 - k) % LANES;

    assign element[k*24 +: 24] = reverse ? {product_q[LANE_REVERSE*12 +: 12], product_i[LANE_REVERSE*12 +: 12]}
                                         : {product_q[LANE_FORWARD*12 +: 12], product_i[LANE_FORWARD*12 +: 12]};
  end

  // rotate so that bank b holds element (b - x_first) mod 16
  function automatic logic [16*24-1:0] rotate(input logic [16*24-1:0] value, input int step);
    for (int b = 0; b < 16; b++) begin
      rotate[b*24 +: 24] = value[((b - step) & 15)*24 +: 24];
    end
  endfunction

  logic [16*24-1:0] rotate_1;
  logic [16*24-1:0] rotate_2;
  logic [16*24-1:0] rotate_4;
  logic [16*24-1:0] rotate_8;

  assign rotate_1 = x_first[0] ? rotate(element, 1) : element;
  assign rotate_2 = x_first[1] ? rotate(rotate_1, 2) : rotate_1;
  assign rotate_4 = x_first[2] ? rotate(rotate_2, 4) : rotate_2;
  assign rotate_8 = x_first[3] ? rotate(rotate_4, 8) : rotate_4;

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  for (genvar b = 0; b < 16; b++) begin : g_request
    // bit 4 is the borrow; bits 3:0, the element index, are read only below 16 lanes
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]        difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [4:0] x_upper;
    logic              tap_now;

    // x = x_first + element index has bits 3:0 equal to b
    assign difference = 5'(b) - {1'b0, x_first[3:0]};
    assign x_upper    = {x_first[7], x_first[7:4]} + {4'd0, difference[4]};

    if (CYCLES == 1) begin : g_all
      assign tap_now = 1'b1;
    end else begin : g_part
      localparam int BITS = $clog2(CYCLES);
      logic [BITS-1:0] tap_group;

      assign tap_group = reverse ? ~difference[3 -: BITS] : difference[3 -: BITS];
      assign tap_now   = (tap_group == cycle[BITS-1:0]);
    end

    assign bank_valid[b] = valid && tap_now && (x_upper[4:2] == 3'b000);
    assign bank_word[b]  = {y, x_upper[1]};
    assign bank_half[b]  = x_upper[0];
    assign bank_i[b]     = rotate_8[b*24 +: 12];
    assign bank_q[b]     = rotate_8[b*24 + 12 +: 12];
  end

endmodule
