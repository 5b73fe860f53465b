Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements and the plan. Each finding below came with a failing case, and the
plan was changed before the RTL was written. A second set of cases against the
plan followed (S1 to S5). I1 was found in the RTL and fixed there (850d7c4).

Each row names the test or run that covers it and its state on the frozen RTL
(d9a8a68). A bench run is named by its ``+test`` value. Every bench run passed
in the bench check of the top's sign-off run R06, and every unit test passes
under ``make unit``. Top-level timing from sign-off uses the tiles' Liberty
views and the typical-only SRAM views, so its figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 27 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - At 3 lags per tile, ``del`` fell one word behind per tile, so lags 3, 7 .. 31 were never formed; at 5 some lags were formed twice.
     - high
     - ``del`` gains TILE_LAGS samples per tile by fixed rewiring; every lag map is i + TILE_LAGS x k.
     - tile and drain unit tests at 3, 4 and 5 lags and the drain-chain unit test at 5 (``make unit``); bench ``readback`` compares every lag of a sector through the snapshot and banks
     - passes
   * - R2
     - Delay-line fanout, seven counter levels and a 14-bit adder take about 963 ps at SS against 888.8 ps.
     - high
     - The product sum ends in a carry-save pair; the accumulate stage folds it with one 3:2 row before its adder.
     - run R02 (tile routed, +10.4 ps setup in the flow), run R04 (tile sign-off, +19.0 ps setup at SS) and run R11 (tile sign-off from a clean ``make signoff``, +5.0 ps setup at SS)
     - passes, tile signed off (R04, R11)
   * - R3
     - After a core reset the fabric side kept ``pkt_in_ready`` at 1 for 4 to 5 fabric cycles and a zeroed write pointer showed 27 stale words.
     - high
     - Close the port by handshake before the logic behind it is reset.
     - bench ``reset_core``; packet unit test ``reset_core``
     - passes
   * - R4
     - A one-domain reset in mid-packet made the next packet's words read as the tail or as a header.
     - high
     - Close at packet boundaries, discard the rest of an incoming packet, reset the parser and writer with the core side of the FIFOs.
     - bench ``reset_core`` and ``reset_fabric``; packet unit tests ``reset_core``, ``reset_fabric``, ``reset_both``
     - passes
   * - R5
     - A lost end marker and 300,000-word sectors wrapped the accumulators and the averaging difference.
     - medium
     - MAX_LEN register (reset value and ceiling 262,144) closes and flags the sector; 33-bit difference.
     - bench ``framing`` (lowered MAX_LEN, missing end); model self-check ``check_ceiling``
     - passes
   * - R6
     - Back-to-back 1,500-word sectors reached 4,770 cycles of estimate latency and dropped sectors.
     - high
     - Adjugate held from commit, per-sector solve under 600 cycles, sectors under 1,024 words give no estimate.
     - bench ``workload`` (457 cycles, held to 4,000 by a sign-off goal, R06) and bench ``framing`` for short sectors
     - passes
   * - R7
     - A packet read of the snapshot granted during the drain met a drain write on the single-port SRAM.
     - high
     - The drain has absolute priority and blocks other snapshot accesses for its window.
     - bench ``readback`` (snapshot and bank reads across sector ends)
     - passes
   * - R8
     - A 9-word response could not fit an 8-entry FIFO that sends whole packets, and a record could land inside a response.
     - high
     - Packets at most 16 words, FIFOs of 32, one arbiter writes whole packets, the solver waits for room.
     - bench ``backpressure``
     - passes
   * - R9
     - With point sources the top's drop over the tile row read 3.6 to 4.4% against a 2% share.
     - medium
     - Split 0.75% tile and 2.25% top; pad-shaped sources at 50 um pitch or less.
     - Sign-off ``ir`` at both levels. Tile VDD 0.42%, VSS 0.46% against 0.75% (R04). Top VDD 1.29%, VSS 1.14% against 2.25%, from bumps on a 25 um grid, each rail every 50 um (R06); VDD 1.32%, VSS 1.27% on the signed-off top of R11.
     - passes at both levels
   * - R10
     - Hold buffers on 858 SRAM inputs would add 2,600 to 4,300 cells at the top.
     - medium
     - SRAM clock pins hung about 60 ps early on the register tree.
     - Clock tree step of R06 (SRAM clocks 49 to 67 ps ahead of their input registers at SS, 1,340 hold buffers). Routed top of R06 (2,753 hold buffers in all, not counted by SRAM pin). Sign-off hold at FF and flat timing of the SRAM leads on R06 and on R11.
     - Closed by run. The top of R11, built by one ``make signoff`` from a clean checkout, signs off: setup +6.6 ps at SS and hold +2.4 ps at FF after its ECO stage (estimates, on the tile and SRAM views), with 4,061 hold buffers in the routed top before the ECO (R09, which R11 repeats). Flat timing with each net across a tile edge timed as one network passes on R11 (hold +2.4 ps at the top's registers and +9.8 ps from the tiles into the top at FF) and holds every SRAM clock lead inside its window (46.0 to 69.4 ps at SS). The tile's views still read hold better than flat timing (views agreement, listed in signoff/pending).
   * - R11
     - At 5 lags, context 25 aliased onto context 0 and the snapshot held three sectors.
     - medium
     - Unsupported contexts are drained, flagged and counted with no bank write and no estimate.
     - bench ``context`` (contexts 25 to 31 at TILE_LAGS 5: drained, counted, no estimate)
     - passes
   * - S1
     - Absolute weights doubled with sector length, so the profile table read another position for the same offset.
     - high
     - The profile table is indexed by the ratio (left - right) / (main + left + right); the determinant cancels and one division per reader remains.
     - model self-check ``check_scale_invariance``; bench ``normal`` (sectors of 1,024 to 3,000 words)
     - passes
   * - S2
     - A stalled peer kept the handshake open past the minimum core reset, so the packet logic was never reset.
     - high
     - The core's close request is latched and the parked state follows the acknowledge even after the reset input is released.
     - bench ``reset_core`` with a stalling peer on both sides; packet unit test ``reset_core``
     - passes
   * - S3
     - A fabric reset alone cleared the fabric pointer while stale words sat in the FIFO, and the core executed them.
     - high
     - The fabric clears its pointers only after the core has parked.
     - packet unit test ``stale``; bench ``reset_fabric``
     - passes
   * - S4
     - A packet write to a running bank between the averaging read and its write-back was lost.
     - medium
     - Bank requests and valid clears wait for the bank token, held from the first averaging read to the last write-back.
     - bench ``contention`` (every legal order accepted, no other)
     - passes
   * - S5
     - Template writes held during a solve that waited for output room deadlocked against firmware that read only later.
     - high
     - The template bank is released after the last profile read and the finished record waits in registers.
     - bench ``templates``
     - passes
   * - I1
     - The FIFOs published their write pointer only at packet ends, so the Gray code could change several bits at once and a synchronizer could capture a value that reads as 31 words available.
     - high
     - The write pointer crosses one word at a time, and the reader starts a packet only when it sees the packet's last word.
     - Gray-step checks on every pointer crossing in the FIFO and packet unit tests, seen failing on the old RTL. All bench runs, and sign-off ``crossings`` on the routed top (R06, R11).
     - passes
