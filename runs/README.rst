Runs
====

One row per run that decided something. Slack is at the SS corner with 5%
OCV and the specification's uncertainty, in ps, at signoff's extraction
once routed. Hold is the worst hold slack in any mode and corner. DRC
counts the deck's markers outside the classes that stock blocks break too,
in the windows drawn. Cells are standard cells without taps, and area is
standard-cell area without taps, in um2. n/r: not recorded.

=== =========================== ======= ===== ====== ===== ======== ====== ====== =====
run stage reached               commit  WNS   TNS    hold  overflow DRC    cells  area
=== =========================== ======= ===== ====== ===== ======== ====== ====== =====
01  synthesis, CONTEXT_BANKS 8  ba39e83 n/a   n/a    n/a   n/a      n/a    46,986 7,129
01  synthesis, CONTEXT_BANKS 7  ba39e83 n/a   n/a    n/a   n/a      n/a    46,477 7,020
02  global placement, banks 8   714e9c6 -42.7 -462.7 n/a   n/a      n/a    49,388 8,597
03  clock tree, tree only       f7d17be n/r   n/r    n/r   n/r      n/a    n/r    n/r
04  routed, signoff in part     33a81e2 -19.8 -90.6  -78.0 0        n/r    n/r    9,383
05  routed, signoff, no ECO     5dff7d4 -11.4 -20.6  -50.6 0        106    57,241 9,487
06  routed, signoff, no ECO     23f08f6 -26.7 -73.3  -5.7  0        0      57,369 9,494
07  ECO on run 06, routed again e9d4621 +0.9  0      +3.5  n/r      12,694 57,447 9,500
08  routed, ECO, signoff        de232e4 +1.0  0      +3.8  0        0      56,645 9,441
09  clean make signoff, ECO     54e3664 +13.6 0      +5.8  0        0      57,155 9,486
10  routed, stopped in the ECO  5891804 n/r   n/r    n/r   0        n/r    n/r    n/r
11  clean make signoff, PASS    65558e9 +10.6 0      +2.3  0        0      57,213 9,513
12  ECO on run 11, signoff      ea684eb -4.5  -5.4   +7.1  n/r      0      57,752 9,552
13  ECO on run 11, stopped      n/a     n/r   n/r    n/r   n/r      n/r    n/r    n/r
14  ECO by corner on run 11     n/a     n/r   n/r    n/r   n/r      0      n/r    n/r
15  clean make signoff, FAIL    cef1956 +0.7  0      +6.4  0        0      58,396 9,635
16  spare pair on run 15, copy  cc925c0 n/r   n/r    n/r   n/r      0      58,396 9,635
17  ECO on run 15's block, copy 9c9a812 +2.5  0      +9.6  n/r      n/r    n/r    n/r
18  clean make signoff, FAIL    9d08818 +20.1 0      +8.2  0        0      57,983 9,607
19  clean make signoff, PASS    bd2452d +17.2 0      +7.7  0        0      57,984 9,607
20  make signoff, schedule miss ad28002 +12.0 0      +9.5  0        0      59,486 9,707
21  ECO on run 20, make signoff 18f39c0 +12.2 0      +9.8  n/r      0      59,494 9,707
22  ECO again, bridge bounds    c77aadb +12.2 0      +9.8  n/r      0      59,494 9,707
=== =========================== ======= ===== ====== ===== ======== ====== ====== =====

Records:

- `01_first_synthesis.rst`: cell count and the choice of ``CONTEXT_BANKS``
- `02_placement.rst`: the floorplan and placed timing
- `03_clock_tree.rst`: the clock trees and the first skew schedule
- `04_first_full_pass.rst`: the first pass of the frozen RTL to GDS and signoff
- `05_both_modes.rst`: repair in both modes, the gated macro clock, and the second pass to GDS and signoff
- `06_grid_and_shift.rst`: the finer power grid and shift timing through the clock gates
- `07_eco_route.rst`: the ECO's repair in both modes and its full route, which lost the router's patches
- `08_gate_alignment.rst`: the clock gates aligned to the ungated registers, and the first ECO'd run to GDS
- `09_clean_signoff.rst`: ``make signoff`` from a clean checkout, the run of release 1.0
- `10_leaf_loads.rst`: the split of clock leaves with dummy loads, routed but stopped in the ECO
- `12_release_1_0.rst`: release 1.0, what went into it and its verdict
- `13_clean_signoff.rst`: ``make signoff`` from a clean checkout with SIGNOFF PASS (run 11), and the ECO with its extraction read first (run 12)
- `14_release_1_1.rst`: release 1.1, run 11's design, and its ``signoff run --release`` verdict
- `15_eco_probes.rst`: port references with two corners loaded, what ``rxh_ready`` reaches in shift, and the ECO routing only its changed nets (run 13, stopped)
- `16_eco_sessions.rst`: the ECO one mode and corner a session, its setup guard, and the route of only the changed nets on run 11's block (run 14)
- `17_clean_signoff_1_2.rst`: ``make signoff`` from a clean clone with spare cells, the ECO by mode and corner and the frozen check (run 15), SIGNOFF FAIL on one slew pin, and the ECO's timing beside signoff's
- `18_spare_use.rst`: two spare inverters put into a net in metal only on a copy of run 15's final database, and signoff's frozen check of it (run 16)
- `20_clean_signoff_run18.rst`: ``make signoff`` from a clean clone with the macro clock trim and the ECO timed on the extraction (run 18): every margin kept, the skew schedule met, SIGNOFF FAIL on a buffer and a net of one name
- `19_eco_estimates.rst`: the ECO sessions repeated on run 15's routed block (run 17), where its setup margin went, and the macro clock trim tried on run 15's global routes
- `21_release_1_2.rst`: ``make signoff`` from a clean clone with SIGNOFF PASS and every margin kept (run 19), and release 1.2 with its ``signoff run --release`` verdict
- `22_reset_release.rst`: the reset release at the first edge after each rise, its bench run, the placement that stopped the first version, the review's two faults, and run 20, the first clean ``make signoff`` of the changed RTL, stopped before signoff
- `23_reset_release_layout.rst`: run 20 resumed from the ECO to signoff: the reset crossing entry that failed signoff, the second signoff run, every margin kept, and TX bank 2's clock 15.6 ps off its schedule arrival
- `24_final_eco.rst`: the ECO on run 20's final database (run 21): the reset inputs' rise timed for hold with the NIC's budgets, nine hold buffers, TX bank 2's trim buffer taken out, SIGNOFF PASS and every project check, and release 1.3
- `25_bridge_bounds.rst`: the register bridge's request and acknowledge bounded to 400 ps each for a fab reset, the ECO run again under those constraints (run 22), SIGNOFF PASS and every project check
- `26_bus_noise.rst`: two faults in the bridge's request contents that no bench run showed, the AHB manager's noise outside each transfer's phases and the INVALIDATE sweep over 16 phases of clk_core that now catch them
- `pictures/routed_1_2.png`: run 19's routed block (release 1.2), spare islands in orange
- `pictures/routed_run20.png`: run 20's routed block (the reset release), spare islands in orange
- `pictures/routed_run21.png`: run 21's routed block (the ECO on run 20's), spare islands in orange; run 22's picture is the same file byte for byte
- `skew_schedule.csv`: the skew schedule of the last recorded run (run 22), written by ``make schedule-table``
- `signoff.csv`: signoff's figures of the last recorded run (run 22), written by ``signoff run --record`` in its ``make signoff``
- `11_view_readback.rst`: the hand-off views of run 08 read back into a fresh session
