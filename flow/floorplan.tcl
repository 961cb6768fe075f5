source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] trace.tcl]
set_thread_count $threads
file mkdir $build

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_constraints $sdc_file $build/1_floorplan.sdc.log
check_constraints $build/1_floorplan.setup.rpt
keep_revision_cells $revision_pattern

# AREA TO PLACE
# Flops are counted at the size of their scan twins, which they become after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $scan_flop_pattern [$master getName] -> drive flavour]} {
        set master [$db findMaster [format $scan_master_format $drive $flavour]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# DIE AND CORE
# The outline is a contract with the chip, so it stays on the site and row grid whatever the netlist.
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set site_width [expr {[[$tap getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$tap getSite] getHeight] / double($dbu)}]
foreach {name value step} [list die_width $die_width $site_width notch_width $notch_width $site_width \
                                die_height $die_height $row_height notch_height $notch_height $row_height] {
    set steps [expr {$value / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "$name $value um is not a whole number of [format %.3f $step] um steps"
    }
}
set m $core_margin
set cut_width $notch_width
set cut_height $notch_height
set core_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m) - $cut_width * $cut_height}]

# Taps: two for each row piece and a few more along the row, about seven a row in a first run.
set rows [expr {int(($die_height - 2 * $m) / $row_height)}]
set taps [expr {$rows * (6 + ($die_width - 2 * $m) / (4 * $tap_distance))}]
set start_utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_area}]
puts [format "cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area [expr {$taps * $tap_area}]]
puts [format "die %.3f x %.3f um, notch %.3f x %.3f um, L core %.1f um2" \
    $die_width $die_height $cut_width $cut_height $core_area]
puts [format "starting utilization %.2f%% in the fixed outline, target %.0f%%" \
    [expr {100.0 * $start_utilization}] [expr {100.0 * $utilization}]]

set notch_x [expr {$die_width - $cut_width}]
set notch_y [expr {$die_height - $cut_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
                    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] \
                    $m [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
source [file join [file dirname [info script]] macros.tcl]
check_macros

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
check_taps $tap_master $tap_limit

# CHANNELS
foreach channel $tapmem_channels {
    create_blockage -region $channel -soft
}

# PINS
source [file join [file dirname [info script]] pins.tcl]

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
