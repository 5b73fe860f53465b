R15: a third ECO round on R14's top
===================================

R15 is a third ECO round on the top of R14 after its second, in R13's clone
and build folder, with the same RTL (edb57f5) and the same tile. It answers
R14's sign-off misses: hold at -17.1 ps at FF on 144 endpoints and setup at
-1.15 ps at SS on two endpoints, and the lead of ``running[1]``, -11.0 ps at
SS and -35.2 ps at FF in flat timing.

The round is flow/xte_top/eco_hold.tcl (f2e9f0c), variant ``eco_hold``,
with the edit and route sessions of the second round (eco_round.tcl and
eco_round_route.tcl). It was started with the round's own make target on
R14's database (``make -f flow/xte_top/top.mk .../eco_hold/6_final.gds``
at 12 threads), so no earlier stage ran again.

Why a third round
-----------------

- R14's forecast came from placement parasitics on the nets that it
  changed, and those nets are the clock nets that the misses run through.
  On the route's extraction the hold slack of ``running[1]``'s input
  ``addr_in[4]`` reads 64 ps lower at SS and 54 ps lower at FF than on
  placement parasitics for every net.
- The route moves far more than the changed nets: of the 43,914 nets that
  the first and second rounds' routes share, 25,403 came out of the second
  with other wires (DEF of both rounds compared). So a round's result
  drifts from its forecast even where it changed nothing, and the margins
  of this round are 8 ps for setup and 15 ps for hold.
- The edit session's timer reads R14's database as sign-off does: before
  any edit it read setup -1.15 ps, TNS -1.36 ps and hold -17.14 ps.

Edit session
------------

The session (13:06 to 13:10) measured the lead of each SRAM behind a tap of
the second round on R14's extraction, and forecast each tap move from the
arrivals there:

::

    [INFO FLW-0998] u_drain.u_snapshot.u_macro behind sram_clock_eco_tap_2 leads its input registers by 44.4 ps at SS and 33.4 ps at FF.
    [INFO FLW-0998] u_banks.running\[1\].u_sram.u_macro behind sram_clock_eco_tap_1 leads its input registers by -11.0 ps at SS and -35.2 ps at FF.
    [INFO FLW-0999] u_banks.running\[1\].u_sram.u_macro: sram_clock_eco_tap_1 on clknet_leaf_25_core_clk would lead by 13.2 ps at SS and -21.5 ps at FF.
    [INFO FLW-0999] u_banks.running\[1\].u_sram.u_macro: sram_clock_eco_tap_1 on delaynet_21_core_clk would lead by 54.7 ps at SS and 3.1 ps at FF.
    [WARNING FLW-0968] u_banks.running\[1\].u_sram.u_macro: no tap move brings the lead inside its window, and the tap stays.

The move to ``delaynet_21_core_clk`` falls inside the window at FF by only
3.1 ps, under the 5 ps that the script asks, and the forecast is early by
the tap's slower input slew, so the tap stays and the lead of
``running[1]`` is expected to miss again. Its input registers are clocked
through an ICG and five BUFx12 stages, and its own clock path holds long
wires (30.4 ps at SS from the tap buffer to the SRAM's clock buffer alone).
Cells speed up from SS to FF and wires do not, which is how we read the
lead falling by 40 to 60 ps from SS to FF in each forecast. Moves further up
the tree, with delay stages, were not forecast.

Repair then read, on R14's extraction with the repaired nets on placement
parasitics:

::

    [INFO RSZ-0038] Inserted 12 buffers in 19 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0051] Resized 11 instances: 6 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0046] Found 2126 endpoints with hold violations.
    worst slack max 8.29
    worst slack min 15.00
    tns max 0.00

(the setup and hold counts are of endpoints under the 8 and 15 ps margins).

Detailed placement moved 2,553 new or resized cells, nearly all of them
hold buffers (area +0.3%), and 5,175 changed nets lost their wires.

Route
-----

The route of the changed nets started at 13:10 at 12 threads. Its first
pass ended with 7,506 violations after 40 minutes (R14: 14,472 after 41),
and its second with 1,763 after 37 more (R14: 2,153). In its third pass, at
15:14, the router stopped on a pin without an access point, and the route
session started it again:

::

    [ERROR DRT-1231] Pin u_packet.u_core.bank_write_word\[29\]$_DFF_P_/D does not have access point
    [INFO FLW-0924] Attempt 1 stopped on u_packet.u_core.bank_write_word\[29\]$_DFF_P_/D: net _00932_ is routed again.

The second start began again with a pass over the whole die (16,641
violations after 29 minutes), and its next passes left 3,839, 3,196, 1,764
and 1,727. From then on each pass took no time and left the same 1,727
violations, up to the router's last pass at 16:32, and the route session
stopped as it must:

::

    [ERROR FLW-0986] The ECO route ends with 1727 violations: 1128 Metal Spacing, 348 Short, 190 Lef58EolKeepOut, 37 Lef58SpacingEndOfLine, 17 Lef58CutSpacingTable, 7 Cut...

So ``make`` stopped before the final report and the GDS merge, and R15 has
no routed database to sign off. The first start had also reached 1,727
violations in its third pass before it stopped.

.. list-table:: The 1,727 violations left, by the nets that they name (5_eco_drc.rpt)
   :header-rows: 1

   * - nets
     - violations
   * - a clock net and VDD or VSS
     - 795
   * - clock nets, with another net or a cell
     - 353
   * - signal nets only
     - 519
   * - a signal net and VDD or VSS
     - 60

By type, 639 are metal spacing on M2, 433 metal spacing on M1, 313 shorts
on M2 and 117 end-of-line keep-outs on M2. The lower left corners of 1,134
of them lie more than 0.1 um from every hold buffer of the round. Where we looked, at three of
them, every cell stands where it stood in R14's routed database, and the
clock nets named are clock tree nets with a non-default rule
(``clknet_0_u_feeder.skew_entry[19].entry_clk``, CTS_NDR_88) that R14's
route had also routed again and left clean. Why the router stopped working
on them was not found.

The route session was started again on the same edit, at 16:43, at the same
12 threads, to see whether it would stall without the stop. Its first two
passes left 7,506 and 1,763 violations, as the first start's had, so the
route repeats exactly at this thread count, and it was stopped at 17:43, at
the start of its third pass, before the pass in which the first start had
stopped.

Results
-------

- R15 ends without a routed database: its route left 1,727 violations, and
  the top is not signed off. R14's database, which misses hold by 17.1 ps
  at FF and setup by 1.15 ps, stays the top's best routed one.
- The edit session read R14's database as sign-off does (setup -1.15 ps,
  hold -17.14 ps), and its repair forecast +8.29 ps and +15.00 ps.
- The lead of ``running[1]`` has no tap move inside its window with 5 ps to
  spare at both corners.

Next
----

- The route of this edit repeats exactly at 12 threads, so it would stop
  and stall again. Read the violations on one of the clock nets with the
  router's debug output, and find why the router's passes stop working,
  before any further edit.
- Fewer hold buffers: the 15 ps margin put 2,126 endpoints under repair,
  where 144 miss. A margin for the capture clocks of the averaging unit
  alone, whose tree nets the route moves, would change far fewer nets.
- For ``running[1]``: forecast a tap one level further up the tree with
  delay stages, and a delay stage on the clock of its input registers.

Not checked
-----------

- The hold buffers and the setup sizing rest on placement parasitics for
  the nets that repair changed, and on R14's extraction for the rest. Only
  the route's extraction and sign-off measure them.
- The forecast of a tap move takes the tap's input at the arrival of the
  pin that it joins and the tap's delay at its old input slew.
