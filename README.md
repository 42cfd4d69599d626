# Figbird-RCE

Figbird-RCE is the synchronous-mirroring replication copy engine of a storage array controller. It takes
32-byte lines from the controller's write path on a 256-bit AXI4-Stream, stamps each with its consistency
group's next sequence number and a CRC-32C, holds it in an SRAM journal and sends it to the peer array over
four 64-bit transport links. Lines retire in sequence order per group once the peer acknowledges them, and
only then does the host get a completion. A nak or a timeout sends the line again from the journal. The block
is one flat level, `figbird_rce`, in ASAP7 at 943 ps (1.06 GHz) at the slow corner, with 11 SRAM macros and
its power grid fed from its own bumps.

<img src="runs/images/r20_route.png" width="520" alt="Layout of R20 run 5 after sixteen detailed-route passes">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit 691e72c, and the outline with it: a die of
236.250 by 177.120 um (41,844.6 um2) around a core of 231.282 by 172.800 um, from 53% starting utilization
(doc/spec.rst, section 9.1). Placement meets its target with ideal clocks. `make signoff` from a clean checkout of
commit 911366b (R18) built the layout through two detailed-route passes, fill and GDS and reached a verdict on
every check. The checks of the sources and netlists, gatesim on the final netlist among them, passed, and so did
placement, grid and macros. The checks that the unfinished route breaks failed: slack (setup -484.6 ps, hold
-118.3 ps), clocks, electrical, lvs (1,167 shorts), drc and routing, and the first sign-off IR figure is 4.06% on
VSS at one spot, with VDD at 1.28%. Each miss is a row in [signoff/pending](signoff/pending). Run by hand on the
same layout, scan shift, four-state outputs, SLVT share and routing layers passed, and the clock check failed on
clk skew and insertion.

The detailed router did not converge on that layout: two passes of 65 to 78 minutes at up to 47.6 GB left
432,214 violations (R17, R18). The clock wire of the central band was the first cause (R19): the slot state's 512
clock gates each had a small tree over registers about 100 um apart. Each gate of 16 registers or fewer now drives
one buffer among its registers, the scan chains keep to one region each, and the global route uses the kit's 0.25
reduction. Six detailed-route passes on such a layout (R20, section 1) then took the count from 130,741 to 28,153,
and the router converged everywhere but in one block of about 70 by 40 um, where the last passes took off only
10 to 15% each. There the 512 slot-gate buffers, put at their registers' middle after placement, had piled 413
deep into 600 um2, filling it to 80% and one 10 um square to 97%.

The flow of commit ac686e8 inserts those buffers before global placement, moves each among its registers (split in
two where they span more than 60 um) and holds it there while the placer runs again, so that the fullest square
after the tree stage is 76%. The hold repair may use the kit's delay cells (4,657 hold buffers instead of 7,562),
and clock nets are routed on M4 to M7. From the floorplan through the global route this gave setup -50.4 ps after
the tree stage (was -81.4), and on the global route's estimate hold -103.6 ps (was -718.0) and setup -391.0 ps
(was -658.7), with 3,124 edges of overflow. Its first detailed-route pass left 104,065 violations (130,741 before)
in 16 minutes on 14 threads, and the passes then went to 8,045 after four and to 167 after fifteen, spread over
the band (R20, section 8). Sixteen passes left 149 violations in 2 h 06 min, and the extracted routed database read setup
-552.7 ps and hold -145.7 ps at FF before any repair on the wires. The route stage now stops after twelve passes
(`ROUTE_PASSES`), and the repair stage's route, bounded at ten (`ECO_ROUTE_PASSES`), takes up what is left.
The global route now assigns long nets to the upper layers (`-resistance_aware`), which on the same trees halved
the overflow (3,124 to 1,697 edges) and took hold on its estimate from -103.6 to -34.3 ps at SS (R21, section 2).
No detailed route has been run on such a global route yet.

The tree stage also delays the `fab_clk` and `apb_clk` trees to the `clk` registers' mean arrival, which takes
the shift-mode hold estimate from -300 ps to -0.7 ps at FF. A repair stage on the routed wires (`make eco`)
stands between routing and the final stage, and none of its route sessions has finished yet. No sign-off run has
been made with these stages.

Figures come from commits 36c4a01 (placement and IR, R10), 8dd7609 (clock trees, R11), c158682 (global and
detailed route, R12 to R14), 2a8604f (placement on the new floorplan, R15), 739828e (trees and global route,
R16), e3d7e07 (first detailed-route pass, R17), 911366b (sign-off run, R18), a856db3 with d61b4c5 (tree stage,
global route and a detailed-route probe, R19 run 1), b7588ad (placement density, R19 run 2), 65e170d (six
detailed-route passes, R20 section 1) and ac686e8 (gate buffers placed with the cells, R20 section 7), and from the
runs named in each row (records in [runs/](runs/runs.rst)).

The following table gives each target against its measured figure.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, placed, ideal clocks | within 5% of 943 ps | WNS -5.5 ps (func) on the floorplan of 2a8604f; -7.4 ps (func, mbist), +859 ps (shift) in R10; -24.3 ps (func) with the gate buffers placed with the cells | 2a8604f, R10, R20 (ac686e8) | met |
| Core clock at SS after the clock trees | 0 ps | -50.4 ps, 132 failing endpoints, after repair on the trees (placement estimate), -391.0 ps on the global route's estimate; -484.6 ps, 3,382 endpoints, at sign-off after two detailed-route passes, no repair after routing | R20 (ac686e8), R18 | open |
| Hold, every mode | 0 ps | +6.8 ps at FF after 4,657 hold buffers (placement estimate, func), -103.6 ps at SS on the global route's estimate (R20, ac686e8); shift -0.7 ps at FF (one endpoint, estimate, R19 run 1); at sign-off -118.3 ps at FF in func (490 endpoints) and -389.8 ps at SS in shift | R20, R19 run 1, R18 | open |
| Line rate, no retransmission | at least 99.5% | 100.0% | bench `test=workload` | met |
| First beat, uncontended | at most 10 cycles | 6 cycles | bench `test=latency` | met |
| Synthesized cells | plan 50,000 instances, lock 100,000 | 96,215 cells at 32 groups; 100,842 instances placed, 109,380 after the trees | R15, R16 | over the plan, under the lock |
| Groups | 32 to 64 | 32 | R01 | set |
| Starting utilization | 53% | 52.94% with taps | R15 floorplan | met |
| Aspect ratio | about 4:3 | 1.334 (236.25 x 177.12 um die) | R10 floorplan | met |
| SLVT share | at most 25% of cells | 17.05% (18,644 of 109,380) | `make check-cells` on the final layout, R18 | met |
| clk skew at SS | project target 60 ps | 268.9 ps over the register clock pins, insertion 491.8 to 760.7 ps against 350 ps (`make check-clocks` on the final layout); at sign-off, clk port registers within 71.9 ps of the mean against 47.2 ps, and clock-pin slew 451.2 ps at TT against 60 ps | R18 | open |
| Static IR drop at peak power | at most 2.4% | 4.06% on VSS (28.4 mV at one spot), 1.28% on VDD, sign-off `ir` at the bench's peak workload, macro power estimated | R18 | open |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` at 691e72c | met |
| Coverage | 90% lines and branches | 99.8% of lines, 99.75% of branches | sign-off `coverage` at 691e72c | met |
| Gate-level bench | every run on both netlists | every run passes on the synthesized and on the final netlist (24 of 24 items) | sign-off `gatesim` in R18 | met |
| Sign-off verdict on every check | `make signoff` from a clean checkout | verdict reached on every check (R18); not signed off | R18 | open |
| Detailed route | no violation | 475,431 violations after the first pass (65 minutes, 44.8 GB peak), 432,214 after the second; 162,298 after the first pass of a probe on the new trees and guides (29 minutes on 9 threads, 44.8 GB), 130,133 with placement at a density of 0.70; 28,153 after six passes, all in one block of the central band (65e170d); 104,065 after the first pass with the gate buffers placed with the cells (16 minutes on 14 threads, 44.8 GB), 8,045 after four passes, 149 after sixteen (2 h 06 min) | R17, R18, R19, R20 | open |
| Scan | 16 balanced chains | 16 chains of 1,127 to 1,128 flops, 2 lockup latches, reordered by clock arrival after the trees (within one region each since R19, not yet shifted); shift simulated through all 16 on the final netlist of R18 | `make check-scan` in R18 | met |

Closed: specification, interface and review table; protocol models (`make model`) and their cases in the
bench; RTL of every unit and RTL freeze with the outline; the self-checking bench with twelve runs and its
reference model; constraints for the three modes; synthesis, floorplan, power grid, scan swap and stitch,
placement with timing within 5% of the period; clock trees with hold met on the placement estimate; coverage and
mutants in CI; the own sign-off scripts with their refused bad inputs.

Open:

- routing: on the layout of the flow of ac686e8 sixteen detailed-route passes left 149 violations (R20, section
  8); one pass needs about 45 GB, so the router runs alone
- timing on the routed wires of that layout, setup -552.7 ps at the group state's refill registers and hold
  -145.7 ps at the intake's third stage, which the repair stage has not yet run on
- a sign-off run with the new tree stage and the repair stage on the routed wires, none of whose route sessions
  has finished yet
- setup after the clock trees (-50.4 ps, R20), where the gates that keep a tree are reached about 240 ps
  before the free registers that drive their enables, and the successor lookup is a one-cycle loop
- the clock insertion target of 350 ps, which the `clk` tree misses and the balanced `fab_clk` and `apb_clk`
  trees now miss with it
- the VSS drop spot

`runs/signoff.csv` holds the figures of R18, written by `signoff run --record`.

## Tools

The project needs these installed tools:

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
| `make synth` | `build/synth/figbird_rce.v` |
| `make floorplan` | `build/pnr/1_floorplan.odb` |
| `make gplace` | `build/pnr/2_gplace.odb`, scan chains stitched |
| `make place` | `build/pnr/3_place.odb`, timing reports for each mode, placed congestion |
| `make cts` | `build/pnr/4_cts.odb`, trees built, SRAM clock buffers, scan chains reordered, setup and hold repaired |
| `make grt`, `make route` | `build/pnr/5_1_grt.odb`, `build/pnr/5_route.odb` after twelve detailed-route passes (`ROUTE_PASSES`) or once clean (about 45 GB, alone on the machine) |
| `make eco` | `build/pnr/5_2_eco.odb`, setup repaired by threshold swaps on the extracted routed database, every wire kept, with slack before and after |
| `make final`, `make gds` | `build/pnr/6_final.odb`, `.v`, `.def`, `.spef` and `build/pnr/6_final.gds` |
| `make signoff` | every sign-off check on the rebuilt layout, then `make own-checks` |
| `make own-checks` | scan shift through every chain, four-state outputs after reset, SLVT share, clock skew and slew, routing layers |
| `make check-cases-own` | each own check refusing its bad input |
| `make ir` | the flow's static IR estimate on the placed database |
| `make bench` | the sign-off bench check |
| `make model` | both protocol models (about 14 minutes, outside CI) |

A stage reruns only when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the bench, the reference model and the macro models |
| `model/` | Murphi protocol models |
| `flow/` | constraints, synthesis settings and the Tcl stages |
| `signoff/` | the sign-off configuration and the locked limits |
| `tests/` | unit tests of the leaf modules, the own sign-off checks and their bad inputs |
| `doc/` | specification, interface, review table, integration notes, protocol models |
| `runs/` | run table, run records and pictures |
