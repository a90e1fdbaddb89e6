Run 17: release 1.1
===================

Run 17 is ``make -j2 signoff`` from a clean checkout: a fresh clone of commit 2f4e57f outside the working tree, build/ empty, under ``env -i`` with only HOME, PATH, TMPDIR and LANG set. It builds the 1.0 layout from synthesis, the ECO'd layout on it, the views of both, and runs the own checks and the sign-off command on each. While the 1.0 layout was being built, the clone was brought forward (``git pull --ff-only``) to commit 7e95c02, which adds the dbf_eco1 record (runs/signoff.csv) and the several-pattern fix of the slew report and changes no input of either layout. The run took 109 minutes and ended::

    own checks: check-floorplan ... clock-report passed on build/dbf/final.v
    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  slack        42 of 42 items passed, 104 s
    PASS  drc          3 of 3 items passed, 663 s
    PASS  rtl          7 of 7 items passed, 773 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dbf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    handoff ir: VDD 1.67%, VSS 1.68%, 74.3 mW
    own checks: check-floorplan ... clock-report slew-check liberty-compare liberty-compare-fails passed on build/dbf_eco1/final.v
    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  slack        42 of 42 items passed, 108 s
    PASS  frozen       6 of 6 items passed, 135 s
    PASS  drc          3 of 3 items passed, 858 s
    PASS  rtl          7 of 7 items passed, 974 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dbf_eco1: 30 passed; not applicable: lock, antenna, levels, faults
    handoff ir: VDD 1.67%, VSS 1.68%, 74.3 mW

The lock check has nothing to compare in a clone outside the project's working tree, so it reads not applicable there; the release run below ran it. The frozen check of dbf freezes nothing and reads not applicable.

Same layouts as the working builds
----------------------------------

==========================  ===========================================================
File                        Run 17 against the working builds (run 15 and run 16)
==========================  ===========================================================
build/dbf, 1_synth.v        byte for byte
build/dbf, 2_1 to 4_cts     databases byte for byte
build/dbf, final.def, .v    byte for byte
eco1_held.def               byte for byte
eco1_routed.def             byte for byte (the 82 nets' routes)
eco1 scan_chains.txt        byte for byte
build/dbf_eco1, final.def   byte for byte
views/                      all 13 committed views byte for byte
views/1.0/                  the 7 compared byte for byte; all 13 pass the rebuilt check
==========================  ===========================================================

The patched copy's synthesized netlist differs from the working build's only in the source-file attributes, which name the checkout's path.

Release run (17r)
-----------------

``signoff run signoff/dbf_eco1.toml --release -j 12`` on run 17's ECO'd layout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 132 s
    PASS  drc          3 of 3 items passed, 599 s
    PASS  rtl          7 of 7 items passed, 703 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dbf_eco1: 31 passed; not applicable: antenna, levels, faults

It ran in the working tree (commit 058e435 and later, whose flow inputs are those of 2f4e57f), with build/ pointing at run 17's build folder, so that the lock was compared; report.json says "release": true. It compared against runs/signoff.csv and wrote nothing.

Hand-off corrections
--------------------

The hand-off checks that release 1.1 adds ran on both layouts in run 17, and by hand on the 1.0 views before the corrections:

============================  ========================================  ==============================================
Check                         1.0 views as released                     views of release 1.1 and views/1.0/
============================  ========================================  ==============================================
SDC views in a plain STA      source /opt/signoff/sdc.tcl, unreadable   every port within 0.001 ps of the sign-off SDC
chip router to every LEF pin  0 of 143 (``DRT-0073``, no access point)  143 of 143, 0 markers, 15 s
shift Liberty, clk reference  u_tree/out_mass[13] at 278.0 ps (SS)      the sign-off's register, 295.9 ps (SS)
============================  ========================================  ==============================================

The one-pitch gap (48 nm) that 1.0 left round each pin is less than the 72 nm that M4 and M5 want next to wide metal, and the obstruction counts as wide, so the router found no legal access to any pin. The 1.0 shift views had been timed with the kit's clock gate arc, whose condition turns the arc off when scan_en holds the gate open, so every register behind a gate lost its clock and another register became the clock reference.
