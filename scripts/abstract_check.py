# ----------------------------------------------------------------------------
# abstract_check.py : reserved M7 tracks open in the abstract
# ----------------------------------------------------------------------------
# The chip routes its buses on every third M7 track over the block, so no obstruction or pin of the
# abstract may touch one of those tracks. Arguments: abstract LEF, technology LEF.
import re
import sys

RESERVED_PERIOD = 3
abstract_path, tech_path = sys.argv[1:3]

tech = open(tech_path).read()
layer = re.search(r"^LAYER M7\b(.*?)^END M7", tech, re.S | re.M).group(1)
width = float(re.search(r"^\s*WIDTH ([\d.]+)", layer, re.M).group(1))
pitch = float(re.search(r"^\s*PITCH ([\d.]+)", layer, re.M).group(1))
# the flow's M7 tracks start half a wire from the die's edge
offset = width / 2
step = RESERVED_PERIOD * pitch

shapes = []
layer_name = None
for line in open(abstract_path):
    match = re.match(r"\s*LAYER (\S+)", line)
    if match:
        layer_name = match.group(1)
        continue
    match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
    if match and layer_name == "M7":
        shapes.append(tuple(float(value) for value in match.groups()))

if not re.search(r"^MACRO ", open(abstract_path).read(), re.M):
    sys.exit(f"abstract check: no macro in {abstract_path}")

blocked = []
for x1, y1, x2, y2 in shapes:
    first = int((x1 - offset) // step) - 1
    for index in range(first, first + int((x2 - x1) / step) + 3):
        center = offset + index * step
        if center - width / 2 < x2 - 1e-6 and center + width / 2 > x1 + 1e-6:
            blocked.append((x1, y1, x2, y2))
            break

print(f"abstract check: {len(shapes)} M7 shapes, {len(blocked)} on reserved tracks")
if blocked:
    for shape in blocked[:5]:
        print("  on a reserved track: %.3f %.3f %.3f %.3f" % shape)
    print("ABSTRACT CHECK FAIL")
    sys.exit(1)
print("ABSTRACT CHECK PASS")
