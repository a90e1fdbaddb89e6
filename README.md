# Dragonet-DBF

Dragonet-DBF is the amplitude-guided joint bilateral depth filter of the headset SoC. It takes 32-bit depth pixels from the time-of-flight engine on an AXI4-Stream slave, filters each one over a 5x5 window (13 taps) with range and amplitude weights from programmable tables, replaces pixels across a depth step by the normalized weighted depth, and sends depth and confidence on a valid-only stream at one pixel per cycle. Four lines sit in eight 256x64 SRAMs. A register ring on its own 100 MHz clock loads the tables and runs March C- BIST. The block is built in ASAP7 for 1.125 GHz (889 ps) in an L-shaped outline.

![Layout of dbf: L outline, eight SRAMs, standard-cell area and pin groups](runs/dbf_overview.png)

The RTL is frozen (doc/spec.rst, "RTL freeze"), with one later change to the divider that the sign-off rtl item called for, and the outline follows from it. **The layout of run 12 passed sign-off** (`SIGNOFF PASS dbf: 29 passed`, signoff/pending then empty, the project's own checks passing on it). **The layout of run 14** (flow of e60d1fd, the scan stitch made deterministic and the scan enable repaired with more margin) **passed sign-off as well** (`SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record`), and the views in views/ come from it. The block is not released: `make signoff` from a clean checkout and the release run have not been run on this flow. An earlier clean-checkout run, of a952e35, failed only the rebuilt check, because the stitch then followed the process environment (runs/13_deterministic_rebuild.rst). Run 14: setup +18.6 ps, hold +5.7 ps, clock-pin slew 40.4 ps, clock skew 74.2 ps, IR 1.68%, 74.3 mW (estimate). The table below is run 12's. The full-layer picture is runs/dbf_layout.png and the clock tree runs/dbf_clock_tree.png.

## Status

Figures come from run 12: the layout of the flow at commit 7665435, signed off with `signoff run signoff/dbf.toml -j 8 --record` at commit a952e35 (runs/12_signoff_pass.rst, runs/signoff.csv).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput | 1 pixel per cycle (goal 0.999) | 1.0000 on the 1,024 x 40 virus frame | bench `test=workload`, run 12 |
| Latency | 32 cycles | L = 19; drain rows at fixed offsets (see below) | bench, run 12, every output pixel's cycle checked |
| Setup, clk at SS with 5% OCV | 889 ps, 27 ps uncertainty | +21.0 ps | sign-off, run 12 |
| Hold at FF | 8 ps uncertainty | +5.0 ps (func and shift) | sign-off, run 12 |
| Clock-pin slew at TT | 60 ps | 39.7 ps, no clock pin moved after routing | sign-off, run 12 |
| Data slew and capacitance | Liberty (320 ps) | 296 ps worst (scan enable at FF) | sign-off, run 12 |
| Port-register skew | 5% of the period | 19.3 ps (clk), 56.6 ps of 500 (ring_clk) | sign-off, run 12 |
| Clock skew and insertion | no limit of their own | 74.0 ps skew; clk registers 272 to 335 ps at SS (mean 301) | sign-off and `make clock-report`, run 12 |
| Utilization over the L | 53% | 53.0% placed on the outline set at RTL freeze (214.8 x 134.25 um) | runs 08 and 09, placement |
| Static IR drop | 2.4% per rail at virus power | 1.66% VDD, 1.68% VSS (11.8 mV), 74.3 mW (estimate: SRAM power is 2.5 mW each) | sign-off, run 12 |
| Routing | M1 to M7 signals, no DRC | M2 to M7, 0 overflow, 0 router markers, DRC and LVS pass | run 12 |
| Scan | full scan, eight chains | 7 x 844-845 on clk, 761 on ring_clk; shift simulation passes on the final netlist | `make own-checks`, run 12 |
| BIST | March C- on all eight SRAMs | `test=bist` and `test=bist_fault` (a fault in each bank) pass on the final netlist | sign-off gatesim, run 12 |
| Placed instances | about 50,000 | 48,251 placed cells (TAPS 13) | sign-off, run 12 |
| Function | bench, coverage, mutants, gatesim, equivalence | all pass; coverage 100% of lines and branches; rtl item passes | sign-off, run 12 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; own checks pass | run 12 |
| Sign-off from a clean checkout | SIGNOFF PASS | 28 checks pass; rebuilt fails on the five Liberty views and the clock arrival file (open, see above) | clean checkout of a952e35 |

The bottom two rows of a frame cannot leave within 32 cycles of their last window pixel, because all three of the last output rows complete during the frame's last input line. They leave at fixed cycles counted from the frame's last pixel, as doc/integration.rst states. This is the block's one departure from the latency clause. Three mutants survive with the reasons in doc/verification.rst, which also lists two reset-against-BIST cases that the RTL decides otherwise than the specification.

The clock tree is planned from its loads (doc/spec.rst, "Clock tree"): clock gates drive their registers directly, copied where the registers are spread and sized to their load, each SRAM has its own clock buffer, and scan chains keep each gate's registers together. Against run 10's stock tree this cut the hold buffers at the tree stage from 3,917 to 627 and the cell area from 7,084 to 6,731 um2.

## Hand-off views

`make handoff` writes the views of the final layout to `build/dbf/handoff/`: GDS, the LEF abstract (the L as an OVERLAP shape, nothing in the notch), Liberty for func at SS, TT and FF and for shift at SS and FF, the netlist with scan and BIST and one with supply pins, SPEF, the SDC of each mode and the pin order. The small text views are committed in `views/`, and sign-off's rebuilt check holds them equal to the ones just built. `make handoff-power` adds the virus activity and the IR report of the sign-off run, and `make handoff-check` times dbf as a macro in a small top from the views against the flat netlist (every port within 5 ps). doc/integration.rst says how to use them.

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
