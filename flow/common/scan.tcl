# FLOP SWAP
# The SDFH of the same drive and VT takes the flop's name and nets, with SE on the scan enable.
proc swap_scan_flop {inst drive vt scan_enable} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
}

# CHAINS
# The net a port's own buffer leaves on the inside, or the port's net where it has none.
proc inner_input_net {block name} {
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Thread a chain from a net through the flops; returns the last flop's output net.
proc thread_chain {flops previous} {
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    return $previous
}

# Drive a scan output from a new net: through the port's own buffer where it has one. The RTL ties
# the output low, and the tie goes once nothing else uses it. With rename_tie set, a tie that stays
# and carries the port's name is renamed, since the netlist would otherwise drive the port from the
# tie as well as from the chain.
proc drive_output {block name net rename_tie} {
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set tied ""
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set tied [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
            }
        }
    } else {
        set tied $port_net
        $bterm disconnect
        $bterm connect $net
    }
    if {$tied ne "" && $tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set users [$tied getITerms]
        if {[llength $users] == 1 && [string match TIE* [[[[lindex $users 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $users 0] getInst]
            odb::dbNet_destroy $tied
        } elseif {$rename_tie && [$tied getName] eq $name} {
            $tied rename "[string map {[ _ ] _} $name]_tie"
        }
    }
}

# PORT BUFFERS AFTER THE STITCH
# A port that buffer_ports left wired straight to logic gets its own buffer at its pin; the
# following legalization moves it to a free site.
proc buffer_bare_port {block bterm master} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        return 0
    }
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        return 0
    }
    set name [$bterm getName]
    set safe [string map {[ _ ] _} $name]
    set inst [odb::dbInst_create $block $master "port_buffer_$safe"]
    set inner [odb::dbNet_create $block "port_buffer_${safe}_net"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    } else {
        $bterm connect $inner
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    }
    set box [$bterm getBBox]
    set die [$block getDieArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + 2000), [$die xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + 2000), [$die yMax] - 2000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
}
