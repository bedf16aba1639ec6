#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# UNITS
# Each register belongs to the unit that its instance name starts with. The macros count with the bank input
# registers that drive them.
UNITS = [
    ("crossbar, transport registers (rob_core_transport)", r"u_core\.g_port\[\d+\]\.u_transport\."),
    ("crossbar, port queues (rob_core_port)", r"u_core\.g_port\[\d+\]\.u_port\."),
    ("bank input registers (rob_core_bank, rob_core_bank_select)", r"u_core\.g_(bank|addr)\[\d+\]\.|u_(bank|addr)_g\d"),
    ("claim units (rob_core_claim)", r"u_core\.g_claim\[\d+\]\."),
    ("slot tables (rob_core_slot_state)", r"u_core\.u_slot_state\."),
    ("head scan (rob_core_head_scan)", r"u_core\.u_head_scan\."),
    ("delivery buffer (rob_core_delivery)", r"u_core\.u_delivery\."),
    ("ack and head broadcast (rob_core_ack)", r"u_core\.u_ack\."),
    ("status (rob_core_status)", r"u_core\.u_status\."),
    ("AHB registers (rob_ahb_regs)", r"u_ahb\."),
    ("clock unit (rob_clock_unit)", r"u_clock\."),
]
CLOCK_UNIT = UNITS[-1][0]
OTHER = "other"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PARTITION = "rob_port"


def unit_of(name):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return None


# LEF
def read_lef(paths):
    cells = {}
    name = None
    pin = None
    properties = False
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"area": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    cells[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin.split("[")[0]] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    for cell, view in cells.items():
        if view["area"] is None:
            sys.exit(f"error: LEF macro {cell} has no SIZE")
    return cells


# NETLIST
def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for item in text.split(","):
        item = item.strip()
        if not item or re.match(r"^\d+'[bh][0-9a-fA-FxXzZ]+$", item):
            continue
        nets.append(item.replace(" ", ""))
    return nets


def read_netlist(path):
    modules = {}
    module = None
    statement = []
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("/*") or stripped.startswith("//"):
                continue
            if module is None:
                found = re.match(r"module\s+(\S+)\s*\(", stripped)
                if not found:
                    sys.exit(f"error: {path}:{number}: expected a module, read: {stripped[:80]}")
                module = {"ports": {}, "instances": []}
                modules[found.group(1)] = module
                if not stripped.endswith(");"):
                    statement = ["header"]
                continue
            if statement == ["header"]:
                if stripped.endswith(");"):
                    statement = []
                continue
            if stripped == "endmodule":
                module = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            declared = re.match(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;$", text)
            if declared:
                if declared.group(1) != "wire":
                    bits = [declared.group(3)]
                    if declared.group(2):
                        high, low = map(int, re.findall(r"\d+", declared.group(2)))
                        bits = [f"{declared.group(3)}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    for bit in bits:
                        module["ports"][bit] = declared.group(1).upper()
                continue
            placed = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\);$", text)
            if not placed:
                sys.exit(f"error: {path}:{number}: statement not understood: {text[:100]}")
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", placed.group(3)):
                connections[pin] = split_nets(nets)
            module["instances"].append({"cell": placed.group(1), "name": placed.group(2).lstrip("\\").strip(),
                                        "pins": connections})
    if module is not None:
        sys.exit(f"error: {path}: module without endmodule")
    return modules


# Submodules other than the partitions are flattened, their cells named below the instance.
def flatten(modules, top):
    flat = []
    for instance in modules[top]["instances"]:
        inner = modules.get(instance["cell"])
        if inner is None:
            flat.append(instance)
            continue
        outer = {}
        for pin, nets in instance["pins"].items():
            if len(nets) != 1:
                sys.exit(f"error: bus pin {pin} on submodule instance {instance['name']}")
            outer[pin] = nets[0]
        for cell in inner["instances"]:
            pins = {}
            for pin, nets in cell["pins"].items():
                pins[pin] = [outer.get(net, instance["name"] + "/" + net) for net in nets]
            flat.append({"cell": cell["cell"], "name": instance["name"] + "." + cell["name"], "pins": pins})
    return flat


def main():
    parser = argparse.ArgumentParser(description="Cell count and area of the synthesized top by unit.")
    parser.add_argument("--netlist", default="build/rob_top/synth/rob_top.v")
    parser.add_argument("--top", default="rob_top")
    parser.add_argument("--lef-dir", default="$FLOW_HOME/platforms/asap7/lef")
    args = parser.parse_args()

    lef_dir = os.path.expandvars(args.lef_dir)
    lef_files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    lef_files = [path for path in lef_files if "tech" not in os.path.basename(path)]
    if not lef_files:
        sys.exit(f"error: no LEF files in {lef_dir}")
    views = read_lef(lef_files)
    if not os.path.isfile(args.netlist):
        sys.exit(f"error: no netlist at {args.netlist}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"error: module {args.top} not in {args.netlist}")
    instances = flatten(modules, args.top)

    # CONNECTIVITY
    kind = {}
    sinks = defaultdict(list)
    drivers = defaultdict(list)
    for index, instance in enumerate(instances):
        cell = instance["cell"]
        if cell == PARTITION:
            kind[index] = "partition"
        elif cell not in views:
            sys.exit(f"error: cell {cell} of {instance['name']} has no LEF view")
        elif views[cell]["area"] > 100.0:
            kind[index] = "macro"
        elif SEQUENTIAL.match(cell):
            kind[index] = "register"
        else:
            kind[index] = "logic"
        for pin, nets in instance["pins"].items():
            direction = views[cell]["pins"].get(pin) if cell in views else None
            if kind[index] != "partition" and direction is None:
                sys.exit(f"error: pin {pin} of {cell} has no direction in LEF")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net].append(index)
                else:
                    sinks[net].append((index, pin))

    for index, instance in enumerate(instances):
        if kind[index] == "register" and unit_of(instance["name"]) is None:
            sys.exit(f"error: register {instance['name']} belongs to no unit")

    # Combinational cells go to the unit whose register, macro or clock pins they feed. A cell that feeds
    # several units goes to the one with most paths, and one that feeds only ports goes by its fan-in.
    sys.setrecursionlimit(200000)
    fanout_memo = {}
    fanin_memo = {}

    def fanout(index):
        if index in fanout_memo:
            return fanout_memo[index]
        fanout_memo[index] = {}
        counts = defaultdict(int)
        for pin, nets in instances[index]["pins"].items():
            if views[instances[index]["cell"]]["pins"].get(pin) != "OUTPUT":
                continue
            for net in nets:
                for sink, sink_pin in sinks.get(net, []):
                    if kind[sink] == "logic":
                        for unit, count in fanout(sink).items():
                            counts[unit] += count
                    elif kind[sink] == "register":
                        counts[CLOCK_UNIT if sink_pin == "CLK" else unit_of(instances[sink]["name"])] += 1
                    elif kind[sink] == "macro":
                        counts[unit_of(instances[sink]["name"]) or OTHER] += 1
        fanout_memo[index] = dict(counts)
        return fanout_memo[index]

    def fanin(index):
        if index in fanin_memo:
            return fanin_memo[index]
        fanin_memo[index] = {}
        counts = defaultdict(int)
        for pin, nets in instances[index]["pins"].items():
            if views[instances[index]["cell"]]["pins"].get(pin) == "OUTPUT":
                continue
            for net in nets:
                for driver in drivers.get(net, []):
                    if kind[driver] == "logic":
                        for unit, count in fanin(driver).items():
                            counts[unit] += count
                    elif kind[driver] in ("register", "macro"):
                        counts[unit_of(instances[driver]["name"]) or OTHER] += 1
        fanin_memo[index] = dict(counts)
        return fanin_memo[index]

    rows = defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0, "shared": 0})
    macros = defaultdict(lambda: {"count": 0, "area": 0.0})
    header_registers = defaultdict(int)
    for index, instance in enumerate(instances):
        cell = instance["cell"]
        if kind[index] == "partition":
            continue
        area = views[cell]["area"]
        if kind[index] == "macro":
            macros[cell]["count"] += 1
            macros[cell]["area"] += area
            continue
        if kind[index] == "register":
            unit = unit_of(instance["name"])
            rows[unit]["registers"] += 1
            if re.search(r"_hdr\[", instance["name"]):
                header_registers[unit] += 1
        else:
            counts = fanout(index)
            if not counts:
                counts = fanin(index)
            if not counts:
                unit = OTHER
            else:
                unit = max(counts, key=lambda label: counts[label])
                if len(counts) > 1:
                    rows[unit]["shared"] += 1
        rows[unit]["cells"] += 1
        rows[unit]["area"] += area

    # TABLE
    order = [label for label, _ in UNITS] + [OTHER]
    total_cells = sum(row["cells"] for row in rows.values())
    total_area = sum(row["area"] for row in rows.values())
    print(f".. Generated by checks/cell_breakdown.py from {args.netlist}, areas from the LEF sizes in {args.lef_dir}.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    print("     - Cells")
    print("     - Registers")
    print("     - Area (um2)")
    print("     - Share of area")
    for label in order:
        if label not in rows:
            continue
        row = rows[label]
        print(f"   * - {label}")
        print(f"     - {row['cells']:,}")
        print(f"     - {row['registers']:,}")
        print(f"     - {row['area']:,.1f}")
        print(f"     - {100.0 * row['area'] / total_area:.1f}%")
    print("   * - top logic in total")
    print(f"     - {total_cells:,}")
    print(f"     - {sum(row['registers'] for row in rows.values()):,}")
    print(f"     - {total_area:,.1f}")
    print("     - 100%")
    print()
    for cell in sorted(macros):
        print(f"macros: {macros[cell]['count']} x {cell}, {macros[cell]['area']:,.1f} um2")
    print(f"cells that feed more than one unit, counted with the unit they feed most: "
          f"{sum(row['shared'] for row in rows.values()):,}")
    for unit in order:
        if header_registers[unit]:
            print(f"header registers in {unit}: {header_registers[unit]:,}")


if __name__ == "__main__":
    main()
