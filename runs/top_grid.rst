Top grid: static IR of candidate grids on the fifth route's database
=====================================================================

The fifth top route (runs/top_route_5.rst) failed sign-off's static IR check against the top's 2.2% share:

.. code-block:: text

   drop/VDD  3.1226 % (at most 2.2), 21.9 mV at input828 (0.243, 161.19)
   drop/VSS  3.3716 % (at most 2.2), 23.6 mV at u_bank_4 (80.622, 133.072)

Each candidate grid was built on a copy of that run's routed database, the one on which its grid and IR checks
were run. The supply nets' special wires and pins were removed and the grid commands of the candidate's
``flow/txs_top/pdn.tcl`` run again, as the grid stage runs them. The signal wires stayed as routed, so the new
supply shapes may cross them, and these runs judge no short, spacing or access. The drop was solved with
OpenROAD's ``analyze_power_grid`` in sign-off's set-up: the instance powers of that run's power check (each bank
at 45.3 mW), the kit's layer and via resistances, and each net's M9 pin shapes as ideal sources. On the fifth
route's own grid this gives 3.12% on VDD and 3.37% on VSS, as sign-off read, and the grid rebuilt from the
unchanged script equals the routed one shape for shape. Every figure below is an estimate on that placement.

Causes
------

The current and voltage tables of the fifth route showed three causes.

- Sign-off attaches a bank's load at the middle of each of the bank's 21 M6 supply pins, all on the bank's
  centre column. The VDD strap of M7 lay over that column, but the VSS strap lay 0.736 um west of it, so the
  VSS current crossed that length of each 0.288 um pin (0.97 ohm).
- M7 is 0.74 ohm/um, and M8 had one pair every 20.7 um, so the current left through the rows under an M8
  strap: at ``u_bank_4`` the three VSS rows under M8 carried 11.7, 11.0 and 8.1 mA to the west strap, of
  64.7 mA. The VDD array at the centre carried 18.0 mA.
- The end strips' rows reached the mesh only through M5, 58 um from the strips' corners down to the spine's
  M6 straps, since the record bus takes every M6 track over the strips' bus bands.

Candidates
----------

Each candidate adds to the one above it unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - candidate
     - reason
     - worst VDD
     - worst VSS
   * - fifth route's grid
     - starting point
     - 3.12%, west strip corner (0.24, 161.19)
     - 3.37%, ``u_bank_4`` centre
   * - A: M6 pairs every 5.4 um in the rows' logic bands, between the spine and the bus pins
     - the strips' M5 runs end at a band 33 um from the corners; no signal used M6 in the bands
     - 1.82%, west strip corner
     - 3.37%, ``u_bank_4`` centre
   * - B1 alone, on the fifth route's grid: M8 pairs over every supply row of the banks
     - every row reaches M8 through its own via arrays
     - 2.95%, west strip corner (banks 0.39%)
     - 2.95%, west strip corner (banks 1.54%)
   * - A and B1
     - both causes at once
     - 1.57%, west strip corner
     - 1.55%, west strip corner (banks 1.54%)
   * - B2: a second VSS strap of M7 0.736 um east of each bank's centre
     - halves the pin's resistance to VSS
     - 1.57%, west strip corner
     - 1.55%, west strip corner (banks 1.08%)
   * - C: M6 pairs along the north and south edges
     - the strips' outer rows get M6 within 1 um
     - 0.85%, east strip (620.49, 8.91)
     - 1.09%, ``u_bank_7`` centre
   * - C with the middle channel's north edge left clear
     - the configuration pins' access
     - 0.85%, east strip
     - 1.09%, ``u_bank_7`` centre
   * - B3: VSS of the M9 pair over each bank's centre, VDD 3.2 um east
     - VSS no longer runs 2.5 um along M8 to its M9 strap
     - 0.86%, ``u_bank_3`` centre
     - 0.67%, ``u_bank_7`` centre
   * - B3 without B2
     - whether B2 is still needed
     - 0.86%, ``u_bank_3`` centre
     - 1.22%, ``u_bank_4`` centre
   * - as committed: B2 kept off the spine, a VSS strap of M7 beside the east strip's last VDD strap
     - the spine's M7 stays for signals; the east strip's M6 of both nets reach M7
     - 0.86%, ``u_bank_3`` centre
     - 0.67%, every bank centre

The first attempt at the committed script cut the VDD strap over ``u_bank_3``'s centre above the spine, since
the keep-out for B2 was 1 um wide, and left the east strip's VSS M6 pairs without an M7 strap. It read 0.87% and
1.13% (east strip) before both were corrected. Via arrays between the M7 straps and the banks' pins were not
changed: every crossing already has a 4 x 7 array at the deck's cut pitch, which fills the overlap.

With the committed grid the drop is spread as follows.

.. code-block:: text

   VDD  banks 0.81 to 0.86%, west strip 0.73%, east strip 0.84%, spine 0.60%
   VSS  banks 0.67%, west strip 0.65%, east strip 0.50%, spine 0.56%

At the bank's 64.7 mA, the drop at the worst bank centre gives 0.093 ohm on VDD and 0.073 ohm on VSS from
the M9 pins to the centre, against 0.130 and 0.365 ohm on the fifth route (Plan, Power).

Sign-off on the committed grid
------------------------------

``signoff run signoff/txs_top.toml -j 3 --only grid,ir`` on the what-if database of the committed grid, with
the fifth route's netlist and the bank's own sign-off for its power:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 261 s
   drop/VDD  0.85957 % (at most 2.2), 6.02 mV at u_bank_3 (547.182, 29.456)
   drop/VSS  0.67143 % (at most 2.2), 4.7 mV at u_bank_7 (547.182, 133.072)
   FAIL  ir           2 of 3 items passed, 830 s
         fail pending/*: nothing fails under the pending row txs_top:ir: remove the row

Both drops pass. The check fails only on the pending row, which stays while the routed build holds the fifth
route's grid, and goes once a route of the new grid is signed off.

Grid stage
----------

The floorplan and grid stages ran on the scan database of the fifth route's build with the committed scripts.
``check_power_grid`` passed on both nets, no keep-out was left in the database, and the grid that the stage
built equals the what-if grid shape for shape.

Not checked
-----------

No route, DRC or LVS has been run on the new grid, and no timing. Against the fifth route's signal wiring, the
new M6 pairs meet one wire (in the west strip, at the north edge), and the new or lengthened M7 straps meet
four short M7 segments near the banks' north edge and in the east strip. The second VSS straps of M7 lie
outside the spine. Where an M6 pair ends at a bank's halo inside an M7 strap, its via
array is 4 x 3 cuts. The M8 pairs are 1.1 um apart, above the deck's 1 um for wide M8, but the deck has not run
on them.
