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

![Routed block: TX lane north (red), RX lane south (blue), CSR (green), DMA stages (purple), other logic and repair buffers (grey), spare-cell islands (orange), context macros (dark), routed clock nets (black)](runs/pictures/routed_run21.png)

The current design meets every target and is signed off. Its RTL changed
after release 1.2 so that each domain takes its inputs from the first edge
after its reset input rises (`runs/22_reset_release.rst`), and run 20 took
it to GDS with `make signoff` (`runs/23_reset_release_layout.rst`). An ECO
on run 20's final database (`eco/final_eco.tcl`) adds nine hold buffers and
takes out the clock trim buffer in front of TX context bank 2, which run 20
clocked 15.6 ps after its scheduled arrival, against 15 ps. It works under
the functional constraints that signoff, the hand-off and the checks read,
`constraints/hce_func.sdc` with two patches: `eco/reset_rise.patch` times
the reset inputs' rise like any other input, hold included
(`runs/24_final_eco.rst`, run 21), and `eco/bridge_bounds.patch` bounds
the register bridge's request and acknowledge crossings to 400 ps each, so
that after a fab reset the acknowledge of a withdrawn request has fallen
before the fab side looks for an answer (`runs/25_bridge_bounds.rst`, run
22). Run 22 is `make signoff` at commit c77aadb, with every stage up to run
20's final database kept and the ECO run again. It gives SIGNOFF PASS (29
checks pass, five have nothing to judge), and every project check passes.
Every mode and corner keeps at least 5 ps of setup and of hold at
signoff's extraction: setup at SS is +12.21 ps, the thinnest hold is
+9.75 ps (shift, FF), and the request's 400 ps bound keeps +50.8 ps at SS.
The figures below are run 22's. Its layout picture is byte for byte run
21's, above. `signoff run --release` gave SIGNOFF PASS on run 21's database,
which is release 1.3 (tag `v1.3`, commit 6313b10). Release 1.3's
constraints still bound the bridge's request and acknowledge to 941 ps,
and no release was made of run 22. The testbench changed after run 22: its
AHB manager drives noise on the bus outside each transfer's phases, and the
`refresh` run sweeps an INVALIDATE write over 16 phases of clk_core
(`runs/26_bus_noise.rst`). The new bench passes signoff's bench, coverage
and mutants checks on the RTL and its gate simulation of the synthesized
netlist, and has not run on the final netlist. Run 22's signoff ran the
earlier bench.

Release 1.2 (tag `v1.2`, commit bd2452d) is the previous release. It is run 19's design (`runs/21_release_1_2.rst`),
signed off with SIGNOFF PASS and `signoff run --release`, with every
project check passing; its resets release three edges after the input
rises. Release 1.1 (tag `v1.1`, commit ccecfdd) is run 11's design, also
signed off (`runs/14_release_1_1.rst`), and release 1.0 (tag `v1.0`,
commit 5498ca2) is the earlier run 09, which is not signed off.

`make spare-use`, the procedure of a metal-only fix, ran at commit
bd2452d on a copy of run 19's final database (`runs/21_release_1_2.rst`)
and has not run on run 20's or 21's. It is outside the release and CI, and picks
its net from the database that it is given.

## Targets

Figures are from run 22 (the current RTL and the ECO on run 20's final
database, commit c77aadb, see the status above). Slack is at signoff's extraction, with 5% OCV and the
specification's uncertainty. Paths through the context macros, power and
drop are estimates, because the macros have a typical view only.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, TX | 1,000 headers per 1,000 cycles | 1000 | bench `test=workload` |
| throughput, RX | 1,000 headers per 1,000 cycles | 1000 | bench `test=workload` |
| TX latency without back-pressure | at most 8 cycles | 4 lone, 7 in a burst of four | bench `test=latency` |
| inputs after a reset | acted on from the first edge after the input rises | pass | bench `test=reset_release` |
| setup at SS, func | slack at least 0 | +12.21 ps (`rx.flit_queue.head_slot[1]` into `rx.unpack.header_low[24]`) | run 22, signoff |
| hold at SS and FF, func | slack at least 0 | SS +29.35 ps, FF +9.90 ps (an SI pin in the RX undo log); the reset rise +12.88 ps at FF (`rst_fab_n`) | run 22, signoff |
| hold in shift | slack at least 0 | SS +29.35 ps, TT +16.50 ps, FF +9.75 ps | run 22, signoff |
| port budgets | west 380, east 425, DMA 470, AHB 1000 ps | in the SDC, with the reset inputs at 300, 400 and 1000 ps; clk_core port registers within 30.7 ps of the mean at SS, against 47.05 ps | run 22, signoff |
| clk_core insertion | at most 350 ps | 332.4 ps | run 22, `make clock-schedule` |
| skew outside the schedule | at most 80 ps | 72.8 ps (259.6 to 332.4 ps) | run 22, `make clock-schedule` |
| scheduled offsets | at most 120 ps, routed arrival within 15 ps | offsets 30 and 70 ps; 32 of 32 pins within 15 ps (-10.7 to +13.1 ps), TX bank 2 +8.0 ps | run 22, `make clock-schedule` |
| hold buffers | at most 10% of standard-cell area | 4.02% (5,347 cells, 389.8 um2) | run 22, `make targets` |
| SLVT cells | at most 25% | 0% (SLVT is not in the libraries used) | run 22, `make targets` |
| starting utilization | 52% | 52.0% | run 20, floorplan stage |
| outline | about 1.3:1, wider than tall; die at most 26,000 um2 | core 177.984 x 138.240 um (die 182.304 x 142.560 um, 25,989 um2), 1.288 | run 22, `make targets`, signoff |
| static IR drop | at most 3% per rail, counting 1.5 mW per macro | VDD 1.90%, VSS 1.55%, with 7.36 mW per macro (its model's 5.86 mW and the 1.5 mW on top) | run 22, signoff and `make targets` |
| power at TT, full-rate workload | none | 150.0 mW: standard cells 32.3 mW (46.1 mA at 0.7 V), macros 117.7 mW (168.2 mA) | run 22, signoff |
| DRC | no class beyond a stock block's | none beyond the stock classes | run 22, signoff |
| slew | 0.32 ns on data, 60 ps on clock pins at TT | data 0.2781 ns at worst (SS), clock pins 36.6 ps at worst (TT) | run 22, signoff |
| size | about 50,000 instances and 16 macros | 47,689 cells synthesized, 59,494 standard cells routed, 16 macros | run 22 |
| spare cells | none | 41 islands, 533 cells | run 22, `build/hce/handoff/hce_spares.csv` |
| scan shift | every chain returns its pattern | 16 chains, 14,376 flops, pass | run 22, `make scan-shift` |
| timing models | read back, arcs within the budgets | 4 models pass | run 22, `make check-views` |
| design, bench, mutants, coverage | signoff bars | pass; mutants 29 of 30 and 20 of 20, lines 100%, branches 99.5% | signoff's CI checks at commit 3b62fc0 (the current bench); run 22's signoff gave the same with the earlier bench |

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock trees with the skew schedule and the repair in both modes, global routing with a trim of the context macros' clock leaves, detailed routing, the timing ECO on the routed database (one mode and one corner a session, routing only the nets that it changed), and the final database with its GDS in `build/hce/`, which the ECO below starts from |
| `make func-sdc` | writes the functional constraints that signoff, the hand-off and the checks read, `build/hce/eco/hce_func.sdc`: `constraints/hce_func.sdc`, which the layout flow up to `make final` reads, with `eco/reset_rise.patch` applied, which times the reset inputs' rise with a hold check, and then `eco/bridge_bounds.patch`, which bounds the register bridge's request and acknowledge crossings to 400 ps each |
| `make final-eco`, `make eco-final` | the ECO on the final database (`eco/final_eco.tcl`): hold repair at FF under those constraints and TX bank 2's clock leaf driven without its trim buffer, a route of only the changed nets in sessions of their own, then its final database, GDS and extraction in `build/hce/eco/` |
| `make check-floorplan` | holds the placed design and the flow's settings to the floorplan and scan rules |
| `make scan-shift` | shifts a random pattern through every chain of the final netlist (Verilator); it must also refuse `scan_mode` held at 0 |
| `make targets` | hold-buffer share, SLVT share and outline of the final database, and the static drop per rail from the last signoff run |
| `make schedule-table` | the skew schedule as integration receives it: every scheduled clock pin with its offset, target and routed arrival at SS, and the read path that it serves (`runs/skew_schedule.csv` holds the last recorded run's) |
| `make clock-schedule` | writes that table and holds the routed clk_core tree to it at SS, with insertion delay and skew; it must also refuse a table whose offsets are 40 ps larger |
| `make handoff` | the views for integration in `build/hce/handoff/`, from the ECO's database: GDS, abstract LEF, netlist, SPEF, a stand-alone SDC of each mode with the port delays evaluated on the routed tree, the reference arrivals that the budgets count from, a Liberty timing model of each mode at the slow and the fast corner, and the spare-cell map |
| `make spare-use` | on a copy of the final database, puts one spare inverter pair into a net with ample slack in metal only, routes only the touched nets, and runs signoff's frozen check against the final database (`eco/spare_use.toml`), the procedure of a metal-only fix (outside the release) |
| `make check-views` | reads each timing model back with the abstract and the netlist's ports in a fresh OpenROAD session and holds its port arcs to the budgets; it must also refuse the fast model given as the slow one |
| `make signoff` | rebuilds every stage whose inputs changed, up to the GDS and the hand-off views, then runs `signoff run` in full and the five project checks above (hours, outside CI) |
| `make model` | the Murphi models of the replay protocol and the RX pipeline (outside CI) |

`build/` holds every result and is not committed. Make it a link to a folder
outside the checkout.

## Open items

- The layout flow up to the final database reads `constraints/hce_func.sdc`,
  in which the reset inputs' rise has no hold check and the bridge's
  request and acknowledge are bounded to 941 ps. Only the ECO on the final
  database repairs the rise's hold, under the patched copy, and the layout
  meets the 400 ps bridge bounds without a repair aimed at them. A new run
  to GDS should take `eco/reset_rise.patch` and `eco/bridge_bounds.patch`
  into the constraints themselves, and design.json's `flow.sdc` with them
  (signoff notes that it names a file that the main mode does not list).
- Each stop of the ECO's route on a pin without access (DRT-1231) costs a
  whole route in a fresh session. Run 20 met two such pins, other than
  runs 18 and 19's two, and its ECO took 182 minutes (run 19: 97). The
  pins are not found before the route. The ECO routes of runs 21 and 22
  met none.
- The clock trim at global route took 25.6 minutes in run 20 (the global
  route stage took 43.5 minutes in all).
- The ECO's shift setup counts the clock gates' SE pins, which signoff
  does not count as setup (6,367.50 against 7,038.17 ps at SS in run 20).
- CI runs signoff's lock, design, bench, coverage and mutants checks and
  its early run, but not its crossings check, which needs the final
  netlist. A change to the reset crossing entries therefore failed only in
  run 20's full signoff (`runs/23_reset_release_layout.rst`).
- The setup guard keeps a whole net from hold repair. Only SI pins get a
  buffer of their own past it.
- The rise of each reset input ends the clear of its domain's registers
  directly, so that inputs count from the first edge after it. Signoff
  takes that crossing on its written reason (scheme other) and times the
  rise like any other input, setup and hold. The parent must release each
  reset from a register on the same clock within its budget (integration
  notes, Port budgets), and only a flat timing run at the parent checks it.
- The testbench gives the bridge's crossings no delay, so no bench run
  shows a withdrawn request's acknowledge arriving late after a fab reset.
  Only signoff's timing of the 400 ps bounds covers that case.
- Run 20's detailed route took 123 minutes, against run 19's 51, for the
  same number of passes to a clean result, and its ECO route sessions took
  up to 85 minutes, against 27 to 33 in run 19, and run 21's route of 17
  changed nets took 79 minutes. Global routing has no overflow. Run 20's
  CSR lies in the channels around the fourth TX macro, where run 19's lay
  along the north edge; whether that slows the router was not traced.
- The bench's AHB manager never takes an address phase at the edge where
  its previous data phase ends, so back-to-back transfers with the next
  address in the data phase are not exercised, among them a SCRATCH read
  straight after a SCRATCH write, which takes the write data.
- The current bench, which changed after run 22 (`runs/26_bus_noise.rst`),
  has not run on the final netlist in signoff's gate simulation, which
  needs a run to GDS. It passes on the synthesized netlist.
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
