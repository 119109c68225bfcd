#!/usr/bin/env python3
# ============================================================================
# view_path.py : a top's worst setup path from given ports, on the views
# ============================================================================

# Reports the worst setup path from each given input port of a top, timed
# as sign-off times the top, on the partition's views of one corner. Flat
# timing gives the same paths on both netlists (make eco2-flat-timing), so
# the two set the views' arcs beside the partition's own cells and wires.

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_en_share  # noqa: E402  (the kit's file lists)

ROOT = Path(__file__).resolve().parent.parent
# The constraints set ps, so the reports give ps.
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def main():
    parser = argparse.ArgumentParser(description="worst setup path from ports of a top, on the views")
    parser.add_argument("--top-build", required=True, help="build folder of the top")
    parser.add_argument("--stream-build", required=True, help="build folder of the partition")
    parser.add_argument("--spef", required=True, help="the top's wires at the corner")
    parser.add_argument("--corner", default="ss", choices=["ss", "ff", "tt"])
    parser.add_argument("--mode", default="func", choices=["func", "shift", "capture"])
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()

    top = ROOT / arguments.top_build
    stream = ROOT / arguments.stream_build
    lefs = [scan_en_share.LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ["L", "R", "SL"]]
    lefs += [scan_en_share.LEF_DIR / "fakeram_256x128.lef", stream / "views" / "cdeq_stream.lef"]
    libs = scan_en_share.liberty_files(arguments.corner, stream)
    netlist = top / "views" / "rishi_cdeq.v"
    spef = ROOT / arguments.spef
    sdc = ROOT / "constraints" / f"rishi_cdeq.{arguments.mode}.sdc"
    missing = [path for path in lefs + libs + [netlist, spef, sdc] if not path.exists()]
    if missing:
        for path in missing:
            print(f"view_path: missing {path}")
        return 1
    environment = dict(os.environ,
                       VIEW_TECH_LEF=str(scan_en_share.LEF_DIR / "asap7_tech_1x_201209.lef"),
                       VIEW_LEFS=" ".join(str(lef) for lef in lefs),
                       VIEW_LIB_FILES=" ".join(str(lib) for lib in libs),
                       VIEW_NETLIST=str(netlist), VIEW_SPEF=str(spef), VIEW_SDC=str(sdc),
                       VIEW_PORTS=" ".join(arguments.ports))
    out = ROOT / arguments.out
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as report:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                 str(ROOT / "tests" / "view_path.tcl")],
                                env=environment, stdout=report, stderr=subprocess.STDOUT).returncode
    text = out.read_text()
    slacks = [float(found.group(1)) for found in map(SLACK.match, text.splitlines()) if found]
    if status != 0 or "view_path: done" not in text or len(slacks) != len(arguments.ports):
        print(f"view_path: FAIL, session ended with {status}, {len(slacks)} of {len(arguments.ports)} "
              f"paths timed; see {out}")
        return 1
    for port, slack in zip(arguments.ports, slacks):
        print(f"{top.name} {arguments.mode} {arguments.corner}: worst setup from {port} on the views "
              f"{slack:.1f} ps")
    print(f"report {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
