# karshi_fru: the top level, with the twelve hardened tiles as macros
include = "signoff/karshi_fru.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/karshi_fru/synth.v"
def = "build/karshi_fru/final.def"
gds = "build/karshi_fru/final.gds"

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
