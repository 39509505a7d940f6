# Lane of release 1.4: release 1.3's file list with the fill's held-sample
# reload, laid out anew on the outline and pins of release 1.1, with the
# lane's settings.

source flow/lane/config.tcl

set core_sites 1755
set pin_source ../lane/final.def
