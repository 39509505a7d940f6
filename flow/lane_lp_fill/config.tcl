# Lane of release 3.2: release 3.1's file list with the fill's held-sample
# reload, laid out anew with the settings of the low-power lane.

source flow/lane_lp/config.tcl
