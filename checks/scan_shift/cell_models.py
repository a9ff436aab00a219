#!/usr/bin/env python3
"""usage: cell_models.py KIT_MODEL_DIR OUT_DIR [MODULE_WITH_OWN_MODEL ...]"""
import pathlib
import re
import sys

source_dir = pathlib.Path(sys.argv[1])
target_dir = pathlib.Path(sys.argv[2])
replaced = set(sys.argv[3:])

# the scan flip-flops get a clock-to-output delay of their own, because the kit's models
# switch in zero time and a flop behind a longer clock branch would take its neighbour's new value
scan_flop = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule
"""
scan_flops = [f"SDFHx{drive}_ASAP7_75t_{vt}" for drive in range(1, 5) for vt in ("R", "L", "SL")]
target_dir.mkdir(parents=True, exist_ok=True)

module_pattern = re.compile(r"^\s*module\s+(\w+).*?^\s*endmodule\b", re.S | re.M)
primitive_pattern = re.compile(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", re.S | re.M)

# the files repeat their primitives, so each is written once
primitives = {}
modules = []
for path in sorted(source_dir.glob("*.v")):
    if path.name == "dff.v":
        continue
    text = path.read_text()
    for match in primitive_pattern.finditer(text):
        primitives.setdefault(match.group(1), match.group(0))
    for match in module_pattern.finditer(text):
        if match.group(1) not in replaced and not match.group(1).startswith("SDFH"):
            modules.append(match.group(0))

written = [target_dir / "primitives.v"]
written[0].write_text("\n".join(primitives.values()) + "\n")
body = "\n".join(modules) + "\n"
for vt in ("R", "L", "SL"):
    target = target_dir / f"cells_{vt}.v"
    target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body))
    written.append(target)

written.append(target_dir / "scan_flops.v")
written[-1].write_text("".join(scan_flop.format(name=name) for name in scan_flops))

for target in written:
    print(target)
