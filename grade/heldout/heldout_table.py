#!/usr/bin/env python3
"""Table of the held-out judgement of the grade's credit-loop changes.

usage: heldout_table.py --goal GBPS --reference NAME NAME=FOLDER...

Each FOLDER holds seed-N.log, the workload run of the sign-off bench at seed N, for seed 1 (the figure that
sign-off reads) and the held-out seeds 7 to 56, each log starting with the line "run: COMMAND" that the make rule
writes. The table gives every run, each design's mean, lowest and count below the goal over the held-out seeds,
and for each design other than the reference the mean of its paired differences against the reference (same
seed) with its standard error, and the three conditions of the keep rule.

Exits 1 when a run is missing, a log lacks its run line, test line or figure, a figure does not parse, a run did
not end in BENCH PASS, or the runs of one design differ in their options other than the seed.
"""
import argparse
import math
import re
import sys

SIGNOFF_SEED = 1
HELDOUT_SEEDS = list(range(7, 57))


class LogError(Exception):
    pass


def read_run(path, seed):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LogError(f"{path}: the run is missing ({error.strerror})")
    if not lines or not lines[0].startswith("run: "):
        raise LogError(f"{path}: no run line")
    command = lines[0][len("run: "):].split()
    if f"+seed={seed}" not in command or "+test=workload" not in command:
        raise LogError(f"{path}: the run line is not the workload run of seed {seed}: {lines[0]}")
    options = " ".join(word for word in command if not word.startswith("+seed="))

    # the simulator's closing report starts with "- "
    bench_lines = [line for line in lines[1:] if not line.startswith("- ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        raise LogError(f"{path}: the run did not end in BENCH PASS")
    test_lines = [line for line in bench_lines if line.startswith("test ")]
    if len(test_lines) != 1 or not re.match(rf"test workload, seed {seed}, clk [\d.]+ ns", test_lines[0]):
        raise LogError(f"{path}: no test line of the workload run at seed {seed}")
    figures = [line for line in bench_lines if line.startswith("FIGURE dram_gbps")]
    if len(figures) != 1:
        raise LogError(f"{path}: {len(figures)} lines 'FIGURE dram_gbps', not one")
    found = re.fullmatch(r"FIGURE dram_gbps (\d+\.\d+)", figures[0])
    if not found:
        raise LogError(f"{path}: figure does not parse: {figures[0]}")
    windows = [re.fullmatch(r"window (\d+) cycles: (\d+) transfers, \d+ commands issued", line)
               for line in bench_lines if line.startswith("window ")]
    if len(windows) != 1 or windows[0] is None:
        raise LogError(f"{path}: no window line that parses")
    return {"gbps": float(found.group(1)), "transfers": int(windows[0].group(2)), "options": options}


def mean_and_error(values):
    count = len(values)
    mean = sum(values) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / (count - 1))
    return mean, deviation / math.sqrt(count), deviation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--goal", type=float, required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("designs", nargs="+", metavar="NAME=FOLDER")
    arguments = parser.parse_args()

    designs = []
    for item in arguments.designs:
        name, separator, folder = item.partition("=")
        if not separator or not name or not folder:
            parser.error(f"not NAME=FOLDER: {item}")
        designs.append((name, folder))
    names = [name for name, _ in designs]
    if arguments.reference not in names:
        parser.error(f"the reference {arguments.reference} is not among the designs")

    runs = {}
    errors = []
    for name, folder in designs:
        options = set()
        for seed in [SIGNOFF_SEED] + HELDOUT_SEEDS:
            try:
                run = read_run(f"{folder}/seed-{seed}.log", seed)
            except LogError as error:
                errors.append(str(error))
                continue
            runs[name, seed] = run
            options.add(run["options"])
        if len(options) > 1:
            errors.append(f"{name}: runs with different options: {sorted(options)}")
        elif options:
            print(f"{name}: {options.pop()}")
    if errors:
        for error in errors:
            print(f"heldout_table: {error}", file=sys.stderr)
        print(f"heldout_table: {len(errors)} runs failed or missing; no table", file=sys.stderr)
        return 1

    goal = arguments.goal
    print()
    print(f"GB/s of the workload run at 100 ns; transfers of 1,650 slots in brackets; goal {goal:.2f}")
    print("seed  " + "".join(f"{name:>16}" for name in names))
    for seed in [SIGNOFF_SEED] + HELDOUT_SEEDS:
        cells = "".join(f"{runs[name, seed]['gbps']:>9.2f} ({runs[name, seed]['transfers']:>4})" for name in names)
        print(f"{seed:>4}  {cells}" + ("   sign-off's seed, not held out" if seed == SIGNOFF_SEED else ""))

    print()
    print(f"held-out seeds {HELDOUT_SEEDS[0]} to {HELDOUT_SEEDS[-1]} ({len(HELDOUT_SEEDS)} runs a design)")
    print(f"{'design':<14}{'mean':>8}{'std err':>9}{'lowest':>8}{'below goal':>12}")
    summary = {}
    for name in names:
        values = [runs[name, seed]["gbps"] for seed in HELDOUT_SEEDS]
        mean, error, _ = mean_and_error(values)
        summary[name] = (mean, error)
        below = sum(value < goal for value in values)
        print(f"{name:<14}{mean:>8.3f}{error:>9.3f}{min(values):>8.2f}{below:>12}")

    print()
    reference = arguments.reference
    print(f"paired differences against {reference} over the held-out seeds, and the keep rule:")
    print("  1. seed 1 meets the goal; 2. mean difference at least 3 standard errors above zero;")
    print("  3. own mean less 2 standard errors at least the goal")
    print(f"{'design':<14}{'mean diff':>10}{'std err':>9}{'diff/err':>10}{'seed 1':>8}{'mean-2se':>10}"
          f"{'1':>4}{'2':>4}{'3':>4}  verdict")
    for name in names:
        if name == reference:
            continue
        differences = [runs[name, seed]["gbps"] - runs[reference, seed]["gbps"] for seed in HELDOUT_SEEDS]
        mean, error, _ = mean_and_error(differences)
        ratio = mean / error if error > 0 else (math.inf if mean > 0 else -math.inf)
        seed1 = runs[name, SIGNOFF_SEED]["gbps"]
        own_mean, own_error = summary[name]
        floor = own_mean - 2 * own_error
        conditions = [seed1 >= goal, mean > 0 and mean >= 3 * error, floor >= goal]
        marks = "".join(f"{'yes' if condition else 'no':>4}" for condition in conditions)
        verdict = "kept" if all(conditions) else "not kept"
        print(f"{name:<14}{mean:>10.3f}{error:>9.3f}{ratio:>10.1f}{seed1:>8.2f}{floor:>10.3f}{marks}  {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
