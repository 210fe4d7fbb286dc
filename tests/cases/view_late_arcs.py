# a timing view with every clock-to-output delay made later by DELAY ns, read as an earliest model that is too late
import re
import sys

delay, source, target = float(sys.argv[1]), sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")
edge = False
table = False
moved = 0
for number, line in enumerate(lines):
    if re.match(r"library \((\w+)\)", line):
        lines[number] = re.sub(r"library \((\w+)\)", r"library (\1_late)", line)
    elif re.match(r"\s*timing\(\)", line):
        edge = False
    elif re.match(r"\s*timing_type : (rising|falling)_edge;", line):
        edge = True
    elif re.match(r"\s*\w+\(", line) and not line.strip().startswith(("values", "index_")):
        table = re.match(r"\s*cell_(rise|fall)\(", line) is not None
    elif edge and table and line.strip().startswith("values("):
        head, values, tail = re.match(r'(\s*values\(")(.*)("\);)$', line).groups()
        lines[number] = head + ",".join(f"{float(value) + delay:.5f}" for value in values.split(",")) + tail
        moved += 1
if moved == 0:
    sys.exit(f"view_late_arcs: {source} has no clock-to-output table")
open(target, "w").write("\n".join(lines))
print(f"{moved} clock-to-output tables of {source} made {delay * 1000:.0f} ps later in {target}")
