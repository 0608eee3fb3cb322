// ----------------------------------------------------------------------------
// part_point.sv: point prefetch, placement sequencer and kernel requests
// ----------------------------------------------------------------------------

module part_point #(
  parameter int LANES       = 16,
  parameter int SPLAT_DEPTH = 5
) (
  input  logic              clk,
  input  logic              rst_n,

  // point records
  output logic              point_request,
  input  logic              point_valid,
  input  logic [28:0]       point_data,

  // kernel rows
  output logic              row_request,
  output logic [5:0]        row_bin,
  output logic [3:0]        row_index,
  input  logic              row_valid,
  input  logic [255:0]      row_data,

  // lanes and crossbar
  output logic              lane_load,
  output logic [255:0]      lane_row,
  output logic [7:0]        lane_amplitude,
  output logic              place_valid,
  output logic              place_reverse,
  output logic [1:0]        place_cycle,
  output logic signed [7:0] place_x,
  output logic [5:0]        place_y,

  // tile control
  input  logic              ready,
  input  logic              splat_start,
  output logic              splat_done,
  output logic              splat_on,
  output logic              busy
);

  localparam int CYCLES      = 16 / LANES;
  localparam int ROW_SPACING = (64 / LANES > 4) ? 64 / LANES : 4;
  localparam int PREFETCH    = 4;

  // ==========================================================================
  // Point prefetch
  // ==========================================================================

  logic [28:0] record      [PREFETCH];
  logic [1:0]  record_head;
  logic [1:0]  record_tail;
  logic [2:0]  record_count;
  logic [2:0]  point_owed;
  logic        request_sent;
  logic        record_pop;

  assign point_request = ready && !request_sent && (record_count + point_owed < 3'(PREFETCH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head  <= '0;
      record_tail  <= '0;
      record_count <= '0;
      point_owed   <= '0;
      request_sent <= 1'b0;
      for (int i = 0; i < PREFETCH; i++) begin
        record[i] <= '0;
      end
    end else begin
      request_sent <= point_request;
      if (point_valid) begin
        record[record_tail] <= point_data;
        record_tail         <= record_tail + 2'd1;
      end
      if (record_pop) begin
        record_head <= record_head + 2'd1;
      end
      record_count <= record_count + 3'(point_valid) - 3'(record_pop);
      point_owed   <= point_owed + 3'(point_request) - 3'(point_valid);
    end
  end

  // ==========================================================================
  // Kernel requests
  // ==========================================================================

  logic              tile_open;
  logic              in_tile;
  logic              point_active;
  logic signed [7:0] point_x;
  logic signed [7:0] point_y;
  logic [5:0]        point_bin;
  logic [7:0]        point_amplitude;
  logic              point_eot;
  logic [3:0]        point_row;
  logic [3:0]        spacing;
  logic [1:0]        rows_owed;
  logic              row_take;

  assign record_pop  = tile_open && !point_active && (record_count != 3'd0);
  assign row_request = point_active && (spacing == 4'd0) && ((rows_owed != 2'd2) || row_take);
  assign row_bin     = point_bin;
  assign row_index   = point_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open       <= 1'b0;
      in_tile         <= 1'b0;
      point_active    <= 1'b0;
      point_x         <= '0;
      point_y         <= '0;
      point_bin       <= '0;
      point_amplitude <= '0;
      point_eot       <= 1'b0;
      point_row       <= '0;
      spacing         <= '0;
      rows_owed       <= '0;
    end else begin
      if (record_pop) begin
        point_active    <= 1'b1;
        point_x         <= $signed({1'b0, record[record_head][6:0]}) - 8'sd16;
        point_y         <= $signed({1'b0, record[record_head][13:7]}) - 8'sd16;
        point_bin       <= record[record_head][19:14];
        point_amplitude <= record[record_head][27:20];
        point_eot       <= record[record_head][28];
        point_row       <= '0;
      end else if (row_request) begin
        point_row <= point_row + 4'd1;
        if (point_row == 4'd15) begin
          point_active <= 1'b0;
        end
      end

      // the end-of-tile point closes the tile until its pass has read the buffer
      if (splat_start) begin
        tile_open <= 1'b1;
      end else if (row_request && point_eot && (point_row == 4'd15)) begin
        tile_open <= 1'b0;
      end

      if (record_pop) begin
        in_tile <= 1'b1;
      end else if (splat_done) begin
        in_tile <= 1'b0;
      end

      if (row_request) begin
        spacing <= 4'(ROW_SPACING - 1);
      end else if (spacing != 4'd0) begin
        spacing <= spacing - 4'd1;
      end

      rows_owed <= rows_owed + 2'(row_request) - 2'(row_take);
    end
  end

  // ==========================================================================
  // Row slots
  // ==========================================================================

  // A slot holds the placement data of a requested row and, once it has arrived, the row itself.
  // A row that arrives while the lanes are free goes to them at once.
  logic signed [7:0] slot_x         [2];
  logic signed [7:0] slot_y_down    [2];
  logic signed [7:0] slot_y_up      [2];
  logic [7:0]        slot_amplitude [2];
  logic              slot_last      [2];
  logic [255:0]      slot_row       [2];
  logic              slot_full      [2];
  logic              slot_request;
  logic              slot_arrival;
  logic              slot_use;
  logic              lane_free;

  assign row_take       = lane_free && (rows_owed != 2'd0) && (slot_full[slot_use] || row_valid);
  assign lane_load      = row_take;
  assign lane_row       = slot_full[slot_use] ? slot_row[slot_use] : row_data;
  assign lane_amplitude = slot_amplitude[slot_use];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_request <= 1'b0;
      slot_arrival <= 1'b0;
      slot_use     <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        slot_x[i]         <= '0;
        slot_y_down[i]    <= '0;
        slot_y_up[i]      <= '0;
        slot_amplitude[i] <= '0;
        slot_last[i]      <= 1'b0;
        slot_row[i]       <= '0;
        slot_full[i]      <= 1'b0;
      end
    end else begin
      if (row_request) begin
        slot_x[slot_request]         <= point_x;
        slot_y_down[slot_request]    <= point_y + 8'(point_row);
        slot_y_up[slot_request]      <= point_y - 8'sd1 - 8'(point_row);
        slot_amplitude[slot_request] <= point_amplitude;
        slot_last[slot_request]      <= point_eot && (point_row == 4'd15);
        slot_request                 <= !slot_request;
      end
      if (row_valid) begin
        slot_row[slot_arrival] <= row_data;
        slot_arrival           <= !slot_arrival;
      end
      if (row_valid && !(row_take && !slot_full[slot_use])) begin
        slot_full[slot_arrival] <= 1'b1;
      end
      if (row_take) begin
        slot_use <= !slot_use;
        if (slot_full[slot_use]) begin
          slot_full[slot_use] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Placements
  // ==========================================================================

  logic              row_active;
  logic signed [7:0] row_x;
  logic signed [7:0] row_y_down;
  logic signed [7:0] row_y_up;
  logic              row_last;
  logic [1:0]        mirror;
  logic [1:0]        cycle;
  logic              row_end;

  assign row_end   = (mirror == 2'd3) && (cycle == 2'(CYCLES - 1));
  assign lane_free = !row_active || row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_x      <= '0;
      row_y_down <= '0;
      row_y_up   <= '0;
      row_last   <= 1'b0;
      mirror     <= '0;
      cycle      <= '0;
    end else begin
      if (row_take) begin
        row_active <= 1'b1;
        row_x      <= slot_x[slot_use];
        row_y_down <= slot_y_down[slot_use];
        row_y_up   <= slot_y_up[slot_use];
        row_last   <= slot_last[slot_use];
        mirror     <= '0;
        cycle      <= '0;
      end else if (row_active) begin
        if (row_end) begin
          row_active <= 1'b0;
        end
        if (cycle == 2'(CYCLES - 1)) begin
          cycle  <= '0;
          mirror <= mirror + 2'd1;
        end else begin
          cycle <= cycle + 2'd1;
        end
      end
    end
  end

  // mirror bit 0 places the taps at x - 1 - dx, bit 1 at y - 1 - dy
  logic signed [7:0] row_y;

  assign row_y         = mirror[1] ? row_y_up : row_y_down;
  assign place_valid   = row_active && (row_y >= 8'sd0) && (row_y <= 8'sd63);
  assign place_reverse = mirror[0];
  assign place_cycle   = cycle;
  assign place_x       = mirror[0] ? row_x - 8'sd16 : row_x;
  assign place_y       = row_y[5:0];

  // ==========================================================================
  // End of splat
  // ==========================================================================

  // the end-of-tile point's last placement reaches the banks' write stage SPLAT_DEPTH - 1 cycles later
  logic [SPLAT_DEPTH-1:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else begin
      drain <= {drain[SPLAT_DEPTH-2:0], row_active && row_last && row_end};
    end
  end

  assign splat_done = drain[SPLAT_DEPTH-1];
  assign splat_on   = tile_open || in_tile;
  assign busy       = (record_count != 3'd0) || in_tile;

endmodule
