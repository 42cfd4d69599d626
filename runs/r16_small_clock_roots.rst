=============================================
R16 Smaller Root Buffers under the Clock Gates
=============================================

1. Diagnosis
============

After R15 the global route still overflowed in the central band, x from 100 to 160 um and y from 40 to 100 um,
and the slot state's gated clock nets were named in most of its congested edges. The cells in that 60 by 60 um
window of the R15 tree database, by owner:

.. list-table::
   :header-rows: 1

   * - Owner
     - Cells
     - Area (um2)
   * - slot state registers and logic
     - 4,498
     - 1,587
   * - other synthesized logic
     - 4,154
     - 570
   * - clock buffers
     - 2,159
     - 755
   * - hold buffers
     - 662
     - 48

The window is 82% full. The tree builder takes ``-root_buf`` for the root of every clock net, those behind
clock gates too, so each of the 512 slot gates, with 12 registers each, drove a ``BUFx24``, which drove another
``BUFx24`` as its sink-cluster buffer.

2. Fix
======

The tree stage now gives ``BUFx8`` as the root buffer and ``BUFx4`` as the sink-cluster buffer. A trial of the
change on the R15 placement, trees built and chains reordered, before repair, took the clock-buffer area in the
window from 755 to 343 um2 and the overflow of one global-route pass with a reduction of 0.25 from 163,322 to
128,767. The failing setup endpoints before repair read 1,441 (1,896 with the R11 stage on the R10 placement),
the worst clock-gate enable -255 ps (-301 ps), and the failing hold endpoints at FF 1,743 (1,639).

3. Run
======

``make cts`` and ``make grt`` then ran with the new stage (commit 739828e) on the R15 placement. The table below compares them
with R15.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - Setup WNS after repair, func, SS (ps)
     - -108.3 (209 endpoints)
     - -82.2 (129 endpoints)
   * - Setup TNS after repair, func, SS (ns)
     - -5.03
     - -2.29
   * - Hold WNS after repair, SS / FF (ps)
     - +18.3 / +6.6
     - +17.6 / +2.0
   * - Hold buffers
     - 4,629
     - 4,072
   * - SLVT share
     - \-
     - 17.05%
   * - Global route, five passes, no reduction: overflow
     - 1,351
     - 660
   * - Global route: usage, wirelength
     - 40.2%, 1.89 m
     - 38.6%, 1.82 m
   * - Global route runtime
     - 2 min 57 s
     - 2 min 32 s
   * - Setup WNS on global-route parasitics (ps)
     - -368.5 (1,397 endpoints)
     - -220.6 (1,017 endpoints)
   * - Hold WNS at FF on global-route parasitics (ps)
     - -49.9 (489 endpoints)
     - -94.5 (1,233 endpoints)

``make check-clocks`` on the tree database (placement estimate, no derate) read a ``clk`` skew of 120.4 ps at SS
over 17,316 register clock pins (73.5 ps at FF) against the project's 60 ps, insertion from 403.7 to 524.1 ps
against 350 ps, and a worst tree slew of 120.7 ps at SS at the input of a buffer under the ``u_s2_gate`` clock
gate. ``fab_clk`` and ``apb_clk`` met every figure.

4. Not checked
==============

The detailed route of this database (6 threads) went as in R13 despite half the global overflow:

.. code-block:: text

    Completing 20% with 0 violations.
    elapsed time = 00:09:07, memory = 24253.49 (MB).
    Completing 30% with 134657 violations.
    elapsed time = 00:13:41, memory = 31245.23 (MB).

With 660 overflowing edges behind 134,657 violations, the violations are not the global route's overflow alone,
and their kinds are not known: the router writes its report only at the end of a pass, which neither run reached.
Hold on the global-route parasitics is worse than R15, and the route stage does no repair.
