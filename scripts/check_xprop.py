#!/usr/bin/env python3
"""Four-state run of a netlist from X, in which no control output may be unknown after reset."""
import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import Netlist, kit_models  # noqa: E402

LEAST_CHECKED = 800


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--name", required=True, help="stage of the netlist, for the figures")
    parser.add_argument("--out", required=True, help="folder of the file list and the log")
    parser.add_argument("--simulate", required=True, help="command that runs the file list in OUT/files.f")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob(os.path.join(ROOT, "tb/models/fakeram_*.sv"))))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    faults = []

    try:
        netlist = Netlist(args.netlist)
        models, _, missing = kit_models(netlist, args.out, args.models)
    except (OSError, ValueError) as error:
        sys.exit(f"check_xprop: {error}")
    if missing:
        sys.exit(f"check_xprop: no model for {', '.join(missing[:4])}")
    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.writelines(f"{os.path.abspath(path)}\n" for path in models + args.models
                         + [args.netlist, os.path.join(ROOT, "tests/xprop/xprop_tb.sv")])

    started = time.time()
    run = subprocess.run(args.simulate, shell=True, capture_output=True, text=True)
    print(f"FIGURE xprop_{args.name}_simulation_s {time.time() - started:.1f}")
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)

    figures = dict(re.findall(r"^XPROP (\w+) (\d+)$", run.stdout, re.M))
    for name, value in figures.items():
        print(f"FIGURE xprop_{args.name}_{name} {value}")
    faults += re.findall(r"^XPROP (FAIL .*|unknown .*)$", run.stdout, re.M)
    if run.returncode or not re.search(r"^XPROP END$", run.stdout, re.M):
        faults.append(f"the run did not finish (exit {run.returncode}), see {args.out}/run.log")
    for name in ("checked_cycles", "unknown_cycles", "descriptors"):
        if name not in figures:
            faults.append(f"the run gave no {name}")
    if int(figures.get("checked_cycles", 0)) < LEAST_CHECKED:
        faults.append(f"only {figures.get('checked_cycles', 0)} cycles checked")

    for fault in faults[:20]:
        print(f"check_xprop: {fault}")
    print(f"check_xprop: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
