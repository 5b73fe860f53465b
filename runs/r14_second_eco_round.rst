R14: a second ECO round on R13's top
====================================

R14 is a second ECO round on the top of R13 after its first, in R13's clone
and build folder, with the same RTL (edb57f5) and the same tile. It answers
R13's three sign-off misses: 410 ps of clock slew on one drain clock net,
hold at -19.2 ps at FF and setup at -1.9 ps at SS, and the SRAM clock of
``running[1]``, which led its input registers by 20.6 ps at SS and -20.0 ps
at FF.

- The tile's views were written again first (``make tile-views``). Only the
  GDS copy changed, to the tile's GDS as merged a second time, which R13's
  check of levels had found missing.
- ``make top-eco`` then ran the new round (variant ``eco_repair``) on the
  first round's database and extraction. The first round, the route and all
  stages before them were up to date and did not run again.

Cause
-----

The misses came from wires. A routed ASAP7 wire on M4 to M6 costs 12 to
20 ohm a micron, and three clock nets of R13 were long:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - wire (um)
     - resistance in sign-off's SS extraction
     - effect
   * - ``delaynet_21_core_clk``
     - ``delaybuf_21_core_clk`` (BUFx12)
     - 272
     - 5.9 kohm
     - 104.6 ps through the buffer at SS, 75.1 ps at FF; it clocks the averaging unit's capture registers
   * - ``clknet_leaf_25_core_clk``
     - ``clkbuf_leaf_25_core_clk`` (BUFx12)
     - 187
     - 3.6 kohm
     - 143 um of it reach the clock buffer of ``running[1]``
   * - ``clknet_1_1_0_u_drain.data_clk``
     - ``clkbuf_1_1_0_u_drain.data_clk`` (BUFx12)
     - 417
     -
     - 410 ps of slew at its far loads

The first round had hung the branches of three SRAM clocks on the first two
of these nets (its early taps). Each branch loaded every register below the
same net: ``delaybuf_21_core_clk`` took 75.1 ps at FF, against 15 to 35 ps
for the other BUFx12 stages of the same clock path, and the averaging
unit's capture registers behind it came late enough to miss hold. The
branch of ``running[1]``, 143 um from its tap, took about 100 ps at SS on
its own, so its SRAM clock still came late.

Fix
---

The round (flow/xte_top/eco_repair.tcl with eco_round.tcl, eco_clock.tcl and
eco_round_route.tcl) does the following, on the first round's extraction:

- splits every clock net of more than seven loads whose slowest load sees
  over 160 ps at SS into groups of at most seven, each behind a buffer like
  its driver;
- measures the SRAM leads after the split, and gives an SRAM over 70 ps at
  SS delay stages, and one under its window plus 10 ps a BUFx12f tap buffer
  beside the driver of the nearest tree net that clocks it early enough,
  with delay stages ahead of that buffer;
- times the changed nets on placement parasitics and every other net on the
  extraction, routes the clock edits globally, and repairs setup and hold
  with margins of 5 and 10 ps;
- routes the changed nets, and starts the detailed route again, at most six
  times, where it stops on a pin without an access point.

How it got there
----------------

Edit sessions only, each about ten minutes to the step that failed:

- A split of a net of five loads (``clknet_2_2__leaf_core_clk``, 167.7 ps)
  into one group would have put a stage ahead of a whole subtree. Only nets
  of more than seven loads are split.
- With a BUFx4f tap buffer, the tree nets above ``running[1]`` gave 21.9 and
  157.5 ps of lead and no net gave 60 ps. The tap buffer is a BUFx12f, and
  delay stages take the lead from the earliest net down to the window.
- The clock edits were first a round of their own with its own route. That
  route stopped with DRT-1231 on the D pin of
  ``u_packet.u_out_fifo.word[29].data[14]``, 150 um from the nearest new
  cell, six minutes in. The route session now destroys the wires of such a
  pin's net, routes it globally again and starts again. The second start
  passed that point, but it had 3,048 violations at 20% of its first pass
  for 13 changed nets, where R13's ECO route had 13,657 after its first pass
  for 12,343 nets and took two hours. The router's first pass goes over the
  whole die, so each route costs about two hours here, and two more did not
  fit. The clock edits and the repair share one round and one route.
- Timed on placement parasitics alone, the top read -57.5 ps of setup at SS
  where its extraction reads -1.9 ps, so the changed nets alone get the
  estimate. A read_spef with -corner drops every net that its file does not
  hold: with only the changed nets read again, setup read +61.0 ps. The
  round writes the extraction again with those nets' blocks from the
  estimate, in the extraction's units (pF and ohm against fF and kohm).
- A split moves the registers behind it: the snapshot buffer's lead fell
  from 57.0 to 14.7 ps at SS. The leads are measured after the splits.
- The first choice of a tap added the estimated branch to the tap driver's
  extracted arrival. That arrival still carried the branch wire that the
  move takes away, and the forecast for ``running[1]`` (65.6 ps at SS) read
  108.2 ps once timed with the changed nets on placement parasitics. Each
  candidate is now timed that way: from its old tap, behind its own tap
  buffer, ``running[1]`` leads by 80.5 ps at SS and 36.4 ps at FF, and by
  57.8 and 24.0 ps behind one delay stage.
- Repair stopped with GRT-0703 in its setup pass, on a buffer move, with
  placement parasitics as the source, also after the clock edits had been
  routed globally; with the source set to detailed routing, repair_design
  stopped with RSZ-0074. The setup misses were 5 ps at most, so the setup
  pass sizes and swaps only, and a repair that stops is reported and the
  round goes on.

Edit session
------------

On the first round's extraction, before any edit, the session read setup at
-1.9 ps and hold at -19.2 ps, as sign-off had. It split the drain clock net
and then measured the SRAM leads:

::

    [INFO FLW-0936] clknet_1_1_0_u_drain.data_clk: 20 loads, 410.0 ps at the slowest, split into 3 groups.
    [INFO FLW-0918] u_banks.running\[3\].u_sram.u_macro: 1 delay stages ahead of sram_clock_eco_pad_2.
    [INFO FLW-0937] u_banks.running\[1\].u_sram.u_macro tapped from clknet_leaf_25_core_clk: lead 80.5 ps at SS and 36.4 ps at FF.
    [INFO FLW-0917] u_banks.running\[1\].u_sram.u_macro behind 1 delay stages: lead 57.8 ps at SS and 24.0 ps at FF.
    [INFO FLW-0937] u_drain.u_snapshot.u_macro tapped from delaynet_17_core_clk: lead 27.6 ps at SS and 29.1 ps at FF.
    [INFO FLW-0937] u_drain.u_snapshot.u_macro tapped from delaynet_19_core_clk: lead 63.8 ps at SS and 49.2 ps at FF.

.. list-table:: SRAM leads in ps, on the extraction before the round and with the changed nets on placement parasitics after its clock edits
   :header-rows: 1

   * - SRAM
     - before, SS
     - before, FF
     - after, SS
     - after, FF
   * - ``running[0]``
     - 61.4
     - 39.1
     - 61.4
     - 39.1
   * - ``running[1]``
     - 20.6
     - -20.0
     - 57.8
     - 24.0
   * - ``running[2]``
     - 51.4
     - 29.2
     - 62.4
     - 38.8
   * - ``running[3]``
     - 75.0
     - 24.8
     - 52.7
     - 12.1
   * - template bank
     - 62.9
     - 17.2
     - 53.3
     - 10.5
   * - snapshot buffer
     - 57.0
     - 52.8
     - 63.8
     - 49.2

With the taps moved, setup read -4.8 ps on the averaging unit's update
registers, whose capture clocks the lighter tree nets had sped up. Six
capture clock stages (20 ps each, on leaves whose registers launch with
36 to 624 ps to spare) and 21 resized cells took it to +5.4 ps, and 187 hold
buffers took hold to +10.0 ps, both on the session's mixed parasitics. The
round changed 452 nets.

Route
-----

The route of the round's 452 changed nets started at 08:24 at 12 threads.
Its first start stopped on the same pin as the clock round's route before
it, and the retry went on:

::

    [ERROR DRT-1231] Pin u_packet.u_out_fifo.word\[29\].data\[14\]$_DFF_P_/D does not have access point
    [INFO FLW-0924] Attempt 1 stopped on u_packet.u_out_fifo.word\[29\].data\[14\]$_DFF_P_/D: net net10695 is routed again.

Its first pass ended with 14,472 violations after 41 minutes (R13's first
round: 13,657 after 37 minutes), its second with 2,153 after about an hour
(R13's first round: 1,506 after 36 minutes), and its third with 1,363 at
10:50 (R13's first round: 1,228). It ended clean at 11:51 after seven
passes (14,472, 2,153, 1,363, 73, 8, 6 and 0 violations), three hours and
27 minutes after its start:

::

    [INFO FLW-0987] The ECO route ends with no violation.

The flow's final report and the GDS merge then ran (``make top-eco``
ended at 11:53). The final report times both corners on its one extraction read
once, so its hold count is not sign-off's:

::

    worst slack max -1.15
    tns max -1.36
    setup violation count 2
    hold violation count 156
    max slew violation count 0
    max cap violation count 0

The slew misses are gone, and setup misses by 1.15 ps on two endpoints in
the flow's timer. The top's sign-off on this database could not run within
R14, so no figure here is sign-off's.

Sign-off
--------

The top's sign-off ran on the round's database in R13's build
(``signoff run signoff/xte_top.toml -j 12 --record``, 43 min, with the flow files of
d27d6e3):

::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row xte_top:electrical: remove the row
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.001154 ns (at least 0), u_packet.u_core.offset[2]$_SDFFE_PN0P_/QN to u_feeder.skew_entry[13].u_gate.u_cell/ENA; 2 of 16360 endpoints miss, by 0.001363 ns in all
            fail hold/func/FF: -0.017142 ns (at least 0), u_drain.u_snapshot.read_register[108]$_DFFE_PP_/QN to u_average.sector_high[44]$_DFF_P_/D; 144 of 16331 endpoints miss, by 0.7459 ns in all
            fail hold/shift/FF: -0.017142 ns (at least 0), (the same path)
    PASS  drc          3 of 3 items passed
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row xte_top:levels: remove the row
    SIGNOFF FAIL xte_top (not signed off): 25 passed; failed: electrical, levels; open: slack

So the slew misses are gone, and the check of levels finds a tile run for
the tile GDS copy; both fail only on their pending rows, which no longer
hold. Slack still misses:

- Hold at FF on 144 endpoints, -17.1 ps at worst, from the snapshot buffer's
  read registers into the averaging unit's sector and stored registers, and
  on the inputs of ``running[1]``. The averaging unit's capture clock runs
  through ``clkbuf_2_2__f_core_clk``, ``delaybuf_21_core_clk`` and
  ``clkbuf_leaf_25_core_clk``, and the wires into the last two take 42.3
  and 24.4 ps at FF on the flow's extraction. The launch registers sit on a tree branch without such
  wires, 116 ps earlier.
- Setup at SS on two clock gate enables of the feeder, -1.15 ps.

Own checks on the same database (``make own-checks``): flat timing of the
tile passes, and of the top fails with the same slack (setup -1.2 ps at SS,
hold -17.1 ps at FF on 144 endpoints) and one SRAM lead outside its window:
``running[1]`` leads by -11.0 ps at SS and -35.2 ps at FF, against the
round's forecast of 57.8 and 24.0 ps. The other five leads, the tiles'
clock spread and skew and the top's offset from the tiles pass. Views
agreement, the top's views, scan shift through every chain and the
four-state runs pass. From ``scan_en`` at the top's port flat timing reads
1,421.6 ps at SS and 841.7 ps at FF to the farthest scan flop, and 1,220.8
and 794.0 ps to the farthest clock gate.

The forecast of ``running[1]`` was 69 ps early at SS and 59 ps at FF. Its
new branch (tap buffer to the SRAM's clock buffer, 35 um apart) takes 30.4
ps of wire at SS on the route's extraction, and the hold slack of its
address input ``addr_in[4]`` reads 64 ps lower at SS and 54 ps lower at FF
on that extraction than on placement parasitics for every net. The route also moved wires that the round did not change: of
the 43,914 nets that the first and second rounds' routes share, 25,403
came out of the second with other wires (DEF of both rounds compared).

Results
-------

- The top is not signed off. Against R13 it gains electrical (no slew
  miss) and levels, and hold still misses by 17.1 ps at FF, setup by
  1.15 ps at SS.
- ``running[1]`` leads outside its window at both corners.

Next
----

- A third round on this database's own extraction, with margins for the
  route's drift and a tap move for ``running[1]`` where a forecast on the
  extraction puts it inside its window (R15).

Not checked
-----------

- The route session's new stops (FLW-0925 to FLW-0927, a retry that fails
  or gives up) have no bad input of their own. Its other stops, on a net
  without wires or guides (FLW-0949) and on violations left (FLW-0986), were
  seen to fail on the tile's global route with the new script too
  (tests/cases/checks/eco/, ``make check-cases``).
- The SRAM leads and the repair's slack in the edit session rest on
  placement parasitics for the changed nets. Only the route's extraction
  and sign-off measure them.
