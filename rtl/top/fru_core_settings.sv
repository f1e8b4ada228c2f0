// Core side of the settings. The transfer set is captured under the APB
// side's request and kept only if the request is still high four cycles
// later, then loaded at once after a core reset or held for the ingest's
// next frame start. The unit also counts frames, keeps the sticky errors
// and switches the tiles' threshold and blend table when the first group
// of a committed frame reaches them.
module fru_core_settings
  import fru_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              apb_rst_n,
  input  logic              scan_en,

  // from the APB side, not synchronized
  input  logic              xfer_req,
  input  settings_t         xfer_set,
  input  logic              clear_toggle,

  // to the APB side
  output logic              xfer_ack,
  output logic              core_ready,
  output logic [15:0]       commit_frame,
  output logic [15:0]       frame_gray,
  output logic [ERRORS-1:0] errors,

  // to and from the ingest
  output logic              set_load,
  output settings_t         set_now,
  output logic              next_pending,
  output settings_t         set_next,
  input  logic              next_taken,
  input  logic              frame_started,
  input  logic              grp_valid,
  input  logic              grp_frame_first,
  input  logic [ERRORS-1:0] err_event,

  // to the tiles
  output logic [11:0]       cfg_threshold,
  output logic [127:0]      cfg_blend
);

  // A group seen in GROUP_CYCLE reaches the tile inputs in TASK_CYCLE
  localparam int SWITCH_DELAY = TASK_CYCLE - 1 - GROUP_CYCLE;

  logic req_sync;
  logic clear_sync;
  logic clear_seen;
  logic clear;
  logic idle;
  logic capture;
  logic capturing;
  logic [1:0] check_count;
  logic accept;
  logic reload;
  logic take;
  logic applied;
  logic ack_due;
  logic cfg_due;
  logic cfg_switch;
  logic [SWITCH_DELAY-1:0] first_delay;
  logic [15:0] frame_count;
  logic [15:0] frame_next;
  logic capture_clk;
  logic check_clk;
  logic commit_frame_clk;
  logic frame_clk;
  logic cfg_clk;
  settings_t held;

  // synchronizers
  fru_sync u_req_sync (
    .clk,
    .d(xfer_req),
    .q(req_sync)
  );

  fru_sync u_clear_sync (
    .clk,
    .d(clear_toggle),
    .q(clear_sync)
  );

  // capture and check
  assign idle = !capturing && !next_pending && !ack_due && !xfer_ack && !cfg_due;
  assign capture = rst_n && req_sync && idle;
  assign accept = rst_n && capturing && check_count == 2'd3 && req_sync;
  assign reload = accept && !core_ready;
  assign take = accept && core_ready;
  assign applied = next_taken && next_pending;

  fru_clock_gate u_check_gate (
    .clk,
    .en(capture || capturing || !rst_n),
    .test_en(scan_en),
    .gclk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      check_count <= 2'd0;
    end else if (capture) begin
      capturing <= 1'b1;
      check_count <= 2'd0;
    end else begin
      capturing <= check_count != 2'd3;
      check_count <= check_count + 2'd1;
    end
  end

  fru_clock_gate u_capture_gate (
    .clk,
    .en(capture),
    .test_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held <= xfer_set;
  end

  // One register serves both, because a reload and a commit waiting for
  // its frame never overlap.
  assign set_now = held;
  assign set_next = held;

  // reload and commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      set_load <= 1'b0;
      next_pending <= 1'b0;
      ack_due <= 1'b0;
    end else begin
      core_ready <= core_ready || reload;
      set_load <= reload;
      next_pending <= take || (next_pending && !next_taken);
      ack_due <= req_sync && (take || (ack_due && !applied));
    end
  end

  // The acknowledge falls only with the request and survives a core reset,
  // so the APB side always sees a commit that was applied just before one.
  // A request that falls first (an APB reset) clears ack_due, and the taken
  // commit still goes in at its frame start.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      xfer_ack <= 1'b0;
    end else if (reload || (rst_n && ack_due && applied)) begin
      xfer_ack <= 1'b1;
    end
  end

  fru_clock_gate u_commit_frame_gate (
    .clk,
    .en(reload || applied),
    .test_en(scan_en),
    .gclk(commit_frame_clk)
  );

  always_ff @(posedge commit_frame_clk) begin
    if (reload) begin
      commit_frame <= '0;
    end else begin
      commit_frame <= frame_next;
    end
  end

  // frame count
  assign frame_next = frame_count + 16'(frame_started);

  fru_clock_gate u_frame_gate (
    .clk,
    .en(frame_started || !rst_n),
    .test_en(scan_en),
    .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_next;
    end
  end

  // The Gray copy trails the count by a cycle, which keeps the adder off
  // its path.
  always_ff @(posedge clk) begin
    frame_gray <= frame_count ^ (frame_count >> 1);
  end

  // sticky errors
  // An APB reset returns the clear toggle to 0, so changes seen during that
  // reset are ignored.
  assign clear = apb_rst_n && clear_sync != clear_seen;

  always_ff @(posedge clk) begin
    clear_seen <= clear_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (clear) begin
      errors <= err_event;
    end else begin
      errors <= errors | err_event;
    end
  end

  // tile settings switch
  assign cfg_switch = first_delay[SWITCH_DELAY-1] && cfg_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_delay <= '0;
      cfg_due <= 1'b0;
    end else begin
      first_delay <= {first_delay[SWITCH_DELAY-2:0], grp_valid && grp_frame_first};
      cfg_due <= applied || (cfg_due && !cfg_switch);
    end
  end

  fru_clock_gate u_cfg_gate (
    .clk,
    .en(reload || cfg_switch),
    .test_en(scan_en),
    .gclk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_threshold <= held.threshold;
    cfg_blend <= held.blend;
  end

  // Assertions judge nothing until the reset has been seen asserted,
  // because a random start state can begin with the reset released.
  // Only a reset known to be low sets the flag, because the synchronized
  // reset is itself unknown for the first edges of a four-state run.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // assertions
  a_taken_at_frame_start: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    next_taken |-> frame_started && next_pending);

  a_one_set_in_flight: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(cfg_due && next_pending));

endmodule
