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
the DRAIN write and the end of the drain are steps of their own.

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

4. Results
----------

The runs below used rumur 2025.02.02 with four threads. Each run with the
engine's rules passed, and the whole ``make model`` took about 14 minutes.

=====================  ==========  =======  ===========
Run                    States      Seconds  Drain check
=====================  ==========  =======  ===========
messages_traffic        1,381,774       96  yes
messages_reset            636,104       53  yes
messages_writes         4,959,155      107  no
pipeline_lines          4,268,400      139  no
pipeline_channels         395,872       73  yes
pipeline_writes         2,329,088       96  no
pipeline_epochs         3,633,664      122  no
=====================  ==========  =======  ===========

5. The plan's rules against the engine's
----------------------------------------

Each rule that the second review changed is a switch in the models. With the
plan's rule each run below fails within 9,000 states, and with the engine's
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
design finding, closed by a rule of section 7, and the specification now states
rules that close all three. The switches ``SCAN_DROPS_TAKEN``,
``SCAN_DROPS_FREED`` and ``TAKE_AFTER_RETIRE`` turn these rules off, and the
runs ``plan_pipeline_taken_read``, ``plan_pipeline_freed_read`` and
``plan_pipeline_retired_take`` show each failure again.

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

The models were written to the rules below. The first three close the
findings of section 6. The last two concern the drain and the transport, and
the specification must state them.

* A scanner compare is dropped when the retransmit engine holds the slot, takes
  it in the same cycle, or has written the entry back since the read was
  issued.
* A scanner compare is dropped when the slot's written bit has cleared since
  the read was issued.
* The retransmit engine does not take a slot that retires in the same cycle.
  The specification also lets a held slot go without a send when it was acked
  or freed before the table read. The model does not hold that step, and its
  engine sends such a line again.
* A nak for a held slot sets its pending bit, so the line is sent again after
  the write-back. An ack for a held slot sets its acked bit, and the line
  retires once the engine has let the slot go.
* A line that retires while its group is failed sets write-error bit 0 only
  when its ack had not taken effect by then. An unsent line sets bit 1.
* A clear sets the clear-pending flag whether or not the group is failed, and
  takes effect in the first cycle in which the group holds no line. A line
  stamped in that cycle is still stamped unsent. In the message model the clear
  is the step that clears a failed and empty group.
* Two channels that carry the same group and sequence number in one cycle count
  once, for channel 0, and an ack or nak is checked against the state before
  the cycle's stamp and retirement.
* An APB reset during the drain restarts the wait for DRAIN to be written.
* The transport must not return an ack more than 65,024 stamps of its group
  after the line was stamped (one lap of the 16-bit sequence number less the
  512 slots), because an older ack can fall into the window again.

8. Testbench cases
------------------

Each counterexample becomes a case of the testbench, as listed below. Lines
are single-line writes unless a length is given. A short timeout means
EPOCH_SHIFT 9 and TIMEOUT 1. Where the fault needs two events in one cycle, the
case is repeated with the bench's delay swept over 0 to 40 cycles.

1. Unsent line in a write (case 1). Group 3 disabled. Line A of a two-line
   write to group 3 (wr_tlast 0) retires unsent. Enable group 3, send line B
   (wr_tlast 1) and ack it. One completion is expected, with status 10, group
   3, the sequence number of B and length 1. A second run uses RETRY 1: line A
   to group 5 loses its ack and its resend is nakked, so group 5 fails and A
   retires. GCLEAR group 5, send and ack B. The completion has status 01.
2. Retirement before the table write (case 2). Group 1 disabled, group 2
   enabled, the journal filled to 510 lines of group 0 with acks held back.
   Send a line to group 1 and then a line to group 2 in the next cycle, so the
   second line takes the slot that the first one frees. Group 1 completes with
   status 10, and group 2's line is sent once under its own tag, group,
   sequence number and CRC, and completes with 00 after its ack.
3. Disabled group under a timeout (case 3). Group 4 disabled, short timeout.
   Send one line to group 4 and wait 2,000 cycles. No beat of that line may
   appear on any link (neither first send nor lnk_retry), and the completion
   has status 10. Repeat with group 4 failed instead of disabled.
4. Lost ack at the sweep bound (case 4). EPOCH_SHIFT 9, TIMEOUT 63, bank 0
   full with unacked lines. Drop the first ack of one line in bank 1. Its
   retransmission must appear within TIMEOUT + 1 epochs plus the sweep bound of
   the specification (24 epochs), that is 88 epochs or 45,056 cycles.
5. Stale acks after a joint reset (case 5). Twenty lines to group 0 sent, acks
   held back. Assert rst_n and apb_rst_n together for 40 ns. wr_tready must stay
   0 until DRAIN is written. Enable group 0, write DRAIN, and replay the twenty
   old acks (group 0, sequence numbers 0 to 19, their old tags) during and
   after the drain while new lines of group 0 are sent. No new line may complete
   before its own ack.
6. Timeout during a retransmission (case 6). RETRY 1, short timeout, one line
   to group 0 whose first ack is dropped. Ack the retransmission. Exactly one
   beat group with lnk_retry 1 is expected, the group must not fail, and the
   completion has status 00. Sweep the ack delay of the retransmission.
7. Ack while the engine holds the slot (DR-4). Group 0, short timeout, the
   journal nearly full. Hold the first ack until the retransmission's first
   beat, deliver it then, and send new lines at once so that the slot is
   reused. The new line's sends and any of its retransmissions carry its own
   tag, group, sequence number and data, and the old line completes with 00.
8. New slot before its table write (DR-6). Short timeout and full-rate
   allocation over both banks. No retransmission may appear for a line before
   its first send, and none under another line's identity.
9. Scanner compare in the engine's take cycle (section 6). RETRY 2, short
   timeout, one line to group 0 whose first send is lost and whose first
   resend is nakked. Ack the second resend. Exactly two retransmissions are
   expected and the completion has status 00. Sweep the nak delay.
10. Scanner compare after retirement (section 6). RETRY 1, short timeout, one
    line to group 0 whose first send is lost and whose resend is nakked, so the
    group fails and the line completes with 01. Then send a line to group 1
    into the same slot and ack its first send at once. No lnk_retry beat may
    appear for it. Sweep the nak delay.
11. Engine take in the retirement cycle (section 6). As case 10, with the nak
    of the resend delivered on both channels, the second copy in the cycles in
    which the engine holds the slot.
    After the failed line retires, a line of group 1 in the same slot is sent
    once under its own identity and completes with 00, and no lnk_retry beat
    carries the old group's identity.

9. Running the models
---------------------

``make model`` runs every case of section 4 and section 5 and ends with a table
of states, seconds and verdicts. A run passes when the engine's rules hold, or,
for a run of the plan's rules, when the expected error is found. A time-out
(``LIMIT``, 300 seconds by default), a missing constant or any other outcome
fails the make. ``THREADS`` sets the verifier threads (four by default).
Traces are kept in ``build/model/<run>.log``.
