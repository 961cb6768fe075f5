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

    # Cut back from the lost pins, or from every leaf of a net left with one pin. A statement goes if
    # it lies on a lost pin or has become a leaf, and the remaining pins stay joined. A statement that
    # touches a held layer's shape stays, so the cut never leaves a via's pad below minimum area.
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
        set degree 0
        set beside_held 0
        foreach j [lindex $neighbours $i] {
            if {[lindex $alive $j] && ![lindex $patch $j]} {
                incr degree
            }
            if {[lindex $alive $j] && ![lindex $on_eco_layers $j]} {
                set beside_held 1
            }
        }
        if {$beside_held || ($degree > 1 && !([shapes_touch [lindex $shapes $i] $lost_pins]))} {
            continue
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

# The kept wiring of a changed net stays its own, as special wires of the still regular net, so that
# the router keeps other nets off it. A net whose kept wiring joins all its pins is held as well, and
# is not routed again. A net that gains a pin is routed between all its pins, over its kept wiring:
# taking the pins that the kept wiring joins off the net for the route leaves them as shorts to it.
set kept_swires {}
set tech [[ord::get_db] getTech]
foreach name [dict keys $changed_nets] {
    set kept [dict get $kept_statements $name]
    if {[llength $kept] == 0} {
        continue
    }
    set swire [odb::dbSWire_create [eco_net $name] ROUTED]
    lappend kept_swires $swire
    if {[dict get $joined_nets $name]} {
        [eco_net $name] setSpecial
    }
    foreach body $kept {
        set tokens [string map {( " " ) " "} $body]
        if {[llength $tokens] == 4 && ![string match "*RECT*" $body]} {
            set via [$tech findVia [lindex $tokens 3]]
            if {$via eq "NULL"} {
                set via [$block findVia [lindex $tokens 3]]
            }
            odb::dbSBox_create $swire $via [lindex $tokens 1] [lindex $tokens 2] NONE
            continue
        }
        foreach box [statement_shapes $body] {
            lassign $box layer x0 y0 x1 y1
            odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        }
    }
}

# ROUTE THE CHANGED NETS
set_routing_layers -signal M2-$eco_top_layer
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc $out/route.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route of the changed nets leaves $violations violation(s)"
if {$violations > 0} {
    error "$violations routing violation(s), see $out/route.drc.rpt"
}
foreach swire $kept_swires {
    odb::dbSWire_destroy $swire
}
foreach name [dict keys $joined_nets] {
    if {[dict get $joined_nets $name]} {
        [eco_net $name] clearSpecial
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
lassign [net_entries $out/scratch.def $changed_nets] scratch_lines scratch_entries
lassign [net_entries $out/patched.def $changed_nets] patched_lines patched_entries
foreach name [dict keys $changed_nets] {
    if {![dict exists $scratch_entries $name] || ![dict exists $patched_entries $name]} {
        error "changed net $name is missing from a DEF's NETS"
    }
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
    lappend spliced {*}[spliced_entry [lrange $scratch_lines $scratch_start $scratch_end] [dict get $kept_statements $name]]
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
