Run 29: trials of release 2.4's change list on release 2.3's routed layout
==========================================================================

The change list flow/metal_eco/clipped_status.tcl builds STATUS.CLIPPED and revision 1 from spares
on the final layout of release 2.3, which make rebuilds byte for byte (final DEF, netlist, GDS and
spare record equal those of run 28). Each trial ran ``make metal_eco TRIAL=clipped_status`` and,
once a trial routed, sign-off with ``--only`` on the ECO's layout with
signoff/cobija_bf_2_4.toml. The trials below are in the order they ran, and each row names what
failed and what the next one changed.

Routing
-------

The first change list took the last beat from its AND3x1 at the south edge into a NAND2 of
spare_45, and put 12 spares in spare_04 among the AHB registers. The stage held every net but the
changed ones and routed the changed nets over their kept wiring, as in run 26. The router does not
count special wiring as joining pins, so each tapped net had every pin reached again, hresetn's
32 of them included, and the route left markers beside existing pins.

=====  =================================================  ==========================================
Trial  Change                                             Result
=====  =================================================  ==========================================
1      first change list                                  30 markers (V1 cut shorts and M2 end-of-line
                                                          at old pins of net4606, _020608_, _020607_,
                                                          _020943_, _020976_, net328); not routed
2      the router's mending after the route               28 markers
3      synchronizer and edge moved to spare_11 and        30 markers after mending (32 before); not
       spare_12                                           routed
4      tap nets: new pins routed to the nearest old pin   8 markers (anchors in crowded spots)
5      anchors named for four nets, via pads cut          2 markers (hresetn's tap at 12.46,
                                                          151.61 um)
6      hresetn's anchor _073297_/C                        0 markers, routed
=====  =================================================  ==========================================

The router's wiring check on trial 6's layout found 17 faults: dead ends on six spare tie nets,
left by the cut back, which stopped at a wire that two touching wires ended on, and 6.26 um of M4
with two V3 on net4682, hrdata[3]'s net, whose port buffer had moved to the new AO22. The port
buffer now keeps net4682 and its M4 wire, the AO22 drives the net at the open end that the cut
leaves at the V3 over the old driver, and the read mux's AO222 moves to a new net. The cut goes on
by wire ends and takes vias with a bare pad. With those, the check finds 0 faults in the whole
layout, and its bad case (an M2 wire added to a changed net) fails.

Timing
------

Sign-off's checks other than drc, on the routed trials (SS setup in func, FF hold):

=====  =================================================  ================  ==========  ==========
Trial  Last beat taken from                               detection_toggle  new toggle  Hold at FF
=====  =================================================  ================  ==========  ==========
a      its AND3x1 at the south edge (127.9, 27.0 um),     -12.5 ps          -9.5 ps     met
       through a NAND2 57 um away
b      the INVx1 beside spare_48 that feeds               -12.8 ps          met         met
       detection_toggle (its delay 22 to 47 ps)
c      its complement's INVx2, two pins (3.7 fF more)     +10.6 ps          met         met
d      that INVx2 with one pin; a spare INVx2 and a NOR2  +18.4 ps          +32.5 ps    +11.6 ps
       give both polarities
=====  =================================================  ================  ==========  ==========

Base detection_toggle had +24.4 ps at SS (run 27). In trials b to d the last beat only selects
between the toggle's kept and flipped next values in an AOI22 before D, both formed from early
signals. Trial d is the change list of release 2.4. Trials a to d passed structure, crossings,
frozen, equiv, rtl, electrical, parasitics, corners and lvs wherever they ran; the crossings check
passes the new synchronizer with its inverter between the stages.

Trial d's new paths (sign-off's timing tables, worst path into each endpoint):

===========================================  ==========  ==========  ======================
Endpoint                                     Setup SS    Hold FF     Start
===========================================  ==========  ==========  ======================
spare_48_dffhqnx1_1 (toggle)                 +32.5 ps    +40.0 ps    pk_tready
spare_12_hclk_dffhqnx1_1 (stage 1)           +597 ps     n/a         the toggle (max delay
                                                                     833 ps, no hold check)
spare_12_hclk_dffhqnx1_2 (stage 2)           +1,859 ps   +17.3 ps    stage 1
spare_04_hclk_dffhqnx1_1 (previous)          +1,815 ps   +28.0 ps    stage 2
spare_04_hclk_dffhqnx1_2 (CLIPPED)           +759 ps     +16.1 ps    hready / hresetn
hrdata[3]                                    +514 ps     +67.3 ps    phase_register[1] /
                                                                     CLIPPED
===========================================  ==========  ==========  ======================

Not run in these trials: drc (run 30 runs it), power, gatesim and faults.
Run 26's two trials (revision_bit0, status_invert) ran with the stage as it stood at c9c5979 and
were not run again with the tap nets and the new cut.
