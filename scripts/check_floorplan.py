"""Holds a placed database and the flow settings to the floorplan and scan targets.

Run as: openroad -no_splash -exit -python scripts/check_floorplan.py build/gce/results/3_3_place_gp.odb
"""

import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

import odb  # noqa: E402
import outline  # noqa: E402

UTILIZATION_TOLERANCE = 1.5  # percentage points
CLOCK_CENTRE_TOLERANCE = 5.0  # um from the south edge's centre
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]


def settings():
    """The flow's settings from flow/config.mk, where the environment may override the GCE_ ones."""
    found = {}
    for line in (ROOT / "flow" / "config.mk").read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = match[2]
    for name in list(found):
        if name.startswith("GCE_") and name in os.environ:
            found[name] = os.environ[name]
    return found


class Findings:
    def __init__(self):
        self.failures = []
        self.unjudged = []

    def check(self, passed, what):
        print(f"{'pass' if passed else 'FAIL'}  {what}")
        if not passed:
            self.failures.append(what)

    def not_judged(self, what, reason):
        print(f"not judged  {what}: {reason}")
        self.unjudged.append(what)


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return [microns(value, block) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


# The clock leaves are tree cells put in after global placement, like the tree's buffers later on, so the
# utilization of the synthesized netlist leaves them out.
def leaf_level(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    return (master.startswith("ICG") and re.search(r"_leaf\d+$", name) is not None) \
        or name.startswith("clk_pix_leaf_buffer_")


def check_utilization(block, config, findings):
    width, height = float(config["GCE_WIDTH"]), float(config["GCE_HEIGHT"])
    core = outline.area(outline.polygon(width, height, outline.MARGIN))
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), block) * microns(master.getHeight(), block)
        if master.isBlock():
            macros += area
        elif leaf_level(inst):
            continue
        elif master.getType() not in ("CORE_SPACER",) and not master.isFiller():
            cells += area
    percent = 100 * (cells + macros) / core
    target = float(config["GCE_UTILIZATION"])
    findings.check(abs(percent - target) <= UTILIZATION_TOLERANCE,
                   f"utilization {percent:.2f}% of the L-shaped core ({cells:.0f} um2 cells, {macros:.0f} um2 macros, "
                   f"{core:.0f} um2), target {target:g}% within {UTILIZATION_TOLERANCE:g} points")


def check_outline(block, config, findings):
    width, height = float(config["GCE_WIDTH"]), float(config["GCE_HEIGHT"])
    die_width, die_height, notch_width, notch_height, _ = outline.outline(width, height)
    die = box_um(block.getDieArea(), block)
    findings.check(all(math.isclose(a, b, abs_tol=0.002) for a, b in zip(die, [0, 0, die_width, die_height])),
                   f"die {die[2]:.3f} x {die[3]:.3f} um, outline {die_width:.3f} x {die_height:.3f} um")
    _, _, _, _, notch_x, notch_y = outline.edges(width, height)
    inside = [row.getName() for row in block.getRows()
              if box_um(row.getBBox(), block)[2] > notch_x + 0.001 and box_um(row.getBBox(), block)[3] > notch_y + 0.001]
    findings.check(not inside, f"no rows in the notch ({len(inside)} found)")


def hold_strip(block, master, config):
    inputs = sum(1 for mterm in master.getMTerms() if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL")
    buffer = block.getDb().findMaster(config.get("HOLD_BUF_CELL", "BUFx2_ASAP7_75t_L"))
    buffer_area = microns(buffer.getWidth(), block) * microns(buffer.getHeight(), block)
    height = microns(master.getHeight(), block)
    return inputs * float(config["GCE_HOLD_BUFFERS"]) * buffer_area / (height * float(config["PLACE_DENSITY"]))


def check_macros(block, config, findings):
    width, height = float(config["GCE_WIDTH"]), float(config["GCE_HEIGHT"])
    west, south, east, north, notch_x, notch_y = outline.edges(width, height, outline.MARGIN)
    halo = float(config["GCE_MACRO_HALO"])
    grid = block.getTech().getManufacturingGrid() or 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    findings.check(len(macros) > 0, f"{len(macros)} macros found")
    soft = [box_um(blockage.getBBox(), block) for blockage in block.getBlockages() if blockage.isSoft()]
    boxes = {}
    for inst in macros:
        name, orient = inst.getName(), inst.getOrient()
        x0, y0, x1, y1 = box = box_um(inst.getBBox(), block)
        boxes[name] = box
        findings.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed ({inst.getPlacementStatus()})")
        findings.check(orient in ("R0", "MY"), f"{name} orientation {orient} is R0 or MY")
        origin = inst.getLocation()
        findings.check(origin[0] % grid == 0 and origin[1] % grid == 0, f"{name} origin on the manufacturing grid")
        findings.check(x0 >= west + halo - 0.001 and x1 <= notch_x - halo + 0.001 and y0 >= notch_y and y1 <= north + 0.001,
                       f"{name} at {x0:.3f} {y0:.3f} lies west of the notch and north of the pixel path band")
        rows = [row.getName() for row in block.getRows() if overlaps(box_um(row.getBBox(), block), bloat(box, halo - 0.001))]
        findings.check(not rows, f"{name} keeps a {halo:g} um halo free of rows ({len(rows)} rows inside)")
        strip = hold_strip(block, inst.getMaster(), config)
        edge = x1 + halo if orient == "MY" else x0 - halo
        covered = [b for b in soft if b[1] <= y0 + 0.001 and b[3] >= y1 - 0.001
                   and min(abs(b[0] - edge), abs(b[2] - edge)) < 0.01 and b[2] - b[0] >= strip - 0.06]
        findings.check(bool(covered), f"{name} has a hold-buffer strip of {strip:.2f} um beside its pins")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            findings.check(not overlaps(bloat(boxes[first], halo), boxes[second]), f"{first} and {second} keep their halos apart")
    r0 = [inst for inst in macros if inst.getOrient() == "R0"]
    my = [inst for inst in macros if inst.getOrient() == "MY"]
    findings.check(len(my) - len(r0) in (0, 1), f"{len(my)} MY and {len(r0)} R0 macros form facing pairs")
    least = float(config["GCE_MACRO_CHANNEL"])
    for inst in r0:
        x0, y0, _, _ = boxes[inst.getName()]
        partners = [other for other in my if abs(boxes[other.getName()][1] - y0) < 0.001
                    and x0 - boxes[other.getName()][2] >= least - 0.001]
        facing = [other for other in partners
                  if not any(boxes[other.getName()][2] < boxes[third.getName()][0] < x0
                             and abs(boxes[third.getName()][1] - y0) < 0.001 for third in macros)]
        findings.check(bool(facing), f"{inst.getName()} faces an MY macro across a channel of at least {least:g} um")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bloat(box, amount):
    return [box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount]


def pin_boxes(bterm, block):
    return [(box.getTechLayer().getName(), box_um(box, block)) for pin in bterm.getBPins() for box in pin.getBoxes()]


def check_pins(block, config, findings):
    width, height = float(config["GCE_WIDTH"]), float(config["GCE_HEIGHT"])
    west, south, east, north, notch_x, notch_y = outline.edges(width, height)
    tolerance = 0.5
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = pin_boxes(bterm, block)
        if not shapes or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            findings.check(False, f"pin {name} is placed")
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        if x0 <= west + tolerance:
            side = "west"
        elif x1 >= east - tolerance and y1 <= notch_y:
            side = "east"
        elif y0 <= south + tolerance:
            side = "south"
        elif y1 >= north - tolerance and x1 <= notch_x:
            side = "north"
        else:
            side = "notch"
        if name.startswith("pix_in_"):
            wanted = "west"
        elif name.startswith("pix_out_"):
            wanted = "east"
        else:
            wanted = "south"
        findings.check(side == wanted and layer in SIGNAL_LAYERS, f"pin {name} on the {side} edge ({layer}), wanted {wanted}")
        if name in ("clk_pix", "clk_ring"):
            middle = (x0 + x1) / 2
            findings.check(abs(middle - (west + east) / 2) <= CLOCK_CENTRE_TOLERANCE,
                           f"{name} at x = {middle:.3f} um, within {CLOCK_CENTRE_TOLERANCE:g} um of the south edge's centre")


def check_layers(block, config, findings):
    top = config.get("MAX_ROUTING_LAYER", "")
    findings.check(top in SIGNAL_LAYERS and config.get("MIN_ROUTING_LAYER", "") in SIGNAL_LAYERS,
                   f"signal routing layers {config.get('MIN_ROUTING_LAYER')} to {top} within M1 to M7")
    above = set()
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                above.add(net.getName())
                break
    if wired:
        findings.check(not above, f"no signal wire above M7 ({len(above)} nets)")
    else:
        findings.not_judged("no signal wire above M7", "the database has no signal wires, it is not routed")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_of(net):
    """The port or the instance that drives a net, through buffers, inverters and clock gates."""
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return inst
    return None


def reset_values(database, ends):
    """D of each chain's last flop under its domain's reset with scan_en low, from the timer's constant propagation
    (scripts/chain_end_values.tcl): 0, 1 or X by instance name."""
    names = " ".join(f"{clock} {{{name}}}" for clock, name in ends)
    # This check reads the placed database, so the settings of the checks on the final one are left out.
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("CHECK_REQUIRE_FINAL", "CHECK_SPEF", "CHECK_SDC", "CHECK_EDIT", "CHECK_CORNER")}
    environment.update(CHECK_DB=str(database), CHAIN_ENDS=names)
    run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "2", str(ROOT / "scripts" / "chain_end_values.tcl")],
                         env=environment, capture_output=True, text=True, timeout=1800)
    values = dict(re.findall(r"^reset value (\S+) (\S+)$", run.stdout, re.M))
    if run.returncode != 0 or len(values) != len(ends):
        raise RuntimeError(f"chain_end_values.tcl gave {len(values)} of {len(ends)} values, exit {run.returncode}: "
                           + (run.stderr or run.stdout)[-400:])
    return values


def loads_through_buffers(net):
    """Input pins that a net reaches directly or through buffers and inverters, and the ports it drives."""
    pins, ports, pending = [], [], [net]
    while pending:
        current = pending.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if re.match(r"(BUF|INV|HB)", master):
                output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()]
                pending += [other.getNet() for other in output if other.getNet() is not None]
            else:
                pins.append(iterm)
    return pins, ports


def check_chains(block, config, findings, database):
    count, longest = int(config["GCE_SCAN_CHAINS"]), int(config["GCE_SCAN_LENGTH"])
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    findings.check(not plain, f"every register is a scan flop ({len(plain)} are not)")
    clock = {inst.getName(): source_of(inst.findITerm("CLK").getNet()) for inst in flops}
    seen = set()
    ends = []
    for index in range(count):
        wanted = "clk_ring" if index == count - 1 else "clk_pix"
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        chain, end, broken = [], None, None
        while net is not None:
            pins, ports = loads_through_buffers(net)
            scan = [iterm for iterm in pins if iterm.getMTerm().getName() == "SI"]
            if f"scan_out[{index}]" in ports and not scan:
                end = f"scan_out[{index}]"
                break
            if len(scan) != 1 or len(chain) > longest:
                broken = f"{len(scan)} SI pins after {len(chain)} flops"
                break
            flop = scan[0].getInst()
            if flop.getName() in seen:
                broken = f"{flop.getName()} is reached twice"
                break
            seen.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        findings.check(end is not None, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]"
                       + (f" ({broken})" if broken else ""))
        findings.check(0 < len(chain) <= longest, f"chain {index} holds {len(chain)} flops (1 to {longest})")
        clocks = {clock[flop.getName()] for flop in chain}
        findings.check(clocks == {wanted}, f"chain {index} is clocked by {sorted(map(str, clocks))}, wanted {wanted}")
        if chain:
            last = chain[-1]
            source = source_of(last.findITerm("D").getNet())
            first = (isinstance(source, str) and source.startswith("rst_")) or (
                source is not None and not isinstance(source, str) and clock.get(source.getName(), wanted) != clock[last.getName()])
            findings.check(not first, f"chain {index} ends on {last.getName()}, no synchronizer's first stage")
            ends.append((index, clock[last.getName()], last.getName()))
    values = reset_values(database, [(clock_name, name) for _, clock_name, name in ends])
    for index, _, name in ends:
        findings.check(values[name] in ("0", "1"), f"chain {index} ends on a flop that its domain's reset sets to "
                       f"{values[name]}, so scan_out is known after reset")
    missing = [inst.getName() for inst in flops if inst.getName() not in seen]
    findings.check(not missing, f"every scan flop is on a chain ({len(missing)} are not)")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_floorplan.py PLACED.odb")
    config = settings()
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    findings = Findings()
    check_outline(block, config, findings)
    check_utilization(block, config, findings)
    check_macros(block, config, findings)
    check_pins(block, config, findings)
    check_layers(block, config, findings)
    check_chains(block, config, findings, sys.argv[1])
    if findings.failures:
        print(f"check_floorplan: {len(findings.failures)} failures")
        return 1
    if findings.unjudged:
        print(f"check_floorplan: all judged targets met, {len(findings.unjudged)} not judged")
    else:
        print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a check that cannot run fails
        print(f"check_floorplan: could not run: {error!r}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
