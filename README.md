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

![tbe after its post-route ECO in R25, cells coloured by unit](runs/img/r25_tbe_eco.png)

**Status: not signed off.** The RTL is frozen at commit 29103f9 with
`SORT_WIDTH` 6. Its register file takes an APB access's response also while
the access waits, so that an access set up at the edge that releases the
register domain's reset returns its data and error; the bench's first
accesses after power-on and after each APB reset check that. The APB and
power pins are on the north edge. Both levels carry protection diodes
beside each input port (placed at the floorplan, fixed beside their pins),
each SRAM input and, at the top, each gate that the partition drives. Both
levels were built by `make -j2 signoff NUM_CORES=11 SIGNOFF_ARGS=--record`
in R25: from an empty build folder at ffb871c through the syntheses, the
partition's ECO and the top's placement, then at 3f095d3, whose ECO drives
the inputs as sign-off does, from the partition's ECO and the top's clock
tree on. Both went through sign-off, with power and IR taken at the activity of
the case `peak_power`: the peak workload with the highest power measured
(bench run `test=workload +case=peak_power`). The throughput figure comes
from the case `workload`, the peak workload with the lowest throughput
measured.

The partition `tbe_split` is signed off: SIGNOFF PASS with 27 checks
after its post-route ECO, and `lock` in the main checkout (R25). The top is
not: after its post-route ECO its sign-off passes 24 checks, among them
`routing`, `lvs`, `drc`, `levels`, `rtl`, `equiv`, `antenna`, `power` and
gate-level simulation, and `lock` passes in the main checkout. Open on
their pending rows are the static drop on VSS (1.2397% against 1.2 at
212.8 mW), setup at the slow corner (-1.042 ns, 173 endpoints, most in the
AET and the sort unit's merge queues), hold on AET SRAM write-data pins
(-0.074 / -0.155 / -0.175 ns), clock slew (343 ps on 12 pins), 15 slew
and 36 capacitance pins at the slow corner, and the throughput goal
(64.35% against 90). The strict antenna checks of both levels' GDS, which
sign-off does not make, pass. Figures below come from the builds named in
the Source column, layout and sign-off figures from R25 at 3f095d3 unless
named otherwise; bench, coverage and mutant figures from the CI dry run at
176e489.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `tbe`, sign-off | met | -1.042 ns slow (173 endpoints), +1.566 typical, +2.383 fast, after the post-route ECO; base before it: -5.121 slow on sign-off's extraction | R25 |
| Hold, `tbe`, sign-off | met | -0.074 ns slow, -0.155 typical, -0.175 fast, after the post-route ECO; base before it: -0.714 slow, -0.410 fast | R25 |
| Setup and hold, flat across both levels | met | setup -1.164 ns slow, +2.373 fast; hold -0.122 ns slow, -0.203 fast | `make check-flat-timing`, R25 |
| Clock skew between related registers | at most 0.5 ns | 1.065 ns setup and 1.181 hold (slow), 0.774 and 0.818 (fast) | `make check-clocks`, R25 |
| Setup, `tbe_split`, sign-off | met | +0.327 ns slow (record pin `xs_slope[23]` to `u_pairs`), +2.066 typical, +2.973 fast | R25 |
| Hold, `tbe_split`, sign-off | met | +0.087 ns slow, +0.038 typical, +0.021 fast | R25 |
| Sign-off, `tbe_split` | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, `lock` passed in the main checkout, record renewed | R25 |
| Sign-off, `tbe` | SIGNOFF PASS | not reached: SIGNOFF OPEN after the post-route ECO, 24 checks passed and `lock` in the main checkout; open `ir`, `slack`, `electrical`, `clocks`, `goals`, each on its pending row; record row renewed | R25 |
| Peak-workload throughput | at least 90% | 64.35%, on a peak workload of columns moving in antiphase with 70.1% of its vertex bands crossed, the lowest of 800 draws (64.35 to 68.96%); the lowest measured, not a bound | bench `workload` at 7ccf7d4, R22 |
| Pin edges, `tbe` | edge input west, trapezoids east, APB and power north | as specified; the floorplan check passes on the placed database | `make check-floorplan`, R24 |
| Wide-band throughput | | 32.28% | bench `wide`, R05 |
| Latency, band within sorter width | at most 30 cycles | 26 cycles | `make check-latency`, R25 |
| Cells, `tbe` | about 25,000 (bar 75,000) | 79,325 at synthesis (R22), 107,396 placed (R10); size check passes | R22 |
| Cells, `tbe_split` | about 6,000 (bar 18,000) | 15,205 at synthesis, 20,539 placed; size check passes | R10 |
| Utilisation, `tbe` | 47%, outline 2:1 | core 3696.96 x 1848.42 um, derived for 47.09% from the synthesis of 8011663; 52.8% of it once placed and routed, with scan, trees and repair | `doc/plan.rst`, `make check-utilization`, R25 |
| Static IR drop | 1.2% at `tbe`, 0.4% at `tbe_split` | not met at `tbe`: VSS 1.2397% (14.9 mV at the partition's centre), VDD 0.873%, VDD_SW 0.002% at five taps a rail; `tbe_split` 0.131% (VDD_SW), 0.134% (VSS); with the activity of the case `peak_power` (212.8 mW at the top, 30.36 at the partition) | R25 |
| Power at the peak workload | | 212.8 mW at the top with the partition, on the case `peak_power` (R25's layout); on R22's layout the case gave 213.49 mW, the highest of the four draws that the power check measured (212.8 to 213.5 mW) after 840 draws were ranked by gate-level toggles (R23) | R25 |
| Antennas, strict check of the GDS | ratio at most 200 (up to 220 may stand) | passes at both levels: `tbe` one gate at 200.3 on Metal2 (in lane 0), none over 220; `tbe_split` alone none over 200 | `make check-antenna`, `make check-antenna-split`, R25 |
| Bench | every run passes | 12 of 12 | `signoff run --only bench` |
| Coverage | 90% lines and branches | passes | `signoff run --only coverage` |
| Mutants, `tbe` | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | CI dry run at 176e489 |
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
activity of the peak workload with the highest power measured (R23),
both levels built again with protection diodes at the hardened blocks'
pins and signed off (R24), and both built again with the ports' diodes
fixed at the floorplan, the partition signed off and the strict antenna
checks of both levels' GDS passing (R25).

Open, each with its row in `signoff/pending`:

- Top `ir`: the static drop on VSS is 1.2397% against 1.2 (14.9 mV at the
  partition's centre) at 212.8 mW, the power of the case `peak_power`;
  VDD 0.873% and VDD_SW 0.002% pass (R25). The drop follows the power:
  R22's case `workload` gave 1.158% at 202.04 mW. No grid change has been
  made for it.
- Top timing: setup -1.042 ns at the slow corner (173 endpoints: 47 at
  the AET's table registers, 38 in the sort unit's merge queues, 20 at the
  AET's pack select, the rest in the scheduler, lane 1 and elsewhere; met
  at the typical and fast corners) and hold -0.074 / -0.155 / -0.175 ns
  (slow / typical / fast, 2 to 21 endpoints) on AET SRAM write-data pins,
  after one ECO round; the ECO's own timing ended at +0.037 ns slow setup
  and -0.126 ns fast hold, with one hold endpoint held back for its setup
  slack (R25; R24: setup -1.985, hold -0.013 / -0.050 / -0.096).
- Top `electrical`: 15 pins over the slew limit (up to 2.91 ns in the
  AET) and 36 over the capacitance limit (up to 448 fF, the AET's
  `macro_q` registers) at the slow corner, 12 and 4 capacitance pins at
  the typical and fast corners, and one AET SRAM write-data pin over the
  slew limit there (R25).
- Top `clocks`: clock slew 343 ps against 150 on 12 pins at the typical
  corner (R25; R24: 472 ps on 35 pins under the AET's cloned clock gates);
  port skew passes. `make check-clocks` gives 1.065 ns of setup skew
  (within the lane unit) and 1.181 ns of hold skew (from the partition's
  queue to the scheduler) at the slow corner (R25; R22: 2.351 and 2.355 in
  the AET). A
  trial that also splits a clock gate's loads across a macro row left 4
  clock pins over 150 ps at global route against 68, with setup 1.1 ns
  worse there; it is not in the build (R22).
- Flat timing across both levels: setup -1.164 ns slow, hold -0.122 ns
  slow and -0.203 ns fast (R25).
- Utilisation: 52.8% of the core against 47% (R25). The outline was sized
  from the synthesised cells, and scan, reset trees, the clock tree and
  repair added 43% to them.
- A weakness that the strict antenna check does not show: on the
  partition alone, with a 200 um wire added on each input pin
  (`scripts/pin_wires.tcl`, `scripts/pin_wires.py`), the input buffer of
  `xs_slope[22]` is at 289.9 on Metal2, since its diode is joined above
  Metal2 (R25). The top's wire to that pin gives no marker; a top route
  that reached the pin with a long Metal2 wire could.
- 21 AET SRAM input pins at global route, and 23 in the ECO, got their
  diodes more than 80 um away (R25). They gave no marker in the top's
  strict check; they were not looked at one by one.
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
  at 176e489, the same survivors as at 8642205 and 4c870cc): the partition clock gate's test pin stuck at 1 (the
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
- CI takes 26 to 50 minutes, above the 20 minutes aimed at (about 30
  minutes alone at 176e489).
- `make signoff` has not passed. In R25 it ran at 3f095d3 from the
  partition's ECO and the top's clock tree to its end at 11 threads in 3
  hours 3 minutes, after an invocation at ffb871c that had built the
  stages before from an empty folder in an hour; in R24 it ran from an
  empty folder at 93c1131 in about 3 hours 15 minutes. Both failed on the
  top's sign-off and the own scripts. In R22, with other runs beside it,
  the top's sign-off ended 5 hours 38 minutes after the start.
- The own scripts ran on R25's ECO databases: flat timing, clock skew and
  utilisation fail, each on its pending row; latency, scan flush,
  power-down, IR taps and the strict antenna checks of both levels' GDS
  pass.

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
On a clean clone at 176e489, with an empty HOME, it passed in about 30
minutes (the bench with coverage and mutants 352 s, the top's placement
1,083 s, the partition's 136 s; R25).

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
