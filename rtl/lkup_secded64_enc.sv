module lkup_secded64_enc (
  input  logic [56:0] data,
  output logic [6:0]  check
);

  localparam int DATA_BITS = 57;
  localparam int HAMMING_BITS = 6;

  // data bits fill the positions that are not powers of two
  function automatic logic [DATA_BITS-1:0] check_mask(int check_index);
    logic [DATA_BITS-1:0] mask;
    int data_index;
    mask = '0;
    data_index = 0;
    for (int position = 1; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[data_index] = ((position >> check_index) & 1) != 0;
        data_index++;
      end
    end
    return mask;
  endfunction

  logic [HAMMING_BITS-1:0] hamming;

  for (genvar check_index = 0; check_index < HAMMING_BITS; check_index++) begin : g_hamming
    localparam logic [DATA_BITS-1:0] MASK = check_mask(check_index);
    assign hamming[check_index] = ^(data & MASK);
  end

  // overall parity on top
  assign check = {^{data, hamming}, hamming};

endmodule
