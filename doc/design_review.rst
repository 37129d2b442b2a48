.. ----------------------------------------------------------------------------
.. design_review.rst    Design review findings, fixes and coverage
.. ----------------------------------------------------------------------------

===========================
Astrakhan-FDB design review
===========================

1 Review
========

Each fault found in the design of Astrakhan-FDB is listed here with the case
that fails, the fix as built, and the test or run that covers it. The bench
runs are named by their ``test=`` argument. The status column gives the
result of sign-off's bench check of commit ``44bf19f`` (RTL and bench as
at ``a5912fa``), run from a clean clone, in which eleven of the twelve runs
pass and ``core_reset`` fails (it covers no row here), and
the records of the models and layout runs. The workload figures are that
check's FIGURE lines.

The severity is high when a lookup can return a wrong result or learning can
stop, medium when an event can be lost or refused wrongly under a rare case,
and low when a figure or a budget was wrong but the design stays correct.

2 Findings of the first review
==============================

The findings of the first review, R1 to R10, are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 15 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - High
     - A displaced entry was invisible for up to four cycles. A write at
       cycle *w* removed victim V from the SRAM at *w* + 3, but V reached the
       victim register at *w* + 6 to *w* + 8, so lookups issued at *w* + 1
       to *w* + 4 missed.
     - The candidate victim is named when the read is issued and returned
       with the summary. Side entries carry the SRAM edges of their placing
       and removing writes, and a lookup counts them by its own SRAM read
       edge.
     - ``test=moves``, Murphi pipeline model
     - Passes: bench run test=moves; ``lookup_pipeline`` model, no error,
       8 of 8 covers hit
   * - R2
     - High
     - One victim register made chains the limit on the learn rate. A move
       cost 32 to 48 cycles, and at SLOTS = 1 and 90% occupancy about 0.83
       moves per insert were needed, so learning fell to one insert per 26
       to 40 cycles.
     - The victim is returned with the read, so a move costs one read and
       one write. Moves per insert times cycles per move must stay at or
       below 12.8 cycles.
     - ``model/throughput.py``, ``test=workload`` FIGURE lines
     - Passes: bench run test=workload, 11.69 cycles per insert, no lookup
       delayed, 90% occupancy; model met, 11.41 cycles (5.0 cycles of
       moves, see M5)
   * - R3
     - Medium
     - Jobs ignored the victim register and the stash, and a merge lost the
       newer learn.
     - A job for a key held by an open job or by the victim waits. A parked
       key is updated in the stash, with a record.
     - ``test=collide``, Murphi message model
     - Passes: bench run test=collide, parked-key updates also in
       test=stash; ``engine_messages`` model, no error
   * - R4
     - High
     - Whole-row writes corrupted the neighbouring slot and laundered ECC
       errors.
     - Only the written slot is encoded. The other slot's codeword is
       written back as stored, re-encoded only if it was corrected.
       Uncorrectable slots are scrubbed from the other replica, replay is
       per RAM row, and error injection is in the register map.
     - ``test=ecc``
     - Passes: bench run test=ecc
   * - R5
     - High
     - A full stash stopped all learning.
     - With the stash full, a learn that needs displacement is dropped with
       an ``overflow`` record. Parked entries are retried only after a
       delete.
     - ``test=stash``
     - Passes: bench run test=stash
   * - R6
     - Medium
     - Seed writes raced with learning.
     - Seeds are staged and made active by one commit write, which is
       accepted only with learning disabled, the engine idle and the table
       empty, and otherwise refused with ``rp_err``.
     - ``test=seeds``
     - Passes: bench run test=seeds; a commit refused because the engine
       is busy is not tested
   * - R7
     - Medium
     - The write path did not fit the SRAM cycle (edge 4).
     - Both slots are encoded when the job's read completes and are kept
       encoded with the job.
     - Placed timing of ``fdb_way`` at the slow corner
     - ``fdb_way`` placed and routed at the slow corner with positive
       slack (runs/fdb_way_r03_route.rst)
   * - R8
     - Medium
     - The top's share of the IR-drop budget was too small.
     - 0.5% in the partition and 2.5% at the top, with the bumps landing on
       the M9 straps.
     - Sign-off IR drop at both levels with the bump pattern
     - Not yet measured
   * - R9
     - Low
     - The end segments of the through-bus were overstated.
     - The bus plan gives each segment its own figures, and the feedthrough
       budget is taken from the end segments.
     - Flat timing of each segment
     - Bus plan gives per-segment budgets (Astrakhan-FDB bus plan, section
       2.4); flat timing of the top's layout run 16 meets every segment at
       SS and FF (bus plan, section 4)
   * - R10
     - Low
     - 90% occupancy cannot be held at the learn rate.
     - The learn rate is a burst rate, over a window that starts at 90%
       occupancy and holds at least 300 inserts.
     - ``test=workload``
     - Passes: bench run test=workload, window from ENTRY_COUNT 14,746
       holding 320 inserts

3 Cases of the second reading
=============================

A later reading of the design raised the cases S1 to S5, which are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 15 12

   * - ID
     - Failing case
     - Resolution
     - Covered by
     - Status
   * - S1
     - A learn that reads an uncorrectable copy of its own key does not see
       it and inserts a duplicate.
     - Fixed in the specification. The job scrubs the bucket first and is
       then started again (interface datasheet, section 6.4).
     - ``test=ecc``
     - Passes: bench run test=ecc
   * - S2
     - A learn is lost when it matches a victim copy whose removing write
       has already been issued.
     - Handled. Only the victim being moved, before its write is taken,
       holds later jobs. Once the write is taken the key is in the table and
       later events run as ordinary jobs.
     - ``test=collide``
     - Passes: bench run test=collide (case MC1)
   * - S3
     - A MAC address that keeps changing port makes its job replay forever.
     - Handled. A job is never changed after its read, and a later learn for
       the same key waits for the open job, so each job finishes in bounded
       time.
     - ``test=collide``
     - Passes: bench run test=collide
   * - S4
     - Changes to parked entries had no journal path.
     - Fixed. Journal-only records are written for stash updates and
       deletes, parks and overflows, with their ways stated in the
       interface datasheet, section 8.
     - ``test=stash``, ``test=replay``
     - Passes: bench runs test=stash and test=replay
   * - S5
     - A host command in the engine outlives a reset of the register port.
     - Fixed. The command completes and is journaled, its acknowledge is
       dropped, and no new request starts before it completes (interface
       datasheet, section 2.2).
     - ``test=reg_reset``
     - Passes: bench run test=reg_reset

4 Findings of the models
========================

The reference model (``model/fdb_model.py``) and the throughput model
(``model/throughput.py``) found the faults M1 to M6 in the specification.
They are given in the following table. The throughput figures are those of
the run record "Learn throughput of the displacement engine", section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 15 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - M1
     - Medium
     - Learn A needs a displacement while a chain is open, so it waits and
       replays. Learn B, accepted after A, finds a free slot and is written
       first, and its ``insert`` record has the lower sequence number. This
       contradicts the interface datasheet, section 6.2, which applies learn
       events in their order of acceptance. It happens to 7.2% of inserts at
       90% occupancy.
     - The interface datasheet, section 6.2, now states that events for one
       key take effect in their order of acceptance, and that events for
       different keys may not. Keeping the global order would stall every
       learn behind each chain.
     - ``model/throughput.py`` (Passed column), ``test=replay`` checking
       the order per key from the journal
     - Closed in the datasheet. Passes: bench run test=replay
   * - M2
     - Medium
     - A learn finds all eight buckets full. Which entry it displaces is not
       specified, and in the RTL it depends on the number of read offers
       since reset, because the candidate pointer advances with every offer.
       The chain's records, and every placement after it, then differ
       between the RTL and a sequential reference.
     - The interface datasheet, section 6.3, now leaves the candidate free
       (chosen by the engine among the key's buckets, never the way that
       the victim just left). The bench checks
       chains by shadow replay of the journal against the table read back,
       and compares placements with the reference model only until the
       first displacement. The model advances its pointer once per
       displacing write.
     - ``test=moves``, ``test=replay``, ``test=seeds``
     - Closed in the datasheet. Passes: bench runs test=moves, test=replay
       and test=seeds, placement compared only before the first
       displacement
   * - M3
     - Low
     - An injected double error on the clearing write of a delete makes an
       empty slot uncorrectable. A later scrub clears it with a ``delete``
       record. If ENTRY_COUNT falls on every such delete it reads one less
       than the entries held, and if it never falls it reads one more after
       a lost entry.
     - ENTRY_COUNT falls on a scrub clear only when the raw valid bit of the
       source copy is set, as in the reference model. The interface
       datasheet, section 6.4, now states the rule and that the count can
       be one off after an uncorrectable error.
     - ``test=ecc`` (ENTRY_COUNT against the shadow)
     - Closed in the datasheet. Not covered by the bench: no run deletes
       with an injected double error
   * - M4
     - Low
     - Some record fields and the scrub's injection slot are not specified:
       the fields of an ``overflow`` record other than its way, the slot
       field of stash records, and the slot that error injection flips in a
       scrub, which writes both slots. A field-by-field comparison of
       records can fail on them.
     - The reference model's choice is now in the interface datasheet. An
       ``overflow`` record carries the dropped key and data, with way,
       bucket and slot 0, and stash records carry slot 0 (section 8). A
       scrub's injection flips the lowest slot that was found
       uncorrectable (section 7.2).
     - ``test=stash``, ``test=ecc``
     - Closed in the datasheet. Partly covered: test=stash checks the
       fields of overflow and park records; the slot that injection flips
       in a scrub is not checked
   * - M5
     - Low
     - A chain step at full lookup load costs 31.2 cycles, not the 16
       cycles assumed in R2. The slot that takes a move's write cannot carry
       the next victim's read, and that read also waits behind any ready
       write, so a step spans three to four write slots.
     - No change to the design. The R2 bound holds with the measured cost:
       0.159 moves per insert times 31.2 cycles is 5.0 cycles, and the
       insert interval is 11.41 cycles (12.38 in the worst trial) against
       12.8.
     - ``model/throughput.py``, ``test=workload``
     - Met in the model; passes: bench run test=workload, 11.69 cycles
       per insert
   * - M6
     - Low
     - A delete frees a slot while learns keep arriving. Stash retries come
       last in the engine's order of new work, after the head of the learn
       queue, so the retry does not start while the queue holds an event,
       and a new learn can take the freed slot first. The parked entry stays
       parked, and STATUS.ENGINE_IDLE stays 0. Whether a scrub that clears a
       slot counts as a delete for the retry is also not stated.
     - A stash retry after a delete now comes ahead of host commands and
       the learn queue in the engine's order of new work (specification,
       section 4.2). That a slot cleared by a scrub counts as freed by a
       delete, as in the reference model, is not yet stated in either
       document.
     - ``test=stash``
     - Order closed in the specification, scrub clear open. Partly
       covered: test=stash checks the retry after a delete, not its
       priority over learns already queued

5 Counterexamples of the model checking
=======================================

The Murphi models found the counterexamples C1 to C4 with a rule turned off
(the model checking record of the engine, section 6). Each rule is now in
the specification, and each counterexample is a bench case (MC1 to MC4).
They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 27 23 18

   * - ID
     - Failing case
     - Rule that fixed it
     - Covered by
     - Status
   * - C1
     - A learn of key K reads only after another job has written over K,
       so it finds K in no slot and inserts it while K sits in the victim
       register.
     - A job issues no read, first or replay, while its key equals the key
       of another open job or of the victim being moved (specification,
       section 4.2).
     - ``test=collide`` case MC1 at offsets 0, 6, 12 and 18 of the 0 to 23
       that the case asks for; engine unit bench
     - Passes: bench run test=collide; engine unit bench (no decision on a
       read taken while its key was a victim)
   * - C2
     - A third chain step is ready to place its victim while neither
       victim entry has been freed, one holding the last victim and the
       other not yet past the lookups of the victim before it.
     - A chain write waits while both victim entries are in use
       (specification, section 4.3).
     - ``test=moves`` case MC2, by its effect through lookups only; engine
       unit bench
     - Passes: bench run test=moves; engine unit bench (a victim entry is
       placed only when free)
   * - C3
     - A park takes the stash entry that an unpark has just left, and a
       lookup that read the table before the unpark finds the key nowhere.
     - A stash entry is freed 16 cycles after the SRAM edge of its removing
       write, as a victim entry is (specification, section 4.3).
     - ``test=stash`` case MC3 at two delete offsets of the 0 to 200 that
       the case asks for
     - Passes: bench run test=stash
   * - C4
     - A stash update is seen by a lookup that read the table before the
       update's SRAM edge.
     - A stash update changes the entry's data at the SRAM edge of its
       record plus five cycles (specification, section 4.3).
     - ``test=stash`` case MC4 at offsets 1, 7 and 13 of the 1 to 16 that
       the case asks for
     - Passes: bench run test=stash

6 Design changes after the reviews
==================================

The change to the design made after the reviews is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 15 12

   * - ID
     - Change
     - Reasoning
     - Covered by
     - Status
   * - P1
     - The 78-bit entries of all eight ways return on two OR-merged buses
       per lane (hit and other), merged in each column and again on the way
       to ``MG0``, in place of one bus per way (specification, section 2).
       The return wires on the spine fall from 1,536 to 616.
     - A key is held in at most one way, so at most one way drives the hit
       bus. Without a hit only the candidate's way or the addressed way
       shows an entry, so at most one way drives the other bus.
     - All bench runs, the engine unit bench
     - Passes: the eleven bench runs that passed before the change still
       pass; engine unit bench passes

7 Review of the outline 1.1 floorplan
=====================================

The outline 1.1 floorplan (die 906 by 451.5 um, partition 216.918 by
170.64 um as first generated) was worked through case by case against the
figures of release 1.0 (layout run 24), and its faults F1 to F4 and the
cases O1 to O5 are given in the following table. F1 and F2 rested on a
reading of the grid generator that the grid of layout run 25 did not
bear out.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 15 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - F1
     - High
     - On the 906 um die the top's last M7 pair stands at x = 904.6 um
       (VSS) and 905.688 um (VDD), so each VDD M6 strap of the east edge
       channel runs from x = 901.82 to 905.96 um to reach it, onto the
       ``bm_wr_out`` M6 pins at x = 905.7 to 906 um. The grid generator
       drops a strap that runs onto a pin (layout run 19, west edge). The
       14 VDD straps from y = 11.7 to 81.9 um and 7 of the 13 across the
       north row are lost, and the port buffers of the south row then reach
       VDD over 81 um of the 0.12 um M5 strap at x = 902.892 um alone, as
       the west channel's ground did in run 19 (2.81% against 2.5%). On the
       840 um die the last pair stood at x = 837.288 um, clear of the pins.
     - The top's M7 pairs start at an offset of 2.5 um. The outermost pairs
       then stand at x = 2.5 and 3.588 um and at 902.5 and 903.588 um, and
       every M6 strap of both edge channels ends at least 0.5 um from the
       pins.
     - Power grid of layout run 25, M6 straps of both rails at every pitch
       across the pin rows of both edge channels; sign-off's ir at the top
     - Not a fault: the grid of layout run 25 holds 84 M6 strap pieces of
       each rail in the east edge channel, none dropped. The generator
       trims a VDD strap short of a pin (to x = 905.63 um) rather than
       dropping it. The fix was not applied.
   * - F2
     - High
     - The register port pins ``rp_wdata[29]`` and ``rp_wdata[28]`` stand
       at x = 449.052 and 449.244 um, within the M5 pair of the middle
       channel at 449.1 and 449.292 um (0.12 um wide), and ``scan_out[1]``
       and ``scan_out[0]`` at 454.524 and 454.716 um lie within the pair at
       454.5 and 454.692 um, which ``rp_wdata[1:0]`` also touch. These are
       the only M5 pairs between x = 446.4 and 459.6 um, and each strap
       reaches the die edge on the rails of the edge rows, so the grid
       generator drops them as in run 19. The middle channel then keeps no
       ground strap, and station 1 and the register port logic lose ground.
       In release 1.0 the pair at x = 416.7 um stood 0.024 um clear of the
       nearest pin.
     - The top's north and south pin rows skip every M5 track within
       0.12 um of an M5 strap's centre line, as the partition's floorplan
       keeps the feedthrough off its M6 straps.
     - Power grid of layout run 25, M5 straps of both rails in every
       station channel; the flow's check for unconnected supplies;
       sign-off's ir at the top
     - Not a fault: in the grid of layout run 25 both pairs of the middle
       channel stand over its whole height (VSS at x = 449.04 and
       454.44 um, VDD at 449.23 and 454.63 um, ending 0.85 um short of the
       edge where a pin stands). The fix was not applied.
   * - F3
     - Medium
     - The feedthrough budget of 180 ps does not bound the top's input
       segment. In layout run 24 that segment met by 4.4 ps with a routed
       feedthrough of 142 ps, so it allows at most 146.4 ps. A partition
       that signs off at its budget leaves the segment at -33.6 ps at SS
       while both levels pass their own port checks. The first outline 1.1
       layouts of the partition gave 116 ps at a budget of 160 ps and
       141 ps at 200 ps, so about 128 ps (+18 ps in the segment) is
       expected at 180 ps, but nothing holds it there. The bus plan's
       budget for this segment (340 ps) is 194 ps looser than the
       measurement.
     - Sign-off's port budget of the partition at outline 1.1 leaves the
       feedthrough 140 ps (an output delay of 303 ps at ``ft_out``), while
       the flow's constraints keep 180 ps because placement reads the
       feedthrough 50 to 60 ps slower than after routing. The bus plan
       derives the input segment's budget from the measured segment.
     - The partition's port timing in its sign-off at outline 1.1; flat
       timing, through-bus port to station 0 at SS, layout run 25
     - Accepted as a weakness, not fixed: the budget stays 180 ps, and the
       input segment is held by the top's sign-off and flat timing, which
       time the partition's measured feedthrough (about 120 ps in layout
       run 26), not its budget. A budget of 140 ps in sign-off alone would
       part sign-off's constraints from the flow's.
   * - F4
     - Medium
     - At aspect 1.27 the partition's four logic channels are 13.068 um
       wide (9.612 um in release 1.0), over the specification's 12 um for
       plain channels. Soft blockages keep global placement out of them from
       the floor to 4.32 um above the stacks, so they take only repair and
       hold buffers and no register bank. The project's channel check runs on the top
       only and does not see them.
     - The partition's floorplan caps the logic channels at 11.88 um and
       parts the four bank pairs by the rest of the width, in three gaps of
       1.836 um that are too narrow for rows. The partition becomes 216.702
       by 170.64 um (36,978 um2) and keeps the top at 906 by 451.5 um. The
       alternative of aspect 1.21 (a top of about 885.3 by
       460.2 um, 1.92 to 1) was not taken, because it leaves the outline
       near the low end of its 1.9 to 2.1 range.
     - The partition's floorplan figures of layout run 26 (logic channels
       11.88 um, journal channel 8.856 um); sign-off's outline goal at the
       partition. The project's channel check reads the top's placement
       only.
     - Fixed in layout run 26
   * - O1
     - High
     - With a west column (partition unchanged, a 76 um spine, and the
       front end, merge and engine in a 76 um column at the west edge),
       ``IN`` and ``MG0`` move west to about x = 81 um and column 3's
       stages east to about 771 to 831 um. The farthest broadcast and
       return wire grows from 555 to about 750 um, and 104 + 0.8 x 750 +
       30 = 734 ps against 693 ps. Release 1.0's measured slacks less
       156 ps give about -93 ps for the broadcast and -85 ps for the
       return.
     - The west column is not built. The west block stays at the spine's
       west end (outline 1.1).
     - Placed setup of the broadcast and return segments at SS on the
       outline 1.1 floorplan; flat timing of every segment, layout run 25
     - Met: flat timing of layout run 26 at SS after routing, broadcast
       ``IN`` to BC3 +44.1 ps and return RT3 to ``MG0`` +89.7 ps (+10.8 and
       +19.1 ps at global routing); closing run of ``7bfe3e0``
   * - O2
     - High
     - With a west column, ``bm_wr_in`` stays on the west edge, so its wire
       to column 0's ``ft_in`` grows from 5 to 81 um and adds 18 to 61 ps
       against the 4.4 ps that the input segment keeps in layout run 24.
     - As O1.
     - Flat timing, through-bus port to station 0 at SS, layout run 25
     - Met: flat timing of the input segment, +26.4 ps at SS in the
       closing run of ``7bfe3e0`` (+23.9 ps at global routing, layout run
       26)
   * - O3
     - High
     - At 216.9 um the feedthrough is about 16 um longer than at 200.5 um,
       which adds 10 to 21 ps against the input segment's 4.4 ps.
     - The partition's feedthrough budget tightens from 200 to 180 ps at
       outline 1.1, so that the top's end segments keep their margin (see
       F3).
     - The partition's port timing in its sign-off; flat timing of every
       through-bus segment at global routing and after routing, layout
       run 25
     - Met: the partition's sign-off passes its port budgets (routed
       feedthrough 119.3 ps against 180 ps), and every through-bus segment
       meets in flat timing at global routing and after routing (closing
       run of ``7bfe3e0``)
   * - O4
     - Medium
     - The partition's core height comes in steps of 2.16 um. At a core of
       168.48 um the die is 216.9 by 172.8 um, 37,480 um2, over the
       outline's 37,300 um2.
     - A core of 77 row groups gives a die of 216.918 by 170.64 um
       (37,015 um2, about 61% utilization), and the top's die is 906 by
       451.5 um.
     - Sign-off's outline goal at the partition; the project's utilization
       check, layout run 25
     - Met: the partition is 216.702 by 170.64 um (36,978 um2) after
       the channel cap of F4; sign-off's outline goal passes and the
       utilization check reads 61.5% in the closing run of ``7bfe3e0``
   * - O5
     - Medium
     - On a die of about 451 um the bump generator of release 1.0 sets its
       rows half a pitch off the middle line, which gives 8 rows and 144
       bumps per rail (160 and 170 in release 1.0) and three bump rows over
       each row of partitions instead of four. Release 1.0's 2.17% at the
       top, scaled, gives about 2.3 to 2.5% against 2.5%.
     - The rows stand on the middle line or half a pitch off it, whichever
       fits more rows (9 rows and 162 bumps per rail at outline 1.1), and
       the grid is judged by sign-off's ir alone before routing.
     - Sign-off's ir at both levels and the drop sum, layout run 25
     - Met: with nine rows, and the bump columns placed for the
       partitions' supply nodes, sign-off's ir reads ``VDD`` 2.26% and
       ``VSS`` 2.34%, sums 2.60% and 2.70%, in the closing run of
       ``7bfe3e0``. With release 1.0's columns it read ``VDD`` 2.59%
       (runs record of outline 1.1, section 4)

8 Review of ECO 1
=================

ECO 1 (way counts at WAY_COUNT, interface datasheet section 7.5) was worked
through against the frozen RTL and the specification before its patch was
written. The cases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 15 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - E1
     - High
     - A way holds 1,024 buckets of two slots. Its count is 11 bits wide, so
       with all 2,048 slots valid it wraps to 0, and a way that fills reads
       as empty. The count of release 1.1 is read nowhere, so nothing shows
       it.
     - The count is 12 bits wide (0 to 2,048), and WAY_COUNT[w] reads it.
     - Bench: way 0 filled to 2,048 slots, reading 2,048 and 2,047 after one
       DELETE (run ``test=core_reset``)
     - Met: way 0 reads 2,048, and 2,047 after one DELETE, in both
       ECO configurations' benches (ECO 1 record)
   * - E2
     - Medium
     - The eight counts and STASH_COUNT do not add up to ENTRY_COUNT while
       the engine is busy. An entry displaced into the victim register is
       counted in ENTRY_COUNT (its ``insert`` record has been issued) and in
       no way until its ``move`` or ``park``, and a way's count follows its
       table write by two cycles.
     - None in the RTL. The specification states the sum only with
       STATUS.ENGINE_IDLE = 1 and no new learn event or command until the
       reads end (section 7.5).
     - Bench: census of the eight counts, STASH_COUNT and ENTRY_COUNT with
       the engine idle after the random workload (run ``test=workload``)
     - Met as specified: the census holds after the workload and replay
       runs, where the replay run also matches each count to its journal
       shadow (ECO 1 record)
   * - E3
     - Medium
     - A read of WAY_COUNT that meets a table write of the same way can
       return the count from before or after the write, since the way samples
       its count at one edge of the access, which the host cannot place.
     - None in the RTL. The specification makes the order free and allows
       no other value.
     - Bench: reads of WAY_COUNT[0] in traffic while a learn fills and a
       DELETE empties its last slot, each checked against both values (run
       ``test=core_reset``)
     - Met as specified: each of the 12 reads in traffic returned an
       allowed value (3 writes before the read, 3 after, 6 during)
   * - E4
     - Medium
     - A scrub rewrites a row with a command that the way does not count, so
       clearing a slot that is uncorrectable in both replicas leaves
       WAY_COUNT unchanged, while ENTRY_COUNT falls if the source copy's
       valid bit was set. The sum is then off by one for each such slot
       until ``rst_n``.
     - None in ECO 1: counting the scrub's clear needs the source copy's raw
       valid bit in the way's job store, eight more registers in each way.
       The specification states the behaviour (section 7.5).
     - Bench: a valid bit flipped correctably in a stored entry and in a
       cleared slot, which changes no count (run ``test=ecc``); the clear of
       a slot uncorrectable in both replicas is not reached by any test
       (mutants record, section 3.3)
     - Open, stated
   * - E5
     - Low
     - The decrement of the way's count had two surviving mutants in release
       1.1 (the top's 13 and the partition's 21), because no port showed the
       count.
     - The counts are read at WAY_COUNT, and the benches compare them with
       the testbench's own count of each way.
     - Mutants of the ECO configurations
     - Met at the partition: its mutant 21 and the count's subtraction
       (107) are caught by the replay run. The top's ECO draw does not hold
       release 1.1's mutant 13 (mutants record, section 4)

9 Review of the clock gating
============================

The clock gating of release 1.3 (specification, section 6.1) was worked
through by a reviewer who had no part in its plan, with the requirements,
the clocking section, the partition's RTL and layout scripts, the plan of
the top's gated banks and the routed partition of layout run 29. The
findings are given in the following table. The status column gives the
result of the runs named in it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 15 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - G1
     - Low
     - The gate's enable against its own setup and the macro's setup and
       hold. The tree builder puts a buffer behind each gate, so the gate
       is reached about 60 ps before its macro, and the enable is due about
       53 ps before that. The specification quoted the enable's slack from
       synthesis (158 ps) and called the gated net a stub.
     - Two buffers in front of each gate after the tree (the enable had
       been met in run 29 only by taking the partition to 36.4% SLVT). The
       specification gives the layout's figures.
     - Sign-off's slack check; the flow's SRAM hold report
     - Met in run 35: enables +80.8 ps at SS, sign-off setup +36.6 ps and
       hold +9.8 ps, 28.1% SLVT
   * - G2
     - None
     - A read in the cycle after a long gated-off run. The read enables its
       own bank in its own cycle, so the macro takes its edge, and the bank
       select register loads at that edge.
     - None needed
     - Own bench ``tb_fdb_way_replica`` (reads after long idle runs)
     - Met
   * - G3
     - None
     - The init sweep and a scrub. The clear enables every bank and the
       journal for 256 cycles, and a scrub's direct read enables the bank
       that it reads on both lanes.
     - None needed
     - Own benches; bench runs ``ecc`` and ``core_reset``
     - Met
   * - G4
     - None
     - A host read of the journal that meets a record. The record takes the
       port and the read waits for a cycle without one, so the macro is
       clocked once, for the write.
     - None needed
     - Own bench ``tb_fdb_way_journal``; bench runs ``host`` and ``replay``
     - Met
   * - G5
     - High
     - ``shift`` holds ``scan_en`` at 1, and the timer passes no edge
       through a gate whose test enable is held at 1. The project's clock
       check found no arrival at the macros and stopped with an error, so
       the slew of the shift tree was not checked.
     - Both levels' ``shift`` constraints hold ``scan_en`` at the scan
       flip-flops' SE pins instead of the port, so that every timer passes
       the gated clocks in ``shift``. The clock check fails on a missing or
       infinite arrival.
     - ``fdb-check-clocks``, ``fdb-check-clocks-way``; sign-off's slack
       check in ``shift``
     - Fixed; the clock check was seen to fail on the top's WC/shift run
       with the port held (no clock arrival at a job register)
   * - G6
     - Low
     - ``shift`` and the capture cycle. The gates are open in ``shift``, so
       the macros' contents are lost, and a capture clocks a macro only if
       the loaded state enables it. The flip-flops' scan enables are held
       constant in both modes and not timed.
     - None: a missed shift edge at a macro is harmless. ``shift`` times
       ``scan_en`` to every gate's test enable with the scan ports' budget.
     - Own benches (shift, then capture); ``fdb-check-scan``; sign-off's
       slack check in ``shift``
     - Met
   * - G7
     - Low
     - ``rst_n``: an enable from the cycle before the local reset can clock
       a macro at the first edge of the reset. In four states the gate's
       latch is unknown until its enable is known.
     - The specification says so. The init sweep clears every row.
     - Bench runs ``core_reset`` and ``both_resets``; ``fdb-check-reset``
     - Met
   * - G8
     - Low
     - The clocking section gave the top's tree 55 ps of slew, while both
       SDCs limit the clock network to 80 ps.
     - The specification names 55 ps as the tree builder's bound and 80 ps
       as the limit at every pin.
     - ``fdb-check-clocks``, ``fdb-check-clocks-way``
     - Met: worst 58.7 ps in the partition, 74.3 ps at the top (run 35,
       slow corner)
   * - G9
     - Low
     - The macros are clocked up to 31 ps after the partition's registers,
       which adds to the macros' 50 ps input hold.
     - None needed; hold repair covers it.
     - Flow's SRAM hold report; sign-off's slack check
     - Met in run 29
   * - G10
     - Medium
     - The top's gated banks: a gate and its subtree put its flops later than
       the ungated ones, against the top's 40 ps skew bound, and short
       copies into gated banks lose hold.
     - The gates are sinks of the register tree, which balances through
       them; timing repair after the tree.
     - ``fdb-check-clocks``; flat timing; sign-off's slack and clock checks
     - Met in run 39: the registers are reached 742 to 773 ps into the tree
       at SS (31.0 ps of spread, the gated banks latest), within the
       builder's 40 ps; sign-off's hold +9.2 ps at FF
   * - G11
     - Medium
     - The plan took the gate's enable setup as 30 ps; the kit gives 46 to
       52 ps at the slow corner, and the gate leads its flops. The counters'
       carries in the register file are the deepest enables.
     - None in the design; the enables are timed after the tree.
     - Sign-off's slack check
     - Met in run 35: setup +7.7 ps at SS in the flow
   * - G12
     - Medium
     - Scan at the top: the gated banks' shift timing and the hold between
       ungated and gated flops on a chain are not seen by the project's
       clock check with ``scan_en`` held, and ``scan_en`` reaches 135 new
       test enables untimed.
     - The ``shift`` constraints hold ``scan_en`` at the scan flip-flops' SE
       pins (G5), so every chain link into, out of and between gated
       flip-flops is timed in every timer, and ``scan_en`` is timed to the
       135 test enables with the scan ports' budget. Layout bounds those
       paths at 2 ns from the tree on.
     - Sign-off's slack check in ``shift``; ``fdb-check-scan``
     - Met in run 39: ``shift`` setup +248.8 ps at SS (``scan_en`` to a
       gate's test enable), hold +9.2 ps at FF
   * - G13
     - Medium
     - A gate's enable stuck at 1 changes no function, only power, so the
       top bench cannot catch it. Equivalence proves each netlist against
       the gated RTL, not the gated RTL against release 1.2's.
     - The partition's gates have an own edge-count bench with five
       mutants (``tests/gating``), and every gate's enabled cycles and
       edges over the workload are compared with a generated reference
       (``tests/power``).
     - ``ci-units-gating``
     - Met: the edge-count reference catches a top gate stuck open
       (``tests/power``), for gates that the workload opens; 98 of the
       top's gates open only during ``rst_n`` or never in the workload, so
       one stuck closed is not seen there
   * - G14
     - Low
     - A bank with a synchronous reset opens its gate while the unit's reset
       is asserted, and that reset asserts without a clock, so the enable
       can change late in a cycle at the reset's start. Bits [99:83] of the
       host command result, constant 0 in release 1.2's netlist, are tied to
       0 and read 0 before the first reset.
     - None: the gate stays open for the whole reset, which reloads the
       bank.
     - Bench runs ``core_reset`` and ``both_resets``
     - Met
   * - G15
     - None
     - An enable that glitches, and the gate's minimum pulse width. The
       enable settles in the low phase, while the gate's output is low.
     - None needed
     - Own bench ``tb_fdb_clock_gate``; sign-off's pulse width report
     - Met
   * - G16
     - Low
     - A table write or record that reaches a partition during the init
       sweep is ignored. Only the top's ``learn_ready`` keeps learn events
       away then.
     - None: the top accepts no learn event and starts no command until
       initialization ends (interface datasheet, section 2.1).
     - Bench runs ``core_reset`` and ``both_resets``
     - Met

10 Review of release 1.4's changes
==================================

Release 1.4 mends five defects at the ports and times the top's gated
flip-flops in ``shift`` in every timer: per-slot corrected flags from the
partition, slot reads that wait for lane ``s``, the register port's
acknowledge over ``rst_n``, command fields without a reset, the engine's
write pairing and stash-count replays with the chain kept over a replay, and
the ``shift`` constraints. A reviewer who had no part in them worked cases
through the RTL, with the interface datasheet and the specification, and
ran the developer benches and four-state simulations of the top. The
findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 15 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - Low
     - The command key is never written after power-up, a READ_SLOT runs,
       and a learn event is staged 24 cycles later. In four states the
       compare of the slot read's unknown key with the staged key makes the
       clash flag unknown and the learn event is lost; under a learn load
       the engine went unknown. On silicon the key is a stale value and an
       equal learn key only waits.
     - A slot read's job takes no part in the staged key's compare, since
       it uses no key.
     - ``fdb-check-reset`` (a READ_SLOT with the key unwritten and a learn
       beside it); it failed on the RTL before the fix
     - Met
   * - R2
     - None
     - A slot read waits for a write slot in which lane ``s`` is idle and no
       write is taken, and writes win write slots, so nothing bounds the
       wait under a load that writes in every slot. With lane ``s`` busy
       seven cycles of eight and a continuous learn stream (721 records in
       about 780 write slots), 60 slot reads at varied phases took at most
       91 cycles.
     - None: a slot read that waits is passed only by writes, and every
       write ends a job.
     - Developer test ``read_slot_source_busy``
     - Met, stated

The reviewer found no fault in the per-slot corrected flags (the capture
word's fields and its select copies, the addressed slot's flag, the count of
one event per read), in the register port (``rst_n`` falling in each host
state, an acknowledge rising up to one ``reg_clk`` cycle before the fall with
the acknowledge and ready levels resolving a cycle apart, both resets
together, traced by hand; metastability itself was not simulated), or in the
engine's ordering (every path to the free state releases a kept chain, no
wait of a chain owner needs the chain, the registered row compares are
current two cycles after a capture, and every park or freed stash entry is
either in the count read at the decision or marks it stale). A freed stash
entry makes a chain owner's first write replay without need, which costs
time only.
