# Figbird-RCE

Figbird-RCE is the synchronous-mirroring replication copy engine of a storage array controller. It takes
32-byte lines from the controller's write path on a 256-bit AXI4-Stream, stamps each with its consistency
group's next sequence number and a CRC-32C, holds it in an SRAM journal and sends it to the peer array over
four 64-bit transport links. Lines retire in sequence order per group once the peer acknowledges them, and
only then does the host get a completion. A nak or a timeout sends the line again from the journal. The block
is one flat level, `figbird_rce`, in ASAP7 at 943 ps (1.06 GHz) at the slow corner, with 11 SRAM macros and
its power grid fed from its own bumps.

<img src="runs/images/r24_run1_final.png" width="520" alt="Final layout of R24 run 1, power nets hidden">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and
the integration notes with the hand-off views are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The last sign-off run, R24 run 1 (`make route`, `make eco final gds` and
`make signoff` in the main build folder at commit 4f5d0f5, on the placement and trees of R23 T6, which the same
scripts had made), reached SIGNOFF FAIL only because four pending rows named misses that are gone: the detailed
route ended with no violation, and routing, LVS, DRC and IR drop pass. Those rows are removed, which leaves the
run at SIGNOFF OPEN with slack, clocks and electrical rules open, the rows of [signoff/pending](signoff/pending).
`runs/signoff.csv` holds its figures, and the record is
[runs/r24_routed_signoff_and_repair_after_routing.rst](runs/r24_routed_signoff_and_repair_after_routing.rst).

The routed setup miss has two causes measured in that record: the global route's estimate is optimistic on long
multi-load nets (the stamp slot's broadcast through six repeaters arrives 234 ps later on the extracted wires), and
the clk register tree's delay buffers put some launching registers 84 ps after the gated slot branches. Slews rose
by a median of 1.32 times from the global route to the extracted wires. The repair after routing now also mends
hold and slew by threshold flavour. A trial that repaired slew to 65% of the limit on the global route (R24 run
2) took the routed slew misses from 494 to 50, but its route ended with 26 violations, so it is not in the flow.

Earlier steps are in the records of R22 (refill loop, traced trees, grid, wire model) and R23 (repair on the
global route, pin channels, blockage over the south table's corner). Figures in this README come from R24 run 1
(sign-off, commit 4f5d0f5) and R24 run 3 (the committed repair stage of 83732d3 on run 1's route, sign-off of slack
and electrical rules only), as each row names.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, placed, ideal clocks | within 5% of 943 ps | -16.0 ps (func), TNS -0.27 ns | R23 T6 (same placement as R24 run 1) | met |
| Core clock at SS, global route | within 2% of 943 ps, hold met at FF and no overflow before a detailed route | setup +5.2 ps, hold +6.9 ps at FF, no overflow | R24 run 1 | met |
| Core clock at SS, routed | 0 ps | -104.8 ps over 270 endpoints after threshold swaps | R24 run 3 | open |
| Hold, every mode, routed | 0 ps | met in func after the hold swaps; -31.9 ps at FF in shift (36 endpoints) | R24 run 3 (run 1's route, repair stage of 83732d3) | open |
| Line rate, no retransmission | at least 99.5% | 100.0% | bench `test=workload` | met |
| First beat, uncontended | at most 10 cycles | 6 cycles | bench `test=latency` | met |
| Synthesized cells | plan 50,000 instances; sign-off's size bar 1.5 times the limits' 100,000 | 101,204 cells | R24 run 1 | over the plan, within the bar |
| Outline | frozen at RTL freeze | 236.250 x 177.120 um | R24 run 1 | met |
| SLVT share | at most 25% of cells | 18.99% (22,144 of 116,623) | `make check-cells`, R24 run 1 | met |
| clk skew and insertion at SS | 60 ps, 350 ps | 161.7 ps, 430.0 to 591.8 ps | `make check-clocks`, R24 run 1 | open |
| Port-register skew, clock-pin slew at TT | 47.2 ps, 60 ps | 85.8 ps at SS, 95.4 ps at 69 pins | R24 run 1 | open |
| Electrical rules | no slew or capacitance miss | 284 slew pins at SS (worst 486 ps), no capacitance miss | R24 run 3 | open |
| Static IR drop at peak power | at most 2.4% | 1.54% on VDD, 1.45% on VSS | R24 run 1 | met |
| Detailed route | no violation | 0 after ten passes (1 h 06 min, 47.3 GB) | R24 run 1 | met |
| DRC, LVS | clean | clean (DRC in the deck's 87 windows) | R24 run 1 | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the three survivors are equivalent (doc/design_review.rst, V-4) | sign-off `mutants` at 7e55c46 | met |
| Coverage | 90% lines and branches | 99.82% of lines, 99.76% of branches | sign-off `coverage` at 7e55c46 | met |
| Gate-level bench | every run on both netlists | 24 of 24 items | sign-off `gatesim`, R24 run 1 | met |
| Scan | 16 balanced chains | 16 chains of 1,228 to 1,229 flops, shift simulated on the final netlist | `make check-scan`, R24 run 1 | met |

Closed: specification, interface and review table; protocol models and their bench cases; RTL with the outline
frozen; the self-checking bench and its reference model, with the reset cases at their minimum lengths and the APB
reset in mid-traffic and the earliest and latest completion cycles; the lookup model of one group; constraints for
the three modes; synthesis, floorplan, grid, scan, placement within 5% of the period; a global route without
overflow; a detailed route without violation; LVS, DRC and IR drop; coverage and mutants in CI; own sign-off
scripts with their refused bad inputs; hand-off views (`make views`), IR map (`make ir-map`) and pin order (`make
pin-order`), tried on R21.

Open: routed setup (the stamp slot's repeater chain and the global route's optimistic estimate of such nets);
shift-mode hold, which no stage repairs (the APB and clk trees meet 70 ps apart at FF); clk port-register skew and
clock-pin slew; slew after routing; the insertion delay of the traced trees; a slew margin on the global route
whose detailed route closes; the assertion that `rce_gstate` needs for a waiting fourth line (checked in the lookup
model and in a local copy of the RTL, not yet in the RTL), a latest-completion bound for lines of failed groups,
the lookup model's second group, and the late disable that only random seeds outside the bench exercise
(doc/design_review.rst, V-4 to V-6); the release.

## Tools

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off (`signoff run signoff/figbird_rce.toml`) |
| OpenROAD-flow-scripts at `/opt/orfs/flow` with the ASAP7 platform | synthesis, stream-out script |
| OpenROAD, Yosys with its built-in slang front end | every later stage |
| Verilator, Icarus Verilog | bench, unit tests, scan shift and four-state checks |
| KLayout with its Python module (`$PYTHON_EXE`) | GDS stream-out |
| rumur (Debian package) | `make model` |

## Use

The test command is `bash .ci/run`. It runs the sign-off checks `lock`, `design`, `bench`, `mutants` and
`coverage`, the flow through global placement, the early sign-off check of the placed database, and the
floorplan check with its refused bad inputs, and it ends with a line `N passed, N failed`.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make gplace`, `make place` | netlist, floorplan with grid, placement with scan chains, placed timing and congestion picture |
| `make cts`, `make grt`, `make route` | clock trees with repair, global route with repair on its wires, up to twelve detailed-route passes (about 47 GB, alone on the machine) |
| `make eco`, `make final`, `make gds` | threshold swaps on the routed database for setup, hold and slew, final database and GDS |
| `make signoff` | every sign-off check on the rebuilt layout, then `make own-checks` |
| `make views`, `make ir-map IR_RUN=NAME`, `make pin-order` | hand-off views, IR pictures, pin order |
| `make correlation` | slack at placement, global route and extraction, wire fit and gated-tree table |
| `make own-checks`, `make check-cases-own` | the project's own checks, and each refusing its bad input |
| `make model` | both protocol models (about 18 minutes, outside CI) |

A stage reruns only when the content of its inputs changes. The run table is [runs/runs.rst](runs/runs.rst).
