Runs
====

One row per run that reached a stage. Slack and hold are at the SS corner for setup and the worst corner for hold, in ps, with 5% OCV and 27 ps setup uncertainty. Before the clock tree the clocks are ideal. Area is standard-cell area without macros.

===  ==========  =======  ==================  =====  ===  ====  ========  ===  ========  =========================================================================================
Run  Date        Commit   Stage reached       WNS    TNS  Hold  Overflow  DRC  Area um2  Notes
===  ==========  =======  ==================  =====  ===  ====  ========  ===  ========  =========================================================================================
01   2026-12-25  86ece3a  placed (3_3)        +43.0  0    +4.9  -         -    6,392     TAPS 13, 214.6 x 134.1 um, 53.1% over the L
01g  2026-12-25  86ece3a  global route probe  +10.7  0    -     0         -    6,392     global-route parasitics on the placed database
02   2026-12-25  af928a5  IR at floorplan     -      -    -     -         -    5,991     static drop 1.43% VDD, 1.49% VSS at SS, estimated activity
03   2026-12-25  86ece3a  clock tree (4_cts)  +2.8   0    +2.9  -         -    6,923     built tree, SRAM clocks on the register tree
03g  2026-12-25  86ece3a  global route (5_1)  +5.8   0    +2.2  0         -    6,941     repair on global-route parasitics
04   2026-12-25  1983289  clock tree (4_cts)  +26.0  0    +3.2  -         -    6,909     full flow from synthesis, shift pass included
04g  2026-12-25  1983289  global route (5_1)  +8.2   0    +3.6  0         -    6,932     55.5% over the L
04r  2026-12-25  1983289  final (GDS)         +28.1  0    -1.3  0         0    6,931     extracted wires, two scan links miss hold at FF
05   2026-12-25  1983289  sign-off (parts)    +28.1  0    -1.3  0         0    6,931     every group in five parts; hold, clock slew and data slew open
06   2026-12-25  1983289  sign-off (whole)    +28.1  0    -1.3  0         0    6,931     25 checks pass; slack, clocks, electrical open; record missing
07   2026-12-25  d05db98  ECO route (failed)  -      -    -     -         965  -         DRT-1231 in the second pass; finish keeps the routed database
08   2026-12-25  9f091a8  placed (3_3)        +48.4  0    +4.8  -         -    6,394     frozen RTL, 214.8 x 134.25 um, 53.0% over the L
08c  2026-12-25  9f091a8  clock tree (4_cts)  +4.2   0    +8.2  -         -    7,026     SRAM clock buffers, hold margin 10 ps
08g  2026-12-25  9f091a8  global route (5_1)  +4.1   0    +12   0         -    7,071     hold margin 12 ps, slew and capacitance margin 10%
08e  2026-12-25  -        ECO route (failed)  -      -    -     -         -    -         neighbour-net reroute, never committed; one buffer; DRT-1231 on a scan enable pin
08s  2026-12-25  9f091a8  sign-off (whole)    +23.8  0    +1.2  0         0    7,071     slack, clock slew, data slew closed; IR 2.45% and rtl open
09   2026-12-25  3044d9e  placed (3_3)        +41.7  0    +4.8  -         -    6,393     M6 straps 0.544 um at 2.7 um
09c  2026-12-25  3044d9e  clock tree (4_cts)  +2.8   0    +7.8  -         -    7,030     3,917 hold buffers
09g  2026-12-25  3044d9e  global route (5_1)  +2.7   0    +12   0         -    7,084     M6 usage 9.4%
09s  2026-12-25  3044d9e  sign-off (whole)    +13.0  0    +3.6  0         0    7,084     IR 1.90% passes; clock slew 61.4 ps on 3 pins; rtl open (tool)
10   2026-12-25  031726c  sign-off (whole)    +16.5  0    -1.4  0         0    7,084     ECO: 7 clock pins on 2 new buffers, all wires rerouted; clock slew 45.6 ps; one hold miss
11   2026-12-25  6cb979a  placed (3_3)        +35.1  0    +9.8  -         -    6,430     divider without the duplicate bit; scan order by clock gate; rtl item passes here
11a  2026-12-25  -        global route (5_1)  +0.2   0    +12   0         -    6,730     tree trial a (record 11); 4_cts +8.2; settings not committed
11b  2026-12-25  -        clock tree (4_cts)  +5.3   0    +8.6  -         -    6,694     tree trial b; gates sized by load from ICGx2
11c  2026-12-25  -        global route (5_1)  +0.7   0    +12   0         -    6,711     tree trial c; SRAMs on the gate tree, clock pin buffers
11d  2026-12-25  -        global route (5_1)  +0.1   0    +12   0         -    6,732     tree trial d; SRAM clock edge 85 ps at TT on the estimate
11t  2026-12-25  6cb979a  clock tree (4_cts)  +16.4  0    +8.7  -         -    6,712     planned tree; 400 gate copies; 590 hold buffers (run 10: 3,917)
11g  2026-12-25  6cb979a  global route (5_1)  +15.4  0    +12   0         -    6,731     setup repaired to 15 ps
11s  2026-12-25  a635ab3  sign-off (whole)    +16.7  0    +4.4  0         0    6,731     no ECO edit; netlist unreadable (name clash), port skew, SE slew
12   2026-12-25  7665435  sign-off (whole)    +21.0  0    +5.0  0         0    6,731     SIGNOFF PASS, 29 checks; no ECO edit, no moved clock pin; rtl passes
12c  2026-12-25  a952e35  sign-off (whole)    +21.1  0    +5.2  0         0    6,731     clean checkout, env -i; 28 checks pass, rebuilt fails: routes differ from run 12 (stitch order)
13   2026-12-25  205c69a  ECO (failed)        +20.9  0    +5.0  0         0    6,731     stitch by name; two rebuilds identical through routing; scan enable slew 340 ps at tap 5
14   2026-12-25  e60d1fd  sign-off (whole)    +18.6  0    +5.7  0         0    6,736     SIGNOFF PASS; 25% slew margin on the scan enable at global route; no ECO edit
15   2026-12-26  11f7d36  sign-off (whole)    +18.6  0    +5.7  0         0    6,736     clean checkout, env -i, make signoff: SIGNOFF PASS, 29 checks; own checks pass; layout equal to run 14's
15r  2026-12-26  11f7d36  sign-off (release)  +18.6  0    +5.7  0         0    6,736     signoff --release on run 15's layout: SIGNOFF PASS, 30 checks (lock compared); release 1.0
16a  2026-12-26  -        ECO route (failed)  -      -    -     -         -    -         eco1, changed nets routed in place, never committed: DRT-1231 on an untouched scan enable pin of tap 7
16b  2026-12-26  -        sign-off (whole)    +16.2  0    +5.9  0         0    6,738     eco1, every wire routed again, never committed: 30 checks pass; arcs moved up to 14.5 ps; 19,669 nets rerouted
16c  2026-12-26  f25f831  sign-off (whole)    +17.0  0    +5.6  0         13   6,738     eco1, changed nets routed with the rest held: arcs within 0.95 ps; 13 corner-spacing markers
16   2026-12-26  2f4e57f  sign-off (whole)    +17.0  0    +5.6  0         0    6,738     eco1 with corner keep-outs: SIGNOFF PASS, 30 checks, recorded; arcs within 0.89 ps
17   2026-12-26  2f4e57f  sign-off (whole)    +17.0  0    +5.6  0         0    6,738     clean checkout, env -i, make -j2 signoff, both layouts: SIGNOFF PASS dbf 29, dbf_eco1 30; own checks pass
17r  2026-12-26  2f4e57f  sign-off (release)  +17.0  0    +5.6  0         0    6,738     signoff dbf_eco1 --release on run 17's layout: SIGNOFF PASS, 31 checks (lock compared); release 1.1
18a  2026-12-26  -        placed (3_3)        +12.9  0    +9.4  -         -    6,397     dbf_1200 at 833 ps, never committed: FIFO head and tail, range shift copies, 240 spares; take to amplitude lookup worst
18b  2026-12-26  -        placed (3_3)        +11.3  0    +8.2  -         -    6,381     never committed: both amplitude tables looked up; BIST stop to prefetch data select worst
18c  2026-12-26  6766e76  placed (3_3)        +47.4  0    +7.0  -         -    6,408     prefetch data selected by write match: +62.7 register to register; 53.1% over the L; SLVT 24.4%
18t  2026-12-26  6766e76  clock tree (4_cts)  +30.2  0    +6.3  -         -    6,722     after the tree, 808 hold buffers; RTL frozen again here
18g  2026-12-26  6766e76  ECO round 1         +10.3  0    +7.9  0         0    6,753     first route; sign-off electrical fails on one TIELO net to 64 SRAM pins (211 ps over 187)
18   2026-12-26  a9d14e6  sign-off (whole)    +21.5  0    +7.9  0         0    6,768     tie cell per constant pin, setup again at global route: 28 checks pass, rtl fails on two dead registers
18s  2026-12-26  a9d14e6  dry metal-only ECO  -      -    -     -         0    6,768     spare BUFx2 into a ring net on run 18's layout: frozen (base layers) and equiv pass, 20 nets rerouted
19a  2026-12-26  c7ee233  sign-off (whole)    +18.6  0    +5.7  0         0    6,736     make release-1.0: SIGNOFF PASS dbf, 29 checks; own checks pass; layout equal to run 17's
19b  2026-12-26  c873aba  sign-off (whole)    +17.0  0    +5.6  0         0    6,738     make release-1.1: SIGNOFF PASS dbf 29 and dbf_eco1 30; own checks pass; layouts equal to run 17's
20a  2026-12-26  2f84d50  ECO round 2         -6.3   -    +6.1  0         0    -         clean checkout: placed +21.3, tree +17.4, global route +17.0, routed -21.4; rounds to zero left -10.5 and -6.3
20b  2026-12-26  c692fd0  ECO round 1         -16.9  -    +4.9  0         0    -         same checkout, rounds to a 15 ps margin: repaired to +15.2, the reroute gave -16.9 and 3 pins 2.4 ps over 187 ps
20c  2026-12-26  72f1452  ECO round 1 (fail)  -      -    -     -         -    -         same checkout, only the 55 touched nets routed among kept wires: DRT-1231 on an untouched pin; reverted
21   2026-12-26  f2080c9  sign-off (whole)    +15.2  0    +6.1  0         0    6,968     run 20's checkout, ECO round 1 by 19 threshold-voltage swaps, no wire routed again: --record SIGNOFF PASS, 29 checks
21c  2026-12-26  83950fe  sign-off (whole)    +15.2  0    +6.1  0         0    6,968     make signoff from a fresh clone of f2080c9 (empty folder): SIGNOFF PASS, 29 checks; own checks pass; layout equal to run 21's
21r  2026-12-26  84d86d8  release run         +15.2  0    +6.1  0         0    6,968     signoff run --release on run 21c's layout: SIGNOFF PASS, 30 checks, lock compared, nothing pending
21t  2026-12-26  84d86d8  dry metal-only ECO  -      -    -     -         33   6,968     run 21s, first try on run 21's layout: DRT-1231, retried in the stopped session; 33 spacing markers (log), report path lost; not counted
21s  2026-12-26  14c5a05  dry metal-only ECO  -      -    -     -         0    6,968     spare BUFx2 into a ring net on the release layout: DRT-1231 once, second attempt clean; frozen (base layers) and equiv pass, 23 nets rerouted
21e  2026-12-26  5a486e5  ECO rounds          +15.2  -    +6.1  0         0    -         run 21c's checkout after the eco.tcl comment change: same 19 swaps, both ECO databases byte for byte as before
22a  2026-12-27  e2177b0  port bench (RTL)    -      -    -     -         -    -         release 2.0's RTL: both_resets 27 of 216, last_line_error, ring_reset_write and 3 power-ups fail; e2177b0: 44 of 44 pass
22   2026-12-27  e2177b0  sign-off (whole)    +34.3  0    +7.1  0         0    6,772     placed +30.8, tree +31.3, global route +15.5; ECO rounds change nothing; --record FAIL on lock and crossings (configuration)
22c  2026-12-27  9458c04  sign-off (whole)    +34.3  0    +7.1  0         0    6,772     make signoff from a fresh clone of e2177b0 (empty folder): SIGNOFF PASS, 29 checks; own checks pass; layout equal to run 22's
22r  2026-12-27  cced99c  release run         +34.3  0    +7.1  0         0    6,772     signoff run --release on run 22c's layout: SIGNOFF PASS, 30 checks, lock compared, nothing pending
22f  2026-12-27  aca6899  release run         +34.3  0    +7.1  0         0    6,772     --release again after the bench steps for the three defects: SIGNOFF PASS, 30 checks; release 2.1's commit
22s  2026-12-27  9458c04  dry metal-only ECO  -      -    -     -         0    6,772     spare BUFx2 into a ring net on run 22's layout: first attempt clean; frozen (base layers) and equiv pass, 17 nets with changed wires
===  ==========  =======  ==================  =====  ===  ====  ========  ===  ========  =========================================================================================

Records: 01_trial_placement.rst, 02_ir_floorplan.rst, 03_clock_tree.rst, 04_route.rst, 05_signoff_first_final.rst, 06_signoff_full.rst, 07_eco_first.rst, 08_freeze_route.rst, 09_grid_m6.rst, 10_eco_clock_slew.rst, 11_clock_tree_plan.rst, 12_signoff_pass.rst, 13_deterministic_rebuild.rst, 15_release.rst, 16_eco1.rst, 17_release_1_1.rst, 18_speed_grade.rst, 19_release_rebuilds.rst, 20_release_2_0.rst, 21_release_2_0.rst, 22_release_2_1.rst. The choice of TAPS is in trial_synthesis.rst. dbf_layout.png (all routing), dbf_overview.png (outline, SRAMs, cell area, spare groups and pin groups) and dbf_clock_tree.png show the layout of release 2.1 (run 22, commit e2177b0, equal to run 22c's); dbf_eco1.png shows release 1.1's ECO. Records of earlier runs that embed these pictures now show run 22 too.
