import re
import sys

netlist, register, pin, out = sys.argv[1:5]

text = open(netlist).read()
instance = r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);"


def connection(body, name):
    found = re.search(rf"\.{name}\((.*?)\)\s*(?:,|$)", body, re.S)
    return found.group(1).strip() if found else None


# the register, and the gate that drives its D input
cells = [found for found in re.finditer(instance, text, re.M | re.S) if found.group(2).lstrip("\\").split("$")[0] == register]
if len(cells) != 1:
    sys.exit(f"{netlist}: {len(cells)} registers named {register}")
flop = cells[0]
data = connection(flop.group(3), "D")
if not data:
    sys.exit(f"{netlist}: {flop.group(2)} has no D input")
# hold buffers of the repair (hold<N>) between the gate and the D input are passed through
for _ in range(32):
    drivers = [found for found in re.finditer(instance, text, re.M | re.S) if connection(found.group(3), "Y") == data]
    if len(drivers) != 1:
        sys.exit(f"{netlist}: {len(drivers)} gates drive {data}")
    gate = drivers[0]
    if not re.fullmatch(r"hold\d+", gate.group(2).lstrip("\\").strip()):
        break
    data = connection(gate.group(3), "A")
source = connection(gate.group(3), pin)
if not source:
    sys.exit(f"{netlist}: {gate.group(2)} has no input {pin}")

# an inverter between that input and its net
body = re.sub(rf"\.{pin}\((.*?)\)", f".{pin}(views_bad_net)", gate.group(3), count=1, flags=re.S)
changed = text[:gate.start(3)] + body + text[gate.end(3):]
declaration = re.search(rf"^[ \t]*wire\s+{re.escape(source)}\s*;", changed, re.M)
if not declaration:
    sys.exit(f"{netlist}: no wire declaration of {source}")
changed = changed[:declaration.start()] + " wire views_bad_net;\n" + changed[declaration.start():]
end = changed.rfind("endmodule")
changed = changed[:end] + f"INVx1_ASAP7_75t_R views_bad_inverter (.A({source} ),\n    .Y(views_bad_net));\n" + changed[end:]

open(out, "w").write(changed)
print(f"{out}: input {pin} of {gate.group(2).strip()} ({gate.group(1)}), net {source}, inverted "
      f"in the D cone of {flop.group(2).strip()}")
