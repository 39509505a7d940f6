# Release 1.2 patch on spare gates

# Each spare gate takes the first free cell of its master in the chosen
# group. A pin connects to a term of the 1.1 netlist (eco/find_nets.py names
# its net), to the group's tie net (high, low), to the net that a register's
# D input had in 1.1 (old:REGISTER), or to a new net (eco_*).
set eco_gates {
    read_only_word  NAND2x1_ASAP7_75t_L {A not_lane_status B not_id Y eco_read_only_word}
    error_n         AOI22x1_ASAP7_75t_L {A1 top_write A2 eco_read_only_word B1 old:u_cfg.stage_err B2 high Y eco_stage_err_n}
    error           INVx1_ASAP7_75t_L   {A eco_stage_err_n Y eco_stage_err_next}
    revision_bit    AO22x1_ASAP7_75t_L  {A1 id_read A2 high B1 old:u_cfg.stage_rdata[8] B2 high Y eco_stage_rdata_8_next}
}

# registers whose D input moves to a new net
set eco_registers {
    u_cfg.stage_err       eco_stage_err_next
    u_cfg.stage_rdata[8]  eco_stage_rdata_8_next
}

# A netlist without a net for "word is not ID" takes it from the ID read
# term through a spare inverter, which is the same term under a top write.
if {![info exists eco_term(not_id)]} {
    set eco_gates [string map {"B not_id Y" "B eco_not_id Y"} $eco_gates]
    set eco_gates [linsert $eco_gates 0 not_id INVx1_ASAP7_75t_L {A id_read Y eco_not_id}]
}
