#!/usr/bin/env python3
"""Modulo schedule of the tile test"""

# The tables in rtl/elda_tile_schedule.sv are typed in by hand from the output
# of this script. With --check-rtl it reads them back and runs them through the
# static checks and the cycle model below. A full search takes a few minutes.

import argparse
import random
import re
import sys

TEST_OPS = 22
FMA_LATENCY = 5
RCP_LATENCY = 4
# An op reads its operands into the unit's operand register, so its result
# comes one cycle after the unit's own latency.
RESULT_LATENCY = FMA_LATENCY + 1
MAX_HOLDS = 48
NODE_LIMIT = 1000000
AXES = ("x", "y", "z")

MATRIX = ["m%d%d" % (r, c) for r in range(3) for c in range(4)]
RAY = ["ox", "oy", "oz", "dx", "dy", "dz", "tmin", "tmax"]
CONSTANTS = ["negative_zero", "one"]

# Source numbering shared with the RTL
SOURCE_NEGATIVE_ZERO = 0
SOURCE_ONE = 1
SOURCE_MATRIX = 2
SOURCE_TRIANGLE_ID = 14
SOURCE_RAY = 15
SOURCE_FMA = 23
SOURCE_RCP = 26
SOURCE_HOLD = 27
SOURCE_NAMES = (["SOURCE_NEGATIVE_ZERO", "SOURCE_ONE"]
                + ["SOURCE_MATRIX + %d" % k for k in range(12)]
                + ["SOURCE_TRIANGLE_ID"]
                + ["SOURCE_RAY + %d" % k for k in range(8)]
                + ["SOURCE_FMA + %d" % k for k in range(3)]
                + ["SOURCE_RCP"]
                + ["SOURCE_HOLD + %d" % k for k in range(MAX_HOLDS)])

# Readers of the compare stage, in table order
COMPARE_READS = ["range_t", "range_tmin", "range_tmax",
                 "compare_t", "compare_u", "compare_v", "compare_s", "compare_tmax", "compare_id"]


def build_ops():
    """The 22 multiply-adds in table order as (name, a, b, c); '-' marks a negated operand."""
    ops = []
    for r, axis in enumerate(AXES):
        ops.append(("o%s0" % axis, "m%d0" % r, "ox", "m%d3" % r))
        ops.append(("o%s1" % axis, "m%d1" % r, "oy", "o%s0" % axis))
        ops.append(("o%s2" % axis, "m%d2" % r, "oz", "o%s1" % axis))
    for r, axis in enumerate(AXES):
        ops.append(("d%s0" % axis, "m%d0" % r, "dx", "negative_zero"))
        ops.append(("d%s1" % axis, "m%d1" % r, "dy", "d%s0" % axis))
        ops.append(("d%s2" % axis, "m%d2" % r, "dz", "d%s1" % axis))
    ops.append(("t", "-oz2", "rcp", "negative_zero"))
    ops.append(("u", "t", "dx2", "ox2"))
    ops.append(("v", "t", "dy2", "oy2"))
    ops.append(("s", "u", "one", "v"))
    return ops


OPS = build_ops()
OP_NAMES = [op[0] for op in OPS]
OP_INDEX = {name: k for k, name in enumerate(OP_NAMES)}
RCP_INPUT = "dz2"


def plain(value):
    return value.lstrip("-")


def interval_of(units):
    return -(-TEST_OPS // units)


def compare_reads(times):
    """(value, cycle) read by the range check and the compare stage."""
    range_time = times["t"] + RESULT_LATENCY
    compare = times["s"] + RESULT_LATENCY
    return [("t", range_time), ("tmin", range_time), ("tmax", range_time),
            ("t", compare), ("u", compare), ("v", compare), ("s", compare),
            ("tmax", compare), ("triangle_id", compare)]


# Schedule search

class Search:
    """Branch and bound over issue cycles, least storage for a given compare cycle."""

    ORDER = ["dz0", "dz1", "dz2", "rcp", "oz0", "oz1", "oz2", "t",
             "dx0", "dx1", "dx2", "ox0", "ox1", "ox2", "u",
             "dy0", "dy1", "dy2", "oy0", "oy1", "oy2", "v", "s"]

    def __init__(self, units):
        self.units = units
        self.interval = interval_of(units)
        order = self.ORDER
        self.index = {name: k for k, name in enumerate(order)}
        self.is_rcp = [name == "rcp" for name in order]
        self.predecessors = []
        for name in order:
            if name == "rcp":
                self.predecessors.append([(self.index[RCP_INPUT], RESULT_LATENCY)])
                continue
            needs = []
            for operand in OPS[OP_INDEX[name]][1:]:
                value = plain(operand)
                if value in OP_INDEX:
                    needs.append((self.index[value], RESULT_LATENCY))
                elif value == "rcp":
                    needs.append((self.index["rcp"], RCP_LATENCY))
            self.predecessors.append(needs)

        # every value with its first place, its readers and the compare reads
        readers = {}
        for name, a, b, c in OPS:
            for operand in (a, b, c):
                value = plain(operand)
                if value not in CONSTANTS:
                    readers.setdefault(value, []).append(self.index[name])
        readers.setdefault(RCP_INPUT, []).append(self.index["rcp"])
        after_t = ("t", RESULT_LATENCY)
        after_s = ("s", RESULT_LATENCY)
        fixed = {"t": [after_t, after_s], "tmin": [after_t], "tmax": [after_t, after_s],
                 "u": [after_s], "v": [after_s], "s": [after_s], "triangle_id": [after_s]}
        for value in fixed:
            readers.setdefault(value, [])
        self.values = []
        for value, users in readers.items():
            if value in MATRIX or value == "triangle_id":
                producer, end = -1, 0
            elif value in RAY:
                producer, end = -1, self.interval
            elif value == "rcp":
                producer, end = self.index["rcp"], RCP_LATENCY
            else:
                producer, end = self.index[value], RESULT_LATENCY
            extra = [(self.index[name], offset) for name, offset in fixed.get(value, [])]
            self.values.append((producer, end, users, extra))

    def latest(self, compare):
        latest = {"s": compare - RESULT_LATENCY}
        consumers = {}
        for name, a, b, c in OPS:
            for operand in (a, b, c):
                value = plain(operand)
                if value in OP_INDEX or value == "rcp":
                    consumers.setdefault(value, []).append(name)
        consumers.setdefault(RCP_INPUT, []).append("rcp")
        pending = [name for name in self.ORDER if name != "s"]
        while pending:
            for name in list(pending):
                users = consumers[name]
                if all(user in latest for user in users):
                    latency = RCP_LATENCY if name == "rcp" else RESULT_LATENCY
                    latest[name] = min(latest[user] for user in users) - latency
                    pending.remove(name)
        return [latest[name] for name in self.ORDER]

    def storage(self, times):
        """Bits of 32-bit hold registers for the cycles in times."""
        interval = self.interval
        bits = 0
        for producer, end, users, extra in self.values:
            first = end if producer < 0 else times[producer] + end
            last = first
            for user in users:
                if times[user] > last:
                    last = times[user]
            for user, offset in extra:
                if times[user] + offset > last:
                    last = times[user] + offset
            if last > first:
                bits += 32 * (-(-(last - first) // interval))
        return bits

    def capacity_ok(self, times, depth, latest, busy):
        """Hall's condition: ops confined to a cycle range fit in its free unit slots."""
        units, interval = self.units, self.interval
        left = [k for k in range(depth, len(times)) if not self.is_rcp[k]]
        for start in sorted(set(times[k] for k in left)):
            for end in sorted(set(latest[k] for k in left)):
                if end < start:
                    continue
                count = sum(1 for k in left if times[k] >= start and latest[k] <= end)
                if count == 0:
                    continue
                if end - start + 1 >= interval:
                    free = sum(units - used for used in busy)
                else:
                    free = sum(units - busy[cycle % interval] for cycle in range(start, end + 1))
                if count > free:
                    return False
        return True

    def run(self, compare, bound, first_only=False, node_limit=None):
        """Least storage below bound as ((bits, times by name) or None, whether the search was complete)."""
        latest = self.latest(compare)
        if min(latest) < 0:
            return None, True
        count = len(self.ORDER)
        times = [0] * count
        busy = [0] * self.interval
        best = [bound, None]
        nodes = [0]

        def visit(depth):
            nodes[0] += 1
            if node_limit is not None and nodes[0] > node_limit:
                return True
            for k in range(depth, count):
                start = 0
                for producer, latency in self.predecessors[k]:
                    start = max(start, times[producer] + latency)
                if start > latest[k]:
                    return False
                times[k] = start
            if depth < count and not self.capacity_ok(times, depth, latest, busy):
                return False
            bits = self.storage(times)
            if depth == count:
                if bits < best[0]:
                    best[0], best[1] = bits, list(times)
                    return first_only
                return False
            if bits >= best[0]:
                return False
            for cycle in range(times[depth], latest[depth] + 1):
                residue = cycle % self.interval
                if not self.is_rcp[depth] and busy[residue] >= self.units:
                    continue
                times[depth] = cycle
                if not self.is_rcp[depth]:
                    busy[residue] += 1
                stop = visit(depth + 1)
                if not self.is_rcp[depth]:
                    busy[residue] -= 1
                if stop:
                    return True
            return False

        visit(0)
        complete = node_limit is None or nodes[0] <= node_limit
        if best[1] is None:
            return None, complete
        return (best[0], dict(zip(self.ORDER, best[1]))), complete


def find_times(units, node_limit=NODE_LIMIT):
    """Earliest compare cycle with a schedule found, then the least storage found for it.

    Each search stops after node_limit nodes, so the result is deterministic
    but may not be the optimum; the last value says whether the storage
    search was complete.
    """
    search = Search(units)
    compare = 0
    while True:
        found, complete = search.run(compare, 1 << 30, first_only=True, node_limit=node_limit)
        if found is not None:
            break
        compare += 1
    bits, times = found
    better, complete = search.run(compare, bits, node_limit=node_limit)
    if better is not None:
        bits, times = better
    return compare, times, complete


# Units, operand order and hold registers

class Schedule:
    """A complete table: issue cycles, units, operand sources and hold registers."""

    def __init__(self, units, times, unit_of, swapped):
        self.units = units
        self.interval = interval_of(units)
        self.times = times
        self.unit_of = unit_of
        self.swapped = swapped
        self.compare = times["s"] + RESULT_LATENCY
        self.range_time = times["t"] + RESULT_LATENCY
        self.build_holds()

    def first_place(self, value):
        """(source, last cycle valid) of a value before any hold register."""
        if value in MATRIX:
            return SOURCE_MATRIX + MATRIX.index(value), 0
        if value == "triangle_id":
            return SOURCE_TRIANGLE_ID, 0
        if value in RAY:
            return SOURCE_RAY + RAY.index(value), self.interval
        if value == "rcp":
            return SOURCE_RCP, self.times["rcp"] + RCP_LATENCY
        return SOURCE_FMA + self.unit_of[value], self.times[value] + RESULT_LATENCY

    def all_reads(self):
        reads = []
        for name, a, b, c in OPS:
            for operand in (a, b, c):
                if plain(operand) not in CONSTANTS:
                    reads.append((plain(operand), self.times[name]))
        reads.append((RCP_INPUT, self.times["rcp"]))
        reads.extend(compare_reads(self.times))
        return reads

    def build_holds(self):
        """Chain hold registers, each loaded in the last cycle its source is valid."""
        last_read = {}
        for value, cycle in self.all_reads():
            last_read[value] = max(last_read.get(value, cycle), cycle)
        self.holds = []
        self.places = {}
        names = (MATRIX + ["triangle_id"] + RAY
                 + [name for name in OP_NAMES if name in last_read] + ["rcp"])
        for value in names:
            if value not in last_read:
                continue
            source, valid_until = self.first_place(value)
            places = [(source, valid_until)]
            while valid_until < last_read[value]:
                self.holds.append((source, valid_until, value))
                source = SOURCE_HOLD + len(self.holds) - 1
                valid_until += self.interval
                places.append((source, valid_until))
            self.places[value] = places
        if len(self.holds) > MAX_HOLDS:
            raise ValueError("%d hold registers, table has %d" % (len(self.holds), MAX_HOLDS))

    def source_at(self, value, cycle):
        if value == "negative_zero":
            return SOURCE_NEGATIVE_ZERO
        if value == "one":
            return SOURCE_ONE
        for source, valid_until in self.places[value]:
            if cycle <= valid_until:
                return source
        raise ValueError("%s is not held until cycle %d" % (value, cycle))

    def op_rows(self):
        """(name, cycle, unit, a, b, c, negate) with negate 1 for a and 2 for b."""
        rows = []
        for name, a, b, c in OPS:
            if self.swapped[name]:
                a, b = b, a
            cycle = self.times[name]
            negate = 1 if a.startswith("-") else 2 if b.startswith("-") else 0
            rows.append((name, cycle, self.unit_of[name],
                         self.source_at(plain(a), cycle), self.source_at(plain(b), cycle),
                         self.source_at(plain(c), cycle), negate))
        return rows

    def rcp_row(self):
        return self.times["rcp"], self.source_at(RCP_INPUT, self.times["rcp"])

    def compare_row(self):
        return [self.source_at(value, cycle) for value, cycle in compare_reads(self.times)]

    def fan_in(self):
        """Distinct terms on every unit's a, b and c inputs (a ray read in cycle 0 counts twice)."""
        terms = {}
        for name, cycle, unit, a, b, c, negate in self.op_rows():
            for port, source in enumerate((a, b, c)):
                entry = terms.setdefault((unit, port), set())
                entry.add((source, negate == port + 1))
                if cycle == 0 and SOURCE_RAY <= source < SOURCE_FMA:
                    entry.add(("next", source))
        return terms


def mux_cost(units, times, unit_of, swapped):
    terms = Schedule(units, times, unit_of, swapped).fan_in()
    sizes = [len(entry) for entry in terms.values()]
    return max(sizes), sum(sizes)


def assign_units(units, times, seed=1):
    """Local search over unit choice and a/b order for the smallest operand multiplexers."""
    interval = interval_of(units)
    by_residue = {}
    for name in OP_NAMES:
        by_residue.setdefault(times[name] % interval, []).append(name)
    generator = random.Random(seed)
    best = None
    for restart in range(40 if units > 1 else 4):
        unit_of = {}
        for residue, names in sorted(by_residue.items()):
            slots = list(range(units))
            generator.shuffle(slots)
            for name, unit in zip(names, slots):
                unit_of[name] = unit
        swapped = {name: generator.random() < 0.5 for name in OP_NAMES}
        cost = mux_cost(units, times, unit_of, swapped)
        improved = True
        while improved:
            improved = False
            moves = []
            for name in OP_NAMES:
                moves.append(("swap", name, None))
                for unit in range(units):
                    if unit != unit_of[name]:
                        moves.append(("unit", name, unit))
            for kind, name, unit in moves:
                trial_unit, trial_swap = dict(unit_of), dict(swapped)
                if kind == "swap":
                    trial_swap[name] = not trial_swap[name]
                else:
                    residue = times[name] % interval
                    other = [n for n in by_residue[residue] if trial_unit[n] == unit]
                    for n in other:
                        trial_unit[n] = trial_unit[name]
                    trial_unit[name] = unit
                trial = mux_cost(units, times, trial_unit, trial_swap)
                if trial < cost:
                    unit_of, swapped, cost = trial_unit, trial_swap, trial
                    improved = True
        if best is None or cost < best[0]:
            best = (cost, unit_of, swapped)
    return Schedule(units, times, best[1], best[2])


# Cycle model of the tile datapath

class CycleModel:
    """Runs tests through the table with symbolic values and checks every read."""

    def __init__(self, units, rows, holds, rcp, compare_sources, compare, range_time):
        self.units = units
        self.interval = interval_of(units)
        self.rows = rows
        self.holds = holds
        self.rcp = rcp
        self.compare_sources = compare_sources
        self.compare = compare
        self.range_time = range_time
        self.errors = []

    def static_checks(self):
        names = [row[0] for row in self.rows]
        if names != OP_NAMES:
            self.errors.append("op order differs from the definition")
            return
        cycle = {row[0]: row[1] for row in self.rows}
        cycle["rcp"] = self.rcp[0]
        slots = set()
        for name, time, unit, a, b, c, negate in self.rows:
            if not 0 <= unit < self.units:
                self.errors.append("%s: unit %d out of range" % (name, unit))
            slot = (unit, time % self.interval)
            if slot in slots:
                self.errors.append("%s: unit %d issues twice at residue %d" % ((name,) + slot))
            slots.add(slot)
            for operand in OPS[OP_INDEX[name]][1:]:
                value = plain(operand)
                if value in OP_INDEX and time < cycle[value] + RESULT_LATENCY:
                    self.errors.append("%s issues before %s is ready" % (name, value))
                if value == "rcp" and time < cycle["rcp"] + RCP_LATENCY:
                    self.errors.append("%s issues before the reciprocal is ready" % name)
        if self.rcp[0] < cycle[RCP_INPUT] + RESULT_LATENCY:
            self.errors.append("reciprocal issues before %s is ready" % RCP_INPUT)
        if self.compare != cycle["s"] + RESULT_LATENCY or self.range_time != cycle["t"] + RESULT_LATENCY:
            self.errors.append("compare or range cycle does not follow s and t")

    def run(self, seed, beats=4000):
        """Random leaves, triangle gaps of whole intervals, ray loads in the other cycles."""
        generator = random.Random(seed)
        interval = self.interval
        beat_at = {}
        ray_number = 0
        last_triangle = 0
        slot = 2 * interval
        while slot < beats:
            # ray load for the next leaf, sometimes in the cycle right before its first triangle
            ray_number += 1
            load = slot - generator.choice([1, 1, 2, 3, interval - 1])
            while load <= last_triangle or load in beat_at:
                load += 1
            while load >= slot:
                slot += interval
            beat_at[load] = ("ray", ray_number)
            for k in range(generator.randint(1, 5)):
                beat_at[slot] = ("triangle", (k == 0, ray_number))
                last_triangle = slot
                gap = interval * generator.choice([1, 1, 1, 2, 3])
                # loads for other tiles in between
                for extra in range(1, gap):
                    if generator.random() < 0.3 and slot + extra not in beat_at:
                        beat_at[slot + extra] = ("ray", 0)
                slot += gap
            if generator.random() < 0.5:
                slot -= interval * (slot - last_triangle > interval)
        self.simulate(beat_at, slot + self.compare + 4 * interval)

    def simulate(self, beat_at, cycles):
        fma_depth = RESULT_LATENCY
        input_register = None
        next_ray = None
        current_ray = None
        started = {}
        holds = [None] * len(self.holds)
        pipelines = [[None] * fma_depth for _ in range(self.units)]
        rcp_pipeline = [None] * RCP_LATENCY
        fma_out = [None] * self.units
        rcp_out = None
        test_number = 0
        tests = {}

        for cycle in range(cycles):
            # values visible this cycle
            def value_of(source, test, first_now):
                if source == SOURCE_NEGATIVE_ZERO:
                    return "negative_zero"
                if source == SOURCE_ONE:
                    return "one"
                if SOURCE_MATRIX <= source < SOURCE_TRIANGLE_ID + 1:
                    if input_register is None or input_register[0] != "triangle":
                        return None
                    name = (MATRIX + ["triangle_id"])[source - SOURCE_MATRIX]
                    return (name, input_register[1])
                if SOURCE_RAY <= source < SOURCE_FMA:
                    ray = next_ray if first_now else current_ray
                    return (RAY[source - SOURCE_RAY], ray)
                if SOURCE_FMA <= source < SOURCE_RCP:
                    return fma_out[source - SOURCE_FMA]
                if source == SOURCE_RCP:
                    return rcp_out
                return holds[source - SOURCE_HOLD]

            def expect(value, test):
                if value in CONSTANTS:
                    return value
                if value in MATRIX or value == "triangle_id":
                    return (value, tests[test]["triangle"])
                if value in RAY:
                    return (value, tests[test]["ray"])
                return (value, test)

            # a new test while a triangle sits in the input register
            beat = input_register
            new_test = None
            if beat is not None and beat[0] == "triangle":
                test_number += 1
                new_test = test_number
                first, ray = beat[2]
                tests[new_test] = {"triangle": beat[1], "ray": ray, "first": first}
                started[cycle] = new_test

            def test_at(offset):
                return started.get(cycle - offset)

            # operand reads of every unit
            issued = [None] * self.units
            for name, time, unit, a, b, c, negate in self.rows:
                test = test_at(time)
                if test is None:
                    continue
                if issued[unit] is not None:
                    self.errors.append("cycle %d: unit %d issues %s and %s" % (cycle, unit, issued[unit], name))
                first_now = time == 0 and tests[test]["first"]
                definition = OPS[OP_INDEX[name]]
                wanted = [plain(x) for x in definition[1:]]
                negated = [x.startswith("-") for x in definition[1:]]
                sources = [a, b, c]
                flags = [negate == 1, negate == 2, False]
                if (wanted[0], negated[0]) != (wanted[1], negated[1]):
                    got = sorted([(value_of(sources[0], test, first_now), flags[0]),
                                  (value_of(sources[1], test, first_now), flags[1])], key=repr)
                    want = sorted([(expect(wanted[0], test), negated[0]),
                                   (expect(wanted[1], test), negated[1])], key=repr)
                    ok = got == want
                else:
                    ok = True
                ok = ok and value_of(c, test, first_now) == expect(wanted[2], test)
                if not ok:
                    self.errors.append("cycle %d: %s of test %d reads a wrong operand" % (cycle, name, test))
                issued[unit] = (name, test, ok)
            rcp_in = None
            test = test_at(self.rcp[0])
            if test is not None:
                ok = value_of(self.rcp[1], test, False) == expect(RCP_INPUT, test)
                if not ok:
                    self.errors.append("cycle %d: reciprocal of test %d reads a wrong operand" % (cycle, test))
                rcp_in = ("rcp", test) if ok else "wrong"

            # compare stage reads
            for label, source, (value, offset) in zip(COMPARE_READS, self.compare_sources,
                                                      compare_reads({"t": self.range_time - RESULT_LATENCY,
                                                                     "s": self.compare - RESULT_LATENCY})):
                test = test_at(offset)
                if test is not None and value_of(source, test, False) != expect(value, test):
                    self.errors.append("cycle %d: %s of test %d reads a wrong value" % (cycle, label, test))

            # hold loads at the end of the cycle
            loads = []
            for index, (source, time, value) in enumerate(self.holds):
                test = test_at(time)
                if test is not None:
                    loads.append((index, value_of(source, test, False)))

            # clock edge
            for index, value in loads:
                holds[index] = value
            for unit in range(self.units):
                entry = issued[unit]
                result = None if entry is None else (entry[0], entry[1]) if entry[2] else "wrong"
                pipelines[unit] = [result] + pipelines[unit][:-1]
                fma_out[unit] = pipelines[unit][-1]
            rcp_pipeline = [rcp_in] + rcp_pipeline[:-1]
            rcp_out = rcp_pipeline[-1]
            if new_test is not None and tests[new_test]["first"]:
                current_ray = next_ray
            incoming = beat_at.get(cycle)
            if beat is not None and beat[0] == "ray" and beat[1] != 0:
                next_ray = beat[1]
            if incoming is None:
                input_register = None
            elif incoming[0] == "ray":
                input_register = ("ray", incoming[1])
            else:
                input_register = ("triangle", "triangle%d" % cycle, incoming[1])
        return self.errors


def model_of(schedule):
    return CycleModel(schedule.units, schedule.op_rows(), schedule.holds, schedule.rcp_row(),
                      schedule.compare_row(), schedule.compare, schedule.range_time)


def check(model, seeds=3):
    model.static_checks()
    for seed in range(seeds):
        model.run(seed)
    return model.errors


# Tables for the RTL

def source_text(source):
    return SOURCE_NAMES[source]


def print_tables(schedule, out):
    units = schedule.units
    suffix = "UNITS_%d" % units
    write = out.write
    write("  // FMA_UNITS = %d: interval %d, compare in cycle %d, %d hold registers\n"
          % (units, schedule.interval, schedule.compare, len(schedule.holds)))
    write("  localparam int COMPARE_TIME_%s = %d;\n" % (suffix, schedule.compare))
    write("  localparam int RANGE_TIME_%s = %d;\n" % (suffix, schedule.range_time))
    write("  localparam int RCP_TIME_%s = %d;\n" % (suffix, schedule.rcp_row()[0]))
    write("  localparam int RCP_SOURCE_%s = %s;\n" % (suffix, source_text(schedule.rcp_row()[1])))
    write("  localparam int HOLD_COUNT_%s = %d;\n\n" % (suffix, len(schedule.holds)))
    write("  function automatic int ops_units_%d(int op, int field);\n" % units)
    write("    case (op)\n")
    for k, (name, cycle, unit, a, b, c, negate) in enumerate(schedule.op_rows()):
        write("      %2d: return op_entry(field, %2d, %d, %s, %s, %s, %d);  // %s\n"
              % (k, cycle, unit, source_text(a), source_text(b), source_text(c), negate, name))
    write("      default: return 0;\n")
    write("    endcase\n")
    write("  endfunction\n\n")
    write("  function automatic int holds_units_%d(int hold, int field);\n" % units)
    write("    case (hold)\n")
    for k, (source, cycle, value) in enumerate(schedule.holds):
        write("      %2d: return hold_entry(field, %s, %d);  // %s\n" % (k, source_text(source), cycle, value))
    write("      default: return hold_entry(field, SOURCE_NEGATIVE_ZERO, -1);\n")
    write("    endcase\n")
    write("  endfunction\n\n")
    write("  function automatic int compare_sources_units_%d(int read);\n" % units)
    write("    case (read)\n")
    for k, (label, source) in enumerate(zip(COMPARE_READS, schedule.compare_row())):
        write("      %d: return %s;  // %s\n" % (k, source_text(source), label))
    write("      default: return SOURCE_NEGATIVE_ZERO;\n")
    write("    endcase\n")
    write("  endfunction\n\n")


# Tables read back from the RTL

def evaluate(text, constants):
    text = text.strip()
    for name, value in constants.items():
        text = re.sub(r"\b%s\b" % name, str(value), text)
    if not re.fullmatch(r"[0-9+\- ]+", text):
        raise ValueError("cannot read '%s'" % text)
    return eval(text)


def read_rtl(path, units):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    constants = {}
    for name, value in re.findall(r"localparam\s+int\s+(SOURCE_\w+)\s*=\s*([^;]+);", text):
        constants[name] = evaluate(value, constants)
    expected = {"SOURCE_NEGATIVE_ZERO": SOURCE_NEGATIVE_ZERO, "SOURCE_ONE": SOURCE_ONE,
                "SOURCE_MATRIX": SOURCE_MATRIX, "SOURCE_TRIANGLE_ID": SOURCE_TRIANGLE_ID,
                "SOURCE_RAY": SOURCE_RAY, "SOURCE_FMA": SOURCE_FMA, "SOURCE_RCP": SOURCE_RCP,
                "SOURCE_HOLD": SOURCE_HOLD}
    for name, value in expected.items():
        if constants.get(name) != value:
            raise ValueError("%s is %s in the RTL, %d here" % (name, constants.get(name), value))
    suffix = "UNITS_%d" % units

    def scalar(name):
        found = re.search(r"localparam\s+int\s+%s_%s\s*=\s*([^;]+);" % (name, suffix), text)
        if not found:
            raise ValueError("%s_%s not found" % (name, suffix))
        return evaluate(found.group(1), constants)

    def cases(name):
        found = re.search(r"function\s+automatic\s+int\s+%s_units_%d\s*\([^)]*\);(.*?)endfunction"
                          % (name, units), text, re.S)
        if not found:
            raise ValueError("function %s_units_%d not found" % (name, units))
        entries = {}
        for index, body in re.findall(r"^\s*(\d+)\s*:\s*return\s+([^;]+);", found.group(1), re.M):
            call = re.fullmatch(r"\w+\s*\(\s*field\s*,(.*)\)", body.strip(), re.S)
            if call:
                entries[int(index)] = [evaluate(item, constants) for item in call.group(1).split(",")]
            else:
                entries[int(index)] = evaluate(body, constants)
        return [entries[k] for k in sorted(entries)]

    ops = cases("ops")
    rows = [(OP_NAMES[k],) + tuple(row) for k, row in enumerate(ops)]
    holds = [(row[0], row[1], None) for row in cases("holds")]
    if len(holds) != scalar("HOLD_COUNT"):
        raise ValueError("HOLD_COUNT_%s is %d, the table has %d rows" % (suffix, scalar("HOLD_COUNT"), len(holds)))
    return {"compare": scalar("COMPARE_TIME"), "range": scalar("RANGE_TIME"),
            "rcp": (scalar("RCP_TIME"), scalar("RCP_SOURCE")), "rows": rows, "holds": holds,
            "compare_sources": cases("compare_sources")}


def check_rtl(path, units):
    """Static checks and the cycle model on the tables of one unit count in the RTL."""
    rtl = read_rtl(path, units)
    model = CycleModel(units, rtl["rows"], rtl["holds"], rtl["rcp"], rtl["compare_sources"],
                       rtl["compare"], rtl["range"])
    return rtl, check(model)


def main():
    parser = argparse.ArgumentParser(description="Find and check the tile's modulo schedule")
    parser.add_argument("--units", type=int, nargs="*", default=[1, 2, 3])
    parser.add_argument("--check-rtl", metavar="FILE", help="check the tables in this file instead of searching")
    arguments = parser.parse_args()

    passed = failed = 0
    for units in arguments.units:
        if arguments.check_rtl:
            print("FMA_UNITS = %d: checking %s" % (units, arguments.check_rtl), file=sys.stderr, flush=True)
            try:
                rtl, errors = check_rtl(arguments.check_rtl, units)
            except (ValueError, KeyError, IndexError) as error:
                rtl, errors = None, ["cannot read the table: %s" % error]
            for line in errors[:20]:
                print("  " + line, file=sys.stderr)
            if errors:
                failed += 1
            else:
                print("FMA_UNITS = %d: compare in cycle %d, %d hold registers, every read checked"
                      % (units, rtl["compare"], len(rtl["holds"])), file=sys.stderr)
                passed += 1
            continue

        print("FMA_UNITS = %d: searching" % units, file=sys.stderr, flush=True)
        compare, times, complete = find_times(units)
        schedule = assign_units(units, times)
        widest, total = mux_cost(units, times, schedule.unit_of, schedule.swapped)
        print("FMA_UNITS = %d: compare in cycle %d, %d hold registers%s, operand inputs at most %d (%d in all)"
              % (units, compare, len(schedule.holds), "" if complete else " (least found, search cut)",
                 widest, total), file=sys.stderr, flush=True)
        errors = check(model_of(schedule))
        for error in errors[:10]:
            print("  " + error, file=sys.stderr)
        if errors:
            failed += 1
        else:
            print_tables(schedule, sys.stdout)
            passed += 1
    print("%d passed, %d failed" % (passed, failed), file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
