# Hand-off inputs, manifest and README
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift", "capture", "bist"]


def views(design):
    return ([f"{design}.gds", f"{design}.lef"] + [f"{design}_{corner}.lib" for corner in CORNERS] + [f"{design}.v"]
            + [f"{design}_{corner}.spef" for corner in CORNERS] + [f"{design}_{mode}.sdc" for mode in MODES]
            + [f"{design}_chains.txt", f"{design}_bist_sequence.rst"])


# What makes each view, by level and the end of its name
MAKERS = [
    ("ce_slice", ".lef", "write_abstract_lef in scripts/slice_views.tcl (make slice-views)"),
    ("ce_slice", ".lib", "write_timing_model in scripts/slice_views.tcl (make slice-views), one session a corner"),
    ("naturalist_ce", ".lef", "write_abstract_lef in scripts/handoff_views.tcl"),
    ("naturalist_ce", ".lib", "write_timing_model in scripts/handoff_views.tcl, one session a corner"),
    ("", ".gds", "the flow's GDS merge"),
    ("", ".v", "write_verilog in scripts/handoff_views.tcl, physical-only cells removed"),
    ("", "_slow.spef", "extract_parasitics in scripts/handoff_views.tcl"),
    ("", ".spef", "a copy of the slow SPEF, since ASAP7 has one set of extraction rules"),
    ("", ".sdc", "write_sdc in scripts/handoff_views.tcl, the mode's constraints on the routed tree"),
    ("", "_chains.txt", "scripts/verif_chains.py --order, traced through the netlist of this hand-off"),
    ("", "_bist_sequence.rst", "scripts/verif_bist_sequence.py"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Copy a level's inputs, refusing files that a running flow is writing
def copy_inputs(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    pairs = [pair.split("=", 1) for pair in arguments.file]
    for name, source in pairs:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            sys.exit(f"handoff_files: missing or empty input {source}")
    database = dict(pairs).get("6_final.odb")
    for name, source in pairs:
        if name in arguments.newer and os.path.getmtime(source) < os.path.getmtime(database):
            sys.exit(f"handoff_files: {source} is older than {database}; write it again from that database")
        if name in arguments.older and os.path.getmtime(source) > os.path.getmtime(database):
            sys.exit(f"handoff_files: {source} is newer than {database}, so a flow is rewriting them")
    for name, source in pairs:
        before = os.stat(source)
        shutil.copy2(source, os.path.join(arguments.out, name))
        after = os.stat(source)
        if (before.st_mtime, before.st_size) != (after.st_mtime, after.st_size):
            sys.exit(f"handoff_files: {source} changed while it was copied")
        print(f"handoff_files: {name} from {source} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(before.st_mtime))})")
    with open(os.path.join(arguments.out, "sources.txt"), "w") as handle:
        for name, source in pairs:
            handle.write(f"{name} {os.path.abspath(source)} {sha256(os.path.join(arguments.out, name))}\n")


# Find a byte string in a large file, block by block
def holds_bytes(path, wanted):
    tail = b""
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            if wanted in tail + block:
                return True
            tail = block[-len(wanted):]
    return False


# Say what is wrong with a view, or return None
# Each view must hold the design and at least one item of its kind, so a
# header without content counts as empty.
def view_fault(design, name, path):
    if name.endswith(".gds"):
        with open(path, "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                return "no GDS header record"
        return None if holds_bytes(path, design.encode()) else f"no cell {design}"
    with open(path, errors="replace") as handle:
        text = handle.read() if not name.endswith(".spef") else None
    if name.endswith(".lef"):
        if not re.search(rf"^MACRO {design}\s*$", text, re.M) or not re.search(r"^\s*PIN ", text, re.M):
            return f"no MACRO {design} with pins"
    elif name.endswith(".lib"):
        if not re.search(rf'cell\s*\(\s*"?{design}"?\s*\)', text) or not re.search(r"\bpin\s*\(", text):
            return f"no cell {design} with pins"
    elif name.endswith(".v"):
        if not re.search(rf"^module {design}\b", text, re.M) or "endmodule" not in text:
            return f"no module {design}"
    elif name.endswith(".spef"):
        nets = 0
        named = False
        with open(path, errors="replace") as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    nets += 1
                elif line.startswith("*DESIGN "):
                    named = line.split(None, 1)[1].strip().strip('"') == design
        if not named or nets == 0:
            return f"{nets} nets of design {design}"
    elif name.endswith(".sdc"):
        if "create_clock" not in text:
            return "no clock"
    elif name.endswith("_chains.txt"):
        lengths = [int(match) for match in re.findall(r"^chain \d+ .*\blength (\d+)", text, re.M)]
        if len(lengths) != 4 or min(lengths) == 0:
            return f"chain lengths {lengths}, not four chains"
    elif name.endswith("_bist_sequence.rst"):
        if "March C-" not in text:
            return "no March C- sequence"
    return None


# Name the checkout's commit without touching the index
def checkout_commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "diff-index", "--name-only", "HEAD", "--"], capture_output=True, text=True,
                             check=True).stdout.split()
    return f"{head} with {len(changed)} changed files" if changed else head


# Say whether a level's sign-off report passed this database
def signoff_status(report, digest):
    if not os.path.isfile(report):
        return False, f"no sign-off report at {report}"
    with open(report) as handle:
        found = json.load(handle)
    verdict = found.get("verdict", "unknown")
    if found.get("early"):
        return False, f"{report} is an early run ({verdict})"
    if verdict != "PASS":
        return False, f"{report} says {verdict}"
    listed = {path: value for path, value in found.get("inputs", {}).items() if path.endswith(".odb")}
    if not listed:
        return False, f"{report} says PASS but names no database, so it cannot be matched to this one"
    if digest not in listed.values():
        return False, f"{report} says PASS for another database ({', '.join(listed)})"
    return True, f"{report} says PASS for this database"


# Say whether the final-netlist simulations read this database
def simulated_status(simulated, digest):
    if not os.path.isfile(simulated):
        return f"no simulated database at {simulated}"
    if sha256(simulated) == digest:
        return f"the final-netlist simulations read this database ({simulated})"
    return f"the final-netlist simulations read another database ({simulated})"


# List every view with its size and digest, write the README, and fail on a
# missing, empty or unreadable one
def write_manifest(arguments):
    stand_in = os.environ.get("HANDOFF_WIRES") == "placement"
    commit = checkout_commit()
    rows = []
    faults = []
    levels = []
    for design, run, layout_commit, report, simulated in arguments.level:
        database = os.path.join(arguments.work, design, "6_final.odb")
        sources = []
        listing = os.path.join(arguments.work, design, "sources.txt")
        if not os.path.isfile(listing) or not os.path.isfile(database):
            faults.append(f"{design}: no inputs copied to {os.path.join(arguments.work, design)}")
            levels.append((design, False, "no database", "no database", sources))
            continue
        with open(listing) as handle:
            for line in handle:
                name, path, digest = line.split()
                sources.append((name, path, digest))
        digest = sha256(database)
        signed, status = signoff_status(report, digest)
        levels.append((design, signed, status, simulated_status(simulated, digest), sources))
        for name in views(design):
            path = os.path.join(arguments.folder, design, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                faults.append(f"{design}/{name}: missing or empty")
                continue
            fault = view_fault(design, name, path)
            if fault:
                faults.append(f"{design}/{name}: {fault}")
                continue
            maker = next(text for owner, end, text in MAKERS if owner in ("", design) and name.endswith(end))
            maker_file = os.path.join(arguments.work, design, "gds_maker.txt")
            if name.endswith(".gds") and os.path.isfile(maker_file):
                with open(maker_file) as handle:
                    maker = handle.read().strip()
            rows.append((f"{design}/{name}", os.path.getsize(path), sha256(path), maker, run or "not named",
                         layout_commit or "not named"))

    # Write the manifest
    lines = ["# Naturalist-CE hand-off manifest, written by scripts/handoff_files.py (make handoff)",
             f"# built from checkout {commit} on {time.strftime('%Y-%m-%d %H:%M %Z')}"]
    if stand_in:
        lines.append("# TRIAL ON PLACED STAND-INS (HANDOFF_WIRES=placement): no routed layout, not a hand-off")
    for design, signed, status, simulated, sources in levels:
        lines.append(f"# {design}: {'signed off' if signed else 'NOT SIGNED OFF'}: {status}")
        if not signed:
            lines.append(f"# {design}: the views come from the best routed database named below")
        lines.append(f"# {design}: {simulated}")
        for name, path, digest in sources:
            lines.append(f"# {design} input {name}: {path} sha256 {digest}")
    lines.append("# columns: file, bytes, sha256, made by, layout run, commit of the layout")
    lines += ["\t".join(str(field) for field in row) for row in rows]
    with open(os.path.join(arguments.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the README
    paragraphs = [f"This folder holds the views of the hardened slice (ce_slice/) and of the compaction engine "
                  f"that places it eight times (naturalist_ce/). make handoff wrote it from checkout {commit}. "
                  "manifest.txt gives each file's size, SHA-256 digest, maker, and the run and commit of its "
                  "layout. The repository's \"Naturalist-CE integration notes\" say how to use them."]
    if stand_in:
        paragraphs.append("This is a trial of the target on placed stand-in databases. They have no routed wires, "
                          "so the folder holds no SPEF and is not a hand-off.")
    for design, signed, status, simulated, sources in levels:
        database = next((path for name, path, digest in sources if name == "6_final.odb"), "not copied")
        if signed:
            paragraphs.append(f"{design} is signed off: {status}. For {design}, {simulated}.")
        else:
            paragraphs.append(f"{design} is NOT SIGNED OFF ({status}). Its views come from its best routed "
                              f"database, {database}. For {design}, {simulated}.")
    text = ["Naturalist-CE hand-off", ""]
    for paragraph in paragraphs:
        text += textwrap.wrap(paragraph, 78, break_on_hyphens=False, break_long_words=False) + [""]
    text += ["Files of each level L", ""]
    for name, use in [("L.gds", "layout; the top's holds the slice GDS of this folder"),
                      ("L.lef", "abstract"),
                      ("L_slow.lib, L_typical.lib, L_fast.lib", "timing views, each written alone"),
                      ("L.v", "routed netlist with scan, without physical-only cells"),
                      ("L_slow.spef, L_typical.spef, L_fast.spef", "parasitics (one extraction)"),
                      ("L_func.sdc, L_shift.sdc, L_capture.sdc, L_bist.sdc", "constraints of each mode"),
                      ("L_chains.txt", "scan chains in shift order from scan_in[k]"),
                      ("L_bist_sequence.rst", "memory BIST sequence and result bits")]:
        text.append(f"  {name:<50} {use}")
    if faults:
        text += ["", "Missing or faulty views", ""] + [f"  {fault}" for fault in faults]
    with open(os.path.join(arguments.folder, "README.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")

    # Report
    for design, signed, status, simulated, sources in levels:
        print(f"handoff_files: {design} {'signed off' if signed else 'NOT SIGNED OFF'}: {status}")
        print(f"handoff_files: {design}: {simulated}")
    for design, run, layout_commit, report, simulated in arguments.level:
        if not run or not layout_commit:
            print(f"handoff_files: {design}: the manifest says 'not named' for the layout's run or commit; "
                  "name them with HANDOFF_SLICE_RUN, HANDOFF_SLICE_COMMIT, HANDOFF_TOP_RUN and HANDOFF_TOP_COMMIT")
    for row in rows:
        print(f"handoff_files: {row[0]:<40} {row[1]:>12,} bytes  {row[2][:16]}")
    if faults:
        for fault in faults:
            print(f"handoff_files: {fault}")
        print(f"HANDOFF FAIL: {len(faults)} of {len(rows) + len(faults)} views missing, empty or unreadable")
        sys.exit(1)
    if stand_in:
        print(f"HANDOFF FAIL: {len(rows)} views listed, but from placed stand-ins")
        sys.exit(1)
    print(f"HANDOFF PASS: {len(rows)} views listed in {os.path.join(arguments.folder, 'manifest.txt')}")


# Parse the arguments
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
inputs = commands.add_parser("inputs")
inputs.add_argument("--out", required=True)
inputs.add_argument("--file", action="append", default=[], help="NAME=SOURCE")
inputs.add_argument("--newer", nargs="*", default=[], help="names that must be newer than 6_final.odb")
inputs.add_argument("--older", nargs="*", default=[], help="names that must be older than 6_final.odb")
manifest = commands.add_parser("manifest")
manifest.add_argument("--folder", required=True)
manifest.add_argument("--work", required=True)
manifest.add_argument("--level", nargs=5, action="append", required=True,
                      metavar=("DESIGN", "RUN", "COMMIT", "REPORT", "SIMULATED"))
arguments = parser.parse_args()
if arguments.command == "inputs":
    copy_inputs(arguments)
else:
    write_manifest(arguments)
