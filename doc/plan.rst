=====================================
Asmara-TBE implementation plan
=====================================

The trapezoid boolean engine (TBE) takes the polygon edges of two operands, A
and B, for one tile at a time, combines them with AND, OR, XOR or A minus B,
and sends the result out as trapezoids. The tile is swept bottom to top in
bands. A band is cut at every vertex y and around every point where two edges
cross, so that inside a final band no edge starts, ends or crosses another.
The block is one of four engines on the datapath chip and is delivered as a
hard block in IHP SG13G2 at 140 MHz.

This document is the specification. It fixes the number formats, the band
rules, the units and their interfaces, the power intent, the clocking and the
floorplan. The ports and registers are specified in :doc:`interface`. The
Python reference model (``model/tbe_model.py``) implements the rules of this
document bit for bit, and every rule below that names a formula is the
model's formula.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level, always-on supply VDD
     - ``tbe``
     - everything except the splitter
   * - Hardened partition, switched supply VDD_SW
     - ``tbe_split``
     - intersection splitter and its queue
   * - Core clock
     - ``clk_core``
     - 7.142 ns (140 MHz)
   * - Register clock
     - ``clk_apb``
     - 20 ns (50 MHz), asynchronous to ``clk_core``
   * - Scan shift
     - both clock ports
     - 40 ns (25 MHz)
   * - Modes of ``tbe``
     - ``func_on``, ``func_off``, ``scan_shift``
     - ``func_off`` holds the clamp enable at 1 by case analysis
   * - Modes of ``tbe_split``
     - ``func``, ``scan_shift``
     -
   * - Corners
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - the fast SRAM views are the kit's 1.32 V, -55 C files

The uncertainty is 0.2 ns for setup and 0.05 ns for hold on every clock in
every mode.

Number formats
==============

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input coordinates
     - unsigned 16-bit integers, tile-local
   * - Band y, cut y
     - unsigned 16.4 fixed point, 20 bits (one grid step is 1/16)
   * - Edge x at a band bottom or top
     - unsigned 16.4 fixed point, 20 bits, rounded to nearest
   * - Fine x at a band bottom
     - 16.12 fixed point, carried as the 16.4 value and a signed 8-bit
       residual in 1/4096 steps
   * - Inverse slope dx/dy
     - signed 24-bit mantissa ``m`` and a 5-bit shift ``s``; the value is
       ``m / 2**(s + 7)``

Inverse slope
-------------

A plain 24-bit fixed-point slope cannot cover both the steep and the flat
edges of a 16-bit tile to 16.4 accuracy, so the slope is normalised per edge.
With ``a = |x1 - x0|`` and ``b = y1 - y0 > 0``, the loader finds the one
exponent ``f`` in 7 to 38 for which ``floor(a * 2**f / b)`` lies in
``[2**22, 2**23)``. The mantissa magnitude is that quotient, its sign is the
sign of ``x1 - x0``, and ``s = f - 7``. A vertical edge has ``m = 0`` and
``s = 0``. Because ``a / b`` lies between ``2**-16`` and ``65535``, such an
``f`` always exists.

The divider works on normalised operands. With ``la`` and ``lb`` the bit
lengths of ``a`` and ``b``, ``a' = a << (16 - la)`` and ``b' = b << (16 - lb)``.
Then ``g = 22`` if ``a' >= b'`` and ``g = 23`` otherwise, the magnitude is
``floor(a' * 2**g / b')``, and ``f = g - la + lb``. Both forms give the same
quotient exactly.

Edge x
------

For an edge with start ``(x0, y0)``, slope ``(m, s)`` and a band edge ``y`` on
the 16.4 grid, with ``d = y - 16 * y0`` and ``f = s + 7``::

    p  = d * m                                  (signed, 44 bits)
    xe = max(0, 4096 * x0 + floor(p * 256 / 2**f))   (16.12)
    x  = floor((xe + 128) / 256)                (16.4, rounded to nearest)
    xf = xe - 256 * x                           (-128 to 127)

The truncated mantissa errs by less than ``2**-22`` of the slope, so ``x`` is
within 0.25 grid steps of the exact line plus its own rounding. The model
checks this bound against the exact endpoints for every edge it generates.

Input and tiles
===============

An input edge is two beats of ``s_axis_``: the endpoints in the first beat and
the operand and direction in the second. ``tlast`` on the second beat of an
edge ends the tile, and ``tlast`` on a first beat is ignored.

The loader orders the endpoints so that y rises and keeps the direction bit
as given. It drops horizontal edges. Within a tile, edges must arrive sorted
by lower y. An edge whose lower y is below the lower y of the last edge kept
in the tile is dropped, and the tile ends with the order error flag.

Each kept edge gets a 12-bit ``uid``, its index among the kept edges of the
tile, modulo 4096. The ``uid`` breaks ties in the sort.

The boolean operation and the mode (all-angle or Manhattan) are taken from
the ``CTRL`` register when the first beat of a tile is accepted and stay with
that tile through every unit. A write of ``CTRL`` never changes a tile that
has already been accepted.

Bands
=====

The sweep
---------

A normal band runs from the current sweep position ``y_cur`` to

``yt = min(lowest end y of the active set, start y of the next edge, lowest pending cut above y_cur)``

where the active set holds every edge with ``16 * y_start <= y_cur < 16 * y_end``.
A band is issued only when every edge that starts at ``y_cur`` has been added,
which is known once the next staged edge starts higher or the tile has ended.
After the band, ``y_cur = yt``, pending cuts at ``yt`` are removed, edges
that end at ``yt`` leave the active set, and edges that start at ``yt`` join
it. Where the set is empty the sweep jumps to the next edge's start without
issuing a band, and pending cuts in the gap are dropped.

Every issued band gets a slot number ``k``, counted from 0 in each tile. The
band's sequence number on the interfaces is ``k mod 256``.

Records, sort and winding
-------------------------

For each active edge the lanes compute ``xb`` and ``xt`` at the band's bottom
and top, the fine residual ``xf`` at the bottom, and pass the slope, end y,
operand, direction and ``uid``. The sort unit orders the records by the key
``(xb, xt, uid)``.

The winding unit walks the sorted records with a winding count per operand.
Crossing a record adds +1 to its operand's count when its direction bit is 0
and -1 when it is 1. A point is inside an operand when its count is not zero.
The result is inside when ``op(inside A, inside B)`` holds, with AND, OR, XOR
or A and not B. Records with equal ``xb`` and equal ``xt`` form a group, and the
result is evaluated only after a whole group, so the order of records within a
group never changes the output (two abutting rectangles under OR give one
trapezoid). Where the result changes from outside to inside, the group opens
an interval. Where it changes back, the group closes it, and the trapezoid
``(yb, yt, xb_open, xb_close, xt_open, xt_close)`` is sent. An interval still
open at the end of a band is dropped. At most one interval closes per cycle,
so the packer receives at most one trapezoid per cycle.

Narrow and wide bands
---------------------

The sorter width ``W = SORT_WIDTH`` is 6. The first synthesis came out far
above the planned 31,000 cells at every width, so the rule of taking the width
that comes nearest that total gives the smallest (record R05).

A band with ``n <= W`` records is narrow. It passes the
sorting network once. A band with more records is wide. Its records are
sorted in groups of ``W`` into runs, and merge passes join two runs into one
until one run remains, which is streamed out. Run records carry 48 bits
(``xb``, ``xt``, operand, direction), so a wide band gives the splitter no
slopes and makes no prediction.

Verdicts
--------

For every band of an all-angle tile the splitter checks each adjacent pair
``(i, i+1)`` of the sorted order. The pair is inverted when
``xt[i] > xt[i+1]``. A band with an inverted pair is wrong, unless it is one
grid step tall, in which case it is clean and marked crossed. A crossed band
is sent as it is; its trapezoids can have ``xt_open > xt_close`` within one
grid step. The verdict of every band returns to the packer on ``vd_``.

Crossing y
----------

For a narrow band the splitter computes where a pair of edges meet from the
fine x at the band bottom and the stored slopes. For the pair ``(a, b)`` (``a``
left of ``b``)::

    G  = max(0, (256 * xb_b + xf_b) - (256 * xb_a + xf_a))   (1/4096 steps)
    S  = m * 2**(31 - s)                                    (slope, 38 fraction bits)
    dS = S_a - S_b                                          (positive when converging)

For ``dS > 0`` the crossing is ``Y = yb + Q(G, dS)`` with the normalised
quotient::

    sh = max(0, bitlen(dS) - 24)
    D  = dS >> sh
    N  = G << (30 - sh)     if sh <= 30, else G >> (sh - 30)
    Q  = floor(N / D), saturated to 2**20 - 1

``D`` keeps 24 bits of the slope difference, so ``Q`` errs by less than a
quarter of a grid step for any crossing in the tile. For ``dS <= 0``,
``Q = 0``.

The splitter picks one pair per band with the estimate
``key = L(G) - L(dS)``, where ``L(0) = 0`` and, for ``v > 0`` with bit length
``n``, ``L(v) = 8 * n`` plus the three bits below the leading one (zeros fill in
below a value of fewer than four bits). The lowest key wins, and among equal
keys the leftmost pair. A pair with ``dS <= 0`` takes a key below every
computed key (the model uses -1024).

* In a wrong narrow band the candidates are the inverted pairs, and the
  result is a re-slice at ``Y``.
* In a clean narrow band the candidates are the pairs that are not inverted,
  have ``dS > 0`` and are not among the last 16 pairs chosen in the tile
  (the splitter keeps their ``uid`` pairs and clears the list at each tile
  end). The result is a prediction at ``Y`` if ``Q`` is not saturated,
  ``Y >= yt`` and ``Y < 16 * min(y_end_a, y_end_b)``. The chosen pair enters
  the list whether or not it predicts. When that check fails, no other pair
  is tried. Leaving out pairs already chosen lets each band predict a new
  crossing, so crossings that lie close together are all cut in time.
* A wrong wide band is re-sliced at its midpoint,
  ``Y = yb + floor((yt - yb) / 2)``. A clean wide band predicts nothing.

Cuts
----

A re-slice of the wrong band ``[yb, yt]`` at ``Y`` uses
``c = min(max(Y, yb + 1), yt - 1)`` and replaces the band by ``[yb, c]``,
``[c, c + 1]`` and ``[c + 1, yt]``, leaving out the last when ``c + 1 = yt``.
A prediction at ``Y`` adds the two pending cuts ``Y`` and ``Y + 1``. Cutting
on both sides of a crossing keeps the crossing inside a one-step band, so the
band above it is clean and no band is discarded for a crossing that was
predicted in time. Every re-slice makes progress, because each new band is
shorter than the wrong one and a one-step band is never wrong.

Result order
------------

Band results are applied in a fixed order, so that the bands and trapezoids of
a tile depend only on its edges and never on stalls. The result of slot ``k``
is applied just before slot ``k + RESULT_LAG`` is chosen (``RESULT_LAG = 14``).
The lag covers the path from a band's issue to its result at the scheduler,
about 42 cycles, at one narrow band every three cycles. A shorter lag makes the
scheduler wait for results, a longer one finds crossings later; of the lags 12
to 16 the bench's workload run gave its highest throughput at 14 (record R05).
The scheduler waits for a result that has not arrived by then. A band issued
as clean (a Manhattan tile) has no result.

Each scheduling step runs these rules in order:

1. Apply, in slot order, every result of a slot up to ``k - RESULT_LAG``
   that has not been applied. A wrong result appends its two or three new
   bands to the re-slice queue, which holds ``RESLICE_DEPTH = 8`` bands. If
   the queue has room for one band but not for all, the wrong band is
   instead queued once as a forced band: it is issued as clean, sent as
   computed with the crossed flag, and never checked again. If the queue is
   full, this result and those after it wait for a later step. A prediction
   adds its cuts above ``y_cur`` to the pending cuts, which hold
   ``CUT_DEPTH = 16`` values, dropping a cut that is already there and, when
   full, the new cut.
2. If the re-slice queue is not empty, issue its head.
3. If a synchronisation is due (below), run it.
4. Otherwise issue the next normal band.

The forced band bounds the work in flight when crossings lie closer together
than the result lag, at the cost of an unresolved band in such tiles. With
it, no more than ``RESULT_LAG + 2`` results are ever outstanding.

A synchronisation issues no normal band until no result is outstanding and
the re-slice queue is empty. In it the scheduler repeats: if the queue is not
empty, issue its head (after rule 1); otherwise apply the oldest outstanding
result. A synchronisation is due before a change between narrow and wide
storage, before a compaction of the wide store, before a normal band whose
history slot is still the root of an outstanding or queued band, and at the
end of the sweep. After the end-of-sweep synchronisation the tile ends: the
pending cuts are dropped and the end-of-tile record follows the tile's last
band.

Active edge table
=================

The AET is ping-ponged across eight 256x48 single-port macros: for each side
and lane, two macros side by side form one 96-bit bank of 256 entries. A side
holds 512 entries, entry ``i`` in lane ``i mod 2`` at address ``i / 2``.

Narrow storage. While the active set holds at most ``W`` edges it lives in a
register set of ``W`` slots, which feeds both lanes two entries a cycle, so a
narrow band issues every ``W / 2`` cycles. Each normal band also writes its
set into a history ring of ``HIST_SLOTS = 64`` slots of ``W`` entries in the
macros, slot ``h`` in side ``h mod 2`` at rows ``(h / 2) * W / 2`` onwards. A
re-slice band reads its root band's history slot in ``W / 2`` cycles, since
the edges of the root band span all of its pieces.

Wide storage. When the set would grow past ``W``, the scheduler synchronises
and writes the set to side 0, two entries a cycle. A wide band reads the whole
current side and the lanes drop entries that are not active. Ended edges stay
in the side until a compaction, so re-slices of wide bands read the same side.
New edges are appended while the side is idle. The sorted runs of a wide band
use the other side as two pairs of macros of 512 run records each, and each
merge pass reads one pair and writes the other. The next band starts once the
last pass has issued its last read. When the appended and ended entries would
fill the side, or ended entries reach 256, the scheduler synchronises and
compacts the side into the other one. When the live set falls to ``W`` or
fewer after a band, it synchronises and loads the set back into the register
set.

Storage rules in detail:

* Narrow to wide: when the live set after the removals at ``y_cur`` plus the
  edges that start at ``y_cur`` exceeds ``W``.
* Wide to narrow: when the live set at the next band bottom, after removals
  and additions, is ``W`` or fewer.
* Compaction: when the entries in the wide store plus the edges to append
  at the next band bottom exceed 512, or the ended entries in the store
  reach 256. A compaction keeps the edges that are still live at ``y_cur``.
* History slot: normal narrow band number ``j`` of the tile takes slot
  ``j mod 64``. A re-slice band refers to the slot of its root, the normal
  band it descends from. A slot is still a root while any band issued from
  it has no result applied or any queued band refers to it.
* A Manhattan tile's bands still take slots and history slots, but have no
  results, so the result order never waits for them.

Overflow. A tile whose active set at some band bottom exceeds 512 edges cannot
be processed. The scheduler stops issuing bands, the loader discards the
tile's remaining input through ``tlast``, and the tile ends with an
end-of-tile record carrying the overflow flag. The trapezoids already sent for
that tile are incomplete and must be discarded by the receiver. Which of its
trapezoids are sent before the end-of-tile record is free.

Throughput
==========

With ``k = max(1, ceil(n / W))`` groups for a band of ``n`` records, a band
costs ``T(n) = (W / 2) * k * (1 + ceil(log2 k))`` cycles, and bands issue back
to back. A band within the sorter width costs ``W / 2`` cycles, and each
doubling beyond it adds one merge pass. The throughput figure of a workload is

``throughput_pct = 100 * sum of T(n) over the final bands / cycles``

where the final bands are those whose trapezoids are sent, and the cycles run
from the first accepted input beat to the last output beat. The peak workload
is all-angle, has ``W`` active edges in nearly every band and a crossing in
most of its vertex bands (the bands between consecutive vertex y, before any
cut), and must reach 90. The bench's case ``workload`` stands for it: two
XOR tiles, each 20,000 units high, of ``W / 2`` polygon columns of
alternating operands, 250 units wide at a pitch of 200. Each column draws
its own vertex rows, a first one 1 to 260 units above y = 0 and then one
every 150 to 260 units, and both of its sides have a vertex at each row. At
row ``i`` column ``c`` stands 300 units right of its place when ``i + c``
is odd and 300 units left of it when ``i + c`` is even, in antiphase with
its neighbours, each vertex with its own jitter of -20 to +20 units in x.
Every band holds ``W`` edges, and at ``W = 6`` 408 of its 582 vertex bands
(70.1%) hold a crossing. The case is the lowest of 800 draws of this
family at ``W = 6``, 200 for each shift of 150, 200, 250 and 300 units,
which gave 64.35 to 68.96%; columns whose two sides draw their own rows
gave 68.76 to 71.11% over 200 draws (record R22). Sixty draws of each
family at each shift of 400, 500 and 600 units gave 64.51 to 67.55%
(columns) and 67.58 to 70.17% (sides) (record R23). The figure is the lowest
measured, not a bound on peak workloads.

The loader sustains one edge every four cycles. Its staging buffer and a
ten-entry token buffer in the scheduler let it run up to 16 tokens ahead of
the sweep, so that its dividers keep working while the sweep pauses for
re-slices and edges are ready before the sweep reaches them.

Latency
=======

From the last AET read of a band within the sorter width to its last
trapezoid at the east port takes at most 30 core cycles, with no crossing and
``m_axis_tready`` high.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - Edge loader
     - ``tbe_loader``
     - input FIFO, two-beat assembly, endpoint order, slope divider, staging
     - 2 x 2P 256x32
   * - Band scheduler
     - ``tbe_sched``
     - sweep, pending cuts, re-slice queue, result order, tile control,
       credits
     -
   * - AET control
     - ``tbe_aet``
     - register set, history ring, wide store, compaction, merge buffer ports
     - 8 x 1P 256x48
   * - Crossing lanes
     - ``tbe_lane`` (two)
     - active test, x at band bottom and top
     -
   * - Sort unit
     - ``tbe_sort``
     - group collector, sorting network, run writer, streaming merge
     - runs in the AET side not holding the set
   * - Winding and boolean
     - ``tbe_wind``
     - winding counts, boolean operation, intervals
     -
   * - Output packer
     - ``tbe_pack``
     - elastic buffer with band commit and discard, AXI output
     - 4 x 1P 256x64
   * - Registers
     - ``tbe_apb``
     - APB3 registers, configuration and status transfer
     -
   * - Power controller
     - ``tbe_pwr``
     - power sequence, clamp enable, partition reset and clock enable
     -
   * - Splitter (partition)
     - ``tbe_split``
     - verdicts, crossing y, result queue
     - 2 x 2P 256x32

SRAMs, clock gates, clamps and synchronisers sit behind the wrappers
``tbe_sram_1p``, ``tbe_sram_2p``, ``tbe_cg``, ``tbe_iso``, ``tbe_sync`` and
``tbe_reset_sync``. Shared types and sizes are in ``tbe_pkg``.

Unit interfaces
---------------

The band pipeline has no back-pressure between issue and the packer. The
scheduler issues a band only when the elastic buffer has room for all of its
trapezoids and fewer than ``BANDS_IN_FLIGHT = 32`` bands are in flight, so
every unit downstream of the AET keeps pace with its input.

.. list-table::
   :header-rows: 1

   * - Path
     - Signals
     - Rule
   * - loader to scheduler
     - ``ld_valid``, ``ld_ready``, ``ld_kind``, ``ld_entry``, ``ld_op``,
       ``ld_mode``, ``ld_error_order``
     - valid/ready; tokens tile start (op, mode), edge (an AET entry), tile
       end (order error); the head token is visible before it is taken
   * - AET to lanes
     - ``rd_valid``, ``rd_first``, ``rd_last``, ``rd_tag``,
       ``rd_entry_valid[1:0]``, ``rd_entry[1:0]``
     - one band occupies consecutive cycles from first to last; a tile end
       is a band of one cycle with no entry and ``tag.tile_end`` set
   * - lanes to sort
     - ``lr_valid``, ``lr_first``, ``lr_last``, ``lr_tag``,
       ``lr_rec_valid[1:0]``, ``lr_rec[1:0]``
     - fixed latency; ``lr_rec_valid`` is the active test
   * - sort to winding and splitter
     - ``so_valid``, ``so_first``, ``so_last``, ``so_tag``, ``so_wide``,
       ``so_rec_valid[1:0]``, ``so_rec[1:0]``
     - records in sorted order, record 0 before record 1, valid records
       first; every band and tile end passes, records or not
   * - sort to scheduler
     - ``so_done``
     - one pulse per band once the next band may start
   * - sort and AET merge buffer
     - ``mb_en[1:0]``, ``mb_we[1:0]``, ``mb_addr[1:0]``, ``mb_wdata[1:0]``,
       ``mb_rdata[1:0]``
     - one port per macro pair, one 96-bit row (two run records) per
       cycle, read data three cycles after the address (the AET registers the
       request and the read data)
   * - winding to packer
     - ``wd_tz_valid``, ``wd_tz``, ``wd_band_end``, ``wd_band_tag``,
       ``wd_band_count``
     - at most one trapezoid per cycle; the band end follows or joins its
       last trapezoid
   * - packer to scheduler
     - ``pk_credit_valid``, ``pk_credit_count``, ``pk_band_retired``
     - credits return entries reserved but not written at band end, and
       written entries when sent or discarded
   * - splitter verdicts
     - ``vd_valid``, ``vd_seq``, ``vd_clean``, ``vd_crossed``
     - one per splitter band, in band order
   * - splitter results
     - ``iq_valid``, ``iq_data``, ``iq_pop``
     - one queue entry per splitter band, in band order
   * - scheduler and power controller
     - ``split_on``, ``sched_idle``, ``pwr_hold``
     - a tile starts only outside a power transition; all-angle tiles wait
       for ``split_on``

Power intent
============

The splitter and its two SRAMs form ``tbe_split`` on VDD_SW. Everything else
is on VDD, and VSS is shared. There is no power switch on the die; the board
switches VDD_SW and reports it on ``pwr_sw_good``. The UPF in ``upf/`` states
the two domains, their supplies and the isolation.

Every output of ``tbe_split`` passes a clamp in ``tbe`` built from kit AND
cells (clamped to 0) or OR cells (clamped to 1). The clamped values read as an
idle splitter: no verdict, an empty queue, idle status. The partition's clock
is gated in ``tbe``.

Power-down is requested by writing 0 to the ``POWER`` register. The
controller waits until the scheduler is between tiles with no result
outstanding, then raises the clamps, asserts the partition's synchronous
reset, stops its clock and drops ``pwr_sw_en``. Power-up, requested by writing
1, starts only after the synchronised ``pwr_sw_good`` has been seen low since
the last power-down. It raises ``pwr_sw_en``, waits for the synchronised
``pwr_sw_good``, runs the clock with the reset held for 16 cycles, releases
the reset and, two cycles later, the clamps. The request is held in the core
domain and changes only on an APB write, so a reset of the APB domain alone
leaves the power state as it is.

In a Manhattan tile the scheduler marks every band clean, and never crossed,
when it issues it, and the splitter is not used. An all-angle tile waits
until the splitter is on. The power controller's outputs (``pwr_sw_en``, the clamp enable, the
partition's reset and its clock enable) come from registers that are left out
of the scan chains and hold their value while ``scan_mode`` is high. The
partition's chain is shifted with the domain on, and ``scan_shift`` holds the
clamps open by case analysis.

Clocking and resets
===================

``clk_core`` clocks the band pipeline, the loader, the packer, the power
controller and, through the gate in ``tbe``, the partition. ``clk_apb`` clocks
the register file only. Configuration and status cross between the two by a
four-phase handshake that runs continuously; the core domain copies ``CTRL``
at most 10 core cycles plus 10 APB cycles after an APB write completes.
``pwr_sw_good`` enters through a two-stage synchroniser.

Each reset is asserted asynchronously and released through a synchroniser in
its own domain. No port accepts a transfer while the logic behind it is in
reset. A reset of the core domain alone ends every tile in progress without an
end-of-tile record, empties the FIFOs, powers the splitter down and clears the
held power request. A reset of the APB domain alone returns the registers to
their reset values and leaves the core domain and the power state untouched.
In scan mode each synchroniser passes its reset port through, so that shifting
never resets a domain.

The clock tree of ``clk_core`` has a buffer at most every 600 um and at most
eight loads on a net. Clock gates are placed at their loads before the tree is
built. The tree is sized for clock wires on Metal4 and Metal5, which the
partition keeps. At the top, the upper nets of the tree were routed round the
congested centre band at up to 3.5 times their length (record R14), which
set the clock spread, so the top's clock nets may use Metal2 to Metal5. On
record R15's tree this gave a global-route estimate of -0.82 ns setup and
-0.42 ns hold, against -2.47 and -0.35 ns with Metal4 and Metal5 only.
Record R16's build with these layers still routed 31 clock nets at more than
twice their span, most of them the sort unit's gated trees beside the
partition, and had 1.6 ns of skew in the sort unit. The partition's gate is
joined after the tree at the point whose latency, added to the partition's own
insertion delay from its timing view, levels the partition's registers with
the top's.

The SRAMs take no part in the tree builder. Given them as sinks, it put
them on one tree with the clock gates and padded that tree for the gated
registers below the gates, so that in record R10 an AET SRAM was clocked
1.04 ns after the registers that write it. An SRAM takes its data about
1 ns after its clock edge at the slow corner (hold 0.99 to 1.08 ns at
``A_DIN``) and gives its read data 5.3 ns after it, so it is best clocked
somewhat ahead of the registers beside it. After the tree each SRAM clock
pin goes on the nearest leaf net of the registers' tree, or on a net above
that leaf within 300 um, whichever arrives nearest to 0.6 ns before the
leaf; failing that, on the nearest leaf with room for it. On R10's
placement this put the SRAMs 0.1 to 0.35 ns ahead of their registers, and
hold repair provides the rest of the delay at their inputs.

Floorplan
=========

The RTL is frozen at commit 8011663, and the outline follows from its
netlist. The top's synthesis gives 1,334,010 um2 of cells (typical Liberty
areas, before scan insertion and buffering, record R09), far above the 0.66
mm2 planned. The macros take 1,884,051 um2: two input FIFO SRAMs of 702.83
by 136.97 um, eight AET SRAMs of 596.48 by 118.78 um, four elastic buffer
SRAMs of 784.48 by 118.78 um and the partition's die of 1170.24 by 642.60
um. At 47% utilisation the core needs 3,218,061 / 0.47 = 6,846,938 um2.
At 2:1 with the long side west to east its height is the square root of half
that, 1850.26 um, or 1848.42 um in whole rows of 3.78 um, and its width twice
the height, 3696.96 um in whole sites of 0.48 um. The core is therefore
3696.96 by 1848.42 um (47.09%), and the die, with margins of 10.08 um west
and east and 11.34 um south and north, is 3717.12 by 1871.10 um. Runs up to
R09 used the outline from the synthesis of R05 (1,308,143 um2 of cells), a
core of 3689.28 by 1844.64 um, and R10 is the first on the derived one. The partition's core is 1150 by
620 um for its cells near 55% of the area outside its two macros. The die is cut into three
columns along the data flow, with pin corridors of 55 and 40 um between them.

.. list-table::
   :header-rows: 1

   * - Column
     - Width
     - Contents
   * - West
     - 725 um
     - input FIFO macros at the north and south edges, loader between them,
       ``s_axis_`` pins at mid height, the west part of the scheduler's fence
       at mid height
   * - Middle
     - about 1680 um
     - AET in four rows with a lane channel between each pair; a centre band
       of 680 um with the east part of the scheduler's fence at its west end
       and the sort and winding units in its east part; the registers and
       power controller at the north edge of its east end, reaching into the
       east column, below the APB and power pins
   * - East
     - 1250 um
     - ``tbe_split`` at the south edge, its ``xs_`` and ``vd_`` pins on the
       west part of its north edge, the corner nearest the centre band, which
       faces the sort unit and the packer; the elastic buffer above it, flush with the east edge, in two
       banks that each face their own channel and abut at their edges
       without pins (bank to bank, and the lower bank on the partition),
       with a placement blockage over the 42 um pocket that this closes east
       of the partition; the packer west of the banks; ``m_axis_`` pins in
       the lower bank's channel

The partition sits beside the sort unit rather than in the centre band.
There it would take the band's east part from the sort unit, which then
wraps round it. In each AET row the high half stands beside the low half at
the column's west end, their keep-outs touching, so that the only vertical
passage through the inner rows is the gap of about 470 um between the high
halves and the partition, where the sort unit's cells spill south of the
centre band. ``clk_core`` enters on the south edge in the middle of that
gap (x 2243.88 to 2253.88 um on the die), between the sort unit and the
partition's clock pin. With the high halves at the column's east end and
the clock pin at the centre of the south edge, the registers' clock
arrivals spread over 3.32 ns at the global route of record R18, against
1.19 ns with this floorplan (record R19). The sort unit's merge stage,
which uses the AET's SRAMs as its merge buffer, is then placed along the
northern lane channel, where its long wires give the worst setup paths
(record R19).

SRAM pins are on the bottom edge on Metal2, and the macros block Metal1 to
Metal4. Every macro faces a channel (R0 with its pins down, MX with its pins
up). The APB and power pins, with ``clk_apb`` and ``rst_apb_n``, are on the
north edge over 400 um in the middle of the gap between the AET's high halves
and the elastic buffer's upper bank, where no macro stands at the edge (x
2262.8 to 2662.8 um on the die). The 55 um west corridor, between two macros,
is too narrow for the register file and its 85 port nets. ``rst_core_n`` and
the scan pins are on the south edge. Signals and clocks use Metal1 to Metal5;
the grid uses Metal5 and TopMetal1, and TopMetal2 belongs to the chip.

Placement
---------

Global placement is steered by a fence for the scheduler and by read
registers placed ahead of it. Both come from ``flow/floorplan.py`` and are
taken away when global placement ends, so that legalisation, the clock tree
and repair place their buffers freely.

The scheduler's fence spans the west corridor at the height of the centre
band, between the loader and the AET (x 315.36 to 1210.08 um, y 608.58 to
1262.52 um on the die). Its 321,800 um2 of cells fill it to 55%. Without it
the placer split the scheduler into two groups with centres 640 um apart,
the token store and cut table beside the loader and the rest between the
southern AET rows, and its control paths crossed that gap.

The registers that capture an SRAM's outputs are placed in the three rows in
front of the macro's pin edge, just beyond the keep-out, each opposite its
own pin, and held there during global placement. The SRAMs' clock-to-output
time is 5.6 ns at the slow corner, which leaves about 1 ns of the 7.142 ns
period for the wire to these registers. Left free, they were placed up to
1.3 mm from their macros.

Repair after routing
--------------------

Repair before routing works on estimated wires, and the partition's
extracted wires put eight clock-gate enables 4% over the slew limit. Each
level's routed database is therefore repaired once more on sign-off's
extraction of every corner, with a setup margin of 0.1 ns and a hold margin
of 0.03 ns, and every port that meets logic gets a buffer. The ECO drives
every input, the clock ports too, with sign-off's ``sg13g2_buf_2``: the
partition's flow constraints leave its clock port ideal for the timing
views, and with it ideal the partition's ECO read a hold path between the
clock port's two branches 0.045 ns better than sign-off (record R25). At the top the
setup repair takes every failing endpoint, where the repair after the tree
takes the worst 2% (record R19: -0.070 ns against -1.000 ns by the ECO's
own timing). Only new and resized cells move; where some new cells find no
site within the legaliser's default reach, it tries again with a reach of
1000 by 400 um before it moves old cells. The global router's incremental
route opens before the hold repair, since it routes again only the nets
that change while it is open: opened after it in record R19, it left 56
nets of delay cells that the legaliser did not move without a route. The
ECO stops if any signal net is left without a global route. Where the
changed nets are at most 1% of the signal nets (the partition: 53 of 20,498, record R14), only they are routed again. Above that
every net is routed again from the global routes, with antennas repaired on
those routes first: the detailed router's first pass rips up every net in a
window that holds an unrouted net, and the top's 12,146 changed nets lay
all over the die, so that its route after the repair and its route after
the antenna repair that followed each took as long as a route from nothing
(records R12 and R13). A buffer that is still over its capacitance limit
after repair gets the smallest stronger buffer that covers its load, and
antennas are repaired after the route in up to three rounds (record R14).
The partition's views and GDS are written from that database, and the
top's sign-off, own checks and hand-off views read the top's.

Antennas
--------

Each level's flow repairs antennas after global routing with diodes. The
router's antenna check sees neither the wires nor the gates inside a
hardened block: OpenROAD's abstract of the partition has no antenna values,
and an SRAM's LEF gives its pin's gate but not the macro's own metal
behind the pin. A net that ends on such a pin can pass
the router's check while the GDS breaks the rule, and a diode protects a
gate only from the metal layer that joins the two. ``flow/diodes.tcl``
therefore puts an ``sg13g2_antennanp`` beside each of
these pins:

- each input port of the level, since each level is a hardened block to
  the level above: the partition's diodes stand inside it, beside the pins
  that carry the top's wires, and the top's serve the chip;
- each input pin of an SRAM, except on nets driven by a tie cell, whose
  driver stands beside its pins and whose gates share one short net;
- at the top, each gate input that the partition drives.

The ports' diodes are placed after the power grid, before any cell, each
on the free site nearest its pin (the partition's farthest 25.4 um away,
where its 277 north pins stand in 133 um), and stay fixed to the end of
the flow. The port buffers of global placement take them onto their own
nets, and global route joins them to their ports again; at the top, the
port buffers that are locked beside their pins keep off them. Diodes legalised
among the placed cells instead, as in record R24, ended up to 106 um from
the partition's north pins, and the top's wires then reached the input
gates behind those pins with no diode joined on Metal3 and Metal4. The
other diodes are put in before global routing and the detailed placement
puts them on free sites; the SRAMs' keep-outs hold no cells, so those of
the SRAM inputs stand 24 to 54 um from their pins. The ECO runs the same
script again before it legalises its new cells, so that a pin that a
repair, a port buffer or a delay cell has put on a new net gets its diode
there too; a diode within 150 um of a port and 80 um of an SRAM or gate
pin counts as present.

Each signal pin of the partition's abstract also carries the gate and diffusion area that
its net inside reaches (``flow/lef_antenna.tcl``, summed from the cells'
own LEF), so that the top's repair sees them; the top's hand-off abstract
carries the same values for the chip. The strict antenna checks of both
levels' GDS (``make check-antenna``, ``make check-antenna-split``) judge
the result: on record R25's layouts both pass, the top with two notes of
200.3 on Metal2 (within the 220 that may stand) and the partition with
none over 200. A probe that adds a 200 um wire on each input pin of the
partition's GDS (``scripts/pin_wires.tcl``, ``scripts/pin_wires.py``) still
finds one gate over, the input buffer of ``xs_slope[22]`` at 289.9 on
Metal2: its diode stands at the pin but is joined above Metal2. The top's
wire to that pin gives no marker.

Power grid
----------

Each level has Metal1 rails along the cell rows and TopMetal1 straps on a
75.6 um pitch, whose 2.2 um centre lines are also the block's supply pins.
The SRAMs reach TopMetal1 through Metal5 straps. The top's straps stop at
the partition, whose own TopMetal1 straps carry VDD_SW and VSS and are
repeated as pins of the top, so VDD_SW has no wire of the top's own. At the
top the straps are up to 24 um wide, and Metal5 straps 4 um wide cross them, one
of each net every 37.8 um, each on a rail of its own net so that it covers
no via stack of the other net. The power grid generator treats the rails
between parallel Metal5 straps as unconnected channels, so the Metal5
straps and the wider TopMetal1 are drawn by a script after it, and the
generator then adds only the vias between the two layers.

The chip lands on the straps from TopMetal2 across the whole block. Fed at
every strap, the analysis would hold each strap at the supply over its whole
length and miss the drop along it; fed at one point, it would send the
block's current down a single strap. Static IR drop is therefore judged with
each rail fed at five taps on TopMetal1, at the centre and at the centres of
the four quadrants of that rail's straps (coordinates in um):

.. list-table::
   :header-rows: 1

   * - Rail
     - Centre
     - South-west
     - South-east
     - North-west
     - North-east
   * - VDD
     - 1838.08, 935.755
     - 930.88, 473.437
     - 2745.28, 669.09
     - 930.88, 1398.073
     - 2745.28, 1398.073
   * - VDD_SW
     - 3047.68, 332.64
     - 2820.88, 177.55
     - 3350.08, 177.55
     - 2820.88, 487.73
     - 3350.08, 487.73
   * - VSS
     - 1875.88, 935.345
     - 968.68, 473.027
     - 2783.08, 473.027
     - 968.68, 1397.663
     - 2783.08, 1397.663

The VDD_SW taps and the south-east VSS tap lie on the partition's straps, and
the south-east VDD tap at the end of a strap just north of the partition.
The taps are generated from the floorplan (``make power-taps``) and must be
generated again when the grid or the outline changes.

The first grid, with 2.2 um TopMetal1 straps and Metal5 only over the
SRAMs, did not meet the top's share of the drop. Record R15's sign-off gave
2.52% on VDD and 2.73% on VSS against 1.2%: each tap feeds about 28 mA
into a single strap, and between straps the current crossed on the Metal1
rails. OpenROAD's static analysis of record R15's routed top, with its grid
drawn again from the scripts, fed at the same taps and given sign-off's
resistances and instance powers, reproduced those figures exactly and put
the candidates at:

.. list-table::
   :header-rows: 1

   * - TopMetal1 width
     - Metal5 straps
     - VDD
     - VSS
   * - 2.2 um
     - none
     - 2.52%
     - 2.73%
   * - 16 um
     - none
     - 1.40%
     - 1.62%
   * - 16 um
     - 2.4 um, one of each net every 37.8 um
     - 0.91%
     - 1.25%
   * - 16 um
     - 4 um, one of each net every 37.8 um
     - 0.83%
     - 1.19%
   * - 24 um
     - 4 um, one of each net every 37.8 um
     - 0.77%
     - 1.09%
   * - 30 um
     - 6 um, one of each net every 37.8 um
     - 0.69%
     - 1.01%

The top uses 24 um straps, which cover 63% of TopMetal1 against the kit's
maximum of 70%, and 4 um Metal5 straps, which take about a fifth of the
Metal5 tracks. VSS is the worse rail, since it also returns the
partition's current, and its drop is highest east of the partition and far
from the eastern taps. Record R16's sign-off, the first on this grid, gave
0.74% on VDD and 1.09% on VSS. Each strap widens at most to 1.25 um short
of the midpoint to the next strap of the other net, since the generator's
short channel straps by the input FIFO macros stand 2.4 um apart and two
straps at the core's east edge 14.5 um apart; record R16's build, made
before that limit, shorted VDD to VSS at those places.

Power is judged, and static drop with it, at the activity of the bench's
``workload`` test on the case ``peak_power``, while the throughput figure
comes from the case ``workload``. ``peak_power`` is the peak workload with
the highest power measured: two XOR tiles of ``W / 2`` polygon columns, each
side of a column drawing its own vertex rows (one every 150 to 260 units)
and zigzagging 400 units either side of its centre line, neighbouring
columns in opposite directions (seed 49). Every band holds ``W`` edges, and
757 of its 1,155 vertex bands (65.5%) hold a crossing. It was chosen from
840 draws of both workload families at shifts of 150 to 600 units, ranked by
their toggles per ns in a gate-level run on the final netlist; sign-off's
power check measured the four busiest at both levels, and this one gave the
most (record R23).
