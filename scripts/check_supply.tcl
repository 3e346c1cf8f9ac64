# Every supply pin of every instance must sit on a supply net of its own kind, and each supply
# net's shapes must form one grid that reaches every cell.
# Usage: DATABASE=FILE [CUT=INSTANCE] openroad -exit -no_init scripts/check_supply.tcl
set database $::env(DATABASE)
set cut [expr {[info exists ::env(CUT)] ? $::env(CUT) : ""}]
read_db $database
set block [ord::get_db_block]

# A bad input for the check's own test: cut one instance's supply pin in memory. CUT=any takes
# the first standard cell.
if {$cut ne ""} {
    if {$cut eq "any"} {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                break
            }
        }
    } else {
        set inst [$block findInst $cut]
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
        }
    }
}

set misses 0
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr misses
            if {$misses <= 10} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "check_supply: $pins supply pins, $misses not on a supply net of their kind"
if {$misses > 0} {
    exit 1
}

# GRID
# The database must be legalized: a globally placed cell lies off its rails and fails here.
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "check_supply: VDD and VSS grids connected"
