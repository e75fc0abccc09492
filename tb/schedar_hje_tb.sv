// Schedar-HJE testbench
`timescale 1ns/1ps

module schedar_hje_tb;

  import hje_tb_pkg::*;

  // Run settings
  string test_name;
  string case_name;
  int    seed;
  real   core_period;
  real   hclk_period;
  real   hclk_phase;
  int    lanes;
  int    power_up_core_cycles;
  int    power_up_hclk_cycles;
  real   watchdog_ns;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [383:0] s_axis_tdata;
  logic [47:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [7:0]   haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // The bench is the only slave's interconnect, so hready follows hreadyout unless a test holds it
  logic hready_hold;
  assign hready = hready_hold ? 1'b0 : hreadyout;

  // A test moves the hclk phase by stretching one low half-period
  logic [11:0] hclk_shift_ps;
  logic [7:0]  hclk_shift_serial;
  logic [7:0]  hclk_shifts_done;

  // Input values. Class methods set them and module processes copy them to the pins, because a class
  // write to a module variable is neither seen nor followed by re-evaluation in Verilator.
  typedef struct packed {
    logic        core_rst_n;
    logic        hresetn;
    logic        hsel;
    logic [7:0]  haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hready_hold;
    logic [11:0] hclk_shift_ps;
    logic [7:0]  hclk_shift_serial;
  } pins_t;

  typedef struct packed {
    logic         tvalid;
    logic [383:0] tdata;
    logic [47:0]  tkeep;
    logic         tlast;
    logic         m_tready;
  } stream_t;

  // Pin values at a clock edge, handed to the class
  typedef struct packed {
    logic         core_rst_n;
    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic [383:0] s_axis_tdata;
    logic [47:0]  s_axis_tkeep;
    logic         s_axis_tlast;
    logic         m_axis_tvalid;
    logic         m_axis_tready;
    logic [255:0] m_axis_tdata;
    logic [31:0]  m_axis_tkeep;
    logic         m_axis_tlast;
  } core_sample_t;

  typedef struct packed {
    logic        hresetn;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
  } hclk_sample_t;

  event drive_pins;

  schedar_hje dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tlast (m_axis_tlast),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Probe records for the latency check

  typedef struct packed {
    longint      reach_edge;
    longint      serial;
    logic [3:0]  tag_banks;
    logic [7:0]  key_banks;
  } recent_probe_t;

  typedef struct packed {
    longint      edge_number;
    longint      first_edge;
    logic [31:0] row_id;
    int          stated;
    bit          second_due;
    logic [3:0]  tag_bank;
    logic [7:0]  key_banks;
  } watch_t;


  // ---------------------------------------------------------------------------
  // Bench procedures, in a class so that the compiled bench holds one copy of each and not one per call

  class Bench;

    pins_t   pins;
    stream_t stream;

    // Pins as sampled at the last edge of their clock; these names hide the module's own
    logic         core_rst_n;
    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic [383:0] s_axis_tdata;
    logic [47:0]  s_axis_tkeep;
    logic         s_axis_tlast;
    logic         m_axis_tvalid;
    logic         m_axis_tready;
    logic [255:0] m_axis_tdata;
    logic [31:0]  m_axis_tkeep;
    logic         m_axis_tlast;
    logic         hresetn;
    logic         hready;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    event         core_tick;
    event         hclk_tick;

    // ---------------------------------------------------------------------------
    // Reporting

    int  error_count;
    bit  run_finished;
    string step;

    // ---------------------------------------------------------------------------
    // Random channels: one per process, so every simulator draws the same stimulus

    localparam int CHANNEL_TEST = 0;
    localparam int CHANNEL_SOURCE = 1;
    localparam int CHANNEL_SINK = 2;
    localparam int CHANNEL_JUNK = 3;

    logic [63:0] random_state [4];

    // ---------------------------------------------------------------------------
    // Keys by hash value, from a GF(2) basis of the masks

    logic [29:0]  pivot_hash [HASH_BITS];
    logic [63:0]  pivot_key [HASH_BITS];
    bit           pivot_valid [HASH_BITS];
    logic [63:0]  null_keys [$];
    bit           used_keys [logic [63:0]];

    // ---------------------------------------------------------------------------
    // Table model. Bucket fill does not depend on the order of inserts, so
    // fullness and the buckets a probe reads are known; slots are not.

    logic [63:0] row_key [CAPACITY];
    int          row_count;
    int          bucket_fill [BUCKETS];
    int          home_rows [BUCKETS][$];
    int          rows_of_key [logic [63:0]][$];

    // ---------------------------------------------------------------------------
    // Engine state as seen at the ports

    int          model_phase;
    bit          phase_known;
    int unsigned model_probe_count;
    int unsigned model_match_count;
    int          counter_epoch;
    bit          ctrl_in_flight;
    int          pending_phase;
    bit          pending_clear;
    int          ctrl_register;
    bit          model_rejected;

    // Expected matches by {packet, row id, row index}
    int          expected_matches [logic [95:0]];
    int          packet_owed [int];
    int          owed_total;
    int          owed_in_bank [TAG_BANKS];
    int          input_packet;
    int          output_packet;

    // Matches expected from the vector file, by the same key
    bit          file_check;
    int          file_packet_base;
    int          file_matches [logic [95:0]];
    int          file_owed;

    // Error events and clears, for the expected ERROR value
    realtime     error_event_time [2];
    bit          error_event_seen [2];
    bit          error_event_uncertain [2];
    realtime     error_clear_begin [2];
    realtime     error_clear_end [2];

    // Statistics
    longint      beats_accepted;
    longint      probes_accepted;
    longint      matches_taken;
    longint      match_beats_taken;
    longint      packets_closed;
    longint      last_match_edge;
    longint      last_result_edge;
    longint      last_accept_edge;
    longint      malformed_seen;
    longint      overflow_seen;

    // ---------------------------------------------------------------------------
    // First-match latency on probes that meet no conflict

    recent_probe_t recent_probes [$];
    watch_t        watched [$];
    longint        probe_serial;
    int            latency_checked;
    int            latency_histogram [LATENCY_LIMIT + 1];
    int            latency_max;
    int            latency_above_base;
    int            second_match_checked;

    // ---------------------------------------------------------------------------
    // Core clock domain: monitor, scoreboard, source and sink

    longint  core_edge;
    bit      core_checks_on;
    bit      core_in_reset;
    longint  core_reset_edge;
    longint  core_resets;
    bit      waiting_clear;
    longint  clear_from_edge;
    longint  last_clear_cycles;

    beat_t   source_queue [$];
    int      source_gap_percent;
    int      sink_ready_percent;
    longint  first_offer_edge;
    longint  rate_marks [$];
    real     workload_figure;

    bit           match_stalled;
    logic [255:0] held_data;
    logic [31:0]  held_keep;
    logic         held_last;

    beat_t   offered;
    bit      ready_was_high;
    longint  ready_fall_edge;
    int      hclk_shift_total_ps;

    // ---------------------------------------------------------------------------
    // Register clock domain: idle bus checks and the history of counters

    longint  hclk_edge;
    bit      hclk_checks_on;
    bit      hclk_in_reset;
    longint  hclk_release_edge;
    bit      ahb_data_phase;
    longint  ring_probe [64];
    longint  ring_match [64];
    longint  ring_build [64];
    int      ring_epoch [64];

    // ---------------------------------------------------------------------------
    // Beats

    int unsigned next_row_id;

    // ---------------------------------------------------------------------------
    // AHB-Lite master

    longint  address_edge;
    realtime address_time;
    bit      last_error_response;
    realtime hclk_aligned_at;

    // ---------------------------------------------------------------------------
    // Vector file from the reference model

    localparam int VECTOR_WORDS = 4096;
    logic [127:0] vectors [VECTOR_WORDS];

    function automatic pins_t pin_values();
      return pins;
    endfunction

    // ---------------------------------------------------------------------------
    // Reporting

    function automatic void fail(string message);
      error_count++;
      if (error_count <= 40)
        $display("ERROR: core cycle %0d, %0.3f ns, %s: %s", core_edge, $realtime, step, message);
      if (error_count == 40)
        $display("ERROR: further mismatches are counted but not printed");
    endfunction

    function automatic void note(string message);
      $display("[%0d] %s", core_edge, message);
    endfunction

    // ---------------------------------------------------------------------------
    // Random channels: one per process, so every simulator draws the same stimulus

    function automatic logic [63:0] draw(int channel);
      logic [63:0] value;
      value = random_state[channel];
      value ^= value << 13;
      value ^= value >> 7;
      value ^= value << 17;
      random_state[channel] = value;
      return value;
    endfunction

    function automatic int below(int channel, int limit);
      return int'(draw(channel) % 64'(limit));
    endfunction

    function automatic bit percent(int channel, int chance);
      return below(channel, 100) < chance;
    endfunction

    // ---------------------------------------------------------------------------
    // Keys by hash value, from a GF(2) basis of the masks

    function automatic void build_solver();
      logic [29:0] value;
      logic [63:0] key;
      int          top;
      for (int row = 0; row < HASH_BITS; row++)
        pivot_valid[row] = 0;
      null_keys.delete();
      for (int column = 0; column < 64; column++) begin
        key = 64'd1 << column;
        value = hash_key(key);
        for (int row = HASH_BITS - 1; row >= 0; row--)
          if (value[row] && pivot_valid[row]) begin
            value ^= pivot_hash[row];
            key ^= pivot_key[row];
          end
        if (value == '0) begin
          null_keys.push_back(key);
        end else begin
          top = 0;
          for (int row = 0; row < HASH_BITS; row++)
            if (value[row])
              top = row;
          pivot_hash[top] = value;
          pivot_key[top] = key;
          pivot_valid[top] = 1;
        end
      end
      if (null_keys.size() != 64 - HASH_BITS)
        fail($sformatf("bench: the hash masks have rank %0d, not 30", 64 - null_keys.size()));
    endfunction

    function automatic logic [63:0] key_with_hash(logic [29:0] target);
      logic [29:0] value;
      logic [63:0] key;
      logic [63:0] mix;
      value = target;
      key = '0;
      for (int row = HASH_BITS - 1; row >= 0; row--)
        if (value[row]) begin
          value ^= pivot_hash[row];
          key ^= pivot_key[row];
        end
      mix = draw(CHANNEL_TEST);
      foreach (null_keys[index])
        if (mix[index])
          key ^= null_keys[index];
      if (hash_key(key) != target)
        fail($sformatf("bench: solved key %h hashes to %h, not %h", key, hash_key(key), target));
      return key;
    endfunction

    // Draw a key never used before in this run
    function automatic logic [63:0] fresh_key_with_hash(logic [29:0] target);
      logic [63:0] key;
      do
        key = key_with_hash(target);
      while (used_keys.exists(key));
      used_keys[key] = 1;
      return key;
    endfunction

    function automatic logic [63:0] fresh_key();
      logic [63:0] key;
      do
        key = draw(CHANNEL_TEST);
      while (used_keys.exists(key));
      used_keys[key] = 1;
      return key;
    endfunction

    function automatic logic [63:0] key_in_bucket(int bucket);
      logic [29:0] target;
      target = {20'(draw(CHANNEL_TEST)), 10'(bucket)};
      return fresh_key_with_hash(target);
    endfunction

    // ---------------------------------------------------------------------------
    // Table model. Bucket fill does not depend on the order of inserts, so

    function automatic void table_clear();
      row_count = 0;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        bucket_fill[bucket] = 0;
        home_rows[bucket].delete();
      end
      rows_of_key.delete();
    endfunction

    function automatic void table_insert(logic [63:0] key);
      int home;
      int bucket;
      home = bucket_of(key);
      bucket = home;
      while (bucket_fill[bucket] == SLOTS)
        bucket = next_bucket(bucket);
      bucket_fill[bucket]++;
      row_key[row_count] = key;
      rows_of_key[key].push_back(row_count);
      home_rows[home].push_back(row_count);
      used_keys[key] = 1;
      row_count++;
    endfunction

    function automatic bit bucket_full(int bucket);
      return bucket_fill[bucket % BUCKETS] == SLOTS;
    endfunction

    function automatic int stored_copies(logic [63:0] key);
      return rows_of_key.exists(key) ? rows_of_key[key].size() : 0;
    endfunction

    // Tag banks of every bucket a probe reads: home, full buckets after it, first one not full
    function automatic logic [3:0] tag_banks_read(logic [63:0] key);
      logic [3:0] banks;
      int bucket;
      bucket = bucket_of(key);
      banks = '0;
      banks[bucket % TAG_BANKS] = 1'b1;
      for (int step = 0; step < BUCKETS && bucket_full(bucket); step++) begin
        bucket = next_bucket(bucket);
        banks[bucket % TAG_BANKS] = 1'b1;
      end
      return banks;
    endfunction

    // Buckets a probe reads: its home and the full buckets after it, plus the first one that is not full
    function automatic int buckets_read(logic [63:0] key);
      int bucket;
      int count;
      bucket = bucket_of(key);
      count = 1;
      while (bucket_full(bucket) && count <= BUCKETS) begin
        bucket = next_bucket(bucket);
        count++;
      end
      return count;
    endfunction

    // Key banks a probe may read: entries of its tag that can sit in a bucket it reads
    // The homes run from the start of the full run before the probe's home to the first bucket that is not
    // full. The walks are plain while loops because Verilator 5.046 drops the writes of a function that leaves
    // its loops by break, which left this function returning 0.
    function automatic logic [7:0] key_banks_read(logic [63:0] key, output int reads);
      int          rows [$];
      logic [7:0]  banks;
      logic [19:0] tag;
      int          home;
      int          first;
      int          last;
      bit          done;
      tag = tag_of(key);
      banks = '0;
      home = bucket_of(key);
      first = home;
      while (bucket_full((first + BUCKETS - 1) % BUCKETS) && (first + BUCKETS - 1) % BUCKETS != home)
        first = (first + BUCKETS - 1) % BUCKETS;
      last = home;
      while (bucket_full(last) && next_bucket(last) != first)
        last = next_bucket(last);

      // Collect the rows of the probe's tag from every home in that run
      reads = 0;
      done = 0;
      while (!done) begin
        rows = home_rows[first];
        foreach (rows[index])
          if (tag_of(row_key[rows[index]]) == tag) begin
            banks[rows[index] % KEY_BANKS] = 1'b1;
            reads++;
          end
        done = first == last;
        first = next_bucket(first);
      end
      return banks;
    endfunction

    // Tag banks of the buckets an entry can sit in: its home up to the first bucket that is not full
    function automatic logic [3:0] entry_banks(int row);
      return tag_banks_read(row_key[row]);
    endfunction

    function automatic logic [7:0] key_banks_of_rows(logic [63:0] key);
      logic [7:0] banks;
      int         rows [$];
      banks = '0;
      if (rows_of_key.exists(key))
        rows = rows_of_key[key];
      foreach (rows[index])
        banks[rows[index] % KEY_BANKS] = 1'b1;
      return banks;
    endfunction

    // ---------------------------------------------------------------------------
    // Engine state as seen at the ports

    function automatic void model_clear();
      table_clear();
      model_probe_count = 0;
      model_match_count = 0;
      counter_epoch++;
    endfunction

    function automatic void note_error_event(int error_bit);
      error_event_time[error_bit] = $realtime;
      error_event_seen[error_bit] = 1;
      error_event_uncertain[error_bit] = 0;
    endfunction

    function automatic realtime crossing_age();
      return STATUS_AGE * hclk_period + 4 * core_period;
    endfunction

    // A clear of ERROR acts somewhere between begin and end
    function automatic void note_error_clear(int error_bit, realtime begin_time, realtime end_time);
      error_clear_begin[error_bit] = begin_time;
      error_clear_end[error_bit] = end_time;
    endfunction

    // Returns 1 or 0 where the ERROR bit is determined, and -1 where an event meets a clear or a reset in the crossing
    function automatic int expected_error_bit(int error_bit, realtime read_time);
      realtime last_event;
      last_event = error_event_time[error_bit];
      if (!error_event_seen[error_bit])
        return 0;
      if (error_event_uncertain[error_bit])
        return -1;
      if (last_event > error_clear_end[error_bit] + hclk_period && last_event + crossing_age() < read_time)
        return 1;
      if (last_event < error_clear_begin[error_bit] - crossing_age())
        return 0;
      return -1;
    endfunction

    function automatic void expect_match(logic [31:0] row_id, int row);
      logic [95:0] slot_key;
      slot_key = {32'(input_packet), row_id, 32'(row)};
      if (expected_matches.exists(slot_key))
        expected_matches[slot_key]++;
      else
        expected_matches[slot_key] = 1;
      if (packet_owed.exists(input_packet))
        packet_owed[input_packet]++;
      else
        packet_owed[input_packet] = 1;
      owed_total++;
      count_owed_banks(row, 1);
    endfunction

    function automatic void count_owed_banks(int row, int change);
      logic [3:0] banks;
      banks = entry_banks(row);
      for (int bank = 0; bank < TAG_BANKS; bank++)
        if (banks[bank])
          owed_in_bank[bank] += change;
    endfunction

    // ---------------------------------------------------------------------------
    // First-match latency on probes that meet no conflict

    function automatic void latency_forget();
      recent_probes.delete();
      watched.delete();
    endfunction

    // The stated latency is 7 cycles for a tuple hashed in its beat's first cycle and 8 for one in the second
    function automatic void latency_seen(logic [31:0] row_id);
      int latency;
      int stated;
      for (int index = watched.size() - 1; index >= 0; index--)
        if (watched[index].row_id == row_id && watched[index].first_edge >= 0) begin
          second_match_checked++;
          if (core_edge > watched[index].first_edge + 1)
            fail($sformatf("probe row id %h accepted at cycle %0d met no conflict and left its second match %0d cycles after its first",
                           row_id, watched[index].edge_number, core_edge - watched[index].first_edge));
          watched.delete(index);
        end else if (watched[index].row_id == row_id) begin
          latency = int'(core_edge - watched[index].edge_number);
          stated = watched[index].stated;
          watched[index].first_edge = core_edge;
          latency_checked++;
          if (latency <= LATENCY_LIMIT)
            latency_histogram[latency]++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > stated) begin
            latency_above_base++;
            fail($sformatf("probe row id %h accepted at cycle %0d met no conflict and left its first match after %0d cycles, not %0d",
                           row_id, core_edge - latency, latency, stated));
          end
        end
    endfunction

    function automatic void latency_step();
      for (int index = watched.size() - 1; index >= 0; index--) begin
        if (m_axis_tready !== 1'b1 || (watched[index].first_edge >= 0 && !watched[index].second_due)) begin
          watched.delete(index);
        end else if (watched[index].first_edge < 0 && core_edge >= watched[index].edge_number + LATENCY_LIMIT) begin
          fail($sformatf("probe row id %h accepted at cycle %0d met no conflict and has no match after %0d cycles",
                         watched[index].row_id, watched[index].edge_number, LATENCY_LIMIT));
          watched.delete(index);
        end else if (watched[index].first_edge >= 0 && core_edge > watched[index].first_edge + 1) begin
          fail($sformatf("probe row id %h accepted at cycle %0d met no conflict and has no second match one cycle after its first",
                         watched[index].row_id, watched[index].edge_number));
          watched.delete(index);
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Core clock domain: monitor, scoreboard, source and sink

    function automatic beat_t current_beat();
      beat_t beat;
      beat.data = s_axis_tdata;
      beat.keep = s_axis_tkeep;
      beat.last = s_axis_tlast;
      return beat;
    endfunction

    function automatic logic [255:0] present_bytes(logic [31:0] keep);
      logic [255:0] mask;
      for (int index = 0; index < 32; index++)
        mask[8*index +: 8] = {8{keep[index]}};
      return mask;
    endfunction

    function automatic void accept_beat(beat_t beat);
      logic [11:0] keep;
      logic [63:0] key;
      logic [31:0] row_id;
      int          first_recent;
      int          home;
      logic [7:0]  own_banks;
      bit          clean;
      logic [63:0] probe_keys [$];
      logic [31:0] probe_row_ids [$];
      longint      probe_serials [$];
      int          probe_positions [$];
      logic [7:0]  banks;
      int          reads;
      int          reach;
      int          rows [$];
      int          owed_before [TAG_BANKS];

      beats_accepted++;
      owed_before = owed_in_bank;
      last_accept_edge = core_edge;
      if (!phase_known)
        fail("bench: a beat was accepted while the phase was not known");

      // Tuples in position order
      for (int position = 0; position < TUPLES; position++) begin
        keep = keep_of(beat, position);
        key = key_of(beat, position);
        row_id = row_id_of(beat, position);
        if (keep != 12'h000 && keep != KEEP_ALL) begin
          malformed_seen++;
          note_error_event(ERROR_KEEP);
        end else if (keep == KEEP_ALL && model_phase == 0) begin
          if (row_count < CAPACITY) begin
            table_insert(key);
            if (row_count == 512 || row_count == 1536)
              rate_marks.push_back(core_edge);
          end else begin
            overflow_seen++;
            note_error_event(ERROR_OVERFLOW);
          end
        end else if (keep == KEEP_ALL) begin
          probes_accepted++;
          model_probe_count++;
          rows.delete();
          if (rows_of_key.exists(key))
            rows = rows_of_key[key];
          foreach (rows[index])
            expect_match(row_id, rows[index]);
          probe_keys.push_back(key);
          probe_row_ids.push_back(row_id);
          probe_serials.push_back(probe_serial);
          probe_positions.push_back(position);
          banks = key_banks_read(key, reads);
          reach = LATENCY_WINDOW + CONTINUATION_CYCLES * (buckets_read(key) - 1 + (reads > 1 ? reads - 1 : 0));
          recent_probes.push_back('{reach_edge: core_edge + reach, serial: probe_serial, tag_banks: tag_banks_read(key),
                                    key_banks: banks});

          // A probe just taken can go ahead of the later key reads of one taken up to three edges before
          for (int index = watched.size() - 1; index >= 0; index--)
            if (watched[index].edge_number >= core_edge - SECOND_MATCH_WINDOW && watched[index].edge_number < core_edge)
              if ((tag_banks_read(key) & watched[index].tag_bank) != 0 || (banks & watched[index].key_banks) != 0)
                watched[index].second_due = 0;
          probe_serial++;
        end
      end

      // Probes of this beat that meet no conflict
      // Forget probes whose reads are over; a probe reads for two more cycles for each further bucket or key
      for (int index = recent_probes.size() - 1; index >= 0; index--)
        if (recent_probes[index].reach_edge < core_edge)
          recent_probes.delete(index);
      foreach (probe_keys[probe]) begin
        key = probe_keys[probe];
        home = bucket_of(key);
        // Matches still owed in the home's tag bank hold that bank's egress places, and another key with the
        // same tag takes a key read of its own, so such probes are not measured
        own_banks = key_banks_of_rows(key);
        void'(key_banks_read(key, reads));
        clean = rows_of_key.exists(key) && !bucket_full(home) && owed_before[home % TAG_BANKS] == 0
                && reads == stored_copies(key);
        foreach (recent_probes[index])
          if (clean && recent_probes[index].serial != probe_serials[probe])
            if (recent_probes[index].tag_banks[home % TAG_BANKS] || (recent_probes[index].key_banks & own_banks) != 0)
              clean = 0;
        foreach (watched[index])
          if (watched[index].row_id == probe_row_ids[probe])
            clean = 0;
        if (clean)
          watched.push_back('{edge_number: core_edge, first_edge: -1, row_id: probe_row_ids[probe],
                              stated: probe_positions[probe] < lanes ? 7 : 8, second_due: stored_copies(key) > 1,
                              tag_bank: 4'b1 << (home % TAG_BANKS), key_banks: own_banks});
      end

      if (beat.last && model_phase == 1)
        input_packet++;
    endfunction

    function automatic void take_match(logic [31:0] row_id, logic [31:0] row, bit closing);
      logic [95:0] slot_key;
      bit          found;
      slot_key = {32'(output_packet), row_id, row};
      if (expected_matches.exists(slot_key) && expected_matches[slot_key] > 0) begin
        expected_matches[slot_key]--;
        if (expected_matches[slot_key] == 0)
          expected_matches.delete(slot_key);
        packet_owed[output_packet]--;
        owed_total--;
        count_owed_banks(int'(row), -1);
      end else begin
        found = 0;
        for (int packet = output_packet + 1; packet <= input_packet && !found; packet++) begin
          slot_key = {32'(packet), row_id, row};
          if (expected_matches.exists(slot_key)) begin
            found = 1;
            fail($sformatf("match (row id %h, row %0d) of packet %0d left before the TLAST of packet %0d",
                           row_id, row, packet, output_packet));
            expected_matches[slot_key]--;
            if (expected_matches[slot_key] == 0)
              expected_matches.delete(slot_key);
            packet_owed[packet]--;
            owed_total--;
            count_owed_banks(int'(row), -1);
          end
        end
        if (!found)
          fail($sformatf("unexpected match (row id %h, row index %h) in result packet %0d", row_id, row, output_packet));
      end
      latency_seen(row_id);

      // Second scoreboard from the vector file
      if (file_check) begin
        slot_key = {32'(output_packet - file_packet_base), row_id, row};
        if (file_matches.exists(slot_key) && file_matches[slot_key] > 0) begin
          file_matches[slot_key]--;
          file_owed--;
        end else begin
          fail($sformatf("match (row id %h, row %0d) is not in the vector file's packet %0d",
                         row_id, row, output_packet - file_packet_base));
        end
      end
    endfunction

    function automatic void observe_match_stream(bit closing);
      int count;
      if (match_stalled) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tkeep !== held_keep || m_axis_tlast !== held_last
                 || ((m_axis_tdata ^ held_data) & present_bytes(held_keep)) != '0)
          fail("m_axis beat changed while it waited for m_axis_tready");
      end
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tkeep) || $isunknown(m_axis_tlast) || $isunknown(m_axis_tdata & present_bytes(m_axis_tkeep)))
          fail("m_axis beat has unknown bits");
        if (!legal_match_keep(m_axis_tkeep))
          fail($sformatf("m_axis_tkeep %h is not packed from match 0 upward", m_axis_tkeep));
        if (m_axis_tkeep == '0 && m_axis_tlast !== 1'b1)
          fail("m_axis beat without a match and without TLAST");
        if (owed_total == 0 && !closing)
          fail($sformatf("m_axis beat (tkeep %h, tlast %b) while no match and no TLAST is owed", m_axis_tkeep, m_axis_tlast));
        if (m_axis_tready === 1'b1) begin
          count = matches_in_keep(m_axis_tkeep);
          match_beats_taken++;
          last_result_edge = core_edge;
          for (int slot = 0; slot < count; slot++)
            take_match(m_axis_tdata[64*slot +: 32], m_axis_tdata[64*slot+32 +: 32], closing);
          matches_taken += count;
          model_match_count += count;
          if (count != 0)
            last_match_edge = core_edge;
          if (m_axis_tlast === 1'b1) begin
            if (!closing) begin
              fail("m_axis_tlast with no probe TLAST before it");
            end else begin
              if (packet_owed.exists(output_packet) && packet_owed[output_packet] != 0)
                fail($sformatf("TLAST of result packet %0d left with %0d of its matches still owed",
                               output_packet, packet_owed[output_packet]));
              packet_owed.delete(output_packet);
              output_packet++;
              packets_closed++;
            end
          end
        end
      end
      match_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_last = m_axis_tlast;
    endfunction

    function automatic void core_reset_model();
      for (int error_bit = 0; error_bit < 2; error_bit++)
        if (error_event_seen[error_bit] && error_event_time[error_bit] > $realtime - crossing_age())
          error_event_uncertain[error_bit] = 1;
      model_clear();
      model_phase = 0;
      if (ctrl_in_flight)
        phase_known = 0;
      expected_matches.delete();
      packet_owed.delete();
      owed_total = 0;
      for (int bank = 0; bank < TAG_BANKS; bank++)
        owed_in_bank[bank] = 0;
      input_packet = 0;
      output_packet = 0;
      match_stalled = 0;
      ready_was_high = 0;
      latency_forget();
    endfunction

    // ---------------------------------------------------------------------------
    // Register clock domain: idle bus checks and the history of counters

    function automatic void register_reset_model();
      ctrl_register = 0;
      model_rejected = 0;
      for (int error_bit = 0; error_bit < 2; error_bit++)
        note_error_clear(error_bit, $realtime, $realtime + 1.0e6);
      if (ctrl_in_flight) begin
        ctrl_in_flight = 0;
        phase_known = 0;
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Waits

    task automatic core_cycles(int count);
      repeat (count) @(core_tick);
      #0.001;
    endtask

    task automatic hclk_cycles(int count);
      repeat (count) @(hclk_tick);
      #0.001;
      hclk_aligned_at = $realtime;
    endtask

    task automatic give_up(string what);
      fail($sformatf("timed out waiting for %s", what));
      finish_run();
    endtask

    task automatic wait_source_idle();
      int waited;
      waited = 0;
      while (source_queue.size() != 0 || stream.tvalid) begin
        core_cycles(1);
        if (++waited > 200000)
          give_up("the probe stream to take every beat");
      end
    endtask

    task automatic wait_results();
      int waited;
      wait_source_idle();
      waited = 0;
      while (owed_total != 0 || output_packet != input_packet) begin
        core_cycles(1);
        if (++waited > 200000)
          give_up($sformatf("%0d owed matches and %0d result TLASTs", owed_total, input_packet - output_packet));
      end
    endtask

    task automatic wait_owed(int count);
      int waited;
      waited = 0;
      while (owed_total < count) begin
        core_cycles(1);
        if (++waited > 20000)
          give_up($sformatf("%0d matches in flight", count));
      end
    endtask

    // ---------------------------------------------------------------------------
    // Beats

    function automatic beat_t empty_beat(bit last);
      beat_t beat;
      beat.data = {6{draw(CHANNEL_TEST)}};
      beat.keep = '0;
      beat.last = last;
      return beat;
    endfunction

    function automatic beat_t with_tuple(beat_t beat, int position, logic [63:0] key, logic [31:0] row_id, logic [11:0] keep);
      beat.data[96*position +: 64] = key;
      beat.data[96*position+64 +: 32] = row_id;
      beat.keep[12*position +: 12] = keep;
      return beat;
    endfunction

    function automatic logic [31:0] new_row_id();
      next_row_id++;
      return {12'(draw(CHANNEL_TEST)), 20'(next_row_id)};
    endfunction

    // Present tuples four a beat; TLAST on the last beat if asked
    task automatic send_keys(logic [63:0] keys [$], bit last_at_end);
      beat_t beat;
      int    position;
      position = 0;
      beat = empty_beat(0);
      foreach (keys[index]) begin
        beat = with_tuple(beat, position, keys[index], new_row_id(), KEEP_ALL);
        position++;
        if (position == TUPLES || index == keys.size() - 1) begin
          beat.last = last_at_end && index == keys.size() - 1;
          source_queue.push_back(beat);
          beat = empty_beat(0);
          position = 0;
        end
      end
      if (keys.size() == 0 && last_at_end)
        source_queue.push_back(empty_beat(1));
    endtask

    task automatic send_beat(beat_t beat);
      source_queue.push_back(beat);
    endtask

    // ---------------------------------------------------------------------------
    // AHB-Lite master

    // Start every transfer just after an hclk edge, never at an edge
    task automatic ahb_align();
      if ($realtime != hclk_aligned_at)
        hclk_cycles(1);
    endtask

    task automatic drive_idle_bus();
      pins.hsel = 1'b0;
      pins.htrans = HTRANS_IDLE;
      pins.haddr = 8'(draw(CHANNEL_JUNK));
      pins.hwrite = draw(CHANNEL_JUNK) & 1;
      pins.hsize = 3'(draw(CHANNEL_JUNK));
      -> drive_pins;
    endtask

    task automatic drive_address(logic [1:0] trans, bit write, logic [7:0] address, logic [2:0] size);
      pins.hsel = 1'b1;
      pins.htrans = trans;
      pins.hwrite = write;
      pins.haddr = address;
      pins.hsize = size;
      -> drive_pins;
    endtask

    // Wait out one data phase: OKAY in one cycle, ERROR in exactly two
    task automatic finish_data_phase(output logic [31:0] read_data, output bit error_response);
      @(hclk_tick);
      error_response = 0;
      read_data = hrdata;
      if (hreadyout === 1'b1 && hresp === 1'b0) begin
        error_response = 0;
      end else if (hreadyout === 1'b0 && hresp === 1'b1) begin
        #0.001;
        drive_idle_bus();
        @(hclk_tick);
        if (hreadyout !== 1'b1 || hresp !== 1'b1)
          fail($sformatf("ERROR response not completed in its second cycle: hreadyout %b, hresp %b", hreadyout, hresp));
        error_response = 1;
      end else begin
        fail($sformatf("data phase with hreadyout %b and hresp %b: a wait state or an unknown response", hreadyout, hresp));
        error_response = 1;
      end
      #0.001;
      ahb_data_phase = 0;
      last_error_response = error_response;
      hclk_aligned_at = $realtime;
    endtask

    // One transfer, the caller aligned just after an hclk edge
    task automatic ahb_transfer(logic [1:0] trans, bit write, logic [7:0] address, logic [2:0] size, logic [31:0] data,
                                output logic [31:0] read_data, output bit error_response);
      ahb_align();
      drive_address(trans, write, address, size);
      pins.hwdata = 32'(draw(CHANNEL_JUNK));
      -> drive_pins;
      @(hclk_tick);
      if (hready !== 1'b1)
        fail("address phase met hready low");
      address_edge = hclk_edge;
      address_time = $realtime;
      #0.001;
      ahb_data_phase = 1;
      drive_idle_bus();
      pins.hwdata = data;
      -> drive_pins;
      finish_data_phase(read_data, error_response);
      if (trans[1])
        note_response(write, address, size, error_response);
    endtask

    // Two transfers back to back, the second address phase in the first one's data phase
    task automatic ahb_pair(bit first_write, logic [7:0] first_address, logic [31:0] first_data,
                            bit second_write, logic [7:0] second_address, logic [31:0] second_data,
                            output logic [31:0] first_read, output bit first_error,
                            output logic [31:0] second_read, output bit second_error);
      ahb_align();
      drive_address(HTRANS_NONSEQ, first_write, first_address, 3'd2);
      @(hclk_tick);
      address_edge = hclk_edge;
      address_time = $realtime;
      #0.001;
      ahb_data_phase = 1;
      pins.hwdata = first_data;
      -> drive_pins;
      drive_address(HTRANS_NONSEQ, second_write, second_address, 3'd2);
      @(hclk_tick);
      first_read = hrdata;
      if (hreadyout === 1'b1 && hresp === 1'b0) begin
        first_error = 0;
        address_edge = hclk_edge;
        address_time = $realtime;
        #0.001;
        pins.hwdata = second_data;
        -> drive_pins;
        drive_idle_bus();
        finish_data_phase(second_read, second_error);
        note_response(second_write, second_address, 3'd2, second_error);
      end else begin
        fail($sformatf("first of two back-to-back transfers answered hreadyout %b, hresp %b", hreadyout, hresp));
        first_error = 1;
        second_error = 1;
        second_read = '0;
        #0.001;
        drive_idle_bus();
        hclk_cycles(2);
        ahb_data_phase = 0;
      end
    endtask

    // A write, then a read whose address phase waits through the write's response
    task automatic ahb_write_read(logic [7:0] address, logic [2:0] size, logic [31:0] data, logic [7:0] read_address,
                                  output bit write_error, output logic [31:0] read_data);
      bit read_error;
      ahb_align();
      drive_address(HTRANS_NONSEQ, 1, address, size);
      pins.hwdata = 32'(draw(CHANNEL_JUNK));
      -> drive_pins;
      @(hclk_tick);
      if (hready !== 1'b1)
        fail("address phase met hready low");
      address_edge = hclk_edge;
      address_time = $realtime;
      #0.001;
      ahb_data_phase = 1;
      pins.hwdata = data;
      -> drive_pins;
      drive_address(HTRANS_NONSEQ, 0, read_address, 3'd2);

      // Hold the read's address through both cycles of an ERROR response
      @(hclk_tick);
      write_error = 0;
      if (hreadyout === 1'b0 && hresp === 1'b1) begin
        write_error = 1;
        @(hclk_tick);
        if (hreadyout !== 1'b1 || hresp !== 1'b1)
          fail($sformatf("ERROR response not completed in its second cycle: hreadyout %b, hresp %b", hreadyout, hresp));
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("data phase with hreadyout %b and hresp %b: a wait state or an unknown response", hreadyout, hresp));
        write_error = 1;
      end
      note_response(1, address, size, write_error);
      if (!write_error)
        model_register_write(address, data);

      // Read data phase
      address_edge = hclk_edge;
      address_time = $realtime;
      #0.001;
      pins.hwdata = 32'(draw(CHANNEL_JUNK));
      -> drive_pins;
      drive_idle_bus();
      finish_data_phase(read_data, read_error);
      if (read_error)
        fail($sformatf("read of register %h right after a write to %h got an ERROR response", read_address, address));
      check_unused_bits(read_address, read_data);
    endtask

    // ---------------------------------------------------------------------------
    // Registers

    // A word write to CTRL at 0x00 has no cause of refusal but a pending change, and sets REJECTED when refused
    function automatic void note_response(bit write, logic [7:0] address, logic [2:0] size, bit error_response);
      if (write && error_response && address == ADDR_CTRL && size == 3'd2)
        model_rejected = 1;
    endfunction

    function automatic void check_rejected(logic [31:0] value, string where);
      if (value[ERROR_REJECTED] !== model_rejected)
        fail($sformatf("ERROR.REJECTED reads %b %s, expected %0d", value[ERROR_REJECTED], where, model_rejected));
    endfunction

    // Write, read ERROR at once, and check the response and REJECTED
    task automatic checked_write(logic [7:0] address, logic [2:0] size, logic [31:0] data, bit refused, string what);
      bit          write_error;
      logic [31:0] value;
      ahb_write_read(address, size, data, ADDR_ERROR, write_error, value);
      if (write_error != refused)
        fail($sformatf("%s got %s", what, write_error ? "ERROR" : "OKAY"));
      check_rejected(value, $sformatf("right after %s", what));
    endtask

    function automatic void check_unused_bits(logic [7:0] address, logic [31:0] value);
      logic [31:0] used;
      case (address)
        ADDR_CTRL:   used = 32'h1;
        ADDR_STATUS: used = 32'hf;
        ADDR_ERROR:  used = 32'h7;
        ADDR_CONFIG: used = CONFIG_LANES | CONFIG_REVISION;
        default:     used = 32'hffff_ffff;
      endcase
      if ($isunknown(value))
        fail($sformatf("register %h reads unknown bits %h", address, value));
      else if ((value & ~used) != 0)
        fail($sformatf("register %h reads %h: unused bits are not 0", address, value));
    endfunction

    // A counter read lies between the model's value 12 hclk cycles before the read and its value now
    function automatic void check_counter_age(logic [7:0] address, logic [31:0] value);
      longint then_index;
      longint low;
      longint high;
      string  name;
      then_index = address_edge - STATUS_AGE - 2;
      if (then_index < 0 || then_index <= hclk_edge - 60 || ctrl_in_flight || !phase_known)
        return;
      if (hclk_release_edge > address_edge - STATUS_AGE - 4 || core_in_reset || waiting_clear)
        return;
      if (ring_epoch[then_index % 64] != counter_epoch)
        return;
      case (address)
        ADDR_PROBE_COUNT: begin low = ring_probe[then_index % 64]; high = model_probe_count; name = "PROBE_COUNT"; end
        ADDR_MATCH_COUNT: begin low = ring_match[then_index % 64]; high = model_match_count; name = "MATCH_COUNT"; end
        ADDR_BUILD_COUNT: begin low = ring_build[then_index % 64] - 32; high = row_count; name = "BUILD_COUNT"; end
        default: return;
      endcase
      if (longint'(value) < low || longint'(value) > high)
        fail($sformatf("%s reads %0d, outside %0d to %0d, the model's values over the last 12 hclk cycles", name, value, low, high));
    endfunction

    task automatic reg_read(logic [7:0] address, output logic [31:0] value);
      bit error_response;
      ahb_transfer(HTRANS_NONSEQ, 0, address, 3'd2, '0, value, error_response);
      if (error_response)
        fail($sformatf("read of register %h got an ERROR response", address));
      check_unused_bits(address, value);
      check_counter_age(address, value);
    endtask

    task automatic reg_write(logic [7:0] address, logic [31:0] value);
      logic [31:0] unused;
      bit          error_response;
      ahb_transfer(HTRANS_NONSEQ, 1, address, 3'd2, value, unused, error_response);
      if (error_response)
        fail($sformatf("write of %h to register %h got an ERROR response", value, address));
      else
        model_register_write(address, value);
    endtask

    function automatic void model_register_write(logic [7:0] address, logic [31:0] value);
      if (address == ADDR_ERROR) begin
        for (int error_bit = 0; error_bit < 2; error_bit++)
          if (value[error_bit])
            note_error_clear(error_bit, address_time, address_time + hclk_period);
        if (value[ERROR_REJECTED])
          model_rejected = 0;
      end else if (address == ADDR_CTRL) begin
        ctrl_register = value[0];
        pending_phase = value[0];
        pending_clear = value[1];
        ctrl_in_flight = 1;
      end
    endfunction

    // Poll STATUS until no change is pending and the core is idle
    task automatic wait_status_idle(int limit, output logic [31:0] value);
      int polls;
      polls = 0;
      reg_read(ADDR_STATUS, value);
      while (value[STATUS_CTRL_PENDING] !== 1'b0 || value[STATUS_BUSY] !== 1'b0 || value[STATUS_CORE_RESET] !== 1'b0) begin
        if (++polls > limit)
          give_up($sformatf("STATUS to show an idle core (last read %h)", value));
        reg_read(ADDR_STATUS, value);
      end
    endtask

    task automatic ctrl_write(int phase, bit clear);
      if (source_queue.size() != 0 || stream.tvalid)
        fail("bench: CTRL written while beats were still offered");
      reg_write(ADDR_CTRL, {30'd0, clear, 1'(phase)});
    endtask

    task automatic wait_ctrl_applied();
      logic [31:0] value;
      int          polls;
      polls = 0;
      reg_read(ADDR_STATUS, value);
      while (value[STATUS_CTRL_PENDING] !== 1'b0) begin
        if (++polls > 4000)
          give_up("STATUS.CTRL_PENDING to fall");
        reg_read(ADDR_STATUS, value);
      end
      if (ctrl_in_flight) begin
        if (pending_clear)
          model_clear();
        model_phase = pending_phase;
        ctrl_in_flight = 0;
        phase_known = 1;
      end
      hclk_cycles(STATUS_AGE + 1);
    endtask

    // Change phase, optionally clearing, and check STATUS after the change
    task automatic set_phase(int phase, bit clear);
      logic [31:0] value;
      wait_source_idle();
      ctrl_write(phase, clear);
      wait_ctrl_applied();
      if (owed_total == 0 && output_packet == input_packet) begin
        wait_status_idle(400, value);
        if (value[STATUS_ACTIVE_PHASE] !== 1'(phase))
          fail($sformatf("STATUS.ACTIVE_PHASE is %b after a change to %0d", value[STATUS_ACTIVE_PHASE], phase));
      end
    endtask

    // Read every register once the engine is quiet and compare with the model
    task automatic check_registers(string where);
      logic [31:0] value;
      int          expected_bit;
      wait_results();
      hclk_cycles(STATUS_AGE + 8);
      wait_status_idle(400, value);
      if (phase_known && value !== 32'(model_phase))
        fail($sformatf("STATUS reads %h %s, expected %h", value, where, model_phase));
      reg_read(ADDR_CTRL, value);
      if (value !== 32'(ctrl_register))
        fail($sformatf("CTRL reads %h %s, expected %h", value, where, ctrl_register));
      reg_read(ADDR_BUILD_COUNT, value);
      if (value !== 32'(row_count))
        fail($sformatf("BUILD_COUNT reads %0d %s, expected %0d", value, where, row_count));
      reg_read(ADDR_PROBE_COUNT, value);
      if (value !== model_probe_count)
        fail($sformatf("PROBE_COUNT reads %0d %s, expected %0d", value, where, model_probe_count));
      reg_read(ADDR_MATCH_COUNT, value);
      if (value !== model_match_count)
        fail($sformatf("MATCH_COUNT reads %0d %s, expected %0d", value, where, model_match_count));
      reg_read(ADDR_ERROR, value);
      for (int error_bit = 0; error_bit < 2; error_bit++) begin
        expected_bit = expected_error_bit(error_bit, address_time);
        if (expected_bit >= 0 && value[error_bit] !== 1'(expected_bit))
          fail($sformatf("ERROR bit %0d reads %b %s, expected %0d", error_bit, value[error_bit], where, expected_bit));
      end
      check_rejected(value, where);
      reg_read(ADDR_CONFIG, value);
      if (value !== config_value(lanes))
        fail($sformatf("CONFIG reads %h %s, expected %h (REVISION %0d, LANES %0d)", value, where, config_value(lanes),
                       REVISION, lanes));
      note($sformatf("registers agree %s: %0d entries, %0d probes, %0d matches", where, row_count, model_probe_count,
                     model_match_count));
    endtask

    task automatic clear_errors();
      reg_write(ADDR_ERROR, 32'h3);
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    task automatic core_reset_pulse(int cycles, bit drop_queue);
      @(core_tick);
      #0.001;
      pins.core_rst_n = 1'b0;
      -> drive_pins;
      if (drop_queue)
        source_queue.delete();
      repeat (cycles) @(core_tick);
      #0.001;
      pins.core_rst_n = 1'b1;
      -> drive_pins;
    endtask

    task automatic register_reset_pulse(int cycles);
      hclk_cycles(1);
      pins.hresetn = 1'b0;
      -> drive_pins;
      drive_idle_bus();
      hclk_cycles(cycles);
      pins.hresetn = 1'b1;
      -> drive_pins;
    endtask

    task automatic wait_clear_done();
      int waited;
      waited = 0;
      while (core_in_reset || waiting_clear || core_rst_n !== 1'b1) begin
        core_cycles(1);
        if (++waited > 20000)
          give_up("the clear after a core reset");
      end
    endtask

    // Both resets from time 0; the beat offered during reset must be taken in the first cycle after the clear
    task automatic power_up(bit offer_beat);
      logic [31:0]  value;
      logic [63:0]  keys [$];
      longint       ready_edge;
      note($sformatf("power-up: core reset %0d cycles, register reset %0d hclk cycles", power_up_core_cycles,
                     power_up_hclk_cycles));
      fork
        begin
          repeat (power_up_core_cycles) @(core_tick);
          if (offer_beat) begin
            for (int index = 0; index < TUPLES; index++)
              keys.push_back(fresh_key());
            send_keys(keys, 1);
          end
          #0.001;
          pins.core_rst_n = 1'b1;
          -> drive_pins;
        end
        begin
          repeat (power_up_hclk_cycles) @(hclk_tick);
          #0.001;
          pins.hresetn = 1'b1;
          -> drive_pins;
        end
      join
      wait_clear_done();
      note($sformatf("power-up clear done after %0d cycles", last_clear_cycles));
      if (offer_beat) begin
        if (last_accept_edge != clear_from_edge + last_clear_cycles)
          fail($sformatf("the beat offered through the reset was not taken in the first cycle of s_axis_tready (cycle %0d)",
                         clear_from_edge + last_clear_cycles));
      end
      hclk_cycles(2);
      reg_read(ADDR_CONFIG, value);
      lanes = int'(value[3:0]);
      if (lanes < 2 || lanes > 4)
        fail($sformatf("CONFIG.LANES reads %0d, outside 2 to 4", lanes));
      if (value[11:8] !== REVISION)
        fail($sformatf("CONFIG.REVISION reads %0d, expected %0d", value[11:8], REVISION));
      note($sformatf("CONFIG: LANES = %0d, REVISION = %0d", lanes, value[11:8]));
      check_registers("after power-up");
    endtask

    // ---------------------------------------------------------------------------
    // Stimulus helpers

    // Keys of a random build: uniques, copies of earlier keys, and keys crowded into a few buckets
    task automatic random_build_keys(int count, int copy_percent, int crowd_percent, output logic [63:0] keys [$]);
      int crowd [4];
      int roll;
      for (int index = 0; index < 4; index++)
        crowd[index] = below(CHANNEL_TEST, BUCKETS);
      keys.delete();
      for (int index = 0; index < count; index++) begin
        roll = below(CHANNEL_TEST, 100);
        if (roll < copy_percent && keys.size() != 0)
          keys.push_back(keys[below(CHANNEL_TEST, keys.size())]);
        else if (roll < copy_percent + crowd_percent)
          keys.push_back(key_in_bucket(crowd[below(CHANNEL_TEST, 4)]));
        else
          keys.push_back(fresh_key());
      end
    endtask

    function automatic logic [11:0] random_keep(int absent_percent, int malformed_percent);
      int          roll;
      logic [11:0] keep;
      roll = below(CHANNEL_TEST, 100);
      if (roll < malformed_percent) begin
        do
          keep = 12'(draw(CHANNEL_TEST));
        while (keep == 12'h000 || keep == KEEP_ALL);
        return keep;
      end
      if (roll < malformed_percent + absent_percent)
        return 12'h000;
      return KEEP_ALL;
    endfunction

    // Beats with a mix of keep patterns and random TLAST
    task automatic send_random_beats(logic [63:0] keys [$], int absent_percent, int malformed_percent, int last_percent);
      beat_t beat;
      int    position;
      position = 0;
      beat = empty_beat(0);
      foreach (keys[index]) begin
        beat = with_tuple(beat, position, keys[index], new_row_id(), random_keep(absent_percent, malformed_percent));
        position++;
        if (position == TUPLES || index == keys.size() - 1) begin
          beat.last = percent(CHANNEL_TEST, last_percent);
          send_beat(beat);
          beat = empty_beat(0);
          position = 0;
        end
      end
    endtask

    // Probe keys: stored ones, copies, and keys that are absent
    task automatic random_probe_keys(int count, int hit_percent, output logic [63:0] keys [$]);
      keys.delete();
      for (int index = 0; index < count; index++)
        if (row_count != 0 && percent(CHANNEL_TEST, hit_percent))
          keys.push_back(row_key[below(CHANNEL_TEST, row_count)]);
        else
          keys.push_back(fresh_key());
    endtask

    task automatic end_packet();
      send_beat(empty_beat(1));
    endtask

    // ---------------------------------------------------------------------------
    // Vector file from the reference model

    task automatic vector_replay();
      logic [127:0] word;
      int           build_beats;
      int           probe_beats;
      int           match_records;
      int           index;
      beat_t        beat;
      int           position;
      logic [95:0]  slot_key;
      longint       malformed_before;
      longint       overflow_before;

      step = "vector file";
      for (int word_index = 0; word_index < VECTOR_WORDS; word_index++)
        vectors[word_index] = '0;
      $readmemh("tests/cases/join_vectors.hex", vectors);
      word = vectors[0];
      if (word[127:120] != 8'h01) begin
        fail("the vector file tests/cases/join_vectors.hex is missing or has no header");
        return;
      end
      build_beats = int'(word[95:64]);
      probe_beats = int'(word[63:32]);
      match_records = int'(word[31:0]);
      note($sformatf("vector file: %0d build beats, %0d probe beats, %0d matches", build_beats, probe_beats, match_records));

      set_phase(0, 1);
      clear_errors();
      malformed_before = malformed_seen;
      overflow_before = overflow_seen;
      index = 1;
      file_matches.delete();
      file_owed = 0;
      file_packet_base = output_packet;
      for (int record = 0; record < match_records; record++) begin
        word = vectors[1 + 4 * (build_beats + probe_beats) + record];
        if (word[127:120] != 8'h04)
          fail($sformatf("vector file record %0d is not a match", record));
        slot_key = {word[95:64], word[31:0], word[63:32]};
        if (file_matches.exists(slot_key))
          file_matches[slot_key]++;
        else
          file_matches[slot_key] = 1;
        file_owed++;
      end

      // Build and probe beats as the file gives them
      source_gap_percent = 20;
      sink_ready_percent = 80;
      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 1) begin
          wait_source_idle();
          set_phase(1, 0);
          file_check = 1;
        end
        for (int beat_index = 0; beat_index < (phase == 0 ? build_beats : probe_beats); beat_index++) begin
          beat = empty_beat(0);
          for (position = 0; position < TUPLES; position++) begin
            word = vectors[index];
            index++;
            if (word[127:120] != (phase == 0 ? 8'h02 : 8'h03))
              fail($sformatf("vector file word %0d is not a %s tuple", index - 1, phase == 0 ? "build" : "probe"));
            beat = with_tuple(beat, position, word[63:0], word[95:64], word[107:96]);
            if (position == TUPLES - 1)
              beat.last = word[113];
          end
          send_beat(beat);
        end
      end
      wait_results();
      file_check = 0;
      if (file_owed != 0)
        fail($sformatf("%0d matches of the vector file never left", file_owed));

      // Counters and errors as the file gives them
      word = vectors[1 + 4 * (build_beats + probe_beats) + match_records];
      if (word[127:120] != 8'h05 || word[95:64] != 32'(row_count) || word[63:32] != model_probe_count
          || word[31:0] != model_match_count)
        fail($sformatf("the bench's model disagrees with the vector file's counters %h", word));
      check_registers("after the vector file");
      word = vectors[2 + 4 * (build_beats + probe_beats) + match_records];
      if (word[127:120] != 8'h06 || word[1:0] != {malformed_seen != malformed_before, overflow_seen != overflow_before})
        fail($sformatf("the bench's error events disagree with the vector file's ERROR %h", word));
      note($sformatf("vector file replayed: %0d matches agree with the reference model", match_records));
      source_gap_percent = 0;
      sink_ready_percent = 100;
    endtask

    // ---------------------------------------------------------------------------
    // Directed cases

    // Every copy of a key matches, also when the copies spill into the next bucket
    task automatic duplicate_keys_case();
      logic [63:0] keys [$];
      logic [63:0] probes [$];
      logic [63:0] hot;
      step = "duplicate keys";
      set_phase(0, 1);
      hot = key_in_bucket(below(CHANNEL_TEST, BUCKETS));
      keys.delete();
      for (int copy = 0; copy < 7; copy++)
        keys.push_back(hot);
      for (int index = 0; index < 20; index++)
        keys.push_back(index % 3 == 2 ? keys[7 + below(CHANNEL_TEST, index)] : fresh_key());
      keys.push_back(hot);
      send_keys(keys, 0);
      set_phase(1, 0);
      probes.delete();
      for (int index = 0; index < 4; index++)
        probes.push_back(hot);
      foreach (keys[index])
        probes.push_back(keys[index]);
      send_keys(probes, 1);
      wait_results();
      note($sformatf("duplicate keys: key %h stored %0d times", hot, stored_copies(hot)));
      check_registers("after duplicate keys");
    endtask

    // Every keep pattern in both phases
    task automatic keep_patterns_case();
      beat_t       beat;
      logic [63:0] keys [$];
      logic [11:0] keep;
      step = "keep patterns";
      set_phase(0, 1);
      clear_errors();
      check_registers("before keep patterns");
      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 1)
          set_phase(1, 0);
        for (int pattern = 0; pattern < 12 + 6; pattern++) begin
          beat = empty_beat(0);
          for (int position = 0; position < TUPLES; position++) begin
            if (pattern < 12)
              keep = (position == pattern % TUPLES) ? 12'(1 << pattern) : KEEP_ALL;
            else
              keep = (position == pattern % TUPLES) ? ~12'(1 << (pattern - 12)) : (position == 0 ? 12'h000 : KEEP_ALL);
            beat = with_tuple(beat, position, phase == 0 ? fresh_key() : (row_count != 0 ? row_key[below(CHANNEL_TEST, row_count)] : fresh_key()),
                              new_row_id(), keep);
          end
          send_beat(beat);
        end
        send_beat(empty_beat(0));
        send_beat(empty_beat(1));
        send_beat(empty_beat(1));
        wait_results();
        check_registers(phase == 0 ? "after malformed build tuples" : "after malformed probe tuples");
        clear_errors();
        check_registers("after clearing ERROR.KEEP");
      end
    endtask

    // Build past 2,048 entries
    task automatic overflow_case();
      logic [63:0] keys [$];
      logic [63:0] extra [$];
      logic [31:0] value;
      step = "overflow";
      set_phase(0, 1);
      clear_errors();
      keys.delete();
      for (int index = 0; index < CAPACITY - 2; index++)
        keys.push_back(fresh_key());
      for (int index = 0; index < 6; index++)
        extra.push_back(fresh_key());
      source_gap_percent = 0;
      send_keys(keys, 0);
      send_keys(extra, 0);
      wait_source_idle();
      check_registers("after building 2,054 tuples");
      reg_read(ADDR_ERROR, value);
      if (value[ERROR_OVERFLOW] !== 1'b1)
        fail("ERROR.OVERFLOW is not set after 2,054 build tuples");
      set_phase(1, 0);
      keys.delete();
      for (int index = 0; index < 6; index++)
        keys.push_back(extra[index]);
      for (int index = 0; index < 10; index++)
        keys.push_back(row_key[CAPACITY - 1 - index]);
      send_keys(keys, 1);
      wait_results();
      reg_write(ADDR_ERROR, 32'h1);
      check_registers("after clearing ERROR.OVERFLOW");

      // A clear restores the capacity
      set_phase(0, 1);
      keys.delete();
      for (int index = 0; index < 8; index++)
        keys.push_back(fresh_key());
      send_keys(keys, 0);
      set_phase(1, 0);
      send_keys(keys, 1);
      check_registers("after a clear that followed an overflow");
    endtask

    // Keys with one hash value but different bits
    task automatic tag_collision_case();
      logic [63:0] keys [$];
      logic [63:0] probes [$];
      logic [29:0] value;
      step = "tag collisions";
      set_phase(0, 1);
      for (int group = 0; group < 6; group++) begin
        value = 30'(draw(CHANNEL_TEST));
        for (int index = 0; index < 3; index++)
          keys.push_back(fresh_key_with_hash(value));
        probes.push_back(fresh_key_with_hash(value));
        probes.push_back(keys[keys.size() - 1]);
      end
      send_keys(keys, 0);
      set_phase(1, 0);
      send_keys(probes, 1);
      wait_results();
      check_registers("after tag collisions");
    endtask

    // A phase change inside an open probe packet; the packet closes after the return to probe
    task automatic open_packet_case();
      logic [63:0] keys [$];
      logic [63:0] more [$];
      step = "phase change inside a packet";
      set_phase(0, 1);
      for (int index = 0; index < 12; index++)
        keys.push_back(fresh_key());
      send_keys(keys, 0);
      set_phase(1, 0);
      send_keys(keys, 0);
      wait_source_idle();
      set_phase(0, 0);
      for (int index = 0; index < 8; index++)
        more.push_back(fresh_key());
      send_keys(more, 1);
      set_phase(1, 0);
      send_keys(more, 1);
      wait_results();
      check_registers("after a phase change inside a packet");
    endtask

    // ---------------------------------------------------------------------------
    // Review cases

    // The beat offered through the power-up reset was stored as rows 0 to 3
    task automatic check_power_up_beat();
      logic [63:0] keys [$];
      step = "beat after the power-up clear";
      for (int row = 0; row < row_count; row++)
        keys.push_back(row_key[row]);
      if (row_count != TUPLES)
        fail($sformatf("bench: %0d entries after the power-up beat", row_count));
      set_phase(1, 0);
      send_keys(keys, 1);
      wait_results();
      check_registers("after probing the power-up beat");
    endtask

    // A probe walks two full buckets, then the TLAST beat's four probes miss at home
    task automatic tlast_case();
      logic [63:0] walker;
      logic [63:0] keys [$];
      int          home;
      beat_t       beat;
      step = "TLAST after a long walk";
      for (int round = 0; round < 8; round++) begin
        set_phase(0, 1);
        home = below(CHANNEL_TEST, BUCKETS);
        walker = key_in_bucket(home);
        keys.delete();
        for (int index = 0; index < 3; index++)
          keys.push_back(key_in_bucket(home));
        for (int index = 0; index < 4; index++)
          keys.push_back(key_in_bucket(next_bucket(home)));
        for (int copy = 0; copy < 2; copy++)
          keys.push_back(walker);
        send_keys(keys, 0);
        set_phase(1, 0);
        if (!bucket_full(home) || !bucket_full(next_bucket(home)) || bucket_full(next_bucket(next_bucket(home))))
          fail("bench: the TLAST case did not build two full buckets");
        sink_ready_percent = round < 4 ? 100 : 60;

        // The walking probe, then the TLAST beat of four misses homed in empty buckets of four banks
        beat = empty_beat(0);
        beat = with_tuple(beat, round % TUPLES, walker, new_row_id(), KEEP_ALL);
        send_beat(beat);
        beat = empty_beat(1);
        for (int position = 0; position < TUPLES; position++)
          beat = with_tuple(beat, position, key_in_bucket((home + 8 + position) % BUCKETS), new_row_id(), KEEP_ALL);
        send_beat(beat);
        if (round % 2 == 1) begin
          keys.delete();
          keys.push_back(walker);
          keys.push_back(key_in_bucket((home + 20) % BUCKETS));
          send_keys(keys, 0);
          send_beat(beat);
        end
        wait_results();
      end
      sink_ready_percent = 100;
      note($sformatf("TLAST case: %0d result packets closed with every match ahead of their TLAST", packets_closed));
      check_registers("after the TLAST case");
    endtask

    // Home hits without conflicts, spaced out so that every one is measured
    task automatic latency_case();
      logic [63:0] keys [$];
      logic [63:0] probes [$];
      int          checked_before;
      beat_t       beat;
      step = "first-match latency";
      set_phase(0, 1);
      for (int index = 0; index < 96; index++) begin
        keys.push_back(key_in_bucket(index * 10));
        if (index % 4 == 0)
          keys.push_back(keys[keys.size() - 1]);
      end
      send_keys(keys, 0);
      set_phase(1, 0);
      checked_before = latency_checked;
      foreach (keys[index]) begin
        beat = empty_beat(index % 16 == 15);
        beat = with_tuple(beat, index % TUPLES, keys[index], new_row_id(), KEEP_ALL);
        send_beat(beat);
        wait_source_idle();
        core_cycles(LATENCY_LIMIT + 2);
      end
      end_packet();
      wait_results();
      if (latency_checked - checked_before < 90)
        fail($sformatf("only %0d of %0d spaced home hits were measured for latency", latency_checked - checked_before, keys.size()));
      note($sformatf("latency case: %0d first matches measured, the longest %0d cycles", latency_checked - checked_before,
                     latency_max));
    endtask

    // Two rows of one key in slots 0 and 2, or 1 and 2, of a bucket in each tag bank
    task automatic second_match_case();
      logic [63:0] keys [$];
      logic [63:0] probes [$];
      logic [63:0] first_key;
      logic [63:0] second_key;
      int          checked_before;
      step = "second match";
      set_phase(0, 1);
      for (int bank = 0; bank < TAG_BANKS; bank++) begin
        first_key = key_in_bucket(100 + bank);
        second_key = key_in_bucket(200 + bank);
        keys = '{first_key, key_in_bucket(100 + bank), first_key, key_in_bucket(200 + bank), second_key, second_key};
        probes.push_back(first_key);
        probes.push_back(second_key);

        // Store one tuple a beat, each after the last has landed, so that the slots follow the order
        foreach (keys[index]) begin
          send_keys(keys[index:index], 0);
          wait_source_idle();
          core_cycles(8);
        end
      end

      // Probe each key alone
      set_phase(1, 0);
      checked_before = second_match_checked;
      foreach (probes[index]) begin
        send_keys(probes[index:index], 0);
        wait_source_idle();
        core_cycles(LATENCY_LIMIT + 2);
      end
      end_packet();
      wait_results();
      if (second_match_checked - checked_before != probes.size())
        fail($sformatf("the second match was timed on %0d of %0d probes", second_match_checked - checked_before, probes.size()));
      note($sformatf("second match case: %0d probes left their second match one cycle after the first",
                     second_match_checked - checked_before));
    endtask

    // Two beats offered back to back to an idle engine, with the first beat's tuples in one tag bank
    task automatic idle_burst_case();
      logic [31:0] value;
      beat_t       beat;
      longint      taken [$];
      longint      count_before;
      int          spacing;
      int          waited;
      step = "beats into an idle engine";
      spacing = (TUPLES + lanes - 1) / lanes;
      source_gap_percent = 0;
      set_phase(0, 1);
      set_phase(1, 0);
      for (int bank = 0; bank < TAG_BANKS; bank++) begin
        wait_status_idle(400, value);
        count_before = beats_accepted;
        for (int index = 0; index < 2; index++) begin
          beat = empty_beat(0);
          for (int position = 0; position < TUPLES; position++)
            beat = with_tuple(beat, position, key_in_bucket(4 * (16 * index + 4 * position + 1) + bank), new_row_id(), KEEP_ALL);
          send_beat(beat);
        end

        // Note the edge of each beat as it is taken
        taken.delete();
        waited = 0;
        while (beats_accepted < count_before + 2) begin
          core_cycles(1);
          if (beats_accepted > count_before + taken.size())
            taken.push_back(last_accept_edge);
          if (++waited > 100)
            give_up("two beats offered to an idle engine");
        end
        if (taken.size() != 2 || taken[1] - taken[0] != spacing)
          fail($sformatf("tag bank %0d: the second beat into an idle engine was taken %0d cycles after the first, not %0d",
                         bank, taken.size() == 2 ? taken[1] - taken[0] : -1, spacing));
        end_packet();
        wait_results();
      end
      note($sformatf("idle burst case: back-to-back beats taken %0d cycles apart in all four tag banks", spacing));
    endtask

    // Four probes continue around the ring of tag banks at once
    task automatic ring_case();
      logic [63:0] keys [$];
      int          base;
      beat_t       beat;
      step = "four continuations";
      for (int round = 0; round < 3; round++) begin
        set_phase(0, 1);
        base = round == 1 ? 1016 : 4 * below(CHANNEL_TEST, 240);
        keys.delete();

        // Buckets base to base+7 full, with spills homed in the first four into base+8 and base+9
        for (int bucket = 0; bucket < 8; bucket++)
          for (int index = 0; index < 4; index++)
            keys.push_back(key_in_bucket((base + bucket) % BUCKETS));
        for (int bucket = 0; bucket < 4; bucket++)
          keys.push_back(key_in_bucket((base + bucket) % BUCKETS));
        keys.push_back(keys[0]);
        send_keys(keys, 0);
        set_phase(1, 0);
        for (int bucket = 0; bucket < 9; bucket++)
          if (!bucket_full((base + bucket) % BUCKETS))
            fail($sformatf("bench: bucket %0d of the ring case is not full", (base + bucket) % BUCKETS));

        // Beats whose four probes start in buckets base to base+3 together, most of them for stored keys
        for (int beat_index = 0; beat_index < 32; beat_index++) begin
          beat = empty_beat(beat_index == 31);
          for (int position = 0; position < TUPLES; position++)
            beat = with_tuple(beat, position,
                              beat_index % 4 == 3 ? key_in_bucket((base + position) % BUCKETS) :
                              beat_index % 4 == 2 ? keys[32 + position] : keys[4 * position + below(CHANNEL_TEST, 4)],
                              new_row_id(), KEEP_ALL);
          send_beat(beat);
        end
        sink_ready_percent = round == 2 ? 25 : 100;
        wait_results();
        sink_ready_percent = 100;
        set_phase(0, 0);
        set_phase(1, 0);
        note($sformatf("ring case from bucket %0d drained and the next CTRL writes completed", base));
      end
      check_registers("after the ring case");
    endtask

    // A bank held by its full hit queue takes continuations from the bank before it until its places run out
    task automatic continuation_fill_case();
      logic [63:0] keys [$];
      logic [63:0] spilled [$];
      logic [63:0] hits [$];
      logic [63:0] held;
      int          base;
      beat_t       beat;
      step = "continuation places";
      for (int round = 0; round < 4; round++) begin
        set_phase(0, 1);
        base = 4 * below(CHANNEL_TEST, BUCKETS / 4) + round;

        // Buckets base and base+1 full, two entries homed at base spilled into base+2, one key homed there
        keys.delete();
        spilled.delete();
        for (int bucket = 0; bucket < 2; bucket++)
          for (int index = 0; index < 4; index++)
            keys.push_back(key_in_bucket((base + bucket) % BUCKETS));
        for (int index = 0; index < 2; index++)
          spilled.push_back(key_in_bucket(base));
        held = key_in_bucket((base + 2) % BUCKETS);
        keys = {keys, spilled, held};
        send_keys(keys, 0);
        set_phase(1, 0);
        if (!bucket_full(base) || !bucket_full(base + 1) || bucket_full(base + 2))
          fail("bench: the continuation case did not build two full buckets before a free one");

        // Hits at base+2 with m_axis_tready low fill that bank's hit queue and egress places
        sink_ready_percent = 0;
        hits.delete();
        for (int index = 0; index < 8; index++)
          hits.push_back(held);
        send_keys(hits, 0);
        wait_source_idle();
        core_cycles(20);

        // Walks from base+1 and from base into the held bank, with the spilled keys matching there
        beat = empty_beat(0);
        beat = with_tuple(beat, 0, key_in_bucket((base + 1) % BUCKETS), new_row_id(), KEEP_ALL);
        beat = with_tuple(beat, 1, key_in_bucket((base + 1) % BUCKETS), new_row_id(), KEEP_ALL);
        beat = with_tuple(beat, 2, spilled[0], new_row_id(), KEEP_ALL);
        beat = with_tuple(beat, 3, spilled[1], new_row_id(), KEEP_ALL);
        send_beat(beat);
        beat = empty_beat(1);
        beat = with_tuple(beat, 2, spilled[1], new_row_id(), KEEP_ALL);
        beat = with_tuple(beat, 3, spilled[0], new_row_id(), KEEP_ALL);
        send_beat(beat);
        core_cycles(60);
        sink_ready_percent = 100;
        wait_results();
      end
      note("continuation case: each bank held with its continuation places used up, then drained");
      check_registers("after the continuation case");
    endtask

    // Build packets send nothing, and TLAST costs the build no cycles
    task automatic build_packets_case();
      logic [63:0] keys [$];
      longint      start;
      longint      plain_cycles;
      longint      tlast_cycles;
      step = "build packets";
      set_phase(0, 1);
      for (int index = 0; index < 32; index++)
        keys.push_back(fresh_key());
      for (int beat_index = 0; beat_index < 8; beat_index++)
        send_keys(keys[4*beat_index : 4*beat_index+3], 1);
      wait_source_idle();

      for (int kind = 0; kind < 2; kind++) begin
        core_cycles(20);
        start = core_edge;
        for (int beat_index = 0; beat_index < 64; beat_index++)
          send_beat(empty_beat(kind == 1));
        wait_source_idle();
        if (kind == 0)
          plain_cycles = core_edge - start;
        else
          tlast_cycles = core_edge - start;
      end
      note($sformatf("build packets: 64 empty beats took %0d cycles, 64 with TLAST %0d", plain_cycles, tlast_cycles));
      if (tlast_cycles > plain_cycles + 2)
        fail($sformatf("the ingress waited after build TLASTs: %0d cycles against %0d", tlast_cycles, plain_cycles));
      set_phase(1, 0);
      send_keys(keys, 1);
      wait_results();
      check_registers("after build packets");
    endtask

    // A clear removes what was stored
    task automatic clear_case();
      logic [63:0] keys [$];
      logic [63:0] probes [$];
      step = "clear then probe";
      set_phase(0, 1);
      random_build_keys(200, 10, 10, keys);
      send_keys(keys, 0);
      set_phase(1, 0);
      for (int index = 0; index < 40; index++)
        probes.push_back(keys[index * 5]);
      send_keys(probes, 1);
      wait_results();
      check_registers("before the clear");
      set_phase(1, 1);
      check_registers("right after the clear");
      send_keys(probes, 1);
      wait_results();
      check_registers("after probing removed keys");
      set_phase(0, 0);
      send_keys(probes[0:7], 0);
      set_phase(1, 0);
      send_keys(probes[0:7], 1);
      check_registers("after building into the cleared table");
    endtask

    // STATUS while the core is held in reset, and BUSY during the clear after it
    task automatic status_in_core_reset_case();
      logic [31:0] value;
      step = "STATUS in core reset";
      fork
        core_reset_pulse(200, 1);
        begin
          hclk_cycles(30);
          reg_read(ADDR_STATUS, value);
          if (value[STATUS_CORE_RESET] !== 1'b1)
            fail($sformatf("STATUS reads %h while core_rst_n is held low: CORE_RESET is not set", value));
          reg_read(ADDR_BUILD_COUNT, value);
        end
      join
      hclk_cycles(30);
      reg_read(ADDR_STATUS, value);
      if (value !== 32'h2)
        fail($sformatf("STATUS reads %h during the clear after a core reset, expected BUSY alone", value));
      wait_clear_done();
      check_registers("after a long core reset");
    endtask

    // Core reset in the middle of probe traffic
    task automatic core_reset_traffic_case(int length);
      logic [63:0] keys [$];
      logic [63:0] probes [$];
      step = "core reset in traffic";
      set_phase(0, 1);
      random_build_keys(300, 15, 10, keys);
      send_keys(keys, 0);
      set_phase(1, 0);
      random_probe_keys(400, 70, probes);
      sink_ready_percent = 70;
      send_random_beats(probes, 5, 0, 5);
      wait_owed(8);
      core_cycles(below(CHANNEL_TEST, 20));
      note($sformatf("core reset for %0d cycles with %0d matches owed", length, owed_total));
      core_reset_pulse(length, 1);
      wait_clear_done();
      sink_ready_percent = 100;
      wait_results();
      check_registers("after a core reset in traffic");

      // The table is empty: old keys miss, new keys match
      set_phase(1, 0);
      send_keys(probes[0:39], 1);
      wait_results();
      set_phase(0, 0);
      send_keys(keys[0:15], 0);
      set_phase(1, 0);
      send_keys(keys[0:15], 1);
      check_registers("after the engine restarted from an empty table");
    endtask

    // Transfers in the first cycle after hresetn rises
    task automatic first_cycle_after_register_reset_case();
      logic [31:0] first_read;
      logic [31:0] second_read;
      bit          first_error;
      bit          second_error;
      int          phase;
      step = "first cycle after hresetn";
      check_registers("before the register reset");
      for (int round = 0; round < 2; round++) begin
        phase = model_phase == 0 ? 1 : 0;
        register_reset_pulse(REGISTER_RESET_CYCLES);
        ahb_pair(1, ADDR_CTRL, 32'(phase), 0, ADDR_CTRL, '0, first_read, first_error, second_read, second_error);
        if (first_error || second_error)
          fail("a transfer in the first cycle after hresetn got an ERROR response");
        else
          model_register_write(ADDR_CTRL, 32'(phase));
        if (second_read !== 32'(phase))
          fail($sformatf("CTRL reads %h right after being written with %0d in the first cycle after hresetn", second_read, phase));
        wait_ctrl_applied();
        check_registers("after a CTRL write in the first cycle after hresetn");
      end

      // A write while hresetn is held has no effect
      @(hclk_tick);
      #0.001;
      pins.hresetn = 1'b0;
      -> drive_pins;
      hclk_cycles(3);
      drive_address(HTRANS_NONSEQ, 1, ADDR_CTRL, 3'd2);
      hclk_cycles(1);
      pins.hwdata = 32'(model_phase == 0 ? 1 : 0);
      -> drive_pins;
      drive_idle_bus();
      hclk_cycles(REGISTER_RESET_CYCLES);
      pins.hresetn = 1'b1;
      -> drive_pins;
      hclk_cycles(STATUS_AGE + 2);
      check_registers("after a CTRL write during hresetn");
    endtask

    // ---------------------------------------------------------------------------
    // AHB rules

    task automatic ahb_rules_case();
      logic [31:0] value;
      logic [31:0] read_back;
      bit          error_response;
      logic [7:0]  address;
      logic [7:0]  mapped [7];
      logic [31:0] first_read;
      logic [31:0] second_read;
      bit          first_error;
      bit          second_error;
      logic [63:0] keys [$];
      mapped = '{ADDR_CTRL, ADDR_STATUS, ADDR_BUILD_COUNT, ADDR_PROBE_COUNT, ADDR_MATCH_COUNT, ADDR_ERROR, ADDR_CONFIG};

      step = "reads of every size";
      for (int index = 0; index < 7; index++)
        for (int size = 0; size < 8; size++) begin
          ahb_transfer(HTRANS_NONSEQ, 0, mapped[index], 3'(size), '0, value, error_response);
          if (error_response)
            fail($sformatf("read of %h with hsize %0d got ERROR", mapped[index], size));
          check_unused_bits(mapped[index], value);
          if (mapped[index] == ADDR_CONFIG && value !== config_value(lanes))
            fail($sformatf("CONFIG reads %h with hsize %0d, expected %h", value, size, config_value(lanes)));
          if (mapped[index] == ADDR_ERROR)
            check_rejected(value, $sformatf("in a read with hsize %0d", size));
        end

      step = "writes other than a word";
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          ahb_transfer(HTRANS_NONSEQ, 1, ADDR_CTRL, 3'(size), 32'h3, value, error_response);
          if (!error_response)
            fail($sformatf("CTRL write with hsize %0d got OKAY", size));
        end
      check_registers("after writes other than a word");

      step = "unmapped addresses";
      for (int word = 7; word < 64; word++) begin
        address = 8'(word * 4);
        ahb_transfer(HTRANS_NONSEQ, word % 2, address, 3'd2, 32'hffff_ffff, value, error_response);
        if (!error_response)
          fail($sformatf("%s of unmapped address %h got OKAY", word % 2 ? "write" : "read", address));
      end

      step = "unaligned addresses";
      for (int index = 0; index < 7; index++)
        for (int offset = 1; offset < 4; offset++) begin
          address = mapped[index] + 8'(offset);
          ahb_transfer(HTRANS_NONSEQ, offset == 2, address, 3'd2, 32'h3, value, error_response);
          if (!error_response)
            fail($sformatf("%s of unaligned address %h got OKAY", offset == 2 ? "write" : "read", address));
          ahb_transfer(HTRANS_NONSEQ, 0, address, 3'd0, 32'h0, value, error_response);
          if (!error_response)
            fail($sformatf("byte read of unaligned address %h got OKAY", address));
        end
      check_registers("after unmapped and unaligned transfers");

      step = "read-only registers";
      for (int index = 1; index < 7; index++)
        if (mapped[index] != ADDR_ERROR)
          reg_write(mapped[index], 32'hffff_ffff);
      check_registers("after writes to read-only registers");

      step = "IDLE, BUSY and unselected transfers";
      ahb_transfer(HTRANS_IDLE, 1, ADDR_CTRL, 3'd2, 32'h1, value, error_response);
      ahb_transfer(HTRANS_BUSY, 1, ADDR_CTRL, 3'd2, 32'h1, value, error_response);
      pins.hsel = 1'b0;
      pins.htrans = HTRANS_NONSEQ;
      pins.hwrite = 1'b1;
      pins.haddr = ADDR_CTRL;
      pins.hsize = 3'd2;
      -> drive_pins;
      hclk_cycles(1);
      pins.hwdata = 32'h1;
      -> drive_pins;
      drive_idle_bus();
      hclk_cycles(2);
      check_registers("after IDLE, BUSY and unselected writes");

      // A CTRL write held by hready low is taken once, at the edge where hready is high
      step = "hready low";
      ahb_align();
      drive_address(HTRANS_NONSEQ, 1, ADDR_CTRL, 3'd2);
      pins.hready_hold = 1'b1;
      -> drive_pins;
      hclk_cycles(3);
      pins.hready_hold = 1'b0;
      -> drive_pins;
      @(hclk_tick);
      address_time = $realtime;
      #0.001;
      ahb_data_phase = 1;
      drive_idle_bus();
      pins.hwdata = 32'(model_phase == 0 ? 1 : 0);
      -> drive_pins;
      finish_data_phase(value, error_response);
      if (error_response)
        fail("a CTRL write taken after hready rose got ERROR");
      else
        model_register_write(ADDR_CTRL, 32'(model_phase == 0 ? 1 : 0));
      wait_ctrl_applied();
      check_registers("after a CTRL write held by hready");

      step = "CTRL write while pending";
      set_phase(0, 1);
      for (int index = 0; index < 12; index++)
        keys.push_back(fresh_key());
      send_keys(keys, 0);
      set_phase(1, 0);
      sink_ready_percent = 0;
      send_keys(keys, 1);
      wait_source_idle();
      ctrl_write(0, 0);
      hclk_cycles(4);

      // Reads, refusals with a cause of their own, and writes elsewhere leave REJECTED clear
      step = "transfers while pending";
      reg_read(ADDR_CTRL, value);
      reg_read(ADDR_ERROR, value);
      check_rejected(value, "after a read of CTRL while CTRL_PENDING is 1");
      for (int size = 0; size < 8; size++)
        if (size != 2)
          checked_write(ADDR_CTRL, 3'(size), 32'h1, 1, $sformatf("a CTRL write with hsize %0d while CTRL_PENDING is 1", size));
      for (int offset = 1; offset < 4; offset++)
        checked_write(ADDR_CTRL + 8'(offset), 3'd2, 32'h1, 1, $sformatf("a word write to %h while CTRL_PENDING is 1", 8'(offset)));
      for (int word = 7; word < 64; word++)
        checked_write(8'(word * 4), 3'd2, 32'h1, 1, $sformatf("a write to unmapped address %h while CTRL_PENDING is 1", 8'(word * 4)));
      for (int index = 1; index < 7; index++)
        checked_write(mapped[index], 3'd2, mapped[index] == ADDR_ERROR ? 32'h0 : 32'h1, 0,
                      $sformatf("a write to %h while CTRL_PENDING is 1", mapped[index]));
      ahb_transfer(HTRANS_IDLE, 1, ADDR_CTRL, 3'd2, 32'h1, value, error_response);
      ahb_transfer(HTRANS_BUSY, 1, ADDR_CTRL, 3'd2, 32'h1, value, error_response);
      reg_read(ADDR_ERROR, value);
      check_rejected(value, "after IDLE and BUSY CTRL writes while CTRL_PENDING is 1");

      // A word CTRL write is refused and sets REJECTED, seen by the read right behind it
      step = "CTRL write while pending";
      checked_write(ADDR_CTRL, 3'd2, 32'h1, 1, "a word CTRL write while CTRL_PENDING is 1");
      if (!model_rejected)
        fail("a CTRL write while CTRL_PENDING is 1 got OKAY");
      checked_write(ADDR_CTRL, 3'd1, 32'h1, 1, "a halfword CTRL write with REJECTED set");
      checked_write(ADDR_CTRL + 8'd3, 3'd2, 32'h1, 1, "a CTRL write to 03 with REJECTED set");
      checked_write(ADDR_CTRL, 3'd2, 32'h0, 1, "a second word CTRL write with REJECTED set");
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_CTRL_PENDING] !== 1'b1 || value[STATUS_BUSY] !== 1'b1)
        fail($sformatf("STATUS reads %h while a change waits on held matches", value));
      reg_read(ADDR_CTRL, value);
      if (value !== 32'h0)
        fail($sformatf("CTRL reads %h after a refused write, expected the first write's 0", value));
      sink_ready_percent = 100;
      wait_ctrl_applied();
      check_registers("after a refused CTRL write");

      // Back to back: the second CTRL write falls in the first one's data phase and sets REJECTED again
      checked_write(ADDR_ERROR, 3'd2, 32'h4, 0, "a write of 1 to REJECTED");
      ahb_pair(1, ADDR_CTRL, 32'h1, 1, ADDR_CTRL, 32'h0, first_read, first_error, second_read, second_error);
      if (first_error)
        fail("the first of two back-to-back CTRL writes got ERROR");
      else
        model_register_write(ADDR_CTRL, 32'h1);
      if (!second_error)
        fail("the second of two back-to-back CTRL writes got OKAY");
      wait_ctrl_applied();
      check_registers("after two back-to-back CTRL writes");

      // Back to back reads
      ahb_pair(0, ADDR_CONFIG, '0, 0, ADDR_CTRL, '0, first_read, first_error, second_read, second_error);
      if (first_read !== config_value(lanes) || second_read !== 32'(ctrl_register))
        fail($sformatf("back-to-back reads of CONFIG and CTRL gave %h and %h", first_read, second_read));

      // Only an accepted word write to ERROR with bit 2 high clears REJECTED
      step = "REJECTED write 1 to clear";
      checked_write(ADDR_ERROR, 3'd2, 32'h0, 0, "a write of 0 to ERROR");
      checked_write(ADDR_ERROR, 3'd2, 32'h3, 0, "a write of 1 to OVERFLOW and KEEP");
      checked_write(ADDR_ERROR, 3'd2, 32'hffff_fffb, 0, "a write of 1 to every bit but REJECTED");
      for (int size = 0; size < 8; size++)
        if (size != 2)
          checked_write(ADDR_ERROR, 3'(size), 32'h4, 1, $sformatf("an ERROR write of 4 with hsize %0d", size));
      for (int offset = 1; offset < 4; offset++)
        checked_write(ADDR_ERROR + 8'(offset), 3'd2, 32'h4, 1, $sformatf("a write of 4 to %h", ADDR_ERROR + 8'(offset)));
      for (int word = 7; word < 64; word++)
        checked_write(8'(word * 4), 3'd2, 32'h4, 1, $sformatf("a write of 4 to unmapped address %h", 8'(word * 4)));
      for (int index = 1; index < 7; index++)
        if (mapped[index] != ADDR_ERROR)
          checked_write(mapped[index], 3'd2, 32'h4, 0, $sformatf("a write of 4 to %h", mapped[index]));
      ahb_transfer(HTRANS_IDLE, 1, ADDR_ERROR, 3'd2, 32'h4, value, error_response);
      ahb_transfer(HTRANS_BUSY, 1, ADDR_ERROR, 3'd2, 32'h4, value, error_response);
      reg_read(ADDR_ERROR, value);
      check_rejected(value, "after IDLE and BUSY writes of 4 to ERROR");
      if (!model_rejected)
        fail("bench: REJECTED is not set before its clear");
      checked_write(ADDR_ERROR, 3'd2, 32'h4, 0, "a write of 1 to REJECTED");
      checked_write(ADDR_ERROR, 3'd2, 32'h4, 0, "a write of 1 to a clear REJECTED");
      check_registers("after clearing ERROR.REJECTED");

      step = "ERROR write 1 to clear";
      set_phase(0, 1);
      keys.delete();
      for (int index = 0; index < CAPACITY + 4; index++)
        keys.push_back(fresh_key());
      send_keys(keys, 0);
      send_beat(with_tuple(empty_beat(0), 2, fresh_key(), 0, 12'h00f));
      wait_source_idle();
      check_registers("with both error bits set");
      reg_write(ADDR_ERROR, 32'h0);
      check_registers("after writing 0 to ERROR");
      reg_write(ADDR_ERROR, 32'h2);
      check_registers("after clearing ERROR.KEEP alone");
      reg_write(ADDR_ERROR, 32'hffff_fffd);
      check_registers("after clearing ERROR.OVERFLOW with other bits set");

      // Malformed tuples from 60 cycles before to 24 cycles after a clear of ERROR
      step = "error event next to a clear";
      for (int offset = -60; offset <= 24; offset += 4) begin
        fork
          begin
            core_cycles(60 + offset);
            send_beat(with_tuple(empty_beat(0), 1, fresh_key(), 0, 12'h800));
          end
          begin
            hclk_cycles(24);
            clear_errors();
          end
        join
        core_cycles(80);
        check_registers($sformatf("after an error event %0d cycles from a clear", offset));
      end
      clear_errors();

      step = "counters read during traffic";
      set_phase(0, 1);
      random_build_keys(400, 10, 0, keys);
      send_keys(keys, 0);
      set_phase(1, 0);
      random_probe_keys(600, 80, keys);
      sink_ready_percent = 70;
      send_random_beats(keys, 0, 0, 3);
      end_packet();
      while (source_queue.size() != 0) begin
        reg_read(ADDR_PROBE_COUNT, value);
        reg_read(ADDR_MATCH_COUNT, value);
      end
      sink_ready_percent = 100;
      wait_results();
      check_registers("after counters were read during traffic");
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    function automatic string reset_name(int kind);
      case (kind)
        0: return "core reset";
        1: return "register reset";
        default: return "both resets";
      endcase
    endfunction

    // Resolve the phase after a reset met a change in flight, then prove the next CTRL writes work
    task automatic resolve_after_reset(int old_phase, int written_phase, bit written_clear, longint entries_before, bit core_was_reset,
                                       string where);
      logic [31:0] value;
      logic [31:0] entries;
      wait_clear_done();
      wait_status_idle(800, value);
      hclk_cycles(STATUS_AGE + 2);
      wait_status_idle(800, value);
      reg_read(ADDR_BUILD_COUNT, entries);
      if (core_was_reset) begin
        if (value[STATUS_ACTIVE_PHASE] !== 1'b0 && value[STATUS_ACTIVE_PHASE] !== 1'(written_phase))
          fail($sformatf("STATUS reads %h %s", value, where));
      end else if (!phase_known) begin
        if (value[STATUS_ACTIVE_PHASE] === 1'(written_phase) && (!written_clear || entries == 0)) begin
          if (written_clear)
            model_clear();
        end else if (value[STATUS_ACTIVE_PHASE] !== 1'(old_phase) || entries != 32'(entries_before)) begin
          fail($sformatf("a change to phase %0d (clear %0d) was corrupted %s: STATUS %h, BUILD_COUNT %0d, %0d before",
                         written_phase, written_clear, where, value, entries, entries_before));
        end
      end
      model_phase = int'(value[STATUS_ACTIVE_PHASE]);
      phase_known = 1;
      ctrl_in_flight = 0;
    endtask

    task automatic prove_engine(string where);
      logic [63:0] keys [$];
      for (int index = 0; index < 4; index++)
        keys.push_back(fresh_key());
      set_phase(0, 0);
      send_keys(keys, 0);
      set_phase(1, 0);
      send_keys(keys, 1);
      wait_results();
      check_registers(where);
    endtask

    // Probe traffic with matches in flight when a reset hits
    task automatic reset_in_traffic(int kind);
      logic [63:0] keys [$];
      logic [63:0] probes [$];
      string       name;
      name = reset_name(kind);
      step = $sformatf("%s in traffic", name);
      set_phase(0, 1);
      random_build_keys(200, 15, 10, keys);
      send_keys(keys, 0);
      set_phase(1, 0);
      random_probe_keys(240, 75, probes);
      sink_ready_percent = 60;
      source_gap_percent = 10;
      send_random_beats(probes, 5, 1, 4);
      end_packet();
      wait_owed(8);
      core_cycles(below(CHANNEL_TEST, 20));
      note($sformatf("%s at minimum length with %0d matches owed", name, owed_total));
      fork
        if (kind != 1)
          core_reset_pulse(CORE_RESET_CYCLES, 1);
        if (kind != 0) begin
          core_cycles(below(CHANNEL_TEST, 3));
          register_reset_pulse(REGISTER_RESET_CYCLES);
        end
      join
      wait_clear_done();
      sink_ready_percent = 100;
      source_gap_percent = 0;
      wait_results();
      hclk_cycles(STATUS_AGE + 2);
      if (kind == 2)
        expect_power_up_state("after both resets in traffic");
      check_registers($sformatf("after %s in traffic", name));
      prove_engine($sformatf("after %s in traffic", name));
    endtask

    task automatic expect_power_up_state(string where);
      logic [31:0] value;
      wait_status_idle(800, value);
      if (value !== 32'h0)
        fail($sformatf("STATUS reads %h %s, expected the power-up state", value, where));
      reg_read(ADDR_ERROR, value);
      if (value !== 32'h0)
        fail($sformatf("ERROR reads %h %s, expected 0", value, where));
      reg_read(ADDR_CTRL, value);
      if (value !== 32'h0)
        fail($sformatf("CTRL reads %h %s, expected 0", value, where));
      error_event_seen[0] = 0;
      error_event_seen[1] = 0;
    endtask

    // Assert a reset in each cycle of a CTRL transfer between the clocks
    task automatic reset_across_control(int kind, int offset);
      logic [63:0] keys [$];
      int          old_phase;
      int          written_phase;
      bit          written_clear;
      longint      entries_before;
      string       where;
      where = $sformatf("after %s %0d cycles into a CTRL transfer", reset_name(kind), offset);
      old_phase = model_phase;
      written_phase = old_phase == 0 ? 1 : 0;
      written_clear = kind == 1;
      entries_before = row_count;
      ctrl_write(written_phase, written_clear);
      fork
        if (kind != 1) begin
          core_cycles(offset);
          core_reset_pulse(CORE_RESET_CYCLES, 1);
        end
        if (kind != 0) begin
          hclk_cycles(kind == 1 ? offset : offset * 2 / 5);
          register_reset_pulse(REGISTER_RESET_CYCLES);
        end
      join
      resolve_after_reset(old_phase, written_phase, written_clear, entries_before, kind != 1, where);
      if (kind == 2) begin
        if (model_phase != 0)
          fail($sformatf("STATUS.ACTIVE_PHASE is %0d %s, expected build", model_phase, where));
        expect_power_up_state(where);
      end
      check_registers(where);
      prove_engine(where);
    endtask

    // Assert a reset while a status copy crosses: events just before the reset
    task automatic reset_across_status(int kind, int offset);
      logic [63:0] keys [$];
      string       where;
      where = $sformatf("after %s %0d cycles after a counter change", reset_name(kind), offset);
      if (model_phase != 0)
        set_phase(0, 0);
      for (int index = 0; index < 3; index++)
        keys.push_back(fresh_key());
      send_keys(keys, 0);
      send_beat(with_tuple(empty_beat(0), 3, fresh_key(), 0, 12'h0f0));
      wait_source_idle();
      fork
        if (kind != 1) begin
          core_cycles(offset);
          core_reset_pulse(CORE_RESET_CYCLES, 1);
        end
        if (kind != 0) begin
          hclk_cycles(kind == 1 ? offset : offset * 2 / 5);
          register_reset_pulse(REGISTER_RESET_CYCLES);
        end
      join
      wait_clear_done();
      hclk_cycles(STATUS_AGE + 2);
      if (kind == 2)
        expect_power_up_state(where);
      check_registers(where);
    endtask

    // Length of a CTRL transfer on an idle core: from the write to the STATUS read that shows it applied
    task automatic measure_control_transfer(output int hclk_cycles_taken);
      logic [31:0] value;
      longint      written;
      set_phase(0, 0);
      ctrl_write(1, 0);
      written = hclk_edge;
      value = 32'h4;
      while (value[STATUS_CTRL_PENDING] !== 1'b0 && hclk_edge - written < 400)
        reg_read(ADDR_STATUS, value);
      hclk_cycles_taken = int'(hclk_edge - written);
      wait_ctrl_applied();
    endtask

    // Set REJECTED with a CTRL write right behind an accepted one, and let the change apply
    task automatic set_rejected(string where);
      ctrl_write(model_phase, 0);
      checked_write(ADDR_CTRL, 3'd2, 32'(model_phase), 1, $sformatf("a CTRL write right behind another %s", where));
      if (!model_rejected)
        fail($sformatf("REJECTED was not set %s", where));
      wait_ctrl_applied();
    endtask

    // REJECTED through each reset: hresetn clears it, core_rst_n leaves it as it is
    task automatic rejected_reset_case();
      logic [31:0] value;
      string       where;
      for (int kind = 2; kind >= 0; kind--) begin
        where = $sformatf("after %s", reset_name(kind));
        step = $sformatf("REJECTED through %s", reset_name(kind));
        set_rejected($sformatf("before %s", reset_name(kind)));
        fork
          if (kind != 1)
            core_reset_pulse(kind == 0 ? 60 : CORE_RESET_CYCLES, 1);
          if (kind != 0)
            register_reset_pulse(REGISTER_RESET_CYCLES);
          if (kind == 0) begin
            hclk_cycles(12);
            reg_read(ADDR_ERROR, value);
            check_rejected(value, "while core_rst_n is held low");
          end
        join
        wait_clear_done();
        hclk_cycles(STATUS_AGE + 2);
        reg_read(ADDR_ERROR, value);
        check_rejected(value, where);
        if (kind == 2)
          expect_power_up_state(where);
        check_registers(where);
      end
      note("REJECTED cleared by hresetn alone and by both resets, kept through core_rst_n");
    endtask

    task automatic resets_test();
      int control_hclk;
      int hclk_span;
      int core_span;
      step = "resets";
      measure_control_transfer(control_hclk);
      hclk_span = control_hclk + 4;
      core_span = hclk_span * 5 / 2;
      note($sformatf("a CTRL change on an idle core takes at most %0d hclk cycles; resets are swept over %0d hclk and %0d core cycles",
                     control_hclk, hclk_span, core_span));
      rejected_reset_case();
      reset_in_traffic(0);
      reset_in_traffic(1);
      reset_in_traffic(2);
      for (int kind = 0; kind < 3; kind++) begin
        if (kind == 0)
          set_rejected("before the core reset sweep");
        for (int offset = 0; offset < (kind == 1 ? hclk_span : core_span); offset++) begin
          step = $sformatf("%s across a CTRL transfer at %0d", reset_name(kind), offset);
          reset_across_control(kind, offset);
        end
        for (int offset = 0; offset < (kind == 1 ? 14 : 30); offset++) begin
          step = $sformatf("%s across a status copy at %0d", reset_name(kind), offset);
          reset_across_status(kind, offset);
        end
        note($sformatf("%s swept across control and status transfers", reset_name(kind)));
      end
    endtask

    // ---------------------------------------------------------------------------
    // Random traffic

    task automatic random_test();
      logic [63:0] keys [$];
      logic [63:0] probes [$];
      int          rounds;
      step = "random traffic";
      rounds = 12;
      for (int round = 0; round < rounds; round++) begin
        source_gap_percent = below(CHANNEL_TEST, 40);
        sink_ready_percent = 30 + below(CHANNEL_TEST, 71);
        if (round == 0 || percent(CHANNEL_TEST, 30))
          set_phase(0, 1);
        else
          set_phase(0, 0);
        random_build_keys(80 + below(CHANNEL_TEST, 300), 15, 15, keys);
        send_random_beats(keys, 8, 1, 10);
        set_phase(1, 0);
        for (int burst = 0; burst < 3; burst++) begin
          random_probe_keys(100 + below(CHANNEL_TEST, 250), 65, probes);
          send_random_beats(probes, 8, 1, 6);
          if (burst != 2 || percent(CHANNEL_TEST, 70))
            end_packet();
          if (percent(CHANNEL_TEST, 50))
            wait_results();
        end
        wait_results();
        note($sformatf("random round %0d: gaps %0d%%, ready %0d%%, %0d entries, %0d probes, %0d matches so far",
                       round, source_gap_percent, sink_ready_percent, row_count, probes_accepted, matches_taken));
        check_registers($sformatf("after random round %0d", round));
        if (percent(CHANNEL_TEST, 30))
          clear_errors();
      end
    endtask

    // Sparse random probes with duplicate keys, where most probes meet no conflict
    task automatic latency_test();
      logic [63:0] keys [$];
      logic [63:0] probes [$];
      beat_t       beat;
      step = "latency";
      set_phase(0, 1);
      random_build_keys(1200, 15, 5, keys);
      send_keys(keys, 0);
      set_phase(1, 0);
      for (int round = 0; round < 4; round++) begin
        source_gap_percent = 80 + 3 * round;
        sink_ready_percent = round == 3 ? 97 : 100;
        random_probe_keys(600, 85, probes);
        for (int index = 0; index < probes.size(); index++) begin
          beat = empty_beat(index % 150 == 149);
          beat = with_tuple(beat, below(CHANNEL_TEST, TUPLES), probes[index], new_row_id(), KEEP_ALL);
          if (percent(CHANNEL_TEST, 20))
            beat = with_tuple(beat, (index + 1) % TUPLES, probes[below(CHANNEL_TEST, probes.size())], new_row_id(), KEEP_ALL);
          send_beat(beat);
        end
        end_packet();
        wait_results();
        note($sformatf("latency round %0d: %0d first matches measured so far, the longest %0d cycles", round, latency_checked,
                       latency_max));
      end
      if (latency_checked < 500)
        fail($sformatf("only %0d probes were measured for latency", latency_checked));
      check_registers("after the latency run");
    endtask

    // ---------------------------------------------------------------------------
    // Build rate and workload

    task automatic build_test();
      logic [63:0] keys [$];
      logic [63:0] probes [$];
      real         rate;
      step = "build rate";
      set_phase(0, 1);
      for (int index = 0; index < CAPACITY; index++)
        keys.push_back(fresh_key());
      source_gap_percent = 0;
      first_offer_edge = -1;
      send_keys(keys, 0);
      rate_marks.delete();
      wait_source_idle();
      if (rate_marks.size() != 2)
        give_up("the 512th and the 1,536th build tuple");
      rate = 1024.0 / real'(rate_marks[1] - rate_marks[0]);
      $display("FIGURE build_inserts_per_cycle %0.4f", rate);
      if (rate < BUILD_RATE - 0.005)
        fail($sformatf("the build stores %0.4f tuples a cycle on uniform keys, not the stated %0.2f", rate, BUILD_RATE));
      note($sformatf("build: tuples 512 to 1,536 taken from cycle %0d to %0d", rate_marks[0], rate_marks[1]));

      // Measure the whole build as the specification states its bound
      rate = real'(CAPACITY) / real'(last_accept_edge - first_offer_edge);
      $display("FIGURE build_rate_whole %0.4f", rate);
      if (rate < BUILD_RATE_WHOLE)
        fail($sformatf("the build stores %0.4f tuples a cycle from the first beat offered to the last accepted, not at least %0.2f",
          rate, BUILD_RATE_WHOLE));
      note($sformatf("build: %0d tuples from the first beat offered at cycle %0d to the last accepted at cycle %0d", CAPACITY,
        first_offer_edge, last_accept_edge));
      set_phase(1, 0);
      send_keys(keys, 1);
      wait_results();
      check_registers("after a full build");

      // Crowded buckets back to back in one tag bank and across the ring
      set_phase(0, 1);
      keys.delete();
      for (int index = 0; index < 96; index++)
        keys.push_back(key_in_bucket(index % 3 == 0 ? 400 : index % 3 == 1 ? 404 : 401 + below(CHANNEL_TEST, 2)));
      for (int index = 0; index < 64; index++)
        keys.push_back(key_in_bucket(1020 + index % 8));
      send_keys(keys, 0);
      set_phase(1, 0);
      send_keys(keys, 1);
      wait_results();
      check_registers("after crowded builds");
    endtask

    task automatic workload_phase(bit all_miss, int probes, string figure);
      logic [63:0] keys [$];
      logic [63:0] stored [$];
      longint      start;
      real         figure_value;
      longint      start_time;
      for (int index = 0; index < row_count; index++)
        stored.push_back(row_key[index]);
      for (int index = 0; index < probes; index++)
        keys.push_back(all_miss ? fresh_key() : stored[below(CHANNEL_TEST, stored.size())]);
      first_offer_edge = -1;
      for (int packet = 0; packet < probes / 4096; packet++)
        send_keys(keys[4096*packet : 4096*packet+4095], 1);
      wait_source_idle();
      wait_results();
      figure_value = real'(probes) / (real'(lanes) * real'((all_miss ? last_result_edge : last_match_edge) - first_offer_edge));
      $display("FIGURE %s %0.4f", figure, figure_value);
      workload_figure = figure_value;
      note($sformatf("%s: %0d probes from cycle %0d to %0d", figure, probes, first_offer_edge,
                     all_miss ? last_result_edge : last_match_edge));
    endtask

    task automatic workload_test();
      logic [63:0] keys [$];
      step = "workload";
      set_phase(0, 1);
      for (int index = 0; index < CAPACITY; index++)
        keys.push_back(fresh_key());
      send_keys(keys, 0);
      set_phase(1, 0);
      source_gap_percent = 0;
      sink_ready_percent = 100;
      $display("FIGURE workload_probe_start_ns %0.1f", $realtime);
      workload_phase(0, 16384, "probes_per_lane_cycle");
      if (workload_figure < 0.6)
        fail($sformatf("the workload gives %0.4f probes per lane and cycle, below 0.6", workload_figure));
      $display("FIGURE workload_probe_end_ns %0.1f", $realtime);
      workload_phase(1, 16384, "miss_probes_per_lane_cycle");
      check_registers("after the workload");
    endtask

    // ---------------------------------------------------------------------------
    // Control changes and error events next to a core reset

    // Follow a change that the core must take after a core reset and apply after the clear
    function automatic void change_taken();
      model_phase = pending_phase;
      if (pending_clear)
        model_clear();
      ctrl_in_flight = 0;
      phase_known = 1;
    endfunction

    // Write CTRL inside a core reset, or clear_offset cycles into the clear after it, and offer beats from then on
    task automatic change_in_reset_case(int reset_cycles, int clear_offset, logic [1:0] written);
      logic [63:0] keys [$];
      string       where;
      int          errors_before;
      if (clear_offset < 0)
        where = $sformatf("after CTRL %0d was written in a %0d-cycle core reset", written, reset_cycles);
      else
        where = $sformatf("after CTRL %0d was written %0d cycles into the clear", written, clear_offset);
      step = $sformatf("CTRL %0d written %s", written, clear_offset < 0 ? "in a core reset" : "in the clear");

      // Reset the idle core in the build phase and write CTRL
      set_phase(0, 1);
      fork
        core_reset_pulse(reset_cycles, 1);
        if (clear_offset < 0) begin
          hclk_cycles(8);
          reg_write(ADDR_CTRL, 32'(written));
          if (!core_in_reset)
            fail("bench: the CTRL write ended after the core reset");
        end
      join
      if (clear_offset >= 0) begin
        core_cycles(clear_offset);
        reg_write(ADDR_CTRL, 32'(written));
      end
      change_taken();

      // Offer beats at once; the first one taken must already be in the written phase
      for (int index = 0; index < 32; index++)
        keys.push_back(fresh_key());
      source_gap_percent = 0;
      sink_ready_percent = 100;
      send_keys(keys, written[0]);
      wait_results();
      errors_before = error_count;
      check_registers(where);

      // Probe the stored keys unless the count already disagrees
      if (!written[0] && error_count == errors_before) begin
        set_phase(1, 0);
        send_keys(keys, 1);
        wait_results();
        check_registers($sformatf("%s, probing what was stored", where));
      end
    endtask

    // Move the rising edges of hclk to phase_ps after those of core_clk, modulo one hclk period
    task automatic set_hclk_phase(int phase_ps);
      int period_ps;
      int now_ps;
      int shift_ps;
      period_ps = $rtoi(hclk_period * 1000.0 + 0.5);
      now_ps = ($rtoi((hclk_phase + hclk_period / 2.0 - core_period / 2.0) * 1000.0 + 0.5) + hclk_shift_total_ps) % period_ps;
      shift_ps = ((phase_ps - now_ps) % period_ps + period_ps) % period_ps;
      if (shift_ps == 0)
        return;
      pins.hclk_shift_ps = 12'(shift_ps);
      pins.hclk_shift_serial++;
      -> drive_pins;
      hclk_shift_total_ps += shift_ps;
      hclk_cycles(3);
    endtask

    // Start from an even hclk edge, so that a write meets core_clk the same way each time
    task automatic align_even_hclk();
      hclk_cycles(1);
      if (hclk_edge % 2 != 0)
        hclk_cycles(1);
    endtask

    // Minimum core reset from one edge before to one edge after the core takes a change, over one hclk period
    // The take is placed from where s_axis_tready falls after the same write on an idle core.
    task automatic reset_after_take_case();
      logic [31:0] early;
      logic [31:0] late;
      longint      write_edge;
      longint      fall_offset;
      int          discarded;
      int          retaken;
      int          phases;
      int          phase_ps;
      discarded = 0;
      retaken = 0;
      phases = 100;
      step = "core reset after a take";
      set_phase(0, 1);
      for (int phase_index = 0; phase_index < phases; phase_index++) begin
        phase_ps = $rtoi(hclk_period * 1000.0 + 0.5) * phase_index / phases;
        set_hclk_phase(phase_ps);

        // Find the edge where s_axis_tready falls after the write
        step = $sformatf("core reset after a take, hclk at %0d ps", phase_ps);
        align_even_hclk();
        write_edge = core_edge;
        reg_write(ADDR_CTRL, 32'h1);
        while (ready_fall_edge < write_edge && core_edge < write_edge + 200)
          core_cycles(1);
        fall_offset = ready_fall_edge - write_edge;
        if (fall_offset < 4)
          give_up("s_axis_tready to fall after a CTRL write on an idle core");
        wait_ctrl_applied();
        set_phase(0, 0);

        // Reset from three edges to one edge before that fall
        for (int lead = 3; lead >= 1; lead--) begin
          align_even_hclk();
          write_edge = core_edge;
          fork
            reg_write(ADDR_CTRL, 32'h1);
            begin
              while (core_edge < write_edge + fall_offset - lead - 1)
                core_cycles(1);
              pins.core_rst_n = 1'b0;
              -> drive_pins;
              repeat (CORE_RESET_CYCLES) @(core_tick);
              #0.001;
              pins.core_rst_n = 1'b1;
              -> drive_pins;
            end
          join

          // Read STATUS 100 ns after the reset, and again once the core is idle after the clear
          core_cycles(100);
          reg_read(ADDR_STATUS, early);
          wait_clear_done();
          wait_status_idle(800, late);
          hclk_cycles(STATUS_AGE + 1);
          wait_status_idle(800, late);

          // A change reported done must stay undone; one still pending is taken after the reset
          if (early[STATUS_CTRL_PENDING] === 1'b0 && late[STATUS_ACTIVE_PHASE] === 1'b1)
            fail($sformatf("core reset %0d edges before s_axis_tready fell: CTRL_PENDING read 0 100 ns after the reset (STATUS %h), and the core then entered the probe phase",
                           lead, early));
          else if (late[STATUS_ACTIVE_PHASE] === 1'b1)
            retaken++;
          else
            discarded++;

          // Return to the build phase
          model_phase = int'(late[STATUS_ACTIVE_PHASE]);
          phase_known = 1;
          ctrl_in_flight = 0;
          if (model_phase != 0)
            set_phase(0, 0);
        end
      end
      step = "core reset after a take";
      note($sformatf("core reset next to a take at %0d hclk phases: %0d changes discarded, %0d taken after the reset",
                     phases, discarded, retaken));
      check_registers("after core resets next to a take");
    endtask

    // A malformed tuple taken from 0 to 31 edges before the first edge of a minimum core reset
    // Only a beat taken at that first edge may be lost with the reset.
    task automatic error_before_reset_case();
      logic [31:0] value;
      beat_t       beat;
      longint      taken_edge;
      int          kept;
      kept = 0;
      set_phase(0, 1);
      for (int distance = 0; distance < 32; distance++) begin
        step = $sformatf("error event %0d cycles before a core reset", distance);
        reg_write(ADDR_ERROR, 32'h7);
        hclk_cycles(STATUS_AGE + 2);

        // Offer the beat to the idle engine, which takes it at the next edge, and reset from distance edges later
        beat = with_tuple(empty_beat(0), distance % TUPLES, fresh_key(), 0, 12'h0ff << (distance % 5));
        send_beat(beat);
        while (!stream.tvalid)
          core_cycles(1);
        taken_edge = core_edge + 1;
        if (distance > 0)
          core_cycles(distance);
        pins.core_rst_n = 1'b0;
        -> drive_pins;
        repeat (CORE_RESET_CYCLES) @(core_tick);
        #0.001;
        pins.core_rst_n = 1'b1;
        -> drive_pins;
        if (last_accept_edge != taken_edge)
          fail($sformatf("bench: the malformed beat was taken at cycle %0d, not %0d", last_accept_edge, taken_edge));

        // Read ERROR 30 hclk cycles after the reset
        hclk_cycles(30);
        reg_read(ADDR_ERROR, value);
        if (value[ERROR_KEEP] === 1'b1)
          kept++;
        else if (distance > 0)
          fail($sformatf("ERROR reads %h 30 hclk cycles after a core reset that began %0d cycles after a malformed tuple was taken: KEEP was lost",
                         value, distance));
        wait_clear_done();
      end
      note($sformatf("error events before a core reset: KEEP set after %0d of 32 resets", kept));
      clear_errors();
      check_registers("after error events before core resets");
    endtask

    // ---------------------------------------------------------------------------
    // Lanes held by busy tag banks

    // Probes of an idle tag bank, one in every sixth beat, among beats of keys with homes in the three other banks
    task automatic idle_bank_case();
      logic [63:0] busy [$];
      logic [63:0] idle [$];
      logic [63:0] others [$];
      logic [63:0] keys [$];
      beat_t       beat;
      int          checked_before;
      int          above_before;
      int          row;
      int          beats;
      step = "idle tag bank among busy ones";
      beats = 3000;

      // Pick two busy keys in each of tag banks 0 to 2, 60 keys alone in their buckets of tag bank 3, and others
      set_phase(0, 1);
      for (int index = 0; index < 6; index++)
        busy.push_back(key_in_bucket(4 * (16 + index) + index % 3));
      for (int index = 0; index < 60; index++)
        idle.push_back(key_in_bucket(4 * (64 + index) + 3));
      for (int index = 0; index < 42; index++)
        others.push_back(key_in_bucket(4 * (160 + index) + index % 3));

      // Rows 8n to 8n+3 hold three copies of each busy key and then the others, rows 8n+4 to 8n+7 the idle bank's keys
      for (int group = 0; group < 15; group++) begin
        for (int slot = 0; slot < 4; slot++) begin
          row = 4 * group + slot;
          keys.push_back(row < 18 ? busy[row / 3] : others[row - 18]);
        end
        for (int slot = 0; slot < 4; slot++)
          keys.push_back(idle[4 * group + slot]);
      end
      send_keys(keys, 0);
      set_phase(1, 0);
      foreach (idle[index])
        if ((key_banks_of_rows(idle[index]) & 8'h0f) != 0 || bucket_full(bucket_of(idle[index])))
          fail($sformatf("bench: idle bank key %h has a row in key banks 0 to 3 or a full home", idle[index]));

      // Four busy probes a beat, one of positions 2 and 3 taken by the idle bank in every sixth beat
      // Positions 2 and 3 probe tag bank 2 alone, so that its sub-queues of the second half run full.
      checked_before = latency_checked;
      above_before = latency_above_base;
      source_gap_percent = 0;
      sink_ready_percent = 100;
      for (int beat_index = 0; beat_index < beats; beat_index++) begin
        beat = empty_beat(beat_index == beats - 1);
        for (int position = 0; position < TUPLES; position++)
          beat = with_tuple(beat, position, position < 2 ? busy[below(CHANNEL_TEST, busy.size())] : busy[2 + 3 * below(CHANNEL_TEST, 2)],
                            new_row_id(), KEEP_ALL);
        if (beat_index % 6 == 5)
          beat = with_tuple(beat, 2 + (beat_index / 6) % 2, idle[(beat_index / 6) % idle.size()], new_row_id(), KEEP_ALL);
        send_beat(beat);
      end
      wait_results();
      note($sformatf("idle bank case: %0d first matches measured, %0d above the stated 7 or 8, the longest %0d cycles",
                     latency_checked - checked_before, latency_above_base - above_before, latency_max));
      if (latency_checked - checked_before < beats / 12)
        fail($sformatf("only %0d of %0d probes of the idle tag bank were measured for latency", latency_checked - checked_before,
                       beats / 6));
      check_registers("after probes of an idle tag bank");
    endtask

    // PROBE_COUNT read whenever no beat has been taken for 60 cycles, with the lanes stalled on matches
    task automatic stalled_count_case();
      logic [63:0] distinct [$];
      logic [63:0] keys [$];
      logic [31:0] value;
      int unsigned count_before;
      int          reads;
      int          behind;
      bit          error_response;
      step = "PROBE_COUNT in stalls";

      // Build 1,500 rows of 64 keys, then probe them 8,000 times at full rate
      set_phase(0, 1);
      for (int index = 0; index < 64; index++)
        distinct.push_back(fresh_key());
      for (int index = 0; index < 1500; index++)
        keys.push_back(distinct[below(CHANNEL_TEST, distinct.size())]);
      send_keys(keys, 0);
      set_phase(1, 0);
      keys.delete();
      for (int index = 0; index < 8000; index++)
        keys.push_back(distinct[below(CHANNEL_TEST, distinct.size())]);
      source_gap_percent = 0;
      sink_ready_percent = 100;
      send_keys(keys, 1);

      // Read in every stall; report the first few reads that are wrong and count the rest
      reads = 0;
      behind = 0;
      while (source_queue.size() != 0 || stream.tvalid) begin
        if (core_edge - last_accept_edge >= 60) begin
          count_before = model_probe_count;
          ahb_transfer(HTRANS_NONSEQ, 0, ADDR_PROBE_COUNT, 3'd2, '0, value, error_response);
          reads++;
          if (error_response || value < count_before || value > model_probe_count) begin
            behind++;
            if (behind <= 4)
              fail($sformatf("PROBE_COUNT reads %0d after no beat was taken for %0d cycles, with %0d present probe tuples taken",
                             value, core_edge - last_accept_edge, count_before));
          end
        end else begin
          core_cycles(1);
        end
      end
      wait_results();
      note($sformatf("PROBE_COUNT read %0d times in stalls of 60 cycles or more, %0d of them wrong", reads, behind));
      if (behind > 4)
        fail($sformatf("%0d of %0d reads of PROBE_COUNT in stalls were wrong", behind, reads));
      if (reads < 100)
        fail($sformatf("only %0d reads of PROBE_COUNT fell in stalls", reads));
      check_registers("after PROBE_COUNT reads in stalls");
    endtask

    // ---------------------------------------------------------------------------
    // Run

    task automatic finish_run();
      if (run_finished)
        return;
      run_finished = 1;
      step = "end of run";
      if (owed_total != 0)
        fail($sformatf("%0d matches never left", owed_total));
      if (output_packet != input_packet)
        fail($sformatf("%0d result packets never got their TLAST", input_packet - output_packet));
      note($sformatf("%0d beats, %0d probes, %0d matches in %0d beats, %0d result packets, %0d core resets",
                     beats_accepted, probes_accepted, matches_taken, match_beats_taken, packets_closed, core_resets));
      note($sformatf("first-match latency measured on %0d probes, the longest %0d cycles, %0d above the stated 7 or 8",
                     latency_checked, latency_max, latency_above_base));
      note($sformatf("second match one cycle after the first on %0d probes", second_match_checked));
      for (int latency = 0; latency <= LATENCY_LIMIT; latency++)
        if (latency_histogram[latency] != 0)
          note($sformatf("  latency %0d: %0d probes", latency, latency_histogram[latency]));
      if (latency_checked != 0)
        $display("FIGURE first_match_latency_max %0d", latency_max);
      $display("FIGURE cycles %0d", core_edge);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d mismatches in test %s", error_count, test_name);
        $display("BENCH FAIL");
        $error("%0d mismatches in test %s", error_count, test_name);
      end
      $finish;
    endtask

    task automatic seed_random();
      for (int index = 0; index < 4; index++)
        random_state[index] = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 8) ^ 64'(index + 1) * 64'h0100_0000_01b3;
      for (int warm = 0; warm < 16; warm++)
        for (int index = 0; index < 4; index++)
          void'(draw(index));
    endtask

    task automatic reset_bench_state();
      lanes = 4;
      error_count = 0;
      run_finished = 0;
      step = "power-up";
      core_edge = 0;
      hclk_edge = 0;
      core_checks_on = 0;
      core_in_reset = 0;
      core_reset_edge = 0;
      core_resets = 0;
      waiting_clear = 0;
      clear_from_edge = 0;
      last_clear_cycles = 0;
      hclk_checks_on = 0;
      hclk_in_reset = 0;
      hclk_release_edge = 0;
      ahb_data_phase = 0;
      source_gap_percent = 0;
      sink_ready_percent = 100;
      first_offer_edge = -1;
      match_stalled = 0;
      model_phase = 0;
      phase_known = 1;
      model_probe_count = 0;
      model_match_count = 0;
      counter_epoch = 0;
      ctrl_in_flight = 0;
      pending_phase = 0;
      pending_clear = 0;
      ctrl_register = 0;
      model_rejected = 0;
      owed_total = 0;
      for (int bank = 0; bank < TAG_BANKS; bank++)
        owed_in_bank[bank] = 0;
      input_packet = 0;
      output_packet = 0;
      file_check = 0;
      file_owed = 0;
      file_packet_base = 0;
      for (int error_bit = 0; error_bit < 2; error_bit++) begin
        error_event_time[error_bit] = 0.0;
        error_event_seen[error_bit] = 0;
        error_event_uncertain[error_bit] = 0;
        error_clear_begin[error_bit] = 0.0;
        error_clear_end[error_bit] = 0.0;
      end
      beats_accepted = 0;
      probes_accepted = 0;
      matches_taken = 0;
      match_beats_taken = 0;
      packets_closed = 0;
      last_match_edge = 0;
      last_result_edge = 0;
      last_accept_edge = 0;
      malformed_seen = 0;
      overflow_seen = 0;
      probe_serial = 0;
      latency_checked = 0;
      latency_max = 0;
      latency_above_base = 0;
      second_match_checked = 0;
      for (int latency = 0; latency <= LATENCY_LIMIT; latency++)
        latency_histogram[latency] = 0;
      next_row_id = 0;
      address_edge = 0;
      address_time = 0.0;
      hclk_aligned_at = -1.0;
      last_error_response = 0;
      for (int index = 0; index < 64; index++) begin
        ring_probe[index] = 0;
        ring_match[index] = 0;
        ring_build[index] = 0;
        ring_epoch[index] = 0;
      end
      table_clear();
      used_keys.delete();
      expected_matches.delete();
      packet_owed.delete();
      file_matches.delete();
      source_queue.delete();
      latency_forget();

      // Ports, both resets asserted from the start
      pins.core_rst_n = 1'b0;
      pins.hresetn = 1'b0;
      -> drive_pins;
      stream.tvalid = 1'b0;
      stream.tdata = '0;
      stream.tkeep = '0;
      stream.tlast = 1'b0;
      stream.m_tready = 1'b0;
      pins.hsel = 1'b0;
      pins.haddr = '0;
      pins.htrans = HTRANS_IDLE;
      pins.hwrite = 1'b0;
      pins.hsize = 3'd2;
      pins.hwdata = '0;
      pins.hready_hold = 1'b0;
      pins.hclk_shift_ps = '0;
      pins.hclk_shift_serial = '0;
      hclk_shift_total_ps = 0;
      ready_was_high = 0;
      ready_fall_edge = 0;
      -> drive_pins;
    endtask

    // ---------------------------------------------------------------------------
    // Clock domain steps

    // One core_clk edge: check the handshakes, update the model, drive the next beat
    function automatic stream_t core_step(core_sample_t sample);
      bit closing;
      bit taken;
      bit live;
      core_rst_n = sample.core_rst_n;
      s_axis_tvalid = sample.s_axis_tvalid;
      s_axis_tready = sample.s_axis_tready;
      s_axis_tdata = sample.s_axis_tdata;
      s_axis_tkeep = sample.s_axis_tkeep;
      s_axis_tlast = sample.s_axis_tlast;
      m_axis_tvalid = sample.m_axis_tvalid;
      m_axis_tready = sample.m_axis_tready;
      m_axis_tdata = sample.m_axis_tdata;
      m_axis_tkeep = sample.m_axis_tkeep;
      m_axis_tlast = sample.m_axis_tlast;
      core_edge++;
      live = core_checks_on && (core_rst_n === 1'b1 || !core_in_reset);
      taken = live && s_axis_tvalid && s_axis_tready === 1'b1;
      closing = output_packet < input_packet;

      if (core_rst_n !== 1'b1) begin
        // Handshakes at the first reset edge still count
        if (!core_in_reset) begin
          if (core_checks_on) begin
            observe_match_stream(closing);
            if (taken)
              accept_beat(current_beat());
          end
          core_in_reset = 1;
          core_reset_edge = core_edge;
          core_resets++;
          waiting_clear = 0;
          core_reset_model();
        end else if (core_checks_on) begin
          if (s_axis_tready !== 1'b0)
            fail($sformatf("s_axis_tready is %b in cycle %0d of a core reset", s_axis_tready, core_edge - core_reset_edge));
          if (core_edge > core_reset_edge + 1 && m_axis_tvalid !== 1'b0)
            fail($sformatf("m_axis_tvalid is %b in cycle %0d of a core reset", m_axis_tvalid, core_edge - core_reset_edge));
        end
        core_checks_on = 1;
      end else begin
        if (core_in_reset) begin
          core_in_reset = 0;
          waiting_clear = 1;
          clear_from_edge = core_edge;
        end
        if (core_checks_on) begin
          if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
            fail($sformatf("unknown handshake output: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));

          // Clear after a core reset
          if (waiting_clear) begin
            if (s_axis_tready === 1'b1) begin
              last_clear_cycles = core_edge - clear_from_edge;
              if (last_clear_cycles < CLEAR_CYCLES - 1)
                fail($sformatf("s_axis_tready rose %0d cycles after a core reset, before a 256-cycle clear", last_clear_cycles));
              waiting_clear = 0;
            end else if (core_edge - clear_from_edge > 4 * CLEAR_CYCLES) begin
              fail("s_axis_tready stayed low for 1,024 cycles after a core reset");
              waiting_clear = 0;
            end
          end

          observe_match_stream(closing);

          // Probe stream
          if (closing && s_axis_tready === 1'b1)
            fail($sformatf("s_axis_tready is high while result packet %0d still waits for its TLAST", output_packet));
          if (taken)
            accept_beat(current_beat());
          latency_step();

          // Note where s_axis_tready falls
          if (s_axis_tready === 1'b1) begin
            ready_was_high = 1;
          end else if (ready_was_high) begin
            ready_was_high = 0;
            ready_fall_edge = core_edge;
          end
        end
      end

      // Source: hold a beat until it is taken, then offer the next or idle with junk
      if (taken || !s_axis_tvalid) begin
        if (source_queue.size() != 0 && !percent(CHANNEL_SOURCE, source_gap_percent)) begin
          offered = source_queue.pop_front();
          stream.tvalid = 1'b1;
          stream.tdata = offered.data;
          stream.tkeep = offered.keep;
          stream.tlast = offered.last;
          if (first_offer_edge < 0)
            first_offer_edge = core_edge;
        end else begin
          stream.tvalid = 1'b0;
          stream.tdata = {6{draw(CHANNEL_JUNK)}};
          stream.tkeep = 48'(draw(CHANNEL_JUNK));
          stream.tlast = draw(CHANNEL_JUNK) & 1;
        end
      end

      // Sink
      stream.m_tready = percent(CHANNEL_SINK, sink_ready_percent);

      -> core_tick;
      return stream;
    endfunction

    // One hclk edge: counter history, register reset, idle bus
    function automatic void register_step(hclk_sample_t sample);
      hresetn = sample.hresetn;
      hready = sample.hready;
      hreadyout = sample.hreadyout;
      hresp = sample.hresp;
      hrdata = sample.hrdata;
      hclk_edge++;
      ring_probe[hclk_edge % 64] = model_probe_count;
      ring_match[hclk_edge % 64] = model_match_count;
      ring_build[hclk_edge % 64] = row_count;
      ring_epoch[hclk_edge % 64] = counter_epoch;

      if (hresetn !== 1'b1) begin
        if (!hclk_in_reset) begin
          hclk_in_reset = 1;
          register_reset_model();
        end
        hclk_checks_on = 1;
      end else begin
        if (hclk_in_reset) begin
          hclk_in_reset = 0;
          hclk_release_edge = hclk_edge;
          for (int error_bit = 0; error_bit < 2; error_bit++)
            error_clear_end[error_bit] = $realtime;
        end
        if (hclk_checks_on && !ahb_data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail($sformatf("hreadyout %b, hresp %b outside a data phase", hreadyout, hresp));
      end
      -> hclk_tick;
    endfunction

    // ---------------------------------------------------------------------------
    // Test selection

    task automatic run_test();
      power_up(test_name == "review");
      case (test_name)
        "directed": begin
          vector_replay();
          duplicate_keys_case();
          keep_patterns_case();
          overflow_case();
          tag_collision_case();
          open_packet_case();
        end
        "review": begin
          check_power_up_beat();
          tlast_case();
          latency_case();
          second_match_case();
          idle_burst_case();
          ring_case();
          continuation_fill_case();
          build_packets_case();
          clear_case();
          status_in_core_reset_case();
          core_reset_traffic_case(CORE_RESET_CYCLES);
          first_cycle_after_register_reset_case();
        end
        "ahb": ahb_rules_case();
        "resets": resets_test();
        "random": random_test();
        "latency": latency_test();
        "build": build_test();
        "workload": workload_test();
        "core_reset": begin
          if (case_name == "" || case_name == "error")
            error_before_reset_case();
          if (case_name == "" || case_name == "take")
            reset_after_take_case();
          if (case_name == "" || case_name == "change") begin
            change_in_reset_case(60, -1, 2'b01);
            change_in_reset_case(60, -1, 2'b10);
            for (int offset = 5; offset <= 200; offset += 39)
              change_in_reset_case(CORE_RESET_CYCLES, offset, 2'b01);
            change_in_reset_case(CORE_RESET_CYCLES, 100, 2'b10);
          end
        end
        "stalls": begin
          if (case_name == "" || case_name == "count")
            stalled_count_case();
          if (case_name == "" || case_name == "idle_bank")
            idle_bank_case();
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      step = "final check";
      check_registers("at the end");
      finish_run();
    endtask

  endclass

  Bench bench;

  // ---------------------------------------------------------------------------
  // Processes

  // Plusargs, and the hclk phase from the seed
  task automatic read_settings();
    test_name = "directed";
    case_name = "";
    seed = 1;
    core_period = 1.0;
    watchdog_ns = 0.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    hclk_period = 2.5;
    hclk_phase = real'(52 + 5 * ((seed * 7919 + 13) % 480)) / 1000.0;
    power_up_core_cycles = test_name == "resets" ? CORE_RESET_CYCLES : 8;
    power_up_hclk_cycles = test_name == "resets" ? REGISTER_RESET_CYCLES : 10;
    if (watchdog_ns == 0.0)
      watchdog_ns = test_name == "resets" || test_name == "core_reset" ? 2_000_000.0 : 1_000_000.0;
  endtask

  task automatic copy_pins();
    pins_t values;
    values = bench.pin_values();
    core_rst_n = values.core_rst_n;
    hresetn = values.hresetn;
    hsel = values.hsel;
    haddr = values.haddr;
    htrans = values.htrans;
    hwrite = values.hwrite;
    hsize = values.hsize;
    hwdata = values.hwdata;
    hready_hold = values.hready_hold;
    hclk_shift_ps = values.hclk_shift_ps;
    hclk_shift_serial = values.hclk_shift_serial;
  endtask

  always @(drive_pins)
    copy_pins();

  always @(posedge core_clk) begin : core_domain
    core_sample_t sample;
    stream_t      values;
    sample.core_rst_n = core_rst_n;
    sample.s_axis_tvalid = s_axis_tvalid;
    sample.s_axis_tready = s_axis_tready;
    sample.s_axis_tdata = s_axis_tdata;
    sample.s_axis_tkeep = s_axis_tkeep;
    sample.s_axis_tlast = s_axis_tlast;
    sample.m_axis_tvalid = m_axis_tvalid;
    sample.m_axis_tready = m_axis_tready;
    sample.m_axis_tdata = m_axis_tdata;
    sample.m_axis_tkeep = m_axis_tkeep;
    sample.m_axis_tlast = m_axis_tlast;
    values = bench.core_step(sample);
    s_axis_tvalid <= values.tvalid;
    s_axis_tdata <= values.tdata;
    s_axis_tkeep <= values.tkeep;
    s_axis_tlast <= values.tlast;
    m_axis_tready <= values.m_tready;
  end

  always @(posedge hclk) begin : register_domain
    hclk_sample_t sample;
    sample.hresetn = hresetn;
    sample.hready = hready;
    sample.hreadyout = hreadyout;
    sample.hresp = hresp;
    sample.hrdata = hrdata;
    bench.register_step(sample);
  end

  initial begin : run
    read_settings();
    bench = new;
    bench.seed_random();
    bench.reset_bench_state();
    bench.build_solver();
    core_clk = 1'b0;
    hclk = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hclk_shifts_done = '0;
    copy_pins();
    $display("test %s, seed %0d, core_clk %0.3f ns, hclk %0.3f ns from %0.3f ns", test_name, seed, core_period, hclk_period,
             hclk_phase);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(hclk_phase);
        forever begin
          #(hclk_period / 2.0) hclk = ~hclk;
          if (!hclk && hclk_shift_serial != hclk_shifts_done) begin
            hclk_shifts_done = hclk_shift_serial;
            #(real'(hclk_shift_ps) / 1000.0);
          end
        end
      end
      begin
        #(watchdog_ns);
        bench.fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
        bench.finish_run();
      end
    join_none
    bench.run_test();
  end

endmodule
