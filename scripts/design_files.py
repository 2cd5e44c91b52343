#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_files.py
# Writes the RTL file list of design.json
# ------------------------------------------------------------------------------
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design_path = root / "design.json"
design = json.loads(design_path.read_text())

# Package first, then every module file
rtl = sorted(p.relative_to(root).as_posix() for p in (root / "rtl").glob("*.sv"))
package = "rtl/ldpc_code_pkg.sv"
files = [package] + [f for f in rtl if f != package]
design["files"] = files

text = json.dumps(design, indent=2) + "\n"
if "--check" in sys.argv:
    sys.exit(0 if design_path.read_text() == text else 1)
design_path.write_text(text)
