CERREDO-DPRX interface
======================

This document gives what is seen at the ports and in the registers of
``cerredo_dprx``. The framing, the counts and the clocking are defined in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_uhbr
     - in
     - 1
     - 
     - UHBR word clock, 1000 MHz, rests low when stopped
   * - clk_hbr
     - in
     - 1
     - 
     - HBR word clock, 810 MHz, rests low when stopped
   * - link_rst_n
     - in
     - 1
     - async
     - link reset, active low, asynchronous assertion
   * - phy_rx_data
     - in
     - 80
     - word clock
     - lane n on bits 20n+19 to 20n, bit 20n first; HBR uses bits 20n+9 to
       20n and the rest is ignored
   * - pclk
     - in
     - 1
     - 
     - APB clock, 100 MHz
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_paddr
     - in
     - 16
     - pclk
     - byte address, bits 1 and 0 ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB3 control
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data, valid in the cycle that apb_pready is high
   * - apb_pready
     - out
     - 1
     - pclk
     - transfer done
   * - apb_pslverr
     - out
     - 1
     - pclk
     - transfer failed, valid with apb_pready
   * - err_trigger
     - out
     - 1
     - clk_link
     - one cycle per triggering word
   * - status_lock
     - out
     - 1
     - clk_link
     - block locked
   * - status_aligned
     - out
     - 4
     - clk_link
     - lane n aligned, 0 for an inactive lane
   * - status_uhbr
     - out
     - 1
     - clk_link
     - datapath runs at UHBR
   * - scan_clk
     - in
     - 1
     - 
     - shift clock, used only in test_mode
   * - test_mode
     - in
     - 1
     - static
     - selects scan_clk for every clock and bypasses the reset
       synchronizers; 0 in functional use
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs, low in the RTL until the chains are stitched

The PHY data of a lane is valid from 400 ps (UHBR) or 494 ps (HBR) after the
word clock's rising edge at the pin, and changes no earlier than 60 ps after
it.

APB transfers
-------------

The slave is APB3. Every access takes at least one wait state. Registers in
the APB domain answer in the cycle after the access phase starts. Registers in
the link domain are reached through a request and acknowledge handshake, and
apb_pready stays low until the link domain answers. If no answer comes, the
access completes after 257 wait states with apb_pslverr and a read returns
zero. This happens while the link domain is in reset and while clk_link is
stopped. During a rate switch an access waits until the new leg runs.

Note that the handshake is withdrawn at the timeout. A write that timed out
because clk_link stopped after the request entered the link domain's
synchronizer is carried out when the clock starts again, although it was
reported as failed. A write that timed out during a link reset has no
effect. A write issued while clk_link is already stopped has no effect.

An access to an address not listed completes at once with apb_pslverr. A write
to a read-only register completes with apb_pslverr and no effect. While
presetn is asserted apb_pready is low and no transfer is accepted. The APB
domain leaves reset two pclk edges after presetn rises, and a transfer begun
before then waits.

Registers
---------

.. list-table:: APB domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44505258
     - block identifier
   * - 0x004
     - RATE
     - RW
     - 0x1
     - bit 0 SELECT_UHBR; bit 8 SWITCHING (RO); bit 9 UHBR_ON (RO); bit 10
       HBR_ON (RO)
   * - 0x008
     - LINK_STATUS
     - RO
     - 0x0
     - bit 0 LOCK; bits 4:1 ALIGNED (0 for an inactive lane); bit 5
       DESKEWED; bit 6 IN_SYNC; bit 7 LINK_RESET

LINK_STATUS bits are synchronized copies of link-domain states and can lag
them by a few cycles. LINK_RESET is set while the link domain is in reset or
its datapath is held.

A write of RATE while SWITCHING is set completes with apb_pslverr and no
effect. A write that changes SELECT_UHBR starts a rate switch. A write that
keeps it has no effect.

.. list-table:: Link domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x010
     - CONTROL
     - RW
     - 0x0000_0014
     - bit 0 RUN; bits 2:1 LANES (0 one lane, 1 two, 2 or 3 four); bits 4:3
       PATTERN (0 table, 1 PRBS7, 2 or 3 PRBS31); bit 5 SCRAMBLE; bit 6
       MAP_EN; bits 10:8 TRIGGER_MASK
   * - 0x014
     - TABLE_LENGTH
     - RW
     - 0x0
     - bits 7:0 table length L minus one
   * - 0x018
     - TABLE_ADDR
     - RW
     - 0x0
     - bits 7:0 next table entry to write
   * - 0x020 to 0x02C
     - TABLE_DATA0 to 3
     - RW
     - 0x0
     - entry bits 31:0 to 127:96; a write of TABLE_DATA3 writes the entry
   * - 0x030
     - COMMAND
     - WO
     - 
     - bit 0 SNAPSHOT; bit 1 CLEAR_COUNTERS
   * - 0x034
     - MAP_SELECT
     - RW
     - 0x0
     - bits 1:0 lane; bit 2 interleave; bits 14:8 word address
   * - 0x038
     - MAP_COMMAND
     - WO
     - 
     - bit 0 READ; bit 1 CLEAR; bit 2 CLEAR_ALL
   * - 0x03C
     - MAP_DATA0
     - RO
     - 0x0
     - bits 31:0 of the last map word read
   * - 0x040
     - MAP_DATA1
     - RO
     - 0x0
     - bits 63:32 of the last map word read
   * - 0x100 + 0x10 n
     - BIT_ERRORS n
     - RO
     - 0x0
     - snapshot of lane n's bit errors
   * - 0x104 + 0x10 n
     - SYMBOL_ERRORS n
     - RO
     - 0x0
     - snapshot of lane n's symbol errors
   * - 0x108 + 0x10 n
     - CODE_ERRORS n
     - RO
     - 0x0
     - snapshot of lane n's code errors
   * - 0x10C + 0x10 n
     - PAYLOAD_ERRORS n
     - RO
     - 0x0
     - snapshot of lane n's payload errors
   * - 0x140
     - CORRECTED
     - RO
     - 0x0
     - snapshot of corrected codewords
   * - 0x144
     - MISCORRECTED
     - RO
     - 0x0
     - snapshot of miscorrected codewords
   * - 0x148
     - UNCORRECTABLE
     - RO
     - 0x0
     - snapshot of uncorrectable codewords
   * - 0x14C
     - OOS_WORDS
     - RO
     - 0x0
     - snapshot of out-of-sync words
   * - 0x150
     - CHECKED_LO
     - RO
     - 0x0
     - snapshot of checked words, bits 31:0
   * - 0x154
     - CHECKED_HI
     - RO
     - 0x0
     - snapshot of checked words, bits 47:32
   * - 0x158
     - TRIGGERS
     - RO
     - 0x0
     - snapshot of trigger cycles

A read of COMMAND or MAP_COMMAND returns zero. Reserved bits read as zero, and
writes to them have no effect.

A write of CONTROL that changes LANES, PATTERN or SCRAMBLE, or clears RUN,
ends the lock, and the datapath searches again as after a rate switch. The
counters keep their values. LANES values 2 and 3 both select four lanes, but a
write from one to the other is still a change.

TRIGGER_MASK enables the err_trigger sources of the specification: bit 0 for
wrong bits, bit 1 for a codeword that reaches three actual errors and bit 2
for a miscorrected verdict. A write that changes only TRIGGER_MASK does not end
the lock.

Where requests meet
-------------------

Counters and snapshots
   SNAPSHOT copies every counter into its snapshot register in one clk_link
   cycle. The copy holds the counts of all words compared before that cycle.
   An increment in the same cycle reaches the counter but not the snapshot.
   CLEAR_COUNTERS sets every counter to zero in one cycle, and an increment
   in that cycle is lost. With both bits set, the snapshot takes the values
   before the clear. A word's own counts (CHECKED and the per-lane counts)
   change at the edge at which TRIGGERS counts its trigger, one edge after
   err_trigger rises for it.

Trigger sources in one word
   Where two or three enabled sources fire in the same compared word,
   err_trigger is high for that one cycle and TRIGGERS counts one.

Miscorrected verdict and the counters
   MISCORRECTED takes a verdict at the clk_link edge at which err_trigger
   rises for it, one edge before TRIGGERS counts that trigger. A
   CLEAR_COUNTERS that acts at that edge loses the MISCORRECTED increment,
   while err_trigger still rises and TRIGGERS counts it. One that acts an
   edge later loses both. A SNAPSHOT at that edge holds the count without
   the trigger. A saturated MISCORRECTED stays at its largest
   value and err_trigger still rises. Where the verdict is counted but its
   word is not compared (a datapath hold just after the verdict, or RUN
   cleared with word 0), err_trigger stays low (specification, verdicts at
   the end of a lock).

Pattern table
   A write of TABLE_DATA3 while RUN is set completes with apb_pslverr and
   writes nothing. While RUN is clear the regenerator does not read the
   table, and the write completes when the entry is written. TABLE_ADDR
   then advances by one, wrapping at 256. A change of TABLE_LENGTH takes
   effect at the next frame start.

Map read
   READ returns the word that MAP_SELECT names. While the map is being
   updated, the engine captures the word as it is written by the first
   update of that word after the request, so the value includes that
   update. That happens within one codeword. While the map is not being
   updated, the engine reads the word directly. MAP_COMMAND completes when
   MAP_DATA0 and MAP_DATA1 hold the word.

Map clear
   CLEAR zeroes the selected map, and CLEAR_ALL all eight. While the map is
   being updated, the engine clears during the first whole codeword after the
   request: the first update of each word in that codeword starts from zero
   in both halves, and its second update, of position w + 128, starts from
   the word as the first update left it. So an error counted at position w
   earlier in that codeword is kept. MAP_COMMAND completes once word 127 has
   had its first update in that codeword. Where the map stops being updated
   before then (words lost to sync, the end of the lock, MAP_EN cleared), the
   engine writes zeros to the words not yet cleared and completes. While the
   map is not being updated, the engine writes zeros to all 128 words.
   MAP_COMMAND completes when the clear is done.

Rate write during a switch
   Completes with apb_pslverr, and the switch in progress goes on unchanged.

Link domain in reset or clk_link stopped
   Link-domain registers time out after 257 wait states with apb_pslverr.
   APB-domain registers answer as usual. While link_rst_n is low both legs
   are closed and clk_link stops, so the link registers and the status
   outputs keep their values until the first clk_link edge after the leg
   opens again, when the link reset clears them. LINK_STATUS shows LINK_RESET
   while no leg is open.

APB reset
   Ends any access in progress without a response. The link domain finishes
   an operation that it has already taken.
