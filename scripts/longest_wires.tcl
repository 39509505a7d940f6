# Longest routed wires

source flow/load.tcl
read_db $build/11_finish.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(WIRE_LIMIT)

# measure every routed signal net
set lengths {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    lappend lengths [list [$net getName] [expr {double([$wire getLength]) / $dbu}] [llength [$net getITerms]]]
}
if {![llength $lengths]} {
    error "no routed signal net in $build/11_finish.odb"
}
set lengths [lsort -real -decreasing -index 1 $lengths]

# list the longest and those over the limit
foreach entry [lrange $lengths 0 9] {
    lassign $entry name length pins
    puts [format "wires: %-50s %8.1f um, %d pins" $name $length $pins]
}
set over 0
foreach entry $lengths {
    if {[lindex $entry 1] > $limit} {
        incr over
    }
}
puts [format "wires: %d routed signal nets, the longest %.1f um, %d over %s um" \
    [llength $lengths] [lindex $lengths 0 1] $over $limit]
if {$over} {
    error "$over routed signal nets are longer than $limit um"
}
