// ----------------------------------------------------------------------------
// physical_cells.v: fill and decoupling cells of the L and SL flavours
// ----------------------------------------------------------------------------
//
// They have no logic. The routed netlists list them, and the platform's empty
// modules cover only the R flavour, so the own simulations of routed netlists
// read these.

module FILLER_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module DECAPx1_ASAP7_75t_L;
endmodule

module DECAPx2_ASAP7_75t_L;
endmodule

module DECAPx4_ASAP7_75t_L;
endmodule

module DECAPx6_ASAP7_75t_L;
endmodule

module DECAPx10_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule

module DECAPx1_ASAP7_75t_SL;
endmodule

module DECAPx2_ASAP7_75t_SL;
endmodule

module DECAPx4_ASAP7_75t_SL;
endmodule

module DECAPx6_ASAP7_75t_SL;
endmodule

module DECAPx10_ASAP7_75t_SL;
endmodule
