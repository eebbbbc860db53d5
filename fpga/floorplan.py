# nextpnr-ecp5 pre-place script: region constraints of the floorplan
# (specification, section Floorplan). Run with --pre-place; it ends the run with
# an error when a region holds no cell or more cells of a kind than it has bels.
import collections
import os

# name, (x0, y0, x1, y1) inclusive tile coordinates, cell name prefixes
# Regions for the receive sides, the TX sides and the egress cap made both placers stall in legalization
# (runs/pnr-12.md), so only the SRAM domain is constrained.
REGIONS = [
    ("sram_control", (92, 82, 124, 93), ["u_banks.u_controller."]),
    ("sram_data0", (2, 58, 20, 88), ["u_banks.u_data0."]),
    ("sram_data1", (106, 58, 124, 88), ["u_banks.u_data1."]),
]

# block RAMs and multipliers sit in fixed rows, so they follow their logic unconstrained
FREE_KINDS = {"DP16KD", "MULT18X18D"}

# share of a region's bels that its own cells may fill, kept well below one because the two flip-flops of a
# slice share its clock, set/reset and clock enable
FILL_LIMIT = {"TRELLIS_COMB": 0.6, "TRELLIS_FF": 0.6, "TRELLIS_RAMW": 0.6, "DP16KD": 1.0, "MULT18X18D": 1.0}

report = os.environ.get("FLOORPLAN_REPORT")


def region_of(cell_name):
    for name, box, prefixes in REGIONS:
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


assigned = {}
for cell_name, cell in ctx.cells:
    region = region_of(cell_name)
    if region is not None and cell.type not in FREE_KINDS:
        assigned[cell_name] = region
    if cell.type == "TRELLIS_COMB":
        previous = driver_of(cell, "FCI")
        if previous is not None and previous.type == "TRELLIS_COMB":
            join(previous.name, cell_name)
    elif cell.type == "TRELLIS_FF":
        feeder = driver_of(cell, "DI")
        if feeder is not None and feeder.type == "TRELLIS_COMB":
            join(feeder.name, cell_name)
    if "$DPRAM" in cell_name:
        join(cell_name.split("$DPRAM")[0] + "$DPRAM", cell_name)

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

# demand and capacity by kind of bel
demand = collections.defaultdict(collections.Counter)
for cell_name, region in assigned.items():
    demand[region][ctx.cells[cell_name].type] += 1

capacity = collections.defaultdict(collections.Counter)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in FILL_LIMIT:
        continue
    location = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1), prefixes in REGIONS:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            capacity[name][kind] += 1

lines = []
failures = []
for name, (x0, y0, x1, y1), prefixes in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    cells = sum(demand[name].values())
    if cells == 0:
        failures.append("region %s holds no cell (prefixes %s)" % (name, ", ".join(prefixes)))
    shares = []
    for kind in sorted(demand[name]):
        if kind not in FILL_LIMIT:
            continue
        used, available = demand[name][kind], capacity[name][kind]
        shares.append("%s %d/%d" % (kind, used, available))
        if used > FILL_LIMIT[kind] * available:
            failures.append("region %s needs %d %s and has %d" % (name, used, kind, available))
    lines.append("floorplan: region %s (%d,%d)-(%d,%d) holds %d cells: %s" % (name, x0, y0, x1, y1, cells, ", ".join(shares)))
lines.append("floorplan: %d cells follow the region of the cells they are packed with" % followers)

for cell_name, region in assigned.items():
    ctx.constrainCellToRegion(cell_name, region)

for line in lines:
    print(line)
if report:
    with open(report, "w") as out:
        out.write("\n".join(lines + failures) + "\n")
if failures:
    for failure in failures:
        print("floorplan: ERROR: " + failure)
    raise SystemExit(1)
