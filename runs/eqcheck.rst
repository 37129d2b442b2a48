.. ----------------------------------------------------------------------------
.. eqcheck.rst    Equivalence of the netlists with the RTL
.. ----------------------------------------------------------------------------

========================================
Equivalence of the netlists with the RTL
========================================

1 Check
=======

Each level's netlists are proved equal to its RTL by ``make fdb_way-eqcheck``
and ``make fdb-eqcheck``. Each target proves the synthesized netlist and
the layout's last netlist: the routed one (``6_final.v``) once the flow has
written it, or else one written from the latest stage database (routing,
clock tree or placement), with taps, fill and decaps left out. The
reference is written from the level's RTL, and the synthesis script of the
flow is run once more to keep its inner stages, which guide the proof and
are not trusted by it. Registers may be merged or renamed, and the netlist
has to act as one of the reference's power-up states. The SRAMs in the
partition and the eight ``fdb_way`` instances at the top are compared at
their pins.

Scan is judged in functional mode: ``scan_en`` is held low, and
``scan_out`` is taken off both sides, since the RTL ties it and the flow
stitches it. The scan inputs stay compared, so a chain stitched into a way
through the wrong port still fails. The top has two clocks, so glitches on
clocks and resets and the crossings between ``clk`` and ``reg_clk`` are not
checked here; sign-off's crossing check covers the crossings.

A target fails on a missing RTL file, library or netlist, naming it, and on
every verdict but equal: not equal, no answer within the time budget (one
hour) and a refused input all fail. When a netlist fails and is older than
an RTL file, the target says so.

2 Results
=========

The runs on the flow's netlists and on broken copies are given in the
following table. Times are wall times of the proof alone, on a machine
shared with layout runs (load 9 to 10 on 15 cores).

====================  ==============================  ==============  ===============  ==========
Level                 Netlist                         RTL             Verdict          Time
====================  ==============================  ==============  ===============  ==========
``fdb_way``           synthesized (flow, 23:02)       ``be0efb8``     equal            0.2 min
``fdb_way``           routed ``6_final.v`` (flow)     ``df6846e``     equal            0.4 min
``fdb_way``           routed, one gate changed        ``df6846e``     not equal        0.9 min
``fdb_way``           synthesized, one gate changed   ``be0efb8``     not equal        0.7 min
``fdb``               synthesized (flow script)       checkout copy   equal            0.2 min
``fdb``               synthesized, one gate changed   checkout copy   not equal        5.4 min
``fdb``               routed                          --              not built        --
``fdb_way``           synthesized (CI run 2)          ``cf6557e``     equal            0.2 min
``fdb_way``           routed (CI run 2)               ``cf6557e``     equal            0.2 min
``fdb``               synthesized (CI run 2)          ``cf6557e``     equal            0.2 min
``fdb``               after clock tree (CI run 3)     ``e441e8c``     equal            0.2 min
``fdb``               after clock tree, one gate      ``e441e8c``     not equal        4.0 min
                      changed
====================  ==============================  ==============  ===============  ==========

The rows of CI runs come from the clean clones of the continuous
integration record, which built every netlist from the clone itself, so
netlist and RTL are of one commit there. The top of CI run 3 stopped at
global routing, and its netlist after the clock tree (scan chains stitched,
tree and repair buffers in) was written from ``4_cts.odb`` by the target
itself.

The partition's routed netlist predates commit ``be0efb8`` (overflow
records take their bucket from the command), so it was proved against the
way RTL of ``df6846e``, from which it was built, by giving that RTL in
``WAY_RTL``. Against the later RTL it fails, and the target names
``fdb_way_write.sv`` as newer than the netlist. The synthesized netlist of
23:02 was equal byte for byte to the netlist of the run with stages, which
shows that the stages come from the flow's own synthesis.

The top's RTL was being edited during these runs, and the flow's netlist
was older than the engine files. The top was therefore proved on a netlist
that the flow's synthesis script wrote from a copy of the RTL of the
checkout, with that copy given in ``FDB_RTL`` and the netlist in
``EQ_TOP_SYNTH``. The flow's own netlist of 23:00 failed against the newer
RTL, as it should.

Each broken copy has one ``AND2x2_ASAP7_75t_R`` changed to
``OR2x2_ASAP7_75t_R`` and lies in ``build/eqcheck/broken`` (the top after
the clock tree in ``build/eqcheck/cts`` of the clone). In the synthesized
top and partition the checker named the changed instance (``_065086_`` and
``_19810_``) as the one change that mends every difference. In the routed
partition and the top after the clock tree it found a differing output
with a trace and listed other suspects.

3 Commands
==========

The runs above were made with these commands, the broken copies by sed on
the line of the first such cell:

.. code-block:: text

   make fdb_way-eqcheck EQ_WAY_ROUTED=none
   make fdb_way-eqcheck WAY_RTL="<rtl/way of df6846e>"
   make fdb_way-eqcheck WAY_RTL="<rtl/way of df6846e>" EQ_WAY_ROUTED=build/eqcheck/broken/fdb_way_6_final.v
   make fdb_way-eqcheck EQ_WAY_SYNTH=build/eqcheck/broken/fdb_way.v EQ_WAY_ROUTED=none
   make fdb-eqcheck FDB_RTL="<copy of rtl>" EQ_TOP_SYNTH=build/eqcheck/current/fdb.v
   make fdb-eqcheck FDB_RTL="<copy of rtl>" EQ_TOP_SYNTH=build/eqcheck/broken/fdb.v
   make fdb-eqcheck                                        (CI run 3 clone)
   make fdb-eqcheck EQ_TOP_ROUTED=build/eqcheck/cts/fdb_cts_broken.v   (CI run 3 clone)

4 Not checked
=============

- The routed top: the top flow had not reached routing, so its netlist
  after the clock tree is the last one proved.
- The shift mode, and scan_out in any mode.
- Glitches, pulses and clock crossings at the top (two clocks).
- The flow's current netlists against the RTL of the moment they are read:
  CI proves them after it has built them from its own checkout.

5 Release 1.3
=============

The RTL of release 1.3 instantiates the kit's clock gate cell behind
``fdb_clock_gate``, and the reference step stopped on it (``there is no
module ... 'ICGx2_ASAP7_75t_L'``), since it knew only the SRAMs' and the
partition's views as boxes. From commit ``d955c72`` on, the cell's
library is given as a box library too, so the gate is a box in the
reference and in each netlist, compared at its pins. The proofs of layout
run 35's netlists (working tree at commit ``d955c72``) are given in
the following table.

=====================================================  =======================  ===========
Netlist                                                Verdict                  Time
=====================================================  =======================  ===========
``fdb_way`` synthesized                                PASS                     0.1 min
``fdb_way`` routed (``6_final.v``)                     PASS                     0.1 min
``fdb`` synthesized                                    PASS                     0.1 min
``fdb`` routed (``6_final.v``)                         PASS                     0.2 min
``fdb_way`` routed, one SRAM gate's enable tied to 1   NOT-EQUIVALENT (exit 1)  as above
=====================================================  =======================  ===========

The last row is a copy of the partition's routed netlist in which the
enable of ``u_replica_s.g_bank[1].u_gate_low`` was tied to 1, which changes
no function of the partition; the proof fails on it because the gate's
enable pin differs from the reference's. The gated RTL was not proved
against release 1.2's ungated RTL.
