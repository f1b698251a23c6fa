// ============================================================================
// tne_rst_tree.sv : registered copies of a synchronized reset, one per unit
// ============================================================================
//
// One synchronized reset drives every register of its domain. Across the
// top's strip that took more than a cycle: the core reset reached the APB
// block's registers at the west end 1.16 ns after its clock edge. Each copy
// here is a register of its own for one unit, placed with that unit's
// registers, so the reset crosses the strip in one cycle on a single net and
// fans out within the unit in the next. Every copy takes the same input on
// the same edge, so every unit enters and leaves reset in the same cycle,
// one cycle after the synchronizer's output.

module tne_rst_tree #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,   // synchronized reset, active high
  output logic [COPIES-1:0] rst       // one active-high reset for each unit
);

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic copy_q;

    always_ff @(posedge clk) begin
      copy_q <= rst_in;
    end

    assign rst[i] = copy_q;
  end

endmodule
