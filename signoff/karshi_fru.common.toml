# karshi_fru: modes, budgets, SRAM views, inserted scan, allowances and
# crossings, shared with the configurations of metal-only changes in eco/

# Budgets for the other mode of each port. The specification gives the
# stream and APB budgets in func and the scan budgets in shift only, yet
# every port must be constrained in every mode. In shift the stream and APB
# ports keep their func budgets; in func the scan ports carry no data
# (scan_en is 0) and take the core clock's stream budget.
[[timing.port]]
name = ["s_smp_*", "m_hwb_*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "s_hpf_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "m_pix_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[mode]]
name = "func"
sdc = ["constraints/karshi_fru.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/karshi_fru.sdc"]

# SRAM views: the kit's LEF and Liberty, our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, "g_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and the chains pass through the tiles' scan pins, which the RTL ties to 0"

# Stream bits that the interface leaves unused
[[allow]]
what = "unread_input"
names = [
  "s_hpf_tdata[40]", "s_hpf_tdata[41]", "s_hpf_tdata[42]",
  "s_hpf_tdata[43]", "s_hpf_tdata[44]", "s_hpf_tdata[45]",
  "s_hpf_tdata[46]", "s_hpf_tdata[47]", "s_hpf_tdata[48]",
  "s_hpf_tdata[49]", "s_hpf_tdata[50]", "s_hpf_tdata[51]",
  "s_hpf_tdata[52]", "s_hpf_tdata[53]", "s_hpf_tdata[54]",
  "s_hpf_tdata[55]", "s_hpf_tdata[56]", "s_hpf_tdata[57]",
  "s_hpf_tdata[58]", "s_hpf_tdata[59]", "s_hpf_tdata[60]",
  "s_hpf_tdata[61]", "s_hpf_tdata[62]", "s_hpf_tdata[63]",
  "s_hpf_tdata[104]", "s_hpf_tdata[105]", "s_hpf_tdata[106]",
  "s_hpf_tdata[107]", "s_hpf_tdata[108]", "s_hpf_tdata[109]",
  "s_hpf_tdata[110]", "s_hpf_tdata[111]", "s_hpf_tdata[112]",
  "s_hpf_tdata[113]", "s_hpf_tdata[114]", "s_hpf_tdata[115]",
  "s_hpf_tdata[116]", "s_hpf_tdata[117]", "s_hpf_tdata[118]",
  "s_hpf_tdata[119]", "s_hpf_tdata[120]", "s_hpf_tdata[121]",
  "s_hpf_tdata[122]", "s_hpf_tdata[123]", "s_hpf_tdata[124]",
  "s_hpf_tdata[125]", "s_hpf_tdata[126]", "s_hpf_tdata[127]",
  "s_hpf_tdata[168]", "s_hpf_tdata[169]", "s_hpf_tdata[170]",
  "s_hpf_tdata[171]", "s_hpf_tdata[172]", "s_hpf_tdata[173]",
  "s_hpf_tdata[174]", "s_hpf_tdata[175]", "s_hpf_tdata[176]",
  "s_hpf_tdata[177]", "s_hpf_tdata[178]", "s_hpf_tdata[179]",
  "s_hpf_tdata[180]", "s_hpf_tdata[181]", "s_hpf_tdata[182]",
  "s_hpf_tdata[183]", "s_hpf_tdata[184]", "s_hpf_tdata[185]",
  "s_hpf_tdata[186]", "s_hpf_tdata[187]", "s_hpf_tdata[188]",
  "s_hpf_tdata[189]", "s_hpf_tdata[190]", "s_hpf_tdata[191]",
  "s_hpf_tdata[232]", "s_hpf_tdata[233]", "s_hpf_tdata[234]",
  "s_hpf_tdata[235]", "s_hpf_tdata[236]", "s_hpf_tdata[237]",
  "s_hpf_tdata[238]", "s_hpf_tdata[239]", "s_hpf_tdata[240]",
  "s_hpf_tdata[241]", "s_hpf_tdata[242]", "s_hpf_tdata[243]",
  "s_hpf_tdata[244]", "s_hpf_tdata[245]", "s_hpf_tdata[246]",
  "s_hpf_tdata[247]", "s_hpf_tdata[248]", "s_hpf_tdata[249]",
  "s_hpf_tdata[250]", "s_hpf_tdata[251]", "s_hpf_tdata[252]",
  "s_hpf_tdata[253]", "s_hpf_tdata[254]", "s_hpf_tdata[255]"
]
reason = "bits 63:40 of each history prefetch lane are ignored, as the interface states"

[[allow]]
what = "constant_output"
names = [
  "m_pix_tdata[120]", "m_pix_tdata[121]", "m_pix_tdata[122]",
  "m_pix_tdata[123]", "m_pix_tdata[124]", "m_pix_tdata[125]",
  "m_pix_tdata[126]", "m_pix_tdata[127]", "m_hwb_tdata[120]",
  "m_hwb_tdata[121]", "m_hwb_tdata[122]", "m_hwb_tdata[123]",
  "m_hwb_tdata[124]", "m_hwb_tdata[125]", "m_hwb_tdata[126]",
  "m_hwb_tdata[127]"
]
reason = "bits 127:120 of the pixel and write-back beats are zero, as the interface states"

# Clock and reset crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_toggle", "u_regs.xfer_req", "u_settings.core_ready", "u_settings.errors", "u_settings.frame_gray", "u_settings.xfer_ack"]
reason = "settings handshake request and acknowledge, the error-clear toggle, the core's ready level, its sticky error bits and the Gray-coded frame count, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset_apb.meta"]
reason = "rst_n is asserted asynchronously and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.meta", "u_apb_reset_core.meta"]
reason = "presetn is asserted asynchronously and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_transfer.q"]
to = ["u_settings.held"]
reason = "the transfer register holds the committed set from the request until the acknowledge, and the core captures it through a clock gate enabled from its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_settings.commit_frame"]
to = ["u_regs.commit_frame_seen"]
reason = "the core holds commit_frame from its acknowledge until the request falls, and the APB side loads it only on the synchronized acknowledge"
