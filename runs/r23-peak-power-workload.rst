======================================================================
R23: power and IR at the peak workload with the highest power measured
======================================================================

This record covers one working session in a new checkout, with R22's build
folder. No layout changed: both levels were signed off again on R22's ECO
databases, with the power activity taken from a new case.

Why
---

Sign-off's power and IR checks take their activity from one bench run. In
R22 that run was the case ``workload``, the peak-workload draw with the
lowest throughput, and ``ir`` passed at the top (202.04 mW, VSS 1.158%).
R21's case, a peak workload of the other family on the same layout, had
given 209.5 mW and VSS 1.227% against 1.2%. The specification's static IR
limit holds at the power of the peak workload, and the definition of a
peak workload (all-angle, every band full, a crossing in most vertex bands)
admits many, so the figure has to come from the one that draws the most.

The bench and the case
----------------------

The bench's ``workload`` test now takes ``+case=NAME`` (default
``workload``), so that sign-off's power check can run the same test on
another case; the bench's twelve runs are unchanged. Both configurations set
``[power] workload = "test=workload +case=peak_power"``.
``model/gen_cases.py`` writes the case ``peak_power`` from the draw chosen
below (``PEAK_POWER_DRAW``); every other case file it writes is unchanged.

Ranking the draws
-----------------

``model/workload_draws.py --activity`` ran 840 draws through the gate-level
bench of sign-off's power check (its ``activity/obj/bench``, built on R22's
final top netlist with this session's bench) at 7.142 ns, and summed the
toggles of every net bit over the simulated time: 60 seeds for each family
(``sides``: each column side draws its own rows and zigzags by the swing;
``columns``: both sides share the rows and neighbours move in antiphase) and
each shift of 150, 200, 250, 300, 400, 500 and 600 units. Every run printed
BENCH PASS. One row a draw is in ``runs/r23-activity-draws.csv`` (150 to
300) and ``runs/r23-activity-draws-400-600.csv``. A draw with no more than
half of its vertex bands crossed is not a peak workload and is left out of
the ranges below (58 of the 60 sides draws at shift 150, 2 at 200).

.. list-table::
   :header-rows: 1

   * - Family
     - Shift (units)
     - Vertex bands crossed
     - Throughput (%)
     - Toggles per ns
   * - sides
     - 150 / 200 / 250 / 300
     - 50.3 to 64.6%
     - 68.76 to 73.69
     - 1112.5 to 1151.2
   * - sides
     - 400 / 500 / 600
     - 60.3 to 71.6%
     - 67.58 to 70.17
     - 1133.4 to 1173.3
   * - columns
     - 150 / 200 / 250 / 300
     - 55.8 to 75.5%
     - 64.44 to 68.92
     - 1038.3 to 1123.9
   * - columns
     - 400 / 500 / 600
     - 66.9 to 77.1%
     - 64.51 to 67.55
     - 1087.6 to 1149.2

The toggle rate is a count without weights, used only to pick the draws to
measure. R22's case ``workload`` (columns, shift 300, seed 134) gave 1068.4
toggles per ns on the same bench, and R21's (sides, swing 300, seed 1)
1127.8. The swing of 400 gave the busiest draws in both families; no draw
at 600 passed the busiest at 400. The lowest throughput of these draws,
64.44%, is above the case ``workload``'s 64.35%, which stays the throughput
figure.

Power of the busiest draws
--------------------------

Sign-off's power check (``signoff run ... --only power`` with a
configuration that includes the level's own and names the case) measured
the four busiest draws at both levels on R22's ECO databases. At the top
it counts the partition with the power of the partition's own sign-off
(28.89 mW, R22's case), so the top's total at a case is the top's figure
less 28.89 plus the partition's figure at that case:

.. list-table::
   :header-rows: 1

   * - Draw (sides)
     - Toggles per ns
     - Top check (mW)
     - Partition (mW)
     - Total (mW)
   * - swing 400, seed 14
     - 1173.3
     - 211.53
     - 30.705
     - 213.35
   * - swing 400, seed 49
     - 1172.0
     - 211.73
     - 30.647
     - 213.49
   * - swing 400, seed 56
     - 1170.0
     - 211.61
     - 30.684
     - 213.40
   * - swing 500, seed 14
     - 1167.9
     - 211.18
     - 30.527
     - 212.82
   * - swing 300, seed 1 (R21's case)
     - 1127.8
     - 208.37
     - (R21: 29.996)
     - 209.5 in R21

The case ``peak_power`` is swing 400, seed 49: 2 tiles, 2,388 input beats,
12,051 records, 757 of 1,155 vertex bands (65.5%) crossed, every band
full, 69.79% throughput over 19,068 cycles. The four draws lie within
0.7 mW of each other; draws not measured may draw a little more.

Sign-off
--------

``make -j2 signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` ran at 074ee72 on
R22's build folder: no flow stage ran again (the final stages' own checks
ran again, as their scripts are newer in this checkout), and both levels'
extraction and sign-off ran.

The partition: SIGNOFF PASS with 28 checks, R22's timing figures (setup
+0.01265 ns, hold +0.0245 ns at their worst corners), power 30.65 mW on the
run ``test=workload +case=peak_power``, static drop 0.152% on VDD_SW and
0.183% on VSS against 0.4%.

The top, on the same ECO database as R22, gave R22's timing, clock and
electrical lines to the digit (setup -2.2413 ns at the slow corner, 408 of
32686 endpoints; hold -0.10927 / -0.13782 / -0.12832 ns; clock slew 475.78
ps on 63 pins; 18 slew and 29 capacitance pins at the slow corner). Power
is 213.49 mW (the partition counted at its own 30.65 mW), and ``ir`` fails
on VSS:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1430 s
         total: 213.5 mW on the run test=workload +case=peak_power, mode func_on, corner typ_1p20V_25C
   OPEN  ir           2 of 3 items passed, 2247 s
         fail drop/VSS: 1.2551 % (at most 1.2), 15.1 mV at u_split (3085.48, 332.64)
         drop/VDD: 0.89533 % (at most 1.2), 10.7 mV at clkbuf_leaf_462_clk_core_regs (3173.04, 1104.27)
         drop/VDD_SW: 0.0020833 % (at most 1.2), 0.025 mV at u_split (3085.48, 332.64)
   SIGNOFF OPEN tbe (not signed off): 25 passed; open: ir, slack, clocks, electrical, goals; not applicable: frozen, rebuilt, faults, record

(The lines under ``power`` and the passing ``ir`` lines are the items of
the run's ``report.json``; the log prints only failing items.) Of the power, 65.5 mW is the clock's and 59.5 mW the macros' (the
partition among them). The drop scales with the power: R22's case gave
1.158% at 202.04 mW and R21's 1.227% at 209.5. The miss stays on the
pending row ``tbe:ir``; meeting 1.2% at this power would take a change to
the top's grid and a new layout, which this record does not include.

The own scripts ran beside the top's sign-off on the same databases and
gave R22's figures: latency (26 cycles), scan flush, power-down and IR taps
pass; utilisation (52.8%), clock skew (2.351 ns setup, 2.355 hold, slow)
and flat timing (setup -2.432 ns, hold -0.134 slow and -0.148 fast) fail.
The strict antenna check ended this time (KLayout, one thread, 6,028 s
beside the other runs) with R21's counts: 30 Metal4 markers up to 301.3,
6 Metal2 up to 209.5 and 2 Metal3 up to 203.5. ``make signoff`` started at
11:10 and ended at 13:23 with its status 1, on the top's sign-off and the
own scripts.

The CI dry run (``.ci/run`` with an empty HOME, on a clean worktree at
074ee72) passed beside the sign-off: bench 476 s, mutants 29 of 30 and 16
of 20 with R22's survivors, the partition's and the top's placement, early
sign-off and the floorplan check. It passed again at e4afa45 (the
documents of this record), alone on the machine, in about 38 minutes.

The layout is R22's, whose picture is ``img/r22_tbe_eco.png``.
