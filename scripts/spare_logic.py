#!/usr/bin/env python3
# ==============================================================================
# spare_logic.py     Fewest-gate circuits in spare-cell kinds
# ==============================================================================
import re
import subprocess
import tempfile

# Kinds a circuit may use, with their inputs in role order (a1 a2 b1 b2)
KINDS  = ("INV", "NAND2", "NOR2", "AOI22", "OAI22")
INPUTS = {"INV": 1, "NAND2": 2, "NOR2": 2, "AOI22": 4, "OAI22": 4}


def gate_value(kind, values, mask):
    """Output of a kind on tables of its inputs in role order"""
    if kind == "INV":
        return ~values[0] & mask
    if kind == "BUF":
        return values[0]
    if kind == "NAND2":
        return ~(values[0] & values[1]) & mask
    if kind == "NOR2":
        return ~(values[0] | values[1]) & mask
    if kind == "AOI22":
        return ~((values[0] & values[1]) | (values[2] & values[3])) & mask
    if kind == "OAI22":
        return ~((values[0] | values[1]) & (values[2] | values[3])) & mask
    raise ValueError(f"unknown kind {kind}")


def circuit_value(gates, leaf_values, mask):
    """Output table of a circuit; inputs are ('leaf', i), ('gate', j) or ('const', 0|1)"""
    outputs = []
    for kind, inputs in gates:
        values = []
        for source, index in inputs:
            if source == "leaf":
                values.append(leaf_values[index])
            elif source == "gate":
                values.append(outputs[index])
            else:
                values.append(mask if index else 0)
        outputs.append(gate_value(kind, values, mask))
    return outputs[-1]


def cost(gates):
    """Ten a gate of a kind that a group holds two of, twenty a four-input
    gate, and one a connected pin"""
    total = 0
    for kind, inputs in gates:
        total += 20 if kind in ("AOI22", "OAI22") else 10
        total += sum(1 for source, index in inputs if source != "const")
    return total


# ------------------------------------------------------------------------------
# Exact synthesis
# ------------------------------------------------------------------------------
# Signals: 0 and 1 are the constants, then the leaves, then the gates. Each
# gate picks a kind and four inputs by index; the last gate must give the
# target on every row. The solver answers for one gate count at a time.
def _bits(value, width):
    return "#b" + format(value, f"0{width}b")


def _smt(rows, leaves, target, count, cheapest=False):
    width = len(rows)
    signals = 2 + len(leaves) + count
    select_width = max(2, signals.bit_length())
    lines = []
    values = [_bits(0, width), _bits((1 << width) - 1, width)]
    for leaf in range(len(leaves)):
        column = 0
        for row, vector in enumerate(rows):
            if vector >> leaf & 1:
                column |= 1 << row
        values.append(_bits(column, width))
    for gate in range(count):
        index = 2 + len(leaves) + gate
        lines.append(f"(declare-const kind{gate} (_ BitVec 3))")
        lines.append(f"(assert (bvult kind{gate} #b101))")
        for slot in range(4):
            lines.append(f"(declare-const select{gate}_{slot} (_ BitVec {select_width}))")
            lines.append(f"(assert (bvult select{gate}_{slot} (_ bv{index} {select_width})))")
        for slot in range(4):
            chain = values[0]
            for source in range(1, index):
                chain = f"(ite (= select{gate}_{slot} (_ bv{source} {select_width})) {values[source]} {chain})"
            lines.append(f"(define-fun in{gate}_{slot} () (_ BitVec {width}) {chain})")
        a, b, c, d = (f"in{gate}_{slot}" for slot in range(4))
        lines.append(
            f"(define-fun out{gate} () (_ BitVec {width}) "
            f"(ite (= kind{gate} #b000) (bvnot {a}) "
            f"(ite (= kind{gate} #b001) (bvnot (bvand {a} {b})) "
            f"(ite (= kind{gate} #b010) (bvnot (bvor {a} {b})) "
            f"(ite (= kind{gate} #b011) (bvnot (bvor (bvand {a} {b}) (bvand {c} {d}))) "
            f"(bvnot (bvand (bvor {a} {b}) (bvor {c} {d}))))))))")
        values.append(f"out{gate}")

        # Inputs in use and their order; constants only on the four-input kinds
        leaf_floor = f"(_ bv2 {select_width})"
        zero = f"(_ bv0 {select_width})"
        lines.append(f"(assert (=> (= kind{gate} #b000) (and (bvuge select{gate}_0 {leaf_floor}) "
                     f"(= select{gate}_1 {zero}) (= select{gate}_2 {zero}) (= select{gate}_3 {zero}))))")
        lines.append(f"(assert (=> (or (= kind{gate} #b001) (= kind{gate} #b010)) "
                     f"(and (bvuge select{gate}_0 {leaf_floor}) (bvult select{gate}_0 select{gate}_1) "
                     f"(= select{gate}_2 {zero}) (= select{gate}_3 {zero}))))")
        lines.append(f"(assert (=> (bvuge kind{gate} #b011) (and (bvult select{gate}_0 select{gate}_1) "
                     f"(bvult select{gate}_2 select{gate}_3) (bvule select{gate}_0 select{gate}_2) "
                     f"(not (and (= select{gate}_0 select{gate}_2) (= select{gate}_1 select{gate}_3))) "
                     f"(bvuge select{gate}_1 {leaf_floor}) (bvuge select{gate}_3 {leaf_floor}))))")

        # A four-input gate that a simpler kind could be is left out: AOI22
        # takes a tie-high in one pair at most, OAI22 a tie-low
        one = f"(_ bv1 {select_width})"
        lines.append(f"(assert (=> (= kind{gate} #b011) (and (distinct select{gate}_0 {zero}) "
                     f"(distinct select{gate}_2 {zero}) (not (and (= select{gate}_0 {one}) (= select{gate}_2 {one}))))))")
        lines.append(f"(assert (=> (= kind{gate} #b100) (and (distinct select{gate}_0 {one}) "
                     f"(distinct select{gate}_2 {one}) (not (and (= select{gate}_0 {zero}) (= select{gate}_2 {zero}))))))")

    # Every gate but the last feeds a later one
    for gate in range(count - 1):
        index = 2 + len(leaves) + gate
        uses = [f"(= select{later}_{slot} (_ bv{index} {select_width}))"
                for later in range(gate + 1, count) for slot in range(4)]
        lines.append(f"(assert (or {' '.join(uses)}))")

    lines.append(f"(assert (= out{count - 1} {_bits(target, width)}))")

    # Among circuits of this size: the kinds a group holds two of, then the
    # fewest connected pins
    if cheapest:
        terms = []
        for gate in range(count):
            terms.append(f"(ite (bvuge kind{gate} #b011) 20 10)")
            for slot in range(4):
                terms.append(f"(ite (bvuge select{gate}_{slot} (_ bv2 {select_width})) 1 0)")
        lines.append(f"(minimize (+ {' '.join(terms)}))")
    lines.append("(check-sat)")
    names = [f"kind{gate}" for gate in range(count)] + \
            [f"select{gate}_{slot}" for gate in range(count) for slot in range(4)]
    lines.append(f"(get-value ({' '.join(names)}))")
    return "\n".join(lines) + "\n"


def _solve(text, seconds):
    with tempfile.NamedTemporaryFile("w", suffix=".smt2") as handle:
        handle.write(text)
        handle.flush()
        result = subprocess.run(["z3", f"-T:{seconds}", "-smt2", handle.name],
                                capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()
    if not answer:
        raise SystemExit(f"spare logic: FAIL, the solver gave no answer: {result.stderr.strip()[:200]}")
    verdict = answer[0].strip()
    if verdict == "unsat":
        return None
    if verdict != "sat":
        raise SystemExit(f"spare logic: FAIL, the solver answered '{verdict}'")
    model = {}
    for name, base, value in re.findall(r"\((\w+) #([bx])([0-9a-f]+)\)", result.stdout):
        model[name] = int(value, 2 if base == "b" else 16)
    return model


def fewest_gates(rows, targets, leaves, most=6, seconds=120):
    """Smallest circuit over the leaves that gives each row's target bit

    rows: leaf vectors (bit i is leaf i) that occur; targets: the wanted bit of
    each row. Returns a gate list, [] where a leaf or constant serves (then
    the single entry of 'wire' says which), or None past 'most' gates."""
    width = len(rows)
    mask = (1 << width) - 1
    target = 0
    for row, bit in enumerate(targets):
        if bit:
            target |= 1 << row
    columns = []
    for leaf in range(len(leaves)):
        column = 0
        for row, vector in enumerate(rows):
            if vector >> leaf & 1:
                column |= 1 << row
        columns.append(column)

    # No gate: a leaf itself
    for leaf, column in enumerate(columns):
        if column == target:
            return {"gates": [], "wire": ("leaf", leaf), "cost": 0}

    for count in range(1, most + 1):
        model = _solve(_smt(rows, leaves, target, count), seconds)
        if model is None:
            continue
        model = _solve(_smt(rows, leaves, target, count, cheapest=True), seconds)
        gates = []
        for gate in range(count):
            kind = KINDS[model[f"kind{gate}"]]
            inputs = []
            for slot in range(INPUTS[kind]):
                source = model[f"select{gate}_{slot}"]
                if source < 2:
                    inputs.append(("const", source))
                elif source < 2 + len(leaves):
                    inputs.append(("leaf", source - 2))
                else:
                    inputs.append(("gate", source - 2 - len(leaves)))
            gates.append((kind, inputs))
        if circuit_value(gates, columns, mask) != target:
            raise SystemExit("spare logic: FAIL, the solver's circuit does not give the target")
        return {"gates": gates, "wire": None, "cost": cost(gates)}
    return None
