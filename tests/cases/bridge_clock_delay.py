# Prints the routed delay of the bridge clock into its global buffer.
def entries(mapping):
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return

net = ctx.nets["bridge_clk$TRELLIS_IO_IN"]
for user in entries(net.users):
    print(f"routed delay {float(ctx.getNetinfoRouteDelay(net, user)):.0f} ps")
