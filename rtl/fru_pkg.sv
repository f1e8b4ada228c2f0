package fru_pkg;

  localparam int TILES = 12;
  localparam int SLOTS = 24;

  // Cycle, counted from the acceptance of the releasing beat, in which
  // each step sees a group (doc/specification.rst, Pipeline)
  localparam int GROUP_CYCLE = 2;
  localparam int MOTION_CYCLE = 7;
  localparam int HIST_READ_CYCLE = 9;
  localparam int HIST_DATA_CYCLE = 11;
  localparam int TASK_CYCLE = 12;
  localparam int RESULT_CYCLE = 21;
  localparam int EAST_CYCLE = 24;

  // Settings, as programmed over APB and committed to the core
  typedef struct packed {
    logic [127:0] blend;
    logic [31:0]  region_right;
    logic [31:0]  region_left;
    logic [23:0]  fovea_right;
    logic [23:0]  fovea_left;
    logic [11:0]  threshold;
    logic [3:0]   jitter;
    logic [7:0]   bands;
    logic [9:0]   width4;
  } settings_t;

  // A released group, as the ingest hands it to the pixel path
  typedef struct packed {
    logic        frame_first;
    logic        band_last;
    logic        eye;
    logic [7:0]  band;
    logic [11:0] x;
    logic [2:0]  g;
    logic [9:0]  width4;
    logic [7:0]  bands;
    logic [26:0] nb;
  } group_t;

  // Sticky error bits, as in the ERRORS register
  localparam int ERR_SMP_WINDOW = 0;
  localparam int ERR_SMP_ORDER = 1;
  localparam int ERR_SMP_JITTER = 2;
  localparam int ERR_SMP_MARK = 3;
  localparam int ERR_HPF_MARK = 4;
  localparam int ERR_HPF_GAP = 5;
  localparam int ERR_SMP_OVERFLOW = 6;
  localparam int ERRORS = 7;

endpackage
