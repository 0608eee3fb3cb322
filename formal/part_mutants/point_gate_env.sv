// ----------------------------------------------------------------------------
// point_gate_env.sv: splat clock enable covers every lane and placement
// ----------------------------------------------------------------------------

// The splat gate may close in a cycle only if the lanes and the crossbar take
// nothing in it, and the cycle before a closing must not load them either, so
// that their registers have settled. Records and rows are free but come only
// for open requests, as the partition interface states. The splat start obeys
// the pass sequencer's rule, which the task start proves on the sequencer:
// once raised, it stays low until the splat has ended. Each task assumes only
// what the other proves, and the two claims cannot fail in the same cycle.
module point_gate_env (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              point_valid,
  input  logic [28:0]       point_data,
  input  logic              row_valid,
  input  logic [255:0]      row_data,
  input  logic [15:0][63:0] bank_data,
  input  logic              fft_out_valid,
  input  logic              tf_out_valid,
  input  logic [13:0]       tf_out_tag,
  input  logic [15:0]       tf_out_re,
  input  logic [15:0]       tf_out_im,
  input  logic              tf_busy,
  input  logic              credit,
  input  logic              start_in,
  input  logic              ready_in,
  input  logic              done_in
);

  logic lane_load;
  logic place_valid;
  logic splat_on;
  logic splat_done;
  logic splat_start;
  logic ready;
  logic point_request;
  logic row_request;

`ifdef POINT_START
  assign splat_done = done_in;

  part_pass u_pass (
    .clk             (clk),
    .rst_n           (rst_n),
    .splat_done      (splat_done),
    .splat_start     (splat_start),
    .ready           (ready),
    .busy            (),
    .pass_on         (),
    .bank_read       (),
    .bank_read_word  (),
    .bank_data       (bank_data),
    .bank_write      (),
    .bank_write_word (),
    .bank_write_half (),
    .bank_write_data (),
    .clear_write     (),
    .clear_word      (),
    .fft_in_valid    (),
    .fft_in_inverse  (),
    .fft_in_re       (),
    .fft_in_im       (),
    .fft_out_valid   (fft_out_valid),
    .tf_apply        (),
    .tf_kx           (),
    .tf_ky           (),
    .tf_tag          (),
    .tf_out_valid    (tf_out_valid),
    .tf_out_tag      (tf_out_tag),
    .tf_out_re       (tf_out_re),
    .tf_out_im       (tf_out_im),
    .tf_busy         (tf_busy),
    .credit          (credit),
    .sample_valid    (),
    .sample_data     (),
    .sample_last     ()
  );

  // splat start rule: one start per splat
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= splat_start || (started && !splat_done);
    end
  end

  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // the sequencer ends only a splat that was started, as the task point proves
  always_comb begin
    if (rst_n) begin
      assume (!splat_done || started);
    end
  end

  always_comb begin
    if (armed && rst_n) begin
      assert (!(started && splat_start));

      // held state, which makes the claim inductive
      assert (!u_pass.reading || u_pass.in_pass);
      assert (!started || (!u_pass.release_wanted && !u_pass.in_pass));
    end
  end

`else
  assign splat_start = start_in;
  assign ready       = ready_in;

  // records and rows answer open requests only
  logic [2:0] points_open;
  logic [2:0] rows_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_open <= '0;
      rows_open   <= '0;
    end else begin
      points_open <= points_open + 3'(point_request) - 3'(point_valid);
      rows_open   <= rows_open + 3'(row_request) - 3'(row_valid);
    end
  end

  always_comb begin
    assume (!point_valid || points_open != 3'd0);
    assume (!row_valid || rows_open != 3'd0);
  end

  part_point u_point (
    .clk            (clk),
    .rst_n          (rst_n),
    .point_request  (point_request),
    .point_valid    (point_valid),
    .point_data     (point_data),
    .row_request    (row_request),
    .row_bin        (),
    .row_index      (),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .lane_load      (lane_load),
    .lane_row       (),
    .lane_amplitude (),
    .place_valid    (place_valid),
    .place_reverse  (),
    .place_cycle    (),
    .place_x        (),
    .place_y        (),
    .ready          (ready),
    .splat_start    (splat_start),
    .splat_done     (splat_done),
    .splat_on       (splat_on),
    .busy           ()
  );

  // splat start rule: one start per splat
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= splat_start || (started && !splat_done);
    end
  end

  always_comb begin
    if (rst_n) begin
      assume (!(started && splat_start));
    end
  end

  // judged only once a reset has acted, since the start state is free
  logic armed = 1'b0;
  logic last_reset_n;
  logic last_on;
  logic last_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
    last_reset_n <= rst_n;
    last_on      <= splat_on;
    last_quiet   <= !lane_load && !place_valid;
  end

  always_comb begin
    if (armed && rst_n) begin
      assert (!splat_done || started);
      assert (splat_on || (!lane_load && !place_valid));
      if (last_reset_n && last_on && !splat_on) begin
        assert (last_quiet);
      end
    end
  end

`endif

endmodule
