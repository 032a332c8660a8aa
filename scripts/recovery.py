#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

from targets import BUFFERS, FLOPS, INVERTERS, MACROS, PHYSICAL, Missing, need, read_lef

SCENES = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
BINDINGS = [f"{modes}/{corner}" for corner in ("SS", "TT", "FF") for modes in ("func", "shift", "func+shift")]
LAYOUT_SCENES = {"slow": "SS", "fast": "FF"}
CLOCK_PORTS = ("clk", "pclk")
POWER_TOLERANCE_MW = 0.01
ARRIVAL_TOLERANCE_NS = 1e-5     # sink mean against the sign-off's own clock arrival figure
AGREEMENT_TOLERANCE_PS = 2.0    # layout tool's register clock arrivals against the sign-off's
ROUNDED_TOLERANCE_PS = 0.5      # recorded insertion means, rounded to 0.1 ps, against the sign-off's figures
CONE_LIMIT = 20000              # pins visited ahead of one hold cell, at most
GATES = re.compile(r"^ICG")
HOLD = re.compile(r"^hold\d")
CLOCK_NAMES = re.compile(r"^clk(buf|load)")


class Failed(Exception):
    pass


# TABLES
class Record:
    def __init__(self, out):
        self.out = out
        self.tables = []

    def table(self, title, header, rows):
        rows = [[str(value) for value in row] for row in rows]
        self.tables.append((title, header, rows))
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        print(title)
        for row in [header] + rows:
            cells = [cell.ljust(width) if index == 0 else cell.rjust(width)
                     for index, (cell, width) in enumerate(zip(row, widths))]
            print("  " + "  ".join(cells).rstrip())
        print()

    def clear(self):
        if self.out and os.path.exists(self.out):
            os.remove(self.out)

    def write(self, failure=None):
        if not self.out:
            return
        os.makedirs(os.path.dirname(os.path.abspath(self.out)), exist_ok=True)
        with open(self.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            for title, header, rows in self.tables:
                handle.write(f"# {title}\n")
                writer.writerow(header)
                writer.writerows(rows)
            if failure:
                handle.write(f"# FAIL {failure}\n")


def mw(value):
    return f"{1000 * value:.4f}"


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def area(value):
    return f"{value:.2f}"


def percentile(values, share):
    # Nearest rank: the smallest value with at least this share at or below it.
    if not values:
        return None
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# LAYOUT DATABASE
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_def(path, nets=False):
    need(path, "layout DEF")
    components = {}
    ports = {}
    connections = {}
    uses = {}
    ended = set()
    section = None
    name = None
    header = None

    def close_net():
        cut = WIRING.search(header)
        text = header[:cut.start()] if cut else header
        first_option = re.search(r"(?:^|\s)\+\s", text)
        pins = text[:first_option.start()] if first_option else text.rstrip(" ;")
        connections[name] = [(plain(instance), pin) for instance, pin in PIN_PAIR.findall(pins)]
        use = re.search(r"\+\s*USE\s+(\w+)", text)
        uses[name] = use.group(1) if use else "SIGNAL"

    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    ended.add("DESIGN")
                continue
            if stripped.startswith("END " + section):
                if header is not None:
                    close_net()
                    header = None
                ended.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    components[plain(words[1])] = words[2]
                continue
            if not nets:
                continue
            if section == "PINS":
                if stripped.startswith("- "):
                    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", stripped)
                    port = plain(stripped.split()[1])
                    ports[port] = direction.group(1) if direction else None
                continue
            if stripped.startswith("- "):
                if header is not None:
                    close_net()
                parts = stripped.split(None, 2)
                name = plain(parts[1])
                header = parts[2] if len(parts) > 2 else ""
                if WIRING.search(header) or header.endswith(";"):
                    close_net()
                    header = None
                continue
            if header is None:
                continue
            if stripped.startswith("NEW") or WIRING.match(stripped):
                close_net()
                header = None
                continue
            header += " " + stripped
            if stripped.endswith(";"):
                close_net()
                header = None
    if "DESIGN" not in ended or "COMPONENTS" not in ended or (nets and not {"PINS", "NETS"} <= ended):
        raise Missing(f"truncated layout DEF {path}: a section or END DESIGN is missing")
    if not components:
        raise Missing(f"missing components in {path}")
    if nets and not connections:
        raise Missing(f"missing nets in {path}")
    return components, ports, connections, uses


def is_standard(master):
    return master not in MACROS and not PHYSICAL.match(master)


def cell_area(masters, master):
    size = masters.get(master, {}).get("size")
    if size is None:
        raise Missing(f"missing LEF size of {master}")
    return size[0] * size[1]


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.components, ports, connections, self.uses = read_def(path, nets=True)
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, pins in connections.items():
            for instance, pin in pins:
                if instance == "PIN":
                    direction = ports.get(pin)
                    if direction is None:
                        raise Missing(f"missing direction of port {pin} in {path}")
                    self.net_of[("PIN", pin)] = net
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = self.components.get(instance)
                if master is None:
                    raise Missing(f"missing component {instance} of net {net} in {path}")
                direction = masters.get(master, {"pins": {}})["pins"].get(pin)
                if direction is None:
                    raise Missing(f"missing LEF pin {master}/{pin}")
                self.net_of[(instance, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance]

    def output_nets(self, instance):
        pins = self.masters[self.master(instance)]["pins"]
        return [self.net_of[(instance, pin)] for pin, direction in pins.items()
                if direction == "OUTPUT" and (instance, pin) in self.net_of]

    def is_clock_buffer(self, instance):
        master = self.master(instance)
        if CLOCK_NAMES.match(instance):
            return True
        if not (BUFFERS.match(master) or INVERTERS.match(master)):
            return False
        return any(self.uses.get(net) == "CLOCK" for net in self.output_nets(instance))

    def is_register(self, instance):
        return instance in self.components and bool(FLOPS.match(self.master(instance)))

    def is_macro(self, instance):
        return instance in self.components and self.master(instance) in MACROS

    def upstream(self, net, transparent):
        # Walk back while the driver is transparent, returning the first other driver.
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not transparent(driver[0]):
                return driver, net
            net = self.net_of.get((driver[0], "A"))
            if net is None:
                raise Missing(f"missing input net of {driver[0]}")
        raise Missing(f"no end to the chain above net {net}")


# SIGN-OFF TABLES
def number_of(text, line, path):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"unparsed line {line} of {path}")


def read_timing(signoff, mode, corner, hold=True, sinks=False):
    path = need(os.path.join(signoff, "timing", mode, corner, "sta.tsv"), f"sign-off timing table of {mode} {corner}")
    holds = {}
    arrivals = {}
    last = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            last = fields[0]
            if hold and fields[0] == "slack" and len(fields) > 2 and fields[1] == "min":
                if len(fields) != 7:
                    raise Missing(f"unparsed line {number} of {path}")
                endpoint, startpoint = fields[5], fields[6]
                slack = number_of(fields[4], number, path)
                if endpoint not in holds or slack < holds[endpoint][0]:
                    holds[endpoint] = (slack, startpoint)
            elif sinks and fields[0] == "sink":
                if len(fields) != 4:
                    raise Missing(f"unparsed line {number} of {path}")
                arrivals[fields[2]] = (fields[1], number_of(fields[3], number, path))
    if last != "end":
        raise Missing(f"truncated sign-off timing table {path}: no closing 'end' line")
    if hold and not holds:
        raise Missing(f"missing hold slacks in {path}")
    if sinks and not arrivals:
        raise Missing(f"missing clock sinks in {path}")
    return holds, arrivals


def read_report(signoff):
    path = need(os.path.join(signoff, "report.json"), "sign-off report")
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        raise Missing(f"missing figures in {path}")
    return report["figures"], path


def figure(figures, name, path):
    if name not in figures:
        raise Missing(f"missing figure {name} in {path}")
    return float(figures[name])


def read_instance_power(signoff):
    path = need(os.path.join(signoff, "power", "instances.tsv"), "sign-off instance power")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Missing(f"unexpected columns in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Missing(f"unparsed line {number} of {path}")
            rows[fields[0]] = (fields[1], *(number_of(value, number, path) for value in fields[2:]))
    if not rows:
        raise Missing(f"missing instances in {path}")
    return rows


def read_power_groups(signoff):
    path = need(os.path.join(signoff, "power", "clocks.log"), "sign-off power groups")
    groups = defaultdict(set)
    finished = False
    with open(path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                groups[words[1]].add(words[2])
            elif words[:2] == ["SCRIPT", "FINISHED"]:
                finished = True
    if not finished:
        raise Missing(f"truncated {path}: no SCRIPT FINISHED line")
    if not groups["clock"] or not groups["sequential"]:
        raise Missing(f"missing clock or register groups in {path}")
    return groups


# POWER
def power(arguments, record):
    rows = read_instance_power(arguments.signoff)
    groups = read_power_groups(arguments.signoff)
    figures, report = read_report(arguments.signoff)
    for member in groups["clock"] | groups["sequential"]:
        if member not in rows:
            raise Missing(f"missing {member} of the power groups in the instance power table")

    sums = defaultdict(float)
    counts = Counter()
    standard = 0
    for instance, (cell, internal, switching, leakage, total) in rows.items():
        if cell in MACROS:
            continue
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Missing(f"power of {instance} does not add up to its total")
        if PHYSICAL.match(cell):
            group = "physical"
        elif GATES.match(cell):
            group = "gates"
        elif instance in groups["clock"] or CLOCK_NAMES.match(instance):
            group = "clock"
        elif instance in groups["sequential"]:
            group = "registers"
        elif HOLD.match(instance):
            group = "hold"
        else:
            group = "logic"
        counts[group] += 1
        sums["total"] += total
        if group == "physical":
            sums[group, "all"] += total
            continue
        standard += 1
        sums[group, "internal"] += internal
        sums[group, "switching"] += switching
        sums["leakage"] += leakage

    labels = [("clock", "clock buffers"), ("gates", "clock gates"), ("registers", "registers"),
              ("logic", "combinational logic, no hold cells"), ("hold", "hold cells")]
    items = []
    for group, label in labels:
        items.append((f"{label}, internal", counts[group], sums[group, "internal"]))
        wire = "switching of their output wires" if group == "clock" else "switching"
        items.append((f"{label}, {wire}", counts[group], sums[group, "switching"]))
    items.append(("leakage of all standard cells", standard, sums["leakage"]))
    items.append(("tap and fill cells, all", counts["physical"], sums["physical", "all"]))
    added = sum(value for _, _, value in items)
    signoff_cells = (figure(figures, "power_mw", report) - figure(figures, "macro_power_mw", report)) / 1000
    difference = added - signoff_cells
    table = [(label, count, mw(value), f"{100 * value / added:.1f}") for label, count, value in items]
    table.append(("total", standard, mw(added), "100.0"))
    table.append(("sign-off power_mw - macro_power_mw", "", mw(signoff_cells), ""))
    table.append(("total less sign-off figure", "", f"{1000 * difference:.6f}", ""))
    record.table(f"Standard-cell power at the busy window ({arguments.signoff})",
                 ["group", "cells", "power_mw", "share_percent"], table)
    if abs(added - sums["total"]) > 1e-9:
        raise Failed("the groups do not add up to the instance totals")
    if abs(difference) * 1000 >= POWER_TOLERANCE_MW:
        raise Failed(f"groups add up to {mw(added)} mW, {mw(difference)} mW from the sign-off figure "
                     f"(at most {POWER_TOLERANCE_MW} mW)")
    return 0


# STAGES
STEPS = [
    ("scan swap, global placement", "floorplan.def", "global_place.def", None),
    ("placement repair", "global_place.def", "place.def", "place_report.txt"),
    ("clock tree, repair, hold", "place.def", "cts.def", "cts_report.txt"),
    ("global route repair, hold", "cts.def", "route.def", "global_route_report.txt"),
    ("route ECO", "route.def", "eco.def", "eco_after.txt"),
    ("fill", "eco.def", "final.def", "final_report.txt"),
]


def read_stage_report(path):
    need(path, "stage report")
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "cell_area_um2"):
            values[words[0]] = float(words[1])
    if set(values) != {"cells", "cell_area_um2"}:
        raise Missing(f"missing cells or cell_area_um2 in {path}")
    return values


def added_kind(netlist, instance):
    master = netlist.master(instance)
    if netlist.is_clock_buffer(instance):
        return "clock"
    if HOLD.match(instance):
        return "hold"
    if BUFFERS.match(master) or INVERTERS.match(master):
        return "buffer"
    return "logic"


def change_kind(before, after):
    if before.startswith("DFF") and after.startswith("SDF"):
        return "scan"
    if re.sub(r"_(L|SL)$", "", before) == re.sub(r"_(L|SL)$", "", after):
        return "threshold"
    return "resize"


def stages(arguments, record):
    masters = read_lef()
    layout = arguments.layout
    files = [STEPS[0][1]] + [step[2] for step in STEPS]
    for name in files:
        need(os.path.join(layout, name), "stage DEF")
    for step in STEPS:
        if step[3]:
            need(os.path.join(layout, step[3]), "stage report")

    netlists = {}

    def cells_of(name):
        if name not in netlists:
            netlist = Netlist(os.path.join(layout, name), masters)
            cells = {instance: master for instance, master in netlist.components.items() if is_standard(master)}
            netlists.clear()
            netlists[name] = (netlist, cells)
        return netlists[name]

    header = ["stage", "clock_buffers", "hold_cells", "buffers_inverters", "other_logic", "removed", "net_cells",
              "scan_swaps", "vt_swaps", "resizes", "added_um2", "removed_um2", "changed_um2", "net_um2",
              "cells_after", "area_after_um2", "flow_report"]
    _, start = cells_of(STEPS[0][1])
    synthesized = (len(start), sum(cell_area(masters, master) for master in start.values()))
    rows = [["synthesized (floorplan.def)"] + [""] * 13 + [synthesized[0], area(synthesized[1]), "-"]]
    totals = Counter()
    mismatches = []
    for label, before_name, after_name, report_name in STEPS:
        _, before = cells_of(before_name)
        after_netlist, after = cells_of(after_name)
        counts = Counter()
        areas = Counter()
        for instance, master in after.items():
            if instance not in before:
                kind = added_kind(after_netlist, instance)
                counts[kind] += 1
                areas["added"] += cell_area(masters, master)
            elif before[instance] != master:
                kind = change_kind(before[instance], master)
                counts[kind] += 1
                areas["changed"] += cell_area(masters, master) - cell_area(masters, before[instance])
        for instance, master in before.items():
            if instance not in after:
                counts["removed"] += 1
                areas["removed"] += cell_area(masters, master)
        net_cells = sum(counts[kind] for kind in ("clock", "hold", "buffer", "logic")) - counts["removed"]
        net_area = areas["added"] - areas["removed"] + areas["changed"]
        after_area = sum(cell_area(masters, master) for master in after.values())
        verdict = "-"
        if report_name:
            flow = read_stage_report(os.path.join(layout, report_name))
            matched = flow["cells"] == len(after) and abs(flow["cell_area_um2"] - after_area) < 0.051
            verdict = f"{'matches' if matched else 'DIFFERS from'} {report_name}"
            if not matched:
                mismatches.append(f"{after_name} has {len(after)} cells and {after_area:.1f} um2, {report_name} "
                                  f"{flow['cells']:.0f} and {flow['cell_area_um2']:.1f}")
        rows.append([label, counts["clock"], counts["hold"], counts["buffer"], counts["logic"], counts["removed"],
                     net_cells, counts["scan"], counts["threshold"], counts["resize"], area(areas["added"]),
                     area(areas["removed"]), area(areas["changed"]), area(net_area), len(after), area(after_area),
                     verdict])
        totals.update(counts)
        totals["net_cells"] += net_cells
        for key in ("added", "removed", "changed"):
            totals[key + "_area"] += areas[key]
        totals["net_area"] += net_area
        final = (len(after), after_area)
    rows.append(["sum of stages", totals["clock"], totals["hold"], totals["buffer"], totals["logic"],
                 totals["removed"], totals["net_cells"], totals["scan"], totals["threshold"], totals["resize"],
                 area(totals["added_area"]), area(totals["removed_area"]), area(totals["changed_area"]),
                 area(totals["net_area"]), "", "", "-"])
    rows.append(["final less synthesized"] + [""] * 5 + [final[0] - synthesized[0]] + [""] * 6
                + [area(final[1] - synthesized[1]), "", "", "-"])
    record.table(f"Standard cells added by each stage ({layout})", header, rows)
    if totals["net_cells"] != final[0] - synthesized[0] or abs(totals["net_area"] - (final[1] - synthesized[1])) > 0.01:
        raise Failed("the stages do not add up to the final layout less the synthesized netlist")
    if mismatches:
        raise Failed("; ".join(mismatches))
    return 0


# CLOCK BRANCHES
class ClockTree:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}

    def trace(self, instance, pin):
        # Buffers and gates between a clock pin and its port: (port, root gate, buffers, gates).
        net = self.netlist.net_of.get((instance, pin))
        if net is None:
            raise Missing(f"missing clock net of {instance}/{pin}")
        return self.trace_net(net)

    def trace_net(self, net):
        walked = []
        while net not in self.cache:
            if len(walked) > 256:
                raise Missing(f"no clock port above net {net}")
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise Missing(f"clock net {net} has no driver")
            if driver[0] == "PIN":
                self.cache[net] = (driver[1], None, 0, 0)
                break
            instance = driver[0]
            master = self.netlist.master(instance)
            if GATES.match(master):
                upper = self.netlist.net_of.get((instance, "CLK"))
            elif BUFFERS.match(master) or INVERTERS.match(master):
                upper = self.netlist.net_of.get((instance, "A"))
            else:
                raise Missing(f"clock net {net} is driven by {instance} ({master}), neither buffer nor gate")
            if upper is None:
                raise Missing(f"missing clock input net of {instance}")
            walked.append((net, instance))
            net = upper

        # The root gate is the one nearest the port.
        port, gate, buffers, gates = self.cache[net]
        for lower, instance in reversed(walked):
            if GATES.match(self.netlist.master(instance)):
                gates += 1
                gate = gate or instance
            else:
                buffers += 1
            self.cache[lower] = (port, gate, buffers, gates)
        return self.cache[walked[0][0]] if walked else self.cache[net]

    def branch(self, instance, pin="CLK"):
        port, gate, _, _ = self.trace(instance, pin)
        return gate if gate is not None else f"{port}, no gate"


# HOLD CELLS
KINDS = ["register to register, one branch", "register to register, across branches", "scan shift",
         "into macro inputs", "from an input port", "other"]


def endpoints_of(netlist, hold):
    # Pins reached forward from a hold cell, through further hold cells, buffers,
    # inverters and, where a hold cell feeds logic, through that logic too.
    found = set()
    through_logic = False
    queue = list(netlist.output_nets(hold))
    seen = set(queue)
    visited = 0
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            visited += 1
            if visited > CONE_LIMIT:
                raise Missing(f"the cone ahead of {hold} passes {CONE_LIMIT} pins")
            if instance == "PIN":
                found.add(pin)
                continue
            master = netlist.master(instance)
            if master in MACROS or FLOPS.match(master) or GATES.match(master):
                found.add(f"{instance}/{pin}")
                continue
            if not (HOLD.match(instance) or BUFFERS.match(master) or INVERTERS.match(master)):
                through_logic = True
            for output in netlist.output_nets(instance):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return found, through_logic


def holds(arguments, record):
    masters = read_lef()
    netlist = Netlist(need(os.path.join(arguments.layout, "final.def"), "final layout DEF"), masters)
    power_rows = read_instance_power(arguments.signoff)
    timing = {scene: read_timing(arguments.signoff, *scene)[0] for scene in SCENES}
    tree = ClockTree(netlist)

    # Modes that tie at the least slack, to a femtosecond, share the binding.
    least = {}
    for endpoint in set().union(*timing.values()):
        slacks = [(timing[scene][endpoint][0], scene) for scene in SCENES if endpoint in timing[scene]]
        slack, (_, corner) = min(slacks)
        modes = [mode for value, (mode, other) in slacks if other == corner and value - slack <= 1e-6]
        startpoint = timing[(modes[0], corner)][endpoint][1]
        least[endpoint] = (slack, f"{'+'.join(modes)}/{corner}", startpoint)

    cells = sorted(instance for instance, master in netlist.components.items()
                   if HOLD.match(instance) and is_standard(master))
    by_kind = Counter()
    area_by_kind = Counter()
    power_by_kind = Counter()
    tracing = Counter()
    pairs = Counter()
    behind = set()
    for cell in cells:
        found, through_logic = endpoints_of(netlist, cell)
        behind |= found
        tracing["several endpoints" if len(found) > 1 else "one endpoint" if found else "no endpoint"] += 1
        tracing["through logic"] += through_logic
        timed = [(least[pin][0], pin) for pin in found if pin in least]
        if not timed:
            kind, scene = "other", "untimed"
        else:
            slack, endpoint = min(timed)
            _, scene, startpoint = least[endpoint]
            end_instance, _, end_pin = endpoint.rpartition("/")
            start_instance = startpoint.rpartition("/")[0]
            if end_pin == "SI":
                kind = "scan shift"
            elif netlist.is_macro(end_instance):
                kind = "into macro inputs"
            elif "/" not in startpoint:
                kind = "from an input port"
            elif netlist.is_register(start_instance) and netlist.is_register(end_instance):
                same = tree.branch(start_instance) == tree.branch(end_instance)
                kind = KINDS[0] if same else KINDS[1]
                if not same:
                    pairs[tree.branch(start_instance), tree.branch(end_instance)] += 1
            else:
                kind = "other"

            # The launch found by walking back through buffers agrees with the sign-off startpoint?
            source, _ = netlist.upstream(netlist.net_of[(cell, "A")],
                                         lambda instance: HOLD.match(instance) or BUFFERS.match(netlist.master(instance))
                                         or INVERTERS.match(netlist.master(instance)))
            if source is None:
                tracing["launch undriven"] += 1
            elif source[0] == "PIN" or netlist.is_register(source[0]):
                launch = source[1] if source[0] == "PIN" else source[0]
                expected = startpoint if "/" not in startpoint else start_instance
                tracing["launch agrees" if launch == expected else "launch differs"] += 1
            else:
                tracing["launch behind logic or a macro"] += 1
        by_kind[kind, scene] += 1
        by_kind[kind, "all"] += 1
        area_by_kind[kind] += cell_area(masters, netlist.master(cell))
        if cell not in power_rows:
            raise Missing(f"missing hold cell {cell} in the instance power table")
        power_by_kind[kind] += power_rows[cell][4]

    scene_names = BINDINGS + ["untimed"]
    rows = []
    for kind in KINDS:
        rows.append([kind] + [by_kind[kind, scene] for scene in scene_names]
                    + [by_kind[kind, "all"], area(area_by_kind[kind]), mw(power_by_kind[kind])])
    rows.append(["all hold cells"] + [sum(by_kind[kind, scene] for kind in KINDS) for scene in scene_names]
                + [len(cells), area(sum(area_by_kind.values())), mw(sum(power_by_kind.values()))])
    record.table(f"Hold cells by kind of path and binding scene ({arguments.layout})",
                 ["kind"] + scene_names + ["cells", "area_um2", "power_mw"], rows)
    across = all(sum(by_kind[kind, scene] for scene in scene_names) == by_kind[kind, "all"] for kind in KINDS)
    if not across or sum(by_kind[kind, "all"] for kind in KINDS) != len(cells):
        raise Failed("hold cell kinds do not add up to the hold cells")

    record.table("Hold cells across branches by launching and capturing root gate, the ten largest",
                 ["launch branch", "capture branch", "cells"],
                 [[str(launch), str(capture), count] for (launch, capture), count in pairs.most_common(10)])

    trace_rows = [[key, tracing[key]] for key in ("one endpoint", "several endpoints", "no endpoint", "through logic",
                                                  "launch agrees", "launch differs", "launch behind logic or a macro",
                                                  "launch undriven")]
    record.table("Tracing of the hold cells", ["hold cells", "count"], trace_rows)

    spread = []
    groups = [("endpoints behind hold cells", [pin for pin in behind if pin in least]),
              ("endpoints with no hold cell", [pin for pin in least if pin not in behind])]
    for scene in BINDINGS:
        groups.append((f"behind hold cells, binding in {scene}",
                       [pin for pin in behind if pin in least and least[pin][1] == scene]))
    for label, pins in groups:
        slacks = [1000 * least[pin][0] for pin in pins]
        spread.append([label, len(slacks), ps(min(slacks) if slacks else None), ps(percentile(slacks, 0.10)),
                       ps(percentile(slacks, 0.50))])
    record.table("Sign-off hold slack, least over the six scenes", ["endpoints", "count", "min_ps", "p10_ps", "p50_ps"],
                 spread)
    return 0


# CLOCK TREE
def read_layout_arrivals(folder):
    path = need(os.path.join(folder, "clock_arrivals.tsv"), "layout tool clock arrivals")
    arrivals = defaultdict(dict)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["scene", "pin", "early_ps", "late_ps"]:
            raise Missing(f"unexpected columns in {path}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in LAYOUT_SCENES:
                raise Missing(f"unparsed line {number} of {path}")
            # The sign-off's sink arrival is the one without derates, which lies
            # halfway between the early and the late one.
            arrivals[LAYOUT_SCENES[fields[0]]][fields[1]] = (float(fields[2]) + float(fields[3])) / 2
    if set(arrivals) != set(LAYOUT_SCENES.values()):
        raise Missing(f"missing a scene in {path}")
    return arrivals


def read_hold_paths(folder):
    path = need(os.path.join(folder, "hold_paths_fast.tsv"), "layout tool hold paths")
    with open(path) as table:
        rows = list(csv.reader(table, delimiter="\t"))
    columns = ["rank", "slack_ps", "startpoint", "endpoint", "common_pin", "shared_pins", "crpr_ps"]
    if not rows or rows[0] != columns or any(len(row) != len(columns) for row in rows[1:]):
        raise Missing(f"unparsed {path}")
    if len(rows) != 21:
        raise Missing(f"{path} holds {len(rows) - 1} paths, not 20")
    return rows[1:]


def clocks(arguments, record):
    masters = read_lef()
    netlist = Netlist(need(os.path.join(arguments.layout, "final.def"), "final layout DEF"), masters)
    figures, report = read_report(arguments.signoff)
    sinks = {corner: read_timing(arguments.signoff, "func", corner, hold=False, sinks=True)[1] for corner in ("SS", "FF")}
    layout_arrivals = read_layout_arrivals(arguments.clock_report)
    hold_paths = read_hold_paths(arguments.clock_report)
    tree = ClockTree(netlist)

    # Cells of the tree
    cells = Counter()
    for instance, master in netlist.components.items():
        if GATES.match(master):
            cells["gate", master] += 1
        elif is_standard(master) and netlist.is_clock_buffer(instance):
            cells["buffer", master] += 1
    rows = [[master, role, count, area(count * cell_area(masters, master))]
            for (role, master), count in sorted(cells.items())]
    rows.append(["all clock buffers", "buffer", sum(count for (role, _), count in cells.items() if role == "buffer"),
                 area(sum(count * cell_area(masters, master) for (role, master), count in cells.items()
                          if role == "buffer"))])
    record.table(f"Clock tree cells ({arguments.layout})", ["cell", "role", "count", "area_um2"], rows)

    # Levels
    registers = sorted(instance for instance, master in netlist.components.items() if FLOPS.match(master))
    macros = sorted(instance for instance, master in netlist.components.items() if master in MACROS)
    levels = defaultdict(Counter)
    branch_of = {}
    for instance in registers:
        port, gate, buffers, _ = tree.trace(instance, "CLK")
        levels[port][buffers] += 1
        branch_of[instance] = gate if gate is not None else f"{port}, no gate"
    for instance in macros:
        port, _, buffers, _ = tree.trace(instance, "clk")
        levels["macros"][buffers] += 1
    columns = [port for port in CLOCK_PORTS if port in levels] + ["macros"]
    unknown = set(levels) - set(columns)
    if unknown:
        raise Missing(f"registers clocked from ports other than {CLOCK_PORTS}: {sorted(unknown)}")
    depth = sorted({value for counter in levels.values() for value in counter})
    rows = [[f"{value} buffers"] + [levels[column][value] for column in columns] for value in depth]
    rows.append(["clock pins"] + [sum(levels[column].values()) for column in columns])
    rows.append(["min"] + [min(levels[column]) for column in columns])
    rows.append(["max"] + [max(levels[column]) for column in columns])
    record.table("Clock buffers between the clock port and each clock pin, gates not counted", ["levels"] + columns, rows)
    sink_count = len(sinks["SS"])
    if sink_count != len(registers):
        raise Failed(f"sign-off lists {sink_count} register clock sinks, the layout {len(registers)} registers")

    # Insertion
    rows = []
    for clock in CLOCK_PORTS:
        for corner in ("SS", "FF"):
            values = [arrival for name, arrival in sinks[corner].values() if name == clock]
            if not values:
                raise Missing(f"missing sinks of {clock} at {corner}")
            mean = sum(values) / len(values)
            signoff_mean = figure(figures, f"clock_arrival_{clock}_func_{corner}_ns", report)
            if abs(mean - signoff_mean) > ARRIVAL_TOLERANCE_NS:
                raise Failed(f"mean sink arrival of {clock} at {corner} is {mean:.6f} ns, the sign-off's {signoff_mean:.6f}")
            rows.append([clock, corner, len(values), ps(1000 * min(values)), ps(1000 * mean), ps(1000 * max(values)),
                         ps(1000 * (max(values) - min(values)))])
    record.table("Insertion delay from the sign-off sinks (func mode)",
                 ["clock", "corner", "sinks", "min_ps", "mean_ps", "max_ps", "skew_ps"], rows)

    # Skew within each branch
    rows = []
    by_branch = defaultdict(list)
    for instance in registers:
        by_branch[branch_of[instance]].append(f"{instance}/CLK")
    for branch in sorted(by_branch):
        row = [branch, len(by_branch[branch])]
        for corner in ("SS", "FF"):
            values = []
            for pin in by_branch[branch]:
                if pin not in sinks[corner]:
                    raise Missing(f"missing sign-off sink {pin} at {corner}")
                values.append(1000 * sinks[corner][pin][1])
            row += [ps(min(values)), ps(max(values)), ps(max(values) - min(values))]
        rows.append(row)
    record.table("Skew within each root gate's branch (func mode)",
                 ["branch", "registers", "SS_min_ps", "SS_max_ps", "SS_skew_ps", "FF_min_ps", "FF_max_ps", "FF_skew_ps"],
                 rows)

    # Layout tool against the sign-off
    rows = []
    worst = 0.0
    for corner in ("SS", "FF"):
        differences = []
        for pin, (_, arrival) in sinks[corner].items():
            if pin not in layout_arrivals[corner]:
                raise Missing(f"missing {pin} in the layout tool's clock arrivals")
            differences.append(layout_arrivals[corner][pin] - 1000 * arrival)
        worst = max(worst, max(abs(value) for value in differences))
        rows.append([corner, len(differences), f"{sum(differences) / len(differences):.2f}",
                     f"{min(differences):.2f}", f"{max(differences):.2f}"])
    record.table("Register clock arrival, layout tool less sign-off",
                 ["corner", "pins", "mean_ps", "min_ps", "max_ps"], rows)
    if worst > AGREEMENT_TOLERANCE_PS:
        raise Failed(f"the layout tool's register clock arrivals differ from the sign-off's by up to {worst:.2f} ps "
                     f"(at most {AGREEMENT_TOLERANCE_PS})")

    # Macro clock lead
    transparent = (lambda instance: HOLD.match(instance) or BUFFERS.match(netlist.master(instance))
                   or INVERTERS.match(netlist.master(instance)))
    leads = {}
    driver_count = {}
    logic_inputs = Counter()
    for macro in macros:
        drivers = set()
        for pin, direction in masters[netlist.master(macro)]["pins"].items():
            if direction != "INPUT" or pin == "clk":
                continue
            net = netlist.net_of.get((macro, pin))
            if net is None:
                raise Missing(f"missing net on macro input {macro}/{pin}")
            source, _ = netlist.upstream(net, transparent)
            if source is not None and source[0] != "PIN" and netlist.is_register(source[0]):
                drivers.add(source[0])
            else:
                logic_inputs[macro] += 1
        for corner in ("SS", "FF"):
            clock_pin = f"{macro}/clk"
            if clock_pin not in layout_arrivals[corner]:
                raise Missing(f"missing {clock_pin} in the layout tool's clock arrivals")
            macro_arrival = layout_arrivals[corner][clock_pin]
            values = [1000 * sinks[corner][f"{driver}/CLK"][1] - macro_arrival for driver in drivers]
            leads[macro, corner] = (macro_arrival, values)
        driver_count[macro] = len(drivers)
    rows = []
    banks = defaultdict(list)
    for macro in macros:
        banks[macro.split(".")[0]].append(macro)
    for bank in sorted(banks):
        for label, members in [(macro, [macro]) for macro in banks[bank]] + [(f"{bank}, all", banks[bank])]:
            row = [label, sum(driver_count[macro] for macro in members), sum(logic_inputs[macro] for macro in members)]
            for corner in ("SS", "FF"):
                values = [value for macro in members for value in leads[macro, corner][1]]
                clock = (ps(leads[members[0], corner][0]) if len(members) == 1 else "")
                row += [clock, ps(min(values) if values else None),
                        ps(sum(values) / len(values) if values else None)]
            rows.append(row)
    record.table("Macro clock lead: register clock arrival less macro clock arrival (func mode)",
                 ["macro", "registers", "inputs_from_logic", "SS_clk_ps", "SS_min_lead_ps", "SS_mean_lead_ps",
                  "FF_clk_ps", "FF_min_lead_ps", "FF_mean_lead_ps"], rows)

    # Worst hold paths
    rows = []
    for rank, slack, startpoint, endpoint, common, shared, crpr in hold_paths:
        instance, _, pin = common.rpartition("/")
        if common == "-":
            depth = "-"
        elif instance in netlist.components:
            port, gate, buffers, _ = tree.trace_net(netlist.net_of[(instance, pin)])
            depth = f"{buffers} buffers below {port}" + (f", under {gate}" if gate else "")
        else:
            depth = "at the port"
        rows.append([rank, slack, startpoint, endpoint, common, depth, crpr])
    record.table("Worst hold paths at FF (func mode, layout tool): last clock pin shared by launch and capture",
                 ["rank", "slack_ps", "startpoint", "endpoint", "common_pin", "depth", "crpr_ps"], rows)
    return 0


# COMPARISON
def configuration(text):
    name, _, folders = text.partition("=")
    parts = folders.split(",")
    if not name or len(parts) != 3 or not all(parts):
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME=LAYOUT_DIR,SIGNOFF_DIR,RECOVERY_DIR")
    return (name, *parts)


class Tables:
    def __init__(self, path, what):
        self.path = need(path, what)
        self.tables = {}
        rows = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if line.startswith("# FAIL"):
                    raise Missing(f"{path} records a failed run: {line[len('# FAIL '):]}")
                if line.startswith("# "):
                    rows = self.tables.setdefault(line[2:], [])
                    continue
                if rows is None or not line:
                    raise Missing(f"unparsed line {number} of {path}")
                rows.append(next(csv.reader([line], delimiter="\t")))

    def find(self, title):
        # Most titles end in the folder that the table was made from.
        for name, rows in self.tables.items():
            if name == title or name.startswith(title + " ("):
                if not rows:
                    raise Missing(f"missing header of '{title}' in {self.path}")
                return name, rows
        raise Missing(f"missing table '{title}' in {self.path}")

    def folder(self, title):
        name, _ = self.find(title)
        found = re.search(r"\(([^()]+)\)$", name)
        if not found:
            raise Missing(f"missing folder in the title '{name}' of {self.path}")
        return found.group(1)

    def column(self, title, column):
        _, rows = self.find(title)
        if column not in rows[0]:
            raise Missing(f"missing column {column} of '{title}' in {self.path}")
        for row in rows[1:]:
            if len(row) != len(rows[0]):
                raise Missing(f"unparsed row '{row[0]}' of '{title}' in {self.path}")
        return rows[0].index(column), rows[1:]

    def number(self, title, row, index):
        try:
            return float(row[index])
        except ValueError:
            raise Missing(f"unparsed value '{row[index]}' in row '{row[0]}' of '{title}' in {self.path}")

    def value(self, title, key, column):
        index, rows = self.column(title, column)
        matches = [row for row in rows if row[:len(key)] == list(key)]
        label = ", ".join(key)
        if not matches:
            raise Missing(f"missing row '{label}' of '{title}' in {self.path}")
        if len(matches) > 1:
            raise Missing(f"row '{label}' repeats in '{title}' of {self.path}")
        return self.number(title, matches[0], index)

    def total(self, title, role, column):
        index, rows = self.column(title, column)
        role_index, _ = self.column(title, "role")
        return sum(self.number(title, row, index) for row in rows if row[role_index] == role)


def read_port_skews(signoff):
    path = need(os.path.join(signoff, "report.json"), "sign-off report")
    with open(path) as handle:
        checks = json.load(handle).get("checks", {})
    if "clocks" not in checks:
        raise Missing(f"missing check clocks in {path}")
    items = {item.get("name"): item.get("text", "") for item in checks["clocks"].get("items", [])}
    skews = {}
    for mode, corner in SCENES:
        name = f"port_skew/{mode}/{corner}/clk"
        if name not in items:
            raise Missing(f"missing item {name} of check clocks in {path}")
        found = re.match(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns\b", items[name])
        if not found:
            raise Missing(f"unparsed item {name} of check clocks in {path}: {items[name]!r}")
        skews[mode, corner] = float(found.group(1))
    return skews


def same_folder(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def compared_figures(name, layout, signoff, folder):
    need(os.path.join(layout, "final.def"), "final layout DEF")
    figures, report = read_report(signoff)
    skews = read_port_skews(signoff)
    clock_table = Tables(os.path.join(folder, "clocks.tsv"), "recorded clock tables")
    hold_table = Tables(os.path.join(folder, "holds.tsv"), "recorded hold tables")
    power_table = Tables(os.path.join(folder, "power.tsv"), "recorded power tables")
    rows = []
    problems = []

    # Recorded folders
    cells_title = "Clock tree cells"
    holds_title = "Hold cells by kind of path and binding scene"
    power_title = "Standard-cell power at the busy window"
    for table, title, expected in ((clock_table, cells_title, layout), (hold_table, holds_title, layout),
                                   (power_table, power_title, signoff)):
        recorded = table.folder(title)
        if not same_folder(recorded, expected):
            problems.append(f"{name}: {table.path} was made from {recorded}, not {expected}")

    # Insertion and skew
    insertion_title = "Insertion delay from the sign-off sinks (func mode)"
    for clock in CLOCK_PORTS:
        for corner in ("SS", "FF"):
            mean = clock_table.value(insertion_title, (clock, corner), "mean_ps")
            signoff_mean = 1000 * figure(figures, f"clock_arrival_{clock}_func_{corner}_ns", report)
            if abs(mean - signoff_mean) > ROUNDED_TOLERANCE_PS:
                problems.append(f"{name}: recorded {clock} insertion mean at {corner} is {mean:.1f} ps, "
                                f"the sign-off's {signoff_mean:.2f} ps (at most {ROUNDED_TOLERANCE_PS} ps apart)")
            rows.append((f"{clock} insertion mean, {corner}", "ps", f"{mean:.1f}"))
            if clock == "clk":
                skew = clock_table.value(insertion_title, (clock, corner), "skew_ps")
                rows.append((f"{clock} insertion skew (max - min), {corner}", "ps", f"{skew:.1f}"))
    for mode, corner in SCENES:
        rows.append((f"clk port-register skew, {mode} {corner}", "ps", f"{1000 * skews[mode, corner]:.2f}"))

    # Hold cells
    total = hold_table.value(holds_title, ["all hold cells"], "cells")
    rows.append(("hold cells", "cells", f"{total:.0f}"))
    by_mode = []
    for modes, label in (("func", "func only"), ("shift", "shift only"), ("func+shift", "both modes")):
        count = sum(hold_table.value(holds_title, ["all hold cells"], f"{modes}/{corner}")
                    for corner in ("SS", "TT", "FF"))
        by_mode.append(count)
        rows.append((f"hold cells binding in {label}", "cells", f"{count:.0f}"))
    untimed = hold_table.value(holds_title, ["all hold cells"], "untimed")
    by_mode.append(untimed)
    rows.append(("hold cells with no timed endpoint", "cells", f"{untimed:.0f}"))
    by_kind = []
    for kind in KINDS:
        count = hold_table.value(holds_title, [kind], "cells")
        by_kind.append(count)
        rows.append((f"hold cells, {kind}", "cells", f"{count:.0f}"))
    if sum(by_mode) != total or sum(by_kind) != total:
        problems.append(f"{name}: hold cells by mode ({sum(by_mode):.0f}) or by kind ({sum(by_kind):.0f}) "
                        f"do not add up to {total:.0f}")

    # Clock tree cells
    buffers = clock_table.value(cells_title, ["all clock buffers"], "count")
    buffer_area = clock_table.value(cells_title, ["all clock buffers"], "area_um2")
    rows.append(("clock buffers", "cells", f"{buffers:.0f}"))
    rows.append(("clock buffer area", "um2", f"{buffer_area:.2f}"))
    rows.append(("clock gates", "cells", f"{clock_table.total(cells_title, 'gate', 'count'):.0f}"))

    # Power
    rows.append(("clock power, sign-off", "mW", f"{figure(figures, 'clock_power_mw', report):.4f}"))
    for group in ("clock buffers", "registers", "combinational logic, no hold cells", "hold cells"):
        wire = "switching of their output wires" if group == "clock buffers" else "switching"
        value = sum(power_table.value(power_title, [f"{group}, {part}"], "power_mw") for part in ("internal", wire))
        rows.append((f"{group}, internal and switching", "mW", f"{value:.4f}"))
    rows.append(("standard cells, total of the groups", "mW",
                 f"{power_table.value(power_title, ['total'], 'power_mw'):.4f}"))

    # Sign-off figures
    cells_power = figure(figures, "power_mw", report) - figure(figures, "macro_power_mw", report)
    rows.append(("cell area, sign-off", "um2", f"{figure(figures, 'cell_area_um2', report):.2f}"))
    rows.append(("standard-cell power, sign-off (power_mw - macro_power_mw)", "mW", f"{cells_power:.4f}"))
    rows.append(("setup slack, sign-off", "ps", f"{1000 * figure(figures, 'setup_slack_ns', report):.2f}"))
    rows.append(("hold slack, sign-off", "ps", f"{1000 * figure(figures, 'hold_slack_ns', report):.2f}"))
    return rows, problems


def compare(arguments, record):
    first_rows, first_problems = compared_figures(*arguments.first)
    second_rows, second_problems = compared_figures(*arguments.second)
    rows = [[label, unit, first, second]
            for (label, unit, first), (_, _, second) in zip(first_rows, second_rows)]
    names = [arguments.first[0], arguments.second[0]]
    record.table(f"{names[0]} beside {names[1]}", ["figure", "unit"] + names, rows)
    problems = first_problems + second_problems
    if problems:
        raise Failed("; ".join(problems))
    return 0


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description="Figures of the power and area recovery record.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("power", help="standard-cell power by group at the busy window")
    command.add_argument("signoff")
    command.set_defaults(run=power)
    command = commands.add_parser("stages", help="cells and area that each layout stage adds")
    command.add_argument("layout")
    command.set_defaults(run=stages)
    command = commands.add_parser("holds", help="hold cells by kind of path and binding scene")
    command.add_argument("layout")
    command.add_argument("signoff")
    command.set_defaults(run=holds)
    command = commands.add_parser("clocks", help="clock tree cells, levels, insertion, skew and macro lead")
    command.add_argument("layout")
    command.add_argument("signoff")
    command.add_argument("--clock-report", required=True, help="folder of the layout tool's clock report")
    command.set_defaults(run=clocks)
    command = commands.add_parser("compare", help="figures of two configurations side by side")
    for order in ("first", "second"):
        command.add_argument(order, type=configuration, metavar="NAME=LAYOUT_DIR,SIGNOFF_DIR,RECOVERY_DIR")
    command.set_defaults(run=compare)
    for command in commands.choices.values():
        command.add_argument("--out", help="TSV of the printed tables")
    arguments = parser.parse_args()
    record = Record(arguments.out)
    record.clear()
    try:
        status = arguments.run(arguments, record)
    except Missing as problem:
        print(f"recovery {arguments.command}: FAIL, {problem}")
        return 2
    except Failed as problem:
        record.write(str(problem))
        print(f"recovery {arguments.command}: FAIL, {problem}")
        return 1
    except (OSError, ValueError, KeyError, ZeroDivisionError) as problem:
        print(f"recovery {arguments.command}: FAIL, could not be measured: {problem!r}")
        return 2
    record.write()
    return status


if __name__ == "__main__":
    sys.exit(main())
