Clean make signoff toward release 1.2
=====================================

Run 15 was ``make signoff`` from a clean clone of cef1956 with an empty
build folder, started at 18:05 and ended after 184.4 minutes. It is the
first run with spare cells, the ECO by mode and corner, and the frozen
check. The clone was moved to c2c0c49, 75ab6f1 and then cc925c0 before the
ECO stage began. Those commits change only the ECO's own files (the cell
locking, the setup guard at 50 ps and the shared route procedure), none of
them an input of an earlier stage, so the stages before the ECO are those
of a clean build of cc925c0. The Makefile that ran was cef1956's, which
lists the same ECO sessions. Release 1.2 was not cut: signoff failed on
one slew pin and the skew schedule check failed by 1 ps.

Verdict
-------

``signoff run signoff/hce.toml --record``: SIGNOFF FAIL, 28 checks passed,
5 not applicable, and electrical failed::

    FAIL  electrical   11 of 13 items passed, 163 s
            fail slew/func/SS: 1 pins over; worst scan_out_14_port_buffer/A 0.3208 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst scan_out_14_port_buffer/A 0.3208 ns (at most 0.32)
    PASS  frozen       4 of 4 items passed, 238 s

The pin is the far end of ``scan_out_14_buffered``, about 150 um from
``scan_out_gate_14`` (an AND2x2 on the east edge at y 64 um) to the port
buffer on the north edge. The ECO's setup session grew five cells for slew
and gave one of them its old master back, because the grown cell overlapped
a neighbour. Which cell that was is not in the log, so whether it was this
driver is not known. Both rows are in ``signoff/pending``.

Of the project's checks, reset-x, scan shift (16 chains, 14,373 flops),
the targets (hold buffers 3.38%, 4,465 cells), the outline, the drop (VDD
1.46%, VSS 1.89%) and the four timing models passed.
``make clock-schedule`` failed::

    FAIL tx_context_macros  tx.lookup.bank_ram[4].ram.macro/rclk  offset 30.0 ps  arrival 273.2 ps  table 257.2 ps  off by +16.0 ps
    insertion delay 334.2 ps, limit 350 ps
    skew outside the schedule 80.7 ps, limit 80 ps

The placement moved with the spare islands, and the clock stage now reads
its constraints after the estimate. Neither was judged against the
schedule before this run. The row is in ``signoff/pending``.

Timing, ECO against signoff
---------------------------

Slack in ps. The ECO's figure is the worst of every path group in its last
report session, which loads that one mode and corner. Signoff's figure is
the worst of its setup or of its hold, removal and output hold items. TT is
not loaded in the ECO.

===== ====== ============= ============== ============ =============
mode  corner ECO setup     signoff setup  ECO hold     signoff hold
===== ====== ============= ============== ============ =============
func  SS     +0.67         +0.674         +26.06       +26.058
func  FF     +222.77       +222.771       +9.60        +9.597
shift SS     +6,534.69     +7,021.24      +0.72        +17.44
shift FF     +7,012.34     +7,470.27      +9.60        +6.42
func  TT     n/a           +159.34        n/a          +14.87
shift TT     n/a           +7,306.91      n/a          +14.87
===== ====== ============= ============== ============ =============

In functional operation the ECO agrees with signoff to 0.01 ps at both
corners. In shift it does not:

- Hold at SS: the ECO's worst is ``rx.undo.gen_entry[19].prior_register[7]``
  SI at +0.72 ps, which signoff reads from ``scan_in[7]`` at +17.44 ps.
- Hold at FF: signoff's worst is an output hold, ``csr.request_address[3]``
  to ``scan_out[15]`` at +6.42 ps, under the ECO's +9.60 ps.
- Setup: the ECO's worst is a clock gate SE pin, which signoff does not
  count as setup.

The shift session applies the scan-enable case to the SDFH SE pins rather
than to ``scan_en`` after its constraints are read, which signoff does not
do. That difference was not traced further in this run.

The 5 ps margin is not met. Setup at SS is +0.67 ps (a context macro read,
``rx.context_loop.gen_bank[0]`` to ``write_context[55]``), where the ECO's
setup session had ended at +10.48 ps. After it came 202 functional and 59
shift hold buffers, the route of the changed nets, and nets changed by an
earlier session were timed without wires until the last extraction. Where
the 9.8 ps went was not traced. The guard was written before the setup
repair, and a net with 50 ps then should keep 13 ps after one hold buffer.
The functional hold session also stopped at +2.77 ps on
``tx.lookup.written_context[45]`` SI, whose driver net was guarded: the
guard keeps the whole net from repair, even a buffer on a branch to an SI
pin with nanoseconds of setup. After the shift session and the route the
ECO's last report reads +9.76 ps there.

ECO
---

=================== ======================================================
item                run 15
=================== ======================================================
setup session       -14.96 ps; slew repair 36 buffers, 4 resized; setup
                    repair 25 resized; +10.48 ps in its own view
hold sessions       202 buffers in func, 59 in shift (run 11's shift: 117)
guarded nets        1,930
nets routed         653, then one more for DRT-1231
wall time           72.4 minutes (run 11: 64.4)
frozen figures      297 cells added, 28 resized, 0 moved, 0 removed,
                    962 nets rerouted
=================== ======================================================

The route stopped in its third pass on ``[ERROR DRT-1231] Pin
tx.pack.queue\[7\].entry_flit\[67\]$_DFF_P_/SI does not have access
point``. The ECO removed the wires of that pin's net (``_12187_``) and
routed again in the same session. The second route began at pass 0 and
ended at pass 64 with 704 router violations, which stood from pass 4 on:
542 are M2 spacing between clock nets and the VDD and VSS rails, and 29
are shorts. Run 14 routed the same kind of retry in a fresh session and
ended at 0. Signoff's routing check held the clock nets to the LEF's
spacing rather than their non-default rule and passed, and the DRC deck
passed in its 57 windows, so these markers are router markers under the
clock nets' wider spacing. The retry should run in a fresh session, and
this was not tried in this run. Of the 72.4 minutes, about 30 went to the
stopped route.

Spare cells
-----------

The floorplan placed 41 islands, 533 cells and 76.5 um2, with no site more
than 20.1 um from an island. They are in the final netlist and the
hand-off netlist, LVS passed (0 shorts, 0 of 58,686 nets open), the
structure check found no unlisted constant output or unread input, and
equivalence passed. No signoff entry was needed for them.

Power
-----

At TT over the workload window: 150.15 mW. Standard cells 32.4 mW (clock
8.49, sequential 11.80, combinational 12.15) and macros 117.72 mW; by kind,
internal 110.23, switching 13.80 and leakage 2.12 mW.

Not run: ``signoff run --release``, because the verdict was FAIL.
