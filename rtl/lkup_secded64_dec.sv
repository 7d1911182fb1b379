module lkup_secded64_dec (
  input  logic [63:0] codeword,
  output logic [63:0] corrected,
  output logic        correctable,
  output logic        uncorrectable
);

  localparam int DATA_BITS = 57;
  localparam int HAMMING_BITS = 6;
  localparam int CODE_BITS = DATA_BITS + HAMMING_BITS + 1;

  // hamming position of each stored bit, with the overall parity bit at 0
  function automatic int bit_position(int bit_index);
    int data_index;
    int result;
    data_index = 0;
    result = 0;
    for (int position = 1; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data_index == bit_index) begin
          result = position;
        end
        data_index++;
      end
    end
    if (bit_index >= DATA_BITS && bit_index < DATA_BITS + HAMMING_BITS) begin
      result = 2 ** (bit_index - DATA_BITS);
    end
    return result;
  endfunction

  function automatic logic [CODE_BITS-1:0] syndrome_mask(int check_index);
    logic [CODE_BITS-1:0] mask;
    for (int bit_index = 0; bit_index < CODE_BITS; bit_index++) begin
      mask[bit_index] = ((bit_position(bit_index) >> check_index) & 1) != 0;
    end
    return mask;
  endfunction

  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity;

  for (genvar check_index = 0; check_index < HAMMING_BITS; check_index++) begin : g_syndrome
    localparam logic [CODE_BITS-1:0] MASK = syndrome_mask(check_index);
    assign syndrome[check_index] = ^(codeword & MASK);
  end

  assign parity = ^codeword;

  // odd parity flips the bit that the syndrome names
  for (genvar bit_index = 0; bit_index < CODE_BITS; bit_index++) begin : g_correct
    localparam logic [HAMMING_BITS-1:0] POSITION = HAMMING_BITS'(bit_position(bit_index));
    assign corrected[bit_index] = codeword[bit_index] ^ (parity && syndrome == POSITION);
  end

  assign correctable = parity;
  assign uncorrectable = !parity && syndrome != '0;

endmodule
