module lkup_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  port_valid,
  input  logic [63:0] port0_data,
  input  logic [63:0] port1_data,
  input  logic [10:0] port0_north_loc,
  input  logic [10:0] port0_south_loc,
  input  logic [10:0] port1_north_loc,
  input  logic [10:0] port1_south_loc,
  input  logic [3:0]  remove,
  output logic [7:0]  occupied,
  output logic [3:0]  window_valid,
  output logic [63:0] window_banks,
  output logic [31:0] window_entry,
  output logic [2:0]  window_link,
  input  logic [7:0]  read0_entry,
  input  logic [7:0]  read1_entry,
  output logic [55:0] read0_key,
  output logic [7:0]  read0_context,
  output logic [15:0] read0_banks,
  output logic [7:0]  read0_north_bucket,
  output logic [7:0]  read0_south_bucket,
  output logic [4:0]  read0_tag,
  output logic [55:0] read1_key,
  output logic [7:0]  read1_context,
  output logic [15:0] read1_banks,
  output logic [7:0]  read1_north_bucket,
  output logic [7:0]  read1_south_bucket,
  output logic [4:0]  read1_tag
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // bank vectors, tags and equal flags of new keys

  logic [15:0] port0_banks;
  logic [15:0] port1_banks;
  logic [4:0]  next_tag;
  logic [4:0]  port0_tag;
  logic [4:0]  port1_tag;
  logic [55:0] last_key;
  logic        last_valid;
  logic        port0_equal;
  logic        port1_equal;

  assign port0_banks = {8'd1 << port0_south_loc[10:8], 8'd1 << port0_north_loc[10:8]};
  assign port1_banks = {8'd1 << port1_south_loc[10:8], 8'd1 << port1_north_loc[10:8]};

  assign port0_tag = next_tag;
  assign port1_tag = next_tag + {4'd0, port_valid[0]};

  assign port0_equal = last_valid && (port0_data[55:0] == last_key);
  assign port1_equal = port_valid[0] ? (port1_data[55:0] == port0_data[55:0])
                                     : (last_valid && (port1_data[55:0] == last_key));

  logic last_clk;

  lkup_clock_gate u_last_gate (
    .clk(clk),
    .enable(|port_valid),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_key <= port_valid[1] ? port1_data[55:0] : port0_data[55:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      next_tag <= 5'd0;
      last_valid <= 1'b0;
    end else begin
      next_tag <= port1_tag + {4'd0, port_valid[1]};
      last_valid <= last_valid || (|port_valid);
    end
  end

  // two lowest free entries

  logic [7:0] entry_free;
  logic [7:0] first_free;
  logic [7:0] second_free;
  logic [7:0] write_port0;
  logic [7:0] write_port1;

  assign first_free = entry_free & (~entry_free + 8'd1);
  assign second_free = (entry_free & ~first_free) & (~(entry_free & ~first_free) + 8'd1);

  assign write_port0 = port_valid[0] ? first_free : 8'd0;
  assign write_port1 = !port_valid[1] ? 8'd0 : (port_valid[0] ? second_free : first_free);

  // entry storage, read when granted

  logic [55:0] entry_key [8];
  logic [7:0]  entry_context [8];
  logic [15:0] entry_banks [8];
  logic [7:0]  entry_north_bucket [8];
  logic [7:0]  entry_south_bucket [8];
  logic [4:0]  entry_tag [8];

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clk;
    logic        from_port0;
    logic        from_port1;
    logic [55:0] key;
    logic [7:0]  key_context;
    logic [15:0] banks;
    logic [7:0]  north_bucket;
    logic [7:0]  south_bucket;
    logic [4:0]  tag;

    // an entry is written from one port at a time
    assign from_port0 = write_port0[entry];
    assign from_port1 = write_port1[entry];

    lkup_clock_gate u_entry_gate (
      .clk(clk),
      .enable(from_port0 || from_port1),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= ({56{from_port0}} & port0_data[55:0]) | ({56{from_port1}} & port1_data[55:0]);
      key_context <= ({8{from_port0}} & port0_data[63:56]) | ({8{from_port1}} & port1_data[63:56]);
      banks <= ({16{from_port0}} & port0_banks) | ({16{from_port1}} & port1_banks);
      north_bucket <= ({8{from_port0}} & port0_north_loc[7:0])
                    | ({8{from_port1}} & port1_north_loc[7:0]);
      south_bucket <= ({8{from_port0}} & port0_south_loc[7:0])
                    | ({8{from_port1}} & port1_south_loc[7:0]);
      tag <= ({5{from_port0}} & port0_tag) | ({5{from_port1}} & port1_tag);
    end

    assign entry_key[entry] = key;
    assign entry_context[entry] = key_context;
    assign entry_banks[entry] = banks;
    assign entry_north_bucket[entry] = north_bucket;
    assign entry_south_bucket[entry] = south_bucket;
    assign entry_tag[entry] = tag;
  end

  // order list, oldest first, with the fields the matcher reads

  logic [7:0]  order_valid;
  logic [2:0]  order_entry [8];
  logic [15:0] order_banks [8];
  logic [4:0]  order_tag [8];
  logic [7:0]  order_equal;

  // positions granted at the last edge
  // the matcher's late removal ends in this register. granted entries stay one cycle at the
  // positions of their window slots, where the window skips them, and the list closes the
  // gaps at the next edge from registers

  logic [3:0] removing;
  logic [7:0] removing_wide;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      removing <= 4'd0;
    end else begin
      removing <= remove;
    end
  end

  assign removing_wide = {4'd0, removing};

  // oldest four live entries, from the oldest six positions

  logic [7:0] position_entry [6];
  logic [5:0] position_live;
  logic [5:0] skip_none;
  logic [5:0] skip_one;
  logic [5:0] skip_two;

  always_comb begin
    logic none_before;
    logic one_before;
    logic two_before;
    none_before = 1'b1;
    one_before = 1'b0;
    two_before = 1'b0;
    for (int position = 0; position < 6; position++) begin
      position_entry[position] = 8'd1 << order_entry[position];
      position_live[position] = order_valid[position] && !removing_wide[position];
      skip_none[position] = none_before;
      skip_one[position] = one_before;
      skip_two[position] = two_before;
      if (removing_wide[position]) begin
        two_before = two_before || one_before;
        one_before = none_before;
        none_before = 1'b0;
      end
    end
  end

  // window slot k is the live position k, k + 1 or k + 2
  logic [2:0] take [4];
  logic [4:0] slot_tag [4];
  logic [3:0] slot_equal;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      take[slot][0] = position_live[slot] && skip_none[slot];
      take[slot][1] = position_live[slot + 1] && skip_one[slot + 1];
      take[slot][2] = position_live[slot + 2] && skip_two[slot + 2];
      window_valid[slot] = |take[slot];
      window_entry[8 * slot +: 8] = 8'd0;
      window_banks[16 * slot +: 16] = 16'd0;
      slot_tag[slot] = 5'd0;
      slot_equal[slot] = 1'b0;
      for (int distance = 0; distance < 3; distance++) begin
        window_entry[8 * slot +: 8] = window_entry[8 * slot +: 8]
                                    | ({8{take[slot][distance]}} & position_entry[slot + distance]);
        window_banks[16 * slot +: 16] = window_banks[16 * slot +: 16]
                                      | ({16{take[slot][distance]}} & order_banks[slot + distance]);
        slot_tag[slot] = slot_tag[slot] | ({5{take[slot][distance]}} & order_tag[slot + distance]);
        slot_equal[slot] = slot_equal[slot] | (take[slot][distance] & order_equal[slot + distance]);
      end
    end
  end

  // next slot holds the next arrival with the same key
  for (genvar slot = 0; slot < 3; slot++) begin : g_link
    assign window_link[slot] = window_valid[slot + 1] && slot_equal[slot + 1]
                            && (slot_tag[slot + 1] == slot_tag[slot] + 5'd1);
  end

  // close the gaps, then append

  logic [7:0] keep_place;
  logic [9:0] keep_one_down;
  logic [9:0] keep_two_down;
  logic       removed_none;
  logic       removed_two;

  assign removed_none = removing == 4'd0;
  assign removed_two = (removing[0] && (removing[1] || removing[2] || removing[3]))
                    || (removing[1] && (removing[2] || removing[3]))
                    || (removing[2] && removing[3]);

  always_comb begin
    logic none_before;
    logic one_before;
    logic two_before;
    keep_one_down = 10'd0;
    keep_two_down = 10'd0;
    none_before = 1'b1;
    one_before = 1'b0;
    two_before = 1'b0;
    for (int position = 0; position < 8; position++) begin
      keep_place[position] = order_valid[position] && !removing_wide[position] && none_before;
      keep_one_down[position] = order_valid[position] && !removing_wide[position] && one_before;
      keep_two_down[position] = order_valid[position] && !removing_wide[position] && two_before;
      two_before = two_before || (one_before && removing_wide[position]);
      one_before = (one_before && !removing_wide[position]) || (none_before && removing_wide[position]);
      none_before = none_before && !removing_wide[position];
    end
  end

  // first position after the kept entries
  logic [10:0] valid_wide;
  logic [8:0]  append_first;
  logic [8:0]  append_second;

  assign valid_wide = {2'b00, order_valid, 1'b1};

  always_comb begin
    for (int position = 0; position < 9; position++) begin
      if (removed_none) begin
        append_first[position] = valid_wide[position] && !valid_wide[position + 1];
      end else if (removed_two) begin
        append_first[position] = valid_wide[position + 2] && !valid_wide[position + 3];
      end else begin
        append_first[position] = valid_wide[position + 1] && !valid_wide[position + 2];
      end
    end
  end

  assign append_second = {append_first[7:0], 1'b0};

  // the first new key is lane 0's when there is one
  logic [2:0]  first_index;
  logic [2:0]  second_index;
  logic [15:0] first_banks;
  logic [4:0]  first_tag;
  logic        first_equal;
  logic        first_new;
  logic        second_new;

  always_comb begin
    first_index = 3'd0;
    second_index = 3'd0;
    for (int entry = 0; entry < 8; entry++) begin
      first_index = first_index | ({3{first_free[entry]}} & 3'(entry));
      second_index = second_index | ({3{second_free[entry]}} & 3'(entry));
    end
  end

  assign first_banks = port_valid[0] ? port0_banks : port1_banks;
  assign first_tag = port0_tag;
  assign first_equal = port_valid[0] ? port0_equal : port1_equal;
  assign first_new = |port_valid;
  assign second_new = &port_valid;

  logic [2:0]  entry_wide [10];
  logic [15:0] banks_wide [10];
  logic [4:0]  tag_wide [10];
  logic [9:0]  equal_wide;
  logic [7:0]  next_valid;
  logic [2:0]  next_entry [8];
  logic [15:0] next_banks [8];
  logic [4:0]  next_tag_of [8];
  logic [7:0]  next_equal;

  always_comb begin
    for (int position = 0; position < 10; position++) begin
      entry_wide[position] = position < 8 ? order_entry[position % 8] : 3'd0;
      banks_wide[position] = position < 8 ? order_banks[position % 8] : 16'd0;
      tag_wide[position] = position < 8 ? order_tag[position % 8] : 5'd0;
      equal_wide[position] = position < 8 ? order_equal[position % 8] : 1'b0;
    end
    for (int position = 0; position < 8; position++) begin
      next_valid[position] = keep_place[position]
                          || keep_one_down[position + 1]
                          || keep_two_down[position + 2]
                          || (first_new && append_first[position])
                          || (second_new && append_second[position]);
      next_entry[position] = ({3{keep_place[position]}} & entry_wide[position])
                           | ({3{keep_one_down[position + 1]}} & entry_wide[position + 1])
                           | ({3{keep_two_down[position + 2]}} & entry_wide[position + 2])
                           | ({3{append_first[position]}} & first_index)
                           | ({3{append_second[position]}} & second_index);
      next_banks[position] = ({16{keep_place[position]}} & banks_wide[position])
                           | ({16{keep_one_down[position + 1]}} & banks_wide[position + 1])
                           | ({16{keep_two_down[position + 2]}} & banks_wide[position + 2])
                           | ({16{append_first[position]}} & first_banks)
                           | ({16{append_second[position]}} & port1_banks);
      next_tag_of[position] = ({5{keep_place[position]}} & tag_wide[position])
                            | ({5{keep_one_down[position + 1]}} & tag_wide[position + 1])
                            | ({5{keep_two_down[position + 2]}} & tag_wide[position + 2])
                            | ({5{append_first[position]}} & first_tag)
                            | ({5{append_second[position]}} & port1_tag);
      next_equal[position] = (keep_place[position] && equal_wide[position])
                          || (keep_one_down[position + 1] && equal_wide[position + 1])
                          || (keep_two_down[position + 2] && equal_wide[position + 2])
                          || (append_first[position] && first_equal)
                          || (append_second[position] && port1_equal);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      order_valid <= 8'd0;
    end else begin
      order_valid <= next_valid;
    end
  end

  logic order_clk;

  lkup_clock_gate u_order_gate (
    .clk(clk),
    .enable(first_new || !removed_none),
    .test_enable(scan_en),
    .gated_clk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_entry <= next_entry;
    order_banks <= next_banks;
    order_tag <= next_tag_of;
    order_equal <= next_equal;
  end

  // live count for the ready rule
  assign occupied = removed_none ? order_valid
                  : removed_two ? {2'b00, order_valid[7:2]}
                  : {1'b0, order_valid[7:1]};

  // free list

  logic [7:0] removed_entry;

  always_comb begin
    removed_entry = 8'd0;
    for (int position = 0; position < 4; position++) begin
      removed_entry = removed_entry | ({8{removing[position]}} & position_entry[position]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      entry_free <= 8'hff;
    end else begin
      entry_free <= (entry_free & ~(write_port0 | write_port1)) | removed_entry;
    end
  end

  // payload of the granted entries

  always_comb begin
    read0_key = 56'd0;
    read0_context = 8'd0;
    read0_banks = 16'd0;
    read0_north_bucket = 8'd0;
    read0_south_bucket = 8'd0;
    read0_tag = 5'd0;
    read1_key = 56'd0;
    read1_context = 8'd0;
    read1_banks = 16'd0;
    read1_north_bucket = 8'd0;
    read1_south_bucket = 8'd0;
    read1_tag = 5'd0;
    for (int entry = 0; entry < 8; entry++) begin
      read0_key = read0_key | ({56{read0_entry[entry]}} & entry_key[entry]);
      read0_context = read0_context | ({8{read0_entry[entry]}} & entry_context[entry]);
      read0_banks = read0_banks | ({16{read0_entry[entry]}} & entry_banks[entry]);
      read0_north_bucket = read0_north_bucket | ({8{read0_entry[entry]}} & entry_north_bucket[entry]);
      read0_south_bucket = read0_south_bucket | ({8{read0_entry[entry]}} & entry_south_bucket[entry]);
      read0_tag = read0_tag | ({5{read0_entry[entry]}} & entry_tag[entry]);
      read1_key = read1_key | ({56{read1_entry[entry]}} & entry_key[entry]);
      read1_context = read1_context | ({8{read1_entry[entry]}} & entry_context[entry]);
      read1_banks = read1_banks | ({16{read1_entry[entry]}} & entry_banks[entry]);
      read1_north_bucket = read1_north_bucket | ({8{read1_entry[entry]}} & entry_north_bucket[entry]);
      read1_south_bucket = read1_south_bucket | ({8{read1_entry[entry]}} & entry_south_bucket[entry]);
      read1_tag = read1_tag | ({5{read1_entry[entry]}} & entry_tag[entry]);
    end
  end

endmodule
