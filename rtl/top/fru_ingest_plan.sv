// Delivery plan and broadcast schedule. From the geometry alone it works
// out, group by group, which neighbourhood values enter which row slots,
// queues each value with the group that first needs it, and pops up to
// three a cycle into the bus registers with the tiles' capture entries.
// It also tells the release control whether the next group can issue.
module fru_ingest_plan
  import fru_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // bands to plan, in stream order
  input  logic          band_valid,
  output logic          band_ready,
  input  settings_t     band_set,
  input  logic          band_eye,
  input  logic [7:0]    band_index,
  input  logic          flush,

  // the next group to release
  output logic          next_valid,
  output logic          next_ok,
  output logic [11:0]   next_x,
  output logic [2:0]    next_g,
  output logic          next_last,
  output logic [20:0]   next_nb,
  input  logic          release_now,

  // pops (cycle p), three lanes, distinct banks
  output logic [2:0]    pop_valid,
  output logic [8:0]    pop_bank,
  output logic [23:0]   pop_addr,

  // with the bus registers (cycle p + 3)
  output logic [35:0]   cap_en,
  output logic [179:0]  cap_addr,
  output logic [71:0]   mir_mask,
  output logic [2:0]    mir_parity
);
endmodule
