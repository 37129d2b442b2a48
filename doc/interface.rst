.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers, entries and journal records
.. ----------------------------------------------------------------------------

=================================
Astrakhan-FDB interface datasheet
=================================

1 Overview
==========

Astrakhan-FDB is a 16,384-entry MAC learning table. The ingress pipeline
presents two lookup keys per cycle (source lane ``sa_`` and destination lane
``da_``) and receives each result exactly 13 cycles later. Learn events enter
on a valid/ready port and are inserted, updated or moved by the displacement
engine without delaying any lookup. Every change to the table is written,
with a global sequence number, to a change journal that the host reads over a
request and acknowledge register port on its own clock. A 576-bit bus of the
buffer manager passes through the block with a latency of exactly three
cycles.

All figures in this document are exact unless they are marked as bounds.
Cycles are cycles of ``clk`` (714 ps) unless ``reg_clk`` is named.

2 Clocks and resets
===================

The block has two clocks and two resets, listed in the following table.

=============  =====  ===========================================================
Signal         Dir    Description
=============  =====  ===========================================================
``clk``        in     Core clock, 714 ps. All ports except ``rp_`` are on it.
``reg_clk``    in     Register port clock, 5 ns, asynchronous to ``clk``.
``rst_n``      in     Core reset, active low, asserted asynchronously.
``reg_rst_n``  in     Register port reset, active low, asserted asynchronously.
=============  =====  ===========================================================

Only the register port uses ``reg_clk``: lookups, learning and the engine run
with it stopped. ``reg_clk`` may be stopped between register accesses, once
the host has seen ``rp_ack`` low, and must run during an access and while
``reg_rst_n`` is low.

2.1 Core reset
--------------

``rst_n`` must be held low for at least 8 cycles of ``clk`` with the clock
running. While it is low and until initialization ends:

* ``learn_ready`` is 0 and no learn event is accepted.
* Every lookup result is 0 (a miss).
* ``rp_ack`` does not rise, except that a request completed before
  ``rst_n`` fell may still be acknowledged within three ``reg_clk`` cycles
  of the fall. Such an access took effect before the reset, which then
  returns what it changed to the reset values. An acknowledge that is high,
  or rises in those three cycles, stays high until the host lowers
  ``rp_req``, as in normal operation; ``rst_n`` never lowers ``rp_ack``.
* A register request that is pending and not acknowledged, or arrives, is
  performed after initialization ends, even where the core had carried it
  out before the reset. A CMD_GO is then carried out with the values that
  CMD_KEY_LO to CMD_WHERE hold, which ``rst_n`` does not change.

Initialization starts when ``rst_n`` is released. Each way clears its 1,024
buckets, four banks at a time, and the engine, stash, journals, counters,
seeds, control register, error injection and command results return to
their reset values. Initialization ends
at most 300 cycles after the rising edge of ``rst_n``; ``learn_ready`` then
rises and STATUS.INIT_DONE reads 1. The through-bus has no reset and passes
data during either reset.

2.2 Register port reset
-----------------------

``reg_rst_n`` must be held low for at least 2 cycles of ``reg_clk`` with the
clock running. It clears only the register port handshake: ``rp_ack`` and
``rp_err`` fall to 0 and ``rp_rdata`` to 0. The core keeps the table, the
configuration, the counters and the journals. A request that was in progress
is dropped: if the core had already started it, the access completes (a
register write takes effect and a host command is carried out and journaled),
but no acknowledge is given for it. The core starts no new request until that
completion, so the first request after the reset waits for it.

2.3 Both resets
---------------

When both resets are asserted together, each behaves as above. The first
register request after both are released is acknowledged after
initialization ends.

3 Ports
=======

3.1 Lookup lanes
----------------

Each lane takes one key per cycle. The lanes are identical and independent.

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``sa_valid``        in   1      Source lookup key present
``sa_key``          in   60     Key: ``{FID[11:0], MAC[47:0]}``
``sa_result``       out  17     ``{hit, attr[1:0], dest[13:0]}``
``da_valid``        in   1      Destination lookup key present
``da_key``          in   60     Key: ``{FID[11:0], MAC[47:0]}``
``da_result``       out  17     ``{hit, attr[1:0], dest[13:0]}``
==================  ===  =====  ===============================================

A key sampled with its valid at rising edge *n* gives its result on the
result port from rising edge *n* + 12 until edge *n* + 13, so that the ingress
samples it at edge *n* + 13 (13 cycles port to port). When the valid was 0 at
edge *n*, the result in that cycle is 0. A result with ``hit`` = 0 has
``attr`` and ``dest`` equal to 0.

The ingress must leave both lanes idle together (``sa_valid`` = ``da_valid``
= 0) in at least one cycle of every eight consecutive cycles. Such a cycle is
a write slot. A lookup is never delayed or dropped. If the rule is broken,
table writes wait, and the counter SLOT_STARVED counts every cycle in which
the last eight cycles, that one included, held no write slot (a run of 16
busy cycles counts 9).

3.2 Learn port
--------------

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``learn_valid``     in   1      Learn event present
``learn_key``       in   60     Key
``learn_dest``      in   14     Destination
``learn_attr``      in   2      Attribute, returned with every hit
``learn_ready``     out  1      The event is accepted at an edge where both
                                valid and ready are 1
==================  ===  =====  ===============================================

``learn_ready`` may fall at any cycle and never depends on ``learn_valid`` in
the same cycle. The learn queue holds four events; ``learn_ready`` is 1 when
it has room, initialization has ended and ``rst_n`` is high. While
CONTROL.LEARN_ENABLE is 0, events are still accepted, but discarded and
counted in LEARN_DISCARDED. The value of LEARN_ENABLE at the edge that
accepts an event decides whether it is discarded.

3.3 Through-bus
---------------

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``bm_wr_in``        in   576    Buffer manager write bus, west edge
``bm_wr_out``       out  576    The same bus, east edge
==================  ===  =====  ===============================================

The value sampled at rising edge *n* appears on ``bm_wr_out`` from edge
*n* + 2 to edge *n* + 3, so the receiver samples it at edge *n* + 3 (three
cycles port to port). The bus is not reset and is not interpreted.

3.4 Register port
-----------------

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``rp_req``          in   1      Request, four-phase
``rp_we``           in   1      1 write, 0 read
``rp_addr``         in   16     Word address
``rp_wdata``        in   32     Write data
``rp_ack``          out  1      Acknowledge, four-phase
``rp_err``          out  1      The request was refused (valid with ``rp_ack``)
``rp_rdata``        out  32     Read data (valid with ``rp_ack``)
==================  ===  =====  ===============================================

All ``rp_`` ports are on ``reg_clk``. The host raises ``rp_req`` with
``rp_we``, ``rp_addr`` and ``rp_wdata`` stable and keeps them stable until it
sees ``rp_ack``. It then lowers ``rp_req``; the block lowers ``rp_ack``, and
the host may raise the next request only after it has seen ``rp_ack`` low.
``rp_rdata`` and ``rp_err`` are valid while ``rp_ack`` is 1. A read of an
unused address returns 0 with ``rp_err`` = 0; a write to a read-only or unused
address is ignored and acknowledged with ``rp_err`` = 0. With ``clk`` at
714 ps, ``rp_ack`` rises at most 3 ``reg_clk`` cycles after the rising edge
of ``reg_clk`` that samples ``rp_req`` high for a register of the top, and
at most 4 for STATUS (which carries the ways' journal overflow flags) and
for a register of a way (seeds, journal, counts). A seed commit and a host
command take longer, because the acknowledge waits for the core.

3.5 Scan
--------

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``scan_en``         in   1      Shift enable; 0 in functional mode
``scan_in``         in   9      Chain inputs
``scan_out``        out  9      Chain outputs
==================  ===  =====  ===============================================

Chains 0 to 7 are on ``clk`` and pass through way 0 to way 7 respectively.
Chain 8 holds the ``reg_clk`` registers. In shift mode both clocks run at
5 ns and both resets are held high. Scan cells are inserted by the flow; the
RTL holds the ports and drives ``scan_out`` with 0.

4 Table entry
=============

An entry is a 96-bit SEC-DED codeword over 88 data bits. The data bits are
given in the following table.

=========  =======  ==========================================================
Bits       Field    Description
=========  =======  ==========================================================
[59:0]     key      ``{FID[11:0], MAC[47:0]}``
[73:60]    dest     Destination
[75:74]    attr     Attribute
[76]       valid    Slot holds an entry
[77]       static   Set by the host; learning never changes a static entry
[87:78]    rsvd     Written as 0
=========  =======  ==========================================================

4.1 SEC-DED code
----------------

The codeword ``c[95:0]`` is an extended Hamming code. Bit positions 1 to 95
that are not powers of two hold the data bits in order: data bit 0 at
position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9 and so on up to
data bit 87 at position 95. The check bit at position 2\ :sup:`i` (i = 0 to 6)
is the XOR of the data bits at every position *p* with bit *i* of *p* set.
Bit 0 is the XOR of bits 1 to 95, so the whole codeword has even parity. The
all-zero codeword is a valid empty slot.

On a read, the syndrome *s* is the XOR of the positions of all set bits in
1 to 95, and *q* is the XOR of all 96 bits:

===========  ======  ===========================================================
*s*          *q*     Outcome
===========  ======  ===========================================================
0            0       Clean
any          1       Single error: bit *s* is flipped back (corrected); *s*
                     above 95 is uncorrectable
non-zero     0       Double error: uncorrectable
===========  ======  ===========================================================

A corrected slot reads as its corrected data and is counted in ECC_CORRECTED.
An uncorrectable slot never hits, counts as occupied for insertion, and is
counted in ECC_UNCORRECTABLE. Each lookup or engine read of one way counts at
most one corrected and one uncorrectable event, and a READ_SLOT counts as an
engine read of its way.

5 Hash and table layout
=======================

Each of the eight ways holds 1,024 buckets of two slots. Bucket *b* is row
*b*\ [7:0] of bank *b*\ [9:8]; slot 0 is bits [95:0] of the 192-bit row and
slot 1 bits [191:96]. Way *w* maps key *k* to its bucket with its own 64-bit
seed *S* as follows (indices modulo 60):

#. *x* = *k* XOR *S*\ [59:0]
#. *y*\ [i] = *x*\ [i] XOR (NOT *x*\ [i+1] AND *x*\ [i+2])
#. *z*\ [i] = *y*\ [i] XOR (NOT *y*\ [i+7] AND *y*\ [i+19])
#. *h*\ [j] = XOR of *z*\ [j + 10m] for m = 0 to 5, for j = 0 to 9
#. bucket = *h* XOR *S*\ [63:54]

The reset seed of way *w* is the low 64 bits of 0x9E3779B97F4A7C15 ×
(*w* + 1). The host may stage new seeds and commit them (section 7.3).

6 Table behaviour
=================

6.1 Lookups
-----------

A lookup of key *K* hits when *K* is in the table: in a valid, not
uncorrectable slot of one of its eight buckets, in the victim register, or in
the stash. The result returns that entry's ``attr`` and ``dest``. A key is
held in at most one place at a time, and an entry that the engine moves is
visible in every cycle of the move: each lookup sees the table as it stood at
one instant, the edge at which its own buckets were read (edge *n* + 3 for a
key sampled at edge *n*). Every change to the table takes effect at one such
edge, in sequence-number order.

Lookups hit nothing during initialization.

6.2 Learning
------------

Learn events for one key are applied in the order in which they were
accepted. The order in which events for different keys take effect is free:
an event that waits for a displacement chain, or whose job reads a row again
after another job's write, can be passed by later events. For a learn event (*K*, dest, attr) the outcome is given in
the following table.

=======================================  =====================================
State of *K*                             Outcome
=======================================  =====================================
In the table or stash, static            No change, no record
In the table or stash, same dest, attr   No change, no record
In the table, other dest or attr         Updated in place, record ``update``
In the stash, other dest or attr         Stash copy updated, record ``update``
                                         with the stash flag
Absent, a free slot in a bucket          Inserted, record ``insert``
Absent, no free slot, stash not full     Inserted by displacement (6.3)
Absent, no free slot, stash full         Dropped, record ``overflow``,
                                         counted in OVERFLOWS
=======================================  =====================================

A free slot is one whose valid bit is 0 and that is not uncorrectable. Among
the buckets with a free slot, the entry goes to the one with the most free
slots, then to the lowest way number, and to the lower free slot in it. The
same rule places a victim (6.3) and an unparked entry.

A learn event for a key that an unfinished engine job holds (another learn,
a host command, or the displaced entry of a chain) waits until that job has
written the table, and is then applied as above. A learn event therefore
never reverts a later change. Every accepted learn event takes effect within
4,000 cycles while the ingress keeps the write-slot rule, because at most
seven jobs are ahead of it (three in the learn queue and four in the engine)
and each completes within one chain of eight moves and a park. The host may
use this figure as the settling time of the table.

6.3 Displacement
----------------

When a key finds no free slot, the engine writes it over a candidate slot and
the entry that was there (the victim) moves to one of its other seven
buckets. The victim stays visible to lookups throughout. A victim that finds
no free slot displaces another entry in turn. A chain makes at most eight
moves; the entry displaced by the eighth move is parked in the stash. Only
one chain is in progress at a time. A victim never returns to the way that it
just left. A chain may displace and move a static entry, whose data it leaves
unchanged. The candidate slot that a key displaces is chosen by the engine
among the key's buckets; the choice depends on timing and is free, so
placements after a displacement can differ from a sequential model.

The stash holds 16 entries, and a park takes the lowest-numbered free one; an
entry emptied by an unpark or a delete is free again 16 cycles after that
change.
Parked entries are visible to lookups and are counted in ENTRY_COUNT. After a delete has freed a slot (a host delete of a table entry, or a
scrub that clears a slot), each parked entry is tried once more: it is written to a free slot of one of its buckets if there
is one (record ``unpark``), and otherwise stays parked until the next delete.

6.4 Engine jobs and uncorrectable slots
---------------------------------------

A job that reads an uncorrectable slot in any of its buckets first scrubs
that bucket: it reads both replicas and rewrites the row, taking each slot
from a replica that holds it correctably. A slot that is uncorrectable in
both replicas is cleared, with a ``delete`` record whose entry field is 0.
The job is then started again, so a key is never inserted while a copy of it
may exist in an unreadable slot. A job reads its buckets in one replica, on
whichever lane is free, so a slot that is uncorrectable in one replica only
is scrubbed by the first job that reads that replica, and until then lookups
on that replica's lane miss the key (6.5). ENTRY_COUNT falls for a cleared slot only
when the valid bit of its source-replica copy, read without correction, is
set, so after an uncorrectable error the count can be one off.

6.5 Order and collisions
------------------------

Where requests meet on one key, bucket, row, slot or resource, the outcome is
given in the following table.

==============================================  ==============================
Case                                            Outcome
==============================================  ==============================
Both lanes look up the same key                 Both get the same result,
                                                except where the key's slot is
                                                uncorrectable in one replica
                                                only: that lane misses
Lookup and a write of its bucket                The lookup sees the table
                                                before or after the write, by
                                                the edge of its read (6.1)
Two learn events for one key                    Applied in order of acceptance
Learn and host command for one key              Applied in the order in which
                                                the engine accepts them; the
                                                order between the two ports is
                                                free
Learn for a key being moved (the victim)        Waits until the move is
                                                written, then applied
Learn for a parked key                          Applied to the stash copy
Host delete of a parked key                     Stash copy removed, record
                                                ``delete`` with the stash flag
Two jobs on one RAM row                         The later job reads again
                                                after the earlier one's write
Stash full and a learn needing displacement     Dropped, record ``overflow``
Journal full                                    Record dropped (section 8)
Seed commit while learning is enabled, the      Refused with ``rp_err`` = 1
engine busy or the table not empty
==============================================  ==============================

7 Registers
===========

Registers are 32 bits wide and addressed by word. Fields not listed read 0.
The register map is given in the following table.

=========  ===================  ====  ==========================================
Address    Name                 Type  Description
=========  ===================  ====  ==========================================
0x0000     ID                   RO    0x46444201
0x0001     CONTROL              RW    [0] LEARN_ENABLE, reset 1
0x0002     STATUS               RO    [0] INIT_DONE, [1] ENGINE_IDLE,
                                      [2] TABLE_EMPTY, [3] STASH_FULL,
                                      [15:8] journal overflow flag of way 7..0
0x0003     ENTRY_COUNT          RO    Entries in table, victim register and
                                      stash
0x0004     STASH_COUNT          RO    Parked entries
0x0005     SEQUENCE             RO    Next sequence number
0x0008     INSERTS              RO    ``insert`` records issued
0x0009     UPDATES              RO    ``update`` records issued
0x000A     MOVES                RO    ``move`` records issued
0x000B     PARKS                RO    ``park`` records issued
0x000C     UNPARKS              RO    ``unpark`` records issued
0x000D     DELETES              RO    ``delete`` records issued
0x000E     OVERFLOWS            RO    ``overflow`` records issued
0x000F     ECC_CORRECTED        RO    Corrected slot events
0x0010     ECC_UNCORRECTABLE    RO    Uncorrectable slot events
0x0011     LEARN_DISCARDED      RO    Learn events discarded while disabled
0x0012     SLOT_STARVED         RO    Cycles ending eight without a write slot
0x0020+2w  SEED_STAGE_LO[w]     RW    Staged seed of way w, bits [31:0]
0x0021+2w  SEED_STAGE_HI[w]     RW    Staged seed of way w, bits [63:32]
0x0030+2w  SEED_LO[w]           RO    Active seed of way w, bits [31:0]
0x0031+2w  SEED_HI[w]           RO    Active seed of way w, bits [63:32]
0x0040     SEED_COMMIT          WO    Any write: make staged seeds active
0x0041     ERR_INJECT           RW    [1:0] flips (0 off, 1, 2), [2] replica
                                      (0 source, 1 destination), [14:8] bit p0,
                                      [22:16] bit p1
0x0050     CMD_KEY_LO           RW    Command key [31:0]; no reset value
0x0051     CMD_KEY_HI           RW    Command key [59:32] in [27:0]; no reset
                                      value
0x0052     CMD_DATA             RW    [13:0] dest, [15:14] attr, [16] static;
                                      no reset value
0x0053     CMD_WHERE            RW    [9:0] bucket, [10] slot, [13:11] way;
                                      [3:0] index for READ_STASH; no reset
                                      value
0x0054     CMD_GO               WO    [2:0] operation (7.4); acknowledged when
                                      the command has completed
0x0055     CMD_STATUS           RO    [2:0] outcome of the last command (7.4)
0x0056     CMD_RESULT_LO        RO    Entry key [31:0]
0x0057     CMD_RESULT_HI        RO    Entry key [59:32] in [27:0]
0x0058     CMD_RESULT_DATA      RO    [13:0] dest, [15:14] attr, [16] static,
                                      [17] valid, [18] corrected,
                                      [19] uncorrectable, [22:20] way (stash:
                                      the way that the entry left)
0x0080+4w  JRN_HEAD[w]          RO    Records written to way w's journal,
                                      modulo 2\ :sup:`16`
0x0081+4w  JRN_TAIL[w]          RW    Records consumed by the host, modulo
                                      2\ :sup:`16`
0x0082+4w  JRN_DROPS[w]         RO    Records dropped because the journal was
                                      full
0x0083+4w  JRN_FLAG[w]          RW1C  [0] overflow, sticky
0x00A0+w   WAY_COUNT[w]         RO    [11:0] valid slots in way w's table,
                                      0 to 2,048 (7.5)
0x8000     JRN_WINDOW           RO    0x8000 + 1024w + 4i + j: word j of
                                      record slot i of way w's journal
=========  ===================  ====  ==========================================

The record counters INSERTS to OVERFLOWS count every record issued, also one
that a full journal drops. ``rst_n`` returns every register to its reset value, which is 0 unless the
table or section 7.3 gives another. CMD_KEY_LO to CMD_WHERE have no reset
value: they hold what the host last wrote, over either reset, and are
undefined from power-up until written. ``reg_rst_n`` changes no register.
Counters are 32 bits and wrap. A read of SEED_COMMIT or CMD_GO returns 0.

7.1 Control and status
----------------------

STATUS.ENGINE_IDLE is 1 when the learn queue is empty and no engine job,
chain or journal-only record is outstanding. STATUS.TABLE_EMPTY is 1 when
ENTRY_COUNT is 0.

7.2 Error injection
-------------------

Writing ERR_INJECT with a non-zero flip count arms it. The next engine write
of a table slot (insert, update, move, unpark, delete or scrub) flips bit p0,
and for two flips also bit p1, of the written slot's codeword in the chosen
replica only (for a scrub, the lowest slot found uncorrectable). The
injection goes with the first table write that the engine chooses after
the arming; a write already chosen and waiting for a write slot is not
flipped. The register then reads 0 in [1:0]. The flipped copy is read
and corrected or reported as any other. The host must not write a flip
count of 3, a bit number p0 or p1 above 95, or p1 equal to p0 with two
flips.

7.3 Seeds
---------

The staged seeds reset to the reset seeds. A write to SEED_COMMIT is
accepted only while CONTROL.LEARN_ENABLE is 0, STATUS.ENGINE_IDLE is 1 and
STATUS.TABLE_EMPTY is 1; it copies all eight staged seeds into the ways and
is then acknowledged with ``rp_err`` = 0. Otherwise it is refused with
``rp_err`` = 1 and changes nothing.

7.4 Host commands
-----------------

A write to CMD_GO starts the command in [2:0] with the key, data and place
held in CMD_KEY_LO to CMD_WHERE. The write is acknowledged when the command
has completed, and CMD_STATUS then holds its outcome. The operations and
outcomes are given in the following table.

====  ===========  ===========================================================
Code  Operation    Effect
====  ===========  ===========================================================
1     INSERT       As a learn event that may also set or clear static; a
                   static entry is changed too
2     UPDATE       As INSERT if the key is present, else outcome NOT_FOUND
3     DELETE       Removes the key from the table or stash (record
                   ``delete``), else outcome NOT_FOUND
4     READ_SLOT    Reads way/bucket/slot from the source replica into
                   CMD_RESULT
5     READ_STASH   Reads stash entry [3:0] into CMD_RESULT
====  ===========  ===========================================================

CMD_STATUS outcomes: 1 DONE (a change was made, or the read is in CMD_RESULT),
2 NO_CHANGE, 3 NOT_FOUND, 4 OVERFLOW (the key was dropped), 7 BAD_OPERATION.
A host command waits for an unfinished job on its key, as a learn event does.
An INSERT or UPDATE that finds its key, in the table or the stash, with the
same data and static flag returns NO_CHANGE and writes no record. A DELETE
record carries the removed entry's key and data as they were stored, which
for a parked key are the stash copy's, whatever CMD_DATA holds.

7.5 Way counts
--------------

Each way keeps the count of its table slots that hold an entry, and
WAY_COUNT[w] reads that of way *w*, from 0 for an empty way to 2,048 for a
full one. The way counts its own table writes: a write that stores an entry
in a slot whose valid bit was 0 adds one, and a write that clears a slot
whose valid bit was 1 subtracts one. The valid bit is that of the
source-replica copy as the writing job read it, after correction. Updates,
and the entry that a displacement writes over its victim, leave the count
unchanged, and a move adds one to the way that receives the entry. ``rst_n``
clears every count to 0, and ``reg_rst_n`` leaves them.

With no slot uncorrectable, the counts agree with ENTRY_COUNT. When
STATUS.ENGINE_IDLE reads 1, the victim register is empty and every table
write has been counted, so the eight WAY_COUNT values and STASH_COUNT add up
to ENTRY_COUNT, provided that no learn event or host command starts until
the last of these registers has been read. While the engine is busy the sum
can differ from ENTRY_COUNT: an entry held in the victim register is counted
in ENTRY_COUNT and in no way, and a way's count follows its table write two
cycles later.

A corrected slot counts by its corrected valid bit, so a correctable error
changes no count. An uncorrectable slot counts as occupied, as it does in
ENTRY_COUNT, and stays counted until a scrub rewrites its bucket (6.4). The
scrub's rewrite leaves WAY_COUNT unchanged, also for a slot that it clears
because both replicas are uncorrectable, whereas ENTRY_COUNT then falls by
one if the source copy's valid bit was set. After such a clear the sum can
differ from ENTRY_COUNT by one for each such slot until ``rst_n``.

A read of WAY_COUNT[w] returns way *w*'s count at one clock edge between the
start of the access and its acknowledge. A table write that changes the same way's
count (an insert, a move or unpark into the way, or a delete) and takes
effect during the access may or may not be included: the read returns the count
from before or after that write, and which one is free. A read never returns
any other value. A write to WAY_COUNT is acknowledged with ``rp_err`` = 0
and changes nothing.

8 Change journal
================

Each way has a journal of 256 records. A record is written to the journal of
the way whose table slot changed, in the cycle of that change. Records for the
stash go to the journal of the way that the parked entry left, and overflow
records to way 0. An ``unpark`` changes a table slot, so its record goes to
the journal of the way that receives the entry, with the stash flag 0 and that
way's bucket and slot. The sequence number increases by one for every record,
starting from 0 after ``rst_n``, in the order in which the changes take
effect.

Initialization clears every record slot to 0. Record slot *i* of a journal holds the record with JRN_HEAD value
*i* mod 256 at the time of writing. A journal is full when JRN_HEAD -
JRN_TAIL = 256 (modulo 2\ :sup:`16`). A record that finds its journal full is
dropped, JRN_DROPS counts it and JRN_FLAG.overflow is set; its sequence number
is still used, so the host sees the gap. The host consumes records by
advancing JRN_TAIL.

The record layout is given in the following table.

===========  ========  =======================================================
Bits         Field     Description
===========  ========  =======================================================
[127:96]     seq       Sequence number
[95:93]      type      1 insert, 2 update, 3 move, 4 park, 5 unpark, 6 delete,
                       7 overflow
[92]         stash     1: the record concerns the stash
[91:89]      way       Way of the slot
[88:79]      bucket    Bucket of the slot; for a stash record, [82:79] is the
                       stash index and [88:83] are 0
[78]         slot      Slot in the bucket
[77:18]      key       Key of the entry
[17:4]       dest      Destination
[3:2]        attr      Attribute
[1]          static    Static flag
[0]          rsvd      0
===========  ========  =======================================================

A host that keeps a shadow copy applies the records in sequence order as
follows. ``insert``, ``update``, ``move`` and ``unpark`` write the entry into
way/bucket/slot; ``unpark`` also removes the stash copy with that key.
``delete`` clears way/bucket/slot, or with the stash flag removes the stash
copy with that key. ``park`` adds the entry to the stash at the index given.
``update`` with the stash flag updates the stash copy with that key.
``overflow`` changes nothing. An ``overflow`` record carries the dropped key
and data with the stash flag, way, bucket and slot 0, and stash records carry
slot 0. An entry that a displacement overwrote is
absent from the shadow until its ``move`` or ``park`` record. Once the engine
is idle and all records are applied without a gap, the shadow equals the
table and the stash.
