# Lane flow settings of a record-only lane of release 3.0 with only the clock gates of the CMAC's register groups and the datapath's operand registers: those of lane_lp

source flow/lane_lp/config.tcl
