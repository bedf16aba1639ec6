"""Compares the clock arrivals and slacks of parasitic estimates with those of the extracted wires, from the
tables that flow/rob_top/correlation.tcl and flow/rob_port/correlation.tcl write.

Usage: correlation.py FOLDER REFERENCE ESTIMATE... (names of the tables in FOLDER, such as extracted groute)"""
import collections
import math
import sys

NEAR = 50.0          # ps; hold endpoints within this of the margin are the ones that repairs act on
FLOW_MARGIN = 20.0   # ps; hold margin of the clock-tree and global-route repairs
ECO_MARGIN = 10.0    # ps; hold margin of the top's final repair


def fail(message):
    print(f"FAIL correlation: {message}")
    sys.exit(1)


def read_table(path, width):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "end":
            if len(fields) != 2 or not fields[1].isdigit() or int(fields[1]) != len(rows):
                fail(f"{path}:{number}: end line does not match {len(rows)} rows")
            if not rows:
                fail(f"{path}: no rows")
            return rows
        if len(fields) != width:
            fail(f"{path}:{number}: {len(fields)} fields, expected {width}")
        rows.append(fields)
    fail(f"{path}: cut short, no end line")


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}: '{text}' is not finite")
    return value


def read_run(folder, name):
    clocks_path = f"{folder}/{name}.clocks.txt"
    clocks = {}
    for scene, tree, _, pin, early, late in read_table(clocks_path, 6):
        clocks[scene, pin] = (tree, (number(early, clocks_path) + number(late, clocks_path)) / 2)
    paths_path = f"{folder}/{name}.paths.txt"
    paths = {}
    for scene, check, endpoint, kind, launch, capture, slack, _, start in read_table(paths_path, 9):
        key = (scene, check, endpoint, capture)
        value = number(slack, paths_path)
        if key not in paths or value < paths[key][0]:
            paths[key] = (value, kind, launch, start)
    return clocks, paths


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def statistics(values):
    count = len(values)
    mean = sum(values) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / count)
    return f"{count:7d} {mean:+8.1f} {deviation:7.1f} {min(values):+8.1f} {max(values):+8.1f}"


HEADER = f"{'n':>7} {'mean':>8} {'sd':>7} {'min':>8} {'max':>8}"


def mode_of(scene):
    return "shift" if scene.startswith("shift") else "func"


def clock_section(clocks, reference):
    groups = collections.defaultdict(list)
    for (scene, pin), (tree, arrival) in clocks.items():
        if (scene, pin) not in reference:
            continue
        place = "partition pins" if pin.split("/")[-1] in ("clk_core", "clk_half") and pin.startswith("u_port") \
            else "registers"
        groups[scene, tree, place].append(arrival - reference[scene, pin][1])
    if not groups:
        fail("no clock pin is in both tables")
    print(f"clock arrival, estimate less extracted (ps)\n{'scene':<11} {'tree':<12} {'pins':<15} {HEADER}")
    for key in sorted(groups):
        print(f"{key[0]:<11} {key[1]:<12} {key[2]:<15} {statistics(groups[key])}")


def clock_pin_of(clocks, scene, instance, tree):
    for pin in (f"{instance}/{tree}", f"{instance}/CLK", f"{instance}/clk"):
        if (scene, pin) in clocks:
            return pin
    return None


def offset_section(clocks, reference, paths):
    groups = collections.defaultdict(dict)
    for (scene, check, endpoint, capture), (_, kind, launch, start) in paths.items():
        if check != "min" or "/" not in start or "/" not in endpoint:
            continue
        start_instance, end_instance = start.rsplit("/", 1)[0], endpoint.rsplit("/", 1)[0]
        shift = mode_of(scene) == "shift"
        launch_pin = clock_pin_of(clocks, scene, start_instance, "clk_core" if shift else launch)
        capture_pin = clock_pin_of(clocks, scene, end_instance, "clk_core" if shift else capture)
        if launch_pin is None or capture_pin is None or (scene, launch_pin) not in reference \
                or (scene, capture_pin) not in reference:
            continue
        launch_tree, capture_tree = clocks[scene, launch_pin][0], clocks[scene, capture_pin][0]
        if launch_tree == capture_tree:
            continue
        estimate = clocks[scene, capture_pin][1] - clocks[scene, launch_pin][1]
        extracted = reference[scene, capture_pin][1] - reference[scene, launch_pin][1]
        groups[scene, f"{launch_tree}>{capture_tree}"][launch_pin, capture_pin] = estimate - extracted
    print(f"\nlaunch-to-capture offset of crossing register pairs, estimate less extracted (ps)\n"
          f"{'scene':<11} {'crossing':<24} {HEADER}")
    for key in sorted(groups):
        print(f"{key[0]:<11} {key[1]:<24} {statistics(list(groups[key].values()))}")


def slack_section(paths, reference, check):
    groups = collections.defaultdict(list)
    for key, (slack, kind, _, _) in paths.items():
        if key[1] == check and key in reference:
            groups[key[0], kind].append(slack - reference[key][0])
            groups[key[0], "all"].append(slack - reference[key][0])
    if not groups:
        fail(f"no {check} endpoint is in both tables")
    title = "hold" if check == "min" else "setup"
    print(f"\n{title} slack, estimate less extracted (ps; positive where the estimate is optimistic)\n"
          f"{'scene':<11} {'kind':<10} {HEADER} {'p99':>7} {'p99.9':>7}")
    for key in sorted(groups):
        values = groups[key]
        print(f"{key[0]:<11} {key[1]:<10} {statistics(values)} {percentile(values, 0.99):+7.1f} "
              f"{percentile(values, 0.999):+7.1f}")


def near_section(paths, reference):
    groups = collections.defaultdict(list)
    for key, (slack, kind, _, _) in paths.items():
        if key[1] == "min" and key in reference and slack < FLOW_MARGIN + NEAR:
            groups[key[0]].append(slack - reference[key][0])
    print(f"\nhold slack loss of endpoints estimated below {FLOW_MARGIN + NEAR:.0f} ps (ps)\n"
          f"{'scene':<11} {HEADER} {'p90':>7} {'p99':>7} {'p99.9':>7}")
    for scene in sorted(groups):
        values = groups[scene]
        print(f"{scene:<11} {statistics(values)} {percentile(values, 0.9):+7.1f} {percentile(values, 0.99):+7.1f} "
              f"{percentile(values, 0.999):+7.1f}")


def margin_section(paths, reference):
    counts = collections.defaultdict(set)
    scopes = set()
    for key, (slack, _, _, _) in paths.items():
        if key[1] != "min" or key not in reference:
            continue
        extracted = reference[key][0]
        for scope in (key[0], mode_of(key[0]), "both modes"):
            scopes.add(scope)
            if slack < FLOW_MARGIN:
                counts[scope, "estimate"].add(key[2])
            if extracted < ECO_MARGIN:
                counts[scope, "extracted"].add(key[2])
                if slack >= FLOW_MARGIN:
                    counts[scope, "met"].add(key[2])
            if extracted < 0 and slack >= FLOW_MARGIN:
                counts[scope, "negative"].add(key[2])
    print(f"\nhold endpoints against the margins (estimate below {FLOW_MARGIN:.0f} ps, extracted below "
          f"{ECO_MARGIN:.0f} ps, and of those met at {FLOW_MARGIN:.0f} ps the ones extracted below {ECO_MARGIN:.0f} "
          f"and below 0 ps)\n{'scope':<11} {'est<20':>8} {'ext<10':>8} {'met,<10':>8} {'met,<0':>8}")
    for scope in ("slow", "fast", "func", "shift_slow", "shift_fast", "shift", "both modes"):
        if scope not in scopes:
            continue
        print(f"{scope:<11} {len(counts[scope, 'estimate']):8d} {len(counts[scope, 'extracted']):8d} "
              f"{len(counts[scope, 'met']):8d} {len(counts[scope, 'negative']):8d}")


if len(sys.argv) < 4:
    fail("usage: correlation.py FOLDER REFERENCE ESTIMATE...")
folder, reference_name, estimates = sys.argv[1], sys.argv[2], sys.argv[3:]
reference_clocks, reference_paths = read_run(folder, reference_name)
for name in estimates:
    clocks, paths = read_run(folder, name)
    print(f"\n=== {name} against {reference_name}\n")
    clock_section(clocks, reference_clocks)
    offset_section(clocks, reference_clocks, paths)
    slack_section(paths, reference_paths, "min")
    near_section(paths, reference_paths)
    margin_section(paths, reference_paths)
    slack_section(paths, reference_paths, "max")
