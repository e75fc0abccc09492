// Engine widths and the request entry
package hje_pkg;

  // Table and tuple fields
  localparam int KEY_WIDTH = 64;
  localparam int ROW_ID_WIDTH = 32;
  localparam int ROW_INDEX_WIDTH = 11;
  localparam int BUCKET_WIDTH = 10;
  localparam int TAG_WIDTH = 20;
  localparam int ADDRESS_WIDTH = 8;
  localparam int SLOT_WIDTH = 32;
  localparam int SLOTS = 4;
  localparam int WORD_WIDTH = SLOTS * SLOT_WIDTH;
  localparam int ROWS = 2048;

  // Engine shape
  localparam int TUPLES = 4;
  localparam int TUPLE_WIDTH = KEY_WIDTH + ROW_ID_WIDTH;
  localparam int BANKS = 4;
  localparam int KEY_BANKS = 8;
  localparam int WRITE_BACK_DEPTH = 4;

  // Revision number that CONFIG reads; each release that changes the design moves it, in the metal layers alone
  // once the base layers are fixed
  localparam logic [3:0] REVISION = 4'd4;

  // A tag bank request; a build request carries its row index in row
  typedef struct packed {
    logic [TAG_WIDTH-1:0]     tag;
    logic [ADDRESS_WIDTH-1:0] address;
    logic [KEY_WIDTH-1:0]     key;
    logic [ROW_ID_WIDTH-1:0]  row;
  } request_t;

  localparam int REQUEST_WIDTH = TAG_WIDTH + ADDRESS_WIDTH + KEY_WIDTH + ROW_ID_WIDTH;

  // Bits that hold the values 0 to value
  function automatic int count_width(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  // Lowest set bit of a request vector
  function automatic logic [3:0] first_of(input logic [3:0] requests);
    logic seen;
    first_of = '0;
    seen = 1'b0;
    for (int index = 0; index < 4; index++) begin
      first_of[index] = requests[index] & ~seen;
      seen = seen | requests[index];
    end
  endfunction

  // Positions that come after a one-hot grant
  function automatic logic [3:0] after_of(input logic [3:0] grant);
    logic seen;
    after_of = '0;
    seen = 1'b0;
    for (int index = 0; index < 4; index++) begin
      after_of[index] = seen;
      seen = seen | grant[index];
    end
  endfunction

  // Round robin pick: the first request after the last grant, else the first request
  function automatic logic [3:0] round_robin(input logic [3:0] requests, input logic [3:0] after);
    logic [3:0] later;
    later = requests & after;
    if (later != '0)
      return first_of(later);
    return first_of(requests);
  endfunction

endpackage
