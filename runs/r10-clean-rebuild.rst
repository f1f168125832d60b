=======================================================
R10: both levels rebuilt from a clean build folder
=======================================================

Both levels were built again from an empty build folder with ``make -j2
NUM_CORES=12 final``, on the RTL frozen at 8011663 and the flow of commit
7291ccd, which gives the top the outline derived from the frozen netlist
(core 3696.96 by 1848.42 um, ``doc/plan.rst``, Floorplan) and its IR taps.
The partition's flow is unchanged from R09. The top's placement, tree,
global and detailed routes were built on the views of the partition's final
database, written one session a corner. Sign-off was then run at each level
with ``--record``.

Partition
---------

The partition took 20 minutes to its GDS at 12 threads (global placement 74
s, global route 174 s, detailed route 757 s). ``signoff run
signoff/tbe_split.toml -j 3 --record`` gave the same result as R09, figure
for figure, and ``runs/signoff.csv`` did not change:

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 664 s
           fail slew/func/slow_1p08V_125C: 8 pins over; worst u_cross/g_divider[2].u_cg_job/u_cell/GATE 2.605 ns (at most 2.507)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in
   PASS  slack        30 of 30 items passed, 665 s
   PASS  lvs          10 of 10 items passed, 1365 s
   PASS  drc          3 of 3 items passed, 1920 s
   PASS  gatesim      24 of 24 items passed, 1972 s
   PASS  mutants      2 of 2 items passed, 2203 s
   SIGNOFF OPEN tbe_split (not signed off): 27 passed; open: electrical

Setup slack is +0.320, +2.147 and +2.982 ns at the slow, typical and fast
corners, hold slack +0.105, +0.051 and +0.012 ns; clock latency 1.70 ns and
skew 0.94 ns at the slow corner, power 29.3 mW, IR drop 0.126%.

Top
---

Synthesis took 150 s, global placement 812 s, the tree with its repair 195
s and global route 1029 s, all at 12 threads. The partition's final views
give it a clock latency of 1.749 ns (2.145 ns from the clock-tree views of
R09), so the target at its clock pin moved to 0.738 ns; the pin is reached
at 1.185 ns.

.. code-block:: text

   post_cts: u_split_cg on clk_core, 0.000 ns at its driver, 652 um away, partition pin at 1.185 ns, target 0.738 ns (registers 2.486, partition 1.749)
   repair_timing -setup_margin 0 -hold_margin 0.06 -repair_tns 2 -match_cell_footprint -max_passes 8 -verbose
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.251 |     -382.8 |      -26.6 |     78 | u_aet/_21023__copy3/GATE
       final |       0 |      66 |        4 |      0 |     2 |    +0.0% |   -0.314 |     -342.3 |       -0.3 |      1 | u_aet/aet_room$_DFF_PN1_/D
   [INFO RSZ-0046] Found 1467 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.856 | -189.276 | u_aet/u_side1_lane1_hi/g_256x48.u_macro/A_DIN[43]
       final |       0 |    1445 |            0 |    +0.6% |  -0.362 |  -5.560 | u_aet/u_side1_lane1_hi/g_256x48.u_macro/A_DIN[43]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   TIMING grt func_on slow setup_wns -2.794 setup_tns -216.2 hold_wns -0.700 hold_tns -15.30
   TIMING grt func_on fast setup_wns 2.249 setup_tns 0.0 hold_wns -0.520 hold_tns -43.31
   TIMING unit grt max slow u_pack worst -2.794 failing 66 total -60.2
   TIMING unit grt max slow u_lane1 worst -1.939 failing 2 total -3.5
   TIMING unit grt max slow u_sched worst -1.261 failing 216 total -70.1
   TIMING unit grt max slow u_aet worst -1.203 failing 189 total -67.2
   TIMING grt func_on slow latency macros count 17 min 1.277 median 2.810 p99 3.345 max 3.345 spread 2.068
   TIMING grt utilisation cells 1924761 um2 macros 1884051 um2 core 6833535 um2 total 55.7% cells over free 38.9%
   CHECK route_overflow 0

Global route placed 364 diodes and has no overflow. Setup at global route is
1.0 ns worse than R09's (-1.779 ns) on the larger core. The cells grew from
1,334,010 um2 at synthesis to 1,924,761 um2 (44%) with scan, reset trees,
the clock tree and repair, so the core holds 55.7% against the 47% it was
sized for.

.. image:: img/r10_tbe_grt.png
   :width: 100%

The top at global route. Colours: sort unit red, AET blue, scheduler green,
loader orange, lanes purple and brown, packer pink, winding unit grey,
clock tree cyan. The scheduler lies in three parts round the loader and
along the south-west AET row, and the sort unit in a northern and a
southern part.

Detailed routing at 12 threads took 55 minutes to no violation (31,038
after the first pass, 4,747 after the second), and two rounds of antenna
repair followed; the final database was written three hours after ``make
final`` started.

Top sign-off
------------

``signoff run signoff/tbe.toml -j 10 --record`` on the top's final
database, with the partition's views and GDS from before its ECO:

.. code-block:: text

   FAIL  structure    7 of 8 items passed, 277 s
           fail pending/*: nothing fails under the pending row tbe:structure: remove the row
   FAIL  electrical   0 of 28 items passed, 724 s
           fail slew/func_on/slow_1p08V_125C: 944 pins over; worst u_sort/_4614_/GATE 9.418 ns (at most 2.507)
           fail capacitance/func_on/slow_1p08V_125C: 319 pins over; worst u_sort/so_tag[40]$_DFF_P_/Q 915.5 fF (at most 300)
           fail fanout/func_on/slow_1p08V_125C: 8 pins over; worst u_aet/_12339_/Y 12 (at most 8)
   OPEN  slack        49 of 60 items passed, 754 s
           fail setup/func_on/slow_1p08V_125C: -4.4018 ns (at least 0), u_lane1/low_3[0][8]$_DFF_P_/Q to u_lane1/out_rec[87]$_SDFF_PP0_/D; 1205 of 32681 endpoints miss, by 1099 ns in all
           fail hold/func_on/slow_1p08V_125C: -1.1975 ns (at least 0), u_aet/macro_wdata[1][91]$_DFF_P_/Q to u_aet/u_side1_lane1_hi/g_256x48.u_macro/A_DIN[43]; 353 of 32636 endpoints miss
           fail hold/func_on/fast_1p32V_m40C: -0.71843 ns (at least 0), u_sort/u_collect/group_rec[1]$_DFFE_PP_/Q to u_sort/waiting[1]$_DFFE_PP_/D; 840 of 32636 endpoints miss
   FAIL  clocks       19 of 24 items passed, 1087 s
           fail port_skew/func_on/slow_1p08V_125C/clk_core: 0.56918 ns (at most 0.5), u_sort/so_tag[61]$_DFF_P_/CLK at 3.392, mean 2.823
           fail slew/func_on/typ_1p20V_25C: 741.78 ps (at most 150), u_sort/so_tag[60]$_DFF_P_/CLK; 23 of 15654 pins over
   PASS  mutants      2 of 2 items passed, 1471 s
   OPEN  ir           1 of 3 items passed, 2053 s
           fail drop/VSS: 2.4645 % (at most 1.2), 29.6 mV at split_clock_buffer (2478.48, 34.409)
           fail drop/VDD: 2.4963 % (at most 1.2), 30 mV at u_pack/hold46005 (3471.08, 1080.76)
   OPEN  rtl          5 of 6 items passed, 2388 s
           fail registers: 909 of 15465 registers' next states differ from the RTL: u_aet.macro_wdata[0][0], ...
   OPEN  lvs          13 of 14 items passed, 2960 s
           error inside/tbe_split: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   (drc, levels and record had not ended after two hours in drc when this record was written)

The run cannot end better than FAIL: besides the open checks, the pending
rows of
``structure``, ``antenna``, ``equiv``, ``crossings``, ``gatesim``,
``power`` and ``routing`` still stood from before the top was routed, and
each of these checks passed but for its stale row. The rows have been
removed. ``bench``, ``coverage``, ``size``, ``placement``, ``grid``,
``parasitics``, ``corners``, ``exceptions``, ``constrained``, ``sdc`` and
``macros`` passed.

The timing misses have three sources that the reports show. No repair runs
after the tree at the top, so global and detailed routing add their wire
unrepaired: the worst slews are the sort unit's clock-gate enables and the
``so_tag`` registers that drive 0.8 to 0.9 pF. The units spread over the
larger core: the sort unit in a northern and a southern part, whose
registers ``group_rec`` and ``waiting`` are clocked 1.3 ns apart. And SRAM
write data reaches the macros' pins up to 1.2 ns inside their hold time at
the slow corner. The drop of 2.5% on VDD and VSS is twice the plan's limit
with five taps a rail; its worst points are top-level cells in the packer
and by the partition's clock buffer.

The ``rtl`` comparison fails on 909 registers while ``equiv`` against the
synthesised netlist passes and the gate-level runs pass. Every register it
names lies in an array of packed words, and the netlist holds names such as
``u_aet.macro_wdata[0][10]`` that the RTL's array of two by two words does
not have; the pairing has not been traced further. ``lvs`` cannot look
inside the partition until the partition's own sign-off passes on the same
GDS, which the top does not yet hold (it carries the layout from before the
ECO).

Own scripts
-----------

On the final databases of both levels (the partition's after its ECO), with
sign-off's extraction of each:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make check-scan``
     - passed: all eight chains flush (2,594 flops in the longest), and the
       power controller's outputs hold through every shift
   * - ``make check-power-down``
     - passed: 0 unknowns in 15,654 always-on register outputs and the
       ports over 3,939 cycles, with the partition's 8 outputs forced
       unknown through a Manhattan workload
   * - ``make check-latency``
     - passed: 26 cycles at most against 30
   * - ``make check-power-taps``
     - passed: every tap lies on a strap of its rail
   * - ``make check-utilization``
     - failed: 52.6% of the core against 47% (1,925,104 um2 of cells at the
       top, 341,474 um2 in the partition, 1,324,588 um2 of SRAMs)
   * - ``make check-clocks``
     - failed: 1.295 ns (slow) and 0.848 ns (fast) of skew between related
       sort registers against 0.5 ns; clk_core insertion 2.36 to 4.03 ns at
       the top and 2.33 to 3.64 ns in the partition at the slow corner
   * - ``make check-flat-timing``
     - failed: setup -4.567 ns at the slow corner (+2.293 ns fast), hold
       -1.259 ns slow and -0.760 ns fast, in every mode
   * - ``make check-antenna``
     - failed on the partition's GDS (Metal4 ratio 248 on two SRAM address
       nets, as in R09); on the top's GDS failed: the first run timed out at 3,600 s on a loaded
       machine; a second, run directly with 4 threads and 7,000 s, took
       4,677 s and found 96 markers, the worst ratios 874 on Metal4 and
       781 on Metal3 inside the partition's outline near its west edge,
       where its input pins lie, and
       267 on Metal2 by an input FIFO SRAM

Flat timing first failed to run: the flow's final netlists leave out the
antenna diodes, which sign-off's extraction names (``net ANTENNA_244 not
found``), so it now reads netlists written from the databases. Its 1,583
drivers without parasitics are outputs with no load, among them clock-tree
dummy loads, unread ports and unused SRAM outputs. Flat setup is 0.17 ns
worse than the top's sign-off, which times the partition by its views.

Post-route ECO of the partition
-------------------------------

The partition's two electrical misses come from the router's wires, which
the repair before routing only estimated, so they were mended on the routed
database: ``flow/eco.tcl`` reads sign-off's extraction of the base
database at each corner, runs the flow's design and timing repair, puts a
buffer on every port that meets logic, legalises only new and resized
cells, destroys the wires of every changed net, and routes them again
incrementally, as the flow variant ``eco``. ``make final`` now runs it after
the partition's final stage, and the partition's views, GDS, checks and
hand-off take its database. Its run in ``make eco-split`` (3 threads) took
30 minutes, half of it in detailed routing and one extra round for an
antenna on a rerouted net:

.. code-block:: text

   eco: before slow setup -0.259 hold 0.142
   eco: before fast setup 2.982 hold 0.024
   eco: before slew 8 capacitance 0 fanout 3
   eco: 1 port buffers added
   eco: 11 cells added, 0 removed, 3 resized, 28 nets to route again
   eco: after slow setup 0.193 hold 0.142
   eco: after fast setup 2.982 hold 0.030
   eco: after slew 0 capacitance 0 fanout 0

Sign-off of the ECO's database (``signoff run signoff/tbe_split.toml
--record``, then again once its pending row was removed):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 384 s
   PASS  slack        30 of 30 items passed, 384 s
   PASS  lvs          10 of 10 items passed, 478 s
   PASS  routing      6 of 6 items passed, 1241 s
   PASS  rtl          6 of 6 items passed, 1269 s
   PASS  gatesim      24 of 24 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1476 s
   PASS  mutants      2 of 2 items passed, 1518 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tbe_split: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup slack, slow / typical / fast (ns)
     - +0.320 / +2.147 / +2.982
     - +0.345 / +2.150 / +2.984
   * - Hold slack, slow / typical / fast (ns)
     - +0.105 / +0.051 / +0.012
     - +0.133 / +0.057 / +0.021
   * - Pins over the slew limit
     - 8
     - 0
   * - Ports without a buffer
     - 1 (``scan_in``)
     - 0
   * - Placed cells
     - 20,527
     - 20,539
   * - Wire (mm)
     - 986.2
     - 988.0

The ECO's own slow-corner setup reads 0.58 ns below sign-off's +0.320 ns
on the same database and parasitics; the cause of that difference has not
been traced, so the ECO's figures are not taken as sign-off figures. An
earlier trial with margins of 0.05 ns for setup and 0.06 ns for hold let
hold repair put a 0.69 ns delay cell on ``u_pairs/pending_name[13]``,
which left +0.019 ns of setup at sign-off, so the stage keeps a setup
margin of 0.1 ns and a hold margin of 0.03 ns. The trials ran in a
separate build folder on the same inputs, and the committed stage gave the
same cells there as here.

Placement trials for the next top run
-------------------------------------

The top's placement of this outline (the CI run's, which the trials
repeated exactly at 3 threads) was measured at the slow corner with
placement parasitics. Of the 704 SRAM outputs, each feeding one capture
register, 401 reach it over more than 100 um (median 143 um, worst 1333
um). Placement repair had buffered those nets, so their load stays at or
below 53 fF, and the estimate of +0.040 ns hides the wire that routing then
shows. The scheduler lies in two clusters: its token store and cut table
(9,950 cells) pulled west by the loader and the AET, and its own state
(8,275 cells) between the southern AET rows. The packer follows its
elastic-buffer banks over 1.1 mm, and its 100 status-counter cells sit by
the APB pins, 2.5 mm from the rest.

Two changes were tried at global and detailed placement only, and are in
the flow from commit eb693e9: a fence that holds the scheduler together
across the west corridor, and each SRAM's read registers locked under its
pins in the three rows in front of the macro. Both are taken away after
global placement (``flow/post_gpl.tcl``), so that later buffers legalise
freely. The placer counts every keep-out of the core against a fence's free
area and diverges (GPL-0304), so the macro keep-outs are lifted for global
placement and laid again after it.

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS / TNS (ns)
     - Endpoints under 0.5 / 1.0 ns
     - Scheduler box (um)
     - SRAM output load, max / median (fF)
     - SRAM output to register, max / median (um)
   * - base
     - +0.040 / 0
     - 221 / 1025
     - 1013 x 1028
     - 53.4 / 18.7
     - 1333 / 143
   * - read registers only
     - -0.420 / -0.5
     - 125 / 964
     - 1104 x 1074
     - 10.6 / 8.5
     - 46 / 34
   * - scheduler fence only
     - -0.027 / -0.1
     - 135 / 1204
     - 776 x 586
     - 51.8 / 10.1
     - 1330 / 48
   * - both (committed)
     - +0.084 / 0
     - 372 / 1256
     - 750 x 578
     - 12.2 / 8.2
     - 55 / 32

The sort unit is now the weak part: its endpoints under 0.5 ns rose from 96
to 351, and its worst slack moved by 0.6 ns between two trials that differed
only in the row order of a few locked registers. The floorplan check's
span for the scheduler starts at 0.08 of the core's width, where the fence
begins. None of this was taken through the tree or routing yet.

.. image:: img/r10_tbe_place_fenced.png
   :width: 100%

The committed trial after detailed placement. Colours: sort unit red,
scheduler blue, AET green, loader orange, lanes purple and brown, packer
pink, winding unit cyan. The AET's, loader's and packer's read registers
stand in rows along their macros' pin edges.
