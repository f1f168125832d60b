=====================================================
R09: first full pass, both levels to GDS and sign-off
=====================================================

The frozen RTL (commit 8011663) was taken through both levels with the flow
of commits 39713b7 to 19255ef: the scan output buffer, a hold margin of 0.06
ns, slew and capacitance margins of 20%, diodes at the gates that the
partition drives, nets renamed apart from instances before the netlist is
written, and the partition's views written one session a corner. Runs were
at 4 threads for the partition and 8 to 12 for the top. The top's tree,
global route and detailed route were built on the partition's clock-tree
views; its final report and sign-off read the views of the partition's
final database.

Partition
---------

``make final`` and then ``signoff run signoff/tbe_split.toml --record`` (the
second partition run of the day, with the repair margins; the first, without
them, had the same result but for the mutants below).

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 342 s
   OPEN  electrical   16 of 19 items passed, 452 s
           fail slew/func/slow_1p08V_125C: 8 pins over; worst u_cross/g_divider[2].u_cg_job/u_cell/GATE 2.605 ns (at most 2.507)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in
   PASS  slack        30 of 30 items passed, 453 s
   PASS  routing      6 of 6 items passed, 1017 s
   PASS  power        3 of 3 items passed, 1054 s
   PASS  ir           2 of 2 items passed, 1112 s
   PASS  gatesim      24 of 24 items passed, 1189 s
   PASS  mutants      2 of 2 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 1379 s
   SIGNOFF OPEN tbe_split (not signed off): 27 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, 1.08 V, 125 C
     - Typical
     - Fast, 1.32 V, -40 C
   * - Setup slack, ``func`` (ns)
     - +0.320
     - +2.147
     - +2.982
   * - Hold slack, ``func`` (ns)
     - +0.105
     - +0.051
     - +0.012
   * - Setup slack, ``scan_shift`` (ns)
     - +25.374
     - +27.085
     - +28.068

Wire 986 mm, 135,009 vias, no router or DRC violation; power 29.3 mW at the
workload (clock 11.9 mW); static IR drop 0.126% (1.51 mV); clock latency
1.70 ns and skew 0.94 ns at the slow corner. Every check passes but
``electrical``. Its two enable nets of the dividers' clock gates reach 2.605
ns of slew against 2.507 ns after extraction; the repair's 20% margin did not
change them, so the flow's estimate of these nets is well below the
extracted figure. ``scan_out`` now has its buffer, but timing repair took out
the input buffer of ``scan_in``. The fast-corner hold slack rose from 0.5 ps
(R08) to 12 ps with the 0.06 ns margin, which repair did not reach in full
(RSZ-0064).

The first sign-off run of the day, before the margins, failed the mutant
check: 20 of 30 caught against 26. Nine tiles were added to the ``predict``
case for the partition's pair choice (commit cb0f266), after which 28 of 30
and 18 of 20 are caught; the four survivors change no output of ``tbe``
(README).

.. image:: img/r09_tbe_split_final.png
   :width: 100%

The partition's final database. Colours: pair unit red, crossing unit blue,
queues purple, brown and pink, clock tree green, top-level cells orange.

Top
---

Placement and the tree took 25 minutes at 8 threads (global placement 574
s). After the tree, with the repair of ``flow/post_cts.tcl``:

.. code-block:: text

   TIMING cts func_on slow setup_wns -0.039 setup_tns -0.0 hold_wns -0.405 hold_tns -6.15
   TIMING cts func_on fast setup_wns 2.165 setup_tns 0.0 hold_wns -0.164 hold_tns -2.27
   TIMING cts func_on slow sram_inputs hold_failing 39 of 3488 hold_worst -0.405
   TIMING cts func_on slow latency registers count 15564 min 2.376 median 2.715 p99 2.982 max 3.015 spread 0.639
   post_cts: u_split_cg on clk_core, 0.000 ns at its driver, 656 um away, partition pin at 1.189 ns, target 0.354 ns (registers 2.499, partition 2.145)

The top's setup after the tree went from -2.036 ns (R07) to -0.039 ns with
the registered packer counters of 8011663. The partition's clock pin is
still reached 0.84 ns after its target: even fed straight from the clock
port, the gate, its buffer and 656 um of wire take 1.19 ns, and the
partition's own tree is 2.15 ns long.

Global route took four runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - 1
     - repair at global route (``SKIP_INCREMENTAL_REPAIR = 0``), diodes at
       the partition's 271 input pins and 28 driven gates
     - stopped after 21 minutes with 5 overflows (GRT-0116) in the corridor
       west of the partition, where the pin diodes stand
   * - 2
     - ``-allow_congestion`` in the flow's global route arguments
     - stopped at the flow's incremental route after repair_design, which
       passes no arguments of ours (GRT-0116)
   * - 3
     - every ``global_route`` call wrapped with ``-allow_congestion``
     - repair_design 19 minutes, setup repair stuck at -1.376 ns on an AET
       read register, hold repair 45 minutes stalled at -0.277 ns on scan
       inputs before it met 0.011 ns; the antenna step then lost the routes
       (EST-0005) after 95 minutes
   * - 4
     - no diodes at the partition's input pins, no repair at global route
     - 16 minutes, no overflow, antennas repaired (427 diodes, 12 jumpers)

.. code-block:: text

   TIMING grt func_on slow setup_wns -1.779 setup_tns -288.5 hold_wns -0.754 hold_tns -15.13
   TIMING grt func_on fast setup_wns 2.284 setup_tns 0.0 hold_wns -0.407 hold_tns -47.09
   TIMING unit grt max slow u_pack worst -1.779 failing 101 total -61.4
   TIMING unit grt max slow u_sched worst -1.696 failing 183 total -111.1
   TIMING unit grt max slow u_aet worst -0.895 failing 232 total -73.8
   TIMING unit grt max slow u_sort worst -0.867 failing 166 total -41.6
   TIMING grt func_on slow sram_inputs hold_failing 66 of 3488 hold_worst -0.754
   TIMING grt func_on slow latency registers count 15564 min 2.539 median 2.894 p99 3.250 max 3.473 spread 0.934
   post_grt: clock detours: 35 clock nets, 52675 um routed, 37713 um more than their spans
   CHECK route_overflow 0

Global route without repair reads 1.74 ns worse than the tree's estimate
(R07: 1.04 ns, from -2.04 to -3.07 ns). The picture shows the scheduler in two
parts about a millimetre apart, beside the loader and below the western AET
row, which is where its long control paths come from; the packer spreads
over the whole north-east.

.. image:: img/r09_tbe_grt.png
   :width: 100%

The top at global route. Colours: sort unit red, AET blue, scheduler green,
loader orange, lanes purple and brown, packer pink, winding unit grey,
clock tree cyan.

Detailed routing at 12 threads took 3202 seconds and ended with no
violation, followed by two rounds of antenna repair; the final database and
GDS were written. Global route had placed 427 diodes and 12 jumpers.

Top sign-off (interrupted)
--------------------------

``signoff run signoff/tbe.toml -j 10 --record`` on that final database was
cut off when the machine stopped, and its report folder was lost with the
build cache. The checks that had ended by then gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``equiv``
     - passed
   * - ``structure``
     - open: constant outputs ``m_axis_tdata[124..127]`` and 31 unread
       inputs (among them ``apb_paddr[1:0]`` and bits of ``apb_pwdata``),
       none yet listed under ``[[allow]]``
   * - ``crossings``
     - failed: no ``[[crossing]]`` entry in the top's configuration; the
       drafts named the power-good synchroniser, the APB handshake pair,
       both resets and the held power-controller and configuration
       registers
   * - ``electrical``
     - failed, 0 of 28 items: 603 pins over the slew limit (up to 5.97 ns in
       the packer), 240 over the capacitance limit (the AET's SRAM data
       outputs driving up to 470 fF to read registers placed far from
       them), 7 over the fanout limit
   * - ``slack``
     - failed: setup -3.775 ns at the slow corner (scheduler, from
       ``plan_wrong`` to ``field_queue[5]``), 1354 failing endpoints; hold
       -1.086 ns slow, -0.732 typical, -0.524 fast (AET write data into the
       SRAMs' ``A_DIN``)

``drc``, ``lvs``, ``gatesim``, ``power``, ``ir``, ``antenna``, ``routing``
and ``mutants`` had not ended and have no result from this run.

Own scripts on the final netlists
---------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make check-scan``
     - passed: all eight chains flush, on the final and on the clock-tree
       netlists
   * - ``make check-power-down``
     - passed: no unknown in an always-on register or port over 3939 cycles
   * - ``make check-utilization``
     - failed: 52.8% of the core against 47% (R09's outline, from the
       synthesis of R05)
   * - ``make check-clocks``
     - failed to run: the final stage writes one nominal SPEF, and the
       script asked for one a corner. ``scripts/checks.mk`` now takes
       sign-off's extraction of each corner for the final databases.
   * - ``make check-flat-timing``, ``make check-antenna`` on the top's GDS
     - had not ended when the machine stopped; no result
   * - ``make check-latency``
     - passed: 26 cycles

The results of this run, the top's database among them, were lost with the
machine; R10 builds both levels again from a clean build folder.
