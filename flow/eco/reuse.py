# ---------------------------------------------------------------------------
# reuse.py    Base mapping of modules that the RTL patch leaves alone
# ---------------------------------------------------------------------------
# usage: reuse.py PATCHED_NETLIST BASE_NETLIST RTL_DIR PATCHED_RTL_DIR REPORT

import os
import re
import sys

MODULE = re.compile(r"^module (\\?(\S+?)(?:\$\S+)?) ?\((.*?)\);\n.*?^endmodule\n", re.M | re.S)
DEFINES = re.compile(r"^\s*module\s+(\w+)", re.M)


def fail(message):
    print(f"reuse: error: {message}")
    sys.exit(1)


def modules(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in MODULE.finditer(text):
        found[match.group(1)] = match
    if not found:
        fail(f"no module in {path}")
    return text, found


if len(sys.argv) != 6:
    fail("usage: reuse.py PATCHED_NETLIST BASE_NETLIST RTL_DIR PATCHED_RTL_DIR REPORT")
patched_path, base_path, rtl_dir, patched_rtl_dir, report_path = sys.argv[1:]

# RTL modules whose source file the patch leaves as it is
same, changed = set(), set()
for name in sorted(os.listdir(patched_rtl_dir)):
    if not name.endswith(".sv"):
        continue
    with open(os.path.join(patched_rtl_dir, name)) as handle:
        patched_source = handle.read()
    original = os.path.join(rtl_dir, name)
    source = open(original).read() if os.path.exists(original) else None
    (same if source == patched_source else changed).update(DEFINES.findall(patched_source))
same -= changed

# Synthesis maps every kept module afresh, and ABC can give a module of
# unchanged RTL another structure than in the base, which the cone copy then
# takes for changed logic (a 48-input count took 81 cells). Each such module
# takes the base netlist's mapping, with the same ports.
patched_text, patched_modules = modules(patched_path)
base_text, base_modules = modules(base_path)
lines, pieces, position = [], [], 0
for name, match in sorted(patched_modules.items(), key=lambda item: item[1].start()):
    rtl_module = match.group(2)
    if rtl_module not in same or name not in base_modules:
        lines.append(f"mapped   {name}")
        continue
    base_match = base_modules[name]
    if base_match.group(3) != match.group(3):
        fail(f"{name} has other ports in the base netlist")
    pieces += [patched_text[position:match.start()], base_match.group(0)]
    position = match.end()
    lines.append(f"reused   {name}")
pieces.append(patched_text[position:])

reused = sum(line.startswith("reused") for line in lines)
if reused == 0:
    fail("no module was taken from the base netlist")
with open(patched_path, "w") as handle:
    handle.write("".join(pieces))
with open(report_path, "w") as handle:
    handle.write(f"changed rtl modules  {' '.join(sorted(changed))}\n")
    handle.write(f"modules reused       {reused} of {len(lines)}\n")
    handle.write("\n".join(lines) + "\n")
print(f"reuse: {reused} of {len(lines)} modules taken from the base netlist")
