Floorplan
=========

The floorplan places every unit of the image in a region of the die chosen
from its pins. The pulser channels and the transmit sequencer sit in a band
under the top edge, over the pulser pads of banks 0 and 1. The bridge, the
register master and the log compression sit under the bridge pads of bank 1.
Front ends 0 and 1 take a strip at the left edge beside their LVDS pads in
banks 7 and 6, and front ends 2 and 3 the same strip at the right edge. The
memory sides sit below the strips beside the SDRAM command pads, and the
shared memory control at the bottom centre between them. The engine, with
its lane RAMs and multipliers, takes the rest of the die between these
regions.

``scripts/floorplan.py`` applies the floorplan inside nextpnr-ecp5 before
placement. It binds the lane block RAMs and every multiplier to a site,
sizes each region from the cells of its unit in the packed netlist, and
constrains the unit's logic cells (``TRELLIS_COMB``, ``TRELLIS_FF`` and
``TRELLIS_RAMW``) to it. ``make pnr`` runs it with ``--pre-place``, and
``make pack`` runs it after packing through ``flow/pack_floorplan.py``, so a
floorplan that no longer matches the netlist fails in CI and not at the start
of a long run.

Coordinates
-----------

Regions are given in nextpnr tile coordinates. The logic tiles of the
LFE5U-85F are columns 2 to 124 and rows 2 to 93, except rows 10, 34 and 58,
which hold the multipliers, and rows 22, 46, 70 and 82, which hold the block
RAMs. A logic tile has 8 ``TRELLIS_COMB`` sites, 8 ``TRELLIS_FF`` sites and
one ``TRELLIS_RAMW`` site. Row 0 is the top edge (banks 0 and 1), column 0
the left edge (banks 7 and 6).

Regions
-------

The figures below are the floorplan output of ``make pack`` for the
synthesized netlist of the RTL of ``2351ddb``, with the reset copies, the
pulser groups and the memory split. A region that contains another is
checked with the cells of both, so the transmit band is given with and
without the pulser groups inside it.

.. list-table:: Units, regions and logic sites
   :header-rows: 1

   * - Unit
     - Region (columns, rows)
     - ``TRELLIS_COMB`` used / available
     - ``TRELLIS_FF`` used / available
   * - Pulser channels 0 to 9
     - 2 to 25, 2 to 9
     - 214 / 1,536
     - 192 / 1,536
   * - Pulser channels 10 to 18
     - 26 to 46, 2 to 9
     - 192 / 1,344
     - 174 / 1,344
   * - Pulser channels 19 to 27
     - 47 to 67, 2 to 9
     - 192 / 1,344
     - 174 / 1,344
   * - Pulser channels 28 to 31
     - 112 to 124, 2 to 9
     - 86 / 832
     - 84 / 832
   * - Transmit sequencer
     - 2 to 67, 2 to 9
     - 676 (1,274 with pulser groups 0 to 2) / 4,224
     - 618 (1,158 with pulser groups 0 to 2) / 4,224
   * - Bridge, register master, log compression
     - 68 to 111, 2 to 9
     - 2,013 / 2,816
     - 1,356 / 2,816
   * - Front ends 0 and 1
     - 2 to 17, 11 to 69
     - 4,391 / 7,040
     - 5,215 / 7,040
   * - Front ends 2 and 3
     - 108 to 124, 11 to 69
     - 4,740 / 7,480
     - 5,293 / 7,480
   * - Memory side A
     - 2 to 4, 71 to 93
     - 218 / 528
     - 276 / 528
   * - Memory side B
     - 122 to 124, 71 to 93
     - 219 / 528
     - 272 / 528
   * - Memory control
     - 52 to 74, 71 to 93
     - 2,934 / 4,048
     - 2,456 / 4,048
   * - Engine
     - the other 7,018 logic tiles
     - 46,101 / 56,144
     - 49,583 / 56,144

The bridge region also holds 42 of its 352 ``TRELLIS_RAMW`` sites, memory
control 51 of 506 and the engine 423 of 7,018. In all, 128,185 of the 131,959
logic cells are constrained, and 3,774 are left free.

Block RAMs and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's four line-store RAMs and its rotation table are placed side by
side in one block RAM row (rows 22, 46, 70 and 82), lanes 0 to 15 in the left
half and 16 to 31 in the right half, four lanes to a half row from the centre
outward. Each lane's three multipliers take the nearest free sites of the
multiplier row beside its RAMs. The two multipliers of each conditioning
slice go to the die edge of its front end, in row 34 for front ends 0 and 2
and row 58 for front ends 1 and 3, the rows nearest their pads. They are
bound before the lanes, so the outer lanes do not take the edge sites.

The site choice of the lane RAMs and of the slice multipliers is in
``scripts/floorplan_sites.py``, which the floorplan shares with the
out-of-context runs. There ``flow/ooc/bind.py`` binds the line-store RAMs of
the ``frontend`` and ``line_store`` units, and the slice multipliers of
``frontend``, to the same sites as in the whole design (see
``runs/ooc-units.md``). The rotation tables are not part of either unit, so
the fifth site of each lane stays empty. Either script stops with an error
when a lane has other RAMs than its four line-store RAMs (and its rotation
table in the whole design), or when the multipliers of a slice are not two.

The 17 memory-clock FIFO and buffer RAMs are bound to the free sites nearest
a target each, the RAMs of one FIFO side by side, because the placer left
one of them 40 to 90 tiles from its logic on every seed of ``runs/pnr-15``.

.. list-table::
   :header-rows: 1

   * - RAMs
     - Target (x, y)
   * - ``image_memory.side_a`` (prefetch and write-back)
     - left edge, row 22
   * - ``image_memory.side_b`` (prefetch and write-back)
     - right edge, row 22
   * - ``log_output.group_buffer`` (four)
     - (95, 22)
   * - ``image_memory.read_out``
     - (42, 22)
   * - ``image_memory.cine_fifo``
     - (15, 22)
   * - ``image_memory.pixel_fifo``
     - (35, 46)
   * - ``image_memory.cine_out_fifo``
     - (82, 46)

Each frontend side's oscillator table RAM (``receive_frontend.side[k].lookup``)
is then bound to the free site nearest its die edge in row 46, the RAM row
between the multiplier rows of its slices. The lane RAMs and the memory RAMs
are bound first, so the tables take none of their sites. The phase register
drives the table's read address directly, and the placer put the index
register that the address register replaces in the middle of the die on
every seed of ``runs/pnr-16``.

The two event tables (``event_sequencer.table_ram``) are bound last, each to
the free site nearest the middle of the top edge. Their output runs to the
shadow registers of the pulser groups. The top RAM row is full and the
free sites of row 46 lie far from the middle, so the tables take (49, 70)
and (75, 70). Left to the placer they went anywhere in rows 70 and 82, and
on seed 3 of ``runs/pnr-23`` the route from (102, 82) missed the transmit
clock. The engine registers' block RAM is placed by nextpnr.

Bound flops
~~~~~~~~~~~

A few flops and one LUT are bound before placement because the placer put them where a
single route missed its clock.

.. list-table::
   :header-rows: 1

   * - Flops
     - Tiles
     - Reason
   * - each pattern toggle flop and its inverter, the falling-edge sampler and the first rising-edge stage of its ``pattern_phase``
     - three neighbouring tiles of one row, (69 to 71, 27) for transmit and (71 to 73, 37) for the frontend
     - the sampler to the first stage is a half-period path (``runs/pnr-14``)
   * - the pulser clear's copy of the transmit reset (``reset_tree.copy[4]``) and the LUT that joins it with the safety force-off
     - (64, 12)
     - they drive the clear's reset logic under the top edge (``runs/pnr-16``, ``runs/pnr-19``)

A tile takes flops of one clock and edge only, so the toggle flop, the
sampler and the first stage each need a tile of their own. ``make pack``
checks that every binding above was made.

Sizing
------

Each region is anchored at its pads and grown one column or row at a time
until its unit fills at most 77% of each logic site type. The script stops
with an error when a unit does not fit at 77% anywhere along its growth, and
when any region, with the units inside it, is above 90% of a site type.
Above 90% the static placer keeps spreading instead of reporting that it
cannot legalise. It also stops when a unit matches no cell, which means that
its hierarchy was renamed.

.. list-table:: Anchors
   :header-rows: 1

   * - Region
     - Fixed edges
     - Grows
     - Reason
   * - Pulser groups
     - rows 2 to 9, columns of the group's pads
     - no
     - channel ``c`` drives ``pulser_ctrl`` bits ``2c`` and ``2c + 1``. The pads of channels 0 to 9 are in columns 4 to 24, 10 to 18 in 27 to 45, 19 to 27 in 47 to 65 and 28 to 31 in 114 to 121
   * - Transmit sequencer
     - rows 2 to 9, columns 2 to 67
     - no
     - over the pulser groups left of the bridge (channels 0 to 27), which hold most of the delay shadow loads
   * - Bridge
     - columns 68 to 111, from row 2
     - downward
     - the bridge pads are in columns 69 to 110, the widest gap between two pulser groups
   * - Front ends
     - rows 11 to 69, from the die edge
     - inward
     - the LVDS pads are in rows 20 to 71 on both sides
   * - Memory sides
     - rows 71 to 93, from the die edge, at least 3 columns
     - inward
     - the SDRAM command and address pads are in rows 74 to 89
   * - Memory control
     - rows 71 to 93, centred on column 63
     - both ways
     - between both memory sides
   * - Engine
     - every logic tile not in another region
     - no
     - the lane RAMs and multipliers span the die

Units
-----

The first rule that matches a cell name gives its unit. Rules match
hierarchy prefixes, never generated flop names, so register copies made
inside a unit (per group, per side or per reset) follow it. The rules are in
``scripts/floorplan_units.py``, which the floorplan and the placement picture
share.

.. list-table:: Hierarchy rules, in order
   :header-rows: 1

   * - Hierarchy prefix
     - Unit
   * - ``event_sequencer.pulsers.channel[c]``
     - pulser group of channel ``c``
   * - ``event_sequencer.pulsers.group[g]``, ``event_sequencer.pulsers.clear_sync.copy[g]``
     - pulser group ``g``, except clear copy 4 (the timer's), which goes to the transmit sequencer
   * - ``event_sequencer.fe_spi``, ``event_sequencer.mux_spi``, ``event_sequencer.pin[i]``
     - free
   * - ``event_sequencer``
     - transmit sequencer
   * - ``receive_frontend.capture.g_front_end[f]``, ``receive_frontend.hold[f]``
     - front ends of side ``f / 2``
   * - ``receive_frontend.slice[s]``
     - front ends of side ``s / 4``
   * - ``receive_frontend.store``
     - engine
   * - ``image_memory.side_a``, ``image_memory.reset_side_a``
     - memory side A
   * - ``image_memory.side_b``, ``image_memory.reset_side_b``
     - memory side B
   * - ``image_memory``
     - memory control
   * - ``host_bridge``, ``log_output``
     - bridge
   * - ``beamformer_engine``
     - engine

Cells that match no rule stay free. These are the register crossings, the
clock and reset unit, the per-unit reset copies at the top level, the safety
watchdog, the capture control, the SPI shifters and their pin flops, which
belong at the bottom bank, and the few cells that Yosys names after a
top-level port. Note that the 384 hold-word flops of the frontend are free
too. They are written inside the ``hold[f]`` blocks, but Yosys names them
after ``hold_words``, which is declared in the frontend itself.

The packer clusters every carry chain, every flop with the LUT that drives
its data input, and every distributed RAM with its write port, and nextpnr
cannot legalise a cluster whose cells lie in two regions. Yosys names a LUT
after its output net, which can belong to another unit, so 362 flops of this
netlist are driven by a LUT whose name gives another unit or none. The floorplan
therefore gives every cluster the unit of most of its named cells, and
leaves it free on a tie (282 clusters of this netlist). This also places the
CCU2C that the packer adds at the start of a chain, which has no hierarchy in
its name, with its chain.

Note that the line store's fabric logic stays with the engine. Its write
registers are fed from the output registers of the conditioning slices,
which sit in the front-end strips, and each drives the RAMs of one channel.
The rest of it is the engine-clock read side of the lane RAMs. Each memory side holds its command copy, write data, read
capture, adder and FIFO pointers, about 500 logic cells. The ``g_dq`` flops
of its pads are packed into the I/O cells and take no logic site.

Placement
---------

The static placer (``--placer static``) tests the regions when it legalises
a cell, which it places on a free site of its region near the place that the
spreading gave it. The annealing refinement that follows keeps every cell in its
region. A small design of 1,338 logic cells constrained to one region of 16
by 12 tiles was placed with all of them inside by the static and the heap
placer, and the annealing placer (``--placer sa``) left 96 outside.

Note that a cluster split between two regions can never be legalised. With
the first rules, a front-end LUT clustered with a flop of the other side
stopped the heap placer with "Unable to find legal placement", and the
static placer stayed in its strict legalisation for 52 minutes without
ending (``runs/pnr-10``). With every cluster in one region the static
placer legalises within 15 minutes, but at 1,139,246 HPWL on seed 1 against
665,434 without regions, and no seed with the unit regions has been routed
yet. The clocks of ``runs/pnr-09`` are still the figures of record.

Routed placement
----------------

The picture shows seed 1 of the netlist of ``47125b8`` routed without the
unit regions, the placement behind the clocks of ``runs/pnr-09`` seed 1
(conditioning 89.0, transmit 109.0, memory 88.6 MHz), with the outlines of
the regions drawn over it. Each tile has the colour of the unit with most
cells in it, by the hierarchy rules alone. Front ends 2 and 3 sit in the
middle of the right half, far from their pads, the memory control is spread
over the upper half of the die, and part of front ends 0 and 1 lies in the
pulser band.

.. image:: floorplan-seed1.png
   :alt: Placement of seed 1 by unit, with the unit regions outlined

Checks
------

Before packing, ``make pack`` runs ``scripts/check_rule_names.py`` on the
synthesized netlist. It takes about 6 s and fails in any of these cases:

- a pattern of ``constraints/crossings.csv`` (clock, launch, sink or
  synchronizer) names no cell on the clocks of its own rule,
- a rule of ``scripts/floorplan_units.py`` is the first match of no logic
  cell, or a unit gets no cell,
- the channel groups that the ``group[g]`` copy flops of ``pulser_outputs``
  feed differ from ``PULSER_GROUPS``, or two groups share a copy flop,
- the pins of one group span two banks or lie between the pins of another
  group (``constraints/pins.csv`` and the Trellis pin database).

The check names cells as the routed dump of ``make pnr`` does. The netlist
and the dump share the names of flops, LUTs and nets. nextpnr splits a carry
cell or a distributed RAM into cells with a suffix, which prefix rules still
match, and names an I/O register after its pad (``fe_data_p[0]$tr_io$IOL``),
which the check derives from the pad that the register drives or samples. A
rule that names only a cell that nextpnr adds, such as a global buffer, would
fail the check although the routed check could match it. No rule does so.
The check cannot tell whether a matched launch and sink form an actual
crossing path, which only the routed crossing check finds.

``make pack`` then fails unless the floorplan output contains these lines:

- ``floorplan: placed 160 block RAMs``,
- ``floorplan: placed 112 multipliers``,
- ``floorplan: constrained N logic cells to 12 regions`` with N of at least
  10,000.

The third line fails for a floorplan that constrains no cell. A floorplan
whose rules match no cell of some unit stops earlier with "no logic cell
matches the units". ``tests/test_floorplan.py`` checks the unit rules on
names of every unit, the growth of a region to 77%, a unit that cannot fit,
a region without the site type that a unit needs, two nested regions that
fit alone but not together, and the placement picture.
``tests/test_rule_names.py`` runs the name check on a small netlist, once
clean and once with each of the faults above planted.
``tests/test_floorplan_sites.py`` checks the lane sites from the centre of
a row outward, the empty rotation slot of the out-of-context binding, and
the errors for a lane with missing RAMs and for a row too short for a lane.

Placement picture
-----------------

You can draw any routed seed of ``make pnr`` with
``scripts/placement_picture.py``. It reads the routed dump, colours each tile
by the unit that has the most cells in it and outlines the regions of the
floorplan output, which ``make pnr`` keeps in ``floorplan.txt``. A PNG of
the full design is about 70 kB::

    python3 scripts/placement_picture.py build/pnr/seed1/routed_design.json \
        build/pnr/seed1/units.svg --regions build/pnr/seed1/floorplan.txt --title "seed 1"
    rsvg-convert build/pnr/seed1/units.svg -o build/pnr/seed1/units.png
