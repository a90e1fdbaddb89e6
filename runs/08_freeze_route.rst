Run 08: frozen RTL on its own outline
=====================================

The RTL was frozen and the outline set from its placed area (doc/spec.rst, "Outline and utilization"): 214.8 x 134.25 um, with 12,119.8 um2 of cells, taps and SRAMs filling 53.0% of the L. The flow of run 04 was changed where runs 05 to 07 pointed, and the whole flow ran again from floorplan (``make finish THREADS=8``, synthesis unchanged). The flow is that of commit 9f091a8.

Changes
-------

- Clock tree. The SRAM pins that lie more than 15 um from their leaf driver (banks 0 to 3, and bank 6 at 17.6 um) now hang on a BUFx12 beside that driver, so the far pins and their wire no longer load a register leaf.
- Margins. Hold repair uses 10 ps after the tree and 12 ps at global route, in both modes, where 5 ps left -1.3 ps on extracted wires. Electrical repair keeps 10% of slew and capacitance in hand.
- ECO stage. It repairs on the routed wires' extraction and no longer carries the SRAM clock edit. finish now reads its database.
- The L-core area and the router marker count each come from one proc in flow/setup.tcl.

Stages
------

==============  ========  =====================================================
Stage           Time      Result
==============  ========  =====================================================
3_3_placed      66 s      +48.4 ps at SS, 53.0% over the L
4_cts           361 s     3,866 + 2 hold buffers, 116 buffers on scan_en, 4 SRAM clock buffers
5_1_grt         510 s     no overflow, 336 mm, 4 buffers and 601 hold buffers
5_2_route       3,298 s   0 DRC markers after six iterations, 0 antenna violations
6_1_eco         122 s     nothing to repair, database passed through
6_final         132 s     GDS streamed
==============  ========  =====================================================

::

    stage       mode   corner  setup wns  hold wns
    4_cts       func   ss           4.2      16.0
    4_cts       func   ff         282.9       8.2
    5_1_grt     func   ss           4.1      22.2
    5_1_grt     func   ff         271.8      12.0
    6_final     func   ss          23.8       9.5
    6_final     func   ff         279.9       1.2
    6_final     shift  ff         657.8       1.2

ECO route
---------

Before this route finished, the ECO stage was tried on run 04's routed database with the wires of every cell within 2 um of a changed cell destroyed as well (2,098 cells, 2,976 nets). The router stopped in its second pass with DRT-1231 on the same pin as in run 07 (``u_linebuf/g_slot[1].g_entry[1].stored[3]/D``). On this run's route, with a 4 ps hold margin, the stage added one hold buffer and stopped in the first pass on a scan enable pin far from it::

    [ERROR DRT-1231] Pin u_weight/g_tap\[5\].u_tap/depth_p1\[10\]$_SDFF_PN0_/SE does not have access point

The incremental router on this block therefore cannot be steered by choosing nets. The stage now routes every signal wire again along the kept guides once it has changed anything, which costs a detailed route. It repairs only what sign-off would fail (no hold margin), because its timer read -1.343 ps on run 04's worst hold path, exactly what sign-off read. On this route it found no endpoint under 0 ps (worst +1.21 ps) and no slew over the limit, so it changed nothing and routed nothing.

Sign-off
--------

``make own-checks`` passed on the final netlist (floorplan and scan targets, scan shift through all eight chains, and the four-state run, now on the final netlist too). ``signoff run signoff/dbf.toml -j 8 --record`` ran in full::

    SIGNOFF FAIL dbf (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical, record

Slack, clocks, electrical and record failed only because their pending rows had nothing left under them. The three timing items of runs 05 and 06 are closed, and runs/signoff.csv was written (it is written again from the run that closes IR):

=====================  =========  =========
Figure                 Run 06     Run 08
=====================  =========  =========
setup slack            +28.1 ps   +23.8 ps
hold slack             -1.3 ps    +1.2 ps
clock slew at TT       69.5 ps    51.3 ps
data slew (worst)      331 ps     285 ps
clock skew             87.5 ps    67.9 ps
port skew              33.5 ps    21.3 ps
power, virus workload  77.9 mW    78.5 mW
static IR drop, VDD    2.37%      2.45%
placed cells           50,506     52,354
cell area              6,931 um2  7,071 um2
=====================  =========  =========

Two checks failed on their own:

- ir: ``drop/VDD: 2.4471 % (at most 2.4), 17.1 mV at clkbuf_1_0__f_u_weight/g_tap[5].u_tap/stage_clock[4] (203.85, 33.21)``. The drop along the south strip at y = 25 um rises from 2.8 mV under the VDD bump at x = 125 um to 15 mV at the east end, 85 um from it, with no VDD bump east of it (the bump at x = 175 um is VSS and the one at y = 75 um lies over the notch). The lateral path is mostly the M8 straps. Run 09 widens M6 to 0.544 um at twice the density. On this placement, with the flow's own estimate (flow/ir_floorplan.tcl, SS, activity 0.2), that lowered the east end from 6.3 to 5.0 mV and the west SRAM hot spot from 9.0 to 6.6 mV.
- rtl: ``75 of 6651 registers' next states differ from the RTL: u_tree.apply, u_div.g_digit[1].g_carry.remainder_q[0] ...``. The same check passed on run 06's netlist, which came from the same synthesized netlist, and a second ``--only rtl`` run on this layout failed the same way. The registers that it could not pair (the divisor pipeline's bit 0, which synthesis removed, and what follows it) differ from run 06's list. The equiv check proved the final netlist equal to the synthesized one, and gatesim passed all 24 bench items on it. We take this as a fault of the check's register pairing, not of the netlist.

Not run here: DRC beyond the 62 windows that the deck samples, and any ECO route (nothing to repair).
