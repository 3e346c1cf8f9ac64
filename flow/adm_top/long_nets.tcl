# Long crossbar and slice reset nets, held on M5 to M7 while the global router runs, as in the
# global-route stage.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
        return 0
    }
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc mark_long_nets {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set crossbar {}
    set frontier {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [string match xbar_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $crossbar $net]} continue
        dict set crossbar $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }

    set frontier {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend frontier [[$inst findITerm rst_n] getNet]
        }
    }
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $crossbar $net]} continue
        dict set crossbar $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![string match slice_reset_buffer* [$inst getName]]
                && [string match BUF* [[$inst getMaster] getName]]} {
                lappend frontier [[$inst findITerm A] getNet]
            }
        }
    }

    set long_nets {}
    dict for {net unused} $crossbar {
        if {[$net getSigType] eq "SIGNAL" && [net_span $net] > 50 * $micron} {
            lappend long_nets $net
            $net setSigType CLOCK
        }
    }
    puts "long nets: [llength $long_nets] of [dict size $crossbar] crossbar and slice reset nets on M5 to M7"
    return $long_nets
}

proc unmark_long_nets {long_nets} {
    foreach net $long_nets {
        $net setSigType SIGNAL
    }
}
