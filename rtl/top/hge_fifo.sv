// ----------------------------------------------------------------------------
// hge_fifo.sv: source FIFO of one partition
// ----------------------------------------------------------------------------

module hge_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        part_ready,

  // distributor side
  input  logic        push,
  input  logic [28:0] push_data,
  output logic        push_ready,
  output logic        empty,

  // partition point port
  input  logic        pt_req,
  output logic        pt_valid,
  output logic [28:0] pt_data
);

  // ---------------------------------------------------------------------------
  // partition ready
  // ---------------------------------------------------------------------------

  logic ready;

  // A copy of part_ready beside the FIFO, so the wire from the spine centre
  // ends at a register and not in the read and write control.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= part_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // point requests
  // ---------------------------------------------------------------------------

  logic       req_in;
  logic [2:0] owed;
  logic       read;

  // The partition raises its first pt_req in the cycle in which st_ready
  // rises, before any copy of it reaches here, so requests are taken as they
  // come. Only the reads below wait for ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= pt_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + {2'd0, req_in} - {2'd0, read};
    end
  end

  // ---------------------------------------------------------------------------
  // write staging
  // ---------------------------------------------------------------------------

  logic [1:0]       stage_count;
  logic [1:0][28:0] stage_data;
  logic             stage_head;
  logic             stage_tail;
  logic             drain;
  logic [8:0]       stored;
  logic             stored_any;
  logic [8:0]       total;
  logic [1:0]       stage_count_next;

  // the macro has one port and a read wins it
  assign read  = owed != 3'd0 && stored_any && ready;
  assign drain = stage_count != 2'd0 && !read;

  assign stage_count_next = stage_count + {1'b0, push} - {1'b0, drain};

  // Counts step by one, and both steps are formed ahead of the late read and
  // push. They are kept, so that synthesis does not share one adder between
  // them behind the select.
  (* keep *) logic [8:0] total_up;
  (* keep *) logic [8:0] total_down;
  (* keep *) logic [8:0] stored_up;
  (* keep *) logic [8:0] stored_down;

  assign total_up    = total + 9'd1;
  assign total_down  = total - 9'd1;
  assign stored_up   = stored + 9'd1;
  assign stored_down = stored - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_data  <= '0;
      stage_head  <= 1'b0;
      stage_tail  <= 1'b0;
      total       <= '0;
    end else begin
      stage_count <= stage_count_next;
      if (push && !read) begin
        total <= total_up;
      end else if (read && !push) begin
        total <= total_down;
      end
      if (push) begin
        stage_data[stage_tail] <= push_data;
        stage_tail             <= !stage_tail;
      end
      if (drain) begin
        stage_head <= !stage_head;
      end
    end
  end

  // A push arrives a cycle after the ready that admitted it, so ready covers
  // that push and one more even if every write is held back. The outcome is
  // worked out for each value of this cycle's push and read, because the push
  // comes from the spine centre and the read is late, and they only select it.
  logic [1:0][1:0] ready_after;
  logic [1:0][1:0] empty_after;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 2; r++) begin
        ready_after[p][r] = 3'(stage_count) + 3'(p) - 3'(r == 0 && stage_count != 2'd0) + 3'(push_ready) <= 3'd1
                         && 10'(total) + 10'(p) - 10'(r) + 10'(push_ready) <= 10'd255;
        empty_after[p][r] = 10'(total) + 10'(p) - 10'(r) == 10'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ready <= 1'b0;
      empty      <= 1'b1;
    end else begin
      push_ready <= ready_after[push][read];
      empty      <= empty_after[push][read];
    end
  end

  // ---------------------------------------------------------------------------
  // storage
  // ---------------------------------------------------------------------------

  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr;
  /* verilator lint_off UNUSEDSIGNAL */
  // a record fills 29 of the macro's 64 bits
  logic [63:0] mem_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      stored     <= '0;
      stored_any <= 1'b0;
    end else begin
      if (drain) begin
        write_ptr  <= write_ptr + 8'd1;
        stored     <= stored_up;
        stored_any <= 1'b1;
      end
      if (read) begin
        read_ptr   <= read_ptr + 8'd1;
        stored     <= stored_down;
        stored_any <= stored != 9'd1;
      end
    end
  end

  // macro command register
  logic        mem_en;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [28:0] mem_wdata;
  logic        mem_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_en    <= 1'b0;
      mem_we    <= 1'b0;
      mem_addr  <= '0;
      mem_wdata <= '0;
      mem_read  <= 1'b0;
    end else begin
      mem_en    <= read || drain;
      mem_we    <= drain;
      mem_addr  <= read ? read_ptr : write_ptr;
      mem_wdata <= stage_data[stage_head];
      mem_read  <= read;
    end
  end

  mem_src_fifo u_mem (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata ({35'd0, mem_wdata}),
    .rdata (mem_rdata)
  );

  // ---------------------------------------------------------------------------
  // top port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      pt_valid  <= 1'b0;
      pt_data   <= '0;
    end else begin
      read_done <= mem_read;
      pt_valid  <= read_done;
      if (read_done) begin
        pt_data <= mem_rdata[28:0];
      end
    end
  end

endmodule
