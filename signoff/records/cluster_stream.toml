include = "signoff/cluster.toml"

# Record only: the streaming window of the workload alone (the one of
# signoff/records/lane_stream.toml), for the SoC's power and drop while
# both streams run at full rate. Each lane draws the figure of that lane
# window run (40.465 mW, build/power_window/lane_stream), since the
# lane's timing model carries no power.
[power]
from_ns = 32783
to_ns = 37484
macro_mw.slc_lane = 40.465
