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

Every unit is built and placed in floe_esc_top. The units behind each
interface are given in the following table.

=====================  =====================================================
Interface              Units
=====================  =====================================================
MII ports              mii_port, port_ring, epu with fmmu_bank
ESC address space      esc_regs, dc_unit, sm_bank, pmem
PDI side               pb_mux, io_engine, cpu_subsystem with the PDI bridge
EEPROM and MDIO lines  eeprom_master and mdio_master inside esc_regs
SYNC and LATCH pins    dc_unit
channel pins           io_engine with 16 io_channel
clk25 and reset_n      clock_reset
=====================  =====================================================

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

The shared pins are listed in the following table with their state while
clk_core is in reset.

================  =====  ===================================  ======================
Signal            Dir    Function                             In reset
================  =====  ===================================  ======================
clk25             in     25 MHz oscillator, PLL reference     must run
reset_n           in     0 resets clk_core and clk_cpu,       not applicable
                         asynchronous, internal pull-up
led_link_act[P]   out    1 while port P is up, 0 for about    0
                         42 ms of every 84 ms while frames
                         are received at port P. How long
                         after a frame the port counts as
                         receiving, and where the period
                         starts, are free.
led_run           out    RUN indication from AL status: off   0
                         in INIT, blinking in PRE-OP, single
                         flash in SAFE-OP, on in OP
led_err           out    1 while the AL status error          0
                         indication is set
mdc               out    MII management clock, 2.38 MHz       0
                         (4.11)
mdio              inout  MII management data, driven only     released
                         during the bits of the master
eeprom_scl        out    SII EEPROM clock, I2C at 384.6 kHz,  released
                         open drain (4.10)
eeprom_sda        inout  SII EEPROM data, open drain          released
sync0, sync1      out    SYNC pulses of the distributed       0
                         clocks (11.5)
latch0, latch1    in     LATCH inputs of the distributed      ignored
                         clocks (11.5)
ch_a, ch_b, ch_z  in     encoder inputs of the 16 channels    ignored
                         (12.1)
ch_out            out    channel outputs (12.4, 12.5)         0 (the safe value)
================  =====  ===================================  ======================

Section numbers in the table refer to doc/specification.rst.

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
Both the PDI bridge and io_engine are PDI-side requesters, and pb_mux serves
them one access at a time (5.6). A PDI access is checked against the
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
frame read side effect (event clear)      at the commit, dropped when the frame ends otherwise,
                                          except the SyncManager events below
frame first-byte access to a SyncManager  its event clear (doc/specification.rst 6.5) in the
                                          cycle of the grant, kept when the frame ends bad
frame write to plain memory               in its port A write slot, in byte order, and kept
                                          when the frame later proves bad
frame SyncManager completion              at the commit, dropped when the frame ends otherwise
frame write to an FMMU                    at the commit, used from the next datagram header
frame change of a SyncManager's control   at the commit, and resets that SyncManager's buffer
                                          state (bytes +0 to +4 and +6 bit 0)
frame write to the station address        at the commit, so later datagrams of the same frame
                                          still match the old address
frame write to a loop setting             at the commit, then at each TX between frames
PDI write to plain memory                 in the cycle in which port B grants it
PDI write to a register                   in the second cycle of its port B request, which is the
                                          earliest grant cycle, whether or not pmem waits
PDI read of a register                    as a PDI write to a register, both for the value
                                          returned and for a side effect
PDI SyncManager completion                in the cycle in which port B grants the last byte
========================================  ====================================================

5 Where Requests Meet
=====================

5.1 Port A and port B on one word
---------------------------------

Port A carries the frame side and never waits. Port B is granted by pmem in
a cycle of its own choosing, at the earliest two cycles after its request,
and every outcome below follows from that. A PDI word access can take
several port B accesses (5.6), and each of them meets port A as the table
gives. The outcomes are given in the following table.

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
   * - a PDI word access split over two words, or over a SyncManager and
       plain memory, while a frame accesses those words
     - each port B access is ordered on its own, so the frame can see one
       part of the word before the PDI access and the other part after it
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
   * - up to sixteen FMMUs map one logical byte into at most four physical
       bytes
     - every FMMU is served, with one access per physical byte that merges
       the bits of all its FMMUs
   * - one logical byte needs more than four physical bytes
     - the first four, by lowest FMMU number and then by physical address,
       are served. The rest are not accessed, so each logical bit returns
       the value of the highest-numbered served FMMU that reads it, or the
       input value. The processing unit error counter counts once for the
       datagram.
   * - the physical byte lies in a SyncManager
     - each physical access is checked on its own, and a refused access
       reads and writes nothing
   * - the access of the highest-numbered FMMU that reads a logical bit is
       refused or shows a parity error
     - the bit takes the value of the highest-numbered FMMU that reads it
       through an allowed access without a parity error, or keeps the input
       value when there is none
   * - a partial write reaches a physical byte whose read shows a parity
       error
     - the byte is not written, the datagram is not counted, and the
       processing unit error counter counts once for it
       (doc/specification.rst 7.2)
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
     - the AL status event is set by the write and stays set after the
       commit, because the frame did not see the change, unless a later
       read of the written byte in the same frame takes the new value (6.5)
   * - writes to 0x0041 from both sides
     - one sequence in the order in which the writes take effect. A write of
       any other value by either side restarts it.

5.5 EEPROM and MDIO ownership
-----------------------------

The EEPROM master (0x0500) and the MDIO master (0x0510) are each owned by one
side at a time, and only the owner can start a command (doc/specification.rst
4.10 and 4.11). esc_regs holds their registers and ownership bits, and each
master runs one command at a time. The outcomes are given in the following
table.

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
     - the ownership from before the commit judges the command, so a frame
       that forces ownership and writes a command in the same commit is
       ignored while the PDI owned the interface
   * - a command is written while busy is 1
     - ignored, and busy, the result and the error bits are unchanged
   * - reads by either side
     - always allowed
   * - clk_core reset
     - every ownership bit is 0, so the master owns both interfaces, and a
       running transfer is abandoned
   * - clk_cpu reset
     - the ownership bits stay as they are

5.6 io_engine and the PDI bridge on port B
------------------------------------------

io_engine and the PDI bridge share port B through pb_mux. A PDI word access
is handled as byte accesses in ascending address order over its enabled
bytes (doc/specification.rst 6.1). Reads enable the bytes they need, and a
disabled byte is not accessed and reads 0. The access ends with one
acknowledge that carries the read data, a refused flag per byte and a
parity error flag per byte. An access to 0x0000 to 0x0FFF is not checked
against the SyncManagers, and its bytes are never refused. The outcomes
where requests meet are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - both request port B in the same cycle
     - io_engine is served first. Accesses are served one at a time, so the
       PDI bridge waits for each io_engine access, and for a whole burst
       when io_engine issues its next request in the cycle after each
       acknowledge.
   * - a word access of one requester and one of the other on the same
       bytes
     - ordered wholly before or after each other, because an access runs
       to its acknowledge before the next one starts
   * - a word with bytes in a SyncManager and bytes in plain memory, or in
       two SyncManagers
     - each byte is decided by the lowest-numbered SyncManager that
       contains it, and plain bytes are never refused
   * - a word with bytes in the hidden buffers of a three-buffer
       SyncManager (S+B to S+3B-1)
     - those bytes are refused, and the other bytes are handled as usual
   * - a three-buffer SyncManager whose length or start is not a multiple
       of four
     - every byte of the visible range is reachable, because a word whose
       redirected bytes straddle two words is served by two port B
       accesses
   * - a word holds the last byte of a SyncManager
     - the completion is applied once, in the cycle in which port B grants
       the last port B access of that SyncManager's bytes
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
   * - an io_engine access with a refused byte
     - the byte reads 0 or is not written, the job goes on as
       doc/specification.rst 12.4 gives, and the PDI error counter counts
       once for the access

6 Conditions on the Master
==========================

6.1 Distributed clocks
----------------------

The controller reports per port the receive wait of the frame that set the
receive time in 0x0938 to 0x093B (0 to 35 ns in 5 ns steps) and the TX phase
in 0x093C to 0x093F (0 or 5 ns), and it compares the reference time at the
RX edge of the compare frame (doc/specification.rst 11.3 and 11.4). The
master keeps the standard propagation delay measurement and must do the
following to reach the specification's 20 ns tracking with the budget of
doc/specification.rst 11.7:

1. Latch the receive times with a BWR to 0x0900, or an FPWR to 0x0900 at the
   station address, in a frame that ends good at every port.
2. Read the port receive times (0x0900 to 0x090F), the processing unit
   receive time (0x0918), the receive waits (0x0938 to 0x093B) and the TX
   phases (0x093C to 0x093F) of every slave before the next latch, because
   they belong to that frame.
3. Compute each link delay by the standard method and subtract
   ((w(A,p) + x(A,p)) - (w(B,0) + x(B,0))) / 2 from it, where A is the
   upstream slave, p the port of A towards B, w the reported wait and x the
   reported TX phase. The standard method needs the processing and
   forwarding delays of doc/specification.rst 10.2, which differ by 120 ns,
   wherever a terminal forwards the returning frame without its processing
   unit; without that difference the link behind such a terminal is off by
   60 ns.
4. Repeat steps 1 to 3 at least 16 times, take the mean of each link delay
   and the mean w(B,0) of each terminal.
5. Compute the offset from the propagation delay as usual, write the
   system time delay (0x0928) as that delay less the mean w(B,0) (it may be
   negative), write the offset (0x0920), then send the reference time with
   an ARMW or FRMW to 0x0910 every 1 ms, the interval that the budget
   assumes.

A write to 0x0910 to 0x0917 by any command is only a compare and never sets
time (doc/specification.rst 11.4). Time is set only through the system time
offset (0x0920), and every commit of an offset byte also clears the drift
loop, so the master writes the offset once after step 4 and not in every
cycle. An FPWR of the master's own time to 0x0910 of a terminal that is the
reference clock steers that terminal's loop towards the master.

With steps 1 to 5 the budget of doc/specification.rst 11.7 gives 19 ns with
static phases and 16 ns with moving phases one link behind the reference,
and 24 and 26 ns two links behind. The 20 ns target is therefore promised
only one link behind the reference. The testbench of three terminals in a
line (tb/line) stayed within 20 ns two links behind in 16 of 17 runs, and
one run with moving phases reached 21.14 ns (runs/sim record 7). A master that writes the plain propagation
delay in step 5 leaves the mean wait, about 20 ns, as a static error.

6.2 Encoder events
------------------

Each channel repeats its oldest event (the head) in every input record until
the master acknowledges it (doc/specification.rst 12.2 and 12.3). The master
must do the following:

1. Read the sequence number (byte 13 of the channel's input record at 16c in
   the SyncManager 3 buffer). The value 0 means no event. A number that
   differs from the last head seen is a new event, because consecutive heads
   always carry consecutive numbers.
2. Write that number into byte 1 of the channel's output record (4c in the
   SyncManager 2 buffer). The head is popped when that record is applied,
   and the next event is the head of every input record whose record time
   follows the apply. A number that is not the head's is ignored, so a
   repeated or late acknowledge is harmless.
3. Extend the 40-bit time of the event to 64 bits with the current system
   time T as T - ((T - t40) modulo 2^40), which holds while the event is
   younger than 2^40 ns (18.3 min).
4. To clear the overflow flag (input status bit 1), change the clear bit
   (output byte 0 bit 1) from 0 to 1 once for each time the flag is seen
   set. Only that change clears the flag, so a bit held at 1 in later
   records cannot erase an overflow that occurs after it. The bit must
   return to 0 in an applied record before the next clear. The quadrature
   error flag (status bit 2) and its clear bit (byte 0 bit 2) work the same
   way.

A lost frame only delays an event, because the event stays in the input
record until its acknowledge is applied. One record can both acknowledge
the head and clear a flag, and both take effect. The outcomes where an
event and a record meet are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - a latch and the apply of a record that pops the head fall in the same
       cycle
     - both take effect, and the new event is shown from the first record
       time at least four cycles after its latch cycle
   * - a latch finds 512 events while a record pops one in the same cycle
     - the latch is dropped and sets the overflow flag
   * - a flag is set in the cycle in which a record clears it
     - the flag stays set
   * - a record with a parity error or a refused byte
     - the record is skipped, and its acknowledge and clear bits are not
       processed
   * - a record applied while the outputs are held at 0
       (doc/specification.rst 12.5)
     - the acknowledge and clear bits are processed, and the output value is
       not

The records exist only while SyncManagers 2 and 3 fit them as
doc/specification.rst 12.3 gives: lengths of exactly 64 and 256 bytes,
starts at multiples of 4, three-buffer mode, SyncManager 3 read and
SyncManager 2 written by the master with its PDI event enabled (control byte
0x64). The firmware refuses SAFE-OP for any other setting.

6.3 Outputs and their safe value
--------------------------------

Every channel output is 0 unless AL status is OP, the process data watchdog
is running, the PDI watchdog has not expired and the sticky safe state is
clear (doc/specification.rst 12.5). The sticky safe state is set by either
watchdog expiry, a CPU reset or leaving OP, and only the firmware's next
change to OP clears it. The master must do the following to drive the
outputs:

1. Set the watchdog trigger (+4 bit 6) and the PDI event (+4 bit 5) in the
   control byte of SyncManager 2, as the usual value 0x64 does. io_engine
   starts its output read on the PDI event, so without it no record is
   applied. Keep the process data watchdog time (0x0420) above 0, because a
   time of 0 disables the watchdog and the outputs then stay 0.
2. Complete the SyncManager 2 buffer in a good frame at least once per
   process data watchdog time, which is 0x0420 x (0x0400 + 2) x 40 ns, or
   100 ms at the reset values.
3. Complete at least one SyncManager 2 buffer in SAFE-OP before it requests
   OP.
4. Send a new output record after every return to OP. An output record
   applied while the outputs are held at 0 sets no output, so the outputs
   stay at 0 until the next record. Its acknowledge and clear bits still
   take effect (6.2).

ch_out falls to 0 one clk_core cycle after outputs_enable drops
(doc/specification.rst 4.9 and 12.4). That is the cycle after the first one
in which AL status reads other than OP, the process data watchdog has
stopped running or DL status bit 1 reads 0, and the second cycle after
cpu_in_reset first reads 1.

After any trip the outputs stay 0 until the firmware writes AL status OP
again. The firmware writes OP only on a change from SAFE-OP to OP that the
master requests, so the master takes the terminal through SAFE-OP back to
OP. After a process data watchdog expiry in OP the firmware moves to SAFE-OP
with code 0x001B, and the master acknowledges the error (AL control bit 4)
with its next request. After a PDI watchdog expiry AL status can still read
OP while the outputs are held at 0. With distributed clocks a new value
reaches the pins at the next SYNC0.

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

A frame read of AL status (0x0130 to 0x0131) or DL status (0x0110 to
0x0111) clears its event at the frame's commit only when every byte of the
register that changed after the frame's first read of the register was read
again by the frame after its last change (doc/specification.rst 4.7). When
one frame reads a byte twice, the later read decides. A change that the
frame did not see therefore keeps the event set, so the IRQ field of later
frames still shows it where the ECAT event mask allows (5.4). A DL status
change in the very cycle of a read both shows in the data and keeps the
event, so the master can see one event more than there were changes, but
never one fewer.

The DC latch, SYNC0 and SYNC1 bits (ECAT event bit 0, AL event bits 1 to 3)
follow the status of the distributed clock unit and are cleared through its
own registers. The CPU interrupt follows the AL event request and mask with
one cycle of delay.

7 SII EEPROM and CoE
====================

7.1 EEPROM image
----------------

The SII EEPROM is a 4 KB (32 Kbit) I2C device with two address bytes. Its
image is generated by scripts/sii_image.py from fw/sii/terminal.json into
build/fw/sii_eeprom.hex, one byte per line, and bytes past the end marker
are 0xFF. The generator refuses a source with a missing field, a string
longer than 255 bytes, an unknown name or a PDO whose bits differ from its
SyncManager length. The fixed area is laid out as the following table gives
(word addresses, 16-bit little-endian words). The firmware reads words 0 to
15 at start (doc/specification.rst 13.4), and the hardware loads nothing.

=========  ====================================  ===============================
Words      Content                               Value
=========  ====================================  ===============================
0          PDI control                           0, not used by this terminal
1          PDI configuration                     0, not used
2          SYNC pulse length, 10 ns units        1000 (10 us)
3          PDI configuration 2                   0, not used
4          configured station alias              0
5, 6       reserved                              0
7          checksum in the low byte              CRC-8 of words 0 to 6
8, 9       vendor ID                             0
10, 11     product code                          1
12, 13     revision                              0x00010000
14, 15     serial number                         0
16 to 19   delays, reserved                      0
20 to 23   bootstrap mailbox offsets and sizes   0, no bootstrap
24, 25     receive mailbox offset and size       0x1000, 128
26, 27     send mailbox offset and size          0x1080, 128
28         mailbox protocols                     0x0004 (CoE)
29 to 61   reserved                              0
62         EEPROM size in Kbit, less 1           31
63         version                               1
=========  ====================================  ===============================

The checksum is the CRC-8 with polynomial 0x07 and initial value 0xFF, not
reflected, over the 14 bytes of words 0 to 6 taken low byte first. The
categories follow from word 64, each as a type word, a length word (in
words) and its data, and the list ends with the type 0xFFFF. They are listed
in the following table.

=========  ==========  ===================================================
Type       Length      Content
=========  ==========  ===================================================
10         47 words    strings 1 to 5: "floe-esc", "floe-esc EtherCAT
                       encoder terminal", "Encoder terminals", "Channel
                       outputs", "Channel inputs"
30         16 words    general, described below
40         2 words     FMMU usage: outputs, inputs, mailbox status, unused
41         16 words    SyncManagers 0 to 3, 8 bytes each
50         836 words   TxPDO 0x1A00, SyncManager 3, 208 entries
51         388 words   RxPDO 0x1600, SyncManager 2, 96 entries
=========  ==========  ===================================================

The general category holds the group (string 3), order (string 1) and name
(string 2) indices in bytes 0, 2 and 3, CoE details 0x01 (SDO only) in byte
5 and 0 in every other byte. The SyncManager category gives each
SyncManager its start, length, control byte, enable 1 and type, as follows:
SyncManager 0 at 0x1000, 128 bytes, 0x26, mailbox out; SyncManager 1 at
0x1080, 128 bytes, 0x22, mailbox in; SyncManager 2 at 0x1100, 64 bytes,
0x64, outputs; SyncManager 3 at 0x1200, 256 bytes, 0x20, inputs. These
values meet the checks of doc/specification.rst 13.5. The PDO entries are
those of objects 0x1600 and 0x1A00 in doc/specification.rst 13.6.3, with
the data types BOOLEAN, UNSIGNED8, UNSIGNED32 and UNSIGNED40 and the index
0 for a gap. The PDO flags and the entry name indices are 0.

7.2 Mailbox and CoE
-------------------

The firmware serves the CoE mailbox of doc/specification.rst 13.6 in PRE-OP,
SAFE-OP and OP. The master must do the following:

1. Set SyncManagers 0 and 1 as the mailboxes of doc/specification.rst 13.5,
   with lengths from 32 to 256 bytes that are multiples of 4, before it
   requests PRE-OP.
2. Write each request as a whole buffer and read each reply before its next
   request, because the firmware takes one request at a time.
3. Give each new request a counter from 1 to 7 different from the last one,
   or 0. A request with the same non-zero counter as the last one is taken
   as a repeat and not answered.
4. Expect a value longer than B1 - 16 bytes to arrive in segments, which
   0x2000 always needs.

With the SII mailbox length of 128 bytes, a normal download carries up to
112 bytes, a download segment up to 119 bytes, the first reply of an upload
up to 112 bytes and an upload segment up to 119 bytes.
