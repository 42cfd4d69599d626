# Figbird-RCE

Figbird-RCE is the synchronous-mirroring replication copy engine of a storage array controller. It takes
32-byte lines from the controller's write path on a 256-bit AXI4-Stream, stamps each with its consistency
group's next sequence number and a CRC-32C, holds it in an SRAM journal and sends it to the peer array over
four 64-bit transport links. Lines retire in sequence order per group once the peer acknowledges them, and
only then does the host get a completion. A nak or a timeout sends the line again from the journal. The block
is one flat level, `figbird_rce`, in ASAP7 at 943 ps (1.06 GHz) at the slow corner, with 11 SRAM macros and
its power grid fed from its own bumps.

<img src="runs/images/r04_place.png" width="520" alt="Placed layout of R04">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. It is in its first milestone: the full RTL and its bench are done, and the
flow reaches placement, where timing is far from closed. Figures below come from commit 4589cfb and the runs
named in each row (records in [runs/](runs/runs.rst)).

The following table gives each target against its measured figure.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV | 943 ps | placed WNS -186 ps, TNS -135 ns, ideal clocks | R04 | open |
| Line rate, no retransmission | at least 99.5% | 100.0% | bench `test=workload` | met |
| First beat, uncontended | at most 10 cycles | 6 cycles | bench `test=latency` | met |
| Synthesized cells | plan 50,000 instances | 89,459 cells at 32 groups; 92,636 instances placed | R04 | over, planned size corrected |
| Groups | 32 to 64 | 32 | R01 | set |
| Starting utilization | 53% | 52.95% with taps | R04 floorplan | met |
| Aspect ratio | about 4:3 | 1.333 (233.17 x 174.96 um die) | R04 floorplan | met |
| SLVT share | at most 25% of cells | 16.3% at synthesis (14,574 of 89,459) | R04 | met so far |
| Hold, every mode | 0 ps | +2.0 ps at SS, -4.9 ps at FF, ideal clocks | R04 | open (no clock tree yet) |
| Static IR drop at peak power | at most 2.4% | 1.70% at 186 mW (2.41% on an earlier placement), default activity, estimate | R05 | at the limit, sign-off not run |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants` at 4589cfb | met, at the bar |
| Coverage | 90% lines and branches | not run | none | open (from RTL freeze) |
| Scan | 16 balanced chains | 16 chains of 1,079 to 1,080 flops, 2 lockup latches | R04 | shift not simulated |

Closed: specification, interface and review table; protocol models (`make model`); RTL of every unit; the
self-checking bench with twelve runs and its reference model; constraints for the three modes; synthesis,
floorplan, power grid, scan swap and stitch, global placement; CI through global placement.

Open: setup timing, where after the RTL repair of R04 the successor lookup, the retire fan-out, the stamp
decision and the ack window are still up to 186 ps over; the IR drop at the bench's peak workload and the
sign-off `power.sources`, which come from an earlier floorplan; clock trees, routing, GDS and the whole sign-off
run; coverage; and the bench cases drawn from three protocol-model findings (doc/protocol_models.rst section 8).

## Tools

The project needs these installed tools:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off (`signoff run signoff/figbird_rce.toml`) |
| OpenROAD-flow-scripts at `/opt/orfs/flow` with the ASAP7 platform | synthesis |
| OpenROAD, Yosys with its built-in slang front end | every later stage |
| Verilator, Icarus Verilog | bench, unit tests |
| rumur (Debian package) | `make model` |

## Use

The test command is `bash .ci/run`. It runs the sign-off checks `lock`, `design`, `bench` and `mutants`, the
flow through global placement, the early sign-off check of the placed database, and the floorplan check with
its refused bad inputs, and it ends with a line `N passed, N failed`.

| Command | Result |
|---|---|
| `make synth` | `build/synth/figbird_rce.v` |
| `make floorplan` | `build/pnr/1_floorplan.odb` |
| `make gplace` | `build/pnr/2_gplace.odb`, scan chains stitched |
| `make place` | `build/pnr/3_place.odb` and timing reports for each mode |
| `make bench` | the sign-off bench check |
| `make model` | both protocol models (about 14 minutes, outside CI) |

A stage reruns only when the content of its inputs changes. Clock trees, routing, GDS, the hand-off views and
`make signoff` come in the next milestone.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the bench, the reference model and the macro models |
| `model/` | Murphi protocol models |
| `flow/` | constraints, synthesis settings and the Tcl stages |
| `signoff/` | the sign-off configuration and the locked limits |
| `tests/` | unit tests of the leaf modules, the floorplan check and its bad inputs |
| `doc/` | specification, interface, review table, integration notes, protocol models |
| `runs/` | run table, run records and pictures |
