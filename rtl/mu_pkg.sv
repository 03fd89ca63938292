package mu_pkg;

  localparam int DEBT_BITS = 24;
  localparam int COUNT_BITS = 9;
  localparam int KEY_BITS = 24;

  // station word, one per station in the banks
  typedef struct packed {
    logic share_due;
    logic [3:0] reserved;
    logic enable;
    logic [2:0] ru_class;
    logic sound_set;
    logic sound_valid;
    logic [5:0] sound_index;
    logic [2:0] nss_m1;
    logic [3:0] mcs;
    logic [3:0][COUNT_BITS-1:0] ul_queue;
    logic [3:0][COUNT_BITS-1:0] dl_queue;
    logic signed [DEBT_BITS-1:0] debt;
    logic [7:0] weight;
  } station_t;

  // candidate list entry
  typedef struct packed {
    logic [12:0] reserved;
    logic [2:0] ru_class;
    logic [2:0] nss_m1;
    logic [3:0] mcs;
    logic sound_valid;
    logic sound_set;
    logic [5:0] sound_index;
    logic [8:0] station;
    logic [KEY_BITS-1:0] key;
  } entry_t;

  // round request
  typedef struct packed {
    logic [5:0] tag;
    logic mode;
    logic direction;
  } request_t;

  typedef struct packed {
    logic status;
    logic [5:0] tag;
    logic [8:0] station;
    logic [3:0] mcs;
    logic [2:0] nss_m1;
    logic [2:0] ru_class;
    logic [4:0] ru_subchannel;
    logic [3:0] ru_offset;
    logic direction;
    logic mode;
    logic [2:0] reserved;
    logic [23:0] budget;
  } user_desc_t;

  typedef struct packed {
    logic status;
    logic [5:0] tag;
    logic direction;
    logic mode;
    logic [1:0] end_reason;
    logic [5:0] users;
    logic [7:0] ru_use;
    logic [5:0] walked;
    logic [32:0] reserved;
  } status_desc_t;

  localparam logic [1:0] END_WALKED = 2'd0;
  localparam logic [1:0] END_FULL = 2'd1;
  localparam logic [1:0] END_EMPTY = 2'd2;

  localparam logic [1:0] STA_CMD_READ = 2'd1;
  localparam logic [1:0] STA_CMD_WRITE = 2'd2;
  localparam logic [1:0] STA_CMD_WRITE_HOST = 2'd3;

  // queue update and airtime report fields
  localparam int UPD_STATION_LSB = 0;
  localparam int UPD_DIRECTION_BIT = 9;
  localparam int UPD_AC_LSB = 10;
  localparam int UPD_BYTES_LSB = 16;
  localparam int AIR_STATION_LSB = 0;
  localparam int AIR_TIME_LSB = 16;
  localparam int AIR_TIME_BITS = 20;

  // register map, word addresses (byte address / 4)
  localparam logic [9:0] REG_CTRL = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_PACK_CFG = 10'h002;
  localparam logic [9:0] REG_DURATION_DL = 10'h003;
  localparam logic [9:0] REG_DURATION_UL = 10'h004;
  localparam logic [9:0] REG_STA_NUM = 10'h005;
  localparam logic [9:0] REG_STA_DATA0 = 10'h006;
  localparam logic [9:0] REG_STA_CMD = 10'h00A;
  localparam logic [9:0] REG_SCAN_COUNT = 10'h00C;
  localparam logic [9:0] REG_ROUND_COUNT = 10'h00D;
  localparam logic [9:0] REG_SHARE = 10'h00E;
  localparam logic [7:0] THRESHOLD_RESET = 8'h40;

endpackage
