"""Writes the design description of a patched copy of the sources.

    python3 scripts/eco_design.py build/eco1/src > build/eco1/design.json

Paths of the RTL, the bench and the model point into the copy, so that the
sign-off reads the patched files. The bench reads its vectors from
tests/cases under the project's root, which the patch leaves alone, so the
data paths and everything else are kept.
"""

import json
import sys

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json") as source:
    design = json.load(source)

design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"

json.dump(design, sys.stdout, indent=2)
print()
