Run 20: release 2.0 from a clean checkout
========================================

Run 20 builds release 2.0 from a clean checkout of commit 2f84d50, the RTL without the two dead registers that failed run 18's rtl item, in an empty environment (``env -i``, ``make handoff THREADS=8``).

Placement and tree
------------------

Placed setup at SS was +21.3 ps and hold at FF +3.6 ps (ideal clocks), 53.2% over the L. After the tree setup was +17.4 ps and hold +6.8 ps, and +17.0 ps at global route. So the RTL met the freeze rule of the speed grade (at least +20 ps placed, at least 0 after the tree) in its final form too.

ECO rounds
----------

The routed extraction read setup -21.4 ps at SS, on u_window/in_depth and on the P5 adders of taps 11 and 12, 38 ps under the global route's estimate. Round 1 swapped 7 cells to faster threshold voltages and one pair of pins, to +0.6 ps on that extraction, and routed the whole block again: -10.5 ps. Round 2 swapped one pair of pins, to +1.2 ps, and routed again: -6.3 ps::

    eco: round 2, func at ss: hold 26.5 ps, setup -6.3 ps
    eco: round 2, func at ff: hold 6.1 ps, setup 217.8 ps
    6_2_eco: failed after 1859 s, see build/dbf_1200/logs/6_2_eco.log

Each round repaired to zero, and each complete reroute then moved the slack by 7 to 11 ps. The rounds were then set to repair setup to a 15 ps margin (commit c692fd0), and the same checkout went on from round 1 (run 20b). Round 1 swapped 16 cells and 6 pairs of pins, to +15.2 ps on the extraction, and its reroute of the whole block gave -16.9 ps on the same endpoint (u_window/in_depth[258]), with three pins of u_window 2.4 ps over the data slew::

    eco: round 1, func at ss: hold 27.0 ps, setup -16.9 ps
    eco: round 1, func at ff: hold 4.9 ps, setup 216.8 ps

A margin does not hold through a reroute of every net: the complete reroute that each round makes after any edit moves the worst slack by 7 to 32 ps either way. Run 18's layout of the earlier RTL routed at +21.5 ps with no edit at all.

Routing only the touched nets
-----------------------------

Run 20c (commit 72f1452) tried the cure that run 18s suggested: round 1 repaired to the 15 ps margin again (15 cells, 9 nets with changed pins), only the 55 nets of those cells and pins lost their wires, and the detailed router was to route them among the kept wires. In its second pass it stopped on a pin of a net that the round had not touched, as runs 07, 08 and 16a had::

    eco: round 1, 15 cells changed, 9 nets with changed pins, 55 nets touched, 55 nets without a wire routed again
    [ERROR DRT-1231] Pin u_axis_in/guard_width\[1\]$_DFFE_PP_/D does not have access point

The round therefore routes every wire again, as before run 20c (flow/eco.tcl of commit c692fd0), and release 2.0 is not signed off. What has not been tried: routing the touched nets with every other wire held as special shapes in a DEF session, as eco1 did (runs 16 and 16c), or destroying the wire of each net that DRT-1231 names and routing again; and more setup margin ahead of the first route, so that the routed block needs no edit, as run 18's did (+21.5 ps).

Run 21 (runs/21_release_2_0.rst) went on from this checkout: its ECO round closes setup by threshold-voltage swaps alone, which keep every wire.
