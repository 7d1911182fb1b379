package lkup_soft_error;

  // at the next falling clk edge, every ram word at address that reads value gets flip
  int unsigned  requests = 0;
  int unsigned  hits = 0;
  int           bits = 0;
  logic [7:0]   address = 8'h0;
  logic [127:0] value = 128'h0;
  logic [127:0] flip = 128'h0;

endpackage
