=================================================================
R12: the top routed again, make signoff and the power grid study
=================================================================

This record covers the top's rebuild with its clock nets routed without
the tree's non-default rule and its APB and power pins moved to the west
edge, ``make signoff`` as one command over both levels, and two studies
for the next floorplan: the power grid that meets the top's share of the
drop, and a fence for the sort unit. The partition was not rebuilt (its
stamps did not change), so the top stands on its post-route ECO of R11.
The top's runs are at commit cbc9111 (the first global route at de9fdbc)
on the RTL frozen at 8011663, at 12 threads unless said otherwise.

Top global route
----------------

R11's fourth placement was taken through its tree again with the
non-default rule taken off the top's clock nets at the end of the tree's
hook (``flow/tbe/post_cts.tcl``, 504 nets). Global routing then converged
without the rounds in which the router drops the rule itself, but not to
zero:

.. code-block:: text

   congestion iterations 5 / 10 / 15 / 20 / 25 / 30:  3869 / 934 / 173 / 102 / 99 / 113 overflows
   Total          3692099       1075682           29.13%             2 /  4 / 189
   [WARNING GRT-0115] Global routing finished with congestion.

All 189 overflows lay at the north end of the west corridor (x 670 to 842
um, y 1721 to 1807 um), on the APB register file's nets (409 of the
report's net entries), its gated clock nets and the port nets. The
antenna repair that follows then spent 50 minutes in the router's maze
stage (stack: ``repairAntennas``, ``updateDirtyRoutes``,
``mazeRouteMSMD``) after its first 311 diodes, rerouting its changed nets
through the same spot, and the run was stopped.

The APB and power pins were moved from the corridor's north end (55 um of
the north edge between the input FIFO and AET macros) to the west edge,
220 to 470 um below the die's top, where the space below the northern FIFO
macro is open. From the floorplan on, run at 2 threads in a build folder
of its own and taken over into the build folder once it had passed global
routing (the stamps of both are the same, so make continued from there):

.. code-block:: text

   congestion iterations 5 / 10 / 15:  3910 / 1005 / 8 overflows
   Total          3692099       1070463           28.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9826459 um
   [INFO GRT-0012] Found 485 antenna violations.
   [INFO GRT-0015] Inserted 311 diodes.
   [INFO GRT-0015] Inserted 32 diodes.
   [INFO ANT-0002] Found 0 net violations.
   post_grt: clock detours: 16 clock nets, 29606 um routed, 20376 um more than their spans

Global routing took 37 minutes at 2 threads, the tree 5 and global
placement 8. After the tree, on placement parasitics, setup was -0.181 ns
and hold -0.125 ns at the slow corner, with 1,208 hold buffers.

A fence for the sort unit (trial)
---------------------------------

The sort unit again lies in two parts, most of it in the centre band and
its output stage between the southern AET rows beside the partition's
``xs_`` pins, so its gated clock nets and the nets between the parts run
round the southern AET row (below). A fence over the band east of the
scheduler's, above the partition (x 1210 to 2710 um, y 665 to 1263 um,
60% filled by the unit's 540,700 um2), was tried from global placement at
3 threads in a build folder of its own:

- With the flow's timing-driven placement it stopped in the placer's
  virtual repair: ``[CRITICAL RSZ-2008] buffering pin
  u_sort/u_merge/source$_DFFE_PN0P_/Q: wire step options empty``.
- Without timing-driven placement it placed, but global routing had 4,691,
  2,036, 598 and 201 overflows after 5 to 20 congestion iterations (the
  unfenced placement 3,910, 1,005 and 8, then none). The overflow lay at
  the fence's north-east corner (x 2800, y 1200 um: the sort unit's output
  records ``so_rec`` and ``so_tag`` into the packer, 117) and between the
  southern AET row and the partition (x 1800 to 2600, y 400: the ``xs_``
  nets, 142). The trial was stopped there.

The sort unit's outputs go both to the packer in the north-east and to the
partition in the south, so a fence in the band moves the crossing of the
AET row from its internal nets to its output nets. The fence is not in the
flow.

Top routing and final stage
---------------------------

At global route, on the router's parasitics (``flow/check.sh tbe
build/flow/tbe grt full``):

.. code-block:: text

   TIMING grt func_on slow setup_wns -3.613 setup_tns -857.6 hold_wns -1.112 hold_tns -30.03
   TIMING unit grt max slow u_sort worst -3.613 failing 779 total -825.2
   TIMING grt func_on slow sram_inputs hold_failing 41 of 3488 hold_worst -1.112
   TIMING grt func_on fast setup_wns 2.232 setup_tns 0.0 hold_wns -0.995 hold_tns -78.73
   TIMING grt func_on slow latency registers count 15564 min 2.423 median 2.747 p99 3.212 max 3.925 spread 1.503

Detailed routing took 62 minutes: 5,761 violations after the first pass,
none after the fifth, and two rounds of antenna repair (2 diodes) with a
route each; the antenna check then found no net over its ratio. The final
stage (fill, report, GDS) took 8 minutes. On the flow's own extraction:

.. code-block:: text

   TIMING final func_on slow setup_wns -7.535 setup_tns -2524.4 hold_wns -0.757 hold_tns -64.46
   TIMING unit final max slow u_sort worst -7.535 failing 1021 total -2375.6
   TIMING unit final max slow u_pack worst -1.601 failing 123 total -96.4
   TIMING final func_on fast setup_wns 0.748 setup_tns 0.0 hold_wns -0.796 hold_tns -125.25
   TIMING final func_on slow latency registers count 15564 min 2.759 median 3.165 p99 3.870 max 4.598 spread 1.839
   TIMING final utilisation cells 1903881 um2 macros 1884051 um2 core 6833535 um2 total 55.4% cells over free 38.5%

The worst path starts at a register of the sort unit's collector below
the southern AET row (``group_rec[502]`` at 2127, 382 um in the placement),
passes gates of the sort network in the centre band (``_4573_`` at 2212,
730) and below the row again (``_6475_`` at 2283, 423), and ends at the
row's north edge (``data_out[137]`` at 2283, 609). Each of its three
crossings of the macro row is a net of 0.3 to 0.5 pF, some 1.5 to 2.5 mm
routed round the row. Sixteen clock nets, six of them the
sort unit's gated branches, were routed more than twice their pins' span
and 100 um longer (29,606 um for spans that add up to 9,230 um), and the
registers' insertion delay spreads over 1.84 ns.

.. image:: img/r12_tbe_final.png
   :width: 100%

The top before its post-route ECO (``flow/check.sh tbe build/flow/tbe
final full``). Colours: scheduler green (in its fence), AET blue, sort unit
red, loader orange, lanes purple and brown, packer pink, winding unit
olive, APB registers dark blue (by their pins on the west edge), clock tree
cyan.

Power grid study
----------------

The top's static drop (R10: 2.50% on VDD, 2.46% on VSS against 1.2%) was
estimated for candidate grids with OpenROAD's static analysis
(``analyze_power_grid``) on the top's placement, at 1 thread, in a folder
of its own: each net fed at its five taps of ``signoff/tbe.power.toml``,
the kit's resistances set on the layers (Metal1 0.135, Metal2 to Metal5
0.103 and TopMetal1 0.021 ohm a square, Via1 to Via4 20 ohm and TopVia1 4
ohm a cut), and each instance's power from R10's sign-off run (56% of it
matched by name; the rest, mostly clock buffers renamed by the rebuilt
tree, put on the nearest instance of the placement). The present grid read
2.55% and 2.57%, against sign-off's 2.50% and 2.46%.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - present grid
     - 30.6 mV (2.55%)
     - 30.9 mV (2.57%)
   * - with Metal5 straps 4 um wide, 75.6 um apart a net
     - 23.2 mV (1.93%)
     - 24.2 mV (2.02%)
   * - with Metal5 straps 4 um wide, 37.8 um apart a net
     - 19.9 mV (1.65%)
     - 21.3 mV (1.78%)
   * - the same and TopMetal1 straps 6 um wide
     - 13.3 mV (1.11%)
     - 13.5 mV (1.12%)
   * - the same and TopMetal1 straps 8 um wide
     - 12.4 mV (1.03%)
     - 12.4 mV (1.04%)

No tile of the present grid drops less than about 12 mV, even beside a
tap: each tap's current runs along a single 2.2 um TopMetal1 strap before
anything can spread it, which is why the wider TopMetal1 straps are what
closes the gap. The power grid generator refuses Metal5 straps in a core
grid whose rails join TopMetal1 directly (PDN-0179: it counts the rails
between Metal5 straps as unconnected channels), and a second pass over the
existing grid cannot add straps (PDN-0188), so the Metal5 straps were laid
by a short script after it, each centred on a rail of its own net, with a
TopVia1 array at every crossing of the same net; that script built without
error or short on the top's floorplan. The wider TopMetal1 straps were
modelled by widening the existing ones on the placed database; the
generator itself stops with PDN-0179 for 6 um straps in the 8.6 um channel
between the core's west edge and the input FIFO macros. Neither the kit's
DRC nor sign-off's IR check has been run on any of these grids, and none is
in the flow.

Top sign-off, before the post-route ECO
---------------------------------------

Since the post-route ECO was still routing, the top's base database was
signed off in a run of its own, at 6 threads beside the ECO:
``signoff run signoff/tbe.toml -D variant=base -j 6 --out
build/signoff/tbe-base-full`` (3,548 s). Its excerpt, with the pending
rows' text cut:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 213 s
   PASS  antenna      1 of 1 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  crossings    10 of 10 items passed, 404 s
   OPEN  electrical   0 of 28 items passed, 683 s
           fail slew/func_on/slow_1p08V_125C: 1521 pins over; worst u_sort/so_rec[165]$_SDFF_PP0_/D 8.947 ns (at most 2.507)
           fail capacitance/func_on/slow_1p08V_125C: 488 pins over; worst u_sort/so_rec[58]$_SDFF_PP0_/Q 760.4 fF (at most 300)
           fail fanout/func_on/slow_1p08V_125C: 7 pins over; worst u_aet/place34784/X 11 (at most 8)
   OPEN  slack        47 of 60 items passed, 695 s
           fail setup/func_on/slow_1p08V_125C: -8.8056 ns (at least 0), u_sort/u_collect/group_rec[502]$_DFFE_PP_/Q to u_sort/u_net/g_layer[1].data_out[137]$_DFF_P_/D; 1581 of 32662 endpoints miss
           fail hold/func_on/slow_1p08V_125C: -0.84255 ns (at least 0), u_sort/so_rec[157]$_SDFF_PP0_/Q to u_sort/held_payload[111]$_DFFE_PP_/SCD; 324 of 32617 endpoints miss
           fail setup/func_on/typ_1p20V_25C: -2.3888 ns (at least 0); 156 of 32662 endpoints miss
           fail hold/func_on/fast_1p32V_m40C: -0.71275 ns (at least 0), u_sort/held_payload[98]$_DFFE_PP_/Q to u_sort/held_payload[164]$_DFFE_PP_/SCD; 963 of 32617 endpoints miss
   PASS  power        4 of 4 items passed, 1432 s
   OPEN  clocks       19 of 24 items passed, 1595 s
           fail port_skew/func_on/slow_1p08V_125C/clk_core: 0.55757 ns (at most 0.5), u_sort/held_payload[241]$_DFFE_PP_/CLK at 3.81, mean 3.253
           fail slew/func_on/typ_1p20V_25C: 855.55 ps (at most 150), u_sort/held_payload[110]$_DFFE_PP_/CLK; 7 of 15654 pins over
   PASS  routing      6 of 6 items passed, 1946 s
   FAIL  lvs          13 of 14 items passed, 2947 s
           fail pending/*: nothing fails under the pending row tbe:lvs: remove the row
           note: black boxes, not checked inside: tbe_split (passed in /var/cache/tbe-build/signoff/tbe_split/report.json)
   PASS  gatesim      24 of 24 items passed, 3028 s
   OPEN  ir           1 of 3 items passed, 3072 s
           fail drop/VSS: 2.7823 % (at most 1.2), 33.4 mV at split_clock_buffer (2478.48, 34.409)
           fail drop/VDD: 2.5773 % (at most 1.2), 30.9 mV at split_clock_buffer (2478.48, 37.292)
   PASS  mutants      2 of 2 items passed, 3347 s
   OPEN  rtl          5 of 6 items passed, 3518 s
           fail registers: 909 of 15465 registers' next states differ from the RTL
   PASS  drc          3 of 3 items passed, 3548 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row tbe:levels: remove the row
   OPEN  goals        0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tbe: run once with --record, and commit it
   figures: ... power_mw=200.07 period_ns=7.142 setup_slack_ns=-8.8056 hold_slack_ns=-0.84255 ...
   SIGNOFF FAIL tbe (not signed off): 22 passed; failed: lvs, levels, record; open: rtl, ir, slack, clocks, electrical, goals

The top now holds the partition from its post-route ECO, so ``lvs`` and
``levels`` pass and their pending rows are removed; ``drc`` with the
kit's main rules found no marker on this GDS. The ``record`` check has no
row for the top yet: it will be taken from the first full run on the
ECO's database, since the ECO moves the main figures. Against R10 (the
last full top run) the misses moved as follows:

.. list-table::
   :header-rows: 1

   * - Check
     - R10
     - R12, before the ECO
   * - setup, slow
     - -4.402 ns, 1,205 endpoints
     - -8.806 ns, 1,581 endpoints
   * - hold, slow / fast
     - -1.198 / -0.718 ns
     - -0.843 / -0.713 ns
   * - slew / capacitance pins over, slow
     - 944 / 319
     - 1,521 / 488
   * - port skew
     - 0.569 ns
     - 0.558 ns
   * - IR drop VDD / VSS
     - 2.50% / 2.46%
     - 2.58% / 2.78%
   * - lvs, levels
     - failed (partition before its ECO)
     - pass
   * - drc (main rules)
     - passed in R11's own run on R10's GDS
     - pass

Post-route ECO at the top
-------------------------

``make signoff`` went on from the base into the top's post-route ECO
(``flow/eco.mk``): sign-off's extraction of the base (385 s), then repair
on that extraction. Its own lines:

.. code-block:: text

   eco: before slow setup -8.806 hold -0.843
   eco: before fast setup 1.288 hold -0.713
   eco: before slew 1521 capacitance 503 fanout 32
   repair_design: 685 slew, 32 fanout, 210 capacitance violations; 441 resized, 400 buffers in 691 nets (104 s)
   repair_timing -setup: WNS -3.236 after repair_design, final -0.672 (u_sort/u_net/g_layer[1].data_out[137]), 179 endpoints left
   repair_timing -hold: -0.843 to -0.446 (u_sort/held_payload[164] SCD) [WARNING RSZ-0064], 35 hold buffers (516 s)
   eco: 1771 cells added, 0 removed, 634 resized, 12146 nets to route again

The before figures agree with sign-off's on the same database. Its
detailed route began with 31,509 violations and reached none after eleven
passes (75 minutes, with the base's sign-off run and the CI dry run on the
machine); antenna repair then found 256 nets over their ratio and placed
452 diodes, and the route after them had 13,322 violations after its first
pass, 836 after its fourth and 344 after its seventh when this record was
written. The ECO's
final figures, its database and sign-off on it are therefore not in this
record.

Own scripts
-----------

Since ``make signoff`` had not reached them, the own scripts that need no
ECO database were run on the top's base database and the partition's ECO
database, with sign-off's extraction of each (the base run's for the top,
R11's for the partition): ``make check-NAME TOP_CHECK_VARIANT=base
SIGNOFF_SPEF=...``.

.. code-block:: text

   LATENCY worst 26 cycles band 34 tile all_angle_or y 7568-7712 limit 30 PASS
   UTILIZATION core 52.2 pct limit 47.0 FAIL
   TAPS PASS
   CLOCKS slow clk_core skew setup worst 1.772 ns launch u_sort/held_payload[166] capture u_sort/so_rec[108] limit 0.500 FAIL
   CLOCKS fast clk_core skew setup worst 1.134 ns ... FAIL
   CLOCKS slow clk_apb skew setup worst 0.044 ns ... PASS
   FLAT func_on slow setup wns -9.015 ns tns -3768.272 ns FAIL
   FLAT func_on slow hold wns -0.915 ns tns -106.539 ns FAIL
   FLAT func_on fast setup wns 1.169 ns tns 0.000 ns PASS
   FLAT func_on fast hold wns -0.744 ns tns -161.126 ns FAIL

   SCAN chain 0 ... chain 7: flush mismatches 0 unknown 0, SCAN PASS
   POWER watched 15654 always-on register outputs, 8 partition outputs forced unknown
   POWER unknowns 0 cycles 3939 PASS

Flat timing reads 0.2 ns worse setup and 0.07 ns worse hold than the
top's own sign-off with the partition's views. The scan flush (566 s) and
the power-down simulation in Icarus (163 s) pass on these netlists.

make signoff
------------

``make signoff NUM_CORES=12`` was started on a build folder that held the
partition's results and the top's from R11; the partition's stamps had not
changed, so it was not rebuilt. After the APB pins moved, the run was
stopped and started again on the new top taken over up to global route.
The recipe now runs sign-off's extraction of both levels first, into
folders of their own (``build/signoff/LEVEL-final``), for the own scripts'
timing, since a full sign-off run empties its folder as it starts. The
version that ran then started both sign-off runs and the scripts side by
side; since the top's ``lvs`` and ``levels`` read the partition's report,
the partition's run now goes first and the top's runs beside the scripts.
Neither version has yet run to its end.

A ``make -n signoff`` run to read the new recipe executed it, since make
runs every recipe line that names ``$(MAKE)`` even with ``-n``: sign-off's
extraction of the partition's ECO database, a failed extraction of the
top's (its ECO database did not yet exist) and a full sign-off of the
partition, which gave SIGNOFF PASS with 29 checks passed (one more than in
R11, the same figures: setup +0.345 ns, hold +0.021 ns, 29.28 mW, drop
0.126%). The two other runs could not start, since their log folder is
made by a line that ``-n`` skipped. The recipe now calls the scripts' make
by name, so that ``-n`` only prints it.

CI
--

A dry run of ``.ci/run`` with an empty HOME in a clean checkout of cbc9111
passed in 2,681 s, with the top's post-route ECO on the machine (bench 642
s, top placement 1,432 s, partition placement 303 s, floorplan check 14 s).

Not run or not finished
-----------------------

- Sign-off, the own scripts and the hand-off on the top's ECO database:
  the ECO was still routing.
- The strict antenna check on R12's GDS files.
- The kit's DRC and sign-off's IR check on the candidate grids; the grids
  are not in the flow.
- ``runs/signoff.csv`` has no top row (``record`` errors until a full run
  on the ECO's database is recorded).
