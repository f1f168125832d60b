==========================================================================
R21: APB response at the reset's release, APB pins north, peak workload
==========================================================================

This record covers one working session on a new machine with an empty build
folder. The RTL and the floorplan changed (29103f9), so both levels were
built again by ``make -j2 signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` in a
checkout of their own, from an empty folder.

APB response at the release of the register domain's reset
----------------------------------------------------------

The register file took an access's read data and error only when it saw
the setup phase (``apb_psel`` high, ``apb_penable`` low) at a clock edge. An
access whose setup phase fell at the second rising edge of ``clk_apb`` after
``rst_apb_n`` rose met the domain's reset synchroniser still holding the
registers, and at the next edges ``apb_penable`` was high, so the access
completed at the fourth edge with the reset values: ID read as 0, and no
error on an unmapped address or on a write to a read-only register. The
registers now also take the response while an access waits (``apb_psel``
high, ``apb_pready`` low).

The bench's first access after power-on, and after each of three APB resets
with no traffic, is now set up at exactly that edge (the bench checks the
edge count), and reads ID, reads an unmapped address (0x020) or writes ID;
after power-on each kind runs in one test (``reset_apb`` the unmapped read,
``registers`` the write, the others the ID read). The APB reset in a
power-down reads ID first. With the response logic of 8011663 and the new
bench, every run failed:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 37 s
           fail run/test=workload: BENCH FAIL workload: first access after the APB reset read ID as 0x00000000 (core cycle 23)
           fail run/test=reset_apb: BENCH FAIL reset_apb: read at 0x020: apb_pslverr 0, expected 1 (core cycle 23)
           fail run/test=registers: BENCH FAIL registers: write at 0x000: apb_pslverr 0, expected 1 (core cycle 23)

With 29103f9 the bench passed 16 of 16 items, and the CI dry run at
8e4a652 passed with mutants at 29 of 30 and 16 of 20, the survivors those
of 4c870cc.

APB and power pins on the north edge
------------------------------------

The APB and power pins (85 with ``clk_apb`` and ``rst_apb_n``) are on the
north edge again, now over 400 um in the middle of the gap between the AET's
high halves and the elastic buffer's bank 0, where no macro stands at the
edge (die x 2262.8 to 2662.8 um); in R12 they stood in the 55 um west
corridor between the northern FIFO macro and the AET, where the register
file and its port nets overflowed the global route. The floorplan check's
rules for ``apb_``, ``pwr_``, ``clk_apb`` and ``rst_apb_n`` are back at
north. The placer put the register file and the power controller below the
pins (in the ECO's final database 457 of their 460 cells lie above die y
1650 um between x 2150 and 2700 um), and the top's global route ended
with no overflow:

.. code-block:: text

   Metal2          451496        217332           48.14%             0 /  0 /  0
   Metal3          791068        334965           42.34%             0 /  0 /  0
   Metal4         1113351        296473           26.63%             0 /  0 /  0
   Metal5         1034634        260780           25.21%             0 /  0 /  0
   Total          3390549       1109550           32.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 10150027 um

   tbe: floorplan check passed        (on the placed database)

R19's base had 33.24% usage and 10,284,998 um. The base's detailed route
ended with no violation after four iterations (28,152, 5,761, 4,686, 55, 0;
25 minutes) and three antenna rounds.

The peak workload
-----------------

The case ``workload`` of R05 had a crossing in 1,279 of its 2,400 vertex
bands (53.3%, counted exactly on its edges), the light end of "most". It is
replaced by two XOR tiles of ``W / 2`` overlapping zigzag columns, 250 units
wide at a pitch of 200, 20,000 high, with vertices every 150 to 260 units
drawn for each side. Draws of the generator with the sides' swing either
side of their centre line, run through the bench's ``workload`` run at
width 6:

.. list-table::
   :header-rows: 1

   * - Swing (units)
     - Draws
     - Vertex bands crossed
     - Throughput (%)
   * - 100
     - 6
     - 24 to 28%
     - 79.62 to 81.31
   * - 200
     - 8
     - 51.3 to 55.4%
     - 70.92 to 72.57
   * - 250
     - 6
     - 55.4 to 60.9%
     - 69.49 to 70.48
   * - 300
     - 6
     - 57.8 to 63.5%
     - 69.17 to 69.55

A swing of 100 does not give a crossing in most vertex bands. The case
committed is the lowest draw (swing 300, seed 1): 724 of 1,140 vertex bands
crossed (63.5%), 69.17% over 17,271 cycles. The reference model's counts
for the swing of 200 draw with the lowest figure show where the cycles go:
bands issue in 95.5% of the cycles, and 1,077 of 4,182 issued bands are
discarded, 24.6 points of the cycles; with ``RESULT_LAG`` at 1 the model
still discards 518 of them, crossings that follow too soon after their pair
first meets for any earlier band to predict them. The goal of 90 is not met
and stays on its pending row.

The run
-------

``make -j2 signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` ran at 29103f9 in
the long run's checkout, with ``build/`` a link to an empty folder; the
checkout was moved to 8e4a652 (bench, model, cases and documents only, no
input of a flow stage) before the sign-off runs began. It ran through both
levels, both ECOs, both sign-off runs and the own scripts:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - partition to its ECO database
     - 21:15 (28 minutes after the start)
   * - top synthesis, floorplan, placement, tree
     - 21:31
   * - top global and detailed route, final stage
     - 22:35
   * - top ECO (3,983 s at 11 threads) and its final stage
     - 23:52
   * - top sign-off and own scripts
     - 00:47

The partition's ECO and sign-off gave R19's figures to the digit: SIGNOFF
PASS with 27 checks, setup +0.01265 / +1.9486 / +2.9809 ns and hold
+0.13289 / +0.076235 / +0.0245 ns (slow / typical / fast), IR 0.1515% on
VDD_SW and 0.181% on VSS.

The top's base had setup -8.222 ns and hold -1.487 ns at the slow corner in
the flow's own check (R19: -7.539 and -0.581 in sign-off), its worst paths
again in the sort unit's merge stage. The ECO, timed on sign-off's
extraction of the base:

.. code-block:: text

   eco: before slow setup -9.581 hold -1.699
   eco: before fast setup 1.363 hold -0.587
   eco: 9 port buffers added
   eco: hold repair added 1044 delay cells; 13 endpoints kept by their setup slack
   eco: 1802 cells added, 0 removed, 895 resized, 5807 of 107987 nets changed, every net to route again
   route:           31773 8061 7132 369 75 0
   antenna round 1: 43 nets; route 2060 352 233 6 3 3 0
   antenna round 2:          route 827 188 107 0
   antenna round 3:          route 195 26 16 0
   eco: after slow setup -1.220 hold 0.031
   eco: after fast setup 2.440 hold -0.170
   eco: after slew 14 capacitance 17 fanout 15
   eco: 3983 s

The 13 hold endpoints kept back lie in the sort unit's merge queues
(``u_sort/u_merge/g_queue[*].u_fifo/front``), whose setup slack leaves no
room for a delay cell. The ECO took 66 minutes, against 141 in R20, its
antenna rounds' routes each under 15 minutes.

.. image:: img/r21_tbe_eco.png
   :width: 100%

The ECO's final database, cells coloured by unit. The register file and the
power controller sit at the north edge below their pins.

Sign-off
--------

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  ir           fail drop/VSS: 1.2273 % (at most 1.2), 14.7 mV at u_split (3085.48, 332.64)
   setup/func_on/slow_1p08V_125C | -2.2413 ns, u_sort/u_merge/g_queue[1].u_fifo/front[0][2]$_DFFE_PP_/Q to u_sort/u_merge/g_queue[1].u_fifo/front[1][15]$_DFFE_PP_/D; 408 of 32686 endpoints miss, by 409.6 ns in all
   setup/func_on/typ_1p20V_25C   | 1.3746 ns
   setup/func_on/fast_1p32V_m40C | 2.4251 ns
   hold/func_on/slow_1p08V_125C  | -0.10927 ns, u_aet/macro_wdata[0][140]$_DFF_P_/Q to u_aet/u_side0_lane0_lo/g_256x48.u_macro/A_DIN[44]; 4 endpoints miss
   hold/func_on/typ_1p20V_25C    | -0.13782 ns; 6 endpoints miss
   hold/func_on/fast_1p32V_m40C  | -0.12832 ns; 9 endpoints miss
   clocks slew/func_on/typ_1p20V_25C | 475.78 ps (at most 150), u_aet/tag_issue[13]$_DFFE_PP_/CLK; 63 of 15654 pins over
   electrical slew/func_on/slow_1p08V_125C | 18 pins over, worst u_aet/macro_en[2]$_DFF_PN0_/D 4.237 ns (at most 2.507)
   electrical capacitance/func_on/slow_1p08V_125C | 29 pins over, worst u_aet/macro_wdata[1][144]$_DFF_P_/Q 427.9 fF (at most 300)
   goals bench_throughput_pct | 69.17 (at least 90)
   SIGNOFF FAIL tbe (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical, goals

.. list-table::
   :header-rows: 1

   * - Top, ECO database
     - R20 (8011663, APB pins west)
     - R21 (29103f9, APB pins north)
   * - setup, slow / typical / fast (ns)
     - -1.193 / +1.581 / +2.406
     - -2.241 / +1.375 / +2.425
   * - setup endpoints missing, slow
     - 319, token store
     - 408, sort merge queues
   * - hold, slow / typical / fast (ns)
     - -0.045 / -0.132 / -0.155
     - -0.109 / -0.138 / -0.128
   * - clock slew, typical
     - 326 ps, 11 pins
     - 476 ps, 63 pins
   * - electrical, slow: slew / capacitance pins
     - 29 / 49
     - 18 / 29
   * - power (mW), static drop VSS / VDD
     - 173.7, both within 1.2% (``ir`` passed)
     - 209.5, 1.227% / 0.875%
   * - ``lvs``, ``levels`` in the full run
     - failed (copied partition sign-off)
     - pass
   * - verdict
     - FAIL, 23 passed
     - FAIL, 24 passed

Setup at the slow corner is worse than R20's and has moved from the
scheduler's token store back to the sort unit's merge queues, whose cells
still spread along the northern lane channel; the base was 0.7 ns worse
than R19's there. The power is 21% higher because sign-off's activity
comes from the bench's workload run, now the heavier peak workload, and
the static drop on VSS, at the partition's centre, went over 1.2% with it.
The AET's clock slew and the skew between related registers there grew
(pending rows ``tbe:clocks`` and ``clock_skew``); the registers concerned
lie under different cloned clock gates of the AET
(``u_aet/_10182__copy2``, ``_10178__copy4``, ``_10183__copy2``). Why the
AET's subtrees differ from R20's was not read further. ``--record``
renewed both rows of ``runs/signoff.csv``.

The own scripts
---------------

``make check-scripts`` ran beside the top's sign-off; make ended at 00:47,
4 hours after its start, failing on the top's sign-off and these scripts:

.. code-block:: text

   LATENCY worst 26 cycles band 34 tile all_angle_or y 7568-7712 limit 30 PASS
   UTILIZATION core 52.8 pct limit 47.0 FAIL
   CLOCKS slow clk_core skew setup worst 2.351 ns launch u_aet/rd_tag\[12\]$_DFFE_PP_/CLK capture u_aet/slot_entry\[1\]\[60\]$_DFFE_PP_/CLK limit 0.500 FAIL
   CLOCKS fast clk_core skew setup worst 0.803 ns ... limit 0.500 FAIL
   FLAT func_on slow setup wns -2.432 ns tns -498.590 ns FAIL
   FLAT func_on fast hold wns -0.148 ns tns -1.238 ns FAIL
   SCAN PASS
   POWER unknowns 0 cycles 3939 PASS
   TAPS PASS
   ANTENNA Ant.b_Metal2 limit 200 markers 6 worst 209.5 NOTE
   ANTENNA Ant.b_Metal3 limit 200 markers 2 worst 203.5 NOTE
   ANTENNA Ant.b_Metal4 limit 200 markers 30 worst 301.3 FAIL

Of the 30 Metal4 markers, 14 lie inside the partition's outline, 14 at the
pin edges of the elastic buffer's SRAMs (die x about 3300 um) and 2 at the
southern input FIFO; R20 had 24, all at the partition's north-west pins.
The klayout run took 3,065 s on one thread.

A run of ``ir`` alone with the renewed pending rows (``--only ir``) gave
``open: ir``, so the new row ``tbe:ir`` matches the failure.

Not done: no second ECO round, no fence for the sort merge stage, and no
reading of why the AET's gated clock subtrees have more slew and skew than
in R20.
