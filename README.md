# Muphrid-HCE

Muphrid-HCE is the header compression engine of one scale-up link port of a
GPU interconnect NIC. The compressor takes 128-bit transaction headers, each
tagged with an 11-bit stream ID, and sends each as a one-lane short header
(sequence and line-address deltas against the stream's context) or a
three-lane full header, packed into 256-bit flits for the link layer under
credit. The decompressor rebuilds the headers from its own contexts, ahead of
the link layer's CRC verdict, and keeps an undo log that restores the
contexts of unverified flits on a replay. Each direction holds 1,024 contexts
in eight 128x64 register-file macros. A 576-bit host DMA bus crosses the block
through two register stages, and registers and counters sit behind AHB-Lite.
The block is one flat level, `hce`, in ASAP7 at 1.0625 GHz.

![Placed block: TX lane north (red), RX lane south (blue), CSR (green), DMA stages (purple), other logic and repair buffers (grey), context macros (dark)](runs/pictures/placed.png)

The design is not signed off. The layout has reached global placement. Clock
trees, routing, GDS and the sign-off run in every mode are not done yet.

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, TX | 1,000 headers per 1,000 cycles | 1000 | bench `test=workload`, commit 714e9c6 |
| throughput, RX | 1,000 headers per 1,000 cycles | 1000 | bench `test=workload`, commit 714e9c6 |
| TX latency without back-pressure | at most 8 cycles | 4 lone, 7 in a burst of four | bench `test=latency` |
| setup at SS, clk_core, 5% OCV | slack at least 0 | -42.7 ps placed (TNS -463 ps) | runs 02, global placement |
| hold at SS and FF | slack at least 0 | not measured (no clock tree) | |
| port budgets | west 380, east 425, DMA 470, AHB 1000 ps | in the SDC; placed output `rxh_valid` -10.9 ps | runs 02 |
| clk_core insertion | at most 350 ps | not measured (no clock tree) | |
| skew outside the schedule | at most 80 ps | not measured | |
| scheduled offsets | at most 120 ps, routed arrival within 15 ps | no schedule yet | |
| hold buffers | at most 10% of standard-cell area | not measured | |
| SLVT cells | at most 25% | 0% (SLVT is not in the libraries used) | runs 01 |
| starting utilization | 52% | 52.0% | runs 02, floorplan |
| outline | about 1.3:1, wider than tall | 177.552 x 138.240 um core, 1.284 | runs 02, floorplan |
| static IR drop | at most 3% per rail | not measured | |
| size | about 50,000 instances and 16 macros | 46,986 cells synthesized, 16 macros | runs 01 |
| design, bench, mutants, coverage | signoff bars | pass; mutants 29 of 30 and 20 of 20, lines 100%, branches 99.5% | commit 714e9c6 |

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off. It also
needs Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), Verilator, Icarus Verilog, Python 3 with pytest, and rumur for
`make model`.

## Use

| command | does |
| --- | --- |
| `make ci` | the test command: the four-state reset check, the flow through global placement with the floorplan rules, the model tests, signoff's lock, design, bench and mutants checks, and `signoff run --early` on the placed database |
| `make reset-x` | Icarus simulation in which no control output may be unknown once each reset has acted; it must also refuse a core that is never reset |
| `make synth`, `make floorplan`, `make place` | the flow stages; each is redone only when the content of its inputs changes |
| `make check-floorplan` | holds the placed design and the flow's settings to the floorplan and scan rules |
| `make model` | the Murphi models of the replay protocol and the RX pipeline (outside CI) |

`build/` holds every result and is not committed. Make it a link to a folder
outside the checkout.

## Open items

- Clock trees with the skew schedule, routing, GDS and a full `signoff run`
  in both modes and at every corner.
- The project's own checks for scan shift, hold-buffer share, schedule and
  insertion, and IR drop per rail. The four-state reset check (`make
  reset-x`) exists and passes.
- Placed setup at SS misses by 42.7 ps, on the RX context loop (macro read,
  forwarding select, 44-bit add).
- One mutant survives (the undo-log reservation bit in unpack). The release
  buffer's reservation always binds first, so no port can show it.
- The DMA stages are placed near the lane boundary, not in bands under the
  north and south pins as the plan has them.
- The block is one level, so flat timing across a hierarchy does not apply.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: the review table
- `runs/`: the run table and a record of each run that decided something
