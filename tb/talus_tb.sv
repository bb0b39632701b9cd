// ----------------------------------------------------------------------------
// talus_tb.sv   Talus-IC top-level self-checking testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module talus_tb;

  import talus_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Design under test and its neighbours
  // ----------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn;

  logic         redirect_valid = 1'b0;
  logic [31:0]  redirect_pc = '0;

  logic         bundle_valid;
  logic         bundle_ready = 1'b0;
  logic [511:0] bundle_op;
  logic [15:0]  bundle_slot_valid;
  logic [31:0]  bundle_pc;
  logic         bundle_stop;

  logic         miss_valid;
  logic         miss_ready;
  logic [31:6]  miss_addr;
  logic         refill_valid;
  logic         refill_ready;
  logic [255:0] refill_data;

  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  talus dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .redirect_valid    (redirect_valid),
    .redirect_pc       (redirect_pc),
    .bundle_valid      (bundle_valid),
    .bundle_ready      (bundle_ready),
    .bundle_op         (bundle_op),
    .bundle_slot_valid (bundle_slot_valid),
    .bundle_pc         (bundle_pc),
    .bundle_stop       (bundle_stop),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_addr         (miss_addr),
    .refill_valid      (refill_valid),
    .refill_ready      (refill_ready),
    .refill_data       (refill_data),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  talus_l2_model u_l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_addr    (miss_addr),
    .refill_ready (refill_ready),
    .refill_valid (refill_valid),
    .refill_data  (refill_data)
  );

  talus_ahb_master u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  talus_bundle_checker u_checker (
    .clk               (clk),
    .rst_n             (rst_n),
    .redirect_valid    (redirect_valid),
    .redirect_pc       (redirect_pc),
    .bundle_valid      (bundle_valid),
    .bundle_ready      (bundle_ready),
    .bundle_op         (bundle_op),
    .bundle_slot_valid (bundle_slot_valid),
    .bundle_pc         (bundle_pc),
    .bundle_stop       (bundle_stop)
  );

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------

  localparam logic [7:0] CTRL          = 8'h00;
  localparam logic [7:0] INVALIDATE    = 8'h04;
  localparam logic [7:0] PARITY_ERRORS = 8'h08;

  localparam logic [25:0] FILLER_LINE = 26'h0040000;
  localparam logic [25:0] SPARE_LINE  = 26'h0080000;

  // ----------------------------------------------------------------------------
  // Random choices
  // ----------------------------------------------------------------------------

  logic [31:0] random_state = 32'h0000_1111;
  logic [31:0] ready_state = 32'h0000_4444;

  function automatic int roll(input int range);
    random_state = next_random(random_state);
    return (range <= 0) ? 0 : int'(random_state[30:8] % range);
  endfunction

  function automatic logic [31:0] random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // ----------------------------------------------------------------------------
  // Bundle ready
  // ----------------------------------------------------------------------------

  int ready_percent = 100;
  bit ready_manual = 1'b0;
  bit ready_bursts = 1'b0;
  bit burst_level = 1'b1;
  int burst_left = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(clk_drive_ns());
      ready_state = next_random(ready_state);
      if (ready_manual) begin
        continue;
      end
      if (ready_bursts) begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left  = 1 + int'(ready_state[27:24]);
        end
        burst_left--;
        bundle_ready = burst_level;
      end else begin
        bundle_ready = int'(ready_state[30:8] % 100) < ready_percent;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence helpers
  // ----------------------------------------------------------------------------

  // Every helper returns at a drive point of clk
  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #(clk_drive_ns());
      if (!redirect_valid) begin
        redirect_pc = random_word();
      end
    end
  endtask

  task automatic redirect(input logic [31:0] target, input bit measured = 1'b0);
    logic [31:0] noise;
    cycles(1);
    noise                  = random_word();
    u_checker.measure_next = measured;
    redirect_valid         = 1'b1;
    redirect_pc            = {target[31:2], noise[1:0]};
    cycles(1);
    redirect_valid = 1'b0;
  endtask

  task automatic wait_bundles(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (u_checker.stream_bundles < count) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: %0d of %0d bundles after %0d cycles", what, u_checker.stream_bundles, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_pc(input logic [31:0] pc, input int limit, input string what);
    int waited;
    waited = 0;
    while (u_checker.stream_bundles == 0 || u_checker.stream_last_pc != pc) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: bundle at %08h not delivered after %0d cycles", what, pc, limit));
        return;
      end
    end
  endtask

  // Quiet means no request or fill for 16 cycles in a row, since fetch
  // leaves a few idle cycles between one fill and its next miss
  task automatic wait_quiet(input int limit, input string what);
    int waited;
    int idle;
    waited = 0;
    idle   = 0;
    while (idle < 16) begin
      idle = (u_l2.quiet() && !miss_valid) ? idle + 1 : 0;
      cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: miss channel still busy after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_l2_state(input int state, input logic [25:0] line, input int limit, input string what);
    int waited;
    waited = 0;
    while (u_l2.state != state || u_l2.owed_line != line) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: L2 never reached state %0d for line %07h", what, state, line));
        return;
      end
    end
  endtask

  // Returns at the drive point after the edge that takes beat 1 of the line
  task automatic wait_second_beat(input logic [25:0] line, input int limit, input string what);
    int waited;
    int beats;
    waited = 0;
    beats  = u_l2.beats;
    while (!(u_l2.beats > beats && u_l2.state == L2_IDLE && u_l2.owed_line == line)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: beat 1 of line %07h not taken after %0d cycles", what, line, limit));
        return;
      end
    end
  endtask

  task automatic wait_request_waiting(input int limit, input string what);
    int waited;
    waited = 0;
    while (!u_l2.request_waiting) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: no miss request after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // Stops fetch by holding bundle_ready low until the queues are full and
  // the miss channel is idle
  task automatic quiesce();
    ready_percent = 0;
    ready_bursts  = 1'b0;
    cycles(40);
    wait_quiet(3000, "quiesce");
  endtask

  task automatic fast_l2();
    u_l2.accept_percent   = 100;
    u_l2.first_delay_max  = 0;
    u_l2.second_delay_max = 0;
  endtask

  task automatic slow_l2();
    u_l2.accept_percent   = 50;
    u_l2.first_delay_max  = 8;
    u_l2.second_delay_max = 5;
  endtask

  function automatic logic [31:0] bundle_address(input int index);
    return image_address(bundle_word[index]);
  endfunction

  function automatic logic [31:0] line_address(input logic [25:0] line);
    return {line, 6'd0};
  endfunction

  // A bundle of the image that starts at the given word, below a line limit
  function automatic int bundle_at_word(input int word, input int line_limit);
    int start;
    int index;
    start = roll(bundle_total);
    for (int i = 0; i < bundle_total; i++) begin
      index = (start + i) % bundle_total;
      if (bundle_word[index] % 16 == word && bundle_word[index] / 16 < line_limit) begin
        return index;
      end
    end
    return 0;
  endfunction

  function automatic logic [25:0] random_filler_line();
    return FILLER_LINE + 26'(roll(65536));
  endfunction

  // Bundle starts, line starts and now and then padding, which is taken as
  // a header with no slots
  function automatic logic [31:0] random_target();
    int choice;
    choice = roll(20);
    if (choice == 0) begin
      return image_address(padding_word[roll(padding_total)]);
    end
    if (choice < 12) begin
      return bundle_address(roll(bundle_total));
    end
    return line_address(random_filler_line());
  endfunction

  // Asserts rst_n part way through a cycle and releases it at a drive
  // point, so that the next two edges are e1 and e2
  task automatic core_reset(input int length);
    @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_drive_ns());
    rst_n = 1'b1;
  endtask

  // Releases rst_n just before or just after an edge X, and returns at the
  // drive point after X with the number of X
  task automatic release_near_edge(input int length, input bit late, output longint edge_number);
    @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b0;
    repeat (length - 1) @(posedge clk);
    if (late) begin
      @(posedge clk);
      #0.05;
      rst_n = 1'b1;
      #(clk_drive_ns() - 0.05);
    end else begin
      #(clk_period_ns - 0.05);
      rst_n = 1'b1;
      @(posedge clk);
      #(clk_drive_ns());
    end
    edge_number = u_checker.edge_count;
  endtask

  // Core clock period from the next rising edge on
  real clk_next_ns = 1.176;

  task automatic set_core_period(input real period);
    clk_next_ns = period;
    @(posedge clk);
    #(clk_drive_ns());
  endtask

  task automatic set_enable(input bit value);
    u_ahb.write_register(CTRL, {31'd0, value});
    cycles(8);
  endtask

  task automatic wait_invalidate_done(input int limit, input string what);
    logic [31:0] busy;
    int          polls;
    polls = 0;
    busy  = 32'd1;
    while (busy[0]) begin
      u_ahb.read_register(INVALIDATE, busy);
      polls++;
      if (polls > limit) begin
        report_error($sformatf("%s: INVALIDATE still busy after %0d reads", what, limit));
        return;
      end
    end
    if (busy !== 32'd0) begin
      report_error($sformatf("%s: INVALIDATE read %08h", what, busy));
    end
  endtask

  task automatic bring_up(input bit enable);
    u_ahb.wait_reset_end();
    repeat (10) @(posedge clk);
    #(clk_drive_ns());
    rst_n = 1'b1;
    if (enable) begin
      set_enable(1'b1);
    end
    cycles(90);
  endtask

  // Parity errors in every way of one set address, for exactly the pair read
  // of a redirect to the given line, with fetch otherwise stopped
  task automatic inject_parity(input logic [25:0] line);
    quiesce();
    tag_flip_mask = 21'd1 << roll(21);
    tag_flip_sets = 64'd1 << line[6:1];
    if (trace) begin
      $display("%0.3f ns parity flip of set %0d for line %07h", $realtime, line[6:1], line);
    end
    redirect_valid = 1'b1;
    redirect_pc    = line_address(line);
    cycles(1);
    redirect_valid = 1'b0;
    cycles(2);
    tag_flip_sets = '0;
    ready_percent = 100;
    wait_bundles(3, 400, "stream after a parity error");
  endtask

  task automatic expect_parity(input logic [15:0] count, input string what);
    logic [31:0] value;
    repeat (45) @(posedge hclk);
    u_ahb.read_register(PARITY_ERRORS, value);
    if (trace) begin
      $display("%0.3f ns PARITY_ERRORS %0d, expected %0d (%s)", $realtime, value, count, what);
    end
    if (value !== {16'd0, count}) begin
      report_error($sformatf("%s: PARITY_ERRORS expected %0d seen %0d", what, count, value));
    end
  endtask

  // ----------------------------------------------------------------------------
  // workload: warm-up, hit passes and redirect latency
  // ----------------------------------------------------------------------------

  task automatic settle();
    redirect(bundle_address(roll(40)));
    cycles(30);
    wait_quiet(2000, "settle");
  endtask

  task automatic latency_sweep();
    int index;
    for (int k = 0; k < 48; k++) begin
      index = bundle_at_word(k % 16, IMAGE_LINES - 40);
      wait_quiet(200, "latency sweep");
      redirect(bundle_address(index), 1'b1);
      wait_bundles(4 + roll(12), 200, "latency sweep");
      cycles(roll(4));
    end
  endtask

  function automatic int stress_requests();
    int total;
    total = 0;
    for (int k = 16; k < 2 * STRESS_BUNDLES; k++) begin
      total += u_l2.requests_of(STRESS_LINE + 26'(k));
    end
    return total;
  endfunction

  task automatic test_workload();
    logic [31:0] last_pc;
    int          bundles;
    longint      window;
    int          hit_bundles;
    longint      hit_cycles;
    realtime     start_time;
    realtime     end_time;
    int          stress_bundles;
    longint      stress_cycles;
    int          padding_bundles;
    longint      padding_cycles;
    int          fills;

    last_pc         = bundle_address(bundle_total - 1);
    hit_bundles     = 0;
    hit_cycles      = 0;
    padding_bundles = 0;
    padding_cycles  = 0;
    start_time      = 0;
    end_time        = 0;
    fast_l2();
    bring_up(1'b1);

    // Warm-up pass, then a little past the image end
    redirect(bundle_address(0));
    wait_pc(last_pc, 40000, "warm-up pass");
    wait_bundles(u_checker.stream_bundles + 40, 4000, "run past the image");
    settle();

    // Hit passes with bundle_ready high, the two-line bundles that straddle
    // the pair reads also measured on their own
    u_checker.span_first_pc = bundle_address(padding_run_first);
    u_checker.span_last_pc  = bundle_address(padding_run_last);
    for (int pass = 0; pass < 3; pass++) begin
      u_checker.span_last_edge = 0;
      redirect(bundle_address(0), 1'b1);
      wait_pc(last_pc, 4000, "hit pass");
      if (u_checker.span_last_edge == 0) begin
        report_error($sformatf("hit pass %0d did not deliver the two-line bundles", pass));
      end
      padding_bundles += u_checker.span_bundles;
      padding_cycles  += u_checker.span_last_edge - u_checker.span_first_edge + 1;
      bundles = u_checker.stream_bundles;
      window  = u_checker.last_transfer_edge - u_checker.stream_first_edge + 1;
      if (pass == 0) begin
        start_time = u_checker.stream_first_time;
      end
      end_time = u_checker.last_transfer_time;
      if (bundles != bundle_total) begin
        report_error($sformatf("hit pass %0d delivered %0d bundles, the image holds %0d", pass, bundles, bundle_total));
      end
      if (window != longint'(bundles)) begin
        report_error($sformatf("hit pass %0d: %0d bundles over %0d cycles", pass, bundles, window));
      end
      hit_bundles += bundles;
      hit_cycles  += window;
      settle();
      if (pass == 0) begin
        latency_sweep();
        settle();
      end
    end

    // Two-line bundles aligned to the pair reads. The run is read once to fill
    // it and measured from its ninth bundle, because lines fetched past its
    // end share sets with its first lines. Fetch is stopped in between
    // without a redirect, since image lines would evict it.
    redirect(stress_address(0));
    wait_bundles(STRESS_BUNDLES, 8000, "two-line bundles, first pass");
    quiesce();
    fills = stress_requests();
    ready_percent = 100;
    redirect(stress_address(8));
    wait_bundles(STRESS_BUNDLES - 8, 2000, "two-line bundles");
    if (stress_requests() != fills) begin
      report_error("a line of the measured two-line run missed");
    end
    stress_bundles = u_checker.stream_bundles;
    stress_cycles  = u_checker.last_transfer_edge - u_checker.stream_first_edge + 1;
    settle();

    if (stress_cycles != longint'(stress_bundles)) begin
      report_error($sformatf("%0d two-line bundles over %0d cycles", stress_bundles, stress_cycles));
    end
    if (padding_cycles != longint'(padding_bundles)) begin
      report_error($sformatf("%0d two-line bundles straddling the pair reads over %0d cycles", padding_bundles,
                             padding_cycles));
    end

    // Bundles that end exactly at the last header before padding
    redirect(line_address(LAST_HEADER_LINE));
    wait_bundles(4 * LAST_HEADER_CASES, 20000, "last headers before padding");

    $display("FIGURE hit_bundles_per_cycle %0.3f", real'(hit_bundles) / real'(hit_cycles));
    $display("FIGURE two_line_bundles_per_cycle %0.3f", real'(stress_bundles) / real'(stress_cycles));
    $display("FIGURE padding_stream_bundles_per_cycle %0.3f", real'(padding_bundles) / real'(padding_cycles));
    $display("FIGURE redirect_latency_cycles %0d", u_checker.latency_worst);
    $display("FIGURE hit_phase_start_ns %0.0f", start_time);
    $display("FIGURE hit_phase_end_ns %0.0f", end_time);
    $display("workload: %0d image bundles, %0d hit bundles over %0d cycles, %0d measured redirects",
             bundle_total, hit_bundles, hit_cycles, u_checker.latency_count);
    if (u_checker.latency_count < 48) begin
      report_error($sformatf("only %0d redirects measured", u_checker.latency_count));
    end
  endtask

  // ----------------------------------------------------------------------------
  // miss: fills and replays with the cache enabled, redirects during misses
  // ----------------------------------------------------------------------------

  task automatic victim_between_beats();
    logic [25:0] resident [4];
    logic [25:0] incoming;
    logic [25:0] elsewhere;
    logic [6:0]  index;
    int          stalled;
    int          victim;
    int          requests;

    index    = 7'(2 * (1 + roll(60)));
    incoming = SPARE_LINE + 26'd512 + 26'(index);
    for (int k = 0; k < 4; k++) begin
      resident[k] = SPARE_LINE + 26'(k * 128) + 26'(index);
    end

    // Empty cache, then the four ways of one set
    u_ahb.write_register(INVALIDATE, 32'd1);
    wait_invalidate_done(400, "victim set-up");
    for (int k = 0; k < 4; k++) begin
      redirect(line_address(resident[k]));
      wait_bundles(2, 400, "victim set-up");
    end
    for (int k = 0; k < 4; k++) begin
      quiesce();
      requests        = u_l2.requests_of(resident[k]);
      redirect(line_address(resident[k]));
      ready_percent = 100;
      wait_bundles(2, 400, "victim set-up");
      if (u_l2.requests_of(resident[k]) != requests) begin
        report_error($sformatf("line %07h missed after it was filled into an empty set", resident[k]));
      end
    end

    // Fill of a fifth line held between its beats
    quiesce();
    fast_l2();
    u_l2.hold_second = 1'b1;
    redirect(line_address(incoming));
    wait_l2_state(L2_SECOND_WAIT, incoming, 400, "victim fill");
    ready_percent = 100;

    // Exactly one resident line is the victim, and its lookup misses
    stalled = 0;
    victim  = 0;
    for (int k = 0; k < 4; k++) begin
      redirect(line_address(resident[k]));
      cycles(16);
      if (u_checker.stream_bundles == 0) begin
        stalled++;
        victim = k;
      end
    end
    if (stalled != 1) begin
      report_error($sformatf("%0d of the 4 resident lines stalled while the fill of %07h was between beats, expected 1 (the victim)",
                             stalled, incoming));
    end

    // Away from the set before beat 1, because a stalled lookup of the
    // victim's old line would fill it again once the fill is complete. The
    // new stream starts 32 sets further on, so it evicts nothing of this set.
    elsewhere = random_filler_line();
    redirect(line_address({elsewhere[25:7], index + 7'd64}));
    u_l2.hold_second = 1'b0;
    wait_bundles(2, 400, "fill buffer moved on");

    // The new line was allocated and the victim was not kept
    quiesce();
    requests        = u_l2.requests_of(incoming);
    redirect(line_address(incoming));
    ready_percent = 100;
    wait_bundles(2, 400, "allocated line");
    if (u_l2.requests_of(incoming) != requests) begin
      report_error($sformatf("line %07h requested again after its fill completed", incoming));
    end
    if (stalled == 1) begin
      quiesce();
      requests        = u_l2.requests_of(resident[victim]);
      redirect(line_address(resident[victim]));
      ready_percent = 100;
      wait_bundles(2, 600, "victim line");
      if (u_l2.requests_of(resident[victim]) != requests + 1) begin
        report_error($sformatf("victim line %07h was not requested again", resident[victim]));
      end
    end
  endtask

  // Fill writes in the cycles that read another line of the same bank and
  // way. Bank 0 holds lines in ways 0 and 1 of set 5 and in ways 0 to 2 of
  // set 9, so a miss on a third line of set 5 takes way 2, and its writes
  // meet the pair read of a redirect to the set 9 line in way 2. The L2 model
  // places the victim acceptance, beat 0 or beat 1 (with the new tag) at an
  // exact edge around the redirect, and a read that meets a write arrives a
  // cycle late.
  localparam logic [25:0] CONFLICT_LINE = 26'h00c0000;
  localparam logic [25:0] PARK_LINE     = CONFLICT_LINE + 26'd64;

  localparam int VICTIM_TAG = 0;
  localparam int BEAT_LOW   = 1;
  localparam int BEAT_HIGH  = 2;

  function automatic logic [25:0] conflict_line(input int way, input int set);
    return CONFLICT_LINE + 26'(128 * (1 + way)) + 26'(2 * set);
  endfunction

  // Fills one line and stops its stream on the resident lines at PARK_LINE
  task automatic allocate_line(input logic [25:0] line);
    u_l2.hold_first = 1'b1;
    redirect(line_address(line));
    wait_l2_state(L2_FIRST_WAIT, line, 400, "conflict set-up");
    redirect(line_address(PARK_LINE));
    cycles(2);
    u_l2.hold_first = 1'b0;
    wait_quiet(600, "conflict set-up");
  endtask

  task automatic expect_resident(input logic [25:0] line, input string what);
    int requests;
    requests      = u_l2.requests_of(line);
    ready_percent = 100;
    redirect(line_address(line));
    wait_bundles(1, 200, what);
    redirect(line_address(PARK_LINE));
    ready_percent = 0;
    wait_quiet(600, what);
    if (u_l2.requests_of(line) != requests) begin
      report_error($sformatf("%s: line %07h missed", what, line));
    end
  endtask

  // Redirect to a line sampled at the planned edge, up to its first bundle
  task automatic planned_redirect(input logic [25:0] target, input longint redirect_edge, input string what);
    ready_percent = 100;
    cycles(3);
    redirect(line_address(target));
    wait_bundles(1, 200, what);
    if (u_checker.stream_start_edge != redirect_edge) begin
      report_error($sformatf("%s: redirect sampled at edge %0d, planned %0d", what, u_checker.stream_start_edge,
                             redirect_edge));
    end
  endtask

  task automatic port_conflict(input int kind, input int offset, output int latency);
    logic [25:0] target;
    logic [25:0] incoming;
    longint      redirect_edge;
    string       what;

    what     = $sformatf("port conflict %0d at %0d", kind, offset);
    target   = conflict_line(2, 9);
    incoming = conflict_line(2, 5);
    fast_l2();
    ready_percent = 0;
    u_ahb.write_register(INVALIDATE, 32'd1);
    wait_invalidate_done(400, what);
    redirect(line_address(PARK_LINE));
    cycles(30);
    wait_quiet(2000, what);
    allocate_line(conflict_line(0, 5));
    allocate_line(conflict_line(1, 5));
    allocate_line(conflict_line(0, 9));
    allocate_line(conflict_line(1, 9));
    allocate_line(target);

    // Miss on the incoming line, held before the chosen step
    u_l2.hold_accept = kind == VICTIM_TAG;
    u_l2.hold_first  = kind <= BEAT_LOW;
    u_l2.hold_second = 1'b1;
    redirect(line_address(incoming));
    case (kind)
      VICTIM_TAG: wait_request_waiting(200, what);
      BEAT_LOW:   wait_l2_state(L2_FIRST_WAIT, incoming, 200, what);
      default:    wait_l2_state(L2_SECOND_WAIT, incoming, 200, what);
    endcase

    // Redirect at redirect_edge, the step at redirect_edge + offset
    redirect_edge = u_l2.edge_count + 5;
    case (kind)
      VICTIM_TAG: u_l2.accept_at = redirect_edge + offset;
      BEAT_LOW:   u_l2.first_at  = redirect_edge + offset;
      default:    u_l2.second_at = redirect_edge + offset;
    endcase
    planned_redirect(target, redirect_edge, what);
    latency = int'(u_checker.stream_first_edge - u_checker.stream_start_edge);
    if (latency < 6 || latency > ((kind == BEAT_HIGH) ? 8 : 7)) begin
      report_error($sformatf("%s: first bundle %0d edges after the redirect", what, latency));
    end

    // Rest of the fill, then every line of both sets still resident
    u_l2.hold_accept = 1'b0;
    u_l2.hold_first  = 1'b0;
    u_l2.hold_second = 1'b0;
    wait_bundles(8, 400, what);
    redirect(line_address(PARK_LINE));
    ready_percent = 0;
    wait_quiet(600, what);
    expect_resident(target, what);
    expect_resident(conflict_line(0, 9), what);
    expect_resident(conflict_line(1, 9), what);
    expect_resident(incoming, what);
    expect_resident(conflict_line(0, 5), what);
    expect_resident(conflict_line(1, 5), what);
  endtask

  task automatic port_conflicts();
    string kind_name [3];
    string latencies;
    int    latency;
    int    delayed;

    kind_name = '{"victim tag", "beat 0", "beat 1 and new tag"};
    for (int kind = 0; kind < 3; kind++) begin
      latencies = "";
      delayed   = 0;
      for (int offset = -2; offset <= 2; offset++) begin
        port_conflict(kind, offset, latency);
        latencies = {latencies, $sformatf(" %0d", latency)};
        delayed += (latency > 6);
      end
      $display("COVER port conflict, %s at edges E0-2 to E0+2: first bundle at E0+%s, %0d read(s) delayed",
               kind_name[kind], latencies, delayed);
      if (delayed == 0) begin
        report_error($sformatf("no %s write met the target's read", kind_name[kind]));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Victim choice in one set of one bank
  // ----------------------------------------------------------------------------

  // The set model follows the victim rule of the interface specification. The
  // pointer's value at the start is not specified, so the first victim that it
  // chooses is found by lookups between the beats of that fill, and every
  // later victim is predicted from it.
  localparam logic [25:0] VICTIM_LINE = 26'h0100000;

  logic [25:0] set_line [4];
  bit          set_valid [4];
  int          bank_pointer = 0;

  function automatic void clear_set_model();
    for (int way = 0; way < 4; way++) begin
      set_valid[way] = 1'b0;
    end
  endfunction

  function automatic bit set_holds(input logic [25:0] line);
    for (int way = 0; way < 4; way++) begin
      if (set_valid[way] && set_line[way] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Invalid way with correct parity, else a way with a parity error, else
  // the pointer, which then advances
  function automatic int set_fill(input logic [25:0] line, input logic [3:0] error);
    int victim;
    victim = -1;
    for (int way = 3; way >= 0; way--) begin
      if (!set_valid[way] && !error[way]) begin
        victim = way;
      end
    end
    if (victim < 0) begin
      for (int way = 3; way >= 0; way--) begin
        if (error[way]) begin
          victim = way;
        end
      end
    end
    if (victim < 0) begin
      victim       = bank_pointer;
      bank_pointer = (bank_pointer + 1) % 4;
    end
    set_line[victim]  = line;
    set_valid[victim] = 1'b1;
    return victim;
  endfunction

  // Empty cache, with the lines at PARK_LINE filled again
  task automatic empty_cache(input string what);
    u_ahb.write_register(INVALIDATE, 32'd1);
    wait_invalidate_done(400, what);
    redirect(line_address(PARK_LINE));
    cycles(30);
    wait_quiet(2000, what);
    clear_set_model();
  endtask

  // Fill held between its beats. The victim's tag is already invalid, so of
  // the lines in the set only the victim's old line stalls.
  task automatic find_victim(input logic [25:0] line, output int victim);
    int stalled;

    stalled          = 0;
    victim           = -1;
    u_l2.hold_second = 1'b1;
    redirect(line_address(line));
    wait_l2_state(L2_SECOND_WAIT, line, 400, "victim choice");
    ready_percent = 100;
    for (int way = 0; way < 4; way++) begin
      redirect(line_address(set_line[way]));
      cycles(16);
      if (u_checker.stream_bundles == 0) begin
        stalled++;
        victim = way;
      end
    end

    ready_percent = 0;
    redirect(line_address(PARK_LINE));
    cycles(2);
    u_l2.hold_second = 1'b0;
    wait_quiet(600, "victim choice");
    if (stalled != 1) begin
      report_error($sformatf("victim choice: %0d lines of a full set stalled during the fill of %07h, expected 1",
                             stalled, line));
    end
  endtask

  // Four lines fill the set in way order, and the fill of the fifth, held
  // between its beats, shows the pointer's way
  task automatic find_pointer(input logic [25:0] line [6]);
    int victim;
    for (int k = 0; k < 4; k++) begin
      allocate_line(line[k]);
      void'(set_fill(line[k], 4'b0000));
    end
    find_victim(line[4], victim);
    if (victim >= 0) begin
      bank_pointer = victim;
    end
  endtask

  // Lookup of one line with L2 holding the request that follows it, which
  // is for the line itself on a miss and for a later line on a hit. Each
  // line is looked up at most once between walks, because its hit leaves
  // the next line cached in the other bank.
  task automatic look_up(input logic [25:0] line, output bit missed);
    int requests;

    requests         = u_l2.requests_of(line);
    u_l2.hold_accept = 1'b1;
    redirect(line_address(line));
    wait_request_waiting(200, "victim lookup");
    missed = u_l2.waiting_line == line;
    redirect(line_address(PARK_LINE));
    cycles(2);
    u_l2.hold_accept = 1'b0;
    wait_quiet(600, "victim lookup");
    if (u_l2.requests_of(line) != requests + int'(missed)) begin
      report_error($sformatf("victim lookup: line %07h requested %0d times", line, u_l2.requests_of(line) - requests));
    end
  endtask

  // Every line looked up, the last filled first. A miss fills its line
  // again, which the model follows.
  task automatic check_set(input logic [25:0] line [6], input string what, output string pattern);
    bit missed;
    bit predicted;

    pattern = "";
    for (int k = 5; k >= 0; k--) begin
      predicted = !set_holds(line[k]);
      look_up(line[k], missed);
      pattern = {pattern, missed ? "M" : "H"};
      if (missed && !predicted) begin
        report_error($sformatf("%s: line %0d (%07h) missed, the victim rule predicts a hit", what, k, line[k]));
      end
      if (!missed && predicted) begin
        report_error($sformatf("%s: line %0d (%07h) hit, the victim rule predicts a miss", what, k, line[k]));
      end
      if (missed) begin
        void'(set_fill(line[k], 4'b0000));
      end
    end
  endtask

  // Parity errors in single entries of the full set during the lookup of the
  // fifth line: way 0 is clean, the given way fails and the ways above it fail
  // at random. The first failing way takes the line, the pointer stays, and
  // the lookup counts one error however many ways fail.
  task automatic victim_by_parity_way(input logic [25:0] line [6], input logic [6:0] index, input int first,
                                      output string pattern);
    logic [3:0] error;
    string      what;

    what  = $sformatf("victim by parity in way %0d", first);
    error = (4'(roll(16)) | 4'b0001) << first;
    empty_cache(what);
    for (int k = 0; k < 4; k++) begin
      allocate_line(line[k]);
      void'(set_fill(line[k], 4'b0000));
    end
    u_ahb.write_register(PARITY_ERRORS, 32'd0);
    expect_parity(16'd0, what);

    tag_flip_mask = 21'd1 << roll(21);
    for (int way = 0; way < 4; way++) begin
      tag_flip_entries[4 * index[0] + way] = error[way] ? 64'd1 << index[6:1] : 64'd0;
    end
    if (trace) begin
      $display("%0.3f ns parity flip of ways %04b, bank %0d set %0d", $realtime, error, index[0], index[6:1]);
    end
    u_l2.hold_first = 1'b1;
    redirect(line_address(line[4]));
    wait_l2_state(L2_FIRST_WAIT, line[4], 400, what);
    tag_flip_entries = '{default: '0};
    redirect(line_address(PARK_LINE));
    cycles(2);
    u_l2.hold_first = 1'b0;
    wait_quiet(600, what);
    expect_parity(16'd1, what);

    void'(set_fill(line[4], error));
    allocate_line(line[5]);
    void'(set_fill(line[5], 4'b0000));
    check_set(line, what, pattern);
    pattern = $sformatf("ways %04b failed, lines 5 to 0 %s", error, pattern);
  endtask

  task automatic victim_choice();
    logic [25:0] line [6];
    logic [6:0]  index;
    int          pointer;
    string       pointer_pattern;
    string       parity_pattern;
    string       way_pattern [4];
    longint      start_edge;

    start_edge = u_checker.edge_count;
    index      = 7'(2 * roll(24) + roll(2));
    for (int k = 0; k < 6; k++) begin
      line[k] = VICTIM_LINE + 26'(128 * k) + 26'(index);
    end
    fast_l2();
    ready_percent = 0;

    // Four lines take the ways in order, the fifth the pointer's choice
    empty_cache("victim choice");
    find_pointer(line);
    pointer = bank_pointer;
    void'(set_fill(line[4], 4'b0000));

    // Sixth line: the next way
    allocate_line(line[5]);
    void'(set_fill(line[5], 4'b0000));
    check_set(line, "victim by pointer", pointer_pattern);

    // Parity error in every way of the full set during the lookup of the
    // fifth line, so way 0 is the victim and the pointer stays
    empty_cache("victim by parity");
    for (int k = 0; k < 4; k++) begin
      allocate_line(line[k]);
      void'(set_fill(line[k], 4'b0000));
    end
    tag_flip_mask   = 21'd1 << roll(21);
    tag_flip_sets   = 64'd1 << index[6:1];
    u_l2.hold_first = 1'b1;
    redirect(line_address(line[4]));
    wait_l2_state(L2_FIRST_WAIT, line[4], 400, "victim by parity");
    tag_flip_sets = '0;
    redirect(line_address(PARK_LINE));
    cycles(2);
    u_l2.hold_first = 1'b0;
    wait_quiet(600, "victim by parity");
    void'(set_fill(line[4], 4'b1111));
    allocate_line(line[5]);
    void'(set_fill(line[5], 4'b0000));
    check_set(line, "victim by parity", parity_pattern);

    // Way 0 clean and the first error in way 1, 2 or 3
    for (int first = 1; first < 4; first++) begin
      victim_by_parity_way(line, index, first, way_pattern[first]);
    end

    $display("COVER victim choice in bank %0d set %0d over %0d cycles, pointer first at way %0d", index[0], index[6:1],
             u_checker.edge_count - start_edge, pointer);
    $display("COVER victim choice, lines 5 to 0: %s after two pointer fills, %s after a parity fill and a pointer fill",
             pointer_pattern, parity_pattern);
    for (int first = 1; first < 4; first++) begin
      $display("COVER victim choice, first parity error in way %0d: %s", first, way_pattern[first]);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Redirects just before the second beat of a fill
  // ----------------------------------------------------------------------------

  // The fill of line X in one set of one bank has its beats gap edges apart,
  // and a redirect to X or to another absent line Y of the set is sampled at
  // edge R, lead edges before beat 1. Its lookup must wait for the fill, so X
  // is requested once and stays resident, and Y takes the victim that the
  // set holds once X is in.
  task automatic planned_fill(input logic [25:0] line, input logic [25:0] target, input int gap, input int lead,
                              input string what);
    longint redirect_edge;

    u_l2.hold_first = 1'b1;
    redirect(line_address(line));
    wait_l2_state(L2_FIRST_WAIT, line, 400, what);
    redirect_edge   = u_l2.edge_count + 5;
    u_l2.first_at   = redirect_edge + lead - gap;
    u_l2.second_at  = redirect_edge + lead;
    u_l2.hold_first = 1'b0;
    planned_redirect(target, redirect_edge, what);

    // Time for a second request to show, then park
    cycles(40);
    redirect(line_address(PARK_LINE));
    ready_percent = 0;
    cycles(2);
    wait_quiet(600, what);
  endtask

  task automatic fill_edge_case(input int gap, input int lead, input int kind, output string result);
    logic [25:0] line [6];
    logic [25:0] filled;
    logic [25:0] target;
    logic [25:0] evicted;
    logic [6:0]  index;
    int          filled_requests;
    int          target_requests;
    bit          missed;
    string       what;
    string       kind_name [3];

    kind_name = '{"same line", "other line, free way", "other line, full set"};
    what      = $sformatf("fill edge, %s, beats %0d apart, redirect %0d before beat 1", kind_name[kind], gap, lead);
    index = 7'(2 * roll(24) + roll(2));
    for (int k = 0; k < 6; k++) begin
      line[k] = VICTIM_LINE + 26'(128 * k) + 26'(index);
    end
    fast_l2();
    ready_percent = 0;
    empty_cache(what);
    evicted = '0;

    // Two ways taken, or all four and the pointer found
    if (kind < 2) begin
      for (int k = 0; k < 2; k++) begin
        allocate_line(line[k]);
        void'(set_fill(line[k], 4'b0000));
      end
      filled = line[2];
      target = (kind == 0) ? filled : line[3];
    end else begin
      find_pointer(line);
      void'(set_fill(line[4], 4'b0000));
      filled  = line[5];
      target  = set_line[bank_pointer];
      evicted = set_line[(bank_pointer + 1) % 4];
    end

    filled_requests = u_l2.requests_of(filled);
    target_requests = u_l2.requests_of(target);
    planned_fill(filled, target, gap, lead, what);
    void'(set_fill(filled, 4'b0000));
    if (kind > 0) begin
      void'(set_fill(target, 4'b0000));
    end

    // One request each
    if (u_l2.requests_of(filled) != filled_requests + 1) begin
      report_error($sformatf("%s: line %07h requested %0d times", what, filled, u_l2.requests_of(filled) - filled_requests));
    end
    if (kind > 0 && u_l2.requests_of(target) != target_requests + 1) begin
      report_error($sformatf("%s: line %07h requested %0d times", what, target, u_l2.requests_of(target) - target_requests));
    end

    // Every line that the rule keeps hits, the filled one first
    result = "";
    look_up(filled, missed);
    result = {result, missed ? "M" : "H"};
    if (missed) begin
      report_error($sformatf("%s: line %07h missed after its fill", what, filled));
    end
    for (int k = 0; k < 6; k++) begin
      if (line[k] != filled && set_holds(line[k])) begin
        look_up(line[k], missed);
        result = {result, missed ? "M" : "H"};
        if (missed) begin
          report_error($sformatf("%s: line %07h missed, the victim rule keeps it", what, line[k]));
        end
      end
    end

    // In a full set the pointer moved twice, so the line after the target's
    // old way is gone
    if (kind == 2) begin
      look_up(evicted, missed);
      result = {result, missed ? "M" : "H"};
      if (!missed) begin
        report_error($sformatf("%s: line %07h hit, the victim rule evicts it", what, evicted));
      end
      void'(set_fill(evicted, 4'b0000));
    end
  endtask

  task automatic fill_edge_redirects();
    string result;
    for (int kind = 0; kind < 3; kind++) begin
      fill_edge_case(3, 1, kind, result);
      $display("COVER fill edge, case %0d, beats 3 apart, redirect 1 before beat 1: lookups %s", kind, result);
      fill_edge_case(2, 2, kind, result);
      $display("COVER fill edge, case %0d, beats 2 apart, redirect 2 before beat 1: lookups %s", kind, result);
    end
  endtask

  task automatic test_miss();
    logic [25:0] line;
    logic [25:0] other;
    int          requests;

    slow_l2();
    bring_up(1'b1);

    // Misses, fills and replays
    redirect(bundle_address(0));
    wait_bundles(150, 8000, "stream with misses");

    // Redirect to a missing line while the request waits 20 cycles for
    // miss_ready (model case M6). The L2 model flags an early second request.
    quiesce();
    line             = random_filler_line();
    other            = random_filler_line();
    u_l2.hold_accept = 1'b1;
    redirect(line_address(line));
    ready_percent = 100;
    wait_request_waiting(200, "M6 held request");
    cycles(5);
    redirect(line_address(other));
    cycles(13);
    u_l2.hold_accept = 1'b0;
    wait_bundles(20, 2000, "M6 after a held request");
    if (u_l2.requests_of(line) != 1 || u_l2.requests_of(other) != 1) begin
      report_error($sformatf("M6: line %07h requested %0d times, line %07h %0d times", line, u_l2.requests_of(line),
                             other, u_l2.requests_of(other)));
    end

    // Redirect between the beats to a line that misses too
    quiesce();
    u_l2.hold_second = 1'b1;
    line             = random_filler_line();
    redirect(line_address(line));
    ready_percent = 100;
    wait_l2_state(L2_SECOND_WAIT, line, 400, "first beat");
    cycles(3);
    redirect(line_address(random_filler_line()));
    cycles(12);
    u_l2.hold_second = 1'b0;
    wait_bundles(20, 2000, "after a redirect between beats");

    // Redirect to the line being filled: it is requested once
    quiesce();
    u_l2.hold_second = 1'b1;
    line             = random_filler_line();
    requests         = u_l2.requests_of(line);
    redirect(line_address(line));
    ready_percent = 100;
    wait_l2_state(L2_SECOND_WAIT, line, 400, "line being filled");
    redirect(line_address(line));
    cycles(12);
    u_l2.hold_second = 1'b0;
    wait_bundles(5, 600, "line being filled");
    if (u_l2.requests_of(line) != requests + 1) begin
      report_error($sformatf("line %07h requested %0d times for one redirect during its fill",
                             line, u_l2.requests_of(line) - requests));
    end

    // Redirect between request and first beat, and back to back
    quiesce();
    u_l2.hold_first = 1'b1;
    redirect(bundle_address(bundle_total - 1 - roll(100)));
    ready_percent = 100;
    cycles(20);
    redirect(line_address(random_filler_line()));
    redirect(bundle_address(roll(bundle_total)));
    cycles(6);
    u_l2.hold_first = 1'b0;
    wait_bundles(20, 2000, "after a redirect before the first beat");

    slow_l2();
    victim_between_beats();
    port_conflicts();
    victim_choice();
    fill_edge_redirects();

    // Sequential fetch wraps from the last line of the address space
    quiesce();
    ready_percent = 100;
    redirect(line_address(26'h3ff_fffe));
    wait_bundles(24, 3000, "wrap to line 0");
    if (u_l2.requests_of(26'd0) == 0) begin
      report_error("line 0 not fetched after the last line of the address space");
    end

    // Random redirects over misses and hits
    slow_l2();
    ready_percent = 100;
    repeat (60) begin
      redirect(random_target());
      cycles(roll(70));
    end
    wait_bundles(10, 2000, "final stream");
  endtask

  // ----------------------------------------------------------------------------
  // disabled: lines served from the fill buffer, enable changed mid-fill
  // ----------------------------------------------------------------------------

  task automatic test_disabled();
    logic [25:0] line;
    logic [25:0] held;
    int          requests;

    slow_l2();
    bring_up(1'b0);

    // Every line from L2, replays from the fill buffer
    redirect(bundle_address(0));
    wait_bundles(120, 10000, "stream with the cache disabled");

    // Nothing is allocated
    for (int k = 0; k < 6; k++) begin
      line = SPARE_LINE + 26'(8 * k);
      redirect(line_address(line));
      wait_bundles(3, 600, "disabled lookup");
      redirect(line_address(random_filler_line()));
      wait_bundles(3, 600, "disabled lookup");
      quiesce();
      requests        = u_l2.requests_of(line);
      redirect(line_address(line));
      ready_percent = 100;
      wait_bundles(3, 600, "disabled lookup");
      if (u_l2.requests_of(line) != requests + 1) begin
        report_error($sformatf("line %07h not requested again with the cache disabled", line));
      end
    end

    // A complete fill buffer serves its line
    redirect(line_address(random_filler_line()));
    wait_bundles(3, 600, "fill buffer");
    quiesce();
    line     = u_l2.owed_line;
    requests = u_l2.requests_of(line);
    redirect(line_address(line));
    ready_percent = 100;
    wait_bundles(1, 600, "fill buffer match");
    if (u_l2.requests_of(line) != requests) begin
      report_error($sformatf("line %07h in the complete fill buffer was requested again", line));
    end

    // A fill buffer between beats matches nothing
    quiesce();
    line             = u_l2.owed_line;
    fast_l2();
    u_l2.hold_second = 1'b1;
    held             = random_filler_line();
    redirect(line_address(held));
    ready_percent = 100;
    wait_l2_state(L2_SECOND_WAIT, held, 400, "half fill");
    requests = u_l2.requests_of(line);
    redirect(line_address(line));
    cycles(20);
    if (u_checker.stream_bundles != 0) begin
      report_error($sformatf("line %07h delivered while the fill buffer held half of line %07h", line, held));
    end
    u_l2.hold_second = 1'b0;
    wait_bundles(3, 600, "after the half fill");
    if (u_l2.requests_of(line) != requests + 1) begin
      report_error($sformatf("line %07h not requested after the fill buffer was reused", line));
    end

    // Enable cleared between beats: the fill is still allocated
    set_enable(1'b1);
    quiesce();
    u_l2.hold_second = 1'b1;
    held             = random_filler_line();
    redirect(line_address(held));
    ready_percent = 100;
    wait_l2_state(L2_SECOND_WAIT, held, 400, "enabled fill");
    set_enable(1'b0);
    cycles(10);
    u_l2.hold_second = 1'b0;
    wait_bundles(3, 600, "after the enabled fill");
    redirect(line_address(random_filler_line()));
    wait_bundles(3, 600, "fill buffer moved on");
    set_enable(1'b1);
    quiesce();
    requests        = u_l2.requests_of(held);
    redirect(line_address(held));
    ready_percent = 100;
    wait_bundles(3, 600, "line filled while enabled");
    if (u_l2.requests_of(held) != requests) begin
      report_error($sformatf("line %07h, accepted with the cache enabled, was not allocated", held));
    end

    // Enable set between beats: the fill is not allocated
    set_enable(1'b0);
    quiesce();
    u_l2.hold_second = 1'b1;
    held             = random_filler_line();
    redirect(line_address(held));
    ready_percent = 100;
    wait_l2_state(L2_SECOND_WAIT, held, 400, "disabled fill");
    set_enable(1'b1);
    cycles(10);
    u_l2.hold_second = 1'b0;
    wait_bundles(3, 600, "after the disabled fill");
    redirect(line_address(random_filler_line()));
    wait_bundles(3, 600, "fill buffer moved on");
    quiesce();
    requests        = u_l2.requests_of(held);
    redirect(line_address(held));
    ready_percent = 100;
    wait_bundles(3, 600, "line filled while disabled");
    if (u_l2.requests_of(held) != requests + 1) begin
      report_error($sformatf("line %07h, accepted with the cache disabled, was allocated", held));
    end

    // Enable cleared after acceptance and set again before beat 1 (model
    // case M3), so the enable sampled at acceptance allocates the line
    set_enable(1'b1);
    quiesce();
    fast_l2();
    u_l2.hold_first = 1'b1;
    held            = random_filler_line();
    redirect(line_address(held));
    ready_percent = 100;
    wait_l2_state(L2_FIRST_WAIT, held, 400, "M3 request");
    set_enable(1'b0);
    u_l2.hold_second = 1'b1;
    u_l2.hold_first  = 1'b0;
    wait_l2_state(L2_SECOND_WAIT, held, 400, "M3 first beat");
    set_enable(1'b1);
    u_l2.hold_second = 1'b0;
    wait_bundles(3, 600, "M3 fill");
    redirect(line_address(held));
    wait_bundles(3, 600, "M3 first redirect");
    redirect(line_address(random_filler_line()));
    wait_bundles(3, 600, "fill buffer moved on");
    quiesce();
    requests = u_l2.requests_of(held);
    redirect(line_address(held));
    ready_percent = 100;
    wait_bundles(3, 600, "M3 second redirect");
    if (u_l2.requests_of(held) != requests) begin
      report_error($sformatf("M3: line %07h not allocated after the enable was cleared and set during its fill", held));
    end

    // Redirect to the line being filled with the cache disabled (model
    // case M4), delivered only after beat 1 and requested once
    set_enable(1'b0);
    quiesce();
    u_l2.hold_second = 1'b1;
    held             = random_filler_line();
    requests         = u_l2.requests_of(held);
    redirect(line_address(held));
    ready_percent = 100;
    wait_l2_state(L2_SECOND_WAIT, held, 400, "M4 first beat");
    redirect(line_address(held));
    cycles(20);
    if (u_checker.stream_bundles != 0) begin
      report_error($sformatf("M4: line %07h delivered before its beat 1", held));
    end
    u_l2.hold_second = 1'b0;
    wait_bundles(3, 600, "M4 after beat 1");
    if (u_l2.requests_of(held) != requests + 1) begin
      report_error($sformatf("M4: line %07h requested %0d times", held, u_l2.requests_of(held) - requests));
    end

    // One line allocated in a second way (model case M8). It is filled
    // enabled, missed while disabled, and the enable returns before acceptance.
    set_enable(1'b1);
    line = SPARE_LINE + 26'd4096 + 26'(2 * roll(60));
    quiesce();
    redirect(line_address(line));
    ready_percent = 100;
    wait_bundles(3, 600, "M8 first fill");
    redirect(line_address(random_filler_line()));
    wait_bundles(3, 600, "fill buffer moved on");
    set_enable(1'b0);
    quiesce();
    u_l2.hold_accept = 1'b1;
    redirect(line_address(line));
    ready_percent = 100;
    wait_request_waiting(200, "M8 request while disabled");
    set_enable(1'b1);
    u_l2.hold_accept = 1'b0;
    wait_bundles(3, 600, "M8 second fill");
    redirect(line_address(random_filler_line()));
    wait_bundles(3, 600, "fill buffer moved on");
    quiesce();
    requests = u_l2.requests_of(line);
    redirect(line_address(line));
    ready_percent = 100;
    wait_bundles(3, 600, "M8 hit in two ways");
    if (u_l2.requests_of(line) != requests) begin
      report_error($sformatf("M8: line %07h missed after two fills", line));
    end
    expect_parity(16'd0, "M8 two hits on one line");

    // Enable toggled under random traffic
    slow_l2();
    repeat (12) begin
      set_enable(roll(2) == 0);
      redirect(random_target());
      cycles(roll(120));
    end
    wait_bundles(5, 2000, "final stream");
  endtask

  // ----------------------------------------------------------------------------
  // invalidate: walks under traffic, during a fill, with redirects
  // ----------------------------------------------------------------------------

  // Software rewrites the code of REWRITE_LINE in memory, then invalidates.
  // The queues are full of old code when the walk starts.
  task automatic rewrite_code(input bit redirect_after, input string what);
    int old_lines;
    int new_lines;

    fast_l2();
    ready_percent = 100;
    redirect(line_address(REWRITE_LINE));
    wait_bundles(40, 3000, what);
    quiesce();
    redirect(line_address(REWRITE_LINE));
    cycles(40);
    wait_quiet(400, what);

    code_version++;
    u_checker.new_code_seen  = 1'b0;
    u_checker.old_code_lines = 0;
    u_checker.new_code_lines = 0;
    old_code_allowed         = 1'b1;
    u_ahb.write_register(INVALIDATE, 32'd1);
    wait_invalidate_done(400, what);
    ready_percent = 100;

    if (redirect_after) begin
      cycles(roll(8));
      redirect(line_address(REWRITE_LINE));
      old_lines = u_checker.old_code_lines;
      new_lines = u_checker.new_code_lines;
      wait_bundles(40, 3000, what);
      $display("COVER %s: %0d lines of old code and %0d of new code before the redirect, new code only after it",
               what, old_lines, new_lines);
    end else begin
      wait_bundles(u_checker.stream_bundles + 100, 3000, what);
      old_lines = u_checker.old_code_lines;
      new_lines = u_checker.new_code_lines;
      $display("COVER %s: %0d lines of old code, then %0d lines of new code", what, old_lines, new_lines);
      if (new_lines < 4) begin
        report_error($sformatf("%s: %0d lines of new code after the walk", what, new_lines));
      end
    end
    old_code_allowed = 1'b0;
  endtask

  task automatic test_invalidate();
    logic [25:0] line;
    logic [25:0] held;
    int          requests;
    int          first;
    int          second;

    slow_l2();
    bring_up(1'b1);
    u_ahb.expect_register(INVALIDATE, 32'd0);

    redirect(bundle_address(0));
    wait_bundles(100, 8000, "stream before the walk");

    // Start reads busy at once; a redirect during the walk is taken
    first  = u_ahb.enqueue(1'b1, AHB_NONSEQ, INVALIDATE, 1'b1, 3'b010, 32'd1, ANY_OKAY, '0);
    second = u_ahb.enqueue(1'b1, AHB_NONSEQ, INVALIDATE, 1'b0, 3'b010, '0, DATA_OKAY, 32'd1);
    u_ahb.wait_idle();
    cycles(8);
    redirect(bundle_address(60));
    wait_invalidate_done(400, "walk under traffic");
    wait_bundles(20, 2000, "stream after the walk");

    // Every line misses after the walk
    quiesce();
    requests        = u_l2.requests_of(IMAGE_LINE);
    redirect(bundle_address(0));
    ready_percent = 100;
    wait_bundles(3, 600, "after the walk");
    if (u_l2.requests_of(IMAGE_LINE) != requests + 1) begin
      report_error($sformatf("line %07h not requested again after the walk", IMAGE_LINE));
    end

    // The walk waits for a fill between its beats (model case M5)
    quiesce();
    fast_l2();
    u_l2.hold_second = 1'b1;
    held             = random_filler_line();
    redirect(line_address(held));
    ready_percent = 100;
    wait_l2_state(L2_SECOND_WAIT, held, 400, "fill before the walk");
    u_ahb.write_register(INVALIDATE, 32'd1);
    cycles(40);
    u_ahb.expect_register(INVALIDATE, 32'd1);
    u_l2.hold_second = 1'b0;
    wait_invalidate_done(400, "walk after a fill");
    wait_bundles(2, 600, "after the walk");
    quiesce();
    requests        = u_l2.requests_of(held);
    redirect(line_address(held));
    ready_percent = 100;
    wait_bundles(2, 600, "line filled before the walk");
    if (u_l2.requests_of(held) != requests + 1) begin
      report_error($sformatf("line %07h kept through the walk", held));
    end

    // Writing 0 starts nothing
    u_ahb.write_register(INVALIDATE, 32'hffff_fffe);
    u_ahb.expect_register(INVALIDATE, 32'd0);

    // Code rewritten in memory: without a redirect old code drains from the
    // queues before new code, and after a redirect only new code is seen
    rewrite_code(1'b0, "rewrite without a redirect");
    rewrite_code(1'b1, "rewrite and redirect");

    // Walks at random moments
    slow_l2();
    repeat (8) begin
      redirect(random_target());
      cycles(roll(60));
      u_ahb.write_register(INVALIDATE, 32'd1);
      if (roll(2) == 0) begin
        redirect(random_target());
      end
      wait_invalidate_done(400, "random walk");
      cycles(roll(60));
    end
    wait_bundles(5, 2000, "final stream");
  endtask

  // ----------------------------------------------------------------------------
  // registers: every register, ERROR responses, bus corner cases
  // ----------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0]  offset;
    logic [2:0]  size;
    logic        control;
    int          number;

    slow_l2();
    bring_up(1'b0);
    u_ahb.expect_register(CTRL, 32'd0);
    u_ahb.expect_register(INVALIDATE, 32'd0);
    u_ahb.expect_register(PARITY_ERRORS, 32'd0);
    redirect(bundle_address(0));

    // Only bit 0 of CTRL is kept
    u_ahb.write_register(CTRL, 32'hffff_ffff);
    u_ahb.expect_register(CTRL, 32'd1);
    u_ahb.write_register(CTRL, 32'hffff_fffe);
    u_ahb.expect_register(CTRL, 32'd0);
    u_ahb.write_register(CTRL, 32'd1);
    u_ahb.expect_register(CTRL, 32'd1);

    // Bad offsets and sizes get ERROR and change nothing
    for (int k = 0; k < 48; k++) begin
      if (k < 24) begin
        offset = (k < 12) ? 8'(k + 1 + k / 3) : 8'(8'h0c + 4 * roll(61));
        size   = 3'b010;
      end else begin
        offset = 8'(4 * roll(3));
        size   = 3'(roll(7));
        if (size >= 3'b010) begin
          size = size + 3'd1;
        end
      end
      if (offset inside {8'h00, 8'h04, 8'h08} && size == 3'b010) begin
        offset = 8'h0c;
      end
      u_ahb.expect_error(offset, k % 2 == 0, size);
    end
    u_ahb.expect_register(CTRL, 32'd1);
    u_ahb.expect_register(INVALIDATE, 32'd0);

    // Back-to-back transfers, with an ERROR in the middle
    void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b1, 3'b010, 32'd0, ANY_OKAY, '0));
    void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b0, 3'b010, '0, DATA_OKAY, 32'd0));
    void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, 8'h10, 1'b1, 3'b010, 32'd1, ERROR, '0));
    void'(u_ahb.enqueue(1'b1, AHB_SEQ, CTRL, 1'b1, 3'b010, 32'd1, ANY_OKAY, '0));
    void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b0, 3'b000, '0, ERROR, '0));
    void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b0, 3'b010, '0, DATA_OKAY, 32'd1));
    u_ahb.wait_idle();

    // IDLE and BUSY get OKAY; transfers to other slaves are not taken
    void'(u_ahb.enqueue(1'b1, AHB_IDLE, CTRL, 1'b1, 3'b010, 32'd0, ANY_OKAY, '0));
    void'(u_ahb.enqueue(1'b1, AHB_BUSY, CTRL, 1'b1, 3'b010, 32'd0, ANY_OKAY, '0));
    void'(u_ahb.enqueue(1'b0, AHB_NONSEQ, CTRL, 1'b1, 3'b010, 32'd0, ANY_OKAY, '0));
    void'(u_ahb.enqueue(1'b0, AHB_NONSEQ, INVALIDATE, 1'b1, 3'b010, 32'd1, ANY_OKAY, '0));
    void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b0, 3'b010, '0, DATA_OKAY, 32'd1));
    void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, INVALIDATE, 1'b0, 3'b010, '0, DATA_OKAY, 32'd0));
    u_ahb.wait_idle();

    // Random transfers against a register model
    control = 1'b1;
    repeat (300) begin
      offset = 8'(4 * roll(4));
      case (roll(8))
        0: begin
          value   = random_word();
          number  = u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b1, 3'b010, value, ANY_OKAY, '0);
          control = value[0];
        end
        1: number = u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b0, 3'b010, '0, DATA_OKAY, {31'd0, control});
        2: number = u_ahb.enqueue(1'b1, AHB_NONSEQ, INVALIDATE, roll(2) == 0, 3'b010, random_word() & 32'hffff_fffe,
                                  DATA_OKAY, 32'd0);
        3: number = u_ahb.enqueue(1'b1, AHB_NONSEQ, PARITY_ERRORS, roll(2) == 0, 3'b010, random_word(),
                                  DATA_OKAY, 32'd0);
        4: number = u_ahb.enqueue(1'b1, AHB_NONSEQ, 8'(offset + 8'(1 + roll(3))), roll(2) == 0, 3'b010, random_word(),
                                  ERROR, '0);
        5: number = u_ahb.enqueue(1'b0, AHB_NONSEQ, 8'(random_word()), roll(2) == 0, 3'(random_word()), random_word(),
                                  ANY_OKAY, '0);
        6: number = u_ahb.enqueue(1'b1, 2'(roll(2)), 8'(random_word()), roll(2) == 0, 3'(random_word()), random_word(),
                                  ANY_OKAY, '0);
        default: begin
          u_ahb.wait_idle();
          repeat (roll(4)) @(posedge hclk);
        end
      endcase
    end
    u_ahb.wait_idle();
    u_ahb.expect_register(CTRL, {31'd0, control});
    cycles(20);
    wait_bundles(20, 8000, "stream under register traffic");
  endtask

  // ----------------------------------------------------------------------------
  // parity: errors in both banks in one cycle, clear, core reset
  // ----------------------------------------------------------------------------

  int parity_lines = 0;

  // A line never fetched before, so that its set holds none of its pair
  function automatic logic [25:0] parity_line(input bit odd);
    parity_lines++;
    return SPARE_LINE + 26'd8192 + 26'(parity_lines * 256) + 26'(2 * (1 + roll(60))) + 26'(odd);
  endfunction

  // Leaves the line in the complete fill buffer and the lines after it in
  // the cache, with fetch stopped
  task automatic prime_fill_buffer(input logic [25:0] line);
    redirect(line_address(line + 26'd1));
    wait_bundles(60, 3000, "lines after the parity line");
    quiesce();
    redirect(line_address(line));
    cycles(40);
    wait_quiet(400, "parity line fill");
  endtask

  task automatic test_parity();
    logic [31:0] value;
    logic [31:0] previous;
    logic [25:0] line;
    int          limit;
    int          reads;
    bit          watching;

    fast_l2();
    bring_up(1'b1);
    redirect(bundle_address(0));
    wait_bundles(60, 4000, "stream before injection");
    u_ahb.expect_register(PARITY_ERRORS, 32'd0);

    // One bank: the pair read of an odd line reads the set in bank 1 only
    inject_parity(parity_line(1'b1));
    expect_parity(16'd1, "error in one bank");

    // Both banks in one cycle: line 0 hits the fill buffer and line 1 misses
    line = parity_line(1'b0);
    prime_fill_buffer(line);
    inject_parity(line);
    expect_parity(16'd3, "errors in both banks in one cycle");

    // Line 1 of a pair whose line 0 misses is not used, so not counted
    inject_parity(parity_line(1'b0));
    expect_parity(16'd4, "error in a pair whose line 0 misses");

    // Reads during counting never go back and never pass the count
    watching = 1'b1;
    limit    = 4;
    previous = 32'd4;
    fork
      begin
        while (watching) begin
          u_ahb.read_register(PARITY_ERRORS, value);
          if (value < previous || value > 32'(limit)) begin
            report_error($sformatf("PARITY_ERRORS read %0d after %0d with %0d errors counted", value, previous, limit));
          end
          previous = value;
        end
      end
      begin
        limit = 5;
        inject_parity(parity_line(1'b1));
        line = parity_line(1'b0);
        prime_fill_buffer(line);
        limit = 7;
        inject_parity(line);
        repeat (45) @(posedge hclk);
        watching = 1'b0;
      end
    join
    expect_parity(16'd7, "count after continuous reads");

    // Clear, then an immediate read
    void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, PARITY_ERRORS, 1'b1, 3'b010, random_word(), ANY_OKAY, '0));
    void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, PARITY_ERRORS, 1'b0, 3'b010, '0, DATA_OKAY, 32'd0));
    u_ahb.wait_idle();
    repeat (40) u_ahb.expect_register(PARITY_ERRORS, 32'd0);
    inject_parity(parity_line(1'b1));
    expect_parity(16'd1, "count after a clear");

    // Clear while an error arrives: the error is counted once or cleared
    fork
      inject_parity(parity_line(1'b1));
      begin
        repeat (roll(30)) @(posedge hclk);
        void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, PARITY_ERRORS, 1'b1, 3'b010, random_word(), ANY_OKAY, '0));
        void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, PARITY_ERRORS, 1'b0, 3'b010, '0, DATA_OKAY, 32'd0));
        u_ahb.wait_idle();
      end
    join
    repeat (45) @(posedge hclk);
    u_ahb.read_register(PARITY_ERRORS, value);
    if (value > 32'd1) begin
      report_error($sformatf("PARITY_ERRORS %0d after a clear that met one error", value));
    end
    u_ahb.write_register(PARITY_ERRORS, 32'd0);
    expect_parity(16'd0, "second clear");

    // Core reset during a count, held while the host reads the register.
    // Every read completes without a wait state and returns the last snapshot.
    inject_parity(parity_line(1'b1));
    inject_parity(parity_line(1'b1));
    expect_parity(16'd2, "count before a core reset");
    cycles(roll(20));
    reads = 0;
    fork
      core_reset(80);
      begin
        while (rst_n) begin
          @(posedge hclk);
        end
        while (!rst_n) begin
          u_ahb.read_register(PARITY_ERRORS, value);
          if (!rst_n) begin
            reads++;
            if (value !== 32'd2) begin
              report_error($sformatf("PARITY_ERRORS read %0d while rst_n was low, last snapshot 2", value));
            end
          end
        end
      end
    join
    $display("COVER %0d reads of PARITY_ERRORS while rst_n was low", reads);
    if (reads < 10) begin
      report_error($sformatf("only %0d reads of PARITY_ERRORS during the core reset", reads));
    end
    redirect(bundle_address(0));
    repeat (60) @(posedge hclk);
    expect_parity(16'd0, "after a core reset");
    wait_bundles(5, 2000, "stream after the core reset");
    inject_parity(parity_line(1'b1));
    expect_parity(16'd1, "count after the core reset");
    wait_bundles(5, 2000, "final stream");
  endtask

  // ----------------------------------------------------------------------------
  // core_reset: rst_n alone in mid-traffic, first edges after it
  // ----------------------------------------------------------------------------

  task automatic test_core_reset();
    logic [31:0] target;
    longint      release_edge;
    logic [25:0] line;
    logic [25:0] other;
    int          requests;
    int          accepted;
    bit          request_seen;

    slow_l2();
    bring_up(1'b1);
    redirect(bundle_address(0));
    wait_bundles(60, 6000, "stream before reset");

    // A redirect one edge before the stated edge is ignored
    cycles(roll(8));
    requests   = u_l2.requests_of(IMAGE_LINE);
    core_reset(3);
    redirect_valid = 1'b1;
    redirect_pc    = bundle_address(0);
    cycles(1);
    redirect_valid = 1'b0;
    accepted       = u_l2.accepted;
    request_seen   = 1'b0;
    repeat (200) begin
      cycles(1);
      request_seen |= miss_valid;
    end
    if (request_seen || u_l2.accepted != accepted) begin
      report_error("miss request after a redirect at the first edge after rst_n, which must be ignored");
    end

    // A redirect at the stated edge is taken and waits for the walk
    core_reset(2 + roll(4));
    redirect(bundle_address(0));
    wait_bundles(5, 2000, "redirect at the second edge after rst_n");
    if (u_l2.requests_of(IMAGE_LINE) <= requests) begin
      report_error($sformatf("line %07h not requested again after a core reset", IMAGE_LINE));
    end

    // Release 50 ps before an edge X and 50 ps after it, each with the first
    // redirect at X+3. The late release stands for one before X whose first
    // synchronizer stage resolved low at X, so X+3 is still the fourth edge
    // after rst_n rose for the tile.
    for (int late = 0; late < 2; late++) begin
      ready_percent = 100;
      redirect(random_target());
      cycles(20 + roll(40));
      target = bundle_address(roll(bundle_total));
      release_near_edge(3 + roll(3), late == 1, release_edge);
      cycles(1);
      redirect(target);
      wait_bundles(3, 2000, late ? "redirect at X+3 after a release just after X"
                                  : "redirect at X+3 after a release just before X");
      if (u_checker.stream_start_edge != release_edge + 3) begin
        report_error($sformatf("redirect taken at edge %0d, sent at %0d", u_checker.stream_start_edge,
                               release_edge + 3));
      end
    end

    // Reset between request and first beat
    quiesce();
    fast_l2();
    u_l2.hold_first = 1'b1;
    line            = random_filler_line();
    redirect(line_address(line));
    ready_percent = 100;
    wait_l2_state(L2_FIRST_WAIT, line, 400, "request before reset");
    cycles(2 + roll(4));
    core_reset(3);
    u_l2.hold_first = 1'b0;
    redirect(line_address(line));
    wait_bundles(5, 2000, "after a reset before the first beat");

    // Reset between the beats, then a missing line after the walk (model
    // case M2). The L2 model drops beat 1 and checks refill_valid.
    quiesce();
    u_l2.hold_second = 1'b1;
    line             = random_filler_line();
    redirect(line_address(line));
    ready_percent = 100;
    wait_l2_state(L2_SECOND_WAIT, line, 400, "M2 first beat before reset");
    cycles(roll(4));
    core_reset(2);
    u_l2.hold_second = 1'b0;
    cycles(80);
    other = random_filler_line();
    redirect(line_address(other));
    wait_bundles(5, 2000, "M2 after a reset between the beats");
    if (u_l2.requests_of(other) != 1) begin
      report_error($sformatf("M2: line %07h requested %0d times after the reset", other, u_l2.requests_of(other)));
    end
    redirect(line_address(line));
    wait_bundles(5, 2000, "line cut by a reset");

    // Reset while a request waits for miss_ready
    quiesce();
    u_l2.hold_accept = 1'b1;
    line             = random_filler_line();
    redirect(line_address(line));
    ready_percent = 100;
    wait_request_waiting(200, "request before reset");
    cycles(roll(4));
    core_reset(3);
    u_l2.hold_accept = 1'b0;
    redirect(line_address(line));
    wait_bundles(5, 2000, "after a reset of a waiting request");

    // Reset during a walk started from AHB; the fabric side returns to idle
    u_ahb.write_register(INVALIDATE, 32'd1);
    cycles(10 + roll(30));
    core_reset(3);
    redirect(bundle_address(roll(bundle_total)));
    wait_invalidate_done(600, "walk cut by a core reset");
    u_ahb.expect_register(CTRL, 32'd1);
    wait_bundles(5, 2000, "after a reset during a walk");

    // Reset in test mode, which takes rst_n past the synchronizer. scan_mode
    // changes only while rst_n is high and the synchronizer has settled.
    cycles(4);
    scan_mode = 1'b1;
    core_reset(3);
    cycles(2);
    scan_mode = 1'b0;
    redirect(bundle_address(roll(bundle_total)));
    wait_bundles(5, 2000, "after a reset in test mode");

    // Resets at random moments of random traffic
    slow_l2();
    repeat (6) begin
      ready_percent = 30 + roll(71);
      redirect(random_target());
      cycles(20 + roll(150));
      core_reset(1 + roll(5));
      if (roll(2) == 0) begin
        cycles(roll(10));
      end
      redirect(random_target());
      wait_bundles(3, 3000, "after a random reset");
    end
    ready_percent = 100;
    wait_bundles(10, 2000, "final stream");
  endtask

  // ----------------------------------------------------------------------------
  // fabric_reset: hresetn alone in mid-traffic, first access after it
  // ----------------------------------------------------------------------------

  // Model case M1: a fabric reset during a walk must not let a later start
  // complete on the old walk's acknowledge. Line A is filled at the end of
  // the walk, and the start is written the given number of hclk cycles after
  // the edge that writes A's tag. The reset comes early or late in the walk.
  task automatic invalidate_after_walk_reset(input int delay, input int reset_wait);
    logic [25:0] line;
    int          requests;

    fast_l2();
    u_ahb.write_register(CTRL, 32'd1);
    cycles(8);
    quiesce();
    line = random_filler_line();

    // Fabric reset while the walk runs, CTRL written in the first cycle after it
    u_ahb.write_register(INVALIDATE, 32'd1);
    repeat (reset_wait) @(posedge hclk);
    u_ahb.start_reset(1);
    void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b1, 3'b010, 32'd1, ANY_OKAY, '0));
    ready_percent = 100;
    redirect(line_address(line));

    // Tag of A written at the edge after its beat 1
    wait_second_beat(line, 400, "M1 fill after the walk");
    @(posedge clk);
    repeat (1 + delay) @(posedge hclk);
    void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, INVALIDATE, 1'b1, 3'b010, 32'd1, ANY_OKAY, '0));
    u_ahb.wait_idle();
    wait_invalidate_done(400, "M1 walk");

    quiesce();
    requests = u_l2.requests_of(line);
    redirect(line_address(line));
    ready_percent = 100;
    wait_bundles(2, 600, "M1 lookup after the walk");
    if (u_l2.requests_of(line) != requests + 1) begin
      report_error($sformatf("M1: line %07h hit after a walk started %0d hclk cycles after its fill", line, delay));
    end
  endtask

  // Fabric reset at the end of a walk, with the core clock slower than the
  // fabric clock, so that the cut walk's acknowledge can arrive while a start
  // written in the first cycle after the reset waits to be raised. L2 holds
  // the walk's first miss, which any further walk must wait for, so
  // INVALIDATE read during the hold must agree with that line's next lookup.
  real slow_core_ns = 3.2;

  // An invalidate walk is started with a fresh line that L2 will hold
  task automatic start_held_walk(output logic [25:0] line, output realtime start);
    quiesce();
    line             = random_filler_line();
    u_l2.hold_accept = 1'b1;
    @(posedge clk);
    @(posedge hclk);
    #(hclk_drive_ns());
    u_ahb.write_register(INVALIDATE, 32'd1);
    start = $realtime;
  endtask

  task automatic redirect_into_walk(input logic [25:0] line);
    cycles(10);
    ready_percent = 100;
    redirect(line_address(line));
  endtask

  // Fabric reset offset hclk cycles ahead of the walk's first miss
  task automatic reset_before_miss(input realtime start, input realtime request_delay, input int offset);
    while ($realtime < start + request_delay - offset * hclk_period_ns) begin
      @(posedge hclk);
    end
    u_ahb.start_reset(1);
  endtask

  // A held after the walk: INVALIDATE busy during the hold must mean that
  // the walk waited for A's fill and cleared it
  task automatic held_walk_outcome(input logic [25:0] line, input string what, output bit taken);
    logic [31:0] value;
    int          requests;

    wait_request_waiting(400, what);
    if (u_l2.waiting_line != line) begin
      report_error($sformatf("%s: request for line %07h, expected %07h", what, u_l2.waiting_line, line));
    end
    cycles(40);
    u_ahb.read_register(INVALIDATE, value);
    taken = value[0];
    if (!u_l2.request_waiting) begin
      report_error($sformatf("%s: request for line %07h withdrawn", what, line));
    end
    u_l2.hold_accept = 1'b0;
    wait_invalidate_done(400, what);

    quiesce();
    requests = u_l2.requests_of(line);
    redirect(line_address(line));
    ready_percent = 100;
    wait_bundles(2, 400, what);
    if (taken && u_l2.requests_of(line) == requests) begin
      report_error($sformatf("%s: INVALIDATE read busy while line %07h was held, but the line hit after it", what, line));
    end
    if (!taken && u_l2.requests_of(line) != requests) begin
      report_error($sformatf("%s: INVALIDATE read idle while line %07h was held, but the line missed after it", what,
                             line));
    end
  endtask

  task automatic slow_core_walk_reset(input int offset, input realtime request_delay, output bit taken);
    logic [25:0] line;
    realtime     start;
    string       what;

    what = $sformatf("slow core, fabric reset %0d hclk cycles before the walk's first miss", offset);
    start_held_walk(line, start);
    fork
      redirect_into_walk(line);
      begin
        reset_before_miss(start, request_delay, offset);
        void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, INVALIDATE, 1'b1, 3'b010, 32'd1, ANY_OKAY, '0));
        void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b1, 3'b010, 32'd1, ANY_OKAY, '0));
        u_ahb.wait_idle();
      end
    join

    // The walk has ended once A is requested; the request stays held
    held_walk_outcome(line, what, taken);
  endtask

  // Time from a start to the first miss of a redirect during its walk
  task automatic walk_miss_delay(output realtime request_delay);
    logic [25:0] line;
    realtime     start;

    quiesce();
    line             = random_filler_line();
    u_l2.hold_accept = 1'b1;
    @(posedge clk);
    @(posedge hclk);
    #(hclk_drive_ns());
    u_ahb.write_register(INVALIDATE, 32'd1);
    start = $realtime;
    cycles(10);
    ready_percent = 100;
    redirect(line_address(line));
    wait_request_waiting(400, "slow core walk");
    request_delay    = $realtime - start;
    u_l2.hold_accept = 1'b0;
    wait_invalidate_done(400, "slow core walk");
  endtask

  task automatic slow_core_walk_resets();
    real         nominal;
    realtime     request_delay;
    string       outcomes;
    int          taken_count;
    bit          taken;
    int          first;
    int          last;

    nominal = clk_period_ns;
    first   = int'(8.0 * slow_core_ns / hclk_period_ns);
    last    = int'(slow_core_ns / hclk_period_ns) + 1;
    set_core_period(slow_core_ns);
    fast_l2();
    u_ahb.write_register(CTRL, 32'd1);
    cycles(8);
    walk_miss_delay(request_delay);

    // Reset positions over the last core cycles of the walk
    outcomes    = "";
    taken_count = 0;
    for (int offset = first; offset >= last; offset--) begin
      slow_core_walk_reset(offset, request_delay, taken);
      outcomes = {outcomes, taken ? "T" : "I"};
      taken_count += int'(taken);
    end
    $display("COVER core clock %0.2f ns, reset %0d to %0d hclk cycles before the first miss: %s (T further walk, I ignored)",
             slow_core_ns, first, last, outcomes);
    if (taken_count == 0 || taken_count == first - last + 1) begin
      report_error($sformatf("slow core: the resets did not cross the end of the walk (%s)", outcomes));
    end

    set_core_period(nominal);
    cycles(10);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    int          nonzero;
    logic [25:0] line;
    int          requests;
    int          first;
    int          second;
    bit          watching;

    slow_l2();
    bring_up(1'b1);
    redirect(bundle_address(0));
    wait_bundles(80, 6000, "stream before the fabric reset");

    // Reset in the middle of register traffic; CTRL clears
    watching = 1'b1;
    fork
      begin
        while (watching) begin
          u_ahb.read_register(CTRL, value);
        end
      end
      begin
        repeat (5 + roll(10)) @(posedge hclk);
        u_ahb.start_reset(2 + roll(3));
        u_ahb.wait_reset_end();
        watching = 1'b0;
      end
    join
    u_ahb.wait_idle();
    u_ahb.expect_register(CTRL, 32'd0);
    u_ahb.expect_register(INVALIDATE, 32'd0);
    u_ahb.expect_register(PARITY_ERRORS, 32'd0);

    // The core runs on, disabled, so a line cached before the reset misses
    cycles(10);
    wait_bundles(u_checker.stream_bundles + 20, 3000, "stream through the fabric reset");
    quiesce();
    first    = bundle_at_word(0, 30);
    line     = IMAGE_LINE + 26'(bundle_word[first] / 16);
    requests = u_l2.requests_of(line);
    redirect(bundle_address(first));
    ready_percent = 100;
    wait_bundles(2, 600, "disabled after the fabric reset");
    if (u_l2.requests_of(line) != requests + 1) begin
      report_error($sformatf("cached line %07h hit after a fabric reset cleared CTRL", line));
    end

    // Write in the first cycle after hresetn
    u_ahb.start_reset(3);
    first  = u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b1, 3'b010, 32'd1, ANY_OKAY, '0);
    second = u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b0, 3'b010, '0, DATA_OKAY, 32'd1);
    u_ahb.wait_idle();
    u_ahb.expect_register(CTRL, 32'd1);

    // The core is enabled again: a line filled now hits later
    cycles(10);
    quiesce();
    line          = random_filler_line();
    redirect(line_address(line));
    ready_percent = 100;
    wait_bundles(3, 600, "enabled after the first write");
    redirect(line_address(random_filler_line()));
    wait_bundles(3, 600, "enabled after the first write");
    quiesce();
    requests        = u_l2.requests_of(line);
    redirect(line_address(line));
    ready_percent = 100;
    wait_bundles(3, 600, "enabled after the first write");
    if (u_l2.requests_of(line) != requests) begin
      report_error($sformatf("line %07h missed after CTRL was written in the first cycle after hresetn", line));
    end

    // Reset during an invalidate handshake; neither side hangs
    u_ahb.write_register(INVALIDATE, 32'd1);
    repeat (roll(12)) @(posedge hclk);
    u_ahb.start_reset(2);
    u_ahb.wait_reset_end();
    wait_invalidate_done(400, "walk cut by a fabric reset");
    u_ahb.write_register(CTRL, 32'd1);
    u_ahb.write_register(INVALIDATE, 32'd1);
    u_ahb.expect_register(INVALIDATE, 32'd1);
    wait_invalidate_done(400, "walk after a fabric reset");
    wait_bundles(u_checker.stream_bundles + 5, 3000, "stream after the walks");

    // Start written just after a walk cut by a fabric reset
    for (int delay = 0; delay < 3; delay++) begin
      invalidate_after_walk_reset(delay, 6);
      invalidate_after_walk_reset(delay, 20);
    end

    // Start written after a fabric reset that meets a walk's acknowledge
    slow_core_walk_resets();

    // A fabric reset clears the count as a clearing write does, so the
    // register reads 0 until an error counted after the reset
    inject_parity(parity_line(1'b1));
    inject_parity(parity_line(1'b1));
    expect_parity(16'd2, "count before the fabric reset");
    u_ahb.start_reset(2);
    u_ahb.wait_reset_end();
    nonzero = 0;
    repeat (40) begin
      u_ahb.read_register(PARITY_ERRORS, value);
      nonzero += (value != 32'd0);
    end
    if (nonzero > 0) begin
      report_error($sformatf("PARITY_ERRORS read %0d (last of %0d non-zero reads) after a fabric reset", value,
                             nonzero));
    end
    expect_parity(16'd0, "count after the fabric reset");
    u_ahb.write_register(CTRL, 32'd1);
    inject_parity(parity_line(1'b1));
    expect_parity(16'd1, "first error after the fabric reset");

    // Resets at random moments
    repeat (4) begin
      redirect(random_target());
      watching = 1'b1;
      fork
        begin
          while (watching) begin
            u_ahb.write_register(CTRL, 32'd1);
            if (watching) begin
              u_ahb.read_register(CTRL, value);
            end
          end
        end
        begin
          repeat (roll(20)) @(posedge hclk);
          watching = 1'b0;
          u_ahb.start_reset(1 + roll(4));
          u_ahb.wait_reset_end();
        end
      join
      u_ahb.wait_idle();
      u_ahb.expect_register(CTRL, 32'd0);
      wait_bundles(3, 3000, "after a random fabric reset");
    end
    wait_bundles(10, 2000, "final stream");
  endtask

  // ----------------------------------------------------------------------------
  // invalidate_workaround: slow core, start written after the errata wait
  // ----------------------------------------------------------------------------

  // Hclk cycles from the first edge with hresetn high to the first read
  // ahead of a start (Talus-IC integration notes, section 10.1). A value on
  // the command line replaces it, so that the checks can be seen to fail
  // without the wait.
  int invalidate_wait = -1;

  task automatic slow_core_waited_reset(input int offset, input realtime request_delay, input int wait_cycles,
                                        output bit taken);
    logic [25:0] line;
    logic [31:0] value;
    realtime     start;
    int          idle_reads;
    string       what;

    what = $sformatf("slow core, start %0d hclk cycles after a fabric reset %0d hclk cycles before the walk's first miss",
                     wait_cycles, offset);
    start_held_walk(line, start);
    fork
      redirect_into_walk(line);
      begin
        reset_before_miss(start, request_delay, offset);
        void'(u_ahb.enqueue(1'b1, AHB_NONSEQ, CTRL, 1'b1, 3'b010, 32'd1, ANY_OKAY, '0));

        // Wait counted from the first edge with hresetn high
        @(posedge hclk);
        repeat (wait_cycles) @(posedge hclk);
        wait_invalidate_done(400, what);
        u_ahb.write_register(INVALIDATE, 32'd1);

        // A walk lasts 64 clk cycles, far longer than these reads
        idle_reads = 0;
        repeat (16) begin
          u_ahb.read_register(INVALIDATE, value);
          idle_reads += int'(!value[0]);
        end
        if (idle_reads > 0) begin
          report_error($sformatf("%s: INVALIDATE read 0 in %0d of 16 reads right after the start", what, idle_reads));
        end
      end
    join

    // A is requested after the old walk and held there
    held_walk_outcome(line, what, taken);
  endtask

  task automatic test_invalidate_workaround();
    real     nominal;
    realtime request_delay;
    string   outcomes;
    bit      taken;
    int      first;
    int      last;
    int      wait_cycles;

    fast_l2();
    bring_up(1'b1);
    redirect(bundle_address(0));
    wait_bundles(20, 3000, "stream before the slow core");

    // Same reset positions as the fabric_reset sweep
    nominal     = clk_period_ns;
    first       = int'(8.0 * slow_core_ns / hclk_period_ns);
    last        = int'(slow_core_ns / hclk_period_ns) + 1;
    wait_cycles = (invalidate_wait >= 0) ? invalidate_wait : int'($ceil(4.0 * slow_core_ns / hclk_period_ns)) + 3;
    set_core_period(slow_core_ns);
    walk_miss_delay(request_delay);

    outcomes = "";
    for (int offset = first; offset >= last; offset--) begin
      slow_core_waited_reset(offset, request_delay, wait_cycles, taken);
      outcomes = {outcomes, taken ? "T" : "I"};
    end
    $display("COVER core clock %0.2f ns, wait %0d, reset %0d to %0d hclk cycles before the first miss: %s (T walk after the fill)",
             slow_core_ns, wait_cycles, first, last, outcomes);

    set_core_period(nominal);
    cycles(10);
    redirect(bundle_address(0));
    ready_percent = 100;
    wait_bundles(10, 2000, "final stream");
  endtask

  // ----------------------------------------------------------------------------
  // backpressure: random bundle_ready at every level, with misses
  // ----------------------------------------------------------------------------

  // Redirects at a full fetch queue on hits. At E0 bundle_ready is high (the
  // head transfers and belongs to the old stream) or low (the head is
  // withdrawn), and afterwards it is high, low for a while or random. The
  // bundle checker holds every redirect to its target.
  task automatic redirect_at_full_queue();
    int transfers;
    int withdrawals;

    transfers    = 0;
    withdrawals  = 0;
    ready_manual = 1'b1;
    for (int k = 0; k < 24; k++) begin
      bundle_ready = 1'b1;
      redirect(bundle_address(roll(bundle_total - 80)));
      cycles(8);
      bundle_ready = 1'b0;
      cycles(12 + roll(8));
      transfers     -= u_checker.redirect_transfers;
      withdrawals   -= u_checker.redirect_withdrawals;
      redirect_valid = 1'b1;
      redirect_pc    = bundle_address(roll(bundle_total - 80));
      bundle_ready   = k % 2 == 0;
      cycles(1);
      redirect_valid = 1'b0;
      transfers     += u_checker.redirect_transfers;
      withdrawals   += u_checker.redirect_withdrawals;
      for (int c = 0; c < 24; c++) begin
        case (k % 3)
          0:       bundle_ready = 1'b1;
          1:       bundle_ready = c >= 9;
          default: bundle_ready = roll(2) == 0;
        endcase
        cycles(1);
      end
      bundle_ready = 1'b1;
      wait_bundles(6, 200, "redirect at a full fetch queue");
    end
    ready_manual = 1'b0;
    $display("COVER redirect at a full fetch queue: %0d with a transfer at E0, %0d with the head withdrawn",
             transfers, withdrawals);
    if (transfers < 12 || withdrawals < 12) begin
      report_error($sformatf("redirects at a full fetch queue: %0d with a transfer at E0, %0d withdrawn", transfers,
                             withdrawals));
    end
  endtask

  task automatic test_backpressure(input bit toggle_enable);
    int phase_percent [5];
    int fills;

    phase_percent = '{90, 50, 20, 5, -1};
    fast_l2();
    bring_up(1'b1);

    // Hits behind a full line queue, then 17-word bundles (model case M7)
    redirect(bundle_address(0));
    wait_pc(bundle_address(bundle_total - 1), 40000, "M7 warm-up");
    for (int k = 0; k < 4; k++) begin
      quiesce();
      fills = u_l2.accepted;
      redirect(bundle_address(k < 2 ? roll(bundle_total - 80) : long_run_bundle + roll(4)));
      cycles(30);
      ready_percent = 100;
      wait_bundles(24, 400, "M7 after a full line queue");
      if (u_l2.accepted != fills) begin
        report_error("M7: a line of the warmed image missed");
      end
    end
    redirect_at_full_queue();

    slow_l2();
    redirect(bundle_address(0));
    for (int phase = 0; phase < 5; phase++) begin
      ready_bursts  = phase_percent[phase] < 0;
      ready_percent = phase_percent[phase];
      repeat (10) begin
        cycles(20 + roll(100));
        if (toggle_enable && roll(3) == 0) begin
          fork
            u_ahb.write_register(CTRL, {31'd0, roll(2) == 0});
          join_none
        end
        redirect(random_target());
        if (roll(4) == 0) begin
          redirect(random_target());
        end
      end
    end
    ready_bursts  = 1'b0;
    ready_percent = 100;
    wait_bundles(u_checker.stream_bundles + 10, 3000, "final stream");
  endtask

  // ----------------------------------------------------------------------------
  // random: everything at once
  // ----------------------------------------------------------------------------

  task automatic test_random();
    logic [31:0] noise;

    slow_l2();
    bring_up(1'b1);
    redirect(bundle_address(0));
    repeat (80) begin
      ready_percent         = (roll(3) == 0) ? 100 : roll(101);
      u_l2.accept_percent   = 20 + roll(81);
      u_l2.first_delay_max  = roll(12);
      u_l2.second_delay_max = roll(8);
      cycles(roll(60));
      case (roll(10))
        0: begin
          fork
            u_ahb.write_register(CTRL, {31'd0, roll(4) != 0});
          join_none
        end
        1: begin
          fork
            u_ahb.write_register(INVALIDATE, 32'd1);
          join_none
        end
        2: begin
          noise          = random_word();
          redirect_valid = 1'b1;
          redirect_pc    = random_target();
          cycles(1);
          redirect_pc    = random_target() | {30'd0, noise[1:0]};
          cycles(1);
          redirect_valid = 1'b0;
        end
        3: begin
          tag_flip_mask = 21'd1 << roll(21);
          tag_flip_sets = 64'd1 << roll(64);
          cycles(roll(4));
          tag_flip_sets = '0;
        end
        default: redirect(random_target());
      endcase
    end
    fork
      u_ahb.write_register(CTRL, 32'd1);
    join_none
    ready_percent = 100;
    fast_l2();
    wait_bundles(u_checker.stream_bundles + 10, 3000, "final stream");
    u_ahb.wait_idle();
    wait_invalidate_done(400, "final");
  endtask


  // ----------------------------------------------------------------------------
  // saturation: PARITY_ERRORS held at its limit
  // ----------------------------------------------------------------------------

  // Every tag read fails parity, so every line misses and its replay from the
  // fill buffer counts again, about two errors per fill
  task automatic test_saturation();
    logic [31:0] value;
    logic [31:0] previous;
    int          polls;

    fast_l2();
    bring_up(1'b1);
    tag_flip_mask = 21'd1 << roll(21);
    tag_flip_sets = '1;
    redirect(line_address(random_filler_line()));
    previous = '0;
    value    = '0;
    polls    = 0;
    while (value != 32'h0000_ffff && polls <= 100) begin
      cycles(4000);
      u_ahb.read_register(PARITY_ERRORS, value);
      if (value <= previous || value > 32'h0000_ffff) begin
        report_error($sformatf("PARITY_ERRORS went from %0d to %0d under continuous errors", previous, value));
      end
      previous = value;
      polls++;
    end
    if (value != 32'h0000_ffff) begin
      report_error($sformatf("PARITY_ERRORS %0d after %0d polls, not saturated", value, polls));
    end

    // Held at the limit, then cleared
    cycles(2000);
    u_ahb.expect_register(PARITY_ERRORS, 32'h0000_ffff);
    tag_flip_sets = '0;
    u_ahb.write_register(PARITY_ERRORS, random_word());
    expect_parity(16'd0, "clear after saturation");
    wait_bundles(u_checker.stream_bundles + 10, 2000, "stream after saturation");
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin : run
    string  name;
    int     seed;
    real    period;

    name   = "workload";
    seed   = 1;
    period = 1.176;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("slow_core_ns=%f", slow_core_ns));
    void'($value$plusargs("invalidate_wait=%d", invalidate_wait));
    trace              = $test$plusargs("trace");
    test_name          = name;
    clk_period_ns      = period;
    random_state       = mix(32'(seed) ^ 32'h5151_0000) | 32'd1;
    ready_state        = mix(32'(seed) ^ 32'h2727_0000) | 32'd1;
    u_l2.random_state  = mix(32'(seed) ^ 32'h3939_0000) | 32'd1;
    u_ahb.random_state = mix(32'(seed) ^ 32'h4848_0000) | 32'd1;
    build_image(32'h7a1c_0005 + 32'(seed));
    $display("%s: seed %0d, clk %0.3f ns, hclk %0.3f ns, image of %0d bundles", name, seed, clk_period_ns,
             hclk_period_ns, bundle_total);

    // Asynchronous clocks
    // A new core period is taken before the rising edge, so that every
    // process that wakes on that edge already places its drive and sample
    // points in the new cycle.
    clk_next_ns = clk_period_ns;
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk_period_ns = clk_next_ns;
        clk           = 1'b1;
        #(clk_period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          #(hclk_period_ns / 2.0);
          hclk = !hclk;
        end
      end
      begin
        #((name == "saturation") ? 600_000.0 : 200_000.0);
        $display("BENCH FAIL %s: watchdog at %0.0f ns", test_name, $realtime);
        $finish;
      end
    join_none

    case (name)
      "workload":              test_workload();
      "miss":                  test_miss();
      "disabled":              test_disabled();
      "invalidate":            test_invalidate();
      "registers":             test_registers();
      "parity":                test_parity();
      "core_reset":            test_core_reset();
      "fabric_reset":          test_fabric_reset();
      "invalidate_workaround": test_invalidate_workaround();
      "backpressure":          test_backpressure(seed % 2 == 0);
      "random":                test_random();
      "saturation":            test_saturation();
      default:                 report_error($sformatf("unknown test %s", name));
    endcase

    cycles(20);
    $display("FIGURE cycles %0d", u_checker.edge_count);
    $display("%s: %0d bundles checked, %0d redirects, %0d fills", name, u_checker.transfers, u_checker.redirects,
             u_l2.accepted);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", name, error_count);
    end
    $finish;
  end

endmodule
