module lkup_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        key0_valid,
  input  logic [63:0] key0_data,
  output logic        key0_ready,
  input  logic        key1_valid,
  input  logic [63:0] key1_data,
  output logic        key1_ready,
  output logic        res0_valid,
  output logic [34:0] res0_data,
  input  logic        res0_ready,
  output logic        res1_valid,
  output logic [34:0] res1_data,
  input  logic        res1_ready,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int STASH_DEPTH = 16;

  // resets

  logic core_reset_n;
  logic apb_reset_n;

  lkup_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  lkup_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_in_n(presetn),
    .test_mode(test_mode),
    .reset_out_n(apb_reset_n)
  );

  // the flow stitches the scan chains
  assign scan_out = 16'd0;

  // key ports and hashes

  logic        key_ready;
  logic        core_ready;
  logic [7:0]  queue_occupied;
  logic        grant_one;
  logic        grant_two;
  logic [5:0]  release_count;
  logic [1:0]  port_valid;
  logic [63:0] port0_data;
  logic [63:0] port1_data;
  logic [10:0] port0_north_loc;
  logic [10:0] port0_south_loc;
  logic [10:0] port1_north_loc;
  logic [10:0] port1_south_loc;

  lkup_key_port u_key_port (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .key0_valid(key0_valid),
    .key0_data(key0_data),
    .key1_valid(key1_valid),
    .key1_data(key1_data),
    .key_ready(key_ready),
    .core_ready(core_ready),
    .queue_occupied(queue_occupied),
    .grant_one(grant_one),
    .grant_two(grant_two),
    .release_count(release_count),
    .port_valid(port_valid),
    .port0_data(port0_data),
    .port1_data(port1_data)
  );

  assign key0_ready = key_ready;
  assign key1_ready = key_ready;

  lkup_hash u_hash0 (
    .key(port0_data[55:0]),
    .north_loc(port0_north_loc),
    .south_loc(port0_south_loc)
  );

  lkup_hash u_hash1 (
    .key(port1_data[55:0]),
    .north_loc(port1_north_loc),
    .south_loc(port1_south_loc)
  );

  // queue and matcher

  logic [3:0]  remove;
  logic [3:0]  window_valid;
  logic [63:0] window_banks;
  logic [31:0] window_entry;
  logic [2:0]  window_link;
  logic [15:0] busy;
  logic        slot0_valid;
  logic [7:0]  slot0_entry;
  logic        slot1_valid;
  logic        slot1_shared;
  logic [7:0]  slot1_entry;
  logic [55:0] read0_key;
  logic [7:0]  read0_context;
  logic [15:0] read0_banks;
  logic [7:0]  read0_north_bucket;
  logic [7:0]  read0_south_bucket;
  logic [4:0]  read0_tag;
  logic [55:0] read1_key;
  logic [7:0]  read1_context;
  logic [15:0] read1_banks;
  logic [7:0]  read1_north_bucket;
  logic [7:0]  read1_south_bucket;
  logic [4:0]  read1_tag;

  lkup_queue u_queue (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .port_valid(port_valid),
    .port0_data(port0_data),
    .port1_data(port1_data),
    .port0_north_loc(port0_north_loc),
    .port0_south_loc(port0_south_loc),
    .port1_north_loc(port1_north_loc),
    .port1_south_loc(port1_south_loc),
    .remove(remove),
    .occupied(queue_occupied),
    .window_valid(window_valid),
    .window_banks(window_banks),
    .window_entry(window_entry),
    .window_link(window_link),
    .read0_entry(slot0_entry),
    .read1_entry(slot1_entry),
    .read0_key(read0_key),
    .read0_context(read0_context),
    .read0_banks(read0_banks),
    .read0_north_bucket(read0_north_bucket),
    .read0_south_bucket(read0_south_bucket),
    .read0_tag(read0_tag),
    .read1_key(read1_key),
    .read1_context(read1_context),
    .read1_banks(read1_banks),
    .read1_north_bucket(read1_north_bucket),
    .read1_south_bucket(read1_south_bucket),
    .read1_tag(read1_tag)
  );

  logic        mover_req_valid;
  logic [3:0]  mover_req_bank;
  logic [2:0]  mover_req_op;
  logic [7:0]  mover_req_bucket;
  logic [55:0] mover_req_key;
  logic [1:0]  mover_req_slot;
  logic [25:0] mover_req_result;
  logic [3:0]  mover_req_inject;
  logic        mover_req_urgent;
  logic        mover_grant;
  logic        mover_valid;
  logic [3:0]  mover_bank;
  logic [2:0]  mover_op;
  logic [7:0]  mover_bucket;
  logic [55:0] mover_key;
  logic [1:0]  mover_slot;
  logic [25:0] mover_result;
  logic [3:0]  mover_inject;

  lkup_matcher u_matcher (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .busy(busy),
    .window_valid(window_valid),
    .window_banks(window_banks),
    .window_entry(window_entry),
    .window_link(window_link),
    .remove(remove),
    .grant_one(grant_one),
    .grant_two(grant_two),
    .core_ready(core_ready),
    .mover_req_valid(mover_req_valid),
    .mover_req_bank(mover_req_bank),
    .mover_req_op(mover_req_op),
    .mover_req_bucket(mover_req_bucket),
    .mover_req_key(mover_req_key),
    .mover_req_slot(mover_req_slot),
    .mover_req_result(mover_req_result),
    .mover_req_inject(mover_req_inject),
    .mover_req_urgent(mover_req_urgent),
    .mover_grant(mover_grant),
    .slot0_valid(slot0_valid),
    .slot0_entry(slot0_entry),
    .slot1_valid(slot1_valid),
    .slot1_shared(slot1_shared),
    .slot1_entry(slot1_entry),
    .mover_valid(mover_valid),
    .mover_bank(mover_bank),
    .mover_op(mover_op),
    .mover_bucket(mover_bucket),
    .mover_key(mover_key),
    .mover_slot(mover_slot),
    .mover_result(mover_result),
    .mover_inject(mover_inject)
  );

  // bank ports, bank g at index g (north 0 to 7, south 8 to 15)

  logic [15:0] request_valid;
  logic [2:0]  request_op [16];
  logic [7:0]  request_bucket [16];
  logic [55:0] request_key [16];
  logic [1:0]  request_slot [16];
  logic [25:0] request_result [16];
  logic [3:0]  request_inject [16];
  logic [15:0] response_hit;
  logic [1:0]  response_slot [16];
  logic [25:0] response_result [16];
  logic [55:0] response_key [16];
  logic [3:0]  response_valid [16];
  logic [15:0] response_bad;
  logic [15:0] response_ce;
  logic [15:0] response_ue;
  logic [15:0]  capture_hit;
  logic [31:0]  capture_slot;
  logic [415:0] capture_result;
  logic [895:0] capture_key;
  logic [63:0]  capture_valid_slots;
  logic [15:0]  capture_bad;
  logic [15:0]  capture_ce;
  logic [15:0]  capture_ue;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    lkup_bank_port u_bank_port (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .slot0_select(slot0_valid && read0_banks[bank]),
      .slot0_key(read0_key),
      .slot0_bucket(bank < 8 ? read0_north_bucket : read0_south_bucket),
      .slot1_select(slot1_valid && !slot1_shared && read1_banks[bank]),
      .slot1_key(read1_key),
      .slot1_bucket(bank < 8 ? read1_north_bucket : read1_south_bucket),
      .mover_select(mover_valid && mover_bank == 4'(bank)),
      .mover_op(mover_op),
      .mover_bucket(mover_bucket),
      .mover_key(mover_key),
      .mover_slot(mover_slot),
      .mover_result(mover_result),
      .mover_inject(mover_inject),
      .req_valid(request_valid[bank]),
      .req_op(request_op[bank]),
      .req_bucket(request_bucket[bank]),
      .req_key(request_key[bank]),
      .req_slot(request_slot[bank]),
      .req_result(request_result[bank]),
      .req_inject(request_inject[bank]),
      .rsp_hit(response_hit[bank]),
      .rsp_slot(response_slot[bank]),
      .rsp_result(response_result[bank]),
      .rsp_key(response_key[bank]),
      .rsp_valid(response_valid[bank]),
      .rsp_bad(response_bad[bank]),
      .rsp_ce(response_ce[bank]),
      .rsp_ue(response_ue[bank]),
      .capture_hit(capture_hit[bank]),
      .capture_slot(capture_slot[2 * bank +: 2]),
      .capture_result(capture_result[26 * bank +: 26]),
      .capture_key(capture_key[56 * bank +: 56]),
      .capture_valid_slots(capture_valid_slots[4 * bank +: 4]),
      .capture_bad(capture_bad[bank]),
      .capture_ce(capture_ce[bank]),
      .capture_ue(capture_ue[bank])
    );
  end

  // tiles, north bank n being bank n mod 2 of u_tile_n(n/2), south likewise

  lkup_tile u_tile_n0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .bank0_req_valid(request_valid[0]),
    .bank0_req_op(request_op[0]),
    .bank0_req_bucket(request_bucket[0]),
    .bank0_req_key(request_key[0]),
    .bank0_req_slot(request_slot[0]),
    .bank0_req_result(request_result[0]),
    .bank0_req_inject(request_inject[0]),
    .bank0_rsp_hit(response_hit[0]),
    .bank0_rsp_slot(response_slot[0]),
    .bank0_rsp_result(response_result[0]),
    .bank0_rsp_key(response_key[0]),
    .bank0_rsp_valid(response_valid[0]),
    .bank0_rsp_bad(response_bad[0]),
    .bank0_rsp_ce(response_ce[0]),
    .bank0_rsp_ue(response_ue[0]),
    .bank1_req_valid(request_valid[1]),
    .bank1_req_op(request_op[1]),
    .bank1_req_bucket(request_bucket[1]),
    .bank1_req_key(request_key[1]),
    .bank1_req_slot(request_slot[1]),
    .bank1_req_result(request_result[1]),
    .bank1_req_inject(request_inject[1]),
    .bank1_rsp_hit(response_hit[1]),
    .bank1_rsp_slot(response_slot[1]),
    .bank1_rsp_result(response_result[1]),
    .bank1_rsp_key(response_key[1]),
    .bank1_rsp_valid(response_valid[1]),
    .bank1_rsp_bad(response_bad[1]),
    .bank1_rsp_ce(response_ce[1]),
    .bank1_rsp_ue(response_ue[1]),
    .busy(busy[1:0])
  );

  lkup_tile u_tile_n1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .bank0_req_valid(request_valid[2]),
    .bank0_req_op(request_op[2]),
    .bank0_req_bucket(request_bucket[2]),
    .bank0_req_key(request_key[2]),
    .bank0_req_slot(request_slot[2]),
    .bank0_req_result(request_result[2]),
    .bank0_req_inject(request_inject[2]),
    .bank0_rsp_hit(response_hit[2]),
    .bank0_rsp_slot(response_slot[2]),
    .bank0_rsp_result(response_result[2]),
    .bank0_rsp_key(response_key[2]),
    .bank0_rsp_valid(response_valid[2]),
    .bank0_rsp_bad(response_bad[2]),
    .bank0_rsp_ce(response_ce[2]),
    .bank0_rsp_ue(response_ue[2]),
    .bank1_req_valid(request_valid[3]),
    .bank1_req_op(request_op[3]),
    .bank1_req_bucket(request_bucket[3]),
    .bank1_req_key(request_key[3]),
    .bank1_req_slot(request_slot[3]),
    .bank1_req_result(request_result[3]),
    .bank1_req_inject(request_inject[3]),
    .bank1_rsp_hit(response_hit[3]),
    .bank1_rsp_slot(response_slot[3]),
    .bank1_rsp_result(response_result[3]),
    .bank1_rsp_key(response_key[3]),
    .bank1_rsp_valid(response_valid[3]),
    .bank1_rsp_bad(response_bad[3]),
    .bank1_rsp_ce(response_ce[3]),
    .bank1_rsp_ue(response_ue[3]),
    .busy(busy[3:2])
  );

  lkup_tile u_tile_n2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .bank0_req_valid(request_valid[4]),
    .bank0_req_op(request_op[4]),
    .bank0_req_bucket(request_bucket[4]),
    .bank0_req_key(request_key[4]),
    .bank0_req_slot(request_slot[4]),
    .bank0_req_result(request_result[4]),
    .bank0_req_inject(request_inject[4]),
    .bank0_rsp_hit(response_hit[4]),
    .bank0_rsp_slot(response_slot[4]),
    .bank0_rsp_result(response_result[4]),
    .bank0_rsp_key(response_key[4]),
    .bank0_rsp_valid(response_valid[4]),
    .bank0_rsp_bad(response_bad[4]),
    .bank0_rsp_ce(response_ce[4]),
    .bank0_rsp_ue(response_ue[4]),
    .bank1_req_valid(request_valid[5]),
    .bank1_req_op(request_op[5]),
    .bank1_req_bucket(request_bucket[5]),
    .bank1_req_key(request_key[5]),
    .bank1_req_slot(request_slot[5]),
    .bank1_req_result(request_result[5]),
    .bank1_req_inject(request_inject[5]),
    .bank1_rsp_hit(response_hit[5]),
    .bank1_rsp_slot(response_slot[5]),
    .bank1_rsp_result(response_result[5]),
    .bank1_rsp_key(response_key[5]),
    .bank1_rsp_valid(response_valid[5]),
    .bank1_rsp_bad(response_bad[5]),
    .bank1_rsp_ce(response_ce[5]),
    .bank1_rsp_ue(response_ue[5]),
    .busy(busy[5:4])
  );

  lkup_tile u_tile_n3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .bank0_req_valid(request_valid[6]),
    .bank0_req_op(request_op[6]),
    .bank0_req_bucket(request_bucket[6]),
    .bank0_req_key(request_key[6]),
    .bank0_req_slot(request_slot[6]),
    .bank0_req_result(request_result[6]),
    .bank0_req_inject(request_inject[6]),
    .bank0_rsp_hit(response_hit[6]),
    .bank0_rsp_slot(response_slot[6]),
    .bank0_rsp_result(response_result[6]),
    .bank0_rsp_key(response_key[6]),
    .bank0_rsp_valid(response_valid[6]),
    .bank0_rsp_bad(response_bad[6]),
    .bank0_rsp_ce(response_ce[6]),
    .bank0_rsp_ue(response_ue[6]),
    .bank1_req_valid(request_valid[7]),
    .bank1_req_op(request_op[7]),
    .bank1_req_bucket(request_bucket[7]),
    .bank1_req_key(request_key[7]),
    .bank1_req_slot(request_slot[7]),
    .bank1_req_result(request_result[7]),
    .bank1_req_inject(request_inject[7]),
    .bank1_rsp_hit(response_hit[7]),
    .bank1_rsp_slot(response_slot[7]),
    .bank1_rsp_result(response_result[7]),
    .bank1_rsp_key(response_key[7]),
    .bank1_rsp_valid(response_valid[7]),
    .bank1_rsp_bad(response_bad[7]),
    .bank1_rsp_ce(response_ce[7]),
    .bank1_rsp_ue(response_ue[7]),
    .busy(busy[7:6])
  );

  lkup_tile u_tile_s0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .bank0_req_valid(request_valid[8]),
    .bank0_req_op(request_op[8]),
    .bank0_req_bucket(request_bucket[8]),
    .bank0_req_key(request_key[8]),
    .bank0_req_slot(request_slot[8]),
    .bank0_req_result(request_result[8]),
    .bank0_req_inject(request_inject[8]),
    .bank0_rsp_hit(response_hit[8]),
    .bank0_rsp_slot(response_slot[8]),
    .bank0_rsp_result(response_result[8]),
    .bank0_rsp_key(response_key[8]),
    .bank0_rsp_valid(response_valid[8]),
    .bank0_rsp_bad(response_bad[8]),
    .bank0_rsp_ce(response_ce[8]),
    .bank0_rsp_ue(response_ue[8]),
    .bank1_req_valid(request_valid[9]),
    .bank1_req_op(request_op[9]),
    .bank1_req_bucket(request_bucket[9]),
    .bank1_req_key(request_key[9]),
    .bank1_req_slot(request_slot[9]),
    .bank1_req_result(request_result[9]),
    .bank1_req_inject(request_inject[9]),
    .bank1_rsp_hit(response_hit[9]),
    .bank1_rsp_slot(response_slot[9]),
    .bank1_rsp_result(response_result[9]),
    .bank1_rsp_key(response_key[9]),
    .bank1_rsp_valid(response_valid[9]),
    .bank1_rsp_bad(response_bad[9]),
    .bank1_rsp_ce(response_ce[9]),
    .bank1_rsp_ue(response_ue[9]),
    .busy(busy[9:8])
  );

  lkup_tile u_tile_s1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .bank0_req_valid(request_valid[10]),
    .bank0_req_op(request_op[10]),
    .bank0_req_bucket(request_bucket[10]),
    .bank0_req_key(request_key[10]),
    .bank0_req_slot(request_slot[10]),
    .bank0_req_result(request_result[10]),
    .bank0_req_inject(request_inject[10]),
    .bank0_rsp_hit(response_hit[10]),
    .bank0_rsp_slot(response_slot[10]),
    .bank0_rsp_result(response_result[10]),
    .bank0_rsp_key(response_key[10]),
    .bank0_rsp_valid(response_valid[10]),
    .bank0_rsp_bad(response_bad[10]),
    .bank0_rsp_ce(response_ce[10]),
    .bank0_rsp_ue(response_ue[10]),
    .bank1_req_valid(request_valid[11]),
    .bank1_req_op(request_op[11]),
    .bank1_req_bucket(request_bucket[11]),
    .bank1_req_key(request_key[11]),
    .bank1_req_slot(request_slot[11]),
    .bank1_req_result(request_result[11]),
    .bank1_req_inject(request_inject[11]),
    .bank1_rsp_hit(response_hit[11]),
    .bank1_rsp_slot(response_slot[11]),
    .bank1_rsp_result(response_result[11]),
    .bank1_rsp_key(response_key[11]),
    .bank1_rsp_valid(response_valid[11]),
    .bank1_rsp_bad(response_bad[11]),
    .bank1_rsp_ce(response_ce[11]),
    .bank1_rsp_ue(response_ue[11]),
    .busy(busy[11:10])
  );

  lkup_tile u_tile_s2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .bank0_req_valid(request_valid[12]),
    .bank0_req_op(request_op[12]),
    .bank0_req_bucket(request_bucket[12]),
    .bank0_req_key(request_key[12]),
    .bank0_req_slot(request_slot[12]),
    .bank0_req_result(request_result[12]),
    .bank0_req_inject(request_inject[12]),
    .bank0_rsp_hit(response_hit[12]),
    .bank0_rsp_slot(response_slot[12]),
    .bank0_rsp_result(response_result[12]),
    .bank0_rsp_key(response_key[12]),
    .bank0_rsp_valid(response_valid[12]),
    .bank0_rsp_bad(response_bad[12]),
    .bank0_rsp_ce(response_ce[12]),
    .bank0_rsp_ue(response_ue[12]),
    .bank1_req_valid(request_valid[13]),
    .bank1_req_op(request_op[13]),
    .bank1_req_bucket(request_bucket[13]),
    .bank1_req_key(request_key[13]),
    .bank1_req_slot(request_slot[13]),
    .bank1_req_result(request_result[13]),
    .bank1_req_inject(request_inject[13]),
    .bank1_rsp_hit(response_hit[13]),
    .bank1_rsp_slot(response_slot[13]),
    .bank1_rsp_result(response_result[13]),
    .bank1_rsp_key(response_key[13]),
    .bank1_rsp_valid(response_valid[13]),
    .bank1_rsp_bad(response_bad[13]),
    .bank1_rsp_ce(response_ce[13]),
    .bank1_rsp_ue(response_ue[13]),
    .busy(busy[13:12])
  );

  lkup_tile u_tile_s3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .bank0_req_valid(request_valid[14]),
    .bank0_req_op(request_op[14]),
    .bank0_req_bucket(request_bucket[14]),
    .bank0_req_key(request_key[14]),
    .bank0_req_slot(request_slot[14]),
    .bank0_req_result(request_result[14]),
    .bank0_req_inject(request_inject[14]),
    .bank0_rsp_hit(response_hit[14]),
    .bank0_rsp_slot(response_slot[14]),
    .bank0_rsp_result(response_result[14]),
    .bank0_rsp_key(response_key[14]),
    .bank0_rsp_valid(response_valid[14]),
    .bank0_rsp_bad(response_bad[14]),
    .bank0_rsp_ce(response_ce[14]),
    .bank0_rsp_ue(response_ue[14]),
    .bank1_req_valid(request_valid[15]),
    .bank1_req_op(request_op[15]),
    .bank1_req_bucket(request_bucket[15]),
    .bank1_req_key(request_key[15]),
    .bank1_req_slot(request_slot[15]),
    .bank1_req_result(request_result[15]),
    .bank1_req_inject(request_inject[15]),
    .bank1_rsp_hit(response_hit[15]),
    .bank1_rsp_slot(response_slot[15]),
    .bank1_rsp_result(response_result[15]),
    .bank1_rsp_key(response_key[15]),
    .bank1_rsp_valid(response_valid[15]),
    .bank1_rsp_bad(response_bad[15]),
    .bank1_rsp_ce(response_ce[15]),
    .bank1_rsp_ue(response_ue[15]),
    .busy(busy[15:14])
  );
  // stash

  logic        stash0_hit;
  logic [25:0] stash0_result;
  logic        stash1_hit;
  logic [25:0] stash1_result;
  logic [55:0] stash_search_key;
  logic        stash_search_hit;
  logic [3:0]  stash_search_index;
  logic [25:0] stash_search_result;
  logic [3:0]  stash_read_index;
  logic        stash_read_valid;
  logic [55:0] stash_read_key;
  logic [25:0] stash_read_result;
  logic        stash_free;
  logic [3:0]  stash_free_index;
  logic [4:0]  stash_count;
  logic        stash_write;
  logic [3:0]  stash_write_index;
  logic        stash_write_valid;
  logic [55:0] stash_write_key;
  logic [25:0] stash_write_result;

  lkup_stash #(.STASH_DEPTH(STASH_DEPTH)) u_stash (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .lookup0_valid(slot0_valid),
    .lookup0_key(read0_key),
    .lookup1_valid(slot1_valid),
    .lookup1_key(read1_key),
    .lookup0_hit(stash0_hit),
    .lookup0_result(stash0_result),
    .lookup1_hit(stash1_hit),
    .lookup1_result(stash1_result),
    .search_key(stash_search_key),
    .search_hit(stash_search_hit),
    .search_index(stash_search_index),
    .search_result(stash_search_result),
    .read_index(stash_read_index),
    .read_valid(stash_read_valid),
    .read_key(stash_read_key),
    .read_result(stash_read_result),
    .free(stash_free),
    .free_index(stash_free_index),
    .count(stash_count),
    .write(stash_write),
    .write_index(stash_write_index),
    .write_valid(stash_write_valid),
    .write_key(stash_write_key),
    .write_result(stash_write_result)
  );

  // merge and reorder

  logic        lookup0_valid;
  logic [4:0]  lookup0_tag;
  logic        lookup0_hit;
  logic [25:0] lookup0_result;
  logic [7:0]  lookup0_context;
  logic        lookup1_valid;
  logic [4:0]  lookup1_tag;
  logic        lookup1_hit;
  logic [25:0] lookup1_result;
  logic [7:0]  lookup1_context;
  logic        mover_rsp_valid;
  logic        mover_rsp_hit;
  logic [1:0]  mover_rsp_slot;
  logic [25:0] mover_rsp_result;
  logic [55:0] mover_rsp_key;
  logic [3:0]  mover_rsp_valid_slots;
  logic        mover_rsp_bad;
  logic [15:0] ce_count;
  logic [15:0] ue_count;
  logic        scrub_valid;
  logic [3:0]  scrub_bank;
  logic [7:0]  scrub_bucket;
  logic        scrub_taken;

  lkup_merge u_merge (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slot0_valid(slot0_valid),
    .slot0_tag(read0_tag),
    .slot0_context(read0_context),
    .slot0_banks(read0_banks),
    .slot0_north_bucket(read0_north_bucket),
    .slot0_south_bucket(read0_south_bucket),
    .slot1_valid(slot1_valid),
    .slot1_shared(slot1_shared),
    .slot1_tag(read1_tag),
    .slot1_context(read1_context),
    .slot1_banks(read1_banks),
    .slot1_north_bucket(read1_north_bucket),
    .slot1_south_bucket(read1_south_bucket),
    .mover_valid(mover_valid),
    .mover_bank(mover_bank),
    .mover_bucket(mover_bucket),
    .stash0_hit(stash0_hit),
    .stash0_result(stash0_result),
    .stash1_hit(stash1_hit),
    .stash1_result(stash1_result),
    .capture_hit(capture_hit),
    .capture_slot(capture_slot),
    .capture_result(capture_result),
    .capture_key(capture_key),
    .capture_valid_slots(capture_valid_slots),
    .capture_bad(capture_bad),
    .capture_ce(capture_ce),
    .capture_ue(capture_ue),
    .lookup0_valid(lookup0_valid),
    .lookup0_tag(lookup0_tag),
    .lookup0_hit(lookup0_hit),
    .lookup0_result(lookup0_result),
    .lookup0_context(lookup0_context),
    .lookup1_valid(lookup1_valid),
    .lookup1_tag(lookup1_tag),
    .lookup1_hit(lookup1_hit),
    .lookup1_result(lookup1_result),
    .lookup1_context(lookup1_context),
    .mover_rsp_valid(mover_rsp_valid),
    .mover_rsp_hit(mover_rsp_hit),
    .mover_rsp_slot(mover_rsp_slot),
    .mover_rsp_result(mover_rsp_result),
    .mover_rsp_key(mover_rsp_key),
    .mover_rsp_valid_slots(mover_rsp_valid_slots),
    .mover_rsp_bad(mover_rsp_bad),
    .ce_count(ce_count),
    .ue_count(ue_count),
    .scrub_valid(scrub_valid),
    .scrub_bank(scrub_bank),
    .scrub_bucket(scrub_bucket),
    .scrub_taken(scrub_taken)
  );

  lkup_reorder u_reorder (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .lookup0_valid(lookup0_valid),
    .lookup0_tag(lookup0_tag),
    .lookup0_hit(lookup0_hit),
    .lookup0_result(lookup0_result),
    .lookup0_context(lookup0_context),
    .lookup1_valid(lookup1_valid),
    .lookup1_tag(lookup1_tag),
    .lookup1_hit(lookup1_hit),
    .lookup1_result(lookup1_result),
    .lookup1_context(lookup1_context),
    .release_count(release_count),
    .res0_valid(res0_valid),
    .res0_data(res0_data),
    .res0_ready(res0_ready),
    .res1_valid(res1_valid),
    .res1_data(res1_data),
    .res1_ready(res1_ready)
  );

  // mover

  logic         cmd_start;
  logic [2:0]   cmd_op;
  logic [55:0]  cmd_key;
  logic [25:0]  cmd_result;
  logic [3:0]   cmd_bank;
  logic [7:0]   cmd_bucket;
  logic [1:0]   cmd_slot;
  logic [3:0]   cmd_inject;
  logic [10:0]  thr_start;
  logic [10:0]  thr_stop;
  logic         cmd_done;
  logic [2:0]   done_status;
  logic         done_stash;
  logic [3:0]   done_bank;
  logic [7:0]   done_bucket;
  logic [1:0]   done_slot;
  logic [3:0]   done_stash_index;
  logic         done_hit;
  logic [55:0]  done_key;
  logic [25:0]  done_result;
  logic         done_slot_valid;
  logic [175:0] fill_counts;
  logic         mover_active;

  lkup_mover #(.STASH_DEPTH(STASH_DEPTH)) u_mover (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_start(cmd_start),
    .cmd_op(cmd_op),
    .cmd_key(cmd_key),
    .cmd_result(cmd_result),
    .cmd_bank(cmd_bank),
    .cmd_bucket(cmd_bucket),
    .cmd_slot(cmd_slot),
    .cmd_inject(cmd_inject),
    .thr_start(thr_start),
    .thr_stop(thr_stop),
    .cmd_done(cmd_done),
    .done_status(done_status),
    .done_stash(done_stash),
    .done_bank(done_bank),
    .done_bucket(done_bucket),
    .done_slot(done_slot),
    .done_stash_index(done_stash_index),
    .done_hit(done_hit),
    .done_key(done_key),
    .done_result(done_result),
    .done_slot_valid(done_slot_valid),
    .mover_req_valid(mover_req_valid),
    .mover_req_bank(mover_req_bank),
    .mover_req_op(mover_req_op),
    .mover_req_bucket(mover_req_bucket),
    .mover_req_key(mover_req_key),
    .mover_req_slot(mover_req_slot),
    .mover_req_result(mover_req_result),
    .mover_req_inject(mover_req_inject),
    .mover_req_urgent(mover_req_urgent),
    .mover_grant(mover_grant),
    .mover_rsp_valid(mover_rsp_valid),
    .mover_rsp_hit(mover_rsp_hit),
    .mover_rsp_slot(mover_rsp_slot),
    .mover_rsp_result(mover_rsp_result),
    .mover_rsp_key(mover_rsp_key),
    .mover_rsp_valid_slots(mover_rsp_valid_slots),
    .mover_rsp_bad(mover_rsp_bad),
    .stash_search_key(stash_search_key),
    .stash_search_hit(stash_search_hit),
    .stash_search_index(stash_search_index),
    .stash_search_result(stash_search_result),
    .stash_read_index(stash_read_index),
    .stash_read_valid(stash_read_valid),
    .stash_read_key(stash_read_key),
    .stash_read_result(stash_read_result),
    .stash_free(stash_free),
    .stash_free_index(stash_free_index),
    .stash_count(stash_count),
    .stash_write(stash_write),
    .stash_write_index(stash_write_index),
    .stash_write_valid(stash_write_valid),
    .stash_write_key(stash_write_key),
    .stash_write_result(stash_write_result),
    .scrub_valid(scrub_valid),
    .scrub_bank(scrub_bank),
    .scrub_bucket(scrub_bucket),
    .scrub_taken(scrub_taken),
    .fill_counts(fill_counts),
    .mover_active(mover_active)
  );

  // apb register file and the command crossing

  lkup_apb u_apb (
    .pclk(pclk),
    .apb_rst_n(apb_reset_n),
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_ready(core_ready),
    .cmd_start(cmd_start),
    .cmd_op(cmd_op),
    .cmd_key(cmd_key),
    .cmd_result(cmd_result),
    .cmd_bank(cmd_bank),
    .cmd_bucket(cmd_bucket),
    .cmd_slot(cmd_slot),
    .cmd_inject(cmd_inject),
    .thr_start(thr_start),
    .thr_stop(thr_stop),
    .cmd_done(cmd_done),
    .done_status(done_status),
    .done_stash(done_stash),
    .done_bank(done_bank),
    .done_bucket(done_bucket),
    .done_slot(done_slot),
    .done_stash_index(done_stash_index),
    .done_hit(done_hit),
    .done_key(done_key),
    .done_result(done_result),
    .done_slot_valid(done_slot_valid),
    .fill_counts(fill_counts),
    .ce_count(ce_count),
    .ue_count(ue_count),
    .stash_count(stash_count),
    .mover_active(mover_active)
  );

endmodule
