// ----------------------------------------------------------------------------
// talus_fetch_ctrl.sv   Redirect register and line pair request
// ----------------------------------------------------------------------------

module talus_fetch_ctrl (
  input  logic         clk,
  input  logic         core_reset,

  input  logic         redirect_valid,
  input  logic [31:0]  redirect_pc,
  output logic         flush,
  output logic [3:0]   flush_word,

  input  logic [3:0]   lq_free,
  input  logic [1:0]   lp_valid,
  input  logic         cache_enable,

  input  logic         miss_seen,
  input  logic [25:0]  miss_line,
  input  logic         fill_idle,
  input  logic         sram_write,
  input  logic [5:0]   write_set,
  input  logic [7:0]   tag_write,
  input  logic [15:0]  data_write,

  output logic [11:0]  bank_set,
  output logic [7:0]   tag_ce,
  output logic [7:0]   tag_we,
  output logic [15:0]  data_ce,
  output logic [15:0]  data_we,

  output logic         f2_used,
  output logic         f2_single,
  output logic         f2_swap,
  output logic         f2_enable,
  output logic [37:0]  f2_tag,
  output logic [11:0]  f2_set
);

  logic        redirect_held;
  logic [31:2] redirect_target;
  logic [25:0] redirect_line;

  logic        fetch_run;
  logic        fetch_wait;
  logic [25:0] fetch_line;

  logic [1:0]  f2_lines;
  logic [3:0]  in_flight;
  logic        credit_pair;
  logic        credit_line;
  logic        issue;
  logic        single;
  logic [25:0] pair_line;
  logic [25:0] next_line;
  logic [25:0] even_line;

  logic        f2_valid;

  // ==========================================================================
  // R stage
  // ==========================================================================

  // No reset here: a redirect sampled on the edge that releases the core
  // reset must be taken.
  always_ff @(posedge clk) begin
    redirect_held   <= redirect_valid;
    redirect_target <= redirect_pc[31:2];
  end

  assign redirect_line = redirect_target[31:6];
  assign flush         = redirect_held;
  assign flush_word    = redirect_target[5:2];

  // ==========================================================================
  // F1 stage
  // ==========================================================================

  // Line credit
  // Every line of a read still in F2 or W is counted, so lq_free always
  // leaves room for the lines issued now.
  assign f2_lines    = {f2_valid && !f2_single, f2_single};
  assign in_flight   = {2'b00, f2_lines} + {3'b000, lp_valid[1]} + {3'b000, lp_valid[0]};
  assign credit_pair = lq_free >= (in_flight + 4'd2);
  assign credit_line = lq_free > in_flight;

  // Pair choice
  // A redirect issues without credit because the queue empties on this edge.
  // With room for one line only, line L is read alone and the next pair
  // starts at L+1. Waiting for room for two would keep a run of two-line
  // bundles that straddles the pair reads one line short at every bundle.
  always_comb begin
    pair_line = fetch_line;
    issue     = 1'b0;
    single    = 1'b0;
    if (flush) begin
      pair_line = redirect_line;
      issue     = !sram_write;
    end else if (fetch_run && !miss_seen && (!fetch_wait || fill_idle)) begin
      issue     = !sram_write && credit_line;
      single    = !credit_pair;
    end
  end

  // Line L+1 lives in the other bank, one set on when L is odd
  assign next_line = pair_line + 26'd1;
  assign even_line = pair_line[0] ? next_line : pair_line;

  // Stream state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_run  <= 1'b0;
      fetch_wait <= 1'b0;
    end else if (flush) begin
      fetch_run  <= 1'b1;
      fetch_wait <= 1'b0;
    end else if (miss_seen) begin
      fetch_wait <= 1'b1;
    end else if (issue) begin
      fetch_wait <= 1'b0;
    end
  end

  // Next pair, or the missing line to replay from
  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_line <= single ? next_line : pair_line + 26'd2;
    end else if (flush) begin
      fetch_line <= redirect_line;
    end else if (miss_seen) begin
      fetch_line <= miss_line;
    end
  end

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  // Fill and walk writes take the single port, and the read waits.
  // A single-line read still reads both banks and drops line L+1, which keeps
  // the credit test off the macro enables.
  assign bank_set = sram_write ? {write_set, write_set} : {pair_line[6:1], even_line[6:1]};
  assign tag_ce   = tag_write | {8{issue}};
  assign tag_we   = tag_write;
  assign data_ce  = data_write | {16{issue}};
  assign data_we  = data_write;

  // ==========================================================================
  // Tag pair register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      f2_valid  <= 1'b0;
      f2_single <= 1'b0;
      f2_enable <= 1'b0;
    end else begin
      f2_valid  <= issue;
      f2_single <= issue && single;
      f2_enable <= cache_enable;
    end
  end

  always_ff @(posedge clk) begin
    f2_tag  <= {pair_line[25:7], even_line[25:7]};
    f2_set  <= {pair_line[6:1], even_line[6:1]};
    f2_swap <= pair_line[0];
  end

  // Reads issued before a redirect or after a missing line are dropped
  assign f2_used = f2_valid && !flush && !miss_seen;

endmodule
