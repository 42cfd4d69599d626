=====================
Figbird-RCE Interface
=====================

1. Ports
========

Figbird-RCE takes 32-byte lines from the controller's write path, sends each to the peer array over one of four
transport links, and returns a completion for every write once all of its lines are settled. This document gives
everything that can be observed at its ports and registers. How the block is built is given in the Figbird-RCE
Specification. Every port is listed in the following table. Link and ack ports carry four channels, and channel i
occupies slice i of each vector, for example ``lnk_seq[16i+15:16i]``.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 12 43

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     - 
     - fabric clock, 1.0 ns, pass-through only
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``apb_clk``
     - in
     - 1
     - 
     - APB clock, 10 ns
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``wr_tvalid``
     - in
     - 1
     - ``clk``
     - intake line valid
   * - ``wr_tready``
     - out
     - 1
     - ``clk``
     - intake ready
   * - ``wr_tdata``
     - in
     - 256
     - ``clk``
     - one line, byte k in ``wr_tdata[8k+7:8k]``
   * - ``wr_tuser``
     - in
     - 6
     - ``clk``
     - consistency group
   * - ``wr_tlast``
     - in
     - 1
     - ``clk``
     - last line of a write
   * - ``cpl_valid``
     - out
     - 1
     - ``clk``
     - completion valid
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     - completion ready
   * - ``cpl_data``
     - out
     - 32
     - ``clk``
     - completion word (section 7)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - transfer failed
   * - ``lnk_valid``
     - out
     - 4
     - ``clk``
     - link beat valid
   * - ``lnk_ready``
     - in
     - 4
     - ``clk``
     - link ready
   * - ``lnk_data``
     - out
     - 256
     - ``clk``
     - 64 bits a link
   * - ``lnk_sop``, ``lnk_eop``
     - out
     - 4 each
     - ``clk``
     - first and fourth beat of a line
   * - ``lnk_tag``
     - out
     - 36
     - ``clk``
     - journal slot, 9 bits a link
   * - ``lnk_grp``
     - out
     - 24
     - ``clk``
     - group, 6 bits a link
   * - ``lnk_seq``
     - out
     - 64
     - ``clk``
     - sequence number, 16 bits a link
   * - ``lnk_crc``
     - out
     - 128
     - ``clk``
     - CRC-32C of the line, 32 bits a link
   * - ``lnk_retry``
     - out
     - 4
     - ``clk``
     - the line is a retransmission
   * - ``ack_valid``
     - in
     - 4
     - ``clk``
     - ack or nak valid, no ready
   * - ``ack_nak``
     - in
     - 4
     - ``clk``
     - 1 for a nak, 0 for an ack
   * - ``ack_tag``
     - in
     - 36
     - ``clk``
     - slot echoed, 9 bits a channel
   * - ``ack_grp``
     - in
     - 24
     - ``clk``
     - group echoed, 6 bits a channel
   * - ``ack_seq``
     - in
     - 64
     - ``clk``
     - sequence number echoed, 16 bits a channel
   * - ``pt_in``
     - in
     - 288
     - ``fab_clk``
     - pass-through in, north edge
   * - ``pt_out``
     - out
     - 288
     - ``fab_clk``
     - ``pt_in`` delayed by exactly two ``fab_clk`` register stages, south edge
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - all
     - scan chain inputs, unused until the chains are stitched
   * - ``scan_out``
     - out
     - 16
     - all
     - scan chain outputs, tied low until the chains are stitched

2. Write Intake
===============

The intake is an AXI4-Stream slave. A line transfers on a rising edge of ``clk`` at which ``wr_tvalid`` and
``wr_tready`` are both 1. The block has GROUPS = 32 consistency groups, read back in CONFIG[7:0]. The group is
``wr_tuser[4:0]``, and ``wr_tuser[5]`` is ignored and must be 0. Completions and link sideband carry the group
zero-extended to 6 bits, so ``cpl_data[29]`` and bit 5 of each link's ``lnk_grp`` slice are always 0. GCFG and
GSTAT of groups 32 and above end with ``apb_pslverr`` (section 9.1).

A write is the run of one group's lines up to and including its line with ``wr_tlast`` = 1, and is 1 to 256 lines
long. A longer write is outside this specification. Lines of writes to different groups may interleave on the
intake. Each group has its own 16-bit sequence number, which is 0 after a core reset, is stamped on every line of
the group that the intake takes, and then advances by one modulo 65536.

A line is outstanding from the cycle in which it is stamped until it retires, and only outstanding lines count in
GSTAT[25:16] and against the group's limit. Up to five lines that the intake has taken can wait unstamped, three
in its input queue and two in its pipeline. The group's settings (section 8) in force when the line is stamped
decide its fate. A line of an enabled group that is not failed is sent. A line of a disabled or
failed group is not sent on any link, retires in order without an ack, and reports status bit 1 in its write's
completion. A line whose group already has its limit of lines outstanding stalls the intake, and the lines behind
it wait too.

``wr_tready`` is 0 during core reset, during the drain after it, while BIST runs, and whenever the intake can't
take a line. It does not depend combinationally on ``wr_tvalid``.

3. Links
========

Each link carries a line as four 64-bit beats, with the fields given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal of link i
     - Value
   * - ``lnk_data`` slice i, beat k
     - line bits [64k+63:64k], for k = 0 to 3
   * - ``lnk_sop[i]``
     - 1 on beat 0, else 0
   * - ``lnk_eop[i]``
     - 1 on beat 3, else 0
   * - ``lnk_tag`` slice i
     - journal slot of the line, 0 to 511, held for all four beats
   * - ``lnk_grp`` slice i
     - group, held for all four beats
   * - ``lnk_seq`` slice i
     - sequence number, held for all four beats
   * - ``lnk_crc`` slice i
     - CRC-32C of the line (section 4), held for all four beats
   * - ``lnk_retry[i]``
     - 1 for a retransmission, held for all four beats

A beat transfers on a rising edge of ``clk`` at which ``lnk_valid[i]`` and ``lnk_ready[i]`` are both 1. Once
``lnk_valid[i]`` rises it stays high until the beat transfers, except at a core reset, which can cut a line
before its ``lnk_eop`` beat. The four beats of a line follow each other on one link, in order.

A line goes out on one of the links that its group's link mask allows. The choice among them, and the order
between links, are free. A line keeps its tag, which is its journal slot, from its stamp until it retires, and no
other unretired line carries that tag. A retransmission repeats the line's data, tag, group, sequence number and
CRC on the link that carried it first, with ``lnk_retry`` set.

4. CRC-32C
==========

The line's CRC is CRC-32C as defined in the following table, computed over the 32 bytes of the line in byte
order 0 to 31, where byte k is ``data[8k+7:8k]``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - polynomial
     - 0x1EDC6F41 (Castagnoli), reflected form 0x82F63B78
   * - input and output
     - reflected, least significant bit of each byte first
   * - initial value
     - 0xFFFFFFFF
   * - final XOR
     - 0xFFFFFFFF

The known answers of *Internet Small Computer Systems Interface (iSCSI)*, Appendix B.4 (CRC Examples), hold for
lines, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Line bytes 0 to 31
     - CRC-32C
   * - every byte 0x00
     - 0x8A9136AA
   * - every byte 0xFF
     - 0x62A8AB43
   * - 0x00, 0x01, ... 0x1F
     - 0x46DD794E
   * - 0x1F, 0x1E, ... 0x00
     - 0x113FDB5C

5. Acks
=======

Each ack channel has no ready, so the engine takes an ack or a nak on every channel in every cycle. Channel i
presents one when ``ack_valid[i]`` is 1, with ``ack_nak[i]``, ``ack_tag``, ``ack_grp`` and ``ack_seq`` of slice i.
The transport must echo the tag, group and sequence number of the line unchanged. The engine does not check that
they agree with each other, so a triple that no line ever carried has no defined effect.

An ack or nak at the pins in cycle p is checked in cycle p + 1, against the group's window and the slot's state as
they stand in that cycle, before that cycle's stamp. It is live when all of the following hold:

* no core reset or drain is in progress in cycle p,
* no lower channel carries the same group and sequence number in cycle p,
* its group is below GROUPS (``ack_grp`` bit 5 is 0),
* its sequence number lies in [oldest unretired, oldest unretired + lines outstanding) of its group, modulo
  65536, in cycle p + 1,
* the slot named by its tag has its table entry written and is neither acked nor unsent in cycle p + 1,
* the line does not retire in cycle p + 1,
* no live ack of the same slot takes effect at the end of cycle p + 1.

A live ack or nak takes effect at the end of cycle p + 2. Anything that is not live changes nothing, whether it is
a duplicate, a stale ack or an ack for a line that was never sent. A live ack marks the line acked and cancels any
retransmission that is still wanted for it, and the line can retire from cycle p + 3. A live nak asks for a
retransmission of the line (section 6). An acked line retires in sequence order within its group. A line's table
entry is written before its beat 0 is presented, so every ack that the transport echoes for a line that was sent
meets the written condition. The bounds on the transport's ack delay are given in the Figbird-RCE Integration
Notes, section 5.

6. Retransmission, Timeouts and Failure
=======================================

A line is sent again after a live nak or after a timeout. The first send and at most RETRY retransmissions go
out, so a line is sent at most RETRY + 1 times. When a retransmission is wanted and the line has already been
retransmitted RETRY times, nothing is sent and the group fails.

A timeout is counted in epochs of 2^EPOCH_SHIFT core cycles, from the last write of the line's table entry. With
every link ready, a line that was sent and has no live ack is marked for retransmission no earlier than
TIMEOUT x 2^EPOCH_SHIFT - 1 cycles and no later than (TIMEOUT + 26) x 2^EPOCH_SHIFT cycles after beat 0 of its
latest send, first or retransmitted, is presented. The retransmission itself follows when the retransmit engine
is free and the line's link is ready. The engine serves one line at a time. When it is free it picks the waiting
line with the lowest tag and takes it in the next cycle, so a line marked after the pick waits for the next one,
even with a lower tag. The derivation is in the Figbird-RCE Specification, section 5.2.

With every link ready, the engine spends at most 55 cycles on one line, and beat 0 of a retransmission is presented
at most 36 cycles after the cycle in which its live nak or timeout mark takes effect, plus 55 cycles for each line
that the engine serves before it, the line that it holds in that cycle included. A line whose retries are used up
fails its group within the same bound. The derivation is in the Figbird-RCE Specification, section 5.1.

While a group is failed, its unretired lines retire one a cycle in sequence order without waiting for acks, and its
new lines are stamped unsent. A line that was sent and retires while its group is failed, and whose ack had not
taken effect by then, reports status bit 0. An unsent line reports bit 1 only. A line whose ack took effect before
it retired reports no error, even when its group has failed since. A write to GCLEAR sets the group's clear-pending
flag, whether or not the group is failed. In the first cycle in which the group holds no lines, its failed flag and
its clear-pending flag are cleared. A clear that is still pending when the group fails therefore clears that failure
once the group is empty.

7. Completions
==============

One completion is returned for each write, when its last line retires. It transfers on a rising edge of ``clk``
at which ``cpl_valid`` and ``cpl_ready`` are both 1. The completion word is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:30]
     - status
   * - [29:24]
     - group, zero-extended
   * - [23:8]
     - sequence number of the write's last line
   * - [7:0]
     - write length in lines minus one

The status bits are the OR of what happened to the write's lines, as given in the following table. Both bits can
be set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Status
     - Meaning
   * - 00
     - every line of the write was acknowledged by the peer
   * - bit 0 set
     - some line that was sent retired without its ack because its group had failed
   * - bit 1 set
     - some line was not sent because its group was disabled or failed when it was stamped. Such a line never sets
       bit 0.

Each group keeps two sticky write-error bits that collect these events from its lines and are cleared when the
write's last line retires. A clear of the failed flag never touches them. Completions of one group come in sequence
order. The order between groups is free. A core reset ends every write in flight without a completion, and the
next line of a group starts a new write.

8. Group Settings
=================

Each group has one 28-bit settings word, stored in the settings macro at the group's address and accessed through
GCFG. Its fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [0]
     - enable
     - the group's lines are sent when 1
   * - [9:1]
     - limit_m1
     - outstanding limit minus one, a limit of 1 to 512 lines
   * - [13:10]
     - link_mask
     - links that the group may use, bit i for link i, 0 for all four
   * - [27:14]
     - spare
     - stored and read back, no function

The enable and the limit are mirrored in the engine and take effect from the first line stamped after the write. A
line of the written group can be held for one more cycle. The link mask takes effect from the first line that reads
the settings word after the write. After a core reset every group is disabled with a limit of 1, whatever its
settings word holds, until software writes the word. After a BIST run every group is disabled and keeps the limit
it had, while the settings words read 0. GSTAT shows the enable in force, while a GCFG read returns the stored
word.

9. Registers
============

9.1 Access
----------

The register file is an APB slave on ``apb_clk`` with 32-bit words. The response is registered, so that no path
runs from an APB input to an APB output. Registers in the APB domain answer after one wait state, and a write to
them takes effect at the end of the cycle in which ``apb_pready`` is 1. Registers in the core domain hold
``apb_pready`` low while the request crosses to the core and back, and then answer one cycle later. A copy of
DRAIN, RETRY or TIMEOUT that is still on its way to the core (section 9.4) crosses first. A failed access that
selects no register of either domain (an unmapped address, GCFG or GSTAT of a group at or above GROUPS, a read of a
write-only or a write of a read-only register) answers after one wait state. An access that starts before the
second ``apb_clk`` edge after ``apb_rst_n`` rises waits for that edge and then answers as any other.
The outcomes of the accesses that fail are given in the following table. A failed access ends with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and its write has no effect unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Outcome
   * - unmapped address, GCFG or GSTAT of a group at or above GROUPS included
     - fails
   * - write to a read-only register
     - fails
   * - read of a write-only register
     - fails
   * - core-domain register during core reset
     - fails
   * - core-domain register access that a core reset meets in mid-transfer
     - fails, and its write may or may not have taken effect
   * - GCFG while BIST runs
     - fails

Fields not listed read as 0 and ignore writes.

9.2 Register Map
----------------

The registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 14 9 9 14 42

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - APB
     - RO
     - 0x52434501
     - identification
   * - 0x004
     - CONFIG
     - APB
     - RO
     - constant
     - [7:0] GROUPS, [19:8] slots (512)
   * - 0x008
     - DRAIN
     - APB
     - RW
     - 0
     - [15:0] drain time in units of 16 core cycles, [31] written since APB reset (RO)
   * - 0x00C
     - RETRY
     - APB
     - RW
     - 3
     - [2:0] retry limit 1 to 7
   * - 0x010
     - TIMEOUT
     - APB
     - RW
     - 0x0000100C
     - [3:0] EPOCH_SHIFT 9 to 15, [13:8] TIMEOUT 1 to 63 epochs
   * - 0x014
     - STATUS
     - APB
     - RO
     - 
     - [0] core in reset, as seen from APB
   * - 0x040
     - ENGINE
     - core
     - RO
     - 
     - [9:0] lines held, [10] drain active, [11] intake empty, [12] BIST running
   * - 0x044
     - GCLEAR
     - core
     - WO
     - 
     - [5:0] group whose failed flag is to be cleared
   * - 0x048
     - BIST_CTRL
     - core
     - WO
     - 
     - [0] 1 starts BIST
   * - 0x04C
     - BIST_STATUS
     - core
     - RO
     - 0
     - [0] running, [1] done, [2] last start refused, [14:4] fail per macro
   * - 0x400 + 4g
     - GCFG[g]
     - core
     - RW
     - kept
     - settings word of group g (section 8)
   * - 0x800 + 4g
     - GSTAT[g]
     - core
     - RO
     - 
     - state of group g

9.3 Fields
----------

The fields that need more than the map are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Behaviour
   * - DRAIN[15:0]
     - After a core reset every ack is dropped until the drain has ended. The drain lasts DRAIN x 16 + 1 core cycles
       and is counted with the core's copy of DRAIN (section 9.4). It starts in the fourth core cycle after the
       reset when that copy holds a written value, and otherwise in the first cycle after the next DRAIN write has
       reached the core. Lost synchronizer samples can delay the start to the 14th cycle (Figbird-RCE Specification,
       section 6.3). ``wr_tready`` is low throughout and can rise two cycles after the last cycle of the drain. With
       DRAIN written before the reset, the drain ends at most 1,048,574 cycles (989 us) after it.
   * - DRAIN[31]
     - Set by a DRAIN write, cleared by APB reset. The core's copy of it is kept through an APB reset alone
       (section 9.4).
   * - RETRY[2:0]
     - A write of 0 stores 1. RETRY can be written while lines are held, and the core applies the new value from
       its next decision to send a line again or fail its group.
   * - TIMEOUT[3:0]
     - EPOCH_SHIFT. A write below 9 stores 9. It must be changed only while no line is held or during core reset,
       because the epochs already stored for held lines count in the old epoch length. The reset value 12 gives
       epochs of 4,096 cycles.
   * - TIMEOUT[13:8]
     - TIMEOUT in epochs. A write of 0 stores 1. The reset value is 16.
   * - ENGINE[10]
     - 1 from the end of a core reset until the drain has ended, including the wait for a DRAIN write.
   * - ENGINE[11]
     - 1 when no line is in the intake, its input queue included.
   * - GCLEAR[5:0]
     - Section 6. Bit 5 is ignored, so a write of g + 32 acts on group g.
   * - BIST_CTRL[0]
     - Starts BIST when no line is held or in the intake, its input queue included. Otherwise the start is refused,
       no run takes place and BIST_STATUS[2] is set. A start while BIST runs is ignored.
   * - BIST_STATUS[1]
     - Set when a run ends, cleared by the next accepted start.
   * - BIST_STATUS[14:4]
     - Sticky fail bit per macro for the last run: [7:4] journal bank 0 macros 0 to 3, [11:8] journal bank 1
       macros 0 to 3, [12] table bank 0, [13] table bank 1, [14] settings.
   * - GSTAT[15:0]
     - next sequence number to stamp
   * - GSTAT[25:16]
     - lines outstanding, 0 to 512
   * - GSTAT[26]
     - failed
   * - GSTAT[27]
     - enable in force
   * - GSTAT[28]
     - clear pending
   * - GSTAT[30:29]
     - write-error bits, [29] for status bit 0 and [30] for status bit 1

DRAIN, RETRY and TIMEOUT keep their values through a core reset.

9.4 Settings in the Core
------------------------

The core works with its own copies of DRAIN (DRAIN[31] included), RETRY and TIMEOUT. Outside a core reset, a write
to DRAIN or TIMEOUT is copied into the core within 8 ``apb_clk`` cycles after the cycle in which ``apb_pready`` is
1, and within 4 core cycles of that edge when no other copy or core-domain access is crossing and no synchronizer
loses a sample. A write to RETRY is copied with the next write to DRAIN or TIMEOUT. Otherwise it is copied within 8
``apb_clk`` cycles after the next access of any other kind starts, a read of RETRY included, or after the second
idle bus cycle. Every write is in force in the core before any core-domain register access that starts after the
write is answered.

A core reset returns the copies to the reset values of section 9.2, and the three registers are copied again as the
reset ends, in time for the drain to start in the fourth core cycle after the reset. The copy carries the values
that the registers hold at the end of the second ``apb_clk`` cycle that sees the core reset through its
synchronizer. A later write during the reset reaches the core after that copy, as a write during the drain (section
11). If the APB side's synchronizer loses the first sample of a core reset shorter than 50 ns, the copy can follow
up to 10 ns after ``rst_n`` rises, and the drain then starts as late as the 13th cycle. A lost sample in the core's
request synchronizer adds one cycle to either figure.

An APB reset alone leaves the copies as they are. The core then keeps working with its DRAIN, RETRY and TIMEOUT
while the registers read their reset values, until software writes them or a core reset copies them again. A write
that an APB reset meets may or may not reach the core. An APB reset that overlaps the end of a core reset clears the
copies only if it takes effect before the core has taken the copy request that follows the core reset. The outcomes
are given in the following table, with the copies either all at their reset values or all kept.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - ``apb_rst_n`` falls
     - Core copies after both resets
   * - 40 ns or more before ``rst_n`` rises, a joint reset asserted together included
     - reset values, so the drain waits for a DRAIN write
   * - less than 40 ns before ``rst_n`` rises
     - free, either reset values or the values copied at the end of the core reset
   * - after ``rst_n`` rises, during the drain included
     - the values copied at the end of the core reset, so the drain counts the DRAIN written before

10. Outputs at Reset and While Idle
===================================

The values of the outputs outside a transfer are given in the following table. An output held by the core or fabric
reset takes its value on the third rising edge of its domain's clock after the reset port falls, because its
register takes the synchronized reset. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are masked by the
synchronized reset and take their values on the second ``apb_clk`` edge after ``apb_rst_n`` falls. Every output can
change again from the third edge after its reset port rises. The resets themselves are described in the Figbird-RCE
Specification, section 6.3.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Value
   * - ``wr_tready``
     - 0 during core reset (section 2)
   * - ``cpl_valid``, ``lnk_valid``
     - 0 during core reset
   * - ``lnk_sop[i]``, ``lnk_eop[i]``, ``lnk_retry[i]``
     - 0 whenever ``lnk_valid[i]`` is 0
   * - ``lnk_data``, ``lnk_tag``, ``lnk_grp``, ``lnk_seq``, ``lnk_crc`` of link i
     - change only when a new beat is presented, hold the last beat's values while idle, 0 after core reset
   * - ``cpl_data``
     - changes only when a new completion is presented, holds while idle, 0 after core reset
   * - ``apb_prdata``
     - 0 except in the cycle in which ``apb_pready`` = 1 ends a successful read
   * - ``apb_pslverr``
     - 0 except in the cycle in which ``apb_pready`` = 1 ends a failed access
   * - ``apb_pready``
     - 0 outside the access phase (``apb_psel`` and ``apb_penable`` both 1), and during APB reset. An access that
       an APB reset meets is abandoned, and its response can still show until the second ``apb_clk`` edge after
       ``apb_rst_n`` falls
   * - ``pt_out``
     - 0 during fabric reset and until data has passed both stages
   * - ``scan_out``
     - 0

11. Requests That Meet
======================

Where two requests meet on one address or resource, the outcome is given in the following table. "Free" means
that either order may be seen and a test must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - a stamp of a group in the check cycle of its acks (the cycle after they are at the pins)
     - Each ack is judged on the state before the stamp. An ack for the line stamped in that cycle is not live.
   * - two or more channels carrying the same group and sequence number in one cycle
     - They count once, as the lowest such channel's ack or nak.
   * - acks for different lines of one group in one cycle
     - Each is applied.
   * - a GCFG write or read against the intake's read of the settings macro
     - The APB access goes first and the intake stalls for that cycle. The enable and limit apply from the first
       line stamped after the write, and the link mask from the first line that reads the macro after it. Every
       line taken on the intake after the APB access has ended uses the new word.
   * - a retransmission against the retire of the same slot
     - The slot does not retire while the retransmit engine holds it. It retires after the engine has written
       back its entry or has failed the group.
   * - a live ack that takes effect while the retransmit engine holds the slot, or in the cycle in which the
       engine takes it
     - The ack is applied. Whether the retransmission still goes out is free, and its ack is then not live.
   * - a timeout and a live ack of one slot in one cycle
     - Free. The line may be sent once more, and its ack is then not live.
   * - a live nak while the retransmit engine holds the slot
     - The line is wanted again. After the engine's write-back it is retransmitted once more, or fails its
       group if it has used its retries.
   * - the timeout scanner against the retransmit engine on one slot
     - The scanner skips the held slot and discards any read of it issued before the engine's write-back, so one
       timeout costs one retry and a resent line gets a full timeout.
   * - an ack and the retire of its line in the check cycle or in the cycle after it
     - The ack changes nothing.
   * - a live ack of a slot, and an ack or nak of the same slot at the pins in the next cycle
     - The later one is not live.
   * - a live nak of a slot, and an ack of the same slot at the pins in the next cycle
     - Both are applied in that order, and the ack cancels the retransmission unless the retransmit engine
       already holds the slot.
   * - an ack at the pins before the line's table entry is written
     - Not live. The write falls two cycles after the stamp and before beat 0 is presented.
   * - a failure while other lines of the group wait for retransmission
     - Whether such a line is resent before it retires is free. It retires with status bit 0 unless its ack took
       effect before its retire.
   * - GCLEAR against lines still held by the group
     - The clear waits, and GSTAT[28] shows it pending. New lines of a failed group are stamped unsent until the
       clear takes effect.
   * - GCLEAR and a failure of the same group in one cycle
     - Both are recorded, and the failure is cleared once the group holds no lines.
   * - BIST start against traffic
     - Refused while any line is held or in the intake, its input queue included. While BIST runs, ``wr_tready``
       is 0, GCFG fails, completions already queued are still presented, and the other registers work. A line whose
       intake handshake falls on the edge at which a start is accepted waits in the intake through the run and is
       stamped after it, while every group is disabled, so it is not sent and its write completes with status
       bit 1.
   * - BIST start while BIST runs
     - Ignored.
   * - an APB access during a core reset
     - APB-domain registers work. Core-domain registers fail (section 9.1).
   * - an APB reset during a core-register access
     - The access ends unanswered. The request completes in the core, and its response is dropped.
   * - an APB reset while the core runs, lines are held or the drain is counted
     - The core keeps its copies of DRAIN, RETRY and TIMEOUT (section 9.4).
   * - an APB reset that overlaps the end of a core reset
     - The core copies are cleared or kept as section 9.4 gives, by when ``apb_rst_n`` falls.
   * - a DRAIN, RETRY or TIMEOUT write and a core-domain register access that starts after it ends
     - The write is in force in the core before the access is answered.
   * - a DRAIN write while a drain is being counted
     - Whether that drain uses the old or the new value is free. It ends no later than the later of the two
       values' ends, and at once when the count has already passed the new value. A write during a core reset
       lands in the drain that follows it.
   * - a core reset in the middle of a line on a link
     - ``lnk_valid`` falls with the reset, and the transport discards the cut line.

The Figbird-RCE Protocol Models document lists further cases that its models settled, each stated as a rule of the
engine together with the bench case that repeats it.

12. Performance
===============

The figures that the specification sets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Condition
     - Limit
   * - line rate
     - lines in and lines out per core cycle, the lower of the two, over a steady window without retransmission,
       all links ready and allowed, groups enabled and below their limits, no GCFG access, each of which costs one
       intake cycle
     - at least 99.5%
   * - first beat
     - core cycles from the clock edge of the intake handshake to the first clock edge at which ``lnk_valid`` of
       the line's beat 0 is 1 at the pins, with nothing contending
     - at most 10

The ack round trip for which line rate holds is derived in the Figbird-RCE Specification, section 3.3.
