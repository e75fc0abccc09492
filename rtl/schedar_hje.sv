// Schedar-HJE hash-join probe engine
module schedar_hje
  import hje_pkg::*;
#(
  parameter int LANES = 2,
  parameter int SUBQ_DEPTH = 3,
  parameter int CONT_DEPTH = 3,
  parameter int HITQ_DEPTH = 4,
  parameter int EGRESS_DEPTH = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Probe stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [383:0] s_axis_tdata,
  input  logic [47:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,

  // Match stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  // AHB-Lite registers
  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Scan
  input  logic         scan_en,
  // The chains are stitched in the layout, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic                                 core_reset;

  logic                                 core_phase;
  logic                                 core_busy;
  logic                                 control_request;
  logic                                 control_phase;
  logic                                 control_clear;
  logic                                 control_done;
  logic                                 stored_event;
  logic [2:0]                           probe_events;
  logic [2:0]                           match_events;
  logic                                 overflow_event;
  logic                                 keep_event;
  logic                                 counters_clear;

  logic                                 ingress_open_next;
  logic                                 ingress_empty;
  logic                                 accept_tlast;
  logic [LANES-1:0]                     lane_valid;
  logic [LANES*KEY_WIDTH-1:0]           lane_key;
  logic [LANES*ROW_ID_WIDTH-1:0]        lane_row;
  logic [LANES-1:0][1:0]                lane_bank;
  logic [LANES*ADDRESS_WIDTH-1:0]       lane_address;
  logic [LANES*TAG_WIDTH-1:0]           lane_tag;
  logic [BANKS-1:0][LANES-1:0]          bank_push;
  request_t [LANES-1:0]                 lane_request;

  logic [BANKS-1:0][LANES-1:0][2:0]     bank_lane_free_next;
  logic [BANKS-1:0]                     bank_idle;
  logic [BANKS-1:0]                     insert_request;
  logic [BANKS-1:0]                     insert_grant;
  logic [BANKS-1:0]                     stage_insert;
  request_t [BANKS-1:0]                 stage_request;
  logic [BANKS-1:0]                     continuation_room_one;
  logic [BANKS-1:0]                     continuation_room_two;
  logic [BANKS-1:0]                     next_push;
  request_t [BANKS-1:0]                 next_request;
  logic [BANKS-1:0]                     next_return;
  logic [BANKS-1:0]                     bank_read;
  logic [BANKS*ADDRESS_WIDTH-1:0]       bank_read_address;
  logic [BANKS-1:0]                     bank_write_back;
  logic [BANKS*ADDRESS_WIDTH-1:0]       bank_write_back_address;
  logic [BANKS*WORD_WIDTH-1:0]          bank_write_back_word;
  logic                                 clearing;
  logic [ADDRESS_WIDTH-1:0]             clear_address;

  logic [BANKS-1:0]                     tag_enable;
  logic [BANKS-1:0]                     tag_write;
  logic [BANKS*ADDRESS_WIDTH-1:0]       tag_address;
  logic [BANKS*WORD_WIDTH-1:0]          tag_write_data;
  logic [BANKS*WORD_WIDTH-1:0]          tag_read_data;

  logic [BANKS-1:0]                     hit_valid;
  logic [BANKS-1:0]                     hit_release;
  logic [BANKS-1:0]                     verify_idle;
  logic [BANKS-1:0]                     key_read_request;
  logic [BANKS*ROW_INDEX_WIDTH-1:0]     key_read_row;
  logic [BANKS-1:0]                     key_read_grant;
  logic [BANKS*KEY_WIDTH-1:0]           key_read_key;
  logic                                 key_write;
  logic [ROW_INDEX_WIDTH-1:0]           key_write_row;
  logic [KEY_WIDTH-1:0]                 key_write_key;
  logic [KEY_BANKS-1:0]                 key_enable;
  logic [KEY_BANKS-1:0]                 key_ram_write;
  logic [KEY_BANKS*ADDRESS_WIDTH-1:0]   key_address;
  logic [KEY_BANKS*KEY_WIDTH-1:0]       key_write_data;
  logic [KEY_BANKS*KEY_WIDTH-1:0]       key_read_data;

  logic [BANKS-1:0]                     match_valid;
  logic [BANKS*ROW_ID_WIDTH-1:0]        match_row_id;
  logic [BANKS*ROW_INDEX_WIDTH-1:0]     match_row_index;
  logic [BANKS-1:0]                     match_release;
  logic                                 tlast_request;
  logic                                 tlast_sent;
  logic                                 egress_empty;

  // Register the core reset at its pin
  always_ff @(posedge core_clk) begin
    core_reset <= ~core_rst_n;
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Ingress and hash
  hje_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk                (core_clk),
    .reset              (core_reset),
    .reset_pin          (~core_rst_n),
    .test_enable        (scan_en),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .probe_phase        (core_phase),
    .clearing           (clearing),
    .open_next          (ingress_open_next),
    .bank_lane_free_next(bank_lane_free_next),
    .accept_tlast       (accept_tlast),
    .empty              (ingress_empty),
    .lane_valid         (lane_valid),
    .lane_bank          (lane_bank),
    .lane_key           (lane_key),
    .lane_row           (lane_row),
    .probe_events       (probe_events),
    .overflow_event     (overflow_event),
    .keep_event         (keep_event)
  );

  // Hash the rest of each lane's key; the ingress has the bank bits already
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BUCKET_WIDTH+TAG_WIDTH-1:2] hash;

    hje_hash #(
      .LOW (2),
      .HIGH(BUCKET_WIDTH + TAG_WIDTH - 1)
    ) u_hash (
      .key (lane_key[KEY_WIDTH*lane +: KEY_WIDTH]),
      .hash(hash)
    );

    assign lane_address[ADDRESS_WIDTH*lane +: ADDRESS_WIDTH] = hash[BUCKET_WIDTH-1:2];
    assign lane_tag[TAG_WIDTH*lane +: TAG_WIDTH] = hash[BUCKET_WIDTH+TAG_WIDTH-1:BUCKET_WIDTH];
  end

  // Tag crossbar
  hje_tag_xbar #(
    .LANES(LANES)
  ) u_tag_xbar (
    .lane_valid             (lane_valid),
    .lane_bank              (lane_bank),
    .lane_address           (lane_address),
    .lane_tag               (lane_tag),
    .lane_key               (lane_key),
    .lane_row               (lane_row),
    .bank_push              (bank_push),
    .lane_request           (lane_request),
    .bank_read              (bank_read),
    .bank_read_address      (bank_read_address),
    .bank_write_back        (bank_write_back),
    .bank_write_back_address(bank_write_back_address),
    .bank_write_back_word   (bank_write_back_word),
    .clearing               (clearing),
    .clear_address          (clear_address),
    .ram_enable             (tag_enable),
    .ram_write              (tag_write),
    .ram_address            (tag_address),
    .ram_write_data         (tag_write_data)
  );

  // Tag banks, each with its queues, compare and key verify
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_tag_bank
    localparam int PREVIOUS = (bank + BANKS - 1) % BANKS;
    localparam int NEXT = (bank + 1) % BANKS;

    logic                                 compare_full;
    logic [SLOTS-1:0]                     compare_match;
    logic [SLOTS*ROW_INDEX_WIDTH-1:0]     compare_rows;
    logic [WORD_WIDTH-1:0]                compare_word;

    hje_tag_ram u_tag_ram (
      .clk       (core_clk),
      .enable    (tag_enable[bank]),
      .write     (tag_write[bank]),
      .address   (tag_address[ADDRESS_WIDTH*bank +: ADDRESS_WIDTH]),
      .write_data(tag_write_data[WORD_WIDTH*bank +: WORD_WIDTH]),
      .read_data (tag_read_data[WORD_WIDTH*bank +: WORD_WIDTH])
    );

    hje_bank_sequencer #(
      .BANK      (bank),
      .LANES     (LANES),
      .SUBQ_DEPTH(SUBQ_DEPTH),
      .CONT_DEPTH(CONT_DEPTH),
      .HITQ_DEPTH(HITQ_DEPTH)
    ) u_bank_sequencer (
      .clk                  (core_clk),
      .reset                (core_reset),
      .test_enable          (scan_en),
      .probe_phase          (core_phase),
      .lane_push            (bank_push[bank]),
      .lane_request         (lane_request),
      .lane_free_next       (bank_lane_free_next[bank]),
      .continuation_push    (next_push[PREVIOUS]),
      .continuation_request (next_request[PREVIOUS]),
      .continuation_reserve (bank_read[PREVIOUS]),
      .continuation_return  (next_return[PREVIOUS]),
      .continuation_room_one(continuation_room_one[bank]),
      .continuation_room_two(continuation_room_two[bank]),
      .next_room_one        (continuation_room_one[NEXT]),
      .next_room_two        (continuation_room_two[NEXT]),
      .insert_request       (insert_request[bank]),
      .insert_grant         (insert_grant[bank]),
      .read                 (bank_read[bank]),
      .read_address         (bank_read_address[ADDRESS_WIDTH*bank +: ADDRESS_WIDTH]),
      .write_back           (bank_write_back[bank]),
      .write_back_address   (bank_write_back_address[ADDRESS_WIDTH*bank +: ADDRESS_WIDTH]),
      .write_back_word      (bank_write_back_word[WORD_WIDTH*bank +: WORD_WIDTH]),
      .stage_insert         (stage_insert[bank]),
      .stage_request        (stage_request[bank]),
      .compare_full         (compare_full),
      .compare_match        (compare_match),
      .compare_word         (compare_word),
      .next_push            (next_push[bank]),
      .next_request         (next_request[bank]),
      .next_return          (next_return[bank]),
      .hit_valid            (hit_valid[bank]),
      .hit_release          (hit_release[bank]),
      .idle                 (bank_idle[bank])
    );

    hje_tag_compare u_tag_compare (
      .read_word  (tag_read_data[WORD_WIDTH*bank +: WORD_WIDTH]),
      .tag        (stage_request[bank].tag),
      .row_index  (stage_request[bank].row[ROW_INDEX_WIDTH-1:0]),
      .match      (compare_match),
      .full       (compare_full),
      .rows       (compare_rows),
      .insert_word(compare_word)
    );

    hje_key_verify #(
      .HITQ_DEPTH  (HITQ_DEPTH),
      .EGRESS_DEPTH(EGRESS_DEPTH)
    ) u_key_verify (
      .clk            (core_clk),
      .reset          (core_reset),
      .hit_valid      (hit_valid[bank]),
      .hit_mask       (compare_match),
      .hit_rows       (compare_rows),
      .hit_key        (stage_request[bank].key),
      .hit_row_id     (stage_request[bank].row),
      .hit_release    (hit_release[bank]),
      .read_request   (key_read_request[bank]),
      .read_row       (key_read_row[ROW_INDEX_WIDTH*bank +: ROW_INDEX_WIDTH]),
      .read_grant     (key_read_grant[bank]),
      .read_key       (key_read_key[KEY_WIDTH*bank +: KEY_WIDTH]),
      .match_valid    (match_valid[bank]),
      .match_row_id   (match_row_id[ROW_ID_WIDTH*bank +: ROW_ID_WIDTH]),
      .match_row_index(match_row_index[ROW_INDEX_WIDTH*bank +: ROW_INDEX_WIDTH]),
      .egress_release (match_release[bank]),
      .idle           (verify_idle[bank])
    );
  end

  // Engine control
  hje_sequencer u_sequencer (
    .clk              (core_clk),
    .reset            (core_reset),
    .control_request  (control_request),
    .control_phase    (control_phase),
    .control_clear    (control_clear),
    .control_done     (control_done),
    .core_phase       (core_phase),
    .core_busy        (core_busy),
    .stored_event     (stored_event),
    .counters_clear   (counters_clear),
    .ingress_empty    (ingress_empty),
    .accept_tlast     (accept_tlast),
    .ingress_open_next(ingress_open_next),
    .bank_idle        (bank_idle),
    .insert_request   (insert_request),
    .insert_grant     (insert_grant),
    .stage_insert     (stage_insert),
    .stage_request    (stage_request),
    .clearing         (clearing),
    .clear_address    (clear_address),
    .key_write        (key_write),
    .key_write_row    (key_write_row),
    .key_write_key    (key_write_key),
    .verify_idle      (verify_idle),
    .egress_empty     (egress_empty),
    .tlast_request    (tlast_request),
    .tlast_sent       (tlast_sent)
  );

  // Key banks
  hje_key_xbar #(
    .UNITS(BANKS)
  ) u_key_xbar (
    .clk           (core_clk),
    .reset         (core_reset),
    .read_request  (key_read_request),
    .read_row      (key_read_row),
    .read_grant    (key_read_grant),
    .read_key      (key_read_key),
    .write_request (key_write),
    .write_row     (key_write_row),
    .write_key     (key_write_key),
    .ram_enable    (key_enable),
    .ram_write     (key_ram_write),
    .ram_address   (key_address),
    .ram_write_data(key_write_data),
    .ram_read_data (key_read_data)
  );

  for (genvar bank = 0; bank < KEY_BANKS; bank++) begin : g_key_bank
    hje_key_ram u_key_ram (
      .clk       (core_clk),
      .enable    (key_enable[bank]),
      .write     (key_ram_write[bank]),
      .address   (key_address[ADDRESS_WIDTH*bank +: ADDRESS_WIDTH]),
      .write_data(key_write_data[KEY_WIDTH*bank +: KEY_WIDTH]),
      .read_data (key_read_data[KEY_WIDTH*bank +: KEY_WIDTH])
    );
  end

  // Match stream
  hje_egress #(
    .UNITS       (BANKS),
    .EGRESS_DEPTH(EGRESS_DEPTH)
  ) u_egress (
    .clk            (core_clk),
    .reset          (core_reset),
    .match_valid    (match_valid),
    .match_row_id   (match_row_id),
    .match_row_index(match_row_index),
    .match_release  (match_release),
    .tlast_request  (tlast_request),
    .tlast_sent     (tlast_sent),
    .empty          (egress_empty),
    .sent_count     (match_events),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast)
  );

  // Register file
  hje_regs #(
    .LANES(LANES)
  ) u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .control_request(control_request),
    .control_phase  (control_phase),
    .control_clear  (control_clear),
    .control_done   (control_done),
    .core_phase     (core_phase),
    .core_busy      (core_busy),
    .stored_event   (stored_event),
    .probe_events   (probe_events),
    .match_events   (match_events),
    .overflow_event (overflow_event),
    .keep_event     (keep_event),
    .counters_clear (counters_clear)
  );

endmodule
