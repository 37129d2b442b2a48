.. ----------------------------------------------------------------------------
.. check_targets.rst    Floorplan and scan targets of the placed levels
.. ----------------------------------------------------------------------------

===============================================
Floorplan and scan targets of the placed levels
===============================================

1 Check
=======

``scripts/check_targets.py`` reads a level's placed or routed DEF, the
LEFs of its cells and macros, the level's ``config.mk`` (with the common
settings that it includes) and its floorplan script, and holds them to the
targets in the following table. It prints one line per check and a
summary, and exits 1 on a failed check or on an input that it cannot read
or parse. Utilization is taken from ``scripts/utilization.py``, and DEF and
LEF sizes from ``scripts/deflib.py``.

==============  ==============================================  ==============================================
Check           ``fdb_way``                                     ``fdb``
==============  ==============================================  ==============================================
utilization     cells, taps and macros over the core, 60-64%    not judged (no target for the top)
halo_setting    row and placement halos of the flow at least     the same
                the floorplan script's halo
halo_rows       no row within the row halo of a macro            the same
halo_cells      no cell within the placement halo of a macro     the same
pins            cmd, rsp, csr, clk, rst_n, way_id, scan,         sa, da, learn, bm_wr_in, clk, rst_n west;
                init_done north (spine edge); ft_in west;        bm_wr_out east; rp, reg_clk, reg_rst_n north;
                ft_out east                                      scan south
orientation     each bank's source and destination stacks        ways 0-3 R0, ways 4-7 MX
                with their pins facing the channel between
scan_chains     1 chain, scan_in to scan_out                     9 chains, scan_in[c] to scan_out[c]
scan_flops      every scan flop on exactly one chain             the same
scan_sync       no synchronizer first stage on or into a chain   the same
layer_flow      MAX_ROUTING_LAYER at most M6                     at most M7
layer_pins      signal pins up to M6                             signal pins up to M7
outline         not judged (the outline's shape is the top's)     die width over height within 1.9 to 2.1
layer_supply    supply pins on M6 only                           --
layer_wires     signal wires up to M6 (routed DEF)               up to M7, so M8 and M9 carry supplies only
==============  ==============================================  ==============================================

A chain is followed through buffers, inverters and hold buffers, and at the
top through each partition from its ``scan_in`` to its ``scan_out`` pin. A
synchronizer's first stage is a flop named ``*.stage$*`` (``fdb_sync2``,
``fdb_reset_sync``).

2 Results
=========

The results on the DEFs of the shared build, made by the layout runs of the
day, and on those of CI run 2 (commit ``cf6557e``, built from a clean
clone) are given in the following table.

======================================  ========  ======  ==============================================
DEF                                     Passed    Failed  Figures
======================================  ========  ======  ==============================================
``fdb_way`` ``3_place.def`` (22:42)     14        0       utilization 60.5%, 3,260 scan flops on 1 chain
``fdb_way`` ``5_route.def`` (22:41)     15        0       signal wires on M1 to M6
``fdb`` ``3_place.def`` (22:55)         11        2       9 chains (1,837 flops on chains 0 to 6, 1,830
                                                          on chain 7, 88 on chain 8), 27 first stages
``fdb_way`` ``3_place.def`` (CI run 2)  14        0       utilization 60.4%
``fdb`` ``3_place.def`` (CI run 2)      13        0       14,798 scan flops on 9 chains
======================================  ========  ======  ==============================================

The top of 22:55 fails both halo checks. Its rows are cut 0.054 to
0.102 um from the partitions' sides, against the flow's row halo of
0.54 um, and two full rows cross the partitions' top edges: the row at
y = 190.89 um overlaps the south row by 0.054 um and the row at
y = 425.79 um the north row by 0.012 um. In all, 1,031 cells (taps, tie
cells, scan flops, buffers) overlap a partition, and 8,373 stand within
0.54 um of one. The partitions stand at y = 5.184 and 240.042 um, off the
0.27 um row grid, so the rows appear to have been cut for another
position. That DEF came from the top's flow as it was being edited; the
committed flow of CI run 2 meets both halos.

3 Bad inputs
============

Each bad input is a copy of a flow DEF under ``build/check_targets/bad``
with one change, and each failed as the following table shows.

=========================================================  ============================================
Change                                                     Result (exit 1 in every case)
=========================================================  ============================================
``fdb_way``: source bank 1's 256x128 placed FN, not N      orientation FAIL, it faces east
``fdb``: ``u_way5`` placed N, not FS                       orientation FAIL
``fdb_way``: ``ft_in[5]`` moved to the east edge           pins_west FAIL
``fdb_way``: one SI connection removed                     scan_chains FAIL (chain breaks at the net),
                                                           scan_flops FAIL (1,319 of 3,260 on a chain)
``fdb_way``: DEF cut after 3 MB                            no NETS section, exit 1
a DEF that does not exist                                  input missing, exit 1
``fdb``: release 1.0's ``3_place.def`` (layout run 24)      outline FAIL, 840 x 500 um, 1.680 to 1
``fdb``: run 26's placement with ``targets:fdb:outline``    outline FAIL, listed in the pending file but
in the pending file                                        passes
``fdb``: a pending row ``targets:fdb:nosuch``               FAIL, the row names no check
=========================================================  ============================================

The outline check passes on outline 1.1's placement of layout run 26
(906 x 451.5 um, 2.007 to 1, 14 passed). A failing check whose key
(``targets:LEVEL:CHECK``) stands in the open-items list (``signoff/pending``
until release 1.2, ``tb/pending`` from release 1.3) is printed OPEN with
the row's reason and does not fail the run, and a listed check that passes
fails it. With release 1.0's outline as the build's default, the row
``targets:fdb:outline`` made its miss OPEN (commit ``a38b25a``).

4 Not checked
=============

- Routing layers of the top's wires: the top had no routed DEF.
- Halos inside a partition other than the SRAMs' (the journal and the
  bank stacks are the only macros).
- Utilization of the top, for which the specification sets no target.
