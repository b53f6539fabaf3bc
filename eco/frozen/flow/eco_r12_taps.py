#!/usr/bin/env python3
# ===========================================================================
# eco_r12_taps.py: nets of release 1.1 that ECO 1.2 taps
# ===========================================================================
"""Finds, in release 1.1's netlist, the nets whose function the loss flag
needs, by exhaustive evaluation over the register outputs that they may
depend on. Each role takes the candidate with the fewest loads; a port net is
never tapped. Writes a Tcl dict of role, net and load count."""
import re
import sys

liberty, netlist, out = sys.argv[1:4]

# Register outputs of the access and the clock monitor, by register name
VARIABLES = {
    "a0": r"u_regs\.access_addr\[0\]", "a1": r"u_regs\.access_addr\[1\]",
    "a2": r"u_regs\.access_addr\[2\]", "a3": r"u_regs\.access_addr\[3\]",
    "a4": r"u_regs\.access_addr\[4\]", "a5": r"u_regs\.access_addr\[5\]",
    "a6": r"u_regs\.access_addr\[6\]", "a7": r"u_regs\.access_addr\[7\]",
    "write": r"u_regs\.access_write", "valid": r"u_regs\.access_valid",
    "wdata3": r"u_regs\.access_wdata\[3\]", "lost": r"u_clkrst\.sys_rx_lost",
}

# Roles and their functions
ADDR_ZERO = "~a7 & ~a6 & ~a5 & ~a4 & ~a3 & ~a2"
ROLES = {
    "valid_n":   "~valid",
    "status_n":  f"~({ADDR_ZERO} & a1 & ~a0)",
    "id_read_n": f"~({ADDR_ZERO} & ~a1 & ~a0 & ~write & valid)",
    "write":     "write",
    "wdata3":    "wdata3",
    "lost":      "lost",
}

# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------
text = open(liberty).read()
functions = {}
for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
    depth, index = 1, match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    pins = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", text[match.end():index]):
        function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
        if function and re.search(r"direction\s*:\s*\"?output", pin.group(2)):
            pins[pin.group(1)] = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
    functions[match.group(1)] = pins


def sequential(cell):
    return not functions.get(cell) or any(key in cell for key in ("dfrbp", "dlh", "dll", "slgcp", "RM_IHP"))


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
source = open(netlist).read()
ports = set()
for match in re.finditer(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);", source, re.M):
    ports.update(name.strip() for name in match.group(1).split(","))
header_end = source.index(");") + 2
instances = []
for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", source[header_end:], re.S | re.M):
    cell, name, connections = match.groups()
    if cell in ("wire", "input", "output", "assign"):
        continue
    pins = {pin: re.sub(r"[\\\s]", "", net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections)}
    instances.append((cell, name.lstrip("\\"), pins))

driver, loads = {}, {}
for index, (cell, name, pins) in enumerate(instances):
    for pin, net in pins.items():
        if not net:
            continue
        if pin in functions.get(cell, {}) or (sequential(cell) and pin in ("Q", "Q_N")) or cell.startswith("sg13g2_tie"):
            driver[net] = (index, pin)
        else:
            loads.setdefault(net, []).append(index)
for net in ports:
    loads.setdefault(net, [])

# Register output nets of the variables
variable_net = {}
for key, pattern in VARIABLES.items():
    found = [pins["Q"] for cell, name, pins in instances
             if "Q" in pins and re.fullmatch(pattern + r"(\$\S*)?", name)]
    if len(found) != 1:
        sys.exit(f"eco_r12_taps: register {pattern} matched {len(found)} instances")
    variable_net[key] = found[0]

# ---------------------------------------------------------------------------
# Exhaustive evaluation
# ---------------------------------------------------------------------------
count = 1 << len(VARIABLES)
mask = (1 << count) - 1
value = {}
for position, key in enumerate(VARIABLES):
    value[variable_net[key]] = sum(1 << pattern for pattern in range(count) if pattern >> position & 1)
pure = {net: True for net in value}


def evaluate(net):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in value:
            stack.pop()
            continue
        if current not in driver:
            value[current], pure[current] = 0, False
            stack.pop()
            continue
        index, pin = driver[current]
        cell, name, pins = instances[index]
        if cell == "sg13g2_tielo" or cell == "sg13g2_tiehi":
            value[current], pure[current] = (0 if cell == "sg13g2_tielo" else mask), True
            stack.pop()
            continue
        if sequential(cell):
            value[current], pure[current] = 0, False
            stack.pop()
            continue
        inputs = {other: pins[other] for other in pins if other != pin and pins[other]}
        missing = [net for net in inputs.values() if net not in value]
        if missing:
            stack.extend(missing)
            continue
        env = {other: value[net] for other, net in inputs.items()}
        value[current] = eval(functions[cell][pin], {}, env) & mask
        pure[current] = all(pure[net] for net in inputs.values())
        stack.pop()
    return value[net]


# Nets within eight gates of the variables
cone, frontier = set(value), list(value)
for level in range(8):
    following = []
    for net in frontier:
        for index in loads.get(net, []):
            cell, name, pins = instances[index]
            if sequential(cell):
                continue
            for pin, other in pins.items():
                if other and other not in cone and driver.get(other, (None,))[0] == index:
                    cone.add(other)
                    following.append(other)
    frontier = following

env = {key: value[variable_net[key]] for key in VARIABLES}
lines = []
for role, expression in ROLES.items():
    target = eval(expression, {}, env) & mask
    candidates = sorted((len(loads.get(net, [])), net) for net in cone
                        if net not in ports and evaluate(net) == target and pure[net])
    if not candidates:
        sys.exit(f"eco_r12_taps: no net computes {role} = {expression}")
    load_count, net = candidates[0]
    print(f"eco_r12_taps: {role:10s} {net} ({load_count} loads; {len(candidates)} candidates)")
    lines.append(f"  {role} {{{net} {load_count}}}")
with open(out, "w") as file:
    file.write("# Generated by flow/eco_r12_taps.py from " + netlist + "\nset eco_r12_taps {\n" + "\n".join(lines) + "\n}\n")
