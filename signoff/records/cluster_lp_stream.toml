include = "signoff/cluster_lp.toml"

# Record only: the streaming window of the workload alone (the one of
# signoff/records/lane_lp_stream.toml), for the SoC's power and drop while
# both streams run at full rate. Each lane draws the figure of that lane
# window run (31.646 mW, build/power_window/lane_lp_stream), since the
# lane's timing model carries no power.
[power]
from_ns = 32783
to_ns = 37484
macro_mw.slc_lane = 31.646
