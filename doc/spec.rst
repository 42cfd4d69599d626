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

The block is one flat level, ``figbird_rce``, in the ASAP7 PDK. It holds about 50,000 standard-cell instances
and 11 SRAM macros, and runs at 943 ps (1.06 GHz) at the slow corner. It takes one line in and sends one line
out in every core cycle, which is 33.9 GB/s, when no line is retransmitted. Ports, registers and every rule
that can be observed at them are given in the Figbird-RCE Interface document. This document describes how the
block is built and derives its main sizes and margins. Figures marked as plan estimates come from the
architecture and are replaced by the figures of named runs as they are made.

1.1 Units
---------

Each unit is one module in one file under ``rtl/``. The following table lists the units with their cell
estimates at 64 groups.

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
     - 512-bit in-use map, one allocation and one free a cycle, banks alternating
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
     - per-group state in flops: stamp, four ack checks, retire, failure, settings mirror
     - 250 a group
   * - ``rce_slot_state``
     - per-slot state in flops: next slot of the group, acked, last, written, unsent, pending
     - 12,000
   * - ``rce_ack``, ``rce_retx``, ``rce_tscan``
     - ack and nak intake, retransmit engine, timeout scanner and epoch counter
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

At 64 groups the table sums to about 54,200 synthesized cells. Section 10 carries the cells that synthesis does
not show.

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
     - input queue at the west edge, settings address to the 64x28 macro as the line leaves the queue
   * - 1
     - settings word from the macro, link mask registered
   * - 2
     - stamp: enable and outstanding limit checked against the mirror in the group-state file, sequence number,
       slot from the allocator, link chosen, first CRC stage
   * - 3
     - second CRC stage
   * - 4
     - journal and table writes issued, line handed to its framer for the first send
   * - 5
     - beat 0 in the framer's output register

Beat 0 is presented at the link pins in cycle 5, so the first edge at which it can transfer is the sixth after
the handshake edge, against a required maximum of 10.

The first send is cut through from the intake pipeline, and the journal is read only to send a line again. The
settings macro is read a cycle ahead of the stamp, so the link mask is in a flop when the link is chosen. The
enable and the limit are still checked against flops, so a settings write between the read and the stamp takes
effect on that line's stamp, while the line keeps the link mask that it read.

The input queue holds three lines. ``wr_tready`` comes straight from a register and is computed from the queue's
fill as if no line left in that cycle, so no stall reaches the ready flop and three entries still sustain line
rate.

2.2 Dispatch and Framers
------------------------

Each framer sends a line as four 64-bit beats, so it takes a new line every fourth cycle, and the four framers
together carry one line a cycle. The dispatcher gives each line one of the links that the group's mask allows,
and spreads consecutive lines over them. A group whose mask allows one link is limited to a line every fourth
cycle, and the intake stalls on its lines. The chosen link is kept in the table entry so that a retransmission
goes out on the same link.

A retransmission takes the next free framer slot of its recorded link ahead of new lines. Such a cycle is lost to
the intake.

2.3 Stalls
----------

The intake holds ``wr_tready`` low for the causes in the following table. Every cause is computed from registered
state where possible to keep the path to the ready register short.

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
     - until a slot is freed
   * - no framer of the allowed links free
     - until one is free
   * - settings word written or read from APB
     - one cycle
   * - bank reader has waited 16 cycles
     - one cycle
   * - retransmission takes a framer slot
     - one cycle

2.4 Ack Path
------------

Each of the four ack channels is registered at the east edge. In the next cycle the group-state file checks every
registered ack against its group's window and the slot's flags, merges channels that carry one line, and applies
the result. The check and the update happen in one cycle, so no later ack reads a stale bit. A slot that an ack
marks in one cycle can retire in the next. If the four range checks through 64:1 multiplexers do not close in one
cycle, the check is split over two cycles with a bypass of the first cycle's updates.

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

The allocator hands out even and odd slots alternately, so at line rate the intake writes each bank every other
cycle. The free cycle of each bank serves two readers, the retransmit engine and the timeout scanner, in round
robin. When one bank has no free slot the intake writes the other bank in consecutive cycles and takes all of its
cycles. Once a reader of that bank has waited 16 cycles the intake stalls for one cycle. A reader is therefore
served within 17 cycles of asking, and with both readers asking, within 34 cycles.

3.3 Journal Depth Against Ack Round Trip
----------------------------------------

A slot is held from its stamp until its line retires. At one line a cycle the number of slots in use equals the
hold time in cycles, so the 512 slots sustain line rate while the hold time stays at or below 512 cycles. The
hold time is the ack round trip R, counted from beat 0 at the link pins to the ack at the ack pins, plus the
fixed part of the path in the table below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - stamp (cycle 2) to beat 0 at the pins
     - 4
   * - ack input register, check and update
     - 2
   * - retire and free, slot back in the allocator
     - 2
   * - total fixed part
     - 8

Line rate therefore holds for a round trip of up to 504 cycles (475 ns). The chain of slots in each group lets
one group use the whole journal, so this holds for a single group with its limit at 512 as well as for many
groups.

4. Group-State File and Retirement
==================================

4.1 Contents
------------

The group-state file is held in flops, because it takes a stamp, four ack updates, a retire, a failure and an
APB write in every cycle. The per-group part is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Field
     - Bits
     - Use
   * - next sequence number
     - 16
     - stamped on the next line
   * - oldest unretired sequence number
     - 16
     - lower edge of the ack window
   * - head slot, tail slot
     - 9 + 9
     - ends of the group's chain
   * - lines outstanding
     - 10
     - 0 to 512, checked against the limit
   * - enable, limit minus one (mirror)
     - 1 + 9
     - written with the settings word
   * - failed, clear pending
     - 1 + 1
     - failure and its clear
   * - running write length
     - 8
     - lines of the current write minus one
   * - write-error bits
     - 2
     - sticky until the write's last line retires

This is 82 flops a group, or 5,248 at 64 groups. The per-slot part, in ``rce_slot_state``, is given in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Use
   * - next slot
     - 9
     - chain of the group's lines in stamp order
   * - written
     - 1
     - table entry written, so the slot is visible to the readers and may retire
   * - acked
     - 1
     - a live ack arrived
   * - pending
     - 1
     - retransmission wanted (the 512-bit pending map)
   * - unsent
     - 1
     - stamped while its group was disabled or failed
   * - last
     - 1
     - last line of a write

This is 14 flops a slot, or 7,168 in all. Each group's state and each slot's next pointer sit behind a clock gate.

4.2 Stamp and Acks
------------------

A stamp takes the group's next sequence number, links the new slot behind the group's tail and counts the line as
outstanding. A line of a disabled or failed group is stamped and linked in the same way with its unsent bit set,
and is not sent. The rules by which an ack is live and what it changes are given in the Figbird-RCE Interface
document, section 5. They are applied against the state of the cycle before, so a stamp and four acks of one
group never see each other within a cycle.

4.3 Retirement
--------------

Retirement picks one group in round robin among those whose head slot is eligible, advances it by one line along
its chain and frees the head slot to the allocator. A head slot is eligible when it is written, is not held by the
retransmit engine, and is acked, unsent or in a failed group. Freeing the slot clears its written, acked, pending,
unsent and last bits. Retirement is the only place where a slot is freed.

Back-to-back retires of one group must see each other, so this update closes in one cycle. Each group keeps its
head's successor and that slot's flags ready, and the retire loads them as the new head in the same cycle. A
retired line with its last bit set pushes a completion built from the group's running length and write-error
bits, and clears both. A full completion FIFO stops retirement.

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

The engine takes one pending slot at a time and holds it until it is done with it. It reads the slot's table
entry and journal row together in a free cycle of the slot's bank, and lets the slot go without a send if it was
acked or freed in the meantime. If the entry's retry count has reached the retry limit, the engine marks the group
failed and sends nothing. Otherwise it recomputes the CRC in its own ``rce_crc32c``, waits for a framer slot on
the recorded link, sends the line with ``lnk_retry`` set and writes back the entry with the retry count plus one
and the current epoch. A held slot does not retire, so the
write-back never lands on the entry of a later line. The engine serves one slot at a time, so one link that is
held not ready delays retransmissions for the other links as well. This is accepted because retransmission is
rare and the engine is small.

5.2 Timeout Scanner and Epochs
------------------------------

The epoch counter is free-running and advances once every 2^EPOCH_SHIFT core cycles. The epoch number is 7 bits
and is compared modulo 128. The scanner walks the 512 slots in a fixed order and reads, in the banks' free
cycles, every entry that is written, not acked, not unsent and not held by the retransmit engine. It sets the
slot's pending bit when the entry's age, the current epoch minus the entry's epoch modulo 128, exceeds TIMEOUT.
It skips the held slot, and it discards a read of that slot that was issued before the engine's write-back.

The sweep bound follows from section 3.2. A scanner read is served within 34 cycles, so a full sweep of 512
entries takes at most 512 x 34 = 17,408 cycles. Between two reads of one slot at most 512 reads take place, so
the same bound holds between any two reads of a slot. With EPOCH_SHIFT at its minimum of 9 an epoch lasts 512
cycles, and a sweep spans at most 17,408 / 512 = 34 epochs.

An entry becomes overdue when its age reaches TIMEOUT + 1, and it is read within the next 34 epochs, with an
age of at most TIMEOUT + 35. With TIMEOUT at its maximum of 63 this is 98, below 128, so an overdue entry never
reads as young. The entry is written two cycles after the stamp. The retransmit engine writes it back after it
has handed the line to its framer, in a free cycle of the bank, so the write-back falls between two cycles before
and 34 cycles after beat 0 is presented. One more epoch covers that offset at the upper bound, and two cycles at
the lower. The bounds on a timeout that follow are given in the Figbird-RCE Interface document, section 6.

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
   * - DRAIN written flag
     - two-flop synchronizer into ``clk``
   * - DRAIN, RETRY, TIMEOUT values
     - static, changed by software only while no line is held or during core reset
   * - core reset
     - reset synchronizer into ``apb_clk``

The pass-through bus never leaves the ``fab_clk`` domain.

6.3 Resets
----------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. Each reset
port enters its domain through a two-flop synchronizer (``rce_reset_sync``), whose output rises and falls two
edges after the port. Data registers without a reset are qualified by valid flags that have one. The resets may
be asserted together or alone, in any order. The following table gives what a reset of one domain alone does.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps and holds
   * - ``rst_n``
     - group state, slot state, pending map, allocator, intake pipeline, framers, completion FIFO, epoch counter,
       BIST controller and status, core side of the crossing
     - macro contents, APB-domain registers (DRAIN among them). ``wr_tready``, ``cpl_valid`` and every
       ``lnk_valid`` are 0, core registers answer with an error, and every group is disabled afterwards.
   * - ``apb_rst_n``
     - APB-domain registers (DRAIN and its written flag, RETRY and TIMEOUT to their reset values), APB side of
       the crossing
     - the core, which keeps running. ``apb_pready`` is 0, and a core request in flight completes in the core
       with its response dropped.
   * - ``fab_rst_n``
     - both pass-through stages
     - everything else. ``pt_out`` is 0 until data has passed both stages.

A core reset ends every write in flight without a completion, and may cut a line between ``lnk_sop`` and
``lnk_eop``. After it ends, the engine drops every ack and holds ``wr_tready`` low for the drain time, so that
acks of lines sent before the reset cannot match new lines. The drain counts only once DRAIN has been written
since the last APB reset. After a joint reset, or an APB reset followed by a core reset, the engine waits for
software to write DRAIN and then counts the full drain.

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
       transfer and answer with an error. A 40 ns pulse spans four ``apb_clk`` periods, so at least three APB
       edges fall inside it. Allowing one for metastability, the synchronized reset is high for at least two APB
       cycles.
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
     - pin to the input register at the east edge, no logic
   * - ``pt_in`` in, ``pt_out`` out
     - 1,000 ps
     - 500 ps
     - 472 ps
     - pin to the north stage, south stage to pin
   * - ``apb_p*``
     - 10 ns
     - 4 ns
     - 5.97 ns
     - pin to the APB registers, read multiplexer to pin
   * - ``scan_*`` in shift
     - 10 ns
     - 5 ns
     - 4.97 ns
     - pin to the first flop of a chain, last flop to pin

The ack inputs have the least room, which is why they reach a register with no logic in front of it. The
pass-through crossing from the north stage to the south stage has a whole fabric period for about 144 um of wire.
Unbuffered on M5 (about 19 ohm/um and 0.2 fF/um) that wire adds about 40 ps, so the crossing has several hundred
picoseconds to spare.

8. Test
=======

8.1 Scan
--------

Full scan uses 16 chains balanced to within one flop. At about 17,000 flops (plan estimate) a chain holds about
1,060 flops, and one load at the 100 MHz shift clock takes about 10.6 us. Flops are swapped to ``SDFH`` cells after
synthesis and stitched by location after global placement. A chain changes clock domain at most once, through a
``DLLx1`` lockup latch, and never ends on the first stage of a synchronizer. ``SDFHx1`` has only an inverted
output, so the chains invert, and the chain description written by the flow gives each chain's polarity. Clock
gates are the kit's ``ICGx1`` behind ``rce_clock_gate``, with their test enable on ``scan_en``. ``scan_in`` is
unused and ``scan_out`` is tied low in the RTL until the chains are stitched.

8.2 Memory BIST
---------------

The BIST controller runs March C- on all 11 macros in parallel at core speed, with a solid background of all
zeros or all ones in each word. The element sequence is w0, ascending r0 w1, ascending r1 w0, descending r0 w1,
descending r1 w0, and r0. The common address runs over 256 words, and the 64x28 macro takes part only for the
addresses below 64. A run takes 256 + 4 x 512 + 256 cycles plus two to compare the last read, which is 2,562
cycles or 2.4 us. BIST is started from APB and refused while any line is held or in the intake pipeline. While it
runs it drives every macro through the wrappers' multiplexers and holds the intake off. March C- leaves every
word at zero, and every group is disabled afterwards. The register fields are given in the Figbird-RCE Interface
document, section 9.

9. Floorplan and Clocking
=========================

9.1 Die Size
------------

The core is sized for 53% utilization (cells, taps and macros over the core area) at the first placement, from
the scan-swapped netlist, with an aspect ratio of 4:3, wider east-west. The following table derives it from the
plan estimates.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - flops, about 17,000 at 0.365 um2 (``SDFHx1``)
     - 6,200 um2
   * - other cells and taps, about 37,000 at about 0.054 um2
     - 2,000 um2
   * - eight 256x64 macros at 16.72 x 42.0 um
     - 5,618 um2
   * - two 256x34 macros at 8.93 x 42.0 um
     - 750 um2
   * - one 64x28 macro at 14.63 x 6.0 um
     - 88 um2
   * - total
     - 14,656 um2
   * - core at 53%
     - 27,650 um2
   * - core at 4:3
     - 192 x 144 um (533 rows)

The core is fixed at RTL freeze. The floorplan script prints the same derivation from the real netlist.

9.2 Macro Placement
-------------------

The data flows west to east. Intake, APB and completions sit at the west edge, the ack unit, retransmit engine and
framers at the east edge, and the group-state file in the central band between the journal rows. The journal is
two rows of four 256x64 macros, bank 0 flush with the north core edge and bank 1 flush with the south edge. In
each row the macros stand as two back-to-back pairs, R0 and MY, so that their pins face channels that the logic
reaches from the central band. A 256x34 macro ends each row on its east side with its pins facing east, toward the
retransmit engine. The 64x28 macro stands alone in the west region beside the intake. Orientation is R0 or MY
only.

Each pin channel is 8 um wide, which leaves room for about five hold buffers on each macro input. The row length
is derived in the following table.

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
     - 3 x 8 um
   * - row
     - 99.8 um

Across the core's 192 um, the west region takes 50 um, the corridor 18 um, the rows 100 um and the east strip
24 um. The two rows take 84 um of the 144 um height, which leaves a central band of 60 um. Outside the macros and
the corridor about 18,600 um2 remain for 8,200 um2 of cells, a local density of 44%.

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
     - 2,625
   * - east
     - ``lnk_*``, ``ack_*``
     - M4, M6
     - 660
     - 2,625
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

The west and east slots count two-track spacing over the 144 um edge on M4 (1,500) and M6 (1,125).

9.5 Power Grid and Bumps
------------------------

Signals use M2 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails, M5 and M6 straps, and M7, M8
and M9 straps under the bumps. The bumps lie on a 50 um grid with VDD and VSS alternating in a checkerboard, and
are the grid's only feed points. The grid is offset so that bump rows lie at 21, 71 and 121 um from the south
core edge, over the centre of bank 1's row (21 um) and within bank 0's row (102 to 144 um). Four columns give 12
bumps, six a rail. Each bump feeds the grid at several points along the M9 straps under its pad, not at one point.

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
     - 50,000
     - 
     - 16 mW
     - plan estimate
   * - total
     - 
     - 
     - 44 mW
     - estimate

The cell figure assumes about 1.2 fF switched per instance, an average activity of 0.25 at 0.7 V and 1.06 GHz,
which gives 7.8 mW of switching power, about as much again of internal power, and under 1 mW of leakage at the
typical corner. The measured figure from the workload run replaces it. The total is 1.6 W/mm2 over the core, and
the journal rows draw 28.4 mW over 6,456 um2 of macros, which makes them the hot spots.

9.7 IR-Drop Budget
------------------

The specification allows a static drop of 3% on each rail at 1.25 times the peak power. The drop is linear in the
current, so at the measured peak power the limit is 3 / 1.25 = 2.4%, or 16.8 mV at the typical corner's 0.7 V.

The sign-off tool's notes for this kit report 1.3% at 1.6 W/mm2 with each rail's bumps 50 um apart and feed
points along the straps under a 16 um pad. In the checkerboard each rail's bumps are 71 um apart, so each bump
feeds twice the area and the drop roughly doubles to 2.6%. This is above the 2.4% limit, so an ordinary strap plan
will not do. M8 and M9 carry nothing else and are planned as wide,
dense straps, with bump rows over the journal rows. The first IR estimate on the placed design decides whether
this is enough, and it is recorded in ``runs/``.

9.8 Clock Trees
---------------

The core tree starts at ``clk`` on the west edge. Wide registers with an enable sit behind ``rce_clock_gate``
(each group's state, each slot's next pointer, the framer buffers and the intake stages). The macros' clock pins
are taken off the tree before clock tree synthesis and hung on the register tree afterwards, so that a macro is
not clocked far ahead of the flops that it talks to. The ``fab_clk`` tree must balance the north and south stage
rows, which are both port registers, against each other. The ``apb_clk`` tree stays in the west region.

10. Sizing Parameter GROUPS
===========================

GROUPS is the number of consistency groups, a power of two from 32 to 64, so either 32 or 64. It is set in
``rce_pkg`` and read back in the CONFIG register. It is 64, to be set from the first synthesis.

The per-group part of the group-state file scales with GROUPS at about 250 cells a group, so 32 groups save about
8,000 cells. The final instance count also carries what synthesis does not show, as derived in the following
table at 64 groups.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cells (plan estimate)
   * - synthesized cells, section 1.1
     - 54,200
   * - hold buffers on the 716 macro inputs, about five each
     - 3,600
   * - hold buffers on shift paths, about 800 for every 2,900 flops
     - 4,700
   * - clock trees and timing repair
     - 2,000
   * - total at 64 groups
     - 64,500
   * - total at 32 groups
     - 55,800

After the first synthesis GROUPS is set to the value that brings the final count nearest 50,000. On these
estimates that is 32, but the synthesized count decides. If the count is still off at the end of the range, the
planned size is corrected, and the design is neither padded nor cut.

11. Known Weaknesses
====================

The following weaknesses are known and accepted or still open.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Weakness
     - Status
   * - One link held not ready delays every retransmission, because the engine serves one slot at a time.
     - Accepted. Retransmission is rare, and new lines on the other links are not held up.
   * - The IR drop scaled from the kit's notes is about 2.6%, above the 2.4% limit.
     - Open until the first IR estimate on the placed design.
   * - A GCFG read after a core reset returns the old macro word, enable included, while the group is disabled.
     - Accepted. GSTAT reports the enable that is in force.
   * - An APB reset alone returns RETRY and TIMEOUT to their reset values while the core may hold lines, and a
       static value that changes under a running core can be sampled half changed for a cycle.
     - Open. The integration notes ask for the APB reset only together with a core reset or while no line is
       held.
   * - The four ack range checks through 64:1 multiplexers may not close in one cycle.
     - Open until placed timing. The fallback is a second check cycle with a bypass (section 2.4).
