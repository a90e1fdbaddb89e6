Run 10: ECO round for the clock-pin slew
========================================

Run 09 missed the 60 ps clock-pin slew at TT on three registers of one tap 12 leaf. The ECO stage (flow/eco.tcl, commit 031726c) now finds every register clock pin above 57 ps at TT on the routed wires' extraction and moves it onto a BUFx4 placed among those pins, then repairs slew and hold, legalizes only the new cells, and routes every signal wire again along the kept guides. It ran on run 09's routed database (``make finish THREADS=8``).

.. image:: dbf_layout.png
   :width: 600

::

    eco: u_bist/bist_addr\[3\]$_SDFFE_PP0P_ clock on clock_slew_buffer_0 from clknet_3_7__leaf_u_bist\/sequence_clock
    ...
    eco: u_weight/g_tap\[12\].u_tap/amp_weight_p2\[7\]$_DFF_P_ clock on clock_slew_buffer_1 from clknet_2_2_0_u_weight\/g_tap\[12\].u_tap\/stage_clock\[2\]
    eco: 2 cells changed, 52251 nets routed again
    eco: 0 router DRC markers

Four BIST registers between 57 and 58 ps were moved as well. The full detailed route took 43 minutes (seven iterations, 13,519 markers after the first, none after the last, 22 GB peak), about as long as the route stage, and stopped on no DRT-1231.

Sign-off
--------

``signoff run signoff/dbf.toml -j 8 --record`` and ``make own-checks`` (module-equiv included) ran on the result. The own checks passed. Sign-off::

    SIGNOFF FAIL dbf (not signed off): 25 passed; failed: slack, clocks; open: rtl

Clocks failed only on its stale pending row: the clock-pin slew is now within 60 ps at TT. Slack failed on one endpoint, which the ECO itself made::

    hold/func/FF: -0.001419 ns (at least 0), u_weight/g_tap[12].u_tap/amp_weight_p1[5]$_DFF_P_/QN to u_weight/g_tap[12].u_tap/amp_weight_p2[1]$_DFF_P_/SI

That register is one of the three on the new buffer, so its capture clock is later than before. The stage repaired hold right after the edit, when the new branch had no extracted wire and the old leaf still carried its extracted load, and found nothing under 0 ps. The flow's own report on the rerouted wires shows the same -1.4 ps. The repair has to see the edit with wires on it: a second round on the rerouted database, or a hold margin on the endpoints of moved clock pins. Neither has been run yet.

=====================  =========  =========
Figure                 Run 09     Run 10
=====================  =========  =========
clock slew at TT       61.4 ps    45.6 ps
hold slack             +3.6 ps    -1.4 ps (1 endpoint)
setup slack            +13.0 ps   +16.5 ps
clock skew             62.6 ps    82.9 ps
static IR drop, VDD    1.90%      1.90%
power, virus workload  78.8 mW    78.8 mW
placed cells           52,519     52,521
router violations      0          0
=====================  =========  =========

The rtl item stayed open as a fault of the tool (signoff/pending), and runs/signoff.csv now holds this run's figures. The clock skew rose by the new buffer's delay on the moved pins. Skew has no limit of its own, and port skew stayed at 16.8 ps.
