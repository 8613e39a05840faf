#!/usr/bin/env python3
"""Exhaustive check of the group mean division in rmsc_window."""

import re
import sys
from pathlib import Path

PIXEL_MAX = 1023
COUNT_MAX = 16
SUM_MAX = COUNT_MAX * PIXEL_MAX

SUM_BITS = 14
RECIPROCAL_BITS = 13
OFFSET_BITS = 16
LOW_BITS = 7
LOW_PRODUCT_BITS = 22
HIGH_PRODUCT_BITS = 20
PRODUCT_BITS = 27
MEAN_BITS = 10

RTL = Path(__file__).resolve().parents[2] / "rtl" / "rmsc_window.sv"


def read_table(path):
    """Reciprocal M, offset C and scale K of each count n, from the RTL's case arms."""
    table = {}
    count = None
    fields = {}
    for line in path.read_text().splitlines():
        arm = re.match(r"\s*(?:5'd(\d+)|default): begin$", line)
        if arm:
            count = int(arm.group(1)) if arm.group(1) else 1
            fields = {}
            continue
        if count is None:
            continue
        value = re.match(r"\s*(reciprocal|offset)\[group\] = \d+'d(\d+);", line)
        if value:
            fields[value.group(1)] = int(value.group(2))
        scale = re.match(r"\s*scale\[group\] = SCALE_(\d+);", line)
        if scale:
            fields["scale"] = int(scale.group(1))
            table[count] = (fields["reciprocal"], fields["offset"], fields["scale"])
            count = None
    return table


def reference(total, count):
    return (2 * total + count) // (2 * count)


def quotient(table, total, count):
    """Quotient as the hardware forms it, before it keeps ten bits."""
    assert total < 1 << SUM_BITS
    reciprocal, offset, scale = table[count]
    assert reciprocal < 1 << RECIPROCAL_BITS and offset < 1 << OFFSET_BITS
    low = total * (reciprocal % (1 << LOW_BITS)) + offset
    high = total * (reciprocal >> LOW_BITS)
    assert low < 1 << LOW_PRODUCT_BITS and high < 1 << HIGH_PRODUCT_BITS
    product = (high << LOW_BITS) + low
    assert product < 1 << PRODUCT_BITS
    return product >> scale


def main():
    path = Path(sys.argv[1]) if len(sys.argv) > 1 else RTL
    print(f"reading the division table of {path}")
    table = read_table(path)
    missing = [count for count in range(1, COUNT_MAX + 1) if count not in table]
    if missing:
        print(f"FAIL: no table entry for n = {missing}")
        return 1
    failures = 0
    for count in range(1, COUNT_MAX + 1):
        reachable = count * PIXEL_MAX
        for total in range(SUM_MAX + 1):
            expected = reference(total, count)
            value = quotient(table, total, count)
            kept = value & ((1 << MEAN_BITS) - 1)
            if value != expected or (total <= reachable and kept != expected):
                if failures < 10:
                    print(f"  mismatch: n = {count}, S = {total}: expected {expected}, got {value}")
                failures += 1
        reciprocal, offset, scale = table[count]
        print(f"n = {count:2d}: M = {reciprocal}, C = {offset}, K = {scale}, S = 0 to {SUM_MAX} checked")
    if failures:
        print(f"FAIL: {failures} mismatches")
        return 1
    print("PASS: every mean is exact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
