Run 22: release 2.1
===================

Release 2.0's RTL had three defects, each shown at the ports with legal input. Run 22a shows them with a new testbench and shows them gone on the mended RTL (commit e2177b0). Run 22 lays the mended RTL out with the unchanged flow and records its figures, run 22c rebuilds the layout from a clean checkout and signs it off, runs 22r and 22f are release runs, and run 22s is the dry metal-only ECO on the layout.

Causes and mends
----------------

Both resets at their minimum applied a COMMIT made before them. Every ring flop resets synchronously from the ring domain's synchronizer output, so PENDING kept its value until the first ring_clk edge in reset, up to 10 ns after ring_rst_n fell. A four-cycle clk reset ends within about 5 ns, and the COMMIT synchronizer leaves reset with the filter logic two edges later, so it sampled the old PENDING and the filter took the set in cycle R+4. At power-up with clk starting first, the same path took the random content of PENDING and of the shadow registers. START has a 32-cycle hold-off after a clk reset and passed case A, but not a late ring clock. The mend forces every level that crosses between the domains low from the moment its own domain's reset asserts: PENDING, START and BIST_DONE are ANDed with the ring domain's synchronizer output (which falls at once with ring_rst_n), and both acknowledges and the stream error bits with the filter domain's. Nothing changes over a clk reset alone, where the retake stays in cycle R+4 (checked with a probe: a frame whose first pixel is taken at edge R+3 keeps the defaults, one taken at edge R+4 gets the set).

A stream error in a frame's last line never reached STATUS when a COMMIT waited. The take in the cycle after the frame's last forward cleared the bit one clk cycle after it was set, a level shorter than a ring_clk period sent through a two-flop synchronizer. The take now clears the bits 32 clk cycles later, when dbf_ctrl's acknowledge count reaches 31, and a bit set again from the take's cycle on stays. Each bit is high for at least 32 clk cycles (26.7 ns at 833 ps), which the ring's synchronizer always samples, as it does the acknowledge.

A shadow write sampled by the first ring_clk edge of a ring reset was applied although its packet got no answer. shadow_write had no reset term, and busy still held its value at that edge, so the word's clock gate opened. The strobe is now gated by the ring domain's reset, which covers every shadow word.

Run 22a: the port bench
-----------------------

The sign-off bench has the twelve runs that sign-off allows, so the full sweeps went into a bench of their own (tests/ports, doc/verification.rst), and a short step for each case joined the sign-off bench's errors and resets runs (below). ``make port-bench-fails`` runs it on release 2.0's RTL (``git archive 9c10598``)::

    FAIL  both_resets (16 s): ERROR [271969.400 ns] errors: resets 0.3 ns after a ring edge, clk edge 0.125 ns after the fall, order 0: STATUS error bits 1000 after the frame
    FAIL  last_line_error (1 s): ERROR [1439.400 ns] seen: W 64, last line 1 pixels long: LONG_LINE read 1 in 0 of 60 STATUS reads
    FAIL  ring_reset_write (0 s): ERROR [339.400 ns] value: WIDTH, packet 0.3 ns before the edge, variant 0, 4 cycles: reads 0020 after the reset, expected 0010
    FAIL  power_up_clk_first_1 (6 s): ERROR [708819.442 ns] ready: power-up, clk_first, seed 1, gap 6.833 ns: 307200 pixels accepted in 849428 cycles, expected 307200 in 307200 (479 stalls)
    INFO both_resets: 27 of 216 held-commit points failed
    INFO ring_reset_write: 504 of 504 points failed
    port bench: 3 of 3 defect runs fail, 3 power-up runs fail on /tmp/tmp.MLisCcfEe4/rtl

On 2.0 the held COMMIT fails at 27 of 216 points, all with both resets falling together and released at their minimum, 0.3 to 3.9 ns after a ring edge. The last-line error is lost in 159 of 240 cases (an error early enough in the last line is still sampled before the take), and every ring-reset write is applied. Power-up fails for seeds 1 to 3 of 8 with clk first and never with ring_clk first. ``make port-bench`` on the mended RTL::

    INFO both_resets: 0 of 216 held-commit points failed
    INFO ring_reset_write: 0 of 504 points failed
    FIGURE width_mix_pixels 268800
    FIGURE width_mix_cycles 269440
    FIGURE width_mix_pixels_per_cycle 0.99762
    port bench: 44 runs on rtl, 0 wrong

The 44 runs include 20 in which one expected value is spoiled, each of which must fail on that check. The whole bench takes about a minute with its build. The sign-off bench as it stood passes 16 of 16 on the mended RTL (``--only design,bench``), coverage stays at 100% of lines and branches, and the mutant draw leaves the same three survivors (29 of 30, control 18 of 20).

The sign-off bench's errors and resets runs gained one short step for each case (doc/verification.rst), with its model clearing the error bits 32 clk cycles after a take. Built against release 2.0's RTL (``--only design,bench`` with a design file that names the RTL of 9c10598, kept outside the tree), the two runs fail and the other ten pass::

    ERROR [15808.317 ns, clk cycle 18977] last line 1 pixels long, W 64 with a COMMIT waiting: LONG_LINE read 1 in none of 59 STATUS reads
    BENCH FAIL: 4 error(s) in test errors, first: last line 1 pixels long, W 64 with a COMMIT waiting: LONG_LINE read 1 in none of 59 STATUS reads
    ERROR [20788.317 ns, clk cycle 24955] WIDTH written 0.3 ns before the first edge of a ring reset: reads 0030 after the reset, expected 0020
    ERROR [22548.317 ns, clk cycle 27068] both resets 0.3 ns after a ring edge with a COMMIT waiting: STATUS error bits 0010, expected 0000
    BENCH FAIL: 7 error(s) in test resets, first: WIDTH written 0.3 ns before the first edge of a ring reset: reads 0030 after the reset, expected 0020

Two points pass on 2.0's RTL by themselves: the last line 3 pixels short, and both resets 3.5 ns after the ring edge. The step that holds each still fails. The held-COMMIT step only shows that the default WIDTH is back (a 640-pixel line raises no LONG_LINE); HEIGHT and the tables after the resets are checked by the port bench alone. On 2.1's RTL all twelve runs pass, and ``--only design,bench,coverage,mutants,gatesim,lock`` on run 22c's layout gave bench 16 of 16, coverage 100% of lines and branches, mutants 29 of 30 and 18 of 20 (the same survivors), and gatesim 24 of 24 on the synthesized and final netlists.

width_mix measures throughput across frames of alternating width. Each change from 320 to 160 columns holds s_axis_tready low for 159 and then 161 cycles, 2(W - W') in all, and no widening change stalls: 0.99762 pixel per cycle on 2.0's RTL and on 2.1's. This is listed as a miss of the throughput clause (README, What stays open).

Run 22: layout and record
-------------------------

``make handoff THREADS=8`` from an empty build folder in the working tree of e2177b0:

=========================  =========  =====  ========  ===============================================
Stage                      Setup SS   Hold   Area um2  Note
=========================  =========  =====  ========  ===============================================
placed (3_3)               +30.8      +6.1   6,418.6   53.1% of the L (release 2.0's RTL: +21.3, run 20)
clock tree (4_cts)         +31.3      +4.9   -         release 2.0: +17.4
global route (5_1)         +15.5      +12.0  -         release 2.0: +17.0
routed, ECO rounds         +34.3      +7.1   6,771.6   0 swaps, 0 cells changed, 0 nets routed again
=========================  =========  =====  ========  ===============================================

Detailed routing took 1,302 s and the flow from synthesis to the views about an hour at 8 threads. The routed extraction met setup by 34.3 ps, where release 2.0's read -21.4 ps and needed 19 threshold-voltage swaps, so both ECO rounds changed nothing. The routed wire length is 261,159 um against 364,235 um on 2.0 and 268,400 um on 1.0, with 48,824 standard cells against 49,959. The flow and its settings are the same as 2.0's and the RTL adds about 110 synthesized cells, so the difference comes from a different placement and route of a slightly different netlist. 2.0's databases are no longer on the machine, so the two routes were not compared net by net. The LEF and the pin order came out equal to 2.0's, and the text views were committed from this build (d89e81e).

``signoff run signoff/dbf_1200.toml --record -j 8`` on it gave::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 4 locked files are missing or changed: signoff/dbf_1125.limits.toml
    FAIL  crossings    8 of 9 items passed, 275 s
            fail unlisted/func: 9 crossings with no [[crossing]] entry: u_reset_sync.stage2 (clk) to u_ring.u_sync_errors.stage1[3] (ring_clk), u_ring_reset_sync.stage2 (ring_clk) to u_ctrl.u_sync_commit.stage1 (clk). ...
    SIGNOFF FAIL dbf_1200 (not signed off): 27 passed; failed: lock, crossings; not applicable: frozen, antenna, levels, faults, record

Every other check passed and its 22 figures went to runs/signoff.csv. Neither failure lay in the layout. The locked limits had gained the 1.125 GHz part's file, copied in unchanged. The synchronized reset of each domain now reaches the other domain's synchronizers through the new gates, and each is listed as a reset crossing into those first stages, with the START synchronizer's hold-off under gated_by (commit 9458c04). ``--only crossings,lock`` then passed, 11 of 11 crossing items.

Figures of run 22 (sign-off report; own checks from run 22c, on the same layout):

===============================  ==================================================================================
Setup at SS (func)               +34.3 ps, u_weight/g_tap[6].u_tap/range_shift[1] to range_weight_p2[6]
Hold at FF (func and shift)      +7.1 ps, u_weight/g_tap[11].u_tap/depth_p4[10] to the SI pin of tap 9's weight_p4[0]
Shift-mode setup at SS           +73.8 ps (u_ring/shadow_amp_shift[1] to u_linebuf/even_pixel[16])
Data slew                        0 pins over 187 ps in either mode at SS, TT and FF; worst 185.7 ps at SS (u_bist/bist_addr[7] SI)
Clock-pin slew at TT             41.7 ps (limit 60)
Port-register skew at SS         clk 23.4 ps of 41.65; ring_clk 62.5 ps of 500
Clock skew (sign-off)            79.2 ps
clk insertion at SS              registers 270.9 to 325.2 ps, mean 300.6 (``make clock-report``)
ring_clk insertion at SS         registers 141.2 to 227.7 ps, mean 209.6
SLVT share                       24.4% (11,917 of 48,824 cells)
Spare cells                      240 in 15 groups of 16, all tied, open, dont_touch and placed
Scan                             chains of 852 (0 to 5), 853 (6) on clk and 761 on ring_clk; shift passes on all eight
Pins                             145 of 145 LEF pins equal to release 1.1's; LEF equal to 2.0's
Hand-off harness                 every port within 0.487 ps (SS setup) and 0.395 ps (FF hold) of the flat run
IR drop at virus power           1.72% VDD, 1.76% VSS (limit 2.4%), an estimate
Power (workload at 833 ps, TT)   77.6 mW, an estimate
Cells                            48,824 standard cells (taps and fill aside), 8 SRAMs; 43,426 cells for sign-off's size item (buffers and ties aside)
Utilization                      53.1% of the L placed, 54.7% routed, fill not counted (target 52% to 56%)
Mutants                          29 of 30 caught; control 18 of 20 (the survivors of 1.x)
Routing                          0 opens, 0 shorts, 0 rule violations, nothing above M7; DRC deck 258 rules clean; LVS clean
===============================  ==================================================================================

Run 22c: the clean checkout
---------------------------

A fresh clone of e2177b0 in an empty folder (``env -i``, empty HOME) ran ``make handoff THREADS=8`` from synthesis on. Every stage database compared (``5_route.odb``, ``6_1_eco_route.odb``, ``6_2_eco_route.odb``, ``final.odb`` and ``final.v``) came out byte for byte as run 22's, the GDS differing only in its date records, and every text view equals the one committed from run 22. The clone was then brought forward with ``git pull`` to 9458c04 (views, the record, the lock copy and the crossing entries; no stage input changed) and ran ``make signoff THREADS=8``::

    own checks: check-floorplan check-floorplan-fails scan-shift four-state port-bench module-equiv handoff-check handoff-check-fails handoff-sdc-check handoff-sdc-check-fails handoff-pin-access handoff-pin-access-fails pin-compare pin-compare-fails eco-changes-check eco-changes-check-fails clock-report  passed on build/dbf_1200/final.v
    PASS  crossings    11 of 11 items passed, 127 s
    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dbf_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    handoff ir: VDD 1.72%, VSS 1.76%, 77.6 mW

The lock is not applicable in a clone outside the project's working tree; the release run compares it. ``make signoff`` after the views took 44 minutes, the port bench adding about one.

Run 22r: the release run
------------------------

``signoff run signoff/dbf_1200.toml --release -j 8 --out build/signoff/dbf_1200_release`` from the working tree at commit cced99c (flow inputs of e2177b0; the commits after it add views, the record, the lock copy, crossing entries and documents), with build/ on run 22c's build folder, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dbf_1200: 30 passed; not applicable: frozen, antenna, levels, faults

and report.json gives release true. ``.ci/run`` in a fresh clone of cced99c with an empty HOME passed 7 of 7 (the port bench among them).

Run 22f is the same release run at commit aca6899, after the bench steps above joined the errors and resets runs (no stage input changed): ``SIGNOFF PASS dbf_1200: 30 passed; not applicable: frozen, antenna, levels, faults``, release true. Release 2.1 is released at aca6899. ``.ci/run`` in a fresh clone of aca6899 with an empty HOME passed 7 of 7.

Run 22s: dry metal-only ECO
---------------------------

``make spare-eco THREADS=8`` on run 22's layout connected spare_02_03_BUFx2 into u_ring/_0842_ ahead of the D pin of u_ring/geometry_error, 5.9 um from the spare, and routed the three nets whose pins changed among the kept wires. The router finished in its first attempt with 0 markers and changed the wires of 17 nets on M2 to M6 (the stage took 952 s). Sign-off on the result::

    PASS  equiv        6 of 6 items passed, 47 s
    PASS  frozen       5 of 5 items passed, 58 s

DRT-1231 did not appear on this layout.

Not run
-------

- The port bench was not run on the final netlist; the sign-off bench's gate-level runs were (sign-off gatesim), its new steps among them.
- The exact 32-cycle timing of the error clear is not checked by any bench; the port bench checks that a bit is seen at least once and reads 0 thirty ring cycles after the frame.
- The 1.x RTL has the same three code paths (read in the release commits, not run through the port bench).
