# ============================================================================
# route_setup.py : clock constraints and region repair before routing
# ============================================================================
#
# BLM_PLACE_LOG=place.log nextpnr-ecp5 ... --no-pack --no-place --pre-route scripts/route_setup.py
#
# The routing run skips packing, which derives the PLL output constraints and
# copies each constraint onto the net behind an inserted clock buffer, so
# both are taken from the placement run's log and set again here.
# BLM_REGIONS=off skips the repair, for a placement made without regions.

import importlib.util
import os
import re
import sys

CONSTRAINT = re.compile(r"(?:constraining clock net '(\S+)' to|Derived frequency constraint of) "
                        r"([0-9.]+) MHz(?: for net (\S+))?")


def load_script(name):
    here = os.path.dirname(os.path.abspath(__file__)) if "__file__" in globals() else "scripts"
    spec = importlib.util.spec_from_file_location(name, os.path.join(here, f"{name}.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def placement_constraints(log_text):
    found = {}
    for match in CONSTRAINT.finditer(log_text):
        net = match.group(1) or match.group(3)
        found[net] = float(match.group(2))
    return found


def add_clocks(context, constraints):
    # The net map yields key-value pairs, and only in a plain loop.
    nets = set()
    for item in context.nets:
        nets.add(item.first)
    added = 0
    for net, frequency in sorted(constraints.items()):
        for name in (net, f"$glbnet${net}", f"{net}$TRELLIS_IO_IN", f"$glbnet${net}$TRELLIS_IO_IN"):
            if name in nets:
                context.addClock(name, frequency)
                print(f"route_setup: clock {name} {frequency:.2f} MHz")
                added += 1
    return added


if "ctx" in globals():
    log_path = os.environ.get("BLM_PLACE_LOG", "")
    if not os.path.isfile(log_path):
        print(f"route_setup: ERROR BLM_PLACE_LOG '{log_path}' is not the placement run's log")
        sys.exit(1)
    constraints = placement_constraints(open(log_path, errors="replace").read())
    if not constraints or add_clocks(ctx, constraints) == 0:
        print(f"route_setup: ERROR no clock constraint of {log_path} matches a net")
        sys.exit(1)

    repair = load_script("region_repair")
    stuck = []
    if os.environ.get("BLM_REGIONS") == "off":
        print("route_setup: placement without regions, no repair")
    else:
        found, moved, stuck = repair.repair(ctx, repair.load_floorplan())
        print(f"region_repair: {found} copy cells outside their stripe, {moved} moved back")
    if os.environ.get("BLM_PLACEMENT"):
        repair.write_placement(ctx, os.environ["BLM_PLACEMENT"])
        print(f"region_repair: placement written to {os.environ['BLM_PLACEMENT']}")
    for line in stuck:
        print(f"region_repair: ERROR cannot move {line}")
    if stuck:
        sys.exit(1)
