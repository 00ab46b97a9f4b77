ECO sessions and clock trim on run 15's block
=============================================

Run 17 repeated the ECO stage of 9c9a812 on a copy of run 15's routed
database (``5_4_routed.odb``), with the setup margin at 10 ps, to check
the changes made after run 15 before a new clean run: changed nets timed
with the placement estimate, grown cells held back, slow nets split, the
shift constraints' scan-enable case in force before the port budgets are
read, and the route of the changed nets in sessions of its own. We also
tried the macro clock trim on run 15's global routes, and traced where the
setup margin went. Nothing here was run through signoff.

ECO sessions
------------

The setup session started from -14.96 ps at SS. EST-0027 no longer
appears, so the changed nets were timed with their placement estimate.
repair_design inserted 36 buffers in 30 nets, repair_timing resized 24
cells (one larger, 23 to LVT) and swapped the pins of one. One grown cell
(``_77271_``) overlapped a neighbour and got its old master back, and the
repair that followed with it held found nothing more to do. Two load pins
were still over the slew limit and were split::

    ECO: rx.release_buffer.gen_entry[4].header_register[1]$_DFF_P_/SI split at (73.0, 72.1) um
    ECO: scan_out_14_port_buffer/A split at (139.9, 102.2) um
    ECO: setup round leaves worst setup 10.50 ps, worst hold 26.12 ps before routing

The functional hold session started from -5.96 ps at FF and left 388 nets
to route. The shift session started from -47.54 ps at FF, at the SI pin
whose net had just been split: the split sharpens the slew there and the
data arrives earlier. It left 48 nets to route.

The first route session stopped in its third pass, 28 minutes in, on the
same pin as run 15::

    [ERROR DRT-1231] Pin tx.pack.queue\[7\].entry_flit\[67\]$_DFF_P_/SI does not have access point
    ECO: DRT-1231 on net _12187_, which the next session routes again

The second session started again from the repaired database with
``_12187_`` unrouted too, and routed 591 nets to 0 violations in 36.6
minutes (1,679, 701, 684, 18, 2, 2, 0 violations after each pass). The
ECO took 74 minutes. Run 15's retry inside the failed session had stood at
704 violations.

===== ====== ============ ============
mode  corner last setup   last hold
===== ====== ============ ============
func  SS     +2.49        +26.04
func  FF     +222.85      +9.60
shift SS     +6,513.40    +17.80
shift FF     +6,998.78    +9.60
===== ====== ============ ============

Shift hold at SS now reads +17.80 ps where run 15's ECO read +0.72 ps
and signoff +17.44 ps on a database that differs only in the ECO's own
cells. Signoff was not run on this result, so the agreement is shown by
the next clean run.

Where the setup went
--------------------

Setup at SS ended at +2.49 ps, at ``rx.context_loop.write_context[55]``,
where the setup session had reported at least +10.50 ps. We timed that
endpoint on the database before the ECO with its extraction (+3.4 ps), in
the setup session after the repair (+17.8 ps), and on the routed result
(+2.5 ps). The session's gain is all in one net::

    before   1   16.2   13.9  239.8  490.9 v rx.context_loop.gen_bank[0].ram.macro/rdata_out[44]
             1   15.6  197.8  107.6  598.5 ^ _46064_/Y (AOI22x1_ASAP7_75t_L)
    session  1    8.2   10.4  239.8  490.9 v rx.context_loop.gen_bank[0].ram.macro/rdata_out[44]
             1   15.6  197.4   93.5  584.4 ^ _46064_/Y (AOI22x1_ASAP7_75t_L)
    routed   1   15.8   13.8  239.8  478.5 v rx.context_loop.gen_bank[0].ram.macro/rdata_out[44]
             1   15.6  197.3  107.7  586.3 ^ _46064_/Y (AOI22x1_ASAP7_75t_L)

The repair swapped the AOI22's input pins, which moved the macro's read
data net to another pin. That net was then timed with its placement
estimate, 8.2 fF, where its routed wire has 15.8 fF. The 12 ps by which
launch and capture both moved between the first and last rows is the
clock port's net, which the router shortened from 14.2 to 9.6 fF while it
cleared violations. It cost the path 0.9 ps of reconvergence pessimism.

Over the 58,049 signal nets of run 15's routed block, the placement
estimate's wire capacitance was 0.626 times the extraction at the 10th
percentile, 0.972 at the median and 1.296 at the 90th, and 1.068 in sum.
The estimate is unbiased on the whole, but the repair picks the changes
whose estimate gains most, so it picks the nets that the estimate
understates. The global routes are no better for this: estimated on the
global routes, the routed result of this run read +5.92 ps where the
extraction gives +2.49 ps, with the AOI22's output net at 11.7 fF for
15.6 fF.

The setup session of 9d08818 therefore swaps no pins and reads the
extraction again after each repair pass, which puts the old wire back on
every net whose pins kept their names. Resized and VT-swapped cells are
then timed with their real wires, and a net that a buffer split keeps its
whole old wire, which errs on the slow side. On run 15's block, at a 15 ps
margin::

    ECO: setup pass 1 leaves -15.94 ps on the extraction
    ECO: setup pass 2 leaves 11.26 ps on the extraction
    ECO: setup pass 3 leaves 15.67 ps on the extraction
    ECO: setup round leaves worst setup 15.67 ps, worst hold 26.52 ps before routing

``write_context[55]`` then read +20.9 ps, with the macro's net still at
16.2 fF, and 214 nets were left to route. This session was not routed.

Clock trim on the global routes
-------------------------------

Run 15's macros were within 4 ps of their targets at the placement
estimate and 16 ps off once routed. We timed run 15's global routes
(``5_1_grt.odb``) against its signoff extraction, each relative to its own
register mean (ps):

======= ============ ======= ======== ============ ======= ========
bank    TX global    TX      TX tap   RX global    RX      RX tap
        route        routed  wire um  route        routed  wire um
======= ============ ======= ======== ============ ======= ========
0       -37.1        -42.0   109      -69.2        -66.0   19
1       -36.1        -25.9   84       -68.4        -64.2   18
2       -32.6        -31.6   91       -77.7        -75.0   18
3       -42.2        -44.3   115      -78.0        -74.2   14
4       -18.8        -14.0   128      -73.9        -78.6   42
5       -26.3        -23.5   44       -74.0        -77.4   38
6       -30.7        -26.2   62       -71.1        -68.1   34
7       -28.9        -25.6   68       -71.4        -68.1   31
======= ============ ======= ======== ============ ======= ========

Fifteen of the 16 are within 5 ps, and TX bank 1 within 10.2 ps, so the
global route stage now trims each macro that is more than 3 ps off there
(``flow/clock_trim.tcl``). A trial on run 15's global routes, with BUFx8
leaves allowed, resized 11 cells and took the TX macros from -41.6 to
-26.1 ps to -35.2 to -29.3 ps against the registers, and the RX macros
from -77.7 to -68.5 ps to -75.2 to -65.6 ps. The BUFx8 leaves reached 69
to 72 ps of slew at SS at the macro pins, about 55 ps at TT against
signoff's 60 ps, so the smallest leaf is now a BUFx10. A resize inside an
incremental global route left the nets around it without wires until the
route ended, so each trial is timed with every net estimated again outside
it. The trial took about 20 minutes. The trim was not routed here.
