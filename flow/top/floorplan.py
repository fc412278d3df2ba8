import os
import sys

import odb
from openroad import Design, Tech

synth_db, out_dir = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(synth_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

site_width, row_height = 0.054, 0.27
channel = 9.99
core_margin = 1.08
logic_utilization = 0.45


def snap(value, grid):
    return round(value / grid) * grid


def um(value):
    return value / dbu


# macros by master
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.setdefault(inst.getMaster().getName(), []).append(inst)
banks = sorted(macros["rmp_bank"], key=lambda inst: inst.getName())
assert [inst.getName() for inst in banks] == ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], banks
payload = macros["fakeregfile_64x64"][0]
backlog = macros["fakeregfile_128x64"][0]
bank_width = um(banks[0].getMaster().getWidth())
bank_height = um(banks[0].getMaster().getHeight())

# standard-cell area of each region, from the first level of the hierarchy; the MBIST controller and the reset
# synchronizer gate every port, so they count with the south band and are left to the placer
regions = {
    "south": ["u_req_ingress", "u_router", "u_config", "u_rsp_queue", "u_mbist", "u_reset_sync"],
    "east": ["u_tracker", "u_payload"],
    "north": ["u_ntc_ingress", "u_snp_ingress", "u_backlog", "u_backlog_memory"],
    "west": ["u_tap"],
}
area = dict.fromkeys(regions, 0.0)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    top_name = inst.getName().split("/")[0]
    region = next((r for r, names in regions.items() if top_name in names), "south")
    area[region] += um(master.getWidth()) * um(master.getHeight())
for region, value in area.items():
    print(f"{region:6s} logic {value:8.1f} um2")

# bands around the 2 x 2 bank array
array_width = 2 * bank_width + channel
array_height = 2 * bank_height + channel
regfile_width = um(payload.getMaster().getWidth())
pin_access_gap = 3.0
south = max(12.0, area["south"] / logic_utilization / array_width)
north = max(12.0, area["north"] / logic_utilization / array_width)
west = max(8.0, area["west"] / logic_utilization / array_height)
east = regfile_width + pin_access_gap + max(8.0, area["east"] / logic_utilization / array_height)

die_width = snap(core_margin + west + array_width + east + core_margin, site_width)
die_height = snap(core_margin + south + array_height + north + core_margin, row_height)
core = (core_margin, core_margin, die_width - core_margin, die_height - core_margin)
print(f"die {die_width:.3f} x {die_height:.3f} um, bands south {south:.1f} north {north:.1f} "
      f"west {west:.1f} east {east:.1f}")
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}} -site asap7sc7p5t")
design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")

# banks: west column R0, east column mirrored, so every pin edge faces the centre channel
array_x = snap(core[0] + west, site_width)
array_y = snap(core[1] + south, row_height)
east_x = snap(array_x + bank_width + channel, site_width)
north_y = snap(array_y + bank_height + channel, row_height)

# place_macro moves a macro onto its own grid, which widened the row channel to 10.032 um once: a channel over the
# limit is narrowed by a site or a row and the banks placed again
channel_limit = 10.0
for attempt in range(4):
    bank_places = [(array_x, array_y, "R0"), (east_x, array_y, "MY"), (array_x, north_y, "R0"),
                   (east_x, north_y, "MY")]
    for inst, (x, y, orient) in zip(banks, bank_places):
        inst.setPlacementStatus("UNPLACED")
        design.evalTclString(f"place_macro -macro_name {inst.getName()} -location {{{x:.3f} {y:.3f}}} "
                             f"-orientation {orient}")
    boxes = [inst.getBBox() for inst in banks]
    channel_x = (um(boxes[0].xMax()), um(boxes[1].xMin()))
    channel_y = (um(boxes[0].yMax()), um(boxes[2].yMin()))
    if channel_x[1] - channel_x[0] <= channel_limit and channel_y[1] - channel_y[0] <= channel_limit:
        break
    if channel_x[1] - channel_x[0] > channel_limit:
        east_x -= site_width
    if channel_y[1] - channel_y[0] > channel_limit:
        north_y -= row_height
else:
    sys.exit(f"floorplan: channels of {channel_x[1] - channel_x[0]:.3f} and {channel_y[1] - channel_y[0]:.3f} um, "
             f"limit {channel_limit} um")
print(f"channels {channel_x[1] - channel_x[0]:.3f} um between columns, {channel_y[1] - channel_y[0]:.3f} um "
      f"between rows")

# register files at the east edge, pins on their west edge toward the logic
regfile_x = snap(core[2] - regfile_width - 0.5, site_width)
payload_height = um(payload.getMaster().getHeight())
backlog_height = um(backlog.getMaster().getHeight())
payload_y = snap((channel_y[0] + channel_y[1]) / 2 - payload_height / 2, row_height)
backlog_y = snap(core[3] - backlog_height - 0.5, row_height)
design.evalTclString(f"place_macro -macro_name {{{payload.getName()}}} -location {{{regfile_x:.3f} {payload_y:.3f}}} "
                     f"-orientation R0")
design.evalTclString(f"place_macro -macro_name {{{backlog.getName()}}} -location {{{regfile_x:.3f} {backlog_y:.3f}}} "
                     f"-orientation R0")


# top pins
def bus(prefix):
    names = [bterm.getName() for bterm in block.getBTerms() if bterm.getName().split("[")[0] == prefix]
    return sorted(names, key=lambda name: int(name.split("[")[1][:-1]) if "[" in name else -1)


def place_pins(names, edge, start, pitch):
    layer = "M5" if edge in ("south", "north") else "M4"
    for k, name in enumerate(names):
        along = start + k * pitch
        if edge == "south":
            location, size = (along, 0.0), (0.024, 0.6)
        elif edge == "north":
            location, size = (along, die_height), (0.024, 0.6)
        elif edge == "west":
            location, size = (0.0, along), (0.6, 0.024)
        else:
            location, size = (die_width, along), (0.6, 0.024)
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} "
                             f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                             f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")


pin_pitch = 0.96
centre_x = (channel_x[0] + channel_x[1]) / 2

# south: requests west of the clock, responses east of it
request = ["req_valid", "req_ready"] + bus("req_data")
place_pins(request, "south", centre_x - 2 * pin_pitch - len(request) * pin_pitch, pin_pitch)
place_pins(["clk", "rst_n"], "south", centre_x - pin_pitch / 2, pin_pitch)
response = ["rsp_valid", "rsp_ready"] + bus("rsp_data")
place_pins(response, "south", centre_x + 3 * pin_pitch, pin_pitch)

# north: snoop outcomes, then notices toward the backlog
snoop = ["snp_valid", "snp_ready"] + bus("snp_data")
notice = ["ntc_valid", "ntc_ready"] + bus("ntc_data")
place_pins(snoop, "north", centre_x - len(snoop) * pin_pitch, pin_pitch)
place_pins(notice, "north", centre_x + 2 * pin_pitch, pin_pitch)

# east: early reads below the payload register file, cancels above it
early_read = ["erd_valid", "erd_ready"] + bus("erd_data")
cancel = ["erc_valid", "erc_ready"] + bus("erc_data")
place_pins(early_read, "east", payload_y - 2.0 - len(early_read) * pin_pitch, pin_pitch)
place_pins(cancel, "east", payload_y + payload_height + 2.0, pin_pitch)

# west: the TAP at the array middle, each bank row's scan chains beside it
tap = ["tck", "tms", "tdi", "tdo", "trst_n"]
place_pins(tap, "west", (channel_y[0] + channel_y[1]) / 2 - 2 * pin_pitch, pin_pitch)
scan_in, scan_out = bus("scan_in"), bus("scan_out")
south_chains = [name for pair in zip(scan_in[:8], scan_out[:8]) for name in pair]
north_chains = [name for pair in zip(scan_in[8:], scan_out[8:]) for name in pair]
place_pins(["scan_en", "scan_mode"] + south_chains, "west", array_y + bank_height / 2, pin_pitch)
place_pins(north_chains, "west", north_y + bank_height / 2, pin_pitch)

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
assert not unplaced, f"pins without a place: {unplaced}"

# the floorplan file keeps outline, rows, tracks, macros and pins; the flow removes dead logic before reading it
for inst in list(block.getInsts()):
    if not inst.getMaster().isBlock():
        odb.dbInst.destroy(inst)
for net in list(block.getNets()):
    if not net.getBTerms():
        odb.dbNet.destroy(net)
design.evalTclString(f"write_def {os.path.join(out_dir, 'floorplan.def')}")

# fence for the test logic in the west strip, clear of the port buffers and tie cells along the die edge
port_cells = 3.0
with open(os.path.join(out_dir, "regions.tcl"), "w") as out:
    out.write(f"set west_strip {{{core[0] + port_cells:.3f} {array_y:.3f} {array_x - 1.0:.3f} "
              f"{north_y + bank_height:.3f}}}\n")

# bumps: a 50-um checkerboard centred on the die, VDD where column + row is even
bump_pitch = 50.0
pad = 16.0
columns = int((die_width - pad) // bump_pitch) + 1
rows = int((die_height - pad) // bump_pitch) + 1
first_x = (die_width - (columns - 1) * bump_pitch) / 2
first_y = (die_height - (rows - 1) * bump_pitch) / 2

# M8 and M9 mesh: 2-um straps, the rule deck's widest, VDD and VSS alternating 3.125 um apart, so that eight pairs
# span a bump pitch and every bump sits alike on the mesh. Single 1.6-um pairs 25 um apart carried 146 mW with a
# drop of 6.10% on VDD (top route 1, limit 2.0%).
mesh_width = 2.0
mesh_pitch = bump_pitch / 8
mesh_half = mesh_pitch / 4
with open(os.path.join(out_dir, "bumps.tcl"), "w") as out:
    out.write(f"set bump_pitch {bump_pitch}\nset bump_first_x {first_x:.3f}\nset bump_first_y {first_y:.3f}\n"
              f"set mesh_width {mesh_width}\nset mesh_pitch {mesh_pitch}\nset mesh_half {mesh_half}\n")

# Feed points on each bump's own M9 straps under its pad, seven along each. VDD straps lie mesh_half left of a
# column's centre plus whole mesh pitches, VSS straps mesh_half right of it.
sources = {"VDD": [], "VSS": []}
for i in range(columns):
    for j in range(rows):
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        centre_x = first_x + i * bump_pitch
        centre_y = first_y + j * bump_pitch
        side = -1 if net == "VDD" else 1
        for k in range(-2, 3):
            x = centre_x + side * mesh_half + k * mesh_pitch
            if abs(x - centre_x) + mesh_width / 2 > pad / 2:
                continue
            for step in range(-3, 4):
                sources[net].append(("M9", x, centre_y + step * pad / 7))
with open(os.path.join(out_dir, "power_sources.toml"), "w") as out:
    out.write("[power.sources]\n")
    for net, points in sources.items():
        listed = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
        out.write(f"{net} = [{listed}]\n")
print(f"bumps {columns} x {rows}, first at {first_x:.3f} {first_y:.3f}")
