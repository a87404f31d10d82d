Piombino interface
==================

This document specifies what is seen at Piombino's pads and registers: the PHY-link interface, the stream ports,
the SPI frame, the register map, and the outcome wherever two requests can meet on one address or resource. The
testbench is written from it.

Ports
-----

All stream and PHY ports are timed to SYSCLK (``phy_sysclk``) and sampled or launched on its rising edge, except
``phy_lps`` and ``phy_linkon``, which are asynchronous. SPI ports are timed to ``spi_sck``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - side
     - function
   * - ``phy_sysclk``
     - in
     - north
     - SYSCLK from the PHY, 49.152 MHz
   * - ``phy_ctl[1:0]``
     - inout
     - north
     - PHY-link control
   * - ``phy_d[7:0]``
     - inout
     - north
     - PHY-link data
   * - ``phy_lreq``
     - out
     - north
     - link request, serial
   * - ``phy_lps``
     - out
     - north
     - link power status (1 = link powered)
   * - ``phy_linkon``
     - in
     - north
     - LinkOn indication from the PHY, asynchronous
   * - ``sin0_data[7:0]``, ``sin0_valid``, ``sin0_start``
     - in
     - east
     - stream input 0
   * - ``sin0_ready``
     - out
     - east
     - stream input 0 can accept a byte
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - east
     - SPI, mode 0
   * - ``spi_miso``
     - out (tri-state)
     - east
     - SPI data out, driven while ``spi_cs_n`` is low
   * - ``spi_irq_n``
     - out
     - east
     - interrupt, low while any unmasked STATUS bit is set
   * - ``sin1_data[7:0]``, ``sin1_valid``, ``sin1_start``
     - in
     - west
     - stream input 1
   * - ``sin1_ready``
     - out
     - west
     - stream input 1 can accept a byte
   * - ``core_clk``
     - in
     - west
     - core clock, 115.2 MHz; the test clock at 50 MHz in test mode
   * - ``rst_n``
     - in
     - west
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - west
     - 1 selects scan; 0 in normal operation
   * - ``scan_en``
     - in
     - west
     - 1 shifts the scan chains; 0 in normal operation
   * - ``sout0_data[7:0]``, ``sout0_valid``, ``sout0_start``
     - out
     - south
     - stream output 0
   * - ``sout1_data[7:0]``, ``sout1_valid``, ``sout1_start``
     - out
     - south
     - stream output 1

In test mode ``sin1_data[g]`` and ``sin0_data[g]`` (g = 0 to 3) are the scan inputs of chains 2g and 2g+1, and
``sout1_data[g]`` and ``sout0_data[g]`` their outputs.

PHY-link interface
------------------

The link follows the IEEE 1394a-2000 PHY-link interface (clause 5) in the subset below. Bytes travel in bus order
and quadlets are big-endian, so the first byte of a quadlet is bits 31:24.

The PHY drives ``phy_ctl`` and ``phy_d`` except between a grant and the link's release.

.. list-table::
   :header-rows: 1

   * - ``phy_ctl`` from the PHY
     - meaning
   * - 00
     - idle
   * - 01
     - status: 8 cycles, 2 bits a cycle on ``phy_d[7:6]``, most significant first
   * - 10
     - receive
   * - 11
     - grant, exactly one cycle

The 16-bit status word holds, from bit 15 down, arbitration reset gap, subaction gap, bus reset, PHY interrupt, a
4-bit register address and 8 bits of register data. The first status that begins after the stop bit of a register
read request carries that register. A status that begins earlier, or with the stop bit, is not the reply.

A receive starts with one or more cycles of ``phy_d`` = 0xFF (data-on), followed by one cycle with the speed code on
``phy_d[7:4]`` (0000 S100, 0100 S200, 0101 S400). Data follows most significant bit first, 2 bits a cycle on
``phy_d[7:6]`` at S100, 4 bits on ``phy_d[7:4]`` at S200 and 8 bits at S400. ``phy_ctl`` returning to 00 ends the
packet on a byte boundary. An acknowledge is a receive of one byte, ``{ack_code[3:0], ~ack_code[3:0]}``.

After the grant and the PHY's idle cycle, the link drives ``phy_ctl`` and ``phy_d``, from the second cycle after the
grant. It may drive 01 (hold) with ``phy_d`` = 0,
then drives 10 (transmit) with the data at the granted speed, placed as in a receive but without data-on or speed
code, then 00 (idle) for one cycle with ``phy_d`` = 0, and then releases both.

Link requests on ``phy_lreq`` are sent one bit a SYSCLK cycle, first bit first. The line idles at 0.

.. list-table::
   :header-rows: 1

   * - request
     - bits
     - format
   * - bus request
     - 8
     - 1, type[2:0], speed[2:0], 0; type 000 ImmReq, 001 IsoReq, 010 PriReq, 011 FairReq; speed 000 S100, 010 S200,
       100 S400
   * - register read
     - 9
     - 1, 100, addr[3:0], 0
   * - register write
     - 17
     - 1, 101, addr[3:0], data[7:0], 0

Request rules:

- An acknowledge is sent after an ImmReq, which the PHY grants at the end of the packet being received. The link
  starts the ImmReq 6 SYSCLK cycles after the last byte of a packet that needs an acknowledge (counted as for the
  IsoReq), or when an LREQ transfer under way then has ended. With the grant at the end of the ImmReq, the
  acknowledge's data begins 18 cycles (0.37 us) after that byte, at the packet's speed.
- Asynchronous packets are sent after a FairReq, at most one per fairness interval. An arbitration reset gap in
  the status opens the next interval. Asynchronous packets and their FairReq are sent at S100.
- As cycle master, the link sends the cycle start after a PriReq at S100.
- Isochronous packets are sent after an IsoReq each.
- No register read or write, FairReq or PriReq starts from the first byte of a received packet until the packet has
  ended and the link has started the ImmReq for its acknowledge, or found that none is due. A packet whose first two
  bytes are not NODE_ID is never acknowledged, so for it the wait ends at the second byte, and for a stream packet
  (tcode A) at the fourth byte at the latest. A broadcast (destination 0xFFFF) holds the requests while it may still be
  a cycle start, until the first header byte that differs from a cycle start's (tcode 8), a header CRC byte that
  does not match, or its end. No IsoReq follows a packet with a wrong header CRC.
- When a good cycle start ends and an isochronous packet is ready, the IsoReq start bit is on ``phy_lreq`` at most
  five SYSCLK cycles after the last byte of the cycle start was on ``phy_d`` (at S100, its last bit pair). A packet
  that has tcode 8 but a wrong header CRC starts no IsoReq.

Packets
-------

CRC-32 is that of IEEE 1394-1995 (clause 6.2): polynomial 0x04C11DB7, register preset to all ones, data taken a
quadlet at a time most significant bit first, and the complement of the register sent. The header CRC follows the
header quadlets. The data CRC follows the data quadlets, with data padded to whole quadlets.

.. list-table::
   :header-rows: 1

   * - packet
     - quadlets
   * - isochronous
     - {data_length[15:0], tag[1:0], channel[5:0], tcode = 0xA, sy[3:0]}, header CRC, data, data CRC
   * - cycle start
     - {0xFFFF, 0x00, tcode = 0x8, 0x0}, {source_ID, 0xFFFF}, 0xF0000200, cycle time, header CRC (20 bytes)
   * - asynchronous
     - header quadlets by tcode (below), header CRC, then for block packets data and data CRC

The CIP header (IEC 61883-1, clause 6.2) is the first two data quadlets of every isochronous packet, with tag 01:

.. list-table::
   :header-rows: 1

   * - quadlet
     - fields, from bit 31
   * - CIP0
     - 00, SID[5:0], DBS[7:0], FN[1:0], QPC[2:0], SPH, 00, DBC[7:0]
   * - CIP1
     - 10, FMT[5:0], FDF[7:0], SYT[15:0]

.. list-table::
   :header-rows: 1

   * - tcode
     - packet
     - header quadlets
     - data block
   * - 0
     - quadlet write request
     - 4
     - no
   * - 1
     - block write request
     - 4
     - data_length bytes
   * - 2
     - write response
     - 3
     - no
   * - 4
     - quadlet read request
     - 3
     - no
   * - 5
     - block read request
     - 4
     - no
   * - 6
     - quadlet read response
     - 4
     - no
   * - 7
     - block read response
     - 4
     - data_length bytes
   * - 9
     - lock request
     - 4
     - data_length bytes
   * - B
     - lock response
     - 4
     - data_length bytes

The destination is Q0[31:16], and data_length is Q3[31:16]. A packet is for this node when its destination equals
NODE_ID or is the broadcast address 0xFFFF.

Acknowledge decision, for a packet addressed to this node (broadcast packets get no acknowledge):

.. list-table::
   :header-rows: 1

   * - case
     - acknowledge
     - packet
   * - header CRC wrong
     - none
     - dropped, HEADER_CRC_ERROR
   * - receive queue without room for the whole packet
     - busy_X (0100)
     - dropped
   * - data CRC wrong
     - data_error (1101)
     - dropped, DATA_CRC_ERROR
   * - request
     - pending (0010)
     - queued in the request receive queue
   * - response
     - complete (0001)
     - queued in the response receive queue

Acknowledge codes are 0001 complete, 0010 pending, 0100 busy_X, 0101 busy_A, 0110 busy_B, 1101 data_error and 1110
type_error.

- A packet for this node with a tcode outside the table gets no acknowledge and is not queued.
- A packet that the PHY cuts short after a good header gets data_error and is dropped.
- PHY packets (self-ID, link-on, PHY configuration) are ignored and not counted.
- A block packet with data_length 0 is sent as header and header CRC only, without a data CRC. Both forms, with
  and without a data CRC after a zero data_length, are received.

Cycle timer
-----------

The cycle timer holds a 12-bit offset that counts 0 to 3071 at 24.576 MHz (every other SYSCLK edge), a 13-bit
count from 0 to 7999 and 7-bit seconds. A new cycle begins when the offset wraps. As cycle master
(CONTROL.CYCLE_MASTER = 1) the link requests the bus at each cycle begin and sends a cycle start that carries the
timer value as it stands when the packet goes out. Otherwise the timer is loaded from every good received cycle start,
while CYCLE_TIMER_ENABLE is 1, with the time that the packet carries plus the SYSCLK cycles from its speed code to
the load, half a tick each. The timer then runs with the master's, and a cycle begins here about when it begins at
the master, before the cycle start ends. A load that moves the count to a cycle other than the timer's own or the
next is a cycle jump: the link sends no isochronous packet and drops every queued one until the next cycle begins,
because a queued packet carries only the low four bits of its cycle number.

Times inside the chip are ticks: tick = count[3:0] x 3072 + offset, modulo 49152 (16 cycles, 2 ms). The SYT
format is {count[3:0], offset[11:0]}.

Stream ports
------------

A byte is transferred on an input port at a SYSCLK edge with ``valid`` and ``ready`` high. A block is a tag byte with
``start`` = 1, which carries the transmit context number (0 to 31), followed by DBS x 4 data bytes with ``start`` = 0.
The port stamps the tag byte with the cycle timer's tick. ``ready`` is low while the port's FIFO has room for fewer
than three words, and while the isochronous engines are held in reset. A ``start`` inside a block ends the partial
block, which is dropped, and begins a new one. Bytes with ``start`` = 0 after a whole block are ignored. A block for
a context that is disabled or receives is dropped, and so is a block on the input port other than the one that its
context's PORT names, which is also counted as an overrun. A block for a transmit context whose region is full is dropped
and counted as an overrun, with ``ready`` high.

An output port sends a block as the tag byte (``start`` = 1, the receive context number) and then its DBS x 4 data
bytes, one byte a cycle with ``valid`` = 1. Output ports have no ready: the host accepts every byte. An output
port shows whole blocks only, except at a BIST start. At an isochronous reset a block that has begun on the port is
finished, blocks not begun are dropped, and no block begins while CONTROL.ISO_RESET reads 1. A block being moved to
the port when BIST starts ends short after the bytes read before the start, and the next block on the port begins
with its tag byte as usual.

Isochronous transmit
--------------------

The engine works in rounds. A round begins when the core's copy of the cycle timer shows a new cycle number and
builds one packet for every enabled transmit context, in context order, from the blocks complete when it builds the
context's packet, up to MAX_BLOCKS. A context with no complete block sends a packet with the CIP header alone (data_length 8). The
packet's DBC is the context's DBC, which then advances by the number of blocks sent. SYT is the tick of the first
block i of the packet with (DBC + i) mod SYT_INTERVAL = 0, plus TRANSFER_DELAY, in SYT format, or 0xFFFF if the
packet has no such block. Each packet is requested and sent at its context's SPEED, and the reserved code 11 is
sent as S100.

CIP1 carries the context's FMT and FDF. A packet with no data block from a context whose FMT is 0x10 (AM824)
carries FDF 0xFF instead, the NO-DATA code of IEC 61883-6 (Audio and Music Data Transmission
Protocol). A packet has no data block when no block is complete as its packet is built and when MAX_BLOCKS is 0. Every
other packet, an AM824 packet with blocks or any packet of another FMT, carries the context's FDF.

DBS must be 1 to 255. IEC 61883-1 reads DBS 0 as 256 quadlets, which the engine does not implement: a context with
DBS 0 counts its complete blocks but sends no data quadlets, and its packets carry the context's FDF whenever the
block count is not 0.

Every packet belongs to the cycle of its round. The link sends a round's packets after the cycle start of that
cycle, one IsoReq each, and none after the round's last until the next cycle start. A packet still queued when the
link's timer reaches the next cycle is dropped with its blocks, so a context never sends two packets after one cycle
start and every round goes out in its own cycle. A round still being built when the core's copy of the timer shows a
later cycle builds no further packet. The packet being written is finished only when its first quadlet has left the
transmit FIFO, since the link may be sending it. Otherwise it ends where it stands, and the link drops what was
queued of it. The rest of that packet's blocks are dropped, and the next round then begins at once. Meanwhile
each later context's packet is dropped in context order, from the blocks complete at its drop, in about four core
clock cycles whatever its number of blocks, and the next round waits at a context whose drop is still to come. A
context switched off before its drop is left out. The DBC advances by the blocks of each dropped packet, as for a
packet dropped by the link, and a block cut in the middle is released at its end.

After an isochronous, link or bus reset, the packets of the cycle in which the reset ends may be lost, and after
a cycle jump those of the cycle in which the timer lands. The engine
builds no round for that cycle after an isochronous reset, and the link sends none after a link or bus reset until
the next cycle start. The link drops every isochronous packet queued before an isochronous reset, also when a link
reset at the same time delays the drop past the end of the isochronous reset. From the next cycle on, every enabled transmit context sends one packet after each cycle
start.

Isochronous receive
-------------------

An isochronous packet is taken by the enabled receive context whose CHANNEL matches. With two enabled receive
contexts on one channel, the lower-numbered one takes it. The packet's tag must be 01, and the CIP header is
checked (CIP0[31:30] = 00, CIP1[31:30] = 10, DBS and FMT equal to the context's). A packet that fails is dropped and
counted as a CIP error in CTX_STATUS. A DBC that does not continue the previous packet is counted and the packet
accepted. The first packet after the context is enabled is compared with CTX_CIP0 DBC. A packet whose data_length
is not 8 + 4 x DBS x n gives its whole blocks, and the rest is ignored. A block that does not fit in the region
is dropped and counted.

Each block gets a presentation time. The block whose DBC is a multiple of SYT_INTERVAL takes the packet's SYT as
ticks and becomes the anchor. Every other block takes the anchor's time plus BLOCK_PERIOD times the DBC difference.
A packet with SYT 0xFFFF extends the last anchor in the same way. Blocks that arrive before the context's first
anchor are sent at once, and then one BLOCK_PERIOD apart. A block is due once the current tick minus its time,
modulo 49152, is below 24576, and is then sent to the context's output port. Each output port is served on its own,
one block at a time, and the contexts of a port take turns. A due block waits only for the blocks of its own port
that go ahead of it, never for a block of the other port.

SPI frame
---------

SPI is mode 0, most significant bit first. ``spi_cs_n`` low frames one command.

.. list-table::
   :header-rows: 1

   * - byte
     - write frame
     - read frame
   * - 0
     - {0, 000, addr[11:8]}
     - {1, 000, addr[11:8]}
   * - 1
     - addr[7:0]
     - addr[7:0]
   * - 2
     - data word, 4 bytes
     - turnaround (MISO 0)
   * - then
     - further words to addr + 1, addr + 2
     - data words of addr, addr + 1

The address is a word address. FIFO-port registers (ASYNC_*_DATA) keep their address through a burst, and a read
burst that reaches a FIFO-port address keeps that address from then on. MISO is
launched on the rising SCK edge and the host samples it on the next rising edge. The turnaround byte gives the core
time to fetch the first word, and every further word is fetched while the previous one shifts out. ``spi_cs_n`` high
resets only the bit counter and the shift register, so a completed word is never lost when the frame ends early.
``rst_n`` low during a frame ends it, and the rest of that frame is ignored until ``spi_cs_n`` rises.

Registers
---------

All registers are 32 bits. Bits not listed read 0, and write-only and unlisted addresses read 0. Every field
without a stated reset value resets to 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x13940A01
   * - 0x001
     - CONTROL
     - RW
     - 0 LINK_ENABLE, 1 CYCLE_MASTER, 2 LINK_RESET (reads 1 until done), 3 ISO_RESET (reads 1 until done, and from a BIST start until the engines' reset after the run),
       4 LPS (reset 1), 5 CYCLE_TIMER_ENABLE (reset 1), 8 BIST_START (reads 1 while running), 9 BIST_INJECT
   * - 0x002
     - STATUS
     - RO, write 1 to clear
     - 0 LINKON, 1 RX_REQ, 2 RX_RSP, 3 TX_DONE, 4 HEADER_CRC_ERROR, 5 DATA_CRC_ERROR, 6 CYCLE_LOST, 7 BIST_DONE,
       8 BIST_FAIL, 9 BUS_RESET, 10 PHY_REG_DONE, 11 TX_ERROR
   * - 0x003
     - IRQ_MASK
     - RW
     - the STATUS bits
   * - 0x004
     - NODE_ID
     - RW
     - 15:0 node ID (reset 0xFFC0), taken whole by the SYSCLK side a few cycles after the write
   * - 0x005
     - CYCLE_TIME
     - RO
     - {seconds[6:0], count[12:0], offset[11:0]}
   * - 0x006
     - PHY_ACCESS
     - RW
     - write: 31 read, 30 write, 27:24 address, 7:0 data; read: 31 busy, 23:16 last read data
   * - 0x007
     - BIST_RESULT
     - RO
     - 31 done, 11:0 failed memories (bit i for memory i)
   * - 0x008
     - ASYNC_TX_REQ_DATA
     - WO
     - next quadlet of the request being written
   * - 0x009
     - ASYNC_TX_REQ_COMMIT
     - WO
     - 18:16 header quadlets, 8:0 data quadlets; queues the request (see below)
   * - 0x00A
     - ASYNC_TX_RSP_DATA
     - WO
     - next quadlet of the response being written
   * - 0x00B
     - ASYNC_TX_RSP_COMMIT
     - WO
     - as ASYNC_TX_REQ_COMMIT, for responses
   * - 0x00C
     - ASYNC_TX_STATUS
     - RO
     - 3:0 last acknowledge, 5:4 retries, 8 busy, 9 missing acknowledge, 15:12 packets queued in both queues
       (saturating at 15)
   * - 0x010
     - ASYNC_RX_REQ_DATA
     - RO, pops
     - next quadlet of the request receive queue (0 when empty)
   * - 0x011
     - ASYNC_RX_REQ_STATUS
     - RO
     - 7:0 packets, 24:16 quadlets used
   * - 0x012
     - ASYNC_RX_RSP_DATA
     - RO, pops
     - next quadlet of the response receive queue
   * - 0x013
     - ASYNC_RX_RSP_STATUS
     - RO
     - as ASYNC_RX_REQ_STATUS
   * - 0x014
     - ERROR_COUNT
     - RO
     - 15:0 header CRC errors, 31:16 data CRC errors, saturating
   * - 0x100 + 8n + k
     - context n
     - see below
     - n from 0 to 31; contexts at or above NUM_CHANNELS read 0 and ignore writes

Each received asynchronous packet is read from its queue as a length quadlet (31:16 quadlets that follow, 3:0
tcode) and then the packet's quadlets without CRCs.

- CONTROL.LINK_ENABLE at 0 stops the asynchronous side: no asynchronous packet is taken or acknowledged and no
  request is sent. Isochronous packets are still received and their blocks sent out.
- CONTROL.BIST_INJECT is taken when a run starts.
- STATUS.HEADER_CRC_ERROR and the header CRC count of ERROR_COUNT count every received packet with a wrong header
  CRC, cycle starts and isochronous packets included. STATUS.DATA_CRC_ERROR and the data CRC count count wrong
  data CRCs of packets for this node, broadcast packets and isochronous packets.
- STATUS.CYCLE_LOST is set when a cycle begins and no good cycle start was received in the cycle before. It is armed
  by the first good cycle start after LINK_ENABLE is set, and never set while CYCLE_MASTER is 1.
- CYCLE_TIME is a snapshot that the core refreshes through a handshake with the SYSCLK domain. It is at most 120 ns
  (three offset counts) older than the moment its word is fetched, which for a read frame is during the
  turnaround byte.
- A transmit queue holds 256 quadlets, and each packet takes its header and data quadlets and one more for its
  lengths, so the largest packet is 255 quadlets (a block write request of 251 data quadlets). A queue keeps every
  packet that fits, in order. A quadlet pushed into a full queue is dropped. A commit whose header quadlets are 0,
  or whose header and data quadlets differ from the quadlets pushed since the last commit, drops those quadlets and
  sets STATUS.TX_ERROR.
- ASYNC_TX_STATUS.busy is 1 while a packet is being sent or awaits its outcome. Retries are the resends of the
  packet of the last outcome, and the last acknowledge reads 0 after a missing acknowledge.


.. list-table:: Context registers
   :header-rows: 1

   * - k
     - name
     - access
     - fields
   * - 0
     - CTX_CONTROL
     - RW
     - 0 ENABLE, 1 DIRECTION (0 transmit, 1 receive), 2 PORT (input port of a transmit context, output port of a
       receive context), 13:8 CHANNEL, 17:16 SPEED (00 S100, 01 S200, 10 S400),
       23:20 SY, 31:24 MAX_BLOCKS
   * - 1
     - CTX_REGION
     - RW
     - 1:0 BANK, 12:4 BASE (quadlets), 25:16 SIZE (quadlets, 1 to 512)
   * - 2
     - CTX_CIP0
     - RW
     - 5:0 SID, 15:8 DBS (quadlets), 17:16 FN, 20:18 QPC, 21 SPH, 31:24 DBC
   * - 3
     - CTX_CIP1
     - RW
     - 5:0 FMT, 15:8 FDF, 19:16 SYT_INTERVAL as a power of two
   * - 4
     - CTX_TIMING
     - RW
     - 15:0 TRANSFER_DELAY (ticks, 0 to 65535), 31:16 BLOCK_PERIOD (ticks, 512 at 48 kHz)
   * - 5
     - CTX_STATUS
     - RO, write clears
     - 7:0 overrun blocks, 15:8 CIP errors, 23:16 DBC discontinuities, 31:24 blocks buffered

A region holds one timestamp quadlet and DBS data quadlets for each block, so SIZE must be a multiple of DBS + 1.
SYT_INTERVAL codes 0 to 8 are allowed. Codes 9 to 15 cannot work with an 8-bit DBC and are forbidden. The CTX_STATUS
counts saturate at 255, blocks buffered included, and a write to CTX_STATUS clears the three error counts
whatever its data. The counts and DBC are kept across an isochronous reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - bank port
     - stream writer and packet reader in the same cycle
     - the reader wins, the writer waits a cycle
   * - stream input FIFO full
     - byte offered with ``ready`` low
     - not taken; the host holds it
   * - asynchronous receive queue full
     - packet for this node
     - acknowledged busy_X and dropped
   * - context DBC
     - host write while a packet of that context is built or received, or in the cycle of the engine's update
     - the host write wins, and the context's next packet starts from the written DBC
   * - context reconfigured while enabled
     - host write during a packet
     - takes effect at the context's next packet
   * - context disabled while active
     - ENABLE written 0, or DIRECTION changed
     - the packet or block in progress ends, then the context stops and the blocks it holds are dropped, so its
       region is empty when it is enabled again. A transmit context enabled again while its last packet is still
       being built takes new blocks behind the old ones, which keep their space until that packet is built. A
       receive context enabled again before its last packet or block ends takes no packet until then. That packet
       or block has ended 250 us after ENABLE 0, so a context enabled again with a changed CTX_REGION must wait
       that long
   * - isochronous and asynchronous transmit
     - both queues hold packets
     - each has its own FIFO; the grant type selects the FIFO
   * - isochronous transmit FIFO
     - a round not sent in full when the link's timer reaches the next cycle
     - the rest of the round is dropped, and the next round waits for its own cycle start
   * - LREQ
     - a register, fair or priority request and a cycle start in reception
     - the request waits to the end of the packet, and the IsoReq after a cycle start goes first
   * - LREQ
     - a register, fair or priority request and a packet for this node in reception
     - the request waits to the end of the packet, and the ImmReq for its acknowledge goes first
   * - STATUS bit
     - hardware set and host clear in the same cycle
     - the bit stays set
   * - CTX_STATUS count
     - host write and a count of the same context in the same cycle
     - the write wins, and that count is lost
   * - BIST and traffic
     - BIST_START while packets flow
     - the order is free; BIST owns the memories until done, and traffic during BIST is lost. Every queue and
       region is empty after the run, and the isochronous engines are held during it and reset after it. An
       asynchronous packet still being read from its queue when BIST starts ends short with a wrong CRC, or is not
       sent if its first quadlet was not read yet, so no node takes it. An isochronous packet whose header has been
       built and whose data CRC has not ends short with a wrong CRC in the same way, and its context's DBC is not
       advanced for it, so the context's first packet after the run carries the DBC of the cut packet. A block
       being moved to a stream output ends short there
