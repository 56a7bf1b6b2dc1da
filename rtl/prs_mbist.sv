// Memory BIST sequencer: March C- on every macro in parallel, at speed.
// A rising edge of the synchronized start request holds traffic, waits for the core to drain, and then runs
// up(w D) up(r D, w ~D) up(r ~D, w D) down(r D, w ~D) down(r ~D, w D) up(r D), once with the solid background
// (patterns 0 and 1) and once with the alternating one (patterns 2 and 3). Collar fail pulses collect in sticky bits,
// and done rises one cycle after the last of them can arrive.
module prs_mbist #(
  parameter int MACROS = 14
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start_request,
  input  logic              core_idle,
  output logic              hold_traffic,
  output logic              running,
  output logic              done,
  output logic [MACROS-1:0] fail,
  output logic              programs_lost,
  output logic              bist_active,
  output logic              bist_ce,
  output logic              bist_we,
  output logic [5:0]        bist_addr,
  output logic [1:0]        bist_pattern,
  input  logic [MACROS-1:0] bist_fail
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_DRAIN = 2'd1;
  localparam logic [1:0] PHASE_MARCH = 2'd2;
  localparam logic [1:0] PHASE_FLUSH = 2'd3;

  // Output register, macro read, collar compare and the sticky fail update follow the last operation.
  localparam logic [1:0] FLUSH_LAST = 2'd3;

  logic       start_synced;
  logic       start_previous;
  logic       start_settled;
  logic       start_edge;
  logic [1:0] phase;
  logic [1:0] flush_count;
  logic       background;
  logic [2:0] element;
  logic       second_op;
  logic [5:0] address;
  logic       descending;
  logic       single_op;
  logic       op_write;
  logic       op_inverse;
  logic       element_end;
  logic       march_end;
  logic [2:0] next_element;
  logic       next_descending;

  // start request
  prs_sync u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_synced)
  );

  // A reset of one cycle leaves the synchronizer with values from before it, from power-up at worst. start_previous
  // stays high for two cycles after the reset, so that a request must be seen low after the reset to make an edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      start_settled <= 1'b0;
    end
    else begin
      start_previous <= start_synced | ~start_settled;
      start_settled <= 1'b1;
    end
  end

  assign start_edge = start_synced & ~start_previous;

  // current operation
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign single_op = (element == 3'd0) | (element == 3'd5);
  assign op_write = (element == 3'd0) | (~single_op & second_op);
  assign op_inverse = (element == 3'd1 | element == 3'd3) ? second_op
                    : (element == 3'd2 | element == 3'd4) & ~second_op;
  assign element_end = (single_op | second_op) & (descending ? (address == 6'd0) : (address == 6'd63));
  assign march_end = element_end & (element == 3'd5) & background;
  assign next_element = (element == 3'd5) ? 3'd0 : element + 3'd1;
  assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      flush_count <= 2'd0;
      background <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 6'd0;
      hold_traffic <= 1'b0;
      bist_active <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end
    else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_edge) begin
            phase <= PHASE_DRAIN;
            hold_traffic <= 1'b1;
            done <= 1'b0;
            fail <= '0;
          end
        end

        PHASE_DRAIN: begin
          if (core_idle) begin
            phase <= PHASE_MARCH;
            bist_active <= 1'b1;
            background <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 6'd0;
          end
        end

        PHASE_MARCH: begin
          fail <= fail | bist_fail;
          if (march_end) begin
            phase <= PHASE_FLUSH;
            flush_count <= 2'd0;
          end
          else if (!single_op && !second_op) begin
            second_op <= 1'b1;
          end
          else if (!element_end) begin
            second_op <= 1'b0;
            address <= descending ? address - 6'd1 : address + 6'd1;
          end
          else begin
            second_op <= 1'b0;
            element <= next_element;
            address <= next_descending ? 6'd63 : 6'd0;
            if (element == 3'd5) begin
              background <= 1'b1;
            end
          end
        end

        default: begin
          fail <= fail | bist_fail;
          flush_count <= flush_count + 2'd1;
          if (flush_count == FLUSH_LAST) begin
            phase <= PHASE_IDLE;
            hold_traffic <= 1'b0;
            bist_active <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // macro port, one operation a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 6'd0;
      bist_pattern <= 2'd0;
    end
    else begin
      bist_ce <= (phase == PHASE_MARCH);
      bist_we <= (phase == PHASE_MARCH) & op_write;
      bist_addr <= address;
      bist_pattern <= {background, op_inverse};
    end
  end

  assign running = bist_active;

  // The status register takes this in the last flush cycle, so that PROGRAMS_LOST sets at the edge at which
  // hold_traffic clears and done sets.
  assign programs_lost = (phase == PHASE_FLUSH) & (flush_count == FLUSH_LAST);

endmodule
