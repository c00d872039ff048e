#!/usr/bin/env python3
"""Logic supply current at ff over that at tt, from the power check's reports."""

import hashlib
import json
import math
import os
import sys

volts = {"ss_100C_1v60": 1.60, "tt_025C_1v80": 1.80, "ff_n40C_1v95": 1.95}

digests = {}


def layout_digest(name):
    if name not in digests:
        with open(name, "rb") as layout:
            digests[name] = hashlib.sha256(layout.read()).hexdigest()
    return digests[name]


def power_at(path, corner):
    with open(path) as handle:
        report = json.load(handle)
    layouts = [name for name in report["inputs"] if name.endswith(".final.def")]
    if len(layouts) != 1:
        raise ValueError(f"no single final DEF among the inputs ({layouts})")
    if layout_digest(layouts[0]) != report["inputs"][layouts[0]]:
        raise ValueError(f"{layouts[0]} has changed since the run")
    power = report["checks"]["power"]
    if power["status"] != "pass":
        raise ValueError(f"power check {power['status']}")
    totals = [item["text"] for item in power["items"] if item["name"] == "total"]
    if len(totals) != 1 or not totals[0].endswith(f"corner {corner}"):
        raise ValueError(f"not a run at {corner} ({totals})")
    figures = power["figures"]
    return float(figures["power_mw"]["value"]), float(figures["macro_power_mw"]["value"])


failed = False
ratios = []
print(f"{'run':14} {'corner':14} {'logic mW':>9} {'SRAM mW':>8} {'total mW':>9} {'logic mA':>9}")
for folder in sys.argv[1:]:
    name = folder.rstrip("/").split("/")[-1]
    currents = {}
    for corner in volts:
        path = f"{folder}/{corner}/report.json"
        if not os.path.isfile(path):
            print(f"current_scale: FAIL (no report at {path})")
            failed = True
            continue
        try:
            total, sram = power_at(path, corner)
        except Exception as error:
            print(f"current_scale: FAIL ({path}: {type(error).__name__} {error})")
            failed = True
            continue
        logic = total - sram
        currents[corner] = logic / volts[corner]
        print(f"{name:14} {corner:14} {logic:9.2f} {sram:8.2f} {total:9.2f} {currents[corner]:9.3f}")
    if len(currents) == len(volts):
        ratio = currents["ff_n40C_1v95"] / currents["tt_025C_1v80"]
        ratios.append(ratio)
        print(f"{name}: logic current ff/tt {ratio:.4f} (ss/tt {currents['ss_100C_1v60'] / currents['tt_025C_1v80']:.4f})")

if failed or not ratios:
    print("current_scale: FAIL")
    sys.exit(1)
scale = math.ceil(round(max(ratios) * 1000, 6)) / 1000
print(f"current_scale: PASS (CURRENT_SCALE {scale:.3f}, the larger ratio rounded up)")
