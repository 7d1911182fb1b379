package lkup_pkg;

  localparam int KEY_BITS = 56;
  localparam int RESULT_BITS = 26;
  localparam int CONTEXT_BITS = 8;
  localparam int LOC_BITS = 11;
  localparam int BUCKET_BITS = 8;
  localparam int BANKS = 16;

  // tile request ops
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_READ_SLOT = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_SCRUB = 3'd4;

  // apb command ops
  localparam logic [2:0] CMD_INSERT = 3'd0;
  localparam logic [2:0] CMD_DELETE = 3'd1;
  localparam logic [2:0] CMD_SEARCH = 3'd2;
  localparam logic [2:0] CMD_READ_SLOT = 3'd3;
  localparam logic [2:0] CMD_STATUS = 3'd4;

  // command status codes
  localparam logic [2:0] ST_INSERTED = 3'd0;
  localparam logic [2:0] ST_UPDATED = 3'd1;
  localparam logic [2:0] ST_STASHED = 3'd2;
  localparam logic [2:0] ST_FULL = 3'd3;
  localparam logic [2:0] ST_FOUND = 3'd4;
  localparam logic [2:0] ST_NOT_FOUND = 3'd5;
  localparam logic [2:0] ST_OK = 3'd6;
  localparam logic [2:0] ST_ERROR = 3'd7;

  // h3 hash matrices, location bit j uses bits [56*j +: 56]
  localparam logic [615:0] NORTH_MASKS = {
    56'hf01d5454f0af2d, 56'hafb909b50fced0, 56'hb8696635ca84b9, 56'h48b6471d4791f6,
    56'h1379af2eafc525, 56'hf2dd6cf8d18d6b, 56'h64e5cce6d80ba8, 56'h4ac879f1236834,
    56'h28da45136c67bc, 56'h7cf1fe189f50de, 56'h19419760c76ab5
  };
  localparam logic [615:0] SOUTH_MASKS = {
    56'ha67201a721bd70, 56'h855f7e16091fdb, 56'h465a0636b8f0cd, 56'h35f1ee6c92dbbd,
    56'h0990bc7a4da884, 56'h016d458e187b09, 56'h53605a6c234839, 56'h05cd64d7cbf30d,
    56'h2ae87f72044b71, 56'hf84c3f267cf4e3, 56'he5cf3ddb0f6b83
  };

endpackage
