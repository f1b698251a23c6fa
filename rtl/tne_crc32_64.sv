// ============================================================================
// tne_crc32_64.sv : CRC-32 update over one 64-bit word
// ============================================================================

module tne_crc32_64
  import tne_pkg::*;
(
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  // --------------------------------------------------------------------------
  // Serial reference, data bit 0 first
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc_serial(logic [31:0] crc, logic [63:0] word);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int i = 0; i < 64; i++) begin
      feedback = value[31] ^ word[i];
      value = {value[30:0], 1'b0} ^ (feedback ? CRC32_POLY : 32'h0);
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Parallel form: one XOR tree per output bit over {crc_in, data}
  // --------------------------------------------------------------------------
  function automatic logic [32*96-1:0] crc_matrix();
    logic [32*96-1:0] matrix;
    logic [95:0]      unit;
    logic [31:0]      column;
    matrix = '0;
    for (int i = 0; i < 96; i++) begin
      unit = 96'd1 << i;
      column = crc_serial(unit[95:64], unit[63:0]);
      for (int j = 0; j < 32; j++) begin
        matrix[96 * j + i] = column[j];
      end
    end
    return matrix;
  endfunction

  // The rows are kept flat, row j in bits [96j+95:96j], because Icarus
  // does not support packed-array parameters.
  localparam logic [32*96-1:0] MATRIX = crc_matrix();

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_out[j] = ^({crc_in, data} & MATRIX[96 * j +: 96]);
    end
  end

endmodule
