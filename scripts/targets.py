#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram7_64x256.lef", "fakeram7_64x28.lef"]
MACROS = ("fakeram7_64x256", "fakeram7_64x28")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL)$")
INVERTERS = re.compile(r"^INV\w*_ASAP7_75t_(L|SL)$")
FLOPS = re.compile(r"^(DFF|SDF)")

SLVT_SHARE = 0.25            # SLVT cells over all cells, at most
IDLE_SHARE = 0.15            # idle power over busy standard-cell power, at most
UTILIZATION_TOLERANCE = 0.01
MACRO_HOLD_CEILING = 5400    # the plan's hold line, delay cells at the macro inputs


class Missing(Exception):
    pass


# REPORTING
def verdict(key, figure, passed, reason):
    print(f"{key}: {figure}")
    if passed:
        print(f"{key}: PASS")
        return 0
    print(f"{key}: FAIL, {reason}")
    print(f"suggested pending line: targets.{key}  {reason}")
    return 1


def need(path, what):
    if not os.path.isfile(path):
        raise Missing(f"missing {what} ({path})")
    return path


# LAYOUT FILES
def read_lef():
    masters = {}
    for name in LEF_FILES:
        path = need(os.path.join(LEF_DIR, name), "kit LEF")
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": None, "pins": {}})
            elif words[0] == "SIZE" and master is not None and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path, nets=False):
    need(path, "layout DEF")
    units = None
    die = None
    components = {}
    connections = {}
    section = None
    collecting = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS" and nets:
                    section = "nets"
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "components":
                if words[0] == "-":
                    components[words[1]] = words[2]
                continue
            # A net's pins come first and end at its first option or at the semicolon.
            if words[0] == "-":
                name = words[1]
                header = ""
                collecting = True
            if collecting:
                end = re.search(r"(?:^|\s)[+;](?=\s|$)", line)
                header += " " + (line[:end.start()] if end else line)
                if end:
                    connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
                    collecting = False
    if units is None or die is None or len(die) != 4:
        raise Missing(f"missing units or die area in {path}")
    if not components:
        raise Missing(f"missing components in {path}")
    if nets and not connections:
        raise Missing(f"missing nets in {path}")
    box = [value / units for value in die]
    return box, components, connections


def standard_cells(components):
    return {name: master for name, master in components.items()
            if master not in MACROS and not PHYSICAL.match(master)}


# SLVT SHARE
def slvt(arguments):
    _, components, _ = read_def(arguments.def_file)
    cells = standard_cells(components)
    flavours = {"L": 0, "SL": 0}
    for master in cells.values():
        match = re.search(r"_ASAP7_75t_(L|SL)$", master)
        if match is None:
            raise Missing(f"missing threshold flavour for cell master {master}")
        flavours[match.group(1)] += 1
    share = flavours["SL"] / len(cells)
    figure = f"{flavours['SL']} SLVT of {len(cells)} cells, {100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%)"
    return verdict("slvt_share", figure, share <= SLVT_SHARE,
                   f"SLVT cells are {100 * share:.1f}% of all cells, over {100 * SLVT_SHARE:.0f}%")


# STARTING UTILIZATION
def core_margin(config):
    need(config, "flow settings")
    for line in open(config):
        match = re.match(r"\s*set\s+core_margin\s+([\d.]+)", line)
        if match:
            return float(match.group(1))
    raise Missing(f"missing core_margin in {config}")


def utilization(arguments):
    box, components, _ = read_def(arguments.def_file)
    masters = read_lef()
    margin = core_margin(arguments.config)
    cell_area = 0.0
    macro_area = 0.0
    for master in components.values():
        if master.startswith("TAPCELL"):
            continue
        if master not in masters or masters[master]["size"] is None:
            raise Missing(f"missing LEF size of {master}")
        width, height = masters[master]["size"]
        if master in MACROS:
            macro_area += width * height
        else:
            cell_area += width * height
    # Rows under the macros are cut, so the core is the die less its margin.
    core = (box[2] - box[0] - 2 * margin) * (box[3] - box[1] - 2 * margin)
    start = cell_area / (core - macro_area)
    target = arguments.target
    figure = (f"{cell_area:.1f} um2 of cells over {core:.1f} um2 of core less {macro_area:.1f} um2 of macros, "
              f"{100 * start:.1f}% (target {100 * target:.0f}%)")
    return verdict("start_utilization", figure, abs(start - target) <= UTILIZATION_TOLERANCE,
                   f"starting utilization is {100 * start:.1f}%, not {100 * target:.0f}%")


# HOLD CELLS AT THE MACRO INPUTS
def hold_cells(arguments):
    _, components, connections = read_def(arguments.def_file, nets=True)
    masters = read_lef()
    driver = {}
    net_of = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if pin not in {"VDD", "VSS"}:
                    driver.setdefault(net, ("port", pin))
                continue
            master = components.get(instance)
            if master is None:
                raise Missing(f"missing component {instance} of net {net}")
            direction = masters.get(master, {"pins": {}})["pins"].get(pin)
            if direction is None:
                raise Missing(f"missing LEF pin {master}/{pin}")
            if direction == "OUTPUT":
                driver[net] = ("cell", instance)
    delay_cells = set()
    inverters = set()
    sources = {"flop": 0, "port": 0, "logic": 0, "macro": 0, "none": 0}
    inputs = 0
    for instance, master in components.items():
        if master not in MACROS:
            continue
        for pin, direction in masters[master]["pins"].items():
            if direction != "INPUT" or pin == "clk":
                continue
            inputs += 1
            net = net_of.get((instance, pin))
            if net is None:
                raise Missing(f"missing net on macro input {instance}/{pin}")
            # Walk back through buffers, delay cells and inverters to the first other
            # driver. The flops have QN only, so an inverter is expected on every path.
            kind = "none"
            for _ in range(64):
                kind, source = driver.get(net, ("none", None))
                if kind != "cell":
                    break
                source_master = components[source]
                if INVERTERS.match(source_master):
                    inverters.add(source)
                elif not BUFFERS.match(source_master):
                    kind = ("flop" if FLOPS.match(source_master)
                            else "macro" if source_master in MACROS else "logic")
                    break
                else:
                    delay_cells.add(source)
                net = net_of.get((source, "A"))
                if net is None:
                    raise Missing(f"missing input net of {source}")
            else:
                raise Missing(f"missing end of the buffer chain ahead of {instance}/{pin}")
            sources[kind] += 1
    if inputs == 0:
        raise Missing("missing macro inputs in the layout")
    count = len(delay_cells)
    figure = (f"{count} buffers and delay cells and {len(inverters)} inverters ahead of {inputs} macro inputs "
              f"(driven from flops {sources['flop']}, logic {sources['logic']}, ports {sources['port']}, "
              f"undriven {sources['none']}); ceiling {MACRO_HOLD_CEILING}")
    if sources["none"]:
        return verdict("macro_hold_cells", figure, False, f"{sources['none']} macro inputs have no driver")
    return verdict("macro_hold_cells", figure, count <= MACRO_HOLD_CEILING,
                   f"{count} buffers and delay cells at the macro inputs, over the plan's {MACRO_HOLD_CEILING}")


# SIGN-OFF REPORTS
def read_report(path):
    need(path, "sign-off report")
    with open(path) as text:
        report = json.load(text)
    if "figures" not in report or "checks" not in report:
        raise Missing(f"missing figures or checks in {path}")
    return report


def figure_of(report, name, path):
    if name not in report["figures"]:
        raise Missing(f"missing figure {name} in {path}")
    return float(report["figures"][name])


def clocks(arguments):
    report = read_report(arguments.report)
    check = report["checks"].get("clocks")
    if check is None or check.get("status") not in {"pass", "fail"}:
        raise Missing(f"missing clocks check in {arguments.report}")
    names = sorted(name for name in report["figures"]
                   if name.startswith(("clock_latency", "clock_skew", "port_skew")))
    for name in ("clock_latency_ns", "port_skew_ns"):
        figure_of(report, name, arguments.report)
    for name in names:
        print(f"  {name} {1000 * float(report['figures'][name]):.1f} ps")
    failed = [item["name"] for item in check.get("items", []) if item.get("status") == "fail"]
    figure = (f"insertion {1000 * figure_of(report, 'clock_latency_ns', arguments.report):.1f} ps, "
              f"port register skew {1000 * figure_of(report, 'port_skew_ns', arguments.report):.1f} ps "
              f"(judged by the sign-off clocks check)")
    return verdict("port_clocks", figure, check["status"] == "pass",
                   f"sign-off clocks check failed at {', '.join(failed[:3]) or 'an unnamed item'}")


def macro_liberty_power(path):
    # The report's macro figure also holds the drop analysis's per-macro
    # allowance, which is not Liberty power, so the macros are summed from the
    # power check's own table of instances instead.
    table = os.path.join(os.path.dirname(path), "power", "instances.tsv")
    if not os.path.exists(table):
        raise Missing(f"missing {table}")
    total = 0.0
    count = 0
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("fakeram7_"):
                total += float(row["total_w"])
                count += 1
    if count != 20:
        raise Missing(f"missing macros in {table}: {count} of 20")
    return 1000.0 * total


def window_power(path, window):
    report = read_report(path)
    if report["checks"].get("power", {}).get("status") != "pass":
        raise Missing(f"missing a passed sign-off power check in {path}")
    power = figure_of(report, "power_mw", path)
    macros = figure_of(report, "macro_power_mw", path)
    pads = float(report["figures"].get("pad_power_mw", 0.0))
    length = figure_of(report, "workload_ns", path)
    start = figure_of(report, f"bench_{window}_start_ns", path)
    end = figure_of(report, f"bench_{window}_end_ns", path)
    # A run whose window is not the bench's is the wrong activity, never a pass.
    if abs(length - (end - start)) > 0.01 * (end - start):
        raise Missing(f"missing {window} window in {path}: {length:.1f} ns simulated, "
                      f"the bench's {window} window is {start:.1f} to {end:.1f} ns")
    cells = power - macros - pads
    return cells + macro_liberty_power(path), cells, length


def idle_power(arguments):
    busy_total, busy_cells, busy_length = window_power(arguments.busy, "busy")
    idle_total, idle_cells, idle_length = window_power(arguments.idle, "idle")
    share = idle_total / busy_cells
    figure = (f"idle {idle_total:.3f} mW (cells {idle_cells:.3f}, macros' Liberty {idle_total - idle_cells:.3f}, "
              f"{idle_length:.0f} ns) over busy standard cells {busy_cells:.3f} mW ({busy_length:.0f} ns), "
              f"{100 * share:.1f}% (at most {100 * IDLE_SHARE:.0f}%)")
    return verdict("idle_power", figure, share <= IDLE_SHARE,
                   f"idle power is {100 * share:.1f}% of busy standard-cell power, over {100 * IDLE_SHARE:.0f}%")


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description="Targets that sign-off does not judge.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("slvt", help="SLVT share of the final layout's cells")
    command.add_argument("def_file")
    command.set_defaults(run=slvt)
    command = commands.add_parser("utilization", help="starting utilization of a floorplan")
    command.add_argument("def_file")
    command.add_argument("--target", type=float, default=0.42)
    command.add_argument("--config", default="flow/config.tcl")
    command.set_defaults(run=utilization)
    command = commands.add_parser("hold-cells", help="buffers and delay cells ahead of the macro inputs")
    command.add_argument("def_file")
    command.set_defaults(run=hold_cells)
    command = commands.add_parser("clocks", help="insertion delay and skew at the port registers")
    command.add_argument("report")
    command.set_defaults(run=clocks)
    command = commands.add_parser("idle-power", help="idle power against busy standard-cell power")
    command.add_argument("busy")
    command.add_argument("idle")
    command.set_defaults(run=idle_power)
    arguments = parser.parse_args()
    key = {"slvt": "slvt_share", "utilization": "start_utilization", "hold-cells": "macro_hold_cells",
           "clocks": "port_clocks", "idle-power": "idle_power"}[arguments.command]
    try:
        return arguments.run(arguments)
    except Missing as problem:
        print(f"{key}: FAIL, {problem}")
        print(f"suggested pending line: targets.{key}  {problem}")
        return 2
    except (OSError, ValueError, KeyError, ZeroDivisionError) as problem:
        print(f"{key}: FAIL, could not be judged: {problem!r}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
