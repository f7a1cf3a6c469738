#!/usr/bin/env python3
# ==============================================================================
# compare_wiring.py     Wiring of an ECO layout against its start
# ==============================================================================
import argparse
import re
import sys


def read_nets(path):
    """Routing text of every net and special net, and the clock nets"""
    nets, special, clocks = {}, {}, set()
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
                    if "+ USE CLOCK" in text:
                        clocks.add(name)
    return nets, special, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the routed start database")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--changed", required=True, help="nets the ECO changed ('net NAME', 'clock NAME')")
    arguments = parser.parse_args()

    try:
        start_nets, start_special, start_clocks = read_nets(arguments.start)
        eco_nets, eco_special, eco_clocks = read_nets(arguments.eco)
        changed, leaves = set(), set()
        for line in open(arguments.changed):
            kind, name = line.split()
            (leaves if kind == "clock" else changed).add(name)
    except (OSError, ValueError) as error:
        print(f"wiring: FAIL, cannot read: {error}")
        return 1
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
    print("wiring: PASS, supply grid and clock trunks as in the start database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
