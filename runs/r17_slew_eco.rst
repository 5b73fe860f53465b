R17: make signoff with a slew ECO round on the top's route
===========================================================

R17 is ``make signoff`` of the mended RTL (edb57f5) on a clean clone. The
route of the top left one data pin over the 320 ps slew limit at SS in both
modes, which no pending row covered, so the top's sign-off failed on
electrical:

::

    _48124_/B                             320.00  323.69   -3.69 (VIOLATED)

The pin is the B input of an OAI21x1 whose net comes from a NAND2x1 34 um
away, with 18.6 fF of routed wire. Repair at global route aims 20% under the
limit on estimated wires and had let it pass.

The tile and the top up to its route ran at 9e3e882 (``make tile-final
tile-views tile-sdc top-final``, tile at 8 threads, top at 12). The commits
after it change only the ECO stage and what reads its database, so the later
``make signoff`` runs in the same clone reused those stages. The top's
detailed route took 48.4 minutes and ended clean.

The ECO round
-------------

The round reads the route's own extraction, changes what it must, and routes
only the changed nets again. Three versions ran on the same route.

.. list-table::
   :header-rows: 1

   * - version
     - edit
     - changed nets
     - route
     - ``_48124_/B`` after the round
   * - 59996cb
     - repair_design with 10% slew margin
     - 28 (15 buffers on 16 nets)
     - stopped on DRT-1231 at a register pin of ``u_packet.u_out_fifo``, then routed every net again in the same session (14,620 violations after the first pass); stopped by hand
     - not reached
   * - 0b87b18
     - as above
     - 28
     - three attempts, each in a session of its own, clean after 50 minutes
     - 323.59 ps, unchanged
   * - 9806c47
     - stronger drivers, timed on the extraction
     - 14
     - three attempts, each in a session of its own, on the same two pins as 0b87b18; clean after 96 minutes, 52 of them in the third
     - 189.5 ps on the extraction after the resize; the final report finds no pin over the limit

repair_design times each wire from its own placement estimate. It buffered
16 nets that this estimate put over 288 ps and did not see the one net that
was over the limit on the extraction. The version that stands steps the
driver of each load over 95% of the limit up to the next stronger cell of its
function and Vt. The net keeps its extracted wire while the new cell is timed:

::

    [INFO FLW-1013] _48123_ on _25885_: NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R, worst load 323.7 to 189.5 ps.
    [INFO FLW-1013] _48457_ on _26068_: NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R, worst load 319.3 to 180.0 ps.
    [WARNING FLW-1014] u_banks.bank_write_data[28]$_DFF_P_ leaves _06300_ at 313.9 ps, with no stronger cell of its kind allowed.

Five of six drivers were resized. The scan flop stays, since SDFHx2 and up
are barred from the flow like every scan flop, and its load lies under the
limit.

A route on a routed database stops with DRT-1231 on a register pin of a net
that the round did not touch. Every version stopped on the same pin of the
output FIFO first. The second ``detailed_route`` in the same session then
routed all nets again, as the full route does, so each attempt now runs in
a session of its own and routes the named nets anew. Each fresh attempt
still met about 1,100 violations after its first pass, most of them away
from the changed nets, and needed three more passes to clear them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route (9e3e882)
     - after the round (9806c47)
   * - max slew, flow's final report
     - 323.69 ps, 1 pin
     - 313.9 ps worst (the scan flops load), no pin over
   * - setup at SS, flow's final report
     - -28.97 ps, 6 endpoints, TNS -101.92 ps
     - -28.04 ps, 5 endpoints, TNS -73.23 ps
   * - hold at FF, flow's final report
     - -7.45 ps, 42 endpoints
     - -7.64 ps, 40 endpoints
   * - sign-off
     - not run
     - FAIL: 26 checks pass, electrical among them; slack open, setup -28.05 ps at SS (5 endpoints), hold -6.49 ps at FF (37) and -1.48 ps at TT (2), in both modes; levels fails (see below)
   * - flat timing
     - not run
     - FAIL: setup -28.0 ps at SS, hold -6.5 ps at FF; SRAM leads of running[0] 100.5 ps and running[2] 32.8 ps at SS (window 37.8 to 82.2), running[2] -3.3 ps at FF (window 0 to 88.9)

The electrical and slack checks of the top's sign-off ran on their own
beside the rest of ``make signoff`` (``--only electrical,slack``, 3 minutes):

::

    PASS  electrical   13 of 13 items passed, 169 s
    fail setup/func/SS: -0.028045 ns (at least 0), u_solver.u_divider.operand_held[1]$_DFF_P_/QN to u_solver.u_divider.remainder[50]$_DFF_P_/D; 5 of 16360 endpoints miss, by 0.07323 ns in all
    fail hold/func/FF: -0.006485 ns (at least 0), u_drain.tile_column[3].collect[23]$_DFF_P_/QN to u_drain.sram_write_data[119]$_DFF_P_/D; 37 of 16331 endpoints miss, by 0.07708 ns in all

The whole sign-off of the top in ``make signoff`` then read:

::

    SIGNOFF FAIL xte_top (not signed off): 26 passed; failed: levels; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail xte_tile: no run of its own has judged this GDS; see 'signoff help levels'

Every finish of the flow merges the tile's GDS again, with new dates. The
tile's sign-off had run beside the top's build, and ``make views`` finished
the tile once more after it, so the GDS that the top reads had no tile run.
With a414043 the tile's sign-off runs after the views. We ran the tile's
sign-off on R17's final tile GDS (``SIGNOFF PASS xte_tile: 27 passed``) and
then the top's levels check alone, which passed:

::

    PASS  levels       1 of 1 items passed, 8 s

The own checks ran on these sign-off outputs. The views agreement (views
minus flat at most +6.6 ps setup and +3.3 ps hold), the top's views (within
0.001 ps) and scan shift through every chain pass at both levels. Flat
timing passes at the tile and fails at the top on the slack above and on the
three SRAM leads. scan_en reaches the farthest scan flop in 1,457.5 ps at SS
and 876.7 ps at FF, and the farthest clock gate in 1,174.1 ps and 738.6 ps,
from the top's port. The four-state runs pass at both levels, on the RTL and on the sign-off netlists.

The tile's sign-off in the same ``make signoff`` passes with R13's figures to
the last digit, and its floorplan checks pass after detailed placement and
after routing:

::

    SIGNOFF PASS xte_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    FLOORPLAN CHECK PASS: 17 items

What was not done
-----------------

- The round repairs slew only. Setup and hold stay as the route left them
  and are listed in signoff/pending.
- Why the router stops on the output FIFO's pin was not found.
- The whole ``make signoff`` was not run again after a414043. Only the tile's
  sign-off and the top's levels check ran in its new order.
