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
  // point requests
  // ---------------------------------------------------------------------------

  logic       req_in;
  logic [2:0] owed;
  logic       read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= pt_req && part_ready;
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
  logic [1:0]       stage_count_next;
  logic [8:0]       total_next;

  // the macro has one port and a read wins it
  assign read  = owed != 3'd0 && stored != 9'd0 && part_ready;
  assign drain = stage_count != 2'd0 && !read;

  assign stage_count_next = stage_count + {1'b0, push} - {1'b0, drain};
  assign total_next       = stored + {7'd0, stage_count} + {8'd0, push} - {8'd0, read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_data  <= '0;
      stage_head  <= 1'b0;
      stage_tail  <= 1'b0;
    end else begin
      stage_count <= stage_count_next;
      if (push) begin
        stage_data[stage_tail] <= push_data;
        stage_tail             <= !stage_tail;
      end
      if (drain) begin
        stage_head <= !stage_head;
      end
    end
  end

  // Ready covers one push in the next cycle even if every write is held back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ready <= 1'b0;
      empty      <= 1'b1;
    end else begin
      push_ready <= stage_count_next <= 2'd1 && total_next <= 9'd255;
      empty      <= stage_count_next == 2'd0 && (stored + {8'd0, drain} - {8'd0, read}) == 9'd0;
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
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
    end else begin
      if (drain) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (read) begin
        read_ptr <= read_ptr + 8'd1;
      end
      stored <= stored + {8'd0, drain} - {8'd0, read};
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
