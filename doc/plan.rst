Muphrid-HCE specification
=========================

Muphrid-HCE is the header compression engine of one scale-up link port. The
compressor (TX) takes 128-bit transaction headers from the transaction layer,
each tagged with an 11-bit stream ID, looks up the stream's context and sends
either a one-lane short header (sequence and line-address deltas) or a
three-lane full header. Lanes are packed into 256-bit flits for the link layer,
under credit. The decompressor (RX) unpacks received flits, rebuilds full
headers from its own contexts, writes the new base back and hands the headers
back to the transaction layer once the link layer has confirmed the flit's CRC.
Because RX updates its contexts before the CRC verdict, an undo log keeps the
prior context of every update until its flit is verified and restores them,
newest first, when a verdict is bad.

A 576-bit host DMA bus crosses the block north to south through two register
stages of its own. Registers and counters sit behind a 32-bit AHB-Lite
subordinate in the north.

The block is one flat level, ``hce``, in ASAP7 at 1.0625 GHz.

Formats
-------

Transaction header
~~~~~~~~~~~~~~~~~~

========== ====== =====================================================
bits       width  field
========== ====== =====================================================
[127:96]   32     command
[95:80]    16     sequence
[79:36]    44     line address
[35:0]     36     extension; its default value is 0
========== ====== =====================================================

The stream ID travels beside the header (``txh_stream``, ``rxh_stream``).

Context word
~~~~~~~~~~~~

========== ====== ======================
bits       width  field
========== ====== ======================
[63]       1      valid
[62:60]    3      epoch
[59:44]    16     base sequence
[43:0]     44     base line address
========== ====== ======================

``CONTEXT_BANKS`` (7 to 12, default 8) sets the context count, 128 per bank
in each direction. A stream below ``128 * CONTEXT_BANKS`` has a context in bank
``stream / 128`` at entry ``stream % 128``. A higher stream has no context.

Lanes and flits
~~~~~~~~~~~~~~~

A flit is four 64-bit lanes, lane *i* in bits ``[64*i+63:64*i]``. Lanes are
filled from lane 0 upward and unused lanes are all zero.

Short header, one lane:

========== ====== =========================================================
bits       width  field
========== ====== =========================================================
[63:62]    2      kind, ``01``
[61:51]    11     stream
[50:48]    3      epoch of the context that the deltas apply to
[47:44]    4      sequence delta minus 1 (delta 1 to 16)
[43:32]    12     line delta, two's complement (-2048 to 2047)
[31:0]     32     command
========== ====== =========================================================

Full header, three consecutive lanes in one flit (starting at lane 0 or 1):

============ ====================================================================
lane         content
============ ====================================================================
first        descriptor: kind ``10`` in [63:62], stream in [61:51], new epoch in [50:48], zeros below
second       header bits [63:0]
third        header bits [127:64]
============ ====================================================================

Kind ``00`` is an empty lane. RX ends a flit's headers at the first lane of
kind ``00`` or ``11``, and at a descriptor that starts in lane 2 or 3. Every
flit that TX sends holds at least one header.

Compression rules (TX)
----------------------

For a header with sequence *s*, line address *a* and extension *x* on a stream
with context *c*:

* sequence delta ``ds = (s - c.base_sequence) mod 2^16``;
* line delta ``da = (a - c.base_line)`` as a 44-bit two's-complement number.

The header is sent short when all of these hold, and full otherwise:

* the stream has a context and ``c.valid`` is 1;
* the stream's refresh bit is 0 when the header reaches the read stage;
* ``1 <= ds <= 16`` and ``-2048 <= da <= 2047``;
* ``x`` is 0.

A short header carries ``c.epoch`` and leaves the context as
``{valid 1, epoch c.epoch, base s, base a}``. A full header on a stream with a
context carries the new epoch ``(c.epoch + 1) mod 8`` and writes
``{valid 1, new epoch, s, a}``. A full header on a stream without a context
carries epoch 0 and writes nothing.

Rebuild rules (RX)
------------------

* A full header is handed on unchanged. On a stream with a context it writes
  ``{valid 1, descriptor epoch, sequence, line address}``.
* A short header on a stream with a context *c* whose valid bit is 1 and whose
  epoch equals the lane's epoch is rebuilt as command from the lane, sequence
  ``(c.base_sequence + delta) mod 2^16``, line address
  ``(c.base_line + sign-extended line delta) mod 2^44`` and extension 0. The
  context's base takes the rebuilt sequence and line address.
* Any other short header (no context, valid 0, or another epoch) is dropped
  and counted in ``rx_dropped``. It changes no context.

Because TX and RX apply the same rules to the same sequence of headers, their
contexts agree after every header that RX accepts.

Normal operation
----------------

TX pipeline
~~~~~~~~~~~

Each stage is one register stage at clk_core. The TX pipeline after the skid
buffer never stalls.

============= =======================================================================
stage         work
============= =======================================================================
skid          two-entry skid buffer on ``txh_``; the accept edge loads it
address       bank and entry of the stream drive the macro's read port
read          read data arrives; the newest in-flight update of the same stream
              replaces it (forwarding); deltas, refresh bit and decision; the
              refresh bit is read and cleared here
decision      new context drives the macro's write port; lane encode
output        the closed flit is loaded into the ``txf_`` output register
============= =======================================================================

A lone header is presented on ``txf_`` four cycles after the edge that accepts
it. The packer closes a flit when it holds four lanes, when the next header
does not fit in the lanes left, or when no header follows in the next cycle.
The first of four back-to-back short headers therefore waits three more
cycles, seven in all. The limit is 8 cycles, without back-pressure.

Forwarding covers the two headers ahead of the one being read: the one in the
decision stage (its write is not issued yet) and the one whose write takes the
same edge as this read (the macro then returns the old word).

Credits and the TX flit queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TX presents a flit only while it holds a credit, and spends one per flit. The
link layer returns credits by pulsing ``txf_credit``, one credit per cycle in
which it is 1. The counter holds up to 255. A closed flit that cannot be
presented at once, or that finds older flits waiting, joins an eight-entry
flit queue, whose head is presented as soon as a credit is held. While the
queue is empty and credits are held, the queue is bypassed.

``txh_ready`` is a register output. It is 1 only while the queue has a free
entry for every header that is accepted or in flight and not yet in a closed
flit, so no header is lost to a full queue. While credits are held the queue
stays empty and ``txh_ready`` stays 1, so TX takes one header per cycle.

With no credit at all, TX takes full headers (one to a flit) until eight
reserve the eight queue entries and a ninth waits in the skid buffer, nine in
all. It then holds ``txh_ready`` at 0. The first credit that returns lets the
ninth header take the freed entry, and ``txh_ready`` rises again once a
further entry is free. Short headers share flits, so more of them are taken
before the queue is full.

RX pipeline
~~~~~~~~~~~

============== ========================================================================
stage          work
============== ========================================================================
input          ``rxf_`` port registers (flit, verdict)
flit buffer    eight flit slots; a flit is written in the cycle after it is presented
unpack         one header a cycle from the head flit; its buffer slot is freed as its
               last header leaves
address        bank and entry drive the macro's read port; stream matches against the
               two headers ahead are computed here
loop           read data, or the newest in-flight update of the same stream; epoch
               check; sequence and line add; the new context is registered and feeds
               the next header in the next cycle
write-back     new context to the macro; undo entry pushed, only by a header that writes
               a context; rebuilt header pushed into the release buffer
release        ``rxh_`` output register, from the release buffer head once its flit is
               verified
============== ========================================================================

Back-to-back headers on one stream keep full rate: the loop stage takes the
previous header's new context from its own register. A read and a write of one
entry in the same cycle return the old word, and forwarding supplies the new
one.

Flit tags and verdicts
~~~~~~~~~~~~~~~~~~~~~~

Each arriving flit gets a 5-bit tag from an arrival counter, and each header
carries its flit's tag down the pipeline and into the undo log and the release
buffer. Verdicts carry no tag. Each verdict judges the oldest flit that was
presented in an earlier cycle and has no verdict yet. A verdict with no such
flit is a link-layer error: it is ignored and counted in ``rx_verdict_errors``.

A good verdict marks every undo and release entry of its flit as verified, and
so does a header that reaches write-back after its flit's good verdict. A
header at write-back in the very cycle in which its flit's good verdict is
applied is pushed verified too, since write-back compares its tag with that
verdict. Without this, the header's entries would stay unverified below
verified ones, retirement would stop at them for ever, and a later bad verdict
would restore a verified context (found by the RX pipeline model). The
oldest undo entry retires once verified, one a cycle. The release buffer head
is sent on ``rxh_`` once verified.

A bad verdict cancels the judged flit and every later flit presented up to and
including the verdict's cycle. Cancelled flits get no further verdict, and the
next flit presented after the verdict's cycle is the replay of the judged
flit. RX then:

#. drops every cancelled flit still in the flit buffer, and rewinds the
   arrival counter to the judged flit's tag, so the replay reuses it;
#. cancels every header of a cancelled flit between unpack and write-back, so
   it neither writes its context nor pushes an entry;
#. restores the unverified undo entries newest first, one macro write a cycle,
   and drops the unverified release entries;
#. resumes unpacking once the restore has finished.

Replayed flits that arrive during the restore wait in the flit buffer, and
verdicts that arrive for them during the restore are applied to the tag
sequence as usual but mark no entry until the restore ends.

Credits, buffer depths and the verdict latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RX keeps its own count of the credits that the link layer holds. It pulses
``rxf_credit`` (one credit a cycle) while that count plus the flit buffer's
occupancy is below 8. Credits are therefore returned as buffer slots free, at
unpack, and after a bad verdict for every cancelled flit dropped from the
buffer. After a core reset the link layer holds no credits, and RX returns
eight once its context sweep is done.

The undo log and the release buffer hold 20 entries each: 16 unverified
headers plus the 4 that can be between unpack and write-back. Unpack reserves
space as it issues: it stalls while either buffer's occupancy plus the headers
in flight reaches 20. It also stalls while 16 unpacked flits have no verdict,
so that no two live flits share a tag. Nothing can overflow whatever the
verdict latency or ``rxh_ready`` do, and correctness never depends on either.

A credit circulates in six cycles at one flit a cycle. The flit is taken by
the port register on edge 1, written into the buffer on edge 2 and unpacked
on edge 3, which frees its slot. The credit output register pulses on edge 4,
the link layer's credit register takes it on edge 5 and its flit register on
edge 6, and our port register takes the next flit on edge 7, which is edge 1
of the next round. Six credits therefore sustain one flit a cycle, which one
full header a cycle needs, and the eight slots leave two spare. The verdict
latency, from a flit's presenting cycle to its verdict's, must be at most 12
cycles for full rate: the unverified headers then stay within the 16 undo
entries and 16 unverified flits with margin. Longer latencies are correct,
and slower.

TX latency (R1) and RX throughput figures are measured by the testbench.

Refresh bitmap and invalidation
-------------------------------

TX has one refresh bit per context stream. A core reset, ``txf_resync`` and a
write to INVALIDATE_ALL set every bit. A write to INVALIDATE sets one. The
read stage reads the stream's bit and clears it. A header that enters the
read stage on the edge that sets the bit sees it set, and when a set and a
clear of one bit fall in the same cycle, the bit stays set. The rule for
firmware is therefore: the first header of the stream to reach the read
stage after the set is sent full. That header may have been accepted before
the AHB response.

``txf_resync`` sampled at edge P sets every bit at P+1. On each stream, the
first header taken at or after P is then sent full, unless an older header
of the stream still waits in the skid buffer at P (behind a full flit
queue). That older header goes full instead, and the later one is sent as
the rules allow. Headers that left the skid buffer before P are unaffected.

The INVALIDATE write completes on AHB only after the core side has set the
bit.

Control and status registers
----------------------------

The AHB-Lite subordinate is on clk_fab. Registers are 32-bit words, accessed
with ``hsize`` 2 at word-aligned addresses. Any other size, or an unmapped
address, gets a two-cycle ERROR response. Registers in the core domain are
reached through a request and acknowledge bridge to clk_core. An access to one
while the core is in reset or sweeping completes with ERROR. The register map
is in the interface notes.

Address and control are taken only in an address phase, and write data only
in the write's data phase before the request to the core side rises. The
bridge holds its own copy of the address, direction and data for the core
side until the next core access, so address and control may change freely
in the waited cycles that follow.

Counters are 48 bits and wrap. A write to SNAPSHOT copies every counter into
its snapshot register in one clk_core cycle, and counter reads return the
snapshot. A core reset clears the counters and the snapshots.

Clocks
------

======== ======== ================= ======================================================
clock    period   uncertainty       drives
                  (setup / hold)
======== ======== ================= ======================================================
clk_core 941 ps   30 / 8 ps         TX, RX, context macros, core CSR side, counters
clk_hst  1.0 ns   30 / 8 ps         the two DMA stages only
clk_fab  2.0 ns   60 / 8 ps         AHB-Lite subordinate, fab side of the bridge
clk_scan 10 ns    60 / 8 ps         every flop in ``shift``
======== ======== ================= ======================================================

The three functional clocks are asynchronous to each other. Each passes
through a clock mux (``hce_clock_mux``) that selects clk_scan while
``scan_mode`` is 1. The modes are ``func`` (``scan_mode`` and ``scan_en`` 0)
and ``shift`` (both 1, only clk_scan runs). Capture is not a signed-off mode.

Crossings
~~~~~~~~~

* fab to core: a request level, held until acknowledged, with address, write
  flag and write data held stable under it (qualified by the request's
  synchronizer);
* core to fab: the acknowledge level and the read data held under it
  (qualified by the acknowledge's synchronizer), and a ``core_active`` level;
* clk_hst has no crossing: the DMA stages take no other signal.

The levels are held until answered, so their crossings need no hold check
and only a bound on their delay. Each is bounded to one clk_core period,
except the request contents (two periods, since the core side takes them
two edges after the request's first stage) and the request and
acknowledge levels, which are bounded tighter for a fab reset.

A fab reset can withdraw a request that the core side has not answered
yet. The core side then still takes it and raises and lowers its
acknowledge. The fab side waits two edges after the reset (the ``settle``
flops) and takes the answer to its first request from the acknowledge
synchronizer's sample at R+2 at the earliest. The withdrawn request's
acknowledge must therefore have fallen at that synchronizer's first stage
before R+2. With the request cleared at R or earlier, its fall takes at most one
clk_core period to be sampled and two more edges to lower the acknowledge,
so with d_r and d_a the request's and the acknowledge's crossing delays,

    d_r + d_a + 3 x 941 ps < 2 x 2,000 ps, that is d_r + d_a < 1,177 ps.

Both are bounded to 400 ps, which leaves 377 ps for the skew of the two
trees between the launching and sampling registers and for the first
stage's setup window. The same bound keeps the request contents: the core
side samples a withdrawn request's contents at most 823 ps plus d_r after
R, and the first access after the reset loads new ones at R+1, about
700 ps later.

Resets
------

``rst_core_n``, ``rst_fab_n`` and ``rst_hst_n`` are active low. Each may fall
at any time and goes to its domain's ``hce_reset_sync``, where one plain flop
samples it at every edge. That flop's output gates the domain's handshake
outputs, so they are 0 from the first edge at which the input is seen low.
Call E1 that edge and R+1 the first edge after the input rises. Every other
flop of the domain is cleared synchronously at E2, from the sampling flop
and a second flop behind it alone, and at every later edge at which both the
input and the sampling flop are low. The clear thus acts at E2 and every
later edge up to R, and the domain takes its inputs at R+1 exactly as at any
later edge. In ``shift``, ``scan_mode`` holds the domain resets released.

The rise thus reaches every register of the domain directly, where a
synchronizer would have cost two edges of input. The NIC releases each
reset from a register on the same clock, and the SDC times the rise like
any other input of that clock, with setup and hold against the mean clock
arrival (integration notes, Port budgets). Every register of the domain
therefore sees the rise first at R+1 and leaves its clear at that edge,
together with the rest. The hold check matters as much as the setup check.
A register that saw the rise before its own edge R would leave its clear
at R and run one edge ahead of the domain. That breaks registers that
advance without input, such as the CSR's two ``settle`` flops, which wait
two edges after a fab reset for the core's active flag to pass its
synchronizer and would wait one too few, and registers whose partner is not
in reset, such as the first DMA stage, which would take the word on
``dma_in`` at R. The clear at E2 does not depend on the input at all.

Each reset's minimum length is 2 cycles of its own clock while that clock
runs, so that E2 is at most R and inputs count from R+1. An input that is
low at one edge only still resets the domain: the clear acts at E2, which is
then the first edge after the rise, and inputs count from E3.

========== =====================================================================================
reset      what a reset of this domain alone does
========== =====================================================================================
core       Clears both pipelines, the TX flit queue and credit count, the RX flit buffer, credit
           count, undo log and release buffer, and the counters. Sets the whole refresh bitmap.
           Then sweeps every context of both directions to zero (valid 0, epoch 0) at R+2 to
           R+129, all banks at once. ``txh_ready``, ``rxh_valid``, ``txf_valid`` and ``rxf_credit``
           are 0 at E2 and every later edge until the sweep is done. No AHB access to a core
           register is taken meanwhile: each completes with ERROR.
fab        Clears the AHB side and its view of the core (STATUS bit 0). A request in flight to
           the core side is withdrawn. If the core
           side has already seen it, the access takes effect there once and its response is lost.
           After the reset the fab side sends no request until the acknowledge of any earlier
           one has fallen, so a stale acknowledge is ignored. A withdrawn request's
           acknowledge falls before R+2 by the crossings' bounds (section Crossings).
hst        Clears both DMA stages to zero. ``dma_out`` is 0 after E2 up to and including R+1,
           and after R+2 holds the word taken at R+1.
========== =====================================================================================

The link layer is told of our core reset by ``rst_core_n`` itself. It clears
the RX credits that it holds and its pending verdicts when our core reset
asserts, and ignores ``rxf_credit`` at every clk_core edge at which
``rst_core_n`` is low, since ``rxf_credit`` can still be 1 at E1. It sends
only on credits returned afterwards, and may return its own receive credits
on ``txf_credit`` from R+1 on, where each one counts. After either
end's core reset the link retrains and pulses ``txf_resync``, which sets the
whole refresh bitmap, so the partner's TX sends every stream full before any
short header. Short headers that arrive in between find no valid context and
are dropped and counted.

Floorplan
---------

TX is the north lane and RX the south lane, each running from its west pins
to its east pins. Each lane's eight macros stand in one row at mid-lane, in
pairs that face a shared pin channel (the west macro mirrored, MY, the east
one R0), since every macro pin is on the macro's west edge in M4. Pins on the
west and east edges use M4 and M6, on the north and south edges M5 and M7. M8
and M9 carry power only.

Each DMA bit enters on the north edge and leaves on the south edge at the
same x and on the same layer, so the bus crosses both lanes straight down.
Its wires run on M3, M5 and M7 (38%, 45% and 11% of the bus wire in run 08).
The two stages, ``dma_north`` and ``dma_south`` (576 SDFHx1 flops each), have
no region or placement script of their own. Global placement, which is
timing and routability driven, puts both in one band across the full width
at the lane boundary, between the two macro rows, with each bit's two flops
next to each other. Because a bit's two pins share one x, its wire length is
the same wherever its flops sit on the line between them, so nothing pulls
the stages towards the pins. In run 08 the north stage spans y 64.4 to
91.9 um (mean 76.6 um) and the south stage y 63.9 to 89.5 um (mean 75.2 um),
against the lane boundary at 71.3 um, and both span x 3.3 to 179.1 um. The
clk_hst paths of run 08, timed with signoff's extraction and the slow or the
fast libraries, are these:

=================== ================ ========= ======== ======= =======
clk_hst path        wire per bit,    wire,     setup    hold    hold
                    mean / worst     total     at SS    at SS   at FF
=================== ================ ========= ======== ======= =======
pin to north stage  69.1 / 88.8 um   39,807 um +286.4   +33.4   +5.0
north to south      3.5 / 70.7 um    2,041 um  +761.4   +33.1   +6.0
south stage to pin  80.0 / 132.6 um  46,057 um +208.6   +150.2  +68.0
=================== ================ ========= ======== ======= =======

Slack is in ps, and the input and output paths have 470 ps of their period
outside the block. We keep this placement. The input and output paths carry
the long wires and still keep at least 208.6 ps of setup at SS, at the cost
of 380 repair buffers on the output wires. Stages in bands under the north
and south pins would move about 140 um of wire into the stage-to-stage path,
which has the whole 1.0 ns period and needs no more slack, and would
shorten the input paths, whose hold at FF is already the block's thinnest
functional hold (+5.0 ps at ``dma_in[55]``, with 103 hold buffers on the 576
input paths). The price is room, because the 1,152 flops (420 um2) and their
reset gates take rows between the macro rows that the logic of both lanes
uses too. ``make check-floorplan`` holds the DMA pins to the north and
south edges, each ``dma_out`` bit under its ``dma_in`` bit on the same
layer, but not the stages' position.

The outline is derived from the synthesized netlist by the floorplan script,
which counts every flop at the area of its SDFH scan twin:

=================================== ==================================
quantity                            value
=================================== ==================================
standard cells, flops as SDFH       8,268 um2 (14,373 flops)
macros, 16 of 8.36 x 33.6 um        4,494 um2
core at 52% starting utilization    (8,268 + 4,494) / 0.52 = 24,542 um2
height at 1.3:1                     sqrt(24,542 / 1.3) = 137.4 um, rounded to
                                    138.240 um (64 x 2.16 um)
width                               24,542 / 138.24 = 177.5 um, rounded to
                                    177.552 um (411 x 0.432 um)
aspect                              1.284
=================================== ==================================

The height is a multiple of 2.16 um, eight rows of 0.27 um and 45 M4 tracks,
and the width a multiple of 0.432 um, eight sites and nine M5 tracks, so
rows, tracks and macro positions share one grid. Each lane is 69.1 um tall
and its macro row with halos takes 35.8 um, which leaves 16.7 um of rows
above and below the row. A pair of macros with its 8 um channel is 24.7 um
wide, and pairs stand 10 um apart, so a lane's row is about 129 um of the
177.6 um core. The halo around each macro is 1.0 um in x and 1.08 um (four
rows) in y. The die adds a 2.16 um margin on each side.

Spare cells
~~~~~~~~~~~

We place islands of spare cells in the floorplan, so that a functional
fix found late can be made in metal only, with every base layer kept. Each
island holds the cells below, at the smallest drive that the flow allows,
and all of them stand FIXED in three rows of 2.6 um:

============== ============================ ====================================================
kind           cell                         use in a fix
============== ============================ ====================================================
inverter (2)   INVx1_ASAP7_75t_R            polarity change, or a buffer as a pair
buffer         BUFx2_ASAP7_75t_R            a repeater or a delay
nand, nor      NAND2x1, NOR2x1 (RVT)        a missing term or gate condition
and_or, or_and AO22x1, OA22x2 (RVT)         a two-way select or a masked condition
xor            XOR2x2_ASAP7_75t_R           a compare or parity bit
flop (2)       SDFHx1_ASAP7_75t_L           an added register, the cell of the scan flops
clock_gate     ICGx2_ASAP7_75t_L            a gated register group, the cell of every clock gate
tie (2)        TIELOx1_ASAP7_75t_L          one for the gates, one for the flops and clock gate
============== ============================ ====================================================

Every input is tied low, so the flops' and the clock gate's clocks are
inactive and their scan and enable pins are off, and every output is open.
The spare flops are on no scan chain. The gates, both ties and the gates'
tie net are dont_touch, so that buffer removal and repair leave them alone. The flops
and the clock gate are not, because the tree builder and the clock script
refuse to reconnect or swap a dont_touch cell. They cannot be resized
either, since SDF* and ICG* are dont-use cells of the flow.

We size the pattern by count rather than by reach:

* About 1% of some 50,000 cells is 500 cells, or 38 islands of 13.
* Five rows of islands at 138.24 / 5 = 27.65 um put the middle row on the
  lane boundary, and nine columns at 177.98 / 9 = 19.78 um give 27 islands
  in the three rows that cross no macro.
* In the two macro rows a grid point moves to the nearest free footprint
  within half a pitch. That leaves seven a row, at both ends and in the
  three gaps between pairs, so 41 islands and 533 cells (76.5 um2) in all.
* Without macros the farthest site on such a grid is
  sqrt(9.89^2 + 13.82^2) = 17.0 um from an island centre. The floorplan
  measures the real figure over every row, 20.1 um, and stops above
  30 um. The 30 um rule alone would allow a pitch of 42 um and 20 islands.

Islands keep out of the macro halos and of the pin channel in front of each
macro's pin edge, which carries the macro pin wires and their hold buffers.
They also keep out of the two DMA stage bands. In run 11 the stages put 13
to 28 flops a row between y 64.3 and 70.7 um and between y 79.4 and
86.4 um, and at most 11 a row in the 6.48 um just above the lane boundary
(71.3 um), so the middle row of islands stands in that strip. The
utilization target counts the logic and macros without the spares.

Scan
----

Sixteen chains, each within one clock domain and balanced within it. Plain
flops are swapped to SDFH cells after synthesis and stitched by placement.
SDFH has only QN, so chains invert. ``scan_out`` is gated by ``scan_mode``.
No chain ends on a synchronizer's first stage.

Clock trees and skew schedule
-----------------------------

Each functional clock enters on the north edge and goes through its clock
mux, which the clock script moves under the pin and gives the AO21x2 drive.
The tree builder then builds one tree a clock from BUFx12 (LVT), with clock
wires estimated at M5's resistance and capacitance. The clock gates of the
TX flit queue, the RX flit buffer, the undo log, the release buffer and the
CSR get subtrees of their own, and each gate is given the ICGx2 LVT cell.
The builder hangs the gates on a tree of their own beside the register
tree, two to four gates of one unit to a leaf, and balances the two trees
with delay buffers. Its estimate runs long and left the ungated registers
last, so the clock script removes those buffers and aligns the gates
itself.

The global router keeps clock nets on M4 to M7 only where they reach no
register, so every leaf net is routed on M2 and M3, whose resistance is
about twice M5's. In run 08 a release-buffer leaf whose eight registers
spread over 38 um (half-perimeter) was routed with 78 um of wire and reached
65.6 ps of slew at TT, against 14.5 ps at its BUFx12 and a limit of 60 ps.
Before the gates are aligned, the clock script therefore splits every leaf
whose register pins span more than 30 um: the far half of its registers is
moved to a second buffer of the same cell, driven from the same net, and
each buffer is placed at the centre of its half.

A gated subtree takes 30 ps (undo log, 80 registers near the gate) to
146 ps (release buffer, 144 registers spread over the whole unit) from the
gate's clock pin to its registers, so the gates cannot all hang at one
level. Each leaf of the gate tree is moved to the tree buffer whose
arrival, with the wire to the leaf, brings the mean of its gates' registers
nearest the mean of the ungated registers, with BUFx2 delay stages in front
where no buffer is late enough. The release buffer's leaves sit 95 um from
the gate tree's root and need it directly, so that root is a BUFx24. A tap
on the register tree delays every ungated register below it, and those are
not moved again, so a register-tree buffer above 300 registers is no tap.
The ungated registers arrived 10 ps earlier once routed than the placement
estimate had them in run 06, and the gated ones 1.5 ps earlier, so the
gates aim 8 ps ahead of the ungated mean. On run 06's placement the
registers then spread from 282.0 to 330.5 ps, against 281.6 to 350.6 ps
before.

The two context reads are helped by clocking their macros early. The offsets
are listed in ``flow/skew_schedule.csv``, with their endpoints and the path
that each serves:

================= ======== =============================== ==================================================
row               offset   endpoints                       path served
================= ======== =============================== ==================================================
tx_context_macros 30 ps    rclk and wclk of the 8 TX       context read data through bank select and
                           context macros                  forwarding into the decision-stage registers
rx_context_macros 70 ps    rclk and wclk of the 8 RX       context read data through forwarding select and
                           context macros                  add into the RX loop register
================= ======== =============================== ==================================================

An offset is counted from the mean clk_core arrival at the registers, at
the slow corner, midway between early and late arrival. The scheduled pins
are taken off the clock net before the tree is built. Afterwards each
macro's two clock pins get a BUFx12 leaf, which the clock script hangs on
the tree buffer whose arrival brings the macro nearest its scheduled time,
with BUFx2 delay stages in front where no buffer is late enough. A group
still more than 16 ps late in a later round loses one of its delay stages
again. A macro looks for its tap within 140 um, because the two west TX
macros found no early enough buffer within 80 um and were routed 32 ps late
in run 08. Macros and gate leaves are placed together, round by round, and
the register mean is measured again in each round, since every move loads
the tree. Only
buffers ahead of every clock gate are taps, since a macro behind a gate
would be clocked only while that gate is enabled. The RX
offset is the larger because the RX read path was 43 ps short at placement
with ideal clocks, while the TX read path had 29 ps to spare. An early macro
also gains its offset at its own hold check, and loses it on the address,
enable and write-data paths into it, which had 26 ps (TX) and 37 ps (RX) to
spare at placement and are left to timing repair.

The 8 ps by which the gates aim ahead of the ungated mean is not an offset
of the schedule. It corrects the placement estimate, which has the ungated
registers about 10 ps later than routing gives them and the gated ones
about 1.5 ps later, so that the gated registers arrive with the ungated
ones once routed. No path relies on a gated register being early, and the
gated registers are held to the skew limit with every other register.

``make schedule-table`` writes the schedule as integration receives it,
one row for each of the 32 scheduled clock pins: its offset, its target and
routed arrival at SS, the difference, the macro that launches the read, the
registers that capture it, and the setup slack of that path with the offset
and without it. ``make clock-schedule`` writes the table and holds the
routed tree to it at the slow corner, with signoff's extraction: clk_core
insertion delay at most 350 ps, skew at most 80 ps among the registers, no
offset beyond 120 ps, and every scheduled pin within 15 ps of its target.
The stage aims every macro within 5 ps of its target at the placement
estimate. Routing then moved the macros by -8.3 to +6.9 ps against the
registers in run 11, and every scheduled pin ended within 11.2 ps of its
target. In run 15 it moved them by -10.4 to +16.2 ps, the most where the
wire from the tap is over 80 um long (four TX macros), and TX bank 4 ended
16.0 ps late. On run 15's global routes 15 of the 16 macros were within 5
ps of their routed arrival and one within 10.2 ps, so the global route
stage trims each macro that is more than 3 ps off there
(``flow/clock_trim.tcl``). It tries each size of the macro's leaf buffer
(BUFx10 to BUFx24) and of its delay stages (BUFx2 to BUFx5), and for a
macro still early a delay stage in front of the leaf, and keeps whatever
brings the macro nearest its target. A BUFx8 leaf is not tried, because it
reached 72 ps of slew at SS at the macro pins, about 55 ps at TT against
signoff's clock-pin limit of 60 ps. With BUFx8 allowed, a trial on run 15's
global routes took the TX macros from -41.6 to -26.1 ps against the
registers to -35.2 to -29.3 ps, with 11 cells resized, in about 20 minutes.
The table of the last recorded run is kept in ``runs/skew_schedule.csv``.
In run 20 the trim put a BUFx6f delay stage in front of TX bank 2's leaf,
at the end of a 119 um wire from its tap, and detailed routing made that
wire slower than its estimate, so the bank arrived 15.6 ps after its
target. The ECO on the final database takes that stage out (section Timing
repair), and in run 21 the bank arrived 8.0 ps after its target.

Timing repair
-------------

The flow times one set of constraints at a time, at both corners. Timing is
repaired in the functional mode after the tree and again at global route,
to 10 ps of setup and 10 ps of hold. Detailed routing moved setup by up to
20 ps in run 04, and the last misses are left to the ECO.

Shift needs repair of its own. Every clock mux then passes ``clk_scan``, so
the three trees meet on one clock, and the register bridge's crossings, the
core reset and the ports, which are asynchronous or under an exception in
functional operation, get hold checks against ``clk_scan``. After the
functional repair the tree's database is read again with the shift
constraints in a separate session, at the fast corner alone as signoff's
hold check loads it, and hold is repaired there to 10 ps.
Every flow session that reads the shift constraints holds the scan flops'
SE pins at 1 rather than ``scan_en`` itself, because OpenSTA passes no clock
edge through a clock gate whose SE pin is held at 1, and the registers
behind every gate would go untimed. The session sets
``::scan_enable_at_flops`` before it reads the constraints, so the case is
in force when the port budgets pick their reference register, and that
register is picked from every register, as in signoff. In run 15 the case
was moved only after the budgets were read, the ECO's reference was 16.7 ps
earlier than signoff's, and the ECO read shift hold at SS 16.7 ps worse.
Functional setup is repaired again at global route, with these hold buffers
in place.

The hold buffers of the shift session are held to the electrical limits
there too, with repair_design after the hold repair, because no later
repair in that mode looks at the nets that they drive.

The ECO runs on the routed database with wires extracted by the kit's rules.
The port budgets count from the register nearest the mean clock arrival,
picked when the constraints are read, and signoff reads them one corner at a
time after its extraction. Every session that reads the budgets therefore
reads them after its own parasitics: the ECO after an extraction, the clock
stage and the shift hold session after the placement estimate. A session
that loads two corners picks the register nearest the mean at both, which
at FF put the ``clk_scan`` reference 13.8 ps earlier than signoff's. One
input delay cannot hold a reference per corner, and both modes in one
OpenSTA session crash on reference-pin delays, so each ECO session loads
one mode and one corner:

=========== ===== ====== ====================================================
session     mode  corner repair
=========== ===== ====== ====================================================
setup       func  SS     slew, capacitance and fanout, then setup to 15 ps
hold        func  FF     hold to 10 ps, then slew, capacitance and fanout
shift       shift FF     hold to 10 ps, then slew, capacitance and fanout
report      both  SS, FF none, four sessions that time the routed result
=========== ===== ====== ====================================================

The rule for hold is that it never spends functional setup. A hold session
does not see setup at SS, so the setup session lists every net whose driver
has less than 50 ps of functional setup slack at SS, and the hold sessions
leave those nets alone. A scan input on such a net is the exception: an SI
pin has no functional path, and its own setup paths are the chain's, with
nanoseconds to spare in every mode, so a hold session ends by putting a
BUFx2 in front of every SI pin still under the hold margin. It loads the
shared net with one input pin. In run 18 the guard left
``tx.lookup.written_context[45]/SI`` at +2.98 ps after the functional hold
session, and one such buffer took the session to +10.00 ps. Run 19 put in
that buffer, and the thinnest hold at signoff was then +7.72 ps (shift, FF).
Their hold buffer (BUFx2) adds about 13 ps at FF and 26 to 37 ps at SS. Run 12 lacked this and put a 45 ps shift hold buffer on the
``rxh_ready`` input, which then missed setup at SS by 4.5 ps.

A functional input is a hold endpoint in shift because the kit's SDFH
Liberty holds D to an unconditional hold arc next to the scan-enable ones,
so OpenSTA checks D with SE at 1. ``rxh_ready`` reaches 171 such D pins in
the release buffer and no macro or clock gate. The shift constraints give
every input a minimum delay of 0 against ``clk_scan``, which is what a
parent that shifts on that clock presents, so they stand.

The setup session first repairs the electrical limits on the routed block,
before any net changes, because the last placement estimate showed none of
the seven pins that run 09 left over the slew limit. That repair reads the
global routes, so it takes a margin of 20%. It keeps every buffer
(repair_timing without buffer removal), since signoff's frozen check holds
every cell of the routed block in place. Each session ends with a round of
slew, capacitance and fanout repair, because hold buffers can leave a long
wire behind a small cell (run 08 left 0.3209 ns at a chain input, limit
0.32 ns).

repair_design places its repeaters by a Steiner estimate of each wire,
which can keep a long net within the slew limit where the extraction puts
it over. It then grows the driver, which cannot move and gets its old size
back. In run 15 that left ``scan_out_14_buffered``, 150 um from its gate on
the east edge to the port buffer on the north edge, at 0.3208 ns at SS. The
setup session therefore ends by splitting every net whose load pin is still
over the limit with a BUFx4 halfway between driver and load.

The block must keep 5 ps of setup and hold at signoff. The ECO repairs
setup to 15 ps and hold to 10 ps. Every net keeps its extracted wires in a
repair session, and a net that the repair changes is timed with the
placement estimate. Without that estimate loaded, the resizer timed
changed nets with no wire at all (EST-0027), and run 15's setup session
ended at +10.48 ps where signoff read +0.67 ps. The estimate itself ranged
from 0.63 to 1.30 times the extraction (10th to 90th percentile of the
nets of run 15's routed block), and the repair favours the changes whose
estimate gains most. In run 17 a pin swap moved a context macro's read
data net, estimated at 8.2 fF where its wire has 15.8 fF, and the setup
session read +17.8 ps at ``rx.context_loop.write_context[55]`` where the
routed block had +2.5 ps. The setup repair therefore swaps no pins, and
after each pass the extraction is read again, which puts the old wire back
on every net whose pins kept their names, so that a resized or VT-swapped
cell is timed with its real wires. Setup is repaired again, three passes at
most, until it holds the margin there. On run 15's block this ended at
+15.67 ps on the extraction, and +20.9 ps at ``write_context[55]``. Cells that a repair leaves unchanged are locked while the
new ones are legalized, and every net whose pins changed loses its wires
inside an incremental global route. A route session of its own then routes
only those nets. The router's first three passes leave every net that
still has its wires and later ones touch such a net only at a violation,
so the other nets keep their wires and their guides. Extraction drops the
router's patches from the database in memory, so each extraction runs in a
session of its own, and nets changed by an earlier session keep their
placement estimate until the route. Where the router stops on a pin
without access (DRT-1231), the route session lists that pin's net and
fails, and a new session routes the repaired database again with every
listed net's wires removed too. Run 15 routed again inside the failed
session and stopped at 704 violations, while run 14's fresh session routed
clean. The result, with fill and its GDS, is the final database.

A change asked for after that is an ECO on the final database, which keeps
it for comparison. The one ECO so far changes the functional constraints in
two patches on a copy, which signoff, the hand-off and the project's checks
read. ``eco/reset_rise.patch`` times the reset inputs' rise with a hold
check (section Resets), and ``eco/bridge_bounds.patch`` bounds the bridge's
request and acknowledge to 400 ps (section Crossings). The ECO reads the
final database with its extraction and those constraints, repairs hold at
FF to 10 ps with the timing ECO's setup guard, and routes the changed nets
as the timing ECO does. It also drives TX bank 2's clock leaf buffer from
the input net of the trim buffer in front of it and removes that buffer
(section Clock trees and skew schedule). Signoff's frozen check compares
its result with the final database: placement, pins, outline and clock tree
are kept, with the trim buffer and the leaf buffer behind it as the
exceptions.

Power grid and static drop
--------------------------

M1 and M2 rails follow the rows. M5 and M6 straps at a 5.4 um pitch cover the
core, and the macros' M4 supply stripes are reached by M5 straps of their own.
M7 holds only via stacks from M6 to M8. M8 and M9 carry the main straps at a
10.8 um pitch, and the block's supply pins are the M9 straps. Each via stack
from M5 to M8 has at most five rows of cuts, so that its M6 pad stays within
the 0.64 um maximum width of M6. At a 21.6 um pitch with full stacks, run 05
dropped 3.13% on VDD and broke that width rule.

The static drop is taken with the parent's grid feeding our VDD and VSS only
where it meets the block's M9 supply pins, which is signoff's default feed
over a block's pins on their highest layer. The current is the workload's
power with 1.5 mW added for each context macro. Each rail, VDD and VSS
separately, must stay within 3% of the supply. The parent's own drop down to
our pins is counted against the parent's share of the limit.

RTL freeze
----------

The RTL is frozen at commit cf61995, the RTL of the first full pass to GDS
(run 04). From there on an RTL change needs a reason from a report, a review
or a failing test, and the reason is recorded in ``runs/`` with the change.
