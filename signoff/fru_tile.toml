# fru_tile: the hardened logic tile, with its own bench
include = "signoff/fru_tile.limits.toml"
design = "designs/fru_tile.json"

[files]
synth = "build/fru_tile/synth.v"
def = "build/fru_tile/final.def"
gds = "build/fru_tile/final.gds"

# Port budgets of the tile, derived from the top's pipeline in
# doc/floorplan.rst: inputs come from top registers across the die, outputs
# go to the top's wire-stage register
[[timing.port]]
name = "*"
input_ns = [0.02, 0.300]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/fru_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fru_tile.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# The broadcast words carry the motion of each cell in bits 36 to 59, which
# the top's mirror keeps and the tile never reads
[[allow]]
what = "unread_input"
names = [
  "bcast_data[36]", "bcast_data[37]", "bcast_data[38]", "bcast_data[39]",
  "bcast_data[40]", "bcast_data[41]", "bcast_data[42]", "bcast_data[43]",
  "bcast_data[44]", "bcast_data[45]", "bcast_data[46]", "bcast_data[47]",
  "bcast_data[48]", "bcast_data[49]", "bcast_data[50]", "bcast_data[51]",
  "bcast_data[52]", "bcast_data[53]", "bcast_data[54]", "bcast_data[55]",
  "bcast_data[56]", "bcast_data[57]", "bcast_data[58]", "bcast_data[59]",
  "bcast_data[100]", "bcast_data[101]", "bcast_data[102]",
  "bcast_data[103]", "bcast_data[104]", "bcast_data[105]",
  "bcast_data[106]", "bcast_data[107]", "bcast_data[108]",
  "bcast_data[109]", "bcast_data[110]", "bcast_data[111]",
  "bcast_data[112]", "bcast_data[113]", "bcast_data[114]",
  "bcast_data[115]", "bcast_data[116]", "bcast_data[117]",
  "bcast_data[118]", "bcast_data[119]", "bcast_data[120]",
  "bcast_data[121]", "bcast_data[122]", "bcast_data[123]",
  "bcast_data[164]", "bcast_data[165]", "bcast_data[166]",
  "bcast_data[167]", "bcast_data[168]", "bcast_data[169]",
  "bcast_data[170]", "bcast_data[171]", "bcast_data[172]",
  "bcast_data[173]", "bcast_data[174]", "bcast_data[175]",
  "bcast_data[176]", "bcast_data[177]", "bcast_data[178]",
  "bcast_data[179]", "bcast_data[180]", "bcast_data[181]",
  "bcast_data[182]", "bcast_data[183]", "bcast_data[184]",
  "bcast_data[185]", "bcast_data[186]", "bcast_data[187]"
]
reason = "motion bits of each broadcast word are used only by the top's motion mirror"

# The design bench is the tile's own, because only it captures into an
# entry in the cycle of the task that reads it, which the top's schedule
# never does, so only it reaches the register file's bypass. Its workload
# run replays the inputs of tile 0 in the top-level workload run, cycle for
# cycle, from tests/cases/tile_workload, so the tile's power still comes
# from the top's sustained traffic.
[power]
workload = "test=workload"
