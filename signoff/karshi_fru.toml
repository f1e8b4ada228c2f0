# karshi_fru: the top level, with the twelve hardened tiles as macros
include = ["signoff/karshi_fru.limits.toml", "signoff/karshi_fru.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/karshi_fru/synth.v"
def = "build/karshi_fru/final.def"
gds = "build/karshi_fru/final.gds"

# The routed tile
[[macro]]
name = "fru_tile"
lef = "build/fru_tile/abstract.lef"
gds = "build/fru_tile/final.gds"
lib = { slow = "build/fru_tile/abstract_slow.lib", typical = "build/fru_tile/abstract_typical.lib", fast = "build/fru_tile/abstract_fast.lib" }
