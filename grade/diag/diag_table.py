#!/usr/bin/env python3
"""Table of the credit-loop measurement, one row for each workload log given.

usage: diag_table.py LOG...

Exits 1 when a log did not end in BENCH PASS, lacks a line that the table needs, or holds a DIAG line that
does not parse.
"""
import re
import sys

POOLS = ["command", "data"]
PARTS = ["host_to_pin", "pin_to_staging", "in_staging", "take_to_pulse", "due_to_header", "transmit_to_pin",
         "host_own", "total"]
NUMBER = r"(-?\d+(?:\.\d+)?)"

PATTERNS = {
    "window": re.compile(rf"DIAG window cycles {NUMBER} slots {NUMBER} transfers {NUMBER} empty {NUMBER}$"),
    "host": re.compile(rf"DIAG host offers {NUMBER} command_flits {NUMBER} data_flits {NUMBER}$"),
    "stall": re.compile(rf"DIAG stall (command|data) cycles {NUMBER} episodes {NUMBER}$"),
    "hold": re.compile(rf"DIAG hold (command|data) mean {NUMBER} min {NUMBER} max {NUMBER}$"),
    "credits": re.compile(rf"DIAG loop (command|data) credits {NUMBER} open {NUMBER}$"),
    "part": re.compile(rf"DIAG loop (command|data) ({'|'.join(PARTS)}) mean {NUMBER} min {NUMBER} max {NUMBER}$"),
    "check": re.compile(rf"DIAG check mismatches {NUMBER}$"),
    "mismatch": re.compile(r"DIAG mismatch cycle \d+: .+$"),
}


class LogError(Exception):
    pass


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LogError(f"cannot read it: {error.strerror}")
    run = {"path": path, "stall": {}, "hold": {}, "credits": {}, "part": {}}

    # the simulator's closing report starts with "- "
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        raise LogError("the run did not end in BENCH PASS")

    for line in lines:
        found = re.match(r"test (\S+), seed (\d+), clk ([\d.]+) ns", line)
        if found:
            run["test"], run["seed"], run["clk"] = found.group(1), int(found.group(2)), found.group(3)
        found = re.match(r"FIGURE dram_gbps ([\d.]+)$", line)
        if found:
            run["gbps"] = found.group(1)
        found = re.match(r"window (\d+) cycles: (\d+) transfers", line)
        if found:
            run["bench_window"] = (int(found.group(1)), int(found.group(2)))
        if not line.startswith("DIAG "):
            continue
        for name, pattern in PATTERNS.items():
            found = pattern.match(line)
            if found:
                break
        else:
            raise LogError(f"line does not parse: {line}")
        values = found.groups()
        if name == "window":
            run["window"] = [int(value) for value in values]
        elif name == "host":
            run["host"] = [int(value) for value in values]
        elif name == "check":
            run["mismatches"] = int(values[0])
        elif name == "part":
            run["part"][(values[0], values[1])] = float(values[2])
        elif name in ("stall", "credits"):
            run[name][values[0]] = [int(value) for value in values[1:]]
        elif name == "hold":
            run[name][values[0]] = float(values[1])

    for key, line in [("test", "test line"), ("gbps", "FIGURE dram_gbps"), ("bench_window", "window line"),
                      ("window", "DIAG window"), ("host", "DIAG host"), ("mismatches", "DIAG check")]:
        if key not in run:
            raise LogError(f"no {line}")
    if run["test"] != "workload":
        raise LogError(f"test {run['test']}, not workload")
    for pool in POOLS:
        for key in ("stall", "hold", "credits"):
            if pool not in run[key]:
                raise LogError(f"no DIAG {key} line of the {pool} pool")
        for part in PARTS:
            if (pool, part) not in run["part"]:
                raise LogError(f"no DIAG loop line of the {pool} pool's {part}")

    # the diagnostic must agree with itself and with the bench
    if run["mismatches"] != 0:
        raise LogError(f"{run['mismatches']} mismatches in the diagnostic's bookkeeping")
    if (run["window"][0], run["window"][2]) != run["bench_window"]:
        raise LogError(f"DIAG window {run['window'][0]} cycles, {run['window'][2]} transfers against the bench's "
                       f"{run['bench_window'][0]} and {run['bench_window'][1]}")
    for pool in POOLS:
        credits, still_open = run["credits"][pool]
        if credits == 0 or still_open != 0:
            raise LogError(f"{credits} credits of the {pool} pool measured and {still_open} not returned")
        parts = sum(run["part"][(pool, part)] for part in PARTS[:-1])
        if abs(parts - run["part"][(pool, "total")]) > 0.01 * len(PARTS):
            raise LogError(f"parts of the {pool} loop add up to {parts:.2f}, not {run['part'][(pool, 'total')]:.2f}")
    return run


def table(runs):
    header = ["seed", "clk_ns", "dram_gbps", "transfers", "empty_slots", "cmd_stall", "cmd_episodes",
              "data_stall", "data_episodes"]
    short = {"command": "cmd", "data": "data"}
    for pool in POOLS:
        header += [f"{short[pool]}.{part}" for part in PARTS]
    rows = [header]
    for run in runs:
        row = [str(run["seed"]), run["clk"], run["gbps"], str(run["window"][2]), str(run["window"][3])]
        for pool in POOLS:
            row += [str(value) for value in run["stall"][pool]]
        for pool in POOLS:
            row += [f"{run['part'][(pool, part)]:.2f}" for part in PARTS]
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    return "\n".join("  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows)


def main():
    if len(sys.argv) < 2:
        print("usage: diag_table.py LOG...", file=sys.stderr)
        return 1
    runs = []
    failed = False
    for path in sys.argv[1:]:
        try:
            runs.append(read_log(path))
        except LogError as error:
            print(f"diag_table: {path}: {error}", file=sys.stderr)
            failed = True
    if failed:
        return 1
    print(table(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
