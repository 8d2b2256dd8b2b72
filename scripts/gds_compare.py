#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out date stamps.

A GDS stream carries the time it was written in its BGNLIB record and in
each structure's BGNSTR record, so two writes of one layout differ in
those bytes. This compares every other record, type and contents, and
exits 0 only when all are equal and the record counts agree.

Usage: scripts/gds_compare.py A.gds B.gds
"""
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def records(path):
    data = open(path, 'rb').read()
    out = []
    i = 0
    while i < len(data):
        if i + 4 > len(data):
            sys.exit(f'gds_compare: {path}: truncated record at byte {i}')
        length = int.from_bytes(data[i:i + 2], 'big')
        if length < 4:
            if length == 0 and not data[i:].strip(b'\0'):
                break  # padding after ENDLIB
            sys.exit(f'gds_compare: {path}: bad record length {length} at byte {i}')
        kind = data[i + 2]
        out.append((kind, b'' if kind in DATED else data[i + 4:i + length]))
        i += length
    if not out or out[-1][0] != 0x04:
        sys.exit(f'gds_compare: {path}: no ENDLIB record at the end')
    return out


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    a = records(sys.argv[1])
    b = records(sys.argv[2])
    differ = sum(1 for x, y in zip(a, b) if x != y)
    print(f'gds_compare: {len(a)} and {len(b)} records, {differ} differ, dates left out')
    if differ or len(a) != len(b):
        print('gds_compare: FAIL')
        return 1
    print('gds_compare: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
