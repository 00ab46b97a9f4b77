Run 21: ECO on the final database, reset rise timed for hold
=============================================================

Run 21 is an ECO on run 20's final database. It does two things that
run 20 left open:

- The reset inputs' rise had no hold check. The functional constraints
  bounded each rise to half its domain's period from the clock pin, with
  ``set_false_path -hold``, on the reason that a register that sees the
  rise before its edge R only takes R's inputs, which the partner leaves
  idle. That is not true of registers that advance without input or whose
  partner is not in reset. After a fab reset of four cycles, with the rise
  reaching the CSR's two ``settle`` flops before their edge R and every
  other fab register after it, a read of counter 0 LO with its address
  phase at R+1 ended with ERROR while the core was active, and the first
  DMA stage took the word on ``dma_in`` at R.
- TX context bank 2 was clocked 15.6 ps after its scheduled arrival at SS,
  against 15 ps. The clock trim at global route had put a delay stage
  (``tx_context_macros_leaf_18_trim``, BUFx6f) in front of the bank's leaf
  buffer, at the far end of a 119 um wire from ``clkbuf_leaf_13_core_clock``,
  and the detailed route made that wire slower than its estimate.

Fix
---

The rise is now timed like any other input of its clock, with setup and
hold against the mean clock arrival and no false path. The change is a
patch, ``eco/reset_rise.patch``, that make applies to a copy of
``constraints/hce_func.sdc``, so that the layout flow up to the final
database keeps the constraints that built it and ``make`` rebuilds run 20's
database. Signoff, the hand-off and the project's checks read the patched
copy.

The ECO (``eco/final_eco.tcl``, make targets ``final-eco`` and
``eco-final``) reads run 20's final database with its extraction, connects
bank 2's leaf buffer to the trim buffer's input net and removes the trim
buffer, repairs hold at FF to 10 ps under the patched constraints with the
timing ECO's setup guard, and routes the changed nets in a session of its
own with ``flow/eco.tcl``. Signoff's frozen check compares the result with
run 20's final database, with the trim buffer and the leaf buffer, whose
driver changed, as its exceptions.

Budgets of the rise
-------------------

A first trial gave the NIC half the period, as the old bound did, and ran
signoff's timing on run 20's final database with the patched constraints::

    FAIL  slack        32 of 36 items passed, 255 s
        fail setup/func/SS: -0.10599 ns (at least 0), rst_core_n to csr.snapshot_gate.gate/ENA; 1539 of 30075 endpoints miss, by 32.01 ns in all
        fail hold/func/FF: -0.013966 ns (at least 0), rst_hst_n to hst_reset_sync.active$_DFF_P_/D; 1 of 30075 endpoints miss, by 0.01397 ns in all
    FAIL  sdc          22 of 23 items passed, 1644 s
        fail input_delay/func: rst_core_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.47] ns against the mean clock arrival at SS); ...

The old bound counted only the path inside the block. From the mean clock
arrival, the core reset's fan-out reaches ``csr.events[4]`` 416.6 ps after
the pin at SS, and the clock gate ``csr.snapshot_gate`` takes its enable
at its own clock pin, 151 ps before the mean arrival. The budgets are
therefore 300 ps on clk_core, 400 ps on clk_hst and 1.0 ns on clk_fab,
which left this setup slack on run 20's database in an OpenSTA session with
signoff's extraction:

========== ============================================ ========= ========
input      worst endpoint at SS                         half      budget
                                                        period
========== ============================================ ========= ========
rst_core_n ``csr.snapshot_gate.gate/ENA``               -106.0 ps +64.0 ps
rst_hst_n  ``dma_north.data_out[286]``                  -26.0 ps  +74.0 ps
rst_fab_n  ``csr.scratch_gate.gate/ENA``                +451.1 ps +451.1 ps
========== ============================================ ========= ========

Signoff's sdc check asks a budget of every input that the constraints time
against a clock. The specification gives the resets none, so
``signoff/hce.toml`` lists these three as ``[[timing.port]]`` entries, and
the sdc check passed with them on run 20's database.

Hold of the rise before the ECO, at FF, was under the 10 ps margin only at
the three sampling flops of ``hce_reset_sync``: ``core_reset_sync.active`` +8.91 ps,
``hst_reset_sync.active`` -13.97 ps, ``fab_reset_sync.active`` +1.47 ps.
Every other register that the rise reaches had +16.7 ps or more. The ECO's
session read the same three figures as signoff's extraction, to 0.01 ps.

ECO
---

The repair found 7 endpoints under the 10 ps margin at FF and put in 9
hold buffers (BUFx2, named ``hold<N>`` by the resizer)::

    [INFO RSZ-0046] Found 7 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -13.966 | -13.966 | hst_reset_sync.active$_DFF_P_/D
    final |       0 |       9 |            0 |    +0.0% |  10.008 |   0.000 | csr.snapshot_word[22]$_SDFF_PP0_/SI
    final ECO: 17 nets to route

============================================ =================================================
buffers                                      path
============================================ =================================================
3 in a row                                   ``_75074_/Y`` to ``hst_reset_sync.active/D``
1                                            ``_75024_/Y`` to ``core_reset_sync.active/D``
1                                            port ``rst_fab_n`` to its input buffer
                                             ``input1669``, which delays the whole fab fan-out
4, one each                                  SI pins of ``rx.flit_queue`` slots 0 and 6,
                                             ``tx.pack.queue[6]`` and ``rx.release_buffer``
                                             entry 11, left at +9.87 ps to +10 ps by run 20
============================================ =================================================

The route of the 17 changed nets took one session, with no pin stop
(DRT-1231): pin access 5.5 minutes, then passes of 31.5 and 28.0 minutes
(373 and 344 violations) and five short ones to 0, 79.3 minutes of
detailed route in all. The stage took 87.8 minutes, the final database and
GDS 4.7, the hand-off views 9.0.

Result
------

``make signoff`` at commit 18f39c0 kept every stage up to run 20's final
database and ran the ECO, its final database and the hand-off views. Its
first signoff run failed the frozen check::

    FAIL  frozen       4 of 5 items passed, 385 s
        fail clock_tree: 1 changes: tx_context_macros_leaf_18 (was BUFx12_ASAP7_75t_L on tx_context_macros_leaf_18_trim.Y at 70.848 120.15 MX, is BUFx12_ASAP7_75t_L on clkbuf_leaf_13_core_clock.Y at 70.848 120.15 MX)

The clock tree check counts a sink buffer whose driver changed, so the leaf
buffer joined the trim buffer under ``except``. That run was stopped, and
the second one, with every stage kept, ended::

    PASS  frozen       5 of 5 items passed, 327 s
        note: placement: frozen.except allows 1 changes
        note: clock_tree: frozen.except allows 2 changes
    PASS  slack        36 of 36 items passed, 272 s
    PASS  sdc          23 of 23 items passed, 1398 s
    SIGNOFF PASS hce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed: reset-x, scan shift (16 chains, 14,376 flops),
the targets (hold buffers 4.02%, SLVT 0%, outline, drop VDD 1.90% and VSS
1.55%), the clock schedule and the four view read-backs::

    ok   tx_context_macros  tx.lookup.bank_ram[2].ram.macro/rclk         offset  30.0 ps  arrival  268.9 ps  table  261.0 ps  off by   +7.9 ps
    insertion delay 332.4 ps, limit 350 ps
    skew outside the schedule 72.8 ps, limit 80 ps
    CLOCK SCHEDULE PASS

The reset rise figures below come from an OpenSTA session on the ECO's
database with signoff's extraction and the patched constraints, one corner
a session. The others are signoff's and the project checks'.

=================================== ============================ ==================================
item                                run 20                       run 21
=================================== ============================ ==================================
setup, func, SS                     +12.04 ps                    +12.21 ps
hold, func, FF                      +9.87 ps                     +9.90 ps
hold, shift, FF                     +9.51 ps                     +9.75 ps
reset rise hold, FF                 not checked (-13.97 ps at    core +20.84, hst +20.75,
                                    ``hst_reset_sync.active``)   fab +12.88 ps
reset rise setup, SS                bounded from the pin alone   core +63.84, hst +74.05,
                                                                 fab +422.55 ps
TX bank 2 against its table, SS     +15.6 ps (rclk)              +8.0 ps (rclk)
scheduled pins against the table    -11.0 to +15.6 ps            -10.7 to +13.1 ps
clk_core insertion, skew            332.5 ps, 73.0 ps            332.4 ps, 72.8 ps
hold buffers                        5,338 cells, 4.01%           5,347 cells, 4.02%
standard cells                      59,486                       59,494
excepted endpoints                  6,972                        162
frozen check                        against the routed database  9 added, 1 removed, 0 resized,
                                                                 0 moved, 286 nets rerouted
power at TT                         149.97 mW                    149.97 mW
=================================== ============================ ==================================

Taking the trim buffer out clocks TX bank 2 7.8 ps earlier at SS (rclk
276.7 to 268.9 ps). The
router rerouted 286 nets to route the 17 changed ones. The excepted
endpoints fell from 6,972 to 162 because the reset inputs no longer carry a
maximum delay to every register.

What was not checked
--------------------

- The ECO's result was not compared with a full route of the same netlist.
- ``constraints/hce_func.sdc``, which the layout flow reads, still gives
  the rise no hold check, so a new run to GDS repairs that hold only in
  the ECO.
- A reset released outside its budget was not simulated.

Release 1.3
-----------

``signoff run signoff/hce.toml -D build=build/hce --release`` on the same
database, at commit 6313b10 (the pending list empty, ``runs/signoff.csv``
as run 21 wrote it)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hce: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is run 21's design, and the tag ``v1.3`` marks commit 6313b10.
Its hand-off views are those that run 21's ``make signoff`` wrote. Unlike
release 1.2, it was not built by a ``make signoff`` from a clean clone: run
21 kept run 20's stages up to the final database, which a clean clone of
commit ad28002 built with the same flow inputs.
