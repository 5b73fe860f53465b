Integration notes
=================

Habu-XTE is delivered as one hard macro, ``xte_top``, with eight copies of the
hardened tile ``xte_tile`` inside. This note is for the team that places it in
the SoC. Ports, registers and packets are in *Habu-XTE interface*.

Placement and pins
------------------

The sample input is on the west edge and the sample output on the east edge, so
the block sits between the analog front end (west) and the two-dimensional
equalizer (east). The packet port, clocks, resets and scan pins are on the north
edge. The SoC carries two copies, one per actuator. Signals use M1 to M7 inside
the block, and the block's power mesh is on M8 and M9.

Clocks
------

``core_clk`` (1.125 GHz) and ``fab_clk`` (400 MHz) are asynchronous to each other
and need no phase relation. Both run at 100 MHz in scan shift. The core clock
enters at the north center and is balanced inside the block, the tiles
included. No clock is generated or divided inside.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and synchronized
inside. ``core_rst_n`` must be held for at least 16 ``core_clk`` cycles and
``fab_rst_n`` for at least 8 ``fab_clk`` cycles, with the respective clock
running. Either can be asserted alone at any time, in mid-packet too, and the
packet port closes and reopens by itself. After a core reset the east port shows
zeros and no markers for 11 cycles, so the equalizer should ignore the first
words after reset, as it would after any front-end restart.

I/O timing
----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``smp_in_*``
     - core_clk
     - 355 ps input delay (the front end is adjacent)
   * - ``smp_out_*``
     - core_clk
     - 400 ps output delay, 4 fF load
   * - ``pkt_in_*``, ``pkt_out_*``
     - fab_clk
     - 1.25 ns each way, 4 fF load

All delays count from the mean clock arrival at the block's port registers.

Power
-----

The block expects about 110 mW at the typical corner, 22.5 mW of it in the six
SRAMs. Bumps must sit over the block's M9 straps at a pitch of 50 um or less
over the tile row. The static drop inside the block is held to 2.25% at the top
level and 0.75% inside each tile, which leaves the SoC's own share of the 3%
budget untouched only if the bumps are placed as stated.

Scan
----

Five chains: four on ``core_clk`` (``scan_in[3:0]`` to ``scan_out[3:0]``), each
through tiles 0 to 7 in order and then the top's core registers, and one on
``fab_clk`` (``scan_in[4]`` to ``scan_out[4]``). ``scan_en`` is 1 in shift and 0 in
functional mode. The ASAP7 scan flop has an inverting output, so a chain may
invert its data. The parity of each chain is given with the netlist. Within
the top, each chain takes the registers behind one clock gate together, so
that few shift paths cross from one gated branch of the tree to another.

Hand-off views
--------------

``make views`` builds both levels to GDS and collects their hand-off views in
``build/views/xte_tile/`` and ``build/views/xte_top/``: GDS, abstract LEF,
Liberty for the slow, typical and fast corners, the routed netlist, SPEF and
one SDC per mode. Each Liberty file is written in a session that loads only
its own corner, from constraints without a driving cell on the clock port, so
that the fast view carries fast clock-to-output delays. The SDCs are written
from the routed database after the mode constraints are read, so their port
delays are plain numbers against a register of the block. ASAP7 has one set
of extraction rules, so the SPEF of every corner is the same extraction. The
SRAM timing rests on typical-only views derated by 10%, so figures that depend
on them are estimates.

The tile's views come from the signed-off tile (run R04). The top's views
were first written from the routed database of run R05 (``make top-views``).
