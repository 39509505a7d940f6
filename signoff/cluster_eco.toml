include = ["signoff/cluster.limits.toml", "signoff/cluster_top.toml"]
design = "designs/cluster_eco.json"
patience = 3

# Release 1.2: the patched RTL's synthesis, and the top after the
# metal-only ECO on the release 1.1 database
[files]
synth = "build/cluster_eco/1_synth.v"
def = "build/cluster_eco/final.def"
gds = "build/cluster_eco/final.gds"
