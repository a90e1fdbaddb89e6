Run 12: sign-off pass
=====================

Run 12 is run 11's planned tree with the three fixes that run 11's sign-off called for (commit 35e78d8): the SRAM feeders named apart from their nets, no register or gate on a trunk net (one register moved, u_axis_in/entry[48]), and a shift-mode slew repair of the scan enable net at global route. The ECO's own shift-mode repair_design stopped with RSZ-0074 on this database, so the ECO now checks slew and capacitance in both modes instead (commit 7665435). The layout was built with ``make finish THREADS=8`` from the placed database of run 11, whose inputs had not changed.

.. image:: dbf_clock_tree.png
   :width: 600

Stages
------

=================  ======  ======  ========  ==============================================
Stage              Setup   Hold    Cells     Notes
=================  ======  ======  ========  ==============================================
tree (4_cts)       +18.0   +8.7    6,712.2   592 + 35 hold buffers; one trunk register moved
global route       +16.1   +12.0   6,730.5   230 + 10 hold buffers; shift-mode repair 4 buffers
detailed route     -       -       -         21 minutes, 0 markers
ECO round 1        +21.0   +5.0    6,730.5   no edit; shift hold +0.1 ps with scan_en free
ECO round 2        +21.0   +5.0    6,730.5   no edit; no slew or capacitance violator
=================  ======  ======  ========  ==============================================

Setup is at SS and hold the worst corner, in ps, on the flow's own estimate up to global route and on the routed extraction after it. No clock pin was moved after routing, and the worst register clock pin was 39.7 ps at TT.

Sign-off
--------

``signoff run signoff/dbf.toml -j 8 --record`` on this layout, with the views of ``make handoff`` committed in views/ and named under [[rebuilt]]::

    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  slack        42 of 42 items passed, 94 s
    PASS  clocks       16 of 16 items passed, 196 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  rtl          7 of 7 items passed, 649 s
    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make own-checks`` passed on the same layout: floorplan and scan targets, scan shift through all eight chains, the four-state run on RTL and the final netlist, module-equiv, the hand-off harness (every port within 5 ps of the flat run) with its failing cases, and the clock report.

The ``rtl`` item proves 6,526 of 6,548 registers and rests 22 compare points of the divider on 64 random runs of 20,000 cycles, with no difference. The worst static drop sits beside the SRAMs, at the BUFx12 of bank 5's clock (VDD, 1.66%) and of bank 1's (VSS, 1.68%), where each SRAM's 2.5 mW is drawn. Each SRAM has one clock buffer of its own, so there is no group of clock buffers to spread there. The drop is 0.72 points under the limit, and lower than run 10's 1.90% on a tap's clock buffer.

Clock tree
----------

``make clock-report`` on the final layout, late arrival of the rising edge, in ps (func; shift is the same tree and gives the same figures):

=========  ======  =========  =====  =====  =====  =====
Clock      Corner  Pins       Min    Mean   Max    Range
=========  ======  =========  =====  =====  =====  =====
clk        SS      registers  272.0  301.2  334.9  62.9
clk        SS      gates      253.2  265.6  292.3  39.1
clk        SS      SRAMs      263.6  292.8  323.8  60.3
clk        TT      registers  206.4  228.3  258.7  52.3
clk        FF      registers  168.1  186.5  215.0  47.0
ring_clk   SS      registers  142.8  204.7  223.7  81.0
ring_clk   SS      gates      168.5  174.5  179.6  11.1
ring_clk   TT      registers  106.6  153.9  169.3  62.7
ring_clk   FF      registers   86.3  124.9  138.3  52.0
=========  ======  =========  =====  =====  =====  =====

The full table, with every corner and the path skew of report_clock_skew, is build/dbf/reports/clock_tree.rpt. On run 10's layout the same script gave clk registers 355.2 to 445.4 ps at SS (mean 390.5, range 90.2) and SRAMs 53 ps behind the registers' mean. The ring_clk registers spread wider than in run 10 (81 against 27 ps at SS): its 67 ungated registers sit on a shallow tree of their own and arrive up to 60 ps before the 697 gated ones. At a 10 ns period this costs nothing in setup, and hold is met.

==========================  =============  =============
Figure                      Run 10         Run 12
==========================  =============  =============
hold buffers, tree stage    3,917          627
cell area after routing     7,084 um2      6,730.5 um2
placed cells                52,521         48,251
clk insertion, SS mean      390.5 ps       301.2 ps
clock skew (sign-off)       82.9 ps        74.0 ps
clock-pin slew at TT        45.6 ps        39.7 ps
clock pins moved by ECO     7              0
setup at SS                 +16.5 ps       +21.0 ps
hold at FF                  -1.4 ps        +5.0 ps
static IR, VDD / VSS        1.90 / 1.28%   1.66 / 1.68%
power, virus workload       78.8 mW        74.3 mW
rtl item                    open (tool)    pass
==========================  =============  =============

Power and IR rest on the SRAM's typical-only view plus 2.5 mW each, so they are estimates.

Not closed
----------

- Shift-mode hold with scan_en free, as the flow times it, is +0.1 ps at FF. Sign-off, which holds scan_en by case analysis, reads +5.0 ps.
- The latency departure of the last two rows and the three mutant survivors stand as in doc/verification.rst.
