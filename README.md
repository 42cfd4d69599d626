# Figbird-RCE

Figbird-RCE is the synchronous-mirroring replication copy engine of a storage array controller. It takes
32-byte lines from the controller's write path on a 256-bit AXI4-Stream, stamps each with its consistency
group's next sequence number and a CRC-32C, holds it in an SRAM journal and sends it to the peer array over
four 64-bit transport links. Lines retire in sequence order per group once the peer acknowledges them, and
only then does the host get a completion. A nak or a timeout sends the line again from the journal. The block
is one flat level, `figbird_rce`, in ASAP7 at 943 ps (1.06 GHz) at the slow corner, with 11 SRAM macros and
its power grid fed from its own bumps.

<img src="runs/images/r21_final.png" width="520" alt="Final layout of the R21 sign-off run">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit 691e72c, and the outline with it: a die of
236.250 by 177.120 um (41,844.6 um2) around a core of 231.282 by 172.800 um, from 53% starting utilization
(doc/spec.rst, section 9.1). Placement meets its target with ideal clocks.

`make signoff` from a clean checkout of commit 90ab148 (R21) built the layout through twelve detailed-route
passes, which left 236 violations, then the repair stage, fill and GDS, and reached a verdict on every check.
The repair stage of that commit could not run on this machine, so the clone was moved to the mended repair and
final stages (up to commit d62170a), and the run went on from the repair stage with every earlier stage kept by
its stamps (R21, section 3). These checks passed: the sources, bench, coverage, mutants and equivalence, gatesim
on the final netlist, structure, crossings, constraints, placement, grid, macros, power and parasitics. These
failed, each a row in [signoff/pending](signoff/pending): slack (setup -522.1 ps at SS over 899 endpoints, hold
-137.9 ps at FF over 277), clocks (clk port-register skew 262.4 ps at SS, clock-pin slew 464.3 ps at TT at 605
of 18,037 pins), electrical (1,719 pins over the 320 ps slew limit at SS), lvs (24 shorts), drc (four M4
spacing markers in the deck's 87 windows), routing (221 markers under 19 rules and 41 shorts, no open) and ir
(VSS 3.48% at one spot against 2.4%). R18's run, after two passes, had 1,167 shorts and 18 failing DRC rules.

Two faults of the flow were found on the way. The repair stage's route of its buffered repair passed 57 GB and
was stopped by the kernel, so the stage now repairs setup by threshold swaps alone, which keep every wire, and
hold is not repaired after routing. The swaps are chosen in one session and applied to the routed database in
another, since the repair session's router took the wires off the swapped cells' nets. The final netlist had
21 nets that shared their names with instances, which Verilog does not allow. The sign-off run renamed them in
the final stage; the clock balance now names them apart, and the final stage stops on any such net.

The routed wire runs 1.2 times its half-perimeter over the block, but 1.3 to 1.5 times in the central band
between the SRAM rows, where single nets on the worst paths were routed at up to four times it (R21, section 1).
Setup goes from -50.4 ps after the tree stage to -391.0 ps on the global route's estimate and -551.3 ps on the
extracted routed wires, and hold at the intake's third stage is clock skew of a gated tree whose second level
was routed in 363 um over 164 um of spread. Since the sign-off run, the global route assigns long nets to the
upper layers (`-resistance_aware`), which on the same trees halved the overflow (3,124 to 1,697 edges) and took
hold on its estimate from -103.6 to -34.3 ps at SS (R21, section 2). No detailed route has been run on such a
global route yet.

The route stage stops after twelve passes (`ROUTE_PASSES`): on R20's layout the passes after the twelfth took
6 to 15 minutes each for 5 to 25% fewer violations. The tree stage delays the `fab_clk` and `apb_clk` trees to
the `clk` registers' mean arrival. The history of the route's convergence is in R17 to R20: the clock wire of
the slot state's 512 gates crowded the central band, each small gate now drives one buffer among its registers,
and those buffers are placed with the cells.

Figures come from commits 36c4a01 (placement and IR, R10), 8dd7609 (clock trees, R11), c158682 (global and
detailed route, R12 to R14), 2a8604f (placement on the new floorplan, R15), 739828e (trees and global route,
R16), e3d7e07 (first detailed-route pass, R17), 911366b (sign-off run, R18), a856db3 with d61b4c5 (tree stage,
global route and a detailed-route probe, R19 run 1), b7588ad (placement density, R19 run 2), 65e170d (six
detailed-route passes, R20 section 1), ac686e8 (gate buffers placed with the cells, R20 section 7), 90ab148 with
d62170a (sign-off run, R21) and cc9a266 (layer assignment, R21 section 2), and from the runs named in each row
(records in [runs/](runs/runs.rst)).

The following table gives each target against its measured figure.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, placed, ideal clocks | within 5% of 943 ps | WNS -5.5 ps (func) on the floorplan of 2a8604f; -7.4 ps (func, mbist), +859 ps (shift) in R10; -24.3 ps (func) with the gate buffers placed with the cells | 2a8604f, R10, R20 (ac686e8) | met |
| Core clock at SS after the clock trees | 0 ps | -50.4 ps, 132 failing endpoints, after repair on the trees (placement estimate), -391.0 ps on the global route's estimate (-365.0 ps with the layer assignment of cc9a266); at sign-off -522.1 ps, 899 endpoints, after twelve detailed-route passes and threshold swaps | R20 (ac686e8), R21 | open |
| Hold, every mode | 0 ps | +6.8 ps at FF after 4,657 hold buffers (placement estimate, func), -103.6 ps at SS on the global route's estimate (-34.3 ps with the layer assignment); at sign-off -137.9 ps at FF in func (277 endpoints) and -139.8 ps at FF in shift, no hold repair after routing | R20, R21 | open |
| Line rate, no retransmission | at least 99.5% | 100.0% | bench `test=workload` | met |
| First beat, uncontended | at most 10 cycles | 6 cycles | bench `test=latency` | met |
| Synthesized cells | plan 50,000 instances, lock 100,000 | 96,215 cells at 32 groups; 100,842 instances placed, 109,380 after the trees | R15, R16 | over the plan, under the lock |
| Groups | 32 to 64 | 32 | R01 | set |
| Starting utilization | 53% | 52.94% with taps | R15 floorplan | met |
| Aspect ratio | about 4:3 | 1.334 (236.25 x 177.12 um die) | R10 floorplan | met |
| SLVT share | at most 25% of cells | 18.91% (20,563 of 108,725) | `make check-cells` on the final layout, R21 | met |
| clk skew at SS | project target 60 ps | 347.4 ps over the register clock pins, insertion 325.0 to 672.4 ps against 350 ps, clock slew 517.5 ps at one leaf buffer of the intake's third-stage gated tree (`make check-clocks` on the final layout); at sign-off, clk port registers within 262.4 ps of the mean against 47.2 ps, and clock-pin slew 464.3 ps at TT against 60 ps at 605 of 18,037 pins | R21 | open |
| Static IR drop at peak power | at most 2.4% | 3.48% on VSS (24.4 mV at the spot of R18), VDD within, sign-off `ir` at the bench's peak workload, macro power estimated | R21 | open |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` at 691e72c | met |
| Coverage | 90% lines and branches | 99.8% of lines, 99.75% of branches | sign-off `coverage` at 691e72c | met |
| Gate-level bench | every run on both netlists | every run passes on the synthesized and on the final netlist (24 of 24 items) | sign-off `gatesim` in R21 | met |
| Sign-off verdict on every check | `make signoff` from a clean checkout | SIGNOFF OPEN: verdict reached on every check, 20 passed, 7 open (R21); not signed off | R21 | open |
| Detailed route | no violation | 475,431 violations after the first pass (65 minutes, 44.8 GB peak), 432,214 after the second; 162,298 after the first pass of a probe on the new trees and guides (29 minutes on 9 threads, 44.8 GB), 130,133 with placement at a density of 0.70; 28,153 after six passes, all in one block of the central band (65e170d); 104,065 after the first pass with the gate buffers placed with the cells (16 minutes on 14 threads, 44.8 GB), 8,045 after four passes, 149 after sixteen (2 h 06 min); 236 after twelve in the sign-off run (1 h 54 min, 46.6 GB), read by sign-off as 221 markers and 41 shorts | R17, R18, R19, R20, R21 | open |
| Scan | 16 balanced chains | 16 chains of 1,127 to 1,128 flops, 2 lockup latches, reordered by clock arrival after the trees, within one region each; shift simulated through all 16 on the final netlist (34 items) | `make check-scan` in R21 | met |

Closed: specification, interface and review table; protocol models (`make model`) and their cases in the
bench; RTL of every unit and RTL freeze with the outline; the self-checking bench with twelve runs and its
reference model; constraints for the three modes; synthesis, floorplan, power grid, scan swap and stitch,
placement with timing within 5% of the period; clock trees with hold met on the placement estimate; coverage and
mutants in CI; the own sign-off scripts with their refused bad inputs; `make signoff` from a clean checkout with a
verdict on every check (R21).

Open:

- routing: twelve detailed-route passes leave 236 violations in the central band (R21); one pass needs about
  45 GB, so the router runs alone, and no detailed route has been run on the layer-assigned global route
- timing on the routed wires: setup -522.1 ps at the group state's refill registers, hold -137.9 ps at the
  intake's third stage, 1,719 pins over the slew limit; the only repair after routing is threshold swaps, since
  the route of a buffered repair passed the machine's memory (R21)
- the clock trees on the routed wires: clk skew 347.4 ps and insertion up to 672.4 ps, where the gated trees'
  upper nets were routed at twice their spread
- the VSS drop spot (3.48% against 2.4%)
- LVS and DRC misses left by the route's violations (24 shorts, four M4 spacing markers)

`runs/signoff.csv` holds the figures of R21, written by `make signoff` (`signoff run --record`).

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
