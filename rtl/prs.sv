// Programmable packet-header parser
module prs
  import prs_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                   clk_core,
  input  logic                   clk_cfg,
  input  logic                   rst_core_n,
  input  logic                   rst_cfg_n,
  input  logic                   tck,
  input  logic                   trst_n,

  // head input
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_sop,
  input  logic [BEAT_BITS-1:0]   in_data,
  input  logic [3:0]             in_port,
  input  logic [13:0]            in_len,

  // header vector output
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [VECTOR_BITS-1:0] out_data,
  output logic [CONTAINERS-1:0]  out_mask,
  output logic [3:0]             out_error,

  // configuration
  input  logic                   cfg_awvalid,
  output logic                   cfg_awready,
  input  logic [15:0]            cfg_awaddr,
  input  logic                   cfg_wvalid,
  output logic                   cfg_wready,
  input  logic [31:0]            cfg_wdata,
  input  logic [3:0]             cfg_wstrb,
  output logic                   cfg_bvalid,
  input  logic                   cfg_bready,
  output logic [1:0]             cfg_bresp,
  input  logic                   cfg_arvalid,
  output logic                   cfg_arready,
  input  logic [15:0]            cfg_araddr,
  output logic                   cfg_rvalid,
  input  logic                   cfg_rready,
  output logic [31:0]            cfg_rdata,
  output logic [1:0]             cfg_rresp,

  // test
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  localparam int MACROS = 3 * ENGINES + 2;
  localparam int NEAR_ENGINES = 2;
  localparam int DEPTH = ENGINES >= 4 ? 16 : 32;

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // configuration crossing
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        core_down;

  // control and status
  logic                                active_bank;
  logic                                pause;
  logic [START_ENTRIES*START_BITS-1:0] start_entries;
  logic                                rule_write;
  logic [4:0]                          rule_write_row;
  logic [RULE_BITS-1:0]                rule_write_data;
  logic [4:0]                          rule_read_row;
  logic [RULE_BITS-1:0]                rule_read_data;
  logic [ENGINES-1:0]                  program_request;
  logic                                program_write;
  logic [5:0]                          program_address;
  logic [PROGRAM_BITS-1:0]             program_wdata;
  logic [ENGINES-1:0]                  program_ack;
  logic [ENGINES*PROGRAM_BITS-1:0]     program_rdata;
  logic                                count_head_in;
  logic                                count_head_out;
  logic                                count_beat_dropped;
  logic                                count_framing;
  logic                                count_parse_error;
  logic                                count_no_match;
  logic                                core_idle;
  logic [1:0]                          bank_busy;

  // memory BIST
  logic              mbist_start;
  logic              mbist_hold;
  logic              mbist_running;
  logic              mbist_done;
  logic [MACROS-1:0] mbist_fail;
  logic              mbist_programs_lost;
  logic              bist_active;
  logic              bist_ce;
  logic              bist_we;
  logic [5:0]        bist_addr;
  logic [1:0]        bist_pattern;
  logic [MACROS-1:0] bist_fail;

  // rule rows
  logic [ROWS*16-1:0] row_key_value;
  logic [ROWS*16-1:0] row_key_mask;
  logic [ROWS*6-1:0]  row_state_value;
  logic [ROWS*6-1:0]  row_state_mask;
  logic [ROWS-1:0]    row_valid_bank0;
  logic [ROWS-1:0]    row_valid_bank1;
  logic [ROWS*6-1:0]  row_next_state;
  logic [ROWS*6-1:0]  row_advance;
  logic [ROWS*7-1:0]  row_key_sum;

  // head writes
  logic [ENGINES-1:0]         write_valid;
  logic [5:0]                 write_address_near;
  logic [BEAT_BITS-1:0]       write_data_near;
  logic [5:0]                 write_address_far;
  logic [BEAT_BITS-1:0]       write_data_far;
  logic [ENGINES-1:0]         push_valid;
  logic [$clog2(DEPTH)-1:0]   push_index_near;
  logic [DESCRIPTOR_BITS-1:0] push_descriptor_near;
  logic [$clog2(DEPTH)-1:0]   push_index_far;
  logic [DESCRIPTOR_BITS-1:0] push_descriptor_far;
  logic [ENGINES-1:0]         head_taken;
  logic [ENGINES-1:0]         engine_busy;

  // hold registers and reorder slots
  logic [ENGINES-1:0]             hold_full;
  logic [ENGINES*VECTOR_BITS-1:0] hold_data;
  logic [ENGINES*CONTAINERS-1:0]  hold_mask;
  logic [ENGINES*4-1:0]           hold_ending;
  logic [ENGINES*6-1:0]           hold_slot;
  logic [ENGINES-1:0]             copy_waiting;
  logic [ENGINES-1:0]             hold_taken;
  logic                           done_valid;
  logic [5:0]                     done_slot;
  logic [CONTAINERS-1:0]          done_mask;
  logic [3:0]                     done_ending;
  logic                           head_done;
  logic [5:0]                     head_slot;
  logic [CONTAINERS-1:0]          head_mask;
  logic [3:0]                     head_ending;
  logic                           head_pop;

  prs_cfg_axi u_cfg_axi (
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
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
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_error   (ack_error),
    .ack_rdata   (ack_rdata),
    .core_down   (core_down)
  );

  prs_csr #(
    .ENGINES (ENGINES)
  ) u_csr (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .test_mode           (test_mode),
    .req_valid           (req_valid),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .ack                 (ack),
    .ack_error           (ack_error),
    .ack_rdata           (ack_rdata),
    .core_down           (core_down),
    .active_bank         (active_bank),
    .pause               (pause),
    .start_entries       (start_entries),
    .rule_write          (rule_write),
    .rule_write_row      (rule_write_row),
    .rule_write_data     (rule_write_data),
    .rule_read_row       (rule_read_row),
    .rule_read_data      (rule_read_data),
    .program_request     (program_request),
    .program_write       (program_write),
    .program_address     (program_address),
    .program_wdata       (program_wdata),
    .program_ack         (program_ack),
    .program_rdata       (program_rdata),
    .count_head_in       (count_head_in),
    .count_head_out      (count_head_out),
    .count_beat_dropped  (count_beat_dropped),
    .count_framing       (count_framing),
    .count_parse_error   (count_parse_error),
    .count_no_match      (count_no_match),
    .core_idle           (core_idle),
    .bank_busy           (bank_busy),
    .mbist_hold          (mbist_hold),
    .mbist_programs_lost (mbist_programs_lost)
  );

  prs_tap #(
    .MACROS (MACROS)
  ) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  prs_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .start_request (mbist_start),
    .core_idle     (core_idle && !(|program_request)),
    .hold_traffic  (mbist_hold),
    .running       (mbist_running),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .programs_lost (mbist_programs_lost),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_fail     (bist_fail)
  );

  prs_in_stage #(
    .ENGINES      (ENGINES),
    .DEPTH        (DEPTH),
    .NEAR_ENGINES (NEAR_ENGINES)
  ) u_in_stage (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .test_mode            (test_mode),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_sop               (in_sop),
    .in_data              (in_data),
    .in_port              (in_port),
    .in_len               (in_len),
    .active_bank          (active_bank),
    .pause                (pause),
    .mbist_hold           (mbist_hold),
    .start_entries        (start_entries),
    .write_valid          (write_valid),
    .write_address_near   (write_address_near),
    .write_data_near      (write_data_near),
    .write_address_far    (write_address_far),
    .write_data_far       (write_data_far),
    .push_valid           (push_valid),
    .push_index_near      (push_index_near),
    .push_descriptor_near (push_descriptor_near),
    .push_index_far       (push_index_far),
    .push_descriptor_far  (push_descriptor_far),
    .head_taken           (head_taken),
    .head_released        (count_head_out),
    .engine_busy          (engine_busy),
    .core_idle            (core_idle),
    .bank_busy            (bank_busy),
    .count_head_in        (count_head_in),
    .count_beat_dropped   (count_beat_dropped),
    .count_framing        (count_framing)
  );

  prs_rule_store u_rule_store (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .rule_write      (rule_write),
    .rule_write_row  (rule_write_row),
    .rule_write_data (rule_write_data),
    .rule_read_row   (rule_read_row),
    .rule_read_data  (rule_read_data),
    .key_value       (row_key_value),
    .key_mask        (row_key_mask),
    .state_value     (row_state_value),
    .state_mask      (row_state_mask),
    .valid_bank0     (row_valid_bank0),
    .valid_bank1     (row_valid_bank1),
    .next_state      (row_next_state),
    .advance         (row_advance),
    .key_sum         (row_key_sum)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : u_engine
    logic                       head_available;
    logic [DESCRIPTOR_BITS-1:0] head_descriptor;
    logic                       read_request;
    logic                       read_beat;
    logic                       read_grant;
    logic [BEAT_BITS-1:0]       read_data;
    logic                       hold_stall;
    logic                       program_hold;
    logic [1:0]                 register_needed;
    logic                       commit_hold;
    logic                       record_valid;
    logic                       record_transition;
    logic [4:0]                 record_row;
    logic                       record_bank;
    logic [6:0]                 record_cursor;
    logic                       record_register;
    logic                       record_end;
    logic [3:0]                 record_ending;
    logic [5:0]                 record_slot;
    logic [7:0]                 record_length;
    logic [HEAD_BITS-1:0]       head_bytes_0;
    logic [HEAD_BITS-1:0]       head_bytes_1;

    prs_head_buffer #(
      .DEPTH (DEPTH)
    ) u_head (
      .clk             (clk_core),
      .rst_n           (rst_core_n),
      .test_mode       (test_mode),
      .write_valid     (write_valid[e]),
      .write_address   (e < NEAR_ENGINES ? write_address_near : write_address_far),
      .write_data      (e < NEAR_ENGINES ? write_data_near : write_data_far),
      .push_valid      (push_valid[e]),
      .push_index      (e < NEAR_ENGINES ? push_index_near : push_index_far),
      .push_descriptor (e < NEAR_ENGINES ? push_descriptor_near : push_descriptor_far),
      .head_available  (head_available),
      .head_descriptor (head_descriptor),
      .head_pop        (head_taken[e]),
      .read_request    (read_request),
      .read_beat       (read_beat),
      .read_grant      (read_grant),
      .read_data       (read_data),
      .bist_active     (bist_active),
      .bist_ce         (bist_ce),
      .bist_we         (bist_we),
      .bist_addr       (bist_addr),
      .bist_pattern    (bist_pattern),
      .bist_fail       (bist_fail[2*e +: 2])
    );

    prs_engine u_loop (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .test_mode         (test_mode),
      .rule_write        (rule_write),
      .row_key_value     (row_key_value),
      .row_key_mask      (row_key_mask),
      .row_state_value   (row_state_value),
      .row_state_mask    (row_state_mask),
      .row_valid_bank0   (row_valid_bank0),
      .row_valid_bank1   (row_valid_bank1),
      .row_next_state    (row_next_state),
      .row_advance       (row_advance),
      .row_key_sum       (row_key_sum),
      .head_available    (head_available),
      .head_descriptor   (head_descriptor),
      .head_pop          (head_taken[e]),
      .read_request      (read_request),
      .read_beat         (read_beat),
      .read_grant        (read_grant),
      .read_data         (read_data),
      .hold_stall        (hold_stall),
      .program_hold      (program_hold),
      .register_needed   (register_needed),
      .commit_hold       (commit_hold),
      .record_valid      (record_valid),
      .record_transition (record_transition),
      .record_row        (record_row),
      .record_bank       (record_bank),
      .record_cursor     (record_cursor),
      .record_register   (record_register),
      .record_end        (record_end),
      .record_ending     (record_ending),
      .record_slot       (record_slot),
      .record_length     (record_length),
      .head_bytes_0      (head_bytes_0),
      .head_bytes_1      (head_bytes_1)
    );

    prs_extract u_extract (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .test_mode         (test_mode),
      .record_valid      (record_valid),
      .record_transition (record_transition),
      .record_row        (record_row),
      .record_bank       (record_bank),
      .record_cursor     (record_cursor),
      .record_register   (record_register),
      .record_end        (record_end),
      .record_ending     (record_ending),
      .record_slot       (record_slot),
      .record_length     (record_length),
      .head_bytes_0      (head_bytes_0),
      .head_bytes_1      (head_bytes_1),
      .commit_hold       (commit_hold),
      .hold_stall        (hold_stall),
      .program_hold      (program_hold),
      .register_needed   (register_needed),
      .program_request   (program_request[e]),
      .program_write     (program_write),
      .program_address   (program_address),
      .program_wdata     (program_wdata),
      .program_ack       (program_ack[e]),
      .program_rdata     (program_rdata[e*PROGRAM_BITS +: PROGRAM_BITS]),
      .program_busy      (engine_busy[e]),
      .hold_full         (hold_full[e]),
      .hold_data         (hold_data[e*VECTOR_BITS +: VECTOR_BITS]),
      .hold_mask         (hold_mask[e*CONTAINERS +: CONTAINERS]),
      .hold_ending       (hold_ending[e*4 +: 4]),
      .hold_slot         (hold_slot[e*6 +: 6]),
      .copy_waiting      (copy_waiting[e]),
      .hold_taken        (hold_taken[e]),
      .bist_active       (bist_active),
      .bist_ce           (bist_ce),
      .bist_we           (bist_we),
      .bist_addr         (bist_addr),
      .bist_pattern      (bist_pattern),
      .bist_fail         (bist_fail[2*ENGINES + e])
    );
  end

  prs_order_tracker u_order_tracker (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .done_mask   (done_mask),
    .done_ending (done_ending),
    .head_done   (head_done),
    .head_slot   (head_slot),
    .head_mask   (head_mask),
    .head_ending (head_ending),
    .head_pop    (head_pop)
  );

  prs_out_fifo #(
    .ENGINES (ENGINES)
  ) u_out_fifo (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .hold_full         (hold_full),
    .hold_data         (hold_data),
    .hold_mask         (hold_mask),
    .hold_ending       (hold_ending),
    .hold_slot         (hold_slot),
    .copy_waiting      (copy_waiting),
    .hold_taken        (hold_taken),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_mask         (done_mask),
    .done_ending       (done_ending),
    .head_done         (head_done),
    .head_slot         (head_slot),
    .head_mask         (head_mask),
    .head_ending       (head_ending),
    .head_pop          (head_pop),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_mask          (out_mask),
    .out_error         (out_error),
    .running           (mbist_running),
    .count_head_out    (count_head_out),
    .count_parse_error (count_parse_error),
    .count_no_match    (count_no_match),
    .bist_active       (bist_active),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_fail         (bist_fail[3*ENGINES +: 2])
  );

endmodule
