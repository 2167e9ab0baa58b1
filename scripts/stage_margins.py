#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL stage_margins: {message}")
    sys.exit(1)


def kind_text(margins, extra, advance, aim, early_inputs):
    return (f"setup margin {margins['setup']:g} + uncertainty {extra['setup']:g} + gate advance {advance:.1f} + "
            f"the tool's aim {aim:.1f} = {margins['setup'] + extra['setup'] + advance + aim:.1f} ps, "
            f"hold margin {margins['hold']:g} + uncertainty {extra['hold']:g} + early inputs {early_inputs:g} = "
            f"{margins['hold'] + extra['hold'] + early_inputs:g} ps")


def read_settings(flow, files):
    values = {}
    for path in [Path(name) for name in files] + sorted(flow.glob("*.tcl")):
        if not path.exists():
            fail(f"{path} does not exist")
        for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", path.read_text(), re.M):
            values.setdefault(name, value)
    return values


def resolve(value, settings, script):
    negative = value.startswith("-")
    name = value.lstrip("-")
    if name.startswith("$"):
        name = settings.get(name[1:].strip("{}"), value)
    try:
        number = float(name)
    except ValueError:
        fail(f"cannot read the value '{value}' in {script}")
    return -number if negative else number


def stage_pessimism(flow, stage, settings):
    scripts = [path for path in sorted(flow.glob("*.tcl")) if re.search(rf"^\s*write_stage\s+{stage}\s*$", path.read_text(), re.M)]
    if len(scripts) != 1:
        fail(f"{len(scripts)} scripts in {flow} write the stage {stage}")
    script = scripts[0]
    text = script.read_text().replace("\\\n", " ")
    margins = {"setup": [], "hold": []}
    for command in re.findall(r"^\s*repair_timing\b(.*)$", text, re.M):
        for option, value in re.findall(r"-(setup_margin|hold_margin|slack_margin)\s+(\S+)", command):
            margins["hold" if option == "hold_margin" else "setup"].append(resolve(value, settings, script))
    uncertainty = {}
    for side, value in re.findall(r"^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks", text, re.M):
        uncertainty[side] = resolve(value, settings, script)
    # more setup uncertainty on the registers that inputs reach, as the constraint's second term
    input_extra = [resolve("$" + name, settings, script)
                   for name in re.findall(r"^\s*set_clock_uncertainty\s+-setup\s+\[expr\s+\{\$\w+\s*\+\s*\$(\w+)\}\]", text, re.M)]
    # a minimum input delay below 0 makes inputs' data early for hold
    early_inputs = [-resolve(value, settings, script)
                    for value in re.findall(r"^\s*set_input_delay\s+-clock\s+\S+\s+-min\s+(-\$?\w+)", text, re.M)]
    advances = [-resolve(value, settings, script)
                for value in re.findall(r"^\s*set_clock_latency\s+(-?\$?\w+)\s+\[", text, re.M)]
    return (script, {kind: max(values, default=0.0) for kind, values in margins.items()}, uncertainty,
            max(advances, default=0.0), max(early_inputs, default=0.0), max(input_extra, default=0.0))


def spec_uncertainty(path):
    if not path.exists():
        fail(f"{path} does not exist")
    found = dict(re.findall(r"^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)", path.read_text(), re.M))
    if set(found) != {"setup", "hold"}:
        fail(f"no setup and hold uncertainty in {path}")
    return {side: float(value) for side, value in found.items()}


def read_gates(path):
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["gate", "advance_ps"]:
        fail(f"unexpected header in {path}")
    values = []
    for line in lines[1:]:
        words = line.split()
        if len(words) != 2:
            fail(f"unparsed line in {path}: {line}")
        values.append(float(words[1]))
    if not values:
        fail(f"no clock gate in {path}")
    return values


def read_paths(path):
    # the own timing run's rows: endpoint, slack, startpoint, hold buffers on the path
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["endpoint", "slack_ps", "startpoint", "hold_buffers"]:
        fail(f"unexpected header in {path}")
    paths = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4:
            fail(f"unparsed line in {path}: {line}")
        paths[words[0]] = (float(words[1]), words[2], int(words[3]))
    return paths


def read_slacks(path):
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    slacks = {}
    if lines and lines[0].split()[:2] == ["endpoint", "slack_ps"]:
        for line in lines[1:]:
            words = line.split()
            if len(words) not in (2, 4):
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
parser.add_argument("--settings", nargs="*", default=[], help="the block's settings, read before the stage scripts")
parser.add_argument("--build", default="build/hlt")
parser.add_argument("--stages", nargs="+", default=["place", "cts", "groute"])
parser.add_argument("--signoff", required=True, help="sign-off endpoint slacks: the report's rows or endpoint_slack.txt")
parser.add_argument("--design", default="design.json")
parser.add_argument("--sdc", default="constraints/hlt_func.sdc", help="the specification's constraints, for its uncertainty")
parser.add_argument("--paths", help="the own timing run's endpoint rows, for the bias on register-to-register paths")
parser.add_argument("--gates", help="the routed clock gates' measured advance, against a stage's modelled one")
parser.add_argument("--layout", help="the routed layout; sign-off rows or measurements older than it are refused")
# the layout tool's setup repair aims 1 to 1.5% of the period beyond the margin on placement wires, under 1% on
# global routes, so the upper figure of each counts too
parser.add_argument("--tool-aim-pct", nargs="*", default=["place=1.5", "cts=1.5", "groute=1.0"])
parser.add_argument("--margin-pct", type=float, default=8.0)
parser.add_argument("--optimism-ps", type=float, default=15.0)
parser.add_argument("--share-pct", type=float, default=95.0)
parser.add_argument("--endpoints", type=int, default=1000)
args = parser.parse_args()

period = json.load(open(args.design))["clocks"][0]["period_ns"] * 1000.0
limit = args.margin_pct / 100.0 * period
signoff_path = Path(args.signoff)
if args.layout:
    layout = Path(args.layout)
    if not layout.exists():
        fail(f"{layout} does not exist")
    for given in [args.signoff, args.paths, args.gates]:
        if given and Path(given).exists() and Path(given).stat().st_mtime < layout.stat().st_mtime:
            fail(f"{given} is older than the layout {layout}")
signoff = read_slacks(signoff_path)
if signoff is None:
    fail(f"{signoff_path} does not exist")
signoff = sorted(signoff.items(), key=lambda item: item[1])[:args.endpoints]
settings = read_settings(Path(args.flow), args.settings)
print(f"sign-off: {len(signoff)} worst setup endpoints of {signoff_path}, worst {signoff[0][1]:.1f} ps")

spec = spec_uncertainty(Path(args.sdc))
tool_aim = {}
for item in args.tool_aim_pct:
    stage, _, value = item.partition("=")
    try:
        tool_aim[stage] = float(value)
    except ValueError:
        fail(f"cannot read the tool's aim '{item}'")
paths = read_paths(Path(args.paths)) if args.paths else None
if args.paths and paths is None:
    fail(f"{args.paths} does not exist")
gates = read_gates(Path(args.gates)) if args.gates else None
if args.gates and gates is None:
    fail(f"{args.gates} does not exist")

# Every pessimism a stage writes beyond the specification's uncertainty counts into its margin: the repair margin,
# uncertainty above the specification's, and a clock gate advance beyond the one measured on the routed tree.
failed = []
for stage in args.stages:
    script, margins, uncertainty, advance, early_inputs, input_extra = stage_pessimism(Path(args.flow), stage, settings)
    extra = {side: max(0.0, uncertainty.get(side, spec[side]) - spec[side]) for side in ("setup", "hold")}
    excess_advance = 0.0
    if advance > 0:
        if gates is None:
            failed.append(f"{stage} clocks its gates {advance:g} ps early, and no measured advance was given to judge it by")
        else:
            measured = statistics.median(gates)
            excess_advance = max(0.0, advance - measured)
            print(f"{stage}: clock gates modelled {advance:g} ps early, routed tree's median {measured:.1f} ps over {len(gates)} gates")
    aim = tool_aim.get(stage, 0.0) / 100.0 * period
    written = {"setup": margins["setup"] + extra["setup"] + excess_advance + aim,
               "hold": margins["hold"] + extra["hold"] + early_inputs}
    for kind in ("setup", "hold"):
        if written[kind] > limit:
            failed.append(f"{stage} {kind} pessimism {written[kind]:.1f} ps")
    print(f"{stage}: written {kind_text(margins, extra, excess_advance, aim, early_inputs)}")
    stage_path = Path(args.build) / stage / "endpoint_slack.txt"
    predicted = read_slacks(stage_path)
    if predicted is None:
        print(f"{stage}: {stage_path} does not exist")
        failed.append(f"{stage} has no {stage_path}")
        continue
    if input_extra > 0:
        inputs = [predicted[end] - slack for end, (slack, start, holds) in (paths or {}).items()
                  if end in predicted and "/" not in start]
        if not inputs:
            failed.append(f"{stage} gives input registers {input_extra:g} ps more setup uncertainty, and no endpoint "
                          f"of an input port was given to judge it by")
        else:
            excess = max(0.0, -statistics.median(inputs))
            print(f"{stage}: input registers modelled with {input_extra:g} ps more setup uncertainty; slack less the own "
                  f"timing run's on {len(inputs)} endpoints of input ports, median {statistics.median(inputs):+.1f} ps")
            if written["setup"] + excess > limit:
                failed.append(f"{stage} setup pessimism {written['setup'] + excess:.1f} ps on input paths")
    if paths is not None:
        bias = [predicted[end] - slack for end, (slack, start, holds) in paths.items()
                if end in predicted and holds == 0 and "/" in start and re.search(r"/(D|SI)$", end)]
        if bias:
            print(f"{stage}: slack less the own timing run's on {len(bias)} register-to-register endpoints without hold buffers, "
                  f"median {statistics.median(bias):+.1f} ps")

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
    print(f"{stage}: against {stage_path}: {within:.1f}% within {args.optimism_ps:g} ps, {optimistic} optimistic beyond it, "
          f"{unresolved} not in the stage's list, 95th percentile {percentile:+.1f} ps, worst {ranked[-1] if ranked else float('nan'):+.1f} ps")
    if optimistic > allowed:
        failed.append(f"{stage} optimistic by over {args.optimism_ps:g} ps at {optimistic} of {len(signoff)} endpoints")
    elif optimistic + unresolved > allowed:
        failed.append(f"{stage} cannot be judged: {unresolved} sign-off endpoints are not in {stage_path}")

if failed:
    fail(", ".join(failed))
print(f"PASS stage_margins: {', '.join(args.stages)} write at most {args.margin_pct:g}% of {period:g} ps beyond the uncertainty, "
      f"predicted slack less margin optimistic by at most {args.optimism_ps:g} ps at {args.share_pct:g}% of the endpoints")
