module lkup_matcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  busy,
  input  logic [3:0]   window_valid,
  input  logic [63:0]  window_banks,
  input  logic [31:0]  window_entry,
  input  logic [2:0]   window_link,
  output logic [3:0]   remove,
  output logic         grant_one,
  output logic         grant_two,
  output logic         core_ready,
  input  logic         mover_req_valid,
  input  logic [3:0]   mover_req_bank,
  input  logic [2:0]   mover_req_op,
  input  logic [7:0]   mover_req_bucket,
  input  logic [55:0]  mover_req_key,
  input  logic [1:0]   mover_req_slot,
  input  logic [25:0]  mover_req_result,
  input  logic [3:0]   mover_req_inject,
  input  logic         mover_req_urgent,
  output logic         mover_grant,
  output logic         slot0_valid,
  output logic [7:0]   slot0_entry,
  output logic         slot1_valid,
  output logic         slot1_shared,
  output logic [7:0]   slot1_entry,
  output logic         mover_valid,
  output logic [3:0]   mover_bank,
  output logic [2:0]   mover_op,
  output logic [7:0]   mover_bucket,
  output logic [55:0]  mover_key,
  output logic [1:0]   mover_slot,
  output logic [25:0]  mover_result,
  output logic [3:0]   mover_inject
);

  logic reset_q;
  logic ready_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // register terms, settled before the busy flags arrive

  logic [15:0] banks [4];
  logic [15:0] mover_onehot;
  logic        mover_live;
  logic        mover_urgent;
  logic [3:0]  mover_overlap;
  logic        conflict [4][4];

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      banks[position] = window_banks[16 * position +: 16];
    end
  end

  assign mover_onehot = 16'd1 << mover_req_bank;
  assign mover_live = mover_req_valid && reset_q && ready_q;
  assign mover_urgent = mover_live && mover_req_urgent;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      mover_overlap[position] = |(banks[position] & mover_onehot);
      for (int later = 0; later < 4; later++) begin
        conflict[position][later] = |(banks[position] & banks[later]);
      end
    end
  end

  // banks free of busy flags and of an urgent mover

  logic [3:0] open_entry;
  logic [3:0] free;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      open_entry[position] = window_valid[position] && !(mover_urgent && mover_overlap[position]);
      free[position] = open_entry[position] && !(|(banks[position] & busy));
    end
  end

  // slot 0 takes the oldest free entry

  logic [3:0] first;

  assign first[0] = free[0];
  assign first[1] = free[1] && !free[0];
  assign first[2] = free[2] && !free[1] && !free[0];
  assign first[3] = free[3] && !free[2] && !free[1] && !free[0];

  // slot 1 takes the repeated key right behind slot 0, else the oldest later entry on other banks

  logic       share;
  logic [3:0] eligible [4];
  logic [3:0] second_own;
  logic [3:0] second;

  assign share = |(first[2:0] & window_link);

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      for (int later = 0; later < 4; later++) begin
        eligible[position][later] = free[later] && !conflict[position][later];
      end
    end
  end

  assign second_own[0] = 1'b0;
  assign second_own[1] = !share && first[0] && eligible[0][1];
  assign second_own[2] = !share && ((first[0] && eligible[0][2] && !eligible[0][1])
                                 || (first[1] && eligible[1][2]));
  assign second_own[3] = !share && ((first[0] && eligible[0][3] && !eligible[0][2] && !eligible[0][1])
                                 || (first[1] && eligible[1][3] && !eligible[1][2])
                                 || (first[2] && eligible[2][3]));

  assign second = second_own | (share ? {first[2:0], 1'b0} : 4'd0);

  assign remove = first | second;

  // grants credited to the ready rule, only while no busy flag is up, which keeps busy off
  // the ready path
  logic       idle_banks;
  logic [3:0] open_first;
  logic       open_pair;

  assign idle_banks = busy == 16'd0;

  assign open_first[0] = open_entry[0];
  assign open_first[1] = open_entry[1] && !open_entry[0];
  assign open_first[2] = open_entry[2] && !open_entry[1] && !open_entry[0];
  assign open_first[3] = open_entry[3] && !open_entry[2] && !open_entry[1] && !open_entry[0];

  always_comb begin
    open_pair = 1'b0;
    for (int position = 0; position < 3; position++) begin
      if (open_first[position] && window_link[position]) begin
        open_pair = 1'b1;
      end
      for (int later = position + 1; later < 4; later++) begin
        if (open_first[position] && open_entry[later] && !conflict[position][later]) begin
          open_pair = 1'b1;
        end
      end
    end
  end

  assign grant_one = idle_banks && (|open_entry);
  assign grant_two = idle_banks && open_pair;

  // mover takes a bank left over, or goes first once urgent

  logic mover_taken;

  assign mover_taken = |((first | second_own) & mover_overlap);
  assign mover_grant = mover_live && !(|(busy & mover_onehot)) && (mover_urgent || !mover_taken);

  // grant register

  logic [7:0] first_entry;
  logic [7:0] second_entry;

  always_comb begin
    first_entry = 8'd0;
    second_entry = 8'd0;
    for (int position = 0; position < 4; position++) begin
      if (first[position]) begin
        first_entry = first_entry | window_entry[8 * position +: 8];
      end
      if (second[position]) begin
        second_entry = second_entry | window_entry[8 * position +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      mover_valid <= 1'b0;
    end else begin
      slot0_valid <= |first;
      slot1_valid <= |second;
      mover_valid <= mover_grant;
    end
  end

  always_ff @(posedge clk) begin
    slot0_entry <= first_entry;
    slot1_entry <= second_entry;
    slot1_shared <= share;
  end

  // the mover holds its request until granted, so loading on every request is safe
  logic mover_clk;

  lkup_clock_gate u_mover_gate (
    .clk(clk),
    .enable(mover_req_valid),
    .test_enable(scan_en),
    .gated_clk(mover_clk)
  );

  always_ff @(posedge mover_clk) begin
    mover_bank <= mover_req_bank;
    mover_op <= mover_req_op;
    mover_bucket <= mover_req_bucket;
    mover_key <= mover_req_key;
    mover_slot <= mover_req_slot;
    mover_result <= mover_req_result;
    mover_inject <= mover_req_inject;
  end

  // initialisation ends when every busy flag has fallen once

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ready_q <= 1'b0;
    end else if (busy == 16'd0) begin
      ready_q <= 1'b1;
    end
  end

  assign core_ready = ready_q;

endmodule
