#!/usr/bin/env python3
"""Sort the worst setup paths of a timing report (JSON) by unit and by cause.

Causes, first that applies:
  sram   the path starts at an SRAM output and its clock-to-output is over a third of the path
  port   the path starts at an input or ends at an output port
  wire   wires and repeaters take over 40% of the path, or its ends lie over 100 um apart
  fanout one stage drives 16 or more pins and takes over 20% of the path
  depth  the rest: logic levels
"""
import argparse
import collections
import json
import re
import sys

REPEATERS = re.compile(r"^(BUF|INV|HB)")


def unit(pin):
    inst = pin.split("/")[0]
    m = re.match(r"(u_[a-z]+)", inst)
    return m.group(1) if m else ("port" if "/" not in pin else "top")


def analyse(check):
    path = check["source_path"]
    if not path:
        raise ValueError("path without points: %s" % check.get("endpoint"))
    start = path[0]
    end = path[-1]
    t0 = check["source_path"][0]["arrival"]
    clk_q = 0.0
    total = end["arrival"] - (check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0)
    wire = 0.0
    repeat = 0.0
    levels = 0
    worst_fan = (0, 0.0, "")
    prev = None
    for i, p in enumerate(path):
        if prev is not None:
            d = p["arrival"] - prev["arrival"]
            same_inst = p["instance"] and p["instance"] == prev["instance"]
            if same_inst:
                levels += 1
                if REPEATERS.match(p["cell"] or ""):
                    repeat += d
                fan = p.get("fanout", 0) or 0
                if fan > worst_fan[0]:
                    worst_fan = (fan, d, p["pin"])
            else:
                wire += d
        prev = p
    first_cell = path[0]["cell"] or ""
    # clock-to-output: the first point is the launching pin
    src_clk = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0
    clk_q = t0 - src_clk
    dist = abs(start["x"] - end["x"]) + abs(start["y"] - end["y"])
    return dict(slack=check["slack"], start=check["startpoint"], end=check["endpoint"], total=total,
                clk_q=clk_q, wire=wire, repeat=repeat, levels=levels, fan=worst_fan, dist=dist,
                sram=first_cell.startswith("fakeram"),
                port_start="/" not in check["startpoint"], port_end="/" not in check["endpoint"])


def cause(a):
    total = max(a["total"], 1e-15)
    if a["sram"] and a["clk_q"] > total / 3:
        return "sram"
    if a["port_start"] or a["port_end"]:
        return "port"
    if (a["wire"] + a["repeat"]) > 0.4 * total or a["dist"] > 100e-6:
        return "wire"
    if a["fan"][0] >= 16 and a["fan"][1] > 0.2 * total:
        return "fanout"
    return "depth"


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("json")
    ap.add_argument("--lines", action="store_true", help="one line for each path")
    args = ap.parse_args()
    text = open(args.json).read()
    try:
        checks = json.loads(text)["checks"]
    except (ValueError, KeyError) as e:
        sys.exit("FAIL: %s is no timing report: %s" % (args.json, e))
    if not checks:
        sys.exit("FAIL: %s holds no paths" % args.json)
    rows = []
    for c in checks:
        a = analyse(c)
        a["cause"] = cause(a)
        a["from"] = unit(a["start"])
        a["to"] = unit(a["end"])
        rows.append(a)
    ps = 1e12
    print("paths %d, worst slack %.1f ps, last %.1f ps" % (len(rows), rows[0]["slack"] * ps, rows[-1]["slack"] * ps))
    by_cause = collections.Counter(r["cause"] for r in rows)
    print("cause " + ", ".join("%s %d" % kv for kv in by_cause.most_common()))
    groups = collections.defaultdict(list)
    for r in rows:
        groups[(r["from"], r["to"], r["cause"])].append(r)
    print("%-10s %-10s %-7s %5s %9s %7s %6s %6s %6s" % ("from", "to", "cause", "paths", "worst_ps", "levels", "wire%", "dist", "fan"))
    for (f, t, c), rs in sorted(groups.items(), key=lambda kv: kv[1][0]["slack"]):
        w = rs[0]
        print("%-10s %-10s %-7s %5d %9.1f %7d %6.0f %6.0f %6d" % (
            f, t, c, len(rs), w["slack"] * ps, w["levels"], 100 * (w["wire"] + w["repeat"]) / max(w["total"], 1e-15),
            w["dist"] * 1e6, w["fan"][0]))
    if args.lines:
        print()
        print("%8s %-7s %6s %6s %4s %6s %6s %4s  %s -> %s" % ("slack", "cause", "path", "clk_q", "lvl", "wire", "dist", "fan", "start", "end"))
        for r in rows:
            print("%8.1f %-7s %6.1f %6.1f %4d %6.1f %6.1f %4d  %s -> %s" % (
                r["slack"] * ps, r["cause"], r["total"] * ps, r["clk_q"] * ps, r["levels"],
                (r["wire"] + r["repeat"]) * ps, r["dist"] * 1e6, r["fan"][0], r["start"], r["end"]))


if __name__ == "__main__":
    main()
