include = "signoff/lane_lp.toml"

# the SIMD window of signoff/records/lane_simd.toml, which make
# power-windows gives to the cycle on this level's bench too
[power]
from_ns = 5024
to_ns = 18281
