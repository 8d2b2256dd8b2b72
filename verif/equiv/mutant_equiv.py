#!/usr/bin/env python3
# Mutant of the slice against the original under the top's port rules

"""Prove a slice mutant equal to the original, or an invariant of the
original, for inputs that keep the slice port rules of the top.

Both versions are read flat, with each macro's pins as ports, and joined by
equiv_make on the names that they share. Each shared name becomes a cut: the
mutant's logic reads the original's value there, and one assertion holds the
mutant's own values to the original's. With an invariant of the original
assumed, every step that the mutant takes from a state of the original that
keeps the invariant is checked. With --single the original is read alone and
the invariant is proved instead.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv_check  # noqa: E402

RULES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "slice_rules.sv")

# Each change names the file, the text that it replaces and the new text
CHANGES = {
    # Top mutant 11 (ce_slice.sv:147): the probe runs while the slice clears or drains
    "run": ("rtl/slice/ce_slice.sv",
            "  assign run = !clearing && !draining && !bist_q;\n",
            "  assign run = !bist_q;\n"),
}

# Ports that the rules read, by slice port name
RULE_PORTS = ("clk", "rst_n", "in0_valid", "in1_valid", "in0_end", "in1_end", "ctl_start", "ctl_drain", "bist_start",
              "bist_done", "ctl_cleared", "ctl_idle", "out_end")
# Rule state that an invariant may read
RULE_STATE = (("began", 1), ("ingest", 1), ("ingest_idle", 1), ("drain_sent", 1), ("drain_done", 1), ("end_seen", 2))


def plain(name):
    """Turn a flat instance path into a port name."""
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def write_gate_sources(files, change, out):
    """Copy the sources, with the mutant's change in one of them."""
    path, old, new = CHANGES[change]
    copies = []
    for file in files:
        with open(file) as handle:
            text = handle.read()
        if os.path.normpath(file) == os.path.normpath(path):
            if text.count(old) != 1:
                sys.exit(f"MUTANT FAIL: {file} does not hold the text of change '{change}' once")
            text = text.replace(old, new)
        copy = os.path.join(out, "gate_src", file)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    return copies


def expose(json_path, names):
    """Add an output port for each named internal signal."""
    with open(json_path) as handle:
        netlist = json.load(handle)
    module = next(iter(netlist["modules"].values()))
    for name in names:
        if name not in module["netnames"]:
            sys.exit(f"MUTANT FAIL: no signal {name} in {json_path}")
        module["ports"]["exposed_" + plain(name)] = {"direction": "output", "bits": module["netnames"][name]["bits"]}
    with open(json_path, "w") as handle:
        json.dump(netlist, handle)


def cut(json_path, names):
    """Drive each named signal from a free input, as an abstraction.

    The cut signal takes any value in every cycle, so the original can do
    more than it does, and a proof over it still holds for the original.
    """
    with open(json_path) as handle:
        netlist = json.load(handle)
    module = next(iter(netlist["modules"].values()))
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    for name in names:
        if name not in module["netnames"]:
            sys.exit(f"MUTANT FAIL: no signal {name} to cut in {json_path}")
        bits = module["netnames"][name]["bits"]
        fresh = {}
        for cell in module["cells"].values():
            for pin, connection in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    continue
                for index, bit in enumerate(connection):
                    if bit in bits:
                        fresh.setdefault(bit, next_bit + len(fresh))
                        connection[index] = fresh[bit]
        next_bit += len(fresh)
        module["ports"]["cut_" + plain(name)] = {"direction": "input", "bits": bits}
    with open(json_path, "w") as handle:
        json.dump(netlist, handle)


def rename_ports(json_path, free_read):
    """Give the macro ports plain names, and split the mutant's read port.

    With free_read set, the gate side reads that macro's word from a port of
    its own (free_read_data), and each side gets the other's port unused, so
    that equiv_make finds equal port lists.
    """
    with open(json_path) as handle:
        netlist = json.load(handle)
    name, module = next(iter(netlist["modules"].items()))
    ports = {}
    for port_name, port in module["ports"].items():
        new = plain(port_name) if "." in port_name else port_name
        ports[new] = port
        if new != port_name:
            module["netnames"][new] = module["netnames"].pop(port_name)
    module["ports"] = ports
    if free_read:
        read = plain(free_read + ".rd_out")
        if read not in ports:
            sys.exit(f"MUTANT FAIL: no macro port {read} in {json_path}")
        unused = "free_read_data"
        width = len(ports[read]["bits"])
        if name == "gate":
            ports["free_read_data"] = ports.pop(read)
            module["netnames"]["free_read_data"] = module["netnames"].pop(read)
            unused = read
        next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
        bits = list(range(next_bit, next_bit + width))
        ports[unused] = {"direction": "input", "bits": bits}
        module["netnames"][unused] = {"hide_name": 0, "bits": bits, "attributes": {}}
    with open(json_path, "w") as handle:
        json.dump(netlist, handle)
    return {port_name: (port["direction"], len(port["bits"])) for port_name, port in ports.items()}


def hide_wires(json_path):
    """Keep the names of ports and registers only, so that equiv_make cuts at state."""
    with open(json_path) as handle:
        netlist = json.load(handle)
    module = next(iter(netlist["modules"].values()))
    state = set()
    for cell in module["cells"].values():
        if "dff" in cell["type"] or cell["type"] == "$ff":
            state.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    hidden = 0
    for name in list(module["netnames"]):
        net = module["netnames"][name]
        if name in module["ports"] or name.startswith("$"):
            continue
        if not all(isinstance(bit, int) and bit in state for bit in net["bits"]):
            module["netnames"]["$hidden$" + name] = module["netnames"].pop(name)
            hidden += 1
    with open(json_path, "w") as handle:
        json.dump(netlist, handle)
    return hidden


def write_miter(path, ports, free_read, free_line, rules, invariant, single, invariant_module, facts):
    """Write the proof's top: the joined versions, the rules and the free word."""
    lines = ["// Slice mutant proof top", "", "module mutant_miter ("]
    inputs = [(name, width) for name, (direction, width) in ports.items()
              if direction == "input" and name != "free_read_data"]
    if free_read:
        inputs.append(("free_read_other", ports["free_read_data"][1]))
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {name}" for name, width in inputs))
    lines += [");", ""]
    for name, (direction, width) in ports.items():
        if direction == "output":
            lines.append(f"  logic [{width - 1}:0] {name};")
    if free_read:
        enable = plain(free_read + ".ce_in")
        read = plain(free_read + ".rd_out")
        lines += [
            "  logic free_read_enabled = 1'b0;",
            "  logic free_read_bist = 1'b0;",
            "  logic free_read_kept;",
            "  logic [127:0] free_read_data;",
            "",
            "  // Give the mutant its own word after a cycle without chip enable",
            "  always_ff @(posedge clk) begin",
            f"    free_read_enabled <= {enable};",
            f"    free_read_bist <= {'exposed_bist_q' if free_line else '1' + chr(39) + 'b1'};",
            "  end",
            "",
        ]
        if free_line:
            lines += [
                "  // and, outside BIST, where the metadata word read with it is free",
                f"  assign free_read_kept = free_read_enabled && (free_read_bist || {plain(free_line + '.rd_out')}[63:56] != 8'h00);",
            ]
        else:
            lines.append("  assign free_read_kept = free_read_enabled;")
        lines.append(f"  assign free_read_data = free_read_kept ? {read} : free_read_other;")
    connections = [f"    .{name} ({name})" for name in ports]
    lines += ["", f"  {'gold u_gold' if single else 'equiv u_equiv'} (", ",\n".join(connections), "  );", ""]
    if invariant:
        lines += [
            f"  // {'Prove' if single else 'Take'} the original's invariant",
            "  always_comb begin",
            f"    {'assert' if single else 'assume'} ({invariant});",
            "  end",
            "",
        ]
    lines += [f"  logic [{width - 1}:0] rules_{name};" for name, width in RULE_STATE] + [""]
    parameters = ", ".join(f".{name}({value})" for name, value in rules.items())
    lines.append(f"  slice_rules {('#(' + parameters + ') ') if parameters else ''}u_rules (")
    lines.append(",\n".join([f"    .{name} ({name})" for name in RULE_PORTS]
                            + [f"    .{name} (rules_{name})" for name, width in RULE_STATE]))
    lines += ["  );", ""]
    if invariant_module:
        with open(invariant_module) as handle:
            text = handle.read()
        module = re.search(r"^module (\w+)", text, re.M).group(1)
        names = re.findall(r"^\s*(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text, re.M)
        lines += [f"  logic {module}_holds;", "",
                  f"  {module} u_{module} (",
                  ",\n".join(f"    .{name} ({module + '_holds' if name == 'holds' else name})" for name in names),
                  "  );", "",
                  "  always_comb begin",
                  f"    {'assert' if single else 'assume'} ({module}_holds);",
                  "  end", ""]
    if facts:
        lines += ["  // Prove the facts that tie the mutant's word to the original's reads", "  always_comb begin"]
        lines += [f"    assert ({fact});" for fact in facts]
        lines += ["  end", ""]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def aliases(json_path, names):
    """Every name of the bits of the given signals, since equiv_make matches each."""
    with open(json_path) as handle:
        netlist = json.load(handle)
    module = next(iter(netlist["modules"].values()))
    bits = set()
    for name in names:
        if name not in module["netnames"]:
            sys.exit(f"MUTANT FAIL: no signal {name} to leave out in {json_path}")
        bits.update(bit for bit in module["netnames"][name]["bits"] if isinstance(bit, int))
    return sorted(name for name, net in module["netnames"].items()
                  if not name.startswith("$") and bits.intersection(net["bits"]))


def join_versions(out, blacklist, pairs, timeout):
    """Join both versions on their shared names, with one assertion for all.

    equiv_make puts a cut at each name that both versions share, and the
    assertions of the cuts are merged into one, so that PDR proves a single
    property instead of scheduling thousands.
    """
    with open(os.path.join(out, "equiv_assert.v"), "w") as handle:
        handle.write("(* techmap_celltype = \"$equiv\" *)\n"
                     "module equiv_assert (input A, input B, output Y);\n"
                     "  assign Y = A;\n"
                     "  \\$assert #() _TECHMAP_REPLACE_ (.A(A == B), .EN(1'b1));\n"
                     "endmodule\n")
    with open(os.path.join(out, "blacklist.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in blacklist))
    script = "\n".join([
        "read_json gold.json",
        "read_json gate.json",
        "dffunmap",
        "equiv_make -blacklist blacklist.txt gold gate equiv",
        "hierarchy -top equiv",
        "techmap -map equiv_assert.v",
        "opt_clean",
        "write_json equiv.json",
    ])
    with open(os.path.join(out, "join.ys"), "w") as handle:
        handle.write(script + "\n")
    subprocess.run(["yosys", "-q", "-l", "join.log", "-s", "join.ys"], cwd=out, stdout=subprocess.DEVNULL,
                   timeout=timeout, check=True)

    # Merge the assertions
    path = os.path.join(out, "equiv.json")
    with open(path) as handle:
        netlist = json.load(handle)
    module = netlist["modules"]["equiv"]
    cells = module["cells"]
    checks = [name for name, cell in cells.items() if cell["type"] == "$assert"]
    bits = []
    for name in checks:
        bits += cells.pop(name)["connections"]["A"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    cells["every_cut_and"] = {
        "hide_name": 0, "type": "$reduce_and",
        "parameters": {"A_SIGNED": "0", "A_WIDTH": format(len(bits), "b"), "Y_WIDTH": "1"},
        "attributes": {},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": bits, "Y": [next_bit]},
    }
    cells["every_cut_check"] = {
        "hide_name": 0, "type": "$assert",
        "parameters": {},
        "attributes": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [next_bit], "EN": ["1"]},
    }
    module["netnames"]["every_cut_equal"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}

    # Give both copies of each named signal that is not compared a port
    added = {}
    for name in pairs:
        for side in ("gold", "gate"):
            wire = f"{name}_{side}"
            if wire not in module["netnames"]:
                sys.exit(f"MUTANT FAIL: no signal {wire} in the joined versions")
            port = f"pair_{plain(name)}_{side}"
            module["ports"][port] = {"direction": "output", "bits": module["netnames"][wire]["bits"]}
            added[port] = ("output", len(module["netnames"][wire]["bits"]))
    with open(path, "w") as handle:
        json.dump(netlist, handle)
    return len(bits), added


def write_sby(out, engine, skip, depth, design, extra, prove_depth):
    """Write the SBY task."""
    text = "\n".join([
        "[options]",
        f"mode {'bmc' if depth else 'prove'}",
    ] + ([f"depth {depth or prove_depth}"] if depth or prove_depth else []) + [
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        f"read_json {design}",
        f"read_verilog -sv -formal slice_rules.sv {' '.join(os.path.basename(path) for path in extra)} miter.sv",
        "prep -top mutant_miter",
        "flatten",
        f"chformal -assert -skip {skip}",
        "",
        "[files]",
        design,
        RULES,
    ] + [os.path.abspath(path) for path in extra] + [
        "miter.sv",
        "",
    ])
    with open(os.path.join(out, "mutant.sby"), "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", default="ce_slice")
    parser.add_argument("--files", nargs="+", required=True, help="sources of the original")
    parser.add_argument("--change", choices=sorted(CHANGES), help="the mutant's change to the sources")
    parser.add_argument("--free-read", help="flat path of a macro whose word the mutant reads freely "
                        "after a cycle without chip enable")
    parser.add_argument("--free-line", help="flat path of the metadata macro beside it: the mutant also reads "
                        "freely, outside BIST, where that macro's word has a free type")
    parser.add_argument("--blacklist", nargs="*", default=[], help="flat signal names not compared")
    parser.add_argument("--state-only", action="store_true", help="compare registers and ports only")
    parser.add_argument("--expose", nargs="*", default=[], help="flat signal names given ports exposed_NAME")
    parser.add_argument("--invariant", help="expression over the exposed ports, assumed of the original in the "
                        "miter, or proved with --single")
    parser.add_argument("--invariant-module", help="SystemVerilog module whose output holds is assumed of the "
                        "original in the miter, or proved with --single")
    parser.add_argument("--pair", nargs="*", default=[], help="signals not compared whose two copies get ports "
                        "pair_NAME_gold and pair_NAME_gate for the facts")
    parser.add_argument("--fact", nargs="*", default=[], help="expressions asserted in the miter")
    parser.add_argument("--single", action="store_true", help="prove the invariant on the original alone")
    parser.add_argument("--cut", nargs="*", default=[], help="flat signal names driven from free inputs")
    parser.add_argument("--rule", nargs="*", default=[], help="slice_rules parameters, as NAME=VALUE")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held constant, as NAME=VALUE")
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--bmc", type=int, default=0, help="search to this depth with smtbmc instead of proving")
    parser.add_argument("--bmc-engine", default="smtbmc yices")
    parser.add_argument("--depth", type=int, default=0, help="induction depth of an smtbmc proof")
    parser.add_argument("--skip", type=int, default=3, help="steps before the assertions apply")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start = time.time()

    # Read both versions flat, with the macros as ports
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    gate_files = arguments.files
    if arguments.change:
        gate_files = write_gate_sources(arguments.files, arguments.change, arguments.out)
    print(f"mutant {arguments.name}: reading {arguments.top}, change {arguments.change or 'none'}, "
          f"free read {arguments.free_read or 'none'}{' and free lines' if arguments.free_line else ''}", flush=True)
    gold_json = equiv_check.read_side("gold", arguments.top, arguments.files, arguments.out, arguments.timeout)
    sides = [("gold", gold_json)]
    if not arguments.single:
        gate_json = equiv_check.read_side("gate", arguments.top, gate_files, arguments.out, arguments.timeout)
        sides.append(("gate", gate_json))
    holds = {name: int(value, 0) for name, value in (hold.split("=") for hold in arguments.hold)}
    ports = {}
    for side, path in sides:
        equiv_check.hold_ports(path, holds)
        gates, moved = equiv_check.gates_to_enables(path)
        print(f"mutant {arguments.name}: {side}: {gates} clock gates turned into enables of {moved} flip-flops",
              flush=True)
        if arguments.cut:
            cut(path, arguments.cut)
        names = arguments.expose + (["bist_q"] if arguments.free_line else [])
        if names:
            expose(path, names)
        ports[side] = rename_ports(path, arguments.free_read)
        if arguments.state_only:
            hidden = hide_wires(path)
            print(f"mutant {arguments.name}: {side}: {hidden} names of wires that no register drives are not compared",
                  flush=True)
    if not arguments.single and ports["gold"] != ports["gate"]:
        print(f"MUTANT FAIL: {arguments.name}: the ports differ: {set(ports['gold'].items()) ^ set(ports['gate'].items())}")
        sys.exit(1)

    # Write the proof and run it
    rules = dict(rule.split("=") for rule in arguments.rule)
    engine = arguments.bmc_engine if arguments.bmc else arguments.engine
    extra = [arguments.invariant_module] if arguments.invariant_module else []
    miter_ports = dict(ports["gold"])
    if arguments.single:
        write_sby(arguments.out, engine, arguments.skip, arguments.bmc, "gold.json", extra, arguments.depth)
        write_miter(os.path.join(arguments.out, "miter.sv"), miter_ports, arguments.free_read, arguments.free_line,
                    rules, arguments.invariant, arguments.single, arguments.invariant_module, arguments.fact)
        print(f"mutant {arguments.name}: the original alone, invariant {arguments.invariant_module or arguments.invariant}, "
              f"cut: {' '.join(arguments.cut) or 'none'}, rules {' '.join(arguments.rule) or 'all'}", flush=True)
    else:
        blacklist = sorted(set(aliases(gold_json, arguments.blacklist) + aliases(gate_json, arguments.blacklist)))
        compared, added = join_versions(arguments.out, blacklist, arguments.pair, arguments.timeout)
        miter_ports.update(added)
        write_sby(arguments.out, engine, arguments.skip, arguments.bmc, "equiv.json", extra, arguments.depth)
        write_miter(os.path.join(arguments.out, "miter.sv"), miter_ports, arguments.free_read, arguments.free_line,
                    rules, arguments.invariant, arguments.single, arguments.invariant_module, arguments.fact)
        print(f"mutant {arguments.name}: {compared} bits compared, not compared: {' '.join(blacklist) or 'none'}, "
              f"cut: {' '.join(arguments.cut) or 'none'}, rules {' '.join(arguments.rule) or 'all'}"
              f"{', invariant of the original taken' if arguments.invariant else ''}", flush=True)
    print(f"mutant {arguments.name}: sby with {engine}{f', to depth {arguments.bmc}' if arguments.bmc else ''}", flush=True)
    log_path = os.path.join(arguments.out, "sby.log")
    with open(log_path, "w") as log:
        try:
            subprocess.run(["sby", "-f", "mutant.sby"], cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT,
                           timeout=arguments.timeout, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            print(f"MUTANT FAIL: {arguments.name}: sby ran past {arguments.timeout} s (see {log_path})")
            sys.exit(1)
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if re.search(r"summary|DONE|failed assertion|Assert failed|counterexample", line):
            print("  " + line.split("] ", 1)[-1] if "] " in line else line)
    seconds = time.time() - start
    if re.search(r"DONE \(PASS, rc=0\)", text) and not arguments.bmc:
        claim = "the invariant holds" if arguments.single else "equal at every compared register, port and macro pin"
        print(f"MUTANT PASS: {arguments.name}: {claim}, in {seconds:.0f} s")
        sys.exit(0)
    if re.search(r"DONE \(PASS, rc=0\)", text):
        print(f"MUTANT FAIL: {arguments.name}: no difference within {arguments.bmc} steps, which proves nothing, "
              f"in {seconds:.0f} s")
        sys.exit(1)
    if re.search(r"DONE \(FAIL, rc=2\)", text):
        what = "the assertion fails" if arguments.single else "the versions differ"
        print(f"MUTANT FAIL: {arguments.name}: a counterexample is reachable ({what}), in {seconds:.0f} s "
              f"(see {log_path})")
        sys.exit(2)
    print(f"MUTANT FAIL: {arguments.name}: not decided, in {seconds:.0f} s (see {log_path})")
    sys.exit(1)


if __name__ == "__main__":
    main()
