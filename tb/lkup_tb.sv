module lkup_tb;

  // apb command ops
  localparam logic [2:0] OP_INSERT = 3'd0;
  localparam logic [2:0] OP_DELETE = 3'd1;
  localparam logic [2:0] OP_SEARCH = 3'd2;
  localparam logic [2:0] OP_READ_SLOT = 3'd3;
  localparam logic [2:0] OP_STATUS = 3'd4;

  // command status codes
  localparam logic [2:0] ST_INSERTED = 3'd0;
  localparam logic [2:0] ST_UPDATED = 3'd1;
  localparam logic [2:0] ST_STASHED = 3'd2;
  localparam logic [2:0] ST_FULL = 3'd3;
  localparam logic [2:0] ST_FOUND = 3'd4;
  localparam logic [2:0] ST_NOT_FOUND = 3'd5;
  localparam logic [2:0] ST_OK = 3'd6;
  localparam logic [2:0] ST_ERROR = 3'd7;

  // expectations other than a status code
  localparam logic [3:0] EXPECT_MODEL = 4'he;
  localparam logic [3:0] EXPECT_NONE = 4'hf;

  // register map
  localparam logic [11:0] REG_CMD = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_KEY_LO = 12'h008;
  localparam logic [11:0] REG_KEY_HI = 12'h00c;
  localparam logic [11:0] REG_RESULT = 12'h010;
  localparam logic [11:0] REG_LOCATION = 12'h014;
  localparam logic [11:0] REG_THRESHOLD = 12'h018;
  localparam logic [11:0] REG_CMD_STATUS = 12'h01c;
  localparam logic [11:0] REG_RD_KEY_LO = 12'h020;
  localparam logic [11:0] REG_RD_KEY_HI = 12'h024;
  localparam logic [11:0] REG_RD_RESULT = 12'h028;
  localparam logic [11:0] REG_ERR_COUNT = 12'h02c;
  localparam logic [11:0] REG_STASH_COUNT = 12'h030;
  localparam logic [11:0] REG_FILL = 12'h040;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0400_0400;

  // bench model states of a key
  localparam logic [1:0] ABSENT = 2'd0;
  localparam logic [1:0] GOOD = 2'd1;
  localparam logic [1:0] RESULT_BAD = 2'd2;

  // traffic modes
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_MIX = 1;
  localparam int TRAFFIC_REPEAT = 2;
  localparam int TRAFFIC_SEQUENCE = 3;

  // result ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER = 2;

  // limits
  localparam int LATENCY_LIMIT = 13;
  localparam int IDLE_LATENCY = 11;
  localparam int APB_TIMEOUT = 2100;
  localparam int INIT_TIMEOUT = 4000;
  localparam int INIT_MINIMUM = 256;
  localparam int DRAIN_TIMEOUT = 5000;
  localparam int ERROR_LIMIT = 20;
  localparam int RELOCATE_LIMIT_US = 150;
  localparam int SCAN_READS = 1280;
  localparam int MOVE_ACCESSES = 3;
  localparam int ACCESS_CYCLES = 15;
  localparam int POLL_US = 8;
  localparam int WRITE_GAP_MIN_US = 4;
  localparam int WRITE_GAP_MAX_US = 16;
  localparam int COMMAND_BOUND_CYCLES = 1000;
  localparam int IDLE_UPDATE_WAITS = 13;
  localparam int IDLE_SEARCH_WAITS = 12;
  localparam int IDLE_STATUS_WAITS = 9;
  localparam int CUT_OFF_BOUND_CYCLES = 2000;
  localparam int INIT_MAXIMUM = 300;

  // h3 masks, one per location bit
  localparam logic [55:0] NORTH_MASK [11] = '{
    56'h19419760c76ab5, 56'h7cf1fe189f50de, 56'h28da45136c67bc, 56'h4ac879f1236834,
    56'h64e5cce6d80ba8, 56'hf2dd6cf8d18d6b, 56'h1379af2eafc525, 56'h48b6471d4791f6,
    56'hb8696635ca84b9, 56'hafb909b50fced0, 56'hf01d5454f0af2d
  };
  localparam logic [55:0] SOUTH_MASK [11] = '{
    56'he5cf3ddb0f6b83, 56'hf84c3f267cf4e3, 56'h2ae87f72044b71, 56'h05cd64d7cbf30d,
    56'h53605a6c234839, 56'h016d458e187b09, 56'h0990bc7a4da884, 56'h35f1ee6c92dbbd,
    56'h465a0636b8f0cd, 56'h855f7e16091fdb, 56'ha67201a721bd70
  };

  typedef struct {
    logic [55:0] key;
    logic [7:0]  tag;
    realtime     accepted_at;
    longint      accept_edge;
    bit          probe;
    bit          timed;
    int          schedule_index;
  } pending_t;

  typedef struct {
    int          id;
    logic [55:0] key;
    logic [1:0]  old_state;
    logic [25:0] old_result;
    logic [1:0]  new_state;
    logic [25:0] new_result;
    realtime     issued;
    realtime     completed;
    bit          done;
  } update_t;

  typedef struct {
    bit          error;
    bit          aborted;
    logic [2:0]  status;
    bit          in_stash;
    logic [3:0]  bank;
    logic [7:0]  bucket;
    logic [1:0]  slot;
    logic [3:0]  stash_index;
    bit          slot_valid;
    logic [55:0] read_key;
    logic [25:0] read_result;
    bit          read_hit;
    int          waits;
    realtime     issued;
    realtime     completed;
  } response_t;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        key0_valid;
  logic [63:0] key0_data;
  logic        key0_ready;
  logic        key1_valid;
  logic [63:0] key1_data;
  logic        key1_ready;
  logic        res0_valid;
  logic [34:0] res0_data;
  logic        res0_ready = 1'b0;
  logic        res1_valid;
  logic [34:0] res1_data;
  logic        res1_ready = 1'b0;
  logic [11:0] paddr = 12'h0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'h0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [15:0] scan_out;

  lkup_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .key0_valid(key0_valid),
    .key0_data(key0_data),
    .key0_ready(key0_ready),
    .key1_valid(key1_valid),
    .key1_data(key1_data),
    .key1_ready(key1_ready),
    .res0_valid(res0_valid),
    .res0_data(res0_data),
    .res0_ready(res0_ready),
    .res1_valid(res1_valid),
    .res1_data(res1_data),
    .res1_ready(res1_ready),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // run state
  localparam string TEST_NAMES [12] = '{"workload", "apb_basic", "displace", "stash", "relocate", "ecc",
                                        "backpressure", "core_reset", "apb_reset", "repeat_key", "rmw_pass_through",
                                        "murphi"};
  localparam int TEST_WATCHDOG_US [12] = '{150, 120, 150, 60, 400, 300, 60, 60, 400, 40, 120, 120};
  string   test_name = "";
  int      test_number = -1;
  bit      test_start = 1'b0;
  bit      test_done = 1'b0;
  real     clk_period = 1.25;
  real     pclk_period = 10.0;
  longint  cycle = 0;
  int      error_count = 0;
  logic [63:0] random_state = 64'h0;
  int      latency_max = -1;
  int      latency_samples = 0;

  // key lanes
  logic        lane_valid [2] = '{1'b0, 1'b0};
  logic [55:0] lane_key [2] = '{56'h0, 56'h0};
  logic [7:0]  lane_tag [2] = '{8'h0, 8'h0};
  bit          lane_probe [2] = '{1'b0, 1'b0};
  bit          lane_timed [2] = '{1'b0, 1'b0};
  bit          lane_taken [2] = '{1'b0, 1'b0};
  logic [7:0]  next_tag = 8'h0;

  // traffic settings
  int          traffic_mode = TRAFFIC_OFF;
  int          offer_percent = 100;
  int          lane_mask = 3;
  int          heavy_percent = 0;
  int          pool_percent = 70;
  logic [55:0] heavy_key = 56'h0;
  logic [55:0] repeat_key = 56'h0;
  logic [55:0] traffic_pool [$];
  logic [55:0] sequence_keys [$];
  bit          sequence_gaps [$];
  int          sequence_index = 0;
  bit          probe_lanes [2] = '{1'b0, 1'b0};
  logic [55:0] probe_keys [2] = '{56'h0, 56'h0};
  int          probe_latency [$];
  bit          auto_pool = 1'b0;
  int          withdraw_percent = 0;

  // acceptance counters
  longint      accepted_total = 0;
  bit          measure_on = 1'b0;
  longint      measure_count = 0;
  longint      measure_first = -1;
  longint      measure_last = -1;
  longint      last_accept_edge = -1;
  bit          ready_before = 1'b0;
  longint      ready_rise_cycle = -1;
  bit          accepted_at_rise = 1'b0;

  // result side
  int          ready_mode = READY_ALWAYS;
  int          ready0_percent = 100;
  int          ready1_percent = 100;
  pending_t    pending [$];
  longint      results_taken = 0;
  longint      results_hit = 0;

  // bench model of the table
  logic [1:0]  model_state [logic [55:0]];
  logic [25:0] model_result [logic [55:0]];
  logic [12:0] model_place [logic [55:0]];
  logic [11:0] bad_places [$];
  int          model_entries = 0;
  update_t     updates [$];
  int          update_serial = 0;
  bit          bucket_used [logic [11:0]];

  // apb driver state
  realtime     apb_drive_time = -1.0;
  bit          apb_request = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = 12'h0;
  logic [31:0] apb_request_data = 32'h0;
  bit          apb_request_checked = 1'b0;
  bit          apb_request_compare = 1'b0;
  logic [31:0] apb_request_expected = 32'h0;
  logic [31:0] apb_request_mask = 32'h0;
  logic [31:0] apb_reply_data = 32'h0;
  bit          apb_reply_error = 1'b0;
  int          apb_reply_waits = 0;
  bit          apb_reply_aborted = 1'b0;
  bit          core_request = 1'b0;
  logic [2:0]  core_request_op = 3'h0;
  logic [3:0]  core_request_inject = 4'h0;
  response_t   core_reply;
  response_t   response_scratch;
  bit          command_request = 1'b0;
  logic [2:0]  command_request_op = 3'h0;
  logic [55:0] command_request_key = 56'h0;
  logic [25:0] command_request_result = 26'h0;
  logic [3:0]  command_request_inject = 4'h0;
  logic [3:0]  command_request_expected = 4'h0;
  response_t   command_reply;
  bit          probe_request = 1'b0;
  logic [55:0] probe_request_keys [2] = '{56'h0, 56'h0};
  bit          probe_request_pair = 1'b0;
  bit          probe_request_strict = 1'b0;
  bit          apb_release_grace = 1'b0;
  bit          bulk = 1'b0;
  int          command_bound = COMMAND_BOUND_CYCLES;
  bit          cache_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [31:0] cache_value [4] = '{32'h0, 32'h0, 32'h0, 32'h0};

  // grant schedule of the matcher, kept while the mover is idle and results are always taken
  bit          schedule_on = 1'b0;
  longint      schedule_accept [$];
  logic [3:0]  schedule_north [$];
  logic [3:0]  schedule_south [$];
  bit          schedule_equal [$];
  longint      schedule_grant [$];
  longint      schedule_valid [$];
  int          schedule_waiting [$];
  int          schedule_grants_next = 0;
  bit          schedule_ready_before = 1'b0;
  int          schedule_results = 0;
  int          schedule_queued_max = 0;
  logic [55:0] last_accepted_key = 56'h0;
  bit          last_accepted_valid = 1'b0;
  longint      ready_low_cycles = 0;

  // stages of one key across its updates, which its results may only pass in order
  bit          watch_on = 1'b0;
  logic [55:0] watch_key = 56'h0;
  bit          watch_hit [$];
  logic [25:0] watch_result [$];
  int          watch_seen [$];
  int          watch_stage = 0;

  // loop limits are variables so that the simulator does not unroll the loops
  int          loop_key_bytes = 7;
  int          bank_count = 16;
  int          rounds = 0;
  int          group_size = 6;
  int          loop_key_bits = 56;
  int          loop_hash_bits = 22;
  int          loop_location_bits = 11;
  logic [21:0] byte_locations [7 * 256];
  logic [55:0] unit_key [22];

  assign key0_valid = lane_valid[0];
  assign key1_valid = lane_valid[1];
  assign key0_data = {lane_tag[0], lane_key[0]};
  assign key1_data = {lane_tag[1], lane_key[1]};

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.25;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reporting

  function automatic string time_text();
    return $sformatf("t=%0.3f ns cycle %0d", $realtime, cycle);
  endfunction

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL: %s: %s", time_text(), message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("note: %s: %s", time_text(), message);
  endtask

  // random numbers (xorshift64*)

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int random_below(input int limit);
    logic [63:0] value;
    value = random64();
    return int'({1'b0, value[62:32]} % limit);
  endfunction

  function automatic logic [55:0] random_key();
    logic [63:0] value;
    value = random64();
    return value[55:0];
  endfunction

  function automatic logic [25:0] random_result();
    logic [63:0] value;
    value = random64();
    return value[25:0];
  endfunction

  // h3 hash and key construction

  // locations by the masks
  function automatic logic [21:0] masked_locations(input logic [55:0] key);
    logic [21:0] location;
    for (int bit_index = 0; bit_index < loop_location_bits; bit_index++) begin
      location[bit_index] = ^(key & NORTH_MASK[bit_index]);
      location[11 + bit_index] = ^(key & SOUTH_MASK[bit_index]);
    end
    return location;
  endfunction

  // the hash is linear, so the locations of a key are the xor of those of its bytes
  function automatic logic [21:0] locations(input logic [55:0] key);
    logic [21:0] location;
    location = 22'h0;
    for (int byte_index = 0; byte_index < loop_key_bytes; byte_index++) begin
      location ^= byte_locations[byte_index * 256 + int'(key[8 * byte_index +: 8])];
    end
    return location;
  endfunction

  function automatic logic [3:0] north_bank(input logic [55:0] key);
    logic [21:0] location;
    location = locations(key);
    return {1'b0, location[10:8]};
  endfunction

  function automatic logic [7:0] north_bucket(input logic [55:0] key);
    logic [21:0] location;
    location = locations(key);
    return location[7:0];
  endfunction

  function automatic logic [3:0] south_bank(input logic [55:0] key);
    logic [21:0] location;
    location = locations(key);
    return {1'b1, location[21:19]};
  endfunction

  function automatic logic [7:0] south_bucket(input logic [55:0] key);
    logic [21:0] location;
    location = locations(key);
    return location[18:11];
  endfunction

  // finds, for each location bit, a key that sets that bit alone
  task automatic prepare_hash();
    logic [21:0] column_location [56];
    logic [55:0] column_key [56];
    logic [21:0] swap_location;
    logic [55:0] swap_key;
    int pivot;
    for (int byte_index = 0; byte_index < loop_key_bytes; byte_index++) begin
      for (int value = 0; value < 256; value++) begin
        byte_locations[byte_index * 256 + value] = masked_locations(56'(value) << (8 * byte_index));
      end
    end
    for (int column = 0; column < loop_key_bits; column++) begin
      column_key[column] = 56'h1 << column;
      column_location[column] = locations(column_key[column]);
    end
    for (int row = 0; row < loop_hash_bits; row++) begin
      pivot = -1;
      for (int column = row; column < loop_key_bits; column++) begin
        if (pivot < 0 && column_location[column][row]) begin
          pivot = column;
        end
      end
      if (pivot < 0) begin
        fail("h3 masks are not independent");
        return;
      end
      swap_location = column_location[pivot];
      swap_key = column_key[pivot];
      column_location[pivot] = column_location[row];
      column_key[pivot] = column_key[row];
      column_location[row] = swap_location;
      column_key[row] = swap_key;
      for (int column = 0; column < loop_key_bits; column++) begin
        if (column != row && column_location[column][row]) begin
          column_location[column] ^= column_location[row];
          column_key[column] ^= column_key[row];
        end
      end
    end
    for (int row = 0; row < loop_hash_bits; row++) begin
      unit_key[row] = column_key[row];
      if (locations(unit_key[row]) != (22'h1 << row)) begin
        fail("h3 solver is wrong");
      end
    end
  endtask

  // random key with chosen location bits
  function automatic logic [55:0] key_at(input logic [21:0] target, input logic [21:0] care);
    logic [55:0] key;
    logic [21:0] difference;
    key = random_key();
    difference = (locations(key) ^ target) & care;
    for (int row = 0; row < loop_hash_bits; row++) begin
      if (difference[row]) begin
        key ^= unit_key[row];
      end
    end
    return key;
  endfunction

  function automatic logic [11:0] place(input logic [3:0] bank, input logic [7:0] bucket);
    return {bank, bucket};
  endfunction

  function automatic logic [11:0] north_place(input logic [55:0] key);
    logic [21:0] location;
    location = locations(key);
    return {1'b0, location[10:0]};
  endfunction

  function automatic logic [11:0] south_place(input logic [55:0] key);
    logic [21:0] location;
    location = locations(key);
    return {1'b1, location[21:11]};
  endfunction

  function automatic bit place_free(input logic [11:0] where);
    return !bucket_used.exists(where);
  endfunction

  // key in a chosen north bucket
  function automatic logic [55:0] key_in_north(input logic [10:0] north_target);
    logic [55:0] key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = key_at({11'h0, north_target}, 22'h0007ff);
      if (place_free(south_place(key)) && !model_state.exists(key)) begin
        return key;
      end
    end
    return key;
  endfunction

  // unused buckets
  function automatic logic [10:0] free_north_location(input logic [2:0] bank);
    logic [7:0] bucket;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bucket = 8'(random_below(256));
      if (place_free(place({1'b0, bank}, bucket))) begin
        return {bank, bucket};
      end
    end
    return {bank, bucket};
  endfunction

  function automatic logic [10:0] free_south_location(input logic [2:0] bank);
    logic [7:0] bucket;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bucket = 8'(random_below(256));
      if (place_free(place({1'b1, bank}, bucket))) begin
        return {bank, bucket};
      end
    end
    return {bank, bucket};
  endfunction

  function automatic logic [7:0] last_free_bucket(input logic [3:0] bank);
    for (int bucket = 255; bucket >= 0; bucket--) begin
      if (place_free(place(bank, 8'(bucket)))) begin
        return 8'(bucket);
      end
    end
    return 8'h0;
  endfunction

  // key with both buckets unused
  function automatic logic [55:0] fresh_key();
    logic [55:0] key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = random_key();
      if (place_free(north_place(key)) && place_free(south_place(key)) && !model_state.exists(key)) begin
        return key;
      end
    end
    return key;
  endfunction

  function automatic void mark_used(input logic [55:0] key);
    bucket_used[north_place(key)] = 1'b1;
    bucket_used[south_place(key)] = 1'b1;
  endfunction

  function automatic void fresh_keys(input int count, output logic [55:0] keys [$]);
    logic [55:0] key;
    keys.delete();
    while (keys.size() < count) begin
      key = fresh_key();
      mark_used(key);
      keys.push_back(key);
    end
  endfunction

  // bench model

  function automatic logic [1:0] state_of(input logic [55:0] key);
    if (model_state.exists(key)) begin
      return model_state[key];
    end
    return ABSENT;
  endfunction

  function automatic logic [25:0] result_of(input logic [55:0] key);
    if (model_result.exists(key)) begin
      return model_result[key];
    end
    return 26'h0;
  endfunction

  function automatic bit outcome_matches(input logic [1:0] state, input logic [25:0] stored,
                                         input logic hit, input logic [25:0] result);
    if (state == GOOD) begin
      return hit && result == stored;
    end
    return !hit && result == 26'h0;
  endfunction

  // a lookup may see the table before or after any update that overlaps it
  function automatic bit outcome_allowed(input pending_t entry, input realtime taken_at,
                                         input logic hit, input logic [25:0] result);
    if (outcome_matches(state_of(entry.key), result_of(entry.key), hit, result)) begin
      return 1'b1;
    end
    foreach (updates[index]) begin
      if (updates[index].key == entry.key && updates[index].issued <= taken_at
          && (!updates[index].done || updates[index].completed >= entry.accepted_at)) begin
        if (outcome_matches(updates[index].old_state, updates[index].old_result, hit, result)
            || outcome_matches(updates[index].new_state, updates[index].new_result, hit, result)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic string expected_text(input logic [55:0] key);
    string text;
    text = $sformatf("model %s", state_of(key) == GOOD ? $sformatf("hit %h", result_of(key)) : "miss");
    foreach (updates[index]) begin
      if (updates[index].key == key) begin
        text = {text, $sformatf(", update %0d issued %0.1f %s", updates[index].id, updates[index].issued,
                                updates[index].done ? $sformatf("done %0.1f", updates[index].completed) : "open")};
      end
    end
    return text;
  endfunction

  function automatic int open_update(input logic [55:0] key, input logic [1:0] new_state, input logic [25:0] new_result);
    update_t record;
    realtime horizon;
    horizon = $realtime;
    if (pending.size() > 0) begin
      horizon = pending[0].accepted_at;
    end
    for (int index = updates.size() - 1; index >= 0; index--) begin
      if (updates[index].done && updates[index].completed < horizon - 1.0) begin
        updates.delete(index);
      end
    end
    update_serial++;
    record.id = update_serial;
    record.key = key;
    record.old_state = state_of(key);
    record.old_result = result_of(key);
    record.new_state = new_state;
    record.new_result = new_result;
    record.issued = $realtime;
    record.completed = 0.0;
    record.done = 1'b0;
    updates.push_back(record);
    return update_serial;
  endfunction

  function automatic void close_update(input int id, input logic [1:0] new_state, input logic [25:0] new_result);
    foreach (updates[index]) begin
      if (updates[index].id == id) begin
        updates[index].new_state = new_state;
        updates[index].new_result = new_result;
        updates[index].completed = $realtime;
        updates[index].done = 1'b1;
      end
    end
  endfunction

  function automatic void set_model(input logic [55:0] key, input logic [1:0] state, input logic [25:0] result);
    if (state == ABSENT) begin
      model_state.delete(key);
      model_result.delete(key);
      model_place.delete(key);
    end else begin
      model_state[key] = state;
      model_result[key] = result;
    end
  endfunction

  function automatic void clear_model();
    model_state.delete();
    model_result.delete();
    model_place.delete();
    bad_places.delete();
    model_entries = 0;
    updates.delete();
    bucket_used.delete();
  endfunction

  function automatic logic [2:0] predicted_status(input logic [2:0] op, input logic [55:0] key);
    case (op)
      OP_INSERT: return state_of(key) == ABSENT ? ST_INSERTED : ST_UPDATED;
      OP_DELETE: return state_of(key) == ABSENT ? ST_NOT_FOUND : ST_FOUND;
      OP_SEARCH: begin
        if (state_of(key) == GOOD) begin
          return ST_FOUND;
        end
        return state_of(key) == RESULT_BAD ? ST_ERROR : ST_NOT_FOUND;
      end
      OP_READ_SLOT: return ST_OK;
      OP_STATUS: return ST_OK;
      default: return ST_ERROR;
    endcase
  endfunction

  function automatic logic [1:0] injected_state(input logic [3:0] inject);
    if (inject[1:0] == 2'b11) begin
      return ABSENT;
    end
    if (inject[3:2] == 2'b11) begin
      return RESULT_BAD;
    end
    return GOOD;
  endfunction

  // key lanes: drive a quarter period after the edge, sample a quarter period before the next

  function automatic logic [55:0] pick_key();
    if (traffic_mode == TRAFFIC_REPEAT) begin
      return repeat_key;
    end
    if (random_below(100) < heavy_percent) begin
      return heavy_key;
    end
    if (traffic_pool.size() > 0 && random_below(100) < pool_percent) begin
      return traffic_pool[random_below(traffic_pool.size())];
    end
    return random_key();
  endfunction

  initial begin
    logic ready_early;
    forever begin
      @(posedge clk);
      #(clk_period * 0.25);
      ready_early = key0_ready;
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_valid[lane] && !lane_taken[lane] && traffic_mode != TRAFFIC_OFF
            && random_below(100) < withdraw_percent) begin
          lane_valid[lane] = 1'b0;
        end
        if (!lane_valid[lane] || lane_taken[lane]) begin
          lane_valid[lane] = 1'b0;
          lane_taken[lane] = 1'b0;
          lane_probe[lane] = 1'b0;
          lane_timed[lane] = 1'b0;
          if (probe_lanes[lane]) begin
            probe_lanes[lane] = 1'b0;
            lane_valid[lane] = 1'b1;
            lane_key[lane] = probe_keys[lane];
            lane_probe[lane] = 1'b1;
            lane_timed[lane] = 1'b1;
          end else if (traffic_mode == TRAFFIC_SEQUENCE) begin
            lane_valid[lane] = sequence_gaps.size() == 0 || !sequence_gaps[sequence_index % sequence_gaps.size()];
            lane_key[lane] = sequence_keys[sequence_index % sequence_keys.size()];
            lane_timed[lane] = lane_valid[lane];
            sequence_index++;
          end else if (traffic_mode != TRAFFIC_OFF && lane_mask[lane] && random_below(100) < offer_percent) begin
            lane_valid[lane] = 1'b1;
            lane_key[lane] = pick_key();
          end
          if (lane_valid[lane]) begin
            lane_tag[lane] = next_tag;
            next_tag++;
          end
        end
      end
      #(clk_period * 0.5);
      if (!rst_n && (key0_ready || key1_ready)) begin
        fail("keyN_ready is high while rst_n is low");
      end
      if (key0_ready !== 1'b0 && key0_ready !== 1'b1 || key1_ready !== 1'b0 && key1_ready !== 1'b1) begin
        fail("keyN_ready is unknown");
      end
      if (key0_ready !== key1_ready) begin
        fail("key0_ready and key1_ready differ");
      end
      if (rst_n && key0_ready !== ready_early) begin
        fail("keyN_ready changed between clock edges");
      end
      if (key0_ready && !ready_before) begin
        ready_rise_cycle = cycle;
        accepted_at_rise = lane_valid[0] || lane_valid[1];
      end
      ready_before = key0_ready;
      if (rst_n && !key0_ready && (lane_valid[0] || lane_valid[1])) begin
        ready_low_cycles++;
      end
      if (schedule_on) begin
        schedule_step();
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_valid[lane] && (lane == 0 ? key0_ready : key1_ready)) begin
          pending_t entry;
          entry.key = lane_key[lane];
          entry.tag = lane_tag[lane];
          entry.accepted_at = $realtime;
          entry.accept_edge = cycle + 1;
          entry.probe = lane_probe[lane];
          entry.timed = lane_timed[lane];
          entry.schedule_index = schedule_on ? schedule_add(lane_key[lane], cycle + 1) : -1;
          last_accepted_key = lane_key[lane];
          last_accepted_valid = 1'b1;
          pending.push_back(entry);
          lane_taken[lane] = 1'b1;
          accepted_total++;
          last_accept_edge = cycle + 1;
          if (measure_on) begin
            measure_count++;
            if (measure_first < 0) begin
              measure_first = cycle + 1;
            end
            measure_last = cycle + 1;
          end
        end
      end
    end
  end

  // grant schedule
  // an entry accepted at edge A is in the queue from A + 1 and can be granted from A + 2, and its
  // result is valid 9 edges after the grant, in arrival order and at most two an edge

  function automatic int schedule_add(input logic [55:0] key, input longint accept_edge);
    schedule_accept.push_back(accept_edge);
    schedule_north.push_back(north_bank(key));
    schedule_south.push_back(south_bank(key));
    schedule_equal.push_back(last_accepted_valid && key == last_accepted_key);
    schedule_grant.push_back(-1);
    schedule_valid.push_back(-1);
    schedule_waiting.push_back(schedule_accept.size() - 1);
    return schedule_accept.size() - 1;
  endfunction

  task automatic schedule_start();
    if (pending.size() != 0) begin
      fail($sformatf("grant schedule started with %0d results outstanding", pending.size()));
    end
    schedule_accept.delete();
    schedule_north.delete();
    schedule_south.delete();
    schedule_equal.delete();
    schedule_grant.delete();
    schedule_valid.delete();
    schedule_waiting.delete();
    schedule_grants_next = 0;
    schedule_ready_before = key0_ready;
    schedule_results = 0;
    schedule_queued_max = 0;
    schedule_on = 1'b1;
  endtask

  // every key accepted in the window must have had its result checked
  task automatic schedule_stop(input string name);
    schedule_on = 1'b0;
    if (schedule_results != schedule_accept.size()) begin
      fail($sformatf("%s: %0d of %0d results checked against the grant schedule", name, schedule_results,
                     schedule_accept.size()));
    end
    note($sformatf("%s: %0d results on the grant schedule, queue up to %0d entries", name, schedule_results,
                   schedule_queued_max));
  endtask

  // runs at the sample before edge cycle + 1
  task automatic schedule_step();
    int queued;
    int in_port;
    int need;
    int window [$];
    bit taken [16];
    int first;
    int second;
    int index;

    // ready loaded at the last edge
    queued = schedule_grants_next;
    in_port = 0;
    foreach (schedule_waiting[position]) begin
      if (schedule_accept[schedule_waiting[position]] <= cycle - 2) begin
        queued++;
      end else if (schedule_accept[schedule_waiting[position]] == cycle - 1) begin
        in_port++;
      end
    end
    if (queued > schedule_queued_max) begin
      schedule_queued_max = queued;
    end

    // with no busy flag high the grants of the edge count as leaving the queue, and the reorder
    // buffer is taken to have room while at most 28 results are outstanding
    need = queued + in_port + 2 * int'(schedule_ready_before) + 2 - schedule_grants_next;
    if (key0_ready && need > 8) begin
      fail($sformatf("keyN_ready high with %0d queued, %0d in the key port register, %0d granted", queued, in_port,
                     schedule_grants_next));
    end
    if (!key0_ready && need <= 8 && pending.size() + 4 <= 32) begin
      fail($sformatf("keyN_ready low with %0d queued, %0d in the key port register, %0d granted, %0d results outstanding",
                     queued, in_port, schedule_grants_next, pending.size()));
    end
    schedule_ready_before = key0_ready;

    // grants at the next edge
    foreach (schedule_waiting[position]) begin
      if (window.size() < 4 && schedule_accept[schedule_waiting[position]] <= cycle - 1) begin
        window.push_back(schedule_waiting[position]);
      end
    end
    for (int bank = 0; bank < bank_count; bank++) begin
      taken[bank] = 1'b0;
    end
    first = -1;
    second = -1;
    foreach (window[position]) begin
      index = window[position];
      if (first < 0 && !taken[schedule_north[index]] && !taken[schedule_south[index]]) begin
        first = position;
        taken[schedule_north[index]] = 1'b1;
        taken[schedule_south[index]] = 1'b1;
      end
    end
    if (first >= 0 && first + 1 < window.size() && window[first + 1] == window[first] + 1
        && schedule_equal[window[first + 1]]) begin
      second = first + 1;
    end else if (first >= 0) begin
      foreach (window[position]) begin
        index = window[position];
        if (second < 0 && position > first && !taken[schedule_north[index]] && !taken[schedule_south[index]]) begin
          second = position;
        end
      end
    end
    schedule_grants_next = 0;
    for (int position = 1; position >= 0; position--) begin
      index = position == 0 ? first : second;
      if (index >= 0) begin
        schedule_grant[window[index]] = cycle + 1;
        schedule_grants_next++;
        foreach (schedule_waiting[slot]) begin
          if (schedule_waiting[slot] == window[index]) begin
            schedule_waiting.delete(slot);
            break;
          end
        end
      end
    end
  endtask

  // first sample with the result valid
  task automatic schedule_check(input int lane, input pending_t entry);
    int index;
    longint expected;
    index = entry.schedule_index;
    schedule_results++;
    if (schedule_grant[index] < 0) begin
      fail($sformatf("res%0d: result of key %h (edge %0d) before its grant on the schedule", lane, entry.key,
                     entry.accept_edge));
      schedule_valid[index] = cycle;
      return;
    end
    expected = schedule_grant[index] + 9;
    if (index >= 1 && schedule_valid[index - 1] > expected) begin
      expected = schedule_valid[index - 1];
    end
    if (index >= 2 && schedule_valid[index - 2] + 1 > expected) begin
      expected = schedule_valid[index - 2] + 1;
    end
    if (cycle != expected) begin
      fail($sformatf("res%0d: key %h accepted at edge %0d, granted at %0d on the schedule: valid after edge %0d, expected %0d",
                     lane, entry.key, entry.accept_edge, schedule_grant[index], cycle, expected));
    end
    schedule_valid[index] = cycle;
  endtask

  // result lanes

  task automatic check_result(input int lane, input logic [34:0] data);
    pending_t entry;
    entry = pending.pop_front();
    results_taken++;
    if (data[34]) begin
      results_hit++;
    end
    if (data[7:0] !== entry.tag) begin
      fail($sformatf("res%0d context %h, expected %h (key %h accepted at edge %0d): order or loss",
                     lane, data[7:0], entry.tag, entry.key, entry.accept_edge));
    end else if (!outcome_allowed(entry, $realtime, data[34], data[33:8])) begin
      fail($sformatf("res%0d key %h (context %h, accepted at edge %0d): seen hit %b result %h, %s",
                     lane, entry.key, entry.tag, entry.accept_edge, data[34], data[33:8], expected_text(entry.key)));
    end
    if (watch_on && entry.key == watch_key) begin
      watch_step(entry, data[34], data[33:8]);
    end
  endtask

  function automatic void watch_start(input logic [55:0] key);
    watch_key = key;
    watch_hit.delete();
    watch_result.delete();
    watch_seen.delete();
    watch_stage = 0;
    watch_on = 1'b1;
  endfunction

  function automatic void watch_add(input bit hit, input logic [25:0] result);
    watch_hit.push_back(hit);
    watch_result.push_back(hit ? result : 26'h0);
    watch_seen.push_back(0);
  endfunction

  task automatic watch_step(input pending_t entry, input logic hit, input logic [25:0] result);
    for (int stage = watch_stage; stage < watch_hit.size(); stage++) begin
      if (watch_hit[stage] == hit && watch_result[stage] == result) begin
        watch_stage = stage;
        watch_seen[stage]++;
        return;
      end
    end
    fail($sformatf("key %h accepted at edge %0d: hit %b result %h after stage %0d of its updates", entry.key,
                   entry.accept_edge, hit, result, watch_stage));
  endtask

  initial begin
    logic [1:0] valid_early;
    logic [69:0] data_early;
    logic [1:0] held_valid;
    logic [1:0] held_taken;
    logic [69:0] held_data;
    held_valid = 2'b00;
    held_taken = 2'b00;
    held_data = 70'h0;
    forever begin
      @(posedge clk);
      #(clk_period * 0.25);
      valid_early = {res1_valid, res0_valid};
      data_early = {res1_data, res0_data};
      case (ready_mode)
        READY_ALWAYS: begin
          res0_ready = 1'b1;
          res1_ready = 1'b1;
        end
        READY_RANDOM: begin
          res0_ready = random_below(100) < ready0_percent;
          res1_ready = random_below(100) < ready1_percent;
        end
        default: begin
          res0_ready = 1'b0;
          res1_ready = 1'b0;
        end
      endcase
      #(clk_period * 0.5);
      if (res0_valid !== 1'b0 && res0_valid !== 1'b1 || res1_valid !== 1'b0 && res1_valid !== 1'b1) begin
        fail("resN_valid is unknown");
      end else if (!rst_n && (res0_valid || res1_valid)) begin
        fail("resN_valid is high while rst_n is low");
      end else begin
        if (res1_valid && !res0_valid) begin
          fail("res1_valid is high while res0_valid is low");
        end
        if (rst_n && ({res1_valid, res0_valid} !== valid_early || {res1_data, res0_data} !== data_early)) begin
          fail("a result lane changed between clock edges");
        end

        // a result not taken stays, or moves from res1 to res0 when res0 alone was taken
        if (rst_n && held_valid[0] && !held_taken[0] && (!res0_valid || res0_data !== held_data[34:0])) begin
          fail($sformatf("res0 held %h untaken, then shows valid %b data %h", held_data[34:0], res0_valid, res0_data));
        end
        if (rst_n && held_valid[1] && !held_taken[1]) begin
          if (held_taken[0] && (!res0_valid || res0_data !== held_data[69:35])) begin
            fail($sformatf("res1 held %h when res0 alone was taken, then res0 shows valid %b data %h",
                           held_data[69:35], res0_valid, res0_data));
          end else if (!held_taken[0] && (!res1_valid || res1_data !== held_data[69:35])) begin
            fail($sformatf("res1 held %h untaken, then shows valid %b data %h", held_data[69:35], res1_valid,
                           res1_data));
          end
        end
        if (res0_valid && pending.size() == 0) begin
          fail($sformatf("res0 valid with no key outstanding (data %h)", res0_data));
        end else if (res1_valid && pending.size() < 2) begin
          fail($sformatf("res1 valid with %0d keys outstanding (data %h)", pending.size(), res1_data));
        end else begin
          for (int lane = 0; lane < 2; lane++) begin
            if ((lane == 0 ? res0_valid : res1_valid) && pending[lane].schedule_index >= 0) begin
              schedule_check(lane, pending[lane]);
              pending[lane].schedule_index = -1;
            end
            if ((lane == 0 ? res0_valid : res1_valid) && pending[lane].timed) begin
              int latency_last;
              latency_last = int'(cycle - pending[lane].accept_edge);
              pending[lane].timed = 1'b0;
              probe_latency.push_back(latency_last);
              if (pending[lane].probe) begin
                latency_samples++;
                if (latency_last > latency_max) begin
                  latency_max = latency_last;
                end
                if (latency_last > LATENCY_LIMIT) begin
                  fail($sformatf("idle latency %0d cycles, limit %0d", latency_last, LATENCY_LIMIT));
                end
              end
            end
          end
          if (res0_valid && res0_ready) begin
            check_result(0, res0_data);
            if (res1_valid && res1_ready) begin
              check_result(1, res1_data);
            end
          end
        end
      end
      held_valid = rst_n ? {res1_valid, res0_valid} : 2'b00;
      held_taken = {res1_valid && res1_ready && res0_valid && res0_ready, res0_valid && res0_ready};
      held_data = {res1_data, res0_data};
    end
  end

  // apb monitor
  initial begin
    forever begin
      @(posedge pclk);
      #8.0;
      if (!presetn && pready) begin
        fail("pready is high while presetn is low");
      end
    end
  end

  // lane control

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_traffic(input int mode, input int offer, input int lanes);
    offer_percent = offer;
    lane_mask = lanes;
    traffic_mode = mode;
  endtask

  // stops offering and waits until every accepted key has its result
  task automatic drain(input int timeout);
    int waited;
    traffic_mode = TRAFFIC_OFF;
    waited = 0;
    while (lane_valid[0] && !lane_taken[0] || lane_valid[1] && !lane_taken[1] || pending.size() > 0
           || probe_lanes[0] || probe_lanes[1]) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("drain: %0d results outstanding after %0d cycles", pending.size(), timeout));
        pending.delete();
        return;
      end
    end
    wait_cycles(2);
  endtask

  // keys into an idle engine, on lane 0 or both lanes at one edge
  task automatic probe_keys_now(input logic [55:0] first, input logic [55:0] second, input bit pair, input bit strict);
    probe_request_keys[0] = first;
    probe_request_keys[1] = second;
    probe_request_pair = pair;
    probe_request_strict = strict;
    probe_request = 1'b1;
    wait (!probe_request);
  endtask

  initial begin
    forever begin
      wait (probe_request);
      run_probe(probe_request_keys[0], probe_request_keys[1], probe_request_pair, probe_request_strict);
      probe_request = 1'b0;
    end
  end

  task automatic run_probe(input logic [55:0] first, input logic [55:0] second, input bit pair, input bit strict);
    drain(DRAIN_TIMEOUT);
    wait_cycles(30);
    probe_latency.delete();
    probe_keys[0] = first;
    probe_keys[1] = second;
    probe_lanes[1] = pair;
    probe_lanes[0] = 1'b1;
    drain(200);
    if (probe_latency.size() != (pair ? 2 : 1)) begin
      fail($sformatf("probe of %h: %0d latencies measured", first, probe_latency.size()));
    end
    foreach (probe_latency[index]) begin
      if (strict && probe_latency[index] != IDLE_LATENCY) begin
        fail($sformatf("probe of %h: latency %0d cycles into an idle engine, expected %0d", index == 0 ? first : second,
                       probe_latency[index], IDLE_LATENCY));
      end
    end
  endtask

  task automatic probe(input logic [55:0] key);
    probe_keys_now(key, 56'h0, 1'b0, 1'b0);
  endtask

  task automatic probe_idle(input logic [55:0] key);
    probe_keys_now(key, 56'h0, 1'b0, 1'b1);
  endtask

  // apb driver: drive 2 ns after the pclk edge, sample 2 ns before the next

  task automatic apb_step();
    @(posedge pclk);
    #2.0;
    apb_drive_time = $realtime;
  endtask

  task automatic apb_align();
    if ($realtime != apb_drive_time) begin
      apb_step();
    end
  endtask

  // one transfer; a single process runs the transfers, so that the bus code is not copied
  // into every caller
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output int waits, output bit aborted);
    apb_service(write, address, write_data, 1'b0, 1'b0, 32'h0, 32'h0, read_data, error, waits, aborted);
  endtask

  // checked transfers fail on pslverr and on wait states, and compare the read data
  task automatic apb_service(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                             input bit checked, input bit compare, input logic [31:0] expected,
                             input logic [31:0] mask, output logic [31:0] read_data, output bit error,
                             output int waits, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_checked = checked;
    apb_request_compare = compare;
    apb_request_expected = expected;
    apb_request_mask = mask;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_reply_data;
    error = apb_reply_error;
    waits = apb_reply_waits;
    aborted = apb_reply_aborted;
  endtask

  initial begin
    forever begin
      wait (apb_request);
      apb_transfer(apb_request_write, apb_request_address, apb_request_data, apb_reply_data, apb_reply_error,
                   apb_reply_waits, apb_reply_aborted);
      if (apb_request_checked && !apb_reply_aborted) begin
        if (apb_reply_error) begin
          fail($sformatf("pslverr on a %s %h", apb_request_write ? "write to" : "read of", apb_request_address));
        end
        check_register_waits($sformatf("%s %h", apb_request_write ? "write to" : "read of", apb_request_address),
                             apb_reply_waits);
        if (apb_request_compare && (apb_reply_data & apb_request_mask) !== (apb_request_expected & apb_request_mask)) begin
          fail($sformatf("register %h reads %h, expected %h (mask %h)", apb_request_address, apb_reply_data,
                         apb_request_expected, apb_request_mask));
        end
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int waits, output bit aborted);
    apb_align();
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    apb_step();
    penable = 1'b1;
    waits = 0;
    aborted = 1'b0;
    read_data = 32'h0;
    error = 1'b0;
    forever begin
      #6.0;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) begin
        break;
      end
      apb_step();
      waits++;
      if (waits >= APB_TIMEOUT) begin
        fail($sformatf("apb %s at %h: no pready in %0d cycles", write ? "write" : "read", address, waits));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      read_data = prdata;
      error = pslverr;
    end
    apb_step();
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // register transfers end in their first access cycle, or within three just after presetn
  task automatic check_register_waits(input string what, input int waits);
    int allowed;
    allowed = apb_release_grace ? 3 : 0;
    apb_release_grace = 1'b0;
    if (waits > allowed) begin
      fail($sformatf("%s took %0d wait states, %0d allowed", what, waits, allowed));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    int waits;
    apb_service(1'b1, address, data, 1'b1, 1'b0, 32'h0, 32'h0, ignored, error, waits, aborted);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    apb_service(1'b0, address, 32'h0, 1'b1, 1'b0, 32'h0, 32'h0, data, error, waits, aborted);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    apb_service(1'b0, address, 32'h0, 1'b1, 1'b1, expected, mask, data, error, waits, aborted);
  endtask

  function automatic int cache_index(input logic [11:0] address);
    case (address)
      REG_KEY_LO: return 0;
      REG_KEY_HI: return 1;
      REG_RESULT: return 2;
      default: return 3;
    endcase
  endfunction

  task automatic write_cached(input logic [11:0] address, input logic [31:0] data);
    int index;
    index = cache_index(address);
    if (cache_valid[index] && cache_value[index] == data) begin
      return;
    end
    apb_write(address, data);
    cache_valid[index] = 1'b1;
    cache_value[index] = data;
  endtask

  task automatic forget_registers();
    for (int index = 0; index < 4; index++) begin
      cache_valid[index] = 1'b0;
    end
  endtask

  task automatic load_registers(input logic [2:0] op, input logic [55:0] key, input logic [25:0] result,
                                input logic [3:0] bank, input logic [7:0] bucket, input logic [1:0] slot);
    if (op == OP_INSERT || op == OP_DELETE || op == OP_SEARCH) begin
      write_cached(REG_KEY_LO, key[31:0]);
      write_cached(REG_KEY_HI, {8'h0, key[55:32]});
    end
    if (op == OP_INSERT) begin
      write_cached(REG_RESULT, {6'h0, result});
    end
    if (op == OP_READ_SLOT) begin
      write_cached(REG_LOCATION, {14'h0, slot, bucket, 4'h0, bank});
    end
  endtask

  function automatic bit at_home(input logic [55:0] key, input logic [3:0] bank, input logic [7:0] bucket);
    return place(bank, bucket) == north_place(key) || place(bank, bucket) == south_place(key);
  endfunction

  // the command itself: write CMD, wait, read the outcome
  task automatic command_core(input logic [2:0] op, input logic [3:0] inject, output response_t response);
    command_core_start(op, inject);
    command_core_finish(response);
  endtask

  // halves, so that a test can act while the command runs
  task automatic command_core_start(input logic [2:0] op, input logic [3:0] inject);
    core_request_op = op;
    core_request_inject = inject;
    core_request = 1'b1;
  endtask

  task automatic command_core_finish(output response_t response);
    wait (!core_request);
    response = core_reply;
  endtask

  initial begin
    forever begin
      wait (core_request);
      run_command_core(core_request_op, core_request_inject, core_reply);
      core_request = 1'b0;
    end
  end

  task automatic run_command_core(input logic [2:0] op, input logic [3:0] inject, output response_t response);
    logic [31:0] data;
    int waits;
    bit aborted;
    response.issued = $realtime;
    apb_access(1'b1, REG_CMD, {24'h0, inject, 1'b0, op}, data, response.error, waits, aborted);
    response.completed = $realtime;
    response.waits = waits;
    response.aborted = aborted;
    response.status = 3'h0;
    response.in_stash = 1'b0;
    response.bank = 4'h0;
    response.bucket = 8'h0;
    response.slot = 2'h0;
    response.stash_index = 4'h0;
    response.slot_valid = 1'b0;
    response.read_key = 56'h0;
    response.read_result = 26'h0;
    response.read_hit = 1'b0;
    apb_release_grace = 1'b0;
    if (aborted || response.error) begin
      return;
    end
    if (waits > command_bound) begin
      fail($sformatf("command %0d took %0d pclk cycles, bound %0d", op, waits, command_bound));
    end
    apb_read(REG_CMD_STATUS, data);
    response.status = data[2:0];
    response.in_stash = data[3];
    response.bank = data[7:4];
    response.bucket = data[15:8];
    response.slot = data[17:16];
    response.stash_index = data[23:20];
    response.slot_valid = data[24];
    if (data[31:25] != 7'h0 || data[19:18] != 2'h0) begin
      fail($sformatf("CMD_STATUS %h has bits set outside its fields", data));
    end
    if (!bulk || op == OP_SEARCH || op == OP_READ_SLOT) begin
      apb_read(REG_RD_RESULT, data);
      response.read_result = data[25:0];
      response.read_hit = data[31];
      if (data[30:26] != 5'h0) begin
        fail($sformatf("RD_RESULT %h has bits set outside its fields", data));
      end
    end
    if (!bulk || op == OP_READ_SLOT) begin
      apb_read(REG_RD_KEY_LO, data);
      response.read_key[31:0] = data;
      apb_read(REG_RD_KEY_HI, data);
      response.read_key[55:32] = data[23:0];
      if (data[31:24] != 8'h0) begin
        fail($sformatf("RD_KEY_HI %h has bits set outside its field", data));
      end
    end
    check_layout(op, response);
  endtask

  // the fields that the interface names for each command and status, and zero elsewhere
  task automatic check_layout(input logic [2:0] op, input response_t response);
    bit table_place;
    bit stash_place;
    bit no_place;
    bit result_zero;
    table_place = 1'b0;
    stash_place = 1'b0;
    no_place = 1'b0;
    result_zero = 1'b1;
    case (op)
      OP_INSERT: begin
        if (response.status == ST_INSERTED || response.status == ST_UPDATED) begin
          table_place = !response.in_stash;
          stash_place = response.in_stash;
        end else if (response.status == ST_STASHED) begin
          stash_place = 1'b1;
        end else if (response.status == ST_FULL) begin
          no_place = 1'b1;
        end else begin
          fail($sformatf("INSERT ended with status %0d", response.status));
        end
      end
      OP_DELETE, OP_SEARCH: begin
        if (response.status == ST_FOUND || op == OP_SEARCH && response.status == ST_ERROR) begin
          table_place = !response.in_stash;
          stash_place = response.in_stash;
          result_zero = op == OP_DELETE;
        end else if (response.status == ST_NOT_FOUND) begin
          no_place = 1'b1;
        end else begin
          fail($sformatf("%s ended with status %0d", op == OP_DELETE ? "DELETE" : "SEARCH", response.status));
        end
      end
      OP_READ_SLOT: begin
        result_zero = 1'b0;
        if (response.status != ST_OK && response.status != ST_ERROR) begin
          fail($sformatf("READ_SLOT ended with status %0d", response.status));
        end
        if (response.in_stash || response.stash_index != 4'h0 || cache_valid[3]
            && {response.slot, response.bucket, response.bank} != {cache_value[3][17:8], cache_value[3][3:0]}) begin
          fail($sformatf("READ_SLOT reports stash %b index %0d bank %0d bucket %0d slot %0d, LOCATION %h",
                         response.in_stash, response.stash_index, response.bank, response.bucket, response.slot,
                         cache_value[3]));
        end
      end
      default: begin
        no_place = 1'b1;
        if (response.status != (op == OP_STATUS ? ST_OK : ST_ERROR)) begin
          fail($sformatf("op %0d ended with status %0d", op, response.status));
        end
      end
    endcase
    if (op != OP_READ_SLOT && response.slot_valid) begin
      fail($sformatf("op %0d sets the slot valid bit of CMD_STATUS", op));
    end
    if (no_place && (response.in_stash || response.bank != 4'h0 || response.bucket != 8'h0 || response.slot != 2'h0
                     || response.stash_index != 4'h0)) begin
      fail($sformatf("op %0d status %0d reports a location", op, response.status));
    end
    if (table_place && response.stash_index != 4'h0) begin
      fail($sformatf("op %0d status %0d: a table location with stash index %0d", op, response.status,
                     response.stash_index));
    end
    if (stash_place && (!response.in_stash || response.bank != 4'h0 || response.bucket != 8'h0
                        || response.slot != 2'h0)) begin
      fail($sformatf("op %0d status %0d: a stash location with bank %0d bucket %0d slot %0d", op, response.status,
                     response.bank, response.bucket, response.slot));
    end
    if (bulk) begin
      return;
    end
    if (result_zero && (response.read_hit || response.read_result != 26'h0)
        && !(op == OP_SEARCH && response.status == ST_FOUND)) begin
      fail($sformatf("op %0d status %0d leaves RD_RESULT hit %b result %h", op, response.status, response.read_hit,
                     response.read_result));
    end
    if (op != OP_READ_SLOT && cache_valid[0] && cache_valid[1]
        && response.read_key != {cache_value[1][23:0], cache_value[0]}) begin
      fail($sformatf("op %0d: RD_KEY %h, the key sent was %h", op, response.read_key,
                     {cache_value[1][23:0], cache_value[0]}));
    end
  endtask

  // a command on a key, run by a single process like the transfers
  task automatic command(input logic [2:0] op, input logic [55:0] key, input logic [25:0] result,
                         input logic [3:0] inject, input logic [3:0] expected, output response_t response);
    command_request_op = op;
    command_request_key = key;
    command_request_result = result;
    command_request_inject = inject;
    command_request_expected = expected;
    command_request = 1'b1;
    wait (!command_request);
    response = command_reply;
  endtask

  initial begin
    forever begin
      wait (command_request);
      run_command(command_request_op, command_request_key, command_request_result, command_request_inject,
                  command_request_expected, command_reply);
      command_request = 1'b0;
    end
  end

  // checks the command against the expectation and applies it to the bench model
  task automatic run_command(input logic [2:0] op, input logic [55:0] key, input logic [25:0] result,
                             input logic [3:0] inject, input logic [3:0] expected, output response_t response);
    logic [2:0] predicted;
    logic [1:0] new_state;
    logic [1:0] old_state;
    logic [25:0] old_result;
    logic [12:0] where;
    int id;
    load_registers(op, key, result, 4'h0, 8'h0, 2'h0);
    predicted = predicted_status(op, key);
    old_state = state_of(key);
    old_result = result_of(key);
    id = 0;
    if (op == OP_INSERT) begin
      id = open_update(key, injected_state(inject), result);
    end else if (op == OP_DELETE) begin
      id = open_update(key, ABSENT, 26'h0);
    end
    command_core(op, inject, response);
    if (response.aborted || response.error) begin
      if (id != 0) begin
        close_update(id, old_state, old_result);
      end
      if (response.error) begin
        fail($sformatf("command %0d on key %h ended with pslverr", op, key));
      end
      return;
    end
    if (expected == EXPECT_MODEL) begin
      expected = {1'b0, predicted};
    end
    if (expected != EXPECT_NONE && response.status != expected[2:0]) begin
      fail($sformatf("command %0d on key %h: status %0d, expected %0d (%s)", op, key, response.status,
                     expected, expected_text(key)));
    end
    where = response.in_stash ? {1'b1, 8'h0, response.stash_index} : {1'b0, response.bank, response.bucket};
    if ((response.status == ST_FOUND || response.status == ST_ERROR || response.status == ST_INSERTED
         || response.status == ST_UPDATED) && !response.in_stash && !at_home(key, response.bank, response.bucket)) begin
      fail($sformatf("command %0d on %h reports bank %0d bucket %0d, not one of its buckets", op, key,
                     response.bank, response.bucket));
    end
    case (op)
      OP_INSERT: begin
        mark_used(key);
        if (auto_pool) begin
          traffic_pool.push_back(key);
        end
        new_state = response.in_stash || response.status == ST_STASHED ? GOOD : injected_state(inject);
        if (response.status == ST_INSERTED || response.status == ST_STASHED || response.status == ST_UPDATED) begin
          if (response.status != ST_UPDATED) begin
            model_entries++;
          end
          set_model(key, new_state, result);
          if (new_state == ABSENT) begin
            bad_places.push_back(where[11:0]);
          end else begin
            model_place[key] = where;
          end
        end
        close_update(id, state_of(key), result_of(key));
      end
      OP_DELETE: begin
        if (response.status == ST_FOUND) begin
          model_entries--;
          set_model(key, ABSENT, 26'h0);
        end
        close_update(id, state_of(key), result_of(key));
      end
      OP_SEARCH: begin
        if (response.status == ST_FOUND) begin
          if (!response.read_hit) begin
            fail($sformatf("search of %h: FOUND without the hit bit", key));
          end
          if (state_of(key) == GOOD && response.read_result != result_of(key)) begin
            fail($sformatf("search of %h: result %h, model %h", key, response.read_result, result_of(key)));
          end
        end else if (response.read_hit) begin
          fail($sformatf("search of %h: status %0d with the hit bit set", key, response.status));
        end
        if (response.status == ST_ERROR && state_of(key) == RESULT_BAD
            && response.read_result != (result_of(key) ^ 26'h002_0008)) begin
          fail($sformatf("search of %h: ERROR with result %h, stored bits are %h", key, response.read_result,
                         result_of(key) ^ 26'h002_0008));
        end
        if (response.status == ST_FOUND && response.in_stash && model_place.exists(key) && model_place[key][12]
            && model_place[key] != where) begin
          fail($sformatf("search of %h finds stash entry %0d, the key was stored in entry %0d", key,
                         response.stash_index, model_place[key][3:0]));
        end
        if ((response.status == ST_FOUND || response.status == ST_ERROR) && state_of(key) != ABSENT) begin
          model_place[key] = where;
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic command_plain(input logic [2:0] op, input logic [55:0] key, input logic [25:0] result,
                               input logic [3:0] inject, input logic [3:0] expected);
    response_t response;
    command(op, key, result, inject, expected, response);
  endtask

  task automatic read_slot(input logic [3:0] bank, input logic [7:0] bucket, input logic [1:0] slot,
                           output response_t response);
    load_registers(OP_READ_SLOT, 56'h0, 26'h0, bank, bucket, slot);
    command_core(OP_READ_SLOT, 4'h0, response);
    if (response.error || response.aborted) begin
      fail($sformatf("read of bank %0d bucket %0d slot %0d ended with pslverr", bank, bucket, slot));
    end
  endtask

  task automatic status_command(output response_t response);
    command_core(OP_STATUS, 4'h0, response);
    if (response.error || response.aborted) begin
      fail("STATUS command ended with pslverr");
    end else if (response.status != ST_OK) begin
      fail($sformatf("STATUS command: status %0d", response.status));
    end
  endtask

  // STATUS[1] after a STATUS command
  task automatic mover_active(output bit active, output int waits);
    response_t response;
    logic [31:0] data;
    status_command(response);
    waits = response.waits;
    apb_read(REG_STATUS, data);
    if (!data[0]) begin
      fail("STATUS[0] is low after initialisation");
    end
    active = data[1];
  endtask

  task automatic read_fills(output int fill [16], output int stash_count);
    logic [31:0] data;
    for (int bank = 0; bank < bank_count; bank++) begin
      apb_read(REG_FILL + 12'(4 * bank), data);
      fill[bank] = int'(data[10:0]);
      if (data[31:11] != 21'h0) begin
        fail($sformatf("FILL[%0d] reads %h", bank, data));
      end
    end
    apb_read(REG_STASH_COUNT, data);
    stash_count = int'(data[4:0]);
  endtask

  task automatic read_errors(output int correctable, output int uncorrectable);
    logic [31:0] data;
    apb_read(REG_ERR_COUNT, data);
    correctable = int'(data[15:0]);
    uncorrectable = int'(data[31:16]);
  endtask

  // every entry is counted once, in a bank or in the stash
  task automatic check_entries();
    response_t response;
    int fill [16];
    int stash_count;
    int total;
    status_command(response);
    read_fills(fill, stash_count);
    total = stash_count;
    for (int bank = 0; bank < bank_count; bank++) begin
      total += fill[bank];
    end
    if (total != model_entries) begin
      fail($sformatf("fill counts and stash hold %0d entries, expected %0d", total, model_entries));
    end
  endtask

  // every bank's count matches the places of the stored keys, found afresh by SEARCH after moves
  task automatic verify_fills(input bit refresh);
    logic [55:0] keys [$];
    int expected [16];
    int expected_stash;
    int fill [16];
    int stash_count;
    response_t response;
    foreach (model_state[key]) begin
      keys.push_back(key);
    end
    if (refresh) begin
      bulk = 1'b1;
      foreach (keys[index]) begin
        command_plain(OP_SEARCH, keys[index], 26'h0, 4'h0, EXPECT_MODEL);
      end
      bulk = 1'b0;
    end
    for (int bank = 0; bank < bank_count; bank++) begin
      expected[bank] = 0;
    end
    expected_stash = 0;
    foreach (model_place[key]) begin
      if (model_place[key][12]) begin
        expected_stash++;
      end else begin
        expected[model_place[key][11:8]]++;
      end
    end
    foreach (bad_places[index]) begin
      expected[bad_places[index][11:8]]++;
    end
    status_command(response);
    read_fills(fill, stash_count);
    for (int bank = 0; bank < bank_count; bank++) begin
      if (fill[bank] != expected[bank]) begin
        fail($sformatf("FILL[%0d] is %0d, the stored keys give %0d", bank, fill[bank], expected[bank]));
      end
    end
    if (stash_count != expected_stash) begin
      fail($sformatf("STASH_COUNT is %0d, the stored keys give %0d", stash_count, expected_stash));
    end
    check_entries();
  endtask

  task automatic check_no_errors();
    int correctable;
    int uncorrectable;
    response_t response;
    status_command(response);
    read_errors(correctable, uncorrectable);
    if (correctable != 0 || uncorrectable != 0) begin
      fail($sformatf("error counters %0d and %0d with no error injected", correctable, uncorrectable));
    end
  endtask

  task automatic set_thresholds(input int start, input int stop);
    response_t response;
    apb_write(REG_THRESHOLD, {5'h0, 11'(stop), 5'h0, 11'(start)});
    status_command(response);
  endtask

  // test case files

  task automatic run_case_file(input string path, output logic [55:0] keys [$], output int stashed,
                               output int table_deletes, input bit until_full = 1'b0);
    logic [95:0] lines [0:4095];
    logic [95:0] line;
    logic [2:0] op;
    logic [3:0] expected;
    logic [55:0] key;
    logic [3:0] inject;
    logic [25:0] result;
    response_t response;
    int count;
    bit terminated;
    for (int index = 0; index < 4096; index++) begin
      lines[index] = 96'h0;
    end
    lines[0] = 96'h5a5a_5a5a_5a5a_5a5a_5a5a_5a5a;
    $readmemh(path, lines);
    keys.delete();
    stashed = 0;
    table_deletes = 0;
    terminated = 1'b0;
    count = 0;
    for (int index = 0; index < 4096 && !terminated; index++) begin
      line = lines[index];
      if (line == 96'h5a5a_5a5a_5a5a_5a5a_5a5a_5a5a) begin
        break;
      end
      if (line == {96{1'b1}}) begin
        terminated = 1'b1;
      end else begin
        op = line[94:92];
        expected = line[91:88];
        key = line[87:32];
        inject = line[29:26];
        result = line[25:0];
        if (line[95] || line[31:30] != 2'b00) begin
          fail($sformatf("%s line %0d is malformed: %h", path, index + 1, line));
          return;
        end
        count++;
        if (op == OP_READ_SLOT || op == OP_STATUS) begin
          command_core(op, 4'h0, response);
          if (response.error || response.aborted) begin
            fail($sformatf("%s line %0d: pslverr", path, index + 1));
          end else if (expected != EXPECT_NONE && response.status != expected[2:0]) begin
            fail($sformatf("%s line %0d: status %0d, expected %0d", path, index + 1, response.status, expected));
          end
        end else begin
          if (op == OP_INSERT) begin
            keys.push_back(key);
          end
          command(op, key, result, inject, expected, response);
          if (!response.error && !response.aborted) begin
            if (op == OP_SEARCH && expected == {1'b0, ST_FOUND}
                && (!response.read_hit || response.read_result != result)) begin
              fail($sformatf("%s line %0d: search of %h gives hit %b result %h, expected %h", path, index + 1,
                             key, response.read_hit, response.read_result, result));
            end
            if (op == OP_INSERT && response.status == ST_STASHED) begin
              stashed++;
            end
            if (op == OP_DELETE && response.status == ST_FOUND && !response.in_stash) begin
              table_deletes++;
            end
            if (until_full && op == OP_INSERT && response.status == ST_FULL) begin
              terminated = 1'b1;
            end
          end
        end
      end
    end
    if (!terminated) begin
      fail($sformatf("%s is missing or has no terminator line", path));
    end else if (count == 0) begin
      fail($sformatf("%s holds no command", path));
    end else begin
      note($sformatf("%s: %0d commands", path, count));
    end
  endtask

  // resets

  task automatic start_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #57.1;
    presetn = 1'b1;
    #3.7;
    rst_n = 1'b1;
    wait_initialised(cycle);
    forget_registers();
  endtask

  // waits for keyN_ready after the core reset, which must not come before every word is written
  task automatic wait_initialised(input longint released);
    int waited;
    waited = 0;
    while (key0_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > INIT_TIMEOUT) begin
        fail("keyN_ready did not rise after reset");
        $finish;
      end
    end
    if (ready_rise_cycle - released < longint'(INIT_MINIMUM) || ready_rise_cycle - released > longint'(INIT_MAXIMUM)) begin
      fail($sformatf("keyN_ready rose %0d cycles after rst_n, expected %0d to %0d", ready_rise_cycle - released,
                     INIT_MINIMUM, INIT_MAXIMUM));
    end
  endtask

  task automatic insert_keys(input logic [55:0] keys [$]);
    foreach (keys[index]) begin
      command_plain(OP_INSERT, keys[index], random_result(), 4'h0, EXPECT_MODEL);
    end
  endtask

  function automatic void pool_from_model();
    traffic_pool.delete();
    foreach (model_state[key]) begin
      traffic_pool.push_back(key);
    end
  endfunction

  // tests

  task automatic wait_mover_idle(input int limit_us);
    bit active;
    int waits;
    realtime started;
    started = $realtime;
    active = 1'b1;
    while (active) begin
      mover_active(active, waits);
      if ($realtime - started > limit_us * 1000.0) begin
        fail($sformatf("the mover is still active after %0d us", limit_us));
        return;
      end
      if (active) begin
        #500.0;
      end
    end
    note($sformatf("mover idle after %0.1f us", ($realtime - started) / 1000.0));
  endtask

  // waits for a bank to drain
  // STATUS[1] falls when no bank is over the start threshold, which can be before the scan of the
  // last bank has ended, so the fill count is the end of relocation
  task automatic wait_bank_fill(input int bank, input int target, input int limit_us);
    response_t response;
    logic [31:0] data;
    realtime started;
    started = $realtime;
    forever begin
      status_command(response);
      apb_read(REG_FILL + 12'(4 * bank), data);
      if (int'(data[10:0]) <= target) begin
        break;
      end
      if ($realtime - started > limit_us * 1000.0) begin
        fail($sformatf("bank %0d still holds %0d after %0d us, expected %0d", bank, data[10:0], limit_us, target));
        return;
      end
      #1000.0;
    end
    note($sformatf("bank %0d down to %0d after %0.1f us", bank, data[10:0], ($realtime - started) / 1000.0));
  endtask

  task automatic test_workload();
    logic [55:0] keys [$];
    int stashed;
    int deletes;
    int fill_before [16];
    int fill_after [16];
    int stash_count;
    int moved;
    bit active;
    int waits;
    real rate;
    probe_idle(random_key());
    bulk = 1'b1;
    run_case_file("tests/cases/preload.hex", keys, stashed, deletes);
    bulk = 1'b0;
    if (keys.size() == 0) begin
      return;
    end
    verify_fills(1'b0);
    pool_from_model();
    heavy_key = keys[0];
    if (state_of(heavy_key) != GOOD) begin
      fail("the heavy-flow key is not in the table");
    end

    // relocation runs through the whole workload
    apb_write(REG_THRESHOLD, {5'h0, 11'd13, 5'h0, 11'd15});
    mover_active(active, waits);
    if (!active) begin
      fail("STATUS[1] is low with thresholds 15 and 13 over a mean fill of 16");
    end
    read_fills(fill_before, stash_count);

    // two keys offered every cycle, results always taken
    heavy_percent = 25;
    pool_percent = 50;
    ready_mode = READY_ALWAYS;
    measure_count = 0;
    measure_first = -1;
    measure_last = -1;
    measure_on = 1'b1;
    start_traffic(TRAFFIC_MIX, 100, 3);
    wait_cycles(4000);
    traffic_mode = TRAFFIC_OFF;
    measure_on = 1'b0;
    drain(DRAIN_TIMEOUT);
    if (measure_count == 0) begin
      fail("no key accepted in the workload");
      return;
    end
    rate = real'(measure_count) / real'(measure_last - measure_first + 1);
    $display("FIGURE keys_per_cycle %0.3f", rate);
    if (rate < 1.8) begin
      fail($sformatf("%0.3f keys a cycle, the bar is 1.8", rate));
    end

    mover_active(active, waits);
    read_fills(fill_after, stash_count);
    moved = 0;
    for (int bank = 0; bank < bank_count; bank++) begin
      moved += fill_after[bank] > fill_before[bank] ? fill_after[bank] - fill_before[bank] : 0;
    end
    note($sformatf("%0d entries moved during the traffic, mover %s at its end", moved, active ? "active" : "idle"));
    if (!active) begin
      fail("STATUS[1] is low at the end of the traffic, the mover should relocate throughout");
    end
    check_entries();
    check_no_errors();
  endtask

  // wait states of commands on an idle, empty table
  task automatic idle_commands();
    logic [55:0] key;
    response_t response;
    int bound;
    int worst [8];
    string names [8] = '{"SEARCH of a missing key", "INSERT", "SEARCH", "INSERT of a stored key", "DELETE", "READ_SLOT",
                         "STATUS", "reserved op"};
    for (int step = 0; step < 8; step++) begin
      worst[step] = 0;
    end
    for (int bank = 0; bank < bank_count; bank++) begin
      if (bank < 8) begin
        key = key_in_north(free_north_location(3'(bank)));
      end else begin
        key = key_at({free_south_location(3'(bank)), 11'h0}, 22'h3ff800);
      end
      mark_used(key);
      for (int step = 0; step < 8; step++) begin
        case (step)
          0: command(OP_SEARCH, key, 26'h0, 4'h0, {1'b0, ST_NOT_FOUND}, response);
          1: command(OP_INSERT, key, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
          2: command(OP_SEARCH, key, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
          3: command(OP_INSERT, key, random_result(), 4'h0, {1'b0, ST_UPDATED}, response);
          4: command(OP_DELETE, key, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
          5: read_slot(4'(bank), 8'h0, 2'(bank), response);
          6: status_command(response);
          default: command_core(3'(5 + bank % 3), 4'h0, response);
        endcase
        bound = step == 1 || step == 3 || step == 4 ? IDLE_UPDATE_WAITS : step < 6 ? IDLE_SEARCH_WAITS : IDLE_STATUS_WAITS;
        if (response.waits > bound) begin
          fail($sformatf("%s on an idle engine, key %h: %0d wait states, bound %0d", names[step], key, response.waits,
                         bound));
        end
        if (response.waits > worst[step]) begin
          worst[step] = response.waits;
        end
      end
    end
    note($sformatf("idle wait states: INSERT %0d and %0d, DELETE %0d, SEARCH %0d and %0d, READ_SLOT %0d, STATUS %0d, reserved %0d",
                   worst[1], worst[3], worst[4], worst[2], worst[0], worst[5], worst[6], worst[7]));
  endtask

  function automatic bit register_mapped(input logic [11:0] address);
    return address[11:2] <= REG_STASH_COUNT[11:2]
           || (address[11:2] >= REG_FILL[11:2] && address[11:2] < REG_FILL[11:2] + 10'd16);
  endfunction

  // each decoded address bit flipped, from every register
  task automatic flipped_address_bits();
    logic [31:0] value [32];
    logic [11:0] address;
    logic [11:0] flipped;
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    bit aborted;
    int waits;

    // distinct values in the writable registers
    apb_write(REG_KEY_LO, 32'h1234_5678);
    apb_write(REG_KEY_HI, 32'h00a5_c3e1);
    apb_write(REG_RESULT, 32'h0155_aa33);
    apb_write(REG_LOCATION, 32'h0002_5a07);
    forget_registers();
    for (int word = 0; word < 32; word++) begin
      address = 12'(4 * word);
      value[word] = 32'h0;
      if (register_mapped(address) && address != REG_CMD) begin
        apb_read(address, value[word]);
      end
    end
    if (value[REG_KEY_LO[6:2]] != 32'h1234_5678 || value[REG_KEY_HI[6:2]] != 32'h00a5_c3e1
        || value[REG_RESULT[6:2]] != 32'h0155_aa33 || value[REG_LOCATION[6:2]] != 32'h0002_5a07) begin
      fail("writable registers do not hold the values written");
    end

    for (int word = 0; word < 32; word++) begin
      address = 12'(4 * word);
      if (!register_mapped(address)) begin
        continue;
      end
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        flipped = address ^ (12'h1 << bit_index);
        expected = register_mapped(flipped) ? value[flipped[6:2]] : 32'h0;
        apb_access(1'b0, flipped, 32'h0, data, error, waits, aborted);
        if (aborted || error == register_mapped(flipped) || data != expected || waits != 0) begin
          fail($sformatf("read of %h (%h with bit %0d flipped): pslverr %b data %h waits %0d, expected pslverr %b data %h",
                         flipped, address, bit_index, error, data, waits, !register_mapped(flipped), expected));
        end
        if (address >= REG_KEY_LO && address <= REG_THRESHOLD && !register_mapped(flipped)) begin
          apb_access(1'b1, flipped, ~value[word], data, error, waits, aborted);
          if (aborted || !error || waits != 0) begin
            fail($sformatf("write to unmapped %h: pslverr %b waits %0d", flipped, error, waits));
          end
        end
      end
    end

    // unmapped writes changed nothing
    for (int word = REG_KEY_LO[6:2]; word <= REG_THRESHOLD[6:2]; word++) begin
      expect_register(12'(4 * word), value[word], 32'hffff_ffff);
    end
  endtask

  task automatic test_apb_basic();
    logic [55:0] first;
    logic [55:0] second;
    logic [55:0] third;
    logic [55:0] absent;
    logic [55:0] keys [$];
    logic [25:0] result_a;
    logic [25:0] result_b;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [2:0] op;
    response_t response;
    int fill_base [16];
    int fill [16];
    int stash_count;
    int stashed;
    int deletes;
    bit error;
    bit aborted;
    int waits;
    logic [11:0] unmapped [$] = '{12'h034, 12'h038, 12'h03c, 12'h080, 12'h0fc, 12'h100, 12'h800, 12'hffc};
    logic [11:0] read_only [$] = '{REG_STATUS, REG_CMD_STATUS, REG_RD_KEY_LO, REG_RD_KEY_HI, REG_RD_RESULT,
                                    REG_ERR_COUNT, REG_STASH_COUNT, REG_FILL, REG_FILL + 12'h01c, REG_FILL + 12'h03c};

    // the all-zero key misses in an empty table
    probe_idle(56'h0);

    // reset values
    expect_register(REG_STATUS, 32'h1, 32'hffff_ffff);
    expect_register(REG_CMD, 32'h0, 32'hffff_ffff);
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, 32'hffff_ffff);
    for (logic [11:0] address = REG_KEY_LO; address <= REG_STASH_COUNT; address += 12'h4) begin
      if (address != REG_THRESHOLD) begin
        expect_register(address, 32'h0, 32'hffff_ffff);
      end
    end
    for (int bank = 0; bank < bank_count; bank++) begin
      expect_register(REG_FILL + 12'(4 * bank), 32'h0, 32'hffff_ffff);
    end

    // every command on an idle engine, then on one key from the reference model
    idle_commands();
    run_case_file("tests/cases/basic.hex", keys, stashed, deletes);
    status_command(response);
    read_fills(fill_base, stash_count);
    check_no_errors();

    // a new key goes north, lowest slot, when both buckets are empty
    first = fresh_key();
    result_a = random_result();
    command(OP_INSERT, first, result_a, 4'h0, {1'b0, ST_INSERTED}, response);
    if (response.in_stash || response.bank != north_bank(first) || response.bucket != north_bucket(first)
        || response.slot != 2'd0) begin
      fail($sformatf("first insert at bank %0d bucket %0d slot %0d stash %b, expected bank %0d bucket %0d slot 0",
                     response.bank, response.bucket, response.slot, response.in_stash, north_bank(first),
                     north_bucket(first)));
    end
    probe_idle(first);
    read_slot(north_bank(first), north_bucket(first), 2'd0, response);
    if (response.status != ST_OK || !response.slot_valid || response.read_key != first
        || response.read_result != result_a || response.read_hit) begin
      fail($sformatf("READ_SLOT: status %0d valid %b key %h result %h hit %b, expected key %h result %h",
                     response.status, response.slot_valid, response.read_key, response.read_result, response.read_hit,
                     first, result_a));
    end

    // an existing key is updated in place
    result_b = random_result();
    command(OP_INSERT, first, result_b, 4'h0, {1'b0, ST_UPDATED}, response);
    if (response.bank != north_bank(first) || response.bucket != north_bucket(first) || response.slot != 2'd0) begin
      fail("update did not stay in place");
    end
    probe_idle(first);

    // the emptier bucket takes the key
    second = key_in_north(locations(first)[10:0]);
    command(OP_INSERT, second, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
    if (response.in_stash || response.bank != south_bank(second) || response.bucket != south_bucket(second)
        || response.slot != 2'd0) begin
      fail($sformatf("insert beside a used north bucket went to bank %0d bucket %0d slot %0d, expected the south bucket",
                     response.bank, response.bucket, response.slot));
    end

    // equal free slots go north, to the lowest free slot
    third = key_at({locations(second)[21:11], locations(first)[10:0]}, 22'h3fffff);
    command(OP_INSERT, third, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
    if (response.in_stash || response.bank != north_bank(first) || response.bucket != north_bucket(first)
        || response.slot != 2'd1) begin
      fail($sformatf("insert with three free slots each side went to bank %0d bucket %0d slot %0d, expected north slot 1",
                     response.bank, response.bucket, response.slot));
    end
    status_command(response);
    read_fills(fill, stash_count);
    for (int bank = 0; bank < bank_count; bank++) begin
      int expected;
      expected = fill_base[bank] + (bank == int'(north_bank(first)) ? 2 : bank == int'(south_bank(second)) ? 1 : 0);
      if (fill[bank] != expected) begin
        fail($sformatf("FILL[%0d] is %0d, expected %0d", bank, fill[bank], expected));
      end
    end

    // two keys at one edge into an idle engine leave together, when equal or on four banks
    absent = key_at({south_bank(second)[2:0] + 3'd1, 8'h0, north_bank(second)[2:0] + 3'd1, 8'h0}, 22'h380700);
    probe_keys_now(second, absent, 1'b1, 1'b1);
    probe_keys_now(second, second, 1'b1, 1'b1);

    // search
    command(OP_SEARCH, first, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
    if (response.bank != north_bank(first) || response.bucket != north_bucket(first) || response.slot != 2'd0) begin
      fail("search reports the wrong slot");
    end
    absent = fresh_key();
    command(OP_SEARCH, absent, 26'h0, 4'h0, {1'b0, ST_NOT_FOUND}, response);

    // delete
    command(OP_DELETE, first, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
    if (response.bank != north_bank(first) || response.bucket != north_bucket(first) || response.slot != 2'd0) begin
      fail("delete reports the wrong slot");
    end
    probe_idle(first);
    probe_idle(third);
    command(OP_SEARCH, first, 26'h0, 4'h0, {1'b0, ST_NOT_FOUND}, response);
    command(OP_DELETE, first, 26'h0, 4'h0, {1'b0, ST_NOT_FOUND}, response);
    read_slot(north_bank(first), north_bucket(first), 2'd0, response);
    if (response.status != ST_OK || response.slot_valid || response.read_key != 56'h0 || response.read_result != 26'h0) begin
      fail($sformatf("READ_SLOT of a deleted slot: status %0d valid %b key %h result %h", response.status,
                     response.slot_valid, response.read_key, response.read_result));
    end

    // the all-zero key is a key like any other
    command(OP_INSERT, 56'h0, 26'h2aa_aaaa, 4'h0, {1'b0, ST_INSERTED}, response);
    probe_idle(56'h0);
    command(OP_DELETE, 56'h0, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
    probe_idle(56'h0);

    // reserved ops
    for (int code = 5; code < 8; code++) begin
      command_core(3'(code), 4'h0, response);
      if (response.error || response.status != ST_ERROR) begin
        fail($sformatf("op %0d: pslverr %b status %0d, expected status 7", code, response.error, response.status));
      end
    end
    check_entries();

    // register fields; the low address bits are ignored
    apb_write(REG_KEY_LO, 32'hffff_ffff);
    expect_register(REG_KEY_LO, 32'hffff_ffff, 32'hffff_ffff);
    apb_write(REG_KEY_HI, 32'hffff_ffff);
    expect_register(REG_KEY_HI, 32'h00ff_ffff, 32'hffff_ffff);
    apb_write(REG_RESULT, 32'hffff_ffff);
    expect_register(REG_RESULT, 32'h03ff_ffff, 32'hffff_ffff);
    apb_write(REG_LOCATION, 32'hffff_ffff);
    expect_register(REG_LOCATION, 32'h0003_ff0f, 32'hffff_ffff);
    apb_write(REG_THRESHOLD | 12'h3, 32'hffff_ffff);
    expect_register(REG_THRESHOLD | 12'h1, 32'h07ff_07ff, 32'hffff_ffff);
    apb_write(REG_THRESHOLD | 12'h2, THRESHOLD_RESET);
    apb_write(REG_KEY_LO | 12'h1, 32'h1234_5678);
    expect_register(REG_KEY_LO | 12'h2, 32'h1234_5678, 32'hffff_ffff);
    expect_register(REG_CMD | 12'h3, 32'h0, 32'hffff_ffff);
    forget_registers();

    // writes to read-only registers end without error and change nothing
    foreach (read_only[index]) begin
      apb_read(read_only[index], old_value);
      apb_write(read_only[index], ~old_value);
      expect_register(read_only[index], old_value, 32'hffff_ffff);
    end

    // unmapped addresses
    foreach (unmapped[index]) begin
      apb_access(1'b0, unmapped[index], 32'h0, data, error, waits, aborted);
      if (!error || data != 32'h0 || waits != 0) begin
        fail($sformatf("read of unmapped %h: pslverr %b data %h waits %0d", unmapped[index], error, data, waits));
      end
      apb_access(1'b1, unmapped[index], 32'hffff_ffff, data, error, waits, aborted);
      if (!error) begin
        fail($sformatf("write to unmapped %h: no pslverr", unmapped[index]));
      end
    end
    expect_register(REG_KEY_LO, 32'h1234_5678, 32'hffff_ffff);
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, 32'hffff_ffff);
    flipped_address_bits();

    // random commands with lookups running
    fresh_keys(24, keys);
    traffic_pool = keys;
    pool_percent = 80;
    start_traffic(TRAFFIC_MIX, 60, 3);
    rounds = 80;
    for (int round = 0; round < rounds; round++) begin
      logic [55:0] key;
      key = keys[random_below(keys.size())];
      op = random_below(4) == 0 ? OP_SEARCH : random_below(3) == 0 ? OP_DELETE : OP_INSERT;
      command(op, key, random_result(), 4'h0, EXPECT_MODEL, response);
    end
    drain(DRAIN_TIMEOUT);
    verify_fills(1'b0);
    check_no_errors();
  endtask

  task automatic run_file_with_traffic(input string path, output logic [55:0] keys [$], output int stashed,
                                       output int table_deletes);
    traffic_pool.delete();
    pool_percent = 80;
    auto_pool = 1'b1;
    start_traffic(TRAFFIC_MIX, 50, 3);
    run_case_file(path, keys, stashed, table_deletes);
    auto_pool = 1'b0;
    traffic_pool = keys;
    pool_percent = 90;
    start_traffic(TRAFFIC_MIX, 100, 3);
    wait_cycles(1000);
    drain(DRAIN_TIMEOUT);
  endtask

  // two full buckets in every bank
  // eight keys share a north and a south bucket and go north, south, north and so on, each to the
  // lowest free slot
  task automatic full_buckets();
    logic [55:0] keys [$];
    logic [55:0] others [$];
    logic [21:0] location;
    logic [3:0] bank;
    logic [7:0] bucket;
    logic [25:0] results [logic [55:0]];
    response_t response;
    int first;
    for (int group = 0; group < bank_count; group++) begin
      location = {free_south_location(3'(group + 3 + group / 8)), free_north_location(3'(group))};
      for (int index = 0; index < 10; index++) begin
        if (index < 8) begin
          keys.push_back(key_at(location, 22'h3fffff));
        end else begin
          others.push_back(key_at(location, 22'h3fffff));
        end
      end
      mark_used(keys[$]);
    end

    // lookups of the same buckets throughout
    traffic_pool = others;
    pool_percent = 100;
    auto_pool = 1'b1;
    start_traffic(TRAFFIC_MIX, 70, 3);
    bulk = 1'b1;
    foreach (keys[index]) begin
      results[keys[index]] = random_result();
      command(OP_INSERT, keys[index], results[keys[index]], 4'h0, {1'b0, ST_INSERTED}, response);
      bank = index % 2 == 0 ? north_bank(keys[index]) : south_bank(keys[index]);
      bucket = index % 2 == 0 ? north_bucket(keys[index]) : south_bucket(keys[index]);
      if (response.in_stash || response.bank != bank || response.bucket != bucket
          || response.slot != 2'((index % 8) / 2)) begin
        fail($sformatf("key %0d of a group of eight went to bank %0d bucket %0d slot %0d, expected bank %0d bucket %0d slot %0d",
                       index % 8, response.bank, response.bucket, response.slot, bank, bucket, (index % 8) / 2));
      end
    end
    bulk = 1'b0;
    auto_pool = 1'b0;
    wait_cycles(200);
    traffic_mode = TRAFFIC_OFF;
    drain(DRAIN_TIMEOUT);

    // every key once, then every slot of the first bucket in each bank
    sequence_keys = keys;
    sequence_index = 0;
    start_traffic(TRAFFIC_SEQUENCE, 100, 3);
    wait_cycles(keys.size() / 2);
    traffic_mode = TRAFFIC_OFF;
    drain(DRAIN_TIMEOUT);
    for (int group = 0; group < bank_count / 2; group++) begin
      for (int index = 0; index < 8; index++) begin
        first = 8 * group + index;
        bank = index % 2 == 0 ? north_bank(keys[first]) : south_bank(keys[first]);
        bucket = index % 2 == 0 ? north_bucket(keys[first]) : south_bucket(keys[first]);
        read_slot(bank, bucket, 2'(index / 2), response);
        if (response.status != ST_OK || !response.slot_valid || response.read_key != keys[first]
            || response.read_result != results[keys[first]]) begin
          fail($sformatf("READ_SLOT of bank %0d bucket %0d slot %0d: status %0d valid %b key %h result %h, expected key %h result %h",
                         bank, bucket, index / 2, response.status, response.slot_valid, response.read_key,
                         response.read_result, keys[first], results[keys[first]]));
        end
      end
    end
  endtask

  task automatic test_displace();
    logic [55:0] keys [$];
    int stashed;
    int deletes;
    probe_idle(random_key());
    run_file_with_traffic("tests/cases/displace.hex", keys, stashed, deletes);
    verify_fills(1'b1);
    full_buckets();
    verify_fills(1'b0);
    check_no_errors();
  endtask

  task automatic test_stash();
    logic [55:0] keys [$];
    int stashed;
    int deletes;
    int fill [16];
    int stash_count;
    int expected;
    response_t response;
    probe_idle(random_key());
    run_file_with_traffic("tests/cases/stash.hex", keys, stashed, deletes);
    if (stashed == 0) begin
      fail("no insert went to the stash");
    end
    if (deletes == 0) begin
      fail("no table entry was deleted, so no stash return was tested");
    end

    // stash return
    wait_cycles(1000);
    status_command(response);
    read_fills(fill, stash_count);
    expected = stashed - (deletes < stashed ? deletes : stashed);
    if (stash_count != expected) begin
      fail($sformatf("STASH_COUNT %0d after the stash return, expected %0d", stash_count, expected));
    end
    verify_fills(1'b1);

    // a stashed key deleted, then a key of the south bucket, whose slot takes a stash entry back
    stashed = 0;
    deletes = 0;
    foreach (model_place[key]) begin
      if (model_place[key][12] && stashed == 0) begin
        stashed = 1;
        command(OP_DELETE, key, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
        if (!response.in_stash) begin
          fail($sformatf("DELETE of the stashed key %h does not report the stash", key));
        end
      end
    end
    foreach (model_place[key]) begin
      if (!model_place[key][12] && model_place[key][11] && deletes == 0) begin
        deletes = 1;
        command(OP_DELETE, key, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
      end
    end
    wait_cycles(1000);
    status_command(response);
    read_fills(fill, stash_count);
    if (stashed == 0 || deletes == 0 || stash_count != expected - 2) begin
      fail($sformatf("STASH_COUNT %0d after deleting a stashed key and a south key, expected %0d", stash_count,
                     expected - 2));
    end
    verify_fills(1'b1);
    check_no_errors();
  endtask

  task automatic test_relocate();
    logic [55:0] keys [$];
    logic [55:0] part [$];
    logic [55:0] key;
    int fill_before [16];
    int fill_after [16];
    int stash_count;
    int south_total;
    int total;
    bit active;
    int waits;
    probe_idle(random_key());

    // three keys a north bank, fourteen in bank 2
    for (int bank = 0; bank < bank_count / 2; bank++) begin
      keys_in_bank(3'(bank), bank == 2 ? 14 : 3, bank, part);
      foreach (part[index]) begin
        keys.push_back(part[index]);
      end
    end
    traffic_pool = keys;
    pool_percent = 80;
    start_traffic(TRAFFIC_MIX, 60, 3);
    insert_keys(keys);
    status_command(response_scratch);
    read_fills(fill_before, stash_count);
    for (int bank = 0; bank < bank_count; bank++) begin
      if (fill_before[bank] != (bank == 2 ? 14 : bank < 8 ? 3 : 0)) begin
        fail($sformatf("FILL[%0d] is %0d before relocation, every key should be in its north bucket", bank,
                       fill_before[bank]));
      end
    end

    // thresholds near the mean fill of 2.2
    set_thresholds(4, 2);
    mover_active(active, waits);
    if (!active) begin
      fail("STATUS[1] is low with bank 2 over the start threshold");
    end
    wait_bank_fill(2, 2, RELOCATE_LIMIT_US);
    wait_mover_idle(RELOCATE_LIMIT_US);
    read_fills(fill_after, stash_count);
    south_total = 0;
    for (int bank = 0; bank < bank_count; bank++) begin
      if (bank < 8 && fill_after[bank] != (bank == 2 ? 2 : 3) || fill_after[bank] > 4) begin
        fail($sformatf("FILL[%0d] is %0d after relocation with thresholds 4 and 2", bank, fill_after[bank]));
      end
      if (bank >= 8) begin
        south_total += fill_after[bank];
      end
    end
    if (south_total != 12) begin
      fail($sformatf("the south row holds %0d after relocation, expected the 12 moved entries", south_total));
    end
    verify_fills(1'b1);

    // start threshold 1, under the mean fill
    // STATUS[1] stays high here, because every command arms relocation again
    set_thresholds(1, 0);
    mover_active(active, waits);
    if (!active) begin
      fail("STATUS[1] is low with banks over the start threshold");
    end
    rounds = 20;
    for (int round = 0; round < rounds; round++) begin
      key = keys[random_below(keys.size())];
      command_plain(random_below(2) == 0 ? OP_SEARCH : OP_INSERT, key, random_result(), 4'h0, EXPECT_MODEL);
    end
    drain(DRAIN_TIMEOUT);

    // moves go only into empty banks, so no bank that held an entry grows, and the total stays
    status_command(response_scratch);
    read_fills(fill_before, stash_count);
    total = stash_count;
    for (int bank = 0; bank < bank_count; bank++) begin
      if (fill_before[bank] > fill_after[bank] && fill_after[bank] >= 1) begin
        fail($sformatf("FILL[%0d] grew from %0d to %0d, at or over the start threshold 1", bank, fill_after[bank],
                       fill_before[bank]));
      end
      total += fill_before[bank];
    end
    if (total != model_entries) begin
      fail($sformatf("fill counts and stash hold %0d entries, expected %0d", total, model_entries));
    end

    reset_engine();
    relocation_past_stuck_bank(1'b0);
    reset_engine();
    relocation_past_stuck_bank(1'b1);
    relocation_under_writes();
  endtask

  // bank 2 can move nothing, since its south banks are at the start threshold, and must not keep
  // bank 5 above it from draining into the empty bank 15, with or without STATUS polling
  task automatic relocation_past_stuck_bank(input bit polling);
    logic [55:0] key;
    logic [10:0] north;
    logic [10:0] south;
    logic [3:0] inject;
    int fill [16];
    int expected [16];
    int stash_count;
    int polls;
    int correctable;
    int uncorrectable;
    int uncorrectable_before;
    real bound_ns;
    realtime started;
    string waiting;
    response_t response;

    // bank 10 at 10: a bucket pair of banks 3 and 10 filled in turn, then six keys of the full
    // north bucket that go to other buckets of bank 10
    north = free_north_location(3'd3);
    south = free_south_location(3'd2);
    for (int index = 0; index < 14; index++) begin
      if (index >= 8) begin
        south = free_south_location(3'd2);
      end
      key = key_at({south, north}, 22'h3fffff);
      mark_used(key);
      command(OP_INSERT, key, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
      if (response.bank != (index < 8 && index % 2 == 0 ? 4'd3 : 4'd10)) begin
        fail($sformatf("key %0d of the bank 3 and 10 pair went to bank %0d", index, response.bank));
      end
    end

    // 20 keys each in banks 2 and 5, whose south buckets are in banks 10 and 15
    // the last key of bank 2 has an uncorrectable key in the bank's last bucket, so that the
    // uncorrectable count rises by five with every scan of bank 2, the last of them as it ends
    for (int index = 0; index < 40; index++) begin
      north = index == 19 ? {3'd2, last_free_bucket(4'd2)} : free_north_location(index < 20 ? 3'd2 : 3'd5);
      south = free_south_location(index < 20 ? 3'd2 : 3'd7);
      inject = index == 19 ? 4'b0011 : 4'h0;
      key = key_at({south, north}, 22'h3fffff);
      mark_used(key);
      command(OP_INSERT, key, random_result(), inject, {1'b0, ST_INSERTED}, response);
      if ({response.bank, response.bucket} != {1'b0, north}) begin
        fail($sformatf("key %h went to bank %0d bucket %0d, not to its north bucket", key, response.bank,
                       response.bucket));
      end
    end
    for (int bank = 0; bank < bank_count; bank++) begin
      expected[bank] = bank == 2 || bank == 5 ? 20 : bank == 10 ? 10 : bank == 3 ? 4 : 0;
    end

    // a scan of bank 2 that moves nothing, then one of bank 5 with ten moves, at most
    // ACCESS_CYCLES an access without lookups
    bound_ns = real'((2 * SCAN_READS + 10 * MOVE_ACCESSES) * ACCESS_CYCLES) * clk_period;
    read_errors(correctable, uncorrectable_before);
    set_thresholds(10, 5);
    started = $realtime;
    waiting = "without commands";

    // STATUS polling with the same thresholds
    // each STATUS holds the mover for less than it takes from CMD write to its end on an idle
    // engine, and the bound grows by that much for each
    if (polling) begin
      polls = int'(bound_ns) / (POLL_US * 1000);
      bound_ns += real'(polls * IDLE_STATUS_WAITS) * pclk_period;
      waiting = $sformatf("with STATUS every %0d us", POLL_US);
      for (int poll = 1; poll <= polls; poll++) begin
        #(started + real'(poll * POLL_US * 1000) - $realtime);
        status_command(response);
      end
    end

    #(started + bound_ns - $realtime);
    status_command(response);
    read_fills(fill, stash_count);
    expected[5] = 10;
    expected[15] = 10;
    for (int bank = 0; bank < bank_count; bank++) begin
      if (fill[bank] != expected[bank]) begin
        fail($sformatf("FILL[%0d] is %0d %0.1f us after thresholds 10 and 5 %s, expected %0d", bank, fill[bank],
                       bound_ns / 1000.0, waiting, expected[bank]));
      end
    end

    // the moves leave bank 2 untried, so it is scanned once more before no bank is left to try
    // and relocation disarms; a later STATUS with the same thresholds must not start a scan
    if (polling) begin
      #(real'(SCAN_READS * ACCESS_CYCLES) * clk_period + real'(IDLE_STATUS_WAITS) * pclk_period);
      status_command(response);
      read_fills(fill, stash_count);
      for (int bank = 0; bank < bank_count; bank++) begin
        if (fill[bank] != expected[bank]) begin
          fail($sformatf("FILL[%0d] is %0d once relocation has disarmed, expected %0d", bank, fill[bank],
                         expected[bank]));
        end
      end
      read_errors(correctable, uncorrectable);
      if (uncorrectable - uncorrectable_before != 10) begin
        fail($sformatf("the uncorrectable count rose by %0d once relocation has disarmed, expected two scans of bank 2 (10)",
                       uncorrectable - uncorrectable_before));
      end
      uncorrectable_before = uncorrectable;
      #(POLL_US * 1000.0);
      status_command(response);
      read_errors(correctable, uncorrectable);
      if (uncorrectable != uncorrectable_before) begin
        fail($sformatf("the uncorrectable count rose by %0d in %0d us after a STATUS with the same thresholds, expected no scan",
                       uncorrectable - uncorrectable_before, POLL_US));
      end
    end
    verify_fills(1'b1);
  endtask

  // banks 2 and 5, whose south banks are at the start threshold, must not keep bank 6 from draining
  // into the empty bank 14 while one key of banks 3 and 11 is written more often than a scan takes;
  // it goes on from the polling case, where bank 2 alone is over the start threshold
  task automatic relocation_under_writes();
    logic [55:0] key;
    logic [55:0] written;
    logic [10:0] north;
    logic [10:0] south;
    logic [31:0] data;
    int fill [16];
    int expected [16];
    int stash_count;
    int writes;
    int correctable;
    int uncorrectable;
    int uncorrectable_before;
    bit drained;
    real gap_ns;
    real bound_ns;
    realtime started;
    realtime seen;
    response_t response;

    // a table write brings exactly one more scan of bank 2, and a second would read the damaged
    // bucket in its first pass
    read_errors(correctable, uncorrectable_before);
    written = key_at({free_south_location(3'd3), free_north_location(3'd3)}, 22'h3fffff);
    mark_used(written);
    command(OP_INSERT, written, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
    started = $realtime;
    #(real'(SCAN_READS * ACCESS_CYCLES) * clk_period + real'(POLL_US * 1000));
    status_command(response);
    read_errors(correctable, uncorrectable);
    if (uncorrectable - uncorrectable_before != 5) begin
      fail($sformatf("the uncorrectable count rose by %0d in %0.1f us after a table write, expected one scan of bank 2 (5)",
                     uncorrectable - uncorrectable_before, ($realtime - started) / 1000.0));
    end

    // reset thresholds while the banks fill
    set_thresholds(1024, 1024);

    // ten more keys in bank 5 with south buckets in bank 15, and 20 in bank 6 with south buckets in
    // bank 14
    for (int index = 0; index < 30; index++) begin
      north = free_north_location(index < 10 ? 3'd5 : 3'd6);
      south = free_south_location(index < 10 ? 3'd7 : 3'd6);
      key = key_at({south, north}, 22'h3fffff);
      mark_used(key);
      command(OP_INSERT, key, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
      if ({response.bank, response.bucket} != {1'b0, north}) begin
        fail($sformatf("key %h went to bank %0d bucket %0d, not to its north bucket", key, response.bank,
                       response.bucket));
      end
    end
    for (int bank = 0; bank < bank_count; bank++) begin
      expected[bank] = bank == 2 || bank == 5 || bank == 6 ? 20 : bank == 10 || bank == 15 ? 10 : bank == 3 ? 5 : 0;
    end

    set_thresholds(10, 5);
    started = $realtime;
    read_fills(fill, stash_count);
    for (int bank = 0; bank < bank_count; bank++) begin
      if (fill[bank] != expected[bank]) begin
        fail($sformatf("FILL[%0d] is %0d before the writes, expected %0d", bank, fill[bank], expected[bank]));
      end
    end

    // bank 2 was taken last, so a scan of bank 5 that moves nothing comes first, then one of bank 6
    // with ten moves, at most ACCESS_CYCLES an access; each INSERT holds the mover for less than it
    // takes on an idle engine
    bound_ns = real'((2 * SCAN_READS + 10 * MOVE_ACCESSES) * ACCESS_CYCLES) * clk_period;
    writes = 0;
    drained = 1'b0;
    while (!drained) begin
      gap_ns = real'(WRITE_GAP_MIN_US * 1000 + random_below((WRITE_GAP_MAX_US - WRITE_GAP_MIN_US) * 1000 + 1));
      if ($realtime + gap_ns > started + bound_ns) begin
        break;
      end
      #(gap_ns);
      command(OP_INSERT, written, random_result(), 4'h0, EXPECT_NONE, response);
      writes++;
      bound_ns += real'(IDLE_UPDATE_WAITS) * pclk_period;
      if (response.status != ST_UPDATED) begin
        fail($sformatf("write %0d of key %h during relocation: status %0d, expected UPDATED", writes, written,
                       response.status));
      end
      apb_read(REG_FILL + 12'(4 * 6), data);
      drained = data[10:0] == 11'd10;
      apb_read(REG_FILL + 12'(4 * 14), data);
      drained &= data[10:0] == 11'd10;
      seen = $realtime;
    end
    if (!drained && $realtime < started + bound_ns) begin
      #(started + bound_ns - $realtime);
    end

    status_command(response);
    read_fills(fill, stash_count);
    expected[6] = 10;
    expected[14] = 10;
    for (int bank = 0; bank < bank_count; bank++) begin
      if (fill[bank] != expected[bank]) begin
        fail($sformatf("FILL[%0d] is %0d %0.1f us after thresholds 10 and 5 with %0d writes of one key, expected %0d",
                       bank, fill[bank], ($realtime - started) / 1000.0, writes, expected[bank]));
      end
    end
    if (drained) begin
      note($sformatf("bank 6 seen drained %0.1f us after thresholds 10 and 5, %0d writes, bound %0.1f us",
                     (seen - started) / 1000.0, writes, bound_ns / 1000.0));
    end
  endtask

  // keys in fresh buckets of north bank g
  function automatic void keys_in_bank(input logic [2:0] bank, input int count, input int first_south,
                                       output logic [55:0] keys [$]);
    logic [55:0] key;
    keys.delete();
    while (keys.size() < count) begin
      key = key_at({free_south_location(3'(first_south + keys.size())), free_north_location(bank)}, 22'h3fffff);
      mark_used(key);
      keys.push_back(key);
    end
  endfunction

  // new key in slot 0 of a fresh bucket of bank g
  // a south bank needs a helper key in the north bucket first, so that the south bucket is the
  // emptier
  task automatic place_in_bank(input logic [3:0] bank, input logic [3:0] inject, output logic [55:0] key,
                               output logic [15:0] where);
    logic [55:0] helper;
    response_t response;
    if (!bank[3]) begin
      key = key_in_north(free_north_location(bank[2:0]));
    end else begin
      helper = fresh_key();
      mark_used(helper);
      command_plain(OP_INSERT, helper, random_result(), 4'h0, {1'b0, ST_INSERTED});
      key = key_at({free_south_location(bank[2:0]), locations(helper)[10:0]}, 22'h3fffff);
    end
    mark_used(key);
    command(OP_INSERT, key, random_result(), inject, {1'b0, ST_INSERTED}, response);
    where = {response.bank, response.bucket, 2'b00, response.slot};
    if (response.bank != bank || response.slot != 2'd0) begin
      fail($sformatf("a key for bank %0d went to bank %0d slot %0d", bank, response.bank, response.slot));
    end
  endtask

  // correctable count after a STATUS command
  task automatic expect_correctable(input string step, input int bank, input int expected, inout int last);
    response_t response;
    int correctable;
    int uncorrectable;
    status_command(response);
    read_errors(correctable, uncorrectable);
    if (correctable != expected) begin
      fail($sformatf("bank %0d, %s: correctable count %0d, expected %0d", bank, step, correctable, expected));
    end
    last = correctable;
  endtask

  // extended hamming code of the specification: data from bit 0, then the hamming bits, parity on top
  function automatic logic [63:0] codeword(input logic [56:0] data, input int data_bits, input int hamming_bits);
    logic [6:0] hamming;
    logic [63:0] word;
    int position;
    hamming = 7'h0;
    position = 2;
    for (int index = 0; index < data_bits; index++) begin
      position++;
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      if (data[index]) begin
        hamming ^= 7'(position);
      end
    end
    word = 64'(data) | (64'(hamming) << data_bits);
    word[data_bits + hamming_bits] = ^word;
    return word;
  endfunction

  function automatic logic [63:0] key_codeword(input logic [55:0] key);
    return codeword({1'b1, key}, 57, 6);
  endfunction

  function automatic logic [31:0] result_codeword(input logic [25:0] result);
    return 32'(codeword(57'(result), 26, 5));
  endfunction

  // soft error in the ram models
  // The request waits until exactly one word in the design reads as expected, so a scrub that has
  // not yet written back, or has written back a wrong word, shows as a timeout.
  task automatic soft_error(input int bits, input logic [7:0] address, input logic [127:0] value,
                            input logic [127:0] flip);
    int unsigned hits_before;
    for (int attempt = 0; attempt < 200; attempt++) begin
      hits_before = lkup_soft_error::hits;
      lkup_soft_error::bits = bits;
      lkup_soft_error::address = address;
      lkup_soft_error::value = value;
      lkup_soft_error::flip = flip;
      lkup_soft_error::requests++;
      @(negedge clk);
      @(posedge clk);
      if (lkup_soft_error::hits == hits_before + 1) begin
        return;
      end
      if (lkup_soft_error::hits != hits_before) begin
        fail($sformatf("%0d ram words at address %h read %h", lkup_soft_error::hits - hits_before, address, value));
        return;
      end
    end
    fail($sformatf("no %0d-bit ram word at address %h reads %h", bits, address, value));
  endtask

  // four keys in the slots of one bucket of bank g, and their partners in one bucket of the other row
  task automatic fill_bucket(input logic [3:0] bank, output logic [55:0] keys [4], output logic [25:0] results [4],
                             output logic [7:0] bucket);
    logic [10:0] target;
    logic [10:0] partner;
    logic [55:0] key;
    logic [25:0] result;
    response_t response;
    int filled;
    target = bank[3] ? free_south_location(bank[2:0]) : free_north_location(bank[2:0]);
    partner = bank[3] ? free_north_location(3'(random_below(8))) : free_south_location(3'(random_below(8)));
    bucket = target[7:0];
    filled = 0;
    for (int attempt = 0; attempt < 8 && filled < 4; attempt++) begin
      key = key_at(bank[3] ? {target, partner} : {partner, target}, 22'h3fffff);
      result = random_result();
      command(OP_INSERT, key, result, 4'h0, {1'b0, ST_INSERTED}, response);
      if (response.bank == bank && response.bucket == bucket) begin
        if (response.slot != 2'(filled)) begin
          fail($sformatf("key %0d of bank %0d bucket %0d went to slot %0d", filled, bank, bucket, response.slot));
        end
        keys[filled] = key;
        results[filled] = result;
        filled++;
      end
    end
    if (filled != 4) begin
      fail($sformatf("bank %0d bucket %0d holds %0d keys after 8 inserts", bank, bucket, filled));
    end
  endtask

  // a single-bit error at every codeword bit of every slot of a bucket of bank g
  // round r flips key bit r and result bit r mod 32 of all four slots, then looks the keys up
  task automatic every_bit(input logic [3:0] bank);
    logic [55:0] keys [4];
    logic [25:0] results [4];
    logic [7:0] bucket;
    logic [127:0] key_words [2];
    logic [127:0] result_words [2];
    logic [63:0] key_flip;
    logic [31:0] result_flip;
    response_t response;
    int correctable;
    int uncorrectable;
    int correctable_before;
    int uncorrectable_before;
    fill_bucket(bank, keys, results, bucket);
    for (int pair = 0; pair < 2; pair++) begin
      key_words[pair] = {key_codeword(keys[2 * pair + 1]), key_codeword(keys[2 * pair])};
      result_words[pair] = {64'h0, result_codeword(results[2 * pair + 1]), result_codeword(results[2 * pair])};
    end
    status_command(response);
    read_errors(correctable_before, uncorrectable_before);
    for (int round = 0; round < 64; round++) begin
      key_flip = 64'h1 << round;
      result_flip = 32'h1 << (round % 32);
      for (int pair = 0; pair < 2; pair++) begin
        soft_error(128, bucket, key_words[pair], {key_flip, key_flip});
        soft_error(64, bucket, result_words[pair], {64'h0, result_flip, result_flip});
      end
      sequence_keys = {keys[0], keys[1], keys[2], keys[3]};
      sequence_index = 0;
      start_traffic(TRAFFIC_SEQUENCE, 100, 3);
      wait (sequence_index >= 4);
      traffic_mode = TRAFFIC_OFF;
      drain(DRAIN_TIMEOUT);
    end

    // the last scrub leaves clean words
    for (int pair = 0; pair < 2; pair++) begin
      soft_error(128, bucket, key_words[pair], 128'h0);
      soft_error(64, bucket, result_words[pair], 128'h0);
    end
    status_command(response);
    read_errors(correctable, uncorrectable);
    if (correctable < correctable_before + 2 * 64 || correctable > correctable_before + 5 * 64
        || uncorrectable != uncorrectable_before) begin
      fail($sformatf("bank %0d: 64 rounds of single-bit errors moved the counts from %0d and %0d to %0d and %0d", bank,
                     correctable_before, uncorrectable_before, correctable, uncorrectable));
    end
  endtask

  // a second copy of a key in slot 1 with another result: the lookup and SEARCH take slot 0
  task automatic duplicate_key(input logic [3:0] bank);
    logic [55:0] key;
    logic [15:0] where;
    logic [25:0] result;
    logic [25:0] other;
    logic [63:0] key_word;
    response_t response;
    place_in_bank(bank, 4'h0, key, where);
    result = result_of(key);
    other = ~result;
    key_word = key_codeword(key);
    soft_error(128, where[11:4], {64'h0, key_word}, {key_word, 64'h0});
    soft_error(64, where[11:4], {96'h0, result_codeword(result)}, {64'h0, result_codeword(other), 32'h0});
    probe(key);
    command(OP_SEARCH, key, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
    if (response.slot != 2'd0) begin
      fail($sformatf("SEARCH of a key in slots 0 and 1 of bank %0d reports slot %0d", bank, response.slot));
    end
    read_slot(bank, where[11:4], 2'd1, response);
    if (response.status != ST_OK || !response.slot_valid || response.read_key != key || response.read_result != other) begin
      fail($sformatf("READ_SLOT of the copy in bank %0d: status %0d valid %b key %h result %h", bank, response.status,
                     response.slot_valid, response.read_key, response.read_result));
    end
    soft_error(128, where[11:4], {key_word, key_word}, {key_word, 64'h0});
    soft_error(64, where[11:4], {64'h0, result_codeword(other), result_codeword(result)},
               {64'h0, result_codeword(other), 32'h0});
  endtask

  task automatic test_ecc();
    logic [55:0] keys [$];
    logic [55:0] busy [$];
    logic [55:0] fillers [$];
    logic [55:0] damaged [$];
    logic [55:0] scrub_key;
    logic [15:0] scrub_place;
    logic [25:0] scrub_result;
    logic [25:0] results [4];
    logic [3:0] injects [4] = '{4'b0001, 4'b0100, 4'b0011, 4'b1100};
    logic [11:0] places [4];
    logic [1:0] slots [4];
    longint released;
    response_t response;
    int fill [16];
    int stash_count;
    int correctable;
    int uncorrectable;
    int correctable_before;
    int uncorrectable_before;
    int stashed;
    int deletes;
    bit active;
    int waits;
    probe_idle(random_key());

    // the reference model's sequence, with lookups running
    run_file_with_traffic("tests/cases/ecc.hex", keys, stashed, deletes);
    verify_fills(1'b1);

    // a fresh table
    core_reset_pulse(0.5, 8, released);
    wait_initialised(released);
    check_no_errors();

    // injection while the mover drains bank 0
    // bank 1 holds the damaged entries and drains after bank 0
    keys_in_bank(3'd0, 14, 0, busy);
    keys_in_bank(3'd1, 10, 0, fillers);
    keys_in_bank(3'd1, 4, 4, damaged);
    insert_keys(busy);
    insert_keys(fillers);
    traffic_pool = busy;
    foreach (fillers[index]) begin
      traffic_pool.push_back(fillers[index]);
    end
    foreach (damaged[index]) begin
      traffic_pool.push_back(damaged[index]);
    end
    pool_percent = 80;
    start_traffic(TRAFFIC_MIX, 50, 3);
    set_thresholds(8, 2);
    foreach (damaged[index]) begin
      results[index] = random_result();
      command(OP_INSERT, damaged[index], results[index], injects[index], {1'b0, ST_INSERTED}, response);
      places[index] = {response.bank, response.bucket};
      slots[index] = response.slot;
    end
    mover_active(active, waits);
    if (!active) begin
      fail("STATUS[1] is low while banks 0 and 1 are over the start threshold");
    end
    wait_cycles(400);

    // corrected, missing, counted
    status_command(response);
    read_errors(correctable, uncorrectable);
    if (correctable < 2) begin
      fail($sformatf("correctable count %0d after two single-bit errors were read", correctable));
    end
    if (uncorrectable < 2) begin
      fail($sformatf("uncorrectable count %0d after two double-bit errors were read", uncorrectable));
    end
    command_plain(OP_SEARCH, damaged[0], 26'h0, 4'h0, {1'b0, ST_FOUND});
    command_plain(OP_SEARCH, damaged[1], 26'h0, 4'h0, {1'b0, ST_FOUND});
    command_plain(OP_SEARCH, damaged[2], 26'h0, 4'h0, {1'b0, ST_NOT_FOUND});
    command_plain(OP_SEARCH, damaged[3], 26'h0, 4'h0, {1'b0, ST_ERROR});
    read_slot(places[2][11:8], places[2][7:0], slots[2], response);
    if (response.status != ST_ERROR || !response.slot_valid
        || response.read_key != (damaged[2] ^ (56'h1 << 10) ^ (56'h1 << 40)) || response.read_result != results[2]) begin
      fail($sformatf("READ_SLOT of a double-bit key error: status %0d valid %b key %h result %h", response.status,
                     response.slot_valid, response.read_key, response.read_result));
    end
    read_slot(places[3][11:8], places[3][7:0], slots[3], response);
    if (response.status != ST_ERROR || !response.slot_valid || response.read_key != damaged[3]
        || response.read_result != (results[3] ^ 26'h002_0008)) begin
      fail($sformatf("READ_SLOT of a double-bit result error: status %0d valid %b key %h result %h", response.status,
                     response.slot_valid, response.read_key, response.read_result));
    end

    // every entry moved but the damaged ones
    wait_bank_fill(0, 2, RELOCATE_LIMIT_US);
    wait_bank_fill(1, 2, RELOCATE_LIMIT_US);
    wait_mover_idle(RELOCATE_LIMIT_US);
    read_fills(fill, stash_count);
    if (fill[0] != 2 || fill[1] != 2) begin
      fail($sformatf("banks 0 and 1 hold %0d and %0d after relocation to the stop threshold 2, bank 1 with its two damaged entries",
                     fill[0], fill[1]));
    end
    read_slot(places[3][11:8], places[3][7:0], slots[3], response);
    if (response.status != ST_ERROR || response.read_key != damaged[3]) begin
      fail($sformatf("the damaged result left its slot: READ_SLOT status %0d key %h", response.status,
                     response.read_key));
    end
    command_plain(OP_SEARCH, damaged[3], 26'h0, 4'h0, {1'b0, ST_ERROR});
    verify_fills(1'b1);

    // damaged entries rewritten
    command(OP_INSERT, damaged[3], random_result(), 4'h0, {1'b0, ST_UPDATED}, response);
    if ({response.bank, response.bucket} != places[3] || response.slot != slots[3]) begin
      fail("the update of the damaged result did not stay in place");
    end
    command_plain(OP_INSERT, damaged[2], random_result(), 4'h0, {1'b0, ST_INSERTED});
    command_plain(OP_SEARCH, damaged[3], 26'h0, 4'h0, {1'b0, ST_FOUND});
    command_plain(OP_SEARCH, damaged[2], 26'h0, 4'h0, {1'b0, ST_FOUND});
    wait_cycles(400);
    drain(DRAIN_TIMEOUT);

    // scrub in every bank
    // A lookup and a READ_SLOT each count a corrected bucket once, and so does the scrub that
    // follows, after which the bucket is clean
    status_command(response);
    read_errors(correctable_before, uncorrectable_before);
    for (int bank = 0; bank < bank_count; bank++) begin
      place_in_bank(4'(bank), 4'b0101, scrub_key, scrub_place);
      probe(scrub_key);
      wait_cycles(60);
      expect_correctable("a lookup and its scrub", bank, correctable_before + 2, correctable_before);
      scrub_result = random_result();
      command_plain(OP_INSERT, scrub_key, scrub_result, 4'b1010, {1'b0, ST_UPDATED});
      read_slot(scrub_place[15:12], scrub_place[11:4], scrub_place[1:0], response);
      if (response.status != ST_OK || response.read_key != scrub_key || response.read_result != scrub_result) begin
        fail($sformatf("READ_SLOT of a corrected slot in bank %0d: status %0d key %h result %h", bank,
                       response.status, response.read_key, response.read_result));
      end
      wait_cycles(60);
      expect_correctable("a READ_SLOT and its scrub", bank, correctable_before + 2, correctable_before);
      probe(scrub_key);
      expect_correctable("a lookup after the scrub", bank, correctable_before, correctable_before);
    end
    status_command(response);
    read_errors(correctable, uncorrectable);
    if (uncorrectable != uncorrectable_before) begin
      fail($sformatf("uncorrectable count moved from %0d to %0d on single-bit errors", uncorrectable_before,
                     uncorrectable));
    end

    // soft errors at every stored bit, and a key stored twice, in every bank
    set_thresholds(1024, 1024);
    for (int bank = 0; bank < bank_count; bank++) begin
      every_bit(4'(bank));
      duplicate_key(4'(bank));
    end
    verify_fills(1'b0);
  endtask

  task automatic test_backpressure();
    logic [55:0] keys [$];
    logic [3:0] injects [$] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b0000};
    logic [21:0] location;
    longint accepted_before;
    response_t response;
    int correctable;
    int uncorrectable;
    probe_idle(random_key());

    // two buckets of three in every bank
    // six keys share a north and a south bucket and alternate between them, so that both SRAM
    // pairs of every bank hold entries. Most carry a single-bit error
    traffic_pool.delete();
    pool_percent = 80;
    start_traffic(TRAFFIC_MIX, 50, 3);
    for (int group = 0; group < bank_count; group++) begin
      location = {free_south_location(3'(group + 3 + group / 8)), free_north_location(3'(group))};
      for (int index = 0; index < group_size; index++) begin
        keys.push_back(key_at(location, 22'h3fffff));
        mark_used(keys[$]);
        traffic_pool.push_back(keys[$]);
        command_plain(OP_INSERT, keys[$], random_result(), injects[(index + group) % injects.size()],
                      {1'b0, ST_INSERTED});
      end
    end

    // independent random ready on each lane, offered keys sometimes withdrawn
    pool_percent = 50;
    ready0_percent = 50;
    ready1_percent = 50;
    ready_mode = READY_RANDOM;
    withdraw_percent = 20;
    start_traffic(TRAFFIC_MIX, 90, 3);
    wait_cycles(800);
    ready0_percent = 90;
    ready1_percent = 10;
    wait_cycles(800);
    ready0_percent = 10;
    ready1_percent = 90;
    withdraw_percent = 0;
    wait_cycles(800);

    // full stall: the engine must stop taking keys
    ready_mode = READY_NEVER;
    wait_cycles(300);
    accepted_before = accepted_total;
    wait_cycles(100);
    if (accepted_total != accepted_before) begin
      fail($sformatf("%0d keys accepted while no result was taken for 300 cycles", accepted_total - accepted_before));
    end

    // updates while results are held
    ready0_percent = 30;
    ready1_percent = 70;
    ready_mode = READY_RANDOM;
    rounds = 48;
    for (int round = 0; round < rounds; round++) begin
      command(random_below(3) == 0 ? OP_DELETE : OP_INSERT, keys[random_below(keys.size())], random_result(), 4'h0,
              EXPECT_MODEL, response);
    end
    wait_cycles(500);
    ready_mode = READY_ALWAYS;
    drain(DRAIN_TIMEOUT);
    verify_fills(1'b0);
    status_command(response);
    read_errors(correctable, uncorrectable);
    if (correctable == 0 || uncorrectable != 0) begin
      fail($sformatf("error counts %0d and %0d after single-bit errors only", correctable, uncorrectable));
    end
  endtask

  task automatic core_reset_pulse(input real phase, input int hold_cycles, output longint released);
    @(posedge clk);
    #(clk_period * phase);
    rst_n = 1'b0;
    pending.delete();
    clear_model();
    #(clk_period * 0.05);
    if (key0_ready || key1_ready || res0_valid || res1_valid) begin
      fail($sformatf("rst_n fell but key ready %b%b, result valid %b%b", key1_ready, key0_ready, res1_valid,
                     res0_valid));
    end
    wait_cycles(hold_cycles);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    released = cycle;
  endtask

  // apb transfers from the first pclk cycle after the core reset ends, while the core initialises
  task automatic apb_during_initialisation(input logic [55:0] key, input logic [31:0] kept_status);
    logic [31:0] data;
    response_t response;
    apb_step();
    apb_read(REG_STATUS, data);
    if (data[0]) begin
      fail("STATUS[0] is high during initialisation");
    end
    command_core(OP_STATUS, 4'h0, response);
    if (!response.error) begin
      fail("a STATUS command in the first cycle after rst_n ended without pslverr");
    end
    load_registers(OP_INSERT, key, 26'h155_5555, 4'h0, 8'h0, 2'h0);
    command_core(OP_INSERT, 4'h0, response);
    if (!response.error) begin
      fail("an INSERT during initialisation ended without pslverr");
    end
    expect_register(REG_CMD_STATUS, kept_status, 32'hffff_ffff);
  endtask

  task automatic test_core_reset();
    logic [55:0] keys [$];
    logic [55:0] pending_key;
    logic [55:0] early_key;
    logic [31:0] kept_status;
    logic [31:0] kept_fill;
    logic [31:0] data;
    longint released;
    response_t response;
    probe_idle(random_key());
    fresh_keys(32, keys);
    traffic_pool = keys;
    pool_percent = 80;
    start_traffic(TRAFFIC_MIX, 50, 3);
    insert_keys(keys);
    apb_write(REG_THRESHOLD, 32'h0123_0456);
    status_command(response);
    apb_read(REG_CMD_STATUS, kept_status);
    apb_read(REG_FILL, kept_fill);

    // rst_n alone, between edges, with keys offered, results held and an INSERT running
    ready0_percent = 60;
    ready1_percent = 60;
    ready_mode = READY_RANDOM;
    start_traffic(TRAFFIC_MIX, 100, 3);
    wait_cycles(300);
    pending_key = fresh_key();
    early_key = fresh_key();
    load_registers(OP_INSERT, pending_key, 26'h0ab_cdef, 4'h0, 8'h0, 2'h0);
    command_core_start(OP_INSERT, 4'h0);
    wait (psel && penable && paddr == REG_CMD);
    #10.0;
    if (pready) begin
      fail("the INSERT ended before the reset could interrupt it");
    end
    core_reset_pulse(0.3, 10, released);
    command_core_finish(response);
    if (response.aborted || !response.error) begin
      fail("the INSERT interrupted by rst_n did not end with pslverr");
    end
    expect_register(REG_CMD_STATUS, kept_status, 32'hffff_ffff);
    apb_during_initialisation(early_key, kept_status);
    wait_initialised(released);
    if (!accepted_at_rise) begin
      fail("no key was offered when keyN_ready rose");
    end

    // registers and snapshots kept
    // STATUS[0] follows core_ready within three pclk cycles
    repeat (4) @(posedge pclk);
    expect_register(REG_STATUS, 32'h1, 32'h1);
    expect_register(REG_THRESHOLD, 32'h0123_0456, 32'hffff_ffff);
    expect_register(REG_KEY_LO, early_key[31:0], 32'hffff_ffff);
    expect_register(REG_FILL, kept_fill, 32'hffff_ffff);
    wait_cycles(100);
    ready_mode = READY_ALWAYS;
    drain(DRAIN_TIMEOUT);
    apb_write(REG_THRESHOLD, THRESHOLD_RESET);
    command_plain(OP_SEARCH, pending_key, 26'h0, 4'h0, {1'b0, ST_NOT_FOUND});
    command_plain(OP_SEARCH, early_key, 26'h0, 4'h0, {1'b0, ST_NOT_FOUND});
    command_plain(OP_SEARCH, keys[0], 26'h0, 4'h0, {1'b0, ST_NOT_FOUND});
    verify_fills(1'b0);
    check_no_errors();
    probe_idle(keys[1]);

    // again with no command running, the shortest reset, early in the cycle
    fresh_keys(16, keys);
    traffic_pool = keys;
    start_traffic(TRAFFIC_MIX, 80, 3);
    insert_keys(keys);
    status_command(response);
    apb_read(REG_CMD_STATUS, kept_status);
    ready_mode = READY_RANDOM;
    wait_cycles(200);
    core_reset_pulse(0.1, 8, released);
    apb_during_initialisation(early_key, kept_status);
    wait_initialised(released);
    if (!accepted_at_rise) begin
      fail("no key was offered when keyN_ready rose");
    end
    ready_mode = READY_ALWAYS;
    insert_keys(keys);
    wait_cycles(300);
    drain(DRAIN_TIMEOUT);
    verify_fills(1'b0);
    check_no_errors();
    probe_idle(keys[0]);
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    forget_registers();
    #0.2;
    if (pready) begin
      fail("pready is high right after presetn fell");
    end
    repeat (4) @(posedge pclk);
    #3.0;
    presetn = 1'b1;
    apb_release_grace = 1'b1;
  endtask

  task automatic test_apb_reset();
    logic [55:0] keys [$];
    logic [55:0] blockers [$];
    logic [55:0] inserted;
    logic [55:0] deleted;
    logic [55:0] key;
    logic [25:0] inserted_result;
    logic [31:0] data;
    longint accepted_before;
    realtime started;
    response_t response;
    response_t delete_response;
    int id;
    int correctable;
    int correctable_after;
    int uncorrectable;
    probe_idle(random_key());

    // lookups keep the inserted key's banks busy, so its insert runs long
    inserted = fresh_key();
    mark_used(inserted);
    for (int attempt = 0; attempt < 1000 && blockers.size() < 32; attempt++) begin
      if (attempt % 2 == 0) begin
        key = key_at({11'h0, north_bank(inserted)[2:0], 8'h0}, 22'h000700);
      end else begin
        key = key_at({south_bank(inserted)[2:0], 8'h0, 11'h0}, 22'h380000);
      end
      if (place_free(north_place(key)) && place_free(south_place(key))) begin
        blockers.push_back(key);
        mark_used(key);
      end
    end
    fresh_keys(16, keys);
    deleted = keys[0];
    insert_keys(keys);
    insert_keys(blockers[0:7]);
    traffic_pool = blockers;
    pool_percent = 100;
    start_traffic(TRAFFIC_MIX, 100, 3);
    apb_write(REG_THRESHOLD, 32'h0384_03e8);
    wait_cycles(100);

    // presetn alone in the middle of the INSERT
    inserted_result = random_result();
    load_registers(OP_INSERT, inserted, inserted_result, 4'h0, 8'h0, 2'h0);
    id = open_update(inserted, GOOD, inserted_result);
    accepted_before = accepted_total;
    apb_align();
    started = $realtime;
    command_core_start(OP_INSERT, 4'h0);
    wait (psel && penable && paddr == REG_CMD);
    #35.0;
    if (pready) begin
      fail("the INSERT ended before presetn could interrupt it");
    end
    apb_reset_pulse();
    command_core_finish(response);
    if (!response.aborted) begin
      fail("the INSERT interrupted by presetn completed on the APB side");
    end

    // DELETE from the first cycle after release
    command_bound = CUT_OFF_BOUND_CYCLES;
    command(OP_DELETE, deleted, 26'h0, 4'h0, {1'b0, ST_FOUND}, delete_response);
    command_bound = COMMAND_BOUND_CYCLES;
    if ((delete_response.completed - started) / 10.0 > real'(CUT_OFF_BOUND_CYCLES)) begin
      fail($sformatf("the cut-off INSERT and the DELETE took %0.0f pclk cycles, bound %0d",
                     (delete_response.completed - started) / 10.0, CUT_OFF_BOUND_CYCLES));
    end
    if (accepted_total == accepted_before) begin
      fail("no key was accepted while presetn was low");
    end

    // cut-off insert, either way
    command(OP_SEARCH, inserted, 26'h0, 4'h0, EXPECT_NONE, response);
    if (response.status == ST_FOUND && response.read_result == inserted_result) begin
      close_update(id, GOOD, inserted_result);
      set_model(inserted, GOOD, inserted_result);
      model_place[inserted] = {response.in_stash, response.bank, response.bucket};
      model_entries++;
      note("the INSERT cut off by presetn took effect");
    end else if (response.status == ST_NOT_FOUND) begin
      close_update(id, ABSENT, 26'h0);
      note("the INSERT cut off by presetn did not take effect");
    end else begin
      fail($sformatf("the INSERT cut off by presetn: SEARCH status %0d result %h", response.status,
                     response.read_result));
      close_update(id, ABSENT, 26'h0);
    end
    traffic_pool = keys;
    traffic_pool.push_back(inserted);
    pool_percent = 80;
    wait_cycles(200);
    verify_fills(1'b0);

    // presetn alone with no command: a command in the first cycle after release runs normally
    accepted_before = accepted_total;
    apb_reset_pulse();
    apb_step();
    command_core(OP_STATUS, 4'h0, response);
    if (response.error || response.aborted || response.status != ST_OK) begin
      fail("a STATUS command in the first cycle after presetn did not end normally");
    end

    // a corrected error to count
    key = fresh_key();
    command_plain(OP_INSERT, key, random_result(), 4'b0001, {1'b0, ST_INSERTED});
    probe(key);
    wait_cycles(100);
    status_command(response);
    read_errors(correctable, uncorrectable);
    if (correctable == 0) begin
      fail("no correctable error counted");
    end

    // presetn again: every register reads its reset value, the snapshots 0
    apb_reset_pulse();
    apb_step();
    apb_read(REG_THRESHOLD, data);
    if (data != THRESHOLD_RESET) begin
      fail($sformatf("THRESHOLD reads %h after presetn", data));
    end
    for (logic [11:0] address = REG_KEY_LO; address <= REG_STASH_COUNT; address += 12'h4) begin
      if (address != REG_THRESHOLD) begin
        expect_register(address, 32'h0, 32'hffff_ffff);
      end
    end
    for (int bank = 0; bank < bank_count; bank++) begin
      expect_register(REG_FILL + 12'(4 * bank), 32'h0, 32'hffff_ffff);
    end
    expect_register(REG_STATUS, 32'h1, 32'hffff_ffff);
    command_plain(OP_INSERT, fresh_key(), random_result(), 4'h0, {1'b0, ST_INSERTED});
    command_plain(OP_SEARCH, keys[1], 26'h0, 4'h0, {1'b0, ST_FOUND});
    if (accepted_total == accepted_before) begin
      fail("no key was accepted around the second and third presetn");
    end
    drain(DRAIN_TIMEOUT);
    verify_fills(1'b0);

    // only rst_n clears the error counts
    status_command(response);
    read_errors(correctable_after, uncorrectable);
    if (correctable_after != correctable || uncorrectable != 0) begin
      fail($sformatf("error counts %0d and %0d after presetn, expected %0d and 0", correctable_after, uncorrectable,
                     correctable));
    end
    apb_reset_sweep();
    apb_reset_twice();
  endtask

  // presetn at each clk phase of the first cycles of an INSERT, which takes effect or not, while no
  // other key appears
  task automatic apb_reset_sweep();
    logic [55:0] key;
    logic [25:0] result;
    response_t response;
    int id;
    int done;
    done = 0;
    rounds = 28;
    for (int round = 0; round < rounds; round++) begin
      key = fresh_key();
      mark_used(key);
      result = random_result();
      load_registers(OP_INSERT, key, result, 4'h0, 8'h0, 2'h0);
      id = open_update(key, GOOD, result);
      command_core_start(OP_INSERT, 4'h0);
      wait (psel && !penable && paddr == REG_CMD);
      #(clk_period * (round + 0.5));
      apb_reset_pulse();
      command_core_finish(response);
      apb_step();
      command(OP_SEARCH, key, 26'h0, 4'h0, EXPECT_NONE, response);
      if (response.status == ST_FOUND && response.read_result == result) begin
        close_update(id, GOOD, result);
        set_model(key, GOOD, result);
        model_place[key] = {response.in_stash, response.bank, response.bucket};
        model_entries++;
        done++;
      end else if (response.status == ST_NOT_FOUND) begin
        close_update(id, ABSENT, 26'h0);
      end else begin
        fail($sformatf("an INSERT cut off by presetn %0.2f ns into its CMD write: SEARCH status %0d result %h",
                       clk_period * (round + 0.5), response.status, response.read_result));
        close_update(id, ABSENT, 26'h0);
      end
      if (state_of(56'h0) == ABSENT) begin
        command_plain(OP_SEARCH, 56'h0, 26'h0, 4'h0, {1'b0, ST_NOT_FOUND});
      end
    end
    note($sformatf("%0d of %0d INSERTs cut off by presetn took effect", done, rounds));
    verify_fills(1'b0);
  endtask

  // a second presetn across the end of a STATUS that the first one cut off, while a SEARCH written
  // after the first waits for it; only these two may run, so the all-zero key must never appear
  task automatic apb_reset_twice();
    logic [55:0] key;
    logic [55:0] deleted;
    logic [55:0] searched;
    logic [25:0] deleted_result;
    logic [10:0] north;
    logic [10:0] south;
    real clk_periods [3];
    real pclk_periods [3];
    real search_ns;
    real first_ns;
    real spread;
    int fill_before [16];
    int fill [16];
    int stash_before;
    int stash_count;
    int appeared;
    response_t response;
    clk_periods = '{1.17, 1.23, 1.30};
    pclk_periods = '{10.2, 10.0, 9.8};

    // a full bucket pair, then 16 keys of the same pair, which go to the stash and find no room
    // in a stash return pass; the all-zero key's buckets keep room, so that an INSERT of it shows
    mark_used(56'h0);
    north = free_north_location(3'(random_below(8)));
    south = free_south_location(3'(random_below(8)));
    for (int index = 0; index < 24; index++) begin
      key = key_at({south, north}, 22'h3fffff);
      mark_used(key);
      if (index == 0) begin
        searched = key;
      end
      command_plain(OP_INSERT, key, random_result(), 4'h0, {1'b0, index < 8 ? ST_INSERTED : ST_STASHED});
    end
    deleted = fresh_key();
    mark_used(deleted);
    deleted_result = random_result();
    command_plain(OP_INSERT, deleted, deleted_result, 4'h0, {1'b0, ST_INSERTED});

    command_bound = CUT_OFF_BOUND_CYCLES;
    foreach (clk_periods[phase]) begin
      clk_period = clk_periods[phase];
      pclk_period = pclk_periods[phase];
      repeat (2) @(posedge pclk);
      status_command(response);
      read_fills(fill_before, stash_before);
      if (stash_before != 16) begin
        fail($sformatf("STASH_COUNT is %0d, expected 16 stashed keys", stash_before));
      end

      // the first round runs without the second pulse, and its SEARCH ends about 80 ns after the
      // STATUS has ended in the core, so the placements run from 70 ns before that end to 50 ns
      // after it. The APB reset acts at pclk edges, so 2 ns steps alone keep one phase against clk.
      // Up to 30 ps more clk period, spread by the golden ratio, moves the end of the stash return
      // pass by up to 12 ns against pclk.
      first_ns = 0.0;
      appeared = 0;
      rounds = 60;
      for (int round = -1; round < rounds; round++) begin
        spread = 0.618034 * round;
        clk_period = clk_periods[phase] + (round < 0 ? 0.0 : 0.03 * (spread - $floor(spread)));
        cut_off_status(deleted, searched, round < 0 ? 0.0 : first_ns + 2.0 * round, search_ns);
        if (round < 0) begin
          first_ns = search_ns - 150.0;
        end else begin
          bulk = 1'b1;
          command(OP_SEARCH, 56'h0, 26'h0, 4'h0, EXPECT_NONE, response);
          bulk = 1'b0;
          if (response.status != ST_NOT_FOUND) begin
            appeared++;
            fail($sformatf("clk %0.3f ns, pclk %0.1f ns, second presetn %0.1f ns after the DELETE: %s", clk_period,
                           pclk_period, first_ns + 2.0 * round, $sformatf("the all-zero key has status %0d, result %h",
                                                                          response.status, response.read_result)));
            load_registers(OP_DELETE, 56'h0, 26'h0, 4'h0, 8'h0, 2'h0);
            command_core(OP_DELETE, 4'h0, response);
          end
        end
        bulk = 1'b1;
        command_plain(OP_INSERT, deleted, deleted_result, 4'h0, {1'b0, ST_INSERTED});
        bulk = 1'b0;
      end
      status_command(response);
      read_fills(fill, stash_count);
      for (int bank = 0; bank < bank_count; bank++) begin
        if (fill[bank] != fill_before[bank]) begin
          fail($sformatf("FILL[%0d] went from %0d to %0d over the presetn placements", bank, fill_before[bank],
                         fill[bank]));
        end
      end
      if (stash_count != stash_before) begin
        fail($sformatf("STASH_COUNT went from %0d to %0d over the presetn placements", stash_before, stash_count));
      end
      note($sformatf("clk %0.2f to %0.2f ns, pclk %0.1f ns: second presetn %0.1f to %0.1f ns after the DELETE, %s",
                     clk_periods[phase], clk_periods[phase] + 0.03, pclk_period, first_ns, first_ns + 2.0 * (rounds - 1),
                     $sformatf("all-zero key found %0d times", appeared)));
    end
    command_bound = COMMAND_BOUND_CYCLES;
    clk_period = 1.25;
    pclk_period = 10.0;
    repeat (2) @(posedge pclk);
    verify_fills(1'b1);
  endtask

  // DELETE of a table key, which starts a stash return pass, at once a STATUS, which waits behind
  // it and is cut off by presetn, and at once after release a SEARCH; with pulse_ns above 0 a second
  // presetn falls that long after the DELETE ended, else the SEARCH runs to its end
  task automatic cut_off_status(input logic [55:0] deleted, input logic [55:0] searched, input real pulse_ns,
                                output real search_ns);
    realtime deleted_at;
    response_t response;
    bulk = 1'b1;
    command(OP_DELETE, deleted, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
    bulk = 1'b0;
    deleted_at = response.completed;
    command_core_start(OP_STATUS, 4'h0);
    wait (psel && !penable && paddr == REG_CMD);
    repeat (4) @(posedge pclk);
    #2.0;
    apb_reset_pulse();
    command_core_finish(response);
    load_registers(OP_SEARCH, searched, 26'h0, 4'h0, 8'h0, 2'h0);
    command_core_start(OP_SEARCH, 4'h0);
    search_ns = 0.0;
    if (pulse_ns > 0.0) begin
      if ($realtime > deleted_at + pulse_ns) begin
        fail($sformatf("the SEARCH was written %0.1f ns after the DELETE, after the second presetn was due",
                       $realtime - deleted_at));
      end else begin
        #(deleted_at + pulse_ns - $realtime);
      end
      presetn = 1'b0;
      forget_registers();
      #(4.0 * pclk_period);
      presetn = 1'b1;
      apb_release_grace = 1'b1;
      command_core_finish(response);
      if (!response.aborted) begin
        fail($sformatf("the SEARCH ended before the second presetn, %0.1f ns after the DELETE", pulse_ns));
      end
    end else begin
      command_core_finish(response);
      if (response.aborted || response.error || response.status != ST_FOUND) begin
        fail($sformatf("the SEARCH after the cut-off STATUS: pslverr %b, status %0d", response.error,
                       response.status));
      end
      search_ns = response.completed - deleted_at;
      if (search_ns < 256.0 * clk_period) begin
        fail($sformatf("the SEARCH ended %0.1f ns after the DELETE, before a stash return pass of 32 accesses",
                       search_ns));
      end
    end
  endtask

  // the keys of sequence_keys in turn on both lanes, results always taken; the latency of each key
  // must be the one given for its lane
  task automatic sequence_phase(input string name, input int lane0_latency, input int lane1_latency);
    drain(DRAIN_TIMEOUT);
    wait_cycles(30);
    schedule_start();
    probe_latency.delete();
    sequence_index = 0;
    measure_count = 0;
    measure_first = -1;
    measure_last = -1;
    measure_on = 1'b1;
    start_traffic(TRAFFIC_SEQUENCE, 100, 3);
    wait_cycles(400);
    traffic_mode = TRAFFIC_OFF;
    measure_on = 1'b0;
    drain(DRAIN_TIMEOUT);
    schedule_stop(name);
    if (measure_count != 2 * (measure_last - measure_first + 1)) begin
      fail($sformatf("%s: %0d keys accepted in %0d cycles", name, measure_count, measure_last - measure_first + 1));
    end
    if (longint'(probe_latency.size()) != measure_count) begin
      fail($sformatf("%s: %0d latencies for %0d keys", name, probe_latency.size(), measure_count));
    end
    foreach (probe_latency[index]) begin
      if (probe_latency[index] != (index % 2 == 0 ? lane0_latency : lane1_latency)) begin
        fail($sformatf("%s: result %0d came %0d cycles after its key, expected %0d", name, index, probe_latency[index],
                       index % 2 == 0 ? lane0_latency : lane1_latency));
        break;
      end
    end
  endtask

  // one key on both lanes in every cycle
  task automatic repeat_phase(input logic [55:0] key, input int cycles, inout real worst);
    real rate;
    repeat_key = key;
    start_traffic(TRAFFIC_REPEAT, 100, 3);
    wait_cycles(40);
    measure_count = 0;
    measure_first = -1;
    measure_last = -1;
    measure_on = 1'b1;
    wait_cycles(cycles);
    measure_on = 1'b0;
    rate = real'(measure_count) / real'(cycles);
    if (rate < worst) begin
      worst = rate;
    end
    if (measure_count < 2 * cycles - 2) begin
      fail($sformatf("key %h repeated on both lanes: %0d keys in %0d cycles", key, measure_count, cycles));
    end
  endtask

  // groups of four keys every four cycles while commands write bank x
  // A, B and F need north bank x and C does not, but shares its south bank with B. The matcher
  // grants x to F, A and B at three edges in four, so the mover reads and writes x at the fourth,
  // and its write blocks x six edges later, when A is due. A then goes one edge late, and C, the
  // oldest later entry whose banks are free and differ from A's, goes with it; B waits for A and
  // leaves with C. Without the block C waits for B.
  task automatic busy_flag_phase();
    logic [55:0] group [4];
    logic [55:0] key;
    logic [2:0] bank;
    logic [2:0] south;
    int late;
    int writes;
    int normal [4];
    int blocked [4];
    bit on_time;
    bit one_late;
    response_t response;
    bank = 3'(random_below(8));
    south = 3'(random_below(8));
    group[0] = key_at({south, 8'h0, bank, 8'h0}, 22'h380700);
    group[1] = key_at({south + 3'd1, 8'h0, bank, 8'h0}, 22'h380700);
    group[2] = key_at({south + 3'd1, 8'h0, bank + 3'd1, 8'h0}, 22'h380700);
    group[3] = key_at({south + 3'd2, 8'h0, bank, 8'h0}, 22'h380700);
    normal = '{IDLE_LATENCY, IDLE_LATENCY, IDLE_LATENCY + 1, IDLE_LATENCY};
    blocked = '{IDLE_LATENCY + 1, IDLE_LATENCY + 1, IDLE_LATENCY + 1, IDLE_LATENCY};

    // lane 0 and lane 1 of four cycles: A, then B and C, then none, then F
    sequence_keys = {group[0], group[0], group[1], group[2], group[0], group[0], group[3], group[3]};
    sequence_gaps = {1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
    drain(DRAIN_TIMEOUT);
    wait_cycles(30);
    probe_latency.delete();
    sequence_index = 0;
    ready_low_cycles = 0;
    start_traffic(TRAFFIC_SEQUENCE, 100, 3);
    wait_cycles(60);
    writes = 3;
    for (int count = 0; count < writes; count++) begin
      key = key_in_north(free_north_location(bank));
      mark_used(key);
      command(OP_INSERT, key, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
      if (response.bank != {1'b0, bank}) begin
        fail($sformatf("busy flag phase: a key went to bank %0d, expected north bank %0d", response.bank, bank));
      end
    end
    wait_cycles(60);
    while (sequence_index % 8 != 0) begin
      @(posedge clk);
    end
    traffic_mode = TRAFFIC_OFF;
    drain(DRAIN_TIMEOUT);
    sequence_gaps.delete();
    if (ready_low_cycles != 0 || probe_latency.size() % 4 != 0) begin
      fail($sformatf("busy flag phase: keyN_ready low in %0d cycles, %0d latencies", ready_low_cycles,
                     probe_latency.size()));
      return;
    end

    // every group is on time or blocked once at A, and each write blocks one group
    late = 0;
    for (int first = 0; first < probe_latency.size(); first += 4) begin
      on_time = 1'b1;
      one_late = 1'b1;
      for (int position = 0; position < 4; position++) begin
        on_time &= probe_latency[first + position] == normal[position];
        one_late &= probe_latency[first + position] == blocked[position];
      end
      if (one_late) begin
        late++;
      end else if (!on_time) begin
        fail($sformatf("busy flag phase: group %0d of north bank %0d has latencies %0d %0d %0d %0d, neither on time nor blocked at A",
                       first / 4, bank, probe_latency[first], probe_latency[first + 1], probe_latency[first + 2],
                       probe_latency[first + 3]));
        break;
      end
    end
    if (late != writes) begin
      fail($sformatf("busy flag phase: %0d groups blocked at A by %0d writes to north bank %0d", late, writes, bank));
    end
    note($sformatf("busy flag phase: north bank %0d, %0d groups, %0d blocked at A", bank, probe_latency.size() / 4, late));
  endtask

  // keys of north bank x queued behind keys of bank y, while commands make the mover urgent on x
  // Each key on y shares its south bank with the three keys ahead of it and with none of the three
  // behind it, which need x. So y is granted only at the head of the queue, together with the key
  // behind it, x is granted at every edge, and every mover access to x becomes urgent. When the
  // urgent mover holds x while a key on y is at the head, that key is the only grant of the edge,
  // and keyN_ready must count one grant, or the full queue overflows.
  task automatic urgent_mover_phase();
    logic [55:0] key;
    logic [2:0] bank;
    logic [2:0] south;
    longint accepted_before;
    response_t response;
    bank = 3'(random_below(8));
    south = 3'(random_below(8));
    sequence_keys.delete();
    for (int block = 0; block < 2; block++) begin
      sequence_keys.push_back(key_at({south + 3'(block), 8'h0, bank + 3'd1, 8'h0}, 22'h380700));
      for (int count = 0; count < 3; count++) begin
        sequence_keys.push_back(key_at({south + 3'(1 - block), 8'h0, bank, 8'h0}, 22'h380700));
      end
    end
    drain(DRAIN_TIMEOUT);
    wait_cycles(30);
    sequence_index = 0;
    ready_low_cycles = 0;
    accepted_before = accepted_total;
    start_traffic(TRAFFIC_SEQUENCE, 100, 3);
    wait_cycles(60);
    for (int count = 0; count < 4; count++) begin
      do begin
        key = key_at({south + 3'd4, 8'(random_below(256)), bank, 8'(random_below(256))}, 22'h3fffff);
      end while (!place_free(south_place(key)) || !place_free(north_place(key)));
      mark_used(key);
      command(OP_INSERT, key, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
      if (response.bank != {1'b0, bank}) begin
        fail($sformatf("urgent mover phase: a key went to bank %0d, expected north bank %0d", response.bank, bank));
      end
    end
    wait_cycles(60);
    traffic_mode = TRAFFIC_OFF;
    drain(DRAIN_TIMEOUT);
    if (ready_low_cycles == 0) begin
      fail("urgent mover phase: keyN_ready never fell, so the queue never filled");
    end
    note($sformatf("urgent mover phase: north bank %0d, %0d keys, keyN_ready low in %0d cycles", bank,
                   accepted_total - accepted_before, ready_low_cycles));
  endtask

  task automatic test_repeat_key();
    logic [55:0] keys [$];
    logic [55:0] shared [$];
    logic [55:0] crowded [$];
    logic [55:0] hot;
    logic [21:0] location;
    real worst;
    probe_idle(random_key());
    fresh_keys(8, keys);
    insert_keys(keys);
    hot = keys[0];

    // nine keys on the same two buckets: eight in the table, the ninth in the stash
    location = locations(fresh_key());
    while (shared.size() < 9) begin
      shared.push_back(key_at(location, 22'h3fffff));
      command_plain(OP_INSERT, shared[$], random_result(), 4'h0, {1'b0, shared.size() < 9 ? ST_INSERTED : ST_STASHED});
    end

    // four banks a cycle: two keys at every edge, each result 11 cycles after its key
    for (int pair = 0; pair < bank_count / 2; pair++) begin
      sequence_keys.push_back(key_at({3'(pair), 8'h0, 3'(pair), 8'h0}, 22'h380700));
      if (pair % 2 == 0) begin
        command_plain(OP_INSERT, sequence_keys[$], random_result(), 4'h0, EXPECT_MODEL);
      end
    end
    sequence_phase("keys on four banks a cycle", IDLE_LATENCY, IDLE_LATENCY);

    // the key on lane 1 shares a bank with the key on lane 0, but not with the next cycle's key on
    // lane 0, so the matcher pairs it with that key a cycle later: two keys at every edge still,
    // and lane 1 one cycle slower
    sequence_keys.delete();
    for (int pair = 0; pair < bank_count / 2; pair++) begin
      sequence_keys.push_back(key_at({3'(pair), 8'h0, 3'(pair), 8'h0}, 22'h380700));
      sequence_keys.push_back(key_at({3'(pair + 4), 8'h0, 3'(pair), 8'h0}, 22'h380700));
    end
    sequence_phase("lane 1 sharing a bank with lane 0", IDLE_LATENCY, IDLE_LATENCY + 1);

    worst = 2.0;
    drain(DRAIN_TIMEOUT);
    wait_cycles(20);
    schedule_start();
    repeat_phase(hot, 1000, worst);
    repeat_phase(fresh_key(), 300, worst);
    repeat_phase(shared[8], 300, worst);
    repeat_phase(shared[2], 300, worst);
    traffic_mode = TRAFFIC_OFF;
    drain(DRAIN_TIMEOUT);
    schedule_stop("one key on both lanes");

    // keys on three north and three south banks at changing rates, so that the queue fills and
    // drains and the matcher chooses among up to four entries
    while (crowded.size() < 16) begin
      crowded.push_back(key_at({3'(5 + random_below(3)), 8'(random_below(256)), 3'(random_below(3)),
                                8'(random_below(256))}, 22'h3fffff));
      if (crowded.size() % 2 == 0) begin
        command_plain(OP_INSERT, crowded[$], random_result(), 4'h0, EXPECT_MODEL);
      end
    end
    wait_cycles(20);
    schedule_start();
    traffic_pool = crowded;
    pool_percent = 100;
    heavy_key = crowded[0];
    heavy_percent = 20;
    start_traffic(TRAFFIC_MIX, 100, 3);
    wait_cycles(400);
    start_traffic(TRAFFIC_MIX, 60, 3);
    wait_cycles(400);
    start_traffic(TRAFFIC_MIX, 100, 2);
    wait_cycles(200);
    start_traffic(TRAFFIC_MIX, 30, 3);
    wait_cycles(300);
    start_traffic(TRAFFIC_MIX, 100, 1);
    wait_cycles(200);
    traffic_mode = TRAFFIC_OFF;
    drain(DRAIN_TIMEOUT);
    schedule_stop("keys on three banks a row");
    heavy_percent = 0;

    // updates of the key while it streams
    repeat_key = hot;
    command_plain(OP_INSERT, hot, random_result(), 4'h0, {1'b0, ST_UPDATED});
    wait_cycles(200);
    command_plain(OP_DELETE, hot, 26'h0, 4'h0, {1'b0, ST_FOUND});
    wait_cycles(200);
    command_plain(OP_INSERT, hot, random_result(), 4'h0, {1'b0, ST_INSERTED});
    command_plain(OP_INSERT, shared[8], random_result(), 4'h0, {1'b0, ST_UPDATED});
    repeat_phase(hot, 300, worst);

    // gaps between the copies, and lane 1 alone
    heavy_key = shared[8];
    heavy_percent = 100;
    start_traffic(TRAFFIC_MIX, 60, 3);
    wait_cycles(400);
    start_traffic(TRAFFIC_REPEAT, 100, 2);
    wait_cycles(200);
    drain(DRAIN_TIMEOUT);
    heavy_percent = 0;
    $display("FIGURE repeat_keys_per_cycle %0.3f", worst);
    busy_flag_phase();
    urgent_mover_phase();
    verify_fills(1'b1);
    check_no_errors();
  endtask

  // a damaged slot 0 and its partner in slot 1 of the same word
  task automatic pair_in_word(input logic [3:0] inject, output logic [55:0] damaged, output logic [55:0] partner,
                              output logic [10:0] north);
    logic [55:0] helper;
    response_t response;
    north = free_north_location(3'(random_below(8)));
    damaged = key_in_north(north);
    mark_used(damaged);
    helper = key_in_north(north);
    mark_used(helper);
    partner = key_at({locations(helper)[21:11], north}, 22'h3fffff);
    command(OP_INSERT, damaged, random_result(), inject, {1'b0, ST_INSERTED}, response);
    if (response.bank != {1'b0, north[10:8]} || response.bucket != north[7:0] || response.slot != 2'd0) begin
      fail("the damaged key is not in slot 0 of its north bucket");
    end
    command(OP_INSERT, helper, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
    if (response.bank != south_bank(helper)) begin
      fail("the helper key did not go to its south bucket");
    end
    command(OP_INSERT, partner, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
    if (response.bank != {1'b0, north[10:8]} || response.bucket != north[7:0] || response.slot != 2'd1) begin
      fail($sformatf("the partner key went to bank %0d bucket %0d slot %0d, expected slot 1 beside the damaged key",
                     response.bank, response.bucket, response.slot));
    end
  endtask

  task automatic expect_uncorrectable_rise(input string step, inout int last);
    response_t response;
    int correctable;
    int uncorrectable;
    status_command(response);
    read_errors(correctable, uncorrectable);
    if (uncorrectable <= last) begin
      fail($sformatf("%s: uncorrectable count %0d, was %0d", step, uncorrectable, last));
    end
    last = uncorrectable;
  endtask

  // a lookup reads its own two banks and no other, so a corrected error in bucket b of bank g is
  // not counted by lookups of bucket b in the other banks
  task automatic own_banks_only();
    logic [55:0] helper;
    logic [55:0] damaged [$];
    logic [55:0] crossing [$];
    logic [7:0] buckets [16];
    logic [2:0] north;
    logic [2:0] south;
    logic [7:0] base;
    response_t response;
    int correctable;
    int uncorrectable;
    int correctable_before;
    int uncorrectable_before;
    base = 8'(random_below(256));
    for (int bank = 0; bank < bank_count; bank++) begin
      buckets[bank] = base + 8'(13 * bank);
      if (bank < 8) begin
        damaged.push_back(key_at({free_south_location(3'(bank)), 3'(bank), buckets[bank]}, 22'h3fffff));
      end else begin
        helper = key_in_north(free_north_location(3'(bank)));
        mark_used(helper);
        command_plain(OP_INSERT, helper, random_result(), 4'h0, {1'b0, ST_INSERTED});
        damaged.push_back(key_at({3'(bank), buckets[bank], locations(helper)[10:0]}, 22'h3fffff));
      end
      mark_used(damaged[$]);
      command(OP_INSERT, damaged[$], random_result(), 4'b0001, {1'b0, ST_INSERTED}, response);
      if (response.bank != 4'(bank) || response.bucket != buckets[bank]) begin
        fail($sformatf("the damaged key for bank %0d bucket %0d went to bank %0d bucket %0d", bank, buckets[bank],
                       response.bank, response.bucket));
      end
    end
    for (int bank = 0; bank < bank_count; bank++) begin
      for (int index = 0; index < 4; index++) begin
        north = 3'(bank + 1 + random_below(7));
        south = 3'(bank + 1 + random_below(7));
        crossing.push_back(key_at({south, buckets[bank], north, buckets[bank]}, 22'h3fffff));
      end
    end
    status_command(response);
    read_errors(correctable_before, uncorrectable_before);
    traffic_pool = crossing;
    pool_percent = 100;
    start_traffic(TRAFFIC_MIX, 100, 3);
    wait_cycles(600);
    traffic_mode = TRAFFIC_OFF;
    drain(DRAIN_TIMEOUT);
    status_command(response);
    read_errors(correctable, uncorrectable);
    if (correctable != correctable_before || uncorrectable != uncorrectable_before) begin
      fail($sformatf("lookups away from the damaged buckets moved the error counts from %0d and %0d to %0d and %0d",
                     correctable_before, uncorrectable_before, correctable, uncorrectable));
    end
    foreach (damaged[index]) begin
      probe(damaged[index]);
    end
    status_command(response);
    read_errors(correctable, uncorrectable);
    if (correctable < correctable_before + 16) begin
      fail($sformatf("correctable count %0d after lookups of 16 corrected keys, was %0d", correctable,
                     correctable_before));
    end
  endtask

  // a damaged key and a good one in slots 0 and 2 of one north bucket, which lie in different srams
  // the shared south bucket is filled alongside, so that each key after the first ties or goes north
  task automatic damaged_across_words(input logic [2:0] bank, input bit damaged_first);
    logic [55:0] keys [5];
    logic [3:0] injects [5];
    logic [55:0] good;
    logic [25:0] good_result;
    logic [10:0] north;
    logic [1:0] expected_slot [5] = '{2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
    bit expected_north [5] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    response_t response;
    north = free_north_location(bank);
    keys[0] = key_in_north(north);
    mark_used(keys[0]);
    keys[1] = key_in_north(north);
    mark_used(keys[1]);
    for (int index = 2; index < 5; index++) begin
      keys[index] = key_at({locations(keys[1])[21:11], north}, 22'h3fffff);
    end
    injects = '{default: 4'h0};
    injects[damaged_first ? 0 : 4] = 4'b0011;
    good = keys[damaged_first ? 4 : 0];

    // fill both buckets
    for (int index = 0; index < 5; index++) begin
      command(OP_INSERT, keys[index], random_result(), injects[index], {1'b0, ST_INSERTED}, response);
      if (response.bank[3] == expected_north[index] || response.slot != expected_slot[index]) begin
        fail($sformatf("key %0d for north bank %0d went to bank %0d slot %0d", index, bank, response.bank,
                       response.slot));
      end
    end

    // the good key hits
    good_result = result_of(good);
    probe(good);
    command_plain(OP_SEARCH, good, 26'h0, 4'h0, {1'b0, ST_FOUND});
    read_slot({1'b0, bank}, north[7:0], damaged_first ? 2'd2 : 2'd0, response);
    if (response.status != ST_OK || !response.slot_valid || response.read_key != good
        || response.read_result != good_result) begin
      fail($sformatf("READ_SLOT of a good key beside a damaged one in bank %0d: status %0d valid %b key %h result %h",
                     bank, response.status, response.slot_valid, response.read_key, response.read_result));
    end
    read_slot({1'b0, bank}, north[7:0], damaged_first ? 2'd0 : 2'd2, response);
    if (response.status != ST_ERROR || !response.slot_valid) begin
      fail($sformatf("READ_SLOT of a damaged key in bank %0d: status %0d valid %b", bank, response.status,
                     response.slot_valid));
    end
  endtask

  // a double-bit soft error in one pair of a full bucket while a WRITE updates a slot of the other pair
  // The WRITE reads the bucket six edges before it writes its own pair, so the error is placed every
  // third clk cycle from the CMD write to the command's end. Wherever it falls, the pair that the
  // WRITE does not own must keep it, and the key in the damaged slot must miss.
  task automatic other_pair_kept(input logic [3:0] bank);
    logic [55:0] keys [4];
    logic [25:0] results [4];
    logic [7:0] bucket;
    logic [127:0] clean_word;
    logic [127:0] flip;
    logic [12:0] kept_place;
    realtime flipped_at;
    response_t response;
    int kept;
    int delay;
    fill_bucket(bank, keys, results, bucket);
    flip = 128'h3;
    bulk = 1'b1;
    for (int written = 2; written >= 0; written -= 2) begin
      kept = 2 - written;
      clean_word = {key_codeword(keys[kept + 1]), key_codeword(keys[kept])};
      delay = 0;
      flipped_at = 0.0;
      response.completed = 1.0;
      while (flipped_at < response.completed && delay < COMMAND_BOUND_CYCLES) begin
        fork
          command(OP_INSERT, keys[written], results[written], 4'h0, {1'b0, ST_UPDATED}, response);
          begin
            wait (psel && penable && paddr == REG_CMD);
            wait_cycles(delay);
            soft_error(128, bucket, clean_word, flip);
            flipped_at = $realtime;
          end
        join
        if (response.bank != bank || response.bucket != bucket || response.slot != 2'(written)) begin
          fail($sformatf("UPDATE of slot %0d of bank %0d bucket %0d reports bank %0d bucket %0d slot %0d", written,
                         bank, bucket, response.bank, response.bucket, response.slot));
        end

        // the damaged key misses until its bits are flipped back
        kept_place = model_place[keys[kept]];
        set_model(keys[kept], ABSENT, 26'h0);
        probe(keys[kept]);
        soft_error(128, bucket, clean_word ^ flip, flip);
        set_model(keys[kept], GOOD, results[kept]);
        model_place[keys[kept]] = kept_place;
        delay += 3;
      end
      if (flipped_at < response.completed) begin
        fail($sformatf("bank %0d: soft errors up to %0d cycles after the CMD write did not reach the end of the UPDATE",
                       bank, delay));
      end
    end
    bulk = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      probe(keys[slot]);
    end
  endtask

  task automatic test_rmw_pass_through();
    logic [55:0] damaged;
    logic [55:0] partner;
    logic [55:0] miscorrected;
    logic [10:0] north;
    response_t response;
    int correctable;
    int uncorrectable;
    probe_idle(random_key());

    // double-bit error in a key, then writes to the other slot of its word
    pair_in_word(4'b0011, damaged, partner, north);
    miscorrected = damaged ^ (56'h1 << 10) ^ (56'h1 << 40);
    status_command(response);
    read_errors(correctable, uncorrectable);
    probe(damaged);
    probe(miscorrected);
    probe(partner);
    expect_uncorrectable_rise("lookups after the partner insert", uncorrectable);
    command_plain(OP_SEARCH, damaged, 26'h0, 4'h0, {1'b0, ST_NOT_FOUND});
    command_plain(OP_SEARCH, miscorrected, 26'h0, 4'h0, {1'b0, ST_NOT_FOUND});
    read_slot({1'b0, north[10:8]}, north[7:0], 2'd0, response);
    if (response.status != ST_ERROR || response.read_key != miscorrected) begin
      fail($sformatf("READ_SLOT of the damaged key: status %0d key %h", response.status, response.read_key));
    end
    read_slot({1'b0, north[10:8]}, north[7:0], 2'd1, response);
    if (response.status != ST_OK || !response.slot_valid || response.read_key != partner) begin
      fail("READ_SLOT of the partner slot is wrong");
    end
    command_plain(OP_INSERT, partner, random_result(), 4'h0, {1'b0, ST_UPDATED});
    probe(damaged);
    probe(miscorrected);
    expect_uncorrectable_rise("lookup after the partner update", uncorrectable);
    command_plain(OP_DELETE, partner, 26'h0, 4'h0, {1'b0, ST_FOUND});
    probe(damaged);
    probe(miscorrected);
    probe(partner);
    expect_uncorrectable_rise("lookup after the partner delete", uncorrectable);
    read_slot({1'b0, north[10:8]}, north[7:0], 2'd0, response);
    if (response.status != ST_ERROR || response.read_key != miscorrected) begin
      fail($sformatf("READ_SLOT of the damaged key after the partner delete: status %0d key %h", response.status,
                     response.read_key));
    end

    // the damaged key is inserted again, in its south bucket, which has more free slots
    command(OP_INSERT, damaged, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
    if (response.bank != south_bank(damaged) || response.bucket != south_bucket(damaged) || response.slot != 2'd0) begin
      fail($sformatf("the reinserted key went to bank %0d bucket %0d slot %0d, expected its empty south bucket",
                     response.bank, response.bucket, response.slot));
    end
    probe(damaged);
    probe(miscorrected);

    // double-bit error in a result, then writes to the other slot of its word
    pair_in_word(4'b1100, damaged, partner, north);
    probe(damaged);
    probe(partner);
    expect_uncorrectable_rise("lookups of a damaged result", uncorrectable);
    command_plain(OP_INSERT, partner, random_result(), 4'h0, {1'b0, ST_UPDATED});
    probe(damaged);
    expect_uncorrectable_rise("lookup after the partner update", uncorrectable);
    command_plain(OP_SEARCH, damaged, 26'h0, 4'h0, {1'b0, ST_ERROR});
    command_plain(OP_INSERT, damaged, random_result(), 4'h0, {1'b0, ST_UPDATED});
    probe(damaged);
    own_banks_only();

    // bad flags stay with their slot
    for (int bank = 0; bank < 8; bank++) begin
      damaged_across_words(3'(bank), 1'b1);
      damaged_across_words(3'(bank), 1'b0);
    end

    // a write leaves the other pair of its bucket as it finds it
    for (int bank = 0; bank < 2; bank++) begin
      other_pair_kept(4'(bank));
    end
    verify_fills(1'b0);
  endtask

  // a fresh table after rst_n alone, with THRESHOLD back at its reset value
  task automatic reset_engine();
    longint released;
    drain(DRAIN_TIMEOUT);
    apb_write(REG_THRESHOLD, THRESHOLD_RESET);
    core_reset_pulse(0.5, 8, released);
    wait_initialised(released);
    repeat (4) @(posedge pclk);
  endtask

  // every result taken since the counts given was a hit
  task automatic expect_all_hits(input string name, input longint taken_before, input longint hit_before);
    if (results_taken == taken_before) begin
      fail($sformatf("%s: no result taken", name));
    end else if (results_hit - hit_before != results_taken - taken_before) begin
      fail($sformatf("%s: %0d of %0d results hit", name, results_hit - hit_before, results_taken - taken_before));
    end else begin
      note($sformatf("%s: %0d results, every one a hit", name, results_taken - taken_before));
    end
  endtask

  // relocation of two keys looked up at every edge (M1)
  task automatic murphi_relocation();
    logic [55:0] first;
    logic [55:0] second;
    logic [2:0] bank;
    longint taken_before;
    longint hit_before;
    response_t response;
    bank = 3'(random_below(8));
    first = key_at({3'(bank + 1), 8'(random_below(256)), bank, 8'h00}, 22'h3fffff);
    second = key_at({3'(bank + 2), 8'(random_below(256)), bank, 8'h01}, 22'h3fffff);
    mark_used(first);
    mark_used(second);
    command(OP_INSERT, first, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
    if (response.bank != {1'b0, bank}) begin
      fail($sformatf("M1: the first key went to bank %0d, expected north bank %0d", response.bank, bank));
    end
    command(OP_INSERT, second, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
    if (response.bank != {1'b0, bank}) begin
      fail($sformatf("M1: the second key went to bank %0d, expected north bank %0d", response.bank, bank));
    end
    sequence_keys.delete();
    sequence_keys.push_back(first);
    sequence_keys.push_back(second);
    sequence_index = 0;
    start_traffic(TRAFFIC_SEQUENCE, 100, 3);
    wait_cycles(50);
    taken_before = results_taken;
    hit_before = results_hit;
    set_thresholds(1, 0);
    wait_bank_fill(bank, 0, RELOCATE_LIMIT_US);
    wait_cycles(100);
    drain(DRAIN_TIMEOUT);
    expect_all_hits("M1 lookups during the relocation", taken_before, hit_before);
    command(OP_SEARCH, first, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
    if (!response.bank[3]) begin
      fail($sformatf("M1: the first key is still in bank %0d", response.bank));
    end
    command(OP_SEARCH, second, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
    if (!response.bank[3]) begin
      fail($sformatf("M1: the second key is still in bank %0d", response.bank));
    end
    verify_fills(1'b0);
  endtask

  // one key on both lanes at every edge while it is inserted, deleted, inserted and updated (M2)
  task automatic murphi_write_slot();
    logic [55:0] key;
    logic [25:0] results [3];
    key = fresh_key();
    mark_used(key);
    for (int index = 0; index < 3; index++) begin
      results[index] = random_result() | 26'h1;
    end
    watch_start(key);
    watch_add(1'b0, 26'h0);
    watch_add(1'b1, results[0]);
    watch_add(1'b0, 26'h0);
    watch_add(1'b1, results[1]);
    watch_add(1'b1, results[2]);
    repeat_key = key;
    start_traffic(TRAFFIC_REPEAT, 100, 3);
    wait_cycles(100);
    command_plain(OP_INSERT, key, results[0], 4'h0, {1'b0, ST_INSERTED});
    command_plain(OP_DELETE, key, 26'h0, 4'h0, {1'b0, ST_FOUND});
    command_plain(OP_INSERT, key, results[1], 4'h0, {1'b0, ST_INSERTED});
    command_plain(OP_INSERT, key, results[2], 4'h0, {1'b0, ST_UPDATED});
    wait_cycles(100);
    drain(DRAIN_TIMEOUT);
    watch_on = 1'b0;
    if (watch_stage != 4 || watch_seen[0] == 0 || watch_seen[1] == 0 || watch_seen[2] == 0 || watch_seen[3] == 0
        || watch_seen[4] == 0) begin
      fail($sformatf("M2: results per stage %0d %0d %0d %0d %0d, ending at stage %0d", watch_seen[0], watch_seen[1],
                     watch_seen[2], watch_seen[3], watch_seen[4], watch_stage));
    end else begin
      note($sformatf("M2: results per stage %0d %0d %0d %0d %0d", watch_seen[0], watch_seen[1], watch_seen[2],
                     watch_seen[3], watch_seen[4]));
    end
  endtask

  // first stashed key looked up at every edge while the stash return moves it (M3)
  task automatic murphi_stash_return();
    logic [55:0] keys [$];
    logic [55:0] stashed_key;
    logic [55:0] table_key;
    logic [31:0] data;
    bit found_stashed;
    bit found_table;
    int stashed;
    int deletes;
    longint taken_before;
    longint hit_before;
    realtime started;
    response_t response;
    run_case_file("tests/cases/stash.hex", keys, stashed, deletes, 1'b1);
    if (stashed != 16) begin
      fail($sformatf("M3: %0d keys stashed before the first FULL, expected 16", stashed));
    end
    found_stashed = 1'b0;
    found_table = 1'b0;
    foreach (model_place[key]) begin
      if (model_place[key] == {1'b1, 8'h0, 4'h0}) begin
        stashed_key = key;
        found_stashed = 1'b1;
      end else if (!model_place[key][12] && !found_table) begin
        table_key = key;
        found_table = 1'b1;
      end
    end
    if (!found_stashed || !found_table) begin
      fail("M3: no key in stash entry 0 or no key in the table");
      return;
    end
    repeat_key = stashed_key;
    start_traffic(TRAFFIC_REPEAT, 100, 3);
    wait_cycles(50);
    taken_before = results_taken;
    hit_before = results_hit;
    command_plain(OP_DELETE, table_key, 26'h0, 4'h0, {1'b0, ST_FOUND});
    started = $realtime;
    forever begin
      status_command(response);
      apb_read(REG_STASH_COUNT, data);
      if (data[4:0] == 5'd15) begin
        break;
      end
      if (data[4:0] != 5'd16 || $realtime - started > 20000.0) begin
        fail($sformatf("M3: STASH_COUNT reads %0d, expected 16 and then 15", data[4:0]));
        break;
      end
    end
    wait_cycles(100);
    drain(DRAIN_TIMEOUT);
    expect_all_hits("M3 lookups during the stash return", taken_before, hit_before);
    command(OP_SEARCH, stashed_key, 26'h0, 4'h0, {1'b0, ST_FOUND}, response);
    if (response.in_stash) begin
      fail("M3: the first stashed key is still in the stash after the stash return");
    end
    verify_fills(1'b0);
  endtask

  // distinct keys that all need one north bank, so at most one grant an edge (M4)
  task automatic murphi_ready();
    logic [55:0] keys [$];
    logic [55:0] key;
    logic [2:0] bank;
    response_t response;
    bank = 3'(random_below(8));
    while (keys.size() < 48) begin
      key = key_in_north(free_north_location(bank));
      mark_used(key);
      keys.push_back(key);
      if (keys.size() % 2 == 1) begin
        command(OP_INSERT, key, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
        if (response.bank != {1'b0, bank}) begin
          fail($sformatf("M4: a key went to bank %0d, expected north bank %0d", response.bank, bank));
        end
      end
    end
    sequence_keys = keys;
    sequence_index = 0;

    // one grant at every edge with the mover idle
    drain(DRAIN_TIMEOUT);
    wait_cycles(20);
    schedule_start();
    ready_low_cycles = 0;
    start_traffic(TRAFFIC_SEQUENCE, 100, 3);
    wait_cycles(300);
    traffic_mode = TRAFFIC_OFF;
    drain(DRAIN_TIMEOUT);
    schedule_stop("M4 one north bank");
    if (ready_low_cycles == 0) begin
      fail("M4: keyN_ready never fell with every key on one north bank");
    end

    // commands on the bank, so that the mover becomes urgent
    ready_low_cycles = 0;
    start_traffic(TRAFFIC_SEQUENCE, 100, 3);
    wait_cycles(50);
    key = key_in_north(free_north_location(bank));
    mark_used(key);
    command(OP_INSERT, key, random_result(), 4'h0, {1'b0, ST_INSERTED}, response);
    if (response.bank != {1'b0, bank}) begin
      fail($sformatf("M4: the key inserted during the traffic went to bank %0d, expected %0d", response.bank, bank));
    end
    command_plain(OP_DELETE, keys[2], 26'h0, 4'h0, {1'b0, ST_FOUND});
    command_plain(OP_INSERT, keys[1], random_result(), 4'h0, {1'b0, ST_INSERTED});
    command_plain(OP_SEARCH, key, 26'h0, 4'h0, {1'b0, ST_FOUND});
    wait_cycles(100);
    traffic_mode = TRAFFIC_OFF;
    drain(DRAIN_TIMEOUT);
    if (ready_low_cycles == 0) begin
      fail("M4: keyN_ready never fell while commands ran on the bank");
    end

    // half the keys elsewhere, so that younger entries on other banks pass the oldest ones while
    // the mover holds the bank
    traffic_pool = keys;
    while (traffic_pool.size() < 2 * keys.size()) begin
      traffic_pool.push_back(key_at({3'(random_below(8)), 8'(random_below(256)), 3'(bank + 1 + random_below(7)),
                                     8'(random_below(256))}, 22'h3fffff));
    end
    pool_percent = 100;
    apb_write(REG_THRESHOLD, {5'h0, 11'd2, 5'h0, 11'd4});
    rounds = 12;
    for (int round = 0; round < rounds; round++) begin
      start_traffic(TRAFFIC_MIX, round % 3 == 2 ? 40 : 100, round % 4 == 3 ? 2 : 3);
      key = keys[random_below(keys.size())];
      command_plain(round % 3 == 0 ? OP_SEARCH : round % 3 == 1 ? OP_DELETE : OP_INSERT, key, random_result(), 4'h0,
                    EXPECT_MODEL);
    end
    traffic_mode = TRAFFIC_OFF;
    drain(DRAIN_TIMEOUT);

    // a scan under way goes on after the thresholds rise and can still move an entry, so only the
    // total is checked here
    set_thresholds(1024, 1024);
    check_entries();
  endtask

  task automatic test_murphi();
    probe_idle(random_key());
    murphi_write_slot();
    murphi_ready();
    reset_engine();
    murphi_stash_return();
    reset_engine();
    murphi_relocation();
    check_no_errors();
  endtask

  // one process a test, which keeps the generated code of each small
  initial begin
    wait (test_start && test_number == 1);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (test_start && test_number == 2);
    test_apb_basic();
    test_done = 1'b1;
  end

  initial begin
    wait (test_start && test_number == 3);
    test_displace();
    test_done = 1'b1;
  end

  initial begin
    wait (test_start && test_number == 4);
    test_stash();
    test_done = 1'b1;
  end

  initial begin
    wait (test_start && test_number == 5);
    test_relocate();
    test_done = 1'b1;
  end

  initial begin
    wait (test_start && test_number == 6);
    test_ecc();
    test_done = 1'b1;
  end

  initial begin
    wait (test_start && test_number == 7);
    test_backpressure();
    test_done = 1'b1;
  end

  initial begin
    wait (test_start && test_number == 8);
    test_core_reset();
    test_done = 1'b1;
  end

  initial begin
    wait (test_start && test_number == 9);
    test_apb_reset();
    test_done = 1'b1;
  end

  initial begin
    wait (test_start && test_number == 10);
    test_repeat_key();
    test_done = 1'b1;
  end

  initial begin
    wait (test_start && test_number == 11);
    test_rmw_pass_through();
    test_done = 1'b1;
  end

  initial begin
    wait (test_start && test_number == 12);
    test_murphi();
    test_done = 1'b1;
  end

  // watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    wait (test_number >= 0);
    if (test_number > 0) begin
      limit_us = TEST_WATCHDOG_US[test_number - 1];
    end
    #(limit_us * 1000.0);
    $display("BENCH FAIL: %s: watchdog after %0d us", time_text(), limit_us);
    $finish;
  end

  initial begin
    logic [63:0] seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd1;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (seed * 64'hbf58_476d_1ce4_e5b9);
    test_number = 0;
    foreach (TEST_NAMES[index]) begin
      if (test_name == TEST_NAMES[index]) begin
        test_number = index + 1;
      end
    end
    prepare_hash();
    start_reset();
    if (test_number == 0) begin
      fail($sformatf("unknown test '%s'", test_name));
    end else begin
      test_start = 1'b1;
      wait (test_done);
    end
    drain(DRAIN_TIMEOUT);
    if (latency_samples > 0) begin
      $display("FIGURE idle_latency_cycles %0d", latency_max);
    end else begin
      fail("no idle latency was measured");
    end
    $display("keys accepted %0d, results taken %0d (%0d hits)", accepted_total, results_taken, results_hit);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
