# Pattern toggle placement

# Run by nextpnr-ecp5 with --pre-route. Each pattern toggle flop is moved to
# the nearest legal free flip-flop site around its falling-edge sampler, or
# kept where no free slice is nearer. The crossing check then judges the
# routed delay. The placer does not
# time this 10 MHz to 120/160 MHz crossing, so it left the flop up to 2.7 ns
# of routing away, against the 2.0 ns bound of doc/clocks.rst (runs/pnr-13).

import re

TOGGLE = re.compile(r"pattern_toggle_TRELLIS_FF_Q$")
MAX_DISTANCE = 12


def fail(message):
    print(f"pattern toggle: error: {message}")
    raise RuntimeError(f"pattern toggle: {message}")


def entries(mapping):
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def sampler_of(cell):
    nets = [port.net for name, port in entries(cell.ports) if name == "Q" and port.net is not None]
    if len(nets) != 1:
        return None
    samplers = [user.cell for user in entries(nets[0].users)
                if user.cell.name.endswith("toggle_half_TRELLIS_FF_Q")]
    return samplers[0] if len(samplers) == 1 else None


def driver_of(cell):
    nets = [port.net for name, port in entries(cell.ports) if name == "DI" and port.net is not None]
    if len(nets) != 1 or nets[0].driver.cell is None or nets[0].driver.cell.type != "TRELLIS_COMB":
        return None
    return nets[0].driver.cell


# collect the toggle flops, their inverters and their samplers
pairs = []
for name, cell in ctx.cells:
    if TOGGLE.search(name):
        sampler = sampler_of(cell)
        if sampler is None:
            fail(f"{name} does not drive exactly one toggle_half flop")
        inverter = driver_of(cell)
        if inverter is None:
            fail(f"{name} has no logic cell on its data input")
        pairs.append((cell, inverter, sampler))

if len(pairs) != 2:
    fail(f"found {len(pairs)} toggle flops, expected 2")

# A flop takes its data from the logic cell of its own slice half, so the
# inverter moves with it.
flop_sites = [bel for bel in entries(ctx.getBels()) if ctx.getBelType(bel) == "TRELLIS_FF"]


def logic_site(flop_site):
    return re.sub(r"\.FF(\d)$", r".K\1", flop_site)


# move each toggle flop beside its sampler
for cell, inverter, sampler in pairs:
    target = ctx.getBelLocation(sampler.bel)
    old_sites = (cell.bel, inverter.bel)
    old = ctx.getBelLocation(cell.bel)
    old_distance = abs(old.x - target.x) + abs(old.y - target.y)
    candidates = []
    for bel in flop_sites:
        location = ctx.getBelLocation(bel)
        distance = abs(location.x - target.x) + abs(location.y - target.y)
        if distance <= MAX_DISTANCE and distance < old_distance and ctx.checkBelAvail(bel) and ctx.checkBelAvail(logic_site(bel)):
            candidates.append((distance, location.x, location.y, location.z, bel))
    candidates.sort()

    ctx.unbindBel(old_sites[0])
    ctx.unbindBel(old_sites[1])
    moved = None
    for distance, x, y, z, bel in candidates:
        ctx.bindBel(bel, cell, STRENGTH_USER)
        ctx.bindBel(logic_site(bel), inverter, STRENGTH_USER)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(logic_site(bel), False):
            moved = (distance, x, y)
            break
        ctx.unbindBel(bel)
        ctx.unbindBel(logic_site(bel))

    if moved is None:
        ctx.bindBel(old_sites[0], cell, STRENGTH_USER)
        ctx.bindBel(old_sites[1], inverter, STRENGTH_USER)
        print(f"pattern toggle: {cell.name} kept at ({old.x},{old.y}), {old_distance} tiles from its sampler, "
              f"no nearer legal site within {MAX_DISTANCE} tiles")
        continue
    print(f"pattern toggle: {cell.name} moved from ({old.x},{old.y}) to ({moved[1]},{moved[2]}), "
          f"{moved[0]} tiles from its sampler")
