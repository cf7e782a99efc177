# Clock constraints for out-of-context runs

import os

# constrain each clock net of OOC_CLOCKS (name=MHz, space separated)
wanted = os.environ.get("OOC_CLOCKS", "").split()
if not wanted:
    raise RuntimeError("ooc: OOC_CLOCKS names no clock")

for entry in wanted:
    name, _, mhz = entry.rpartition("=")
    if name not in ctx.nets:
        raise RuntimeError("ooc: clock net %s is not in the design" % name)
    ctx.addClock(name, float(mhz))
    print("ooc: clock %s constrained to %s MHz" % (name, mhz))
