source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $build/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]
set pin_reach [expr {round(1.0 * $dbu)}]    ;# most distance of a signal pin from its die edge

# Every routing layer up to the block's top one is obstructed, and the supply straps on that top
# layer are the supply pins.
set strap_layer [lindex [split $routing_layers -] end]
set obstructed_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend obstructed_layers [$layer getName]
        if {[$layer getName] eq $strap_layer} {
            break
        }
    }
}

proc um {value} {
    global dbu digits
    return [format %.${digits}f [expr {$value / double($dbu)}]]
}

proc subtract {spans low high} {
    set kept {}
    foreach span $spans {
        lassign $span left right
        if {$high <= $left || $right <= $low} {
            lappend kept $span
            continue
        }
        if {$left < $low} {
            lappend kept [list $left $low]
        }
        if {$high < $right} {
            lappend kept [list $high $right]
        }
    }
    return $kept
}

# Rectangles that cover a rectilinear outline less some holes. The outline is cut into horizontal
# slabs at every corner and hole edge, and equal spans of neighbouring slabs are joined.
proc cover {outline holes} {
    set count [llength $outline]
    set edges {}
    set ys {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $outline $index] xa ya
        lassign [lindex $outline [expr {($index + 1) % $count}]] xb yb
        lappend ys $ya
        if {$xa == $xb} {
            lappend edges [list $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
        }
    }
    foreach hole $holes {
        lappend ys [lindex $hole 1] [lindex $hole 3]
    }
    set ys [lsort -integer -unique $ys]

    set rects {}
    set open [dict create]          ;# span -> bottom of the rectangle that is still growing
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set xs {}
        foreach edge $edges {
            lassign $edge x bottom top
            if {$bottom < $middle && $middle < $top} {
                lappend xs $x
            }
        }
        set spans {}
        foreach {left right} [lsort -integer $xs] {
            lappend spans [list $left $right]
        }
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$y0 <= $low && $high <= $y1} {
                set spans [subtract $spans $x0 $x1]
            }
        }
        set next [dict create]
        foreach span $spans {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
        }
        dict for {span bottom} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $bottom [lindex $span 1] $low]
            }
        }
        set open $next
    }
    dict for {span bottom} $open {
        lappend rects [list [lindex $span 0] $bottom [lindex $span 1] [lindex $ys end]]
    }
    return $rects
}

proc transpose {boxes} {
    set swapped {}
    foreach box $boxes {
        set flipped {}
        foreach {x y} $box {
            lappend flipped $y $x
        }
        lappend swapped $flipped
    }
    return $swapped
}

# OUTLINE
set outline {}
set horizontal_edges {}
set vertical_edges {}
set points [[$block getDieAreaPolygon] getPoints]
set count [llength $points]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] xa ya
    lassign [lindex $points [expr {($index + 1) % $count}]] xb yb
    lappend outline [list $xa $ya]
    if {$xa == $xb} {
        lappend vertical_edges [list $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
    } elseif {$ya == $yb} {
        lappend horizontal_edges [list $ya [expr {min($xa, $xb)}] [expr {max($xa, $xb)}]]
    } else {
        error "die edge ($xa $ya) to ($xb $yb) is not rectilinear"
    }
}
set die [$block getDieArea]

# SIGNAL PINS
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set ports {}
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend ports [lsort -dictionary $shapes]
    }
    lappend signal_pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $ports]
}
set signal_pins [lsort -dictionary -index 0 $signal_pins]

# SUPPLY PINS
# The straps of each supply net. No SHAPE is given, because the chip's straps reach them from
# above, which is neither abutment nor a ring.
set supply_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $strap_layer} {
                lappend straps [list $strap_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    if {$straps eq {}} {
        error "supply net [$net getName] has no strap on $strap_layer"
    }
    set straps [lsort -integer -index 1 [lsort -integer -index 2 $straps]]
    lappend supply_pins [list [$net getName] INOUT [$net getSigType] [list $straps]]
}
set supply_pins [lsort -index 0 $supply_pins]

# PIN OPENINGS
# Every pin is left clear of the obstruction on its own layer, by the layer's spacing, and a
# signal pin also up to its die edge so that a chip wire can come in on the pin's track. The
# clearance is no wider, because the block's own wires may run one spacing beside a pin.
set openings [dict create]
foreach pin [concat $signal_pins $supply_pins] {
    lassign $pin name direction use ports
    foreach port $ports {
        foreach shape $port {
            lassign $shape layer x0 y0 x1 y1
            set clearance [[$tech findLayer $layer] getSpacing]
            set hole [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
            if {$use in {POWER GROUND}} {
                dict lappend openings $layer $hole
                continue
            }

            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            set nearest {}
            foreach edge $vertical_edges {
                lassign $edge edge_x bottom top
                if {$bottom <= $y && $y <= $top} {
                    if {$edge_x <= $x0} {
                        lappend nearest [list [expr {$x0 - $edge_x}] 0 $edge_x]
                    }
                    if {$edge_x >= $x1} {
                        lappend nearest [list [expr {$edge_x - $x1}] 2 $edge_x]
                    }
                }
            }
            foreach edge $horizontal_edges {
                lassign $edge edge_y left right
                if {$left <= $x && $x <= $right} {
                    if {$edge_y <= $y0} {
                        lappend nearest [list [expr {$y0 - $edge_y}] 1 $edge_y]
                    }
                    if {$edge_y >= $y1} {
                        lappend nearest [list [expr {$edge_y - $y1}] 3 $edge_y]
                    }
                }
            }
            lassign [lindex [lsort -integer -index 0 $nearest] 0] distance side edge_position
            if {$distance eq {} || $distance > $pin_reach} {
                error "pin $name on $layer is not within [um $pin_reach] um of a die edge"
            }
            set hole [lreplace $hole $side $side $edge_position]
            dict lappend openings $layer $hole
        }
    }
}

# OBSTRUCTIONS
# The technology LEF has no OVERLAP layer, so the L is given by the obstructions alone: the die
# polygon on every layer without pins, and rectangles around the openings on the others, cut in
# whichever direction gives fewer. Nothing is obstructed above the straps, where the chip's grid runs.
set obstructions {}
foreach layer $obstructed_layers {
    if {![dict exists $openings $layer]} {
        lappend obstructions [list $layer polygon [list [concat {*}$outline]]]
        continue
    }
    set holes [dict get $openings $layer]
    set by_rows [cover $outline $holes]
    set by_columns [transpose [cover [transpose $outline] [transpose $holes]]]
    set rects [expr {[llength $by_columns] < [llength $by_rows] ? $by_columns : $by_rows}]
    lappend obstructions [list $layer rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]]]
}

# LEF
proc write_pin {stream pin} {
    lassign $pin name direction use ports
    puts $stream "  PIN $name"
    puts $stream "    DIRECTION $direction ;"
    puts $stream "    USE $use ;"
    foreach port $ports {
        puts $stream "    PORT"
        set current {}
        foreach shape $port {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne $current} {
                puts $stream "      LAYER $layer ;"
                set current $layer
            }
            puts $stream "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
        }
        puts $stream "    END"
    }
    puts $stream "  END $name"
}

set design [$block getName]
set stream [open $::env(ABSTRACT) w]
puts $stream "VERSION 5.8 ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream ""
puts $stream "UNITS"
puts $stream "  DATABASE MICRONS $dbu ;"
puts $stream "END UNITS"
puts $stream ""
puts $stream "MACRO $design"
puts $stream "  CLASS BLOCK ;"
puts $stream "  ORIGIN 0 0 ;"
puts $stream "  FOREIGN $design 0 0 ;"
puts $stream "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach pin [concat $signal_pins $supply_pins] {
    write_pin $stream $pin
}

# Each obstruction counts as a wire of the layer's minimum width, so that a chip router keeps
# only the minimum spacing to it and fits into the openings.
puts $stream "  OBS"
foreach obstruction $obstructions {
    lassign $obstruction layer kind shapes
    puts $stream "    LAYER $layer DESIGNRULEWIDTH [um [[$tech findLayer $layer] getWidth]] ;"
    foreach shape $shapes {
        set numbers [lmap value $shape {um $value}]
        puts $stream "      [string toupper $kind] [join $numbers] ;"
    }
}
puts $stream "  END"
puts $stream "END $design"
puts $stream ""
puts $stream "END LIBRARY"
close $stream

set summary {}
foreach obstruction $obstructions {
    lassign $obstruction layer kind shapes
    lappend summary "$layer [llength $shapes] [expr {$kind eq {polygon} ? {polygon} : {rectangles}}]"
}
puts "abstract: [llength $signal_pins] signal pins, [llength $supply_pins] supply pins; obstructions [join $summary {, }]"
