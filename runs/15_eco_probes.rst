Probes toward release 1.2: port references, shift hold and the ECO route
========================================================================

These probes ran on run 11's databases (the signed-off release 1.1), with
signoff's own extraction where timing is quoted, to find why the ECO and
signoff judge port paths differently and whether the ECO can route only
what it changes. No flow stage was changed on their account yet, except
where stated.

What rxh_ready reaches in shift
-------------------------------

Run 12's setup miss at SS came from a 45 ps hold buffer that the shift
session put at the ``rxh_ready`` input. Traced through the final netlist of
run 11, ``rxh_ready`` reaches 171 endpoints, every one the D pin of an
SDFHx1 (the release buffer's data, stream, head and occupancy registers,
``count_header`` and ``output_valid``). It reaches no macro pin and no
clock gate. In shift every SE pin is held at 1, so these D pins are not
selected, but the kit's SDFH Liberty carries an unconditional hold arc on
D beside the two arcs conditioned on ``!SE``, and OpenSTA checks it. Every
functional input is therefore a hold endpoint in shift, timed against
clk_scan with a minimum delay of 0. That delay describes a parent whose own
chains shift on clk_scan and drive our inputs, which is what the plan
assumes, so the shift constraints were left as they are. At signoff's FF
corner alone, the worst of the 171 endpoints has +19.9 ps
(``rx.release_buffer.count_header``).

Reference registers with two corners loaded
-------------------------------------------

``at_mean_arrival`` picks the register whose arrival is nearest the mean
at every loaded corner at once. Signoff loads one corner a session; the
flow's repair sessions load the slow and the fast corner together. For
clk_scan in shift, on run 11's final database with signoff's SPEF:

================================ ============================================ ==================
session                          reference register                           early arrival, FF
================================ ============================================ ==================
signoff, FF alone                ``rx.undo.gen_entry[11].prior_register[36]``  188.8 ps
slow and fast loaded             ``tx.header_input.entry_header[0][14]``        175.0 ps
================================ ============================================ ==================

With both corners loaded the means read 330.6 ps (slow) and 190.7 ps
(fast). The shift tree joins three functional trees whose slow and fast
delays scale differently, so the register nearest both means at once is
not the one nearest the fast mean alone. Every input's hold in shift then
reads 13.8 ps worse than at signoff: ``rxf_data[72]`` into
``rx.flit_queue.flit_data_q[72]`` has -5.05 ps with both corners loaded
and +8.8 ps at signoff. This is why run 12's shift session, whose SDC was
read after its extraction, found 565 endpoints below its 10 ps margin and
inserted 608 hold buffers.

In ``func`` the same two-corner session, with the SDC read after the
extraction, reads hold at FF into ``dma_north.data_out[559]`` at +2.45 ps,
against signoff's +2.3 ps, so there the two-corner choice of the clk_hst
reference agrees with signoff's. Reading the SDC after the extraction is
needed but not enough: a session that loads both corners also needs each
corner's own reference, at least for clk_scan.

One input cannot carry a reference for each corner. In OpenSTA a second
``set_input_delay -min`` with another reference pin replaced the first
one's reference for ``-max`` too (on ``dma_in[559]``, both checks then
counted from the second pin), and a delay given as a number holds at every
loaded corner, so the slow and the fast mean cannot both be given. A
repair that must see the port budgets as signoff does has to load one
corner at a time, as signoff does.

Both modes in one session
-------------------------

OpenROAD 26Q2 has OpenSTA's modes and scenes, which would let the shift
hold repair see functional setup. With ``func`` and ``shift`` read as
modes (``read_sdc -mode``) and four scenes on the ECO's extraction, the
session crashed in the first timing update::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    ...
    12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The crash is on input delays with a reference pin, which both SDCs use.
The helper's own guard against replacing such a delay also spans modes,
and had to be reset before the second mode's SDC was read. Repair with
both modes loaded is therefore not available with this tool version.

Routing only the changed nets
-----------------------------

Run 13 is the ECO's functional session alone, on a copy of run 11's routed
database before its ECO (``5_4_routed.odb``), on 6 threads. Its script
was that of commit 9526a55 with two changes, which were not committed: the
SDC was read after the extraction, and the final full route was replaced by
a detailed route in which only the nets whose pins changed had lost their
wires. The session read setup at -2.01 ps and hold at +2.44 ps before its
repair, found 12 slew, capacitance and fanout violations, and left 546 nets
to route again.

=================================== ============================== =================
routing variant                     first pass of the router       outcome
=================================== ============================== =================
guides of the 57,343 kept nets      828,893 violations at 30%      stopped at 30%
cleared, their wires kept
guides and wires of every kept      828,824 at 30%, 2,144,591 at   stopped after the
net kept                            100% (25.5 minutes, 27 GB)     first pass
=================================== ============================== =================

In the second variant the router reported pins not visited on nets that
the repair had not touched, for example::

    Error: _43516_ 2 pin not visited #guides = 7
    Error: net9362 23 pin not visited #guides = 168

together with many zero-length segments read from the kept wires
(``Error2: bp.y() >= ep.y()``). The router routed every net that has
guides again, over its own old wires. The trial before run 07, with the
guides of the kept nets cleared, had ended with 1.9 million. Neither variant routes only the changed nets, so the ECO keeps its
full route until a way is found to hand the router the kept wires as
routed. Not yet tried: writing the kept nets as special wiring in a DEF
session and routing the changed nets there, and finding the cause of the
zero-length segments.

Not run
-------

No clean run, no signoff and no hand-off followed these probes. Spare
cells, the ``[frozen]`` configuration and release 1.2 are not started.
