==============================================
R26 Drain Fix and a Full Rebuild of the Layout
==============================================

1. Cause and fix
================

The drain after a core reset counted core cycles in a 20-bit register and ended only when the count equalled the
target in force, ``{DRAIN, 4'b0}``. DRAIN can be written while the drain is counted, and a DRAIN written during a
core reset reaches the core after the reset's own copy, so it lands in the drain too. A value lowered behind the
count was met again only after the counter wrapped: with DRAIN 200 lowered to 4 after 500 cycles of drain,
``wr_tready`` stayed 0 and every ack was dropped for about 2^20 cycles. The drain now ends once the count is not
below the target (commit 40780be). With DRAIN unchanged the drain still lasts DRAIN x 16 + 1 cycles.

The bench's ``resets`` run gained the task ``resets_drain_lowered`` (commit dc6fc70): DRAIN 200 lowered to 4 after
500 cycles of drain, 6 lowered to 0 after 40, and 20 lowered to 1 during a 2 us core reset, each with lines offered
on the intake. The intake must open by 16 x old DRAIN + 16 cycles after the release edge. On the RTL before the fix
the run failed in all three cases:

.. code-block:: text

   BENCH FAIL resets cycle 39434 time 37225.896 ns: DRAIN 200 to 4, written 500 cycles into the drain: wr_tready still low 3217 cycles after the release edge with lines offered (bound 3216)
   BENCH FAIL resets cycle 39879 time 37645.976 ns: DRAIN 6 to 0, written 40 cycles into the drain: wr_tready still low 113 cycles after the release edge with lines offered (bound 112)
   BENCH FAIL resets cycle 42624 time 40237.256 ns: DRAIN 20 to 1, written 300 cycles into the core reset: wr_tready still low 337 cycles after the release edge with lines offered (bound 336)

With the fix the intake opened 539, 83 and 72 cycles after the release edge, and every run passed. Mutants (29 of
30, 18 of 20) and coverage (99.82% of lines, 99.76% of branches) did not change. The twelve runs took 39.9 s
together in one run and 41 s in the CI run at 8fd1d30, both while the layout run below was busy on the same
machine, against 34.9 s for the bench before the change on a quieter machine. The sign-off tool passes the bench
with a note above 40 s, since gate-level runs and mutants then take longer; the bench's margin is thin.

2. Layout run
=============

The previous build folders did not survive a change of machine, so the change went to the layout by a new run from
synthesis rather than by an ECO. ``make grt``, then ``make signoff``, ran in the main build folder on the content of
commit 8fd1d30 (the run started from the working tree before the three commits were made, with the same RTL and
flow files). That commit also raised the detailed-route passes from twelve to twenty.

Synthesis gave 101,134 cells (R25: 101,204). The netlist changes in the drain comparator only, but the placement
that follows is a new one, and R25 had run on the placement of R23 T6.

.. list-table:: Placement, tree stage and global route, func at SS unless named
   :header-rows: 1

   * - Figure
     - R25 run 1 (R23 T6 placement)
     - R26
   * - Placed setup, ideal clocks
     - -16.0 ps, TNS -0.27 ns
     - -28.7 ps, TNS -0.15 ns
   * - clk register group arrivals after the trim (least to most)
     - 517.4 to 556.6 ps
     - 492.0 to 531.5 ps
   * - Setup after the tree stage (bounded repair)
     - -188.5 ps, 1,804 endpoints
     - -231.1 ps, 2,294 endpoints
   * - Hold buffers, func / shift
     - 2,838 / 159
     - 2,483 / 142
   * - First global route: setup, overflowing edges (M2 / M3 / M4 / M6)
     - \-, 7 (0 / 0 / 4 / 3)
     - -157.5 ps, 56 (12 / 1 / 29 / 14)
   * - Global route after its repair: setup, hold SS, hold FF
     - +5.1, +28.9, +8.6 ps
     - -69.0 ps (825 endpoints, TNS -15.7 ns), +26.0, +6.0 ps
   * - Global route stage time
     - \-
     - 2 h 16 min

The congestion report lists 50 GCells with overflow. Twenty-three form one column at x = 148.2 um, from y = 53.0 to
66.7 um, 9 to 23 um above the north edge of the south journal macro ``u_bank1_m3``, and twelve lie at the south
table's corner (175.0 to 177.3 um, 39.3 to 43.9 um), the spot that R24 and R25 had too. Most of the other fifteen
lie in the channel north and east of the south table (x = 169.9 to 173.3 um). The placement's congestion estimate is
``runs/images/r26_place_congestion.png`` (made by the placement stage, reduced to half size).

The repair on the global route did not reach R25's slack, and it took most of the stage's time. Its first setup
pass (1,123 moves, 40 min) went from -183.9 ps after the slew repair to -60.0 ps over 557 endpoints, led by the
group state's lookup registers (``fourth_q``) and the scanner's ``slot_open``. After the hold repair (354 buffers)
and a new incremental route, the second pass started at -95.0 ps over 631 endpoints (endpoint TNS -7.7 ns) and
ended after about 50 minutes at -73.9 ps over 1,001 (-26.7 ns), worse in TNS than it started. The stage's report on
its final database reads -69.0 ps over 825 endpoints. R25's stage had reached +5.1 ps with seven
overflowing edges. The incremental routes inside the repair were not timed separately, so the cause of the slow
passes is not shown.

3. Detailed route
=================

The detailed route ran on fourteen threads, with twenty passes, alone on the machine but for the writing of this
record. It ended clean after its seventeenth pass, in 3 h 08 min (peak 47,735 MB, with a swap file of 24 GB set up
by hand for the session), where R25 run 1 had stopped at 19 violations after twelve:

.. list-table:: Detailed-route violations after each pass, R26
   :header-rows: 1

   * - Passes
     - 0 to 5
     - 6 to 11
     - 12 to 16
   * - Violations
     - 88,520 / 29,545 / 26,896 / 2,303 / 559 / 140
     - 80 / 49 / 20 / 13 / 16 / 16
     - 1 / 1 / 1 / 1 / 0

Its second pass took 50 minutes, where R24 run 1's took 17.4. A reading of vmstat during that pass showed no
swapping and the fourteen threads busy, so the slower pass is not from paging; its cause was not traced.

4. Sign-off
===========

``make signoff`` went on from the route in the same build folder: the repair stage read -115.4 ps of setup at SS on
the extracted wires (1,776 endpoints, TNS -50.7 ns) and -4.8 ps of hold at FF (2 endpoints), and its 1,314 threshold
swaps left -83.7 ps over 962 endpoints with hold met. The sign-off command gave SIGNOFF FAIL, with 24 checks passed.
Routing and LVS failed only on their pending rows, under which nothing failed any more, so those rows are removed.
Slack, clocks and electrical rules are open. Own checks: scan, four-state outputs, cells (SLVT 20.11%) and the
routed database passed, clocks failed. The layout is ``runs/images/r26_final.png``. A second sign-off run on the
same layout, at commit 9488412 (``signoff run signoff/figbird_rce.toml --record``, about 100 min, own checks not run
again), gave SIGNOFF OPEN: 26 checks passed, slack, clocks and electrical open, and the same 18 figures in
``runs/signoff.csv``.

.. list-table:: Sign-off of R25 run 1 and R26
   :header-rows: 1

   * - Check
     - R25 run 1 (RTL before the mend)
     - R26
   * - Setup, func and mbist at SS
     - -79.0 ps, 430 endpoints, TNS -6.4 ns
     - -83.7 ps, 962 endpoints, TNS -22.4 ns; -2.0 ps at ``scan_out[15]``
   * - Hold, every mode and corner
     - met (worst +0.3 ps)
     - met (worst +3.2 ps, FF)
   * - clk port-register skew at SS (limit 47.2 ps)
     - 40.0 ps
     - 44.1 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 62.4 ps, 4 pins
     - 149.2 ps, 74 pins
   * - Slew pins over 320 ps at SS, TT, FF
     - 243, 57, 50 (worst 420.2 ps)
     - 337, 51, 31 (worst 612.1 ps)
   * - Route violations, LVS
     - 19 (5 shorts), 3 shorts
     - 0, clean
   * - DRC, IR drop (VDD, VSS)
     - pass; 1.54%, 1.45%
     - pass; 1.53%, 1.44%
   * - Power at TT, cell area
     - 117.7 mW, 18,153.7 um2
     - 118.3 mW, 18,171.0 um2
   * - Own check: clk skew at SS and FF (limit 60 ps)
     - 99.5, 62.8 ps
     - 82.3, 63.3 ps
   * - Own check: clk insertion at SS (limit 350 ps)
     - 475.7 to 575.1 ps
     - 464.1 to 546.4 ps

The worst setup path runs from the slot state's ``cluster_select_q`` to the group state's lookup register
``g_group[17].fourth_q``; the retire grant of R25 no longer leads. The worst clock-pin slew is at the ack stage's
``grp_hot_q`` registers, and the worst data slew at two cells' B1 pins (``_108601_``, ``_108763_``); neither was
traced further.

5. Open
=======

- Setup at SS, -83.7 ps over 962 endpoints, led by the group state's lookup registers, and one scan output.
- Clock-pin slew at 74 pins (149.2 ps) and data slew at 337 pins at SS, both worse than R25; clk skew 82.3 ps and
  insertion against 350 ps.
- The global route of R26's placement: 56 overflowing edges, a setup repair on it that took over two hours and made
  TNS worse in its second pass, and -69.0 ps at its end. R25 ran on the placement of R23 T6, which the same
  placement scripts did not reproduce on this netlist; the placement's congestion at x = 148 um was not traced.
- The items of R25's record, section 6, that R26 did not settle: V-4 to V-6.
