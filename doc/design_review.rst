Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time from the plan and the
requirements alone. Each row is a case that broke the plan, worked step by
step, with the fix and the test or run that covers it. Rows R1 to R10 come from
the first review, S1 to S5 from the second, M1 from the model check of the
RX pipeline, T1 from a bench run on the released design, U1 and U2 from
a review of T1's fix by a reviewer who had no part in it, V1 from a
simulation of the early rise that the constraints then allowed, and W1
from a simulation of the bridge's crossings at the delays that the
constraints then allowed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - Four back-to-back short headers. A packer that holds the first header
       until the fourth arrives presents it 9 cycles after accept, over the
       8-cycle limit.
     - high
     - The closed flit is loaded straight into the ``txf_`` output register.
       A lone header takes 4 cycles and packing adds at most 3, so the worst
       case is 7.
     - bench run ``latency``, which measures every header and fails above 8
   * - R2
     - ``rxh_ready`` low or slow verdicts fill the release buffer or the undo
       log while 3 or 4 headers are still between unpack and write-back. They
       find no entry and are lost, and a lost undo entry restores the wrong
       context on the next replay.
     - high
     - Unpack reserves space as it issues and stalls while occupancy plus the
       headers in flight reaches the depth. Both buffers hold 16 plus the 4
       in flight.
     - bench run ``stalls``, with overflow assertions in the RTL and a bad
       verdict at full undo depth
   * - R3
     - A good verdict lands while the last headers of its flit are still in
       the pipeline. Their undo entries are pushed after the retirement and
       never retire, so the log fills and a later replay rolls back verified
       contexts.
     - high
     - Each header carries its flit's tag. A good verdict marks the flit's
       entries verified, and a header that reaches write-back after that
       verdict is pushed already verified.
     - Murphi model of the RX pipeline, and bench run ``verdicts`` with the
       verdict latency swept over every stage
   * - R4
     - Only our core is reset. Our RX contexts are swept invalid while the
       partner's TX keeps valid contexts and sends short headers, which our
       RX drops on every active stream for ever.
     - high
     - ``txf_resync``, pulsed by the link layer on the retrain after either
       end's reset, sets the whole refresh bitmap.
     - bench run ``resync``, with a far-end compressor model that is not reset
   * - R5
     - The core reset falls just before an edge with ``txh_valid`` and
       ``txh_ready`` high. A ready register that clears one edge later lets
       logic in reset take a header, which is lost. ``rxh_valid``,
       ``txf_valid`` and ``rxf_credit`` have the same fault.
     - high
     - The handshake outputs are gated by the domain reset, which asserts on
       a clock edge (see S4), so they fall on the edge where the reset
       asserts.
     - bench run ``resets``, which asserts each reset just before a handshake
       edge, and the bench's handshake assertions
   * - R6
     - TX contexts are never written after reset. The first full header's
       epoch is X plus 1, and the next short header's epoch compare drives
       ``rxh_valid`` to X in four-state simulation.
     - medium
     - The reset sweep writes valid 0 and epoch 0 into every TX and RX
       context.
     - four-state simulation of the reset, and gate simulation
   * - R7
     - Firmware invalidates stream 5 while a header of stream 5 is in flight.
       That header reads the bit, goes full and clears it, and a header
       accepted after the response goes short, against a promise that every
       header after the response goes full.
     - medium
     - The rule is restated: the first header of the stream to reach the
       read stage after the set goes full. A set and a clear in one cycle
       leave the bit set.
     - bench run ``invalidate``, at every cycle offset
   * - R8
     - Loop registers scheduled 120 ps late on a 300 ps tree reach 420 ps of
       insertion, over the 350 ps limit, and moving launch and capture of the
       loop together gains nothing.
     - high
     - Early offsets only, on the macro clock pins and the registers that
       launch macro address and write data. The loop is fixed in logic.
     - clock-tree run and the schedule check on routed arrivals
   * - R9
     - The locked cell ceiling of 100,000 lets synthesis reach 150,000 cells
       before the size check fails.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The count is reported against the
       50,000 estimate in every run record.
     - the cell column of the run table
   * - R10
     - Steering ``CONTEXT_BANKS`` toward 50,000 instances can add 8 macros
       and a quarter of the core area while closing little of the gap, and an
       odd count leaves one macro without a facing partner.
     - medium
     - The rule stays, since every count from 7 to 12 is accepted with
       unchanged throughput. An off count corrects the planned size in the
       documents, and nothing is padded. An odd macro faces the context unit
       alone.
     - first synthesis record in the runs folder
   * - S1
     - Flits F0 to F8 each carry one short header and verdicts take 14
       cycles. F0's slot is freed after write-back, F8 reuses it, and F0's
       good verdict then retires F8's undo entry and releases F8's header,
       whose own verdict is bad.
     - high
     - Verdict state follows a 5-bit flit tag, not the buffer slot. A tag is
       reused only after 32 arrivals, and unpack stalls while 16 unpacked
       flits have no verdict, so no two live flits share a tag.
     - bench run ``verdicts`` (this exact case)
   * - S2
     - Which flits a bad verdict cancels, and whether they still get
       verdicts, was open. A link layer that sends verdicts for dropped flits
       makes RX apply them to the replay.
     - high
     - Specified: a bad verdict cancels the judged flit and every flit
       presented up to and including its cycle, cancelled flits get no
       verdict, and the next flit presented is the replay.
     - Murphi model of the replay protocol, bench run ``verdicts``
   * - S3
     - After a core reset of ours the link layer can hold 16 RX credits for 8
       slots, or none after the partner's reset.
     - high
     - Specified: the link layer clears its RX credits and pending verdicts
       when our core reset asserts, not on a retrain, and RX returns its 8
       credits after the sweep.
     - bench run ``resets``, counting credits after each reset
   * - S4
     - An asynchronously asserted reset drops ``txf_valid`` and ``txh_ready``
       in mid-cycle into running neighbours, which can see a transfer that we
       never took.
     - high
     - A plain flop samples each reset input, and the handshake outputs are
       gated by it, so they fall on a clock edge. The other flops are cleared
       from the edge after that one (T1 gives the release).
     - bench run ``resets``, and static timing of the sampling flop's
       output as a register path
   * - S5
     - With slots freed at write-back, the credit loop at one flit a cycle is
       9 edges against 8 slots, so full headers reach at most 889 per 1,000
       cycles.
     - high
     - Slots free at unpack, which shortens the loop to six cycles against
       eight slots, and the verdict latency for full rate is bounded at 12
       cycles.
     - bench run ``streams`` (full headers at one per cycle)
   * - M1
     - A flit holds a full and a short header, and its good verdict is
       applied in the cycle in which the full header is at write-back. The
       full header's entries are pushed unverified under the short header's
       verified ones, so retirement stops for ever and a later replay
       restores a verified context.
     - high
     - A header at write-back in the cycle in which its flit's good verdict
       is applied is pushed verified. Found by the RX pipeline model.
     - Murphi model of the RX pipeline (``make -C model/murphi same-cycle``
       shows the failure without the rule), bench run ``verdicts``
   * - T1
     - A reset input rises just after edge R and the neighbour acts at R+1:
       the link layer returns credits, an AHB manager starts a transfer, the
       host sends a DMA word. The synchronizer held the domain clear until
       R+3, so those inputs were dropped (CORE_STATUS read 5 credits of 8,
       SCRATCH kept 0 after a write, ``dma_out`` was 0 for three edges).
     - high
     - The clear ends with the reset input itself, so every register takes
       its inputs from R+1. The parent releases each reset from a register
       on the same clock, and the rise is timed to every register (V1). The
       context sweep starts from the sampled flop.
     - bench run ``reset_release``, each reset at its minimum length
   * - U1
     - With T1's first fix the clear ended wherever a register saw the input
       high. A 2-cycle reset has one clearing edge, E2, which is also R. A
       rise that reached a register before that register's clock edge, as
       the SDC then allowed with no hold check and clock arrivals of 257 to
       331 ps, left it uncleared. Simulated with the sampling flop seeing
       the input 0.3 ns late: no register was cleared, TX kept 3 credits and
       reached 11 when the link layer returned its 8, and RX never returned
       a credit again.
     - high
     - The clear at E2 follows from the sampling flop and a second flop
       alone. Later clears still end with the input, so R+1 does not move.
     - a simulation made for the review, with the sampling flop delayed,
       which the project does not keep; bench run ``reset_release`` for the
       release edges
   * - U2
     - A reset input low at one edge only gated the handshake outputs for a
       cycle and cleared nothing, so a flit on ``txf_`` was lost with its
       credit spent and RX kept credits that the link layer had cleared.
     - low (below the minimum length)
     - The same second flop: such a pulse clears the domain at E2.
     - bench run ``reset_release``, a one-edge pulse of each reset
   * - V1
     - A fab reset of four cycles while the core is active, with the rise
       reaching the CSR's two ``settle`` flops before their edge R and every
       other fab register after it, as the SDC allowed with no hold check on
       the rise. ``settle`` left its clear at R and ended its wait one edge
       early, so a read of counter 0 LO with its address phase at R+1 saw
       the core's active flag still 0 and ended with ERROR. The first DMA
       stage, leaving its clear at R the same way, took the word on
       ``dma_in`` there, where ``dma_out`` must show 0 after R+1.
     - medium
     - The rise is timed like any other input of its clock, hold included,
       against the mean clock arrival, so that no register leaves its clear
       before R+1. The parent has 300 ps on clk_core, 400 ps on clk_hst and
       1.0 ns on clk_fab. Hold buffers in front of the three sampling flops
       met the hold check.
     - signoff's hold check of the reset rise at SS and FF (run 21)
   * - W1
     - A minimum-length fab reset falls just after the address phase of a
       core write, so the request rises at E1 and is withdrawn at E2 = R.
       With the request's crossing at 941 ps and the acknowledge's at
       470.5 ps, both within their bounds, the withdrawn request's
       acknowledge reached the fab side's first stage after its sample at
       R+1 and was taken at R+2 as the answer to a read of counter 3 LO
       with its address phase at R+1. The read completed OKAY with the
       write's acknowledge data, 0.
     - high
     - The request and acknowledge crossings are bounded to 400 ps each, so
       that a withdrawn request's acknowledge falls before R+2
       (d_r + d_a < 2 x 2,000 - 3 x 941 = 1,177 ps, with 377 ps left for
       skew and setup). The request's bound also makes the core side sample
       a withdrawn request's contents before the first access after the
       reset loads new ones at R+1.
     - signoff's timing check of the two bounds at SS on the layout (run 22)
