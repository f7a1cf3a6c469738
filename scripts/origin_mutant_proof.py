# ==============================================================================
# origin_mutant_proof.py     The dispatch's origin orientation mutant is equivalent
# ==============================================================================
# The dispatch uses dmm_path_origin only for the vertex classes of the step
# after the cached ancestor (dmm_path_classes, at depth 3 for formats 1 and 2
# and 4 for format 3). A mutant that holds the middle-child compare of the
# orientation update at 0, at one unrolled level or at all of them, changes
# the orientation and origin of a path that passes a middle child, but such
# a sub-triangle lies inside an inverted ancestor, whose edges are interior,
# so its classes are all interior either way. Each mutant is proved
# equivalent over every index and format by a miter of the dispatch's
# origin-and-classes logic against the RTL's. With --bad the compare is held
# at 0 in step_i instead, which changes the classes, and the proof must fail.
import argparse
import os
import re
import subprocess
import sys

ROOT   = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
ORIGIN = os.path.join(ROOT, "rtl", "dmm_path_origin.sv")
FILES  = [os.path.join(ROOT, "rtl", name) for name in ("dmm_pkg.sv", "dmm_path_classes.sv")]

ORIENTATION = "orientation = orientation ^ (code == 2'd1);"
STEP_I      = "step_i = (code == 2'd1) | (code == 2'd3);"

# The dispatch's instance: depth and class level by format
WRAPPER = """
module {name} (
  input  logic [9:0] index,
  input  logic [1:0] format,
  output logic [5:0] classes,
  output logic [3:0] width
);
  logic [5:0] origin_i;
  logic [5:0] origin_j;
  logic       upright;
  {origin} u_origin (
    .index    (index),
    .format   (format),
    .depth    ((format == 2'd3) ? 3'd4 : 3'd3),
    .origin_i (origin_i),
    .origin_j (origin_j),
    .upright  (upright)
  );
  dmm_path_classes u_classes (
    .format   (format),
    .level    ((format == 2'd1) ? 3'd3 : (format == 2'd2) ? 3'd4 : 3'd5),
    .origin_i (origin_i),
    .origin_j (origin_j),
    .upright  (upright),
    .classes  (classes),
    .width    (width)
  );
endmodule
"""


def mutant(text, line, replacement, name):
    if text.count(line) != 1:
        sys.exit(f"origin mutant proof: FAIL, '{line}' is not once in {ORIGIN}")
    return text.replace(line, replacement).replace("module dmm_path_origin", f"module {name}")


def prove(work, label, mutated):
    source = os.path.join(work, f"{label}.sv")
    with open(source, "w") as target:
        target.write(mutated)
        target.write(WRAPPER.format(name="reference_top", origin="dmm_path_origin"))
        target.write(WRAPPER.format(name="mutant_top", origin="mutant_origin"))
    script = os.path.join(work, f"{label}.ys")
    with open(script, "w") as target:
        target.write(f"read_slang {' '.join(FILES)} {ORIGIN} {source} --top reference_top --top mutant_top\n")
        target.write("proc; opt_clean\n")
        target.write("miter -equiv -flatten -make_outputs reference_top mutant_top miter\n")
        target.write("hierarchy -top miter; flatten; opt\n")
        target.write("sat -verify -prove trigger 0 -show-inputs -show-outputs miter\n")
    log = os.path.join(work, f"{label}.log")
    with open(log, "w") as target:
        status = subprocess.call(["yosys", "-q", "-l", log + ".full", script], stdout=target, stderr=subprocess.STDOUT)
    text = open(log + ".full").read() if os.path.exists(log + ".full") else ""
    if status == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return "equivalent"
    if "SAT proof finished - model found: FAIL!" in text:
        return "different"
    sys.exit(f"origin mutant proof: FAIL, {label}: no proof result (exit {status}), see {log}.full")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--bad", action="store_true", help="mutate step_i instead: the proof must fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    text = open(ORIGIN).read()

    if arguments.bad:
        mutated = mutant(text, STEP_I, "step_i = 1'b0 | (code == 2'd3);", "mutant_origin")
        result = prove(arguments.work, "bad_step_i", mutated)
        print(f"origin mutant proof: step_i compare held at 0: {result}")
        if result != "different":
            print("origin mutant proof: FAIL, the changed step was proved equivalent")
            return 1
        print("origin mutant proof: PASS, the changed step differs")
        return 0

    # The compare held at 0 at every level, or at one unrolled level
    variants = [("all", "1'b0")] + [(f"level_{level}", f"(code == 2'd1) & (level != {level})") for level in range(1, 6)]
    failed = 0
    for label, compare in variants:
        mutated = mutant(text, ORIENTATION, f"orientation = orientation ^ ({compare});", "mutant_origin")
        result = prove(arguments.work, label, mutated)
        print(f"origin mutant proof: orientation compare held at 0 at {label.replace('_', ' ')}: {result}")
        failed += result != "equivalent"
    if failed:
        print(f"origin mutant proof: FAIL, {failed} of {len(variants)} mutants differ")
        return 1
    print(f"origin mutant proof: PASS, {len(variants)} of {len(variants)} mutants equivalent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
