// ============================================================================
// tne_tb_loop.sv : two neighbour models back to back, no DUT
// ============================================================================

`timescale 1ns / 1fs

module tne_tb_loop;

  import tne_model::*;
  import tne_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic lane_clk [4];
  real  lane_half [4];
  real  lane_ppm [4] = '{-200.0, 200.0, 70.0, -130.0};

  always #0.5 core_clk = ~core_clk;

  for (genvar i = 0; i < 4; i++) begin : g_clk
    initial begin
      lane_clk[i]  = 1'b0;
      lane_half[i] = 0.5 / (1.0 + lane_ppm[i] * 1.0e-6);
      #(0.13 * i);
      forever #(lane_half[i]) lane_clk[i] = ~lane_clk[i];
    end
  end

  // ==========================================================================
  // Models
  // ==========================================================================

  logic        rst_a_n = 1'b0;
  logic        rst_b_n = 1'b0;
  logic [31:0] a_data [2];
  logic [31:0] b_data [2];

  tne_tb_partner #(.LINK(0), .LOOPBACK(1'b1), .PEER(1)) u_a (
    .core_clk (core_clk),
    .rst_n    (rst_a_n),
    .tx_clk0  (lane_clk[0]),
    .tx_clk1  (lane_clk[1]),
    .tx_data0 (a_data[0]),
    .tx_data1 (a_data[1]),
    .rx_clk0  (lane_clk[2]),
    .rx_clk1  (lane_clk[3]),
    .rx_data0 (b_data[0]),
    .rx_data1 (b_data[1])
  );

  tne_tb_partner #(.LINK(1), .LOOPBACK(1'b1), .PEER(0)) u_b (
    .core_clk (core_clk),
    .rst_n    (rst_b_n),
    .tx_clk0  (lane_clk[2]),
    .tx_clk1  (lane_clk[3]),
    .tx_data0 (b_data[0]),
    .tx_data1 (b_data[1]),
    .rx_clk0  (lane_clk[0]),
    .rx_clk1  (lane_clk[1]),
    .rx_data0 (a_data[0]),
    .rx_data1 (a_data[1])
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  string test;

  function automatic real rate(int link);
    int  count;
    real first;
    real last;
    count = arrive_ns[DIR_OUT][link].size();
    if (count < 40) begin
      return 99.0;
    end
    first = arrive_ns[DIR_OUT][link][8];
    last  = arrive_ns[DIR_OUT][link][count - 1];
    return (last - first) / real'(count - 9);
  endfunction

  task automatic wait_delivered(int total, int limit_ns);
    int waited;
    waited = 0;
    while ((out_delivered[0] + out_delivered[1] < total) && waited < limit_ns) begin
      #10;
      waited += 10;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "clean";
    end

    for (int l = 0; l < 2; l++) begin
      cable_to_dut_cycles[l][0] = (l == 0) ? 79 : 101;
      cable_to_dut_cycles[l][1] = (l == 0) ? 101 : 79;
      cable_from_dut_cycles[l]  = 0;
      partner_timeout[l]        = REPLAY_TIMEOUT_RESET;
      partner_quiet_check[l]    = (test == "clean");
      for (int v = 0; v < VCS; v++) begin
        partner_credit_target[l][v] = 2;
        repeat (2) in_plan[l][v].push_back(8);
      end
    end

    #20;
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;

    wait (partner_up[0] && partner_up[1]);
    note("both models up");

    case (test)
      "slip": begin
        #300;
        inject[0] = INJ_LANE_SLIP;
      end
      "flip": begin
        #300;
        inject[0] = INJ_WORD0_FLIP;
        #400;
        inject_done[0] = 0;
        inject[0] = INJ_TRAILER_LCF_FLIP;
        #400;
        inject_done[1] = 0;
        inject[1] = INJ_WORD0_LINE;
      end
      "reset": begin
        #600;
        rst_b_n = 1'b0;
        #10;
        rst_b_n = 1'b1;
      end
      default: begin
      end
    endcase

    wait_delivered(2 * VCS * 16, 20000);

    for (int l = 0; l < 2; l++) begin
      int lost;
      int missing;
      expect_left(DIR_IN, l, lost, missing);
      note($sformatf("link %0d to %0d: delivered %0d, skipped %0d, lost %0d, missing %0d, %0.2f ns per datagram, retried %0d, dropped %0d, rx errors %0d",
                     l, 1 - l, out_delivered[1 - l], in_skipped[l], lost, missing, rate(1 - l),
                     partner_retried[l], partner_dropped[l], partner_rx_errors[1 - l]));
      if (missing != 0) begin
        fail($sformatf("link %0d: %0d datagrams not delivered", l, missing));
      end
      if (lost + in_skipped[l] > partner_dropped[l]) begin
        fail($sformatf("link %0d: %0d datagrams lost, but only %0d dropped", l,
                       lost + in_skipped[l], partner_dropped[l]));
      end
    end
    $display("FIGURE lane_skew_ns %0.2f", lane_skew_max_ns);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #40000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
