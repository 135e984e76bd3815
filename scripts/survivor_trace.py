#!/usr/bin/env python3
# Surviving mutants: RTL changes and port trace comparison

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

PARAMETER = "#(\n  parameter bit SURVIVOR = 0\n)"


def header(file, module):
    """Give a module the SURVIVOR parameter that switches its change on."""
    return (file, re.compile(rf"(module {module}\b(?:\s*import [\w:*]+;)*)\s*\("), rf"\1\n{PARAMETER} (")


def instance(file, module, name, condition):
    return (file, f"{module} {name} (", f"{module} #(.SURVIVOR({condition})) {name} (")


def in_tile(row, column, *inner):
    """Switch a tile's change on in the tile at (row, column) of the array only."""
    return [
        instance("elda_rtu.sv", "elda_tile", "u_tile", f"row == {row} && column == {column}"),
        header("elda_tile.sv", "elda_tile"),
        *inner,
    ]


# The numbers and texts are the sign-off's (mutants/mutants.csv of each
# level). A tile-level mutant is in every tile, a top-level one in the tile
# that the sign-off names. Expected is what the trace should show: "same",
# "differs" for a survivor that changes only what the specification leaves
# open, "killed" for a mutant that the bench catches.
CHANGES = {
    "tile-4": {
        "change": "rtl/elda_operand_register.sv:17: rst_n stuck at 1 in '!rst_n' of "
                  "u_datapath.operand_hold[34].u_register.u_gate.enable",
        "expected": "same",
        "unit": "elda_operand_register.sv",
        "edits": [
            instance("elda_test_datapath.sv", "elda_operand_register", "u_register", "hold == 34"),
            header("elda_operand_register.sv", "elda_operand_register"),
            ("elda_operand_register.sv", ".enable    (load || !rst_n),",
             ".enable    (load || !(SURVIVOR ? 1'b1 : rst_n)),"),
        ],
    },
    "tile-100": {
        "change": "rtl/elda_result_hop.sv:97: bit 0 of the constant inverted in 'prefer_own <= 1'b0;'",
        "expected": "differs",
        "unit": "elda_result_hop.sv",
        "edits": [
            ("elda_result_hop.sv", "end else if (take_own) begin\n        prefer_own <= 1'b0;",
             "end else if (take_own) begin\n        prefer_own <= 1'b1;"),
        ],
    },
    "top-2": {
        "change": "rtl/elda_rcp.sv:44: x_exponent[1] stuck at 0 in 'x_exponent == 8'hff' of u_rcp.x_nan, "
                  "tile (1,1)",
        "expected": "same",
        "unit": "elda_rcp.sv",
        "edits": in_tile(1, 1,
            instance("elda_tile.sv", "elda_test_datapath", "u_datapath", "SURVIVOR"),
            header("elda_test_datapath.sv", "elda_test_datapath"),
            instance("elda_test_datapath.sv", "elda_rcp", "u_rcp", "SURVIVOR"),
            header("elda_rcp.sv", "elda_rcp"),
            ("elda_rcp.sv", "assign x_nan = x_exponent == 8'hff && x_fraction != 23'd0;",
             "assign x_nan = {x_exponent[7:2], SURVIVOR ? 1'b0 : x_exponent[1], x_exponent[0]} == 8'hff "
             "&& x_fraction != 23'd0;"),
        ),
    },
    "top-7": {
        "change": "rtl/elda_result_queue.sv:74: count[2] stuck at 0 in 'count != 0' of u_queue.head_valid, "
                  "tile (3,1)",
        "expected": "same",
        "unit": "elda_result_queue.sv",
        "edits": in_tile(3, 1,
            instance("elda_tile.sv", "elda_result_queue", "u_queue", "SURVIVOR"),
            header("elda_result_queue.sv", "elda_result_queue"),
            ("elda_result_queue.sv", "assign head_valid = count != 0;",
             "assign head_valid = (SURVIVOR ? {1'b0, count[1:0]} : count) != 0;"),
        ),
    },
    "top-98": {
        "change": "rtl/elda_fill_path.sv:83: fill_ready inverted in 'credits_kept > POINTER_BITS'(fill_ready)'",
        "expected": "differs",
        "unit": "elda_fill_path.sv",
        "edits": [
            ("elda_fill_path.sv", "assign ready_next = credits_kept > POINTER_BITS'(fill_ready);",
             "assign ready_next = credits_kept > POINTER_BITS'(!fill_ready);"),
        ],
    },
    "top-105": {
        "change": "rtl/elda_operand_register.sv:17: '!rst_n' stuck at 0 in "
                  "u_datapath.operand_hold[31].u_register.u_gate.enable, tile (3,1)",
        "expected": "same",
        "unit": "elda_operand_register.sv",
        "edits": in_tile(3, 1,
            instance("elda_tile.sv", "elda_test_datapath", "u_datapath", "SURVIVOR"),
            header("elda_test_datapath.sv", "elda_test_datapath"),
            instance("elda_test_datapath.sv", "elda_operand_register", "u_register", "SURVIVOR && hold == 31"),
            header("elda_operand_register.sv", "elda_operand_register"),
            ("elda_operand_register.sv", ".enable    (load || !rst_n),",
             ".enable    (load || (SURVIVOR ? 1'b0 : !rst_n)),"),
        ),
    },
    "tile-97": {
        "change": "rtl/elda_test_datapath.sv:45: rst_n stuck at 1 as the condition of 'test_valid <= '0;'",
        "expected": "killed",
        "unit": "elda_test_datapath.sv",
        "edits": [
            instance("elda_tile.sv", "elda_test_datapath", "u_datapath", "1'b1"),
            header("elda_test_datapath.sv", "elda_test_datapath"),
            ("elda_test_datapath.sv", "    if (!rst_n) begin\n      test_valid <= '0;",
             "    if (!(SURVIVOR ? 1'b1 : rst_n)) begin\n      test_valid <= '0;"),
        ],
    },
    "tile-93": {
        "change": "rtl/elda_operand_register.sv:17: load inverted in 'load || !rst_n' of "
                  "u_datapath.operand_hold[4].u_register.u_gate.enable",
        "expected": "killed",
        "unit": "elda_operand_register.sv",
        "edits": [
            header("elda_operand_register.sv", "elda_operand_register"),
            ("elda_operand_register.sv", ".enable    (load || !rst_n),",
             ".enable    ((SURVIVOR ? !load : load) || !rst_n),"),
            instance("elda_test_datapath.sv", "elda_operand_register", "u_register", "hold == 4"),
        ],
    },
}


class TraceError(Exception):
    pass


def edit(text, old, new, where):
    if isinstance(old, re.Pattern):
        result, count = old.subn(new, text)
    else:
        count = text.count(old)
        result = text.replace(old, new)
    if count != 1:
        pattern = old.pattern if isinstance(old, re.Pattern) else old
        raise SystemExit(f"survivor_trace: {where}: {pattern!r} found {count} times, expected once")
    return result


def write_if_changed(path, text):
    """Write a file only when its content changes, so that make rebuilds only what changed."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def apply_changes(name, source, target):
    """Copy the RTL to target with the named change applied."""
    edits = [] if name == "design" else CHANGES[name]["edits"]
    files = sorted(source.glob("*.sv"))
    texts = {path.name: path.read_text() for path in files}
    for file, old, new in edits:
        texts[file] = edit(texts[file], old, new, f"{name}: {file}")

    # list packages first, elda_pkg ahead of the others
    packages = [file for file, text in texts.items() if re.search(r"^package ", text, re.M)]
    packages.sort(key=lambda file: file != "elda_pkg.sv")
    order = packages + [file for file in texts if file not in packages]

    target.mkdir(parents=True, exist_ok=True)
    for old in target.glob("*.sv"):
        if old.name not in texts:
            old.unlink()
    for file, text in texts.items():
        write_if_changed(target / file, text)
    write_if_changed(target / "files.f", "".join(f"{target / file}\n" for file in order))
    digest = hashlib.sha256("".join(texts[file] for file in order).encode()).hexdigest()
    write_if_changed(target / "digest", f"{digest}\n")
    print(f"survivor-trace: {name}: {len(edits)} edits in {target}")


def write_unit(name, source, target, keep_name):
    """Write the changed unit alone, with the change on, for a proof."""
    unit = CHANGES[name]["unit"]
    module = unit.removesuffix(".sv")
    text = (source / unit).read_text()
    for file, old, new in CHANGES[name]["edits"]:
        if file == unit:
            text = edit(text, old, new, f"{name}: {file}")
    # A tile-level change in every tile gives its unit no SURVIVOR parameter.
    if any(file == unit and PARAMETER in str(new) for file, _, new in CHANGES[name]["edits"]):
        text = edit(text, "parameter bit SURVIVOR = 0", "parameter bit SURVIVOR = 1", f"{name}: default")
    output = unit
    if not keep_name:
        text = edit(text, re.compile(rf"^module {module}\b", re.M), f"module {module}_survivor", f"{name}: rename")
        output = f"{module}_survivor.sv"
    target.mkdir(parents=True, exist_ok=True)
    (target / output).write_text(text)
    print(f"survivor-proofs: {name}: {target / output}")


def read_trace(path):
    """Return {port: [(cycle, value), ...]} and the last cycle of a trace."""
    if not path.exists():
        raise TraceError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "trace 1":
        raise TraceError(f"{path}: no 'trace 1' title line")
    ports = {}
    end = None
    for number, line in enumerate(lines[1:], start=2):
        if end is not None:
            raise TraceError(f"{path}:{number}: line after the end line")
        match = re.fullmatch(r"end (\d+)", line)
        if match:
            end = int(match.group(1))
            continue
        match = re.fullmatch(r"(\d+) ([A-Za-z_][\w.]*) ([0-9a-fA-FxXzZ]+)", line)
        if not match:
            raise TraceError(f"{path}:{number}: cannot parse {line[:80]!r}")
        cycle = int(match.group(1))
        changes = ports.setdefault(match.group(2), [])
        if changes and cycle < changes[-1][0]:
            raise TraceError(f"{path}:{number}: cycle {cycle} before {changes[-1][0]}")
        changes.append((cycle, match.group(3).lower()))
    if end is None:
        raise TraceError(f"{path}: no end line, the run stopped early")
    return ports, end


def compare_port(design, variant, start, end):
    """First cycle in [start, end) where two change lists differ, and the number of such cycles."""
    cycles = sorted({start} | {cycle for cycle, _ in design + variant if start < cycle < end})
    first = None
    count = 0
    design_value = variant_value = None
    design_index = variant_index = 0
    for position, cycle in enumerate(cycles):
        while design_index < len(design) and design[design_index][0] <= cycle:
            design_value = design[design_index][1]
            design_index += 1
        while variant_index < len(variant) and variant[variant_index][0] <= cycle:
            variant_value = variant[variant_index][1]
            variant_index += 1
        if design_value != variant_value:
            following = cycles[position + 1] if position + 1 < len(cycles) else end
            count += following - cycle
            if first is None:
                first = (cycle, design_value, variant_value)
    return first, count


def reset_release(ports, port):
    """First cycle at which the reset of a port's scope has been low and is high again."""
    scope, name = port.split(".", 1)
    reset = f"{scope}.presetn" if name.startswith("apb_") else f"{scope}.rst_n"
    seen_low = False
    for cycle, value in ports.get(reset, []):
        if value == "0":
            seen_low = True
        elif seen_low:
            return cycle
    return None


def compare_traces(design_path, variant_path):
    """Differences as (cycle, port, values, cycles, after the first reset)."""
    design, design_end = read_trace(design_path)
    variant, variant_end = read_trace(variant_path)
    end = min(design_end, variant_end)
    differences = []
    for port in sorted(set(design) | set(variant)):
        if port not in design or port not in variant:
            present = design.get(port) or variant.get(port)
            differences.append((present[0][0], port, "port in one trace only", 0, True))
            continue

        # split each port at the end of its first reset
        release = reset_release(design, port)
        release = end if release is None else min(release, end)
        for start, stop, late in ((0, release, False), (release, end, True)):
            if start >= stop:
                continue
            first, count = compare_port(design[port], variant[port], start, stop)
            if first:
                differences.append((first[0], port, f"design {first[1]}, mutant {first[2]}", count, late))
    if design_end != variant_end:
        differences.append((end, "run length", f"design ends at cycle {design_end}, mutant at {variant_end}", 0,
                            True))
    differences.sort(key=lambda item: (item[0], not item[1].startswith("rtu."), item[1]))
    return differences


def output_ports(path):
    return re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", path.read_text(), re.M)


def check_coverage(trace_path):
    """Every output port of the top and of each tile must be in the trace."""
    ports, _ = read_trace(trace_path)
    expected = [f"rtu.{port}" for port in output_ports(Path("rtl/elda_rtu.sv"))]
    for row in range(4):
        for column in range(4):
            expected += [f"tile_{row}_{column}.{port}" for port in output_ports(Path("rtl/elda_tile.sv"))]
    missing = [port for port in expected if port not in ports]
    if missing:
        raise TraceError(f"{trace_path}: no trace of {', '.join(missing[:6])}")
    return len(expected)


def bench_verdict(log_path, status_path):
    """PASS, FAIL or CRASH, by the rule of the bench's own make target."""
    if not log_path.exists() or not status_path.exists():
        return "CRASH"
    status = status_path.read_text().strip()
    lines = [line for line in log_path.read_text(errors="replace").splitlines()
             if line and not line.startswith("- ")]
    text = "\n".join(lines)
    if status != "0" or "%Error" in text:
        return "CRASH"
    if lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text and "Assertion failed" not in text:
        return "PASS"
    return "FAIL"


def report(directory, names, runs):
    failures = []
    rows = []
    try:
        count = check_coverage(directory / "design" / "runs" / f"{runs[0]}.trace")
        print(f"survivor-trace: the trace holds all {count} output ports of the top and the tiles")
    except TraceError as error:
        failures.append(str(error))
    for name in names:
        expected = CHANGES[name]["expected"]
        print(f"\n{name}: {CHANGES[name]['change']}")
        cells = []
        any_difference = False
        any_early = False
        any_bench_failure = False
        for run in runs:
            variant_run = directory / name / "runs" / run
            design_run = directory / "design" / "runs" / run
            verdicts = [bench_verdict(path.with_suffix(".log"), path.with_suffix(".status"))
                        for path in (design_run, variant_run)]
            if verdicts[0] != "PASS":
                failures.append(f"design {run}: bench {verdicts[0]}")
            if verdicts[1] == "CRASH":
                failures.append(f"{name} {run}: the run crashed")
            any_bench_failure |= verdicts[1] == "FAIL"
            try:
                differences = compare_traces(design_run.with_suffix(".trace"), variant_run.with_suffix(".trace"))
            except TraceError as error:
                failures.append(f"{name} {run}: {error}")
                print(f"  {run:<13} bench {verdicts[1]:<5} trace error: {error}")
                cells.append("error")
                continue
            bench = "" if verdicts[1] == "PASS" else f" {verdicts[1]}"
            if not differences:
                print(f"  {run:<13} bench {verdicts[1]:<5} same")
                cells.append("same" + bench)
                continue

            # report top ports first, and mark what lies in or before the first reset
            later = [item for item in differences if item[4]]
            top = [item for item in later if not item[1].startswith("tile_")]
            tiles = [item for item in later if item[1].startswith("tile_")]
            early = [item for item in differences if not item[4]]
            any_difference |= bool(later)
            any_early |= bool(early)
            cycle, port, values, _, _ = differences[0]
            print(f"  {run:<13} bench {verdicts[1]:<5} differs from cycle {cycle} at {port} ({values}); "
                  f"after the first reset {len(top)} top and {len(tiles)} tile ports differ, "
                  f"in or before it {len(early)}")
            shown = early[:4] + top + tiles[:max(0, 12 - len(top))]
            for cycle, port, values, count, late in sorted(shown, key=lambda item: item[0]):
                extent = f", in {count} cycles" if count else ""
                phase = "" if late else "  (in or before the first reset)"
                print(f"      cycle {cycle:>6}  {port:<32} {values}{extent}{phase}")
            if len(differences) > len(shown):
                print(f"      and {len(differences) - len(shown)} more")
            if top:
                cells.append(f"{top[0][0]}{bench}")
            elif tiles:
                cells.append(f"tile:{tiles[0][0]}{bench}")
            else:
                cells.append(f"reset:{early[0][0]}{bench}")
        if expected == "killed":
            seen = "killed" if any_bench_failure and any_difference else "not killed"
            if seen != "killed":
                failures.append(f"{name}: a caught mutant shows no difference or passes every run")
        else:
            seen = "differs" if any_difference else "reset only" if any_early else "same"
            if any_bench_failure:
                failures.append(f"{name}: a survivor fails a bench run, so the change is not the sign-off's")
        rows.append((name, expected, seen, cells))

    # summary table, with the first differing cycle where a run differs
    width = max(len(run) for run in runs)
    print("\nSummary: first clk cycle at which a top port differs after the first reset, tile:CYCLE where only\n"
          "tile ports differ after it, reset:CYCLE where ports differ only in or before it")
    print(f"{'mutant':<10} {'expected':<9} {'seen':<11} " + " ".join(f"{run:>{width}}" for run in runs))
    for name, expected, seen, cells in rows:
        print(f"{name:<10} {expected:<9} {seen:<11} " + " ".join(f"{cell:>{width}}" for cell in cells))
    for name, expected, seen, _ in rows:
        if expected != "killed" and expected != seen:
            print(f"note: {name} was expected to show '{expected}' and shows '{seen}'")
    if failures:
        print("\nsurvivor-trace FAILED")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("\nsurvivor-trace done")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    apply_parser = commands.add_parser("apply")
    apply_parser.add_argument("name")
    apply_parser.add_argument("target", type=Path)
    unit_parser = commands.add_parser("unit")
    unit_parser.add_argument("name")
    unit_parser.add_argument("target", type=Path)
    unit_parser.add_argument("--keep-name", action="store_true")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("directory", type=Path)
    compare_parser.add_argument("--runs", required=True)
    compare_parser.add_argument("names", nargs="+")
    arguments = parser.parse_args()

    source = Path("rtl")
    if arguments.command in ("apply", "unit") and arguments.name not in CHANGES and arguments.name != "design":
        raise SystemExit(f"survivor_trace: unknown mutant {arguments.name}; known: {', '.join(CHANGES)}")
    if arguments.command == "apply":
        apply_changes(arguments.name, source, arguments.target)
    elif arguments.command == "unit":
        write_unit(arguments.name, source, arguments.target, arguments.keep_name)
    else:
        unknown = [name for name in arguments.names if name not in CHANGES]
        if unknown:
            raise SystemExit(f"survivor_trace: unknown mutant {', '.join(unknown)}")
        sys.exit(report(arguments.directory, arguments.names, arguments.runs.split()))


if __name__ == "__main__":
    main()
