#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL stage_margins: {message}")
    sys.exit(1)


def read_settings(flow):
    values = {}
    for path in sorted(flow.glob("*.tcl")):
        for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", path.read_text(), re.M):
            values.setdefault(name, value)
    return values


def stage_margins(flow, stage, settings):
    scripts = [path for path in sorted(flow.glob("*.tcl")) if re.search(rf"^\s*write_stage\s+{stage}\s*$", path.read_text(), re.M)]
    if len(scripts) != 1:
        fail(f"{len(scripts)} scripts in {flow} write the stage {stage}")
    text = scripts[0].read_text().replace("\\\n", " ")
    margins = {"setup": [], "hold": []}
    for command in re.findall(r"^\s*repair_timing\b(.*)$", text, re.M):
        for option, value in re.findall(r"-(setup_margin|hold_margin|slack_margin)\s+(\S+)", command):
            if value.startswith("$"):
                value = settings.get(value[1:].strip("{}"), value)
            try:
                number = float(value)
            except ValueError:
                fail(f"cannot read the margin '{value}' in {scripts[0]}")
            margins["hold" if option == "hold_margin" else "setup"].append(number)
    return scripts[0], {kind: max(values, default=0.0) for kind, values in margins.items()}


def read_slacks(path):
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    slacks = {}
    if lines and lines[0].split() == ["endpoint", "slack_ps"]:
        for line in lines[1:]:
            words = line.split()
            if len(words) != 2:
                fail(f"unparsed line in {path}: {line}")
            slacks[words[0]] = float(words[1])
    else:
        # the sign-off report's rows: slack, side, role, port flag, slack in ns, endpoint, startpoint
        for line in lines:
            fields = line.split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                slack = float(fields[4]) * 1000.0
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        fail(f"no endpoint slacks in {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--flow", default="flow")
parser.add_argument("--build", default="build/hlt")
parser.add_argument("--stages", nargs="+", default=["place", "cts", "groute"])
parser.add_argument("--signoff", required=True, help="sign-off endpoint slacks: the report's rows or endpoint_slack.txt")
parser.add_argument("--design", default="design.json")
parser.add_argument("--margin-pct", type=float, default=8.0)
parser.add_argument("--optimism-ps", type=float, default=15.0)
parser.add_argument("--share-pct", type=float, default=95.0)
parser.add_argument("--endpoints", type=int, default=1000)
args = parser.parse_args()

period = json.load(open(args.design))["clocks"][0]["period_ns"] * 1000.0
limit = args.margin_pct / 100.0 * period
signoff_path = Path(args.signoff)
signoff = read_slacks(signoff_path)
if signoff is None:
    fail(f"{signoff_path} does not exist")
signoff = sorted(signoff.items(), key=lambda item: item[1])[:args.endpoints]
settings = read_settings(Path(args.flow))
print(f"sign-off: {len(signoff)} worst setup endpoints of {signoff_path}, worst {signoff[0][1]:.1f} ps")

failed = []
for stage in args.stages:
    script, margins = stage_margins(Path(args.flow), stage, settings)
    for kind, margin in margins.items():
        if margin > limit:
            failed.append(f"{stage} {kind} margin {margin:g} ps")
    stage_path = Path(args.build) / stage / "endpoint_slack.txt"
    predicted = read_slacks(stage_path)
    if predicted is None:
        print(f"{stage}: margins {margins['setup']:g} ps setup, {margins['hold']:g} ps hold in {script}; {stage_path} does not exist")
        failed.append(f"{stage} has no {stage_path}")
        continue

    # An endpoint missing from the stage's list had at least the list's best slack there.
    floor = max(predicted.values())
    optimism = []
    unresolved = 0
    for endpoint, slack in signoff:
        if endpoint in predicted:
            optimism.append(predicted[endpoint] - margins["setup"] - slack)
        elif floor - margins["setup"] - slack > args.optimism_ps:
            optimism.append(floor - margins["setup"] - slack)
        else:
            unresolved += 1
    optimistic = sum(value > args.optimism_ps for value in optimism)
    allowed = (100.0 - args.share_pct) / 100.0 * len(signoff)
    within = 100.0 * (len(signoff) - optimistic - unresolved) / len(signoff)
    ranked = sorted(optimism)
    percentile = ranked[min(len(ranked) - 1, int(0.95 * len(ranked)))] if ranked else float("nan")
    print(f"{stage}: margins {margins['setup']:g} ps setup, {margins['hold']:g} ps hold in {script} (limit {limit:.1f} ps); "
          f"against {stage_path}: {within:.1f}% within {args.optimism_ps:g} ps, {optimistic} optimistic beyond it, "
          f"{unresolved} not in the stage's list, 95th percentile {percentile:+.1f} ps, worst {ranked[-1] if ranked else float('nan'):+.1f} ps")
    if optimistic > allowed:
        failed.append(f"{stage} optimistic by over {args.optimism_ps:g} ps at {optimistic} of {len(signoff)} endpoints")
    elif optimistic + unresolved > allowed:
        failed.append(f"{stage} cannot be judged: {unresolved} sign-off endpoints are not in {stage_path}")

if failed:
    fail(", ".join(failed))
print(f"PASS stage_margins: {', '.join(args.stages)} margins within {args.margin_pct:g}% of {period:g} ps, "
      f"predicted slack less margin optimistic by at most {args.optimism_ps:g} ps at {args.share_pct:g}% of the endpoints")
