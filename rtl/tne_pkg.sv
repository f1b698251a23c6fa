// ============================================================================
// tne_pkg.sv : shared constants of the torus network engine
// ============================================================================

package tne_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LINKS         = 8;
  localparam int VCS           = 8;
  localparam int LANES         = 2;
  localparam int SLOTS         = 16;     // replay and receive-queue slots per link
  localparam int ROWS          = 4;      // 256-bit rows per datagram
  localparam int PAYLOAD_WORDS = 16;     // 64-bit payload words per datagram
  localparam int FRAME_WORDS   = 18;     // start, payload, terminate
  localparam int EB_DEPTH      = 18;     // elastic and deskew buffer entries per lane

  localparam int WORD_W        = 64;
  localparam int ROW_W         = 256;
  localparam int PHY_W         = 32;
  localparam int AXI_DATA_W    = 512;
  localparam int AXI_ADDR_W    = 40;
  localparam int AXI_ID_W      = 4;
  localparam int APB_ADDR_W    = 12;
  localparam int APB_DATA_W    = 32;
  localparam int SEQ_W         = 8;
  localparam int PERMIT_W      = 3;      // cumulative credit count, modulo 8
  localparam int SPACE_W       = 4;      // dma_tx_space field per link and VC

  // ---------------------------------------------------------------- flow control
  localparam int OB_CREDITS      = 2;    // outbound datagram buffers per partition
  localparam int MARKER_INTERVAL = 128;  // lane pairs between alignment markers
  localparam int INIT_INTERVAL   = 64;   // core cycles between repeated INIT pairs
  localparam int REFRESH_INTERVAL = 32;  // idle core cycles between permission refresh pairs
  localparam int REPLAY_TIMEOUT_RESET = 1024;

  // ---------------------------------------------------------------- scan
  localparam int LINK_SCAN_CHAINS = 12;
  localparam int TOP_OWN_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS  = LINKS * LINK_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // ---------------------------------------------------------------- block coding
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CTRL = 2'b10;

  localparam logic [7:0] BT_IDLE   = 8'h1E;
  localparam logic [7:0] BT_START  = 8'h78;
  localparam logic [7:0] BT_TERM   = 8'h87;
  localparam logic [7:0] BT_CTRL   = 8'h4B;
  localparam logic [7:0] BT_MARKER = 8'h2D;

  localparam logic [7:0] CT_NULL     = 8'h00;
  localparam logic [7:0] CT_LCF      = 8'h01;
  localparam logic [7:0] CT_INIT     = 8'h02;
  localparam logic [7:0] CT_INIT_ACK = 8'h03;

  localparam logic [63:0] MARKER_BLOCK = 64'hC3_69_F0_0F_96_3C_A5_2D;
  localparam logic [63:0] IDLE_BLOCK   = 64'h00_00_00_00_00_00_00_1E;

  localparam logic [1:0] LCF_NONE = 2'd0;
  localparam logic [1:0] LCF_ACK  = 2'd1;
  localparam logic [1:0] LCF_NACK = 2'd2;

  localparam logic [31:0] CRC32_POLY = 32'h04C1_1DB7;
  localparam logic [7:0]  CRC8_POLY  = 8'h07;

  // ---------------------------------------------------------------- inbound schedule
  localparam int ANNOUNCE_TO_VERDICT = 20;  // announce pin to verdict, frame without idles
  localparam int IB_RESPONSE_CYCLES  = 3;   // grant on input pin to response on output pin
  localparam int IB_GRANT_SPACING    = 6;   // least cycles between grants to one partition

  // ---------------------------------------------------------------- inbound response
  localparam logic [1:0] IB_DATA      = 2'd1;
  localparam logic [1:0] IB_NOT_READY = 2'd2;
  localparam logic [1:0] IB_DROPPED   = 2'd3;

endpackage
