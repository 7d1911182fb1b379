module lkup_mover #(
  parameter int STASH_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_start,
  input  logic [2:0]   cmd_op,
  input  logic [55:0]  cmd_key,
  input  logic [25:0]  cmd_result,
  input  logic [3:0]   cmd_bank,
  input  logic [7:0]   cmd_bucket,
  input  logic [1:0]   cmd_slot,
  input  logic [3:0]   cmd_inject,
  input  logic [10:0]  thr_start,
  input  logic [10:0]  thr_stop,
  output logic         cmd_done,
  output logic [2:0]   done_status,
  output logic         done_stash,
  output logic [3:0]   done_bank,
  output logic [7:0]   done_bucket,
  output logic [1:0]   done_slot,
  output logic [3:0]   done_stash_index,
  output logic         done_hit,
  output logic [55:0]  done_key,
  output logic [25:0]  done_result,
  output logic         done_slot_valid,
  output logic         mover_req_valid,
  output logic [3:0]   mover_req_bank,
  output logic [2:0]   mover_req_op,
  output logic [7:0]   mover_req_bucket,
  output logic [55:0]  mover_req_key,
  output logic [1:0]   mover_req_slot,
  output logic [25:0]  mover_req_result,
  output logic [3:0]   mover_req_inject,
  output logic         mover_req_urgent,
  input  logic         mover_grant,
  input  logic         mover_rsp_valid,
  input  logic         mover_rsp_hit,
  input  logic [1:0]   mover_rsp_slot,
  input  logic [25:0]  mover_rsp_result,
  input  logic [55:0]  mover_rsp_key,
  input  logic [3:0]   mover_rsp_valid_slots,
  input  logic         mover_rsp_bad,
  output logic [55:0]  stash_search_key,
  input  logic         stash_search_hit,
  input  logic [3:0]   stash_search_index,
  input  logic [25:0]  stash_search_result,
  output logic [3:0]   stash_read_index,
  input  logic         stash_read_valid,
  input  logic [55:0]  stash_read_key,
  input  logic [25:0]  stash_read_result,
  input  logic         stash_free,
  input  logic [3:0]   stash_free_index,
  input  logic [4:0]   stash_count,
  output logic         stash_write,
  output logic [3:0]   stash_write_index,
  output logic         stash_write_valid,
  output logic [55:0]  stash_write_key,
  output logic [25:0]  stash_write_result,
  input  logic         scrub_valid,
  input  logic [3:0]   scrub_bank,
  input  logic [7:0]   scrub_bucket,
  output logic         scrub_taken,
  output logic [175:0] fill_counts,
  output logic         mover_active
);

  import lkup_pkg::*;

  localparam int PATH_DEPTH = 32;
  localparam logic [15:0] LFSR_SEED = 16'hace1;
  localparam logic [10:0] THRESHOLD_OFF = 11'd1024;

  typedef enum logic [5:0] {
    ST_IDLE,
    ST_BANK,
    ST_CMD_LOAD,
    ST_CMD_HASH,
    ST_CMD_DECODE,
    ST_LOOK_N_DONE,
    ST_LOOK_S_DONE,
    ST_READ_DONE,
    ST_INSERT_WRITTEN,
    ST_DELETE_CLEARED,
    ST_SETTLE,
    ST_STASH_WRITE,
    ST_DISP_START,
    ST_DISP_PICK,
    ST_DISP_CHECK,
    ST_DISP_READ,
    ST_DISP_VICTIM,
    ST_DISP_HASH,
    ST_DISP_ALT,
    ST_DISP_ALT_DONE,
    ST_EXEC_FIRST,
    ST_EXEC_LOOP,
    ST_EXEC_READ,
    ST_EXEC_POP,
    ST_WALK_FAIL,
    ST_FINISH,
    ST_SCRUB,
    ST_RETURN_START,
    ST_RETURN_ENTRY,
    ST_RETURN_HASH,
    ST_RETURN_LOOK_N,
    ST_RETURN_N_DONE,
    ST_RETURN_S_DONE,
    ST_RETURN_WRITTEN,
    ST_RETURN_NEXT,
    ST_RELOC_SELECT,
    ST_RELOC_READ,
    ST_RELOC_READ_DONE,
    ST_RELOC_HASH,
    ST_RELOC_ALT,
    ST_RELOC_COMPARE,
    ST_RELOC_CHECK,
    ST_RELOC_ALT_DONE,
    ST_RELOC_WRITTEN,
    ST_RELOC_CLEARED,
    ST_RELOC_STOP_WAIT,
    ST_RELOC_STOP_CHECK,
    ST_RELOC_NEXT_SLOT,
    ST_RELOC_NEXT_BUCKET
  } state_t;

  typedef enum logic [1:0] {
    FROM_COMMAND,
    FROM_RESPONSE,
    FROM_STASH
  } data_source_t;

  function automatic logic [1:0] lowest_free(input logic [3:0] free_slots);
    if (free_slots[0]) begin
      lowest_free = 2'd0;
    end else if (free_slots[1]) begin
      lowest_free = 2'd1;
    end else if (free_slots[2]) begin
      lowest_free = 2'd2;
    end else begin
      lowest_free = 2'd3;
    end
  endfunction

  function automatic logic [2:0] count_free(input logic [3:0] free_slots);
    count_free = {2'b00, free_slots[0]} + {2'b00, free_slots[1]} + {2'b00, free_slots[2]} + {2'b00, free_slots[3]};
  endfunction

  logic rst_n_q;

  state_t state_q;
  state_t state_d;
  state_t return_q;
  state_t return_d;
  logic issue;

  logic req_valid_q;
  logic [5:0] wait_q;
  logic scrub_taken_q;

  logic payload_load;
  logic payload_clk;
  logic [3:0] req_bank_q;
  logic [3:0] req_bank_d;
  logic [2:0] req_op_q;
  logic [2:0] req_op_d;
  logic [7:0] req_bucket_q;
  logic [7:0] req_bucket_d;
  logic [55:0] req_key_q;
  logic [55:0] data_key;
  logic [1:0] req_slot_q;
  logic [1:0] req_slot_d;
  logic [25:0] req_result_q;
  logic [25:0] data_result;
  logic data_load;
  logic data_clk;
  data_source_t data_source;
  logic [3:0] req_inject_q;
  logic [3:0] req_inject_d;

  logic response_clk;
  logic rsp_hit_q;
  logic [1:0] rsp_slot_q;
  logic [25:0] rsp_result_q;
  logic [55:0] rsp_key_q;
  logic [3:0] rsp_valid_q;
  logic rsp_bad_q;

  logic [10:0] north_loc_q;
  logic [10:0] south_loc_q;
  logic [10:0] north_loc;
  logic [10:0] south_loc;

  logic north_load;
  logic north_clk;
  logic north_hit_q;
  logic [1:0] north_slot_q;
  logic [3:0] north_valid_q;
  logic north_bad_q;

  logic search_load;
  logic search_clk;
  logic search_hit_q;
  logic [3:0] search_index_q;
  logic [25:0] search_result_q;

  logic done_load;
  logic done_clk;
  logic [2:0] done_status_q;
  logic [2:0] done_status_d;
  logic done_stash_q;
  logic done_stash_d;
  logic [3:0] done_bank_q;
  logic [3:0] done_bank_d;
  logic [7:0] done_bucket_q;
  logic [7:0] done_bucket_d;
  logic [1:0] done_slot_q;
  logic [1:0] done_slot_d;
  logic done_hit_q;
  logic done_hit_d;
  logic [25:0] done_result_q;
  logic [25:0] done_result_d;
  logic done_slot_valid_q;
  logic done_slot_valid_d;

  logic [3:0] stash_index_q;
  logic [3:0] stash_index_d;
  logic stash_valid_q;
  logic stash_valid_d;

  logic cmd_pending_q;
  logic stash_retry_q;
  logic stash_retry_d;

  logic lfsr_shift;
  logic lfsr_clk;
  logic [15:0] lfsr_q;
  logic side_q;

  logic path_push;
  logic path_pop;
  logic path_clk;
  logic [13:0] path_q [PATH_DEPTH];
  logic [13:0] path_entry;
  logic [5:0] path_count_q;
  logic [5:0] path_count_d;
  logic [PATH_DEPTH-1:0] path_match;
  logic revisit_q;

  logic fill_up;
  logic fill_down;
  logic [10:0] fill_selected;
  logic [10:0] fill_next;
  logic [BANKS-1:0] fill_clk;
  logic [BANKS-1:0] over_q;
  logic below_start_q;
  logic at_stop_q;
  logic [BANKS-1:0] tried_q;
  logic [BANKS-1:0] tried_d;
  logic [BANKS-1:0] candidates;
  logic [3:0] candidate_next;
  logic held_clk;
  logic [10:0] held_start_q;
  logic [10:0] held_stop_q;
  logic new_thresholds_q;

  logic reloc_load;
  logic reloc_clk;
  logic [3:0] reloc_bank_q;
  logic [3:0] reloc_bank_d;
  logic [7:0] reloc_bucket_q;
  logic [7:0] reloc_bucket_d;
  logic [1:0] reloc_slot_q;
  logic [1:0] reloc_slot_d;
  logic reloc_second_q;
  logic reloc_second_d;
  logic reloc_selected_q;
  logic reloc_selected_d;
  logic reloc_clean_q;
  logic reloc_clean_d;
  logic armed_q;
  logic armed_d;

  logic [3:0] north_free;
  logic [3:0] response_free;
  logic pick_north;
  logic any_free;
  logic [10:0] alt_loc;

  // registered reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // hash of the request key, one cycle behind it
  lkup_hash u_hash (
    .key(req_key_q),
    .north_loc(north_loc),
    .south_loc(south_loc)
  );

  always_ff @(posedge clk) begin
    north_loc_q <= north_loc;
    south_loc_q <= south_loc;
  end

  assign alt_loc = req_bank_q[3] ? north_loc_q : south_loc_q;

  // free slots of the saved north bucket and of the last response
  assign north_free = ~north_valid_q;
  assign response_free = ~rsp_valid_q;
  assign any_free = (|north_free) | (|response_free);
  assign pick_north = count_free(north_free) >= count_free(response_free);

  // walk path compare
  // the walk alternates rows, so the candidate can equal only entries at odd stack positions
  always_comb begin
    path_match = '0;
    for (int entry = 1; entry < PATH_DEPTH; entry += 2) begin
      path_match[entry] = (6'(entry) < path_count_q) && (path_q[entry] == {req_bank_q, req_bucket_q, lfsr_q[1:0]});
    end
  end

  // next bank over the start threshold and not tried, in circular order after the last one chosen
  assign candidates = over_q & ~tried_q;

  always_comb begin
    candidate_next = reloc_bank_q;
    for (int step = BANKS; step >= 1; step--) begin
      if (candidates[4'(int'(reloc_bank_q) + step)]) begin
        candidate_next = 4'(int'(reloc_bank_q) + step);
      end
    end
  end

  // sequencer
  always_comb begin
    state_d = state_q;
    return_d = return_q;
    issue = 1'b0;

    req_bank_d = req_bank_q;
    req_op_d = req_op_q;
    req_bucket_d = req_bucket_q;
    data_load = 1'b0;
    data_source = FROM_RESPONSE;
    req_slot_d = req_slot_q;
    req_inject_d = 4'd0;

    done_status_d = done_status_q;
    done_stash_d = done_stash_q;
    done_bank_d = done_bank_q;
    done_bucket_d = done_bucket_q;
    done_slot_d = done_slot_q;
    done_hit_d = done_hit_q;
    done_result_d = done_result_q;
    done_slot_valid_d = done_slot_valid_q;

    stash_index_d = stash_index_q;
    stash_valid_d = stash_valid_q;
    stash_retry_d = stash_retry_q;

    north_load = 1'b0;
    search_load = 1'b0;
    lfsr_shift = 1'b0;
    path_push = 1'b0;
    path_pop = 1'b0;
    path_count_d = path_count_q;
    fill_up = 1'b0;
    fill_down = 1'b0;

    reloc_bank_d = reloc_bank_q;
    reloc_bucket_d = reloc_bucket_q;
    reloc_slot_d = reloc_slot_q;
    reloc_second_d = reloc_second_q;
    reloc_selected_d = reloc_selected_q;
    reloc_clean_d = reloc_clean_q;
    tried_d = tried_q;
    armed_d = armed_q;

    case (state_q)
      ST_IDLE: begin
        if (cmd_pending_q) begin
          state_d = ST_CMD_LOAD;
        end else if (scrub_valid) begin
          state_d = ST_SCRUB;
        end else if (stash_retry_q) begin
          state_d = ST_RETURN_START;
        end else if (armed_q && reloc_selected_q) begin
          state_d = ST_RELOC_READ;
        end else if (armed_q && (|over_q)) begin
          state_d = ST_RELOC_SELECT;
        end
      end

      ST_BANK: begin
        if (mover_rsp_valid) begin
          state_d = return_q;
        end
      end

      // command
      ST_CMD_LOAD: begin
        data_load = 1'b1;
        data_source = FROM_COMMAND;
        done_status_d = ST_OK;
        done_stash_d = 1'b0;
        done_bank_d = 4'd0;
        done_bucket_d = 8'd0;
        done_slot_d = 2'd0;
        done_hit_d = 1'b0;
        done_result_d = 26'd0;
        done_slot_valid_d = 1'b0;
        stash_index_d = 4'd0;
        state_d = ST_CMD_HASH;
      end

      ST_CMD_HASH: begin
        search_load = 1'b1;
        state_d = ST_CMD_DECODE;
      end

      ST_CMD_DECODE: begin
        case (cmd_op)
          CMD_INSERT, CMD_DELETE, CMD_SEARCH: begin
            req_bank_d = {1'b0, north_loc_q[10:8]};
            req_bucket_d = north_loc_q[7:0];
            req_slot_d = 2'd0;
            req_op_d = OP_LOOKUP;
            issue = 1'b1;
            return_d = ST_LOOK_N_DONE;
          end
          CMD_READ_SLOT: begin
            req_bank_d = cmd_bank;
            req_bucket_d = cmd_bucket;
            req_slot_d = cmd_slot;
            req_op_d = OP_READ_SLOT;
            issue = 1'b1;
            return_d = ST_READ_DONE;
          end
          CMD_STATUS: begin
            state_d = ST_FINISH;
          end
          default: begin
            done_status_d = ST_ERROR;
            state_d = ST_FINISH;
          end
        endcase
      end

      ST_LOOK_N_DONE: begin
        north_load = 1'b1;
        done_result_d = rsp_result_q;
        req_bank_d = {1'b1, south_loc_q[10:8]};
        req_bucket_d = south_loc_q[7:0];
        req_op_d = OP_LOOKUP;
        issue = 1'b1;
        return_d = ST_LOOK_S_DONE;
      end

      ST_LOOK_S_DONE: begin
        state_d = ST_FINISH;
        if (cmd_op == CMD_SEARCH) begin
          if (north_hit_q) begin
            done_status_d = north_bad_q ? ST_ERROR : ST_FOUND;
            done_hit_d = !north_bad_q;
            done_bank_d = {1'b0, north_loc_q[10:8]};
            done_bucket_d = north_loc_q[7:0];
            done_slot_d = north_slot_q;
          end else if (rsp_hit_q) begin
            done_status_d = rsp_bad_q ? ST_ERROR : ST_FOUND;
            done_hit_d = !rsp_bad_q;
            done_bank_d = req_bank_q;
            done_bucket_d = req_bucket_q;
            done_slot_d = rsp_slot_q;
            done_result_d = rsp_result_q;
          end else if (search_hit_q) begin
            done_status_d = ST_FOUND;
            done_hit_d = 1'b1;
            done_stash_d = 1'b1;
            stash_index_d = search_index_q;
            done_result_d = search_result_q;
          end else begin
            done_status_d = ST_NOT_FOUND;
            done_result_d = 26'd0;
          end
        end else begin
          done_result_d = 26'd0;
          if (north_hit_q || rsp_hit_q) begin
            if (north_hit_q) begin
              req_bank_d = {1'b0, north_loc_q[10:8]};
              req_bucket_d = north_loc_q[7:0];
              req_slot_d = north_slot_q;
              done_bank_d = {1'b0, north_loc_q[10:8]};
              done_bucket_d = north_loc_q[7:0];
              done_slot_d = north_slot_q;
            end else begin
              req_slot_d = rsp_slot_q;
              done_bank_d = req_bank_q;
              done_bucket_d = req_bucket_q;
              done_slot_d = rsp_slot_q;
            end
            issue = 1'b1;
            if (cmd_op == CMD_INSERT) begin
              req_op_d = OP_WRITE;
              req_inject_d = cmd_inject;
              done_status_d = ST_UPDATED;
              return_d = ST_FINISH;
            end else begin
              req_op_d = OP_CLEAR;
              done_status_d = ST_FOUND;
              return_d = ST_DELETE_CLEARED;
            end
          end else if (search_hit_q) begin
            done_stash_d = 1'b1;
            stash_index_d = search_index_q;
            stash_valid_d = (cmd_op == CMD_INSERT);
            done_status_d = (cmd_op == CMD_INSERT) ? ST_UPDATED : ST_FOUND;
            state_d = ST_STASH_WRITE;
          end else if (cmd_op == CMD_DELETE) begin
            done_status_d = ST_NOT_FOUND;
          end else if (any_free) begin
            if (pick_north) begin
              req_bank_d = {1'b0, north_loc_q[10:8]};
              req_bucket_d = north_loc_q[7:0];
              req_slot_d = lowest_free(north_free);
            end else begin
              req_slot_d = lowest_free(response_free);
            end
            req_op_d = OP_WRITE;
            req_inject_d = cmd_inject;
            issue = 1'b1;
            return_d = ST_INSERT_WRITTEN;
            done_status_d = ST_INSERTED;
          end else begin
            state_d = ST_DISP_START;
          end
        end
      end

      ST_READ_DONE: begin
        done_status_d = rsp_bad_q ? ST_ERROR : ST_OK;
        done_bank_d = cmd_bank;
        done_bucket_d = cmd_bucket;
        done_slot_d = cmd_slot;
        done_result_d = rsp_result_q;
        done_slot_valid_d = rsp_valid_q[cmd_slot];
        state_d = ST_FINISH;
      end

      ST_INSERT_WRITTEN: begin
        fill_up = 1'b1;
        done_bank_d = req_bank_q;
        done_bucket_d = req_bucket_q;
        done_slot_d = req_slot_q;
        state_d = ST_SETTLE;
      end

      ST_DELETE_CLEARED: begin
        fill_down = 1'b1;
        state_d = ST_SETTLE;
      end

      // lets the threshold compares see the new count before the snapshot
      ST_SETTLE: begin
        state_d = ST_FINISH;
      end

      ST_STASH_WRITE: begin
        state_d = ST_FINISH;
      end

      // displacement walk
      ST_DISP_START: begin
        if (side_q) begin
          req_bank_d = {1'b1, south_loc_q[10:8]};
          req_bucket_d = south_loc_q[7:0];
        end else begin
          req_bank_d = {1'b0, north_loc_q[10:8]};
          req_bucket_d = north_loc_q[7:0];
        end
        path_count_d = 6'd0;
        state_d = ST_DISP_PICK;
      end

      ST_DISP_PICK: begin
        lfsr_shift = 1'b1;
        state_d = ST_DISP_CHECK;
      end

      ST_DISP_CHECK: begin
        req_slot_d = lfsr_q[1:0];
        state_d = ST_DISP_READ;
      end

      ST_DISP_READ: begin
        if (revisit_q) begin
          state_d = ST_WALK_FAIL;
        end else begin
          req_op_d = OP_READ_SLOT;
          issue = 1'b1;
          return_d = ST_DISP_VICTIM;
        end
      end

      ST_DISP_VICTIM: begin
        if (rsp_bad_q) begin
          state_d = ST_WALK_FAIL;
        end else begin
          path_push = 1'b1;
          path_count_d = path_count_q + 6'd1;
          data_load = 1'b1;
          data_source = FROM_RESPONSE;
          state_d = ST_DISP_HASH;
        end
      end

      ST_DISP_HASH: begin
        state_d = ST_DISP_ALT;
      end

      ST_DISP_ALT: begin
        req_bank_d = {~req_bank_q[3], alt_loc[10:8]};
        req_bucket_d = alt_loc[7:0];
        req_slot_d = 2'd0;
        req_op_d = OP_LOOKUP;
        issue = 1'b1;
        return_d = ST_DISP_ALT_DONE;
      end

      ST_DISP_ALT_DONE: begin
        if (|response_free) begin
          req_slot_d = lowest_free(response_free);
          req_op_d = OP_WRITE;
          issue = 1'b1;
          return_d = ST_EXEC_FIRST;
        end else if (path_count_q == 6'(PATH_DEPTH)) begin
          state_d = ST_WALK_FAIL;
        end else begin
          state_d = ST_DISP_PICK;
        end
      end

      // backward execution of the walk
      ST_EXEC_FIRST: begin
        fill_up = 1'b1;
        state_d = ST_EXEC_LOOP;
      end

      ST_EXEC_LOOP: begin
        issue = 1'b1;
        if (path_count_q > 6'd1) begin
          {req_bank_d, req_bucket_d, req_slot_d} = path_q[1];
          req_op_d = OP_READ_SLOT;
          return_d = ST_EXEC_READ;
        end else begin
          {req_bank_d, req_bucket_d, req_slot_d} = path_q[0];
          data_load = 1'b1;
          data_source = FROM_COMMAND;
          req_inject_d = cmd_inject;
          req_op_d = OP_WRITE;
          return_d = ST_FINISH;
          {done_bank_d, done_bucket_d, done_slot_d} = path_q[0];
          done_status_d = ST_INSERTED;
        end
      end

      ST_EXEC_READ: begin
        {req_bank_d, req_bucket_d, req_slot_d} = path_q[0];
        data_load = 1'b1;
        data_source = FROM_RESPONSE;
        req_op_d = OP_WRITE;
        issue = 1'b1;
        return_d = ST_EXEC_POP;
      end

      ST_EXEC_POP: begin
        path_pop = 1'b1;
        path_count_d = path_count_q - 6'd1;
        state_d = ST_EXEC_LOOP;
      end

      ST_WALK_FAIL: begin
        if (stash_free) begin
          done_status_d = ST_STASHED;
          done_stash_d = 1'b1;
          stash_index_d = stash_free_index;
          stash_valid_d = 1'b1;
          state_d = ST_STASH_WRITE;
        end else begin
          done_status_d = ST_FULL;
          state_d = ST_FINISH;
        end
      end

      ST_FINISH: begin
        armed_d = 1'b1;

        // only a table write or new thresholds can make an entry movable
        if (cmd_op == CMD_INSERT || cmd_op == CMD_DELETE || new_thresholds_q) begin
          tried_d = '0;
          reloc_clean_d = 1'b0;
        end

        if (cmd_op == CMD_DELETE && done_status_q == ST_FOUND && stash_count != 5'd0) begin
          stash_retry_d = 1'b1;
        end
        state_d = ST_IDLE;
      end

      // scrub of the pending address
      ST_SCRUB: begin
        req_bank_d = scrub_bank;
        req_bucket_d = scrub_bucket;
        req_op_d = OP_SCRUB;
        issue = 1'b1;
        return_d = ST_IDLE;
      end

      // stash return, one pass over every entry
      ST_RETURN_START: begin
        stash_index_d = 4'd0;
        stash_valid_d = 1'b0;
        state_d = ST_RETURN_ENTRY;
      end

      ST_RETURN_ENTRY: begin
        if (stash_read_valid) begin
          data_load = 1'b1;
          data_source = FROM_STASH;
          state_d = ST_RETURN_HASH;
        end else begin
          state_d = ST_RETURN_NEXT;
        end
      end

      ST_RETURN_HASH: begin
        state_d = ST_RETURN_LOOK_N;
      end

      ST_RETURN_LOOK_N: begin
        req_bank_d = {1'b0, north_loc_q[10:8]};
        req_bucket_d = north_loc_q[7:0];
        req_slot_d = 2'd0;
        req_op_d = OP_LOOKUP;
        issue = 1'b1;
        return_d = ST_RETURN_N_DONE;
      end

      ST_RETURN_N_DONE: begin
        north_load = 1'b1;
        req_bank_d = {1'b1, south_loc_q[10:8]};
        req_bucket_d = south_loc_q[7:0];
        req_op_d = OP_LOOKUP;
        issue = 1'b1;
        return_d = ST_RETURN_S_DONE;
      end

      ST_RETURN_S_DONE: begin
        if (any_free) begin
          if (pick_north) begin
            req_bank_d = {1'b0, north_loc_q[10:8]};
            req_bucket_d = north_loc_q[7:0];
            req_slot_d = lowest_free(north_free);
          end else begin
            req_slot_d = lowest_free(response_free);
          end
          req_op_d = OP_WRITE;
          issue = 1'b1;
          return_d = ST_RETURN_WRITTEN;
        end else begin
          state_d = ST_RETURN_NEXT;
        end
      end

      ST_RETURN_WRITTEN: begin
        fill_up = 1'b1;

        // the returned entry can be movable
        tried_d = '0;
        reloc_clean_d = 1'b0;

        state_d = ST_RETURN_NEXT;
      end

      ST_RETURN_NEXT: begin
        if (stash_index_q == 4'(STASH_DEPTH - 1)) begin
          stash_retry_d = 1'b0;
          state_d = ST_IDLE;
        end else begin
          stash_index_d = stash_index_q + 4'd1;
          state_d = ST_RETURN_ENTRY;
        end
      end

      // relocation, one slot an operation
      ST_RELOC_SELECT: begin
        if (|candidates) begin
          reloc_bank_d = candidate_next;
          reloc_bucket_d = 8'd0;
          reloc_slot_d = 2'd0;
          reloc_second_d = 1'b0;
          reloc_selected_d = 1'b1;
          reloc_clean_d = 1'b1;
        end else begin
          armed_d = 1'b0;
        end
        state_d = ST_IDLE;
      end

      ST_RELOC_READ: begin
        req_bank_d = reloc_bank_q;
        req_bucket_d = reloc_bucket_q;
        req_slot_d = reloc_slot_q;
        req_op_d = OP_READ_SLOT;
        issue = 1'b1;
        return_d = ST_RELOC_READ_DONE;
      end

      ST_RELOC_READ_DONE: begin
        if (!reloc_second_q && reloc_slot_q == 2'd0 && rsp_valid_q != 4'b1111) begin
          state_d = ST_RELOC_NEXT_BUCKET;
        end else if (!rsp_valid_q[reloc_slot_q] || rsp_bad_q) begin
          state_d = ST_RELOC_NEXT_SLOT;
        end else begin
          data_load = 1'b1;
          data_source = FROM_RESPONSE;
          state_d = ST_RELOC_HASH;
        end
      end

      ST_RELOC_HASH: begin
        state_d = ST_RELOC_ALT;
      end

      ST_RELOC_ALT: begin
        req_bank_d = {~req_bank_q[3], alt_loc[10:8]};
        req_bucket_d = alt_loc[7:0];
        req_slot_d = 2'd0;
        state_d = ST_RELOC_COMPARE;
      end

      ST_RELOC_COMPARE: begin
        state_d = ST_RELOC_CHECK;
      end

      ST_RELOC_CHECK: begin
        if (below_start_q) begin
          req_op_d = OP_LOOKUP;
          issue = 1'b1;
          return_d = ST_RELOC_ALT_DONE;
        end else begin
          state_d = ST_RELOC_NEXT_SLOT;
        end
      end

      ST_RELOC_ALT_DONE: begin
        if (|response_free) begin
          req_slot_d = lowest_free(response_free);
          req_op_d = OP_WRITE;
          issue = 1'b1;
          return_d = ST_RELOC_WRITTEN;
        end else begin
          state_d = ST_RELOC_NEXT_SLOT;
        end
      end

      ST_RELOC_WRITTEN: begin
        fill_up = 1'b1;
        req_bank_d = reloc_bank_q;
        req_bucket_d = reloc_bucket_q;
        req_slot_d = reloc_slot_q;
        req_op_d = OP_CLEAR;
        issue = 1'b1;
        return_d = ST_RELOC_CLEARED;
      end

      ST_RELOC_CLEARED: begin
        fill_down = 1'b1;
        reloc_clean_d = 1'b0;
        tried_d = '0;
        state_d = ST_RELOC_STOP_WAIT;
      end

      ST_RELOC_STOP_WAIT: begin
        state_d = ST_RELOC_STOP_CHECK;
      end

      ST_RELOC_STOP_CHECK: begin
        if (at_stop_q) begin
          reloc_selected_d = 1'b0;
          state_d = ST_IDLE;
        end else begin
          state_d = ST_RELOC_NEXT_SLOT;
        end
      end

      ST_RELOC_NEXT_SLOT, ST_RELOC_NEXT_BUCKET: begin
        state_d = ST_IDLE;
        if (state_q == ST_RELOC_NEXT_SLOT && reloc_slot_q != 2'd3) begin
          reloc_slot_d = reloc_slot_q + 2'd1;
        end else begin
          reloc_slot_d = 2'd0;
          reloc_bucket_d = reloc_bucket_q + 8'd1;
          if (reloc_bucket_q == 8'hff) begin
            if (!reloc_second_q) begin
              reloc_second_d = 1'b1;
            end else begin
              reloc_selected_d = 1'b0;
              if (reloc_clean_q) begin
                tried_d[reloc_bank_q] = 1'b1;
              end
            end
          end
        end
      end

      default: begin
        state_d = ST_IDLE;
      end
    endcase

    if (issue) begin
      state_d = ST_BANK;
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state_q <= ST_IDLE;
      cmd_pending_q <= 1'b0;
      stash_retry_q <= 1'b0;
      side_q <= 1'b0;
      reloc_selected_q <= 1'b0;
      armed_q <= 1'b1;
      tried_q <= '0;
    end else begin
      state_q <= state_d;
      cmd_pending_q <= cmd_start | (cmd_pending_q & (state_q != ST_CMD_LOAD));
      stash_retry_q <= stash_retry_d;
      if (state_q == ST_DISP_START) begin
        side_q <= ~side_q;
      end
      reloc_selected_q <= reloc_selected_d;
      armed_q <= armed_d;
      tried_q <= tried_d;
    end
  end

  // working registers without reset, always written before use
  always_ff @(posedge clk) begin
    return_q <= return_d;
    stash_index_q <= stash_index_d;
    stash_valid_q <= stash_valid_d;
    path_count_q <= path_count_d;
    revisit_q <= |path_match;
    reloc_clean_q <= reloc_clean_d;
  end

  // bank request handshake
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      req_valid_q <= 1'b0;
      wait_q <= 6'd0;
      scrub_taken_q <= 1'b0;
    end else begin
      scrub_taken_q <= req_valid_q && mover_grant && (req_op_q == OP_SCRUB);
      if (issue) begin
        req_valid_q <= 1'b1;
      end else if (mover_grant) begin
        req_valid_q <= 1'b0;
      end
      if (!req_valid_q || mover_grant) begin
        wait_q <= 6'd0;
      end else if (!wait_q[5]) begin
        wait_q <= wait_q + 6'd1;
      end
    end
  end

  // request payload
  assign payload_load = (state_q != ST_BANK) && (state_q != ST_IDLE);

  lkup_clock_gate u_payload_gate (
    .clk(clk),
    .enable(payload_load),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    req_bank_q <= req_bank_d;
    req_op_q <= req_op_d;
    req_bucket_q <= req_bucket_d;
    req_slot_q <= req_slot_d;
    req_inject_q <= req_inject_d;
  end

  // request key and result
  always_comb begin
    case (data_source)
      FROM_COMMAND: begin
        data_key = cmd_key;
        data_result = cmd_result;
      end
      FROM_STASH: begin
        data_key = stash_read_key;
        data_result = stash_read_result;
      end
      default: begin
        data_key = rsp_key_q;
        data_result = rsp_result_q;
      end
    endcase
  end

  lkup_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_key_q <= data_key;
    req_result_q <= data_result;
  end

  // bank response
  lkup_clock_gate u_response_gate (
    .clk(clk),
    .enable(mover_rsp_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_hit_q <= mover_rsp_hit;
    rsp_slot_q <= mover_rsp_slot;
    rsp_result_q <= mover_rsp_result;
    rsp_key_q <= mover_rsp_key;
    rsp_valid_q <= mover_rsp_valid_slots;
    rsp_bad_q <= mover_rsp_bad;
  end

  // north lookup outcome
  lkup_clock_gate u_north_gate (
    .clk(clk),
    .enable(north_load),
    .test_enable(scan_en),
    .gated_clk(north_clk)
  );

  always_ff @(posedge north_clk) begin
    north_hit_q <= rsp_hit_q;
    north_slot_q <= rsp_slot_q;
    north_valid_q <= rsp_valid_q;
    north_bad_q <= rsp_bad_q;
  end

  // stash search outcome
  lkup_clock_gate u_search_gate (
    .clk(clk),
    .enable(search_load),
    .test_enable(scan_en),
    .gated_clk(search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_hit_q <= stash_search_hit;
    search_index_q <= stash_search_index;
    search_result_q <= stash_search_result;
  end

  // command outcome
  assign done_load = (state_q != ST_BANK) && (state_q != ST_IDLE);

  lkup_clock_gate u_done_gate (
    .clk(clk),
    .enable(done_load),
    .test_enable(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_status_q <= done_status_d;
    done_stash_q <= done_stash_d;
    done_bank_q <= done_bank_d;
    done_bucket_q <= done_bucket_d;
    done_slot_q <= done_slot_d;
    done_hit_q <= done_hit_d;
    done_result_q <= done_result_d;
    done_slot_valid_q <= done_slot_valid_d;
  end

  // victim choice
  lkup_clock_gate u_lfsr_gate (
    .clk(clk),
    .enable(lfsr_shift | !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(lfsr_clk)
  );

  always_ff @(posedge lfsr_clk) begin
    if (!rst_n_q) begin
      lfsr_q <= LFSR_SEED;
    end else begin
      lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
    end
  end

  // walk path, a stack of bank, bucket and slot
  assign path_entry = {req_bank_q, req_bucket_q, req_slot_q};

  lkup_clock_gate u_path_gate (
    .clk(clk),
    .enable(path_push | path_pop),
    .test_enable(scan_en),
    .gated_clk(path_clk)
  );

  always_ff @(posedge path_clk) begin
    if (path_push) begin
      path_q[0] <= path_entry;
      for (int entry = 1; entry < PATH_DEPTH; entry++) begin
        path_q[entry] <= path_q[entry-1];
      end
    end else begin
      for (int entry = 0; entry < PATH_DEPTH - 1; entry++) begin
        path_q[entry] <= path_q[entry+1];
      end
    end
  end

  // fill counters
  assign fill_selected = fill_counts[11*req_bank_q +: 11];
  assign fill_next = fill_up ? fill_selected + 11'd1 : fill_selected - 11'd1;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fill
    logic [10:0] count_q;

    lkup_clock_gate u_fill_gate (
      .clk(clk),
      .enable(((fill_up | fill_down) && req_bank_q == 4'(bank)) | !rst_n_q),
      .test_enable(scan_en),
      .gated_clk(fill_clk[bank])
    );

    always_ff @(posedge fill_clk[bank]) begin
      if (!rst_n_q) begin
        count_q <= 11'd0;
      end else begin
        count_q <= fill_next;
      end
    end

    always_ff @(posedge clk) begin
      over_q[bank] <= count_q > thr_start;
    end

    assign fill_counts[11*bank +: 11] = count_q;
  end

  // threshold compares for the selected bank
  always_ff @(posedge clk) begin
    below_start_q <= fill_selected < thr_start;
    at_stop_q <= fill_selected <= thr_stop;
  end

  // thresholds of the last command, compared as the next one loads
  lkup_clock_gate u_held_gate (
    .clk(clk),
    .enable((state_q == ST_CMD_LOAD) | !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n_q) begin
      held_start_q <= THRESHOLD_OFF;
      held_stop_q <= THRESHOLD_OFF;
      new_thresholds_q <= 1'b0;
    end else begin
      held_start_q <= thr_start;
      held_stop_q <= thr_stop;
      new_thresholds_q <= (thr_start != held_start_q) || (thr_stop != held_stop_q);
    end
  end

  // relocation scan position
  assign reloc_load = !rst_n_q || (state_q == ST_RELOC_SELECT) || (state_q == ST_RELOC_NEXT_SLOT) ||
      (state_q == ST_RELOC_NEXT_BUCKET);

  lkup_clock_gate u_reloc_gate (
    .clk(clk),
    .enable(reloc_load),
    .test_enable(scan_en),
    .gated_clk(reloc_clk)
  );

  // the first choice after reset starts at bank 0
  always_ff @(posedge reloc_clk) begin
    if (!rst_n_q) begin
      reloc_bank_q <= 4'(BANKS - 1);
    end else begin
      reloc_bank_q <= reloc_bank_d;
    end
  end

  always_ff @(posedge reloc_clk) begin
    reloc_bucket_q <= reloc_bucket_d;
    reloc_slot_q <= reloc_slot_d;
    reloc_second_q <= reloc_second_d;
  end

  // outputs
  assign cmd_done = (state_q == ST_FINISH);
  assign done_status = done_status_q;
  assign done_stash = done_stash_q;
  assign done_bank = done_bank_q;
  assign done_bucket = done_bucket_q;
  assign done_slot = done_slot_q;
  assign done_stash_index = stash_index_q;
  assign done_hit = done_hit_q;
  assign done_key = (cmd_op == CMD_READ_SLOT) ? rsp_key_q : cmd_key;
  assign done_result = done_result_q;
  assign done_slot_valid = done_slot_valid_q;

  assign mover_req_valid = req_valid_q;
  assign mover_req_bank = req_bank_q;
  assign mover_req_op = req_op_q;
  assign mover_req_bucket = req_bucket_q;
  assign mover_req_key = req_key_q;
  assign mover_req_slot = req_slot_q;
  assign mover_req_result = req_result_q;
  assign mover_req_inject = req_inject_q;
  assign mover_req_urgent = wait_q[5];

  assign stash_search_key = req_key_q;
  assign stash_read_index = stash_index_q;
  assign stash_write = (state_q == ST_STASH_WRITE) || (state_q == ST_RETURN_WRITTEN);
  assign stash_write_index = stash_index_q;
  assign stash_write_valid = stash_valid_q;
  assign stash_write_key = cmd_key;
  assign stash_write_result = cmd_result;

  assign scrub_taken = scrub_taken_q;

  // a command's end arms relocation, so its snapshot already counts as armed
  assign mover_active = (armed_q | cmd_done) & (|over_q);

endmodule
