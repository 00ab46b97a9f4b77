Floorplan and global placement
==============================

`make check-floorplan` on the RTL of commit ba39e83, CONTEXT_BANKS 8, with
scan flops swapped in and the RTL's 59 clock gates in place.

Floorplan
---------

The floorplan script sums the netlist's cell area, counting each flop at its
SDFH size, adds the 16 macros and sizes the core for 52% utilization at
1.3:1::

    [INFO FLW-0912] Core 177.552 x 138.240 um, 52.0% utilization, aspect 1.284.

The aspect lands at 1.284 because the height is rounded to 2.16 um, a common
multiple of the row and M4 track pitches. TX is the north lane and RX the
south lane, each with its eight macros in one row at mid-lane, in facing
pairs (orientations MY and R0) around shared pin channels.

Placed timing
-------------

::

    [INFO FLW-0950] Placed WNS -42.7 ps, TNS -462.7 ps at the slow corner.
    [INFO FLW-0953] Placement checks passed.

Twenty-three endpoints fail:

=============================================== ======= ============ ================================
endpoint                                        worst   logic depth  path
=============================================== ======= ============ ================================
``rx.context_loop.write_context[*]``            -42.7   11 to 14     macro read, bank select,
                                                                     epoch check, 44-bit add
``rxh_valid`` (output)                          -10.9   5            reset gate after the output
                                                                     register
``tx.lookup.read_refresh``                      -4.5    15           1,024-bit refresh bit select
``rx.flit_queue.head_slot``                     -2.4    14           slot pointer update
=============================================== ======= ============ ================================

Every miss is within the 5% of the period that this stage aims at (-47 ps).
The RX loop starts and ends on one register, so skew cannot help its
register-to-register part, but the macro read (240 ps with the derate) is
helped by the planned early clock on the macro clock pins. ``rxh_valid`` goes
through three levels of the domain-reset buffer tree, and a separate copy of
the reset register for the four handshake outputs would remove them. Both are
left for the next pass.

The flow also stitched the scan chains after global placement: 13 chains on
clk_core (1,009 or 1,010 flops), 2 on clk_hst (576 and 577) and 1 on clk_fab
(99). `make check-floorplan` passed, and refused a routing layer of M9 when
given one. `signoff run --early` on the placed database passed lock,
placement taps, constrained, exceptions and sdc in both modes.

Placed cells, taps aside: 49,388 (10,483 buffers, 23,434 logic, 14,379
flops, 1,033 ties, 59 clock gates) and 16 macros, 54.1% utilization after
placement. The stages took about 20 minutes from clean on 8 threads.

Not run here: clock tree, routing, hold at any corner, IR drop. A trial clock
tree by hand left 3,400 hold violations at first and -36 ps at the
``rxf_data`` input flops after 980 hold buffers. It is not recorded as a run.

The picture shows one departure from the plan: the two DMA stages are placed
near the lane boundary, not in bands under the north and south pins, since
nothing holds them there yet. Their paths are short against the 1.0 ns
clk_hst period, so timing does not suffer, but they take room in the middle
of both lanes. Region constraints for them are left for the next pass.

The CI script on a clean clone repeated the floorplan and the placed slack
exactly (-42.7 ps, -462.7 ps), and took 28 minutes in all, of which the flow
through the place checks is about 20 and the mutant analysis 2.5.
