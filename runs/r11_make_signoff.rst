R11: one make signoff from a clean checkout
===========================================

R11 is ``make signoff`` run once, from a clean clone of b942fc2 with an empty
build folder, at the pinned thread counts (tile flow 8, top flow 12, sign-off
runs 4), with the tile's sign-off beside the top's build. Before its ECO stage
began, the clone was brought forward to 527eaf2, which changes only
flow/xte_top/eco.tcl (the handling of a pin without access point), and before
its own checks to f9c1e65, which changes the views agreement's measure and
signoff/pending. No stage before the ECO reads a file that these commits
changed.

Tile
----

The tile's flow gave the same database as R08, and ``signoff run`` on it the
same figures to the last digit:

::

    figures: ... cell_area_um2=3504.5 ... power_mw=15.878 period_ns=0.8888 setup_slack_ns=0.004984 hold_slack_ns=0.01076 ...
    SIGNOFF PASS xte_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock item is not applicable in the clone, which has no locked limits
beside it. ``signoff lock`` in the repository passes.

Top up to the route
-------------------

The top's tree step, global route and detailed route repeated R09 exactly:
the same clock report after the tree (registers 594.6 to 671.3 ps at SS on
placement parasitics), the same 706 hold buffers at global route, the same
router violations pass by pass (14,761, 2,487, 1,508, 188, 57, 24, 7, 7, 0),
though detailed routing ran at 12 threads here and 11 in R09, and the same
final report (setup +3.26 ps, 31 hold misses, one slew and one capacitance
miss). So the ECO stage of R11 started from R09's database.

ECO stage
---------

The repair part matched R10, with one addition, the local clock buffer:

::

    [INFO FLW-0977] u_banks.u_template_sram.u_macro clocked 123.0 ps ahead of its input registers, 3 delay stages added.
    [INFO FLW-0971] u_average.pair_select\[7\].copy$_DFF_P_ is 73.0 um from its clock driver clkbuf_4_9_0_core_clk_regs: local clock buffer clock_eco_local_1.
    [INFO RSZ-0038] Inserted 45 buffers in 37 nets.
    [INFO RSZ-0032] Inserted 91 hold buffers.
    [INFO FLW-0980] Routing 293 changed nets again.

The detailed route stopped where R10's did, at the start of its third pass,
on a register that the ECO had not touched. The stage then cleared the nets
within 3 um of that register and routed again:

::

    [ERROR DRT-1231] Pin u_solver.u_mac_a.pair_carry\[13\]$_DFF_P_/D does not have access point
    [WARNING FLW-0972] Detailed route stopped (DRT-1231) on u_solver.u_mac_a.pair_carry\[13\]$_DFF_P_; routing the 240 nets within 3 um of it again.

That route stopped at the start of its third pass too, on another register
of the same multiplier, and the stage then destroyed every signal wire and
routed from the guides, as R10 had done:

::

    [INFO DRT-0199]   Number of violations = 3771.
    [INFO DRT-0199]   Number of violations = 2227.
    [ERROR DRT-1231] Pin u_solver.u_mac_a.total\[29\]$_DFF_P_/SI does not have access point
    [WARNING FLW-0974] Detailed route stopped (DRT-1231); routing every signal net again.

Both stops fall on registers of ``u_solver.u_mac_a`` at the start of the third
pass, after two passes that found access for the same pins, so clearing the
neighbourhood of one pin does not help. The two tries cost about 35 minutes
before the full route began. Why the router loses these access points was
not found.

Full route of the ECO stage
---------------------------

The route from the guides ran all 64 passes and ended with 2,192 router
reports (R10: 1,095), which stayed the same from the sixth pass on. The
stage took 106 minutes from its start to the filled database, of which about
35 went to the two stopped routes.

::

    [INFO DRT-0199]   Number of violations = 16715.
    [INFO DRT-0199]   Number of violations = 4462.
    ...
    [INFO DRT-0199]   Number of violations = 2192.
    [INFO ANT-0002] Found 0 net violations.

By type, from reports/asap7/xte_top/eco/5_eco_drc.rpt: 2,086 metal spacing
(2,067 of them on a clock net, on M1 and M2 next to the supply rails), 53
shorts, 20 cut spacing, 19 rechecks, 14 end-of-line rules. Sign-off's routing
check finds no open and no short on the 42,753 signal nets, its LVS traces
the GDS with no short, and its DRC deck passes on the 210 of 1,050 windows
that it draws. Its routing note says that nets with a non-default rule were
held to the LEF's spacing. The router's short reports were not traced to a
cause, and the windows that the deck did not draw were not checked.

Sign-off
--------

Both levels gave ``SIGNOFF PASS`` in the same ``make signoff``:

::

    SIGNOFF PASS xte_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    ...
    figures: ... synth_cells=31341 die_area_um2=1.0148e+05 core_area_um2=1.0072e+05 cell_area_um2=6072.5 wire_length_um=4.7117e+05 power_mw=178.43 period_ns=0.8888 setup_slack_ns=0.006589 hold_slack_ns=0.002385 timed_endpoints=32900 exceptions=14 excepted_endpoints=492 max_delays_ns=17.583
    SIGNOFF PASS xte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clock slew item that failed on R10 passes; the worst register clock pin
is now another one:

::

    slew/func/TT  27.445 ps (at most 60), u_output.smp_out_a[3]$_DFF_P_/CLK; 0 of 7041 pins over

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R10
     - R11
   * - setup slack at SS
     - +8.5 ps
     - +6.6 ps, ``u_solver.u_mac_a.negate_held`` to ``pair_sum[22]``
   * - hold slack at FF
     - +1.0 ps
     - +2.4 ps, ``u_drain.tile_column[1].collect[31]`` to ``u_drain.sram_write_data[63]``
   * - worst register clock slew at TT
     - 67.5 ps (limit 60)
     - 27.4 ps
   * - static IR drop, VDD and VSS
     - 1.33%, 1.27%
     - 1.32%, 1.27%
   * - power at TT on the workload
     - 178.43 mW
     - 178.43 mW
   * - cell area
     - 6,072.3 um2
     - 6,072.5 um2
   * - wire length
     - 471,071 um
     - 471,171 um
   * - router reports after the ECO
     - 1,095
     - 2,192
   * - verdict
     - OPEN (clocks)
     - PASS

The lock item is not applicable in the clone. ``signoff run --release`` on
R11's build, in the repository where the locked limits are compared, is
recorded below.

Floorplan checks and own checks
-------------------------------

The tile's floorplan check passed after detailed placement and after routing
(17 items each), and the top's at placement and after the ECO (21 items
each). Of the own checks, flat timing passed at both levels, and so did the
scan shift simulation through every chain and the four-state simulation,
each on the RTL and on the routed netlists of both levels. Flat timing of the
top, with each net across a tile edge joined into one network:

.. list-table::
   :header-rows: 1

   * - flat timing, func mode
     - SS
     - FF
   * - setup at the top's registers
     - +6.6 ps
     - +289.1 ps
   * - hold at the top's registers
     - +8.5 ps
     - +2.4 ps
   * - hold at the tiles' registers
     - +30.7 ps
     - +10.8 ps
   * - hold from the tiles into the top
     - +72.8 ps
     - +9.8 ps
   * - hold from the top into the tiles
     - +30.7 ps
     - +11.7 ps
   * - clock skew between tiles
     - 23.5 ps
     - 16.9 ps
   * - top's registers against the tiles' flops
     - -2.0 ps
     - +16.7 ps
   * - SRAM clock leads
     - 46.0 to 69.4 ps (window 37.8 to 82.2)
     - 21.5 to 63.4 ps (window 0 to 88.9)

The views agreement failed, as on R10, so ``make signoff`` ended with exit
status 2 after 358 minutes:

::

    func   SS  (74 s, 17 s)
        setup FAIL     1583 pins, views minus flat worst   +64.0 ps at u_tile_0/del_in_b[14] (flat 517.8, views 581.8), mean  +22.8; worst slack flat 231.2, views 249.3
        hold  FAIL     1583 pins, views minus flat worst   +35.2 ps at u_tile_3/cur_in_a[3] (flat 145.4, views 180.5), mean  +20.4; worst slack flat 29.0, views 53.0
    func   FF  (78 s, 17 s)
        hold  FAIL     1583 pins, views minus flat worst   +21.5 ps at u_tile_3/cur_in_a[3] (flat 74.2, views 95.7), mean  +12.7; worst slack flat 3.4, views 8.6
    VIEWS AGREEMENT FAIL

The tile's views read the crossing paths up to 35.2 ps more hold slack than
flat timing does. The top's sign-off times the tiles by these views; flat
timing, which passes, is the measure that holds across the tile edges. The
causes are in the integration notes.

Release bars
------------

``signoff run --release`` ran on R11's build in the repository at b2bd96d,
where the locked limits and runs/signoff.csv are compared (tile at 4 jobs,
top at 8, side by side, 30 minutes):

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS xte_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say release true and leave no check unrun. The figures are
those of the run above.

Further DRC draws
-----------------

Sign-off's deck checks a random draw of windows: 210 of the top's 1,050 and
36 of the tile's 66. On R11's build, ``signoff run --only drc --seed N`` drew
other windows, four times at each level (N = 1 to 4; top at 6 jobs, about 30
minutes a draw; tile at 2 jobs, about 12 minutes):

::

    top,  seed 1 to 4:  PASS  drc  3 of 3 items passed   (each: the deck ran on 210 of the die's 1050 windows)
    tile, seed 1 to 4:  PASS  drc  3 of 3 items passed   (each: the deck ran on 36 of the die's 66 windows)

Draws can overlap, and which windows a draw took was not read from
sign-off's reports, so the share of the die that the five draws covered
together is not stated. Windows that no draw took were not checked.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - tile flow to GDS (8 threads)
     - 24
   * - top synthesis to the routed database (12 threads)
     - 138
   * - top ECO stage, with two stopped routes and the full route
     - 106
   * - views, GDS and the top's sign-off (4 jobs)
     - 65
   * - floorplan and own checks
     - 16
   * - ``make signoff`` in all
     - 358

Pictures
--------

The flow's final report draws the layouts; each picture here is that drawing
(reports/asap7/NAME/.../final_all.webp.png), scaled down with ImageMagick
(``convert final_all.webp.png -resize 1000x -colors 64``, the tile with
``-resize x700``).

.. image:: pictures/xte_top_r11_eco_final.png

The top after its ECO stage: the eight tiles along the south edge, the six
SRAMs along the north edge, the supply straps, and the router's remaining
reports as white crosses, clustered in the north-west and at the west edge,
where the first entries of the router's report lie on the feeder's clock
nets.

.. image:: pictures/xte_tile_r11_final.png

The tile after routing.

What R11 shows
--------------

- One ``make signoff`` from a clean checkout gives ``SIGNOFF PASS`` on both
  levels. The tile repeats R08 and the top's route repeats R09 exactly at the
  pinned thread counts.
- The ECO stage's local clock buffer removes the clock slew miss of R10
  (67.5 ps to 27.4 ps at TT) and costs 1.9 ps of setup.
- Every own check passes except the views agreement.
- A route that stops on a pin without access point is not mended by
  clearing the nets around that pin; the full route after it is.

The ECO script that R11 ran (527eaf2) is the one in the repository from
b2bd96d on, so that ``make signoff`` at that commit rebuilds this database.

Next
----

- The views agreement: the probes on R11's top (integration notes,
  scripts/probes/view_model.tcl) show that check tables over the input
  transition and a clock port transition take most of the difference, and
  that a writer meeting every margin also needs checks indexed by the clock
  pin's transition and separate early and late output arrivals. Changing
  the tile's views changes the top's inputs, so the top is built again
  after it.
- Why the multiplier's register pins lose their access points in the ECO's
  route is still to be found.
