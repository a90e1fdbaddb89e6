Run 09: wider M6 straps for the east strip
==========================================

Run 08 failed static IR on VDD (2.45% against 2.4%) at the east end of the south strip, which is 85 um from the nearest VDD bump. Most of that drop was lateral, and M8 carried most of the lateral current. The grid now has M6 straps of 0.544 um, the widest that the layer's width table allows, at a 2.7 um pitch in place of 0.288 um at 5.4 um (flow/pdn.tcl). Everything from the grid onward ran again (``make finish THREADS=8``, flow of this record's commit), with the synthesis and floorplan of run 08.

Stages
------

==============  ========  =====================================================
Stage           Time      Result
==============  ========  =====================================================
2_3_pdn         47 s      32 PDN-0110 warnings where an M6 strap grazes the halo of a bottom-row SRAM grid (no via placed, grid connected)
3_3_placed      51 s      +41.7 ps at SS, 53.0% over the L
4_cts           279 s     3,917 hold buffers, 120 buffers on scan_en
5_1_grt         403 s     no overflow, 335 mm, M6 usage 9.4% of a smaller resource, 720 hold buffers
5_2_route       2,796 s   0 DRC markers after six iterations
6_1_eco         110 s     nothing under the bars, nothing routed
6_final         103 s     GDS streamed
==============  ========  =====================================================

::

    stage       mode   corner  setup wns  hold wns
    4_cts       func   ss           2.8      15.6
    5_1_grt     func   ss           2.7      26.0
    5_1_grt     func   ff         262.3      12.0
    6_final     func   ss          13.0      15.7
    6_final     func   ff         272.3       3.6

Sign-off
--------

The own checks passed on the final netlist. ``signoff run signoff/dbf.toml -j 8 --record``::

    SIGNOFF FAIL dbf (not signed off): 24 passed; failed: rtl, slack, electrical, record; open: clocks

Slack, electrical and record failed only on their stale pending rows. runs/signoff.csv holds this run's figures.

=====================  =========  =========
Figure                 Run 08     Run 09
=====================  =========  =========
static IR drop, VDD    2.45%      1.90% (13.3 mV)
static IR drop, VSS    1.64%      1.28%
setup slack            +23.8 ps   +13.0 ps
hold slack             +1.2 ps    +3.6 ps
clock slew at TT       51.3 ps    61.4 ps
clock skew             67.9 ps    62.6 ps
port skew              21.3 ps    17.9 ps
power, virus workload  78.5 mW    78.8 mW
placed cells           52,354     52,519
=====================  =========  =========

The VDD hot spot stays at the tap 5 clock buffer near the east edge (202.8, 33.8), now at 13.3 mV. VSS peaks at the top-row SRAM clock buffer.

Clock slew failed on three pins, all on one leaf of tap 12's second stage clock::

    slew/func/TT: 61.382 ps (at most 60), u_weight/g_tap[12].u_tap/amp_weight_p2[7]$_DFF_P_/CLK; 3 of 6681 pins over

The leaf's BUFx12 sits at (79, 54) and drives three registers at (19 to 21, 33 to 35) and two at (98, 54), on 17.5 fF of wire. Those registers have over 240 ps of setup slack and 13 ps or more of hold slack. The fix is an ECO edit: every register clock pin above 57 ps at TT moves onto a buffer placed among those pins, ahead of the hold repair.

rtl failed as in run 08, on the same 75 registers, and stands in signoff/pending as a fault of the tool. ``make module-equiv`` stands in for it: the synthesized divider (302 points, 308 registers) and adder trees (315 points, 316 registers) proved equal to their RTL, each in under a minute, and the same proof failed on a netlist copy whose two divider flops had swapped inputs (``make module-equiv-fails``).
