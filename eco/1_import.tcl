source [file join [file dirname [info script]] setup.tcl]
read_stage $::env(FECO_START) $eco_build/1_import.sdc.log
set block [ord::get_db_block]
set db [ord::get_db]

# START CELLS
# Fill goes now and comes back in the last step, so it is not listed.
set stream [open $eco_build/start_cells.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $stream [$inst getName]
    }
}
close $stream
remove_fillers

# EDITS
proc layout_net {reference} {
    global block nets
    lassign $reference kind name pin
    switch -- $kind {
        new {
            if {![dict exists $nets $name]} {
                if {[$block findNet $name] ne "NULL"} {
                    error "net $name is already in the database"
                }
                dict set nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $nets $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "leaf register $name is not in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "leaf pin $name/$pin drives no net"
            }
            return $net
        }
        port {
            # An input read through a port buffer is taken after that buffer, as the start cells take it.
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "port $name is not in the database"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set buffered [[$buffer findITerm Y] getNet]
                    dict set ::port_buffers [$buffered getName] $buffer
                    return $buffered
                }
            }
            return $net
        }
    }
    error "unknown net reference $reference"
}

set nets [dict create]
set port_buffers [dict create]
set changed [dict create]
set clock_references [dict create]
set removed {}
set stream [open $::env(FECO_EDITS)]
set edits [split [string trim [read $stream]] "\n"]
close $stream
foreach edit $edits {
    switch -- [lindex $edit 0] {
        cell {
            lassign $edit kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
                error "cannot add $name of $master_name"
            }
            odb::dbInst_create $block $master $name
        }
        connect {
            lassign $edit kind name pin
            set iterm [[$block findInst $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$name has no pin $pin"
            }
            set net [layout_net [lrange $edit 3 end]]
            $iterm connect $net
            dict set changed [$net getName] 1
        }
        rewire {
            # A changed register keeps its placed scan flop, and only its D input moves to the new cone.
            lassign $edit kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "changed register $name is not in the database"
            }
            set iterm [$inst findITerm $pin]
            set old_net [$iterm getNet]
            dict set changed [$old_net getName] 1
            $iterm disconnect
            set net [layout_net [lrange $edit 3 end]]
            $iterm connect $net
            dict set changed [$net getName] 1
            puts "$name/$pin moves from [$old_net getName] to [$net getName]"
        }
        remove {
            lappend removed [lindex $edit 1]
        }
        output {
            # The port keeps its buffer from the start database, whose input moves to the new driver.
            set port_net [[$block findBTerm [lindex $edit 1]] getNet]
            set drivers {}
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers $iterm
                }
            }
            if {[llength $drivers] != 1} {
                error "port [lindex $edit 1] has [llength $drivers] drivers"
            }
            set buffer [[lindex $drivers 0] getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} {
                error "port [lindex $edit 1] is driven by [[$buffer getMaster] getName], not a buffer"
            }
            set input [$buffer findITerm A]
            puts "port [lindex $edit 1]: buffer [$buffer getName] moves from [[$input getNet] getName]"
            dict set changed [[$input getNet] getName] 1
            $input disconnect
            set net [layout_net [lrange $edit 2 end]]
            $input connect $net
            dict set changed [$net getName] 1
        }
        clockref {
            dict set clock_references [lindex $edit 1] [lrange $edit 2 end]
        }
        default {
            error "unknown edit: $edit"
        }
    }
}

# DEAD CELLS
# Cells of the old cones that drive nothing once the registers are rewired go. Each net they touched
# must end with both a driver and a load, or with neither, in which case it goes too.
set touched_nets [dict create]
foreach name $removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "dead cell $name is not in the database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}
set nets_removed 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers == 0 && $loads == 0} {
        odb::dbNet_destroy $net
        dict unset changed $name
        incr nets_removed
    } elseif {$drivers != 1 || $loads == 0} {
        error "net $name is left with $drivers driver(s) and $loads load(s)"
    } else {
        dict set changed $name 1
    }
}
puts "removed [llength $removed] dead cell(s) and $nets_removed net(s)"

# STARTING PLACES
# Each new cell starts at the mean of the pins it connects to, repeated until the cone settles.
# The placement step then legalizes them with every start cell held.
set added [added_cells]
set placed [dict create]
proc pin_place {iterm} {
    global placed
    set inst [$iterm getInst]
    if {[dict exists $placed $inst]} {
        return [dict get $placed $inst]
    }
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            # A net of the start database pulls by its driver alone, not by its other loads.
            set new_net [dict exists $nets [$net getName]]
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || (!$new_net && ![$other isOutputSignal])} {
                    continue
                }
                set place [pin_place $other]
                if {$place ne ""} {
                    incr sum_x [lindex $place 0]
                    incr sum_y [lindex $place 1]
                    incr count
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] valid x y
                if {$valid} {
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count > 0} {
            dict set placed $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
# A new cell that reads an input behind its port buffer goes beside that buffer, so that the start
# paths from the port keep a short net. This is done where the port feeds one or two new cells: the
# 16 loads of hresetn, on the 2 ns fabric clock, stay at their means.
dict for {name buffer} $port_buffers {
    set readers {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {[lsearch -exact $added [$iterm getInst]] >= 0} {
            lappend readers [$iterm getInst]
        }
    }
    if {[llength $readers] <= 2} {
        set box [$buffer getBBox]
        foreach inst $readers {
            dict set placed $inst [list [$box xMin] [$box yMin]]
            puts "[$inst getName] goes beside port buffer [$buffer getName]"
        }
    }
}

foreach inst $added {
    if {![dict exists $placed $inst]} {
        error "[$inst getName] connects to nothing placed"
    }
    lassign [dict get $placed $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# CLOCK
# The nearest register on the same clock lends its leaf net.
dict for {name references} $clock_references {
    set inst [$block findInst $name]
    lassign [dict get $placed $inst] x y
    set best ""
    foreach reference $references {
        set other [$block findInst $reference]
        set box [$other getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    set leaf [[[lindex $best 1] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    dict set changed [$leaf getName] 1
    puts [format "%s clocked from %s (%s), %.1f um away" $name [$leaf getName] [[lindex $best 1] getName] \
        [expr {[lindex $best 0] / 1000.0}]]
}
global_connect

# CHECKS
set unconnected 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            puts "unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected pin(s) of the patch left unconnected"
}
puts "imported [llength $added] cell(s) and [dict size $nets] net(s); [dict size $changed] net(s) to route"
set stream [open $eco_build/changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] "\n"]
close $stream
write_db $eco_build/1_import.odb
