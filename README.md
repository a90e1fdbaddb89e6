# Dragonet-DBF

Dragonet-DBF is the amplitude-guided joint bilateral depth filter of the headset SoC. It takes 32-bit depth pixels from the time-of-flight engine on an AXI4-Stream slave, filters each one over a 5x5 window (13 taps) with range and amplitude weights from programmable tables, replaces pixels across a depth step by the normalized weighted depth, and sends depth and confidence on a valid-only stream at one pixel per cycle. Four lines sit in eight 256x64 SRAMs. A register ring on its own 100 MHz clock loads the tables and runs March C- BIST. The block is built in ASAP7 in an L-shaped outline. Release 2.0 runs clk at 833 ps (1.2 GHz), and the same layout serves the 1.125 GHz (889 ps) part with the 1.x SDC.

![Layout of dbf at 833 ps, release 2.0 (run 21, commit f2080c9): L outline, eight SRAMs, standard-cell area, the 15 spare groups in red, pin groups](runs/dbf_overview.png)

## Release 2.0

**Release 2.0 is a new layout of the 1.1 function for the 1.2 GHz speed grade (configuration dbf_1200), signed off: `SIGNOFF PASS dbf_1200: 29 passed`.** It is released at commit 9c10598, whose flow builds the layout of commit f2080c9 (the RTL of 2f84d50) byte for byte; run 21c, `make signoff` from a clean checkout, and run 21r, the release run, are in the table below. Record: runs/21_release_2_0.rst (sign-off and release), runs/18_speed_grade.rst (the RTL, flow and first sign-off at 833 ps) and runs/20_release_2_0.rst (the ECO rounds that did not hold); notes: doc/release_notes.rst.

What changed from 1.1, and why:

- **The function is 1.1's, cycle for cycle at every port.** eco1's RTL patch is folded into rtl/, and the bench is the locked bench of 1.1, run at 833 ps (`+period_ns=0.833` on every run).
- **Timing at 833 ps.** Four RTL changes keep every port cycle and remove the paths that 833 ps could not carry: the input FIFO as head and tail registers, a range shift copy in each tap, both amplitude tables looked up at once with the take on the last mux, and the prefetch entries' data selected by the write match (doc/spec.rst, RTL freeze, each with the report line that is its reason). Placed setup at SS went from +12.9 ps (run 18a) to +47.4 ps (run 18c), and +30.2 ps after the tree, before the RTL was frozen again; two dead registers went later (2f84d50), and the final RTL placed at +21.3 ps and +17.4 ps after the tree (run 20).
- **Closure on the routed block by threshold-voltage swaps.** The routed extraction read -21.4 ps at SS. Repairs that change a cell's footprint cost a reroute of every wire, which moved setup by 7 to 32 ps each time (runs 20a and 20b). The ECO round now repairs setup first by swapping cells for their twins of another threshold voltage, whose pins and outline are the same, and keeps every wire: 19 swaps took setup to +15.2 ps with nothing routed again (run 21).
- **Constraints.** Budgets of 40.5% and 49.5% of each port's own clock, set_max_delay at 833 ps in both modes, and the data slew of 187 ps (0.9 of a quarter of the period) set by set_max_transition, so the flow repairs to it and sign-off judges every net.
- **Spare cells.** 240 spare cells in 15 groups of 16 (gates of eco1's kinds, inverters, buffers and a scan flop), tied low and dont_touch, six groups at the control, ring and input stage and nine evenly over the cells. A dry metal-only ECO connects one spare buffer into a net and passes sign-off's frozen check with the base layers kept (runs 18s and 21s).
- **Flow mends.** Each constant pin gets its own tie cell; setup is repaired again at global route after the hold and shift repairs; the ECO rounds route again when a repair changes a net's pins without changing a cell, and tell a threshold-voltage swap from a change of drive strength.

| Run | Verdict |
|---|---|
| Run 21: `signoff run signoff/dbf_1200.toml --record` on the layout of f2080c9 (run 20's clean checkout, its ECO rounds run again) | `SIGNOFF PASS dbf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record`; figures in runs/signoff.csv |
| Run 21c: `make signoff` from a clean checkout (clone of f2080c9 built from an empty folder, brought forward to 83950fe before its sign-off step) | `SIGNOFF PASS dbf_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults`, views rebuilt equal (13 of 13), figures equal to run 21's (record 24 of 24); own checks pass |
| Run 21r: `signoff run signoff/dbf_1200.toml --release` on run 21c's layout | `SIGNOFF PASS dbf_1200: 30 passed; not applicable: frozen, antenna, levels, faults` (release true: lock compared, views and figures equal, nothing pending) |
| Run 21s: `make spare-eco` on the release layout (14c5a05) | `PASS frozen` (base layers kept, 0 cells changed, 23 nets rerouted) and `PASS equiv`, 0 router markers, after a second attempt with the one net that DRT-1231 named |
| Run 18: `--record` on the layout of a9d14e6 (RTL before 2f84d50) | `SIGNOFF FAIL dbf_1200: 28 passed; failed: rtl` (two dead registers, since removed); its figures were not kept |
| Runs 20a to 20c: ECO rounds on the clean checkout of 2f84d50 | -6.3 ps and -16.9 ps at SS after rounds that routed every wire again; DRT-1231 when only the touched nets were routed |

## Status

Figures of release 2.0 come from run 21 (the layout of commit f2080c9, which run 21c rebuilt byte for byte from a clean checkout), those of release 1.1 from run 16 (commit 2f4e57f, rebuilt byte for byte by runs 17 and 19). Figures that rest on the SRAM's typical-only timing view or on its power are estimates.

| Target | Requirement | Release 2.0 (dbf_1200) | Release 1.1 |
|---|---|---|---|
| Period | 833 ps (1.2 GHz grade); 889 ps (1.125 GHz) | 833 ps | 889 ps |
| Throughput | 1 pixel per cycle (goal 0.999) | 1.0000 on the 1,024 x 40 virus frame at 833 ps | 1.0000 |
| Latency | 32 cycles | L = 19 (19 to 21 cycles); the last two rows of a frame leave at fixed later cycles (open, see below) | same |
| Setup, clk at SS with 5% OCV | 27 ps uncertainty | +15.2 ps (u_weight tap 12, depth_p4 to carry_p5) | +17.0 ps at 889 ps |
| Hold at FF | 8 ps uncertainty | +6.1 ps in func and shift (u_linebuf write data to bank 0) | +5.6 ps |
| Clock-pin slew at TT | 60 ps | 45.1 ps | 40.4 ps |
| Data slew | 0.9 of a quarter of the period: 187 ps at 833 ps (200 ps at 889 ps) | 0 pins over 187 ps at SS, TT and FF in both modes (worst 178.9 ps at FF), judged by sign-off | Liberty's 320 ps met; 73 nets at SS and 44 at FF over 200 ps |
| Port-register skew | 5% of the period | 32.3 ps of 41.65 (clk), 50.0 ps of 500 (ring_clk), at SS | 18.4 ps of 44.45 (clk), 56.6 ps of 500 (ring_clk) |
| Pins against 1.1 | same edges, order and shapes | 145 of 145 LEF pins equal to 1.1's (`make pin-compare`) | - |
| Clock skew | no limit of its own | 73.5 ps (sign-off's figure) | 74.2 ps |
| Utilization over the L | 52% to 54% placed (53% planned), 52% to 56% routed, fill not counted, spares counted | 53.2% placed (run 20), 55.5% routed | 54.5% routed |
| SLVT share | at most 32% of cells | 23.5% (11,753 of 49,959) | 25.5% (12,312 of 48,304) |
| Spare cells | about 0.5% of the cells | 240 in 15 groups (24.5 um2 with their ties), all tied, open, dont_touch and placed; the dry metal-only ECO passes frozen (base layers) and equiv (run 21s) | none |
| Pin edges | west, south, and north west of the notch; none on the notch edges | 143 signal pins, none misplaced (`make check-floorplan`) | same |
| M8 and M9 | power only | no signal wire above M7 | same |
| Outline (goal) | 214.8 x 134.25 um | 28,837 um2 | same |
| Static IR drop | 2.4% per rail at virus power | 1.83% VDD, 1.79% VSS (12.8 mV), 81.5 mW of which the SRAMs 46.9 mW (conservative estimate) | 1.67% VDD, 1.68% VSS, 74.3 mW (estimate) |
| Routing | M1 to M7 signals, no DRC | M2 to M7, 0 opens, shorts or rule violations, DRC deck and LVS pass | same |
| Scan | full scan, eight chains | 851, 852, 851, 852, 851, 852, 852 on clk, 761 on ring_clk; shift passes on all eight; 15 spare flops outside by plan | 844, 845, 847, 4 x 845, 761 |
| BIST | March C- on all eight SRAMs | `test=bist` and `test=bist_fault` pass on the final netlist at 833 ps, with the reset steps | pass |
| Placed instances | about 50,000 | 49,959 standard cells (taps and fill aside) and 8 SRAMs | 48,304 |
| Function | bench, coverage, mutants, gatesim, equivalence | bench 16 of 16 at 833 ps, coverage 100% of lines and branches, mutants 29 of 30 and 18 of 20 (the 1.x survivors), gatesim, rtl, equiv and crossings pass | all pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (runs 21 and 21c), 30 in the release run (21r) | SIGNOFF PASS, 30 checks (runs 16 and 17), 31 in the release run (17r) |

What stays open:

- The bottom two rows of a frame cannot leave within 32 cycles of their last window pixel, because all three of the last output rows complete during the frame's last input line. They leave at fixed cycles counted from the frame's last pixel, as doc/integration.rst states.
- Three mutants survive the default draw, as in 1.x, and a second draw leaves three more, none in the logic that 2.0 changed; one of them (the commit synchronizer's second-stage reset held inactive) has no directed test yet (doc/verification.rst).
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view, and power counts each SRAM twice (its Liberty power and the requirement's 2.5 mW): conservative estimates.
- The 1.125 GHz part is the same layout with the 1.x SDC. Every budget of that SDC is at least as long as at 833 ps, so it was not signed off as a run of its own.
- The releases 1.0 and 1.1 keep their 1.x weaknesses (data slew over 200 ps, no spares); release 2.0 closes both.
- No 'tool:' row is open, and signoff/pending is empty.


## Release 1.1

Release 1.1 is the layout of release 1.0 with the functional ECO eco1 on it (eco/), released at commit c873aba: run 17, `make -j2 signoff` from a clean checkout, gave `SIGNOFF PASS dbf: 29 passed` and `SIGNOFF PASS dbf_eco1: 30 passed`, and run 17r, the release run, `SIGNOFF PASS dbf_eco1: 31 passed` (runs/17_release_1_1.rst). eco1 holds the BIST acknowledge until BIST_DONE returns through a new synchronizer, resets the ring's acknowledge synchronizer to 0 and holds the START synchronizer in reset for 32 cycles after a clk reset. The ECO changed 53 cells and routed 82 nets, with every other 1.0 wire kept.

## Release 1.0

Release 1.0 is the layout of the flow of commit 11f7d36, released at commit c7ee233: run 15, `make signoff` from a clean checkout, gave `SIGNOFF PASS dbf: 29 passed`, and run 15r, the release run, `SIGNOFF PASS dbf: 30 passed` (runs/15_release.rst).

## Rebuilding releases 1.0 and 1.1

`make release-1.0` and `make release-1.1` rebuild each release from its release commit in a tree of its own under build/release/ and run its `make signoff` there, as its README states: the layouts, their views, the project's own checks and the sign-off command. Run 19 did both:

| Release | Commit | Verdict (run 19) |
|---|---|---|
| 1.0 | c7ee233 | `SIGNOFF PASS dbf: 29 passed; not applicable: lock, frozen, antenna, levels, faults`; own checks pass |
| 1.1 | c873aba | `SIGNOFF PASS dbf: 29 passed` and `SIGNOFF PASS dbf_eco1: 30 passed; not applicable: lock, antenna, levels, faults`; own checks pass on both layouts |

Both layouts came out byte for byte as in run 17 (runs/19_release_rebuilds.rst).

## Hand-off views

`make handoff` writes the views of release 2.0 to `build/dbf_1200/handoff/`: GDS, the LEF abstract (the L as an OVERLAP shape, nothing in the notch, the wide-metal spacing free round each pin), Liberty for func at SS, TT and FF and for shift at SS and FF, the netlist with scan and BIST and one with supply pins, SPEF, plain SDC for each mode and corner at 833 ps, the pin order and the clock arrival. The text views are committed in `views/`, and sign-off's rebuilt check holds them equal to the ones just built. The views of 1.0 and 1.1 stay at their release commits. The own checks time dbf as a macro in a small top from the views against the flat netlist (every port within 5 ps), compare the plain SDC's port slacks with the sign-off SDC's, route a chip-level buffer to every signal pin of the LEF, and hold every LEF pin equal to release 1.1's. doc/integration.rst says how to use the views.

To build release 2.0 and its views from a checkout: `make signoff` (the flow runs at 8 threads, the default, and repeats exactly at that count), then `signoff run signoff/dbf_1200.toml --release`.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; top `dbf`.
- `tb/`: the self-checking testbench and the SRAM simulation model, as locked for release 1.1.
- `model/`: the bit-exact reference model and the vector generator; `tests/`: model checks and test inputs.
- `constraints/`: SDC for the `func` and `shift` modes at 833 ps.
- `flow/`: ORFS synthesis settings and the project's own OpenROAD stages, the spare cells and the dry metal-only ECO among them.
- `signoff/`: sign-off configuration of dbf_1200 and of its dry ECO, and the locked limits of all three configurations.
- `views/`: the committed hand-off views of release 2.0 (LEF, Liberty, SDC, pin order, clock arrival).
- `eco/`: the record of the functional ECO eco1 of release 1.1 (RTL and bench patches, settings, stage scripts), which runs from the release commit of 1.1.
- `doc/`: specification, interface, integration notes, verification, design review, release notes.
- `runs/`: run table and records.

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (asap7 platform), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.

## Use

- Test command (what CI runs): `make ci`. It runs the model checks, `signoff run --only lock,design,bench,coverage,mutants` on dbf_1200, the flow through placement and repair, `signoff run --early` on the placed database, and the floorplan and scan check with its bad-input cases.
- `make placed` builds through placement and repair; every stage saves a database in `build/dbf_1200/` and reruns only when the content of its inputs changes.
- `make finish` builds through clock tree, routing and two ECO rounds to `build/dbf_1200/final.gds`, `final.odb`, `final.v` and `final.spef`.
- `make signoff` builds the layout and its views, and runs the project's own checks (`make own-checks`: floorplan, scan and spare-cell targets, scan shift on the final netlist, four-state reset run, module-equiv, the hand-off harness, the SDC and pin-access checks, the pin comparison with 1.1, the ECO-round change case, the clock report) and the sign-off command, then adds the IR part of the hand-off.
- `make spare-eco` runs the dry metal-only ECO on the final layout and sign-off's frozen and equiv checks on it.
- `make release-1.0` and `make release-1.1` rebuild and judge the earlier releases from their release commits.
- `make clock-report` gives insertion delay and skew by clock, mode and corner; `make pictures` draws the pictures in runs/.
- `make ir-floorplan` runs static drop on the grid with an estimated power.
