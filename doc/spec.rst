Dragonet-DBF specification
==========================

Dragonet-DBF is the joint bilateral depth filter of the headset SoC. It filters every depth pixel from the time-of-flight engine over a 5x5 window, weighting each neighbour by its depth difference to the centre, by its distance class and by its own amplitude. Pixels whose window spans a depth step larger than a threshold are replaced by the normalized weighted depth, and the rest pass through. The block runs at 1.2 GHz (833 ps) in ASAP7 from release 2.0, and the same layout serves the 1.125 GHz (889 ps) part, one pixel per cycle, with four lines kept in eight 256x64 single-port SRAMs. Ports, packets and registers are in the Dragonet-DBF interface note.

It is built as one flat block, top module ``dbf``, with one parameter, ``TAPS``, the number of window taps (13, 21 or 25). TAPS is fixed at trial synthesis, and every figure below names the value it assumes.

Filter arithmetic
-----------------

Window and taps
~~~~~~~~~~~~~~~

The window holds 5 lines of 5 columns around the centre pixel (r, c). A position (dy, dx), with dy and dx from -2 to 2, has squared distance d2 = dy^2 + dx^2. A window with TAPS taps uses every position with d2 at most a limit:

====  ========  ======================  ==================
TAPS  d2 limit  classes (d2 per class)  positions left out
====  ========  ======================  ==================
13    4         0, 1, 2, 4              d2 of 5 and 8
21    5         0, 1, 2, 4, 5           the four corners
25    8         0, 1, 2, 4, 5, 8        none
====  ========  ======================  ==================

The distance class of a tap is its index in the list of d2 values, so the centre is class 0 and a corner of the 25-tap window is class 5.

A tap is active when its pixel lies inside the frame and the pixel's INVALID flag is clear. Inactive taps count in neither the weight sums nor the depth step. The centre counts like any other tap.

Weights
~~~~~~~

For each active tap i with depth d_i, and centre depth d_c:

===================  =======================================================  ====
Quantity             Definition                                               Bits
===================  =======================================================  ====
range index ri       min(abs(d_i - d_c) >> RANGE_SHIFT, 15)                   4
range weight wr      RANGE_TABLE[class of i][ri]                              8
amplitude index ai   min(a_i >> AMP_SHIFT, 15), from the tap's own amplitude  4
amplitude weight wa  AMP_TABLE[ai]                                            8
tap weight w         (wr * wa) >> 6, and 0 for an inactive tap                10
weighted depth       w * d_i                                                  22
mass M               sum of w over the taps                                   15
sum S                sum of w * d_i over the taps                             27
normalized depth q   floor((S + floor(M / 2)) / M), for M > 0                 12
===================  =======================================================  ====

The widths hold at 25 taps: M is at most 25 x 1,016 and S at most 25 x 1,016 x 4,095, below 2^27. Because S is at most 4,095 M, q is at most 4,095 and never overflows. The amplitude weight depends only on the pixel, so it is looked up once as the pixel enters and stored in the line buffer in place of the amplitude.

Edge decision
~~~~~~~~~~~~~

The depth step is the largest minus the smallest d_i over the active taps, centre included. A pixel is a boundary pixel when the step is greater than EDGE_THRESHOLD.

=======================================  ========================
Condition, in order                      Output depth, confidence
=======================================  ========================
centre INVALID flag set                  0, 0
interior pixel (step <= EDGE_THRESHOLD)  d_c, c_c
boundary pixel, M = 0 or M < MASS_FLOOR  0, 0
boundary pixel otherwise                 q, c_c
=======================================  ========================

M = 0 gives an invalid pixel whatever MASS_FLOOR holds, so the divider result is never used for M = 0. An output with confidence 0 is invalid. The outputs that the block invalidates (an INVALID centre, padding included, and a boundary pixel with M = 0 or under the mass floor) have depth 0. A centre with confidence 0 and INVALID clear leaves with its own depth (d_c or q) and confidence 0.

Pipeline and latency
--------------------

A pixel is accepted on the input port, then forwarded by the input stage into the line buffer and the window (see the input stage below). In the normal case the forward happens in the cycle after the acceptance. The window shift that follows the forward completes a window, and after that nothing stalls.

=====  ========================================================  ===========================
Stage  Work                                                      Unit
=====  ========================================================  ===========================
IN     input FIFO head, amplitude lookup, forward                dbf_axis_in, dbf_amp_weight
P0     window registers, loaded by the shift                     dbf_window
P1     absolute depth differences; first min/max level           dbf_tap, dbf_edge
P2     range index and range table read                          dbf_tap
P3-P4  weight product (wr * wa) >> 6; boundary bit into P4       dbf_tap, dbf_edge
P5-P6  weighted depth                                            dbf_tap
P7-P9  mass and sum trees                                        dbf_tree
P10    mass-floor bit; first quotient digit                      dbf_edge, dbf_div
P11+   five more radix-4 quotient digits, two bits each, to P15  dbf_div
P16    output select                                             dbf_edge
P17    output register, the m_axis port flops                    dbf_edge
=====  ========================================================  ===========================

A pixel forwarded in cycle F reaches P0 in cycle F+1 and leaves at P17 in cycle F+18. With the forward one cycle after the acceptance, the latency L from the cycle that accepts the last pixel of a window to the cycle in which its output pixel is valid is 19 cycles. The requirement allows 32, so 13 cycles remain for later timing fixes. L is one fixed number, because the registration block counts cycles.

Output cycles
~~~~~~~~~~~~~

Let F(r, c) be the cycle in which pixel (r, c) of a frame of width W and height H is forwarded, and T = F(H-1, W-1) the forward of the frame's last pixel. Output pixel (r, c) is valid on m_axis in this cycle:

==================  ================
Output pixel        Cycle
==================  ================
r <= H-3, c <= W-3  F(r+2, c+2) + 18
r <= H-3, c = W-2   F(r+2, W-1) + 19
r <= H-3, c = W-1   F(r+2, W-1) + 20
r = H-2             T + 21 + c
r = H-1             T + 21 + W + c
==================  ================

The table holds for every stream, with or without bubbles. With the forward one cycle after the acceptance, all rows but the last two meet L = 19, and the last two columns of a line leave at L+1 and L+2 after the line's last pixel. The last two rows cannot meet the clause: all three of the last output rows complete during the frame's last input line, and one pixel per cycle carries only one of them. Their cycles are fixed instead, counted from the frame's last pixel. This is the block's one departure from the 32-cycle clause, and the integration notes state it.

Input stage
-----------

Acceptance
~~~~~~~~~~

Accepted transfers enter a two-entry FIFO. In each cycle the input stage handles one item: it forwards or drops the FIFO head, or forwards a padding pixel, or does nothing. s_axis_tready for cycle n+1 is high when the filter domain is out of reset, no BIST stop is in force, and the FIFO will hold at most one pixel after edge n+1. With a source that is always valid and no stop, every pixel is handled in the cycle after its acceptance, and s_axis_tready stays high. After a stop the FIFO holds two pixels, s_axis_tready stays low for one more cycle, and the stage is back in step.

Framing and errors
~~~~~~~~~~~~~~~~~~

The stage counts position (r, c) in the frame with the programmed W and H. s_axis_tuser and s_axis_tlast are checked against the count and never move it, so every output frame has the programmed geometry and nothing can hang.

=============================  =========================================================================================  ==============
Head pixel                     Action                                                                                     Status bit
=============================  =========================================================================================  ==============
between frames, with TUSER     forwarded as (0, 0); the frame starts
between frames, without TUSER  dropped                                                                                    NO_FRAME_START
in a frame, without TUSER      forwarded as (r, c)
TLAST at c < W-1               forwarded as (r, c), then padding pixels (r, c+1) to (r, W-1) in the following cycles,     SHORT_LINE
                               as the guard allows
no TLAST at c = W-1            forwarded as (r, W-1); later pixels are dropped up to and including the next with TLAST    LONG_LINE
TUSER inside a frame           kept at the head; padding pixels fill the frame up to (H-1, W-1), one a cycle starting in  EARLY_FRAME
                               this cycle as the guard allows; the pixel then starts the next frame
=============================  =========================================================================================  ==============

A padding pixel has depth 0, amplitude 0, confidence 0 and the INVALID flag set, so it is an inactive tap and its own output is invalid. Dropping after a long line ends at a pixel with TLAST, or earlier at a pixel with TUSER, which is then handled as above. Pixels dropped there set no other bit, also after the last line of a frame. A frame ends in the cycle that forwards (H-1, W-1), and the stage is between frames from the next cycle. Extra lines after the last one are dropped between frames, which covers too many lines.

Next-frame guard
~~~~~~~~~~~~~~~~

The next frame's first two rows are written into line slots that the drain of the previous frame still reads (see below). With T the forward of the previous frame's last pixel and W its width, the stage forwards pixel (1, c) of the next frame no earlier than cycle T+W+c, and pixel (2, 0) no earlier than cycle T+2W+1. Padding pixels of rows 1 and 2 are held in the same way. A next frame of equal or greater width that follows at once meets both bounds on its own, so back-to-back frames of one width keep one pixel per cycle. A narrower frame of width W' waits about 2(W - W') cycles in all. While the head waits the FIFO fills and s_axis_tready falls, so across a change to a narrower frame the block takes fewer than one pixel per cycle.

Line buffer
-----------

Slots and banks
~~~~~~~~~~~~~~~

Four line slots hold the last four lines. Input lines are numbered continuously across frames, and line n is written into slot n mod 4. Slot k uses bank 2k for columns 0 to 511 and bank 2k+1 for columns 512 to 1023. A word holds two pixels, columns 2j and 2j+1 at address j mod 256. A stored pixel has depth, amplitude weight, confidence and flags, 28 bits, so bits 27:0 of a word hold the even column and bits 59:32 the odd one. Bits 63:60 and 31:28 are written 0.

The window reads all four slots at one column. When the window works on line v (an input line, or a drain line counted in the same sequence), its rows from oldest to newest come from slots (v-4) mod 4 to (v-1) mod 4 and from the forwarded pixel.

Bank schedule
~~~~~~~~~~~~~

Each slot keeps the word being consumed and the next word, read one word ahead, so the window never waits for an SRAM. At one column a cycle a slot needs one read every other cycle. The slot being replaced also needs one write every other cycle, of a pair of forwarded pixels, to the word the window has just read. In any cycle a bank does at most one access:

- the prefetch read wins,
- a completed pair waits in a write register and is written in the first cycle its bank has no read, which is the next cycle, because two reads of one bank are always at least two cycles apart,
- a new pair completes at most every other cycle, so the write register is always free when the next pair completes.

No read is delayed and no write is lost. Next-frame writes stay behind the drain's reads by the guard above. Reads of words never written (after reset or BIST) return unknown data, which only reaches masked taps.

Window
------

The window shifts in one new column per shift. In any cycle at most one shift happens, for one of these reasons, first match wins:

1. A forwarded pixel of row 2 or below shifts in its column. Rows 0 and 1 of a frame are only written.
2. During a drain the next column of the drain line shifts in.
3. Otherwise, when the window still owes output, a masked column shifts in (a fill).

After the shift of column W-1 of a line, the window owes two outputs, for columns W-2 and W-1. Each later shift pays one, whether it is a fill or a column of the next line. A fill that follows the next line's column 0 leaves that column in the newest position and inserts the masked column behind it, so the new line's columns stay adjacent. The outputs for columns W-2 and W-1 therefore always leave at F+19 and F+20, with F the forward of column W-1.

Masks follow the window's centre (r, c): a position whose row lies outside 0 to H-1 or whose column lies outside 0 to W-1 is inactive, whatever the window register holds there. Each centre is masked with the geometry of its own frame.

Drain
~~~~~

The last two rows of a frame need two lines that never arrive. After the forward of the frame's last pixel in cycle T, the window shifts in every cycle T+1 to T+2W, reading the four slots for drain line 1 (centre row H-2) and then for drain line 2 (centre row H-1), with the newest row masked. The two outputs owed at the end of drain line 2 are paid by fills or by the next frame's row 2, whichever comes first.

Drain line 1 reads the slot that the next frame's row 0 replaces, and drain line 2 the one that its row 1 replaces. The next-frame guard keeps those writes behind the reads.

Settings
--------

Shadow and active registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring writes shadow registers on ring_clk. The filter domain holds an active copy of every table and threshold, reset to the defaults in the interface note. A set moves from the shadow to the active registers only through COMMIT and a four-phase handshake:

1. COMMIT sets PENDING, the request.
2. The filter domain sees the request through a two-flop synchronizer and takes it in any cycle between frames, up to and including the cycle that forwards the next frame's first pixel. On the take it raises its acknowledge and makes the loads below.
3. The ring domain sees the acknowledge through its own synchronizer and clears PENDING.
4. The filter domain lowers the acknowledge once the last load has been made and the request has fallen.

The filter domain holds its acknowledge high for at least 32 clk cycles, even when the request has already fallen (after a ring reset), so that the ring domain always samples it. BUSY is PENDING or the synchronized acknowledge, and it also stays high for three ring_clk cycles after PENDING falls. A clk reset inside the handshake drops the acknowledge while the filter may still see the request and take it again, and that second acknowledge reaches the ring within two cycles of PENDING falling, so BUSY never shows a false gap. BIST_BUSY follows START the same way. While BUSY the ring refuses every shadow write and COMMIT, so the shadow holds still from the request to the last load. The commit acknowledge synchronizer in the ring domain resets to 1, so after a ring reset the ring stays BUSY until it has resampled the acknowledge. The BIST handshake differs in its last phase, as described under Memory BIST.

Apply points
~~~~~~~~~~~~

Each active register changes exactly between the last use for one frame and the first use for the next. The first window of a frame is the one centred on (0, 0).

==========================  ====================================================================================
Registers                   Loaded
==========================  ====================================================================================
WIDTH, HEIGHT (input side)  on the take
AMP_TABLE, AMP_SHIFT        on the take; a take in the cycle that forwards the first pixel applies to that pixel
RANGE_TABLE, RANGE_SHIFT    as the frame's first window enters P1
EDGE_THRESHOLD              as the first window enters P3
MASS_FLOOR                  as the first window enters P9
WIDTH, HEIGHT (window)      with each centre: the window masks every centre with its own frame's geometry
==========================  ====================================================================================

When the take finds the pipeline empty (no shift owed, no drain and no window in P0 to P17), or the pipeline becomes empty before the new frame's first window, every stage loads at once. So a set committed before the first frame or in a gap between bursts applies to the next frame, and BUSY falls about six ring cycles after the take, without waiting for pixels. The error status bits clear 32 clk cycles after the take, so that an error just before the take still passes the ring domain's synchronizer. A bit whose error comes again in the take's cycle or later stays set.

The request is sampled in every cycle between frames, and the take decides every load for the next frame in that one cycle. A request that becomes visible after the next frame's first pixel waits for the following frame.

Memory BIST
-----------

START is a level request with the same four-phase handshake as COMMIT. The filter domain takes it between frames. From the take s_axis_tready stays low, the window finishes its drain, the pipeline empties, and BIST then runs March C- on all eight SRAMs at once:

=======  =====================  ======
Element  Operations             Cycles
=======  =====================  ======
M0       up: write 0            256
M1       up: read 0, write 1    512
M2       up: read 1, write 0    512
M3       down: read 0, write 1  512
M4       down: read 1, write 0  512
M5       up: read 0             256
=======  =====================  ======

Data is all zeros or all ones over the full 64 bits. Every read is compared, and a mismatch sets that bank's fail bit. At the end the filter domain loads the eight fail bits into a result register that has no reset, raises its acknowledge and lets the stream go on. The ring domain captures the result into BIST_RESULT when it sees the acknowledge rise, which is a qualified crossing because the result has held still since before the acknowledge rose. It then sets BIST_DONE and clears START.

The filter domain lowers its acknowledge when it sees BIST_DONE high through a two-flop synchronizer of its own. BIST_DONE is set only by a capture, so the acknowledge stands until the result has been taken, however long a ring reset lasts. The ring's acknowledge synchronizer and edge register reset to 0, so an acknowledge that is still high after a ring reset belongs to a run whose result has not been captured and is taken as a rising edge. Its settle count resets to 2, so BIST_BUSY reads 1 for the two cycles that the synchronizer needs after a ring reset, as in the commit handshake.

After a clk reset the filter domain holds its START synchronizer in reset for 32 clk cycles. A clk reset shortly after the acknowledge rose can leave the ring capturing the result and clearing START up to two ring cycles (20 ns) after the acknowledge fell, and the START synchronizer needs two more clk cycles to see it fall. Until then the filter domain must not take START again, or it would start a second run that nobody asked for. The acknowledge falls on the first edge of the reset, and the reset lasts at least four cycles, so START is first sampled at least 36 clk cycles after the acknowledge fell:

================================  ===========  ===========
Hold-off after a clk reset        889 ps       833 ps
================================  ===========  ===========
first sample, 4 + 32 cycles       32.0 ns      30.0 ns
START down, 2 ring cycles         20.0 ns      20.0 ns
synchronizer, 2 clk cycles        1.8 ns       1.7 ns
margin                            10.2 ns      8.3 ns
margin in ring cycles             1.02         0.83
================================  ===========  ===========

The 32 cycles stay at 833 ps. The margin falls to 0.83 of a ring cycle and still covers the two ring cycles in full. The sign-off bench's clk reset steps around the hand-back (tests resets and bist) run at 833 ps and pass (Verification, Runs).

A run takes 2,560 cycles plus the drain and a few cycles of pipeline, about 2.4 us at 889 ps and 2.2 us at 833 ps. The line buffer contents are lost, and the next frame's first two rows rewrite them before any unmasked use.

Resets
------

Each clock domain has a reset synchronizer in ``dbf_reset_sync``. Its first two stages assert at once with the reset input and release on the clock. Flip-flops outside the synchronizers reset synchronously or not at all, so every one can become a scan cell.

A flip-flop that resets synchronously keeps its value until the first clock edge in reset, up to a ring_clk period (10 ns) after ring_rst_n falls, while a clk reset at its minimum ends within about 5 ns. Every level that crosses between the domains is therefore ANDed with its own domain's synchronizer output, which falls at once with the reset input: PENDING, START and BIST_DONE towards the filter domain, and both acknowledges and the stream error bits towards the ring. The other domain never samples one of them from before the reset, whatever the order and phase of the two resets and clocks. In the ring domain the same output also closes the clock gates of the shadow registers, so a write sampled on the first edge of a ring reset, whose packet is lost, changes nothing.

In the filter domain the port flops (s_axis_tready, m_axis_tvalid) reset from the synchronizer output, and all other logic from one more stage. So the ports close on the first edge of reset, and a transfer completed on that edge still reaches live logic before the logic resets on the next edge. No transfer is taken while the logic behind the port is in reset. On release the logic leaves reset one edge after the ports, one edge before the first transfer can be taken. The ring domain has no handshake and uses one reset for all its flops.

================  ==========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Reset             Effect
================  ==========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
rst_n alone       Every frame in flight is lost and the input stage is between frames. The active registers return to their defaults and the error bits clear. Both acknowledges fall. A COMMIT not yet taken (PENDING still high) is taken again once the reset ends, in cycle R+4 at the earliest (R as in the interface note). It applies to the first frame after the reset when that frame's first pixel is taken at edge R+4 or later, and otherwise to the frame after. A set already taken, whose PENDING has fallen, is lost and must be committed again. A BIST run in progress is lost and, with START still high, runs again from 32 cycles after the reset. A run whose acknowledge the ring has seen is captured once and not run again. The BIST result register keeps its last value.
ring_rst_n alone  PENDING, START, BIST_DONE, BIST_RESULT, REFUSED and GEOMETRY_ERROR clear. The shadow registers keep their data. A set that the filter domain has taken is still loaded in full, and the ring stays BUSY until the filter domain's acknowledge has fallen. A COMMIT not yet taken may or may not be applied, so software commits again after a ring reset. A BIST run in progress completes and its result is captured. BIST_BUSY reads 0 meanwhile, because the ring no longer holds START, and BIST_DONE reads 1 once the result arrives.
both              Each domain as above. The active registers hold their defaults and no request is pending.
================  ==========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

Each reset must stay low for at least four cycles of its own clock, with the clock running. Four cycles cover the two synchronizer stages, the staged release of the filter logic and one cycle of margin. No longer reset is needed, because every flop clears in one edge, the crossing levels fall at once with the reset input, and the handshakes resample their partner's level after the reset. In shift mode test_mode holds both resets inactive.

Clocks and test
---------------

``clk`` has one tree rooted at the west pin and ``ring_clk`` one rooted at the north pin. Clock gates sit on the active table registers (enabled on load), on the pipeline registers of every tap (enabled by the stage valid) and on the line buffer's prefetch registers in the clk domain, and on each shadow register word in the ring domain. Each gate drives its registers without a tree of its own, and the SRAMs are clocked about with the gates. The sizes are derived under Clock tree below.

Both clock domains meet only through two-flop synchronizers (requests, acknowledges, error bits) and through held data whose load follows a synchronized level (shadow to active registers, BIST result to BIST_RESULT).

Every flip-flop but the reset synchronizer stages becomes a scan cell (SDFHx1) after floorplan, and the cells are stitched into eight chains: seven on clk and one on ring_clk. Registers behind one clock gate stay together in a chain, and the groups follow each other by location, so that few scan links cross between branches of the tree. No chain crosses a domain, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. Every clock gate's test enable is scan_en.

RTL freeze
----------

The RTL is frozen at TAPS = 13, with the content it has had since commit 1983289. The first full pass through layout and sign-off (runs 04 to 07) called for no RTL change: its misses were hold, clock slew and data slew, which the clock tree, routing and ECO stages repair. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it names that reason. The outline below follows from the frozen RTL.

Release 1.0 made one change after the freeze. The divider carried bit 0 of the divisor twice, in ``divisor_q`` and in ``divisor_times_three_q`` (3M and M share bit 0). Synthesis merged the two registers, and the sign-off ``rtl`` item then left the divider's pipeline unpaired and reported 75 registers as differing on the layouts of runs 08 to 10. The divider now keeps 3M from bit 1 up and takes bit 0 from the divisor register. The function is unchanged, the design loses six flip-flops, and the ``rtl`` item passes on the new netlist.

Release 1.1 changes the BIST handshake by the functional ECO eco1, made on the signed-off 1.0 layout (``eco/``). Its reason is a failing test. Steps that move the ring reset release and the clk reset across the acknowledge, a quarter ring cycle or less apart from three ring cycles before it to three after, at two phases of ring_clk against clk, fail on the 1.0 RTL (run 16):

- A ring reset released from 19.9 ns before the acknowledge rises to 31.3 ns after it loses the result, in 42 of 54 steps. BIST_DONE and BIST_RESULT stay 0. The ring's acknowledge synchronizer and edge register reset to 1, so an acknowledge already high at the release never shows an edge, and one that rises during the reset falls 32 clk cycles later, before the ring can see it.
- A clk reset released from 5.3 to 24.0 ns after the acknowledge rises starts a second run in 12 of 50 steps. The ring has seen the acknowledge, captures the result and clears START, but the filter domain samples START again before it has fallen.

eco1 makes the changes described under Memory BIST: the acknowledge falls on BIST_DONE, the ring's BIST acknowledge synchronizer resets to 0, and the START synchronizer is held in reset for 32 cycles after a clk reset. It adds two flip-flops (the BIST_DONE synchronizer) and changes the next state of twelve others. On the 1.x line the RTL, bench and flow of 1.0 stayed as they were, and eco1's RTL and bench changes were patches that make applied to a copy (``eco/``, built from the release commit of 1.1).

Release 2.0 is a new layout of the 1.1 function at 833 ps. eco1's patches are folded into the RTL and the bench, and the RTL changes below keep every port cycle of 1.1, which the locked bench holds. Each is timing work at 833 ps, and each names the report line that is its reason.

- The input FIFO keeps its two entries as a head and a tail register instead of two entries with read and write pointers, so the head decision reads the head's fields from flops. Reason: the 1.0 sign-off timing at SS (``make signoff`` at commit 20fff99, func) has ``u_axis_in/read_pointer`` to ``u_linebuf/g_slot[1].g_entry[1].u_gate/u_icg_copy_3/ENA`` at +18.6 ps against 889 ps, -37.4 ps at 833 ps, the worst of 247 endpoints behind the head select.
- Each tap holds its own copy of the range shift, loaded through the table's row-0 gate in the same cycle as the table (Apply points). Reason: the same report has ``u_weight/range_shift`` to 96 tap registers at +28.0 ps, -28.0 ps at 833 ps, behind one register with 21 taps of shifter on each bit.
- The amplitude weight is looked up in the active and the shadow table at once, in two instances of one lookup module, and the take picks the result. Reason: the first placement at 833 ps (run 18a) has ``u_ctrl/u_sync_commit/sync_out`` through the take and the shadow table select to ``u_linebuf/even_pixel[18]`` at +12.9 ps, the worst endpoint. The commit is still taken in the same cycle, and no synchronizer stage is copied or moved.
- The prefetch entries of the line buffer select their data by the write match alone, and the late pop only closes the clock gate. Reason: the second placement (run 18b) has ``u_ctrl/u_sync_bist/sync_out`` through the stop, the forward decision, the window's consume and the pop to ``u_linebuf/g_slot[3].g_entry[0].stored[3]`` at +11.3 ps. An entry that is popped is never captured in the same cycle, which an assertion in the RTL holds.

- The window holds only the four owed row flags that vary, since the centre row's is always 1, and the tree's apply pipeline stops at P8, where the edge unit takes the marker, since its P9 stage drove nothing. Reason: the sign-off ``rtl`` item on the first layout at 833 ps (run 18) reported ``1 registers of the RTL have no partner: u_window.owed_row_ok[2]`` and ``5 of 6699 registers' next states differ from the RTL: u_tree.apply, u_window.in_active[10], ...``. Synthesis removed the constant flag and kept apply[9], whose output nothing used until scan stitching put it in a chain. The item passed on the synthesized netlist and on the database before stitching, and failed after it. Neither register served the function.

The range shift copies add 80 flip-flops (84 copies for the 4 registers they replace), the FIFO loses its two pointers, the window a flag that synthesis had removed, and the tree one flip-flop. The model's cycle table and the latency do not change.

Physical plan
-------------

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The block is an L: a bounding box 1.6 times as wide as it is tall, with the north-east corner (40% of the width, 45% of the height) left to the sensor-interface receiver. The L therefore covers 1 - 0.40 x 0.45 = 0.82 of the box. Utilization is 53% of the L, counting cells, taps and macros, on the placed design. The clock tree, hold repair and ECOs add to it after placement, so a routed layout is held to 52% to 56% (release 1.0: 53.2% placed, 54.5% routed), with fill and decap cells not counted.

The outline is fixed, so release 2.0 budgets its area against the same band. One point of utilization is 229 um2 of the L. The 240 spare cells with their 15 ties take 24.5 um2 (0.11 points), the 328 tie cells that the repair gives each constant pin 14.3 um2, the 84 range shift copies about 30 um2, and the repair at 833 ps the rest. The own floorplan check measured 53.1% placed with all of them (run 18c) and 53.2% placed with the final RTL (run 20); release 2.0's layout was at 55.5% routed (run 21), and release 2.1's is at 53.1% placed and 54.7% routed (run 22).

The first outline was 220 x 137.5 um, sized for about 7,500 um2 of standard cells. The final one was set at RTL freeze from the placed design of the frozen RTL (run 04, after placement and repair):

==========================  ================
Placed design               Area
==========================  ================
standard cells              6,387.9 um2
taps                        114.0 um2
SRAMs (8 x 16.72 x 42 um)   5,617.9 um2
total                       12,119.8 um2
L at 53%                    22,867.5 um2
==========================  ================

The core keeps 1.08 um from the die edge and from the notch, the notch corner snaps down to the site (0.054 um) and row (0.27 um) grid, and the core holds whole rows and sites. The narrowest die on a 0.1 um step whose L core reaches 22,867.5 um2 is 214.8 um wide:

==========================  ================================
Outline                     Value
==========================  ================================
bounding box                214.8 x 134.25 um
die_area_um2 (box)          28,836.9
notch                       x above 128.844 um, y above 73.71 um
L-shaped core               22,873.2 um2
placed design over the L    53.0%
==========================  ================================

Nothing of ours lies in the notch on any layer: no cells, wires, straps or pins.

Floorplan
~~~~~~~~~

- Each line slot is a facing pair of SRAMs (bank 2k mirrored, bank 2k+1 as drawn), with the pins on a shared channel that holds the slot's prefetch and write logic. The pairs sit in the north-west of the west part, flush with the core edge and spread so that no 50 um bump cell carries more than about two SRAMs.
- The pixel pins on the west edge face the input stage, with the amplitude table beside it.
- Tap slices are laid out like the window around its centre, with the range table rows near the centre. The far taps wrap around the notch corner into the south strip.
- Trees and divider fill the south strip and feed the edge unit and the output register at the south edge, under the output pins.
- The ring node, shadow registers and BIST sit between the SRAM pairs and the notch, under the ring pins.

Signals use M1 to M7. M8 and M9 carry power only.

Spare cells
~~~~~~~~~~~

Releases 2.0 and 2.1 carry 240 spare cells for metal-only ECOs, about 0.5% of the cells, in 15 groups of 16. Each group holds the kinds that the functional ECO eco1 needed most (its 51 gates were 15 INVx1, 7 AND2x2, 6 BUFx2, 3 each of NAND2x1, NOR2x1 and OA21x2, and a few others):

=========================================================  =====
Cell                                                       Count
=========================================================  =====
INVx1                                                      3
BUFx2, AND2x2                                              2 each
NAND2x1, NOR2x1, AO21x1, OA21x2, AOI21x1, AND3x1, OR2x2,   1 each
OA211x2
SDFHx1 scan flop                                           1
=========================================================  =====

The gates are RVT and the flop is the LVT scan flop of the design. Every input of a group, the flop's clock, scan input and scan enable included, is tied low by the group's own TIELO, and every output is open, so a spare neither switches nor is timed. Spares and their tie nets are dont_touch. They are placed after global placement and stitching, before repair and legalization, and sit in the rows on the grid like any cell. The spare flops are in no scan chain.

Six groups sit at the cells of the modules most likely to change: u_ctrl, u_ring and u_axis_in, each at the centres of the western and eastern halves of its cells. Nine spread evenly: the cells, sorted by x, are cut into three columns of equal count, each column by y into three, and a group goes to the middle of each part. ``flow/spares.tcl`` places them and the own floorplan check counts them.

A metal-only ECO moves a spare's inputs from its tie net onto the nets it needs and connects its output, and routes only the nets whose pins change. It keeps every cell, the base layers and the fill, and changes wires and vias from M1 up. The dry ECO (``make spare-eco``) connects one spare buffer into a ring net, and left every cell, the base layers and the fill as they were on run 18's layout (run 18s) and on the release layout (run 21s), where it changed wires on M2 to M6. The detailed router can stop with DRT-1231 on a pin of a net that the ECO did not touch (run 21s); the stage then routes that net again too, in a second attempt, so a real ECO must expect a few more nets than its own to be rerouted.

Clock tree
~~~~~~~~~~

The tree is planned from its loads and from the clock-pin slew limit of 60 ps at TT. The tree keeps 10% under it on extracted wires, so 54 ps. On runs 09 and 10 the routed slews read about 1.3 times the placement estimate, so the tree stage aims at 40 ps on the estimate.

=====================  ===================  ==========================================================================
Sink                   Load                 Driver
=====================  ===================  ==========================================================================
register (SDFHx1)      0.49 fF              a clock gate, or a leaf of the register tree
clock gate (ICG)       2.27 fF              a leaf of the gate tree
SRAM                   25 fF                a BUFx12 of its own
wire                   0.2 fF per um        counted on the half perimeter of a group
=====================  ===================  ==========================================================================

- A clock gate drives its registers directly. Its registers are cut into groups of at most 24 clock pins within 20 um (half perimeter), at most 15.8 fF with their wire, and each further group gets a copy of the gate with the same clock, enable and test enable, placed at the group's centroid. A gate takes one drive step for every 2.5 fF of its group (ICGx1 to ICGx5), so that the gates' delays stay within about 15 ps of one another at SS.
- The gates form the builder's macro tree, with leaves of six gates (13.6 fF) within 25 um on BUFx8. Free registers form the register tree, with leaves of at most 20 registers within 30 um on BUFx8. Trunks use BUFx12. The builder balances the two trees at the gates' clock pins, allowing for the gates' own delay.
- Each SRAM clock pin (25 fF, as much as 50 registers) has a BUFx12 beside it, fed from the net that feeds the nearest gate-tree leaf, so that the SRAM is clocked about with the gates. Where that leaf driver is more than 20 um away, a BUFx8 beside the driver takes the long wire. The SRAM's 50 ps hold time then needs few hold buffers on its inputs, and its write and read paths keep over 250 ps of setup slack.
- Each clock pin has a BUFx12 beside it, which drives the wire to the tree's root, because the port's BUFx2 budget driver took 105 ps and a 227 ps edge over that wire in run 10.

Run 10 used the builder's own settings: it hung up to 187 registers over 130 um on one ICGx1, built trees below the gates and clocked them up to 144 ps ahead of the registers that drive their enables, and it needed 3,917 hold buffers at the tree stage, 3,632 of them on scan links between branches. The tree above and the scan order by clock gate replace that. Insertion delay and skew per clock, mode and corner on the final layout come from ``make clock-report``, and the figures are in the run records.

Data slew
~~~~~~~~~

Every net is held to a slew of 0.9 of a quarter of the clk period at every corner and in both modes: 187 ps at 833 ps (200 ps at 889 ps). Both SDCs set it by ``set_max_transition 187``, so the flow's electrical repair works to it at every stage and the sign-off electrical check judges every net against it. The Liberty's own limit of 320 ps is the edge of the characterized tables and not a design target. Releases 1.0 and 1.1 had the limit in this document only, and the flow repaired to 320 ps: the 1.0 layout keeps 73 nets above 200 ps at SS and 44 at FF (Verification, Known weaknesses of 1.x).

A data edge is commonly kept under a quarter to a third of the clock period at the slow corner, which at 833 ps is 208 to 278 ps. The ASAP7 tables favour the lower end. Their input slews run from 5 to 320 ps on points that double, so the last step, from 160 to 320 ps, is a single linear interpolation across a doubling of slew, and every delay above 320 ps is extrapolated. Across that step the A to Y rise delay of NAND2x1_ASAP7_75t_R at SS and 2.88 fF grows from 76.6 to 104.9 ps. Slow edges also keep both networks of the gates they drive conducting for longer, which adds short-circuit power. As for the clock tree, the limit keeps 10% under the chosen figure.

=======================  ============  ============
Figure                   889 ps        833 ps
=======================  ============  ============
Liberty table edge       320 ps        320 ps
third of the period      296 ps        278 ps
quarter of the period    222 ps        208 ps
limit, 0.9 x quarter     200 ps        187 ps
=======================  ============  ============

The FF tables have the same slew points. Where the slew of a net comes from its wire, FF reads higher than SS, because the FF pin capacitances are larger on the same extraction (on the 1.0 layout, u_weight/g_tap[11].u_tap/net1661 carries 59.8 fF and reaches 274.1 ps at SS, and 69.2 fF and 293.4 ps at FF). The limit therefore applies at FF as well, and to the scan enable tree in shift mode, whose edges enter the same tables.

Timing budgets
~~~~~~~~~~~~~~

The speed grade of release 2.0 runs clk at 833 ps (1.2 GHz). The outside budgets keep the shares of the period that 360 ps and 440 ps were of 889 ps: 40.5% for inputs and s_axis_tready, 49.5% for the other outputs. A share applies to the period of the clock that the port's delay is set on, so the two scan ports that func mode times against ring_clk (scan_in[7], scan_out[7]) take 40.5% and 49.5% of 10 ns. Every set_max_delay (resets, and the crossings between clk and ring_clk) is one clk period, 833 ps, in both modes. The ring clock, the shift clock and the uncertainties of 27 ps (setup) and 8 ps (hold) are unchanged.

=============================  ======================================  ======================================
Budget                         833 ps (release 2.0)                    889 ps (releases 1.x)
=============================  ======================================  ======================================
register to register           833 - 27 = 806 ps, less setup and OCV   889 - 27 = 862 ps, less setup and OCV
input ports                    833 - 337.4 - 27 = 468.6 ps             889 - 360 - 27 = 502 ps
s_axis_tready                  833 - 337.4 - 27 = 468.6 ps             889 - 360 - 27 = 502 ps
output ports                   833 - 412.3 - 27 = 393.7 ps             889 - 440 - 27 = 422 ps
ring ports                     10,000 - 5,000 - 27 = 4,973 ps          the same
scan_in[7], scan_out[7], func  10,000 - 4,050 (4,950) - 27 ps          10,000 - 360 (440) - 27 ps
SRAM read                      218 ps clock to output leaves ~560 ps   ~600 ps
=============================  ======================================  ======================================

The SRAM read figure rests on the memory's typical view derated by 10% (an estimate). Every port input goes to one register and every output comes from one, so the port budgets hold several hundred picoseconds of wire.

The 1.125 GHz part is the same layout with its own SDC: clk at 889 ps, budgets of 360 and 440 ps, set_max_delay at 889 ps and a data slew of 200 ps. Every budget of that SDC is at least as long as at 833 ps, and hold checks do not depend on the period, so the 833 ps sign-off covers it. It is not signed off as a separate run.

Power and IR drop
~~~~~~~~~~~~~~~~~

Supply comes from VDD and VSS bumps alternating on a 50 um grid over the block. The grid's first bump lies at (25, 25) um from the box's south-west corner, VDD where the column and row indices have an even sum, and each bump feeds the M9 straps under a 16 x 16 um landing. Bumps over the notch belong to the chip. Each rail has one bump per 5,000 um2.

Each SRAM counts twice. The memory's Liberty view carries 1.345 pJ on each edge of its clock pin and 128.9 uW of leakage, which the sign-off power check counts: 3.16 mW an SRAM at 1.125 GHz and 3.36 mW at 1.2 GHz, with the clock running every cycle. The requirement's 2.5 mW an SRAM comes on top, so each SRAM counts 5.66 mW at 1.125 GHz (45.3 of release 1.1's 74.3 mW) and 5.86 mW at 1.2 GHz, 46.9 mW for all eight. Earlier issues of this document said that the SRAM view carries no power; it does. Power and IR drop are therefore conservative estimates, on top of resting on a typical-only view. Static drop is linear in current, so the requirement of 3% at 1.25 times the virus power is 2.4% at the virus power, which is the limit signed off. At the typical corner (0.70 V) that is 16.8 mV per rail.

The grid has followpins on M1 and M2, straps on M5, M6 and M7, and wide power-only straps on M8 and M9 under the bumps. No VDD bump lies east of x = 125 um in the south strip (the bump at x = 175 um is VSS, and the one above it is over the notch), so VDD reaches the strip's east end over 85 um of horizontal straps. M8 carries most of it, and M6 takes the widest strap its width table allows (0.544 um) at twice the M8 density, which lowered the drop there from 2.45% to 1.90% (runs 08 and 09). Each SRAM joins its M4 supply pins to M5 straps, with via stacks up to M9 sized for about 4 W/mm2 over the macros. Static drop is first run at floorplan with the SRAMs' 2.5 mW and a power estimate from the synthesized netlist, and again at sign-off with the virus activity.
