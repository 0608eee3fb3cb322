// ----------------------------------------------------------------------------
// scan_part.sv: shift test through every partition scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_part;

  `include "scan_part_chains.svh"

  // ----------------------------------------------------------------------------
  // Chain table
  // ----------------------------------------------------------------------------

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  function automatic int flops_on_chains();
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++) total += CHAIN_LENGTH[chain];
    return total;
  endfunction

  localparam int SHIFT_CYCLES = 2 * longest_chain() + 64;

  // ----------------------------------------------------------------------------
  // Partition netlist
  // ----------------------------------------------------------------------------

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  hge_part dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pt_req     (),
    .pt_valid   (1'b0),
    .pt_data    (29'd0),
    .kr_req     (),
    .kr_bin     (),
    .kr_row     (),
    .kr_valid   (1'b0),
    .kr_data    (256'd0),
    .cfg_valid  (1'b0),
    .cfg_addr   (10'd0),
    .cfg_data   (32'd0),
    .smp_credit (1'b0),
    .smp_valid  (),
    .smp_data   (),
    .smp_last   (),
    .st_ready   (),
    .st_busy    (),
    .st_done    (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // shift clock, 200 MHz
  always #2.5 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  logic [CHAINS-1:0] sent [SHIFT_CYCLES];
  int                mismatches [CHAINS];
  int                failures;

  // Each bit goes in after a falling edge and the chain outputs are read just
  // before the next rising edge, so a chain of L flops shows bit t - L in cycle t.
  initial begin
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) mismatches[chain] = 0;

    if (flops_on_chains() != SCAN_FLOPS) begin
      $display("FAIL: %0d scan flops, %0d of them on chains", SCAN_FLOPS, flops_on_chains());
      failures++;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) sent[cycle][chain] = 1'($urandom);
      scan_in = sent[cycle];
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          if (scan_out[chain] !== (sent[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain])) begin
            if (mismatches[chain] < 4) begin
              $display("FAIL: chain %0d cycle %0d: scan_out %b, bit %0d shifted in was %b, chain inverts %b",
                       chain, cycle, scan_out[chain], cycle - CHAIN_LENGTH[chain],
                       sent[cycle - CHAIN_LENGTH[chain]][chain], CHAIN_INVERTS[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // ----------------------------------------------------------------------------
    // Result
    // ----------------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  flops %5d  inverts %b  bits checked %5d  mismatches %0d", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], SHIFT_CYCLES - CHAIN_LENGTH[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0) failures++;
    end
    if (failures != 0) begin
      $error("scan shift failed on %0d checks", failures);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
