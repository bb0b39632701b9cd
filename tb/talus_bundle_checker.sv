// ----------------------------------------------------------------------------
// talus_bundle_checker.sv   Bundle port check against the reference model
// ----------------------------------------------------------------------------

module talus_bundle_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         redirect_valid,
  input  logic [31:0]  redirect_pc,
  input  logic         bundle_valid,
  input  logic         bundle_ready,
  input  logic [511:0] bundle_op,
  input  logic [15:0]  bundle_slot_valid,
  input  logic [31:0]  bundle_pc,
  input  logic         bundle_stop
);

  import talus_tb_pkg::*;

  localparam int REDIRECT_LATENCY = 6;

  // ----------------------------------------------------------------------------
  // State seen by the test sequence
  // ----------------------------------------------------------------------------

  // During a judgement the coming edge is number edge_count + 1
  longint      edge_count = 0;
  int          run_count = 0;
  bit          reset_done = 1'b0;

  bit          stream_active = 1'b0;
  logic [29:0] stream_position = '0;
  int          stream_bundles = 0;
  longint      stream_start_edge = 0;
  longint      stream_first_edge = 0;
  logic [31:0] stream_last_pc = '0;
  realtime     stream_first_time = 0;
  realtime     last_transfer_time = 0;
  longint      last_transfer_edge = 0;
  int          transfers = 0;
  int          redirects = 0;

  bit          measure_next = 1'b0;
  bit          measure_armed = 1'b0;
  int          latency_worst = 0;
  int          latency_count = 0;

  bit          target_pending = 1'b0;
  logic [29:0] target_position = '0;
  longint      target_edge = 0;
  int          redirect_transfers = 0;
  int          redirect_withdrawals = 0;

  logic [31:0] span_first_pc = '1;
  logic [31:0] span_last_pc = '1;
  bit          span_open = 1'b0;
  int          span_bundles = 0;
  longint      span_first_edge = 0;
  longint      span_last_edge = 0;

  bit          new_code_seen = 1'b0;
  int          old_code_lines = 0;
  int          new_code_lines = 0;

  bit          previous_judged = 1'b0;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  bit          previous_redirect = 1'b0;
  bundle_t     previous_bundle = '0;

  // ----------------------------------------------------------------------------
  // Judge before every edge
  // ----------------------------------------------------------------------------

  initial begin
    forever begin
      @(posedge clk);
      edge_count++;
      #(clk_drive_ns() + clk_sample_ns());
      judge();
    end
  end

  task automatic judge();
    bundle_t     seen;
    bundle_t     expected;
    logic [29:0] next_position;
    longint      coming_edge;
    bit          transfer;
    bit          redirect_now;
    int          latency;

    seen        = {bundle_op, bundle_slot_valid, bundle_pc, bundle_stop};
    coming_edge = edge_count + 1;

    // Core reset ends the stream; no transfer while it is asserted
    if (!rst_n) begin
      if (bundle_valid !== 1'b0) begin
        report_error("bundle_valid not low while rst_n is low");
      end
      stream_active   = 1'b0;
      target_pending  = 1'b0;
      measure_armed   = 1'b0;
      run_count       = 0;
      reset_done      = 1'b1;
      previous_judged = 1'b0;
      return;
    end
    if (run_count < 4) begin
      run_count++;
    end
    if (!reset_done) begin
      return;
    end

    if ($isunknown(bundle_valid)) begin
      report_error("bundle_valid unknown after reset");
    end
    if (run_count <= 2 && bundle_valid) begin
      report_error("bundle_valid before the core left reset");
    end

    // Valid and ready rules, from the first edge after the core left reset
    if (previous_judged && run_count > 3) begin
      if (previous_valid && !previous_ready && !previous_redirect) begin
        if (!bundle_valid) begin
          report_error($sformatf("bundle_valid fell without a transfer, pc %08h", previous_bundle.pc));
        end else if (seen !== previous_bundle) begin
          report_error($sformatf("bundle outputs changed while valid and not ready: before %s now %s",
                                 bundle_text(previous_bundle), bundle_text(seen)));
        end
      end
      if (!previous_valid && !bundle_valid && seen !== previous_bundle) begin
        report_error($sformatf("bundle outputs changed while valid low: before %s now %s",
                               bundle_text(previous_bundle), bundle_text(seen)));
      end
    end

    // After E0 the only bundle offered is the target's, and nothing of the
    // old stream transfers before it
    transfer = bundle_valid && bundle_ready;
    if (target_pending && bundle_valid === 1'b1) begin
      if (bundle_pc !== {target_position, 2'b00} && transfer) begin
        report_error($sformatf("bundle %08h transferred after the redirect at edge %0d, before the target %08h",
                               bundle_pc, target_edge, {target_position, 2'b00}));
      end else if (bundle_pc !== {target_position, 2'b00}) begin
        report_error($sformatf("bundle %08h offered after the redirect at edge %0d, before the target %08h",
                               bundle_pc, target_edge, {target_position, 2'b00}));
      end
      if (transfer) begin
        target_pending = 1'b0;
      end
    end

    // Transfer at the coming edge belongs to the stream before any redirect
    if (transfer) begin
      if (!stream_active) begin
        report_error($sformatf("bundle transferred with no redirect taken: %s", bundle_text(seen)));
      end else begin
        expected = reference_bundle(stream_position, next_position);
        if (old_code_allowed && in_rewrite(stream_position[29:4])) begin
          judge_rewritten(seen, expected, next_position);
        end else if (seen !== expected) begin
          report_error($sformatf("bundle %0d of the stream from redirect at edge %0d:\n  expected %s\n  seen     %s",
                                 stream_bundles, stream_start_edge, bundle_text(expected), bundle_text(seen)));
        end
        if (expected.pc == span_first_pc) begin
          span_open       = 1'b1;
          span_bundles    = 0;
          span_first_edge = coming_edge;
        end
        if (span_open) begin
          span_bundles++;
        end
        if (span_open && expected.pc == span_last_pc) begin
          span_open      = 1'b0;
          span_last_edge = coming_edge;
        end
        stream_position = next_position;
        if (stream_bundles == 0) begin
          stream_first_edge = coming_edge;
          stream_first_time = $realtime;
          latency           = int'(coming_edge - stream_start_edge);
          if (measure_armed) begin
            latency_count++;
            if (latency > latency_worst) begin
              latency_worst = latency;
            end
            if (latency != REDIRECT_LATENCY) begin
              report_error($sformatf("redirect to %08h: first bundle %0d edges after the redirect, expected %0d",
                                     expected.pc, latency, REDIRECT_LATENCY));
            end
          end
          measure_armed = 1'b0;
        end
        stream_bundles++;
        stream_last_pc = expected.pc;
      end
      if (trace && stream_bundles > 1 && coming_edge - last_transfer_edge > 1) begin
        $display("%0.3f ns bundle %08h after a gap of %0d edges", $realtime, bundle_pc, coming_edge - last_transfer_edge);
      end
      transfers++;
      last_transfer_edge = coming_edge;
      last_transfer_time = $realtime;
    end

    // A redirect is taken from the second edge after rst_n rises
    redirect_now = redirect_valid && run_count >= 2;
    if (trace && redirect_now) begin
      $display("%0.3f ns redirect to %08h at edge %0d", $realtime, redirect_pc, coming_edge);
    end
    if (trace && transfer && stream_bundles == 1) begin
      $display("%0.3f ns first bundle %08h at edge %0d", $realtime, bundle_pc, coming_edge);
    end
    if (redirect_now && bundle_valid === 1'b1) begin
      if (transfer) begin
        redirect_transfers++;
      end else begin
        redirect_withdrawals++;
      end
    end
    if (redirect_now) begin
      target_pending    = 1'b1;
      target_position   = redirect_pc[31:2];
      target_edge       = coming_edge;
      old_code_allowed  = 1'b0;
      stream_active     = 1'b1;
      stream_position   = redirect_pc[31:2];
      stream_bundles    = 0;
      stream_start_edge = coming_edge;
      measure_armed     = measure_next;
      measure_next      = 1'b0;
      redirects++;
    end

    previous_judged   = 1'b1;
    previous_valid    = bundle_valid;
    previous_ready    = bundle_ready;
    previous_redirect = redirect_now;
    previous_bundle   = seen;
  endtask

  // A line of rewritten code comes whole from the old or the new version, and
  // once a new line has been delivered no old line follows
  task automatic judge_rewritten(input bundle_t seen, input bundle_t expected, inout logic [29:0] next_position);
    bundle_t     previous;
    logic [29:0] previous_next;
    bit          line_start;

    line_start = stream_bundles == 0 || stream_position[3:0] == 4'd0;
    previous   = reference_bundle(stream_position, previous_next, code_version - 1);
    if (seen === expected && seen !== previous) begin
      new_code_seen = 1'b1;
      if (line_start) begin
        new_code_lines++;
      end
    end else if (seen === previous && seen !== expected) begin
      if (new_code_seen) begin
        report_error($sformatf("old code at %08h after new code was delivered", seen.pc));
      end
      if (line_start) begin
        old_code_lines++;
      end
      next_position = previous_next;
    end else if (seen !== expected) begin
      report_error($sformatf("bundle %0d of the stream from redirect at edge %0d, rewritten code:\n  new  %s\n  old  %s\n  seen %s",
                             stream_bundles, stream_start_edge, bundle_text(expected), bundle_text(previous),
                             bundle_text(seen)));
    end
  endtask

endmodule
