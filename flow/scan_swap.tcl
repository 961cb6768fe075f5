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
read_db $build/2_pdn.odb
read_constraints $sdc_file $build/3_scan_swap.sdc.log

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set enable_port [$block findBTerm $scan_enable_port]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable
}

# FLOPS TO KEEP
# The reset synchronizer and the first stage of every synchronizer stay plain flops, off the chains.
set keep [synchronizer_stages $reset_port]
foreach inst $keep {
    puts "kept off the chains: [$inst getName] ([clock_of $inst])"
}

# SWAP
# The scan flop has the same D, CLK and QN, so the flop is made anew under its own name. Until
# the chains are stitched after placement, each scan input hangs on its own flop's output.
set targets {}
foreach inst [$block getInsts] {
    if {$inst ni $keep && [regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        lappend targets $inst
    }
}
foreach inst $targets {
    regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive flavour
    set master [$db findMaster [format $scan_master_format $drive $flavour]]
    if {$master eq "NULL"} {
        error "no scan flop for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [lindex $nets 2]
}
global_connect
check_supplies 0
puts "swapped [llength $targets] flops to scan flops, kept [llength $keep]"

set plain 0
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && $inst ni $keep} {
        incr plain
    }
}
if {$plain > 0} {
    error "$plain flops were not swapped"
}

check_constraints $build/3_scan_swap.setup.rpt
write_db $build/3_scan_swap.odb
