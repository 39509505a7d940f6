# Pins at the places of another layout

# Replace each signal pin's shapes and placement status by those that the
# DEF at pin_source gives it, so that a grade drops into the place of the release it follows. The
# pin placer weighs the pins' nets, so it would move them with the netlist.
proc pins_from_def {path} {
    global block
    set tech [[ord::get_db] getTech]
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
        error "no PINS section in $path"
    }
    set placed 0
    foreach entry [lrange [regexp -inline -all -lineanchor {^\s*- [^;]*;} $pins] 0 end] {
        if {![regexp {^\s*- (\S+)} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
            continue
        }
        set shapes [regexp -inline -all {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
        if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\M} $entry -> status x y] || ![llength $shapes]} {
            error "pin $name in $path has no shape placed north"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $path is not a port here"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach {all layer x0 y0 x1 y1} $shapes {
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
                [expr {$x + $x1}] [expr {$y + $y1}]
        }
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        incr placed
    }
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr ports
        }
    }
    if {$placed != $ports} {
        error "$path places $placed pins, and the netlist has $ports signal ports"
    }
    puts "floorplan: $placed pins placed as in $path"
}
