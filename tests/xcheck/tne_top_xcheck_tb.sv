// ============================================================================
// tne_top_xcheck_tb.sv : four-state reset check of the top level
// ============================================================================

`timescale 1ns/1fs

module tne_top_xcheck_tb;
  import tne_pkg::*;

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Checking starts after the fourth edge of every clock in reset
  localparam real RESET_NS = 200.0;
  localparam real CHECK_NS = 20.2;
  localparam real RUN_NS   = 1000.0;

  localparam int LANE_COUNT = LINKS * LANES;
  localparam int OUTPUTS    = 38;

  // ==========================================================================
  // PHY mode
  // ==========================================================================
  // Loop mode returns each link's transmit lanes to its receive lanes, so
  // every partition locks, aligns and meets its own INIT. An unknown
  // transmit bit is returned as zero because a PHY never delivers one.
  string phy_mode;
  bit    loop;

  initial begin
    if (!$value$plusargs("phy=%s", phy_mode)) begin
      phy_mode = "zero";
    end
    loop = (phy_mode == "loop");
    $display("note: tne_top, PHY receive data %s, resets held %0.1f ns, checked from %0.1f ns", phy_mode, RESET_NS,
             CHECK_NS);
    $display("note: m_axi_awaddr is checked only with m_axi_awvalid, m_axi_wdata only with m_axi_wvalid");
    $display("note: apb_prdata is checked only in the last cycle of a read, with apb_pready");
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic                  core_clk   = 1'b0;
  logic                  apb_clk    = 1'b0;
  logic [LINKS-1:0]      tx_clk     = '0;
  logic [LANE_COUNT-1:0] free_clk   = '0;
  logic [LANE_COUNT-1:0] looped_clk = '0;
  logic [LANE_COUNT-1:0] rx_clk;

  // Resets start unknown and fall shortly after, so that every reset
  // synchronizer sees an asserting edge as at power-up.
  logic                  core_rst_n;
  logic                  apb_rst_n;
  logic [LANE_COUNT-1:0] rx_rst_n;
  logic [LINKS-1:0]      tx_rst_n;

  always #0.5 core_clk = ~core_clk;
  always #2.5 apb_clk  = ~apb_clk;

  for (genvar link = 0; link < LINKS; link++) begin : g_tx_clock
    initial begin
      #(0.11 + 0.107 * link);
      forever #0.5 tx_clk[link] = ~tx_clk[link];
    end
  end

  // Free lane clocks run 200 ppm either side of the core clock. In loop
  // mode a lane clock is its link's transmit clock delayed, as a PHY
  // recovers it.
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_rx_clock
    initial begin
      #(0.05 + 0.061 * lane);
      forever #((lane % 2) ? 0.5001 : 0.4999) free_clk[lane] = ~free_clk[lane];
    end

    always @(tx_clk[lane / 2]) begin
      looped_clk[lane] <= #(0.2 + 0.013 * lane) tx_clk[lane / 2];
    end

    assign rx_clk[lane] = loop ? looped_clk[lane] : free_clk[lane];
  end

  initial begin
    #0.01;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    rx_rst_n   = '0;
    tx_rst_n   = '0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    #1.3;
    apb_rst_n = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      #0.3;
      tx_rst_n[link] = 1'b1;
      #0.3;
      rx_rst_n[2 * link] = 1'b1;
      #0.3;
      rx_rst_n[2 * link + 1] = 1'b1;
    end
  end

  // ==========================================================================
  // PHY receive data
  // ==========================================================================
  logic [LANE_COUNT-1:0][PHY_W-1:0] rx_data = '0;
  logic [LANE_COUNT-1:0][PHY_W-1:0] tx_data;

  function automatic logic [PHY_W-1:0] known(input logic [PHY_W-1:0] value);
    logic [PHY_W-1:0] result;
    for (int i = 0; i < PHY_W; i++) begin
      result[i] = (value[i] === 1'b1);
    end
    return result;
  endfunction

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_rx_data
    always @(posedge rx_clk[lane]) begin
      rx_data[lane] <= loop ? known(tx_data[lane]) : '0;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  logic                  apb_psel    = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite  = 1'b0;
  logic [APB_ADDR_W-1:0] apb_paddr   = '0;
  logic [APB_DATA_W-1:0] apb_pwdata  = '0;
  logic [APB_DATA_W-1:0] apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  apb_irq;
  int                    apb_stuck = 0;

  // After one access that never completes, the rest are skipped
  task automatic apb_access(input logic write, input logic [APB_ADDR_W-1:0] address,
                            input logic [APB_DATA_W-1:0] value);
    int waited;
    if (apb_stuck != 0) begin
      return;
    end
    @(posedge apb_clk);
    apb_psel   <= 1'b1;
    apb_pwrite <= write;
    apb_paddr  <= address;
    apb_pwdata <= value;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while ((apb_pready !== 1'b1) && (waited < 100));
    if (apb_pready !== 1'b1) begin
      apb_stuck++;
      $display("X %10.3f ns  APB access to 0x%03h did not complete in 100 cycles, apb_pready %b", $realtime,
               address, apb_pready);
    end else if (write) begin
      $display("note: %10.3f ns  APB write 0x%03h with 0x%08h, pslverr %b", $realtime, address, value, apb_pslverr);
    end else begin
      $display("note: %10.3f ns  APB read 0x%03h returned 0x%08h, pslverr %b", $realtime, address, apb_prdata,
               apb_pslverr);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ==========================================================================
  // Top level
  // ==========================================================================
  logic                           s_axi_awready;
  logic                           s_axi_wready;
  logic [AXI_ID_W-1:0]            s_axi_bid;
  logic [1:0]                     s_axi_bresp;
  logic                           s_axi_bvalid;
  logic [AXI_ID_W-1:0]            m_axi_awid;
  logic [AXI_ADDR_W-1:0]          m_axi_awaddr;
  logic [7:0]                     m_axi_awlen;
  logic [2:0]                     m_axi_awsize;
  logic [1:0]                     m_axi_awburst;
  logic                           m_axi_awvalid;
  logic [AXI_DATA_W-1:0]          m_axi_wdata;
  logic [AXI_DATA_W/8-1:0]        m_axi_wstrb;
  logic                           m_axi_wlast;
  logic                           m_axi_wvalid;
  logic                           m_axi_bready;
  logic [LINKS*VCS*SPACE_W-1:0]   dma_tx_space;
  logic [TOP_SCAN_CHAINS-1:0]     scan_out;

  tne_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .s_axi_awid         ({AXI_ID_W{1'b0}}),
    .s_axi_awaddr       ({AXI_ADDR_W{1'b0}}),
    .s_axi_awlen        (8'd0),
    .s_axi_awsize       (3'd0),
    .s_axi_awburst      (2'd0),
    .s_axi_awvalid      (1'b0),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        ({AXI_DATA_W{1'b0}}),
    .s_axi_wstrb        ({AXI_DATA_W/8{1'b0}}),
    .s_axi_wlast        (1'b0),
    .s_axi_wvalid       (1'b0),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bid          (s_axi_bid),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (1'b1),
    .m_axi_awid         (m_axi_awid),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (1'b1),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (1'b1),
    .m_axi_bid          ({AXI_ID_W{1'b0}}),
    .m_axi_bresp        (2'd0),
    .m_axi_bvalid       (1'b0),
    .m_axi_bready       (m_axi_bready),
    .dma_tx_space       (dma_tx_space),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .phy0_rx0_clk       (rx_clk[0]),
    .phy0_rx0_rst_n     (rx_rst_n[0]),
    .phy0_rx0_data      (rx_data[0]),
    .phy0_rx1_clk       (rx_clk[1]),
    .phy0_rx1_rst_n     (rx_rst_n[1]),
    .phy0_rx1_data      (rx_data[1]),
    .phy0_tx_clk        (tx_clk[0]),
    .phy0_tx_rst_n      (tx_rst_n[0]),
    .phy0_tx0_data      (tx_data[0]),
    .phy0_tx1_data      (tx_data[1]),
    .phy1_rx0_clk       (rx_clk[2]),
    .phy1_rx0_rst_n     (rx_rst_n[2]),
    .phy1_rx0_data      (rx_data[2]),
    .phy1_rx1_clk       (rx_clk[3]),
    .phy1_rx1_rst_n     (rx_rst_n[3]),
    .phy1_rx1_data      (rx_data[3]),
    .phy1_tx_clk        (tx_clk[1]),
    .phy1_tx_rst_n      (tx_rst_n[1]),
    .phy1_tx0_data      (tx_data[2]),
    .phy1_tx1_data      (tx_data[3]),
    .phy2_rx0_clk       (rx_clk[4]),
    .phy2_rx0_rst_n     (rx_rst_n[4]),
    .phy2_rx0_data      (rx_data[4]),
    .phy2_rx1_clk       (rx_clk[5]),
    .phy2_rx1_rst_n     (rx_rst_n[5]),
    .phy2_rx1_data      (rx_data[5]),
    .phy2_tx_clk        (tx_clk[2]),
    .phy2_tx_rst_n      (tx_rst_n[2]),
    .phy2_tx0_data      (tx_data[4]),
    .phy2_tx1_data      (tx_data[5]),
    .phy3_rx0_clk       (rx_clk[6]),
    .phy3_rx0_rst_n     (rx_rst_n[6]),
    .phy3_rx0_data      (rx_data[6]),
    .phy3_rx1_clk       (rx_clk[7]),
    .phy3_rx1_rst_n     (rx_rst_n[7]),
    .phy3_rx1_data      (rx_data[7]),
    .phy3_tx_clk        (tx_clk[3]),
    .phy3_tx_rst_n      (tx_rst_n[3]),
    .phy3_tx0_data      (tx_data[6]),
    .phy3_tx1_data      (tx_data[7]),
    .phy4_rx0_clk       (rx_clk[8]),
    .phy4_rx0_rst_n     (rx_rst_n[8]),
    .phy4_rx0_data      (rx_data[8]),
    .phy4_rx1_clk       (rx_clk[9]),
    .phy4_rx1_rst_n     (rx_rst_n[9]),
    .phy4_rx1_data      (rx_data[9]),
    .phy4_tx_clk        (tx_clk[4]),
    .phy4_tx_rst_n      (tx_rst_n[4]),
    .phy4_tx0_data      (tx_data[8]),
    .phy4_tx1_data      (tx_data[9]),
    .phy5_rx0_clk       (rx_clk[10]),
    .phy5_rx0_rst_n     (rx_rst_n[10]),
    .phy5_rx0_data      (rx_data[10]),
    .phy5_rx1_clk       (rx_clk[11]),
    .phy5_rx1_rst_n     (rx_rst_n[11]),
    .phy5_rx1_data      (rx_data[11]),
    .phy5_tx_clk        (tx_clk[5]),
    .phy5_tx_rst_n      (tx_rst_n[5]),
    .phy5_tx0_data      (tx_data[10]),
    .phy5_tx1_data      (tx_data[11]),
    .phy6_rx0_clk       (rx_clk[12]),
    .phy6_rx0_rst_n     (rx_rst_n[12]),
    .phy6_rx0_data      (rx_data[12]),
    .phy6_rx1_clk       (rx_clk[13]),
    .phy6_rx1_rst_n     (rx_rst_n[13]),
    .phy6_rx1_data      (rx_data[13]),
    .phy6_tx_clk        (tx_clk[6]),
    .phy6_tx_rst_n      (tx_rst_n[6]),
    .phy6_tx0_data      (tx_data[12]),
    .phy6_tx1_data      (tx_data[13]),
    .phy7_rx0_clk       (rx_clk[14]),
    .phy7_rx0_rst_n     (rx_rst_n[14]),
    .phy7_rx0_data      (rx_data[14]),
    .phy7_rx1_clk       (rx_clk[15]),
    .phy7_rx1_rst_n     (rx_rst_n[15]),
    .phy7_rx1_data      (rx_data[15]),
    .phy7_tx_clk        (tx_clk[7]),
    .phy7_tx_rst_n      (tx_rst_n[7]),
    .phy7_tx0_data      (tx_data[14]),
    .phy7_tx1_data      (tx_data[15]),
    .scan_en            (1'b0),
    .scan_in            ({TOP_SCAN_CHAINS{1'b0}}),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Unknown-value check
  // ==========================================================================
  string out_name  [OUTPUTS];
  int    out_fails [OUTPUTS];
  int    out_seen  [OUTPUTS];
  real   out_first [OUTPUTS];
  int    samples  = 0;
  bit    checking = 1'b0;

  initial begin
    for (int id = 0; id < OUTPUTS; id++) begin
      out_name[id]  = "";
      out_fails[id] = 0;
      out_seen[id]  = 0;
    end
    #(CHECK_NS);
    checking = 1'b1;
  end

  task automatic sample(input int id, input string name, input int width, input logic [511:0] value);
    int    unknown;
    string phase;
    out_name[id] = name;
    out_seen[id]++;
    samples++;
    if ((^value) !== 1'bx) begin
      return;
    end
    if (out_fails[id] == 0) begin
      unknown = 0;
      for (int i = 0; i < width; i++) begin
        if ((value[i] !== 1'b0) && (value[i] !== 1'b1)) begin
          unknown++;
        end
      end
      phase = ($realtime < RESET_NS) ? "reset held" : "after release";
      out_first[id] = $realtime;
      $display("X %10.3f ns  %-16s %0d of %0d bits unknown, %s, value %0h", $realtime, name, unknown, width, phase,
               value);
    end
    out_fails[id]++;
  endtask

  task automatic sample_when(input int id, input string name, input int width, input logic qualifier,
                             input logic [511:0] value);
    out_name[id] = name;
    if (qualifier === 1'b1) begin
      sample(id, name, width, value);
    end
  endtask

  // core outputs, sampled in mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      sample(0, "s_axi_awready", 1, s_axi_awready);
      sample(1, "s_axi_wready", 1, s_axi_wready);
      sample(2, "s_axi_bid", AXI_ID_W, s_axi_bid);
      sample(3, "s_axi_bresp", 2, s_axi_bresp);
      sample(4, "s_axi_bvalid", 1, s_axi_bvalid);
      sample(5, "m_axi_awid", AXI_ID_W, m_axi_awid);
      sample_when(6, "m_axi_awaddr", AXI_ADDR_W, m_axi_awvalid, m_axi_awaddr);
      sample(7, "m_axi_awlen", 8, m_axi_awlen);
      sample(8, "m_axi_awsize", 3, m_axi_awsize);
      sample(9, "m_axi_awburst", 2, m_axi_awburst);
      sample(10, "m_axi_awvalid", 1, m_axi_awvalid);
      sample_when(11, "m_axi_wdata", AXI_DATA_W, m_axi_wvalid, m_axi_wdata);
      sample(12, "m_axi_wstrb", AXI_DATA_W / 8, m_axi_wstrb);
      sample(13, "m_axi_wlast", 1, m_axi_wlast);
      sample(14, "m_axi_wvalid", 1, m_axi_wvalid);
      sample(15, "m_axi_bready", 1, m_axi_bready);
      sample(16, "dma_tx_space", LINKS * VCS * SPACE_W, dma_tx_space);
      sample(17, "scan_out", TOP_SCAN_CHAINS, scan_out);
    end
  end

  // APB outputs
  always @(negedge apb_clk) begin
    if (checking) begin
      sample(18, "apb_pready", 1, apb_pready);
      sample(19, "apb_pslverr", 1, apb_pslverr);
      sample(20, "apb_irq", 1, apb_irq);
      sample_when(21, "apb_prdata", APB_DATA_W, apb_psel && apb_penable && !apb_pwrite && apb_pready, apb_prdata);
    end
  end

  // transmit outputs
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_tx_check
    always @(negedge tx_clk[lane / 2]) begin
      if (checking) begin
        sample(22 + lane, $sformatf("phy%0d_tx%0d_data", lane / 2, lane % 2), PHY_W, tx_data[lane]);
      end
    end
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================
  // One access soon after release, then the status of every link at the end
  initial begin
    #(RESET_NS + 20.0);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h014, 32'h0007_FFFF);
    apb_access(1'b0, 12'h010, '0);
    #(RUN_NS);
    for (int link = 0; link < LINKS; link++) begin
      apb_access(1'b0, 12'h020 + 12'(4 * link), '0);
    end
    apb_access(1'b0, 12'h010, '0);
    repeat (4) @(posedge apb_clk);
    verdict();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  task automatic verdict();
    int checked;
    int failed;
    checked = 0;
    failed  = apb_stuck;
    for (int id = 0; id < OUTPUTS; id++) begin
      checked++;
      if (out_name[id] == "") begin
        failed++;
        $display("X summary: output %0d was never sampled", id);
      end else if (out_fails[id] != 0) begin
        failed++;
        $display("X summary: %-16s unknown in %0d of %0d samples, first at %0.3f ns", out_name[id], out_fails[id],
                 out_seen[id], out_first[id]);
      end else if (out_seen[id] == 0) begin
        $display("note: %s was never qualified, so it went unchecked", out_name[id]);
      end
    end
    if (failed == 0) begin
      $display("XCHECK PASS tne_top phy=%s: %0d outputs known in %0d samples to %0.1f ns", phy_mode, checked,
               samples, $realtime);
    end else if (apb_stuck != 0) begin
      $display("XCHECK FAIL tne_top phy=%s: %0d of %0d outputs unknown, an APB access stuck", phy_mode,
               failed - apb_stuck, checked);
    end else begin
      $display("XCHECK FAIL tne_top phy=%s: %0d of %0d outputs unknown", phy_mode, failed, checked);
    end
    $finish;
  endtask

endmodule
