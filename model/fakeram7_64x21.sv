// ----------------------------------------------------------------------------
// fakeram7_64x21.sv   Tag SRAM macro behavioural model
// ----------------------------------------------------------------------------

module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  logic [20:0] mem [0:63];
  int          macro_number = -1;

  // Write replaces the word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // Place among the tag macros
  // The bench corrupts single entries by macro number (4 x bank + way), which
  // is read from the instance path. The RTL and the netlists both keep
  // u_tag_bankN and g_way[N] in it.
  function automatic int path_number(input string path);
    int bank;
    int way;
    bank = -1;
    way  = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 7) == "tag_bank" && (path[i + 8] == "0" || path[i + 8] == "1")) begin
        bank = path[i + 8] - "0";
      end
      if (i + 6 < path.len() && path.substr(i, i + 5) == "g_way[" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        way = path[i + 6] - "0";
      end
    end
    return (bank < 0 || way < 0) ? -1 : 4 * bank + way;
  endfunction

  initial begin
    macro_number = path_number($sformatf("%m"));
  end

  // Read, with parity fault injection
  // The flip is applied on the read path only, so the stored word stays intact.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
`ifdef TALUS_NO_ENTRY_FLIPS
      // The four-state reset check injects no fault, and Icarus cannot
      // index a package array by a variable here
      if (talus_tb_pkg::tag_flip_sets[addr_in]) begin
`else
      if (talus_tb_pkg::tag_flip_sets[addr_in] ||
          (macro_number >= 0 && talus_tb_pkg::tag_flip_entries[macro_number][addr_in])) begin
`endif
        rd_out <= mem[addr_in] ^ talus_tb_pkg::tag_flip_mask;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
