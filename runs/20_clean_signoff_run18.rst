Clean make signoff with the clock trim and the ECO on the extraction
====================================================================

Run 18 was ``make signoff`` from a clean clone of ada70dd with an empty
build folder, started at 23:20 and ended after 242 minutes. The clone
was moved to 9d08818 during the detailed route, before the ECO stage
began. That commit changes only ``flow/eco.tcl`` (the setup session reads
the extraction again after each pass and swaps no pins) and the plan, so
every stage before the ECO is that of a clean build of 9d08818, and the
ECO is 9d08818's. The Makefile that ran was ada70dd's, which is the same
as 9d08818's.

Verdict
-------

``signoff run signoff/hce.toml --record``: SIGNOFF FAIL, 19 checks passed,
5 not applicable, and ten failed. Eight of them stopped on one netlist
fault::

    ERROR: Cannot add cell `\slew_split15113' because a signal with the same name was already created

The setup session's slew split called insert_buffer with the same base
name for the buffer and its net, and the tool numbered a buffer and
another buffer's output net both ``slew_split15113``. Yosys refuses a
netlist with a cell and a wire of one name, so gatesim, equiv, rtl,
structure, crossings, frozen, power and ir could not run, and the
parasitics check found that net without parasitics. The electrical check
failed only on the two pending slew rows of run 15, which nothing failed
under any more: slew is 0.2955 ns at worst (SS). Verilator stopped on the
same name in ``make scan-shift``, and ``make targets`` had no drop report.
1c819ac names the nets apart.

To see what the name hid, we renamed that net in a copy of the final
database (``slew_split15113_net``) and ran those checks again on it:
frozen, parasitics, gatesim, structure, equiv, crossings, power, rtl, ir
and slack passed, and the drop is VDD 1.46% and VSS 1.89%. The copy is a
patched database, not the run's result.

The project's checks on the run's own database: reset-x, hold buffers
(3.07%, 4,040 cells, 294.5 um2), SLVT (0%), outline (die 182.304 x
142.560 um, aspect 1.288), the schedule and the four timing models passed.
``make clock-schedule`` passed for the first time since run 11::

    clk_core registers: 13123, mean arrival 291.2 ps, earliest 256.9 ps, latest 331.2 ps
    insertion delay 331.2 ps, limit 350 ps
    skew outside the schedule 74.3 ps, limit 80 ps
    CLOCK SCHEDULE PASS

Every scheduled pin is within -6.0 to +12.0 ps of its table arrival (run
15: -14.3 to +16.0 ps). The worst is RX bank 3 at +12.0 ps, whose leaf got
a BUFx6f delay stage at global route.

Timing, ECO against signoff
---------------------------

Slack in ps. The ECO's figure is the worst of every path group in its last
report session, which loads one mode and one corner. Signoff's is the
worst of its setup, or of its hold, removal and output hold items.

===== ====== ============ ============== ========== =============
mode  corner ECO setup    signoff setup  ECO hold   signoff hold
===== ====== ============ ============== ========== =============
func  SS     +20.08       +20.083        +27.26     +27.262
func  FF     +230.50      +230.501       +9.62      +9.618
shift SS     +6,509.66    +7,024.71      +27.26     +27.262
shift FF     +6,996.72    +7,472.41      +8.23      +8.23
func  TT     n/a          +162.65        n/a        +15.41
shift TT     n/a          +7,309.70      n/a        +15.41
===== ====== ============ ============== ========== =============

Hold agrees to 0.01 ps in both modes, and setup in functional operation.
Shift setup does not, because the ECO's figure counts the clock gates' SE
pins, which signoff does not count as setup. Every mode and corner keeps
the plan's 5 ps: setup at SS is +20.08 ps (``_77765_`` to
``tx.lookup.read_refresh``) and the thinnest hold is +8.23 ps at FF in
shift (``scan_in[11]`` to a release-buffer register's SI). Functional hold
at FF is +9.62 ps on the north DMA inputs (``dma_in[565]``).

Clock stage and skew schedule
-----------------------------

The shift hold session after the tree now picks its port reference from
every register, and inserted 614 hold buffers (run 15: 994). The clock
trim at global route resized 12 leaf and delay-stage buffers and added
two delay stages, and took 24 minutes of the stage's 31.6. On the global
routes it left the TX macros at -35.5 to -28.0 ps and the RX macros at
-76.5 to -61.9 ps against the register mean (targets -30 and -70 ps).



ECO
---

=================== ======================================================
item                run 18
=================== ======================================================
setup session       -6.64 ps; slew repair 38 buffers; setup repair in
                    three rounds, 8 cells grown and 4 of them given their
                    old size back; two slow nets split; +19.24 ps on the
                    extraction
hold sessions       79 buffers in func, 8 in shift; both at +2.97 ps on
                    ``tx.lookup.written_context[45]`` SI, whose net was
                    guarded
guarded nets        1,595
nets routed         662, then one more for each DRT-1231
route sessions      three: DRT-1231 on ``net11168`` (an SE pin) in the
                    first, on ``net9380`` in the second, 0 violations in
                    the third after 35.6 minutes
wall time           108.0 minutes (run 15: 72.4, run 11: 64.4)
frozen figures      299 cells added, 21 resized, 0 moved, 0 removed,
                    987 nets rerouted (on the renamed copy)
=================== ======================================================

Each DRT-1231 cost a whole route, since the fresh session starts again
from the repaired database: the router stops in its third pass, after
about 28 minutes. Run 15's retry inside the failed session was quicker but
ended at 704 router violations. Finding the pins without access before
the route would save both.

Once routed, the worst hold at FF is +9.62 ps in func and +8.23 ps in
shift, so the SI pin that the sessions left at +2.97 ps ended above the
5 ps margin, since the route of the changed nets added wire ahead of it.
9d08818 does not put in the SI buffer of dd6777b, which took the same
functional hold session to +10.00 ps on this run's database (not routed).

Power
-----

At TT over the workload window, on the renamed copy: 150.07 mW. Standard
cells 32.35 mW (clock 8.51, sequential 11.79, combinational 12.05) and
macros 117.72 mW; by kind, internal 110.19, switching 13.76 and leakage
2.12 mW.

Stage times
-----------

=========== ======= ===========
stage       minutes run 15
=========== ======= ===========
synth       1.2     1.1
floorplan   1.1     1.1
place       7.5     4.8
cts         10.2    9.5
cts-shift   0.8     0.7
grt         31.6    7.1
route       56.5    58.1
eco         108.0   72.4
final       3.3     3.2
handoff     5.0     5.2
=========== ======= ===========

The global route stage grew by the clock trim's 24 minutes, and the ECO by
two extra routes. Not run: ``signoff run --release``, because the verdict
was FAIL. ``scripts/scan_shift.py`` on the renamed copy passed (16
chains, 14,373 flops, longest 1,010).
