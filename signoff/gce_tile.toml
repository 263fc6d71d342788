include = "signoff/gce_tile.limits.toml"
design = "designs/gce_tile.json"

[files]
synth = "build/gce_tile/1_synth.v"
def = "build/gce_tile/final.def"
gds = "build/gce_tile/final.gds"
