source [file join [file dirname [info script]] .. common scan.tcl]

# SCAN STITCH
# The clk flops are split into eight horizontal bands of equal count, one for each top chain, and
# every band goes ahead of the slices, from scan_in[i] to u_slice_0. The links between slices stay
# as the RTL has them. The mgmt_clk flops form chain 8 on their own. Each band runs east along its
# upper half and back west along its lower half, so both ends face the west-side scan pins.
set block [ord::get_db_block]
set chains 8

# Clock port behind a flop, through buffers, inverters and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

set domains {clk {} mgmt_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port $inst]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D cone reaches a flop of the other clock within a few gates. This also takes in the
# FIFO read registers behind their word multiplexer, which does no harm: such flops are only kept
# away from the chain ends.
proc foreign_source {inst port depth} {
    set stack [list [list [[$inst findITerm D] getNet] 0]]
    set seen {}
    while {[llength $stack]} {
        lassign [lindex $stack end] net level
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            set other [clock_port $source]
            if {$other ne "" && $other ne $port} {
                return 1
            }
            continue
        }
        if {$level >= $depth} continue
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                lappend stack [list [$iterm getNet] [expr {$level + 1}]]
            }
        }
    }
    return 0
}

set first_stages {}
dict for {port flops} $domains {
    foreach entry $flops {
        set inst [lindex $entry 0]
        if {[foreign_source $inst $port 3]} {
            dict set first_stages [$inst getName] 1
        }
    }
}
puts "scan: [dict size $first_stages] flops take data from the other clock"

# Upper half east, lower half west. A chain must not end on a synchronizer's first stage, since its
# output would then leave the synchronizer, so the last flop that is not one moves to the end.
proc snake {band} {
    global first_stages
    set band [lsort -integer -index 2 $band]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    set order [concat $upper $lower]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $order $index 0] getName]]} break
    }
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    set last [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $last
    return [lmap entry $order {lindex $entry 0}]
}

proc check_end {flops chain} {
    global first_stages
    set last [[lindex $flops end] getName]
    if {[dict exists $first_stages $last]} {
        error "chain $chain ends on the synchronizer first stage $last"
    }
}

# CLK CHAINS 0 TO 7
set core [lsort -integer -decreasing -index 2 [dict get $domains clk]]
set total [llength $core]
set head [$block findInst u_slice_0]
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [snake [lrange $core [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]]
    check_end $flops $chain
    set slice_in [$head findITerm "scan_in\[$chain\]"]
    set first [inner_input_net $block "scan_in\[$chain\]"]
    $slice_in disconnect
    $slice_in connect [thread_chain $flops $first]
    puts "scan: chain $chain holds [llength $flops] top flops ahead of u_slice_0"
}

# MGMT_CLK CHAIN 8
set flops [snake [dict get $domains mgmt_clk]]
check_end $flops 8
drive_output $block "scan_out\[8\]" [thread_chain $flops [inner_input_net $block "scan_in\[8\]"]] 1
puts "scan: chain 8 holds [llength $flops] top flops"

# PORT BUFFERS AFTER THE STITCH
# buffer_ports left scan_en (under case analysis) and the scan ports that the RTL leaves open, ties
# low or wires only to slices without a buffer. Each such port gets its own buffer at its pin here,
# and legalization moves it to a free site.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set bare 0
foreach bterm [$block getBTerms] {
    if {[string match scan* [$bterm getName]]} {
        incr bare [buffer_bare_port $block $bterm $buffer_master]
    }
}
puts "scan: port buffers added after the stitch: $bare"

# A net that carries a port's name must be that port's net, or the netlist aliases the two.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$net getId] != [[$bterm getNet] getId]} {
        error "net [$net getName] is not the net of the port of that name"
    }
}
