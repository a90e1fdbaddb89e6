Integration notes
=================

Dragonet-DBF goes into the headset SoC as one hard block. It is an L-shaped macro in ASAP7 with its own power grid up to M9, fed from the bump array above it. The chip connects it through the pixel stream from the time-of-flight engine, the valid-only stream to the registration block, the register ring, two resets and the scan ports. Ports, packets and registers are in the Dragonet-DBF interface note, and behaviour in the Dragonet-DBF specification.

Every figure that comes from layout or simulation is collected in the table under Figures at the end. All of them come from run 22, the layout of release 2.1 and its sign-off, whose record is Run 22: release 2.1. Rules and sizes that the specification derives are quoted without a run.

Hand-off views
--------------

``make handoff`` builds the views of release 2.1 from its layout and its sign-off run and writes them to ``build/dbf_1200/handoff/``. The small text views are committed under ``views/``, and the sign-off ``rebuilt`` check compares each committed view with the one just built and allows Liberty figures to differ by 1% or 0.5 ps. Only the views that the ``[[rebuilt]]`` entries of the sign-off configuration name are held equal, so a committed view that is missing there can go stale. The views of releases 1.0 and 1.1 stay at their release commits, c7ee233 (``views/``, release 1.0) and c873aba (``views/`` for 1.1 and ``views/1.0/`` for the 1.0 layout with the corrections of 1.1), and ``make release-1.0`` and ``make release-1.1`` rebuild them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - Layout
     - GDS of the final layout. The eight SRAMs are the cell ``fakeram_256x64`` without shapes (as in every run), and the chip merges the memory layout when it streams out.
   * - Abstract
     - LEF macro of the bounding box. The L is drawn as an OVERLAP shape, so the chip can place into the notch, and no obstruction lies in the notch. Signal pins and the M9 supply pins are as in the layout. M1 to M7 are obstructed over the L except for a gap round each signal pin as wide as the layer's spacing to wide metal (72 nm on M4 and M5), so that the chip's router can reach the pin from outside the block. With the one-pitch gap of release 1.0 (48 nm) the detailed router found no access point (``make handoff-pin-access``).
   * - Timing
     - Liberty of the func mode at SS, TT and FF and of the shift mode at SS and FF. From release 1.1 the views are timed with the clock gates' falling arc read without its ``when`` condition, as sign-off reads it. With the kit's files as they stand, no rising edge passes a clock gate held open in shift mode, and the 1.0 shift views had lost every register behind a gate. The func views are the same either way.
   * - Netlists
     - The final netlist with scan chains and BIST, which the gate-level runs use, and the same netlist with supply pins.
   * - Parasitics
     - SPEF at the slow and the fast RC corner.
   * - Constraints
     - Plain SDC of each mode at each corner of the Liberty views (``dbf_func_SS.sdc`` and so on), with the budgets resolved to numbers from the layout's clock arrival at that corner. They need only the netlist, the SPEF and the kit's Liberty, and give the same port slacks as the sign-off SDC within 0.01 ps (``make handoff-sdc-check``). Shift mode needs the mended clock gate arcs described under Timing.
   * - Pin order
     - A text list of the pins along each edge, in the order that ``flow/pin_order.tcl`` sets.
   * - Power
     - The switching activity of the virus workload (bench ``test=workload``) with the static IR drop report of each rail.

Paths through the SRAMs rest on the memory's typical Liberty view, derated by 10% at every corner, so the SS and FF views are estimates for those paths. Every power and IR figure below is a conservative estimate. The memory's Liberty view carries 1.345 pJ on each clock edge and 128.9 uW of leakage, which the sign-off power check counts (3.36 mW an SRAM at 1.2 GHz), and the requirement's 2.5 mW an SRAM comes on top, so each SRAM counts 5.86 mW. The notes of releases 1.0 and 1.1 said that the SRAM view has no power of its own; it has, and their figures counted both parts too (5.66 mW an SRAM at 1.125 GHz, 45.3 of 74.3 mW).

Outline and pins
----------------

The block is the L of the specification (Outline and utilization): a 214.8 x 134.25 um bounding box with the north-east corner above x = 128.844 um and y = 73.71 um left out for the sensor-interface receiver. Coordinates here are for the block as drawn, from the south-west corner of the box. Nothing of the block lies in the notch on any layer.

==========================  =====  ======================================================================
Edge                        Layer  Pins, in order
==========================  =====  ======================================================================
west                        M4     clk, rst_n, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tready,
                                   s_axis_tdata[0] to [31]
south, first group          M5     m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata[0] to [15]
south, second group         M5     scan_en, test_mode, scan_in[0] to [7], scan_out[0] to [7]
north, west of the notch    M5     ring_clk, ring_rst_n, ring_in_valid, ring_in_data[0] to [31],
                                   ring_out_valid, ring_out_data[0] to [31]
==========================  =====  ======================================================================

West pins run south to north and the others west to east. There are no pins on the two notch edges or on the east end of the south strip. The spans of each group are in the Figures table.

Power
-----

Supply comes only from bumps. The block expects the chip's VDD and VSS bumps on a 50 um grid whose first bump sits at (25, 25) um from the box's south-west corner, with VDD where the column and row indices have an even sum. The chip must place the block so that its bump grid falls on these positions with this polarity. Ten bumps land on the block, five per rail. The two grid positions over the notch, (175, 75) and (175, 125), are not the block's.

=====  ======================================================
Rail   Bump centres (um)
=====  ======================================================
VDD    (25, 25), (125, 25), (75, 75), (25, 125), (125, 125)
VSS    (75, 25), (175, 25), (25, 75), (125, 75), (75, 125)
=====  ======================================================

Each bump lands on a 16 x 16 um area of M9. The block's M9 straps run north to south with VDD and VSS alternating, and the supply pins are the pieces of strap under each landing. M8 carries wide horizontal straps under M9, and the grid goes down through M7, M6 and M5 to the M1 and M2 followpins. Each SRAM joins its M4 supply pins to M5 straps. Strap sizes are in the Figures table.

Sign-off computes static drop with ideal sources every 4 um along the M9 straps under each landing, as listed in the ``[power]`` sources of the sign-off configuration, so the drop of the bumps, the package and anything else the chip adds before the landings comes on top of the block's figures. The requirement is 3% at 1.25 times the virus power. Drop is linear in current, so the block's figures scale by 1.25 to that point, and what remains of the 3% is the chip's share if the requirement covers the whole path. Both are in the Figures table, and both are estimates for the reason given under Hand-off views.

Clocks and resets
-----------------

``clk`` runs at 833 ps (1.2 GHz) on the speed grade of releases 2.0 and 2.1, and at 889 ps (1.125 GHz) on the part that takes the 1.x SDC on the same layout. ``ring_clk`` runs at 10 ns (100 MHz). The two clocks have no phase relation. Each root is a pin (clk on the west edge, ring_clk on the north edge) and feeds the block's own tree, so the chip delivers each clock to its pin only. The views carry 27 ps of setup and 8 ps of hold uncertainty on both clocks. The insertion delay from each pin to the registers is in the Figures table.

Both resets are asynchronous and active low. Each domain has its own synchronizer in ``dbf_reset_sync``, so the chip needs none.

- Each reset must stay low for at least four cycles of its own clock, with that clock running. Either reset may be applied alone.
- rst_n closes s_axis_tready and m_axis_tvalid from the first clk edge that sees it low. A frame in flight is cut off, so the registration block can receive a partial frame before the reset.
- After the first clk edge R that samples rst_n high, s_axis_tready rises at edge R+2 and the first transfer is taken at edge R+3.
- After the first ring_clk edge R that samples ring_rst_n high, the node answers packets from edge R+2. Packets sampled at edges R and R+1 are lost. In the answers at edges R+2 and R+3, STATUS shows BUSY and BIST_BUSY, and bits 8 to 11 read 0.
- The reset wires are timed by a maximum delay of one clk period (833 ps) from the pin, with no removal check.
- In scan shift, test_mode holds both synchronized resets inactive.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, as the views state. The outside figure is the time the chip may spend before an input reaches the pin or after an output leaves it, within one cycle of the port's clock. Every minimum is 0 ps.

===========================================  ==========  ==========  ======================================
Ports                                        Clock       Outside     Note
===========================================  ==========  ==========  ======================================
s_axis_tvalid, s_axis_tuser, s_axis_tlast,   clk         337.365 ps  adjacent time-of-flight engine
s_axis_tdata
s_axis_tready                                clk         337.365 ps  same engine
m_axis_*                                     clk         412.335 ps  farther registration block
ring_in_*, ring_out_*                        ring_clk    5,000 ps
scan_en, test_mode, scan_in[0] to [6]        clk         337.365 ps  func mode
scan_out[0] to [6]                           clk         412.335 ps  func mode
scan_in[7]                                   ring_clk    4,050 ps    func mode
scan_out[7]                                  ring_clk    4,950 ps    func mode
every port, shift mode                       clk or      5,000 ps    both clocks at 10 ns
                                             ring_clk
===========================================  ==========  ==========  ======================================

The clk budgets are 40.5% (inputs and s_axis_tready) and 49.5% (other outputs) of the period of the clock that the port is timed against, the shares that 360 and 440 ps were of 889 ps. The 1.125 GHz part keeps the 1.x budgets of 360 and 440 ps on clk and on the two ring-clocked scan ports, which the 833 ps sign-off covers, since each of them leaves the block at least as much time.

Every input is timed with a BUFx2_ASAP7_75t_R driver and every output with a 10 fF load. The slack left inside the block at each budget is in the Figures table.

Streams and latency
-------------------

- s_axis_tready comes from a register and may fall for one cycle after any stop. A source that keeps s_axis_tvalid high sees one pixel taken per cycle within a frame and across frames of the same or greater width.
- A narrower next frame waits 2(W - W') cycles in all while the previous frame drains, with s_axis_tready low, so the block takes fewer than one pixel per cycle there. On frames of 320 x 240 and 160 x 120 alternating A B A B A, with the source valid in every cycle, 268,800 pixels take 269,440 cycles (0.99762 pixel per cycle, port bench width_mix). This is the block's departure from the throughput clause.
- START stops the stream after the current frame for the BIST run (see Memory BIST below).
- m_axis has no ready. The registration block must take every valid cycle.

The registration block counts cycles, so the cycle of every output pixel is fixed. With A the cycle that accepts the last pixel of a window and no backlog at the input, the rows below H-2 leave L = 19 cycles after A, and the last two columns of a line one and two cycles later. The requirement allows 32, which leaves 13 cycles for later timing fixes.

The bottom two rows of a frame are the block's one departure from the 32-cycle clause. All three of the last output rows complete during the frame's last input line, and one pixel per cycle can carry only one of them. These rows leave at fixed cycles counted from T, the cycle that forwards the frame's last pixel (the cycle after its acceptance when the input has no backlog):

====================  ====================  =================================================
Output pixel (r, c)   Valid in cycle        Cycles after A, with no bubbles in the last line
====================  ====================  =================================================
r <= H-3, c <= W-3    A + 19                19
r <= H-3, c = W-2     A + 20                20
r <= H-3, c = W-1     A + 21                21
r = H-2               T + 21 + c            W + 19, and W + 20, W + 21 for the last two columns
r = H-1               T + 21 + W + c        2W + 19, and 2W + 20, 2W + 21 for the last two columns
====================  ====================  =================================================

Bubbles in the frame's last line move T, and with it both bottom rows, later by the same number of cycles. The last pixel of a frame, (H-1, W-1), leaves at T + 2W + 20, which is 2,069 cycles (1.84 us) after the acceptance of the last input pixel at W = 1,024 and 1,301 cycles (1.16 us) at the default width of 640. The specification derives these cycles (Pipeline and latency, Output cycles), and the testbench checks the cycle of every output pixel in every run.

Memory BIST
-----------

The chip runs BIST through the ring. A run tests all eight SRAMs at once with March C- over all 64 bits of every word, and any mismatch sets the fail bit of its bank for the rest of the run. At the end the filter domain loads the eight fail bits into a result register and raises its acknowledge, and the ring captures the result into BIST_RESULT when it sees the acknowledge rise. Bank k holds line slot k/2 (rounded down), columns 0 to 511 for even k and 512 to 1023 for odd k, and is the instance ``u_linebuf/g_bank[k].u_sram/u_ram`` of the netlist.

1. Read STATUS (packet ``0x10000000``) until BIST_BUSY is 0. A START while BIST_BUSY is refused with RESP 2 and sets REFUSED.
2. Write CONTROL with START (packet ``0x18010002``). The answer carries RESP 1, BIST_DONE clears and BIST_BUSY reads 1.
3. The filter domain takes the request between frames. The current frame completes, s_axis_tready stays low through the drain and the run, and the stream then resumes on its own. When the take follows a frame at once, the testbench expects the stream back 2,580 to 2,620 cycles plus twice the frame width after that frame's last pixel.
4. Read STATUS until BIST_DONE is 1. BIST_FAIL is the OR of the fail bits.
5. Read BIST_RESULT (packet ``0x10070000``). Bit k set means that bank k failed.

The run destroys the line buffer contents and leaves the tables and thresholds alone, so no COMMIT is needed before the next frame. A clk reset during the run loses it, and the held START runs it again. The interface note (Concurrent requests) lists the cases in which a reset near the end of a run loses the result or repeats the run.

Scan
----

Every flip-flop except the reset synchronizer stages is a scan cell (SDFHx1), and the cells are stitched into eight chains after placement. Chain k runs from scan_in[k] to scan_out[k]. Chains 0 to 6 are clocked by clk and chain 7 by ring_clk, and no chain crosses between the clocks, so the block has no lockup latches. The chain lengths are in the Figures table.

- Shift: test_mode and scan_en are high, both clocks run at 10 ns, and each chain shifts one bit per rising edge of its own clock. test_mode holds both synchronized resets inactive, so the levels of rst_n and ring_rst_n do not matter during shift.
- Every clock gate has scan_en as its test enable, so all gated clocks run during shift.
- The scan cells have only an inverted output. Each stage inverts, so scan_out[k] shows the bit shifted in, inverted once more when the chain has an odd number of cells.
- The stitch stage writes the order of every chain, with the inversion at each cell, to ``scan_chains.txt`` beside the netlist in the build directory.
- The 15 spare scan flops (``spare_*_SDFHx1``) are in no chain. Their inputs, clock included, are tied low.
- Functional mode needs test_mode and scan_en low. Capture with scan_en low and test_mode high is not a mode of the views, which time shift at 10 ns and functional operation with test_mode low.

Restrictions
------------

- No chip wiring over the L on M1 to M7. The block's signals use M2 to M7 over its whole area.
- M8 and M9 over the L carry the block's grid, and the chip's connections there are its bumps on the M9 supply pins.
- The notch is free for the chip on every layer, and no block pin faces it.
- test_mode and scan_en must be low in functional operation.
- Both clocks must run while their resets are low.
- The chip must not expect backpressure on m_axis or the ring.

Figures
-------

Every figure in this table comes from run 22 (release 2.1: the layout of commit e2177b0, whose ``make signoff`` from a clean checkout is run 22c and whose release run is run 22r; record Run 22: release 2.1) unless the row says otherwise. Power and IR drop are conservative estimates, for the reason given under Hand-off views, and paths through the SRAMs rest on the SRAM's typical view. Releases 1.0, 1.1 and 2.0 keep their own figures at their release commits (run 15 for 1.0, run 16 for 1.1, run 21 for 2.0).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Source
   * - Sign-off
     - SIGNOFF PASS, 29 checks, nothing pending (``make signoff`` run 22c); the release run (``--release``) passes too
     - runs 22c and 22r
   * - West pins (clk to s_axis_tdata[31]), pin centres
     - x = 0, y from 78.78 to 89.87 um
     - views/dbf_pins.txt (equal to release 1.1's, ``make pin-compare``)
   * - South pins, m_axis
     - y = 0, x from 86.46 to 106.81 um
     - views/dbf_pins.txt
   * - South pins, scan and test
     - y = 0, x from 118.72 to 139.02 um
     - views/dbf_pins.txt
   * - North pins, ring
     - y = 134.25 um, x from 98.36 to 127.50 um
     - views/dbf_pins.txt
   * - Setup slack, clk at SS
     - +34.3 ps at 833 ps
     - run 22
   * - Hold slack at FF
     - +7.1 ps in func and shift
     - run 22
   * - Clock insertion delay, clk (mean at registers)
     - 301 ps at SS, 228 ps at TT, 186 ps at FF
     - run 22c, ``make clock-report``
   * - Clock insertion delay, ring_clk (mean at registers)
     - 210 ps at SS, 158 ps at TT, 128 ps at FF
     - run 22c, ``make clock-report``
   * - Port skew, clk at SS
     - 23.4 ps (limit 41.65 ps)
     - run 22
   * - Clock slew at TT
     - 41.7 ps (limit 60 ps)
     - run 22
   * - Data slew
     - 0 pins over 187 ps in either mode at SS, TT and FF; worst 185.7 ps (SS)
     - run 22
   * - Slack left at the port budgets, SS
     - s_axis inputs +128.8 ps, s_axis_tready +298 ps, m_axis +191 ps, scan_out +58.1 ps, ring inputs +4,211 ps, ring outputs +4,870 ps
     - run 22c, ``make handoff-check`` (flat side)
   * - Input hold slack at FF, 0 ps outside
     - +17.1 ps (scan_in), +15.8 ps (s_axis inputs), +42.9 ps (ring inputs)
     - run 22c, ``make handoff-check`` (flat side)
   * - Port slacks from the views against the flat run
     - within 0.49 ps at SS and 0.40 ps at FF (tolerance 5 ps)
     - run 22c, ``make handoff-check``
   * - Wire capacitance at SS and FF
     - 42.28 pF at both, one set of RC rules for every corner
     - run 22
   * - M9 straps under the landings
     - 1.6 um wide, VDD and VSS alternating every 2.7 um, two to four pieces per landing
     - run 15 layout; the grid stage has not changed since
   * - Ideal sources in the IR run
     - 51 points on VDD, 61 on VSS
     - run 22
   * - Power, virus workload at 833 ps, TT (0.70 V)
     - 77.6 mW, of which the eight SRAMs 46.9 mW; about 111 mA per rail (estimate)
     - run 22
   * - Static IR drop at virus power (limit 2.4%)
     - VDD 1.72% (12.1 mV), VSS 1.76% (12.3 mV) (estimate)
     - run 22
   * - Block drop at 1.25 times virus power
     - VDD 2.16% (15.1 mV), VSS 2.20% (15.4 mV) (estimate)
     - run 22, scaled
   * - Chip's share of the 3% at 1.25 times virus power
     - VDD 0.84% (5.9 mV), VSS 0.80% (5.6 mV) (estimate)
     - run 22, scaled
   * - Scan chains
     - 852 cells in chains 0 to 5, 853 in chain 6, 761 in chain 7 (ring_clk). scan_out is inverted on chains 6 and 7. The 15 spare scan flops are in no chain.
     - run 22c
   * - Scan shift on the final netlist
     - all eight chains pass, 1,877 cycles at 10 ns
     - run 22c, ``make own-checks``
   * - Throughput, 1,024 x 40 virus frame
     - 1.0000 pixel per cycle at 833 ps
     - run 22 bench
   * - Throughput, 320 x 240 and 160 x 120 frames alternating A B A B A
     - 0.99762 pixel per cycle (268,800 pixels in 269,440 cycles); s_axis_tready low for 2(W - W') cycles at each narrower frame
     - run 22a, port bench width_mix
   * - Latency L
     - 19 cycles, every output cycle checked on the final netlist
     - specification, run 22 gate-level runs
