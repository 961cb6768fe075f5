# Opens, dead ends and rings of the wiring in WIRING_DEF, by metal alone; exits 1 on any fault.
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(WIRING_DEF)
set faults [check_wiring -verbose]
puts "wiring faults: $faults"
if {$faults != 0} {
    exit 1
}
