# ============================================================================
# floorplan.py : nextpnr-ecp5 pre-place floorplan of manresa_top
# ============================================================================
# Run by scripts/pnr.sh as nextpnr's --pre-place script, so ctx is nextpnr's.
# scripts/check_floorplan.py reads the literal settings below and the record
# that this script writes to FLOORPLAN_RECORD.

import json
import os
import re
import sys

# ----------------------------------------------------------------------------
# Trace buffer RAMs
# ----------------------------------------------------------------------------
# The 68 blocks of the 612-bit trace buffer are bound to the bottom RAM row and
# to the right end of the row above it. Left to the placer they filled the two
# middle rows under the lane hub, and the trace write and read paths then crossed
# the most congested part of the die. Blocks go in slice order, so each lane's
# four slices sit side by side.
TRACE_RAM_NAME = r"^u_core\.u_trace\.u_buffer\.g_dp16kd\.g_block\[(\d+)\]\.u_ram$"
TRACE_BLOCKS = 68
TRACE_ROWS = (
    (82, 0),     # bottom row, every site from the left
    (70, 87),    # second row from the bottom, sites from X87 on
)


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    raise SystemExit(1)


record_path = os.environ.get("FLOORPLAN_RECORD")
if not record_path:
    fail("FLOORPLAN_RECORD names no file for the record")
bound = {}


trace_ram = re.compile(TRACE_RAM_NAME)
trace_cells = {}
for name, cell in ctx.cells:
    match = trace_ram.match(name)
    if match:
        if cell.type != "DP16KD":
            fail(f"{name} is {cell.type}, not DP16KD")
        trace_cells[int(match.group(1))] = (name, cell)
if sorted(trace_cells) != list(range(TRACE_BLOCKS)):
    fail(f"found {len(trace_cells)} trace buffer blocks, not {TRACE_BLOCKS}")

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, bel))

trace_sites = []
for row, first_x in TRACE_ROWS:
    trace_sites += [bel for x, bel in sorted(sites.get(row, [])) if x >= first_x]
if len(trace_sites) != TRACE_BLOCKS:
    fail(f"the trace rows hold {len(trace_sites)} RAM sites, not {TRACE_BLOCKS}")

for block, bel in enumerate(trace_sites):
    if not ctx.checkBelAvail(bel):
        fail(f"RAM site {bel} is taken")
    name, cell = trace_cells[block]
    ctx.bindBel(bel, cell, STRENGTH_USER)
    bound[name] = bel
print(f"floorplan: {TRACE_BLOCKS} trace buffer blocks bound, "
      f"{trace_sites[0]} to {trace_sites[-1]}")

# ----------------------------------------------------------------------------
# Elastic buffer RAMs
# ----------------------------------------------------------------------------
# Each lane's elastic buffer RAM is bound to the RAM row beside its group's pins,
# at the group's edge of the die. Left free, the group 3 buffers went to the left
# half and pulled their group-clock write logic across the hub, which set the
# group 3 limit. Groups 0 and 2 use row Y46 (pins Y11 to Y50), groups 1 and 3 row
# Y70 (pins Y53 to Y86), left for groups 0 and 1 and right for groups 2 and 3.
BUFFER_RAM_NAME = r"^u_core\.u_lane_path\.g_lane\[(\d+)\]\.u_buffer\.u_fifo\.u_ram\..*\.u_ram$"
BUFFER_ROWS = (
    (46, "left"),     # group 0, bank 7
    (70, "left"),     # group 1, bank 6
    (46, "right"),    # group 2, bank 2
    (70, "right"),    # group 3, bank 3
)
LANES_PER_GROUP = 4

buffer_ram = re.compile(BUFFER_RAM_NAME)
buffer_cells = {}
for name, cell in ctx.cells:
    match = buffer_ram.match(name)
    if match:
        buffer_cells[int(match.group(1))] = (name, cell)
if sorted(buffer_cells) != list(range(len(BUFFER_ROWS) * LANES_PER_GROUP)):
    fail(f"found {len(buffer_cells)} elastic buffer RAMs, not "
         f"{len(BUFFER_ROWS) * LANES_PER_GROUP}")

for group, (row, side) in enumerate(BUFFER_ROWS):
    free = [(x, bel) for x, bel in sorted(sites.get(row, [])) if ctx.checkBelAvail(bel)]
    if side == "right":
        free.reverse()
    if len(free) < LANES_PER_GROUP:
        fail(f"row Y{row} has {len(free)} free RAM sites for group {group}")
    for lane in range(LANES_PER_GROUP):
        name, cell = buffer_cells[group * LANES_PER_GROUP + lane]
        ctx.bindBel(free[lane][1], cell, STRENGTH_USER)
        bound[name] = free[lane][1]
    print(f"floorplan: group {group} elastic buffers bound, {free[0][1]} to "
          f"{free[LANES_PER_GROUP - 1][1]}")

# ----------------------------------------------------------------------------
# Bridge adapter
# ----------------------------------------------------------------------------
# The adapter drives the bridge data and usb_wr_n pins one LUT behind the
# usb_txe_n input register and computes the other pins' registers in the cycle
# before, so its logic is kept in a region under the bridge pins of bank 1.
# Synthesis names some adapter cells after the bridge pins' nets (usb_txe_n, the
# input registers of u_usb_data), so those names count as the adapter's too.
BRIDGE_NAMES = ("u_bridge.", "usb_", "u_usb_")
BRIDGE_REGION = (96, 1, 124, 12)    # x0, y0, x1, y1
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# The annealing refinement after the static placer moves the cell it displaces
# without testing that cell's region, so a region open to other logic loses its
# own cells. Every other logic cell is therefore held in a region of its own
# that leaves out the bridge area.
x0, y0, x1, y1 = BRIDGE_REGION
ctx.createRectangularRegion("bridge", *BRIDGE_REGION)
# An empty rectangle starts the fabric region, which is then filled bel by bel
ctx.createRectangularRegion("fabric", 1, 1, 0, 0)
for bel in ctx.getBels():
    if ctx.getBelType(bel) in LOGIC_TYPES:
        location = ctx.getBelLocation(bel)
        if not (x0 <= location.x <= x1 and y0 <= location.y <= y1):
            ctx.addBelToRegion("fabric", bel)

# Cells that nextpnr may pack as one cluster must share a region, so a cell
# tied to a bridge cell by a slice-internal path goes with the bridge.
CLUSTER_OUTPUTS = ("F", "FCO", "OFX", "WDO", "WADO")
CLUSTER_INPUTS = ("DI", "FCI", "FXA", "FXB", "WD", "WAD")
logic = set()
for name, cell in ctx.cells:
    if cell.type in LOGIC_TYPES:
        logic.add(name)
parent = {name: name for name in logic}


def root(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for _, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.name not in logic:
        continue
    if not driver.port.startswith(CLUSTER_OUTPUTS):
        continue
    for user in net.users:
        if user.cell is not None and user.cell.name in logic and user.port.startswith(CLUSTER_INPUTS):
            parent[root(user.cell.name)] = root(driver.cell.name)

bridge_roots = {root(name) for name in logic if name.startswith(BRIDGE_NAMES)}
bridge_cells = sorted(name for name in logic if root(name) in bridge_roots)
if not bridge_cells:
    fail(f"no logic cell named {BRIDGE_NAMES[0]}*")
for name in logic:
    ctx.constrainCellToRegion(name, "bridge" if root(name) in bridge_roots else "fabric")
print(f"floorplan: {len(bridge_cells)} bridge adapter cells constrained to X{x0}-{x1} Y{y0}-{y1}, "
      f"{len(logic) - len(bridge_cells)} other logic cells kept out")

# ----------------------------------------------------------------------------
# Record for the routed check
# ----------------------------------------------------------------------------
with open(record_path, "w") as record:
    json.dump({"sites": bound, "bridge_region": BRIDGE_REGION, "bridge_cells": bridge_cells},
              record, indent=1)
