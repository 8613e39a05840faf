#!/usr/bin/env python3
"""Design description of the patched RTL."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", required=True, help="folder of the patched copy of rtl/")
    parser.add_argument("--model", help="patched copy of the reference model")
    parser.add_argument("--runs", nargs="+", help="cases of the bench, in order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Point every RTL file and include folder at the patched copy
    design = json.loads(Path(args.design).read_text())
    rtl = Path(args.rtl)
    design["files"] = [str(rtl / Path(name).relative_to("rtl")) for name in design["files"]]
    design["inc"] = [str(rtl / Path(name).relative_to("rtl")) for name in design["inc"]]
    if args.model:
        design["model"] = args.model
    if args.runs:
        design["bench"]["plusargs"] = [f"+case={name}" for name in args.runs]
    for name in design["files"] + [design["model"]]:
        if not Path(name).is_file():
            raise SystemExit(f"eco_design: {name} is missing")

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    runs = " ".join(item.split("=", 1)[1] for item in design["bench"]["plusargs"])
    print(f"eco_design: {len(design['files'])} files under {rtl}, model {design['model']}, bench runs {runs}")
    print(f"eco_design: wrote {args.out}")


if __name__ == "__main__":
    main()
