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

Where the run stands
--------------------

The full route of the ECO stage, which took 100 minutes in R10, was running
when this record was written, and the views, the top's sign-off and the own
checks of R11 follow it. R11 would end after the session's time, so its top
figures are not in this record. What R11 shows:

- ``make signoff`` from a clean checkout rebuilds the tile to ``SIGNOFF PASS``
  with R08's figures, and the top through its route to R09's database, so the
  flow repeats exactly at the pinned thread counts.
- The ECO stage reaches the local clock buffer for the one register clock
  pin that R10 left over the slew limit.
- A route that stops on a pin without access point is not mended by
  clearing the nets around that pin.

Next
----

- The ECO stage now routes every signal net again at the first stop, as in
  R10, without the try around the pin. Why the multiplier's register pins
  lose their access points is still to be found.
- Run ``make signoff`` again and record both levels' sign-off and the own
  checks.
