// ============================================================================
// tne_tb.sv : self-checking top-level testbench of the torus network engine
// ============================================================================

`timescale 1ns / 1fs

module tne_tb;

  import tne_model::*;
  import tne_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  real  rx_ppm [LINKS][LANES];
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  logic rx_clk [LINKS][LANES];
  logic tx_clk [LINKS];

  // Lane offsets spread over the full +/-200 ppm, neighbours of a link far apart
  function automatic real lane_ppm(int link, int lane);
    int rank;
    rank = (5 * (LANES * link + lane) + 3) % (LINKS * LANES);
    return -200.0 + 400.0 * real'(rank) / real'(LINKS * LANES - 1);
  endfunction

  // Each clock edge costs a full evaluation of the DUT's clock triggers, so
  // only the workload runs every lane on a clock of its own. The other runs
  // share two lane clocks, one per lane number, and one transmit clock phase.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    forever #2.5 apb_clk = ~apb_clk;
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_clocks
    for (genvar n = 0; n < LANES; n++) begin : g_rx
      initial begin
        real half;
        real phase;
        bit  own;
        own          = $test$plusargs("test=workload");
        rx_ppm[l][n] = own ? lane_ppm(l, n) : ((n == 0) ? 150.0 : -150.0);
        phase        = own ? 0.037 * real'(LANES * l + n) + 0.011 : 0.211 + 0.3 * real'(n);
        half         = 0.5 / (1.0 + rx_ppm[l][n] * 1.0e-6);
        rx_clk[l][n] = 1'b0;
        #(phase);
        forever #(half) rx_clk[l][n] = ~rx_clk[l][n];
      end
    end
    // The transmit clocks share the core's reference, in the workload each at
    // a phase of its own
    initial begin
      tx_clk[l] = 1'b0;
      #($test$plusargs("test=workload") ? 0.39 + 0.07 * real'(l) : 0.39);
      forever #(period_ns / 2.0) tx_clk[l] = ~tx_clk[l];
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n = 1'b0;
  logic apb_rst_n  = 1'b0;
  logic rx_rst_n      [LINKS][LANES];
  logic tx_rst_n      [LINKS];
  logic partner_rst_n [LINKS];
  logic host_rst;

  initial begin
    // Loops are kept rolled and pure functions out of line, because unrolled
    // and inlined the bench compiles to tens of megabytes of C++
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      tx_rst_n[l]      = 1'b0;
      partner_rst_n[l] = 1'b0;
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        rx_rst_n[l][n] = 1'b0;
      end
    end
  end

  // The host leaves reset with the core, so it offers a write in the first cycle
  assign host_rst = !core_rst_n;

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic [AXI_ID_W-1:0]   s_axi_awid;
  logic [AXI_ADDR_W-1:0] s_axi_awaddr;
  logic [7:0]            s_axi_awlen;
  logic [2:0]            s_axi_awsize;
  logic [1:0]            s_axi_awburst;
  logic                  s_axi_awvalid;
  logic                  s_axi_awready;
  logic [AXI_DATA_W-1:0] s_axi_wdata;
  logic [63:0]           s_axi_wstrb;
  logic                  s_axi_wlast;
  logic                  s_axi_wvalid;
  logic                  s_axi_wready;
  logic [AXI_ID_W-1:0]   s_axi_bid;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready;
  logic [AXI_ID_W-1:0]   m_axi_awid;
  logic [AXI_ADDR_W-1:0] m_axi_awaddr;
  logic [7:0]            m_axi_awlen;
  logic [2:0]            m_axi_awsize;
  logic [1:0]            m_axi_awburst;
  logic                  m_axi_awvalid;
  logic                  m_axi_awready;
  logic [AXI_DATA_W-1:0] m_axi_wdata;
  logic [63:0]           m_axi_wstrb;
  logic                  m_axi_wlast;
  logic                  m_axi_wvalid;
  logic                  m_axi_wready;
  logic [AXI_ID_W-1:0]   m_axi_bid;
  logic [1:0]            m_axi_bresp;
  logic                  m_axi_bvalid;
  logic                  m_axi_bready;
  logic [255:0]          dma_tx_space;
  logic                  apb_psel    = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite  = 1'b0;
  logic [APB_ADDR_W-1:0] apb_paddr   = '0;
  logic [APB_DATA_W-1:0] apb_pwdata  = '0;
  logic [APB_DATA_W-1:0] apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  apb_irq;
  logic                  scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [31:0] rx_data [LINKS][LANES];
  logic [31:0] tx_data [LINKS][LANES];

  // PHY ports by name
  logic        phy0_rx0_clk;
  logic        phy0_rx0_rst_n;
  logic [31:0] phy0_rx0_data;
  logic        phy0_rx1_clk;
  logic        phy0_rx1_rst_n;
  logic [31:0] phy0_rx1_data;
  logic        phy0_tx_clk;
  logic        phy0_tx_rst_n;
  logic [31:0] phy0_tx0_data;
  logic [31:0] phy0_tx1_data;
  logic        phy1_rx0_clk;
  logic        phy1_rx0_rst_n;
  logic [31:0] phy1_rx0_data;
  logic        phy1_rx1_clk;
  logic        phy1_rx1_rst_n;
  logic [31:0] phy1_rx1_data;
  logic        phy1_tx_clk;
  logic        phy1_tx_rst_n;
  logic [31:0] phy1_tx0_data;
  logic [31:0] phy1_tx1_data;
  logic        phy2_rx0_clk;
  logic        phy2_rx0_rst_n;
  logic [31:0] phy2_rx0_data;
  logic        phy2_rx1_clk;
  logic        phy2_rx1_rst_n;
  logic [31:0] phy2_rx1_data;
  logic        phy2_tx_clk;
  logic        phy2_tx_rst_n;
  logic [31:0] phy2_tx0_data;
  logic [31:0] phy2_tx1_data;
  logic        phy3_rx0_clk;
  logic        phy3_rx0_rst_n;
  logic [31:0] phy3_rx0_data;
  logic        phy3_rx1_clk;
  logic        phy3_rx1_rst_n;
  logic [31:0] phy3_rx1_data;
  logic        phy3_tx_clk;
  logic        phy3_tx_rst_n;
  logic [31:0] phy3_tx0_data;
  logic [31:0] phy3_tx1_data;
  logic        phy4_rx0_clk;
  logic        phy4_rx0_rst_n;
  logic [31:0] phy4_rx0_data;
  logic        phy4_rx1_clk;
  logic        phy4_rx1_rst_n;
  logic [31:0] phy4_rx1_data;
  logic        phy4_tx_clk;
  logic        phy4_tx_rst_n;
  logic [31:0] phy4_tx0_data;
  logic [31:0] phy4_tx1_data;
  logic        phy5_rx0_clk;
  logic        phy5_rx0_rst_n;
  logic [31:0] phy5_rx0_data;
  logic        phy5_rx1_clk;
  logic        phy5_rx1_rst_n;
  logic [31:0] phy5_rx1_data;
  logic        phy5_tx_clk;
  logic        phy5_tx_rst_n;
  logic [31:0] phy5_tx0_data;
  logic [31:0] phy5_tx1_data;
  logic        phy6_rx0_clk;
  logic        phy6_rx0_rst_n;
  logic [31:0] phy6_rx0_data;
  logic        phy6_rx1_clk;
  logic        phy6_rx1_rst_n;
  logic [31:0] phy6_rx1_data;
  logic        phy6_tx_clk;
  logic        phy6_tx_rst_n;
  logic [31:0] phy6_tx0_data;
  logic [31:0] phy6_tx1_data;
  logic        phy7_rx0_clk;
  logic        phy7_rx0_rst_n;
  logic [31:0] phy7_rx0_data;
  logic        phy7_rx1_clk;
  logic        phy7_rx1_rst_n;
  logic [31:0] phy7_rx1_data;
  logic        phy7_tx_clk;
  logic        phy7_tx_rst_n;
  logic [31:0] phy7_tx0_data;
  logic [31:0] phy7_tx1_data;

  assign phy0_rx0_clk   = rx_clk[0][0];
  assign phy0_rx0_rst_n = rx_rst_n[0][0];
  assign phy0_rx0_data  = rx_data[0][0];
  assign phy0_rx1_clk   = rx_clk[0][1];
  assign phy0_rx1_rst_n = rx_rst_n[0][1];
  assign phy0_rx1_data  = rx_data[0][1];
  assign phy0_tx_clk      = tx_clk[0];
  assign phy0_tx_rst_n    = tx_rst_n[0];
  assign tx_data[0][0]     = phy0_tx0_data;
  assign tx_data[0][1]     = phy0_tx1_data;
  assign phy1_rx0_clk   = rx_clk[1][0];
  assign phy1_rx0_rst_n = rx_rst_n[1][0];
  assign phy1_rx0_data  = rx_data[1][0];
  assign phy1_rx1_clk   = rx_clk[1][1];
  assign phy1_rx1_rst_n = rx_rst_n[1][1];
  assign phy1_rx1_data  = rx_data[1][1];
  assign phy1_tx_clk      = tx_clk[1];
  assign phy1_tx_rst_n    = tx_rst_n[1];
  assign tx_data[1][0]     = phy1_tx0_data;
  assign tx_data[1][1]     = phy1_tx1_data;
  assign phy2_rx0_clk   = rx_clk[2][0];
  assign phy2_rx0_rst_n = rx_rst_n[2][0];
  assign phy2_rx0_data  = rx_data[2][0];
  assign phy2_rx1_clk   = rx_clk[2][1];
  assign phy2_rx1_rst_n = rx_rst_n[2][1];
  assign phy2_rx1_data  = rx_data[2][1];
  assign phy2_tx_clk      = tx_clk[2];
  assign phy2_tx_rst_n    = tx_rst_n[2];
  assign tx_data[2][0]     = phy2_tx0_data;
  assign tx_data[2][1]     = phy2_tx1_data;
  assign phy3_rx0_clk   = rx_clk[3][0];
  assign phy3_rx0_rst_n = rx_rst_n[3][0];
  assign phy3_rx0_data  = rx_data[3][0];
  assign phy3_rx1_clk   = rx_clk[3][1];
  assign phy3_rx1_rst_n = rx_rst_n[3][1];
  assign phy3_rx1_data  = rx_data[3][1];
  assign phy3_tx_clk      = tx_clk[3];
  assign phy3_tx_rst_n    = tx_rst_n[3];
  assign tx_data[3][0]     = phy3_tx0_data;
  assign tx_data[3][1]     = phy3_tx1_data;
  assign phy4_rx0_clk   = rx_clk[4][0];
  assign phy4_rx0_rst_n = rx_rst_n[4][0];
  assign phy4_rx0_data  = rx_data[4][0];
  assign phy4_rx1_clk   = rx_clk[4][1];
  assign phy4_rx1_rst_n = rx_rst_n[4][1];
  assign phy4_rx1_data  = rx_data[4][1];
  assign phy4_tx_clk      = tx_clk[4];
  assign phy4_tx_rst_n    = tx_rst_n[4];
  assign tx_data[4][0]     = phy4_tx0_data;
  assign tx_data[4][1]     = phy4_tx1_data;
  assign phy5_rx0_clk   = rx_clk[5][0];
  assign phy5_rx0_rst_n = rx_rst_n[5][0];
  assign phy5_rx0_data  = rx_data[5][0];
  assign phy5_rx1_clk   = rx_clk[5][1];
  assign phy5_rx1_rst_n = rx_rst_n[5][1];
  assign phy5_rx1_data  = rx_data[5][1];
  assign phy5_tx_clk      = tx_clk[5];
  assign phy5_tx_rst_n    = tx_rst_n[5];
  assign tx_data[5][0]     = phy5_tx0_data;
  assign tx_data[5][1]     = phy5_tx1_data;
  assign phy6_rx0_clk   = rx_clk[6][0];
  assign phy6_rx0_rst_n = rx_rst_n[6][0];
  assign phy6_rx0_data  = rx_data[6][0];
  assign phy6_rx1_clk   = rx_clk[6][1];
  assign phy6_rx1_rst_n = rx_rst_n[6][1];
  assign phy6_rx1_data  = rx_data[6][1];
  assign phy6_tx_clk      = tx_clk[6];
  assign phy6_tx_rst_n    = tx_rst_n[6];
  assign tx_data[6][0]     = phy6_tx0_data;
  assign tx_data[6][1]     = phy6_tx1_data;
  assign phy7_rx0_clk   = rx_clk[7][0];
  assign phy7_rx0_rst_n = rx_rst_n[7][0];
  assign phy7_rx0_data  = rx_data[7][0];
  assign phy7_rx1_clk   = rx_clk[7][1];
  assign phy7_rx1_rst_n = rx_rst_n[7][1];
  assign phy7_rx1_data  = rx_data[7][1];
  assign phy7_tx_clk      = tx_clk[7];
  assign phy7_tx_rst_n    = tx_rst_n[7];
  assign tx_data[7][0]     = phy7_tx0_data;
  assign tx_data[7][1]     = phy7_tx1_data;

  tne_top dut (.*);

  // ==========================================================================
  // Host and neighbours
  // ==========================================================================

  tne_tb_host u_host (
    .clk (core_clk),
    .rst (host_rst),
    .*
  );

  for (genvar l = 0; l < LINKS; l++) begin : g_partner
    tne_tb_partner #(.LINK(l)) u_partner (
      .core_clk (core_clk),
      .rst_n    (partner_rst_n[l]),
      .tx_clk0  (rx_clk[l][0]),
      .tx_clk1  (rx_clk[l][1]),
      .tx_data0 (rx_data[l][0]),
      .tx_data1 (rx_data[l][1]),
      .rx_clk0  (tx_clk[l]),
      .rx_clk1  (tx_clk[l]),
      .rx_data0 (tx_data[l][0]),
      .rx_data1 (tx_data[l][1])
    );
  end

  // A link in transmit reset sends zeros on both lanes once its reset
  // synchronizer has caught the assertion. Resets from the start of a run are
  // left out, because the assertion may come before the first clock edge.
  for (genvar l = 0; l < LINKS; l++) begin : g_tx_reset_check
    int edges_in_reset = 0;
    always @(posedge tx_clk[l]) begin
      edges_in_reset = (tx_rst_n[l] || $realtime < 100.0) ? 0 : edges_in_reset + 1;
      if (edges_in_reset > 2 && (tx_data[l][0] != '0 || tx_data[l][1] != '0)) begin
        fail($sformatf("link %0d: lanes send %h %h in transmit reset", l, tx_data[l][0], tx_data[l][1]));
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h004;
  localparam logic [11:0] REG_NOTIFY_LO      = 12'h008;
  localparam logic [11:0] REG_NOTIFY_HI      = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h014;
  localparam logic [11:0] REG_LINK_STATUS    = 12'h020;
  localparam logic [11:0] REG_DROPPED        = 12'h040;
  localparam logic [11:0] REG_RETRIED        = 12'h060;
  localparam logic [11:0] REG_RX_ERRORS      = 12'h080;

  localparam logic [39:0] NOTIFY_BASE = 40'h2A_1234_5640;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (!apb_pready && waited < 200);
    if (!apb_pready) begin
      fail($sformatf("APB: no PREADY for the access to %h", address));
    end
    rdata       = apb_prdata;
    error       = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb_access(1'b1, address, data, ignored, error);
    if (error) begin
      fail($sformatf("APB: write of %h to %h answered with PSLVERR", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error) begin
      fail($sformatf("APB: read of %h answered with PSLVERR", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("APB: register %h reads %h, expected %h under mask %h", address, data,
                     expected, mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit          error;
    apb_access(write, address, 32'h0, data, error);
    if (!error) begin
      fail($sformatf("APB: access (write %0d) to %h not answered with PSLVERR", write, address));
    end
  endtask

  task automatic program_notify_base();
    apb_write(REG_NOTIFY_LO, NOTIFY_BASE[31:0]);
    apb_write(REG_NOTIFY_HI, {24'h0, NOTIFY_BASE[39:32]});
    notify_base = NOTIFY_BASE;
  endtask

  // ==========================================================================
  // Run steps and checks
  // ==========================================================================

  string test;
  real   run_limit_ns;
  bit    space_check;

  // Messages of one direction on a link, on consecutive VCs
  function automatic void plan(int dir, int link, int messages, int length, int first_vc);
    /* verilator unroll_disable */
    for (int i = 0; i < messages; i++) begin
      if (dir == DIR_OUT) begin
        out_plan[link][(first_vc + i) % VCS].push_back(length);
      end else begin
        in_plan[link][(first_vc + i) % VCS].push_back(length);
      end
    end
  endfunction

  // Everything planned has been delivered, and every message notified
  function automatic bit traffic_done();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      int lost;
      int missing;
      /* verilator unroll_disable */
      for (int v = 0; v < VCS; v++) begin
        if (out_plan[l][v].size() > 0 || in_plan[l][v].size() > 0) begin
          return 1'b0;
        end
        if (u_host.out_active[l][v]) begin
          return 1'b0;
        end
        foreach (credits[l][v][i]) begin
          if (credits[l][v][i].finished) begin
            return 1'b0;
          end
        end
      end
      if (partner_backlog[l] > 0) begin
        return 1'b0;
      end
      expect_left(DIR_OUT, l, lost, missing);
      if (missing > 0) begin
        return 1'b0;
      end
      expect_left(DIR_IN, l, lost, missing);
      if (missing > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_traffic(real limit_ns);
    real start;
    start = $realtime;
    while (!traffic_done() && $realtime - start < limit_ns) begin
      #50;
    end
    if (!traffic_done()) begin
      fail($sformatf("traffic not finished within %0.0f ns", limit_ns));
      show_state();
    end
  endtask

  // Where the traffic of each link stands, printed when a run stalls
  function automatic void show_state();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      int    lost;
      int    out_missing;
      int    in_missing;
      string waiting;
      expect_left(DIR_OUT, l, lost, out_missing);
      expect_left(DIR_IN, l, lost, in_missing);
      waiting = "";
      /* verilator unroll_disable */
      for (int v = 0; v < VCS; v++) begin
        waiting = {waiting, $sformatf(" %0d/%0d/%0d", out_plan[l][v].size() + 32'(u_host.out_active[l][v]),
                                      out_pending(l, v), credits[l][v].size())};
      end
      note($sformatf("link %0d: out delivered %0d missing %0d, in delivered %0d missing %0d, neighbour backlog %0d up %0d lock %b, space %h",
                     l, out_delivered[l], out_missing, in_delivered[l], in_missing, partner_backlog[l],
                     partner_up[l], partner_lock[l], dma_tx_space[32 * l +: 32]));
      note($sformatf("link %0d: per vc planned/pending/credits%s", l, waiting));
    end
  endfunction

  // Cable delays: 100 ns from the DUT, 101 ns back on the later lane, which
  // alternates between links, and 22 ns less on the other
  localparam int CABLE_FROM_DUT = 100;
  localparam int CABLE_TO_DUT   = 101;
  localparam int LANE_SKEW      = 22;

  task automatic set_defaults();
    space_check = 1'b1;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      host_burst[l]      = 1;
      partner_timeout[l] = REPLAY_TIMEOUT_RESET;
      refresh_gap_min_cycles[l] = 1.0e9;
      marker_pin_gap_min[l]     = 1.0e9;
      marker_spacing_check[l]   = 1'b1;
      cable_from_dut_cycles[l]            = CABLE_FROM_DUT;
      cable_to_dut_cycles[l][l % 2]       = CABLE_TO_DUT;
      cable_to_dut_cycles[l][1 - (l % 2)] = CABLE_TO_DUT - LANE_SKEW;
      /* verilator unroll_disable */
      for (int v = 0; v < VCS; v++) begin
        partner_credit_target[l][v] = 2;
        host_credit_target[l][v]    = 2;
      end
    end
  endtask

  task automatic release_resets();
    #20;
    apb_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      tx_rst_n[l]      = 1'b1;
      partner_rst_n[l] = 1'b1;
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        rx_rst_n[l][n] = 1'b1;
      end
    end
  endtask

  task automatic bring_up();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      permit_check[l] = 1'b1;
    end
    release_resets();
    apb_expect(REG_ID, 32'hFFFF_FFFF, 32'h544E_0001);
    program_notify_base();
    host_enable = 1'b1;
  endtask

  // Counters of every link, read over APB once traffic has stopped
  logic [31:0] dut_dropped   [LINKS];
  logic [31:0] dut_retried   [LINKS];
  logic [31:0] dut_rx_errors [LINKS];

  task automatic read_rx_errors();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      apb_read(REG_RX_ERRORS + 12'(4 * l), dut_rx_errors[l]);
    end
  endtask

  task automatic read_counters();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      apb_read(REG_DROPPED + 12'(4 * l), dut_dropped[l]);
      apb_read(REG_RETRIED + 12'(4 * l), dut_retried[l]);
      apb_read(REG_RX_ERRORS + 12'(4 * l), dut_rx_errors[l]);
    end
  endtask

  // Core cycles per datagram in steady state on one link and direction
  function automatic real datagram_cycles(int dir, int link);
    int  count;
    int  first;
    count = arrive_ns[dir][link].size();
    first = count / 4;
    if (count - first < 16) begin
      return 1000.0;
    end
    return (arrive_ns[dir][link][count - 1] - arrive_ns[dir][link][first])
           / real'(count - 1 - first) / period_ns;
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  function automatic void figure_count(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // ==========================================================================
  // Shared checks
  // ==========================================================================

  bit core_was_reset;

  task automatic wait_delivered(int dir, int link, int count, real limit_ns);
    real start;
    start = $realtime;
    while (((dir == DIR_OUT) ? out_delivered[link] : in_delivered[link]) < count
           && $realtime - start < limit_ns) begin
      #20;
    end
    if (((dir == DIR_OUT) ? out_delivered[link] : in_delivered[link]) < count) begin
      fail($sformatf("link %0d: %0d datagrams not delivered within %0.0f ns", link, count, limit_ns));
    end
  endtask

  // Every link has delivered some datagrams each way that it carries traffic
  task automatic wait_flowing(int count);
    bit flowing;
    do begin
      #50;
      flowing = 1'b1;
      for (int l = 0; l < LINKS; l++) begin
        if ((out_delivered[l] < count && out_messages[l] == 0 && planned(DIR_OUT, l))
            || (in_delivered[l] < count && in_messages[l] == 0 && planned(DIR_IN, l))) begin
          flowing = 1'b0;
        end
      end
    end while (!flowing && $realtime < run_limit_ns);
  endtask

  function automatic bit planned(int dir, int link);
    for (int v = 0; v < VCS; v++) begin
      if ((dir == DIR_OUT) ? out_plan[link][v].size() > 0 || u_host.out_active[link][v]
                           : in_plan[link][v].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic expect_irq(int bit_index, bit set);
    logic [31:0] status;
    apb_read(REG_IRQ_STATUS, status);
    if (status[bit_index] != set) begin
      fail($sformatf("IRQ_STATUS bit %0d is %0d, expected %0d (reads %h)", bit_index,
                     status[bit_index], set, status));
    end
  endtask

  task automatic clear_irq(int bit_index);
    apb_write(REG_IRQ_STATUS, 32'h1 << bit_index);
    expect_irq(bit_index, 1'b0);
  endtask

  task automatic expect_links_up();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      apb_expect(REG_LINK_STATUS + 12'(4 * l), 32'hF, 32'hF);
    end
  endtask

  // Datagrams lost to flushes stay within what the DUT reports dropped
  task automatic check_losses();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      int lost;
      int missing;
      expect_left(DIR_OUT, l, lost, missing);
      if (missing != 0) begin
        fail($sformatf("link %0d: %0d datagrams from the host never reached the neighbour", l, missing));
      end
      if (!core_was_reset && lost + out_skipped[l] + in_discarded[l] > dut_dropped[l][15:0]) begin
        fail($sformatf("link %0d: %0d host datagrams lost and %0d discarded, DROPPED reads %0d", l,
                       lost + out_skipped[l], in_discarded[l], dut_dropped[l][15:0]));
      end
      expect_left(DIR_IN, l, lost, missing);
      if (missing != 0) begin
        fail($sformatf("link %0d: %0d datagrams from the neighbour never reached host memory", l, missing));
      end
      /* verilator unroll_disable */
      for (int v = 0; v < VCS; v++) begin
        foreach (credits[l][v][i]) begin
          if (credits[l][v][i].finished) begin
            fail($sformatf("link %0d vc %0d: message %0d complete but never notified", l, v,
                           credits[l][v][i].msg));
          end
        end
      end
    end
    if (u_host.b_queue.size() != 0 || u_host.aw_queue.size() != 0 || u_host.w_queue.size() != 0) begin
      fail($sformatf("AXI slave: %0d writes still without a response",
                     u_host.b_queue.size() + u_host.aw_queue.size()));
    end
  endtask

  // dma_tx_space never offers more than the slots and staging buffers left
  // once the datagrams accepted on AXI are counted and those acknowledged are
  // taken off. A slot cannot free before its ACK has reached the DUT's pins,
  // so the bound is exact in every cycle with no ACK inside the DUT, which
  // catches a datagram left out of the count for a single cycle. Runs in
  // which a flush drops datagrams leave the check off.
  int unsigned acked_at_pins [LINKS];
  int unsigned space_exact_cycles [LINKS];

  always @(posedge core_clk) begin
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      longint cable_ps;
      cable_ps = 999 * longint'((cable_to_dut_cycles[l][0] < cable_to_dut_cycles[l][1])
                                ? cable_to_dut_cycles[l][0] : cable_to_dut_cycles[l][1]);
      while (ack_fields[l].size() > 0 && real'(ack_fields[l][0].sent_ps + cable_ps) <= $realtime * 1000.0) begin
        acked_at_pins[l] = ack_fields[l][0].accepted;
        void'(ack_fields[l].pop_front());
      end
    end
    if (space_check && core_rst_n) begin
      /* verilator unroll_disable */
      for (int l = 0; l < LINKS; l++) begin
        int room;
        bit exact;
        room  = SLOTS + STAGING - (int'(u_host.aw_datagrams[l]) - int'(acked_at_pins[l]));
        room  = (room < 0) ? 0 : ((room > 15) ? 15 : room);
        exact = 1'b0;
        /* verilator unroll_disable */
        for (int v = 0; v < VCS; v++) begin
          if (int'(dma_tx_space[SPACE_W * (VCS * l + v) +: SPACE_W]) > room) begin
            fail($sformatf("link %0d vc %0d: dma_tx_space reads %0d with room for %0d", l, v,
                           dma_tx_space[SPACE_W * (VCS * l + v) +: SPACE_W], room));
          end
          exact |= (room < 15) && (int'(dma_tx_space[SPACE_W * (VCS * l + v) +: SPACE_W]) == room);
        end
        if (exact) begin
          space_exact_cycles[l]++;
        end
      end
    end
  end

  // m_axi_bready is high outside reset, once the core's reset synchronizer
  // and the output register have let go
  int cycles_out_of_reset;
  always @(posedge core_clk) begin
    cycles_out_of_reset = core_rst_n ? cycles_out_of_reset + 1 : 0;
    if (cycles_out_of_reset > 4 && !m_axi_bready) begin
      fail("AXI master: BREADY low outside reset");
    end
  end

  // ==========================================================================
  // Workload: every link busy both ways
  // ==========================================================================

  task automatic run_workload();
    real worst;
    real value;
    int  retried;
    int  dropped;

    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      partner_quiet_check[l] = 1'b1;
      plan(DIR_OUT, l, 6, PAYLOAD_WORDS, l);
      plan(DIR_IN, l, 6, PAYLOAD_WORDS, l + 3);
    end
    bring_up();
    wait_traffic(6000.0);
    read_counters();
    check_losses();

    worst = 0.0;
    /* verilator unroll_disable */
    for (int dir = 0; dir < 2; dir++) begin
      /* verilator unroll_disable */
      for (int l = 0; l < LINKS; l++) begin
        value = datagram_cycles(dir, l);
        if (dir == DIR_OUT) begin
          note($sformatf("link %0d, host to neighbour: %0.2f cycles per datagram", l, value));
        end else begin
          note($sformatf("link %0d, neighbour to host: %0.2f cycles per datagram", l, value));
        end
        worst = (value > worst) ? value : worst;
      end
    end
    retried = 0;
    dropped = 0;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      retried += dut_retried[l][15:0] + partner_retried[l];
      dropped += dut_dropped[l][15:0] + partner_dropped[l] + out_skipped[l] + in_skipped[l];
      if (dut_rx_errors[l][15:0] != 0 || partner_rx_errors[l] != 0) begin
        fail($sformatf("link %0d: %0d frames dropped by the DUT and %0d by the neighbour, none injected",
                       l, dut_rx_errors[l][15:0], partner_rx_errors[l]));
      end
    end
    figure("datagram_cycles", worst);
    busy_window();
    figure_count("retried_datagrams", retried);
    figure_count("dropped_datagrams", dropped);
    figure("lane_skew_ns", lane_skew_max_ns);
    figure("ppm_spread", ppm_spread());
    figure("cable_round_trip_ns", cable_round_trip());
    /* verilator unroll_disable */
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      figure_count($sformatf("link%0d_retried", l), dut_retried[l][15:0]);
      figure_count($sformatf("link%0d_dropped", l), dut_dropped[l][15:0]);
      figure_count($sformatf("link%0d_space_wait_cycles", l), host_space_waits[l]);
      figure($sformatf("link%0d_ack_wait_ns", l),
             ack_wait_sum_ns[l] / real'((ack_wait_count[l] > 0) ? ack_wait_count[l] : 1));
    end
  endtask

  // The span in which every link carries steady traffic both ways, for power
  function automatic void busy_window();
    real from_ns;
    real to_ns;
    from_ns = 0.0;
    to_ns   = 1.0e9;
    /* verilator unroll_disable */
    for (int dir = 0; dir < 2; dir++) begin
      /* verilator unroll_disable */
      for (int l = 0; l < LINKS; l++) begin
        int count;
        count = arrive_ns[dir][l].size();
        if (count > 0) begin
          from_ns = (arrive_ns[dir][l][count / 4] > from_ns) ? arrive_ns[dir][l][count / 4] : from_ns;
          to_ns   = (arrive_ns[dir][l][count - 1] < to_ns) ? arrive_ns[dir][l][count - 1] : to_ns;
        end
      end
    end
    figure("busy_from_ns", from_ns);
    figure("busy_to_ns", to_ns);
  endfunction

  function automatic real ppm_spread();
    real low;
    real high;
    low  = 1.0e9;
    high = -1.0e9;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        low  = (rx_ppm[l][n] < low) ? rx_ppm[l][n] : low;
        high = (rx_ppm[l][n] > high) ? rx_ppm[l][n] : high;
      end
    end
    return high - low;
  endfunction

  // Shortest round trip outside the pins, through the later lane of each link
  function automatic real cable_round_trip();
    real shortest;
    real trip;
    shortest = 1.0e9;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        if (cable_to_dut_cycles[l][n] >= cable_to_dut_cycles[l][1 - n]) begin
          trip = real'(cable_from_dut_cycles[l]) * period_ns
                 + real'(cable_to_dut_cycles[l][n]) / (1.0 + rx_ppm[l][n] * 1.0e-6);
          shortest = (trip < shortest) ? trip : shortest;
        end
      end
    end
    return shortest;
  endfunction

  // ==========================================================================
  // Latency: single datagrams on the end links
  // ==========================================================================

  task automatic run_latency();
    int  ends [2] = '{0, LINKS - 1};
    real worst;

    foreach (ends[i]) begin
      cable_to_dut_cycles[ends[i]][0] = 20;
      cable_to_dut_cycles[ends[i]][1] = 20;
      partner_quiet_check[ends[i]]    = 1'b1;
    end
    bring_up();
    wait (partner_up[0] && partner_up[LINKS - 1]);
    #300;
    /* verilator unroll_disable */
    for (int round = 0; round < 6; round++) begin
      foreach (ends[i]) begin
        int count;
        count = in_delivered[ends[i]];
        in_plan[ends[i]][round % VCS].push_back(1);
        wait_delivered(DIR_IN, ends[i], count + 1, 1500.0);
        #(37 + 3 * round);
      end
    end
    wait_traffic(2000.0);
    check_losses();
    worst = 0.0;
    foreach (ends[i]) begin
      note($sformatf("link %0d: worst %0.2f ns from the last PHY word to the first AXI beat",
                     ends[i], rx_latency_ns[ends[i]]));
      worst = (rx_latency_ns[ends[i]] > worst) ? rx_latency_ns[ends[i]] : worst;
    end
    if (worst == 0.0) begin
      fail("no latency measured");
    end
    figure_count("rx_latency_cycles", longint'($ceil(worst / period_ns)));
  endtask

  // ==========================================================================
  // Core reset in mid-traffic, twice
  // ==========================================================================

  // Reset the core, check the ports while it is held, and release it with the
  // host's credit writes and an APB read waiting for the first cycle
  task automatic core_reset_pulse(real hold_ns);
    real         asserted;
    real         released;
    logic [31:0] data;
    bit          error;

    for (int l = 0; l < LINKS; l++) begin
      permit_check[l]      = 1'b0;
      stream_check_from[l] = 1.0e15;
      epoch[l]++;
    end
    @(posedge core_clk);
    #0.2;
    core_rst_n     = 1'b0;
    asserted       = $realtime;
    core_was_reset = 1'b1;
    host_credits_clear();
    notify_base = 40'h0;
    note("core reset asserted");

    apb_expect_error(1'b0, REG_ID);
    while ($realtime - asserted < hold_ns) begin
      @(posedge core_clk);
      if (s_axi_awready || s_axi_wready || m_axi_awvalid || m_axi_wvalid || dma_tx_space != '0) begin
        fail("core reset: an AXI channel or dma_tx_space is active in reset");
      end
    end

    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    released   = $realtime;
    note("core reset released");

    expect_links_down(asserted, released);
    fork
      begin
        repeat (INIT_GUARD) begin
          @(posedge core_clk);
          if (dma_tx_space != '0) begin
            fail("core reset: dma_tx_space is not zero while the links are down");
          end
        end
      end
      begin
        do begin
          apb_access(1'b0, REG_REPLAY_TIMEOUT, 32'h0, data, error);
        end while (error);
        if (data[15:0] != 16'h0400) begin
          fail($sformatf("core reset: REPLAY_TIMEOUT reads %h after reset", data));
        end
        program_notify_base();
      end
    join
  endtask

  // Down until the guard has passed, and for a cable delay after that
  function automatic void expect_links_down(real asserted, real released);
    for (int l = 0; l < LINKS; l++) begin
      dut_core_released_ns[l] = released;
      dut_down_from[l]  = asserted + 150.0;
      dut_down_until[l] = released + real'(INIT_GUARD) * period_ns
                          + real'(cable_from_dut_cycles[l]) * period_ns;
      stream_check_from[l] = released + real'(cable_from_dut_cycles[l] + 20) * period_ns;
    end
  endfunction

  task automatic run_core_reset();
    int unsigned inits   [LINKS];
    int unsigned flushes [LINKS];
    bit          armed;

    space_check = 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      plan(DIR_OUT, l, 3, 12, l);
      plan(DIR_IN, l, 3, 12, l + 4);
      inits[l]   = partner_inits[l];
      flushes[l] = partner_flushes[l];
    end
    bring_up();
    wait_flowing(4);
    core_reset_pulse(12.0);

    // Again as soon as every neighbour has heard from the DUT, while answers
    // to its last INITs are still on the way back to it
    do begin
      @(posedge core_clk);
      armed = 1'b1;
      for (int l = 0; l < LINKS; l++) begin
        armed &= partner_armed[l];
      end
    end while (!armed && $realtime < run_limit_ns);
    core_reset_pulse(6.0);

    for (int l = 0; l < LINKS; l++) begin
      plan(DIR_OUT, l, 2, 9, l + 2);
      plan(DIR_IN, l, 2, 9, l + 5);
    end
    wait_traffic(8000.0);
    read_counters();
    check_losses();
    for (int l = 0; l < LINKS; l++) begin
      if (partner_inits[l] == inits[l]) begin
        fail($sformatf("link %0d: the neighbour saw no INIT after the core reset", l));
      end
      if (partner_flushes[l] != flushes[l] + 2) begin
        fail($sformatf("link %0d: the neighbour flushed %0d times for two core resets", l,
                       partner_flushes[l] - flushes[l]));
      end
    end
    expect_links_up();
  endtask

  // ==========================================================================
  // APB registers, interrupts and an APB reset in mid-traffic
  // ==========================================================================

  task automatic run_apb();
    logic [31:0] data;

    // Nine one-datagram messages each way on one VC of every link carry the
    // permission counts past their wrap at eight
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      plan(DIR_OUT, l, 2, 8, l);
      plan(DIR_IN, l, 3, 8, l + 1);
      repeat (9) begin
        out_plan[l][(l + 4) % VCS].push_back(1);
        in_plan[l][(l + 4) % VCS].push_back(1);
      end
    end
    bring_up();

    // Register access
    apb_expect(REG_REPLAY_TIMEOUT, 32'hFFFF, 32'h0400);
    apb_write(REG_REPLAY_TIMEOUT, 32'h0000_0801);
    apb_expect(REG_REPLAY_TIMEOUT, 32'hFFFF, 32'h0801);
    apb_expect(REG_NOTIFY_LO, 32'hFFFF_FFC0, NOTIFY_BASE[31:0]);
    apb_expect(REG_NOTIFY_HI, 32'hFF, {24'h0, NOTIFY_BASE[39:32]});
    apb_expect(REG_IRQ_STATUS, 32'h7_FFFF, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'h0006_0000);
    apb_expect(REG_IRQ_ENABLE, 32'h7_FFFF, 32'h0006_0000);
    apb_expect_error(1'b0, 12'h018);
    apb_expect_error(1'b1, 12'h01C);
    apb_expect_error(1'b0, 12'h0A0);
    apb_expect_error(1'b1, 12'h100);
    apb_expect_error(1'b0, 12'hFFC);
    if (apb_irq) begin
      fail("apb_irq high with IRQ_STATUS clear");
    end

    // AXI slave error: IRQ_STATUS[17], and the interrupt while enabled
    host_bad.push_back('{address: datagram_window(1, 2, 0, 1'b1), length: 8'd1, size: 3'd5,
                         burst: 2'b01, strobe: '1, response: 2'b10});
    wait (host_refused == 1);
    expect_irq(17, 1'b1);
    repeat (4) @(posedge apb_clk);
    if (!apb_irq) begin
      fail("apb_irq low with IRQ_STATUS[17] set and enabled");
    end

    // APB reset alone: registers keep their values, apb_irq is low
    #300;
    @(posedge apb_clk);
    #0.3;
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    repeat (4) begin
      @(posedge apb_clk);
      if (apb_irq) begin
        fail("APB reset: apb_irq high in reset");
      end
    end
    @(posedge apb_clk);
    #0.3;
    apb_rst_n = 1'b1;
    apb_expect(REG_REPLAY_TIMEOUT, 32'hFFFF, 32'h0801);
    apb_expect(REG_IRQ_ENABLE, 32'h7_FFFF, 32'h0006_0000);
    expect_irq(17, 1'b1);
    clear_irq(17);
    repeat (4) @(posedge apb_clk);
    if (apb_irq) begin
      fail("apb_irq high after IRQ_STATUS[17] was cleared");
    end

    // AXI master error response: IRQ_STATUS[18]
    slave_error_next = 1'b1;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      plan(DIR_IN, l, 1, 2, l + 6);
    end
    wait (slave_error_next == 1'b0);
    #50;
    expect_irq(18, 1'b1);
    repeat (4) @(posedge apb_clk);
    if (!apb_irq) begin
      fail("apb_irq low with IRQ_STATUS[18] set and enabled");
    end
    clear_irq(18);

    wait_traffic(5000.0);
    read_counters();
    check_losses();
    expect_links_up();

    apb_core_reset_sweep();
  endtask

  // ==========================================================================
  // Core reset across an APB read, one core cycle at a time
  // ==========================================================================

  // Offsets of the core reset from the start of the setup phase, in core
  // cycles, up to a few cycles past the PREADY of a read that no reset meets
  localparam int ACROSS_FIRST = 0;
  localparam int ACROSS_LAST  = 34;
  localparam int ACROSS_HOLD  = 30;    // core cycles
  localparam int ACROSS_BOUND = 5;     // APB cycles from the reset to PREADY

  // A phase of the APB run, after its traffic has drained
  task automatic apb_core_reset_sweep();
    logic [31:0] data;
    bit          error;
    real         start;
    real         finish;
    real         asserted;
    real         released;
    int          apb_cycles;
    int          after_reset;
    int          answered;
    int          refused;
    bit          all_up;

    // The neighbour judges a marker's spacing when it arrives, a cable delay
    // after it left, against the last core release. Releases here come closer
    // than that, so a pair around one release would be judged against the
    // next, and the spacing check is off until the links are up again.
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      marker_spacing_check[l] = 1'b0;
      /* verilator unroll_disable */
      for (int v = 0; v < VCS; v++) begin
        host_credit_target[l][v] = 0;
      end
    end
    answered = 0;
    refused  = 0;

    /* verilator unroll_disable */
    for (int offset = ACROSS_FIRST; offset <= ACROSS_LAST; offset++) begin
      fork
        begin
          apb_access(1'b0, REG_ID, 32'h0, data, error);
          finish = $realtime;
        end
        begin
          @(posedge apb_clk);
          start = $realtime;
          #(real'(offset) * period_ns + 0.2);
          /* verilator unroll_disable */
          for (int l = 0; l < LINKS; l++) begin
            permit_check[l]      = 1'b0;
            stream_check_from[l] = 1.0e15;
            epoch[l]++;
          end
          core_rst_n     = 1'b0;
          asserted       = $realtime;
          core_was_reset = 1'b1;
          host_credits_clear();
          notify_base = 40'h0;
          repeat (ACROSS_HOLD) @(posedge core_clk);
          #0.2;
          core_rst_n = 1'b1;
          released   = $realtime;
          expect_links_down(asserted, released);
        end
      join

      // Outcome of the read
      apb_cycles  = int'((finish - start) / 5.0);
      after_reset = (finish > asserted) ? int'($ceil((finish - asserted) / 5.0)) : 0;
      if (after_reset > ACROSS_BOUND) begin
        fail($sformatf("APB: read of ID with the core reset %0d core cycles in ended %0d APB cycles after the reset, bound %0d",
                       offset, after_reset, ACROSS_BOUND));
      end else if (error) begin
        refused++;
      end else if (data == 32'h544E_0001) begin
        answered++;
      end else begin
        fail($sformatf("APB: read of ID with the core reset %0d core cycles in ended OKAY with %h",
                       offset, data));
      end
      note($sformatf("core reset %0d core cycles into the read: PSLVERR %0d, PRDATA %h, %0d APB cycles",
                     offset, error, data, apb_cycles));

      // The core side is back once a read is answered. REPLAY_TIMEOUT is read,
      // so that the core's read data register holds a value other than ID
      // when the next step starts, and stale data cannot pass for an answer.
      do begin
        apb_access(1'b0, REG_REPLAY_TIMEOUT, 32'h0, data, error);
      end while (error && $realtime < run_limit_ns);
      if (data[15:0] != 16'h0400) begin
        fail($sformatf("core reset: REPLAY_TIMEOUT reads %h after reset", data));
      end
      repeat (4) @(posedge apb_clk);
    end

    note($sformatf("reads across a core reset: %0d answered with ID, %0d with PSLVERR", answered,
                   refused));
    if (answered == 0 || refused == 0) begin
      fail("the core reset sweep did not reach both outcomes of a read");
    end

    // Every link up again after the last reset
    start = $realtime;
    do begin
      #100;
      all_up = 1'b1;
      /* verilator unroll_disable */
      for (int l = 0; l < LINKS; l++) begin
        apb_access(1'b0, REG_LINK_STATUS + 12'(4 * l), 32'h0, data, error);
        all_up &= !error && data[3:0] == 4'hF;
      end
    end while (!all_up && $realtime - start < 3000.0);
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      marker_spacing_check[l] = 1'b1;
    end
    expect_links_up();
  endtask

  // ==========================================================================
  // Lane receive reset and link transmit reset, each alone, in mid-traffic
  // ==========================================================================

  task automatic run_phy_reset();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      partner_timeout[l] = 512;
      if (l == 2 || l == 5) begin
        plan(DIR_OUT, l, 6, 16, l);
        plan(DIR_IN, l, 6, 16, l + 2);
      end else begin
        plan(DIR_OUT, l, 3, 10, l);
        plan(DIR_IN, l, 3, 10, l + 4);
      end
    end
    bring_up();
    apb_write(REG_REPLAY_TIMEOUT, 32'h0000_0200);

    wait (out_delivered[2] >= 12 && in_delivered[2] >= 12);
    note("link 2 lane 1 receive reset");
    @(posedge rx_clk[2][1]);
    #0.1;
    rx_rst_n[2][1] = 1'b0;
    #30;
    @(posedge rx_clk[2][1]);
    #0.1;
    rx_rst_n[2][1] = 1'b1;

    wait (out_delivered[5] >= 48 && in_delivered[5] >= 48);
    note("link 5 transmit reset");
    @(posedge tx_clk[5]);
    #0.1;
    tx_rst_n[5] = 1'b0;
    #40;
    @(posedge tx_clk[5]);
    #0.1;
    tx_rst_n[5] = 1'b1;

    wait_traffic(8000.0);
    read_counters();
    check_losses();
    expect_links_up();
    if (partner_retried[2] == 0) begin
      fail("link 2: no frame sent again after the lane receive reset");
    end
    if (partner_lock_losses[5] == 0 || dut_retried[5][15:0] == 0) begin
      fail($sformatf("link 5: the transmit reset cost the neighbour %0d locks and the DUT %0d frames sent again",
                     partner_lock_losses[5], dut_retried[5][15:0]));
    end

    lane_lock_checks();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      plan(DIR_OUT, l, 2, 4, l + 1);
      plan(DIR_IN, l, 2, 4, l + 3);
    end
    wait_traffic(4000.0);
    read_counters();
    check_losses();
    expect_links_up();
  endtask

  // Block lock of the DUT's lanes, from LINK_STATUS. Six bursts of 15 bad
  // sync headers, each 64 blocks or more from the next, must leave the lane
  // locked. Then 64 bad headers must drop the lock on lane 0, and headers
  // that are good only in runs of 61 must keep it off.
  task automatic lane_lock_checks();
    logic [31:0] data;
    bit          error;
    bit          unlocked [LINKS];
    bit          lost     [LINKS];
    bit          relocked [LINKS];
    int          lane;
    real         start;

    note("bursts of 15 bad sync headers");
    /* verilator unroll_disable */
    for (int burst = 0; burst < 6; burst++) begin
      lane = burst % 2;
      /* verilator unroll_disable */
      for (int l = 0; l < LINKS; l++) begin
        lane_bad_headers[l][lane] = 15;
      end
      start = $realtime;
      lost  = '{default: 1'b0};
      while ($realtime - start < 400.0 + 30.0 * real'(burst)) begin
        /* verilator unroll_disable */
        for (int l = 0; l < LINKS; l++) begin
          apb_access(1'b0, REG_LINK_STATUS + 12'(4 * l), 32'h0, data, error);
          if ((error || !data[lane]) && !lost[l]) begin
            fail($sformatf("link %0d lane %0d: block lock lost after 15 bad sync headers", l, lane));
            lost[l] = 1'b1;
          end
        end
      end
    end

    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      unlocked[l]            = 1'b0;
      relocked[l]            = 1'b0;
      lane_bad_headers[l][0] = 64;
      lane_short_runs[l][0]  = 1'b1;
    end
    note("64 bad sync headers, then good ones in runs of 61");
    start = $realtime;
    while ($realtime - start < 2500.0) begin
      /* verilator unroll_disable */
      for (int l = 0; l < LINKS; l++) begin
        apb_access(1'b0, REG_LINK_STATUS + 12'(4 * l), 32'h0, data, error);
        if (error) begin
          fail($sformatf("link %0d: LINK_STATUS read failed", l));
        end else if (!data[0]) begin
          unlocked[l] = 1'b1;
        end else if (unlocked[l] && !relocked[l]) begin
          fail($sformatf("link %0d lane 0: block lock on sync headers good in runs of 61", l));
          relocked[l] = 1'b1;
        end
      end
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      lane_short_runs[l][0] = 1'b0;
      if (!unlocked[l]) begin
        fail($sformatf("link %0d lane 0: block lock kept through 64 bad sync headers", l));
      end
    end
    note("sync headers good again");
  endtask

  // ==========================================================================
  // Neighbour resets in mid-traffic
  // ==========================================================================

  // Link 3's neighbour is reset at its pin in mid-frame, link 6's right after
  // a frame, so that its INIT follows the frame's fields. Both links carry
  // two-datagram messages from the host and one-datagram messages back, and
  // the memory stalls, so that flushes meet partly taken messages and DATA
  // responses in progress.
  task automatic run_partner_reset();
    int ends [2] = '{3, 6};

    space_check = 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      plan(DIR_OUT, l, 3, 12, l);
      plan(DIR_IN, l, 3, 12, l + 4);
    end
    foreach (ends[i]) begin
      for (int m = 0; m < 5; m++) begin
        plan(DIR_OUT, ends[i], 1, 2, m + 3);
        plan(DIR_IN, ends[i], 1, 1, m + 1);
      end
    end
    slave_w_stall_percent = 20;
    bring_up();
    apb_write(REG_IRQ_ENABLE, 32'h0000_4800);
    wait_flowing(6);

    // A datagram without permission sits in a staging buffer when the flush comes
    partner_credit_target[3][0] = 0;
    while (out_pending(3, 0) != 0 || u_host.out_active[3][0]) begin
      #20;
    end
    #400;
    out_plan[3][0].push_front(1);
    host_beyond_space[3][0] = 1;
    #60;

    note("neighbour of link 3 reset");
    partner_reset_request[6] = 1'b1;
    partner_rst_n[3]         = 1'b0;
    #20;
    partner_rst_n[3] = 1'b1;
    partner_credit_target[3][0] = 2;

    foreach (ends[i]) begin
      plan(DIR_OUT, ends[i], 2, 16, 1);
      plan(DIR_IN, ends[i], 2, 16, 6);
    end
    wait_traffic(8000.0);
    read_counters();
    check_losses();
    foreach (ends[i]) begin
      expect_irq(8 + ends[i], 1'b1);
      if (dut_dropped[ends[i]][15:0] != 0) begin
        expect_irq(ends[i], 1'b1);
      end
      note($sformatf("link %0d: DUT dropped %0d, host datagrams lost %0d, writes of cut messages %0d",
                     ends[i], dut_dropped[ends[i]][15:0], out_skipped[ends[i]], in_abandoned[ends[i]]));
    end
    if (!apb_irq) begin
      fail("apb_irq low after a flush with IRQ_ENABLE set for it");
    end
    expect_notify_aged();
    clear_irq(8 + 3);
    clear_irq(8 + 6);
    expect_links_up();
  endtask

  // ==========================================================================
  // Replay time-out shorter than the round trip
  // ==========================================================================

  // Time-outs keep setting the replay pointer back to A while ACKs for
  // frames already sent move A past it
  task automatic run_replay();
    for (int l = 0; l < LINKS; l++) begin
      partner_timeout[l] = 200;
      plan(DIR_OUT, l, 3, 16, l);
      plan(DIR_IN, l, 3, 16, l + 4);
    end
    bring_up();
    apb_write(REG_REPLAY_TIMEOUT, 32'd170);
    wait_traffic(9000.0);
    read_counters();
    check_losses();
    for (int l = 0; l < LINKS; l++) begin
      if (dut_retried[l][15:0] == 0) begin
        fail($sformatf("link %0d: no frame sent again with a time-out below the round trip", l));
      end
    end
    run_duplicates();
  endtask

  // Every neighbour sends three acknowledged frames again. The DUT drops
  // each as a duplicate, without a NACK, and counts it in RX_ERRORS. Then
  // every neighbour leaves a frame out, and the DUT answers the next one,
  // which shows a sequence gap, with exactly one NACK.
  task automatic run_duplicates();
    logic [31:0] errors_before [LINKS];
    int unsigned nacks_before  [LINKS];
    bit          sent;

    // Replays from the short time-out may still be on the cable
    for (int l = 0; l < LINKS; l++) begin
      partner_timeout[l] = REPLAY_TIMEOUT_RESET;
    end
    #600;
    read_counters();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      if (dut_retried[l][15:0] != 16'(partner_resent[l])) begin
        fail($sformatf("link %0d: RETRIED reads %0d, the neighbour received %0d frames sent again", l,
                       dut_retried[l][15:0], partner_resent[l]));
      end
    end
    errors_before = dut_rx_errors;
    nacks_before  = partner_nacks;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      inject[l] = INJ_RESEND;
    end
    do begin
      #20;
      sent = 1'b1;
      for (int l = 0; l < LINKS; l++) begin
        sent &= inject_done[l] != 0;
      end
    end while (!sent && $realtime < run_limit_ns);
    #600;

    read_counters();
    check_losses();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      if (inject_done[l] == 0) begin
        fail($sformatf("link %0d: acknowledged frames never sent again", l));
      end
      if (partner_nacks[l] != nacks_before[l]) begin
        fail($sformatf("link %0d: %0d NACKs answered frames sent again after their ACK", l,
                       partner_nacks[l] - nacks_before[l]));
      end
      if (dut_rx_errors[l][15:0] - errors_before[l][15:0] != 16'd3) begin
        fail($sformatf("link %0d: RX_ERRORS counted %0d of 3 duplicate frames", l,
                       dut_rx_errors[l][15:0] - errors_before[l][15:0]));
      end
    end

    // Sequence gap
    errors_before = dut_rx_errors;
    nacks_before  = partner_nacks;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      inject_done[l] = 0;
      inject[l]      = INJ_SKIP;
      plan(DIR_IN, l, 1, 2, l);
    end
    wait_traffic(3000.0);
    #600;
    read_counters();
    check_losses();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      if (inject_done[l] == 0) begin
        fail($sformatf("link %0d: no frame left out", l));
      end
      if (partner_nacks[l] - nacks_before[l] != 1) begin
        fail($sformatf("link %0d: %0d NACKs answered one sequence gap", l, partner_nacks[l] - nacks_before[l]));
      end
      if (dut_rx_errors[l][15:0] - errors_before[l][15:0] != 16'd1) begin
        fail($sformatf("link %0d: RX_ERRORS counted %0d frames for one sequence gap", l,
                       dut_rx_errors[l][15:0] - errors_before[l][15:0]));
      end
    end
    expect_links_up();
  endtask

  // ==========================================================================
  // Error injection
  // ==========================================================================

  task automatic run_errors();
    inject_t plan_inject [LINKS] = '{INJ_WORD0_FLIP, INJ_WORD0_LINE, INJ_TRAILER_LCF_FLIP,
                                     INJ_CTRL_FLIP, INJ_LANE_SLIP, INJ_LOSE_PERMIT,
                                     INJ_RX_WORD0_FLIP, INJ_RX_LOSE_PERMIT};

    // Links 3 and 5 carry host traffic alone and link 7 neighbour traffic
    // alone, so that their control fields travel in standalone blocks
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      partner_quiet_check[l] = (l != 6);
      if (l != 7) begin
        plan(DIR_OUT, l, 3, 16, l);
      end
      if (l != 3 && l != 5) begin
        plan(DIR_IN, l, 3, 16, l + 3);
      end
    end
    // Permission withheld at first, so that its update is the one lost
    partner_credit_target[5][4] = 0;
    plan(DIR_OUT, 5, 1, 4, 4);
    host_credit_target[7][2] = 0;
    plan(DIR_IN, 7, 1, 4, 2);
    bring_up();
    #600;

    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      inject_vc[l] = (l == 5) ? 4 : 2;
      inject[l]    = plan_inject[l];
    end
    #200;
    partner_credit_target[5][4] = 1;
    host_credit_target[7][2]    = 1;

    wait_traffic(8000.0);
    read_counters();
    check_losses();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      if (inject_done[l] == 0) begin
        fail($sformatf("link %0d: injection %s never happened", l, plan_inject[l].name()));
      end
    end
    foreach (dut_rx_errors[l]) begin
      if ((l == 0 || l == 1 || l == 4) && dut_rx_errors[l][15:0] == 0) begin
        fail($sformatf("link %0d: RX_ERRORS did not count the corrupted frame", l));
      end
    end
    if (dut_retried[6][15:0] == 0) begin
      fail("link 6: RETRIED did not count the frames sent again after a NACK");
    end
    expect_links_up();
    run_frame_faults();
    run_waiting_verdicts();
  endtask

  // Bad frames behind waiting ones. Write responses come 300 cycles late, so
  // that seven writes in flight per link fill the receive queues, and every
  // neighbour corrupts a payload bit of every eleventh frame that it sends.
  // Bad verdicts then land while good frames wait in other slots for their
  // grants, and every datagram must still be written once.
  task automatic run_waiting_verdicts();
    #600;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      slave_b_late[l] = 300;
      inject_done[l]  = 0;
      inject[l]       = INJ_PAYLOAD_FLIP;
      plan(DIR_IN, l, 2, SLOTS, (l + 5) % VCS);
    end
    wait_traffic(6000.0);
    #600;
    check_losses();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      inject[l]       = INJ_NONE;
      slave_b_late[l] = 0;
      if (inject_done[l] != PAYLOAD_FLIPS) begin
        fail($sformatf("link %0d: %0d of %0d frames corrupted behind waiting ones", l, inject_done[l],
                       PAYLOAD_FLIPS));
      end
    end
    expect_links_up();
  endtask

  // Every neighbour sends one frame whose START is lost, so its words reach
  // the DUT as a run outside a frame, which counts once in RX_ERRORS and is
  // answered with exactly one NACK. Then every neighbour pauses inside and
  // after each frame of a message of 16, so that every receive-queue slot
  // holds a frame whose TERM arrives after the inbound grant. Each such grant
  // is answered NOT_READY and repeated, and every datagram arrives once, with
  // no NACK and no receive error.
  task automatic run_frame_faults();
    logic [31:0] errors_before [LINKS];
    int unsigned nacks_before  [LINKS];
    inject_t     faults [2] = '{INJ_START_LOST, INJ_FRAME_GAP};
    int unsigned expected [2] = '{1, 0};
    int          length   [2] = '{1, SLOTS};

    foreach (faults[f]) begin
      #600;
      read_rx_errors();
      errors_before = dut_rx_errors;
      nacks_before  = partner_nacks;
      /* verilator unroll_disable */
      for (int l = 0; l < LINKS; l++) begin
        inject_done[l] = 0;
        inject[l]      = faults[f];
        plan(DIR_IN, l, 1, length[f], l + f);
      end
      wait_traffic(3000.0);
      #600;
      read_rx_errors();
      check_losses();
      /* verilator unroll_disable */
      for (int l = 0; l < LINKS; l++) begin
        inject[l] = INJ_NONE;
        if (inject_done[l] != length[f]) begin
          fail($sformatf("link %0d: %s in %0d frames, expected %0d", l, faults[f].name(),
                         inject_done[l], length[f]));
        end
        if (partner_nacks[l] - nacks_before[l] != expected[f]) begin
          fail($sformatf("link %0d: %0d NACKs after %s, expected %0d", l,
                         partner_nacks[l] - nacks_before[l], faults[f].name(), expected[f]));
        end
        if (dut_rx_errors[l][15:0] - errors_before[l][15:0] != 16'(expected[f])) begin
          fail($sformatf("link %0d: RX_ERRORS counted %0d frames after %s, expected %0d", l,
                         dut_rx_errors[l][15:0] - errors_before[l][15:0], faults[f].name(), expected[f]));
        end
      end
    end
    expect_links_up();
  endtask

  // ==========================================================================
  // Credits and permission
  // ==========================================================================

  task automatic run_credits();
    logic [31:0] data;

    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      /* verilator unroll_disable */
      for (int v = 0; v < VCS; v++) begin
        host_credit_target[l][v] = 1;
      end
    end

    // Link 0: one VC's credit withheld while the others flow
    host_credit_target[0][5] = 0;
    plan(DIR_IN, 0, 5, 6, 1);
    // Link 1: VC 3's credit only after a VC 0 message has arrived
    host_credit_target[1][3] = 0;
    in_plan[1][3].push_back(5);
    in_plan[1][0].push_back(5);
    // Link 2: the neighbour withholds one VC while the others flow, and the
    // host writes a datagram of it anyway, which waits in a staging buffer
    // while the other VCs pass it
    partner_credit_target[2][6] = 0;
    plan(DIR_OUT, 2, 4, 6, 4);
    out_plan[2][6].push_front(1);
    // Link 3: the neighbour gives VC 3 only after a VC 0 message
    partner_credit_target[3][3] = 0;
    out_plan[3][3].push_back(7);
    out_plan[3][0].push_back(7);
    // Link 4: 16 datagrams queued at the neighbour, credit late
    host_credit_target[4][1] = 0;
    in_plan[4][1].push_back(16);
    // Link 5: a message shorter than its credit, and one longer
    host_credit_count[5][1].push_back(8);
    in_plan[5][1].push_back(3);
    host_credit_count[5][2].push_back(4);
    in_plan[5][2].push_back(6);
    // Link 6: two credits posted on VC 0, then a third
    host_credit_target[6][0] = 2;
    // Links 6 and 7: plain traffic beside
    plan(DIR_OUT, 6, 2, 8, 1);
    plan(DIR_IN, 7, 2, 8, 1);
    // Link 7: a datagram written before the link is up waits for permission
    // in one staging buffer, while single datagrams of another VC pass it
    // one at a time on an otherwise idle link
    partner_credit_target[7][5] = 0;
    out_plan[7][5].push_back(1);
    host_beyond_space[7][5] = 1;
    repeat (3) out_plan[7][2].push_back(1);
    // Link 5: the neighbour posts one credit per VC and no more, so the
    // second message of every VC waits until it posts again. The messages
    // start once the link is up, since the host paces each VC by the
    // delivery of its messages of the current epoch.
    /* verilator unroll_disable */
    for (int v = 0; v < VCS; v++) begin
      partner_credit_target[5][v] = 1;
    end

    bring_up();
    fork
      while (partner_credit_target[2][6] == 0) begin
        @(posedge core_clk);
        if (dma_tx_space[SPACE_W * (VCS * 2 + 6) +: SPACE_W] != '0) begin
          fail("link 2 vc 6: dma_tx_space not zero while the neighbour gives no permission");
        end
      end
    join_none
    apb_write(REG_IRQ_ENABLE, 32'h0001_0020);
    /* verilator unroll_disable */
    for (int v = 0; v < VCS; v++) begin
      partner_credit_target[5][v] = 0;
    end
    wait_flowing(1);
    host_beyond_space[2][6] = 1;
    /* verilator unroll_disable */
    for (int v = 0; v < VCS; v++) begin
      out_plan[5][v].push_back(1);
      out_plan[5][v].push_back(1);
    end
    wait (in_vc_messages[1][0] == 1 && out_vc_messages[3][0] == 1);
    host_credit_target[1][3]    = 1;
    partner_credit_target[3][3] = 1;

    #1200;
    if (in_vc_messages[0][5] != 0 || in_vc_messages[4][1] != 0 || out_vc_messages[2][6] != 0
        || out_vc_messages[7][5] != 0) begin
      fail("a message went through before its credit was posted");
    end
    /* verilator unroll_disable */
    for (int v = 0; v < VCS; v++) begin
      if (out_vc_messages[5][v] != 1) begin
        fail($sformatf("link 5 vc %0d: %0d messages went through on one credit", v, out_vc_messages[5][v]));
      end
      partner_credit_target[5][v] = 1;
    end
    if (out_vc_messages[2][4] == 0 || out_vc_messages[2][5] == 0 || out_vc_messages[2][7] == 0
        || out_vc_messages[7][2] < 2) begin
      fail("a datagram waiting for permission held up the other VCs");
    end
    if (credits[6][0].size() != 2) begin
      fail("link 6 vc 0 does not hold two credits");
    end
    host_bad.push_back('{address: credit_window(6, 0), length: 8'd0, size: 3'd6, burst: 2'b01,
                         strobe: 64'hFF, response: 2'b10});
    host_credit_target[0][5]    = 1;
    host_credit_target[4][1]    = 1;
    partner_credit_target[2][6] = 1;
    partner_credit_target[7][5] = 1;

    wait_traffic(6000.0);
    read_counters();
    check_losses();
    if (host_refused != 1) begin
      fail($sformatf("%0d writes refused, expected the third credit only", host_refused));
    end
    expect_irq(16, 1'b1);
    expect_irq(5, 1'b1);
    if (!apb_irq) begin
      fail("apb_irq low with IRQ_STATUS[16] and [5] set and enabled");
    end
    if (dut_dropped[5][15:0] != in_discarded[5]) begin
      fail($sformatf("link 5: DROPPED reads %0d, %0d datagrams were beyond their credit",
                     dut_dropped[5][15:0], in_discarded[5]));
    end
    if (in_discarded[5] != 2) begin
      fail($sformatf("link 5: %0d datagrams beyond their credit, expected 2", in_discarded[5]));
    end
  endtask

  // ==========================================================================
  // AXI: long bursts, stalls, refused writes, one direction idle
  // ==========================================================================

  task automatic run_axi();
    bad_write_t bad [$];

    /* verilator unroll_disable */
    for (int l = 0; l < 6; l++) begin
      host_burst[l] = (l == 4) ? 16 : 4;
      plan(DIR_OUT, l, 2, 16, l);
      plan(DIR_IN, l, 2, 16, l + 2);
    end
    plan(DIR_OUT, 6, 4, 11, 0);
    plan(DIR_IN, 7, 4, 11, 0);
    slave_aw_stall_percent = 10;
    slave_w_stall_percent  = 15;
    host_b_stall_percent   = 30;

    // The memory answers links 1 and 7 late, so that responses of other links
    // overtake theirs while their notifications wait
    slave_b_late[1] = 40;
    slave_b_late[7] = 24;

    // Clear strobes in the first burst of three links: on the second beat of
    // its first datagram, on the second beat of its third datagram, and on
    // the first beat of its second datagram while the first is on the half-bus
    host_strobe_fault[0].push_back('{datagram: 0, beat: 1});
    host_strobe_fault[2].push_back('{datagram: 2, beat: 1});
    host_strobe_fault[4].push_back('{datagram: 1, beat: 0});

    // Writes that must be consumed and answered with SLVERR
    bad.push_back('{address: datagram_window(0, 1, 0, 1'b1) | (40'h1 << 39), length: 8'd1,
                    size: 3'd6, burst: 2'b01, strobe: '1, response: 2'b10});
    bad.push_back('{address: datagram_window(1, 1, 0, 1'b1), length: 8'd1, size: 3'd5,
                    burst: 2'b01, strobe: '1, response: 2'b10});
    bad.push_back('{address: datagram_window(2, 1, 0, 1'b1), length: 8'd1, size: 3'd6,
                    burst: 2'b00, strobe: '1, response: 2'b10});
    bad.push_back('{address: datagram_window(3, 1, 0, 1'b1), length: 8'd2, size: 3'd6,
                    burst: 2'b01, strobe: '1, response: 2'b10});
    bad.push_back('{address: datagram_window(4, 1, 15, 1'b1), length: 8'd3, size: 3'd6,
                    burst: 2'b01, strobe: '1, response: 2'b10});
    bad.push_back('{address: datagram_window(5, 1, 0, 1'b1), length: 8'd1, size: 3'd6,
                    burst: 2'b01, strobe: ~64'h1, response: 2'b10});
    bad.push_back('{address: datagram_window(6, 1, 0, 1'b1) | 40'h40, length: 8'd1, size: 3'd6,
                    burst: 2'b01, strobe: '1, response: 2'b10});
    bad.push_back('{address: credit_window(0, 7), length: 8'd1, size: 3'd6, burst: 2'b01,
                    strobe: 64'hFF, response: 2'b10});
    bad.push_back('{address: credit_window(1, 7), length: 8'd0, size: 3'd6, burst: 2'b01,
                    strobe: 64'hFF00, response: 2'b10});
    bad.push_back('{address: credit_window(2, 7) | 40'h8, length: 8'd0, size: 3'd6, burst: 2'b01,
                    strobe: 64'hFF, response: 2'b10});
    bad.push_back('{address: credit_window(3, 7) | 40'h1000, length: 8'd0, size: 3'd6, burst: 2'b01,
                    strobe: 64'hFF, response: 2'b10});
    bad.push_back('{address: credit_window(4, 7) | (40'h1 << 20), length: 8'd0, size: 3'd5,
                    burst: 2'b01, strobe: 64'hFF, response: 2'b10});

    bring_up();
    wait_flowing(2);
    foreach (bad[i]) begin
      host_bad.push_back(bad[i]);
    end

    wait_traffic(8000.0);
    read_counters();
    check_losses();
    if (host_refused != bad.size() + 3) begin
      fail($sformatf("%0d writes refused, expected %0d", host_refused, bad.size() + 3));
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      if (host_strobe_fault[l].size() != 0) begin
        fail($sformatf("link %0d: burst with a clear strobe never written", l));
      end
    end
    if (slave_b_overtaken == 0 || notify_behind_late == 0) begin
      fail($sformatf("%0d write responses overtaken and %0d notifications behind late responses",
                     slave_b_overtaken, notify_behind_late));
    end
    note($sformatf("%0d write responses overtaken, %0d notifications of links answered late",
                   slave_b_overtaken, notify_behind_late));
    expect_notify_aged();
    expect_irq(17, 1'b1);

    // Six bursts of 16 datagrams for link 3 written at once, regardless of
    // dma_tx_space, so that more than 64 wait behind the partition while the
    // write data channel stalls
    slave_aw_stall_percent = 0;
    slave_w_stall_percent  = 0;
    host_b_stall_percent   = 0;
    host_burst[3]          = 16;
    /* verilator unroll_disable */
    for (int v = 0; v < 6; v++) begin
      out_plan[3][v].push_back(16);
      host_beyond_space[3][v] = 1;
    end
    wait_traffic(4000.0);
    check_losses();

    // A message's last datagram discarded for a clear strobe and written
    // again at once, beyond dma_tx_space. The datagram written again is sent
    // three cycles after the discard leaves the VC's count, which is as close
    // as one staging buffer per half allows.
    host_burst[5] = 1;
    host_strobe_fault[5].push_back('{datagram: 0, beat: 1});
    out_plan[5][6].push_back(1);
    out_plan[5][6].push_back(1);
    host_beyond_space[5][6] = 1;
    wait_traffic(2000.0);
    check_losses();

    // Notifications age while the halves stay ready. The memory refuses
    // every fifth write data beat, which keeps the channel below the halves'
    // rate, so datagrams wait in every assembly buffer, and link 3's short
    // messages stage a notification every few dozen cycles. Only the age
    // limit then ends a notification's wait, and four in five of its cycles
    // have room in the output buffers.
    slave_b_late[1]      = 0;
    slave_b_late[7]      = 0;
    slave_w_refuse_every = 5;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      if (l == 3) begin
        plan(DIR_IN, l, 12, 2, 0);
      end else begin
        plan(DIR_IN, l, 3, 16, l + 4);
      end
    end
    wait_traffic(4000.0);
    #300;
    check_losses();
    slave_w_refuse_every = 0;
    if (notify_aged_ready == 0) begin
      fail($sformatf("no notification was held %0d cycles with room in the output buffers for three quarters of them, so the age limit went untimed",
                     u_host.NOTIFY_AGE));
    end
  endtask

  // ==========================================================================
  // Pacing: one half alone, then every datagram on dma_tx_space alone
  // ==========================================================================

  // The replay budget leaves the host 60 cycles from a slot freeing to a full
  // staging buffer, AXI slave and half-bus included. A datagram written within
  // dma_tx_space never waits for permission, so no datagram beat may wait
  // longer than that for WREADY.
  localparam int  W_STALL_BOUND = 60;
  localparam real RATE_BOUND    = 19.0;

  // Deskew search wait at the design's lane buffer depth of 18
  localparam int  SEARCH_WAIT   = 26;
  localparam int  SKEW_LINK     = 6;

  task automatic run_pacing();
    real         worst;
    real         value;
    int unsigned exact;

    // Link 6 runs at the largest skew that the search aligns, lane 1 late
    cable_to_dut_cycles[SKEW_LINK][1] = CABLE_TO_DUT;
    cable_to_dut_cycles[SKEW_LINK][0] = CABLE_TO_DUT - SEARCH_WAIT;

    // No traffic comes back, so the host posts no credits and the write data
    // channel carries datagram beats alone
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      partner_quiet_check[l] = 1'b1;
      /* verilator unroll_disable */
      for (int v = 0; v < VCS; v++) begin
        host_credit_target[l][v] = 0;
        if (v >= VCS / 2) begin
          partner_credit_target[l][v] = 1;
        end
      end
    end

    // West half alone: its four links at line rate on VCs 0 to 3
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS / 2; l++) begin
      plan(DIR_OUT, l, 4, PAYLOAD_WORDS, 0);
    end
    bring_up();
    wait_traffic(4000.0);
    worst = 0.0;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS / 2; l++) begin
      value = datagram_cycles(DIR_OUT, l);
      note($sformatf("link %0d, west half alone: %0.2f cycles per datagram", l, value));
      worst = (value > worst) ? value : worst;
    end
    if (worst > RATE_BOUND) begin
      fail($sformatf("west half alone: %0.2f cycles per datagram, bound %0.1f", worst, RATE_BOUND));
    end
    figure("west_alone_datagram_cycles", worst);
    figure_count("west_alone_w_stall_cycles", host_w_stall_max);

    // Every datagram on dma_tx_space alone. The neighbour keeps one credit
    // posted on VCs 4 to 7, so each message's last datagram uses up its VC's
    // permission, and single-datagram messages follow one another at once.
    host_space_only = 1'b1;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      repeat (6) begin
        out_plan[l][4].push_back(1);
        out_plan[l][5].push_back(1);
      end
      repeat (3) out_plan[l][6].push_back(3);
      repeat (2) out_plan[l][7].push_back(5);
    end
    wait_traffic(8000.0);
    read_counters();
    check_losses();
    if (host_unpermitted != 0) begin
      fail($sformatf("%0d datagrams written on dma_tx_space before their credit was posted",
                     host_unpermitted));
    end
    if (host_w_stall_max > W_STALL_BOUND) begin
      fail($sformatf("a datagram beat waited %0d cycles for WREADY, bound %0d", host_w_stall_max,
                     W_STALL_BOUND));
    end
    exact = 0;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      exact += space_exact_cycles[l];
      if (dut_rx_errors[l][15:0] != 0 || dut_retried[l][15:0] != 0 || partner_rx_errors[l] != 0) begin
        fail($sformatf("link %0d: %0d frames dropped and %0d sent again by the DUT, %0d dropped by the neighbour",
                       l, dut_rx_errors[l][15:0], dut_retried[l][15:0], partner_rx_errors[l]));
      end
    end
    if (lane_skew_ns[SKEW_LINK] < real'(SEARCH_WAIT) - 1.0) begin
      fail($sformatf("link %0d: lane skew %0.2f ns, expected near %0d", SKEW_LINK,
                     lane_skew_ns[SKEW_LINK], SEARCH_WAIT));
    end
    figure_count("w_stall_cycles", host_w_stall_max);
    figure_count("unpermitted_datagrams", host_unpermitted);
    figure_count("space_exact_cycles", exact);
    figure("skew_link_lane_skew_ns", lane_skew_ns[SKEW_LINK]);
    expect_links_up();
  endtask

  // ==========================================================================
  // Marker pairs after coming up and after a flush
  // ==========================================================================

  // The DUT sends a marker pair when it comes up and after a flush, ahead of
  // any other pair. With short cables, the INIT_ACK that brings it up, and
  // the INIT of a neighbour reset as soon as a marker pair arrives, reach the
  // DUT a few dozen cycles after its previous marker pair, so both markers
  // are due early and must be held. Every run checks the spacing of MARKER
  // blocks at the DUT's transmit pins.
  task automatic run_markers();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      cable_from_dut_cycles[l]  = 3 + 2 * l;
      cable_to_dut_cycles[l][0] = 3 + l;
      cable_to_dut_cycles[l][1] = 4 + l;
      partner_quiet_check[l]    = 1'b1;
    end
    bring_up();
    wait_links_up(3000.0);
    #300;

    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      partner_reset_at_marker[l] = 1'b1;
    end
    #600;
    wait_links_up(3000.0);
    #300;

    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      plan(DIR_OUT, l, 2, 4, l);
      plan(DIR_IN, l, 2, 4, l + 2);
    end
    wait_traffic(3000.0);
    read_counters();
    check_losses();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      if (partner_reset_at_marker[l]) begin
        fail($sformatf("link %0d: the neighbour saw no marker pair to reset on", l));
      end
      if (marker_pin_gap_min[l] > 1.0e8) begin
        fail($sformatf("link %0d: no two marker pairs seen at the DUT's transmit pins", l));
      end
    end
    expect_links_up();
  endtask

  // Every neighbour is up, within a time limit
  task automatic wait_links_up(real limit_ns);
    real start;
    bit  all_up;
    start = $realtime;
    do begin
      #20;
      all_up = 1'b1;
      for (int l = 0; l < LINKS; l++) begin
        all_up &= partner_up[l];
      end
    end while (!all_up && $realtime - start < limit_ns);
    if (!all_up) begin
      fail($sformatf("neighbours not up within %0.0f ns", limit_ns));
    end
  endtask

  // The memory slave times every notification's wait, but the bound only
  // matters once a notification has been held back past the age limit, which
  // takes memory stalls
  function automatic void expect_notify_aged();
    if (notify_aged == 0) begin
      fail($sformatf("no notification reached the pins %0d cycles after it was staged, so the wait bound went unchecked",
                     u_host.NOTIFY_AGE));
    end
  endfunction

  // Notification waits, bounded at the pins by the host's memory slave
  function automatic void notify_summary();
    note($sformatf("notifications: %0d timed, %0d untimed, %0d at the pins %0d cycles or more after staging (%0d of them with room in three quarters), longest wait %0d cycles with room in the output buffers, %0d in all",
                   notify_timed, notify_untimed, notify_aged, u_host.NOTIFY_AGE, notify_aged_ready,
                   notify_wait_max, notify_wait_wall_max));
  endfunction

  // Extremes of the DUT's block stream, for the margins of its checks
  function automatic void stream_summary();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      note($sformatf("link %0d: marker gap %0.1f cycles %0d pairs (%0.1f cycles at least at the pins), refresh gap %0.1f to %0.1f cycles, idle ACK %0.1f cycles",
                     l, marker_gap_max_cycles[l], marker_gap_max_pairs[l], marker_pin_gap_min[l],
                     refresh_gap_min_cycles[l], refresh_gap_max_cycles[l], idle_ack_max_cycles[l]));
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    run_limit_ns = 16000.0;
    set_defaults();
    note($sformatf("run %s, core period %0.4f ns", test, period_ns));

    case (test)
      "workload":      run_workload();
      "latency":       run_latency();
      "core_reset":    run_core_reset();
      "apb":           run_apb();
      "phy_reset":     run_phy_reset();
      "partner_reset": run_partner_reset();
      "errors":        run_errors();
      "credits":       run_credits();
      "replay":        run_replay();
      "axi":           run_axi();
      "pacing":        run_pacing();
      "markers":       run_markers();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    stream_summary();
    notify_summary();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(run_limit_ns);
    fail("watchdog: the run did not finish");
    show_state();
    $display("BENCH FAIL");
    $finish;
  end

endmodule
