# nextpnr-ecp5 pre-place script: region constraints of the floorplan
# (specification, section Floorplan). Run with --pre-place; it ends the run with
# an error when a region holds no cell or more cells of a kind than its limit.
import collections
import math
import os
import re

# name, (x0, y0, x1, y1) inclusive tile coordinates, cell name prefixes, clock of the region's flip-flops
PORT = "u_core.u_datapath.g_port[%d].u_port."
RXC = "rgmii_rxc[%d]"
CROSSBAR = "u_core.u_datapath.u_tx_crossbar.g_port[%d]."
REGIONS = [
    ("receive0", (2, 41, 24, 57), [PORT % 0 + "u_receive."], RXC % 0),
    ("receive1", (2, 26, 24, 40), [PORT % 1 + "u_receive."], RXC % 1),
    ("receive2", (2, 8, 24, 25), [PORT % 2 + "u_receive."], RXC % 2),
    ("receive3", (102, 41, 124, 57), [PORT % 3 + "u_receive."], RXC % 3),
    ("receive4", (102, 26, 124, 40), [PORT % 4 + "u_receive."], RXC % 4),
    ("receive5", (102, 8, 124, 25), [PORT % 5 + "u_receive."], RXC % 5),
    ("transmit_left", (25, 4, 52, 50), [PORT % 1 + "g_tx.", PORT % 2 + "g_tx."], "clk_tx"),
    ("transmit_right", (73, 4, 101, 52), [PORT % 3 + "g_tx.", PORT % 4 + "g_tx.", PORT % 5 + "g_tx."],
     "clk_tx"),
    ("egress_cap", (54, 4, 72, 20), ["u_core.u_datapath.u_egress_cap."], "clk_tx"),
    ("crossbar_left", (25, 51, 56, 58), [CROSSBAR % 0, CROSSBAR % 1], None),
    ("crossbar_right", (70, 53, 101, 60), [CROSSBAR % 2, CROSSBAR % 3, CROSSBAR % 4], None),
    ("sram_control", (92, 82, 124, 93), ["u_banks.u_controller."], "clk_sram"),
    ("sram_data0", (2, 58, 20, 88), ["u_banks.u_data0."], "clk_sram"),
    ("sram_data1", (106, 58, 124, 88), ["u_banks.u_data1."], "clk_sram"),
]

# block RAMs and multipliers sit in fixed rows, so they follow their logic unconstrained
FREE_KINDS = {"DP16KD", "MULT18X18D"}

# share of a region's sites that its own cells may fill; flip-flops are counted in PLC tiles, because the
# eight flip-flops of a tile share one clock and one set/reset, and the two of a slice one clock enable
FILL_LIMIT = {"TRELLIS_COMB": 0.6, "TRELLIS_FF": 0.6, "TRELLIS_RAMW": 0.6, "DP16KD": 1.0, "MULT18X18D": 1.0}

# HeAP's legalizer places a flip-flop that the packer did not pair with a LUT after every paired cell of the
# design, and then only in a PLC tile of its own clock and set/reset or in an empty one, because it cannot evict
# a pair. Inside a region those tiles can be gone by then, and two such flip-flops evict each other without end
# (run records Place and route 13 and 15, in the receive regions and in an SRAM data part). Flip-flops fed
# by no LUT are therefore left out of every region. A clock and set/reset that fewer than SMALL_SET flip-flops
# of a region use still takes a whole tile, so those flip-flops and their packed groups are left out as well.
SMALL_SET = 8

# SRAM 0's link registers at fixed sites, one tile a third of the way from each end, because the placer left
# a whole die crossing in one of the three hops (run record Place and route 14). Strobes run from the
# controller to the data part and the service flag back, so each tile holds the first stage of one direction
# and the second of the other. Each tile's reset flip-flop, the stage's own copy of the SRAM domain reset that
# drives the tile's set/reset, stands in the tile below it: left free, the second stage's copy was placed beside
# the first stage, 29 tiles from the tile that it resets (clk_sram estimated at 105 to 127 MHz after placement,
# run record Place and route 21).
LINK = "u_banks.g_link[0].g_stage[%d].u_%s"
FIXED = {}
for (x, y), (strobe_stage, flag_stage) in {(69, 86): (1, 2), (40, 86): (2, 1)}.items():
    tile = "X%d/Y%d" % (x, y)
    FIXED[LINK % (strobe_stage, "valid")] = tile + "/SLICEA.FF0"
    FIXED[LINK % (strobe_stage, "write")] = tile + "/SLICEA.FF1"
    FIXED[LINK % (strobe_stage, "bank")] = tile + "/SLICEB.FF0"
    FIXED[LINK % (flag_stage, "up")] = tile + "/SLICEB.FF1"
    FIXED[LINK % (strobe_stage, "reset")] = "X%d/Y%d/SLICEA.FF0" % (x, y + 1)

report = os.environ.get("FLOORPLAN_REPORT")


def region_of(cell_name):
    for name, box, prefixes, clock in REGIONS:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            return name
    return None


# Cells that the packer placed together (a carry chain, a LUT and the flip-flop
# that it feeds, the cells of one distributed RAM) must share a region, or the
# placer finds no legal place for them. Such groups take the region of their
# constrained members.
parent = {}


def find(name):
    root = name
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(name, name) != root:
        parent[name], name = root, parent[name]
    return root


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[second] = first


def driver_of(cell, port_name):
    if port_name not in cell.ports:
        return None
    net = cell.ports[port_name].net
    if net is None or net.driver.cell is None:
        return None
    return net.driver.cell


# Synthesis names a cell after a neighbouring net. A name with one such step (a LUT named after the net that it
# drives) is the register's or net's own, but longer chains can start in another unit: in one netlist about
# a thousand core-side cells took port 3's receive FIFO name and were pulled to the right edge, among them part
# of port 2's FIFO read logic (run record Place and route 15). A cell whose name has more than one step keeps
# the region of its name only if that region is the most common among the cells with plain names that share
# its small nets.
DERIVED = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21)_")
SMALL_NET = 32


def plain(cell_name):
    return len(DERIVED.findall(cell_name)) <= 1


def neighbour_regions(cell):
    votes = collections.Counter()
    for _, port in cell.ports:
        net = port.net
        if net is None or len(net.users) > SMALL_NET:
            continue
        # the users' iterator has no __iter__ of its own
        ends = [net.driver.cell]
        users = iter(net.users)
        while True:
            try:
                ends.append(next(users).cell)
            except StopIteration:
                break
        for other in ends:
            if other is not None and other.name != cell.name and plain(other.name):
                region = region_of(other.name)
                if region is not None:
                    votes[region] += 1
    return votes


assigned = {}
unconfirmed = 0
for cell_name, cell in ctx.cells:
    region = region_of(cell_name)
    if region is not None and cell.type not in FREE_KINDS:
        if plain(cell_name):
            assigned[cell_name] = region
        else:
            votes = neighbour_regions(cell)
            if votes and votes.most_common(1)[0][0] == region:
                assigned[cell_name] = region
            else:
                unconfirmed += 1
    if cell.type == "TRELLIS_COMB":
        previous = driver_of(cell, "FCI")
        if previous is not None and previous.type == "TRELLIS_COMB":
            join(previous.name, cell_name)
    elif cell.type == "TRELLIS_FF":
        feeder = driver_of(cell, "DI")
        if feeder is not None and feeder.type == "TRELLIS_COMB":
            join(feeder.name, cell_name)
    for piece in ("$DPRAM", "$RAMW"):
        if piece in cell_name:
            join(cell_name.split(piece)[0] + "$DPRAM", cell_name)

groups = collections.defaultdict(list)
for cell_name, cell in ctx.cells:
    if cell.type not in FREE_KINDS:
        groups[find(cell_name)].append(cell_name)

followers = 0
for members in groups.values():
    if len(members) < 2:
        continue
    votes = collections.Counter(assigned[member] for member in members if member in assigned)
    if not votes:
        continue
    region = votes.most_common(1)[0][0]
    for member in members:
        if assigned.get(member) != region:
            followers += 1
        assigned[member] = region


def net_name(cell, port_name):
    if port_name not in cell.ports or cell.ports[port_name].net is None:
        return ""
    return cell.ports[port_name].net.name


def setting(cell, name):
    return str(cell.params[name]) if name in cell.params else ""


def control_set(cell):
    return (net_name(cell, "CLK"), net_name(cell, "LSR"), setting(cell, "CLKMUX"), setting(cell, "LSRMUX"),
            setting(cell, "SRMODE"))


def enable_set(cell):
    return net_name(cell, "CE"), setting(cell, "CEMUX"), setting(cell, "GSR")


# The far side of a crossing FIFO in a region, with its packed cells, is left out, so that it lies beside the
# logic that it serves. An SRAM data part's read FIFOs are popped together by the core, and with their read
# sides held at both edges of the die the joint pop crossed it in one core cycle (run record Place and route 14).
# The core sides of a port's TX crossings feed the session engine's hand-off test in the same way, and the read
# side of a receive side's hold crossing feeds the TX logic (run record Place and route 15).
# A crossing's distributed RAM is read without a register, so it goes with the read side too: it is left out
# where the region's clock writes it (port 4's hold crossing, 7 cells from its read address in the receive
# region to the TX logic).
REGION_CLOCK = {name: clock for name, box, prefixes, clock in REGIONS}
other_clock = 0
for cell_name in list(assigned):
    cell = ctx.cells[cell_name]
    clock = REGION_CLOCK.get(assigned.get(cell_name))
    if clock is None:
        continue
    foreign = cell.type == "TRELLIS_FF" and clock not in net_name(cell, "CLK")
    read_elsewhere = ".u_xfifo_" in cell_name and "$DPRAM" in cell_name and clock in net_name(cell, "WCK")
    if foreign or read_elsewhere:
        for member in groups.get(find(cell_name), [cell_name]):
            if assigned.pop(member, None) is not None:
                other_clock += 1

# unpaired flip-flops and small control sets
left_out = 0
for cell_name in list(assigned):
    cell = ctx.cells[cell_name]
    if cell.type == "TRELLIS_FF":
        feeder = driver_of(cell, "DI")
        if feeder is None or feeder.type != "TRELLIS_COMB":
            del assigned[cell_name]
            left_out += 1

while True:
    set_size = collections.Counter()
    for cell_name, region in assigned.items():
        cell = ctx.cells[cell_name]
        if cell.type == "TRELLIS_FF":
            set_size[region, control_set(cell)] += 1
    small = [cell_name for cell_name, region in assigned.items()
             if ctx.cells[cell_name].type == "TRELLIS_FF"
             and set_size[region, control_set(ctx.cells[cell_name])] < SMALL_SET]
    if not small:
        break
    for cell_name in small:
        for member in groups.get(find(cell_name), [cell_name]):
            if assigned.pop(member, None) is not None:
                left_out += 1

# demand and capacity by kind of bel, flip-flops in tiles
demand = collections.defaultdict(collections.Counter)
slices = collections.defaultdict(collections.Counter)
for cell_name, region in assigned.items():
    cell = ctx.cells[cell_name]
    demand[region][cell.type] += 1
    if cell.type == "TRELLIS_FF":
        slices[region][control_set(cell), enable_set(cell)] += 1

tiles_needed = collections.Counter()
for region, counts in slices.items():
    per_set = collections.Counter()
    for (clock_set, enable), count in counts.items():
        per_set[clock_set] += math.ceil(count / 2)
    tiles_needed[region] = sum(math.ceil(count / 4) for count in per_set.values())

capacity = collections.defaultdict(collections.Counter)
tiles = collections.defaultdict(set)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in FILL_LIMIT:
        continue
    location = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1), prefixes, clock in REGIONS:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            capacity[name][kind] += 1
            if kind == "TRELLIS_FF":
                tiles[name].add((location.x, location.y))

lines = []
failures = []
for name, (x0, y0, x1, y1), prefixes, clock in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    cells = sum(demand[name].values())
    if cells == 0:
        failures.append("region %s holds no cell (prefixes %s)" % (name, ", ".join(prefixes)))
    if clock is not None and demand[name]["TRELLIS_FF"] == 0:
        failures.append("region %s keeps no flip-flop on a clock named %s" % (name, clock))
    shares = []
    for kind in sorted(demand[name]):
        if kind not in FILL_LIMIT:
            continue
        used, available = demand[name][kind], capacity[name][kind]
        if kind == "TRELLIS_FF":
            shares.append("%s %d in %d/%d tiles" % (kind, used, tiles_needed[name], len(tiles[name])))
            used, available = tiles_needed[name], len(tiles[name])
            unit = "PLC tiles for TRELLIS_FF"
        else:
            shares.append("%s %d/%d" % (kind, used, available))
            unit = kind
        if used > FILL_LIMIT[kind] * available:
            failures.append("region %s needs %d %s and has %d" % (name, used, unit, available))
    lines.append("floorplan: region %s (%d,%d)-(%d,%d) holds %d cells: %s" % (name, x0, y0, x1, y1, cells, ", ".join(shares)))
lines.append("floorplan: %d cells with derived names that their neighbours do not confirm are left out" % unconfirmed)
lines.append("floorplan: %d cells follow the region of the cells they are packed with" % followers)
lines.append("floorplan: %d cells of other clocks than their region's, crossing RAMs that it writes and their packed cells"
             " are left out" % other_clock)
lines.append("floorplan: %d unpaired flip-flops and cells of control sets under %d are left out" % (left_out, SMALL_SET))

for cell_name, region in assigned.items():
    ctx.constrainCellToRegion(cell_name, region)

# The SRAM and TX domains' reset synchronizers stand at fixed sites, each with the core flip-flop that drives its
# set/reset input in the next tile, because the placer does not time a path between two clocks. It put the SRAM
# synchronizer at the bottom of the die, 6.90 to 8.99 ns after the core edge that requests the reset (run record
# Place and route 18), and the TX synchronizer in the top left corner, 7.76 ns of routing from port 3's hold
# crossing (run record Place and route 19). The SRAM one stands beside the controller, whose reset copy and link
# reset stages are its only loads, and the TX one in the middle of the TX side, between its two regions and above
# the egress cap. The cells are found by connection, not by name: the only flip-flops of the domain's clock whose
# set/reset comes straight from a core-clocked flip-flop.
SYNC_SITES = {"clk_sram": ("X104/Y78", "X104/Y77"), "clk_tx": ("X63/Y30", "X63/Y29")}
for clock, (sync_tile, source_tile) in SYNC_SITES.items():
    sync_sources = collections.defaultdict(list)
    for cell_name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or clock not in net_name(cell, "CLK"):
            continue
        source = driver_of(cell, "LSR")
        if source is not None and source.type == "TRELLIS_FF" and "clk_core" in net_name(source, "CLK"):
            sync_sources[source.name].append(cell_name)
    if len(sync_sources) != 1 or len(next(iter(sync_sources.values()))) != 2:
        failures.append("the %s reset synchronizer is not one core flip-flop driving the set/reset of two "
                        "flip-flops: %s" % (clock, dict(sync_sources)))
        continue
    source, stages = next(iter(sync_sources.items()))
    FIXED[source] = source_tile + "/SLICEA.FF0"
    for stage, site in zip(sorted(stages), ("SLICEA.FF0", "SLICEA.FF1")):
        FIXED[stage] = sync_tile + "/" + site
    lines.append("floorplan: %s reset synchronizer %s fed by %s" % (clock, ", ".join(sorted(stages)), source))

# Each receive domain's two reset synchronizers (the RXC divider's and the port's) stand at fixed sites in their
# port's receive region, with the two core flip-flops that drive their set/reset inputs in the tile between
# them, so that the routed delay from the core edge stays well inside the crossing check's bound (specification,
# section Floorplan). Rows 10, 22, 34 and 46 hold block RAMs, so the three tiles are rows c - 1 to c + 1 of one
# column.
RX_SYNC_SITES = {0: (13, 50), 1: (13, 32), 2: (13, 16), 3: (113, 50), 4: (113, 32), 5: (113, 16)}
for port, (column, row) in RX_SYNC_SITES.items():
    clock = RXC % port
    rx_sources = collections.defaultdict(list)
    for cell_name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or clock not in net_name(cell, "CLK"):
            continue
        source = driver_of(cell, "LSR")
        if source is not None and source.type == "TRELLIS_FF" and "clk_core" in net_name(source, "CLK"):
            rx_sources[source.name].append(cell_name)
    kinds = {}
    for source, stages in rx_sources.items():
        kind = "divider" if all("u_rsync_rxc_divider." in stage for stage in stages) else \
               "port" if all("u_rsync_rx." in stage for stage in stages) else None
        if kind is not None and len(stages) == 2:
            kinds[kind] = (source, stages)
    if len(rx_sources) != 2 or len(kinds) != 2:
        failures.append("port %d's receive reset synchronizers are not two core flip-flops driving the set/reset of "
                        "two flip-flops each: %s" % (port, dict(rx_sources)))
        continue
    for kind, source_site, sync_row in (("divider", "SLICEA.FF0", row - 1), ("port", "SLICEA.FF1", row + 1)):
        source, stages = kinds[kind]
        FIXED[source] = "X%d/Y%d/%s" % (column, row, source_site)
        for stage, site in zip(sorted(stages), ("SLICEA.FF0", "SLICEA.FF1")):
            FIXED[stage] = "X%d/Y%d/%s" % (column, sync_row, site)
    lines.append("floorplan: port %d's receive reset synchronizers at X%d/Y%d to X%d/Y%d" %
                 (port, column, row - 1, column, row + 1))

for cell_name, bel in FIXED.items():
    if cell_name not in ctx.cells:
        failures.append("fixed cell %s is not in the design" % cell_name)
        continue
    ctx.cells[cell_name].setAttr("BEL", bel)
lines.append("floorplan: %d link and reset registers at fixed sites" % len(FIXED))

for line in lines:
    print(line)
if report:
    with open(report, "w") as out:
        out.write("\n".join(lines + failures) + "\n")
if failures:
    for failure in failures:
        print("floorplan: ERROR: " + failure)
    raise SystemExit(1)
