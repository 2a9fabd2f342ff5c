#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys


def fail(text):
    print(f"FAIL {text}")
    print("PAD CURRENTS FAIL")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# BOND PADS
# A supply's bond pads are the bond pad instances on its supply net. Their
# size comes from the project's own abstract.
def bond_pads(def_text, lef_text):
    size = re.search(r"MACRO bondpad_70x70.*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    if not size or not units:
        fail("no bond pad size in the LEF or no units in the DEF")
    width, height = float(size.group(1)), float(size.group(2))
    scale = float(units.group(1))

    places = {}
    for match in re.finditer(r"^\s*- (IO_BOND_\S+) bondpad_70x70 \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", def_text, re.M):
        name, x, y, orientation = match.groups()
        across, up = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        x0, y0 = int(x) / scale, int(y) / scale
        places[name] = (x0, y0, x0 + across, y0 + up)

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.M | re.S)
    if not special:
        fail("no SPECIALNETS section in the DEF")
    pads = {}
    for statement in special.group(1).split(";"):
        net = re.match(r"\s*- (\S+)", statement)
        if not net or not re.search(r"\+ USE (POWER|GROUND)\b", statement):
            continue
        head = statement.split("+", 1)[0]
        for instance in re.findall(r"\( (IO_BOND_\S+) pad \)", head):
            if instance not in places:
                fail(f"bond pad {instance} of net {net.group(1)} is not placed in the DEF")
            pads.setdefault(net.group(1), []).append((instance[len("IO_BOND_"):], places[instance]))
    return pads


# CURRENTS
# Inside a bond pad every node is held at the source, so every resistor that
# crosses the pad's outline carries current away from it. Their sum is the
# current of that pad.
def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def pad_currents(path, pads):
    currents = {name: 0.0 for name, _ in pads}
    try:
        with open(path) as handle:
            rows = csv.DictReader(handle)
            for row in rows:
                x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                for name, box in pads:
                    if inside(box, x0, y0) != inside(box, x1, y1):
                        currents[name] += abs(float(row["Current"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/pnr/6_final.def")
    parser.add_argument("--lef", default="flow/bondpad_70x70.lef")
    parser.add_argument("--ir", default="build/signoff/full/ir", help="the ir folder of a sign-off run")
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--volts", type=float, default=1.2, help="core supply")
    arguments = parser.parse_args()

    pads = bond_pads(read_text(arguments.def_file), read_text(arguments.lef))
    nets = arguments.nets.split()
    for net in nets:
        if net not in pads:
            fail(f"net {net} has no bond pad in {arguments.def_file}")

    status = 0
    for net in nets:
        log = read_text(os.path.join(arguments.ir, f"{net}.log"))
        power = re.search(r"^Total power\s*:\s*(\S+) W", log, re.M)
        volts = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
        if not power or not volts:
            fail(f"no total power or supply voltage in {net}.log")
        # A ground net's log gives 0 V, so its current is taken at the core supply.
        supply = float(volts.group(1))
        if supply and abs(supply - arguments.volts) > 1e-6:
            fail(f"{net}.log gives {supply} V, not the core supply of {arguments.volts} V")
        expected = float(power.group(1)) / arguments.volts

        currents = pad_currents(os.path.join(arguments.ir, f"{net}.current.csv"), pads[net])
        total = sum(currents.values())
        for name, current in sorted(currents.items()):
            print(f"{net:6s} {name:18s} {current * 1e3:7.3f} mA  {100 * current / total if total else 0:5.1f}%")
            if current <= 0:
                print(f"FAIL {name}: no current leaves the bond pad")
                status = 1

        # The log gives the total power to three digits only.
        agreed = abs(total - expected) <= 0.01 * expected
        print(f"{'PASS' if agreed else 'FAIL'} {net}: {total * 1e3:.3f} mA over {len(currents)} pads, "
              f"{expected * 1e3:.3f} mA from the log's total power")
        if not agreed:
            status = 1

    others = sorted(set(pads) - set(nets))
    if others:
        print(f"not analysed: {', '.join(others)}")
    print("PAD CURRENTS " + ("FAIL" if status else "PASS"))
    sys.exit(status)


if __name__ == "__main__":
    main()
