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

So since commit 32593e0 the top's clock nets may use TopMetal1
(``flow/tbe/fastroute.tcl``); the partition keeps its own settings, and its
TopMetal1 obstruction keeps the top's tree off it.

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
