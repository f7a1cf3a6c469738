#!/usr/bin/env python3
# =============================================================================
# dmm_model.py     Temuco-DMM reference model, bit exact
# =============================================================================

import random
import struct
import sys

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

CANONICAL_NAN = 0x7FC00000
RECIPROCAL_2047 = 0x3A001002

FORMAT_LEVEL = {1: 3, 2: 4, 3: 5}
FORMAT_BYTES = {1: 64, 2: 128, 3: 128}

# Correction offset and width per level
CORRECTIONS = {
    2: {1: (33, 11), 2: (66, 11), 3: (165, 10), 4: (465, 5)},
    3: {1: (33, 11), 2: (66, 8), 3: (138, 4), 4: (258, 2), 5: (474, 1)},
}

# Shift offset and width per level, four classes each
SHIFTS = {
    2: {3: (1018, 1), 4: (1006, 3)},
    3: {2: (1014, 2), 3: (1002, 3), 4: (986, 4), 5: (970, 4)},
}

CLASS_INTERIOR = 0
CLASS_EDGE_0 = 1
CLASS_EDGE_1 = 2
CLASS_EDGE_2 = 3

# =============================================================================
# Floating point
# =============================================================================

# Unpacked value: ("nan",), ("inf", sign), ("zero", sign) or
# ("number", sign, significand, exponent) with value significand * 2^exponent.


def unpack_fp32(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return ("nan",)
        return ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    return ("number", sign, fraction | 0x800000, exponent - 150)


def round_pack(sign, significand, exponent):
    # Round to 24 bits with an unbounded exponent, then range check
    width = significand.bit_length()
    if width > 24:
        shift = width - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        significand = kept
        exponent += shift
    else:
        significand <<= 24 - width
        exponent -= 24 - width
    unbiased = exponent + 23
    if unbiased > 127:
        return (sign << 31) | 0x7F800000
    if unbiased < -126:
        return sign << 31
    return (sign << 31) | ((unbiased + 127) << 23) | (significand - 0x800000)


def fmul(a_bits, b_bits):
    a = unpack_fp32(a_bits)
    b = unpack_fp32(b_bits)
    if a[0] == "nan" or b[0] == "nan":
        return CANONICAL_NAN
    sign = a[1] ^ b[1]
    if a[0] == "inf" or b[0] == "inf":
        if a[0] == "zero" or b[0] == "zero":
            return CANONICAL_NAN
        return (sign << 31) | 0x7F800000
    if a[0] == "zero" or b[0] == "zero":
        return sign << 31
    return round_pack(sign, a[2] * b[2], a[3] + b[3])


def fadd(a_bits, b_bits):
    a = unpack_fp32(a_bits)
    b = unpack_fp32(b_bits)
    if a[0] == "nan" or b[0] == "nan":
        return CANONICAL_NAN
    if a[0] == "inf" and b[0] == "inf":
        if a[1] != b[1]:
            return CANONICAL_NAN
        return (a[1] << 31) | 0x7F800000
    if a[0] == "inf":
        return (a[1] << 31) | 0x7F800000
    if b[0] == "inf":
        return (b[1] << 31) | 0x7F800000
    if a[0] == "zero" and b[0] == "zero":
        if a[1] == b[1]:
            return a[1] << 31
        return 0
    if a[0] == "zero":
        return round_pack(b[1], b[2], b[3])
    if b[0] == "zero":
        return round_pack(a[1], a[2], a[3])
    low = min(a[3], b[3])
    a_value = a[2] << (a[3] - low)
    b_value = b[2] << (b[3] - low)
    total = (-a_value if a[1] else a_value) + (-b_value if b[1] else b_value)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    return round_pack(sign, abs(total), low)


def fp16_to_fp32(half):
    sign = (half >> 15) & 1
    exponent = (half >> 10) & 0x1F
    fraction = half & 0x3FF
    if exponent == 0x1F:
        if fraction:
            return CANONICAL_NAN
        return (sign << 31) | 0x7F800000
    if exponent == 0:
        return sign << 31
    return (sign << 31) | ((exponent - 15 + 127) << 23) | (fraction << 13)


def integer_to_fp32(value, fraction_bits=0):
    # Exact for the small integers and lattice weights used here
    if value == 0:
        return 0
    return round_pack(0, value, -fraction_bits)


# =============================================================================
# Geometry and vertex order
# =============================================================================


def vertex_class(level, i, j):
    n = 1 << level
    if j == 0:
        return CLASS_EDGE_0
    if i + j == n:
        return CLASS_EDGE_1
    if i == 0:
        return CLASS_EDGE_2
    return CLASS_INTERIOR


# Children of a sub-triangle (a, b, c), and the curve's order of them by flip bit
CHILD_NEAR_A = 0
CHILD_MIDDLE = 1
CHILD_NEAR_B = 2
CHILD_NEAR_C = 3

CURVE_ORDER = {
    0: (CHILD_NEAR_A, CHILD_MIDDLE, CHILD_NEAR_B, CHILD_NEAR_C),
    1: (CHILD_NEAR_B, CHILD_MIDDLE, CHILD_NEAR_A, CHILD_NEAR_C),
}
FLIP_INVERTED = (0, 1, 0, 1)


def index_path(level, index):
    # Child taken at each level from 1 to level, from the index's position pairs
    path = []
    flip = 0
    for step in range(1, level + 1):
        position = (index >> (2 * (level - step))) & 3
        path.append(CURVE_ORDER[flip][position])
        flip ^= FLIP_INVERTED[position]
    return path


def child_corners(child, a, b, c, m_ab, m_bc, m_ca):
    if child == CHILD_NEAR_A:
        return [a, m_ab, m_ca]
    if child == CHILD_MIDDLE:
        return [m_bc, m_ca, m_ab]
    if child == CHILD_NEAR_B:
        return [m_ab, b, m_bc]
    return [m_ca, m_bc, c]


def micro_triangle_corners(level, index):
    # Corners (a, b, c) in level coordinates, with the orientation bit
    corners = ((0, 0), (1, 0), (0, 1))
    orientation = 0
    for child in index_path(level, index):
        a, b, c = [(2 * x, 2 * y) for (x, y) in corners]
        m_ab = ((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)
        m_bc = ((b[0] + c[0]) // 2, (b[1] + c[1]) // 2)
        m_ca = ((c[0] + a[0]) // 2, (c[1] + a[1]) // 2)
        corners = tuple(child_corners(child, a, b, c, m_ab, m_bc, m_ca))
        if child == CHILD_MIDDLE:
            orientation ^= 1
    return corners, orientation


def upright_ranks(level):
    # Rank in curve order of each upright sub-triangle of the level, by its lower-left corner
    ranks = {}
    for index in range(4 ** level):
        (a, _, _), orientation = micro_triangle_corners(level, index)
        if orientation == 0:
            ranks[a] = len(ranks)
    return ranks


UPRIGHT_RANKS = {level: upright_ranks(level) for level in range(5)}


def new_vertex_index(level, i, j):
    # Left edge (2x, 2y+1), long edge (2x+1, 2y+1), lower edge (2x+1, 2y) of upright (x, y)
    rank = UPRIGHT_RANKS[level - 1][(i // 2, j // 2)]
    if i % 2 == 0:
        return 3 * rank
    if j % 2 == 1:
        return 3 * rank + 1
    return 3 * rank + 2


def new_vertices(level):
    # Vertices new at the level, in the order of their corrections
    result = [None] * (3 * len(UPRIGHT_RANKS[level - 1]))
    for (x, y), rank in UPRIGHT_RANKS[level - 1].items():
        result[3 * rank:3 * rank + 3] = [(2 * x, 2 * y + 1), (2 * x + 1, 2 * y + 1), (2 * x + 1, 2 * y)]
    return result


def vertex_parents(i, j):
    if (i % 2) and not (j % 2):
        return (i - 1, j), (i + 1, j)
    if not (i % 2) and (j % 2):
        return (i, j - 1), (i, j + 1)
    return (i + 1, j - 1), (i - 1, j + 1)


def all_vertex_index(level, i, j):
    # Anchors, then the new vertices of each level in turn
    n = 1 << level
    anchors = {(0, 0): 0, (n, 0): 1, (0, n): 2}
    if (i, j) in anchors:
        return anchors[(i, j)]
    step = level
    while i % 2 == 0 and j % 2 == 0:
        i //= 2
        j //= 2
        step -= 1
    return 3 + sum(3 * len(UPRIGHT_RANKS[k - 1]) for k in range(1, step)) + new_vertex_index(step, i, j)


# =============================================================================
# Block decode
# =============================================================================


def bit_field(block, offset, width):
    return (int.from_bytes(block, "little") >> offset) & ((1 << width) - 1)


def sign_extend(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


def level_shift(block, block_format, level, klass):
    entry = SHIFTS[block_format].get(level)
    if entry is None:
        return 0
    offset, width = entry
    return bit_field(block, offset + klass * width, width)


def midpoint(block, block_format, level, vertex, value_a, value_b):
    offset, width = CORRECTIONS[block_format][level]
    index = new_vertex_index(level, vertex[0], vertex[1])
    correction = sign_extend(bit_field(block, offset + index * width, width), width)
    shift = level_shift(block, block_format, level, vertex_class(level, vertex[0], vertex[1]))
    return (((value_a + value_b + 1) >> 1) + (correction << shift)) % 2048


def decode_path(block, block_format, index):
    # Returns the corners (a, b, c) as ((i, j), displacement) at the format's level
    level = FORMAT_LEVEL[block_format]
    if block_format == 1:
        corners, _ = micro_triangle_corners(level, index)
        return [(vertex, bit_field(block, 11 * all_vertex_index(level, *vertex), 11)) for vertex in corners]
    path = index_path(level, index)
    corners = [((0, 0), bit_field(block, 0, 11)), ((1, 0), bit_field(block, 11, 11)), ((0, 1), bit_field(block, 22, 11))]
    for step in range(1, level + 1):
        a, b, c = [((2 * v[0][0], 2 * v[0][1]), v[1]) for v in corners]

        def half_way(first, second):
            vertex = ((first[0][0] + second[0][0]) // 2, (first[0][1] + second[0][1]) // 2)
            return (vertex, midpoint(block, block_format, step, vertex, first[1], second[1]))

        m_ab = half_way(a, b)
        m_bc = half_way(b, c)
        m_ca = half_way(c, a)
        corners = child_corners(path[step - 1], a, b, c, m_ab, m_bc, m_ca)
    return corners


def decode_all(block, block_format):
    # Level by level over every vertex, from the parents of section 4.2
    level = FORMAT_LEVEL[block_format]
    if block_format == 1:
        n = 1 << level
        return {(i, j): bit_field(block, 11 * all_vertex_index(level, i, j), 11)
                for j in range(n + 1) for i in range(n - j + 1)}
    values = {(0, 0): bit_field(block, 0, 11), (1, 0): bit_field(block, 11, 11), (0, 1): bit_field(block, 22, 11)}
    for step in range(1, level + 1):
        values = {(2 * i, 2 * j): value for (i, j), value in values.items()}
        for vertex in new_vertices(step):
            first, second = vertex_parents(*vertex)
            values[vertex] = midpoint(block, block_format, step, vertex, values[first], values[second])
    return values


# =============================================================================
# Interpolation
# =============================================================================


def vertex_position(attributes, level, vertex, displacement):
    n = 1 << level
    i, j = vertex
    w0 = integer_to_fp32(n - i - j, level)
    w1 = integer_to_fp32(i, level)
    w2 = integer_to_fp32(j, level)
    fd = integer_to_fp32(displacement)
    bias = fp16_to_fp32(attributes["bias"])
    scale = fp16_to_fp32(attributes["scale"])
    s = fadd(bias, fmul(scale, fmul(fd, RECIPROCAL_2047)))
    result = []
    for component in range(3):
        p0, p1, p2 = [attributes["position"][k][component] for k in range(3)]
        d0, d1, d2 = [fp16_to_fp32(attributes["direction"][k][component]) for k in range(3)]
        p = fadd(fadd(fmul(p0, w0), fmul(p1, w1)), fmul(p2, w2))
        q = fadd(fadd(fmul(d0, w0), fmul(d1, w1)), fmul(d2, w2))
        result.append(fadd(p, fmul(q, s)))
    return result


# =============================================================================
# Hit request and output
# =============================================================================


def pack_hit(tag, index, block_format, address, attributes, reserved=0):
    value = tag & 0xFFFF
    value |= (index & 0x3FF) << 16
    value |= (block_format & 3) << 26
    value |= (address & ((1 << 42) - 1)) << 28
    value |= (reserved & 0x3FF) << 70
    for k in range(3):
        for component in range(3):
            value |= attributes["position"][k][component] << (80 + 96 * k + 32 * component)
            value |= attributes["direction"][k][component] << (368 + 48 * k + 16 * component)
    value |= attributes["bias"] << 512
    value |= attributes["scale"] << 528
    return value


def unpack_hit(value):
    fields = {
        "tag": value & 0xFFFF,
        "index": (value >> 16) & 0x3FF,
        "format": (value >> 26) & 3,
        "address": (value >> 28) & ((1 << 42) - 1),
        "reserved": (value >> 70) & 0x3FF,
    }
    fields["position"] = [[(value >> (80 + 96 * k + 32 * c)) & 0xFFFFFFFF for c in range(3)] for k in range(3)]
    fields["direction"] = [[(value >> (368 + 48 * k + 16 * c)) & 0xFFFF for c in range(3)] for k in range(3)]
    fields["bias"] = (value >> 512) & 0xFFFF
    fields["scale"] = (value >> 528) & 0xFFFF
    return fields


def is_malformed(fields):
    if fields["format"] == 0:
        return True
    if fields["reserved"] != 0:
        return True
    if fields["format"] == 1 and (fields["index"] >> 6) != 0:
        return True
    if fields["format"] == 2 and (fields["index"] >> 8) != 0:
        return True
    if fields["format"] in (2, 3) and (fields["address"] & 1):
        return True
    return False


def block_bytes(memory, address, block_format):
    # memory maps a 64-byte line address to its 64 bytes
    lines = FORMAT_BYTES[block_format] // 64
    return b"".join(memory[address + k] for k in range(lines))


def pack_output(tag, vertices):
    value = tag & 0xFFFF
    for k, vertex in enumerate(vertices):
        for component in range(3):
            value |= vertex[component] << (16 + 96 * k + 32 * component)
    return value


def hit_output(hit_value, memory):
    fields = unpack_hit(hit_value)
    if is_malformed(fields):
        return pack_output(fields["tag"], [[CANONICAL_NAN] * 3] * 3)
    block_format = fields["format"]
    block = block_bytes(memory, fields["address"], block_format)
    level = FORMAT_LEVEL[block_format]
    corners = decode_path(block, block_format, fields["index"])
    vertices = [vertex_position(fields, level, vertex, displacement) for vertex, displacement in corners]
    return pack_output(fields["tag"], vertices)


# =============================================================================
# Registers
# =============================================================================

IDENTIFICATION_CODE = 0x444D
VERSION = 3

CONTROL_ENABLE = 1 << 0
CONTROL_FLUSH = 1 << 1
CONTROL_PROBE_DISABLE = 1 << 2
CONTROL_HALT_ON_ERROR = 1 << 3
CONTROL_RESET = CONTROL_ENABLE

ERROR_STRAY_BEAT = 1 << 0
ERROR_MALFORMED = 1 << 1


def identification(lanes):
    return (IDENTIFICATION_CODE << 16) | (VERSION << 8) | (lanes & 0xFF)


def control_read(written):
    # Flush is a strobe and reads 0
    return written & (CONTROL_ENABLE | CONTROL_PROBE_DISABLE | CONTROL_HALT_ON_ERROR)


def halted(control, error):
    # hit_ready is held low while halt_on_error and any ERROR bit are 1
    return bool(control & CONTROL_HALT_ON_ERROR) and bool(error & (ERROR_STRAY_BEAT | ERROR_MALFORMED))


def intake_accepts(valid, halt):
    # Edges at which the intake takes a hit, away from resets and with a free
    # context: valid[n] is hit_valid at edge n, and halt[n] is halted() on the
    # registers as they stand after edge n. hit_ready is loaded at each edge
    # from the halt before that edge and is low for one cycle after a hit is
    # taken, so a halt that starts at edge E still lets a hit in at E + 1.
    accepted = []
    ready = True
    for edge, hit_valid in enumerate(valid):
        taken = ready and hit_valid
        if taken:
            accepted.append(edge)
        halt_before = edge > 0 and halt[edge - 1]
        ready = not taken and not halt_before
    return accepted


def probes(hit_value):
    # Formats 2 and 3 start the walk from the parent's corners when it is cached;
    # format 1 reads its corners directly and a malformed request decodes nothing
    fields = unpack_hit(hit_value)
    return not is_malformed(fields) and fields["format"] in (2, 3)


def probe_count(hit_values):
    # With the cache enabled the split into hits and misses depends on its
    # contents, and only this sum of the two counters is given
    return sum(1 for value in hit_values if probes(value))


def probe_counters_disabled(hit_values):
    # PROBE_HITS and PROBE_MISS added by the hits while probe_disable is set
    return 0, probe_count(hit_values)


# =============================================================================
# Self-test
# =============================================================================


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def reference_round(value):
    # Python float to FP32 with flush and overflow, None when not comparable
    if value != value:
        return None
    try:
        bits = float_bits(value)
    except OverflowError:
        return None
    exponent = (bits >> 23) & 0xFF
    if exponent == 0 or exponent == 0xFF:
        return None
    return bits


def random_normal_fp32(generator, low_exponent=100, high_exponent=150):
    sign = generator.getrandbits(1)
    exponent = generator.randint(low_exponent, high_exponent)
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


def random_attributes(generator):
    def fp16(value):
        return struct.unpack("<H", struct.pack("<e", value))[0]

    return {
        "position": [[float_bits(generator.uniform(-4, 4)) for _ in range(3)] for _ in range(3)],
        "direction": [[fp16(generator.uniform(-1, 1)) for _ in range(3)] for _ in range(3)],
        "bias": fp16(generator.uniform(-0.5, 0.5)),
        "scale": fp16(generator.uniform(0.1, 2.0)),
    }


def self_test():
    failures = []
    generator = random.Random(20261220)

    def check(condition, message):
        if not condition:
            failures.append(message)

    # Simple exact values
    one = float_bits(1.0)
    two = float_bits(2.0)
    three = float_bits(3.0)
    check(fadd(one, two) == three, "1 + 2")
    check(fmul(two, three) == float_bits(6.0), "2 * 3")
    check(fadd(float_bits(0.5), float_bits(0.25)) == float_bits(0.75), "0.5 + 0.25")
    check(fmul(float_bits(-1.5), float_bits(4.0)) == float_bits(-6.0), "-1.5 * 4")

    # Random operations against double-precision rounding
    for _ in range(20000):
        a = random_normal_fp32(generator)
        b = random_normal_fp32(generator)
        product = reference_round(bits_float(a) * bits_float(b))
        if product is not None:
            check(fmul(a, b) == product, "fmul %08x %08x" % (a, b))
        total = reference_round(bits_float(a) + bits_float(b))
        if total is not None:
            check(fadd(a, b) == total, "fadd %08x %08x" % (a, b))
        near = (a & 0xFF800000) | generator.getrandbits(23)
        total = reference_round(bits_float(a) - bits_float(near))
        if total is not None and bits_float(a) != bits_float(near):
            check(fadd(a, near ^ 0x80000000) == total, "fadd cancel %08x %08x" % (a, near))

    # Special rules
    infinity = 0x7F800000
    negative_zero = 0x80000000
    subnormal = 0x00000001
    check(fmul(infinity, 0) == CANONICAL_NAN, "inf * 0")
    check(fadd(infinity, infinity ^ 0x80000000) == CANONICAL_NAN, "inf - inf")
    check(fadd(0x7F800001, one) == CANONICAL_NAN, "signalling NaN")
    check(fadd(negative_zero, negative_zero) == negative_zero, "-0 + -0")
    check(fadd(negative_zero, 0) == 0, "-0 + 0")
    check(fadd(one, one ^ 0x80000000) == 0, "1 - 1")
    check(fmul(negative_zero, one) == negative_zero, "-0 * 1")
    check(fmul(subnormal, infinity) == CANONICAL_NAN, "subnormal * inf")
    check(fadd(subnormal, 0x80000000) == 0, "subnormal + -0")
    check(fmul(0x7F000000, 0x7F000000) == infinity, "overflow")
    check(fmul(0x00800000, 0x3F000000) == 0, "underflow to zero")
    check(fmul(0x80800000, 0x3F000000) == negative_zero, "underflow keeps sign")
    check(fmul(0x00800001, 0x3F7FFFFF) == 0x00800000, "rounds up to the smallest normal")
    check(fp16_to_fp32(0x3C00) == one, "fp16 one")
    check(fp16_to_fp32(0x0001) == 0, "fp16 subnormal")
    check(fp16_to_fp32(0x8200) == negative_zero, "fp16 negative subnormal")
    check(fp16_to_fp32(0xFC00) == 0xFF800000, "fp16 negative infinity")
    check(fp16_to_fp32(0x7E01) == CANONICAL_NAN, "fp16 NaN")
    check(abs(bits_float(RECIPROCAL_2047) - 1 / 2047) < 2 ** -35, "reciprocal constant")
    for half in range(0x0400, 0x7C00):
        expected = float_bits(struct.unpack("<e", struct.pack("<H", half))[0])
        check(fp16_to_fp32(half) == expected, "fp16 %04x" % half)

    # Format-1 fields in the standard's vertex order
    format1_fields = [
        (0, 0), (8, 0), (0, 8), (0, 4), (4, 4), (4, 0),
        (0, 2), (2, 2), (2, 0), (4, 2), (6, 2), (6, 0), (0, 6), (2, 6), (2, 4),
        (0, 1), (1, 1), (1, 0), (2, 1), (3, 1), (3, 0), (0, 3), (1, 3), (1, 2), (2, 3), (3, 3), (3, 2),
        (4, 1), (5, 1), (5, 0), (6, 1), (7, 1), (7, 0), (4, 3), (5, 3), (5, 2), (2, 5), (3, 5), (3, 4),
        (0, 5), (1, 5), (1, 4), (0, 7), (1, 7), (1, 6),
    ]
    for field, vertex in enumerate(format1_fields):
        check(all_vertex_index(3, *vertex) == field, "format 1 field %d %s" % (field, vertex))

    # New vertices of each level, then the whole order of each level
    for level in range(1, 6):
        n = 1 << level
        vertices = new_vertices(level)
        check(len(vertices) == {1: 3, 2: 9, 3: 30, 4: 108, 5: 408}[level], "new vertex count %d" % level)
        check(len(UPRIGHT_RANKS[level - 1]) == (4 ** (level - 1) + 2 ** (level - 1)) // 2,
              "upright sub-triangles of level %d" % (level - 1))
        lattice = [(i, j) for j in range(n + 1) for i in range(n - j + 1)]
        check(set(vertices) == {(i, j) for (i, j) in lattice if i % 2 or j % 2}, "new vertices level %d" % level)
        for position, vertex in enumerate(vertices):
            check(new_vertex_index(level, *vertex) == position, "vertex index level %d %s" % (level, vertex))
        check(sorted(all_vertex_index(level, i, j) for (i, j) in lattice) == list(range(len(lattice))),
              "vertex order level %d" % level)
        for (i, j) in lattice:
            if i % 2 == 0 and j % 2 == 0 and level > 1:
                check(all_vertex_index(level, i, j) == all_vertex_index(level - 1, i // 2, j // 2),
                      "coarse vertex first at level %d %s" % (level, (i, j)))
        check(all_vertex_index(level, *vertices[-1]) == len(lattice) - 1, "last vertex of level %d" % level)

    # Micro-triangles worked out from the child and flip tables
    known = {
        (1, 0): ((0, 0), (1, 0), (0, 1)),
        (1, 1): ((1, 1), (0, 1), (1, 0)),
        (1, 2): ((1, 0), (2, 0), (1, 1)),
        (1, 3): ((0, 1), (1, 1), (0, 2)),
        (2, 4): ((1, 2), (0, 2), (1, 1)),
        (2, 12): ((1, 2), (2, 2), (1, 3)),
        (2, 13): ((1, 3), (0, 3), (1, 2)),
        (2, 14): ((0, 2), (1, 2), (0, 3)),
        (3, 32): ((4, 0), (5, 0), (4, 1)),
    }
    for (level, index), corners in known.items():
        check(micro_triangle_corners(level, index)[0] == corners, "corners level %d index %d" % (level, index))

    # Curve order keeps winding, tiles the triangle, nests, and never jumps
    for level in range(1, 6):
        n = 1 << level
        seen = set()
        previous = None
        for index in range(4 ** level):
            (a, b, c), orientation = micro_triangle_corners(level, index)
            cross = (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
            check(cross == 1, "winding level %d index %d" % (level, index))
            pointing = (a[1] + b[1] + c[1]) - 3 * min(a[1], b[1], c[1])
            check((pointing == 2) == (orientation == 1), "orientation level %d index %d" % (level, index))
            if orientation == 0:
                check(b == (a[0] + 1, a[1]) and c == (a[0], a[1] + 1), "upright corners level %d index %d" % (level, index))
            else:
                check(b == (a[0] - 1, a[1]) and c == (a[0], a[1] - 1), "inverted corners level %d index %d" % (level, index))
            parent, _ = micro_triangle_corners(level - 1, index >> 2)
            parent = [(2 * x, 2 * y) for (x, y) in parent]
            halves = set(parent) | {((p[0] + q[0]) // 2, (p[1] + q[1]) // 2) for p in parent for q in parent}
            check({a, b, c} <= halves, "child inside its parent level %d index %d" % (level, index))
            if previous is not None:
                check(len(previous & {a, b, c}) >= 1, "curve jumps at level %d index %d" % (level, index))
            previous = {a, b, c}
            seen.add(frozenset((a, b, c)))
        check(len(seen) == 4 ** level, "tiling level %d" % level)
        check((0, 0) in micro_triangle_corners(level, 0)[0], "curve starts at V0, level %d" % level)
        check((0, n) in micro_triangle_corners(level, 4 ** level - 1)[0], "curve ends at V2, level %d" % level)

    # Format-1 block whose field k holds k
    counting = sum(k << (11 * k) for k in range(45)).to_bytes(64, "little")
    check([d for _, d in decode_path(counting, 1, 0)] == [0, 17, 15], "format 1 index 0")
    check([d for _, d in decode_path(counting, 1, 32)] == [5, 29, 27], "format 1 index 32")

    # Zero corrections give the interpolation of the anchors
    for block_format in (2, 3):
        level = FORMAT_LEVEL[block_format]
        n = 1 << level
        for anchors in ((700, 700, 700), (0, 2047, 1024), (100, 900, 1800)):
            value = anchors[0] | (anchors[1] << 11) | (anchors[2] << 22)
            block = value.to_bytes(128, "little")
            values = decode_all(block, block_format)
            for (i, j), decoded in values.items():
                linear = (anchors[0] * (n - i - j) + anchors[1] * i + anchors[2] * j) / n
                check(abs(decoded - linear) <= level, "zero corrections format %d %s" % (block_format, (i, j)))
                if anchors[0] == anchors[1] == anchors[2]:
                    check(decoded == anchors[0], "flat block format %d" % block_format)

    # Path decode against the full decode, and watertightness
    for trial in range(12):
        block_format = 1 + trial % 3
        block = bytes(generator.getrandbits(8) for _ in range(FORMAT_BYTES[block_format]))
        level = FORMAT_LEVEL[block_format]
        values = decode_all(block, block_format)
        attributes = random_attributes(generator)
        seen = {}
        for index in range(4 ** level):
            for vertex, displacement in decode_path(block, block_format, index):
                check(values[vertex] == displacement, "path decode format %d index %d" % (block_format, index))
                bits = tuple(vertex_position(attributes, level, vertex, displacement))
                if vertex in seen:
                    check(seen[vertex] == bits, "watertight format %d vertex %s" % (block_format, vertex))
                seen[vertex] = bits

    # Hit packing and malformed rules
    attributes = random_attributes(generator)
    hit = pack_hit(0x1234, 0x3F, 1, 0x2AB, attributes)
    fields = unpack_hit(hit)
    check(fields["tag"] == 0x1234 and fields["index"] == 0x3F and fields["address"] == 0x2AB, "hit fields")
    check(fields["position"] == attributes["position"] and fields["scale"] == attributes["scale"], "hit attributes")
    check(not is_malformed(fields), "format 1 at an odd address")
    check(is_malformed(unpack_hit(pack_hit(1, 0x40, 1, 0, attributes))), "format 1 index bit 6")
    check(is_malformed(unpack_hit(pack_hit(1, 0x100, 2, 0, attributes))), "format 2 index bit 8")
    check(not is_malformed(unpack_hit(pack_hit(1, 0x3FF, 3, 0, attributes))), "format 3 full index")
    check(is_malformed(unpack_hit(pack_hit(1, 0, 3, 1, attributes))), "format 3 odd address")
    check(is_malformed(unpack_hit(pack_hit(1, 0, 0, 0, attributes))), "format 0")
    check(is_malformed(unpack_hit(pack_hit(1, 0, 2, 0, attributes, reserved=0x200))), "reserved bit 79")
    memory = {0: bytes(64)}
    output = hit_output(pack_hit(7, 0x40, 1, 0, attributes), memory)
    check(output == pack_output(7, [[CANONICAL_NAN] * 3] * 3), "malformed output")

    # Known vertex: flat block, unit scale
    flat = {
        "position": [[float_bits(1.0)] * 3, [float_bits(3.0)] * 3, [float_bits(5.0)] * 3],
        "direction": [[0x3C00] * 3] * 3,
        "bias": 0x0000,
        "scale": 0x3C00,
    }
    memory = {8: (2047 * sum(1 << (11 * k) for k in range(45))).to_bytes(64, "little")}
    output = hit_output(pack_hit(3, 0, 1, 8, flat), memory)
    # Corner a of index 0 is V0: 1 + 1 * (2047 * K), and K * 2047 rounds to 1 + 2^-22
    expected_a = fadd(float_bits(1.0), fmul(0x3F800000, fmul(float_bits(2047.0), RECIPROCAL_2047)))
    check((output >> 16) & 0xFFFFFFFF == expected_a, "flat vertex a")
    check(abs(bits_float(expected_a) - 2.0) < 1e-6, "flat vertex value")

    # Registers
    check(identification(1) == 0x444D0301, "ID with one lane")
    check(identification(3) >> 8 == 0x444D03, "ID version")
    check(control_read(CONTROL_RESET) == 0x1, "CONTROL reset value")
    check(control_read(0x7) == 0x5, "CONTROL flush reads 0, probe_disable kept")
    check(control_read(0x3) == 0x1, "CONTROL flush with probe_disable clear")
    check(control_read(0xB) == 0x9, "CONTROL flush reads 0, halt_on_error kept")
    check(control_read(0xFFFFFFFF) == 0xD, "CONTROL unused bits read 0")

    # Intake halt
    check(not halted(CONTROL_RESET, ERROR_MALFORMED), "no halt with the setting clear")
    check(not halted(CONTROL_HALT_ON_ERROR, 0), "no halt without an error")
    check(halted(CONTROL_HALT_ON_ERROR, ERROR_MALFORMED), "halt on malformed")
    check(halted(CONTROL_HALT_ON_ERROR | CONTROL_ENABLE, ERROR_STRAY_BEAT), "halt on stray beat")
    check(not halted(CONTROL_HALT_ON_ERROR, 0xFFFFFFFC), "unused ERROR bits")
    always = [True] * 20
    check(intake_accepts(always, [False] * 20) == list(range(0, 20, 2)), "one hit every two cycles")
    for rise in range(3, 9):
        halt = [edge >= rise for edge in range(20)]
        accepts = intake_accepts(always, halt)
        check(accepts[-1] in (rise, rise + 1), "last hit at the rise or the edge after, rise %d" % rise)
        check(rise + 1 in accepts or rise in accepts, "a hit near the rise %d" % rise)
    halt = [edge >= 6 for edge in range(20)]
    check(intake_accepts([edge == 7 for edge in range(20)], halt) == [7], "the one hit after the rise")
    check(intake_accepts([edge == 8 for edge in range(20)], halt) == [], "no hit two edges after the rise")
    halt = [6 <= edge < 12 for edge in range(20)]
    check(intake_accepts([edge >= 8 for edge in range(20)], halt) == [14, 16, 18], "hits again after the clear")
    format1 = pack_hit(1, 5, 1, 0x10, attributes)
    format2 = pack_hit(2, 5, 2, 0x10, attributes)
    format3 = pack_hit(3, 5, 3, 0x10, attributes)
    broken = pack_hit(4, 5, 3, 0x11, attributes)
    check(not probes(format1) and probes(format2) and probes(format3) and not probes(broken), "hits that probe")
    check(probe_count([format1, format2, format3, broken, format3]) == 3, "probe count")
    check(probe_counters_disabled([format1, format2, format3, broken]) == (0, 2), "counters with probe_disable")

    for message in failures[:20]:
        print("FAIL " + message)
    if failures:
        print("self-test failed: %d checks" % len(failures))
        return 1
    print("self-test passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--self-test":
        sys.exit(self_test())
    print("usage: dmm_model.py --self-test")
    sys.exit(2)
