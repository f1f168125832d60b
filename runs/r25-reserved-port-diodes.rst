=====================================================================
R25: port diodes reserved at the floorplan, both levels built again
=====================================================================

This record covers one working session on an empty build folder. Both
levels were built with the ports' diodes placed at the floorplan (flow
changes 14364db, b9089d6 and 8642205, described in record R24), signed
off, and checked by the strict antenna check of their GDS.

Why
---

On R24's layout the strict antenna check of the top's GDS found four gates
over the limit, all delay cells at partition inputs behind its north pins,
whose diodes the legaliser had put 69 to 101 um away. Since then each input
port's diode is placed on the free site nearest its pin before any cell and
stays fixed. That had been judged on the partition alone, with a probe;
the top had not been built with it.

The run
-------

``make -j2 signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` started at ffb871c
in a checkout of its own, with an empty build folder, at 20:49. It built
both syntheses, the partition to its ECO and the top through placement.
The partition's sign-off then failed on hold (below), and the run was
stopped in the top's detailed route at 21:50. The ECO was changed
(3f095d3) and the same command ran again at 3f095d3; the stamps kept every
stage whose inputs had not changed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - partition ECO, final stage, views (second invocation from 21:50)
     - 21:56
   * - top clock tree (again: the partition's views changed)
     - 21:59
   * - top global route
     - 22:08
   * - top detailed route, final stage
     - 22:43
   * - partition sign-off
     - 22:09
   * - top ECO (3,104 s at 11 threads) and its final stage
     - 23:47
   * - top sign-off
     - 00:26
   * - own scripts (the top's strict antenna check 3,606 s at 4 threads)
     - 00:53

Both sign-off runs ran in a checkout with no locked limits beside it, so
``lock`` was not applicable there; ``signoff run SIGNOFF --only lock`` in the
main checkout passed for both levels.

Diodes placed:

.. code-block:: text

   partition, floorplan:     270 port diodes reserved, the farthest 25.4 um from its pin
   partition, global route:  270 joined to their ports again; 1 at an input port,
                             98 at SRAM inputs; u_queue_even A_DIN[16] without one within 80 um
   partition, ECO:           7 at SRAM inputs
   top, floorplan:           127 port diodes reserved, the farthest 13.1 um from its pin
   top, global route:        127 joined to their ports again; 2 at input ports,
                             871 at SRAM inputs, 28 at gates that the partition drives;
                             21 AET SRAM pins without one within 80 um
   top, ECO:                 242 at SRAM inputs; 23 AET SRAM pins without one within 80 um

The top's global route ended with no overflow (33.80% usage, 10,493,316
um; R24: 32.65%, 10,130,911 um).

The partition's ECO
-------------------

In the first invocation the partition's ECO ended at slow hold +0.035 ns
on its own timing, and its sign-off failed: hold -0.009834 ns at the slow
corner, 2 endpoints (``u_pairs/log_y_end[28]`` to the scan input of
``u_cross/g_divider[0].held[63]``), in the modes func and scan_shift. The
same path read +0.03 ns in the ECO's session and -0.0034 ns in sign-off's
timing of the base. The difference is the clock port: sign-off's modes
drive every input with ``sg13g2_buf_2``, the clock too, which gives
``clk_core`` a 0.46 ns slew into its 144 fF and different early and late
delays on its two branches; the partition's flow constraints leave the
clock port ideal, since the timing views written from them would count a
driving cell into every arc. The ECO now drives every input as sign-off
does (3f095d3); its worst slow hold on the base then read -0.0034 ns, as
sign-off's, and its repair added 21 delay cells:

.. code-block:: text

   eco: before slow setup -0.428 hold -0.003
   eco: before fast setup 2.978 hold -0.005
   eco: hold repair added 21 delay cells; 0 endpoints kept by their setup slack
   eco: 31 cells added, 0 removed, 4 resized, 52 of 20332 nets changed, those nets to route again
   eco: 1 rounds of antenna repair after the detailed route
   eco: after slow setup 0.334 hold 0.094
   eco: after fast setup 2.978 hold 0.030

The views written from the new ECO database differ from the first
invocation's, so the top was built again from its clock tree.

The top
-------

The top's base, on sign-off's extraction, and its ECO:

.. code-block:: text

   eco: before slow setup -5.121 hold -0.714
   eco: before fast setup 2.471 hold -0.410
   eco: before slew 1850 capacitance 702 fanout 44
   eco: hold repair added 1310 delay cells; 1 endpoints kept by their setup slack
   eco:   hold kept by setup: u_sched/due_age$_DFF_PN0_/D
   eco: 2277 cells added, 0 removed, 652 resized, 5696 of 108089 nets changed, every net to route again
   eco: 2 rounds of antenna repair after the detailed route
   eco: after slow setup 0.037 hold 0.037
   eco: after fast setup 2.471 hold -0.126
   eco: after slew 2 capacitance 13 fanout 14

.. image:: img/r25_tbe_eco.png
   :width: 100%

The top's ECO database, cells coloured by unit (``flow/picture.py``): red
``u_sort``, blue ``u_aet``, green ``u_sched``, orange ``u_loader``, purple
``u_lane0``, brown ``u_lane1``, pink ``u_pack``, grey ``u_wind``, olive the
clock tree, cyan the top's own cells, the smaller units in further colours;
the SRAMs and the partition as hatched outlines.

Sign-off
--------

Partition: SIGNOFF PASS, 27 checks (and ``lock`` in the main checkout).
Setup +0.32695 / +2.066 / +2.9725 ns and hold +0.086756 / +0.037667 /
+0.021481 ns (slow / typical / fast); 30.36 mW; IR 0.13125% on VDD_SW and
0.13442% on VSS.

Top: SIGNOFF OPEN, 24 passed (``lock`` not applicable in the run's
checkout, passed in the main checkout; ``routing``, ``lvs``, ``drc``,
``antenna``, ``levels``, ``rtl``, ``equiv``, ``power``, gate-level simulation
among them), open on their pending rows:

.. code-block:: text

   FAIL  ir     drop/VSS: 1.2397 % (at most 1.2), 14.9 mV at u_split (3085.48, 332.64)
   setup/func_on/slow_1p08V_125C | -1.0416 ns, u_aet/macro_q[0][134] to u_aet/count_survive[0]; 173 of 32683 endpoints miss, by 48.75 ns in all
   setup/func_on/typ_1p20V_25C   | 1.5657 ns
   setup/func_on/fast_1p32V_m40C | 2.3829 ns
   hold/func_on/slow_1p08V_125C  | -0.074293 ns; 2 endpoints miss
   hold/func_on/typ_1p20V_25C    | -0.15545 ns; 5 endpoints miss
   hold/func_on/fast_1p32V_m40C  | -0.17514 ns, u_aet/macro_wdata[1][47] to u_side1_lane1_lo A_DIN[47]; 21 endpoints miss
   clocks slew/func_on/typ_1p20V_25C | 343.45 ps (at most 150), u_lane0/low_3[0][0] CLK; 12 of 15654 pins over
   electrical slow: 15 slew pins (up to 2.911 ns), 36 capacitance pins (up to 447.6 fF)
   goals bench_throughput_pct | 64.35 (at least 90)
   power 212.8 mW; VDD 0.87258 %, VDD_SW 0.0020833 %

The slow corner's setup misses lie at the AET's ``table_data`` registers
(47), in the sort unit's merge queues (38), at the AET's ``pack_select``
(20), in the scheduler (14) and in lane 1 (13), among others; the AET's
``macro_q`` registers drive up to 447.6 fF. R24's top missed by -1.985 ns
on 440 endpoints, mostly in the merge queues. The hold misses are on AET
SRAM write-data pins, as in R24, now up to -0.175 ns at the fast corner
against -0.096.

Own scripts on the ECO databases: latency 26 cycles PASS; utilisation
52.8% FAIL; clock skew 1.065 / 1.181 ns slow, 0.774 / 0.818 fast FAIL; flat
timing setup -1.164 ns slow (total -87.4 ns), hold -0.122 slow and -0.203
fast FAIL; scan flush, power-down and IR taps PASS; both strict antenna
checks PASS (below).

Antennas
--------

The strict check of the top's ECO GDS (own scripts, 3,606 s):

.. code-block:: text

   ANTENNA Ant.b_Metal2 limit 200 markers 2 worst 200.3 NOTE
   ANTENNA note Ant.b_Metal2 tbe at (1278.86,683.17) ratio 200.3, within 220
   ANTENNA note Ant.b_Metal2 tbe at (1278.86,681.205) ratio 200.3, within 220
   ANTENNA PASS

No marker over 220 on any layer; the one gate at 200.3 (two markers) lies
in lane 0, beside the flop ``u_lane0/y_start_0[11]`` and the delay cell
``eco_hold_291``, far from the partition. R24's four
partition input gates (up to 641.0 on Metal4) are gone.

``make check-antenna-split`` on the partition's ECO GDS (372 s): PASS, no
marker over 200.

The probe of record R24 (``scripts/pin_wires.tcl`` and
``scripts/pin_wires.py``, a 200 um wire on each input pin of the
partition's GDS, then ``scripts/check_antenna.py`` at 4 threads, 312 s) on
this partition:

.. code-block:: text

   ANTENNA Ant.b_Metal2 limit 200 markers 2 worst 289.9 FAIL
   ANTENNA marker Ant.b_Metal2 tbe_split at (77.34,582.72) ratio 289.9

as in R24's trial with fixed port diodes: the input buffer of
``xs_slope[22]``, whose diode is joined above Metal2. The top's wire to
that pin gives no marker; a top that reached the pin with a long Metal2
wire could.

A CI dry run with an empty HOME on a clean worktree passed at 176e489 in
about 30 minutes (bench with coverage and mutants 352 s, the top's
placement 1,083 s, the partition's 136 s), with the same mutant survivors
as at 8642205.

Not done
--------

- The top's sign-off stays open on ir, slack, clocks, electrical and
  goals, with the figures above on their pending rows; the own scripts'
  utilisation, clock skew and flat timing stay open too. None of them was
  worked on in this record.
- The 21 and 23 AET SRAM pins whose diodes ended more than 80 um away gave
  no marker in the top's check; they were not looked at one by one.
- The probe's gate at ``xs_slope[22]`` is listed, not mended.
- No run from an empty build folder in one invocation was made at
  3f095d3; the first invocation at ffb871c built the stages that the
  second kept.
