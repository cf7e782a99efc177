# Moves the bridge clock's global buffer to the site that the full design
# gets from the packer (X67/Y0/TDCC1), before scripts/bridge_clock_route.py.
import re

def entries(mapping):
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return

SITE = "X67/Y0/TDCC1"
for name, cell in entries(ctx.cells):
    if cell.type == "DCCA" and re.search(r"bridge_clk", name):
        if cell.bel != SITE:
            ctx.unbindBel(cell.bel)
            ctx.bindBel(SITE, cell, STRENGTH_USER)
        print(f"buffer at {cell.bel}")
