Run 22: the register bridge's crossings bounded for a fab reset
===============================================================

The functional constraints bounded the bridge's request and acknowledge
levels to one clk_core period each (941 ps), and signoff checked each bound
alone. A simulation with the two levels delayed by clk_core stages showed
that the sum matters after a fab reset. A minimum-length fab reset that
falls just after the address phase of a core write lets the fab side raise
the request at E1 and withdraws it at E2 = R. The core side still takes
the request and raises and lowers its acknowledge. The fab side's
``settle`` flops wait two edges after R, and its first request after the
reset takes its answer from the acknowledge synchronizer's sample at R+2.
With 941 ps on the request and 470.5 ps on the acknowledge, the withdrawn
request's acknowledge reached the first stage after the sample at R+1 and
was still high at R+2, so a read of counter 3 LO with its address phase at
R+1 completed OKAY with the write's acknowledge data (0) in 9 of 16 clock
phases. With 941 ps on both it failed in 14 of 16.

Cause and fix
-------------

The withdrawn request's fall reaches the core side's first stage d_r after
E2, is sampled within one clk_core period and lowers the acknowledge two
edges later, and the fall of the acknowledge takes d_a to the fab side. It
is missed at R+2 only if

    d_r + d_a + 3 x 941 ps < 2 x 2,000 ps, that is d_r + d_a < 1,177 ps,

and the 941 ps bounds allowed 1,882 ps. The same late request could let the
core side sample the withdrawn request's contents after the first access
after the reset had loaded new ones at R+1.

Of the two mends that fit, this run takes the bound: the request and
acknowledge are now bounded to 400 ps each, which leaves 377 ps for the
skew of the two trees between launching and sampling registers and for the
first stage's setup window. The RTL is unchanged, so the layout keeps its
netlist. The change is a second patch on the functional constraints' copy,
``eco/bridge_bounds.patch``, which ``make func-sdc`` applies after
``eco/reset_rise.patch``. The crossing reasons in ``signoff/hce.toml``, the
constraints' comments, the specification's Crossings and Resets sections,
the interface and integration notes and review row W1 state the bound and
what it keeps.

Before the run, the two paths on run 21's database, in an OpenSTA session
with signoff's extraction at SS::

    csr.request -> csr.request_sync.first_stage       325.8 ps  (8 hold buffers and the clear's NOR2)
    csr.acknowledge -> csr.acknowledge_sync.first_stage  101.3 ps  (the clear's NOR2)

The request path carries 8 BUFx2 hold buffers from the shift hold repair,
where both sides run on clk_scan and the fab side's registers are clocked
earlier than the core side's (146.8 against 291.0 ps mean arrival at SS in
func).

Run
---

``make signoff`` at commit c77aadb, in a clone whose build folder held run
21's stages. Every stage up to run 20's final database was kept. The
changed constraints reran the ECO on the final database, its final
database, the hand-off views, signoff and the project's checks:

=========== ======= ============================================================
stage       minutes result
=========== ======= ============================================================
final-eco   84.7    9 hold buffers, the same 17 nets routed as in run 21 (373,
                    344, 343 violations in the first three passes, then 0), no
                    pin stop (DRT-1231)
eco-final   5.2
handoff     9.6
signoff     29      SIGNOFF PASS, 29 passed
=========== ======= ============================================================

The ECO made the same edits as in run 21, since the bounds touch no hold
check::

    [INFO RSZ-0032] Inserted 9 hold buffers.
    final ECO: 17 nets to route: _06111_ _08644_ _10803_ _12280_ _19003_ _19005_ rst_fab_n clknet_leaf_13_core_clock net16807 ...

Signoff's result::

    PASS  slack        36 of 36 items passed, 308 s
    PASS  frozen       5 of 5 items passed, 382 s
    PASS  sdc          23 of 23 items passed, 1747 s
    SIGNOFF PASS hce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed: reset-x, scan shift (16 chains, 14,376 flops),
the targets (hold buffers 4.02%, SLVT 0%, outline, drop VDD 1.90% and VSS
1.55%), the clock schedule (TX bank 2 +7.9 ps off its table, insertion
332.4 ps, skew 72.8 ps) and the four view read-backs.

The bridge's bounds in signoff's timing:

=========================================== ======== ======== ======== ========
crossing, slack in ps                       bound    SS       TT       FF
=========================================== ======== ======== ======== ========
``csr.request`` to its first stage          400 ps   +50.8    +167.0   +230.9
``csr.acknowledge`` to its first stage      400 ps   +270.4   +312.3   +334.9
``core_active`` to its first stage          941 ps   +778.0   +830.9   +859.3
=========================================== ======== ======== ======== ========

At SS the request and acknowledge together take 478.8 ps with the first
stages' setup, so 698 ps of the 1,177 ps are left for skew and the
synchronizer.

=================================== ============================ ============================
item                                run 21                       run 22
=================================== ============================ ============================
request bound, slack at SS          941 ps, +591.8 ps            400 ps, +50.8 ps
acknowledge bound, slack at SS      941 ps, +811.4 ps            400 ps, +270.4 ps
setup, func, SS                     +12.21 ps                    +12.21 ps
hold, func, FF                      +9.90 ps                     +9.90 ps
hold, shift, FF                     +9.75 ps                     +9.75 ps
reset rise hold, FF                 core +20.84, hst +20.75,     the same
                                    fab +12.88 ps
frozen check                        9 added, 1 removed, 286      the same
                                    nets rerouted
standard cells, hold buffers        59,494, 4.02%                the same
power at TT                         149.97 mW                    149.97 mW
=================================== ============================ ============================

Run 22's layout picture is byte for byte run 21's
(``pictures/routed_run21.png``), drawn from each run's final database.

What was not checked
--------------------

- The testbench gives the bridge's crossings no delay, so no bench run
  shows the late acknowledge, before or after the bounds. The bounds rest
  on the derivation above and signoff's timing of them.
- ``constraints/hce_func.sdc``, which the layout flow up to the final
  database reads, still bounds the two levels to 941 ps, so no repair
  before the ECO aims at the 400 ps bounds. A new run to GDS should take
  the patch into the constraints.
- ``signoff run --release`` was not run on this database. Release 1.3's
  hand-off constraints carry the 941 ps bounds.
