# Dragonet-DBF

Dragonet-DBF is the amplitude-guided joint bilateral depth filter of the headset SoC. It takes 32-bit depth pixels from the time-of-flight engine on an AXI4-Stream slave, filters each one over a 5x5 window (13 taps) with range and amplitude weights from programmable tables, replaces pixels across a depth step by the normalized weighted depth, and sends depth and confidence on a valid-only stream at one pixel per cycle. Four lines sit in eight 256x64 SRAMs. A register ring on its own 100 MHz clock loads the tables and runs March C- BIST. The block is built in ASAP7 in an L-shaped outline. Releases 2.0 and 2.1 run clk at 833 ps (1.2 GHz), and the same layout serves the 1.125 GHz (889 ps) part with the 1.x SDC.

![Layout of dbf at 833 ps, release 2.1 (run 22, commit e2177b0): L outline, eight SRAMs, standard-cell area, the 15 spare groups in red, pin groups](runs/dbf_overview.png)

## Release 2.1

**Release 2.1 is release 2.0 with three RTL defects repaired and the block laid out again (configuration dbf_1200, clk at 833 ps), signed off: `SIGNOFF PASS dbf_1200: 29 passed`.** It is released at commit aca6899, whose flow builds the layout of commit e2177b0 byte for byte; run 22c, `make signoff` from a clean checkout, and run 22f, the release run at aca6899, are in the table below. Record: runs/22_release_2_1.rst; notes: doc/release_notes.rst.

What changed from 2.0, and why:

- **Both resets no longer apply a COMMIT made before them.** PENDING, START and BIST_DONE cleared only on a ring_clk edge, up to 10 ns after ring_rst_n fell, while a clk reset at its four-cycle minimum ends within about 5 ns, so the filter domain could take a request from before the resets (wrong data after recovery from a stopped stream, and a garbage set at power-up in about a third of start states). Every level that crosses between the domains is now forced low by its own domain's synchronized reset, which falls at once with the reset pin. A COMMIT pending over a clk reset alone is still taken again, in cycle R+4.
- **A stream error at a frame's end reaches STATUS when a COMMIT waits.** The take cleared the error bits one clk cycle after the last line set them, shorter than a ring_clk period. The bits now clear 32 clk cycles after the take, and a bit set again from the take's cycle on stays.
- **A shadow write sampled on the first edge of a ring reset is not applied.** Its packet was lost, but the shadow word's clock gate opened. The write strobe now has a reset term.
- **Tests.** A port bench (tests/ports, `make port-bench`) drives each case through the ports: both resets at their minimum over 216 timings and 16 random power-up states, errors in a frame's last line with a COMMIT waiting, and shadow writes on a ring reset's first edge over 504 timings. On release 2.0's RTL the three defect runs fail (`make port-bench-fails`); on 2.1 every run passes. The sign-off bench (tb/) holds the twelve runs that sign-off allows, so a short step for each case joined its errors and resets runs: on 2.0's RTL those two runs fail, on 2.1's all twelve pass, on the final netlist too.
- **New layout.** The same flow, outline, pins and pin order (LEF and pin order equal to 2.0's and 1.1's). Routed setup at SS came out at +34.3 ps with no ECO change (release 2.0's routed extraction read -21.4 ps and needed 19 threshold-voltage swaps).

| Run | Verdict |
|---|---|
| Run 22: `signoff run signoff/dbf_1200.toml --record` on the layout of e2177b0 | `SIGNOFF FAIL dbf_1200: 27 passed; failed: lock, crossings`; figures in runs/signoff.csv. Neither failure was in the layout: the locked limits had gained dbf_1125.limits.toml, and the crossing entries lacked the reset gates (both mended in 9458c04, `--only crossings,lock` passes) |
| Run 22c: `make signoff` from a clean checkout (clone of e2177b0 built from an empty folder, brought forward to 9458c04 before its sign-off step) | `SIGNOFF PASS dbf_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults`, views rebuilt equal (13 of 13), figures equal to run 22's (record 24 of 24); own checks pass, the port bench among them; every stage database compared byte for byte equal to run 22's |
| Run 22a: `make port-bench-fails` and `make port-bench` | release 2.0's RTL: both_resets (27 of 216 points), last_line_error, ring_reset_write and 3 of 8 power-ups with clk first fail; release 2.1's RTL: 44 of 44 runs pass, each check also failing once on a spoiled value |
| Run 22r: `signoff run signoff/dbf_1200.toml --release` at cced99c on run 22c's layout | `SIGNOFF PASS dbf_1200: 30 passed; not applicable: frozen, antenna, levels, faults` (release true: lock compared, views and figures equal, nothing pending) |
| Run 22f: `signoff run signoff/dbf_1200.toml --release` at aca6899 (the bench with its new steps) on run 22c's layout | `SIGNOFF PASS dbf_1200: 30 passed; not applicable: frozen, antenna, levels, faults` (release true) |
| Run 22s: `make spare-eco` on run 22's layout | `PASS frozen` (base layers kept, 0 cells changed) and `PASS equiv`, 0 router markers in the first attempt, 17 nets with changed wires |

## Status

Figures of release 2.1 come from runs 22 and 22c (the layout of commit e2177b0), those of release 2.0 from run 21 (commit f2080c9). Figures that rest on the SRAM's typical-only timing view or on its power are estimates.

| Target | Requirement | Release 2.1 (dbf_1200) | Release 2.0 |
|---|---|---|---|
| Period | 833 ps (1.2 GHz grade); 889 ps (1.125 GHz) | 833 ps | 833 ps |
| Throughput | 1 pixel per cycle (goal 0.999) | 1.0000 on the 1,024 x 40 virus frame (workload run at 833 ps), and within every frame and across frames of equal or greater width | same |
| Throughput across a narrower frame | 1 pixel per cycle | **missed**: s_axis_tready is low for 2(W - W') cycles at every change to a narrower frame; 0.99762 on 320 x 240 and 160 x 120 frames alternating A B A B A with the source valid in every cycle (port bench width_mix, 268,800 pixels in 269,440 cycles) | same rule (width_mix on 2.0's RTL: 0.99762) |
| Latency | 32 cycles | L = 19 (19 to 21 cycles); the last two rows of a frame leave at fixed later cycles (open, see below) | same |
| Setup, clk at SS with 5% OCV | 27 ps uncertainty | +34.3 ps (u_weight tap 6, range_shift to range_weight_p2) | +15.2 ps |
| Hold at FF | 8 ps uncertainty | +7.1 ps in func and shift (a scan link from tap 11 to tap 9) | +6.1 ps |
| Clock-pin slew at TT | 60 ps | 41.7 ps | 45.1 ps |
| Data slew | 0.9 of a quarter of the period: 187 ps at 833 ps | 0 pins over 187 ps at SS, TT and FF in both modes (worst 185.7 ps at SS, u_bist/bist_addr[7] SI), judged by sign-off | 0 pins over (worst 178.9 ps) |
| Port-register skew | 5% of the period | 23.4 ps of 41.65 (clk), 62.5 ps of 500 (ring_clk), at SS | 32.3 ps, 50.0 ps |
| Pins against 1.1 | same edges, order and shapes | 145 of 145 LEF pins equal to 1.1's (`make pin-compare`); the LEF equals 2.0's | 145 of 145 |
| Clock skew | no limit of its own | 79.2 ps (sign-off's figure) | 73.5 ps |
| Utilization over the L | 52% to 54% placed (53% planned), 52% to 56% routed, fill not counted, spares counted | 53.1% placed, 54.7% routed | 53.2%, 55.5% |
| SLVT share | at most 32% of cells | 24.4% (11,917 of 48,824) | 23.5% |
| Spare cells | about 0.5% of the cells | 240 in 15 groups (24.5 um2 with their ties), all tied, open, dont_touch and placed; the dry metal-only ECO passes frozen (base layers) and equiv (run 22s) | 240; dry ECO passed (run 21s) |
| Pin edges | west, south, and north west of the notch; none on the notch edges | 143 signal pins, none misplaced (`make check-floorplan`) | same |
| M8 and M9 | power only | no signal wire above M7 | same |
| Outline (goal) | 214.8 x 134.25 um | 28,837 um2 | same |
| Static IR drop | 2.4% per rail at virus power | 1.72% VDD, 1.76% VSS, 77.6 mW of which the SRAMs 46.9 mW (conservative estimate) | 1.83%, 1.79%, 81.5 mW (estimate) |
| Routing | M1 to M7 signals, no DRC | M2 to M7, 0 opens, shorts or rule violations, DRC deck (258 rules) and LVS pass | same |
| Scan | full scan, eight chains | 852 in chains 0 to 5, 853 in chain 6 on clk, 761 on ring_clk; shift passes on all eight; 15 spare flops outside by plan | 851, 852, 851, 852, 851, 852, 852, 761 |
| BIST | March C- on all eight SRAMs | `test=bist` and `test=bist_fault` pass on the final netlist at 833 ps, with the reset steps | pass |
| Placed instances | about 50,000 | 48,824 standard cells (taps and fill aside) and 8 SRAMs | 49,959 |
| Resets and handshakes | each reset's minimum covers every handshake, tested together from a random start | both resets at their minimum in three orders and at 72 phases, and 16 random power-up states (port bench); the sign-off bench's reset steps, with both resets at their minimum and a COMMIT waiting at four phases | failed both-resets cases (port bench on 2.0's RTL) |
| Function | bench, coverage, mutants, gatesim, equivalence | bench 16 of 16 at 833 ps, port bench 44 of 44, coverage 100% of lines and branches, mutants 29 of 30 and 18 of 20 (the 1.x survivors), gatesim, rtl, equiv and crossings pass | all pass (port bench not run) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run 22c), 30 in the release runs (22r, 22f) | SIGNOFF PASS (runs 21, 21c, 21r) |

What stays open:

- Throughput is below one pixel per cycle across a change to a narrower frame. The next frame's rows 1 and 2 are written into line slots that the wider frame's last two rows still drain, and those 2W outputs leave at fixed cycles after its last pixel, so s_axis_tready is low for 2(W - W') cycles at every narrower frame: 0.99762 pixel per cycle on alternating 320 x 240 and 160 x 120 frames, and 2,016 waiting cycles for a 16 x 8 frame after a 1,024-wide one. Meeting the clause there would need the narrower frame's first rows to be stored apart from the drain, or its outputs to leave later than the latency rules allow, and is not done.
- The bottom two rows of a frame cannot leave within 32 cycles of their last window pixel, because all three of the last output rows complete during the frame's last input line. They leave at fixed cycles counted from the frame's last pixel, as doc/integration.rst states.
- Three mutants survive the default draw, as in 1.x, and a second draw of 2.0 left three more; one of them (the commit synchronizer's second-stage reset held inactive) has no directed test yet (doc/verification.rst).
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view, and power counts each SRAM twice (its Liberty power and the requirement's 2.5 mW): conservative estimates.
- The 1.125 GHz part is the same layout with the 1.x SDC. Every budget of that SDC is at least as long as at 833 ps, so it was not signed off as a run of its own; the locked limits of that part (signoff/dbf_1125.limits.toml) are in the tree and no configuration uses them yet.
- The releases 1.0 and 1.1 keep their 1.x weaknesses (data slew over 200 ps, no spares). Releases 1.0, 1.1 and 2.0 keep the three RTL defects that 2.1 repairs: the port bench shows them on 2.0's RTL, and 1.x has the same lines (read, not run).
- No 'tool:' row is open, and signoff/pending is empty.

## Release 2.0

Release 2.0 is a new layout of the 1.1 function for the 1.2 GHz speed grade (configuration dbf_1200), released at commit 9c10598, whose flow builds the layout of commit f2080c9 (the RTL of 2f84d50): run 21, `--record`, `SIGNOFF PASS dbf_1200: 29 passed`; run 21c, `make signoff` from a clean checkout, `SIGNOFF PASS dbf_1200: 29 passed`; run 21r, the release run, `SIGNOFF PASS dbf_1200: 30 passed`; run 21s, the dry metal-only ECO, frozen and equiv pass. Four RTL changes carried 833 ps (doc/spec.rst, RTL freeze), setup was closed on the routed block by 19 threshold-voltage swaps with every wire kept, and 240 spare cells were placed. Its layout is superseded by 2.1's, whose RTL repairs three defects that 2.0 still has. Records: runs/18_speed_grade.rst, runs/20_release_2_0.rst and runs/21_release_2_0.rst; notes: doc/release_notes.rst.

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

`make handoff` writes the views of release 2.1 to `build/dbf_1200/handoff/`: GDS, the LEF abstract (the L as an OVERLAP shape, nothing in the notch, the wide-metal spacing free round each pin), Liberty for func at SS, TT and FF and for shift at SS and FF, the netlist with scan and BIST and one with supply pins, SPEF, plain SDC for each mode and corner at 833 ps, the pin order and the clock arrival. The text views are committed in `views/`, and sign-off's rebuilt check holds them equal to the ones just built. The views of 1.0, 1.1 and 2.0 stay at their release commits (2.0's at 9c10598). The own checks time dbf as a macro in a small top from the views against the flat netlist (every port within 5 ps), compare the plain SDC's port slacks with the sign-off SDC's, route a chip-level buffer to every signal pin of the LEF, and hold every LEF pin equal to release 1.1's. doc/integration.rst says how to use the views.

To build release 2.1 and its views from a checkout: `make signoff` (the flow runs at 8 threads, the default, and repeats exactly at that count), then `signoff run signoff/dbf_1200.toml --release`.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; top `dbf`.
- `tb/`: the self-checking testbench and the SRAM simulation model, as release 1.1 left it with steps for the three defects that 2.1 repairs.
- `model/`: the bit-exact reference model and the vector generator; `tests/`: model checks, test inputs, the port bench (`tests/ports/`), the four-state and scan-shift benches.
- `constraints/`: SDC for the `func` and `shift` modes at 833 ps.
- `flow/`: ORFS synthesis settings and the project's own OpenROAD stages, the spare cells and the dry metal-only ECO among them.
- `signoff/`: sign-off configuration of dbf_1200 and of its dry ECO, and the locked limits (dbf, dbf_eco1, dbf_1200, and dbf_1125, which no configuration uses yet).
- `views/`: the committed hand-off views of release 2.1 (LEF, Liberty, SDC, pin order, clock arrival).
- `eco/`: the record of the functional ECO eco1 of release 1.1 (RTL and bench patches, settings, stage scripts), which runs from the release commit of 1.1.
- `doc/`: specification, interface, integration notes, verification, design review, release notes.
- `runs/`: run table and records.

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (asap7 platform), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.

## Use

- Test command (what CI runs): `make ci`. It runs the model checks, `signoff run --only lock,design,bench,coverage,mutants` on dbf_1200, the port bench on the RTL, the flow through placement and repair, `signoff run --early` on the placed database, and the floorplan and scan check with its bad-input cases.
- `make placed` builds through placement and repair; every stage saves a database in `build/dbf_1200/` and reruns only when the content of its inputs changes.
- `make finish` builds through clock tree, routing and two ECO rounds to `build/dbf_1200/final.gds`, `final.odb`, `final.v` and `final.spef`.
- `make signoff` builds the layout and its views, and runs the project's own checks (`make own-checks`: floorplan, scan and spare-cell targets, scan shift on the final netlist, four-state reset run, the port bench, module-equiv, the hand-off harness, the SDC and pin-access checks, the pin comparison with 1.1, the ECO-round change case, the clock report) and the sign-off command, then adds the IR part of the hand-off.
- `make port-bench` runs the port bench on rtl/, and `make port-bench-fails` on release 2.0's RTL, where the three defect runs must fail.
- `make spare-eco` runs the dry metal-only ECO on the final layout and sign-off's frozen and equiv checks on it.
- `make release-1.0` and `make release-1.1` rebuild and judge the earlier releases from their release commits.
- `make clock-report` gives insertion delay and skew by clock, mode and corner; `make pictures` draws the pictures in runs/.
- `make ir-floorplan` runs static drop on the grid with an estimated power.
