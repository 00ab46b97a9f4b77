ECO by corner and incremental route on run 11's block
=====================================================

Run 14 tried the reworked ECO (one mode and one corner a session, its
constraints read after an extraction made in a session of its own, only
the changed nets routed) on a copy of run 11's routed block
(``5_4_routed.odb``) before the clean run of release 1.2. The repair
sessions ran on 4 threads and the detailed routes on 8. Figures are the
ECO's own, with the flow's extraction, not signoff's.

Repair sessions
---------------

The setup session at SS found 12 slew, capacitance and fanout violations
and setup at -2.01 ps. repair_design inserted 38 buffers and grew two
cells, and repair_timing swapped 11 cells to LVT, which left setup at
+11.3 ps. The hold sessions then read the fast corner alone:

======================== =========== ============= ============ ============
session                  worst hold  endpoints     hold buffers after
                         before      below 10 ps
======================== =========== ============= ============ ============
func, FF                 -13.61 ps   224           222          +10.005 ps
shift, FF                -10.88 ps   538           533          +10.003 ps
======================== =========== ============= ============ ============

The worst func endpoint was an SI pin (``rx.undo.gen_entry[15].prior_register[52]``),
and in shift the worst were the ``hst`` reset synchronizer (-10.88 ps) and
the ``rxf_data`` inputs into ``rx.flit_queue`` (-10.46 ps). Every hold
buffer is a BUFx2_ASAP7_75t_R, which ``report_dcalc`` puts at 12.7 to
15.6 ps at FF and 25.6 to 37.1 ps at SS on the first six. The setup guard
was run at 40 ps (1,017 nets) and at 50 ps (1,603 nets), and both hold
sessions reached +10 ps either way with the same buffer counts, so the flow
keeps 50 ps, where one buffer still leaves the setup margin.

Incremental route
-----------------

With only the changed nets' wires removed and every other net keeping its
wires and guides, the detailed router stopped at the end of its first pass
(14 minutes) on ``[ERROR DRT-1231] Pin
rx.release_buffer.gen_entry\[15\].header_register\[116\]$_DFF_P_/D does
not have access point``. That pin's net,
``rx.context_loop.push_header[116]``, had not been touched: it kept its
wires and 21 pins. Clearing the guides of the untouched nets stopped at the
same pin. With that one net's wires removed as well, the route completed:

========= ========== =========
pass      violations minutes
========= ========== =========
0         1,094      16.4
1         695        about 15
2         681        about 14
3         6          n/r
4         0          n/r
========= ========== =========

The whole route took 44.6 minutes on 8 threads. The first three passes
leave every net that has wires, so the violations between new and kept
wires stay until pass 3, which cleared 675 of 681 in one pass. The route
therefore costs about three full passes however few nets change, close to
the 52 minutes of run 11's full route on 12 threads. The ECO now reroutes
the net named in a DRT-1231 line and runs the route again, up to three
times.

Frozen check
------------

``signoff run --only frozen`` against ``5_4_routed.odb``, on this routed
result (its fill cells were not yet placed again), passed ports, pins,
outline and clock tree and failed placement on one cell:
``_47262_ (was 140.886 25.38 R0, is 140.94 25.38 R0)``. The slew repair had
grown it from AO22x1 to AO22x2, and the legalizer moved it one site. The
ECO now locks every cell of the routed block while it legalizes the new
ones, and gives a grown cell that overlaps a neighbour its old master back.
On the same block that reverted one of the two grown cells, and
legalization then succeeded with every cell of the routed block locked.

Not run here: the four report sessions and signoff timing on this result,
since the clean run of release 1.2 (run 15) runs the same ECO end to end.
