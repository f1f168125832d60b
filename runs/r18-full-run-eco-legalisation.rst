==========================================================================
R18: full run at 9f2730e, the top's ECO legalisation, array register names
==========================================================================

This record covers one working session. The long run was ``make -j2 signoff
NUM_CORES=11 SIGNOFF_ARGS=--record`` at commit 9f2730e in the checkout and
build folder of R14 to R17 (``build/`` a link to its own folder), so the
partition's synthesis, placement and route of R14 were kept, and its
post-route ECO ran again since ``flow/eco.tcl`` had changed (400412e). The
top ran from its floorplan: R17's partial build at density 0.70 was in that
folder, and the floorplan script's density is 0.62 again.

The partition
-------------

The partition's ECO with the scripted hold repair (its first run on the
partition) took 728 s:

.. code-block:: text

   eco: before slow setup -0.314 hold 0.043
   eco: before fast setup 3.008 hold -0.024
   eco: hold pass 1, 17 endpoints under the margin, 17 delay cells, 0 held back by setup, worst hold 0.061 / 0.003
   eco: hold pass 2, 7 endpoints under the margin, 7 delay cells, 0 held back by setup, worst hold 0.159 / 0.030
   eco: hold repair added 24 delay cells; 0 endpoints kept by their setup slack
   eco: 31 cells added, 0 removed, 7 resized, 63 of 20508 nets changed, those nets to route again
   eco: 2 rounds of antenna repair after the detailed route
   eco: after slow setup 0.162 hold 0.159
   eco: after fast setup 3.008 hold 0.030

Its views were written one corner a session, as before, and its sign-off
(``signoff run signoff/tbe_split.toml -j 4 --record``, beside the top's
build) ended:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.01265 ns (at least 0), xs_slope[23] to u_pairs/in_exponent_step[9]$_DFF_P_/D
   setup/func/typ_1p20V_25C   | 1.9486 ns
   setup/func/fast_1p32V_m40C | 2.9809 ns
   hold/func/slow_1p08V_125C  | 0.13289 ns
   hold/func/typ_1p20V_25C    | 0.076235 ns
   hold/func/fast_1p32V_m40C  | 0.0245 ns, u_queue/read_pointer[4]$_SDFFE_PN0P_/Q to u_queue_even/u_macro/B_ADDR[3]
   ir: drop/VDD_SW 0.14983 % (at most 0.4), drop/VSS 0.18092 % (at most 0.4)
   SIGNOFF PASS tbe_split: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

``lock`` is not applicable in that checkout, which has no lock to compare
with; it passes in the project's own. Its row in ``runs/signoff.csv`` is
renewed from this run.

The top's base build
--------------------

Stage times at 11 threads (global placement pinned to 4): global placement
10 min 29 s, resizing 3 min 40 s, detailed placement 1 min 53 s, clock tree
4 min 40 s, global route 16 min 7 s, detailed route 53 min 6 s, final
report 10 min 41 s. The repair after the tree left setup at -0.172 ns and
added 1,451 hold buffers (1,514 endpoints). The global route ended with no
overflow (total usage 31.03%, 9,776,296 um); its antenna repair took four
rounds (515, 209, 31, 17 violations; 340 jumpers and 367 diodes). Detailed
route: 26,847 violations after the first pass, none after the tenth, then
one antenna round (44 nets) and none left.

The flow's own check of the final stage (``make`` target ``final.checked``,
global-route parasitics of the routed database):

.. code-block:: text

   TIMING final func_on slow setup_wns -5.479 setup_tns -501.2 hold_wns -1.571 hold_tns -290.06
   TIMING unit final max slow u_sort worst -5.479 failing 554 total -306.8
   TIMING unit final max slow u_aet worst -4.880 failing 75 total -45.6
   TIMING unit final max slow u_lane1 worst -3.408 failing 22 total -32.5
   TIMING unit final max slow u_pack worst -2.297 failing 165 total -102.6
   TIMING final func_on fast setup_wns 1.822 setup_tns 0.0 hold_wns -1.398 hold_tns -579.13
   TIMING final func_on slow latency registers count 15564 min 2.772 median 3.166 p99 4.503 max 5.016 spread 2.243
   TIMING final func_on slow latency macros count 17 min 1.452 median 3.246 p99 4.737 max 4.737 spread 3.286

The registers' clock arrivals spread over 2.24 ns at the slow corner and
1.68 ns at the fast one. The clock skew between related sort unit registers
that ``make check-clocks`` measured on R16 (1.566 ns setup, 1.655 ns hold,
slow) is of that order; such skew, more than logic depth, is the likely
cause of the sort unit's setup and hold misses. The own scripts have not yet
run on this build.

.. image:: img/r18_tbe_base.png
   :width: 100%

The base database, cells coloured by unit. The sort unit (red) fills the
east part of the centre band and the lane channel south of the southern AET
row, next to the partition (the large macro, south-east). Much of the north
channel, the west column and the east column's channels stay empty: at
density 0.62 the placer packs the logic in the middle of the die.

The top's post-route ECO
------------------------

The ECO's extraction (sign-off's parasitics check on the base database)
and the ECO itself then started from make. Its repair, by the ECO's own
timing (extracted nets):

.. code-block:: text

   eco: before slow setup -6.662 hold -1.683
   eco: before fast setup 2.307 hold -1.258
   eco: before slew 949 capacitance 326 fanout 36
   repair_design: 584 slew, 35 fanout, 258 capacitance violations; 290 resized, 497 buffers (105 s)
   repair_timing -setup: 1048 endpoints, final -0.577 ns, 287 endpoints (u_pack/bank1_hi_q[14]) (171 s)
   eco: hold pass 1, 1925 endpoints under the margin, 1925 delay cells, 0 held back by setup, worst hold -1.256 / -1.189
   eco: hold pass 2, 1085 endpoints under the margin, 1085 delay cells, 0 held back by setup, worst hold -0.726 / -0.954
   eco: hold pass 3, 405 endpoints under the margin, 404 delay cells, 1 held back by setup, worst hold -0.196 / -0.718
   eco: hold pass 4, 253 endpoints under the margin, 225 delay cells, 28 held back by setup, worst hold 0.040 / -0.557
   eco: hold pass 5, 169 endpoints under the margin, 117 delay cells, 52 held back by setup, worst hold 0.040 / -0.557
   eco: hold pass 6, 110 endpoints under the margin, 54 delay cells, 56 held back by setup, worst hold 0.040 / -0.557
   eco: hold repair added 3810 delay cells; 56 endpoints kept by their setup slack
   eco: 8 port buffers added

The legalisation that follows, with every old cell locked, failed:

.. code-block:: text

   Total cells:                    4884
   Diamond Move Success:           4758 ( 97.42%)
   Rip-up and replace Failure:       76
   Total Placement Failures:         79
   [INFO DPL-0034] Detailed placement failed on the following 79 instances:
   [INFO DPL-0035]  eco_hold_1041
   ...
   [ERROR DPL-0036] Detailed placement failed.

All 79 are delay cells. The make run stopped there (the partition's
sign-off had passed beside it). The fast corner's worst hold stayed at
-0.557 ns after six passes, with 56 endpoints held back since their setup
slack is under the margin; as in R17, the 20 that the log names are sort unit registers
(``u_sort/u_net/g_layer[3].data_out``) whose launch and capture clocks lie
far apart, which delay cells cannot mend.

``flow/eco.tcl`` now legalises every cell when the locked legalisation fails
(986ea74); with thousands of new cells the ECO routes every net again in any
case. Since ``flow/eco.tcl`` is one of the partition's ECO inputs, ``make``
would have run the partition's ECO, views and sign-off again before the top;
so the top's ECO was run from the same ORFS command line that make had
given it (its ``run RUN_SCRIPT=flow/eco.tcl`` step, then ``do-finish
do-gds``), with the new ``flow/eco.tcl`` copied into the checkout.

With the fallback the second legalisation placed every cell:

.. code-block:: text

   eco: legalisation with the old cells locked failed (DPL-0036); every cell is legalised
   Total Placement Failures:          0
   eco: 4329 cells added, 0 removed, 555 resized, 8462 of 110425 nets changed, every net to route again

Its incremental global route of every net (``global_route
-end_incremental`` after all signal wires were destroyed) then ran on one
thread in FastRoute's maze stage (``updateDirtyRoutes`` and
``mazeRouteMSMD`` in three stack samples) for about an hour without a line of
output, and was stopped. In R17's trial on R16's base the same step ended,
after 3,447 new cells. The incremental global route is known to take very
many iterations when many nets are dirty (OpenROAD issue "Speed up global
route", #4407).

A third try ran the same ECO with a fresh ``global_route`` (the flow's
arguments, 30 congestion iterations) in place of the incremental one,
without ``-start_incremental``. The repair and the legalisation repeated
exactly (8,477 nets changed); the global route took 36 minutes and ended
with congestion:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          451778        259191           57.37%             1 /  7 / 5436
   Metal3          790563        449324           56.84%             8 /  2 / 7232
   Metal4         1113774        349123           31.35%             2 /  9 / 3087
   Metal5         1034933        331448           32.03%             7 /  1 / 2106
   Total          3391048       1389086           40.96%            18 / 19 / 17861
   [ERROR GRT-0116] Global routing finished with congestion.

Its demand is a third higher than that of the base build's global route
(1,052,333, 31.03%), which had 4,329 fewer cells, so the fresh route in the
ECO's session does not see the nets as the flow's stage does; the cause was
not found, and the change was not kept (``flow/eco.tcl`` is as at 986ea74).
No ECO database came from this run.

Sign-off on the base database
-----------------------------

With the ECO out of reach, the base database was signed off
(``signoff run signoff/tbe.toml -D variant=base -j 8``, about 50 minutes beside
the ECO's tries and the CI dry run). It is the first sign-off of the
corrected TopMetal1 widening of 413e415:

.. code-block:: text

   PASS  routing      6 of 6 items passed (0 shorts, 0 of 106096 signal nets open)
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed (590 KLayout rules of the main deck)
   PASS  ir           drop/VDD 0.85917 %, drop/VSS 1.0972 %, drop/VDD_SW 0.0020833 % (at most 1.2)
   setup/func_on/slow_1p08V_125C | -6.6619 ns, u_sort/held_item[0][1]$_DFFE_PP_/Q to u_sort/so_rec[157]$_SDFF_PP0_/D; 1372 of 32648 endpoints miss
   setup/func_on/typ_1p20V_25C   | -0.93985 ns; 6 endpoints miss
   setup/func_on/fast_1p32V_m40C | 2.3071 ns
   hold/func_on/slow_1p08V_125C  | -1.6827 ns, u_wind/wd_tz[70]$_DFF_P_/Q to u_pack/u_eb_bank1_hi/g_256x64.u_macro/A_DIN[6]; 633 endpoints miss
   hold/func_on/typ_1p20V_25C    | -1.4071 ns, u_sort/u_collect/group_rec[172]$_DFFE_PP_/Q to u_sort/u_net/g_layer[1].data_out[69]$_DFF_P_/D
   hold/func_on/fast_1p32V_m40C  | -1.2578 ns, the same path; 1577 endpoints miss
   setup/scan_shift: +26.001 / +27.555 / +28.352 ns; hold/scan_shift as func_on
   clocks port_skew/func_on/slow_1p08V_125C/clk_core | 0.65513 ns (at most 0.5), u_pack/bank0_lo_q[63]$_DFF_P_/CLK
   clocks slew/func_on/typ_1p20V_25C | 1161.9 ps (at most 150), u_sort/u_collect/group_rec[360]$_DFFE_PP_/CLK; 45 of 15654 pins over
   electrical slew/func_on/slow_1p08V_125C | 949 pins over; capacitance 316 pins over; fanout 7 pins over
   electrical port_buffers | scan_in[0], scan_in[2], scan_in[3], scan_in[4], scan_in[6] meet logic with no buffer
   rtl registers | 909 of 15465 registers' next states differ from the RTL
   goals bench_throughput_pct | 73.7 (at least 90)
   SIGNOFF OPEN tbe (not signed off): 24 passed; open: rtl, slack, clocks, electrical, goals, record; not applicable: lock, frozen, rebuilt, faults

``func_off`` reads as ``func_on`` in every slack item. ``routing``,
``lvs`` and ``drc``, which failed on R16's layout at the TopMetal1 short, now
pass, and every failure left is on the pending list. The database is the
one before the post-route ECO, so its slack, clocks and electrical figures
are those the ECO is meant to repair; it was not run with ``--record``,
since the record row is to come from the ECO's database.

Array register names
--------------------

Sign-off's rtl check has failed at the top since R10 on 909 of 15,465
registers (R16's sign-off: 300 of the RTL's and 530 of the netlist's
without a partner). The netlist's names showed the cause: the memory passes
of synthesis merge the words of an array that is always read and written
whole into one wider word (``opt_mem_widen``), so that the 2 x 16 bit
``u_aet.count_end`` became one 32-bit word, and its registers
``count_end[0][0]`` to ``count_end[0][31]``, where the RTL has
``count_end[1][0]`` to ``count_end[1][15]`` for the second element. The same
held for ``u_sched.u_cuts.cut_y`` (16 x 20 bits as 2 x 160), the AET's
``slot_entry``, ``pack_entry`` and ``macro_wdata``, and the scheduler's
``pending_entry``, ``pending_seq`` and ``u_tokens.store``.

The top's synthesis now maps arrays to registers as soon as the hierarchy
is read (``flow/tbe/synth.tcl``, fc847bb). A scratch synthesis of the top
with it, compared by leaf name with the rtl check's list of R16
(``points.txt``): all 300 register names that were only in the RTL are in the
new netlist, and none of the 530 that were only in the netlist. 73,246
cells without buffers and ties (72,907 before; the size bar is 75,000),
15,672 registers as before. A scratch placement of that netlist (``make``
``place.quick`` of both levels, 4 threads, as CI runs it) passed global
placement, and its early sign-off run ended SIGNOFF PARTIAL with ``sdc``
and its two other early checks passing. The partition's netlist already
matched its RTL (rtl passes), so its synthesis is unchanged: with the same
mapping it would have had 15,306 cells against 15,205. The new top netlist
has not been routed or signed off; the rtl check has not run on it.

Floorplan trial: the AET's high halves beside the low ones
------------------------------------------------------------

The base build's pictures show the AET's southern rows as a wall: the high
halves (``u_side1_lane0_hi``, ``u_side1_lane1_hi``) stand at the middle
column's east end, so that the part of the southern lane channel under
them, where the sort unit spills, reaches the centre band only through the
77 um corridor beside the partition or the 414 um gap between the halves.
A trial in a scratch checkout (the new synthesis of fc847bb, 4 threads)
placed each high half beside its low half, 20 um apart (the two keep-outs),
so that the gap moves to the east end, between the high halves and the
partition (about 470 um wide), and ran floorplan, placement, clock tree and
global route, with the partition's final timing views of this run. The
flow's own check of both global routes (``flow/check.sh tbe ... grt``, the
same script for both):

.. list-table::
   :header-rows: 1

   * - Figure (func_on)
     - Base build (halves apart)
     - Trial (halves together)
   * - global-place HPWL at overflow 0.19 (m)
     - 4.362 (scratch placement of the new netlist)
     - 4.262
   * - global route: overflow, usage, wire length
     - 0, 31.03%, 9.78 m
     - 0, 32.93%, 10.21 m
   * - setup, slow: worst, total (ns)
     - -2.650, -793.1
     - -2.674, -724.8
   * - hold, slow: worst, total (ns)
     - -2.443, -393.3
     - -1.231, -46.0
   * - hold, fast: worst, total (ns)
     - -2.425, -728.9
     - -0.794, -93.1
   * - sort unit hold, fast: worst, failing endpoints
     - -2.425, 1,146
     - -0.390, 247
   * - register clock arrivals, slow: p99, max, spread (ns)
     - 4.819, 6.132, 3.320
     - 3.610, 4.646, 1.897
   * - register clock arrivals, fast: spread (ns)
     - 2.756
     - 0.968
   * - hold buffers of the tree's repair
     - 1,451
     - 1,070

The register clock spread shrinks by 1.4 ns and hold misses by a factor of
eight at the fast corner; setup is no better (the scheduler's worst is
-1.493 ns in the trial). The two columns differ in their netlists too (the
trial has the array register names of fc847bb, 349 more cells), which the
comparison does not separate. In the trial ``clk_core``'s pin, at the centre
of the south edge, lies under a high half rather than in a gap; it was not
moved, and the trial was not routed in detail.

A second trial at the end of the session (7 threads, beside the CI dry run)
kept the halves together and moved ``clk_core``'s pin into the new gap, at
x = 2244 to 2254 um on the south edge. The same check of its global route:
no overflow (usage 33.19%); setup -3.609 ns slow (total -652.6, the sort
unit 338 endpoints), +2.394 fast; hold -0.692 ns slow (total -16.74) and
-0.798 ns fast (total -54.01, the sort unit's worst -0.738 on 89
endpoints); register clock arrivals at the slow corner median 2.601, max
3.541, spread 1.234 ns (fast: spread 1.022). The tree's repair left setup
at -0.214 ns and added 1,300 hold buffers. Against the first trial the
clock is shorter and tighter and hold better again, while the sort unit's
worst setup path is 0.9 ns worse; those paths were not read. The floorplan
in the repository is unchanged.

What this run leaves
--------------------

- The partition: SIGNOFF PASS after its ECO with the scripted hold repair;
  its record row renewed.
- The top: routed base database and GDS at 9f2730e's flow, signed off
  SIGNOFF OPEN with ``routing``, ``lvs`` and ``drc`` passing; no post-route
  ECO database (the locked legalisation failed, then the incremental global
  route did not end and a fresh one overflowed), no record row, and the own
  scripts not run on it. ``make signoff`` has again not run to its end.
- Two changes not yet built past placement: the top's synthesis with array
  register names (fc847bb), and the ECO's fallback legalisation (986ea74).
- For the next build: the second trial's floorplan (AET halves together,
  ``clk_core`` in the new east gap), after reading its sort unit setup
  paths; and an ECO route that neither
  reroutes all 110,000 nets incrementally nor overflows.
