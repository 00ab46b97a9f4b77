Release 1.2
===========

Run 19 was ``make signoff`` from a clean clone of bd2452d with an empty
build folder, started at 04:03 and ended after 214 minutes with exit
status 0. Nothing in the clone was changed during the run. Release 1.2
is its design, and the tag ``v1.2`` marks bd2452d, so that
``make signoff`` at the tag builds run 19's layout. The records of the
run are in later commits.

Verdict
-------

``signoff run signoff/hce.toml --record`` in the run::

    SIGNOFF PASS hce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/hce.toml -D build=build/hce --release`` on the same
database afterwards::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hce: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars allow nothing open, and the record compares the run's
figures with ``runs/signoff.csv`` as run 19 wrote it. It took 11 minutes.

========================= ======================================================================
item                      source
========================= ======================================================================
RTL                       commit cf61995, frozen
layout                    run 19, ``make signoff`` in a clean clone of commit bd2452d
pending list              commit bd2452d, empty
hand-off views            written by run 19's ``make signoff``, spare-cell map included
skew schedule table       run 19's ``make clock-schedule``, in ``runs/skew_schedule.csv``
signoff figures           ``runs/signoff.csv``, recorded by run 19's ``make signoff``
integration notes         ``doc/integration.rst``, figures of run 19
========================= ======================================================================

The project's checks in the same ``make signoff`` all passed::

    reset-x passed, and refused a core that was never reset
    SCAN SHIFT PASS: 16 chains, 14373 flops, longest 1010 (64 s)
    hold buffers: 4040 cells, 294.5 of 9606.6 um2 of standard cells (no macros, taps, fill or decap), 3.07%, limit 10%
    SLVT cells: 0 of 57984 standard cells (no macros, taps, fill or decap), 0.00%, limit 25%
    outline: core 177.984 x 138.240 um, aspect 1.288, -0.96% from 1.3, limit 1.7%
    static drop: VDD 10.24 mV at FILLER_352_2221 (122.121, 97.47) of 140827 pins, 1.46% of 0.7 V, limit 3%
    static drop: VSS 13.23 mV at clkbuf_1_1_0_dma_north.clk (122.256, 93.96) of 140827 pins, 1.89% of 0.7 V, limit 3%
    insertion delay 331.2 ps, limit 350 ps
    skew outside the schedule 74.3 ps, limit 80 ps
    CLOCK SCHEDULE PASS

The four timing models read back (``CHECK VIEWS PASS`` for func and shift
at the slow and the fast corner). All 32 scheduled macro clock pins are
within -6.0 to +12.0 ps of their table arrival, as in run 18.

Timing, ECO against signoff
---------------------------

Slack in ps. The ECO's figure is the worst of every path group in its last
report session, which loads one mode and one corner. Signoff's is the
worst of its setup, or of its hold, removal and output hold items.

===== ====== ============ ============== ========== =============
mode  corner ECO setup    signoff setup  ECO hold   signoff hold
===== ====== ============ ============== ========== =============
func  SS     +17.24       +17.244        +27.18     +27.183
func  FF     +230.36      +230.362       +9.62      +9.618
shift SS     +6,509.62    +7,024.70      +27.18     +27.183
shift FF     +6,996.11    +7,471.82      +7.72      +7.721
func  TT     n/a          +162.82        n/a        +15.35
shift TT     n/a          +7,308.77      n/a        +15.35
===== ====== ============ ============== ========== =============

Hold agrees to 0.01 ps in both modes, and so does setup in functional
operation. Shift setup still differs, because the ECO counts the clock
gates' SE pins, which signoff does not count as setup. Every mode and
corner keeps the plan's 5 ps:

- setup at SS is +17.24 ps, ``_77765_`` to ``tx.lookup.read_refresh``,
  the endpoint of run 18's +20.08 ps;
- the thinnest hold is +7.72 ps at FF in shift, ``scan_in[11]`` to the SI
  pin of ``rx.release_buffer.gen_entry[11].header_register[40]``;
- functional hold at FF is +9.62 ps on the north DMA inputs
  (``dma_in[565]``).

Up to the ECO, run 19's logs match run 18's: the same clock trim lines
and the same slack before the ECO's repair (-6.64 ps of setup at SS). The
clock-tree databases are identical, while the global-routed and routed
ones differ byte for byte, which we did not trace. The ECO's setup session
gave the same figures as in run 18. The hold session's SI buffer (dd6777b) took the functional hold
session from +2.98 to +10.00 ps before routing, and one more net was
routed. Setup at SS moved from +19.24 ps on the extraction before the
route to +17.24 ps after it, where run 18 had ended at +20.08 ps, so the
route of the changed nets cost 2.8 ps more than in run 18.

ECO
---

=================== ======================================================
item                run 19
=================== ======================================================
setup session       -6.64 ps; slew repair 38 buffers; setup repair in
                    three rounds; two slow nets split; +19.24 ps on the
                    extraction
hold sessions       79 buffers and one SI buffer in func (+10.00 ps
                    before routing), 8 buffers in shift (+10.00 ps)
guarded nets        1,595
nets routed         663, then one more for each DRT-1231
route sessions      three: DRT-1231 on ``net11168`` (an SE pin) after
                    28.1 min, on ``net9380`` (a release-buffer D pin)
                    after 27.4 min, then 0 violations after 33.2 min
wall time           97.1 minutes (run 18: 108.0, run 11: 64.4)
frozen figures      300 cells added, 21 resized, 0 moved, 0 removed,
                    988 nets rerouted; placement, pins, outline and the
                    clock tree unchanged
=================== ======================================================

The two pins without access were the same as in run 18, so the stops are
a property of the routed database and not of the ECO's changes. The spare
cells are those of run 18: 41 islands, 533 cells, 76.5 um2.

Power and drop
--------------

At TT over the workload window: 150.07 mW. Standard cells 32.35 mW (clock
8.51, sequential 11.79, combinational 12.05) and macros 117.72 mW, which
hold the macro model's 93.72 mW and the 24.0 mW counted for the 16 macros.
By kind, internal 110.19, switching 13.76 and leakage 2.12 mW. The drop is
VDD 1.46% and VSS 1.89%.

Stage times
-----------

=========== ======= ===========
stage       minutes run 18
=========== ======= ===========
synth       1.2     1.2
floorplan   1.1     1.1
place       4.8     7.5
checks      1.1     1.1
cts         8.4     10.2
cts-shift   0.6     0.8
grt         26.0    31.6
route       51.4    56.5
eco         97.1    108.0
final       2.9     3.3
handoff     4.8     5.0
signoff     about 16
=========== ======= ===========

Run 18 shared the machine with other work, which accounts for most of
the difference before the ECO.

Spare-cell use
--------------

``make spare-use`` in the run's build folder, after the release run,
repeated the metal-only procedure of ``18_spare_use.rst`` on a copy of run
19's final database, outside the release, on 12 threads::

    SPARE: island 20, spare_20_inverter_1 and spare_20_inverter_0 into _19006_ ahead of hst_reset_sync.active$_DFF_P_/D (755.9 ps of setup slack)
    PASS  frozen       5 of 5 items passed, 77 s

The router went from 319 violations in its first passes to 0, with no
DRT-1231, and the whole target took 30 minutes. The frozen check against
the final database read 0 cells added, removed, resized or moved and 258
nets rerouted, with base layers, placement, pins, outline and clock tree
unchanged.

Not run: a parent that times the block flat.
