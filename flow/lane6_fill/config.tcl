# Lane of release 4.2: release 4.1's file list with the fill's held-sample
# reload, laid out anew with the settings of the six-lane derivative's
# lane, on its core of 292 rows of 2,115 sites (114.210 x 78.840 um) and
# its pins.

source flow/lane6/config.tcl

set core_rows 292
set core_sites 2115
set pin_source ../lane6/final.def
