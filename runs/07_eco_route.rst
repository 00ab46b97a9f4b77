Run 07: the ECO and its full route on run 06's database
======================================================

``make eco final`` on run 06's routed database, with the ECO script of
commit e9d4621 on 8 threads, then ``signoff run signoff/hce.toml
--record`` and the project's checks. This was the first run of the ECO's
last session, which removes every signal wire and routes the block again
from the updated guides.

Repair
------

Figures are the ECO's own, at its extraction with the kit's rules:

=================== ========== ========= =======================================
session             before     after     changes
=================== ========== ========= =======================================
func, slew          3 nets     0         4 buffers
func, setup         -26.66 ps  +5.43 ps  15 cells resized (3 up, 12 to LVT), 1 pin swap
func, hold          +2.25 ps   +5.05 ps  33 hold buffers
shift, hold         -20.63 ps  +5.01 ps  41 hold buffers
=================== ========== ========= =======================================

The two sessions changed 124 and 78 nets. The full detailed route took
54.7 minutes on 8 threads and ended with no router violation.

Signoff
-------

SIGNOFF FAIL, 22 checks passed. Every timing row of run 06 was met, so
signoff asked for the rows to be removed:

=========== ========= ======== ========================================
mode        corner    check    worst
=========== ========= ======== ========================================
func        SS        setup    +0.86 ps into the RX loop register
func        TT, FF    setup    +133.6 ps, +202.5 ps
func        SS        hold     +17.1 ps
func        TT, FF    hold     +12.5 ps, +3.5 ps
shift       SS        setup    +6,963 ps
shift       SS, TT    hold     +17.1 ps, +12.5 ps
shift       FF        hold     +4.7 ps
=========== ========= ======== ========================================

Slew is met at every corner (worst 0.3053 ns against 0.32 ns). The
clk_core port registers were 48.6 ps from the mean at SS against 47.05
ps, as in run 06.

Routing, DRC and LVS failed, which they had not in run 06::

    fail rule/V1.M2.EN.2: 11600 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/M3.S.6: 897 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS
    note: no wire has a patch: extract_parasitics drops them, so write the
          database and the DEF before it

The ECO script extracted the new wires for its report before it wrote the
database, so the router's patches were lost. The script now writes the
database first, and copies its input when a session has nothing to do.

The clock schedule check read 258.2 to 360.7 ps around a mean of 306.9 ps
(run 06: 269.5 to 371.0 ps around 318.2 ps). The clock nets were routed
again with the rest, and the arrivals moved by up to 11 ps on the same
tree.

The project's other checks passed on this database: scan shift (16
chains, 14,373 flops), the four-state reset check, hold buffers at 3.30%
of standard-cell area (4,297 cells), SLVT at 0%, the outline, and the
drop at 1.47% (VDD) and 1.61% (VSS). They were run on a database that
carries the routing faults above, so run 07 is not a candidate for
release.
