Run 19: releases 1.0 and 1.1 rebuilt from their release commits
==============================================================

Run 19 rebuilt both earlier releases with ``make release-1.0`` and ``make release-1.1`` (``THREADS=8``, one job each, the two side by side) on 2026-12-26. Each target exports its release commit with ``git archive`` into build/release/VERSION and runs that commit's own ``make signoff`` there, as its README states. No lock folder lies beside those trees, so sign-off's lock check reads N/A in both, as in runs 15 and 17.

===========  ========  ==============================================================================================
Release      Commit    Verdicts
===========  ========  ==============================================================================================
1.0          c7ee233   ``SIGNOFF PASS dbf: 29 passed; not applicable: lock, frozen, antenna, levels, faults``; own checks: check-floorplan, scan-shift, four-state, module-equiv, the hand-off harness and the clock report passed
1.1          c873aba   ``SIGNOFF PASS dbf: 29 passed; not applicable: lock, frozen, antenna, levels, faults`` and ``SIGNOFF PASS dbf_eco1: 30 passed; not applicable: lock, antenna, levels, faults``; own checks passed on both layouts (15 targets on the ECO'd one)
===========  ========  ==============================================================================================

Both record checks compared the figures of their commit's runs/signoff.csv (24 of 24), and every rebuilt check held the committed views equal (10 items at 1.0, 13 at 1.1). The 1.0 layout came out byte for byte as in run 17 from both commits (final.def and final.v of build/release/1.0, build/release/1.1 and run 17's build folder have equal digests), and so did the ECO'd layout of 1.1.

Not done: the release runs (``--release``) were not repeated; runs 15r and 17r hold them.
