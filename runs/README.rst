Runs
====

One row per run that decided something. Slack is at the SS corner with 5%
OCV and the specification's uncertainty, in ps. Cells are standard cells
without taps, and area is standard-cell area without taps, in um2.

=== ============================== ============ ======== ========= ====== ======== ===== ======= =======
run stage reached                  commit       WNS      TNS       hold   overflow DRC   cells   area
=== ============================== ============ ======== ========= ====== ======== ===== ======= =======
01  synthesis, CONTEXT_BANKS 8     ba39e83      n/a      n/a       n/a    n/a      n/a   46,986  7,129
01  synthesis, CONTEXT_BANKS 7     ba39e83      n/a      n/a       n/a    n/a      n/a   46,477  7,020
02  global placement, banks 8      714e9c6      -42.7    -462.7    n/a    n/a      n/a   49,388  8,597
=== ============================== ============ ======== ========= ====== ======== ===== ======= =======

Records:

- `01_first_synthesis.rst`: cell count and the choice of ``CONTEXT_BANKS``
- `02_placement.rst`: the floorplan and placed timing
