# Flow set-up

set level $::env(FLOW_LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level/config.tcl
set_thread_count $::env(THREADS)
file mkdir $build/reports

# Look up each macro of the design in the kit's list, which holds no
# withdrawn macro.
proc macro_view {master column} {
    set channel [open $::env(TECH_DIR)/sram_macros.tsv]
    set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
    close $channel
    foreach row $rows {
        set fields [split $row "\t"]
        if {[lindex $fields 0] eq $master} {
            return [lindex $fields [lsearch {name width depth lef lib} $column]]
        }
    }
    error "macro $master is not in the kit's list"
}
set macros [lsort -unique [lmap column $macro_columns {lindex $column 0}]]

# Load one corner, the slow one unless a stage names another, or every
# corner that a repair stage lists in corners. The SRAM macros have a
# typical view only, which serves every corner. A session with several
# corners reads a copy of it for each, renamed by corner, because a library
# name can be read only once.
proc load_corner {corner args} {
    global macros block_views build
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty {*}$args $lib
    }
    foreach master $macros {
        set lib [macro_view $master lib]
        if {[llength $args]} {
            set channel [open $lib]
            set text [read $channel]
            close $channel
            regsub {library\s*\(\s*(\w+)\s*\)} $text "library(\\1_$corner)" text
            set lib $::env(TECH_DIR)/${master}_$corner.lib

            # Write the copy under a name of this session first, because
            # sessions of one level can run side by side and read it.
            set channel [open $lib.[pid] w]
            puts -nonewline $channel $text
            close $channel
            file rename -force $lib.[pid] $lib
        }
        read_liberty {*}$args $lib
    }
    foreach {master view} $block_views {
        read_liberty {*}$args $build/${view}_$corner.lib
    }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {[info exists corners]} {
    define_corners {*}$corners
    foreach each $corners {
        load_corner $each -corner $each
    }
} else {
    load_corner $corner
}

# Keep to the cells that synthesis used, and leave scan flops to the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}

# Give the scan flop that replaces a plain flop, or nothing for a cell that
# stays, such as a synchroniser stage.
proc scan_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[123])_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
        return ""
    }
    foreach pattern $::sync_cells {
        if {[string match $pattern [$inst getName]]} {
            return ""
        }
    }
    return [[ord::get_db] findMaster SDFH${drive}_$suffix]
}

# Give the area of the core's cells and macros in square microns.
proc core_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set blocks 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set blocks [expr {$blocks + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [list $cells $blocks $core_area]
}

# Stop on a supply pin that is on no net.
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are on no net"
    }
}

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_root {iterm} {
    while {[set net [$iterm getNet]] ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set iterm ""
        foreach name {CLK A} {
            if {[set pin [$inst findITerm $name]] ne "NULL"} {
                set iterm $pin
                break
            }
        }
        if {$iterm eq ""} {
            break
        }
    }
    return ""
}

# Read a mode's constraints and the wire values. Behind the tree the clocks
# are propagated, and the SDC counts the port budgets from the tree's mean
# arrival, so it must be read after the tree is built.
proc read_constraints {sdc} {
    global platform clock_wire_layer
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

# Repair hold with the scan enable free, so that the shift paths get their
# hold cells too. Where the level gives the scan hops a margin of their own,
# a first pass leaves the scan inputs out and aims at the full margin, and a
# second repairs the hops alone. Each hop drives one scan input a few
# microns away, so the second pass may use the weak delay cells, which are
# barred again before any other repair. Left to itself, the second pass
# also pads ends that already meet their margin and may turn standing
# buffers into delay cells, so it keeps to the ends that miss and leaves
# the standing buffers as they are.
proc repair_hold {} {
    global scan_enable hold_margin hold_buffer_percent
    unset_case_analysis [get_ports $scan_enable]
    if {[info exists ::scan_hold_margin]} {
        set flops [get_cells -filter "ref_name =~ SDFH*" *]
        set_disable_timing -from CLK -to SI $flops
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
        unset_disable_timing -from CLK -to SI $flops
        set buffers {}
        foreach cell [get_cells -filter "ref_name =~ BUF*" *] {
            if {![string match spare_* [get_name $cell]]} {
                lappend buffers $cell
            }
        }
        set delay_cells [get_lib_cells $::hold_delay_cells]
        set_dont_touch $buffers
        unset_dont_use $delay_cells
        repair_timing -hold -hold_margin $::scan_hold_margin -max_buffer_percent $hold_buffer_percent \
            -hold_missed_only
        set_dont_use $delay_cells
        unset_dont_touch $buffers
    } else {
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    }
    set_case_analysis 0 [get_ports $scan_enable]
}
