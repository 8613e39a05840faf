#!/usr/bin/env python3
"""Design description of the patched RTL."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", required=True, help="folder of the patched copy of rtl/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Point every RTL file and include folder at the patched copy
    design = json.loads(Path(args.design).read_text())
    rtl = Path(args.rtl)
    design["files"] = [str(rtl / Path(name).relative_to("rtl")) for name in design["files"]]
    design["inc"] = [str(rtl / Path(name).relative_to("rtl")) for name in design["inc"]]
    for name in design["files"]:
        if not Path(name).is_file():
            raise SystemExit(f"eco_design: {name} is missing")

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {len(design['files'])} files under {rtl}, wrote {args.out}")


if __name__ == "__main__":
    main()
