module lkup_apb_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [2:0]   request_op,
  input  logic [3:0]   request_inject,
  input  logic [55:0]  request_key,
  input  logic [25:0]  request_result,
  input  logic [3:0]   request_bank,
  input  logic [7:0]   request_bucket,
  input  logic [1:0]   request_slot,
  input  logic [10:0]  request_thr_start,
  input  logic [10:0]  request_thr_stop,
  output logic         acknowledge,
  output logic         acknowledge_error,
  output logic [319:0] status,
  input  logic         core_ready,
  output logic         ready,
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

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  logic rst_n_q;
  logic request_sync;
  core_state_t state_q;
  logic request_fell_q;
  logic ready_q;
  logic start_q;
  logic acknowledge_q;
  logic acknowledge_error_q;
  logic [4:0] settle_count_q;
  logic settled;
  logic accept;
  logic refuse;
  logic command_clk;
  logic threshold_clk;
  logic status_clk;

  // registered reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // request from pclk
  lkup_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  // ready flag, registered before it crosses
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready;
    end
  end

  // refuse a request only 31 cycles after a core reset, so that an acknowledge cut off
  // by the reset keeps its error flag while the APB side can still take it
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      settle_count_q <= 5'd0;
    end else if (!settled) begin
      settle_count_q <= settle_count_q + 5'd1;
    end
  end

  assign settled = &settle_count_q;
  assign accept = (state_q == CORE_IDLE) && request_sync && ready_q;
  assign refuse = (state_q == CORE_IDLE) && request_sync && !ready_q && settled;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state_q <= CORE_IDLE;
      request_fell_q <= 1'b0;
      start_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      start_q <= accept;
      case (state_q)
        CORE_IDLE: begin
          request_fell_q <= 1'b0;
          if (accept) begin
            state_q <= CORE_BUSY;
          end else if (refuse) begin
            acknowledge_q <= 1'b1;
            state_q <= CORE_ACK;
          end
        end
        CORE_BUSY: begin
          if (!request_sync) begin
            request_fell_q <= 1'b1;
          end
          if (cmd_done) begin
            if (request_fell_q || !request_sync) begin
              state_q <= CORE_IDLE;
            end else begin
              acknowledge_q <= 1'b1;
              state_q <= CORE_ACK;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // error flag, kept through a core reset
  always_ff @(posedge clk) begin
    if (accept || refuse) begin
      acknowledge_error_q <= refuse;
    end
  end

  // command copy, loaded when the request is first seen
  lkup_clock_gate u_command_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_op <= request_op;
    cmd_inject <= request_inject;
    cmd_key <= request_key;
    cmd_result <= request_result;
    cmd_bank <= request_bank;
    cmd_bucket <= request_bucket;
    cmd_slot <= request_slot;
  end

  // threshold copy, relocation off after reset
  lkup_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(accept | !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n_q) begin
      thr_start <= THRESHOLD_OFF;
      thr_stop <= THRESHOLD_OFF;
    end else begin
      thr_start <= request_thr_start;
      thr_stop <= request_thr_stop;
    end
  end

  // response and snapshot, loaded when the command ends
  lkup_clock_gate u_status_gate (
    .clk(clk),
    .enable(cmd_done),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status <= {mover_active, stash_count, ue_count, ce_count, fill_counts, done_slot_valid, done_result, done_key, done_hit, done_stash_index, done_slot, done_bucket, done_bank, done_stash, done_status};
  end

  assign cmd_start = start_q;
  assign acknowledge = acknowledge_q;
  assign acknowledge_error = acknowledge_error_q;
  assign ready = ready_q;

endmodule
