// ============================================================================
// scan_cells.sv : zero-delay models of the kit's sequential cells
// ============================================================================

// The kit's own models of these cells are UDP tables whose outputs change in
// the same evaluation as the clock edge. In a zero-delay netlist a shift then
// runs through several flops in one edge. These models update their state
// with nonblocking assignments instead. The functions follow the Liberty
// views, and the LVT and SLVT cells are simulated as their RVT twins.

// ---------------------------------------------------------------- scan flop
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output logic QN;
  input  logic D;
  input  logic SE;
  input  logic SI;
  input  logic CLK;

  always_ff @(posedge CLK) begin
    QN <= SE ? !SI : !D;
  end
endmodule

// ---------------------------------------------------------------- flops
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output logic QN;
  input  logic D;
  input  logic CLK;

  always_ff @(posedge CLK) begin
    QN <= !D;
  end
endmodule

// SETN low clears QN and wins over RESETN, which sets it
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output logic QN;
  input  logic D;
  input  logic RESETN;
  input  logic SETN;
  input  logic CLK;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end
endmodule

// ---------------------------------------------------------------- clock gate
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output logic GCLK;
  input  logic ENA;
  input  logic SE;
  input  logic CLK;

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_q;
endmodule
