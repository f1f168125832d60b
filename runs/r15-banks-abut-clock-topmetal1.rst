=====================================================================
R15: elastic buffer banks abut, the top's clock tree on TopMetal1
=====================================================================

This record covers one working session's runs on the top, in the checkout
and build folder of R14 (``build/`` a link to its own folder), so that the
partition's stamps, ECO database, views and sign-off of R14 (flow of
14b250a) were kept: no partition input changed in this session. The top was
rebuilt with ``make final NUM_CORES=12`` at commit 32593e0, stopped in its
detailed route (below), and rebuilt again at commit 649a373.

Causes read on R14's top
------------------------

Packer. ``flow/fences.tcl`` lifts every placement blockage of the core for
fenced global placement (the placer counts them against each fence's free
area, GPL-0304), and lays them again after it. The blockages that R14 put
over the 30 um gaps between the elastic buffer's banks were therefore not
seen by global placement, which put packer cells in the gaps; the
legaliser then moved them to both sides of two banks (-13.0 ns, R14).
Since commit 32593e0 the banks abut at their edges without pins, bank to
bank and the lower bank on the partition (``BANK_GAP`` 0 in
``flow/floorplan.py``), and a blockage covers the 42 um pocket that this
closes east of the partition (the partition stands on the strap pitch and
cannot reach the east edge).

Clock tree. On R14's routed top (``6_final.odb`` with sign-off's slow
extraction) the hold check at ``u_sort/so_rec[145]`` failed by 1.005 ns
with its clock arriving at 5.203 ns. The capture clock path showed two
wires of the register tree's upper levels with 0.609 and 0.701 ns of wire
delay and slews of 1.154 and 1.342 ns at their loads:

.. code-block:: text

   2    0.591    0.071    0.160    2.174 ^ clkbuf_2_2_0_clk_core_regs/X (sg13g2_buf_16)
                 1.154    0.609    2.783 ^ clkbuf_3_5_0_clk_core_regs/A (sg13g2_buf_16)
   8    0.780    0.139    0.454    3.236 ^ clkbuf_3_5_0_clk_core_regs/X (sg13g2_buf_16)
                 1.342    0.701    3.937 ^ clkbuf_6_44_0_clk_core_regs/A (sg13g2_buf_16)

The net ``clknet_2_2_0_clk_core_regs`` has its driver at (2484, 905) um and
its two loads at (2438, 497) and (2094, 811), about 800 um apart, and was
routed over 2,798 um (Metal5 1,985, Metal4 568, Metal3 244). Its global
route already ran west to x 1340 um and back in steps on Metal4 and Metal5,
the only layers open to the clock (``flow/fastroute.tcl``), round the
congested centre band (which of the router's passes made the detour was not
traced). Its neighbours fared alike
(``clknet_3_5_0``: 3,181 um for about 1,150 um; a leaf net of 300 um span:
1,807 um).

A global route of R14's clock-tree database (``4_cts.odb``, same settings,
8 threads), once as in the flow and once with TopMetal1 open to the clock
nets (``set_routing_layers -clock Metal4-TopMetal1``; TopMetal1 carries
only the power straps, two of 2.2 um in each 75.6 um), timed on the global
routes' estimate:

.. list-table::
   :header-rows: 1

   * - Clock layers
     - ``clknet_2_2_0`` length
     - Register clock arrival, slow (min, 5%, median, 95%, max, ns)
     - Setup WNS
     - Hold WNS
     - Wire length
   * - Metal4, Metal5
     - 3,089 um
     - 1.32, 2.47, 2.69, 3.18, 4.01
     - -12.46
     - -1.01
     - 9.86 m
   * - Metal4 to TopMetal1
     - 936 um
     - 1.10, 2.16, 2.41, 2.54, 2.83
     - -5.21
     - -0.41
     - 8.94 m

So commit 32593e0 let the top's clock nets use TopMetal1
(``flow/tbe/fastroute.tcl``). The specification puts signals and clocks on
Metal1 to Metal5, and sign-off's ``routing`` check holds the top to Metal5;
the change was withdrawn once that check failed (below).

Detailed route stopped, then TopMetal1 opened to it
---------------------------------------------------

The first rebuild at 32593e0 passed global route without overflow and
stopped at the start of its detailed route:

.. code-block:: text

   [ERROR DRT-0155] Guide in net clk_core uses layer TopMetal1 (12) that is outside the allowed routing range [Metal2 (4), Metal5 (10)] with via access on [Metal1 (2)].

The detailed router takes one layer range for all nets, the block's signal
range, and its own layer options are deprecated in favour of
``set_routing_layers`` (DRT-0509). Since commit 649a373 each detailed
route of the top runs with the block's top routing layer raised to
TopMetal1 and put back after it (``flow/tbe/fastroute.tcl``, sourced before
the route stage and at the start of the post-route ECO); the signal guides
stay on Metal2 to Metal5. A trial on 32593e0's global-route database read
all 908,034 guides and ended its first pass with 27,952 violations, 913 of
them on TopMetal1 and TopVia1; it was then stopped.

The rebuild at 649a373 repeated 32593e0's stages to the global route with
the same figures (1,316 hold buffers after the tree, as before), since only
the route stage's settings differ.

.. image:: img/r15_tbe_place.png
   :width: 100%

Placement of the top at 32593e0 (``3_place``, ``flow/picture.py``; sort
unit red, scheduler blue in its fence, AET green, loader orange, lane 1
purple, lane 0 brown, packer pink, winding unit cyan, APB registers grey).
The packer lies west of the banks, in the upper bank's channel and north
of it; none of its cells stands between two banks. The sort unit's part
south of the southern AET row remains.

Top at 649a373: route and final stage
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done at
   * - synthesis and floorplan
     - 22:12
   * - global placement
     - 22:25
   * - placement
     - 22:29
   * - clock tree with repair
     - 22:32
   * - global route
     - 22:43
   * - detailed route with its antenna rounds
     - 23:37
   * - finish and GDS
     - 23:44
   * - sign-off's extraction of the base
     - 23:56

Global route ended without overflow on 8.90 m of wire (R14: 9.89 m), with
TopMetal1 at 5.35% use, all of it clock:

.. code-block:: text

   Metal4         1113774        252188           22.64%             0 /  0 /  0
   Metal5         1343857        175131           13.03%             0 /  0 /  0
   TopMetal1         420540         22518            5.35%             0 /  0 /  0
   Total          4120512        945965           22.96%             0 /  0 /  0

On the global routes' estimate (a session of its own on ``5_1_grt.odb``):
setup -0.60 ns (``u_loader/u_fifo/fill[8]``), TNS -18.4 ns, hold -0.44 ns
(``u_eb_bank0_lo`` data inputs); register clock arrival 1.25 to 3.09 ns,
5th to 95th percentile 2.37 to 2.75 ns.

The detailed route went from 27,952 violations after its first pass to
5,263 after the second and none at the end; two antenna rounds placed 71
and 5 diodes, and the stage took 53 minutes (R14: 50) with 168,964 um of
TopMetal1.

On the flow's own extraction (``flow/check.sh tbe build/flow/tbe final
full``, run by make):

.. code-block:: text

   TIMING final func_on slow setup_wns -0.818 setup_tns -6.9 hold_wns -0.600 hold_tns -20.86
   TIMING unit final max slow u_sort worst -0.818 failing 18 total -5.3
   TIMING unit final max slow u_pack worst -0.452 failing 2 total -0.6
   TIMING unit final max slow u_aet worst -0.406 failing 6 total -0.9
   TIMING final func_on slow sram_inputs hold_failing 110 of 3488 hold_worst -0.600
   TIMING final func_on slow latency registers count 15564 min 2.360 median 2.667 p99 3.085 max 3.214 spread 0.854
   TIMING final func_on fast setup_wns 2.340 setup_tns 0.0 hold_wns -0.281 hold_tns -37.94
   TIMING final utilisation cells 1904369 um2 macros 1884051 um2 core 6833535 um2 total 55.4% cells over free 38.5%

Against R14 at the same stage: setup -13.046 to -0.818 ns and TNS -763.2
to -6.9 ns at the slow corner, hold -1.779 to -0.600 ns (slow) and -1.439
to -0.281 ns (fast), register clock spread 2.409 to 0.854 ns. The packer's
worst path went from -12.308 to -0.452 ns and the sort unit's from -2.837
to -0.818 ns.

.. image:: img/r15_tbe_final.png
   :width: 100%

The top before its post-route ECO (``flow/check.sh``; sort unit red,
scheduler blue, AET green, loader orange, lane 1 purple, lane 0 brown,
packer pink, clock tree cyan, winding unit grey, APB registers dark blue).

Post-route ECO
--------------

By its own timing on sign-off's extraction of the base:

.. code-block:: text

   eco: before slow setup -1.375 hold -0.340
   eco: before fast setup 2.348 hold -0.270
   eco: before slew 335 capacitance 82 fanout 45
   repair_design: 88 resized, 216 buffers in 290 nets (53 s)
   repair_timing -setup: 227 endpoints, final -0.083 ns with 21 left (u_sched/head_at_cur), 32 s
   repair_timing -hold: 751 endpoints, 65 buffers, final +0.007 ns, 97 s
   eco: 2 buffers upsized for their load
   eco: 8 port buffers added
   eco: 881 cells added, 0 removed, 108 resized, 4591 of 106867 nets changed, every net to route again

Against R14's ECO (1,874 hold endpoints, still running after 20 minutes),
hold repair took 97 s. With 4.3% of the nets changed, the ECO routes the
whole top again.

Its detailed route over every net did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30381.
   [INFO DRT-0199]   Number of violations = 8818.
   [INFO DRT-0199]   Number of violations = 7629.
   [INFO DRT-0199]   Number of violations = 2650.
   ...
   [INFO DRT-0199]   Number of violations = 2330.
   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
   Cut Spacing          0      0      0     70      0      0      0
   Metal Spacing        7      0    256      0    150      0    521
   Short                3      1    942      0     84     11    285

After nine iterations it still had 2,330 violations, about 950 of them
Metal4 shorts and 806 on TopMetal1, falling by 20 to 30 an iteration at
about 6 minutes each, and it was stopped (the route stage of the same
database had gone from 5,263 after its second pass to none). Its global
route had 768 TopMetal1 guide regions against the route stage's 662, and its
first pass left 205,194 um on TopMetal1 against 168,964. The router writes
its markers only at its end, so where the shorts lie was not read. The ECO
therefore has no database in this record.

One trial was made outside the flow, on a copy of ``flow/eco.tcl`` at 6
threads: with every net but the clock nets (3,777, marked CLOCK in the
database) stripped, so that the clock tree kept its base routes. Its global
route and antenna repair ran (107 diodes), but the detailed route stopped in
its first pass with 136 pins without an access point (DRT-1231), for
example ``u_loader/issue_divisor3[4]/SCD`` and
``u_sched/u_tokens/store[0][74]/SCD``: the kept clock wires block pin access
beside them. The change was not kept.

Top sign-off on the base database
---------------------------------

With the ECO stopped, sign-off ran on the top's base database (flow of
649a373, before the post-route ECO), as in R12: ``signoff run
signoff/tbe.toml -D variant=base -j 6`` (3,060 s, in the checkout of its
own, so ``lock`` is N/A), beside the own scripts and the trials above:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 455 s
   OPEN  electrical   0 of 28 items passed, 687 s
           fail slew/func_on/slow_1p08V_125C: 335 pins over; worst u_sort/u_collect/place36240/A 4.39 ns (at most 2.507)
           fail capacitance/func_on/slow_1p08V_125C: 80 pins over; worst u_aet/place36199/X 532.6 fF (at most 300)
           fail fanout/func_on/slow_1p08V_125C: 4 pins over; worst u_aet/_11735_/Y 11 (at most 8)
   OPEN  slack        49 of 60 items passed, 702 s
           fail setup/func_on/slow_1p08V_125C: -1.3749 ns (at least 0), u_sort/in_rec_valid[0]$_DFF_PN0_/Q to u_sort/u_collect/group_rec[23]$_DFFE_PP_/D; 240 of 32652 endpoints miss, by 56.68 ns in all
           fail hold/func_on/slow_1p08V_125C: -0.3404 ns (at least 0), s_axis_tdata[63] to u_loader/u_fifo/u_fifo_hi/u_macro/A_DIN[31]; 101 of 32607 endpoints miss
           fail hold/func_on/typ_1p20V_25C: -0.30903 ns (at least 0), u_wind/wd_tz[54]$_DFF_P_/Q to u_pack/u_eb_bank0_lo/g_256x64.u_macro/A_DIN[54]; 231 of 32607 endpoints miss
           fail hold/func_on/fast_1p32V_m40C: -0.27024 ns (at least 0), u_wind/wd_tz[54]$_DFF_P_/Q to u_pack/u_eb_bank0_lo/g_256x64.u_macro/A_DIN[54]; 422 of 32607 endpoints miss
   PASS  power        4 of 4 items passed, 1403 s
   FAIL  routing      5 of 6 items passed, 1441 s
           fail top_layer: 573 nets above Metal5: aet_add_entry[1] on TopMetal1 at 1061.660 1459.920 um, clk_core on TopMetal1 at 1859.660 176.820 um, clknet_0_u_aet/_10239__copy1 on TopMetal1 at 1453.820 741.720 um, clknet_0_u_sort/_2268__clone1 on TopMetal1 at 2463.860 561.540 um, clknet_0_u_sort/u_collect/_2521_ on TopMetal1 at 2436.500 460.740 um and 568 more
   OPEN  clocks       21 of 24 items passed, 1518 s
           fail slew/func_on/typ_1p20V_25C: 316.86 ps (at most 150), u_sort/u_collect/group_rec[237]$_DFFE_PP_/CLK; 7 of 15654 pins over
   PASS  lvs          13 of 13 items passed, 2494 s
   PASS  gatesim      24 of 24 items passed, 2609 s
   PASS  drc          3 of 3 items passed, 2938 s
   OPEN  rtl          4 of 6 items passed, 3026 s
           fail registers: 2227 of 13354 registers' next states differ from the RTL: u_aet.macro_wdata[0][0], ...
           fail macros: 6 of 3761 macro inputs differ from the RTL: u_loader.u_fifo.u_fifo_lo.u_macro/B_ADDR[0], u_loader.u_fifo.u_fifo_lo.u_macro/B_MEN, u_loader.u_fifo.u_fifo_lo.u_macro/B_REN, u_loader.u_fifo.u_fifo_hi.u_macro/B_ADDR[0], ...
   PASS  mutants      2 of 2 items passed, 3042 s
   OPEN  ir           1 of 3 items passed, 3060 s
           fail drop/VSS: 2.7277 % (at most 1.2), 32.7 mV at split_clock_buffer (2478.48, 34.409)
           fail drop/VDD: 2.5181 % (at most 1.2), 30.2 mV at split_clock_buffer (2478.48, 37.292)
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tbe (not signed off): 22 passed; failed: routing; open: rtl, ir, slack, clocks, electrical, goals, record; not applicable: lock, frozen, rebuilt, faults
   figures: ... wire_length_um=6.885e+06 power_mw=196.95 period_ns=7.142 setup_slack_ns=-1.3749 ...

Against R12's sign-off (also before the ECO): setup -8.806 to -1.375 ns
and 1,581 to 240 failing endpoints at the slow corner; hold -0.843 to -0.340
ns (slow) and -0.713 to -0.270 ns (fast); slew violations 1,521 to 335 and
capacitance 488 to 80; LVS now passes (R12: one item failed). The
``routing`` failure is the clock tree on TopMetal1 and, with it, signal
nets that the detailed router put there once the block's top layer was
raised (``aet_add_entry[1]`` among them). The ``rtl`` check names 2,227
registers (R12: 909) and now six SRAM inputs of the input FIFO's read port;
not traced in this session. No record row was written: the database breaks
the layer rule and is not the ECO's.

TopMetal1 withdrawn
-------------------

The specification's layers (Metal1 to Metal5 for signals and clocks,
TopMetal1 for the grid, TopMetal2 for the chip) hold, so the TopMetal1
clock routing and the detailed-route hook were taken out again
(``flow/tbe/fastroute.tcl`` removed); the flow is R14's with the banks
abutting. Global routes of R15's clock-tree database with the clock on the
allowed layers (``4_cts.odb`` of 649a373, placed and clocked with the
TopMetal1 setting already in its floorplan; whether that setting reached
placement or the tree was not checked; 3 threads each, on the global
routes' estimate):

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Register clock arrival, slow (min, 5%, median, 95%, max, ns)
     - Setup WNS
     - Hold WNS
   * - Metal4, Metal5 (the flow's)
     - 1.40, 2.57, 2.69, 3.00, 3.45
     - -2.47
     - -0.35
   * - Metal3 to Metal5
     - 1.44, 2.66, 2.81, 3.18, 3.93
     - -2.03
     - -0.56
   * - Metal2 to Metal5
     - 1.48, 2.71, 2.87, 3.32, 3.87
     - -0.82
     - -0.42
   * - Metal4 to TopMetal1 (withdrawn)
     - 1.25, 2.37, 2.49, 2.75, 3.09
     - -0.60
     - -0.44

On R14's database the flow's layers gave -12.46 ns and a 95th percentile
of 3.18 ns; with R15's placement (banks abutting) the same layers give
-2.47 ns. Routing the tree within Metal5 without its detours
(clock nets routed ahead of the signals, a lower density in the centre
band, or the tree's upper levels moved out of it) is the next step; none
of these has been tried.

Own scripts on R15's base
-------------------------

On the top's base database (649a373, before its ECO) and the partition's
ECO database, each with sign-off's extraction (``make check-scripts
TOP_CHECK_VARIANT=base SIGNOFF_SPEF=build/signoff/r15base/{level}
GDS=.../base/6_final.gds``, the folder linking
``build/signoff/tbe-base/parasitics`` and
``build/signoff/tbe_split-final/parasitics``, the latter a parasitics-only
run on the partition's ECO database):

.. code-block:: text

   LATENCY worst 26 cycles band 34 tile all_angle_or y 7568-7712 limit 30 PASS
   UTILIZATION core 52.2 pct limit 47.0 FAIL
   CLOCKS slow clk_core tbe insertion 2.188 to 3.426 ns flops 15564 srams 16 (spef)
   CLOCKS slow clk_core skew setup worst 0.615 ns launch u_sort/u_collect/group_rec[264] capture u_sort/held_payload[47] limit 0.500 FAIL
   CLOCKS slow clk_core skew hold worst 0.793 ns launch u_sort/in_rec[150] capture u_sort/u_collect/group_rec[257] limit 0.500 FAIL
   CLOCKS fast clk_core skew setup worst 0.421 ns ... limit 0.500 PASS
   CLOCKS fast clk_core skew hold worst 0.510 ns ... limit 0.500 FAIL
   CLOCKS slow clk_apb skew setup worst 0.054 ns ... PASS
   FLAT func_on slow setup wns -1.574 ns tns -120.129 ns FAIL
   FLAT func_on slow hold wns -0.455 ns tns -20.030 ns FAIL
   FLAT func_on fast setup wns 2.296 ns tns 0.000 ns PASS
   FLAT func_on fast hold wns -0.300 ns tns -58.162 ns FAIL
   FLAT scan_shift slow hold wns -0.455 ns tns -20.019 ns FAIL
   FLAT func_on slow unannotated drivers 1416
   SCAN chain 0 length 2594 flush mismatches 0 unknown 0 first at bit -1 PASS
   (chains 1 to 7 alike: 2594, 2594, 2594, 2594, 2590, 90 and 2581 flops)
   POWER watched 15654 always-on register outputs, 8 partition outputs forced unknown
   POWER unknowns 0 cycles 3939 PASS
   TAPS PASS

The strict antenna check of the top's base GDS (4 threads, 4,755 s) found
28 markers (R10: 96): Metal2 8 (worst ratio 244.1), Metal3 4 (244.5) and
Metal4 16 (290.2), against 200; ``ANTENNA FAIL``.

These figures are of the database with the clock on TopMetal1.

CI
--

Dry runs of ``.ci/run`` with an empty HOME in clean checkouts passed at
43c88c9 and at b74e2a2 (top placement 1,380 s and 1,000 s, beside the
top's runs).
