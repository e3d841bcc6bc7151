// Chiffon-VTF shared sizes and field positions
package vtf_pkg;

  // Sizing: sample pipes in each lane (accepted range 1 to 2)
  parameter int PIPES_PER_LANE = 2;

  parameter int LANES = 4;
  parameter int SLOTS = 8;
  parameter int BANKS = 8;

  // Scan chains at each level
  parameter int LANE_SCAN_CHAINS = 8;
  parameter int DEDUPE_SCAN_CHAINS = 10;
  parameter int TOP_CORE_SCAN_CHAINS = 3;
  parameter int TOP_REG_SCAN_CHAINS = 1;
  parameter int TOP_OWN_SCAN_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_REG_SCAN_CHAINS;
  parameter int SCAN_CHAINS = TOP_OWN_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS + DEDUPE_SCAN_CHAINS;

  // Sample slot
  parameter int SLOT_BITS = 32;
  parameter int SLOT_X_LSB = 0;
  parameter int SLOT_Y_LSB = 5;
  parameter int SLOT_PRIM_LSB = 10;
  parameter int SLOT_VALID_BIT = 31;

  // Setup record
  parameter int FP_BITS = 24;
  parameter int FP_MANT_BITS = 16;
  parameter int FP_EXP_BITS = 7;
  parameter int FP_EXP_BIAS = 63;
  parameter int REC_BITS = 256;
  parameter int DESC_LSB = 216;
  parameter int SPARE_LSB = 248;
  parameter int PRIMS_PER_TILE = 64;

  // Texture descriptor, relative to DESC_LSB
  parameter int DESC_TEX_LSB = 0;
  parameter int DESC_LOG2W_LSB = 16;
  parameter int DESC_LOG2H_LSB = 20;
  parameter int DESC_LAST_LEVEL_LSB = 24;
  parameter int DESC_CLAMP_U_BIT = 28;
  parameter int DESC_CLAMP_V_BIT = 29;

  // Page key
  parameter int KEY_BITS = 44;
  parameter int TEX_BITS = 16;
  parameter int MIP_BITS = 4;
  parameter int PAGE_BITS = 12;
  parameter int PAGE_LOG2_TEXELS = 7;

  // LOD in 1/16 of a level
  parameter int LOD_FRAC_BITS = 4;

  // Lane to dedupe link
  parameter int LANE_KEYS = 2;
  parameter int REJECT_COUNT_BITS = 16;

  // Dedupe banks and list
  parameter int BANK_ROWS = 256;
  parameter int EPOCH_BITS = 19;
  parameter int ENTRY_BITS = 64;
  parameter int VICTIM_ENTRIES = 4;
  parameter int LIST_ENTRIES = 128;
  parameter int APPEND_QUEUE_DEPTH = 64;
  parameter int LOOKUPS_IN_FLIGHT = 48;
  parameter int CLEAR_CYCLES = 256;

  // Tile counters
  parameter int TILE_COUNT_BITS = 32;
  parameter int COUNT_BITS = 16;

  // AXI4 write master
  parameter int AXI_ADDR_BITS = 40;
  parameter int AXI_DATA_BITS = 128;
  parameter int AXI_MAX_BURST = 16;
  parameter int AXI_MAX_OUTSTANDING = 8;

  // AXI4-Lite register slave
  parameter int REG_ADDR_BITS = 12;
  parameter int REG_DATA_BITS = 32;

  // Reset lengths in cycles of their own clock
  parameter int CORE_RESET_MIN_CYCLES = 16;
  parameter int REG_RESET_MIN_CYCLES = 4;

endpackage
