Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row below is a case that broke the plan, with what we changed and
where it is covered. Bench runs are runs of ``dsa_top_tb`` (``+test=NAME``);
models are the protocol models run by ``make model``. Covers marked as not
yet run belong to the routed top and its sign-off run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A partial write to tile T in set S, way 0, waits for its old sectors.
       Two reads miss in set S and the second evicts way 0. The write's new
       size code then lands in the wrong line or is lost.
     - high
     - Each hazard entry holds its set and way. A pinned way is never a
       victim, and a miss with both ways pinned waits for a retire.
     - bench ``misses``; pipeline model
   * - 2
     - Valid and dirty bits kept in the tag SRAM are random at power-up, so
       the first miss can write back random bytes over the size table.
     - high
     - Valid, dirty and LRU bits are flops with a reset.
     - gate simulation from random starts (passes at the slice, sign-off of
       slice run 12; the top's not yet run); four-state check
       after reset; bench ``reset_core``
   * - 3
     - The slice clock gate opened only on crossbar traffic, so synchronous
       resets, register accesses and return sectors reached a stopped slice.
     - high
     - The gate opens on ``clk_wake``, busy, BIST and reset; unit gates open
       in reset too.
     - gate simulation from random starts (passes at the slice, sign-off of
       slice run 12; the top's not yet run); bench
       ``registers``
   * - 4
     - CLEAR rewrote its line without a hazard entry, so a WRITE_MASKED right
       behind it to the same tile merged into stale pixels.
     - high
     - CLEAR takes a hazard entry that retires after its line write.
     - bench ``hazards``; pipeline model
   * - 5
     - Two single-port return SRAMs cannot take a write and a read of a sector
       in every cycle of a 4:1 read stream.
     - high
     - A two-sector landing buffer in flops a slice takes in-order sectors;
       only early ones pass the SRAMs.
     - bench ``stream`` (``tile_cycles``) and ``random``
   * - 6
     - Size-table fills and write-backs need L2 slots that a 4:1 stream does
       not leave.
     - high
     - Throughput is specified on working sets that hit after warm-up, and
       the specification derives the miss cost.
     - bench ``stream`` after warm-up; bench ``misses`` (``miss_cycles``)
   * - 7
     - Eight outstanding reads a port cap the read stream at a 100-cycle round
       trip.
     - medium
     - Order queues of 32 reads a port.
     - bench ``stream`` with a round trip of at least 100 cycles
   * - 8
     - The top holds over 8,000 flops on ``clk``, more than 8 chains of 1,000
       can take.
     - medium
     - Chain counts follow synthesis: 16 chains in each slice, 20 on
       ``clk`` and 1 on
       ``reg_clk`` at the top.
     - scan flush of every chain (``scripts/scan_flush_top.sh``: 85 of 85
       chains at their stitched length through the placed top and slices);
       floorplan check (chain lengths)
   * - 9
     - The kit's SRAM Liberty carries clock energy and leakage, so adding the
       specified SRAM power on top counts it twice.
     - medium
     - Sign-off reads copies of the SRAM views without power groups and adds
       the specified figure once.
     - power report of the peak workload at each level (slice: 29.6 mW with
       9.0 mW of SRAMs at the specified figures, sign-off of slice run 12;
       top not yet run)
   * - 10
     - A core reset clears the acknowledge and read data of a register read
       that the register side has already seen.
     - medium
     - The read-data holding register has no reset, the core clears its
       acknowledge only after the synchronised request falls, and a
       core-in-reset flag holds new transfers.
     - bench ``reset_core``
   * - 11
     - BIST starts while responses still arrive for reserved slots, or while
       a slice has dirty lines and busy merge slots.
     - medium
     - A start is refused unless the unit is idle; the crossbar grants
       nothing to a slice under test; valid bits are cleared after the march.
     - bench ``bist``
   * - 12
     - The fabric returns credits in the cycles before the synchronised reset
       ends, and they are lost.
     - low
     - The fabric returns its first credit no earlier than the 8th edge after
       ``rst_n`` rises; the credit counter is out of reset by the 7th.
     - bench ``reset_core``
   * - 13
     - The cell ceiling is loose and a 2-lane build would pass the throughput
       formulas.
     - low
     - A goal holds ``LANES`` to 4 to 8; the README reports the cell count
       against 111,000.
     - sign-off goals; size check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - The fabric returns 32 sectors of one slice back to back. The landing
       buffer holds two, and the rule that keeps in-order sectors out of the
       SRAMs drops the rest.
     - high
     - In-order sectors that find the landing buffer full go to the SRAMs.
       The 4:1 read rate is specified for runs of at most four sectors of one
       slice; longer runs slow it, which the specification quantifies.
     - bench ``stream`` (four-sector bursts) and ``random``
   * - 2
     - At 8 lanes and a 200-cycle round trip a partial write holds its merge
       slot for 216 cycles, so eight slots give a tile every 27 cycles
       against 16 required.
     - high
     - ``LANES`` is 4, so eight slots cover 256 cycles against 232 needed,
       and the hazard table has 12 entries because entries outlive slots.
     - bench ``workload`` with a 200-cycle L2 model
   * - 3
     - FLUSH finishes while an accepted partial write still waits for its old
       tile, so a core reset after it loses the write's size code.
     - high
     - FLUSH covers every request taken before it: the ports stop taking new
       requests, every taken request completes, and then dirty lines are
       written back.
     - bench ``misses``
   * - 4
     - A READ stalled on a miss sits in a slice's input while the BIST idle
       check passes; its fill then lands in the middle of the march.
     - medium
     - The slice stops taking requests first, and refuses the start unless
       its input, lookups, fills, write-backs and reads are all empty.
     - bench ``bist``
   * - 5
     - A 27-bit sector address spans exactly the tile space, so some tile
       always overlaps the size table.
     - medium
     - ``l2_req_addr`` is 28 bits, with the bases in sector units.
     - bench ``misses`` (tile 0xFF8000 with high bases)
   * - 6
     - The top's IR analysis loads the slices' supply pins with nothing, so
       the mesh above them is judged almost unloaded.
     - medium
     - Sign-off loads each slice instance at the top with its own run's
       peak-workload power.
     - top-level IR run (not yet run)
