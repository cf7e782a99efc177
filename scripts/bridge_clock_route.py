# Bridge clock input route

# Run by nextpnr-ecp5 with --pre-route, after the placement. The bridge clock
# pad (PCLKT1_1) reaches its global buffer through general routing, and
# router1 chose that route by congestion: 574 ps on most seeds, 946 ps on
# one, which moved the bridge input capture by 0.372 ns and cost the hold
# budget of doc/timing_budgets.rst (runs/release-2.0.md). This script finds
# the route of least delay from the pad to the buffer input, binds it and
# locks it, so that every seed has the same clock insertion. It fails when
# the net is not a pad driving one buffer or no route within LIMIT_PS exists.

import heapq

PORT = "bridge_clk"
LIMIT_PS = 600.0


def fail(message):
    print(f"bridge clock route: error: {message}")
    raise RuntimeError(f"bridge clock route: {message}")


def entries(mapping):
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


pads = [cell for name, cell in entries(ctx.cells) if cell.type == "TRELLIS_IO" and name.split("$")[0] == PORT]
if len(pads) != 1:
    fail(f"found {len(pads)} pads of {PORT}, expected 1")
pad = pads[0]
nets = [port.net for name, port in entries(pad.ports) if name == "O" and port.net is not None]
if len(nets) != 1:
    fail(f"the pad of {PORT} drives no net")
net = nets[0]
users = list(entries(net.users))
if len(users) != 1 or users[0].cell.type != "DCCA" or users[0].port != "CLKI":
    fail(f"net {net.name} must drive exactly one global buffer input, it drives {len(users)} loads")
buffer = users[0].cell
if pad.bel is None or buffer.bel is None:
    fail("the pad or its global buffer is not placed")
if any(True for _ in entries(net.wires)):
    fail(f"net {net.name} is already routed")

source = ctx.getBelPinWire(pad.bel, "O")
sink = ctx.getBelPinWire(buffer.bel, "CLKI")

# least-delay search over free wires and pips
best = {source: 0.0}
through = {}
queue = [(0.0, source)]
while queue:
    delay, wire = heapq.heappop(queue)
    if delay > best.get(wire, float("inf")):
        continue
    if wire == sink or delay > LIMIT_PS:
        break
    for pip in entries(ctx.getPipsDownhill(wire)):
        if not ctx.checkPipAvail(pip):
            continue
        following = ctx.getPipDstWire(pip)
        if not ctx.checkWireAvail(following):
            continue
        total = delay + ctx.getPipDelay(pip).maxDelay()
        if total < best.get(following, float("inf")):
            best[following] = total
            through[following] = pip
            heapq.heappush(queue, (total, following))

if sink not in through or best[sink] > LIMIT_PS:
    fail(f"no route from {pad.bel} to {buffer.bel} within {LIMIT_PS:.0f} ps")

pips = []
wire = sink
while wire != source:
    pips.append(through[wire])
    wire = ctx.getPipSrcWire(through[wire])
pips.reverse()

ctx.bindWire(source, net, STRENGTH_LOCKED)
for pip in pips:
    ctx.bindPip(pip, net, STRENGTH_LOCKED)
print(f"bridge clock route: {len(pips)} pips from {pad.bel} to {buffer.bel}, {best[sink]:.0f} ps, locked")
