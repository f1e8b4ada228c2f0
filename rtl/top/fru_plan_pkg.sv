// Records passed between the units of the delivery plan
package fru_plan_pkg;

  // One column of the band: rate codes (1x1, 2x2, 4x4 as 0, 1, 2) of the
  // six block rows at block columns bx - 1, bx and bx + 1, the modes, and
  // the ring base of each block row for this column
  typedef struct packed {
    logic [11:0] x;
    logic [6:0]  cell_base;   // x - 8 modulo 85
    logic [2:0]  near_right;
    logic [11:0] left;
    logic [11:0] here;
    logic [11:0] right;
    logic [5:0]  reload;
    logic [5:0]  shift;
    logic [23:0] ring_base;
  } plan_column_t;

  // What the values of a group need of its column: the rate codes of four
  // block rows from the group's first block row on that their rows can
  // fall in, and the ring bases of all six, since the slots that capture a
  // value reach further down than its rows
  typedef struct packed {
    logic [3:0]  x_low;
    logic [2:0]  near_right;
    logic [6:0]  cell_base;
    logic [7:0]  left;
    logic [7:0]  here;
    logic [7:0]  right;
    logic [23:0] ring_base;
  } plan_context_t;

  // Values owned by one origin for one column offset, and whether the
  // next two origins of its rate below it enter
  typedef struct packed {
    logic above;
    logic own;
    logic below;
    logic next;
    logic after;
  } plan_owned_t;

  // A value picked by the step stage: the slot d of its group that owns it,
  // its column offset, its row (above, at or below that slot) and that
  // row's block row counted from the group's first, and the rate of the
  // owning slot
  typedef struct packed {
    logic [1:0] d;
    logic [1:0] kind;
    logic [1:0] offset;
    logic [4:0] row;
    logic [1:0] block;
    logic [1:0] rate;
    logic       next;
    logic       after;
  } plan_pick_t;

  // What all the picks of one issue share: the group, one-hot its place
  // among the four groups of a tile row, its first slot, the number of
  // picks, the group marks and the number of priority picks
  typedef struct packed {
    logic [2:0] g;
    logic [3:0] turn;
    logic [4:0] first_slot;
    logic [4:0] tag;
    logic [2:0] count;
    logic       first;
    logic [1:0] delta;
    logic       fresh;
    logic       last;
    logic       prio_last;
    logic [2:0] prio_count;
  } plan_issue_t;

  // The slots that capture a value: cells origin, origin + s and
  // origin + 2s of rate s, the first at grid row kind, each next one a row
  // lower in its own grid, with the ring base of each cell's slots and the
  // value's ring column (0 to 2 for the offsets -1, 0 and +1)
  typedef struct packed {
    logic [4:0]  origin;
    logic [1:0]  rate;
    logic [1:0]  kind;
    logic [1:0]  more;
    logic [11:0] ring_base;
    logic [1:0]  column;
  } plan_capture_t;

  // One generated value
  typedef struct packed {
    logic [4:0]    tag;
    logic          first;
    logic [1:0]    delta;
    logic          fresh;
    logic          last;
    logic          prio_last;
    logic [2:0]    bank;
    logic [6:0]    cell_x;
    logic [1:0]    cell_y;
    logic [11:0]   tiles;
    plan_capture_t capture;
  } plan_value_t;

  // One lane of a broadcast word
  typedef struct packed {
    logic          valid;
    logic          later;
    logic [2:0]    bank;
    logic [6:0]    cell_x;
    logic [1:0]    cell_y;
    plan_capture_t capture;
  } plan_lane_t;

  typedef struct packed {
    logic [4:0]       tag;
    plan_lane_t [2:0] lane;
  } plan_word_t;

  // A group as the release control sees it, with the ring bases of its
  // first block row and the next
  typedef struct packed {
    logic       empty;
    logic       band_last;
    logic       right;
    logic [5:0] rates;
    logic [7:0] ring_base;
    logic       reload;
    logic [2:0] reload_group;
  } plan_group_t;

  // How the packer laid out a group: its words after the first, whether the
  // first holds values of the group before, and the word of its last
  // priority value
  typedef struct packed {
    logic       shared;
    logic [2:0] span;
    logic       prio;
    logic [2:0] prio_span;
  } plan_summary_t;

endpackage
