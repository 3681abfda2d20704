=========================
Prinia-EWU design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below came with a
failing case worked by hand, and the plan was fixed for every one. A second
reading of the plan against the requirements found cases S1 to S4. The last
column names the bench run or flow run that shows the fix, and its status on
the current design. Every bench run named here passes on the current RTL.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 24 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, status
   * - R1
     - high
     - With one broadcast register in the middle of the spine, the west tiles
       see vector v a cycle before the east tiles, and the last adder level
       adds the west half-sum of v to the east half-sum of v - 1.
     - Every tile is fed through the same two broadcast registers.
     - Bench run ``wave_sets`` (a different charge in every tile, every sum
       compared with the model).
   * - R2
     - high
     - A record registered once in the tile and compared with slot k in cycle
       k reaches slot k's accumulator 14 + k cycles after the port: 22 at
       ``SLOTS`` = 8, over the limit of 16.
     - The feeder holds the neighbour and broadcasts it every cycle with a
       slot number, so every pair enters the tile when it starts: 15 cycles
       for every slot.
     - ``checks/latency``: 15 cycles for every slot at ``SLOTS`` 4, 8 and
       12. Passes.
   * - R3
     - high
     - A force drain started when the last neighbour is broadcast reads tile
       0's slots before the last pairs are added.
     - The drain starts only after the last pair has left the pair path.
     - Bench run ``workload`` (its last neighbour is in range of every slot
       of tile 0).
   * - R4
     - high
     - A home set of 20 after one of 64 left 44 stale slots accumulating under
       old tags, drained 64 records and ran at 2.5 pairs a cycle.
     - Valid bit per slot, cleared with the accumulators at each home load.
       Broadcast interval ceil(H/8). Exactly H records drained.
     - Bench run ``home_sizes`` (H = 1, 20 and 63 after a full home set).
   * - R5
     - high
     - Nothing cleared the sum banks or the force accumulators, so power-up
       contents and earlier jobs leaked into results.
     - The first slot round of a pass writes without reading. Accumulators
       clear at each home load.
     - Bench runs ``home_sizes`` and ``wave_sets`` (jobs back to back), which
       pass. Gate simulation from random and all-ones starts waits for the
       final netlists.
   * - R6
     - high
     - A broadcast with a vector every cycle had no room for slot loads, so a
       256 x 512 pass took about 16,475 cycles against 16,448.
     - The bundle carries a record load beside the vector. The loop starts
       after slot 0 of every tile is loaded, and later loads go to idle slots.
     - ``FIGURE wave_pass_cycles`` in bench run ``workload`` (16,422), and
       ``checks/slot_counts`` at ``SLOTS`` 8 and 12.
   * - R7
     - medium
     - Acceptance leads the broadcast by one buffer, so windows ending at the
       last acceptance or at the first force record misread the rate.
     - pairs_per_cycle is timed between the first acceptances of the third
       and the (n + 3)th neighbour buffers, both set by buffer release.
     - ``FIGURE pairs_per_cycle`` in bench run ``workload``.
   * - R8
     - high
     - The drain counted to the live vector count, and a bounds write during a
       stalled drain was answered OKAY and cut the drain short.
     - N and the mode are latched at pass start, exactly N records are
       drained, and configuration writes while a job is active get ERROR.
     - Bench runs ``wave_sets`` (a 512-vector pass, then a 64-vector pass)
       and ``back_pressure`` (a write during a stalled drain).
   * - R9
     - high
     - A one-cycle ``rst_n`` pulse is missed by the ``hclk`` side in most
       phases, and a short ``hresetn`` can let the next read return the
       abandoned read's data.
     - Each domain's reset sets a flag that stays set until the other domain
       acknowledges it. A transfer in flight at either reset ends with ERROR
       and is committed at most once.
     - Bench runs ``core_reset`` and ``fabric_reset``.
   * - R10
     - high
     - At 380 x 190 um the macro channels were 6.6 um, and the buffers' pin
       edge faced a tile across 2 um.
     - Macros upright in side columns with pins facing channels of at least
       10 um. Unit outline derived from the tile's synthesis.
     - Unit floorplan and placement (run 04): memory channels 11.61 um, held by
       the flow's floorplan check in CI.
   * - R11
     - medium
     - About 2.3% of drop at the top against a 2% share, with 0.1% in the
       tile against 1%.
     - Split 0.5% tile and 2.5% top, the top fed on the M9 straps under each
       bump.
     - ``signoff`` ir at both levels. The tile drops 0.13% (run 07). The
       unit, fed at an array of bumps, drops 4.0% on VDD and 3.4% on VSS at
       the east sum memories (runs 10 to 13), so the unit's share is not met
       yet.
   * - R12
     - medium
     - A flow SDC holding ``scan_en`` at 1 leaves the gated registers untimed
       in shift, with no hold repair on their scan links.
     - The flow's SDC leaves ``scan_en`` free, and sign-off's modes hold it.
     - Shift-mode hold at FF in the full sign-off run. The tile passes (run
       07), and so does the unit (run 13, +10.6 ps), once its ECO puts delay
       buffers on the paths from input ports.
   * - R13
     - low
     - The pair path is 15 cycles from the tile's port, not 14.
     - Plan corrected.
     - ``checks/latency``, as for R2. Passes.
   * - R14
     - low
     - A displacement from 2^21 - 8 to 2^21 - 1 rounds to 2^17, which wraps
       in 18 bits.
     - Specified: it is rejected by the cutoff, since the square keeps 35
       bits.
     - Bench run ``edges``, and the model's own test.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 24 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, status
   * - S1
     - high
     - An AHB write is in flight when ``rst_n`` is low for one ``clk`` cycle
       between two ``hclk`` edges. A synchronizer of ``rst_n`` never sees it,
       the core waits for the request to drop and the bus hangs.
     - ``rst_n`` sets a ``clk``-domain flag that holds until the ``hclk`` side
       acknowledges it, and the ``hclk`` side then ends the open transfer
       with ERROR. ``hresetn`` has the same flag in the other direction.
     - Bench run ``core_reset`` (the one-cycle pulse between ``hclk`` edges).
   * - S2
     - high
     - A second wave pass starts its loop while the first pass's drain is
       stalled and overwrites sums not yet sent. A new home set clears
       accumulators whose records are still held by ``force_ready``.
     - No wave loop starts, and no slot is cleared or loaded, until the last
       record of the previous drain has been accepted. The buffers may fill.
     - Bench run ``back_pressure`` (long stalls with the next job queued).
   * - S3
     - high
     - With ``SLOTS`` = 8 and a set of 100 records, the last round uses slot 4
       with new records only in tiles 0 to 3, and tiles 4 to 7 add records 36
       to 39 a second time.
     - In the last round a tile with no record is loaded with a zero record.
     - Bench run ``wave_sets`` (P = 100).
   * - S4
     - medium
     - The top's IR analysis has current only for the SRAMs, not for the eight
       tiles, which hold most of the cells.
     - Each tile's power comes from its own routed netlist on the sustained
       workload and is applied at its supply pins in the top's analysis.
     - ``signoff`` ir at the top, which takes a hardened block's power from
       its own run: each tile draws 13.84 mW there (runs 09 to 13).
