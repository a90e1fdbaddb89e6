Run 15: release 1.0
===================

Run 15 is ``make signoff THREADS=8`` from a clean checkout of commit 11f7d36: a fresh clone outside the working tree, build/ empty, under ``env -i`` with only HOME, PATH, TMPDIR and LANG set. The one flow change since run 14 is a refactor of flow/cts.tcl (one nearest-leaf-driver search for trunk sinks and SRAM feeds, gate leaves taken from tree_below), which wrote a 4_cts.odb equal byte for byte to run 14's from the same placed database before it was committed. The run took 70 minutes and ended::

    own checks: check-floorplan, scan-shift, four-state, module-equiv, the hand-off harness and the clock report passed on build/dbf/final.v
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  slack        42 of 42 items passed, 90 s
    PASS  clocks       16 of 16 items passed, 192 s
    PASS  ir           2 of 2 items passed, 582 s
    PASS  rtl          7 of 7 items passed, 750 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dbf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    handoff ir: VDD 1.67%, VSS 1.68%, 74.3 mW

The lock check has nothing to compare in a clone outside the project's working tree, so it reads not applicable there; the release run below ran it.

.. image:: dbf_overview.png
   :width: 600

The layout pictures in runs/ (dbf_overview.png above, dbf_layout.png with every layer, dbf_clock_tree.png) were drawn from run 14's layout, which is run 15's.

Same layout as run 14
---------------------

=================  ================  ================  ==========================================
File               Run 15            Run 14            Equal
=================  ================  ================  ==========================================
1_synth.v          ec4d38d9bbcfbf69  ec4d38d9bbcfbf69  byte for byte
2_1_floorplan.odb  ea2088ee4141eac2  ea2088ee4141eac2  byte for byte
3_2_stitch.odb     5f7d91e726bcbe80  5f7d91e726bcbe80  byte for byte
3_3_placed.odb     0da40b3f9bfb4623  0da40b3f9bfb4623  byte for byte
4_cts.odb          c65340cea69f020e  c65340cea69f020e  byte for byte
5_1_grt.odb        0bda119590a06f46  84d16ef96c651609  DEF and route guides equal
5_route.spef       -                 -                 equal but for the date line
final.def          -                 -                 byte for byte
final.v            -                 -                 byte for byte
final.gds          -                 -                 same geometry (KLayout LayoutDiff)
views/*            -                 -                 all ten committed views byte for byte
=================  ================  ================  ==========================================

(first 16 hex digits of each file's SHA-256). From global route on, the databases differ in 521 bytes that neither the DEF nor the route guides written from them show; the DEF, SPEF, netlists and GDS geometry that follow are equal. The ECO rounds made no edit and read the same slacks as run 14 (func at SS: setup +18.6 ps, hold +13.2 ps; func at FF: hold +5.7 ps; shift at FF: hold +0.7 ps with scan_en free). Every figure of runs/signoff.csv, written from run 14, matched (the record check).

Release run (15r)
-----------------

``signoff run signoff/dbf.toml --release -j 10 --out build/signoff/release`` in the working tree (commit a31e4b4, whose flow inputs are those of 11f7d36) on run 15's build folder::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  slack        42 of 42 items passed, 87 s
    PASS  clocks       16 of 16 items passed, 197 s
    PASS  rtl          7 of 7 items passed, 639 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults

report.json of the run has ``"release": true`` and nothing in ``not_run``. The lock check compared signoff/dbf.limits.toml with the locked limits and passed. No [[fault]] is listed, so the release-only faults have nothing to run.

Figures
-------

=============================  ===========================================================
Figure                         Run 15
=============================  ===========================================================
setup slack, func at SS        +18.6 ps (u_axis_in/read_pointer to a line-buffer clock gate enable)
hold slack, func and shift FF  +5.7 ps (u_linebuf/write_data[39] to SRAM bank 4 wd_in[43])
clock-pin slew at TT           40.4 ps of 60
data slew, worst               293.4 ps of 320 at FF; capacitance 15.4 fF of 23.0
port-register skew at SS       18.4 ps of 44.45 (clk), 56.6 ps of 500 (ring_clk)
clock skew (sign-off)          74.2 ps
clk insertion at SS            registers 271.1 to 334.2 ps, mean 300.3
static IR drop                 VDD 1.67% (11.7 mV), VSS 1.68% (11.8 mV) of 2.4% (estimate)
power, virus workload, TT      74.3 mW (estimate; SRAMs at 2.5 mW each)
placed cells                   48,282; cell area 6,736 um2; 268 mm of wire; 0 DRC, 0 opens
function                       coverage 100% of lines and branches; mutants 96.7% and 90.0%
rtl item                       6,526 of 6,548 registers proved; 22 divider points on 64 random runs of 20,000 cycles
hand-off harness               every port within 0.49 ps (SS setup) and 0.40 ps (FF hold) of the flat run
=============================  ===========================================================
