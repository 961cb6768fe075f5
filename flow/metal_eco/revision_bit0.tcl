# Revision bit 0 set: the reader's pins go from the tie-low cell to the tie-high cell beside it.
set bit 0
set low u_ahb_slave.u_revision.u_bit${bit}_low
set high u_ahb_slave.u_revision.u_bit${bit}_high
set low_net [[eco_pin $low L] getNet]
set high_net [[eco_pin $high H] getNet]
if {$high_net eq "NULL"} {
    set high_net [eco_new_net revision_bit${bit}_high]
    eco_connect $high H [$high_net getName]
}

# READER PINS
# Synthesis feeds the bit to two pins of one cell. The router's tie repair gives each tied pin a
# tie cell of its own, named after the reader, so the second pin hangs on a copy of the tie-low cell.
set readers [lsort -unique [lmap iterm [eco_loads [$low_net getName]] {[$iterm getInst] getName}]]
if {[llength $readers] != 1} {
    error "revision bit $bit is read by [llength $readers] cells: $readers"
}
set reader [lindex $readers 0]
set pins {}
foreach iterm [[eco_inst $reader] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
    }
    if {$net eq $low_net} {
        lappend pins [[$iterm getMTerm] getName]
        continue
    }
    set driver [eco_driver [$net getName]]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq [[[eco_inst $low] getMaster] getName]
        && [string match "${reader}_*" [[$driver getInst] getName]] && [llength [eco_loads [$net getName]]] == 1} {
        lappend pins [[$iterm getMTerm] getName]
    }
}
puts "revision bit $bit: reader $reader, pins $pins"
if {[llength $pins] != 2} {
    error "revision bit $bit reaches $reader on [llength $pins] pin(s), where synthesis gave two"
}

foreach pin $pins {
    eco_connect $reader $pin [$high_net getName]
}
