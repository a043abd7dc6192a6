// Bittern-FME shared definitions
package fme_pkg;

  // Fixed-point positions of the AV1 scaled motion vector process
  localparam int REF_SCALE_SHIFT = 14;
  localparam int SUBPEL_BITS = 4;
  localparam int SCALE_SUBPEL_BITS = 10;

  // Header field widths
  localparam int TAG_W = 16;
  localparam int POS_W = 13;
  localparam int MV_W = 12;
  localparam int RES_MV_W = 15;
  localparam int COST_W = 16;
  localparam int SCALE_W = 16;
  localparam int STEP_W = 12;
  localparam int ORIGIN_W = 14;
  localparam int START_W = 26;
  localparam int REF_W = 3;
  localparam int FILTER_W = 2;

  // Window geometry
  localparam int SLOTS = 4;
  localparam int SLOT_W = 2;
  localparam int SLOT_ROWS = 32;
  localparam int ROW_W = 5;
  localparam int ROW_WORDS = 8;
  localparam int WORD_W = 3;
  localparam int BANKS = 8;
  localparam int BANK_ADDR_W = 7;

  // Scan chains
  localparam int ENGINE_CHAINS = 24;
  localparam int TOP_CHAINS = 37;
  localparam int UNIT_CHAINS = 4 * ENGINE_CHAINS + TOP_CHAINS;

  // Engine header, sent on cand_hdr
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [POS_W-1:0] blk_x;
    logic [POS_W-1:0] blk_y;
    logic signed [MV_W-1:0] mv_x;
    logic signed [MV_W-1:0] mv_y;
    logic [FILTER_W-1:0] filter_x;
    logic [FILTER_W-1:0] filter_y;
    logic [COST_W-1:0] cost;
    logic [SCALE_W-1:0] x_scale;
    logic [SCALE_W-1:0] y_scale;
    logic [SLOT_W-1:0] slot;
    logic signed [ORIGIN_W-1:0] origin_x;
    logic signed [ORIGIN_W-1:0] origin_y;
  } engine_header_t;

  localparam int HEADER_W = $bits(engine_header_t);

  // Round half away from zero, as Round2Signed of the AV1 specification
  function automatic logic signed [47:0] round2_signed(input logic signed [47:0] value, input int shift);
    logic signed [47:0] magnitude;
    magnitude = value < 0 ? -value : value;
    magnitude = (magnitude + (48'sd1 <<< (shift - 1))) >>> shift;
    return value < 0 ? -magnitude : magnitude;
  endfunction

  // Start position in 1/1024 sample of the reference, AV1 motion vector scaling process
  function automatic logic signed [START_W-1:0] scaled_start(
      input logic [POS_W-1:0] position,
      input logic signed [RES_MV_W-1:0] mv_eighths,
      input logic [SCALE_W-1:0] scale);
    logic signed [47:0] origin;
    logic signed [47:0] base;
    origin = ($signed({35'd0, position}) <<< SUBPEL_BITS) + 2 * 48'(mv_eighths) + 48'sd8;
    base = origin * $signed({32'd0, scale}) - (48'sd8 <<< REF_SCALE_SHIFT);
    return START_W'(round2_signed(base, REF_SCALE_SHIFT + SUBPEL_BITS - SCALE_SUBPEL_BITS) + 48'sd32);
  endfunction

  // Step in 1/1024 sample between adjacent output samples
  function automatic logic [STEP_W-1:0] scaled_step(input logic [SCALE_W-1:0] scale);
    return STEP_W'((32'(scale) + 32'd8) >> (REF_SCALE_SHIFT - SCALE_SUBPEL_BITS));
  endfunction

endpackage
