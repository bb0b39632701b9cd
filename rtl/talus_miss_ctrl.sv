// ----------------------------------------------------------------------------
// talus_miss_ctrl.sv   Miss request, refill, fill buffer, invalidate walk
// ----------------------------------------------------------------------------

module talus_miss_ctrl (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         cache_enable,
  input  logic         inval_start,
  output logic         inval_busy,
  output logic [1:0]   parity_errors,

  input  logic         f2_used,
  input  logic         f2_single,
  input  logic         f2_swap,
  input  logic [37:0]  f2_tag,
  input  logic [11:0]  f2_set,
  input  logic [1:0]   line_hit,
  input  logic [7:0]   way_valid,
  input  logic [7:0]   way_error,

  output logic         miss_seen,
  output logic [25:0]  miss_line,
  output logic         fill_idle,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [25:0]  miss_addr,
  input  logic         refill_valid,
  output logic         refill_ready,
  input  logic [255:0] refill_data,

  output logic         fill_complete,
  output logic [25:0]  fill_line,
  output logic [511:0] fill_data,

  output logic         sram_write,
  output logic [5:0]   write_set,
  output logic [7:0]   tag_write,
  output logic [15:0]  data_write,
  output logic [20:0]  write_tag,
  output logic [255:0] write_data
);

  logic [25:0]  bank_line [2];
  logic         miss_bank;
  logic         pair_missed;
  logic [1:0]   bank_error;
  logic [1:0]   line_error;
  logic [1:0]   hit_error;
  logic [1:0]   appended_error;
  logic         missed_error;
  logic [3:0]   seen_valid;
  logic [3:0]   seen_error;
  logic         seen_idle;

  logic [3:0]   clean_ways;
  logic [1:0]   choice;
  logic         choice_pointer;
  logic [1:0]   pointer [2];
  logic [1:0]   victim;
  logic         victim_pointer;
  logic [3:0]   victim_way;

  logic         raise;
  logic         accept;
  logic         take;
  logic         beat_second;
  logic         beat_valid;
  logic         beat_high;
  logic         victim_write;
  logic         fill_enable;
  logic         write_beat;
  logic         write_new_tag;
  logic [255:0] refill_hold;
  logic         low_clk;
  logic         high_clk;
  logic [255:0] fill_low;
  logic [255:0] fill_high;

  logic         walk_pending;
  logic         walk_active;
  logic [5:0]   walk_index;

  // ==========================================================================
  // F2 outcome
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_line[bank]  = {f2_tag[19*bank +: 19], f2_set[6*bank +: 6], bank[0]};
    assign bank_error[bank] = |way_error[4*bank +: 4];
  end

  // Line 1 counts only in a pair read and behind a present line 0
  assign pair_missed = f2_used && !(line_hit[0] && (line_hit[1] || f2_single));
  assign miss_bank   = line_hit[0] ? !f2_swap : f2_swap;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_seen <= 1'b0;
    end else begin
      miss_seen <= pair_missed;
    end
  end

  always_ff @(posedge clk) begin
    miss_line  <= bank_line[miss_bank];
    seen_valid <= way_valid[4*miss_bank +: 4];
    seen_error <= way_error[4*miss_bank +: 4];
    seen_idle  <= fill_idle;
  end

  // Parity count
  // An error is counted a cycle after the lookup, once it is known whether the
  // line is appended or its miss requested. A redirect or a busy miss control
  // drops the line, and its error with it.
  assign line_error[0] = f2_swap ? bank_error[1] : bank_error[0];
  assign line_error[1] = f2_swap ? bank_error[0] : bank_error[1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hit_error <= 2'b00;
    end else begin
      hit_error[0] <= f2_used && line_hit[0] && line_error[0];
      hit_error[1] <= f2_used && !f2_single && line_hit[0] && line_hit[1] && line_error[1];
    end
  end

  assign appended_error = hit_error & {2{!flush}};
  assign missed_error   = raise && |seen_error;
  assign parity_errors  = {1'b0, appended_error[0]} + {1'b0, appended_error[1]} + {1'b0, missed_error};

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  assign clean_ways = ~seen_valid & ~seen_error;

  always_comb begin
    choice         = pointer[miss_line[0]];
    choice_pointer = 1'b1;
    if (|clean_ways) begin
      choice_pointer = 1'b0;
      casez (clean_ways)
        4'b???1: choice = 2'd0;
        4'b??10: choice = 2'd1;
        4'b?100: choice = 2'd2;
        default: choice = 2'd3;
      endcase
    end else if (|seen_error) begin
      choice_pointer = 1'b0;
      casez (seen_error)
        4'b???1: choice = 2'd0;
        4'b??10: choice = 2'd1;
        4'b?100: choice = 2'd2;
        default: choice = 2'd3;
      endcase
    end
  end

  // Round-robin pointer per bank, moved only when it chose an allocated victim
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pointer[0] <= 2'd0;
      pointer[1] <= 2'd0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (accept && cache_enable && victim_pointer && miss_addr[0] == 1'(bank)) begin
          pointer[bank] <= pointer[bank] + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Miss request
  // ==========================================================================

  // A miss seen while the redirect register is set belongs to the old stream,
  // and one seen while busy is found again by the replay. A lookup made while
  // a fill was still being written can miss the line that the fill completes,
  // and its ways are stale, so it is replayed as well.
  assign raise  = miss_seen && !flush && seen_idle && fill_idle && !walk_active && !walk_pending;
  assign accept = miss_valid && miss_ready;
  assign take   = refill_valid && refill_ready;

  always_ff @(posedge clk) begin
    if (raise) begin
      miss_addr      <= miss_line;
      victim         <= choice;
      victim_pointer <= choice_pointer;
    end
  end

  assign fill_line = miss_addr;

  // ==========================================================================
  // Fill sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_valid   <= 1'b0;
      refill_ready <= 1'b0;
      beat_second  <= 1'b0;
      beat_valid   <= 1'b0;
      beat_high    <= 1'b0;
      victim_write <= 1'b0;
      fill_enable  <= 1'b0;
    end else begin
      if (raise) begin
        miss_valid <= 1'b1;
      end else if (accept) begin
        miss_valid <= 1'b0;
      end

      if (accept) begin
        refill_ready <= 1'b1;
      end else if (take && beat_second) begin
        refill_ready <= 1'b0;
      end

      if (accept) begin
        beat_second <= 1'b0;
      end else if (take) begin
        beat_second <= 1'b1;
      end

      if (accept) begin
        fill_enable <= cache_enable;
      end

      if (take) begin
        beat_high <= beat_second;
      end

      beat_valid   <= take;
      victim_write <= accept && cache_enable;
    end
  end

  assign fill_idle = !miss_valid && !refill_ready && !beat_valid;

  // Refill input register
  always_ff @(posedge clk) begin
    refill_hold <= refill_data;
  end

  // ==========================================================================
  // Fill buffer
  // ==========================================================================

  talus_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (beat_valid && !beat_high),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  talus_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (beat_valid && beat_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    fill_low <= refill_hold;
  end

  always_ff @(posedge high_clk) begin
    fill_high <= refill_hold;
  end

  assign fill_data = {fill_high, fill_low};

  // Complete only on the edge that also writes the new tag
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_complete <= 1'b0;
    end else if (walk_active || raise) begin
      fill_complete <= 1'b0;
    end else if (beat_valid && beat_high) begin
      fill_complete <= 1'b1;
    end
  end

  // ==========================================================================
  // Invalidate walk
  // ==========================================================================

  // The walk also starts out of every core reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_pending <= 1'b0;
      walk_active  <= 1'b1;
      walk_index   <= 6'd0;
    end else if (walk_active) begin
      walk_index <= walk_index + 6'd1;
      if (walk_index == 6'd63) begin
        walk_active <= 1'b0;
      end
    end else if (walk_pending && fill_idle) begin
      walk_pending <= 1'b0;
      walk_active  <= 1'b1;
    end else if (inval_start) begin
      walk_pending <= 1'b1;
    end
  end

  assign inval_busy = walk_pending || walk_active;

  // ==========================================================================
  // SRAM writes
  // ==========================================================================

  assign victim_way    = 4'b0001 << victim;
  assign write_beat    = beat_valid && fill_enable;
  assign write_new_tag = write_beat && beat_high;

  assign sram_write = walk_active || victim_write || write_beat;
  assign write_set  = walk_active ? walk_index : miss_addr[6:1];
  assign write_data = refill_hold;

  // Tag word {parity, valid, tag}; zero is invalid with correct parity
  assign write_tag = write_new_tag ? {^miss_addr[25:7] ^ 1'b1, 1'b1, miss_addr[25:7]} : 21'd0;

  always_comb begin
    tag_write  = 8'd0;
    data_write = 16'd0;
    if (walk_active) begin
      tag_write = 8'hff;
    end
    // Constant slices, so that every tool reads the same write enables
    for (int bank = 0; bank < 2; bank++) begin
      if ((victim_write || write_new_tag) && miss_addr[0] == 1'(bank)) begin
        tag_write[4*bank +: 4] = victim_way;
      end
    end
    for (int column = 0; column < 4; column++) begin
      if (write_beat && {miss_addr[0], beat_high} == 2'(column)) begin
        data_write[4*column +: 4] = victim_way;
      end
    end
  end

endmodule
