Release notes
=============

Release 1.0
-----------

Release 1.0 of Dragonet-DBF is the hard block ``dbf`` built by commit 11f7d36: RTL, constraints and flow of that commit, TAPS = 13, ASAP7 at 889 ps (1.125 GHz) in the L outline of 214.8 x 134.25 um set at RTL freeze. The commits after it add documents and run records only, and change no input of the flow.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Verdict
   * - Run 15: ``make signoff THREADS=8`` from a clean checkout of 11f7d36 (build/ empty, ``env -i``)
     - ``SIGNOFF PASS dbf: 29 passed; not applicable: lock, frozen, antenna, levels, faults``; own checks pass
   * - Run 15r: ``signoff run signoff/dbf.toml --release`` on run 15's layout
     - ``SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults`` (release bars applied; lock compared)

signoff/pending is empty, and no check is waived. The layout of run 15 equals that of run 14 (flow of e60d1fd), whose figures runs/signoff.csv holds: its databases byte for byte through the clock tree, and the DEF, netlists, SPEF and GDS geometry of the final layout (runs/15_release.rst).

Results against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is run 15's (commit 11f7d36). Figures that rest on the SRAM's typical-only timing view or on its power estimate are marked as estimates.

==============================  ==============================  =====================================================================
Target                          Requirement                     Run 15
==============================  ==============================  =====================================================================
Throughput                      1 pixel per cycle (goal 0.999)  1.0000 on the 1,024 x 40 virus frame
Latency                         32 cycles                       19 to 21 cycles; the last two rows of a frame later (open, below)
Setup, clk at SS, 5% OCV        889 ps, 27 ps uncertainty       +18.6 ps
Hold, FF                        8 ps uncertainty                +5.7 ps in func and shift
Clock-pin slew, TT              60 ps                           40.4 ps
Data slew and capacitance       320 ps, 23.04 fF                293.4 ps, 15.4 fF
Port-register skew              5% of the period                18.4 ps of 44.45 (clk), 56.6 ps of 500 (ring_clk)
Static IR drop, virus power     2.4% per rail                   VDD 1.67%, VSS 1.68% (estimate)
Power, virus workload, TT       none                            74.3 mW (estimate)
Outline                         214.8 x 134.25 um, L            28,837 um2 (53.0% over the L at placement, run 09)
Routing                         M1 to M7 signals, no DRC        M2 to M7, 0 router markers, DRC and LVS pass
Placed instances                about 50,000                    48,282
Scan                            full scan, eight chains         844, 6 x 845 (clk), 761 (ring_clk); shift passes on the final netlist
BIST                            March C- on all eight SRAMs     test=bist and test=bist_fault pass on the final netlist
Function                        bench, coverage, mutants        100% lines and branches; mutants 96.7% and 90.0%; gatesim and rtl pass
==============================  ==============================  =====================================================================

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes every view to ``build/dbf/handoff/`` from the final layout: GDS, the LEF abstract (the L as an OVERLAP shape, no obstruction and no pin in the notch), Liberty of the func mode at SS, TT and FF and of the shift mode at SS and FF (each written in a session with one corner loaded, from the SDC without its driving cells), the final netlist with scan and BIST and one with supply pins, SPEF at the slow and fast RC corners, the SDC of each mode, the pin order and the clock arrival at each port register. ``make handoff-power`` adds the virus workload's activity and the IR report of the sign-off run. The text views are committed in ``views/`` and the sign-off's rebuilt check holds them equal to the ones just built. doc/integration.rst tells how to use them.

To build the release from a checkout: ``make signoff THREADS=8`` (about 70 minutes on 15 cores; the flow runs at 8 threads and repeats exactly at that count), then ``signoff run signoff/dbf.toml --release``.

What stays open
~~~~~~~~~~~~~~~

- Latency of the last two rows of a frame. These rows leave at fixed cycles counted from the frame's last pixel, up to 2W + 21 cycles after their last window pixel, against the 32 cycles of the requirements. All three last output rows complete during the frame's last input line and one pixel per cycle carries one of them. Every other pixel leaves 19 to 21 cycles after its last window pixel.
- Three mutants survive the sign-off draw (47 of 53 caught, 3 proved equivalent): a BIST result clock gate on the inverted clock, an extra SRAM access after the last March element, and the line buffer's prefetch pop condition inverted. Directed runs did not expose them (doc/verification.rst, Mutants).
- Two reset-against-BIST cases that the RTL decides otherwise than the specification: a ring reset released less than about two ring cycles before the BIST acknowledge loses the result, and a clk reset within about two ring cycles after the acknowledge starts a second run. No run exercises them (doc/verification.rst, Known weaknesses; doc/interface.rst, Concurrent requests).
- The SRAMs have a typical-only timing view, derated by 10% at every corner, and no power of their own (2.5 mW counted for each). Timing through the SRAMs, the power and the IR drop are estimates.
- The sign-off rtl item rests on random runs for 22 points of the divider, which its proof leaves open; ``make module-equiv`` proves the synthesized divider and adder tree equal to their RTL modules.
- Hold slack at FF is +5.7 ps, on an SRAM write data input. Flat timing of a chip around such a block can read hold a few ps worse than the block alone; the chip should time the block flat with its SPEF before tape-out.
- ring_clk registers spread over 81 ps at SS (run 15's clock report). The ring runs at 10 ns and its hold is met; the port-register skew on ring_clk is 57 ps of the 500 ps limit.
- SPEF at the slow and fast RC corners are one extraction, because the kit's rules carry one RC model.
- The handoff harness compares the func views at SS (setup) and FF (hold) with the flat run. The TT and shift views are written the same way and are not compared.
- The copies of the SDC in the hand-off are the constraints as signed off and source the sign-off environment's clock arrival procedure; the chip should time the block from its Liberty views.
- No 'tool:' row is open.
