Protocol models
===============

1. Models
---------

The ack, retransmission and retirement rules of Figbird-RCE are checked in two
Murphi models before the RTL of that path is relied on. ``model/rce_messages.m``
holds the engine as a set of messages and slots. ``model/rce_pipeline.m`` holds
the group-state file and the retransmit engine cycle by cycle. Both are at the
smallest size where requests collide: two groups, four slots, two links and a
retry limit of one. They are checked by rumur (Debian package ``rumur``) with
``make model``, which compiles each verifier with ``cc -O2 -mcx16`` and works
in ``build/model``.

1.1 Message model
~~~~~~~~~~~~~~~~~

The message model holds, for each group, the enable bit, the failed flag, the
next sequence number and the two write-error bits. For each slot it holds the
line, the written, acked and unsent bits, the engine's hold and the table
entry with its retry count. A stamp and its table write are separate steps, as
are the engine's take of a slot and its send with write-back. The transport
holds acks filed under the slot tag that they echo. It delays, loses,
duplicates and reorders them, and returns stale ones. Core reset, APB reset,
the DRAIN write and the end of the drain are steps of their own. The DRAIN
written flag is held twice, in the register and in the core's copy, which the
core reset loads from the register and the APB reset leaves alone.

Every ack that reaches the engine is classified. It is live for the line that
its slot holds, or it is dropped as stale, duplicate, for an unsent line or
inside the drain. An ack that fits none of these is an error, as is a live ack
for a line that its slot does not hold.

1.2 Pipeline model
~~~~~~~~~~~~~~~~~~

The pipeline model fires one rule per core cycle. Its inputs are the line at
the intake, the message on each of the two ack channels, the peer's answer to
each send and the scanner's timing. Between cycles the transport loses
messages or copies them onto the other channel, the host takes completions,
and APB requests (enable, disable, clear) reach the core.

The model holds these tables: the group state (next sequence number, head and
tail slot, enable mirror, outstanding limit of three, failed and clear-pending
flags, write-error bits), the slot state (next slot of the group, written,
acked, pending, unsent and last bits), the in-use map and the bank-alternating
allocator, the table entries (group, sequence number, link, retry, epoch) and
the journal. A line is stamped in cycle 1 and its table and journal write and
first send are issued in cycle 3. One line retires per cycle, round robin over
the groups, into a completion FIFO of one entry. The retransmit engine takes a
pending slot, reads its table entry in a bank free cycle, then either marks the
group failed or reads the journal, sends, and writes back in a later bank free
cycle. The timeout scanner reads one entry in a bank free cycle and compares
its epoch in the next cycle. The engine and the scanner share each bank round
robin.

2. Properties
-------------

Both models check the properties in the table below. The pipeline model also
checks those marked as its own.

=========================  ====================================================
Property                   Check
=========================  ====================================================
Ownership                  Each group's chain holds its lines in sequence order, one slot a line. A table write or a write-back lands only on the slot of the line that it carries.
Data                       A line retired as mirrored (acked, group not failed, not unsent) was acked by the peer for that line and for the journal data sent under its name.
Order                      A group retires only its oldest line. A completion has status 00 only if every line of its write was acked, and status bit 1 exactly when some line of it was unsent.
Unsent lines               A line stamped while its group is disabled or failed is never sent.
No deadlock                Every state has a successor. In the runs marked so in section 4, every state can also drain (no line held, intake and engine idle, drain over).
DR-4 (pipeline)            The engine's write-back and journal read find the line that the engine read from the table.
DR-6 (pipeline)            The scanner and the engine read only written slots.
Timeouts (pipeline)        The scanner raises a timeout only from an entry that matches the table and the slot's line, never for a slot that the engine holds, and (with epochs) only when the line is overdue.
Epoch wrap (pipeline)      No sent, unacked line of a working group goes a full epoch wrap without a timeout.
=========================  ====================================================

3. What the models leave out
----------------------------

Sequence numbers are kept relative to the group's oldest line, and an ack whose
line has retired is only counted, since it can never be live again. This
assumes that the transport returns every ack within one lap of the sequence
numbers (section 7).

The message model does not tell links apart, because the live check does not
use the channel. A nak only brings a retransmission forward, so naks are
folded into lost acks and timeouts, which can fall at any time. The allocator
takes any free slot, retirement takes any eligible group, the outstanding limit
is the four slots, and the last-line bit is chosen when a line retires, since
nothing reads it earlier. The completion length is not checked.

The pipeline model sends a line whole in cycle 3 and leaves out framer beats,
CRC latency and link backpressure. A full transport loses the ack instead. The
link is the slot's bank. The 16-cycle starvation stall is left out, and its
bound enters only as the sweep bound of the epoch run. BIST, core reset and the
drain are in the message model only. The outstanding limit is three, above
the line cap of every run, so its stall is not exercised. A freed slot's table
entry is not kept, so any read of it is an error. Epochs are scaled to a 2-bit
epoch, a timeout of 1 epoch and a sweep of at most 2 epochs, which keeps the
relation of the specification, a sweep bound plus the largest timeout below
the 128 epochs of the compare (2 + 1 < 4). At the plan's 16-cycle epochs a
sweep spans several hundred epochs, and the run of the plan's rule scales this
to a sweep of 4 epochs.

The pipeline model frees a slot in its retire cycle and checks and applies an
ack in the cycle in which it arrives. The RTL frees a slot one cycle after its
retire and pipelines the ack check, and neither timing is in the model.

The pipeline model's retransmit engine no longer matches the RTL. The model's
engine takes a slot in the cycle in which it finds the slot pending, never
takes a slot that retires in that cycle, and always reads the table entry of
the slot that it holds. The RTL's engine takes the slot that it found pending
in the cycle before, even when that slot retires in the take cycle or has been
acked or freed since, and lets such a slot go without a read (section 7). This
step is not in the model, so the model does not show that it closes the third
finding of section 6. Only the bench covers it, in cases 7, 10 and 11 of
section 8.

A full model of either kind runs far past five minutes, so each is checked in
runs that cut it down. The cuts are listed in the next table.

=====================  ================================================================
Run                    Cut
=====================  ================================================================
messages_traffic       One-line writes, no reset, two acks in flight
messages_reset         One-line writes, one ack in flight
messages_writes        Writes of any length, no reset, one ack in flight, no drain check
pipeline_lines         Two lines held at once, groups always enabled, host always ready, one ack in flight, no drain check
pipeline_channels      One line held at once, two acks in flight
pipeline_writes        Writes of any length, one line held at once, one ack in flight, no drain check
pipeline_epochs        Real epochs, one line held at once, one ack in flight, no drain check
=====================  ================================================================

1.3 Lookup model
~~~~~~~~~~~~~~~~

``model/rce_lookup.m`` holds one group slice of the group state, from the head
to the fifth line with their flags and wait bits, and the skip links, written
and acked bits of the slot state, with the successor lookup's issue, pick and
answer two cycles after the issue. A line's skip link is written a cycle after
the stamp of the line that it points to and its table write two cycles after
its stamp. A slot is freed a cycle after its retire and stamped again two
cycles later at the earliest. Acks, unsent lines, failures and engine holds are
free inputs of every cycle. In every state the retire view must agree with the
chain, a retired line must be the oldest and ready to retire, and a waiting
second or fourth line must be answered in that cycle. The model holds one group
of up to six lines in eight slots (``lookup_acks``, 18,652 states) or seven
slots with unsent lines and failures (``lookup_unsent``, 475,701 states in
about 190 s). It leaves out the round robin over groups, the ack pipeline, the
last bit and the outstanding-limit stall. A late answer, a stale pick and an
answered fifth line kept waiting each fail (``lookup_late_answer``,
``lookup_stale_pick``, ``lookup_moved_wait``).

4. Results
----------

The runs below used rumur 2025.02.02 with four threads on a shared machine.
Each run with the engine's rules passed, and the whole ``make model`` took
about 18 minutes.

=====================  ==========  =======  ===========
Run                    States      Seconds  Drain check
=====================  ==========  =======  ===========
messages_traffic        1,381,774      108  yes
messages_reset            636,126       55  yes
messages_writes         4,959,155      150  no
pipeline_lines          4,268,400      159  no
pipeline_channels         395,872       89  yes
pipeline_writes         2,329,088      142  no
pipeline_epochs         3,633,664      180  no
=====================  ==========  =======  ===========

5. The plan's rules against the engine's
----------------------------------------

Each rule that the second review changed is a switch in the models. With the
plan's rule each run below fails within 13,000 states, and with the engine's
rule it passes.

=====  ===================================  ===========================  ==========================================================
Case   Plan's rule                          Run                          Failure
=====  ===================================  ===========================  ==========================================================
1      Status from the last line only       plan_messages_case1,         Clean completion for a write with a line that the peer
                                            plan_pipeline_case1          never acked
2      Retire without the written check     plan_messages_case2,         Table write lands on a slot that its line no longer holds
                                            plan_pipeline_case2
3      No unsent bit                        plan_messages_case3,         Line of a disabled group sent by the retransmit engine
                                            plan_pipeline_case3
4      Minimum EPOCH_SHIFT of 4             plan_pipeline_case4          A lost line goes a full epoch wrap without a timeout
5      Drain without the written flag       plan_messages_case5          Ack from before the core reset taken as live
6      Scanner reads the held slot          plan_pipeline_case6          Timeout raised from an entry older than the table
DR-4   Held slot may retire                 plan_messages_dr4,           Write-back lands on a slot that its line no longer holds
                                            plan_pipeline_dr4
DR-6   Scanner ignores the written bit      plan_pipeline_dr6            Scanner reads an unwritten slot
=====  ===================================  ===========================  ==========================================================

6. Findings with the working rules
----------------------------------

The pipeline model failed three times with the working rules. Each failure is a
design finding. The model closes each with a rule, which the switches
``SCAN_DROPS_TAKEN``, ``SCAN_DROPS_FREED`` and ``TAKE_AFTER_RETIRE`` turn off,
and the runs ``plan_pipeline_taken_read``, ``plan_pipeline_freed_read`` and
``plan_pipeline_retired_take`` show each failure again. The RTL closes the first
two with the model's rules. It closes the third in another way, which the model
does not hold (sections 3 and 7).

Compare in the take cycle. Group 0 holds one line in slot 0, and RETRY is 1.
The line's first send is lost, the scanner times it out, the engine resends it
and the peer naks the resend, which sets the pending bit again. The scanner
reads slot 0 (retry 1, not held). In the next cycle the engine takes slot 0,
and the scanner's compare of the same cycle sets the pending bit once more.
With a retry limit above one the line is then sent once more after the
write-back, on a timeout that was already served, which uses up a retry. The
rule of case 6 drops reads of a held slot, but the slot is only held from the
cycle after the take.

Compare after retirement. Group 0 holds one line in slot 0, and RETRY is 1. The
first send is lost, the resend is nakked, and the engine finds the retry count
at the limit and marks the group failed. In the next cycle the line retires and
the scanner reads slot 0 in that same cycle. One cycle later the compare sets
the pending bit of slot 0, which is free by then. The next line allocated to
slot 0 starts with its pending bit set and is resent as soon as its table entry
is written, so a single lost ack later fails its group.

Take in the retirement cycle. Same start as above, except that the transport
copies the nak for the resend onto the other channel. The copy arrives while
the engine holds slot 0 for its second read, so the pending bit is set again
when the engine lets the slot go after marking the group failed. In the next
cycle the failed line retires and the idle engine takes the pending slot 0,
since both decisions are made on the same state. The engine then holds a free
slot and reads a table entry that is not written. Had a new line been stamped
into slot 0, the engine would resend that line under whatever its entry held.

7. Rules of the engine
----------------------

The RTL follows the rules below. The first three close the findings of
section 6. The models were written to the same rules, except that they hold the
third in an earlier form and leave out the ack and free timing of section 3.
The last two rules concern the drain and the transport, and the specification
must state them.

* A scanner compare is dropped when the retransmit engine holds the slot, takes
  it in the same cycle, or has written the entry back since the read was
  issued.
* A scanner compare is dropped when the slot's written bit has cleared since
  the read was issued.
* The retransmit engine takes the slot that it found pending in the cycle
  before the take, even when that slot retires in the take cycle or has been
  acked or freed since the search. A slot that retires in the take cycle is
  freed in the first cycle of the hold, and the engine lets it go in that
  cycle without a bank request. The engine also lets a held slot go without a
  send when its ack took effect two cycles or more before the table read, or
  when it was freed at any time up to the read. A freed slot is let go at the
  latest one cycle after its free, before a new line in that slot can have its
  table entry written. The pipeline model instead never takes a slot that
  retires in the take cycle, and its engine sends an acked line again.
* A nak for a held slot sets its pending bit, so the line is sent again after
  the write-back. An ack for a held slot sets its acked bit, and the line
  retires once the engine has let the slot go.
* A line that was sent and retires while its group is failed sets write-error
  bit 0 only when its ack had not taken effect by then. An unsent line sets
  bit 1 only.
* A clear sets the clear-pending flag whether or not the group is failed, and
  takes effect in the first cycle in which the group holds no line. A line
  stamped in that cycle is still stamped unsent. In the message model the clear
  is the step that clears a failed and empty group.
* Two channels that carry the same group and sequence number in one cycle count
  once, for the lowest channel, and an ack or nak is checked against the state
  before the cycle's stamp and retirement.
* An APB reset clears DRAIN and its written flag in the registers but not the
  core's copy, which is loaded from the registers as a core reset ends. An APB
  reset that comes after that load, during the drain for example, leaves the
  drain counting the DRAIN written before. Only one that comes before the load
  makes the drain wait for a new DRAIN write.
* The transport must not return an ack more than 65,024 stamps of its group
  after the line was stamped (one lap of the 16-bit sequence number less the
  512 slots), because an older ack can fall into the window again.

8. Testbench cases
------------------

Each counterexample of sections 5 and 6, and each review finding that the
models hold, is repeated by a case of the testbench. The cases and the bench
runs (``+test=NAME``) that hold them are given in the following table. The
bench's reference model checks every send, ack and completion of these runs
as well.

====  ===================================  =============================  =====================
Case  Counterexample                       Bench case                     Run
====  ===================================  =============================  =====================
1     Unsent or failed line in a write     ``retx_case_write_errors``     ``+test=retx``
2     Retirement before the table write    ``fulljournal_reused_slot``    ``+test=fulljournal``
3     Unsent line under timeouts           ``retx_case_unsent_held``      ``+test=retx``
4     Lost ack at the sweep bound          ``fulljournal_lost_ack``       ``+test=fulljournal``
5     Stale acks after a joint reset       ``resets_joint_replay``        ``+test=resets``
6     Timeout during a retransmission      ``retx_case_resend_sweep``     ``+test=retx``
7     Ack while the engine holds the slot  ``fulljournal_held_ack``       ``+test=fulljournal``
8     New slot before its table write      ``fulljournal_short_timeout``  ``+test=fulljournal``
9     Scanner compare in the take cycle    ``retx_case_resend_sweep``     ``+test=retx``
10    Scanner compare after retirement     ``retx_case_failed_reuse``     ``+test=retx``
11    Engine take in the retirement cycle  ``retx_case_failed_reuse``     ``+test=retx``
====  ===================================  =============================  =====================

Cases 1 to 6 are the second review's cases of section 5, cases 7 and 8 are
DR-4 and DR-6, and cases 9 to 11 are the findings of section 6. Each case is
described below. Writes are one line long unless a length is given, and a
short timeout means EPOCH_SHIFT 9 and TIMEOUT 1.

1. Group 3 is disabled, and line A of a two-line write to group 3 (wr_tlast 0)
   retires unsent. Group 3 is enabled, and line B (wr_tlast 1) is sent and
   acked. Exactly one completion is expected, with status 10, group 3, the
   sequence number of B and length 1, and A never appears on a link. The case
   is repeated at RETRY 1 with group 5. Line A loses its first send and its
   resend is nakked, so group 5 fails and A retires. After GCLEAR, line B is
   sent and acked, and the completion has status 01.
2. The journal holds 511 lines of group 0 with their acks held back, so one
   slot is free. A line of disabled group 1 and then a line of group 2 are
   taken. Group 1's line takes the free slot, is never sent, and completes with
   status 10. Group 2's line must take the same slot once the unsent line has
   left it, is sent once under its own tag, group, sequence number and CRC,
   and completes with 00.
3. At RETRY 7 and a short timeout, a line of group 4 is sent with its acks
   held, group 4 is disabled, and a second line is taken. For 2,000 cycles
   the first line is resent on timeouts, the second must never appear on a
   link, and GSTAT[4] must show 2 lines. They complete with 00 and 10. Group 4
   is then failed at RETRY 1, and 12 lines of it are held behind a full
   completion queue for 2,000 cycles. None may be sent, and each completes
   with 10.
4. At a short timeout, the first line of group 0 is never answered, so the
   other lines of group 0 are acked but can't retire, and the case fails
   unless they fill one bank with 256 lines. The intake then writes the other
   bank in every cycle under traffic over groups 2 to 14, and a one-line write
   to group 15 loses its first ack. It must sit in the open bank, and it is
   the only line of its group, so only the scanner's own intake stall lets it
   be read. Its retransmission must be presented no earlier than TIMEOUT x
   2^EPOCH_SHIFT - 1 and no later than (TIMEOUT + 26) x 2^EPOCH_SHIFT + 128
   cycles after its first beat 0, which is the interface's bound to the mark
   plus two passes of the retransmit engine, since the engine may first have
   to finish the blocked head line. The case is not run at TIMEOUT 63, because
   the line can't time out before 63 x 512 = 32,256 cycles, about 4.5 s of the
   bench's 40 s budget. At the largest timeout only the absence of epoch
   aliasing is checked, by the scaled ``pipeline_epochs`` run.
5. Twenty lines of group 20 are sent with their acks held, and rst_n and
   apb_rst_n are asserted together for 40 ns. The old acks are replayed for
   240 cycles while DRAIN is unwritten, and ``wr_tready`` must stay 0. DRAIN
   is then written for a 96-cycle drain, and the old acks are replayed through
   it while twenty new lines of group 20 are taken. They reuse the old lines'
   slots and sequence numbers, and the case fails if none does. Each new line
   must complete with 00, and only after its own ack.
6. At RETRY 1 and a short timeout, 41 lines over groups 8 to 15 lose their
   first send, and each resend is acked after 0 to 40 cycles. Each line must
   be resent exactly once and complete with 00, and no group may fail.
7. At RETRY 7, EPOCH_SHIFT 12 and TIMEOUT 16, where no line times out, 528
   lines over groups 0 to 15 are taken with every ack held, so the journal is
   full (ENGINE[9:0] = 512) and 16 lines wait. The oldest line of each group
   is nakked and then acked two to 17 cycles after the nak, so over the 16
   groups the ack takes effect from the engine's take of the slot to after its
   write-back. The freed slots are reused by the waiting lines, which are
   nakked once each and so are resent from reused slots. Every send and
   retransmission must carry its own line's tag, group, sequence number and
   data.
8. At RETRY 7 and a short timeout, 160 lines of groups 0 to 3 are held
   unanswered for 1,700 cycles, so they time out and are resent. Their acks
   are then released, and traffic over groups 4 to 11 takes the freed slots at
   full rate. No line may be resent before its first send or under another
   line's identity.
9. As case 6 at RETRY 2, with the first resend nakked after 0 to 40 cycles and
   the second acked. Each line must be resent exactly twice and complete with
   00.
10. At RETRY 1 and a short timeout, 16 lines of groups 8 to 23 lose their first
    send, and each resend is nakked after a delay swept over 0 to 31 cycles in
    two calls. Each group fails, and its line completes with 01 after exactly
    one resend. Then 32 lines of groups 24 to 31, each acked one cycle after
    its last beat, take the freed slots, and at least one must reuse a failed
    line's slot. None may be resent, and each completes with 00. After GCLEAR
    each of the 16 failed groups completes a line with 00.
11. As case 10, in two more calls, with a copy of each nak on the next channel
    1 to 8 cycles later, inside the engine's hold.

9. Running the models
---------------------

``make model`` runs every case of section 4 and section 5 and ends with a table
of states, seconds and verdicts. A run passes when the engine's rules hold, or,
for a run of the plan's rules, when the expected error is found. A time-out
(``LIMIT``, 300 seconds by default), a missing constant or any other outcome
fails the make. ``THREADS`` sets the verifier threads (four by default).
Traces are kept in ``build/model/<run>.log``.
