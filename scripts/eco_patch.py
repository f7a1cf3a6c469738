#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py     Functional patch from two gate netlists
# ==============================================================================
import argparse
import gzip
import hashlib
import random
import re
import sys

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(?:SL|L|R)$")
STATEMENT   = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION  = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
SKIPPED     = ("module", "endmodule", "supply0", "supply1")

# Random patterns: 64 blocks of 64. Every bus takes one density in a block,
# so that wide compares against a constant (an address decode, say) are met
BLOCKS    = 64
WIDTH     = 64 * BLOCKS
MASK      = (1 << WIDTH) - 1
DENSITIES = ("1/64", "1/8", "1/2", "7/8", "63/64")


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
def parse_function(text):
    """Liberty expression to a Python expression over the dict v"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "(-1)" if token == "1" else "0"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            result = f"v[{token!r}]"
        else:
            raise ValueError(f"unexpected '{token}' in function {text}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def xor_term():
        left = primary()
        while peek() == "^":
            take()
            left = f"({left} ^ {primary()})"
        return left

    def and_term():
        left = xor_term()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.fullmatch(r"[A-Za-z_]\w*", peek()))):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {xor_term()})"
        return left

    def expression():
        left = and_term()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {and_term()})"
        return left

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed tail in function {text}")
    return result


def read_liberty(paths):
    """Per cell: input pins, output pins with functions, and its kind"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False, "clock_gate": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                if match and cell is not None:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth
                if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell["sequential"] = True
                if cell is not None and "clock_gating_integrated_cell" in stripped:
                    cell["clock_gate"] = True
                if pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports by direction, and cells as (master, {pin: [nets]})"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs, outputs, cells = [], [], {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in SKIPPED:
            continue
        match = DECLARATION.match(statement)
        if match:
            direction, high, low, names = match.groups()
            if direction == "wire":
                continue
            for name in names.split(","):
                name = clean(name)
                bits = [name] if high is None else \
                    [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (inputs if direction == "input" else outputs).extend(bits)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError(f"unparsed statement in {path}: {' '.join(words)[:120]}")
        master, name, body = match.groups()
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [clean(net) for net in expression.strip("{}").split(",")]
            elif expression:
                nets = [clean(expression)]
            else:
                nets = []
            pins[pin] = nets
        cells[clean(name)] = (master, pins)
    return inputs, outputs, cells


class Netlist:
    def __init__(self, path, library):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.library = library
        self.link()

    @classmethod
    def from_cells(cls, inputs, outputs, cells, library):
        """Netlist of given ports and cells, as an edited copy of another"""
        netlist = cls.__new__(cls)
        netlist.inputs, netlist.outputs, netlist.cells = inputs, outputs, cells
        netlist.library = library
        netlist.link()
        return netlist

    def link(self):
        library = self.library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            info = library.get(master)
            for pin, nets in pins.items():
                output = pin in MACRO_OUTPUTS if info is None else pin in info["outputs"]
                for bit, net in enumerate(reversed(nets)):
                    key = (name, pin, bit, len(nets))
                    if output:
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)

    def kind(self, name):
        master = self.cells[name][0]
        info = self.library.get(master)
        if info is None:
            return "macro"
        if info["clock_gate"]:
            return "clock_gate"
        if info["sequential"]:
            return "flop"
        if master.startswith("TIE"):
            return "tie"
        if not info["inputs"] and not info["outputs"]:
            return "physical"
        return "logic"

    def registers(self):
        return {name for name in self.cells if self.kind(name) == "flop"}


MACRO_OUTPUTS = ("rd_out",)


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------
def bus_of(key):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w+_$", "", key))


_densities = {}


def source_vector(key):
    """Random pattern of one source, the same in both netlists"""
    bus = bus_of(key)
    if bus not in _densities:
        chooser = random.Random(hashlib.sha256(("bus:" + bus).encode()).digest())
        _densities[bus] = [chooser.choice(DENSITIES) for _ in range(BLOCKS)]
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    value = 0
    for block, density in enumerate(_densities[bus]):
        draws = [generator.getrandbits(64) for _ in range(6)]
        if density == "1/2":
            bits = draws[0]
        elif density == "1/8":
            bits = draws[0] & draws[1] & draws[2]
        elif density == "7/8":
            bits = draws[0] | draws[1] | draws[2]
        elif density == "1/64":
            bits = draws[0] & draws[1] & draws[2] & draws[3] & draws[4] & draws[5]
        else:
            bits = draws[0] | draws[1] | draws[2] | draws[3] | draws[4] | draws[5]
        value |= bits << (64 * block)
    return value


def simulate(netlist, functions, held):
    """Value of every net; sources are ports, register states and macro outputs"""
    value = {}
    for port in netlist.inputs:
        value[port] = held.get(port, source_vector("port:" + port))
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "flop":
            state = source_vector("reg:" + name)
            for pin, nets in pins.items():
                if pin == "QN":
                    value[nets[0]] = ~state & MASK
                elif pin == "Q":
                    value[nets[0]] = state
        elif kind == "macro":
            for pin, nets in pins.items():
                if pin in MACRO_OUTPUTS:
                    for bit, net in enumerate(reversed(nets)):
                        value[net] = source_vector(f"macro:{name}.{pin}[{bit}]")
        elif kind == "clock_gate":
            value[pins["GCLK"][0]] = source_vector(f"gate:{name}")
    value["1'b0"] = 0
    value["1'b1"] = MASK

    # Combinational cells in order of their inputs
    pending = [name for name in netlist.cells if netlist.kind(name) in ("logic", "tie")]
    waiting = {}
    ready = []
    for name in pending:
        master, pins = netlist.cells[name]
        inputs = [pins[pin][0] for pin in netlist.library[master]["inputs"] if pin in pins and pins[pin]]
        missing = [net for net in inputs if net not in value]
        if missing:
            waiting[name] = len(missing)
        else:
            ready.append(name)
    fanout = {}
    for name, count in waiting.items():
        master, pins = netlist.cells[name]
        for pin in netlist.library[master]["inputs"]:
            if pin in pins and pins[pin] and pins[pin][0] not in value:
                fanout.setdefault(pins[pin][0], []).append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        inputs = {pin: value[pins[pin][0]] for pin in netlist.library[master]["inputs"] if pin in pins and pins[pin]}
        for pin, function in netlist.library[master]["outputs"].items():
            if pin not in pins or not pins[pin]:
                continue
            net = pins[pin][0]
            if function is None:
                raise ValueError(f"{master}.{pin} has no function")
            result = eval(functions(function), {}, {"v": inputs}) & MASK
            value[net] = result
            for user in fanout.pop(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    unsettled = [name for name, count in waiting.items() if count > 0]
    return value, unsettled


def next_states(netlist, value):
    """Next state of every register and enable of every clock gate"""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "flop":
            result["reg:" + name] = value.get(pins.get("D", [None])[0])
        elif kind == "clock_gate":
            result["gate:" + name] = value.get(pins.get("ENA", [None])[0])
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            result["port:" + port] = value.get(port)
    return result


# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
def clock_source(netlist, net):
    """Clock port or clock gate behind buffers and inverters"""
    for _ in range(64):
        if net in netlist.inputs:
            return "port:" + net
        if net not in netlist.driver:
            return "undriven:" + net
        name, pin, bit, width = netlist.driver[net]
        master, pins = netlist.cells[name]
        kind = netlist.kind(name)
        if kind == "clock_gate":
            return "gate:" + name
        if kind == "logic" and len(netlist.library[master]["inputs"]) == 1:
            net = pins[netlist.library[master]["inputs"][0]][0]
            continue
        return "cell:" + name
    return "deep:" + net


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def scan_chains(path):
    """Flip-flops of each chain in shift order, by the chain tracer's rules"""
    sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))
    import scan_chains as tracer
    cells, loads, drivers = tracer.read_netlist(path)
    chains = []
    cache = {}
    for index in range(tracer.CHAINS):
        net = f"scan_in[{index}]"
        flops = []
        while True:
            ends = tracer.follow(net, cells, loads)
            if len(ends) != 1:
                raise SystemExit(f"eco patch: FAIL, chain {index} does not trace")
            (kind, target), link = ends[0]
            if kind == "port":
                break
            flops.append(target)
            net = cells[target][1]["QN"]
        clock = tracer.clock_root(cells[flops[0]][1]["CLK"], cells, drivers, cache)
        chains.append((index, clock, flops))
    return chains


# ------------------------------------------------------------------------------
# Proof of a reused net
# ------------------------------------------------------------------------------
# A net of the routed database stands for a net of the new netlist only when
# both have the same sources and agree on every assignment of them, scan and
# test inputs included. Cones of more sources than this are copied instead.
SUPPORT_LIMIT = 20
sys.setrecursionlimit(100000)


def source_key(netlist, net):
    """Source of a net, or None for logic"""
    if net in netlist.inputs:
        return "port:" + net
    if net not in netlist.driver:
        return "undriven:" + net
    name, pin, bit, width = netlist.driver[net]
    kind = netlist.kind(name)
    if kind == "flop":
        return "reg:" + name
    if kind == "macro":
        return f"macro:{name}.{pin}[{bit}]"
    if kind == "clock_gate":
        return "gate:" + name
    return None


def support(netlist, net, memo):
    """Sources of a net's cone, or None past the limit"""
    if net in memo:
        return memo[net]
    if net in ("1'b0", "1'b1"):
        memo[net] = frozenset()
        return memo[net]
    key = source_key(netlist, net)
    if key is not None:
        memo[net] = frozenset([key])
        return memo[net]
    name = netlist.driver[net][0]
    master, pins = netlist.cells[name]
    result = set()
    for pin in netlist.library[master]["inputs"]:
        if pin in pins and pins[pin]:
            inner = support(netlist, pins[pin][0], memo)
            if inner is None:
                memo[net] = None
                return None
            result |= inner
            if len(result) > SUPPORT_LIMIT:
                memo[net] = None
                return None
    memo[net] = frozenset(result)
    return memo[net]


def evaluate(netlist, net, assignment, mask, functions, memo):
    """Value of a net under an assignment of its sources"""
    if net in memo:
        return memo[net]
    if net == "1'b0":
        return 0
    if net == "1'b1":
        return mask
    key = source_key(netlist, net)
    if key is not None:
        value = assignment[key]
        if key.startswith("reg:"):
            pin = netlist.driver[net][1]
            value = (~value & mask) if pin == "QN" else value
        memo[net] = value
        return value
    name, pin, bit, width = netlist.driver[net]
    master, pins = netlist.cells[name]
    inputs = {input_pin: evaluate(netlist, pins[input_pin][0], assignment, mask, functions, memo)
              for input_pin in netlist.library[master]["inputs"] if input_pin in pins and pins[input_pin]}
    value = eval(functions(netlist.library[master]["outputs"][pin]), {}, {"v": inputs}) & mask
    memo[net] = value
    return value


def proved_equal(new, new_net, old, old_net, functions, memos):
    """Both nets agree on every assignment of their common sources"""
    new_support = support(new, new_net, memos["new_support"])
    old_support = support(old, old_net, memos["old_support"])
    if new_support is None or old_support is None or new_support != old_support:
        return False
    keys = sorted(new_support)
    size = 1 << len(keys)
    mask = (1 << size) - 1
    assignment = {}
    for index, key in enumerate(keys):
        period = 1 << index
        block = ((1 << period) - 1) << period
        pattern = 0
        step = 2 * period
        for start in range(0, size, step):
            pattern |= block << start
        assignment[key] = pattern & mask
    new_value = evaluate(new, new_net, assignment, mask, functions, {})
    old_value = evaluate(old, old_net, assignment, mask, functions, {})
    return new_value == old_value


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="layout settings with the scan_swap pairs")
    parser.add_argument("--expect", nargs="*", default=[], help="registers the RTL change names")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--reuse", action="store_true", help="cut cones at nets of equal values")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    print(f"eco patch: {len(library)} library cells")
    compiled = {}

    def functions(text):
        if text not in compiled:
            compiled[text] = compile(parse_function(text), text, "eval")
        return compiled[text]

    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    print(f"eco patch: old {len(old.cells)} cells, new {len(new.cells)} cells")

    # Functional mode: scan and test controls held at 0
    held = {"scan_en": 0, "test_mode": 0}
    old_value, old_unsettled = simulate(old, functions, held)
    new_value, new_unsettled = simulate(new, functions, held)
    if old_unsettled or new_unsettled:
        raise SystemExit(f"eco patch: FAIL, unsettled cells: old {old_unsettled[:3]}, new {new_unsettled[:3]}")
    old_next = next_states(old, old_value)
    new_next = next_states(new, new_value)

    # Registers, gates and outputs: changed, new, removed
    changed = sorted(key for key in new_next if key in old_next and new_next[key] != old_next[key])
    added   = sorted(key for key in new_next if key not in old_next)
    removed = sorted(key for key in old_next if key not in new_next)
    for key in changed:
        print(f"eco patch: changed {key}")
    for key in added:
        print(f"eco patch: new {key}")
    for key in removed:
        print(f"eco patch: removed {key}")
    if removed or any(not key.startswith("reg:") for key in changed + added):
        raise SystemExit("eco patch: FAIL, the patch handles new and changed registers only")

    # Clocks must be of a kind the layout has
    for key in changed + added:
        name = key[4:]
        new_clock = clock_source(new, new.cells[name][1]["CLK"][0])
        if key in changed:
            old_clock = clock_source(old, old.cells[name][1]["CLK"][0])
            if old_clock != new_clock:
                raise SystemExit(f"eco patch: FAIL, {name} changes clock from {old_clock} to {new_clock}")

    expected = set(arguments.expect)
    found = {key[4:] for key in changed + added}
    if expected and expected != found:
        print(f"eco patch: FAIL, expected {sorted(expected)}")
        return 1

    # Leaves of a copied cone: register outputs, ports, macro outputs
    flop_output = {}
    for name, (master, pins) in old.cells.items():
        if old.kind(name) == "flop":
            for pin in ("QN", "Q"):
                if pin in pins and pins[pin]:
                    flop_output[(name, pin)] = pins[pin][0]

    new_cells, new_nets, reconnect = [], [], []
    copied = {}
    counter = [0]

    def fresh_net():
        counter[0] += 1
        net = f"{arguments.prefix}_net_{counter[0]}"
        new_nets.append(net)
        return net

    def port_net(port):
        # An input's own buffer, where the layout has one, drives its logic
        loads = old.loads.get(port, [])
        if len(loads) == 1:
            name, pin, bit, width = loads[0]
            if old.kind(name) == "logic" and CELL_SUFFIX.sub("", old.cells[name][0]).startswith("BUF"):
                return old.cells[name][1]["Y"][0]
        return port

    # Nets that may stand for a net of the new netlist: driven by logic, not
    # constant, no clock and no scan link, with the same values on the random
    # patterns; the first of fewest loads that the proof accepts serves
    reusable = {}
    reused = set()
    if arguments.reuse:
        clock_nets = {pins["CLK"][0] for name, (master, pins) in old.cells.items()
                      if old.kind(name) in ("flop", "clock_gate") and "CLK" in pins}
        for net, (name, pin, bit, width) in old.driver.items():
            if old.kind(name) != "logic" or net in clock_nets or net not in old_value:
                continue
            signature = old_value[net]
            if signature in (0, MASK):
                continue
            users = old.loads.get(net, [])
            if not users or all(user[1] in ("SI", "SE") for user in users):
                continue
            reusable.setdefault(signature, []).append(net)
        for candidates in reusable.values():
            candidates.sort(key=lambda net: len(old.loads.get(net, [])))
        memos = {"new_support": {}, "old_support": {}}
        rejected = [0]

    new_flops = {key[4:] for key in added}
    flop_nets = {}

    def resolve(net):
        """Net of the routed database carrying a net of the new netlist"""
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"eco patch: FAIL, constant {net} in a cone")
        if net in new.inputs:
            return port_net(net)
        if net not in new.driver:
            raise SystemExit(f"eco patch: FAIL, {net} has no driver in the new netlist")
        name, pin, bit, width = new.driver[net]
        kind = new.kind(name)
        if kind == "flop":
            if name in new_flops:
                return flop_nets.setdefault((name, pin), fresh_net())
            if (name, pin) not in flop_output:
                raise SystemExit(f"eco patch: FAIL, {name}.{pin} has no net in the routed database")
            return flop_output[(name, pin)]
        if kind == "macro":
            old_pins = old.cells.get(name, (None, {}))[1]
            nets = old_pins.get(pin, [])
            if len(nets) != width:
                raise SystemExit(f"eco patch: FAIL, macro pin {name}.{pin} differs")
            return list(reversed(nets))[bit]
        if kind == "clock_gate":
            raise SystemExit(f"eco patch: FAIL, a clock gate output {name} in a data cone")
        # Logic: a net of the routed database with the same values serves,
        # where there is one; the equivalence check proves the result
        if arguments.reuse and kind == "logic":
            wanted = support(new, net, memos["new_support"])
            candidates = [match for match in reusable.get(new_value[net], [])
                          if wanted is not None and support(old, match, memos["old_support"]) == wanted]
            for match in candidates[:16]:
                if proved_equal(new, net, old, match, functions, memos):
                    reused.add(match)
                    return match
                rejected[0] += 1
        # Otherwise copy the cell once
        if name not in copied:
            master, pins = new.cells[name]
            counter[0] += 1
            instance = f"{arguments.prefix}_cell_{counter[0]}"
            copied[name] = (instance, {})
            connections = {}
            for input_pin in library[master]["inputs"]:
                if input_pin in pins and pins[input_pin]:
                    connections[input_pin] = resolve(pins[input_pin][0])
            for output_pin in library[master]["outputs"]:
                if output_pin in pins and pins[output_pin]:
                    connections[output_pin] = fresh_net()
                    copied[name][1][output_pin] = connections[output_pin]
            new_cells.append((instance, master, connections, name))
        return copied[name][1][pin]

    # Changed registers keep their cell and take a new D; new ones are scan flops
    match = re.search(r"^set scan_swap\s+\{([^}]*)\}", open(arguments.settings).read(), re.M)
    if not match:
        raise SystemExit(f"eco patch: FAIL, no scan_swap in {arguments.settings}")
    pairs = match.group(1).split()
    swap = dict(zip(pairs[0::2], pairs[1::2]))
    flops = []
    for key in changed:
        name = key[4:]
        target = resolve(new.cells[name][1]["D"][0])
        old_net = old.cells[name][1]["D"][0]
        reconnect.append((name, "D", target, old_net))
    for key in added:
        name = key[4:]
        master, pins = new.cells[name]
        if master not in swap:
            raise SystemExit(f"eco patch: FAIL, no scan twin for {master}")
        output = flop_nets.setdefault((name, "QN"), fresh_net())
        target = resolve(pins["D"][0])
        clock = clock_source(new, pins["CLK"][0])
        flops.append((name, swap[master], target, output, clock))

    # Old cones left without loads
    loads = {net: list(users) for net, users in old.loads.items()}
    for name, pin, target, old_net in reconnect:
        loads[old_net] = [user for user in loads.get(old_net, []) if not (user[0] == name and user[1] == pin)]
    dead = []
    queue = [old_net for name, pin, target, old_net in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in old.outputs or net not in old.driver:
            continue
        name = old.driver[net][0]
        if name in dead or old.kind(name) not in ("logic", "tie"):
            continue
        master, pins = old.cells[name]
        outputs = [pins[pin][0] for pin in library[master]["outputs"] if pin in pins and pins[pin]]
        if any(loads.get(output) for output in outputs):
            continue
        dead.append(name)
        for input_pin in library[master]["inputs"]:
            if input_pin in pins and pins[input_pin]:
                net_in = pins[input_pin][0]
                loads[net_in] = [user for user in loads.get(net_in, []) if user[0] != name]
                queue.append(net_in)

    # Leaf clock nets of each clock source, for the new flops
    leaves = {}
    for name, (master, pins) in old.cells.items():
        if old.kind(name) == "flop" and "CLK" in pins:
            net = pins["CLK"][0]
            leaves.setdefault(clock_source(old, net), set()).add(net)

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {arguments.old} and {arguments.new}\n")
        handle.write("set eco_nets {\n")
        for net in new_nets:
            handle.write(f"  {{{net}}}\n")
        handle.write("}\n")
        handle.write("# instance, master, pin and net pairs, the cell of the new netlist\n")
        handle.write("set eco_cells {\n")
        for instance, master, connections, origin in new_cells:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items())
            handle.write(f"  {{{instance} {master} {{{pairs}}} {{{origin}}}}}\n")
        handle.write("}\n")
        handle.write("# register, pin, new net, old net\n")
        handle.write("set eco_reconnect {\n")
        for name, pin, target, old_net in reconnect:
            handle.write(f"  {{{{{name}}} {pin} {{{target}}} {{{old_net}}}}}\n")
        handle.write("}\n")
        handle.write("# register, scan master, D net, QN net, clock source, leaf clock nets\n")
        handle.write("set eco_flops {\n")
        for name, master, target, output, clock in flops:
            candidates = " ".join(f"{{{net}}}" for net in sorted(leaves.get(clock, [])))
            handle.write(f"  {{{{{name}}} {master} {{{target}}} {{{output}}} {{{clock}}} {{{candidates}}}}}\n")
        handle.write("}\n")
        handle.write("# chain, clock, flip-flops in shift order\n")
        handle.write("set eco_chains {\n")
        for index, clock, members in scan_chains(arguments.old):
            names = " ".join(f"{{{clean(name)}}}" for name in members)
            handle.write(f"  {{{index} {clock} {{{names}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_dead {\n")
        for name in sorted(dead):
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")

    print(f"eco patch: {len(changed)} registers changed, {len(added)} new, {len(new_cells)} cells copied, "
          f"{len(new_nets)} nets, {len(reused)} nets reused, {len(dead)} cells left dead")
    if arguments.reuse:
        print(f"eco patch: {rejected[0]} candidate nets of equal patterns not proved equal, not reused")
    for name in sorted(dead):
        print(f"eco patch: dead {name} {old.cells[name][0]}")
    for instance, master, connections, origin in new_cells:
        print(f"eco patch: cell {instance} {master} from {origin}")
    print("eco patch: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
