Surviving mutants
=================

``signoff run --only mutants`` at commit 2e13a1f met its bars at both levels
(top: 28 of 30 drawn mutants caught, 18 of 20 in control logic). The survivors
below were each studied, and none was removed by changing the design. Where a
better test was possible it was added (sequence numbers of 8 and more in
``workload``, an over-long write that only a correct FIFO count survives in
``readback``), and those mutants are now caught.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no bench run catches it
   * - top
     - ``xte_banks.v:201``, reset of ``tpl_valid`` removed
     - A core reset during a template read (``reset_core`` cuts fourteen of them) then
       only causes one extra read into the read-data register, whose value no
       later access uses before a fresh read. Not observable at the ports.
   * - top
     - ``xte_sram_256x32.v:26``, ``read_issued`` stuck at 1
     - Every user of the template read data takes it in the cycle it returns, so
       holding it between reads is never relied on. Not observable at the ports.
   * - top
     - ``xte_feeder.v:262``, saturation of ``orphan_end`` removed
     - Saturation needs 65,536 orphan end markers, about 2 to 3 s of simulation,
       more than the whole bench budget. Listed as a weakness of the bench.
   * - top
     - ``xte_solver.v:633``, ``commit_yield & solve_valid`` stuck at 0 in the
       commit start
     - The term matters only when a commit ends while a solve waits and a
       finished record has no room in the output FIFO. The mutant then starts
       the repeated commit during the stall, and the solve follows it about 350
       cycles later. The records are the same in either order, because no
       template is written between the commits, and under back-pressure no
       latency bound applies. Seen in the mutant run of the commit that added
       the term, which met its bars.
   * - top
     - ``xte_packet_fabric.v:125``, ``out_packet`` stuck at 0 in ``closing_done``
     - The core writes outgoing packets whole, so ``out_valid`` stays high from
       header to last word and the flag adds nothing that the bench can see. A
       core reset in the middle of a stalled response is exercised in
       ``reset_core``.
   * - tile
     - ``xte_tile.v:129`` and ``xte_tile.v:131``, ``in_sector`` never cleared
     - Outside a sector the accumulators are never read, and the next start
       loads them, so ``in_sector`` acts only as a clock-gate enable (power).
   * - tile
     - ``xte_tile.v:54``, reset of the ``thru`` markers removed
     - The input register takes zeros while the core is in reset, and the
       minimum reset of 16 cycles flushes the 11-cycle chain, so the marker reset
       is redundant at every specified reset length.
