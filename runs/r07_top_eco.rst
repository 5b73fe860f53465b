R07: first ECO on the routed top
================================

R07 ran the new ECO stage (``make top-eco``, flow/xte_top/eco.tcl at
07bb53f) on the routed R06 database at 8 threads. It failed: the database it
wrote times far worse than the one it started from.

What the stage did
------------------

It read the flow's SPEF for both corners, which reproduced the R06 slacks
(-27.58 ps setup, -7.09 ps hold). It moved 52 clock leaf buffers to the
center of their registers, and repair then worked on the routed wires:

::

    [INFO FLW-0979] Moved 52 clock leaf buffers to their registers.
    [INFO RSZ-0038] Inserted 42 buffers in 38 nets.
    [INFO RSZ-0051] Resized 16 instances: 1 up, 0 up match, 0 down, 15 VT
    [INFO RSZ-0032] Inserted 215 hold buffers.
    [INFO FLW-0980] Routing 682 changed nets again.

Setup repair reported +0.13 ps and hold repair +10.0 ps. Detailed routing of
the changed nets took about two hours at 8 threads, far longer than the
whole R06 route, and ended clean after eight passes (3,942, 1,123, 1,070,
19, 3, 1, 1, 0 violations). The flow's final report on the result:

::

    worst slack max -277.65
    tns max -9750.39
    setup violation count 103
    hold violation count 36
    max slew violation count 43

Cause
-----

The worst path runs from a bank's read register through ``wire13312``, an
HB1xp67 that repair_design put on a long net (33 fF, 802 ps of slew, 317 ps of
delay). The routed netlist holds 35 HB1xp67 and 215 HB4xp67 cells, none of
which R06 has: the hold buffers too came out as HB4xp67. The flow bars these
weak cells in every stage by ``set_dont_use`` with ``DONT_USE_CELLS``, but the
ECO script, which loads the database itself, never did. It now does.

Not checked
-----------

- Sign-off was not run on the R07 database, since the flow's own report
  already showed it far worse than R06. R06 stays the best routed top.
- Whether the SPEF that the stage reads at its start misleads repair on the
  nets of the moved leaf buffers, whose wires it no longer describes, was
  not looked at.
- Why detailed routing of 682 changed nets took longer than a full route
  was not looked at.
