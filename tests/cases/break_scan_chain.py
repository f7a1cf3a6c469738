#!/usr/bin/env python3
# ==============================================================================
# break_scan_chain.py     Bad netlist input: one chain link cut or two swapped
# ==============================================================================
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

# Flip-flops picked by chain and position, far from both chain ends
CUT  = (5, 400)
SWAP = ((2, 300), (9, 500))


def flop_at(chain, position, cells, loads):
    """Flip-flop at a position of a chain, walked from its scan input"""
    net = f"scan_in[{chain}]"
    for _ in range(position + 1):
        ends = scan_chains.follow(net, cells, loads)
        if len(ends) != 1 or ends[0][0][0] != "flop":
            sys.exit(f"break_scan_chain: chain {chain} breaks before position {position}")
        name = ends[0][0][1]
        net  = cells[name][1]["QN"]
    return name


def reconnect(text, name, net):
    """The SI connection of one instance, given a new net"""
    start = text.find(f" {name} (") if name.startswith("\\") else -1
    if start < 0:
        match = re.search(rf"\s{re.escape(name)}\s*\(", text)
        start = match.start() if match else -1
    if start < 0:
        sys.exit(f"break_scan_chain: no instance {name}")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", f".SI({net})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"break_scan_chain: {name} has no SI connection")
    return text[:start] + statement + text[end:]


def main():
    mode, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
    cells, loads, drivers = scan_chains.read_netlist(source)
    text = open(source).read()

    if mode == "cut":
        name = flop_at(*CUT, cells, loads)
        text = reconnect(text, name, "")
        print(f"break_scan_chain: SI of {name} (chain {CUT[0]}, position {CUT[1]}) left open")
    elif mode == "swap":
        first, second = (flop_at(*place, cells, loads) for place in SWAP)
        first_net, second_net = cells[first][1]["SI"], cells[second][1]["SI"]
        text = reconnect(text, first, second_net + (" " if second_net.startswith("\\") else ""))
        text = reconnect(text, second, first_net + (" " if first_net.startswith("\\") else ""))
        print(f"break_scan_chain: SI of {first} and {second} swapped (chain {SWAP[0][0]} position {SWAP[0][1]}, "
              f"chain {SWAP[1][0]} position {SWAP[1][1]})")
    else:
        sys.exit(f"break_scan_chain: mode {mode}, expected cut or swap")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
