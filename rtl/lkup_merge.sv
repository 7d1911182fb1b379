module lkup_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slot0_valid,
  input  logic [4:0]   slot0_tag,
  input  logic [7:0]   slot0_context,
  input  logic [15:0]  slot0_banks,
  input  logic [7:0]   slot0_north_bucket,
  input  logic [7:0]   slot0_south_bucket,
  input  logic         slot1_valid,
  input  logic         slot1_shared,
  input  logic [4:0]   slot1_tag,
  input  logic [7:0]   slot1_context,
  input  logic [15:0]  slot1_banks,
  input  logic [7:0]   slot1_north_bucket,
  input  logic [7:0]   slot1_south_bucket,
  input  logic         mover_valid,
  input  logic [3:0]   mover_bank,
  input  logic [7:0]   mover_bucket,
  input  logic         stash0_hit,
  input  logic [25:0]  stash0_result,
  input  logic         stash1_hit,
  input  logic [25:0]  stash1_result,
  input  logic [15:0]  capture_hit,
  input  logic [31:0]  capture_slot,
  input  logic [415:0] capture_result,
  input  logic [895:0] capture_key,
  input  logic [63:0]  capture_valid_slots,
  input  logic [15:0]  capture_bad,
  input  logic [15:0]  capture_ce,
  input  logic [15:0]  capture_ue,
  output logic         lookup0_valid,
  output logic [4:0]   lookup0_tag,
  output logic         lookup0_hit,
  output logic [25:0]  lookup0_result,
  output logic [7:0]   lookup0_context,
  output logic         lookup1_valid,
  output logic [4:0]   lookup1_tag,
  output logic         lookup1_hit,
  output logic [25:0]  lookup1_result,
  output logic [7:0]   lookup1_context,
  output logic         mover_rsp_valid,
  output logic         mover_rsp_hit,
  output logic [1:0]   mover_rsp_slot,
  output logic [25:0]  mover_rsp_result,
  output logic [55:0]  mover_rsp_key,
  output logic [3:0]   mover_rsp_valid_slots,
  output logic         mover_rsp_bad,
  output logic [15:0]  ce_count,
  output logic [15:0]  ue_count,
  output logic         scrub_valid,
  output logic [3:0]   scrub_bank,
  output logic [7:0]   scrub_bucket,
  input  logic         scrub_taken
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // slot records: tag, context, north and south bank, north and south bucket

  function automatic logic [2:0] bank_index(input logic [7:0] onehot);
    bank_index = 3'd0;
    for (int bank = 0; bank < 8; bank++) begin
      if (onehot[bank]) begin
        bank_index = bank_index | 3'(bank);
      end
    end
  endfunction

  logic [34:0] slot0_record;
  logic [35:0] slot1_record;
  logic [11:0] mover_record;

  assign slot0_record = {slot0_tag, slot0_context, bank_index(slot0_banks[7:0]),
                         bank_index(slot0_banks[15:8]), slot0_north_bucket, slot0_south_bucket};
  assign slot1_record = {slot1_shared, slot1_tag, slot1_context, bank_index(slot1_banks[7:0]),
                         bank_index(slot1_banks[15:8]), slot1_north_bucket, slot1_south_bucket};
  assign mover_record = {mover_bank, mover_bucket};

  // delays to the capture edge, the stash outcome joining at the second stage

  logic        slot0_early_valid;
  logic [34:0] slot0_early;
  logic        slot1_early_valid;
  logic [35:0] slot1_early;
  logic        slot0_late_valid;
  logic        slot1_late_valid;
  logic        mover_late_valid;
  logic [34:0] slot0_late;
  logic [35:0] slot1_late;
  logic [11:0] mover_late;
  logic        stash0_late_hit;
  logic [25:0] stash0_late_result;
  logic        stash1_late_hit;
  logic [25:0] stash1_late_result;

  lkup_delay #(.WIDTH(35), .DEPTH(1)) u_slot0_early (
    .clk(clk),
    .reset_n(reset_q),
    .scan_en(scan_en),
    .in_valid(slot0_valid),
    .in_data(slot0_record),
    .out_valid(slot0_early_valid),
    .out_data(slot0_early)
  );

  lkup_delay #(.WIDTH(36), .DEPTH(1)) u_slot1_early (
    .clk(clk),
    .reset_n(reset_q),
    .scan_en(scan_en),
    .in_valid(slot1_valid),
    .in_data(slot1_record),
    .out_valid(slot1_early_valid),
    .out_data(slot1_early)
  );

  lkup_delay #(.WIDTH(62), .DEPTH(5)) u_slot0_late (
    .clk(clk),
    .reset_n(reset_q),
    .scan_en(scan_en),
    .in_valid(slot0_early_valid),
    .in_data({stash0_hit, stash0_result, slot0_early}),
    .out_valid(slot0_late_valid),
    .out_data({stash0_late_hit, stash0_late_result, slot0_late})
  );

  lkup_delay #(.WIDTH(63), .DEPTH(5)) u_slot1_late (
    .clk(clk),
    .reset_n(reset_q),
    .scan_en(scan_en),
    .in_valid(slot1_early_valid),
    .in_data({stash1_hit, stash1_result, slot1_early}),
    .out_valid(slot1_late_valid),
    .out_data({stash1_late_hit, stash1_late_result, slot1_late})
  );

  lkup_delay #(.WIDTH(12), .DEPTH(6)) u_mover_late (
    .clk(clk),
    .reset_n(reset_q),
    .scan_en(scan_en),
    .in_valid(mover_valid),
    .in_data(mover_record),
    .out_valid(mover_late_valid),
    .out_data(mover_late)
  );

  // bank reads of each slot

  logic [4:0]  slot_tag [2];
  logic [7:0]  slot_context [2];
  logic [2:0]  north_bank [2];
  logic [2:0]  south_bank [2];
  logic [7:0]  north_onehot [2];
  logic [7:0]  south_onehot [2];
  logic [7:0]  north_bucket [2];
  logic [7:0]  south_bucket [2];
  logic [1:0]  slot_reads;
  logic [1:0]  north_hit;
  logic [1:0]  south_hit;
  logic [25:0] north_result [2];
  logic [25:0] south_result [2];
  logic [1:0]  north_ce;
  logic [1:0]  south_ce;
  logic [1:0]  north_ue;
  logic [1:0]  south_ue;

  logic slot1_repeats;

  assign {slot_tag[0], slot_context[0], north_bank[0], south_bank[0], north_bucket[0],
          south_bucket[0]} = slot0_late;
  assign {slot1_repeats, slot_tag[1], slot_context[1], north_bank[1], south_bank[1],
          north_bucket[1], south_bucket[1]} = slot1_late;

  assign north_onehot[0] = 8'd1 << north_bank[0];
  assign south_onehot[0] = 8'd1 << south_bank[0];
  assign north_onehot[1] = 8'd1 << north_bank[1];
  assign south_onehot[1] = 8'd1 << south_bank[1];

  // a shared slot 1 reads no bank of its own
  assign slot_reads[0] = slot0_late_valid;
  assign slot_reads[1] = slot1_late_valid && !slot1_repeats;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      north_hit[slot] = 1'b0;
      south_hit[slot] = 1'b0;
      north_result[slot] = 26'd0;
      south_result[slot] = 26'd0;
      north_ce[slot] = 1'b0;
      south_ce[slot] = 1'b0;
      north_ue[slot] = 1'b0;
      south_ue[slot] = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        north_hit[slot] = north_hit[slot]
                        | (north_onehot[slot][bank] & capture_hit[bank] & !capture_bad[bank]);
        north_result[slot] = north_result[slot]
                           | ({26{north_onehot[slot][bank]}} & capture_result[26 * bank +: 26]);
        north_ce[slot] = north_ce[slot] | (north_onehot[slot][bank] & capture_ce[bank]);
        north_ue[slot] = north_ue[slot] | (north_onehot[slot][bank] & capture_ue[bank]);
        south_hit[slot] = south_hit[slot]
                        | (south_onehot[slot][bank] & capture_hit[8 + bank] & !capture_bad[8 + bank]);
        south_result[slot] = south_result[slot]
                           | ({26{south_onehot[slot][bank]}} & capture_result[26 * (8 + bank) +: 26]);
        south_ce[slot] = south_ce[slot] | (south_onehot[slot][bank] & capture_ce[8 + bank]);
        south_ue[slot] = south_ue[slot] | (south_onehot[slot][bank] & capture_ue[8 + bank]);
      end
    end
  end

  // north first, then south, then stash

  logic [1:0]  stash_hit;
  logic [25:0] stash_result [2];
  logic [1:0]  own_hit;
  logic [25:0] own_result [2];

  assign stash_hit = {stash1_late_hit, stash0_late_hit};
  assign stash_result[0] = stash0_late_result;
  assign stash_result[1] = stash1_late_result;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      own_hit[slot] = north_hit[slot] || south_hit[slot] || stash_hit[slot];
      if (north_hit[slot]) begin
        own_result[slot] = north_result[slot];
      end else if (south_hit[slot]) begin
        own_result[slot] = south_result[slot];
      end else if (stash_hit[slot]) begin
        own_result[slot] = stash_result[slot];
      end else begin
        own_result[slot] = 26'd0;
      end
    end
  end

  // merge register

  logic lookup0_clk;
  logic lookup1_clk;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      lookup0_valid <= 1'b0;
      lookup1_valid <= 1'b0;
    end else begin
      lookup0_valid <= slot0_late_valid;
      lookup1_valid <= slot1_late_valid;
    end
  end

  lkup_clock_gate u_lookup0_gate (
    .clk(clk),
    .enable(slot0_late_valid),
    .test_enable(scan_en),
    .gated_clk(lookup0_clk)
  );

  lkup_clock_gate u_lookup1_gate (
    .clk(clk),
    .enable(slot1_late_valid),
    .test_enable(scan_en),
    .gated_clk(lookup1_clk)
  );

  always_ff @(posedge lookup0_clk) begin
    lookup0_tag <= slot_tag[0];
    lookup0_context <= slot_context[0];
    lookup0_hit <= own_hit[0];
    lookup0_result <= own_result[0];
  end

  // a shared slot 1 repeats the outcome of slot 0
  always_ff @(posedge lookup1_clk) begin
    lookup1_tag <= slot_tag[1];
    lookup1_context <= slot_context[1];
    lookup1_hit <= slot1_repeats ? own_hit[0] : own_hit[1];
    lookup1_result <= slot1_repeats ? own_result[0] : own_result[1];
  end

  // mover response

  logic [15:0] mover_onehot;
  logic        mover_hit;
  logic [1:0]  mover_slot;
  logic [25:0] mover_result;
  logic [55:0] mover_key;
  logic [3:0]  mover_valid_slots;
  logic        mover_bad;
  logic        mover_ce;
  logic        mover_ue;

  logic [3:0] mover_late_bank;
  logic [7:0] mover_late_bucket;

  assign {mover_late_bank, mover_late_bucket} = mover_late;
  assign mover_onehot = 16'd1 << mover_late_bank;

  always_comb begin
    mover_hit = 1'b0;
    mover_slot = 2'd0;
    mover_result = 26'd0;
    mover_key = 56'd0;
    mover_valid_slots = 4'd0;
    mover_bad = 1'b0;
    mover_ce = 1'b0;
    mover_ue = 1'b0;
    for (int bank = 0; bank < 16; bank++) begin
      mover_hit = mover_hit | (mover_onehot[bank] & capture_hit[bank]);
      mover_slot = mover_slot | ({2{mover_onehot[bank]}} & capture_slot[2 * bank +: 2]);
      mover_result = mover_result | ({26{mover_onehot[bank]}} & capture_result[26 * bank +: 26]);
      mover_key = mover_key | ({56{mover_onehot[bank]}} & capture_key[56 * bank +: 56]);
      mover_valid_slots = mover_valid_slots
                        | ({4{mover_onehot[bank]}} & capture_valid_slots[4 * bank +: 4]);
      mover_bad = mover_bad | (mover_onehot[bank] & capture_bad[bank]);
      mover_ce = mover_ce | (mover_onehot[bank] & capture_ce[bank]);
      mover_ue = mover_ue | (mover_onehot[bank] & capture_ue[bank]);
    end
  end

  logic mover_rsp_clk;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      mover_rsp_valid <= 1'b0;
    end else begin
      mover_rsp_valid <= mover_late_valid;
    end
  end

  lkup_clock_gate u_mover_rsp_gate (
    .clk(clk),
    .enable(mover_late_valid),
    .test_enable(scan_en),
    .gated_clk(mover_rsp_clk)
  );

  always_ff @(posedge mover_rsp_clk) begin
    mover_rsp_hit <= mover_hit;
    mover_rsp_slot <= mover_slot;
    mover_rsp_result <= mover_result;
    mover_rsp_key <= mover_key;
    mover_rsp_valid_slots <= mover_valid_slots;
    mover_rsp_bad <= mover_bad;
  end

  // error events of this cycle's reads, counted an edge later

  logic [4:0] ce_events;
  logic [4:0] ue_events;
  logic [2:0] ce_delta;
  logic [2:0] ue_delta;

  assign ce_events = {mover_late_valid && mover_ce,
                      slot_reads[1] && south_ce[1], slot_reads[1] && north_ce[1],
                      slot_reads[0] && south_ce[0], slot_reads[0] && north_ce[0]};
  assign ue_events = {mover_late_valid && mover_ue,
                      slot_reads[1] && south_ue[1], slot_reads[1] && north_ue[1],
                      slot_reads[0] && south_ue[0], slot_reads[0] && north_ue[0]};

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ce_delta <= 3'd0;
      ue_delta <= 3'd0;
    end else begin
      ce_delta <= 3'(ce_events[0]) + 3'(ce_events[1]) + 3'(ce_events[2])
                + 3'(ce_events[3]) + 3'(ce_events[4]);
      ue_delta <= 3'(ue_events[0]) + 3'(ue_events[1]) + 3'(ue_events[2])
                + 3'(ue_events[3]) + 3'(ue_events[4]);
    end
  end

  // the outputs include the pending delta, so a snapshot taken with the mover's response
  // already counts that read
  logic [15:0] ce_total;
  logic [15:0] ue_total;
  logic [16:0] ce_sum;
  logic [16:0] ue_sum;

  assign ce_sum = {1'b0, ce_total} + {14'd0, ce_delta};
  assign ue_sum = {1'b0, ue_total} + {14'd0, ue_delta};
  assign ce_count = ce_sum[16] ? 16'hffff : ce_sum[15:0];
  assign ue_count = ue_sum[16] ? 16'hffff : ue_sum[15:0];

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ce_total <= 16'd0;
      ue_total <= 16'd0;
    end else begin
      ce_total <= ce_count;
      ue_total <= ue_count;
    end
  end

  // scrub slot, loaded by the first correctable read while none is pending

  logic       scrub_event;
  logic [3:0] event_bank;
  logic [7:0] event_bucket;

  always_comb begin
    scrub_event = 1'b1;
    event_bank = 4'd0;
    event_bucket = 8'd0;
    if (slot_reads[0] && north_ce[0]) begin
      event_bank = {1'b0, north_bank[0]};
      event_bucket = north_bucket[0];
    end else if (slot_reads[0] && south_ce[0]) begin
      event_bank = {1'b1, south_bank[0]};
      event_bucket = south_bucket[0];
    end else if (slot_reads[1] && north_ce[1]) begin
      event_bank = {1'b0, north_bank[1]};
      event_bucket = north_bucket[1];
    end else if (slot_reads[1] && south_ce[1]) begin
      event_bank = {1'b1, south_bank[1]};
      event_bucket = south_bucket[1];
    end else if (mover_late_valid && mover_ce) begin
      event_bank = mover_late_bank;
      event_bucket = mover_late_bucket;
    end else begin
      scrub_event = 1'b0;
    end
  end

  logic scrub_load;
  logic scrub_clk;

  assign scrub_load = !scrub_valid && scrub_event;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      scrub_valid <= 1'b0;
    end else if (scrub_taken) begin
      scrub_valid <= 1'b0;
    end else if (scrub_event) begin
      scrub_valid <= 1'b1;
    end
  end

  lkup_clock_gate u_scrub_gate (
    .clk(clk),
    .enable(scrub_load),
    .test_enable(scan_en),
    .gated_clk(scrub_clk)
  );

  always_ff @(posedge scrub_clk) begin
    scrub_bank <= event_bank;
    scrub_bucket <= event_bucket;
  end

endmodule
