Dragonet-DBF interface
======================

Dragonet-DBF takes depth pixels from the time-of-flight engine on an AXI4-Stream slave, filters each pixel over its 5x5 window and sends depth and confidence to the registration block on a valid-only stream. A register ring on its own clock loads the tables and thresholds and starts memory BIST. This note gives everything that can be seen at the ports and through the ring. The behaviour behind it is in the specification (Dragonet-DBF specification).

Cycle numbers below count rising edges of the port's clock. A transfer in cycle n has valid and ready high between edge n and edge n+1 and is taken at edge n+1.

Ports
-----

==============  ===  =====  ======================================  ==================================================================
Port            Dir  Width  Clock                                   Function
==============  ===  =====  ======================================  ==================================================================
clk             in   1      main clock, 833 ps                      889 ps on the 1.125 GHz part
rst_n           in   1      async                                   main reset, active low
s_axis_tvalid   in   1      clk                                     pixel valid
s_axis_tready   out  1      clk                                     pixel ready, registered
s_axis_tdata    in   32     clk                                     depth [11:0], amplitude [23:12], confidence [27:24], flags [31:28]
s_axis_tuser    in   1      clk                                     first pixel of a frame
s_axis_tlast    in   1      clk                                     last pixel of a line
m_axis_tvalid   out  1      clk                                     output pixel valid, registered
m_axis_tdata    out  16     clk                                     depth [11:0], confidence [15:12]
m_axis_tuser    out  1      clk                                     first output pixel of a frame
m_axis_tlast    out  1      clk                                     last output pixel of a line
ring_clk        in   1      ring clock, 10 ns, asynchronous to clk
ring_rst_n      in   1      async                                   ring reset, active low
ring_in_valid   in   1      ring_clk                                packet valid
ring_in_data    in   32     ring_clk                                packet
ring_out_valid  out  1      ring_clk                                packet valid, registered
ring_out_data   out  32     ring_clk                                packet, registered
scan_en         in   1      static                                  scan shift enable, 0 in functional mode
test_mode       in   1      static                                  holds both resets inactive, 0 in functional mode
scan_in         in   8      clk/ring                                chain inputs, bit 7 on ring_clk
scan_out        out  8      clk/ring                                chain outputs, bit 7 on ring_clk
==============  ===  =====  ======================================  ==================================================================

Every output is driven straight from a flip-flop. There is no combinational path from any input to any output, and s_axis_tready does not depend on s_axis_tvalid in the same cycle.

Flag bit 0 of a pixel (s_axis_tdata[28]) is INVALID. An invalid pixel counts as an inactive tap in every window and its own output is invalid. Flag bits 3 to 1 are stored and otherwise ignored.

Pixel stream in
---------------

The slave keeps the AXI4-Stream handshake rules (AMBA AXI4-Stream Protocol Specification, section 2.2). A transfer happens when s_axis_tvalid and s_axis_tready are both high at a rising edge of clk. The source must not wait for s_axis_tready before asserting s_axis_tvalid, and once valid it holds the transfer until it is taken. The block may lower s_axis_tready at any time, because the ready signal comes from a register.

A frame is W x H pixels in raster order, with s_axis_tuser on pixel (0, 0) and s_axis_tlast on the last pixel of each line. W and H are the programmed geometry of that frame. Frames that break these rules are still turned into W x H output frames, as described under error handling in the specification.

Pixel stream out
----------------

The master is valid-only. The registration block accepts every cycle, so there is no ready input. Each output frame has exactly W x H pixels in raster order, m_axis_tuser on (0, 0) and m_axis_tlast on column W-1 of each line. Output pixels of one frame may be separated by idle cycles, and the exact cycle of each pixel is fixed by the latency rules in the specification.

An output pixel is invalid when its confidence is 0. The outputs that the block invalidates (an INVALID centre, padding included, and a boundary pixel under the mass floor or with M = 0) have depth 0 and confidence 0. A centre with confidence 0 and INVALID clear leaves with its depth and confidence 0.

Ring packets
------------

The ring carries one packet per ring_clk cycle at most. The node registers the ring once, so every packet leaves one cycle after it arrives. There is no backpressure.

=====  =====  =====================================================
Bits   Field  Meaning
=====  =====  =====================================================
31:28  NODE   node address; this block answers to node 1
27     WRITE  1 for a write, 0 for a read
26     -      reserved, passed unchanged
25:24  RESP   0 not answered, 1 done, 2 refused, 3 no such register
23:16  ADDR   register address
15:0   DATA   write data, or read data in the answer
=====  =====  =====================================================

A packet for another node, or one that already has RESP other than 0, passes unchanged. A packet for node 1 with RESP 0 is answered in the same slot:

- A read returns the register in DATA and sets RESP to 1, or returns DATA 0 with RESP 3 for an unused address.
- A write is taken and forwarded with RESP 1, or refused with RESP 2 (see BUSY below), or forwarded with RESP 3 for an unused or read-only address. DATA is forwarded as written.

Packets that arrive while the ring domain is in reset are lost, and ring_out_valid stays low. A write among them changes no register.

Ring registers
--------------

Registers are 16 bits. Bits that a register does not hold read as 0. The tables and thresholds are shadow registers in the ring domain. They have no reset, so software must write every one of them before the first COMMIT after power-up. The clock domain of the filter holds its own active copy of each, which resets to the default below and loads from the shadow only through COMMIT.

=========  ==============  ====  ==================================================  ================
Address    Name            Type  Bits                                                Default (active)
=========  ==============  ====  ==================================================  ================
0x00       STATUS          RO    see below
0x01       CONTROL         WO    0 COMMIT, 1 START, 2 CLEAR
0x02       WIDTH           RW    10:0, frame width W, even, 16 to 1024               640
0x03       HEIGHT          RW    10:0, frame height H, 8 to 1024                     480
0x04       EDGE_THRESHOLD  RW    11:0                                                64
0x05       MASS_FLOOR      RW    14:0                                                32
0x06       SHIFTS          RW    3:0 RANGE_SHIFT, 7:4 AMP_SHIFT                      4, 8
0x07       BIST_RESULT     RO    7:0, bank k failed in the last completed run
0x10-0x17  AMP_TABLE       RW    entry 2n in 7:0 and 2n+1 in 15:8 at address 0x10+n  16i+15
0x40-0x6F  RANGE_TABLE     RW    class k, entries 2n and 2n+1 at address 0x40+8k+n   ((15-i)*17) >> k
=========  ==============  ====  ==================================================  ================

RANGE_TABLE holds one row for each distance class that the window uses: 4 classes for 13 taps, 5 for 21 and 6 for 25. Addresses of unused classes answer RESP 3.

STATUS bits:

===  ==============  ==============================================================
Bit  Name            Meaning
===  ==============  ==============================================================
0    PENDING         a COMMIT is waiting to be taken by the filter clock domain
1    BUSY            PENDING, or the filter is still loading the last set
2    BIST_BUSY       START is waiting, or a run has not yet been handed back
3    BIST_DONE       a run completed and BIST_RESULT holds it; 0 while BIST_BUSY
4    BIST_FAIL       OR of BIST_RESULT; 0 while BIST_BUSY
5    REFUSED         sticky: a write was refused
6    GEOMETRY_ERROR  sticky: a COMMIT with WIDTH or HEIGHT out of range was refused
8    SHORT_LINE      sticky: a line ended early (s_axis_tlast before column W-1)
9    LONG_LINE       sticky: a line ran past column W-1
10   EARLY_FRAME     sticky: s_axis_tuser inside a frame
11   NO_FRAME_START  sticky: a pixel without s_axis_tuser between frames
===  ==============  ==============================================================

Bits 5 and 6 clear on a CONTROL write with CLEAR set. Bits 8 to 11 live in the filter clock domain and are read through synchronizers. They clear when the filter domain is reset, and 32 clk cycles after it takes a COMMIT. A bit whose error comes again in the take's cycle or later stays set. Each bit that an error sets is therefore high for at least 32 clk cycles, which the ring domain always samples.

CONTROL actions. Each bit set in one write is an action, taken or refused on its own. The write answers RESP 2 when any of its actions was refused.

- COMMIT sets PENDING. It is refused while BUSY, and refused with GEOMETRY_ERROR when the shadow WIDTH is odd or outside 16 to 1024, or HEIGHT is outside 8 to 1024.
- START requests a BIST run and clears BIST_DONE. It is refused while BIST_BUSY.
- CLEAR clears REFUSED and GEOMETRY_ERROR. When another action of the same write is refused, REFUSED stays set.

CONTROL reads as 0. A COMMIT with bad geometry sets GEOMETRY_ERROR even when it is also refused for BUSY.

Writes to the shadow registers are refused while BUSY. A refused write leaves every register as it was and sets REFUSED.

Concurrent requests
-------------------

Two requests can meet on one register, one SRAM bank or one handshake. The table gives the outcome of every such case as the RTL decides it, the module and signal that decide it, and the testbench run that exercises it. Where the order is free, the row says so. R is the reset release edge defined under Resets below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 20 18

   * - Case
     - Outcome
     - Decided in
     - Test
   * - Shadow write while BUSY
     - Refused with RESP 2 and REFUSED set, and the register keeps its value. The filter domain reads the shadow only from the take to its last load, and BUSY covers that span, so the set being loaded cannot change.
     - dbf_ring, shadow_refused from busy
     - commit
   * - COMMIT while BUSY
     - Refused with RESP 2 and REFUSED set. The set already taken is still applied in full. Software waits for BUSY to clear and commits again.
     - dbf_ring, commit_refused
     - commit
   * - COMMIT with bad geometry
     - Refused, with GEOMETRY_ERROR and REFUSED set. GEOMETRY_ERROR is set even when BUSY refuses the COMMIT as well.
     - dbf_ring, geometry_bad, geometry_error
     - errors (geometry alone). With BUSY as well: none.
   * - CLEAR in a write whose other action is refused
     - The refusal wins. REFUSED stays set, GEOMETRY_ERROR stays set when the refused action is a COMMIT with bad geometry, and the answer is RESP 2.
     - dbf_ring, refused, geometry_error
     - errors sends COMMIT and CLEAR with bad geometry and checks RESP 2. STATUS is not read after that write.
   * - COMMIT and START in one write
     - Each action is taken or refused on its own, and the answer is RESP 2 if either is refused. The filter domain then meets both requests as in the row on COMMIT and BIST together.
     - dbf_ring, commit_action, start_action
     - none
   * - START while BIST_BUSY
     - Refused with RESP 2 and REFUSED set.
     - dbf_ring, start_refused
     - bist
   * - STATUS read right after START, or during a run
     - BIST_DONE and BIST_FAIL read 0 from the START write until the new result has been handed back. BIST_RESULT keeps the last captured result meanwhile.
     - dbf_ring, bist_done and the status masks on bist_busy
     - bist (every STATUS read checks the masks). BIST_RESULT read during a run: none.
   * - Shadow write in the first ring cycle after BUSY falls
     - Taken, and it waits for the next COMMIT. BUSY falls only after the filter domain has made its last load of the set and lowered its acknowledge, and three ring cycles later, so the write cannot reach the set in use.
     - dbf_ctrl, commit_ack held while loading. dbf_ring, busy from commit_ack_sync and commit_settle.
     - commit, apply
   * - COMMIT before the first frame or in a gap
     - Taken as soon as the synchronized request arrives, because the stream is between frames, so the set applies to the next frame that starts. PENDING falls once the set is taken. With the pipeline empty every stage loads in the take cycle, and BUSY falls about six ring cycles after the take.
     - dbf_ctrl, take and apply_all
     - commit
   * - COMMIT during a frame
     - Taken between the frame's last pixel and the next frame's first. The frame in flight is filtered entirely with the old set and the next frame entirely with the new one.
     - dbf_ctrl, take from between_frames (dbf_axis_in, in_frame)
     - commit, apply
   * - COMMIT racing a frame boundary
     - The order is free. The take can fall in any cycle between frames up to and including the cycle that forwards the next frame's first pixel. A request that passes the two-flop synchronizer by then applies to that frame, and a later one to the frame after. Either way each frame uses one set throughout.
     - dbf_ctrl, take from commit_req_sync and between_frames
     - commit (request arriving in each cycle from three before to three after the boundary, between frames and at a frame start, with both outcomes seen)
   * - Take in the cycle that forwards a frame's first pixel
     - The set applies to that pixel as well. The amplitude lookup reads the shadow table and shift while the load is made, and WIDTH and HEIGHT apply from the next cycle, where the input stage first uses them.
     - dbf_amp_weight, lookup_table and lookup_shift. dbf_axis_in, width and height.
     - commit, apply, random
   * - Take while the previous frame is still in the pipeline
     - The input side loads at the take. Each datapath stage loads as the new frame's first window passes it, or every stage loads at once if the pipeline empties before that window arrives.
     - dbf_ctrl, staging, apply_all and marker. dbf_window, pipeline_empty.
     - apply (both kinds), commit, random
   * - Stream error just before the take, or in its cycle
     - The bits clear 32 clk cycles after the take, so an error in a frame's last line reaches STATUS even when a COMMIT waits for that frame's end. A bit set in the take's cycle or later is kept.
     - dbf_axis_in, error_bits and errors_since_take. dbf_ctrl, errors_clear.
     - errors (LONG_LINE, SHORT_LINE and EARLY_FRAME in the last line with a COMMIT waiting). More widths and amounts: port bench, last_line_error.
   * - Next frame's rows 0 and 1 against the drain reads
     - The guard holds pixel (1, c) of the next frame until cycle T+W+c and pixel (2, 0) until T+2W+1. The FIFO fills meanwhile and s_axis_tready falls.
     - dbf_axis_in, guard_block from row1_open and row2_open
     - backtoback, geometry, random, apply, errors
   * - START racing a frame boundary
     - START is taken only between frames, so a frame in progress completes first. The input stage stops in the take cycle, so a next frame's first pixel waiting at the FIFO head is held until the run ends. s_axis_tready stays low through the drain and the run, about 2,600 cycles, and traffic then resumes.
     - dbf_ctrl, bist_take and stop. dbf_axis_in, forward.
     - bist
   * - START while the previous frame drains
     - The run starts once the drain has finished, the pipeline is empty and the line buffer has no write or read in flight.
     - dbf_ctrl, bist_start from pipeline_empty and linebuf_idle
     - bist, bist_fault
   * - COMMIT and BIST together (taken in one cycle, or COMMIT taken while the stream is stopped for BIST)
     - Both are taken. The input side loads at the take, and the datapath loads all at once when the pipeline has emptied, before or during the run. The set applies to the first frame after the run, and BUSY can fall while BIST_BUSY is still high.
     - dbf_ctrl, take, bist_take and apply_all
     - none
   * - BIST against the stream at the SRAMs
     - Each bank's port belongs to BIST only while the run is active, and the stream is stopped with the line buffer idle before it starts, so no stream access meets a BIST access. The line buffer contents are lost, and the next frame's rows 0 and 1 rewrite them before any unmasked use.
     - dbf_sram, port mux on bist_active. dbf_ctrl, stop_next.
     - bist, bist_fault
   * - Bank read against bank write
     - The prefetch read wins. The write waits one cycle, which is always free, and no write is lost.
     - dbf_linebuf, write_go
     - every run with pixel traffic
   * - Write to a word that a prefetch entry holds or is reading
     - The written pair also goes into the entry. When a read returns into the same entry in that cycle, the written data wins, because the read was issued before the write.
     - dbf_linebuf, snoop and capture
     - every run with pixel traffic. Write and read return in one cycle: random, geometry, backtoback, vectors, apply.
   * - rst_n during a pixel transfer
     - A transfer taken on the first edge of reset enters the FIFO and is cleared with the logic one edge later. s_axis_tready is low from that edge.
     - dbf_reset_sync, port_rst_n and logic_rst_n. dbf_axis_in, s_axis_tready.
     - resets
   * - rst_n during an output frame
     - m_axis_tvalid is low from the first edge of reset, so the receiver sees the frame cut off. The next output frame starts at (0, 0) with m_axis_tuser.
     - dbf_edge, m_axis_tvalid on port_rst_n
     - resets
   * - rst_n during the COMMIT handshake
     - The acknowledge drops. With PENDING still high the filter domain takes the set again after the reset, and the second acknowledge reaches the ring within its three-cycle settle, so BUSY shows no gap. A set whose PENDING has already fallen is lost and must be committed again.
     - dbf_ctrl, commit_ack and u_sync_commit. dbf_ring, commit_settle.
     - resets (clk reset in each of 90 clk cycles after COMMIT, and after a take in a gap)
   * - rst_n while a taken set waits for its staged loads
     - Every active register returns to its default. If PENDING is still high, the filter domain takes the set again after the reset. Otherwise the set is lost and software commits again.
     - dbf_ctrl, staging and settle. Active registers in dbf_amp_weight, dbf_weight and dbf_edge.
     - none
   * - rst_n during a BIST run
     - The run is lost. START is still held, so the filter domain takes it again 32 cycles after the reset and runs it in full. The result register keeps its last value.
     - dbf_ctrl, bist_stop, bist_run and bist_ack. dbf_bist, result (no reset).
     - bist (clk reset 1,000 cycles into a run)
   * - rst_n around the BIST acknowledge
     - If the ring has not seen the acknowledge, the run is repeated as in the row above and its result is captured. If it has, it captures the result, clears START and sets BIST_DONE, and the filter domain, whose START synchronizer stays in reset for 32 cycles after the reset, sees START low and does not run again. Either way exactly one result is captured, and BIST_DONE never reads 1 while the stream is stopped for a run. Release 1.0 started a second run in this case.
     - dbf_ctrl, u_sync_bist held in reset by bist_held. dbf_ring, bist_ack_rise.
     - resets and bist (clk reset released in steps of 3 clk cycles from 36 cycles before the acknowledge to 36 after, at two phases of ring_clk)
   * - ring_rst_n during a packet
     - The packet is lost and ring_out_valid is low. A write in it changes no register, also when it is sampled on the first edge of the reset. The filter domain keeps running.
     - dbf_ring, ring_out_valid, shadow_write
     - resets, with writes to WIDTH and AMP_TABLE sampled on the reset's first edge. Writes to every shadow register: port bench, ring_reset_write.
   * - ring_rst_n during the COMMIT handshake or the loads
     - PENDING clears. A set that the filter domain has taken is still loaded in full. BUSY stays high until the filter's acknowledge has fallen, because the acknowledge synchronizer resets to 1 and the filter holds its acknowledge for at least 32 clk cycles. A set not yet taken may or may not be applied, so software commits again.
     - dbf_ring, commit_req and u_sync_commit_ack. dbf_ctrl, commit_held.
     - resets (ring reset in each of ten ring cycles after COMMIT, and inside the load span)
   * - ring_rst_n during a BIST run
     - The run completes and START, BIST_DONE and BIST_RESULT clear, and BIST_BUSY reads 0 while the run goes on. A START written meanwhile is taken and gets that run's result: the ring captures it, clears START and sets BIST_DONE, and no run of its own is made. The filter domain holds its acknowledge until BIST_DONE comes back, and the ring takes an acknowledge that is high after its reset as a rising edge, so the result is captured and BIST_DONE reads 1, however long the reset. In release 1.0 a run whose acknowledge rose less than about two ring cycles after the reset's release, or during the reset, was not captured.
     - dbf_ring, u_sync_bist_ack (reset to 0), bist_ack_last and bist_ack_rise. dbf_ctrl, u_sync_bist_captured.
     - bist_fault (ring reset released in 1.25 ns steps from 31.25 ns before the acknowledge to 31.25 ns after, at two phases, and three releases earlier in the run)
   * - Both resets
     - Each domain as in the rows above. The active registers hold their defaults and no request is pending. Every level between the domains falls at once with its reset input, so a request from before the resets is never taken, with both at their minimum in either order and at any phase of the clocks.
     - dbf_reset_sync in each domain. dbf_ring, commit_req, bist_req and bist_done. dbf_ctrl, commit_ack and bist_ack. dbf_axis_in, errors.
     - resets, also with a COMMIT waiting for a frame's end at four phases. More phases and orders, and power-up from random states: port bench, both_resets.

Resets
------

Both resets are asynchronous and active low. Each must stay low for at least four cycles of its own clock, with that clock running. The reset of one domain does not reset the other.

================  ===========================================================================================================================================================================================================================================================
Event             What is seen
================  ===========================================================================================================================================================================================================================================================
rst_n falls       From the first clk edge with rst_n low, s_axis_tready and m_axis_tvalid are low.
rst_n rises       Let R be the first clk edge that samples rst_n high. s_axis_tready goes high at edge R+2, so the first transfer can be taken at edge R+3.
ring_rst_n falls  From the first ring_clk edge with ring_rst_n low, ring_out_valid is low.
ring_rst_n rises  Let R be the first ring_clk edge that samples ring_rst_n high. Packets sampled at edges R and R+1 are lost, and the node takes and answers packets from edge R+2 on. In the answers at edges R+2 and R+3, STATUS shows BUSY and BIST_BUSY, until the acknowledges from the filter domain have been resampled, and bits 8 to 11 read 0.
================  ===========================================================================================================================================================================================================================================================

Scan
----

In shift mode scan_en and test_mode are high, both clocks run at 10 ns and both resets are held inactive. There are eight chains, scan_in[k] to scan_out[k]. Chains 0 to 6 are clocked by clk and chain 7 by ring_clk. The scan cells have an inverted output, so each chain inverts the shifted data once for every cell in it. The chain list with its lengths is written by the flow.
