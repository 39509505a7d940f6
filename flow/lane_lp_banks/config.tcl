# Lane flow settings of a record-only lane of release 3.0 with only the clock gates of the stream buffer and microcode banks: those of lane_lp

source flow/lane_lp/config.tcl
