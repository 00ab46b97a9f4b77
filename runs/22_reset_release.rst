Reset release at the first edge
===============================

Cause
-----

A bench run written for the case, ``reset_release``, holds each reset low
for its minimum of two cycles, raises it 150 ps after an edge R, and has
the neighbour act at R+1: the link layer returns its eight credits, an
AHB-Lite manager starts a transfer with HREADY at 1, and the host sends a
new DMA word every cycle. With the bench of commit 1112416 and the RTL of
release 1.2 it failed with 30 errors, among them::

    ERROR: txf_credit at core edges R+1 to R+8 left 5 TX credits in CORE_STATUS, expected 8
    ERROR: no flit within 8 cycles of the header taken at core edge R+192, one credit given at R+1
    ERROR: rx_verdict_errors is 0 after a verdict with no flit at core edge R+1, not 1 (was 3)
    ERROR: SCRATCH reads 00000000 with OKAY after a write of b0f52c86 with its address phase at fab edge R+1
    ERROR: ID read with its address phase at fab edge R+1 gave 00000000 with OKAY, expected 48434501 with OKAY
    ERROR: CORE_STATUS read at fab edge R+1 with the core in reset gave OKAY, expected ERROR
    ERROR: after clk_hst edge R+2 dma_out holds zero, expected the word taken at edge R+1

Each domain's ``hce_reset_sync`` released the domain's synchronous clear on
the third edge after the input rose (two release flops, then a plain flop),
so whatever a neighbour presented at R+1 to R+3 was cleared away.

Fix
---

The release cannot be both synchronized and taken at R+1, so the rise now
ends the clear of every register directly. One plain flop samples the
input and gates the handshake outputs, and a second flop behind it makes
the first clear, at E2, independent of the input. Later clears end with
the input. The SDC keeps the rise bounded to half a period from the pin,
and signoff takes the crossing on its written reason (scheme other) in
place of the synchronizer structure. The context sweep starts from the
sampling flop, one edge after the clear ends.

The first version ended every clear with the input (fb8ad97). Its first
layout run stopped at placement, because the reset input reached the
macros' write data through the sweep select::

    [INFO FLW-0950] Placed WNS -99.5 ps, TNS -122414.1 ps at the slow corner.
    rx.context_loop.gen_bank[0].ram.macro/wdata_in[4] (fakeregfile_128x64)  420.00  519.52  -99.52 (VIOLATED)

The sweep then started from the sampling flop (f1b4f99), which took the
placed reset paths to -39.5 ps, repaired at the clock tree stage. A review
of the change by a reviewer who had no part in it then showed two faults
(design review U1 and U2): a two-cycle reset has one clearing edge, and a
rise that reached a register before that edge left it uncleared; and a
pulse low at one edge only gated the outputs without clearing anything.
The second flop (ad28002) mends both, and the run was started again from
that commit. The bench's ``reset_release`` also pulses each reset at one
edge only; the one-flop version fails that part with 95 errors.

Documents changed with it: the specification's Resets, the integration
notes' Resets and DMA pass-through, the interface notes, and the review
table (T1, U1, U2, S4).

Run 20
------

Run 20 was ``make signoff`` from a clean clone of ad28002 with an empty
build folder, started at 19:09 on 12 threads for routing. It was stopped
at about 22:45, in the ECO's first session, because the working session had to
end; no signoff ran on it. The build folder keeps the finished stages, and
``make signoff`` on the same sources resumes from the first unfinished one.

=========== ======= ====================================================
stage       minutes result
=========== ======= ====================================================
synth       1.9     47,705 cells (run 19: 47,544)
floorplan   2.5
place       10.7    placed WNS -33.7 ps, TNS -1,701 ps, on the reset
                    paths against their 470 ps bound
checks      2.1     placement checks pass
cts         18.5    setup +10.19 ps after repair (10 ps margin), 3,220
                    hold buffers
cts-shift   1.2     shift hold +9.79 ps
grt         43.5    no overflow; setup +10.11 ps and hold +10.00 ps after
                    repair; clock trim 25.6 minutes
route       123     0 violations after seven passes (23,424, 3,267,
                    2,171, 63, 4, 4, 0)
eco         stopped setup at SS on the extraction -14.03 ps before
                    repair (run 19: -6.64 ps), into
                    ``rx.context_loop.write_context[31]``, -4.05 ps after
                    the second setup pass; hold at SS +25.61 ps; the reset
                    paths +24.13 ps against their bound
=========== ======= ====================================================

Placement, the clock tree and the first half of global routing shared the
machine with the bench, mutant and CI runs of this work, which may
account for part of their time against run 19 (4.8, 8.4 and 26.0 minutes). The
detailed route ran alone. Its first pass left 23,424 violations after
29.0 minutes, and the first repair pass 3,267 after about 39 minutes,
where run 19 finished the whole route in 51.4 minutes. The cause was not
traced.

The ECO's figures in the table are its own log lines on the extraction,
which are not signoff's verdict::

    ECO before repair: func slow worst setup -14.03 ps, worst hold 25.61 ps
    ECO: setup pass 1 leaves -35.78 ps on the extraction
    ECO: setup pass 2 leaves -4.05 ps on the extraction

Not run in that session: the rest of the ECO, signoff on a layout, the
scan shift, the hand-off views and the drop. The run was resumed from the
ECO in the next session, and ``23_reset_release_layout.rst`` records it. CI passed on a clean clone of
f1ae363, which holds the same RTL, constraints and flow as ad28002 and the
final bench.
