module lkup_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH:0]   stage_valid;
  logic [WIDTH-1:0] stage_data [DEPTH + 1];

  assign stage_valid[0] = in_valid;
  assign stage_data[0] = in_data;

  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage
    logic             stage_clk;
    logic             valid;
    logic [WIDTH-1:0] data;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_valid[stage - 1];
      end
    end

    // data moves only behind a valid bit
    lkup_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_valid[stage - 1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= stage_data[stage - 1];
    end

    assign stage_valid[stage] = valid;
    assign stage_data[stage] = data;
  end

  assign out_valid = stage_valid[DEPTH];
  assign out_data = stage_data[DEPTH];

endmodule
