# Lane of release 2.3: release 2.2's file list with the fill's held-sample
# reload, laid out anew with the settings of the 1.2 GHz grade's lane.

source flow/lane_1200/config.tcl
