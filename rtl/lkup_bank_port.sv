module lkup_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot0_select,
  input  logic [55:0] slot0_key,
  input  logic [7:0]  slot0_bucket,
  input  logic        slot1_select,
  input  logic [55:0] slot1_key,
  input  logic [7:0]  slot1_bucket,
  input  logic        mover_select,
  input  logic [2:0]  mover_op,
  input  logic [7:0]  mover_bucket,
  input  logic [55:0] mover_key,
  input  logic [1:0]  mover_slot,
  input  logic [25:0] mover_result,
  input  logic [3:0]  mover_inject,
  output logic        req_valid,
  output logic [2:0]  req_op,
  output logic [7:0]  req_bucket,
  output logic [55:0] req_key,
  output logic [1:0]  req_slot,
  output logic [25:0] req_result,
  output logic [3:0]  req_inject,
  input  logic        rsp_hit,
  input  logic [1:0]  rsp_slot,
  input  logic [25:0] rsp_result,
  input  logic [55:0] rsp_key,
  input  logic [3:0]  rsp_valid,
  input  logic        rsp_bad,
  input  logic        rsp_ce,
  input  logic        rsp_ue,
  output logic        capture_hit,
  output logic [1:0]  capture_slot,
  output logic [25:0] capture_result,
  output logic [55:0] capture_key,
  output logic [3:0]  capture_valid_slots,
  output logic        capture_bad,
  output logic        capture_ce,
  output logic        capture_ue
);

  import lkup_pkg::*;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // launch register

  logic launch;
  logic launch_clk;

  assign launch = slot0_select || slot1_select || mover_select;

  lkup_clock_gate u_launch_gate (
    .clk(clk),
    .enable(launch),
    .test_enable(scan_en),
    .gated_clk(launch_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= launch;
    end
  end

  // a lookup ignores slot, result and inject, so those follow the mover alone
  always_ff @(posedge launch_clk) begin
    req_op <= mover_select ? mover_op : OP_LOOKUP;
    req_bucket <= ({8{slot0_select}} & slot0_bucket)
                | ({8{slot1_select}} & slot1_bucket)
                | ({8{mover_select}} & mover_bucket);
    req_key <= ({56{slot0_select}} & slot0_key)
             | ({56{slot1_select}} & slot1_key)
             | ({56{mover_select}} & mover_key);
    req_slot <= mover_slot;
    req_result <= mover_result;
    req_inject <= mover_inject;
  end

  // tile response due four edges after launch

  logic [3:0] pending;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      pending <= 4'd0;
    end else begin
      pending <= {pending[2:0], req_valid};
    end
  end

  // capture register

  logic capture_clk;

  lkup_clock_gate u_capture_gate (
    .clk(clk),
    .enable(pending[3]),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_hit <= rsp_hit;
    capture_slot <= rsp_slot;
    capture_result <= rsp_result;
    capture_key <= rsp_key;
    capture_valid_slots <= rsp_valid;
    capture_bad <= rsp_bad;
    capture_ce <= rsp_ce;
    capture_ue <= rsp_ue;
  end

endmodule
