// Reference parse, register model and stimulus helpers of the prs testbench
`timescale 1ns/1ps

package prs_tb_pkg;

  localparam int ROWS    = 32;
  localparam int ENGINES = 4;
  localparam int PORTS   = 16;

  localparam bit [31:0] BLOCK_ID_VALUE = 32'h50525301;
  localparam bit [31:0] IDCODE_VALUE   = 32'h0A510001;

  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  // parse endings
  localparam bit [3:0] END_ACCEPT          = 4'd0;
  localparam bit [3:0] END_REJECT          = 4'd1;
  localparam bit [3:0] END_NO_MATCH        = 4'd2;
  localparam bit [3:0] END_DEPTH           = 4'd3;
  localparam bit [3:0] END_KEY_PACKET      = 4'd4;
  localparam bit [3:0] END_KEY_HEAD        = 4'd5;
  localparam bit [3:0] END_FIELD_PACKET    = 4'd6;
  localparam bit [3:0] END_FIELD_HEAD      = 4'd7;
  localparam bit [3:0] END_FRAMING         = 4'd8;

  localparam int STATE_ACCEPT = 62;
  localparam int STATE_REJECT = 63;

  // register kinds
  typedef enum int {
    REG_UNMAPPED, REG_BLOCK_ID, REG_CONTROL, REG_STATUS, REG_ENGINES,
    REG_HEADS_IN, REG_HEADS_OUT, REG_BEATS_DROPPED, REG_FRAMING_ERRORS, REG_PARSE_ERRORS, REG_NO_MATCHES,
    REG_START, REG_RULE_KEY, REG_RULE_STATE, REG_RULE_ACTION, REG_EXTRACT
  } reg_kind_t;

  typedef struct packed {
    logic [3:0]   error;
    logic [31:0]  mask;
    logic [511:0] data;
  } vector_t;

  typedef struct {
    bit           sop;
    bit [3:0]     port;
    bit [13:0]    length;
    bit [511:0]   data;
    bit           from_case;
  } beat_t;

  typedef struct packed {
    bit [1:0]  valid;
    bit [5:0]  advance;
    bit [4:0]  key_offset;
    bit [5:0]  next_state;
    bit [5:0]  state_mask;
    bit [5:0]  state_value;
    bit [15:0] key_mask;
    bit [15:0] key_value;
  } row_t;

  // address decode
  function automatic reg_kind_t decode(bit [15:0] address, output int index);
    index = 0;
    if (address[1:0] != 2'b00) begin
      return REG_UNMAPPED;
    end
    case (address)
      16'h0000: return REG_BLOCK_ID;
      16'h0004: return REG_CONTROL;
      16'h0008: return REG_STATUS;
      16'h000C: return REG_ENGINES;
      16'h0010: return REG_HEADS_IN;
      16'h0014: return REG_HEADS_OUT;
      16'h0018: return REG_BEATS_DROPPED;
      16'h001C: return REG_FRAMING_ERRORS;
      16'h0020: return REG_PARSE_ERRORS;
      16'h0024: return REG_NO_MATCHES;
      default: ;
    endcase
    if (address >= 16'h0100 && address < 16'h0180) begin
      index = (address - 16'h0100) >> 2;
      return REG_START;
    end
    if (address >= 16'h1000 && address < 16'h1200) begin
      index = (address - 16'h1000) >> 4;
      case (address[3:2])
        2'd0: return REG_RULE_KEY;
        2'd1: return REG_RULE_STATE;
        2'd2: return REG_RULE_ACTION;
        default: return REG_UNMAPPED;
      endcase
    end
    if (address >= 16'h2000 && address < 16'h2000 + 16'h100 * ENGINES) begin
      index = (address - 16'h2000) >> 2;
      return REG_EXTRACT;
    end
    return REG_UNMAPPED;
  endfunction

  function automatic bit writable(reg_kind_t kind);
    return kind inside {REG_CONTROL, REG_STATUS, REG_START, REG_RULE_KEY, REG_RULE_STATE,
                        REG_RULE_ACTION, REG_EXTRACT};
  endfunction

  function automatic bit [15:0] start_address(int bank, int port);
    return 16'h0100 + 16'h40 * bank + 4 * port;
  endfunction

  function automatic bit [15:0] rule_address(int row, int word);
    return 16'h1000 + 16'h10 * row + 4 * word;
  endfunction

  function automatic bit [15:0] extract_address(int engine, int bank, int row);
    return 16'h2000 + 16'h100 * engine + 16'h80 * bank + 4 * row;
  endfunction

  function automatic bit [31:0] key_word(row_t row);
    return {row.key_mask, row.key_value};
  endfunction

  function automatic bit [31:0] state_word(row_t row);
    return {14'b0, row.valid, 2'b0, row.state_mask, 2'b0, row.state_value};
  endfunction

  function automatic bit [31:0] action_word(row_t row);
    return {10'b0, row.advance, 3'b0, row.key_offset, 2'b0, row.next_state};
  endfunction

  // Shadow of the programmable state, copied on every change so that a
  // head can keep the program that it saw when it arrived.
  class prs_program;
    row_t      rules [ROWS];
    bit [31:0] stage_key;
    bit [31:0] stage_state;
    bit [12:0] start [2*PORTS];
    bit [27:0] extract [ENGINES][64];
    bit        extract_known [ENGINES][64];
    bit        bank;
    bit        pause;

    function new();
      clear_core();
      foreach (extract[engine, word]) begin
        extract[engine][word] = '0;
        extract_known[engine][word] = 1'b0;
      end
    endfunction

    function prs_program copy();
      prs_program other = new();
      other.rules = rules;
      other.stage_key = stage_key;
      other.stage_state = stage_state;
      other.start = start;
      other.extract = extract;
      other.extract_known = extract_known;
      other.bank = bank;
      other.pause = pause;
      return other;
    endfunction

    // core reset keeps the extract programs
    function void clear_core();
      foreach (rules[row]) begin
        rules[row] = '0;
      end
      foreach (start[entry]) begin
        start[entry] = '0;
      end
      stage_key = '0;
      stage_state = '0;
      bank = 1'b0;
      pause = 1'b0;
    endfunction

    function void forget_extract();
      foreach (extract_known[engine, word]) begin
        extract_known[engine][word] = 1'b0;
      end
    endfunction

    function void write(bit [15:0] address, bit [31:0] data);
      int index;
      reg_kind_t kind = decode(address, index);
      case (kind)
        REG_CONTROL: begin
          bank = data[0];
          pause = data[1];
        end
        REG_START: start[index] = {data[12:8], 2'b00, data[5:0]};
        REG_RULE_KEY: stage_key = data;
        REG_RULE_STATE: stage_state = data;
        REG_RULE_ACTION: begin
          rules[index].key_value = stage_key[15:0];
          rules[index].key_mask = stage_key[31:16];
          rules[index].state_value = stage_state[5:0];
          rules[index].state_mask = stage_state[13:8];
          rules[index].valid = stage_state[17:16];
          rules[index].next_state = data[5:0];
          rules[index].key_offset = data[12:8];
          rules[index].advance = data[21:16];
        end
        REG_EXTRACT: begin
          extract[index / 64][index % 64] = data[27:0];
          extract_known[index / 64][index % 64] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    // Read value of a programmable register; known is clear where the
    // testbench cannot tell (extract words after memory BIST).
    function bit [31:0] read(bit [15:0] address, output bit known);
      int index;
      reg_kind_t kind = decode(address, index);
      known = 1'b1;
      case (kind)
        REG_CONTROL: return {30'b0, pause, bank};
        REG_START: return {19'b0, start[index]};
        REG_RULE_KEY: return key_word(rules[index]);
        REG_RULE_STATE: return state_word(rules[index]);
        REG_RULE_ACTION: return action_word(rules[index]);
        REG_EXTRACT: begin
          known = extract_known[index / 64][index % 64];
          return {4'b0, extract[index / 64][index % 64]};
        end
        default: begin
          known = 1'b0;
          return '0;
        end
      endcase
    endfunction
  endclass

  // Generator and reference parse as static methods, so that a simulator
  // that inlines package functions compiles them once.
  class prs_tools;
    // Portable generator, so that every simulator draws the same stimulus
    // for one seed.
    static bit [63:0] rng_state = 64'h9E3779B97F4A7C15;

    static function void seed(int unsigned seed);
      rng_state = 64'h9E3779B97F4A7C15 ^ {32'h2545F491, seed};
      repeat (4) void'(next());
    endfunction

    static function bit [31:0] next();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32];
    endfunction

    static function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return next() % limit;
    endfunction

    static function bit percent_chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    static function bit [7:0] head_byte(bit [1023:0] head, int position);
      if (position < 0 || position > 127) begin
        return 8'h00;
      end
      return head[8 * position +: 8];
    endfunction

    // Reference parse. Transitions before switch_at use the rules of early,
    // later ones those of late; both are the same program except during a
    // live row rewrite. ambiguous is set when two fields of one transition
    // fail with different endings, which leaves the code open.
    static function vector_t parse_head(bit [1023:0] head, int packet_length, bit bank, bit [12:0] start_entry,
                                      prs_program early, prs_program late, int switch_at,
                                      output bit [31:0] rows_hit, output bit ambiguous);
      vector_t   result;
      int        limit;
      int        state;
      int        cursor;
      int        key_position;
      int        hit;
      int        last;
      int        position;
      int        width;
      bit [15:0] key;
      bit [15:0] pair;
      bit [13:0] field;
      bit [27:0] word;
      bit [3:0]  field_ending;
      row_t      row;
      prs_program image;

      result = '0;
      rows_hit = '0;
      ambiguous = 1'b0;
      limit = packet_length < 128 ? packet_length : 128;
      state = start_entry[5:0];
      key_position = start_entry[12:8];
      cursor = 0;

      if (state == STATE_ACCEPT) begin
        result.error = END_ACCEPT;
        return result;
      end
      if (state == STATE_REJECT) begin
        result.error = END_REJECT;
        return result;
      end
      if (key_position + 1 >= limit) begin
        result.error = (key_position + 1 >= packet_length) ? END_KEY_PACKET : END_KEY_HEAD;
        return result;
      end

      for (int transition = 1; transition <= 8; transition++) begin
        image = (transition < switch_at) ? early : late;
        key = {head_byte(head, key_position), head_byte(head, key_position + 1)};

        // first matching row
        hit = -1;
        for (int index = 0; index < ROWS; index++) begin
          row = image.rules[index];
          if (row.valid[bank] && ((6'(state) ^ row.state_value) & row.state_mask) == 6'd0 &&
              ((key ^ row.key_value) & row.key_mask) == 16'd0) begin
            hit = index;
            break;
          end
        end
        if (hit < 0) begin
          result.error = END_NO_MATCH;
          return result;
        end
        rows_hit[hit] = 1'b1;
        row = image.rules[hit];
        word = image.extract[0][{bank, 5'(hit)}];

        // field endings
        field_ending = 4'd0;
        for (int index = 0; index < 2; index++) begin
          field = word[14 * index +: 14];
          if (field[13]) begin
            last = cursor + field[7:3] + (field[2:0] > 3 ? 1 : 0);
            if (last >= limit) begin
              if (field_ending == 4'd0) begin
                field_ending = (last >= packet_length) ? END_FIELD_PACKET : END_FIELD_HEAD;
              end
              else if (field_ending != ((last >= packet_length) ? END_FIELD_PACKET : END_FIELD_HEAD)) begin
                ambiguous = 1'b1;
              end
            end
          end
        end
        if (field_ending != 4'd0) begin
          result.error = field_ending;
          return result;
        end

        // field writes, field 1 last
        for (int index = 0; index < 2; index++) begin
          field = word[14 * index +: 14];
          if (field[13]) begin
            position = cursor + field[7:3];
            width = 2 * (field[2:0] + 1);
            pair = {head_byte(head, position), head_byte(head, position + 1)};
            result.data[16 * field[12:8] +: 16] = pair >> (16 - width);
            result.mask[field[12:8]] = 1'b1;
          end
        end

        state = row.next_state;
        cursor = cursor + row.advance;
        if (state == STATE_ACCEPT) begin
          result.error = END_ACCEPT;
          return result;
        end
        if (state == STATE_REJECT) begin
          result.error = END_REJECT;
          return result;
        end
        key_position = cursor + row.key_offset;
        if (key_position + 1 >= limit) begin
          result.error = (key_position + 1 >= packet_length) ? END_KEY_PACKET : END_KEY_HEAD;
          return result;
        end
        if (transition == 8) begin
          result.error = END_DEPTH;
          return result;
        end
      end
      return result;
    endfunction

    // Random program over a few states. Rows end in catch-alls so that most
    // heads parse deep, and some rows loop so that the depth limit is hit.
    static function void make_program(prs_program image, int states);
      row_t row;
      int   kind;
      for (int index = 0; index < ROWS; index++) begin
        row = '0;
        row.state_value = 6'(below(states));
        row.state_mask = percent_chance(10) ? 6'(next()) : 6'h3F;
        kind = below(100);
        if (index >= ROWS - states) begin
          row.state_value = 6'(index - (ROWS - states));
          row.key_mask = percent_chance(50) ? 16'h0000 : 16'h8000;
        end
        else if (kind < 40) begin
          row.key_mask = 16'hFFFF;
        end
        else if (kind < 60) begin
          row.key_mask = 16'hFF00;
        end
        else if (kind < 70) begin
          row.key_mask = 16'h0000;
        end
        else begin
          row.key_mask = 16'(next());
        end
        row.key_value = 16'(next());
        kind = below(100);
        row.valid = kind < 70 ? 2'b11 : (kind < 80 ? 2'b01 : (kind < 90 ? 2'b10 : 2'b00));
        kind = below(100);
        if (kind < 20) begin
          row.next_state = 6'(STATE_ACCEPT);
        end
        else if (kind < 26) begin
          row.next_state = 6'(STATE_REJECT);
        end
        else begin
          row.next_state = 6'(below(states));
        end
        row.key_offset = 5'(below(percent_chance(20) ? 32 : 16));
        row.advance = 6'(below(percent_chance(10) ? 64 : 16));
        image.rules[index] = row;
      end
      for (int entry = 0; entry < 2 * PORTS; entry++) begin
        kind = below(100);
        if (kind < 4) begin
          image.start[entry] = {5'(next()), 2'b00, 6'(STATE_ACCEPT + below(2))};
        end
        else begin
          image.start[entry] = {5'(below(percent_chance(10) ? 32 : 16)), 2'b00, 6'(below(states))};
        end
      end
      for (int word = 0; word < 64; word++) begin
        bit [27:0] value;
        for (int index = 0; index < 2; index++) begin
          value[14 * index +: 14] = {percent_chance(80) ? 1'b1 : 1'b0, 5'(next()), 5'(next()), 3'(next())};
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
          image.extract[engine][word] = value;
          image.extract_known[engine][word] = 1'b1;
        end
      end
    endfunction

    // Random head steered through the program, so that keys match rows and
    // the parse goes deep; lengths are spread over every ending.
    static function void make_head(prs_program image, bit bank, output bit [1023:0] head,
                                        output bit [13:0] packet_length, output bit [3:0] port);
      int        state;
      int        cursor;
      int        key_position;
      int        reach;
      int        candidates [$];
      int        kind;
      row_t      row;
      bit [15:0] key;

      for (int index = 0; index < 32; index++) begin
        head[32 * index +: 32] = next();
      end
      port = 4'(next());
      state = image.start[bank * PORTS + port][5:0];
      key_position = image.start[bank * PORTS + port][12:8];
      cursor = 0;
      reach = key_position + 2;
      for (int transition = 0; transition < 8; transition++) begin
        if (state >= STATE_ACCEPT || key_position + 1 >= 128) begin
          break;
        end
        candidates.delete();
        for (int index = 0; index < ROWS; index++) begin
          row = image.rules[index];
          if (row.valid[bank] && ((6'(state) ^ row.state_value) & row.state_mask) == 6'd0) begin
            candidates.push_back(index);
          end
        end
        if (candidates.size() == 0) begin
          break;
        end
        row = image.rules[candidates[below(candidates.size())]];
        key = (row.key_value & row.key_mask) | (16'(next()) & ~row.key_mask);
        head[8 * key_position +: 8] = key[15:8];
        head[8 * (key_position + 1) +: 8] = key[7:0];
        state = row.next_state;
        cursor = cursor + row.advance;
        key_position = cursor + row.key_offset;
        reach = cursor + 34;
      end
      kind = below(100);
      if (kind < 38) begin
        packet_length = 14'(128 + below(1500));
      end
      else if (kind < 46) begin
        packet_length = 14'(128 + below(16384 - 128));
      end
      else if (kind < 55) begin
        packet_length = 14'(129 + below(40));
      end
      else if (kind < 85) begin
        packet_length = 14'(below(reach < 128 ? reach + 4 : 132));
      end
      else begin
        packet_length = 14'(below(128));
      end
    endfunction

    // beats of count heads, some closed early by a framing error and some
    // after a stray beat
    static function void make_heads(prs_program image, int count, int framing_percent, int stray_percent,
                                    ref beat_t beats [$]);
      beat_t       beat;
      bit [1023:0] head;
      bit [13:0]   length;
      bit [3:0]    port;
      for (int index = 0; index < count; index++) begin
        make_head(image, image.bank, head, length, port);
        beat.from_case = 1'b0;
        if (percent_chance(stray_percent)) begin
          beat.sop = 1'b0;
          beat.port = 4'(next());
          beat.length = 14'(next());
          beat.data = head[1023:512];
          beats.push_back(beat);
        end
        beat.sop = 1'b1;
        beat.port = port;
        beat.length = length;
        beat.data = head[511:0];
        beats.push_back(beat);
        if (!percent_chance(framing_percent)) begin
          beat.sop = 1'b0;
          beat.port = 4'(next());
          beat.length = 14'(next());
          beat.data = head[1023:512];
          beats.push_back(beat);
        end
      end
    endfunction
  endclass

  function automatic void rng_seed(int unsigned seed);
    prs_tools::seed(seed);
  endfunction

  function automatic bit [31:0] rnd();
    return prs_tools::next();
  endfunction

  function automatic int unsigned rnd_below(int unsigned limit);
    return prs_tools::below(limit);
  endfunction

  function automatic bit chance(int unsigned percent);
    return prs_tools::percent_chance(percent);
  endfunction

  function automatic vector_t parse(bit [1023:0] head, int packet_length, bit bank, bit [12:0] start_entry,
                                    prs_program early, prs_program late, int switch_at,
                                    output bit [31:0] rows_hit, output bit ambiguous);
    return prs_tools::parse_head(head, packet_length, bank, start_entry, early, late, switch_at, rows_hit, ambiguous);
  endfunction

  function automatic void random_program(prs_program image, int states);
    prs_tools::make_program(image, states);
  endfunction

  function automatic void random_head(prs_program image, bit bank, output bit [1023:0] head,
                                      output bit [13:0] packet_length, output bit [3:0] port);
    prs_tools::make_head(image, bank, head, packet_length, port);
  endfunction

  function automatic vector_t framing_vector();
    vector_t result = '0;
    result.error = END_FRAMING;
    return result;
  endfunction

  // One head between arrival and output. Vectors come from a case file
  // (one per program bank) or from the reference parse over the program
  // snapshots that the head could have seen.
  class expect_item;
    int          number;
    bit          framing;
    bit          from_case;
    bit          model_only;
    vector_t     file_vector [2];
    bit          file_valid [2];
    bit [1023:0] head;
    int          packet_length;
    bit [3:0]    port;
    prs_program  arrival_image;
    prs_program  pending_image;
    bit          mixed;
    int          mixed_row;
    row_t        mixed_value;

    function new();
      number = 0;
      framing = 1'b0;
      from_case = 1'b0;
      model_only = 1'b0;
      file_vector[0] = '0;
      file_vector[1] = '0;
      file_valid[0] = 1'b0;
      file_valid[1] = 1'b0;
      head = '0;
      packet_length = 0;
      port = '0;
      arrival_image = null;
      pending_image = null;
      mixed = 1'b0;
      mixed_row = 0;
      mixed_value = '0;
    endfunction

    // every vector that the reference parse allows for this head
    function void model_vectors(ref vector_t list [$]);
      prs_program programs [$];
      prs_program early;
      prs_program late;
      vector_t    result;
      bit [31:0]  rows_hit;
      bit         ambiguous;
      bit         bank;
      int         last_switch;

      list.delete();
      if (framing) begin
        list.push_back(framing_vector());
        return;
      end
      programs.push_back(arrival_image);
      if (pending_image != null) begin
        programs.push_back(pending_image);
      end
      foreach (programs[index]) begin
        early = programs[index];
        bank = early.bank;
        late = early;
        last_switch = 9;
        if (mixed) begin
          late = early.copy();
          late.rules[mixed_row] = mixed_value;
          last_switch = 1;
        end
        for (int switch_at = 9; switch_at >= last_switch; switch_at--) begin
          result = parse(head, packet_length, bank, early.start[bank * PORTS + port], early, late, switch_at,
                         rows_hit, ambiguous);
          list.push_back(result);
          if (ambiguous) begin
            result.error = (result.error == END_FIELD_PACKET) ? END_FIELD_HEAD : END_FIELD_PACKET;
            list.push_back(result);
          end
        end
      end
    endfunction
  endclass


endpackage
