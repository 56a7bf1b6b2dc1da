// Self-checking top-level testbench of the prs parser block
`timescale 1ns/1ps

module prs_tb;
  import prs_tb_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic trst_n = 1'b1;

  // head input
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic         in_sop = 1'b0;
  logic [511:0] in_data = '0;
  logic [3:0]   in_port = '0;
  logic [13:0]  in_len = '0;

  // header vector output
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire  [511:0] out_data;
  wire  [31:0]  out_mask;
  wire  [3:0]   out_error;

  // configuration port
  logic         cfg_awvalid = 1'b0;
  wire          cfg_awready;
  logic [15:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  wire          cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  wire          cfg_bvalid;
  logic         cfg_bready = 1'b1;
  wire  [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  wire          cfg_arready;
  logic [15:0]  cfg_araddr = '0;
  wire          cfg_rvalid;
  logic         cfg_rready = 1'b1;
  wire  [31:0]  cfg_rdata;
  wire  [1:0]   cfg_rresp;

  // test access port and scan
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // +define+PRS_ENGINES=N builds the block with N engines. A netlist has no
  // parameter, so the default instance names none.
`ifdef PRS_ENGINES
  localparam int BUILT_ENGINES = `PRS_ENGINES;

  prs #(.ENGINES(`PRS_ENGINES)) dut (
`else
  localparam int BUILT_ENGINES = ENGINES;

  prs dut (
`endif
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

  // run settings
  string   test_name = "workload";
  int      seed = 1;
  real     period_ns = 1.111;
  realtime high_time = 0.555;
  realtime low_time = 0.556;
  longint  watchdog_ns = 0;

  // run state
  longint  core_cycle = 0;
  int      failures = 0;
  int      model_notes = 0;

  // Clocks. clk_cfg toggles in the same step as every rising edge of
  // clk_core, so the two clocks have aligned rising edges and no race.
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high_time);
      clk_core = 1'b0;
    end
  end

  // Test clock, asynchronous to both. tck_stopped holds it low, and
  // tck_slip stretches one low phase, which moves the test clock against
  // clk_core; 20 ns is nearly 18 core periods, so it hardly drifts by itself.
  bit      tck_stopped = 1'b0;
  realtime tck_slip = 0;

  initial begin
    #(3.337);
    forever begin
      if (tck_stopped) begin
        wait (!tck_stopped);
      end
      if (tck_slip > 0) begin
        #(tck_slip);
        tck_slip = 0;
      end
      tck = 1'b1;
      #(10.0);
      tck = 1'b0;
      #(10.0);
    end
  end

  // failure reporting
  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL t=%0t cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    model_notes++;
    if (model_notes <= 10) begin
      $display("NOTE t=%0t cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Shadow program, head tracking and scoreboard
  // ---------------------------------------------------------------------

  prs_program program_now = new();
  prs_program program_pending = null;
  bit         write_complete = 1'b0;
  bit [15:0]  write_address = '0;
  bit [31:0]  write_data = '0;
  bit         write_address_seen = 1'b0;
  bit         write_data_seen = 1'b0;
  bit         uncertain_write = 1'b0;
  bit [15:0]  uncertain_address = '0;
  bit [31:0]  uncertain_data = '0;
  int         reads_outstanding = 0;

  // input driver
  beat_t      drive_queue [$];
  beat_t      current_beat;
  bit         beat_offered = 1'b0;
  bit         hold_inputs = 1'b0;
  int         gap_percent = 0;
  int         idle_left = 0;

  // output side
  int         out_ready_percent = 100;
  bit         out_stall = 1'b0;
  bit         previous_out_wait = 1'b0;
  vector_t    previous_vector = '0;

  // arrival tracking
  bit         head_open = 1'b0;
  expect_item open_item = null;
  expect_item expect_queue [$];
  int         head_number = 0;
  vector_t    case_vectors [2][$];
  bit         case_two_banks = 1'b0;
  bit         case_stale = 1'b0;
  bit         new_bank_seen = 1'b0;

  // counters as the bench sees them
  longint     heads_in = 0;
  longint     heads_out = 0;
  longint     beats_dropped = 0;
  longint     framing_errors = 0;
  longint     parse_errors = 0;
  longint     no_matches = 0;

  // statistics and throughput window
  bit         measure = 1'b0;
  longint     out_cycles [$];
  realtime    out_times [$];
  longint     last_output_cycle = 0;
  int         stall_limit = 6000;
  int         compared_file = 0;
  int         compared_model = 0;
  int         compared_mixed = 0;
  int         compared_framing = 0;

  // checks tied to the run phase
  bit         expect_inputs_closed = 1'b0;
  bit         expect_outputs_closed = 1'b0;
  bit         allow_beat1_only = 1'b0;
  longint     closed_in_ready_cycles = 0;
  longint     closed_out_valid_cycles = 0;
  longint     closed_head_starts = 0;
  longint     first_in_ready_cycle = -1;
  realtime    first_in_ready_time = 0;
  int         no_matches_lost = 0;

  bit         rst_core_seen_low = 1'b0;
  bit         rst_cfg_seen_low = 1'b0;
  bit         initial_reset_done = 1'b0;

  function automatic bit vectors_equal(vector_t seen, vector_t expected);
    return seen === expected;
  endfunction

  function automatic string describe(vector_t seen, vector_t expected);
    string text;
    text = $sformatf("error %0d (expected %0d) mask %08h (expected %08h)", seen.error, expected.error, seen.mask,
                     expected.mask);
    for (int container = 0; container < 32; container++) begin
      if (seen.data[16 * container +: 16] !== expected.data[16 * container +: 16]) begin
        text = {text, $sformatf(" c%0d=%04h(expected %04h)", container, seen.data[16 * container +: 16],
                                expected.data[16 * container +: 16])};
      end
    end
    return text;
  endfunction

  // a head closes with its second beat or with a framing error
  function automatic void close_head(expect_item item);
    if (item.from_case) begin
      for (int index = 0; index < (case_two_banks ? 2 : 1); index++) begin
        if (case_vectors[index].size() == 0) begin
          fail($sformatf("head %0d has no line in the case file", item.number));
          item.from_case = 1'b0;
        end
        else begin
          item.file_vector[index] = case_vectors[index].pop_front();
        end
      end
      if (item.from_case) begin
        if (case_two_banks) begin
          item.file_valid[item.arrival_image.bank] = 1'b1;
          if (item.pending_image != null) begin
            item.file_valid[item.pending_image.bank] = 1'b1;
          end
        end
        else begin
          item.file_valid[0] = 1'b1;
        end
      end
      item.model_only = item.model_only | case_stale;
    end
    if (expect_queue.size() == 0) begin
      last_output_cycle = core_cycle;
    end
    expect_queue.push_back(item);
  endfunction

  function automatic expect_item new_item(beat_t beat);
    expect_item item = new();
    item.number = head_number++;
    item.from_case = beat.from_case;
    item.head[511:0] = beat.data;
    item.packet_length = beat.length;
    item.port = beat.port;
    item.arrival_image = program_now;
    item.pending_image = write_complete ? program_pending : null;
    if (write_complete && program_pending != null) begin
      mark_if_rule_rewrite(item);
    end
    return item;
  endfunction

  // beat accepted at this edge
  function automatic void accept_beat(beat_t beat);
    if (beat.sop) begin
      heads_in++;
      if (head_open) begin
        open_item.framing = 1'b1;
        framing_errors++;
        close_head(open_item);
      end
      open_item = new_item(beat);
      head_open = 1'b1;
      if (expect_inputs_closed && !allow_beat1_only) begin
        closed_head_starts++;
      end
    end
    else if (head_open) begin
      open_item.head[1023:512] = beat.data;
      close_head(open_item);
      open_item = null;
      head_open = 1'b0;
    end
    else begin
      beats_dropped++;
    end
  endfunction

  // A row commit reaches every head in flight whose bank has the row
  // valid before or after it; such a head may mix the old and new row.
  function automatic void mark_if_rule_rewrite(expect_item item);
    int   index;
    row_t old_row;
    row_t new_row;
    bit   bank;
    if (decode(write_address, index) != REG_RULE_ACTION || item.framing) begin
      return;
    end
    new_row = program_pending.rules[index];
    old_row = item.arrival_image.rules[index];
    bank = item.arrival_image.bank;
    if (old_row != new_row && (old_row.valid[bank] || new_row.valid[bank])) begin
      item.mixed = 1'b1;
      item.mixed_row = index;
      item.mixed_value = new_row;
    end
  endfunction

  function automatic void check_output(vector_t seen);
    expect_item item;
    vector_t    list [$];
    bit         match [2];
    bit         found;
    vector_t    model;
    bit [31:0]  rows_hit;
    bit         ambiguous;
    prs_program image;

    heads_out++;
    if (seen.error != END_ACCEPT) begin
      parse_errors++;
    end
    if (seen.error == END_NO_MATCH) begin
      no_matches++;
    end
    last_output_cycle = core_cycle;
    if (measure) begin
      out_cycles.push_back(core_cycle);
      out_times.push_back($realtime);
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("header vector with no head waiting for it: %s", describe(seen, '0)));
      return;
    end
    item = expect_queue.pop_front();

    // framing
    if (item.framing) begin
      compared_framing++;
      if (!vectors_equal(seen, framing_vector())) begin
        fail($sformatf("head %0d closed by framing: %s", item.number, describe(seen, framing_vector())));
      end
      if (item.from_case && item.file_vector[0] !== framing_vector()) begin
        note($sformatf("case file gives head %0d a vector other than the framing one", item.number));
      end
      return;
    end

    // case file
    if (item.from_case && !item.mixed && !item.model_only) begin
      compared_file++;
      for (int index = 0; index < 2; index++) begin
        match[index] = item.file_valid[index] && vectors_equal(seen, item.file_vector[index]);
      end
      if (!match[0] && !match[1]) begin
        fail($sformatf("head %0d (port %0d, length %0d): %s", item.number, item.port, item.packet_length,
                       describe(seen, item.file_valid[0] ? item.file_vector[0] : item.file_vector[1])));
      end
      if (case_two_banks) begin
        if (match[1] && !match[0]) begin
          new_bank_seen = 1'b1;
        end
        if (match[0] && !match[1] && new_bank_seen) begin
          fail($sformatf("head %0d used the old bank after a head that used the new one", item.number));
        end
      end

      // the reference parse must agree with the case file
      image = item.arrival_image;
      model = parse(item.head, item.packet_length, image.bank, image.start[image.bank * PORTS + item.port],
                    image, image, 9, rows_hit, ambiguous);
      if (item.file_valid[case_two_banks ? image.bank : 0] && !ambiguous &&
          model !== item.file_vector[case_two_banks ? image.bank : 0]) begin
        note($sformatf("bench parse and case file differ on head %0d (port %0d, length %0d): bench %s",
                       item.number, item.port, item.packet_length,
                       describe(model, item.file_vector[case_two_banks ? image.bank : 0])));
      end
      return;
    end

    // reference parse
    if (item.mixed) begin
      compared_mixed++;
    end
    else begin
      compared_model++;
    end
    item.model_vectors(list);
    found = 1'b0;
    foreach (list[index]) begin
      if (vectors_equal(seen, list[index])) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("head %0d (port %0d, length %0d%s): %s", item.number, item.port, item.packet_length,
                     item.mixed ? ", live row rewrite" : "", describe(seen, list[0])));
    end
  endfunction

  // ---------------------------------------------------------------------
  // Core-clock driver and monitor
  // ---------------------------------------------------------------------

  always @(posedge clk_core) begin
    bit      cfg_edge;
    bit      handshake_in;
    bit      handshake_out;
    vector_t seen;

    core_cycle++;
    cfg_edge = clk_cfg;
    handshake_in = rst_core_n === 1'b1 && in_valid === 1'b1 && in_ready === 1'b1;
    handshake_out = rst_core_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1;
    seen = {out_error, out_mask, out_data};

    // configuration handshakes, seen on clk_cfg edges
    if (cfg_edge) begin
      monitor_cfg_requests();
    end

    // core reset
    if (rst_core_n !== 1'b1) begin
      if (in_ready !== 1'b0) begin
        fail("in_ready is not low while rst_core_n is low");
      end
      if (out_valid !== 1'b0) begin
        fail("out_valid is not low while rst_core_n is low");
      end
      if (!rst_core_seen_low) begin
        core_reset_seen();
      end
      rst_core_seen_low = 1'b1;
    end
    else begin
      if (rst_core_seen_low && initial_reset_done && in_ready !== 1'b1) begin
        fail("in_ready is not high in the first cycle after rst_core_n rises");
      end
      rst_core_seen_low = 1'b0;
      if (initial_reset_done && ($isunknown(in_ready) || $isunknown(out_valid))) begin
        fail("in_ready or out_valid is unknown");
      end
    end

    // held vector
    if (previous_out_wait && rst_core_n === 1'b1) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid dropped before the vector was taken");
      end
      else if (seen !== previous_vector) begin
        fail("header vector changed before it was taken");
      end
    end
    previous_out_wait = rst_core_n === 1'b1 && out_valid === 1'b1 && out_ready !== 1'b1;
    previous_vector = seen;

    // phases in which the block must hold its ports closed
    if (rst_core_n === 1'b1) begin
      if (expect_inputs_closed && in_ready === 1'b1) begin
        closed_in_ready_cycles++;
        if (first_in_ready_cycle < 0) begin
          first_in_ready_cycle = core_cycle;
          first_in_ready_time = $realtime;
        end
      end
      if (expect_outputs_closed && out_valid === 1'b1) begin
        closed_out_valid_cycles++;
      end
    end

    if (handshake_in) begin
      accept_beat(current_beat);
    end
    if (handshake_out) begin
      check_output(seen);
    end

    if (cfg_edge) begin
      monitor_cfg_responses();
    end

    // stall watchdog
    if (expect_queue.size() > 0 && core_cycle - last_output_cycle > stall_limit) begin
      fail($sformatf("no header vector for %0d cycles with %0d heads in flight", stall_limit, expect_queue.size()));
      last_output_cycle = core_cycle;
    end

    // next beat
    if (!beat_offered || handshake_in) begin
      beat_offered = 1'b0;
      if (!hold_inputs && drive_queue.size() > 0) begin
        if (idle_left > 0) begin
          idle_left--;
        end
        else begin
          current_beat = drive_queue.pop_front();
          beat_offered = 1'b1;
          idle_left = chance(gap_percent) ? 1 + rnd_below(3) : 0;
        end
      end
    end
    in_valid <= beat_offered;
    if (beat_offered) begin
      in_sop <= current_beat.sop;
      in_port <= current_beat.port;
      in_len <= current_beat.length;
      in_data <= current_beat.data;
    end
    else if (gap_percent > 0) begin
      in_sop <= rnd_below(2) == 1;
      in_port <= 4'(rnd());
      in_len <= 14'(rnd());
      in_data[31:0] <= rnd();
    end
    out_ready <= !out_stall && (out_ready_percent >= 100 || chance(out_ready_percent));
  end

  // all heads in flight and the open head are lost
  function automatic void core_reset_seen();
    expect_queue.delete();
    open_item = null;
    head_open = 1'b0;
    program_now = program_now.copy();
    program_now.clear_core();
    heads_in = 0;
    heads_out = 0;
    beats_dropped = 0;
    framing_errors = 0;
    parse_errors = 0;
    no_matches = 0;
    previous_out_wait = 1'b0;
  endfunction

  // write address and data handshakes, before heads of the same edge
  function automatic void monitor_cfg_requests();
    if (rst_cfg_n !== 1'b1) begin
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0) begin
        fail("an AXI ready is not low while rst_cfg_n is low");
      end
      if (write_complete) begin
        uncertain_write = 1'b1;
        uncertain_address = write_address;
        uncertain_data = write_data;
      end
      write_complete = 1'b0;
      write_address_seen = 1'b0;
      write_data_seen = 1'b0;
      program_pending = null;
      reads_outstanding = 0;
      rst_cfg_seen_low = 1'b1;
      return;
    end
    if (rst_cfg_seen_low && initial_reset_done &&
        (cfg_awready !== 1'b1 || cfg_wready !== 1'b1 || cfg_arready !== 1'b1)) begin
      fail("an AXI ready is not high in the first cycle after rst_cfg_n rises");
    end
    if (rst_cfg_seen_low && initial_reset_done && (cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0)) begin
      fail("a response survived rst_cfg_n");
    end
    rst_cfg_seen_low = 1'b0;
    if (cfg_awvalid === 1'b1 && cfg_awready === 1'b1) begin
      if (write_address_seen) begin
        fail("second write address taken before the first write was answered");
      end
      write_address_seen = 1'b1;
      write_address = cfg_awaddr;
    end
    if (cfg_wvalid === 1'b1 && cfg_wready === 1'b1) begin
      if (write_data_seen) begin
        fail("second write data taken before the first write was answered");
      end
      write_data_seen = 1'b1;
      write_data = cfg_wdata;
    end
    if (cfg_arvalid === 1'b1 && cfg_arready === 1'b1) begin
      reads_outstanding++;
    end
    if (write_address_seen && write_data_seen && !write_complete) begin
      write_complete = 1'b1;
      program_pending = program_now.copy();
      program_pending.write(write_address, write_data);
      foreach (expect_queue[index]) begin
        mark_if_rule_rewrite(expect_queue[index]);
      end
      if (head_open) begin
        mark_if_rule_rewrite(open_item);
      end
    end
  endfunction

  // responses, after heads of the same edge
  function automatic void monitor_cfg_responses();
    if (rst_cfg_n !== 1'b1) begin
      return;
    end
    if (cfg_bvalid === 1'b1 && cfg_bready === 1'b1) begin
      if (!write_complete) begin
        fail("write response with no write");
      end
      else if (cfg_bresp === RESP_OKAY) begin
        program_now = program_pending;
      end
      else if (cfg_bresp !== RESP_SLVERR) begin
        fail($sformatf("write response %0d is neither OKAY nor SLVERR", cfg_bresp));
      end
      write_complete = 1'b0;
      write_address_seen = 1'b0;
      write_data_seen = 1'b0;
      program_pending = null;
    end
    if (cfg_rvalid === 1'b1 && cfg_rready === 1'b1) begin
      if (reads_outstanding == 0) begin
        fail("read response with no read");
      end
      else begin
        reads_outstanding--;
      end
      if (cfg_rresp !== RESP_OKAY && cfg_rresp !== RESP_SLVERR) begin
        fail($sformatf("read response %0d is neither OKAY nor SLVERR", cfg_rresp));
      end
      if (cfg_rresp === RESP_SLVERR && cfg_rdata !== 32'h0) begin
        fail($sformatf("read data %08h with SLVERR", cfg_rdata));
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------

  int  axi_timeout = 400;
  bit  core_down = 1'b0;
  int  extract_blocked = 0;

  // Drives change 50 ps after the edge in which their inputs were sampled,
  // because procedural code outside always blocks would otherwise race the
  // design's flops on that edge.
  task automatic skew();
    #(0.05);
  endtask

  task automatic raise_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, bit address_now, bit data_now);
    if (address_now) begin
      cfg_awvalid = 1'b1;
      cfg_awaddr = address;
    end
    if (data_now) begin
      cfg_wvalid = 1'b1;
      cfg_wdata = data;
      cfg_wstrb = strobe;
    end
  endtask

  task automatic drop_requests();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
  endtask

  // Writes with the address first (order 1), the data first (order 2) or
  // both together (order 0). lost is set when rst_cfg_n ends the access.
  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe, input int order,
                           output bit [1:0] response, output bit lost);
    bit       address_done;
    bit       data_done;
    bit       address_taken;
    bit       data_taken;
    bit       answered;
    bit       reset_seen;
    bit [1:0] answer;
    int       cycles;
    response = 2'b11;
    lost = 1'b0;
    @(posedge clk_cfg);
    skew();
    raise_write(address, data, strobe, order != 2, order != 1);
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    forever begin
      @(posedge clk_cfg);
      reset_seen = rst_cfg_n !== 1'b1;
      address_taken = cfg_awvalid === 1'b1 && cfg_awready === 1'b1;
      data_taken = cfg_wvalid === 1'b1 && cfg_wready === 1'b1;
      answered = cfg_bvalid === 1'b1 && cfg_bready === 1'b1;
      answer = cfg_bresp;
      cycles++;
      skew();
      if (reset_seen) begin
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        lost = 1'b1;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        cfg_wvalid = 1'b0;
      end
      if (answered) begin
        if (!address_done || !data_done) begin
          fail("write response before the write was taken");
        end
        response = answer;
        return;
      end
      if (cycles == 3 && order == 1 && !data_done) begin
        raise_write(address, data, strobe, 1'b0, 1'b1);
      end
      if (cycles == 3 && order == 2 && !address_done) begin
        raise_write(address, data, strobe, 1'b1, 1'b0);
      end
      if (cycles > axi_timeout) begin
        fail($sformatf("write to %04h got no response", address));
        drop_requests();
        lost = 1'b1;
        return;
      end
    end
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit lost);
    bit        address_done;
    bit        address_taken;
    bit        answered;
    bit        reset_seen;
    bit [1:0]  answer;
    bit [31:0] answer_data;
    int        cycles;
    response = 2'b11;
    data = '0;
    lost = 1'b0;
    @(posedge clk_cfg);
    skew();
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    address_done = 1'b0;
    cycles = 0;
    forever begin
      @(posedge clk_cfg);
      reset_seen = rst_cfg_n !== 1'b1;
      address_taken = cfg_arvalid === 1'b1 && cfg_arready === 1'b1;
      answered = cfg_rvalid === 1'b1 && cfg_rready === 1'b1;
      answer = cfg_rresp;
      answer_data = cfg_rdata;
      cycles++;
      skew();
      if (reset_seen) begin
        cfg_arvalid = 1'b0;
        lost = 1'b1;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        cfg_arvalid = 1'b0;
      end
      if (answered) begin
        if (!address_done) begin
          fail("read response before the read address was taken");
        end
        response = answer;
        data = answer_data;
        return;
      end
      if (cycles > axi_timeout) begin
        fail($sformatf("read of %04h got no response", address));
        drop_requests();
        lost = 1'b1;
        return;
      end
    end
  endtask

  // expected response of an access in normal operation
  function automatic bit [1:0] expected_response(bit [15:0] address, bit write, bit [3:0] strobe);
    int        index;
    reg_kind_t kind = decode(address, index);
    if (core_down) begin
      return RESP_SLVERR;
    end
    if (kind == REG_UNMAPPED) begin
      return RESP_SLVERR;
    end
    if (write && (strobe != 4'hF || !writable(kind))) begin
      return RESP_SLVERR;
    end
    if (kind == REG_EXTRACT && extract_blocked == 1) begin
      return RESP_SLVERR;
    end
    return RESP_OKAY;
  endfunction

  function automatic bit response_open(bit [15:0] address);
    int index;
    return decode(address, index) == REG_EXTRACT && extract_blocked == 2;
  endfunction

  // Checked accesses run in one write and one read process. Every call
  // site then holds a request and a wait, which keeps the compiled bench
  // small, and a write and a read can still overlap.
  typedef struct {
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        order;
    bit [31:0] value;
    bit [31:0] mask;
    bit        use_shadow;
    bit        raw;
  } access_t;

  access_t   write_request;
  bit        write_busy = 1'b0;
  int        write_tickets = 0;
  int        write_serving = 0;
  access_t   read_request;
  bit        read_busy = 1'b0;
  int        read_tickets = 0;
  int        read_serving = 0;
  bit [1:0]  read_answer = '0;
  bit [31:0] read_answer_data = '0;

  task automatic cfg_write_strobe(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, int order = 0);
    int ticket;
    ticket = write_tickets++;
    wait (write_serving == ticket && !write_busy);
    write_request.address = address;
    write_request.data = data;
    write_request.strobe = strobe;
    write_request.order = order;
    write_busy = 1'b1;
    wait (!write_busy);
    write_serving++;
  endtask

  task automatic cfg_write(bit [15:0] address, bit [31:0] data);
    cfg_write_strobe(address, data, 4'hF, 0);
  endtask

  task automatic read_call(bit [15:0] address, bit [31:0] value, bit [31:0] mask, bit use_shadow, bit raw);
    int ticket;
    ticket = read_tickets++;
    wait (read_serving == ticket && !read_busy);
    read_request.address = address;
    read_request.value = value;
    read_request.mask = mask;
    read_request.use_shadow = use_shadow;
    read_request.raw = raw;
    read_busy = 1'b1;
    wait (!read_busy);
    read_serving++;
  endtask

  // read checked against the shadow program, or against value under mask
  task automatic cfg_read_check(bit [15:0] address, bit [31:0] value = 0, bit [31:0] mask = 0, bit use_shadow = 1);
    read_call(address, value, mask, use_shadow, 1'b0);
  endtask

  task automatic cfg_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    read_call(address, 32'h0, 32'h0, 1'b0, 1'b1);
    data = read_answer_data;
    response = read_answer;
  endtask

  initial begin
    bit [1:0] response;
    bit [1:0] expected;
    bit       lost;
    forever begin
      wait (write_busy);
      expected = expected_response(write_request.address, 1'b1, write_request.strobe);
      axi_write(write_request.address, write_request.data, write_request.strobe, write_request.order, response,
                lost);
      if (!lost && response !== expected && !response_open(write_request.address)) begin
        fail($sformatf("write of %08h to %04h (strobe %h): response %0d, expected %0d", write_request.data,
                       write_request.address, write_request.strobe, response, expected));
      end
      write_busy = 1'b0;
    end
  end

  initial begin
    bit [31:0] data;
    bit [1:0]  response;
    bit [1:0]  expected;
    bit        lost;
    bit        known;
    bit [31:0] shadow;
    forever begin
      wait (read_busy);
      expected = expected_response(read_request.address, 1'b0, 4'hF);
      axi_read(read_request.address, data, response, lost);
      read_answer = response;
      read_answer_data = data;
      if (read_request.raw || lost) begin
      end
      else if (response !== expected && !response_open(read_request.address)) begin
        fail($sformatf("read of %04h: response %0d, expected %0d", read_request.address, response, expected));
      end
      else if (response === RESP_OKAY) begin
        shadow = program_now.read(read_request.address, known);
        if (read_request.use_shadow && known && data !== shadow) begin
          fail($sformatf("read of %04h gave %08h, expected %08h", read_request.address, data, shadow));
        end
        if (!read_request.use_shadow && (data & read_request.mask) !== (read_request.value & read_request.mask)) begin
          fail($sformatf("read of %04h gave %08h, expected %08h under mask %08h", read_request.address, data,
                         read_request.value, read_request.mask));
        end
      end
      read_busy = 1'b0;
    end
  end

  task automatic check_counters();
    longint counts [6];
    counts = '{heads_in, heads_out, beats_dropped, framing_errors, parse_errors, no_matches};
    for (int index = 0; index < 6; index++) begin
      cfg_read_check(16'h0010 + 16'(4 * index), 32'(counts[index]), 32'hFFFFFFFF, 1'b0);
    end
  endtask

  // ---------------------------------------------------------------------
  // Test access port driver
  // ---------------------------------------------------------------------

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tms and tdi change after the falling edge, tdo is read at the rising one
  task automatic tap_step(input bit mode, input bit data, output bit captured);
    @(negedge tck);
    skew();
    tms = mode;
    tdi = data;
    @(posedge tck);
    captured = tdo;
    if (trst_n === 1'b1 && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0) begin
      fail($sformatf("tdo is %b outside Shift-IR and Shift-DR", tdo));
    end
    tap_state = trst_n === 1'b1 ? tap_next(tap_state, mode) : TAP_RESET;
  endtask

  // tms and tdi sequences run in one process
  bit tap_modes [$];
  bit tap_inputs [$];
  bit tap_outputs [$];
  bit tap_busy = 1'b0;

  initial begin
    bit captured;
    forever begin
      wait (tap_busy);
      tap_outputs.delete();
      foreach (tap_modes[index]) begin
        tap_step(tap_modes[index], tap_inputs[index], captured);
        tap_outputs.push_back(captured);
      end
      tap_modes.delete();
      tap_inputs.delete();
      tap_busy = 1'b0;
    end
  end

  task automatic tap_push(bit mode, bit data);
    tap_modes.push_back(mode);
    tap_inputs.push_back(data);
  endtask

  task automatic tap_run();
    tap_busy = 1'b1;
    wait (!tap_busy);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_run();
    if (tap_state != TAP_IDLE) begin
      fail("TAP driver lost its state");
    end
  endtask

  // Shift length bits from Run-Test/Idle (or Test-Logic-Reset) back to
  // Run-Test/Idle, through the data or the instruction register.
  task automatic tap_scan(input bit instruction, input bit [31:0] value, input int length, output bit [31:0] captured);
    int first;
    captured = '0;
    if (tap_state == TAP_RESET) begin
      tap_push(1'b0, 1'b0);
    end
    tap_push(1'b1, 1'b0);
    if (instruction) begin
      tap_push(1'b1, 1'b0);
    end
    tap_push(1'b0, 1'b0);
    tap_push(1'b0, 1'b0);
    first = tap_modes.size();
    for (int index = 0; index < length; index++) begin
      tap_push(index == length - 1, value[index]);
    end
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_run();
    for (int index = 0; index < length; index++) begin
      captured[index] = tap_outputs[first + index];
    end
  endtask

  task automatic tap_shift_ir(input bit [3:0] code, output bit [3:0] captured);
    bit [31:0] bits;
    tap_scan(1'b1, {28'b0, code}, 4, bits);
    captured = bits[3:0];
  endtask

  task automatic tap_shift_dr(input bit [31:0] value, input int length, output bit [31:0] captured);
    tap_scan(1'b0, value, length, captured);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic check_idcode(string when);
    bit [31:0] captured;
    tap_shift_dr(32'h0, 32, captured);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %08h %s, expected %08h", captured, when, IDCODE_VALUE));
    end
  endtask

  task automatic read_mbist_status(output bit [15:0] status);
    bit [31:0] captured;
    tap_instruction(4'b1001);
    tap_shift_dr(32'h0, 16, captured);
    status = captured[15:0];
  endtask

  task automatic set_mbist_request(bit value);
    bit [31:0] captured;
    tap_instruction(4'b1000);
    tap_shift_dr({31'b0, value}, 1, captured);
  endtask

  // ---------------------------------------------------------------------
  // Case files and traffic
  // ---------------------------------------------------------------------

  bit [47:0]  cfg_lines [8192];
  bit [535:0] in_lines [8192];
  bit [551:0] out_lines [8192];
  beat_t      case_beats [$];

  function automatic bit file_present(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit case_present(string name, string kind);
    string path = {"tests/cases/", name, ".", kind, ".hex"};
    if (!file_present(path)) begin
      fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic apply_case_config(string name);
    if (!case_present(name, "cfg")) begin
      return;
    end
    foreach (cfg_lines[index]) begin
      cfg_lines[index] = {16'hFFFF, 32'h0};
    end
    $readmemh({"tests/cases/", name, ".cfg.hex"}, cfg_lines);
    foreach (cfg_lines[index]) begin
      if (cfg_lines[index][47:32] == 16'hFFFF) begin
        break;
      end
      cfg_write(cfg_lines[index][47:32], cfg_lines[index][31:0]);
    end
  endtask

  function automatic int load_case_vectors(string name, string kind, int which, int limit = 0);
    int count = 0;
    if (!case_present(name, kind)) begin
      return 0;
    end
    foreach (out_lines[index]) begin
      out_lines[index] = {4'h8, 548'h0};
    end
    $readmemh({"tests/cases/", name, ".", kind, ".hex"}, out_lines);
    foreach (out_lines[index]) begin
      if (out_lines[index][551] || (limit > 0 && count == limit)) begin
        break;
      end
      case_vectors[which].push_back(out_lines[index][547:0]);
      count++;
    end
    return count;
  endfunction

  function automatic int load_case_beats(string name);
    beat_t beat;
    case_beats.delete();
    if (!case_present(name, "in")) begin
      return 0;
    end
    foreach (in_lines[index]) begin
      in_lines[index] = {4'h8, 532'h0};
    end
    $readmemh({"tests/cases/", name, ".in.hex"}, in_lines);
    foreach (in_lines[index]) begin
      if (in_lines[index][535]) begin
        break;
      end
      beat.sop = in_lines[index][532];
      beat.port = in_lines[index][531:528];
      beat.length = in_lines[index][525:512];
      beat.data = in_lines[index][511:0];
      beat.from_case = 1'b1;
      case_beats.push_back(beat);
    end
    return case_beats.size();
  endfunction

  // Index of the beat that starts head number, counted in case_beats.
  function automatic int case_head_start(int number);
    int heads = 0;
    foreach (case_beats[index]) begin
      if (case_beats[index].sop) begin
        if (heads == number) begin
          return index;
        end
        heads++;
      end
    end
    return case_beats.size();
  endfunction

  function automatic void queue_case_beats(int first, int last);
    for (int index = first; index < last && index < case_beats.size(); index++) begin
      drive_queue.push_back(case_beats[index]);
    end
  endfunction

  // own heads, steered through the program that is active now
  function automatic void queue_random_heads(int count, int framing_percent, int stray_percent);
    prs_tools::make_heads(program_now, count, framing_percent, stray_percent, drive_queue);
  endfunction

  // Random heads kept only where the active program finds no row for them
  function automatic void queue_no_match_heads(int count);
    bit [1023:0] head;
    bit [31:0]   rows_hit;
    bit          ambiguous;
    bit          bank;
    vector_t     result;
    beat_t       beat;
    int          tries;
    bank = program_now.bank;
    beat.from_case = 1'b0;
    for (int made = 0; made < count; made++) begin
      tries = 0;
      do begin
        for (int index = 0; index < 32; index++) begin
          head[32 * index +: 32] = rnd();
        end
        beat.port = 4'(rnd());
        beat.length = 14'(64 + rnd_below(1400));
        result = parse(head, beat.length, bank, program_now.start[bank * PORTS + beat.port], program_now,
                       program_now, 9, rows_hit, ambiguous);
        tries++;
      end while (result.error != END_NO_MATCH && tries < 500);
      if (result.error != END_NO_MATCH) begin
        fail("no head found that the program leaves without a matching row");
        return;
      end
      beat.sop = 1'b1;
      beat.data = head[511:0];
      drive_queue.push_back(beat);
      beat.sop = 1'b0;
      beat.data = head[1023:512];
      drive_queue.push_back(beat);
    end
  endfunction

  function automatic int no_match_in_flight();
    vector_t list [$];
    int      count = 0;
    foreach (expect_queue[index]) begin
      expect_queue[index].model_vectors(list);
      foreach (list[entry]) begin
        if (list[entry].error == END_NO_MATCH) begin
          count++;
          break;
        end
      end
    end
    return count;
  endfunction

  // A head left open at the end of a queue would wait for ever, so close
  // the stream with one complete head when the last one is a lone beat 0.
  function automatic void close_stream();
    if (drive_queue.size() > 0 && drive_queue[$].sop) begin
      queue_random_heads(1, 0, 0);
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  function automatic bit traffic_done();
    return drive_queue.size() == 0 && !beat_offered && !head_open && expect_queue.size() == 0;
  endfunction

  task automatic wait_drain(string what, int limit = 100000);
    int cycles = 0;
    while (!traffic_done()) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s did not drain: %0d beats queued, %0d heads in flight, head open %0b", what,
                       drive_queue.size(), expect_queue.size(), head_open));
        drive_queue.delete();
        expect_queue.delete();
        beat_offered = 1'b0;
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_heads_in(longint count, int limit = 100000);
    int cycles = 0;
    while (heads_in < count && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
  endtask

  // whole program through the port, with the shadow following
  task automatic write_program(prs_program image);
    for (int row = 0; row < ROWS; row++) begin
      cfg_write(rule_address(row, 0), key_word(image.rules[row]));
      cfg_write(rule_address(row, 1), state_word(image.rules[row]));
      cfg_write(rule_address(row, 2), action_word(image.rules[row]));
    end
    for (int entry = 0; entry < 2 * PORTS; entry++) begin
      cfg_write(start_address(entry / PORTS, entry % PORTS), {19'b0, image.start[entry]});
    end
    write_extract(image);
  endtask

  task automatic write_extract(prs_program image);
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int word = 0; word < 64; word++) begin
        cfg_write(extract_address(engine, word / 32, word % 32), {4'b0, image.extract[engine][word]});
      end
    end
  endtask

  task automatic write_random_program(int states);
    prs_program image = new();
    random_program(image, states);
    write_program(image);
  endtask

  // Core reset of some cycles, released a little after an edge so that
  // it is sampled on exactly that many edges.
  task automatic pulse_core_reset(int cycles);
    @(posedge clk_core);
    #(0.05);
    rst_core_n = 1'b0;
    core_down = 1'b1;
    repeat (cycles) @(posedge clk_core);
    #(0.05);
    rst_core_n = 1'b1;
  endtask

  // settle after a core reset so that every access is served normally
  task automatic core_recover();
    wait_cfg_cycles(5);
    core_down = 1'b0;
  endtask

  // trst_n starts high and falls after time zero, so that the test access
  // port sees an edge on its asynchronous reset
  task automatic start_run();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(0.3);
    trst_n = 1'b0;
    wait_cycles(8);
    #(0.05);
    trst_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    wait_cycles(1);
    initial_reset_done = 1'b1;
    wait_cfg_cycles(5);
  endtask

  task automatic end_run();
    real mpps;
    int  first;
    int  last;
    if (expect_queue.size() > 0 || head_open) begin
      fail($sformatf("%0d heads never left the block", expect_queue.size() + head_open));
    end
    if (out_cycles.size() >= 16) begin
      first = out_cycles.size() / 10;
      last = out_cycles.size() - 1 - out_cycles.size() / 10;
      mpps = real'(last - first) / real'(out_cycles[last] - out_cycles[first]) * 1000.0 / period_ns;
      $display("FIGURE mpps %0.1f", mpps);
      // The power analysis takes its window from these two figures.
      $display("FIGURE window_start_ns %0.3f", out_times[first]);
      $display("FIGURE window_end_ns %0.3f", out_times[last]);
    end
    // A run on faulty SRAM models gives no figure of the design.
    if (test_name != "bist_short") begin
      $display("FIGURE cycles %0d", core_cycle);
    end
    $display("heads checked: %0d against case files, %0d against the bench parse, %0d live rewrite, %0d framing",
             compared_file, compared_model, compared_mixed, compared_framing);
    if (model_notes > 0) begin
      $display("NOTE %0d heads where the bench parse and the case file differ", model_notes);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  prs_program own_program = null;

  task automatic make_own_program(int states);
    own_program = new();
    random_program(own_program, states);
  endtask

  function automatic void check_case_used_up();
    for (int index = 0; index < 2; index++) begin
      if (case_vectors[index].size() > 0) begin
        fail($sformatf("%0d vectors of the case file were never matched by a head", case_vectors[index].size()));
        case_vectors[index].delete();
      end
    end
  endfunction

  task automatic run_case(string name);
    void'(load_case_vectors(name, "out", 0));
    void'(load_case_beats(name));
    queue_case_beats(0, case_beats.size());
    wait_drain(name);
    check_case_used_up();
    check_counters();
  endtask

  // random reads of programs and rules while heads are parsed
  task automatic background_reads(int count);
    bit [15:0] address;
    for (int index = 0; index < count && !traffic_done(); index++) begin
      case (rnd_below(3))
        0: address = extract_address(rnd_below(ENGINES), rnd_below(2), rnd_below(ROWS));
        1: address = rule_address(rnd_below(ROWS), rnd_below(3));
        default: address = start_address(rnd_below(2), rnd_below(PORTS));
      endcase
      cfg_read_check(address);
      wait_cfg_cycles(rnd_below(8));
    end
  endtask

  // commit a changed copy of a row that the active bank uses
  task automatic live_rewrite();
    int   row;
    row_t value;
    bit   bank;
    bank = program_now.bank;
    row = rnd_below(ROWS);
    for (int index = 0; index < ROWS && !program_now.rules[row].valid[bank]; index++) begin
      row = (row + 1) % ROWS;
    end
    value = program_now.rules[row];
    case (rnd_below(3))
      0: value.next_state = 6'(STATE_REJECT);
      1: value.advance = 6'(rnd());
      default: value.key_offset = 5'(rnd());
    endcase
    cfg_write(rule_address(row, 0), key_word(value));
    cfg_write(rule_address(row, 1), state_word(value));
    cfg_write(rule_address(row, 2), action_word(value));
  endtask

  task automatic run_throughput(string name);
    apply_case_config(name);
    gap_percent = 0;
    out_ready_percent = 100;
    measure = 1'b1;
    run_case(name);
    measure = 1'b0;
  endtask

  task automatic run_random();
    string name;
    name = $sformatf("random_%0d", seed);
    gap_percent = 20;
    out_ready_percent = 65;
    apply_case_config(name);
    run_case(name);

    // own program and heads, with a bank flip under traffic
    pulse_core_reset(2);
    core_recover();
    make_own_program(6);
    write_program(own_program);
    queue_random_heads(120, 3, 3);
    close_stream();
    fork
      background_reads(40);
      begin
        wait_heads_in(40);
        live_rewrite();
        cfg_write(start_address(0, rnd_below(PORTS)), rnd() & 32'h1F3F);
        wait_heads_in(60);
        cfg_write(16'h0004, 32'h1);
        cfg_write(start_address(1, rnd_below(PORTS)), rnd() & 32'h1F3F);
      end
    join
    wait_drain("own heads, bank 0");
    queue_random_heads(120, 3, 3);
    close_stream();
    fork
      background_reads(40);
      begin
        wait_heads_in(heads_in + 40);
        live_rewrite();
        wait_heads_in(heads_in + 20);
        cfg_write(16'h0004, 32'h0);
      end
    join
    wait_drain("own heads, bank flip");
    check_counters();
  endtask

  task automatic run_endings();
    gap_percent = 10;
    out_ready_percent = 80;
    apply_case_config("endings");
    run_case("endings");
    pulse_core_reset(1);
    core_recover();
    apply_case_config("mpls");
    run_case("mpls");
    field_ending_chains();
    key_ending_rows();
  endtask

  // One looping row whose field walks past byte 128, so that a head's
  // first field ending is followed in the pipeline by transitions with the
  // other field ending; the first must be reported.
  task automatic field_ending_chains();
    prs_program  image;
    row_t        row;
    beat_t       beat;
    bit [1023:0] head;
    pulse_core_reset(1);
    core_recover();
    image = new();
    for (int step = 0; step < 3; step++) begin
      row = '0;
      row.valid = 2'b11;
      row.state_value = 6'(step);
      row.state_mask = 6'h3F;
      row.next_state = 6'(step);
      row.advance = 6'(16 + 4 * step);
      image.rules[step] = row;
      image.start[step] = 13'(step);
      image.start[PORTS + step] = 13'(step);
    end
    for (int word = 0; word < 64; word++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        image.extract[engine][word] = {1'b1, 5'(word % 32 + 1), 5'd31, 3'd7, 1'b1, 5'(word % 32), 5'd24, 3'd3};
      end
    end
    write_program(image);
    for (int step = 0; step < 3; step++) begin
      for (int length = 126; length < 142; length++) begin
        for (int index = 0; index < 32; index++) begin
          head[32 * index +: 32] = rnd();
        end
        beat.from_case = 1'b0;
        beat.sop = 1'b1;
        beat.port = 4'(step);
        beat.length = 14'(length);
        beat.data = head[511:0];
        drive_queue.push_back(beat);
        beat.sop = 1'b0;
        beat.data = head[1023:512];
        drive_queue.push_back(beat);
      end
    end
    wait_drain("field ending chains");
    check_counters();
  endtask

  // Key endings decided by every row in every engine. The entry row moves
  // the cursor to 63 and the key row then reads its next key at
  // 126 + rank, just past the head or the packet. Rows of a higher rank
  // reach further, so a row that is not the first match must not turn a
  // head ending into a packet one. The ranks run both ways over the rows,
  // so that every row is once the entry row or of a higher rank.
  task automatic key_ending_rows();
    row_t row;
    int   entry;
    int   rank;
    int   length;

    // one 16-bit field a row, so that the vectors carry data
    pulse_core_reset(1);
    core_recover();
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int index = 0; index < ROWS; index++) begin
        cfg_write(extract_address(engine, 0, index), {4'b0, 14'b0, 1'b1, 5'(index), 5'd0, 3'd7});
      end
    end

    for (int order = 0; order < 2; order++) begin
      pulse_core_reset(1);
      core_recover();
      entry = order == 0 ? 0 : ROWS - 1;
      for (int index = 0; index < ROWS; index++) begin
        row = '0;
        row.valid = 2'b11;
        row.state_mask = 6'h3F;
        row.advance = 6'd63;
        if (index == entry) begin
          row.next_state = 6'd1;
          row.key_offset = 5'd31;
        end
        else begin
          rank = order == 0 ? index : ROWS - 1 - index;
          row.state_value = 6'd1;
          row.key_value = 16'hC000 | 16'(index << 4);
          row.key_mask = 16'hFFFF;
          row.next_state = 6'd2;
          row.key_offset = 5'(rank);
        end
        cfg_write(rule_address(index, 0), key_word(row));
        cfg_write(rule_address(index, 1), state_word(row));
        cfg_write(rule_address(index, 2), action_word(row));
      end

      // the entry row's own key beyond a packet of 95 bytes
      queue_key_heads(entry, 95, END_KEY_PACKET);
      for (int index = 0; index < ROWS; index++) begin
        if (index != entry) begin
          rank = order == 0 ? index : ROWS - 1 - index;
          length = 128 + rank;
          queue_key_heads(index, length, END_KEY_HEAD);
          queue_key_heads(index, length - 1, END_KEY_PACKET);
        end
      end
      wait_drain("key endings of every row");
      check_counters();
    end
  endtask

  // Four heads in a row, one for each engine, whose parse ends on row's key.
  function automatic void queue_key_heads(int row, int length, bit [3:0] ending);
    bit [1023:0] head;
    bit [15:0]   key;
    beat_t       beat;
    vector_t     result;
    bit [31:0]   rows_hit;
    bit          ambiguous;
    key = 16'hC000 | 16'(row << 4);
    for (int copy = 0; copy < ENGINES; copy++) begin
      for (int index = 0; index < 32; index++) begin
        head[32 * index +: 32] = rnd();
      end
      head[8 * 94 +: 8] = key[15:8];
      head[8 * 95 +: 8] = key[7:0];
      beat.from_case = 1'b0;
      beat.sop = 1'b1;
      beat.port = 4'(rnd());
      beat.length = 14'(length);
      beat.data = head[511:0];
      result = parse(head, length, 1'b0, program_now.start[beat.port], program_now, program_now, 9, rows_hit,
                     ambiguous);
      if (result.error !== ending || !rows_hit[row]) begin
        fail($sformatf("key ending head for row %0d parses to ending %0d", row, result.error));
      end
      drive_queue.push_back(beat);
      beat.sop = 1'b0;
      beat.data = head[1023:512];
      drive_queue.push_back(beat);
    end
  endfunction

  // row valid in bank that the most case heads take
  function automatic int busiest_row(bit bank, int first_beat);
    int          uses [ROWS];
    bit [1023:0] head;
    bit [31:0]   rows_hit;
    bit          ambiguous;
    vector_t     result;
    int          best;
    foreach (uses[row]) begin
      uses[row] = 0;
    end
    for (int index = first_beat; index + 1 < case_beats.size(); index++) begin
      if (case_beats[index].sop && !case_beats[index + 1].sop) begin
        head = {case_beats[index + 1].data, case_beats[index].data};
        result = parse(head, case_beats[index].length, bank,
                       program_now.start[bank * PORTS + case_beats[index].port], program_now, program_now, 9,
                       rows_hit, ambiguous);
        for (int row = 0; row < ROWS; row++) begin
          uses[row] += rows_hit[row];
        end
      end
    end
    best = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (program_now.rules[row].valid[bank] && uses[row] > uses[best]) begin
        best = row;
      end
    end
    return best;
  endfunction

  task automatic poll_status(int position, bit value, string what, int limit = 200);
    bit [31:0] data;
    bit [1:0]  response;
    for (int index = 0; index < limit; index++) begin
      cfg_read(16'h0008, data, response);
      if (response === RESP_OKAY && data[position] === value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d never became %0b (%s)", position, value, what));
  endtask

  // Reuse the idle bank: start entries, rows valid only there and its
  // extract words. Heads of the other bank must not notice.
  task automatic scramble_bank(bit bank);
    row_t row;
    for (int port = 0; port < PORTS; port++) begin
      cfg_write(start_address(bank, port), rnd() & 32'h1F3F);
    end
    for (int index = 0; index < ROWS; index++) begin
      row = program_now.rules[index];
      if (row.valid[bank] && !row.valid[!bank]) begin
        row = row_t'({rnd(), rnd()});
        row.valid = bank ? 2'b10 : 2'b01;
        cfg_write(rule_address(index, 0), key_word(row));
        cfg_write(rule_address(index, 1), state_word(row));
        cfg_write(rule_address(index, 2), action_word(row));
      end
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int index = 0; index < ROWS; index++) begin
        if (index < 6 || (program_now.rules[index].valid[bank] && !program_now.rules[index].valid[!bank])) begin
          cfg_write(extract_address(engine, bank, index), rnd() & 32'h0FFFFFFF);
        end
      end
    end
  endtask

  // The update heads go through three times. Bank 0 is active for the
  // first pass and the flip lands near its end, so each head may match out0
  // or out1 by arrival. The second pass runs on bank 1, slowed down, while
  // bank 0 is reused and a busy row is rewritten; the third comes after the
  // drain and must see the new row.
  task automatic run_update();
    int   heads;
    int   beats;
    int   tail;
    int   row;
    int   mixed_before;
    row_t value;

    case_two_banks = 1'b1;
    gap_percent = 10;
    out_ready_percent = 85;
    apply_case_config("update");
    beats = load_case_beats("update");
    for (int pass = 0; pass < 3; pass++) begin
      heads = load_case_vectors("update", "out0", 0, pass < 2 ? 0 : 60);
      if (load_case_vectors("update", "out1", 1, pass < 2 ? 0 : 60) != heads) begin
        fail("update.out0.hex and update.out1.hex differ in length");
      end
    end
    heads = case_vectors[0].size() - 60;
    heads = heads / 2;
    tail = case_head_start(60);
    queue_case_beats(0, beats);

    // hitless flip
    wait_heads_in(heads * 3 / 4);
    cfg_write(16'h0004, 32'h1);
    wait_heads_in(heads);
    gap_percent = 75;
    queue_case_beats(0, beats);
    poll_status(1, 1'b0, "old bank still busy");

    // live rewrite of a row valid in the busy bank
    wait_heads_in(heads + 30);
    row = busiest_row(1'b1, 0);
    value = program_now.rules[row];
    value.next_state = value.next_state == 6'(STATE_REJECT) ? 6'(STATE_ACCEPT) : 6'(STATE_REJECT);
    cfg_write(rule_address(row, 0), key_word(value));
    cfg_write(rule_address(row, 1), state_word(value));
    case_stale = 1'b1;
    mixed_before = compared_mixed + mixed_waiting();
    cfg_write(rule_address(row, 2), action_word(value));
    $display("live rewrite of row %0d reached %0d heads in flight", row, compared_mixed + mixed_waiting() - mixed_before);
    if (compared_mixed + mixed_waiting() == mixed_before) begin
      fail("live row rewrite reached no head in flight");
    end

    // the old bank is reused while the new one parses
    scramble_bank(1'b0);
    if (heads_in >= heads * 2) begin
      fail("second pass of the update heads ended before bank 0 was reused");
    end
    gap_percent = 10;
    wait_drain("update");

    // heads after the drain use the new row
    queue_case_beats(0, tail);
    wait_drain("update tail");
    check_case_used_up();
    cfg_read_check(rule_address(row, 2));
    poll_status(2, 1'b0, "new bank busy after the drain", 4);
    check_counters();
    bank_ping_pong();
  endtask

  // CONTROL.BANK flips under traffic, so that each engine parses heads of
  // both banks in turn, and between flips a commit of an unchanged row
  // stalls every engine for a cycle. Both banks share rows and start
  // entries and differ only in the extract words, so a transition that
  // waits out a stall must keep the bank of its own head. Half of the rows
  // end the parse, so heads make one to eight transitions.
  task automatic bank_ping_pong();
    prs_program image;
    row_t       row;
    bit [12:0]  entry;
    int         commit_row;
    bit         bank;
    pulse_core_reset(1);
    core_recover();
    image = new();
    for (int index = 0; index < ROWS; index++) begin
      row = '0;
      row.valid = 2'b11;
      row.state_mask = 6'h3F;
      row.key_value = 16'(index);
      row.key_mask = 16'h001F;
      row.next_state = index < ROWS / 2 ? 6'(STATE_ACCEPT + index % 2) : 6'd0;
      row.advance = 6'(1 + rnd_below(8));
      row.key_offset = 5'(rnd_below(24));
      image.rules[index] = row;
    end
    for (int port = 0; port < PORTS; port++) begin
      entry = {5'(rnd_below(24)), 2'b00, 6'd0};
      image.start[port] = entry;
      image.start[PORTS + port] = entry;
    end
    for (int word = 0; word < 64; word++) begin
      bit [27:0] value;
      for (int field = 0; field < 2; field++) begin
        value[14 * field +: 14] = {chance(85) ? 1'b1 : 1'b0, 5'(rnd()), 5'(rnd()), 3'(rnd())};
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        image.extract[engine][word] = value;
      end
    end
    write_program(image);

    commit_row = rnd_below(ROWS);
    row = program_now.rules[commit_row];
    cfg_write(rule_address(commit_row, 0), key_word(row));
    cfg_write(rule_address(commit_row, 1), state_word(row));
    gap_percent = 0;
    out_ready_percent = 70;
    queue_random_heads(1200, 1, 1);
    close_stream();
    bank = 1'b0;
    while (!traffic_done()) begin
      bank = !bank;
      cfg_write(16'h0004, {31'b0, bank});
      cfg_write(rule_address(commit_row, 2), action_word(row));
    end
    wait_drain("bank ping-pong");
    check_counters();
  endtask

  function automatic int mixed_waiting();
    int count = 0;
    foreach (expect_queue[index]) begin
      count += expect_queue[index].mixed;
    end
    return count;
  endfunction

  // ---- resets ----

  // Core reset first sampled in a cycle in which a beat, and if possible a
  // vector, would have been taken.
  task automatic core_reset_in_handshake(int cycles);
    int tries = 0;
    forever begin
      @(posedge clk_core);
      #(0.05);
      if (in_valid === 1'b1 && in_ready === 1'b1 && ((out_valid === 1'b1 && out_ready === 1'b1) || tries > 300)) begin
        break;
      end
      tries++;
      if (tries > 3000) begin
        fail("no handshake cycle for the core reset");
        break;
      end
    end
    no_matches_lost = no_match_in_flight();
    rst_core_n = 1'b0;
    core_down = 1'b1;
    hold_inputs = 1'b1;
    repeat (cycles) @(posedge clk_core);
    #(0.05);
    rst_core_n = 1'b1;
  endtask

  // The beat offered across a core reset is taken after it. When that beat
  // opens a head, we let further beats in one at a time until it closes,
  // because the bench parse takes the rules of a head at its beat 0 and a
  // program written under the open head would reach it only in part.
  task automatic close_open_head();
    for (int steps = 0; steps < 40 && head_open; steps++) begin
      @(posedge clk_core);
      skew();
      hold_inputs = 1'b0;
      @(posedge clk_core);
      skew();
      hold_inputs = 1'b1;
      wait_cycles(2);
    end
    if (head_open) begin
      fail("the head opened after the core reset never closed");
    end
  endtask

  // access whose address is taken in the first clk_cfg cycle after release
  task automatic first_cycle_write(bit [15:0] address, bit [31:0] data, bit [1:0] expected, string what);
    bit [1:0] response;
    bit       lost;
    raise_write(address, data, 4'hF, 1'b1, 1'b1);
    @(posedge clk_cfg);
    if (cfg_awready !== 1'b1 || cfg_wready !== 1'b1) begin
      fail($sformatf("write not taken in the first clk_cfg cycle after %s", what));
    end
    skew();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    wait_write_response(response, lost);
    if (response !== expected) begin
      fail($sformatf("write in the first clk_cfg cycle after %s: response %0d, expected %0d", what, response,
                     expected));
    end
  endtask

  task automatic first_cycle_read(bit [15:0] address, bit [1:0] expected, bit [31:0] value, string what,
                                  int cycle = 1);
    bit [1:0]  response;
    bit [31:0] data;
    bit        lost;
    repeat (cycle - 1) @(posedge clk_cfg);
    if (cycle > 1) begin
      skew();
    end
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    @(posedge clk_cfg);
    if (cfg_arready !== 1'b1) begin
      fail($sformatf("read not taken in clk_cfg cycle %0d after %s", cycle, what));
    end
    skew();
    cfg_arvalid = 1'b0;
    wait_read_response(data, response, lost);
    if (response !== expected || (expected == RESP_OKAY && data !== value)) begin
      fail($sformatf("read in clk_cfg cycle %0d after %s: response %0d data %08h, expected %0d %08h", cycle,
                     what, response, data, expected, value));
    end
  endtask

  task automatic wait_write_response(output bit [1:0] response, output bit lost);
    int cycles = 0;
    response = 2'b11;
    lost = 1'b0;
    while (!(cfg_bvalid === 1'b1 && cfg_bready === 1'b1)) begin
      @(posedge clk_cfg);
      if (cfg_bvalid === 1'b1 && cfg_bready === 1'b1) begin
        break;
      end
      cycles++;
      if (rst_cfg_n !== 1'b1 || cycles > axi_timeout) begin
        if (cycles > axi_timeout) begin
          fail("write response never came");
        end
        lost = 1'b1;
        return;
      end
    end
    response = cfg_bresp;
    skew();
  endtask

  task automatic wait_read_response(output bit [31:0] data, output bit [1:0] response, output bit lost);
    int cycles = 0;
    response = 2'b11;
    data = '0;
    lost = 1'b0;
    while (!(cfg_rvalid === 1'b1 && cfg_rready === 1'b1)) begin
      @(posedge clk_cfg);
      if (cfg_rvalid === 1'b1 && cfg_rready === 1'b1) begin
        break;
      end
      cycles++;
      if (rst_cfg_n !== 1'b1 || cycles > axi_timeout) begin
        if (cycles > axi_timeout) begin
          fail("read response never came");
        end
        lost = 1'b1;
        return;
      end
    end
    response = cfg_rresp;
    data = cfg_rdata;
    skew();
  endtask

  // Read pending in the core while a one-cycle core reset is sampled
  // offset core edges after the read address handshake.
  task automatic read_across_core_reset(int offset);
    bit [31:0] data;
    bit [1:0]  response;
    bit        lost;
    @(posedge clk_cfg);
    skew();
    cfg_arvalid = 1'b1;
    cfg_araddr = 16'h0000;
    fork
      begin
        @(posedge clk_cfg);
        if (cfg_arready !== 1'b1) begin
          fail("read address not taken before the core reset");
        end
        skew();
        cfg_arvalid = 1'b0;
        wait_read_response(data, response, lost);
      end
      begin
        repeat (1 + offset) @(posedge clk_core);
        #(0.05);
        rst_core_n = 1'b0;
        core_down = 1'b1;
        @(posedge clk_core);
        #(0.05);
        rst_core_n = 1'b1;
      end
    join
    if (lost) begin
      fail($sformatf("read pending across a core reset %0d cycles after its address got no response", offset));
    end
    else if (offset < 2 && response !== RESP_SLVERR) begin
      fail($sformatf("read pending across a core reset %0d cycles after its address: response %0d, expected SLVERR",
                     offset, response));
    end
    else if (response === RESP_OKAY && data !== BLOCK_ID_VALUE) begin
      fail($sformatf("read across a core reset returned %08h", data));
    end
    core_recover();
  endtask

  task automatic resolve_uncertain_write();
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [1:0]  response;
    bit        known;
    prs_program changed;
    if (!uncertain_write) begin
      return;
    end
    uncertain_write = 1'b0;
    changed = program_now.copy();
    changed.write(uncertain_address, uncertain_data);
    old_value = program_now.read(uncertain_address, known);
    new_value = changed.read(uncertain_address, known);
    cfg_read(uncertain_address, data, response);
    if (data === new_value) begin
      program_now = changed;
    end
    else if (data !== old_value) begin
      fail($sformatf("write cut by rst_cfg_n left %08h at %04h, neither the old %08h nor the new %08h", data,
                     uncertain_address, old_value, new_value));
    end
  endtask

  // The entry is first given a known value and another entry is written
  // last, so that a write of the earlier request's data shows up as a value
  // that is neither the old nor the new one.
  task automatic write_cut_by_cfg_reset(bit [15:0] address, bit [31:0] data, int delay);
    cfg_write(address, 32'h0102);
    cfg_write(address ^ 16'h0004, 32'h1F3D);
    @(posedge clk_cfg);
    skew();
    raise_write(address, data, 4'hF, 1'b1, 1'b1);
    @(posedge clk_cfg);
    if (cfg_awready !== 1'b1 || cfg_wready !== 1'b1) begin
      fail("write not taken before the cfg reset");
    end
    skew();
    drop_requests();
    repeat (delay) begin
      @(posedge clk_cfg);
      skew();
    end
    rst_cfg_n = 1'b0;
    @(posedge clk_cfg);
    skew();
    rst_cfg_n = 1'b1;
    wait_cfg_cycles(2);
    resolve_uncertain_write();
  endtask

  task automatic run_resets();

    gap_percent = 15;
    out_ready_percent = 70;
    make_own_program(6);
    write_program(own_program);
    for (int index = 0; index < 10; index++) begin
      queue_random_heads(3, 2, 2);
      queue_no_match_heads(1);
    end
    wait_heads_in(15);

    // core reset in mid-traffic, write in the first clk_cfg cycle after it
    core_reset_in_handshake(3);
    if (no_matches_lost == 0) begin
      fail("no NO_MATCH ending in flight when the core reset came");
    end
    first_cycle_write(16'h0004, 32'h1, RESP_SLVERR, "a core reset");
    core_recover();
    cfg_read_check(16'h0004, 32'h0, 32'hFFFFFFFF, 1'b0);
    cfg_read_check(16'h0024, 32'h0, 32'hFFFFFFFF, 1'b0);
    close_open_head();
    write_program(own_program);
    hold_inputs = 1'b0;
    wait_drain("traffic after a core reset");
    if (no_matches == 0) begin
      fail("no NO_MATCH ending taken after the core reset");
    end
    check_counters();

    // one-cycle core reset ending on the other clk_cfg phase, read first
    queue_random_heads(30, 2, 2);
    close_stream();
    wait_heads_in(10);
    core_reset_in_handshake(1);
    first_cycle_read(16'h0000, RESP_SLVERR, 32'h0, "a one-cycle core reset");
    core_recover();
    cfg_read_check(16'h0000, BLOCK_ID_VALUE, 32'hFFFFFFFF, 1'b0);

    // from the fourth clk_cfg cycle on, accesses are served normally
    for (int length = 1; length < 3; length++) begin
      pulse_core_reset(length);
      first_cycle_read(16'h0000, RESP_OKAY, BLOCK_ID_VALUE, $sformatf("a core reset of %0d cycles", length), 4);
      core_down = 1'b0;
    end

    // accesses while the core is held in reset
    fork
      pulse_core_reset(40);
      begin
        wait_cycles(6);
        cfg_write(16'h0004, 32'h1);
        cfg_read_check(16'h0000);
      end
    join
    core_recover();
    cfg_read_check(16'h0004, 32'h0, 32'hFFFFFFFF, 1'b0);

    // read pending in the core, one-cycle reset on either phase
    for (int offset = 0; offset < 4; offset++) begin
      read_across_core_reset(offset);
    end
    write_program(own_program);
    hold_inputs = 1'b0;
    wait_drain("traffic after core resets");
    check_counters();

    // cfg reset first sampled in a write handshake cycle, traffic running
    queue_random_heads(60, 2, 2);
    queue_no_match_heads(6);
    wait_heads_in(heads_in + 10);
    @(posedge clk_cfg);
    skew();
    raise_write(start_address(1, 15), 32'h0A05, 4'hF, 1'b1, 1'b1);
    rst_cfg_n = 1'b0;
    @(posedge clk_cfg);
    skew();
    drop_requests();
    @(posedge clk_cfg);
    skew();
    rst_cfg_n = 1'b1;
    first_cycle_write(start_address(1, 15), 32'h0B06, RESP_OKAY, "a cfg reset");
    cfg_read_check(start_address(1, 15));

    // cfg reset 0, 1 or 2 cycles after a write handshake, before the request, in
    // the core, and as the answer comes back
    for (int delay = 0; delay < 3; delay++) begin
      write_cut_by_cfg_reset(start_address(1, 14), 32'h0A25 + 32'(delay), delay);
    end

    // cfg reset with a read pending; the next read must not see its data
    @(posedge clk_cfg);
    skew();
    cfg_arvalid = 1'b1;
    cfg_araddr = 16'h0000;
    @(posedge clk_cfg);
    skew();
    cfg_arvalid = 1'b0;
    rst_cfg_n = 1'b0;
    wait_cfg_cycles(2);
    skew();
    rst_cfg_n = 1'b1;
    cfg_read_check(start_address(1, 15));
    cfg_read_check(16'h000C, 32'd4, 32'hFFFFFFFF, 1'b0);

    // trst_n in the middle of an instruction shift, traffic running
    if (tap_state == TAP_RESET) begin
      tap_push(1'b0, 1'b0);
    end
    tap_push(1'b1, 1'b0);
    tap_push(1'b1, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b0, 1'b0);
    tap_push(1'b0, 1'b1);
    tap_push(1'b0, 1'b1);
    tap_run();
    @(negedge tck);
    #(2.0);
    trst_n = 1'b0;
    #(5.0);
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    check_idcode("in the first tck cycles after trst_n");
    wait_drain("traffic across cfg and test resets");
    check_counters();

    // counted NO_MATCH endings are gone by the first normally served cycle
    if (no_matches == 0) begin
      fail("no NO_MATCH ending counted before the last core reset");
    end
    pulse_core_reset(1);
    first_cycle_read(16'h0024, RESP_OKAY, 32'h0, "a core reset with NO_MATCH endings counted", 4);
    core_down = 1'b0;
  endtask

  // ---- configuration port ----

  task automatic run_axi();
    bit [15:0] unmapped [$];
    bit [15:0] address;
    beat_t     held_beat;

    // values after reset
    cfg_read_check(16'h0000, BLOCK_ID_VALUE, 32'hFFFFFFFF, 1'b0);
    cfg_read_check(16'h0004, 32'h0, 32'hFFFFFFFF, 1'b0);
    cfg_read_check(16'h0008, 32'h1, 32'hFFFFFFFF, 1'b0);
    cfg_read_check(16'h000C, 32'd4, 32'hFFFFFFFF, 1'b0);
    check_counters();
    for (int entry = 0; entry < 2 * PORTS; entry++) begin
      cfg_read_check(start_address(entry / PORTS, entry % PORTS));
    end
    for (int index = 0; index < ROWS; index++) begin
      for (int word = 0; word < 3; word++) begin
        cfg_read_check(rule_address(index, word));
      end
    end

    // read and write registers, unused bits set
    cfg_write(16'h0004, 32'hFFFFFFFC);
    cfg_read_check(16'h0004);
    cfg_write(16'h0004, 32'h1);
    cfg_read_check(16'h0004);
    cfg_write(16'h0004, 32'h0);
    cfg_write(16'h0008, 32'hFFFFFFFF);
    cfg_read_check(16'h0008, 32'h1, 32'hFFFFFFFF, 1'b0);
    for (int entry = 0; entry < 2 * PORTS; entry++) begin
      cfg_write(start_address(entry / PORTS, entry % PORTS), rnd());
    end
    for (int entry = 0; entry < 2 * PORTS; entry++) begin
      cfg_read_check(start_address(entry / PORTS, entry % PORTS));
    end

    // the staging register commits with ACTION; its row number is unused
    cfg_write(rule_address(5, 0), 32'hA5A55A5A);
    cfg_write(rule_address(9, 1), 32'hFFFCC0C3);
    cfg_read_check(rule_address(5, 0));
    cfg_read_check(rule_address(9, 1));
    cfg_write(rule_address(3, 2), 32'hFFFFFFFF);
    for (int index = 2; index < 11; index++) begin
      for (int word = 0; word < 3; word++) begin
        cfg_read_check(rule_address(index, word));
      end
    end
    for (int index = 0; index < ROWS; index++) begin
      for (int word = 0; word < 3; word++) begin
        cfg_write(rule_address(index, word), rnd());
      end
    end
    for (int index = 0; index < ROWS; index++) begin
      for (int word = 0; word < 3; word++) begin
        cfg_read_check(rule_address(index, word));
      end
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int word = 0; word < 64; word++) begin
        cfg_write(extract_address(engine, word / 32, word % 32), rnd());
      end
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int word = 0; word < 64; word++) begin
        cfg_read_check(extract_address(engine, word / 32, word % 32));
      end
    end

    // SLVERR: unmapped, unaligned, strobes, read-only
    unmapped = '{16'h0028, 16'h002C, 16'h0040, 16'h00FC, 16'h0180, 16'h01FC, 16'h0200, 16'h100C, 16'h11FC,
                 16'h1200, 16'h1FFC, 16'h2400, 16'h2480, 16'h2FFC, 16'h3000, 16'h8000, 16'hFFFC};
    foreach (unmapped[index]) begin
      cfg_write(unmapped[index], rnd());
      cfg_read_check(unmapped[index]);
    end
    foreach (unmapped[index]) begin
      if (unmapped[index] inside {16'h100C, 16'h11FC}) begin
        cfg_read_check(unmapped[index] - 16'h4);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      cfg_write(16'h0004 + offset, 32'h3);
      cfg_write(start_address(0, 2) + offset, rnd());
      cfg_write(rule_address(4, 2) + offset, rnd());
      cfg_write(extract_address(1, 1, 3) + offset, rnd());
      cfg_read_check(16'h0000 + offset);
      cfg_read_check(start_address(1, 2) + offset);
    end
    for (int strobe = 0; strobe < 15; strobe++) begin
      cfg_write_strobe(16'h0004, 32'h3, 4'(strobe));
      cfg_write_strobe(start_address(0, 7), rnd(), 4'(strobe));
      cfg_write_strobe(extract_address(3, 0, 31), rnd(), 4'(strobe));
      cfg_write_strobe(rule_address(6, 2), rnd(), 4'(strobe));
    end
    cfg_read_check(16'h0004);
    cfg_read_check(start_address(0, 2));
    cfg_read_check(start_address(0, 7));
    cfg_read_check(rule_address(4, 2));
    cfg_read_check(rule_address(6, 2));
    cfg_read_check(extract_address(1, 1, 3));
    cfg_read_check(extract_address(3, 0, 31));
    for (int index = 0; index < 10; index++) begin
      address = 16'(4 * index);
      if (address != 16'h0004 && address != 16'h0008) begin
        cfg_write(address, 32'hFFFFFFFF);
      end
    end
    cfg_read_check(16'h0000, BLOCK_ID_VALUE, 32'hFFFFFFFF, 1'b0);
    cfg_read_check(16'h000C, 32'd4, 32'hFFFFFFFF, 1'b0);
    check_counters();

    // channel orders
    cfg_write_strobe(start_address(1, 2), 32'h0102, 4'hF, 1);
    cfg_read_check(start_address(1, 2));
    cfg_write_strobe(start_address(1, 3), 32'h0203, 4'hF, 2);
    cfg_read_check(start_address(1, 3));
    cfg_write_strobe(extract_address(2, 1, 9), 32'h0ABCDEF1, 4'hF, 1);
    cfg_write_strobe(extract_address(2, 1, 10), 32'h01234567, 4'hF, 2);
    cfg_read_check(extract_address(2, 1, 9));
    cfg_read_check(extract_address(2, 1, 10));
    write_and_read_together(start_address(0, 5), 32'h1D2A, start_address(0, 5));
    write_and_read_together(16'h0004, 32'h1, 16'h0004);
    write_and_read_together(extract_address(1, 0, 5), 32'h0555AAA5, start_address(1, 3));
    cfg_write(16'h0004, 32'h0);
    slow_read_ready(rule_address(7, 1));

    // program, traffic and counters
    make_own_program(6);
    write_program(own_program);
    gap_percent = 20;
    out_ready_percent = 70;
    queue_random_heads(100, 4, 4);
    queue_no_match_heads(8);
    background_reads(60);
    wait_drain("axi traffic");
    check_counters();

    // NO_MATCHES is read-only and keeps its count
    if (no_matches == 0) begin
      fail("axi traffic gave no NO_MATCH ending");
    end
    cfg_write(16'h0024, ~32'(no_matches));
    cfg_write(16'h0024, 32'h0);
    check_counters();
    no_match_read_timing();

    // status with heads held inside, then with a head open
    out_stall = 1'b1;
    queue_random_heads(6, 0, 0);
    wait_heads_in(heads_in + 6);
    wait_cycles(60);
    cfg_read_check(16'h0008, 32'h2, 32'h1F, 1'b0);
    out_stall = 1'b0;
    wait_drain("held heads");
    queue_random_heads(1, 0, 0);
    held_beat = drive_queue.pop_back();
    wait_heads_in(heads_in + 1);
    wait_cycles(60);
    cfg_read_check(16'h0008, 32'h0, 32'h1, 1'b0);
    drive_queue.push_back(held_beat);
    wait_drain("open head");
    cfg_read_check(16'h0008, 32'h1, 32'h1F, 1'b0);

    // outputs stalled: the reorder slots fill and in_ready drops
    gap_percent = 0;
    out_stall = 1'b1;
    queue_random_heads(90, 0, 0);
    wait_cycles(400);
    $display("%0d heads in flight with the output stalled", expect_queue.size() + head_open);
    if (expect_queue.size() + head_open > 65 || expect_queue.size() + head_open < 64) begin
      fail($sformatf("%0d heads taken while the output was stalled, with 64 reorder slots",
                     expect_queue.size() + head_open));
    end
    if (out_valid !== 1'b1) begin
      fail("no vector offered while out_ready is low and heads are done");
    end
    out_stall = 1'b0;
    wait_drain("stalled output");

    // pause in mid-traffic, idle, resume
    gap_percent = 0;
    queue_random_heads(200, 0, 0);
    wait_heads_in(heads_in + 40);
    cfg_write(16'h0004, 32'h2);
    expect_inputs_closed = 1'b1;
    closed_head_starts = 0;
    poll_status(0, 1'b1, "PAUSE never reached IDLE");
    if (expect_queue.size() != 0 || head_open) begin
      fail($sformatf("STATUS.IDLE read with %0d heads in flight", expect_queue.size()));
    end
    wait_cycles(40);
    if (closed_head_starts != 0) begin
      fail($sformatf("%0d heads taken after PAUSE was written", closed_head_starts));
    end
    cfg_read_check(16'h0004);
    expect_inputs_closed = 1'b0;
    cfg_write(16'h0004, 32'h0);
    wait_heads_in(heads_in + 10, 400);
    gap_percent = 20;
    wait_drain("traffic after PAUSE");
    check_counters();

    // access during a core reset
    fork
      pulse_core_reset(30);
      begin
        wait_cycles(4);
        cfg_write(start_address(0, 1), 32'h1F3F);
        cfg_read_check(16'h000C);
      end
    join
    core_recover();
    cfg_read_check(start_address(0, 1));
    cfg_read_check(16'h0008, 32'h1, 32'h1F, 1'b0);
  endtask

  // A read takes the counters some clk_core cycles after its address
  // handshake (three, by the interface). A NO_MATCH vector is taken at each
  // offset from the handshake in turn, once under a read of PARSE_ERRORS
  // and once under a read of NO_MATCHES. Both count the vector, so both
  // must leave it out at the same offsets, and the offsets must reach the
  // cycle of the read, where the value before the vector is returned.
  task automatic no_match_read_timing();
    bit    counted [2];
    string verdict [2];
    int    first_left_out = -1;
    int    ready_percent;

    ready_percent = out_ready_percent;
    out_ready_percent = 100;
    for (int offset = 0; offset < 6; offset++) begin
      read_across_vector(16'h0020, offset, counted[0]);
      read_across_vector(16'h0024, offset, counted[1]);
      if (counted[1] !== counted[0]) begin
        foreach (counted[index]) begin
          verdict[index] = counted[index] ? "counted" : "left out";
        end
        fail($sformatf("vector taken %0d cycles after the read address: %s by PARSE_ERRORS, %s by NO_MATCHES",
                       offset, verdict[0], verdict[1]));
      end
      if (!counted[1] && first_left_out < 0) begin
        first_left_out = offset;
      end
    end
    if (first_left_out <= 0) begin
      fail("the NO_MATCH vectors did not straddle the cycle in which the core reads NO_MATCHES");
    end
    else begin
      $display("NO_MATCHES leaves out a vector taken %0d or more core cycles after the read address", first_left_out);
    end
    out_ready_percent = ready_percent;
  endtask

  // One NO_MATCH vector taken offset core cycles after the address handshake
  // of a counter read; counted is set when the read value includes it.
  task automatic read_across_vector(input bit [15:0] address, input int offset, output bit counted);
    bit [31:0] value;
    bit [31:0] data;
    bit [1:0]  response;
    bit        read_taken;
    bit        vector_taken;
    bit        answered;
    bit [3:0]  ending;
    int        edges;
    string     what;

    // vector held at the output
    counted = 1'b0;
    out_stall = 1'b1;
    queue_no_match_heads(1);
    edges = 0;
    while (out_valid !== 1'b1 && edges < 2000) begin
      @(posedge clk_core);
      edges++;
    end
    if (out_valid !== 1'b1 || expect_queue.size() != 1) begin
      fail("no NO_MATCH vector waiting at the output");
    end
    value = 32'(address == 16'h0020 ? parse_errors : no_matches);
    cfg_read_check(address, value, 32'hFFFFFFFF, 1'b0);

    // Counted from a clk_cfg edge, so even edges are clk_cfg edges. The
    // read address is taken at edge 2, and out_ready is high for the one
    // core cycle before edge 2 + offset.
    @(posedge clk_cfg);
    skew();
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    out_stall = offset != 0;
    read_taken = 1'b0;
    vector_taken = 1'b0;
    answered = 1'b0;
    ending = '0;
    data = '0;
    response = 2'b11;
    edges = 0;
    while ((edges < 2 + offset || !answered) && edges < 2 * axi_timeout) begin
      @(posedge clk_core);
      edges++;
      if (edges == 2) begin
        read_taken = cfg_arvalid === 1'b1 && cfg_arready === 1'b1;
      end
      if (edges == 2 + offset) begin
        vector_taken = out_valid === 1'b1 && out_ready === 1'b1;
        ending = out_error;
      end
      if (edges > 2 && edges % 2 == 0 && cfg_rvalid === 1'b1 && cfg_rready === 1'b1) begin
        answered = 1'b1;
        response = cfg_rresp;
        data = cfg_rdata;
      end
      skew();
      if (edges == 2) begin
        cfg_arvalid = 1'b0;
      end
      if (edges == offset) begin
        out_stall = 1'b0;
      end
      if (edges == offset + 1) begin
        out_stall = 1'b1;
      end
    end

    // the read returns the count before or after the vector, and the next read after it
    what = $sformatf("read of %04h across a NO_MATCH vector %0d cycles later", address, offset);
    if (!read_taken || !vector_taken || ending !== END_NO_MATCH || !answered) begin
      fail($sformatf("%s: read taken %0b, vector taken %0b, ending %0d, answered %0b", what, read_taken,
                     vector_taken, ending, answered));
    end
    else if (response !== RESP_OKAY || (data !== value && data !== value + 32'h1)) begin
      fail($sformatf("%s: response %0d data %08h, expected OKAY with %08h or %08h", what, response, data, value,
                     value + 32'h1));
    end
    counted = data === value + 32'h1;
    cfg_read_check(address, value + 32'h1, 32'hFFFFFFFF, 1'b0);
    out_stall = 1'b0;
    wait_drain("NO_MATCH vector across a counter read");
  endtask

  // write and read presented in one cycle; the write goes first
  task automatic write_and_read_together(bit [15:0] write_to, bit [31:0] data, bit [15:0] read_from);
    bit [1:0]   write_response;
    bit [1:0]   read_response;
    bit [31:0]  read_data;
    bit         write_answered;
    bit         read_answered;
    bit         known;
    bit         address_taken;
    bit         data_taken;
    bit         read_taken;
    int         cycles;
    prs_program changed;
    bit [31:0]  expected;
    changed = program_now.copy();
    changed.write(write_to, data);
    expected = changed.read(read_from, known);
    @(posedge clk_cfg);
    skew();
    raise_write(write_to, data, 4'hF, 1'b1, 1'b1);
    cfg_arvalid = 1'b1;
    cfg_araddr = read_from;
    write_answered = 1'b0;
    read_answered = 1'b0;
    cycles = 0;
    while ((!write_answered || !read_answered) && cycles < axi_timeout) begin
      @(posedge clk_cfg);
      address_taken = cfg_awvalid === 1'b1 && cfg_awready === 1'b1;
      data_taken = cfg_wvalid === 1'b1 && cfg_wready === 1'b1;
      read_taken = cfg_arvalid === 1'b1 && cfg_arready === 1'b1;
      if (cfg_bvalid === 1'b1 && cfg_bready === 1'b1) begin
        write_answered = 1'b1;
        write_response = cfg_bresp;
      end
      if (cfg_rvalid === 1'b1 && cfg_rready === 1'b1) begin
        read_answered = 1'b1;
        read_response = cfg_rresp;
        read_data = cfg_rdata;
      end
      cycles++;
      skew();
      if (address_taken) begin
        cfg_awvalid = 1'b0;
      end
      if (data_taken) begin
        cfg_wvalid = 1'b0;
      end
      if (read_taken) begin
        cfg_arvalid = 1'b0;
      end
    end
    if (!write_answered || !read_answered) begin
      fail($sformatf("write to %04h with read of %04h in one cycle got no response", write_to, read_from));
      drop_requests();
    end
    else if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      fail($sformatf("write to %04h with read of %04h in one cycle: responses %0d and %0d", write_to, read_from,
                     write_response, read_response));
    end
    else if (read_data !== expected) begin
      fail($sformatf("read of %04h presented with a write to %04h gave %08h, expected %08h", read_from, write_to,
                     read_data, expected));
    end
  endtask

  // read data must hold while rready is low
  task automatic slow_read_ready(bit [15:0] address);
    bit [31:0] first;
    bit        known;
    bit        read_taken;
    int        cycles = 0;
    @(posedge clk_cfg);
    skew();
    cfg_rready = 1'b0;
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    do begin
      @(posedge clk_cfg);
      read_taken = cfg_arvalid === 1'b1 && cfg_arready === 1'b1;
      cycles++;
      skew();
      if (read_taken) begin
        cfg_arvalid = 1'b0;
      end
    end while (cfg_rvalid !== 1'b1 && cycles < axi_timeout);
    first = cfg_rdata;
    repeat (3) begin
      @(posedge clk_cfg);
      if (cfg_rvalid !== 1'b1 || cfg_rdata !== first) begin
        fail("read response changed before rready");
      end
    end
    skew();
    cfg_rready = 1'b1;
    @(posedge clk_cfg);
    skew();
    if (first !== program_now.read(address, known)) begin
      fail($sformatf("read of %04h with a slow rready gave %08h", address, first));
    end
  endtask

  // ---- memory BIST ----

  task automatic bist_run_under_traffic();
    longint  drained;
    longint  finished;
    realtime drained_time;
    int      cycles;

    gap_percent = 0;
    out_ready_percent = 70;
    queue_random_heads(150, 0, 0);
    wait_heads_in(heads_in + 30);
    extract_blocked = 2;
    set_mbist_request(1'b1);
    wait_cycles(8);
    closed_head_starts = 0;
    closed_in_ready_cycles = 0;
    closed_out_valid_cycles = 0;
    first_in_ready_cycle = -1;
    expect_inputs_closed = 1'b1;

    // drain
    cycles = 0;
    while ((expect_queue.size() > 0 || head_open) && cycles < 4000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (expect_queue.size() > 0 || head_open) begin
      fail("heads in flight were not delivered before memory BIST");
    end
    out_ready_percent = 100;
    @(posedge clk_core);
    #(0.05);
    hold_inputs = 1'b1;
    drained = core_cycle;
    drained_time = $realtime;
    first_in_ready_cycle = -1;
    closed_in_ready_cycles = 0;
    expect_outputs_closed = 1'b1;
    extract_blocked = 1;
    if (closed_head_starts != 0) begin
      fail($sformatf("%0d heads taken after the memory BIST request", closed_head_starts));
    end

    // during the run
    cfg_read_check(16'h0008, 32'h10, 32'h10, 1'b0);
    cfg_read_check(extract_address(0, 0, 0));
    cfg_write(extract_address(2, 1, 7), 32'h0123456);
    cfg_read_check(extract_address(3, 1, 31));
    cfg_read_check(rule_address(3, 0));
    cfg_read_check(start_address(0, 3));

    // trst_n does not stop the run
    @(negedge tck);
    #(3.0);
    trst_n = 1'b0;
    #(6.0);
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    check_idcode("after trst_n during memory BIST");

    cycles = 0;
    while (first_in_ready_cycle < 0 && cycles < 8000) begin
      @(posedge clk_core);
      cycles++;
    end
    finished = first_in_ready_cycle;
    expect_inputs_closed = 1'b0;
    expect_outputs_closed = 1'b0;
    extract_blocked = 2;
    if (finished < 0) begin
      fail("in_ready never rose after memory BIST");
    end
    else begin
      $display("memory BIST held the block %0d cycles after it drained", finished - drained);
      // The power analysis of memory BIST takes its window from these two figures.
      $display("FIGURE bist_window_start_ns %0.3f", drained_time);
      $display("FIGURE bist_window_end_ns %0.3f", first_in_ready_time);
      if (finished - drained < 1000 || finished - drained > 2600) begin
        fail($sformatf("memory BIST run took %0d cycles after the drain", finished - drained));
      end
    end
    if (closed_out_valid_cycles != 0) begin
      fail($sformatf("out_valid high in %0d cycles of memory BIST", closed_out_valid_cycles));
    end
    program_now = program_now.copy();
    program_now.forget_extract();
    wait_cycles(4);
    extract_blocked = 0;
  endtask

  task automatic run_mbist();
    bit [3:0]  captured_ir;
    bit [31:0] captured;
    bit [15:0] status;
    longint    started;

    // test access port
    check_idcode("after trst_n");
    tap_shift_ir(4'b1111, captured_ir);
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("instruction register captured %b", captured_ir));
    end
    tap_shift_dr(32'h0000_01B5, 10, captured);
    if (captured[9:0] !== {9'h1B5, 1'b0}) begin
      fail($sformatf("BYPASS shifted out %03h", captured[9:0]));
    end
    tap_instruction(4'b0101);
    tap_shift_dr(32'h0000_0096, 9, captured);
    if (captured[8:0] !== {8'h96, 1'b0}) begin
      fail($sformatf("unused instruction shifted out %03h instead of BYPASS", captured[8:0]));
    end
    tap_instruction(4'b0001);
    check_idcode("after the IDCODE instruction");
    read_mbist_status(status);
    if (status !== 16'h0000) begin
      fail($sformatf("MBIST_STATUS %04h before any run", status));
    end
    tap_instruction(4'b1111);
    tap_reset_by_tms();
    check_idcode("after Test-Logic-Reset");

    // run under traffic
    make_own_program(6);
    write_program(own_program);
    bist_run_under_traffic();
    read_mbist_status(status);
    if (status !== 16'h0001) begin
      fail($sformatf("MBIST_STATUS %04h after the run, expected done and no failure", status));
    end
    cfg_read_check(16'h0008, 32'h08, 32'h18, 1'b0);
    cfg_write(16'h0008, 32'h08);
    cfg_read_check(16'h0008, 32'h00, 32'h18, 1'b0);
    for (int index = 0; index < ROWS; index += 5) begin
      cfg_read_check(rule_address(index, 1));
    end
    cfg_read_check(start_address(1, 9));
    write_extract(own_program);
    hold_inputs = 1'b0;
    wait_drain("traffic after memory BIST");
    check_counters();

    // trst_n dropped the request, so writing 1 starts a new run; a second
    // request during it is ignored
    set_mbist_request(1'b1);
    started = core_cycle;
    poll_status(4, 1'b1, "no memory BIST run after trst_n dropped the request", 20);
    set_mbist_request(1'b0);
    set_mbist_request(1'b1);
    poll_status(4, 1'b0, "second memory BIST run never ended", 400);
    if (core_cycle - started > 2800) begin
      fail($sformatf("a run with a second request took %0d cycles", core_cycle - started));
    end
    read_mbist_status(status);
    if (status !== 16'h0001) begin
      fail($sformatf("MBIST_STATUS %04h after the second run", status));
    end
    program_now = program_now.copy();
    program_now.forget_extract();

    // core reset stops a run and clears done
    set_mbist_request(1'b0);
    set_mbist_request(1'b1);
    wait_cycles(200);
    pulse_core_reset(2);
    core_recover();
    read_mbist_status(status);
    if (status !== 16'h0000) begin
      fail($sformatf("MBIST_STATUS %04h after a core reset stopped the run", status));
    end
    cfg_read_check(16'h0008, 32'h01, 32'h1F, 1'b0);
    program_now = program_now.copy();
    program_now.forget_extract();
    write_program(own_program);
    queue_random_heads(60, 2, 2);
    close_stream();
    gap_percent = 10;
    wait_drain("traffic after a stopped run");
    check_counters();
    bist_meets_program_read();
  endtask

  // The SRAM models short bits N and N+1 under +sram_short=N, and only the
  // alternating background writes different values to them. Every collar
  // must flag the short, and a core reset must clear the fail bits again.
  task automatic run_bist_short();
    int        short_bit;
    bit [15:0] status;
    longint    closed;

    if (!$value$plusargs("sram_short=%d", short_bit)) begin
      fail("no +sram_short given, so no short was planted in the SRAM models");
      return;
    end
    $display("SRAM bits %0d and %0d shorted in every macro", short_bit, short_bit + 1);

    // idle block
    cfg_read_check(16'h0008, 32'h01, 32'h1F, 1'b0);
    read_mbist_status(status);
    if (status !== 16'h0000) begin
      fail($sformatf("MBIST_STATUS %04h before any run", status));
    end

    // run
    set_mbist_request(1'b1);
    poll_status(4, 1'b1, "memory BIST never held the block", 20);
    expect_inputs_closed = 1'b1;
    closed = core_cycle;
    poll_status(4, 1'b0, "memory BIST run never ended", 400);
    wait_cycles(2);
    expect_inputs_closed = 1'b0;
    read_mbist_status(status);
    if (status !== 16'hFFFF) begin
      fail($sformatf("MBIST_STATUS %04h with the short planted, expected ffff (done, every macro failed)",
                     status));
    end

    // block after the run
    if (first_in_ready_cycle < 0) begin
      fail("in_ready did not rise after memory BIST");
    end
    else if (first_in_ready_cycle - closed < 1000) begin
      fail($sformatf("in_ready rose %0d cycles into memory BIST", first_in_ready_cycle - closed));
    end
    else begin
      $display("in_ready rose %0d cycles after the run was seen holding the block", first_in_ready_cycle - closed);
    end
    cfg_read_check(16'h0008, 32'h09, 32'h1F, 1'b0);
    cfg_write(16'h0008, 32'h08);
    cfg_read_check(16'h0008, 32'h01, 32'h1F, 1'b0);
    pulse_core_reset(2);
    core_recover();
    read_mbist_status(status);
    if (status !== 16'h0000) begin
      fail($sformatf("MBIST_STATUS %04h after a core reset", status));
    end
  endtask

  // An extract read that meets a run request is either refused or served
  // from the program before the run takes the SRAM, so it never returns
  // another word. The read is placed a few clk_cfg cycles after Update-DR,
  // which covers the cycles in which it is still pending when the request
  // reaches the core, and the SRAM output holds another word beforehand.
  // A core reset stops each run.
  task automatic bist_meets_program_read();
    bit [31:0] word;
    int        served;
    for (int engine = 0; engine < ENGINES; engine++) begin
      served = 0;
      for (int delay = 0; delay < 4; delay++) begin
        word = rnd() & 32'h0FFFFFFF;
        cfg_write(extract_address(engine, 1, 20), word);
        cfg_write(extract_address(engine, 1, 21), word ^ 32'h0FFFFFFF);
        cfg_read_check(extract_address(engine, 1, 21));
        set_mbist_request(1'b0);
        extract_blocked = 2;
        fork
          set_mbist_request(1'b1);
          begin
            wait (tap_state == TAP_UPDATE_DR);
            wait_cfg_cycles(delay);
            cfg_read_check(extract_address(engine, 1, 20));
            served += read_answer == RESP_OKAY;
          end
        join
        pulse_core_reset(2);
        core_recover();
        extract_blocked = 0;
        program_now = program_now.copy();
        program_now.forget_extract();
      end

      // the reads must straddle the request, or none of them met it
      if (served == 0 || served == 4) begin
        fail($sformatf("%0d of 4 extract reads around a run request served in engine %0d", served, engine));
      end
    end
  endtask

  // ---- one-cycle resets ----

  // Power-up with the shortest resets that the chip may give: one clk_core
  // edge and one clk_cfg edge low, trst_n held low and tck stopped.
  task automatic start_short_run();
    trst_n = 1'b0;
    tck_stopped = 1'b1;
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    initial_reset_done = 1'b1;
    wait_cfg_cycles(5);
  endtask

  // in_ready must stay high while neither pause, BIST nor a full block may hold it
  task automatic watch_in_ready(int cycles, string what);
    int low = 0;
    longint first_low = -1;
    repeat (cycles) begin
      @(posedge clk_core);
      if (in_ready !== 1'b1) begin
        low++;
        if (first_low < 0) begin
          first_low = core_cycle;
        end
      end
    end
    if (low > 0) begin
      fail($sformatf("in_ready low or unknown in %0d of %0d cycles %s, first in cycle %0d", low, cycles, what,
                     first_low));
    end
  endtask

  // A one-cycle core reset after power-up and another in mid-traffic, the
  // BIST request low throughout. Neither may start a memory BIST run, and
  // the block must come back as after any core reset.
  task automatic run_core_reset_short();
    make_own_program(6);

    // programming right after power-up
    fork
      watch_in_ready(1600, "after one-cycle resets from power-up");
      begin
        cfg_read_check(16'h0008, 32'h01, 32'hFFFFFFFF, 1'b0);
        cfg_read_check(16'h0004, 32'h0, 32'hFFFFFFFF, 1'b0);
        check_counters();
        write_program(own_program);
        cfg_read_check(16'h0008, 32'h01, 32'hFFFFFFFF, 1'b0);
      end
    join
    for (int engine = 0; engine < ENGINES; engine++) begin
      cfg_read_check(extract_address(engine, 0, 2 * engine));
      cfg_read_check(extract_address(engine, 1, 31 - engine));
    end

    // one-cycle reset under traffic
    gap_percent = 15;
    out_ready_percent = 70;
    queue_random_heads(80, 2, 2);
    close_stream();
    wait_heads_in(30);
    core_reset_in_handshake(1);
    fork
      watch_in_ready(1600, "after a one-cycle core reset in mid-traffic");
      begin
        core_recover();
        cfg_read_check(16'h0008, {31'b0, !head_open}, 32'h19, 1'b0);
        cfg_read_check(16'h0004, 32'h0, 32'hFFFFFFFF, 1'b0);
        check_counters();
        for (int index = 0; index < ROWS; index += 7) begin
          cfg_read_check(rule_address(index, 1));
        end
        cfg_read_check(start_address(0, 4));
        cfg_read_check(start_address(1, 11));
        for (int engine = 0; engine < ENGINES; engine++) begin
          cfg_read_check(extract_address(engine, 0, 2 * engine));
        end
        repeat (20) begin
          wait_cycles(60);
          cfg_read_check(16'h0008, 32'h0, 32'h18, 1'b0);
        end
      end
    join

    // traffic resumes on the program written again
    close_open_head();
    write_program(own_program);
    hold_inputs = 1'b0;
    wait_drain("traffic after a one-cycle core reset");
    check_counters();
    cfg_read_check(16'h0008, 32'h01, 32'hFFFFFFFF, 1'b0);
  endtask

  // ---- throughput with mixed parse depths ----

  // One looping row takes every head through eight transitions to DEPTH.
  // Port 1 starts in ACCEPT in both banks, so its heads end with no
  // transition. Every built engine gets the same two extract words.
  task automatic write_depth_program();
    row_t      row;
    bit [27:0] word;
    row = '0;
    row.valid = 2'b11;
    row.state_mask = 6'h3F;
    row.advance = 6'd1;
    cfg_write(rule_address(0, 0), key_word(row));
    cfg_write(rule_address(0, 1), state_word(row));
    cfg_write(rule_address(0, 2), action_word(row));
    for (int entry = 0; entry < 2 * PORTS; entry++) begin
      cfg_write(start_address(entry / PORTS, entry % PORTS), entry % PORTS == 1 ? STATE_ACCEPT : 0);
    end
    word = {1'b1, 5'd20, 5'd3, 3'd3, 1'b1, 5'd5, 5'd0, 3'd7};
    for (int engine = 0; engine < BUILT_ENGINES; engine++) begin
      for (int bank = 0; bank < 2; bank++) begin
        cfg_write(extract_address(engine, bank, 0), {4'b0, word});
      end
    end
  endtask

  // count heads of 128 bytes; every short_every-th head goes to port 1
  // (none when short_every is 0)
  function automatic void queue_depth_heads(int count, int short_every);
    bit [1023:0] head;
    bit [31:0]   rows_hit;
    bit          ambiguous;
    bit [3:0]    expected;
    vector_t     result;
    beat_t       beat;
    beat.from_case = 1'b0;
    beat.length = 14'd128;
    for (int index = 0; index < count; index++) begin
      for (int part = 0; part < 32; part++) begin
        head[32 * part +: 32] = rnd();
      end
      beat.port = (short_every > 0 && index % short_every == short_every - 1) ? 4'd1 : 4'd0;
      expected = beat.port == 4'd1 ? END_ACCEPT : END_DEPTH;
      result = parse(head, 128, program_now.bank, program_now.start[program_now.bank * PORTS + beat.port],
                     program_now, program_now, 9, rows_hit, ambiguous);
      if (result.error !== expected) begin
        fail($sformatf("depth head on port %0d parses to ending %0d", beat.port, result.error));
      end
      beat.sop = 1'b1;
      beat.data = head[511:0];
      drive_queue.push_back(beat);
      beat.sop = 1'b0;
      beat.data = head[1023:512];
      drive_queue.push_back(beat);
    end
  endfunction

  // Heads per cycle at the output between vectors first and last. The
  // span is a whole number of engine rounds, so a steady block gives
  // exactly BUILT_ENGINES heads in eight cycles.
  function automatic real window_rate(int first, int last);
    return real'(last - first) / real'(out_cycles[last] - out_cycles[first]);
  endfunction

  // Back-to-back heads started at core cycle phase modulo 8. With four
  // engines the output register is busy in every other cycle, so one
  // lost cycle in the window already fails. Other engine counts fill it
  // in no fixed pattern, and six cycles are allowed for the window's edges.
  task automatic depth_segment(int short_every, int phase, int heads, output real rate);
    int first;
    int last;
    int slack;
    wait_drain("depth mix");
    do begin
      @(posedge clk_core);
      skew();
    end while (core_cycle % 8 != phase);
    out_cycles.delete();
    out_times.delete();
    measure = 1'b1;
    queue_depth_heads(heads, short_every);
    wait_drain("depth mix");
    measure = 1'b0;
    first = 32;
    last = first + (heads - 64) / BUILT_ENGINES * BUILT_ENGINES;
    rate = 0.0;
    if (out_cycles.size() != heads) begin
      fail($sformatf("%0d vectors measured of %0d heads", out_cycles.size(), heads));
      return;
    end
    rate = window_rate(first, last);
    slack = BUILT_ENGINES == 4 ? 0 : 6;
    if (8 * (last - first) < BUILT_ENGINES * (out_cycles[last] - out_cycles[first] - slack)) begin
      fail($sformatf("%0d heads in %0d cycles (%0.4f heads per cycle), short head every %0d, start phase %0d",
                     last - first, out_cycles[last] - out_cycles[first], rate, short_every, phase));
    end
  endtask

  task automatic run_depth_mix();
    int  mixes [3] = '{8, 3, 5};
    real rate;
    real lowest;
    write_depth_program();
    gap_percent = 0;
    out_ready_percent = 100;
    foreach (mixes[index]) begin
      lowest = 1.0;
      for (int phase = 0; phase < 8; phase++) begin
        depth_segment(mixes[index], phase, 240, rate);
        lowest = rate < lowest ? rate : lowest;
      end
      $display("short head every %0d: lowest %0.4f heads per cycle over the eight start phases", mixes[index],
               lowest);
    end
    out_cycles.delete();
    check_counters();
  endtask

  // Offer beats at beats_per_frame in every frame of FRAME_CYCLES cycles,
  // with the free cycles placed at random in each frame. A beat held back
  // by in_ready is made up later, back to back, so that the input offers
  // exactly that rate over any long window.
  localparam int FRAME_CYCLES = 32;

  task automatic paced_input(int beats_per_frame);
    bit offer [FRAME_CYCLES];
    int idle;
    int slot;
    int total;
    int allowed;
    total = drive_queue.size();
    allowed = 0;
    while (drive_queue.size() > 0) begin
      foreach (offer[index]) begin
        offer[index] = 1'b1;
      end
      idle = 0;
      while (idle < FRAME_CYCLES - beats_per_frame) begin
        slot = rnd_below(FRAME_CYCLES);
        if (offer[slot]) begin
          offer[slot] = 1'b0;
          idle++;
        end
      end
      for (slot = 0; slot < FRAME_CYCLES && drive_queue.size() > 0; slot++) begin
        allowed += offer[slot];
        hold_inputs = total - drive_queue.size() >= allowed;
        @(posedge clk_core);
        skew();
      end
    end
    hold_inputs = 1'b0;
  endtask

  // Full-depth heads, back to back or at BUILT_ENGINES heads in eight cycles.
  // Heads are counted in a window of whole 8-cycle rounds after the block
  // has filled. Six heads are allowed for the window's edges, because the
  // random gaps bunch heads within a frame; a lost cycle in every round
  // would cost some thirty.
  task automatic full_depth_segment(bit paced, int heads);
    longint start;
    longint stop;
    int     frames;
    int     counted;
    string  what;
    what = paced ? $sformatf("%0d heads in eight cycles, random gaps", BUILT_ENGINES) : "back to back";
    wait_drain("full depth");
    out_cycles.delete();
    out_times.delete();
    measure = 1'b1;
    queue_depth_heads(heads, 0);
    if (paced) begin
      paced_input(FRAME_CYCLES / 4 * BUILT_ENGINES);
    end
    wait_drain("full depth");
    measure = 1'b0;
    if (out_cycles.size() != heads) begin
      fail($sformatf("%0d vectors measured of %0d heads", out_cycles.size(), heads));
      return;
    end
    start = out_cycles[40];
    frames = (out_cycles[heads - 40] - start) / 8;
    stop = start + 8 * frames;
    counted = 0;
    foreach (out_cycles[index]) begin
      counted += out_cycles[index] >= start && out_cycles[index] < stop;
    end
    $display("full depth, %s: %0d heads in %0d cycles, %0.4f heads per cycle", what, counted, 8 * frames,
             real'(counted) / real'(8 * frames));
    if (counted + 6 < BUILT_ENGINES * frames) begin
      fail($sformatf("full depth, %s: %0d heads in %0d cycles (%0.4f heads per cycle), expected %0d", what,
                     counted, 8 * frames, real'(counted) / real'(8 * frames), BUILT_ENGINES * frames));
    end
  endtask

  task automatic run_full_depth();
    cfg_read_check(16'h000C, BUILT_ENGINES, 32'hFFFFFFFF, 1'b0);
    write_depth_program();
    gap_percent = 0;
    out_ready_percent = 100;
    full_depth_segment(1'b0, 1000);
    full_depth_segment(1'b1, 1000);
    out_cycles.delete();
    check_counters();
  endtask

  // ---- write and read order on the configuration port ----

  // A write W1 (address and data together) in cycle 0, its response held
  // for hold cycles after bvalid rises (0: bready stays high). The write W2
  // to target is presented in write_cycle and a read of target in
  // read_cycle, both counted in clk_cfg cycles from cycle 0. Without W1
  // (first_write clear) W2 goes in cycle 0.
  task automatic ordered_accesses(bit first_write, bit [15:0] first_to, bit [31:0] first_data, int hold,
                                  bit [15:0] target, bit [31:0] data, int write_cycle, int read_cycle);
    bit [1:0]   write_responses [$];
    bit [1:0]   read_response;
    bit [31:0]  read_data;
    bit [31:0]  expected;
    bit         known;
    bit         address_taken;
    bit         data_taken;
    bit         read_taken;
    bit         response_seen;
    bit         read_done;
    int         held;
    int         cycle;
    string      what;
    prs_program changed;

    changed = program_now.copy();
    if (first_write) begin
      changed.write(first_to, first_data);
    end
    changed.write(target, data);
    expected = changed.read(target, known);
    what = $sformatf("read of %04h in cycle %0d, write of %08h to it in cycle %0d", target, read_cycle, data,
                     write_cycle);
    if (first_write) begin
      what = {what, $sformatf(", behind a write to %04h with its response held %0d cycles", first_to, hold)};
    end

    @(posedge clk_cfg);
    skew();
    cfg_bready = hold == 0;
    if (first_write) begin
      raise_write(first_to, first_data, 4'hF, 1'b1, 1'b1);
    end
    if (write_cycle == 0) begin
      raise_write(target, data, 4'hF, 1'b1, 1'b1);
    end
    if (read_cycle == 0) begin
      cfg_arvalid = 1'b1;
      cfg_araddr = target;
    end
    read_done = 1'b0;
    held = 0;
    cycle = 0;
    while ((write_responses.size() < 1 + first_write || !read_done) && cycle < axi_timeout) begin
      @(posedge clk_cfg);
      address_taken = cfg_awvalid === 1'b1 && cfg_awready === 1'b1;
      data_taken = cfg_wvalid === 1'b1 && cfg_wready === 1'b1;
      read_taken = cfg_arvalid === 1'b1 && cfg_arready === 1'b1;
      response_seen = cfg_bvalid === 1'b1;
      if (cfg_bvalid === 1'b1 && cfg_bready === 1'b1) begin
        write_responses.push_back(cfg_bresp);
      end
      if (cfg_rvalid === 1'b1 && cfg_rready === 1'b1) begin
        read_done = 1'b1;
        read_response = cfg_rresp;
        read_data = cfg_rdata;
      end
      cycle++;
      skew();
      if (cycle == 1 && first_write && write_cycle > 0 && !(address_taken && data_taken)) begin
        fail($sformatf("first write not taken by an idle slave (%s)", what));
      end
      if (address_taken) begin
        cfg_awvalid = 1'b0;
      end
      if (data_taken) begin
        cfg_wvalid = 1'b0;
      end
      if (read_taken) begin
        cfg_arvalid = 1'b0;
      end

      // the first response is held, the rest are taken at once
      if (write_responses.size() > 0) begin
        cfg_bready = 1'b1;
      end
      else if (response_seen) begin
        held++;
        if (held >= hold) begin
          cfg_bready = 1'b1;
        end
      end
      if (cycle == write_cycle) begin
        raise_write(target, data, 4'hF, 1'b1, 1'b1);
      end
      if (cycle == read_cycle) begin
        cfg_arvalid = 1'b1;
        cfg_araddr = target;
      end
    end
    cfg_bready = 1'b1;

    if (write_responses.size() < 1 + first_write || !read_done) begin
      fail($sformatf("%s: %0d write responses, read answered %0b", what, write_responses.size(), read_done));
      drop_requests();
      wait_cfg_cycles(axi_timeout);
    end
    else if (write_responses[$] !== RESP_OKAY || write_responses[0] !== RESP_OKAY || read_response !== RESP_OKAY) begin
      fail($sformatf("%s: write responses %0d and %0d, read response %0d", what, write_responses[0],
                     write_responses[$], read_response));
    end
    else if (read_data !== expected) begin
      fail($sformatf("%s: read gave %08h, expected %08h", what, read_data, expected));
    end
  endtask

  // new value for register, unlike both earlier ones
  function automatic bit [31:0] fresh_value(bit [15:0] address, bit [31:0] old_value, bit [31:0] other);
    bit [31:0] value;
    bit [31:0] mask;
    mask = address == 16'h0004 ? 32'h3 : (address < 16'h1000 ? 32'h1F3F : 32'h0FFFFFFF);
    do begin
      value = rnd() & mask;
    end while (value == old_value || value == other);
    return value;
  endfunction

  task automatic run_axi_order();
    bit [15:0] targets [3];
    bit [15:0] first_to;
    bit [31:0] base;
    bit [31:0] first_data;
    bit [31:0] data;
    bit        known;

    targets[0] = start_address(0, 6);
    targets[1] = extract_address(2, 1, 17);
    targets[2] = 16'h0004;
    foreach (targets[index]) begin
      // both channels and a read together, behind a held response
      for (int hold = 3; hold <= 10; hold++) begin
        base = fresh_value(targets[index], 32'h0, 32'h0);
        cfg_write(targets[index], base);
        first_to = hold % 2 == 1 ? targets[index] : start_address(1, 9);
        first_data = fresh_value(first_to, base, program_now.read(first_to, known));
        data = fresh_value(targets[index], base, first_data);
        ordered_accesses(1'b1, first_to, first_data, hold, targets[index], data, 1, 1);
      end

      // a read one or two cycles after a complete write, idle or behind a held response
      for (int delay = 1; delay <= 2; delay++) begin
        base = fresh_value(targets[index], 32'h0, 32'h0);
        cfg_write(targets[index], base);
        data = fresh_value(targets[index], base, base);
        ordered_accesses(1'b0, 16'h0, 32'h0, 0, targets[index], data, 0, delay);
        for (int hold = 3; hold <= 6; hold += 3) begin
          base = fresh_value(targets[index], 32'h0, 32'h0);
          cfg_write(targets[index], base);
          first_data = fresh_value(start_address(1, 9), base, program_now.read(start_address(1, 9), known));
          data = fresh_value(targets[index], base, base);
          ordered_accesses(1'b1, start_address(1, 9), first_data, hold, targets[index], data, 1, 1 + delay);
        end
      end

      // the same with the slave idle
      base = fresh_value(targets[index], 32'h0, 32'h0);
      cfg_write(targets[index], base);
      data = fresh_value(targets[index], base, base);
      ordered_accesses(1'b1, start_address(1, 9), 32'h0A07, 0, targets[index], data, 1, 1);
    end
    cfg_write(16'h0004, 32'h0);
    cfg_read_check(16'h0004, 32'h0, 32'hFFFFFFFF, 1'b0);
  endtask

  // ---- STATUS around the end of a memory BIST run ----

  // core cycle of the last Update-DR, where the BIST request changes
  longint update_cycle = 0;

  always @(negedge tck) begin
    if (tap_state == TAP_UPDATE_DR) begin
      update_cycle = core_cycle;
    end
  end

  // STATUS read back to back from the clk_cfg edge at core cycle first_read
  // (0: at once) until reads_after reads past the first one with BIST_HOLD
  // clear. The core cycle of each read's address handshake is kept.
  longint    status_cycles [$];
  bit [31:0] status_values [$];

  task automatic status_stream(longint first_read, int reads_after);
    longint    pending [$];
    bit        taken;
    bit        answered;
    bit [1:0]  response;
    bit [31:0] data;
    bit        hold_seen;
    int        after;
    int        cycles;
    status_cycles.delete();
    status_values.delete();
    hold_seen = 1'b0;
    after = -1;
    cycles = 0;
    @(posedge clk_cfg);
    skew();
    while (core_cycle < first_read - 2) begin
      @(posedge clk_cfg);
      skew();
    end
    cfg_arvalid = 1'b1;
    cfg_araddr = 16'h0008;
    while ((after != 0 || pending.size() > 0) && cycles < 8000) begin
      @(posedge clk_cfg);
      taken = cfg_arvalid === 1'b1 && cfg_arready === 1'b1;
      answered = cfg_rvalid === 1'b1 && cfg_rready === 1'b1;
      response = cfg_rresp;
      data = cfg_rdata;
      cycles++;
      skew();
      if (taken) begin
        pending.push_back(core_cycle);
      end
      if (answered && pending.size() > 0) begin
        if (response !== RESP_OKAY) begin
          fail($sformatf("STATUS read during memory BIST: response %0d", response));
        end
        status_cycles.push_back(pending.pop_front());
        status_values.push_back(data);
        hold_seen |= data[4];
        if (after > 0) begin
          after--;
        end
        else if (after < 0 && hold_seen && !data[4]) begin
          after = reads_after;
        end
      end
      if (after == 0) begin
        cfg_arvalid = 1'b0;
      end
    end
    cfg_arvalid = 1'b0;
    if (cycles >= 8000) begin
      fail("STATUS reads never saw the end of the memory BIST run");
    end
  endtask

  // first core cycle in which in_ready is high again after the run
  longint bist_end_cycle = -1;

  task automatic watch_bist_end();
    bit low_seen = 1'b0;
    bist_end_cycle = -1;
    while (bist_end_cycle < 0) begin
      @(posedge clk_core);
      skew();
      if (in_ready !== 1'b1) begin
        low_seen = 1'b1;
      end
      else if (low_seen) begin
        bist_end_cycle = core_cycle;
      end
    end
  endtask

  // One run on the idle block. trst_n drops the request of the last run,
  // so that writing 1 gives a new rising edge. Every read from the first
  // with BIST_HOLD set on must show BIST_HOLD or PROGRAMS_LOST. Reads start
  // at once when end_latency is 0, and otherwise so that one lands on the
  // core cycle aim after the expected end (Update-DR plus end_latency).
  // covered gets the offset of every read from the end, taken from in_ready
  // when the block is not paused.
  task automatic bist_status_run(bit paused, longint end_latency, ref int aims [$], ref bit covered [int]);
    int     first_hold;
    longint end_cycle;
    longint target;
    longint offset;
    cfg_write(16'h0004, paused ? 32'h2 : 32'h0);
    cfg_write(16'h0008, 32'h08);
    cfg_read_check(16'h0008, 32'h01, 32'h1F, 1'b0);
    @(negedge tck);
    #(3.0);
    trst_n = 1'b0;
    #(6.0);
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    fork
      begin
        set_mbist_request(1'b1);
        @(posedge clk_cfg);
        skew();
        target = 0;
        if (end_latency > 0) begin
          // reads come every ten core cycles, and only on clk_cfg edges
          end_cycle = update_cycle + end_latency;
          foreach (aims[index]) begin
            if ((end_cycle + aims[index]) % 2 == core_cycle % 2) begin
              target = end_cycle + aims[index];
              aims.delete(index);
              break;
            end
          end
          if (target == 0) begin
            target = end_cycle + (end_cycle - core_cycle) % 2;
          end
          target -= 40;
        end
        status_stream(target, 4);
      end
      if (!paused) begin
        watch_bist_end();
      end
    join

    end_cycle = paused ? update_cycle + end_latency : bist_end_cycle;
    first_hold = -1;
    foreach (status_values[index]) begin
      offset = status_cycles[index] - end_cycle;
      if (first_hold < 0 && status_values[index][4]) begin
        first_hold = index;
      end
      if (first_hold >= 0 && status_values[index][4:3] == 2'b00) begin
        fail($sformatf("STATUS %02h with neither BIST_HOLD nor PROGRAMS_LOST, read %0d core cycles from the end %s",
                       status_values[index], offset, paused ? "(paused)" : "(in_ready rising)"));
      end
      if (offset >= -8 && offset <= 8) begin
        covered[offset] = 1'b1;
      end
    end
    if (first_hold < 0) begin
      fail("no STATUS read showed BIST_HOLD during the memory BIST run");
    end
    program_now = program_now.copy();
    program_now.forget_extract();
  endtask

  // Reads are aimed at every core cycle from 8 before to 8 after the end
  // of the run. They come every ten core cycles on clk_cfg edges, so
  // every run after the first stretches tck by one core period, which moves
  // the run by one core cycle against clk_cfg, and each run takes an aim
  // of the parity that it then has. The first run, read from its start,
  // gives the time from Update-DR to the end.
  task automatic bist_status_runs(bit paused, ref longint end_latency);
    int aims [$];
    bit covered [int];
    int runs;
    int missing;
    string what;
    for (int aim = -4; aim <= 5; aim++) begin
      aims.push_back(aim);
    end
    runs = 0;
    missing = 17;
    what = paused ? "paused" : "not paused";
    while (missing > 0 && runs < 16) begin
      if (runs > 0) begin
        tck_slip = period_ns;
      end
      bist_status_run(paused, end_latency, aims, covered);
      if (end_latency == 0) begin
        end_latency = bist_end_cycle - update_cycle;
        $display("memory BIST ends %0d core cycles after Update-DR", end_latency);
      end
      runs++;
      missing = 0;
      for (int offset = -8; offset <= 8; offset++) begin
        missing += !covered.exists(offset);
      end
    end
    $display("STATUS reads around the end of memory BIST, %s: %0d runs, %0d of 17 core cycles covered", what,
             runs, 17 - missing);
    if (missing > 0) begin
      fail($sformatf("%0d core cycles around the end of memory BIST (%s) had no STATUS read", missing, what));
    end
  endtask

  task automatic run_bist_status();
    longint end_latency = 0;
    bist_status_runs(1'b0, end_latency);
    bist_status_runs(1'b1, end_latency);
    cfg_write(16'h0004, 32'h0);
    cfg_read_check(16'h0008, 32'h09, 32'h1F, 1'b0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_seed(seed);
    if (test_name == "core_reset_short") begin
      start_short_run();
    end
    else begin
      start_run();
    end
    case (test_name)
      "workload": run_throughput("workload");
      "virus":    run_throughput("virus");
      "random":   run_random();
      "endings":  run_endings();
      "resets":   run_resets();
      "update":   run_update();
      "axi": begin
        run_axi();
        run_axi_order();
      end
      "mbist": begin
        run_mbist();
        run_bist_status();
      end
      "bist_short": run_bist_short();
      "core_reset_short": run_core_reset_short();
      "depth_mix": run_depth_mix();
      "full_depth": run_full_depth();
      "axi_order": run_axi_order();
      "bist_status": run_bist_status();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

  // watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    watchdog_ns = 150000 + longint'(100000 * period_ns);
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail("watchdog expired");
    end_run();
  end

endmodule
