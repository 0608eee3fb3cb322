// ----------------------------------------------------------------------------
// hge_src.sv: point stream input and tile distributor
// ----------------------------------------------------------------------------

module hge_src (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,

  // AXI4-Stream input
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // control
  input  logic        run,
  input  logic [3:0]  part_ready,

  // source FIFOs
  input  logic [3:0]  push_ready,
  output logic [3:0]  push,
  output logic [28:0] push_data,

  // status
  output logic        tile_in,
  output logic        record_error,
  output logic        empty
);

  import hge_pkg::REC_BITS;
  import hge_pkg::REC_EOT_BIT;

  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // input register
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic [28:0] in_record;
  logic        in_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_record   <= '0;
      in_reserved <= 1'b0;
    end else begin
      in_valid    <= s_axis_tvalid && s_axis_tready;
      in_record   <= s_axis_tdata[REC_BITS-1:0];
      in_reserved <= |s_axis_tdata[63:REC_BITS];
    end
  end

  // record check and tile count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_in      <= 1'b0;
      record_error <= 1'b0;
    end else begin
      tile_in      <= in_valid && in_record[REC_EOT_BIT];
      record_error <= in_valid && in_reserved;
    end
  end

  // ---------------------------------------------------------------------------
  // record queue
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][28:0] queue;
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [2:0]             queue_count;
  logic [28:0]            head_record;
  logic                   head_valid;
  logic [1:0]             target;
  logic                   pop;

  assign head_valid  = queue_count != 3'd0;
  assign head_record = queue[queue_head];
  assign pop         = head_valid && push_ready[target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue       <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (in_valid) begin
        queue[queue_tail] <= in_record;
        queue_tail        <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, in_valid} - {2'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // tile distributor
  // ---------------------------------------------------------------------------

  logic tile_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target    <= '0;
      tile_open <= 1'b0;
    end else begin
      if (pop && head_record[REC_EOT_BIT]) begin
        target <= target + 2'd1;
      end
      if (in_valid) begin
        tile_open <= !in_record[REC_EOT_BIT];
      end
    end
  end

  // The push leaves from a register, because each FIFO sits beside its
  // partition, far from the spine centre.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push      <= '0;
      push_data <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        push[p] <= pop && target == p[1:0];
      end
      if (pop) begin
        push_data <= head_record;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ready and status
  // ---------------------------------------------------------------------------

  // Ready is set a cycle ahead, so the queue keeps room for the record in the
  // input register, the one taken now and the one that ready admits next.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= run && (&part_ready)
                    && (queue_count + {2'd0, in_valid} + {2'd0, s_axis_tready}) <= 3'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= !s_axis_tready && !in_valid && queue_count == 3'd0 && !tile_open && push == 4'd0;
    end
  end

endmodule
