# Figbird-RCE

Figbird-RCE is the synchronous-mirroring replication copy engine of a storage array controller. It takes
32-byte lines from the controller's write path on a 256-bit AXI4-Stream, stamps each with its consistency
group's next sequence number and a CRC-32C, holds it in an SRAM journal and sends it to the peer array over
four 64-bit transport links. Lines retire in sequence order per group once the peer acknowledges them, and
only then does the host get a completion. A nak or a timeout sends the line again from the journal. The block
is one flat level, `figbird_rce`, in ASAP7 at 943 ps (1.06 GHz) at the slow corner, with 11 SRAM macros and
its power grid fed from its own bumps.

<img src="runs/images/r25_run1_final.png" width="520" alt="Final layout of R25 run 1, power nets hidden">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and
the integration notes with the hand-off views are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**, and the RTL at main's head has no signed-off layout. Commit 40780be mends the drain
after a core reset: a DRAIN value lowered behind the drain count, during the drain or during the core reset, kept
the intake closed for about 2^20 cycles, and the drain now ends once its count is not below the value in force. The
bench's `resets` run checks three such cases, which fail on the RTL before the mend (doc/design_review.rst, V-7).

That change goes to the layout by R26, a new run from synthesis at commit 8fd1d30 (the earlier build folders were
lost with a change of machine, so no ECO on R25's routed database was possible). Its placement (-28.7 ps) and tree
stage passed, but its global route ended with 56 overflowing edges, at one column north of the south journal macros
and at the south table's corner, and -69.0 ps of setup after two repair passes that took over two hours. Its
detailed route ended clean after seventeen of its twenty passes (3 h 08 min), and its repair and final stages followed. Sign-off
of R26 was running when this README was written, and its verdict is not in this commit. The record is [runs/r26_drain_fix_rebuild.rst](runs/r26_drain_fix_rebuild.rst).

The last sign-off run is therefore R25 run 1, on the RTL before the drain mend (`make cts grt route`,
`make eco final gds` and `make signoff` in a build folder of its own at commit 8677817, on the placement of R24 run
1). It gave SIGNOFF FAIL: routing and LVS fail on the 19 violations that its detailed route left after twelve passes
(5 shorts), and slack, clocks and electrical rules are open, the rows of [signoff/pending](signoff/pending).
DRC and IR drop pass. `runs/signoff.csv` holds its figures, and the record is
[runs/r25_clock_trim_and_shift_hold.rst](runs/r25_clock_trim_and_shift_hold.rst).

R25 changed only the tree stage. A trim script gives the early register groups of each clock tree delay stages and
sizes up leaves with slow clock pins, and a second session repairs hold in shift mode. Against R24 it met hold in
every mode and corner (shift had missed by 31.9 ps), brought the clk port-register skew within its limit (85.8 to
40.0 ps), cut the clock-pin slew misses from 69 pins to 4 and the own-check clk skew from 161.7 to 99.5 ps, and
moved the worst setup path from -104.8 to -79.0 ps. The detailed route of the trimmed trees, however, did not close
(R24 run 1's had), and a reroute of the nets in violation made it worse, so that stage is not in the flow.

The routed setup miss is the retire grant's long select wires and the group state's lookup registers (430
endpoints). The global route's estimate is optimistic on long multi-load nets (R24), and slews rise by a median of
1.32 times from the global route to the extracted wires. The repair after routing mends setup, hold and slew by
threshold flavour only.

Earlier steps are in the records of R22 (refill loop, traced trees, grid, wire model), R23 (repair on the global
route, pin channels, blockage over the south table's corner) and R24 (first routed sign-off, repair after routing).
Figures in this README come from R25 run 1 (sign-off at commit 8677817, whose tree stage 2170856 repeats byte for
byte), on the RTL before the drain mend, unless a row names another run. The bench, mutant and coverage rows are of
main's head.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, placed, ideal clocks | within 5% of 943 ps | -16.0 ps (func), TNS -0.27 ns; R26: -28.7 ps, TNS -0.15 ns | R23 T6 (same placement as R24 run 1), R26 | met |
| Core clock at SS, global route | within 2% of 943 ps, hold met at FF and no overflow before a detailed route | setup +5.1 ps, hold +8.6 ps at FF, 7 overflowing edges at one spot; R26: -69.0 ps, hold +6.0 ps at FF, 56 edges | R25 run 1, R26 | open |
| Core clock at SS, routed | 0 ps | -79.0 ps over 430 endpoints after threshold swaps | R25 run 1 | open |
| Hold, every mode, routed | 0 ps | met in every mode and corner (worst +0.3 ps, shift at FF) | R25 run 1 | met |
| Line rate, no retransmission | at least 99.5% | 100.0% | bench `test=workload` | met |
| First beat, uncontended | at most 10 cycles | 6 cycles | bench `test=latency` | met |
| Synthesized cells | plan 50,000 instances; sign-off's size bar 1.5 times the limits' 100,000 | 101,204 cells | R25 run 1 | over the plan, within the bar |
| Outline | frozen at RTL freeze | 236.250 x 177.120 um | R25 run 1 | met |
| SLVT share | at most 25% of cells | 19.53% (22,987 of 117,698) | `make check-cells`, R25 run 1 | met |
| clk skew and insertion at SS | 60 ps, 350 ps | 99.5 ps, 475.7 to 575.1 ps | `make check-clocks`, R25 run 1 | open |
| Port-register skew, clock-pin slew at TT | 47.2 ps, 60 ps | 40.0 ps at SS (met), 62.4 ps at 4 pins | R25 run 1 | open |
| Electrical rules | no slew or capacitance miss | 243 slew pins at SS (worst 420 ps), 57 at TT, 50 at FF, no capacitance miss | R25 run 1 | open |
| Static IR drop at peak power | at most 2.4% | 1.54% on VDD, 1.45% on VSS | R25 run 1 | met |
| Detailed route | no violation | 19 after twelve passes (1 h 02 min, 47.7 GB); R24 run 1 had none after ten | R25 run 1 | open |
| DRC, LVS | clean | DRC passes; LVS 3 shorts from the route's 5 | R25 run 1 | open |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the three survivors are equivalent (doc/design_review.rst, V-4) | sign-off `mutants` at 8fd1d30 (CI) | met |
| Coverage | 90% lines and branches | 99.82% of lines, 99.76% of branches | sign-off `coverage` at 8fd1d30 (CI) | met |
| Gate-level bench | every run on both netlists | 24 of 24 items | sign-off `gatesim`, R25 run 1 | met |
| Scan | 16 balanced chains | 16 chains of 1,228 to 1,229 flops, shift simulated on the final netlist | `make check-scan`, R25 run 1 | met |

Closed: specification, interface and review table; protocol models and their bench cases; RTL with the outline
frozen; the self-checking bench and its reference model, with the reset cases at their minimum lengths and the APB
reset in mid-traffic and the earliest and latest completion cycles; the assertion for a waiting fourth line in
`rce_gstate`; the lookup model of one group; constraints for the three modes; synthesis, floorplan, grid, scan,
placement within 5% of the period; hold in every mode and corner, with shift-mode hold repaired in the tree stage;
the clk port-register skew; IR drop; coverage and mutants in CI; own sign-off scripts with their refused bad inputs;
hand-off views (`make views`), IR map (`make ir-map`) and pin order (`make pin-order`), tried on R21.

Open: the detailed route of the trimmed trees (19 violations, hence routing and LVS; R24 run 1's route of the
untrimmed trees had none) and the global route's seven overflowing edges before it; routed setup (the retire
grant's select wires and the group state's lookup registers, and the global route's optimistic estimate of long
nets); clock-pin slew at four pins, clk skew and the insertion delay of the traced trees; slew after routing; a slew
margin on the global route whose detailed route closes; a latest-completion bound for lines of failed groups, the
lookup model's second group, and the late disable that only random seeds outside the bench exercise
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
| `make cts`, `make grt`, `make route` | clock trees with their trim, repair and a shift-mode hold repair, global route with repair on its wires, up to twenty detailed-route passes (about 47 GB, alone on the machine) |
| `make eco`, `make final`, `make gds` | threshold swaps on the routed database for setup, hold and slew, final database and GDS |
| `make signoff` | every sign-off check on the rebuilt layout, then `make own-checks` |
| `make views`, `make ir-map IR_RUN=NAME`, `make pin-order` | hand-off views, IR pictures, pin order |
| `make correlation` | slack at placement, global route and extraction, wire fit and gated-tree table |
| `make own-checks`, `make check-cases-own` | the project's own checks, and each refusing its bad input |
| `make model` | both protocol models (about 18 minutes, outside CI) |

A stage reruns only when the content of its inputs changes. The run table is [runs/runs.rst](runs/runs.rst).
