// ----------------------------------------------------------------------------
// talus_line_pair.sv   Bank order, fill buffer match, line pair register
// ----------------------------------------------------------------------------

module talus_line_pair (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,
  input  logic          flush,

  input  logic          f2_used,
  input  logic          f2_single,
  input  logic          f2_swap,
  input  logic [37:0]   f2_tag,
  input  logic [11:0]   f2_set,
  input  logic [1:0]    bank_hit,
  input  logic [1023:0] column_data,

  input  logic          fill_complete,
  input  logic [25:0]   fill_line,
  input  logic [511:0]  fill_data,

  output logic [1:0]    line_hit,
  output logic [1:0]    lp_valid,
  output logic [1023:0] lp_data,
  output logic [25:0]   lp_line
);

  logic [25:0]  bank_line  [2];
  logic [1:0]   fill_match;
  logic [1:0]   bank_found;
  logic [511:0] bank_data  [2];
  logic [511:0] line0_data;
  logic [511:0] line1_data;
  logic [25:0]  line0;

  logic         pair_clk;
  logic [1:0]   lp_valid_q;

  // ==========================================================================
  // Fill buffer match per bank
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_line[bank]  = {f2_tag[19*bank +: 19], f2_set[6*bank +: 6], bank[0]};
    assign fill_match[bank] = fill_complete && (fill_line == bank_line[bank]);
    assign bank_found[bank] = fill_match[bank] || bank_hit[bank];
    assign bank_data[bank]  = fill_match[bank] ? fill_data : column_data[512*bank +: 512];
  end

  // ==========================================================================
  // Bank order
  // ==========================================================================

  assign line_hit[0] = f2_swap ? bank_found[1] : bank_found[0];
  assign line_hit[1] = f2_swap ? bank_found[0] : bank_found[1];
  assign line0_data  = f2_swap ? bank_data[1] : bank_data[0];
  assign line1_data  = f2_swap ? bank_data[0] : bank_data[1];
  assign line0       = f2_swap ? bank_line[1] : bank_line[0];

  // ==========================================================================
  // Line pair register
  // ==========================================================================

  talus_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (f2_used),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    lp_data <= {line1_data, line0_data};
    lp_line <= line0;
  end

  // Line 1 is kept only behind a present line 0, so the queue stays in order
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lp_valid_q <= 2'b00;
    end else begin
      lp_valid_q <= {f2_used && !f2_single && line_hit[0] && line_hit[1], f2_used && line_hit[0]};
    end
  end

  // The pair loaded on the redirect edge belongs to the old stream
  assign lp_valid = flush ? 2'b00 : lp_valid_q;

endmodule
