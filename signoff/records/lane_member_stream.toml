include = "signoff/records/lane_member.toml"

# the streaming window of signoff/records/lane_stream.toml
[power]
from_ns = 32783
to_ns = 37484
