include = ["signoff/cluster.limits.toml", "signoff/cluster_top.toml"]
design = "designs/cluster.json"
patience = 3

[files]
synth = "build/cluster/1_synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

