=========================
Figbird-RCE Specification
=========================

1. Design
=========

Figbird-RCE is the synchronous-mirroring replication copy engine of a storage array controller. Every 32-byte
line that the controller's write path sends in is stamped with the next sequence number of its consistency
group and with a CRC-32C, kept in a journal and sent to the peer array over four transport links. Each group's
lines retire strictly in sequence order once the peer has acknowledged them, and only then does the host get a
completion. A line that is not acknowledged is sent again from the journal after a nak or a timeout.

The block is one flat level, ``figbird_rce``, in the ASAP7 PDK. It has 32 consistency groups, 11 SRAM macros and
84,311 cells after synthesis (macros included, run 3 of ``runs/r01_synth_group_count.rst``), and runs at 943 ps
(1.06 GHz) at the slow corner. It takes one line in and sends one line out in every core cycle, which is 33.9 GB/s,
when no line is retransmitted. The bench run ``test=workload`` measures ``line_rate_pct`` = 100.00 over 2,000
cycles. Ports, registers and every rule that can be observed at them are given in the Figbird-RCE Interface
document. This document describes how the block is built and derives its main sizes and margins. Figures marked as
plan estimates come from the architecture, and the others name the run that made them.

1.1 Units
---------

Each unit is one module in one file under ``rtl/``. The following table lists the units with the plan's cell
estimates at 64 groups. No synthesis has yet been split by unit at 32 groups.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Module
     - Function
     - Cells (plan estimate)
   * - ``rce_intake``
     - AXI4-Stream intake, stamp, slot request, settings read, journal and table writes
     - 3,000
   * - ``rce_crc32c``
     - CRC-32C of one 256-bit line in two stages, one copy in the intake and one in the retransmit path
     - 2 x 2,000
   * - ``rce_slot_alloc``
     - 512-bit free map with two ready rows a bank, one allocation and one free a cycle, banks alternating
     - 2,500
   * - ``rce_journal``
     - eight 256x64 macros in two banks, BIST multiplexers and compare
     - 1,500
   * - ``rce_deptab``
     - two 256x34 macros, one a bank
     - 400
   * - ``rce_gcfg``
     - one 64x28 macro of per-group settings
     - 200
   * - ``rce_dispatch``, ``rce_framer`` x 4
     - link choice, new line against retransmission, four line framers
     - 5,000
   * - ``rce_gstate``
     - per-group state in flops: stamp lookup, retire, failure, settings mirror
     - 250 a group
   * - ``rce_slot_state``
     - per-slot state in flops: skip link of the group's chain with its last and unsent bits, written, acked
     - 12,000
   * - ``rce_ack``, ``rce_retx``, ``rce_tscan``
     - pipelined ack and nak checks, pending map and retransmit engine, timeout scanner and epoch counter
     - 4,000
   * - ``rce_retire``
     - in-order retirement and the completion FIFO
     - 2,000
   * - ``rce_apb_regs``, ``rce_cdc_handshake``, ``rce_sync2``
     - APB registers and the crossings into the core
     - 1,500
   * - ``rce_mbist``
     - March C- controller for all 11 macros
     - 1,500
   * - ``rce_passthru``
     - 288-bit pass-through bus with two ``fab_clk`` register stages
     - 600

At 64 groups the table sums to about 54,200 cells. The first synthesis at 64 groups gave 150,148 cells, and in
the second the group-state file alone took about 620 cells a group. Section 10 gives the measured counts and
the choice of 32 groups.

2. Data Path
============

2.1 Intake Pipeline
-------------------

A new line takes the path below. Cycle 0 is the cycle after the intake handshake at the pins, in which the
line sits in the input queue at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - line leaves the input queue, settings macro read at the line's group
   * - 1
     - settings word from the macro, link mask registered with the line
   * - 2
     - stamp: enable and room below the limit checked against flops of the group-state file, oldest sequence
       number and line count registered, slot from the allocator, link chosen from the registered mask, first
       CRC stage
   * - 3
     - second CRC stage, sequence number added from the registered oldest number and count
   * - 4
     - journal and table writes issued, line handed to its framer for the first send
   * - 5
     - beat 0 in the framer's output register, presented at the link pins

Beat 0 can therefore transfer at the sixth edge after the handshake edge, against a required maximum of 10. The
bench run ``test=latency`` measures 6 cycles (``first_beat_cycles``) over 24 uncontended lines on every link.

The first send is cut through from the intake pipeline, and the journal is read only to send a line again. The
settings macro is read as the line leaves the queue, a cycle before the stamp stage, so the link mask is in a
flop when the link is chosen. The enable and the limit are checked against flops in the stamp cycle, so a
settings write between the read and the stamp takes effect on that line's stamp, while the line keeps the link
mask that it read. A line held in the stamp stage keeps its mask.

The write stage keeps registered flags beside its slot number. A flag set for a valid line that is sent selects
the first send into the framer feed, and one write flag a bank selects the macros, so neither select waits on a
decode of the write stage's slot.

The input queue holds three lines. ``wr_tready`` comes straight from a register and is computed from the queue's
fill as if no line left in that cycle, so no stall reaches the ready flop and three entries still sustain line
rate.

2.2 Dispatch and Framers
------------------------

Each framer holds one line that it is sending and one that waits behind it. It sends a line as four 64-bit
beats, so the four framers together carry one line a cycle. A link is given a new line only when no line is in
flight to it, that is, when every line chosen for it has moved into its framer's sending register. The dispatcher
gives each line one of the allowed links that is free, in round robin from the link after the last one chosen.
A group whose mask allows one link runs at a quarter of line rate and a group with two links at half, and the
intake stalls on its lines. The chosen link is kept in the table entry so that a retransmission goes out on the
same link.

Each framer has an output register for the beat on the link. It is loaded with beat 0 when a line starts and
with the next beat on every transfer, so ``lnk_data`` comes from a flop like the sideband. Which of the two it
loads is known from flops and from the line waiting or offered, so ``lnk_ready`` reaches only the register's
clock gate. On a transfer of the last beat the register reloads that beat, so the data holds while the link is
idle.

A retransmission waits until nothing is in flight to its recorded link and keeps new lines off that link
meanwhile. When it is granted, the stamp stage stalls for one cycle, and the retransmitted line takes the
intake's empty slot two cycles later on its way to the framer.

2.3 Stalls
----------

The intake holds ``wr_tready`` low or holds its stamp stage for the causes in the following table. Every cause is
computed from registered state where possible to keep the path to the ready register short.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cause
     - Length
   * - core reset, drain after core reset, BIST running
     - while the condition lasts
   * - group of the waiting line at its outstanding limit
     - until a line of the group retires (head of line)
   * - no free slot in the journal
     - until a freed slot is back in the allocator
   * - every allowed link has a line in flight or waits for a retransmission
     - until a framer takes its line
   * - settings word written or read from APB
     - one cycle, and one more for a line of the written group (section 4.2)
   * - bank reader has waited 16 cycles
     - one cycle in every four until the reader is served
   * - retransmission granted a framer slot
     - one cycle

2.4 Ack Path
------------

Each of the four ack channels is registered at the east edge, and its group is registered in one-hot form as
well. The ack checks are pipelined over the two cycles that follow. In the first, every registered ack is checked
against its group's window and the slot's flags, channels that carry one line are merged, and the results are
registered.

The window test splits the sequence number at bit 10. A count of at most 512 lets only offsets below 1024 be
live, so the upper six bits of the number must equal those of the oldest number, or exceed them by one when the
lower ten bits borrow. The lower difference minus the count must be negative, or below -1024 after a borrow. The
upper compares run beside a 12-bit carry-save sum with a log-depth carry, so no carry runs into the upper six
bits. The line's place in its group (first to fourth, or later) comes from equality tests of the oldest number
against seq, seq - 1, seq - 2 and seq - 3, which are formed from flops while the window is selected.

The slot's open bit is read in two steps. The word of eight bits that holds it is registered in the first cycle and
the bit is picked in the second, and both steps see the flags of the first cycle. The bit position, the line's
place and its group are registered one-hot, so the update stage picks the bit, corrects the place and decodes the
group with single gates. In the second cycle, the updates are applied after a correction for what happened in the
check cycle. An ack for the line that retired in that cycle is dropped, later lines of that group move up one place
in the window, and an ack for a slot that a live ack marked in that cycle is dropped. An ack thus takes effect at
the end of the second cycle after the one in which it is at the pins, and the line can retire in the next cycle.

The acked and pending maps take an ack without the two corrections, and the pending map takes a nak without the
retire correction, because these settle last in the cycle. This changes no state. A repeated ack marks a slot that
is already acked, and the slot of the line that retired in the check cycle is freed in the update cycle, which
clears its written and pending bits. The corrections still apply to the flags that each group keeps for its first
three lines, and the repeat correction applies to naks as well. The successor lookup of section 4.3 reads the acked
map, which is exact for every slot that a group still holds, because only the slot of a line already retired can
differ.

The window and flags are those of the check cycle, before that cycle's stamp. An ack for a line stamped in the
check cycle is therefore not live. Such an ack can only come from a transport that echoes a line before it was
sent, because the line's table entry is written two cycles after its stamp and the slot is not open to acks
before that.

3. Memories
===========

3.1 Organization
----------------

All 11 macros are the kit's fakeram views, single-port, with every signal pin on one vertical edge in M4. The
following table gives their roles.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 38 22

   * - Role
     - Macro
     - Count
     - Organization
     - Accessed by
   * - Journal
     - ``fakeram_256x64``
     - 8
     - bank b = slot[0], row = slot[8:1], macro m of a bank holds line bits [64m+63:64m]
     - intake writes, retransmit reads, BIST
   * - Table
     - ``fakeram7_256x34``
     - 2
     - bank b = slot[0], entry {group[5:0], seq[15:0], link[1:0], retry[2:0], epoch[6:0]}, most significant
       field first
     - intake writes, retransmit engine reads and writes back, scanner reads, BIST
   * - Settings
     - ``fakeram7_64x28``
     - 1
     - one word a group, address = group
     - intake reads, APB writes and reads through the core, BIST

Read data appears on ``rd_out`` in the cycle after ``ce_in``, and a write reads the old word. The kit's models
OR written data into the old word and give X while ``ce_in`` is low. The logic therefore uses ``rd_out`` only in
the cycle after a read, and the testbench uses the project's own corrected models in ``tb/macros/``. The kit
ships no model of the 64x28 macro, so the project writes it.

3.2 Bank Access
---------------

Each bank has its own 256 bits of the free map and two ready rows in flops. The lowest free row of a bank is found
through a prefix OR of its map, and its number is an OR encode of that one-hot row. The ready rows and counts are
formed from flops for both outcomes of the stamp, and the stamp picks one.

The allocator hands out even and odd slots alternately, so at line rate the intake writes each bank every other
cycle. The free cycle of each bank serves two readers, the retransmit engine and the timeout scanner, in round
robin. When one bank has no free slot the intake writes the other bank in consecutive cycles and takes all of its
cycles. A reader that has waited 16 cycles then stalls the intake stamp stage in that cycle and in every fourth
cycle after it until it is served. Each stall leaves both banks free two cycles later. The other reader of the
bank can take the first of these free cycles, but the round robin then gives the next one to the waiting reader.
A reader is therefore served at the latest after 22 cycles of waiting, in the free cycle that follows its second
stall. The stall repeats every fourth cycle, and not every cycle, because a stall only shows at the banks two
cycles later. The wait counters run one cycle behind a registered miss flag, and the stall is formed from the
counter and that flag, which gives the same stall cycles as a counter that is up to date.

3.3 Journal Depth Against Ack Round Trip
----------------------------------------

A slot is held from its stamp until it is back in the allocator's ready rows. At one line a cycle the number of
slots in use equals the hold time in cycles, so the 512 slots sustain line rate while the hold time stays at or
below 512 cycles. The hold time is the ack round trip R, counted from the cycle in which beat 0 is presented at
the link pins to the cycle in which the ack is at the ack pins, plus the fixed part in the table below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - stamp (cycle 2) to beat 0 presented at the pins
     - 3
   * - ack input register, check and update
     - 3
   * - retire, then free one cycle later
     - 2
   * - freed slot found in the free map and loaded into a ready row
     - 1
   * - total fixed part
     - 9

Line rate therefore holds for a round trip of up to 503 cycles (474 ns). The chain of slots in each group lets
one group use the whole journal, so this holds for a single group with its limit at 512 as well as for many
groups. The bench run ``test=longwrite`` streams 256-line writes to one group with a 300-cycle ack delay and reports
``longwrite_rate_pct`` = 100.00.

4. Group-State File and Retirement
==================================

4.1 Contents
------------

The group-state file is held in flops, because it takes a stamp lookup, a stamp, four ack updates, a retire, a
failure and an APB write in every cycle. The per-group fields are given in the following table. A group keeps no
next sequence number of its own. The next number to stamp is the oldest unretired number plus the lines
outstanding, modulo 65536.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Field
     - Bits
     - Use
   * - oldest unretired sequence number
     - 16
     - lower edge of the ack window, and with the count the next number to stamp
   * - lines outstanding
     - 10
     - 0 to 512, checked against the limit
   * - head slot, tail slot, slot before the tail
     - 9 + 9 + 9
     - ends of the group's chain, and the line that a new line is linked from
   * - enable, limit minus one (mirror)
     - 1 + 9
     - written with the settings word
   * - room below the limit
     - 1
     - registered compare of the count with the limit, picked by the stamp and retire
   * - failed, clear pending
     - 1 + 1
     - failure and its clear
   * - running write length
     - 8
     - lines of the current write minus one
   * - write-error bits
     - 2
     - sticky until the write's last line retires

This is 76 flops a group, or 2,432 at 32 groups. For the single-cycle retire each group also keeps a copy of its
head's flags (4 bits), its second and third slots, each with that line's flags and a wait bit (14 bits each), its
fourth and fifth slots, each with that line's last and unsent bits and a wait bit (12 bits each), two bits that
hold the head's eligibility for the next cycle, and four bits that follow its lookups in flight. The file
therefore holds 138 flops a group, or 4,416 in all. The copy of the round-robin mask takes another 32 and the
count of lines held 10. ``rce_slot_state`` holds the successor lookup's issued slot with its valid bit (10 flops),
its pick in 32 clusters of 13 flops, and the cluster select (5 flops). The per-slot part, in ``rce_slot_state``
and the pending map of ``rce_retx``, is given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Use
   * - skip link, the slot two places behind in the group, with that line's last and unsent bits
     - 9 + 2
     - chain of the group's lines in stamp order, written in the cycle after the line that it points to is stamped
   * - written
     - 1
     - table entry written, so the slot is visible to acks and readers and may retire
   * - acked
     - 1
     - a live ack arrived, or the line is unsent
   * - pending
     - 1
     - retransmission wanted (the 512-bit pending map)

This is 14 flops a slot, or 7,168 in all. The table write reaches the 512 written and acked flags decoded in two
parts, both registered in the intake. The upper five slot bits are one-hot with the valid bit folded in (and, for
the acked flag, the unsent bit), and the lower four bits are one-hot, so each flag takes a two-input AND.

Each group's state and each slot's skip link sit behind a clock gate. The stamp, the slot before the tail and the
new link are registered before the link is written, because the stamp decision settles late in its cycle and the
512 clock-gate enables and links would otherwise hang off it. A lookup uses the link that it reads only when the
group held six lines at the issue. The line that the link points to was then stamped at least one cycle before the
issue, so the link is in its register by the end of the issue cycle and the pick in the next cycle needs no
bypass. A fifth line stamped later is taken from its stamp. The looked-up slot itself was stamped before the issue
as well, so its acked bit has been cleared by the pick.

4.2 Stamp and Acks
------------------

A stamp takes the group's oldest number plus its count as the sequence number, links the new slot behind the
group's tail and counts the line as outstanding. A line of a disabled or failed group is stamped and linked in the
same way with its unsent bit set, and is not sent. An unsent line is marked acked in the cycle in which its table
entry is written. That hides it from acks, from the timeout scanner and from the retransmit engine, which see
only slots that are written and not acked.

Each group registers whether it has room below its limit. The count moves by at most one line a cycle, so the
compares for the count after a stamp, after a retire and for an unchanged count are made ahead from flops, and
the stamp and retire of the cycle pick one. The stamp decision then selects one bit. A settings write to a group
clears its room for one cycle, and the next cycle compares against the new limit, so a line of the written group
waits one cycle more.

The intake hands the group of its stamp stage to the group-state file as a one-hot select, registered with the
line, so the stamp lookup needs no decode.

The rules by which an ack is live and what it changes are given in the Figbird-RCE Interface document, section 5.
The check and the update are pipelined as described in section 2.4. The window and the slot flags are those of
the check cycle, before that cycle's stamp, so a stamp and the acks of its group never see each other within a
cycle.

4.3 Retirement
--------------

Retirement picks one group in round robin among those whose head slot is eligible, advances it by one line along
its chain and sends the head slot back to the allocator. A head slot is eligible when it is written, is not held by
the retransmit engine, and is acked, unsent or in a failed group. Eligibility is prepared a cycle ahead. Each group
registers whether the head that it will have in the next cycle is written and acked, unsent or failed, and whether
that head is the slot that the retransmit engine will hold, which ``rce_retx`` also gives out one cycle early. The
round robin therefore starts from flops. The slot is freed in the cycle after its retire, which keeps the 512-way
decodes of the free off the retire path. Freeing clears its written and pending bits, and its acked bit is cleared
in the cycle after it is stamped again. The ack window and the written bit already exclude the slot in between,
because the written bit stays clear until the table write two cycles after the stamp. Retirement is the only place
where a slot is freed.

The round robin keeps a registered mask of the groups above the last grant. A grant goes to the lowest eligible
group in the mask, or to the lowest eligible group when none is in it, and both are found with a log-depth prefix
OR. ``rce_gstate`` keeps an identical copy of the mask and the grant logic, which gives the
groups a one-hot grant without the encode and decode of the group number. Both copies see the same eligible
groups and update on the same retire. The completion FIFO's room reaches the groups from the fill register of
``rce_retire``, and a group's clock gates open for a ready head rather than for the grant.

Back-to-back retires of one group must see each other, so this update closes in one cycle. Each group keeps its
second slot and that slot's flags ready, and the retire loads them as the new head in the same cycle. Each group
also steps its own oldest sequence number, running length and write-error bits, so only the one-hot grant reaches
the groups in the retire cycle.

Behind the second slot each group keeps its third slot with that line's flags, and its fourth and fifth slots
with each line's last and unsent bits. A slot links to the slot two places behind it in its group. A retire makes
the fourth slot the third and issues the lookup of its flags and skip link, which is answered two cycles later. A
group that retires in every cycle therefore has two lookups in flight.

``rce_slot_state`` holds the slots in 32 clusters of 16, which lie across the whole slot region. In the issue cycle
the one-hot grant selects the retiring group's fourth slot, and the slot is registered in ``rce_slot_state``. In
the pick cycle the registered slot fans out to every cluster, and each cluster picks the slot's skip link and its
written and acked bits among its own 16 slots and registers them beside its links. In the answer cycle the slot's
cluster is selected and the answer goes to the group that issued the lookup. The retire arbitration and the
fan-out to the clusters each end at a register, so no path in a cycle runs from the grant through the fan-out.
The select across the clusters does not end at a register: the answer goes on to the group's slots and, through
the grant's select, to the issue register of the next lookup.

Answers come back in issue order. The flags go to the first of the second and third slots that waits for them,
and the skip link, which points to the sixth line at the issue, goes to the first of the fourth and fifth slots
that waits for it. The flags are picked from their registers as they stand at the start of the pick cycle. The
table write and acks of the pick cycle reach the line as the group's third, and those of the answer cycle as its
second or third, through the same per-line updates that the head takes, so a group's retire and ack timing does
not depend on the lookup's latency. A group that retires in every cycle takes the flags of its next head from the
answer of that cycle, and issues its next lookup from the fourth slot that the same answer delivers.

The cluster of 16 slots matches the two-part decodes of the table write and the acks, which split the slot number
at bit 4, and gives two stages of about equal depth, a 16-way select within a cluster and a 32-way select across
the clusters. Each link register then feeds only the select of its own cluster, so the 11 registers behind a
slot's clock gate have one consumer close by.

A retired line with its last bit set pushes a completion built from the group's running length and write-error
bits, and clears both. A full completion FIFO stops retirement.

A retiring line sets write-error bit 1 when it is unsent. It sets write-error bit 0 only when its group is failed
as it retires and the line was not acknowledged by then, that is, when it retires without its ack because its
group has failed. A line of a failed group whose ack took effect before its retire adds no error.

4.4 Failure and Clear
---------------------

A group fails when the retransmit engine finds that a line's retry count has reached the retry limit. Its
unretired lines then retire one a cycle, in order, without waiting for acks, and its new lines are stamped
unsent. A clear from APB sets the group's clear-pending flag, and the failed flag is cleared in the first cycle
in which the group holds no lines. The write-error bits are not touched by a clear, so a write that lost lines
before the clear still completes with an error.

The ordering and replay rules of this section and the next were model-checked in Murphi before the RTL was
relied on. The Figbird-RCE Protocol Models document gives the models, their sizes and the rules that had to be
decided.

5. Retransmission and Timeouts
==============================

5.1 Retransmit Engine
---------------------

The engine takes one pending slot at a time and holds it until it is done with it. In every idle cycle the lowest
pending slot is found and registered, and the engine takes the registered slot in the next cycle. A slot that
becomes pending after that search waits for the next one, even when its number is lower. The engine reads the
slot's table entry and journal row together in a free cycle of the slot's bank. The slot's open bit is registered
from the take onwards, as the word of eight that holds it, and the bit is picked from that register in the next
cycle, so the engine lets the slot go without a send if its ack took effect two cycles or more before that read, or
if it was freed at any time up to the read. An ack that takes effect in the cycle before the read does not stop the
send. This is harmless, because a held slot does not retire and the ack of the extra send is not live. A registered
slot whose pending bit an ack or a free has cleared since the search is still taken and then let go in the same
way. A slot that retires in the cycle of the take is freed in the first cycle of the hold and is let go. If the
entry's retry count has reached the retry limit, the engine marks the group failed and sends nothing. Otherwise it
recomputes the CRC in its own ``rce_crc32c``, waits for a framer slot on the recorded link, sends the line with
``lnk_retry`` set and writes back the entry with the retry count plus one and the current epoch. A held slot does
not retire, so the write-back never lands on the entry of a later line.

The engine serves one slot at a time, so one link that is held not ready delays retransmissions for the other
links as well. This is accepted because retransmission is rare and the engine is small. A pending slot also waits
while lower-numbered slots are pending. A line is taken at most RETRY + 1 times before its group fails, and a
failed group's lines retire at once, so this wait is bounded by the retry limit as long as the lower slots hold
the same lines.

The longest time that the engine spends on one line with every link ready is given in the following table, from
the idle cycle whose search finds the line to the cycle in which the write-back is granted.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - search, then take
     - 2
   * - read: bank wait of at most 22 cycles (section 3.2), then the grant cycle
     - 23
   * - data, retry check, second CRC stage
     - 3
   * - framer wait (section 2.2), the grant cycle included
     - 4
   * - write-back: bank wait of at most 22 cycles, then the grant cycle
     - 23
   * - total
     - 55

The framer wait follows from the dispatcher's rule that a link is given a line only when none is in flight to it,
and from the hold that the waiting retransmission puts on its link from its first request cycle. At worst a line
was chosen for the link in the cycle before that request, and the line before it had moved into the framer's
sending register in the cycle before that. That line's fourth beat transfers in the third request cycle, the
chosen line moves into the sending register in the same cycle, and the grant follows in the fourth. A line whose
retry count has reached the limit fails its group in the check cycle, 27 cycles after the search at most, and a
line that is let go leaves in its first read cycle.

A live nak or a timeout mark sets the pending bit at the end of its cycle, and an idle engine searches in the next
cycle. Beat 0 of the retransmission is presented three or four cycles after the framer grant (section 5.2), so at
most 2 + 23 + 3 + 4 + 4 = 36 cycles after the cycle of the nak or mark when the engine is free. Each line that the
engine serves before it, the one that it holds in that cycle included and a line taken again counted again, adds
at most 55 cycles. These bounds are stated in the Figbird-RCE Interface document, section 6.

5.2 Timeout Scanner and Epochs
------------------------------

The epoch counter is free-running and advances once every 2^EPOCH_SHIFT core cycles. The epoch number is 7 bits
and is compared modulo 128. The scanner walks the 512 slots in a fixed order. The open and held bits of each slot
are registered one cycle before the scanner reaches it. A slot that is not written, is acked or unsent, or is held
by the retransmit engine is passed over in one cycle. Every other slot is read in a free cycle of its bank. As the
data returns, the entry's age, the current epoch minus the entry's epoch modulo 128, is compared with TIMEOUT and
the result is registered. When the age exceeds TIMEOUT, the scanner sets the slot's pending bit in the next cycle
while it moves on. The read counts only if the slot is open, is not held and is not being freed when the data
returns, and is still not held in the cycle after. A read issued before the engine's write-back, a free or a take
therefore never counts. An ack that takes effect in the data cycle can leave a pending bit on an acked slot, and
the retransmit engine then lets that slot go without a send. A slot that opens just as its bits are registered is
passed over until the next sweep, and one that closes may still be read and then discarded. Neither changes the
sweep bound, because an overdue slot has been open for more than one epoch.

The sweep bound follows from section 3.2. A scanner read waits at most 22 cycles, then takes its grant cycle and a
cycle for the data, so a slot takes at most 24 cycles. The registered compare overlaps the walk, so it adds one
cycle to the marking of a timeout and none to the sweep. A full sweep of 512 slots takes at most 512 x 24 = 12,288
cycles. The same bound holds between any two reads of a slot. With EPOCH_SHIFT at its minimum of 9 an epoch lasts
512 cycles, and a sweep spans at most 12,288 / 512 = 24 epochs.

An entry becomes overdue when its age reaches TIMEOUT + 1, and it is read within the next 24 epochs, with an
age of at most TIMEOUT + 25. With TIMEOUT at its maximum of 63 this is 88, below 128, so an overdue entry never
reads as young.

The timeout bound at the ports is counted from the cycle in which beat 0 of the line's latest send is presented,
with every link ready. A link that is chosen, or granted to a retransmission, has no line in flight, so beat 0
follows three or four cycles after the stamp or the grant. The first send's entry is written two cycles after the
stamp, one or two cycles before beat 0. The engine's write-back is granted one to 23 cycles after its framer grant,
so it falls between three cycles before and 20 cycles after beat 0. The earliest read that finds an entry overdue
returns its data in the first cycle of the epoch in which the age exceeds TIMEOUT, and the mark follows one cycle
later. For an entry written in the last cycle of an epoch the data returns TIMEOUT x 2^EPOCH_SHIFT + 1 cycles after
the write, so a line is marked no earlier than TIMEOUT x 2^EPOCH_SHIFT - 1 cycles after beat 0. An entry written in
the first cycle of an epoch is overdue (TIMEOUT + 1) x 2^EPOCH_SHIFT cycles later. The last read before that
instant returns its data at least one cycle earlier, and the next one follows within a sweep of at most 24 epochs,
so the mark falls at most (TIMEOUT + 25) x 2^EPOCH_SHIFT + 20 cycles after beat 0. An epoch has at least 512
cycles, so the mark comes no later than (TIMEOUT + 26) x 2^EPOCH_SHIFT cycles after beat 0. These bounds are stated
in the Figbird-RCE Interface document, section 6.

6. Clocks and Resets
====================

6.1 Clocks
----------

The block has three clocks, each with its own reset, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Clock
     - Reset
     - Period
     - Clocks
   * - ``clk``
     - ``rst_n``
     - 943 ps
     - every unit except the two below, and the macros
   * - ``fab_clk``
     - ``fab_rst_n``
     - 1.0 ns, asynchronous
     - the pass-through bus only
   * - ``apb_clk``
     - ``apb_rst_n``
     - 10 ns, asynchronous
     - the APB register file

The sign-off modes are ``func``, ``shift`` and ``mbist``. In ``shift`` all three clock ports carry the 100 MHz
tester clock as one synchronous clock and ``scan_en`` is 1. In ``mbist`` the core runs at 943 ps with the BIST
controller driving every macro. ``scan_en`` is 0 in ``func`` and ``mbist``.

6.2 Crossings
-------------

Only the APB and core domains exchange signals. The crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Signal
     - Crossing
   * - core register request and response
     - four-phase handshake (``rce_cdc_handshake``), request and acknowledge levels through two-flop
       synchronizers, data held stable while the request is up
   * - DRAIN with its written flag, RETRY, TIMEOUT
     - copied into registers of the core domain by a request on the same handshake
   * - core reset
     - reset synchronizer into ``apb_clk``

The pass-through bus never leaves the ``fab_clk`` domain.

The core works with its own copies of DRAIN (written flag included), RETRY and TIMEOUT, which take the core reset. A
write to one of these registers marks it, and the APB side sends the marked values through the handshake as a
request of its own, which loads the copies and answers at once. A request holds the handshake for six APB cycles. A
DRAIN or TIMEOUT write starts its request on the edge where the register takes the value. With the handshake free,
the copy is loaded on the fourth ``clk`` edge after that edge, or on the fifth if the request synchronizer loses a
sample. A line taken on the intake after the write can still be in its stamp cycle or the cycle after it (section
2.1) when the copy lands. This is harmless, because neither stage reads the settings. RETRY is read only when a line
is sent again, so a RETRY write waits for the next DRAIN or TIMEOUT write, for any other access (a read of RETRY
included) or for two idle APB cycles. RETRY and TIMEOUT written back to back cross as one request. A core register
access that has not yet started waits for a marked register, so a settings write is in force in the core before any
later core register access is answered.

The first APB cycle that sees a core reset abandons any request in flight and marks all three registers. The
request that follows is not abandoned by the reset. It is raised two APB edges after the synchronized reset rises,
waits at the handshake and loads the cleared copies on the fourth ``clk`` edge after the core's synchronizer output
falls. If the APB side loses the first sample of a core reset shorter than 50 ns, the request is raised up to 10 ns
after ``rst_n`` rises, and the copies are loaded as late as the 13th edge. An APB reset clears the registers but not
the copies. It leaves the copies unchanged when it comes alone, and also when it comes after the core has taken
the request of a core reset (section 6.3).

6.3 Resets
----------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. Each reset
port enters its domain through a two-flop synchronizer (``rce_reset_sync``), whose output rises and falls two
edges after the port. Data registers without a reset are qualified by valid flags that have one.

The synchronized core reset is distributed through a tree of flops. Each unit behind the pins takes a registered
copy, placed among its flops, so it enters and leaves reset one cycle after the synchronizer output. The registers
that drive the pins and the core side of the APB crossing stay on the synchronizer output. Their reset is
synchronous, so every core output takes its reset value on the third ``clk`` edge after ``rst_n`` falls and can
change again from the third edge after ``rst_n`` rises, and ``pt_out`` likewise with ``fab_clk`` and ``fab_rst_n``.
The intake queue enters reset one edge later, so a line taken on the third edge is one of the writes that the reset
ends without a completion. The APB response outputs are masked by the synchronized APB reset and take their reset
values on the second ``apb_clk`` edge after ``apb_rst_n`` falls. The copies are kept apart in synthesis. They are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Reset
     - Logic
   * - synchronizer output
     - ``wr_tready``, ``rce_retire`` (completion FIFO and its round robin), the four framers (``rce_framer``),
       core side of ``rce_apb_regs``
   * - ``intake_rst``
     - ``rce_intake`` except ``wr_tready``, and the drain counter in it
   * - ``alloc_rst``
     - ``rce_slot_alloc``
   * - ``gstate_rst``
     - ``rce_gstate``
   * - ``slot_rst``
     - ``rce_slot_state``
   * - ``ack_rst``
     - ``rce_ack``
   * - ``engine_rst``
     - ``rce_retx`` and ``rce_tscan`` with the epoch counter
   * - ``dispatch_rst``
     - ``rce_dispatch``
   * - ``bist_rst``
     - ``rce_mbist``
   * - ``local_rst``
     - bank arbitration and reader wait counters, BIST running flag, settings access flags and free register of the
       top level

The whole core behind the pins is in reset for at least 41 cycles together with the pin registers, and the pin
registers leave reset first, so no unit sees another unit's traffic in the cycle between. The framers get no line
while the dispatcher and the intake are still in reset, and no line retires while the group-state file is in
reset. What the units do in the first cycle of a core reset is cleared with them in the next.

The resets may be asserted together or alone, in any order. The following table gives what a reset of one domain
alone does.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps and holds
   * - ``rst_n``
     - group state, slot state, pending map, allocator, intake with its input queue, framers, completion FIFO,
       epoch counter, BIST controller and status, core side of the crossing with the copies of DRAIN, RETRY and
       TIMEOUT
     - macro contents, APB-domain registers (DRAIN among them), which are copied into the core again as the reset
       ends, with the values that they held in the second APB cycle that saw the reset (section 6.2). ``wr_tready``,
       ``cpl_valid`` and every ``lnk_valid`` are 0, core registers answer with an error, and every group is disabled
       afterwards.
   * - ``apb_rst_n``
     - APB-domain registers (DRAIN and its written flag, RETRY and TIMEOUT to their reset values), APB side of
       the crossing
     - the core, which keeps running under its own copies of DRAIN, RETRY, EPOCH_SHIFT and TIMEOUT.
       ``apb_pready`` is 0, and a core request in flight completes in the core with its response dropped.
   * - ``fab_rst_n``
     - both pass-through stages
     - everything else. ``pt_out`` is 0 until data has passed both stages.

A core reset ends every write in flight without a completion, and may cut a line between ``lnk_sop`` and
``lnk_eop``. After it ends, the engine drops every ack and holds ``wr_tready`` low for the drain, so that acks of
lines sent before the reset cannot match new lines. The drain lasts DRAIN x 16 + 1 core cycles, counted from the
first cycle in which the intake is out of reset and the core's copy of DRAIN holds a written value, and
``wr_tready`` can rise two cycles after its last cycle. The intake leaves reset one edge after the synchronizer
output falls, and the copy is loaded three edges later (section 6.2). Counting the first cycle in which the intake
is out of reset as the first cycle after the reset, the drain therefore starts at the earliest in the fourth. A lost
APB sample of a core reset shorter than 50 ns delays the start to the 13th cycle at the latest, and a lost sample in
the core's request synchronizer adds one cycle to either figure. The intake stays closed until the drain ends, so a
late start only opens it later.

The written flag DRAIN[31] is set by a DRAIN write and cleared by an APB reset. Its copy in the core travels with
the DRAIN value, is cleared only by a core reset, and is loaded from the register by the request that follows the
reset. When ``apb_rst_n`` falls 40 ns or more before ``rst_n`` rises, which covers a joint reset asserted together
and an APB reset followed by a core reset, the APB reset takes effect before the core takes the request, and the
copies keep their reset values. The engine then waits for software to write DRAIN and counts the full drain. When
``apb_rst_n`` falls after ``rst_n`` has risen, as for an APB reset alone during the drain, the copy keeps the DRAIN
value written before, and the drain counts it without waiting for a new write. For a fall in between, either outcome
may be seen. A kept copy holds a value that software wrote, so the drain is never cut to zero length by an APB
reset.

No port accepts a transfer while the logic behind it is in reset. The intake, completion and link ports are held
by the core reset as stated above. The ack channels have no ready, and acks are dropped during core reset and the
drain. ``apb_pready`` is 0 during APB reset. The pass-through bus has no handshake, and its output is 0 during
fabric reset.

Each reset's minimum length, asserted low, is derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - 40 ns
     - The core logic is cleared by one ``clk`` edge under reset, and 40 ns gives at least 42. The binding
       constraint is the APB side, which must see the core reset through its own synchronizer to abort a
       transfer, answer with an error and send the settings again. A 40 ns pulse spans four ``apb_clk`` periods,
       so at least three APB edges fall inside it. Allowing one for metastability, the synchronized reset is
       high for at least two APB cycles. The settings request can then be raised up to 10 ns after ``rst_n``
       rises, which only delays the start of the drain.
   * - ``apb_rst_n``
     - 40 ns
     - One APB edge clears the APB registers. The request level falls with them, reaches the core within three
       core cycles, and the core finishes any request in flight and drops its acknowledge within about ten core
       cycles (9.4 ns). By the end of the reset the acknowledge is low, so the APB side starts clean.
   * - ``fab_rst_n``
     - 4 ``fab_clk`` periods
     - Both stages are cleared by one edge. Four periods leave at least two edges under the synchronized reset
       after metastability on the first. No handshake crosses the fabric domain.

7. Timing Budgets
=================

The core clock period is 943 ps at SS, 0.63 V, 100 C, with 28 ps of setup uncertainty, 8 ps of hold uncertainty
and 5% derates early and late on cells and nets. Hold is also checked at FF. Port budgets count from the mean
clock arrival at the port registers, so the tree's insertion delay does not reduce them, but the port registers'
skew does. The following table derives the time left inside the block for each interface, before the 5% derate
on the path's own delay.

.. list-table::
   :header-rows: 1
   :widths: 26 12 13 13 36

   * - Interface
     - Period
     - External
     - Inside
     - Path inside
   * - ``wr_*`` in
     - 943 ps
     - 425 ps
     - 490 ps
     - pin to the input register at the west edge
   * - ``wr_tready`` out, ``cpl_*`` out
     - 943 ps
     - 425 ps
     - 490 ps
     - register to pin
   * - ``cpl_ready`` in
     - 943 ps
     - 425 ps
     - 490 ps
     - pin through the FIFO pop logic to its registers
   * - ``lnk_*`` out
     - 943 ps
     - 380 ps
     - 535 ps
     - framer output register to pin
   * - ``lnk_ready`` in
     - 943 ps
     - 380 ps
     - 535 ps
     - pin through the beat advance to the framer registers
   * - ``ack_*`` in
     - 943 ps
     - 470 ps
     - 445 ps
     - pin to the input register at the east edge, through the one-hot decode of ``ack_grp`` only
   * - ``pt_in`` in, ``pt_out`` out
     - 1,000 ps
     - 500 ps
     - 472 ps
     - pin to the north stage, south stage to pin
   * - ``apb_p*``
     - 10 ns
     - 4 ns
     - 5.97 ns
     - pin to the APB registers, response registers to pin
   * - ``scan_*`` in shift
     - 10 ns
     - 5 ns
     - 4.97 ns
     - pin to the first flop of a chain, last flop to pin

The ack inputs have the least room, which is why they reach a register directly. Only ``ack_grp`` passes a
6-to-32 one-hot decode on its way, so that the window select of the check cycle starts from flops. In shift
mode every port gets half of the 10 ns tester period on each side, so a path from an input port straight to an
output port would have no time at all. The APB response (``apb_pready``, ``apb_pslverr`` and ``apb_prdata``) is
therefore taken from registers, at the cost of one wait state on every APB access.

The pass-through crossing from the north stage to the south stage has a whole fabric period for at most 168 um of
wire. Unbuffered on M5 (about 19 ohm/um and 0.2 fF/um) that wire adds about 55 ps, so the crossing has several
hundred picoseconds to spare.

8. Test
=======

8.1 Scan
--------

Full scan uses 16 chains balanced to within one flop. The netlist of R01 run 3 has 16,897 flops, so a chain holds
1,056 or 1,057 flops, and one load at the 100 MHz shift clock takes about 10.6 us. Flops are swapped to ``SDFH``
cells after synthesis and stitched by location after global placement. A chain changes clock domain at most once,
through a ``DLLx1`` lockup latch, and never ends on the first stage of a synchronizer. ``SDFHx1`` has only an
inverted output, so the chains invert, and the chain description written by the flow gives each chain's polarity.
Clock gates are the kit's ``ICGx1`` behind ``rce_clock_gate``, with their test enable on ``scan_en``. ``scan_in``
is unused and ``scan_out`` is tied low in the RTL until the chains are stitched.

8.2 Memory BIST
---------------

The BIST controller runs March C- on all 11 macros in parallel at core speed, with a solid background of all zeros
or all ones in each word. The element sequence is w0, ascending r0 w1, ascending r1 w0, descending r0 w1, descending
r1 w0, and r0. The common address runs over 256 words, and the 64x28 macro takes part only for the addresses below
64. A run takes 256 + 4 x 512 + 256 cycles plus two to compare the last read, which is 2,562 cycles or 2.4 us. BIST
is started from APB and refused while any line is held or in the intake, its input queue included. While it runs it
drives every macro through the wrappers' multiplexers and holds the intake off. March C- leaves every word at zero,
and every group is disabled afterwards. The register fields are given in the Figbird-RCE Interface document,
section 9.

9. Floorplan and Clocking
=========================

9.1 Die Size
------------

The core is sized for 53% utilization (cells, taps and macros over the core area) at the first placement, from
the scan-swapped netlist, and the die has an aspect ratio of 4:3, wider east-west. The following table derives it
from the netlist of the frozen RTL (commit 691e72c), as the floorplan step of R10 printed it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - standard cells of the scan netlist, 18,035 flops swapped to ``SDFHx1``
     - 14,518.9 um2
   * - taps and end caps, one tap every 25 um of row (estimate)
     - 209.9 um2
   * - eight 256x64 macros at 16.72 x 42.0 um, two 256x34 at 8.93 x 42.0 um, one 64x28 at 14.63 x 6.0 um
     - 6,455.8 um2
   * - core at 53%
     - 39,967.5 um2
   * - core, height in whole 2.16 um steps (640 rows)
     - 231.282 x 172.800 um, 39,965.5 um2
   * - die, margins of 2.160 um north and south and 2.484 um east and west
     - 236.250 x 177.120 um, 41,844.6 um2

The plan had estimated a core of 192 by 144 um from 50,000 instances. The floorplan script prints the same
derivation from the netlist that it reads.

RTL freeze. The RTL is frozen at commit 691e72c, and the outline with it: a die of 236.250 by 177.120 um
(41,844.6 um2, aspect ratio 1.334) around a core of 231.282 by 172.800 um. A later change to the RTL or the
outline needs a reason from a report, a review finding or a failing test.

9.2 Macro Placement
-------------------

The data flows west to east. Intake, APB and completions sit at the west edge, the ack unit, retransmit engine and
framers at the east edge, and the group-state file in the central band between the journal rows. The journal is
two rows of four 256x64 macros, bank 0 flush with the north core edge and bank 1 flush with the south edge. In
each row the macros stand as two back-to-back pairs, R0 and MY, so that their pins face channels that the logic
reaches from the central band. A 256x34 macro ends each row on its east side with its pins facing east, toward the
retransmit engine. The 64x28 macro stands alone in the west region beside the intake. Orientation is R0 or MY
only.

Each pin channel is 8.64 um wide, which leaves room for the read-data registers and about five hold buffers on each
macro input. The row length is derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Width
   * - four 256x64 macros
     - 66.9 um
   * - one 256x34 macro
     - 8.9 um
   * - pin channels west of the first pair, between the pairs, and between the second pair and the table
     - 3 x 8.64 um
   * - row
     - 101.7 um

Across the core's 221 um the corridor takes 18 um and the rows 101.7 um, and the remainder is split evenly between
the west region and the east strip, about 50.6 um each. The two rows take 84 um of the 168.5 um height, which
leaves a central band of 84.5 um. Outside the macros and the corridor about 27,700 um2 remain for about
13,100 um2 of cells, a local density of 47%.

9.3 Pass-Through Corridor
-------------------------

The pass-through bus runs straight north to south in a corridor 18 um wide, west of the journal rows, so that it
crosses the intake's 256-bit write path and not the journal's 512 bits of read data. The first stage
(``north_q``) is placed along the north edge and the second (``south_q``) along the south edge, so each port path
keeps its budget and the crossing has the whole fabric period. The corridor takes no standard cells between the
stages, and its M5 and M7 tracks carry no power straps or via stacks.

The north edge needs 290 pins inside the corridor (``pt_in``, ``fab_clk`` and ``fab_rst_n``). At two-track spacing
the corridor gives 18 / 0.096 = 187 slots on M5 (48 nm pitch) and 18 / 0.128 = 140 slots on M7 (64 nm pitch),
327 in all, which leaves 37 spare. The south edge needs 288 for ``pt_out``.

9.4 Pin Edges
-------------

Pins are grouped by interface in bit order. The edges and layers are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 50 14 10 14

   * - Edge
     - Ports
     - Layers
     - Pins
     - Slots
   * - west
     - ``wr_*``, ``cpl_*``, ``apb_*``, ``scan_*``, ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``
     - M4, M6
     - 417
     - 3,071
   * - east
     - ``lnk_*``, ``ack_*``
     - M4, M6
     - 660
     - 3,071
   * - north
     - ``pt_in``, ``fab_clk``, ``fab_rst_n``, inside the corridor
     - M5, M7
     - 290
     - 327
   * - south
     - ``pt_out``, inside the corridor
     - M5, M7
     - 288
     - 327

The west and east slots count two-track spacing over the 168.48 um edge on M4 (1,755) and M6 (1,316).

9.5 Power Grid and Bumps
------------------------

Signals use M2 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails, M5 and M6 straps, and M7, M8
and M9 straps under the bumps. The bumps lie on a 50 um grid with VDD and VSS alternating in a checkerboard, and
are the grid's only feed points. The bump array is centred between the two journal rows, on whole or half
pitches, whichever puts a 16 um pad row within each journal row. On the die of section 9.1 that gives rows at 11.4,
61.4, 111.4 and 161.4 um from the south die edge, the first within bank 1's row (2.2 to 44.2 um) and the last
within bank 0's row (128.6 to 170.6 um). Five columns give 20 bumps, ten a rail. Each bump feeds the grid at
points every 2 um along the M9 straps of its net under its pad, not at one point.

9.6 Peak Power
--------------

The peak workload is full-rate mirrored writes spread over all groups, with acks every cycle and naks forcing
retransmission. The SRAM views carry no power, so each macro is counted at one access per cycle at the figures that
the specification gives. The estimate is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Part
     - Count
     - Each
     - Total
     - Basis
   * - ``fakeram_256x64``
     - 8
     - 3.0 mW
     - 24.0 mW
     - estimate
   * - ``fakeram7_256x34``
     - 2
     - 1.8 mW
     - 3.6 mW
     - estimate
   * - ``fakeram7_64x28``
     - 1
     - 0.8 mW
     - 0.8 mW
     - estimate
   * - standard cells
     - 84,300
     - 
     - 27 mW
     - estimate
   * - total
     - 
     - 
     - 55 mW
     - estimate

The cell count is that of R01 run 3. The cell figure keeps the plan's assumptions of about 1.2 fF switched per
instance and an average activity of 0.25 at 0.7 V and 1.06 GHz, which gives 13.1 mW of switching power, about as
much again of internal power, and under 1 mW of leakage at the typical corner. The measured figure from the
workload run will replace it. The total is 1.5 W/mm2 over the core of section 9.1, and the journal rows draw
28.4 mW over 6,456 um2 of macros, which makes them the hot spots.

9.7 IR-Drop Budget
------------------

The specification allows a static drop of 3% on each rail at 1.25 times the peak power. The drop is linear in the
current, so at the measured peak power the limit is 3 / 1.25 = 2.4%, or 16.8 mV at the typical corner's 0.7 V.

The sign-off tool's notes for this kit report 1.3% at 1.6 W/mm2 with each rail's bumps 50 um apart and feed
points along the straps under a 16 um pad. In the checkerboard each rail's bumps are 71 um apart, so each bump
feeds twice the area. Scaled to 1.5 W/mm2 and doubled, the drop comes to about 2.4%, at the limit with no margin,
so an ordinary strap plan will not do. M8 and M9 carry nothing else and are planned as wide, dense straps, with
bump rows over the journal rows. The first IR estimate on the placed design decides whether this is enough, and
it is recorded in ``runs/``. No such record exists yet.

9.8 Clock Trees
---------------

The core tree starts at ``clk`` on the west edge. Wide registers with an enable sit behind ``rce_clock_gate``
(each group's state, each slot's skip link, each cluster's lookup stage, the framer buffers and the intake
stages). The macros' clock pins are taken off the tree before clock tree synthesis and hung on the register tree
afterwards, so that a macro is not clocked far ahead of the flops that it talks to. Each macro then has a clock
buffer of its own beside its pin, fed from the net that drives the nearest leaf buffer, since the 25 fF pin at the
end of a leaf net had a slew of 221 ps.

A gate of 16 registers or fewer gets no tree of its own. It drives one ``BUFx12f`` among its registers, which the
placement stage inserts before global placement. Once the registers have settled, each such buffer is put at the
middle of its registers, split in two where they span more than 60 um (half-perimeter), and placed again by the
incremental placer, so that the buffers are spread with the cells around them. The slot state's 512 gates drive 11
link registers each. Each slot's registers feed only the select of its own cluster of 16 slots, so placement can
keep them beside that cluster's lookup stage. With the earlier one-cycle lookup across all 512 slots, a slot's
registers were placed about 100 um apart and the middles of all 512 gates lay on one or two vertical lines, so
buffers placed there stacked up to 97% full in the central band. In the tree stage each gate's size is chosen from
``ICGx1`` to ``ICGx5`` so that its registers' mean arrival at SS comes nearest the median of the ungated registers.
Where no size keeps the registers' clock slew within 75 ps at SS, the registers of one of its buffers are halved
again, and the gate is sized again.

Clock nets are routed on M4 to M7, whose resistance is 12 to 20 ohm/um against 36 to 46 ohm/um on M2 and M3.

Once the trees are built, the scan chains are ordered again within one region of the core each, by clock arrival
at the fast corner, from the latest leaf to the earliest, so that a chain hop rarely captures on a later clock
than it launches from, and shift paths need few hold buffers. The ``fab_clk`` tree must balance the north and
south stage rows, which are both port registers, against each other. The ``apb_clk`` tree stays in the west
region. In shift mode the tester drives one clock into all three ports, so the ``fab_clk`` and ``apb_clk`` trees
are delayed by a chain of buffers ahead of their roots until their mean register arrival at SS matches that of
the ``clk`` registers.

10. Sizing Parameter GROUPS
===========================

GROUPS is the number of consistency groups. The plan allowed a power of two from 32 to 64 and set it after the
first synthesis, to the value that brings the final instance count nearest 50,000. GROUPS is 32. It is set in
``rce_pkg`` and read back in the CONFIG register.

The first syntheses are recorded in ``runs/r01_synth_group_count.rst`` (R01). Their counts are given in the
following table. Cells include the 11 macros, and logic cells leave out buffers and ties.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 13 13 12

   * - R01 run
     - RTL
     - GROUPS
     - Cells
     - Logic cells
     - Flops
   * - 1
     - first full RTL
     - 64
     - 150,148
     - 130,970
     - 20,697
   * - 2
     - engine units revised
     - 64
     - 124,144
     - 110,733
     - 20,690
   * - 3
     - group and slot selects as one-hot AND-OR, next sequence number derived, shared incrementers
     - 32
     - 84,311
     - 74,948
     - 16,897

Run 1 came to three times the plan. In run 2 the group-state file took about 620 cells a group against the
plan's 250, and most of the remaining excess was in wide group and slot selects. With only the package parameter
changed, the step from 64 to 32 groups was worth 26,283 cells. Even at the bottom of its range the design stays
well above 50,000, so GROUPS is 32, and the planned size is corrected to the measured one. The design is neither
padded nor cut to meet the plan's figure.

The final instance count also carries what synthesis does not show. The following table adds the plan's
estimates of those cells to run 3.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Cells
     - Basis
   * - synthesized cells, R01 run 3
     - 84,311
     - measured
   * - hold buffers on the 716 macro inputs, about five each
     - 3,600
     - plan estimate
   * - hold buffers on shift paths, about 800 for every 2,900 flops
     - 4,700
     - plan estimate
   * - clock trees and timing repair
     - 2,000
     - plan estimate
   * - total
     - 94,600
     - estimate

The limits file sets a ceiling of 100,000 cells. The placed and routed counts will replace the estimates when
their runs are recorded.

11. Known Weaknesses
====================

The following weaknesses are known and accepted or still open.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Weakness
     - Status
   * - The design is about 1.7 times the planned 50,000 instances at the smallest group count (section 10).
     - Accepted. The planned size is corrected, and the die is sized from the measured netlist.
   * - One link held not ready delays every retransmission, because the engine serves one slot at a time.
     - Accepted. Retransmission is rare, and new lines on the other links are not held up.
   * - The retransmit engine takes the lowest pending slot first. A higher slot can wait for as long as freed lower
       slots are refilled with new lines that are nakked or time out in turn.
     - Accepted. Each line in a lower slot is taken at most RETRY + 1 times, and the transport is expected to nak
       rarely.
   * - The bound on the time to a retransmission (section 5.1) is derived from the RTL, and the bench does not check
       it. The bench's reference model checks only that a line is sent again within 4,000 cycles of a live nak.
     - Open.
   * - The IR drop scaled from the kit's notes is about 2.4%, at the 2.4% limit with no margin.
     - Open until the first IR estimate on the placed design.
   * - A GCFG read after a core reset returns the old macro word, enable included, while the group is disabled.
     - Accepted. GSTAT reports the enable in force.
   * - After an APB reset alone, DRAIN, RETRY and TIMEOUT read their reset values while the core keeps working
       with the copies that it had, until software writes the registers again or a core reset copies the
       registers into the core.
     - Accepted. The core's settings do not change under running traffic, and software writes the three
       registers after an APB reset.
   * - The pipelined ack checks and the one-hot group and slot selects are not yet timed.
     - Open until placed timing.
