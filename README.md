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

![tbe routed in R16, before its post-route ECO, cells coloured by unit](runs/img/r16_tbe_final.png)

**Status: not signed off.** The RTL is frozen at commit 8011663 with
`SORT_WIDTH` 6; it passes its bench, coverage and mutant bars against the
reference model and fits sign-off's size bar. The partition `tbe_split` is
signed off on the flow of commit 14b250a: with its record pins moved to the
north edge, its post-route ECO database ends SIGNOFF PASS with 27 checks
and, run again against the renewed record, 28 (R14). The top has no
sign-off pass and no record row. In R16 the top got a grid with 24 um
TopMetal1 straps and Metal5 straps across the core, and its clock nets
route on Metal2 to Metal5. Sign-off on that build's database before its
post-route ECO (flow of f6f9812) gave a static drop of 0.74% on VDD and
1.09% on VSS, within the top's 1.2% (R15: 2.52% and 2.73%), with `grid`,
gate-level simulation and levels passing. It failed `routing`, `lvs` and
`drc` where widened TopMetal1 straps of VDD and VSS met (a short by the
input FIFO macros and a spacing error at the east edge), which commit
413e415 corrects (not yet built). Timing is far off: setup
-9.615 ns and hold -1.189 ns at the slow corner, since sort unit nets from
its part south of the southern AET row detour through a crowded channel.
The post-route ECO was stopped in its hold repair, which would have needed
over four hours; the ECO now repairs hold with delay cells of its own,
which on R16's base database after the ECO's setup repair (-0.194 ns)
took hold from -1.189 / -0.896 ns (slow / fast) to +0.030 / -0.097 ns with
2,915 delay cells, by its own timing, leaving 15 sort unit endpoints that
also miss setup (R17; its route of every net was clean after 65 minutes and was in its
antenna rounds at the end of the session, nothing signed off). R17 tried to keep the sort unit out of that channel: a denser
placement (0.70) left the global route with 157 overflowed edges there and
was taken back, and a fence for the second lane over the channel emptied it
but cost the lane 3.2 ns; no routed top came from R17, so the figures below
are still R16's. `make signoff` has not yet run to its end in one session
(pending row `make_signoff_time`). The throughput goal is not met. Figures
below come from the builds named in the Source column; bench, coverage and
mutant figures from the CI dry run at 4c870cc.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `tbe`, sign-off | met | -9.615 ns slow (978 endpoints), -1.988 typical, fast met; before the post-route ECO; R15 (clock on TopMetal1, withdrawn): -1.375 | R16 |
| Hold, `tbe`, sign-off | met | -1.189 ns slow, -1.037 typical, -0.896 fast; before the post-route ECO; R15: -0.340 slow | R16 |
| Setup and hold, `tbe`, after the post-route ECO | met | no ECO database: setup repair reached -0.194 ns (22 endpoints) by the ECO's own timing, and its hold repair (2,042 endpoints) was stopped | R16 |
| Setup and hold, flat across both levels | met | setup -9.754 ns slow, +1.880 fast; hold -1.220 ns slow, -0.927 fast; top before its post-route ECO | `make check-flat-timing`, R16 |
| Clock skew between related registers | at most 0.5 ns | 1.566 ns setup and 1.655 hold (slow), 1.061 and 1.062 (fast), sort unit; top before its post-route ECO (R15 with the clock on TopMetal1: 0.615 slow) | `make check-clocks`, R16 |
| Setup, `tbe_split`, sign-off | met | +0.012 ns slow (record pin `xs_slope[23]` to `u_pairs`), +1.949 typical, +2.981 fast; +0.345 slow before its record pins moved to the north edge | R14 |
| Hold, `tbe_split`, sign-off | met | +0.134 ns slow, +0.082 typical, +0.021 fast | R14 |
| Sign-off, `tbe_split` | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, record renewed (`lock` N/A in that checkout; passes in the project's own) | R14 |
| Sign-off, `tbe` | SIGNOFF PASS | not reached: SIGNOFF FAIL before the post-route ECO, 20 checks passed, `grid`, `ir`'s figures, `gatesim` and `levels` among them; failed `routing`, `lvs` and `drc` (one VDD to VSS short on TopMetal1, corrected in 413e415, not yet built) and `ir` (its pending row, now removed); open `slack`, `electrical`, `clocks`, `rtl`, `goals`, and no `record` row yet | R16 |
| Peak-workload throughput | at least 90% | 73.70% | bench `workload`, R05 |
| Wide-band throughput | | 32.28% | bench `wide`, R05 |
| Latency, band within sorter width | at most 30 cycles | 26 cycles | `make check-latency`, R16 |
| Cells, `tbe` | about 25,000 (bar 75,000) | 78,931 at synthesis, 107,396 placed; size check passes | R10 |
| Cells, `tbe_split` | about 6,000 (bar 18,000) | 15,205 at synthesis, 20,539 placed; size check passes | R10 |
| Utilisation, `tbe` | 47%, outline 2:1 | core 3696.96 x 1848.42 um, derived for 47.09% from the frozen netlist's synthesis; 52.3% of it once placed and routed, with scan, trees and repair | `doc/plan.rst`, `make check-utilization`, R16 |
| Static IR drop | 1.2% at `tbe`, 0.4% at `tbe_split` | `tbe_split` 0.150% (VDD_SW), 0.181% (VSS) (R14); `tbe` 0.74% (VDD) and 1.09% (VSS) at five taps a rail (R16; R15: 2.52% and 2.73%) | R14, R16 |
| Bench | every run passes | 12 of 12 | `signoff run --only bench` |
| Coverage | 90% lines and branches | passes | `signoff run --only coverage` |
| Mutants, `tbe` | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | CI dry run |
| Mutants, `tbe_split` | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | R10, again in R14 |

## What is closed and what is open

Closed: the specification, the reference model and its generated cases, the
RTL (frozen at 8011663), the bench with twelve runs, coverage and mutants in
CI, the constraints of every mode, the outline derived from the frozen
netlist, scan in eight chains with the flush passing on the final netlists,
the power-down simulation on the final netlists, both levels routed to GDS
from an empty build folder, the partition's sign-off (SIGNOFF PASS after its
post-route ECO), the top's structure, crossings, equivalence, gate-level
simulation, antenna, power, placement, grid and constraint checks, the
top's static drop within its share (R16), the size bar, the latency bound,
the own sign-off scripts with their self-tests, and the hand-off and
sign-off targets. The top's DRC with the kit's main rules, LVS and
`routing` passed on R15's layout and failed on R16's at one VDD to VSS
short of the widened TopMetal1 straps, which 413e415 corrects; that
correction has not been built or signed off.

Open, each with its row in `signoff/pending`:

- Top timing: sign-off before the post-route ECO gave setup -9.615 ns and
  hold -1.189 ns at the slow corner on R16's build (R15, clock on
  TopMetal1: -1.375 and -0.340). The worst paths are sort unit nets from its
  part south of the southern AET row (4,437 of its 29,762 cells), which pass
  the 77 um channel between an AET SRAM and the partition or detour round the
  SRAM: one net of 470 um span was routed over 2,854 um. The sort unit's
  gated clock trees share that channel. One trial with an exclusive fence
  for the sort unit over the centre band (about 62% full) stopped global
  placement with RSZ-2008 in its timing-driven pass (R16). In R17 a target
  density of 0.70 still left 3,579 sort cells there and the global route
  overflowed in that channel (157 edges), an exclusive fence for the second
  lane over the channel emptied it but left the lane's paths at -3.2 ns, and
  an exclusive region with no cells over the channel was ignored by the
  placer (4,288 sort cells stayed); RSZ-2008 stopped one more trial placement, on a packer net. The
  worst hold misses are at the elastic buffer SRAM's data inputs. The
  post-route ECO's setup repair reached -0.194 ns; its hold repair (2,042
  endpoints, every cell legalised after each ten) would have needed over
  four hours and was stopped.
- Top `electrical`: 929 pins over the slew limit (up to 7.57 ns), 284 over
  the capacitance limit (up to 867 fF), 6 over the fanout limit, and five
  scan inputs without a port buffer, before the ECO (R16).
- Top `clocks`: port skew 0.788 ns against 0.5 at a sort unit register, and
  752 ps of clock slew against 150 on 17 sort unit pins at the typical
  corner (R16); `make check-clocks` gives 1.566 ns of setup skew and
  1.655 ns of hold skew between related registers of the sort unit (R16,
  clock on Metal2 to Metal5; R15 on TopMetal1: 0.615 ns).
- Top `rtl`: 909 registers in arrays of packed words are reported as
  differing from the RTL under names that the RTL does not have (R16, as in
  R12), while `equiv` against the synthesised netlist and the gate-level
  runs pass; not traced further.
- Top `record`: `runs/signoff.csv` has no row for the top; it is to be
  recorded from the first full run on the ECO's database.
- Utilisation: 52.3% of the core against 47% (R16). The outline was sized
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
- Throughput: 73.70% against 90%. At width 6 the workload is bound by results
  that arrive a fixed 14 bands after issue (R05).
- Wide-band throughput is 32.28%: ended entries are read again until a
  compaction, and each wide band waits for its last merge pass.
- Mutant survivors, none of which changes an output. At the top (CI dry run
  at 4c870cc): the partition clock gate's test pin stuck at 1 (the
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
- CI takes 29 to 45 minutes, above the 20 minutes aimed at.
- `make signoff` has not yet run to its end. In R13 it was stopped in the
  top's post-route ECO; in R14, with the ECO now routing once, in the
  ECO's hold repair; in R15 in the ECO's detailed route, which stalled; in
  R16 in the ECO's hold repair again. In R17 the target was restructured
  (the partition's sign-off beside the top's build, exit statuses kept) but
  not run: the top's rebuild stopped at its global route.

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
On a clean clone at 400412e, beside a post-route ECO trial on 6 threads,
it passed in about 26 minutes (the bench with coverage and mutants 360 s,
the top's placement 858 s with global placement on 4 threads, the
partition's 138 s; R17).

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
