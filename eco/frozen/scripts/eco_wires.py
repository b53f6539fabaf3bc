#!/usr/bin/env python3
# ===========================================================================
# eco_wires.py: wires of a metal change against its start
# ===========================================================================
"""Compares the routing of every net in two DEF files and counts the nets
whose wires differ, apart from those the change names. Fails when either file
has no NETS section or a net is missing from one of them."""
import re
import sys


def nets(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_wires: no NETS section in {path}")
    routes = {}
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        wiring = entry.find("+ ROUTED")
        routes[name] = " ".join(entry[wiring:].split()) if wiring >= 0 else ""
    return routes


start, final, listed = sys.argv[1:4]
before, after = nets(start), nets(final)
changed = set(line.strip() for line in open(listed) if line.strip())
changed_def = {name.replace("[", "\\[").replace("]", "\\]") for name in changed} | changed

# The router writes back the wires of nets with a non-default rule without their TAPER
# marks. Their rules here have the default widths, so such a net keeps its shapes.
def shapes(route):
    return route.replace(" TAPER", "")


kept, rerouted, tapers, planned = 0, [], [], 0
for name, route in after.items():
    if name not in before:
        if name not in changed_def:
            sys.exit(f"eco_wires: new net {name} is not in the change's list")
        planned += 1
    elif name in changed_def:
        planned += 1
    elif route == before[name]:
        kept += 1
    elif shapes(route) == shapes(before[name]):
        tapers.append(name)
    else:
        rerouted.append(name)
missing = [name for name in before if name not in after]
if missing:
    sys.exit(f"eco_wires: nets lost: {missing[:10]}")

print(f"nets of the change     {planned}")
print(f"other nets kept        {kept}")
print(f"other nets, TAPER only {len(tapers)} (same shapes, TAPER marks dropped)")
print(f"other nets rerouted    {len(rerouted)}")
for name in rerouted:
    print(f"  rerouted {name}")
