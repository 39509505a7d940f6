include = "signoff/cluster_lp.toml"

# Record only: the streaming window of the workload alone (the one of
# signoff/records/lane_stream.toml), for the SoC's power and drop while both
# streams run at full rate. Each lane counts with the figure of its own
# window run, which lane_report names:
#   -D lane_report=build/power_window/lane_lp_stream/report.json
[power]
from_ns = 32783
to_ns = 37484
