// Field extraction of one engine, two and three cycles behind its transition loop.
// Each transition record reads its extract word {bank, row} from the program SRAM; the next stage
// checks both fields against the packet and head ends, and the last stage copies them from the
// head register into the containers, field 1 after field 0. A field ending discards the rest of
// its head, and the finished vector moves to the hold register until the output FIFO takes it.
module prs_extract
  import prs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // records from the transition loop
  input  logic                      record_valid,
  input  logic                      record_transition,
  input  logic [4:0]                record_row,
  input  logic                      record_bank,
  input  logic [6:0]                record_cursor,
  input  logic                      record_register,
  input  logic                      record_end,
  input  logic [3:0]                record_ending,
  input  logic [5:0]                record_slot,
  input  logic [7:0]                record_length,
  input  logic [HEAD_BITS-1:0]      head_bytes_0,
  input  logic [HEAD_BITS-1:0]      head_bytes_1,
  input  logic                      commit_hold,
  output logic                      hold_stall,
  output logic                      program_hold,
  output logic [1:0]                register_needed,

  // extract program access from the configuration registers
  input  logic                      program_request,
  input  logic                      program_write,
  input  logic [5:0]                program_address,
  input  logic [PROGRAM_BITS-1:0]   program_wdata,
  output logic                      program_ack,
  output logic [PROGRAM_BITS-1:0]   program_rdata,
  output logic                      program_busy,

  // hold register toward the output FIFO
  output logic                      hold_full,
  output logic [VECTOR_BITS-1:0]    hold_data,
  output logic [CONTAINERS-1:0]     hold_mask,
  output logic [3:0]                hold_ending,
  output logic [5:0]                hold_slot,
  output logic                      copy_waiting,
  input  logic                      hold_taken,

  // memory BIST
  input  logic                      bist_active,
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [5:0]                bist_addr,
  input  logic [1:0]                bist_pattern,
  output logic                      bist_fail
);

  localparam logic [2:0] PROGRAM_IDLE = 3'd0;
  localparam logic [2:0] PROGRAM_HOLD = 3'd1;
  localparam logic [2:0] PROGRAM_ACCESS = 3'd2;
  localparam logic [2:0] PROGRAM_ACK = 3'd3;
  localparam logic [2:0] PROGRAM_WAIT = 3'd4;

  logic freeze;
  logic copy_pending;

  assign freeze = commit_hold || hold_stall;

  // program SRAM port: transition reads, or one configuration access
  logic [2:0]              program_phase;
  logic                    program_go;
  logic                    transition_read;
  logic                    sram_ce;
  logic                    sram_we;
  logic [5:0]              sram_address;
  logic [PROGRAM_BITS-1:0] word;

  assign transition_read = record_valid && record_transition && !freeze;

  // the access waits for a cycle in which no record needs the SRAM or its output
  assign program_go = program_phase == PROGRAM_ACCESS && !freeze && !(record_valid && record_transition);
  assign program_hold = program_phase == PROGRAM_HOLD || program_phase == PROGRAM_ACCESS;
  assign program_ack = program_phase == PROGRAM_ACK;
  assign program_busy = program_phase != PROGRAM_IDLE;
  assign program_rdata = word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_phase <= PROGRAM_IDLE;
    end
    else begin
      case (program_phase)
        PROGRAM_IDLE: begin
          if (program_request) begin
            program_phase <= PROGRAM_HOLD;
          end
        end
        PROGRAM_HOLD: begin
          program_phase <= PROGRAM_ACCESS;
        end
        PROGRAM_ACCESS: begin
          if (program_go) begin
            program_phase <= PROGRAM_ACK;
          end
        end
        PROGRAM_ACK: begin
          program_phase <= PROGRAM_WAIT;
        end
        default: begin
          if (!program_request) begin
            program_phase <= PROGRAM_IDLE;
          end
        end
      endcase
    end
  end

  assign sram_ce = transition_read || program_go;
  assign sram_we = program_go && program_write;
  assign sram_address = program_go ? program_address : {record_bank, record_row};

  prs_sram_64x28 u_program (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (sram_ce),
    .we           (sram_we),
    .addr         (sram_address),
    .wdata        (program_wdata),
    .rdata        (word),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail)
  );

  // stage 2: the extract word arrives
  logic       check_valid;
  logic       check_transition;
  logic [6:0] check_cursor;
  logic       check_register;
  logic       check_end;
  logic [3:0] check_ending;
  logic [5:0] check_slot;
  logic [7:0] check_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end
    else if (!freeze) begin
      check_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && record_valid) begin
      check_transition <= record_transition;
      check_cursor <= record_cursor;
      check_register <= record_register;
      check_end <= record_end;
      check_ending <= record_ending;
      check_slot <= record_slot;
      check_length <= record_length;
    end
  end

  // field bounds: the last byte read decides between packet and head
  logic [1:0] field_enable;
  logic [4:0] field_container [2];
  logic [2:0] field_width [2];
  logic [7:0] field_position [2];
  logic [7:0] field_last [2];
  logic [1:0] field_beyond;
  logic [1:0] field_packet;
  logic [7:0] byte_limit;

  assign byte_limit = check_length[7] ? 8'd128 : check_length;

  for (genvar f = 0; f < 2; f++) begin : field_check
    logic [FIELD_BITS-1:0] descriptor;

    assign descriptor = word[f*FIELD_BITS +: FIELD_BITS];
    assign field_enable[f] = check_transition && descriptor[13];
    assign field_container[f] = descriptor[12:8];
    assign field_width[f] = descriptor[2:0];
    assign field_position[f] = {1'b0, check_cursor} + {3'b000, descriptor[7:3]};
    assign field_last[f] = field_position[f] + {7'd0, descriptor[2]};
    assign field_beyond[f] = field_enable[f] && field_last[f] >= byte_limit;
    assign field_packet[f] = field_last[f] >= check_length;
  end

  // field 0 decides the ending code when both fields are beyond
  logic       field_end;
  logic [3:0] field_ending;
  logic       dead;
  logic [3:0] dead_ending;
  logic       check_go;
  logic [3:0] final_ending;

  assign field_end = |field_beyond;
  assign check_go = check_valid && !freeze;

  always_comb begin
    if (field_beyond[0]) begin
      field_ending = field_packet[0] ? ENDING_FIELD_BEYOND_PACKET : ENDING_FIELD_BEYOND_HEAD;
    end
    else begin
      field_ending = field_packet[1] ? ENDING_FIELD_BEYOND_PACKET : ENDING_FIELD_BEYOND_HEAD;
    end
  end

  always_comb begin
    if (dead) begin
      final_ending = dead_ending;
    end
    else if (field_end) begin
      final_ending = field_ending;
    end
    else begin
      final_ending = check_ending;
    end
  end

  // a head with a field ending takes no later transition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dead <= 1'b0;
    end
    else if (check_go) begin
      if (check_end) begin
        dead <= 1'b0;
      end
      else if (field_end) begin
        dead <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_go && !dead && field_end) begin
      dead_ending <= field_ending;
    end
  end

  // stage 3: fields are copied into the containers
  logic       write_valid;
  logic [1:0] write_field;
  logic [4:0] write_container [2];
  logic [2:0] write_width [2];
  logic [6:0] write_position [2];
  logic       write_register;
  logic       write_end;
  logic [3:0] write_ending;
  logic [5:0] write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end
    else if (!freeze) begin
      write_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_go) begin
      write_field[0] <= field_enable[0] && !dead && !field_end;
      write_field[1] <= field_enable[1] && !dead && !field_end;
      write_container[0] <= field_container[0];
      write_container[1] <= field_container[1];
      write_width[0] <= field_width[0];
      write_width[1] <= field_width[1];
      write_position[0] <= field_position[0][6:0];
      write_position[1] <= field_position[1][6:0];
      write_register <= check_register;
      write_end <= check_end;
      write_ending <= final_ending;
      write_slot <= check_slot;
    end
  end

  // field values from the head register of the record
  logic                 write_go;
  logic [HEAD_BITS-1:0] field_bytes;
  logic [15:0]          field_pair [HEAD_BYTES];
  logic [15:0]          field_value [2];

  assign write_go = write_valid && !freeze;
  assign field_bytes = write_register ? head_bytes_1 : head_bytes_0;

  for (genvar b = 0; b < HEAD_BYTES; b++) begin : field_pairs
    if (b < HEAD_BYTES - 1) begin : within_head
      assign field_pair[b] = {field_bytes[b*8 +: 8], field_bytes[(b+1)*8 +: 8]};
    end
    else begin : head_end
      assign field_pair[b] = {field_bytes[b*8 +: 8], 8'h00};
    end
  end

  for (genvar f = 0; f < 2; f++) begin : field_select
    logic [15:0] pair;
    logic [3:0]  shift;

    assign pair = field_pair[write_position[f]];
    assign shift = 4'd14 - {write_width[f], 1'b0};
    assign field_value[f] = pair >> shift;
  end

  // A new head may be read into a head register once no record of its old head waits in these
  // stages. A record in the write stage that copies in this cycle is done with it, since the new
  // bytes arrive two cycles after the read.
  always_comb begin
    register_needed = 2'b00;
    if (check_valid) begin
      register_needed[check_register] = 1'b1;
    end
    if (write_valid && freeze) begin
      register_needed[write_register] = 1'b1;
    end
  end

  // containers, one clock gate each
  logic                  first_record;
  logic [CONTAINERS-1:0] written;
  logic [CONTAINERS-1:0] mask;
  logic [15:0]           container [CONTAINERS];

  for (genvar c = 0; c < CONTAINERS; c++) begin : containers
    logic hit_0;
    logic hit_1;
    logic container_clock;

    assign hit_0 = write_field[0] && write_container[0] == 5'(c);
    assign hit_1 = write_field[1] && write_container[1] == 5'(c);
    assign written[c] = write_go && (hit_0 || hit_1);

    prs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (written[c]),
      .test_enable (test_mode),
      .gated_clk   (container_clock)
    );

    logic [15:0] value;

    always_ff @(posedge container_clock) begin
      value <= hit_1 ? field_value[1] : field_value[0];
    end

    assign container[c] = value;
  end

  // a container that the head does not write reads as zero through its mask bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_record <= 1'b1;
    end
    else if (write_go) begin
      first_record <= write_end;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      mask <= (first_record ? '0 : mask) | written;
    end
  end

  // Finished vector waits here until the hold register is free. It moves in the cycle that the
  // output FIFO takes the hold register, so a short parse behind a long one stalls the engine for
  // no more than the wait for that write.
  logic [3:0] pending_ending;
  logic [5:0] pending_slot;
  logic       copy;

  assign copy = copy_pending && (!hold_full || hold_taken);
  assign hold_stall = copy_pending && hold_full && !hold_taken;
  assign copy_waiting = copy_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
    end
    else if (write_go && write_end) begin
      copy_pending <= 1'b1;
    end
    else if (copy) begin
      copy_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go && write_end) begin
      pending_ending <= write_ending;
      pending_slot <= write_slot;
    end
  end

  // hold register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end
    else if (copy) begin
      hold_full <= 1'b1;
    end
    else if (hold_taken) begin
      hold_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      hold_mask <= mask;
      hold_ending <= pending_ending;
      hold_slot <= pending_slot;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : hold_group
    logic hold_clock;

    prs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (copy),
      .test_enable (test_mode),
      .gated_clk   (hold_clock)
    );

    logic [127:0] hold_bits;

    always_ff @(posedge hold_clock) begin
      hold_bits <= {container[g*8 + 7], container[g*8 + 6], container[g*8 + 5], container[g*8 + 4],
                    container[g*8 + 3], container[g*8 + 2], container[g*8 + 1], container[g*8]};
    end

    assign hold_data[g*128 +: 128] = hold_bits;
  end

  // rule commit: the stage takes no transition in the cycle after a commit
  commit_idles_program: assert property (@(posedge clk) disable iff (!rst_n)
    commit_hold |-> !sram_ce);
  commit_holds_stages: assert property (@(posedge clk) disable iff (!rst_n)
    commit_hold |=> $stable(check_valid) && $stable(write_valid));
  commit_writes_nothing: assert property (@(posedge clk) disable iff (!rst_n)
    commit_hold |-> written == '0);

endmodule
