#!/usr/bin/env python3
# ==============================================================================
# compare_wiring.py     Wiring of an ECO layout against its start
# ==============================================================================
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco2_wiring  # noqa: E402


def read_nets(path):
    """Routing text of every net and special net, the clock nets, and each net's whole text"""
    nets, special, clocks, texts = {}, {}, set(), {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^(SPECIALNETS|NETS)\s+\d+\s*;", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END ") and stripped.split()[1] in ("SPECIALNETS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"^-\s+(\S+)", text)
                if not match:
                    raise ValueError(f"unparsed net in {path}: {text[:80]}")
                name = match.group(1).replace("\\", "")
                routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                if section == "SPECIALNETS":
                    special[name] = text
                else:
                    nets[name] = routing
                    texts[name] = text
                    if "+ USE CLOCK" in text:
                        clocks.add(name)
    return nets, special, clocks, texts


def outside_nets(path):
    """Every line of a DEF but those of its NETS section"""
    lines = []
    section = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"^NETS\s+\d+\s*;", line):
                section = True
            elif line.startswith("END NETS"):
                section = False
            elif not section:
                lines.append(line.rstrip())
    return lines


def metal_only(arguments, renames, changed):
    """Pieces of the changed nets: nothing cut or added on the frozen layers, and the census"""
    lef = eco2_wiring.Lef(arguments.lef, 1000)
    start = eco2_wiring.Def(arguments.start, arguments.lef)
    eco = eco2_wiring.Def(arguments.eco, arguments.lef)
    start_names = {eco2_wiring.plain(name): name for name in start.net_index}
    eco_names = {eco2_wiring.plain(name): name for name in eco.net_index}
    frozen = eco2_wiring.layer_range(lef, *arguments.frozen_layers.split("-"))
    faults = []
    added, removed = Counter(), Counter()
    added_length, removed_length = Counter(), Counter()
    landings = 0

    for name in sorted(changed):
        old_name = renames.get(name, name)
        before = start.net(start_names[old_name]) if old_name in start_names else eco2_wiring.Net(name)
        after = eco.net(eco_names[name]) if name in eco_names else eco2_wiring.Net(name)
        for design, net in ((start, before), (eco, after)):
            for piece in net.pieces:
                design.piece_shapes(piece, design.rule_widths(net.rule))
        old = Counter(piece.key() for piece in before.pieces)
        new = Counter(piece.key() for piece in after.pieces)
        pins = [shape for pin in after.pins for shape in eco.pin_shapes(*pin)]
        for pieces, difference, count, length, verb in ((before.pieces, old - new, removed, removed_length, "cut"),
                                                         (after.pieces, new - old, added, added_length, "added")):
            for piece in pieces:
                if not difference[piece.key()]:
                    continue
                difference[piece.key()] -= 1
                layer = piece.cut_layer(lef)
                count[layer] += 1
                if piece.kind == "seg":
                    (x1, y1), (x2, y2) = piece.points
                    length[layer] += abs(x2 - x1) + abs(y2 - y1)
                # Metal added inside a pin of the net on its own layer leaves
                # the merged mask of pin and metal as it was
                for shape_layer, box in piece.shapes:
                    if shape_layer not in frozen:
                        continue
                    inside = verb == "added" and any(
                        own == shape_layer and box[0] >= pin[0] and box[1] >= pin[1] and box[2] <= pin[2]
                        and box[3] <= pin[3] for own, pin in pins)
                    if inside:
                        landings += 1
                    else:
                        faults.append(f"{name}: {verb} {piece.text()} on {shape_layer}")

    print(f"wiring: {len(changed)} nets changed; on the frozen layers {arguments.frozen_layers} "
          f"nothing cut or added but {landings} shapes inside pins of their net")
    for layer in sorted(set(added) | set(removed), key=lambda name: list(lef.layers).index(name)):
        if lef.layers[layer]["type"] == "CUT":
            print(f"  {layer:4s} added {added[layer]:4d} vias, cut {removed[layer]:4d}")
        else:
            print(f"  {layer:4s} added {added[layer]:4d} pieces {added_length[layer] / 1000:8.3f} um, "
                  f"cut {removed[layer]:4d} pieces {removed_length[layer] / 1000:8.3f} um")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the routed start database")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--changed", required=True, help="nets the ECO changed ('net NAME', 'clock NAME')")
    parser.add_argument("--hold-others", action="store_true",
                        help="every other net, and everything outside the nets, as in the start")
    parser.add_argument("--frozen-layers", help="layers on which no changed net may be cut or extended, e.g. M5-Pad")
    parser.add_argument("--lef", nargs="+", help="technology and cell LEFs, for --frozen-layers")
    arguments = parser.parse_args()
    if arguments.frozen_layers and not arguments.lef:
        parser.error("--frozen-layers needs --lef")

    try:
        start_nets, start_special, start_clocks, start_texts = read_nets(arguments.start)
        eco_nets, eco_special, eco_clocks, eco_texts = read_nets(arguments.eco)
        changed, leaves, renames = set(), set(), {}
        for line in open(arguments.changed):
            words = line.split()
            if words[0] == "rename" and len(words) == 3:
                renames[words[2]] = words[1]
                changed.add(words[2])
                continue
            kind, name = words
            (leaves if kind == "clock" else changed).add(name)
    except (OSError, ValueError) as error:
        print(f"wiring: FAIL, cannot read: {error}")
        return 1

    # A renamed net is compared with the start's net of its old name
    for new_name, old_name in renames.items():
        for table in (start_nets, start_texts):
            if old_name in table:
                table[new_name] = table.pop(old_name)
    if not start_nets or not eco_nets or not start_clocks:
        print("wiring: FAIL, no nets or no clock nets read")
        return 1

    faults = []

    # Supply grid: every special net exactly as it was
    for name in sorted(set(start_special) | set(eco_special)):
        if start_special.get(name) != eco_special.get(name):
            faults.append(f"special net {name} differs")

    # Clock trunks and untouched leaves: wiring unchanged
    trunk_changed = sorted(name for name in start_clocks
                           if name not in leaves and start_nets.get(name) != eco_nets.get(name))
    for name in trunk_changed:
        faults.append(f"clock net {name} rerouted")

    rerouted = sorted(name for name in start_nets if name in eco_nets and start_nets[name] != eco_nets[name])
    expected = [name for name in rerouted if name in changed or name in leaves]
    beyond   = [name for name in rerouted if name not in changed and name not in leaves]
    new      = sorted(set(eco_nets) - set(start_nets))
    gone     = sorted(set(start_nets) - set(eco_nets))

    # Metal-only: cells, pins and every other net as they were
    if arguments.hold_others:
        for name in sorted(set(start_texts) & set(eco_texts) - changed):
            if start_texts[name] != eco_texts[name]:
                faults.append(f"net {name} not in the change list differs")
        for name in new:
            if name not in changed:
                faults.append(f"net {name} not in the change list added")
        for name in gone:
            faults.append(f"net {name} removed")
        start_rest, eco_rest = outside_nets(arguments.start), outside_nets(arguments.eco)
        if start_rest != eco_rest:
            lines = [f"{a!r} / {b!r}" for a, b in zip(start_rest, eco_rest) if a != b][:3]
            faults.append(f"lines outside the nets differ ({len(start_rest)} and {len(eco_rest)} lines): "
                          + "; ".join(lines))
    if arguments.frozen_layers:
        try:
            faults.extend(metal_only(arguments, renames,
                                     {name for name in changed if name in start_nets or name in eco_nets}))
        except (OSError, eco2_wiring.EcoError) as error:
            print(f"wiring: FAIL, cannot compare pieces: {error}")
            return 1

    print(f"wiring: {len(start_clocks)} clock nets, {len(start_clocks) - len(leaves)} held, "
          f"{len(trunk_changed)} of them rerouted")
    print(f"wiring: {len(rerouted)} nets rerouted, {len(expected)} of them changed by the ECO, "
          f"{len(beyond)} neighbours; {len(new)} new nets, {len(gone)} removed")
    for name in beyond:
        print(f"  neighbour rerouted: {name}")
    for name in sorted(leaves):
        print(f"  leaf clock net joined: {name}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"wiring: FAIL, {len(faults)} faults")
        return 1
    if arguments.hold_others:
        print("wiring: PASS, supply grid, clock nets, cells, pins and every net outside the change list "
              "as in the start database")
    else:
        print("wiring: PASS, supply grid and clock trunks as in the start database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
