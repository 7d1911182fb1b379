import collections
import os
import re
import sys

import odb

sys.path.insert(0, "flow")
from session import Session

run_dir = os.environ["RUN_DIR"]
session = Session()
session.read_database(f"{run_dir}/pdn.odb")
block = session.design.getBlock()
db = block.getDataBase()

scan_port = session.setting("scan_enable_port")
scan_enable = block.findBTerm(scan_port).getNet()
if scan_enable is None:
    sys.exit(f"scan swap: port {scan_port} drives no net")

# each DFFHQN becomes the SDFH of the same drive and flavour, with SE on the scan enable
# swapMaster refuses masters with more pins, so the flop is rebuilt under its own name
# SI is tied to the flop's own QN until the chains are stitched after placement
swapped = collections.Counter()
flops = [inst for inst in block.getInsts()
         if re.fullmatch(r"DFFHQNx\d_ASAP7_75t_\w+", inst.getMaster().getName())]
for inst in flops:
    name = inst.getName()
    master = inst.getMaster().getName()
    drive, flavour = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master).groups()
    scan_master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavour}")
    if scan_master is None:
        sys.exit(f"scan swap: {master} has no scan twin")
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    placed = inst.isPlaced()
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, scan_master, name)
    # a flop that the floorplan placed keeps its place, where the floorplan left room for the scan flop
    if placed:
        scan_flop.setOrient(orient)
        scan_flop.setLocation(*location)
        scan_flop.setPlacementStatus(status)
    if nets["QN"] is None:
        nets["QN"] = odb.dbNet_create(block, f"{name}_scan_out")
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    scan_flop.findITerm("SI").connect(nets["QN"])
    swapped[f"{master} -> {scan_master.getName()}"] += 1

# every other sequential cell must be a clock gate, an SRAM or a flop that the level keeps out of the chains
kept = session.setting("non_scan_masters").split()
plain = collections.Counter()
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock() or name.startswith(("SDFH", "ICG")) or name in kept:
        continue
    if session.design.isSequential(inst.getMaster()):
        plain[name] += 1

for swap, count in sorted(swapped.items()):
    print(f"scan swap: {count} {swap}")
if plain:
    sys.exit(f"scan swap: sequential cells without a scan twin: {dict(plain)}")

session.tcl("global_connect")
session.design.writeDb(f"{run_dir}/scan.odb")
