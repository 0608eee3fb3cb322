// ----------------------------------------------------------------------------
// hge_kernel.sv: kernel store and row server
// ----------------------------------------------------------------------------

module hge_kernel (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_ahead_n,
  input  logic              scan_en,
  input  logic [3:0]        part_ready,

  // partition kernel ports
  input  logic [3:0]        kr_req,
  input  logic [3:0][5:0]   kr_bin,
  input  logic [3:0][3:0]   kr_row,
  output logic [3:0]        kr_valid,
  output logic [3:0][255:0] kr_data,

  // APB word access
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [12:0]       access_index,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata
);

  // ---------------------------------------------------------------------------
  // request capture
  // ---------------------------------------------------------------------------

  logic [3:0]       req_in;
  logic [3:0][9:0]  index_in;
  logic [3:0]       pending;
  logic [3:0][9:0]  pending_index;
  logic [1:0]       slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_in   <= '0;
      index_in <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        req_in[p]   <= kr_req[p] && part_ready[p];
        index_in[p] <= {kr_bin[p], kr_row[p]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB read-modify-write sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    A_IDLE,
    A_ISSUE,
    A_READ,
    A_WAIT,
    A_MERGE,
    A_COMMIT
  } access_state_t;

  access_state_t access_state;
  logic          access_is_write;
  logic [9:0]    access_row;
  logic [2:0]    access_word;
  logic [31:0]   access_data;
  logic          access_commit;

  // A write is issued only if the core is not entering reset within two cycles
  // of its commit, so that its acknowledge always reaches the crossing.
  assign access_commit = access_state == A_MERGE && access_is_write && reset_ahead_n;

  // ---------------------------------------------------------------------------
  // macro command registers (cycle 0)
  // ---------------------------------------------------------------------------

  // The command for the next slot is chosen a cycle ahead, so every macro
  // input but the write data comes straight from a register. Macro m stands
  // in column m[1] and macro row m[0], and each macro row has its own copy of
  // the command, so that no command register drives across the kernel channel.
  logic [1:0]            next_slot;
  logic                  serve;
  logic                  serve_pending;
  logic [9:0]            serve_index;
  logic [1:0][1:0]       mem_en;
  logic [1:0]            mem_we;
  logic [1:0][7:0]       mem_addr;
  logic                  mem_read;
  logic                  mem_access;
  logic [1:0]            mem_macro;
  logic [1:0]            mem_part;
  logic [1:0][255:0]     mem_wdata;
  logic [255:0]          mem_rdata [4];
  logic [1:0][255:0]     row;

  assign next_slot     = slot + 2'd1;
  assign serve_pending = pending[next_slot];
  assign serve         = access_state == A_IDLE && (pending[next_slot] || req_in[next_slot]);
  assign serve_index   = serve_pending ? pending_index[next_slot] : index_in[next_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot          <= '0;
      pending       <= '0;
      pending_index <= '0;
    end else begin
      slot <= next_slot;
      for (int p = 0; p < 4; p++) begin
        if (req_in[p] && !(serve && !serve_pending && next_slot == p[1:0])) begin
          pending[p]       <= 1'b1;
          pending_index[p] <= index_in[p];
        end else if (serve && serve_pending && next_slot == p[1:0]) begin
          pending[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_read   <= 1'b0;
      mem_access <= 1'b0;
      mem_macro  <= '0;
      mem_part   <= '0;
    end else begin
      mem_read   <= 1'b0;
      mem_access <= 1'b0;
      mem_part   <= next_slot;
      if (access_state == A_ISSUE) begin
        mem_read   <= 1'b1;
        mem_access <= 1'b1;
        mem_macro  <= access_row[9:8];
      end else if (!access_commit && serve) begin
        mem_read  <= 1'b1;
        mem_macro <= serve_index[9:8];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_command
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mem_en[h]   <= '0;
        mem_we[h]   <= 1'b0;
        mem_addr[h] <= '0;
      end else begin
        mem_en[h] <= '0;
        mem_we[h] <= 1'b0;
        if (access_state == A_ISSUE) begin
          mem_en[h][access_row[9]] <= access_row[8] == h[0];
          mem_addr[h]              <= access_row[7:0];
        end else if (access_commit) begin
          mem_en[h][access_row[9]] <= access_row[8] == h[0];
          mem_we[h]                <= 1'b1;
          mem_addr[h]              <= access_row[7:0];
        end else if (serve) begin
          mem_en[h][serve_index[9]] <= serve_index[8] == h[0];
          mem_addr[h]               <= serve_index[7:0];
        end
      end
    end

    // A word write is merged into the row in each macro row, so only the
    // word and its index cross the kernel channel.
    always_comb begin
      for (int w = 0; w < 8; w++) begin
        mem_wdata[h][32*w +: 32] = (access_word == w[2:0]) ? access_data : row[h][32*w +: 32];
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_mem
    mem_kernel u_mem_kernel (
      .clk   (clk),
      .en    (mem_en[m % 2][m / 2]),
      .we    (mem_we[m % 2]),
      .addr  (mem_addr[m % 2]),
      .wdata (mem_wdata[m % 2]),
      .rdata (mem_rdata[m])
    );
  end

  // ---------------------------------------------------------------------------
  // column select and row register of each macro row (cycle 1)
  // ---------------------------------------------------------------------------

  localparam int SLICES = 8;

  logic                            read_valid;
  logic [1:0][SLICES-1:0][1:0]     read_macro;
  logic [1:0]                      read_part;
  logic                            read_access;
  logic                            row_valid;
  logic [1:0]                      row_part;
  logic                            row_access;
  logic [1:0][255:0]               column_data;
  logic [1:0]                      row_load;
  logic [1:0]                      row_clk;

  // The macro select has a copy for each macro row and 32-bit slice, because
  // one register cannot drive the 1,024 select inputs within the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_macro  <= '0;
      read_part   <= '0;
      read_access <= 1'b0;
      row_valid   <= 1'b0;
      row_part    <= '0;
      row_access  <= 1'b0;
    end else begin
      read_valid  <= mem_read;
      read_macro  <= {(2 * SLICES){mem_macro}};
      read_part   <= mem_part;
      read_access <= mem_access;
      row_valid   <= read_valid;
      row_part    <= read_part;
      row_access  <= read_access;
    end
  end

  // Each macro row selects the read column of its own two macros. Its row
  // register takes that data when the read macro stands in its row, and the
  // other row's selected data otherwise, which is the only read data that
  // crosses the kernel channel. The lower row serves u_part0 and u_part1,
  // the upper row u_part2 and u_part3, and both take every APB access.
  for (genvar h = 0; h < 2; h++) begin : g_row
    logic [255:0] column;
    logic [255:0] data;

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        column[32*s +: 32] = mem_rdata[2 * read_macro[h][s][1] + h][32*s +: 32];
      end
    end

    assign column_data[h] = column;
    assign row_load[h]    = read_valid && (read_part[1] == h[0] || read_access);

    cg_icg u_row_gate (
      .clk     (clk),
      .en      (row_load[h] || !rst_n),
      .test_en (scan_en),
      .gclk    (row_clk[h])
    );

    always_ff @(posedge row_clk[h]) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        for (int s = 0; s < SLICES; s++) begin
          if (read_macro[h][s][0] == h[0]) begin
            data[32*s +: 32] <= column[32*s +: 32];
          end else begin
            data[32*s +: 32] <= column_data[1-h][32*s +: 32];
          end
        end
      end
    end

    assign row[h] = data;
  end

  // ---------------------------------------------------------------------------
  // top port registers (cycle 2)
  // ---------------------------------------------------------------------------

  logic [3:0] deliver;
  logic [3:0] port_clk;

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign deliver[p] = row_valid && !row_access && row_part == p;

    cg_icg u_port_gate (
      .clk     (clk),
      .en      (deliver[p] || !rst_n),
      .test_en (scan_en),
      .gclk    (port_clk[p])
    );

    logic [255:0] port_row;

    always_ff @(posedge port_clk[p]) begin
      if (!rst_n) begin
        port_row <= '0;
      end else begin
        port_row <= row[p / 2];
      end
    end

    assign kr_data[p] = port_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kr_valid <= '0;
    end else begin
      kr_valid <= deliver;
    end
  end

  // ---------------------------------------------------------------------------
  // APB sequencer state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state    <= A_IDLE;
      access_is_write <= 1'b0;
      access_row      <= '0;
      access_word     <= '0;
      access_data     <= '0;
      access_done     <= 1'b0;
      access_rdata    <= '0;
    end else begin
      access_done <= 1'b0;
      case (access_state)
        A_IDLE: begin
          if (access_valid) begin
            access_is_write <= access_write;
            access_row      <= access_index[12:3];
            access_word     <= access_index[2:0];
            access_data     <= access_wdata;
            access_state    <= A_ISSUE;
          end
        end

        A_ISSUE: begin
          access_state <= A_READ;
        end

        A_READ: begin
          access_state <= A_WAIT;
        end

        A_WAIT: begin
          access_state <= A_MERGE;
        end

        // the row register holds the old row
        A_MERGE: begin
          if (!access_is_write) begin
            access_done  <= 1'b1;
            access_rdata <= row[0][32*access_word +: 32];
            access_state <= A_IDLE;
          end else if (access_commit) begin
            access_state <= A_COMMIT;
          end
        end

        // the macro takes the merged row at the end of this cycle
        A_COMMIT: begin
          access_done  <= 1'b1;
          access_state <= A_IDLE;
        end

        default: begin
          access_state <= A_IDLE;
        end
      endcase
    end
  end

endmodule
