Floorplan
=========

The die holds two rows of four banks with the spine between them. The lower row, ``u_bank_0`` to
``u_bank_3`` from west to east, is placed MX and the upper row, ``u_bank_4`` to ``u_bank_7``, is placed R0,
so that the spine-side edge of every bank faces the spine and each row carries its half of the record bus
across its macro band. All sizes below follow from the bank's outline and the routing grid of the kit, and
the floorplan scripts compute them from the bank's abstract when it exists. Figures marked as measured come
from the runs named with them; they rest on the abstract of the placed bank and are estimates until the
flat design is timed.

Bank
----

The bank's core is sized from its cells and macros at the specification's 52% utilization and an aspect
ratio of 2.5:1, long along the record bus, with a margin of four rows (1.08 um) on every side. The die
height is then raised to the next value at which the M6 tracks land on the same pitch after a mirror about
the x axis, so that the mirrored copies in the lower row keep their record bus pins on the top's tracks.

.. list-table:: Bank outline, from the placed bank
   :header-rows: 1

   * - item
     - derivation
     - value
   * - standard cells
     - synthesized netlist after scan swap
     - 1,935 um2
   * - macros
     - 8 x 8.36 x 33.6 um
     - 2,247 um2
   * - core
     - 4,182 um2 / 0.52 at 2.5:1
     - 141.8 x 56.7 um
   * - die
     - core with 1.08 um margins, height on the mirrored M6 pitch
     - 143.964 x 58.912 um

The cell area is that of the synthesized bank, which is below the 21,000 cells (2,310 um2) of the
plan, so the outline is smaller than the planned 148 x 59 um. Every size of the top follows it.

The eight macros stand in a row along the north edge in four facing pairs (key 0 and 1, key 2 and 3,
metadata 0 and 1, link and own), the west macro of each pair placed MY so that both pin edges face the pair's
channel. The row starts 8.1 um from the west core edge, where the record lane registers are fenced in a
column over the macro band, and the four pair channels share what is left of the width (16.69 um each in
the current bank). The band between the macros and the south edge holds the queues, the pipeline and the
free map.

The spine-side pins (requests, credits, grant, clock, reset and test) are on M5 at the middle of the south
edge, every fourth track, appends to the west and releases and grants to the east. The record lane enters on
the west edge and leaves on the east edge on M6 across the macro band, each input bit at the height of its
output bit. The bank's grid ends in M6 straps, symmetric about the die's horizontal centre line, which are
its supply pins.

Top outline
-----------

The banks are placed on a 1.728 um grid in x, the least common multiple of the site width (0.054 um) and
the pitches of M3, M5 and M7 (0.036, 0.048 and 0.064 um), so that the pins and straps of every copy fall on
the top's tracks. The bank pitch is the largest multiple of the grid that keeps the channel at or under the
specification's 12 um. The upper row sits at the top of the core on a multiple of the M6 pitch.

.. list-table:: Top outline, from the bank's abstract
   :header-rows: 1

   * - dimension
     - derivation
     - value
   * - bank pitch
     - floor((143.964 + 12) / 1.728) x 1.728
     - 155.520 um
   * - channel
     - 155.520 - 143.964
     - 11.556 um
   * - end strip
     - 5 x 1.728, room for a row's 261 edge registers beside its bus pins
     - 8.640 um
   * - width
     - 2 x 8.640 + 3 x 155.520 + 143.964, on whole sites
     - 627.804 um
   * - spine
     - 44.64 um asked, upper row on the M6 pitch
     - 44.704 um
   * - height
     - 2 x 58.912 + 44.64 on whole rows, raised to the mirrored M6 pitch
     - 162.592 um

With the planned 148 x 59 um bank the same derivation gives a bank pitch of 158.976 um, channels of
10.976 um and a die of 642.2 x 162.8 um.

The spine's height is set by its east-west wiring (the plan's cross-section of 711 through wires) and not by
its cells. The rows of the top run the whole width, cut by the banks, so the top's cells can sit in the
spine, the channels and the end strips. The lowest row is dropped, because its ground rail lies on the die
edge, where the grid can place no via.

Pins
----

Pins are found by name and placed by side. The record bus pins take their heights from the bank pins that
they meet, read from the placed copies.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - placement
   * - west
     - ingress, ``clk``, ``rst_n``
     - spine height, centred on the spine's middle, alternately on M4 (every fourth track) and M6 (every
       third track), the clock and reset in the middle of the ingress pins
   * - west
     - ``rb_in_*``
     - M6, each bit at the height of the bank pin it meets: data [255:0] and tag [3:0] at ``u_bank_4``,
       data [511:256] and tag [7:4] at ``u_bank_0``, valid at the upper row's valid pin
   * - east
     - dispatch, completion
     - spine height, as on the west
   * - east
     - ``rb_out_*``
     - as on the west, at ``u_bank_7`` and ``u_bank_3``
   * - north
     - configuration, test (115 pins)
     - in the middle channel of the upper row, between ``u_bank_5`` and ``u_bank_6``, alternately on M5
       and M7 tracks clear of the supply straps, so that they run down the channel to the configuration block

Placement regions
-----------------

The spine units are kept in place by regions. The registers of each unit are found by connectivity where
the netlist gives it, and otherwise by the RTL's instance names, which flat synthesis keeps as prefixes of
the register names. Each region then takes the logic that serves its registers alone: a cell joins a region
when every grouped cell on its signal nets (nets of up to 24 pins) belongs to that region, pass by pass
through the logic levels. Cells between regions, such as the lanes' drivers and the hashes shared by
several stops, stay free. With registers alone in the regions, the global placer did not converge (its
overflow stayed between 0.76 and 0.86 for 5,000 iterations, or it fell back to an overflow of 0.25).
The regions guide global placement only, which is wirelength-driven, since its timing- and
routability-driven modes did not converge with them. They are released before the electrical and timing
repair, because repair buffers join no region and the legalizer found no place for 1,297 of them inside
the regions.

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - area
   * - stop of each bank
     - those that drive the bank's spine-side inputs
     - 40 um wide and 10.8 um deep, centred on the bank's clock pin, against its spine-side edge
   * - record bus, west and east
     - the record edge units' own registers, and any others loaded by ``rb_in_*`` or driving ``rb_out_*``
     - the end strips beside both bank rows
   * - west units
     - ingress (merge, hashes, slot assignment) and the append lanes
     - the spine west of the first stops, and between the first column's stops
   * - east units
     - completion, window, dispatch and the release lanes
     - the spine from 100 um west of the last column's stops to the east end, and between those stops
   * - configuration
     - register file, configuration engine and port, reset synchronizers
     - 50 um wide in the upper half of the spine, under the middle channel

Power grid
----------

The top's rows have M1 and M2 rails. M5 straps (0.12 um, in pairs every 5.4 um) lift them. M6 straps (0.288 um,
in pairs) join the M5 straps in three places. The spine has four pairs every 10.8 um, so that it keeps nearly all
of its M6 tracks for signals. Each row's logic band, between the spine and the record bus pins, has four pairs
every 5.4 um, since no signal needs M6 there. One more pair runs along the north edge and one along the south
edge. Over the banks the M6 pairs are cut, and the middle channel of the upper row has none at its north edge,
where the configuration pins are reached. The thin M5 pairs end short of the east edge, since the last pair would stand
over the east spine pins (x 627.4 um), and begin one pitch in from the west edge, since the first (x 0.94 to 1.25 um)
stood over the west spine pins' input buffers, where every detailed route of 0a49d5b left M4 spacing and end-of-line
violations (runs/release_1_2.rst). The rails' via stacks to M5 take at most three cuts a column: the end strips'
wide straps (0.408 um) took eleven, and their 0.4 um landings on M3 at every rail left the cells beneath them no M3
track, where the same routes read M3 spacing violations and shorts to the supplies. The end strips' rails therefore reach M7 through the M6 pairs of the logic
bands and the edges, each 33 um of M5 or less from any row of the strip. M7 straps (0.544 um) cross the whole die,
meet the M6 straps and drop onto the banks' M6 supply pins. M8 and M9 (1.6 um) form the mesh that the chip feeds.

Sign-off loads each bank's power at the bank's centre, at the middle of every one of the bank's M6 supply pins, so
the upper layers are set out from the banks. The M7 and M9 pitches divide the bank pitch of 155.52 um (15 and 7
pairs, 10.368 and 22.217 um). A VDD strap of M7 runs over every bank's centre, with a VSS strap 0.736 um to
either side. The eastern one covers the banks only and leaves the spine's M7 to its signals. M8 has a pair over
every supply row of the banks' pins, VDD over VDD and VSS over VSS (1.1 um apart, on the pins' 5.4 um pitch), so
that each row reaches M8 through its own via arrays. The lower row's pattern continues over the spine up to the
upper row's. The VSS strap of an M9 pair lies over every bank's centre and its VDD strap 3.2 um east of it. Via
arrays above M5 use cut pitches of 0.078 um, and 0.114 um between M8 and M9, for the deck's spacing rules. The
static drop shares the specification's 3% as 0.8% in the bank and 2.2% in the top (Plan, Power).

Routing layers
--------------

The top routes signals on M2 to M7 and the clock on M4 to M7. The banks use M1 to M6, so above a bank the
top has M7 only, and wires between the spine and the north pins run down the middle channel.

Clock
-----

``clk`` enters on the west edge at the spine's middle and runs along the spine, with a tap at each bank
column. Each bank has its clock pin at the middle of its spine-side edge, so both banks of a column are
reached from the same point. Clock wires are estimated with M6's resistance and capacitance. ``cfg_clk``
enters in the north channel and stays within the configuration block.

Spine track use
---------------

The review's target is a global route with no overflow and at most about 85% use of the spine's M4 and
M6 tracks. ``flow/scripts/top_spine_tracks.py`` routes the placed top globally, counts the wires that the
router puts on M4 and M6 across the spine at each bank column and channel, and sets them against the
tracks that the spine offers there, supply straps taken out.

On the placed top of the current RTL (global route after detailed placement, 25% layer adjustment, no
overflow on any layer), the use was as follows. The figures rest on the bank's abstract and are estimates.

.. list-table:: Spine M4 and M6 use, placed top
   :header-rows: 1

   * - cut
     - x (um)
     - M4 used / tracks
     - M6 used / tracks
     - use
   * - bank column 0
     - 80.6
     - 300 / 934
     - 108 / 664
     - 25.5%
   * - channel 0
     - 158.4
     - 351 / 934
     - 122 / 664
     - 29.6%
   * - bank column 1
     - 236.1
     - 314 / 934
     - 137 / 664
     - 28.2%
   * - channel 1
     - 313.9
     - 458 / 934
     - 185 / 664
     - 40.2%
   * - bank column 2
     - 391.7
     - 369 / 934
     - 196 / 664
     - 35.4%
   * - channel 2
     - 469.4
     - 497 / 934
     - 349 / 664
     - 52.9%
   * - bank column 3
     - 547.2
     - 486 / 934
     - 254 / 664
     - 46.3%

The busiest section lies between bank columns 2 and 3, as the plan's cross-section expects, at 52.9% of
the tracks that the supply straps leave. Over the whole die the global route used 49.0% of M2, 44.6% of M4,
36.6% of M6 and 0.6% of M7.

