#!/usr/bin/env python3
# =============================================================================
# gen_path_fields.py     Writes the field-offset tables of dmm_path_fields
# =============================================================================
"""Writes rtl/dmm_path_fields.sv from the vertex and curve orders of the
specification, sections 4.2 and 4.3. The tables are indexed by the path of
children that the intake forms from the hit's index (0 near a, 1 middle,
2 near c, 3 near b), and give bit offsets in the block."""

import argparse
import pathlib

# Corrections of formats 2 and 3: level -> (first bit, field width)
CORRECTIONS = {
    2: {1: (33, 11), 2: (66, 11), 3: (165, 10), 4: (465, 5)},
    3: {1: (33, 11), 2: (66, 8), 3: (138, 4), 4: (258, 2), 5: (474, 1)},
}
FORMAT_LEVEL = {1: 3, 2: 4, 3: 5}

# Children by path code: corners from (a, b, c, m_ab, m_bc, m_ca)
NEAR_A, MIDDLE, NEAR_C, NEAR_B = 0, 1, 2, 3


def child(corners, code):
    a, b, c = [(2 * x, 2 * y) for (x, y) in corners]
    m_ab = ((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)
    m_bc = ((b[0] + c[0]) // 2, (b[1] + c[1]) // 2)
    m_ca = ((c[0] + a[0]) // 2, (c[1] + a[1]) // 2)
    return {NEAR_A: (a, m_ab, m_ca), MIDDLE: (m_bc, m_ca, m_ab),
            NEAR_C: (m_ca, m_bc, c), NEAR_B: (m_ab, b, m_bc)}[code]


def curve_codes(level, index):
    # Curve positions to path codes, with the flip bit of section 4.3
    codes = []
    flip = 0
    for step in range(1, level + 1):
        position = (index >> (2 * (level - step))) & 3
        if flip:
            codes.append([NEAR_B, MIDDLE, NEAR_A, NEAR_C][position])
        else:
            codes.append([NEAR_A, MIDDLE, NEAR_B, NEAR_C][position])
        flip ^= position & 1
    return codes


def corners_of(codes):
    corners = ((0, 0), (1, 0), (0, 1))
    for code in codes:
        corners = child(corners, code)
    return corners


def path_value(codes):
    value = 0
    for code in codes:
        value = (value << 2) | code
    return value


def upright(corners):
    return corners[1][0] > corners[0][0]


def upright_ranks(level):
    # Rank of each upright sub-triangle of a level, by its lower-left corner
    ranks = {}
    for index in range(4 ** level):
        corners = corners_of(curve_codes(level, index))
        if upright(corners):
            ranks[corners[0]] = len(ranks)
    return ranks


def vertex_fields(level):
    # Field of every vertex of a level: anchors, then each level's new ones
    fields = {(0, 0): 0, (1 << level, 0): 1, (0, 1 << level): 2}
    for step in range(1, level + 1):
        scale = 1 << (level - step)
        ranks = upright_ranks(step - 1)
        for (x, y), rank in ranks.items():
            for offset, vertex in enumerate(((2 * x, 2 * y + 1), (2 * x + 1, 2 * y + 1), (2 * x + 1, 2 * y))):
                fields[(vertex[0] * scale, vertex[1] * scale)] = len(fields)
                assert len(fields) - 1 == base_count(step) + 3 * rank + offset
    return fields


def base_count(level):
    return 3 + sum(3 * ((4 ** (step - 1) + 2 ** (step - 1)) // 2) for step in range(1, level))


def midpoint_fields(depth, corners):
    # Indices of the level depth+1 corrections of midpoints ab, bc and ca:
    # each edge belongs to the upright sub-triangle beside it
    ranks = upright_ranks(depth)
    (i, j) = corners[0]
    back = 0 if upright(corners) else 1
    return (3 * ranks[(i - back, j)] + 2, 3 * ranks[(i - back, j - back)] + 1, 3 * ranks[(i, j - back)])


def all_paths(depth):
    result = {}
    for index in range(4 ** depth):
        codes = curve_codes(depth, index)
        result[path_value(codes)] = corners_of(codes)
    return result


def entry(offsets):
    return "{" + ", ".join(f"10'd{value}" for value in reversed(offsets)) + "}"


def label(bits, value):
    return f"{bits}'d{value}:".ljust(len(f"{bits}'d255:"))


def write(path):
    lines = []
    lines.append("// " + "=" * 77)
    lines.append("// dmm_path_fields.sv     Field offsets of a path, generated")
    lines.append("// " + "=" * 77)
    lines.append("// Written by scripts/gen_path_fields.py; edit the generator, not this file.")
    lines.append("")
    lines.append("module dmm_path_fields (")
    lines.append("  input  logic [9:0]  index,")
    lines.append("  input  logic [1:0]  format,")
    lines.append("  input  logic [2:0]  depth,")
    lines.append("  output logic [29:0] offsets")
    lines.append(");")
    lines.append("")
    lines.append("  // " + "=" * 75)
    lines.append("  // Path codes, level 1 in bits 9:8")
    lines.append("  // " + "=" * 75)
    lines.append("")
    lines.append("  logic [9:0] path;")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    case (format)")
    lines.append("      2'd1:    path = {index[5:0], 4'd0};")
    lines.append("      2'd2:    path = {index[7:0], 2'd0};")
    lines.append("      default: path = index;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("  // " + "=" * 75)
    lines.append("  // Offsets")
    lines.append("  // " + "=" * 75)
    lines.append("")
    lines.append("  // Format 1 gives the vertices a, b and c of the micro-triangle at level")
    lines.append("  // 3; formats 2 and 3 give the corrections of midpoints ab, bc and ca at")
    lines.append("  // level depth + 1, from the sub-triangle of the path at that depth.")
    lines.append("  always_comb begin")
    lines.append("    offsets = '0;")
    lines.append("    if (format == 2'd1) begin")
    lines.append("      case (path[9:4])")
    fields = vertex_fields(3)
    rows = {value: [11 * fields[v] for v in corners] for value, corners in all_paths(3).items()}
    for value in sorted(rows):
        lines.append(f"        {label(6, value)} offsets = {entry(rows[value])};")
    lines.append("        default: offsets = '0;")
    lines.append("      endcase")
    lines.append("    end else begin")
    lines.append("      case ({format == 2'd3, depth})")
    for block_format in (2, 3):
        for depth in range(1, FORMAT_LEVEL[block_format]):
            base, width = CORRECTIONS[block_format][depth + 1]
            bits = 2 * depth
            lines.append(f"        {{1'b{block_format - 2}, 3'd{depth}}}:")
            lines.append(f"          case (path[9:{10 - bits}])")
            rows = {value: [base + width * field for field in midpoint_fields(depth, corners)]
                    for value, corners in all_paths(depth).items()}
            for value in sorted(rows):
                lines.append(f"            {label(bits, value)} offsets = {entry(rows[value])};")
            lines.append("            default: offsets = '0;")
            lines.append("          endcase")
    lines.append("        default: offsets = '0;")
    lines.append("      endcase")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="rtl/dmm_path_fields.sv")
    arguments = parser.parse_args()
    write(arguments.out)


if __name__ == "__main__":
    main()
