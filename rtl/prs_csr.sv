// Control and status registers of the core, reached through requests from the configuration slave.
// A request is latched, decoded in the next cycle and executed in the one after, so the register reads, the rule
// store read and the extract program requests all start from flops. core_down is held from reset until three cycles
// after its release and until the slave has dropped its request, so the slave sees it on one of its own edges.
module prs_csr #(
  parameter int ENGINES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // request from the configuration slave
  input  logic                  req_valid,
  input  logic                  req_write,
  input  logic [15:0]           req_addr,
  input  logic [31:0]           req_wdata,
  output logic                  ack,
  output logic                  ack_error,
  output logic [31:0]           ack_rdata,
  output logic                  core_down,

  // parse control
  output logic                  active_bank,
  output logic                  pause,
  output logic [2*16*11-1:0]    start_entries,

  // rule store
  output logic                  rule_write,
  output logic [4:0]            rule_write_row,
  output logic [62:0]           rule_write_data,
  output logic [4:0]            rule_read_row,
  input  logic [62:0]           rule_read_data,

  // extract programs
  output logic [ENGINES-1:0]    program_request,
  output logic                  program_write,
  output logic [5:0]            program_address,
  output logic [27:0]           program_wdata,
  input  logic [ENGINES-1:0]    program_ack,
  input  logic [ENGINES*28-1:0] program_rdata,

  // events and status
  input  logic                  count_head_in,
  input  logic                  count_head_out,
  input  logic                  count_beat_dropped,
  input  logic                  count_framing,
  input  logic                  count_parse_error,
  input  logic                  count_no_match,
  input  logic                  core_idle,
  input  logic [1:0]            bank_busy,
  input  logic                  mbist_hold,
  input  logic                  mbist_programs_lost
);

  localparam logic [31:0] BLOCK_ID = 32'h50525301;
  localparam int COUNTERS = 6;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_DECODE = 3'd1;
  localparam logic [2:0] PHASE_EXECUTE = 3'd2;
  localparam logic [2:0] PHASE_PROGRAM = 3'd3;
  localparam logic [2:0] PHASE_RESPOND = 3'd4;

  // Targets 0 to 8 are the registers at 0x0000 to 0x0020 in address order. NO_MATCHES at 0x0024 came with
  // release 1.1 and takes the free code 14, so that the codes of the other targets stay as they were.
  localparam logic [3:0] TARGET_BLOCK_ID = 4'd0;
  localparam logic [3:0] TARGET_CONTROL = 4'd1;
  localparam logic [3:0] TARGET_STATUS = 4'd2;
  localparam logic [3:0] TARGET_ENGINES = 4'd3;
  localparam logic [3:0] TARGET_HEADS_IN = 4'd4;
  localparam logic [3:0] TARGET_HEADS_OUT = 4'd5;
  localparam logic [3:0] TARGET_BEATS_DROPPED = 4'd6;
  localparam logic [3:0] TARGET_FRAMING = 4'd7;
  localparam logic [3:0] TARGET_PARSE_ERRORS = 4'd8;
  localparam logic [3:0] TARGET_START = 4'd9;
  localparam logic [3:0] TARGET_RULE_KEY = 4'd10;
  localparam logic [3:0] TARGET_RULE_STATE = 4'd11;
  localparam logic [3:0] TARGET_RULE_ACTION = 4'd12;
  localparam logic [3:0] TARGET_EXTRACT = 4'd13;
  localparam logic [3:0] TARGET_NO_MATCHES = 4'd14;

  logic [1:0]            down_count;
  logic [2:0]            phase;
  logic                  request_dropped;
  logic                  access_write;
  logic [15:0]           access_addr;
  logic [31:0]           access_wdata;
  logic [3:0]            decoded_target;
  logic                  decoded_error;
  logic [3:0]            target;
  logic                  target_error;
  logic                  read_only;
  logic [3:0]            engine;
  logic                  engine_built;
  logic                  execute;
  logic                  execute_write;
  logic                  refused;
  logic                  respond;
  logic                  answer_valid;
  logic [31:0]           read_data;
  logic [27:0]           program_read;
  logic                  program_done;
  logic                  decode_error;
  logic                  start_load;
  logic                  start_clk;
  logic [31:0][10:0]     start_table;
  logic [10:0]           start_selected;
  logic                  rule_key_load;
  logic                  rule_state_load;
  logic                  rule_action_load;
  logic                  rule_clk;
  logic                  programs_lost;
  logic                  status_clear;
  logic [COUNTERS-1:0]   events;
  logic [31:0]           counters [COUNTERS];

  // core reset state seen by the slave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_down <= 1'b1;
      down_count <= 2'd0;
    end
    else if (down_count != 2'd3) begin
      down_count <= down_count + 2'd1;
    end
    else if (!req_valid) begin
      core_down <= 1'b0;
    end
  end

  // address decode
  assign engine = access_addr[11:8];
  assign engine_built = (engine < 4'(ENGINES));

  always_comb begin
    target = TARGET_BLOCK_ID;
    target_error = 1'b0;
    if (access_addr[15:6] == 10'd0 && access_addr[5:2] <= 4'd8) begin
      target = access_addr[5:2];
    end
    else if (access_addr[15:2] == 14'h0009) begin
      target = TARGET_NO_MATCHES;
    end
    else if (access_addr[15:7] == 9'h002) begin
      target = TARGET_START;
    end
    else if (access_addr[15:9] == 7'h08 && access_addr[3:2] != 2'd3) begin
      target = TARGET_RULE_KEY + {2'd0, access_addr[3:2]};
    end
    else if (access_addr[15:12] == 4'h2 && engine_built) begin
      target = TARGET_EXTRACT;
    end
    else begin
      target_error = 1'b1;
    end
  end

  assign read_only = (target == TARGET_BLOCK_ID)
                   | (target == TARGET_ENGINES)
                   | (target >= TARGET_HEADS_IN && target <= TARGET_PARSE_ERRORS)
                   | (target == TARGET_NO_MATCHES);
  assign decode_error = target_error | (access_write & read_only) | (access_addr[1:0] != 2'd0);

  // request sequence
  assign execute = (phase == PHASE_EXECUTE);
  assign execute_write = execute & access_write & ~decoded_error;
  assign refused = decoded_error | ((decoded_target == TARGET_EXTRACT) & mbist_hold);
  assign program_done = (phase == PHASE_PROGRAM) & |(program_request & program_ack);
  assign respond = (execute & (refused | decoded_target != TARGET_EXTRACT)) | program_done;
  assign answer_valid = req_valid & ~request_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      request_dropped <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 16'd0;
      access_wdata <= 32'd0;
      decoded_target <= TARGET_BLOCK_ID;
      decoded_error <= 1'b0;
      rule_read_row <= 5'd0;
      ack <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= 32'd0;
      program_request <= '0;
      program_write <= 1'b0;
      program_address <= 6'd0;
      program_wdata <= 28'd0;
      start_load <= 1'b0;
      rule_key_load <= 1'b0;
      rule_state_load <= 1'b0;
      rule_action_load <= 1'b0;
    end
    else begin
      start_load <= 1'b0;
      rule_key_load <= 1'b0;
      rule_state_load <= 1'b0;
      rule_action_load <= 1'b0;

      if (phase != PHASE_IDLE && !req_valid) begin
        request_dropped <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          request_dropped <= 1'b0;
          if (req_valid && !core_down) begin
            phase <= PHASE_DECODE;
            access_write <= req_write;
            access_addr <= req_addr;
            access_wdata <= req_wdata;
          end
        end

        PHASE_DECODE: begin
          phase <= PHASE_EXECUTE;
          decoded_target <= target;
          decoded_error <= decode_error;
          rule_read_row <= access_addr[8:4];

          // Write strobes of the gated groups come straight from flops, for the clock gate enables.
          start_load <= access_write & ~decode_error & (target == TARGET_START);
          rule_key_load <= access_write & ~decode_error & (target == TARGET_RULE_KEY);
          rule_state_load <= access_write & ~decode_error & (target == TARGET_RULE_STATE);
          rule_action_load <= access_write & ~decode_error & (target == TARGET_RULE_ACTION);
        end

        PHASE_EXECUTE: begin
          if (!refused && decoded_target == TARGET_EXTRACT) begin
            phase <= PHASE_PROGRAM;
            program_request <= ENGINES'(1) << engine;
            program_write <= access_write;
            program_address <= access_addr[7:2];
            program_wdata <= access_wdata[27:0];
          end
        end

        PHASE_PROGRAM: begin
          if (program_done) begin
            program_request <= '0;
          end
        end

        default: begin
          if (!req_valid) begin
            phase <= PHASE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase

      // An answer is given only while the slave still waits for it, because a slave reset drops the request.
      if (respond) begin
        phase <= answer_valid ? PHASE_RESPOND : PHASE_IDLE;
        ack <= answer_valid;
        ack_error <= refused & execute;
        if (execute && (refused || access_write)) begin
          ack_rdata <= 32'd0;
        end
        else if (execute) begin
          ack_rdata <= read_data;
        end
        else begin
          ack_rdata <= program_write ? 32'd0 : {4'd0, program_read};
        end
      end
    end
  end

  // extract program read data
  always_comb begin
    program_read = 28'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (program_ack[e]) begin
        program_read = program_read | program_rdata[28 * e +: 28];
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      pause <= 1'b0;
    end
    else if (execute_write && decoded_target == TARGET_CONTROL) begin
      active_bank <= access_wdata[0];
      pause <= access_wdata[1];
    end
  end

  // status, programs lost
  assign status_clear = execute_write & (decoded_target == TARGET_STATUS) & access_wdata[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      programs_lost <= 1'b0;
    end
    else if (mbist_programs_lost) begin
      programs_lost <= 1'b1;
    end
    else if (status_clear) begin
      programs_lost <= 1'b0;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end
    else begin
      events <= {count_no_match, count_parse_error, count_framing, count_beat_dropped, count_head_out, count_head_in};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic        counter_clk;
    logic [31:0] count;

    prs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (events[i] | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= 32'd0;
      end
      else if (events[i]) begin
        count <= count + 32'd1;
      end
    end

    assign counters[i] = count;
  end

  // port start table
  prs_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      start_table <= '0;
    end
    else if (start_load) begin
      start_table[access_addr[6:2]] <= {access_wdata[12:8], access_wdata[5:0]};
    end
  end

  assign start_entries = start_table;
  assign start_selected = start_table[access_addr[6:2]];

  // Rule staging. The staging register is also the row that a commit writes, so KEY and STATE writes change
  // rule_write_data without a rule_write pulse.
  prs_clock_gate u_rule_gate (
    .clk         (clk),
    .enable      (rule_key_load | rule_state_load | rule_action_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (rule_clk)
  );

  always_ff @(posedge rule_clk) begin
    if (!rst_n) begin
      rule_write_data <= 63'd0;
      rule_write_row <= 5'd0;
    end
    else begin
      if (rule_key_load) begin
        rule_write_data[31:0] <= access_wdata;
      end
      if (rule_state_load) begin
        rule_write_data[37:32] <= access_wdata[5:0];
        rule_write_data[43:38] <= access_wdata[13:8];
        rule_write_data[62:61] <= access_wdata[17:16];
      end
      if (rule_action_load) begin
        rule_write_data[49:44] <= access_wdata[5:0];
        rule_write_data[54:50] <= access_wdata[12:8];
        rule_write_data[60:55] <= access_wdata[21:16];
        rule_write_row <= access_addr[8:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_write <= 1'b0;
    end
    else begin
      rule_write <= rule_action_load;
    end
  end

  // read data
  always_comb begin
    case (decoded_target)
      TARGET_BLOCK_ID: read_data = BLOCK_ID;
      TARGET_CONTROL: read_data = {30'd0, pause, active_bank};
      TARGET_STATUS: read_data = {27'd0, mbist_hold, programs_lost, bank_busy, core_idle};
      TARGET_ENGINES: read_data = 32'(ENGINES);
      TARGET_HEADS_IN: read_data = counters[0];
      TARGET_HEADS_OUT: read_data = counters[1];
      TARGET_BEATS_DROPPED: read_data = counters[2];
      TARGET_FRAMING: read_data = counters[3];
      TARGET_PARSE_ERRORS: read_data = counters[4];
      TARGET_NO_MATCHES: read_data = counters[5];
      TARGET_START: read_data = {19'd0, start_selected[10:6], 2'd0, start_selected[5:0]};
      TARGET_RULE_KEY: read_data = rule_read_data[31:0];
      TARGET_RULE_STATE: begin
        read_data = {14'd0, rule_read_data[62:61], 2'd0, rule_read_data[43:38], 2'd0, rule_read_data[37:32]};
      end
      TARGET_RULE_ACTION: begin
        read_data = {10'd0, rule_read_data[60:55], 3'd0, rule_read_data[54:50], 2'd0, rule_read_data[49:44]};
      end
      default: read_data = 32'd0;
    endcase
  end

endmodule
