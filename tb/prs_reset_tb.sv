// Four-state reset check: no control output of prs is unknown after reset
`timescale 1ns/1ps

module prs_reset_tb;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic trst_n = 1'b0;

  // inputs, all at rest
  logic         in_valid = 1'b0;
  logic         in_sop = 1'b0;
  logic [511:0] in_data = '0;
  logic [3:0]   in_port = '0;
  logic [13:0]  in_len = '0;
  logic         out_ready = 1'b1;
  logic         cfg_awvalid = 1'b0;
  logic [15:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bready = 1'b1;
  logic         cfg_arvalid = 1'b0;
  logic [15:0]  cfg_araddr = '0;
  logic         cfg_rready = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  // outputs
  wire          in_ready;
  wire          out_valid;
  wire  [511:0] out_data;
  wire  [31:0]  out_mask;
  wire  [3:0]   out_error;
  wire          cfg_awready;
  wire          cfg_wready;
  wire          cfg_bvalid;
  wire  [1:0]   cfg_bresp;
  wire          cfg_arready;
  wire          cfg_rvalid;
  wire  [31:0]  cfg_rdata;
  wire  [1:0]   cfg_rresp;
  wire          tdo;
  wire  [7:0]   scan_out;

  prs dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .tck         (tck),
    .trst_n      (trst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_sop      (in_sop),
    .in_data     (in_data),
    .in_port     (in_port),
    .in_len      (in_len),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_mask    (out_mask),
    .out_error   (out_error),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clk_cfg toggles with every rising edge of clk_core, so the rising edges align
  initial begin
    forever begin
      #0.556;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #0.555;
      clk_core = 1'b0;
    end
  end

  // +short_reset: the shortest resets that the chip may give, from
  // power-up, with the test access port held in reset and tck stopped
  bit short_reset = $test$plusargs("short_reset");

  initial begin
    #3.337;
    if (short_reset) begin
      wait (!short_reset);
    end
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // Every control output, by name
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(in_ready)) names = {names, " in_ready"};
    if ($isunknown(out_valid)) names = {names, " out_valid"};
    if ($isunknown(out_error)) names = {names, " out_error"};
    if ($isunknown(out_mask)) names = {names, " out_mask"};
    if ($isunknown(cfg_awready)) names = {names, " cfg_awready"};
    if ($isunknown(cfg_wready)) names = {names, " cfg_wready"};
    if ($isunknown(cfg_arready)) names = {names, " cfg_arready"};
    if ($isunknown(cfg_bvalid)) names = {names, " cfg_bvalid"};
    if ($isunknown(cfg_rvalid)) names = {names, " cfg_rvalid"};
    if ($isunknown(cfg_bresp)) names = {names, " cfg_bresp"};
    if ($isunknown(cfg_rresp)) names = {names, " cfg_rresp"};
    if ($isunknown(tdo)) names = {names, " tdo"};
    // scan_out is left out: once the chains are stitched it shows the last
    // flop of each chain, which is data and not reset.
    return names;
  endfunction

  // Resets are held for three tck periods, so that every domain sees several
  // edges, and released together after a falling clk_core edge.
  localparam int RESET_CYCLES = 60;
  localparam int CHECK_CYCLES = 200;

  // A short run checks past the length of a memory BIST run, because a
  // run that starts by itself holds in_ready low for about 1,300 cycles.
  localparam int SHORT_CHECK_CYCLES = 1600;

  int    failures = 0;
  int    ready_failures = 0;
  int    check_cycles = CHECK_CYCLES;
  string names;

  initial begin
    if (short_reset) begin
      // trst_n comes up unknown and low a picosecond later. The simulator
      // resets the TAP on that falling edge, as the low level does in
      // silicon, while tck stays stopped.
      trst_n = 1'bx;
      #0.001;
      trst_n = 1'b0;

      // one clk_core edge and one clk_cfg edge with the reset low
      check_cycles = SHORT_CHECK_CYCLES;
      @(negedge clk_core);
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
    end
    else begin
      repeat (RESET_CYCLES) @(negedge clk_core);
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      trst_n = 1'b1;
    end

    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk_core);
      names = unknown_outputs();
      if (names != "") begin
        failures++;
        if (failures <= 10) begin
          $display("cycle %0d after reset: unknown%s", cycle, names);
        end
      end

      // idle input, no pause and no BIST request, so nothing may hold the input
      if (short_reset && in_ready !== 1'b1) begin
        ready_failures++;
        if (ready_failures <= 10) begin
          $display("cycle %0d after reset: in_ready is %b", cycle, in_ready);
        end
      end
    end

    if (ready_failures > 0) begin
      $error("RESET FAIL: in_ready not high in %0d of %0d cycles after a one-cycle reset", ready_failures,
             check_cycles);
    end
    if (failures > 0) begin
      $error("RESET FAIL: control outputs unknown in %0d of %0d cycles after reset", failures, check_cycles);
    end
    else if (ready_failures == 0) begin
      $display("RESET PASS: no control output unknown in %0d cycles after %s", check_cycles,
               short_reset ? "one-cycle resets" : "reset");
    end
    $finish;
  end

endmodule
