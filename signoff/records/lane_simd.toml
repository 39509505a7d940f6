include = "signoff/lane.toml"

# The SIMD correlation of the workload alone, from the rising edge of
# lane_run at lane 0 to the last SIMD result at m_axis1
[power]
from_ns = 5024
to_ns = 18281
