Layout of the reset release (run 20)
====================================

Run 20 is the first ``make signoff`` of the RTL with the reset release at
the first edge after each rise (``22_reset_release.rst``). It started from
a clean clone of ad28002 with an empty build folder and stopped in the
ECO's first session when a working session ended. In the next session the
same clone was fast-forwarded to aef209e, whose RTL, constraints, flow,
``design.json`` and scripts are those of ad28002 (the later commits
changed the bench, documents and ``signoff/hce.toml`` only), and ``make
signoff`` kept every finished stage by its stamp and went on from the
ECO.

Verdict
-------

The first signoff run on the final database, from ``make signoff``::

    FAIL  crossings    8 of 9 items passed, 200 s
            fail other/rst_core_n#2: rst_core_n, rst_hst_n, rst_fab_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
            note: mode shift only shifts scan chains, and was not searched
    SIGNOFF FAIL hce (not signed off): 28 passed; failed: crossings; not applicable: antenna, rebuilt, levels, faults, record

The reset inputs had two entries of scheme other with the same names, one
for each mode. Signoff searches no crossing in shift, so the second entry
matched nothing. No earlier run checked ``crossings`` on the changed
entries: CI's signoff checks (lock, design, bench, coverage, mutants and
the early run) do not include it. Commit ce97991 makes one entry for both
modes, and ``signoff run --only crossings`` on run 20's final database
then passed 8 of 8. ``make signoff`` was run again in the same clone at
ce97991, with every stage kept; its result is under "Second signoff run"
below.

Every other check passed in the first run, and all 29 of them take their
figures from the same database. The project's checks in the same ``make
signoff``::

    reset-x passed, and refused a core that was never reset
    SCAN SHIFT PASS: 16 chains, 14376 flops, longest 1010 (141 s)
    hold buffers: 5338 cells, 389.1 of 9706.9 um2 of standard cells (no macros, taps, fill or decap), 4.01%, limit 10%
    SLVT cells: 0 of 59486 standard cells (no macros, taps, fill or decap), 0.00%, limit 25%
    outline: core 177.984 x 138.240 um, aspect 1.288, -0.96% from 1.3, limit 1.7%
    static drop: VDD 13.31 mV at rx_context_macros_leaf_28 (106.272, 51.57) of 142275 pins, 1.90% of 0.7 V, limit 3%
    static drop: VSS 10.82 mV at rx_context_macros_leaf_28 (106.272, 51.3) of 142275 pins, 1.55% of 0.7 V, limit 3%
    FAIL tx_context_macros  tx.lookup.bank_ram[2].ram.macro/rclk  offset  30.0 ps  arrival  276.7 ps  table  261.1 ps  off by  +15.6 ps
    FAIL tx_context_macros  tx.lookup.bank_ram[2].ram.macro/wclk  offset  30.0 ps  arrival  276.6 ps  table  261.1 ps  off by  +15.5 ps
    insertion delay 332.5 ps, limit 350 ps
    skew outside the schedule 73.0 ps, limit 80 ps
    CLOCK SCHEDULE FAIL: 2 items

The four timing models read back (``CHECK VIEWS PASS`` for func and shift
at the slow and the fast corner).

The clock schedule misses the specification's 15 ps at one macro:
``tx.lookup.bank_ram[2]`` is clocked 15.6 ps (rclk) and 15.5 ps (wclk)
after its table arrival at SS. The other 30 pins are within -11.0 to
+13.0 ps. This target is not met, so run 20's layout does not meet every
target, whatever signoff's verdict.

Bank 2's clock runs from ``clkbuf_leaf_13_core_clock`` at (41.2, 31.3) um,
in the south-west of the RX half, through the trim buffer
``tx_context_macros_leaf_18_trim`` (BUFx6f) at (70.8, 120.4) um to its
leaf ``tx_context_macros_leaf_18``. In an OpenSTA session on the final
database with signoff's SS extraction (late arrivals with 5% OCV), that
stretch takes 53.07 ps from the leaf buffer's output to the trim buffer's
output, wire included. The clock trim at global route put the trim buffer
there to delay the bank to its table arrival, and the detailed route made
the long wire slower than its estimate. The same session reads the setup
slack into bank 2's pins as +60.87 ps (``wdata_in[12]``) and out of it as
+25.28 ps (into ``tx.lookup.decision_full``), and hold into and out of it
as +148.26 and +272.53 ps, so taking the trim buffer out, which clocks the
bank earlier, leaves room on every path that it touches. That is an ECO
with a route of the two changed nets, and it was not run: on this block a
route of even a few nets takes one whole pass of the router, about 25
minutes, before the project's checks and signoff can run again.

Second signoff run
------------------

``make signoff`` in the same clone at ce97991 kept every stage
(``inputs unchanged, result kept`` from synth to handoff) and ran signoff
and the project's checks again, in 31 minutes::

    PASS  crossings    8 of 8 items passed, 192 s
    SIGNOFF PASS hce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the same 18 figures to ``runs/signoff.csv`` as the first run.
The project's checks gave the same lines as in the first run, the clock
schedule's two failures included, so ``make signoff`` ended with exit
status 2.

Timing, ECO against signoff
---------------------------

Slack in ps. The ECO's figure is the worst of every path group in its last
report session, which loads one mode and one corner. Signoff's is the
worst of its setup, or of its hold, removal and output hold items.

===== ====== ============ ============== ========== =============
mode  corner ECO setup    signoff setup  ECO hold   signoff hold
===== ====== ============ ============== ========== =============
func  SS     +12.04       +12.039        +29.35     +29.347
func  FF     +195.58      +195.583       +9.87      +9.870
shift SS     +6,367.50    +7,038.17      +29.35     +29.347
shift FF     +6,915.22    +7,466.40      +9.51      +9.508
func  TT     n/a          +136.83        n/a        +16.84
shift TT     n/a          +7,314.74      n/a        +16.84
===== ====== ============ ============== ========== =============

Hold agrees to 0.01 ps in both modes, and so does setup in functional
operation; shift setup differs because the ECO counts the clock gates' SE
pins. Every mode and corner keeps the plan's 5 ps:

- setup at SS is +12.04 ps, ``rx.flit_queue.head_slot[1]`` to
  ``rx.unpack.header_low[24]``;
- at TT and FF the worst setup path is a reset path, ``rst_core_n`` to
  ``csr.events[4]`` (+136.83 and +195.58 ps);
- the thinnest hold is +9.51 ps at FF in shift, ``csr.request_data[10]``
  to ``csr.invalidate_stream[10]``, a bridge path that is a crossing in
  functional operation and one clock in shift;
- functional hold at FF is +9.87 ps into the SI pin of
  ``rx.release_buffer.gen_entry[11].header_register[99]``.

The reset maximum delays now reach every register that the domain resets
clear, so signoff counts 6,972 endpoints under exceptions, where run 19
counted 174.

ECO
---

=================== ======================================================
item                run 20
=================== ======================================================
setup session       -14.03 ps before repair (run 19: -6.64); slew repair
                    46 buffers in 40 nets; setup passes leave -35.78,
                    -4.05 and +15.19 ps on the extraction; three slow
                    nets split; 161 nets to route
hold sessions       75 buffers and one SI buffer in func (-12.21 ps before
                    repair, +10.00 ps after), 10 buffers in shift
                    (-41.61 ps before, +10.00 ps after)
guarded nets        2,354
nets routed         818, then one more for each DRT-1231
route sessions      three: DRT-1231 on ``rx.context_loop.push_header[54]``
                    (a release-buffer D pin) in the first pass, after
                    about 11 min; on ``_02001_`` (the SI pin of
                    ``csr.scratch[8]``) in the third pass, after 67 min;
                    then 0 violations after seven passes (1,676, 613,
                    581, 12, 2, 2, 0) in 85 min
wall time           182.0 minutes (run 19: 97.1)
frozen figures      384 cells added, 21 resized, 0 moved, 0 removed,
                    1,110 nets rerouted; placement, pins, outline and the
                    clock tree unchanged
=================== ======================================================

The pins without access are not those of runs 18 and 19, whose layouts
differ. The two route sessions that passed the first pass took 67 and 85
minutes, where run 19's three took 27 to 33, and the first detailed route
took 123 minutes against 51. The
global route has no overflow and uses 27.4% of the routing resources, so
crowding does not explain it. In the layout picture the CSR (green) lies
in the channels around the fourth TX macro, from the north edge down to
the middle of the die, where run 19 placed it along the north edge; its
logic is then spread between macro pins. That is the one visible
difference, and whether it slows the router was not traced.

Power and drop
--------------

At TT over the workload window: 149.97 mW. Standard cells 32.25 mW (clock
8.42, sequential 11.67, combinational 12.17) and macros 117.72 mW, which
hold the macro model's 93.72 mW and the 24.0 mW counted for the 16 macros.
By kind, internal 110.14, switching 13.72 and leakage 2.12 mW. The drop is
VDD 1.90% and VSS 1.55%, both at the RX macro clock leaf
``rx_context_macros_leaf_28``.

Stage times
-----------

=========== ======= ===========
stage       minutes run 19
=========== ======= ===========
synth       1.9     1.2
floorplan   2.5     1.1
place       10.7    4.8
checks      2.1     1.1
cts         18.5    8.4
cts-shift   1.2     0.6
grt         43.5    26.0
route       123     51.4
eco         182.0   97.1
final       5.7     2.9
handoff     8.5     4.8
signoff     27      about 16
=========== ======= ===========

Placement, the clock tree and the first half of global routing shared the
machine with the bench, mutant and CI runs of that session. The first
signoff run took 1,619 seconds.

A probe of that change on a copy of the routed database (outside the
flow) took the trim buffer out and connected the leaf to the trim
buffer's input net; the router's first pass took 38 minutes on 8 threads
and left 362 violations, and the probe was stopped in the second pass, so
its arrival at bank 2 was not measured. OpenROAD's extraction of the
routed database reads bank 2 at the same 276.7 ps as signoff's.

Not run: the ECO of bank 2's clock, ``signoff run --release``, ``make
spare-use`` on this layout, and a parent that times the block flat.

The ECO that takes the trim buffer out, together with a hold check of
the reset inputs' rise, is run 21 (``24_final_eco.rst``).
