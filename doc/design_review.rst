Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements and the plan. Each finding below came with a failing case, and the
plan was changed before the RTL was written. A second set of cases against the
plan followed (S1 to S5). The last column names the test or run that covers each
row. The state of each test is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - At 3 lags per tile, ``del`` fell one word behind per tile, so lags 3, 7 .. 31 were never formed; at 5 some lags were formed twice.
     - high
     - ``del`` gains TILE_LAGS samples per tile by fixed rewiring; every lag map is i + TILE_LAGS x k.
     - tile and drain-chain unit tests at 3, 4 and 5 lags (``make unit``); bench ``readback`` compares every lag of a sector through the snapshot and banks
   * - R2
     - Delay-line fanout, seven counter levels and a 14-bit adder take about 963 ps at SS against 888.8 ps.
     - high
     - The product sum ends in a carry-save pair; the accumulate stage folds it with one 3:2 row before its adder.
     - run R02 (tile routed at +10.4 ps setup slack, worst path listed)
   * - R3
     - After a core reset the fabric side kept ``pkt_in_ready`` at 1 for 4 to 5 fabric cycles and a zeroed write pointer showed 27 stale words.
     - high
     - Close the port by handshake before the logic behind it is reset.
     - bench ``reset_core``; packet unit test ``reset_core``
   * - R4
     - A one-domain reset in mid-packet made the next packet's words read as the tail or as a header.
     - high
     - Close at packet boundaries, discard the rest of an incoming packet, reset the parser and writer with the core side of the FIFOs.
     - bench ``reset_core`` and ``reset_fabric``; packet unit tests ``reset_core``, ``reset_fabric``, ``reset_both``
   * - R5
     - A lost end marker and 300,000-word sectors wrapped the accumulators and the averaging difference.
     - medium
     - MAX_LEN register (reset value and ceiling 262,144) closes and flags the sector; 33-bit difference.
     - bench ``framing`` (lowered MAX_LEN, missing end); model self-check ``check_ceiling``
   * - R6
     - Back-to-back 1,500-word sectors reached 4,770 cycles of estimate latency and dropped sectors.
     - high
     - Adjugate held from commit, per-sector solve under 600 cycles, sectors under 1,024 words give no estimate.
     - bench ``workload`` (464 cycles, held to 4,000 by the limits); ``framing`` for short sectors
   * - R7
     - A packet read of the snapshot granted during the drain met a drain write on the single-port SRAM.
     - high
     - The drain has absolute priority and blocks other snapshot accesses for its window.
     - bench ``readback`` (snapshot and bank reads across sector ends)
   * - R8
     - A 9-word response could not fit an 8-entry FIFO that sends whole packets, and a record could land inside a response.
     - high
     - Packets at most 16 words, FIFOs of 32, one arbiter writes whole packets, the solver waits for room.
     - bench ``backpressure``
   * - R9
     - With point sources the top's drop over the tile row read 3.6 to 4.4% against a 2% share.
     - medium
     - Split 0.75% tile and 2.25% top; pad-shaped sources at 50 um pitch or less.
     - signoff ir at both levels (not run yet; bump sources are stated in the top's configuration)
   * - R10
     - Hold buffers on 858 SRAM inputs would add 2,600 to 4,300 cells at the top.
     - medium
     - SRAM clock pins hung about 60 ps early on the register tree.
     - top hold at FF and cell count after the clock tree (not run yet)
   * - R11
     - At 5 lags, context 25 aliased onto context 0 and the snapshot held three sectors.
     - medium
     - Unsupported contexts are drained, flagged and counted with no bank write and no estimate.
     - bench ``context`` (contexts 25 to 31 at TILE_LAGS 5: drained, counted, no estimate)
   * - S1
     - Absolute weights doubled with sector length, so the profile table read another position for the same offset.
     - high
     - The profile table is indexed by the ratio (left - right) / (main + left + right); the determinant cancels and one division per reader remains.
     - model self-check ``check_scale_invariance``; bench ``normal`` (sectors of 1,024 to 3,000 words)
   * - S2
     - A stalled peer kept the handshake open past the minimum core reset, so the packet logic was never reset.
     - high
     - The core's close request is latched and the parked state follows the acknowledge even after the reset input is released.
     - bench ``reset_core`` with a stalling peer on both sides; packet unit test ``reset_core``
   * - S3
     - A fabric reset alone cleared the fabric pointer while stale words sat in the FIFO, and the core executed them.
     - high
     - The fabric clears its pointers only after the core has parked.
     - packet unit test ``stale``; bench ``reset_fabric``
   * - S4
     - A packet write to a running bank between the averaging read and its write-back was lost.
     - medium
     - Bank requests and valid clears wait for the bank token, held from the first averaging read to the last write-back.
     - bench ``contention`` (every legal order accepted, no other)
   * - S5
     - Template writes held during a solve that waited for output room deadlocked against firmware that read only later.
     - high
     - The template bank is released after the last profile read and the finished record waits in registers.
     - bench ``templates``
   * - I1
     - The FIFOs published their write pointer only at packet ends, so the Gray code could change several bits at once and a synchronizer could capture a value that reads as 31 words available.
     - high
     - The write pointer crosses one word at a time, and the reader starts a packet only when it sees the packet's last word.
     - Gray-step checks on every pointer crossing in the FIFO and packet unit tests, seen failing on the old RTL; bench runs unchanged
