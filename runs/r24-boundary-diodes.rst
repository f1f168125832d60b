===================================================================
R24: protection diodes at the hardened blocks' pins, full rebuild
===================================================================

This record covers one working session on a new machine with an empty
build folder. Both levels were built again from their RTL with protection
diodes at the pins of the hardened blocks, and signed off.

Why
---

The strict antenna check of the GDS (the kit's antenna deck, with a diode
counted only from the metal layer that joins it to the gate) found, on R22's
layout, nets over the limit of 200 that the router's own check passes:
at the top, partition input nets (``xs_xb[36]`` at 303 on Metal4, and four
more) and address nets of the elastic buffer's SRAMs (``A_ADDR[7]`` of
``u_eb_bank1_lo`` at 247); in the partition's own GDS, ``A_ADDR[0]`` of
``u_queue_odd`` at 224. The router sees neither the wires nor the gates
inside a hardened block: OpenROAD's abstract of the partition has no
antenna values, and an SRAM's LEF does not give the macro's own metal
behind its pin. Until R23 the flow put diodes only beside the gates that
the partition drives.

The change
----------

``flow/diodes.tcl`` (93c1131) puts an ``sg13g2_antennanp`` beside each input
port of the level, each SRAM input pin whose net no tie cell drives, and at
the top each gate input that the partition drives. ``flow/pre_grt.tcl``
calls it before global routing, with a detailed placement after it; the
ECO calls it again before it legalises its new cells, so that a pin that a
delay cell or a port buffer has put on a new net gets its own diode. A pin
counts as covered by a diode of its net within 150 um (ports) or 80 um
(SRAM and gate pins).

The run
-------

Partition synthesis, floorplan, placement and clock tree, and the top's
synthesis, ran first at c69dcf3 (``make -j2`` of those targets, NUM_CORES=11);
none of their inputs changed in 93c1131, so the stamps kept them. Then
``make -j2 signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` ran at 93c1131 in a
checkout of its own:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - partition synthesis (first invocation)
     - 15:04
   * - partition to its ECO database, views
     - 15:23
   * - partition sign-off
     - 15:34
   * - top floorplan, placement, tree
     - 15:33
   * - top global route
     - 15:39
   * - top detailed route, final stage
     - 16:16
   * - top ECO (2,997 s at 11 threads) and its final stage
     - 17:16
   * - top sign-off
     - 17:50
   * - own scripts (the strict antenna check 3,249 s)
     - about 18:16

About 3 hours 15 minutes in all. The partition's sign-off ran in a checkout
with no locked limits beside it, so its ``lock`` check was not applicable
there; ``signoff run signoff/tbe_split.toml --only lock`` in the main
checkout passed.

Diodes placed:

.. code-block:: text

   partition, global route:  271 at input ports, 99 at SRAM inputs;
                             0 pins without a diode within reach
   partition, ECO:           17 at SRAM inputs (behind new delay cells)
   top, global route:        129 at input ports, 871 at SRAM inputs, 28 at gates that
                             the partition drives; 18 AET SRAM pins without one within 80 um
   top, ECO:                 5 at input ports, 253 at SRAM inputs; 7 AET SRAM pins
                             without one within 80 um

The top's global route ended with no overflow (32.65% usage, 10,130,911
um; R21: 32.72%, 10,150,027). This layout is new: the partition's views
changed with its diodes, so the top's tree and everything after it were
built again. The top's base before the ECO, on sign-off's extraction:

.. code-block:: text

   eco: before slow setup -6.603 hold -0.538
   eco: before fast setup 2.191 hold -0.430
   eco: hold repair added 1004 delay cells; 56 endpoints kept by their setup slack
   eco: 1961 cells added, 0 removed, 905 resized, 5494 of 107645 nets changed, every net to route again
   eco: 2 rounds of antenna repair after the detailed route
   eco: after slow setup -0.615 hold 0.054
   eco: after fast setup 2.475 hold -0.051
   eco: after slew 8 capacitance 17 fanout 28

.. image:: img/r24_tbe_eco.png
   :width: 100%

The top's ECO database, cells coloured by unit.

Sign-off
--------

Partition: SIGNOFF PASS, 27 checks (and ``lock`` in the main checkout).
Setup +0.008136 / +1.949 / +3.0019 ns and hold +0.13187 / +0.090362 /
+0.021929 ns (slow / typical / fast); 30.69 mW; IR 0.16058% on VDD_SW and
0.17792% on VSS.

Top: SIGNOFF OPEN, 25 passed (``routing``, ``lvs``, ``drc``, ``levels``,
``rtl``, ``equiv``, ``antenna``, ``power``, gate-level simulation among
them), open on their pending rows:

.. code-block:: text

   FAIL  ir     drop/VSS: 1.2533 % (at most 1.2), 15 mV at u_split (3085.48, 332.64)
   setup/func_on/slow_1p08V_125C | -1.9848 ns, g_queue[1].u_fifo/front[1][15] to g_queue[0].u_fifo/front[1][12]; 440 of 32688 endpoints miss, by 382.8 ns in all
   setup/func_on/typ_1p20V_25C   | 1.5094 ns
   setup/func_on/fast_1p32V_m40C | 2.3908 ns
   hold/func_on/slow_1p08V_125C  | -0.012901 ns; 1 endpoint misses
   hold/func_on/typ_1p20V_25C    | -0.049701 ns; 5 endpoints miss
   hold/func_on/fast_1p32V_m40C  | -0.096058 ns, u_aet/macro_wdata[0][148] to u_side0_lane0_hi A_DIN[4]; 27 endpoints miss
   clocks slew/func_on/typ_1p20V_25C | 472.13 ps (at most 150), u_aet/reload_order CLK; 35 of 15654 pins over
   electrical slow: 8 slew pins (up to 2.938 ns), 42 capacitance pins (up to 400.8 fF)
   goals bench_throughput_pct | 64.35 (at least 90)
   power 213.3 mW; VDD 0.88883 %, VDD_SW 0.0021667 %

Own scripts on the ECO databases: latency 26 cycles PASS; utilisation
52.9% FAIL; clock skew 0.944 / 1.014 ns slow, 0.591 / 0.662 fast FAIL;
flat timing setup -2.182 ns slow, hold -0.052 slow and -0.173 fast FAIL;
scan flush, power-down and IR taps PASS; strict antenna of the top's GDS
FAIL (below).

Antennas
--------

``make check-antenna-split`` on the partition's ECO GDS (run by hand, 4
threads): PASS, two Metal4 notes of 202.4, within the 220 that may stand;
``u_queue_odd`` ``A_ADDR[0]`` is no longer over.

The strict check of the top's ECO GDS (own scripts, 3,249 s):

.. code-block:: text

   ANTENNA Ant.b_Metal2 limit 200 markers 2 worst 203.7 NOTE
   ANTENNA Ant.b_Metal3 limit 200 markers 6 worst 289.2 FAIL
   ANTENNA Ant.b_Metal4 limit 200 markers 14 worst 641.0 FAIL
   ANTENNA marker Ant.b_Metal3 tbe at (2618.3,630.035) ratio 289.2
   ANTENNA marker Ant.b_Metal4 tbe at (2585.18,628.07) ratio 641.0
   ANTENNA marker Ant.b_Metal4 tbe at (2649.5,635.63) ratio 603.3
   ANTENNA marker Ant.b_Metal4 tbe at (2618.3,630.035) ratio 384.7
   ANTENNA marker Ant.b_Metal4 tbe at (2622.14,626.47) ratio 225.0
   ANTENNA FAIL

(each gate gives two markers): four gates over the limit on Metal4, one of
them (384.7) also on Metal3. No SRAM pin of either level and no net of the
top's own is over 220; the notes within 220 reach 212.4. The four gates all
lie inside the partition, 16 to 28 um below its north edge (partition x 90
to 155 um), where its 277 north pins stand in 133 um. On the partition's
database they are delay cells at the inputs ``xs_xb[11]``, ``xs_yb[1]``,
``xs_xt[11]`` and ``xs_xt[29]``, whose diodes the legaliser had put 69 to
101 um from them (``grt_diode_106`` at x 13.9 um for a gate at x 90.4); the
note of 212.4 is the one at ``xs_presumed_clean``. The rows
behind those pins were full, so the diodes went to the nearest free sites
and the routes reaching them did not join the gates on Metal3 or Metal4.
The same check on the top's base GDS, before the ECO, gave the same four
gates (620.9, 603.6, 384.7 and 244.4; Metal3 289.2).

Port diodes reserved at the floorplan
-------------------------------------

After the run the flow places the ports' diodes at the floorplan, after
the power grid and before any cell: each input port but the clocks gets a
fixed diode on the free site nearest its pin, and global route and the ECO
join it to the port's net again after the port buffer takes it (14364db).
The clock ports get theirs at global route: with a diode on the clock's
port net from the floorplan, the tree builder's latency balancing stopped
with a segmentation fault.

That change was judged on the partition alone, built to its ECO in a
build folder of its own. The partition's own GDS has no wire beyond its
pins, so ``scripts/pin_wires.tcl`` and ``scripts/pin_wires.py`` write a copy
with a 200 um wire, 0.2 um wide, on each input pin's own layer, running out
from the die edge, and ``scripts/check_antenna.py`` checks the copy:

.. list-table::
   :header-rows: 1

   * - Partition GDS
     - Gates over 200 with the pin wires
     - Worst
   * - R24 (diodes legalised at global route)
     - 14 on Metal4, 3 on Metal2 and Metal3
     - 527.1 Metal4, 444.4 Metal3, 443.0 Metal2
   * - reserved, set free at global route
     - 2 on Metal4
     - 456.8
   * - reserved and fixed to the end (14364db)
     - 1 on Metal2
     - 289.9

On R24's partition the probe finds the gates that the top's check found
(among them the delay cell at 67.34, 616.73). In the first trial the
reserved diodes were set free at global route, and the legalising after
the repair there moved ``port_diode_38`` 71 um; they now stay fixed (FIRM)
to the end. With them fixed the farthest port diode stands 25.4 um from its
pin, and the probe leaves one gate over: the input buffer of
``xs_slope[22]``, 45 um below its pin, whose diode stands at the pin but is
joined above Metal2. The probe's wire is harsher than the top's, which
reaches a Metal2 pin from above; it stands in until the top is built
again. The partition's ECO in that trial ended at setup +0.351 ns and hold
+0.035 / +0.030 ns (slow / fast) on its own extraction, against +0.159
and +0.152 / +0.033 in R24's.

At the top, the CI dry run at 14364db stopped in the detailed placement:
the port buffers, which ``flow/post_gpl.tcl`` puts on free sites beside
their pins and locks, lay on 127 of the reserved diodes. They now keep off
fixed cells (b9089d6). The next dry run stopped there too, on two
neighbouring port buffers that the resizer had grown to ``sg13g2_buf_2``
into each other, now that the diodes take the row next to the pins; each
buffer now keeps two free sites to its right (8642205). The top has been
placed with the reserved diodes only in CI's runs, which reserve 127 port
diodes, the farthest 13.1 um from its pin, and place all 289 port buffers
by their pins.

A CI dry run with an empty HOME on a clean worktree passed at 8642205 in
about 28 minutes (bench with coverage and mutants 362 s, the top's
placement 966 s), with the same mutant survivors; one at e833e66, before
the reservation, passed too.

Not done
--------

- The top has not been built with the reserved port diodes, so the four
  gates stay open on the pending row ``antenna_strict`` with R24's figures.
- The 18 and 7 AET SRAM pins whose diodes ended more than 80 um away gave
  no marker in the top's check; they were not looked at one by one.
