# Bad case of the stage check of the SLVT share: on the database SLVT_CASE_DB, check_slvt_share with a limit
# under the share that the database holds (SLVT_CASE_LIMIT, percent) must stop with its message.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(SLVT_CASE_DB)
lassign [slvt_share] share slvt total
if {$share <= $::env(SLVT_CASE_LIMIT)} {
    error "slvt_case: the share of $::env(SLVT_CASE_DB) ([format %.1f $share]%) is not above the case's limit"
}
if {![catch {check_slvt_share "bad case" $::env(SLVT_CASE_LIMIT)} message]} {
    error "slvt_case: check_slvt_share passed [format %.1f $share]% against a limit of $::env(SLVT_CASE_LIMIT)%"
}
if {![string match "*above the limit*" $message]} {
    error "slvt_case: check_slvt_share stopped with an unexpected message: $message"
}
puts "slvt_case: check_slvt_share stopped as expected: $message"
