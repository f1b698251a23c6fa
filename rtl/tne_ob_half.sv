// ============================================================================
// tne_ob_half.sv : outbound staging buffer and sender of one half
// ============================================================================

module tne_ob_half
  import tne_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  // room for a beat taken in the next cycle, and the beats taken
  output logic                  beat0_room,
  output logic                  beat1_room,
  input  logic                  take0,
  input  logic                  take1,

  // beat writes, one cycle after each take
  input  logic                  wr_valid,
  input  logic                  wr_odd,
  input  logic [AXI_DATA_W-1:0] wr_data,
  input  logic [1:0]            wr_pos,
  input  logic [2:0]            wr_vc,
  input  logic [3:0]            wr_index,
  input  logic                  wr_last,
  input  logic                  wr_keep,

  // credits returned by the partitions, from the tap chain
  input  logic [3:0]            ob_credit,

  // half-bus
  output logic                  ob_valid,
  output logic                  ob_sop,
  output logic [1:0]            ob_dest,
  output logic [2:0]            ob_vc,
  output logic [3:0]            ob_index,
  output logic                  ob_last,
  output logic [ROW_W-1:0]      ob_data
);

  // The buffer has a slot per beat. Each slot is handed to the next datagram as
  // soon as its second row has left, so one datagram can fill while the one
  // before it is still on the bus.
  logic [AXI_DATA_W-1:0] beat0_q;
  logic [AXI_DATA_W-1:0] beat1_q;
  logic [1:0]            pos_q;
  logic [2:0]            vc_q;
  logic [3:0]            index_q;
  logic                  last_q;

  logic                  held0_q;    // slot 0 holds rows not yet sent
  logic                  held1_q;    // slot 1 holds rows not yet sent
  logic                  fill_q;     // a datagram is taken and not yet started
  logic                  fill1_q;    // its second beat is taken
  logic                  ready_q;    // its second beat is written

  logic [3:0]            credit_in_q;
  logic [1:0]            credit_q [4];

  logic                  active_q;
  logic [1:0]            row_q;
  logic [1:0]            dest_q;

  logic                  second_written;
  logic                  start;
  logic                  discard;
  logic                  sel_valid;
  logic [1:0]            sel_row;
  logic [3:0]            pick_next;
  logic [3:0]            pick_q;
  logic [ROW_W-1:0]      sel_data;

  // ---------------------------------------------------------------- room
  // A beat taken next cycle is written the cycle after. Slot 0 is free by then
  // once its datagram is on the bus, slot 1 once that datagram has sent row 1.
  always_comb begin
    beat0_room = !held0_q || !fill_q;
    beat1_room = !held1_q || (!fill1_q && active_q && (row_q != 2'd0));
  end

  // ---------------------------------------------------------------- storage
  logic gclk0;
  logic gclk1;

  tne_cg u_cg0 (
    .clk     (clk),
    .en      (wr_valid && !wr_odd),
    .test_en (test_en),
    .gclk    (gclk0)
  );

  tne_cg u_cg1 (
    .clk     (clk),
    .en      (wr_valid && wr_odd),
    .test_en (test_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk0) begin
    beat0_q <= wr_data;
  end

  always_ff @(posedge gclk1) begin
    beat1_q <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (wr_valid && !wr_odd) begin
      pos_q   <= wr_pos;
      vc_q    <= wr_vc;
      index_q <= wr_index;
      last_q  <= wr_last;
    end
  end

  // ---------------------------------------------------------------- sender
  // A datagram may start while its second beat is written, since row 2 is read
  // two cycles later.
  always_comb begin
    second_written = wr_valid && wr_odd;
    discard        = second_written && !wr_keep;

    start = fill_q
         && (ready_q || (second_written && wr_keep))
         && (credit_q[pos_q] != 2'd0)
         && (!active_q || (row_q == 2'd3));

    sel_valid = start || (active_q && (row_q != 2'd3));
    sel_row   = start ? 2'd0 : row_q + 2'd1;

    // Row 0 is selected whenever no datagram is under way, and the bus is
    // invalid then unless one starts.
    pick_next = 4'b0001;
    if (sel_valid && (sel_row != 2'd3)) begin
      pick_next = 4'b0001 << (sel_row + 2'd1);
    end

    sel_data = ({ROW_W{pick_q[0]}} & beat0_q[ROW_W-1:0])
             | ({ROW_W{pick_q[1]}} & beat0_q[2*ROW_W-1:ROW_W])
             | ({ROW_W{pick_q[2]}} & beat1_q[ROW_W-1:0])
             | ({ROW_W{pick_q[3]}} & beat1_q[2*ROW_W-1:ROW_W]);
  end

  // ---------------------------------------------------------------- slot states
  always_ff @(posedge clk) begin
    if (rst) begin
      held0_q <= 1'b0;
      held1_q <= 1'b0;
      fill_q  <= 1'b0;
      fill1_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (take0) begin
        held0_q <= 1'b1;
      end else if ((sel_valid && (sel_row == 2'd1)) || discard) begin
        held0_q <= 1'b0;
      end

      if (take1) begin
        held1_q <= 1'b1;
      end else if ((sel_valid && (sel_row == 2'd3)) || discard) begin
        held1_q <= 1'b0;
      end

      if (take0) begin
        fill_q <= 1'b1;
      end else if (start || discard) begin
        fill_q <= 1'b0;
      end

      if (take1) begin
        fill1_q <= 1'b1;
      end else if (start || discard) begin
        fill1_q <= 1'b0;
      end

      if (second_written && wr_keep && !start) begin
        ready_q <= 1'b1;
      end else if (start) begin
        ready_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- outbound credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_q <= '0;
      for (int p = 0; p < 4; p++) begin
        credit_q[p] <= 2'(OB_CREDITS);
      end
    end else begin
      credit_in_q <= ob_credit;
      for (int p = 0; p < 4; p++) begin
        credit_q[p] <= credit_q[p] + 2'(credit_in_q[p]) - 2'(start && (pos_q == 2'(p)));
      end
    end
  end

  // ---------------------------------------------------------------- row sequence
  // The row select of the data is a one-hot register of its own, formed a
  // cycle ahead, so that the 256 multiplexers take no logic after a register
  // and share no register with the bus valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      row_q    <= 2'd0;
      pick_q   <= 4'b0001;
    end else begin
      active_q <= sel_valid;
      row_q    <= sel_row;
      pick_q   <= pick_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dest_q <= pos_q;
    end
  end

  // ---------------------------------------------------------------- bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      ob_valid <= 1'b0;
      ob_sop   <= 1'b0;
    end else begin
      ob_valid <= sel_valid;
      ob_sop   <= start;
    end
  end

  always_ff @(posedge clk) begin
    ob_dest  <= start ? pos_q : dest_q;
    ob_vc    <= vc_q;
    ob_index <= index_q;
    ob_last  <= last_q;
    ob_data  <= sel_data;
  end

endmodule
