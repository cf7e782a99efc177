# Unused carry outputs
#
# Run inside nextpnr-ecp5 with --pre-pack. Yosys leaves the carry output of
# the last CCU2C of every chain on a net with no load, and the packer then
# adds a whole CCU2C to bring that carry out to the fabric. Disconnecting
# the unused outputs first saves about 1,500 CCU2C in this design.


def entries(mapping):
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


# find carry outputs without a load
unused = []
for name, cell in ctx.cells:
    if cell.type != "CCU2C":
        continue
    for port_name, port in entries(cell.ports):
        if port_name == "COUT" and port.net is not None and len(port.net.users) == 0:
            unused.append(name)

for name in unused:
    ctx.disconnectPort(name, "COUT")

print(f"carry outputs: disconnected {len(unused)} unused")
