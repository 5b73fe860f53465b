R12: tile views and the ECO route, on a rebuild of R09
======================================================

R12 rebuilt the tile and the top's route from the repository at 6b7db9c on a
new machine, with an empty build folder and the pinned thread counts (tile
flow 8, top flow 12, tile sign-off 4). It then tried the new tile view
writer against flat timing and the ECO stage in parts, on that route. The
top was not built on the new views, and no ``make signoff`` ran.

Rebuild
-------

The tile's flow (24 minutes) and ``signoff run`` on it gave R08's figures to
the last digit, and the top's flow to the routed database (138 minutes)
repeated R09's route pass for pass:

::

    SIGNOFF PASS xte_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... power_mw=15.878 period_ns=0.8888 setup_slack_ns=0.004984 hold_slack_ns=0.01076 ...
    [INFO DRT-0199]   Number of violations = 14761.
    [INFO DRT-0199]   Number of violations = 2487.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Tile views against flat timing
------------------------------

The new writer (flow/views.tcl, 921f791) measures the tile's input checks
again with the sign-off derates as tables over the data and the clock
transition, and gives each output a late and an early arc. It took about 36
seconds a corner on the routed tile. Its views and R11's were compared with
flat timing on R12's route database, with its own extraction
(``scripts/flat_timing.sh --development``, then ``scripts/views_agreement.sh``
with ``AGREEMENT_TILE_VIEWS`` set). The first comparison, with the loads that
R11's check took, gave:

::

    func   SS
        setup FAIL  1583 pins, views minus flat highest  +29.5 ps at u_tile_0/del_in_b[14] ..., mean  +2.2
        hold  FAIL  1583 pins, views minus flat highest  +26.7 ps at u_tile_0/cur_in_b[14] ..., mean  +2.1
    func   FF
        hold  pass  1583 pins, views minus flat highest  +12.0 ps at u_tile_0/cur_in_b[14] ..., mean  +0.8

Every pin above the margins was a west input of tile 0. The paths showed why:
the feeder's inverter ``_53084_`` drives ``u_tile_0/cur_in_b[14]`` and a
``del_in`` port of tile 0 on one net, and the check took the flat slack of
each port at every load of that net inside the tile. The worst hold path
through ``cur_in_b[14]`` (to ``cur_b[14]``) read 110.85 ps flat and 111.48
ps on the views; the 84.83 ps that the check had given it belonged to the
other port's path to ``del_b[44]``. The check now takes the loads on the
port's own net inside the tile (83674f7). Run again:

::

    func   SS  (80 s, 23 s)
        setup pass     1583 pins, views minus flat highest    +5.7 ps at u_tile_5/drain_data[2] (flat 513.2, views 518.9), lowest    -1.4 at u_tile_4/drain_data[29], mean   +1.8
        hold  pass     1583 pins, views minus flat highest    +3.2 ps at u_tile_5/drain_data[22] (flat 101.9, views 105.1), lowest    -4.9 at u_tile_5/drain_data[2], mean   +1.7
    func   FF  (84 s, 23 s)
        hold  pass     1583 pins, views minus flat highest    +1.4 ps at u_tile_7/thru_out_b[12] (flat 38.3, views 39.7), lowest    -6.8 at u_tile_5/drain_data[2], mean   +0.7
    VIEWS AGREEMENT PASS

.. list-table::
   :header-rows: 1

   * - views minus flat, highest (ps)
     - setup SS
     - hold SS
     - hold FF
   * - R11's writer, loads as in R11
     - +63.3
     - +35.2
     - +21.5
   * - R11's writer, check on the port's own net
     - +48.7
     - +35.2
     - +21.5
   * - new writer, loads as in R11
     - +29.5
     - +26.7
     - +12.0
   * - new writer, check on the port's own net
     - +5.7
     - +3.2
     - +1.4
   * - margin
     - 22.2
     - 15.0
     - 15.0

Shift mode gave the same figures. With the slow and fast views swapped the
check fails (hold at SS +152.4 ps), and the writer stops on view constraints
that give every input a transition (tests/cases/checks/views/).

This is a trial on a top that was built on R11's views. The top's flow reads
the tile's views for its repair and tree, so the top must be built again on
the new ones, and the check must pass on that build's sign-off outputs.

ECO route
---------

The ECO script was split into two sessions, the edits and repair
(flow/xte_top/eco.tcl, writing 5_eco_placed.odb) and the detailed route
(flow/xte_top/eco_route.tcl), which routes once, with no retry and no full
reroute, and stops on any violation that the router leaves.

With the edits as in R11 (ECO1), the stage added the same cells as R11 (45
slew buffers, 91 hold buffers, one local clock buffer, three delay stages
ahead of the template SRAM's clock), routed 293 changed nets again, and the
route stopped where R11's had:

::

    [INFO DRT-0199]   Number of violations = 2315.
    [INFO DRT-0199]   Number of violations = 1109.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_solver.u_mac_a.pair_carry\[13\]$_DFF_P_/D does not have access point

What we found:

- The pin's access points did not change. ``pin_access`` on the database
  after the ECO's legalization gave the same preferred access point as the
  route of R09 for 137,356 of 137,643 pins, the two failing pins among them;
  7 pins changed and 280 are new.
- Nothing touched the two cells. Within 1 um of ``pair_carry[13]`` the only
  new cell is the repair buffer ``wire14611``, 2 um away; around
  ``total[29]`` only the fillers and decaps had gone, which the route of R09
  did not have either.
- Both pins are D and SI pins of SDFHx1, which have a second-metal shape in
  the cell (the kit's LEF).
- The router raises DRT-1231 when a repair pass takes up a net whose existing
  wire ends on a pin inside the pass's window while none of the pin's access
  points lie inside that window (the router's source, FlexDRWorker's
  initNet_term_helper). Wires that the router lays itself end at access
  points; the ones kept from the earlier route need not, and the window moves
  between passes, so the stop came at the third pass.
- The first pass left 2,315 violations for 293 rerouted nets.

A first fix (ECO3) routed again, with the changed nets, every net of a cell
within 2 um of a changed one (9,305 nets), on the idea that new cells in
former filler sites touch wires of the earlier route. Its first passes left
14,075 and 1,797 violations, and the third pass stopped on the other pin of
R11:

::

    [ERROR DRT-1231] Pin u_solver.u_mac_a.total\[29\]$_DFF_P_/SI does not have access point

The earlier route's wire on that pin, from the database in DEF, ends inside
the pin's M2 shape and not at its access point. The SI pin of SDFHx1 at
R0 in (263898, 117180) spans x 264365 to 264488 on M2, its access point is
at (264393, 117297), and the net's M2 wire ends at x 264465:

::

    - _03413_ ( u_solver.u_mac_a.total\[29\]$_DFF_P_ SI ) ( place8395 A ) ...
      + ROUTED M3 ( 264717 117297 ) ( * 117405 )
      ...
      NEW M2 ( 264465 117297 0 ) ( 264480 * )

A window whose edge falls between those two x values holds the wire's end
and not the access point, which is the condition of DRT-1231. The second
fix (ECO4, the one in the flow) routes again every net that reaches a pin
with an M2 shape (141 pins in the libraries; 11,934 nets here), so that
every such pin is reached by the router's own wire at an access point.
ECO4 ran the edits again (293 changed nets, then the 11,934 nets on M2
pins) and the route session:

::

    [INFO DRT-0199]   Number of violations = 16774.
    [INFO DRT-0199]   Number of violations = 2111.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 1621.
    [INFO DRT-0195] Start 3rd optimization iteration.

The third pass, where ECO1 and ECO3 stopped, went through without DRT-1231,
and the counts follow R09's own route (14,761, 2,487, 1,508 on its first
three passes). The route ended clean, with an empty report from the router and no antenna violation:

::

    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0987] The ECO route ends with no violation.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - router's reports at the end
     - minutes
   * - R11 (stops, then every signal net routed again)
     - 2,192: 2,086 metal spacing, 53 shorts, 20 cut spacing, 19 rechecks, 14 end-of-line
     - 106
   * - R12 ECO1 (R11's edits, route once)
     - stopped at the third pass (DRT-1231)
     - about 25
   * - R12 ECO4 (nets on M2 pins routed again)
     - 0
     - 80 (edits 4, route 76, beside other runs)

The flow's final report on ECO4's database (its own extraction and corners,
not sign-off):

::

    worst slack max 8.28
    tns max 0.00
    setup violation count 0
    hold violation count 1
    max slew violation count 0
    max cap violation count 0

.. image:: pictures/xte_top_r12_eco_final.png

The top after ECO4's route, from the flow's final report
(final_all.webp.png, ``convert -resize 1000x -colors 64``). No router report
is left to mark.

The reports that R11 left came from its full reroute, which the flow no
longer has; they were not traced further. The hold miss in the flow's report
was not looked at, and ECO4's GDS and sign-off were not run before this
record was written.

ECO4's edit session was started from the script with one more table of the
cells' first places, which no later step read; the committed script leaves
it out and is otherwise the one that ran.

What R12 shows
--------------

- The tile and the top's route rebuild exactly on another machine of the same
  kind at the pinned thread counts (R08 and R09 to the last digit).
- With input checks measured under the derates, tables over the clock
  transition and early output arcs, the tile's views agree with flat timing
  within 5.7 ps on R12's route, once the check takes each port's own loads.
- The ECO route's stop on DRT-1231 comes from wires of the earlier route that
  end inside an M2 pin shape away from its access point, not from the cells
  that the ECO placed. With every net on such a pin routed again, the ECO's
  route runs once and ends with no violation.

Not done in R12
---------------

- The top was not built on the new tile views, so the agreement figures are
  a trial, and ``make signoff`` did not run. Release 1.1 needs that run.
- The ECO stage did not reach sign-off: no GDS, views or ``signoff run`` on
  its database.
- The 2,192 router reports of R11's full reroute were not traced further;
  that reroute is no longer in the flow.
- The top's own models were not rewritten with the tile's writer.

