=====================================================================
R17: trials against the sort unit's southern pocket, scripted hold cells
=====================================================================

This record covers one working session's runs on the top, in the checkout
and build folder of R14 to R16 (``build/`` a link to its own folder), so
that the partition's stamps, ECO database, views and sign-off of R14 (flow
of 14b250a) were kept. No sign-off ran in this session: the sign-off
figures in the README are still those of R16 (flow f6f9812, base database
before the post-route ECO). The corrected TopMetal1 widening of 413e415 has
now been through the floorplan and placement stages of the top, but not
through detailed routing, so its ``routing``, ``lvs`` and ``drc`` results
are still unknown.

The pocket
----------

R16 found 4,437 of the sort unit's cells in the lane channel south of the
southern AET row, between that row's east SRAMs (``u_side1_lane0_hi`` and
``u_side1_lane1_hi``) and west of the partition: a box of about
(1820, 130) to (2494, 476) um in die coordinates, walled in by the two SRAMs
(which block Metal1 to Metal4; Metal5 runs east to west) and the partition.
Its nets to the centre band pass the 77 um corridor between
``u_side1_lane0_hi`` and the partition. On R16's global placement
(``3_3_place_gp.odb``) a scratch script counted the cells there by unit and,
for the sort unit's cells, the other ends of their nets of 40 pins or fewer:

.. code-block:: text

   sort cells in pocket: 4279
     u_collect 1767, waiting 550, held_payload 549, in_rec 166, so_rec 131,
     unnamed gates 947, the rest in smaller groups
   other ends: in the pocket 35932, rest of u_sort 937, u_split 129, u_aet 115

The cluster is almost self-contained, with about a thousand connections to
the rest of the sort unit and 129 to the partition's pins. It lies there
because the centre band is full at the target density, not because of its
connections.

Trials
------

Each trial ran global placement from R16's floorplan in a scratch folder on
4 threads, judged by the sort unit's cells left in the pocket and the
wire length (HPWL) at the last timing-driven iteration (overflow 0.19).

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Sort cells in pocket
     - HPWL at overflow 0.19 (m)
   * - R16 as built: density 0.62
     - placed
     - 4,279
     - 4.333
   * - density 0.70
     - placed
     - 3,579
     - 4.215
   * - exclusive fence for ``u_lane1`` over the pocket, the gap between the
       southern row's SRAMs up to 105 um above the row, and the corridor;
       density 0.62
     - stopped at the first timing-driven iteration: ``[CRITICAL RSZ-2008]
       buffering pin u_pack/pk_credit_valid$_DFF_PN0_/Q: wire step options
       empty``
     -
     -
   * - the same fence, density 0.70
     - placed
     - 9
     - 4.500
   * - exclusive region over the pocket and corridor holding only the 96
       locked AET read registers there; density 0.70
     - ``[ERROR GPL-0304] RePlAce diverged at initial iteration``
     -
     -
   * - exclusive region over the pocket and corridor with no cells;
       density 0.70
     - passed the first timing-driven iteration; stopped by hand to free
       the cores for the build below
     -
     -
   * - the same region, density 0.62 (run again at the end of the session)
     - placed; the placer reported no region (no GPL-0032 line), so a
       region without cells is ignored
     - 4,288
     - 4.320

RSZ-2008 is the same internal error that stopped R16's sort unit fence
trial, here on a packer net outside any fence, so it is not tied to one
fence. It is now seen in two of the six trial placements of R16 and R17.

The lane fence with density 0.70 went on through resizing, detailed
placement and the clock tree (12 threads). It emptied the pocket, but the
lane's own paths, now spread over the channel east of its SRAM gap, missed
setup by up to 3.22 ns on the tree's placement estimate, from
``u_lane1/adder_b[21]`` to ``u_lane1/out_rec[83]`` through 20 cells (a
nor2_1 of 0.91 ns at 69 fF). The tree's own repair ended at -2.509 ns
(R16's tree: +0.027 ns). It was not routed.

Build at 8585bfa
----------------

Density 0.70 was taken into the flow (commit 8585bfa, with the corrected
grid of 413e415) and the top rebuilt in the long-run checkout with the
partition's stamps current: ``make build/flow/tbe/final.checked
NUM_CORES=11``, global placement pinned to 4 threads. Global placement,
resizing and detailed placement, and the clock tree ran as expected; the
repair after the tree left setup at -0.170 ns (R16: +0.027 ns) and hold at
-0.268 ns after 1,202 hold buffers (R16: 1,690 buffers, -0.194 ns).

The global route did not converge. After 30 extra iterations (14 minutes
50 seconds) it left 157 overflowed edges:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          451778        214591           47.50%             1 /  1 / 21
   Metal3          790563        367634           46.50%             1 /  0 / 48
   Metal4         1113861        325623           29.23%             0 /  1 / 45
   Metal5         1034933        296791           28.68%             2 /  0 / 43
   Total          3391135       1204639           35.52%             4 /  2 / 157
   [WARNING GRT-0115] Global routing finished with congestion.

Every one of the 152 congestion entries lies in the pocket and its corridor,
x 2200 to 2500 um, y 300 to 500 um, and their nets are the sort unit's
(``u_sort/u_collect``, ``so_rec``, ``group_rec``) and its gated clock trees.
The antenna repair that follows in the flow's global route stage (518
violations, 307 jumpers, 371 diodes) then ran its incremental route for over
two hours (10:20 to 12:44) without finishing; the run was stopped. The denser
placement had packed the pocket's sort cells closer together, not moved
them out.

Density 0.70 is therefore taken back out of the flow (0.62 again). The
picture is the tree's placement of this build:

.. image:: img/r17_tbe_cts.png
   :width: 100%

The sort unit (red) still fills the pocket south of the southern AET row,
next to the partition (the large macro, south-east).

Hold repair
-----------

R16's post-route ECO stopped in the resizer's hold repair: it legalises the
whole block after every ten cells it adds (a ``DPL-0005`` summary over all
107,000 cells each time). The same repair was run again here on R16's routed
base database with sign-off's extraction, this time with placement
parasitics for the changed nets instead of global-route ones: the
legalisation was the same, and after 20 minutes it had made 130 moves with
the worst hold slack at -0.631 ns. The parasitics source is not the cause.

``flow/eco.tcl`` now repairs hold itself (``eco_hold``): each pass takes
every endpoint whose hold slack at some corner is under the margin and puts
the smallest of the three delay cells in front of it that covers every
corner's need, as long as the endpoint's setup slack at the slow corner
keeps the setup margin; an endpoint that needs more than the largest cell
comes back in the next pass, up to six passes. New cells are legalised once,
with every other cell locked, as before. The cells are made in the database
(``odb::dbInst_create`` and reconnection): the resizer's ``insert_buffer``
with a location stopped with a floating point exception in the legaliser
(``dpl::Opendp::pointOffMacro`` from ``rsz::Resizer::insertBufferPostProcess``)
at the first cell.

Trial on R16's routed base database, loaded as ``flow/eco.tcl`` loads it
(global-route estimate, then sign-off's extraction of the slow and fast
corners read over it), hold margin 0.03 ns and setup margin 0.1 ns, 3
threads, with no design or setup repair before it:

.. code-block:: text

   before: hold -1.189 / -0.896 (slow / fast) setup -9.615
   eco: hold pass 1, 1961 endpoints under the margin, 1929 delay cells, 32 held back by setup, worst hold -0.785 / -0.709
   eco: hold pass 2, 594 endpoints under the margin, 527 delay cells, 67 held back by setup, worst hold -0.255 / -0.479
   eco: hold pass 3, 199 endpoints under the margin, 113 delay cells, 86 held back by setup, worst hold -0.140 / -0.435
   eco: hold pass 4, 157 endpoints under the margin, 60 delay cells, 97 held back by setup, worst hold -0.140 / -0.435
   eco: hold pass 5, 109 endpoints under the margin, 11 delay cells, 98 held back by setup, worst hold -0.140 / -0.435
   eco: hold pass 6, 98 endpoints under the margin, 0 delay cells, 98 held back by setup, worst hold -0.140 / -0.435
   eco: hold repair added 2640 delay cells; 98 endpoints kept by their setup slack
   hold repair 19 s
   after: hold -0.140 / -0.435 setup -9.615
   after re-estimate: hold -0.109 / -0.423 setup -9.615

The last line is after a fresh global-route estimate of every net with the
extraction read over it again (the reader warned where a load had moved to a
delay cell's net).

The 98 endpoints left are sort unit registers (``u_sort/u_net/g_layer[3]``,
``so_rec``, ``u_collect/group_rec``) that miss setup too: their launch and
capture clocks are far apart (the clock skew of R16's own-script check), so
delay cells cannot mend them. These figures are the repair's own timing,
with the new nets unextracted and the loads' old nets keeping their
extracted parasitics; the trial was neither legalised nor routed, and
sign-off has not timed it. With the setup repair of a full ECO before it,
fewer endpoints should be held back; that is not yet run.

Then the whole ECO (``flow/eco.tcl`` at 400412e) was started on R16's base
database in a scratch folder, 6 threads, beside the CI dry run. Its repair
part, by the ECO's own timing:

.. code-block:: text

   eco: before slow setup -9.615 hold -1.189
   eco: before fast setup 1.962 hold -0.896
   repair_design: 510 buffers, 269 resized (140 s)
   repair_timing -setup: final -0.194 ns, 22 endpoints (55 s)
   eco: hold pass 1, 2042 endpoints under the margin, 2042 delay cells, 0 held back by setup, worst hold -0.785 / -0.709
   eco: hold pass 2, 651 endpoints under the margin, 651 delay cells, 0 held back by setup, worst hold -0.255 / -0.479
   eco: hold pass 3, 139 endpoints under the margin, 139 delay cells, 0 held back by setup, worst hold 0.030 / -0.249
   eco: hold pass 4, 87 endpoints under the margin, 72 delay cells, 15 held back by setup, worst hold 0.030 / -0.097
   eco: hold pass 6, 15 endpoints under the margin, 0 delay cells, 15 held back by setup, worst hold 0.030 / -0.097
   eco: hold repair added 2915 delay cells; 15 endpoints kept by their setup slack
   eco: 3447 cells added, 0 removed, 421 resized, 8113 of 109776 nets changed, every net to route again

After the setup repair only 15 endpoints are held back, and the slow corner
meets the hold margin; the fast corner keeps -0.097 ns at sort unit
registers that also miss setup. The legalisation passed. The detailed route
of every net reached no violations after 1 hour 5 minutes (6 threads:
30,886 violations after the first iteration, 7,902, 6,808, 505, then down
to 0), and 49 nets broke the antenna rule after it, so its antenna rounds
were running when this record was written. Their end, the final stage and
sign-off on the result are not part of this record.

Other changes
-------------

``make -j2 signoff`` now runs the partition's sign-off while the top builds
(it needs only the partition), then the top's sign-off beside the own
scripts. Each level's run starts with its extraction; each step writes its
exit status into ``build/signoff/logs/``, and ``SIGNOFF_ARGS=--record``
renews ``runs/signoff.csv`` from both runs. It has not yet run to its end.

Not done
--------

* No routed top from this session: no detailed route, ECO or sign-off. The
  corrected TopMetal1 grid is not yet verified by sign-off.
* Nothing tried here keeps the sort unit out of the pocket without harm:
  global placement ignores a region without cells, a region holding the
  locked read registers diverges, and the lane's fence costs the lane 3.2 ns.
  Left for the next session: a fence holding the sort unit's pocket cluster
  (``u_collect`` and the output stage) north of the row, or a floorplan
  change that opens the corridor.
* ``make signoff`` has still not run to its end.
