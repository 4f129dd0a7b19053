# Floorplan and scan targets of a placed level, run by: openroad -python -exit scripts/check_floorplan.py
# with CHECK_ODB, DESIGN_NAME and the level's flow settings in the environment.

import fnmatch
import os
import re
import sys
import tomllib

import odb

# Targets of the plan
TARGETS = {
    "imsic_cluster": {
        "utilization_pct": {"base": 52.0, "final": 56.0},
        "utilization_window_pct": 2.0,
        "scan_chains": 6,
        "spare_reach_um": 20.0,
        "spare_share_pct": (1.0, 2.0),
    },
    "imsic_top": {
        "scan_chains": 4,
        "spare_reach_um": 100.0,
        "spare_share_pct": (1.0, 3.5),
        "partitions": 4,
        "channel_max_um": 10.0,
        "aspect": (1.5, 1.7),
    },
}

failures = []
figures = {}


def fail(message):
    failures.append(message)


def um(value):
    return value / dbu


def setting(name):
    if name not in os.environ:
        fail(f"setting {name} is not given")
        return None
    return os.environ[name]


def unescape(name):
    return name.replace("\\", "")


def bus_key(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", unescape(name))
    if match:
        return match.group(1), int(match.group(2))
    return unescape(name), 0


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return boxes[0]


def is_spare(inst):
    return inst.getName().startswith("spare_")


def layer_index(name):
    layer = tech.findLayer(name)
    if layer is None:
        fail(f"layer {name} is not in the technology")
        return 0
    return layer.getRoutingLevel()


design = os.environ.get("DESIGN_NAME", "")
revision = os.environ.get("REVISION", "base")
if design not in TARGETS:
    print(f"check_floorplan: unknown design '{design}'")
    sys.exit(2)
target = TARGETS[design]

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

with open(f"signoff/{design}.limits.toml", "rb") as handle:
    limits = tomllib.load(handle)

# Utilization, by the plan's measure: standard cells with taps and buffers,
# without fill, over the core less the macros. The spare cells are kept
# out of the figure that the plan's limit holds, and given beside it.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = 0
spare_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getName().startswith("DECAP"):
        continue
    if is_spare(inst):
        spare_area += master.getWidth() * master.getHeight()
    else:
        cell_area += master.getWidth() * master.getHeight()
macro_area = sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in macros)
free_area = core.dx() * core.dy() - macro_area
utilization = 100.0 * cell_area / free_area
figures["cell_area_um2"] = cell_area / dbu / dbu
figures["spare_area_um2"] = spare_area / dbu / dbu
figures["core_less_macros_um2"] = free_area / dbu / dbu
figures["utilization_pct"] = utilization
figures["utilization_with_spares_pct"] = 100.0 * (cell_area + spare_area) / free_area
figures["die_um"] = f"{um(die.dx()):.2f} x {um(die.dy()):.2f}"
if "utilization_pct" in target:
    goal = target["utilization_pct"][revision]
    window = target["utilization_window_pct"]
    if abs(utilization - goal) > window:
        fail(f"utilization {utilization:.1f}% is not within {window} points of {goal}%")
    # The final revision's outline is the base revision's, not sized from
    # CORE_UTILIZATION, so only the base revision's setting must match.
    if revision == "base":
        configured = setting("CORE_UTILIZATION")
        if configured is not None and float(configured) != goal:
            fail(f"CORE_UTILIZATION is {configured}, the plan's figure is {goal}")

# Macros: inside the core, on the manufacturing grid, apart, fixed
grid = tech.getManufacturingGrid()
for inst in macros:
    box = inst.getBBox()
    name = unescape(inst.getName())
    if not (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
            and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()):
        fail(f"macro {name} is not inside the core")
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"macro {name} is off the manufacturing grid")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name} is not fixed ({inst.getPlacementStatus()})")
    for other in macros:
        near = other.getBBox()
        if other.getId() > inst.getId() and box.xMin() < near.xMax() and near.xMin() < box.xMax() \
                and box.yMin() < near.yMax() and near.yMin() < box.yMax():
            fail(f"macros {name} and {unescape(other.getName())} overlap")

# Keep-outs: no standard cell within the halo of a macro
halo_x = setting("MACRO_HALO_X")
halo_y = setting("MACRO_HALO_Y")
if halo_x is not None and halo_y is not None:
    rings = []
    for inst in macros:
        box = inst.getBBox()
        rings.append((unescape(inst.getName()),
                      box.xMin() - round(float(halo_x) * dbu), box.yMin() - round(float(halo_y) * dbu),
                      box.xMax() + round(float(halo_x) * dbu), box.yMax() + round(float(halo_y) * dbu)))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in rings:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {unescape(inst.getName())} is inside the keep-out of {name}")
                break
    figures["keep_out_intruders"] = intruders

# Pins: sides
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = pin_box(bterm)
    if box is None:
        fail(f"pin {bterm.getName()} is not placed")
        continue
    if box.yMax() >= die.yMax():
        side = "north"
    elif box.yMin() <= die.yMin():
        side = "south"
    elif box.xMin() <= die.xMin():
        side = "west"
    else:
        side = "east"
    pins[bterm.getName()] = (side, (box.xMin() + box.xMax()) // 2, bterm)


def expect_side(pattern, side):
    matched = [name for name in pins if re.match(pattern, name)]
    if not matched:
        fail(f"no pin matches {pattern}")
    for name in matched:
        if pins[name][0] != side:
            fail(f"pin {name} is on the {pins[name][0]} edge, not the {side}")
    return matched


def expect_order(names, what):
    ordered = sorted(names, key=lambda name: pins[name][1])
    expected = sorted(names, key=lambda name: (group_rank(name), bus_key(name)))
    if ordered != expected:
        first = next(i for i, (a, b) in enumerate(zip(ordered, expected)) if a != b)
        fail(f"{what} pins out of order at {ordered[first]} (expected {expected[first]})")


if design == "imsic_cluster":
    north = expect_side(r"^(hart_|irq)", "north")
    for pattern in (r"^msi_", r"^cfg_", r"^clk$", r"^rst_n$", r"^scan_"):
        expect_side(pattern, "south")
    group_order = ["hart_req_", "hart_rsp_", "irq"]

    def group_rank(name):
        return next(i for i, prefix in enumerate(group_order) if name.startswith(prefix))

    expect_order(north, "north")

    # South pins stand at the channels' mouths, between the macros
    spans = sorted((inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in macros)
    for name, (side, x, bterm) in pins.items():
        if side == "south" and any(x0 <= x <= x1 for x0, x1 in spans):
            fail(f"pin {name} is under a macro, not at a channel's mouth")

    # Macros: flush south in two mirrored pairs facing their channels
    if len(macros) != 4:
        fail(f"{len(macros)} macros, the plan has 4")
    else:
        west_to_east = sorted(macros, key=lambda inst: inst.getBBox().xMin())
        expected = [("pending", "0", "MY"), ("enable", "0", "R0"), ("pending", "1", "MY"), ("enable", "1", "R0")]
        for inst, (role, bank, orient) in zip(west_to_east, expected):
            name = unescape(inst.getName())
            match = re.search(r"g_bank\[(\d)\].*u_(pending|enable)\.", name)
            if not match or match.group(1) != bank or match.group(2) != role:
                fail(f"macro {name} stands where {role} {bank} belongs")
            if inst.getOrient() != orient:
                fail(f"macro {name} is in {inst.getOrient()}, not {orient}")
            if inst.getBBox().yMin() - core.yMin() > round(0.1 * dbu):
                fail(f"macro {name} is not flush with the south edge of the core")

if design == "imsic_top":
    width = um(die.dx())
    height = um(die.dy())
    low, high = target["aspect"]
    if not low <= width / height <= high:
        fail(f"outline {width:.1f} x {height:.1f} um is not about 1.6:1")

    # Partitions in a row along the north edge, in cluster order
    partitions = [inst for inst in macros if inst.getMaster().getName() == "imsic_cluster"]
    if len(partitions) != target["partitions"]:
        fail(f"{len(partitions)} partitions, the plan has {target['partitions']}")
    west_to_east = sorted(partitions, key=lambda inst: inst.getBBox().xMin())
    names = [unescape(inst.getName()) for inst in west_to_east]
    if names != sorted(names, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        fail(f"partitions are not in cluster order from west to east: {names}")
    tops = {inst.getBBox().yMax() for inst in partitions}
    if len(tops) != 1:
        fail("partitions do not stand in one row")
    else:
        # Under the north edge, with the strip of port-buffer rows above them
        strip = setting("PORT_STRIP")
        if strip is not None and core.yMax() - max(tops) > round((float(strip) + 1.0) * dbu):
            fail(f"partitions stand {um(core.yMax() - max(tops)):.2f} um under the core's north edge, "
                 f"more than the {strip} um port strip")
        figures["port_strip_um"] = um(core.yMax() - max(tops))
    for west, east in zip(west_to_east, west_to_east[1:]):
        channel = um(east.getBBox().xMin() - west.getBBox().xMax())
        if channel > target["channel_max_um"]:
            fail(f"channel between {unescape(west.getName())} and {unescape(east.getName())} is {channel:.2f} um")
        figures[f"channel_{unescape(west.getName())}_um"] = channel

    # Tables: the MSI table upright in MX, the device table beside its address pins
    tables = {inst.getMaster().getName(): inst for inst in macros}
    msi_table = tables.get("fakeram7_2048x39")
    device_table = tables.get("fakeram7_256x32")
    if msi_table is None or device_table is None:
        fail("the MSI table or the device table is missing")
    else:
        if msi_table.getOrient() != "MX":
            fail(f"MSI table is in {msi_table.getOrient()}, not MX")
        if msi_table.getBBox().yMax() > min(inst.getBBox().yMin() for inst in partitions):
            fail("MSI table is not in the south region")
        address_y = [iterm.getBBox().yMin() for iterm in msi_table.getITerms()
                     if iterm.getMTerm().getName().startswith("addr_in")]
        gap = abs(device_table.getBBox().yMin() - min(address_y))
        if device_table.getBBox().xMax() > msi_table.getBBox().xMin() or gap > round(30 * dbu):
            fail("device table is not beside the MSI table's address pins")

    # Pins: cluster ports on the north edge, directly above the partition pin
    # that each one drives or reads, through one port buffer once placed
    for pattern in (r"^msi_", r"^ctl_", r"^clk$", r"^rst_n$", r"^rst_ctl_n$", r"^scan_", r"^hyp_irq$", r"^clk_div_phase$"):
        expect_side(pattern, "south")
    north = expect_side(r"^cluster\d_", "north")
    for name in north:
        bterm = pins[name][2]
        net = bterm.getNet()
        nets = [net] if net else []
        for iterm in (net.getITerms() if net else []):
            if iterm.getInst().getMaster().getName().startswith("BUF"):
                nets += [other.getNet() for other in iterm.getInst().getITerms()
                         if other.getNet() and other.getNet() != net and other.getSigType() == "SIGNAL"]
        below = [iterm for each in nets for iterm in each.getITerms()
                 if iterm.getInst().getMaster().getName() == "imsic_cluster"]
        if len(below) != 1:
            fail(f"pin {name} does not reach exactly one partition pin")
            continue
        box = below[0].getBBox()
        if abs((box.xMin() + box.xMax()) // 2 - pins[name][1]) > round(0.05 * dbu):
            fail(f"pin {name} is not directly above {unescape(below[0].getInst().getName())}/{below[0].getMTerm().getName()}")

# Scan: trace every chain from scan_in[k] to scan_out[k], through the
# buffers and inverters that repair may have put on it
def reached(net):
    """Scan inputs, ports and partition pins that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found.extend(("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", iterm.getInst()))
            elif master.isBlock():
                found.append(("pin", iterm))
            elif re.match(r"(BUF|INV|HB)", master.getName()):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return found


chains = target["scan_chains"]
configured = setting("SCAN_CHAINS")
if configured is not None and int(configured) != chains:
    fail(f"SCAN_CHAINS is {configured}, the plan has {chains}")
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [unescape(inst.getName()) for inst in block.getInsts()
         if re.match(r"DFFH|DFFL", inst.getMaster().getName()) and not is_spare(inst)]
if plain:
    fail(f"{len(plain)} flops without scan, such as {plain[0]}")
on_chain = set()
lengths = []
for k in range(chains):
    scan_in = block.findBTerm(f"scan_in[{k}]")
    if scan_in is None or scan_in.getNet() is None:
        fail(f"chain {k} has no scan_in port")
        continue
    net = scan_in.getNet()
    length = 0
    ends = []
    while True:
        ends = reached(net)
        flops = [obj for kind, obj in ends if kind == "flop"]
        if len(flops) != 1:
            break
        flop = flops[0]
        if flop.getName() in on_chain:
            fail(f"chain {k} loops at {unescape(flop.getName())}")
            break
        on_chain.add(flop.getName())
        length += 1
        net = flop.findITerm("QN").getNet()
    ports = [obj.getName() for kind, obj in ends if kind == "port"]
    if f"scan_out[{k}]" not in ports:
        fail(f"chain {k} ends after {length} flops at {ports or 'no port'}, not at scan_out[{k}]")
    lengths.append(length)
figures["scan_chain_lengths"] = lengths
missing = scan_flops - on_chain
if missing:
    fail(f"{len(missing)} scan flops are on no chain of the level's own")
if design == "imsic_top":
    for index in range(chains, 28):
        partition, chain = divmod(index - chains, 6)
        port = block.findBTerm(f"scan_in[{index}]")
        partition_pins = [obj for kind, obj in reached(port.getNet() if port else None) if kind == "pin"]
        if not any(pin.getMTerm().getName() == f"scan_in[{chain}]"
                   and unescape(pin.getInst().getName()) == f"u_cluster{partition}" for pin in partition_pins):
            fail(f"scan_in[{index}] does not reach scan_in[{chain}] of cluster {partition}")

# Spare cells
# Every spare that the spares stage listed is there with its master, each
# input on its group's tie net, each output open, and no spare on a chain.
# Combinational spares and ties are dont_touch, flops are not (the clock
# tree builder stops on a dont_touch flop).
GROUP_MIX = {"inv_0": "INVx1", "inv_1": "INVx1", "buf": "BUFx2", "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
             "tielo": "TIELOx1", "nor2": "NOR2x1", "aoi21": "AOI21x1", "oai21": "OAI21x1", "xnor2": "XNOR2x2",
             "flop": "DFFHQNx1"}
spare_list = os.path.join(os.environ.get("RUN_DIR", ""), "spares.txt")
listed = {}
if not os.path.exists(spare_list):
    fail(f"no spare list {spare_list}")
else:
    with open(spare_list) as handle:
        for line in handle:
            name, master = line.split()
            listed[name] = master
spares = {inst.getName(): inst for inst in block.getInsts() if is_spare(inst)}
groups = {}
for name, master in listed.items():
    match = re.match(r"^spare_(\d+)_(\w+)$", name)
    if not match or GROUP_MIX.get(match.group(2), "") + "_ASAP7_75t_L" != master:
        fail(f"spare list entry {name} {master} is not of the group mix")
        continue
    inst = spares.get(name)
    if inst is None:
        fail(f"spare {name} is missing")
        continue
    if inst.getMaster().getName() != master:
        fail(f"spare {name} is {inst.getMaster().getName()}, not {master}")
    groups.setdefault(int(match.group(1)), []).append(inst)
for name in sorted(set(spares) - set(listed)):
    fail(f"spare {name} is not in the spare list")
complete = [index for index, members in groups.items() if len(members) == len(GROUP_MIX)]
for index in sorted(set(groups) - set(complete)):
    fail(f"spare group {index} has {len(groups[index])} of its {len(GROUP_MIX)} cells")
untied = 0
for index, members in groups.items():
    tie_net = block.findNet(f"spare_{index}_tie")
    tie = block.findInst(f"spare_{index}_tielo")
    if tie_net is None or tie is None or tie.findITerm("L").getNet() != tie_net:
        fail(f"spare group {index} has no tie net driven by its tie cell")
        continue
    if not tie_net.isDoNotTouch():
        fail(f"tie net of spare group {index} is not dont_touch")
    for iterm in tie_net.getITerms():
        if not iterm.getInst().getName().startswith(f"spare_{index}_"):
            fail(f"tie net of spare group {index} reaches {unescape(iterm.getInst().getName())}")
    for inst in members:
        flop = re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None
        if inst.isDoNotTouch() == flop:
            fail(f"spare {inst.getName()} is {'' if flop else 'not '}dont_touch")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                if iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType():
                    fail(f"spare supply pin {inst.getName()}/{iterm.getMTerm().getName()} is not on a supply net")
                continue
            if inst == tie:
                continue
            if iterm.isInputSignal() and iterm.getNet() != tie_net:
                untied += 1
                if untied <= 5:
                    fail(f"spare input {inst.getName()}/{iterm.getMTerm().getName()} is not on its group's tie net")
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                fail(f"spare output {inst.getName()}/{iterm.getMTerm().getName()} drives {iterm.getNet().getName()}")
        if inst.getName() in on_chain:
            fail(f"spare {inst.getName()} is on a scan chain")
figures["spare_groups"] = len(complete)
figures["spare_untied_inputs"] = untied

# Share of the level's own cells, taps and fill aside
logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_spare(inst)
         and not re.match(r"(TAPCELL|DECAP|FILL)", inst.getMaster().getName())]
share = 100.0 * len(spares) / max(1, len(logic) + len(spares))
figures["spare_share_pct"] = share
low, high = target["spare_share_pct"]
if not low <= share <= high:
    fail(f"spare cells are {share:.2f}% of the level's cells, not {low} to {high}%")

# Spread: every point of the rows within the reach of a group, by wire
# (x and y), sampled every micron
reach = target["spare_reach_um"]
configured = setting("SPARE_REACH")
if configured is not None and float(configured) != reach:
    fail(f"SPARE_REACH is {configured}, the specification's reach is {reach} um")
centres = []
for index in complete:
    boxes = [inst.getBBox() for inst in groups[index]]
    centres.append((sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes),
                    sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes)))
farthest = 0.0
farthest_at = None
if centres:
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) / 2
        for x in range(box.xMin(), box.xMax() + 1, dbu):
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if distance > farthest:
                farthest, farthest_at = distance, (x, y)
    figures["spare_farthest_um"] = um(farthest)
    if um(farthest) > reach:
        fail(f"the rows at ({um(farthest_at[0]):.1f}, {um(farthest_at[1]):.1f}) um are "
             f"{um(farthest):.1f} um from the nearest spare group, the reach is {reach} um")
else:
    fail("no complete spare group")

# Hot logic: the share of the instances that SPARE_HOT names within half
# the reach of a group, a figure only, since legalization places them
hot = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
       and any(fnmatch.fnmatchcase(unescape(inst.getName()), pattern) for pattern in (setting("SPARE_HOT") or "").split())]
if hot and centres:
    near = sum(1 for inst in hot
               if min(abs((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 - cx)
                      + abs((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 - cy) for cx, cy in centres) <= reach / 2 * dbu)
    figures["spare_hot_near_pct"] = 100.0 * near / len(hot)

# Routing layers
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
configured = setting("MAX_ROUTING_LAYER")
if configured is not None and configured != top_layer:
    fail(f"MAX_ROUTING_LAYER is {configured}, the specification's top layer is {top_layer}")
for name, (side, x, bterm) in pins.items():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > layer_index(top_layer):
                fail(f"pin {name} is on {box.getTechLayer().getName()}, above {top_layer}")
supply_top = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.getTechLayer() is not None:
                supply_top = max(supply_top, wire.getTechLayer().getRoutingLevel())
if supply_top != layer_index(supply_layer):
    fail(f"the grid's top layer is level {supply_top}, the specification's supply layer is {supply_layer}")

for name, value in figures.items():
    print(f"check_floorplan: {name} = {value:.2f}" if isinstance(value, float) else f"check_floorplan: {name} = {value}")
for message in failures:
    print(f"check_floorplan: FAIL {message}")
print(f"check_floorplan: {design} {'FAILED' if failures else 'passed'}")
sys.exit(1 if failures else 0)
