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
errors      short and long lines, TUSER inside a frame, pixels between frames, too many lines, status bits
resets      each reset alone and both, at minimum length, in each cycle of a commit handshake, first access after each
bist        START during back-to-back frames, DONE right after START, START twice, clk reset during a run
bist_fault  stuck-at, transition and coupling faults, one in each of the eight banks; exact per-bank result
vectors     the reference model's five frames
workload    the 1,024 x 40 power-virus frame; pixels per cycle; activity for power
apply       staged and all-at-once loads of every register across back-to-back frames; BUSY timing; a set written right after BUSY clears
==========  ===================================================================================================================================

Own checks
----------

Sign-off is the ``signoff`` command. These project scripts cover what it does not:

- scripts/check_floorplan.tcl: utilization over the L, the notch, pin edges, SRAM orientation, scan chains and enables, routing layers, SLVT share. ``make check-floorplan-fails`` shows it failing on settings that route signals on M9.
- scripts/scan_shift.sh: traces every chain in a netlist and shifts an LFSR pattern through all eight in shift mode. ``make scan-shift-fails`` shows it failing on a cut link and on a scan enable tied low.
- scripts/four_state.sh: an Icarus run in which no control output may be unknown after minimum-length resets. ``make four-state-fails`` shows it failing with a reset left undriven.
- scripts/module_equiv.py: proves the synthesized divider (u_div) and adder trees (u_tree) equal to their RTL modules with Yosys, by induction eight cycles deep, with the clock gates modelled as plain gates on both sides. It stood in for the sign-off ``rtl`` item while that item could not pair the divider's registers (runs 08 to 10), and it is kept beside it. ``make module-equiv-fails`` shows the proof failing when two divider flops swap their inputs.
- scripts/chip_harness.tcl: reads the hand-off LEF and Liberty into a small top, places dbf as a macro and compares every port's setup slack at SS and hold slack at FF with the flat netlist's under the same SDC, within 5 ps. ``make handoff-check-fails`` shows it failing on a Liberty with one arc removed and on a LEF pin moved to the notch edge.
- scripts/clock_report.tcl: insertion delay and skew of each clock by mode and corner on the final layout. It judges nothing, and fails only when it cannot read a report.
- tests/test_model.py: property and hand-computed checks of the reference model.

Mutants
-------

The sign-off mutant check passes: 47 of 53 drawn mutants are caught, 3 are proved equivalent and 3 survive. Each survivor was examined with a directed test:

- A clock gate of the BIST result register driven by the inverted clock. The register then loads the same data half a cycle earlier, and the ring domain reads it only two synchronizer stages after the acknowledge, so no port can show it.
- An extra SRAM access after the last March element (a read of word 0, a write of the 0 already there, a read of word 1). Nothing compares it and the stream resumes at the same cycle.
- The line buffer's prefetch pop condition inverted. SRAM pin traces and outputs stayed identical over widths 18, 530 and 1,022, bubble periods 2, 3, 5 and 7 in every word position, back-to-back and late frames, error frames and BIST. No traffic tried lets the changed register reach a pin.

Known weaknesses
----------------

Reading the RTL against the Resets section of the specification found two cases that the RTL decides differently. Neither is exercised by a run, and the RTL is frozen, so both stand as written in the interface note (Concurrent requests):

- A ring reset released less than about two ring cycles before the BIST acknowledge rises loses the result. BIST_DONE and BIST_RESULT stay 0 and BIST_BUSY reads 0, so software sees no result. The specification says the result is captured.
- A clk reset that arrives within about two ring cycles after the acknowledge rises starts a second run, because the filter domain still sees START. The stream stops again while STATUS shows BIST_DONE without BIST_BUSY.
