// Transition loop of one parse engine, with its two head registers and their loader.
// Each cycle the loop compares its state and 16-bit key with all 32 rule rows, takes the first
// row that is valid in the head's bank and matches, and selects the next key from the head
// register at the position that row gives. The loader fills one head register from the head
// buffer while the loop parses from the other, so full-depth parses run back to back, and every
// transition or ending leaves as a record for the extract stage.
module prs_engine
  import prs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // rule rows
  input  logic                       rule_write,
  input  logic [ROWS*16-1:0]         row_key_value,
  input  logic [ROWS*16-1:0]         row_key_mask,
  input  logic [ROWS*6-1:0]          row_state_value,
  input  logic [ROWS*6-1:0]          row_state_mask,
  input  logic [ROWS-1:0]            row_valid_bank0,
  input  logic [ROWS-1:0]            row_valid_bank1,
  input  logic [ROWS*6-1:0]          row_next_state,
  input  logic [ROWS*6-1:0]          row_advance,
  input  logic [ROWS*7-1:0]          row_key_sum,

  // head buffer
  input  logic                       head_available,
  input  logic [DESCRIPTOR_BITS-1:0] head_descriptor,
  output logic                       head_pop,
  output logic                       read_request,
  output logic                       read_beat,
  input  logic                       read_grant,
  input  logic [BEAT_BITS-1:0]       read_data,

  // extract stage
  input  logic                       hold_stall,
  input  logic                       program_hold,
  input  logic [1:0]                 register_needed,
  output logic                       commit_hold,
  output logic                       record_valid,
  output logic                       record_transition,
  output logic [4:0]                 record_row,
  output logic                       record_bank,
  output logic [6:0]                 record_cursor,
  output logic                       record_register,
  output logic                       record_end,
  output logic [3:0]                 record_ending,
  output logic [5:0]                 record_slot,
  output logic [7:0]                 record_length,
  output logic [HEAD_BITS-1:0]       head_bytes_0,
  output logic [HEAD_BITS-1:0]       head_bytes_1
);

  localparam logic [1:0] LOAD_IDLE = 2'd0;
  localparam logic [1:0] LOAD_BEAT0 = 2'd1;
  localparam logic [1:0] LOAD_BEAT1 = 2'd2;

  // stall and hold
  logic freeze;
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_hold <= 1'b0;
    end
    else begin
      commit_hold <= rule_write;
    end
  end

  assign freeze = commit_hold || hold_stall;
  assign advance = !freeze && !program_hold;

  // descriptor fields
  logic [5:0] descriptor_state;
  logic [4:0] descriptor_key_offset;
  logic [7:0] descriptor_length;
  logic [5:0] descriptor_slot;
  logic       descriptor_bank;
  logic       descriptor_framing;
  logic       start_terminal;
  logic       start_key_beyond;
  logic       start_immediate;
  logic [3:0] start_ending;
  logic [7:0] start_key_last;
  logic [7:0] start_packet_limit;
  logic [7:0] start_key_limit;

  assign descriptor_state = head_descriptor[DESCRIPTOR_STATE +: 6];
  assign descriptor_key_offset = head_descriptor[DESCRIPTOR_KEY_OFFSET +: 5];
  assign descriptor_length = head_descriptor[DESCRIPTOR_LENGTH +: 8];
  assign descriptor_slot = head_descriptor[DESCRIPTOR_SLOT +: 6];
  assign descriptor_bank = head_descriptor[DESCRIPTOR_BANK];
  assign descriptor_framing = head_descriptor[DESCRIPTOR_FRAMING];

  // endings before the first transition
  assign start_terminal = descriptor_state[5:1] == 5'b11111;
  assign start_key_last = {3'b000, descriptor_key_offset} + 8'd1;
  assign start_key_beyond = start_key_last >= descriptor_length;
  assign start_immediate = descriptor_framing || start_terminal || start_key_beyond;

  always_comb begin
    if (descriptor_framing) begin
      start_ending = ENDING_FRAMING;
    end
    else if (start_terminal) begin
      start_ending = descriptor_state[0] ? ENDING_REJECT : ENDING_ACCEPT;
    end
    else begin
      start_ending = ENDING_KEY_BEYOND_PACKET;
    end
  end

  // a key at position p ends the parse when p + 1 is at or beyond min(length, 128)
  assign start_packet_limit = descriptor_length - 8'd1;
  assign start_key_limit = descriptor_length[7] ? 8'd127 : start_packet_limit;

  // loader
  logic [1:0] load_phase;
  logic       load_register;
  logic       load_start;
  logic [1:0] register_busy;
  logic [1:0] register_ready;
  logic       capture_valid;
  logic       capture_beat;
  logic       capture_register;

  // A head register is freed as soon as its head's last record leaves the record stage, so that
  // the next load starts two cycles earlier. The extract stage still copies fields from it after
  // that, and its reads wait until no such record is left to keep the old bytes intact.
  assign load_start = load_phase == LOAD_IDLE && head_available && !register_busy[load_register];
  assign read_request = load_phase != LOAD_IDLE && !register_needed[load_register];
  assign read_beat = load_phase == LOAD_BEAT1;
  assign head_pop = (load_start && start_immediate) || (load_phase == LOAD_BEAT1 && read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_phase <= LOAD_IDLE;
      load_register <= 1'b0;
      capture_valid <= 1'b0;
    end
    else begin
      capture_valid <= read_request && read_grant;
      case (load_phase)
        LOAD_IDLE: begin
          if (load_start && start_immediate) begin
            load_register <= !load_register;
          end
          else if (load_start) begin
            load_phase <= LOAD_BEAT0;
          end
        end
        LOAD_BEAT0: begin
          if (read_grant) begin
            load_phase <= LOAD_BEAT1;
          end
        end
        default: begin
          if (read_grant) begin
            load_phase <= LOAD_IDLE;
            load_register <= !load_register;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_request && read_grant) begin
      capture_beat <= read_beat;
      capture_register <= load_register;
    end
  end

  // head context, one per head register
  logic [5:0]  context_state [2];
  logic [4:0]  context_key_offset [2];
  logic [15:0] context_key [2];
  logic        context_bank [2];
  logic [5:0]  context_slot [2];
  logic [7:0]  context_length [2];
  logic [7:0]  context_key_limit [2];
  logic [7:0]  context_packet_limit [2];
  logic        context_immediate [2];
  logic [3:0]  context_ending [2];
  logic [15:0] start_key;
  logic [4:0]  capture_key_offset;

  assign capture_key_offset = context_key_offset[capture_register];

  // the start key lies in beat 0, since its offset is at most 31
  assign start_key = {read_data[capture_key_offset*8 +: 8], read_data[(capture_key_offset+6'd1)*8 +: 8]};

  for (genvar i = 0; i < 2; i++) begin : head_context
    always_ff @(posedge clk) begin
      if (load_start && load_register == 1'(i)) begin
        context_state[i] <= descriptor_state;
        context_key_offset[i] <= descriptor_key_offset;
        context_bank[i] <= descriptor_bank;
        context_slot[i] <= descriptor_slot;
        context_length[i] <= descriptor_length;
        context_key_limit[i] <= start_key_limit;
        context_packet_limit[i] <= start_packet_limit;
        context_immediate[i] <= start_immediate;
        context_ending[i] <= start_ending;
      end
      if (capture_valid && !capture_beat && capture_register == 1'(i)) begin
        context_key[i] <= start_key;
      end
    end
  end

  // head registers, loaded per group of 16 bytes
  for (genvar i = 0; i < 2; i++) begin : head_register
    for (genvar g = 0; g < 8; g++) begin : byte_group
      logic         group_enable;
      logic         group_clock;
      logic [127:0] group_bytes;

      assign group_enable = capture_valid && capture_register == 1'(i) && capture_beat == (g >= 4);

      prs_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (test_mode),
        .gated_clk   (group_clock)
      );

      always_ff @(posedge group_clock) begin
        group_bytes <= read_data[(g % 4)*128 +: 128];
      end

      if (i == 0) begin : first
        assign head_bytes_0[g*128 +: 128] = group_bytes;
      end
      else begin : second
        assign head_bytes_1[g*128 +: 128] = group_bytes;
      end
    end
  end

  // loop registers
  logic        active;
  logic        current;
  logic [5:0]  loop_state;
  logic [15:0] loop_key;
  logic [6:0]  loop_cursor;
  logic [2:0]  loop_count;
  logic        loop_bank;
  logic [7:0]  loop_key_limit;
  logic [7:0]  loop_packet_limit;
  logic        loop_immediate;
  logic [3:0]  loop_immediate_ending;
  logic [5:0]  loop_slot;
  logic [7:0]  loop_length;

  // row compare, key position and key bound, all rows in parallel
  logic [ROWS-1:0] match;
  logic [ROWS-1:0] key_beyond;
  logic [ROWS-1:0] key_packet;
  logic [7:0]      position [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : row_compare
    logic row_valid;
    logic state_hit;
    logic key_hit;

    assign row_valid = loop_bank ? row_valid_bank1[r] : row_valid_bank0[r];
    assign state_hit = ((loop_state ^ row_state_value[r*6 +: 6]) & row_state_mask[r*6 +: 6]) == 6'd0;
    assign key_hit = ((loop_key ^ row_key_value[r*16 +: 16]) & row_key_mask[r*16 +: 16]) == 16'd0;
    assign match[r] = row_valid && state_hit && key_hit;
    assign position[r] = {1'b0, loop_cursor} + {1'b0, row_key_sum[r*7 +: 7]};
    assign key_beyond[r] = position[r] >= loop_key_limit;
    assign key_packet[r] = position[r] >= loop_packet_limit;
  end

  // first match
  logic [ROWS-1:0] earlier;
  logic [ROWS-1:0] first;
  logic            any_match;

  assign earlier[0] = 1'b0;
  for (genvar r = 1; r < ROWS; r++) begin : priority_chain
    assign earlier[r] = earlier[r-1] || match[r-1];
  end
  assign first = match & ~earlier;
  assign any_match = |match;

  // one-hot selects
  logic [6:0] selected_position;
  logic [5:0] selected_next_state;
  logic [5:0] selected_advance;
  logic [4:0] selected_row;
  logic       selected_key_beyond;
  logic       selected_key_packet;

  always_comb begin
    selected_position = '0;
    selected_next_state = '0;
    selected_advance = '0;
    selected_row = '0;
    selected_key_beyond = 1'b0;
    selected_key_packet = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      selected_position |= position[r][6:0] & {7{first[r]}};
      selected_next_state |= row_next_state[r*6 +: 6] & {6{first[r]}};
      selected_advance |= row_advance[r*6 +: 6] & {6{first[r]}};
      selected_row |= 5'(r) & {5{first[r]}};
      selected_key_beyond |= key_beyond[r] && first[r];
      selected_key_packet |= key_packet[r] && first[r];
    end
  end

  // key select from the head register being parsed
  logic [HEAD_BITS-1:0] parse_bytes;
  logic [15:0]          key_pair [HEAD_BYTES];
  logic [15:0]          selected_key;

  assign parse_bytes = current ? head_bytes_1 : head_bytes_0;

  for (genvar b = 0; b < HEAD_BYTES; b++) begin : key_pairs
    if (b < HEAD_BYTES - 1) begin : within_head
      assign key_pair[b] = {parse_bytes[b*8 +: 8], parse_bytes[(b+1)*8 +: 8]};
    end
    else begin : head_end
      assign key_pair[b] = {parse_bytes[b*8 +: 8], 8'h00};
    end
  end

  assign selected_key = key_pair[selected_position];

  // endings of this transition, in the order field, accept or reject, key, depth
  logic       terminal;
  logic       last_transition;
  logic       parse_end;
  logic [3:0] ending;

  assign terminal = selected_next_state[5:1] == 5'b11111;
  assign last_transition = loop_count == 3'(MAX_TRANSITIONS - 1);
  assign parse_end = loop_immediate || !any_match || terminal || selected_key_beyond || last_transition;

  always_comb begin
    if (loop_immediate) begin
      ending = loop_immediate_ending;
    end
    else if (!any_match) begin
      ending = ENDING_NO_MATCH;
    end
    else if (terminal) begin
      ending = selected_next_state[0] ? ENDING_REJECT : ENDING_ACCEPT;
    end
    else if (selected_key_beyond) begin
      ending = selected_key_packet ? ENDING_KEY_BEYOND_PACKET : ENDING_KEY_BEYOND_HEAD;
    end
    else begin
      ending = ENDING_DEPTH;
    end
  end

  // head change
  logic starting;
  logic target;
  logic begin_head;

  assign starting = !active || parse_end;
  assign target = active ? !current : current;
  assign begin_head = starting && register_ready[target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      current <= 1'b0;
    end
    else if (advance && starting) begin
      active <= register_ready[target];
      current <= target;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (starting) begin
        loop_state <= context_state[target];
        loop_key <= context_key[target];
        loop_cursor <= '0;
        loop_count <= '0;
        loop_bank <= context_bank[target];
        loop_key_limit <= context_key_limit[target];
        loop_packet_limit <= context_packet_limit[target];
        loop_immediate <= context_immediate[target];
        loop_immediate_ending <= context_ending[target];
        loop_slot <= context_slot[target];
        loop_length <= context_length[target];
      end
      else begin
        loop_state <= selected_next_state;
        loop_key <= selected_key;
        loop_cursor <= loop_cursor + {1'b0, selected_advance};
        loop_count <= loop_count + 3'd1;
      end
    end
  end

  // register state: busy from load until the last record leaves, ready from load to parse
  logic [1:0] register_release;

  always_comb begin
    register_release = 2'b00;
    if (record_valid && record_end && !freeze) begin
      register_release[record_register] = 1'b1;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : register_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        register_busy[i] <= 1'b0;
        register_ready[i] <= 1'b0;
      end
      else begin
        if (load_start && load_register == 1'(i)) begin
          register_busy[i] <= 1'b1;
        end
        else if (register_release[i]) begin
          register_busy[i] <= 1'b0;
        end
        if (load_start && start_immediate && load_register == 1'(i)) begin
          register_ready[i] <= 1'b1;
        end
        else if (capture_valid && capture_beat && capture_register == 1'(i)) begin
          register_ready[i] <= 1'b1;
        end
        else if (advance && begin_head && target == 1'(i)) begin
          register_ready[i] <= 1'b0;
        end
      end
    end
  end

  // record toward the extract stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end
    else if (!freeze) begin
      record_valid <= advance && active;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      record_transition <= !loop_immediate && any_match;
      record_row <= selected_row;
      record_bank <= loop_bank;
      record_cursor <= loop_cursor;
      record_register <= current;
      record_end <= parse_end;
      record_ending <= ending;
      record_slot <= loop_slot;
      record_length <= loop_length;
    end
  end

  // rule commit: nothing that the rows reach may change in the cycle after a commit
  commit_holds_head_change: assert property (@(posedge clk) disable iff (!rst_n)
    commit_hold |=> $stable(active) && $stable(current) && (($past(register_ready) & ~register_ready) == 2'b00));
  commit_holds_loop: assert property (@(posedge clk) disable iff (!rst_n)
    commit_hold && active |=> $stable(loop_state) && $stable(loop_key) && $stable(loop_cursor) && $stable(loop_count));
  commit_holds_record: assert property (@(posedge clk) disable iff (!rst_n)
    commit_hold && record_valid |=> $stable(record_valid) && $stable(record_transition) && $stable(record_row)
      && $stable(record_end) && $stable(record_ending));

endmodule
