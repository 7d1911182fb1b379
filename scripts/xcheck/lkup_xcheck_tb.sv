`timescale 1ns/1ps

module lkup_xcheck_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_OFFSET = 1.1;
  localparam real APB_DRIVE_DELAY = 2.0;
  localparam real KEY_DRIVE_DELAY = 0.3;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int READY_TIMEOUT = 400;
  localparam int RESULT_TIMEOUT = 20;
  localparam int PREADY_TIMEOUT = 8;
  localparam int TAIL_CYCLES = 100;
  localparam real WATCHDOG_NS = 2000.0;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [63:0] KEY = {8'h5a, 56'h1234_5678_9abc_de};

  // observed outputs
  localparam int KEY0_READY = 0;
  localparam int KEY1_READY = 1;
  localparam int RES0_VALID = 2;
  localparam int RES1_VALID = 3;
  localparam int RES0_DATA = 4;
  localparam int RES1_DATA = 5;
  localparam int PREADY = 6;
  localparam int PSLVERR = 7;
  localparam int PRDATA = 8;
  localparam int SIGNALS = 9;

  // every input driven from time 0, all state left unknown
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        key0_valid = 1'b0;
  logic [63:0] key0_data = 64'd0;
  logic        key1_valid = 1'b0;
  logic [63:0] key1_data = 64'd0;
  logic        res0_ready = 1'b1;
  logic        res1_ready = 1'b1;
  logic [11:0] paddr = 12'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;

  logic        key0_ready;
  logic        key1_ready;
  logic        res0_valid;
  logic [34:0] res0_data;
  logic        res1_valid;
  logic [34:0] res1_data;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, pclk edges kept apart from clk edges
  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #PCLK_OFFSET;
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  // failure records

  int    failures = 0;
  int    unknown_count [SIGNALS];
  real   first_unknown [SIGNALS];
  string signal_name [SIGNALS];
  int    clk_samples = 0;
  int    pclk_samples = 0;

  task automatic fail(input string message);
    $display("XCHECK FAIL: %s at %0.3f ns", message, $realtime);
    failures++;
  endtask

  task automatic expect_known(input int id, input string name, input logic [63:0] value, input int width);
    string digits;
    if ($isunknown(value)) begin
      digits = $sformatf("%h", value);
      if (unknown_count[id] < 3) begin
        fail($sformatf("%s is unknown (%0d'h%s)", name, width, digits.substr(16 - (width + 3) / 4, 15)));
      end else begin
        failures++;
      end
      if (unknown_count[id] == 0) begin
        first_unknown[id] = $realtime;
        signal_name[id] = name;
      end
      unknown_count[id]++;
    end
  endtask

  task automatic expect_low(input string name, input logic value, input string edge_name);
    if (value !== 1'b0) begin
      fail($sformatf("%s is %b at the first %s", name, value, edge_name));
    end
  endtask

  // samples at every rising edge, as the receiver sees them

  logic checking_core = 1'b0;
  logic checking_apb = 1'b0;
  logic checking_apb_data = 1'b0;

  always @(posedge clk) begin
    if (checking_core) begin
      expect_known(KEY0_READY, "key0_ready", key0_ready, $bits(key0_ready));
      expect_known(KEY1_READY, "key1_ready", key1_ready, $bits(key1_ready));
      expect_known(RES0_VALID, "res0_valid", res0_valid, $bits(res0_valid));
      expect_known(RES1_VALID, "res1_valid", res1_valid, $bits(res1_valid));
      if (res0_valid === 1'b1) begin
        expect_known(RES0_DATA, "res0_data", res0_data, $bits(res0_data));
      end
      if (res1_valid === 1'b1) begin
        expect_known(RES1_DATA, "res1_data", res1_data, $bits(res1_data));
      end
      clk_samples++;
    end
  end

  always @(posedge pclk) begin
    if (checking_apb) begin
      expect_known(PREADY, "pready", pready, $bits(pready));
      pclk_samples++;
    end
    if (checking_apb_data) begin
      expect_known(PSLVERR, "pslverr", pslverr, $bits(pslverr));
      if (psel && penable && !pwrite && pready === 1'b1) begin
        expect_known(PRDATA, "prdata", prdata, $bits(prdata));
      end
    end
  end

  // first edge after each reset falls
  // key ready, result valid and pready are gated by the reset itself, so they must be low here

  initial begin
    @(negedge rst_n);
    @(posedge clk);
    expect_low("key0_ready", key0_ready, "clk edge after rst_n falls");
    expect_low("key1_ready", key1_ready, "clk edge after rst_n falls");
    expect_low("res0_valid", res0_valid, "clk edge after rst_n falls");
    expect_low("res1_valid", res1_valid, "clk edge after rst_n falls");
    checking_core = 1'b1;
  end

  initial begin
    @(negedge presetn);
    @(posedge pclk);
    expect_low("pready", pready, "pclk edge after presetn falls");
    checking_apb = 1'b1;
  end

  // apb read

  task automatic apb_read(input logic [11:0] address);
    int waits;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #APB_DRIVE_DELAY;
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < PREADY_TIMEOUT) begin
      waits++;
      @(posedge pclk);
    end
    if (pready !== 1'b1) begin
      fail($sformatf("read of 0x%03h got no pready in %0d pclk cycles", address, PREADY_TIMEOUT));
    end else begin
      $display("xcheck: read of 0x%03h returned %h after %0d wait states at %0.3f ns", address, prdata, waits, $realtime);
    end
    #APB_DRIVE_DELAY;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // core side: reset, initialisation, one key

  logic lanes_ready = 1'b0;

  task automatic core_sequence();
    int cycles;
    #(CORE_RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    $display("xcheck: rst_n rises at %0.3f ns", $realtime);

    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (key0_ready !== 1'b1 && cycles < READY_TIMEOUT);
    if (key0_ready !== 1'b1) begin
      fail($sformatf("key0_ready did not rise within %0d clk cycles of rst_n rising", READY_TIMEOUT));
      return;
    end
    $display("xcheck: key0_ready rises %0d clk cycles after rst_n at %0.3f ns", cycles, $realtime);
    lanes_ready = 1'b1;

    #KEY_DRIVE_DELAY;
    key0_valid = 1'b1;
    key0_data = KEY;
    @(posedge clk);
    if (key0_ready !== 1'b1) begin
      fail("key0_ready fell before the key was taken");
    end
    #KEY_DRIVE_DELAY;
    key0_valid = 1'b0;
    key0_data = 64'd0;

    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (res0_valid !== 1'b1 && cycles < RESULT_TIMEOUT);
    if (res0_valid !== 1'b1) begin
      fail($sformatf("no result within %0d clk cycles of the key", RESULT_TIMEOUT));
    end else if (res0_data[7:0] !== KEY[63:56]) begin
      fail($sformatf("result context %h, expected %h", res0_data[7:0], KEY[63:56]));
    end else begin
      $display("xcheck: result %h taken %0d clk cycles after the key at %0.3f ns", res0_data, cycles, $realtime);
    end

    repeat (TAIL_CYCLES) @(posedge clk);
  endtask

  // apb side: reset, a read in the first cycle after release, a read once STATUS[0] has had time to rise

  task automatic apb_sequence();
    #(APB_RESET_CYCLES * PCLK_PERIOD);
    presetn = 1'b1;
    checking_apb_data = 1'b1;
    $display("xcheck: presetn rises at %0.3f ns", $realtime);
    apb_read(ADDR_STATUS);

    wait (lanes_ready);
    repeat (3) @(posedge pclk);
    #APB_DRIVE_DELAY;
    apb_read(ADDR_STATUS);
  endtask

  // both resets fall together before the first clock edge and are held for their minimum widths

  initial begin
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("xcheck: rst_n and presetn fall at %0.3f ns", $realtime);

    fork
      core_sequence();
      apb_sequence();
    join

    for (int id = 0; id < SIGNALS; id++) begin
      if (unknown_count[id] > 0) begin
        $display("XCHECK FAIL: %s unknown in %0d samples, first at %0.3f ns", signal_name[id], unknown_count[id], first_unknown[id]);
      end
    end
    if (failures == 0 && clk_samples > 0 && pclk_samples > 0) begin
      $display("XCHECK PASS: no unknown control output in %0d clk and %0d pclk samples", clk_samples, pclk_samples);
      $finish;
    end
    $fatal(1, "XCHECK FAIL: %0d failed samples", failures);
  end

  initial begin
    #WATCHDOG_NS;
    $fatal(1, "XCHECK FAIL: no end after %0.0f ns", WATCHDOG_NS);
  end

endmodule
