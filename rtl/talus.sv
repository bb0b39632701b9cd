// ----------------------------------------------------------------------------
// talus.sv   Talus-IC instruction cache and slot expander, top
// ----------------------------------------------------------------------------

module talus #(
  parameter int FQ_DEPTH = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  input  logic          redirect_valid,
  input  logic [31:0]   redirect_pc,

  output logic          bundle_valid,
  input  logic          bundle_ready,
  output logic [511:0]  bundle_op,
  output logic [15:0]   bundle_slot_valid,
  output logic [31:0]   bundle_pc,
  output logic          bundle_stop,

  output logic          miss_valid,
  input  logic          miss_ready,
  output logic [31:6]   miss_addr,

  input  logic          refill_valid,
  output logic          refill_ready,
  input  logic [255:0]  refill_data,

  input  logic          ahb_hsel,
  input  logic [7:0]    ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_run;
  logic core_reset;

  talus_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .core_run   (core_run),
    .core_reset (core_reset)
  );

  // --------------------------------------------------------------------------
  // Register slave and crossings
  // --------------------------------------------------------------------------

  logic        ctrl_enable;
  logic        invalidate_req;
  logic        invalidate_ack;
  logic        snapshot_req;
  logic        snapshot_clear;
  logic        snapshot_ack;
  logic [15:0] snapshot_count;

  logic        cache_enable;
  logic        inval_start;
  logic        inval_busy;
  logic [1:0]  parity_errors;

  talus_ahb_slave u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ctrl_enable    (ctrl_enable),
    .invalidate_req (invalidate_req),
    .invalidate_ack (invalidate_ack),
    .snapshot_req   (snapshot_req),
    .snapshot_clear (snapshot_clear),
    .snapshot_ack   (snapshot_ack),
    .snapshot_count (snapshot_count)
  );

  talus_regs_core u_regs_core (
    .clk            (clk),
    .core_reset     (core_reset),
    .ctrl_enable    (ctrl_enable),
    .invalidate_req (invalidate_req),
    .invalidate_ack (invalidate_ack),
    .snapshot_req   (snapshot_req),
    .snapshot_clear (snapshot_clear),
    .snapshot_ack   (snapshot_ack),
    .snapshot_count (snapshot_count),
    .cache_enable   (cache_enable),
    .inval_start    (inval_start),
    .inval_busy     (inval_busy),
    .parity_errors  (parity_errors)
  );

  // --------------------------------------------------------------------------
  // Fetch side
  // --------------------------------------------------------------------------

  logic          flush;
  logic [3:0]    flush_word;
  logic [3:0]    lq_free;
  logic [1:0]    lp_valid;
  logic [1023:0] lp_data;
  logic [25:0]   lp_line;

  logic          miss_seen;
  logic [25:0]   miss_line;
  logic          fill_idle;
  logic          sram_write;
  logic [5:0]    write_set;
  logic [7:0]    tag_write;
  logic [15:0]   data_write;
  logic [20:0]   write_tag;
  logic [255:0]  write_data;

  logic [11:0]   bank_set;
  logic [7:0]    tag_ce;
  logic [7:0]    tag_we;
  logic [15:0]   data_ce;
  logic [15:0]   data_we;

  logic          f2_used;
  logic          f2_single;
  logic          f2_swap;
  logic          f2_enable;
  logic [37:0]   f2_tag;
  logic [11:0]   f2_set;

  logic [7:0]    way_hit;
  logic [1:0]    bank_hit;
  logic [7:0]    way_valid;
  logic [7:0]    way_error;
  logic [1023:0] column_data;
  logic [1:0]    line_hit;

  logic          fill_complete;
  logic [25:0]   fill_line;
  logic [511:0]  fill_data;

  logic          core_miss_valid;
  logic          core_refill_ready;

  talus_fetch_ctrl u_fetch (
    .clk            (clk),
    .core_reset     (core_reset),
    .redirect_valid (redirect_valid),
    .redirect_pc    (redirect_pc),
    .flush          (flush),
    .flush_word     (flush_word),
    .lq_free        (lq_free),
    .lp_valid       (lp_valid),
    .cache_enable   (cache_enable),
    .miss_seen      (miss_seen),
    .miss_line      (miss_line),
    .fill_idle      (fill_idle),
    .sram_write     (sram_write),
    .write_set      (write_set),
    .tag_write      (tag_write),
    .data_write     (data_write),
    .bank_set       (bank_set),
    .tag_ce         (tag_ce),
    .tag_we         (tag_we),
    .data_ce        (data_ce),
    .data_we        (data_we),
    .f2_used        (f2_used),
    .f2_single      (f2_single),
    .f2_swap        (f2_swap),
    .f2_enable      (f2_enable),
    .f2_tag         (f2_tag),
    .f2_set         (f2_set)
  );

  // Tag banks, even lines in bank 0
  talus_tag_bank u_tag_bank0 (
    .clk          (clk),
    .set          (bank_set[5:0]),
    .chip_enable  (tag_ce[3:0]),
    .write_enable (tag_we[3:0]),
    .write_tag    (write_tag),
    .lookup_tag   (f2_tag[18:0]),
    .enable       (f2_enable),
    .hit          (way_hit[3:0]),
    .hit_any      (bank_hit[0]),
    .way_valid    (way_valid[3:0]),
    .way_error    (way_error[3:0])
  );

  talus_tag_bank u_tag_bank1 (
    .clk          (clk),
    .set          (bank_set[11:6]),
    .chip_enable  (tag_ce[7:4]),
    .write_enable (tag_we[7:4]),
    .write_tag    (write_tag),
    .lookup_tag   (f2_tag[37:19]),
    .enable       (f2_enable),
    .hit          (way_hit[7:4]),
    .hit_any      (bank_hit[1]),
    .way_valid    (way_valid[7:4]),
    .way_error    (way_error[7:4])
  );

  // Data columns: column 2*bank + half, low half (words 0 to 7) first
  talus_data_column u_data_col0 (
    .clk          (clk),
    .set          (bank_set[5:0]),
    .chip_enable  (data_ce[3:0]),
    .write_enable (data_we[3:0]),
    .write_data   (write_data),
    .hit          (way_hit[3:0]),
    .read_data    (column_data[255:0])
  );

  talus_data_column u_data_col1 (
    .clk          (clk),
    .set          (bank_set[5:0]),
    .chip_enable  (data_ce[7:4]),
    .write_enable (data_we[7:4]),
    .write_data   (write_data),
    .hit          (way_hit[3:0]),
    .read_data    (column_data[511:256])
  );

  talus_data_column u_data_col2 (
    .clk          (clk),
    .set          (bank_set[11:6]),
    .chip_enable  (data_ce[11:8]),
    .write_enable (data_we[11:8]),
    .write_data   (write_data),
    .hit          (way_hit[7:4]),
    .read_data    (column_data[767:512])
  );

  talus_data_column u_data_col3 (
    .clk          (clk),
    .set          (bank_set[11:6]),
    .chip_enable  (data_ce[15:12]),
    .write_enable (data_we[15:12]),
    .write_data   (write_data),
    .hit          (way_hit[7:4]),
    .read_data    (column_data[1023:768])
  );

  talus_line_pair u_line_pair (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .flush         (flush),
    .f2_used       (f2_used),
    .f2_single     (f2_single),
    .f2_swap       (f2_swap),
    .f2_tag        (f2_tag),
    .f2_set        (f2_set),
    .bank_hit      (bank_hit),
    .column_data   (column_data),
    .fill_complete (fill_complete),
    .fill_line     (fill_line),
    .fill_data     (fill_data),
    .line_hit      (line_hit),
    .lp_valid      (lp_valid),
    .lp_data       (lp_data),
    .lp_line       (lp_line)
  );

  talus_miss_ctrl u_miss (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .flush         (flush),
    .cache_enable  (cache_enable),
    .inval_start   (inval_start),
    .inval_busy    (inval_busy),
    .parity_errors (parity_errors),
    .f2_used       (f2_used),
    .f2_single     (f2_single),
    .f2_swap       (f2_swap),
    .f2_tag        (f2_tag),
    .f2_set        (f2_set),
    .line_hit      (line_hit),
    .way_valid     (way_valid),
    .way_error     (way_error),
    .miss_seen     (miss_seen),
    .miss_line     (miss_line),
    .fill_idle     (fill_idle),
    .miss_valid    (core_miss_valid),
    .miss_ready    (miss_ready),
    .miss_addr     (miss_addr),
    .refill_valid  (refill_valid),
    .refill_ready  (core_refill_ready),
    .refill_data   (refill_data),
    .fill_complete (fill_complete),
    .fill_line     (fill_line),
    .fill_data     (fill_data),
    .sram_write    (sram_write),
    .write_set     (write_set),
    .tag_write     (tag_write),
    .data_write    (data_write),
    .write_tag     (write_tag),
    .write_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // Bundle side
  // --------------------------------------------------------------------------

  logic [1:0]    release_count;
  logic [7:0]    lq_present;
  logic [4095:0] lq_data;
  logic [767:0]  lq_word_end;
  logic [39:0]   lq_pad_start;
  logic [207:0]  lq_line;

  logic [6:0]    position_next;
  logic          align_hold;
  logic          window_present;
  logic          align_valid;
  logic [16:0]   align_header;
  logic [511:0]  align_ops;
  logic [31:2]   align_pc;

  logic [511:0]  expand_op;
  logic [15:0]   expand_slot_valid;
  logic          expand_stop;
  logic [31:2]   expand_pc;

  logic          fq_full;
  logic          core_bundle_valid;

  talus_line_queue u_line_queue (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .flush         (flush),
    .lp_valid      (lp_valid),
    .lp_data       (lp_data),
    .lp_line       (lp_line),
    .release_count (release_count),
    .lq_free       (lq_free),
    .lq_present    (lq_present),
    .lq_data       (lq_data),
    .lq_word_end   (lq_word_end),
    .lq_pad_start  (lq_pad_start),
    .lq_line       (lq_line)
  );

  talus_boundary u_boundary (
    .clk            (clk),
    .core_reset     (core_reset),
    .flush          (flush),
    .flush_word     (flush_word),
    .lq_present     (lq_present),
    .lq_word_end    (lq_word_end),
    .lq_pad_start   (lq_pad_start),
    .align_valid    (align_valid),
    .fq_full        (fq_full),
    .bundle_ready   (bundle_ready),
    .position_next  (position_next),
    .release_count  (release_count),
    .align_hold     (align_hold),
    .window_present (window_present)
  );

  talus_realign u_realign (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .flush          (flush),
    .position_next  (position_next),
    .align_hold     (align_hold),
    .window_present (window_present),
    .lq_data        (lq_data),
    .lq_line        (lq_line),
    .align_valid    (align_valid),
    .align_header   (align_header),
    .align_ops      (align_ops),
    .align_pc       (align_pc)
  );

  talus_expand u_expand (
    .align_header      (align_header),
    .align_ops         (align_ops),
    .align_pc          (align_pc),
    .expand_op         (expand_op),
    .expand_slot_valid (expand_slot_valid),
    .expand_stop       (expand_stop),
    .expand_pc         (expand_pc)
  );

  talus_fetch_queue #(
    .FQ_DEPTH (FQ_DEPTH)
  ) u_fetch_queue (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .redirect_valid    (redirect_valid),
    .flush             (flush),
    .align_valid       (align_valid),
    .expand_op         (expand_op),
    .expand_slot_valid (expand_slot_valid),
    .expand_stop       (expand_stop),
    .expand_pc         (expand_pc),
    .bundle_ready      (bundle_ready),
    .fq_full           (fq_full),
    .bundle_valid      (core_bundle_valid),
    .bundle_op         (bundle_op),
    .bundle_slot_valid (bundle_slot_valid),
    .bundle_pc         (bundle_pc),
    .bundle_stop       (bundle_stop)
  );

  // --------------------------------------------------------------------------
  // Port handshakes
  // --------------------------------------------------------------------------

  // Gated with the synchronizer output so that they fall as soon as rst_n
  // falls, before the first clk edge resets the units behind them
  assign bundle_valid = core_bundle_valid & core_run;
  assign miss_valid   = core_miss_valid & core_run;
  assign refill_ready = core_refill_ready & core_run;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
