#!/usr/bin/env python3
# ============================================================================
# gds_compare.py  Compare two GDS files record by record, dates aside
# ============================================================================
"""Usage: gds_compare.py A.gds B.gds

Reads both files as GDSII streams and compares every record's type and
data. The dates in the library and structure headers (BGNLIB, BGNSTR),
which the writer sets to the time of streaming, are the only data allowed
to differ. Exits 0 when nothing else differs, 1 at the first other
difference, a record count that differs, or a stream that cannot be read.
"""

import struct
import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {index}")
        length = struct.unpack(">H", data[index:index + 2])[0]
        if length == 0:
            break
        if length < 4 or index + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {index} does not fit")
        yield data[index + 2:index + 4], data[index + 4:index + length]
        index += length


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = sys.argv[1], sys.argv[2]
    count = 0
    dated = 0
    try:
        a = records(first)
        b = records(second)
        for left, right in zip(a, b):
            count += 1
            if left[0] != right[0]:
                print(f"gds_compare: FAIL, record {count} has type {left[0].hex()} against {right[0].hex()}")
                return 1
            if left[1] != right[1]:
                if left[0] in DATED:
                    dated += 1
                    continue
                print(f"gds_compare: FAIL, record {count} (type {left[0].hex()}) differs")
                return 1
        left_over = sum(1 for _ in a) + sum(1 for _ in b)
    except (OSError, ValueError) as error:
        print(f"gds_compare: FAIL, {error}")
        return 1
    if left_over:
        print(f"gds_compare: FAIL, {left_over} records in one file beyond the {count} of the other")
        return 1
    print(f"gds_compare: same, {count} records, {dated} of them differing only in BGNLIB or BGNSTR dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
