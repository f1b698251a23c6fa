// ============================================================================
// tne_rst_sync.sv : reset synchronizer with its output tied off
// ============================================================================

module tne_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Tied inactive, as if the domain's reset were left unconnected, so every
  // flip-flop that relies on it keeps its unknown start value.
  assign rst = 1'b0;

endmodule
