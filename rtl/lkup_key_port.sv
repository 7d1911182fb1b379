module lkup_key_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        key0_valid,
  input  logic [63:0] key0_data,
  input  logic        key1_valid,
  input  logic [63:0] key1_data,
  output logic        key_ready,
  input  logic        core_ready,
  input  logic [7:0]  queue_occupied,
  input  logic        grant_one,
  input  logic        grant_two,
  input  logic [5:0]  release_count,
  output logic [1:0]  port_valid,
  output logic [63:0] port0_data,
  output logic [63:0] port1_data
);

  logic       reset_q;
  logic       ready_q;
  logic [5:0] issued_count;
  logic [5:0] released_copy;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // port registers

  logic key0_accept;
  logic key1_accept;
  logic port0_clk;
  logic port1_clk;

  assign key0_accept = key0_valid && ready_q;
  assign key1_accept = key1_valid && ready_q;

  lkup_clock_gate u_port0_gate (
    .clk(clk),
    .enable(key0_accept),
    .test_enable(scan_en),
    .gated_clk(port0_clk)
  );

  lkup_clock_gate u_port1_gate (
    .clk(clk),
    .enable(key1_accept),
    .test_enable(scan_en),
    .gated_clk(port1_clk)
  );

  always_ff @(posedge port0_clk) begin
    port0_data <= key0_data;
  end

  always_ff @(posedge port1_clk) begin
    port1_data <= key1_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      port_valid <= 2'b00;
    end else begin
      port_valid <= {key1_accept, key0_accept};
    end
  end

  // keys sent on to the queue and results released, mod 64

  logic [1:0] port_count;

  assign port_count = {1'b0, port_valid[0]} + {1'b0, port_valid[1]};

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      issued_count <= 6'd0;
      released_copy <= 6'd0;
    end else begin
      issued_count <= issued_count + {4'd0, port_count};
      released_copy <= release_count;
    end
  end

  // ready rule
  // ready admits the keys of the next edge, which reach the queue an edge later. it counts
  // both lanes as full and no removal after this edge, which keeps the queue and the reorder
  // buffer from overflowing, and it credits this edge's grants so that immediate grants keep
  // ready high

  logic [2:0] pending_keys;
  logic [3:0] limit_none;
  logic [3:0] limit_one;
  logic [3:0] limit_two;
  logic       queue_room;
  logic [5:0] in_flight;
  logic [5:0] flight_limit;
  logic       flight_room;

  function automatic logic fits(input logic [7:0] occupied, input logic [3:0] limit);
    fits = limit[3] || !occupied[limit[2:0]];
  endfunction

  assign pending_keys = {1'b0, port_count} + (ready_q ? 3'd4 : 3'd2);

  // live entries against eight plus this edge's grants
  assign limit_none = 4'd8 - {1'b0, pending_keys};
  assign limit_one = 4'd9 - {1'b0, pending_keys};
  assign limit_two = 4'd10 - {1'b0, pending_keys};

  assign queue_room = fits(queue_occupied, limit_none)
                   || (grant_one && fits(queue_occupied, limit_one))
                   || (grant_two && fits(queue_occupied, limit_two));

  assign in_flight = issued_count - released_copy;
  assign flight_limit = 6'd32 - {3'd0, pending_keys};
  assign flight_room = in_flight <= flight_limit;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready && queue_room && flight_room;
    end
  end

  // falls with the reset itself, so no key is taken at the edge that starts it
  assign key_ready = ready_q && rst_n;

endmodule
