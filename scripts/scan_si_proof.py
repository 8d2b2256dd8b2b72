#!/usr/bin/env python3
"""Scan input proof for the kit's scan flip-flops"""

import argparse
import gzip
import itertools
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def scan_cells(text):
    """Yield (cell, pins, next_state) for each cell with an ff group"""
    cell = None
    pins = set()
    next_state = None
    depth = 0
    cell_depth = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
        if match and cell is None:
            cell = match.group(1)
            pins = set()
            next_state = None
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
            if match:
                pins.add(match.group(1))
            match = re.match(r"next_state\s*:\s*\"([^\"]*)\"\s*;", stripped)
            if match:
                next_state = match.group(1)
        depth += line.count("{") - line.count("}")
        if cell is not None and depth <= cell_depth:
            if next_state is not None:
                yield cell, pins, next_state
            cell = None


def evaluate(expression, values):
    """Evaluate a Liberty function with the given pin values"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+&|^']|\S", expression)
    python = []
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise ValueError(f"pin {token} has no value")
            python.append(str(int(values[token])))
        elif token in "*&":
            python.append(" and ")
        elif token in "+|":
            python.append(" or ")
        elif token == "!":
            python.append(" not ")
        elif token in "()":
            python.append(token)
        else:
            raise ValueError(f"unknown token '{token}' in '{expression}'")
    return bool(eval("".join(python), {"__builtins__": {}}))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # Check each scan cell with SE held at 0
    proved = []
    failed = []
    for path in arguments.liberty:
        for cell, pins, next_state in scan_cells(read_text(path)):
            if not {"SE", "SI"} <= pins:
                continue
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", next_state)))
            others = [name for name in names if name not in ("SE", "SI")]
            try:
                for combination in itertools.product([False, True], repeat=len(others)):
                    values = dict(zip(others, combination))
                    values["SE"] = False
                    results = {evaluate(next_state, {**values, "SI": si}) for si in (False, True)}
                    if len(results) != 1:
                        raise ValueError(f"SI changes the next state with {values}")
            except ValueError as error:
                failed.append(cell)
                print(f"scan_si_proof: FAIL {cell} next_state '{next_state}': {error}")
                continue
            proved.append(cell)
            print(f"scan_si_proof: proved {cell}, next_state '{next_state}' ignores SI with SE at 0")

    # Judge
    if failed:
        print(f"scan_si_proof: FAIL, {len(failed)} scan cells use SI with SE at 0")
        return 1
    if not proved:
        print("scan_si_proof: FAIL, no scan cell found in the libraries")
        return 1
    print(f"scan_si_proof: PASS, {len(proved)} scan cells ignore SI with SE at 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
