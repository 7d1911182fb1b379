module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  int unsigned  handled = 0;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // soft errors from the testbench, between the edges that access the array
  always @(negedge clk) begin
    if (lkup_soft_error::requests != handled) begin
      handled = lkup_soft_error::requests;
      if (lkup_soft_error::bits == 128 && mem[lkup_soft_error::address] == lkup_soft_error::value) begin
        mem[lkup_soft_error::address] <= lkup_soft_error::value ^ lkup_soft_error::flip;
        lkup_soft_error::hits++;
      end
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0]  mem [256];
  int unsigned  handled = 0;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // soft errors from the testbench, between the edges that access the array
  always @(negedge clk) begin
    if (lkup_soft_error::requests != handled) begin
      handled = lkup_soft_error::requests;
      if (lkup_soft_error::bits == 64 && mem[lkup_soft_error::address] == lkup_soft_error::value[63:0]) begin
        mem[lkup_soft_error::address] <= lkup_soft_error::value[63:0] ^ lkup_soft_error::flip[63:0];
        lkup_soft_error::hits++;
      end
    end
  end

endmodule
