#!/usr/bin/env python3
"""Port timing of a level's Liberty models, by port group, as a table.

usage: scripts/model_table.py SLOW.lib FAST.lib RUN OUT.rst [LOAD_FF]

For each port group (a bus or a single pin) with arcs to a clock, the table
gives at each model: the largest setup and hold requirement (rise or fall),
and the range of clock-to-output delays at LOAD_FF (4 fF by default; linear
between the table's load points), and the clock pins' clock tree paths. It
reads only what write_timing_model writes: scalar constraints and delay
tables on one load index. It fails on any other table shape, and on a model
without a pin or clock arc.
"""
import re
import sys


def fail(message):
    sys.exit(f"model_table: {message}")


def interpolate(points, values, x):
    if len(points) != len(values):
        fail("index and values differ in length")
    if len(points) == 1:
        return values[0]
    for i in range(len(points) - 1):
        if x <= points[i + 1] or i == len(points) - 2:
            x0, x1 = points[i], points[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)
    return values[-1]


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def parse(path, load):
    """Return {pin: {kind: [values]}} with kind setup, hold, output, tree_min, tree_max."""
    text = open(path).read()
    figures = {}
    # Split into pin blocks; buses hold pin blocks of their bits
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        i = start
        while depth and i < len(text):
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
            i += 1
        body = text[start:i]
        entry = figures.setdefault(name, {})
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if not kind:
                fail(f"{path}: a timing group of {name} has no timing_type")
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = []
                for table in re.finditer(r"(rise|fall)_constraint\((\w+)\)\s*\{(.*?)\}", block, re.S):
                    if table.group(2) != "scalar":
                        fail(f"{path}: {name} {kind} table {table.group(2)} is not scalar")
                    values += numbers(re.search(r"values\(([^)]*)\)", table.group(3)).group(1))
                entry.setdefault(kind.split("_")[0], []).append(max(values))
            elif kind == "rising_edge":
                values = []
                for table in re.finditer(r"cell_(rise|fall)\((\w+)\)\s*\{(.*?)\}", block, re.S):
                    body_t = table.group(3)
                    index = re.search(r"index_1\(([^)]*)\)", body_t)
                    vals = numbers(re.search(r"values\(([^)]*)\)", body_t).group(1))
                    if re.search(r"index_2", body_t):
                        fail(f"{path}: {name} delay table has two indices")
                    if index is None:
                        values.append(vals[0])
                    else:
                        values.append(interpolate(numbers(index.group(1)), vals, load))
                entry.setdefault("output", []).append(max(values))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = []
                for table in re.finditer(r"cell_(rise|fall)\((\w+)\)\s*\{(.*?)\}", block, re.S):
                    values += numbers(re.search(r"values\(([^)]*)\)", table.group(3)).group(1))
                entry.setdefault("tree_" + kind.split("_")[0], []).append(
                    min(values) if kind.startswith("min") else max(values))
    if not figures:
        fail(f"{path}: no pin found")
    return figures


def group_of(name):
    match = re.match(r"^(.*)\[\d+\]$", name)
    return match.group(1) if match else name


def summarise(figures):
    groups = {}
    for name, entry in figures.items():
        group = groups.setdefault(group_of(name), {"bits": 0})
        group["bits"] += 1
        for kind, values in entry.items():
            group.setdefault(kind, []).extend(values)
    return groups


def cell(group, kind, how):
    values = group.get(kind)
    if not values:
        return None
    return how(values)


def describe(group):
    parts = []
    setup = cell(group, "setup", max)
    hold = cell(group, "hold", max)
    if setup is not None:
        parts.append(f"setup {setup:.1f}")
    if hold is not None:
        parts.append(f"hold {hold:.1f}")
    if group.get("output"):
        low, high = min(group["output"]), max(group["output"])
        parts.append(f"clock to output {low:.1f}" + (f" to {high:.1f}" if high - low >= 0.05 else ""))
    if group.get("tree_min") or group.get("tree_max"):
        parts.append(f"clock tree path {min(group.get('tree_min', [0])):.1f} to {max(group.get('tree_max', [0])):.1f}")
    return ", ".join(parts) + " ps" if parts else "-"


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    slow_path, fast_path, run, out = sys.argv[1:5]
    load = float(sys.argv[5]) if len(sys.argv) == 6 else 4.0
    slow = summarise(parse(slow_path, load))
    fast = summarise(parse(fast_path, load))
    if set(slow) != set(fast):
        fail("the two models have different ports")
    timed = [g for g in sorted(slow) if describe(slow[g]) != "-"]
    if not timed:
        fail("no port has a clock arc")
    lines = [
        f".. Written by scripts/model_table.py from the Liberty views of run {run}; do not edit.",
        "",
        f".. list-table:: Port timing in the Liberty models of run {run} (largest requirement, "
        f"clock to output at {load:g} fF, from the clock pin)",
        "   :header-rows: 1",
        "   :widths: 28 8 32 32",
        "",
        "   * - Port",
        "     - Bits",
        "     - SS model",
        "     - FF model",
    ]
    for name in timed:
        lines += [
            f"   * - ``{name}``",
            f"     - {slow[name]['bits']}",
            f"     - {describe(slow[name])}",
            f"     - {describe(fast[name])}",
        ]
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"model_table: {len(timed)} port groups written to {out}")


if __name__ == "__main__":
    main()
