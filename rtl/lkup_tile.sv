module lkup_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         bank0_req_valid,
  input  logic [2:0]   bank0_req_op,
  input  logic [7:0]   bank0_req_bucket,
  input  logic [55:0]  bank0_req_key,
  input  logic [1:0]   bank0_req_slot,
  input  logic [25:0]  bank0_req_result,
  input  logic [3:0]   bank0_req_inject,
  output logic         bank0_rsp_hit,
  output logic [1:0]   bank0_rsp_slot,
  output logic [25:0]  bank0_rsp_result,
  output logic [55:0]  bank0_rsp_key,
  output logic [3:0]   bank0_rsp_valid,
  output logic         bank0_rsp_bad,
  output logic         bank0_rsp_ce,
  output logic         bank0_rsp_ue,
  input  logic         bank1_req_valid,
  input  logic [2:0]   bank1_req_op,
  input  logic [7:0]   bank1_req_bucket,
  input  logic [55:0]  bank1_req_key,
  input  logic [1:0]   bank1_req_slot,
  input  logic [25:0]  bank1_req_result,
  input  logic [3:0]   bank1_req_inject,
  output logic         bank1_rsp_hit,
  output logic [1:0]   bank1_rsp_slot,
  output logic [25:0]  bank1_rsp_result,
  output logic [55:0]  bank1_rsp_key,
  output logic [3:0]   bank1_rsp_valid,
  output logic         bank1_rsp_bad,
  output logic         bank1_rsp_ce,
  output logic         bank1_rsp_ue,
  output logic [1:0]   busy
);

  logic reset_n;

  // registered once here, so both banks leave reset together
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched by the flow
  assign scan_out = 4'd0;

  lkup_bank u_bank0 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .req_valid(bank0_req_valid),
    .req_op(bank0_req_op),
    .req_bucket(bank0_req_bucket),
    .req_key(bank0_req_key),
    .req_slot(bank0_req_slot),
    .req_result(bank0_req_result),
    .req_inject(bank0_req_inject),
    .rsp_hit(bank0_rsp_hit),
    .rsp_slot(bank0_rsp_slot),
    .rsp_result(bank0_rsp_result),
    .rsp_key(bank0_rsp_key),
    .rsp_valid(bank0_rsp_valid),
    .rsp_bad(bank0_rsp_bad),
    .rsp_ce(bank0_rsp_ce),
    .rsp_ue(bank0_rsp_ue),
    .busy(busy[0])
  );

  lkup_bank u_bank1 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .req_valid(bank1_req_valid),
    .req_op(bank1_req_op),
    .req_bucket(bank1_req_bucket),
    .req_key(bank1_req_key),
    .req_slot(bank1_req_slot),
    .req_result(bank1_req_result),
    .req_inject(bank1_req_inject),
    .rsp_hit(bank1_rsp_hit),
    .rsp_slot(bank1_rsp_slot),
    .rsp_result(bank1_rsp_result),
    .rsp_key(bank1_rsp_key),
    .rsp_valid(bank1_rsp_valid),
    .rsp_bad(bank1_rsp_bad),
    .rsp_ce(bank1_rsp_ce),
    .rsp_ue(bank1_rsp_ue),
    .busy(busy[1])
  );

endmodule
