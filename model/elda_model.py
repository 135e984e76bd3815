#!/usr/bin/env python3
"""Elda-RTU reference model"""

import argparse
import os
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import elda_fp as fp

SLOTS = 512
WORDS_PER_SLOT = 4
MAX_RAYS = 16
MAX_TRIANGLES = 512
AXES = ("x", "y", "z")

Ray = namedtuple("Ray", "ox oy oz dx dy dz tmin tmax")
Triangle = namedtuple("Triangle", "matrix id")
Operation = namedtuple("Operation", "name a b c result")
TestResult = namedtuple("TestResult", "origin direction r t u v s candidate operations")
Record = namedtuple("Record", "found id t u v")
LeafResult = namedtuple("LeafResult", "tile ray_id found tri_id t u v")
Command = namedtuple("Command", "first_slot triangle_count ray_count")


# Packing of ports and buses

def ray_from_bits(value):
    """Split ray_data ({tmax, tmin, dz, dy, dx, oz, oy, ox}, ox in bits 31:0)."""
    words = [(value >> (32 * k)) & 0xFFFFFFFF for k in range(8)]
    return Ray(*words)


def ray_to_bits(ray):
    value = 0
    for k, word in enumerate(ray):
        value |= (word & 0xFFFFFFFF) << (32 * k)
    return value


def row_from_word(word):
    """Split a 128-bit matrix row {m3, m2, m1, m0} into [m0, m1, m2, m3]."""
    return [(word >> (32 * k)) & 0xFFFFFFFF for k in range(4)]


def row_to_word(row):
    word = 0
    for k, element in enumerate(row):
        word |= (element & 0xFFFFFFFF) << (32 * k)
    return word


def triangle_from_words(words):
    """Build a triangle from the four words of a slot (rows 0 to 2, then the ID word)."""
    matrix = [row_from_word(words[r]) for r in range(3)]
    return Triangle(matrix, words[3] & 0xFFFFFFFF)


def triangle_to_words(triangle):
    words = [row_to_word(triangle.matrix[r]) for r in range(3)]
    words.append(triangle.id & 0xFFFFFFFF)
    return words


def command_from_bits(value):
    """Decode cmd_data: [8:0] first slot, [17:9] triangles - 1, [21:18] rays - 1."""
    first_slot = value & 0x1FF
    triangle_count = ((value >> 9) & 0x1FF) + 1
    ray_count = ((value >> 18) & 0xF) + 1
    return Command(first_slot, triangle_count, ray_count)


def command_to_bits(command):
    first_slot, triangle_count, ray_count = command
    if not 1 <= triangle_count <= MAX_TRIANGLES or not 1 <= ray_count <= MAX_RAYS:
        raise ValueError("command counts out of range: %r" % (command,))
    return (first_slot & 0x1FF) | ((triangle_count - 1) << 9) | ((ray_count - 1) << 18)


# Triangle buffer

def empty_buffer():
    return [[0] * WORDS_PER_SLOT for _ in range(SLOTS)]


def fill(buffer, fill_addr, fill_data):
    """Apply one fill beat. Word 3 keeps only the ID in fill_data[31:0]."""
    slot = (fill_addr >> 2) & 0x1FF
    word = fill_addr & 0x3
    if word == 3:
        buffer[slot][word] = fill_data & 0xFFFFFFFF
    else:
        buffer[slot][word] = fill_data & ((1 << 128) - 1)


def leaf_slots(command):
    return [(command.first_slot + k) % SLOTS for k in range(command.triangle_count)]


def leaf_triangles(buffer, command):
    return [triangle_from_words(buffer[slot]) for slot in leaf_slots(command)]


# One test

def intersect(triangle, ray):
    """Test one triangle against one ray, keeping every operation in the order of its definition."""
    matrix = triangle.matrix
    operations = []

    def multiply_add(name, a, b, c):
        result = fp.fma(a, b, c)
        operations.append(Operation(name, a, b, c, result))
        return result

    # transform origin and direction
    origin = []
    direction = []
    for r, axis in enumerate(AXES):
        value = multiply_add("o%s0" % axis, matrix[r][0], ray.ox, matrix[r][3])
        value = multiply_add("o%s1" % axis, matrix[r][1], ray.oy, value)
        value = multiply_add("o%s2" % axis, matrix[r][2], ray.oz, value)
        origin.append(value)
    for r, axis in enumerate(AXES):
        value = multiply_add("d%s0" % axis, matrix[r][0], ray.dx, fp.NEGATIVE_ZERO)
        value = multiply_add("d%s1" % axis, matrix[r][1], ray.dy, value)
        value = multiply_add("d%s2" % axis, matrix[r][2], ray.dz, value)
        direction.append(value)

    # distance and barycentrics
    reciprocal = fp.rcp(direction[2])
    t = multiply_add("t", fp.neg(origin[2]), reciprocal, fp.NEGATIVE_ZERO)
    u = multiply_add("u", t, direction[0], origin[0])
    v = multiply_add("v", t, direction[1], origin[1])
    s = multiply_add("s", u, fp.ONE, v)

    # decide
    candidate = (fp.ge(u, fp.POSITIVE_ZERO)
                 and fp.ge(v, fp.POSITIVE_ZERO)
                 and fp.le(s, fp.ONE)
                 and fp.lt(ray.tmin, t)
                 and fp.lt(t, ray.tmax))
    return TestResult(origin, direction, reciprocal, t, u, v, s, candidate, operations)


# Nearest hit

def initial_record(ray):
    return Record(False, 0, ray.tmax, 0, 0)


def replaces(record, triangle_id, test):
    """True when a candidate test takes over the record (nearer, or equal t and lower ID)."""
    if not test.candidate:
        return False
    if not record.found:
        return True
    if fp.lt(test.t, record.t):
        return True
    return fp.eq(test.t, record.t) and triangle_id < record.id


def update(record, triangle_id, test):
    if replaces(record, triangle_id, test):
        return Record(True, triangle_id, test.t, test.u, test.v)
    return record


def leaf_record(ray, triangles):
    record = initial_record(ray)
    for triangle in triangles:
        record = update(record, triangle.id, intersect(triangle, ray))
    return record


# Leaf command

def run_leaf(triangles, rays):
    """Return one LeafResult per ray, in tile order.

    rays is a list of (ray ID, Ray) in the order they arrive on the ray port,
    so ray k goes to tile k.
    """
    results = []
    for tile, (ray_id, ray) in enumerate(rays):
        record = leaf_record(ray, triangles)
        results.append(LeafResult(tile, ray_id & 0x1FF, int(record.found), record.id, record.t, record.u, record.v))
    return results


def run_command(buffer, command, rays):
    """Run one leaf command against a triangle buffer (512 slots of 4 words)."""
    if isinstance(command, int):
        command = command_from_bits(command)
    if len(rays) != command.ray_count:
        raise ValueError("command takes %d rays, %d given" % (command.ray_count, len(rays)))
    return run_leaf(leaf_triangles(buffer, command), rays)


# Trace for one test

def format_trace(triangle, ray):
    test = intersect(triangle, ray)
    lines = []
    for operation in test.operations:
        if operation.name == "t":
            lines.append("%-4s rcp(%08x) = %08x" % ("r", test.direction[2], test.r))
        lines.append("%-4s fma(%08x, %08x, %08x) = %08x" % operation)
    lines.append("candidate %d" % int(test.candidate))
    return "\n".join(lines)


def parse_words(text, count):
    words = [int(word, 16) for word in text.replace(",", " ").split()]
    if len(words) != count:
        raise ValueError("expected %d hex words, got %d" % (count, len(words)))
    return words


def main():
    parser = argparse.ArgumentParser(description="Trace one Elda-RTU test")
    parser.add_argument("--matrix", required=True,
                        help="12 hex words m0 m1 m2 m3 of rows 0, 1 and 2")
    parser.add_argument("--id", default="0", help="triangle ID in hex")
    parser.add_argument("--ray", required=True,
                        help="8 hex words ox oy oz dx dy dz tmin tmax")
    arguments = parser.parse_args()

    elements = parse_words(arguments.matrix, 12)
    matrix = [elements[4 * r:4 * r + 4] for r in range(3)]
    triangle = Triangle(matrix, int(arguments.id, 16))
    ray = Ray(*parse_words(arguments.ray, 8))
    print(format_trace(triangle, ray))


if __name__ == "__main__":
    main()
