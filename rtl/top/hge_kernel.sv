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
  // macro command register (cycle 0)
  // ---------------------------------------------------------------------------

  // The command for the next slot is chosen a cycle ahead, so every macro
  // input but the write data comes straight from a register.
  logic [1:0]   next_slot;
  logic         serve;
  logic         serve_pending;
  logic [9:0]   serve_index;
  logic [3:0]   mem_en;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic         mem_read;
  logic         mem_access;
  logic [1:0]   mem_macro;
  logic [1:0]   mem_part;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata [4];
  logic [255:0] row;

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
      mem_en     <= '0;
      mem_we     <= 1'b0;
      mem_addr   <= '0;
      mem_read   <= 1'b0;
      mem_access <= 1'b0;
      mem_macro  <= '0;
      mem_part   <= '0;
    end else begin
      mem_en     <= '0;
      mem_we     <= 1'b0;
      mem_read   <= 1'b0;
      mem_access <= 1'b0;
      mem_part   <= next_slot;
      if (access_state == A_ISSUE) begin
        mem_en[access_row[9:8]] <= 1'b1;
        mem_addr                <= access_row[7:0];
        mem_read                <= 1'b1;
        mem_access              <= 1'b1;
        mem_macro               <= access_row[9:8];
      end else if (access_commit) begin
        mem_en[access_row[9:8]] <= 1'b1;
        mem_we                  <= 1'b1;
        mem_addr                <= access_row[7:0];
      end else if (serve) begin
        mem_en[serve_index[9:8]] <= 1'b1;
        mem_addr                 <= serve_index[7:0];
        mem_read                 <= 1'b1;
        mem_macro                <= serve_index[9:8];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      mem_wdata[32*w +: 32] = (access_word == w[2:0]) ? access_data : row[32*w +: 32];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_mem
    mem_kernel u_mem_kernel (
      .clk   (clk),
      .en    (mem_en[m]),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (mem_rdata[m])
    );
  end

  // ---------------------------------------------------------------------------
  // macro select and shared row register (cycle 1)
  // ---------------------------------------------------------------------------

  localparam int SLICES = 8;

  logic                   read_valid;
  logic [SLICES-1:0][1:0] read_macro;
  logic [1:0]             read_part;
  logic                   read_access;
  logic                   row_valid;
  logic [1:0]             row_part;
  logic                   row_access;
  logic                   row_clk;

  // The macro select has a copy for each 32-bit slice of the row, because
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
      read_macro  <= {SLICES{mem_macro}};
      read_part   <= mem_part;
      read_access <= mem_access;
      row_valid   <= read_valid;
      row_part    <= read_part;
      row_access  <= read_access;
    end
  end

  cg_icg u_row_gate (
    .clk     (clk),
    .en      (read_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        row[32*s +: 32] <= mem_rdata[read_macro[s]][32*s +: 32];
      end
    end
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
        port_row <= row;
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
            access_rdata <= row[32*access_word +: 32];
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
