import json
import sys

LABEL = "estimate: typical-only SRAM views and assumed macro power"


def main():
    if len(sys.argv) != 2:
        print("usage: ir_estimate.py REPORT_JSON")
        return 2
    path = sys.argv[1]
    try:
        with open(path) as text:
            figures = json.load(text).get("figures", {})
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1

    # The limit is judged by signoff's ir check. This only carries the figures
    # into the records with the estimate label, and a missing one fails.
    missing = [name for name in ("ir_drop_pct", "ir_drop_mv", "power_mw") if name not in figures]
    for name in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
        if name in figures:
            print(f"{name} {figures[name]:.4g} ({LABEL})")
    if missing:
        print(f"FAIL missing from {path}: {' '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
