package dsu_pkg;

  // block size
  localparam int CORES = 4;
  localparam int TILES = 12;
  localparam int TILES_PER_HALF = 6;
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int TILE_ENTRIES = 8;

  // Engines per tile, chosen at the first synthesis to come nearest the
  // planned tile size. It is the tile's parameter default and the ID value.
  localparam int TILE_ENGINES = 4;

  // request word from a core
  localparam int REQ_BITS = 146;
  localparam int REQ_A_LSB = 0;
  localparam int REQ_B_LSB = 64;
  localparam int REQ_OP_LSB = 128;
  localparam int REQ_FMT_LSB = 130;
  localparam int REQ_RM_LSB = 132;
  localparam int REQ_TAG_LSB = 135;
  localparam int TAG_BITS = 11;

  // result word to a core: {tag, fflags, value}
  localparam int RES_BITS = 80;
  localparam int RES_VALUE_LSB = 0;
  localparam int RES_FLAGS_LSB = 64;
  localparam int RES_TAG_LSB = 69;

  // issue bus to a tile: request fields with {slot, core} in place of the tag
  localparam int ISSUE_BITS = 144;
  localparam int ISSUE_A_LSB = 0;
  localparam int ISSUE_B_LSB = 64;
  localparam int ISSUE_OP_LSB = 128;
  localparam int ISSUE_FMT_LSB = 130;
  localparam int ISSUE_RM_LSB = 132;
  localparam int ISSUE_CORE_LSB = 135;
  localparam int ISSUE_SLOT_LSB = 137;

  // return bus from a tile: {slot, core, fflags, value}
  localparam int RET_BITS = 78;
  localparam int RET_VALUE_LSB = 0;
  localparam int RET_FLAGS_LSB = 64;
  localparam int RET_CORE_LSB = 69;
  localparam int RET_SLOT_LSB = 71;

  // operation, format and rounding codes (RISC-V encodings)
  localparam logic [1:0] OP_DIV = 2'd0;
  localparam logic [1:0] OP_SQRT = 2'd1;
  localparam logic [1:0] FMT_S = 2'd0;
  localparam logic [1:0] FMT_D = 2'd1;
  localparam logic [1:0] FMT_H = 2'd2;
  localparam logic [2:0] RM_RNE = 3'd0;
  localparam logic [2:0] RM_RTZ = 3'd1;
  localparam logic [2:0] RM_RDN = 3'd2;
  localparam logic [2:0] RM_RUP = 3'd3;
  localparam logic [2:0] RM_RMM = 3'd4;

  // fflags bits
  localparam int FLAG_NX = 0;
  localparam int FLAG_UF = 1;
  localparam int FLAG_OF = 2;
  localparam int FLAG_DZ = 3;
  localparam int FLAG_NV = 4;

  // register map (byte addresses on the register port)
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_TILE_ENABLE = 8'h04;
  localparam logic [7:0] REG_ISSUE_SHARE = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [15:0] ID_CODE = 16'hD5A1;

endpackage
