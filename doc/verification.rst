Verification
============

The testbench (tb/) is written from the specification and the interface note, without reference to the RTL. It has its own model of the filter arithmetic and of the input stage, and it checks every output pixel's data, tuser, tlast and exact cycle, s_axis_tready in every cycle, and every ring answer. The bit-exact Python model (model/) is a second, independent implementation: its vectors in tests/cases/ are played by the ``vectors`` run.

Runs
----

==========  ===================================================================================================================================
Run         What it covers
==========  ===================================================================================================================================
smoke       small frames with the default set
random      random frames, bubbles, tables and thresholds; INVALID flags; M = 0 with MASS_FLOOR = 0
geometry    widths 16 to 1,024 and heights 8 and up, both banks of a slot, bubble patterns in every word position
backtoback  equal, wider and narrower next frames and a late first pixel, with pixels per cycle for each
commit      sets racing the frame boundary cycle by cycle, sets before the first frame and in gaps, COMMIT while BUSY, AMP_SHIFT with its table
errors      short and long lines, TUSER inside a frame, pixels between frames, too many lines, status bits, errors in the last line with a COMMIT waiting
resets      each reset alone and both, at minimum length, in each cycle of a commit handshake, first access after each; release 1.1: clk reset across the BIST acknowledge, phase 0; shadow writes on the first edge of a ring reset; both resets with a COMMIT waiting
bist        START during back-to-back frames, DONE right after START, START twice, clk reset during a run; release 1.1: clk reset across the acknowledge, phase 1
bist_fault  stuck-at, transition and coupling faults, one in each of the eight banks; exact per-bank result; release 1.1: ring reset across the acknowledge
vectors     the reference model's five frames
workload    the 1,024 x 40 power-virus frame; pixels per cycle; activity for power
apply       staged and all-at-once loads of every register across back-to-back frames; BUSY timing; a set written right after BUSY clears
==========  ===================================================================================================================================

Every run takes ``+period_ns=0.833`` from release 2.0 on, so the bench, the workload and the power check run at the speed grade's clock. The bench is as release 1.1 left it, apart from the three steps for the defects that release 2.1 repairs.

Release 1.1 added steps to three runs through the bench patch of eco1, now folded into the bench, so that the run count stays at twelve. Each step places a BIST run against ring_clk by holding back the last pixel of a 16 x 8 frame, and predicts the acknowledge from a calibration run without reset, since the stream resumes as the acknowledge rises (2,616 cycles after the take). A monitor records every span of s_axis_tready low, and STATUS is read once a ring cycle.

- The clk reset steps (resets and bist, 25 each) release a four-cycle reset every 3 clk cycles from 36 cycles before the acknowledge to 36 after, with the acknowledge 2.5 ns (resets) or 7.5 ns (bist) after a ring edge. Each step checks that BIST_DONE never reads 1 while the stream is stopped, that no stop starts after BIST_DONE has read 1, that the last stop is a full run, and that the run ends with BIST_DONE, BIST_RESULT 00 and BIST_BUSY low.
- The ring reset steps (bist_fault, 51) release a four-cycle ring reset every 1.25 ns from 31.25 ns before the acknowledge to 31.25 ns after, half of them an eighth of a ring cycle off the others, and three more earlier in the run. Each checks one stop, and BIST_DONE with the faulted result ff within 25 reads.

On the 1.0 RTL these steps fail in 12 of 50 clk steps and 42 of 54 ring steps (run 16, ``make eco1-bench-fails`` at the release commit of 1.1). On the 1.1 RTL, and on the RTL of release 2.0 at 833 ps, every step passes.

The errors and resets runs hold a short form of three port bench runs (below), one step for each defect that release 2.1 repairs. The model clears the error bits of STATUS 32 clk cycles after a take and keeps a bit set from the take's cycle on. To place a reset inside a ring cycle, the testbench can apply ring_rst_n a set time before a ring_clk edge (ring_rst_lead_ps in the bench interface) instead of 50 ps after the falling edge.

================================  ==========================================================================================================
Step                              Stimulus and check
================================  ==========================================================================================================
last-line error (errors)          A 64 x 8 frame whose last line is 1 or 3 pixels long, 1 or 3 pixels short, or has TUSER without TLAST on (7, 63). A COMMIT of the same set is written once a quarter of the frame has been offered. STATUS is read once a ring cycle until 30 ring cycles after the frame. The error bit must read 1 in at least one read, no other error bit may read 1, and the bits must match the model at the end.
shadow write in reset (resets)    A write to WIDTH in the ring cycle whose closing edge is the first of a four-cycle ring reset, with ring_rst_n falling 0.3, 5.0 and 9.7 ns before that edge, and a write to AMP_TABLE word 0x13 at 5.0 ns. The packet gets no answer and the old value reads back.
held COMMIT in resets (resets)    A 16 x 8 set is committed while a frame is open, then ring_rst_n falls 0.3, 1.5, 2.7 and 3.5 ns after a ring_clk edge and rst_n less than one clk cycle later, and each is released at its minimum. PENDING and BUSY must read 0, and a 640-pixel line must pass with no error bit, where a taken 16 x 8 set would show LONG_LINE. A clk reset then drops the open frame.
================================  ==========================================================================================================

On the RTL of release 2.0 the errors run fails in the long lines, the line 1 pixel short and the TUSER case, and the resets run in all four shadow writes and in the held COMMIT at 0.3, 1.5 and 2.7 ns. The line 3 pixels short and the held COMMIT at 3.5 ns pass there. On the RTL of release 2.1 every step passes.

Port bench
----------

The port bench (tests/ports/, ``make port-bench``) is a second testbench of the same top, run by the project rather than by sign-off, because the sign-off bench already holds the twelve runs that sign-off allows. Short forms of three of its runs are steps of the errors and resets runs (above). It drives the ports only and compares the block with itself: a golden output frame is captured in the same run after a long, clean reset with the default settings. Verilator builds it with random initial values, and both reset pins fall 0.1 ns after time 0, as silicon sees a level.

================  ==============================================================================================================
Run               What it covers
================  ==============================================================================================================
both_resets       a COMMIT waiting for the end of an open frame, then both resets at their minimum, falling 0.3 to 9.7 ns after a ring edge (0.4 ns steps) at three clk phases, in three orders (216 points). PENDING and bits 8 to 11 must read 0, and the first rows of a default frame must equal the golden frame, cycle for cycle
power_up          both resets low before the clocks start, released after four edges of each clock, clk first or ring_clk first, eight random start states each. The first default frame must equal the golden frame
last_line_error   WIDTH 64 to 94, HEIGHT 8, a last line one to three pixels long, one to ten pixels short, or TUSER on (7, W-1), with a COMMIT waiting. The bit must read 1 in at least one STATUS read (one a ring cycle), and 0 at the end
ring_reset_write  a write to each of seven shadow registers sampled on the first edge of a ring reset (0.3 to 9.7 ns before it, three reset timings, held four to six cycles, 504 points). The old value must read back
width_mix         frames of 320 x 240 and 160 x 120, A B A B A, with the source valid in every cycle. Each narrowing must hold s_axis_tready low for exactly 2(W - W') cycles and each widening for none, and every output frame must be complete
================  ==============================================================================================================

Every check is also run once with its expected value spoiled and must fail on it. ``make port-bench-fails`` runs the bench on the RTL of release 2.0 (commit 9c10598), where both_resets, last_line_error and ring_reset_write must fail, and at least one power-up (run 22a).

Own checks
----------

Sign-off is the ``signoff`` command. These project scripts cover what it does not:

- scripts/check_floorplan.tcl: utilization over the L (fill left out, so that a final layout is judged as a placed one), the notch, pin edges, SRAM orientation, scan chains and enables, flops outside the chains that the scan plan does not list (the spare flops are listed), the spare cells (count, groups, inputs tied, outputs open, dont_touch, placed, supplies), routing layers, SLVT share. ``make check-floorplan-fails`` shows it failing on settings that route signals on M9, and on a database with one plain flop added outside the chains.
- scripts/scan_shift.sh: traces every chain in a netlist and shifts an LFSR pattern through all eight in shift mode. ``make scan-shift-fails`` shows it failing on a cut link and on a scan enable tied low.
- scripts/port_bench.sh: the port bench above.
- scripts/four_state.sh: an Icarus run in which no control output may be unknown after minimum-length resets. ``make four-state-fails`` shows it failing with a reset left undriven.
- scripts/module_equiv.py: proves the synthesized divider (u_div) and adder trees (u_tree) equal to their RTL modules with Yosys, by induction eight cycles deep, with the clock gates modelled as plain gates on both sides. It stood in for the sign-off ``rtl`` item while that item could not pair the divider's registers (runs 08 to 10), and it is kept beside it. ``make module-equiv-fails`` shows the proof failing when two divider flops swap their inputs.
- scripts/chip_harness.tcl: reads the hand-off LEF and Liberty into a small top, places dbf as a macro and compares every port's setup slack at SS and hold slack at FF with the flat netlist's under the same SDC, within 5 ps. ``make handoff-check-fails`` shows it failing on a Liberty with one arc removed and on a LEF pin moved to the notch edge.
- scripts/handoff_sdc_check.tcl and .py: time every port of the flat netlist with its SPEF once under the sign-off SDC and once under each plain SDC view, and require equal slacks within 0.01 ps. ``make handoff-sdc-check-fails`` shows it failing on a view with one budget moved by 0.05 ps and on a view that still sources the sign-off environment.
- scripts/pin_access.tcl: routes a buffer outside the block to every signal pin of the LEF abstract with the detailed router, and requires no DRC marker, no open net and no wire through an obstruction. ``make handoff-pin-access-fails`` shows it failing on a LEF with one pin enclosed.
- scripts/pin_compare.py: every pin of the LEF abstract against release 1.1's (read from its release commit), shapes, layer, direction and use. ``make pin-compare-fails`` shows it failing on ring_out_valid moved onto the notch edge, and on that pin alone.
- tests/cases/eco_swap_pins.tcl (``make eco-changes-check``): on the routed database, a pin swap that changes no cell must show as two nets with changed pins, and a destroyed wire as one unwired net, which is what the ECO rounds use to decide to route again; an inverter swapped for its SLVT twin must show as the one threshold-voltage swap, which keeps its wires, and an inverter sized from x1 to x2 (another width) must not. The case fails on any other outcome. ``make eco-changes-check-fails`` shows it failing when the nets are judged by their cells alone, and when the sized inverter is expected among the swaps.
- scripts/clock_report.tcl: insertion delay and skew of each clock by mode and corner on the final layout. It judges nothing, and fails only when it cannot read a report.
- tests/test_model.py: property and hand-computed checks of the reference model.

Mutants
-------

The sign-off mutant check passes on releases 2.0 and 2.1 at 833 ps (runs 21 and 22): 29 of 30 drawn mutants over all modules are caught (1 more proved equivalent), and 18 of 20 in control logic (3 more proved equivalent). The three survivors are those of releases 1.0 and 1.1, in logic that release 2.0 does not change, and each was examined with a directed test:

- A clock gate of the BIST result register driven by the inverted clock. The register then loads the same data half a cycle earlier, and the ring domain reads it only two synchronizer stages after the acknowledge, so no port can show it.
- An extra SRAM access after the last March element (a read of word 0, a write of the 0 already there, a read of word 1). Nothing compares it and the stream resumes at the same cycle.
- The line buffer's prefetch pop condition inverted. SRAM pin traces and outputs stayed identical over widths 18, 530 and 1,022, bubble periods 2, 3, 5 and 7 in every word position, back-to-back and late frames, error frames and BIST. No traffic tried lets the changed register reach a pin.

A second draw (``--seed 2``) on release 2.0 also passes and leaves three survivors, none in the logic that release 2.0 changed (the input FIFO, the range shift copies, the amplitude lookups and the prefetch data select): an SRAM enable stuck at 1 in bank 6 (an extra read of a bank that nothing reads from), the BIST start stuck on in the SRAM enable (an extra access, as in the second survivor above), and the reset of the commit synchronizer's second stage held inactive. The first two were examined as the survivors above. For the third, the bench has no step that resets clk while that stage holds a 1 after PENDING has fallen, and no directed test has been written for it yet: it is listed as open.

Known weaknesses
----------------

- The steps of release 1.1 cannot tell the 32-cycle hold of the START synchronizer from one of 24 cycles. With a hold of 8 or 16 cycles they fail.
- No bench checks the exact 32-cycle delay of the error-bit clear after a take. The port bench checks that each error is read at least once and that the bits read 0 thirty ring cycles after the frame.
- The port bench compares the block with its own output after a clean reset, not with a model, and is not run on the final netlist.
- One survivor of a second mutant draw of release 1.1 lies in eco1's logic: the reset of the BIST_DONE synchronizer held inactive. The synchronizer only lowers the acknowledge, which is already low for at least 2,560 cycles after any reset, so its value in the two cycles after a reset never reaches a port, and no test is planned.
- The 1.0 layout, and with it release 1.1, meets the Liberty slew limit of 320 ps but not the data slew of 200 ps that the specification sets for 889 ps: 73 signal nets at SS and 44 at FF are over it. Release 2.0 sets the limit, 187 ps, in its SDCs, and sign-off judges every net of it against that.
- The ECO rounds' fallback, the full repair with a reroute of every wire, did not run on the layouts of 2.0 and 2.1: threshold-voltage swaps closed setup on 2.0 (run 21), and 2.1's routed layout met every target with no ECO change (run 22). Where it runs, setup can move by 7 to 32 ps after the repair (runs 20a and 20b), and the second round fails on any miss left.
- On the layout of 2.0 the detailed router stopped with DRT-1231 on u_axis_in/guard_width[1]/D, a pin of a net that the dry metal-only ECO does not touch, whenever it routed among the kept wires (runs 20c and 21s). On 2.1's layout the dry ECO routed in its first attempt (run 22s). The stage still routes such a net again in a further attempt, and a real ECO must expect the same, its frozen figures counting such nets.
- Paths through the SRAMs are timed on the memory's typical view derated by 10%. On release 2.1 the hold slack at FF is +7.1 ps on a scan link, and the SRAM inputs have more.
