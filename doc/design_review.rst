Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second time later from the same two documents. Each finding below has a failing case worked through the plan. The table gives the fix now in the specification and the test or run that covers it. A run named here is a testbench run (``+test=NAME``) or a flow run recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - 1,024 x 40 frame, one pixel a cycle. All three of the last output rows complete during the last input line, so the bottom two rows cannot leave within 32 cycles of their last window pixel.
     - high
     - Latency counts from the window shift that completes each window and is one number, L = 19. Line ends leave at L+1 and L+2. Drain rows shift every cycle and leave at fixed offsets from the frame's last pixel (T+21+c and T+21+W+c). The integration notes state the departure.
     - every output cycle checked in all runs; idle and back-to-back cases in ``backtoback``
   * - DR2
     - Back-to-back 1,024-wide frames with set B committed during frame A. The range table loads about 2,050 cycles after frame start, but the acknowledge had already released the shadow, so a host write changes the set under the load. A ring reset does the same.
     - high
     - The filter domain holds its acknowledge until the last stage has loaded. BUSY is PENDING or the synchronized acknowledge, and every shadow write and COMMIT is refused while BUSY. Shadow data has no reset, and the ring's acknowledge synchronizer resets to 1.
     - ``commit`` (next set written in the first ring cycle after BUSY clears); ``resets`` (ring reset and clk reset inside the load span)
   * - DR3
     - Frame A 1,024 wide, width 640 committed late. The drain decision used the old width and the load the new one, so frame B's row 1 overwrote A's row 37 before the drain read it.
     - medium
     - No decision is made from a width ahead of time. The next-frame guard compares positions against the drain (pixel (1, c) no earlier than T+W+c, pixel (2, 0) no earlier than T+2W+1), and the take decides every load in one cycle.
     - ``commit`` (request arriving in each cycle from two before to two after the boundary)
   * - DR4
     - Software writes START and reads DONE at once, and reads the old result. A clk reset during a run loses a pulsed START, so software polls forever.
     - high
     - START is a level request with a four-phase handshake. BUSY while the request or the acknowledge is high, DONE reads 0 meanwhile. The result is captured in the ring domain on the synchronized acknowledge, and a clk reset drops the acknowledge, so the held request runs BIST again.
     - ``bist``; ``bist_fault``
   * - DR5
     - A dim boundary pixel with every weight 0 gives M = S = 0, and with MASS_FLOOR = 0 the plan output round(0/0) as valid.
     - medium
     - M = 0 is invalid whatever MASS_FLOOR holds. Invalid outputs are depth 0, confidence 0.
     - ``random``; model vectors frame 2 in ``vectors``
   * - DR6
     - Back-to-back frames of alternating width lost two lines of cycles a frame to fill drains (0.952 pixel per cycle), and a late first pixel lost a line.
     - medium
     - Drain lines shift every cycle. The next frame's first rows are written behind the drain, with s_axis_tready high. Only a narrower frame waits, 2(W - W') cycles, which misses one pixel per cycle across such a change (listed open in the README).
     - ``backtoback`` (pixels per cycle for equal, wider, narrower and late cases); ``workload``; port bench ``width_mix`` (0.99762 on alternating 320 x 240 and 160 x 120 frames, run 22a)
   * - DR7
     - One feed point a bump read 2.7% drop at 1.6 W/mm2, over the 2.4% limit. Eight SRAMs in two rows make about 3 W/mm2 with one bump per 5,000 um2 a rail.
     - high
     - Each bump feeds the M9 straps under a 16 um landing. The SRAM pairs are spread so that no 50 um bump cell carries more than about two. The grid over the SRAMs is sized for 4 W/mm2, and static drop is first run at floorplan.
     - IR at floorplan (runs/); the sign-off ir check at 2.4% (run 08 failed at 2.45% on VDD at the east end of the south strip, 85 um from a VDD bump; run 09 passes at 1.90% with wider M6 straps)
   * - DR8
     - Twenty-one slices each read the 128-bit amplitude table, about 45 mm of wire and 2,688 sink pins in the densest region, for a function of the pixel alone.
     - medium
     - The amplitude weight is looked up once per pixel ahead of the line buffer and stored in place of the amplitude. AMP_TABLE applies at the frame's first pixel.
     - ``commit`` (table change at frame start); the first placement's congestion map in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - A set committed after reset, before the first frame, or in an idle gap between bursts, was sampled only at the next frame's end, so the next frame ran with the old set and a host waiting for PENDING to fall waited forever.
     - high
     - The request is sampled in every cycle between frames, up to the cycle that forwards the next frame's first pixel. With the pipeline empty every stage loads at once.
     - ``commit`` (set before the first frame and in an idle gap)
   * - SR2
     - A one-cycle bubble after the next line's column 0 put a masked fill column between columns 0 and 1 of the new line.
     - high
     - A fill that follows the new line's column 0 keeps that column newest and inserts the masked column behind it.
     - ``random`` and ``backtoback`` (bubbles at line starts, every output cycle and value checked)
   * - SR3
     - COMMIT written while the acknowledge was still high raised the request again, and the handshake locked.
     - high
     - COMMIT is refused while BUSY, like shadow writes.
     - ``commit`` (COMMIT while BUSY refused)
   * - SR4
     - AMP_SHIFT loaded with the range table, two lines after the amplitude table it indexes, so rows 0 and 1 used the old shift with the new table.
     - medium
     - AMP_SHIFT loads with AMP_TABLE on the take. RANGE_SHIFT loads with RANGE_TABLE.
     - ``commit`` (AMP_SHIFT changing with the table)
   * - SR5
     - With synchronous resets behind the ports, s_axis_tready stayed high through the first edge of reset, and a transfer there landed in logic already in reset.
     - high
     - The port flops reset from the synchronizer output and all other logic one edge later, so a transfer on the first edge of reset still reaches live logic and is then cleared with it.
     - ``resets`` (port levels from the first edge of reset, transfers around reset)

Review of the functional ECO eco1
---------------------------------

The work order of release 1.1 was reviewed against the requirements, the released RTL and the sign-off documentation before it went out, and each finding was fixed in the order.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER1
     - The bench already has twelve runs, the most that the design check allows, and extra benches do not count at a release, so a thirteenth run for the reset cases fails the design check.
     - high
     - The reset steps join the existing resets, bist and bist_fault runs, and all runs together stay under 40 seconds (8.6 s).
     - design and bench checks of dbf and dbf_eco1 (run 16)
   * - ER2
     - The ring reset loses the result when released up to about two ring cycles before the acknowledge rises. A window that starts one cycle before leaves releases between one and two cycles untested, and a minimal patch can leave them broken.
     - high
     - The steps run from three ring cycles before the acknowledge to three after, at two phases of ring_clk against clk.
     - ``resets``, ``bist`` and ``bist_fault`` steps, failing on the 1.0 RTL and passing on the patched copy (run 16)
   * - ER3
     - The patched synthesis maps new flops to plain flops. Nothing swaps or stitches them, the scan check read the 1.0 placed database, and equivalence and gate simulation hold scan_en at 0.
     - high
     - Every added flop becomes a scan flop in a chain of its own clock, never next to a synchronizer's first stage. The own checks read the ECO'd database, judge utilization without fill, and fail on a flop outside the chains that the scan plan does not list.
     - ``make own-checks`` on the ECO'd layout (check-floorplan, check-floorplan-fails, scan-shift), run 16
   * - ER4
     - dbf.toml's rebuilt check compares views/ with the 1.0 layout's views. Once views/ holds the ECO'd views, the 1.0 configuration fails on any moved arc or clock arrival.
     - medium
     - The ECO'd views replace views/. The 1.0 views, rebuilt with the hand-off corrections, move to views/1.0/, which dbf.toml names.
     - rebuilt checks of both configurations in one clean-checkout make signoff (run 17)
   * - ER5
     - runs/signoff.csv holds only dbf's rows, so the clean-checkout run fails dbf_eco1's record check, and recording in the release run makes it not applicable.
     - medium
     - dbf_eco1 is recorded once on the ECO'd layout and the file committed before the clean-checkout and release runs, which then compare and write nothing.
     - record check in the clean-checkout run (run 17) and the release run (run 17r)

Review of the 1.2 GHz speed grade
---------------------------------

The work order of release 2.0 was reviewed against the requirements, the 1.x sign-off timing and the flow's history before it went out, and each finding was fixed in the order.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Stopping RTL changes at a placed slack within about 3% of 833 ps means about -25 ps placed. The flow lost 14 to 29 ps from placement to sign-off in 1.x (run 11: +35.1 ps placed, +16.4 after the tree, +18.6 at sign-off), so sign-off would land near -40 ps with the RTL already frozen.
     - high
     - RTL changes go on until placed timing at SS is at least +20 ps, and at least 0 after the tree, before the RTL is frozen again.
     - placed and post-tree timing at 833 ps recorded before the freeze (runs 18a to 18t), and on the final RTL (run 20: +21.3 ps placed, +17.4 ps after the tree); sign-off setup +15.2 ps (run 21)
   * - R2-2
     - Register-to-register slack at 833 ps is the slack at 889 ps less 56 ps, so 45 to 150 endpoints miss, and the divider group passes. Replicating u_ctrl/u_sync_commit/sync_out would make its first stage feed two flops, which the crossings check rejects and which can resolve a changing request in two cycles. Registering the take moves a commit by a frame, which the ports show.
     - high
     - RTL changes for the head select and range shift groups, and for any group that a placed report shows short. No synchronizer stage is replicated or moved, and no take changes its cycle.
     - crossings check and the locked bench at 833 ps (runs 18 and 21)
   * - R2-3
     - Percentage port budgets follow each port's own clock. scan_in[7] and scan_out[7] are timed against ring_clk in func mode, so their budgets become 4,050 and 4,950 ps, which the 360 and 440 ps of the 1.x SDC fail. max_delay_ns = 0.833 also caps the 889 ps set_max_delay lines of shift mode.
     - medium
     - The SDCs set the ring-clocked scan ports at 4,050 and 4,950 ps in func mode and every set_max_delay at 833 ps.
     - sign-off sdc check in func and shift (runs 18 and 21), and the early check in CI
   * - R2-4
     - The data slew limit is 0.9 of a quarter of the period: 187 ps at 833 ps, so a net at 195 ps passes a 200 ps check and breaks the rule. With the limit outside the SDC the flow repairs only to the Liberty's 320 ps, which left 73 nets above 200 ps in 1.0.
     - medium
     - 187 ps by set_max_transition in both SDCs. The flow repairs to it and sign-off judges it, with no own every-net check.
     - sign-off electrical check at SS, TT and FF in both modes (runs 18 and 21: no pin over 187 ps)
   * - R2-5
     - The L core is 22,873 um2, 229 um2 a point of utilization, and 1.0 placed at 53.2% against the 52% to 54% band. Spares at 1% of cells, the RTL copies and heavier repair at 833 ps would put placed utilization at 54.0% to 54.3%.
     - medium
     - Spares at about 0.5% of cells, and an area budget that counts them, checked at the first placement. A grade that cannot fit is listed with its figure and cause.
     - own floorplan check on the placed and routed databases (runs 18a to 18, and 21: 53.2% placed, 55.5% routed with the spares)
