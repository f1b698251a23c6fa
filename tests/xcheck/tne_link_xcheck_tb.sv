// ============================================================================
// tne_link_xcheck_tb.sv : four-state reset check of the link partition
// ============================================================================

`timescale 1ns/1fs

module tne_link_xcheck_tb;
  import tne_pkg::*;

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Checking starts after the fourth edge of every clock in reset
  localparam real RESET_NS = 48.0;
  localparam real CHECK_NS = 4.2;
  localparam real END_NS   = 1548.0;

  localparam int OUTPUTS = 18;

  // ==========================================================================
  // PHY mode
  // ==========================================================================
  // Loop mode returns the transmit lanes to the receive lanes, so the
  // partition locks, aligns and meets its own INIT. An unknown transmit bit
  // is returned as zero because a PHY never delivers an unknown bit.
  string phy_mode;
  bit    loop;

  initial begin
    if (!$value$plusargs("phy=%s", phy_mode)) begin
      phy_mode = "zero";
    end
    loop = (phy_mode == "loop");
    $display("note: tne_link, PHY receive data %s, resets held %0.1f ns, checked from %0.1f ns to %0.1f ns",
             phy_mode, RESET_NS, CHECK_NS, END_NS);
    $display("note: ib_ann_vc, ib_ann_index and ib_ann_last are checked only with ib_announce");
    $display("note: ib_data is not checked, since rows carry datagram payload");
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk    = 1'b0;
  logic tx_clk      = 1'b0;
  logic free_clk0   = 1'b0;
  logic free_clk1   = 1'b0;
  logic looped_clk0 = 1'b0;
  logic looped_clk1 = 1'b0;
  logic rx0_clk;
  logic rx1_clk;

  // Resets start unknown and fall shortly after, so that every reset
  // synchronizer sees an asserting edge as at power-up.
  logic core_rst_n;
  logic rx0_rst_n;
  logic rx1_rst_n;
  logic tx_rst_n;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #0.5 tx_clk = ~tx_clk;
  end

  // Free lane clocks run 200 ppm either side of the core clock. In loop
  // mode a lane clock is the transmit clock delayed, as a PHY recovers it.
  initial begin
    #0.13;
    forever #0.4999 free_clk0 = ~free_clk0;
  end

  initial begin
    #0.29;
    forever #0.5001 free_clk1 = ~free_clk1;
  end

  always @(tx_clk) begin
    looped_clk0 <= #0.23 tx_clk;
    looped_clk1 <= #0.41 tx_clk;
  end

  assign rx0_clk = loop ? looped_clk0 : free_clk0;
  assign rx1_clk = loop ? looped_clk1 : free_clk1;

  initial begin
    #0.01;
    core_rst_n = 1'b0;
    rx0_rst_n  = 1'b0;
    rx1_rst_n  = 1'b0;
    tx_rst_n   = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    #0.3;
    tx_rst_n = 1'b1;
    #0.3;
    rx0_rst_n = 1'b1;
    #0.3;
    rx1_rst_n = 1'b1;
  end

  // ==========================================================================
  // PHY receive data
  // ==========================================================================
  logic [PHY_W-1:0]            rx0_data = '0;
  logic [PHY_W-1:0]            rx1_data = '0;
  logic [PHY_W-1:0]            tx0_data;
  logic [PHY_W-1:0]            tx1_data;
  logic [LINK_SCAN_CHAINS-1:0] scan_out;

  function automatic logic [PHY_W-1:0] known(input logic [PHY_W-1:0] value);
    logic [PHY_W-1:0] result;
    for (int i = 0; i < PHY_W; i++) begin
      result[i] = (value[i] === 1'b1);
    end
    return result;
  endfunction

  always @(posedge rx0_clk) begin
    rx0_data <= loop ? known(tx0_data) : '0;
  end

  always @(posedge rx1_clk) begin
    rx1_data <= loop ? known(tx1_data) : '0;
  end

  // ==========================================================================
  // Partition
  // ==========================================================================
  logic               ob_credit;
  logic               ib_announce;
  logic [2:0]         ib_ann_vc;
  logic [3:0]         ib_ann_index;
  logic               ib_ann_last;
  logic               ib_valid;
  logic [1:0]         ib_status;
  logic [ROW_W-1:0]   ib_data;
  logic [4*VCS-1:0]   sts_tx_space;
  logic               sts_link_up;
  logic [1:0]         sts_lane_lock;
  logic               sts_aligned;
  logic               sts_ev_dropped;
  logic               sts_ev_retried;
  logic               sts_ev_rx_error;
  logic               sts_ev_init;

  tne_link dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .phy_rx0_clk        (rx0_clk),
    .phy_rx0_rst_n      (rx0_rst_n),
    .phy_rx0_data       (rx0_data),
    .phy_rx1_clk        (rx1_clk),
    .phy_rx1_rst_n      (rx1_rst_n),
    .phy_rx1_data       (rx1_data),
    .phy_tx_clk         (tx_clk),
    .phy_tx_rst_n       (tx_rst_n),
    .phy_tx0_data       (tx0_data),
    .phy_tx1_data       (tx1_data),
    .ob_valid           (1'b0),
    .ob_sop             (1'b0),
    .ob_data            ({ROW_W{1'b0}}),
    .ob_vc              (3'd0),
    .ob_index           (4'd0),
    .ob_last            (1'b0),
    .ob_credit          (ob_credit),
    .ib_announce        (ib_announce),
    .ib_ann_vc          (ib_ann_vc),
    .ib_ann_index       (ib_ann_index),
    .ib_ann_last        (ib_ann_last),
    .ib_grant           (1'b0),
    .ib_valid           (ib_valid),
    .ib_status          (ib_status),
    .ib_data            (ib_data),
    .cfg_permit         (1'b0),
    .cfg_permit_vc      (3'd0),
    .cfg_replay_timeout (16'(REPLAY_TIMEOUT_RESET)),
    .sts_tx_space       (sts_tx_space),
    .sts_link_up        (sts_link_up),
    .sts_lane_lock      (sts_lane_lock),
    .sts_aligned        (sts_aligned),
    .sts_ev_dropped     (sts_ev_dropped),
    .sts_ev_retried     (sts_ev_retried),
    .sts_ev_rx_error    (sts_ev_rx_error),
    .sts_ev_init        (sts_ev_init),
    .scan_en            (1'b0),
    .scan_in            ({LINK_SCAN_CHAINS{1'b0}}),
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
      sample(0, "ob_credit", 1, ob_credit);
      sample(1, "ib_announce", 1, ib_announce);
      sample_when(2, "ib_ann_vc", 3, ib_announce, ib_ann_vc);
      sample_when(3, "ib_ann_index", 4, ib_announce, ib_ann_index);
      sample_when(4, "ib_ann_last", 1, ib_announce, ib_ann_last);
      sample(5, "ib_valid", 1, ib_valid);
      sample(6, "ib_status", 2, ib_status);
      sample(7, "sts_tx_space", 4 * VCS, sts_tx_space);
      sample(8, "sts_link_up", 1, sts_link_up);
      sample(9, "sts_lane_lock", 2, sts_lane_lock);
      sample(10, "sts_aligned", 1, sts_aligned);
      sample(11, "sts_ev_dropped", 1, sts_ev_dropped);
      sample(12, "sts_ev_retried", 1, sts_ev_retried);
      sample(13, "sts_ev_rx_error", 1, sts_ev_rx_error);
      sample(14, "sts_ev_init", 1, sts_ev_init);
      sample(15, "scan_out", LINK_SCAN_CHAINS, scan_out);
    end
  end

  // transmit outputs
  always @(negedge tx_clk) begin
    if (checking) begin
      sample(16, "phy_tx0_data", PHY_W, tx0_data);
      sample(17, "phy_tx1_data", PHY_W, tx1_data);
    end
  end

  // ==========================================================================
  // Link progress
  // ==========================================================================
  logic [3:0] status_q = '0;

  always @(negedge core_clk) begin
    if (checking && ({sts_link_up, sts_aligned, sts_lane_lock} !== status_q)) begin
      status_q = {sts_link_up, sts_aligned, sts_lane_lock};
      $display("note: %10.3f ns  lane lock %b, aligned %b, link up %b", $realtime, sts_lane_lock, sts_aligned,
               sts_link_up);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  initial begin
    int checked;
    int failed;
    #(END_NS);
    checked = 0;
    failed  = 0;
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
      $display("XCHECK PASS tne_link phy=%s: %0d outputs known in %0d samples", phy_mode, checked, samples);
    end else begin
      $display("XCHECK FAIL tne_link phy=%s: %0d of %0d outputs unknown", phy_mode, failed, checked);
    end
    $finish;
  end

endmodule
