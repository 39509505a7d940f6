include = "signoff/lane.toml"

# The streaming chains at full rate alone, from the first output on both
# m_axis ports to the closing of the outputs
[power]
from_ns = 32783
to_ns = 37484
