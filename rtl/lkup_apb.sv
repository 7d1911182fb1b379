module lkup_apb (
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         core_ready,
  output logic         cmd_start,
  output logic [2:0]   cmd_op,
  output logic [55:0]  cmd_key,
  output logic [25:0]  cmd_result,
  output logic [3:0]   cmd_bank,
  output logic [7:0]   cmd_bucket,
  output logic [1:0]   cmd_slot,
  output logic [3:0]   cmd_inject,
  output logic [10:0]  thr_start,
  output logic [10:0]  thr_stop,
  input  logic         cmd_done,
  input  logic [2:0]   done_status,
  input  logic         done_stash,
  input  logic [3:0]   done_bank,
  input  logic [7:0]   done_bucket,
  input  logic [1:0]   done_slot,
  input  logic [3:0]   done_stash_index,
  input  logic         done_hit,
  input  logic [55:0]  done_key,
  input  logic [25:0]  done_result,
  input  logic         done_slot_valid,
  input  logic [175:0] fill_counts,
  input  logic [15:0]  ce_count,
  input  logic [15:0]  ue_count,
  input  logic [4:0]   stash_count,
  input  logic         mover_active
);

  localparam logic [10:0] THRESHOLD_OFF = 11'd1024;

  // word addresses
  localparam logic [9:0] ADDR_CMD = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_KEY_LO = 10'h002;
  localparam logic [9:0] ADDR_KEY_HI = 10'h003;
  localparam logic [9:0] ADDR_RESULT = 10'h004;
  localparam logic [9:0] ADDR_LOCATION = 10'h005;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h006;
  localparam logic [9:0] ADDR_CMD_STATUS = 10'h007;
  localparam logic [9:0] ADDR_RD_KEY_LO = 10'h008;
  localparam logic [9:0] ADDR_RD_KEY_HI = 10'h009;
  localparam logic [9:0] ADDR_RD_RESULT = 10'h00a;
  localparam logic [9:0] ADDR_ERR_COUNT = 10'h00b;
  localparam logic [9:0] ADDR_STASH_COUNT = 10'h00c;

  typedef enum logic [2:0] {
    HS_IDLE,
    HS_WAIT,
    HS_REQUEST,
    HS_ACKED,
    HS_DRAIN
  } handshake_state_t;

  logic apb_rst_n_q;
  logic live;
  logic in_transfer_q;
  logic pready_q;
  logic pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] read_data;
  logic [31:0] register_data;
  logic [31:0] status_data;
  logic start;
  logic complete;

  logic [9:0] word;
  logic fill_word;
  logic mapped;
  logic command_write;

  handshake_state_t handshake_q;
  logic command_pending_q;
  logic request_q;
  logic acknowledge;
  logic acknowledge_error;
  logic acknowledge_sync;
  logic acknowledge_error_q;
  logic ready;
  logic ready_sync;
  logic command_end;
  logic command_error;
  logic status_load;
  logic status_valid_q;
  logic [319:0] core_status;
  logic [319:0] status_q;

  logic [31:0] key_lo_register_q;
  logic [23:0] key_hi_register_q;
  logic [25:0] result_register_q;
  logic [3:0] bank_register_q;
  logic [7:0] bucket_register_q;
  logic [1:0] slot_register_q;
  logic [10:0] thr_start_register_q;
  logic [10:0] thr_stop_register_q;

  logic [2:0] op_q;
  logic [3:0] inject_q;
  logic [31:0] key_lo_q;
  logic [23:0] key_hi_q;
  logic [25:0] result_q;
  logic [3:0] bank_q;
  logic [7:0] bucket_q;
  logic [1:0] slot_q;
  logic [10:0] thr_start_q;
  logic [10:0] thr_stop_q;

  logic command_clk;
  logic key_lo_clk;
  logic key_hi_clk;
  logic result_clk;
  logic location_clk;
  logic threshold_clk;
  logic status_clk;
  logic prdata_clk;

  logic [2:0] status_code;
  logic status_stash;
  logic [3:0] status_bank;
  logic [7:0] status_bucket;
  logic [1:0] status_slot;
  logic [3:0] status_stash_index;
  logic status_hit;
  logic [55:0] status_key;
  logic [25:0] status_result;
  logic status_slot_valid;
  logic [175:0] status_fill;
  logic [15:0] status_ce;
  logic [15:0] status_ue;
  logic [4:0] status_stash_count;
  logic status_active;

  // registered reset, with the raw reset stopping transfers at its first edge
  always_ff @(posedge pclk) begin
    apb_rst_n_q <= apb_rst_n;
  end

  assign live = apb_rst_n & apb_rst_n_q;

  // address decode, byte lanes ignored
  assign word = paddr[11:2];
  assign fill_word = (word[9:4] == 6'd1);
  assign mapped = (word <= ADDR_STASH_COUNT) || fill_word;
  assign command_write = pwrite && (word == ADDR_CMD);

  // transfer phases
  assign start = live && psel && !in_transfer_q;
  assign complete = live && psel && penable && pready_q;

  // read data
  always_comb begin
    register_data = 32'd0;
    status_data = 32'd0;
    case (word)
      ADDR_STATUS: begin
        register_data = {31'd0, ready_sync};
        status_data = {30'd0, status_active, 1'b0};
      end
      ADDR_KEY_LO: register_data = key_lo_register_q;
      ADDR_KEY_HI: register_data = {8'd0, key_hi_register_q};
      ADDR_RESULT: register_data = {6'd0, result_register_q};
      ADDR_LOCATION: register_data = {14'd0, slot_register_q, bucket_register_q, 4'd0, bank_register_q};
      ADDR_THRESHOLD: register_data = {5'd0, thr_stop_register_q, 5'd0, thr_start_register_q};
      ADDR_CMD_STATUS: status_data = {7'd0, status_slot_valid, status_stash_index, 2'd0, status_slot, status_bucket, status_bank, status_stash, status_code};
      ADDR_RD_KEY_LO: status_data = status_key[31:0];
      ADDR_RD_KEY_HI: status_data = {8'd0, status_key[55:32]};
      ADDR_RD_RESULT: status_data = {status_hit, 5'd0, status_result};
      ADDR_ERR_COUNT: status_data = {status_ue, status_ce};
      ADDR_STASH_COUNT: status_data = {27'd0, status_stash_count};
      default: status_data = 32'd0;
    endcase
    if (fill_word) begin
      status_data = {21'd0, status_fill[11*word[3:0] +: 11]};
    end
    read_data = register_data | (status_valid_q ? status_data : 32'd0);
  end

  lkup_clock_gate u_prdata_gate (
    .clk(pclk),
    .enable(start | !apb_rst_n_q),
    .test_enable(scan_en),
    .gated_clk(prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (!apb_rst_n_q) begin
      prdata_q <= 32'd0;
    end else if (!pwrite) begin
      prdata_q <= read_data;
    end else begin
      prdata_q <= 32'd0;
    end
  end

  // transfer control, pready held low while a command runs
  always_ff @(posedge pclk) begin
    if (!apb_rst_n_q) begin
      in_transfer_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (start) begin
      in_transfer_q <= 1'b1;
      pready_q <= !command_write;
      pslverr_q <= !mapped;
    end else if (complete) begin
      in_transfer_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (command_end) begin
      pready_q <= 1'b1;
      pslverr_q <= command_error;
    end
  end

  // command handshake
  always_comb begin
    command_end = 1'b0;
    command_error = 1'b1;
    status_load = 1'b0;
    if (live) begin
      case (handshake_q)
        HS_WAIT: begin
          command_end = !ready_sync;
        end
        HS_REQUEST: begin
          command_end = !ready_sync && !acknowledge_sync;
        end
        HS_ACKED: begin
          command_end = 1'b1;
          command_error = acknowledge_error_q || !acknowledge_sync;
          status_load = acknowledge_sync && !acknowledge_error_q;
        end
        default: begin
          command_end = 1'b0;
        end
      endcase
    end
  end

  // a command cut off by a core reset keeps its request high until the core answers it,
  // so that a late error acknowledge is never taken for the next command
  always_ff @(posedge pclk) begin
    if (!apb_rst_n_q) begin
      handshake_q <= HS_IDLE;
      command_pending_q <= 1'b0;
      request_q <= 1'b0;
    end else if (live) begin
      if (start && command_write) begin
        command_pending_q <= 1'b1;
      end else if (command_end) begin
        command_pending_q <= 1'b0;
      end
      case (handshake_q)
        HS_IDLE: begin
          if (command_pending_q) begin
            handshake_q <= HS_WAIT;
          end
        end
        HS_WAIT: begin
          if (command_end) begin
            handshake_q <= HS_IDLE;
          end else if (!acknowledge_sync) begin
            request_q <= 1'b1;
            handshake_q <= HS_REQUEST;
          end
        end
        HS_REQUEST: begin
          if (acknowledge_sync) begin
            handshake_q <= HS_ACKED;
          end else if (command_end) begin
            handshake_q <= HS_DRAIN;
          end
        end
        HS_ACKED: begin
          request_q <= 1'b0;
          handshake_q <= HS_IDLE;
        end
        default: begin
          if (acknowledge_sync) begin
            request_q <= 1'b0;
            handshake_q <= HS_IDLE;
          end
        end
      endcase
    end
  end

  // error flag of the acknowledge, taken when the acknowledge is first seen
  always_ff @(posedge pclk) begin
    if (handshake_q == HS_REQUEST && acknowledge_sync) begin
      acknowledge_error_q <= acknowledge_error;
    end
  end

  // command data registers
  lkup_clock_gate u_key_lo_gate (
    .clk(pclk),
    .enable((complete && pwrite && word == ADDR_KEY_LO) | !apb_rst_n_q),
    .test_enable(scan_en),
    .gated_clk(key_lo_clk)
  );

  always_ff @(posedge key_lo_clk) begin
    if (!apb_rst_n_q) begin
      key_lo_register_q <= 32'd0;
    end else begin
      key_lo_register_q <= pwdata;
    end
  end

  lkup_clock_gate u_key_hi_gate (
    .clk(pclk),
    .enable((complete && pwrite && word == ADDR_KEY_HI) | !apb_rst_n_q),
    .test_enable(scan_en),
    .gated_clk(key_hi_clk)
  );

  always_ff @(posedge key_hi_clk) begin
    if (!apb_rst_n_q) begin
      key_hi_register_q <= 24'd0;
    end else begin
      key_hi_register_q <= pwdata[23:0];
    end
  end

  lkup_clock_gate u_result_gate (
    .clk(pclk),
    .enable((complete && pwrite && word == ADDR_RESULT) | !apb_rst_n_q),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!apb_rst_n_q) begin
      result_register_q <= 26'd0;
    end else begin
      result_register_q <= pwdata[25:0];
    end
  end

  lkup_clock_gate u_location_gate (
    .clk(pclk),
    .enable((complete && pwrite && word == ADDR_LOCATION) | !apb_rst_n_q),
    .test_enable(scan_en),
    .gated_clk(location_clk)
  );

  always_ff @(posedge location_clk) begin
    if (!apb_rst_n_q) begin
      bank_register_q <= 4'd0;
      bucket_register_q <= 8'd0;
      slot_register_q <= 2'd0;
    end else begin
      bank_register_q <= pwdata[3:0];
      bucket_register_q <= pwdata[15:8];
      slot_register_q <= pwdata[17:16];
    end
  end

  lkup_clock_gate u_threshold_gate (
    .clk(pclk),
    .enable((complete && pwrite && word == ADDR_THRESHOLD) | !apb_rst_n_q),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!apb_rst_n_q) begin
      thr_start_register_q <= THRESHOLD_OFF;
      thr_stop_register_q <= THRESHOLD_OFF;
    end else begin
      thr_start_register_q <= pwdata[10:0];
      thr_stop_register_q <= pwdata[26:16];
    end
  end

  // crossing copy of the command, loaded by the CMD write
  // no reset, because the core can still take a request up to three clk cycles after
  // presetn has dropped it, and it must then copy that command's fields
  lkup_clock_gate u_command_gate (
    .clk(pclk),
    .enable(start && command_write),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    op_q <= pwdata[2:0];
    inject_q <= pwdata[7:4];
    key_lo_q <= key_lo_register_q;
    key_hi_q <= key_hi_register_q;
    result_q <= result_register_q;
    bank_q <= bank_register_q;
    bucket_q <= bucket_register_q;
    slot_q <= slot_register_q;
    thr_start_q <= thr_start_register_q;
    thr_stop_q <= thr_stop_register_q;
  end

  // core side
  lkup_apb_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(request_q),
    .request_op(op_q),
    .request_inject(inject_q),
    .request_key({key_hi_q, key_lo_q}),
    .request_result(result_q),
    .request_bank(bank_q),
    .request_bucket(bucket_q),
    .request_slot(slot_q),
    .request_thr_start(thr_start_q),
    .request_thr_stop(thr_stop_q),
    .acknowledge(acknowledge),
    .acknowledge_error(acknowledge_error),
    .status(core_status),
    .core_ready(core_ready),
    .ready(ready),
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

  // acknowledge and ready into pclk
  lkup_sync u_acknowledge_sync (
    .clk(pclk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  lkup_sync u_ready_sync (
    .clk(pclk),
    .data_in(ready),
    .data_out(ready_sync)
  );

  // response and snapshot, copied while the acknowledge is seen
  lkup_clock_gate u_status_gate (
    .clk(pclk),
    .enable(status_load),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_q <= core_status;
  end

  // the copy reads as 0 from presetn until a command loads it
  always_ff @(posedge pclk) begin
    if (!apb_rst_n_q) begin
      status_valid_q <= 1'b0;
    end else if (status_load) begin
      status_valid_q <= 1'b1;
    end
  end

  assign {status_active, status_stash_count, status_ue, status_ce, status_fill, status_slot_valid, status_result, status_key, status_hit, status_stash_index, status_slot, status_bucket, status_bank, status_stash, status_code} = status_q;

  // outputs
  assign prdata = prdata_q;
  assign pready = pready_q & apb_rst_n;
  assign pslverr = pslverr_q;

endmodule
