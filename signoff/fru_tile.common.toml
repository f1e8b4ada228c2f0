# fru_tile: modes, budgets, macros and bench settings, shared with the
# configurations of metal-only changes in eco/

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

# The design bench is the tile's own, because only it captures into an
# entry in the cycle of the task that reads it, which the top's schedule
# never does, so only it reaches the register file's bypass. Its workload
# run replays the inputs of tile 0 in the top-level workload run, cycle for
# cycle, from tests/cases/tile_workload, so the tile's power still comes
# from the top's sustained traffic.
[power]
workload = "test=workload"
