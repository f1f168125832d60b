#!/usr/bin/env python3
"""Draws of the peak-workload family measured on the bench.

Each draw writes the case `workload` with model/gen_cases.py for one seed and
one shift into a folder of its own, runs the bench's `workload` test on it and
records the bench's figures beside the generator's counts. The bench binary is
the one that `signoff run signoff/tbe.toml --only bench` builds. A draw whose
bench run does not print BENCH PASS and both figures, or whose generator line
does not parse, stops the script with an error. For the family 'sides' the
shift given is the sides' swing either side of their centre line.

With --activity the binary is instead the gate-level bench of sign-off's power
check (activity/obj/bench under its output folder, built on the final netlist),
run at the signed-off period; each row then also holds the simulated time and
the toggles of every net in it, summed without weights. The toggle rate ranks
draws for their switching; it is not a power figure. A run that writes no
counts file stops the script with an error.

    python3 model/workload_draws.py --bench BIN --shifts 150 200 250 300 \
        --seeds 200 --out runs/r22-workload-draws.csv
"""
import argparse
import concurrent.futures
import csv
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = ROOT / "model" / "gen_cases.py"
FIELDS = ("family", "shift", "seed", "width", "cycles", "throughput_pct", "ideal_pct",
          "issued", "final", "discarded", "vertex_bands", "vertex_bands_crossed", "crossed_pct")
ACTIVITY_FIELDS = ("simulated_ns", "toggles", "toggles_per_ns")
# the clock period that sign-off's power check runs the bench at
PERIOD_NS = "7.142"


def draw(bench, family, shift, seed, width, activity):
    with tempfile.TemporaryDirectory(prefix="tbe-draw-") as folder:
        cases = Path(folder) / "tests" / "cases"
        cases.mkdir(parents=True)
        generated = subprocess.run(
            [sys.executable, str(GENERATOR), "workload", "--out", str(cases), "--width", str(width),
             "--workload-family", family, "--workload-seed", str(seed),
             "--workload-shift", str(shift), "--workload-swing", str(shift)],
            capture_output=True, text=True, check=True).stdout.splitlines()
        rows = [line.split() for line in generated if line.startswith("workload ")]
        if len(rows) != 1 or len(rows[0]) != 14:
            raise RuntimeError(f"generator output not parsed for seed {seed}: {generated}")
        counts = rows[0]
        command = [str(bench), "+test=workload"]
        if activity:
            command += ["+verilator+seed+1", "+period_ns=" + PERIOD_NS, "+so_counts=" + folder + "/counts.txt"]
        ran = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=1800)
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", ran.stdout, re.MULTILINE))
        if "BENCH PASS" not in ran.stdout or not {"cycles", "throughput_pct"} <= figures.keys():
            raise RuntimeError(f"bench run failed for {family} shift {shift} seed {seed}:\n"
                               + ran.stdout[-2000:] + ran.stderr[-2000:])
        toggled = read_counts(Path(folder) / "counts.txt") if activity else {}
    vertex, crossing = int(counts[12]), int(counts[13])
    return toggled | {"family": family, "shift": shift, "seed": seed, "width": width,
            "cycles": figures["cycles"], "throughput_pct": figures["throughput_pct"],
            "ideal_pct": counts[9], "issued": counts[4], "final": counts[5], "discarded": counts[6],
            "vertex_bands": vertex, "vertex_bands_crossed": crossing,
            "crossed_pct": "%.1f" % (100.0 * crossing / vertex)}


def read_counts(path):
    # first line: simulated ns; then one line "toggles high_ns" for each net bit
    lines = path.read_text().splitlines()
    simulated = float(lines[0])
    toggles = 0
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 2:
            raise RuntimeError(f"counts line not parsed in {path}: {line!r}")
        toggles += int(fields[0])
    if simulated <= 0 or len(lines) < 2:
        raise RuntimeError(f"no counts in {path}")
    return {"simulated_ns": "%.1f" % simulated, "toggles": toggles,
            "toggles_per_ns": "%.2f" % (toggles / simulated)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--family", nargs="+", default=["columns"])
    parser.add_argument("--shifts", type=int, nargs="+", default=[300])
    parser.add_argument("--seeds", type=int, default=200, help="seeds 1 to N for each shift")
    parser.add_argument("--width", type=int, default=6)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--activity", action="store_true",
                        help="the bench is sign-off's gate-level activity bench; record toggles")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    jobs = [(family, shift, seed) for family in options.family for shift in options.shifts
            for seed in range(1, options.seeds + 1)]
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        rows = list(pool.map(lambda job: draw(options.bench, job[0], job[1], job[2], options.width,
                                              options.activity), jobs))
    with open(options.out, "w", newline="") as handle:
        handle.write("# generated by model/workload_draws.py, do not edit\n")
        writer = csv.DictWriter(handle, FIELDS + (ACTIVITY_FIELDS if options.activity else ()))
        writer.writeheader()
        writer.writerows(rows)
    for family in options.family:
        for shift in options.shifts:
            group = [row for row in rows if row["family"] == family and row["shift"] == shift]
            figures = [float(row["throughput_pct"]) for row in group]
            crossed = [float(row["crossed_pct"]) for row in group]
            lowest = min(group, key=lambda row: float(row["throughput_pct"]))
            line = (f"{family} shift {shift}: {len(figures)} draws, {min(figures):.2f} to "
                    f"{max(figures):.2f}%, crossed {min(crossed):.1f} to {max(crossed):.1f}%, "
                    f"lowest seed {lowest['seed']}")
            if options.activity:
                busiest = max(group, key=lambda row: float(row["toggles_per_ns"]))
                line += f", most toggles per ns {busiest['toggles_per_ns']} at seed {busiest['seed']}"
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
