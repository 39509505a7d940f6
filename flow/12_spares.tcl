# Spare cell list

source flow/load.tcl
read_db $build/11_finish.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write every spare of the final database with its cell, place and tie
# nets, for a change in the metal layers alone, and mark those that an ECO
# has used. A free spare that lost its tie or moved off the row stops the
# stage.
file mkdir $build/final
set path $build/final/${top}_spares.tsv
set channel [open $path.new w]
puts $channel "# spare cells of $top in the final database, written by flow/12_spares.tcl; locations in um, lower left of the cell"
puts $channel [join {instance cell group x y orientation inputs_on status} "\t"]
set count 0
set groups {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set master [$inst getMaster]
    set group [lindex [split $name _] 1]
    # A spare that an ECO has put to use drives logic, and its inputs may
    # leave the tie nets.
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_${group}_* [$net getName]]} {
            set used 1
        }
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || !$used && ![string match spare_${group}_* [$net getName]]} {
                error "spare $name has input [[$iterm getMTerm] getName] off its group's tie nets"
            }
            lappend nets [$net getName]
        }
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        error "spare $name is not placed"
    }
    lassign [$inst getLocation] x y
    puts $channel [join [list $name [$master getName] $group [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] \
        [expr {[llength $nets] ? [join [lsort -unique $nets] ,] : "-"}] \
        [expr {$used ? "used" : [$inst isDoNotTouch] ? "dont_touch" : "free"}]] "\t"]
    incr count
    dict set groups $group 1
}
close $channel
file rename -force $path.new $path
puts "spare list: $count cells in [dict size $groups] groups, $path"
