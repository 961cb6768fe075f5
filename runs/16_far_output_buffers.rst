Run 16: far output buffers at their pins
========================================

The detail placement stage now moves only the buffers of outputs that stand more than 5 um from
their pins after legalization: hresp, 17 hrdata bits and scan_out[0] to [6], from 5.0 to 21.5 um
away. The flow ran through, with the SLVT share at 6.3% after the port buffers, 15.3% after the
repair after the clock tree and 12.2% on global routes. The abstract was 1.1's byte for byte, and
the Liberty check passed at both corners, with every arc within 1.1 ps (SS) and 0.7 ps (FF) of
the block's timing, scan_out included::

    scan_out     clock-to-output max     16     -0.8      0.3
    scan_out     clock-to-output min     16     -1.0     -0.0

A whole sign-off with ``--record`` was started and stopped after 24 minutes, once its timing had
shown the thin hold below. Lock, rebuilt, placement, design, size, grid, structure, equiv,
crossings, electrical, parasitics, slack, corners, macros, rtl, lvs, power, bench and coverage
had passed. Nothing was recorded from it.

=============================  ==================  ==================
Figure                         Run 14              Run 16
=============================  ==================  ==================
Setup slack, SS func           +20.3 ps            +29.8 ps
Setup slack, SS shift          +200.8 ps           +196.9 ps
Hold slack, FF                 +6.7 ps             +4.4 ps
Placed cells                   57,632              57,547
SLVT share                     15.5%               12.2%
=============================  ==================  ==================

The worst hold at FF is again a tap memory's write data, u_tapmem2's wd_in[12], at +4.4 ps, with
four more under +6 ps on u_tapmem2 and u_tapmem3. These rest on the memories' typical view, and
flat timing at the chip can read hold inside a block a few ps worse than the block alone. The
flow's hold margin is 8 ps, but the router's own extraction read these paths at +6.9 ps, about
3 ps better than sign-off. The ECO stage on the routed layout therefore became part of the flow,
timed on parasitics that OpenROAD extracts from the finished DEF as sign-off does (run 17).
