Spare inverter pair in metal only on run 15
===========================================

Run 16 tried the metal-only procedure (``eco/spare_use.tcl``, the recipe
of ``make spare-use``) on a copy of run 15's final database, outside any
release, on 8 threads. The script picked island 20, nearest the core's
centre, and put its two inverters ahead of the register input with the
most setup slack within 20 um of the island::

    SPARE: island 20, spare_20_inverter_1 and spare_20_inverter_0 into _19006_ ahead of hst_reset_sync.active$_DFF_P_/D (770.2 ps of setup slack)

The inverters' dont_touch and that of the island's tie net were cleared,
their inputs left the tie net, and the pair was connected between the net
and the register input, with no cell added or moved. The touched nets
(``_19006_``, the tie net and two new nets) lost their wires inside an
incremental global route, and the detailed router then routed them with
every other net keeping its wires.

The router's first pass ended with 324 violations over the whole block for
four changed nets. Run 15's final database already carries about 700
router markers on clock nets (their non-default spacing to the rails, see
``17_clean_signoff_1_2.rst``), and they are counted here too. The first
three passes leave every net that has wires, so the markers stood at 316
after pass 2, and later passes cleared all of them. The route took 45.5
minutes on 8 threads, with no DRT-1231.

========================= ============================================
item                      result
========================= ============================================
cells added, removed      0, 0
cells resized, moved      0, 0
nets rerouted             268 (4 touched, the rest moved by the router)
router violations at end  0
setup at the register D   +770.2 ps before, +687.7 ps after, at SS
frozen check              PASS, 5 of 5 (base_layers, placement, pins,
                          outline, clock_tree)
========================= ============================================

The frozen check ran with ``eco/spare_use.toml``, which needed the macro's
``[[macro]]`` entry before it would read the layout (its first attempt
stopped on that). The 268 rerouted nets show that the router moves
neighbours and clock wires while it clears markers, so a metal-only fix
changes more wires than the ones it touches, in metal only. Hold and the
other mode were not timed on the result.
