source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set base_def $::env(METAL_ECO_BASE)
set change_list $::env(METAL_ECO_CHANGES)
set spare_record $::env(METAL_ECO_SPARES)
set out $::env(METAL_ECO_OUT)
set eco_bottom_layer [expr {[info exists ::env(METAL_ECO_BOTTOM)] ? $::env(METAL_ECO_BOTTOM) : "M1"}]
set eco_top_layer [expr {[info exists ::env(METAL_ECO_TOP)] ? $::env(METAL_ECO_TOP) : "M3"}]
file mkdir $out

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $base_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BASE LAYERS
# Every cell with its master, place and orientation, to prove after the edits that only metal changed.
proc cell_list {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $cells]
}
set base_cells [cell_list]

# DEF NET ENTRIES
# First and last line of each named net's entry in the NETS section.
proc net_entries {path names} {
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    set entries [dict create]
    set in_nets 0
    set current ""
    set start 0
    set index 0
    foreach line $lines {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} {
                set in_nets 1
            }
        } elseif {$line eq "END NETS"} {
            break
        } elseif {[string match "    - *" $line]} {
            set name [lindex [split $line " "] 5]
            set current [expr {[dict exists $names $name] ? $name : ""}]
            set start $index
        }
        if {$in_nets && $current ne "" && [string match "* ;" $line]} {
            dict set entries $current [list $start $index]
            set current ""
        }
        incr index
    }
    return [list $lines $entries]
}

# WIRE GEOMETRY
# Shapes as {layer x0 y0 x1 y1} in database units, of DEF wiring statements and of pins.
proc statement_shapes {body} {
    set tech [[ord::get_db] getTech]
    set tokens [string map {( " " ) " "} $body]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {[lindex $tokens 1] eq "TAPER"} {
        set tokens [lreplace $tokens 1 1]
    }
    lassign [lrange $tokens 1 2] x y
    set rest [lrange $tokens 3 end]
    set half [expr {[$layer getWidth] / 2}]
    if {[lindex $rest 0] eq "RECT"} {
        lassign [lrange $rest 1 4] a b c d
        return [list [list [$layer getName] [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]]
    }
    if {[llength $rest] == 1} {
        set via [$tech findVia [lindex $rest 0]]
        if {$via eq "NULL"} {
            set via [[ord::get_db_block] findVia [lindex $rest 0]]
        }
        if {$via eq "NULL"} {
            error "unknown via [lindex $rest 0] in '$body'"
        }
        set shapes {}
        foreach box [$via getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        return $shapes
    }
    if {[llength $rest] != 2} {
        error "unread wiring statement '$body'"
    }
    lassign $rest x2 y2
    if {$x2 eq "*"} {
        set x2 $x
    }
    if {$y2 eq "*"} {
        set y2 $y
    }
    return [list [list [$layer getName] [expr {min($x, $x2) - $half}] [expr {min($y, $y2) - $half}] \
        [expr {max($x, $x2) + $half}] [expr {max($y, $y2) + $half}]]]
}

# The two end boxes of a wire statement, or nothing for a via or a patch.
proc statement_ends {body} {
    set tech [[ord::get_db] getTech]
    set tokens [string map {( " " ) " "} $body]
    if {[lindex $tokens 1] eq "TAPER"} {
        set tokens [lreplace $tokens 1 1]
    }
    if {[llength $tokens] != 5 || [lsearch -exact $tokens RECT] >= 0} {
        return {}
    }
    lassign $tokens name x y x2 y2
    if {$x2 eq "*"} {
        set x2 $x
    }
    if {$y2 eq "*"} {
        set y2 $y
    }
    set half [expr {[[$tech findLayer $name] getWidth] / 2}]
    return [list [list $name [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
        [list $name [expr {$x2 - $half}] [expr {$y2 - $half}] [expr {$x2 + $half}] [expr {$y2 + $half}]]]
}

# Points of a statement: a wire's two ends as {layer x0 y0 x1 y1}, a via's place on each of its
# metals as {layer x y x y}.
proc statement_points {body shape_list} {
    set tokens [string map {( " " ) " "} $body]
    if {[lindex $tokens 1] eq "TAPER"} {
        set tokens [lreplace $tokens 1 1]
    }
    if {[lsearch -exact $tokens RECT] >= 0} {
        return {}
    }
    lassign $tokens name x y x2 y2
    if {[llength $tokens] == 5} {
        set x2 [expr {$x2 eq "*" ? $x : $x2}]
        set y2 [expr {$y2 eq "*" ? $y : $y2}]
        return [list [list wire $name $x $y $x2 $y2]]
    }
    set result {}
    foreach layer [lsort -unique [lmap shape $shape_list {lindex $shape 0}]] {
        if {[string match M* $layer]} {
            lappend result [list via $layer $x $y $x $y]
        }
    }
    return $result
}

# Whether a point on a layer is one of the points of other statements, or on the span of a wire.
proc point_on {layer px py others} {
    foreach other $others {
        lassign $other kind other_layer a b c d
        if {$other_layer eq $layer && $px >= min($a, $c) && $px <= max($a, $c) && $py >= min($b, $d)
            && $py <= max($b, $d)} {
            return 1
        }
    }
    return 0
}

proc shapes_touch {first second} {
    foreach a $first {
        foreach b $second {
            if {[lindex $a 0] eq [lindex $b 0] && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]
                && [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]} {
                return 1
            }
        }
    }
    return 0
}

proc iterm_shapes {iterm} {
    set transform [[$iterm getInst] getTransform]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

proc net_pin_shapes {net} {
    set shapes {}
    foreach iterm [$net getITerms] {
        lappend shapes {*}[iterm_shapes $iterm]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# Each statement of a DEF net's wiring as written, without its keyword and semicolon.
proc wiring_statements {lines} {
    set statements {}
    foreach line $lines {
        set text [string trimleft $line]
        if {[string match "+ ROUTED *" $text]} {
            set body [string range $text 9 end]
        } elseif {[string match "NEW *" $text]} {
            set body [string range $text 4 end]
        } else {
            continue
        }
        if {[string match "* ;" $body]} {
            set body [string range $body 0 end-2]
        }
        lappend statements $body
    }
    return $statements
}

# EDIT COMMANDS
# A change list uses only these, so each changed net and spare is recorded.
set changed_nets [dict create]
set lost_pins [dict create]
set moved_pins {}
set spares_used {}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc eco_pin {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    return $iterm
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc eco_new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    dict set ::changed_nets $name 1
    return $net
}

# Moves a pin to a net, after taking it off its own.
proc eco_connect {inst_name pin net_name} {
    set iterm [eco_pin $inst_name $pin]
    set net [eco_net $net_name]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        error "net $net_name is not a signal net"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
        dict lappend ::lost_pins [$old getName] {*}[iterm_shapes $iterm]
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed_nets $net_name 1
    lappend ::moved_pins "$inst_name/$pin"
    puts "connect $inst_name/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

proc eco_disconnect {inst_name pin} {
    set iterm [eco_pin $inst_name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
        dict lappend ::lost_pins [$old getName] {*}[iterm_shapes $iterm]
        $iterm disconnect
        lappend ::moved_pins "$inst_name/$pin"
        puts "disconnect $inst_name/$pin from [$old getName]"
    }
}

proc eco_driver {net_name} {
    foreach iterm [[eco_net $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco_loads {net_name} {
    set loads {}
    foreach iterm [[eco_net $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_centre {inst_name} {
    set box [[eco_inst $inst_name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES
# The record of the spare stage gives cluster and master. A spare is free while its output is open
# and every input other than the clock is on a tie net of its own cluster.
set spare_cells {}
set stream [open $spare_record]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master x y orient cluster clock role
    if {$role eq "gate" || $role eq "flop"} {
        lappend spare_cells [list $name $master $cluster $role]
    }
}
close $stream
puts "spare record: [llength $spare_cells] spare gates and flops"

proc spare_is_free {inst cluster} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
            if {$net eq "NULL" || ![string match "${cluster}_tielox1_*_net" [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

# Takes the free spare of a master from the cluster nearest to a point in database units.
proc eco_spare {master x y} {
    set best ""
    set best_distance 0
    foreach entry $::spare_cells {
        lassign $entry name spare_master cluster role
        if {$spare_master ne $master || [lsearch -exact $::spares_used $name] >= 0} {
            continue
        }
        set inst [eco_inst $name]
        if {![spare_is_free $inst $cluster]} {
            continue
        }
        lassign [eco_centre $name] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $master"
    }
    lappend ::spares_used $best
    puts [format "spare %s (%s), %.2f um from %.2f %.2f" $best $master [expr {$best_distance / double($::dbu)}] \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    return $best
}

# Takes a named spare, which must be free, for a change list that picks its spares by plan.
proc eco_spare_named {name} {
    set entry [lsearch -inline -index 0 $::spare_cells $name]
    if {$entry eq ""} {
        error "$name is no spare gate or flop of the record"
    }
    lassign $entry name master cluster role
    if {[lsearch -exact $::spares_used $name] >= 0 || ![spare_is_free [eco_inst $name] $cluster]} {
        error "spare $name is not free"
    }
    lappend ::spares_used $name
    lassign [eco_centre $name] x y
    puts [format "spare %s (%s) at %.2f %.2f" $name $master [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    return $name
}

# A change list may name the old pin that a net's new pins are routed to (see HOLD), where the
# nearest one lies in a crowded spot.
set anchors [dict create]
proc eco_anchor {net_name inst_name pin} {
    eco_pin $inst_name $pin
    dict set ::anchors $net_name [list $inst_name $pin]
}

# CHANGE LIST
source $change_list
if {[dict size $changed_nets] == 0} {
    error "$change_list changes no net"
}
if {[cell_list] ne $base_cells} {
    error "$change_list changed a cell, its place or its master; a metal-only change may only rewire"
}

# WIRING OF THE CHANGED NETS
# A changed net keeps its base wiring but for the branches that led to pins it lost. Those are cut
# back from the lost pin only as far as the ECO's own layers reach, so a branch on a held layer
# stays, open at its end. A net left with one pin loses all its wiring on the ECO's layers.
set eco_layers {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getName] eq $eco_bottom_layer} {
        set inside 1
    }
    if {$inside && [$layer getType] in {ROUTING CUT}} {
        lappend eco_layers [$layer getName]
    }
    if {[$layer getName] eq $eco_top_layer} {
        break
    }
}
puts "ECO layers: $eco_layers"

# Number of separate pieces of wiring that hold pins.
proc pin_components {alive neighbours on_pin} {
    set count [llength $alive]
    set seen [lrepeat $count 0]
    set pieces 0
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $on_pin $i] || ![lindex $alive $i] || [lindex $seen $i]} {
            continue
        }
        incr pieces
        set stack [list $i]
        lset seen $i 1
        while {[llength $stack] > 0} {
            set j [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            foreach k [lindex $neighbours $j] {
                if {[lindex $alive $k] && ![lindex $seen $k]} {
                    lset seen $k 1
                    lappend stack $k
                }
            }
        }
    }
    return $pieces
}

proc kept_wiring {net statements lost_pins} {
    set pins [net_pin_shapes $net]
    set guard [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    set count [llength $statements]
    set shapes [lmap body $statements {statement_shapes $body}]
    set ends [lmap body $statements {statement_ends $body}]
    set points {}
    foreach body $statements shape_list $shapes {
        lappend points [statement_points $body $shape_list]
    }
    set patch [lmap body $statements {string match "* RECT *" $body}]
    set alive [lrepeat $count 1]
    set on_eco_layers {}
    set on_pin {}
    for {set i 0} {$i < $count} {incr i} {
        set inside 1
        foreach shape [lindex $shapes $i] {
            if {[lindex $shape 0] ni $::eco_layers} {
                set inside 0
            }
        }
        lappend on_eco_layers $inside
        lappend on_pin [expr {$guard && [shapes_touch [lindex $shapes $i] $pins]}]
    }
    set neighbours {}
    for {set i 0} {$i < $count} {incr i} {
        set found {}
        for {set j 0} {$j < $count} {incr j} {
            if {$i != $j && [shapes_touch [lindex $shapes $i] [lindex $shapes $j]]} {
                lappend found $j
            }
        }
        lappend neighbours $found
    }

    # Cut back from the lost pins, or from every statement of a net left with one pin. A statement on
    # the ECO's layers goes if the remaining pins stay joined without it. The cut stops at a held
    # layer, and a held via's pad that is left bare is an open end, which the net's new pins join.
    set frontier {}
    for {set i 0} {$i < $count} {incr i} {
        if {!$guard || [shapes_touch [lindex $shapes $i] $lost_pins]} {
            lappend frontier $i
        }
    }
    set components [pin_components $alive $neighbours $on_pin]
    while {[llength $frontier] > 0} {
        set i [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {![lindex $alive $i] || [lindex $patch $i] || ![lindex $on_eco_layers $i] || [lindex $on_pin $i]} {
            continue
        }

        # A wire goes with at most one end in use, and a via with a bare pad. A wire's end is in use
        # where another statement ends, has its via or passes, since wires join at their points.
        if {$guard && ![shapes_touch [lindex $shapes $i] $lost_pins]} {
            set in_use 0
            if {[llength [lindex $ends $i]] > 0} {
                set needed 2
                lassign [lindex $points $i 0] kind layer x0 y0 x1 y1
                foreach {px py} [list $x0 $y0 $x1 $y1] {
                    foreach j [lindex $neighbours $i] {
                        if {[lindex $alive $j] && ![lindex $patch $j] && [point_on $layer $px $py [lindex $points $j]]} {
                            incr in_use
                            break
                        }
                    }
                }
            } else {
                set pieces [lsearch -all -inline -regexp -index 0 [lindex $shapes $i] {^M[0-9]}]
                set needed [llength $pieces]
                foreach piece $pieces {
                    set used [shapes_touch [list $piece] $pins]
                    foreach j [lindex $neighbours $i] {
                        if {[lindex $alive $j] && ![lindex $patch $j] && [shapes_touch [list $piece] [lindex $shapes $j]]} {
                            set used 1
                        }
                    }
                    incr in_use $used
                }
            }
            if {$in_use >= $needed} {
                continue
            }
        }
        lset alive $i 0
        if {[pin_components $alive $neighbours $on_pin] > $components} {
            lset alive $i 1
            continue
        }
        foreach j [lindex $neighbours $i] {
            if {[lindex $alive $j]} {
                lappend frontier $j
            }
        }
    }

    # A via whose wire on one of its metals was cut leaves a pad there below minimum area. It goes
    # too, where the pins stay joined without it, as it does between two wires of one layer.
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            set shapes_i [lindex $shapes $i]
            if {![lindex $alive $i] || [lindex $patch $i] || ![lindex $on_eco_layers $i] || [llength $shapes_i] < 3} {
                continue
            }
            set bare 0
            foreach pad [lsearch -all -inline -regexp -index 0 $shapes_i {^M[0-9]}] {
                set joined_pad 0
                foreach j [lindex $neighbours $i] {
                    if {[lindex $alive $j] && ![lindex $patch $j] && [shapes_touch [list $pad] [lindex $shapes $j]]} {
                        set joined_pad 1
                    }
                }
                if {!$joined_pad && ![shapes_touch [list $pad] $pins]} {
                    set bare 1
                }
            }
            if {!$bare} {
                continue
            }
            lset alive $i 0
            if {[pin_components $alive $neighbours $on_pin] > $components} {
                lset alive $i 1
                continue
            }
            set changed 1
        }
    }

    # A patch goes with the last wire it lies on.
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $patch $i] || ![lindex $on_eco_layers $i]} {
            continue
        }
        set carried 0
        foreach j [lindex $neighbours $i] {
            if {[lindex $alive $j] && ![lindex $patch $j]} {
                set carried 1
            }
        }
        if {!$carried} {
            lset alive $i 0
        }
    }
    set kept {}
    set kept_shapes {}
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $alive $i]} {
            lappend kept [lindex $statements $i]
            lappend kept_shapes {*}[lindex $shapes $i]
        }
    }

    # Whether the kept wiring alone still joins every pin.
    set joined [expr {$guard && [pin_components $alive $neighbours $on_pin] == 1}]
    foreach iterm [$net getITerms] {
        if {![shapes_touch [iterm_shapes $iterm] $kept_shapes]} {
            set joined 0
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        set joined 0
    }
    return [list $kept $joined]
}

lassign [net_entries $base_def $changed_nets] base_lines base_entries
set kept_statements [dict create]
set joined_nets [dict create]
foreach name [dict keys $changed_nets] {
    set net [eco_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set statements {}
    if {[dict exists $base_entries $name]} {
        lassign [dict get $base_entries $name] start end
        set statements [wiring_statements [lrange $base_lines $start $end]]
    }
    set lost {}
    if {[dict exists $lost_pins $name]} {
        set lost [dict get $lost_pins $name]
    }
    lassign [kept_wiring $net $statements $lost] kept joined
    dict set kept_statements $name $kept
    dict set joined_nets $name $joined
    puts "changed net $name: [llength [$net getITerms]] pin(s), keeps [llength $kept] of [llength $statements]\
        wiring statement(s)[expr {$joined ? ", which join all its pins" : ""}]"
}
unset base_lines
write_def $out/patched.def

# HOLD
# The router moves neighbouring wires, whatever their wire type. Every other net becomes special in
# this scratch session, its shapes copied to special wires, so it is a fixed obstacle and nothing of it
# can change. Only the changed nets' wiring leaves this session.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets: $held"

# The kept wiring of a changed net stays its own, as special wires of the net, so that the router
# keeps other nets off it. The router does not count special wires as joining pins, so a net routed
# over its kept wiring gets every pin reached again, which leaves markers in crowded rows. A net
# whose kept wiring joins all its pins is therefore held and not routed again. A net that gains
# pins is held with its old ones, and a tap net routes the new pins to the old pin nearest them,
# the anchor. The anchor's own branch of kept wiring stays out of the scratch session, so that the
# router reaches the anchor freely, and returns with the net's other kept wiring in the splice.
proc kept_swire {net statements} {
    set tech [[ord::get_db] getTech]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach body $statements {
        set tokens [string map {( " " ) " "} $body]
        if {[llength $tokens] == 4 && ![string match "*RECT*" $body]} {
            set via [$tech findVia [lindex $tokens 3]]
            if {$via eq "NULL"} {
                set via [[ord::get_db_block] findVia [lindex $tokens 3]]
            }
            odb::dbSBox_create $swire $via [lindex $tokens 1] [lindex $tokens 2] NONE
            continue
        }
        foreach box [statement_shapes $body] {
            lassign $box layer x0 y0 x1 y1
            odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        }
    }
    return $swire
}

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    set shapes [iterm_shapes $iterm]
    if {[llength $shapes] == 0} {
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set kept_swires {}
set tap_nets [dict create]
foreach name [dict keys $changed_nets] {
    set kept [dict get $kept_statements $name]
    if {[llength $kept] == 0} {
        continue
    }
    set net [eco_net $name]
    if {[dict get $joined_nets $name]} {
        lappend kept_swires [kept_swire $net $kept]
        $net setSpecial
        continue
    }

    # Old pins are those that the kept wiring reaches.
    set kept_shapes {}
    foreach body $kept {
        lappend kept_shapes {*}[statement_shapes $body]
    }
    set old_pins {}
    set new_pins {}
    foreach iterm [$net getITerms] {
        if {[shapes_touch [iterm_shapes $iterm] $kept_shapes]} {
            lappend old_pins $iterm
        } else {
            lappend new_pins $iterm
        }
    }
    if {[llength $new_pins] == 0 || [llength [$net getBTerms]] > 0} {
        lappend kept_swires [kept_swire $net $kept]
        continue
    }

    # Open ends: a held via whose pad on the ECO's layers meets no other kept wiring and no pin, where
    # the cut back from a lost pin reached a held layer. The new pins join the net there, so that the
    # held wiring serves them and no wiring is left that serves no pin.
    set pins_now [net_pin_shapes $net]
    set open_ends {}
    foreach body $kept {
        set shapes_body [statement_shapes $body]
        set held_layer 0
        foreach shape $shapes_body {
            if {[lindex $shape 0] ni $::eco_layers} {
                set held_layer 1
            }
        }
        if {!$held_layer} {
            continue
        }
        foreach pad $shapes_body {
            if {[lindex $pad 0] ni $::eco_layers || ![string match M* [lindex $pad 0]]} {
                continue
            }
            set joined_pad [shapes_touch [list $pad] $pins_now]
            foreach other $kept {
                if {$other ne $body && [shapes_touch [list $pad] [statement_shapes $other]]} {
                    set joined_pad 1
                }
            }
            if {!$joined_pad} {
                lappend open_ends [list $body $pad]
            }
        }
    }

    set tap [odb::dbNet_create $block "${name}_eco_tap"]
    $tap setSigType SIGNAL
    set moved {}
    set end_term ""
    set end_centre ""
    if {[llength $open_ends] > 0} {
        set best ""
        foreach end $open_ends {
            lassign [lindex $end 1] layer x0 y0 x1 y1
            foreach pin $new_pins {
                lassign [pin_centre $pin] nx ny
                set distance [expr {abs(($x0 + $x1) / 2 - $nx) + abs(($y0 + $y1) / 2 - $ny)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set chosen $end
                }
            }
        }
        lassign $chosen end_statement end_pad
        lappend kept_swires [kept_swire $net [lsearch -all -inline -not -exact $kept $end_statement]]
        lassign $end_pad layer x0 y0 x1 y1
        set end_term [odb::dbBTerm_create $tap "${name}_eco_end"]
        $end_term setIoType INOUT
        $end_term setSigType SIGNAL
        set end_pin [odb::dbBPin_create $end_term]
        odb::dbBox_create $end_pin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
        $end_pin setPlacementStatus FIRM
        set target [format "the open end on %s at %.3f %.3f" $layer [expr {($x0 + $x1) / 2.0 / $dbu}] \
            [expr {($y0 + $y1) / 2.0 / $dbu}]]
        set tokens [string map {( " " ) " "} $end_statement]
        set end_centre [list $layer [lindex $tokens 1] [lindex $tokens 2] $x0 $y0 $x1 $y1]
        set anchor_pins {}
    } elseif {[llength $old_pins] > 0} {
        set anchor ""
        set best 0
        foreach old $old_pins {
            lassign [pin_centre $old] ox oy
            foreach pin $new_pins {
                lassign [pin_centre $pin] nx ny
                set distance [expr {abs($ox - $nx) + abs($oy - $ny)}]
                if {$anchor eq "" || $distance < $best} {
                    set anchor $old
                    set best $distance
                }
            }
        }
        if {[dict exists $anchors $name]} {
            set anchor [eco_pin {*}[dict get $anchors $name]]
            if {[lsearch -exact $old_pins $anchor] < 0} {
                error "anchor [dict get $anchors $name] is no pin that the kept wiring of $name reaches"
            }
            lassign [pin_centre $anchor] ox oy
            lassign [pin_centre [lindex $new_pins 0]] nx ny
            set best [expr {abs($ox - $nx) + abs($oy - $ny)}]
        }
        set anchor_shapes [iterm_shapes $anchor]
        set held_statements {}
        foreach body $kept {
            if {![shapes_touch [statement_shapes $body] $anchor_shapes]} {
                lappend held_statements $body
            }
        }
        lappend kept_swires [kept_swire $net $held_statements]
        set target "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
        set anchor_pins [list $anchor]
    } else {
        odb::dbNet_destroy $tap
        lappend kept_swires [kept_swire $net $kept]
        continue
    }
    $net setSpecial
    foreach iterm [concat $new_pins $anchor_pins] {
        $iterm disconnect
        $iterm connect $tap
        lappend moved [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set tap_nets $name [list [$tap getName] $moved $end_term $end_centre]
    puts [format "tap net of %s: %d new pin(s) to %s, %.2f um away" $name [llength $new_pins] $target \
        [expr {$best / double($dbu)}]]
}

# ROUTE THE CHANGED NETS
set_routing_layers -signal M2-$eco_top_layer
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc $out/route.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route of the changed nets leaves $violations violation(s)"

# The router reaches every pin of a changed net again, also those that the kept wiring joins, and
# can leave markers there in crowded rows. The router's hook mends them on the changed nets alone,
# since every other net is held, and gives the count that remains.
if {$violations > 0 && [info exists ::env(PNR_ROUTE_MEND)] && $::env(PNR_ROUTE_MEND) ne ""} {
    source $::env(PNR_ROUTE_MEND)
    puts "after mending, $violations violation(s) remain"
}
if {$violations > 0} {
    error "$violations routing violation(s), see $out/route.drc.rpt"
}
foreach swire $kept_swires {
    odb::dbSWire_destroy $swire
}
foreach name [dict keys $changed_nets] {
    if {[[eco_net $name] isSpecial]} {
        [eco_net $name] clearSpecial
    }
}

# Each tap net's pins go back to their net. Its wiring stays under the tap's name for the splice.
dict for {name entry} $tap_nets {
    lassign $entry tap_name moved end_term
    if {[[eco_net $tap_name] getWire] eq "NULL"} {
        error "tap net $tap_name was not routed"
    }
    if {$end_term ne ""} {
        odb::dbBTerm_destroy $end_term
    }
    foreach pin $moved {
        set iterm [eco_pin {*}$pin]
        $iterm disconnect
        $iterm connect [eco_net $name]
    }
}
foreach name [dict keys $changed_nets] {
    set net [eco_net $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL" && [llength [dict get $kept_statements $name]] == 0} {
        error "changed net $name was not routed"
    }
}
write_def $out/scratch.def

# SPLICE
# Each changed net's entry in the patched DEF gives way to its connections from the scratch DEF,
# with the kept wiring as the base wrote it and then the new wiring.
set scratch_names $changed_nets
dict for {name entry} $tap_nets {
    dict set scratch_names [lindex $entry 0] 1
}
lassign [net_entries $out/scratch.def $scratch_names] scratch_lines scratch_entries
lassign [net_entries $out/patched.def $changed_nets] patched_lines patched_entries
foreach name [dict keys $changed_nets] {
    if {![dict exists $scratch_entries $name] || ![dict exists $patched_entries $name]} {
        error "changed net $name is missing from a DEF's NETS"
    }
}
# A tap's wire that ends inside an open end's pad ends at the via's centre instead, so that the via
# is a joint of the wiring and leaves no stub.
proc snap_to_end {body centre} {
    if {$centre eq "" || [llength [statement_ends $body]] == 0} {
        return $body
    }
    lassign $centre layer cx cy x0 y0 x1 y1
    set tokens [string map {( " " ) " "} $body]
    lassign $tokens name x y x2 y2
    if {$name ne $layer} {
        return $body
    }
    set x2 [expr {$x2 eq "*" ? $x : $x2}]
    set y2 [expr {$y2 eq "*" ? $y : $y2}]
    foreach end {0 1} {
        set px [expr {$end ? $x2 : $x}]
        set py [expr {$end ? $y2 : $y}]
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 && ($px == $cx || $py == $cy)} {
            if {$end} {
                set x2 $cx
                set y2 $cy
            } else {
                set x $cx
                set y $cy
            }
        }
    }
    if {$x != $x2 && $y != $y2} {
        return $body
    }
    return "$name ( $x $y ) ( [expr {$x2 == $x ? "*" : $x2}] [expr {$y2 == $y ? "*" : $y2}] )"
}

proc spliced_entry {lines kept} {
    set header {}
    foreach line $lines {
        if {[string match "+ ROUTED *" [string trimleft $line]]} {
            break
        }
        lappend header $line
    }
    if {[string match "* ;" [lindex $header end]]} {
        lset header end [string range [lindex $header end] 0 end-2]
    }
    set statements [concat $kept [wiring_statements $lines]]
    if {[llength $statements] == 0} {
        lset header end "[lindex $header end] ;"
        return $header
    }
    set entry $header
    set keyword "+ ROUTED"
    foreach body $statements {
        lappend entry "      $keyword $body"
        set keyword NEW
    }
    lset entry end "[lindex $entry end] ;"
    return $entry
}
set spliced {}
set from 0
foreach entry [lsort -integer -index 1 [lmap name [dict keys $changed_nets] {list $name {*}[dict get $patched_entries $name]}]] {
    lassign $entry name start end
    lappend spliced {*}[lrange $patched_lines $from [expr {$start - 1}]]
    lassign [dict get $scratch_entries $name] scratch_start scratch_end
    set kept [dict get $kept_statements $name]
    if {[dict exists $tap_nets $name]} {
        lassign [dict get $tap_nets $name] tap_name moved end_term end_centre
        lassign [dict get $scratch_entries $tap_name] tap_start tap_end
        foreach body [wiring_statements [lrange $scratch_lines $tap_start $tap_end]] {
            lappend kept [snap_to_end $body $end_centre]
        }
    }
    lappend spliced {*}[spliced_entry [lrange $scratch_lines $scratch_start $scratch_end] $kept]
    set from [expr {$end + 1}]
}
lappend spliced {*}[lrange $patched_lines $from end]
set stream [open $out/final.def w]
puts -nonewline $stream [join $spliced \n]
close $stream

# RECORD
set rerouted {}
set stream [open $out/changes.tsv w]
puts $stream "kind\tname"
foreach name [lsort [dict keys $changed_nets]] {
    puts $stream "net\t$name"
    if {![dict get $joined_nets $name]} {
        lappend rerouted $name
    }
}
foreach name $spares_used {
    puts $stream "spare\t$name"
}
foreach name [lsort -unique $moved_pins] {
    puts $stream "pin\t$name"
}
close $stream
puts "metal ECO: [dict size $changed_nets] net(s) changed, [llength $rerouted] rerouted ([join $rerouted {, }]),\
    [llength $spares_used] spare(s) used ([join $spares_used {, }])"
