Run 16: functional ECO eco1
===========================

Run 16 is the functional ECO of release 1.1 on the signed-off 1.0 layout (run 15's, built by commit 11f7d36): the RTL change for two reset-against-BIST cases, its tests, and the ECO stage that brings the changed logic into the routed database.

Failing tests on the 1.0 RTL
----------------------------

The bench patch of eco1 adds steps to the resets, bist and bist_fault runs that move a clk reset and a ring reset release across the BIST acknowledge (doc/verification.rst, Runs). ``make eco1-bench-fails`` runs the patched bench against the 1.0 RTL and requires exactly these three runs to fail::

    fail run/test=resets: BENCH FAIL: 6 error(s) in test resets, first: clk reset released at hand-back +10.668 ns (12 cycles, phase 0, hand-back 2.522 ns after ring edge): BIST_DONE reads 1 while the stream is stopped
    fail run/test=bist: BENCH FAIL: 6 error(s) in test bist, first: clk reset released at hand-back +5.334 ns (6 cycles, phase 1, hand-back 7.498 ns after ring edge): BIST_DONE reads 1 while the stream is stopped
    fail run/test=bist_fault,...: BENCH FAIL: 20 error(s) in test bist_fault, first: ring reset released at hand-back -19.926 ns (phase 0, ring edge 0.521 ns after clk): BIST_DONE still 0 after 25 reads, STATUS 0000, BIST_RESULT 0000, expected ff

The clk reset steps fail from +5.3 ns (phase 1) and +10.7 ns (phase 0) to +24.0 ns after the acknowledge: the ring has seen the acknowledge and captures the result while the filter domain, out of reset, takes START again and stops the stream for a second run. The ring reset steps fail in 42 of 54 places, every release from 19.9 ns before the acknowledge to 31.3 ns after it (the run stops at 20 errors, and a copy without the cap counted the 42). On the patched RTL all twelve runs pass (``signoff run signoff/dbf_eco1.toml --only design,bench``), coverage stays at 100% of lines (712) and branches (279), and the mutant check passes with the three survivors of 1.0.

The change
----------

The RTL patch (eco/eco1_rtl.patch) touches three files. dbf_ctrl lowers the BIST acknowledge when a new two-flop synchronizer shows BIST_DONE, and holds its START synchronizer in reset for 32 cycles after a clk reset, counted by bist_held, which no longer counts the acknowledge. dbf_ring brings BIST_DONE out as a port, resets its BIST acknowledge synchronizer and edge register to 0, and its settle count to 2. dbf.sv wires BIST_DONE across.

The ECO
-------

``make eco1`` synthesizes the patched copy with the 1.0 settings and runs eco/eco1.tcl on build/dbf/final.odb. The script reads both synthesized netlists as databases and, for the twelve registers whose next state the patch changes and the two it adds, builds each register's cone from the patched netlist out of new gates down to registers, macros and ports that both designs share, reconnects the register's D pin and sweeps the old cone back to the first gate that still drives something. Synthesis numbers gates across the whole design, so u_edge and u_tree came out mapped differently although their RTL did not change; the script therefore copies only the registers that the patch changes, and sign-off's equiv and rtl checks prove the rest.

Fill is removed, the new cells start at the centre of what they connect to, and the legalizer moves only them, with every 1.0 cell locked. Each added flop is an SDFHx1 from the start, takes its clock and scan enable from the nearest scan flop of dbf_ctrl that is no synchronizer stage (u_ctrl/bist_held[0], on clknet_leaf_25_clk_root_regs), and is stitched into that flop's chain just ahead of it, so that both new links stay on one leaf. scan_chains.txt is written again.

A first attempt stitched the flops into the shortest chain next to flops of tap 10 on another branch of the tree. The shift-mode link from the new flop then missed hold by 31.0 ps, and the ECO round's repair left both new QN nets without wires (``[WARNING ODB-0232] Net u_ctrl/u_sync_bist_captured/stage1$_SDFF_PN0__qn is not routed``). The same attempt had repaired hold on global-route estimates, which read misses of up to 19 ps on untouched SRAM write-data paths that the extraction does not show, and put seven hold buffers on them. The stage now stitches next to the clock reference and leaves timing repair to the 1.0 flow's ECO rounds on the routed extraction.

Routing
~~~~~~~

The stage first tried to route only the changed nets in place, with the detailed router's incremental mode. It stopped in its first pass on a pin of a net that the ECO never touched, and again with pin access computed afresh (``pin_access``) beforehand::

    [ERROR DRT-1231] Pin u_weight/g_tap\[7\].u_tap/low_product_p3\[0\]$_DFF_P_/SE does not have access point

The 1.0 ECO met the same trap in runs 07 and 08. A second attempt routed every signal wire again along the kept guides (48,386 wires, 26 minutes, no marker). Sign-off then found 19,669 nets routed differently from 1.0, and the func Liberty moved by up to 14.5 ps on a port arc (ring_in_data[16] setup at FF) and 9.5 ps on m_axis_tdata[3]'s clock-to-output at SS, against the 2 ps that the ECO allows. The clock arrival at the port registers moved by 2.2 ps at SS.

The stage now holds every other wire. The nets whose pins differ from the 1.0 layout's (82: the ECO's 53 new nets and 29 nets whose pins changed, the clock leaf and scan enable net of the new flops among them) lose their wires. Every other routed net becomes a special net whose wires are copied as shapes, and that layout is written as DEF. A session of its own reads the DEF, routes the 82 nets globally and in detail around the held shapes (2.6 minutes, 0 markers), and writes its DEF. eco/eco1_wires.py reads their routing from it, and eco/eco1_splice.tcl writes it into the ECO's database, whose other nets never lost their 1.0 wires. Read from the routed database instead of DEF, the router crashed while it stored its access points (``odb::dbITerm::setAccessPoint``).

The router keeps the minimum spacing to held shapes but does not check their corner spacing. On the first spliced layout sign-off's routing check and DRC found 13 corner-to-corner distances under 20 nm on M2 and M3, each between a new wire and a held one::

    fail rules/Corner_Spacing/M3: 11 in .../routing/violations.txt: clknet_leaf_15_clk_root and net3587 at 75.123 92.443 um, ...
    fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (115.69, 90.08) in dbf, ...

Two other cures did not converge within ten router passes: a spacing rule of 20 nm on the ECO's nets (872 markers after the first pass, still 100 after eight) and held shapes drawn 2 nm larger (129 markers after ten passes, most of them the larger shapes against pins). The route therefore places a 60 nm routing blockage on the layer at each corner that sign-off's routing check reported (eco/eco1_keepouts.txt). The 13 first found gave one more on the next route, and with all 14 the check found none.

Sign-off
--------

``signoff run signoff/dbf_eco1.toml --record -j 11`` on the layout of commit 2f4e57f (build/dbf_eco1, built by ``make eco1-handoff``)::

    PASS  frozen       6 of 6 items passed, 140 s
    PASS  routing      6 of 6 items passed, 483 s
    PASS  drc          3 of 3 items passed, 660 s
    PASS  gatesim      24 of 24 items passed, 684 s
    PASS  rtl          7 of 7 items passed, 810 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dbf_eco1: 30 passed; not applicable: antenna, levels, faults, record

equiv proves the ECO's netlist equal to the patched synthesis, and rtl to the patched RTL (the 22 divider points on random runs, as in 1.0). gatesim runs all twelve runs, the new steps included, on both netlists. The own checks passed on the ECO'd database (``make own-checks`` with the ECO's settings, as ``make signoff-eco1`` runs them): floorplan and scan targets (chains 844, 845, 847, 4 x 845 and 761, no flop outside the scan plan), scan shift through every chain of the final netlist, the hand-off harness, the SDC and pin-access checks, the data slew of the ECO's 53 nets (none over 200 ps at SS or FF) and the port arcs against 1.0.

====================================  ================  ================
Figure                                Release 1.0       eco1
====================================  ================  ================
setup, func SS                        +18.6 ps          +17.0 ps
hold, func and shift FF               +5.7 ps           +5.6 ps
clock-pin slew, TT                    40.4 ps           40.4 ps
clock skew                            74.2 ps           74.2 ps
port skew, clk and ring_clk (SS)      18.4, 56.6 ps     18.4, 56.6 ps
IR drop VDD, VSS (estimate)           1.67%, 1.68%      1.67%, 1.68%
power (estimate)                      74.3 mW           74.3 mW
placed cells                          48,282            48,304
cell area                             6,736 um2         6,738 um2
largest port arc move, SS and FF      -                 0.89, 0.34 ps
nets rerouted (frozen figure)         -                 113 (53 new, 29 changed, 31 gone)
====================================  ================  ================

The worst setup path is 1.0's own (u_axis_in/read_pointer to a line-buffer clock gate), 1.6 ps later: the two new flops load a leaf of the free tree, whose buffer and the buffers above it now drive more. runs/16_liberty_compare.tsv holds the move of every port arc at SS and FF.

.. image:: dbf_eco1.png
   :width: 600

The new cells (red) sit by dbf_ctrl, between the line buffer's SRAMs and the ring, and by the ring node north-east of it.
