.. ----------------------------------------------------------------------------
.. spec.rst    Astrakhan-FDB specification, floorplan and clocking
.. ----------------------------------------------------------------------------

===========================
Astrakhan-FDB specification
===========================

1 Design
========

Astrakhan-FDB is the MAC learning table of an 800G switch: 16,384 entries in
an eight-way bucketized cuckoo hash, with automatic insertion of learn events
and a change journal for the host. It runs at 1.40 GHz (714 ps) on ASAP7.
What is seen at the ports and registers is specified in the Astrakhan-FDB
interface datasheet; this document specifies how it is built.

The top level, ``fdb``, holds the lookup front end, the eight-way hit merge
with the victim register and stash, the displacement engine, the register
port and the three stations of the buffer manager's through-bus. Each way is
one hardened partition, ``fdb_way``, placed eight times (``u_way0`` to
``u_way7``). A way holds two read replicas of its 1,024 buckets, one for each
lookup lane, and a change journal: 17 macros, 136 in all.

The sizing parameter ``SLOTS`` (slots per bucket) is 2. The RTL is written
for that value only; other values are not built.

The RTL is frozen at commit ``b0bd1bd``. A later change to it needs a reason
from a report, a review or a failing test, written in its commit.

1.1 Sizes
---------

The planned and ceiling cell counts are given in the following table.

===========  ===========  =========  ==========================================
Level        Planned      Ceiling    Macros
===========  ===========  =========  ==========================================
``fdb_way``  29,000       58,000     8 ``fakeram_256x128``, 8 ``fakeram_256x64``,
                                     1 ``fakeram_256x128`` (journal)
``fdb``      35,000       70,000     8 ``fdb_way``
===========  ===========  =========  ==========================================

The measured counts are kept in the runs table.

2 Lookup pipeline
=================

A lookup passes 13 registers from port to port. Register *i* is loaded at
rising edge *n* + *i* for a key sampled at edge *n*. The stages are given in
the following table.

=====  ============  ==========================================================
Edge   Register      Work in the cycle before the edge
=====  ============  ==========================================================
0      ``IN``        Port inputs, copies of the engine's offers, take flags
1      ``BC``        Slot multiplexer, wire along the spine to the column (one
                     copy per column)
2      ``P_IN``      Wire to the partition; partition input register
3      SRAM          Keyed hash, bank select, wire to the macros' address pins
4      ``P_RD``      SRAM read, 4:1 bank multiplexer, wire to the ECC register
5      ``P_COR``     SEC-DED syndrome and correction of both slots
6      ``P_OUT``     Key compare of both slots, summary; partition output
7      ``RT``        Wire to the spine; column return register with the
                     entries of its two ways merged onto two buses per lane
8      ``MG0``       Wire along the spine to the front end, buses of the four
                     columns merged by OR
9      ``MG1``       Eight-way hit select; victim and stash compare
10     ``MG2``       Hit merge with victim and stash
11     ``MG3``       Result select
12     ``OUT``       Output register
=====  ============  ==========================================================

The SRAM edge of a lookup sampled at edge *n* is *n* + 3. The top carries this
edge, as an 8-bit stamp of a free-running cycle counter, from ``IN`` to
``MG1``, where it is compared with the stamps of the victim and stash
entries.

The CSR bus between the register file and the ways has one register
stage per column in each direction (``g_csr_column[c].u_csr``), so that it
crosses the die in cycles of its own; the register file waits for each
acknowledge, so the stages cost only latency.

The broadcast registers ``BC`` and the return registers ``RT`` are
instantiated once per column and kept through synthesis, so that no single
register drives the whole spine. A key is held in at most one way, and
without a hit only the candidate's way or the addressed way shows an entry,
so the 78-bit entries of all eight ways travel on two buses per lane (hit
and other), merged by OR in each column and again on the way to ``MG0``.
This takes the return traffic on the spine from 1,536 to 616 wires; the
per-way summaries (19 bits a lane) stay separate.

2.1 Cycle budgets
-----------------

The tightest stages are the SRAM read and the hash. The SRAM read cycle holds
the macro's 218 ps (typical view, derated by 10% to 240 ps), the 4:1 bank
multiplexer and wire (150 ps), and setup, uncertainty and OCV (100 ps), which
leaves about 220 ps. The hash cycle holds the partition input register's
clock-to-output, seven logic levels, the address multiplexer and about
240 um of wire to four banks, against the macro's 50 ps setup. The write path
in the same cycle holds only the job and slot multiplexers and the error
injection, because both slots of a bucket are encoded when the job's read
completes and are kept encoded with the job.

3 Partition
===========

3.1 Partition ports
-------------------

The partition's ports are given in the following table. Lane ports exist
twice, with ``L`` = ``s`` (source replica) and ``d`` (destination replica).
Write ports exist twice, with ``N`` = 0 and 1. All are on ``clk`` and are
registered in ``P_IN`` or driven from ``P_OUT``.

========================  ===  =====  ============================================
Port                      Dir  Width  Description
========================  ===  =====  ============================================
``clk``                   in   1      Core clock
``rst_n``                 in   1      Reset from the top's synchronizer
``way_id``                in   3      Tied at the top
``cmd_L_op``              in   2      0 idle, 1 lookup, 2 job read, 3 direct read
``cmd_L_key``             in   60     Lookup or job key; record key in a write
                                      slot
``cmd_L_jid``             in   2      Job number of a read
``cmd_L_data``            in   17     ``{static, attr, dest}`` of the job entry;
                                      record data in a write slot
``cmd_L_cand``            in   4      ``{way[2:0], slot}``: candidate victim
``cmd_L_where``           in   13     ``{way, bucket}`` of a direct read; stash
                                      index of a stash record in [3:0]
``cmd_wN_valid``          in   1      Write command
``cmd_wN_way``            in   3      Way written
``cmd_wN_jid``            in   2      Job whose stored row is written
``cmd_wN_op``             in   2      0 journal only, 1 entry into slot,
                                      2 clear slot, 3 scrub row
``cmd_wN_slot``           in   1      Slot written
``cmd_wN_rec``            in   5      ``{valid, stash, type[2:0]}`` of the record
``cmd_wN_seq``            in   32     Sequence number of the record
``cmd_wN_inj``            in   17     ``{count[1:0], replica, p1[6:0], p0[6:0]}``
``rsp_L_valid``           out  1      Job or direct read response
``rsp_L_hit``             out  1      Key found (lookup or job read)
``rsp_L_slot``            out  1      Slot of the hit
``rsp_L_free``            out  2      Free slots of the bucket
``rsp_L_unc``             out  2      Uncorrectable slots
``rsp_L_cor``             out  1      A slot was corrected
``rsp_L_bucket``          out  10     Bucket read
``rsp_L_entry``           out  78     Hit entry, else the candidate's entry,
                                      else the direct read's slot; 0 otherwise
``csr_req``               in   1      CSR access, one cycle
``csr_we``                in   1      Write
``csr_addr``              in   12     CSR address (3.4)
``csr_wdata``             in   32     Write data
``csr_ack``               out  1      Access done, one cycle
``csr_rdata``             out  32     Read data
``init_done``             out  1      Bucket clearing has ended
``ft_in``                 in   288    Through-bus, west side
``ft_out``                out  288    Through-bus, east side (wire only)
``scan_en``               in   1      Shift enable
``scan_in``               in   1      Chain input
``scan_out``              out  1      Chain output
========================  ===  =====  ============================================

A lane op addresses the way in all eight partitions at once, except a direct
read, which only the way in ``cmd_L_where`` answers. ``rsp_L_entry`` holds,
in order of precedence, the hit entry, the candidate entry when this way is
the candidate, and the addressed slot of a direct read (slot in
``cmd_L_cand``\ [0]). The entry field is ``{static, valid, attr, dest, key}``
in bits [77:0] as in the table entry's data bits [77:0].

3.2 Job store
-------------

Each partition keeps, for each of the four job numbers, the bucket it read,
the two stored codewords of that row and the job's new entry, encoded. A
stored codeword is the raw one if the slot was clean, the re-encoded
corrected data if it was corrected, and the raw one if it was uncorrectable.
A direct read with both lanes on the same job number (a scrub) stores, for
each slot, the source replica's codeword if that is not uncorrectable, else
the destination replica's, else 0; ``rsp_L_unc`` then reports the slots that
are uncorrectable in both.

3.3 Writes
----------

A write command with ``cmd_wN_op`` 1 to 3 writes the row of the job's stored
bucket in both replicas at edge *m* + 3 for a write slot sampled at edge *m*:
op 1 puts the job's entry in the slot and the stored codeword in the other
slot, op 2 puts 0 in the slot, op 3 writes both stored codewords. The record,
if ``cmd_wN_rec`` is valid, is written to the journal at the same edge from
the sequence number, the way, the stored bucket (or ``cmd_L_where``\ [3:0]
for a stash record), the slot, and the key and data on lane ``s`` for write 0
and lane ``d`` for write 1. Error injection flips the written slot's bits in
one replica.

3.4 CSR map
-----------

The partition's CSRs are given in the following table.

==========  ===========  ===================================================
Address     Name         Description
==========  ===========  ===================================================
0x000       SEED_LO      Active seed [31:0]
0x001       SEED_HI      Active seed [63:32]
0x002       JRN_HEAD     Records written, modulo 2\ :sup:`16`
0x003       JRN_TAIL     Records consumed
0x004       JRN_DROPS    Dropped records
0x005       JRN_FLAG     [0] overflow, write 1 to clear
0x006       COUNT        Entries in this way's table
0x400       JRN_DATA     0x400 + 4i + j: word j of record slot i
==========  ===========  ===================================================

A journal read waits while the journal is being written; ``csr_ack`` then
returns the word.

4 Displacement engine
=====================

4.1 Slots
---------

Each cycle the slot multiplexer gives a lane with a valid key its lookup. A
lane that is idle while the other carries a lookup may carry one job read on
its replica. A cycle with both lanes idle is a write slot: it carries up to
two writes to different ways, or, if no job is ready to write, up to two job
reads or one scrub (a direct read of one bucket in both replicas).

4.2 Jobs
--------

The engine has four job contexts. A job is a learn event, a host command, a
victim move, a stash retry, or a journal-only record. A job reads the key's
bucket in every way, the summaries reach the engine at ``MG0``, and the job
then writes at a later write slot. At full lookup load a write slot comes
every eight cycles, reads and writes alternate in pairs of slots, and four
jobs complete every 32 cycles.

The engine takes new work in this order: a victim move, a scrub, a replay, a
stash retry after a delete, a host command, the head of the learn queue. A
job issues no read, first or replay, while its key equals the key of another
open job or of the victim being moved. A write is issued in order of
readiness, at most one per way per slot, and two writes in one slot do not
make each other replay. A chain keeps one job context until its last move or
park. A displacing job that replays gives up its chain, and a victim never
returns to the way it left, neither to a free slot nor as a candidate.

A job replays (reads again) when a write issued after its read changed a row
that it read, or when more than eight writes were issued since its read. A
job that needs a displacement while another chain is open waits for that
chain to end and then replays.

4.3 Victim register and stash visibility
----------------------------------------

The top keeps 18 side entries: two victim entries and 16 stash entries. Each
holds the entry, the stamp of the SRAM edge of the write that placed it there
and, once issued, the stamp of the write that removes it. A lookup with SRAM
edge *R* counts a side entry if it was placed before *R* and is not removed
at or before *R*. A victim or stash entry is freed 16 cycles after the SRAM
edge of its removing write, and a chain write waits while both victim entries
are in use. Two victim entries let a chain step place the new victim while
lookups of the old one are still in the pipeline. An update of a stash copy
changes its data at the SRAM edge of its record plus five cycles, so that no
lookup that read the table earlier sees the new data. The stamps are 8 bits
wide, so a side entry must be freed within 128 cycles of its removal.

4.4 Engine and front end
------------------------

The engine (``fdb_engine``) offers commands to the slot multiplexer in the
front end (``fdb_frontend``) from its own registers, and the multiplexer
reports in the same cycle which of them it took. Its ports are given in the
following table. ``X`` stands for ``rd0`` and ``rd1`` (read offers) and ``N``
for ``w0`` and ``w1`` (write offers).

=====================  ===  =======  ==========================================
Port                   Dir  Width    Description
=====================  ===  =======  ==========================================
``X_valid``            out  1        Read offered
``X_op``               out  2        2 job read, 3 direct read
``X_dual``             out  1        ``rd0`` only: a scrub, both lanes needed
``X_key``              out  60       As ``cmd_L_key``
``X_jid``              out  2        As ``cmd_L_jid``
``X_data``             out  17       As ``cmd_L_data``
``X_cand``             out  4        As ``cmd_L_cand``
``X_where``            out  13       As ``cmd_L_where``
``wr_valid``           out  1        Writes offered (``w0`` at least)
``N_valid``            out  1        As ``cmd_wN_valid``
``N_way``              out  3        As ``cmd_wN_way``
``N_jid``              out  2        As ``cmd_wN_jid``
``N_op``               out  2        As ``cmd_wN_op``
``N_slot``             out  1        As ``cmd_wN_slot``
``N_rec``              out  5        As ``cmd_wN_rec``
``N_seq``              out  32       As ``cmd_wN_seq``
``N_inj``              out  17       As ``cmd_wN_inj``
``N_key``              out  60       Record key, on lane ``s`` for ``w0`` and
                                     ``d`` for ``w1``
``N_data``             out  17       Record data, on the same lane
``N_where``            out  13       Stash index of a stash record, same lane
``take_wr``            in   1        Both lanes idle and writes taken
``take_rd0``           in   1        ``rd0`` taken
``take_rd0_lane``      in   1        0 lane ``s``, 1 lane ``d``
``take_rd1``           in   1        ``rd1`` taken (always on lane ``d``)
``rsp_L_*``            in   8 x      The ways' summaries as registered in
                                     ``MG0``, ``[w]`` for way *w*
``rsp_L_hit_entry``    in   78       OR of the entries of the ways that hit
``rsp_L_other_entry``  in   78       OR of the entries of the ways that did
                                     not hit (the candidate or the addressed
                                     slot)
``stamp``              out  8        Free-running cycle counter
``side_*``             out  18 x     Side entries (below)
``lq_valid``           in   1        Learn queue head present
``lq_key``             in   60
``lq_dest``            in   14
``lq_attr``            in   2
``lq_pop``             out  1        Head taken
``hc_go``              in   1        Host command start, one cycle
``hc_op``              in   3        Operation
``hc_key``             in   60
``hc_data``            in   17       ``{static, attr, dest}``
``hc_where``           in   14       ``{way, slot, bucket}`` or stash index
``hc_done``            out  1        Command complete, one cycle
``hc_status``          out  3        Outcome
``hc_result``          out  83       ``{way[2:0], unc, cor, valid, static,
                                     attr, dest, key}``
``inj_armed``          in   1        Error injection armed
``inj_cfg``            in   17       As ``cmd_wN_inj``
``inj_taken``          out  1        Injection attached to a write
``init_done``          in   1        All ways cleared
``engine_idle``        out  1
``stash_full``         out  1
``entry_count``        out  15
``stash_count``        out  5
``seq_next``           out  32
``ev_TYPE``            out  2        Records of each type issued this cycle
=====================  ===  =======  ==========================================

A take in the cycle before edge *m* loads the command into ``IN`` at edge *m*;
the command's SRAM edge is then *m* + 3 and its stamp is ``stamp`` + 4 in the
take cycle. A read taken at edge *m* returns in ``MG0`` at edge *m* + 8. The
multiplexer takes a read offer only when the lane is idle at the port, takes
``rd0`` before ``rd1``, puts ``rd0`` on lane ``s`` when that lane is idle,
and takes writes only when both lanes are idle, in which case it takes no
read.

Side entry *e* is given by ``side_valid``, ``side_key`` (60), ``side_data``
(17), ``side_from`` (8, stamp of the placing write), ``side_settled`` (the
placing write is more than 32 cycles old), ``side_until`` (8) and
``side_until_valid`` (the removing write is issued). A lookup with stamp *R*
counts the entry when ``side_valid`` and (``side_settled`` or *R* - ``from``
mod 256 lies in 1 to 127) and not (``side_until_valid`` and *R* - ``until``
mod 256 lies in 0 to 127).

5 Floorplan
===========

The die is 840 by 500 um. The eight partitions stand in two rows of four:
the south row (ways 0 to 3) is placed R0 and the north row (ways 4 to 7)
mirrored (MX), so that the ``cmd_`` and ``rsp_`` pins of all eight face a
horizontal spine of 118 um between the rows. The plan's die height of
430 um left a spine of 48 um, which lacks the M4 and M6 tracks for the long
broadcast and return buses (Astrakhan-FDB bus plan, section 3.2), so the
die was raised to 500 um. The floorplan generator derives every coordinate
from the partition's LEF, and every port pin stands on a track of its
layer.

The spine holds the front end, merge and engine at its west end, in the
west block from x = 5 to 205 um, next to the ingress pins, together with
column 0's broadcast and return stages. Each of columns 1 to 3 has its
stages in a 60 um wide region of the spine under its ``cmd_`` and ``rsp_``
pins. The west block and the column regions steer global placement only.
Logic cells join the region whose registers their cones reach, and every
region is dropped before repair and the clock tree, whose buffers belong to
no region and would otherwise be kept out of them.

The three vertical channels between the columns (7, 14 and 7 um) hold the
through-bus stations, one register bank per channel between the
feedthrough pins that it joins. The stations are not fenced. The middle
channel also holds the register port logic under the ``rp_`` pins on the
north edge. The plain channels along the die edges are 5 um wide.

Each partition is about 200 by 185 um at 62% utilization. Its eight bank
stacks (a 256x128 above a 256x64, 126 um tall) stand as four pairs, source
bank *b* facing destination bank *b* across a logic channel, with the
journal at the east end. The lane pipelines, ECC and job store lie in a band
along the spine edge. Read data runs on M5 over the macros. The through-bus
feedthrough crosses the partition on M6.

6 Clocking
==========

``clk`` enters on the west edge within the spine and is distributed by one
tree that reaches the top's registers and each partition's clock pin; each
partition has its own tree behind its pin. The top's tree is bounded to
40 ps of skew and 55 ps of slew. It reaches the partitions' clock pins
earlier than the top's registers by about the partition's own insertion
delay, so the registers on both sides of the partition's ports see about
the same edge. In the timing of layout run 16 at the slow corner (the
netlist, parasitics and constraints of its sign-off run), the partitions'
clock pins are reached 232 to 249 ps before the mean of the top's registers
(683 ps), and the top's registers lie within 26 ps of that mean.

``reg_clk`` reaches only the register port logic and its synchronizers. The
request and acknowledge cross between the clocks through two-flop
synchronizers; the address, data and read data cross as data qualified by
them.

7 Resets
========

Each clock domain takes its reset through local synchronizers, placed next
to the logic that they reset, so that a released reset has no long net to
cross within a cycle. A synchronizer (``fdb_reset_sync``) is two flops with an
asynchronous clear: it asserts its output as soon as the port reset falls
and releases it on the second rising edge of its clock after the port
reset rises. Inside the units the local reset is used synchronously, and
only the synchronizers' own flops have an asynchronous clear. These flops
have no scan twin and stay off the scan chains.

The synchronizers are given in the following table. The last three stand
in the register port (``u_regport``).

==========================  ===========  =============  =================================
Instance                    Clock        Port reset     Resets
==========================  ===========  =============  =================================
``u_rst_frontend``          ``clk``      ``rst_n``      Front end
``u_rst_ready``             ``clk``      ``rst_n``      ``learn_ready`` gate
``u_rst_merge``             ``clk``      ``rst_n``      Merge
``u_rst_regfile``           ``clk``      ``rst_n``      Register file
``u_rst_engine``            ``clk``      ``rst_n``      Engine
``g_column_reset``          ``clk``      ``rst_n``      Broadcast and return stage of
(2 per column)                                          each column
``g_result_reset``          ``clk``      ``rst_n``      Result gates, four per lane
(8)
``g_way_reset`` (8)         ``clk``      ``rst_n``      ``rst_n`` pin of each partition
``u_reset_sync``            ``clk``      partition      The partition's own logic
(per partition)                          ``rst_n``
``u_core_reset``            ``clk``      ``rst_n``      Core side of the register port
``u_host_reset``            ``reg_clk``  ``reg_rst_n``  Host side of the register port
``u_host_core_reset``       ``reg_clk``  ``rst_n``      Holds ``rp_ack`` low during a
                                                        core reset
==========================  ===========  =============  =================================

The register port's handshake crosses between the clocks through two-flop
synchronizers (``fdb_sync2``): the request level into ``clk``, and the
acknowledge, busy and ready levels into ``reg_clk``. They take the port
resets directly, because their second stage loads the reset value at
release, so a release that is early by a cycle cannot upset them.

8 Verification
==============

The top-level testbench drives the ports of ``fdb`` with the partitions and
the SRAM models in place, checks every result against a reference of the
table, and checks the through-bus latency in every cycle. Its runs are
selected by ``+test=NAME`` and are run by sign-off's bench check. They are
given in the following table.

===============  ==============================================================
Run              Covers
===============  ==============================================================
``workload``     Insert rate at 90% occupancy under full lookup load, over a
                 window of 320 inserts; prints the insert interval, the
                 lookups delayed and the occupancy
``latency``      Hits in every way and slot, 13 cycles on both lanes; the
                 write-slot rule and SLOT_STARVED
``moves``        Displacement chains under full lookup load, lookups of every
                 key of the group during the chains (case MC2)
``collide``      Requests that meet on one key: learn pairs, learns during
                 chains (case MC1), deletes during chains, a key that keeps
                 changing port
``ecc``          Single and double injected errors in each replica,
                 correction, scrubs, exact error counters, learns of a key
                 whose own copy is uncorrectable
``stash``        Parks up to a full stash, overflow records, stash updates,
                 unparks after a delete (cases MC3 and MC4)
``seeds``        Seed commit accepted and refused, placement with new seeds
``core_reset``   ``rst_n`` alone during traffic, register reads during the
                 reset
``reg_reset``    ``reg_rst_n`` in every cycle of a register transfer
``both_resets``  Both resets together at their minimum lengths
``replay``       Journal drained and replayed into a shadow, order of learns
                 per key
``host``         Registers, host commands and journal-full drops
===============  ==============================================================

The register port is clocked at 5 ns in ``workload`` and the three reset
runs, and at 2.5 ns in the other eight, which only shortens them: every
crossing of the port is a level through a two-flop synchronizer, so the
ratio of the clocks changes the port's latency and nothing else.

Unit benches check the engine (``tests/engine``), the partition
(``tests/way``) and the register file (``tests/top``) on their own. The
Python reference model (``model/fdb_model.py``) and its tests give the
placement and journal that the bench compares with, and the throughput model
(``model/throughput.py``) gives the learn rate of the engine. Two Murphi
models check the engine's ordering and the lookups' visibility rules
exhaustively at a small size; ``make model`` runs them under a limit of
300 s each, outside continuous integration.

Sign-off's results on the bench, coverage, mutants and gate-level
simulation are recorded in the run record of the top level's whole
sign-off, with the commit that each was run on.
