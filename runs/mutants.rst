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
frozen, so the numbers below hold at both runs.

The figures were made with these commands, each with its own output folder::

    signoff run signoff/fdb_way.toml --only mutants -j 3 --out DIR
    signoff run signoff/fdb.toml --only mutants -j 3 --out DIR
    signoff run signoff/fdb_way.toml --only bench -j 3 --out DIR
    signoff run signoff/fdb.toml --only bench -j 3 --out DIR

2 Figures
=========

The figures before and after the new test are given in the following table.
The runs before used the testbench as it stood before commit ``a5f73d7``,
the runs after that commit's. The RTL is the same in both.

===========  ==========  ===================  ===================
Level        Draw        Before               After
===========  ==========  ===================  ===================
``fdb_way``  all         26 of 30 (86.7%)     26 of 30 (86.7%)
``fdb_way``  control     17 of 20 (85.0%)     18 of 20 (90.0%)
``fdb``      all         27 of 30 (90.0%)     27 of 30 (90.0%)
``fdb``      control     19 of 20 (95.0%)     19 of 20 (95.0%)
===========  ==========  ===================  ===================

The bench passed at both levels after the change (``--only bench``, 15 of
15 items for the partition and 16 of 16 for the top). The top's bench check
noted that its twelve runs took 47 s in all, 24 s of them in the workload
run, against the 40 s that the check asks for. The host run, the only one
that changed, took 3.8 s.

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
fdb      14     ``u_way7.u_replica_d.bank_q[0]`` set in    Open (proof undecided)
                every cycle without a read
fdb      13     bit 5 of the way entry counter's           Open
                decrement inverted (``u_way7``)
fdb_way  21     a constant bit inverted in the entry       Open
                counter's decrement enable
fdb      31     ``g_job[2]`` read flag ``rd_slot`` stuck   Open
                at 1
fdb      96     ``g_job[0]`` victim compare stuck at 0     Open
                at the job's start
fdb_way  0      the lane's slot-0 match stuck at 0 in      Open
                the hit slot select
fdb_way  14     bank 2's high macro of the destination     Open
                replica enabled in every cycle
fdb_way  19     bit 2 of the second flip position          Open
                inverted in write port 1's injection
fdb_way  90     the CSR block's busy flag without reset    Open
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

3.2 Proof attempted
-------------------

Mutant 14 of the top sets bit 0 of a replica's bank select in every cycle
without a read. The select is used only in the cycle after a read, when it
was just loaded, so no port should show the mutant. The equivalence
target for mutant ``bank_hold`` in the tools' make file (tools/) copies the
partition's RTL into its work folder, makes the change there, synthesizes the copy with the
flow's script and proves the netlist against the unchanged RTL at the
partition's ports, with the SRAMs compared at their pins. A proof there
would hold for ``u_way7`` at the top too.

The first run, from every power-up state, ended with no answer: the tool
found no relation between the two registers and asked for the reset. The
second, after ``rst_n`` held low for four cycles, had no answer when its
budget of 8 minutes ran out, and it noted that the reset leaves some
registers unset. The mutant therefore stays open, and the
control mutant ``bank_read`` (the same bit set on a read) was not run.

3.3 Open
--------

Mutants 13 and 21 change only the way's own entry counter, which is read at
CSR address 0x006 of the partition. The top's register file never addresses
that CSR, so no top port shows either mutant, and the testbench cannot reach
it. At the partition's own ports both mutants are visible, so no proof at
that level exists. A proof at the top needs the eight ways flattened into
it and was not run.

Mutant 31 puts the host command's place on ``cmd_L_where`` for every job
read of job 2, and the ways read that field only for a direct read. Mutant
96 drops the victim compare at a job's first read, and the compare made
later in the job seems to cover it. Neither has a test or a proof.

Mutant 0 differs only when both slots of a bucket match the key, which the
engine never writes. Mutant 14 of the partition lets one macro read in idle
cycles, which changes its held output, and a proof with the macros boxed
fails on the pin itself. Mutant 19 is in write port 1's flip positions,
which carry an injection only when port 0 holds a journal-only record in
the same slot. Tests of paired writes and of a scrub beside a full way 0
slot were tried and caught neither 19 nor 106, and were left out. Mutant 90
only changes the busy flag when the reset falls during a CSR access, and
mutant 106 makes lane ``d`` of way 0 answer direct reads of other ways,
whose entries the engine does not use. None of these has a test or a
proof.
