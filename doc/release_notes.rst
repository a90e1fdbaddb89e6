Release notes
=============

Release 2.1
-----------

Release 2.1 of Dragonet-DBF repairs three RTL defects of release 2.0 and is laid out again by the same flow, with the outline, pins and pin order of 2.0 and 1.1 (configuration dbf_1200, clk at 833 ps). It is built from commit e2177b0 and released at commit aca6899. Software sees the change only in the three cases below.

RTL defects repaired
~~~~~~~~~~~~~~~~~~~~

- Both resets at their minimum applied a COMMIT made before them. The ring domain's request flops cleared on the first ring_clk edge in reset, up to 10 ns after ring_rst_n fell, and a four-cycle clk reset ended before that, so the filter domain took the old PENDING. After recovery from a stopped stream the first frame was filtered with the committed set instead of the defaults, and at power-up with clk starting first about a third of random start states took the shadow registers' power-up content. Every level that crosses between the domains (PENDING, START and BIST_DONE one way, both acknowledges and the stream error bits the other) is now ANDed with its own domain's synchronized reset, which falls at once with the reset pin.
- A stream error in a frame's last line did not reach STATUS when a COMMIT waited for the frame's end, because the take cleared the bit one clk cycle after it was set. The take now clears bits 8 to 11 32 clk cycles later, and a bit set again from the take's cycle on stays.
- A shadow write sampled on the first edge of a ring reset was applied, although its packet was lost. The shadow words' write strobe now has a reset term.

The port bench (tests/ports) shows each defect on release 2.0's RTL and passes on 2.1's (doc/verification.rst, Port bench). The documents also state more exactly the retake cycle after a clk reset (R+4), STATUS in the first answers after a ring reset, the packets that a ring reset loses, the depth of invalid outputs, the guard's hold on padding, and BUSY after a take in a gap (about six ring cycles).

Throughput across a narrower frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes fewer than one pixel per cycle across a change to a narrower frame, as it did in every release: s_axis_tready is low for 2(W - W') cycles while the wider frame's last two rows drain (0.99762 pixel per cycle on alternating 320 x 240 and 160 x 120 frames). It is listed as a miss of the throughput clause.

Verdicts
~~~~~~~~

- Run 22a, the port bench: on release 2.0's RTL both_resets (27 of 216 points), last_line_error, ring_reset_write and 3 of 8 power-ups with clk first fail; on 2.1's RTL all 44 runs pass.
- Run 22, ``signoff run signoff/dbf_1200.toml --record`` on the layout of e2177b0: every check passed but lock and crossings, both on configuration (the locked dbf_1125 limits not yet copied, the reset gates not yet listed as crossings), mended without touching the layout.
- Run 22c, ``make signoff`` from a clean checkout: ``SIGNOFF PASS dbf_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults``, every view rebuilt equal, every figure equal to run 22's, the own checks passing.
- Run 22r, ``signoff run signoff/dbf_1200.toml --release`` at cced99c on run 22c's layout: ``SIGNOFF PASS dbf_1200: 30 passed; not applicable: frozen, antenna, levels, faults``, with the lock compared and nothing pending.
- Run 22f, the same release run at aca6899, after the sign-off bench gained a step for each defect: ``SIGNOFF PASS dbf_1200: 30 passed``, release true.
- Run 22s, the dry metal-only ECO on the layout: frozen (base layers kept) and equiv pass, 0 router markers in the first attempt.

Figures (run 22): setup +34.3 ps at SS with no ECO change, hold +7.1 ps at FF, data slew at most 185.7 ps (limit 187), clock-pin slew 41.7 ps at TT, port skew 23.4 ps of 41.65 (clk), SLVT 24.4% of 48,824 cells, 240 spare cells, utilization 54.7% routed, 77.6 mW at the virus workload and IR drop 1.72% VDD and 1.76% VSS (both conservative estimates). The views in views/ come from this layout; the LEF and the pin order equal release 2.0's and 1.1's.

What stays open
~~~~~~~~~~~~~~~

- Throughput across a narrower frame, as above.
- The latency of the last two rows of a frame, the three mutant survivors of 1.x and the SRAM estimates stand as in release 2.0.
- The 1.125 GHz part takes the 1.x SDC on this layout and is not signed off as a run of its own.

Release 2.0
-----------

Release 2.0 of Dragonet-DBF is a new layout of the 1.1 function for the 1.2 GHz speed grade (clk at 833 ps, configuration dbf_1200), built by the flow of commit f2080c9 and signed off, released at commit 9c10598. It has the outline, the pins and the pin order of 1.1, so one layout serves both the 1.125 GHz part, with the 1.x SDC, and the faster bin. The ports see exactly what they see on 1.1, cycle for cycle, which the locked bench of 1.1 holds at 833 ps.

Timing at 833 ps
~~~~~~~~~~~~~~~~

At 833 ps the 1.x layout's register-to-register slack is its slack at 889 ps less 56 ps, so the head select of the input FIFO (-37.4 ps) and the range shift (-28.0 ps) missed. Four RTL changes, each with its report line in the specification (RTL freeze), keep every port cycle:

- the input FIFO holds a head and a tail register, so the head decision reads flops;
- each tap has its own copy of the range shift, loaded in the cycle that loads the table;
- both amplitude tables are looked up at once, and the take from the commit synchronizer picks the result, so the commit is taken in the same cycle as before;
- the line buffer's prefetch entries select their data by the write match, and the late pop only closes the clock gate.

Placed setup at SS reached +47.4 ps and +30.2 ps after the tree before the RTL was frozen again (runs 18a to 18t). On the final RTL (commit 2f84d50, without two dead registers that failed sign-off's rtl check on run 18) it was +21.3 ps placed and +17.4 ps after the tree (run 20). The flow repairs setup at placement to a 20 ps margin, and again at global route after the hold and shift repairs. Each constant pin has a tie cell of its own, because one tie cell on the 64 constant SRAM write-data pins broke the data slew.

Constraints
~~~~~~~~~~~

- clk at 833 ps; outside budgets at 40.5% (inputs, s_axis_tready) and 49.5% (other outputs) of each port's own clock: 337.365 and 412.335 ps on clk, 4,050 and 4,950 ps on scan_in[7] and scan_out[7] in func mode.
- set_max_delay of 833 ps on the resets and the crossings in both modes.
- Data slew of 187 ps on every net by set_max_transition, repaired by the flow and judged by sign-off at every corner and mode. The 1.x layouts left 73 nets above 200 ps at SS and 44 at FF; release 2.0 has none above 187 ps.

Spare cells
~~~~~~~~~~~

The base carries 240 spare cells for metal-only ECOs in 15 groups of 16: three INVx1, two each of BUFx2 and AND2x2, one each of NAND2x1, NOR2x1, AO21x1, OA21x2, AOI21x1, AND3x1, OR2x2 and OA211x2, and one SDFHx1 scan flop, the kinds that eco1 needed. Each group's inputs are tied low by its own TIELO and its outputs are open. Six groups sit at the control, ring and input-stage logic and nine evenly over the cells (doc/spec.rst, Spare cells). They take 24.5 um2 with their ties. A dry metal-only ECO (``make spare-eco``, runs 18s and 21s) connects one spare buffer into a ring net, routes only the changed nets and passes sign-off's frozen check with the base layers kept, and its equivalence check. On the release layout the router stopped once with DRT-1231 on a pin of an untouched net, and the stage routes such a net again in a second attempt.

Closure on the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed extraction of the final RTL read -21.4 ps at SS. An ECO round that changes a cell's footprint or a net's pins routes every wire of the block again, and that moved setup by 7 to 32 ps from the slack that the repair ended on (runs 20a and 20b); routing only the touched nets stopped on DRT-1231 (run 20c). The rounds now repair setup first by swapping cells for their twins of another threshold voltage, whose outline and pins are the same, and keep every wire: 19 swaps took setup at SS to +15.2 ps, with hold at FF +6.1 ps and nothing routed again (run 21). Footprint changes and a reroute stay as the fallback where swaps leave a miss.

Verdicts
~~~~~~~~

- Run 21, ``signoff run signoff/dbf_1200.toml --record`` on the layout of f2080c9: ``SIGNOFF PASS dbf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record``.
- Run 21c, ``make signoff`` from a clean checkout: ``SIGNOFF PASS dbf_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults``, every view rebuilt equal, the own checks passing.
- Run 21r, ``signoff run signoff/dbf_1200.toml --release`` on run 21c's layout: ``SIGNOFF PASS dbf_1200: 30 passed; not applicable: frozen, antenna, levels, faults``, with the lock compared and nothing pending.
- Run 21s, the dry metal-only ECO on the release layout: frozen (base layers kept) and equiv pass, 0 router markers, 23 nets rerouted; the router's DRT-1231 on an untouched pin needed a second attempt with that net routed again.
- Releases 1.0 and 1.1 rebuilt from their release commits pass as they did (run 19).

Figures (run 21): setup +15.2 ps at SS, hold +6.1 ps at FF, data slew at most 178.9 ps (limit 187), clock-pin slew 45.1 ps at TT, port skew 32.3 ps of 41.65 (clk), SLVT 23.5% of 49,959 cells, 240 spare cells, utilization 55.5% routed, 81.5 mW at the virus workload and IR drop 1.83% VDD and 1.79% VSS (both conservative estimates). The views in views/ come from this layout; the LEF and the pin order equal release 1.1's.

What stays open
~~~~~~~~~~~~~~~

- The latency of the last two rows of a frame, the three mutant survivors of 1.x and the SRAM estimates stand as in release 1.1.
- Power and IR drop are conservative estimates: each SRAM counts its Liberty power and the requirement's 2.5 mW.
- The 1.125 GHz part takes the 1.x SDC on this layout and is not signed off as a run of its own (doc/spec.rst).

Release 1.1
-----------

Release 1.1 of Dragonet-DBF is the layout of release 1.0 with the functional ECO eco1 on it (eco/, commit 2f4e57f), and hand-off views corrected where a read of release 1.0 found them wanting. The 1.0 RTL, bench and flow stay as they are, and make still rebuilds the 1.0 layout, whose views are in views/1.0/.

The functional ECO
~~~~~~~~~~~~~~~~~~

Release 1.0 decided two reset-against-BIST cases otherwise than the specification. A ring reset released up to about two ring cycles before the BIST acknowledge rose, or held over it, lost the result, and a clk reset shortly after the acknowledge rose started a second run that nobody asked for. New steps in the resets, bist and bist_fault runs move both resets across the acknowledge in steps of a quarter ring cycle or less, at two phases of ring_clk against clk, and fail on the 1.0 RTL in 12 of 50 clk steps and 42 of 54 ring steps (runs/16_eco1.rst).

eco1 changes three RTL files. The filter domain holds its BIST acknowledge until BIST_DONE comes back through a new two-flop synchronizer, the ring's acknowledge synchronizer and edge register reset to 0, and the filter domain's START synchronizer stays in reset for 32 cycles after a clk reset. Software sees no change in normal operation. After a ring reset during a run, BIST_DONE and BIST_RESULT now show the run's result, and after a clk reset around the acknowledge exactly one result is captured.

The ECO stage copies the patched synthesis's logic into the routed 1.0 database, places the new cells in fill space with every 1.0 cell locked, makes both new flops scan flops in chain 2 next to the flop whose clock they share, and routes only the nets whose pins changed, with every other wire held as it was.

========================  ========================================================
ECO size                  eco1
========================  ========================================================
cells added               53 (51 gates, 2 SDFHx1 scan flops)
cells removed             31 (the old next-state logic of 12 registers)
cells resized, moved      0, 0
nets routed               82 (53 new, 29 with changed pins)
nets with 1.0 wires       48,704 of 48,704 whose pins did not change
layers changed            base layers, M1 to M6, V1 to V5
========================  ========================================================

Hand-off corrections
~~~~~~~~~~~~~~~~~~~~

- The SDC views are plain SDC, one file per mode and corner, with the budgets resolved to numbers. The 1.0 views sourced a procedure of the sign-off environment that a chip's STA does not have. They give the sign-off SDC's port slacks within 0.01 ps.
- The LEF keeps the wide-metal spacing (72 nm on M4 and M5) free round each signal pin. With the one-pitch gap of 1.0, a chip's detailed router found no access point to any pin.
- The shift-mode Liberty views are timed with the clock gates' falling arc mended as sign-off reads it. In the 1.0 views the registers behind a gate had no clock in shift mode.
- make defaults to 8 threads, the count at which every recorded run and both releases were built.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Verdict
   * - Run 17: ``make -j2 signoff`` from a clean checkout of 2f4e57f, brought forward to 7e95c02 before sign-off (runs/17_release_1_1.rst)
     - ``SIGNOFF PASS dbf: 29 passed; not applicable: lock, frozen, antenna, levels, faults`` and ``SIGNOFF PASS dbf_eco1: 30 passed; not applicable: lock, antenna, levels, faults``; own checks pass on both layouts; every committed view rebuilt equal
   * - Run 17r: ``signoff run signoff/dbf_eco1.toml --release`` on run 17's ECO'd layout
     - ``SIGNOFF PASS dbf_eco1: 31 passed; not applicable: antenna, levels, faults``, release bars applied, lock compared

Results
~~~~~~~

The targets table of the README gives release 1.1 beside release 1.0. The port arcs of the func Liberty move by at most 0.89 ps at SS and 0.34 ps at FF from 1.0's (the ECO allows 2 ps), and the clock arrival at the port registers by at most 0.13 ps.

What stays open
~~~~~~~~~~~~~~~

- The latency of the last two rows of a frame, the three mutant survivors, the SRAM estimates and the random-run points of the rtl item stand as in release 1.0.
- 73 nets at SS and 44 at FF of the 1.0 layout exceed the data slew of 200 ps that the specification now sets. The ECO's own nets meet it.
- The ECO's route holds the corner spacing of new wires to held ones with 14 small routing blockages, placed where sign-off's routing check found it broken on earlier routes. A later ECO on this layout must check its own corners the same way.
- Hold at FF is +5.6 ps, on the same SRAM write-data input as in 1.0; the chip should time the block flat with its SPEF before tape-out.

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
