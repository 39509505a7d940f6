include = "signoff/lane6.toml"

# the streaming window of the six-lane workload, as make power-windows gives it
# on the six-lane bench
[power]
from_ns = 28657
to_ns = 33284
