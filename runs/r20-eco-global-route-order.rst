======================================================================
R20: the ECO's incremental global route opened before the hold repair
======================================================================

This record covers one working session on the machine of R19, with R19's
build folder. R19's top ECO had left 56 nets of delay cells without a global
route and so without a wire; this session mends that in ``flow/eco.tcl`` and
builds the top's ECO again. Every run named here was made in a checkout of
its own (``build/`` a link to its own folder); trial scripts and databases
lay outside the repository.

Nets without a global route
---------------------------

A count on R19's ECO database of the signal nets with two or more pins and
no route guide found the 56 nets that sign-off had reported open, all nets
of delay cells (``eco_hold_net_*``) under 9 um long. Of the ECO's 779 delay
cells' nets, 723 had a global route. The global router's incremental mode
routes again only the nets that its database callbacks mark while it is
open; in R19's ECO it was opened after the hold repair, so a delay cell's
nets were marked only when the legaliser later moved that cell.

The fix (680a021) opens the incremental route right after the setup repair,
before the hold repair. A copy of the ECO script that stops right after the
check for nets without a global route ran on R19's base in a scratch folder
(4 threads, about 10 minutes):

.. code-block:: text

   eco: hold repair added 779 delay cells; 0 endpoints kept by their setup slack
   eco: 1430 cells added, 0 removed, 727 resized, 11416 of 107806 nets changed, every net to route again
   eco: every signal net has a global route

The repair was R19's, cell for cell, but twice as many nets changed: with
the route open, the port buffers' insertion (the resizer's ``insert_buffer``)
legalised the whole block, 108,469 cells, old ones too, before the ECO's own
legalisation with the old cells locked; that one then moved cells by 6.2 um
at most, against 138 um in R19.

The first make run
------------------

``make -j2 signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` then ran in the long
run's checkout at 680a021. Make redid the partition's ECO (its script
changed) and sign-off, and the top's final stage (the partition's GDS
differs in time stamps only). The partition's ECO gave R19's figures line
for line:

.. code-block:: text

   eco: hold repair added 24 delay cells; 0 endpoints kept by their setup slack
   eco: 31 cells added, 0 removed, 7 resized, 63 of 20508 nets changed, those nets to route again
   eco: after slow setup 0.162 hold 0.159
   eco: after fast setup 3.008 hold 0.030

and its sign-off, SIGNOFF PASS with 27 checks, R19's figures to the digit
(setup +0.01265 / +1.9486 / +2.9809 ns, hold +0.13289 / +0.076235 /
+0.0245 ns at the slow, typical and fast corners; IR 0.150% VDD_SW, 0.181%
VSS).

The top's extraction of its base, which feeds its ECO (sign-off's
``parasitics`` check with ``-D variant=base``), then failed: the pending
rows ``tbe:routing``, ``tbe:lvs`` and ``tbe:parasitics`` that R19 had added
for its ECO database match no failure on the base, and sign-off fails a
pending row that matches nothing. The rows were removed (5d6d56c) and make
started again at that commit; it went on from the extraction.

The top's ECO repeated the trial's repair (1,430 cells added, 727 resized,
779 delay cells, 11,416 nets changed, every net to route again), and the
antenna repair on the global routes ended with no violation (262, 36, 9, 4,
1, 0). The detailed route did not converge as R19's had:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - R19's ECO
     - 33,761
     - 9,100
     - 8,321
     - 709
     - 284
     - 72
     - 72
     - 72
     - 2
     - 2
   * - R20's first ECO
     - 40,907
     - 14,752
     - 13,779
     - 4,046
     - 3,570
     - 2,880
     - 2,619
     - 2,219
     - 2,169
     - 2,057

Its later iterations took 7, 12 and 17 minutes with the CPU time 1.6 times
the elapsed time, the violations mostly shorts on Metal2 to Metal5 (798,
459, 362 and 174 after the seventh). The run was stopped after the tenth
iteration. The cause is read from the two differences to R19 named above,
not proved: the block-wide legalisation put the delay cells next to their
pins, among old cells that it moved as well, and twice as many nets were
routed again by the global router.

The port buffers before the route opens
---------------------------------------

``flow/eco.tcl`` now inserts the port buffers before the incremental route
opens, right after the setup repair, and takes the fillers out before the
estimate (5221600; see the second round below for the latter). The same ECO
ran on a copy of R19's base in a scratch checkout at that commit, with the
recipe's command line and ``NUM_CORES=8``:

.. code-block:: text

   eco: hold repair added 779 delay cells; 0 endpoints kept by their setup slack
   eco: 3 buffers upsized for their load
   eco: 1430 cells added, 0 removed, 727 resized, 5744 of 107806 nets changed, every net to route again

The legalisation is R19's (33,337 um in all, 138.2 um at most), and no net
is left without a global route (the ECO's check passed). The detailed
route followed R19's closely, here by iteration and then by antenna round:

.. code-block:: text

   route:           33847 9428 8219 630 399 252 174 83 81 81 81 0   (about 46 min)
   antenna round 1: 49 nets; route 2628 382 338 108 100 97 66 49 48 48 42 37 37 0
   antenna round 2: 11 nets; route 598 84 58 0
   antenna round 3: 1 net;   route 48 0
   antenna check after it: 0 nets
   eco: 3 rounds of antenna repair after the detailed route
   eco: after slow setup -0.070 hold 0.035
   eco: after fast setup 2.429 hold 0.002
   eco: after slew 10 capacitance 20 fanout 25
   eco: 8491 s

The ECO took 2 hours 22 minutes at 8 threads, as R19's did at 11; the
first antenna round's route again ran about an hour, its later iterations
on about one thread. The recipe's ``do-finish do-gds`` followed (11
minutes).

The partition's ECO was redone at 5221600 as well (``make eco-split
NUM_CORES=11`` in the long run's checkout): the partition gets no port
buffer and its base has no fillers, and the ECO gave the same figures and
the same final DEF apart from its header.

This database was built outside make, in the scratch checkout, with the
recipe's two command lines and 8 threads; ``make signoff`` at 11 threads
rebuilds it from the same inputs. It was not run through make this session
for want of time: the top's ECO and its sign-off take about three hours.

.. image:: img/r20_tbe_eco.png
   :width: 100%

The ECO's final database, cells coloured by unit; it differs from R19's
only in detail.

Sign-off of the ECO database
----------------------------

The recipe of make's top sign-off ran in the scratch checkout (extraction
with ``--only parasitics``, then ``signoff run signoff/tbe.toml -j 8
--record`` beside ``make check-scripts``), 25 minutes:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  lvs          top/tbe | compared 355477 instances, 108835 nets and 306 ports (opens 0, shorts 0)
                      error: inside/tbe_split | nothing shows that this macro is clean
   FAIL  levels       tbe_split | no run of its own has judged this GDS
   setup/func_on/slow_1p08V_125C | -1.193 ns, u_sched/u_tokens/head_entry[33]$_DFFE_PP_/Q to u_sched/other_min[9]$_DFF_PN1_/D; 319 of 32671 endpoints miss, by 118.1 ns in all
   setup/func_on/typ_1p20V_25C   | 1.5811 ns
   setup/func_on/fast_1p32V_m40C | 2.4058 ns
   hold/func_on/slow_1p08V_125C  | -0.04486 ns, u_aet/macro_wdata[0][162]$_DFF_P_/Q to u_aet/u_side0_lane0_hi/g_256x48.u_macro/A_DIN[18]; 2 endpoints miss
   hold/func_on/typ_1p20V_25C    | -0.13155 ns; 7 endpoints miss
   hold/func_on/fast_1p32V_m40C  | -0.15472 ns, u_aet/macro_wdata[1][84]$_DFF_P_/Q to u_aet/u_side1_lane1_hi/g_256x48.u_macro/A_DIN[36]; 22 endpoints miss
   clocks slew/func_on/typ_1p20V_25C | 325.87 ps (at most 150), u_lane0/entry_2[42]$_DFF_P_/CLK; 11 of 15654 pins over
   electrical slew/func_on/slow_1p08V_125C | 29 pins over, worst u_lane0/entry_0[69]$_DFF_P_/D 2.96 ns (at most 2.507)
   electrical capacitance/func_on/slow_1p08V_125C | 49 pins over, worst u_pack/_1098_/Y 424.7 fF (at most 300)
   SIGNOFF FAIL tbe (not signed off): 23 passed; failed: lvs, levels; open: slack, clocks, electrical, goals

The 56 open nets of R19 are gone: ``routing``, ``parasitics`` and the
top's own LVS comparison (no open, no short) pass. ``lvs`` and ``levels``
failed because the partition's sign-off had been copied from the long run's
folder, whose partition GDS differs from the scratch checkout's in its time
stamps. The partition's sign-off was then run on the scratch checkout's own
GDS (``signoff run signoff/tbe_split.toml -j 8``): SIGNOFF PASS, 28 checks.
A run of the top's ``lvs`` and ``levels`` checks alone followed into a
folder of its own (``signoff run signoff/tbe.toml -j 11 --only
lvs,levels``):

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 790 s
   PASS  levels       1 of 1 items passed, 0 s

So on this database every check passes but ``slack``, ``clocks``,
``electrical`` and ``goals``, each on its pending row; these two runs
together are not one full sign-off run, and the full run's record row
stands as written.

Setup at the slow corner is -1.193 ns (R19: -1.492), now in the scheduler's
token store; hold is -0.045 / -0.132 / -0.155 ns (R19: -0.057 / -0.153 /
-0.171), the same SRAM write-data paths. ``--record`` wrote the row in
``runs/signoff.csv`` (setup -1.193 ns, hold -0.155 ns, 173.7 mW); it is
committed with this record.

The own scripts on this database: latency 26 cycles PASS; utilisation
52.7% FAIL; clock skew 0.924 / 0.962 ns slow and 0.652 / 0.724 ns fast
(setup / hold) against 0.5 FAIL; flat timing setup -1.353 ns slow (total
-188 ns), +2.389 fast, hold -0.075 slow and -0.183 fast, 1,458 drivers
unannotated, FAIL; scan flush through all eight chains PASS; power-down
(15,654 outputs watched, no unknown in 3,939 cycles) PASS; IR taps PASS;
strict antenna FAIL, 24 Metal4 markers up to 293.0 at the partition's
north-west pins (die x 2590 to 2652 um, y 556 to 619 um), as in R19.
