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

![tbe after its post-route ECO in R20, cells coloured by unit](runs/img/r20_tbe_eco.png)

**Status: not signed off.** The RTL is frozen at commit 29103f9 with
`SORT_WIDTH` 6. That commit also puts the APB and power pins on the north
edge. The layout figures below come from R19 and R20, built from the RTL of
8011663 with those pins on the west edge; the layout of 29103f9 (R21) is
being built, and until its record lands no sign-off figure describes it.
The RTL of 29103f9 takes an APB access's response also while the access
waits, so that an access set up at the edge that releases the register
domain's reset returns its data and error, and the bench's first accesses
after power-on and after each APB reset check that. It passes the bench
against the reference model (16 of 16 items at 8e4a652); its coverage and
mutant figures are those of the CI dry run at 8e4a652 (below). The partition `tbe_split` is
signed off: its post-route ECO database ends SIGNOFF PASS with 27 checks and
a renewed record row (R19, flow of 5a637ab; the same figures as R18). The
top has no sign-off pass; its first record row comes from R19. In R19 both levels were built
from an empty build folder with the floorplan that puts the AET's high
halves beside the low ones and `clk_core`'s pin in the gap next to the
partition (ec1132f), and the top's synthesis that keeps array registers'
element names (fc847bb). Sign-off on the top's routed base, before its
post-route ECO, passed 24 checks, among them `routing`, `lvs`, `drc`, `ir`
(0.71% on VDD, 1.12% on VSS against 1.2%) and gate-level simulation; `rtl`
now proves all 15,751 registers equal to the RTL and failed only on its
stale pending row, since removed. The clock's port skew passes (0.333 ns),
and hold misses fell to a third of R18's (-0.581 ns slow, -0.436 ns fast),
but setup is -7.539 ns at the slow corner, in the sort unit's merge stage,
whose cells spread along the northern lane channel so that its clock gate
enables carry up to 0.34 pF on single-strength cells. The post-route ECO, whose setup repair takes every failing endpoint
(5a637ab), ran to its end in `make signoff` in R19, but left 56 nets of its
delay cells without a global route and so without a wire. In R20
(5221600) the ECO opens the global router's incremental route before its
hold repair and inserts the port buffers before that; its database, built
with the recipe's command lines outside make (8 threads), has no open net:
its sign-off passes `routing`, `parasitics`, `drc`, `ir` and `rtl` and the
top's own LVS comparison, with setup -1.193 ns at the slow corner (319
endpoints, met at the typical and fast corners) and hold -0.045 / -0.132 /
-0.155 ns (slow / typical / fast, 2 to 22 endpoints), and gave the top's
record row in `runs/signoff.csv`. The own scripts ran on it (flat timing,
clocks, utilisation and the strict antenna check fail; scan, power-down,
latency and IR taps pass). `make signoff` ran to its end in R19, failing
on the top's sign-off and the own scripts (pending row
`make_signoff_time`); it has not been run through to the end at 5221600.
The throughput goal is not met. Figures below
come from the builds named in the Source column; bench, coverage and mutant
figures from the CI dry run at 8e4a652.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `tbe`, sign-off | met | -1.193 ns slow (319 endpoints), +1.581 typical, +2.406 fast, after the post-route ECO; base before it: -7.539 slow (R19) | R20 |
| Hold, `tbe`, sign-off | met | -0.045 ns slow, -0.132 typical, -0.155 fast, after the post-route ECO; base before it: -0.581 slow, -0.436 fast (R19) | R20 |
| Setup and hold, flat across both levels | met | setup -1.353 ns slow, +2.389 fast; hold -0.075 ns slow, -0.183 fast; 1,458 drivers unannotated | `make check-flat-timing`, R20 |
| Clock skew between related registers | at most 0.5 ns | 0.924 ns setup and 0.962 hold (slow), 0.652 and 0.724 (fast) | `make check-clocks`, R20 |
| Setup, `tbe_split`, sign-off | met | +0.013 ns slow (record pin `xs_slope[23]` to `u_pairs`), +1.949 typical, +2.981 fast | R19 |
| Hold, `tbe_split`, sign-off | met | +0.133 ns slow, +0.076 typical, +0.025 fast | R19 |
| Sign-off, `tbe_split` | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, record renewed (`lock` N/A in that checkout; passes in the project's own) | R19 |
| Sign-off, `tbe` | SIGNOFF PASS | not reached: SIGNOFF FAIL after the post-route ECO, 23 checks passed, `routing`, `parasitics`, `drc`, `ir`, `rtl` and `gatesim` among them; `lvs` and `levels` failed on a partition sign-off copied from another build folder (see R20); open `slack`, `electrical`, `clocks`, `goals`; record row renewed | R20 |
| Peak-workload throughput | at least 90% | 69.17%, on a peak workload with 63.5% of its vertex bands crossed, the lowest of 20 draws | bench `workload` at 8e4a652, R21 |
| Pin edges, `tbe` | edge input west, trapezoids east, APB and power north | APB and power pins on the north edge from 29103f9 (the layouts of R19 and R20 have them on the west edge) | `flow/floorplan.py`, `make check-floorplan` |
| Wide-band throughput | | 32.28% | bench `wide`, R05 |
| Latency, band within sorter width | at most 30 cycles | 26 cycles | `make check-latency`, R20 |
| Cells, `tbe` | about 25,000 (bar 75,000) | 78,931 at synthesis, 107,396 placed; size check passes | R10 |
| Cells, `tbe_split` | about 6,000 (bar 18,000) | 15,205 at synthesis, 20,539 placed; size check passes | R10 |
| Utilisation, `tbe` | 47%, outline 2:1 | core 3696.96 x 1848.42 um, derived for 47.09% from the frozen netlist's synthesis; 52.7% of it once placed and routed, with scan, trees and repair | `doc/plan.rst`, `make check-utilization`, R20 |
| Static IR drop | 1.2% at `tbe`, 0.4% at `tbe_split` | `tbe_split` 0.150% (VDD_SW), 0.181% (VSS); `tbe` 0.71% (VDD) and 1.12% (VSS) at five taps a rail, before the ECO (R18: 0.86% and 1.10%) | R19 |
| Bench | every run passes | 12 of 12 | `signoff run --only bench` |
| Coverage | 90% lines and branches | passes | `signoff run --only coverage` |
| Mutants, `tbe` | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | CI dry run at 8e4a652 |
| Mutants, `tbe_split` | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | R10, again in R14 |

## What is closed and what is open

Closed: the specification, the reference model and its generated cases, the
RTL (frozen at 29103f9), the bench with twelve runs, coverage and mutants in
CI, the constraints of every mode, the outline derived from the frozen
netlist, scan in eight chains with the flush passing on the final netlists,
the power-down simulation on the final netlists, both levels routed to GDS
from an empty build folder, the partition's sign-off (SIGNOFF PASS after its
post-route ECO), the top's structure, crossings, equivalence, gate-level
simulation, antenna, power, placement, grid and constraint checks, the
top's static drop within its share, the size bar, the latency bound,
the own sign-off scripts with their self-tests, and the hand-off and
sign-off targets. The top's DRC with the kit's main rules, LVS and
`routing` pass on R19's base layout, and its `rtl` check proves every
register equal to the RTL since the top's synthesis keeps array registers'
element names (R19).

Open, each with its row in `signoff/pending`:

- Top timing: sign-off on R20's ECO database gave setup -1.193 ns at the
  slow corner (319 endpoints, the scheduler's token store and AET read
  paths) and hold -0.045 / -0.132 / -0.155 ns (slow / typical / fast) on
  AET SRAM write-data pins; the base before the ECO had setup -7.539 ns in
  the sort unit's merge stage, whose cells spread along the northern lane
  channel (R19).
- Top `electrical`: 29 pins over the slew limit and 49 over the
  capacitance limit (up to 425 fF) on R20's ECO database.
- Top `lvs` and `levels` on R20's ECO database failed in the full run
  only because the partition's sign-off came from another build folder
  whose partition GDS differs in its time stamps; run again alone after the
  partition's own sign-off (SIGNOFF PASS, 28 checks) both pass (R20). A
  full run with both passing has not been made.
- Top `clocks`: clock slew 326 ps against 150 on 11 pins at the typical
  corner; port skew passes. `make check-clocks` gives 0.924 ns of setup
  skew and 0.962 ns of hold skew between related registers (R20).
- Utilisation: 52.7% of the core against 47% (R20). The outline was sized
  from the synthesised cells, and scan, reset trees, the clock tree and
  repair added 43% to them.
- The strict antenna check fails on the partition's GDS: two SRAM address
  nets reach a Metal4 ratio of 248 against 200, counting the macro's own
  lower metal, which the router's abstract does not see. On the top's GDS it
  finds 96 markers, the worst a Metal4 ratio of 874 and a Metal3 ratio of
  781 inside the partition's outline near its west edge, where its input
  pins lie, and Metal2 up to 267
  at an input FIFO SRAM.
  The partition's input pins at the top carried no diodes (those beside the
  pins crowded the corridor west of the partition and left global route
  with overflow), and its abstract had no antenna values. The abstract now
  carries the gate and diffusion area behind each pin, so that the top's
  antenna repair sees them (R11). R12's top GDS is the first built with
  it; the strict check has not been run on it. On R15's base GDS it finds
  28 markers, the worst a Metal4 ratio of 290. It was not run on R16's.
  On R20's ECO GDS: 24 Metal4 markers up to 293.0 inside the partition's
  outline near its north-west pins, and Metal2 and Metal3 markers within
  the 220 that may stand.
- Throughput: 69.17% against 90% on the peak workload (two tiles of
  overlapping zigzag columns with every band full and 63.5% of vertex bands
  crossed). The engine issues bands at about 95% of the band rate, and about
  a quarter of the band cost goes to bands discarded for crossings that were
  not predicted `RESULT_LAG` = 14 bands ahead or that follow too soon after
  their pair first meets to be predicted at all (model counts, R21).
- Wide-band throughput is 32.28%: ended entries are read again until a
  compaction, and each wide band waits for its last merge pass.
- Mutant survivors, none of which changes an output. At the top (CI dry run
  at 8e4a652, the same survivors as at 4c870cc): the partition clock gate's test pin stuck at 1 (the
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
- CI takes 26 to 45 minutes, above the 20 minutes aimed at.
- `make signoff` has not yet passed. In R13 it was stopped in the
  top's post-route ECO; in R14, with the ECO now routing once, in the
  ECO's hold repair; in R15 in the ECO's detailed route, which stalled; in
  R16 in the ECO's hold repair again; in R17 the top's rebuild stopped at
  its global route; in R18 in the top's ECO (legalisation, then its global
  route). In R19 it ran from an empty folder through both
  levels, both ECOs, both sign-off runs and the own scripts to its end
  (about 5 hours 25 minutes in two invocations at 11 threads), failing.
- The own scripts ran on R20's ECO database: flat timing, clock skew,
  utilisation and the strict antenna check (Metal4 ratios up to 293 inside
  the partition's outline near its north-west pins) fail, each on its
  pending row.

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
On a clean clone at 8e4a652, beside the top's build (11 threads), it passed
in about 26 minutes (the bench with coverage and mutants 328 s, the top's
placement 932 s, the partition's 116 s; R21).

| Target | Result |
|---|---|
| `make synth` | both levels synthesised, cell counts in `build/flow/cell_counts.txt` |
| `make place` | both levels through detailed placement, with checks |
| `make cts`, `make route` | clock tree with timing repair, global route |
| `make final` | detailed routing, fill, final report and GDS of both levels, and each level's post-route ECO (`make eco-split`, `make eco-top`) on sign-off's extraction of its base database; sign-off, the own checks, the partition's views and the hand-off take the ECO's databases |
| `make -j2 signoff` | `make final`; each level's sign-off with its extraction first, the partition's while the top builds, then the top's beside the own scripts; logs and exit statuses in `build/signoff/logs/`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, UPF and scan order in `build/handoff/` |
| `make check-scripts` | the own scripts: latency, utilisation, clocks, flat timing, scan flush, power-down, IR taps against the floorplan, strict antenna check of the top's GDS |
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
