# Asmara-TBE

Asmara-TBE is the trapezoid boolean engine of a mask writer's fracturing
datapath: it takes the polygon edges of two operands for one tile, combines
them with AND, OR, XOR or A minus B, and sends the result as trapezoids. It is
one of four engines on the datapath chip and is delivered as a hard block in
IHP SG13G2 at 140 MHz, with 16 SRAM macros and an intersection splitter
(`tbe_split`) on a supply that the board switches off. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![tbe after its post-route ECO in R24, cells coloured by unit](runs/img/r24_tbe_eco.png)

**Status: not signed off.** The RTL is frozen at commit 29103f9 with
`SORT_WIDTH` 6. Its register file takes an APB access's response also while
the access waits, so that an access set up at the edge that releases the
register domain's reset returns its data and error; the bench's first
accesses after power-on and after each APB reset check that. The APB and
power pins are on the north edge. Both levels carry protection diodes
beside each input port, each SRAM input and, at the top, each gate that the
partition drives. Both levels were built from an empty build folder at
93c1131 by `make -j2 signoff NUM_CORES=11 SIGNOFF_ARGS=--record` in R24,
in about 3 hours 15 minutes, and signed off, with power and IR taken at the
activity of the case `peak_power`: the peak workload with the highest power
measured (bench run `test=workload +case=peak_power`). The throughput
figure comes from the case `workload`, the peak workload with the lowest
throughput measured. Since R24 the flow places the ports' diodes at the
floorplan, fixed beside their pins (14364db, with the top's port buffers
kept clear of them in b9089d6 and 8642205); that has been run on the
partition to its ECO and on the top through placement in CI, not through
the top's routing, so the layout figures below do not include it.

The partition `tbe_split` is signed off: SIGNOFF PASS with 27 checks
after its post-route ECO, and `lock` in the main checkout (R24). The top is
not: after its post-route ECO its sign-off passes 25 checks, among them
`routing`, `lvs`, `drc`, `levels`, `rtl`, `equiv`, `antenna`, `power` and
gate-level simulation. Open on their pending rows are the static drop on
VSS (1.2533% against 1.2 at 213.3 mW), setup at the slow corner (-1.985 ns,
440 endpoints in the sort unit's merge queues), hold on AET SRAM
write-data pins (-0.013 / -0.050 / -0.096 ns), clock slew in the AET's
gated subtrees (472 ps on 35 pins), 8 slew and 42 capacitance pins at the
slow corner, and the throughput goal (64.35% against 90). The strict
antenna check of the top's GDS, which sign-off does not make, finds four
partition input gates over the limit (up to 641.0 on Metal4). Figures
below come from the builds named in the Source column, layout and sign-off
figures from R24 at 93c1131 unless named otherwise; bench, coverage and
mutant figures from the CI dry run at 8642205.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `tbe`, sign-off | met | -1.985 ns slow (440 endpoints), +1.509 typical, +2.391 fast, after the post-route ECO; base before it: -6.603 slow on sign-off's extraction | R24 |
| Hold, `tbe`, sign-off | met | -0.013 ns slow, -0.050 typical, -0.096 fast, after the post-route ECO; base before it: -0.538 slow, -0.430 fast | R24 |
| Setup and hold, flat across both levels | met | setup -2.182 ns slow, +2.387 fast; hold -0.052 ns slow, -0.173 fast | `make check-flat-timing`, R24 |
| Clock skew between related registers | at most 0.5 ns | 0.944 ns setup and 1.014 hold (slow), 0.591 and 0.662 (fast) | `make check-clocks`, R24 |
| Setup, `tbe_split`, sign-off | met | +0.008 ns slow (record pin `xs_slope[23]` to `u_pairs`), +1.949 typical, +3.002 fast | R24 |
| Hold, `tbe_split`, sign-off | met | +0.132 ns slow, +0.090 typical, +0.022 fast | R24 |
| Sign-off, `tbe_split` | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, `lock` passed in the main checkout, record renewed | R24 |
| Sign-off, `tbe` | SIGNOFF PASS | not reached: SIGNOFF OPEN after the post-route ECO, 25 checks passed; open `ir`, `slack`, `electrical`, `clocks`, `goals`, each on its pending row; record row renewed | R24 |
| Peak-workload throughput | at least 90% | 64.35%, on a peak workload of columns moving in antiphase with 70.1% of its vertex bands crossed, the lowest of 800 draws (64.35 to 68.96%); the lowest measured, not a bound | bench `workload` at 7ccf7d4, R22 |
| Pin edges, `tbe` | edge input west, trapezoids east, APB and power north | as specified; the floorplan check passes on the placed database | `make check-floorplan`, R24 |
| Wide-band throughput | | 32.28% | bench `wide`, R05 |
| Latency, band within sorter width | at most 30 cycles | 26 cycles | `make check-latency`, R24 |
| Cells, `tbe` | about 25,000 (bar 75,000) | 79,325 at synthesis (R22), 107,396 placed (R10); size check passes | R22 |
| Cells, `tbe_split` | about 6,000 (bar 18,000) | 15,205 at synthesis, 20,539 placed; size check passes | R10 |
| Utilisation, `tbe` | 47%, outline 2:1 | core 3696.96 x 1848.42 um, derived for 47.09% from the synthesis of 8011663; 52.9% of it once placed and routed, with scan, trees and repair | `doc/plan.rst`, `make check-utilization`, R24 |
| Static IR drop | 1.2% at `tbe`, 0.4% at `tbe_split` | not met at `tbe`: VSS 1.2533% (15 mV at the partition's centre), VDD 0.889%, VDD_SW 0.002% at five taps a rail; `tbe_split` 0.161% (VDD_SW), 0.178% (VSS); with the activity of the case `peak_power` (213.3 mW at the top, 30.69 at the partition) | R24 |
| Power at the peak workload | | 213.3 mW at the top with the partition, on the case `peak_power` (R24's layout); on R22's layout the case gave 213.49 mW, the highest of the four draws that the power check measured (212.8 to 213.5 mW) after 840 draws were ranked by gate-level toggles (R23) | R24 |
| Antennas, strict check of the GDS | ratio at most 200 (up to 220 may stand) | `tbe`: 4 input gates of the partition over, up to 641.0 on Metal4 and 289.2 on Metal3; no SRAM pin or net of the top's own over 220; `tbe_split` alone: passes, 202.4 at most | `make check-antenna`, `make check-antenna-split`, R24 |
| Bench | every run passes | 12 of 12 | `signoff run --only bench` |
| Coverage | 90% lines and branches | passes | `signoff run --only coverage` |
| Mutants, `tbe` | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | CI dry run at 8642205 |
| Mutants, `tbe_split` | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | R10, again in R14 |

## What is closed and what is open

Closed: the specification, the reference model and its generated cases, the
RTL (frozen at 29103f9), the bench with twelve runs, coverage and mutants in
CI, the constraints of every mode, the outline, the pin edges, scan in eight
chains with the flush passing on the final netlists, the power-down
simulation on the final netlists, both levels routed to GDS from an empty
build folder by `make signoff`, the partition's sign-off (SIGNOFF PASS
after its post-route ECO), and on the top's ECO database `routing`, `lvs`,
`drc` with the kit's main rules, `levels`, `rtl` (every register proved
equal to the RTL), `equiv`, structure, crossings, gate-level simulation,
antenna, power, placement, grid and constraint checks, the size bar, the
latency bound, the own sign-off scripts with their self-tests, and the
hand-off and sign-off targets (R21), with power measured again at the
activity of the peak workload with the highest power measured (R23), and
both levels built again with protection diodes at the hardened blocks'
pins and signed off (R24).

Open, each with its row in `signoff/pending`:

- Top `ir`: the static drop on VSS is 1.2533% against 1.2 (15 mV at the
  partition's centre) at 213.3 mW, the power of the case `peak_power`;
  VDD 0.889% and VDD_SW 0.002% pass (R24). The drop follows the power:
  R22's case `workload` gave 1.158% at 202.04 mW. No grid change has been
  made for it.
- Top timing: setup -1.985 ns at the slow corner (440 endpoints in the
  sort unit's merge queues; met at the typical and fast corners) and hold
  -0.013 / -0.050 / -0.096 ns (slow / typical / fast, 1 to 27 endpoints)
  on AET SRAM write-data pins, after one ECO round; the ECO held back 56
  hold endpoints in the merge queues for their setup slack (R24; R22:
  setup -2.241, hold -0.109 / -0.138 / -0.128).
- Top `electrical`: 8 pins over the slew limit (up to 2.94 ns in the sort
  unit's merge) and 42 over the capacitance limit (up to 401 fF, a merge
  driver and AET hold cells at SRAM pins) at the slow corner, 16 and 2
  capacitance pins at the typical and fast corners, and one AET SRAM
  write-data pin over the slew limit there (R24).
- Top `clocks`: clock slew 472 ps against 150 on 35 pins at the typical
  corner, on leaf nets under the AET's cloned clock gates; port skew
  passes. `make check-clocks` gives 0.944 ns of setup skew (within the
  lane unit) and 1.014 ns of hold skew (from the partition's queue to the
  scheduler) at the slow corner (R24; R22: 2.351 and 2.355 in the AET). A
  trial that also splits a clock gate's loads across a macro row left 4
  clock pins over 150 ps at global route against 68, with setup 1.1 ns
  worse there; it is not in the build (R22).
- Flat timing across both levels: setup -2.182 ns slow, hold -0.052 ns
  slow and -0.173 ns fast (R24).
- Utilisation: 52.9% of the core against 47% (R24). The outline was sized
  from the synthesised cells, and scan, reset trees, the clock tree and
  repair added 43% to them.
- The strict antenna check of R24's top GDS finds four input gates of the
  partition over the limit, up to 641.0 on Metal4 (one also at 289.2 on
  Metal3). They are delay cells 16 to 28 um behind the partition's north
  pins, whose diodes the legaliser had put 69 to 101 um away where the rows
  behind those pins were full. No SRAM pin of either level and no net of
  the top's own is over 220, and the partition's own GDS passes. The flow
  now reserves the ports' diodes at the floorplan (14364db); on the
  partition alone, with a 200 um wire added on each input pin
  (`scripts/pin_wires.tcl`, `scripts/pin_wires.py`), that left 1 gate over
  (289.9 on Metal2) against 14 on Metal4 and 3 on Metal2 and Metal3 on
  R24's partition. The top has not been
  built with it.
- Throughput: 64.35% against 90% on the peak workload (two tiles of
  polygon columns that move left and right in antiphase with their
  neighbours, every band full and 70.1% of vertex bands crossed), the
  lowest of 800 draws of that family; it is the lowest figure measured, not
  a bound. In that case the engine issues bands in 92% of the cycles, and
  30% of the issued band cost goes to bands discarded for crossings that
  were not predicted `RESULT_LAG` = 14 bands ahead or that follow too soon
  after their pair first meets to be predicted at all (model counts, R22).
- Wide-band throughput is 32.28%: ended entries are read again until a
  compaction, and each wide band waits for its last merge pass.
- Mutant survivors, none of which changes an output. At the top (CI dry run
  at 8642205, the same survivors as at 4c870cc): the partition clock gate's test pin stuck at 1 (the
  partition's clock then runs while it is off, which only an internal check
  could see, and the bench may not reach inside the design), bit 1 of the
  power controller's reset count inverted (the count still takes 16 and 2
  cycles), the winding unit's pending flag never clearing (the pending record
  is judged again with the same result), and the scheduler's
  `at_incoming_zero` stuck at 1 (one extra empty band at y = 0 that closes no
  trapezoid). At the partition (R10): a clean band's cut rule inverted (its
  cut at y = 0 is below every `y_cur` that a result can meet, so the
  scheduler drops it), bit 4 of the first record's exponent stuck at 0 (read
  only when the second record of the cycle is invalid, at the end of a
  narrow band, and a wide record's exponent has that bit clear), and two in
  the band log (`vd_seq` is not read by `tbe`, and the busy bit is already
  held by the scheduler while the log runs).

  The AET's `count_scan` never being reset (mutant 108) survives as well.
  `count_scan` is read only by the
  next-state logic of `live_count`, `wide_min`, `wide_mode`, `min_valid` and
  `min_empty`, which share its reset. Without a reset it loads
  `stage_out.scan` at every clock edge, and the core reset holds `stage_out`
  at zero. Outside scan mode the core reset synchroniser keeps the AET in
  reset for at least two `clk_core` edges after `rst_core_n` rises, so the
  flag is cleared before the reset is released, and its stale value stands
  only while every register that reads it is held. The stricter form, in
  which the flag keeps its value through the reset, is stale in the first
  cycle after release. In that cycle `count_first` and `count_survive` are
  still zero, `live_count` is zero and `wide_min` is FFFF, so the scan count
  writes back the reset values. A clear in that cycle overrides the scan
  count in either form, and the wide-storage addition that it would hide
  cannot fire, because `wide_mode` is zero. Both forms pass the twelve runs,
  and a side-by-side simulation that applies the core reset while the flag
  is set (at 27 points of the `wide`, `storage` and `random` cases, from a
  run's first scan count to its 8,000th, with `live_count` up to 400 and
  `count_survive` set) shows no difference in any output or in those five
  registers.
- CI takes 26 to 50 minutes, above the 20 minutes aimed at (about 28
  minutes alone at 8642205).
- `make signoff` has not passed. In R24 it ran from an empty folder at
  93c1131 through both levels, both ECOs, both sign-off runs and the own
  scripts to its end at 11 threads in about 3 hours 15 minutes (the
  partition through its clock tree in an invocation just before, with the
  same inputs), failing on the top's sign-off and the own scripts. In R22,
  with other runs beside it, the top's sign-off ended 5 hours 38 minutes
  after the start.
- The own scripts ran on R24's ECO databases: flat timing, clock skew,
  utilisation and the strict antenna check of the top's GDS fail, each on
  its pending row; latency, scan flush, power-down and IR taps pass. The
  partition's strict antenna check, now part of them, was run by hand on
  R24's partition GDS and passes.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off;
only its `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3.11 with
pytest.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, the bench, coverage and mutants through
`signoff`, the self-tests of the floorplan check, the own scripts and the
hand-off checks, the latency measurement, both levels through placement with
their checks, `signoff run --early` on both levels, and the floorplan check.
On a clean clone at 8642205, with an empty HOME, it passed in about 28
minutes (the bench with coverage and mutants 362 s, the top's placement
966 s, the partition's 144 s; R24).

| Target | Result |
|---|---|
| `make synth` | both levels synthesised, cell counts in `build/flow/cell_counts.txt` |
| `make place` | both levels through detailed placement, with checks |
| `make cts`, `make route` | clock tree with timing repair, global route |
| `make final` | detailed routing, fill, final report and GDS of both levels, and each level's post-route ECO (`make eco-split`, `make eco-top`) on sign-off's extraction of its base database; sign-off, the own checks, the partition's views and the hand-off take the ECO's databases |
| `make -j2 signoff` | `make final`; each level's sign-off with its extraction first, the partition's while the top builds, then the top's beside the own scripts; logs and exit statuses in `build/signoff/logs/`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco2-top` | a second post-route ECO round on the top, on sign-off's extraction of the first round's database (`flow/eco2.mk`); not part of `make signoff`, and no full run of it has been judged |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, UPF and scan order in `build/handoff/` |
| `make check-scripts` | the own scripts: latency, utilisation, clocks, flat timing, scan flush, power-down, IR taps against the floorplan, strict antenna checks of the top's and the partition's GDS |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/workload_draws.py --bench BIN ...` | draws of the peak-workload family run through the bench binary that `signoff run signoff/tbe.toml --only bench` builds; one CSV row a draw (`runs/r22-workload-draws*.csv`) |

`build/` is where every result goes; make it a link to a cache folder
before a long run.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tbe_pkg.sv` holds shared types |
| `tb/` | the top-level bench, the latency bench and the gate-level benches |
| `model/` | reference model, case generator and its tests |
| `tests/cases/` | generated stimulus and expected output, bad inputs of the own checks |
| `constraints/` | one SDC per level, modes by `MODE` |
| `flow/` | flow configuration, floorplan generator, hook scripts, hand-off |
| `scripts/` | floorplan check and the own sign-off scripts |
| `upf/` | power intent |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, locked limits, pending rows |
| `runs/` | run table and records |
| `doc/` | specification, interface, design review |
