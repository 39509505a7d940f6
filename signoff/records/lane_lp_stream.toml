include = "signoff/lane_lp.toml"

# the streaming window of signoff/records/lane_stream.toml, which make
# power-windows gives to the cycle on this level's bench too
[power]
from_ns = 32783
to_ns = 37484
