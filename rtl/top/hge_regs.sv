// ----------------------------------------------------------------------------
// hge_regs.sv: frame registers and transfer-table broadcast
// ----------------------------------------------------------------------------

module hge_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_ahead_n,

  // command from the APB crossing
  input  logic             cmd_valid,
  input  logic             cmd_write,
  input  logic [13:0]      cmd_addr,
  input  logic [31:0]      cmd_wdata,
  output logic             cmd_done,
  output logic [31:0]      cmd_rdata,
  output logic             cmd_error,

  // kernel store access
  output logic             kernel_valid,
  output logic             kernel_write,
  output logic [12:0]      kernel_index,
  output logic [31:0]      kernel_wdata,
  input  logic             kernel_done,
  input  logic [31:0]      kernel_rdata,

  // partition status
  input  logic [3:0]       st_ready,
  input  logic [3:0]       st_busy,
  output logic [3:0]       part_ready,

  // transfer-table broadcast
  output logic [3:0]       cfg_valid,
  output logic [3:0][9:0]  cfg_addr,
  output logic [3:0][31:0] cfg_data,

  // engine state
  input  logic             src_empty,
  input  logic [3:0]       fifo_empty,
  input  logic             out_empty,
  input  logic             tile_in,
  input  logic             record_error,
  input  logic             tile_out,
  output logic             run
);

  import hge_pkg::REG_CTRL;
  import hge_pkg::REG_STATUS;
  import hge_pkg::REG_TILES_IN;
  import hge_pkg::REG_TILES_OUT;
  import hge_pkg::REG_ERROR_CLEAR;

  // ---------------------------------------------------------------------------
  // status inputs
  // ---------------------------------------------------------------------------

  logic [3:0] busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_ready <= '0;
      busy       <= '0;
    end else begin
      part_ready <= st_ready;
      busy       <= st_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // counters and status
  // ---------------------------------------------------------------------------

  logic [31:0] tiles_in;
  logic [31:0] tiles_out;
  logic        error_flag;
  logic        idle;
  logic        error_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_in  <= '0;
      tiles_out <= '0;
    end else begin
      if (tile_in) begin
        tiles_in <= tiles_in + 32'd1;
      end
      if (tile_out) begin
        tiles_out <= tiles_out + 32'd1;
      end
    end
  end

  // a record error in the same cycle as a clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else if (record_error) begin
      error_flag <= 1'b1;
    end else if (error_clear) begin
      error_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !run && src_empty && (&fifo_empty) && !(|busy) && out_empty && (tiles_in == tiles_out);
    end
  end

  // ---------------------------------------------------------------------------
  // address decode
  // ---------------------------------------------------------------------------

  logic [15:0] byte_addr;
  logic        hit_kernel;
  logic        hit_table;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_tiles_in;
  logic        hit_tiles_out;
  logic        hit_error_clear;

  assign byte_addr       = {cmd_addr, 2'b00};
  assign hit_kernel      = !byte_addr[15];
  assign hit_table       = byte_addr[15:12] == 4'h8;
  assign hit_ctrl        = byte_addr == REG_CTRL;
  assign hit_status      = byte_addr == REG_STATUS;
  assign hit_tiles_in    = byte_addr == REG_TILES_IN;
  assign hit_tiles_out   = byte_addr == REG_TILES_OUT;
  assign hit_error_clear = byte_addr == REG_ERROR_CLEAR;

  // ---------------------------------------------------------------------------
  // command sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    C_IDLE,
    C_KERNEL,
    C_TABLE
  } cmd_state_t;

  cmd_state_t cmd_state;

  assign error_clear = cmd_valid && cmd_write && hit_error_clear && cmd_wdata[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_state    <= C_IDLE;
      cmd_done     <= 1'b0;
      cmd_error    <= 1'b0;
      cmd_rdata    <= '0;
      run          <= 1'b0;
      kernel_valid <= 1'b0;
      kernel_write <= 1'b0;
      kernel_index <= '0;
      kernel_wdata <= '0;
      cfg_valid    <= '0;
      cfg_addr     <= '0;
      cfg_data     <= '0;
    end else begin
      cmd_done     <= 1'b0;
      kernel_valid <= 1'b0;
      cfg_valid    <= '0;

      case (cmd_state)
        C_IDLE: begin
          // The table word is taken with the command, so that only the valid
          // pulse waits for the partitions.
          cfg_addr <= {4{cmd_addr[9:0]}};
          cfg_data <= {4{cmd_wdata}};
          if (cmd_valid) begin
            cmd_error <= 1'b0;
            cmd_rdata <= '0;
            if (hit_kernel) begin
              // kernel store only while stopped and idle
              if (idle) begin
                kernel_valid <= 1'b1;
                kernel_write <= cmd_write;
                kernel_index <= cmd_addr[12:0];
                kernel_wdata <= cmd_wdata;
                cmd_state    <= C_KERNEL;
              end else begin
                cmd_done  <= 1'b1;
                cmd_error <= 1'b1;
              end
            end else if (hit_table) begin
              if (idle && cmd_write) begin
                cmd_state <= C_TABLE;
              end else begin
                cmd_done  <= 1'b1;
                cmd_error <= 1'b1;
              end
            end else begin
              cmd_done <= 1'b1;
              if (hit_ctrl) begin
                if (cmd_write) begin
                  run <= cmd_wdata[0];
                end else begin
                  cmd_rdata <= {31'd0, run};
                end
              end else if (hit_status) begin
                cmd_error <= cmd_write;
                cmd_rdata <= cmd_write ? 32'd0 : {23'd0, error_flag, busy, 2'b00, run, idle};
              end else if (hit_tiles_in) begin
                cmd_error <= cmd_write;
                cmd_rdata <= cmd_write ? 32'd0 : tiles_in;
              end else if (hit_tiles_out) begin
                cmd_error <= cmd_write;
                cmd_rdata <= cmd_write ? 32'd0 : tiles_out;
              end else begin
                cmd_error <= !(hit_error_clear && cmd_write);
              end
            end
          end
        end

        C_KERNEL: begin
          if (kernel_done) begin
            cmd_done  <= 1'b1;
            cmd_rdata <= kernel_write ? 32'd0 : kernel_rdata;
            cmd_state <= C_IDLE;
          end
        end

        // The broadcast waits until every partition has finished its clear,
        // and is held back when the core is two cycles from a reset.
        C_TABLE: begin
          if (&part_ready && reset_ahead_n) begin
            cfg_valid <= '1;
            cmd_done  <= 1'b1;
            cmd_state <= C_IDLE;
          end
        end

        default: begin
          cmd_state <= C_IDLE;
        end
      endcase
    end
  end

endmodule
