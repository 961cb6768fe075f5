Run 06: routed layout, GDS and the whole sign-off
=================================================

The layout was built at commit 89d7045 (RTL frozen at 7027559) from synthesis to GDS, with the
memory-pin, via and notch-pin fixes of run 04 in the flow. No ECO was needed.

=====================  ==============================================================
Stage                  Result
=====================  ==============================================================
synthesis              50,145 cells, 14,019 um2 with macros, 50 s
global placement       SS setup WNS 0
clock tree             SS setup +26.3 ps, FF hold +8.1 ps
global route           SS setup +63.6 ps; 171 gcell edges over the adjusted capacity,
                       all with free tracks, none over the real one
detailed route         0 violations, 0 antenna markers
finish, extracted      SS setup +71.9 ps, FF hold +7.9 ps, TNS 0
=====================  ==============================================================

The whole sign-off ran once on it, in both modes at SS, TT and FF::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 55579 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  structure    4 of 6 items passed
            fail constant_output: 19 constant outputs not listed under [[allow]] ...
            fail unread_input: 8 unread inputs not listed under [[allow]] ...
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 603 crossings with no [[crossing]] entry ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for cobija_bf: run once with --record
    SIGNOFF FAIL cobija_bf (not signed off): 26 passed; failed: structure, crossings, record

==========================  ===============
Figure                      Value
==========================  ===============
setup slack, SS func        +80.6 ps
setup slack, SS shift       +229.4 ps
hold slack, FF              +7.9 ps
clock skew / latency (SS)   25.4 ps / 199 ps
power (workload)            61.1 mW, 52.0 of it the SRAM estimates
IR drop, worst rail         10.96 mV, 1.57%
placed cells                55,576
cell area                   8,292 um2
wire                        417,670 um
==========================  ===============

The structure misses are the reserved bits of the peak beat and the unused AHB burst and
protection inputs, both intended; they are now listed under [[allow]] with their reasons. The
crossings were not yet listed; the configuration now lists the reset synchronizer, the nine
sync_2ff levels and toggles, and the held request and response fields as qualified by them.
The record check needs a run with --record.

The project's own checks on the same layout: the scan shift simulation passes on all eight
chains of the final netlist (7 x 1,216 and 143 flops), no control output is unknown after reset
in the four-state simulation, the slice report gives 1,904 registers at 0.000 um from their
sites, and the SLVT share is 21.7% of cells (12,033 of 55,576).

Power and drop rest on the typical-only SRAM views and the stated SRAM powers, so they are
estimates.
