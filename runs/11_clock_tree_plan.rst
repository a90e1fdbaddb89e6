Run 11: clock tree planned from its loads
=========================================

Run 10 built its tree with the builder's own settings, and most of its late trouble came from that tree. The builder hung up to 187 registers over 130 um on one ICGx1 gate, built a tree below each gate, and clocked the gates up to 144 ps ahead of the registers that drive their enables (setup at SS was +2.8 ps after the tree on a line buffer gate's enable). The SRAMs had to come off the clock net before the build and were hung on leaves afterwards. The tree stage then needed 3,917 hold buffers, and a scan-link analysis of run 10's final netlist placed 3,632 of the 3,792 buffers on scan inputs on the 2,992 links that cross between branches of the tree. Three register clock pins missed the 60 ps slew limit at TT after routing (run 09), which the ECO then moved onto a new buffer, and that move caused the one hold miss of run 10.

Changes
-------

- Divider RTL: bit 0 of 3M is no longer a register of its own (see the specification, RTL freeze). The sign-off ``rtl`` item passes on the placed netlist of the new RTL (``signoff run --only rtl`` on 3_3_placed.odb, 190 s), where runs 08 to 10 left 75 registers unpaired.
- Scan order: the registers of one clock gate stay together, and the groups follow each other as a U over their centroids (flow/scan_stitch.tcl).
- Clock tree (flow/cts.tcl), derived in the specification under Clock tree: every gate drives at most 24 clock pins within 20 um, copied where its registers are spread (400 copies of 163 gates) and sized one drive step per 2.5 fF. Only the root nets get built trees. Gate leaves hold six gates within 25 um, register leaves 20 registers within 30 um. Each SRAM has a BUFx12 at its clock pin, fed at the gate leaves' depth with a BUFx8 feeder beyond 20 um. Each clock pin has a BUFx12 at the pin.
- Setup is repaired to a 15 ps margin at the tree and global-route stages.
- ECO in two rounds, each on its own extraction, the second failing on any miss left (flow/eco.tcl).

Tree trials
-----------

Each trial ran the tree stage and, where noted, global routing on the placed database of this run (3_3_placed.odb of commit 6cb979a). The trials' settings were not committed one by one. TT slew is the worst register or SRAM clock pin on the placement estimate, which read about 1.3 times lower than the routed slew in runs 09 and 10.

=====  ==============================================================  ==========  ==========  ========  ==========
Trial  Settings                                                        Setup 4     Setup 5_1   TT slew   Cells um2
=====  ==============================================================  ==========  ==========  ========  ==========
a      groups of 24 within 20 um, one step per 6 pins                   +8.2        +0.2        48.1      6,713
b      one step per 3.5 fF from ICGx2, gate leaves 8 within 30 um       +5.3        -           42.6      6,694
c      ICGx1 allowed, SRAMs on the gate tree, clock pin buffers         +3.2        +0.7        -         6,695
d      clock pin buffers kept at the pins, 2.5 fF a step, leaves 6/25   +8.6        +0.1        84.7      6,712
e      SRAM feeder beyond 20 um, setup margin 15 ps (committed)         +16.4       +15.4       34.5      6,712
=====  ==============================================================  ==========  ==========  ========  ==========

- In trial a the SRAM buffers hung on a net of the register tree, with up to 40 um of wire each. That net slowed every leaf below it by about 25 ps, and the input stage's registers arrived late.
- In trial c the builder moved the clock pin buffers to the roots of the trees, so the port still drove 90 um of wire.
- In trial d the SRAM buffers stood beside the gate-tree leaf drivers and drove up to 51 um of wire to the 25 fF pin, which gave up to 85 ps at TT. Trial e puts the BUFx12 at the pin and a BUFx8 beside the leaf driver.

Between trials a and e the skew between the two trees moved the worst setup path from the line buffer's gate enables to the taps' range weights, whose launching registers sit behind a large gate. Sizing the gates by load brought their delays closer (ICGx3 on 16 pins 47 ps, ICGx1 on one pin 19 ps, at 3.5 fF a step).

Whole run
---------

Trial e went on through detailed routing (22 minutes, no router marker) and both ECO rounds, which found nothing to repair on the routed extraction: setup +16.7 ps at SS, hold +4.4 ps at FF in func and +0.1 ps in shift with scan_en free, and no register clock pin at or above 54 ps at TT, so no clock pin was moved. Sign-off (``signoff run signoff/dbf.toml -j 8``) failed on three causes, none of them a timing miss of the tree::

    ERROR equiv  ... final.v:50451: ERROR: Cannot add cell `\sram_clock_feed_0' because a signal with the same name was already created
    fail port_skew/func/SS/clk: 0.053741 ns (at most 0.04445), u_axis_in/entry[48]$_DFFE_PP_/CLK at 0.2266, mean 0.2803
    fail slew/func/FF: 9 pins over; worst u_weight/g_tap[5].u_tap/carry_p5[14]$_DFF_P_/SE 0.3266 ns (at most 0.32)

- The SRAM feeder buffers carried the names of their own output nets, so no tool could read the final netlist (gatesim, equiv, rtl, structure, crossings, power and IR errored) and the SPEF reader lost four nets. The feeders are now named sram_clock_feeder_N.
- The builder had hung one input-stage register straight on a trunk net, one leaf level above its neighbours. The tree stage now moves every register or gate on a net that also drives clock buffers to the nearest leaf of its own kind (one pin on this database).
- The scan enable net was repaired for slew only at the tree stage, because case analysis holds it in func. Global route and the ECO now repair it in shift mode as well.

Setup, hold, DRC, LVS, routing, placement and the rest passed. The hold row of signoff/pending had nothing left to fail under it. The fixes went into run 12.

===================  =========================  =========================
Figure               Run 10                     Run 11
===================  =========================  =========================
hold buffers, tree   3,917                      590 (func pass)
cells after route    7,084 um2                  6,730.5 um2
setup at SS, routed  +16.5 ps (after ECO)       +16.7 ps (no ECO edit)
hold at FF, routed   -1.4 ps                    +4.4 ps
clock pins moved     7 (ECO)                    0
===================  =========================  =========================
