#!/usr/bin/env python3
"""Hold-buffer budget of the routed levels.

count   BUILD OUT       counts the hold<N> instances of each level per stage, from the stage DEFs and the
                        final netlist, splits each stage by the repair calls of its log, and writes
                        OUT/buffers_<level>.tsv (no timing)
summary OUT             joins the sessions of checks/hold_buffers.tcl (OUT/<level>.<mode>.<corner>[.flow].tsv)
                        with the buffer lists of count, and classes every buffer

Both print FAIL lines and exit 1 on a missing input, a line that cannot be read, a buffer of the netlist
that a session lacks, or counts that do not add up.
"""
import os
import re
import statistics
import sys

# The stage logs are read by a parser that knows the router's messages, kept with the tool files.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
from repair_log import repair_calls  # noqa: E402

LEVELS = ("rob_top", "rob_port")
# Stages in order: the DEF that first holds a stage's buffers, and the log of its repairs. A buffer in no
# stage DEF was put in by the last stage.
STAGES = {
    "rob_top": (("cts", "cts.def", "cts.log"), ("groute", "route.def", "groute.log"), ("eco", None, "final.log")),
    "rob_port": (("cts", "cts.def", "cts.log"), ("route", "route.def", "route.log"), ("final", None, "final.log")),
}
# The flow's hold margins (repair_timing -hold_margin) by stage, as in release 1.0. HOLD_MARGINS gives those
# of another flow as LEVEL:STAGE=PS words.
MARGINS = {("rob_top", "cts"): 20.0, ("rob_top", "groute"): 20.0, ("rob_top", "eco"): 10.0,
           ("rob_port", "cts"): 20.0, ("rob_port", "route"): 20.0, ("rob_port", "final"): 20.0}
for word in os.environ.get("HOLD_MARGINS", "").split():
    match = re.fullmatch(r"(rob_top|rob_port):(\w+)=([0-9.]+)", word)
    if not match or (match.group(1), match.group(2)) not in MARGINS:
        print(f"FAIL setup      HOLD_MARGINS: cannot read '{word}'")
        sys.exit(1)
    MARGINS[(match.group(1), match.group(2))] = float(match.group(3))
# The view of each level's functional sessions that the classing uses: the partition as its flow loaded
# it (both corners, the SS pin offset), the top as sign-off reads it (its constraints know no corner).
FUNC_VIEW = {"rob_top": "", "rob_port": ".flow"}
COLUMNS = ["level", "mode", "corner", "view", "buffer", "number", "cell", "stage", "endpoint", "kind",
           "launch_clock", "capture_clock", "launch_tree", "capture_tree", "crosses", "startpoint", "end_slack",
           "end_buffer_delay", "end_before", "through_slack", "through_buffer_delay", "through_before",
           "through_buffers", "setup_slack"]
NUMBERS = ["end_slack", "end_buffer_delay", "end_before", "through_slack", "through_buffer_delay",
           "through_before", "setup_slack"]

failures = []


def fail(item, text):
    failures.append((item, text))
    print(f"FAIL {item:<10} {text}")


def finish(name):
    if failures:
        print(f"HOLD {name} FAIL: {len(failures)} items")
        sys.exit(1)
    print(f"HOLD {name} PASS")


def need(path):
    if not os.path.isfile(path):
        fail("input", f"{path} is not there")
        return False
    return True


# COUNT
def def_buffers(path):
    """hold<N> name -> cell, from a DEF's COMPONENTS section."""
    found = {}
    inside = ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                ended = True
                break
            elif inside:
                match = re.match(r"\s*-\s+(hold\d+)\s+(\S+)", line)
                if match:
                    found[match.group(1)] = match.group(2)
    if not ended:
        fail("parse", f"{path}: no end of the COMPONENTS section")
    return found


def placed_cells(path):
    """Placed standard cells of a DEF, the way sign-off counts them: no fillers, taps, end caps, SRAMs or
    partitions."""
    count = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and not re.match(r"(FILLER_|TAP_|PHY_EDGE_)", match.group(1)) \
                        and not re.match(r"(fakeram|rob_port$)", match.group(2)):
                    count += 1
    return count


def netlist_buffers(path):
    """hold<N> name -> cell, from a netlist's instances at the level's own top."""
    found = {}
    with open(path) as handle:
        text = handle.read()
    if "endmodule" not in text:
        fail("parse", f"{path}: the netlist has no endmodule")
    for cell, name in re.findall(r"^\s*(\w+)\s+\\?(hold\d+)\s*\(", text, re.M):
        found[name] = cell
    return found


def count(build, out):
    os.makedirs(out, exist_ok=True)
    totals = {}
    for level in LEVELS:
        folder = os.path.join(build, level)
        netlist = os.path.join(folder, "final.v")
        final_def = os.path.join(folder, "final.def")
        inputs = [netlist, final_def] + [os.path.join(folder, d) for _, d, _ in STAGES[level] if d] + \
            [os.path.join(folder, "logs", log) for _, _, log in STAGES[level]]
        if not all([need(p) for p in inputs]):
            continue
        in_netlist = netlist_buffers(netlist)
        in_final_def = def_buffers(final_def)
        if set(in_netlist) != set(in_final_def):
            fail("count", f"{level}: final.v holds {len(in_netlist)} hold buffers and final.def "
                 f"{len(in_final_def)}, {len(set(in_netlist) ^ set(in_final_def))} names differ")
        stage_of = {}
        for stage, def_name, _ in STAGES[level]:
            if def_name:
                for name in def_buffers(os.path.join(folder, def_name)):
                    stage_of.setdefault(name, stage)
        last = STAGES[level][-1][0]
        rows = []
        for stage, _, log in STAGES[level]:
            names = sorted((n for n in in_netlist if stage_of.get(n, last) == stage), key=lambda n: int(n[4:]))
            calls = repair_calls(os.path.join(folder, "logs", log))
            kept = sum(c for c, _ in calls)
            print(f"INFO count      {level} {stage}: {len(names)} hold buffers in the netlist; log: "
                  + (", ".join(f"{c} ({d})" for c, d in calls) or "no hold repair"))
            if kept != len(names):
                fail("count", f"{level} {stage}: the log's calls insert {kept} that stayed, the netlist holds "
                     f"{len(names)} of this stage")
                calls = [(len(names), "calls unsplit")]
            at = 0
            for index, (size, description) in enumerate(calls, 1):
                block = names[at:at + size]
                at += size
                if block:
                    print(f"INFO count      {level} {stage} call {index}: {len(block)} buffers, {block[0]} to "
                          f"{block[-1]} ({description})")
                for name in block:
                    rows.append((name, name[4:], in_netlist[name], stage, f"{stage}/{index}", description))
        with open(os.path.join(out, f"buffers_{level}.tsv"), "w") as handle:
            handle.write("buffer\tnumber\tcell\tstage\tcall\tdescription\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        cells = {}
        for name in in_netlist:
            cells[in_netlist[name]] = cells.get(in_netlist[name], 0) + 1
        print(f"INFO cells      {level}: " + ", ".join(f"{c} {n}" for n, c in sorted(cells.items())))
        placed = placed_cells(final_def)
        print(f"INFO placed     {level}: {placed} placed cells, {len(in_netlist)} of them hold buffers, "
              f"{placed - len(in_netlist)} others")
        totals[level] = len(in_netlist)
    if len(totals) == 2:
        print(f"HOLD COUNT top {totals['rob_top']}, partition {totals['rob_port']}, top + 8 x partition "
              f"{totals['rob_top'] + 8 * totals['rob_port']}")
    finish("COUNT")


# SUMMARY
def read_buffers(path):
    buffers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["buffer", "number", "cell", "stage", "call", "description"]:
            fail("parse", f"{path}: header '{' '.join(header)}'")
            return buffers
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not re.fullmatch(r"hold\d+", fields[0]):
                fail("parse", f"{path}:{number}: cannot read '{line.strip()[:100]}'")
                continue
            buffers[fields[0]] = dict(zip(header, fields))
    return buffers


def read_session(path, level, mode, corner):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail("parse", f"{path}: header is not that of checks/hold_buffers.tcl")
            return rows
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail("parse", f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
                continue
            row = dict(zip(COLUMNS, fields))
            if (row["level"], row["mode"], row["corner"]) != (level, mode, corner):
                fail("parse", f"{path}:{number}: a row of {row['level']} {row['mode']} {row['corner']}")
                continue
            try:
                for key in NUMBERS:
                    row[key] = None if row[key] == "-" else float(row[key])
            except ValueError:
                fail("parse", f"{path}:{number}: '{row[key]}' is no number ({key})")
                continue
            rows.append(row)
    return rows


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def table(title, header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    print(f"\n{title}")
    line = "  ".join("-" * w for w in widths)
    print(line)
    print("  ".join(str(x).ljust(w) for x, w in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    print(line)


def summary(out):
    sessions = {}
    buffers = {}
    for level in LEVELS:
        path = os.path.join(out, f"buffers_{level}.tsv")
        if need(path):
            buffers[level] = read_buffers(path)
        views = [("func", FUNC_VIEW[level]), ("shift", "")]
        if level == "rob_port":
            views.append(("func", ""))
        for mode, view in views:
            for corner in ("slow", "fast"):
                path = os.path.join(out, f"{level}.{mode}.{corner}{view}.tsv")
                if need(path):
                    sessions[(level, mode + view, corner)] = read_session(path, level, mode, corner)
    all_class_rows = []
    for level in LEVELS:
        # A level with a missing input has failed already and is not classed.
        wanted = [(level, mode + FUNC_VIEW[level] if mode == "func" else mode, corner)
                  for mode in ("func", "shift") for corner in ("slow", "fast")]
        if level not in buffers or any(key not in sessions for key in wanted):
            continue
        listed = buffers[level]
        before_failures = len(failures)
        pairs = {}          # (mode, corner) -> buffer -> rows
        for mode in ("func" + FUNC_VIEW[level], "shift"):
            for corner in ("slow", "fast"):
                per_buffer = {}
                strangers = set()
                other_stage = set()
                for row in sessions[(level, mode, corner)]:
                    name = row["buffer"]
                    if name not in listed:
                        strangers.add(name)
                        continue
                    if row["stage"] != listed[name]["stage"]:
                        other_stage.add(name)
                    per_buffer.setdefault(name, []).append(row)
                if strangers:
                    fail("buffers", f"{level} {mode} {corner}: {len(strangers)} buffers are not in the netlist's "
                         f"list, such as {sorted(strangers)[0]}")
                if other_stage:
                    name = sorted(other_stage)[0]
                    fail("count", f"{level} {mode} {corner}: {len(other_stage)} buffers have another stage in the "
                         f"session than in the DEFs' count, such as {name} "
                         f"({per_buffer[name][0]['stage']}, {listed[name]['stage']})")
                missing = set(listed) - set(per_buffer)
                if missing:
                    fail("buffers", f"{level} {mode} {corner}: {len(missing)} of the netlist's buffers are "
                         f"missing, such as {sorted(missing)[0]}")
                pairs[(mode.split(".")[0], corner)] = per_buffer
        if len(failures) > before_failures:
            continue

        # Each buffer: the sessions in which a path through it missed the stage's margin before repair,
        # and the pair that missed most, which gives its class.
        classes = {}
        endpoint_before = {}    # (mode, corner, endpoint) -> end_before
        for (mode, corner), per_buffer in pairs.items():
            for rows in per_buffer.values():
                for row in rows:
                    if row["end_before"] is not None:
                        endpoint_before[(mode, corner, row["endpoint"])] = row["end_before"]
        buffer_class = {}
        for name, info in listed.items():
            margin = MARGINS[(level, info["stage"])]
            needed = set()
            binding = None
            for (mode, corner), per_buffer in pairs.items():
                for row in per_buffer[name]:
                    before = row["through_before"] if row["through_before"] is not None else row["end_before"]
                    if before is None:
                        continue
                    if before < margin:
                        needed.add(mode)
                    key = (0 if before < margin else 1, before)
                    if binding is None or key < binding[0]:
                        binding = (key, mode, corner, row)
            modes = {frozenset(): "none", frozenset({"func"}): "func only", frozenset({"shift"}): "shift only",
                     frozenset({"func", "shift"}): "both"}[frozenset(needed)]
            if binding is None:
                key = (level, modes, "-", "-", "-", info["call"])
                endpoint = None
            else:
                _, mode, corner, row = binding
                clocks = f"{row['launch_tree']} -> {row['capture_tree']}"
                if mode == "shift":
                    clocks = f"scan_clk [{clocks}]"
                key = (level, modes, clocks, row["kind"], row["crosses"], info["call"])
                endpoint = (mode, row["endpoint"])
            entry = classes.setdefault(key, {"buffers": 0, "endpoints": set(), "cells": {}})
            entry["buffers"] += 1
            entry["cells"][info["cell"]] = entry["cells"].get(info["cell"], 0) + 1
            if endpoint:
                entry["endpoints"].add(endpoint)
            buffer_class[name] = (key, binding)

        def figures(endpoints):
            result = []
            for corner in ("slow", "fast"):
                values = [endpoint_before[(mode, corner, end)] for mode, end in endpoints
                          if (mode, corner, end) in endpoint_before]
                result += [fmt(min(values)) if values else "-",
                           fmt(statistics.median(values)) if values else "-"]
            return result

        rows = []
        total_buffers = 0
        total_endpoints = set()
        for key in sorted(classes, key=lambda k: -classes[k]["buffers"]):
            entry = classes[key]
            total_buffers += entry["buffers"]
            total_endpoints |= entry["endpoints"]
            cells = ", ".join(f"{c} {n.split('_')[0]}" for n, c in sorted(entry["cells"].items(), key=lambda x: -x[1]))
            rows.append(list(key[1:]) + [len(entry["endpoints"]), entry["buffers"]] + figures(entry["endpoints"])
                        + [cells])
        rows.append(["total", "", "", "", "", len(total_endpoints), total_buffers] + figures(total_endpoints) + [""])
        header = ["mode", "launch -> capture", "kind", "crosses", "stage/call", "endpoints", "buffers",
                  "SS worst", "SS median", "FF worst", "FF median", "cells"]
        table(f"CLASSES {level}: slack before repair in ps (slack now less the own hold buffers' delay on the "
              f"path, an estimate on the final wires), of the endpoints in the mode that bound each buffer",
              header, rows)
        all_class_rows.append((level, rows))
        if total_buffers != len(listed):
            fail("count", f"{level}: the classes hold {total_buffers} buffers, the netlist {len(listed)}")

        # ROLL-UPS by one attribute at a time.
        for index, title in ((1, "mode"), (2, "launch -> capture"), (3, "kind"), (4, "crosses"), (5, "stage/call")):
            groups = {}
            for key, entry in classes.items():
                group = groups.setdefault(key[index], {"buffers": 0, "endpoints": set()})
                group["buffers"] += entry["buffers"]
                group["endpoints"] |= entry["endpoints"]
            rolled = [[value, len(g["endpoints"]), g["buffers"]] + figures(g["endpoints"])
                      for value, g in sorted(groups.items(), key=lambda x: -x[1]["buffers"])]
            if sum(r[2] for r in rolled) != len(listed):
                fail("count", f"{level}: by {title} the buffers add up to {sum(r[2] for r in rolled)}")
            table(f"BY {title.upper()} {level}", [title, "endpoints", "buffers", "SS worst", "SS median",
                                                  "FF worst", "FF median"], rolled)

        # MARGIN: buffers whose paths all had at least 0 ps before repair in every session, so that only the
        # flow's margin asked for them.
        margin_only = {}
        for name, (key, binding) in buffer_class.items():
            if binding is None or binding[0][0] != 0:
                continue
            if binding[0][1] >= 0:
                group = margin_only.setdefault(listed[name]["stage"], {"buffers": 0, "endpoints": set()})
                group["buffers"] += 1
                group["endpoints"].add((binding[1], binding[3]["endpoint"]))
        table(f"MARGIN {level}: buffers whose worst path met hold before repair (0 ps or more) and missed only "
              f"the flow's margin", ["stage", "margin", "endpoints", "buffers"],
              [[s, fmt(MARGINS[(level, s)]), len(g["endpoints"]), g["buffers"]] for s, g in sorted(margin_only.items())])

        # SETUP: buffers on paths with little setup slack, at SS in functional mode.
        tight = {}
        for name in listed:
            rows_ss = pairs[("func", "slow")][name]
            slack = rows_ss[0]["setup_slack"] if rows_ss else None
            for limit in (0.0, 10.0, 20.0):
                if slack is not None and slack < limit:
                    tight[limit] = tight.get(limit, 0) + 1
        print(f"\nSETUP {level}: hold buffers whose output has a func SS setup slack under 0 / 10 / 20 ps: "
              f"{tight.get(0.0, 0)} / {tight.get(10.0, 0)} / {tight.get(20.0, 0)}")

        # VIEWS: the partition's functional buffers as the flow timed them (SS pin offset at both corners,
        # 144 ps half to core) against the sign-off view of each corner.
        if level == "rob_port" and all((level, "func", c) in sessions for c in ("slow", "fast")):
            for corner in ("slow", "fast"):
                flow = {}
                signoff = {}
                for rows_, target in ((sessions[(level, "func.flow", corner)], flow),
                                      (sessions[(level, "func", corner)], signoff)):
                    for row in rows_:
                        before = row["through_before"] if row["through_before"] is not None else row["end_before"]
                        if before is None:
                            continue
                        target.setdefault(row["buffer"], []).append((before, row))
                groups = {}
                for name in listed:
                    margin = MARGINS[(level, listed[name]["stage"])]
                    f_rows = flow.get(name, [])
                    s_rows = signoff.get(name, [])
                    f_need = any(b < margin for b, _ in f_rows)
                    s_need = any(b < margin for b, _ in s_rows)
                    if not f_need:
                        continue
                    worst = min(f_rows, key=lambda x: x[0])[1]
                    direction = f"{worst['launch_clock']} -> {worst['capture_clock']}"
                    group = groups.setdefault(direction, {"flow": 0, "signoff": 0, "endpoints": set(),
                                                          "saved_endpoints": set()})
                    group["flow"] += 1
                    group["endpoints"].add(worst["endpoint"])
                    if s_need:
                        group["signoff"] += 1
                    else:
                        group["saved_endpoints"].add(worst["endpoint"])
                table(f"VIEWS {level} {corner}: buffers that a path through them needed in the flow's view, and "
                      f"how many of them the sign-off view of this corner needs", ["launch -> capture",
                      "endpoints", "buffers (flow view)", "also in sign-off view", "not needed in sign-off view",
                      "endpoints not needed"],
                      [[d, len(g["endpoints"]), g["flow"], g["signoff"], g["flow"] - g["signoff"],
                        len(g["saved_endpoints"])] for d, g in sorted(groups.items())])

    if failures:
        finish("SUMMARY")
    with open(os.path.join(out, "classes.tsv"), "w") as handle:
        handle.write("level\tmode\tclocks\tkind\tcrosses\tcall\tendpoints\tbuffers\tss_worst\tss_median\t"
                     "ff_worst\tff_median\tcells\n")
        for level, rows in all_class_rows:
            for row in rows:
                handle.write("\t".join([level] + [str(x) for x in row]) + "\n")
    finish("SUMMARY")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "count":
        count(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "summary":
        summary(sys.argv[2])
    else:
        print(__doc__)
        print("FAIL setup     usage: hold_budget.py count BUILD OUT | summary OUT")
        sys.exit(1)


if __name__ == "__main__":
    main()
