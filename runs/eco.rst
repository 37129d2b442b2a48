.. ----------------------------------------------------------------------------
.. eco.rst    ECO stage on the routed database and its first runs
.. ----------------------------------------------------------------------------

==============================
ECO stage on the routed layout
==============================

1 Stage
=======

Each level has an ECO stage between the final database and sign-off
(``make fdb_way-eco``, ``make fdb-eco``). It repairs what the routed layout
still misses on the parasitics that sign-off itself extracts, so that the
repair and the verdict see the same wires. ``make signoff`` runs the levels in
the order layout, ECO stage, the partition's views, sign-off, and CI's top
layout step ends with the stage too.

The stage copies ``6_final.def``, ``.gds``, ``.v`` and ``.sdc`` to
``7_eco.*``, which sign-off's ``[files]`` name at both levels, and runs
``signoff run signoff/LEVEL.toml --only parasitics --out
build/signoff/LEVEL_eco_rc``. That run leaves the slow, typical and fast
extraction in ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``. One
session (``flow/common/eco.tcl``) then reads ``6_final.odb``, the flow's
SDC with the shift enable free and without the flow's extra hold at the
SRAM clock pins, and the slow and fast SPEF by ``read_spef -corner``. It
counts the violations of each class: setup and hold endpoints under their
margins (``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``, both 0 ps by default),
slew and capacitance limits, and antenna rules.

With no violation the session writes ``7_eco.status`` as ``clean`` and the
log says that nothing was edited. ``7_eco.odb`` is then a copy of
``6_final.odb``, and every output equals its input.

With violations the session removes the fillers, opens an incremental global
route, and repairs each class that misses (``repair_design``,
``repair_timing -setup``, ``repair_timing -hold``; the router's own options
come from its hook in tools/). Every cell that was there before and is
neither resized nor moved is LOCKED during detailed placement, so only new
and resized cells move. The wires of every signal net on a touched cell are
destroyed, the global route is closed, and the nets are routed again. Up to
three rounds of antenna repair and routing follow if check_antennas finds
any. Fill and global connections come last. The session writes
``7_eco.def``, ``7_eco.v`` and the database, and reports the classes again on
its own extraction. The stage then streams ``7_eco.gds`` from the DEF,
extracts again with sign-off, reports on that extraction in
``7_eco_after.log``, and writes ``7_eco.odb`` last.

2 No-op on the real layouts
===========================

Both levels were run from copies of their final databases: the top's
layout run 19 and the partition's signed-off layout (commit ``846133f``).
The following lines are from the session logs. Setup at the slow corner
reads below sign-off's figure, because the flow's SDC leaves the scan
inputs free and so also times the shift paths at the core period.

::

  fdb     eco: before  WC  setup      9.6 ps   hold     29.5 ps
  fdb     eco: before  BC  setup    185.0 ps   hold      9.7 ps
  fdb     eco: before  setup / hold / slew / capacitance / antenna    0 / 0 / 0 / 0 / 0
  fdb     eco: no violation on the routed database, no edit; the outputs equal the inputs
  fdb_way eco: before  WC  setup     20.9 ps   hold     13.9 ps
  fdb_way eco: before  BC  setup     95.2 ps   hold      8.6 ps
  fdb_way eco: before  setup / hold / slew / capacitance / antenna    0 / 0 / 0 / 0 / 0
  fdb_way eco: no violation on the routed database, no edit; the outputs equal the inputs

The ``7_eco.*`` files had the same checksums as the ``6_final.*`` files at
both levels. The run times of the stage are given in the following table,
with two threads and sign-off's parasitics run with ``-j 2``, beside another
sign-off run on the machine.

=========  ==================  =======  =====
Level      Sign-off's extract  Session  Stage
=========  ==================  =======  =====
fdb        496 s               8 s      505 s
fdb_way    122 s               3 s      126 s
=========  ==================  =======  =====

3 Repair on a bad input
=======================

The repair path was run on copies of both levels with a raised hold margin
(``ECO_HOLD_MARGIN``), so that every endpoint with less hold slack than the
margin counts as a violation. Four threads were used.

On the partition, with 12 ps, the session found 33 hold endpoints, inserted
34 hold buffers, moved no other cell, and routed 68 nets again. Detailed
routing ended with no violation, and no antenna violation was found. The
lines below are from the session and from the report on sign-off's second
extraction.

::

  eco: margins setup 0 ps, hold 12 ps
  eco: before  hold             33
  [INFO RSZ-0046] Found 33 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 34 hold buffers.
  eco: 34 cells added, resized or moved, 0 removed
  eco: 68 nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  eco: after   hold              0

Slack before and after the partition's edit is given in the following
table. Before is on sign-off's first extraction, the session's own
extraction comes next, and the last column is on sign-off's extraction of
the edited layout.

===========================  ========  ===============  ================
Figure                       Before    After, session   After, sign-off
===========================  ========  ===============  ================
Setup, slow corner (WC)      20.9 ps   21.9 ps          20.9 ps
Setup, fast corner (BC)      95.2 ps   101.7 ps         95.2 ps
Hold, slow corner (WC)       13.9 ps   18.7 ps          18.2 ps
Hold, fast corner (BC)       8.6 ps    12.4 ps          12.0 ps
Hold endpoints under 12 ps   33        0                0
Slew, capacitance, antenna   0, 0, 0   0, 0, 0          0, 0, 0
===========================  ========  ===============  ================

The stage took 214 s, of which sign-off's two extractions took about
200 s. Hold repair pads only the endpoints under the margin. Without that
option the router's hold repair also keeps slack in hand at endpoints that
meet it, and in two earlier runs on the same input it inserted 415 buffers
and routed 829 nets again (fast-corner hold +14.5 ps on sign-off's
extraction). Those two runs wrote the same DEF, netlist and database, byte
for byte, so the stage repeats exactly on the same input.

On the top, with 11 ps and the earlier hold repair that keeps slack in hand,
the session found 8 hold endpoints, inserted 909 hold buffers, resized 11
cells and routed 1,776 nets again, with no routing or antenna violation.
Its figures are given in the following table, on sign-off's extraction
before and after the edit.

===========================  ========  ================
Figure                       Before    After, sign-off
===========================  ========  ================
Setup, slow corner (WC)      9.6 ps    9.5 ps
Setup, fast corner (BC)      185.0 ps  181.6 ps
Hold, slow corner (WC)       29.5 ps   37.0 ps
Hold, fast corner (BC)       9.7 ps    13.4 ps
Hold endpoints under 11 ps   8         0
===========================  ========  ================

The top's stage took 964 s, of which sign-off's two extractions took 893 s.
The GDS merge of both edited layouts gave the same three warnings as the
flow's own merge (the SRAMs' empty GDS).

4 Setup repair on the top
=========================

Layout run 24 (commit ``fb7ff32``, runs record of the top, section 2.9) is
the first layout on which the stage edits. Until then the session read the
committed constraints before sign-off's parasitics, and since the port
delays count from the register whose clock arrives nearest the mean, that
register was chosen on the flow's wire estimates: on run 23 the session
read setup +3.6 ps where sign-off read -6.5 ps. With the parasitics read
first the session reads what sign-off reads, within 0.2 ps. The top's stage
keeps 5 ps of setup in hand (``ECO_SETUP_MARGIN``), and hold is repaired
after any setup repair, at the ends that miss only. Its figures on run 24
are given in the following table.

===========================  =================  ================  ================
Figure                       Before, sign-off   After, session    After, sign-off
===========================  =================  ================  ================
Setup, slow corner (WC)      -11.6 ps           +1.9 ps           +2.8 ps
Setup, fast corner (BC)      +168.7 ps          +175.1 ps         +168.7 ps
Hold, slow corner (WC)       +30.7 ps           +32.6 ps          +30.7 ps
Hold, fast corner (BC)       +9.1 ps            +10.0 ps          +9.1 ps
Setup ends under 5 ps        50                 1                 1
===========================  =================  ================  ================

The stage resized or added 41 cells and routed 82 nets again, with no
routing or antenna violation. Sign-off's own slack check on the edited
layout (``--only slack,electrical``) read setup +1.4 ps at SS and hold
+9.1 ps at FF, and passed.

5 Not covered
=============

Slew, capacitance and antenna repair follow the same path as hold and
setup but were not run on a bad input. The top's GDS merge still takes the
partition's ``6_final.gds``, which equals its ``7_eco.gds`` as long as the
partition's stage makes no edit (none has so far). The project's own checks
read the stage's outputs since commit ``3638e98``: the ``7_eco`` netlists of
both levels, the partition's ``7_eco`` DEF, and the session's extraction of
an edited layout (else the final extraction).
