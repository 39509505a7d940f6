include = "signoff/records/lane6_member.toml"

# the streaming window of signoff/records/lane6_stream.toml
[power]
from_ns = 28657
to_ns = 33284
