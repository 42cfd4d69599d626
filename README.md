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

The design is **not signed off**. The RTL is frozen at commit 691e72c, and the outline with it: a die of
236.250 by 177.120 um (41,844.6 um2) around a core of 231.282 by 172.800 um, from 53% starting utilization
(doc/spec.rst, section 9.1). Placement meets its target with ideal clocks. After the clock trees and repair, hold
is met and setup is 114 ps short. Global routing reaches 955 overflowing edges, and the first detailed route of
this database is running (R13); no database has been routed to the end yet, so `make signoff` and every sign-off
check of the layout have no result. Figures below come from commits 36c4a01 (placement and IR, R10), 8dd7609 (clock
trees, R11) and c158682 (global route, R12), and from the runs named in each row (records in
[runs/](runs/runs.rst)).

The following table gives each target against its measured figure.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, placed, ideal clocks | within 5% of 943 ps | WNS -7.4 ps (func, mbist), +859 ps (shift), 1 failing endpoint | R10 | met |
| Core clock at SS after the clock trees | 0 ps | -113.8 ps, 119 failing endpoints, after repair on the trees (placement estimate); -365.6 ps on the global-route estimate | R11, R12 | open |
| Hold, every mode | 0 ps | +4.8 ps at FF and +11.9 ps at SS after 4,506 hold buffers (placement estimate, func); -105.9 ps at FF, 685 endpoints, on the global-route estimate | R11, R12 | open |
| Line rate, no retransmission | at least 99.5% | 100.0% | bench `test=workload` | met |
| First beat, uncontended | at most 10 cycles | 6 cycles | bench `test=latency` | met |
| Synthesized cells | plan 50,000 instances, lock 100,000 | 96,215 cells at 32 groups; 100,900 instances placed, 109,899 after the trees | R10, R11 | over the plan, under the lock |
| Groups | 32 to 64 | 32 | R01 | set |
| Starting utilization | 53% | 52.93% with taps | R10 floorplan | met |
| Aspect ratio | about 4:3 | 1.334 (236.25 x 177.12 um die) | R10 floorplan | met |
| SLVT share | at most 25% of cells | 17.22% after the trees (18,922 of 109,899) | `make check-cells` on R11 | met so far |
| clk skew at SS | project target 60 ps | 255 ps of setup skew between free registers and clock-gate pins | R11 | open |
| Static IR drop at peak power | at most 2.4% | 1.66% VDD, 1.63% VSS at 177 mW on the R10 placement, default activity, estimate | R10 | within, sign-off not run |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` at 691e72c | met |
| Coverage | 90% lines and branches | 99.8% of lines, 99.75% of branches | sign-off `coverage` at 691e72c | met |
| Gate-level bench | every run on both netlists | every run passes on the synthesized netlist (12 of 13 items); the final netlist does not exist yet | sign-off `gatesim` at 8dd7609 | open |
| Scan | 16 balanced chains | 16 chains of 1,127 to 1,128 flops, 2 lockup latches, reordered by clock arrival after the trees; shift simulated through all 16 | R11, `make check-scan` on the tree netlist | met so far |

Closed: specification, interface and review table; protocol models (`make model`) and their cases in the
bench; RTL of every unit and RTL freeze with the outline; the self-checking bench with twelve runs and its
reference model; constraints for the three modes; synthesis, floorplan, power grid, scan swap and stitch,
placement with timing within 5% of the period; clock trees with hold met on the placement estimate; coverage and
mutants in CI; the own sign-off scripts with their refused bad inputs.

Open: setup after the clock trees (-113.8 ps, R11), where the clock gates of the group slices are reached about
214 ps before the free registers that drive their enables, and the successor lookup is a one-cycle loop; the
central band between the journal rows, where the global route crowds (R12); detailed routing, fill, GDS,
`make signoff` and every sign-off check that needs the routed database; the IR figure at the bench's peak
workload; gatesim on the final netlist.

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
