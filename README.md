# Figbird-RCE

Figbird-RCE is the synchronous-mirroring replication copy engine of a storage array controller. It takes
32-byte lines from the controller's write path on a 256-bit AXI4-Stream, stamps each with its consistency
group's next sequence number and a CRC-32C, holds it in an SRAM journal and sends it to the peer array over
four 64-bit transport links. Lines retire in sequence order per group once the peer acknowledges them, and
only then does the host get a completion. A nak or a timeout sends the line again from the journal. The block
is one flat level, `figbird_rce`, in ASAP7 at 943 ps (1.06 GHz) at the slow corner, with 11 SRAM macros and
its power grid fed from its own bumps.

<img src="runs/images/r10_place.png" width="520" alt="Placed layout of R10">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Placement meets its target: with ideal clocks, setup at the slow corner is
within 5% of the period in every mode. The flow now has stages for clock trees, routing, fill and GDS, and
`make signoff`, but no run has yet reached a routed database, so the sign-off command has not judged the
layout. Figures below come from commit 36c4a01 (placement and IR, R10), with the clock-tree figures from the
same RTL (691e72c) on the earlier grid (R09), and from the runs named in each row (records in
[runs/](runs/runs.rst)).

The following table gives each target against its measured figure.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, placed, ideal clocks | within 5% of 943 ps | WNS -7.4 ps (func, mbist), +859 ps (shift), 1 failing endpoint (R07 on the earlier grid: -33.3 ps) | R10 | met |
| Core clock at SS after the clock trees | 0 ps | -99.8 ps, 93 failing endpoints, after repair on the trees (R07 netlist, placement estimate) | R09 | open |
| Line rate, no retransmission | at least 99.5% | 100.0% | bench `test=workload` | met |
| First beat, uncontended | at most 10 cycles | 6 cycles | bench `test=latency` | met |
| Synthesized cells | plan 50,000 instances, lock 100,000 | 96,215 cells at 32 groups; 100,900 instances placed | R10 | over the plan, under the lock |
| Groups | 32 to 64 | 32 | R01 | set |
| Starting utilization | 53% | 52.93% with taps | R10 floorplan | met |
| Aspect ratio | about 4:3 | 1.334 (236.25 x 177.12 um die) | R10 floorplan | met |
| SLVT share | at most 25% of cells | 17.3% after the trees (19,360 of 111,823) | `make check-cells` on R06 | met so far |
| Hold, every mode | 0 ps | -53.9 ps at FF, 1,774 endpoints, after 12,056 hold buffers on the trees | R09 | open |
| clk skew at SS | project target 60 ps | 273 ps between gated and free registers, latest register at 524 ps | R09 | open |
| Static IR drop at peak power | at most 2.4% | 1.66% VDD, 1.63% VSS at 177 mW on the R10 placement (2.76% on R07 before the stages were strapped), default activity, estimate | R10 | within, sign-off not run |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` at 691e72c | met |
| Coverage | 90% lines and branches | 99.8% of lines, 99.75% of branches | sign-off `coverage` at 691e72c | met |
| Scan | 16 balanced chains | 16 chains of 1,127 to 1,128 flops, 2 lockup latches | R10 | shift simulated on the R06 tree netlist only |

Closed: specification, interface and review table; protocol models (`make model`) and their cases in the
bench; RTL of every unit; the self-checking bench with twelve runs and its reference model; constraints for the
three modes; synthesis, floorplan, power grid, scan swap and stitch, placement with timing within 5% of the
period; coverage and mutants in CI; the own sign-off scripts with their refused bad inputs.

Open: timing after the clock trees (-99.8 ps, R09), where the gated branches are deep and the free registers
are delayed to match them, so clock-gate enables lose about 260 ps (R06, R09); hold after the trees; routing,
which on the R04 netlist reached 60% of the first detailed-routing pass with 252,806 violations after 26 minutes
and was stopped (R06); GDS, `make signoff` and every sign-off check that needs the routed database; the IR
figure at the bench's peak workload; RTL freeze.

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
| `make cts` | `build/pnr/4_cts.odb`, trees built, setup and hold repaired |
| `make grt`, `make route` | `build/pnr/5_1_grt.odb`, `build/pnr/5_route.odb` |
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
