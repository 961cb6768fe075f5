# Layout timing of the 1.2 GHz grade (release 2.0): functional mode with scan_en left free, so that the flow also
# times and repairs the shift paths of gated registers.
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
# scan_en is quasi-static: sign-off's functional mode holds it at 0 by case analysis, and its only timed use is
# scan shift at 100 MHz, where the shift SDC gives it 70 % of 10 ns. Timed at the compute period here, its tree
# into about 8,500 enable pins would be built for speed that no mode needs, so the flow bounds it at two compute
# periods from the port: still far inside the shift budget, which sign-off checks in its shift mode.
set_max_delay [expr {2 * $clk_period}] -from [get_ports scan_en]
