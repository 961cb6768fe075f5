source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] trace.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $build/6_scan_stitch.odb
read_constraints $sdc_file $build/6_1_spares.sdc.log
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# REVISION CELLS
# Each revision bit's tie-low cell and the tie-high cell beside it abut the cell that reads the bit, in
# its row, so that a metal change of the bit is a short M2 wire and its vias. The three are fixed
# before the rest is legalized around them.
proc overlaps_fixed {x0 y x1} {
    global row_height
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y + $row_height && [$box yMax] > $y} {
            return 1
        }
    }
    return 0
}
set revision_cells [revision_cells $revision_pattern]
foreach entry $revision_cells {
    lassign $entry bit low high readers
    set reader [lindex $readers 0]
    lassign [$reader getLocation] x y
    set pair [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
    set left [expr {$x - $pair}]
    if {[overlaps_fixed $left $y [expr {$x + [[$reader getMaster] getWidth]}]]} {
        set left [expr {$x + [[$reader getMaster] getWidth]}]
        if {[overlaps_fixed $x $y [expr {$left + $pair}]]} {
            error "no room in the row of [$reader getName] for revision bit $bit"
        }
    }
    # The orientation goes first, since it moves a cell's box about its origin.
    foreach inst [list $low $high] {
        $inst setOrient [$reader getOrient]
    }
    $low setLocation $left $y
    $high setLocation [expr {$left + [[$low getMaster] getWidth]}] $y
    foreach inst [list $low $high $reader] {
        $inst setPlacementStatus FIRM
    }
}

# KEEP-OUTS
# Macros with their halos, the tap memories' pin channels, the slice columns and a band along the
# core edge take no cluster. A slice column is one box over its registers.
set keepouts {}
set clearance [um $spare_clearance]
set columns [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set margin [expr {[um $macro_halo] + $clearance}]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    } elseif {[$inst getPlacementStatus] eq "FIRM" && [is_flop $inst]} {
        dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
    }
}
set gap [um 2.0]
dict for {x spans} $columns {
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] y0 y1 x1
    foreach span [lrange $spans 1 end] {
        lassign $span a b c
        if {$a - $y1 <= $gap} {
            set y1 [expr {max($y1, $b)}]
            set x1 [expr {max($x1, $c)}]
            continue
        }
        lappend keepouts [list [expr {$x - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
        lassign $span y0 y1 x1
    }
    lappend keepouts [list [expr {$x - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}
puts "keep-outs: [llength $keepouts] boxes, [dict size $columns] slice columns"
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set in_channels 0
set notch [die_notch]
set edge [um $spare_edge]
set box_width [um $spare_width]
set box_height [um $spare_height]

proc box_is_free {x y} {
    global core edge box_width box_height keepouts channels in_channels notch
    set x1 [expr {$x + $box_width}]
    set y1 [expr {$y + $box_height}]
    if {$x < [$core xMin] + $edge || $y < [$core yMin] + $edge || $x1 > [$core xMax] - $edge || $y1 > [$core yMax] - $edge} {
        return 0
    }
    if {$notch ne "" && $x1 > [lindex $notch 0] - $edge && $y1 > [lindex $notch 1] - $edge} {
        return 0
    }
    foreach box [expr {$in_channels ? $keepouts : [concat $keepouts $channels]}] {
        lassign $box a b c d
        if {$x < $c && $x1 > $a && $y < $d && $y1 > $b} {
            return 0
        }
    }
    return 1
}

# DENSITY
# Cell area in bins of 5 um, so a cluster goes to the least crowded free spot near its node.
set bin [um 5.0]
set density [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    lassign [$inst getLocation] x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    dict incr density $key [expr {[$master getWidth] * [$master getHeight]}]
}
proc crowding {x y} {
    global bin density
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    return [expr {[dict exists $density $key] ? [dict get $density $key] / double($bin * $bin) : 0.0}]
}

# Free spot for a cluster near a point: the least crowded among those within 3 steps of the nearest
# free one, searched on a grid of 1 um (or finer) out to 15 um.
proc free_spot {x y {step_um 1.0}} {
    global dbu
    set step [expr {round($step_um * $dbu)}]
    set rings [expr {int(15.0 / $step_um)}]
    set found {}
    for {set ring 0} {$ring <= $rings} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach j [lsort -unique [list [expr {$ring - abs($i)}] [expr {abs($i) - $ring}]]] {
                set cx [expr {$x + $i * $step}]
                set cy [expr {$y + $j * $step}]
                if {[box_is_free $cx $cy]} {
                    lappend found [list $cx $cy $ring]
                }
            }
        }
        if {[llength $found] > 0 && $ring >= [lindex $found 0 2] + 3} {
            break
        }
    }
    if {[llength $found] == 0} {
        return {}
    }
    set best {}
    set best_score 0
    foreach spot $found {
        lassign $spot cx cy ring
        set score [expr {[crowding $cx $cy] + 0.02 * $ring * $step_um}]
        if {$best eq {} || $score < $best_score} {
            set best [list $cx $cy]
            set best_score $score
        }
    }
    return $best
}

# REGISTERS BY CLOCK
set registers [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set clock [clock_of $inst]
    if {$clock ni {clk hclk}} {
        error "register [$inst getName] is clocked by '$clock'"
    }
    set box [$inst getBBox]
    dict lappend registers $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "registers: [llength [dict get $registers clk]] on clk, [llength [dict get $registers hclk]] on hclk"

set reach [um $spare_reach]
proc near {points x y limit} {
    foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $limit} {
            return 1
        }
    }
    return 0
}

# CLUSTER SITES
# Lattice nodes moved to free spots; a node with no register in reach takes no cluster.
set pitch [um $spare_pitch]
set merge [um $spare_merge]
set all_registers [concat [dict get $registers clk] [dict get $registers hclk]]
set sites {}
proc add_site {spot} {
    global sites merge
    lassign $spot x y
    foreach site $sites {
        if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) < $merge} {
            return 0
        }
    }
    lappend sites $spot
    return 1
}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        set spot [free_spot [expr {$x - $box_width / 2}] [expr {$y - $box_height / 2}]]
        if {$spot eq {}} {
            continue
        }
        lassign $spot sx sy
        if {[near $all_registers [expr {$sx + $box_width / 2}] [expr {$sy + $box_height / 2}] $reach]} {
            add_site $spot
        }
    }
}
puts "cluster sites from the lattice: [llength $sites]"

# Registers still out of reach get a site of their own at the nearest free spot. A register deep in a
# pin channel is out of reach from outside it, so its cluster stands in the channel's middle, between
# the halos, in a narrower box of three rows.
proc centres {} {
    global sites box_width box_height
    set found {}
    foreach site $sites {
        lappend found [list [expr {[lindex $site 0] + $box_width / 2}] [expr {[lindex $site 1] + $box_height / 2}]]
    }
    return $found
}
set added 0
foreach point $all_registers {
    lassign $point x y
    if {[near [centres] $x $y $reach]} {
        continue
    }
    set spot [free_spot [expr {$x - $box_width / 2}] [expr {$y - $box_height / 2}]]
    if {$spot eq {}} {
        set saved [list $box_width $box_height]
        set box_width [um $spare_channel_width]
        set box_height [expr {3 * $row_height}]
        set in_channels 1
        set spot [free_spot [expr {$x - $box_width / 2}] [expr {$y - $box_height / 2}] 0.054]
        set in_channels 0
        lassign $saved box_width box_height
        if {$spot ne {}} {
            lappend spot channel
            puts [format "cluster in a pin channel for register at %.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    if {$spot eq {}} {
        error "no free spot for a cluster near register at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    set sites [linsert $sites end $spot]
    incr added
}
puts "cluster sites added for registers out of reach: $added"

# CELLS
# Each cluster gets the full mix, with flops on clk; a cluster in reach of an hclk register gets a
# pair of hclk flops too. Cells go in rows across the cluster's box and are legalized with the rest.
set mix {}
foreach {master count} $spare_mix {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "no master $master"
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend mix $found
    }
}
set flop_master [$db findMaster $spare_flop]
set tie_master [$db findMaster $spare_tie]
set clock_nets [dict create]
foreach clock {clk hclk} {
    dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}

set spares {}
set tie_nets {}
set index 0
foreach site $sites {
    lassign $site sx sy kind
    set width [expr {$kind eq "channel" ? [um $spare_channel_width] : $box_width}]
    set cx [expr {$sx + $box_width / 2}]
    set cy [expr {$sy + $box_height / 2}]
    set name [format "spare_%02d" $index]
    set cells {}
    set counts [dict create]
    foreach master $mix {
        set type [string tolower [lindex [split [$master getName] _] 0]]
        dict incr counts $type
        lappend cells [list $master "${name}_${type}_[dict get $counts $type]" [expr {$master eq $flop_master ? "clk" : ""}]]
    }
    if {[near [dict get $registers hclk] $cx $cy $reach]} {
        foreach k {1 2} {
            lappend cells [list $flop_master "${name}_hclk_dffhqnx1_$k" hclk]
        }
    }
    foreach k {1 2} {
        lappend cells [list $tie_master "${name}_tielox1_$k" ""]
    }

    set x $sx
    set y $sy
    set placed {}
    foreach cell $cells {
        lassign $cell master cell_name clock
        if {$x + [$master getWidth] > $sx + $width} {
            set x $sx
            incr y $row_height
        }
        set inst [odb::dbInst_create $block $master $cell_name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        lappend placed [list $inst $clock]
    }

    # Inputs to the cluster's tie cells, clocks to the clock's root net.
    set ties {}
    foreach entry $placed {
        lassign $entry inst clock
        if {[$inst getMaster] eq $tie_master} {
            set net [odb::dbNet_create $block "[$inst getName]_net"]
            [$inst findITerm L] connect $net
            lappend ties [list $net 0]
            lappend tie_nets $net
        }
    }
    set tie_index 0
    foreach entry $placed {
        lassign $entry inst clock
        if {[$inst getMaster] eq $tie_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect [dict get $clock_nets $clock]
                continue
            }
            while {[lindex $ties $tie_index 1] >= $spare_tie_fanout} {
                incr tie_index
                if {$tie_index >= [llength $ties]} {
                    error "$name has more tied pins than its tie cells may drive"
                }
            }
            lassign [lindex $ties $tie_index] net used
            $iterm connect $net
            lset ties $tie_index 1 [expr {$used + 1}]
        }
    }
    foreach entry $placed {
        lappend spares [list [lindex $entry 0] $name [lindex $entry 1]]
    }
    incr index
}
puts "spare clusters: $index, spare cells: [llength $spares]"

# LEGAL SITES
# Only the new cells and their neighbours move. Spares and revision cells then stay where they are.
global_connect
detailed_placement
check_placement
foreach entry $spares {
    [lindex $entry 0] setPlacementStatus FIRM
    [lindex $entry 0] setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
keep_revision_cells $revision_pattern
check_supplies 1

# RECORD
# Master and place of every spare and revision cell, for the spare report on the final layout.
set stream [open $build/spares.tsv w]
puts $stream "instance\tmaster\tx_um\ty_um\torient\tcluster\tclock\trole"
foreach entry $spares {
    lassign $entry inst cluster clock
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    set role [expr {$master eq $spare_tie ? "tie" : ($master eq $spare_flop ? "flop" : "gate")}]
    puts $stream [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s" [$inst getName] $master [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [$inst getOrient] $cluster [expr {$clock eq "" ? "-" : $clock}] $role]
}
foreach entry $revision_cells {
    lassign $entry bit low high readers
    set reader [lindex $readers 0]
    foreach inst [list $low $high $reader] kind {low high reader} {
        lassign [$inst getLocation] x y
        puts $stream [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t-\trevision_%s" [string map {\\ ""} [$inst getName]] \
            [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] \
            "revision_$bit" $kind]
    }
    lassign [$reader getLocation] x y
    lassign [$low getLocation] lx ly
    puts [format "revision bit %d: pair at %.2f %.2f, %.2f um from its reader %s" $bit [expr {$lx / double($dbu)}] \
        [expr {$ly / double($dbu)}] [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}] [$reader getName]]
}
close $stream

set area 0
foreach entry $spares {
    set master [[lindex $entry 0] getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "spare area %.2f um2 in %d cells" [expr {$area / double($dbu * $dbu)}] [llength $spares]]

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
write_db $build/6_1_spares.odb
write_def $build/6_1_spares.def
