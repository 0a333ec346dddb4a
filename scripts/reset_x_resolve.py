#!/usr/bin/env python3
# ============================================================================
# reset_x_resolve.py : own-state resolution of reconvergent netlist flops
# ============================================================================

# Usage: scripts/reset_x_resolve.py <design.v> <cells.v> <resolve.sv>

import re
import sys

design_file, cells_file, out_file = sys.argv[1:4]

# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------

outputs    = {}
sequential = set()
cells_text = open(cells_file).read()
for match in re.finditer(r"^module\s+(\w+)\((.*?)\);(.*?)^endmodule", cells_text, re.S | re.M):
    name, body = match.group(1), match.group(3)
    outputs[name] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
    if re.search(r"always\s*@\s*\(\s*(posedge|negedge)", body):
        sequential.add(name)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

instances = {}
driver    = {}
design    = open(design_file).read()
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", design, re.S | re.M):
    cell, inst, body = match.groups()
    if cell in ("module", "input", "output", "wire"):
        continue
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body))
    instances[inst] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs.get(cell, ()):
            driver[net] = inst

# ----------------------------------------------------------------------------
# Flops whose own output reaches their D pin on two or more paths
# ----------------------------------------------------------------------------

# Only such a flop can have a next state that is unknown from its own
# unknown output alone. A cone too large to count is kept.
CONE_LIMIT = 4000


def paths_to_self(state_net, d_net):
    counts = {}
    visited = 0
    stack = [(d_net, False)]
    while stack:
        net, expanded = stack.pop()
        if net in counts and not expanded:
            continue
        if net == state_net:
            counts[net] = 1
            continue
        inst = driver.get(net)
        if inst is None:
            counts[net] = 0
            continue
        cell, pins = instances[inst]
        if cell in sequential or cell not in outputs:
            counts[net] = 0
            continue
        inputs = [n for p, n in pins.items() if p not in outputs[cell] and n]
        if expanded:
            counts[net] = min(2, sum(counts.get(n, 0) for n in inputs))
            continue
        visited += 1
        if visited > CONE_LIMIT:
            return 2
        stack.append((net, True))
        stack.extend((n, False) for n in inputs if n not in counts)
    return counts.get(d_net, 0)


flops = []
for inst, (cell, pins) in instances.items():
    if not re.match(r"(SDF|DFF)[HL]", cell) or "D" not in pins:
        continue
    state = "IQ" if "Q" in pins else "IQN"
    if paths_to_self(pins.get("Q", pins.get("QN")), pins["D"]) >= 2:
        flops.append((inst, cell, state))

# ----------------------------------------------------------------------------
# Resolution module
# ----------------------------------------------------------------------------

with open(out_file, "w") as out:
    out.write("module reset_x_resolve;\n  bit busy;\n  logic low, high;\n  int resolved;\n\n")
    for inst, cell, state in flops:
        flop  = "reset_x_tb.dut." + inst + " "
        name  = inst.lstrip("\\")
        edge  = "negedge" if re.match(r"(SDF|DFF)L", cell) else "posedge"
        load  = "low" if state == "IQ" else "~low"
        scan  = f" && {flop}.SE === 1'b0" if cell.startswith("SDF") else ""
        out.write(f"""  always @({edge} {flop}.CLK) if ($isunknown({flop}.{state}) && $isunknown({flop}.D){scan}) begin
    #0 while (busy) @(negedge busy);
    busy = 1;
    force {flop}.{state} = 1'b0;
    #0 low = {flop}.D;
    force {flop}.{state} = 1'b1;
    #0 high = {flop}.D;
    force {flop}.{state} = 1'bx;
    release {flop}.{state};
    if (!$isunknown(low) && low === high) begin
      {flop}.{state} <= {load};
      resolved++;
      if (resolved <= 20) $display("reset_x: %0.3f ns, {name} loads %b from either state", $realtime / 1000.0, low);
    end
    #0 busy = 0;
  end
""")
    out.write('\n  final if (resolved) $display("reset_x: %0d loads resolved from a flop\'s own unknown state", resolved);\n')
    out.write("endmodule\n")
print(f"reset_x_resolve: {len(flops)} flops with a reconvergent path from their own output")
