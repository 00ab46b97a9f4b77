Run 11: make signoff from a clean checkout, SIGNOFF PASS
========================================================

``make signoff`` in a fresh clone of commit 65558e9 (RTL frozen at
cf61995), with an empty build folder, end to end: synthesis to GDS, the
ECO, the hand-off views, ``signoff run signoff/hce.toml --record`` and the
project's checks. It took 166 minutes of wall time on 8 threads, with
routing and the ECO on 12. The flow is the one of run 09 with the split of
clock leaves that carry the tree builder's dummy loads (bc986c1) and the
ECO's electrical repair on the routed block before its timing repair
(5891804); run 10 had routed both but was stopped in the ECO.

============ ===== ============ ==== ===========================
stage        min   stage        min  note
============ ===== ============ ==== ===========================
synthesis    1.0   global route 6.4  no overflow
floorplan    1.0   route        52.0 0 violations
placement    5.7   ECO          64.4 two sessions, full route, 0
                                     violations
clock tree   9.7   final, GDS   3.1
============ ===== ============ ==== ===========================

Placement includes its checks (1.1 min) and the clock tree its shift-mode
hold session (1.1 min). The hand-off views took 4 minutes, signoff 14 and
the project's checks 5.

The pending list
----------------

``signoff run`` fails a row of ``signoff/pending`` under which nothing
fails, so the list must match the run before the signoff step. Once the
hand-off stage had started, ``make`` was paused, and the final database was
timed in OpenSTA with the flow's extraction, one corner a session:

- register clock pins at TT: 38.2 ps at worst (limit 60 ps);
- data pins at SS: none over 0.32 ns, in func and in shift;
- macro clock pins against the skew schedule at SS: -10.1 to +9.8 ps,
  insertion 335.5 ps, registers 263.0 to 335.5 ps.

Every row was then closed, so commit ccecfdd removes ``signoff/pending``.
The clone was moved to that commit, which changes no input of any stage,
and ``make`` went on to the signoff step. The verdict below is therefore
that of commit ccecfdd's pending list on the layout of commit 65558e9.

Signoff
-------

::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  slack        45 of 45 items passed
    SIGNOFF PASS hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===== ====== ========= ======== ===================
mode  corner setup     hold     run 09 (setup, hold)
===== ====== ========= ======== ===================
func  SS     +10.6 ps  +26.8 ps +13.6, +27.6
func  TT     +162.5    +14.8    +150.9, +15.6
func  FF     +234.1    +2.3     +219.2, +5.8
shift SS     +6,984    +21.5    +6,983, +11.1
shift TT     +7,287    +14.8    +7,287, +10.3
shift FF     +7,452    +8.5     +7,454, +6.3
===== ====== ========= ======== ===================

TNS is 0 in every row. ``make reset-x``, ``make scan-shift`` (16 chains,
14,373 flops), ``make targets``, ``make clock-schedule`` and
``make check-views`` (four models) all passed, and the target ended with
exit status 0.

The three classes of run 09
---------------------------

=============================== ======================== ==========================
item                            run 09                   run 11
=============================== ======================== ==========================
clock pin slew, TT (limit 60)   65.8 ps, 7 pins over     38.2 ps, 0 over
data pin slew, SS (limit 0.32)  0.3686 ns, 7 pins over   0.2821 ns, 0 over
macro pins against the table    TX banks 4 and 5 up to   -11.2 to +10.4 ps, all 32
(limit 15 ps)                   +21.6 ps                 within
clk_core insertion (limit 350)  341.2 ps                 335.5 ps
skew outside the schedule (80)  76.3 ps                  72.5 ps
=============================== ======================== ==========================

- Clock slew: the split of leaves with dummy loads took 168 leaves, as in
  run 10. The worst register clock pin is in the release buffer
  (``gen_entry[17].header_register[77]``), 38.2 ps at TT.
- Data slew: on the routed block the ECO's functional session found 12
  slew, capacitance and fanout violations, 32 slew violations at its 20%
  margin, and inserted 38 buffers in 31 nets before its timing repair. The
  worst data pin at signoff is ``_74735_/A2``, 0.2821 ns at SS.
- Skew schedule: every macro clock pin is within 11.2 ps of its table
  arrival (TX bank 3 at -11.2 ps, TX bank 5 at +10.4 ps). The RX context
  loop keeps +14.4 ps of setup at SS (bank 0; run 09 +13.8 ps), and the TX
  context read +10.6 ps (bank 7; run 09 +13.6 ps), the block's worst setup
  path.

The schedule stage itself is unchanged from run 09; the tree below it
changed with the wider leaf split. In run 09 TX banks 4 and 5 arrived 8 to
13 ps later once routed than the placement estimate had them, and the
record of run 09 put that down to routing. On run 11's routed block before
the ECO, timed with the kit's extraction rules, every macro was compared
with the placement estimate on the same netlist, against the register mean
minus its offset:

============ ====== ========= ============= ========
macro        stages tap wire  estimate      routed
============ ====== ========= ============= ========
TX bank 0    1      87 um     +0.5 ps       -3.1 ps
TX bank 1    1      104 um    +8.9          +10.2
TX bank 2    1      83 um     -1.7          -5.5
TX bank 3    0      123 um    -0.6          -8.9
TX bank 4    1      85 um     +3.8          +5.2
TX bank 5    0      135 um    +5.1          +8.8
TX bank 6    2      62 um     +5.8          +3.2
TX bank 7    2      19 um     +5.6          +5.9
RX banks 0-7 0      19-42 um  +0.2 to +4.5  -0.6 to +7.2
============ ====== ========= ============= ========

The change from estimate to routed runs from -8.3 to +6.9 ps and does not
follow the length of the tap wire: the two longest taps (TX banks 3 and 5)
moved by -8.3 and +3.7 ps. Two changes to the schedule stage were tried on
this run's tree in a session of the stage alone, and neither was taken:

- A feed buffer beside each macro's tap, so that the long wire would be a
  net without registers, routed on the clock layers. The extra stage made
  the rounds oscillate: after 16 rounds five RX macros were still 18 to
  22 ps late at the estimate, against at most 6.6 ps without it.
- A lead of 0.1 ps for each micron of tap wire. The table above gives no
  ground for it, so it was not routed.

Margins
-------

The ECO repairs to 10 ps. Setup at SS kept +10.6 ps at signoff. Hold at FF
in func ended at +2.3 ps, into ``dma_north.data_out[559]`` from
``dma_in[559]``, below the 5 ps that the plan keeps. The ECO's functional
session did not list the path among its five worst clk_hst hold endpoints
before its repair (the worst was +5.14 ps, in the south DMA stage), so it
did not repair it.

The cause is the order of reading. The ECO read the SDC before the
extraction, and the port budgets name the register nearest the mean clock
arrival as their reference when the SDC is read. Without the extraction
loaded the ECO took ``dma_north.data_out[489]`` for clk_hst, which the
extraction puts at 122.9 ps at FF against a mean of 114 ps; signoff, which
reads its extraction first, takes ``dma_north.data_out[388]`` at 113.8 ps.
The north DMA inputs were therefore judged 9 ps better in the ECO than at
signoff. On the routed block before the ECO, an OpenSTA session with both
corners loaded, as in the ECO, read the path at +11.4 ps with the SDC read
first and +2.4 ps with the extraction read first; signoff read +2.3 ps on
the final block. Commit ea684eb makes the ECO read its extraction before its
constraints.

Run 12: the ECO with its extraction read first
----------------------------------------------

Commit ea684eb moved the ECO's ``read_sdc`` after its extraction in both
sessions. It was run on a copy of run 11's build folder, so that only the
ECO, the final database, the hand-off views, signoff and the project's
checks ran again; it is not a clean run.

The functional session now read hold at FF at +2.44 ps before its repair,
as signoff does, and inserted 216 hold buffers (run 11: 168). The shift
session, whose clk_scan reference register changed too, found 565 hold
endpoints below its margin and inserted 608 hold buffers (run 11: 117).
Signoff gave SIGNOFF FAIL, 27 passed, with slack failed:

::

    fail setup/func/SS: -0.0045 ns (at least 0), rxh_ready to rx.release_buffer.rxh_data[62]$_DFFE_PP_/D; 2 of 30072 endpoints miss

===== ====== ========= ======== =================
mode  corner setup     hold     run 11 (setup, hold)
===== ====== ========= ======== =================
func  SS     -4.5 ps   +27.0 ps +10.6, +26.8
func  TT     +149.2    +15.0    +162.5, +14.8
func  FF     +226.3    +7.1     +234.1, +2.3
shift SS     +6,979    +27.0    +6,984, +21.5
shift TT     +7,283    +15.0    +7,287, +14.8
shift FF     +7,449    +7.1     +7,452, +8.5
===== ====== ========= ======== =================

The failing path starts with a 45 ps hold buffer (``hold15521``) at the
``rxh_ready`` input, ahead of the port's input buffer. The shift session
times only the shift constraints, in which every input is held against
clk_scan, so it does not see the functional setup that such a buffer
costs. Hold at FF into the north DMA inputs rose to +7.1 ps, as intended.
Hold buffers grew to 3.34% of standard-cell area (4,377 cells), the skew
schedule still passed (insertion 336.4 ps, skew 73.8 ps, 32 of 32 pins),
and the four timing models read back.

Commit 409dfcd reverts ea684eb, so the flow is again that of run 11. A
fix needs the shift session to keep its hold buffers off the paths that
functional setup needs, for example by repairing hold in shift with the
functional setup in view; none was tried.
