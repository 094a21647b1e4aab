# ----------------------------------------------------------------------
# handoff_check_gds.py
# GDS held to the abstract and the physical netlist
# ----------------------------------------------------------------------
#
# klayout -zz -rd gds=FILE -rd lef=FILE -rd netlist=FILE -r scripts/handoff_check_gds.py

import re
import sys

import pya

failures = 0


def verdict(name, ok, detail):
    global failures
    print("%s %-16s %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


def finish():
    print("END failures %d" % failures)
    sys.stdout.flush()
    sys.exit(1 if failures else 0)


layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    verdict("gds_read", False, "%s: %s" % (gds, str(error).splitlines()[0]))
    finish()

tops = [cell.name for cell in layout.top_cells()]
verdict("gds_read", tops == ["bonny_jta"], "%s, top cells %s, %d cells" % (gds, tops, layout.cells()))
if tops != ["bonny_jta"]:
    finish()
top = layout.cell("bonny_jta")

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The block's extent is the SIZE of its abstract
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(lef).read(), re.M)
box = top.dbbox()
if size is None:
    verdict("gds_outline", False, "no SIZE in %s" % lef)
else:
    width, height = float(size.group(1)), float(size.group(2))
    ok = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 \
        and abs(box.right - width) < 1e-3 and abs(box.top - height) < 1e-3
    verdict("gds_outline", ok, "extent %.3f %.3f %.3f %.3f um, abstract %.3f x %.3f um"
            % (box.left, box.bottom, box.right, box.top, width, height))

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# Every master of the physical netlist has a layout, except the kit's
# fakeram and fakeregfile macros, which it ships without one and which
# LVS takes as black boxes
masters = set()
for line in open(netlist):
    match = re.match(r"^\s+([A-Za-z_]\w*)\s+\\?\S+\s*\(", line)
    if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
        masters.add(match.group(1))
missing = []
empty = []
for master in sorted(masters):
    index = layout.cell_by_name(master)
    cell = layout.cell(index) if index is not None else None
    if cell is None:
        missing.append(master)
    elif cell.bbox().empty():
        empty.append(master)
unexpected = [name for name in missing + empty if not name.startswith("fake")]
verdict("gds_cells", len(masters) > 0 and not unexpected,
        "%d masters in the netlist, no cell: %s, empty cell: %s"
        % (len(masters), " ".join(missing) or "none", " ".join(empty) or "none"))

finish()
