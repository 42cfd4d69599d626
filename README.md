# Figbird-RCE

Figbird-RCE is the synchronous-mirroring replication copy engine of a storage array controller. It takes
32-byte lines from the controller's write path on a 256-bit AXI4-Stream, stamps each with its consistency
group's next sequence number and a CRC-32C, holds it in an SRAM journal and sends it to the peer array over
four 64-bit transport links. Lines retire in sequence order per group once the peer acknowledges them, and
only then does the host get a completion. A nak or a timeout sends the line again from the journal. The block
is one flat level, `figbird_rce`, in ASAP7 at 943 ps (1.06 GHz) at the slow corner, with 11 SRAM macros and
its power grid fed from its own bumps.

<img src="runs/images/r23_t6_place.png" width="520" alt="Placement of R23 T6, the committed scripts' latest layout">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and
the integration notes with the hand-off views are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The last sign-off run, R21 (`make signoff` from a clean checkout of 90ab148,
continued on the repair and final stages of d62170a), reached SIGNOFF OPEN with 20 checks passed; its misses are
the rows of [signoff/pending](signoff/pending), and `runs/signoff.csv` holds its figures.

Since R21 the causes of its misses were measured and the first fixes made (record
[runs/r22_causes_grid_and_wire_model.rst](runs/r22_causes_grid_and_wire_model.rst)):

- The slot state's link registers are picked by cluster of 16 slots, and the successor lookup runs over three
  cycles, so the refill loop through a 512-way select, the worst path of every routed database, is gone. The
  global route's overflow fell from 747 edges to 5, since the slot gates' registers now lie together.
- The core keeps its own copies of DRAIN, RETRY and TIMEOUT, so an APB reset alone no longer changes them, and the
  constraints' quasi-static exception is gone.
- The clock trees are traced through every gate: 90% of the clk registers arrive within 55 ps of each other after
  the trees (159 ps with the clock nets given as separate roots), and each SRAM clock is delayed to the registers'
  mean arrival.
- The grid's M6 and M7 straps are narrower (their share of the tracks from 28% to 19% and from 22% to 13%), and the
  corridor keep-out no longer cuts the vias of the north stage's edge rail, the R21 VSS drop spot.
- Placement estimates wires with values fitted to R21's extraction, which took the placed estimate's mean error
  against the routed slack from 34 ps to 0.

The global route stage now repairs on the route's own wires, the pin channels hold less logic, the clock gates
are SLVT, and a partial blockage keeps logic off the corner above the south dependency table (record
[runs/r23_global_route_repair_and_table_congestion.rst](runs/r23_global_route_repair_and_table_congestion.rst)).
The committed scripts place at -16.0 ps and end the global route at +5.2 ps of setup with hold met at FF
(+6.9 ps) and no overflow (R23 T6, scripts of commit b0323cc, tidied in 7f0f353 with the same blockage and
route), where R22 run 5 had stopped at -201.4 ps with 187 overflow edges. Its detailed route was stopped after
four of twelve passes at 2,264 violations (R20's layout: 8,045).
Figures in this README come from R21 (sign-off), R22 run 4 and R23 T6 (commits 03abc21 to this README's commit),
as each row names.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, placed, ideal clocks | within 5% of 943 ps | -16.0 ps (func), TNS -0.27 ns | R23 T6 | met |
| Core clock at SS, global route | within 2% of 943 ps, hold met at FF and no overflow before a detailed route | setup +5.2 ps, hold +6.9 ps at FF, no overflow | R23 T6 | met |
| Core clock at SS, routed | 0 ps | -522.1 ps over 899 endpoints after twelve detailed-route passes and threshold swaps | R21 | open |
| Hold, every mode, routed | 0 ps | -137.9 ps at FF in func (277 endpoints), -139.8 ps at FF in shift | R21 | open |
| Line rate, no retransmission | at least 99.5% | 100.0% | bench `test=workload` | met |
| First beat, uncontended | at most 10 cycles | 6 cycles | bench `test=latency` | met |
| Synthesized cells | plan 50,000 instances; sign-off's size bar 1.5 times the limits' 100,000 | 101,215 cells | R22 run 4 | over the plan, within the bar |
| Outline | frozen at RTL freeze | 236.250 x 177.120 um, 55.4% placed utilization (53% at freeze) | R22 run 4 | met |
| SLVT share | at most 25% of cells | 18.08% (21,081 of 116,623), SLVT clock gates included | counted as `make check-cells` counts, on the global route of R23 T6 | met |
| clk skew and insertion at SS | 60 ps, 350 ps | 347.4 ps and 325 to 672 ps routed (R21); after the trees of R22 run 4, 90% of the registers within 55 ps, median insertion 528 ps | R21, R22 run 4 | open |
| Port-register skew, clock-pin slew at TT | 47.2 ps, 60 ps | 262.4 ps, 464.3 ps at 605 pins | R21 | open |
| Electrical rules | no slew or capacitance miss | 1,719 slew pins (worst 931 ps), 6 capacitance | R21 | open |
| Static IR drop at peak power | at most 2.4% | 3.48% on VSS at the corridor edge rail (R21); the estimate of the fixed grid reads that spot as on the rest of the block | R21, R22 | open |
| Detailed route | no violation | 236 violations after twelve passes (221 markers, 41 shorts) | R21 | open |
| DRC, LVS | clean | four M4 spacing markers, 24 shorts | R21 | open |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the three survivors are equivalent (doc/design_review.rst, V-4) | sign-off `mutants` at 7e55c46 | met |
| Coverage | 90% lines and branches | 99.82% of lines, 99.76% of branches | sign-off `coverage` at 7e55c46 | met |
| Gate-level bench | every run on both netlists | 24 of 24 items | sign-off `gatesim`, R21 | met |
| Scan | 16 balanced chains | 16 chains of 1,127 to 1,128 flops, shift simulated on the final netlist | `make check-scan`, R21 | met |

Closed: specification, interface and review table; protocol models and their bench cases; RTL with the outline
frozen; the self-checking bench and its reference model, with the reset cases at their minimum lengths and the
APB reset in mid-traffic; constraints for the three modes; synthesis, floorplan, grid, scan, placement within 5%
of the period; coverage and mutants in CI; own sign-off scripts with their refused bad inputs; hand-off views
(`make views`), IR map (`make ir-map`) and pin order (`make pin-order`), tried on R21.

Open: a complete detailed route of the changed design and its sign-off run; hold and slew repair after
routing (the buffered repair's detailed route needs more memory than the machine has, R22 section 9); the
insertion delay of the traced trees; the testbench's check of the retire cycle of unsent and failed lines, the
pipeline model of the new lookup, and the late disable that only random seeds outside the bench exercise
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
| `make cts`, `make grt`, `make route` | clock trees with repair, global route with repair on its wires, twelve detailed-route passes (about 45 GB, alone on the machine) |
| `make eco`, `make final`, `make gds` | threshold swaps on the routed database, final database and GDS |
| `make signoff` | every sign-off check on the rebuilt layout, then `make own-checks` |
| `make views`, `make ir-map IR_RUN=NAME`, `make pin-order` | hand-off views, IR pictures, pin order |
| `make correlation` | slack at placement, global route and extraction, wire fit and gated-tree table |
| `make own-checks`, `make check-cases-own` | the project's own checks, and each refusing its bad input |
| `make model` | both protocol models (about 18 minutes, outside CI) |

A stage reruns only when the content of its inputs changes. The run table is [runs/runs.rst](runs/runs.rst).
