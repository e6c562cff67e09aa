#!/usr/bin/env python3
# ============================================================================
# unit_size.py
# Cells and registers of each unit from a synthesis run by unit
# ============================================================================
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: unit_size.py NETLIST TOP")
netlist, top = sys.argv[1], sys.argv[2]

# Modules, their kit cells and their instances of other modules
module_start = re.compile(r"^module\s+(\S+?)\s*\(")
instance = re.compile(r"^\s+(\S+)\s+\\?(\S+)\s*\($")
kit_cell = re.compile(r"_ASAP7_75t_(L|R|SL)$")
register = re.compile(r"^(DFF|SDF|DHL|DLL)")
macro = re.compile(r"^fake(ram|regfile)_")

modules = {}
current = None
with open(netlist) as text:
    for line in text:
        found = module_start.match(line)
        if found:
            current = modules.setdefault(found.group(1), {"cells": 0, "registers": 0, "macros": 0, "children": []})
            continue
        if current is None:
            continue
        found = instance.match(line)
        if not found:
            continue
        cell, name = found.groups()
        if kit_cell.search(cell):
            current["cells"] += 1
            if register.match(cell):
                current["registers"] += 1
        elif macro.match(cell):
            current["macros"] += 1
        elif cell not in ("module", "input", "output", "inout", "wire", "assign"):
            current["children"].append((name, cell))

if top not in modules:
    sys.exit(f"unit_size.py: no module {top} in {netlist}")

def subtree(name):
    counts = dict(modules[name])
    total = {"cells": counts["cells"], "registers": counts["registers"], "macros": counts["macros"]}
    for _, child in counts["children"]:
        if child not in modules:
            sys.exit(f"unit_size.py: instance of unknown module {child}")
        below = subtree(child)
        for key in total:
            total[key] += below[key]
    return total

# One row for the top's own cells and one for each unit below it
rows = [("(top level)", modules[top]["cells"], modules[top]["registers"], modules[top]["macros"])]
for name, cell in modules[top]["children"]:
    counts = subtree(cell)
    rows.append((name, counts["cells"], counts["registers"], counts["macros"]))
total_cells = sum(row[1] for row in rows)
total_registers = sum(row[2] for row in rows)
if total_cells == 0:
    sys.exit("unit_size.py: no kit cell found")

print(f"{'Unit':<22} {'Cells':>8} {'Registers':>10} {'Other':>8} {'Macros':>7} {'Share':>7}")
for name, cells, registers, macros in sorted(rows, key=lambda row: -row[1]):
    print(f"{name:<22} {cells:>8,} {registers:>10,} {cells - registers:>8,} {macros:>7} {100.0 * cells / total_cells:>6.1f}%")
print(f"{'Total':<22} {total_cells:>8,} {total_registers:>10,} {total_cells - total_registers:>8,} "
      f"{sum(row[3] for row in rows):>7} {100.0:>6.1f}%")
