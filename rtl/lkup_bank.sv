module lkup_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic [2:0]  req_op,
  input  logic [7:0]  req_bucket,
  input  logic [55:0] req_key,
  input  logic [1:0]  req_slot,
  input  logic [25:0] req_result,
  input  logic [3:0]  req_inject,
  output logic        rsp_hit,
  output logic [1:0]  rsp_slot,
  output logic [25:0] rsp_result,
  output logic [55:0] rsp_key,
  output logic [3:0]  rsp_valid,
  output logic        rsp_bad,
  output logic        rsp_ce,
  output logic        rsp_ue,
  output logic        busy
);

  import lkup_pkg::*;

  logic init_active;
  logic write_now;

  // request register

  logic        request_clk;
  logic        request_valid;
  logic [2:0]  request_op;
  logic [7:0]  request_bucket;
  logic [55:0] request_key;
  logic [1:0]  request_slot;
  logic [25:0] request_result;
  logic [3:0]  request_inject;

  lkup_clock_gate u_request_gate (
    .clk(clk),
    .enable(req_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid && !init_active;
    end
  end

  always_ff @(posedge request_clk) begin
    request_op <= req_op;
    request_bucket <= req_bucket;
    request_key <= req_key;
    request_slot <= req_slot;
    request_result <= req_result;
    request_inject <= req_inject;
  end

  // sram port

  logic [7:0]         write_bucket;
  logic [1:0]         write_pair;
  logic [3:0][63:0]   key_write_data;
  logic [3:0][31:0]   result_write_data;
  logic [7:0]         sram_address;
  logic [1:0]         sram_enable;
  logic [1:0]         sram_write;
  logic [3:0][63:0]   key_read_data;
  logic [3:0][31:0]   result_read_data;

  // a write owns the port for its whole cycle
  assign sram_address = write_now ? write_bucket : request_bucket;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign sram_write[pair] = write_now && write_pair[pair];
    assign sram_enable[pair] = request_valid || sram_write[pair];
  end

  lkup_sram_256x128 u_key0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address),
    .write_data(key_write_data[1:0]),
    .read_data(key_read_data[1:0])
  );

  lkup_sram_256x128 u_key1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address),
    .write_data(key_write_data[3:2]),
    .read_data(key_read_data[3:2])
  );

  lkup_sram_256x64 u_result0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address),
    .write_data(result_write_data[1:0]),
    .read_data(result_read_data[1:0])
  );

  lkup_sram_256x64 u_result1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address),
    .write_data(result_write_data[3:2]),
    .read_data(result_read_data[3:2])
  );

  // the matcher keeps reads off the write edge; the check waits for the bank's first reset,
  // since before it the registers hold whatever they powered up with
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(request_valid && write_now))
        else $error("lkup_bank: read and write at one sram edge");
    end
  end

  // read stage, the srams read at this edge

  logic        read_clk;
  logic        read_valid;
  logic [2:0]  read_op;
  logic [7:0]  read_bucket;
  logic [55:0] read_key;
  logic [1:0]  read_slot;
  logic [25:0] read_result;
  logic [3:0]  read_inject;

  lkup_clock_gate u_read_gate (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_op <= request_op;
    read_bucket <= request_bucket;
    read_key <= request_key;
    read_slot <= request_slot;
    read_result <= request_result;
    read_inject <= request_inject;
  end

  // correction

  logic [3:0][63:0] key_corrected;
  logic [3:0][31:0] result_corrected;
  logic [3:0]       key_correctable;
  logic [3:0]       key_uncorrectable;
  logic [3:0]       result_correctable;
  logic [3:0]       result_uncorrectable;
  logic [6:0]       new_key_check;
  logic [5:0]       new_result_check;

  for (genvar slot = 0; slot < 4; slot++) begin : g_decode
    lkup_secded64_dec u_key_decoder (
      .codeword(key_read_data[slot]),
      .corrected(key_corrected[slot]),
      .correctable(key_correctable[slot]),
      .uncorrectable(key_uncorrectable[slot])
    );

    lkup_secded32_dec u_result_decoder (
      .codeword(result_read_data[slot]),
      .corrected(result_corrected[slot]),
      .correctable(result_correctable[slot]),
      .uncorrectable(result_uncorrectable[slot])
    );
  end

  lkup_secded64_enc u_key_encoder (
    .data({1'b1, read_key}),
    .check(new_key_check)
  );

  lkup_secded32_enc u_result_encoder (
    .data(read_result),
    .check(new_result_check)
  );

  // corrected word register

  logic             word_clk;
  logic             word_valid;
  logic [2:0]       word_op;
  logic [7:0]       word_bucket;
  logic [55:0]      word_key;
  logic [1:0]       word_slot;
  logic [25:0]      word_result;
  logic [3:0]       word_inject;
  logic [6:0]       word_key_check;
  logic [5:0]       word_result_check;
  logic [3:0][63:0] word_key_raw;
  logic [3:0][31:0] word_result_raw;
  logic [3:0][63:0] word_key_fixed;
  logic [3:0][31:0] word_result_fixed;
  logic [3:0]       word_key_ce;
  logic [3:0]       word_key_ue;
  logic [3:0]       word_result_ce;
  logic [3:0]       word_result_ue;

  lkup_clock_gate u_word_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge word_clk) begin
    word_op <= read_op;
    word_bucket <= read_bucket;
    word_key <= read_key;
    word_slot <= read_slot;
    word_result <= read_result;
    word_inject <= read_inject;
    word_key_check <= new_key_check;
    word_result_check <= new_result_check;
    word_key_raw <= key_read_data;
    word_result_raw <= result_read_data;
    word_key_fixed <= key_corrected;
    word_result_fixed <= result_corrected;
    word_key_ce <= key_correctable;
    word_key_ue <= key_uncorrectable;
    word_result_ce <= result_correctable;
    word_result_ue <= result_uncorrectable;
  end

  // compare and slot select

  logic [3:0]       key_match;
  logic [3:0]       lowest_match;
  logic             hit;
  logic             use_match;
  logic [1:0]       hit_slot;
  logic [1:0]       select_slot;
  logic [3:0][25:0] slot_pick;
  logic [25:0]      matched_result;

  for (genvar slot = 0; slot < 4; slot++) begin : g_compare
    assign key_match[slot] = word_key_fixed[slot][56] && !word_key_ue[slot]
                             && word_key_fixed[slot][55:0] == word_key;
  end

  // lowest matching slot wins
  assign lowest_match[0] = key_match[0];
  assign lowest_match[1] = key_match[1] && !key_match[0];
  assign lowest_match[2] = key_match[2] && !(|key_match[1:0]);
  assign lowest_match[3] = key_match[3] && !(|key_match[2:0]);

  assign hit = |key_match;
  assign use_match = hit && word_op != OP_READ_SLOT;
  assign hit_slot = {lowest_match[3] || lowest_match[2], lowest_match[3] || lowest_match[1]};
  assign select_slot = use_match ? hit_slot : word_slot;

  // the matched result is picked by the one-hot match, not by the encoded slot, to save levels
  for (genvar slot = 0; slot < 4; slot++) begin : g_pick
    assign slot_pick[slot] = {26{lowest_match[slot]}} & word_result_fixed[slot][25:0];
  end

  assign matched_result = slot_pick[0] | slot_pick[1] | slot_pick[2] | slot_pick[3];

  // response register

  logic        response_clk;
  logic [3:0]  slot_valid;
  logic [63:0] requested_key;
  logic [31:0] requested_result;

  for (genvar slot = 0; slot < 4; slot++) begin : g_valid
    assign slot_valid[slot] = word_key_fixed[slot][56] || word_key_ue[slot];
  end

  assign requested_key = word_key_fixed[word_slot];
  assign requested_result = word_result_fixed[word_slot];

  lkup_clock_gate u_response_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_hit <= hit;
    rsp_slot <= select_slot;
    rsp_result <= use_match ? matched_result : requested_result[25:0];
    rsp_key <= requested_key[55:0];
    rsp_valid <= slot_valid;
    rsp_bad <= word_key_ue[select_slot] || word_result_ue[select_slot];
    rsp_ce <= |{word_key_ce, word_result_ce};
    rsp_ue <= |{word_key_ue, word_result_ue};
  end

  // read-modify-write merge

  logic             update;
  logic             is_write;
  logic             is_clear;
  logic             is_scrub;
  logic             clear_match;
  logic [63:0]      new_key_codeword;
  logic [31:0]      new_result_codeword;
  logic [3:0]       take_new;
  logic [3:0]       take_fixed;
  logic [3:0]       take_raw;
  logic [3:0][63:0] key_merged;
  logic [3:0][31:0] result_merged;
  logic [1:0]       merged_pair;

  assign is_write = word_op == OP_WRITE;
  assign is_clear = word_op == OP_CLEAR;
  assign is_scrub = word_op == OP_SCRUB;
  assign update = word_valid && (is_write || is_clear || is_scrub);
  assign clear_match = key_match[word_slot];

  // injected bits (key 10 and 40, result 3 and 17) go only into the stored copy
  assign new_key_codeword = {word_key_check, 1'b1, word_key}
                          ^ {23'd0, word_inject[1], 29'd0, word_inject[0], 10'd0};
  assign new_result_codeword = {word_result_check, word_result}
                             ^ {14'd0, word_inject[3], 13'd0, word_inject[2], 3'd0};

  // a cleared slot takes no source and becomes the all-zero codeword
  for (genvar slot = 0; slot < 4; slot++) begin : g_merge
    logic target;
    assign target = word_slot == 2'(slot);
    assign take_new[slot] = update && is_write && target;
    assign take_fixed[slot] = update && is_scrub;
    assign take_raw[slot] = update && !is_scrub && !(target && (is_write || is_clear));
    assign key_merged[slot] = ({64{take_new[slot]}} & new_key_codeword)
                            | ({64{take_fixed[slot]}} & word_key_fixed[slot])
                            | ({64{take_raw[slot]}} & word_key_raw[slot]);
    assign result_merged[slot] = ({32{take_new[slot]}} & new_result_codeword)
                               | ({32{take_fixed[slot]}} & word_result_fixed[slot])
                               | ({32{take_raw[slot]}} & word_result_raw[slot]);
  end

  // a clear that does not match writes nothing, so the compare drives only the pair enables
  assign merged_pair = is_scrub ? 2'b11
                     : (is_clear && !clear_match) ? 2'b00
                     : word_slot[1] ? 2'b10 : 2'b01;

  // write register, held until the write edge

  logic       write_clk;
  logic [3:0] write_stage;

  lkup_clock_gate u_write_gate (
    .clk(clk),
    .enable(update || init_active || !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // zeros load in reset and initialisation, when no update is merged
  always_ff @(posedge write_clk) begin
    key_write_data <= key_merged;
    result_write_data <= result_merged;
  end

  // the bucket counts through the srams during initialisation
  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_bucket <= 8'd0;
      write_pair <= 2'b11;
    end else if (init_active) begin
      write_bucket <= write_bucket + 8'd1;
    end else begin
      write_bucket <= word_bucket;
      write_pair <= merged_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
    end else if (write_bucket == 8'hff) begin
      init_active <= 1'b0;
    end
  end

  // the sram write follows the merge by four edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_stage <= 4'd0;
    end else begin
      write_stage <= {write_stage[2:0], update};
    end
  end

  // the srams stay idle while reset is held
  assign write_now = (init_active && rst_n) || write_stage[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= init_active || update;
    end
  end

endmodule
