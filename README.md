# Dragonet-DBF

Dragonet-DBF is the amplitude-guided joint bilateral depth filter of the headset SoC. It takes 32-bit depth pixels from the time-of-flight engine on an AXI4-Stream slave, filters each one over a 5x5 window (13 taps) with range and amplitude weights from programmable tables, replaces pixels across a depth step by the normalized weighted depth, and sends depth and confidence on a valid-only stream at one pixel per cycle. Four lines sit in eight 256x64 SRAMs. A register ring on its own 100 MHz clock loads the tables and runs March C- BIST. The block is built in ASAP7 for 1.125 GHz (889 ps) in an L-shaped outline.

![Routed design](runs/dbf_layout.png)

The RTL is frozen (doc/spec.rst, "RTL freeze"), and the outline follows from it. The design is **not signed off**. The last whole sign-off run (run 10, after the ECO stage) passed 25 checks, with setup, clock slew, data slew, IR drop, DRC and LVS clean, and left two items open in signoff/pending: hold at FF on one scan link (-1.4 ps), which the ECO round itself caused, and the rtl item, which fails on the tool's register pairing and for which `make module-equiv` stands in.

## Status

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput | 1 pixel per cycle (goal 0.999) | 1.0000 on the 1,024 x 40 virus frame | bench `test=workload` in run 10, 031726c |
| Latency | 32 cycles | L = 19; drain rows at fixed offsets (see below) | bench in run 10, 031726c, every output pixel's cycle checked |
| Setup, clk at SS with 5% OCV | 889 ps, 27 ps uncertainty | +16.5 ps, extracted, signed-off timer | run 10, 031726c |
| Hold at FF | 8 ps uncertainty | -1.4 ps on one scan link behind a clock pin that the ECO moved (open) | run 10, 031726c |
| Clock slew at TT | 60 ps | 45.6 ps | run 10, 031726c |
| Data slew | Liberty 320 ps | passes | run 10, 031726c |
| Port skew | 5% or 30 ps | 16.8 ps | run 10, 031726c |
| Utilization over the L | 53% | 53.0% placed on the outline set at RTL freeze (214.8 x 134.25 um) | runs 08 (9f091a8) and 09 (3044d9e), placement |
| SLVT share | at most 32% of cells | 26.1% | run 09, 3044d9e, scripts/check_floorplan.tcl |
| Static IR drop | 2.4% per rail at virus power | 1.90% VDD (13.3 mV at TT), 1.28% VSS, 78.8 mW (estimate: SRAM power is Liberty plus 2.5 mW each) | run 10, 031726c (run 09 the same) |
| Routing | M1 to M7 signals, no DRC | M2 to M7, 0 overflow, 0 router markers, DRC and LVS pass | run 10, 031726c |
| Scan | full scan, eight chains | 8 chains (7 x 844-845 on clk, 761 on ring_clk); shift simulation passes on the final netlist | run 10, 031726c, scripts/scan_shift.sh |
| Placed instances | about 50,000 | 52,521 cells in the final layout (TAPS 13) | run 10, 031726c |
| Function | bench, coverage, mutants, gatesim | all pass; coverage 100% of lines and branches | run 10, 031726c |
| Sign-off | SIGNOFF PASS | 25 checks pass; hold open on one endpoint; rtl open as a tool fault, module-equiv standing in | run 10, 031726c |

The bottom two rows of a frame cannot leave within 32 cycles of their last window pixel, because all three of the last output rows complete during the frame's last input line. They leave at fixed cycles counted from the frame's last pixel, as doc/integration.rst states. This is the block's one departure from the latency clause.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; top `dbf`.
- `tb/`: the self-checking testbench and the SRAM simulation model.
- `model/`: the bit-exact reference model and the vector generator; `tests/`: model checks and test inputs.
- `constraints/`: SDC for the `func` and `shift` modes.
- `flow/`: ORFS synthesis settings and the project's own OpenROAD stages.
- `signoff/`: sign-off configuration and locked limits.
- `doc/`: specification, interface, integration notes, design review.
- `runs/`: run table and records.

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (asap7 platform), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.

## Use

- Test command (what CI runs): `make ci`. It runs the model checks, `signoff run signoff/dbf.toml --only lock,design,bench,coverage,mutants`, the flow through placement and repair, `signoff run --early` on the placed database, and the floorplan and scan check with its bad-input case.
- `make placed` builds through placement and repair; every stage saves a database in `build/dbf/` and reruns only when its inputs change.
- `make finish` builds through clock tree, routing and the ECO stage to `build/dbf/final.gds`, `final.odb`, `final.v` and `final.spef`. The ECO stage (`make eco`) repairs slew and hold on the routed database from its own extraction and routes the changed nets again.
- `make signoff` runs `signoff run signoff/dbf.toml` on that layout. `make own-checks` runs the project's own checks (floorplan and scan targets, scan shift on the final netlist, four-state reset run, and module-equiv, which proves the synthesized divider and adder trees equal to their RTL in place of the sign-off rtl item).
- `make ir-floorplan` runs static drop on the grid with an estimated power.
