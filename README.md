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

![tbe placed, cells coloured by unit](runs/img/r07_tbe_place.png)

**Status: not signed off.** The RTL is at its full size with `SORT_WIDTH` 6, passes its bench, coverage
and mutant bars against the reference model, and fits sign-off's size bar.
Both levels are placed on the designed floorplan: the top meets setup at the
slow corner after placement, and the partition is routed to GDS and meets
timing in sign-off. The top's timing after the clock tree and at global
route, its routing and GDS, and the throughput goal are open. Flow figures
come from the runs named in the table (RTL of commit 3172a8e for the top,
f42b7b7 for the partition); bench, coverage and mutant figures from commit
0a3d819 (CI dry run), with the bench figures confirmed at 8011663.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `tbe`, placed | WNS no worse than about -0.36 ns | +0.034 ns (slow, every mode) | R07 |
| Setup, `tbe`, after the tree | met | -2.036 ns on one path (TNS -2.7 ns), since changed in the RTL; hold -0.458 ns | R07 |
| Setup, `tbe`, global route | met | -3.074 ns without repair; hold -0.731 ns; overflow 0 | R07 |
| Setup, `tbe_split`, sign-off | met | +0.239 ns slow, hold +0.0005 ns fast; slack check passes | R08 |
| Peak-workload throughput | at least 90% | 73.70% | bench `workload`, R05 |
| Wide-band throughput | | 32.28% | bench `wide`, R05 |
| Latency, band within sorter width | at most 30 cycles | 26 cycles | `make check-latency` |
| Cells, `tbe` | about 25,000 (bar 75,000) | 76,934, size check passes | R05 |
| Cells, `tbe_split` | about 6,000 (bar 18,000) | 15,205, size check passes | R08 |
| Utilisation, `tbe` | 47%, outline 2:1 | 52.7% placed, core 3699 x 1856 um | R07 |
| Static IR drop | 1.2% at `tbe`, 0.4% at `tbe_split` | `tbe_split` 0.114%; `tbe` not run | R08 |
| Bench | every run passes | 12 of 12 | `signoff run --only bench` |
| Coverage | 90% lines and branches | passes | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | `signoff run --only mutants` |

## What is closed and what is open

Closed: the specification, the reference model and its generated cases, the
RTL of every unit at `SORT_WIDTH` 6 (R05) with `RESULT_LAG` 14, the bench
with twelve runs, coverage and mutants in CI, the constraints of every mode,
both levels placed on the designed floorplan with the top meeting setup after
placement (R07), the partition routed to GDS (R07), the size bar, the latency
bound, the SRAM hold scheme (delay cells from hold repair), the own sign-off
scripts with their self-tests, and the hand-off and sign-off targets.

Open, each with its row in `signoff/pending`:

- The top after the clock tree and at global route (R07): hold is not met,
  the global route's timing repair stopped (EST-0104), and the partition's
  clock arrives about 1 ns after the top's registers. The top is not routed
  in detail, so its routing, antenna, power, IR drop, DRC, LVS, gate-level
  simulation, equivalence and crossing checks have not run.
- The partition's sign-off run (R08) passes every check it ran but one:
  `scan_out` meets the chain's last flop without a buffer (electrical). Its
  fast-corner hold slack is 0.5 ps, which leaves no margin for flat timing.
- Throughput: 73.70% against 90%. At width 6 the workload is bound by results
  that arrive a fixed 14 bands after issue (R05).
- Wide-band throughput is 32.28%: ended entries are read again until a
  compaction, and each wide band waits for its last merge pass.
- The own scripts have run only on R04's clock-tree database: the scan flush
  failed there on chains 0 to 6 (the reset synchronisers, since given a scan
  bypass), the power-down simulation passed, utilisation was 54.1% and skew
  1.10 ns; flat timing needs both final netlists.
- Five mutants survive the draw at 0a3d819 (within the bars). None changes
  an output, by reading and by a side-by-side simulation of the original and
  the mutant: the partition clock gate's test pin stuck at 1 (the partition's
  clock then runs while it is off, which only an internal check could see,
  and the bench may not reach inside the design), bit 1 of the power
  controller's reset count inverted (the count still takes 16 and 2 cycles),
  the winding unit's pending flag never clearing (the pending record is
  judged again with the same result), the scheduler's `at_incoming_zero`
  stuck at 1 (one extra empty band at y = 0 that closes no trapezoid), and
  the AET's `count_scan` losing its reset.

  `count_scan` is read only by the next-state logic of `live_count`,
  `wide_min`, `wide_mode`, `min_valid` and `min_empty`, which share its
  reset. Without a reset it loads `stage_out.scan` at every clock edge, and
  the core reset holds `stage_out` at zero. Outside scan mode the core reset
  synchroniser keeps the AET in reset for at least two `clk_core` edges after
  `rst_core_n` rises, so the flag is cleared before the reset is released,
  and its stale value stands only while every register that reads it is
  held. The stricter form, in which the flag keeps its value through the
  reset, is stale in the first cycle after release. In that cycle
  `count_first` and `count_survive` are still zero, `live_count` is zero and
  `wide_min` is FFFF, so the scan count writes back the reset values. A clear
  in that cycle overrides the scan count in either form, and the
  wide-storage addition that it would hide cannot fire, because `wide_mode`
  is zero. Both forms pass the twelve runs, and a side-by-side simulation
  that applies the core reset while the flag is set (at 27 points of the
  `wide`, `storage` and `random` cases, from a run's first scan count to its
  8,000th, with `live_count` up to 400 and `count_survive` set) shows no
  difference in any output or in those five registers.
- CI takes 33 minutes (timing-driven placement of the top alone 1,082 s),
  above the 20 minutes aimed at.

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
On a clean clone at 0a3d819, with other runs on the machine, it passed in
33 minutes (bench, coverage and mutants 456 s, top placement 1,082 s).

| Target | Result |
|---|---|
| `make synth` | both levels synthesised, cell counts in `build/flow/cell_counts.txt` |
| `make place` | both levels through detailed placement, with checks |
| `make cts`, `make route` | clock tree with timing repair, global route |
| `make final` | detailed routing, fill, final report and GDS of both levels |
| `make signoff` | `make final`, then `signoff` at both levels and the own scripts |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, UPF and scan order in `build/handoff/` |
| `make check-scripts` | the own scripts: latency, utilisation, clocks, flat timing, scan flush, power-down |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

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
