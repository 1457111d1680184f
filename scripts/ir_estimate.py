import json
import re
import sys

LABEL = "estimate: typical-only SRAM views and assumed macro power"
RAILS = ("VDD", "VSS")


def main():
    if len(sys.argv) != 2:
        print("usage: ir_estimate.py REPORT_JSON")
        return 2
    path = sys.argv[1]
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1
    figures = report.get("figures", {})
    failed = False

    # The limit is judged by signoff's ir check. This only carries the figures
    # into the records with the estimate label, and a missing one fails.
    for name in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
        if name in figures:
            print(f"{name} {figures[name]:.4g} ({LABEL})")
        else:
            print(f"FAIL missing from {path}: {name}")
            failed = True

    # PER RAIL
    # The ir check gives one item a supply net, such as drop/VSS with the text
    # "2.0456 % (at most 3), 14.3 mV at INSTANCE (X, Y)".
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {item.get("name", ""): item.get("text", "") for item in items}
    for rail in RAILS:
        text = drops.get(f"drop/{rail}")
        if text is None:
            print(f"FAIL no drop/{rail} item in the ir check of {path}")
            failed = True
            continue
        match = re.match(r"\s*([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", text)
        if not match:
            print(f"FAIL cannot read drop/{rail}: {text}")
            failed = True
            continue
        percent, limit, millivolts, place = match.groups()
        print(f"ir_drop_{rail} {float(percent):.4g} % of at most {limit}, {millivolts} mV at {place} ({LABEL})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
