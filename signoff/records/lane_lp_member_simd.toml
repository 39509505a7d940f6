include = "signoff/records/lane_lp_member.toml"

# the SIMD window of signoff/records/lane_lp_simd.toml
[power]
from_ns = 5024
to_ns = 18281
