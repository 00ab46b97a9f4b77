Muphrid-HCE integration notes
=============================

``hce`` is the header compression engine of one link port, and the NIC
places eight of them, one per port. It is a flat hard block in ASAP7 with a
die of 182.304 x 142.560 um and the core 2.16 um inside it on every side.
The transaction layer meets it on the west edge, the link layer on the east
edge, AHB-Lite and the host DMA bus on the north edge, and the DMA bus leaves
on the south edge. Signals are routed on M2 to M7 and every signal pin is on
the die edge. M8 and M9 carry only power, and the supply pins are the M9
straps.

Every input is registered at the edge nearest its pin and every output comes
from a register, so no path runs from port to port. Behaviour at the ports
and registers is given in Muphrid-HCE interface, and the formats, pipelines
and floorplan in Muphrid-HCE specification.

Status at run 22
----------------

Every figure in this section is from run 22, the ECO on run 20's final
database under the functional constraints with both patches, taken through
``make signoff`` at commit c77aadb, with slack at signoff's extraction, 5%
OCV and the specification's uncertainty. When a later run is recorded, this
section is replaced as a whole. The other sections give rules and design
facts that do not change from run to run.

Signoff's verdict is SIGNOFF PASS: 29 checks pass, and five have nothing
to judge (antenna, rebuilt, levels, faults, record). Every project check
passes, so the layout meets every target. Every mode and corner keeps at
least 5 ps of setup and of hold, the margin that the plan leaves for a
parent that times the block flat.

=============================== ====================== ============================================== =======
item                            limit                  run 22                                         state
=============================== ====================== ============================================== =======
port registers against the mean 47.05 / 50 / 100 ps    clk_core 30.7, clk_hst 13.6, clk_fab 8.0 ps    met
                                                       at SS
clk_core insertion delay        at most 350 ps         332.4 ps                                       met
skew outside the schedule       at most 80 ps          72.8 ps                                        met
scheduled macro clock pins      within 15 ps of table  32 of 32 within, -10.7 to +13.1 ps             met
data pin slew, SS               at most 0.32 ns        0 pins over, worst 0.2781 ns                   met
clock pin slew, TT              at most 60 ps          0 pins over, worst 36.6 ps                     met
static drop per rail            at most 3%             VDD 1.90%, VSS 1.55% (estimate)                met
DRC, LVS, routing               signoff's bars         pass                                           met
scan shift                      every chain            16 chains, 14,376 flops, pass                  met
timing models                   read back once         4 models read back, arcs within the budgets    met
=============================== ====================== ============================================== =======

Margins at each corner, with the endpoint of the worst hold path:

===== ====== ========== ======== ==================================================================
mode  corner setup      hold     worst hold path
===== ====== ========== ======== ==================================================================
func  SS     +12.2 ps   +29.3 ps ``dma_north.data_out[455]`` to ``dma_north.data_out[456]`` (SI)
func  TT     +148.5 ps  +16.8 ps ``tx.lookup.refresh[493]`` to ``tx.lookup.refresh[0]`` (SI)
func  FF     +218.1 ps  +9.9 ps  ``rx.undo.gen_entry[9].prior_register[18]`` to
                                 ``prior_register[14]`` of the same entry (SI)
shift SS     +7,038 ps  +29.3 ps ``dma_north.data_out[455]`` to ``dma_north.data_out[456]`` (SI)
shift TT     +7,316 ps  +16.5 ps ``scan_in[13]`` to ``hst_reset_sync.active`` (SI)
shift FF     +7,467 ps  +9.8 ps  ``csr.request_data[10]`` to ``csr.invalidate_stream[10]``
===== ====== ========== ======== ==================================================================

The worst setup path at SS runs from ``rx.flit_queue.head_slot[1]`` into
``rx.unpack.header_low[24]``; at TT and FF it is a port path, from
``rxh_ready`` into ``rx.release_buffer.rxh_data[2]``. A parent that times
the block flat should look first at the register bridge's paths in shift
at FF, where both sides run on clk_scan, and at the scan paths of the RX
undo log and release buffer at FF, which are the thinnest.

The register bridge's request and acknowledge keep +50.8 ps and +270.4 ps
against their 400 ps bounds at SS (section Clocks).

The reset inputs' rise, in signoff's timing, keeps +12.88 ps of hold at FF
(``rst_fab_n``; ``rst_core_n`` +20.84 ps, ``rst_hst_n`` +20.75 ps, each at
its domain's sampling flop) and +63.84 ps of setup at SS (``rst_core_n``
into the clock gate ``csr.snapshot_gate``; ``rst_hst_n`` +74.05 ps,
``rst_fab_n`` +422.55 ps) with the NIC's budgets (section Port budgets).

Output paths keep at least +148.0 ps of setup at SS (``rxf_credit``, from
the core reset's sampling flop), and +32.4 ps of hold in func
(``txf_data[126]``) and +12.8 ps in shift (``ahb_hrdata[25]``) at FF.

Clock arrival at the registers, from each clock pin, as the mean of early
and late arrival, over all registers of the clock (mean, then earliest to
latest):

================== ========= ======================= ======================= =======================
clock              registers SS                      TT                      FF
================== ========= ======================= ======================= =======================
clk_core           13,122    291.0 (259.6 to 332.4)  216.9 (189.5 to 253.9)  175.8 (149.6 to 210.1)
clk_hst            1,154     200.0 (186.9 to 213.5)  149.1 (137.3 to 161.3)  121.3 (110.0 to 134.5)
clk_fab            100       146.8 (142.5 to 154.7)  107.0 (103.8 to 112.9)  84.7 (82.0 to 89.5)
clk_scan, shift    14,376    346.7 (216.4 to 395.7)  253.9 (149.7 to 296.6)  203.2 (112.9 to 242.1)
TX macros, func    16 pins   264.6 (250.3 to 274.1)  199.6 (193.3 to 208.3)  163.1 (154.9 to 173.8)
RX macros, func    16 pins   225.8 (216.8 to 234.0)  167.5 (157.7 to 170.9)  135.3 (125.3 to 141.7)
================== ========= ======================= ======================= =======================

Figures are in ps. clk_scan was timed with ``::scan_enable_at_flops`` set
to 1 (section Port budgets). The static drop leaves the parent 1.10% on
VDD and 1.45% on VSS (7.7 and 10.2 mV of 0.7 V).

Power over the full-rate workload is 150.0 mW at TT in run 22, by signoff's
groups. The macro group holds the macro model's own power (5.86 mW a macro
from its typical view, mostly internal) and, on top of it, the 1.5 mW a
macro that the specification counts. The static drop above is computed
with that sum, 7.36 mW a macro, so it is more than the specification's
1.5 mW a macro alone. The parent should take the two supplies' currents
separately:

====================== ========== =============== ==========================================
group                  power (mW) current (mA)    holds
====================== ========== =============== ==========================================
standard cells         32.3       46.1            clock 8.4, sequential 11.7, combinational 12.2
context macros         117.7      168.2           model 93.7, counted 24.0 (16 x 1.5)
total                  150.0      214.2
====================== ========== =============== ==========================================

Currents are at the 0.7 V supply. By kind, internal power is 110.1 mW,
switching 13.7 mW and leakage 2.1 mW, which with the 24.0 mW counted for
the macros make the total. The macro figures are estimates.

Pins
----

Counted on the final database:

====== ======= ===== =================================================================================
side   layers  pins  ports
====== ======= ===== =================================================================================
north  M5, M7  710   ``dma_in[575:0]``, AHB-Lite (93), the four clocks, the three resets, scan (34)
west   M4, M6  282   ``txh_`` (141) in the north half, ``rxh_`` (141) in the south half
east   M4, M6  519   ``txf_`` (259) in the north half, ``rxf_`` (260) in the south half
south  M5, M7  576   ``dma_out[575:0]``
top    M9      32    VDD (16 straps), VSS (16 straps)
====== ======= ===== =================================================================================

The layers alternate from one pin to the next along each edge. Each pin is
0.2 um deep and as wide as its layer's wire, on a routing track. West and
east pins are spread evenly over their half, 3 um clear of the corners and
0.5 um clear of the middle (y 71.28 um). The north edge holds one row of
slots: ``dma_in[0]`` to ``dma_in[287]`` from the west, then AHB-Lite from
x 74.6 um, the clocks and resets at x 97.7 to 99.2 um, scan up to x 107.7 um,
and ``dma_in[288]`` to ``dma_in[575]`` to the east edge. Each ``dma_out`` bit
is on the south edge at the x and on the layer of its ``dma_in`` bit, so the
host's bus can run straight through the port's column.

Port budgets
------------

The budgets are the time that the parent uses outside the block, counted
from the mean clock arrival at the block's registers, not from the clock
pin. The parent's registers on the far side of an interface must therefore
see the clock at about the mean register arrival given above, which is the
parent's own latency to our clock pin plus our insertion delay. Minimum
delays are 0 ps, so data from the parent must not change before that mean
arrival. Port paths have thin hold margins at FF too (``dma_in`` in func
was the thinnest of the block in runs 09 and 11); the thinnest of the
current layout are in section Status at run 22.

=============== ========================================= ======== ========== ===========
interface       ports                                     clock    input max  output max
=============== ========================================= ======== ========== ===========
west            ``txh_*``, ``rxh_*``                      clk_core 380 ps     380 ps
east            ``txf_*``, ``rxf_*``                      clk_core 425 ps     425 ps
DMA             ``dma_in``, ``dma_out``                   clk_hst  470 ps     470 ps
AHB-Lite        ``ahb_*``                                 clk_fab  1.0 ns     1.0 ns
core reset      ``rst_core_n``                            clk_core 300 ps
DMA reset       ``rst_hst_n``                             clk_hst  400 ps
AHB-Lite reset  ``rst_fab_n``                             clk_fab  1.0 ns
every port      in shift                                  clk_scan 2.0 ns     2.0 ns
=============== ========================================= ======== ========== ===========

The block was timed with a BUFx4 (RVT) driving every input, clock pins
included, and 5 fF on every output.

In shift every input is also a hold endpoint against clk_scan with a
minimum delay of 0, because the SDFH cells check hold on D with SE at 1.
That is what a parent whose own chains shift on clk_scan presents. Our ECO
repairs this hold at FF only on nets with at least 50 ps of functional
setup slack at SS, so a shift hold fix never takes the functional budget
at a port. The reference registers are picked one corner at a time, as
signoff picks them, so the figures here are those of a parent that loads
one corner a session.

The shift constraints hold ``scan_en`` at 1. OpenSTA passes no clock edge
through a clock gate whose SE pin is held at 1, so a parent that times the
block in OpenSTA or OpenROAD sets ``::scan_enable_at_flops`` to 1 before it
reads ``hce_shift.sdc``. The case then goes on the scan flops' SE pins, and
the registers behind the clock gates stay clocked, as they are in signoff.

Clocks
------

=========== ========= =============== ===============================================
port        period    uncertainty     drives
                      (setup / hold)
=========== ========= =============== ===============================================
clk_core    941 ps    30 / 8 ps       TX, RX, context macros, core side of the CSR
clk_hst     1.0 ns    30 / 8 ps       the two DMA stages only
clk_fab     2.0 ns    60 / 8 ps       AHB-Lite subordinate
clk_scan    10 ns     60 / 8 ps       every flop in shift, stopped in func
=========== ========= =============== ===============================================

The three functional clocks are asynchronous to each other, and the only
crossings are between clk_fab and clk_core inside the register bridge. The
functional constraints bound each of them with a maximum delay and no hold
check. The request and acknowledge levels are bounded to 400 ps each, so
that after a fab reset the acknowledge of a withdrawn request is gone
before the fab side looks for an answer (Muphrid-HCE specification,
Crossings). A parent that times the block flat keeps these bounds. Each
functional clock goes through a clock mux (AO21x2) placed under its pin,
which passes clk_scan while ``scan_mode`` is 1. No clock is generated inside
the block or sent out of it.

The parent must keep the following:

* The block is built and timed with propagated clocks from its own clock
  pins. Its trees, and the skew schedule in them, are part of the layout and
  are not rebuilt or balanced again in the parent.
* The timing models count clock latency from the block's clock pins. They
  were written with the source latency set to 0, so the parent counts its
  own latency up to our pins once, in its own constraints. No source
  latency is set on the model's clock pins in addition, and our insertion
  delay is not added again as latency.
* Every clock pin is driven by one clean clock. A weaker driver than the
  BUFx4 that the block was timed with slows the mux and every arrival
  below it.

The skew schedule clocks the context macros early, to help the two context
reads. Offsets are counted from the mean clk_core arrival at the registers,
at the slow corner. No scheduled pin is a port register, so the schedule
does not move the boundary. The skew schedule table of the hand-off gives
each offset with its endpoints and the path that it serves.

================= ======== =================================== ========================================
row               offset   endpoints                           path served
================= ======== =================================== ========================================
tx_context_macros 30 ps    ``rclk`` and ``wclk`` of the 8 TX   context read through bank select and
                           context macros                      forwarding into the decision stage
rx_context_macros 70 ps    ``rclk`` and ``wclk`` of the 8 RX   context read through forwarding select
                           context macros                      and add into the RX loop register
================= ======== =================================== ========================================

A parent that times the block flat, with its own drivers and loads on our
pins and its own extraction of the nets at the boundary, can read hold
inside the block a few ps worse than the block alone. The hand-off SPEF is
the flow's own extraction, while the margins above are at signoff's, so the
two can also differ by a few ps. Paths with less than 10 ps in the margin
table deserve a look in the parent's run.

Scan
----

=============== ===== ================================================================
port            dir   use
=============== ===== ================================================================
``scan_mode``   in    static, 0 in func and 1 in shift (clocks muxed to clk_scan,
                      domain resets held released)
``scan_en``     in    0 in func and 1 in shift
``scan_in``     in    16 chain inputs, tied to 0 outside test
``scan_out``    out   16 chain outputs, 0 while ``scan_mode`` is 0
``clk_scan``    in    shift clock, 100 MHz, held at 0 in func
=============== ===== ================================================================

``scan_mode`` changes only while every clock is stopped, because the clock
muxes are plain muxes and would pass a glitch. In shift, ``scan_mode`` and
``scan_en`` are 1, only clk_scan runs, and the tester keeps the three reset
inputs high. Capture is not a signed-off mode.

Each chain stays within one clock domain, and ``scan_in[i]`` feeds chain i.
The cells are SDFH with only a QN output, so a chain with an odd count of
inversions returns its data inverted:

========================== ======== ===== =======
chains                     domain   flops inverts
========================== ======== ===== =======
0 to 2, 4, 5, 7, 8, 10, 11 clk_core 1,009 yes
3, 6, 9, 12                clk_core 1,010 no
13                         clk_hst  576   no
14                         clk_hst  577   yes
15                         clk_fab  99    yes
========================== ======== ===== =======

The chain lengths and parities are those of run 11. A later stitch can
share the flops out differently.

Resets
------

``rst_core_n``, ``rst_fab_n`` and ``rst_hst_n`` are active low and may be
applied alone or together, in any order. Each may fall at any time. Call E1
the first edge of the domain's clock after the fall and R+1 the first after
the rise. The domain's handshake outputs are 0 from E1, its registers are
cleared at E2 and every later edge up to R, and it takes its inputs at R+1
exactly as at any later edge. An input that is low at one edge only still
resets the domain, which then takes inputs from E3.

The rise reaches every register of the domain directly. The parent
therefore releases each reset from a register on the domain's clock, as
AHB-Lite asks of HRESETn, and meets its port budget like any other input
(section Port budgets): the rise must reach our pin no earlier than the
mean clock arrival at our registers and within 300 ps (``rst_core_n``),
400 ps (``rst_hst_n``) or 1.0 ns (``rst_fab_n``) after it. Every register
of the domain then leaves its clear at R+1. A rise outside that window can
let some registers leave their clear one edge before or after the rest. The
fall may come at any time, since the domain's synchronizer samples it.

=============== ======== =================================== ===============================================
port            clock    minimum length                      a reset of this domain alone
=============== ======== =================================== ===============================================
``rst_core_n``  clk_core 2 clk_core cycles while it runs     clears both pipelines, queues, buffers, credits
                                                             and counters, sets the refresh bitmap, then
                                                             sweeps every context in 128 cycles
``rst_fab_n``   clk_fab  2 clk_fab cycles while it runs      clears the AHB side and withdraws a request in
                                                             flight to the core side; the first core access
                                                             after it gets its own response
``rst_hst_n``   clk_hst  2 clk_hst cycles while it runs      clears both DMA stages to zero
=============== ======== =================================== ===============================================

From E2 until the sweep is done, ``txh_ready``, ``rxh_valid``, ``txf_valid``
and ``rxf_credit`` are 0, and every AHB access to a core register completes
with ERROR. STATUS bit 0 shows when the core is active again, except just
after a fab reset (interface notes, Register map).

The link layer learns of our core reset from ``rst_core_n`` itself, so the
parent wires the same signal to it. The link layer must:

* clear the RX credits that it holds and its pending verdicts when our core
  reset asserts, and ignore ``rxf_credit`` at every clk_core edge at which
  ``rst_core_n`` is low, since it can still be 1 at E1 and a ninth credit
  would overrun the eight flit slots;
* send flits on ``rxf_`` only on credits returned afterwards (we return
  eight once the sweep is done);
* return its own receive credits on ``txf_credit`` from R+1 on, each of
  which counts;
* after either end's core reset, retrain the link and pulse ``txf_resync``,
  which sets the whole refresh bitmap, so that the partner's TX sends every
  stream full before any short header.

DMA pass-through
----------------

``dma_out`` is ``dma_in`` two clk_hst cycles later, through two register
stages (``dma_north`` and ``dma_south``) that take no other signal and cross
no clock. ``rst_hst_n`` clears both stages at E2 and every later edge up
to R, so ``dma_out`` is 0 after E2 up to and including R+1. After R+2 it
holds the word taken at R+1, and after each later edge the word taken one
edge before, for a rise within its budget (section Resets). Both stages are placed in one band at the lane boundary, as
Muphrid-HCE specification, Floorplan, describes with its wire lengths and
slack.

Supplies and static drop
------------------------

VDD and VSS are 16 M9 straps each, 1.6 um wide at a 10.8 um pitch, running
north to south over the core height (y 2.151 to 140.409 um). The first VSS
strap starts at x 6.76 um and the first VDD strap at x 9.96 um. M8 straps at
the same pitch run east to west below them.

Signoff's static drop feeds each rail only at its 16 M9 strap shapes, each
held at the ideal supply, and nowhere else. The parent's grid must
therefore hold every M9 strap, along its length, at the supply. The limit
is 3% per rail over both levels, since their drops add, and the parent's
own drop down to our straps is counted against the share that the block
leaves (in the figures above).

Context macro model
-------------------

The 16 context macros (``fakeregfile_128x64``) have only a typical timing
view and no layout. The constraints derate their cell delays by 0.90 early
and 1.10 late in both modes, twice the 5% used on the standard cells. The
following figures rest on that view and are estimates:

* every path through a macro, including the worst setup at SS (the RX
  context loop, from a macro's read data) and the read paths that the skew
  schedule serves;
* hold at the macro inputs;
* power and the static drop, which count the macro model's own power and
  1.5 mW on top of it for each macro.

Boundary timing does not rest on it. No port path passes a macro, so the
timing models hold no macro arc. The GDS holds the macros as empty cells,
and signoff's DRC and LVS took them as black boxes with their LEF pins.

Spare cells
-----------

From run 15 on, the block holds 41 islands of spare cells for a
functional fix made in metal only. Release 1.1 has none. Each island has two inverters, a buffer, NAND2, NOR2, AO22,
OA22 and XOR2 gates, two SDFH flops and an ICG clock gate, all tied low by
two TIELO cells of the island, with their outputs open. The cells are
FIXED, named ``spare_<island>_<kind>``, and no row site is more than
20.1 um from an island centre. ``hce_spares.csv`` in the hand-off lists
every cell with its island, island centre, master, location and state,
which is ``free`` while all its inputs still hang on its island's ties.

We make a metal-only fix on a copy of the final database:

* Pick the nearest island with free cells of the kinds needed, from the map.
* Clear dont_touch on those cells and on the island's ``_low_logic`` net,
  since the database refuses to disconnect a dont_touch cell (ODB-0370).
  The flops and the clock gate carry none.
* Disconnect the spare inputs from the tie net and connect the spares into
  the changed nets. Move no cell and add none, and leave the ties in place.
* Start an incremental global route, destroy the wires of every touched net,
  end the incremental route and run the detailed router, which then routes
  only the nets that have guides.
* Check that no cell moved and that the base layers are unchanged, time the
  result in both modes, and write the map again, which marks the spares used.

A spare flop or clock gate that takes a clock is hung on the nearest leaf
buffer of its tree, and its arrival is then checked against the skew limit,
since the tree is not built again.

Hand-off views
--------------

``make handoff`` writes the views into ``build/hce/handoff``, and
``make schedule-table`` adds the skew schedule after signoff's extraction:

============================================== =============================================================
file                                           view
============================================== =============================================================
``hce.gds``                                    layout, with the macros as empty cells
``hce.v``                                      netlist of the final database
``hce_func.sdc``, ``hce_shift.sdc``            constraints of each mode, standing alone, with every port
                                               delay evaluated on the routed tree at SS
``hce_reference_arrival.csv``                  early and late arrival at the register that each clock's
                                               budgets count from, per mode and corner, as the models see it
``hce.lef``                                    abstract: signal pins on their side and layer, VDD and VSS on
                                               the M8 and M9 straps, obstructions on M1 to M7 over the block
``hce_func_slow.lib``, ``hce_func_fast.lib``   timing models of the functional mode, slow and fast corner
``hce_shift_slow.lib``, ``hce_shift_fast.lib`` timing models of the shift mode, slow and fast corner
``hce.spef``                                   parasitics of the final database
``hce_spares.csv``                             spare cells by island: name, master, location, free or used
``skew_schedule.csv``                          one row per scheduled clock pin: offset, target and routed
                                               arrival at SS, and the read path that it serves
============================================== =============================================================

Each timing model is written in a session of its own corner and mode, from
the flow's extraction, with clocks propagated from the block's clock pins
and no driving cell on the clock ports, so that the parent's own clock
drivers are counted once. The data inputs keep the BUFx4 driver that the
block was timed with. ``make check-views`` reads each model back with the
abstract and the netlist's ports in a fresh session and holds its port arcs
to the budgets, counted from the reference arrivals.
