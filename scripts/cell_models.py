#!/usr/bin/env python3
# ==============================================================================
# cell_models.py     Run-time copies of the kit's cell models
# ==============================================================================
import argparse
import os
import re
import sys

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
THRESHOLDS = ["R", "L", "SL"]


def copies(match):
    """Delayed inputs as plain copies, as the timing checks would make them"""
    indent, names = match.groups()
    if "__" in names:
        return match.group(0)
    lines = [f"{indent}wire {names};"]
    for name in names.split(", "):
        lines.append(f"{indent}assign {name} = {name[len('delayed_'):]};")
    return "\n".join(lines)


def write_models(target_dir, thresholds=THRESHOLDS):
    """One file a threshold, from the kit's RVT models"""
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    paths = []
    os.makedirs(target_dir, exist_ok=True)
    for vt in thresholds:
        path = os.path.join(target_dir, f"cells_{vt}.v")
        with open(path, "w") as target:
            for name in KIT_MODELS:
                text = open(os.path.join(stdcell, name)).read()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)

                # The kit models only the RVT cells, whose function the other
                # thresholds share. Specify blocks and the gates that feed their
                # conditions go, and the timing checks' delayed inputs become
                # plain copies.
                text = re.sub(r"\n\s*// Timing\n.*?endspecify\n", "\n", text, flags=re.S)
                text = re.sub(r"^(\s*)wire (delayed_\w+(?:, delayed_\w+)*);", copies, text, flags=re.M)

                # Zero-delay clock trees race the data: a flip-flop whose clock
                # passes more buffers would take its neighbour's new value. Each
                # register output gets 10 ps.
                text = re.sub(r"^(\s*buf) (\((?:QN, int_fwire_IQN|Q, int_fwire_IQ)\);)", r"\1 #0.01 \2", text,
                              flags=re.M)
                target.write(text)
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target_dir")
    parser.add_argument("--threshold", action="append", choices=THRESHOLDS, help="default: all")
    arguments = parser.parse_args()
    try:
        for path in write_models(arguments.target_dir, arguments.threshold or THRESHOLDS):
            print(path)
    except OSError as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
