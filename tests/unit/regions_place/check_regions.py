#!/usr/bin/env python3
# ============================================================================
# check_regions.py : every placed copy cell inside its stripe
# ============================================================================

import importlib.util
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def load_floorplan():
    spec = importlib.util.spec_from_file_location("regions", ROOT / "scripts/regions.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


MINIMUM_SEPARATION = 2


def chain_members(cells, floorplan):
    """Cells without a copy name in the carry chain of a copy, with that copy's name.

    nextpnr inserts carry cells under names of its own ($nextpnr_CCU2C_...)
    at the ends of a chain, so they carry no hierarchy."""
    linked = {}
    for name, cell in cells.items():
        for port in ("FCI", "FCO"):
            for bit in cell.get("connections", {}).get(port, []):
                if isinstance(bit, int):
                    linked.setdefault(bit, []).append(name)
    neighbours = {}
    for names in linked.values():
        for name in names:
            neighbours.setdefault(name, set()).update(n for n in names if n != name)
    members = {}
    seen = set()
    for start in neighbours:
        if start in seen:
            continue
        chain, stack = {start}, [start]
        while stack:
            for other in neighbours[stack.pop()]:
                if other not in chain:
                    chain.add(other)
                    stack.append(other)
        seen |= chain
        named = sorted(n for n in chain if floorplan.copy_of(n) is not None)
        if named:
            for name in chain - set(named):
                members[name] = named[0]
    return members


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: check_regions.py PLACED_JSON [PLACEMENT_TSV]")
        return 2
    floorplan = load_floorplan()
    try:
        design = json.loads(Path(sys.argv[1]).read_text())
        modules = design["modules"]
        cells = next(iter(modules.values()))["cells"] if len(modules) == 1 else modules["top"]["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"check_regions: cannot read {sys.argv[1]}: {error}")
        return 1

    # The routing run's pre-route step writes the repaired placement, which
    # replaces the placement of the netlist when a route does not finish.
    if len(sys.argv) == 3:
        try:
            lines = Path(sys.argv[2]).read_text().splitlines()
        except OSError as error:
            print(f"check_regions: cannot read {sys.argv[2]}: {error}")
            return 1
        placed = dict(line.split("\t", 1) for line in lines if "\t" in line)
        missing = [name for name in cells if name not in placed]
        if len(placed) != len(lines) or missing:
            print(f"check_regions: {sys.argv[2]} does not match the netlist "
                  f"({len(lines) - len(placed)} unparsed lines, {len(missing)} cells missing)")
            return 1
        for name, cell in cells.items():
            cell.setdefault("attributes", {})["NEXTPNR_BEL"] = placed[name]

    counts = {}
    tiles = {}
    outside = []
    unplaced = []
    members = chain_members(cells, floorplan)
    for name, cell in cells.items():
        owner = members.get(name, name)
        region = floorplan.copy_of(owner)
        if region is None:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            unplaced.append(name)
            continue
        row = int(match.group(2))
        counts.setdefault(region, [0, 99, 0])
        entry = counts[region]
        entry[0] += 1
        entry[1] = min(entry[1], row)
        entry[2] = max(entry[2], row)
        column = int(match.group(1))
        tiles.setdefault(region, {}).setdefault(column, set()).add(row)
        first, last = floorplan.stripe_of(region, floorplan.band_of(owner)[0])
        if not first <= row <= last:
            outside.append(f"{name} ({cell['type']}) at {bel}, region {region}")

    for region in sorted(counts):
        cells_in, low, high = counts[region]
        print(f"check_regions: region {region}: {cells_in} cells, rows {low} to {high}")
    for line in outside[:20]:
        print(f"check_regions: outside: {line}")
    errors = len(outside) + len(unplaced)
    if unplaced:
        print(f"check_regions: {len(unplaced)} copy cells without a placement")
    if sorted(counts) != ["A", "B", "C"]:
        print(f"check_regions: copies found only for regions {sorted(counts)}")
        errors += 1
    print(f"check_regions: {len(members)} carry cells without a copy name counted with their chain's copy")
    print(f"check_regions: {len(outside)} copy cells outside their region")

    # nearest tiles of two different copies in one column
    nearest = None
    for first_copy, second_copy in (("A", "B"), ("B", "C"), ("A", "C")):
        for column, rows in tiles.get(first_copy, {}).items():
            others = tiles.get(second_copy, {}).get(column, set())
            for row in rows:
                for other in others:
                    if nearest is None or abs(row - other) < nearest:
                        nearest = abs(row - other)
    if nearest is not None:
        print(f"check_regions: nearest tiles of two copies in one column are {nearest} rows apart")
        if nearest < MINIMUM_SEPARATION:
            print(f"check_regions: copies closer than {MINIMUM_SEPARATION} rows")
            errors += 1
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
