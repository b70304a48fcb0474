#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Prints file lists from design.json
# ============================================================================

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

design = json.loads((ROOT / "design.json").read_text())

kind = sys.argv[1] if len(sys.argv) > 1 else "rtl"

if kind == "rtl":
    files = design["files"]
elif kind == "bench":
    files = design["bench"]["files"]
else:
    sys.exit(f"unknown list {kind}")

missing = [name for name in files if not (ROOT / name).exists()]
if missing:
    sys.exit("missing: " + " ".join(missing))

print(" ".join(files))
