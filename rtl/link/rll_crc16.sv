// CRC-16 (polynomial 0x1021, preset 0xFFFF, bit 239 first) over a flit body

module rll_crc16 #(
  parameter bit PRESET = 1'b1
) (
  input  logic [239:0] data,
  output logic [15:0]  crc
);

  typedef logic [15:0][239:0] matrix_t;

  // The serial CRC is linear in the data, so each CRC bit is the parity of a fixed set
  // of data bits plus a fixed term from the preset. Both are worked out at elaboration.
  // Without the preset the result is the share of the given bits alone, which lets a
  // CRC be split over fields that are known at different times.
  function automatic matrix_t data_terms();
    matrix_t terms;
    logic [239:0] feedback;
    terms = '0;
    for (int step = 239; step >= 0; step--) begin
      feedback = terms[15];
      feedback[step] = ~feedback[step];
      for (int bit_index = 15; bit_index > 0; bit_index--) begin
        terms[bit_index] = terms[bit_index - 1];
      end
      terms[0] = feedback;
      terms[5] = terms[5] ^ feedback;
      terms[12] = terms[12] ^ feedback;
    end
    return terms;
  endfunction

  function automatic logic [15:0] preset_term();
    logic [15:0] state;
    state = 16'hFFFF;
    for (int step = 0; step < 240; step++) begin
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'h1021 : 16'h0000);
    end
    return state;
  endfunction

  localparam matrix_t DATA_TERMS = data_terms();
  localparam logic [15:0] PRESET_TERM = PRESET ? preset_term() : 16'h0000;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      crc[bit_index] = (^(data & DATA_TERMS[bit_index])) ^ PRESET_TERM[bit_index];
    end
  end

endmodule
