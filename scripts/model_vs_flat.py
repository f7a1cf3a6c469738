# ==============================================================================
# model_vs_flat.py     Timing models against flat timing, port by port
# ==============================================================================
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
SESSION    = os.path.join(SCRIPT_DIR, "model_vs_flat.tcl")
SETTINGS   = os.path.join(SCRIPT_DIR, "..", "flow", "settings.tcl")
DESIGN     = "temuco_dmm"

# Setup is judged at the slow corner, hold at the fast one
CHECKS = {"ss": ("max", "setup"), "ff": ("min", "hold")}

# Port groups in table order: (label, direction, port name prefixes)
GROUPS = [
    ("hit request",     "in",  ("hit_",)),
    ("hit request",     "out", ("hit_",)),
    ("output",          "in",  ("tri_",)),
    ("output",          "out", ("tri_",)),
    ("L1 request",      "in",  ("l1_req_",)),
    ("L1 request",      "out", ("l1_req_",)),
    ("L1 response",     "in",  ("l1_rsp_",)),
    ("L1 response",     "out", ("l1_rsp_",)),
    ("register port",   "in",  ("reg_",)),
    ("register port",   "out", ("reg_",)),
    ("scan",            "in",  ("scan_in",)),
    ("scan",            "out", ("scan_out",)),
    ("resets",          "in",  ("rst_",)),
    ("test controls",   "in",  ("scan_en", "test_mode")),
]


class Failure(Exception):
    pass


def group_of(port, direction):
    for label, side, prefixes in GROUPS:
        if side == direction and port.startswith(prefixes):
            return (label, side)
    raise Failure(f"port {port} ({direction}) is in no group")


def digest(paths, extra=""):
    value = hashlib.md5(extra.encode())
    for path in paths:
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                value.update(block)
    return value.hexdigest()


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing or empty file {path}")
    return path


# ------------------------------------------------------------------------------
# Top and port parasitics
# ------------------------------------------------------------------------------
def write_wrapper(netlist, path):
    declarations = []
    with open(netlist) as source:
        for line in source:
            match = re.match(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if match:
                declarations.append(match.groups())
            elif declarations and re.match(r"^\s*(wire|assign|\w+\s+\S+\s*\()", line):
                break
    if not declarations:
        raise Failure(f"no ports in {netlist}")
    names = [name for _, _, name in declarations]
    with open(path, "w") as target:
        target.write(f"module model_top ({', '.join(names)});\n")
        for direction, width, name in declarations:
            target.write(f"  {direction} {width or ''} {name};\n")
        target.write(f"  {DESIGN} u_dut ({', '.join(f'.{name}({name})' for name in names)});\n")
        target.write("endmodule\n")


# The nets that reach a port of the block, named as seen from the top: the
# port net keeps its name, the block's instances and other nets get the
# instance path
def write_port_parasitics(spef, path, instance="u_dut"):
    names = {}
    header = []
    nets = []
    with open(spef) as source:
        state = "header"
        current = None
        for line in source:
            if state == "header":
                if line.startswith("*NAME_MAP"):
                    state = "names"
                    continue
                header.append(line)
            elif state == "names":
                match = re.match(r"^\*(\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.startswith(("*PORTS", "*D_NET")):
                    state = "nets"
            if state == "nets":
                if line.startswith("*D_NET"):
                    current = [line]
                    port = False
                elif current is not None:
                    current.append(line)
                    port = port or line.startswith("*P ")
                    if line.startswith("*END"):
                        if port:
                            nets.append(current)
                        current = None
    if not nets:
        raise Failure(f"no port nets in {spef}")

    def node(token, net):
        match = re.match(r"^\*(\d+)(:\S+)?$", token)
        if not match:
            return token
        name = names[match.group(1)]
        return (name if name == net else f"{instance}/{name}") + (match.group(2) or "")

    with open(path, "w") as target:
        for line in header:
            target.write('*DESIGN "model_top"\n' if line.startswith("*DESIGN ") else line)
        target.write("\n")
        for lines in nets:
            net = names[lines[0].split()[1][1:]]
            for line in lines:
                fields = line.split()
                if not fields or fields[0] in ("*CONN", "*CAP", "*RES", "*END", "*P"):
                    target.write(line)
                elif fields[0] == "*D_NET":
                    target.write(f"*D_NET {net} {fields[2]}\n")
                elif fields[0] == "*I":
                    target.write(" ".join(["*I", node(fields[1], net)] + fields[2:]) + "\n")
                elif fields[0].isdigit():
                    target.write(" ".join([fields[0]] + [node(field, net) for field in fields[1:]]) + "\n")
                else:
                    raise Failure(f"unparsed line in {spef}: {line.strip()}")
    return len(nets)


# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------
def run_session(name, work, settings, threads):
    os.makedirs(work, exist_ok=True)
    out = os.path.join(work, "slacks.tsv")
    log = os.path.join(work, "session.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ)
    environment.update({f"MODEL_VS_FLAT_{key}": value for key, value in settings.items()})
    environment["MODEL_VS_FLAT_OUT"] = out
    environment.setdefault("BUILD_DIR", work)
    start = time.time()
    with open(log, "w") as target:
        status = subprocess.call(["sta", "-no_splash", "-threads", str(threads), "-exit", SESSION],
                                 stdout=target, stderr=subprocess.STDOUT, env=environment)
    seconds = time.time() - start
    failed = [line.strip() for line in open(log) if line.startswith("model vs flat: FAIL")]
    if status != 0 or failed or not os.path.exists(out):
        raise Failure(f"{name}: session exit {status}, {failed[0] if failed else 'no result'}, see {log}")
    result = read_results(out, name)
    print(f"model vs flat: {name} timed in {seconds:.0f} s")
    return result


def flat_results(handoff, work, corner, mode, threads):
    netlist = need(os.path.join(handoff, f"{DESIGN}.v"))
    spef    = need(os.path.join(handoff, f"{DESIGN}_{corner}.spef"))
    sdc     = need(os.path.join(handoff, f"{DESIGN}_{mode}.sdc"))
    folder  = os.path.join(work, f"flat_{corner}_{mode}")
    os.makedirs(folder, exist_ok=True)

    # The netlist's timing depends on the model under test in no way, so a
    # result of the same inputs is used again; both clock modes are timed
    key = digest([netlist, spef, sdc, SESSION, SETTINGS], " ".join([corner, mode]))
    key_file = os.path.join(folder, "inputs.md5")
    wrapper = os.path.join(folder, "top.v")
    result = os.path.join(folder, "slacks.tsv")
    if os.path.exists(key_file) and open(key_file).read() == key and os.path.exists(result) and os.path.exists(wrapper):
        print(f"model vs flat: flat {corner} {mode} inputs unchanged, result of {folder} used")
        return read_results(result, f"flat {corner} {mode}"), wrapper
    if os.path.exists(key_file):
        os.remove(key_file)

    write_wrapper(netlist, wrapper)
    port_spef = os.path.join(folder, "ports.spef")
    count = write_port_parasitics(spef, port_spef)
    print(f"model vs flat: flat {corner} {mode}, {count} port nets at the top")
    result = run_session(f"flat {corner} {mode}", folder, {
        "KIND": "flat", "CORNER": corner, "CHECK": CHECKS[corner][0], "WRAPPER": wrapper, "SDC": sdc,
        "NETLIST": netlist, "SPEF": spef, "PORT_SPEF": port_spef, "CLOCKINGS": "ideal propagated"}, threads)
    with open(key_file, "w") as target:
        target.write(key)
    return result, wrapper


# A slack in ps, None where no path is timed, or "constant" under case analysis
def slack_value(text):
    return None if text == "none" else text if text == "constant" else float(text)


# Clock offsets and the slack of each port by clock mode, from a session's result
def read_results(path, name):
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "done":
        raise Failure(f"{name}: result incomplete in {path}")
    offsets = {}
    slacks = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "offset" and len(fields) == 4:
            offsets[fields[1]] = float(fields[3])
        elif fields[0] == "slack" and len(fields) == 5:
            clocking, direction, port, value = fields[1:]
            slacks.setdefault(clocking, {})[port] = (direction, slack_value(value))
        else:
            raise Failure(f"{name}: unparsed line in {path}: {line}")
    return offsets, slacks


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(label, corner, model, flat):
    check = CHECKS[corner][1]
    rows = []
    failures = []
    ports = sorted(set(model) | set(flat))
    per_group = {}
    for port in ports:
        if port not in model or port not in flat:
            failures.append(f"{label}: port {port} missing from the {'model' if port not in model else 'netlist'} run")
            continue
        direction, model_slack = model[port]
        _, flat_slack = flat[port]
        per_group.setdefault(group_of(port, direction), []).append((port, model_slack, flat_slack))

    for group in [(label_, side) for label_, side, _ in GROUPS]:
        entries = per_group.get(group, [])
        if not entries:
            continue
        constant = [port for port, m, f in entries if f == "constant" or m == "constant"]
        if len(constant) != len(entries) and constant:
            failures.append(f"{label}: {group[0]} {group[1]} has constant and timed ports")
        if constant:
            rows.append((f"{group[0]} {group[1]}", check, "constant", None, None, None, None, 0, 0, 0))
            continue
        timed = [(port, m, f) for port, m, f in entries if f is not None and m is not None]
        model_only = [port for port, m, f in entries if f is None and m is not None]
        missing = [port for port, m, f in entries if f is not None and m is None]
        for port in missing:
            failures.append(f"{label}: {port} is timed in the netlist, not in the model")
        optimistic = [(port, m, f) for port, m, f in timed if round(m - f, 3) > 0]
        for port, m, f in optimistic:
            failures.append(f"{label}: {port} {check} slack {m:+.3f} ps in the model, {f:+.3f} ps flat")
        name = f"{group[0]} {group[1]}"
        if not timed:
            rows.append((name, check, "untimed", None, None, None, None, len(entries), len(model_only), len(missing)))
            continue
        tightest = min(timed, key=lambda entry: (entry[2], entry[0]))
        worst = max(timed, key=lambda entry: (entry[1] - entry[2], entry[0]))
        rows.append((name, check, tightest[0], tightest[1], tightest[2], tightest[1] - tightest[2],
                     (worst[0], worst[1] - worst[2]), len(timed), len(model_only), len(missing)))
    return rows, failures


def print_table(label, rows):
    print(f"model vs flat: {label}")
    header = f"  {'ports':<22} {'check':<6} {'tightest flat path':<20} {'model':>9} {'flat':>9} {'diff':>8}" \
             f"   {'worst port':<22} {'diff':>8} {'timed':>6}"
    print(header)
    for name, check, port, model, flat, difference, worst, timed, model_only, missing in rows:
        if model is None:
            text = "constant in the mode" if port == "constant" else "untimed in both"
            print(f"  {name:<22} {check:<6} {text:<20} {'':>9} {'':>9} {'':>8}   {'':<22} {'':>8} {0:>6}")
            continue
        note = ""
        if model_only:
            note += f"  ({model_only} timed in the model only)"
        if missing:
            note += f"  ({missing} missing from the model)"
        print(f"  {name:<22} {check:<6} {port:<20} {model:>+9.2f} {flat:>+9.2f} {difference:>+8.2f}"
              f"   {worst[0]:<22} {worst[1]:>+8.2f} {timed:>6}{note}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the netlist, parasitics and SDC views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("models", nargs="+", metavar="CORNER_MODE_CLOCKING=LIBERTY",
                        help="model to compare, with the corner (ss, ff), mode and clocking (ideal, propagated) it is read in")
    arguments = parser.parse_args()

    try:
        specs = []
        for text in arguments.models:
            match = re.match(r"^(ss|ff)_(func|shift)_(ideal|propagated)=(.+)$", text)
            if not match:
                raise Failure(f"unparsed model {text}: give CORNER_MODE_CLOCKING=LIBERTY, corner ss or ff")
            specs.append((match.group(1), match.group(2), match.group(3), need(match.group(4))))

        failures = []
        tables = []
        flat = {}
        for corner, mode in sorted({(corner, mode) for corner, mode, _, _ in specs}):
            flat[(corner, mode)] = flat_results(arguments.handoff, arguments.work, corner, mode, arguments.threads)

        for corner, mode, clocking, model in specs:
            (offsets, flat_slacks), wrapper = flat[(corner, mode)]
            label = f"{os.path.basename(model)} read with {clocking} clocks, {mode} mode, {CHECKS[corner][1]} at {corner.upper()}"
            folder = os.path.join(arguments.work, f"model_{corner}_{mode}_{clocking}_{os.path.basename(model)}")
            if not offsets:
                raise Failure(f"{label}: no clock offsets from the netlist run")
            clocks = " ".join(f"{clock} {offset if clocking == 'propagated' else 0:.4f}"
                              for clock, offset in sorted(offsets.items()))
            _, model_slacks = run_session(f"model {os.path.basename(model)} {clocking}", folder, {
                "KIND": "model", "CORNER": corner, "CHECK": CHECKS[corner][0], "WRAPPER": wrapper,
                "SDC": os.path.join(arguments.handoff, f"{DESIGN}_{mode}.sdc"), "MODEL": model,
                "CLOCKING": clocking, "OFFSETS": clocks}, arguments.threads)
            if clocking not in flat_slacks:
                raise Failure(f"{label}: no {clocking} result from the netlist run")
            rows, found = compare(label, corner, model_slacks[clocking], flat_slacks[clocking])
            with open(os.path.join(folder, "ports.tsv"), "w") as target:
                target.write("port\tdirection\tmodel_ps\tflat_ps\n")
                for port in sorted(model_slacks[clocking]):
                    direction, value = model_slacks[clocking][port]
                    reference = flat_slacks[clocking].get(port, (direction, None))[1]
                    target.write(f"{port}\t{direction}\t{value}\t{reference}\n")
            tables.append((label, rows))
            failures.extend(found)

        for label, rows in tables:
            print_table(label, rows)
        if failures:
            for failure in failures[:40]:
                print(f"  {failure}")
            if len(failures) > 40:
                print(f"  and {len(failures) - 40} more")
            print(f"model vs flat: FAIL, {len(failures)} ports where a model gives more slack than the netlist"
                  f" or misses a check")
            return 1
        print(f"model vs flat: PASS, {len(specs)} models, no port with more slack than the netlist")
        return 0
    except Failure as failure:
        print(f"model vs flat: FAIL, {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
