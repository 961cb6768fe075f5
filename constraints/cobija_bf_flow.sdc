# Functional timing with scan_en left free, so that the flow times and repairs the shift paths of gated registers.
set scan_en_free 1
set func_sdc [file join [file dirname [info script]] cobija_bf_func.sdc]
source $func_sdc
unset scan_en_free

# SCAN ENABLE
# scan_en reaches the registers of each clock within that clock's own budget above. Its fabric-clock budget would
# otherwise also be timed to the compute registers as a crossing of one compute period, and its compute-clock
# budget to the fabric registers. scan_en crosses nothing: it is held at 0 in functional mode and changes only
# while the shift clocks stand still.
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
