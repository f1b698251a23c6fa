// ============================================================================
// fakeram7_128x64.sv : behavioural model of the 128x64 SRAM macro
// ============================================================================

module fakeram7_128x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [6:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  logic [63:0] mem [0:127];

  // Write when enabled and written, read otherwise; the output holds when idle
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
