include = "signoff/records/lane6_member.toml"

# the SIMD window of signoff/records/lane6_simd.toml
[power]
from_ns = 4544
to_ns = 17681
