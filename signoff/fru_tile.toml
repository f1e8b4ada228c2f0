# fru_tile: the hardened logic tile, with its own bench
include = ["signoff/fru_tile.limits.toml", "signoff/fru_tile.common.toml"]
design = "designs/fru_tile.json"

[files]
synth = "build/fru_tile/synth.v"
def = "build/fru_tile/final.def"
gds = "build/fru_tile/final.gds"
