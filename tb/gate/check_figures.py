"""Bench figures against the block's goals"""

import re
import sys
import tomllib


def main(log_path, limits_path):
    with open(log_path) as log:
        text = log.read()
    figures = {f"bench_{name}": float(value)
               for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.MULTILINE)}
    with open(limits_path, "rb") as limits:
        goals = tomllib.load(limits).get("goal", [])
    workload = re.search(r"^cycle \d+: test workload,", text, re.MULTILINE) is not None

    # Only the workload run prints figures
    if not figures:
        if workload:
            print("check_figures: FAIL, the workload run printed no figure")
            return 1
        print("check_figures: no figures in this run")
        return 0

    # Goals on layout figures, such as the die area, are not the bench's
    failures = 0
    for goal in goals:
        name = goal["figure"]
        if "bench_" not in goal.get("value", name):
            print(f"check_figures: {name} is not a bench figure, left to sign-off")
            continue
        if "value" in goal:
            try:
                value = eval(goal["value"], {"__builtins__": {}}, dict(figures))
            except NameError as missing:
                print(f"check_figures: FAIL, {name} needs a figure that is missing ({missing})")
                failures += 1
                continue
        elif name in figures:
            value = figures[name]
        else:
            print(f"check_figures: FAIL, no figure {name}")
            failures += 1
            continue

        # Compare with the bounds the goal gives
        bounds = []
        passed = True
        if "min" in goal:
            bounds.append(f">= {goal['min']}")
            passed &= value >= goal["min"]
        if "max" in goal:
            bounds.append(f"<= {goal['max']}")
            passed &= value <= goal["max"]
        print(f"check_figures: {name} = {value:g}, goal {' and '.join(bounds)}: {'ok' if passed else 'MISSED'}")
        failures += not passed
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
