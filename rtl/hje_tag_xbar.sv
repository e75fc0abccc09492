// Lane requests to the tag banks, and the tag bank ports
module hje_tag_xbar
  import hje_pkg::*;
#(
  parameter int LANES = 4
) (
  // Lanes
  input  logic [LANES-1:0]                 lane_valid,
  input  logic [LANES-1:0][1:0]            lane_bank,
  input  logic [LANES*ADDRESS_WIDTH-1:0]   lane_address,
  input  logic [LANES*TAG_WIDTH-1:0]       lane_tag,
  input  logic [LANES*KEY_WIDTH-1:0]       lane_key,
  input  logic [LANES*ROW_ID_WIDTH-1:0]    lane_row,
  output logic [BANKS-1:0][LANES-1:0]      bank_push,
  output request_t [LANES-1:0]             lane_request,

  // Reads, write-backs and the clear of each bank
  input  logic [BANKS-1:0]                 bank_read,
  input  logic [BANKS*ADDRESS_WIDTH-1:0]   bank_read_address,
  input  logic [BANKS-1:0]                 bank_write_back,
  input  logic [BANKS*ADDRESS_WIDTH-1:0]   bank_write_back_address,
  input  logic [BANKS*WORD_WIDTH-1:0]      bank_write_back_word,
  input  logic                             clearing,
  input  logic [ADDRESS_WIDTH-1:0]         clear_address,

  // Tag bank ports
  output logic [BANKS-1:0]                 ram_enable,
  output logic [BANKS-1:0]                 ram_write,
  output logic [BANKS*ADDRESS_WIDTH-1:0]   ram_address,
  output logic [BANKS*WORD_WIDTH-1:0]      ram_write_data
);

  // Build each lane's request and steer it by the bucket's bank bits
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_request[lane].tag = lane_tag[TAG_WIDTH*lane +: TAG_WIDTH];
      lane_request[lane].address = lane_address[ADDRESS_WIDTH*lane +: ADDRESS_WIDTH];
      lane_request[lane].key = lane_key[KEY_WIDTH*lane +: KEY_WIDTH];
      lane_request[lane].row = lane_row[ROW_ID_WIDTH*lane +: ROW_ID_WIDTH];
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_push[bank][lane] = lane_valid[lane] & (lane_bank[lane] == 2'(bank));
      end
    end
  end

  // Drive each bank: a read, else a write-back, else the clear
  // The write-back word arrives zero while the buffer is empty, which is always so during a clear.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ram_enable[bank] = bank_read[bank] | bank_write_back[bank] | clearing;
      ram_write[bank] = bank_write_back[bank] | clearing;
      ram_address[ADDRESS_WIDTH*bank +: ADDRESS_WIDTH] =
        (bank_read_address[ADDRESS_WIDTH*bank +: ADDRESS_WIDTH] & {ADDRESS_WIDTH{bank_read[bank]}})
        | (bank_write_back_address[ADDRESS_WIDTH*bank +: ADDRESS_WIDTH] & {ADDRESS_WIDTH{bank_write_back[bank]}})
        | (clear_address & {ADDRESS_WIDTH{clearing}});
      ram_write_data[WORD_WIDTH*bank +: WORD_WIDTH] = bank_write_back_word[WORD_WIDTH*bank +: WORD_WIDTH];
    end
  end

endmodule
