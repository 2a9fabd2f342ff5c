#!/usr/bin/env python3
import argparse
import csv
import sys

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
EDGE = 1e-4                       # um, for nodes that sit on a box's edge
SUPPLY = 1.2                      # V, which the solver divides cell power by on either rail


class Unread(Exception):
    pass


def read_boxes(path):
    boxes = []
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) not in (5, 6):
                    raise Unread(f"{path} line {number}: expected a name, four coordinates and a layer or none")
                boxes.append((fields[0], *map(float, fields[1:5]), *fields[5:]))
    except (OSError, ValueError) as error:
        raise Unread(f"cannot read {path}: {error}")
    if not boxes:
        raise Unread(f"{path} holds no box")
    return boxes


def inside(box, x, y, layer=None):
    if layer is not None and len(box) > 5 and layer != box[5]:
        return False
    return box[1] - EDGE <= x <= box[3] + EDGE and box[2] - EDGE <= y <= box[4] + EDGE


def distance(box, x, y):
    dx = max(box[1] - x, 0.0, x - box[3])
    dy = max(box[2] - y, 0.0, y - box[4])
    return (dx * dx + dy * dy) ** 0.5


def nearest(boxes, x, y):
    return min(((distance(box, x, y), box[0]) for box in boxes), default=(None, None))


def worst_point(path, volts):
    # Pins within 1 uV of the worst are ties at the file's resolution, and all of them are kept.
    worst = []
    pins = 0
    try:
        with open(path, newline="") as file:
            rows = csv.reader(file)
            if next(rows, None) != VOLTAGE_HEADER:
                raise Unread(f"{path} does not begin with the voltage header")
            for number, row in enumerate(rows, 2):
                if len(row) != 6:
                    raise Unread(f"{path} line {number} is cut short")
                voltage = float(row[5])
                drop = volts - voltage if volts > 0 else voltage
                pins += 1
                if worst and drop < worst[0][0] - 1e-6:
                    continue
                worst.append((drop, row[0], row[1], row[2], float(row[3]), float(row[4])))
                if drop > worst[0][0]:
                    worst.sort(reverse=True)
                    worst = [pin for pin in worst if pin[0] >= drop - 1e-6]
    except (OSError, ValueError) as error:
        raise Unread(f"cannot read {path}: {error}")
    if not worst:
        raise Unread(f"{path} holds no pin")
    return worst, pins


def source_currents(path, boxes):
    # A box with a layer holds the solver's source nodes on that layer. They are the highest (VDD) or lowest (VSS)
    # potential of the grid, so every resistor that leaves them carries current away, and the unsigned currents of
    # the file add up. A box without a layer takes every node inside it, which is right only where no wire runs
    # through the box, so the total is compared with the load. A box that no node lies in fails, because the
    # solver then moves its source to the nearest node, which this sum would not see.
    currents = [0.0] * len(boxes)
    touched = [False] * len(boxes)
    try:
        with open(path, newline="") as file:
            rows = csv.reader(file)
            if next(rows, None) != CURRENT_HEADER:
                raise Unread(f"{path} does not begin with the current header")
            for number, row in enumerate(rows, 2):
                if len(row) != 7:
                    raise Unread(f"{path} line {number} is cut short")
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current = abs(float(row[6]))
                for index, box in enumerate(boxes):
                    first = inside(box, x0, y0, row[0])
                    second = inside(box, x1, y1, row[3])
                    if first or second:
                        touched[index] = True
                    if first != second:
                        currents[index] += current
    except (OSError, ValueError) as error:
        raise Unread(f"cannot read {path}: {error}")
    for index, box in enumerate(boxes):
        if not touched[index]:
            raise Unread(f"no grid node of {path} lies in the source box of {box[0]}")
    return currents


def by_name(boxes, currents):
    totals = {}
    for box, current in zip(boxes, currents):
        amps, count = totals.get(box[0], (0.0, 0))
        totals[box[0]] = (amps + current, count + 1)
    return totals


def report(rail, worst, ties, pins, macros, boxes, currents, power, scale):
    drop, instance, terminal, layer, x, y = worst
    gap, macro = nearest(macros, x, y)
    where = "no macro" if macro is None else (f"inside {macro}" if gap == 0 else f"{gap:.0f} um from {macro}")
    print(f"IR {rail} worst {drop * 1e3:.3f} mV at ({x:.2f}, {y:.2f}) um, {instance}/{terminal} on {layer}, "
          f"{where}; {ties} of {pins} pins within 1 uV of it")
    drawn = power / SUPPLY
    for name, (amps, count) in by_name(boxes, currents).items():
        print(f"IR {rail} source {name} {amps * 1e3:.3f} mA at 1.0, {amps * scale * 1e3:.3f} mA at {scale:g} "
              f"({count} {'box' if count == 1 else 'boxes'})")
    total = sum(currents)
    print(f"IR {rail} sources {total * 1e3:.3f} mA in all, cells draw {drawn * 1e3:.3f} mA ({power * 1e3:.2f} mW at {SUPPLY} V)")
    if drawn <= 0 or abs(total - drawn) > 0.02 * drawn:
        return f"the source currents of {rail} add up to {total * 1e3:.3f} mA, not the {drawn * 1e3:.3f} mA drawn"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rail", required=True)
    parser.add_argument("--volts", type=float, required=True, help="the rail's supply, 0 for ground")
    parser.add_argument("--voltage", required=True, help="solver voltage file")
    parser.add_argument("--current", required=True, help="solver EM file")
    parser.add_argument("--sources", required=True, help="lines of name x0 y0 x1 y1 in um")
    parser.add_argument("--macros", required=True, help="lines of name x0 y0 x1 y1 in um")
    parser.add_argument("--power", type=float, required=True, help="watts that the solver put on the rail")
    parser.add_argument("--scale", type=float, default=1.25)
    args = parser.parse_args()

    try:
        boxes = read_boxes(args.sources)
        macros = read_boxes(args.macros)
        worst, pins = worst_point(args.voltage, args.volts)
        currents = source_currents(args.current, boxes)
    except Unread as error:
        sys.exit(f"grid_report: {error}")
    logic = [pin for pin in worst if not pin[1].startswith(("FILLER", "TAP", "DECAP"))] or worst
    error = report(args.rail, logic[0], len(worst), pins, macros, boxes, currents, args.power, args.scale)
    if error:
        sys.exit(f"grid_report: {error}")


if __name__ == "__main__":
    main()
