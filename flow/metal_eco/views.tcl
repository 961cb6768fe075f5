source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $threads

set out $::env(METAL_ECO_OUT)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $out/final.def
check_placement
write_db $out/final.odb
write_verilog $out/final.v
