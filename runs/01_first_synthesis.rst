First synthesis and the bank count
==================================

The full RTL was synthesized by `make synth` (Yosys with the ASAP7 LVT and
RVT libraries at SS, flops restricted to DFFHQN so that each has an SDFH
twin), once at the default ``CONTEXT_BANKS`` of 8 and once at 7.

=============== ======== ======= ============ ================
CONTEXT_BANKS   cells    flops   cell area    macros
=============== ======== ======= ============ ================
8               46,986   14,379  7,129 um2    16 (4,494 um2)
7               46,477   14,249  7,020 um2    14 (3,933 um2)
=============== ======== ======= ============ ================

One bank in each direction moves 509 cells, as the plan expected. At 8 banks
the synthesized count is 6% under the 50,000 estimate, and after placement
(buffers, ties and clock gates, taps aside) it is 49,365, within 1.3% of it.
The requirements also name 16 macros as placed. We keep 8 banks, which gives
both, and no logic is added or removed for size.

An earlier synthesis of a draft of the RTL gave 52,090 cells. The RX and TX
units were still being written then, so that figure is not used.

SLVT is left out of the libraries, so its share is 0% against the 25%
ceiling. The RX context loop met 941 ps in a pre-placement estimate only with
the flow's delay-oriented ABC script, which the flow uses.
