import re
import sys

netlist, model, wrapper, constraints = sys.argv[1:5]

# ports of the block, as the final netlist declares them
text = open(netlist).read()
module = re.search(r"module\s+bfr_top\s*\((.*?)\);(.*?)\n\s*\n", text, re.S)
if not module:
    sys.exit(f"{netlist}: no module bfr_top header")
names = [name.strip() for name in module.group(1).split(",")]
declarations = [line.strip() for line in module.group(2).splitlines() if re.match(r"\s*(input|output|inout)\b", line)]
declared = {line.rstrip(";").split()[-1] for line in declarations}
if set(names) != declared:
    sys.exit(f"{netlist}: ports {sorted(set(names) ^ declared)} are listed or declared only once")

with open(wrapper, "w") as out:
    out.write(f"module bfr_views_wrapper ({', '.join(names)});\n")
    for line in declarations:
        out.write(f"  {line}\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    out.write(f"  bfr_top u_block (\n    {connections});\nendmodule\n")

# each pin of the model against the clock pins that its arcs name
related = {}
direction = {}
pin = None
for line in open(model):
    if re.match(r'\s*bus\s*\(', line):
        pin = None
        continue
    found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
    if found:
        pin = found.group(1)
        continue
    found = re.match(r'\s*direction\s*:\s*(\w+)', line)
    if found and pin:
        direction[pin] = found.group(1)
    found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
    if found and pin:
        related.setdefault(pin, set()).add(found.group(1))

clocks = {"core_clk": 892.857, "mac_clk": 1562.5}
with open(constraints, "w") as out:
    for clock, period in clocks.items():
        out.write(f"create_clock -name {clock} -period {period} [get_ports {clock}]\n")
    out.write("set_propagated_clock [all_clocks]\n")
    out.write("set_timing_derate -early 0.95 -cell_delay\nset_timing_derate -late 1.05 -cell_delay\n")
    out.write("set_load 5 [all_outputs]\n")
    for pin in sorted(related):
        if pin in clocks:
            continue
        command = "set_output_delay" if direction.get(pin) == "output" else "set_input_delay"
        for index, clock in enumerate(sorted(related[pin])):
            if clock not in clocks:
                sys.exit(f"{model}: pin {pin} is related to {clock}, which is no clock port")
            add = " -add_delay" if index else ""
            out.write(f"{command} 0 -clock {clock}{add} [get_ports {{{pin}}}]\n")
