// ----------------------------------------------------------------------------
// power_checks.sv: tile bank read and partition clock gate checks
// ----------------------------------------------------------------------------

// ============================================================================
// Tile buffer bank reads
// ============================================================================

module bank_read_check (
  input logic       clk,
  input logic       rst_n,
  input logic       splat_valid,
  input logic [6:0] splat_word,
  input logic       pass_read,
  input logic [6:0] pass_read_word,
  input logic       read_enable,
  input logic [6:0] read_word
);

  bit         reset_seen = 1'b0;
  logic       product_due;
  logic [6:0] product_word;

  // The bank registers each product request, so loop cycle 0 (the macro read) is the cycle after
  // the request.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen   <= 1'b1;
      product_due  <= 1'b0;
      product_word <= '0;
    end else begin
      product_due  <= splat_valid;
      product_word <= splat_word;
    end
  end

  // one read for each product and each pass sample, and none in any other cycle
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (product_due && pass_read) begin
        $error("product read and pass read of the bank in one cycle");
      end
      if (read_enable && !product_due && !pass_read) begin
        $error("macro read enable high with no product and no pass read");
      end
      if (!read_enable && (product_due || pass_read)) begin
        $error("no macro read for a %s", product_due ? "product" : "pass read");
      end
      if (read_enable && (product_due || pass_read) &&
          (read_word != (product_due ? product_word : pass_read_word))) begin
        $error("macro read of word %0d, expected %0d", read_word,
               product_due ? product_word : pass_read_word);
      end
    end
  end

endmodule

// ============================================================================
// Pass reads and clock gates of a partition
// ============================================================================

module pass_clock_check (
  input logic        clk,
  input logic        rst_n,
  input logic        pass_clock,
  input logic        splat_clock,
  input logic [15:0] products,
  input logic [15:0] bank_read,
  input logic        transform_done,
  input logic        sample_last
);

  // rows, forward columns, inverse columns, then 48 final rows, over 16 banks
  localparam int TILE_READS = (3 * 4096 + 3072) / 16;

  bit reset_seen = 1'b0;

  // per-tile read count
  int reads [16];
  bit tile_checked;

  task automatic check_tile(input string when);
    for (int b = 0; b < 16; b++) begin
      if (reads[b] != TILE_READS) begin
        $error("bank %0d made %0d pass reads in a tile, expected %0d (%s)", b, reads[b],
               TILE_READS, when);
      end
      reads[b] = 0;
    end
  endtask

  // The next tile's splat starts only after the final pass's last read, and a short tile can start
  // its passes before the previous tile's last sample has left, so the count is closed at
  // whichever comes first.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen   = 1'b1;
      tile_checked = 1'b0;
      for (int b = 0; b < 16; b++) begin
        reads[b] = 0;
      end
    end else if (reset_seen) begin
      if ((products != '0) && (reads.sum() != 0)) begin
        check_tile("at the next splat");
        tile_checked = 1'b1;
      end
      for (int b = 0; b < 16; b++) begin
        reads[b] += int'(bank_read[b]);
      end
      if (sample_last) begin
        if (!tile_checked) begin
          check_tile("at the last sample");
        end
        tile_checked = 1'b0;
      end
    end
  end

  // samples read by a pass and not yet out of the transform
  int in_flight;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 0;
    end else begin
      in_flight <= in_flight + $countones(bank_read) - int'(transform_done);
    end
  end

  // gate ticks, seen at the falling edge of clk
  bit pass_ticked   = 1'b0;
  bit splat_ticked  = 1'b0;
  bit in_reset      = 1'b0;
  bit quiet_splat   = 1'b0;

  always @(posedge pass_clock) begin
    pass_ticked = 1'b1;
  end

  always @(posedge splat_clock) begin
    splat_ticked = 1'b1;
  end

  // A gate's tick at a rising edge follows its enable in the cycle before that edge, which is what
  // these samples hold.
  always @(posedge clk) begin
    in_reset    <= reset_seen && !rst_n;
    quiet_splat <= reset_seen && rst_n && (products != '0) && (in_flight == 0) && (bank_read == '0);
  end

  always @(negedge clk) begin
    if (in_reset && !pass_ticked) begin
      $error("pass clock stopped while the partition is in reset");
    end
    if (in_reset && !splat_ticked) begin
      $error("splat clock stopped while the partition is in reset");
    end
    if (quiet_splat && pass_ticked) begin
      $error("pass clock running during a splat with no pass sample in flight");
    end
    pass_ticked  = 1'b0;
    splat_ticked = 1'b0;
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind part_bank bank_read_check u_bank_read_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .splat_valid    (splat_valid),
  .splat_word     (splat_word),
  .pass_read      (pass_read),
  .pass_read_word (pass_read_word),
  .read_enable    (u_tile_bank.rd_en),
  .read_word      (u_tile_bank.rd_addr)
);

// The gates, the crossbar and the transform sit beside the pass unit in the partition, so they are
// reached by upward names.
bind part_pass pass_clock_check u_pass_clock_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .pass_clock     (u_cg_pass.gclk),
  .splat_clock    (u_cg_splat.gclk),
  .products       (u_xbar.bank_valid),
  .bank_read      (bank_read),
  .transform_done (tf_out_valid),
  .sample_last    (sample_last)
);
