# Top sign-off settings of the eight-lane releases and grades

include = "signoff/cluster_base.toml"

# Package feed: a point on each M9 strap under every 16 um pad, the pads on
# a 50 um pitch for each rail and the rails interleaved. The lines come from
# make feed-points-cluster. Each lane draws what its own sign-off's
# workload run gives (38.05 mW for the 1.0 GHz lane), since its timing model
# carries no power.
[power]
sources.VDD = [["M9", 14.160, 8.000], ["M9", 14.160, 15.000], ["M9", 8.160, 8.000], ["M9", 8.160, 15.000], ["M9", 14.160, 51.000], ["M9", 14.160, 58.000], ["M9", 14.160, 65.000], ["M9", 8.160, 51.000], ["M9", 8.160, 58.000], ["M9", 8.160, 65.000], ["M9", 14.160, 101.000], ["M9", 14.160, 108.000], ["M9", 14.160, 115.000], ["M9", 8.160, 101.000], ["M9", 8.160, 108.000], ["M9", 8.160, 115.000], ["M9", 14.160, 151.000], ["M9", 14.160, 158.000], ["M9", 14.160, 165.000], ["M9", 8.160, 151.000], ["M9", 8.160, 158.000], ["M9", 8.160, 165.000], ["M9", 14.160, 201.000], ["M9", 14.160, 208.000], ["M9", 14.160, 215.000], ["M9", 8.160, 201.000], ["M9", 8.160, 208.000], ["M9", 8.160, 215.000], ["M9", 68.160, 8.000], ["M9", 68.160, 15.000], ["M9", 62.160, 8.000], ["M9", 62.160, 15.000], ["M9", 56.160, 8.000], ["M9", 56.160, 15.000], ["M9", 68.160, 51.000], ["M9", 68.160, 58.000], ["M9", 68.160, 65.000], ["M9", 62.160, 51.000], ["M9", 62.160, 58.000], ["M9", 62.160, 65.000], ["M9", 56.160, 51.000], ["M9", 56.160, 58.000], ["M9", 56.160, 65.000], ["M9", 68.160, 101.000], ["M9", 68.160, 108.000], ["M9", 68.160, 115.000], ["M9", 62.160, 101.000], ["M9", 62.160, 108.000], ["M9", 62.160, 115.000], ["M9", 56.160, 101.000], ["M9", 56.160, 108.000], ["M9", 56.160, 115.000], ["M9", 68.160, 151.000], ["M9", 68.160, 158.000], ["M9", 68.160, 165.000], ["M9", 62.160, 151.000], ["M9", 62.160, 158.000], ["M9", 62.160, 165.000], ["M9", 56.160, 151.000], ["M9", 56.160, 158.000], ["M9", 56.160, 165.000], ["M9", 68.160, 201.000], ["M9", 68.160, 208.000], ["M9", 68.160, 215.000], ["M9", 62.160, 201.000], ["M9", 62.160, 208.000], ["M9", 62.160, 215.000], ["M9", 56.160, 201.000], ["M9", 56.160, 208.000], ["M9", 56.160, 215.000], ["M9", 116.160, 8.000], ["M9", 116.160, 15.000], ["M9", 110.160, 8.000], ["M9", 110.160, 15.000], ["M9", 116.160, 51.000], ["M9", 116.160, 58.000], ["M9", 116.160, 65.000], ["M9", 110.160, 51.000], ["M9", 110.160, 58.000], ["M9", 110.160, 65.000], ["M9", 116.160, 101.000], ["M9", 116.160, 108.000], ["M9", 116.160, 115.000], ["M9", 110.160, 101.000], ["M9", 110.160, 108.000], ["M9", 110.160, 115.000], ["M9", 116.160, 151.000], ["M9", 116.160, 158.000], ["M9", 116.160, 165.000], ["M9", 110.160, 151.000], ["M9", 110.160, 158.000], ["M9", 110.160, 165.000], ["M9", 116.160, 201.000], ["M9", 116.160, 208.000], ["M9", 116.160, 215.000], ["M9", 110.160, 201.000], ["M9", 110.160, 208.000], ["M9", 110.160, 215.000], ["M9", 164.160, 8.000], ["M9", 164.160, 15.000], ["M9", 158.160, 8.000], ["M9", 158.160, 15.000], ["M9", 164.160, 51.000], ["M9", 164.160, 58.000], ["M9", 164.160, 65.000], ["M9", 158.160, 51.000], ["M9", 158.160, 58.000], ["M9", 158.160, 65.000], ["M9", 164.160, 101.000], ["M9", 164.160, 108.000], ["M9", 164.160, 115.000], ["M9", 158.160, 101.000], ["M9", 158.160, 108.000], ["M9", 158.160, 115.000], ["M9", 164.160, 151.000], ["M9", 164.160, 158.000], ["M9", 164.160, 165.000], ["M9", 158.160, 151.000], ["M9", 158.160, 158.000], ["M9", 158.160, 165.000], ["M9", 164.160, 201.000], ["M9", 164.160, 208.000], ["M9", 164.160, 215.000], ["M9", 158.160, 201.000], ["M9", 158.160, 208.000], ["M9", 158.160, 215.000], ["M9", 218.160, 8.000], ["M9", 218.160, 15.000], ["M9", 212.160, 8.000], ["M9", 212.160, 15.000], ["M9", 206.160, 8.000], ["M9", 206.160, 15.000], ["M9", 218.160, 51.000], ["M9", 218.160, 58.000], ["M9", 218.160, 65.000], ["M9", 212.160, 51.000], ["M9", 212.160, 58.000], ["M9", 212.160, 65.000], ["M9", 206.160, 51.000], ["M9", 206.160, 58.000], ["M9", 206.160, 65.000], ["M9", 218.160, 101.000], ["M9", 218.160, 108.000], ["M9", 218.160, 115.000], ["M9", 212.160, 101.000], ["M9", 212.160, 108.000], ["M9", 212.160, 115.000], ["M9", 206.160, 101.000], ["M9", 206.160, 108.000], ["M9", 206.160, 115.000], ["M9", 218.160, 151.000], ["M9", 218.160, 158.000], ["M9", 218.160, 165.000], ["M9", 212.160, 151.000], ["M9", 212.160, 158.000], ["M9", 212.160, 165.000], ["M9", 206.160, 151.000], ["M9", 206.160, 158.000], ["M9", 206.160, 165.000], ["M9", 218.160, 201.000], ["M9", 218.160, 208.000], ["M9", 218.160, 215.000], ["M9", 212.160, 201.000], ["M9", 212.160, 208.000], ["M9", 212.160, 215.000], ["M9", 206.160, 201.000], ["M9", 206.160, 208.000], ["M9", 206.160, 215.000], ["M9", 266.160, 8.000], ["M9", 266.160, 15.000], ["M9", 260.160, 8.000], ["M9", 260.160, 15.000], ["M9", 266.160, 51.000], ["M9", 266.160, 58.000], ["M9", 266.160, 65.000], ["M9", 260.160, 51.000], ["M9", 260.160, 58.000], ["M9", 260.160, 65.000], ["M9", 266.160, 101.000], ["M9", 266.160, 108.000], ["M9", 266.160, 115.000], ["M9", 260.160, 101.000], ["M9", 260.160, 108.000], ["M9", 260.160, 115.000], ["M9", 266.160, 151.000], ["M9", 266.160, 158.000], ["M9", 266.160, 165.000], ["M9", 260.160, 151.000], ["M9", 260.160, 158.000], ["M9", 260.160, 165.000], ["M9", 266.160, 201.000], ["M9", 266.160, 208.000], ["M9", 266.160, 215.000], ["M9", 260.160, 201.000], ["M9", 260.160, 208.000], ["M9", 260.160, 215.000], ["M9", 314.160, 8.000], ["M9", 314.160, 15.000], ["M9", 308.160, 8.000], ["M9", 308.160, 15.000], ["M9", 314.160, 51.000], ["M9", 314.160, 58.000], ["M9", 314.160, 65.000], ["M9", 308.160, 51.000], ["M9", 308.160, 58.000], ["M9", 308.160, 65.000], ["M9", 314.160, 101.000], ["M9", 314.160, 108.000], ["M9", 314.160, 115.000], ["M9", 308.160, 101.000], ["M9", 308.160, 108.000], ["M9", 308.160, 115.000], ["M9", 314.160, 151.000], ["M9", 314.160, 158.000], ["M9", 314.160, 165.000], ["M9", 308.160, 151.000], ["M9", 308.160, 158.000], ["M9", 308.160, 165.000], ["M9", 314.160, 201.000], ["M9", 314.160, 208.000], ["M9", 314.160, 215.000], ["M9", 308.160, 201.000], ["M9", 308.160, 208.000], ["M9", 308.160, 215.000], ["M9", 368.160, 8.000], ["M9", 368.160, 15.000], ["M9", 362.160, 8.000], ["M9", 362.160, 15.000], ["M9", 356.160, 8.000], ["M9", 356.160, 15.000], ["M9", 368.160, 51.000], ["M9", 368.160, 58.000], ["M9", 368.160, 65.000], ["M9", 362.160, 51.000], ["M9", 362.160, 58.000], ["M9", 362.160, 65.000], ["M9", 356.160, 51.000], ["M9", 356.160, 58.000], ["M9", 356.160, 65.000], ["M9", 368.160, 101.000], ["M9", 368.160, 108.000], ["M9", 368.160, 115.000], ["M9", 362.160, 101.000], ["M9", 362.160, 108.000], ["M9", 362.160, 115.000], ["M9", 356.160, 101.000], ["M9", 356.160, 108.000], ["M9", 356.160, 115.000], ["M9", 368.160, 151.000], ["M9", 368.160, 158.000], ["M9", 368.160, 165.000], ["M9", 362.160, 151.000], ["M9", 362.160, 158.000], ["M9", 362.160, 165.000], ["M9", 356.160, 151.000], ["M9", 356.160, 158.000], ["M9", 356.160, 165.000], ["M9", 368.160, 201.000], ["M9", 368.160, 208.000], ["M9", 368.160, 215.000], ["M9", 362.160, 201.000], ["M9", 362.160, 208.000], ["M9", 362.160, 215.000], ["M9", 356.160, 201.000], ["M9", 356.160, 208.000], ["M9", 356.160, 215.000], ["M9", 416.160, 8.000], ["M9", 416.160, 15.000], ["M9", 410.160, 8.000], ["M9", 410.160, 15.000], ["M9", 416.160, 51.000], ["M9", 416.160, 58.000], ["M9", 416.160, 65.000], ["M9", 410.160, 51.000], ["M9", 410.160, 58.000], ["M9", 410.160, 65.000], ["M9", 416.160, 101.000], ["M9", 416.160, 108.000], ["M9", 416.160, 115.000], ["M9", 410.160, 101.000], ["M9", 410.160, 108.000], ["M9", 410.160, 115.000], ["M9", 416.160, 151.000], ["M9", 416.160, 158.000], ["M9", 416.160, 165.000], ["M9", 410.160, 151.000], ["M9", 410.160, 158.000], ["M9", 410.160, 165.000], ["M9", 416.160, 201.000], ["M9", 416.160, 208.000], ["M9", 416.160, 215.000], ["M9", 410.160, 201.000], ["M9", 410.160, 208.000], ["M9", 410.160, 215.000]]
sources.VSS = [["M9", 41.160, 8.000], ["M9", 41.160, 15.000], ["M9", 35.160, 8.000], ["M9", 35.160, 15.000], ["M9", 41.160, 51.000], ["M9", 41.160, 58.000], ["M9", 41.160, 65.000], ["M9", 35.160, 51.000], ["M9", 35.160, 58.000], ["M9", 35.160, 65.000], ["M9", 41.160, 101.000], ["M9", 41.160, 108.000], ["M9", 41.160, 115.000], ["M9", 35.160, 101.000], ["M9", 35.160, 108.000], ["M9", 35.160, 115.000], ["M9", 41.160, 151.000], ["M9", 41.160, 158.000], ["M9", 41.160, 165.000], ["M9", 35.160, 151.000], ["M9", 35.160, 158.000], ["M9", 35.160, 165.000], ["M9", 41.160, 201.000], ["M9", 41.160, 208.000], ["M9", 41.160, 215.000], ["M9", 35.160, 201.000], ["M9", 35.160, 208.000], ["M9", 35.160, 215.000], ["M9", 89.160, 8.000], ["M9", 89.160, 15.000], ["M9", 83.160, 8.000], ["M9", 83.160, 15.000], ["M9", 89.160, 51.000], ["M9", 89.160, 58.000], ["M9", 89.160, 65.000], ["M9", 83.160, 51.000], ["M9", 83.160, 58.000], ["M9", 83.160, 65.000], ["M9", 89.160, 101.000], ["M9", 89.160, 108.000], ["M9", 89.160, 115.000], ["M9", 83.160, 101.000], ["M9", 83.160, 108.000], ["M9", 83.160, 115.000], ["M9", 89.160, 151.000], ["M9", 89.160, 158.000], ["M9", 89.160, 165.000], ["M9", 83.160, 151.000], ["M9", 83.160, 158.000], ["M9", 83.160, 165.000], ["M9", 89.160, 201.000], ["M9", 89.160, 208.000], ["M9", 89.160, 215.000], ["M9", 83.160, 201.000], ["M9", 83.160, 208.000], ["M9", 83.160, 215.000], ["M9", 143.160, 8.000], ["M9", 143.160, 15.000], ["M9", 137.160, 8.000], ["M9", 137.160, 15.000], ["M9", 131.160, 8.000], ["M9", 131.160, 15.000], ["M9", 143.160, 51.000], ["M9", 143.160, 58.000], ["M9", 143.160, 65.000], ["M9", 137.160, 51.000], ["M9", 137.160, 58.000], ["M9", 137.160, 65.000], ["M9", 131.160, 51.000], ["M9", 131.160, 58.000], ["M9", 131.160, 65.000], ["M9", 143.160, 101.000], ["M9", 143.160, 108.000], ["M9", 143.160, 115.000], ["M9", 137.160, 101.000], ["M9", 137.160, 108.000], ["M9", 137.160, 115.000], ["M9", 131.160, 101.000], ["M9", 131.160, 108.000], ["M9", 131.160, 115.000], ["M9", 143.160, 151.000], ["M9", 143.160, 158.000], ["M9", 143.160, 165.000], ["M9", 137.160, 151.000], ["M9", 137.160, 158.000], ["M9", 137.160, 165.000], ["M9", 131.160, 151.000], ["M9", 131.160, 158.000], ["M9", 131.160, 165.000], ["M9", 143.160, 201.000], ["M9", 143.160, 208.000], ["M9", 143.160, 215.000], ["M9", 137.160, 201.000], ["M9", 137.160, 208.000], ["M9", 137.160, 215.000], ["M9", 131.160, 201.000], ["M9", 131.160, 208.000], ["M9", 131.160, 215.000], ["M9", 191.160, 8.000], ["M9", 191.160, 15.000], ["M9", 185.160, 8.000], ["M9", 185.160, 15.000], ["M9", 191.160, 51.000], ["M9", 191.160, 58.000], ["M9", 191.160, 65.000], ["M9", 185.160, 51.000], ["M9", 185.160, 58.000], ["M9", 185.160, 65.000], ["M9", 191.160, 101.000], ["M9", 191.160, 108.000], ["M9", 191.160, 115.000], ["M9", 185.160, 101.000], ["M9", 185.160, 108.000], ["M9", 185.160, 115.000], ["M9", 191.160, 151.000], ["M9", 191.160, 158.000], ["M9", 191.160, 165.000], ["M9", 185.160, 151.000], ["M9", 185.160, 158.000], ["M9", 185.160, 165.000], ["M9", 191.160, 201.000], ["M9", 191.160, 208.000], ["M9", 191.160, 215.000], ["M9", 185.160, 201.000], ["M9", 185.160, 208.000], ["M9", 185.160, 215.000], ["M9", 239.160, 8.000], ["M9", 239.160, 15.000], ["M9", 233.160, 8.000], ["M9", 233.160, 15.000], ["M9", 239.160, 51.000], ["M9", 239.160, 58.000], ["M9", 239.160, 65.000], ["M9", 233.160, 51.000], ["M9", 233.160, 58.000], ["M9", 233.160, 65.000], ["M9", 239.160, 101.000], ["M9", 239.160, 108.000], ["M9", 239.160, 115.000], ["M9", 233.160, 101.000], ["M9", 233.160, 108.000], ["M9", 233.160, 115.000], ["M9", 239.160, 151.000], ["M9", 239.160, 158.000], ["M9", 239.160, 165.000], ["M9", 233.160, 151.000], ["M9", 233.160, 158.000], ["M9", 233.160, 165.000], ["M9", 239.160, 201.000], ["M9", 239.160, 208.000], ["M9", 239.160, 215.000], ["M9", 233.160, 201.000], ["M9", 233.160, 208.000], ["M9", 233.160, 215.000], ["M9", 293.160, 8.000], ["M9", 293.160, 15.000], ["M9", 287.160, 8.000], ["M9", 287.160, 15.000], ["M9", 281.160, 8.000], ["M9", 281.160, 15.000], ["M9", 293.160, 51.000], ["M9", 293.160, 58.000], ["M9", 293.160, 65.000], ["M9", 287.160, 51.000], ["M9", 287.160, 58.000], ["M9", 287.160, 65.000], ["M9", 281.160, 51.000], ["M9", 281.160, 58.000], ["M9", 281.160, 65.000], ["M9", 293.160, 101.000], ["M9", 293.160, 108.000], ["M9", 293.160, 115.000], ["M9", 287.160, 101.000], ["M9", 287.160, 108.000], ["M9", 287.160, 115.000], ["M9", 281.160, 101.000], ["M9", 281.160, 108.000], ["M9", 281.160, 115.000], ["M9", 293.160, 151.000], ["M9", 293.160, 158.000], ["M9", 293.160, 165.000], ["M9", 287.160, 151.000], ["M9", 287.160, 158.000], ["M9", 287.160, 165.000], ["M9", 281.160, 151.000], ["M9", 281.160, 158.000], ["M9", 281.160, 165.000], ["M9", 293.160, 201.000], ["M9", 293.160, 208.000], ["M9", 293.160, 215.000], ["M9", 287.160, 201.000], ["M9", 287.160, 208.000], ["M9", 287.160, 215.000], ["M9", 281.160, 201.000], ["M9", 281.160, 208.000], ["M9", 281.160, 215.000], ["M9", 341.160, 8.000], ["M9", 341.160, 15.000], ["M9", 335.160, 8.000], ["M9", 335.160, 15.000], ["M9", 341.160, 51.000], ["M9", 341.160, 58.000], ["M9", 341.160, 65.000], ["M9", 335.160, 51.000], ["M9", 335.160, 58.000], ["M9", 335.160, 65.000], ["M9", 341.160, 101.000], ["M9", 341.160, 108.000], ["M9", 341.160, 115.000], ["M9", 335.160, 101.000], ["M9", 335.160, 108.000], ["M9", 335.160, 115.000], ["M9", 341.160, 151.000], ["M9", 341.160, 158.000], ["M9", 341.160, 165.000], ["M9", 335.160, 151.000], ["M9", 335.160, 158.000], ["M9", 335.160, 165.000], ["M9", 341.160, 201.000], ["M9", 341.160, 208.000], ["M9", 341.160, 215.000], ["M9", 335.160, 201.000], ["M9", 335.160, 208.000], ["M9", 335.160, 215.000], ["M9", 389.160, 8.000], ["M9", 389.160, 15.000], ["M9", 383.160, 8.000], ["M9", 383.160, 15.000], ["M9", 389.160, 51.000], ["M9", 389.160, 58.000], ["M9", 389.160, 65.000], ["M9", 383.160, 51.000], ["M9", 383.160, 58.000], ["M9", 383.160, 65.000], ["M9", 389.160, 101.000], ["M9", 389.160, 108.000], ["M9", 389.160, 115.000], ["M9", 383.160, 101.000], ["M9", 383.160, 108.000], ["M9", 383.160, 115.000], ["M9", 389.160, 151.000], ["M9", 389.160, 158.000], ["M9", 389.160, 165.000], ["M9", 383.160, 151.000], ["M9", 383.160, 158.000], ["M9", 383.160, 165.000], ["M9", 389.160, 201.000], ["M9", 389.160, 208.000], ["M9", 389.160, 215.000], ["M9", 383.160, 201.000], ["M9", 383.160, 208.000], ["M9", 383.160, 215.000]]

