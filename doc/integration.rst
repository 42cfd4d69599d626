=============================
Figbird-RCE Integration Notes
=============================

1. Block
========

Figbird-RCE is delivered as one flat hard block in the ASAP7 PDK. It sits between the controller's write path on
its west edge and the transport block on its east edge, and a neighbour's 288-bit pass-through bus crosses it from
north to south. Signals use M2 to M7. M8 and M9 carry power only, and the block is fed from its own bumps on a
50 um pitch. The outline was fixed at RTL freeze: a die of 236.250 by 177.120 um around a core of 231.282 by
172.800 um (Figbird-RCE Specification, section 9.1). Ports and registers are given in the Figbird-RCE Interface
document, and the design in the Figbird-RCE Specification.

2. Clocks and Resets
====================

The chip must provide the clocks and resets in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Port
     - Provide
     - Notes
   * - ``clk``
     - 943 ps
     - core clock, from the west edge
   * - ``fab_clk``
     - 1.0 ns
     - fabric clock of the pass-through bus, asynchronous to the others, from the north edge
   * - ``apb_clk``
     - 10 ns
     - APB clock, asynchronous to the others, from the west edge
   * - ``rst_n``, ``fab_rst_n``, ``apb_rst_n``
     - active low
     - asserted asynchronously, released in any order, each at least its minimum length (Figbird-RCE
       Specification, section 6.3)

In scan shift all three clock ports carry the 100 MHz tester clock as one synchronous clock, and ``scan_en`` is 1.
In functional and BIST operation ``scan_en`` must be 0.

An APB reset alone may be asserted under running traffic. The core keeps working with its own copies of DRAIN,
RETRY and TIMEOUT, while the registers read their reset values until software writes them again (Figbird-RCE
Interface document, section 9.4).

3. Port Budgets
===============

Each interface may use the external delay given in the port budget table of the Figbird-RCE Specification,
section 7, counted from the mean clock arrival at the block's port registers. The block is timed with a
``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output. The ack inputs leave the block the least time,
so the transport must not take more than its share there.

No path runs from an input port to an output port, which the scan shift mode needs, since it gives every port half
of the tester period on each side. For this reason the APB response comes from registers. An access to an
APB-domain register ends after one wait state, and a write to it takes effect at the end of the cycle in which
``apb_pready`` is 1. An access to a core-domain register holds ``apb_pready`` low while the request crosses to the
core and back, about three APB cycles and a few core cycles, and ends one APB cycle later. The bus master must
accept wait states on every access.

4. Pin Edges and Order
======================

The pin edges and layers are given in the Figbird-RCE Specification, section 9.4. Within an edge each interface
is grouped, and its bits are in order. The pass-through pins lie within the 18 um corridor, in the same bit order
on the north and south edges, so the neighbour's bus runs straight through. The exact positions are written by the
flow as the pin order files of the hand-off (section 10).

5. Transport Obligations
========================

The engine relies on the transport block for the following:

* It echoes the tag, group and sequence number of each line unchanged on the ack channel of the link that carried
  the line.
* It presents at most one ack or nak a channel in each cycle, and expects no backpressure.
* It discards a line whose beats stop before ``lnk_eop``, which a core reset can cause.
* It delivers every ack and nak of a line, duplicates included, within the drain time (DRAIN x 16 core cycles) of
  the line's last beat.
* It delivers them within 65,024 core cycles (61 us) as well. A group can stamp 65,024 lines in that time, after
  which a stale ack's sequence number can fall in the group's window again.
* It accepts a retransmitted line (``lnk_retry`` = 1) that the peer may already hold, and the peer keeps one copy
  for each group and sequence number.

6. Software Bring-Up
====================

After power-up, software must bring the block up in the following order:

1. Release the three resets after their minimum lengths.
2. Read ID, and read CONFIG to learn GROUPS (32).
3. Write DRAIN with a drain time longer than the transport's longest ack delay. Until this write the intake stays
   closed and acks are dropped, and the drain is counted from it.
4. Write RETRY and TIMEOUT if the reset values do not suit.
5. Write GCFG of every group in use. Every group is disabled until its settings word is written.
6. Wait until ENGINE[10] reads 0, and start traffic.

After a core reset alone, DRAIN is kept and the drain runs by itself. Every group is disabled, so step 5 must be
repeated, and writes that were in flight must be sent again because they get no completion. After an APB reset,
steps 3 and 4 must be repeated, or the next core reset will keep the intake closed and return RETRY and TIMEOUT to
their reset values. While lines are held, TIMEOUT must be written with the EPOCH_SHIFT already in force.

A failed group is cleared by a write of its number to GCLEAR. The clear takes effect once the group holds no lines,
and GSTAT shows whether it is still pending.

7. Memory BIST
==============

BIST runs March C- on all 11 macros in 2,562 core cycles. Software runs it in the following order:

1. Stop traffic and wait until ENGINE[9:0] reads 0 and ENGINE[11] reads 1.
2. Write 1 to BIST_CTRL.
3. Read BIST_STATUS until bit 1 (done) is set. If bit 2 (refused) is set instead, a line was still held and the
   start must be repeated.
4. Read the fail bits BIST_STATUS[14:4], one a macro.
5. Write GCFG of every group in use, because BIST leaves every settings word at zero.

The macro contents are lost by a BIST run, and GCFG accesses fail while it runs.

8. Hand-Off Views
=================

``make views`` writes the hand-off views of the final routed database to ``build/views``, one OpenROAD session at a
time. The views of the R21 layout are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``figbird_rce.gds``
     - final layout, with the SRAM cells empty, since the kit ships no layout for its fakeram macros
   * - ``figbird_rce.v``
     - scan-inserted netlist of the final layout, with its fill, decap and tap cells
   * - ``figbird_rce.lef``
     - abstract of 236.25 by 177.12 um with every pin as placed, supply pins and obstructions (section 8.1)
   * - ``figbird_rce_SS.lib``, ``figbird_rce_FF.lib``
     - timing models at the slow and the fast corner
   * - ``figbird_rce.spef``
     - parasitics of the routed wires, for both corners
   * - ``figbird_rce_func.sdc``, ``figbird_rce_shift.sdc``, ``figbird_rce_mbist.sdc``
     - constraints of each mode as the block's netlist is timed with them
   * - ``scan_chains.txt``
     - the 16 scan chains with their length, clock domains and lockup latches
   * - ``pin_order_passthrough.txt``, ``pin_order_write_path.txt``, ``pin_order_transport.txt``
     - pin order for each neighbour (section 10)
   * - ``check/model_check_SS.rpt``, ``check/model_check_FF.rpt``
     - the timing models against flat timing of the block (section 8.2)

8.1 Reading the Views
---------------------

The abstract has one obstruction over the whole die on each of M1 to M7, so no signal of the top is routed over the
block. M8 and M9 carry only the supplies, and every strap on them is a pin shape of ``VDD`` (``USE POWER``) or
``VSS`` (``USE GROUND``). The bumps, or a grid of the top, join the block there. The signal pins are the shapes of
the final database, on M4 and M6 at the west and east edges and on M5 and M7 at the north and south edges.

Each timing model is written in an OpenROAD session that loads only its own corner, from the ``func`` constraints
read without their ``set_driving_cell`` lines, and with the routed parasitics. The constraints that each model was
written from are kept in ``build/views/model``. A constraint arc relates an input to the clock port of its
registers, and an output arc starts at the clock port, so both include the block's clock insertion. Each clock pin
also states its insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``. No arc runs from an input to an
output, since the block has no such path.

The models hold no timing derate, because ``write_timing_model`` leaves the SDC's derates out. The top must
therefore apply its own 5% derates to the block's instance. On the R21 layout the SDC's derates take 20.0 to
40.0 ps from the block's port slacks at SS, and 12.3 to 23.6 ps at FF (section 8.2).

A Liberty timing arc has one delay for the early and the late analysis, and the models take the latest path. An
output's earliest arrival therefore reads as late as its latest one. Hold at the top on a path that starts at one
of the block's outputs must be timed flat, from the netlist, the SPEF and the mode's SDC (section 8.2).

Each mode's SDC is written after the block's SDC has been read with that mode set, with both corners and the
parasitics loaded, as sign-off reads it. The port budgets count from the mean clock arrival at the port registers,
so each port delay refers to the clock pin of one register inside the block (``-reference_pin``), and the files
serve flat timing of the block's netlist. They also hold the block's own port drivers (``BUFx2_ASAP7_75t_R``) and
5 fF loads, which the top replaces with what it connects.

The kit's extraction rules hold one process corner, so one SPEF serves both the slow and the fast corner, as in the
final stage and in sign-off.

8.2 Timing Models Against Flat Timing
-------------------------------------

``make views`` checks each model against the routed block. Both are timed under the same constraints: the three
clocks at their ports and propagated, with no uncertainty and no derate, ideal input edges, 5 fF on every output,
and zero external delay. One side reads the routed netlist with its SPEF, the other the model inside a wrapper. The
check compares setup and hold from one input of each interface, and the latest and the earliest arrival at every
output. The following table gives the results for R21 as model slack minus flat slack, so that a positive figure
means the model is optimistic.

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Arc
     - Check
     - SS (ps)
     - FF (ps)
   * - ``wr_tvalid`` to its registers
     - setup / hold
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - ``ack_valid[0]`` to its registers
     - setup / hold
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - ``cpl_ready`` to its registers
     - setup / hold
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - ``pt_in[0]`` to its register
     - setup / hold
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - ``apb_psel`` to its registers
     - setup / hold
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - register to ``wr_tready``
     - latest / earliest
     - 2.4 / 18.2
     - 2.7 / 6.6
   * - register to ``lnk_valid[0]``
     - latest / earliest
     - 0.6 / 23.9
     - 0.5 / 11.6
   * - register to ``cpl_valid``
     - latest / earliest
     - 1.7 / 16.3
     - 1.3 / 7.7
   * - register to ``pt_out[0]``
     - latest / earliest
     - 0.4 / 13.4
     - 0.3 / 6.2
   * - register to ``apb_pready``
     - latest / earliest
     - 0.3 / 131.1
     - 0.3 / 65.7
   * - all 895 timed outputs
     - latest
     - 0.2 to 4.6
     - 0.2 to 5.7
   * - all 895 timed outputs
     - earliest
     - 12.5 to 230.7
     - 4.4 to 123.9
   * - SDC derates on the flat block
     - slack taken
     - 20.0 to 40.0
     - 12.3 to 23.6

In setup, hold and the latest output arrival the models are at most 5.7 ps optimistic (``lnk_data[198]`` at FF).
The margin for these arcs is therefore 10 ps, which the top adds to its derates, and ``make views`` fails where a
model exceeds it. The earliest arrival at an output is later in the model than in the block by up to 230.7 ps,
most of all where an output's earliest and latest paths start at different registers (``lnk_eop[0]``,
``apb_pready``). No margin on the model covers that, so hold on paths from the block's outputs is timed flat. The
check holds this difference to 240 ps only to show a change.

9. Static IR Drop
=================

The static drop of each rail is taken from the sign-off run of R21, at the power of the bench's peak workload.
``make ir-map IR_RUN=R21`` reads the run's own files in ``build/signoff/figbird_rce``: the voltage at each
instance's supply pin (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), the power of each instance and the
activity window. It draws ``build/ir_map/ir_VDD.png`` and ``build/ir_map/ir_VSS.png`` on one colour scale, from
0 mV to the worse rail's peak, and writes the figures to ``build/ir_map/ir_map.txt``.

The activity is counted from 5,087.4 to 7,447.4 ns of the 7,976.3 ns workload, and the power at TT (0.70 V, 25 C)
comes to 110.05 mW, of which 62.11 mW are the macros'. The drop is linear in the current, so the limit of 3% at
1.25 times the peak power is 2.4% at the measured power. The following table gives each rail's worst drop and the
share of the limit that the block uses.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 14 34

   * - Rail
     - Worst drop
     - At peak
     - At 1.25 x
     - Share of 3%
     - Worst point
   * - ``VDD``
     - 9.00 mV
     - 1.29%
     - 1.61%
     - 54%
     - (119.88, 174.69) um, in the pin channel between the journal pairs at the north edge
   * - ``VSS``
     - 24.36 mV
     - 3.48%
     - 4.35%
     - 145%
     - (66.42, 162.00) um, at the north end of the pass-through corridor

The ``VSS`` rail misses the limit on R21. Its worst point lies where the first fabric register stage meets the
pass-through corridor, whose M5 and M7 tracks carry no straps. The miss stands in ``signoff/pending``. Since the
drops of the levels add, a chip that feeds the block through its own grid must count the block's share: ``VDD``
leaves 46% of the limit to the levels above, and ``VSS`` leaves none.

The SRAM views give each macro about 3 mW of clock-pin power at this activity, and the limits file adds one access
a cycle to it (3.0 mW for a 256x64, 1.8 mW for a 256x34 and 0.8 mW for the 64x28). Both parts are estimates. The
following table gives each macro's figure in R21.

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 16 18

   * - Macro
     - Master
     - Liberty
     - Added
     - Estimate
   * - ``u_journal.u_bank0_m0``
     - ``fakeram_256x64``
     - 3.024 mW
     - 3.0 mW
     - 6.024 mW
   * - ``u_journal.u_bank0_m1``
     - ``fakeram_256x64``
     - 3.028 mW
     - 3.0 mW
     - 6.028 mW
   * - ``u_journal.u_bank0_m2``
     - ``fakeram_256x64``
     - 3.029 mW
     - 3.0 mW
     - 6.029 mW
   * - ``u_journal.u_bank0_m3``
     - ``fakeram_256x64``
     - 3.026 mW
     - 3.0 mW
     - 6.026 mW
   * - ``u_journal.u_bank1_m0``
     - ``fakeram_256x64``
     - 3.114 mW
     - 3.0 mW
     - 6.114 mW
   * - ``u_journal.u_bank1_m1``
     - ``fakeram_256x64``
     - 3.170 mW
     - 3.0 mW
     - 6.170 mW
   * - ``u_journal.u_bank1_m2``
     - ``fakeram_256x64``
     - 3.150 mW
     - 3.0 mW
     - 6.150 mW
   * - ``u_journal.u_bank1_m3``
     - ``fakeram_256x64``
     - 3.136 mW
     - 3.0 mW
     - 6.136 mW
   * - ``u_deptab.u_table0``
     - ``fakeram7_256x34``
     - 3.008 mW
     - 1.8 mW
     - 4.808 mW
   * - ``u_deptab.u_table1``
     - ``fakeram7_256x34``
     - 3.043 mW
     - 1.8 mW
     - 4.843 mW
   * - ``u_gcfg.u_settings``
     - ``fakeram7_64x28``
     - 2.982 mW
     - 0.8 mW
     - 3.782 mW
   * - all macros
     - 11 instances
     - 33.710 mW
     - 28.4 mW
     - 62.110 mW

10. Pin Order Files
===================

``make pin-order`` writes one file for each neighbour from the final database: ``pin_order_passthrough.txt`` for
the north and south edges, ``pin_order_write_path.txt`` for the west edge and ``pin_order_transport.txt`` for the
east edge, all in ``build/views``. Each file begins with comment lines (``#``) that name the block, its edges, the
generator and the die size, followed by one header line. Each pin then has one line with the fields in the
following table, separated by spaces.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Field
     - Content
   * - ``pin``
     - port name, with the bit in brackets (``pt_in[5]``)
   * - ``edge``
     - ``north``, ``south``, ``west`` or ``east``
   * - ``layer``
     - pin layer, ``M4`` or ``M6`` on the west and east edges, ``M5`` or ``M7`` on the north and south edges
   * - ``offset_um``
     - centre of the pin along its edge, in um from the die's lower-left corner: x on the north and south edges,
       y on the west and east edges

Within an edge each bus is listed in ascending bit order, and the buses and single pins follow one another by the
lowest offset of each. On R21 the files hold 290 pins on the north edge, 288 on the south, 417 on the west and 660
on the east. Each bit of ``pt_in`` has the same offset as the same bit of ``pt_out``.
