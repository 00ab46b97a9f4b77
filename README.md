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

![Routed block: TX lane north (red), RX lane south (blue), CSR (green), DMA stages (purple), other logic and repair buffers (grey), spare-cell islands (orange), context macros (dark), routed clock nets (black)](runs/pictures/routed_1_2.png)

The current design is not signed off. Its RTL changed after release 1.2 so
that each domain takes its inputs from the first edge after its reset
input rises (`runs/22_reset_release.rst`). On that RTL the bench, coverage
and mutants pass in signoff, and CI passes, but its first clean `make
signoff` (run 20, commit ad28002) routed with no router violations and
was stopped in its timing ECO when the working session ended, so no
layout of it has been signed off yet. Until one is, the figures below and
the picture are those of release 1.2, whose resets release three edges
after the input rises.

Release 1.2's design is signed off by run 19 (`runs/21_release_1_2.rst`): `make
signoff` from a clean clone of commit bd2452d (RTL frozen at cf61995),
with an empty build folder, to GDS, the ECO, `signoff run signoff/hce.toml
--record`, the hand-off views and the project's checks, in 214 minutes.
`signoff run` gives SIGNOFF PASS (29 checks pass, five have nothing to
judge), `signoff run --release` on the same database passes too, and every
project check passes. Every mode and corner keeps at least 5 ps of setup
and of hold at signoff's extraction: setup at SS is +17.24 ps and the
thinnest hold is +7.72 ps (shift, FF). The ECO on the routed database
times as signoff does (hold in both modes and functional setup within
0.01 ps), routes only the nets that it changed (signoff's frozen check:
300 cells added, 21 resized, none moved, 988 nets rerouted, placement,
pins, outline and clock tree unchanged), and the block holds 41 islands of
spare cells (533 cells, 76.5 um2) for a metal-only fix. `make spare-use`
put two spare inverters into a net of a copy of run 19's final database in
metal only, and signoff's frozen check kept every base layer and cell
(258 nets rerouted, `runs/21_release_1_2.rst`; first tried on run 15 in
`runs/18_spare_use.rst`).

Release 1.2 (tag `v1.2`, commit bd2452d) is run 19's design. Release 1.1
(tag `v1.1`, commit ccecfdd) is run 11's design, also signed off
(`runs/14_release_1_1.rst`), and release 1.0 (tag `v1.0`, commit 5498ca2)
is the earlier run 09, which is not signed off.

## Targets

Figures are from run 19 (commit bd2452d, release 1.2) but for the bench
rows, which hold on the current RTL too. Slack is at signoff's
extraction, with 5% OCV and the specification's uncertainty. Paths through
the context macros, power and drop are estimates, because the macros have a
typical view only.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, TX | 1,000 headers per 1,000 cycles | 1000 | bench `test=workload` |
| throughput, RX | 1,000 headers per 1,000 cycles | 1000 | bench `test=workload` |
| TX latency without back-pressure | at most 8 cycles | 4 lone, 7 in a burst of four | bench `test=latency` |
| setup at SS, func | slack at least 0 | +17.24 ps (TX context read into `tx.lookup.read_refresh`) | run 19, signoff |
| hold at SS and FF, func | slack at least 0 | SS +27.18 ps, FF +9.62 ps (north DMA input) | run 19, signoff |
| hold in shift | slack at least 0 | SS +27.18 ps, TT +15.35 ps, FF +7.72 ps | run 19, signoff |
| port budgets | west 380, east 425, DMA 470, AHB 1000 ps | in the SDC; clk_core port registers within 31.9 ps of the mean at SS, against 47.05 ps | run 19, signoff |
| clk_core insertion | at most 350 ps | 331.2 ps | run 19, `make clock-schedule` |
| skew outside the schedule | at most 80 ps | 74.3 ps (256.9 to 331.2 ps) | run 19, `make clock-schedule` |
| scheduled offsets | at most 120 ps, routed arrival within 15 ps | 30 and 70 ps; 32 of 32 pins within 15 ps, -6.0 to +12.0 ps | run 19, `make clock-schedule` |
| hold buffers | at most 10% of standard-cell area | 3.07% (4,040 cells, 294.5 um2) | run 19, `make targets` |
| SLVT cells | at most 25% | 0% (SLVT is not in the libraries used) | run 19, `make targets` |
| starting utilization | 52% | 52.0% | run 19, floorplan stage |
| outline | about 1.3:1, wider than tall; die at most 26,000 um2 | core 177.984 x 138.240 um (die 182.304 x 142.560 um, 25,989 um2), 1.288 | run 19, `make targets`, signoff |
| static IR drop | at most 3% per rail, counting 1.5 mW per macro | VDD 1.46%, VSS 1.89%, with 7.36 mW per macro (its model's 5.86 mW and the 1.5 mW on top) | run 19, signoff and `make targets` |
| power at TT, full-rate workload | none | 150.1 mW: standard cells 32.4 mW (46.2 mA at 0.7 V), macros 117.7 mW (168.2 mA) | run 19, signoff |
| DRC | no class beyond a stock block's | none beyond the stock classes | run 19, signoff |
| slew | 0.32 ns on data, 60 ps on clock pins at TT | data 0.2955 ns at worst (SS), clock pins 37.0 ps at worst (TT) | run 19, signoff |
| size | about 50,000 instances and 16 macros | 47,544 cells synthesized, 57,984 standard cells routed, 16 macros | run 19 |
| spare cells | none | 41 islands, 533 cells, 76.5 um2 | run 19, `build/hce/handoff/hce_spares.csv` |
| scan shift | every chain returns its pattern | 16 chains, 14,373 flops, pass | run 19, `make scan-shift` |
| timing models | read back, arcs within the budgets | 4 models pass | run 19, `make check-views` |
| design, bench, mutants, coverage | signoff bars | pass; mutants 29 of 30 and 20 of 20, lines 100%, branches 99.5% | run 19, signoff |

The block is one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at commit cf61995, the RTL of the first full pass to GDS.
A later RTL change needs a reason from a report, a review or a failing test,
and the reason is recorded in `runs/` with the change. The one change since
is the reset release (commits fb8ad97, f1b4f99 and ad28002): inputs given
in the first cycles after a reset input rose were lost, which the bench run
`reset_release` shows (`runs/22_reset_release.rst`). Coverage (90% of lines
and branches) runs in CI from the freeze on.

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off. It also
needs Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), Verilator, Icarus Verilog, Python 3 with pytest, and rumur for
`make model`.

## Use

| command | does |
| --- | --- |
| `make ci` | the test command: the four-state reset check, the flow through global placement with the floorplan rules, the model tests, signoff's lock, design, bench, coverage and mutants checks, and `signoff run --early` on the placed database |
| `make reset-x` | Icarus simulation in which no control output may be unknown once each reset has acted; it must also refuse a core that is never reset |
| `make synth`, `make floorplan`, `make place` | the flow stages up to placement; each is redone only when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock trees with the skew schedule and the repair in both modes, global routing with a trim of the context macros' clock leaves, detailed routing, the timing ECO on the routed database (one mode and one corner a session, routing only the nets that it changed), and the final database with its GDS in `build/hce/` |
| `make check-floorplan` | holds the placed design and the flow's settings to the floorplan and scan rules |
| `make scan-shift` | shifts a random pattern through every chain of the final netlist (Verilator); it must also refuse `scan_mode` held at 0 |
| `make targets` | hold-buffer share, SLVT share and outline of the final database, and the static drop per rail from the last signoff run |
| `make schedule-table` | the skew schedule as integration receives it: every scheduled clock pin with its offset, target and routed arrival at SS, and the read path that it serves (`runs/skew_schedule.csv` holds the last recorded run's) |
| `make clock-schedule` | writes that table and holds the routed clk_core tree to it at SS, with insertion delay and skew; it must also refuse a table whose offsets are 40 ps larger |
| `make handoff` | the views for integration in `build/hce/handoff/`: GDS, abstract LEF, netlist, SPEF, a stand-alone SDC of each mode with the port delays evaluated on the routed tree, the reference arrivals that the budgets count from, a Liberty timing model of each mode at the slow and the fast corner, and the spare-cell map |
| `make spare-use` | on a copy of the final database, puts one spare inverter pair into a net with ample slack in metal only, routes only the touched nets, and runs signoff's frozen check against the final database (`eco/spare_use.toml`), the procedure of a metal-only fix (outside the release) |
| `make check-views` | reads each timing model back with the abstract and the netlist's ports in a fresh OpenROAD session and holds its port arcs to the budgets; it must also refuse the fast model given as the slow one |
| `make signoff` | rebuilds every stage whose inputs changed, up to the GDS and the hand-off views, then runs `signoff run` in full and the five project checks above (hours, outside CI) |
| `make model` | the Murphi models of the replay protocol and the RX pipeline (outside CI) |

`build/` holds every result and is not committed. Make it a link to a folder
outside the checkout.

## Open items

- Each stop of the ECO's route on a pin without access (DRT-1231) costs a
  whole route in a fresh session, about 28 minutes. Runs 18 and 19 met the
  same two pins, and run 19's ECO took 97 minutes against run 11's 64. The
  pins are not found before the route.
- The clock trim at global route took about 24 minutes in run 18 (the
  global route stage took 26.0 minutes in all in run 19).
- The ECO's shift setup counts the clock gates' SE pins, which signoff
  does not count as setup (6,509.62 against 7,024.70 ps at SS in run 19).
- The setup guard keeps a whole net from hold repair. Only SI pins get a
  buffer of their own past it.
- The rise of each reset input ends the clear of its domain's registers
  directly, so that inputs count from the first edge after it. Signoff
  takes that crossing on its written reason (scheme other), and the block's
  own timing bounds the rise from the pin (half a period) without a hold
  check. The parent must release each reset from a register on the same
  clock, and only a flat timing run at the parent checks it.
- After a fab reset, a core access that starts at the first edge after the
  rise rewrites the bridge's request contents about 140 ps before the core
  side could still sample an older request's, by the SDC's bounds; nothing
  checks that margin.
- Run 20's detailed route took 123 minutes, against run 19's 51, for the
  same number of passes to a clean result; the cause was not traced.
- One mutant survives (the undo-log reservation bit in unpack). The release
  buffer's reservation is never below the undo log's, so no test can show
  it.
- The timing models have been read back into a fresh session with the
  abstract, but not yet into the NIC's port.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes for the NIC's port
- `runs/`: the run table and a record of each run that decided something
