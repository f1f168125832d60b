========================================================================
R11: SRAM clocking, port buffers and the first post-route ECO at the top
========================================================================

This record covers the changes made to the top after R10 and the runs that
decided them: the SRAMs' clock pins taken out of the tree builder, the
partition's abstract given antenna values, three top placements, a trial of
the post-route ECO on R10's routed top, and the kit's main DRC rules on
R10's top GDS. The flow runs were made with ``make final NUM_CORES=10``
(the first placement with a make of the top's placement alone) on the RTL
frozen at 8011663; the others were made by hand, as this record says.

Partition
---------

The partition's post-route ECO ran again, since ``flow/eco.mk``, which its
stamp covers, gained the top's ECO. Its own lines:

.. code-block:: text

   eco: before slow setup -0.259 hold 0.142
   eco: before fast setup 2.982 hold 0.024
   eco: before slew 8 capacitance 0 fanout 3
   eco: 1 port buffers added
   eco: 11 cells added, 0 removed, 3 resized, 28 nets to route again

``signoff run signoff/tbe_split.toml -j 3 --record`` then gave SIGNOFF PASS
with 28 checks passed and the same figures as R10 (setup +0.345 ns and hold
+0.021 ns at their worst corners, 29.3 mW), so ``runs/signoff.csv`` did not
change.

The partition's timing views were written again with its abstract carrying
the gate and diffusion area behind each signal pin (``flow/lef_antenna.tcl``):

.. code-block:: text

   lef_antenna: 317 pins annotated, 51.76 um2 of gate in all

266 inputs reach 0.1807 um2 of gate (one buffer input), two reach 0.2132
and the scan enable 2.9016; each output carries its driver's diffusion.

SRAM clocks
-----------

In R10 the tree builder put the 16 SRAM clock pins on one tree with the
clock gates and padded that tree with delay buffers for the gated
registers below the gates. An AET SRAM was clocked 1.04 ns after the
registers that write it, and hold at its data pins failed by 1.198 ns at
sign-off. The SRAMs are now left out of the tree builder
(``flow/tbe/pre_cts.tcl``) and put on the registers' tree after it
(``flow/tbe/post_cts.tcl``): on the leaf net nearest the pin or a net above
it within 300 um, whichever arrives nearest to 0.6 ns before the leaf. On
R10's placement the first version, which took any net of the tree by its
arrival alone, chose nets up to 1,826 um away; the reach of 300 um keeps
the taps local and gives 0.1 to 0.35 ns of lead. The first fenced
placement (below) gave:

.. code-block:: text

   post_cts: u_aet/u_side0_lane1_hi/g_256x48.u_macro/A_CLK on clknet_6_55_0_clk_core_regs, 69 um from its driver at 2.117 ns, target 1.828 ns
   post_cts: u_loader/u_fifo/u_fifo_hi/u_macro/A_CLK on clknet_leaf_1_clk_core_regs, 148 um from its driver at 2.460 ns, target 1.860 ns
   repair_timing -setup_margin 0 -hold_margin 0.06 -repair_tns 2 -match_cell_footprint -max_passes 8 -verbose
       final |       0 |      21 |        3 |      0 |     2 |    +0.0% |    0.011 |     -339.3 |        0.0 |      0 | u_aet/_21026_/GATE
   [INFO RSZ-0046] Found 1078 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.685 | -96.728 | u_pack/u_eb_bank1_lo/g_256x64.u_macro/A_DIN[8]
       final |       0 |     414 |            0 |    +0.4% |  -0.117 |  -0.444 | u_aet/u_side0_lane0_hi/g_256x48.u_macro/A_DIN[43]

Against R10 after the tree: setup +0.011 ns (R10 -0.314), hold before
repair -0.685 ns and -96.7 ns total (R10 -0.856 and -189.3), 414 hold
buffers (R10 1,445) and -0.117 ns left (R10 -0.362).

Top placement: port buffers
---------------------------

The first placement with the scheduler's fence and the SRAM read
registers held at their pins (commit eb693e9, first routed here) did not
finish global routing. After 75 minutes the router was still in its extra
iterations and had taken the non-default rule off eight clock nets:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_apb_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_apb\/_095_

The run was stopped. A global route of its tree database cut off after five
congestion iterations, and the same of R10's, showed where the two differ
(overflow by region of 400 by 200 um; R10 in brackets):

.. code-block:: text

   Total overflow  5098 (R10 3984), Metal4 3803 (3562)
   x 400-1200 um, y 1600-2000 um:  1067 (0)
   elsewhere:                      4031 (3984)

R10 routed without overflow from such a start, so the new overflow is that
at the north end of the west corridor, where the APB pins are. Its nets are
the APB port nets. In R10 their buffers stood at the pins (``input17108``
at 744, 1840 um); here global placement had left them 220 um south (742,
1636), so the 85 port nets ran side by side up the 55 um corridor between
the input FIFO and AET macros, which block Metal2 to Metal4.

A second placement moved each port buffer to its pin after global
placement; the legaliser put them back down the corridor (``input17108`` at
739, 1651), since the APB registers had filled its north end, and global
routing again took rules off clock nets. The run was stopped after its
first extra round.

The third placement put each port buffer on a free site of the rows next to
its pin and locked it through the legalisation of placement
(``flow/post_gpl.tcl``): all 251 stood by their pins in the placed
database (``input17108`` at 738, 1855). Freed before the clock tree, they
were moved down the corridor again by the legalisation after the tree
(705, 1655), and global routing again took a rule off a clock net. The run
was stopped.

The fourth, which is the flow as committed, keeps them locked until the end
of the tree's hook (``flow/tbe/post_cts.tcl``). They stay at their pins
(``input17108`` at 738, 1855 after the tree), and the tree's repair ended:

.. code-block:: text

   post_cts: 251 port buffers unlocked
       final |       0 |      16 |        5 |      0 |     1 |    +0.0% |   -0.445 |     -341.5 |       -0.4 |      1 | u_aet/_21026_/GATE
       final |       0 |     967 |            0 |    +0.4% |  -0.007 |  -0.007 | u_aet/u_side0_lane1_hi/g_256x48.u_macro/A_DIN[1]
   [INFO RSZ-0032] Inserted 967 hold buffers.

.. image:: img/r11_tbe_cts.png
   :width: 100%

The top after the tree on the fourth placement, from ``flow/check.sh tbe
build/flow/tbe cts full``. Colours: sort unit red, scheduler blue (in its
fence west of the centre band), AET green, loader orange, lanes purple and
brown, packer pink, clock tree cyan, winding unit olive. The sort unit
still lies in a northern part in the centre band and a southern part below
the southern AET row. The check's figures at the slow corner, on placement
parasitics:

.. code-block:: text

   TIMING cts func_on slow setup_wns -0.448 setup_tns -5.4 hold_wns 0.019 hold_tns 0.00
   TIMING cts func_on slow sram_inputs hold_failing 0 of 3488 hold_worst 0.000
   TIMING cts func_on slow latency registers count 15564 min 2.291 median 2.571 p99 2.858 max 2.958 spread 0.667
   TIMING cts func_on slow latency macros count 17 min 1.219 median 2.472 p99 2.749 max 2.749 spread 1.530
   TIMING cts func_on fast setup_wns 2.243 setup_tns 0.0 hold_wns 0.025 hold_tns 0.00

A global route of its tree database cut off after five congestion
iterations gave 4,207 overflows in all (R10 3,984), 171 of them in the APB
region (first placement 1,067), on the APB's gated clock nets and the nets
from the port buffers to its registers. The flow's own global route had
taken the rule off seven clock nets of the APB tree (``clk_apb``, its root,
the register file's gated root, a delay net and three more) after 75
minutes and was still in its extra iterations when this record was
written, so the stop ended it; it has no result. Each such round is 30
iterations of about 8 minutes, where R10's whole global route took 17.
Taking the non-default rule off the APB clock nets before global routing,
as the router does one net a round, and giving the register file more
room at the corridor's north end are the next changes.

Post-route ECO at the top, on R10
---------------------------------

The post-route ECO of the partition (``flow/eco.tcl``) was tried on R10's
routed top with sign-off's extraction of R10's final database, by hand at 4
threads, in a build folder of its own:

.. code-block:: text

   eco: before slow setup -4.402 hold -1.198
   eco: before fast setup 2.313 hold -0.718
   eco: before slew 944 capacitance 329 fanout 48
   repair_timing ... -setup -max_passes 8: final WNS -1.288, 150 endpoints left (u_aet/macro_q[1][82])
   repair_timing ... -hold: final -0.882 at u_sort/waiting[14] [WARNING RSZ-0064]
   eco: 1961 cells added, 4 removed, 527 resized, 4787 nets to route again
   eco: after slow setup -1.288 hold -0.882
   eco: after fast setup 2.299 hold -0.700
   eco: after slew 9 capacitance 11 fanout 5
   eco: 8194 s

The ECO's own timing reads sign-off's extraction for the nets it did not
touch; sign-off was not run on its result. It took 944 slew and 329
capacitance violations down to 9 and 11 and setup from -4.402 to -1.288 ns,
but it left the sort unit's hold (``group_rec`` to ``waiting``, whose
registers R10's sign-off clocked 0.94 ns apart at the fast corner), which hold repair cannot mend without
breaking setup on the same paths. Its detailed route began with 19,615
violations and took 65 minutes to none, then 40 more after antenna repair.
The ECO now follows the top's final stage in ``make final``, as at the
partition.

DRC of the top
--------------

``signoff run signoff/tbe.toml -D variant=base -j 4 --only drc`` on R10's
top GDS, with the kit's main rules and without its extra ones (as
sign-off's release does above 10,000 cells, now set in
``signoff/tbe.toml``):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3286 s
           fail pending/*: nothing fails under the pending row tbe:drc: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

No rule broke. The one failed item is the pending row, which still said
that drc had no result.

Static IR drop
--------------

R10's sign-off drop binned by 250 by 200 um is 14 to 17 mV beside the
western taps and 28 to 30 mV over the packer; each tap feeds about 29 mA
(R10's largest branch current, 28.4 mA) into one 2.2 um TopMetal1 strap,
and current crosses between straps on the Metal1 rails. A trial grid with
TopMetal2 straps was taken out before it ran, since TopMetal2 belongs to
the chip. The grid change that follows is in ``doc/plan.rst`` (Power
grid); it has not been made.

CI
--

Dry runs of ``.ci/run`` with an empty HOME in clean checkouts passed at
commit b739644 in 1,948 s (bench 386 s, top placement 1,142 s) and at
9a5eff8 in 1,729 s (bench 420 s, top placement 924 s).
