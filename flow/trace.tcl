# NETLIST TRACING
# The driver of a net behind buffers, inverters and, for clocks, clock gates: a port name,
# an instance, or empty for a constant or an undriven net.
proc driver_of {net through_gates} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return {}
}

proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return ""
    }
    lassign [driver_of [$iterm getNet] 1] kind name
    return [expr {$kind eq "port" ? $name : ""}]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# First stages of synchronizers: flops whose D comes straight from another clock's flop or
# from the compute reset port. The reset synchronizer's second stage is returned as well.
proc synchronizer_stages {reset_port} {
    set found {}
    set reset_first {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        lassign [driver_of [[$inst findITerm D] getNet] 0] kind source
        if {$kind eq "port" && $source eq $reset_port} {
            lappend found $inst
            lappend reset_first $inst
        } elseif {$kind eq "inst" && [is_flop $source] && [clock_of $source] ne [clock_of $inst]} {
            lappend found $inst
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop $inst]} {
            lassign [driver_of [[$inst findITerm D] getNet] 0] kind source
            if {$kind eq "inst" && $source in $reset_first} {
                lappend found $inst
            }
        }
    }
    return $found
}

# MACROS BY NAME
# Accepts u_NAME3 as well as NAME[3].u_NAME from a generate loop.
proc find_macro {stem index} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp "(^|\\.)u_${stem}${index}(\\.|$)" $name] || [regexp "\\\[${index}\\\]\\.u_${stem}(\\.|$)" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro for u_${stem}${index}, found [llength $found]"
    }
    return [lindex $found 0]
}

# REVISION CELLS
# The revision field's tie cells by bit, as {bit low high readers}, where readers are the cells on
# the low cell's net.
proc revision_cells {pattern} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]] -> bit kind]} {
            dict set found $bit $kind $inst
        }
    }
    if {[dict size $found] != 4} {
        error "expected 4 revision bits, found [dict size $found]"
    }
    set cells {}
    foreach bit [lsort -integer [dict keys $found]] {
        if {![dict exists $found $bit low] || ![dict exists $found $bit high]} {
            error "revision bit $bit lacks its tie-low or tie-high cell"
        }
        set low [dict get $found $bit low]
        set readers {}
        foreach iterm [[[$low findITerm L] getNet] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ni $readers} {
                lappend readers [$iterm getInst]
            }
        }
        if {[llength $readers] != 1} {
            error "revision bit $bit has [llength $readers] reading cells, not one"
        }
        lappend cells [list $bit $low [dict get $found $bit high] $readers]
    }
    return $cells
}

# Repair splits a tie net of several pins and gives each new part a tie cell of its own, after which
# a metal change of the revision cell misses those pins. The cells, the bit's net and its reader are
# therefore kept from the floorplan on.
proc keep_revision_cells {pattern} {
    foreach entry [revision_cells $pattern] {
        lassign $entry bit low high readers
        foreach inst [concat $low $high $readers] {
            $inst setDoNotTouch 1
        }
        [[$low findITerm L] getNet] setDoNotTouch 1
    }
}
