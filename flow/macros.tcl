set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# CORE OUTLINE
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set notch [die_notch]
set notch_x [expr {[lindex $notch 0] / double($dbu) - $core_margin}]
set notch_y [expr {[lindex $notch 1] / double($dbu) - $core_margin}]

# The side on which a master has its signal pins when placed R0.
proc pin_side {master} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    return [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}

proc facing {inst side} {
    set natural [pin_side [$inst getMaster]]
    return [expr {$natural eq $side ? "R0" : "MY"}]
}

proc snap {value step origin} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc place_at {inst x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {round($x * $dbu) / double($dbu)}]
    set y [expr {round($y * $dbu) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Moves a group against the core edge where the rows beside it would be too short for a tap.
proc flush_group {x0 y0 x1 y1} {
    upvar core_x0 core_x0 core_y0 core_y0 core_x1 core_x1 core_y1 core_y1
    upvar notch_x notch_x notch_y notch_y macro_halo halo short_row short_row
    set east [expr {$y1 > $notch_y && $x1 <= $notch_x ? $notch_x : $core_x1}]
    set north [expr {$x1 > $notch_x && $y1 <= $notch_y ? $notch_y : $core_y1}]
    set dx 0.0
    set dy 0.0
    if {$x0 - $core_x0 < $short_row + $halo} {
        set dx [expr {$core_x0 - $x0}]
    } elseif {$east - $x1 < $short_row + $halo} {
        set dx [expr {$east - $x1}]
    }
    if {$y0 - $core_y0 < $short_row + $halo} {
        set dy [expr {$core_y0 - $y0}]
    } elseif {$north - $y1 < $short_row + $halo} {
        set dy [expr {$north - $y1}]
    }
    return [list $dx $dy]
}

set tapmems {}
for {set p 0} {$p < 4} {incr p} {
    lappend tapmems [find_macro tapmem $p]
}
set spec0 [find_macro spec 0]
set spec1 [find_macro spec 1]
set chbufs [list [find_macro chbuf 0] [find_macro chbuf 1]]

# TAP MEMORIES
# Facing pairs along the north edge, against the notch, pins into the channel of each pair.
set tapmem_width [expr {[[[lindex $tapmems 0] getMaster] getWidth] / double($dbu)}]
set tapmem_height [expr {[[[lindex $tapmems 0] getMaster] getHeight] / double($dbu)}]
set row_width [expr {4 * $tapmem_width + 2 * $tapmem_channel}]
set x0 [expr {$notch_x - $row_width}]
set y0 [expr {$core_y1 - $tapmem_height}]
lassign [flush_group $x0 $y0 [expr {$x0 + $row_width}] $core_y1] dx dy
set x0 [expr {$x0 + $dx}]
set y0 [expr {$y0 + $dy}]
set x $x0
foreach inst $tapmems side {east west east west} {
    place_at $inst $x $y0 [facing $inst $side]
    set x [expr {$x + $tapmem_width + ($side eq "east" ? $tapmem_channel : 0)}]
}
set tapmem_bottom $y0
set tapmem_channels {}
foreach first {0 2} {
    set box [[lindex $tapmems $first] getBBox]
    lappend tapmem_channels [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu) + $tapmem_channel}] [expr {[$box yMax] / double($dbu)}]]
}

# SPECTRUM MEMORIES
# S0 and S1 at one height, so that bit k of both has the same row, pins toward the lanes.
set spec_width [expr {[[$spec0 getMaster] getWidth] / double($dbu)}]
set spec_height [expr {[[$spec0 getMaster] getHeight] / double($dbu)}]
set y0 [snap [expr {$tapmem_bottom - $tapmem_gap - $spec_height}] $row_height $core_y0]
set s0_x [snap [expr {$core_x0 + $west_strip}] $site_width $core_x0]
set s1_x [expr {$notch_x - $spec_width}]
lassign [flush_group $s0_x $y0 [expr {$s0_x + $spec_width}] [expr {$y0 + $spec_height}]] dx dy
place_at $spec0 [expr {$s0_x + $dx}] [expr {$y0 + $dy}] [facing $spec0 east]
place_at $spec1 $s1_x [expr {$y0 + $dy}] [facing $spec1 west]

# CHANNEL BUFFERS
# Stacked under the inner corner of the notch, pins west toward det_in and the lanes.
set chbuf_width [expr {[[[lindex $chbufs 0] getMaster] getWidth] / double($dbu)}]
set chbuf_height [expr {[[[lindex $chbufs 0] getMaster] getHeight] / double($dbu)}]
set x0 [snap [expr {$notch_x + $chbuf_offset}] $site_width $core_x0]
set y1 $notch_y
set y0 [expr {$y1 - 2 * $chbuf_height - $chbuf_gap}]
lassign [flush_group $x0 $y0 [expr {$x0 + $chbuf_width}] $y1] dx dy
set x0 [expr {$x0 + $dx}]
set y0 [expr {$y0 + $dy}]
place_at [lindex $chbufs 0] $x0 [expr {$y0 + $chbuf_height + $chbuf_gap}] [facing [lindex $chbufs 0] west]
place_at [lindex $chbufs 1] $x0 $y0 [facing [lindex $chbufs 1] west]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %-28s %-16s %4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
