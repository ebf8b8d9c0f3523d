// Write combiner sizes and index

package wcb_pkg;

  // directory
  // ENTRIES sets the size of the variant: 128 for release 2.0, 32 sets of
  // four ways, which fills every row of the tag and data macros.
  localparam int ENTRIES    = 128;
  localparam int WAYS       = 4;
  localparam int SETS       = ENTRIES / WAYS;
  localparam int SET_BITS   = 5;
  localparam int ENTRY_BITS = 7;

  // addresses and data
  localparam int LINE_BITS  = 46;
  localparam int BLOCK_BITS = 44;
  localparam int BEAT_BITS  = 256;
  localparam int TAG_BITS   = BLOCK_BITS + 2;

  // buffers and credits
  localparam int INGRESS_LINES = 4;
  localparam int FIFO_BLOCKS   = 8;
  localparam int MEDIA_CREDITS = 32;
  localparam int STAMP_BITS    = 8;

  // Fold the whole block address so that every power-of-two stride spreads
  // over quadrants and sets. Bits 1:0 take two-bit groups and bits 4:2
  // three-bit groups. Bit 4 also takes every fourth address bit, because with
  // plain groups both halves have the parity of the whole address and only
  // half of the sets could be reached. With fewer than 32 sets a fold past
  // the last set is moved down by 8 or 4, which keeps the quadrant; with 32
  // sets the fold is the set index.
  function automatic logic [SET_BITS-1:0] set_index(input logic [BLOCK_BITS-1:0] block);
    logic [1:0] fold_low;
    logic [2:0] fold_high;
    logic [47:0] padded;
    logic [SET_BITS-1:0] fold;
    padded = {4'b0, block};
    fold_low = '0;
    for (int k = 0; k < 22; k++) begin
      fold_low = fold_low ^ padded[2*k +: 2];
    end
    fold_high = '0;
    for (int k = 0; k < 15; k++) begin
      fold_high = fold_high ^ padded[3*k +: 3];
    end
    for (int k = 0; k < 11; k++) begin
      fold_high[2] = fold_high[2] ^ padded[4*k];
    end
    fold = {fold_high, fold_low};
    if (SETS < 32 && 32'(fold) >= SETS) begin
      fold = fold - SET_BITS'(32 - SETS);
    end
    return fold;
  endfunction

  function automatic logic [1:0] quadrant_of(input logic [SET_BITS-1:0] set);
    return set[1:0];
  endfunction

  function automatic logic [1:0] tag_parity(input logic [BLOCK_BITS-1:0] block);
    return {^block[43:22], ^block[21:0]};
  endfunction

endpackage
