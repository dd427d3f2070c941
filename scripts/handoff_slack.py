"""Prints sign-off's worst setup and hold slack of one level, mode and corner.

Usage: handoff_slack.py REPORT_JSON LEVEL MODE CORNER

Reads the items setup/, output_setup/, hold/ and output_hold/MODE/CORNER of
the 'slack' check in sign-off's report.json, and prints one line in the form
of the hand-off timing line beside it. Exits 1 when the report or an item is
missing or unreadable.
"""
import json
import re
import sys


def main():
    path, level, mode, corner = sys.argv[1:5]
    label = f"sign-off       {level} {corner} {mode}"
    try:
        with open(path) as stream:
            items = json.load(stream)["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{label}: no slack items in {path} ({error})")
        return 1
    worst = {}
    for side, names in (("setup", ("setup", "output_setup")), ("hold", ("hold", "output_hold"))):
        values = []
        for name in names:
            item = next((i for i in items if i.get("name") == f"{name}/{mode}/{corner}"), None)
            match = item and re.match(r"(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns", item.get("text", ""))
            if not match:
                print(f"{label}: no item {name}/{mode}/{corner} in {path}")
                return 1
            values.append(float(match.group(1)) * 1000.0)
        worst[side] = min(values)
    print(f"{label}: setup {worst['setup']:.1f} ps, hold {worst['hold']:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
