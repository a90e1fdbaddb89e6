# Dragonet-DBF

Dragonet-DBF is the amplitude-guided joint bilateral depth filter of the headset SoC. It takes 32-bit depth pixels from the time-of-flight engine on an AXI4-Stream slave, filters each one over a 5x5 window (13 taps) with range and amplitude weights from programmable tables, replaces pixels across a depth step by the normalized weighted depth, and sends depth and confidence on a valid-only stream at one pixel per cycle. Four lines sit in eight 256x64 SRAMs. A register ring on its own 100 MHz clock loads the tables and runs March C- BIST. The block is built in ASAP7 for 1.125 GHz (889 ps) in an L-shaped outline.

![Layout of dbf: L outline, eight SRAMs, standard-cell area and pin groups](runs/dbf_overview.png)

The RTL is frozen (doc/spec.rst, "RTL freeze"), with one later change to the divider that the sign-off rtl item called for, and the outline follows from it.

## Release 1.0

**Release 1.0 is the layout that commit 11f7d36 builds.** The commits after it change documents and run records only. Full notes: doc/release_notes.rst; record: runs/15_release.rst.

| Run | Verdict |
|---|---|
| Run 15: `make signoff THREADS=8` from a clean checkout of 11f7d36 (build/ empty, `env -i`, 70 minutes) | `SIGNOFF PASS dbf: 29 passed; not applicable: lock, frozen, antenna, levels, faults`; own checks pass; views rebuilt equal to views/ byte for byte |
| Run 15r: `signoff run signoff/dbf.toml --release` on run 15's layout | `SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults`, with the release bars and the lock compared |

signoff/pending is empty and no check is waived. Run 15's layout equals run 14's (DEF, netlists, SPEF and GDS geometry), whose figures runs/signoff.csv holds.

## Status

Every figure comes from run 15 (clean checkout of commit 11f7d36) unless the row names another run. Figures that rest on the SRAM's typical-only timing view or its power estimate are marked as estimates.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput | 1 pixel per cycle (goal 0.999) | 1.0000 on the 1,024 x 40 virus frame | bench `test=workload`, run 15 |
| Latency | 32 cycles | L = 19 (19 to 21 cycles); the last two rows of a frame leave at fixed later cycles (open, see below) | bench, run 15, every output pixel's cycle checked |
| Setup, clk at SS with 5% OCV | 889 ps, 27 ps uncertainty | +18.6 ps | sign-off, run 15 |
| Hold at FF | 8 ps uncertainty | +5.7 ps (func and shift) | sign-off, run 15 |
| Clock-pin slew at TT | 60 ps | 40.4 ps, no clock pin moved after routing | sign-off, run 15 |
| Data slew and capacitance | Liberty (320 ps, 23.04 fF) | 293.4 ps and 15.4 fF worst, at FF | sign-off, run 15 |
| Port-register skew | 5% of the period | 18.4 ps of 44.45 (clk), 56.6 ps of 500 (ring_clk) | sign-off, run 15 |
| Clock skew and insertion | no limit of their own | 74.2 ps skew; clk registers 271 to 334 ps at SS (mean 300) | sign-off and `make clock-report`, run 15 |
| Utilization over the L | 53% | 53.0% placed on the outline set at RTL freeze (214.8 x 134.25 um) | placement, runs 08 (9f091a8) and 09 (3044d9e) |
| Outline (goal) | 214.8 x 134.25 um | 28,837 um2 | sign-off goals, run 15 |
| Static IR drop | 2.4% per rail at virus power | 1.67% VDD, 1.68% VSS (11.8 mV), 74.3 mW (estimate: SRAM power is 2.5 mW each) | sign-off, run 15 |
| Routing | M1 to M7 signals, no DRC | M2 to M7, 0 overflow, 0 router markers, DRC and LVS pass | run 15 |
| Scan | full scan, eight chains | 7 x 844-845 on clk, 761 on ring_clk; shift simulation passes on the final netlist | `make own-checks`, run 15 |
| BIST | March C- on all eight SRAMs | `test=bist` and `test=bist_fault` (a fault in each bank) pass on the final netlist | sign-off gatesim, run 15 |
| Placed instances | about 50,000 | 48,282 placed cells (TAPS 13) | sign-off, run 15 |
| Function | bench, coverage, mutants, gatesim, equivalence | all pass; coverage 100% of lines and branches; mutants 96.7% and 90.0% (3 survivors, listed); rtl item passes | sign-off, run 15 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; own checks pass | run 15 |
| Release | `--release`, nothing open | SIGNOFF PASS, 30 checks, release bars | run 15r |

What stays open:

- The bottom two rows of a frame cannot leave within 32 cycles of their last window pixel, because all three of the last output rows complete during the frame's last input line. They leave at fixed cycles counted from the frame's last pixel, as doc/integration.rst states. This is the block's one departure from the latency clause.
- Three mutants survive, with the reasons in doc/verification.rst, which also lists two reset-against-BIST cases that the RTL decides otherwise than the specification.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view and a 2.5 mW power figure per SRAM: estimates.
- The rtl item rests 22 divider compare points on random runs; `make module-equiv` proves the divider and adder tree equal to their RTL modules.
- No 'tool:' row is open.

The clock tree is planned from its loads (doc/spec.rst, "Clock tree"): clock gates drive their registers directly, copied where the registers are spread and sized to their load, each SRAM has its own clock buffer, and scan chains keep each gate's registers together. Against run 10's stock tree this cut the hold buffers at the tree stage from 3,917 to 627 and the cell area from 7,084 to 6,731 um2 (the tree of runs 09 and 10, at 3044d9e and 031726c, against run 12 at 7665435). The full-layer picture is runs/dbf_layout.png and the clock tree runs/dbf_clock_tree.png, both of run 14's layout, which is run 15's.

## Hand-off views

`make handoff` writes the views of the final layout to `build/dbf/handoff/`: GDS, the LEF abstract (the L as an OVERLAP shape, nothing in the notch), Liberty for func at SS, TT and FF and for shift at SS and FF, the netlist with scan and BIST and one with supply pins, SPEF, the SDC of each mode and the pin order. The small text views are committed in `views/`, and sign-off's rebuilt check holds them equal to the ones just built. `make handoff-power` adds the virus activity and the IR report of the sign-off run, and `make handoff-check` times dbf as a macro in a small top from the views against the flat netlist (every port within 5 ps). doc/integration.rst says how to use them.

To build release 1.0 and its views from a checkout: `make signoff THREADS=8` (about 70 minutes on this machine; the flow repeats exactly at that thread count), then `signoff run signoff/dbf.toml --release`. The views land in `build/dbf/handoff/`.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; top `dbf`.
- `tb/`: the self-checking testbench and the SRAM simulation model.
- `model/`: the bit-exact reference model and the vector generator; `tests/`: model checks and test inputs.
- `constraints/`: SDC for the `func` and `shift` modes.
- `flow/`: ORFS synthesis settings and the project's own OpenROAD stages.
- `signoff/`: sign-off configuration and locked limits.
- `views/`: the committed hand-off views (LEF, Liberty, SDC, pin order, clock arrival), written by `make handoff`.
- `doc/`: specification, interface, integration notes, design review.
- `runs/`: run table and records.

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (asap7 platform), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.

## Use

- Test command (what CI runs): `make ci`. It runs the model checks, `signoff run signoff/dbf.toml --only lock,design,bench,coverage,mutants`, the flow through placement and repair, `signoff run --early` on the placed database, and the floorplan and scan check with its bad-input case.
- `make placed` builds through placement and repair; every stage saves a database in `build/dbf/` and reruns only when the content of its inputs changes.
- `make finish` builds through clock tree, routing and two ECO rounds to `build/dbf/final.gds`, `final.odb`, `final.v` and `final.spef`. Each ECO round repairs on the routed database's own extraction and the second fails on any miss left. Use THREADS=8, the count every recorded run used.
- `make signoff` builds the hand-off views, runs the project's own checks (`make own-checks`: floorplan and scan targets, scan shift on the final netlist, four-state reset run, module-equiv, the hand-off harness and the clock report) and `signoff run signoff/dbf.toml` on that layout, then adds the IR part of the hand-off.
- `make clock-report` gives insertion delay and skew by clock, mode and corner; `make pictures` draws the three pictures in runs/.
- `make ir-floorplan` runs static drop on the grid with an estimated power.
