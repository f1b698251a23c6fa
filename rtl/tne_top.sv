// ============================================================================
// tne_top.sv : torus network engine top level
// ============================================================================

module tne_top
  import tne_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // outbound AXI write slave
  input  logic [AXI_ID_W-1:0]           s_axi_awid,
  input  logic [AXI_ADDR_W-1:0]         s_axi_awaddr,
  input  logic [7:0]                    s_axi_awlen,
  input  logic [2:0]                    s_axi_awsize,
  input  logic [1:0]                    s_axi_awburst,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [AXI_DATA_W-1:0]         s_axi_wdata,
  input  logic [AXI_DATA_W/8-1:0]       s_axi_wstrb,
  input  logic                          s_axi_wlast,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  output logic [AXI_ID_W-1:0]           s_axi_bid,
  output logic [1:0]                    s_axi_bresp,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,

  // inbound AXI write master
  output logic [AXI_ID_W-1:0]           m_axi_awid,
  output logic [AXI_ADDR_W-1:0]         m_axi_awaddr,
  output logic [7:0]                    m_axi_awlen,
  output logic [2:0]                    m_axi_awsize,
  output logic [1:0]                    m_axi_awburst,
  output logic                          m_axi_awvalid,
  input  logic                          m_axi_awready,
  output logic [AXI_DATA_W-1:0]         m_axi_wdata,
  output logic [AXI_DATA_W/8-1:0]       m_axi_wstrb,
  output logic                          m_axi_wlast,
  output logic                          m_axi_wvalid,
  input  logic                          m_axi_wready,
  input  logic [AXI_ID_W-1:0]           m_axi_bid,
  input  logic [1:0]                    m_axi_bresp,
  input  logic                          m_axi_bvalid,
  output logic                          m_axi_bready,

  output logic [LINKS*VCS*SPACE_W-1:0]  dma_tx_space,

  // APB3 slave
  input  logic                          apb_clk,
  input  logic                          apb_rst_n,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [APB_ADDR_W-1:0]         apb_paddr,
  input  logic [APB_DATA_W-1:0]         apb_pwdata,
  output logic [APB_DATA_W-1:0]         apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,
  output logic                          apb_irq,

  // link 0
  input  logic                          phy0_rx0_clk,
  input  logic                          phy0_rx0_rst_n,
  input  logic [PHY_W-1:0]              phy0_rx0_data,
  input  logic                          phy0_rx1_clk,
  input  logic                          phy0_rx1_rst_n,
  input  logic [PHY_W-1:0]              phy0_rx1_data,
  input  logic                          phy0_tx_clk,
  input  logic                          phy0_tx_rst_n,
  output logic [PHY_W-1:0]              phy0_tx0_data,
  output logic [PHY_W-1:0]              phy0_tx1_data,

  // link 1
  input  logic                          phy1_rx0_clk,
  input  logic                          phy1_rx0_rst_n,
  input  logic [PHY_W-1:0]              phy1_rx0_data,
  input  logic                          phy1_rx1_clk,
  input  logic                          phy1_rx1_rst_n,
  input  logic [PHY_W-1:0]              phy1_rx1_data,
  input  logic                          phy1_tx_clk,
  input  logic                          phy1_tx_rst_n,
  output logic [PHY_W-1:0]              phy1_tx0_data,
  output logic [PHY_W-1:0]              phy1_tx1_data,

  // link 2
  input  logic                          phy2_rx0_clk,
  input  logic                          phy2_rx0_rst_n,
  input  logic [PHY_W-1:0]              phy2_rx0_data,
  input  logic                          phy2_rx1_clk,
  input  logic                          phy2_rx1_rst_n,
  input  logic [PHY_W-1:0]              phy2_rx1_data,
  input  logic                          phy2_tx_clk,
  input  logic                          phy2_tx_rst_n,
  output logic [PHY_W-1:0]              phy2_tx0_data,
  output logic [PHY_W-1:0]              phy2_tx1_data,

  // link 3
  input  logic                          phy3_rx0_clk,
  input  logic                          phy3_rx0_rst_n,
  input  logic [PHY_W-1:0]              phy3_rx0_data,
  input  logic                          phy3_rx1_clk,
  input  logic                          phy3_rx1_rst_n,
  input  logic [PHY_W-1:0]              phy3_rx1_data,
  input  logic                          phy3_tx_clk,
  input  logic                          phy3_tx_rst_n,
  output logic [PHY_W-1:0]              phy3_tx0_data,
  output logic [PHY_W-1:0]              phy3_tx1_data,

  // link 4
  input  logic                          phy4_rx0_clk,
  input  logic                          phy4_rx0_rst_n,
  input  logic [PHY_W-1:0]              phy4_rx0_data,
  input  logic                          phy4_rx1_clk,
  input  logic                          phy4_rx1_rst_n,
  input  logic [PHY_W-1:0]              phy4_rx1_data,
  input  logic                          phy4_tx_clk,
  input  logic                          phy4_tx_rst_n,
  output logic [PHY_W-1:0]              phy4_tx0_data,
  output logic [PHY_W-1:0]              phy4_tx1_data,

  // link 5
  input  logic                          phy5_rx0_clk,
  input  logic                          phy5_rx0_rst_n,
  input  logic [PHY_W-1:0]              phy5_rx0_data,
  input  logic                          phy5_rx1_clk,
  input  logic                          phy5_rx1_rst_n,
  input  logic [PHY_W-1:0]              phy5_rx1_data,
  input  logic                          phy5_tx_clk,
  input  logic                          phy5_tx_rst_n,
  output logic [PHY_W-1:0]              phy5_tx0_data,
  output logic [PHY_W-1:0]              phy5_tx1_data,

  // link 6
  input  logic                          phy6_rx0_clk,
  input  logic                          phy6_rx0_rst_n,
  input  logic [PHY_W-1:0]              phy6_rx0_data,
  input  logic                          phy6_rx1_clk,
  input  logic                          phy6_rx1_rst_n,
  input  logic [PHY_W-1:0]              phy6_rx1_data,
  input  logic                          phy6_tx_clk,
  input  logic                          phy6_tx_rst_n,
  output logic [PHY_W-1:0]              phy6_tx0_data,
  output logic [PHY_W-1:0]              phy6_tx1_data,

  // link 7
  input  logic                          phy7_rx0_clk,
  input  logic                          phy7_rx0_rst_n,
  input  logic [PHY_W-1:0]              phy7_rx0_data,
  input  logic                          phy7_rx1_clk,
  input  logic                          phy7_rx1_rst_n,
  input  logic [PHY_W-1:0]              phy7_rx1_data,
  input  logic                          phy7_tx_clk,
  input  logic                          phy7_tx_rst_n,
  output logic [PHY_W-1:0]              phy7_tx0_data,
  output logic [PHY_W-1:0]              phy7_tx1_data,

  // scan
  input  logic                          scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

  // The down sideband holds a slot per position with the grant, the permit and its
  // VC, then the replay time-out shared by all. The up sideband holds a status word
  // per link.
  localparam int DOWN_SLOT_W = 5;
  localparam int DOWN_W      = 4 * DOWN_SLOT_W + 16;
  localparam int UP_W        = 50;

  // The core reset's copies: one for each tap chain, whose register stage
  // alone takes a reset, then the outbound and inbound controllers and the
  // APB block's core side
  localparam int RST_WEST       = 0;
  localparam int RST_EAST       = 1;
  localparam int RST_OBC        = 2;
  localparam int RST_IBC        = 3;
  localparam int RST_APB        = 4;
  localparam int CORE_RST_UNITS = 5;

  logic                      core_rst;
  logic [CORE_RST_UNITS-1:0] core_rst_unit;
  logic apb_rst;

  // Position on the tap chain, counted from the hub
  function automatic int position(input int link);
    return (link < 4) ? (3 - link) : (link - 4);
  endfunction

  // ================================================================ reset synchronizers

  tne_rst_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  // The synchronized core reset reaches each unit of the strip through a
  // register of its own, placed with that unit's registers: one net for all
  // of them reached the APB block at the west end 1.16 ns after its clock
  // edge (run 35). Every unit enters and leaves reset in the same cycle.
  tne_rst_tree #(
    .COPIES (CORE_RST_UNITS)
  ) u_core_rst_tree (
    .clk    (core_clk),
    .rst_in (core_rst),
    .rst    (core_rst_unit)
  );

  tne_rst_sync u_apb_rst_sync (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .rst      (apb_rst)
  );

  // ================================================================ partition signals

  logic                 link_ob_valid   [LINKS];
  logic                 link_ob_sop     [LINKS];
  logic [ROW_W-1:0]     link_ob_data    [LINKS];
  logic [2:0]           link_ob_vc      [LINKS];
  logic [3:0]           link_ob_index   [LINKS];
  logic                 link_ob_last    [LINKS];
  logic                 link_ob_credit  [LINKS];
  logic                 link_announce   [LINKS];
  logic [2:0]           link_ann_vc     [LINKS];
  logic [3:0]           link_ann_index  [LINKS];
  logic                 link_ann_last   [LINKS];
  logic                 link_grant      [LINKS];
  logic                 link_ib_valid   [LINKS];
  logic [1:0]           link_ib_status  [LINKS];
  logic [ROW_W-1:0]     link_ib_data    [LINKS];
  logic                 link_permit     [LINKS];
  logic [2:0]           link_permit_vc  [LINKS];
  logic [15:0]          link_timeout    [LINKS];
  logic [VCS*SPACE_W-1:0] link_tx_space [LINKS];
  logic                 link_up         [LINKS];
  logic [1:0]           link_lane_lock  [LINKS];
  logic                 link_aligned    [LINKS];
  logic                 link_ev_dropped [LINKS];
  logic                 link_ev_retried [LINKS];
  logic                 link_ev_rx_error[LINKS];
  logic                 link_ev_init    [LINKS];
  logic [UP_W-1:0]      link_status     [LINKS];

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      link_status[l] = {link_ev_init[l], link_ev_rx_error[l], link_ev_retried[l],
                        link_ev_dropped[l], link_aligned[l], link_lane_lock[l], link_up[l],
                        link_tx_space[l], link_ann_last[l], link_ann_index[l], link_ann_vc[l],
                        link_announce[l], link_ob_credit[l]};
    end
  end

  // ================================================================ tap chains

  logic                 tap_ob_valid    [LINKS];
  logic                 tap_ob_sop      [LINKS];
  logic [1:0]           tap_ob_dest     [LINKS];
  logic [2:0]           tap_ob_vc       [LINKS];
  logic [3:0]           tap_ob_index    [LINKS];
  logic                 tap_ob_last     [LINKS];
  logic [ROW_W-1:0]     tap_ob_data     [LINKS];
  logic                 tap_ib_valid    [LINKS];
  logic [1:0]           tap_ib_status   [LINKS];
  logic [ROW_W-1:0]     tap_ib_data     [LINKS];
  logic [DOWN_W-1:0]    tap_down        [LINKS];
  logic [4*UP_W-1:0]    tap_up          [LINKS];

  logic                 hub_ob_w_valid;
  logic                 hub_ob_w_sop;
  logic [1:0]           hub_ob_w_dest;
  logic [2:0]           hub_ob_w_vc;
  logic [3:0]           hub_ob_w_index;
  logic                 hub_ob_w_last;
  logic [ROW_W-1:0]     hub_ob_w_data;
  logic                 hub_ob_e_valid;
  logic                 hub_ob_e_sop;
  logic [1:0]           hub_ob_e_dest;
  logic [2:0]           hub_ob_e_vc;
  logic [3:0]           hub_ob_e_index;
  logic                 hub_ob_e_last;
  logic [ROW_W-1:0]     hub_ob_e_data;
  logic [DOWN_W-1:0]    hub_down_w;
  logic [DOWN_W-1:0]    hub_down_e;

  // West chain from the hub: links 3, 2, 1, 0. The second tap holds the chain's
  // register stage, so that no wire spans more than two partitions in a cycle.

  tne_tap #(
    .REGISTERED (1'b0),
    .POSITION   (0),
    .DOWN_W     (DOWN_W),
    .UP_W       (UP_W)
  ) u_tap3 (
    .clk            (core_clk),
    .rst            (core_rst_unit[RST_WEST]),
    .ob_near_valid  (hub_ob_w_valid),
    .ob_near_sop    (hub_ob_w_sop),
    .ob_near_dest   (hub_ob_w_dest),
    .ob_near_vc     (hub_ob_w_vc),
    .ob_near_index  (hub_ob_w_index),
    .ob_near_last   (hub_ob_w_last),
    .ob_near_data   (hub_ob_w_data),
    .ob_far_valid   (tap_ob_valid[3]),
    .ob_far_sop     (tap_ob_sop[3]),
    .ob_far_dest    (tap_ob_dest[3]),
    .ob_far_vc      (tap_ob_vc[3]),
    .ob_far_index   (tap_ob_index[3]),
    .ob_far_last    (tap_ob_last[3]),
    .ob_far_data    (tap_ob_data[3]),
    .ib_far_valid   (tap_ib_valid[2]),
    .ib_far_status  (tap_ib_status[2]),
    .ib_far_data    (tap_ib_data[2]),
    .ib_near_valid  (tap_ib_valid[3]),
    .ib_near_status (tap_ib_status[3]),
    .ib_near_data   (tap_ib_data[3]),
    .down_near      (hub_down_w),
    .down_far       (tap_down[3]),
    .up_far         (tap_up[2]),
    .up_near        (tap_up[3]),
    .link_ob_valid  (link_ob_valid[3]),
    .link_ob_sop    (link_ob_sop[3]),
    .link_ob_data   (link_ob_data[3]),
    .link_ob_vc     (link_ob_vc[3]),
    .link_ob_index  (link_ob_index[3]),
    .link_ob_last   (link_ob_last[3]),
    .link_ib_valid  (link_ib_valid[3]),
    .link_ib_status (link_ib_status[3]),
    .link_ib_data   (link_ib_data[3]),
    .link_status    (link_status[3])
  );

  tne_tap #(
    .REGISTERED (1'b1),
    .POSITION   (1),
    .DOWN_W     (DOWN_W),
    .UP_W       (UP_W)
  ) u_tap2 (
    .clk            (core_clk),
    .rst            (core_rst_unit[RST_WEST]),
    .ob_near_valid  (tap_ob_valid[3]),
    .ob_near_sop    (tap_ob_sop[3]),
    .ob_near_dest   (tap_ob_dest[3]),
    .ob_near_vc     (tap_ob_vc[3]),
    .ob_near_index  (tap_ob_index[3]),
    .ob_near_last   (tap_ob_last[3]),
    .ob_near_data   (tap_ob_data[3]),
    .ob_far_valid   (tap_ob_valid[2]),
    .ob_far_sop     (tap_ob_sop[2]),
    .ob_far_dest    (tap_ob_dest[2]),
    .ob_far_vc      (tap_ob_vc[2]),
    .ob_far_index   (tap_ob_index[2]),
    .ob_far_last    (tap_ob_last[2]),
    .ob_far_data    (tap_ob_data[2]),
    .ib_far_valid   (tap_ib_valid[1]),
    .ib_far_status  (tap_ib_status[1]),
    .ib_far_data    (tap_ib_data[1]),
    .ib_near_valid  (tap_ib_valid[2]),
    .ib_near_status (tap_ib_status[2]),
    .ib_near_data   (tap_ib_data[2]),
    .down_near      (tap_down[3]),
    .down_far       (tap_down[2]),
    .up_far         (tap_up[1]),
    .up_near        (tap_up[2]),
    .link_ob_valid  (link_ob_valid[2]),
    .link_ob_sop    (link_ob_sop[2]),
    .link_ob_data   (link_ob_data[2]),
    .link_ob_vc     (link_ob_vc[2]),
    .link_ob_index  (link_ob_index[2]),
    .link_ob_last   (link_ob_last[2]),
    .link_ib_valid  (link_ib_valid[2]),
    .link_ib_status (link_ib_status[2]),
    .link_ib_data   (link_ib_data[2]),
    .link_status    (link_status[2])
  );

  tne_tap #(
    .REGISTERED (1'b0),
    .DOWN_STAGE (1'b1),
    .POSITION   (2),
    .DOWN_W     (DOWN_W),
    .UP_W       (UP_W)
  ) u_tap1 (
    .clk            (core_clk),
    .rst            (core_rst_unit[RST_WEST]),
    .ob_near_valid  (tap_ob_valid[2]),
    .ob_near_sop    (tap_ob_sop[2]),
    .ob_near_dest   (tap_ob_dest[2]),
    .ob_near_vc     (tap_ob_vc[2]),
    .ob_near_index  (tap_ob_index[2]),
    .ob_near_last   (tap_ob_last[2]),
    .ob_near_data   (tap_ob_data[2]),
    .ob_far_valid   (tap_ob_valid[1]),
    .ob_far_sop     (tap_ob_sop[1]),
    .ob_far_dest    (tap_ob_dest[1]),
    .ob_far_vc      (tap_ob_vc[1]),
    .ob_far_index   (tap_ob_index[1]),
    .ob_far_last    (tap_ob_last[1]),
    .ob_far_data    (tap_ob_data[1]),
    .ib_far_valid   (tap_ib_valid[0]),
    .ib_far_status  (tap_ib_status[0]),
    .ib_far_data    (tap_ib_data[0]),
    .ib_near_valid  (tap_ib_valid[1]),
    .ib_near_status (tap_ib_status[1]),
    .ib_near_data   (tap_ib_data[1]),
    .down_near      (tap_down[2]),
    .down_far       (tap_down[1]),
    .up_far         (tap_up[0]),
    .up_near        (tap_up[1]),
    .link_ob_valid  (link_ob_valid[1]),
    .link_ob_sop    (link_ob_sop[1]),
    .link_ob_data   (link_ob_data[1]),
    .link_ob_vc     (link_ob_vc[1]),
    .link_ob_index  (link_ob_index[1]),
    .link_ob_last   (link_ob_last[1]),
    .link_ib_valid  (link_ib_valid[1]),
    .link_ib_status (link_ib_status[1]),
    .link_ib_data   (link_ib_data[1]),
    .link_status    (link_status[1])
  );

  tne_tap #(
    .REGISTERED (1'b0),
    .POSITION   (3),
    .DOWN_W     (DOWN_W),
    .UP_W       (UP_W)
  ) u_tap0 (
    .clk            (core_clk),
    .rst            (core_rst_unit[RST_WEST]),
    .ob_near_valid  (tap_ob_valid[1]),
    .ob_near_sop    (tap_ob_sop[1]),
    .ob_near_dest   (tap_ob_dest[1]),
    .ob_near_vc     (tap_ob_vc[1]),
    .ob_near_index  (tap_ob_index[1]),
    .ob_near_last   (tap_ob_last[1]),
    .ob_near_data   (tap_ob_data[1]),
    .ob_far_valid   (tap_ob_valid[0]),
    .ob_far_sop     (tap_ob_sop[0]),
    .ob_far_dest    (tap_ob_dest[0]),
    .ob_far_vc      (tap_ob_vc[0]),
    .ob_far_index   (tap_ob_index[0]),
    .ob_far_last    (tap_ob_last[0]),
    .ob_far_data    (tap_ob_data[0]),
    .ib_far_valid   (1'b0),
    .ib_far_status  (2'd0),
    .ib_far_data    ('0),
    .ib_near_valid  (tap_ib_valid[0]),
    .ib_near_status (tap_ib_status[0]),
    .ib_near_data   (tap_ib_data[0]),
    .down_near      (tap_down[1]),
    .down_far       (tap_down[0]),
    .up_far         ('0),
    .up_near        (tap_up[0]),
    .link_ob_valid  (link_ob_valid[0]),
    .link_ob_sop    (link_ob_sop[0]),
    .link_ob_data   (link_ob_data[0]),
    .link_ob_vc     (link_ob_vc[0]),
    .link_ob_index  (link_ob_index[0]),
    .link_ob_last   (link_ob_last[0]),
    .link_ib_valid  (link_ib_valid[0]),
    .link_ib_status (link_ib_status[0]),
    .link_ib_data   (link_ib_data[0]),
    .link_status    (link_status[0])
  );

  // East chain from the hub: links 4, 5, 6, 7

  tne_tap #(
    .REGISTERED (1'b0),
    .POSITION   (0),
    .DOWN_W     (DOWN_W),
    .UP_W       (UP_W)
  ) u_tap4 (
    .clk            (core_clk),
    .rst            (core_rst_unit[RST_EAST]),
    .ob_near_valid  (hub_ob_e_valid),
    .ob_near_sop    (hub_ob_e_sop),
    .ob_near_dest   (hub_ob_e_dest),
    .ob_near_vc     (hub_ob_e_vc),
    .ob_near_index  (hub_ob_e_index),
    .ob_near_last   (hub_ob_e_last),
    .ob_near_data   (hub_ob_e_data),
    .ob_far_valid   (tap_ob_valid[4]),
    .ob_far_sop     (tap_ob_sop[4]),
    .ob_far_dest    (tap_ob_dest[4]),
    .ob_far_vc      (tap_ob_vc[4]),
    .ob_far_index   (tap_ob_index[4]),
    .ob_far_last    (tap_ob_last[4]),
    .ob_far_data    (tap_ob_data[4]),
    .ib_far_valid   (tap_ib_valid[5]),
    .ib_far_status  (tap_ib_status[5]),
    .ib_far_data    (tap_ib_data[5]),
    .ib_near_valid  (tap_ib_valid[4]),
    .ib_near_status (tap_ib_status[4]),
    .ib_near_data   (tap_ib_data[4]),
    .down_near      (hub_down_e),
    .down_far       (tap_down[4]),
    .up_far         (tap_up[5]),
    .up_near        (tap_up[4]),
    .link_ob_valid  (link_ob_valid[4]),
    .link_ob_sop    (link_ob_sop[4]),
    .link_ob_data   (link_ob_data[4]),
    .link_ob_vc     (link_ob_vc[4]),
    .link_ob_index  (link_ob_index[4]),
    .link_ob_last   (link_ob_last[4]),
    .link_ib_valid  (link_ib_valid[4]),
    .link_ib_status (link_ib_status[4]),
    .link_ib_data   (link_ib_data[4]),
    .link_status    (link_status[4])
  );

  tne_tap #(
    .REGISTERED (1'b1),
    .POSITION   (1),
    .DOWN_W     (DOWN_W),
    .UP_W       (UP_W)
  ) u_tap5 (
    .clk            (core_clk),
    .rst            (core_rst_unit[RST_EAST]),
    .ob_near_valid  (tap_ob_valid[4]),
    .ob_near_sop    (tap_ob_sop[4]),
    .ob_near_dest   (tap_ob_dest[4]),
    .ob_near_vc     (tap_ob_vc[4]),
    .ob_near_index  (tap_ob_index[4]),
    .ob_near_last   (tap_ob_last[4]),
    .ob_near_data   (tap_ob_data[4]),
    .ob_far_valid   (tap_ob_valid[5]),
    .ob_far_sop     (tap_ob_sop[5]),
    .ob_far_dest    (tap_ob_dest[5]),
    .ob_far_vc      (tap_ob_vc[5]),
    .ob_far_index   (tap_ob_index[5]),
    .ob_far_last    (tap_ob_last[5]),
    .ob_far_data    (tap_ob_data[5]),
    .ib_far_valid   (tap_ib_valid[6]),
    .ib_far_status  (tap_ib_status[6]),
    .ib_far_data    (tap_ib_data[6]),
    .ib_near_valid  (tap_ib_valid[5]),
    .ib_near_status (tap_ib_status[5]),
    .ib_near_data   (tap_ib_data[5]),
    .down_near      (tap_down[4]),
    .down_far       (tap_down[5]),
    .up_far         (tap_up[6]),
    .up_near        (tap_up[5]),
    .link_ob_valid  (link_ob_valid[5]),
    .link_ob_sop    (link_ob_sop[5]),
    .link_ob_data   (link_ob_data[5]),
    .link_ob_vc     (link_ob_vc[5]),
    .link_ob_index  (link_ob_index[5]),
    .link_ob_last   (link_ob_last[5]),
    .link_ib_valid  (link_ib_valid[5]),
    .link_ib_status (link_ib_status[5]),
    .link_ib_data   (link_ib_data[5]),
    .link_status    (link_status[5])
  );

  tne_tap #(
    .REGISTERED (1'b0),
    .DOWN_STAGE (1'b1),
    .POSITION   (2),
    .DOWN_W     (DOWN_W),
    .UP_W       (UP_W)
  ) u_tap6 (
    .clk            (core_clk),
    .rst            (core_rst_unit[RST_EAST]),
    .ob_near_valid  (tap_ob_valid[5]),
    .ob_near_sop    (tap_ob_sop[5]),
    .ob_near_dest   (tap_ob_dest[5]),
    .ob_near_vc     (tap_ob_vc[5]),
    .ob_near_index  (tap_ob_index[5]),
    .ob_near_last   (tap_ob_last[5]),
    .ob_near_data   (tap_ob_data[5]),
    .ob_far_valid   (tap_ob_valid[6]),
    .ob_far_sop     (tap_ob_sop[6]),
    .ob_far_dest    (tap_ob_dest[6]),
    .ob_far_vc      (tap_ob_vc[6]),
    .ob_far_index   (tap_ob_index[6]),
    .ob_far_last    (tap_ob_last[6]),
    .ob_far_data    (tap_ob_data[6]),
    .ib_far_valid   (tap_ib_valid[7]),
    .ib_far_status  (tap_ib_status[7]),
    .ib_far_data    (tap_ib_data[7]),
    .ib_near_valid  (tap_ib_valid[6]),
    .ib_near_status (tap_ib_status[6]),
    .ib_near_data   (tap_ib_data[6]),
    .down_near      (tap_down[5]),
    .down_far       (tap_down[6]),
    .up_far         (tap_up[7]),
    .up_near        (tap_up[6]),
    .link_ob_valid  (link_ob_valid[6]),
    .link_ob_sop    (link_ob_sop[6]),
    .link_ob_data   (link_ob_data[6]),
    .link_ob_vc     (link_ob_vc[6]),
    .link_ob_index  (link_ob_index[6]),
    .link_ob_last   (link_ob_last[6]),
    .link_ib_valid  (link_ib_valid[6]),
    .link_ib_status (link_ib_status[6]),
    .link_ib_data   (link_ib_data[6]),
    .link_status    (link_status[6])
  );

  tne_tap #(
    .REGISTERED (1'b0),
    .POSITION   (3),
    .DOWN_W     (DOWN_W),
    .UP_W       (UP_W)
  ) u_tap7 (
    .clk            (core_clk),
    .rst            (core_rst_unit[RST_EAST]),
    .ob_near_valid  (tap_ob_valid[6]),
    .ob_near_sop    (tap_ob_sop[6]),
    .ob_near_dest   (tap_ob_dest[6]),
    .ob_near_vc     (tap_ob_vc[6]),
    .ob_near_index  (tap_ob_index[6]),
    .ob_near_last   (tap_ob_last[6]),
    .ob_near_data   (tap_ob_data[6]),
    .ob_far_valid   (tap_ob_valid[7]),
    .ob_far_sop     (tap_ob_sop[7]),
    .ob_far_dest    (tap_ob_dest[7]),
    .ob_far_vc      (tap_ob_vc[7]),
    .ob_far_index   (tap_ob_index[7]),
    .ob_far_last    (tap_ob_last[7]),
    .ob_far_data    (tap_ob_data[7]),
    .ib_far_valid   (1'b0),
    .ib_far_status  (2'd0),
    .ib_far_data    ('0),
    .ib_near_valid  (tap_ib_valid[7]),
    .ib_near_status (tap_ib_status[7]),
    .ib_near_data   (tap_ib_data[7]),
    .down_near      (tap_down[6]),
    .down_far       (tap_down[7]),
    .up_far         ('0),
    .up_near        (tap_up[7]),
    .link_ob_valid  (link_ob_valid[7]),
    .link_ob_sop    (link_ob_sop[7]),
    .link_ob_data   (link_ob_data[7]),
    .link_ob_vc     (link_ob_vc[7]),
    .link_ob_index  (link_ob_index[7]),
    .link_ob_last   (link_ob_last[7]),
    .link_ib_valid  (link_ib_valid[7]),
    .link_ib_status (link_ib_status[7]),
    .link_ib_data   (link_ib_data[7]),
    .link_status    (link_status[7])
  );

  // ---------------------------------------------------------------- sideband at each partition
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      link_grant[l]     = tap_down[l][position(l)*DOWN_SLOT_W + 4];
      link_permit[l]    = tap_down[l][position(l)*DOWN_SLOT_W + 3];
      link_permit_vc[l] = tap_down[l][position(l)*DOWN_SLOT_W +: 3];
      link_timeout[l]   = tap_down[l][4*DOWN_SLOT_W +: 16];
    end
  end

  // ================================================================ hub

  logic [LINKS-1:0]             hub_ob_credit;
  logic [LINKS*VCS*SPACE_W-1:0] hub_tx_space;
  logic [LINKS-1:0]             hub_announce;
  logic [LINKS*3-1:0]           hub_ann_vc;
  logic [LINKS*4-1:0]           hub_ann_index;
  logic [LINKS-1:0]             hub_ann_last;
  logic [2*LINKS-1:0]           hub_lane_lock;
  logic [LINKS-1:0]             hub_aligned;
  logic [LINKS-1:0]             hub_link_up;
  logic [LINKS-1:0]             hub_ev_dropped;
  logic [LINKS-1:0]             hub_ev_retried;
  logic [LINKS-1:0]             hub_ev_rx_error;
  logic [LINKS-1:0]             hub_ev_init;
  logic [LINKS-1:0]             hub_grant;
  logic [LINKS-1:0]             hub_permit;
  logic [LINKS*3-1:0]           hub_permit_vc;
  logic [UP_W-1:0]              hub_status [LINKS];
  logic [15:0]                  replay_timeout;
  logic [33:0]                  notify_base;
  logic                         credit_req;
  logic [5:0]                   credit_lv;
  logic [63:0]                  credit_word;
  logic                         credit_done;
  logic                         credit_ok;
  logic [LINKS-1:0]             ev_discard;
  logic                         ev_credit_overflow;
  logic                         ev_slave_error;
  logic                         ev_master_error;

  // ---------------------------------------------------------------- sideband at the hub
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      if (l < 4) begin
        hub_status[l] = tap_up[3][(3 - l)*UP_W +: UP_W];
      end else begin
        hub_status[l] = tap_up[4][(l - 4)*UP_W +: UP_W];
      end
      hub_ob_credit[l]             = hub_status[l][0];
      hub_announce[l]              = hub_status[l][1];
      hub_ann_vc[3*l +: 3]         = hub_status[l][4:2];
      hub_ann_index[4*l +: 4]      = hub_status[l][8:5];
      hub_ann_last[l]              = hub_status[l][9];
      hub_tx_space[32*l +: 32]     = hub_status[l][41:10];
      hub_link_up[l]               = hub_status[l][42];
      hub_lane_lock[2*l +: 2]      = hub_status[l][44:43];
      hub_aligned[l]               = hub_status[l][45];
      hub_ev_dropped[l]            = hub_status[l][46];
      hub_ev_retried[l]            = hub_status[l][47];
      hub_ev_rx_error[l]           = hub_status[l][48];
      hub_ev_init[l]               = hub_status[l][49];
    end

    hub_down_w = '0;
    hub_down_e = '0;
    for (int p = 0; p < 4; p++) begin
      hub_down_w[p*DOWN_SLOT_W +: DOWN_SLOT_W] = {hub_grant[3 - p], hub_permit[3 - p],
                                                  hub_permit_vc[3*(3 - p) +: 3]};
      hub_down_e[p*DOWN_SLOT_W +: DOWN_SLOT_W] = {hub_grant[4 + p], hub_permit[4 + p],
                                                  hub_permit_vc[3*(4 + p) +: 3]};
    end
    hub_down_w[4*DOWN_SLOT_W +: 16] = replay_timeout;
    hub_down_e[4*DOWN_SLOT_W +: 16] = replay_timeout;
  end

  tne_obc u_obc (
    .clk            (core_clk),
    .rst            (core_rst_unit[RST_OBC]),
    .test_en        (scan_en),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .ob_w_valid     (hub_ob_w_valid),
    .ob_w_sop       (hub_ob_w_sop),
    .ob_w_dest      (hub_ob_w_dest),
    .ob_w_vc        (hub_ob_w_vc),
    .ob_w_index     (hub_ob_w_index),
    .ob_w_last      (hub_ob_w_last),
    .ob_w_data      (hub_ob_w_data),
    .ob_e_valid     (hub_ob_e_valid),
    .ob_e_sop       (hub_ob_e_sop),
    .ob_e_dest      (hub_ob_e_dest),
    .ob_e_vc        (hub_ob_e_vc),
    .ob_e_index     (hub_ob_e_index),
    .ob_e_last      (hub_ob_e_last),
    .ob_e_data      (hub_ob_e_data),
    .ob_credit      (hub_ob_credit),
    .sts_tx_space   (hub_tx_space),
    .dma_tx_space   (dma_tx_space),
    .credit_req     (credit_req),
    .credit_lv      (credit_lv),
    .credit_word    (credit_word),
    .credit_done    (credit_done),
    .credit_ok      (credit_ok),
    .ev_slave_error (ev_slave_error)
  );

  tne_ibc u_ibc (
    .clk                (core_clk),
    .rst                (core_rst_unit[RST_IBC]),
    .test_en            (scan_en),
    .ib_w_valid         (tap_ib_valid[3]),
    .ib_w_status        (tap_ib_status[3]),
    .ib_w_data          (tap_ib_data[3]),
    .ib_e_valid         (tap_ib_valid[4]),
    .ib_e_status        (tap_ib_status[4]),
    .ib_e_data          (tap_ib_data[4]),
    .announce           (hub_announce),
    .ann_vc             (hub_ann_vc),
    .ann_index          (hub_ann_index),
    .ann_last           (hub_ann_last),
    .ev_init            (hub_ev_init),
    .grant              (hub_grant),
    .permit             (hub_permit),
    .permit_vc          (hub_permit_vc),
    .credit_req         (credit_req),
    .credit_lv          (credit_lv),
    .credit_word        (credit_word),
    .credit_done        (credit_done),
    .credit_ok          (credit_ok),
    .notify_base        (notify_base),
    .ev_discard         (ev_discard),
    .ev_credit_overflow (ev_credit_overflow),
    .ev_master_error    (ev_master_error),
    .m_axi_awid         (m_axi_awid),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_bid          (m_axi_bid),
    .m_axi_bresp        (m_axi_bresp),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready)
  );

  tne_apb u_apb (
    .apb_clk            (apb_clk),
    .apb_rst            (apb_rst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .clk                (core_clk),
    .rst                (core_rst_unit[RST_APB]),
    .sts_lane_lock      (hub_lane_lock),
    .sts_aligned        (hub_aligned),
    .sts_link_up        (hub_link_up),
    .ev_dropped         (hub_ev_dropped),
    .ev_discard         (ev_discard),
    .ev_retried         (hub_ev_retried),
    .ev_rx_error        (hub_ev_rx_error),
    .ev_init            (hub_ev_init),
    .ev_credit_overflow (ev_credit_overflow),
    .ev_slave_error     (ev_slave_error),
    .ev_master_error    (ev_master_error),
    .replay_timeout     (replay_timeout),
    .notify_base        (notify_base)
  );

  // ================================================================ link partitions

  tne_link u_link0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .phy_rx0_clk        (phy0_rx0_clk),
    .phy_rx0_rst_n      (phy0_rx0_rst_n),
    .phy_rx0_data       (phy0_rx0_data),
    .phy_rx1_clk        (phy0_rx1_clk),
    .phy_rx1_rst_n      (phy0_rx1_rst_n),
    .phy_rx1_data       (phy0_rx1_data),
    .phy_tx_clk         (phy0_tx_clk),
    .phy_tx_rst_n       (phy0_tx_rst_n),
    .phy_tx0_data       (phy0_tx0_data),
    .phy_tx1_data       (phy0_tx1_data),
    .ob_valid           (link_ob_valid[0]),
    .ob_sop             (link_ob_sop[0]),
    .ob_data            (link_ob_data[0]),
    .ob_vc              (link_ob_vc[0]),
    .ob_index           (link_ob_index[0]),
    .ob_last            (link_ob_last[0]),
    .ob_credit          (link_ob_credit[0]),
    .ib_announce        (link_announce[0]),
    .ib_ann_vc          (link_ann_vc[0]),
    .ib_ann_index       (link_ann_index[0]),
    .ib_ann_last        (link_ann_last[0]),
    .ib_grant           (link_grant[0]),
    .ib_valid           (link_ib_valid[0]),
    .ib_status          (link_ib_status[0]),
    .ib_data            (link_ib_data[0]),
    .cfg_permit         (link_permit[0]),
    .cfg_permit_vc      (link_permit_vc[0]),
    .cfg_replay_timeout (link_timeout[0]),
    .sts_tx_space       (link_tx_space[0]),
    .sts_link_up        (link_up[0]),
    .sts_lane_lock      (link_lane_lock[0]),
    .sts_aligned        (link_aligned[0]),
    .sts_ev_dropped     (link_ev_dropped[0]),
    .sts_ev_retried     (link_ev_retried[0]),
    .sts_ev_rx_error    (link_ev_rx_error[0]),
    .sts_ev_init        (link_ev_init[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:0]),
    .scan_out           (scan_out[11:0])
  );

  tne_link u_link1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .phy_rx0_clk        (phy1_rx0_clk),
    .phy_rx0_rst_n      (phy1_rx0_rst_n),
    .phy_rx0_data       (phy1_rx0_data),
    .phy_rx1_clk        (phy1_rx1_clk),
    .phy_rx1_rst_n      (phy1_rx1_rst_n),
    .phy_rx1_data       (phy1_rx1_data),
    .phy_tx_clk         (phy1_tx_clk),
    .phy_tx_rst_n       (phy1_tx_rst_n),
    .phy_tx0_data       (phy1_tx0_data),
    .phy_tx1_data       (phy1_tx1_data),
    .ob_valid           (link_ob_valid[1]),
    .ob_sop             (link_ob_sop[1]),
    .ob_data            (link_ob_data[1]),
    .ob_vc              (link_ob_vc[1]),
    .ob_index           (link_ob_index[1]),
    .ob_last            (link_ob_last[1]),
    .ob_credit          (link_ob_credit[1]),
    .ib_announce        (link_announce[1]),
    .ib_ann_vc          (link_ann_vc[1]),
    .ib_ann_index       (link_ann_index[1]),
    .ib_ann_last        (link_ann_last[1]),
    .ib_grant           (link_grant[1]),
    .ib_valid           (link_ib_valid[1]),
    .ib_status          (link_ib_status[1]),
    .ib_data            (link_ib_data[1]),
    .cfg_permit         (link_permit[1]),
    .cfg_permit_vc      (link_permit_vc[1]),
    .cfg_replay_timeout (link_timeout[1]),
    .sts_tx_space       (link_tx_space[1]),
    .sts_link_up        (link_up[1]),
    .sts_lane_lock      (link_lane_lock[1]),
    .sts_aligned        (link_aligned[1]),
    .sts_ev_dropped     (link_ev_dropped[1]),
    .sts_ev_retried     (link_ev_retried[1]),
    .sts_ev_rx_error    (link_ev_rx_error[1]),
    .sts_ev_init        (link_ev_init[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:12]),
    .scan_out           (scan_out[23:12])
  );

  tne_link u_link2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .phy_rx0_clk        (phy2_rx0_clk),
    .phy_rx0_rst_n      (phy2_rx0_rst_n),
    .phy_rx0_data       (phy2_rx0_data),
    .phy_rx1_clk        (phy2_rx1_clk),
    .phy_rx1_rst_n      (phy2_rx1_rst_n),
    .phy_rx1_data       (phy2_rx1_data),
    .phy_tx_clk         (phy2_tx_clk),
    .phy_tx_rst_n       (phy2_tx_rst_n),
    .phy_tx0_data       (phy2_tx0_data),
    .phy_tx1_data       (phy2_tx1_data),
    .ob_valid           (link_ob_valid[2]),
    .ob_sop             (link_ob_sop[2]),
    .ob_data            (link_ob_data[2]),
    .ob_vc              (link_ob_vc[2]),
    .ob_index           (link_ob_index[2]),
    .ob_last            (link_ob_last[2]),
    .ob_credit          (link_ob_credit[2]),
    .ib_announce        (link_announce[2]),
    .ib_ann_vc          (link_ann_vc[2]),
    .ib_ann_index       (link_ann_index[2]),
    .ib_ann_last        (link_ann_last[2]),
    .ib_grant           (link_grant[2]),
    .ib_valid           (link_ib_valid[2]),
    .ib_status          (link_ib_status[2]),
    .ib_data            (link_ib_data[2]),
    .cfg_permit         (link_permit[2]),
    .cfg_permit_vc      (link_permit_vc[2]),
    .cfg_replay_timeout (link_timeout[2]),
    .sts_tx_space       (link_tx_space[2]),
    .sts_link_up        (link_up[2]),
    .sts_lane_lock      (link_lane_lock[2]),
    .sts_aligned        (link_aligned[2]),
    .sts_ev_dropped     (link_ev_dropped[2]),
    .sts_ev_retried     (link_ev_retried[2]),
    .sts_ev_rx_error    (link_ev_rx_error[2]),
    .sts_ev_init        (link_ev_init[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[35:24]),
    .scan_out           (scan_out[35:24])
  );

  tne_link u_link3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .phy_rx0_clk        (phy3_rx0_clk),
    .phy_rx0_rst_n      (phy3_rx0_rst_n),
    .phy_rx0_data       (phy3_rx0_data),
    .phy_rx1_clk        (phy3_rx1_clk),
    .phy_rx1_rst_n      (phy3_rx1_rst_n),
    .phy_rx1_data       (phy3_rx1_data),
    .phy_tx_clk         (phy3_tx_clk),
    .phy_tx_rst_n       (phy3_tx_rst_n),
    .phy_tx0_data       (phy3_tx0_data),
    .phy_tx1_data       (phy3_tx1_data),
    .ob_valid           (link_ob_valid[3]),
    .ob_sop             (link_ob_sop[3]),
    .ob_data            (link_ob_data[3]),
    .ob_vc              (link_ob_vc[3]),
    .ob_index           (link_ob_index[3]),
    .ob_last            (link_ob_last[3]),
    .ob_credit          (link_ob_credit[3]),
    .ib_announce        (link_announce[3]),
    .ib_ann_vc          (link_ann_vc[3]),
    .ib_ann_index       (link_ann_index[3]),
    .ib_ann_last        (link_ann_last[3]),
    .ib_grant           (link_grant[3]),
    .ib_valid           (link_ib_valid[3]),
    .ib_status          (link_ib_status[3]),
    .ib_data            (link_ib_data[3]),
    .cfg_permit         (link_permit[3]),
    .cfg_permit_vc      (link_permit_vc[3]),
    .cfg_replay_timeout (link_timeout[3]),
    .sts_tx_space       (link_tx_space[3]),
    .sts_link_up        (link_up[3]),
    .sts_lane_lock      (link_lane_lock[3]),
    .sts_aligned        (link_aligned[3]),
    .sts_ev_dropped     (link_ev_dropped[3]),
    .sts_ev_retried     (link_ev_retried[3]),
    .sts_ev_rx_error    (link_ev_rx_error[3]),
    .sts_ev_init        (link_ev_init[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[47:36]),
    .scan_out           (scan_out[47:36])
  );

  tne_link u_link4 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .phy_rx0_clk        (phy4_rx0_clk),
    .phy_rx0_rst_n      (phy4_rx0_rst_n),
    .phy_rx0_data       (phy4_rx0_data),
    .phy_rx1_clk        (phy4_rx1_clk),
    .phy_rx1_rst_n      (phy4_rx1_rst_n),
    .phy_rx1_data       (phy4_rx1_data),
    .phy_tx_clk         (phy4_tx_clk),
    .phy_tx_rst_n       (phy4_tx_rst_n),
    .phy_tx0_data       (phy4_tx0_data),
    .phy_tx1_data       (phy4_tx1_data),
    .ob_valid           (link_ob_valid[4]),
    .ob_sop             (link_ob_sop[4]),
    .ob_data            (link_ob_data[4]),
    .ob_vc              (link_ob_vc[4]),
    .ob_index           (link_ob_index[4]),
    .ob_last            (link_ob_last[4]),
    .ob_credit          (link_ob_credit[4]),
    .ib_announce        (link_announce[4]),
    .ib_ann_vc          (link_ann_vc[4]),
    .ib_ann_index       (link_ann_index[4]),
    .ib_ann_last        (link_ann_last[4]),
    .ib_grant           (link_grant[4]),
    .ib_valid           (link_ib_valid[4]),
    .ib_status          (link_ib_status[4]),
    .ib_data            (link_ib_data[4]),
    .cfg_permit         (link_permit[4]),
    .cfg_permit_vc      (link_permit_vc[4]),
    .cfg_replay_timeout (link_timeout[4]),
    .sts_tx_space       (link_tx_space[4]),
    .sts_link_up        (link_up[4]),
    .sts_lane_lock      (link_lane_lock[4]),
    .sts_aligned        (link_aligned[4]),
    .sts_ev_dropped     (link_ev_dropped[4]),
    .sts_ev_retried     (link_ev_retried[4]),
    .sts_ev_rx_error    (link_ev_rx_error[4]),
    .sts_ev_init        (link_ev_init[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[59:48]),
    .scan_out           (scan_out[59:48])
  );

  tne_link u_link5 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .phy_rx0_clk        (phy5_rx0_clk),
    .phy_rx0_rst_n      (phy5_rx0_rst_n),
    .phy_rx0_data       (phy5_rx0_data),
    .phy_rx1_clk        (phy5_rx1_clk),
    .phy_rx1_rst_n      (phy5_rx1_rst_n),
    .phy_rx1_data       (phy5_rx1_data),
    .phy_tx_clk         (phy5_tx_clk),
    .phy_tx_rst_n       (phy5_tx_rst_n),
    .phy_tx0_data       (phy5_tx0_data),
    .phy_tx1_data       (phy5_tx1_data),
    .ob_valid           (link_ob_valid[5]),
    .ob_sop             (link_ob_sop[5]),
    .ob_data            (link_ob_data[5]),
    .ob_vc              (link_ob_vc[5]),
    .ob_index           (link_ob_index[5]),
    .ob_last            (link_ob_last[5]),
    .ob_credit          (link_ob_credit[5]),
    .ib_announce        (link_announce[5]),
    .ib_ann_vc          (link_ann_vc[5]),
    .ib_ann_index       (link_ann_index[5]),
    .ib_ann_last        (link_ann_last[5]),
    .ib_grant           (link_grant[5]),
    .ib_valid           (link_ib_valid[5]),
    .ib_status          (link_ib_status[5]),
    .ib_data            (link_ib_data[5]),
    .cfg_permit         (link_permit[5]),
    .cfg_permit_vc      (link_permit_vc[5]),
    .cfg_replay_timeout (link_timeout[5]),
    .sts_tx_space       (link_tx_space[5]),
    .sts_link_up        (link_up[5]),
    .sts_lane_lock      (link_lane_lock[5]),
    .sts_aligned        (link_aligned[5]),
    .sts_ev_dropped     (link_ev_dropped[5]),
    .sts_ev_retried     (link_ev_retried[5]),
    .sts_ev_rx_error    (link_ev_rx_error[5]),
    .sts_ev_init        (link_ev_init[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[71:60]),
    .scan_out           (scan_out[71:60])
  );

  tne_link u_link6 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .phy_rx0_clk        (phy6_rx0_clk),
    .phy_rx0_rst_n      (phy6_rx0_rst_n),
    .phy_rx0_data       (phy6_rx0_data),
    .phy_rx1_clk        (phy6_rx1_clk),
    .phy_rx1_rst_n      (phy6_rx1_rst_n),
    .phy_rx1_data       (phy6_rx1_data),
    .phy_tx_clk         (phy6_tx_clk),
    .phy_tx_rst_n       (phy6_tx_rst_n),
    .phy_tx0_data       (phy6_tx0_data),
    .phy_tx1_data       (phy6_tx1_data),
    .ob_valid           (link_ob_valid[6]),
    .ob_sop             (link_ob_sop[6]),
    .ob_data            (link_ob_data[6]),
    .ob_vc              (link_ob_vc[6]),
    .ob_index           (link_ob_index[6]),
    .ob_last            (link_ob_last[6]),
    .ob_credit          (link_ob_credit[6]),
    .ib_announce        (link_announce[6]),
    .ib_ann_vc          (link_ann_vc[6]),
    .ib_ann_index       (link_ann_index[6]),
    .ib_ann_last        (link_ann_last[6]),
    .ib_grant           (link_grant[6]),
    .ib_valid           (link_ib_valid[6]),
    .ib_status          (link_ib_status[6]),
    .ib_data            (link_ib_data[6]),
    .cfg_permit         (link_permit[6]),
    .cfg_permit_vc      (link_permit_vc[6]),
    .cfg_replay_timeout (link_timeout[6]),
    .sts_tx_space       (link_tx_space[6]),
    .sts_link_up        (link_up[6]),
    .sts_lane_lock      (link_lane_lock[6]),
    .sts_aligned        (link_aligned[6]),
    .sts_ev_dropped     (link_ev_dropped[6]),
    .sts_ev_retried     (link_ev_retried[6]),
    .sts_ev_rx_error    (link_ev_rx_error[6]),
    .sts_ev_init        (link_ev_init[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[83:72]),
    .scan_out           (scan_out[83:72])
  );

  tne_link u_link7 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .phy_rx0_clk        (phy7_rx0_clk),
    .phy_rx0_rst_n      (phy7_rx0_rst_n),
    .phy_rx0_data       (phy7_rx0_data),
    .phy_rx1_clk        (phy7_rx1_clk),
    .phy_rx1_rst_n      (phy7_rx1_rst_n),
    .phy_rx1_data       (phy7_rx1_data),
    .phy_tx_clk         (phy7_tx_clk),
    .phy_tx_rst_n       (phy7_tx_rst_n),
    .phy_tx0_data       (phy7_tx0_data),
    .phy_tx1_data       (phy7_tx1_data),
    .ob_valid           (link_ob_valid[7]),
    .ob_sop             (link_ob_sop[7]),
    .ob_data            (link_ob_data[7]),
    .ob_vc              (link_ob_vc[7]),
    .ob_index           (link_ob_index[7]),
    .ob_last            (link_ob_last[7]),
    .ob_credit          (link_ob_credit[7]),
    .ib_announce        (link_announce[7]),
    .ib_ann_vc          (link_ann_vc[7]),
    .ib_ann_index       (link_ann_index[7]),
    .ib_ann_last        (link_ann_last[7]),
    .ib_grant           (link_grant[7]),
    .ib_valid           (link_ib_valid[7]),
    .ib_status          (link_ib_status[7]),
    .ib_data            (link_ib_data[7]),
    .cfg_permit         (link_permit[7]),
    .cfg_permit_vc      (link_permit_vc[7]),
    .cfg_replay_timeout (link_timeout[7]),
    .sts_tx_space       (link_tx_space[7]),
    .sts_link_up        (link_up[7]),
    .sts_lane_lock      (link_lane_lock[7]),
    .sts_aligned        (link_aligned[7]),
    .sts_ev_dropped     (link_ev_dropped[7]),
    .sts_ev_retried     (link_ev_retried[7]),
    .sts_ev_rx_error    (link_ev_rx_error[7]),
    .sts_ev_init        (link_ev_init[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[95:84]),
    .scan_out           (scan_out[95:84])
  );

  // The flow inserts the top level's own chains
  assign scan_out[TOP_SCAN_CHAINS-1:LINKS*LINK_SCAN_CHAINS] = '0;

endmodule
