Muphrid-HCE interface
=====================

The block's behaviour at its ports and registers is given here fully enough to
verify from. Formats, rules and pipelines are in the specification.

Ports
-----

Every input is registered at the edge nearest its pin and every output comes
from a register, gated only by its domain's reset as sampled at the last
edge, so no combinational path runs from port to port.

=================== ===== ========= ==========================================================
port                dir   clock     meaning
=================== ===== ========= ==========================================================
clk_core            in              1.0625 GHz datapath clock
clk_fab             in              500 MHz AHB-Lite clock
clk_hst             in              1.0 GHz DMA pass-through clock
clk_scan            in              100 MHz scan shift clock
rst_core_n          in    clk_core  core reset, active low; falls at any time, rises on the clock
rst_fab_n           in    clk_fab   fab reset, active low; falls at any time, rises on the clock
rst_hst_n           in    clk_hst   hst reset, active low; falls at any time, rises on the clock
txh_valid           in    clk_core  header offered
txh_ready           out   clk_core  header taken at an edge where valid and ready are 1
txh_data[127:0]     in    clk_core  transaction header
txh_stream[10:0]    in    clk_core  stream ID
rxh_valid           out   clk_core  rebuilt header offered; once 1, it holds, with ``rxh_data`` and
                                    ``rxh_stream`` unchanged, until the header is taken
rxh_ready           in    clk_core  header taken at an edge where valid and ready are 1
rxh_data[127:0]     out   clk_core  rebuilt header
rxh_stream[10:0]    out   clk_core  stream ID
txf_valid           out   clk_core  flit presented, one cycle per flit, one credit spent
txf_data[255:0]     out   clk_core  flit
txf_credit          in    clk_core  one credit returned for each cycle at 1
txf_resync          in    clk_core  link retrain: set the whole refresh bitmap
rxf_valid           in    clk_core  flit presented, one cycle per flit, needs a credit
rxf_data[255:0]     in    clk_core  flit
rxf_credit          out   clk_core  one credit returned for each cycle at 1
rxf_verdict_valid   in    clk_core  CRC verdict for the oldest flit without one
rxf_verdict_ok      in    clk_core  1: good, 0: bad (replay follows)
ahb_hsel            in    clk_fab   AHB-Lite subordinate select
ahb_haddr[11:0]     in    clk_fab   byte address
ahb_htrans[1:0]     in    clk_fab   IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite          in    clk_fab   write
ahb_hsize[2:0]      in    clk_fab   2 (word) only
ahb_hburst[2:0]     in    clk_fab   any; each beat is a single access
ahb_hprot[3:0]      in    clk_fab   ignored
ahb_hwdata[31:0]    in    clk_fab   write data, in the data phase
ahb_hready          in    clk_fab   previous transfer ended
ahb_hreadyout       out   clk_fab   this subordinate's ready
ahb_hresp           out   clk_fab   0 OKAY, 1 ERROR
ahb_hrdata[31:0]    out   clk_fab   read data
dma_in[575:0]       in    clk_hst   host DMA bus from the north
dma_out[575:0]      out   clk_hst   the same bus two clk_hst cycles later, to the south
scan_mode           in    static    1 in shift: clocks muxed to clk_scan, resets held released
scan_en             in    clk_scan  shift enable
scan_in[15:0]       in    clk_scan  chain inputs
scan_out[15:0]      out   clk_scan  chain outputs, 0 while scan_mode is 0
=================== ===== ========= ==========================================================

Register map
------------

Offsets are byte addresses on ``ahb_haddr``. Fab registers answer in the
cycle after the address phase. Core registers go through the bridge and take
about 6 clk_fab cycles, during which ``ahb_hreadyout`` is 0.

Address and control are taken only at an edge where ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are 1. Write data is
taken only in the write's data phase, where the manager holds it until
``ahb_hreadyout`` is 1. Their values at every other edge have no effect,
including the address and control of an IDLE transfer in a core access's
waited cycles.

======== =============== ====== ====== =================================================================
offset   name            domain access content
======== =============== ====== ====== =================================================================
0x000    ID              fab    RO     0x4843_4501
0x004    CONFIG          fab    RO     [3:0] CONTEXT_BANKS, [15:8] RX flit slots (8), [23:16] undo entries (20)
0x008    STATUS          fab    RO     [0] core active (out of reset and swept), as seen by the fab side;
                                       a fab reset clears that view, so after ``rst_fab_n`` rises a read
                                       with its address phase at the first or second clk_fab edge returns
                                       0 even while the core is active and core registers answer
0x00C    SCRATCH         fab    RW     32 bits, cleared by a fab reset
0x100    INVALIDATE      core   WO     [10:0] stream: set its refresh bit; no effect above the context count;
                                       bits [31:11] are ignored
0x104    INVALIDATE_ALL  core   WO     any value: set every refresh bit
0x108    SNAPSHOT        core   WO     any value: copy every counter into its snapshot
0x10C    CORE_STATUS     core   RO     [7:0] TX credits held (saturates at 255), [15:8] undo occupancy,
                                       [23:16] release occupancy, without the header held on ``rxh_``
                                       (a full buffer reads 20 while the oldest header waits on
                                       ``rxh_``), [24] RX restoring
0x200    counter 0 LO    core   RO     snapshot bits [31:0]; counter *n* LO at 0x200 + 8n
0x204    counter 0 HI    core   RO     [15:0] snapshot bits [47:32]; counter *n* HI at 0x204 + 8n
======== =============== ====== ====== =================================================================

Bits that the table does not name read 0, and writes to them are ignored.
Writes to RO registers are ignored and reads of WO registers return 0, both
with OKAY. Every other offset gets ERROR.

======== ===================== ==================================================================
counter  name                  counts
======== ===================== ==================================================================
0        tx_headers            headers taken on ``txh_``
1        tx_short              headers sent short
2        tx_full               headers sent full
3        tx_flits              flits presented on ``txf_``
4        rx_flits              flits taken on ``rxf_``, cancelled ones too
5        rx_headers            headers sent on ``rxh_``
6        rx_dropped            short headers dropped for no context, valid 0 or another epoch, as
                               the drops happen, in flits that are later cancelled and in
                               replays too
7        rx_bad_verdicts       bad verdicts that judge a flit
8        rx_restored           undo entries restored; only a header that writes a context pushes
                               one
9        rx_verdict_errors     verdicts with no flit to judge, good or bad
======== ===================== ==================================================================

Requests that meet
------------------

=============================================== ================================================================
case                                            outcome
=============================================== ================================================================
back-to-back headers on one stream              full rate; each header sees the previous one's context (TX and RX)
read and write of one context entry in a cycle  the macro returns the old word; forwarding supplies the new one
invalidation against headers of that stream     the first header of the stream to reach the TX read stage after
in flight                                       the bit is set goes full; a set and a clear in one cycle leave it set
INVALIDATE response                             given only after the bit is set
``txf_resync`` during traffic                   sampled at edge P, it sets every refresh bit at P+1; on each stream
                                                the first header taken at or after P goes full, or instead an older
                                                header of the stream still in the skid buffer at P; headers that
                                                left the skid buffer before P are unaffected
verdict and flit in the same cycle              the verdict judges an older flit; a bad one cancels the flit of
                                                the same cycle too
good verdict before a flit's last header        the later headers are marked verified as they reach write-back
reaches write-back
bad verdict during a restore                    judges the oldest replayed flit; its flits are dropped from the
                                                buffer, and the restore goes on
verdict with no flit to judge                   ignored and counted
AHB access to a core register during a core     ERROR response, without reaching the core
reset or sweep
core reset while a core access waits            ERROR response; the access may or may not have taken effect
fab reset while a core access is in flight      the access takes effect at most once; no response is given. The
                                                first core access after the reset waits until that access's
                                                acknowledge has fallen and gets its own response
header offered in the cycle a core reset        taken at the first clk_core edge after ``rst_core_n`` falls, where
asserts                                         ``txh_ready`` is still 1, and lost with the pipelines like every
                                                header taken up to that edge; ``txh_ready`` is 0 at every later
                                                edge until the sweep is done and is next 1 at the 131st edge
                                                after the rise
=============================================== ================================================================
