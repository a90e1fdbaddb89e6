Run 18: the 1.2 GHz speed grade
===============================

Run 18 builds release 2.0, a new layout of the 1.1 function with clk at 833 ps (configuration dbf_1200), from the 1.1 RTL with eco1's patch folded in and the locked bench of 1.1. Runs 18a to 18t are the placements and the tree that decided the RTL, run 18 the full flow and its sign-off, and run 18s the dry metal-only ECO.

Starting point
--------------

At 833 ps the register-to-register slack of the 1.0 layout is its slack at 889 ps less 56 ps, since uncertainty and derates do not change. The 1.0 sign-off timing at SS (``make signoff`` from a clean checkout of 20fff99, func) has::

    Startpoint: u_axis_in/read_pointer$_SDFF_PN0_
    Endpoint: u_linebuf/g_slot[1].g_entry[1].u_gate/u_icg_copy_3
         4    3.4702    0.0552    0.0826    0.3653 ^ u_axis_in/read_pointer$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
         7    5.7099    0.0395    0.0440    0.4093 ^ u_axis_in/place2866/Y (BUFx2_ASAP7_75t_L)
         2    2.1647    0.0184    0.0246    0.4339 ^ u_axis_in/_0973_/Y (AND2x2_ASAP7_75t_SL)
         1    0.7707    0.0490    0.0151    0.4490 v u_axis_in/_0974_/Y (AOI221x1_ASAP7_75t_SL)
                                            0.0186   slack (MET)

which is -37.4 ps at 833 ps, and u_weight/range_shift to 96 tap registers at +28.0 ps, -28.0 ps at 833 ps. The read pointer selects the head's fields through a mux before the forward decision, and one range shift register drives the shifters of all 21 taps.

Placements before the freeze
----------------------------

Each placement runs synthesis at 833 ps, floorplan, scan, grid, global placement, stitching and repair (setup margin 20 ps from run 18b on), with the 240 spare cells placed before repair. Slack is with ideal clocks, 5% OCV and 27 ps uncertainty at SS.

====  ==================================================================  =========  ================================================================
Run   RTL                                                                 Setup SS   Worst path
====  ==================================================================  =========  ================================================================
18a   FIFO as head and tail registers; range shift copy in each tap       +12.9 ps   u_ctrl/u_sync_commit/sync_out, take, shadow table select, u_linebuf/even_pixel[18]
18b   both amplitude tables looked up, the take on the last mux            +11.3 ps   u_ctrl/u_sync_bist/sync_out, stop, forward, consume, pop, u_linebuf/g_slot[3].g_entry[0].stored[3]
18c   prefetch entries select their data by the write match               +47.4 ps   u_axis_in/head to scan_out[2] (port); +62.7 ps register to register
====  ==================================================================  =========  ================================================================

In 18a synthesis had folded the take into the table lookup, so the take arrived early in it. In 18b the two lookups stand in instances of their own, which synthesis keeps apart. The path of 18b ended on the 56-bit data select of a prefetch entry, whose pop term the data does not need: an entry popped in a cycle is never captured in it, which an assertion in dbf_linebuf now holds. The range shift paths moved from -28.0 ps (1.0 at 833 ps) to +62.7 ps.

After the tree (run 18t, 4_cts) setup at SS was +30.2 ps and hold at FF +6.3 ps, with 808 hold buffers, and the RTL was frozen again there. Placed utilization was 53.1% of the L with the spares, and SLVT 24.4% of cells.

First route
-----------

The first full layout (run 18g, commit 6766e76) routed with no marker, and its first ECO round on the routed extraction read setup +10.3 ps and hold +7.9 ps at SS and FF. Sign-off's electrical check failed on one net in both modes::

    fail slew/func/FF: 16 pins over; worst u_linebuf/g_bank[7].u_sram/_163_/A2 0.2113 ns (at most 0.187)

One TIELOx1 drove all 64 constant write-data pins of the eight SRAMs (the upper nibble of each pixel's half word) over 65 loads, and its wire reached the far banks with a 211 ps edge. The 1.x layouts had the same net at 889 ps and met the Liberty's 320 ps. The repair stage now gives every constant pin a tie cell of its own (``repair_tie_fanout``, 322 TIELO and 6 TIEHI), which costs 14.3 um2. At global route the hold and shift-mode repairs had taken setup from +15.2 to +3.1 ps, so a last setup repair to the 15 ps margin follows them (+15.0 ps after it).

Second route and its sign-off
-----------------------------

Run 18 (commit a9d14e6) routed with no marker, and both ECO rounds made no edit: setup +21.5 ps at SS, hold +7.9 ps at FF, no slew or capacitance over the limits. ``signoff run signoff/dbf_1200.toml --record`` on it passed 28 checks and failed one::

    FAIL  rtl          5 of 6 items passed, 838 s
            fail registers: 5 of 6699 registers' next states differ from the RTL: u_tree.apply, u_window.in_active[10], u_window.in_active[11], u_window.in_active[12], u_window.in_active[13]
            note: 1 registers of the RTL have no partner: u_window.owed_row_ok[2]

The item passed on the synthesized netlist and on the databases of the floorplan, scan swap and global placement stages, and failed from scan stitching on, where only the scan inputs and the chain-end buffers change. Two registers lay behind it. owed_row_ok[2], the centre row's owed flag, is always 1, and synthesis removed it. u_tree.apply[9] drove nothing (the edge unit takes the marker at P8), and synthesis kept it in its module, so stitching put its output into a chain. Both went from the RTL (commit 2f84d50), and the item passed on a stitched database of that RTL. The figures that the run recorded were discarded.

.. image:: dbf_overview.png

The pictures in runs/ were drawn from run 18's layout (commit 1f20bf7) and again from release 2.0's layout (run 21), which they now show, with the 15 spare groups in red (``make pictures``).

Dry metal-only ECO
------------------

Run 18s, ``make spare-eco`` on run 18's layout: the spare BUFx2 spare_02_03 went between u_ring/_0841_ and the D pin of u_ring/refused, 6.9 um from it, and the three nets whose pins changed lost their wires. The detailed router took 31 minutes at 4 threads, left no marker, and moved 17 more nets' wires. Sign-off on the result (``--only frozen,equiv``)::

    PASS  equiv        6 of 6 items passed, 58 s
    PASS  frozen       5 of 5 items passed, 72 s

with base_layers, ports, pins, pin_order and outline unchanged, cells added, removed, resized and moved 0, and nets_rerouted 20.
