Bench: the bridge's request contents seen at the ports
======================================================

Two single-line faults in the register bridge passed every bench run and
signoff's checks, with the design otherwise as in run 22:

- the enable of the request's address and direction inverted, so that they
  reload from the bus at every clk_fab edge except the address phase of a
  core access;
- the enable of the request's write data inverted, so that it reloads at
  every edge except the one in which the fab side waits to raise the
  request.

Cause
-----

The bench's AHB manager held address and control on the bus through the
whole data phase, with ``ahb_hsel`` and ``ahb_htrans`` dropped to IDLE. It
drove ``ahb_hwdata`` at the start of each data phase (0 for a read) and
held it until the next. A register that reloaded from the bus while a core
access waited therefore took the same values again.

The write-data fault leaves a stale value in the request only from the
edge that raises the request to the next clk_fab edge. The core side takes
the contents at its third edge after the request rises, which is before
that next edge only when the request rises less than 118 ps before a
clk_core edge (2,000 - 2 x 941 ps), about one phase in eight. The stale
value is then the previous transfer's data. Since no run failed, none
combined that phase, a stale value naming another stream and a later
header on the stream that was to be invalidated.

Fix
---

The manager now drives noise on every line that AHB-Lite leaves free:

- address and control (``ahb_hsel``, ``ahb_haddr``, ``ahb_hwrite``,
  ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``) with ``ahb_htrans`` IDLE,
  new at every waited edge of a data phase and after each transfer;
- ``ahb_hwdata`` in every address phase, in a read's data phase and
  after each transfer.

The noise has its own generator, so the other processes' random draws are
as before. Noise after an address phase and within a data phase changes
100 ps after the edge. A first version drove it from a task at the edge
itself, and the design took the new values at that edge, so every run
failed on its first STATUS read with an ERROR response.

The ``refresh`` run also gained a sweep: 16 INVALIDATE writes, each with its
address phase at one of 16 phases of clk_core (58.8 ps apart), each
followed by a header on every one of the 1,024 streams, of which exactly
the invalidated stream must go full. Steps 12 and 13 (706 to 823 ps after
a clk_core edge) put the request's rise within 118 ps before a clk_core
edge.

The interface notes and the specification now say that address and
control are taken only in an address phase and write data only in the
write's data phase.

Results
-------

Each fault was applied to a copy of the RTL outside the checkout, and the
bench was built as signoff builds it. Every run used the bench's default
seed 1, as signoff runs it, and ``invalidate`` and ``refresh`` also seeds 2
and 3:

============================== ============ ===============================================
fault                          before       after
============================== ============ ===============================================
address and direction enable   no run fails all 11 runs fail
write data enable              no run fails ``invalidate`` (2 or 3 errors) and ``refresh``
                                            (phase steps 12 and 13) fail, with each seed
============================== ============ ===============================================

Without a fault every run passes with seeds 1, 2 and 3. The ``refresh``
run's wall time went from 0.7 to 1.7 s, and all 11 runs together take about
6 s.

Signoff's lock, design, bench, coverage and mutants checks, as CI runs them
at commit 3b62fc0: bench 17 of 17 items, lines 100% (542 of 542), branches
99.5% (215 of 216, the scan side of a clock mux), mutants 29 of 30 and 20 of
20. The one survivor is the undo-log reservation bit in unpack, as before.
Signoff's draw holds neither of the two faults.

Signoff's gate simulation of the synthesized netlist that CI builds at the
same commit passes every run from all four starts (three random and all
ones), in 94 s.

Not run
-------

- The gate simulation of the final netlist. It needs a run to GDS, and none
  was made with this bench. Signoff reports it as an error for the missing
  database. Run 22's gate simulations used the earlier bench.
- The manager still never takes an address phase at the edge where its
  previous data phase ends, so back-to-back transfers with the next
  address in the data phase (a SCRATCH read straight after a SCRATCH write,
  which takes the write data) are not exercised.
