=========================
Figbird-RCE Design Review
=========================

1. Scope
========

The architecture plan was reviewed before any design work by reviewers who had no part in it and who worked from
the requirements and the plan alone. They worked concrete cases through the plan step by step and reported only
faults that they could show. Their findings are DR-1 to DR-10. A second reading of the plan found six more cases,
R2-1 to R2-6. The last change of section 4 was read against the Figbird-RCE Specification apart from its design,
which gave R3-1 and R3-2. Every fix below is part of the Figbird-RCE Specification and the
Figbird-RCE Interface document. The runs named in the last column are the testbench runs (``+test=NAME``), the
protocol models of ``model/`` (``make model``), the unit tests of ``tests/unit``, the floorplan check in CI and the
records in ``runs/``. The testbench has twelve runs: ``workload``, ``latency``, ``resets``, ``retx``, ``acks``,
``backpressure``, ``bist``, ``config``, ``longwrite``, ``fulljournal``, and ``random`` with seeds 1 and 2. A bench
case written for a finding is named by its task, with its run in parentheses.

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
   * - R3-1
     - DRAIN is written, and ``apb_rst_n`` falls 5 ns before the end of a 40 ns core reset. The core takes the
       settings request of the core reset before the APB reset clears the registers, so its copy keeps DRAIN and
       the written flag, and the drain counts the old DRAIN without waiting for a DRAIN write. An APB reset alone
       during the drain does the same. The specification said that the drain waits for a DRAIN write after a
       joint reset.
     - medium
     - None in the RTL. The kept value is one that software wrote, so the drain of zero length of R2-5 does not
       return. The rule is stated: the drain waits for a DRAIN write when ``apb_rst_n`` falls 40 ns or more before
       ``rst_n`` rises, counts the DRAIN written before when it falls after ``rst_n`` rises, and either may be seen
       in between.
     - message model (``messages_reset``), unit test of the APB registers, which sweeps the fall of
       ``apb_rst_n`` from 5.6 ns before to 69.3 ns after the fall of ``rst_n``
   * - R3-2
     - A 40 ns core reset whose first sample is lost in the synchronizer of the APB side. The settings request is
       raised up to 10 ns after ``rst_n`` rises, and the copies are loaded on the 13th core edge after the reset
       instead of the 4th. The drain starts up to nine cycles late and can end after the stated bound of
       1,048,564 cycles.
     - low
     - The later start is stated, and the bound becomes 1,048,574 cycles, which also allows for a lost sample in
       the core's request synchronizer. The reset minimum stays at 40 ns, because the intake stays closed until
       the drain has ended.
     - unit test of the APB registers, which models the lost sample and sees the drain start in the 13th cycle at
       the latest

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
     - A start is refused while any line is held or in the intake, its input queue included.
     - ``bist``

4. Changes Since the Review
===========================

The following changes to the architecture were made after the first synthesis. The last was read against the
specification (section 1), and the others have not yet had a review of their own. Each is stated in the Figbird-RCE
Specification, and the bench runs named pass with it.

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
   * - Skip links two lines ahead, a successor lookup over three cycles (issue, pick within clusters of 16 slots,
       answer) that looks up a group's fourth line, and the core's own copies of DRAIN, RETRY and TIMEOUT.
     - The one-cycle successor lookup was the worst setup path of every routed database, each slot's link
       registers were placed about 100 um apart, and an APB reset changed the settings under a running core.
     - ``random``, ``longwrite``, ``resets``, unit test of the APB registers

5. Weaknesses Found in Verification
===================================

Nine more weaknesses were found after the review. They are given in the following table in the form of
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
     - ``fulljournal_lost_ack`` (``fulljournal``) with one bank full. The lost line is the only line of its group,
       so only the scanner's own intake stall lets it be read, and its resend must meet the timeout bound of the
       Figbird-RCE Interface document, section 6. A ``scan_wait`` that counts to 31 after reset and stays there
       misses the bound, as the fault ``scanner_wait_stuck`` of the sign-off configuration shows.
   * - V-2
     - After a BIST run the settings words read 0, but every group keeps the limit mirror that it had. GCFG then
       does not show the limit in force, and a disabled group with limit 5 still holds 5 lines behind a full
       completion queue, not 1.
     - low
     - None in the RTL. The Figbird-RCE Interface document states the behaviour (section 8), and software writes
       each group's settings word after BIST, which sets the enable and the limit together.
     - ``bist_kept_limit`` (``bist``), at limits 5 and 2
   * - V-3
     - With RETRY 1 and TIMEOUT 1 in force, an APB reset alone makes RETRY and TIMEOUT read 3 and 0x100C, while a
       nakked line still fails its group after one resend. No register shows the settings that the core applies,
       so software that reads them back after the reset is misled.
     - low
     - None in the RTL. Software keeps its own record of DRAIN, RETRY and TIMEOUT and writes the three registers
       again after an APB reset, which also sets the DRAIN written flag that the next core reset waits for.
     - ``resets_kept_settings`` (``resets``)
   * - V-4
     - No run of the testbench noticed a line that retires in the cycle of its own table write. With the second
       line's written flag held at 1, lines of disabled and failed groups retire a cycle early, and ``random``
       seeds 1 and 2 show other completion cycles and tags at the pins, yet every run passed. The three mutants
       that survive on the three-cycle lookup (the table write's slot compares at the head and at the second line,
       and the third line's written flag) change nothing at the pins, since the table write follows the stamp by
       exactly two cycles in stamp order, and a line stamped third reaches the head three cycles after its stamp
       at the earliest.
     - medium
     - Partly closed. The reference model rejects a completion before its earliest cycle: eight cycles after
       the intake handshake of any of its lines, five after the live ack of a line that waits for one. The fault
       ``second_written_stuck`` fails ``random`` seeds 1 and 2 on that bound (completion in cycle 6639, earliest
       6640).

       The model now also rejects a completion after its latest cycle. Each line retires at the latest three
       cycles after its stamp (unsent lines), three cycles after its live ack, or from the GSTAT read that showed
       its group failed, once the line before it has retired. Only one grant to each other group that can retire
       by then, and the cycles after the completion port was held, delay it. Stamps follow intake order, so the
       first beat of any later line bounds a line's stamp, and the check is made 16 cycles after the completion
       is presented. Lines that a retransmission may still hold are not bounded. The bound is met exactly by 2 to
       1,744 completions in each run. The case ``config_unsent_retire`` (``config``) sends writes of one to eight
       lines to a disabled group, each followed by a line of an enabled group, and each must complete in its
       latest cycle. The fault ``unsent_retire_late`` (an unsent head whose table write arrives while it heads
       the group becomes eligible one cycle late) fails ``config`` (completion in cycle 13682, latest 13681) and
       ``random`` seeds 1 and 2, where the bench passed it before.

       ``rce_gstate`` issues the lookup of a retiring group's waiting fourth line from the answer of that cycle.
       The Figbird-RCE Specification (section 4.3) answers a lookup two cycles after its issue and issues the next
       lookup from the fourth slot that the same answer delivers, which agrees with the RTL. The comment's "this
       cycle or the next" holds for the third and fifth lines only, because a fourth line waits only in the answer
       cycle of its lookup. The sign-off tool forbids the testbench to reach inside the design, so the check is
       the assertion ``fourth_answered`` in ``rce_gstate``. In each group slice and outside reset,
       ``fourth_wait_q`` implies ``arrive_q && arrive_deep_q``. The lookup model of V-5 checks the same property.

       The assertion is placed under ```ifndef SYNTHESIS`` below the last synthesized line of the file. ORFS
       reads the RTL with ``read_slang -D SYNTHESIS --ignore-assertions``, and the netlist keeps the source line
       of each cell in its ``src`` attributes, so a line added inside the group slices would move the lines after
       them and change the netlist. ``make synth`` with the assertion gives the netlist of the current layout
       apart from the checkout folder, which the ``src`` attributes also name. A byte comparison (``cmp``) with
       that netlist differs from line 4 on, in the folder name alone on 20,834 lines, and finds no difference
       once the folder name is replaced. The cell statistics are the same (101,215 cells).

       Verilator evaluates the assertion in the testbench, and all 12 runs pass with it. A retire that keeps
       the wait bit of a fifth line answered in that cycle was then made in a local copy of the RTL and run with
       and without the assertion. With it, 10 of the 12 runs fail on the assertion, and ``latency`` and
       ``longwrite`` pass. Without it, the same ten runs fail later on the testbench's own checks. The first
       failure of each run is given in the following table.

       .. list-table::
          :header-rows: 1

          * - Run
            - Assertion
            - Testbench check
          * - ``workload``
            - 1,145 ns
            - 1,150 ns
          * - ``resets``
            - 1,980 ns
            - 2,036 ns
          * - ``retx``
            - 2,895 ns
            - 3,013 ns
          * - ``acks``
            - 1,064 ns
            - 1,111 ns
          * - ``backpressure``
            - 1,746 ns
            - 1,765 ns
          * - ``bist``
            - 5,572 ns
            - 5,638 ns
          * - ``config``
            - 5,255 ns
            - 7,092 ns
          * - ``fulljournal``
            - 9,916 ns
            - 20,474 ns
          * - ``random`` seed 1
            - 711 ns
            - 990 ns
          * - ``random`` seed 2
            - 902 ns
            - 1,339 ns

       Mutants are drawn from the RTL as Yosys reads it, without assertions, and still give 29 of 30 and 18 of 20
       caught with the same three survivors. Coverage stays at 99.82% of lines and 99.76% of branches. The faults
       of the sign-off configuration were not run again. Neither were the netlist simulations, equivalence and the
       layout checks, because the netlist is unchanged. Still open: a bound for lines of failed groups, of which
       only one completion in ``retx`` is bounded, and the comment on the answers in ``rce_gstate``, which still
       gives the fourth line "this cycle or the next".
     - mutants (29 of 30 and 18 of 20 caught, the three survivors above), faults ``second_written_stuck`` and
       ``unsent_retire_late``, assertion ``fourth_answered``
   * - V-5
     - The pipeline model of ``model/`` keeps a plain next-slot link per line and an outstanding limit of three, so
       it does not cover the skip links and the three-cycle lookup of section 4, which read protocol state and
       write it later.
     - medium
     - Closed for one group. ``model/rce_lookup.m`` holds a group slice of ``rce_gstate`` (head to fifth line,
       flags, wait bits, lookups in flight, eligibility and hold prepared a cycle ahead) and the skip links,
       written and acked flags of ``rce_slot_state``, with the lookup's issue, pick and answer. A line's skip
       link is written a cycle after the stamp of the line that it points to, its table write comes two cycles
       after its stamp, its acked bit is cleared a cycle after the stamp, and a slot is freed a cycle after its
       retire and stamped again two cycles later at the earliest. Acks, unsent lines, failures with their clear
       and engine holds are free inputs of every cycle. In every state the retire view must agree with the chain
       (slots, flags, eligibility and hold), a retired line must be the oldest, written, acked, unsent or failed
       and not held, and a waiting second or fourth line must be answered in that cycle. ``lookup_acks`` (up to
       six lines in eight slots, 18,652 states) and ``lookup_unsent`` (seven slots, unsent lines and failures,
       475,701 states in about 190 s) pass. An answer three cycles after its issue, a third line that drops the
       updates of the pick cycle, and a retire that keeps an answered fifth line waiting each fail
       (``lookup_late_answer``, ``lookup_stale_pick``, ``lookup_moved_wait``). The model holds one group, since
       two groups ran past five minutes at four lines. The round robin, the ack pipeline (an ack takes effect on
       the line's place in its update cycle), the last bit (carried like the unsent bit) and the limit stall are
       left out, and the Figbird-RCE Protocol Models document does not yet describe the model.
     - ``make model`` (``lookup_*`` runs)
   * - V-6
     - Random stimulus with seeds outside the testbench's runs failed with "line seq N of an enabled group was
       never sent" (seeds 6 and 10, seed 10 also on the RTL before section 4's last change). A stress run of one
       to four groups with RETRY 1 was listed as failing with "status outside the expected set" at seed 40.
     - low
     - Sorted for seeds 6 and 10: a testbench fault. Two tasks of the random test can write one group's settings
       word, and the reference model opened the second write before its APB access had the bus, so its commit
       cleared the model's busy flag while the first (disabling) write still waited. Lines stamped unsent after
       that write were then expected to be sent, which the specification does not require (a settings write
       takes effect from the first line stamped after it). The model now opens a write once its access owns the
       bus. Random seeds 1 to 60 pass on the current RTL and on the RTL before section 4's last change. Seeds 6
       and 10 are the runs that exercise a late disable: a mutant whose group enable can never be cleared fails
       them and passes seeds 1 and 2. They are not among the testbench's runs, which are at the sign-off tool's
       limit of twelve. No stress test of that kind exists in the testbench or its history, and no random seed up
       to 60 gives the status message, so that entry could not be sorted. The random test's port traces differ
       between the RTL before section 4's last change and after it (seed 1: 2,875 lines in before, 3,559 after),
       although that change's description says its traces are unchanged; the difference is not examined.
     - \-
   * - V-7
     - DRAIN lowered below the drain count. With DRAIN 200 in force, a core reset and then DRAIN 4 written 500
       cycles into the drain, ``wr_tready`` stayed 0, ENGINE[10] stayed 1 and every ack was dropped for 1,048,648
       cycles. A DRAIN written during the core reset reaches the core after the reset's own copy, so DRAIN 20
       lowered to 1 in a 2 us reset did the same. The drain counter ended only when its count equalled the target
       in force, and a target behind the count was met again only after the 20-bit counter wrapped.
     - medium
     - The drain ends once the count is not below the target in force (``rce_intake``). With DRAIN unchanged it
       still lasts DRAIN x 16 + 1 cycles. A raised DRAIN that reaches the core before the count has reached the
       old value's end is counted to its own end, so software that raises DRAIN gets the longer drain
       (Figbird-RCE Interface document, section 11). A raised DRAIN is not checked by the testbench.
     - ``resets_drain_lowered`` (``resets``): DRAIN 200 to 4 written 500 cycles into the drain, 6 to 0 after 40
       cycles, and 20 to 1 written 300 cycles into a 2 us core reset, each with lines offered. The intake must
       open by 16 x old DRAIN + 16 cycles after the release edge. On the RTL before the fix the three cases
       failed at that bound.
   * - V-8
     - No run of the testbench checked that an ack which takes effect before the retransmit engine takes the
       slot cancels the resend. An engine that lets a taken slot go only when the slot is freed in its read
       cycle sends a line nakked and acked one cycle apart again, and every run passed with it. A line that
       retires in the cycle of the take is freed then, so its resend is stopped unless an older line of its
       group is still unacked.
     - medium
     - None in the RTL, which already lets such a slot go (Figbird-RCE Specification, section 5.1). The case
       ``retx_case_ack_after_nak`` (``retx``) naks the first send of a line and acks it 1, 2, 3 and 80 cycles
       later on the same channel, with the engine idle, on each link, alone and behind an older line of its
       group that is acked 60 cycles after its last beat. At 1 cycle the line must not be sent again, at 80 it
       must be sent again once, and at 2 and 3, where the Figbird-RCE Interface document (section 11) leaves
       the resend free, at most once. Every line must complete with status 00.
     - ``retx_case_ack_after_nak`` (``retx``), fault ``retx_abandon_acked``
   * - V-9
     - No run wrote DRAIN with bit 15 set, so a DRAIN register that dropped bit 15 passed every run.
     - low
     - None in the RTL. ``config_registers`` (``config``) writes a walking one over DRAIN[15:0] with bits 31:16
       set, and then all ones, and reads each value back in full.
     - ``config_registers`` (``config``), fault ``drain_bit15_lost``
