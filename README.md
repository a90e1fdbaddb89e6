# Dragonet-DBF

Dragonet-DBF is the amplitude-guided joint bilateral depth filter of the headset SoC. It takes 32-bit depth pixels from the time-of-flight engine on an AXI4-Stream slave, filters each one over a 5x5 window (13 taps) with range and amplitude weights from programmable tables, replaces pixels across a depth step by the normalized weighted depth, and sends depth and confidence on a valid-only stream at one pixel per cycle. Four lines sit in eight 256x64 SRAMs. A register ring on its own 100 MHz clock loads the tables and runs March C- BIST. The block is built in ASAP7 for 1.125 GHz (889 ps) in an L-shaped outline.

![Layout of dbf: L outline, eight SRAMs, standard-cell area and pin groups](runs/dbf_overview.png)

The RTL is frozen (doc/spec.rst, "RTL freeze"). Release 1.1 changes it only by the functional ECO eco1, made on the signed-off 1.0 layout.

## Release 1.1

**Release 1.1 is the layout of release 1.0 (the flow of commit 11f7d36) with the functional ECO eco1 of commit 2f4e57f on it.** Record: runs/16_eco1.rst (the ECO) and runs/17_release_1_1.rst (the release runs); notes: doc/release_notes.rst.

What changed from 1.0, and why:

- **eco1.** Two reset-against-BIST cases that 1.0 decides otherwise than the specification: a ring reset released up to about two ring cycles before the BIST acknowledge, or held over it, lost the result, and a clk reset shortly after the acknowledge started a second run. New bench steps across the acknowledge fail on the 1.0 RTL (``make eco1-bench-fails``) and pass on the patched copy. The filter domain now holds its BIST acknowledge until BIST_DONE comes back through a new synchronizer, the ring's acknowledge synchronizer resets to 0, and the START synchronizer stays in reset for 32 cycles after a clk reset (doc/spec.rst, Memory BIST).
- **The ECO** (eco/) runs on the routed 1.0 database: it copies the patched synthesis's cones of the 12 changed registers and the 2 added ones, sweeps the old cones, places the new cells in fill space with every 1.0 cell locked, stitches the two new scan flops into chain 2 next to the flop whose clock they share, and routes only the 82 nets whose pins changed, with every other wire held. The 48,704 other nets keep their 1.0 wires exactly.
- **ECO size:** 53 cells added (51 gates, 2 scan flops), 31 removed, 0 resized, 0 moved; 82 nets routed (53 new, 29 with changed pins). It changes the base layers (the new and removed cells), the M1 to M6 wiring and the V1 to V5 vias; M7, M8 and M9 are unchanged.
- **Hand-off corrections:** the SDC views are plain SDC with the budgets resolved per corner; the LEF leaves the wide-metal spacing (72 nm on M4 and M5) free round each pin, which a chip router needs to reach it; the shift-mode Liberty views time the registers behind clock gates. The 1.0 views, rebuilt with these corrections, are in views/1.0/.

| Run | Verdict |
|---|---|
| Run 17: `make -j2 signoff` from a clean checkout of 2f4e57f, brought forward to 7e95c02 before sign-off (runs/17_release_1_1.rst) (both layouts) | `SIGNOFF PASS dbf: 29 passed; not applicable: lock, frozen, antenna, levels, faults` and `SIGNOFF PASS dbf_eco1: 30 passed; not applicable: lock, antenna, levels, faults`; own checks pass on both layouts; every committed view rebuilt equal |
| Run 17r: `signoff run signoff/dbf_eco1.toml --release` on run 17's ECO'd layout | `SIGNOFF PASS dbf_eco1: 31 passed; not applicable: antenna, levels, faults`, release bars applied, lock compared |

## Release 1.0

Release 1.0 is the layout that commit 11f7d36 builds (runs/15_release.rst). Run 15, `make signoff THREADS=8` from a clean checkout of 11f7d36: `SIGNOFF PASS dbf: 29 passed; not applicable: lock, frozen, antenna, levels, faults`, own checks passing; run 15r, `signoff run signoff/dbf.toml --release` on that layout: `SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults`. Its views as released are in the history of views/ at commit c7ee233; views/1.0/ holds them rebuilt with the corrections of release 1.1.

The clock tree is planned from its loads (doc/spec.rst, "Clock tree"): clock gates drive their registers directly, copied where the registers are spread and sized to their load, each SRAM has its own clock buffer, and scan chains keep each gate's registers together. Against run 10's stock tree this cut the hold buffers at the tree stage from 3,917 to 627 and the cell area from 7,084 to 6,731 um2 (the tree of runs 09 and 10, at 3044d9e and 031726c, against run 12 at 7665435). The full-layer picture is runs/dbf_layout.png and the clock tree runs/dbf_clock_tree.png, both of run 14's layout, which is run 15's; runs/dbf_eco1.png marks the cells that eco1 added.

## Status

Figures of release 1.1 come from run 16, the ECO's sign-off on the layout of commit 2f4e57f, which run 17 rebuilt byte for byte, those of release 1.0 from run 15 (commit 11f7d36). Figures that rest on the SRAM's typical-only timing view or its power estimate are marked as estimates.

| Target | Requirement | Release 1.1 (eco1) | Release 1.0 |
|---|---|---|---|
| Throughput | 1 pixel per cycle (goal 0.999) | 1.0000 on the 1,024 x 40 virus frame | 1.0000 |
| Latency | 32 cycles | L = 19 (19 to 21 cycles); the last two rows of a frame leave at fixed later cycles (open, see below) | same |
| Setup, clk at SS with 5% OCV | 889 ps, 27 ps uncertainty | +17.0 ps (the 1.0 path, u_axis_in/read_pointer to a line-buffer clock gate) | +18.6 ps |
| Hold at FF | 8 ps uncertainty | +5.6 ps (func and shift) | +5.7 ps |
| Clock-pin slew at TT | 60 ps | 40.4 ps | 40.4 ps |
| Data slew and capacitance | Liberty (320 ps, 23.04 fF); the specification's 200 ps (Data slew) | Liberty limits met; the ECO's own nets under 200 ps (``make slew-check``); 1.0's nets above 200 ps kept (73 at SS, 44 at FF, listed) | 293.4 ps and 15.4 fF worst, at FF |
| Port-register skew | 5% of the period | 18.4 ps of 44.45 (clk), 56.6 ps of 500 (ring_clk) | 18.4 ps of 44.45 (clk), 56.6 ps of 500 (ring_clk) |
| Port arcs against 1.0 | ECO: at most 2 ps | at most 0.89 ps at SS and 0.34 ps at FF (`make liberty-compare`, runs/16_liberty_compare.tsv); clock arrival at the port registers within 0.13 ps | - |
| Clock skew | no limit of its own | 74.2 ps | 74.2 ps |
| Utilization over the L | 53% placed; 52% to 56% routed, fill not counted | 54.5% routed | 53.2% placed, 54.5% routed |
| SLVT share | at most 32% of cells | 25.5% (12,312 of 48,304) | 25.5% (12,297 of 48,282) |
| Pin edges | west, south, and north west of the notch; none on the notch edges | 143 signal pins, none misplaced (``make check-floorplan``) | same |
| M8 and M9 | power only | no signal wire above M7 (0 um of signal wire on M8 and M9) | same |
| Outline (goal) | 214.8 x 134.25 um | 28,837 um2 | same |
| Static IR drop | 2.4% per rail at virus power | 1.67% VDD, 1.68% VSS (11.8 mV), 74.3 mW (estimate) | 1.67% VDD, 1.68% VSS, 74.3 mW (estimate) |
| Routing | M1 to M7 signals, no DRC | M2 to M7, 0 router markers, DRC and LVS pass | same |
| Scan | full scan, eight chains | 844, 845, 847, 4 x 845 on clk, 761 on ring_clk; shift simulation passes | 844, 6 x 845, 761 |
| BIST | March C- on all eight SRAMs | `test=bist` and `test=bist_fault` pass on the final netlist, with the reset steps | pass |
| Placed instances | about 50,000 | 48,304 placed cells | 48,282 |
| Function | bench, coverage, mutants, gatesim, equivalence | all pass; coverage 100% of lines and branches; mutants 29 of 30 and 18 of 20 (3 survivors, listed); rtl passes | all pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (runs 16 and 17); release run 31 checks (run 17r) | SIGNOFF PASS, 29 checks (run 15) |

What stays open:

- The bottom two rows of a frame cannot leave within 32 cycles of their last window pixel, because all three of the last output rows complete during the frame's last input line. They leave at fixed cycles counted from the frame's last pixel, as doc/integration.rst states.
- Three mutants survive, with the reasons in doc/verification.rst; a second draw leaves one more in the ECO's logic that no port can show.
- 73 signal nets at SS and 44 at FF of the 1.0 layout exceed the specification's data slew of 200 ps (doc/verification.rst, Known weaknesses); repairing them means rebuilding from global route, which an ECO on the 1.0 layout does not do.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view and a 2.5 mW power figure per SRAM: estimates.
- The rtl item rests 22 divider compare points on random runs; `make module-equiv` proves the divider and adder tree equal to their RTL modules.
- The ECO's route holds the corner spacing of new wires to held ones by 14 small routing blockages at the places where sign-off's routing check found it broken on earlier routes (eco/eco1_keepouts.txt).
- No 'tool:' row is open.

## Hand-off views

`make handoff` writes the views of the 1.0 layout to `build/dbf/handoff/`, and `make eco1-handoff` those of the ECO'd layout to `build/dbf_eco1/handoff/`: GDS, the LEF abstract (the L as an OVERLAP shape, nothing in the notch, the wide-metal spacing free round each pin), Liberty for func at SS, TT and FF and for shift at SS and FF, the netlist with scan and BIST and one with supply pins, SPEF, plain SDC for each mode and corner, the pin order and the clock arrival. The text views of release 1.1 are committed in `views/`, those of the 1.0 layout in `views/1.0/`, and sign-off's rebuilt checks hold each set equal to the one just built. The own checks time dbf as a macro in a small top from the views against the flat netlist (every port within 5 ps), compare the plain SDC's port slacks with the sign-off SDC's, route a chip-level buffer to every signal pin of the LEF, and hold the ECO'd Liberty's port arcs within 2 ps of 1.0's. doc/integration.rst says how to use the views.

To build both releases and their views from a checkout: `make -j2 signoff` (the flow runs at 8 threads, the default, and repeats exactly at that count), then `signoff run signoff/dbf_eco1.toml --release`.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; top `dbf`.
- `tb/`: the self-checking testbench and the SRAM simulation model.
- `model/`: the bit-exact reference model and the vector generator; `tests/`: model checks and test inputs.
- `constraints/`: SDC for the `func` and `shift` modes.
- `flow/`: ORFS synthesis settings and the project's own OpenROAD stages.
- `signoff/`: sign-off configuration and locked limits.
- `views/`: the committed hand-off views of release 1.1 (LEF, Liberty, SDC, pin order, clock arrival), written by `make eco1-handoff`; `views/1.0/` those of the 1.0 layout.
- `eco/`: the functional ECO eco1: RTL and bench patches, its synthesis settings and the ECO stage scripts.
- `doc/`: specification, interface, integration notes, design review.
- `runs/`: run table and records.

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (asap7 platform), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.

## Use

- Test command (what CI runs): `make ci`. It runs the model checks, `signoff run --only lock,design,bench,coverage,mutants` on both configurations (dbf and dbf_eco1, whose sources are the 1.0 files with the patches in eco/ applied by `make eco1-src`), the eco1 bench against the 1.0 RTL (which must fail), the flow through placement and repair, `signoff run --early` on the placed database, and the floorplan and scan check with its bad-input cases.
- `make placed` builds through placement and repair; every stage saves a database in `build/dbf/` and reruns only when the content of its inputs changes.
- `make finish` builds release 1.0 through clock tree, routing and two ECO rounds to `build/dbf/final.gds`, `final.odb`, `final.v` and `final.spef`. `make eco1-finish` builds the ECO'd layout in `build/dbf_eco1/` from it.
- `make signoff` builds both layouts and their views, and runs the project's own checks (`make own-checks`: floorplan and scan targets, scan shift on the final netlist, four-state reset run, module-equiv, the hand-off harness, the SDC and pin-access checks, the clock report; on the ECO'd layout also the data slew of its nets and its port arcs against 1.0) and the sign-off command on each, then adds the IR part of the hand-off.
- `make clock-report` gives insertion delay and skew by clock, mode and corner; `make slew-report` lists the nets over the data slew limit; `make pictures` and `make eco1-picture` draw the pictures in runs/.
- `make ir-floorplan` runs static drop on the grid with an estimated power.
