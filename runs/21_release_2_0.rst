Run 21: release 2.0 signed off
==============================

Run 21 closes setup at SS on the layout of the final RTL (commit 2f84d50) that run 20 built from a clean checkout, by an ECO round that swaps cells for their twins of another threshold voltage and keeps every wire. Run 21c rebuilds the same layout from an empty build folder in a fresh clone and signs it off; run 21r is the release run on it.

The cause of runs 20a and 20b
-----------------------------

The ECO rounds of runs 20a and 20b repaired setup on the routed extraction and then routed every signal wire again, since routing only the touched nets had stopped on DRT-1231 (runs 07, 08 and 20c). Each complete reroute moved setup by 7 to 32 ps from the slack that the repair ended on, so the repair never held. Of the 16 cells that round 1 resized in runs 20b and 20c (the same repair from the same database), 13 were threshold-voltage swaps and 3 were sized up. The _R, _L and _SL masters of an ASAP7 cell differ only in their implant layers (RVTN/RVTP, LVTN/LVTP, SLVTN/SLVTP); outline and pin shapes are the same, so such a swap needs no routing.

On run 20's routed database and extraction, ``repair_timing -setup -setup_margin 15 -sequence vt_swap`` alone took setup at SS from -21.4 to +15.2 ps with 19 swaps, hold at FF staying +6.1 ps. In the first try the 56 nets of the swapped cells lost their wires during the repair, which runs with the incremental global route open (without it, the repair stopped with a crash in the global router's callback on the swap); a plain ``swapMaster`` outside the repair kept them. ``odb`` keeps a wire that is detached from its net, so the round now detaches every signal wire before its repairs and attaches each back to its net after them (a wire whose net the repair removed is destroyed). Timing in the round comes from the extraction, not from the wires. A round routes again, every wire as before, only when a cell other than a swap or a net's pins changed, or a net is left without a wire; the other repair moves run only where the swaps leave a miss (flow/eco.tcl, commit f2080c9). ``make eco-changes-check`` now also holds a swap apart from a change of drive strength (commit add13f2), and its fails target shows the case failing when the sized cell is counted as a swap.

Run 21: the ECO rounds and sign-off
-----------------------------------

Run 20's checkout (a clone of 2f84d50 built with ``env -i``, its stages through the routed extraction unchanged since) was brought forward to f2080c9 with ``git pull``. The stamps kept every stage through ``6_0_extract``, and the rounds ran::

    eco: round 1, 19 threshold-voltage swaps, 0 other cells changed, 0 nets with changed pins, 0 nets without a wire, 0 nets routed again
    eco: round 1, func at ss: hold 26.5 ps, setup 15.2 ps
    eco: round 1, func at ff: hold 6.1 ps, setup 217.8 ps
    eco: round 2, 0 threshold-voltage swaps, 0 other cells changed, 0 nets with changed pins, 0 nets without a wire, 0 nets routed again

Round 1 took 208 s and round 2 215 s, with no detailed route. ``make signoff THREADS=8`` in the same checkout then passed the own checks on the final layout and every sign-off check but three, each expected at that commit: rebuilt (views/ still held release 1.1's views), record (no row of dbf_1200 yet) and the two pending rows of setup and slew, under which nothing failed any more::

    fail pending/setup/func/SS: nothing fails under the pending row dbf_1200:slack:setup/func/SS: remove the row
    fail pending/*: nothing fails under the pending row dbf_1200:electrical: remove the row

The views that it built were committed to views/ and signoff/pending emptied (commit 6c19bd4). ``signoff run signoff/dbf_1200.toml --record`` from the working tree at that commit, with build/ on run 21's build folder, gave::

    SIGNOFF PASS dbf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

and its 22 figures were committed to runs/signoff.csv (commit 83950fe).

Figures of run 21 (sign-off report and own checks):

===============================  ==================================================================================
Setup at SS (func)               +15.2 ps, u_weight/g_tap[12].u_tap/depth_p4[1] to carry_p5[10]
Hold at FF (func and shift)      +6.1 ps, u_linebuf/write_data[33] to the write data of bank 0
Shift-mode setup at SS           +31.8 ps (u_ring/shadow_amp_shift[2] to u_window/in_wa[195])
Data slew                        0 pins over 187 ps in either mode at SS, TT and FF; worst 178.9 ps at FF
Clock-pin slew at TT             45.1 ps (limit 60)
Port-register skew at SS         clk 32.3 ps of 41.65; ring_clk 50.0 ps of 500
Clock skew (sign-off)            73.5 ps
clk insertion at SS              registers 264.0 to 345.2 ps, mean 301.8 (``make clock-report``)
IR drop at virus power           1.83% VDD, 1.79% VSS (limit 2.4%), an estimate
Power (workload at 833 ps, TT)   81.5 mW, of which the eight SRAMs 46.9 mW, an estimate
Cells                            49,959 standard cells (taps and fill aside), 8 SRAMs; 43,326 cells for sign-off's size item (buffers and ties aside)
SLVT share                       23.5% (11,753 of 49,959 cells)
Utilization                      55.5% of the L, routed, fill not counted (target 52% to 56%)
Spare cells                      240 in 15 groups of 16, all tied, open, dont_touch and placed
Scan                             chains of 851, 852, 851, 852, 851, 852, 852 (clk) and 761 (ring_clk); shift passes on all eight
Pins                             145 of 145 LEF pins equal to release 1.1's
Hand-off harness                 every port within 0.487 ps (SS setup) and 0.395 ps (FF hold) of the flat run
Mutants                          29 of 30 caught; control 18 of 20 (the survivors of 1.x)
Routing                          0 opens, 0 shorts, 0 rule violations, nothing above M7; DRC deck 258 rules clean
===============================  ==================================================================================

Run 18's layout of the earlier RTL had +21.5 ps at SS and +7.9 ps at FF. Power rose from 77.5 to 81.5 mW; both are estimates, and the SRAMs count 46.9 mW in each (doc/spec.rst, Power).

Run 21c: the clean checkout
---------------------------

A fresh clone of f2080c9 in an empty folder (``env -i``, empty HOME) ran ``make handoff THREADS=8`` from synthesis on. Every stage database, from ``1_synth.v`` to ``6_2_eco_route.odb``, came out byte for byte as run 21's; the routed SPEF differs only in its date line, the GDS only in the dates of its library and structure records, and every text view equals the one committed from run 21. Its ECO round logged the same 19 swaps and the same slacks. The clone was then brought forward with ``git pull`` to 83950fe (views, pending and the record; no stage input changed, and every stage stayed up to date) and ran ``make signoff THREADS=8``.

It passed::

    own checks: check-floorplan check-floorplan-fails scan-shift four-state module-equiv handoff-check handoff-check-fails handoff-sdc-check handoff-sdc-check-fails handoff-pin-access handoff-pin-access-fails pin-compare pin-compare-fails eco-changes-check eco-changes-check-fails clock-report  passed on build/dbf_1200/final.v
    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dbf_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    handoff ir: VDD 1.83%, VSS 1.79%, 81.5 mW

The record item compared its figures with those that run 21 recorded, and the rebuilt item every committed view with the one just built. The lock is not applicable in a clone outside the project's working tree; the release run compares it. The flow from an empty folder to the views took 62 minutes at 8 threads, and ``make signoff`` after it 35.

Run 21r: the release run
------------------------

``signoff run signoff/dbf_1200.toml --release -j 8 --out build/signoff/dbf_1200_release`` from the working tree at commit 84d86d8 (flow inputs of f2080c9; the commits after it change the dry ECO stage, the ECO change case, documents and records), with build/ on run 21c's build folder, gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dbf_1200: 30 passed; not applicable: frozen, antenna, levels, faults

with ``"release": true`` in its report: the lock compared, every view rebuilt equal and every recorded figure equal, nothing pending.

Run 21s: the dry metal-only ECO on the release layout
-----------------------------------------------------

``make spare-eco`` connects spare_02_03_BUFx2 into the ring net u_ring/_0819_ ahead of u_ring/ring_out_data[13] on the release layout (run 21c's build) and routes only the three nets whose pins change. The first try (commit 84d86d8) hit the router's DRT-1231 in its third pass, on u_axis_in/guard_width[1]/D, a pin of a net that the ECO had not touched, the same pin as in run 20c. It destroyed that net's wire and routed again in the same session, and that second route left 33 Metal Spacing markers on M1 and M2 between clock trunk nets (clknet_1_0_0_clk_root_regs, clknet_1_1_0_clk_root_regs, ring_clk_root) and the supply rails. Its marker count read 0 only because the report path reached the router unsubstituted; the router's own log gave 33. That try (row 21t of the run table) is not counted.

The stage now records the nets that DRT-1231 names and fails, and ``make spare-eco`` runs it again from a fresh session with those nets' wires destroyed too, up to four times (commit 14c5a05)::

    spare eco: DRT-1231 at u_axis_in/guard_width\[1\]$_DFFE_PP_/D, u_axis_in/_0278_ is routed again in the next attempt
    spare-eco: attempt 1 stopped on DRT-1231, again with the nets of build/dbf_1200_spare_eco/access_nets.txt
    spare eco: nets routed again for pin access: u_axis_in/_0278_
    spare eco: 0 router DRC markers
    spare eco: 22 nets with changed wires, on layers M2 M3 M4 M5 M6
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  frozen       5 of 5 items passed, 66 s

The frozen check kept base_layers, ports, pins, pin_order and outline, with no cell added, removed, resized or moved, and counted 23 nets rerouted: the three of the ECO, the net that DRT-1231 named and the neighbours that the router moved. The attempts took 947 s and 913 s at 8 threads. Run 18s, on run 18's layout, had needed no second attempt.

The release commit
------------------

Commit 5a486e5 changed a comment of flow/eco.tcl, a stage input, after the runs above. Run 21c's checkout was brought forward to it and ``make finish THREADS=8`` ran both ECO rounds again (run 21e): 19 swaps and 0 routed nets as before, ``6_1_eco_route.odb`` and ``6_2_eco_route.odb`` byte for byte as before, their SPEF equal but for the date line, and the finishing stage up to date. The layout signed off in runs 21c and 21r is therefore the layout of the release commit.

.. image:: dbf_overview.png

Run 21's layout (equal to run 21c's), with the 15 spare groups in red (``make pictures``). runs/dbf_layout.png shows all its routing and runs/dbf_clock_tree.png its clock tree.
