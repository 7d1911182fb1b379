module lkup_stash #(
  parameter int STASH_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookup0_valid,
  input  logic [55:0] lookup0_key,
  input  logic        lookup1_valid,
  input  logic [55:0] lookup1_key,
  output logic        lookup0_hit,
  output logic [25:0] lookup0_result,
  output logic        lookup1_hit,
  output logic [25:0] lookup1_result,
  input  logic [55:0] search_key,
  output logic        search_hit,
  output logic [3:0]  search_index,
  output logic [25:0] search_result,
  input  logic [3:0]  read_index,
  output logic        read_valid,
  output logic [55:0] read_key,
  output logic [25:0] read_result,
  output logic        free,
  output logic [3:0]  free_index,
  output logic [4:0]  count,
  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic        write_valid,
  input  logic [55:0] write_key,
  input  logic [25:0] write_result
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // entries

  logic [STASH_DEPTH-1:0] entry_valid;
  logic [55:0]            entry_key [STASH_DEPTH];
  logic [25:0]            entry_result [STASH_DEPTH];

  for (genvar entry = 0; entry < STASH_DEPTH; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [55:0] key;
    logic [25:0] result;

    assign entry_write = write && (write_index == 4'(entry));

    lkup_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= write_key;
      result <= write_result;
    end

    always_ff @(posedge clk) begin
      if (!reset_q) begin
        entry_valid[entry] <= 1'b0;
      end else if (entry_write) begin
        entry_valid[entry] <= write_valid;
      end
    end

    assign entry_key[entry] = key;
    assign entry_result[entry] = result;
  end

  // registered lane compares

  logic        match0;
  logic        match1;
  logic [25:0] value0;
  logic [25:0] value1;

  always_comb begin
    match0 = 1'b0;
    match1 = 1'b0;
    value0 = 26'd0;
    value1 = 26'd0;
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      if (entry_valid[entry] && entry_key[entry] == lookup0_key) begin
        match0 = 1'b1;
        value0 = value0 | entry_result[entry];
      end
      if (entry_valid[entry] && entry_key[entry] == lookup1_key) begin
        match1 = 1'b1;
        value1 = value1 | entry_result[entry];
      end
    end
  end

  logic lookup0_clk;
  logic lookup1_clk;

  lkup_clock_gate u_lookup0_gate (
    .clk(clk),
    .enable(lookup0_valid),
    .test_enable(scan_en),
    .gated_clk(lookup0_clk)
  );

  lkup_clock_gate u_lookup1_gate (
    .clk(clk),
    .enable(lookup1_valid),
    .test_enable(scan_en),
    .gated_clk(lookup1_clk)
  );

  always_ff @(posedge lookup0_clk) begin
    lookup0_hit <= match0;
    lookup0_result <= value0;
  end

  always_ff @(posedge lookup1_clk) begin
    lookup1_hit <= match1;
    lookup1_result <= value1;
  end

  // mover port

  always_comb begin
    search_hit = 1'b0;
    search_index = 4'd0;
    search_result = 26'd0;
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      if (entry_valid[entry] && entry_key[entry] == search_key) begin
        search_hit = 1'b1;
        search_index = search_index | 4'(entry);
        search_result = search_result | entry_result[entry];
      end
    end
  end

  always_comb begin
    read_valid = 1'b0;
    read_key = 56'd0;
    read_result = 26'd0;
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      if (read_index == 4'(entry)) begin
        read_valid = entry_valid[entry];
        read_key = entry_key[entry];
        read_result = entry_result[entry];
      end
    end
  end

  always_comb begin
    free = 1'b0;
    free_index = 4'd0;
    count = 5'd0;
    for (int entry = STASH_DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free = 1'b1;
        free_index = 4'(entry);
      end
      count = count + {4'd0, entry_valid[entry]};
    end
  end

endmodule
