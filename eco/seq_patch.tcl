# Sequencer hold-off patch on spare gates

# In the master's branch of the stall, ir_kbuf counts only for a LOOP.
# eco/seq_nets.py finds the pin of that branch by simulation (form local):
# a pin that reads the register's QN moves to QN of ir_kbuf OR QN of
# ir_loop, and one that reads ir_kbuf itself to ir_kbuf AND ir_loop. Where
# no such pin is found (form mode), every stall pin moves to
# NOT(ir_kbuf AND (ir_loop OR NOT mode[0])), or to its inverse.
set eco_registers {}
set eco_gates {}
if {$eco_form eq "local"} {
    lappend eco_gates kbuf_loop NOR2x1_ASAP7_75t_L {A kbuf_n B loop_n Y eco_kbuf_loop}
    if {[llength $eco_moves_n]} {
        lappend eco_gates kbuf_loop_n INVx1_ASAP7_75t_L {A eco_kbuf_loop Y eco_kbuf_loop_n}
    }
    set eco_moves [list eco_kbuf_loop_n $eco_moves_n eco_kbuf_loop $eco_moves_p]
} else {
    if {[llength $eco_moves_n]} {
        lappend eco_gates kbuf_stall_n AO22x1_ASAP7_75t_L {A1 loop_n A2 mode_0 B1 kbuf_n B2 high Y eco_kbuf_stall_n}
    }
    if {[llength $eco_moves_p]} {
        lappend eco_gates kbuf_stall AOI22x1_ASAP7_75t_L {A1 loop_n A2 mode_0 B1 kbuf_n B2 high Y eco_kbuf_stall}
    }
    set eco_moves [list eco_kbuf_stall_n $eco_moves_n eco_kbuf_stall $eco_moves_p]

    # A netlist without a net for mode[0] takes it from the register's QN
    # through a spare inverter.
    if {![info exists eco_term(mode_0)]} {
        set eco_gates [string map {"A2 mode_0" "A2 eco_mode_0"} $eco_gates]
        set eco_gates [linsert $eco_gates 0 mode_0 INVx1_ASAP7_75t_L {A mode_0_n Y eco_mode_0}]
    }
}
