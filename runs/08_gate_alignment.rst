Run 08: clock gates aligned to the ungated registers
====================================================

``make final`` from the tree stage on, with the flow of commit de232e4 (the
RTL frozen at cf61995): the gate-tree leaves moved to the taps that bring
their registers to the ungated mean, the gate tree driven from a BUFx24,
and the ECO that keeps the router's patches. The tree ran on 8 threads,
routing and the ECO on 12. Then ``signoff run signoff/hce.toml --record``,
``make handoff`` and the project's checks.

Tree
----

At placement parasitics the registers spread from 282.0 to 330.5 ps around
a mean of 309.1 ps, against 281.6 to 350.6 ps in run 06. Hold buffers went
from 4,223 to 3,487 (2,370 after the tree, 485 in shift, 599 at global
route, 33 in the ECO). Global route had no overflow, detailed route took
44.3 minutes, the ECO 55.8 minutes with its full route, both without
router violations.

The ECO's functional session took setup from -14.34 to +5.08 ps with two
upsized cells and hold with 5 buffers, and the shift session took hold
from -1.68 ps with 28 buffers.

Signoff
-------

Routing, DRC and LVS pass again. Every timing row of run 06 is met:

=========== ========= ======== ======== ==================
mode        corner    setup    hold     run 06 (setup, hold)
=========== ========= ======== ======== ==================
func        SS        +1.0 ps  +26.0 ps -26.7, +16.6
func        TT        +154.1   +13.6    +132.5, +9.7
func        FF        +223.3   +5.0     +203.1, +2.2
shift       SS        +6,981   +19.4    +6,961, +3.0
shift       TT        +7,285   +10.7    n/r, -2.1
shift       FF        +7,452   +3.8     n/r, -5.7
=========== ========= ======== ======== ==================

The clk_core port registers are within 30.8 ps of the mean at SS (limit
47.05 ps). ``make clock-schedule`` reads 259.2 to 327.8 ps around a mean of
290.0 ps, so insertion (327.8 ps) and skew (68.6 ps) are within their
limits, against 371.0 and 101.5 ps in run 06.

Still open, in ``signoff/pending``:

- Slew of 0.3209 ns against 0.32 ns at one scan input,
  rx.release_buffer.gen_entry[8].header_register[5]/SI, at SS.
- Clock slew of 65.6 ps against 60 ps at one clock pin of a release-buffer
  register, at TT.
- Six macro clock pins 25 to 33 ps late against the table (TX banks 0 and
  1, RX bank 3). The schedule stage had left these groups late already:
  it never took a delay stage out again, and no tap within 80 um was early
  enough for the two TX macros. A trial on this run's tree that takes a
  stage out when a group is late and lets macros look 140 um out put every
  macro within 10 ps of its target; it has not been routed.

Other figures: IR drop 1.48% (VDD) and 1.63% (VSS), hold buffers 2.69% of
standard-cell area, SLVT 0%, scan shift passed on 16 chains, and the
four-state reset check passed. The hand-off views were written.
