// ----------------------------------------------------------------------------
// crossing_delay.sv: acknowledge late by one pclk edge at a reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module crossing_delay (
  input logic clk,
  input logic pclk,
  input logic prst_n,
  input logic acknowledge,
  input logic clk_alive
);

  bit enabled;

  initial begin
    enabled = $test$plusargs("acknowledge_late");
    tb_top.crossing_model_bound = 1'b1;
  end

  // ==========================================================================
  // clk edges of the last acknowledge rise and clk_alive fall
  // ==========================================================================

  int   clk_edges  = 0;
  int   rise_edge  = -1;
  int   fall_edge  = -2;
  logic last_ack   = 1'b0;
  logic last_alive = 1'b0;

  // Both change only at a rising edge of clk, so the falling edge tells which.
  always @(negedge clk) begin
    clk_edges++;
    if (acknowledge === 1'b1 && last_ack === 1'b0) begin
      rise_edge = clk_edges;
    end
    if (clk_alive === 1'b0 && last_alive === 1'b1) begin
      fall_edge = clk_edges;
    end
    last_ack   = acknowledge;
    last_alive = clk_alive;
  end

  // ==========================================================================
  // Hold of the acknowledge synchronizer
  // ==========================================================================

  // At the pclk edge at which the clk_alive synchronizer takes the reset
  // state, an acknowledge that rose at the same clk edge as the reset state
  // resolves to its old value, as a metastable first flop or a later wire may
  // make it do.
  bit held     = 1'b0;
  bit released = 1'b0;

  always @(posedge pclk) begin
    bit alive_falls;
    bit ack_rises;
    alive_falls = prst_n === 1'b1 && u_clk_alive_sync.meta === 1'b1 && clk_alive === 1'b0;
    ack_rises   = prst_n === 1'b1 && u_acknowledge_sync.meta === 1'b0 && acknowledge === 1'b1;

    if (released) begin
      released = 1'b0;
      #0.001;
      if (u_acknowledge_sync.meta !== 1'b1) begin
        $error("acknowledge synchronizer still low one pclk edge after the hold");
      end
    end else if (enabled && alive_falls && ack_rises && rise_edge == fall_edge) begin
      // The flop has taken the new value at this edge, so it is forced back
      // just after the edge and released before the next one.
      #0.001;
      force u_acknowledge_sync.meta = 1'b0;
      held = 1'b1;
      tb_top.acknowledge_holds++;
    end
  end

  always @(negedge pclk) begin
    if (held) begin
      if (u_acknowledge_sync.meta !== 1'b0 || u_clk_alive_sync.meta !== 1'b0 || acknowledge !== 1'b1) begin
        $error("hold not in force: acknowledge meta %b, clk_alive meta %b, acknowledge %b",
               u_acknowledge_sync.meta, u_clk_alive_sync.meta, acknowledge);
      end
      release u_acknowledge_sync.meta;
      held     = 1'b0;
      released = 1'b1;
    end
  end

endmodule

bind hge_apb crossing_delay u_crossing_delay (
  .clk         (clk),
  .pclk        (pclk),
  .prst_n      (prst_n),
  .acknowledge (acknowledge),
  .clk_alive   (clk_alive)
);
