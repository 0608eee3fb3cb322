// ----------------------------------------------------------------------------
// part_pass.sv: pass sequencer, write-back, clear and output flow
// ----------------------------------------------------------------------------

module part_pass (
  input  logic              clk,
  input  logic              rst_n,

  // tile control
  input  logic              splat_done,
  output logic              splat_start,
  output logic              ready,
  output logic              busy,
  output logic              pass_on,

  // bank reads
  output logic [15:0]       bank_read,
  output logic [6:0]        bank_read_word,
  input  logic [15:0][63:0] bank_data,

  // bank writes
  output logic [15:0]       bank_write,
  output logic [6:0]        bank_write_word,
  output logic              bank_write_half,
  output logic [31:0]       bank_write_data,
  output logic              clear_write,
  output logic [6:0]        clear_word,

  // transform
  output logic              fft_in_valid,
  output logic              fft_in_inverse,
  output logic [15:0]       fft_in_re,
  output logic [15:0]       fft_in_im,
  input  logic              fft_out_valid,

  // transfer multiply
  output logic              tf_apply,
  output logic [5:0]        tf_kx,
  output logic [5:0]        tf_ky,
  output logic [13:0]       tf_tag,
  input  logic              tf_out_valid,
  input  logic [13:0]       tf_out_tag,
  input  logic [15:0]       tf_out_re,
  input  logic [15:0]       tf_out_im,
  input  logic              tf_busy,

  // output samples
  input  logic              credit,
  output logic              sample_valid,
  output logic [31:0]       sample_data,
  output logic              sample_last
);

  // passes in order
  localparam logic [1:0] ROWS_FORWARD    = 2'd0;
  localparam logic [1:0] COLUMNS_FORWARD = 2'd1;
  localparam logic [1:0] COLUMNS_INVERSE = 2'd2;
  localparam logic [1:0] ROWS_FINAL      = 2'd3;

  localparam logic [5:0] FIRST_ROW = 6'd8;
  localparam logic [5:0] LAST_ROW  = 6'd55;
  localparam logic [7:0] ROW_COST  = 8'd48;

  // ==========================================================================
  // Line sequencer
  // ==========================================================================

  logic       in_pass;
  logic       reading;
  logic [1:0] pass;
  logic [5:0] line;
  logic [5:0] position;
  logic [7:0] credits;
  logic       rows_written;
  logic       columns_written;
  logic       columns_done;

  // line after the current one
  logic [1:0] next_pass;
  logic [5:0] next_line;
  logic       has_next;

  always_comb begin
    next_pass = pass;
    next_line = line + 6'd1;
    has_next  = 1'b1;
    if (pass == ROWS_FINAL) begin
      has_next = (line != LAST_ROW);
    end else if (line == 6'd63) begin
      next_pass = pass + 2'd1;
      next_line = (pass == COLUMNS_INVERSE) ? FIRST_ROW : 6'd0;
    end
  end

  // A transposing pass starts once the previous pass has written the last sample of the new pass's
  // first line. The final pass starts a row only with the credits for its 48 samples in hand.
  logic [1:0] start_pass;
  logic [5:0] start_line;
  logic       start_allowed;
  logic       line_start;
  logic       line_end;

  assign start_pass = reading ? next_pass : pass;
  assign start_line = reading ? next_line : line;
  assign line_end   = reading && (position == 6'd63);

  always_comb begin
    case (start_pass)
      COLUMNS_FORWARD: start_allowed = (start_line != 6'd0) || rows_written;
      ROWS_FINAL:      start_allowed = (credits >= ROW_COST) && ((start_line == FIRST_ROW) ? columns_written : columns_done);
      default:         start_allowed = 1'b1;
    endcase
  end

  assign line_start = in_pass && start_allowed && (reading ? (line_end && has_next) : 1'b1);

  logic final_read;

  assign final_read = line_end && !has_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pass  <= 1'b0;
      reading  <= 1'b0;
      pass     <= ROWS_FORWARD;
      line     <= '0;
      position <= '0;
    end else begin
      if (splat_done) begin
        in_pass <= 1'b1;
        pass    <= ROWS_FORWARD;
        line    <= '0;
      end else if (final_read) begin
        in_pass <= 1'b0;
      end

      if (reading) begin
        position <= position + 6'd1;
      end
      if (line_end && has_next) begin
        pass <= next_pass;
        line <= next_line;
      end
      if (line_start) begin
        reading <= 1'b1;
      end else if (line_end) begin
        reading <= 1'b0;
      end
    end
  end

  // A row claims its 48 credits when it starts, and they come back only after the transform
  // latency and the row's output, so up to four rows hold credits at once. 192 credits keep one
  // row every 64 cycles (3,072 cycles for the pass), while 64 would allow one row in about 196.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 8'(credit) - ((line_start && start_pass == ROWS_FINAL) ? ROW_COST : 8'd0);
    end
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  logic [5:0] read_x;
  logic [5:0] read_y;
  logic       row_pass;

  assign row_pass = (pass == ROWS_FORWARD) || (pass == ROWS_FINAL);
  assign read_x   = row_pass ? position : line;
  assign read_y   = row_pass ? line : position;

  // address stage
  logic       address_valid;
  logic [3:0] address_bank;
  logic       address_half;
  logic [1:0] address_pass;
  logic [5:0] address_line;
  logic       address_first;
  logic       address_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read      <= '0;
      bank_read_word <= '0;
      address_valid  <= 1'b0;
      address_bank   <= '0;
      address_half   <= 1'b0;
      address_pass   <= '0;
      address_line   <= '0;
      address_first  <= 1'b0;
      address_zero   <= 1'b0;
    end else begin
      bank_read      <= reading ? 16'(1) << read_x[3:0] : '0;
      bank_read_word <= {read_y, read_x[5]};
      address_valid  <= reading;
      address_bank   <= read_x[3:0];
      address_half   <= read_x[4];
      address_pass   <= pass;
      address_line   <= line;
      address_first  <= (position == 6'd0);
      // row 8 is cleared later with the unused rows, since the previous pass may still write its bank
      address_zero   <= reading && (pass == ROWS_FINAL) && (line != FIRST_ROW);
    end
  end

  // data stage
  logic       data_valid;
  logic [3:0] data_bank;
  logic       data_half;
  logic [1:0] data_pass;
  logic [5:0] data_line;
  logic       data_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_bank  <= '0;
      data_half  <= 1'b0;
      data_pass  <= '0;
      data_line  <= '0;
      data_first <= 1'b0;
    end else begin
      data_valid <= address_valid;
      data_bank  <= address_bank;
      data_half  <= address_half;
      data_pass  <= address_pass;
      data_line  <= address_line;
      data_first <= address_first;
    end
  end

  logic [63:0] data_word;
  logic [31:0] data_sample;

  assign data_word   = bank_data[data_bank];
  assign data_sample = data_half ? data_word[63:32] : data_word[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_in_valid   <= 1'b0;
      fft_in_inverse <= 1'b0;
      fft_in_re      <= '0;
      fft_in_im      <= '0;
    end else begin
      fft_in_valid   <= data_valid;
      fft_in_inverse <= data_pass[1];
      fft_in_re      <= data_sample[15:0];
      fft_in_im      <= data_sample[31:16];
    end
  end

  // ==========================================================================
  // Lines in the transform
  // ==========================================================================

  logic [7:0] line_tag   [4];
  logic [1:0] tag_head;
  logic [1:0] tag_tail;
  logic [2:0] tag_count;
  logic [5:0] out_position;
  logic       tag_push;
  logic       tag_pop;

  assign tag_push = data_valid && data_first;
  assign tag_pop  = fft_out_valid && (out_position == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head     <= '0;
      tag_tail     <= '0;
      tag_count    <= '0;
      out_position <= '0;
      for (int i = 0; i < 4; i++) begin
        line_tag[i] <= '0;
      end
    end else begin
      if (tag_push) begin
        line_tag[tag_tail] <= {data_pass, data_line};
        tag_tail           <= tag_tail + 2'd1;
      end
      if (tag_pop) begin
        tag_head <= tag_head + 2'd1;
      end
      tag_count <= tag_count + 3'(tag_push) - 3'(tag_pop);
      if (fft_out_valid) begin
        out_position <= out_position + 6'd1;
      end
    end
  end

  logic [1:0] out_pass;
  logic [5:0] out_line;

  assign {out_pass, out_line} = line_tag[tag_head];
  assign tf_apply             = (out_pass == COLUMNS_FORWARD);
  assign tf_kx                = out_line;
  assign tf_ky                = out_position;
  assign tf_tag               = {out_pass, out_line, out_position};

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  logic [1:0] result_pass;
  logic [5:0] result_line;
  logic [5:0] result_position;
  logic       result_row;
  logic [5:0] result_x;
  logic [5:0] result_y;
  logic       write_back;

  assign {result_pass, result_line, result_position} = tf_out_tag;

  assign result_row = (result_pass == ROWS_FORWARD) || (result_pass == ROWS_FINAL);
  assign result_x   = result_row ? result_position : result_line;
  assign result_y   = result_row ? result_line : result_position;
  assign write_back = tf_out_valid && (result_pass != ROWS_FINAL);

  // The final pass zeroes each half it has read one cycle later, through the same write port.
  logic       written_valid;
  logic [1:0] written_pass;
  logic [5:0] written_line;
  logic [5:0] written_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write       <= '0;
      bank_write_word  <= '0;
      bank_write_half  <= 1'b0;
      bank_write_data  <= '0;
      written_valid    <= 1'b0;
      written_pass     <= '0;
      written_line     <= '0;
      written_position <= '0;
    end else begin
      if (write_back) begin
        bank_write      <= 16'(1) << result_x[3:0];
        bank_write_word <= {result_y, result_x[5]};
        bank_write_half <= result_x[4];
        bank_write_data <= {tf_out_im, tf_out_re};
      end else if (address_zero) begin
        bank_write      <= 16'(1) << address_bank;
        bank_write_word <= bank_read_word;
        bank_write_half <= address_half;
        bank_write_data <= '0;
      end else begin
        bank_write      <= '0;
        bank_write_data <= '0;
      end
      written_valid    <= write_back;
      written_pass     <= result_pass;
      written_line     <= result_line;
      written_position <= result_position;
    end
  end

  // progress of the previous pass, seen in its write cycle
  logic last_line_written;

  assign last_line_written = written_valid && (written_line == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_written    <= 1'b0;
      columns_written <= 1'b0;
      columns_done    <= 1'b0;
    end else if (splat_done) begin
      rows_written    <= 1'b0;
      columns_written <= 1'b0;
      columns_done    <= 1'b0;
    end else begin
      if (last_line_written && written_pass == ROWS_FORWARD && written_position == 6'd0) begin
        rows_written <= 1'b1;
      end
      if (last_line_written && written_pass == COLUMNS_INVERSE && written_position == FIRST_ROW) begin
        columns_written <= 1'b1;
      end
      if (last_line_written && written_pass == COLUMNS_INVERSE && written_position == 6'd63) begin
        columns_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Clear
  // ==========================================================================

  // After reset every word is cleared, one a cycle. In the final pass, rows 0 to 8 and 56 to 63
  // (words 0 to 17 and 112 to 127) are cleared once row 8 has been read and the inverse column
  // pass has written its last sample. Each of those words is written for two cycles, because a
  // bank's write port is taken by a zero write in at most one of them.
  logic clear_final;
  logic clear_second;
  logic clear_wanted;
  logic release_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_write    <= 1'b1;
      clear_word     <= '0;
      clear_final    <= 1'b0;
      clear_second   <= 1'b0;
      clear_wanted   <= 1'b0;
      release_wanted <= 1'b1;
      ready          <= 1'b0;
    end else begin
      if (line_end && pass == ROWS_FINAL && line == FIRST_ROW) begin
        clear_wanted <= 1'b1;
      end else if (clear_wanted && columns_done && !clear_write) begin
        clear_wanted <= 1'b0;
      end

      if (clear_wanted && columns_done && !clear_write) begin
        clear_write  <= 1'b1;
        clear_final  <= 1'b1;
        clear_second <= 1'b0;
        clear_word   <= '0;
      end else if (clear_write) begin
        clear_second <= !clear_second;
        if (!clear_final || clear_second) begin
          if (clear_word == 7'd127) begin
            clear_write <= 1'b0;
          end
          clear_word <= (clear_final && clear_word == 7'd17) ? 7'd112 : clear_word + 7'd1;
        end
      end

      if (final_read) begin
        release_wanted <= 1'b1;
      end else if (splat_start) begin
        release_wanted <= 1'b0;
      end

      if (splat_start) begin
        ready <= 1'b1;
      end
    end
  end

  assign splat_start = release_wanted && !clear_write && !clear_wanted && !in_pass;

  // ==========================================================================
  // Output samples
  // ==========================================================================

  assign sample_valid = tf_out_valid && (result_pass == ROWS_FINAL) && (result_position >= FIRST_ROW) &&
                        (result_position <= LAST_ROW);
  assign sample_data  = {tf_out_im, tf_out_re};
  assign sample_last  = sample_valid && (result_line == LAST_ROW) && (result_position == LAST_ROW);

  // ==========================================================================
  // Status
  // ==========================================================================

  // a tile counts from its last splat write to its last output sample; a short tile can start its
  // passes before the previous one has drained
  logic [1:0] tiles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles <= '0;
    end else begin
      tiles <= tiles + 2'(splat_done) - 2'(sample_last);
    end
  end

  assign busy    = (tiles != 2'd0);
  assign pass_on = in_pass || address_valid || data_valid || fft_in_valid || (tag_count != 3'd0) || tf_busy;

endmodule
