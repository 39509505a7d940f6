include = "signoff/lane6.toml"

# the SIMD window of the six-lane workload, as make power-windows gives it
# on the six-lane bench
[power]
from_ns = 4544
to_ns = 17681
