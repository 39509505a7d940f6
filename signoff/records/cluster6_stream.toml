include = "signoff/cluster6.toml"

# Record only: the streaming window of the workload alone (the one of
# signoff/records/lane6_stream.toml), for the SoC's power and drop while
# both streams run at full rate. Each lane draws the figure of that lane
# window run (31.449 mW, build/power_start/six/lane6_stream), since the
# lane's timing model carries no power.
[power]
from_ns = 28657
to_ns = 33284
macro_mw.slc_lane = 31.449
