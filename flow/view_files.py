"""Abstract and parasitics view check"""

import argparse
import re
import sys

failures = []


def fail(text):
    failures.append(text)
    print(f"view_files: FAIL {text}")


def read_def_header(path):
    """Die area and pins of a routed DEF, with the units."""
    units = 1000
    die = None
    pins = {}
    with open(path) as handle:
        in_pins = False
        name = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]) / units, min(numbers[1::2]) / units,
                       max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            elif line.startswith("PINS"):
                in_pins = True
            elif in_pins and line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    pins[name] = {"direction": None, "use": "SIGNAL"}
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if direction and name:
                    pins[name]["direction"] = direction.group(1)
                use = re.search(r"\+ USE (\w+)", line)
                if use and name:
                    pins[name]["use"] = use.group(1)
    return die, pins


def read_lef(path, macro):
    """Size, pins and obstruction rectangles of one macro."""
    size = None
    pins = {}
    obstructions = []
    with open(path) as handle:
        in_macro = False
        pin = None
        in_obstructions = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and words[1] == macro:
                in_macro = True
            elif not in_macro:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": 0}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"] += 1
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstructions = True
            elif in_obstructions and words[0] == "RECT":
                obstructions.append(tuple(float(value) for value in words[1:5]))
            elif in_obstructions and words[0] == "END":
                in_obstructions = False
    return size, pins, obstructions


def check_lef(lef_path, def_path, design):
    print(f"view_files: abstract {lef_path}")
    die, def_pins = read_def_header(def_path)
    size, lef_pins, obstructions = read_lef(lef_path, design)
    if size is None:
        fail(f"{lef_path} has no macro {design}")
        return
    width = die[2] - die[0]
    height = die[3] - die[1]
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        fail(f"size {size[0]} x {size[1]} um, die {width} x {height} um")
    signal_pins = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signal_pins - lef_signals)[:10]:
        fail(f"port {name} has no pin in the abstract")
    for name in sorted(lef_signals - signal_pins)[:10]:
        fail(f"pin {name} of the abstract is no port")
    for name in sorted(signal_pins & lef_signals):
        if def_pins[name]["direction"] != lef_pins[name]["direction"]:
            fail(f"pin {name} is {lef_pins[name]['direction']}, the port {def_pins[name]['direction']}")
        if lef_pins[name]["shapes"] == 0:
            fail(f"pin {name} has no shape")
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in lef_pins.items() if pin["use"] == use and pin["shapes"] > 0]
        if not supplies:
            fail(f"no {use.lower()} pin with shapes")
        else:
            print(f"view_files: {use.lower()} pins {' '.join(supplies)}")
    outside = [box for box in obstructions
               if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > width + 1e-6 or box[3] > height + 1e-6]
    if outside:
        fail(f"{len(outside)} obstructions reach beyond the outline, the first {outside[0]}")
    print(f"view_files: {len(lef_signals)} signal pins, {len(obstructions)} obstructions, "
          f"size {size[0]} x {size[1]} um")


def read_spef(path):
    """Design name and the total capacitance of every net, by name."""
    design = None
    names = {}
    totals = {}
    with open(path) as handle:
        in_names = False
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                in_names = True
            elif in_names and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
                in_names = False
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                totals[names.get(net, net)] = float(total)
    return design, totals


def check_spef(view_path, final_path, design, share):
    print(f"view_files: parasitics {view_path}")
    view_design, view_totals = read_spef(view_path)
    final_design, final_totals = read_spef(final_path)
    if view_design != design:
        fail(f"{view_path} is of design {view_design}, not {design}")
    missing = sorted(set(final_totals) - set(view_totals))
    extra = sorted(set(view_totals) - set(final_totals))
    if missing:
        fail(f"{len(missing)} nets of the routed database are missing, the first {missing[0]}")
    if extra:
        fail(f"{len(extra)} nets are not in the routed database, the first {extra[0]}")
    worst = (0.0, None)
    differing = 0
    for net in set(view_totals) & set(final_totals):
        reference = final_totals[net]
        error = abs(view_totals[net] - reference) / max(reference, 1e-9)
        if error > share and abs(view_totals[net] - reference) > 1e-6:
            differing += 1
        if error > worst[0]:
            worst = (error, net)
    if differing:
        fail(f"{differing} nets differ by more than {100 * share:.1f}% in total capacitance, "
             f"the worst {worst[1]} by {100 * worst[0]:.2f}%")
    print(f"view_files: {len(view_totals)} nets, {differing} beyond {100 * share:.1f}% of the routed database's")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--final-spef", required=True)
    parser.add_argument("--share", type=float, default=0.01)
    options = parser.parse_args()
    try:
        check_lef(options.lef, options.def_path, options.design)
        for path in options.spef:
            check_spef(path, options.final_spef, options.design, options.share)
    except (OSError, ValueError, IndexError, TypeError) as error:
        fail(f"cannot check: {error}")
    if failures:
        print(f"view_files: FAIL, {len(failures)} findings")
        sys.exit(1)
    print("view_files: PASS")


if __name__ == "__main__":
    main()
