====================================================================
R22: peak workload of columns in antiphase, both levels built again
====================================================================

This record covers one working session on a new machine with an empty build
folder. The peak workload case changed (7ccf7d4), and with it the activity
that sign-off's power and IR checks take from the bench's workload run, so
both levels were built again from an empty folder by ``make -j2 signoff
NUM_CORES=11 SIGNOFF_ARGS=--record`` at 6094ac1, whose flow inputs are
those of R21 but for the ECO script's changes for a later round (below),
which leave the first round's commands and names as they were.

The peak workload
-----------------

R21's case ``workload`` drew the vertex rows of each column side on its own
and swung each side up to 300 units either side of its centre line. It is
replaced by a family in which each of the ``W / 2`` columns draws its own
vertex rows (y = 0, a first row 1 to 260 units above it, then one every
150 to 260 units, and 20,000 at the top), both sides of a column have a
vertex at each row, and at row ``i`` column ``c`` moves the shift to the
right when ``i + c`` is odd and to the left when it is even, each vertex
with its own jitter of -20 to +20 units in x. Neighbouring columns move in
antiphase, so that most vertex bands hold a crossing.

``model/workload_draws.py`` wrote the case for seeds 1 to 200 at each shift
and ran the bench's ``workload`` test on each (bench binary of
``signoff run signoff/tbe.toml --only bench`` at 7ccf7d4, width 6); every
run printed BENCH PASS. One CSV row a draw is in
``runs/r22-workload-draws.csv`` and, for R21's family, in
``runs/r22-workload-draws-sides.csv``.

.. list-table::
   :header-rows: 1

   * - Family
     - Shift (units)
     - Draws
     - Vertex bands crossed
     - Throughput (%), lowest / median / highest
     - Lowest draw
   * - columns
     - 150
     - 200
     - 54.6 to 65.7%
     - 64.42 / 67.10 / 68.96
     - seed 190, 57.4% crossed
   * - columns
     - 200
     - 200
     - 56.6 to 68.4%
     - 64.45 / 67.07 / 68.83
     - seed 19, 67.0% crossed
   * - columns
     - 250
     - 200
     - 61.6 to 72.3%
     - 64.39 / 66.59 / 68.28
     - seed 115, 67.0% crossed
   * - columns
     - 300
     - 200
     - 63.2 to 75.5%
     - 64.35 / 66.47 / 67.85
     - seed 134, 70.1% crossed
   * - sides (R21's), swing
     - 300
     - 200
     - 56.7 to 65.4%
     - 68.76 / 69.81 / 71.11
     - seed 25, 64.6% crossed

Seed 1 of the sides family is R21's case (69.17%, 17,271 cycles), so the
script and the earlier bench runs agree. The case committed is the lowest
of the 800 column draws, shift 300 and seed 134: 408 of 582 vertex bands
crossed (70.1%), 64.35% over 11,199 cycles. The reference model's counts
for it show where the cycles go:

.. code-block:: text

   case       tiles  beats records issued  final wrong crossed   sum_T  ideal% holding   full vertex crossing
   workload       2   2392    6174   3441   2402  1039     696    7206   69.81    1046   2402    582     408

Bands issue in 92% of the cycles, and 1,039 of the 3,441 issued bands are
discarded, 30% of the issued band cost, for crossings that were not
predicted ``RESULT_LAG`` = 14 bands ahead or that follow too soon after
their pair first meets. The figure is the lowest measured, not a bound on
peak workloads; the goal of 90 is not met and stays on its pending row.

Trial: clock gate copies across a macro
---------------------------------------

R21's worst clock slew at sign-off (476 ps) sat on leaf nets under the
AET's cloned clock gates whose registers stand on either side of an SRAM
row. The SRAMs block Metal1 to Metal4, and the tree is routed on Metal4
and Metal5, so a leaf net that joins the two sides of a row must go round
it. ``flow/pre_cts.tcl`` gives a gate a copy for each cluster of its loads
only while they spread over 400 um; a trial copy of it (not committed) also
split a gate's loads at any gap of over 100 um that a macro fills. It ran
on a copy of this run's placed top at 4 threads through the clock tree and
the global route (``make route``, 30 minutes), and a probe read both global
routes with the tree's parasitics estimated from the global route (func_on
mode):

.. list-table::
   :header-rows: 1

   * - Global route of the top
     - This run
     - Trial
   * - clock gate copies
     - 64 of 34 gates
     - 75 of 37 gates
   * - clock pins over 150 ps, typical / slow
     - 68 / 69, worst 558 ps (sort merge queue leaf)
     - 4 / 4, worst 654 ps (``clk_core_regs`` leaf)
   * - setup, slow (ns)
     - -4.806, TNS -1227.3
     - -5.896, TNS -1471.5
   * - hold, slow (ns)
     - -1.149
     - -0.577

The leaf nets that stay slow in the trial are leaves of the main register
tree whose sinks lie about 300 um apart across an SRAM row (for example
``clknet_8_5__leaf_clk_core_regs``, 5 sinks between die y 433 and 739 um);
the tree builder groups them itself, after the copies. The worst setup
path is in the sort unit's merge queues in both: a queue register drives
0.32 pF with a slew of 2 ns. The trial was judged at global route only,
before repair, and is not in the build.

The run
-------

``make -j2 signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` ran at 6094ac1 in
the main checkout, with ``build/`` a link to an empty folder. The checkout
moved to a32eb3b (model script, draws, documents and the pending rows, no
input of a flow stage) while the partition was being built; the sign-off
runs read a32eb3b's pending rows. Beside it ran the CI dry run (04:00 to
04:33), the workload draws (3 threads, 04:00 to 04:12) and, from 04:55 to
05:25, the clock trial above at 4 threads, which slowed the top's detailed
route and ECO against R21's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - partition to its ECO database
     - 04:13 (39 minutes after the start)
   * - top synthesis, floorplan, placement, tree
     - 04:35
   * - top global route
     - 04:49
   * - top detailed route, final stage and its check
     - 06:19
   * - top ECO (6,531 s at 11 threads) and its final stage
     - 08:19
   * - top sign-off and own scripts
     - top sign-off 09:11; own scripts but the antenna check 08:49, the antenna
       check still running at 09:20

The layouts are R21's. The partition's sign-off gave R19's timing figures
again, the top's base detailed route the same violation counts (28,152,
5,761, 4,686, 55, 0), its final check the same timing (setup -8.222 ns,
TNS -2298.4, hold -1.487 at the slow corner), and its ECO the same lines:

.. code-block:: text

   eco: 1802 cells added, 0 removed, 895 resized, 5807 of 107987 nets changed, every net to route again
   eco: after slow setup -1.220 hold 0.031
   eco: after fast setup 2.440 hold -0.170
   eco: after slew 14 capacitance 17 fanout 15
   eco: 6531 s

The picture of the ECO's final database is the same file as R21's, byte
for byte:

.. image:: img/r22_tbe_eco.png
   :width: 100%

Sign-off
--------

The partition: SIGNOFF PASS with 28 checks (``lock`` now passes in this
checkout), setup +0.01265 / hold +0.0245 ns at their worst corners, power
28.89 mW (R21: 29.996 with R21's case), static drop 0.146% on VDD_SW and
0.177% on VSS.

The top, on the same ECO database as R21, gave R21's timing, clock and
electrical lines to the digit (setup -2.2413 ns at the slow corner, 408 of
32686 endpoints; hold -0.10927 / -0.13782 / -0.12832 ns; clock slew 475.78
ps on 63 pins; 18 slew and 29 capacitance pins at the slow corner). With
the new case's activity the power is 202.04 mW (R21: 209.5) and ``ir``
passes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1272 s
   PASS  ir           3 of 3 items passed, 1730 s
   VDD     worst 1.190347 V at clkbuf_8_184__f_clk_core_regs (3145.68, 801.867)   9.65 mV, 0.804%
   VSS     worst 0.013895 V at u_split (3085.48, 332.64)                          13.9 mV, 1.158%
   VDD_SW  worst 1.199976 V at u_split                                           0.024 mV, 0.002%

(drops from the check's voltage files, ``ir/*.voltage.csv``, against 1.2 V.)
The pending row ``tbe:ir`` is removed. The remaining lines:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1424 s
   PASS  lvs          13 of 13 items passed, 2450 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  slack        49 of 60 items passed, 696 s
   OPEN  clocks       21 of 24 items passed, 1250 s
   OPEN  electrical   10 of 28 items passed, 681 s
   OPEN  goals        0 of 1 items passed, 0 s
   figures: ... power_mw=202.04 period_ns=7.142 setup_slack_ns=-2.2413 hold_slack_ns=-0.13792 ...
   SIGNOFF OPEN tbe (not signed off): 26 passed; open: slack, clocks, electrical, goals; not applicable: frozen, rebuilt, faults, record

The own scripts ran beside it on the same databases: latency (26 cycles), scan flush, power-down and IR taps pass; utilisation
(52.8%), clock skew (2.351 ns setup, 2.355 hold at the slow corner) and flat
timing (setup -2.432 ns, hold -0.134 slow and -0.148 fast) fail with R21's
figures. The strict antenna check (one KLayout thread, 51 minutes in R21)
started at 08:49 and had not ended when this record was written at 09:20,
so make had not ended either; its row keeps R21's figures on the same GDS.

Not done: the second ECO round (``make eco2-top``) was not run, since the
top's sign-off ended too close to the session's end for its 70 minutes and
a sign-off after it; no change to the clock tree went into the build.
