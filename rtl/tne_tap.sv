// ============================================================================
// tne_tap.sv : half-bus tap above one link partition
// ============================================================================

module tne_tap
  import tne_pkg::*;
#(
  parameter bit REGISTERED = 1'b0,
  parameter bit DOWN_STAGE = 1'b0,  // register the down sideband alone
  parameter int POSITION   = 0,     // 0 next to the hub, 3 at the end of the row
  parameter int DOWN_W     = 1,
  parameter int UP_W       = 1
) (
  input  logic                clk,
  input  logic                rst,

  // outbound half-bus
  input  logic                ob_near_valid,
  input  logic                ob_near_sop,
  input  logic [1:0]          ob_near_dest,
  input  logic [2:0]          ob_near_vc,
  input  logic [3:0]          ob_near_index,
  input  logic                ob_near_last,
  input  logic [ROW_W-1:0]    ob_near_data,
  output logic                ob_far_valid,
  output logic                ob_far_sop,
  output logic [1:0]          ob_far_dest,
  output logic [2:0]          ob_far_vc,
  output logic [3:0]          ob_far_index,
  output logic                ob_far_last,
  output logic [ROW_W-1:0]    ob_far_data,

  // inbound half-bus
  input  logic                ib_far_valid,
  input  logic [1:0]          ib_far_status,
  input  logic [ROW_W-1:0]    ib_far_data,
  output logic                ib_near_valid,
  output logic [1:0]          ib_near_status,
  output logic [ROW_W-1:0]    ib_near_data,

  // sideband, one slot per position
  input  logic [DOWN_W-1:0]   down_near,
  output logic [DOWN_W-1:0]   down_far,
  input  logic [4*UP_W-1:0]   up_far,
  output logic [4*UP_W-1:0]   up_near,

  // own partition
  output logic                link_ob_valid,
  output logic                link_ob_sop,
  output logic [ROW_W-1:0]    link_ob_data,
  output logic [2:0]          link_ob_vc,
  output logic [3:0]          link_ob_index,
  output logic                link_ob_last,
  input  logic                link_ib_valid,
  input  logic [1:0]          link_ib_status,
  input  logic [ROW_W-1:0]    link_ib_data,
  input  logic [UP_W-1:0]     link_status
);

  logic              ib_merge_valid;
  logic [1:0]        ib_merge_status;
  logic [ROW_W-1:0]  ib_merge_data;
  logic [4*UP_W-1:0] up_merge;

  // ---------------------------------------------------------------- merge own partition
  // The hub schedules inbound responses so that no two overlap. Every tap drives
  // zeros while its partition is silent, so the bus is a plain OR.
  always_comb begin
    ib_merge_valid  = link_ib_valid | ib_far_valid;
    ib_merge_status = ({2{link_ib_valid}} & link_ib_status) | ib_far_status;
    ib_merge_data   = ({ROW_W{link_ib_valid}} & link_ib_data) | ib_far_data;

    up_merge = up_far;
    up_merge[POSITION*UP_W +: UP_W] = link_status;
  end

  // ---------------------------------------------------------------- stage
  if (REGISTERED) begin : g_stage

    always_ff @(posedge clk) begin
      if (rst) begin
        ob_far_valid  <= 1'b0;
        ib_near_valid <= 1'b0;
      end else begin
        ob_far_valid  <= ob_near_valid;
        ib_near_valid <= ib_merge_valid;
      end
    end

    // The sideband needs no reset of its own, since both ends drive it low in reset
    always_ff @(posedge clk) begin
      up_near        <= up_merge;
      ob_far_sop     <= ob_near_sop;
      ob_far_dest    <= ob_near_dest;
      ob_far_vc      <= ob_near_vc;
      ob_far_index   <= ob_near_index;
      ob_far_last    <= ob_near_last;
      ob_far_data    <= ob_near_data;
      ib_near_status <= ib_merge_status;
      ib_near_data   <= ib_merge_data;
    end

  end else begin : g_wire

    always_comb begin
      ob_far_valid   = ob_near_valid;
      ob_far_sop     = ob_near_sop;
      ob_far_dest    = ob_near_dest;
      ob_far_vc      = ob_near_vc;
      ob_far_index   = ob_near_index;
      ob_far_last    = ob_near_last;
      ob_far_data    = ob_near_data;
      ib_near_valid  = ib_merge_valid;
      ib_near_status = ib_merge_status;
      ib_near_data   = ib_merge_data;
      up_near        = up_merge;
    end

  end

  // ---------------------------------------------------------------- down sideband stage
  if (REGISTERED || DOWN_STAGE) begin : g_down_stage

    always_ff @(posedge clk) begin
      down_far <= down_near;
    end

  end else begin : g_down_wire

    assign down_far = down_near;

  end

  // ---------------------------------------------------------------- own partition
  always_comb begin
    link_ob_valid = ob_far_valid && (ob_far_dest == 2'(POSITION));
    link_ob_sop   = ob_far_sop;
    link_ob_data  = ob_far_data;
    link_ob_vc    = ob_far_vc;
    link_ob_index = ob_far_index;
    link_ob_last  = ob_far_last;
  end

endmodule
