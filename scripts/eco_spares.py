#!/usr/bin/env python3
# ==============================================================================
# eco_spares.py     Metal-only ECO logic mapped onto spare cells
# ==============================================================================
import argparse
import ast
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as patch  # noqa: E402
import spare_logic  # noqa: E402

# Search bounds: rounds of counterexamples, candidate nets, leaves beyond the
# new registers, leaf sets a round and gates a register
ROUNDS        = 8
CANDIDATES    = 40
EXTRA_LEAVES  = 4
LEAF_SETS     = 24
MOST_GATES    = 6
GATE_KINDS    = ("INV", "BUF", "NAND2", "NOR2", "AOI22", "OAI22")
REGISTER_TAIL = re.compile(r"\$_\w+_$")


def fail(message):
    raise SystemExit(f"eco spares: FAIL, {message}")


# ------------------------------------------------------------------------------
# Cell kinds from the Liberty functions
# ------------------------------------------------------------------------------
def table_of(function, pins, functions):
    """Truth table of a Liberty function over its pins, bit i for input vector i"""
    width = 1 << len(pins)
    mask = (1 << width) - 1
    values = {}
    for position, pin in enumerate(pins):
        pattern = 0
        for vector in range(width):
            if vector >> position & 1:
                pattern |= 1 << vector
        values[pin] = pattern
    return eval(functions(function), {}, {"v": values}) & mask


def kind_of(master, library, functions):
    """Spare kind of a master and its input pins in role order, or None"""
    info = library.get(master)
    if info is None or info["clock_gate"]:
        return None
    inputs = info["inputs"]
    if info["sequential"]:
        if {"D", "CLK", "SE", "SI"} <= set(inputs) and list(info["outputs"]) == ["QN"]:
            return "FLOP", ["D"]
        return None
    if len(info["outputs"]) != 1:
        return None
    function = next(iter(info["outputs"].values()))
    if function is None:
        return None
    if not inputs:
        value = table_of(function, [], functions)
        return ("TIEHI" if value else "TIELO"), []
    if len(inputs) > 4:
        return None
    wanted = table_of(function, inputs, functions)
    for kind in GATE_KINDS:
        count = 1 if kind in ("INV", "BUF") else spare_logic.INPUTS[kind]
        if count != len(inputs):
            continue
        width = 1 << count
        for order in itertools.permutations(range(count)):
            columns = []
            for role in range(count):
                pattern = 0
                for vector in range(width):
                    if vector >> order[role] & 1:
                        pattern |= 1 << vector
                columns.append(pattern)
            if spare_logic.gate_value(kind, columns, (1 << width) - 1) == wanted:
                return kind, [inputs[position] for position in order]
    return None


# ------------------------------------------------------------------------------
# Places: LEF pin shapes and DEF components and pins
# ------------------------------------------------------------------------------
def read_lef(paths):
    """Per master: size and the centre of each pin's shapes, in um"""
    masters = {}
    for path in paths:
        master = pin = None
        boxes = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, boxes = words[1], []
            elif words[0] == "RECT" and pin is not None:
                boxes.append([float(word) for word in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if boxes:
                    master["pins"][pin] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                           (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
                pin = None
    return masters


def read_def(path):
    """Placed components (master, origin, orientation) and port places, in um"""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"no units in {path}")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no components in {path}")
    components = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    ports = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail(f"no pins in {path}")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        box = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            x, y = int(place.group(1)), int(place.group(2))
            if box:
                x += (int(box.group(1)) + int(box.group(3))) / 2
                y += (int(box.group(2)) + int(box.group(4))) / 2
            ports[name.group(1).replace("\\", "")] = (x / scale, y / scale)
    return components, ports


class Places:
    def __init__(self, components, ports, masters):
        self.components, self.ports, self.masters = components, ports, masters

    def pin(self, instance, pin):
        """Place of an instance's pin; the cell's centre where the LEF has no shape"""
        if instance not in self.components:
            fail(f"{instance} is not placed in the DEF")
        master, x, y, orient = self.components[instance]
        width, height = self.masters.get(master, {"size": (0.0, 0.0)})["size"]
        local = self.masters.get(master, {"pins": {}})["pins"].get(pin, (width / 2, height / 2))
        px, py = local
        if orient == "N":
            return x + px, y + py
        if orient == "S":
            return x + width - px, y + height - py
        if orient == "FN":
            return x + width - px, y + py
        if orient == "FS":
            return x + px, y + height - py
        return x + width / 2, y + height / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------
def changed_registers(old, new, functions, spare_prefix):
    """Registers whose next state differs, found on random patterns and by
    reading a new register"""
    held = {"scan_en": 0, "test_mode": 0}
    old_value, old_unsettled = patch.simulate(old, functions, held)
    new_value, new_unsettled = patch.simulate(new, functions, held)
    if old_unsettled or new_unsettled:
        fail(f"unsettled cells: old {old_unsettled[:3]}, new {new_unsettled[:3]}")
    old_next = {key: value for key, value in patch.next_states(old, old_value).items()
                if not key.startswith(("reg:" + spare_prefix, "gate:" + spare_prefix))}
    new_next = patch.next_states(new, new_value)
    changed = {key: "patterns" for key in new_next if key in old_next and new_next[key] != old_next[key]}
    added   = sorted(key for key in new_next if key not in old_next)
    removed = sorted(key for key in old_next if key not in new_next)
    if removed:
        fail(f"registers or outputs gone from the new netlist: {removed[:5]}")
    if any(not key.startswith("reg:") for key in added):
        fail(f"new outputs or clock gates: {[key for key in added if not key.startswith('reg:')]}")
    added = [key[4:] for key in added]
    others = sorted(key for key in new_next if key in old_next and new_next[key] != old_next[key]
                    and not key.startswith("reg:"))
    if others:
        fail(f"outputs or clock gate enables changed: {others[:5]}")
    changed = {key[4:]: reason for key, reason in changed.items() if key.startswith("reg:")}

    # A register that reads a new one changed, whatever the patterns met
    queue = [new.cells[name][1]["QN"][0] for name in added if new.cells[name][1].get("QN")]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin, bit, width in new.loads.get(net, []):
            kind = new.kind(name)
            if kind == "flop":
                if pin == "D" and name not in added and name not in changed:
                    changed[name] = "reads a new register"
            elif kind == "logic":
                master, pins = new.cells[name]
                for output in new.library[master]["outputs"]:
                    for target in pins.get(output, []):
                        if target not in seen:
                            seen.add(target)
                            queue.append(target)
    return changed, added, old_value, new_value


# ------------------------------------------------------------------------------
# Cone derivation
# ------------------------------------------------------------------------------
class Formula:
    """Cones of both netlists as solver terms over the shared sources
    (ports, registers by name, macro outputs), all of them free"""

    def __init__(self, old, new, functions):
        self.netlists = {"o": old, "n": new}
        self.functions = functions
        self.lines = []
        self.terms = {}
        self.sources = {}
        self.smt = {}

    def source(self, key):
        if key not in self.sources:
            name = f"x{len(self.sources)}"
            self.sources[key] = name
            self.lines.append(f"(declare-const {name} Bool)")
        return self.sources[key]

    def function(self, text, inputs):
        if text not in self.smt:
            self.smt[text] = ast.parse(patch.parse_function(text), mode="eval").body
        operators = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}

        def walk(node):
            if isinstance(node, ast.BinOp):
                return f"({operators[type(node.op)]} {walk(node.left)} {walk(node.right)})"
            if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
                return f"(not {walk(node.operand)})"
            if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
                return "true"
            if isinstance(node, ast.Constant):
                return "true" if node.value else "false"
            if isinstance(node, ast.Subscript):
                return inputs[node.slice.value]
            raise ValueError(f"function {text} not understood")
        return walk(self.smt[text])

    def leaf(self, leaf):
        """Term of a leaf: a base net, a new register's QN or an unread port"""
        if leaf.startswith("qn:"):
            return f"(not {self.source('reg:' + leaf[3:])})"
        if leaf.startswith("port:"):
            return self.source(leaf)
        return self.net("o", leaf)

    def net(self, side, net):
        if (side, net) in self.terms:
            return self.terms[(side, net)]
        netlist = self.netlists[side]
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        key = patch.source_key(netlist, net)
        if key is not None:
            term = self.source(key)
            if key.startswith("reg:") and netlist.driver[net][1] == "QN":
                term = f"(not {term})"
        else:
            name, pin, bit, width = netlist.driver[net]
            master, pins = netlist.cells[name]
            library = netlist.library[master]
            inputs = {input_pin: self.net(side, pins[input_pin][0])
                      for input_pin in library["inputs"] if input_pin in pins and pins[input_pin]}
            term = f"{side}{len(self.terms)}"
            self.lines.append(f"(define-fun {term} () Bool {self.function(library['outputs'][pin], inputs)})")
        self.terms[(side, net)] = term
        return term


def solve(lines, seconds=300):
    """Answers of a solver script: one entry a check, with the model's source values"""
    with tempfile.NamedTemporaryFile("w", suffix=".smt2") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.flush()
        result = subprocess.run(["z3", f"-T:{seconds}", "-smt2", handle.name], capture_output=True, text=True)
    answers = []
    for line in result.stdout.splitlines():
        word = line.strip()
        if word in ("sat", "unsat", "unknown"):
            answers.append([word, {}])
        elif answers and answers[-1][0] == "sat":
            for name, value in re.findall(r"\((x\d+) (true|false)\)", line):
                answers[-1][1][name] = value == "true"
    return answers, result


class Deriver:
    """Cuts each new cone at proved nets of the base, then finds the fewest
    spare gates over base nets that give the register's next state"""

    def __init__(self, old, new, library, functions, old_value, new_value, added, spare_prefix, notes):
        self.old, self.new, self.library, self.functions = old, new, library, functions
        self.old_value, self.new_value = old_value, new_value
        self.added = set(added)
        self.notes = notes
        self.spare_prefix = spare_prefix
        self.memos = {"new_support": {}, "old_support": {}}
        self.clock_nets = {pins["CLK"][0] for name, (master, pins) in old.cells.items()
                           if old.kind(name) in ("flop", "clock_gate") and pins.get("CLK")}

        # Base nets that may stand for a new net: driven by logic other than
        # a spare, not constant, no clock, with a functional load
        self.signatures = {}
        for net, (name, pin, bit, width) in old.driver.items():
            if old.kind(name) != "logic" or name.startswith(spare_prefix) or net in self.clock_nets:
                continue
            signature = old_value.get(net)
            if signature is None or signature in (0, patch.MASK):
                continue
            users = old.loads.get(net, [])
            if not users or all(user[1] in ("SI", "SE") for user in users):
                continue
            self.signatures.setdefault(signature, []).append(net)
        for candidates in self.signatures.values():
            candidates.sort(key=lambda net: len(old.loads.get(net, [])))
        self.proved = {}

    # Leaves of the cut ----------------------------------------------------------
    def port_leaf(self, port):
        loads = self.old.loads.get(port, [])
        if len(loads) == 1:
            name = loads[0][0]
            master = self.old.cells[name][0]
            if self.old.kind(name) == "logic" and patch.CELL_SUFFIX.sub("", master).startswith("BUF"):
                return self.old.cells[name][1]["Y"][0], False
        if not loads:
            return "port:" + port, False
        return port, False

    def equal_net(self, net):
        """A base net proved equal to a new net, or to its complement"""
        if net in self.proved:
            return self.proved[net]
        result = None
        wanted = patch.support(self.new, net, self.memos["new_support"])
        if wanted is not None:
            signature = self.new_value[net]
            for inverted, key in ((False, signature), (True, ~signature & patch.MASK)):
                for match in self.signatures.get(key, [])[:16]:
                    if patch.support(self.old, match, self.memos["old_support"]) != wanted:
                        continue
                    if self.proof(net, match, inverted, wanted):
                        result = (match, inverted)
                        break
                if result:
                    break
        self.proved[net] = result
        return result

    def proof(self, new_net, old_net, inverted, sources):
        keys = sorted(sources)
        size = 1 << len(keys)
        mask = (1 << size) - 1
        assignment = {}
        for index, key in enumerate(keys):
            period = 1 << index
            block = ((1 << period) - 1) << period
            assignment[key] = sum(block << start for start in range(0, size, 2 * period)) & mask
        new_value = patch.evaluate(self.new, new_net, assignment, mask, self.functions, {})
        old_value = patch.evaluate(self.old, old_net, assignment, mask, self.functions, {})
        return new_value == ((~old_value & mask) if inverted else old_value)

    def cut(self, register):
        """Resynthesized cone of a register's D: its cells, and the leaf of
        each net where the cut stops (base net or placeholder, inversion)"""
        cells, leaves = {}, {}

        def visit(net):
            if net in leaves or net in cells:
                return
            if net in ("1'b0", "1'b1"):
                return
            if net in self.new.inputs:
                leaves[net] = self.port_leaf(net)
                return
            if net not in self.new.driver:
                fail(f"{net} has no driver in the new netlist")
            name, pin, bit, width = self.new.driver[net]
            kind = self.new.kind(name)
            if kind == "flop":
                if pin != "QN":
                    fail(f"{name}.{pin} is not an inverted output")
                if name in self.added:
                    leaves[net] = ("qn:" + name, False)
                    return
                old_pins = self.old.cells.get(name, (None, {}))[1]
                if not old_pins.get("QN"):
                    fail(f"{name} has no QN net in the base")
                leaves[net] = (old_pins["QN"][0], False)
                return
            if kind == "macro":
                nets = self.old.cells.get(name, (None, {}))[1].get(pin, [])
                if len(nets) != width:
                    fail(f"macro pin {name}.{pin} differs")
                leaves[net] = (list(reversed(nets))[bit], False)
                return
            if kind != "logic":
                fail(f"a {kind} output {name} in a data cone")
            match = self.equal_net(net)
            if match:
                leaves[net] = match
                return
            master, pins = self.new.cells[name]
            cells[net] = (name, master, pins, pin)
            for input_pin in self.library[master]["inputs"]:
                if input_pin in pins and pins[input_pin]:
                    visit(pins[input_pin][0])

        visit(self.new.cells[register][1]["D"][0])
        return cells, leaves

    # Candidate nets --------------------------------------------------------------
    def pool(self, targets, limit=400):
        """Base nets near the targets: their fan-in, nearest first, then the
        nets computed from that fan-in alone"""
        order, seen, queue = [], set(), list(targets)
        while queue and len(order) < limit:
            net = queue.pop(0)
            if net in seen or net not in self.old.driver:
                continue
            seen.add(net)
            name = self.old.driver[net][0]
            if self.old.kind(name) != "logic" or name.startswith(self.spare_prefix) or net in self.clock_nets:
                continue
            order.append(net)
            master, pins = self.old.cells[name]
            queue += [pins[pin][0] for pin in self.library[master]["inputs"] if pin in pins and pins[pin]]
        known = set(seen)
        queue = list(seen)
        while queue and len(order) < 2 * limit:
            net = queue.pop(0)
            for name, pin, bit, width in self.old.loads.get(net, []):
                if self.old.kind(name) != "logic" or name.startswith(self.spare_prefix):
                    continue
                master, pins = self.old.cells[name]
                inputs = [pins[input_pin][0] for input_pin in self.library[master]["inputs"]
                          if input_pin in pins and pins[input_pin]]
                if not all(source in known or source in ("1'b0", "1'b1") for source in inputs):
                    continue
                for output in self.library[master]["outputs"]:
                    for target in pins.get(output, []):
                        if target not in known and target not in self.clock_nets:
                            known.add(target)
                            order.append(target)
                            queue.append(target)
        return order

    def signature(self, side, net, extra):
        """Values on the random patterns, then on the solver's counterexamples"""
        netlist = self.old if side == "o" else self.new
        if net.startswith("qn:"):
            base = ~self.source_value("reg:" + net[3:]) & patch.MASK
            added = ~extra["reg:" + net[3:]] & ((1 << extra.width) - 1)
        elif net.startswith("port:"):
            base = self.source_value(net)
            added = extra[net]
        else:
            base = (self.old_value if side == "o" else self.new_value).get(net)
            added = patch.evaluate(netlist, net, extra, (1 << extra.width) - 1, self.functions, extra.memo[side])
        return base | added << patch.WIDTH

    def source_value(self, key):
        return patch.source_vector(key) if key.startswith("reg:") else self.new_value[key[5:]]

    # Derivation -----------------------------------------------------------------
    def derive(self, register, changed):
        """The register's next state as the fewest spare gates over base
        nets. Leaf sets come from random patterns; the solver gives each one
        its exact care set over the shared sources, or a counterexample that
        joins the patterns, and proves the circuit at the end."""
        cells, leaves = self.cut(register)
        target_net = self.new.cells[register][1]["D"][0]
        required = sorted({leaf for leaf, inverted in leaves.values() if leaf.startswith(("qn:", "port:"))})
        base_leaves = sorted({leaf for leaf, inverted in leaves.values() if not leaf.startswith(("qn:", "port:"))})
        report = {"register": register, "status": "changed" if changed else "new",
                  "resynthesized_cells": len(cells), "new_cone_leaves": len(leaves)}
        old_d = self.old.cells[register][1]["D"][0] if changed else None
        starts = ([old_d] if old_d else []) + base_leaves
        pool = self.pool(starts)

        formula = Formula(self.old, self.new, self.functions)
        target_term = formula.net("n", target_net)
        extra = Patterns()
        tried, best, counterexamples = set(), None, 0
        for _ in range(ROUNDS):
            extra.memo = {"o": {}, "n": {}}
            width = patch.WIDTH + extra.width
            mask = (1 << width) - 1
            target = self.signature("n", target_net, extra)
            tables = {leaf: self.signature("o", leaf, extra) for leaf in required}
            unique = []
            for net in starts + pool:
                if net not in self.old_value:
                    continue
                value = self.signature("o", net, extra)
                if value in (0, mask) or net in unique or value in [tables[other] for other in unique]:
                    continue
                tables[net] = value
                unique.append(net)
                if len(unique) >= CANDIDATES:
                    break

            leaf_sets = []
            for size in range(0, EXTRA_LEAVES + 1):
                for chosen in itertools.combinations(unique, size):
                    leaf_set = required + list(chosen)
                    if tuple(leaf_set) not in tried and functional([tables[leaf] for leaf in leaf_set], target, mask):
                        leaf_sets.append(leaf_set)
                        if len(leaf_sets) >= LEAF_SETS:
                            break
                if len(leaf_sets) >= LEAF_SETS or (leaf_sets and size >= len(leaf_sets[0]) - len(required) + 1):
                    break
            if not leaf_sets:
                break

            for leaf_set in leaf_sets:
                tried.add(tuple(leaf_set))
                rows, witnesses = care_rows(formula, target_term, leaf_set)
                if rows is None:
                    extra.add(witnesses)
                    counterexamples += 1
                    continue
                most = MOST_GATES if best is None else len(best["gates"])
                if best is not None and best["cost"] == 0:
                    break
                result = spare_logic.fewest_gates([row for row, bit in rows], [bit for row, bit in rows],
                                                  leaf_set, most=most)
                if result is not None and (best is None or (len(result["gates"]), result["cost"]) <
                                           (len(best["gates"]), best["cost"])):
                    best = {"gates": result["gates"], "wire": result["wire"], "leaves": leaf_set,
                            "cost": result["cost"]}
            if best is not None:
                break
        if best is None:
            self.notes.append(f"{register}: no circuit of {MOST_GATES} gates over {len(required) + EXTRA_LEAVES} "
                              f"nets after {counterexamples} counterexamples, mapped cell by cell")
            return self.cell_by_cell(register, cells, leaves, report)

        if not prove_circuit(formula, target_term, best):
            fail(f"{register}: the solver finds the circuit over {best['leaves']} unequal to the new netlist")
        report.update({"method": "resubstitution", "leaves": best["leaves"], "old_d_used": old_d in best["leaves"],
                       "counterexamples": counterexamples,
                       "proof": f"solver, over {len(formula.sources)} shared sources, all free"})
        return {"gates": best["gates"], "wire": best["wire"], "leaves": best["leaves"], "report": report}

    def cell_by_cell(self, register, cells, leaves, report):
        """Each resynthesized cell as its own fewest-gate circuit"""
        gates, leaf_list, signal = [], [], {}

        def leaf_signal(leaf):
            if leaf not in leaf_list:
                leaf_list.append(leaf)
            return ("leaf", leaf_list.index(leaf))

        def net_signal(net):
            if net in signal:
                return signal[net]
            if net == "1'b0":
                return ("const", 0)
            if net == "1'b1":
                return ("const", 1)
            if net in leaves:
                leaf, inverted = leaves[net]
                source = leaf_signal(leaf)
                if inverted:
                    gates.append(("INV", [source]))
                    source = ("gate", len(gates) - 1)
                signal[net] = source
                return source
            name, master, pins, pin = cells[net]
            library = self.library[master]
            inputs = [input_pin for input_pin in library["inputs"] if input_pin in pins and pins[input_pin]]
            sources = [net_signal(pins[input_pin][0]) for input_pin in inputs]
            width = 1 << len(inputs)
            wanted = table_of(library["outputs"][pin], inputs, self.functions)
            result = spare_logic.fewest_gates(list(range(width)), [wanted >> row & 1 for row in range(width)],
                                              inputs, most=MOST_GATES)
            if result is None:
                fail(f"{register}: no spare circuit for {master}")
            if result["wire"]:
                signal[net] = sources[result["wire"][1]]
                return signal[net]
            offset = len(gates)
            for kind, gate_inputs in result["gates"]:
                mapped = []
                for source, position in gate_inputs:
                    if source == "leaf":
                        mapped.append(sources[position])
                    elif source == "gate":
                        mapped.append(("gate", offset + position))
                    else:
                        mapped.append(("const", position))
                gates.append((kind, mapped))
            signal[net] = ("gate", len(gates) - 1)
            return signal[net]

        target_net = self.new.cells[register][1]["D"][0]
        output = net_signal(target_net)
        wire = output if output[0] != "gate" else None
        if output[0] == "gate" and output[1] != len(gates) - 1:
            fail(f"{register}: the mapped cone does not end in its output gate")
        circuit = {"gates": gates, "wire": wire, "leaves": leaf_list}
        formula = Formula(self.old, self.new, self.functions)
        if not prove_circuit(formula, formula.net("n", target_net), circuit):
            fail(f"{register}: the solver finds the cell-by-cell circuit unequal to the new netlist")
        report.update({"method": "cell by cell", "leaves": leaf_list, "old_d_used": False,
                       "proof": f"solver, over {len(formula.sources)} shared sources, all free"})
        return dict(circuit, report=report)


def functional(columns, target, mask):
    """The target is a function of the columns"""
    classes = [mask]
    for column in columns:
        split = []
        for members in classes:
            for part in (members & column, members & ~column & mask):
                if part:
                    split.append(part)
        classes = split
    return all((members & target) in (0, members) for members in classes)


class Patterns(dict):
    """Source assignments from the solver, one bit each; a source that no
    counterexample names reads 0"""

    def __init__(self):
        super().__init__()
        self.width = 0
        self.memo = {"o": {}, "n": {}}

    def __missing__(self, key):
        return 0

    def add(self, assignments):
        for assignment in assignments:
            for key, value in assignment.items():
                if value:
                    self[key] = self.get(key, 0) | 1 << self.width
            self.width += 1


def care_rows(formula, target_term, leaf_set):
    """Leaf vectors that occur with the target bit of each, or None and two
    source assignments that agree on the leaves and not on the target"""
    leaf_terms = [formula.leaf(leaf) for leaf in leaf_set]
    lines = list(formula.lines)
    lines += ["(declare-const target Bool)", f"(assert (= target {target_term}))"]
    for position, term in enumerate(leaf_terms):
        lines += [f"(declare-const leaf{position} Bool)", f"(assert (= leaf{position} {term}))"]
    names = " ".join(formula.sources.values())
    queries = []
    for vector in range(1 << len(leaf_set)):
        literals = [f"leaf{position}" if vector >> position & 1 else f"(not leaf{position})"
                    for position in range(len(leaf_set))]
        for bit in (0, 1):
            lines.append(f"(check-sat-assuming ({' '.join(literals)} {'target' if bit else '(not target)'}))")
            lines.append(f"(get-value ({names}))")
            queries.append((vector, bit))
    answers, result = solve(lines)
    if len(answers) != len(queries) or any(answer[0] == "unknown" for answer in answers):
        fail(f"the solver gave {len(answers)} answers of {len(queries)}: {result.stderr.strip()[:200]}")
    keys = {name: key for key, name in formula.sources.items()}
    seen = {}
    for (vector, bit), (verdict, model) in zip(queries, answers):
        if verdict == "sat":
            seen.setdefault(vector, {})[bit] = {keys[name]: value for name, value in model.items()}
    rows = []
    for vector in sorted(seen):
        if len(seen[vector]) == 2:
            return None, [seen[vector][0], seen[vector][1]]
        rows.append((vector, next(iter(seen[vector]))))
    return rows, []


def prove_circuit(formula, target_term, circuit):
    """The solver finds no source assignment where the circuit and the new
    netlist's next state differ"""
    terms = [formula.leaf(leaf) for leaf in circuit["leaves"]]
    lines = list(formula.lines)
    outputs = []
    if circuit["wire"]:
        source, index = circuit["wire"]
        output = terms[index] if source == "leaf" else ("true" if index else "false")
    else:
        for kind, inputs in circuit["gates"]:
            values = []
            for source, index in inputs:
                values.append(terms[index] if source == "leaf" else outputs[index] if source == "gate"
                              else ("true" if index else "false"))
            if kind == "INV":
                term = f"(not {values[0]})"
            elif kind == "NAND2":
                term = f"(not (and {values[0]} {values[1]}))"
            elif kind == "NOR2":
                term = f"(not (or {values[0]} {values[1]}))"
            elif kind == "AOI22":
                term = f"(not (or (and {values[0]} {values[1]}) (and {values[2]} {values[3]})))"
            else:
                term = f"(not (and (or {values[0]} {values[1]}) (or {values[2]} {values[3]})))"
            name = f"gate{len(outputs)}"
            lines.append(f"(define-fun {name} () Bool {term})")
            outputs.append(name)
        output = outputs[-1]
    lines.append(f"(assert (not (= {output} {target_term})))")
    lines.append("(check-sat)")
    answers, result = solve(lines)
    if not answers or answers[0][0] == "unknown":
        fail(f"the solver gave no verdict on the circuit: {result.stderr.strip()[:200]}")
    return answers[0][0] == "unsat"


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
def read_spares(old, places, library, functions, prefix):
    """Free spare cells by kind, with pin roles, place and clock"""
    ties = {}
    for name, (master, pins) in old.cells.items():
        kind = kind_of(master, library, functions)
        if kind and kind[0] in ("TIEHI", "TIELO"):
            for output in library[master]["outputs"]:
                for net in pins.get(output, []):
                    ties[net] = (kind[0], name)
    spares, taken = [], []
    for name, (master, pins) in old.cells.items():
        if not name.startswith(prefix):
            continue
        kind = kind_of(master, library, functions)
        if kind is None:
            fail(f"spare {name} is a {master}, of no spare kind")
        kind, roles = kind
        if kind in ("TIEHI", "TIELO"):
            continue
        spare = {"instance": name, "master": master, "kind": kind, "roles": roles,
                 "place": places.pin(name, None)}
        if kind == "FLOP":
            clock = pins.get("CLK", [])
            spare["clock"] = patch.clock_source(old, clock[0]) if clock else "unclocked"
            spare["output_pin"] = "QN"
            spare["output_net"] = pins.get("QN", [None])[0] if pins.get("QN") else None
            spare["input_ties"] = {"D": pins.get("D", [None])[0]}
            # A QN on a scan output port can't take its register's name
            free = spare["input_ties"]["D"] in ties and spare["output_net"] is not None and \
                spare["output_net"] not in old.outputs
        else:
            output = next(iter(library[master]["outputs"]))
            spare["output_pin"] = output
            out_net = pins.get(output, [])
            spare["input_ties"] = {pin: (pins.get(pin) or [None])[0] for pin in roles}
            free = (not out_net or not old.loads.get(out_net[0])) and \
                all(net in ties for net in spare["input_ties"].values())
        (spares if free else taken).append(spare)
    return spares, taken, ties


# ------------------------------------------------------------------------------
# Names of new nets
# ------------------------------------------------------------------------------
def register_name(instance):
    return REGISTER_TAIL.sub("", instance)


def derived_name(instance, suffix):
    """Register name with a suffix before its bit select: a[3] to a_next[3]"""
    base = register_name(instance)
    match = re.match(r"^(.*?)(\[\d+\])$", base)
    return f"{match.group(1)}{suffix}{match.group(2)}" if match else base + suffix


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed base with spares")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="registers the RTL change reaches")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--max-distance", type=float, default=40.0,
                        help="um from a gate's pin mean to its spare, at most")
    parser.add_argument("--max-excess", type=float, default=16.0,
                        help="um a spare may lie beyond the nearest one of its kind, free or not")
    parser.add_argument("--max-port-distance", type=float, default=12.0,
                        help="um from an input pin to its spare buffer, at most")
    parser.add_argument("--json", required=True, help="change list")
    parser.add_argument("--report", required=True, help="mapping report")
    arguments = parser.parse_args()
    if shutil.which("z3") is None:
        fail("no z3 on the PATH: the logic can't be proved")

    library = patch.read_liberty(arguments.liberty)
    compiled = {}

    def functions(text):
        if text not in compiled:
            compiled[text] = compile(patch.parse_function(text), text, "eval")
        return compiled[text]

    old = patch.Netlist(arguments.old, library)
    new = patch.Netlist(arguments.new, library)
    print(f"eco spares: base {len(old.cells)} cells, new netlist {len(new.cells)} cells")
    components, ports = read_def(arguments.def_file)
    places = Places(components, ports, read_lef(arguments.lef))

    # Registers the change reaches, against the list
    changed, added, old_value, new_value = changed_registers(old, new, functions, arguments.spare_prefix)
    for name in sorted(changed):
        print(f"eco spares: changed {name} ({changed[name]})")
    for name in added:
        print(f"eco spares: new {name}")
    found = set(changed) | set(added)
    expected = set(arguments.expect)
    if found != expected:
        fail(f"registers found and listed differ: not listed {sorted(found - expected)}, "
             f"not found {sorted(expected - found)}")
    for name in changed:
        old_clock = patch.clock_source(old, old.cells[name][1]["CLK"][0])
        new_clock = patch.clock_source(new, new.cells[name][1]["CLK"][0])
        if old_clock != new_clock:
            fail(f"{name} changes clock from {old_clock} to {new_clock}")

    # Spares
    spares, taken, ties = read_spares(old, places, library, functions, arguments.spare_prefix)
    census = {}
    for spare in spares:
        census[spare["kind"]] = census.get(spare["kind"], 0) + 1
    print(f"eco spares: free spares {dict(sorted(census.items()))}, {len(taken)} taken")

    # Logic of each register
    notes = []
    deriver = Deriver(old, new, library, functions, old_value, new_value, added, arguments.spare_prefix, notes)
    circuits = {}
    for name in sorted(found):
        circuits[name] = deriver.derive(name, name in changed)
        result = circuits[name]
        print(f"eco spares: {name}: {len(result['gates'])} gates over {result['leaves']} "
              f"({result['report']['method']}, {result['report']['resynthesized_cells']} cells resynthesized)")

    plan = build_plan(old, new, circuits, changed, added, ties)
    assignment = map_onto_spares(plan, spares, taken, places, old, arguments)
    check_edit(old, new, plan, assignment, library, functions)
    write_outputs(plan, assignment, circuits, changed, added, notes, deriver, arguments, census, old, places)
    for note in notes:
        print(f"eco spares: note: {note}")
    print("eco spares: PASS")
    return 0


# ------------------------------------------------------------------------------
# Plan: gates, flip-flops and port buffers with their nets
# ------------------------------------------------------------------------------
def build_plan(old, new, circuits, changed, added, ties):
    """Elements to map, with input nets (or constants) and output net"""
    elements, moves = [], []
    flop_output = {}
    for name in added:
        flop_output["qn:" + name] = derived_name(name, "_n")
    port_buffers = {}

    def leaf_net(leaf):
        if leaf.startswith("qn:"):
            return flop_output[leaf]
        if leaf.startswith("port:"):
            port = leaf[5:]
            if port not in port_buffers:
                net = derived_name(port, "_buffered")
                port_buffers[port] = net
                elements.append({"id": f"buffer {port}", "kind": "BUF", "inputs": [port], "output": net,
                                 "register": None, "port": port})
            return port_buffers[port]
        return leaf

    shared = {}
    for name in sorted(circuits):
        circuit = circuits[name]
        leaf_nets = [leaf_net(leaf) for leaf in circuit["leaves"]]
        d_net = derived_name(name, "_next")
        outputs = []
        for position, (kind, inputs) in enumerate(circuit["gates"]):
            nets = []
            for source, index in inputs:
                if source == "leaf":
                    nets.append(leaf_nets[index])
                elif source == "gate":
                    nets.append(outputs[index])
                else:
                    nets.append(f"tie:{index}")
            key = (kind, tuple(sorted(nets)) if kind in ("NAND2", "NOR2") else tuple(nets))
            last = position == len(circuit["gates"]) - 1
            if key in shared and not last:
                outputs.append(shared[key])
                continue
            net = d_net if last else derived_name(name, f"_part{position + 1}")
            element = {"id": f"{register_name(name)} gate {position + 1}", "kind": kind, "inputs": nets,
                       "output": net, "register": name}
            elements.append(element)
            shared[key] = net
            outputs.append(net)
        if circuit["wire"] is not None:
            source, index = circuit["wire"]
            d_net = leaf_nets[index] if source == "leaf" else f"tie:{index}"
        circuit["d_net"] = d_net
        if name in changed:
            old_d = old.cells[name][1]["D"][0]
            if d_net == old_d:
                fail(f"{name} keeps its old D net; it is not changed")
            moves.append({"pin": f"{name}/D", "from": old_d, "to": d_net})
        else:
            clock = patch.clock_source(new, new.cells[name][1]["CLK"][0])
            elements.append({"id": f"{register_name(name)} flip-flop", "kind": "FLOP", "inputs": [d_net],
                             "output": flop_output["qn:" + name], "register": name, "clock": clock})

    return {"elements": elements, "moves": moves, "ties": ties}


# ------------------------------------------------------------------------------
# Mapping onto the nearest free spares
# ------------------------------------------------------------------------------
def map_onto_spares(plan, spares, taken, places, old, arguments):
    elements = plan["elements"]
    by_output = {element["output"]: element for element in elements}
    readers = {}
    for element in elements:
        for net in element["inputs"]:
            readers.setdefault(net, []).append(element)
    moved_to = {move["to"]: move["pin"] for move in plan["moves"]}
    assignment = {}
    used = set()

    def known_points(element):
        points = []
        for net in element["inputs"]:
            if net.startswith("tie:"):
                continue
            if net in by_output:
                driver = by_output[net]
                if driver["id"] in assignment:
                    points.append(assignment[driver["id"]]["place"])
            elif net in places.ports:
                points.append(places.ports[net])
            elif net in old.driver:
                name, pin = old.driver[net][:2]
                points.append(places.pin(name, pin))
            elif net in old.inputs:
                points.append(places.ports[net])
        for reader in readers.get(element["output"], []):
            if reader["id"] in assignment:
                points.append(assignment[reader["id"]]["place"])
        if element["output"] in moved_to:
            instance, pin = moved_to[element["output"]].rsplit("/", 1)
            points.append(places.pin(instance, pin))
        return points

    def nearest(element, point):
        best = None
        for spare in spares:
            if spare["instance"] in used or spare["kind"] != element["kind"]:
                continue
            if element["kind"] == "FLOP" and spare["clock"] != element["clock"]:
                continue
            distance = manhattan(spare["place"], point)
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None:
            clock = f" on {element['clock']}" if element["kind"] == "FLOP" else ""
            fail(f"no free spare {element['kind']}{clock} for {element['id']}")
        return best

    def assign(element, point):
        distance, spare = nearest(element, point)
        used.add(spare["instance"])
        assignment[element["id"]] = {"spare": spare, "place": spare["place"], "target": point,
                                     "distance": distance}

    def place(element):
        points = known_points(element)
        if not points:
            fail(f"{element['id']} connects no placed pin")
        assign(element, (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)))

    # Port buffers beside their pins, then the rest by most known pins
    for element in elements:
        if element.get("port"):
            assign(element, places.ports[element["port"]])
    pending = [element for element in elements if element["id"] not in assignment]
    while pending:
        pending.sort(key=lambda element: (-len(known_points(element)), element["kind"] != "FLOP", element["id"]))
        place(pending.pop(0))

    # Again with every other element placed, until no spare changes
    for rounds in range(4):
        moved = 0
        for element in elements:
            if element.get("port"):
                continue
            before = assignment.pop(element["id"])["spare"]["instance"]
            used.discard(before)
            place(element)
            moved += assignment[element["id"]]["spare"]["instance"] != before
        if not moved:
            break

    # Guards: a port buffer beside its pin; free spares not used up nearby;
    # no region without spares. A flip-flop's place is bound by the groups
    # that hold its clock, so it has no bound of its own.
    for element in elements:
        entry = assignment[element["id"]]
        spare = entry["spare"]
        closest = min(manhattan(other["place"], entry["target"]) for other in spares + taken
                      if other["kind"] == element["kind"] and other.get("clock") == element.get("clock"))
        entry["excess"] = entry["distance"] - closest
        where = f"{element['id']}: the nearest free spare {element['kind']} {spare['instance']} is " \
                f"{entry['distance']:.1f} um from"
        if element.get("port") and entry["distance"] > arguments.max_port_distance:
            fail(f"{where} the pin (limit {arguments.max_port_distance:g} um)")
        if entry["excess"] > arguments.max_excess:
            fail(f"{where} its pins, {entry['excess']:.1f} um beyond the nearest spare of its kind "
                 f"(limit {arguments.max_excess:g} um)")
        if element["kind"] != "FLOP" and entry["distance"] > arguments.max_distance:
            fail(f"{where} its pins (limit {arguments.max_distance:g} um)")
    return assignment


# ------------------------------------------------------------------------------
# Pin changes
# ------------------------------------------------------------------------------
def connections(plan, assignment):
    """Each pin that changes net, in the wiring's terms: instance, pin, the
    net it leaves (None for an open output) and the net it joins. A new
    flip-flop's output is its spare's scan net, named after the register
    only once the wiring is done."""
    ties = plan["ties"]
    alias = {element["output"]: assignment[element["id"]]["spare"]["output_net"]
             for element in plan["elements"] if element["kind"] == "FLOP"}
    tie_nets = {}
    for net, (kind, cell) in ties.items():
        tie_nets.setdefault(kind, []).append(net)
    changes = []
    for element in plan["elements"]:
        spare = assignment[element["id"]]["spare"]
        if element["kind"] == "FLOP":
            changes.append({"inst": spare["instance"], "pin": "D", "from": spare["input_ties"]["D"],
                            "net": alias.get(element["inputs"][0], element["inputs"][0])})
            continue
        for role, net in zip(spare["roles"], element["inputs"]):
            before = spare["input_ties"][role]
            if net.startswith("tie:"):
                wanted = "TIEHI" if net == "tie:1" else "TIELO"
                if ties[before][0] == wanted:
                    continue
                group = spare["instance"].rsplit("_", 2)[0] + "_"
                options = [candidate for candidate in sorted(tie_nets[wanted])
                           if ties[candidate][1].startswith(group)] or sorted(tie_nets[wanted])
                net = options[0]
            changes.append({"inst": spare["instance"], "pin": role, "from": before, "net": alias.get(net, net)})
        changes.append({"inst": spare["instance"], "pin": spare["output_pin"], "from": None,
                        "net": element["output"]})
    for move in plan["moves"]:
        instance, pin = move["pin"].rsplit("/", 1)
        changes.append({"inst": instance, "pin": pin, "from": move["from"], "net": alias.get(move["to"], move["to"])})
    renames = [{"net": alias[name], "to": name} for name in sorted(alias)]
    return changes, renames


# ------------------------------------------------------------------------------
# Check of the edited netlist on random patterns
# ------------------------------------------------------------------------------
def check_edit(old, new, plan, assignment, library, functions):
    """Apply the changes to a copy of the base netlist; every register and
    output must then agree with the new netlist on the patterns"""
    cells = {name: (master, {pin: list(nets) for pin, nets in pins.items()}) for name, (master, pins) in old.cells.items()}
    changes = connections(plan, assignment)[0]
    for change in changes:
        pins = cells[change["inst"]][1]
        if change["from"] is not None and pins.get(change["pin"]) != [change["from"]]:
            fail(f"{change['inst']}/{change['pin']} is not on {change['from']}")
        if change["from"] is None and pins.get(change["pin"]):
            fail(f"{change['inst']}/{change['pin']} is not open")
        pins[change["pin"]] = [change["net"]]

    # The spare flip-flops take their registers' names, so that both
    # netlists draw the same patterns for them
    for element in plan["elements"]:
        if element["kind"] == "FLOP":
            cells[element["register"]] = cells.pop(assignment[element["id"]]["spare"]["instance"])
    edited = patch.Netlist.from_cells(old.inputs, old.outputs, cells, library)
    held = {"scan_en": 0, "test_mode": 0}
    edited_value, unsettled = patch.simulate(edited, functions, held)
    if unsettled:
        fail(f"the edited base has unsettled cells {unsettled[:3]}")
    new_value, unsettled = patch.simulate(new, functions, held)
    edited_next = patch.next_states(edited, edited_value)
    new_next = patch.next_states(new, new_value)
    differ = sorted(key for key in new_next if edited_next.get(key) != new_next[key])
    if differ:
        fail(f"the edited base differs from the new netlist on the patterns at {differ[:5]}")
    print(f"eco spares: edited base agrees with the new netlist on {patch.WIDTH} patterns "
          f"at {len(new_next)} registers and outputs")


# ------------------------------------------------------------------------------
# Change list and report
# ------------------------------------------------------------------------------
def write_outputs(plan, assignment, circuits, changed, added, notes, deriver, arguments, census, old, places):
    changes, renames = connections(plan, assignment)
    used = []
    for element in plan["elements"]:
        entry = assignment[element["id"]]
        spare = entry["spare"]
        used.append({"element": element["id"], "kind": element["kind"], "register": element["register"],
                     "spare": spare["instance"], "master": spare["master"],
                     "place_um": [round(value, 3) for value in spare["place"]],
                     "pin_mean_um": [round(value, 3) for value in entry["target"]],
                     "distance_um": round(entry["distance"], 3), "excess_um": round(entry["excess"], 3),
                     "inputs": element["inputs"], "output": element["output"]})
    new_nets = sorted({change["net"] for change in changes if change["from"] is None})
    existing_loads = sorted({change["net"] for change in changes
                             if change["from"] is not None and change["net"] not in new_nets})

    # Span of each net that the change touches, over its new pins and its driver
    pins = {}
    for change in changes:
        instance = change["inst"]
        place = next((item["place_um"] for item in used if item["spare"] == instance), None)
        pins.setdefault(change["net"], []).append(place or places.pin(instance, change["pin"]))
    for net in existing_loads:
        if net in old.driver:
            pins[net].append(places.pin(*old.driver[net][:2]))
        elif net in places.ports:
            pins[net].append(places.ports[net])
    spans = {net: round(max(x for x, y in points) - min(x for x, y in points) +
                        max(y for x, y in points) - min(y for x, y in points), 3)
             for net, points in pins.items() if net not in plan["ties"]}
    kinds = {}
    for element in plan["elements"]:
        kinds[element["kind"]] = kinds.get(element["kind"], 0) + 1
    distances = [assignment[element["id"]]["distance"] for element in plan["elements"]]
    summary = {"registers_changed": sorted(changed), "registers_new": sorted(added),
               "spares_used": len(plan["elements"]), "by_kind": kinds,
               "gates": sum(count for kind, count in kinds.items() if kind not in ("FLOP", "BUF")),
               "port_buffers": kinds.get("BUF", 0),
               "flip_flops": kinds.get("FLOP", 0),
               "largest_distance_um": round(max(distances), 3),
               "mean_distance_um": round(sum(distances) / len(distances), 3),
               "largest_excess_um": round(max(assignment[element["id"]]["excess"] for element in plan["elements"]), 3),
               "nets_reused_by_proof": len([match for match in deriver.proved.values() if match]),
               "free_spares_before": census}
    document = {"generated_by": "scripts/eco_spares.py",
                "inputs": {"base_netlist": arguments.old, "base_def": arguments.def_file, "new_netlist": arguments.new},
                "registers": [dict(circuits[name]["report"], d_net=circuits[name]["d_net"]) for name in sorted(circuits)],
                "new_nets": new_nets, "connections": changes, "renamed_nets_after_wiring": renames,
                "existing_nets_with_new_loads": existing_loads, "spares": used, "net_spans_um": spans,
                "notes": notes, "summary": summary}
    with open(arguments.json, "w") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")

    lines = [f"eco spares: {len(plan['elements'])} spares used: {summary['gates']} gates, {summary['port_buffers']} "
             f"port buffer, {summary['flip_flops']} flip-flops; largest distance {summary['largest_distance_um']:.1f} um",
             ""]
    lines.append(f"{'element':<44} {'kind':<6} {'spare':<22} {'to mean um':>10} {'excess um':>9}  place um")
    for item in used:
        lines.append(f"{item['element']:<44} {item['kind']:<6} {item['spare']:<22} {item['distance_um']:>10.1f} "
                     f"{item['excess_um']:>9.1f}  {item['place_um'][0]:.2f}, {item['place_um'][1]:.2f}")
    lines.append("")
    lines.append("Logic by register (leaves are base nets; qn: a new flip-flop's output, which is inverted)")
    for name in sorted(circuits):
        report = circuits[name]["report"]
        lines.append(f"  {name} ({report['status']}, {report['method']}): D = {circuits[name]['d_net']}, "
                     f"leaves {report['leaves']}, old D used: {report['old_d_used']}; proof: {report['proof']}")
    for item in used:
        lines.append(f"  {item['output']} = {item['kind']}({', '.join(item['inputs'])})  [{item['spare']}]")
    lines.append("")
    lines.append("Nets by span over the pins the change joins (um, half perimeter)")
    for net, span in sorted(spans.items(), key=lambda item: -item[1]):
        lines.append(f"  {span:8.1f}  {net}")
    for note in notes:
        lines.append(f"note: {note}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(used) + 3]))


if __name__ == "__main__":
    sys.exit(main())
