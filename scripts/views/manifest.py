#!/usr/bin/env python3
"""Lists the hand-off views in a manifest, and fails if any of them is missing or empty.

Run as: python3 scripts/views/manifest.py build/views build/gce/results/6_final.odb
"""

import hashlib
import sys
from pathlib import Path

# The kit's extraction rules have a single corner, so one SPEF serves the timing models of all three.
VIEWS = [
    ("gce.gds", "layout", "6_final.gds"),
    ("gce.lef", "abstract, L-shaped obstructions, the notch free", "6_final.odb"),
    ("gce_SS.lib", "timing model, SS libraries", "6_final.odb, gce.spef, gce_model.sdc"),
    ("gce_TT.lib", "timing model, TT libraries", "6_final.odb, gce.spef, gce_model.sdc"),
    ("gce_FF.lib", "timing model, FF libraries", "6_final.odb, gce.spef, gce_model.sdc"),
    ("gce.v", "netlist without physical cells", "6_final.v"),
    ("gce.spef", "parasitics, the one extraction corner", "6_final.spef"),
    ("gce.sdc", "constraints as the flow wrote them", "6_final.sdc"),
    ("gce_model.sdc", "constraints of the timing models", "constraints/gce_func.sdc without set_driving_cell"),
]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: manifest.py VIEWS_FOLDER FINAL.odb")
    folder, database = Path(sys.argv[1]), Path(sys.argv[2]).absolute()

    missing = [name for name, _, _ in VIEWS if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        raise SystemExit(f"manifest.py: missing or empty in {folder}: {' '.join(missing)}")

    lines = [f"views of gce from {database}", ""]
    lines.append(f"{'file':<15} {'bytes':>10}  {'view':<48}  {'source':<52}  sha256")
    for name, view, source in VIEWS:
        with open(folder / name, "rb") as handle:
            digest = hashlib.file_digest(handle, "sha256").hexdigest()
        size = (folder / name).stat().st_size
        lines.append(f"{name:<15} {size:>10}  {view:<48}  {source:<52}  {digest}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
