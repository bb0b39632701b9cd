// ----------------------------------------------------------------------------
// talus_ahb_slave.sv   AHB-Lite register slave, fabric clock
// ----------------------------------------------------------------------------

module talus_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        ctrl_enable,
  output logic        invalidate_req,
  input  logic        invalidate_ack,
  output logic        snapshot_req,
  output logic        snapshot_clear,
  input  logic        snapshot_ack,
  input  logic [15:0] snapshot_count
);

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  localparam logic [7:0] CTRL_OFFSET          = 8'h00;
  localparam logic [7:0] INVALIDATE_OFFSET    = 8'h04;
  localparam logic [7:0] PARITY_ERRORS_OFFSET = 8'h08;

  logic fabric_reset;
  logic transfer;
  logic legal;

  assign fabric_reset = !hresetn;
  assign transfer     = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal        = (ahb_hsize == 3'b010) & ((ahb_haddr == CTRL_OFFSET) | (ahb_haddr == INVALIDATE_OFFSET) | (ahb_haddr == PARITY_ERRORS_OFFSET));

  // --------------------------------------------------------------------------
  // Data phase and ERROR response
  // --------------------------------------------------------------------------

  logic       read_phase;
  logic       write_phase;
  logic       error_wait;
  logic       error_last;
  logic [1:0] register_select;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      read_phase  <= 1'b0;
      write_phase <= 1'b0;
      error_wait  <= 1'b0;
      error_last  <= 1'b0;
    end else begin
      read_phase  <= transfer & legal & !ahb_hwrite;
      write_phase <= transfer & legal & ahb_hwrite;
      error_wait  <= transfer & !legal;
      error_last  <= error_wait;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer)
      register_select <= ahb_haddr[3:2];
  end

  assign ahb_hreadyout = !error_wait;
  assign ahb_hresp     = error_wait | error_last;

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic ctrl_write;
  logic invalidate_write;
  logic parity_clear;

  assign ctrl_write       = write_phase & (register_select == 2'd0);
  assign invalidate_write = write_phase & (register_select == 2'd1);
  assign parity_clear     = write_phase & (register_select == 2'd2);

  always_ff @(posedge hclk) begin
    if (fabric_reset)
      ctrl_enable <= 1'b0;
    else if (ctrl_write)
      ctrl_enable <= ahb_hwdata[0];
  end

  // --------------------------------------------------------------------------
  // Invalidate handshake, fabric half
  // --------------------------------------------------------------------------

  // The acknowledge synchronizers are not reset with the fabric, so that after
  // a fabric reset no new request is raised while the core still acknowledges
  // the old one.
  logic       invalidate_ack_sync;
  logic       invalidate_busy;
  logic       invalidate_pending;
  logic [1:0] invalidate_wait;

  talus_sync u_invalidate_ack_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (invalidate_ack),
    .sync_out (invalidate_ack_sync)
  );

  assign invalidate_busy = invalidate_pending | invalidate_req | invalidate_ack_sync;

  // Pending time
  // A start waits three cycles and raises the request only on an acknowledge
  // sampled after the write. An older low sample can predate the end of a
  // walk acknowledged across a fabric reset, which would end this request
  // without a walk.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      invalidate_pending <= 1'b0;
      invalidate_wait    <= 2'd0;
      invalidate_req     <= 1'b0;
    end else if (invalidate_pending) begin
      if (invalidate_wait != 2'd2) begin
        invalidate_wait <= invalidate_wait + 2'd1;
      end else if (!invalidate_ack_sync) begin
        invalidate_pending <= 1'b0;
        invalidate_req     <= 1'b1;
      end
    end else if (invalidate_req) begin
      if (invalidate_ack_sync) begin
        invalidate_req <= 1'b0;
      end
    end else if (invalidate_write && ahb_hwdata[0] && !invalidate_ack_sync) begin
      invalidate_pending <= 1'b1;
      invalidate_wait    <= 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Parity error snapshot handshake, fabric half
  // --------------------------------------------------------------------------

  logic        snapshot_ack_sync;
  logic        snapshot_start;
  logic        snapshot_capture;
  logic        clear_pending;
  logic [15:0] parity_value;

  talus_sync u_snapshot_ack_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_sync)
  );

  // The first request waits three cycles after a fabric reset, so that a
  // snapshot loaded by the core for a request cut short by the reset is never
  // captured while it changes
  logic [2:0] snapshot_settle;

  always_ff @(posedge hclk) begin
    if (fabric_reset)
      snapshot_settle <= 3'b000;
    else
      snapshot_settle <= {snapshot_settle[1:0], 1'b1};
  end

  assign snapshot_start   = snapshot_settle[2] & !snapshot_req & !snapshot_ack_sync;
  assign snapshot_capture = snapshot_req & snapshot_ack_sync;

  always_ff @(posedge hclk) begin
    if (fabric_reset)
      snapshot_req <= 1'b0;
    else if (snapshot_start)
      snapshot_req <= 1'b1;
    else if (snapshot_capture)
      snapshot_req <= 1'b0;
  end

  // A clear rides on the next request that starts, and snapshot_clear holds
  // still until that request ends. A fabric reset leaves a clear pending, so
  // the count restarts as after a clearing write at the reset.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      snapshot_clear <= 1'b0;
      clear_pending  <= 1'b1;
    end else if (snapshot_start) begin
      snapshot_clear <= clear_pending | parity_clear;
      clear_pending  <= 1'b0;
    end else if (parity_clear) begin
      clear_pending  <= 1'b1;
    end
  end

  // A snapshot taken before the core applied a pending clear is dropped
  always_ff @(posedge hclk) begin
    if (fabric_reset)
      parity_value <= 16'd0;
    else if (parity_clear)
      parity_value <= 16'd0;
    else if (snapshot_capture && !clear_pending)
      parity_value <= snapshot_count;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (register_select)
      2'd0:    read_data[0]    = ctrl_enable;
      2'd1:    read_data[0]    = invalidate_busy;
      2'd2:    read_data[15:0] = parity_value;
      default: ;
    endcase
  end

  assign ahb_hrdata = read_phase ? read_data : 32'd0;

endmodule
