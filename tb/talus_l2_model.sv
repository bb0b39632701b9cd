// ----------------------------------------------------------------------------
// talus_l2_model.sv   L2 model of the miss and refill channels
// ----------------------------------------------------------------------------

module talus_l2_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [31:6]  miss_addr,
  input  logic         refill_ready,
  output logic         refill_valid,
  output logic [255:0] refill_data
);

  import talus_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Controls and status
  // ----------------------------------------------------------------------------

  int          accept_percent = 100;
  int          first_delay_max = 0;
  int          second_delay_max = 0;
  bit          hold_accept = 1'b0;
  bit          hold_first = 1'b0;
  bit          hold_second = 1'b0;

  // Exact edges for the acceptance and each beat, which override the holds
  // and the delays; each is cleared once used
  longint      accept_at = 0;
  longint      first_at = 0;
  longint      second_at = 0;
  longint      edge_count = 0;
  logic [31:0] random_state = 32'h0000_2222;

  int          state = L2_IDLE;
  int          delay = 0;
  int          owed = 0;
  logic [25:0] owed_line = '0;
  int          accepted = 0;
  int          beats = 0;
  int          line_requests [logic [25:0]];
  bit          request_waiting = 1'b0;
  logic [25:0] waiting_line = '0;
  int          run_count = 0;
  bit          reset_done = 1'b0;

  function automatic int requests_of(input logic [25:0] line);
    return line_requests.exists(line) ? line_requests[line] : 0;
  endfunction

  function automatic bit quiet();
    return state == L2_IDLE && !request_waiting;
  endfunction

  function automatic int roll(input int range);
    random_state = next_random(random_state);
    return (range <= 0) ? 0 : int'(random_state[30:8] % range);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      random_state = next_random(random_state);
      value[32*i +: 32] = random_state;
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------------
  // Drive and judge once per clock
  // ----------------------------------------------------------------------------

  initial begin
    miss_ready   = 1'b0;
    refill_valid = 1'b0;
    refill_data  = '0;
    forever begin
      @(posedge clk);
      edge_count++;
      #(clk_drive_ns());
      drive();
      #(clk_sample_ns());
      judge();
    end
  end

  task automatic drive();
    logic [511:0] line;
    if (!rst_n) begin
      miss_ready   = 1'b0;
      refill_valid = 1'b0;
      refill_data  = random_beat();
      return;
    end

    miss_ready = !hold_accept && roll(100) < accept_percent;
    if (accept_at > 0) begin
      miss_ready = edge_count + 1 == accept_at;
    end

    if (state == L2_FIRST_WAIT) begin
      if (first_at > 0) begin
        if (edge_count + 1 == first_at) begin
          state = L2_FIRST_BEAT;
        end
      end else if (delay > 0) begin
        delay--;
      end else if (!hold_first) begin
        state = L2_FIRST_BEAT;
      end
    end else if (state == L2_SECOND_WAIT) begin
      if (second_at > 0) begin
        if (edge_count + 1 == second_at) begin
          state = L2_SECOND_BEAT;
        end
      end else if (delay > 0) begin
        delay--;
      end else if (!hold_second) begin
        state = L2_SECOND_BEAT;
      end
    end

    refill_valid = (state == L2_FIRST_BEAT) || (state == L2_SECOND_BEAT);
    line         = line_data(owed_line);
    if (state == L2_FIRST_BEAT) begin
      refill_data = line[255:0];
    end else if (state == L2_SECOND_BEAT) begin
      refill_data = line[511:256];
    end else begin
      refill_data = random_beat();
    end
  endtask

  task automatic judge();
    bit beat_now;
    bit accept_now;

    // Core reset drops the request and every beat still owed
    if (!rst_n) begin
      if (miss_valid !== 1'b0) begin
        report_error("miss_valid not low while rst_n is low");
      end
      if (refill_ready !== 1'b0) begin
        report_error("refill_ready not low while rst_n is low");
      end
      state           = L2_IDLE;
      owed            = 0;
      request_waiting = 1'b0;
      run_count       = 0;
      reset_done      = 1'b1;
      return;
    end
    if (run_count < 3) begin
      run_count++;
    end
    if (!reset_done) begin
      return;
    end

    if ($isunknown(miss_valid) || $isunknown(refill_ready)) begin
      report_error($sformatf("unknown control output: miss_valid %b refill_ready %b", miss_valid, refill_ready));
    end
    if (run_count <= 2 && (miss_valid || refill_ready)) begin
      report_error($sformatf("miss channel active before the core left reset: miss_valid %b refill_ready %b", miss_valid, refill_ready));
    end

    // Request held until accepted, with a stable address
    if (request_waiting) begin
      if (!miss_valid) begin
        report_error($sformatf("miss_valid fell before miss_ready, line %07h", waiting_line));
      end else if (miss_addr != waiting_line) begin
        report_error($sformatf("miss_addr changed before miss_ready: expected %07h seen %07h", waiting_line, miss_addr));
      end
    end

    beat_now   = refill_valid && refill_ready;
    accept_now = miss_valid && miss_ready;

    // refill_ready is high exactly from acceptance to the second beat, and
    // no new request is offered in that time
    if (refill_ready && owed == 0) begin
      report_error("refill_ready high with no accepted request");
    end
    if (!refill_ready && owed > 0) begin
      report_error($sformatf("refill_ready low while line %07h owes %0d beats", owed_line, owed));
    end
    if (refill_valid && !refill_ready) begin
      report_error($sformatf("refill_valid offered for line %07h while refill_ready is low", owed_line));
    end
    if (miss_valid && owed > 0) begin
      report_error($sformatf("miss_valid for line %07h while line %07h still owes %0d beats", miss_addr, owed_line, owed));
    end

    request_waiting = miss_valid && !miss_ready;
    waiting_line    = miss_addr;

    // Transfers at the coming edge
    if (trace && (beat_now || accept_now)) begin
      $display("%0.3f ns L2 %s%s line %07h", $realtime, accept_now ? "accept " : "",
               beat_now ? (state == L2_FIRST_BEAT ? "beat 0" : "beat 1") : "", accept_now ? miss_addr : owed_line);
    end
    if (beat_now) begin
      owed--;
      beats++;
      if (state == L2_FIRST_BEAT) begin
        state    = L2_SECOND_WAIT;
        delay    = roll(second_delay_max + 1);
        first_at = 0;
      end else begin
        state     = L2_IDLE;
        second_at = 0;
      end
    end
    if (accept_now) begin
      accept_at = 0;
      owed      = 2;
      owed_line = miss_addr;
      accepted++;
      line_requests[miss_addr] = requests_of(miss_addr) + 1;
      state = L2_FIRST_WAIT;
      delay = roll(first_delay_max + 1);
    end
  endtask

endmodule
