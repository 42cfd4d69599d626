=====================================================
R28 Rip-up in the Global Route's Incremental Routes
=====================================================

R28 rebuilds the block from synthesis on a new machine with the scripts of R27 (commit 16bd070 carries R27's
scripts unchanged), tests the causes of R27's overflow after the global route's repair, and changes the global
route stage. Its runs are trials of that stage on one tree-stage database; the last of them gives the guides that
the detailed route starts from.

1. Rebuild to the tree stage
============================

``make cts`` on a clean build folder at commit 16bd070, eight threads, took 1 h 31 min (synthesis 8 min,
floorplan and placement 20 min, tree stage 1 h 04 min). The netlist has 101,134 cells, as R26's and R27's. The
tree stage ends at -192.4 ps over 2,024 endpoints (the placement estimate), hold +7.3 ps at FF, as R27 T2's. The
first global route of the committed stage (trial C below, whose first route is that of the committed script)
overflows by 30 and reads -214.5 ps, as T2's, so R28's databases reproduce R27's up to the repair.

2. Trials of the global route stage
===================================

Each trial is ``flow/scripts/route.tcl``'s global step, changed as listed, run on a copy of the tree stage's
``4_cts.odb`` with eight threads, two to four trials side by side (so their times are not comparable with R27's).

.. list-table:: Trials of the global route stage
   :header-rows: 1

   * - Trial
     - Change against commit 16bd070
     - Question
   * - C
     - ``repair_design`` without the slew margin
     - Do the margin's buffers make the guides overflow (R27's open cause)?
   * - D
     - 30 overflow passes on the first route, and incremental routes without ``-allow_congestion``
     - Does the first route clear with more passes, and does rip-up keep the guides clean?
   * - E3
     - D, on the tree database with its long clock leaf nets split (section 4)
     - The stage as D, with the clock split
   * - E4
     - E3, with the repair rounds of section 3 after the last incremental route (the committed stage)
     - Does a repair on the rerouted wires recover what the rip-up takes?

Trials B (rip-up only) and E2 (B with the clock split) were stopped: E2 had spent over twenty minutes in its first
rip-up on the 24 edges that its ten-pass first route left, when D had shown that more passes clear the first
route.

.. list-table:: Results of the trials (setup at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - R27 T2
     - C
     - D
     - E3
     - E4
   * - First route: overflow, passes run
     - 30, 10
     - 30, 10
     - 0, 20
     - 0, 21
     - 0, 21
   * - First route: setup, TNS, hold
     - -214.5 ps, -16.7 ns, -6.8 ps
     - -214.5 ps, -16.7 ns, -6.8 ps
     - -42.5 ps, -0.75 ns, -7.8 ps
     - -49.4 ps, -0.64 ns, -8.4 ps
     - -49.4 ps, -0.64 ns, -8.4 ps
   * - ``repair_design``
     - 692 buffers on 327 nets
     - 159 buffers on 81 nets
     - 588 buffers on 277 nets
     - stopped
     - 644 buffers on 302 nets
   * - Overflow of the guides at the stage's end (south-east, south table)
     - 188 (128, 47)
     - 177 (117, 42)
     - 0
     - stopped
     - not reached
   * - Stage end: setup over endpoints, hold
     - -1.4 ps over 2, +0.5 ps
     - -43.0 ps over 128, +2.9 ps
     - -237.1 ps over 7, -6.2 ps
     - stopped
     - not reached (section 3)

E3 was stopped in its repair once E4, which differs from it only after the repair's second setup pass, had started.
The south-east window is x = 196 to 236 um, y = 0 to 34 um, and the south table's x = 169 to 179 um, y = 0 to 46 um;
the overflow of the guides is that of the congestion report left at the stage's end. C took 1 h 31 min, D 2 h 19
min, both beside other trials.

C answers the open question of R27: without the slew margin the guides still overflow by 177 after the repair
(117 of it in the slot state's south-east, 42 at the south table), against 188 with it, and the stage ends at
-43.0 ps over 128 endpoints instead of R27's -1.4 ps. The margin is not the cause, and it stays.

The cause is the incremental route's ``-allow_congestion``. The global route command's Tcl procedure sets the
router's allow-congestion flag on every call, from the flag given, so the stage's incremental routes, which gave
it, rerouted only the nets that the repair or the legalization had changed, on the congestion that the first
route had left, and kept whatever overflow those nets made. Without the flag the incremental route also adds the
nets over each overflowing edge and routes them again, for up to 30 rounds, and stops with GRT-0232 if the
overflow stays. The repair's own incremental routes, inside ``repair_design`` and ``repair_timing``, run with the
flag as the last call left it; the stage sets it again after each of its incremental routes, so that no repair
stops on an overflow.

Trial D, step by step (setup at SS over its failing endpoints, hold at FF):

.. list-table:: Trial D's global route stage
   :header-rows: 1

   * - Step
     - Result
   * - First route, up to 30 overflow passes
     - no overflow after 20 passes (R27 T2 and C: 30 after ten); setup -42.5 ps over 72 endpoints, TNS -0.75 ns,
       hold -7.8 ps
   * - ``repair_design -slew_margin 25``, incremental route with rip-up
     - 293 slew misses; 588 buffers on 277 nets, 38 cells resized; the incremental route ends with no overflow
   * - First setup pass (from -41.4 ps over 113 endpoints)
     - +5.1 ps; 54 buffers, 125 cells resized
   * - Hold repair (378 endpoints), incremental route with rip-up
     - 291 hold buffers (RSZ-0064: not every check within the 10 ps margin); no overflow left
   * - Second setup pass (from -263.6 ps over 60 endpoints, led by ``u_ack.tag_q[32]``)
     - +5.1 ps; 17 buffers, 73 cells resized
   * - Last incremental route with rip-up, stage end (``5_1_grt.rpt``)
     - no overflow; setup -237.1 ps over 7 endpoints (``u_ack.tag_q[31]``), TNS -0.54 ns; hold +23.8 ps at SS,
       -6.2 ps at FF at one endpoint

The stage took 2 h 19 min with up to three trials beside it, at a peak of 5.8 GB. No incremental route stopped with
GRT-0232, and none left an overflow: the stage wrote no congestion report after its first route, which writes one
only where it leaves overflow. The rip-up costs timing, though. Each incremental route after a repair rerouted the
nets over the edges that the repair's new nets overflowed, and some of those nets detoured: the second setup pass
began at -263.6 ps where the first had ended at +5.1 ps, and the stage ended at -237.1 ps where the second had
ended at +5.1 ps. The stage as committed at 16bd070 had no such loss, since it kept the overflow instead (R27: -1.4
ps at the end, with 188 overflow in the guides).

3. Repair rounds after the rip-up
=================================

After the repair's last incremental route the committed stage measures setup at SS and hold at both corners on
the global route's estimate. While either fails, it runs a setup pass, a hold repair or both, and another
incremental route with rip-up, for at most three rounds, and logs each round (FLW-0163). Trial E4 runs the stage
so; its first round is D's second setup pass.

E4, step by step (setup at SS, hold as the stage measures it):

.. list-table:: Trial E4's global route stage
   :header-rows: 1

   * - Step
     - Result
   * - First route, up to 30 overflow passes
     - no overflow after 21 passes (50 min); setup -49.4 ps over 55 endpoints, TNS -0.64 ns, hold -8.4 ps at FF
   * - ``repair_design -slew_margin 25``, incremental route with rip-up
     - 324 slew misses; 644 buffers on 302 nets, 39 cells resized
   * - First setup pass (from -48.4 ps over 78 endpoints)
     - +5.0 ps; 34 buffers, 160 cells resized
   * - Hold repair (387 endpoints), incremental route with rip-up
     - hold at the 10 ps margin
   * - Round 0 (FLW-0163)
     - setup -266.1 ps at SS (113 endpoints, led by ``u_ack.tag_q[32]``), hold -0.1 ps
   * - Round 1: setup pass, hold repair (37 endpoints), incremental route with rip-up
     - setup -23.5 ps over 2 endpoints after the pass, where the rounds before had ended at +5 ps; 41 buffers, 118
       cells resized; 38 hold buffers; the incremental route had not ended after over an hour and a quarter when
       this record was committed

The rip-up's detours cost more than one pass recovers: on both D and E4 the hold repair's incremental route left
about -265 ps at the ack stage's ``tag_q`` registers, and E4's first round ended short of its margin. The rounds'
incremental routes are also slow: the stage's first two took at most about a quarter of an hour each, E4's third
over an hour and a quarter, as the rip-up reroutes the nets over each edge that stays overflowed. Whether the rounds
converge is not known.

4. Clock leaf nets
==================

R26's sign-off read a clock-pin slew of 149.2 ps at TT at 74 pins against the 60 ps limit, worst at the ack stage's
``grp_hot_q`` registers; R25's read 62.4 ps at 4. ``make clock-slew`` (``flow/analysis/clock_slew.tcl``, every
register and macro clock pin by its driving net, at TT) on R28's ``4_cts.odb`` with the placement estimate reads 84
pins over 60 ps on 14 nets, worst 86.2 ps: the leaves of the group state's retire gates
(``clknet_1_0__leaf_u_gstate.g_group[20].retire_gated_clk``, a ``BUFx12`` driving 13 registers over 42 x 20 um,
and ten more such nets) and two leaves of the framers' sending gates (``BUFx8`` driving 20 registers along 97 um of
the east edge). On the same nets the slew at SS is 89.6 ps at most, so the wire, not the cell, sets it. The tree
builder's clusters of up to 40 um in diameter leave those nets with about 100 um of wire on M5's estimate, and its
75 ps limit on clock paths at SS did not bind them.

``flow/scripts/clock_split.tcl`` gives each clock net whose worst clock pin is over 45 ps at SS on the placement
estimate a second driver of the driver's own cell, fed from the driver's input net so that the sinks keep their
tree level; the sinks are cut at the median along the longer side of their box, and each driver stands at the
centre of its half. Nets still over are split again, for three rounds. It runs as the first step of the global
route stage (``ROUTE_STEP=split``, ``5_0_split.odb``), in a session of its own: in the same session as the global
route (trial E, not listed), the placement estimate that the split needs left the stage's ``repair_design`` to stop
with EST-0104 (inconsistent parasitics state).

On R28's tree database the split found 217 nets over 45 ps at SS and split 213 (the other four are single SRAM clock
pins, which it leaves), then 8 and 2 more in its second and third rounds: 223 drivers added (155 ``BUFx4``, 27
``BUFx8``, 37 ``BUFx12``, 4 ``BUFx16f``), cells legalized within 9.4 um. After it the placement estimate reads no
clock pin over 45 ps at TT (worst 41.5 ps), and the clk setup skew of ``report_clock_skew`` is 230.6 ps, against
232.5 ps before (it is set by the framers' sending gates).

At the global route the estimate is lower again: without the split, trial D's guides read 48.1 ps at most and no pin
over 60 ps. R26's 149.2 ps at sign-off is thus not visible on any estimate before the detailed route; its leaves at
the ``grp_hot_q`` registers (``clknet_leaf_190`` to ``198_clk_regs`` on D's database, ``BUFx4`` and ``BUFx8`` with
14 to 20 registers each) read under 41 ps on D's guides. Whether the split brings the extracted slew under the
limit is known only after a detailed route.

The clock-pin slew on E4's guides was not read, since E4 had not ended.

5. Detailed route
=================

A detailed route of trial D's guides (no clock split, and D's timing) ran as a trial of how the rip-up's guides
route, with twelve threads beside E4, and from its second pass at the lowest priority, so its times are not
comparable with R26's and R27's. It was stopped 70% into its third pass (pass 2) to leave the memory to E4, which
had been swapped out.

.. list-table:: Detailed-route violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
   * - R26 (guides' overflow 57)
     - 88,520
     - 29,545
     - 26,896
   * - R27 (188)
     - 95,698
     - 35,552
     - 33,033
   * - R28 D (0)
     - 102,791
     - 46,744
     - 45,979 at 70%
   * - R28 D pass time (min)
     - 48.0
     - 56.3
     - over 30

Guides without overflow did not route better in the first passes: D's second pass left 46,744 violations, more
than R26's and R27's, whose guides overflowed by 57 and 188. The first passes do not show whether the route ends
clean (R26's left 26,896 after pass 2 and none after pass 17), but they show that the guides' overflow alone does
not set the route's difficulty. D's first route ran 20 overflow passes and its incremental
routes ripped up the nets over overflowing edges, so its guides may fill more edges to their capacity, where
R26's left a few edges over it; the congestion of the guides below overflow was not read.

6. Open
=======

- A global route stage whose guides have no overflow, keep the repair's timing and route at least as well as
  R26's. The rip-up clears the overflow but costs setup (section 3) and time, and its guides' first detailed-route
  passes were worse (section 5). The next trial is a first route of 30 passes, which leaves no overflow and reads
  -42.5 to -49.4 ps where ten passes read -214.5 ps, with the incremental routes as at 16bd070, so that the lighter
  repair shows how much overflow its own nets make.
- The end of trial E4, the committed stage, and a detailed route, repair stage and sign-off of the scripts. Until
  then the README's routed and sign-off rows are R26's.
- Whether the clock split brings the extracted clock-pin slew under 60 ps at TT (section 4).
- The items of R26's record, section 5, that R28 does not settle: routed setup, data slew, clk skew and insertion
  delay, V-4 to V-6.
- Time: the first route's 20 or 21 passes took 47 to 50 minutes beside other runs, where ten took 14, and the
  rip-up's incremental routes up to over an hour and a quarter each, so the global route stage of these scripts is
  longer than R27's 1 h 23 min. With the tree stage (1 h 31 min from synthesis) and R26's detailed route (3 h 08
  min), a layout and sign-off from a clean build folder does not fit one eight-hour session on this machine.
