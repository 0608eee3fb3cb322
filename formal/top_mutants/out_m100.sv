// ----------------------------------------------------------------------------
// out_m100.sv: output path against its CORDIC y[10] reset mutant
// ----------------------------------------------------------------------------

module out_m100 (
  input  logic             clk,
  input  logic             port_rst_n,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       part_ready,
  input  logic [3:0]       smp_valid,
  input  logic [3:0][31:0] smp_data,
  input  logic [3:0]       smp_last,
  input  logic             m_axis_tready
);

  logic [3:0]  gold_credit;
  logic [31:0] gold_tdata;
  logic        gold_tvalid;
  logic        gold_tlast;
  logic        gold_tile_out;
  logic        gold_empty;
  logic [3:0]  mutant_credit;
  logic [31:0] mutant_tdata;
  logic        mutant_tvalid;
  logic        mutant_tlast;
  logic        mutant_tile_out;
  logic        mutant_empty;

  hge_out gold (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .part_ready    (part_ready),
    .smp_credit    (gold_credit),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .m_axis_tdata  (gold_tdata),
    .m_axis_tvalid (gold_tvalid),
    .m_axis_tlast  (gold_tlast),
    .m_axis_tready (m_axis_tready),
    .tile_out      (gold_tile_out),
    .empty         (gold_empty)
  );

  hge_out_m100 mutant (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .part_ready    (part_ready),
    .smp_credit    (mutant_credit),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .m_axis_tdata  (mutant_tdata),
    .m_axis_tvalid (mutant_tvalid),
    .m_axis_tlast  (mutant_tlast),
    .m_axis_tready (m_axis_tready),
    .tile_out      (mutant_tile_out),
    .empty         (mutant_empty)
  );

  // ports
  always_comb begin
    assert (mutant_credit == gold_credit);
    assert (mutant_tdata == gold_tdata);
    assert (mutant_tvalid == gold_tvalid);
    assert (mutant_tlast == gold_tlast);
    assert (mutant_tile_out == gold_tile_out);
    assert (mutant_empty == gold_empty);
  end

  // Strengthening for the induction. Every register outside the CORDIC is
  // equal. A CORDIC stage holds equal values whenever it holds a valid
  // sample, because the stale y[10] that the mutant keeps through a reset
  // reaches only empty stages, whose phase the packing never takes.
  always_comb begin
    assert (mutant.in_valid == gold.in_valid);
    assert (mutant.in_data == gold.in_data);
    assert (mutant.in_last == gold.in_last);
    assert (mutant.current == gold.current);
    assert (mutant.granted == gold.granted);
    assert (mutant.outstanding == gold.outstanding);
    assert (mutant.reserved == gold.reserved);
    assert (mutant.sample_valid == gold.sample_valid);
    assert (mutant.sample_data == gold.sample_data);
    assert (mutant.lane == gold.lane);
    assert (mutant.partial == gold.partial);
    assert (mutant.beat_valid == gold.beat_valid);
    assert (mutant.beat_data == gold.beat_data);
    assert (mutant.beat_last == gold.beat_last);
    assert (mutant.beat_count == gold.beat_count);
    assert (mutant.fifo == gold.fifo);
    assert (mutant.fifo_head == gold.fifo_head);
    assert (mutant.fifo_tail == gold.fifo_tail);
    assert (mutant.fifo_count == gold.fifo_count);
    assert (mutant.head_valid == gold.head_valid);
    assert (mutant.head_word == gold.head_word);
    assert (mutant.skid_word == gold.skid_word);
    assert (mutant.skid_valid == gold.skid_valid);
    assert (mutant.u_cordic.u_gate.u_icg.state == gold.u_cordic.u_gate.u_icg.state);
    assert (mutant.u_cordic.valid == gold.u_cordic.valid);
  end

  for (genvar i = 0; i < 15; i++) begin : g_stage
    always_comb begin
      if (gold.u_cordic.valid[i]) begin
        assert (mutant.u_cordic.z[i] == gold.u_cordic.z[i]);
        assert (mutant.u_cordic.zero[i] == gold.u_cordic.zero[i]);
      end
    end
  end

  for (genvar i = 0; i < 14; i++) begin : g_turn
    always_comb begin
      if (gold.u_cordic.valid[i]) begin
        assert (mutant.u_cordic.turn[i] == gold.u_cordic.turn[i]);
      end
    end
  end

  for (genvar i = 0; i < 13; i++) begin : g_vector
    always_comb begin
      if (gold.u_cordic.valid[i]) begin
        assert (mutant.u_cordic.x[i] == gold.u_cordic.x[i]);
        assert (mutant.u_cordic.y[i] == gold.u_cordic.y[i]);
      end
    end
  end

endmodule
