.. ============================================================================
.. interface.rst
.. Pins, registers and access outcomes seen from outside
.. ============================================================================

=========================
floe-esc Interface
=========================

1 Design
========

floe-esc is seen from outside through four MII ports, a set of shared pins
and the 64 KB ESC address space. The master reaches the address space with
datagrams (the frame side), and the firmware and io_engine reach it through
port B of the process memory (the PDI side). The behaviour behind these
interfaces is fixed in doc/specification.rst, which is cited here by
section. Where two requests can meet on one address or resource, the outcome
is given here, or the order is stated to be free.

The units are in the states given in the following table. A unit that is not
built drives its pins as section 3 gives, and its rules below are the
specification's rules for it.

=================  =========================================================
State              Units
=================  =========================================================
built              mii_port, port_ring, epu, fmmu_bank, sm_bank, pmem,
                   esc_regs, clock_reset, floe_esc_top
not built          distributed clocks, I/O channels, io_engine, CPU
                   subsystem with the PDI bridge and the EEPROM and MDIO
                   masters
=================  =========================================================

The following references are cited by label.

==========  ===================================================================
Label       Title
==========  ===================================================================
[802.3]     IEEE 802.3, IEEE Standard for Ethernet
[ECATFPGA]  EtherCAT Communication on FPGA Based Sensor System (master's
            thesis, Linköping University)
==========  ===================================================================

2 MII Ports
===========

2.1 Signals
-----------

Each port P (0 to 3) has the signals in the following table. Ball numbers
are in doc/pins.rst.

================  ====  ==========================================================
Signal            Dir   Use
================  ====  ==========================================================
pP_rx_clk         in    receive clock from the PHY, primary clock pin
pP_rx_dv          in    sampled on the rising edge of RX_CLK
pP_rx_er          in    sampled on the rising edge of RX_CLK
pP_rxd[3:0]       in    sampled on the rising edge of RX_CLK, low nibble first
pP_tx_clk         in    transmit clock from the PHY, primary clock pin
pP_tx_en          out   launched on the rising edge of TX_CLK
pP_txd[3:0]       out   launched on the rising edge of TX_CLK
pP_link           in    1 while the PHY has link, no timing relation
pP_phy_reset_n    out   0 holds the PHY in reset
================  ====  ==========================================================

RXD, RX_DV and RX_ER are sampled by flip-flops in the I/O cells, and TXD and
TX_EN are driven by flip-flops in the I/O cells, so the pin timing does not
depend on placement. LINK passes a two flip-flop synchronizer in clk_core.
PHY_RESET_N of every port is 0 from configuration until the power-on counter
has run 262144 cycles of clk25 (10.5 ms) and is 1 from then on. The reset_n
pin does not reset the PHYs.

2.2 Timing at the pins
----------------------

The MII timing follows [802.3] clause 22. The figures are given in the
following table, at the FPGA pins. Rows marked "assumed" are PHY properties
that the design relies on and does not check.

========================================  =========  =========  ===============================
Figure                                    Min        Max        Source
========================================  =========  =========  ===============================
RX_CLK frequency                          25 MHz     25 MHz     [802.3] clause 22, remote
                                          -100 ppm   +100 ppm   oscillator, assumed
TX_CLK frequency                          25 MHz     25 MHz     locked to clk25 by the PHY,
                                                                assumed
RX_CLK and TX_CLK high and low time       14 ns      26 ns      [802.3] clause 22, assumed
RXD, RX_DV, RX_ER setup to RX_CLK         10 ns                 [802.3] clause 22, assumed
RXD, RX_DV, RX_ER hold after RX_CLK       10 ns                 [802.3] clause 22, assumed
TXD, TX_EN valid after TX_CLK rising      0 ns       25 ns      required of the FPGA by
                                                                [802.3] clause 22
TXD, TX_EN setup at the PHY               15 ns                 [802.3] clause 22, assumed
TXD, TX_EN hold at the PHY                0 ns                  [802.3] clause 22, assumed
PHY receive delay, MDI to RX pins                    320 ns     [802.3] clause 24 maximum,
                                                                [ECATFPGA] 4.4.3.2, assumed
PHY transmit delay, TX pins to MDI                   140 ns     [802.3] clause 24 maximum,
                                                                [ECATFPGA] 4.4.3.2, assumed
========================================  =========  =========  ===============================

The usual EtherCAT PHY is faster (220 ns receive, 90 ns transmit,
[ECATFPGA] 4.4.3.2). The pin-level budget with the board traces and the I/O
cell delays is in doc/timing_budget.rst. The processing and forwarding delay
limits, measured from RX_CLK edge to TX_CLK edge at the pins, are those of
doc/specification.rst 10.1.

2.3 Port state
--------------

A port opens and closes by the rules of doc/specification.rst 8.2 and 8.3.
At power-up every port is closed. A closed port keeps checking what it
receives, sends nothing and is skipped by the ring. The frame in flight when
a port closes is cut at the TX that loses its source, and no frame is ever
split by a loop change otherwise (doc/specification.rst 8.4).

3 Shared Pins
=============

The shared pins are listed in the following table with their state in this
release.

================  =====  ===================================  ======================
Signal            Dir    Function                             This release
================  =====  ===================================  ======================
clk25             in     25 MHz oscillator, PLL reference     used
reset_n           in     0 resets clk_core and clk_cpu,       used
                         asynchronous, internal pull-up
led_link_act[P]   out    1 while port P is up, 0 for about    used
                         42 ms of every 84 ms while frames
                         are received at port P
led_run           out    RUN indication from AL status: off   used
                         in INIT, blinking in PRE-OP, single
                         flash in SAFE-OP, on in OP
led_err           out    1 while the AL status error          used
                         indication is set
mdc               out    MII management clock, 2.5 MHz        not built, driven 0
mdio              inout  MII management data                  not built, released
eeprom_scl        out    SII EEPROM clock, I2C at 400 kHz,    not built, released
                         open drain
eeprom_sda        inout  SII EEPROM data, open drain          not built, released
sync0, sync1      out    SYNC pulses of the distributed       not built, both 0
                         clocks
latch0, latch1    in     LATCH inputs of the distributed      not built, ignored
                         clocks
ch_a, ch_b, ch_z  in     encoder inputs of the 16 channels    not built, ignored
ch_out            out    channel outputs                      not built, all 0
                                                              (the safe value)
================  =====  ===================================  ======================

4 Register Interface
====================

4.1 Frame side
--------------

The frame side makes byte accesses on behalf of datagrams, with the command
and addressing rules of doc/specification.rst 3 and the working counter of
3.3. Addresses 0x0000 to 0x0FFF hold the registers of doc/specification.rst
4.2, and every other byte of that window and all of 0x1000 to 0xFFFF is plain
memory. A frame reads a register as committed when the byte passes, so it
never sees its own register writes. A frame reads plain memory as it stands,
so it sees its own earlier writes in byte order.

4.2 PDI side
------------

The PDI side makes 32-bit word accesses with byte enables through port B.
Both the PDI bridge and io_engine are PDI-side requesters, and neither is
built, so port B is idle in this release. A PDI access is checked against the
SyncManagers as byte accesses in ascending address order. A refused byte
reads 0 and is not written, and an access with a refused byte increments the
PDI error counter (0x030D) once. A write to a byte that is read-only for the
PDI is ignored without an error. While clk_core is in reset port B grants
nothing and the PDI bridge refuses every request.

4.3 When an access takes effect
-------------------------------

The instant at which each kind of access takes effect is given in the
following table. The commit is the clk_core cycle after a processed frame
ends with a good FCS.

========================================  ====================================================
Access                                    Takes effect
========================================  ====================================================
frame write to a register                 at the commit, all bytes together, dropped when the
                                          frame ends otherwise
frame read side effect (event clear)      at the commit, dropped when the frame ends otherwise
frame write to plain memory               in its port A write slot, in byte order, and kept
                                          when the frame later proves bad
frame SyncManager completion              at the commit, dropped when the frame ends otherwise
frame write to an FMMU                    at the commit, used from the next datagram header
frame change of a SyncManager's control   at the commit, and resets that SyncManager's buffer
                                          state (bytes +0 to +4 and +6 bit 0)
frame write to the station address        at the commit, so later datagrams of the same frame
                                          still match the old address
frame write to a loop setting             at the commit, then at each TX between frames
PDI write, any byte                       in the cycle in which port B grants it
PDI read side effect                      in the cycle in which port B grants it
PDI SyncManager completion                in the cycle in which port B grants the last byte
========================================  ====================================================

5 Where Requests Meet
=====================

5.1 Port A and port B on one word
---------------------------------

Port A carries the frame side and never waits. Port B is granted by pmem in
a cycle of its own choosing, and every outcome below follows from that. The
outcomes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - port A and port B reach one word at the blocks in the same cycle, and
       either writes
     - port B waits one cycle without a grant, because the cross-port result
       of a DP16KD is undefined. pmem waits only when the byte lanes of the
       two accesses overlap, and a port B read uses all four lanes.
   * - port A and port B both read one word in the same cycle
     - both are served in that cycle
   * - port B asks for a word that a frame-side partial write has read and
       not yet written
     - port B waits until that write has reached the block, so it is ordered
       wholly after the read-modify-write
   * - port B writes a byte that a frame reads or writes a few cycles earlier
       or later
     - the order is free and every frame-side byte access is atomic. The
       frame sees the old or the new value, and tests must accept both.
   * - port B reaches another word
     - no interaction
   * - clk_core in reset
     - port B grants nothing

Port B can wait for as long as the frame side keeps partial writes to its
word in flight, which ends with the datagram.

5.2 Frame side and PDI side on one SyncManager
----------------------------------------------

Each side opens a buffer with its first-byte access and completes it with
its last-byte access, and a frame-side completion waits for the commit
(doc/specification.rst 6.3 and 6.4). The outcome in a mailbox at every point
of an open frame is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Point of the frame
     - Master writes, PDI reads
     - Master reads, PDI writes
   * - frame has not reached the SyncManager
     - Mailbox empty: the frame's first byte opens it and a PDI read is
       refused. Mailbox full: the frame's write is refused (no WKC) and the
       PDI reads the message.
     - Mailbox full: the frame's first byte opens it and a PDI write is
       refused. Mailbox empty: the frame's read is refused (no WKC, input
       data kept) and the PDI may write.
   * - frame side open, last byte not yet reached
     - PDI read refused, the mailbox is empty
     - PDI write refused, the mailbox is full
   * - frame side pending, last byte done, frame not ended
     - PDI read refused. A further first byte of this SyncManager in the
       same frame is refused.
     - PDI write refused. A further first byte of this SyncManager in the
       same frame is refused.
   * - commit (good end)
     - the mailbox is full, and a PDI first byte is granted from the next
       cycle
     - the mailbox is empty, and a PDI first byte is granted from the next
       cycle
   * - frame ends bad or cut
     - completion dropped and frame side closed. The mailbox stays empty and
       the master writes the whole message again.
     - completion dropped and frame side closed. The mailbox stays full and
       the master reads the same message again.
   * - good end with the frame side still open
     - PDI read refused until a later frame writes the last byte and ends
       good
     - PDI write refused until a later frame reads the last byte and ends
       good
   * - PDI side open when the frame arrives
     - not reached, because the PDI opens only a full mailbox and the frame
       only an empty one
     - the frame's read is refused. When the PDI completes during the frame,
       a later datagram of the same frame can read.

The outcome in a three-buffer SyncManager is given in the following table.
The two sides never touch the same buffer.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Point of the frame
     - Master writes, PDI reads
     - Master reads, PDI writes
   * - frame has not reached the SyncManager
     - the frame's first byte opens its write buffer. A PDI first byte takes
       the newest complete buffer.
     - the frame's first byte takes the newest complete buffer and opens it.
       Before any completion it reads the initial buffer, and status bits
       5:4 read 3.
   * - frame side open
     - the PDI reads its own buffer and never sees bytes of the open
       frame-side buffer
     - a PDI completion goes to the spare buffer, and the frame keeps
       reading its own
   * - frame side pending
     - the PDI still reads the previous complete buffer
     - not reached, because a frame-side read completes at once
   * - commit (good end)
     - the written buffer becomes the newest. A PDI read that is open keeps
       its buffer, and its next first byte takes the newest.
     - the read event (status bit 1) is set
   * - frame ends bad or cut
     - completion dropped and frame side closed. The bytes stay unseen in
       the frame side's buffer.
     - the read is not undone and no read event is set. The master reads
       again and gets the newest buffer.
   * - good end with the frame side still open
     - the PDI keeps reading the previous complete buffer
     - the frame continues its buffer in the next frame unless it restarts
       at the first byte

A PDI first byte checked in the commit cycle itself can see the state before
or after the commit, and tests must accept both. Three further rules apply in
every mode. When the PDI deactivates a SyncManager (+7 bit 0), every access
by either side is refused, the buffer state returns to its reset value and a
pending frame-side completion is dropped, so a later good end changes
nothing. When a port B completion, a frame-side check and a new port B check
fall in one cycle, they are applied in that order, each seeing the result of
the one before. When two active SyncManagers overlap, the lowest-numbered
one that contains the address handles the access.

5.3 Overlapping FMMUs on one physical byte
------------------------------------------

The outcomes of logical accesses that reach one physical byte through more
than one FMMU are given in the following table (doc/specification.rst 5.2
and 5.3).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - two write FMMUs map different bits of one logical byte into one
       physical byte
     - one merged read-modify-write, and every bit that no write FMMU maps
       keeps its value
   * - two write FMMUs map different logical bits to one physical bit
     - the bit of the higher-numbered FMMU is written
   * - two read FMMUs map different physical bits to one logical bit
     - the bit of the higher-numbered FMMU is returned
   * - one LRW reads and writes one physical byte
     - the read returns the value from before the write of the same logical
       byte
   * - logical byte i writes a physical byte that logical byte i+1 reads
     - the read of byte i+1 sees the write of byte i
   * - one logical byte needs more than four physical bytes
     - the first four, by lowest FMMU number and then by physical address,
       are served. The rest are not accessed, their read bits keep the input
       value and the processing unit error counter counts once for the
       datagram.
   * - the physical byte lies in a SyncManager
     - each physical access is checked on its own, and a refused access
       reads and writes nothing
   * - a frame commit changes an FMMU
     - datagrams already started keep the old mapping

5.4 Frame and PDI writes to one register
----------------------------------------

A frame write and a PDI write to one register byte are ordered by the instant
at which each takes effect (doc/specification.rst 4.1). The outcomes within
one frame are given in the following table. The registers that both sides
can write are the circulating quiet time (0x0E00), ESC reset PDI (0x0041)
and the EEPROM and MDIO registers of 5.5. User RAM (0x0F80) is plain memory
and follows 5.1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - PDI write before the commit of a frame that wrote the same byte
     - the frame value, because the commit overwrites it
   * - PDI write in the commit cycle
     - the frame value, because the commit is applied last
   * - PDI write after the commit
     - the PDI value
   * - bytes of the register that the frame did not write
     - keep the PDI value
   * - frame ends bad or cut
     - the frame writes are dropped and the PDI value stays
   * - frame reads a register after a PDI write in the same frame
     - the frame reads the PDI value
   * - frame clears an error counter group and an error occurs in the commit
       cycle
     - the group is cleared and the error counted after it, so the counter
       reads 1
   * - PDI writes AL status after a frame has read AL status and before that
       frame's commit
     - the AL status event is set by the write and then cleared by the
       commit, so the change is not signalled (6.5)
   * - writes to 0x0041 from both sides
     - one sequence in the order in which the writes take effect. A write of
       any other value by either side restarts it.

5.5 EEPROM and MDIO ownership
-----------------------------

The EEPROM master (0x0500) and the MDIO master (0x0510) are each owned by one
side at a time, and only the owner can start a command (doc/specification.rst
4.10 and 4.11). Neither master is built. esc_regs holds their registers and
ownership bits, and every command ends at once with an error bit set and
busy never set. The outcomes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - EEPROM owner
     - the PDI while 0x0500 bit 0 is 1, 0x0500 bit 1 is 0 and 0x0501 bit 0
       is 1, otherwise the master
   * - MDIO owner
     - the PDI while 0x0516 bit 0 is 0 and 0x0517 bit 0 is 1, otherwise the
       master
   * - write by the side that does not own the interface
     - ignored and not counted as an error
   * - frame write to a command or data register
     - ownership is judged at the commit
   * - master forces ownership (0x0500 bit 1 or 0x0516 bit 0)
     - the master owns from the commit, whatever the PDI has set
   * - ownership changes while a command is busy
     - the command runs to its end. Writes to the command and data registers
       are ignored while busy, and the new owner reads the result.
   * - one frame changes ownership and writes a command
     - not ordered by the specification, so the master must not do both in
       one frame
   * - reads by either side
     - always allowed
   * - clk_core reset
     - every ownership bit is 0, so the master owns both interfaces, and a
       running transfer is abandoned
   * - clk_cpu reset
     - the ownership bits stay as they are

5.6 io_engine and the PDI bridge on port B
------------------------------------------

io_engine and the PDI bridge share port B, and neither is built. Which of
them is served first is not fixed by the specification. The outcomes are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - both request port B in the same cycle
     - the order is free, and each word access is atomic
   * - the firmware reads a record copy (0xFE00 + 16c or 0xFF00 + 4c) while
       io_engine rewrites it
     - the copy can hold words of two record times, because a record spans
       several words
   * - the firmware accesses the SyncManager 2 or 3 range while io_engine
       runs
     - not allowed, because both are the PDI side of the same SyncManager
       and share its open state
   * - PDI watchdog
     - restarted by PDI bridge accesses only
   * - parity error on an io_engine read
     - the record is skipped and the PDI error counter counts

6 Conditions on the Master
==========================

6.1 Distributed clocks
----------------------

The controller corrects every receive time by the slot rounding that it
applied to the frame, as doc/specification.rst 11.3 makes mandatory, and
reports that rounding per port in 0x0938 to 0x093B (0, 10, 20 or 30 ns). The
master keeps the standard propagation delay measurement and must do the
following to reach the specification's 20 ns tracking with the budget of
doc/specification.rst 11.7:

1. Latch the receive times with a BWR to 0x0900, or an FPWR to 0x0900 at the
   station address, in a frame that ends good at every port.
2. Read the port receive times (0x0900 to 0x090F), the processing unit
   receive time (0x0918) and the roundings (0x0938 to 0x093B) of every slave
   before the next latch, because the roundings belong to that frame.
3. Compute each link delay by the standard method and subtract
   (r(A,p) - r(B,0)) / 2 from it, where A is the upstream slave, p the port
   of A towards B and r the reported rounding.
4. Repeat steps 1 to 3 at least 16 times and take the mean of each link
   delay.
5. Write the system time delay (0x0928) and offset (0x0920), then send the
   reference time with an ARMW or FRMW to 0x0910 every 1 ms, the interval
   that the budget assumes.

Without step 3 the error reaches 33 ns at 0, 40 and 80 ppm between
neighbours, so the 20 ns target is not met. The distributed clock unit is not
built, and 0x0900 to 0x09FF is plain memory in this release.

6.2 Encoder events
------------------

Each channel repeats its oldest event in every input record until the master
acknowledges it (doc/specification.rst 12.2 and 12.3). The I/O channels and
io_engine are not built. The master must do the following:

1. Read the sequence number (byte 13 of the channel's input record at 16c in
   the SyncManager 3 buffer). The value 0 means no event.
2. Write that number into byte 1 of the channel's output record (4c in the
   SyncManager 2 buffer). The next event appears in the first input record
   written after the output record is applied. A number that is not the
   oldest event's is ignored, so a repeated or late acknowledge is harmless.
3. Extend the 40-bit time of the event to 64 bits with the current system
   time T as T - ((T - t40) modulo 2^40), which holds while the event is
   younger than 2^40 ns (18.3 min).
4. Set the clear bit of the overflow flag (output byte 0 bit 1) only after
   it has seen the flag (input status bit 1), and return it to 0 once the
   flag reads 0. A clear bit left at 1 can erase a later overflow before any
   input record shows it.

A lost frame only delays an event, because the event stays in the input
record until its acknowledge is applied. The records exist only while
SyncManager 3 is an active three-buffer with the master reading and at least
256 bytes, and SyncManager 2 an active three-buffer with the master writing
and at least 64 bytes.

6.3 Outputs and their safe value
--------------------------------

Every channel output is 0 unless the firmware has set the OP enable (AL
status equal to OP) and the process data watchdog is running
(doc/specification.rst 12.5). The master must do the following to drive the
outputs:

1. Set the watchdog trigger (+4 bit 6) of SyncManager 2, or set the process
   data watchdog time (0x0420) to 0 to disable it.
2. Complete the SyncManager 2 buffer in a good frame at least once per
   process data watchdog time, which is 0x0420 x (0x0400 + 2) x 40 ns, or
   100 ms at the reset values.
3. Complete at least one SyncManager 2 buffer in SAFE-OP before it requests
   OP.
4. Send a new output record after every return to OP. An output record
   applied while the outputs are held at 0 updates nothing, so the outputs
   stay at 0 until the next record.

The outputs fall to 0 in the same clk_core cycle when OP is left, the process
data watchdog expires, the PDI watchdog expires or the CPU domain is reset.
After a process data watchdog expiry in OP the firmware moves to SAFE-OP with
code 0x001B, and the master acknowledges the error (AL control bit 4) with
its next request. With distributed clocks the new value reaches the pins at
the next SYNC0. The outputs are driven 0 in this release.

6.4 Ring size and the circulating quiet time
--------------------------------------------

When port 0 closes, the processing unit destroys a frame that returns with
its circulating bit set and then discards every frame for the quiet time Q
in 0x0E00 (doc/specification.rst 8.5). Q must be at least the longest round
trip of the segment behind any slave whose port 0 may close, which is
2.64 us per slave plus 0.36 us with links of up to 100 m and PHYs at the
[802.3] maxima. The reset value of 1000 us covers up to 378 slaves. For N
slaves the master must write Q of at least 2.64 N + 0.36 us into 0x0E00 of
every slave. Q equal to 0 turns the quiet time off, and a fragment of a
destroyed frame can then circulate for ever.

6.5 Status events
-----------------

A frame read clears the AL status and DL status events only at its commit,
so a change between the read and the commit is not signalled (5.4). A master
that waits for a state change must therefore read AL status again rather
than wait for the event alone.
