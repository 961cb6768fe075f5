# Functional timing with scan_en left free, so that the flow times and repairs the shift paths of gated registers.
set scan_en_free 1
set func_sdc [file join [file dirname [info script]] cobija_bf_func.sdc]
source $func_sdc
unset scan_en_free
