// Output FIFO and output register.
// The SRAM pair holds one header vector per reorder slot. Even cycles write a hold register and odd
// cycles read the oldest slot once it is done, so the output gets one vector in two cycles. The
// engine whose turn it is has the write if its hold register is full, and otherwise the next full
// one after it takes the cycle, so each engine is sure of one write in 2*ENGINES cycles and can
// catch up in the turns of the others. The read data waits on the SRAM output until the output
// register is free, and masked containers leave as zero.
module prs_out_fifo
  import prs_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // hold registers of the engines
  input  logic [ENGINES-1:0]            hold_full,
  input  logic [ENGINES*VECTOR_BITS-1:0] hold_data,
  input  logic [ENGINES*CONTAINERS-1:0] hold_mask,
  input  logic [ENGINES*4-1:0]          hold_ending,
  input  logic [ENGINES*6-1:0]          hold_slot,
  input  logic [ENGINES-1:0]            copy_waiting,
  output logic [ENGINES-1:0]            hold_taken,

  // order tracker
  output logic                          done_valid,
  output logic [5:0]                    done_slot,
  output logic [CONTAINERS-1:0]         done_mask,
  output logic [3:0]                    done_ending,
  input  logic                          head_done,
  input  logic [5:0]                    head_slot,
  input  logic [CONTAINERS-1:0]         head_mask,
  input  logic [3:0]                    head_ending,
  output logic                          head_pop,

  // header vector output
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [VECTOR_BITS-1:0]        out_data,
  output logic [CONTAINERS-1:0]         out_mask,
  output logic [3:0]                    out_error,
  input  logic                          running,
  output logic                          count_head_out,
  output logic                          count_parse_error,
  output logic                          count_no_match,

  // memory BIST
  input  logic                          bist_active,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [5:0]                    bist_addr,
  input  logic [1:0]                    bist_pattern,
  output logic [1:0]                    bist_fail
);

  localparam int PHASE_BITS = $clog2(2 * ENGINES);
  localparam int ENGINE_BITS = ENGINES > 1 ? $clog2(ENGINES) : 1;

  // port schedule
  logic [PHASE_BITS-1:0]  phase;
  logic                   write_phase;
  logic [ENGINE_BITS-1:0] next_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end
    else if (phase == PHASE_BITS'(2 * ENGINES - 1)) begin
      phase <= '0;
    end
    else begin
      phase <= phase + 1'b1;
    end
  end

  assign write_phase = !phase[0];
  assign next_turn = phase == PHASE_BITS'(2 * ENGINES - 1) ? '0 : ENGINE_BITS'((phase + 1'b1) >> 1);

  // Write grant for the next even cycle, chosen in the odd cycle before it. A hold register that
  // is full now or has a vector waiting for it is full in that cycle, since writes only empty it.
  logic [ENGINES-1:0]     waiting;
  logic                   grant_next_valid;
  logic [ENGINE_BITS-1:0] grant_next;
  logic                   grant_valid;
  logic [ENGINE_BITS-1:0] grant;

  assign waiting = hold_full | copy_waiting;

  always_comb begin
    grant_next_valid = 1'b0;
    grant_next = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (waiting[e] && (int'(next_turn) + k == e || int'(next_turn) + k == e + ENGINES)) begin
          grant_next_valid = 1'b1;
          grant_next = ENGINE_BITS'(e);
        end
      end
    end
  end

  // The grant is held as an engine number, so the write data is the same
  // 4:1 select that the turn counter drove.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end
    else begin
      grant_valid <= !write_phase && grant_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant <= grant_next;
  end

  // write of the granted engine
  logic                   write;
  logic [VECTOR_BITS-1:0] write_data;

  for (genvar e = 0; e < ENGINES; e++) begin : engine_grant
    assign hold_taken[e] = grant_valid && grant == ENGINE_BITS'(e) && hold_full[e] && !running;
  end

  assign write = |hold_taken;
  assign done_valid = write;
  assign done_slot = hold_slot[grant*6 +: 6];
  assign done_mask = hold_mask[grant*CONTAINERS +: CONTAINERS];
  assign done_ending = hold_ending[grant*4 +: 4];
  assign write_data = hold_data[grant*VECTOR_BITS +: VECTOR_BITS];

  // read of the oldest slot
  logic                   read;
  logic                   fetched;
  logic                   load;
  logic [CONTAINERS-1:0]  fetch_mask;
  logic [3:0]             fetch_ending;
  logic [VECTOR_BITS-1:0] read_data;
  logic                   out_full;

  assign read = !write_phase && head_done && !fetched && !running;
  assign head_pop = read;
  assign load = fetched && (!out_full || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched <= 1'b0;
    end
    else if (read) begin
      fetched <= 1'b1;
    end
    else if (load) begin
      fetched <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      fetch_mask <= head_mask;
      fetch_ending <= head_ending;
    end
  end

  // SRAM pair
  logic                   sram_ce;
  logic [5:0]             sram_address;

  assign sram_ce = write || read;
  assign sram_address = write_phase ? done_slot : head_slot;

  prs_sram_64x256 u_sram_lo (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (sram_ce),
    .we           (write),
    .addr         (sram_address),
    .wdata        (write_data[255:0]),
    .rdata        (read_data[255:0]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail[0])
  );

  prs_sram_64x256 u_sram_hi (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (sram_ce),
    .we           (write),
    .addr         (sram_address),
    .wdata        (write_data[511:256]),
    .rdata        (read_data[511:256]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail[1])
  );

  // output register
  logic                   out_clock;
  logic [VECTOR_BITS-1:0] masked_data;

  for (genvar c = 0; c < CONTAINERS; c++) begin : container_mask
    assign masked_data[c*16 +: 16] = read_data[c*16 +: 16] & {16{fetch_mask[c]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
    end
    else begin
      out_full <= load || (out_full && !out_ready);
    end
  end

  // Mask and ending reset to known values, so the port never shows an
  // unknown ending; the gate opens during reset for that.
  prs_clock_gate u_clock_gate_out (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= masked_data;
  end

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_mask <= '0;
      out_error <= '0;
    end
    else begin
      out_mask <= fetch_mask;
      out_error <= fetch_ending;
    end
  end

  assign out_valid = out_full && rst_n;

  // events for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_head_out <= 1'b0;
      count_parse_error <= 1'b0;
      count_no_match <= 1'b0;
    end
    else begin
      count_head_out <= out_valid && out_ready;
      count_parse_error <= out_valid && out_ready && out_error != ENDING_ACCEPT;
      count_no_match <= out_valid && out_ready && out_error == ENDING_NO_MATCH;
    end
  end

  // the collars own the SRAMs during a BIST run
  running_no_output: assert property (@(posedge clk) disable iff (!rst_n)
    running |-> !out_valid && !sram_ce);

endmodule
