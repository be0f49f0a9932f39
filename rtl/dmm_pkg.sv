// Gorgonea-DMM shared sizes and field positions
package dmm_pkg;

  // Sizing
  parameter int LANES_PER_TILE = 1;
  parameter int TILES = 8;
  parameter int RAYS = 256;
  parameter int TAGS = 64;
  parameter int SLOTS = 16;
  parameter int BATCH_SPACING = 64;

  // Top port widths
  parameter int REQ_W = 640;
  parameter int RAY_W = 384;
  parameter int RD_W = 48;
  parameter int RET_W = 264;
  parameter int HIT_W = 128;
  parameter int CFG_ADDR_W = 12;
  parameter int CFG_DATA_W = 32;
  parameter int SCAN_CHAINS = 11;

  // Request fields
  parameter int REQ_BASE_ID = 0;      // 32
  parameter int REQ_LEVEL = 32;       // 2
  parameter int REQ_COUNT_M1 = 34;    // 4
  parameter int REQ_FLUSH = 38;       // 1
  parameter int REQ_RAY_ID = 39;      // 16 x 8
  parameter int REQ_LAST = 167;       // 16
  parameter int REQ_VERTEX = 183;     // 9 x 16, vertex k axis a at (3k+a)*16
  parameter int REQ_DIRECTION = 327;  // 9 x 16
  parameter int REQ_SCALE = 471;      // 16
  parameter int REQ_BIAS = 487;       // 16
  parameter int REQ_OFFSET = 503;     // 3 x 32, FP32
  parameter int REQ_EXPONENT = 599;   // 8, signed
  parameter int REQ_BLOCK = 607;      // 33

  // Ray fields
  parameter int RAY_ID = 0;           // 8
  parameter int RAY_ORIGIN = 8;       // 3 x 32
  parameter int RAY_DIRECTION = 104;  // 3 x 32
  parameter int RAY_TMIN = 200;       // 32
  parameter int RAY_TMAX = 232;       // 32
  parameter int RAY_KX = 264;         // 2
  parameter int RAY_KY = 266;         // 2
  parameter int RAY_KZ = 268;         // 2
  parameter int RAY_SX = 270;         // 32
  parameter int RAY_SY = 302;         // 32
  parameter int RAY_SZ = 334;         // 32

  // North read and return fields
  parameter int RD_TAG = 0;           // 6
  parameter int RD_ADDR = 6;          // 42
  parameter int RET_DATA = 0;         // 256
  parameter int RET_TAG = 256;        // 6
  parameter int RET_BEAT = 262;       // 1
  parameter int BEAT0_VALUES = 23;
  parameter int BLOCK_VALUES = 45;

  // Hit record, on the east port, in the commit and on the tile's hit-return port
  parameter int HIT_RAY_ID = 0;       // 8
  parameter int HIT_FLAG = 8;         // 1
  parameter int HIT_T = 9;            // 32
  parameter int HIT_BASE_ID = 41;     // 32
  parameter int HIT_INDEX = 73;       // 6
  parameter int HIT_U = 79;           // 24
  parameter int HIT_V = 103;          // 24
  parameter logic [31:0] FP32_INF = 32'h7f80_0000;

  // Stream word, feeder to tiles
  parameter int ST_VALID = 0;
  parameter int ST_FIRST = 1;
  parameter int ST_LAST = 2;
  parameter int ST_INDEX = 3;         // 6
  parameter int ST_BASE_ID = 9;       // 32
  parameter int ST_VERTEX = 41;       // 9 x 16, vertex k axis a at (3k+a)*16
  parameter int STREAM_W = 185;

  // Lane ray, loader to tiles
  parameter int LD_RAY_ID = 0;        // 8
  parameter int LD_KX = 8;            // 2
  parameter int LD_KY = 10;           // 2
  parameter int LD_KZ = 12;           // 2
  parameter int LD_SX = 14;           // 18, Q1.16
  parameter int LD_SY = 32;           // 18, Q1.16
  parameter int LD_CX = 50;           // 21, Q17.3
  parameter int LD_CY = 71;           // 21, Q17.3
  parameter int LD_OZ = 92;           // 29, Q24.4
  parameter int LD_LZ = 121;          // 32, FP32
  parameter int LD_TMIN = 153;        // 32
  parameter int LD_TMAX = 185;        // 32
  parameter int LOAD_W = 217;

  // Lane arithmetic widths
  parameter int SHEAR_W = 22;         // sheared coordinate, units of 1/8
  parameter int EDGE_W = 44;          // U, V, W
  parameter int DET_W = 46;
  parameter int DEPTH_Z_W = 30;       // translated z, units of 1/16
  parameter int NUM_W = 77;

  // Register map (byte addresses on the west port)
  parameter logic [11:0] REG_ID = 12'h000;
  parameter logic [11:0] REG_CFG_STATUS = 12'h004;
  parameter logic [11:0] REG_CONTROL = 12'h010;
  parameter logic [11:0] REG_BASE_LO = 12'h014;
  parameter logic [11:0] REG_BASE_HI = 12'h018;
  parameter logic [11:0] REG_STATUS = 12'h020;
  parameter logic [11:0] REG_ERROR = 12'h030;
  parameter logic [11:0] REG_ERROR_INFO = 12'h034;
  parameter logic [11:0] REG_RAYS_IN = 12'h040;
  parameter logic [11:0] REG_REQUESTS_IN = 12'h044;
  parameter logic [11:0] REG_HITS_OUT = 12'h048;
  parameter logic [11:0] REG_RETURNS_DROPPED = 12'h04c;
  parameter logic [31:0] BLOCK_ID = 32'h444d_4d01;

  // Error bits
  parameter int ERR_DUPLICATE_RAY = 0;
  parameter int ERR_UNEXPECTED_BEAT = 1;
  parameter int ERR_RAY_IN_USE = 2;
  parameter int ERR_RAY_FINISHED = 3;

endpackage
