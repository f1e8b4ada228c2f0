// APB3 slave of the settings and status registers, on pclk. Settings go
// into the programmed set, and a commit copies it into the transfer set,
// which the core takes under a four-phase request and acknowledge. The
// same handshake answers the core's reload after a core reset, and the
// status comes back from the core through synchronizers.
module fru_apb_regs
  import fru_pkg::*;
(
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,

  // to the core
  output logic              xfer_req,
  output settings_t         xfer_set,
  output logic              clear_toggle,

  // from the core, not synchronized
  input  logic              xfer_ack,
  input  logic              core_ready,
  input  logic [15:0]       commit_frame,
  input  logic [15:0]       frame_gray,
  input  logic [ERRORS-1:0] errors
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam logic [11:0] ADDR_REVISION = 12'h014;
  localparam logic [11:0] ADDR_GEOMETRY = 12'h020;
  localparam logic [11:0] ADDR_JITTER = 12'h024;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h028;
  localparam logic [11:0] ADDR_FOVEA_LEFT = 12'h030;
  localparam logic [11:0] ADDR_FOVEA_RIGHT = 12'h034;
  localparam logic [11:0] ADDR_REGION_LEFT = 12'h038;
  localparam logic [11:0] ADDR_REGION_RIGHT = 12'h03C;
  localparam logic [11:0] ADDR_BLEND = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4B465255;
  localparam logic [7:0] REVISION_MAJOR = 8'd1;
  localparam logic [7:0] REVISION_MINOR = 8'd3;

  // Fovea centres hold {row, column}, the blend table entry n in bits
  // 8n+7:8n, all other fields as in their registers.
  localparam settings_t SETTINGS_RESET = '{
    blend: {8'd16, 8'd17, 8'd18, 8'd20, 8'd21, 8'd23, 8'd26, 8'd28,
            8'd32, 8'd37, 8'd43, 8'd51, 8'd64, 8'd85, 8'd128, 8'd255},
    region_right: {8'd64, 8'd64, 8'd16, 8'd16},
    region_left: {8'd64, 8'd64, 8'd16, 8'd16},
    fovea_right: {12'd1920, 12'd1920},
    fovea_left: {12'd1920, 12'd1920},
    threshold: 12'd256,
    jitter: 4'd0,
    bands: 8'd160,
    width4: 10'd960
  };

  settings_t programmed;
  logic access;
  logic write;
  logic commit_write;
  logic clear_write;
  logic start;
  logic wait_ack_low;
  logic pending;
  logic deferred;
  logic commit_taken;
  logic acked;
  logic ack_sync;
  logic ready_sync;
  logic [ERRORS-1:0] errors_sync;
  logic [15:0] frame_gray_sync;
  logic [15:0] frame_count;
  logic [15:0] commit_frame_seen;
  logic [31:0] read_value;
  logic mapped;

  // access decode
  assign pready = rst_n;
  assign access = psel && penable && pready;
  assign write = access && pwrite;
  assign commit_write = write && paddr == ADDR_CTRL && pwdata[0];
  assign clear_write = write && paddr == ADDR_CTRL && pwdata[1];

  // programmed set
  fru_apb_reg #(
    .WIDTH(18),
    .RESET({SETTINGS_RESET.bands, SETTINGS_RESET.width4})
  ) u_geometry (
    .clk(pclk),
    .rst_n,
    .scan_en,
    .load(write && paddr == ADDR_GEOMETRY),
    .d({pwdata[23:16], pwdata[9:0]}),
    .q({programmed.bands, programmed.width4})
  );

  fru_apb_reg #(
    .WIDTH(4),
    .RESET(SETTINGS_RESET.jitter)
  ) u_jitter (
    .clk(pclk),
    .rst_n,
    .scan_en,
    .load(write && paddr == ADDR_JITTER),
    .d(pwdata[3:0]),
    .q(programmed.jitter)
  );

  fru_apb_reg #(
    .WIDTH(12),
    .RESET(SETTINGS_RESET.threshold)
  ) u_threshold (
    .clk(pclk),
    .rst_n,
    .scan_en,
    .load(write && paddr == ADDR_THRESHOLD),
    .d(pwdata[11:0]),
    .q(programmed.threshold)
  );

  fru_apb_reg #(
    .WIDTH(24),
    .RESET(SETTINGS_RESET.fovea_left)
  ) u_fovea_left (
    .clk(pclk),
    .rst_n,
    .scan_en,
    .load(write && paddr == ADDR_FOVEA_LEFT),
    .d({pwdata[27:16], pwdata[11:0]}),
    .q(programmed.fovea_left)
  );

  fru_apb_reg #(
    .WIDTH(24),
    .RESET(SETTINGS_RESET.fovea_right)
  ) u_fovea_right (
    .clk(pclk),
    .rst_n,
    .scan_en,
    .load(write && paddr == ADDR_FOVEA_RIGHT),
    .d({pwdata[27:16], pwdata[11:0]}),
    .q(programmed.fovea_right)
  );

  fru_apb_reg #(
    .WIDTH(32),
    .RESET(SETTINGS_RESET.region_left)
  ) u_region_left (
    .clk(pclk),
    .rst_n,
    .scan_en,
    .load(write && paddr == ADDR_REGION_LEFT),
    .d(pwdata),
    .q(programmed.region_left)
  );

  fru_apb_reg #(
    .WIDTH(32),
    .RESET(SETTINGS_RESET.region_right)
  ) u_region_right (
    .clk(pclk),
    .rst_n,
    .scan_en,
    .load(write && paddr == ADDR_REGION_RIGHT),
    .d(pwdata),
    .q(programmed.region_right)
  );

  for (genvar n = 0; n < 4; n++) begin : g_blend
    fru_apb_reg #(
      .WIDTH(32),
      .RESET(SETTINGS_RESET.blend[32*n+:32])
    ) u_blend (
      .clk(pclk),
      .rst_n,
      .scan_en,
      .load(write && paddr == ADDR_BLEND + 12'(4 * n)),
      .d(pwdata),
      .q(programmed.blend[32*n+:32])
    );
  end

  // status synchronizers
  fru_sync u_ack_sync (
    .clk(pclk),
    .d(xfer_ack),
    .q(ack_sync)
  );

  fru_sync u_ready_sync (
    .clk(pclk),
    .d(core_ready),
    .q(ready_sync)
  );

  fru_sync #(
    .WIDTH(ERRORS)
  ) u_errors_sync (
    .clk(pclk),
    .d(errors),
    .q(errors_sync)
  );

  fru_sync #(
    .WIDTH(16)
  ) u_frame_sync (
    .clk(pclk),
    .d(frame_gray),
    .q(frame_gray_sync)
  );

  // transfer handshake
  // wait_ack_low holds the next step until the acknowledge has fallen. A
  // request raised while an acknowledge from before an APB reset is still
  // in the synchronizer sets it too, so that one is not taken as the answer.
  // A commit written while the last acknowledge falls is taken into the
  // transfer set at once and its request deferred until then, because
  // PENDING already reads 0 there.
  assign commit_taken = commit_write && !xfer_req && !deferred;
  assign start = !xfer_req && !wait_ack_low && (commit_write || deferred || (core_rst_n && !ready_sync));
  assign acked = xfer_req && !wait_ack_low && ack_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      deferred <= 1'b0;
    end else begin
      deferred <= !start && (deferred || commit_taken);
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      xfer_req <= 1'b0;
      wait_ack_low <= 1'b0;
      pending <= 1'b0;
    end else if (start) begin
      xfer_req <= 1'b1;
      wait_ack_low <= ack_sync;
      pending <= commit_write || deferred;
    end else if (acked) begin
      xfer_req <= 1'b0;
      wait_ack_low <= 1'b1;
      pending <= 1'b0;
    end else if (!ack_sync) begin
      wait_ack_low <= 1'b0;
    end
  end

  fru_apb_reg #(
    .WIDTH($bits(settings_t)),
    .RESET(SETTINGS_RESET)
  ) u_transfer (
    .clk(pclk),
    .rst_n,
    .scan_en,
    .load(commit_taken),
    .d(programmed),
    .q(xfer_set)
  );

  // The core holds commit_frame from its acknowledge until the request
  // falls, so it is taken here without a synchronizer.
  logic commit_frame_clk;

  fru_clock_gate u_commit_frame_gate (
    .clk(pclk),
    .en((acked && pending) || !rst_n),
    .test_en(scan_en),
    .gclk(commit_frame_clk)
  );

  always_ff @(posedge commit_frame_clk) begin
    if (!rst_n) begin
      commit_frame_seen <= '0;
    end else begin
      commit_frame_seen <= commit_frame;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      clear_toggle <= 1'b0;
    end else if (clear_write) begin
      clear_toggle <= !clear_toggle;
    end
  end

  // frame count from Gray
  for (genvar i = 0; i < 16; i++) begin : g_frame_count
    assign frame_count[i] = ^frame_gray_sync[15:i];
  end

  // metal revision
  logic [3:0] metal_revision;

  fru_metal_revision #(
    .BITS(4)
  ) u_metal (
    .value(metal_revision)
  );

  // read mux
  // A core reset clears several bits of the Gray count in one edge, and the
  // per-bit synchronizers can pass any mix of them, so FRAME_COUNT reads 0
  // like STATUS while the pclk copy of the core reset is asserted.
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (paddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = '0;
      ADDR_STATUS: read_value = core_rst_n ? {commit_frame_seen, 14'd0, ready_sync, xfer_req || deferred} : '0;
      ADDR_ERRORS: read_value = 32'(errors_sync);
      ADDR_FRAME_COUNT: read_value = core_rst_n ? 32'(frame_count) : '0;
      ADDR_REVISION: read_value = {REVISION_MAJOR, REVISION_MINOR, 12'd0, metal_revision};
      ADDR_GEOMETRY: read_value = {8'd0, programmed.bands, 6'd0, programmed.width4};
      ADDR_JITTER: read_value = 32'(programmed.jitter);
      ADDR_THRESHOLD: read_value = 32'(programmed.threshold);
      ADDR_FOVEA_LEFT: read_value = {4'd0, programmed.fovea_left[23:12], 4'd0, programmed.fovea_left[11:0]};
      ADDR_FOVEA_RIGHT: read_value = {4'd0, programmed.fovea_right[23:12], 4'd0, programmed.fovea_right[11:0]};
      ADDR_REGION_LEFT: read_value = programmed.region_left;
      ADDR_REGION_RIGHT: read_value = programmed.region_right;
      ADDR_BLEND: read_value = programmed.blend[31:0];
      ADDR_BLEND + 12'h004: read_value = programmed.blend[63:32];
      ADDR_BLEND + 12'h008: read_value = programmed.blend[95:64];
      ADDR_BLEND + 12'h00C: read_value = programmed.blend[127:96];
      default: mapped = 1'b0;
    endcase
  end

  assign prdata = psel ? read_value : '0;
  assign pslverr = psel && penable && !mapped;

  // Assertions judge nothing until the reset has been seen asserted,
  // because a random start state can begin with the reset released.
  // Only a reset known to be low sets the flag, because the synchronized
  // reset is itself unknown for the first edges of a four-state run.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  // Judging starts one edge after the reset was seen, because a random
  // start can release the synchronized reset for one cycle on the very edge
  // that sets the flag, and simulators differ on which value disable iff
  // then reads.
  logic judging;

  initial begin
    judging = 1'b0;
  end

  always @(posedge pclk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    judging <= reset_seen && rst_n === 1'b1;
  end

  // assertions
  a_transfer_held: assert property (@(posedge pclk) disable iff (!judging || rst_n !== 1'b1)
    xfer_req && $past(xfer_req) |-> $stable(xfer_set));

  a_pending_with_request: assert property (@(posedge pclk) disable iff (!judging || rst_n !== 1'b1)
    pending |-> xfer_req);

endmodule
