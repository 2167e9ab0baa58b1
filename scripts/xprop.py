#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MODEL_DIR = "tb/models"
RESET_CYCLES = 8
SETTLE_EDGES = 3
CORE_RUN = 400
RING_RUN = 40


def fail(message):
    print(f"FAIL xprop: {message}")
    sys.exit(1)


def read_ports(path, top):
    text = Path(path).read_text()
    header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(0)):
        ports[name] = (direction, 1 if not msb else int(msb) - int(lsb) + 1)
    return ports


def valid_of(name, ports):
    valid = name.rsplit("_", 1)[0] + "_valid"
    if valid != name and valid in ports and ports[valid] == (ports[name][0], 1):
        return valid
    return None


def write_bench(path, ports, clocks, resets, registers):
    # A port belongs to the clock whose name, less "clk", is its longest prefix (ring_out_valid to ring_clk).
    def domain(name):
        return max((clock for clock in clocks if name.startswith(clock[:-3])), key=len)

    lines = ["`timescale 1ns/1ps", "module xprop_tb;", "  import hlt_pkg::*;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
        elif name in resets or not valid_of(name, ports):
            lines.append(f"  logic {vector}{name} = {int(name in resets[1:])};")
        else:
            lines.append(f"  logic {vector}{name} = 'x;")
    lines += ["  hlt dut (.*);", "  int errors = 0;", "  logic [511:0] flit;", "  bit registers_checking = 0;",
              "  int register_edges = 0;"]
    valids = [name for name, (direction, width) in ports.items() if direction == "output" and width == 1 and name.endswith("_valid")]
    lines += [f"  int {name}_high = 0;" for name in valids]
    half = {clock: (0.5 if index == 0 else 5.0) for index, clock in enumerate(clocks)}
    for index, clock in enumerate(clocks):
        lines += [f"  initial #{0.37 * index:.2f} forever #{half[clock]} {clock} = !{clock};",
                  f"  int {clock}_edges = 0;", f"  bit {clock}_checking = 0;"]
        lines += [f"  always @(posedge {clock}) begin", f"    {clock}_edges++;", f"    if ({clock}_checking) begin"]
        for name, (direction, width) in ports.items():
            if direction != "output" or domain(name) != clock:
                continue
            valid = valid_of(name, ports)
            if width == 1 or not valid:
                condition, message = f"$isunknown({name})", f"{name} unknown"
            else:
                condition, message = f"{valid} === 1'b1 && $isunknown({name})", f"{name} unknown while {valid} is high"
            if width == 1 and name.endswith("_valid"):
                lines += [f"      if ({name} === 1'b1) {name}_high++;"]
            lines += [f"      if ({condition}) begin", "        errors++;",
                      f'        if (errors <= 20) $display("XPROP {message} at {clock} edge %0d", {clock}_edges);',
                      "      end"]
        if index == 0 and registers:
            # registers named on the command line, known at every core edge once the core reset is released
            lines += ["      if (registers_checking) begin", "        register_edges++;"]
            for name in registers:
                lines += [f"        if ($isunknown(dut.{name})) begin", "          errors++;",
                          f'          if (errors <= 20) $display("XPROP {name} unknown at {clock} edge %0d", {clock}_edges);',
                          "        end"]
            lines += ["      end"]
        lines += ["    end", "  end"]

    # the core reset from the start, then the ring reset alone, then an init answer that brings the link up
    core, ring = clocks[0], clocks[1]
    core_reset, ring_reset = resets[0], resets[1]
    lines += ["  initial begin", f"    repeat ({SETTLE_EDGES}) @(posedge {core});", f"    @(negedge {core});",
              f"    {core}_checking = 1;",
              f"    repeat ({RESET_CYCLES - SETTLE_EDGES}) @(negedge {core});", f"    {core_reset} = 1;",
              "    registers_checking = 1;",
              f"    repeat ({CORE_RUN // 2}) @(negedge {core});",
              f"    @(negedge {ring});", f"    {ring_reset} = 0;", f"    repeat ({SETTLE_EDGES}) @(posedge {ring});",
              f"    @(negedge {ring});", f"    {ring}_checking = 1;", f"    repeat (4) @(negedge {ring});", f"    {ring_reset} = 1;",
              f"    repeat ({RING_RUN // 2}) @(negedge {ring});",
              # the block takes an init answer only once its guard after the core reset has run out
              f"    repeat (INIT_GUARD_CYCLES) @(negedge {core});",
              "    flit = '0;", "    flit[1:0] = KIND_INIT;", "    flit[HDR_INIT_UP_BIT] = 1'b1;",
              "    flit[511:480] = crc32_480(flit[479:0]);",
              f"    @(negedge {core});", "    phy_rx_valid = 1;", "    phy_rx_flit = flit;",
              f"    @(negedge {core});", "    phy_rx_valid = 0;", "    phy_rx_flit = 'x;",
              f"    repeat (100) @(negedge {core});",

              # one read, taken by the controller and answered
              "    flit = '0;", "    flit[1:0] = KIND_COMMAND;", "    flit[HDR_SLOTS_LSB +: 3] = 3'd1;",
              "    flit[95:32] = {6'd0, 40'h12_3456_789a, 16'hbeef, OP_READ};",
              "    flit[511:480] = crc32_480(flit[479:0]);",
              f"    @(negedge {core});", "    phy_rx_valid = 1;", "    phy_rx_flit = flit;",
              f"    @(negedge {core});", "    phy_rx_valid = 0;", "    phy_rx_flit = 'x;",
              f"    repeat (20) @(negedge {core});", "    mc_cmd_ready = 1;",
              f"    repeat (20) @(negedge {core});", "    mc_cmd_ready = 0;",
              f"    repeat (20) @(negedge {core});",
              "    mc_rsp_valid = 1;", "    mc_rsp_tag = 8'd0;", "    mc_rsp_data = {16{32'h5a5a_0f0f}};", "    mc_rsp_error = 0;",
              f"    for (int tries = 0; tries < 4 && mc_rsp_ready !== 1'b1; tries++) @(negedge {core});",
              f"    @(negedge {core});",
              "    mc_rsp_valid = 0;", "    mc_rsp_tag = 'x;", "    mc_rsp_data = 'x;", "    mc_rsp_error = 'x;",
              f"    repeat ({CORE_RUN}) @(negedge {core});",
              f'    $display("xprop done: %0d {core} and %0d {ring} edges, %0d unknown outputs", {core}_edges, {ring}_edges, errors);',
              '    $display("registers checked at %0d edges", register_edges);',
              '    $display("valid high:' + "".join(f" {name} %0d" for name in valids) + '"' + "".join(f", {name}_high" for name in valids) + ");",
              "    $finish;", "  end", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", nargs="*", default=[], help="files that stand in for design files of the same name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers", nargs="*", default=[],
                        help="registers, by their path below the top, that must be known after the core reset")
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM_RUN", ""))
    if not simulator:
        fail("SIM_RUN names no simulator")
    design = json.load(open(args.design))
    replacements = {Path(path).name: path for path in args.replace}
    files = [replacements.pop(Path(path).name, path) for path in design["files"]]
    if replacements:
        fail(f"{', '.join(replacements)} replace no design file")
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
    if len(clocks) != 2 or len(resets) != 2 or any(reset["active"] != "low" for reset in [design["reset"]] + design["more_resets"]):
        fail(f"{args.design} must name two clocks and two active-low resets")
    top_file = next((path for path in files if Path(path).stem == design["top"]), None)
    if top_file is None:
        fail(f"no file of the top {design['top']} in {args.design}")
    # the simulation models of the design's macros, and the clock gate cell
    if "macros" not in design:
        fail(f"{args.design} names no macros")
    models = [f"{MODEL_DIR}/{macro}.sv" for macro in design["macros"]] + [f"{MODEL_DIR}/icg_cell.sv"]
    for path in files + models:
        if not os.path.exists(path):
            fail(f"{path} does not exist")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(top_file, design["top"])
    write_bench(out / "xprop_tb.sv", ports, clocks, resets, args.registers)
    # modules left out of design.json are sought in the RTL folder, as the bench does
    (out / "files.f").write_text("\n".join(files + models + [str(out / "xprop_tb.sv")]) + "\n")
    command = simulator + ["-f", str(out / "files.f"), "-y", str(Path(top_file).parent), "+libext+.sv", "--top", "xprop_tb"]
    with open(out / "sim.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    output = (out / "sim.log").read_text()
    done = re.search(r"^xprop done: (\d+) \w+ and (\d+) \w+ edges, (\d+) unknown outputs$", output, re.M)
    if status != 0 or not done:
        first = next((line for line in output.splitlines() if re.search(r"error|fatal|assert", line, re.I)), "")
        fail(f"the simulation did not finish (exit {status}, log {out / 'sim.log'}): {first}")

    checked = [name for name, (direction, width) in ports.items() if direction == "output"]
    highs = re.search(r"^valid high:(.*)$", output, re.M)
    for line in re.findall(r"^XPROP .*$", output, re.M):
        print(f"FAIL {line[6:]}")
    summary = (f"{len(checked)} outputs of {top_file} ({sum(ports[name][1] == 1 for name in checked)} one-bit), "
               f"{done.group(1)} {clocks[0]} and {done.group(2)} {clocks[1]} edges from an all-X start, "
               f"after {resets[0]} alone, {resets[1]} alone, an init answer and one read; edges with a valid high:{highs.group(1) if highs else ' none printed'}")
    if args.registers:
        edges = re.search(r"^registers checked at (\d+) edges$", output, re.M)
        if not edges or not int(edges.group(1)):
            fail(f"the registers {' '.join(args.registers)} were never checked, {summary}")
        summary += f"; {' '.join(args.registers)} checked at {edges.group(1)} {clocks[0]} edges after {resets[0]}"
    if int(done.group(3)):
        fail(f"{done.group(3)} unknown outputs or registers, {summary}")
    silent = [name for name, count in re.findall(r"(\w+) (\d+)", highs.group(1) if highs else "") if count == "0"]
    if not highs or "mc_cmd_valid" in silent:
        fail(f"the read never reached the controller port, so its data path went unchecked, {summary}")
    named = f", no named register unknown after {resets[0]}" if args.registers else ""
    print(f"PASS xprop: no output unknown, no data unknown while its valid is high{named}, {summary}")


if __name__ == "__main__":
    main()
