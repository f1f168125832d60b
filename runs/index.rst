====
Runs
====

Each row is a run that decided something; its record gives the tool's
lines, the diagnosis and what followed. Timing is the flow's estimate at the
slow corner (setup) with placement or global-route parasitics, not sign-off
timing. Area is the cell area without macros.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - R01
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 1.444 top, 0.219 partition
   * - R02
     - ``tbe_split``
     - placement
     - -12.18
     - -4404
     - -0.50
     - not run
     - not run
     - 0.275
   * - R02
     - ``tbe``
     - placement
     - -27.66
     - -50,492
     - -0.43
     - stopped
     - not run
     - 1.60
   * - R03
     - ``tbe``
     - RTL bench
     -
     -
     -
     -
     -
     -
   * - R04
     - ``tbe_split``
     - global route
     - -0.062
     - -0.1
     - +0.106
     - 0
     - not run
     - 0.317
   * - R04
     - ``tbe``
     - clock tree
     - -12.300
     - -37,169
     - -0.666
     - not run
     - not run
     - 1.91
   * - R05
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 1.308 top, 0.230 partition
   * - R06
     - ``tbe``
     - clock tree
     - -2.153
     - -1,326
     - +0.036
     - not run
     - not run
     - 2.05
   * - R06
     - ``tbe``
     - global route
     - -4.667
     - -6,418
     - -1.017
     - 0
     - not run
     -
   * - R07
     - ``tbe``
     - placement
     - +0.034
     - 0
     - -0.681
     -
     - not run
     - 1.70
   * - R07
     - ``tbe``
     - clock tree
     - -2.036
     - -2.7
     - -0.458
     -
     - not run
     - 1.90
   * - R07
     - ``tbe``
     - global route, no repair
     - -3.074
     - -759.1
     - -0.731
     - 0
     - not run
     - 1.91
   * - R07
     - ``tbe_split``
     - final
     - +0.451
     - 0
     - -0.007
     - 0
     - 0 (router)
     - 0.337
   * - R08
     - ``tbe_split``
     - sign-off
     - +0.239
     - 0
     - +0.0005
     - 0
     - 0
     - 0.337
   * - R09
     - ``tbe_split``
     - sign-off
     - +0.320
     - 0
     - +0.012
     - 0
     - 0
     - 0.341
   * - R09
     - ``tbe``
     - global route
     - -1.779
     - -288.5
     - -0.754
     - 0
     - not run
     - 1.924
   * - R09
     - ``tbe``
     - sign-off (interrupted)
     - -3.775
     -
     - -1.086
     - 0
     - 0 (router)
     -
   * - R10
     - ``tbe_split``
     - sign-off, after the ECO
     - +0.345
     - 0
     - +0.021
     - 0
     - 0
     - 0.341
   * - R10
     - ``tbe``
     - global route
     - -2.794
     - -216.2
     - -0.700
     - 0
     - not run
     - 1.925
   * - R10
     - ``tbe``
     - sign-off
     - -4.402
     - -1099
     - -1.198
     - 0
     - not ended
     - 1.925
   * - R11
     - ``tbe_split``
     - sign-off, ECO run again
     - +0.345
     - 0
     - +0.021
     - 0
     - 0
     - 0.341
   * - R11
     - ``tbe``
     - clock tree, fenced placement
     - +0.011
     - 0
     - -0.117
     - not run
     - not run
     -
   * - R11
     - ``tbe``
     - global route, stopped after 75 minutes
     -
     -
     -
     - 5,098 after 5 congestion iterations (R10: 3,984)
     - not run
     -
   * - R11
     - ``tbe``
     - post-route ECO trial on R10's top
     - -1.288
     -
     - -0.882
     - 0
     - 0 (router)
     -
   * - R11
     - ``tbe``
     - DRC, main rules, on R10's GDS
     -
     -
     -
     -
     - 0
     -

   * - R12
     - ``tbe``
     - global route, fourth placement without clock rules
     -
     -
     -
     - 189, in the APB corner; stopped in antenna repair
     - not run
     -
   * - R12
     - ``tbe``
     - global route, APB pins on the west edge
     - -3.613
     - -857.6
     - -1.112
     - 0
     - not run
     - 1.904
   * - R12
     - ``tbe``
     - sign-off, before the post-route ECO
     - -8.806
     - -3489
     - -0.843
     - 0
     - 0
     - 1.904
   * - R12
     - ``tbe``
     - global placement, sort unit fenced, not timing-driven
     -
     -
     -
     - 201 after 20 congestion iterations
     - not run
     -

   * - R13
     - both
     - make signoff from an empty folder, stopped in the top's post-route ECO
     -
     -
     -
     - 0
     - 0 (base)
     -

   * - R14
     - ``tbe``
     - global route, partition record pins on its north edge
     -
     -
     -
     - 18, between two elastic-buffer banks; stopped in antenna repair
     - not run
     -
   * - R14
     - ``tbe_split``
     - sign-off after its ECO (SIGNOFF PASS)
     - +0.012
     - 0
     - +0.021
     - 0
     - 0
     - 0.339
   * - R14
     - ``tbe``
     - final stage, blockages between the banks
     - -13.046
     - -763.2
     - -1.779
     - 0
     - 0
     - 1.903
   * - R15
     - ``tbe``
     - global route, banks abutting, clock on TopMetal1
     - -0.60
     - -18.4
     - -0.44
     - 0
     - not run
     -
   * - R15
     - ``tbe``
     - final stage, banks abutting, clock on TopMetal1
     - -0.818
     - -6.9
     - -0.600
     - 0
     - 0
     - 1.904
   * - R15
     - ``tbe``
     - sign-off before the post-route ECO, clock on TopMetal1 (``routing`` fails; withdrawn)
     - -1.375
     - -56.68
     - -0.340
     - 0
     - 0
     - 1.904
   * - R15
     - ``tbe``
     - global route estimate, banks abutting, clock on Metal4 and Metal5
     - -2.47
     -
     - -0.35
     - 0
     - not run
     -
   * - R16
     - ``tbe``
     - global route, grid with Metal5 straps, clock on Metal2 to Metal5
     - -4.282
     - -194.2
     - -1.014
     - 0
     - not run
     -
   * - R16
     - ``tbe``
     - final stage, grid with Metal5 straps, clock on Metal2 to Metal5
     - -8.058
     - -449.5
     - -1.108
     - 0
     - 0
     - 1.908
   * - R16
     - ``tbe``
     - sign-off before the post-route ECO (``routing``, ``drc`` and ``lvs`` fail on the grid's TopMetal1, since fixed)
     - -9.615
     - -840.2
     - -1.189
     - 0
     - 1
     - 1.908
   * - R17
     - ``tbe``
     - clock tree, density 0.70 and the corrected grid (repair's estimate)
     - -0.170
     - -341.1
     - -0.268
     -
     - not run
     -
   * - R17
     - ``tbe``
     - global route, density 0.70 (antenna repair's route stopped after two hours)
     -
     -
     -
     - 157
     - not run
     -
   * - R18
     - ``tbe_split``
     - post-route ECO, sign-off (SIGNOFF PASS)
     - +0.162
     -
     - +0.159
     -
     - 0
     -
   * - R18
     - ``tbe``
     - detailed route and base sign-off (SIGNOFF OPEN; routing, lvs, drc pass); ECO stopped at its global route
     - -5.479
     - -501.2
     - -1.571
     - 0
     - 0
     - 1.904
   * - R18
     - ``tbe``
     - trial: AET halves together, global route
     - -2.674
     - -724.8
     - -1.231
     - 0
     - not run
     -
   * - R19
     - ``tbe``
     - global route, AET halves together and ``clk_core`` in the east gap
     - -4.100
     - -749.2
     - -0.506
     - 0
     - not run
     - 1.909
   * - R19
     - ``tbe``
     - trial: repair_design after the tree, global route
     - -2.902
     - -829.2
     - -0.607
     - 0
     - not run
     - 1.909
   * - R19
     - ``tbe``
     - detailed route and base sign-off (SIGNOFF FAIL on a stale pending row; routing, lvs, drc pass); ECO's route after antenna repair not ended
     - -6.333
     - -2459.3
     - -0.552
     - 0
     - 0
     - 1.909
   * - R19
     - ``tbe``
     - post-route ECO and its sign-off (SIGNOFF FAIL: 56 unrouted delay cell nets; first record row), sign-off timing
     - -1.492
     - -184.8
     - -0.171
     -
     - 0
     - 1.937
   * - R20
     - ``tbe``
     - post-route ECO with the incremental global route opened before the hold repair, and its sign-off (SIGNOFF FAIL; no open net; lvs and levels on a partition sign-off from another folder), sign-off timing
     - -1.193
     - -118.1
     - -0.155
     -
     - 0
     - 1.937
   * - R21
     - ``tbe``
     - RTL of 29103f9, APB and power pins on the north edge, built by make signoff from an empty folder; base to detailed route, the flow's check at the final stage
     - -8.222
     - -2298.4
     - -1.487
     - 0
     - 0
     - 1.908
   * - R21
     - ``tbe``
     - post-route ECO and its sign-off (SIGNOFF FAIL: ir; open slack, clocks, electrical, goals), sign-off timing
     - -2.241
     - -409.6
     - -0.138
     -
     - 0
     - 1.945
   * - R22
     - both
     - peak workload of columns in antiphase (lowest of 800 draws 64.35%); both levels built again by make signoff from an empty folder at 6094ac1, R21's layouts to the digit; top sign-off with the new activity (SIGNOFF OPEN: slack, clocks, electrical, goals; ``ir`` passes), sign-off timing of the top
     - -2.241
     - -409.6
     - -0.138
     -
     - 0
     - 1.945
   * - R23
     - both
     - power activity from the case peak_power, the highest of four draws measured by the power check after 840 ranked by gate-level toggles; both levels signed off again on R22's databases (partition SIGNOFF PASS, 30.65 mW; top SIGNOFF OPEN with ``ir`` open, VSS 1.2551% at 213.49 mW), sign-off timing of the top
     - -2.241
     - -409.6
     - -0.138
     -
     - 0
     - 1.945
   * - R24
     - both
     - protection diodes at the input ports, SRAM inputs and gates that the partition drives; both levels built from an empty folder by make signoff at 93c1131 (partition SIGNOFF PASS; top SIGNOFF OPEN: ir, slack, clocks, electrical, goals); strict antenna check of the top: 4 partition input gates over, behind diodes legalised far from the north pins; sign-off timing of the top
     - -1.985
     - -382.8
     - -0.096
     - 0
     - 0
     - 1.947
   * - R25
     - both
     - port diodes reserved at the floorplan; both levels built by make signoff (partition ECO on and top from its tree at 3f095d3, the stages before at ffb871c from an empty folder); the partition's ECO drives its inputs as sign-off does (partition SIGNOFF PASS; top SIGNOFF OPEN: ir, slack, clocks, electrical, goals); strict antenna checks of both levels pass; sign-off timing of the top
     - -1.042
     - -48.75
     - -0.175
     - 0
     - 0
     - 1.947

Records:

.. toctree::

   r01-first-synthesis
   r02-first-placement
   r03-bench-throughput
   r04-clock-tree-and-global-route
   r05-width-six
   r06-floorplan-and-clock-tree
   r07-width-six-placed
   r08-partition-signoff
   r09-first-full-pass
   r10-clean-rebuild
   r11-top-clocks-ports-eco
   r12-top-rebuild-signoff
   r13-clean-rebuild-timing
   r14-partition-pins-one-route-eco
   r15-banks-abut-clock-topmetal1
   r16-top-grid-clock-layers
   r17-sort-pocket-trials-hold-cells
   r18-full-run-eco-legalisation
   r19-floorplan-halves-together-eco-every-endpoint
   r20-eco-global-route-order
   r21-apb-response-north-pins-peak-workload
   r22-peak-workload-columns
   r23-peak-power-workload
   r24-boundary-diodes
   r25-reserved-port-diodes
