# karshi_fru: the top level, with the twelve hardened tiles as macros
include = "signoff/karshi_fru.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/karshi_fru/synth.v"
def = "build/karshi_fru/final.def"
gds = "build/karshi_fru/final.gds"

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

[[macro]]
name = "fru_tile"
lef = "build/fru_tile/abstract.lef"
gds = "build/fru_tile/final.gds"
lib = { slow = "build/fru_tile/abstract_slow.lib", typical = "build/fru_tile/abstract_typical.lib", fast = "build/fru_tile/abstract_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
