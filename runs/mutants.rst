.. ----------------------------------------------------------------------------
.. mutants.rst    Surviving mutants of sign-off at both levels
.. ----------------------------------------------------------------------------

=============================
Surviving mutants of sign-off
=============================

1 Check
=======

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when a bench run fails or hangs. The
bars are 26 of 30 (85%) and 14 of 20 (70%). The partition has no bench of
its own: the top's testbench runs with the partition where it stands
(``dut.u_way0``), so a partition mutant lives in way 0 and is seen only
through the top's ports. The draw comes from the RTL's text, which is
frozen, so the numbers below hold at every run.

The figures were made with these commands, each with its own output folder
(``-j 3`` in the first pass, ``-j 2`` in the second and third)::

    signoff run signoff/fdb_way.toml --only mutants -j 2 --out DIR
    signoff run signoff/fdb.toml --only mutants -j 2 --out DIR
    signoff run signoff/fdb_way.toml --only bench -j 2 --out DIR
    signoff run signoff/fdb.toml --only bench -j 2 --out DIR

2 Figures
=========

The figures of the three passes are given in the following table. The
first column used the testbench as it stood before commit ``a5f73d7``, the
second that commit's (first pass), the third that of commit ``ef6c3ab``
(second pass) and the fourth that of commit ``b8f45e7`` (third pass). The
RTL is the same in all four.

===========  ==========  ================  ================  ================  ================
Level        Draw        Before a5f73d7    At a5f73d7        At ef6c3ab        At b8f45e7
===========  ==========  ================  ================  ================  ================
``fdb_way``  all         26 of 30 (86.7%)  26 of 30 (86.7%)  27 of 30 (90.0%)  27 of 30 (90.0%)
``fdb_way``  control     17 of 20 (85.0%)  18 of 20 (90.0%)  18 of 20 (90.0%)  18 of 20 (90.0%)
``fdb``      all         27 of 30 (90.0%)  27 of 30 (90.0%)  27 of 30 (90.0%)  27 of 30 (90.0%)
``fdb``      control     19 of 20 (95.0%)  19 of 20 (95.0%)  20 of 20 (100%)   20 of 20 (100%)
===========  ==========  ================  ================  ================  ================

Each level's mutants check ran twice in the second pass, at commit
``ff2f429`` (with the parked key's learn at three offsets) and at
``ef6c3ab``, with the same figures. At the partition, mutant 13 (an address
bit of a RAM inverted at every access) was set aside by sign-off's rule and
redrawn, as in the first pass.

The bench passed at both levels at commit ``ef6c3ab`` (``--only bench``, 16
of 16 items for the top and 15 of 15 for the partition). The collide run
took 11,641 cycles and 2.4 s, against 8,226 cycles and 2.3 s before the
change, and the stash run kept its 16,918 cycles. The twelve runs took
36.6 s in all in the top's check and 42 s in the partition's, which noted
the 40 s bound again. The same runs took 47 s and 48 s in earlier checks of
the top, so the total follows the machine's load more than the change.

In the third pass the mutants check of the partition took 244 s and that
of the top 982 s, both at commit ``b8f45e7`` and with the same survivors
as in the second pass. The bench passed at both levels at that commit (16
of 16 items for the top and 15 of 15 for the partition). The core_reset
run took 4,006 cycles and 0.68 s, against 3,297 cycles before, and the
twelve runs took 32.6 s in all in the top's check and 35.0 s in the
partition's.

3 Survivors
===========

The survivors and their outcome are given in the following table. "Test"
means that a bench run now fails on the mutant, and "open" that neither a
test nor a proof stands.

=======  =====  =========================================  ======================
Level    No.    Mutant                                     Outcome
=======  =====  =========================================  ======================
fdb_way  93     ``u_csr.do_write`` inverted in the write   Test (``test=host``)
                enable of JRN_TAIL
fdb      96     ``g_job[0]`` victim compare stuck at 0     Test (``test=collide``)
                at the job's start
fdb_way  19     bit 2 of the second flip position          Test (``test=stash``)
                inverted in write port 1's injection
fdb      14     ``u_way7.u_replica_d.bank_q[0]`` set in    Open (three proofs
                every cycle without a read                 undecided)
fdb      13     bit 5 of the way entry counter's           Open
                decrement inverted (``u_way7``)
fdb_way  21     a constant bit inverted in the entry       Open
                counter's decrement enable
fdb      31     ``g_job[2]`` read flag ``rd_slot`` stuck   Open
                at 1
fdb_way  0      the lane's slot-0 match stuck at 0 in      Open (no bucket
                the hit slot select                        holds a key twice)
fdb_way  14     bank 2's high macro of the destination     Open (no read meets
                replica enabled in every cycle             a write)
fdb_way  90     the CSR block's busy flag without reset    Open (test added,
                                                           mutant passes it)
fdb_way  106    the destination lane active in every       Open
                cycle after initialization
=======  =====  =========================================  ======================

3.1 Settled
-----------

Mutant 93 writes the way's journal tail on a read of JRN_TAIL and not on a
write. The host run wrote and read back JRN_TAIL of way 2 only, and passed
with the mutant in way 0. The host run now writes and reads back
JRN_TAIL of every way, and reads it once with other data on ``rp_wdata``.
The mutant fails that run ("JRN_TAIL[0] read again (0081) reads 00005a5a,
expected 00002345").

Mutant 96 clears job 0's collision flag in the cycle in which the job's key
probe is granted, where the RTL sets it if a write taken in that cycle puts
the job's key in the victim register. The probe compares the side entries
one cycle later, and an entry placed in the grant cycle is not yet among
them, so the flag is the only record of that victim. A victim that moves
on is written to one of the rows that the job read, which makes the job
read again, so only the entry that a chain parks in the stash escapes
that check.

The collide run now builds, from reset, a full group of sixteen residents
and learns a seventeenth key, whose chain makes eight moves and parks an
entry in stash entry 0, where the bench reads its key. It then builds the
same group again from reset and repeats the chain. A learn of a key outside
the group runs first in job 0 and changes nothing, the chain holds job 1,
and a learn for the parked key with new data follows 204 cycles after the
chain's learn, so that its probe grant falls on the eighth move's write. A
sweep of offsets 100 to 300 on the mutant found that offset alone. With the
mutant the learn finds its key in neither table nor stash and inserts it a
second time, and the run fails ("ENTRY_COUNT (0003) reads 00000013,
expected 00000012" and "STASH_COUNT (0004) reads 00000002, expected
00000001"). The interface datasheet holds a key in one place only and has a
learn for a moving key wait until the move is written. The section adds
3,415 cycles to the collide run (11,641 in all).

Mutant 19 makes the compare for flip position 70 in the injection of write
port 1 match a second position of 66 instead of 70. The stash run's second
pass injected a double flip at codeword bits 44 and 40 through that port
into way 0, where the mutant changes nothing. It now uses bits 66 and 70,
which the mutant turns into a single flip at bit 66, so the insert reads
back corrected instead of uncorrectable ("second-port double flip at 66 and
70: cor 1 unc 0"). The stash run's length is unchanged.

3.2 Proof attempted
-------------------

Mutant 14 of the top sets bit 0 of a replica's bank select in every cycle
without a read. The select is used only in the cycle after a read, when it
was just loaded, so no port should show the mutant. The equivalence
target for mutant ``bank_hold`` in the tools' make file (tools/) copies the
partition's RTL into its work folder, makes the change there, synthesizes
the copy with the flow's script and proves the netlist against the
unchanged RTL at the partition's ports, with the SRAMs compared at their
pins. A proof there would hold for ``u_way7`` at the top too.

The runs and their results are given in the following table. None of them
is a proof, so the mutant stays open.

===  ==========================================  ========  =======  ==================
Run  Formulation                                 Threads   Budget   Result
===  ==========================================  ========  =======  ==================
1    from every power-up state                   not kept  15 min   no answer after
                                                                    7.5 min (no
                                                                    relation found)
2    after ``rst_n`` held low for four cycles    3         8 min    no answer (budget
                                                                    spent at 445 s)
3    as 2, registers that the reset leaves       2         10 min   no answer (budget
     unset chosen after it                                          spent at 560 s)
===  ==========================================  ========  =======  ==================

The third run took the setting that the second had named, which the
target now passes on (tools/). It again found no relation between the
registers and ended without an answer after 9.3 minutes. Its only trace pairs the registers by name, where
``u_replica_d.bank_q[0]`` itself differs, which the mutant does by
definition. The control mutant ``bank_read`` (the same bit set on a read)
was not run.

3.3 Open
--------

Mutants 13 and 21 change only the way's own entry counter, which is read at
CSR address 0x006 of the partition. The top's register file never addresses
that CSR, so no top port shows either mutant, and the testbench cannot reach
it. At the partition's own ports both mutants are visible, so no proof at
that level exists. A proof at the top needs the eight ways flattened into
it and was not run.

Mutants 31 and 106 change only what a scrub reads as its first damaged
slot. Mutant 31 makes a scrub in job 2 address the slot that the job's own
place field names (way 0, slot 0 for a learn), and puts that field on
``cmd_L_where`` with every job read of job 2, which the ways ignore.
Mutant 106 lets way 0 answer, on lane ``d``, every direct read of another
way, so its slot is ORed into the entry returned, and a slot read that
returns on lane ``d`` is read again on lane ``s``. The scrub uses the
entry only for its raw valid bit, and that bit is used only to decide
whether ENTRY_COUNT falls when a slot is cleared, which happens only when
the slot is uncorrectable in both replicas. ERR_INJECT flips one replica of
one write, every write rewrites the row in both replicas from the job's
corrected copy, and a job that reads an uncorrectable slot scrubs it first,
so the testbench cannot make such a slot. The ecc run's scrubs, which run
in later engine jobs behind filler learns, leave both mutants alive. No
proof was run for either.

Mutant 90 leaves the way's CSR busy flag set through a reset that falls
while the way holds a journal window read, and the read then completes at
the first edge after the way's reset rises. The core_reset run now ends
with such a read of way 0 (window word 0x8000), whose ``rst_n`` falls 7
cycles after the request edge, and then reads the window, JRN_HEAD[0],
SEED_LO[0], JRN_TAIL[0] after a write, and STATUS. The interface datasheet
has a request that is pending during the reset performed after
initialization, and the run checks that the read is acknowledged only then,
with the cleared record (0). In a private copy of the RTL with the mutant and a
display of the flag, offsets 7 and 8 of this run, and 12 and 13 of a
separate sweep of 0 to 34, left the flag set during the reset. The run
passes with the mutant all the same. The way's late acknowledge reaches
the register file during initialization, when its sequencer is idle and
discards every acknowledge, and the host's read is repeated after
initialization as on the unchanged RTL. The register file starts no way
access before initialization ends, so no sequence that the testbench can
drive shows the mutant at a top port. It stays open, since no proof was
run.

Mutant 14 of the partition enables one macro of bank 2 of the destination
replica in every cycle, so the macro also reads in cycles without a read
of that bank, and its held output changes. The lane registers the replica's
row in every cycle but uses it only in the cycle after its own read, in
which the bank's output is that read's data with and without the mutant.
The output would differ only if a lane read and a table write fell in one
cycle, where the write wins the address. The front end takes a write only
in a cycle in which both lanes are idle and takes no job read in it, so the
testbench cannot make that cycle. The earlier proof with the macros boxed
fails on the pin itself. It stays open.

Mutant 0 makes the source lane pick slot 1 when both slots of a bucket
match the key, where the RTL picks slot 0. The engine holds a key in one
place only, and a move or a park writes the displaced entry only after it
has been overwritten. ERR_INJECT flips at most two bits of one written
codeword, which SEC-DED reports as uncorrectable and never corrects into
another key, and the next write of the row rewrites both slots. So the
testbench cannot place one key twice in a bucket. It stays open.

4 ECO 1 configurations
======================

The ECO configurations (``signoff/fdb_way_eco.toml``, ``fdb_eco.toml``)
draw their mutants from the patched RTL in ``build/eco/src``, with the
patched testbench. The partition's draw holds the same mutants as release
1.1's at the same numbers, the count's subtraction (107) among them. The
top's draw differs from release 1.1's (its mutants 13 and 21 are now in
``fdb_way_write`` and ``fdb_sram_256x64``), so release 1.1's top mutant 13,
the decrement of way 7's count, is not drawn. The figures of the make
signoff of release 1.2 (ECO 1 record, section 4) are given in the following
table.

===============  ==========================  ==========================
Configuration    All                         Control
===============  ==========================  ==========================
``fdb_way_eco``  28 of 30 (93.3%), 1 set     18 of 20 (90%)
                 aside
``fdb_eco``      28 of 30 (93.3%), 2 others  20 of 20 (100%), 2 others
                 proved equivalent           proved equivalent
===============  ==========================  ==========================

The partition's mutant 21 (a constant bit inverted in the count's decrement
enable) and mutant 107 (bit 1 of the count inverted in the subtraction) are
caught by the replay run, which compares each way's count with the shadow
that the journals build. The survivors are those of release 1.1 less
mutant 21: the partition's 0, 14, 90 and 106, and the top's 14 and 31,
each open for the reason given in section 3.3. No drawn mutant lies in the
register file's new decode. Six faults planted by hand in a copy of the
patch (the decode widened to 16 words, a wrong way select bit, updates
counted, the count cut to 11 bits, the count's reset removed, and a write to
WAY_COUNT passed on to the way) were run through the bench. The first five
fail it; the sixth does what the datasheet requires, since the way's count
ignores writes.

5 Release 1.3
=============

Release 1.3's draws come from the gated RTL, so they differ from release
1.2's. The partition's whole sign-off of layout run 35 and the top's whole
sign-off of layout run 30 (the same RTL, the run stopped after its mutants
check) gave the figures in the following table; the closing ``make signoff``
of release 1.3 draws the same mutants.

===========  ==========================  ==========================
Level        All                         Control
===========  ==========================  ==========================
``fdb_way``  28 of 30 (93.3%), 2 set     18 of 20 (90%)
             aside
``fdb``      28 of 30 (93.3%), 2         19 of 20, 2 set aside, 3
             proved equivalent           proved equivalent
===========  ==========================  ==========================

The survivors and their status are as follows.

* Partition 0 (``u_lane_s.match[0]`` stuck at 0 in the hit slot) and 90
  (``u_csr.rst_n`` stuck at 1 in the CSR unit's busy flag) and 106 (the
  lookup-or-job term of ``u_lane_d.in_active`` stuck at 1) stay open for the
  reasons of section 3.3, which they share with release 1.2's 0, 90 and
  106.
* Partition 5, the test enable of ``u_replica_d.g_bank[0].u_gate_high``
  stuck at 1, opens that gate in every cycle and changes no function. The
  gate edge counts of ``tests/power`` catch it: a copy of the RTL with that
  test enable tied to 1 (``MUTANT=way_test_enable tests/power/run.sh
  --expect-fail``) differs from the reference at 64 of the 271 gates,
  that one among them. Sign-off's bench cannot see it, and it stays a
  survivor of sign-off's draw.
* Top 14 (``bank_q[0]`` of way 7's destination replica stuck at 1) is
  release 1.2's top 14 at a new number, open for the same reason.
* Top 22 (``u_hist.put_w1[8]`` stuck at 0) drops the history entry of the
  second write slot; no bench run checks the history's contents after a
  write from that slot, and the learn rate is unchanged by it. Open.
* Top 100 inverts the carry term of counter 9's upper gate enable
  (``high_carry || !rst_n``), so the gate is open in every cycle but the
  carry's. No workload reaches a carry into bit 16 of that counter. The
  gate edge counts see the gate open in every cycle (97,669 edges against
  0 in the reference), so ``tests/power --check`` fails on it, but that
  run was not made on this mutant.

6 Release 1.4
=============

Release 1.4's draws come from the mended RTL. The partition's whole
sign-off of layout run 37 and the top's sign-off run of its design, bench
and mutants checks on the same RTL gave the figures in the following table.

===========  ==========================  ==========================
Level        All                         Control
===========  ==========================  ==========================
``fdb_way``  28 of 30 (93.3%)            18 of 20 (90%)
``fdb``      27 of 30 (90%)              19 of 20 (95%)
===========  ==========================  ==========================

The partition draws the same mutants as release 1.3, and its survivors 0, 5,
90 and 106 stand as in section 5. The top's survivors are as follows.

* Top 0 inverts one step of the OR that selects the record key of the
  second write of a slot (``w1_key_next``). That key goes only into the
  journal record, since the partition writes the table from the key that
  its job read, and the workload takes a second write in only 108 of the
  15,056 write slots that carry a write (a count made with a bind on
  ``u_engine.tk``, the same as release 1.3's). No bench run compares those
  records. The journal order bench (``make -C tests/top order``) catches a
  copy of the RTL with every step of that OR inverted: ``mixed_traffic``
  reported 353 records that do not follow from the shadow. The draw's
  single-cell mutant was not run there, and it stays a survivor of
  sign-off's draw.
* Top 14 and 22 are release 1.3's, open for the reasons of section 5.
* Top 100 is release 1.3's 100. A copy of the RTL with counter 9's upper
  gate enable inverted fails ``tests/power/run.sh --check`` at that gate
  alone (97,669 enabled cycles against 23 in the reference), so the gate
  edge counts catch it; sign-off's bench cannot, and it stays a survivor of
  sign-off's draw.

7 Developer cases against one-line faults
=========================================

Some one-line faults of the RTL lie outside sign-off's draws. Each one
listed here has a case of the top-level developer tests that fails on it.
``make -C tests/top mutants`` (``tests/top/mutants.sh``) makes each fault
in a copy of ``rtl/``, runs its case there, and passes only when the case
fails on every one. CI's ``units`` step runs it.

``upd_pend_clear``
    ``rtl/fdb_engine_side.sv``, line 299: ``else if (upd_apply[n])``
    becomes ``else if (!(upd_apply[n]))``, so that a pending stash
    update's flag is cleared in the cycle after its load instead of at its
    apply. Caught by case ``parked_relearn`` of the journal order bench
    (``make -C tests/top order CASE=parked_relearn``).

The flag tells the stash read and the key probe that an entry's update is
taken but not yet written. Without it, a second learn event for a parked
key, which waits for the first one's job, probes the stash in that window,
reads the copy without the first one's update, and ends as "same data, no
change". The interface datasheet (section 6.2) applies learn events for
one key in the order of acceptance, so the key must end with the second
event's data. ``parked_relearn`` gives each of the sixteen parked keys a
pair of learn events, other data then the key's own data, accepted 1 to 16
cycles apart, with idle lanes and with both lanes busy seven cycles of
eight, and checks UPDATES (up by two), both lanes' lookups and READ_STASH
after each pair, and the journal order and counts at the end. At commit
``b203a70`` it passed on the RTL and failed on the fault in 26 of 32
pairs: with idle lanes at gaps 1 to 12 and with busy lanes at gaps 1 to
14; the pairs at larger gaps passed on the fault as well. The fault was
not run through sign-off's bench, which has no such case.
