# ==============================================================================
# model_margin.py     Derates and margins on a written timing model
# ==============================================================================
import argparse
import re
import sys

GROUP_START = re.compile(r"^\s*([A-Za-z_]\w*)\s*\((.*)\)\s*\{\s*$")
VALUES      = re.compile(r"^\s*values\s*\(")
NUMBER      = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")

CHECKS      = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
DELAYS      = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
CLOCK_ONLY  = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Group:
    def __init__(self, head, name, arguments):
        self.head = head
        self.name = name
        self.arguments = arguments.strip().strip('"')
        self.items = []
        self.tail = "}"

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name == name)]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, list):
                match = re.match(rf"^\s*{key}\s*:\s*(.*?);\s*$", item[0])
                if match:
                    return match.group(1).strip().strip('"')
        return None

    def lines(self):
        yield self.head
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield from item
        yield self.tail


def parse(path):
    root = Group("", "root", "")
    stack = [root]
    pending = None
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if pending is not None:
                pending.append(line)
                if line.rstrip().endswith(");"):
                    stack[-1].items.append(pending)
                    pending = None
                continue
            match = GROUP_START.match(line)
            if match:
                group = Group(line, match.group(1), match.group(2))
                stack[-1].items.append(group)
                stack.append(group)
            elif line.strip() == "}":
                if len(stack) == 1:
                    raise SystemExit(f"model margin: FAIL, unbalanced braces in {path}")
                stack.pop().tail = line
            elif VALUES.match(line) and not line.rstrip().endswith(");"):
                pending = [line]
            else:
                stack[-1].items.append([line])
    if len(stack) != 1 or pending is not None:
        raise SystemExit(f"model margin: FAIL, {path} ends inside a group")
    libraries = root.groups("library")
    if len(libraries) != 1 or len(libraries[0].groups("cell")) != 1:
        raise SystemExit(f"model margin: FAIL, {path} holds no single library with one cell")
    return root, libraries[0], libraries[0].groups("cell")[0]


def pins(cell):
    for group in cell.groups():
        if group.name == "pin":
            yield group
        elif group.name == "bus":
            yield from group.groups("pin")


# New values of every table in a group: values(...) lines rewritten number by number
def rewrite_tables(timing, names, change):
    count = 0
    for table in timing.groups():
        if table.name not in names:
            continue
        for index, item in enumerate(table.items):
            if isinstance(item, list) and VALUES.match(item[0]):
                text = "\n".join(item)
                head, _, body = text.partition("(")
                body = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                    f"{change(float(number)):.4f}".rstrip("0").rstrip(".") for number in match.group(1).split(",")) + '"', body)
                table.items[index] = (head + "(" + body).split("\n")
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--early", type=float, required=True, help="early derate of the constraints")
    parser.add_argument("--late", type=float, required=True, help="late derate of the constraints")
    parser.add_argument("--setup-margin", type=float, required=True, help="ps added to every setup requirement")
    parser.add_argument("--hold-margin", type=float, required=True, help="ps added to every hold requirement")
    parser.add_argument("--output-margin", type=float, required=True,
                        help="ps added to every late and taken off every early clock-to-output delay")
    parser.add_argument("--clock-wire", nargs="*", default=[], metavar="PIN=FF",
                        help="wire capacitance of a clock port's net, added to the pin's capacitance")
    parser.add_argument("--arcs-from", help="model whose arcs replace those of the --arc-pins")
    parser.add_argument("--arc-pins", nargs="*", default=[])
    arguments = parser.parse_args()

    root, library, cell = parse(arguments.model)
    by_name = {pin.arguments: pin for pin in pins(cell)}
    counts = {"setup": 0, "hold": 0, "late": 0, "early": 0}

    # Pins whose checks ignore the clock latency take their arcs as they
    # stand in another model, with the templates that these arcs name
    replaced = set()
    if arguments.arc_pins:
        if not arguments.arcs_from:
            raise SystemExit("model margin: FAIL, --arc-pins without --arcs-from")
        _, other_library, other_cell = parse(arguments.arcs_from)
        other_pins = {pin.arguments: pin for pin in pins(other_cell)}
        templates = {group.arguments: group for group in other_library.groups("lu_table_template")}
        copied = {}
        for name in arguments.arc_pins:
            if name not in by_name or name not in other_pins:
                raise SystemExit(f"model margin: FAIL, pin {name} missing from a model")
            timings = [group for group in other_pins[name].groups("timing")]
            for timing in timings:
                for table in timing.groups():
                    template = table.arguments
                    if template in ("scalar", ""):
                        continue
                    if template not in templates:
                        raise SystemExit(f"model margin: FAIL, template {template} not in {arguments.arcs_from}")
                    copied.setdefault(template, f"{template}_from_{other_library.arguments}")
                    table.head = table.head.replace(f"({template})", f"({copied[template]})")
            pin = by_name[name]
            pin.items = [item for item in pin.items if not (isinstance(item, Group) and item.name == "timing")] + timings
            replaced.add(name)
        position = max(index for index, item in enumerate(library.items)
                       if isinstance(item, Group) and item.name == "lu_table_template")
        for template, new_name in copied.items():
            group = templates[template]
            group.head = group.head.replace(f"({template})", f"({new_name})")
            position += 1
            library.items.insert(position, group)

    for pin in pins(cell):
        if pin.arguments in replaced:
            continue
        # A delay arc without its early twin would serve both sides at once
        sides = {}
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type") or "combinational"
            if kind in DELAYS:
                key = (timing.attribute("related_pin"), kind)
                sides.setdefault(key, set()).add("early" if timing.attribute("sdf_cond") is not None else "late")
        for (related, kind), found in sides.items():
            if found != {"early", "late"}:
                raise SystemExit(f"model margin: FAIL, {kind} arc from {related} to {pin.arguments} has no separate early and late times")
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type") or "combinational"
            if kind in CHECKS:
                margin = arguments.setup_margin if kind.startswith("setup") else arguments.hold_margin
                counts["setup" if kind.startswith("setup") else "hold"] += \
                    rewrite_tables(timing, {"rise_constraint", "fall_constraint"}, lambda value: value + margin)
            elif kind in DELAYS:
                # The generator leaves the derates off these arcs; the
                # groups with an sdf_cond hold the early times
                if timing.attribute("sdf_cond") is not None:
                    counts["early"] += rewrite_tables(timing, {"cell_rise", "cell_fall"},
                                                      lambda value: value * arguments.early - arguments.output_margin)
                else:
                    counts["late"] += rewrite_tables(timing, {"cell_rise", "cell_fall"},
                                                     lambda value: value * arguments.late + arguments.output_margin)
            elif kind not in CLOCK_ONLY:
                raise SystemExit(f"model margin: FAIL, pin {pin.arguments} has an arc of type {kind}")

    for text in arguments.clock_wire:
        name, _, value = text.partition("=")
        if name not in by_name or by_name[name].attribute("clock") != "true":
            raise SystemExit(f"model margin: FAIL, {name} is no clock pin of the model")
        wire = float(value)
        pin = by_name[name]
        for index, item in enumerate(pin.items):
            if isinstance(item, list) and re.match(r"^\s*(rise_|fall_)?capacitance(_range)?\s*[:(]", item[0]):
                key, _, rest = item[0].partition("capacitance")
                pin.items[index] = [key + "capacitance" + NUMBER.sub(lambda match: f"{float(match.group(0)) + wire:.6f}", rest)]

    if not counts["late"] or not counts["early"] or not counts["setup"] or not counts["hold"]:
        raise SystemExit(f"model margin: FAIL, {arguments.model} lacks an arc kind: {counts}")

    note = (f"/* Edited by scripts/model_margin.py: clock-to-output delays derated by {arguments.late:g} late and "
            f"{arguments.early:g} early, margins of {arguments.setup_margin:g} ps setup, {arguments.hold_margin:g} ps hold "
            f"and {arguments.output_margin:g} ps clock to output"
            + (f", arcs of {' '.join(sorted(replaced))} from {arguments.arcs_from.split('/')[-1]}" if replaced else "")
            + (f", clock pin wire {' '.join(arguments.clock_wire)} fF" if arguments.clock_wire else "") + " */")
    with open(arguments.out, "w") as target:
        target.write(note + "\n")
        for item in root.items:
            for line in (item.lines() if isinstance(item, Group) else item):
                target.write(line + "\n")
    print(f"model margin: {arguments.out}: setup tables {counts['setup']}, hold tables {counts['hold']}, "
          f"late delay tables {counts['late']}, early delay tables {counts['early']}, "
          f"arcs of {len(replaced)} pins replaced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
