#!/usr/bin/env python3
"""Elda-RTU top-level bench cases"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import elda_fp as fp
import elda_model as model

OUTPUT_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "bench")

# Case file layout, in 384-bit words read by tb/elda_rtu_tb.sv with $readmemh. Fields:
#   header    [15:0] leaves, [31:16] rays, [47:32] fill beats, [63:48] expected results, [71:64] phases,
#             [87:72] and [103:88] first and last leaf of the spacing rate check
#   phase     [15:0] results after which a core reset ends the phase, [31:16] first leaf, [47:32] first ray,
#             [63:48] first fill beat
#   command   [21:0] cmd_data, [47:32] fill beats taken before it is offered, [63:48] delay, [79:64] first ray,
#             [87:80] phase, [96+16w +: 16] refill beat of word w offered with it (FFFF for none)
#   ray       [255:0] ray_data, [264:256] ray ID, [287:272] leaf, [303:288] first expected result,
#             [311:304] expected results (1, or 16 mixes of old and new words), [327:312] delay, [335:328] phase,
#             [343:336] flags
#   fill beat [127:0] fill_data, [138:128] fill_addr, [159:144] commands taken before it is offered,
#             [175:160] leaves done before it is offered, [191:176] delay, [199:192] phase, [207:200] flags
#   expected  [31:0] v, [63:32] u, [95:64] t, [127:96] triangle ID, [128] found
# Delays count cycles after the record could first be offered. Mix m of a refilled slot takes word w new
# when bit w of m is set.
PHASE_BASE = 0x0001
CMD_BASE = 0x0040
RAY_BASE = 0x0800
FILL_BASE = 0x2000
EXPECT_BASE = 0x4000
CASE_WORDS = 0x8000
MAX_PHASES = CMD_BASE - PHASE_BASE
MAX_COMMANDS = RAY_BASE - CMD_BASE
MAX_RAYS = FILL_BASE - RAY_BASE
MAX_FILLS = EXPECT_BASE - FILL_BASE
MAX_EXPECTS = CASE_WORDS - EXPECT_BASE
NONE = 0xFFFF

SLOTS = model.SLOTS
RAY_IDS = 512

# Fill record flags
FILL_BURST_CHECK = 1

# Ray record flags
RAY_WAIT_COMMAND = 1

INFINITY = fp.POSITIVE_INFINITY
MINUS_INFINITY = fp.NEGATIVE_INFINITY
QUIET_NAN = fp.CANONICAL_NAN
SPECIAL_VALUES = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
                  0x00000001, 0x807FFFFF, 0x00400000, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000,
                  0x3F800000, 0xBF800000]

# Infinities and NaNs of several signs, fractions and quiet bits, then four finite values
NON_FINITE = [0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FFFFFFF, 0xFFFFFFFF,
              0x7FA00000, 0x7FC12345, 0xFF812345, 0x7F800100]
OPERAND_PROBES = NON_FINITE + [0x7F7FFFFF, 0x807FFFFF, 0x3F800000, 0x00000000]


def f32(value):
    """binary32 bits of a Python float, overflowing to infinity."""
    if math.isnan(value):
        return QUIET_NAN
    try:
        return fp.from_float(value)
    except OverflowError:
        return INFINITY if value > 0 else MINUS_INFINITY


def subtract(a, b):
    return [a[k] - b[k] for k in range(3)]


def add(a, b):
    return [a[k] + b[k] for k in range(3)]


def scale(a, s):
    return [a[k] * s for k in range(3)]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def dot(a, b):
    return sum(a[k] * b[k] for k in range(3))


def invert(columns):
    """Inverse of the 3x3 matrix whose columns are given, as rows."""
    c0, c1, c2 = columns
    determinant = dot(c0, cross(c1, c2))
    if abs(determinant) < 1e-9:
        return None
    rows = [cross(c1, c2), cross(c2, c0), cross(c0, c1)]
    return [scale(row, 1.0 / determinant) for row in rows]


def triangle_matrix(a, b, c):
    """Rows of the affine map taking a, b, c to (0,0,0), (1,0,0), (0,1,0)."""
    edge1 = subtract(b, a)
    edge2 = subtract(c, a)
    normal = cross(edge1, edge2)
    inverse = invert([edge1, edge2, normal])
    if inverse is None:
        return None
    rows = []
    for row in inverse:
        rows.append([f32(row[0]), f32(row[1]), f32(row[2]), f32(-dot(row, a))])
    return rows


def make_ray(origin, direction, tmin=0.0, tmax=None):
    return model.Ray(f32(origin[0]), f32(origin[1]), f32(origin[2]),
                     f32(direction[0]), f32(direction[1]), f32(direction[2]),
                     f32(tmin), INFINITY if tmax is None else f32(tmax))


class Scene:
    """Random triangles in a box and rays aimed at them."""

    def __init__(self, rng):
        self.rng = rng

    def vertex(self, centre, size):
        return [centre[k] + self.rng.uniform(-size, size) for k in range(3)]

    def triangle(self, centre=(0.0, 0.0, 0.0), size=4.0):
        while True:
            a = self.vertex(centre, size)
            b = add(a, [self.rng.uniform(-size, size) for _ in range(3)])
            c = add(a, [self.rng.uniform(-size, size) for _ in range(3)])
            rows = triangle_matrix(a, b, c)
            if rows is not None:
                return (a, b, c), rows

    def aimed_ray(self, vertices):
        a, b, c = vertices
        rng = self.rng
        u = rng.uniform(-0.25, 1.1)
        v = rng.uniform(-0.25, 1.1 - max(u, 0.0))
        target = add(a, add(scale(subtract(b, a), u), scale(subtract(c, a), v)))
        origin = [rng.uniform(-12.0, 12.0), rng.uniform(-12.0, 12.0), rng.uniform(-30.0, -12.0)]
        if rng.random() < 0.3:
            origin[2] = -origin[2]
        direction = subtract(target, origin)
        if rng.random() < 0.5:
            length = math.sqrt(dot(direction, direction))
            direction = scale(direction, 1.0 / length)
        tmin = 0.0 if rng.random() < 0.7 else rng.uniform(0.0, 0.5)
        tmax = None if rng.random() < 0.6 else rng.uniform(0.5, 80.0)
        return make_ray(origin, direction, tmin, tmax)


class Case:
    """One bench run: three input streams, the expected results and the phases between core resets."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.scene = Scene(self.rng)
        self.buffer = model.empty_buffer()
        self.known = [[False] * 4 for _ in range(SLOTS)]
        self.last_beat = [[-1] * 4 for _ in range(SLOTS)]
        self.last_reader = [-1] * SLOTS
        self.commands = []
        self.rays = []
        self.fills = []
        self.expects = []
        self.phases = [dict(trigger=0, first_command=0, first_ray=0, first_fill=0)]
        self.next_ray_id = 0
        self.rate_first = NONE
        self.rate_last = NONE
        self.triangle_ids = 0

    @property
    def phase(self):
        return len(self.phases) - 1

    # Triangle buffer

    def fill(self, slot, word, data, delay=0, flags=0):
        index = len(self.fills)
        address = (slot << 2) | word
        self.fills.append(dict(addr=address, data=data, wait_commands=0,
                               wait_leaves=self.last_reader[slot] + 1, delay=delay,
                               phase=self.phase, flags=flags))
        model.fill(self.buffer, address, data)
        self.known[slot][word] = True
        self.last_beat[slot][word] = index
        return index

    def word_data(self, triangle, word):
        words = model.triangle_to_words(triangle)
        data = words[word]
        if word == 3:
            # upper bits of the ID beat are ignored by the block
            data |= self.rng.getrandbits(96) << 32
        return data

    def new_id(self):
        self.triangle_ids += 1
        return self.rng.getrandbits(32) if self.rng.random() < 0.5 else self.triangle_ids

    def put_triangle(self, slot, rows, triangle_id=None, delay=0, order=None, flags=0):
        if triangle_id is None:
            triangle_id = self.new_id()
        triangle = model.Triangle(rows, triangle_id)
        words = list(order) if order is not None else [0, 1, 2, 3]
        if order is None and self.rng.random() < 0.3:
            self.rng.shuffle(words)
        first = True
        for word in words:
            self.fill(slot, word, self.word_data(triangle, word), delay if first else 0, flags if first else 0)
            first = False
        return triangle

    # Commands and rays

    def take_ray_id(self):
        ray_id = self.next_ray_id
        self.next_ray_id = (self.next_ray_id + 1) % RAY_IDS
        return ray_id

    def command(self, first_slot, triangle_count, rays, delay=0, ray_delays=None, wait_command=False,
                hazard=None, hazard_delay=0, hazard_after_earlier=False):
        """Queue a leaf command with its rays; hazard = (slot, {word: data}) refills a slot that the leaf reads.

        With hazard_after_earlier the refill waits until every earlier leaf is done, which is after this
        leaf's first read.
        """
        leaf = len(self.commands)
        slots = [(first_slot + k) % SLOTS for k in range(triangle_count)]
        for slot in slots:
            if not all(self.known[slot]):
                raise ValueError("%s: leaf %d reads slot %d before it is filled" % (self.name, leaf, slot))
        wait_fills = max(self.last_beat[slot][word] for slot in slots for word in range(4)) + 1
        command_bits = model.command_to_bits(model.Command(first_slot, triangle_count, len(rays)))
        tagged = [(self.take_ray_id(), ray) for ray in rays]

        # expected results, one set per mix of old and new words
        hazard_beats = [NONE] * 4
        if hazard is None:
            variants = [model.run_command(self.buffer, command_bits, tagged)]
        else:
            hazard_slot, new_words = hazard
            if hazard_slot not in slots:
                raise ValueError("%s: hazard slot %d not in leaf %d" % (self.name, hazard_slot, leaf))
            old_words = list(self.buffer[hazard_slot])
            variants = []
            for mix in range(16):
                for word in range(4):
                    chosen = new_words.get(word, old_words[word]) if mix >> word & 1 else old_words[word]
                    model.fill(self.buffer, (hazard_slot << 2) | word, chosen)
                variants.append(model.run_command(self.buffer, command_bits, tagged))
            for word in range(4):
                model.fill(self.buffer, (hazard_slot << 2) | word, old_words[word])

        first_ray = len(self.rays)
        for k, (ray_id, ray) in enumerate(tagged):
            expect_index = len(self.expects)
            for variant in variants:
                result = variant[k]
                self.expects.append(dict(found=result.found, tri_id=result.tri_id, t=result.t, u=result.u,
                                         v=result.v))
            self.rays.append(dict(data=model.ray_to_bits(ray), ray_id=ray_id, leaf=leaf,
                                  expect=expect_index, alternatives=len(variants),
                                  delay=ray_delays[k] if ray_delays else 0,
                                  phase=self.phase, flags=RAY_WAIT_COMMAND if wait_command else 0))

        record = dict(data=command_bits, wait_fills=wait_fills, delay=delay, first_ray=first_ray,
                      phase=self.phase, hazard=hazard_beats)
        self.commands.append(record)

        # refill beats offered together with the command
        if hazard is not None:
            hazard_slot, new_words = hazard
            wait_leaves = leaf if hazard_after_earlier else self.last_reader[hazard_slot] + 1
            first = True
            for word in sorted(new_words):
                index = self.fill(hazard_slot, word, new_words[word], hazard_delay if first else 0)
                self.fills[index]["wait_commands"] = leaf
                self.fills[index]["wait_leaves"] = wait_leaves
                hazard_beats[word] = index
                first = False
        for slot in slots:
            self.last_reader[slot] = leaf
        return leaf

    def scene_rays(self, count, triangles_vertices):
        rays = []
        for _ in range(count):
            if triangles_vertices and self.rng.random() < 0.9:
                rays.append(self.scene.aimed_ray(self.rng.choice(triangles_vertices)))
            else:
                origin = [self.rng.uniform(-10, 10) for _ in range(3)]
                direction = [self.rng.uniform(-1, 1) for _ in range(3)]
                rays.append(make_ray(origin, direction))
        return rays

    def scene_leaf(self, first_slot, triangle_count, ray_count, delay=0, ray_delays=None, wait_command=False,
                   fill_delay=0, cluster=None):
        """Fill fresh triangles into a slot range and queue a leaf that reads them."""
        centre = cluster if cluster is not None else [self.rng.uniform(-3, 3) for _ in range(3)]
        vertices = []
        for k in range(triangle_count):
            corners, rows = self.scene.triangle(centre, 3.0)
            self.put_triangle((first_slot + k) % SLOTS, rows, delay=fill_delay if k == 0 else 0)
            vertices.append(corners)
        rays = self.scene_rays(ray_count, vertices)
        return self.command(first_slot, triangle_count, rays, delay, ray_delays, wait_command)

    def reuse_rays(self, count):
        """Rays through the box that scene triangles occupy."""
        rays = []
        for _ in range(count):
            origin = [self.rng.uniform(-12, 12), self.rng.uniform(-12, 12), self.rng.uniform(-30, -12)]
            target = [self.rng.uniform(-4, 4) for _ in range(3)]
            rays.append(make_ray(origin, subtract(target, origin)))
        return rays

    def reuse_leaf(self, first_slot, triangle_count, ray_count, delay=0, wait_command=False):
        """Queue a leaf over triangles already in the buffer."""
        return self.command(first_slot, triangle_count, self.reuse_rays(ray_count), delay,
                            wait_command=wait_command)

    # Phases between core resets

    def new_phase(self, trigger, keep_first_leaf=True):
        """End the current phase at a core reset, triggered after `trigger` results of the phase."""
        current = self.phases[-1]
        current["trigger"] = trigger
        phase_commands = self.commands[current["first_command"]:]
        safe_limit = phase_commands[0]["wait_fills"] if (phase_commands and keep_first_leaf) else current["first_fill"]
        for slot in range(SLOTS):
            for word in range(4):
                beat = self.last_beat[slot][word]
                if beat >= max(safe_limit, current["first_fill"]) or (beat >= current["first_fill"] and not keep_first_leaf):
                    self.known[slot][word] = False
        self.phases.append(dict(trigger=0, first_command=len(self.commands), first_ray=len(self.rays),
                                first_fill=len(self.fills)))

    def forget_buffer(self):
        """Random traffic before the first reset may have written any word."""
        for slot in range(SLOTS):
            self.known[slot] = [False] * 4

    # Output

    def check(self):
        limits = [(len(self.commands), MAX_COMMANDS, "commands"), (len(self.rays), MAX_RAYS, "rays"),
                  (len(self.fills), MAX_FILLS, "fills"), (len(self.expects), MAX_EXPECTS, "expects"),
                  (len(self.phases), MAX_PHASES, "phases")]
        for count, limit, what in limits:
            if count > limit:
                raise ValueError("%s: %d %s, at most %d" % (self.name, count, what, limit))

    def lines(self):
        self.check()
        yield "// Generated by model/gen_cases.py, do not edit"
        yield "// %s: %d leaves, %d rays, %d fill beats, %d expected results, %d phases" % (
            self.name, len(self.commands), len(self.rays), len(self.fills), len(self.expects), len(self.phases))

        header = (len(self.commands) | len(self.rays) << 16 | len(self.fills) << 32 | len(self.expects) << 48
                  | len(self.phases) << 64 | self.rate_first << 72 | self.rate_last << 88)
        yield "@%x" % 0
        yield "%x" % header

        yield "@%x" % PHASE_BASE
        for phase in self.phases:
            yield "%x" % (phase["trigger"] | phase["first_command"] << 16 | phase["first_ray"] << 32
                          | phase["first_fill"] << 48)

        yield "@%x" % CMD_BASE
        for command in self.commands:
            value = (command["data"] | command["wait_fills"] << 32 | command["delay"] << 48
                     | command["first_ray"] << 64 | command["phase"] << 80)
            for word in range(4):
                value |= command["hazard"][word] << (96 + 16 * word)
            yield "%x" % value

        yield "@%x" % RAY_BASE
        for ray in self.rays:
            yield "%x" % (ray["data"] | ray["ray_id"] << 256 | ray["leaf"] << 272 | ray["expect"] << 288
                          | ray["alternatives"] << 304 | ray["delay"] << 312 | ray["phase"] << 328
                          | ray["flags"] << 336)

        yield "@%x" % FILL_BASE
        for beat in self.fills:
            yield "%x" % (beat["data"] | beat["addr"] << 128 | beat["wait_commands"] << 144
                          | beat["wait_leaves"] << 160 | beat["delay"] << 176 | beat["phase"] << 192
                          | beat["flags"] << 200)

        yield "@%x" % EXPECT_BASE
        for expect in self.expects:
            yield "%x" % (expect["v"] | expect["u"] << 32 | expect["t"] << 64 | expect["tri_id"] << 96
                          | expect["found"] << 128)

    def write(self, directory):
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            for line in self.lines():
                handle.write(line + "\n")
        hits = sum(expect["found"] for expect in self.expects)
        print("%-14s %4d leaves %5d rays %5d beats %5d expected (%d hits)" % (
            self.name, len(self.commands), len(self.rays), len(self.fills), len(self.expects), hits))


# Runs

def workload():
    case = Case("workload", 101)
    slot = 0
    for leaf in range(30):
        count = case.rng.randint(2, 8)
        case.scene_leaf(slot, count, 16)
        slot += count
    return case


def random_run(seed):
    case = Case("random_%d" % seed, 1000 + seed)
    rng = case.rng
    slot = rng.randrange(SLOTS)
    previous = None
    for leaf in range(48):
        rays = rng.randint(1, 16)
        delay = rng.choice([0, 0, 0, 3, 12])
        wait_command = rng.random() < 0.5
        if previous is not None and rng.random() < 0.2:
            # read the previous range again
            case.reuse_leaf(previous[0], previous[1], rays, delay, wait_command)
            continue
        count = rng.choice([1, 1, 2, 3, 4, 5, 6, 8, 10, 13])
        case.scene_leaf(slot, count, rays, delay=delay, wait_command=wait_command,
                        fill_delay=rng.choice([0, 0, 5]))
        previous = (slot, count)
        slot = (slot + count + rng.choice([0, 0, 1, 7])) % SLOTS
        if rng.random() < 0.2:
            # refill a recently read range, after its readers finish
            slot = (slot - rng.randint(8, 30)) % SLOTS
    return case


def spacing():
    case = Case("spacing", 303)
    rng = case.rng
    slot = 0

    # one-triangle leaves back to back for the rate check
    first = len(case.commands)
    for leaf in range(16):
        case.scene_leaf(slot, 1, 16)
        slot += 1
    case.rate_first = first + 2
    case.rate_last = len(case.commands) - 1

    # next leaf ready at every offset against the previous leaf's reads
    for gap in range(23):
        count = 1 + gap % 3
        rays = 16 if gap % 4 else rng.randint(1, 16)
        delays = [gap] + [0] * (rays - 1)
        case.scene_leaf(slot, count, rays, ray_delays=delays)
        slot += count

    # one-ray one-triangle leaves, and a one-triangle leaf after long ones
    for gap in range(11):
        case.scene_leaf(slot, 1, 1, ray_delays=[gap])
        slot += 1
    for count in (5, 1, 7, 1, 1, 2, 1):
        case.scene_leaf(slot, count, 16)
        slot += count
    return case


def partial():
    case = Case("partial", 404)
    rng = case.rng
    slot = 0
    sizes = list(range(1, 16))
    rng.shuffle(sizes)
    for size in sizes:
        # a full leaf, a partial one straight after it, and back to full
        case.scene_leaf(slot, rng.randint(4, 8), 16)
        slot += 8
        case.scene_leaf(slot, rng.randint(1, 3), size)
        slot += 3
        case.scene_leaf(slot, rng.randint(1, 2), 16)
        slot += 2
        slot %= SLOTS
    # partial after partial, growing and shrinking
    for size in (4, 12, 1, 15, 8, 2, 16, 3):
        case.scene_leaf(slot, rng.randint(1, 4), size)
        slot = (slot + 4) % SLOTS
    return case


def backpressure():
    case = Case("backpressure", 505)
    rng = case.rng
    slot = 0
    for leaf in range(24):
        count = rng.randint(1, 4)
        case.scene_leaf(slot, count, rng.choice([16, 16, 16, 5, 11]))
        slot += count
    case.new_phase(trigger=0)

    # group 1: short full leaves behind a held hit port, so that every tile has results in its hop and queue
    for leaf in range(12):
        count = 2 if leaf % 4 == 3 else 1
        case.scene_leaf(slot, count, 16)
        slot += count
    return case


def extremes():
    case = Case("extremes", 606)
    rng = case.rng

    # every slot, then the all-ones command: 16 rays, 512 triangles from slot 511
    vertices = []
    for slot in range(SLOTS):
        corners, rows = case.scene.triangle([0.0, 0.0, 0.0], 4.0)
        case.put_triangle(slot, rows)
        vertices.append(corners)

    def leaf(first_slot, triangle_count, ray_count):
        slots = [(first_slot + k) % SLOTS for k in range(triangle_count)]
        return case.command(first_slot, triangle_count, case.scene_rays(ray_count, [vertices[k] for k in slots]))

    leaf(0, 1, 1)
    leaf(511, 1, 16)
    leaf(511, 2, 1)
    leaf(510, 3, 16)
    leaf(0, 1, 16)
    everything = case.command(511, 512, case.reuse_rays(16))
    assert case.commands[everything]["data"] == 0x3FFFFF

    # queue full of the smallest commands, with wrapping ranges
    for k in range(12):
        leaf((505 + 3 * k) % SLOTS, rng.choice([1, 4, 9]), rng.choice([1, 16]))
    return case


def fill_run():
    case = Case("fill", 707)
    rng = case.rng

    # reads straight after fills
    for k in range(4):
        case.scene_leaf(8 * k, rng.randint(1, 4), 16)

    # a burst into an empty write buffer
    case.scene_leaf(40, 2, 4)
    corners, rows = case.scene.triangle()
    case.put_triangle(44, rows, order=[0, 1, 2, 3], flags=FILL_BURST_CHECK)
    case.command(44, 1, case.scene_rays(8, [corners]))

    # refill beats offered in the cycles around the command
    slot = 64
    for offset in range(8):
        corners_a, rows_a = case.scene.triangle()
        corners_b, rows_b = case.scene.triangle(corners_a[0], 1.0)
        case.put_triangle(slot, rows_a)
        case.put_triangle(slot + 1, rows_b)
        new_triangle = model.Triangle(rows_b, case.new_id())
        words = {word: case.word_data(new_triangle, word) for word in range(4)}
        if offset >= 6:
            del words[rng.randrange(4)]
        rays = case.scene_rays(16, [corners_a, corners_b])
        case.command(slot, 2, rays, delay=offset % 5, hazard=(slot, words), hazard_delay=max(0, 2 - offset % 5))
        slot += 2

    # refill of a slot that a long leaf reads late, and one that it read early; the refilled
    # triangle stands in front of the others so that its words decide the results
    for late in (True, False):
        base = 100 if late else 140
        target = base + (20 if late else 0)
        vertices = []
        for k in range(24):
            if base + k == target:
                corners = ([-5.0, -5.0, -8.0], [6.0, -5.0, -8.5], [-5.0, 6.0, -7.5])
                rows = triangle_matrix(*corners)
            else:
                corners, rows = case.scene.triangle([0.0, 0.0, 0.0], 3.0)
            case.put_triangle(base + k, rows)
            vertices.append(corners)
        rows = triangle_matrix([-4.0, -6.0, -7.0], [7.0, -4.0, -7.5], [-6.0, 5.0, -6.5])
        new_triangle = model.Triangle(rows, case.new_id())
        words = {word: case.word_data(new_triangle, word) for word in range(4)}
        rays = case.scene_rays(8, [vertices[target - base]]) + case.scene_rays(8, vertices)
        case.command(base, 24, rays, hazard=(target, words), hazard_after_earlier=not late)
        # the next leaf over the same slot sees the new words
        case.command(target, 1, case.scene_rays(16, [vertices[target - base]]))

    # four beats to one word, the last one stays
    corners, rows = case.scene.triangle()
    case.put_triangle(200, rows)
    for k in range(4):
        corners, rows = case.scene.triangle(corners[0], 2.0)
        triangle = model.Triangle(rows, case.new_id())
        case.fill(200, k % 3, case.word_data(triangle, k % 3))
        case.fill(200, 3, case.word_data(triangle, 3))
    case.command(200, 1, case.scene_rays(16, [corners]))

    # fills to both banks while a long leaf reads bank 0
    vertices = []
    for k in range(30):
        corners, rows = case.scene.triangle()
        case.put_triangle(160 + k, rows)
        vertices.append(corners)
    case.command(160, 30, case.scene_rays(16, vertices))
    for k in range(6):
        case.scene_leaf(300 + 20 * k if k % 2 else 220 + 5 * k, 4, 16)

    # A stream of beats, one per cycle, into the bank that a long leaf reads, so that reads keep
    # delaying writes and credits come home late. A leaf then reads every streamed slot.
    vertices = []
    for k in range(92):
        corners, rows = case.scene.triangle()
        case.put_triangle(420 + k, rows)
        vertices.append(corners)
    long_leaf = case.command(420, 92, case.scene_rays(16, vertices))
    stream_first = len(case.fills)
    vertices = []
    for repeat in range(2):
        for k in range(44):
            corners, rows = case.scene.triangle()
            case.put_triangle(256 + k, rows, order=[0, 1, 2, 3])
            if repeat == 1:
                vertices.append(corners)
    for beat in case.fills[stream_first:]:
        beat["wait_commands"] = long_leaf + 1
        beat["wait_leaves"] = long_leaf
    case.command(256, 44, case.scene_rays(16, vertices))
    return case


def specials():
    case = Case("specials", 808)
    rng = case.rng

    def axis_rows(x0, y0, z0, scale_x=1.0, scale_y=1.0):
        return [[f32(scale_x), 0, 0, f32(-x0 * scale_x)],
                [0, f32(scale_y), 0, f32(-y0 * scale_y)],
                [0, 0, f32(1.0), f32(-z0)]]

    def ray(origin, direction, tmin=0, tmax=INFINITY):
        words = [origin[0], origin[1], origin[2], direction[0], direction[1], direction[2], tmin, tmax]
        return model.Ray(*[word if isinstance(word, int) else f32(word) for word in words])

    def spot(k):
        """A point inside the unit triangle, different for each tile."""
        return 0.03125 + 0.03125 * (k % 4), 0.0625 + 0.046875 * (k // 4)

    slot = 0

    # equal t, different IDs, in both orders; equal t and equal ID keeps the first
    pairs = [(9, 4), (4, 9), (7, 7), (0xFFFFFFFF, 0x80000000), (3, 3)]
    for first_id, second_id in pairs:
        case.put_triangle(slot, axis_rows(0.0, 0.0, 5.0), first_id)
        case.put_triangle(slot + 1, axis_rows(-0.25, -0.125, 5.0, 0.5, 0.5), second_id)
        case.put_triangle(slot + 2, axis_rows(0.0, 0.0, 9.0), 1)
        rays = []
        for k in range(16):
            x, y = spot(k)
            rays.append([ray([x, y, 0.0], [0.0, 0.0, 1.0]), ray([x, y, 0.0], [0.0, 0.0, 0.5]),
                         ray([x, y, -1.0], [0.0, 0.0, 2.0]), ray([x, y, 10.0], [0.0, 0.0, -1.0])][k % 4])
        case.command(slot, 3, rays)
        slot += 3

    # t exactly at tmin and tmax, and one step either side
    case.put_triangle(slot, axis_rows(0.0, 0.0, 4.0), 21)
    triangle = model.leaf_triangles(case.buffer, model.Command(slot, 1, 1))[0]
    bounds = [lambda t: (t, INFINITY), lambda t: (t - 1, INFINITY), lambda t: (0, t), lambda t: (0, t + 1),
              lambda t: (t - 1, t + 1), lambda t: (t, t)]
    for bound in bounds:
        rays = []
        for k in range(16):
            x, y = spot(k)
            probe = ray([x, y, 0.0], [0.0, 0.0, 1.5 + 0.0625 * k])
            tmin, tmax = bound(model.intersect(triangle, probe).t)
            rays.append(probe._replace(tmin=tmin, tmax=tmax))
        case.command(slot, 1, rays)
    slot += 1

    # d'z = 0, signed zeros, infinities, NaNs and subnormals in the ray, each in every tile
    case.put_triangle(slot, axis_rows(0.0, 0.0, 3.0), 31)
    case.put_triangle(slot + 1, axis_rows(-1.0, -1.0, 6.0, 0.25, 0.25), 32)
    patterns = [
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 0.0]),
        lambda x, y: ray([x, y, 0.0], [1.0, 0.0, 0x80000000]),
        lambda x, y: ray([x, y, 3.0], [0.0, 0.0, 0.0], tmin=-1.0),
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 0x00000001]),
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 0x807FFFFF]),
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, INFINITY]),
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, INFINITY], tmin=-1.0),
        lambda x, y: ray([x, y, 0.0], [0.25, 0.0, QUIET_NAN], tmin=-1.0),
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 0xFF800001], tmin=MINUS_INFINITY),
        lambda x, y: ray([x, y, MINUS_INFINITY], [0.0, 0.0, 1.0]),
        lambda x, y: ray([QUIET_NAN, y, 0.0], [0.0, 0.0, 1.0]),
        lambda x, y: ray([x, y, 0.0], [0.0, 0xFFC00001, 1.0]),
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 1.0], tmax=0x7FC12345),
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 1.0], tmax=0x00000003),
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 1.0], tmin=0x80000001),
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 1.0], tmin=MINUS_INFINITY, tmax=QUIET_NAN),
        lambda x, y: ray([0x00000001, 0x80000001, 0.0], [x, y, 1.0]),
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 1e-30]),
        lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 1e30]),
        lambda x, y: ray([x, y, 3.0], [0.0, 0.0, 0x80000000], tmin=MINUS_INFINITY),
    ]
    for pattern in patterns:
        case.command(slot, 2, [pattern(*spot(k)) for k in range(16)])
    slot += 2

    # d'z overflows to -inf and +inf with o'z, d'x and d'y finite: rcp gives -0 and +0, a hit at t = -0 and +0
    for row2 in ([f32(-1e30), 0, f32(1.0), f32(-3.0)], [f32(1e30), 0, f32(1.0), f32(-3.0)]):
        case.put_triangle(slot, [[0, 0, 0, f32(0.25)], [0, 0, 0, f32(0.5)], row2], 61)
        rays = [ray([0.0, 0.0, -0.25 * k], [1e30, 1e30, 1.0], tmin=-1.0) for k in range(16)]
        case.command(slot, 1, rays)
        slot += 1

    # specials in the matrix: NaN, infinity, subnormal, overflow and underflow of products
    special_rows = [
        [[QUIET_NAN, 0, 0, 0], [0, f32(1.0), 0, 0], [0, 0, f32(1.0), f32(-2.0)]],
        [[f32(1.0), 0, 0, 0], [0, f32(1.0), 0, 0], [0, 0, INFINITY, f32(-2.0)]],
        [[0x00000001, 0, 0, f32(0.25)], [0, 0x80400000, 0, f32(0.25)], [0, 0, f32(1.0), f32(-2.0)]],
        [[f32(1e30), 0, 0, 0], [0, f32(1.0), 0, 0], [0, 0, f32(1e30), f32(-2.0)]],
        [[f32(1e-30), 0, 0, f32(0.125)], [0, f32(1e-30), 0, f32(0.125)], [0, 0, f32(1e-30), f32(-1e-30)]],
        [[0, 0, 0, f32(0.5)], [0, 0, 0, f32(0.25)], [0, 0, 0, f32(-1.0)]],
    ]
    for k, rows in enumerate(special_rows):
        case.put_triangle(slot + k, rows, 40 + k)
    probes = [lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 1.0]),
              lambda x, y: ray([1e-10, y + 0.25, -3.0], [0.0, 0.0, 4.0]),
              lambda x, y: ray([x, y, 1e30], [0.0, 0.0, -1e30]),
              lambda x, y: ray([1e20, 1e20, -1.0], [x, y, 1.0]),
              lambda x, y: ray([x, y, 0.0], [0.0, 0.0, 1e-30])]
    for probe in probes:
        case.command(slot, len(special_rows), [probe(*spot(k)) for k in range(16)])
    slot += len(special_rows)

    # random special values scattered into ordinary rays and triangles
    for leaf in range(12):
        vertices = []
        count = rng.randint(2, 6)
        for k in range(count):
            corners, rows = case.scene.triangle()
            if rng.random() < 0.5:
                r, c = rng.randrange(3), rng.randrange(4)
                rows[r][c] = rng.choice(SPECIAL_VALUES)
            case.put_triangle(slot + k, rows, rng.choice([5, 6, case.new_id()]))
            vertices.append(corners)
        rays = []
        for ray_value in case.scene_rays(16, vertices):
            words = list(ray_value)
            if rng.random() < 0.6:
                words[rng.randrange(8)] = rng.choice(SPECIAL_VALUES)
            rays.append(model.Ray(*words))
        case.command(slot, count, rays)
        slot += count

    # equal t from repeated triangles with different IDs in one leaf
    corners, rows = case.scene.triangle()
    for k, triangle_id in enumerate([50, 12, 50, 12, 3, 80]):
        case.put_triangle(slot + k, [list(row) for row in rows], triangle_id)
    case.command(slot, 6, case.scene_rays(16, [corners]))
    slot += 6

    # hits exactly on a vertex or an edge, with u, v or t a signed zero, from both sides of the plane
    case.put_triangle(slot, axis_rows(0.0, 0.0, 3.0), 74)
    zeros = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF]
    edges = [(0, 0), (0, 0), (0, 0), (f32(0.25), 0), (0, f32(0.5)), (f32(1.0), 0), (0, f32(1.0)),
             (f32(0.5), f32(0.5))]
    rays = []
    for index in range(64):
        origin_x, origin_y = edges[index % len(edges)]
        if origin_x == 0:
            origin_x = rng.choice(zeros)
        if origin_y == 0:
            origin_y = rng.choice(zeros)
        direction = [rng.choice(zeros), rng.choice(zeros), f32(rng.choice([0.5, -0.5, 1.0, -1.0]))]
        if index % 4 == 3:
            # o'z = 0, so t is a signed zero inside a range that starts below it
            rays.append(model.Ray(origin_x, origin_y, f32(3.0), *direction, f32(-1.0), INFINITY))
        else:
            rays.append(model.Ray(origin_x, origin_y, rng.choice(zeros), *direction, f32(-10.0), INFINITY))
    for start in range(0, len(rays), 16):
        case.command(slot, 1, rays[start:start + 16])
    slot += 1

    # Each triangle below ignores one ray axis: its column of the matrix is zero. A NaN or an infinity on that
    # axis then meets only zero partners, so the correct result is a NaN and a miss, while a unit that read the
    # operand as a finite number would find a zero product and a hit.
    def zero_column_rows(column):
        depth = 3.0 + column
        rows = [[0, 0, 0, f32(0.125 - depth)], [0, 0, 0, f32(0.25)], [0, 0, 0, f32(-depth)]]
        rows[0][(column + 2) % 3] = f32(1.0)
        rows[2][(column + 1) % 3] = f32(1.0)
        return rows

    def axis_ray(k, blank_axis=None):
        scale = 1.0 + 0.0625 * k
        words = [0, 0, 0, f32(scale), f32(scale), f32(scale), 0, INFINITY]
        if blank_axis is not None:
            words[3 + blank_axis] = 0
        return model.Ray(*words)

    # every ray component takes each probe value in every tile, against all three triangles
    for column in range(3):
        case.put_triangle(slot + column, zero_column_rows(column), 70 + column)
    for field in range(6):
        for rotation in range(len(OPERAND_PROBES)):
            rays = []
            for k in range(16):
                words = list(axis_ray(k))
                words[field] = OPERAND_PROBES[(k + rotation) % len(OPERAND_PROBES)]
                rays.append(model.Ray(*words))
            case.command(slot, 3, rays)
    slot += 3

    # every matrix element takes each non-finite value, with the ray's own zero on that axis
    for column in range(3):
        first_slot = slot
        for value in NON_FINITE:
            for row in range(3):
                for element in (column, 3):
                    rows = zero_column_rows(column)
                    rows[row][element] = value
                    case.put_triangle(slot, rows)
                    slot += 1
        case.command(first_slot, slot - first_slot, [axis_ray(k, column) for k in range(16)])

    # reciprocal of huge, infinite and NaN d'z around the flush to zero, with o'z scaling t into range
    case.put_triangle(slot, [[0, 0, 0, f32(0.25)], [0, 0, 0, f32(0.25)], [0, 0, f32(1.0), 0]], 73)
    divisors = [sign | exponent << 23 | fraction for exponent in (249, 250, 251, 252, 253, 254)
                for fraction in (0, 0x7FFFFF, 0x2AAAAA) for sign in (0, 0x80000000)]
    divisors += [0x7F800000, 0xFF800000, 0x7FC00000, 0xFF800001, 0x7FFFFFFF, 0x00000000, 0x80000000,
                 0x00000001, 0x807FFFFF, 0x00800000, 0x7E800000, 0xFE7FFFFF]
    rays = []
    for index, divisor in enumerate(divisors):
        magnitude = 0x3F800000 if index % 2 == 0 else 0x49800000
        origin_z = magnitude | (~divisor & 0x80000000)
        tmin = 0 if index % 3 else f32(-1.0)
        rays.append(model.Ray(0, 0, origin_z, 0, 0, divisor, tmin, INFINITY))
    for start in range(0, len(rays), 16):
        case.command(slot, 1, rays[start:start + 16])
    slot += 1
    assert slot <= SLOTS
    return case


def reset_core():
    case = Case("reset_core", 909)
    rng = case.rng

    # phase 0: traffic that is cut by a minimum-length reset with valids held across it
    slot = 0
    for leaf in range(10):
        count = rng.randint(2, 6)
        case.scene_leaf(slot, count, 16 if leaf % 3 else rng.randint(1, 15))
        slot += count
    kept_first = case.commands[0]["data"]
    case.new_phase(trigger=20)

    # phase 1: reuse the first leaf's slots (kept through the reset), then new traffic
    first_slot = kept_first & 0x1FF
    kept_count = ((kept_first >> 9) & 0x1FF) + 1
    case.reuse_leaf(first_slot, kept_count, 16)
    for leaf in range(8):
        count = rng.randint(2, 6)
        case.scene_leaf(slot, count, 16)
        slot += count
    case.new_phase(trigger=24)

    # phase 2: cut by a long reset with APB accesses during it
    for leaf in range(8):
        count = rng.randint(2, 6)
        case.scene_leaf(slot, count, rng.randint(8, 16))
        slot += count
    case.new_phase(trigger=16)

    # phase 3: fills the slots of the reset sweep, then ends at a reset with valids held
    sweep_slot = slot
    case.put_triangle(sweep_slot, [[f32(1.0), 0, 0, 0], [0, f32(1.0), 0, 0], [0, 0, f32(1.0), f32(-5.0)]], 90)
    sweep_vertices = []
    for k in range(1, 8):
        corners, rows = case.scene.triangle()
        case.put_triangle(sweep_slot + k, rows)
        sweep_vertices.append(corners)
    case.command(sweep_slot, 8, case.scene_rays(16, sweep_vertices))
    slot += 8
    for leaf in range(7):
        count = rng.randint(1, 5)
        case.scene_leaf(slot, count, rng.randint(1, 16))
        slot += count
    case.new_phase(trigger=20)

    # phases 4 to 15: a one-ray leaf that starts in the first issue slot after the reset, and a long one-ray
    # leaf whose tests in tile 0 the next reset cuts, at each offset within the interval
    for step in range(12):
        quick = model.Ray(f32(0.25), f32(0.375 - 0.0078125 * step), 0, 0, 0, f32(1.0), 0, INFINITY)
        case.command(sweep_slot, 1, [quick])
        case.command(sweep_slot + 1, 7, case.scene_rays(1, sweep_vertices))
        if step < 11:
            case.new_phase(trigger=1)

    # the last phase runs to the end
    for leaf in range(4):
        count = rng.randint(1, 5)
        case.scene_leaf(slot, count, rng.randint(1, 16))
        slot += count
    return case


def reset_apb():
    case = Case("reset_apb", 1010)
    rng = case.rng
    slot = 0
    for leaf in range(170):
        count = rng.randint(1, 5)
        case.scene_leaf(slot % SLOTS, count, rng.randint(1, 16), delay=rng.choice([0, 10, 40]))
        slot += count
    return case


def reset_both():
    case = Case("reset_both", 1111)
    rng = case.rng
    case.forget_buffer()
    slot = 0
    for phase in range(4):
        for leaf in range(7):
            count = rng.randint(1, 5)
            case.scene_leaf(slot, count, rng.randint(4, 16))
            slot += count
        if phase < 3:
            case.new_phase(trigger=20)
    return case


def apb():
    case = Case("apb", 1212)
    rng = case.rng
    slot = 0

    # group 0: counted traffic
    for leaf in range(4):
        count = rng.randint(1, 4)
        case.scene_leaf(slot, count, rng.randint(1, 16))
        slot += count
    case.new_phase(trigger=0)

    # group 1: a long leaf paused during its reads, and the leaf behind it
    case.scene_leaf(slot, 40, 16)
    slot += 40
    case.scene_leaf(slot, 2, 16)
    slot += 2
    case.new_phase(trigger=0)

    # group 2: leaves queued while disabled
    for leaf in range(4):
        case.scene_leaf(slot, 2, rng.randint(4, 16))
        slot += 2
    case.new_phase(trigger=0)

    # group 3: results held at the hit port
    for leaf in range(3):
        case.scene_leaf(slot, 2, 16)
        slot += 2
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the top-level bench cases")
    parser.add_argument("--output", default=OUTPUT_DIRECTORY)
    parser.add_argument("--seed", type=int, action="append", help="random run seeds (default 1)")
    parser.add_argument("runs", nargs="*", help="runs to write (default all)")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    seeds = arguments.seed or [1]
    builders = {
        "workload": workload,
        "spacing": spacing,
        "partial": partial,
        "backpressure": backpressure,
        "extremes": extremes,
        "fill": fill_run,
        "specials": specials,
        "reset_core": reset_core,
        "reset_apb": reset_apb,
        "reset_both": reset_both,
        "apb": apb,
    }
    for seed in seeds:
        builders["random_%d" % seed] = lambda seed=seed: random_run(seed)
    names = arguments.runs or list(builders)
    for name in names:
        builders[name]().write(arguments.output)


if __name__ == "__main__":
    main()
