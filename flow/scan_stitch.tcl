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
read_db $build/5_place.odb
read_constraints $sdc_file $build/6_scan_stitch.sdc.log
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![is_flop $inst]} {
        continue
    }
    set clock [clock_of $inst]
    if {$clock ni {clk hclk}} {
        error "scan flop [$inst getName] is clocked by '$clock'"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Out along the lower half of a stripe and back along the upper half, in narrow columns
# walked up and down in turn, so that a chain starts and ends near its pins on the west edge.
proc stripe_order {cells bin} {
    set cells [lsort -integer -index 2 $cells]
    set half [expr {[llength $cells] / 2}]
    set order {}
    foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] direction {1 -1} {
        set columns [dict create]
        foreach cell $part {
            dict lappend columns [expr {[lindex $cell 1] / $bin}] $cell
        }
        set keys [lsort -integer [dict keys $columns]]
        if {$direction < 0} {
            set keys [lreverse $keys]
        }
        set turn 0
        foreach key $keys {
            set column [lsort -integer -index 2 [dict get $columns $key]]
            lappend order {*}[expr {$turn % 2 ? [lreverse $column] : $column}]
            incr turn
        }
    }
    return $order
}

proc pin_y {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CHAINS
# The seven compute chains take stripes from south to north in the order of their input pins.
set bin [expr {round($scan_bin * $dbu)}]
set chains [dict create]
set compute [lsort -integer -index 2 [dict get $flops clk]]
set ports {}
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    lappend ports [list $chain [pin_y "scan_in\[$chain\]"]]
}
set stripe 0
foreach entry [lsort -integer -index 1 $ports] {
    set first [expr {$stripe * [llength $compute] / $scan_chains_clk}]
    set last [expr {($stripe + 1) * [llength $compute] / $scan_chains_clk - 1}]
    dict set chains [lindex $entry 0] [stripe_order [lrange $compute $first $last] $bin]
    incr stripe
}
dict set chains $scan_chain_hclk [stripe_order [dict get $flops hclk] $bin]

# STITCH
# SDFH has only QN, so every stage inverts the shifted data.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set firsts [synchronizer_stages $reset_port]
dict for {chain cells} $chains {
    set source [port_net "scan_in\[$chain\]"]
    set length 0
    set previous ""
    foreach cell $cells {
        lassign $cell inst x y
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        set source [output_net [$inst findITerm QN]]
        if {$previous ne ""} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }
    if {[lindex $cells end 0] in $firsts} {
        error "chain $chain ends on a synchronizer's first stage"
    }

    set output [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $output connect $source
    puts [format "scan chain %d: %5d flops on %-4s %8.0f um between flops" $chain [llength $cells] \
        [clock_of [lindex $cells 0 0]] [expr {$length / double($dbu)}]]
}

# No scan input may still loop on its own flop.
set loose 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [is_flop $inst] && [$si getNet] eq [[$inst findITerm QN] getNet]} {
        incr loose
    }
}
if {$loose > 0} {
    error "$loose scan flop(s) left off the chains"
}

check_supplies 1
check_constraints $build/6_scan_stitch.setup.rpt
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/6_scan_stitch.timing.rpt
report_wns -digits 3
report_tns -digits 3
write_db $build/6_scan_stitch.odb
write_def $build/6_scan_stitch.def
write_verilog $build/6_scan_stitch.v
