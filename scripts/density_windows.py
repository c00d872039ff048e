#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

LAYERS = [("li1", "LI1", "LI"), ("met1", "MET1", "MET1"), ("met2", "MET2", "MET2"),
          ("met3", "MET3", "MET3"), ("met4", "MET4", "MET4")]
MINIMUM = 0.35
MAXIMUM = 0.60
STEP_UM = 70
WINDOW_STEPS = 10

TILE = re.compile(r"^Tile \((\d+), (\d+)\):\s+(\S+)$")
SECTION = re.compile(r"^(\w+) Density:$")
WHOLE = re.compile(r"^(\w+) Density: (\S+)$")


def fail(message):
    sys.exit(f"density_windows: FAIL ({message})")


def run_kit(kit, gds, top, output):
    if not os.path.isfile(kit):
        fail(f"no density script at {kit}")
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    rcfile = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/magic/sky130A.magicrc")
    if not os.path.isfile(rcfile):
        fail(f"no magic startup file at {rcfile}")

    # The kit's script takes the top cell from the file name, writes its Tcl
    # next to the GDS and looks for .magicrc there, so it runs on links in the
    # output folder.
    os.makedirs(output, exist_ok=True)
    for name, target in ((f"{top}.gds", gds), (".magicrc", rcfile)):
        link = os.path.join(output, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(target), link)

    log = os.path.join(output, "check_density.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call([sys.executable, os.path.abspath(kit), f"{top}.gds"],
                                 cwd=output, stdout=handle, stderr=subprocess.STDOUT,
                                 stdin=subprocess.DEVNULL)
    minutes = (time.time() - start) / 60
    if status != 0:
        fail(f"density script exited with {status}, see {log}")
    return log, minutes


def parse(log):
    with open(log) as handle:
        lines = [line.strip() for line in handle]

    # tiles of 70 um as magic measured them
    counts = {}
    tiles = {}
    for line in lines:
        key, _, value = line.partition(":")
        if key in ("XTILES", "YTILES"):
            counts[key] = int(value)
        elif key in [layer[1] for layer in LAYERS]:
            try:
                tiles.setdefault(key, []).append(float(value))
            except ValueError:
                fail(f"unreadable tile density '{line}'")
    if "XTILES" not in counts or "YTILES" not in counts:
        fail("no tile counts in the log")
    xtiles, ytiles = counts["XTILES"], counts["YTILES"]

    # The kit sums short lists without complaint, so a magic run that stopped
    # early must be caught here.
    for _, key, _ in LAYERS:
        if len(tiles.get(key, [])) != xtiles * ytiles:
            fail(f"{key} has {len(tiles.get(key, []))} tiles, expected {xtiles * ytiles}")

    expected = (xtiles - WINDOW_STEPS + 1) * (ytiles - WINDOW_STEPS + 1)
    windows = {}
    whole = {}
    section = None
    for line in lines:
        if line == "Whole-chip density results:":
            section = "whole"
            continue
        match = SECTION.match(line)
        if match and section != "whole":
            section = match.group(1)
            continue
        match = TILE.match(line)
        if match and section not in (None, "whole"):
            x, y, value = int(match.group(1)), int(match.group(2)), float(match.group(3))
            windows.setdefault(section, []).append((value, x, y))
            continue
        match = WHOLE.match(line)
        if match and section == "whole":
            whole[match.group(1)] = float(match.group(2))

    for name, _, section in LAYERS:
        if len(windows.get(section, [])) != expected:
            fail(f"{name} has {len(windows.get(section, []))} windows, expected {expected}")
        if section not in whole:
            fail(f"no whole-die density of {name}")
    return xtiles, ytiles, tiles, windows, whole


def write_report(path, gds, minutes, xtiles, ytiles, windows, whole):
    total = len(windows[LAYERS[0][2]])
    rows = [f"gds {os.path.abspath(gds)}",
            f"tiles {xtiles} x {ytiles} of {STEP_UM} um, windows {total} of "
            f"{STEP_UM * WINDOW_STEPS} um stepped by {STEP_UM} um",
            f"runtime_min {minutes:.1f}",
            "",
            f"{'layer':6} {'whole_%':>8} {'lowest_%':>9} {'at_um':>12} {'highest_%':>10} "
            f"{'at_um':>12} {'under_35':>9} {'over_60':>8} {'windows':>8}"]
    for name, _, section in LAYERS:
        values = windows[section]
        low = min(values)
        high = max(values)
        under = sum(1 for value in values if value[0] < MINIMUM)
        over = sum(1 for value in values if value[0] > MAXIMUM)
        rows.append(f"{name:6} {100 * whole[section]:8.1f} {100 * low[0]:9.1f} "
                    f"{low[1] * STEP_UM:>5},{low[2] * STEP_UM:<6} {100 * high[0]:10.1f} "
                    f"{high[1] * STEP_UM:>5},{high[2] * STEP_UM:<6} {under:9} {over:8} {len(values):8}")
    with open(path, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return rows


def write_tables(output, xtiles, tiles, windows):
    with open(os.path.join(output, "tiles.csv"), "w") as handle:
        handle.write("x_um,y_um," + ",".join(name for name, _, _ in LAYERS) + "\n")
        for index in range(len(tiles[LAYERS[0][1]])):
            x, y = index % xtiles, index // xtiles
            values = ",".join(f"{tiles[key][index]:.4f}" for _, key, _ in LAYERS)
            handle.write(f"{x * STEP_UM},{y * STEP_UM},{values}\n")
    with open(os.path.join(output, "windows.csv"), "w") as handle:
        handle.write("x_um,y_um," + ",".join(name for name, _, _ in LAYERS) + "\n")
        for index, (_, x, y) in enumerate(windows[LAYERS[0][2]]):
            values = ",".join(f"{windows[section][index][0]:.4f}" for _, _, section in LAYERS)
            handle.write(f"{x * STEP_UM},{y * STEP_UM},{values}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="santee_pcd")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    log, minutes = run_kit(args.kit, args.gds, args.top, args.output)
    xtiles, ytiles, tiles, windows, whole = parse(log)
    write_tables(args.output, xtiles, tiles, windows)
    rows = write_report(os.path.join(args.output, "density_windows.rpt"), args.gds, minutes,
                        xtiles, ytiles, windows, whole)
    print("\n".join(rows))

    short = sum(1 for index in range(len(windows[LAYERS[0][2]]))
                if any(windows[section][index][0] < MINIMUM for _, _, section in LAYERS))
    print(f"density_windows: {short} of {len(windows[LAYERS[0][2]])} windows under "
          f"{100 * MINIMUM:.0f}% on at least one layer")


if __name__ == "__main__":
    main()
