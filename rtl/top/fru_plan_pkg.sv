// Records passed between the units of the delivery plan
package fru_plan_pkg;

  // One neighbourhood value from the generator
  typedef struct packed {
    logic [4:0]  count;
    logic        slow;
    logic        marker;
    logic        last;
    logic        first;
    logic [4:0]  tag;
    logic [2:0]  reload_group;
    logic        reload;
    logic [11:0] tiles;
    logic        prio;
    logic        centre;
    logic [1:0]  ring;
    logic [2:0]  member;
    logic [1:0]  code;
    logic [4:0]  row;
    logic [7:0]  addr;
    logic [2:0]  bank;
  } plan_value_t;

  // One lane of a broadcast word
  typedef struct packed {
    logic        valid;
    logic [4:0]  tag;
    logic        centre;
    logic [1:0]  ring;
    logic [2:0]  member;
    logic [1:0]  code;
    logic [4:0]  row;
    logic [7:0]  addr;
    logic [2:0]  bank;
  } plan_lane_t;

  // What the release control needs of a packed group
  typedef struct packed {
    logic        empty;
    logic        shared;
    logic [2:0]  span;
    logic        prio;
    logic        prio_span;
    logic        reload;
    logic [2:0]  reload_group;
    logic [5:0]  last_word;
  } plan_summary_t;

endpackage
