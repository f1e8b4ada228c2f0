# fru_tile: the hardened logic tile, tested where it stands in the top
include = "signoff/fru_tile.limits.toml"
design = "designs/fru_tile.json"

[files]
synth = "build/fru_tile/synth/fru_tile.v"
def = "build/fru_tile/final/fru_tile.def"
gds = "build/fru_tile/final/fru_tile.gds"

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
