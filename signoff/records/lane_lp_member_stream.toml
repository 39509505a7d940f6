include = "signoff/records/lane_lp_member.toml"

# the streaming window of signoff/records/lane_lp_stream.toml
[power]
from_ns = 32783
to_ns = 37484
