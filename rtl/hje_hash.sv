// Hash bits of one key
module hje_hash
  import hje_pkg::*;
#(
  parameter int LOW = 0,
  parameter int HIGH = BUCKET_WIDTH + TAG_WIDTH - 1
) (
  input  logic [KEY_WIDTH-1:0] key,
  output logic [HIGH:LOW]      hash
);

  localparam int HASH_WIDTH = BUCKET_WIDTH + TAG_WIDTH;

  // Masks of hash bits 0 to 29: the bucket is bits 9 to 0, the tag bits 29 to 10
  localparam logic [KEY_WIDTH-1:0] MASK [HASH_WIDTH] = '{
    64'h8ca01e94aaecf795,
    64'haa17f04c81f9b715,
    64'h8e6b710a1182c27f,
    64'hc9cfd599bb469619,
    64'h19f7e6201a6f133c,
    64'h2ad0b9a71e1c9471,
    64'h8d923378f941e969,
    64'h461ea118a696317b,
    64'h070da4af8361be0b,
    64'hf8b40753b5379f4b,
    64'h0ba48bf0573c9d58,
    64'h4cbe4280a56969f9,
    64'hd87d0bb013786214,
    64'h84e809d9ed91bde7,
    64'h83fd2ea6dd14690d,
    64'h4a542d27a215c0fe,
    64'h2d82b3ebbba3e345,
    64'haee00e0f409cf15f,
    64'h4ed873066c425d6c,
    64'hf591130ffc4503c1,
    64'h059a126a83f5ef6e,
    64'hfc8dfe9d18cd8204,
    64'hbee2ee8da512b7e4,
    64'h7e053827df29b22d,
    64'ha03ab08e137c92cd,
    64'h3665f28af861a72e,
    64'h4b94da8acca11964,
    64'ha075d172bf48ea46,
    64'h1ab1e75b4143bfe2,
    64'h0fefaa74bcadd846
  };

  // Take the parity of the masked key for each bit
  always_comb begin
    for (int index = LOW; index <= HIGH; index++) begin
      hash[index] = ^(key & MASK[index]);
    end
  end

endmodule
