# Figbird-RCE

Figbird-RCE is the synchronous-mirroring replication copy engine of a storage array controller. It takes
32-byte lines from the controller's write path on a 256-bit AXI4-Stream, stamps each with its consistency
group's next sequence number and a CRC-32C, holds it in an SRAM journal and sends it to the peer array over
four 64-bit transport links. Lines retire in sequence order per group once the peer acknowledges them, and
only then does the host get a completion. A nak or a timeout sends the line again from the journal. The block
is one flat level, `figbird_rce`, in ASAP7 at 943 ps (1.06 GHz) at the slow corner, with 11 SRAM macros and
its power grid fed from its own bumps.

<img src="runs/images/r26_final.png" width="520" alt="Final layout of R26, power nets hidden">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and
the integration notes with the hand-off views are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The last sign-off run, on the layout of R26 (`make grt` and `make signoff` in the
main build folder, a new run from synthesis at commit 8fd1d30), was made at commit 9488412 and gave SIGNOFF OPEN: 26
checks passed, and slack, clocks and electrical rules are open, the rows of [signoff/pending](signoff/pending).
Routing, LVS, DRC and IR drop pass. The first sign-off of R26 had given SIGNOFF FAIL only because the routing and
LVS rows were still pending with nothing under them; they are removed. `runs/signoff.csv` holds the figures, the
same in both runs, and the record is [runs/r26_drain_fix_rebuild.rst](runs/r26_drain_fix_rebuild.rst).

The scripts of this commit differ from R26's in four ways, and no layout of them has finished, so the routed and
sign-off rows below are still R26's, the last finished layout (commit 8fd1d30). The floorplan splits the density
step at the west edge of the blockage over the south table's corner by a band at 55%, and the global route's repair
aims 25% under the slew limit (R27,
[runs/r27_corner_density_step_and_slew_margin.rst](runs/r27_corner_density_step_and_slew_margin.rst)). The global
route stage first gives clock leaf nets over 45 ps at SS on the placement estimate a second driver; its first route
runs up to 30 overflow passes; and its incremental routes rip up and reroute the nets over any edge that they
overflow, where they had kept that overflow, with up to three rounds of setup and hold repair on the rerouted wires
(R28, [runs/r28_global_route_ripup_and_clock_leaves.rst](runs/r28_global_route_ripup_and_clock_leaves.rst)). R28
rebuilt the block to the tree stage at commit 16bd070 and ran trials of the global route stage on it. Without the
slew margin the guides still overflowed by 177 after the repair (R27's guides: 188), so the margin was not the
cause; the incremental routes' `-allow_congestion` was. With 30 passes the first route has no overflow, at the south
table's corner either, where ten passes left 30, and reads -42.5 ps instead of -214.5 ps; with the rip-up the guides
have no overflow after the repair. The rip-up costs setup, though: a trial without the repair rounds went from +5.1
ps to -237.1 ps over 7 endpoints at its last incremental route. In the committed stage's own run (trial E4) the
first repair round took setup from -266.1 ps to -23.5 ps, and its next incremental route had run for over an hour
and a quarter without ending when this commit was made, so the committed stage has no finished run. A detailed route
of the trial's guides left 46,744 violations after its second pass, more than R26's 29,545 and R27's 35,552 on
guides that overflowed, and was stopped in its third. The mend of the guides' overflow therefore stands at the
global route, unproven at the detailed route.

R26 carries the drain mend of commit 40780be to the layout. A DRAIN value lowered behind the drain count, during the
drain or during a core reset, kept the intake closed for about 2^20 cycles. The drain now ends once its count is not
below the value in force. The bench's `resets` run checks three such cases, which fail on the RTL before the mend
(doc/design_review.rst, V-7). The earlier build folders were lost with a change of machine, so the mend went to the
layout by a new run rather than an ECO.

Against R25 run 1 (the RTL before the mend, on R23 T6's placement), R26's detailed route ended clean after
seventeen of its twenty passes, where R25 had stopped at 19 violations after twelve, so routing and LVS now pass.
Its new placement was worse. The global route had 56 overflowing edges and ended at -69.0 ps after a repair of
over two hours. After the repair on the extracted wires, setup at SS is -83.7 ps over 962 endpoints (R25: -79.0
ps over 430), led by the group state's lookup registers. The clock-pin slew misses rose from 4 pins to 74 (149.2
ps at TT), and data slew misses at SS from 243 pins to 337. Hold is met in every mode and corner, and the clk
port-register skew passes (44.1 ps).

The global route's estimate is optimistic on long multi-load nets (R24), and slews rise by a median of 1.32 times
from the global route to the extracted wires. The repair after routing mends setup, hold and slew by threshold
flavour only. Earlier steps are in the records of R22 (refill loop, traced trees, grid, wire model), R23 (repair on
the global route, pin channels, blockage over the south table's corner), R24 (first routed sign-off, repair after
routing) and R25 (clock trim, shift-mode hold repair). Figures in this README come from R26, at commit 8fd1d30,
unless a row or paragraph names another run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, placed, ideal clocks | within 5% of 943 ps | -0.2 ps (func), TNS 0 ns | R27 | met |
| Core clock at SS, global route | within 2% of 943 ps, hold met at FF and no overflow before a detailed route | first route: no overflow, setup -49.4 ps, hold -8.4 ps at FF before repair; stage end not reached (trial E4); trial D (no clock split, no repair rounds) at its end: no overflow, setup -237.1 ps over 7 endpoints, hold -6.2 ps at FF | R28 | open |
| Core clock at SS, routed | 0 ps | -83.7 ps over 962 endpoints after threshold swaps, -2.0 ps at one output | R26 | open |
| Hold, every mode, routed | 0 ps | met in every mode and corner (worst +3.2 ps, at FF) | R26 | met |
| Line rate, no retransmission | at least 99.5% | 100.0% | bench `test=workload` | met |
| First beat, uncontended | at most 10 cycles | 6 cycles | bench `test=latency` | met |
| Synthesized cells | plan 50,000 instances; sign-off's size bar 1.5 times the limits' 100,000 | 101,123 cells | R26 | over the plan, within the bar |
| Outline | frozen at RTL freeze | 236.250 x 177.120 um | R26 | met |
| SLVT share | at most 25% of cells | 20.11% (23,605 of 117,399) | `make check-cells`, R26 | met |
| clk skew and insertion at SS | 60 ps, 350 ps | 82.3 ps, 464.1 to 546.4 ps | `make check-clocks`, R26 | open |
| Port-register skew, clock-pin slew at TT | 47.2 ps, 60 ps | 44.1 ps at SS (met), 149.2 ps at 74 pins | R26 | open |
| Electrical rules | no slew or capacitance miss | 337 slew pins at SS (worst 612 ps), 51 at TT, 31 at FF, no capacitance miss | R26 | open |
| Static IR drop at peak power | at most 2.4% | 1.53% on VDD, 1.44% on VSS | R26 | met |
| Detailed route | no violation | none after seventeen passes (3 h 08 min, 47.7 GB) | R26 | met |
| DRC, LVS | clean | both pass | R26 | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the three survivors are equivalent (doc/design_review.rst, V-4) | sign-off `mutants` at ec25da9 (`.ci/run` on a clean clone) | met |
| Coverage | 90% lines and branches | 99.82% of lines, 99.76% of branches | sign-off `coverage` at ec25da9 (`.ci/run` on a clean clone) | met |
| Gate-level bench | every run on both netlists | 24 of 24 items | sign-off `gatesim`, R26 | met |
| Scan | 16 balanced chains | 16 chains of 1,228 to 1,229 flops, shift simulated on the final netlist | `make check-scan`, R26 | met |

Closed: specification, interface and review table; protocol models and their bench cases; RTL with the outline
frozen; the self-checking bench and its reference model, with the reset cases at their minimum lengths, the APB
reset in mid-traffic, DRAIN lowered below the drain count, and the earliest and latest completion cycles; the resend
that an ack cancels before the retransmit engine takes the slot, and the readback of every DRAIN bit
(doc/design_review.rst, V-8 and V-9); the assertion for a waiting fourth line in `rce_gstate`; the lookup model of
one group; constraints for the three modes; synthesis, floorplan, grid, scan, placement within 5% of the period;
hold in every mode and corner, with shift-mode hold repaired in the tree stage; the clk port-register skew; the
detailed route, DRC and LVS; IR drop; coverage, mutants and the planted faults in CI; own sign-off scripts with
their refused bad inputs; hand-off views (`make views`), IR map (`make ir-map`) and pin order (`make pin-order`),
tried on R21.

Open: a global route stage whose guides have no overflow and keep the repair's timing, and whose detailed route
ends at least as well as R26's (R28: the rip-up clears the overflow but costs setup, and its guides' first
detailed-route passes were worse; a first route of 30 passes with the incremental routes as before is the next
trial), then the detailed route, repair and sign-off of the block; routed setup (the group state's lookup
registers, and the global route's optimistic estimate of long nets); clock-pin slew at 74 pins, which no estimate
before the detailed route shows (R28, section 4: the clock split leaves no pin over 45 ps on the placement
estimate, and the extracted slew is not yet measured), clk skew and the insertion delay of the traced trees; slew
after routing, on which the global route's 25% margin has not yet been measured; a latest-completion bound for lines
of failed groups, the lookup model's second group, the late disable that only random seeds outside the bench
exercise (doc/design_review.rst, V-4 to V-6); a bench check of the time to a retransmission that doc/spec.rst
derives in section 5.1; the release.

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

The test command is `bash .ci/run`. It runs the sign-off checks `lock`, `design`, `bench`, `mutants`,
`coverage` and `faults` (each planted fault of the sign-off configuration must fail its named bench run), the flow
through global placement, the early sign-off check of the placed database, and the floorplan check with its refused
bad inputs, and it ends with a line `N passed, N failed`.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make gplace`, `make place` | netlist, floorplan with grid, placement with scan chains, placed timing and congestion picture |
| `make cts`, `make grt`, `make route` | clock trees with their trim, repair and a shift-mode hold repair; clock leaf split, global route with repair on its wires; up to twenty detailed-route passes (about 47 GB, alone on the machine) |
| `make eco`, `make final`, `make gds` | threshold swaps on the routed database for setup, hold and slew, final database and GDS |
| `make signoff` | every sign-off check on the rebuilt layout, then `make own-checks` |
| `make views`, `make ir-map IR_RUN=NAME`, `make pin-order` | hand-off views, IR pictures, pin order |
| `make correlation` | slack at placement, global route and extraction, wire fit and gated-tree table |
| `make density` | cell density map of a window of a placed database (`DENSITY_DB`, `DENSITY_WINDOW`) |
| `make clock-slew` | clock-pin slew at TT by driving net (`CLOCK_SLEW_DB`, `CLOCK_SLEW_WIRES`: placement, global_routing or a SPEF) |
| `make window-nets` | nets whose route guides cross a window, by layer and driver cell (`WINDOW_DB`, `WINDOW`) |
| `make own-checks`, `make check-cases-own` | the project's own checks, and each refusing its bad input |
| `make model` | both protocol models (about 18 minutes, outside CI) |

A stage reruns only when the content of its inputs changes. The run table is [runs/runs.rst](runs/runs.rst).
