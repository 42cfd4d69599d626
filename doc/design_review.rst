=========================
Figbird-RCE Design Review
=========================

1. Scope
========

The architecture plan was reviewed before any design work by reviewers who had no part in it and who worked from
the requirements and the plan alone. They worked concrete cases through the plan step by step and reported only
faults that they could show. Their findings are DR-1 to DR-10. A second reading of the plan found six more cases,
R2-1 to R2-6. Every fix below is part of the Figbird-RCE Specification and the Figbird-RCE Interface document.
The runs named in the last column are the testbench runs (``+test=NAME``), the protocol models of ``model/``
(``make model``), the floorplan check in CI and the records in ``runs/``. The testbench has twelve runs:
``workload``, ``latency``, ``resets``, ``retx``, ``acks``, ``backpressure``, ``bist``, ``config``, ``longwrite``,
``fulljournal``, and ``random`` with seeds 1 and 2. A bench case written for a finding is named by its task, with
its run in parentheses.

2. Findings
===========

The findings, their fixes and the runs that cover them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A window of 32 lines per group let a single group have only 32 lines in flight per ack round trip, about
       29% of line rate at a round trip of 100 cycles.
     - high
     - Each slot holds the next slot of its group, so a group's lines form a chain that can use the whole
       journal and retire one line a cycle.
     - ``longwrite``, pipeline model
   * - DR-2
     - The enable and limit came from the settings macro a cycle after the stamp, so a group at its limit of 4
       could stamp a fifth line.
     - medium
     - Enable and limit are mirrored in flops and checked in the stamp cycle. The macro supplies only the link
       mask.
     - ``config``
   * - DR-3
     - At line rate every cycle reads the settings macro, so an APB settings write found no free cycle and could
       hang the bus or take a line's read.
     - low
     - The APB access has priority and the intake stalls for that cycle.
     - ``config``, ``random``
   * - DR-4
     - An ack freed a slot while the retransmit engine held it, the slot went to a new line, and the engine's
       write-back then gave the new line's entry the old group and sequence number.
     - high
     - A slot held by the engine does not retire, and slots are freed only at retirement.
     - protocol models, ``fulljournal_held_ack`` (``fulljournal``), ``acks``
   * - DR-5
     - After a core reset, acks of lines sent before it matched new lines with the restarted sequence numbers and
       slots, and a line could be cut between its first and last beat.
     - high
     - For a programmable drain time after core reset every ack is dropped and the intake is held off. The
       transport discards a line cut before its last beat.
     - ``resets``
   * - DR-6
     - The scanner could read a newly allocated slot before its table write, see the previous line's epoch, and
       time out or free a live line.
     - high
     - A written bit per slot hides the slot from the scanner and the retransmit engine until its table write.
       The scanner frees nothing.
     - pipeline model, ``fulljournal_short_timeout`` (``fulljournal``)
   * - DR-7
     - With 8-cycle epochs a 1,024-cycle sweep spanned exactly 128 epochs, so a lost line read the same age on
       every pass and never timed out. While one bank had no free slot, the other bank's readers could wait
       without bound.
     - high
     - The minimum epoch was raised (to 512 cycles after R2-4). Once a reader has waited 16 cycles the intake
       stalls in one cycle of every four until the reader is served, which takes at most 22 cycles of waiting.
     - ``fulljournal_lost_ack`` (``fulljournal``), at TIMEOUT 1 only
   * - DR-8
     - About 45 mW over 0.028 mm2, fed by a checkerboard of bumps with none over the journal rows and one feed
       point a bump, scaled to about 3.8% against the 2.4% limit.
     - high
     - A bump row over each journal row, feed points along the M9 straps under each pad, and wide, dense M8 and
       M9 straps. Scaling with the measured cell count still gives about 2.4%, at the limit, so the fix stays open
       until measured.
     - R05: static IR estimate at placement, 1.70% on each rail against 2.4%. R08: 2.76% on the R07 placement,
       worst in the pass-through stages, which had no M5 or M7 straps; 1.57% once strapped. R10: 1.66% on VDD
       and 1.63% on VSS on a placement with the strapped grid. The sign-off ``ir`` check at the first route is
       still to run.
   * - DR-9
     - The unit estimates with hold buffers on the macro inputs and shift paths and the clock trees came to about
       60,000 instances at 64 groups, against about 50,000.
     - medium
     - The plan carries those cells, and GROUPS is set from the first synthesis to bring the final count nearest
       50,000. The first synthesis gave 84,311 cells even at 32 groups, so GROUPS is 32 and the planned size is
       corrected.
     - R01 (``runs/r01_synth_group_count.rst``). The placed count is not yet recorded.
   * - DR-10
     - A journal row with its pin channels needed about 90 um against the 64 um of the die's middle third, and a
       15 um corridor gave 273 pin slots for 290 north-edge pins.
     - low
     - Rows of about 100 um with the 64x28 macro moved beside the intake, and an 18 um corridor with 327 slots.
     - floorplan check in CI
   * - R2-1
     - A group failed after two lines of a four-line write, the pending clear took effect once those lines had
       retired, and the last two lines were acked, so the completion reported success for lines never mirrored.
     - high
     - Sticky write-error bits per group, reported in the completion and cleared only when the write's last line
       retires. A clear of the failed flag does not touch them.
     - ``retx_case_write_errors`` (``retx``), message model
   * - R2-2
     - A line of a failed group retired the cycle after its stamp, before its table write. The late write left the
       free slot marked written and unacked, so it timed out, and the engine's write-back later overwrote the
       next line's entry with the old identity and hung that line's group.
     - high
     - A slot retires only after its table write, in failed groups too. Freeing a slot clears its written and
       pending bits.
     - pipeline model, ``fulljournal_reused_slot`` (``fulljournal``), ``retx``
   * - R2-3
     - A line of a disabled group could not retire, because only acked heads or failed groups retired. The scanner
       timed it out, the engine sent it, and its ack gave a success completion.
     - high
     - An unsent bit per slot, set at the stamp for a disabled or failed group, makes the slot eligible to retire,
       hides it from the scanner and the engine, and sets status bit 1.
     - ``retx_case_unsent_held`` (``retx``), ``config``, protocol models
   * - R2-4
     - A sweep can take 512 reads of up to 17 cycles each, not 1,024 cycles in all. With one bank full and the
       other busy, a sweep of about 4,000 cycles spans about 255 epochs of 16 cycles, so a lost line was read at
       ages that alias below the timeout for about 160,000 cycles.
     - high
     - The minimum EPOCH_SHIFT is 9 (512 cycles). With both readers served in round robin a sweep takes at most
       12,288 cycles, or 24 epochs, and an overdue entry is read at an age of at most 88.
     - ``fulljournal_lost_ack`` (``fulljournal``), at TIMEOUT 1 only
   * - R2-5
     - A joint core and APB reset returned DRAIN to 0, so the drain ended before software could write it, and a
       late ack from before the reset marked a new line acked. An APB reset followed by a core reset did the same.
     - high
     - The drain after a core reset waits until DRAIN has been written since the last APB reset, and then counts
       the full drain.
     - ``resets_joint_replay`` (``resets``)
   * - R2-6
     - At a retry limit of 1, the scanner timed a slot out again while the engine waited for its link, so after
       the resend the engine found the slot pending at its limit and failed a healthy group.
     - medium
     - The scanner skips the slot that the engine holds and discards its reads of that slot issued before the
       write-back. Naks may still ask for a retransmission.
     - ``retx_case_resend_sweep`` (``retx``), pipeline model

3. Observations
===============

The review also noted three points without a failing case. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Observation
     - Outcome
     - Covered by
   * - March C- leaves every settings word at zero.
     - Every group is disabled after BIST until software writes its settings.
     - ``bist``
   * - The retransmit engine serves one slot at a time, so one link held not ready delays retransmissions on the
       others.
     - Accepted, because retransmission is rare and new lines are not held up.
     - ``backpressure``
   * - BIST could start while a line is still in the intake pipeline.
     - A start is refused while any line is held or in the intake pipeline.
     - ``bist``

4. Changes Since the Review
===========================

The following changes to the architecture were made after the first synthesis and have not yet had a review of
their own. Each is stated in the Figbird-RCE Specification, and the bench runs named pass with it.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Change
     - Reason
     - Covered by
   * - GROUPS is 32, and a group's next sequence number is its oldest plus its count.
     - The first synthesis at 64 groups was three times the planned size.
     - R01, every bench run
   * - The ack checks are registered and applied a cycle later, corrected for the retire and acks in between.
     - Four window checks through group selects in one cycle.
     - ``acks``, ``random``
   * - A retired slot is freed in the cycle after its retire.
     - The 512-way decodes of the free were on the retire path.
     - ``fulljournal``, ``backpressure``
   * - A waiting bank reader stalls the intake in one cycle of every four until served.
     - A single stall can be taken by the other reader of the bank.
     - ``fulljournal``
   * - The APB response is registered, with one wait state on every access.
     - A path from an APB input to an APB output has no time in shift mode.
     - ``config``, ``bist``, ``resets``

5. Weaknesses Found in Verification
===================================

Two more weaknesses were found after the review. They are given in the following table in the form of
section 2.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - The reader wait counters ``retx_wait`` and ``scan_wait`` stop at 31, where the stall condition (bit 4 set,
       bits 1:0 zero) is false. A reader that had waited more than 28 cycles would get no further intake stall
       and could wait as long as the intake writes its bank.
     - low
     - None. A reader is served within 22 cycles of waiting (Figbird-RCE Specification, section 3.2), so the
       counters never pass 22, but the design relies on that bound.
     - ``fulljournal_lost_ack`` (``fulljournal``) with one bank full. No check reads the counters, and a mutant
       whose ``scan_wait`` counts to 31 after reset and stays there, which removes the scanner's stall, is not
       caught.
   * - V-2
     - After a BIST run the settings words read 0, but every group keeps the limit mirror that it had. GCFG then
       does not show the limit in force, and a disabled group with limit 5 still holds 5 lines behind a full
       completion queue, not 1.
     - low
     - None in the RTL. The Figbird-RCE Interface document states the behaviour (section 8), and software writes
       each group's settings word after BIST, which sets the enable and the limit together.
     - ``bist_kept_limit`` (``bist``), at limits 5 and 2
