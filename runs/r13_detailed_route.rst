=========================================
R13 Detailed Route of the R11 Database
=========================================

1. Run
======

``make grt`` and ``make route`` ran on the R11 tree database with the route stage of commit c158682: global
route with no reduction and five overflow passes, then the detailed router on 6 threads with at most ten passes.

2. Global route
===============

Five passes left 955 overflowing edges, at most 3 on one edge, and 40.0% usage (M2 48.9%, M3 55.4%):

.. code-block:: text

    Total          7092318       2840052           40.04%            10 / 10 / 955
    [INFO GRT-0018] Total wirelength: 1885805 um

On the global-route parasitics, setup in ``func`` read -365.6 ps (1,361 endpoints, TNS -55.5 ns) and hold
-105.9 ps at FF (685 endpoints), against -113.8 ps and +4.8 ps on the placement estimate of R11.

3. Detailed route
=================

The first pass of the detailed router was stopped at a little over 30%:

.. code-block:: text

    Completing 20% with 0 violations.
    elapsed time = 00:10:32, memory = 24985.10 (MB).
    Completing 30% with 138072 violations.
    elapsed time = 00:15:26, memory = 31848.89 (MB).

Memory rose by 7 to 10 GB for each tenth of the pass on a 47 GB machine, so the pass would not have ended, and the
violations were on course for about 450,000, the count of R09 (393,694 at 80%). The guides that a route with no
reduction leaves are denser than the tracks that the router can use in the central band (R12), and the router
meets that as violations and memory.

4. Not checked
==============

No database was routed. The route stage's bound of ten passes was not reached. What the sign-off command
makes of the rest of the flow was tried on the global-route database instead (R14).
