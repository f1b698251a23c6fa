// ============================================================================
// tne_crc8_56.sv : CRC-8 of a control field, from all ones
// ============================================================================

module tne_crc8_56
  import tne_pkg::*;
(
  input  logic [55:0] data,
  output logic [7:0]  crc
);

  // --------------------------------------------------------------------------
  // Serial reference, data bit 0 first
  // --------------------------------------------------------------------------
  function automatic logic [7:0] crc_serial(logic [7:0] start, logic [55:0] word);
    logic [7:0] value;
    logic       feedback;
    value = start;
    for (int i = 0; i < 56; i++) begin
      feedback = value[7] ^ word[i];
      value = {value[6:0], 1'b0} ^ (feedback ? CRC8_POLY : 8'h0);
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Parallel form: the all-ones start folds into a constant
  // --------------------------------------------------------------------------
  function automatic logic [8*56-1:0] crc_matrix();
    logic [8*56-1:0] matrix;
    logic [7:0]      column;
    matrix = '0;
    for (int i = 0; i < 56; i++) begin
      column = crc_serial(8'h00, 56'd1 << i);
      for (int j = 0; j < 8; j++) begin
        matrix[56 * j + i] = column[j];
      end
    end
    return matrix;
  endfunction

  // The rows are kept flat, row j in bits [56j+55:56j], because Icarus
  // does not support packed-array parameters.
  localparam logic [8*56-1:0] MATRIX = crc_matrix();
  localparam logic [7:0]      OFFSET = crc_serial(8'hFF, 56'd0);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      crc[j] = OFFSET[j] ^ (^(data & MATRIX[56 * j +: 56]));
    end
  end

endmodule
