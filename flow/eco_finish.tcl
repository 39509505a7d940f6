# ECO checks and final files

set corners {slow typical fast}
source flow/load.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach master $macros {
    read_lef [macro_view $master lef]
}
foreach {master view} $block_views {
    read_lef $build/$view.lef
}
read_def $build/eco_route.def
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# checks
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $build/reports/eco_antennas.rpt

# Write the database, the DEF and the netlist before extraction.
write_db $build/11_finish.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -digits 3 $build/final.sdc

# Extract once and write the parasitics for every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach each $corners {
    write_spef $build/final_$each.spef
}
foreach each $corners {
    read_spef -corner $each $build/final_$each.spef
}

# timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/eco_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} > $build/reports/eco_worst.rpt
report_checks -path_delay min -fields {slew cap fanout} > $build/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_limits.rpt

# Report the paths through each used spare at both corners and both edges.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *_lo [[$iterm getNet] getName]] \
                && ![string match *_hi [[$iterm getNet] getName]]} {
                lappend used [$inst getName]
            }
        }
    }
}
set channel [open $build/reports/eco_spare_paths.rpt w]
close $channel
foreach name $used {
    foreach {corner_name delay} {slow max fast min} {
        report_checks -path_delay $delay -corner $corner_name -through [get_pins $name/Y] -fields {slew cap} -digits 1 \
            >> $build/reports/eco_spare_paths.rpt
        set paths [find_timing_paths -path_delay $delay -corner $corner_name -through [get_pins $name/Y]]
        foreach path $paths {
            puts "eco path: $name $corner_name $delay to [get_full_name [get_property $path endpoint]] slack [get_property $path slack]"
        }
    }
}
