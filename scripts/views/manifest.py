#!/usr/bin/env python3
"""Lists the hand-off views in a manifest with the run and commit they come from, and fails if any is missing.

Run as: python3 scripts/views/manifest.py VIEWS_FOLDER RUN_FOLDER RCX_RULES CHECKOUT
"""

import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

import klayout.db

MACRO = "fakeregfile_128x64"
MODES = {"func": "functional mode", "shift": "scan shift mode"}
CORNERS = ["SS", "TT", "FF"]


def views():
    """(file, view, source) of every view."""
    listed = [
        ("gce.gds", f"layout; the {MACRO} cells are empty, see below", "6_final.gds"),
        ("gce.lef", "abstract: L-shaped obstructions on M1 to M7, signal pins, VDD and VSS straps on M8 and M9",
         "6_final.odb"),
        ("gce.v", "netlist without physical cells", "6_final.v"),
        ("gce.spef", "parasitics, the only extraction corner", "6_final.spef"),
    ]
    for mode, text in MODES.items():
        listed.append((f"gce_{mode}.sdc", f"constraints of the {text}", f"constraints/gce_{mode}.sdc, resolved"))
    for mode, text in MODES.items():
        for corner in CORNERS:
            listed.append((f"gce_{mode}_{corner}.lib", f"timing model, {text}, {corner} libraries",
                           f"6_final.odb, gce.spef, gce_{mode}.sdc"))
    return listed


def git(checkout, *words):
    return subprocess.run(["git", "-C", str(checkout), *words], check=True, capture_output=True, text=True).stdout


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def provenance(run, checkout):
    """Lines naming the run folder, the database and the commit of the checkout that built it."""
    database = run / "results" / "6_final.odb"
    logs = "".join(path.read_text(errors="replace") for path in sorted((run / "logs").glob("*.log")))
    if f"{checkout}/" not in logs:
        raise SystemExit(f"manifest.py: the logs of {run} do not name {checkout}; give the checkout that built the run")

    head = git(checkout, "rev-parse", "HEAD").strip()
    changed = [line for line in git(checkout, "status", "--porcelain").splitlines() if line.strip()]
    state = f"modified, {len(changed)} paths differ from the commit" if changed else "clean"
    committed = int(git(checkout, "log", "-1", "--format=%ct", "HEAD").strip())
    written = database.stat().st_mtime
    lines = [
        f"run folder   {run}",
        f"database     {database}, written {stamp(written)}",
        f"checkout     {checkout}, which the run's logs name",
        f"commit       {head} ({state})",
    ]
    if committed > written:
        earlier = git(checkout, "log", "-1", f"--before={int(written)}", "--format=%H %ci").strip()
        lines.append(f"             This commit was made after the database was written ({stamp(committed)}), so the")
        lines.append("             database was built from an earlier state of the checkout, whose working tree was")
        lines.append(f"             not recorded. The last commit before the database is {earlier or 'none'}.")
    return lines


def macro_cells(folder):
    """The macro's GDS cell must be empty and placed as often as the netlist instantiates it."""
    layout = klayout.db.Layout()
    layout.read(str(folder / "gce.gds"))
    cell = layout.cell(MACRO)
    if cell is None:
        raise SystemExit(f"manifest.py: gce.gds has no cell {MACRO}")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes or cell.child_cells():
        raise SystemExit(f"manifest.py: {MACRO} in gce.gds is not empty ({shapes} shapes)")
    placed = sum(1 for top in layout.top_cells() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    instances = re.findall(rf"^\s*{MACRO}\s+(\S+)", (folder / "gce.v").read_text(), flags=re.M)
    if placed != len(instances) or not placed:
        raise SystemExit(f"manifest.py: {placed} {MACRO} cells in gce.gds, {len(instances)} in gce.v")
    return [name.lstrip("\\") for name in instances]


def extraction_models(rules):
    models = re.findall(r"^DensityModel\s+\d+", rules.read_text(), flags=re.M)
    if len(models) != 1:
        raise SystemExit(f"manifest.py: {rules} holds {len(models)} extraction models; write a SPEF for each")
    return rules


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: manifest.py VIEWS_FOLDER RUN_FOLDER RCX_RULES CHECKOUT")
    folder, run, rules, checkout = (Path(value).resolve() for value in sys.argv[1:])
    checkout = Path(git(checkout, "rev-parse", "--show-toplevel").strip())

    listed = views()
    missing = [name for name, _, _ in listed if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        raise SystemExit(f"manifest.py: missing or empty in {folder}: {' '.join(missing)}")

    lines = ["views of gce", ""] + provenance(run, checkout) + [""]
    lines.append(f"{'file':<18} {'bytes':>10}  {'view':<92}  {'source':<40}  sha256")
    for name, view, source in listed:
        with open(folder / name, "rb") as handle:
            digest = hashlib.file_digest(handle, "sha256").hexdigest()
        lines.append(f"{name:<18} {(folder / name).stat().st_size:>10}  {view:<92}  {source:<40}  {digest}")

    macros = macro_cells(folder)
    extraction_models(rules)
    lines += [
        "",
        f"The {len(macros)} {MACRO} instances are empty cells in gce.gds, because the kit has no layout for",
        "the macro. The SoC replaces them with the macro's layout before its own DRC and LVS:",
    ]
    lines += [f"  {name}" for name in macros]
    lines += [
        "",
        f"The kit's extraction rules ({rules}) hold a single model, so the flow has one",
        "extraction corner and gce.spef serves the SS, TT and FF timing alike.",
        "",
        "The SDC files are the mode's constraints without set_driving_cell, written out by the timer with every",
        "port budget's reference register named, chosen at SS, TT and FF together. The timing models were made",
        "from the same constraints. They hold the block's delays without the constraints' derates, because the",
        "timer sets derates aside while it writes a model, so the SoC must apply its own on-chip variation to",
        "the model's arcs, including the setup and hold checks.",
        "",
        "The models and the SDC files were made with the kit's sequential libraries read without the condition",
        "ENA + !ENA SE on the clock gate's falling CLK to GCLK arc. With that condition OpenSTA passes no rising",
        "edge through a gate whose SE is held at 1, and in the shift mode every register behind a clock gate goes",
        "untimed. A flat analysis of gce.v in the shift mode needs the same change.",
        "",
        "The LEF cannot state the L shape, because the kit's technology LEF has no overlap layer. The notch",
        "(the north-east corner) carries no obstruction and no pin, and M8 and M9 carry only the supply straps.",
    ]
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
