set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set notch [die_notch]
set notch_x [expr {[lindex $notch 0] / double($dbu)}]
set notch_y [expr {[lindex $notch 1] / double($dbu)}]

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Nearest routing track of a layer, in microns.
proc track {layer value} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set index [expr {round(($value * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# PINS FIXED WITH CHIP INTEGRATION
# Where pin_source names an abstract, every signal pin takes the layer and shape that it has there, so that the
# block keeps the pins of that release. Otherwise the pins are derived as below.
proc pins_from_abstract {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set shapes [dict create]
    foreach {all name body} [regexp -all -inline {PIN (\S+)\n(.*?)\n  END \1\n} $text] {
        if {[regexp {USE (POWER|GROUND)} $body]} {
            continue
        }
        set rects [regexp -all -inline {LAYER (\S+) ;\s+RECT (\S+) (\S+) (\S+) (\S+) ;} $body]
        if {[llength $rects] != 6} {
            error "pins_from_abstract: pin $name in $path has [expr {[llength $rects] / 6}] shapes, not one"
        }
        dict set shapes $name [lrange $rects 1 end]
    }
    if {[dict size $shapes] == 0} {
        error "pins_from_abstract: no signal pins in $path"
    }
    return $shapes
}

if {[info exists pin_source] && $pin_source ne ""} {
    set shapes [pins_from_abstract $pin_source]
    set placed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $shapes $name]} {
            error "port $name has no pin in $pin_source"
        }
        lassign [dict get $shapes $name] layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        dict unset shapes $name
        incr placed
    }
    if {[dict size $shapes] > 0} {
        error "pins in $pin_source without a port: [dict keys $shapes]"
    }
    puts "pins: $placed placed as in $pin_source"
    return
}

# DETECTION PINS
# Both edges of the notch, left of the CFAR detector; the west edge only where no macro
# stands flush behind it, since its obstruction would close the pins' layer.
set corner_keepout 1.0
set west_edges {}
set y [expr {$notch_y + $corner_keepout}]
set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] / double($dbu) > $notch_x - $core_margin - $macro_halo - 0.01} {
        lappend blocked [list [expr {[$box yMin] / double($dbu) - $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    }
}
foreach span [lsort -real -index 0 $blocked] {
    lassign $span low high
    if {$low > $y + 1.0} {
        lappend west_edges [list $y [expr {min($low, $die_height - $corner_keepout)}]]
    }
    set y [expr {max($y, $high)}]
}
if {$y < $die_height - $corner_keepout - 1.0} {
    lappend west_edges [list $y [expr {$die_height - $corner_keepout}]]
}

set west_length 0.0
foreach edge $west_edges {
    set west_length [expr {$west_length + [lindex $edge 1] - [lindex $edge 0]}]
}
set south_from [expr {$notch_x + $corner_keepout}]
set south_to [expr {$die_width - $corner_keepout}]
set south_length [expr {$south_to - $south_from}]

set detection [concat [ports det_tvalid] [ports det_tready] [ports det_tlast] [ports det_tuser*] [ports det_tdata*]]
set step [expr {($west_length + $south_length) / [llength $detection]}]
set west_count [expr {int($west_length / $step)}]
set index 0
foreach edge $west_edges {
    lassign $edge low high
    for {set y [expr {$low + $step / 2}]} {$y < $high && $index < $west_count} {set y [expr {$y + $step}]} {
        place_pin -pin_name [lindex $detection $index] -layer $pin_layer_horizontal \
            -location [list [expr {$notch_x - $pin_inset - $pin_depth / 2}] [track $pin_layer_horizontal $y]] \
            -pin_size [list $pin_depth 0.024]
        incr index
    }
}
puts "detection pins: $index on the notch's west edge, [expr {[llength $detection] - $index}] on its south edge"
set step [expr {$south_length / ([llength $detection] - $index)}]
for {set x [expr {$south_from + $step / 2}]} {$index < [llength $detection]} {set x [expr {$x + $step}]} {
    place_pin -pin_name [lindex $detection $index] -layer $pin_layer_vertical \
        -location [list [track $pin_layer_vertical $x] [expr {$notch_y - $pin_inset - $pin_depth / 2}]] \
        -pin_size [list 0.024 $pin_depth]
    incr index
}

# OTHER PINS BY SIDE
set_io_pin_constraint -pin_names [concat [ports h*] [ports scan_*]] -region left:*
set_io_pin_constraint -pin_names [ports pk_*] \
    -region bottom:[expr {$peak_pins_from * $die_width}]-[expr {$peak_pins_to * $die_width}]
set_io_pin_constraint -pin_names [concat [ports clk] [ports rst_n]] \
    -region bottom:[expr {$clock_pins_from * $die_width}]-[expr {$clock_pins_to * $die_width}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "port [$bterm getName] has no pin"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "$unplaced port(s) without a pin"
}
