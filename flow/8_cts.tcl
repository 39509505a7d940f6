# Clock tree and repair

set corners {slow fast}
source flow/load.tcl
read_db $build/7_dplace.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets for the tree. The tree builder
# would give the macros a tree of their own, clocked well before the
# registers that talk to them, and hold repair would pay for the gap.
# An SRAM whose clock comes from its own clock gate stays on it: the tree
# clocks the gate as one of its sinks.
proc gated_clock {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        set pin [$inst findITerm $macro_clock_pin]
        if {[gated_clock [$pin getNet]]} {
            puts [format "cts: %s clock behind its gate on %s" [$inst getName] [[$pin getNet] getName]]
            continue
        }
        dict set macro_clocks [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew

# Feed a clock gate from higher up the tree when its branch has more buffer
# levels than the other gates on the same net. The builder balances a gated
# branch against the whole tree within the skew limit, so sibling gates can
# differ by a level, and a path between two such branches loses a buffer's
# delay of hold at the fast corner.
if {[info exists cts_gate_balance] && $cts_gate_balance} {

    # Give the most buffer levels between a net and the sinks below it.
    proc branch_levels {net} {
        set levels 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set levels [expr {max($levels, 1 + [branch_levels [[$inst findITerm Y] getNet]])}]
            }
        }
        return $levels
    }

    # Give the net at the input of the tree buffer that drives a net, if any.
    proc driver_input {net} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                return [[$inst findITerm A] getNet]
            }
        }
        return ""
    }

    set parents {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict lappend parents [[[$inst findITerm CLK] getNet] getName] $inst
        }
    }
    dict for {parent gates} $parents {
        if {[llength $gates] < 2} {
            continue
        }
        set levels [lmap gate $gates {branch_levels [[$gate findITerm GCLK] getNet]}]
        set least [tcl::mathfunc::min {*}$levels]
        foreach gate $gates level $levels {
            set net [$block findNet $parent]
            for {set step 0} {$step < $level - $least} {incr step} {
                set upper [driver_input $net]
                if {$upper eq ""} {
                    break
                }
                set net $upper
            }
            if {[$net getName] ne $parent} {
                set pin [$gate findITerm CLK]
                $pin disconnect
                $pin connect $net
                puts [format "cts: %s, %d levels below against %d, fed from %s" \
                    [$gate getName] $level $least [$net getName]]
            }
        }
    }
}

# Give the register nets below a clock net, through the tree's buffers,
# each with the place of its driver. Clock gates end the walk, so a macro
# stays on the free-running tree of its own clock.
proc register_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[register_leaves $output]
            }
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
            incr registers
        }
    }
    if {$registers} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend leaves [list $net $x $y]
            }
        }
    }
    return $leaves
}

# Hang each SRAM clock pin on the nearest register net of its clock.
dict for {name net_name} $macro_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm $macro_clock_pin]
    set box [$inst getBBox]
    set leaves [register_leaves [$block findNet $net_name]]
    if {![llength $leaves]} {
        error "no register net on $net_name for $name"
    }
    set best ""
    foreach leaf $leaves {
        lassign $leaf net x y
        set reach [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$best eq "" || $reach < [lindex $best 1]} {
            set best [list $net $reach]
        }
    }
    $pin connect [lindex $best 0]
    puts [format "cts: %s clock on %s" $name [[lindex $best 0] getName]]
}

# Stitch the chains again in the order of the tree's leaves. By location,
# half the hops joined flops on two leaves, with up to 17 ps of skew at the
# fast corner, and hold repair padded nearly all of them. Flops on one leaf
# differ by a few ps, so a hop between them needs no hold cell.
if {[info exists scan_leaf_order] && $scan_leaf_order} {

    # Give the net that feeds a chain's first scan input from its port,
    # through the port buffer.
    proc chain_head {index} {
        global block scan_in_pattern
        set net [[$block findBTerm [format $scan_in_pattern $index]] getNet]
        while {$net ne "NULL"} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $net
                }
                if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            set net $next
        }
        error "no scan input behind [format $scan_in_pattern $index]"
    }

    # Give the pin that a chain's last flop drives towards its scan output,
    # walking back through the port buffer and any gate on pin A.
    proc chain_tail {index} {
        global block scan_out_pattern
        set net [[$block findBTerm [format $scan_out_pattern $index]] getNet]
        set pin ""
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[string match SDFH* [[$driver getMaster] getName]]} {
                return $pin
            }
            set pin [$driver findITerm A]
            set net [$pin getNet]
        }
        error "no scan flop drives [format $scan_out_pattern $index]"
    }

    # Order a leaf's flops by nearest neighbour from a starting point.
    proc leaf_path {insts x y} {
        set order {}
        while {[llength $insts]} {
            set best 0
            set reach -1
            for {set i 0} {$i < [llength $insts]} {incr i} {
                lassign [[lindex $insts $i] getLocation] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$reach < 0 || $distance < $reach} {
                    set best $i
                    set reach $distance
                }
            }
            set inst [lindex $insts $best]
            lappend order $inst
            set insts [lreplace $insts $best $best]
            lassign [$inst getLocation] x y
        }
        return $order
    }

    set domains {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domains [clock_root [$inst findITerm CLK]] $inst
        }
    }
    foreach chain_set $scan_chains {
        lassign $chain_set clock indexes

        # Group the domain's flops by leaf net, each leaf at the mean place
        # of its flops.
        set groups {}
        foreach inst [dict get $domains $clock] {
            dict lappend groups [[$inst findITerm CLK] getNet] $inst
        }
        set leaves {}
        dict for {net insts} $groups {
            set x 0
            set y 0
            foreach inst $insts {
                lassign [$inst getLocation] ix iy
                incr x $ix
                incr y $iy
            }
            set size [llength $insts]
            lappend leaves [list [expr {$x / $size}] [expr {$y / $size}] $insts $size]
        }

        # Cut the leaves into upright stripes of about equal flop counts,
        # one a chain, and each stripe into a west and an east half.
        set count [llength [dict get $domains $clock]]
        set stripes [llength $indexes]
        set taken 0
        set parts {}
        foreach leaf [lsort -integer -index 0 $leaves] {
            set middle [expr {$taken + [lindex $leaf 3] / 2.0}]
            set stripe [expr {int($middle * $stripes / $count)}]
            set half [expr {int($middle * $stripes * 2 / $count) % 2}]
            dict lappend parts "$stripe $half" $leaf
            incr taken [lindex $leaf 3]
        }

        # Find every chain's head and tail before any chain is wired again,
        # because the first flop of one chain may lie in another's stripe.
        set heads {}
        set tails {}
        foreach index $indexes {
            lappend heads [chain_head $index]
            lappend tails [chain_tail $index]
        }

        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set index [lindex $indexes $stripe]
            set head [lindex $heads $stripe]
            set tail [lindex $tails $stripe]

            # Go up the west half and down the east half, leaf by leaf, so
            # that the chain starts and ends at the south.
            set order {}
            set x 0
            set y 0
            foreach iterm [$head getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] x y
                }
            }
            foreach half {0 1} direction {-increasing -decreasing} {
                if {![dict exists $parts "$stripe $half"]} {
                    continue
                }
                foreach leaf [lsort -integer $direction -index 1 [dict get $parts "$stripe $half"]] {
                    set path [leaf_path [lindex $leaf 2] $x $y]
                    lappend order {*}$path
                    lassign [[lindex $path end] getLocation] x y
                }
            }

            # Wire the chain from its head net to its tail pin.
            set previous $head
            set crossings 0
            set leaf ""
            foreach inst $order {
                set pin [$inst findITerm SI]
                $pin disconnect
                $pin connect $previous
                set previous [[$inst findITerm QN] getNet]
                set clock_net [[$inst findITerm CLK] getNet]
                if {$leaf ne "" && $clock_net ne $leaf} {
                    incr crossings
                }
                set leaf $clock_net
            }
            $tail disconnect
            $tail connect $previous
            puts [format "scan restitch: chain %d on %s, %d flops, %d hops between leaves" \
                $index $clock [llength $order] $crossings]
        }
    }
}

# Read the constraints again now that the tree stands, so that the port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/8_skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1 >> $build/reports/8_skew.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/8_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} > $build/reports/8_worst.rpt
report_checks -path_delay min -fields {slew cap fanout} > $build/reports/8_hold.rpt
lassign [core_areas] cells blocks core_area
puts [format "cts: cell area %.1f um2, utilisation %.1f%%" $cells [expr {100.0 * ($cells + $blocks) / $core_area}]]

write_db $build/8_cts.odb
