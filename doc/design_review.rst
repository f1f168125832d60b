=====================
Design review record
=====================

The architecture plan was reviewed before design work by readers who had no
part in it and worked concrete cases through it. A second review of the plan
added six cases. Each row gives the failing case, its severity, the change
made in the specification (:doc:`plan`) or the reason for none, and the test or
run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Edges (0,0)-(7,7) and (10,0)-(0,7) cross at y = 4.1176, which rounds
       down to 4.0625; the piece above stays inverted and is re-issued
       forever.
     - serious
     - A re-slice cuts at ``max(Y, yb + 1)`` and one step above it, and a
       one-step band is never wrong (Bands, Cuts).
     - model test of the cut rule; bench run ``gridcross``
   * - R2
     - A 64-edge band at W = 8 needs the other AET side both for compaction
       and for the sort runs; at 512 edges twice a side.
     - serious
     - Wide bands do not compact; their runs use the other side as two
       macro pairs; compaction is a separate, synchronised pass (Active
       edge table).
     - bench run ``wide`` (2W, 4W and 512 edges)
   * - R3
     - T(n) charged W/2 cycles per pass, so wide bands scored far below the
       goal.
     - serious
     - ``T(n) = (W/2) k (1 + ceil(log2 k))`` (Throughput).
     - ``FIGURE throughput_pct`` of ``workload``;
       ``FIGURE wide_throughput_pct`` of ``wide``
   * - R4
     - The converging diagonals of an octagon meet at y = 35 above both
       ends, and a cut was queued there.
     - serious
     - A prediction is made only below both edges' end y; wide bands make
       none (Crossing y).
     - model test on the octagon; bench run ``octagon``
   * - R5
     - With VDD_SW off the clamped splitter never returns a verdict and the
       first Manhattan tile stalls.
     - serious
     - Manhattan bands are marked clean at issue and never wait for a
       result; all-angle tiles wait for the splitter (Power intent).
     - bench run ``manhattan_off``
   * - R6
     - A power-up 1 us after a power-down finds ``pwr_sw_good`` still high
       and opens the clamps on a falling rail; an APB reset could clear the
       request.
     - serious
     - Power-up waits until the synchronised ``pwr_sw_good`` has been low;
       the request is held in the core domain and changes only on a write.
     - bench run ``power``
   * - R7
     - Scan shift toggled ``pwr_sw_en`` and opened the clamps on an
       unpowered partition.
     - serious
     - The power controller's outputs come from ``keep_`` registers left out
       of the chains, which hold while ``scan_mode`` is high.
     - scan shift simulation (``make check-scan``), which checks the
       power controller's outputs stable through the shift of every chain;
       passed on the final netlists of R10
   * - R8
     - The partition region of 745 by 515 um held two 703 by 137 um macros
       and about 7,000 cells at 78% density.
     - serious
     - Partition about 900 by 560 um with cells near 55%.
     - partition placement density and global-route overflow (run records)
   * - R9
     - The unit table summed to 35,000 instances.
     - minor
     - Table at 31,000; ``SORT_WIDTH`` set from the first synthesis.
     - first synthesis cell count by level and unit (run records)
   * - R10
     - The fast SRAM Liberty is at -55 C, the cell library at -40 C.
     - minor
     - The pairing is stated and SRAM fast figures carry their
       temperature.
     - ``corners`` check of sign-off, passed at both levels in R10
   * - S1
     - A 24-bit fixed-point slope holds 7 fraction bits at the range a
       16-bit tile needs; edge (0,0)-(20000,60000) ends at x = 20156.25.
     - serious
     - Slope stored as a normalised 24-bit mantissa and a 5-bit shift; x is
       within 0.25 grid steps of the exact line (Inverse slope, Edge x).
     - model test of slope accuracy against exact endpoints
   * - S2
     - A prediction that arrives after its band has issued gives a
       different band list than one that arrives before, so output depends
       on stalls; a late prediction can cut the next tile.
     - serious
     - Results are applied in a fixed order, ``RESULT_LAG`` slots after
       issue, and the scheduler waits for late ones; predictions use the
       stored slopes; pending cuts are dropped at tile end (Result order).
     - bench run ``backpressure`` against the same model output as
       ``random``; model determinism test
   * - S3
     - The plan did not say which tile a ``CTRL`` write applies to; queued
       tiles could change operation or mode.
     - serious
     - Operation and mode are taken when a tile's first beat is accepted
       and travel with the tile (Input and tiles; interface, Where
       requests meet).
     - bench run ``registers``
   * - S4
     - 600 edges starting at y = 0 fill the AET and the input stays blocked
       for ever.
     - serious
     - More than 512 active edges ends the tile with an overflow flag after
       discarding its input (Active edge table, Overflow).
     - bench run ``overflow``
   * - S5
     - A 16-edge band at W = 8 costs about 26 cycles against T(n) = 16,
       because the merge waits for the last run and the next band waits
       for the merge.
     - serious
     - Not fixed: the next band still starts after the last merge pass has
       issued its last read. Wide bands run below the T(n) rate; the
       narrow peak workload is not affected.
     - ``FIGURE wide_throughput_pct`` of ``wide`` (listed as open)
   * - S6
     - Rounding a cut down leaves the crossing pair uncrossed at the cut,
       so the band above it is always wrong and 90% is out of reach.
     - serious
     - Every crossing cuts twice, at ``Y`` and ``Y + 1``, for predictions
       and re-slices alike (Cuts).
     - model test of the double cut; ``FIGURE throughput_pct`` of
       ``workload``
   * - S7
     - In scan shift the reset synchronisers' flops are scan flops, so the
       shifted data asserts the domain resets and clears the power
       controller's held outputs (chains 0 to 6 fail to flush, the outputs
       go from 1011 to unknown at the first edge).
     - serious
     - Each reset synchroniser passes its reset port through while
       ``scan_mode`` is high.
     - ``make check-scan`` (scan flush with the power controller's outputs
       watched) on the next netlist
