Run 13: clean checkout and a deterministic stitch
=================================================

``make signoff THREADS=8`` from a clean checkout of commit a952e35 (build/ empty, ``env -i``, 65 minutes) ended in::

    FAIL  rebuilt      4 of 10 items passed, 0 s
            fail views/dbf_func_FF.lib: 31 entries differ from build/dbf/handoff/dbf_func_FF.lib: dbf/m_axis_tlast/capacitance (0.5826 against 0.5502), ...
            fail views/dbf_clock_arrival.txt: differs from build/dbf/handoff/dbf_clock_arrival.txt
    SIGNOFF FAIL dbf (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

Every other check passed on that rebuild (setup +21.1 ps and hold +5.2 ps at the ECO's report), but its routes were not run 12's, so the port capacitances and arcs of its Liberty views differed from the committed ones. The LEF, the SDC copies and the pin order matched.

Cause
-----

The databases of run 12 and of the clean rebuild were equal up to placement (3_1_place.odb) and differed from the scan stitch on, with the same scan_chains.txt. The stitch took the scan_out tie nets in the order of their database handles, which are memory addresses. The order in which tie cells and nets were deleted, and so the ids of every object made after them, followed the size of the process environment. Three runs of the old script on the same placed database, in environments of 100, 3,000 and 7,000 bytes, gave two different databases (the first two equal to run 12's, the third to the clean rebuild's). The stitch now takes the tie nets by name (commit 205c69a), and it gave the same database in the two environments tried.

Rebuild
-------

Run 13 rebuilt the layout with the new stitch twice at the same time, at THREADS=8 each: from the stitch on in the working build folder under make, and from synthesis in a second clean checkout of 205c69a under ``env -i``. The two were equal database for database:

=================  ================  ================
Database           Under make        Clean checkout
=================  ================  ================
3_2_stitch.odb     5f7d91e726bcbe80  5f7d91e726bcbe80
3_3_placed.odb     0da40b3f9bfb4623  0da40b3f9bfb4623
4_cts.odb          c65340cea69f020e  c65340cea69f020e
5_1_grt.odb        23926de271444544  23926de271444544
5_route.odb        2ead18259c919659  2ead18259c919659
=================  ================  ================

(first 16 hex digits of each file's SHA-256). The clean checkout was stopped after routing to free the machine.

The ECO rounds of run 13 made no edit, and the second round stopped the flow on its own check::

    eco: round 2, func at ss: hold 12.9 ps, setup 20.9 ps
    eco: round 2, shift at ff: hold 0.2 ps
    Error: eco.tcl, 186 the ECO rounds leave timing misses in func/electrical shift/electrical
    u_weight/g_tap[5].u_tap/carry_p5[14]$_DFF_P_/SE  320.00  339.55  -19.55 (VIOLATED)

Twelve scan enable pins of tap 5 had a 322 to 340 ps edge after routing against the Liberty limit of 320 ps. Global route had repaired that net in shift mode with a 10% margin. The ECO cannot repair it, because repair_design in shift mode stops there with RSZ-0074 (runs 12 and 13). The margin at global route is now 25% (run 14 below).

Run 14
------

Run 14 is run 13 with the 25% margin (commit e60d1fd), rebuilt from global route on, where the repair now inserted 35 buffers in 21 nets (4 in 2 before). Detailed routing left no marker, and the first ECO round made no edit and found no slew or capacitance violator in either mode::

    eco: round 1, 0 cells changed, 0 nets routed again
    eco: round 1, func at ss: hold 13.2 ps, setup 18.6 ps
    eco: round 1, func at ff: hold 5.7 ps, setup 298.8 ps
    eco: round 1, shift at ff: hold 0.7 ps

The second round and the finish stage made no change. ``make handoff`` wrote the views again, they replaced run 12's in views/, and ``signoff run signoff/dbf.toml -j 10 --record`` on this layout gave::

    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 81 s
    PASS  slack        42 of 42 items passed, 83 s
    PASS  clocks       16 of 16 items passed, 172 s
    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

runs/signoff.csv now holds run 14's figures. A clean-checkout ``make signoff`` of this flow has not been run.

===================  =======  =======  =======
Figure               Run 12   Run 13   Run 14
===================  =======  =======  =======
setup at SS          +21.0    +20.9    +18.6
hold at FF (func)    +5.0     +5.0     +5.7
scan enable slew     296      340      under 320
ECO edits            0        0        0
===================  =======  =======  =======

Setup and hold are in ps on the flow's routed extraction (sign-off for run 12), and the scan enable slew is the worst pin in ps against 320.

Own checks on run 14
--------------------

``make own-checks THREADS=8`` on run 14's layout (the working build of e60d1fd, run at commit 11f7d36, whose only flow change since is a refactor of flow/cts.tcl that writes the same 4_cts.odb byte for byte) passed every target::

    check floorplan: passed
    SCAN SHIFT PASS: 8 chains, 1869 cycles at 10 ns
    FOUR STATE PASS: 1740 clk and 152 ring cycles after reset, 128 output pixels   (RTL and final netlist)
    HANDOFF CHECK PASS: every port within 5.0 ps of the flat run
    own checks: check-floorplan, scan-shift, four-state, module-equiv, the hand-off harness and the clock report passed on build/dbf/final.v

The harness's largest differences were +0.487 ps at SS (setup, scan_in) and +0.395 ps at FF (hold, s_axis_tdata). The clock report (``make clock-report``) gave, late arrival of the rising edge:

=========  ======  ========  =====  =======  =======  =======
Clock      Corner  Sinks     Count  Min ps   Mean ps  Max ps
=========  ======  ========  =====  =======  =======  =======
clk        SS      register  5,917  271.1    300.3    334.2
clk        SS      gate      456    252.6    264.7    291.6
clk        SS      SRAM      8      262.7    291.8    321.0
clk        FF      register  5,917  167.4    185.9    214.6
ring_clk   SS      register  764    142.6    204.5    223.8
ring_clk   FF      register  764    86.2     124.7    138.2
=========  ======  ========  =====  =======  =======  =======

func and shift read the same arrivals. The pictures in runs/ (dbf_layout.png, dbf_overview.png, dbf_clock_tree.png) were drawn again from run 14's layout with ``make pictures``.
