// Sample ingest: the west sample port, the neighbourhood buffer, the
// delivery plan and broadcast into the tiles' register files, the motion
// mirror and the release control. It decides s_smp_tready one cycle
// ahead from the next group's needs, hands each released group to the
// pixel path in cycle 2 and its own motion in cycle 6.
module fru_ingest
  import fru_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              s_smp_tvalid,
  output logic              s_smp_tready,
  input  logic [191:0]      s_smp_tdata,
  input  logic [65:0]       s_smp_tuser,

  // settings
  input  logic              core_ready,
  input  logic              set_load,
  input  settings_t         set_now,
  input  logic              next_pending,
  input  settings_t         set_next,
  output logic              next_taken,
  output logic              frame_started,
  output logic [9:0]        act_width4,
  output logic [7:0]        act_bands,

  // readiness of the pixel path
  output logic [11:0]       next_x,
  output logic              next_eye,
  input  logic              hist_ok,
  input  logic [5:0]        pix_free,
  input  logic [5:0]        hwb_free,

  // released groups (cycle 2) and their own motion (cycle 6)
  output logic              grp_valid,
  output group_t            grp,
  output logic              mot_valid,
  output logic [71:0]       mot,

  // broadcast; tile t: cap_en[3t+2:3t], cap_addr[15t+14:15t]
  output logic [191:0]      bcast_data,
  output logic [35:0]       cap_en,
  output logic [179:0]      cap_addr,

  output logic              smp_dropping,
  output logic [ERRORS-1:0] err_event
);
endmodule
