R10: ECO stage on the R09 route
===============================

R10 is the ECO stage of ``make signoff`` (``make top-eco``,
flow/xte_top/eco.tcl at 27f45a6 with the repair margins of 24a7f6c) on the
routed R09 database, with the route's own SPEF for both corners. Its
database, results/asap7/xte_top/eco/6_final.odb, is the one that
signoff/xte_top.toml reads. It ran at 10 threads beside R09's sign-off run.

What the stage changed
----------------------

::

    worst slack max 3.26
    worst slack min -6.33
    [INFO FLW-0979] 3 clock leaf buffers stand farther than 10 um from their registers, the farthest 27.7 um.
    [INFO FLW-0977] u_banks.u_template_sram.u_macro clocked 123.0 ps ahead of its input registers, 3 delay stages added.
    [INFO RSZ-0038] Inserted 45 buffers in 37 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0046] Found 75 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 91 hold buffers.
    [INFO FLW-0980] Routing 291 changed nets again.

.. list-table::
   :header-rows: 1

   * - change
     - count
   * - delay stages on the template SRAM's clock (BUFx2)
     - 3
   * - buffers from slew and capacitance repair (20% margin)
     - 45 in 37 nets, 8 cells resized
   * - cells resized by setup repair (threshold voltage)
     - 2
   * - hold buffers (5 ps margin on the extracted wires)
     - 91
   * - nets routed again
     - 291, then every signal net (below)

The other five SRAMs led their input registers by 45.6 to 66.8 ps on the
routed wires and kept their clocks.

Detailed route
--------------

The incremental route stopped at the start of its third pass on a pin that
had no access point, on a register that the ECO had not touched:

::

    [INFO DRT-0199]   Number of violations = 2323.
    [INFO DRT-0199]   Number of violations = 1095.
    [ERROR DRT-1231] Pin u_solver.u_mac_a.pair_carry\[13\]$_DFF_P_/D does not have access point
    [WARNING FLW-0974] Detailed route stopped (DRT-1231); routing every signal net again.

The stage then destroyed every signal wire and routed again from the guides.
That route ran all 64 passes, from 15,897 violations after the first to
1,095 from the eighth on, and took 100 minutes. The router's report of the
rest:

.. list-table::
   :header-rows: 1

   * - violation
     - count
   * - metal spacing (M1 and M2, gated clock root nets against the rails)
     - 1,050
   * - short
     - 27
   * - cut spacing table (V5)
     - 10
   * - recheck
     - 8

The spacing violations lie on the 304 clock nets that carry the tree's
non-default rule, whose M2 spacing is 36 nm, twice the layer's. Their gaps to
the rails measure 18 nm, the layer's own minimum, so they break the rule but
not the kit's spacing. R09's own route had cleared the same nets to zero, and
why this route did not was not found. Sign-off's DRC on the GDS is the judge
of the shorts and cut spacing (below).

Figures
-------

The flow's final report on the ECO database:

::

    worst slack max 8.47
    setup violation count 0
    hold violation count 0
    max slew violation count 0
    max cap violation count 0

``signoff run signoff/xte_top.toml`` on it:

::

    fail slew/func/TT: 67.504 ps (at most 60), u_average.pair_select[7].copy$_DFF_P_/CLK; 1 of 7041 pins over
    fail pending/*: nothing fails under the pending row xte_top:slack: remove the row
    fail pending/*: nothing fails under the pending row xte_top:electrical: remove the row

Setup and hold pass at every corner in both modes, and slew and capacitance
pass, so those pending rows are gone. With them removed, ``signoff run
--record`` gave:

::

    figures: ... cell_area_um2=6072.3 ... power_mw=178.43 period_ns=0.8888 setup_slack_ns=0.008468 hold_slack_ns=0.000951 ...
    SIGNOFF OPEN xte_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The clock slew miss on one register clock pin stays open. Power rose from
174.6 to 178.4 mW with the bench of 24a7f6c, whose workload run now carries
the activity.

.. list-table::
   :header-rows: 1

   * - figure
     - R09 route
     - R10, after the ECO
   * - setup at SS (sign-off)
     - met
     - met
   * - hold at FF (sign-off)
     - -6.3 ps, 29 endpoints
     - met
   * - pins over the slew / capacitance limit
     - 1 / 1
     - 0 / 0
   * - register clock pins over 60 ps of slew (TT)
     - 1, 68.0 ps
     - 1, 67.5 ps
   * - router violations after detailed route
     - 0
     - 1,095 (sign-off DRC passes)
   * - static IR drop VDD / VSS
     - 1.32% / 1.27%
     - 1.33% / 1.27%

Sign-off's DRC on the merged GDS passes (3 of 3 items), so none of the
router's 1,095 reports is a violation of the kit's deck. LVS, IR drop, power,
equivalence, crossings, the bench and gate-level simulation pass as on R09.

Own checks on the ECO database
------------------------------

- The top's floorplan check passes 21 of 21 items.
- Flat timing passes at SS (setup +8.5 ps, hold +6.0 ps) and now holds every
  SRAM lead inside its window, the template SRAM at 69.5 ps (SS) and 63.5 ps
  (FF). It fails on hold at FF, -10.4 ps on 8 endpoints, all from a tile's
  drain registers into the collection registers above it:

  ::

      u_tile_5/lag[0].product[0].drain[3]$_DFF_P_ -> u_drain.tile_column[5].collect[3]$_DFF_P_   -10.4
      u_tile_4/lag[0].product[0].drain[9]$_DFF_P_ -> u_drain.tile_column[4].collect[9]$_DFF_P_    -3.6

  The ECO's repair reads these paths through the tile views, which read their
  hold 14 ps better than flat timing on average at FF (views agreement), and
  the top's registers sit 17.0 ps after the tiles' flops at FF.
- The views agreement fails as on R09 (hold at SS up to +65.1 ps, mean
  +21.9 ps; at FF flat -10.4 ps where the views read positive slack).
- Flat timing of the tile alone, the scan shift simulation through every
  chain and the four-state simulation of the routed netlist pass.

Next
----

- Repair the remaining hold into the top's registers against flat timing.
  The ECO could take the tiles' cell delays with an early derate for hold
  repair only, sized from the views agreement (mean 14 ps, worst 37 ps at
  FF), so that the collection registers get their buffers.
- On a pin without access point, destroy only the nets of that cell and
  route again, as the flow's notes advise; the full reroute took 100 minutes
  and left the non-default rule unmet on the gated clock roots.
- One register clock pin at 67.5 ps of slew at TT.
