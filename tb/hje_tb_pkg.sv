// Testbench constants and hash
package hje_tb_pkg;

  // Table and streams
  localparam int BUCKETS = 1024;
  localparam int SLOTS = 4;
  localparam int CAPACITY = 2048;
  localparam int TAG_BANKS = 4;
  localparam int KEY_BANKS = 8;
  localparam int TUPLES = 4;
  localparam int HASH_BITS = 30;
  localparam int BUCKET_BITS = 10;
  localparam logic [11:0] KEEP_ALL = 12'hfff;

  // Timing rules
  localparam int LATENCY_LIMIT = 10;
  localparam int LATENCY_WINDOW = 8;
  localparam int CONTINUATION_CYCLES = 2;
  localparam int SECOND_MATCH_WINDOW = 3;
  localparam int STATUS_AGE = 12;
  localparam int CLEAR_CYCLES = 256;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REGISTER_RESET_CYCLES = 8;

  // Inserts a cycle on uniform keys, to two places
  localparam real BUILD_RATE = 0.93;
  localparam real BUILD_RATE_WHOLE = 0.89;

  // Register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_BUILD_COUNT = 8'h08;
  localparam logic [7:0] ADDR_PROBE_COUNT = 8'h0c;
  localparam logic [7:0] ADDR_MATCH_COUNT = 8'h10;
  localparam logic [7:0] ADDR_ERROR = 8'h14;
  localparam logic [7:0] ADDR_CONFIG = 8'h18;

  localparam int STATUS_ACTIVE_PHASE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_CTRL_PENDING = 2;
  localparam int STATUS_CORE_RESET = 3;

  localparam int ERROR_OVERFLOW = 0;
  localparam int ERROR_KEEP = 1;
  localparam int ERROR_REJECTED = 2;

  // CONFIG fields
  localparam logic [31:0] CONFIG_LANES = 32'h0000_000f;
  localparam logic [31:0] CONFIG_REVISION = 32'h0000_0f00;
  localparam logic [3:0] REVISION = 4'd4;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // Hash masks, row r giving hash bit r
  localparam logic [63:0] HASH_MASK [HASH_BITS] = '{
    64'h8ca01e94aaecf795, 64'haa17f04c81f9b715, 64'h8e6b710a1182c27f, 64'hc9cfd599bb469619,
    64'h19f7e6201a6f133c, 64'h2ad0b9a71e1c9471, 64'h8d923378f941e969, 64'h461ea118a696317b,
    64'h070da4af8361be0b, 64'hf8b40753b5379f4b, 64'h0ba48bf0573c9d58, 64'h4cbe4280a56969f9,
    64'hd87d0bb013786214, 64'h84e809d9ed91bde7, 64'h83fd2ea6dd14690d, 64'h4a542d27a215c0fe,
    64'h2d82b3ebbba3e345, 64'haee00e0f409cf15f, 64'h4ed873066c425d6c, 64'hf591130ffc4503c1,
    64'h059a126a83f5ef6e, 64'hfc8dfe9d18cd8204, 64'hbee2ee8da512b7e4, 64'h7e053827df29b22d,
    64'ha03ab08e137c92cd, 64'h3665f28af861a72e, 64'h4b94da8acca11964, 64'ha075d172bf48ea46,
    64'h1ab1e75b4143bfe2, 64'h0fefaa74bcadd846
  };

  typedef struct packed {
    logic [383:0] data;
    logic [47:0]  keep;
    logic         last;
  } beat_t;

  function automatic logic [29:0] hash_key(logic [63:0] key);
    logic [29:0] value;
    for (int row = 0; row < HASH_BITS; row++)
      value[row] = ^(key & HASH_MASK[row]);
    return value;
  endfunction

  function automatic int bucket_of(logic [63:0] key);
    logic [29:0] value;
    value = hash_key(key);
    return int'(value[9:0]);
  endfunction

  function automatic logic [19:0] tag_of(logic [63:0] key);
    logic [29:0] value;
    value = hash_key(key);
    return value[29:10];
  endfunction

  function automatic int next_bucket(int bucket);
    return (bucket + 1) % BUCKETS;
  endfunction

  function automatic logic [11:0] keep_of(beat_t beat, int position);
    return beat.keep[12*position +: 12];
  endfunction

  function automatic logic [63:0] key_of(beat_t beat, int position);
    return beat.data[96*position +: 64];
  endfunction

  function automatic logic [31:0] row_id_of(beat_t beat, int position);
    return beat.data[96*position+64 +: 32];
  endfunction

  function automatic logic [31:0] config_value(int lanes);
    return {20'b0, REVISION, 4'b0, 4'(lanes)};
  endfunction

  function automatic bit legal_match_keep(logic [31:0] keep);
    return keep == 32'h0 || keep == 32'h0000_00ff || keep == 32'h0000_ffff
        || keep == 32'h00ff_ffff || keep == 32'hffff_ffff;
  endfunction

  function automatic int matches_in_keep(logic [31:0] keep);
    int count;
    count = 0;
    for (int slot = 0; slot < 4; slot++)
      if (keep[8*slot +: 8] == 8'hff)
        count++;
    return count;
  endfunction

endpackage
