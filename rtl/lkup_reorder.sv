module lkup_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookup0_valid,
  input  logic [4:0]  lookup0_tag,
  input  logic        lookup0_hit,
  input  logic [25:0] lookup0_result,
  input  logic [7:0]  lookup0_context,
  input  logic        lookup1_valid,
  input  logic [4:0]  lookup1_tag,
  input  logic        lookup1_hit,
  input  logic [25:0] lookup1_result,
  input  logic [7:0]  lookup1_context,
  output logic [5:0]  release_count,
  output logic        res0_valid,
  output logic [34:0] res0_data,
  input  logic        res0_ready,
  output logic        res1_valid,
  output logic [34:0] res1_data,
  input  logic        res1_ready
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // buffer entries, written by tag

  logic [34:0] write0_data;
  logic [34:0] write1_data;
  logic [31:0] write0;
  logic [31:0] write1;
  logic [31:0] entry_valid;
  logic [34:0] entry_data [32];
  logic [31:0] release_clear;

  assign write0_data = {lookup0_hit, lookup0_result, lookup0_context};
  assign write1_data = {lookup1_hit, lookup1_result, lookup1_context};
  assign write0 = lookup0_valid ? (32'd1 << lookup0_tag) : 32'd0;
  assign write1 = lookup1_valid ? (32'd1 << lookup1_tag) : 32'd0;

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic        entry_clk;
    logic [34:0] data;

    lkup_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write0[entry] || write1[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // the two tags of a cycle always differ
    always_ff @(posedge entry_clk) begin
      data <= ({35{write0[entry]}} & write0_data) | ({35{write1[entry]}} & write1_data);
    end

    assign entry_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      entry_valid <= 32'd0;
    end else begin
      entry_valid <= (entry_valid & ~release_clear) | write0 | write1;
    end
  end

  // head and the entry after it, from the even and odd halves

  logic [4:0]  head;
  logic [3:0]  even_row;
  logic [3:0]  odd_row;
  logic        even_valid;
  logic        odd_valid;
  logic [34:0] even_data;
  logic [34:0] odd_data;
  logic        first_valid;
  logic        second_valid;
  logic [34:0] first_data;
  logic [34:0] second_data;

  assign head = release_count[4:0];
  assign odd_row = head[4:1];
  assign even_row = head[4:1] + {3'd0, head[0]};

  logic [15:0] even_select;
  logic [15:0] odd_select;

  assign even_select = 16'd1 << even_row;
  assign odd_select = 16'd1 << odd_row;

  always_comb begin
    even_valid = 1'b0;
    odd_valid = 1'b0;
    even_data = 35'd0;
    odd_data = 35'd0;
    for (int row = 0; row < 16; row++) begin
      even_valid = even_valid | (even_select[row] & entry_valid[2 * row]);
      odd_valid = odd_valid | (odd_select[row] & entry_valid[2 * row + 1]);
      even_data = even_data | ({35{even_select[row]}} & entry_data[2 * row]);
      odd_data = odd_data | ({35{odd_select[row]}} & entry_data[2 * row + 1]);
    end
  end

  assign first_valid = head[0] ? odd_valid : even_valid;
  assign first_data = head[0] ? odd_data : even_data;
  assign second_valid = head[0] ? even_valid : odd_valid;
  assign second_data = head[0] ? even_data : odd_data;

  // release into the output stage, by its registered occupancy only

  logic [3:0] stage_valid;
  logic [2:0] occupancy;
  logic       release_first;
  logic       release_second;

  assign occupancy = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2])
                   + 3'(stage_valid[3]);
  assign release_first = first_valid && occupancy <= 3'd3;
  assign release_second = release_first && second_valid && occupancy <= 3'd2;

  assign release_clear = (release_first ? (32'd1 << head) : 32'd0)
                       | (release_second ? (32'd1 << (head + 5'd1)) : 32'd0);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      release_count <= 6'd0;
    end else begin
      release_count <= release_count + 6'(release_first) + 6'(release_second);
    end
  end

  // result port registers, then two skid registers
  // the ready inputs reach only these enables and selects, never the release above

  logic [34:0] stage_data [4];
  logic        taken0;
  logic        taken1;
  logic [2:0]  filled;
  logic [2:0]  source;
  logic [3:0]  valid_after [3];
  logic [34:0] data_after [3][4];
  logic [3:0]  next_valid;
  logic [34:0] next_data [4];
  logic [3:0]  stage_load;

  assign taken0 = stage_valid[0] && res0_ready;
  assign taken1 = taken0 && stage_valid[1] && res1_ready;
  assign filled = occupancy + 3'(release_first) + 3'(release_second);

  // the places for none, one and two results taken, so that the ready inputs only select among them
  // at the end: place p takes place p + taken of the waiting results, followed by the released ones
  always_comb begin
    for (int count = 0; count < 3; count++) begin
      for (int place = 0; place < 4; place++) begin
        source = 3'(place) + 3'(count);
        valid_after[count][place] = source < filled;
        data_after[count][place] = ({35{source == occupancy}} & first_data)
                                 | ({35{source == occupancy + 3'd1}} & second_data);
        for (int waiting = place + 1; waiting < 4; waiting++) begin
          if (source == 3'(waiting) && source < occupancy) begin
            data_after[count][place] = data_after[count][place] | stage_data[waiting];
          end
        end
      end
    end
  end

  assign next_valid = taken1 ? valid_after[2] : taken0 ? valid_after[1] : valid_after[0];

  for (genvar place = 0; place < 4; place++) begin : g_next
    assign next_data[place] = taken1 ? data_after[2][place] : taken0 ? data_after[1][place] : data_after[0][place];
    assign stage_load[place] = taken0 || (!stage_valid[place] && valid_after[0][place]);
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= next_valid;
    end
  end

  for (genvar place = 0; place < 4; place++) begin : g_stage
    logic        stage_clk;
    logic [34:0] data;

    lkup_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load[place]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= next_data[place];
    end

    assign stage_data[place] = data;
  end

  // falls with the reset itself, so no result is taken at the edge that starts it
  assign res0_valid = stage_valid[0] && rst_n;
  assign res1_valid = stage_valid[1] && rst_n;
  assign res0_data = stage_data[0];
  assign res1_data = stage_data[1];

endmodule
