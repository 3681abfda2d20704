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
     - The flow's SDC leaves ``scan_en`` free. Sign-off holds it at 0 in
       ``func`` and leaves it free in ``shift``.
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

Review of the port change
=========================

The port change (a registered core reset with a copy per region, and an
output stage on each result port) was reviewed by a reader who had no part in
it and saw only the requirements and the change. That is the top level, the
result queue and the two drains (``ewu``, ``ewu_result_queue``,
``ewu_force_drain`` and ``ewu_sf_drain``), and the changed sections of the
design specification (on clocks and resets, the drains, the control crossing
and the RTL freeze) and of the interface specification (Jobs, Back-pressure
and Resets).

The cases were worked by hand and then run. The eleven bench runs were made
with Verilator on the testbench as it stands at the end of the review, and
``checks/four_state`` on the RTL. A random comparison of the old and new
result queue gave the same port signals, cycle for cycle, over 64 runs of
3000 cycles with mid-traffic resets, and a small Yosys synthesis showed how
the reset copies are kept. No sign-off run of the changed unit was made, so
the port skew that the change is meant to cut has not been measured again,
and the scan shift and four-state checks have not been run on its netlist.
Run 20 later ran both on netlists, as rows P2 and P13 say.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 24 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, status
   * - P1
     - medium
     - Bench run ``reset_core`` failed with the testbench first written for
       the change. At the one-cycle ``rst_n`` in a pass's vector loop, where
       no transfer is launched, the testbench cleared its resync flag at the
       first ``clk`` edge after ``rst_n`` rose. Its own two-cycle copy of the
       reset went low only after that, so the structure-factor checker kept
       its old record count, reported records 129 to 136 of the next pass as
       wrong and stopped at the watchdog. The unit sent the same records as
       before the change.
     - The testbench holds the resync flag until its delayed copy of the
       reset has risen again.
     - Bench run ``reset_core``, which passes with the testbench as it now
       stands. So do the other ten runs.
   * - P2
     - medium
     - Power-up with every register unknown and ``rst_n`` low from the first
       edge. ``particle_ready`` is unknown until the second rising edge of
       ``clk``, and ``force_valid`` and ``sf_valid`` until the third, because
       the reset copies are unknown until then. Before the change ``rst_n``
       gated ``particle_ready`` directly and one edge cleared the valids. The
       interface specification says nothing of these cycles.
     - The Resets section of the interface specification states that after
       power-up the result ports are undefined until the third rising edge of
       ``clk`` with ``rst_n`` low, and ``particle_ready`` until the second, so
       the neighbours must not transfer before then.
     - ``checks/four_state`` passes on the RTL, judging from the third edge.
       Judged from the first edge it finds five unknown samples of these
       outputs. In run 20 ``make checks`` also ran it with ``--netlist`` on
       the synthesized netlists of the unit and the tile (before scan
       insertion and layout, LVT and SLVT cells read as their RVT twins),
       judged from the third edge as well, and it passed with no unknown
       sample. It has not been run on the routed or recovered netlists.
   * - P3
     - low
     - The specification says that every ``clk`` register sees ``rst_n`` two
       cycles late, and the interface that the ``clk`` domain does. The tiles
       see it four cycles late. With ``rst_n`` low in cycle n only, the top is
       in reset in cycle n + 2 and the tiles in cycle n + 4. The ports never
       show the difference, because no job can start before the tiles leave
       reset.
     - Both statements speak of the top's registers, and the tiles' two
       further cycles stay in the specification only.
     - ``checks/cycles``, which watches bench run ``reset_core`` from
       inside the unit. In every cycle the nine copies equal ``rst_n`` two
       cycles earlier and each tile's ``rst_n`` four cycles earlier, and the
       feeder's broadcast and the tiles' terms clear at those edges (the
       one-cycle pulse in cycle 9008 of the vector loop: broadcast last valid
       in cycle 9010, terms in 9012). Passes, and fails on a copy whose west
       tiles take their reset one register early.
   * - P4
     - low
     - The specification's table of the output stage names a register
       ``taken`` and lists ``u_queue.skid_data`` among the registers that the
       ready reaches. The registered acceptance is ``u_queue.out_taken``
       (``taken`` in the queue is the unregistered one), and the skid data
       loads from registers alone.
     - The table names ``u_queue.out_taken`` and says that the ready reaches
       only the skid register's valid bit.
     - No test yet.
   * - P5
     - none
     - ``rst_n`` low for one cycle (cycle n) in mid-traffic. The pulse passes
       both registers with its length unchanged. ``particle_ready`` is low in
       cycle n + 2, and both valids are low from cycle n + 3, as the interface
       table says.
     - Holds.
     - Bench run ``reset_core`` (one-cycle pulses during a force drain, while
       idle and in a vector loop).
   * - P6
     - none
     - ``particle_ready`` in the two cycles after ``rst_n`` falls and after it
       rises, with records offered all the time. It follows the port in
       cycles n and n + 1, and a record taken then is lost with its job. It is
       low from cycle n + 2 to m + 2, and from m + 3 the port stays closed
       until a ``COMMAND`` is written.
     - Holds.
     - Bench run ``reset_core`` (a record taken in cycle n of the three-cycle
       pulse while a pass takes its records).
   * - P7
     - none
     - Reset with a drain's queue and skid register full and a record moving
       in cycle n + 2. The record counts as delivered. The stage and the queue
       clear at one edge, the stale skid data is never selected because its
       valid bit is clear, and the first record after the reset goes straight
       to the output register.
     - Holds.
     - Bench run ``reset_core`` (each drain held until its queue and skid
       register are full, with ready high in cycle n + 2, and the 40-cycle
       pulse during a structure-factor drain with random ``sf_ready``).
   * - P8
     - none
     - Every ready pattern on either result port. Records keep their order,
       none is lost or repeated, data holds while valid is high and ready low,
       and under continuous ready a record moves every cycle. The credit limit
       stays at four records and the stage adds no cycle, so the ports behave
       exactly as before the change. No output depends on a ready within the
       cycle.
     - Holds.
     - Bench runs ``back_pressure`` (with a check of records back to back on
       both ports), ``random_1``, ``random_2`` and ``workload``, whose cycle
       figures are the same as before the change.
   * - P9
     - none
     - Job end and ``STATUS``. With the last record taken in cycle t, the
       drain ends the job in cycle t + 1, ``STATUS`` shows it ended (or the
       queued job active) in cycle t + 1, and the queued job starts in cycle
       t + 2. This is as before the change, because the acceptance was already
       registered.
     - Holds.
     - ``checks/cycles`` on bench run ``meetings``: 184 job ends, 72 of them
       with a job queued and 2 with a ``COMMAND`` in the same cycle. Each
       shows ``job_done`` and the new ``STATUS`` in cycle t + 1 and
       ``job_start`` in cycle t + 2 when a job was queued, with t counted
       from the force or structure-factor port. Passes, and fails on a copy
       that clears the queued bit of ``STATUS`` a cycle late.
   * - P10
     - none
     - Resets back to back (``rst_n`` low, high and low again in three
       cycles), and pulses of any length. Every region's reset is the pin
       delayed by exactly two registers, so each pattern reaches every region
       of the top unchanged and in the same cycle, and the tiles two cycles
       later.
     - Holds.
     - Bench run ``reset_core`` now also drives ``rst_n`` as 010 while a pass
       takes its records and as 001000110 in a vector loop, and passes.
       ``checks/cycles`` follows every region copy and tile through its 30
       pulses (1 to 40 cycles long, two of them one cycle after the last).
       Passes, and fails on a copy in which ``sums_reset_n`` takes ``rst_n``
       through one register.
   * - P11
     - none
     - The crossing's reset flag now follows ``control_reset_n``. A transfer
       taken in cycle n or n + 1 ends with ERROR, a transfer not yet taken
       waits and is carried out once, and the first transfer after ``rst_n``
       rises completes normally.
     - Holds.
     - Bench run ``reset_core`` (pulses swept over the start of a write, and
       reads at the first ``hclk`` edge after a pulse).
   * - P12
     - none
     - One-cycle pulse in a pass's vector loop. The top leaves reset in cycle
       n + 3 while the tiles enter it in cycle n + 4. The tiles' terms in
       cycles n + 3 and n + 4 reach no sum, the force drain drops tile records
       for two cycles after its own reset, and the next ``COMMAND`` waits for
       the crossing's handshake, which ends well after the tiles leave reset.
     - Holds.
     - Bench run ``reset_core`` (the next pass's sums match the model).
   * - P13
     - none
     - Scan. The ten reset registers and the new stage registers are plain
       scan flip-flops. The resets are synchronous and act through the data
       input, so the chains shift whatever the copies hold, and in capture the
       copies put each region in or out of reset as the patterns choose.
     - Holds.
     - ``checks/scan_shift`` in run 20's ``make checks``, on the recovered
       unit's netlist with the recovered tile's netlist in each tile. All
       ten chains of the unit shift correctly (4,416 bits in each of eight,
       3,813 and 102), and so do the tile's four chains of 1,104 bits.
       Passes.
   * - P14
     - none
     - Synthesis merging the nine reset copies, which all load the same
       register. With the keep attribute, Yosys with ``read_slang`` keeps
       them. A small module with two copies synthesizes to three flip-flops,
       and to two without the attribute.
     - Holds.
     - ``checks/reset_copies`` on the unit's synthesized netlist: the
       capture register and nine separate copies, each fed from it and each
       with loads of its own. Passes, and fails on a copy of the netlist with
       one copy removed or with one copy's loads moved to another.

Review of the plan for release 1.1
==================================

Release 1.1 moves the unit's clock distribution into its clock stage, so
that the ECO and hold stages change no clock net, cuts the insertion at the
port registers to about 600 ps at SS, gives the tile a clock-pin model that
bounds what the unit drives, sets margins meant to survive a rebuild on
another machine, and commits the hand-off views. The plan was read against
release 1.0's flow at ``9a3f290`` (the clock stages of both levels, the ECO
and hold stages, the Vt recovery, the view and hand-off scripts, the
constraints and the sign-off configurations), against run 20's record and
against the sign-off command's notes on closing, timing and levels. No run
was made for the review. One figure (N13) is read from a rebuild of
``9a3f290`` that was in progress on the current build machine.

Each finding stands against the plan as proposed. The last column names
the run or check that settles it, which for the high and medium ones is to
come before the release's clean run.

.. list-table::
   :header-rows: 1
   :widths: 5 7 52 36

   * - Id
     - Severity
     - Finding
     - Run or check that settles it
   * - N1
     - high
     - The ECO and the hold stage destroy every signal and clock wire and
       route the whole unit again, and the router moves clock wires even
       when they are fixed. A check on clock nets and their buffers passes
       while the tree's wires and arrivals change. In run 19 the ECO's
       second route moved the clock enough to leave four hold misses at FF
       of up to 9.2 ps (``feed_vector[14]_reg``, clocked 79 ps late by
       ``clkbuf_leaf_66_clk_regs``). The plan keeps the tree's cells but not
       its wires.
     - The tree check also compares every clock pin's arrival at SS and FF
       between the detailed route's extraction and the final SPEF within a
       stated bound, and fails on a copy with one clock net routed again. A
       first measure takes one STA session a corner on a rebuild's
       ``route.odb`` and ``final.odb``. Otherwise the ECO holds the clock
       wires as special nets.
   * - N2
     - high
     - ``clock_tree_synthesis -clk_nets`` with the register tree's root net
       alone builds no tree behind a clock gate and does not balance gated
       branches against free ones. The sign-off command's notes give 19
       registers on one gate over the clock slew limit, and 84 ps of skew
       with 72 gates against 25 ps with the stock tree. Many of the unit's
       registers, most of those beside the SRAMs, sit behind gates, and the
       plan gives the gates no branch (today they hang on the macro tree
       with the tiles).
     - Every gated net in ``-clk_nets`` and the gates on a named branch. On
       ``cts.odb``, every gated group within 20 ps of its clock's mean at SS
       and no register's clock edge over 54 ps at TT.
   * - N3
     - high
     - The plan leaves out ``hclk``. Its tree has run 20's worst clock-pin
       edge (59.5 ps at TT at ``u_control.u_ahb.phase_write_reg``), where
       the new 54 ps target binds first, and two of the ECO's far loads
       (``hresp_reg`` and ``hreadyout_reg``, 142 um from their leaf and
       181 ps at TT in run 17). Without the ECO's far-load split nothing
       mends them after the route.
     - An ``hclk`` branch from the north pins built in the clock stage, with
       every register within 60 um of its leaf. Clock-pin edges of both
       clocks at TT on the detailed route's extraction, before the ECO
       (``checks/clock_tree.tcl`` extended to ``hclk``).
   * - N4
     - high
     - Without the ECO's early leaf copies, clock-gate enables lose the 60 to
       80 ps that ten registers were given in run 20. Before that fix the
       register file's gates missed setup by 35.5 ps at SS (run 17). The plan
       says only that the fix moves to the clock stage or is no longer
       needed, and the clock stage sees placement estimates alone.
     - Worst setup at SS into every gate's ``ENA`` on the detailed route's
       extraction, before the ECO, at least 10 ps plus the spread between
       machines, and printed in the clock and global route summaries.
   * - N5
     - high
     - Sign-off counts port budgets and port skew from the mean arrival of
       all registers of the clock. The plan clocks the top's registers at
       the tiles' pins plus the tiles' insertion and the port branches at
       one target, so a port-register mean of 600 ps keeps port skew only if
       the whole register mean is near 600 ps. The tiles' pins plus a tile's
       own tree then have about 600 ps at SS, against the specification's
       480 ps to the tiles' pins and 255 to 286 ps inside a tile, and the
       plan gives no budget for each part. Nor does it say whether 600 ps is
       the port registers' late arrival in ``checks/clock_tree.tcl`` (786.5
       ps in run 20) or the mean that sign-off counts from (718.8 ps).
     - A table in the specification of the trunk, each branch level, the
       pin buffer and the tile's tree at SS, read from a rebuild's detailed
       route, whose new targets add up to 600 ps. The clock stage prints
       each part on placement estimates and fails when the sum exceeds it.
   * - N6
     - medium
     - Port branches tapped near the pin behind delay lines share little
       clock path with the registers that they exchange data with, so the 5%
       derates act on both whole branches with no reconvergence credit.
       Delay cells also scale by corner unlike the wire-heavy tree, so
       branches set at SS drift at TT and FF, where port skew must hold too
       (run 20: 39.5, 29.8 and 24.3 ps).
     - Port skew at SS, TT and FF, setup at SS and hold at FF on paths
       between port registers and the top's other registers, on the
       detailed route's extraction before the ECO. Taps as late in the tree
       as the wire allows.
   * - N7
     - medium
     - Hand-placed clock cells do not stay where the plan puts them. The
       clock stage's cells are PLACED, the clock stage legalizes twice after
       the tree, and the global route stage legalizes again with a reach of
       100 um. Legalization once left the root's buffers where they fell, on
       850 um of zigzag wire. Balance by symmetry needs the branch and pin
       buffers at their places, and the ECO's trim of the tile pins
       (u_tile_7 32.4 ps early on run 17's wires, against 30) is gone.
     - Trunk, branch and pin buffers FIRM. A check on ``cts.odb`` and
       ``route.odb`` that each stands within 1 um of its planned place, and
       the tiles' pins within 30 ps at SS on the detailed route's
       extraction.
   * - N8
     - medium
     - The structure-factor stage has no placement region: it lands by its
       pins through placement alone (specification, Drains). A region for
       the force stage is new, and the sign-off command's notes say that
       clock and repair buffers join no region and are pushed out of it, up
       to 135 um on one kit. The stage's cluster buffer and the ECO's hold
       buffers in front of its registers would stand outside.
     - ``check_placed`` holds each output-stage register within a set
       distance of its pin and of its leaf buffer, and fails on a copy with
       one register moved.
   * - N9
     - high
     - Sign-off drives the tile's ``clk`` from one cell at every corner, of
       drive 8 at most, so the unit's BUFx12 cannot be named, and an edge at
       SS and a spread at FF cannot be bounded apart. The views are written
       with no driver on any pin, so the unit balances against a clock path
       taken without one. HB1xp67 now gives the tile 4.5 ps of early-to-late
       spread at FF on the split at its pin, which its hold closure counts
       on. A sharper model drops it, while flat timing keeps the real split.
     - For the chosen cell, the edge at each tile pin and the spread at the
       tile's two first buffers at SS and FF, flat on the routed unit
       against the tile alone. Flat and alone within 2 ps on the tile's
       worst hold at FF (``checks/flat_timing.tcl``). One buffer at the
       tile's pin would put the split on the common path.
   * - N10
     - medium
     - The stages before the ECO pick the reference register when they read
       the SDC, on placement estimates or on no parasitics at all, and keep
       it (9.1 ps off the extracted mean in run 19). A session with both
       corners picks one register for both, so one register a corner in the
       ECO needs a session a corner for port paths, or budgets set per
       corner from ``mean_clock_arrival``. The plan names neither.
     - Each stage prints its reference register's offset from the mean at
       SS and FF. On one database the ECO's worst input and output setup and
       hold at each corner equal sign-off's within 1 ps.
   * - N11
     - high
     - The hand-off SDC is written with the reference pin resolved at SS
       only, so the chip times FF from the register chosen at SS. The pin's
       name follows the layout (``u_sf_drain.u_queue.entry[3]_reg`` in run
       20's clean run, ``entry[220]_reg`` in the main build and in the clean
       build on another machine), so a committed SDC differs from every
       rebuild that picks another register.
     - A hand-off SDC whose budgets name no register that the layout
       chooses (a reference register fixed by the clock stage, or budgets
       per corner as numbers), and ``[[rebuilt]]`` passing on it in two
       builds.
   * - N12
     - high
     - ``[[rebuilt]]`` wants each committed view equal to the one just
       built, Liberty figures within 1%, with no absolute tolerance (the
       plan's 0.5 ps is not offered). One percent of a 5 ps hold arc is
       0.05 ps, so until the flow repeats, committed views pass only in the
       folder that built them. In ``make signoff`` nothing orders the closed
       levels' sign-off after the Vt recovery, and the hand-off SDC is
       written only by ``make handoff`` after sign-off, so the closed
       configurations can name only closed views, and the SDC must be built
       before any run that names it.
     - The tile's views built in two folders from one commit and compared.
       ``make -n signoff`` lists each named view ahead of the run that names
       it. The commit that adds the views changes no stage input, so the
       release folder's products stand for it, and ``signoff run --release``
       in that folder settles it without a second clean run.
   * - N13
     - medium
     - The first stage that differs is already narrowed. Run 19's clean tile
       matched run 14 through global route and differed after the detailed
       route, and the rebuild of ``9a3f290`` on the current machine gave run
       14's tile global-route summary (setup +3.4 ps at SS, hold +10.0 ps at
       FF). Run 20's record puts run 14's difference down to other thread
       counts, yet the clean build on another machine, at the pinned counts,
       matched run 14 and not runs 19 and 20. So the cause may lie in the
       run (folder, load, environment) rather than in the machine or the
       thread counts. No stage digests of those runs were kept, so the
       plan's comparison by content hash has nothing to compare with across
       machines.
     - The tile's detailed route from one ``grt.odb`` in two folders, alone
       and beside other jobs, compared by the digests of ``route.odb`` and
       the routed netlist. Each run's record keeps its stage digests.
   * - N14
     - medium
     - The Vt guard keeps 10 ps of setup at SS in its own session, no hold
       (``hold_guard`` is 0), and the cells' own 320 ps slew limit at SS
       only. The recovered unit came out at the guard (+10.0 ps) and at
       0.3199 ns. Under the new targets the guard keeps 10 ps plus the spread
       between machines plus its own difference to sign-off, 5 ps of hold at
       SS and FF, and 0.29 ns at every corner, so the recovery saves less.
       The closed unit is already at 0.2947 ns with the ECO's 288 ps limit,
       because the second route and the hold stage add to it, so a limit of
       290 ps in the flow leaves nothing.
     - The guard's check sessions at the new figures (``vt_record.txt``),
       and sign-off's slack and slew at each corner on both recovered
       levels.
   * - N15
     - medium
     - The plan measures setup, hold and the clock-pin edge with the
       project's own STA under sign-off's set-up. That repeats a check that
       sign-off makes, and the two can differ (the Vt session read the
       tile's shift setup at SS 12 ps below sign-off's until its Liberty
       copies lost the clock gates' when condition). Sign-off can hold them
       itself with a
       ``[[goal]]`` on its slack figures by mode and corner and on
       ``clock_slew_ps``, and with ``max_slew_ns`` of 0.29 under
       ``[timing]`` and the same ``set_max_transition`` in the SDC.
     - ``signoff validate`` on each configuration, and one sign-off run that
       fails on a goal set above its figure. The project's own checks keep
       flat timing.
   * - N16
     - medium
     - A max_transition on the tile's inputs becomes a sign-off limit at the
       unit at every corner. It must agree with the ECO's repeater rule for
       tile pins (288 ps, or 150 ps with less than 150 ps of slack) and with
       the edge at which the setup arcs are characterised. Runs 18 and 19
       had 462 and 310 ps edges at tile pins.
     - The unit's electrical check on the new views, and the check of the
       views against flat timing at that edge.
   * - N17
     - medium
     - Run 20's figures come from the old machine. A release 1.0 column
       taken from them against 1.1 built here would mix the spread between
       machines (16 ps of unit setup) into the before-and-after table, and
       release 1.0's clock power has not been measured.
     - The 1.0 column and its clock power from the rebuild of ``9a3f290`` on
       the machine that builds 1.1, with run 20's figures beside it.
   * - N18
     - low
     - ``flow/lib/balance.tcl`` is an input of the tile's clock stage, so
       merging the delay chain into the library rebuilds the tile. A new
       library file must join the stamps of every stage that sources it (both
       clock stages, the ECO and the hold stage), or an edit to it reruns
       nothing.
     - ``make -n`` after touching the new file lists those stages.
   * - N19
     - low
     - The tile's SDC is an input of its stages from placement on, its views
       feed the unit from the floorplan on, and the tile's clock model is
       measured on a routed unit built on those views. So two tile and unit
       passes precede the clean run, each about 1.5 hours to the unit's
       route, and the clean run takes 3 to 4 hours. The study of why the
       flow does not repeat sets the margins and whether views can be
       committed, so it comes first, and every tile input (SDC, tree, views,
       library) lands before the first tile rebuild.
     - The plan's order of work.
   * - N20
     - low
     - The Vt recovery swaps no cell with a pin on a clock net, and the
       recovered configurations hold the tree to the closed one, so the
       recovery cannot touch the new structure. That rests on every new net
       being typed CLOCK, as the clock stage types its nets today. The global
       route stage also holds only CLOCK nets away from ``repair_design``.
     - The tree check finds the tree by tracing from the clock ports, and
       fails on a copy with one of its nets typed SIGNAL.

Where the findings stand
------------------------

Run 28 built release 1.1 from a clean checkout and signed off both levels,
closed and recovered, with ``--release`` (``runs/r28_release_1_1.rst``):

- N3: the unit's clock-pin edge at TT is 47.6 ps (``east_vector[14]_reg``),
  under 54 ps. Settled.
- N5: the port registers' mean at SS is 579.1 ps (TT 436.6, FF 352.4 ps),
  and the specification's insertion limits come from these routed figures.
  Settled.
- N9: the tile alone reads hold between branches that part at its ``clk``
  pin 2.7 ps worse than flat at SS (the ``BUFx6f`` model gets no
  reconvergence credit); the tile's worst paths otherwise agree within
  0.02 ps (run 24). Open, against the 2 ps asked.
- N10: the ECO's session still counts the port budgets from one register
  for both corners (OpenSTA keeps one reference pin a port and clock
  edge); sign-off's worst input hold is +14.6 ps at FF. Open.
- N11: the hand-off SDC still names the registers that the layout picks
  (``u_tree.pair_re[41]_reg`` for ``clk``, the SS choice, for every
  corner). ``[[rebuilt]]`` passed in run 28 on views that run 27 built in
  another clone on the same machine, so two builds gave the same SDC; a
  build whose layout differs would not. Open as to its cause.
- N12: every committed view (LEF, Liberty at three corners, SDC of two
  modes, both levels) equalled run 28's build byte for byte, since the
  flow repeats on this machine (runs 27 and 28, checksums of every
  database). The hand-off SDC's derate lines are now written in a fixed
  order, which write_sdc did not keep between the closed and the
  recovered unit. Settled for builds on this machine.
- A finding that the review missed: in shift mode OpenSTA 3.1.0 stopped
  the clock at every clock gate under the kit's ``when`` condition, so the
  project's STA checks timed no gated register in shift mode until they
  read the kit as sign-off reads it (run 27 to 28).

Run 24 built the head from a clean checkout and signed it off. It settled
or moved these findings:

- N3: on the routed unit the ``hclk`` tree gave a 109.6 ps clock edge at TT
  at ``hrdata[18]_reg`` (40 pins over 54 ps), a leaf 81 um below registers
  in the west channel. The clock stage now gives every register more than
  60 um from its leaf a buffer of its own, and builds ``hclk`` below a root
  buffer in the spine. Run 25 routed it: 54.9 ps at TT at
  ``u_control.request_address[7]_reg``, 8 pins over. Open.
- N5: the port registers' mean at SS was 594.9 ps on the routed unit
  (``checks/clock_tree.tcl``), under the 600 ps aimed at, with the tiles'
  pins at 360.8 to 363.8 ps. The part budgets are in run 24's record, not
  yet in the specification.
- N9: the routed unit gives 27.4 ps at SS and 16.2 ps at FF at the tiles'
  clock pins with the views; the tile's BUFx6f model gives 30.4 to 35.7 and
  15.6 to 17.3 ps. The flat comparison was not run.
- N10: the repair ECO and the hold stage counted from registers within
  0.5 ps of the mean at both corners. Sign-off's hold at FF came within
  0.4 ps of the hold stage's (+1.2 against +0.8 ps), but its setup at SS
  came out 6.7 ps under it (+1.0 against +7.7 ps, on ``sf_ready``), and the
  final stage's summary, whose session picked
  ``u_feeder.vector_last[3]_reg``, read +23.3 and -1.7 ps. The hold stage
  now mends input-port paths when its reference stands within 2 ps of the
  mean. Open.
- A finding that the review missed: the clock stage hung gated port
  registers on the ungated port branches, and sign-off's equivalence check
  failed on 106 registers while the bench on the netlists passed. Port
  registers now stay behind their gates (run 25).

After runs 21 to 23 and the merge of the work on main:

- N2, N3: every clock gate's output and the ``hclk`` pin are listed for
  the tree builder, and the gates hang on planned spine runs (run 23). The
  clock edges of ``hclk`` on the routed unit were not measured yet.
- N4: no path into a clock gate's enable missed after the tree or at
  global route in run 23's last trial, but nothing in the clock stage
  holds that margin.
- N5: the 600 ps target is read as ``checks/clock_tree.tcl``'s mean of the
  port registers at SS. A budget for each part is not in the
  specification yet.
- N7: the planned buffers are placed, not fixed, so legalization can still
  move them. Open.
- N8: open. A placement region for the force output stage made global
  placement diverge, and moving its registers by their pins left setup at
  -215 ps after placement (run 23), so they stay along the spine.
- N9: the tile's pin is driven by BUFx6f, the strongest cell that sign-off
  takes that bounds the unit's BUFx12 (run 21). The comparison with the
  routed unit was not run.
- N11, N12: open. The committed views are release 1.0's tile.
- N13: settled by run 22. The path of the checkout, through
  ``optimize_mirroring``, not the host, made the builds differ.
- N15: the targets are sign-off goals and limits in each level's
  configuration, and the project's own margins script, which timed what
  sign-off times, was removed. Flat timing keeps the +10 ps target.
- N18: the stamps list the new library files.
- N1, N6, N10, N14, N16, N17, N19 and N20 are open.

Review of the spare-cell and ECO plan for release 1.2
=====================================================

Release 1.2 puts spare cells into the base of both levels and makes the
first functional change (version 2, ``STATUS[5]`` force saturated) as a
metal-only ECO on the recovered unit. The plan (specification, sections
Spare cells and Metal-only changes, as first written) and the patched RTL
and interface specification were read against release 1.1's flow and
checks at ``8ec32a6``, the run records and the sign-off command's notes on
levels, closing and logic. The review ran no flow stage and no sign-off.
It simulated the release 1.1 and patched unit netlists from 8,192 random
register states, mapped the limit test with Yosys and ABC, timed small
netlists in OpenSTA with the platform's wire estimate, and read the
spare-cell tile build that was in progress. No unit database with spares
existed, so unit distances come from the floorplan script and earlier runs.

Each finding stands against the plan as first written. The specification's
two sections now carry every fix. The last column names the run or check
that settles it; none has been run yet, since the base is not rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 27 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, status
   * - E1
     - high
     - The cone as counted writes read bit 8 as the old bit AND NOT
       ``is_id``, which holds only while the decode registers are one-hot.
       Equivalence compares next states from every register state, and in
       3,666 of 8,192 random states the form differs from the patched
       netlist's ``u_control.access_rdata[8]``. No base net carries the
       bit without the ID term. A shortcut for ``command_started`` and one
       reset copy for all three new flops fail the same way.
     - The ECO takes each changed register's cone from the patched netlist
       as it stands, cuts it only at base nets proved equal, and keeps
       each register's reset copy. Bit 8 is rebuilt from its seven other
       terms (about 15 cells).
     - An equivalence proof of the patched base netlist against the
       patched synthesis before routing, seen failing once on the short
       form; sign-off's ``equiv`` on the ECO'd unit. Run 33, a trial of the
       ECO stage on run 31's unit: the changed netlist equal to the patched
       synthesis on 8,192 random states before routing, and sign-off's
       ``equiv`` 6 of 6 after it. The comparison before routing is by
       simulation, not proof, and it fails on a spare flop fed from its own
       output (``eco/change_selftest.sh``). Open on the release's base.
   * - E2
     - high
     - Spare flops are on no chain, so the floorplan check and the scan
       shift check fail on every base with spares (19 flops at the unit,
       20 in each tile as planned). Passing over them by their prefix
       would also pass over a spare that a change puts to use, which keeps
       its name. The plan did not say whether the change's flops join a
       chain.
     - Only unused spare flops (``D``, ``SI`` and ``SE`` on the group's tie
       net) are passed over. Used ones are restitched with metal into the
       middle of chain 8, whose port registers at both ends stay.
     - Floorplan and scan shift checks on the base with spares, and each
       seen failing on a copy with a used spare flop left out of the
       chain; scan shift on the ECO'd netlist with chain 8 three flops
       longer. Open.
   * - E3
     - medium
     - The recovered unit signs off at +10.0 ps of setup at SS and a
       0.2888 ns data edge. Each of the limit test's 96 taps on the force
       data nets costs 4 to 9 ps at 5 um from its driver and up to 44 ps at
       50 um (platform estimate), and metal alone can neither undo a Vt
       swap nor resize a cell. A tap on the port net also changes the
       unit's Liberty arcs.
     - The Vt recovery keeps the closed Vt on the cells between the force
       output registers and their ports. The ECO taps only nets whose SS
       slack covers +10 ps and the tap's delay, never a port net, and
       prints each tap's change.
     - The ECO's report of each tapped net's slack and edge before and
       after; sign-off setup of +10 ps and a 0.29 ns edge on the ECO'd
       unit. The assignment now fails a tap on a net under 30 ps of setup
       at SS, read on the recovered unit's wires, and takes the nearest
       proved-equal net that keeps 30 ps. On run 32's recovered unit (run
       34) two taps had fallen on nets at 10.1 and 22.5 ps and moved to
       repair-buffer copies at 117.1 and 71.1 ps. Sign-off on the ECO'd
       unit is open.
   * - E4
     - medium
     - A restitch link from a spare flop's ``QN`` to the next flop holds
       +28.2 ps at FF with no skew, and the unit's registers spread from a
       mean of 352.4 to 405.1 ps at FF (run 28), so a poor pairing reads
       about -25 ps. The pool had one ``BUFx2`` a group for delay.
     - Spare flops and restitch neighbours are picked by their clock
       arrival, hold is timed on estimates before routing, and each group
       carries two ``BUFx2``.
     - The ECO's hold report before routing; sign-off hold of +5 ps at SS
       and FF in both modes on the ECO'd unit. Run 33: each new flop drives
       its scan neighbour through a spare ``BUFx2``, and the worst hold
       through the changed nets was +7.2 ps at FF before routing and
       +8.1 ps after it. Open on the release's base.
   * - E5
     - medium
     - The plan set no length on new nets. The flag's bit crosses about
       290 um of spine, which gives a 1.03 ns edge from a ``NOR2x1`` and
       0.63 ns from a ``BUFx4f`` unrepeated. Within 0.29 ns a spare gate
       drives about 97 um, a ``BUFx2`` 150 um and a ``BUFx4f`` 170 um.
     - The mapper caps each output's wire at those lengths, puts a spine
       ``BUFx4f`` on a crossing every 150 um, and assigns the cone for the
       least total wire. The spine groups stand 120 um apart.
     - The ECO's list of new nets with length and estimated edge;
       sign-off's 0.29 ns edge on the ECO'd unit. On run 32's unit at its
       clock tree (24 groups) the assignment kept every net within reach
       with 5 buffers, the longest net 123.8 um from a ``BUFx4f``. Run 33's
       trial, with the reach raised to 500 um since its base had two
       control groups fewer, read -467 ps of setup from a 220 um ``OAI21``
       output, which the length-based estimate put at -91 ps. Open on the
       release's base.
   * - E6
     - medium
     - Incremental detailed routing also moves untouched neighbours and
       clock wires, and the frozen clock tree item compares cells, places
       and sinks, not wires, while the unit keeps only 31.7 ps of port skew
       against 35 ps aimed at and +14.6 ps of hold at FF. Restoring filler
       is not needed, since no cell moves.
     - Only the touched nets are routed, with every other net held in a
       separate session whose wires are spliced back, and fill stays.
       The configuration keeps ports and pin order besides base layers,
       placement, clock tree, pins and outline.
     - The frozen check's ``nets_rerouted`` against the ECO's count of
       touched nets; the clock tree check on the ECO'd unit. Run 33:
       ``nets_rerouted`` 413, the 411 touched nets and two held nets
       released where a held wire crossed a spare's pin, and
       ``checks/held_routes.tcl`` finds nothing else changed. Inside the
       routing session the held clock nets lose their double-spacing rule,
       so a new wire can stand at minimum spacing beside a clock wire. Run
       34 showed the cost: up to 0.8 fF more on 77 clock nets, a launch
       clock 1.4 ps later and setup at SS from +10.1 to +8.9 ps on a path
       the change does not touch. The session now holds clock wires one
       spacing wider (run 35). Sign-off's routing check on run 34's ECO'd
       unit also found 101 corner-spacing violations between new and held
       wires, which the router in the held session did not report; that
       is open, and so is the clock tree check on the ECO'd unit.
   * - E7
     - medium
     - The plan wrote no LEF or Liberty for the ECO'd unit, planned none of
       the project's checks on it, and a configuration copied from the
       unit's would compare release 1.1's views and quote ID 0x45570104.
     - The ECO writes the unit's views, the project's checks run on the
       ECO'd unit, and ``signoff/ewu_eco.toml`` has its own rebuilt views
       and the new ID in its reasons.
     - The checks and ``rebuilt`` on the ECO'd unit; the view check seen
       failing once with release 1.1's unit views. Configuration done,
       runs open.
   * - E8
     - medium-low
     - The limit test uses 93 to 99% of the NAND2 and NOR2 of the ten force
       groups first planned, and the pool as a whole held twice the cone
       with four cells to spare (inverters 42 needed against 38). No spare
       flop was on ``hclk``.
     - The force output stage gets 12 groups, every group three inverters,
       and the AHB slave a group whose flop is on ``hclk``. The pool's
       capacity is stated per place.
     - ``eco/cone.py``'s count of the cone by place (191 pool cells at the
       force output stage, 48 at the control, with 7 OAI21 where three
       groups held 3) raised the control's place to five groups. The
       ECO's report of the spares left after the first change is open.
   * - E9
     - low
     - Release 1.1's netlist has no net named ``promote``, ``job_done`` or
       ``start_now`` (the first two exist under generated names, the last
       in neither polarity), and the patched netlist renames
       ``u_force_drain.taken_reg``.
     - Cut points are found by simulation signatures on the final
       database's netlist and proved by SAT, and each is logged.
     - ``eco/cone.py`` found 144 cut points and proved each by SAT on
       release 1.1's synthesized unit, refusing two that matched only in
       simulation, and the same on a netlist of run 31's global route; its
       self-test fails on three bad inputs. The ECO's own log and E1's
       proof on the changed unit are open.
   * - E10
     - low
     - The force output register is ``force_data[*]_reg`` at the top, not in
       ``u_force_drain``. The control's registers stand in two clusters,
       whose centre can fall over tile 0. Spine groups on the middle line
       compete with the clock stage's root, runs and taps, placed after
       them.
     - Places are anchored on named registers, a group stands at the
       register of its share nearest the share's centre, spine groups
       stand 8 um off the middle line, and the floorplan check fails a
       group over 20 um from its anchor.
     - The floorplan check on the base with spares. Open.

The review found no fault in the change itself against its definition, no
new port register (``force_ready`` still reaches only the drain's output
stage), no unconstrained endpoint at a tied flop, and a spare flop on a tree
leaf 0.9 to 8.3 um away in every case of the tile build it read. Counting
the spares moves the Vt mix by under 0.1 point and leakage by about 0.3%.
It did not read the unit's hold and pin ECO stages, the Vt session, the
clock frozen, flat and view checks, the four-state check or the patch's
bench, and ran no equivalence proof.
