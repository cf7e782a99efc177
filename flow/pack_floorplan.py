# Packing with the floorplan applied
#
# Run with nextpnr-ecp5 --run. Packs the design and binds the lane block
# RAMs as the place-and-route flow does, so a floorplan that no longer
# matches the netlist fails here and not at the start of a long run.

exec(open("scripts/carry_outputs.py").read())
ctx.pack()
exec(open("scripts/floorplan.py").read())
