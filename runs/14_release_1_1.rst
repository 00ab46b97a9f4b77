Release 1.1
===========

Release 1.1 is the design of run 11: the RTL frozen at commit cf61995,
laid out by ``make signoff`` from a clean checkout of commit 65558e9, and
judged against the empty pending list of commit ccecfdd. The tag ``v1.1``
marks commit ccecfdd, so that ``make signoff`` at the tag builds run 11's
layout step for step. The records of the run are in later commits.

``signoff run signoff/hce.toml --release`` on run 11's database::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, and every check passes, among them
setup and hold in both modes at every corner, clock and data slew, DRC,
LVS, IR drop and the record of figures against ``runs/signoff.csv``. The
project's own checks passed in the same ``make signoff``: the four-state
reset, scan shift, hold-buffer and SLVT shares, outline, static drop, the
skew schedule and the read-back of the four timing models.

What went into it
-----------------

========================= ======================================================================
item                      source
========================= ======================================================================
RTL                       commit cf61995, frozen
layout                    run 11, ``make signoff`` in a clean clone of commit 65558e9
pending list              commit ccecfdd, empty
hand-off views            written by run 11's ``make signoff``
skew schedule table       ``make schedule-table`` on run 11, in ``runs/skew_schedule.csv``
signoff figures           ``runs/signoff.csv``, recorded by run 11's ``make signoff``
integration notes         ``doc/integration.rst``, figures of run 11
========================= ======================================================================

Margins that integration should know, from ``runs/13_clean_signoff.rst``:

- hold at FF into the north DMA input registers is +2.3 ps, under the 5 ps
  that the flow aims to keep, because the ECO read its constraints before
  its extraction. A change to the ECO for it (run 12) broke setup
  elsewhere and was reverted, so the release keeps this margin;
- setup at SS is +10.6 ps (TX context read, bank 7), and shift hold at FF
  +8.5 ps.

Release 1.0 (run 09) is superseded; it was not signed off.
