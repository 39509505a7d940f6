# Scan shift simulation

proc fail {text} {
    puts "error: $text"
    puts "scan: FAIL"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Give the module names that a Verilog file defines.
proc module_names {text} {
    set names {}
    foreach {-> name} [regexp -all -inline {(?n)^\s*module\s+\\?([^\s(;]+)} $text] {
        lappend names $name
    }
    return $names
}

# Cell models

proc write_models {out models libs lefs} {
    file mkdir $out
    set given {}
    foreach model $models {
        lappend given {*}[module_names [read_text $model]]
    }

    # Let the open synthesis tool turn each cell's function into Verilog, and
    # write a port list of every cell for those that have none.
    set script {}
    foreach lib $libs {
        lappend script "read_liberty -lib $lib"
    }
    lappend script "write_verilog -blackboxes $out/ports.v" "design -reset"
    foreach lib $libs {
        lappend script "read_liberty -ignore_miss_func $lib"
    }
    lappend script "write_verilog -noattr $out/functions.v"
    puts "models: reading [llength $libs] Liberty files"
    if {[catch {exec yosys -q -p [join $script "; "] 2>@1} message]} {
        fail "cell models: $message"
    }

    # Keep the functions, leave out what the given models define, and add a
    # clock gate or an empty cell for each cell without a function.
    set functions [read_text $out/functions.v]
    set defined [module_names $functions]
    set text "// Cell models from the Liberty functions\n\n"
    foreach block [regexp -all -inline {(?s)module .*?endmodule} $functions] {
        regexp {^module\s+\\?([^\s(;]+)} $block -> name
        if {$name ni $given} {
            append text $block "\n\n"
        }
    }
    set gates 0
    set empty 0
    foreach block [regexp -all -inline {(?s)module .*?endmodule} [read_text $out/ports.v]] {
        regexp {^module\s+\\?([^\s(;]+)} $block -> name
        if {$name in $defined || $name in $given} {
            continue
        }
        if {[string match ICG* $name]} {
            append text [clock_gate_model $name] "\n"
            incr gates
        } else {
            append text [regsub -all {(?m)^\s*\(\*.*?\*\)\s*\n} $block ""] "\n\n"
            incr empty
        }
    }

    # Give the physical cells of the LEF files, which Liberty leaves out, an
    # empty model.
    set physical 0
    foreach lef $lefs {
        foreach {-> name} [regexp -all -inline {(?n)^MACRO\s+(\S+)} [read_text $lef]] {
            if {$name ni $defined && $name ni $given && ![string match ICG* $name]
                && ![regexp "module $name\\M" $text]} {
                append text "module $name;\nendmodule\n\n"
                incr physical
            }
        }
    }
    write_text $out/cells.v $text
    puts "models: [llength $defined] cells by function, $gates clock gates, $empty cells without a function, $physical physical cells, [llength $given] from the testbench models"
}

proc clock_gate_model {name} {
    return [string map [list NAME $name] {module NAME (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always @(*)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
}]
}

# Netlist

# Read a netlist as written by the router: ports, and for each instance its
# cell and the nets on its pins, bit by bit.
proc read_netlist {path} {
    global ports cells pins loads
    set text [read_text $path]
    regsub -all {(?m)//.*$} $text "" text
    set modules [regexp -all -inline {(?s)\mmodule\s.*?\mendmodule\M} $text]
    if {![llength $modules]} {
        fail "$path holds no module"
    }
    set body [lindex $modules end]
    regexp {^module\s+\\?([^\s(;]+)} $body -> top
    array unset ports
    array unset cells
    array unset pins
    array unset loads
    set widths {}

    foreach statement [split [regsub {^module[^;]*;} $body ""] ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq "" || $statement eq "endmodule"} {
            continue
        }
        if {[regexp {^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$} $statement -> kind range msb lsb names]} {
            foreach name [split $names ","] {
                set name [net_name [string trim $name]]
                if {$range ne ""} {
                    dict set widths $name [list $msb $lsb]
                }
                if {$kind ne "wire"} {
                    set ports($name) $kind
                    if {$range ne ""} {
                        foreach bit [expand $name $msb $lsb] {
                            set ports($bit) $kind
                        }
                    }
                }
            }
            continue
        }
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            # An assign joins two nets, so it is a buffer of its own.
            set name "assign:[net_name $left]"
            set cells($name) ASSIGN
            set pins($name,A) [list [net_name $right]]
            set pins($name,Y) [list [net_name $left]]
            lappend loads([net_name $right]) [list $name A]
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name connections]} {
            continue
        }
        set name [net_name $name]
        set cells($name) $cell
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\{[^\}]*\})|[^()]*?)\s*\)} $connections] {
            set bits {}
            if {[regexp {^\{(.*)\}$} $net -> list]} {
                foreach bit [split $list ","] {
                    lappend bits [net_name [string trim $bit]]
                }
            } elseif {[dict exists $widths [net_name $net]]} {
                lassign [dict get $widths [net_name $net]] msb lsb
                set bits [expand [net_name $net] $msb $lsb]
            } elseif {$net ne ""} {
                set bits [list [net_name $net]]
            }
            # Number a bus pin's bits from the top, as Verilog lists them.
            if {[llength $bits] > 1} {
                set index [llength $bits]
                foreach bit $bits {
                    incr index -1
                    set pins($name,$pin\[$index\]) [list $bit]
                    lappend loads($bit) [list $name "$pin\[$index\]"]
                }
            } else {
                set pins($name,$pin) $bits
                foreach bit $bits {
                    lappend loads($bit) [list $name $pin]
                }
            }
        }
    }
    return $top
}

proc expand {name msb lsb} {
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set index $msb} {$index != $lsb + $step} {incr index $step} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

# Strip the escape of a name, so that a net and a port compare equal.
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        return [string range $text 1 end]
    }
    return $text
}

# Chains

proc is_flop {cell} {
    string match SDFH* $cell
}

proc inverts {cell} {
    regexp {^(INV|CKINV)} $cell
}

proc passes {cell} {
    regexp {^(BUF|HB\d|CKBUF|INV|CKINV|ASSIGN)} $cell
}

# Give the nets that the scan enable port drives through buffers.
proc enable_nets {port} {
    global cells pins loads
    set nets [list $port]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {![info exists loads($net)]} {
            continue
        }
        foreach load $loads($net) {
            lassign $load inst pin
            if {[regexp {^(BUF|ASSIGN)} $cells($inst)] && $pin eq "A"} {
                foreach output $pins($inst,Y) {
                    if {$output ni $nets} {
                        lappend nets $output
                    }
                }
            }
        }
    }
    return $nets
}

# An AND gate whose other input is the scan enable passes the chain in
# shift mode. The top gates each scan output so, to hold the port low in
# functional mode.
proc enable_gate {inst pin} {
    global cells pins enables
    if {![string match AND2* $cells($inst)] || $pin ni {A B}} {
        return 0
    }
    set other [expr {$pin eq "A" ? "B" : "A"}]
    expr {[info exists pins($inst,$other)] && [lindex $pins($inst,$other) 0] in $enables}
}

# Follow a net through buffers, inverters and scan enable gates to the scan
# inputs, block scan inputs and scan outputs that it reaches, and give each
# with the number of inverters on the way.
proc reach {net inversions {seen {}}} {
    global cells pins loads ports blocks
    set found {}
    if {[info exists ports($net)] && $ports($net) eq "output" && [string match scan_out* $net]} {
        lappend found [list port $net $inversions]
    }
    if {![info exists loads($net)]} {
        return $found
    }
    foreach load $loads($net) {
        lassign $load inst pin
        set cell $cells($inst)
        if {[is_flop $cell] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[dict exists $blocks $cell] && [string match scan_in* $pin]} {
            lappend found [list block $inst $pin $inversions]
        } elseif {(([passes $cell] && $pin eq "A") || [enable_gate $inst $pin]) && $inst ni $seen} {
            lappend seen $inst
            set next [expr {$inversions + [inverts $cell]}]
            foreach output $pins($inst,Y) {
                lappend found {*}[reach $output $next $seen]
            }
        }
    }
    return $found
}

proc trace {level netlist out block_chains} {
    global cells pins loads ports blocks
    file mkdir $out

    # Read each block's chains, as its own run of this script wrote them.
    set blocks {}
    foreach path $block_chains {
        foreach line [split [string trim [read_text $path]] "\n"] {
            if {[string match #* $line]} {
                continue
            }
            lassign $line master chain length inversions
            dict set blocks $master $chain [list $length $inversions]
        }
    }

    puts "scan: reading the $level netlist $netlist"
    set top [read_netlist $netlist]
    set ::enables [enable_nets scan_en]
    set flops [lsort [lmap name [array names cells] {expr {[is_flop $cells($name)] ? $name : [continue]}}]]
    set count 0
    while {[info exists ports(scan_in\[$count\])]} {
        incr count
    }
    puts "scan: $top has [array size cells] instances, [llength $flops] scan flops, $count chains"
    if {!$count} {
        fail "$top has no scan_in port"
    }

    set visited [dict create]
    set table "# master chain length inversions\n"
    set order "# chain position flop, from scan_in to scan_out\n"
    set chains {}
    set errors 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length 0
        set inversions 0
        set flop_count 0
        set path {}
        set net "scan_in\[$chain\]"
        set end ""
        while {1} {
            set found [reach $net 0]
            if {[llength $found] != 1} {
                set what [expr {[llength $found] ? "forks to [llength $found] loads" : "reaches no scan input or output"}]
                puts "error: chain $chain $what after $length flops, at net $net"
                foreach item [lrange $found 0 3] {
                    puts "  [lrange $item 0 end-1]"
                }
                incr errors
                break
            }
            set item [lindex $found 0]
            set kind [lindex $item 0]
            incr inversions [lindex $item end]
            if {$kind eq "port"} {
                set end [lindex $item 1]
                break
            }
            set inst [lindex $item 1]
            set key [expr {$kind eq "flop" ? $inst : "$inst/[lindex $item 2]"}]
            if {[dict exists $visited $key]} {
                puts "error: chain $chain meets $key a second time, after $length flops (first in chain [dict get $visited $key])"
                incr errors
                break
            }
            dict set visited $key $chain
            if {$kind eq "flop"} {
                incr length
                incr flop_count
                incr inversions
                lappend path $inst
                set net [lindex $pins($inst,QN) 0]
            } else {
                set pin [lindex $item 2]
                set master $cells($inst)
                set index [regexp -inline {\d+} $pin]
                if {![dict exists $blocks $master $index]} {
                    fail "no chain $index known for block $master"
                }
                lassign [dict get $blocks $master $index] block_length block_inversions
                incr length $block_length
                incr inversions $block_inversions
                lappend path "$inst chain $index"
                set net [lindex $pins($inst,scan_out\[$index\]) 0]
            }
            if {$net eq ""} {
                puts "error: chain $chain ends at [lindex $path end], whose output is not connected"
                incr errors
                break
            }
        }
        if {$end eq ""} {
            continue
        }
        if {$end ne "scan_out\[$chain\]"} {
            puts "error: chain $chain from scan_in\[$chain\] comes out at $end"
            incr errors
            continue
        }
        set parity [expr {$inversions % 2}]
        set inside [expr {$flop_count == $length ? "" : ", $flop_count of them in $top"}]
        set route [expr {[llength $path] == 1 ? "through [lindex $path 0]" : "[lindex $path 0] to [lindex $path end]"}]
        puts [format "scan: chain %d, %d flops%s, %s, %s" $chain $length $inside \
            [expr {$parity ? "inverting" : "not inverting"}] $route]
        append table "$top $chain $length $parity\n"
        set position 0
        foreach stage $path {
            append order "$chain $position $stage\n"
            incr position
        }
        lappend chains [list $chain $length $parity]
    }

    # Every scan flop is on exactly one chain.
    set lost [lmap flop $flops {expr {[dict exists $visited $flop] ? [continue] : $flop}}]
    if {[llength $lost]} {
        puts "error: [llength $lost] scan flops are on no chain, such as [join [lrange $lost 0 2] ", "]"
        incr errors
    }
    if {$errors} {
        fail "$errors faults in the chains of $netlist"
    }
    write_text $out/chains.tsv $table
    write_text $out/order.txt $order
    write_text $out/scan_tb.sv [testbench $top $chains]
    puts "scan: chains in $out/chains.tsv and order.txt, testbench in $out/scan_tb.sv"
}

# Testbench

# Push 0011 four times, the chain number in eight bits and a lone one
# through each chain, and expect them at its scan output after exactly as
# many cycles as the chain has flops, inverted where the chain inverts.
proc testbench {top chains} {
    global ports
    set pattern_bits 40
    set longest 0
    foreach chain $chains {
        set longest [expr {max($longest, [lindex $chain 1])}]
    }
    set count [llength $chains]

    set text "// Scan shift testbench of $top\n\n`timescale 1ns / 1ps\n\nmodule scan_tb;\n\n"
    append text "  localparam CHAINS = $count;\n"
    append text "  localparam PATTERN = $pattern_bits;\n"
    append text "  localparam CYCLES = [expr {$longest + $pattern_bits}];\n\n"
    append text "  reg clk = 1'b0;\n  reg \[CHAINS-1:0\] scan_in;\n  wire \[CHAINS-1:0\] scan_out;\n"
    append text "  integer length \[0:CHAINS-1\];\n  reg inverted \[0:CHAINS-1\];\n"
    append text "  reg \[PATTERN-1:0\] pattern \[0:CHAINS-1\];\n  integer errors \[0:CHAINS-1\];\n"
    append text "  integer cycle;\n  integer chain;\n  integer failed;\n  reg expected;\n\n"

    # Tie every other input. Both clocks shift together at 100 MHz.
    set connections {}
    foreach port [lsort [array names ports]] {
        if {[string match {*\[*} $port] || $ports($port) ne "input"} {
            continue
        }
        switch -glob -- $port {
            clk - pclk {set value clk}
            scan_en - scan_mode {set value "1'b1"}
            rst_n - presetn {set value "1'b1"}
            scan_in {set value scan_in}
            default {set value "'0"}
        }
        lappend connections "    .$port ($value)"
    }
    lappend connections "    .scan_out (scan_out)"
    append text "  $top dut (\n[join $connections ",\n"]\n  );\n\n"
    append text "  always #5 clk = ~clk;\n\n"

    append text "  // chains as traced in the netlist\n  initial begin\n"
    foreach chain $chains {
        lassign $chain index length parity
        set bits "0011001100110011[format %08b [expr {$index % 256}]]0000000100000000"
        append text "    length\[$index\] = $length;\n    inverted\[$index\] = 1'b$parity;\n"
        append text "    pattern\[$index\] = $pattern_bits'b$bits;\n"
    }
    append text "  end\n\n"

    append text {  // shift
  initial begin
    #0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      scan_in[chain] = pattern[chain][PATTERN-1];
    end
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          expected = pattern[chain][PATTERN-1-(cycle-length[chain])] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("error: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain] = errors[chain] + 1;
          end
        end
        scan_in[chain] = cycle < PATTERN ? pattern[chain][PATTERN-1-cycle] : 1'b0;
      end
      if (cycle % 200 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan: chain %0d, %0d flops, %0s, %0d bits wrong", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting", errors[chain]);
      if (errors[chain] != 0) begin
        failed = failed + 1;
      end
    end
    if (failed != 0) begin
      $error("scan: %0d of %0d chains fail", failed, CHAINS);
    end else begin
      $display("scan: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
}
    return $text
}

set step [lindex $argv 0]
switch -- $step {
    models {
        lassign $argv -> out models libs lefs
        write_models $out $models $libs $lefs
    }
    trace {
        lassign $argv -> level netlist out block_chains
        trace $level $netlist $out $block_chains
    }
    default {
        puts stderr "usage: tclsh scan_sim.tcl models OUT_DIR MODEL_FILES LIBS LEFS | trace LEVEL NETLIST OUT_DIR \[BLOCK_CHAINS\]"
        exit 2
    }
}
