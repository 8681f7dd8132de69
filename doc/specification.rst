.. ============================================================================
.. specification.rst
.. Behaviour of the floe-esc terminal
.. ============================================================================

===========================
floe-esc Specification
===========================

1 Design
========

1.1 Terminal
------------

floe-esc is the single-chip interface of an EtherCAT encoder and I/O terminal
on an LFE5U-85F, speed grade 8, in CABGA381. It contains a four-port EtherCAT
slave controller (ESC), sixteen timestamped encoder channels and an RV32IM
core. The firmware on the core runs the EtherCAT state machine, the CoE
mailbox and the SII EEPROM load. The terminal has no host processor.

Frames enter on MII at 25 MHz and are handled nibble by nibble in the 100 MHz
core domain (clk_core). Port 0 faces the master. The stream that enters the
processing unit is parsed as it arrives, and every output nibble leaves as
soon as the matching input nibble is in. The unit ports, the stream format and
the port A schedule are fixed in doc/microarchitecture.rst. This document
fixes what is seen at the MII pins, at the registers and at the PDI, so that a
reference model and tests can be built from it alone.

1.2 Conventions
---------------

Multi-byte fields in frames and registers are little-endian. Bit 0 is the
least significant bit. The first nibble of a byte on MII is its low nibble.
Frame positions are byte indices counted from the first byte after the start
frame delimiter (SFD), so byte 0 is the first byte of the destination
address. The preamble and SFD carry no index.

The frame side (ECAT) is every access made by the processing unit on behalf
of a datagram. The PDI side is every access through port B, made by the PDI
bridge for the firmware or by io_engine. A counter that saturates stops at
its maximum and is never wrapped. A value given as "n ns" of local time is in
the 10 ns steps of the core clock unless stated otherwise.

A frame is good at a port when it ends with a correct FCS, holds a whole
number of bytes and was not cut. A frame is processed when it passes the
processing unit and forwarded when it passes from one port to another
without it.

1.3 Reference documents
-----------------------

The following documents are cited in this specification by their label and
section or clause.

==========  ===================================================================
Label       Title
==========  ===================================================================
[ECATFPGA]  EtherCAT Communication on FPGA Based Sensor System (master's
            thesis, Linköping University)
[NIC]       Design and Evaluation of FPGA-Based Gigabit-Ethernet/PCI Network
            Interface Card (master's thesis, Rice University)
[DL]        IEC 61158-4-12, Industrial communication networks, Fieldbus
            specifications, Part 4-12: Data-link layer protocol
            specification, Type 12 elements
[802.3]     IEEE 802.3, IEEE Standard for Ethernet
==========  ===================================================================

Clauses of [DL] are cited by their titles, because the numbering differs
between editions.

2 Frames
========

2.1 Frame structure
-------------------

An EtherCAT frame is an Ethernet frame with EtherType 0x88A4 whose payload
starts with a two-byte EtherCAT header followed by one or more datagrams
([ECATFPGA] 2.6.1 and 2.6.2, [DL] clause on DLPDU structure). The Ethernet
frame layout, its 64-byte minimum and the interframe gap follow [802.3]
clause 3 and [NIC] 2.4. The fields of a frame are listed in the following
table. Offset T is 12 without a VLAN tag and 16 with one.

=================  =========  ===============  ================================
Field              Bytes      Position         Content
=================  =========  ===============  ================================
Preamble and SFD   up to 8    before byte 0    nibbles 0x5, then 0xD
Destination        6          0 to 5           copied unchanged
Source             6          6 to 11          copied unchanged
VLAN tag           0 or 4     12 to 15         0x8100 and TCI, copied unchanged
EtherType          2          T, T+1           0x88A4 (sent 0x88, 0xA4)
EtherCAT header    2          T+2, T+3         length, type
Datagrams          L          T+4 to T+3+L     one or more, see 2.2
Padding            0 or more  T+4+L to P-1     copied unchanged
FCS                4          P to P+3         regenerated, see 2.4
=================  =========  ===============  ================================

Only one VLAN tag is recognized. A frame whose bytes 12 and 13 are 0x81 and
0x00 has its EtherType at bytes 16 and 17. A second tag makes the frame a
non-EtherCAT frame. The EtherType and the 0x8100 tag are the only fields in
network byte order.

The EtherCAT header holds the following fields.

=========  ====================================================================
Bits       Field
=========  ====================================================================
10:0       L, the length in bytes of all datagrams of the frame
11         reserved, copied unchanged
15:12      type, 1 for EtherCAT datagrams
=========  ====================================================================

2.2 Datagram
------------

Each datagram has a 10-byte header, n data bytes and a two-byte working
counter (WKC), so it occupies n + 12 bytes ([ECATFPGA] 2.6.2, [DL] clause on
DLPDU structure). The header fields are listed in the following table, with
offsets from the first byte of the datagram.

======  =====  ================================================================
Offset  Bytes  Field
======  =====  ================================================================
0       1      command, see 3.2
1       1      index, copied unchanged
2       2      ADP, position or station address (physical commands)
4       2      ADO, physical memory address (physical commands)
2       4      logical address (logical commands)
6       2      bits 10:0 length n, bits 13:11 reserved, bit 14 circulating
               (C), bit 15 more (M)
8       2      IRQ
10      n      data
10+n    2      WKC
======  =====  ================================================================

The M bit of a datagram is 1 when another datagram follows it. The chain of
a frame ends at the first datagram with M equal to 0.

2.3 Chain consistency
---------------------

A frame is an EtherCAT frame for this terminal when its EtherType is 0x88A4
and its EtherCAT header type is 1. The processing unit checks the chain of
every EtherCAT frame at byte 7 of every datagram header, where the length
and the M bit of that datagram are complete. Let E be the position of the
first byte after the datagram (E = start + n + 12) and let D = T + 4 + L be
the position after the last datagram that the EtherCAT header announces. The
datagram is consistent when one of the following holds:

* M is 1 and E + 12 is not greater than D.
* M is 0 and E equals D.

L must lie between 12 and 1498. A frame with L outside this range is
inconsistent at byte T+3. An inconsistent frame is cut as 2.6 gives. Every
datagram before the inconsistent one has been processed and stays processed,
but the frame ends with a bad FCS, so its register writes and SyncManager
completions are discarded (4.1, 6.4).

A datagram whose header is ended by the frame end before byte 7 is never
checked, and 2.6 gives what is sent for it.

2.4 Regenerated FCS and frame length
------------------------------------

The processing unit recomputes the FCS of every processed EtherCAT frame over
the bytes it sends. The FCS position follows from the headers and is

    P = max(T + 4 + L, 60)

so a frame is padded to the 60-byte minimum, 64 bytes with the FCS, as
[802.3] clause 3 requires. Bytes from T+4+L to P-1 are padding and are copied
unchanged. The regenerated FCS replaces the input bytes P to P+3. The
processing unit never waits for the frame end to place the FCS, because its
latency of three nibbles leaves no time to find the FCS from RX_DV.

Let N be the number of whole bytes received after the SFD. The processing
unit handles the length of a consistent EtherCAT frame as the following table
gives.

==================================  ===========================================
Case                                Output
==================================  ===========================================
N = P + 4, input FCS good           frame with the regenerated FCS
N = P + 4, input FCS bad            frame with the regenerated FCS whose last
                                    nibble is inverted, so it leaves marked
                                    (9.3)
N < P + 4 (truncated)               input bytes up to the frame end, then a
                                    cut tail raised on the frame-end marker
N > P + 4 (long for its headers)    bytes 0 to P+3 with the regenerated FCS,
                                    then a cut at byte P+4
odd nibble count                    as truncated, the transmitter completes
                                    the open byte with a zero nibble first
==================================  ===========================================

A truncated frame, a frame longer than its headers and a frame with an odd
nibble count each increment the processing unit error counter (0x030C) once.
Such a frame ends without a good FCS, so its register writes and SyncManager
completions are discarded.

Frames are never lengthened. A frame shorter than 64 bytes whose headers
give P = 60 is truncated by the rule above and is not padded.

2.5 Non-EtherCAT frames
-----------------------

A frame at the processing unit whose EtherType is not 0x88A4, whose EtherCAT
header type is not 1, or that carries a second VLAN tag is a non-EtherCAT
frame. DL control bit 0 (0x0100) decides its fate. With bit 0 at 0 the frame
passes the processing unit unchanged, FCS included, and nothing in it is
decoded. With bit 0 at 1, the reset value, the frame is cut at byte T+4. The
cut position is the same for every kind of non-EtherCAT frame, so the output
always holds exactly the Ethernet header and the two bytes that would be the
EtherCAT header. A non-EtherCAT frame is not counted as an error.

A frame that reaches the processing unit without a valid preamble is also
handled by DL control bit 0. The preamble is valid when every nibble before
the first 0xD nibble is 0x5 and the 0xD nibble is among the first 16
nibbles. With bit 0 at 1 such a frame is cut at the first nibble that breaks
the rule, and with bit 0 at 0 it passes unchanged. The receiving port counts
it as an invalid frame (9.1).

Forwarded frames are never decoded. They pass from RX to TX nibble for
nibble, EtherCAT or not.

2.6 Frame destruction
---------------------

A frame is destroyed in one of two ways. Both are exact, so a reference model
can predict every output nibble.

A cut at byte k ends the output frame after byte k-1. The nibbles up to byte
k-1 are sent as processed, and the transmitter then completes an open byte
with a zero nibble and sends the one's complement of the correct FCS of the
bytes after the SFD sent so far, then drops TX_EN. The rest of the input
frame is ignored up to its end. A cut raised before the SFD was sent covers
no bytes, so the tail is 0xFFFFFFFF and no nibble is added. A cut on the
frame-end marker appends the tail after the last nibble of the frame. The
cut positions used by this specification are listed in the following table.

===========================================  ==================================
Reason                                       Cut position
===========================================  ==================================
non-EtherCAT frame, DL control bit 0 at 1    byte T+4
invalid preamble, DL control bit 0 at 1      first nibble that breaks the rule
L outside 12 to 1498                         byte T+4
inconsistent datagram                        byte 8 of that datagram header
circulating frame destroyed (8.5)            byte 8 of the first datagram
                                             header
frame longer than its headers                byte P+4
truncated frame or odd nibble count          frame-end marker
no byte after the SFD                        frame-end marker
RX_ER inside a frame (9.2)                   the nibble received with RX_ER
frame reaching 1523 bytes (9.2)              byte 1522
elastic buffer empty or full (9.2)           the nibble not delivered
port closing for loss of link or clock       the first nibble not sent at the
                                             TX that loses its source
===========================================  ==================================

A frame that ends inside a datagram header is a truncated frame (2.4) and is
cut on its frame-end marker. The processing unit works nibble by nibble with
a latency of three nibbles, so every header byte that arrived has already
left as processed when the end is seen. The ADP bytes sent carry the
increment of 3.1, and the IRQ bytes sent carry the OR of 3.5. When byte 7
arrived, the C bit (8.5) and the chain check (2.3) act as for a whole
header. No memory, register or SyncManager access of that datagram is made,
and its WKC is never reached.

A frame can end with no byte after the SFD, because it holds only the
preamble and SFD or because it ends inside a preamble that is still valid
(2.5). The processing unit passes the nibbles it received and raises cut on
the frame-end marker whatever DL control bit 0, because the type of such a
frame is never known. The tail is 0xFFFFFFFF in both cases, since the FCS of
no bytes is 0x00000000 and a cut before the SFD adds nothing else. The
processing unit error counter does not count such a frame, and the
receiving port counts it once as an invalid frame (9.2). A forwarded frame
of this kind passes as received and gets no tail.

A frame is discarded when the processing unit sends none of it. The
processing unit keeps its output strobes, so its fixed latency still holds
for every strobe, but drives dv low for every nibble and the frame-end
marker of a discarded frame. The transmitter ignores a strobe with dv low
while no frame is open. Only a frame whose first nibble reaches the
processing unit input during a circulating quiet time (8.5) is discarded.

3 Commands and Addressing
=========================

3.1 Addressing
--------------

Every datagram of a processed EtherCAT frame is decoded. Physical commands
reach the 16-bit ESC address space at ADO, logical commands reach it through
the FMMUs, and broadcast commands reach every slave ([ECATFPGA] 2.7, [DL]
clause on addressing). The addressing modes are listed in the following
table.

=================  =============================  ============================
Mode               Addressed when                 ADP on output
=================  =============================  ============================
auto-increment     ADP at the input is 0          ADP + 1, modulo 2^16
configured         ADP equals the configured      unchanged
                   station address (0x0010)
broadcast          always                         ADP + 1, modulo 2^16
logical            a data bit is mapped by an     unchanged (the logical
                   FMMU of the required type      address is copied)
=================  =============================  ============================

Auto-increment and broadcast datagrams have their ADP incremented by every
slave, addressed or not. The station alias (0x0012) is never matched. The
physical address of data byte i is ADO + i modulo 2^16, so a datagram that
runs past 0xFFFF continues at 0x0000. The logical address of data byte i is
the logical address plus i, modulo 2^32.

3.2 Command table
-----------------

The commands are listed in the following table. "Read" replaces the output
data with the memory value. "OR" sends the input data OR-ed with the memory
value. "Write" stores the input data. The output data of a write is the
input data.

=======  =====  ===========  ==========================  ======================
Command  Code   Mode         Addressed slave             Working counter
=======  =====  ===========  ==========================  ======================
NOP      0      none         nothing                     unchanged
APRD     1      auto-inc.    read                        +1
APWR     2      auto-inc.    write                       +1
APRW     3      auto-inc.    read, then write            +1 read, +2 write
FPRD     4      configured   read                        +1
FPWR     5      configured   write                       +1
FPRW     6      configured   read, then write            +1 read, +2 write
BRD      7      broadcast    OR                          +1
BWR      8      broadcast    write                       +1
BRW      9      broadcast    OR, then write              +1 read, +2 write
LRD      10     logical      read of read-mapped bits    +1
LWR      11     logical      write of write-mapped bits  +1
LRW      12     logical      read of read-mapped bits,   +1 read, +2 write
                             write of write-mapped bits
ARMW     13     auto-inc.    read where ADP is 0, write  +1 at the reader and
                             at every other slave        at each writer
FRMW     14     configured   read where ADP matches,     +1 at the reader and
                             write at every other slave  at each writer
=======  =====  ===========  ==========================  ======================

A command code from 15 to 255 is handled as NOP. It passes unchanged and is
not counted as an error. In a read-then-write command the read returns the
value before the write of the same byte. A datagram that is not addressed at
this slave passes with its data and WKC unchanged.

3.3 Working counter
-------------------

A slave increments the WKC of a datagram at most once for reading and once
for writing, however many bytes it accesses. The read increment is added
when at least one data byte was read, and the write increment when at least
one data byte was written. A byte counts as accessed when its access was
carried out. A byte refused by a SyncManager (6.2, 6.3) does not count. A
write to a register byte that ignores the frame side, such as a read-only
register, counts, because the access itself was carried out. A datagram of
length 0 accesses no byte and is never counted. For a logical datagram a
byte counts as read when at least one of its bits was read through a
read-type FMMU, and as written when at least one bit was written through a
write-type FMMU.

A datagram in which any frame-side read shows a parity error (7.2) is not
counted at all by this slave, neither for reading nor for writing, and the
processing unit error counter is incremented once for that datagram. The
WKC is added modulo 2^16.

3.4 Data output
---------------

Read data replaces the output byte. For logical reads only the mapped bits
are replaced, and every other bit keeps the input value (5.3). A refused read
byte keeps the input value. A read of a byte whose physical read shows a
parity error keeps the input value. Broadcast reads OR the memory value into
the input value. Register bytes return the committed register value, so a
read in a frame does not see a register write made earlier in the same frame
(4.1). Process memory and plain register-window bytes return the current
memory content, so they show the writes of earlier bytes and datagrams of the
same frame (3.6).

3.5 IRQ, circulating and more bits
----------------------------------

The IRQ field of every datagram of a processed EtherCAT frame, addressed or
not, leaves as the input IRQ OR-ed with the ECAT event request AND the ECAT
event mask. The value is the one valid when the low nibble of IRQ byte 0
passes the processing unit. The M bit, the reserved bits, the length, the
index and the reserved bit of the EtherCAT header pass unchanged. The C bit
of the first datagram is set or acted on only while port 0 is closed, as
8.5 gives. The C bit of every later datagram passes unchanged.

3.6 Order within a frame
------------------------

The accesses of a frame take effect in datagram order and, within a
datagram, in data byte order. A read of data byte i sees every memory write
of bytes before i in the same frame and no write of byte i itself. Writes to
plain memory (process memory and the register-window bytes without logic)
take effect during the frame and are not undone when the frame later proves
bad. Data that must be consistent is therefore exchanged through a
SyncManager, whose completion waits for the FCS (6.4). Writes to registers
are staged and committed at the frame end (4.1).

4 Registers
===========

4.1 Write and read timing
-------------------------

Frame-side writes to registers are staged per byte. They take effect
together in the cycle after the frame ends with a good FCS (the commit) and
are dropped when the frame ends otherwise. A frame that the processing unit
cuts or that ends with a bad FCS therefore changes no register. When one
frame writes a byte twice, the later write is the one committed. Read side
effects of frame reads, such as the clearing of an event flag, are staged and
committed in the same way, because the master receives the data only with a
good frame.

PDI writes take effect in the cycle in which port B grants them. PDI read
side effects take effect at once.

A frame write and a PDI write to the same register byte are ordered by the
time at which they take effect. A PDI write made while the frame is in
flight is therefore overwritten by the frame commit, and a PDI write after
the commit stands. When a PDI write and a commit fall in the same cycle, the
commit is applied last. Bytes that the frame did not write keep the PDI
value.

A frame write of any value to any byte of an error counter group clears the
whole group at the commit. An error that occurs in the commit cycle is
counted after the clear, so the counter reads 1 and no error is lost.

4.2 Register map
----------------

The registers are placed in the standard ESC register layout ([DL] clause on
the DL-user memory and register layout). The implemented registers are
listed in the following table, with the access of the frame side (ECAT) and
the PDI side. "W commit" is a frame write that takes effect at the commit,
"R/W clear" is a counter group that a frame write clears, and "live" marks a
value that logic drives. Every byte of 0x0000 to 0x0FFF not in the table is
plain memory. Reads return what was last written and writes are never
refused.

=============  ====  ============================  ==========  ========  ==========
Address        Size  Register                      ECAT        PDI       Reset
=============  ====  ============================  ==========  ========  ==========
0x0000         1     Type                          R           R         0xF5
0x0001         1     Revision                      R           R         0x01
0x0002         2     Build                         R           R         0x0001
0x0004         1     FMMUs supported               R           R         16
0x0005         1     SyncManagers supported        R           R         16
0x0006         1     RAM size (KB)                 R           R         60
0x0007         1     Port descriptor               R           R         0xFF
0x0008         2     ESC features supported        R           R         0x000C
0x0010         2     Configured station address    R/W commit  R         0
0x0012         2     Configured station alias      R           R/W       0
0x0041         1     ESC reset PDI                 W commit    W         0
0x0100         4     DL control                    R/W commit  R         0x00000001
0x0110         2     DL status                     R           R         live
0x0120         2     AL control                    R/W commit  R         0
0x0130         2     AL status                     R           R/W       0x0001
0x0134         2     AL status code                R           R/W       0
0x0200         2     ECAT event mask               R/W commit  R         0
0x0204         4     AL event mask                 R           R/W       0x00FFFF0F
0x0210         2     ECAT event request            R           R         live
0x0220         4     AL event request              R           R         live
0x0300         8     RX error counters             R/W clear   R         0
0x0308         4     Forwarded RX error counters   R/W clear   R         0
0x030C         1     Processing unit error cnt     R/W clear   R         0
0x030D         1     PDI error counter             R/W clear   R         0
0x0310         4     Lost link counters            R/W clear   R         0
0x0400         2     Watchdog divider              R/W commit  R         0x09C2
0x0410         2     Watchdog time PDI             R/W commit  R         0x03E8
0x0420         2     Watchdog time process data    R/W commit  R         0x03E8
0x0440         2     Watchdog status PD            R           R         live
0x0442         1     Watchdog counter PD           R/W clear   R         0
0x0443         1     Watchdog counter PDI          R/W clear   R         0
0x0500         16    SII EEPROM interface          4.10        4.10      0
0x0510         8     MII management interface      4.11        4.11      0
0x0600         256   FMMU 0 to 15                  R/W commit  R         0
0x0800         128   SyncManager 0 to 15           R/W commit  R         0
0x0900         256   Distributed clocks            11.8        11.8      0
0x0E00         2     Circulating quiet time (us)   R/W commit  R/W       1000
0x0F80         128   User RAM                      R/W         R/W       none
0x1000         60K   Process memory                R/W         R/W       none
=============  ====  ============================  ==========  ========  ==========

The SyncManager status byte (+5) and PDI control byte (+7) of every
SyncManager follow 4.13 instead of the "R/W commit" of their row. The
distributed clock registers are plain memory until the distributed clock
unit is present, and follow section 11 from then on. User RAM and process
memory are not cleared by any reset and hold the content they had before it.
After configuration they hold zero.

A register write by the PDI to a byte marked R for the PDI is ignored and
counted neither as a refusal nor as an error.

4.3 ESC information
-------------------

The ESC information registers at 0x0000 to 0x0009 are constants. The port
descriptor gives 0b11 (MII) for each of the four ports. The ESC features
register sets bit 2 (distributed clocks) and bit 3 (64-bit DC). Every other
feature bit is 0.

4.4 Station address and alias
-----------------------------

The configured station address (0x0010) is the address that configured
commands match. A write takes effect at the commit, so a configured datagram
later in the same frame still matches the old address. The configured
station alias (0x0012) is written by the firmware from the SII EEPROM and is
only reported, never matched.

4.5 DL control and DL status
----------------------------

The fields of DL control (0x0100) are listed in the following table. Bits
not listed are reserved. They read as written and have no effect.

========  ==================  =================================================
Bits      Field               Meaning
========  ==================  =================================================
0         forwarding rule     0 non-EtherCAT frames pass, 1 they are cut (2.5)
1         temporary loop      not supported, reads as written, no effect
9:8       loop port 0         0 auto, 1 auto close, 2 always open, 3 always
                              closed (8.3)
11:10     loop port 1         as port 0
13:12     loop port 2         as port 0
15:14     loop port 3         as port 0
18:16     RX FIFO size        reads as written, no effect, because the
                              elastic start is fixed (10.3)
24        station alias       reads as written, no effect
========  ==================  =================================================

The fields of DL status (0x0110) are listed in the following table.

========  =====================================================================
Bits      Meaning
========  =====================================================================
0         PDI operational, 1 while the CPU domain is out of reset and the PDI
          watchdog has not expired
1         PDI watchdog status, 1 running or disabled, 0 expired
2         enhanced link detection, always 0
3         reserved, 0
4 to 7    link at port 0 to 3 (synchronized LINK pin)
8+2p      loop at port p, 1 when port p is closed
9+2p      communication at port p, 1 when port_up of port p is set (8.2)
========  =====================================================================

Any change of a DL status bit sets the DL status event (ECAT event bit 2).
A frame read of any byte of DL status clears it at the commit.

4.6 AL control, status and status code
--------------------------------------

AL control (0x0120) holds the state requested by the master. Bits 3:0 are the
state (1 INIT, 2 PRE-OP, 3 BOOT, 4 SAFE-OP, 8 OP), bit 4 is the error
acknowledge and bit 5 requests device identification. Every committed frame
write to AL control sets the AL control event (AL event bit 0), even when the
value is unchanged. A PDI read of AL control clears it.

AL status (0x0130) is written by the firmware. Bits 3:0 are the current
state, bit 4 is the error indication and bit 5 shows that the device
identification is loaded. Every PDI write to AL status sets the AL status
event (ECAT event bit 3). A frame read of AL status clears it at the commit.
AL status code (0x0134) holds the code of the last error (13.5). A reset of
the CPU domain sets AL status to 0x0001 and AL status code to 0 in the cycle
in which the reset is asserted, so the master sees the restart and the
outputs fall to their safe value (12.5).

4.7 Events
----------

The ECAT event request (0x0210) is the source of the IRQ field. Its bits are
listed in the following table. Each bit reaches the IRQ field only where the
ECAT event mask (0x0200) has the same bit set.

=======  ======================================================================
Bit      Source
=======  ======================================================================
0        DC latch event (11.5)
2        DL status event (4.5)
3        AL status event (4.6)
4 to 11  SyncManager 0 to 7 event for the frame side (6.5)
=======  ======================================================================

SyncManagers 8 to 15 have no ECAT event bit. The AL event request (0x0220)
drives the CPU interrupt (13.3). Its bits are listed in the following table.

========  =====================================================================
Bit       Source
========  =====================================================================
0         AL control event (4.6)
1         DC latch event (11.5)
2         SYNC0 event (11.5)
3         SYNC1 event (11.5)
4         SyncManager activation changed, set when a commit changes byte +6
          of any SyncManager, cleared when the PDI reads byte +6 of any
          SyncManager
6         process data watchdog expired (4.9), cleared when the PDI reads
          0x0440
8 to 23   SyncManager 0 to 15 event for the PDI side (6.5)
========  =====================================================================

The CPU interrupt is requested while the AL event request AND the AL event
mask (0x0204) is not zero.

4.8 Error counters
------------------

Every error counter is 8 bits wide and saturates at 0xFF. The counters are
listed in the following table. The conditions that increment them are given
once, in 9.2.

==============  ================================  ============================
Address         Counter                           Clear group
==============  ================================  ============================
0x0300 + 2p     invalid frame counter, port p     0x0300 to 0x030B
0x0301 + 2p     RX error counter, port p          0x0300 to 0x030B
0x0308 + p      forwarded RX error counter,       0x0300 to 0x030B
                port p
0x030C          processing unit error counter     0x030C
0x030D          PDI error counter                 0x030D
0x0310 + p      lost link counter, port p         0x0310 to 0x0313
0x0442          process data watchdog counter     0x0442
0x0443          PDI watchdog counter              0x0443
==============  ================================  ============================

4.9 Watchdogs
-------------

Both watchdogs count ticks of (divider + 2) x 40 ns, where divider is the
value of 0x0400. The reset value gives 100 us per tick and 100 ms for each
watchdog. A watchdog time of 0 disables that watchdog. A disabled watchdog
counts as running. A change of the divider or a time takes effect at the next
restart.

The process data watchdog restarts at the commit of every good frame that
wrote at least one byte into an enabled SyncManager whose watchdog trigger
(+4 bit 6) is set. After reset it is expired until the first restart, unless
its time is 0. The PDI watchdog restarts on every PDI access by the PDI
bridge, whether refused or not, and also counts as expired after reset until
the first access. Accesses by io_engine do not restart it.

The state of the process data watchdog is given by 0x0440 bit 0 (1 running,
0 expired) and that of the PDI watchdog by DL status bit 1. When a watchdog
expires, its counter (0x0442 or 0x0443) increments once, and for the process
data watchdog AL event bit 6 is set. The outputs fall to their safe value at
the same cycle (12.5).

4.10 SII EEPROM interface
-------------------------

The EEPROM interface at 0x0500 drives an I2C EEPROM with two address bytes at
400 kHz. Either the master or the firmware owns it, and only the owner can
start a command. The registers are listed in the following table.

========  ====  ===========  ========  ========================================
Address   Size  ECAT         PDI       Content
========  ====  ===========  ========  ========================================
0x0500    1     R/W commit   R         bit 0 offer control to the PDI, bit 1
                                       force ECAT ownership
0x0501    1     R            R/W       bit 0 PDI takes control
0x0502    2     owner W      owner W   control and status
0x0504    4     owner W      owner W   EEPROM word address
0x0508    8     owner W      owner W   data
========  ====  ===========  ========  ========================================

The PDI owns the interface while 0x0500 bit 0 is 1, 0x0500 bit 1 is 0 and
0x0501 bit 0 is 1. Otherwise the master owns it. A write by the side that
does not own the interface is ignored. Both sides can always read every
byte. Frame writes take effect at the commit, as for every register.

The control and status word at 0x0502 holds the fields in the following
table.

========  =====================================================================
Bits      Meaning
========  =====================================================================
0         write enable, must be 1 in the same write that starts a write
          command, and is cleared when the command ends
6         1, eight bytes are read per read command
7         1, two address bytes
10:8      command, 0 idle, 1 read, 2 write, 4 reload
11, 12    checksum and device information errors, always 0
13        command error, the device did not acknowledge or the command is
          not supported
14        write enable error, a write command without write enable
15        busy
========  =====================================================================

A read command reads eight bytes from word address A into 0x0508 to
0x050F. A write command writes the two bytes at 0x0508 and 0x0509 to word
address A. A reload command is not supported and sets bit 13 at once. Writes
to 0x0502 to 0x050F while busy is 1 are ignored. A new command clears bits 13
and 14. The firmware, not the hardware, loads the EEPROM content at start
(13.5).

4.11 MII management interface
-----------------------------

The MII management interface at 0x0510 drives MDC at 2.5 MHz and MDIO as
[802.3] clause 22 gives. The registers are listed in the following table.

========  ====  ===========  ========  ========================================
Address   Size  ECAT         PDI       Content
========  ====  ===========  ========  ========================================
0x0510    2     owner W      owner W   control and status
0x0512    1     owner W      owner W   PHY address, bits 4:0
0x0513    1     owner W      owner W   PHY register address, bits 4:0
0x0514    2     owner W      owner W   PHY data
0x0516    1     R/W commit   R         bit 0 master claims exclusive access
0x0517    1     R            R/W       bit 0 PDI takes access
========  ====  ===========  ========  ========================================

The PDI owns the interface while 0x0516 bit 0 is 0 and 0x0517 bit 0 is 1.
Otherwise the master owns it. The control and status word holds bit 0 write
enable, bit 1 (1, the PDI can take the interface), bits 9:8 command (0 none,
1 read, 2 write), bit 13 read error, bit 14 command error and bit 15 busy. A
read error is set when MDIO is high in the second turnaround bit. A write
command without write enable sets bit 14 and is not started.

4.12 FMMU registers
-------------------

Each FMMU n occupies 16 bytes at 0x0600 + 16n. The fields are listed in the
following table. Bits not listed are reserved and read as written.

======  ====  ==================  =============================================
Offset  Size  Field               Meaning
======  ====  ==================  =============================================
0x0     4     logical start       logical byte address LS
0x4     2     length              length in bytes, LEN
0x6     1     logical start bit   bits 2:0, LB
0x7     1     logical stop bit    bits 2:0, SB
0x8     2     physical start      physical byte address PS
0xA     1     physical start bit  bits 2:0, PB
0xB     1     type                bit 0 read, bit 1 write
0xC     1     activate            bit 0, the FMMU is active
======  ====  ==================  =============================================

A committed change of an FMMU takes effect from the next datagram header. A
datagram already in progress keeps the configuration it started with.

4.13 SyncManager registers
--------------------------

Each SyncManager n occupies 8 bytes at 0x0800 + 8n. The fields are listed in
the following table.

======  ============  ========  ======  =======================================
Offset  Field         ECAT      PDI     Meaning
======  ============  ========  ======  =======================================
+0      start         R/W       R       physical start address S, 2 bytes
        address       commit
+2      length        R/W       R       buffer length B in bytes, 2 bytes
                      commit
+4      control       R/W       R       bits 1:0 mode (0 three-buffer, 2
                      commit            mailbox), bits 3:2 direction (0 master
                                        reads, 1 master writes), bit 4 ECAT
                                        event enable, bit 5 AL event enable,
                                        bit 6 watchdog trigger
+5      status        R         R       6.5
+6      activate      R/W       R       bit 0 enable, bit 1 repeat request
                      commit
+7      PDI control   R         R/W     bit 0 deactivate, bit 1 repeat
                                        acknowledge
======  ============  ========  ======  =======================================

Mode values 1 and 3 and direction values 2 and 3 are reserved. A
SyncManager with a reserved value, with B equal to 0, or with enable 0 is
inactive, and its range is plain memory for both sides. Changes of these
registers act on the buffer state as 6.7 gives.

4.14 Circulating quiet time
---------------------------

Register 0x0E00 holds the circulating quiet time Q in microseconds (8.5). Both
sides can write it. The value 0 turns the quiet time off.

4.15 ESC reset PDI
------------------

Register 0x0041 resets the CPU domain when the bytes 0x52, 0x45 and 0x53
(ASCII "RES") are written in three consecutive writes. Frame writes count at
their commit and PDI writes when granted, and both sides feed one sequence.
A write of any other value restarts the sequence, and a write of 0x52 always
counts as its first step. A read returns in bits 1:0 the number of steps
already taken. After the third step the CPU domain is held in reset for 100
core cycles and then released synchronously to clk_cpu (14.3). The sequence
then starts again from zero.

5 FMMU
======

5.1 Mapping
-----------

An FMMU maps a range of logical bits onto a range of physical bits of the
same length ([ECATFPGA] 2.7.2, [DL] clause on the FMMU). Bit addresses are
byte address times 8 plus the bit number. FMMU n covers the logical bit
addresses from

    first = 8 LS + LB

to

    last = 8 (LS + LEN - 1) + SB

inclusive. The FMMU is empty when it is not active, its type is 0, LEN is 0,
or last is below first. Logical bit x, with first <= x <= last, maps to
physical bit

    y = 8 PS + PB + (x - first)

that is, physical byte y / 8 modulo 2^16 and bit y modulo 8. Logical bit
addresses are taken modulo 2^35 and the mapping does not wrap inside one
FMMU.

Data byte i, bit j of a logical datagram with logical address A is logical
bit 8 (A + i) + j. An LRD uses the FMMUs with type bit 0 set, an LWR those
with type bit 1 set, and an LRW both, so an FMMU with both bits set is read
and written by an LRW.

5.2 Physical accesses
---------------------

For each logical data byte, every FMMU bit that maps into it selects a
physical bit. All mapped bits that fall into one physical byte are merged
into one physical access, whatever FMMUs they come from. A physical access
reads its byte when any of its bits is read-mapped, and writes it when any
of its bits is write-mapped. A write that changes only some bits of a byte
reads the byte first and writes back the merged value (read-modify-write),
so bits that no write-type FMMU maps keep their value.

The physical accesses of one logical byte are ordered by the lowest FMMU
number that maps into each physical byte, and then by physical address. The
processing unit serves the first four of them. When more are needed, the
rest are not accessed, their read bits replace nothing (5.3) and their write
bits are not written, and the processing unit error counter is incremented
once for that datagram. An LRW that needs a read and a write of one physical
byte uses one access, with one read slot and one write slot (7.3).

Every physical access is checked against the SyncManagers as a byte access
of its own (section 6). A refused physical access reads and writes nothing.

5.3 Read merge and write values
-------------------------------

The output byte of a logical read is built by starting from the input byte
and then, for FMMU 0 to 15 in ascending order, replacing every read-mapped
bit with the physical bit it maps to. When two read-type FMMUs map different
physical bits to one logical bit, the higher-numbered FMMU wins. The merge
follows the FMMU number and never the order of the physical accesses (5.2),
which can place a higher-numbered FMMU in an earlier access. A read-mapped
bit whose physical access was not served, was refused or showed a parity
error replaces nothing. It keeps the value given by a lower-numbered FMMU, or
the input value when no lower-numbered FMMU maps that logical bit.

The value written to a physical byte is built by starting from its current
value and then, for FMMU 0 to 15 in ascending order, replacing every
write-mapped physical bit with the input bit that maps to it. When two
write-type FMMUs map different logical bits to one physical bit, the
higher-numbered FMMU wins. Write values always come from the input data of
the datagram, never from data read by the same datagram.

The physical bytes of one logical byte are read before any of them is
written, and all writes of a logical byte are seen by the reads of the next
logical byte (7.3). Within an LRW, a bit that is both read-mapped and
write-mapped therefore returns its value from before the write of the same
logical byte.

6 SyncManagers
==============

6.1 Sides and buffers
---------------------

A SyncManager guards one physical range for consistent exchange between the
frame side and the PDI side ([ECATFPGA] 2.8, [DL] clause on the SyncManager).
The direction decides which side writes. With direction 1 (master writes)
the frame side is the writer and the PDI side the reader, and with direction
0 the roles are swapped. An access of the wrong kind, a read by the writer
or a write by the reader, is refused.

The visible range is S to S+B-1. Byte S is the first byte and byte S+B-1 is
the last byte. When B is 1 the one byte is first byte and last byte, and the
first-byte rule is applied before the last-byte rule. In three-buffer mode
the SyncManager uses S to S+3B-1, buffer k occupying S+kB to S+kB+B-1, and
every access by either side to S+B to S+3B-1 is refused. An access to the
visible range is redirected to the same offset in the buffer that the side
holds. In mailbox mode only buffer 0 is used.

When the ranges of two active SyncManagers overlap, the lowest-numbered one
that contains the address handles the access. A PDI word access is handled
as byte accesses in ascending address order over its enabled bytes.

A refused frame-side byte is not accessed and does not count for the WKC. A
refused PDI byte returns 0 on a read and is not written, and every PDI
access with at least one refused byte increments the PDI error counter once.

6.2 Buffer state
----------------

The state of each SyncManager is held by sm_bank and consists of the
following items.

=============  ================================================================
Item           Meaning
=============  ================================================================
full           mailbox holds a complete message
write buffer   three-buffer index that the writer fills, 0 at reset
read buffer    three-buffer index that the reader reads, 1 at reset
spare buffer   the third index, 2 at reset
new data       the spare buffer holds data newer than the read buffer
open           per side, the side has opened a buffer with a first-byte access
               and not yet reached the last byte
pending        the frame side has completed a buffer in the current frame
               and the completion waits for the frame end
=============  ================================================================

6.3 Access rules
----------------

Every granted or refused byte access of a side is decided by the rules in
the following table, applied to the state of that side. A side that is not
open is idle.

=============  ===========  ===================================================
Side state     Byte         Result
=============  ===========  ===================================================
idle           first        mailbox write while full, refused. Mailbox read
                            while not full, refused. Otherwise granted and the
                            side is open. A three-buffer read with new data
                            first swaps read and spare buffer and clears new
                            data.
idle           other        refused
open           first        granted. A three-buffer read with new data swaps
                            read and spare buffer again, so a reader that
                            restarts takes the newest buffer.
open           middle       granted
open           last         granted, the side is no longer open, and the
                            completion of 6.4 follows
pending        any          refused until the frame end
=============  ===========  ===================================================

The writer owns the write buffer and the reader the read buffer, so the two
sides never touch the same three-buffer buffer. In mailbox mode the writer
and the reader are never open at the same time, because the writer opens
only while the mailbox is empty and the reader only while it is full.

6.4 Completion and frame-end commit
-----------------------------------

A completion is applied as the following table gives. A PDI completion takes
effect in the cycle in which port B grants the last-byte access. A
frame-side completion sets pending and is applied at the end of the frame.

==================  ==========================================================
Completion          Effect
==================  ==========================================================
mailbox write       full becomes 1
mailbox read        full becomes 0
three-buffer write  the written buffer becomes the spare buffer, the old spare
                    becomes the write buffer, and new data is set
three-buffer read   none, the read buffer stays with the reader
==================  ==========================================================

At the end of every processed frame the following happens, in this order:

* When the frame ended good and pending is set, the frame-side completion is
  applied.
* Pending is cleared, so a completion of a bad frame is dropped.
* When the frame did not end good, the frame side is no longer open.

A frame side that is open at the end of a good frame stays open, so the
frame side can open a buffer in one frame and complete it in a later one.
After a dropped mailbox write the mailbox stays empty, and after a dropped
mailbox read it stays full, so the master repeats the access.

6.5 Status and events
---------------------

The status byte (+5) holds the bits in the following table.

=====  ========================================================================
Bit    Meaning
=====  ========================================================================
0      write event, set by every write completion, cleared when the reader
       is granted a first-byte access
1      read event, set by every read completion and by the last-byte read of
       a three-buffer reader, cleared when the writer is granted a first-byte
       access
3      mailbox full
5:4    three-buffer, index of the buffer with the newest complete data, 3
       when no buffer has been completed since the last reset of the state;
       3 in mailbox mode and while the SyncManager is disabled
6      the reader is open
7      the writer is open
=====  ========================================================================

A frame-side three-buffer read sets bit 1 at the end of the frame when the
frame ended good. The PDI-side event of SyncManager n (AL event bit 8+n) is
bit 0 when the PDI is the reader and bit 1 when the PDI is the writer, gated
by the AL event enable (+4 bit 5). The frame-side event (ECAT event bit 4+n,
n below 8) is bit 0 when the frame side is the reader and bit 1 when it is
the writer, gated by the ECAT event enable (+4 bit 4).

6.6 Repeat
----------

The repeat handshake recovers a mailbox message that was lost after the
slave released it. The master toggles the repeat request (+6 bit 1). The
commit of the toggle sets AL event bit 4 and changes no buffer state. The
firmware writes its last message again when the mailbox is empty, or leaves
it when the mailbox is still full, and then sets the repeat acknowledge (+7
bit 1) equal to the repeat request. The master reads +7 to see the
acknowledge and then reads the mailbox again.

6.7 Deactivation and configuration changes
------------------------------------------

Setting PDI control bit 0 (+7) deactivates the SyncManager. While it is
deactivated, every access to its range by either side is refused. The
deactivation resets the buffer state to its reset values (full 0, buffers 0,
1 and 2, new data 0, both sides idle, status bits 5:4 at 3) and drops a
pending frame-side completion. Clearing the bit makes the SyncManager active
again from that state.

A commit that changes bytes +0 to +4 or bit 0 of byte +6 resets the buffer
state in the same way. A SyncManager that is inactive (4.13) guards nothing,
and its range is plain memory.

6.8 Protocol model findings
---------------------------

This subsection holds the rules that the protocol models (model/, described
in doc/protocol_models.rst) settle. The message model covers one
SyncManager with two-byte buffers and the pipeline model covers the
processing unit schedule against port B. The rules that each model holds as
its corrected case are listed in the following table. They are included in
the rules above, and the runs and any later findings are recorded in
doc/protocol_models.rst.

========  =====================================================================
Stated    Rule
========  =====================================================================
6.3       a first-byte access is refused while a frame-side completion is
          pending
6.4       a bad frame closes the frame-side buffer
6.7       deactivation drops a pending frame-side completion
6.3       a reader restarting at the first byte takes the newest buffer
7.4       rmw_lock is held until the write reaches the block
5.2       accesses of one logical byte to one physical byte are merged
6.4       a port B completion is applied when port B grants the access
7.3       the write bypass matches on the byte, not on the word
========  =====================================================================

7 Process Memory
================

7.1 Organization
----------------

The process memory covers the whole 16-bit ESC address space with 64 KB in
32 DP16KD blocks in 2048 x 9 mode. The blocks form four byte lanes by eight
banks. Byte address bits 1:0 select the lane, bits 15:13 the bank and bits
12:2 the word in the block. Addresses 0x0000 to 0x0FFF are decoded to the
registers where a register is implemented (4.2), and the memory under the
register window holds every other byte of that window.

7.2 Parity
----------

Every byte carries even parity in its ninth bit, so the nine bits hold an
even number of ones. Parity is generated on every write and checked on every
read. Configuration loads zero data with zero parity.

A parity error on a frame-side read is handled as follows. The byte's read
bits are not replaced (3.4, 5.3), a read-modify-write of that byte is not
written, the datagram is not counted by this slave (3.3) and the processing
unit error counter increments once for the datagram. A parity error on a PDI
read returns the stored data and increments the PDI error counter once for
the access. A parity error on an io_engine read makes io_engine skip that
output record (12.4) and increments the PDI error counter. The stored byte
keeps its bad parity until it is written again.

7.3 Port A schedule
-------------------

Port A serves the frame side at one byte per access, with the fixed read
latency of five cycles given in doc/microarchitecture.rst 3.5. Each data byte
has eight port A slots. Cycles 0 to 3 carry the reads of physical accesses
0 to 3 of the byte, and cycles 4 to 7 carry the writes of physical accesses
0 to 3 of the previous byte. A read whose byte has a write of the previous
byte still to come takes its data from that write (write bypass). The bypass
matches on the byte address, so a write to another byte of the same word is
not taken. Seen from outside, port A therefore behaves as if every access of
a byte were done at once, in byte order.

7.4 Port B and collisions
-------------------------

Port B is 32 bits wide and serves the PDI bridge and io_engine. Port A never
waits. Port B waits one cycle, without accepting, in every cycle in which
its word is reached by a port A access at the blocks while either access
writes, because the cross-port result of a DP16KD is undefined. It also
waits while its word matches a valid rmw_lock_word, which epu holds from
the read of a read-modify-write until that write has reached the block.

The outcome seen by both sides is that every frame-side byte access,
read-modify-write included, is atomic. A PDI access to the same word is
ordered wholly before or wholly after it, and a PDI write can never fall
between the read and the write of a partial frame-side write. Which of the
two orders occurs for accesses in the same few cycles is free, and tests
must accept both.

8 Ports, Ring and Loop Control
==============================

8.1 Ring order
--------------

The ring follows the standard four-port order: port 0, processing unit, port
3, port 1, port 2, and back to port 0 ([ECATFPGA] 2.5). The stream received
at a port goes to the next element in that order. A closed port is skipped.
Its TX sends nothing, its RX stream is dropped, and the stream that would
have gone to its TX continues to the next element. When port 0 is closed the
stream returning from the last open port of 3, 1 and 2 enters the processing
unit. When every port is closed the processing unit input is idle and its
output is dropped. Each TX port has exactly one source at a time, so no
frame is ever queued.

8.2 Port state
--------------

Each port has a state port_up. It becomes 1 once LINK is high (active high,
after its synchronizer), RX_CLK and TX_CLK are running, and all three have
held without interruption for the set time of 100 us, and both data paths
are out of reset. A clock counts as stopped when its clock-presence toggle
has not changed for 20 core cycles (five nibble times). port_up falls at
once when LINK goes low or a clock stops. Every fall of port_up increments
the lost link counter of the port.

When port_up falls, the frame in flight on the port is cut at the TX that
loses its source, the ring skips the port between frames as 8.4 gives, and
the RX and TX data paths of the port are held in reset. A data path leaves
reset after its clock has run for 64 of its own cycles, and the TX path then
measures its phase while idle before tx_ready is set. The set time starts
again at every interruption. At power-up every port is down and follows the
same rule.

A port whose RX path leaves reset in the middle of a frame on the wire
ignores the rest of that frame and delivers nibbles from the next RX_DV
rising edge.

8.3 Loop control
----------------

The loop setting of each port comes from DL control (4.5) and decides
whether the port is open, as the following table gives.

=======  ============  =======================================================
Setting  Name          Port is open
=======  ============  =======================================================
0        auto          while port_up is 1
1        auto close    from the last rise of port_up that was followed by a
                       good frame received at the port, or by a committed
                       write of 1 to its loop setting, until port_up falls
2        always open   always, frames sent to a port without link are lost
3        always        never
         closed
=======  ============  =======================================================

A closed port keeps checking what it receives, so its counters keep
counting and a good frame can open a port in auto close. At reset every
port is in auto.

8.4 Loop changes
----------------

A change of the open state never cuts or splits a frame, except when port_up
falls. A TX takes a new source only while it is not sending and no frame is
routed to it. The processing unit input takes a new source only between
frames. A stream that changes its route starts at the next frame start of
that stream. Frames that arrive at a port whose route is changing are
delivered whole to the old route or whole to the new one, never in part.

8.5 Circulating frames and quiet time
-------------------------------------

When a link breaks, the segment behind it may hold frames that circulate
for ever, because no master removes them ([ECATFPGA] 2.10.1, [DL] clause on
circulating frames). While port 0 is closed, the processing unit acts on
the C bit of the first datagram of every EtherCAT frame it processes:

* A frame whose C bit is 0 leaves with the C bit set.
* A frame whose C bit is 1 is destroyed by a cut at byte 8 of its first
  datagram header, and the quiet time starts.

While port 0 is open, the C bit passes unchanged and starts nothing.

Destroying a frame by its FCS alone is not enough. The C bit sits in byte 7
of the first datagram header, 31 bytes after the start of the preamble
without a VLAN tag, so those bytes and the cut tail have already left when
the C bit is seen. That fragment carries the C bit set, returns, is cut
again at the same place and would circulate for ever. The quiet time
removes it. For Q microseconds from the cycle in which the cut is raised,
with Q taken from 0x0E00, every frame whose first nibble reaches the
processing unit input is discarded (2.6). The quiet time is exactly 100 Q
core cycles long and ends early when port 0 opens. A frame that starts
before the end of the quiet time is discarded whole.

The fragment dies when it returns within the quiet time. Every frame or
fragment that returns after the quiet time must have left the processing
unit before the cut, so when Q is at least the longest round trip of the
ring, nothing that circulated can come back. The round trip is bounded as
follows, for a segment of N slaves behind this slave, with every link at
most 100 m long.

==========================================  ========================  ========
Term                                        Per link traversal        Bound
==========================================  ========================  ========
cable, 5 ns/m ([ECATFPGA] 4.4.3.3)          100 m                     500 ns
PHY transmit, [802.3] clause 24 maximum     one PHY                   140 ns
PHY receive, [802.3] clause 24 maximum      one PHY                   320 ns
ESC delay, processing limit of 10.1         one ESC                   360 ns
Total                                                                 1320 ns
==========================================  ========================  ========

A segment of N slaves holds N links, and each is traversed twice, so the
round trip is at most 2 x 1320 ns x N = 2.64 us x N, plus the 360 ns of this
slave. The reset value of 1000 us covers N up to 378. The specification's
limit is therefore 378 slaves behind any slave whose port 0 may close, with
links of up to 100 m and every ESC within the delay limits of this
specification. A larger ring needs a larger Q. The cost of the quiet time is
that frames reaching a slave with port 0 closed are lost for Q after each
destroyed frame, which only happens while the master is cut off anyway.

9 Error Handling
================

9.1 Receive checks
------------------

Every port checks every frame it receives, whether the port is open or
closed, whether the frame is processed or forwarded ([ECATFPGA] 2.10.2, [DL]
clause on error detection). A frame starts at the rise of RX_DV and ends at
its fall. The checks, the action taken and the counter that counts each
error are given in 9.2. A frame is counted at most once in the invalid frame
counter of a port, however many of its checks fail.

9.2 Error table
---------------

The errors are listed in the following table. Every counter is 8 bits wide
and saturating (4.8).

===========  ========================  ========================================
Register     Counter                   Error and action
===========  ========================  ========================================
0x0300 + 2p  invalid frame, port p     FCS wrong and not marked, frame passed
                                       on
0x0308 + p   forwarded RX error,       FCS marked (9.3), frame passed on
             port p
0x0300 + 2p  invalid frame, port p     short frame, fewer than 64 bytes,
                                       passed on
0x0300 + 2p  invalid frame, port p     long frame, cut by the receiving port
                                       at byte 1522
0x0300 + 2p  invalid frame, port p     odd number of nibbles, passed on
0x0300 + 2p  invalid frame, port p     invalid preamble (2.5), passed on
0x0301 + 2p  RX error, port p          RX_ER while RX_DV is high, frame cut by
                                       the receiving port at that nibble
0x0301 + 2p  RX error, port p          elastic buffer empty or full at a slot
                                       inside a frame, frame cut at once
0x0310 + p   lost link, port p         loss of link, or RX_CLK or TX_CLK
                                       stopped for 20 core cycles, frame in
                                       flight cut and port closed
0x030C       processing unit error     truncated frame, frame longer than its
                                       headers, odd nibble count at the
                                       processing unit, inconsistent chain
0x030C       processing unit error     FMMU overflow or frame-side parity
                                       error, once per datagram
none         none                      circulating frame destroyed or
                                       discarded
0x030D       PDI error                 PDI access with a refused byte, PDI or
                                       io_engine parity error
===========  ========================  ========================================

A frame that the receiving port cuts for RX_ER or for an elastic buffer
fault is counted only in its RX error counter, not in its invalid frame
counter. A marked frame that is also short, long, of an odd nibble count or
of an invalid preamble is counted once, in the invalid frame counter, and
not in the forwarded RX error counter. A forwarded frame is passed on
unchanged, so a frame with a bad FCS is counted at every port it enters.

9.3 Marked frames
-----------------

A frame is marked when its received FCS equals the correct FCS of the bytes
before it with either all 32 bits inverted or only the last nibble sent
(FCS bits 31:28) inverted. The first form comes from a cut (2.6) and the
second from a processed frame whose input FCS was wrong (2.4). A receiver
sees a marked frame as a CRC register that ends at one of two fixed values
other than the good residue, so the check needs no extra state.

A marked frame was already counted where the error was found, so later ports
count it as a forwarded error. Forwarded frames are never marked, because
the forwarding path has a latency of two core cycles and cannot change a
nibble after the frame end is known. An error on a link in the return
direction is therefore counted as an invalid frame at every port the frame
enters until a processing unit marks it.

9.4 Resulting behaviour
-----------------------

No error stalls the core or the ring. A frame in error is passed on,
marked or cut, and every later frame is handled normally. A register write
or SyncManager completion of a frame without a good FCS is never applied,
and plain memory writes of such a frame stay (3.6).

10 Delays
=========

10.1 Definitions and limits
---------------------------

The processing delay is the time from the RX_CLK edge at which the RX input
register samples a nibble at port 0 to the TX_CLK edge at which the PHY
samples the same nibble at the TX pins of the port that the processing unit
output leaves by. The forwarding delay is defined the same way for a nibble
that passes from one port to another without the processing unit. Both are
measured at the FPGA pins, so the PHY delays are outside them.

The limits are the specification's:

* processing delay at most 360 ns for every nibble of every frame,
* forwarding delay at most 320 ns for every nibble of every frame,
* the mean delay after any power-up or link-up within 40 ns (one nibble
  time) of the mean after any other.

10.2 Budget
-----------

The delay of a nibble is made of the steps in the following table, in
nanoseconds. TX_CLK is locked to the oscillator, so TX edges keep a fixed
place on the core cycle grid, and the rounding to the slot grid is 0 to 30
ns in 10 ns steps.

================================================  =======  =======  =======  =======
Step                                              Fwd min  Fwd max  Prc min  Prc max
================================================  =======  =======  =======  =======
RX edge to nibble captured in the core            25       35       25       35
Elastic margin, one nibble                        40       40       40       40
Rounding to the destination slot grid             0        30       0        30
Ring switch and TX pipeline, 2 cycles             20       20       20       20
Processing unit pipeline, 12 cycles               0        0        120      120
Holding register to TX output register edge       15       25       15       25
TX output register edge to PHY sampling edge      40       40       40       40
Total                                             140      190      260      310
Limit                                                      320               360
================================================  =======  =======  =======  =======

The first row holds the RX input registers in the I/O cells, which serve as
the nibble hold register, with the toggle flipping on the same RX_CLK edge.
The toggle passes two synchronizer flip-flops and the capture register takes
the held nibble on the next core edge, which lies 20 to 30 ns after the RX
edge, plus about 5 ns of RX_CLK insertion and toggle routing. A separate
hold register loaded from the input register would change one RX_CLK period
later and put this row at 60 to 70 ns, so it is not used. The holding
register row spans the 10 ns uncertainty of the measured TX phase, because
the core updates the holding register at the cycle midway between two TX
edges as measured to the nearest core cycle. The margins are 130 ns
forwarding and 50 ns processing.

10.3 Repeatability
------------------

The RX elastic buffer starts reading a frame at the first cycle of the read
phase that lies at least RX_START_CYCLES after the first nibble of the frame
reached the core (doc/microarchitecture.rst 2.3). From there the ring, the
processing unit and the TX step exactly four core cycles per nibble. Within
one link the delay of a frame varies with the phase of the remote clock
against the core grid, by the capture spread and the rounding, over 40 ns.
The remote clock drifts against the core, so over many frames the phases are
spread evenly and the mean is set by the fixed pipeline. The only term fixed
at link-up is the measured TX phase, which moves the mean by at most 10 ns
between link-ups. The mean therefore repeats within 10 ns, inside the 40 ns
limit.

The start is set by counting core cycles from the first nibble, never by a
fill level. A fill level is known only in whole nibbles, 40 ns apart, and is
seen through a synchronizer whose result can differ by one at the threshold.
A level-based start would settle on one of two nibbles at each link-up and
hold that choice for the life of the link, which moves the mean by a full
nibble between link-ups and uses the whole 40 ns allowance before any other
term. A count from the first nibble ties the start to the 10 ns core grid
for every frame, so no state survives from one frame or link-up to the next.
For the same reason the RX FIFO size field of DL control has no effect.

10.4 Node budget with PHYs
--------------------------

The delay that a node adds on the cable is its processing or forwarding
delay plus one PHY receive and one PHY transmit delay ([ECATFPGA] 4.3.4.2).
The PHY figures are not part of this design and are assumed as the
following table gives.

=========================================  ========  ========  ================
Figure                                     Receive   Transmit  Source
=========================================  ========  ========  ================
[802.3] clause 24 maximum, assumed         320 ns    140 ns    [ECATFPGA]
                                                               4.4.3.2
usual EtherCAT PHY worst case, assumed     220 ns    90 ns     [ECATFPGA]
                                                               4.4.3.2
=========================================  ========  ========  ================

The MII signal timing at the pins follows [802.3] clause 22, which is
assumed at 10 ns setup and 10 ns hold for RX signals at the FPGA and 15 ns
setup and 0 ns hold for TX signals at the PHY. doc/timing_budget.rst holds
the pin-level budget. The node delays that follow are listed in the
table below.

The columns give the node delay with the usual EtherCAT PHY at the limits
of 10.1, with the [802.3] PHY maxima at the same limits, and with the usual
EtherCAT PHY at the design maxima of 10.2.

=====================================  =============  =============  =============
Node delay, MDI to MDI                 EtherCAT PHY   802.3 PHY      Design
=====================================  =============  =============  =============
processing (PHY RX + ESC + PHY TX)     670 ns         820 ns         620 ns
forwarding (PHY RX + ESC + PHY TX)     630 ns         780 ns         500 ns
one node in a line, both directions    1300 ns        1600 ns        1120 ns
=====================================  =============  =============  =============

11 Distributed Clocks
=====================

The distributed clock unit is specified here and is not built in this
release. Until it is present, 0x0900 to 0x09FF is plain memory.

11.1 Local time and system time
-------------------------------

Local time is a 64-bit count of nanoseconds that gains 10 every core cycle.
The drift loop makes it gain 9 or 11 on chosen cycles. System time is local
time plus the system time offset (0x0920), and it is the time that every
capture, compare and read uses ([ECATFPGA] 2.9, [DL] clause on distributed
clocks). The time register is updated by a single 64-bit add. Wherever an add
or compare is split into registered halves, the upper half takes its carry
one cycle late, so every capture and compare uses an aligned copy in which
the low half is delayed one cycle to match. A value captured in the cycle
after the low half wraps is therefore never 2^32 ns early.

11.2 Receive times
------------------

Each port records, for every frame it receives, the local time of the first
preamble nibble. The recorded value is the local time of the core cycle in
which the first nibble is captured, minus the fixed 30 ns from the RX edge to
the capture, plus the slot rounding of 11.3.

Each port RX path walks the datagram headers of every frame it receives and
marks a frame that holds a BWR to 0x0900, or an FPWR to 0x0900 whose ADP
equals the committed station address. When a marked frame ends good at that
port, its start time becomes the port receive time (0x0900 + 4p, low 32
bits). The frame returns at ports 1 to 3 anywhere from before to long after
it ends at port 0, behind other frames, so each port keeps the start time of
its own marked frame and never copies the latest frame start. The processing
unit receive time (0x0918) is the 64-bit start time of the same frame at the
port by which it entered the processing unit, committed at that frame's good
end. Other commands to 0x0900 do not latch receive times.

11.3 Slot correction
--------------------

Every receive time is corrected by the rounding that the controller applied
to that frame. The elastic buffer of the receiving port starts the frame on
the slot grid of its destination, rounded up by r of 0, 10, 20 or 30 ns, and
the receive time stored for the frame is increased by that r. The correction
is mandatory for port receive times, for the processing unit receive time
and for the receive time that the drift loop uses (11.4). The rounding of
each port for the frame that set its receive time is also reported in
0x0938 + p, in nanoseconds.

With the correction, every receive time refers to the instant at which the
frame takes its place on the slot grid. From that instant the processing and
forwarding delays of the slave are constant for the life of a link. Without
it the processing delay of each frame lies anywhere from 260 to 310 ns, and
the master cannot tell the parts apart.

The following derivation shows what the correction removes and what is
left. Take slave A with slave B behind its port 1, a link delay l each way,
and constant delays P from a corrected receive time to the departure. Let u
be the time from the RX pin edge to the slot instant at a receiving port,
which lies in a 40 ns window set by the phase of the remote TX clock against
the local slot grid. A latch frame gives at A

    t'(A1) - t'(A0) = P(A) + 2 l + u(B0) + P(B) + u(A1)

and the true delay from the slot instant at A to the one at B is

    P(A) + l + u(B0).

A master that splits the loop evenly is wrong by (u(A1) - u(B0)) / 2, which
reaches 20 ns. When neighbouring clocks are 0, 40 or 80 ppm apart and
latch telegrams come every 1 ms, the phase moves by a whole slot or not at
all between telegrams, so every telegram sees the same u, and the mean of
many telegrams keeps the same error. The correction alone therefore turns the
static error of (P(B) - P(A)) / 2, up to 25 ns, into a static link asymmetry
of the same size. The rounding part of u is known to each slave and is
reported in 0x0938 + p, so a master that subtracts (r(A1) - r(B0)) / 2 from
each link is left only with the capture part of u, which lies within 10 ns
at each end. doc/interface.rst states this condition for the master, and the
budget of 11.7 assumes it.

11.4 Drift compensation
-----------------------

The master sends the system time of the reference clock with an ARMW or FRMW
to 0x0910. The reference slave reads its system time at its corrected
processing unit receive time of that frame. Every other slave does not write
0x0910 but compares the received value plus the system time delay (0x0928)
with its own system time at its corrected processing unit receive time of
the same frame. The signed difference is stored in 0x092C (bit 31 sign, 1
when local time is ahead, bits 30:0 magnitude, saturating) and drives the
drift loop. The loop is a proportional-integral filter that sets on which
cycles local time gains 9 or 11 instead of 10, so local time never steps by
more than 1 ns per cycle. The comparison is made only when the frame ends
good.

A write to 0x0910 by any command other than ARMW and FRMW, committed at the
frame end, sets local time so that system time equals the written value and
clears the drift loop state.

11.5 SYNC and LATCH
-------------------

SYNC0 and SYNC1 are generated when system time reaches the start time
(0x0990) and then every cycle time (0x09A0, 0x09A4) after it. SYNC1 follows
SYNC0 by the SYNC1 cycle time when that is not 0. A pulse lasts the pulse
length of 0x0982 in units of 10 ns, and 0 gives an acknowledged mode in
which the pulse stays until the PDI reads the SYNC status (0x098E, 0x098F).
Each pulse sets AL event bit 2 or 3. The pin changes at the core cycle at
which the aligned system time is at or past the compare value, so a SYNC
edge lies 0 to 10 ns after its nominal time.

LATCH0 and LATCH1 pass a two flip-flop synchronizer. An edge is timestamped
with the aligned system time of the cycle in which it is seen, minus the
fixed 20 ns of the synchronizer, and stored in the positive or negative edge
register of that input. The latch control registers (0x09A8, 0x09A9) choose
single or continuous mode per edge. Every stored edge sets the latch status
bit (0x09AE, 0x09AF), ECAT event bit 0 and AL event bit 1.

11.6 Register map
-----------------

The distributed clock registers follow the standard ESC layout and are
listed in the following table. The ECAT side writes at the commit, and the
PDI side reads every register and writes none except where noted.

======  ====  ============================================  ==========  ======
Addr.   Size  Register                                      ECAT        PDI
======  ====  ============================================  ==========  ======
0x0900  4     receive time port 0, a write latches          R/W commit  R
              (11.2)
0x0904  4     receive time port 1                           R           R
0x0908  4     receive time port 2                           R           R
0x090C  4     receive time port 3                           R           R
0x0910  8     system time, read or drift compare (11.4)     R/W commit  R
0x0918  8     receive time processing unit                  R           R
0x0920  8     system time offset                            R/W commit  R
0x0928  4     system time delay                             R/W commit  R
0x092C  4     system time difference                        R           R
0x0930  2     speed counter start                           R/W commit  R
0x0932  2     speed counter difference                      R           R
0x0934  1     system time difference filter depth           R/W commit  R
0x0935  1     speed counter filter depth                    R/W commit  R
0x0938  4     receive slot rounding, port 0 to 3, in ns     R           R
0x0980  1     cyclic unit control                           R/W commit  R
0x0981  1     activation, bit 0 cyclic, bit 1 SYNC0, bit 2  R/W commit  R
              SYNC1
0x0982  2     pulse length of SYNC signals                  R           R
0x098E  1     SYNC0 status, cleared by a PDI read           R           R
0x098F  1     SYNC1 status, cleared by a PDI read           R           R
0x0990  8     start time, then next SYNC0 time              R/W commit  R
0x0998  8     next SYNC1 time                               R           R
0x09A0  4     SYNC0 cycle time                              R/W commit  R
0x09A4  4     SYNC1 cycle time                              R/W commit  R
0x09A8  1     latch0 control                                R/W commit  R
0x09A9  1     latch1 control                                R/W commit  R
0x09AE  1     latch0 status                                 R           R
0x09AF  1     latch1 status                                 R           R
0x09B0  8     latch0 time positive edge                     R           R
0x09B8  8     latch0 time negative edge                     R           R
0x09C0  8     latch1 time positive edge                     R           R
0x09C8  8     latch1 time negative edge                     R           R
======  ====  ============================================  ==========  ======

The pulse length at 0x0982 is written by the firmware from the SII EEPROM
through the PDI. Register 0x0938 is specific to this terminal and is plain
memory on other slaves.

11.7 Error budget
-----------------

Local system time must track a reference that drifts 100 ppm to within 20
ns once compensation settles. With the slot correction of 11.3 and a master
that applies the reported rounding and takes the delay as the mean of at
least 16 latch telegrams, the terms in the following table remain. Each is
the worst case, and they are added without credit for averaging.

==============================================================  ========
Term                                                            Bound
==============================================================  ========
capture part of u at the two ends of a link, halved             5 ns
TX holding register phase of two slaves, halved difference      5 ns
local time resolution of 10 ns at the compare                   5 ns
drift loop step of 1 ns per cycle                               1 ns
drift loop residual at 100 ppm after settling, 1 ms telegrams   2 ns
Total                                                           18 ns
==============================================================  ========

The drift loop residual is a design figure that the DC test must confirm.
Without the reported rounding the link term grows to 20 ns and the total to
33 ns, so the target is not met by the correction alone at 0, 40 or 80 ppm.
The tests of 15 run at those three offsets, with and without a master that
applies the rounding.

12 I/O Channels and Process Data
================================

The I/O channels and io_engine are specified here and are not built in this
release.

12.1 Channel
------------

Each of the 16 channels has inputs A, B and Z and one output. Every input
passes a two flip-flop synchronizer and a fixed four-sample filter at 100
MHz. The filtered value changes when four consecutive samples agree on the
new value, so a pulse shorter than 40 ns is ignored and the filtered edge
lies 60 ns after the pin edge.

The channel keeps a 32-bit quadrature count with four counts per encoder
period. A change of A alone or B alone counts +1 when A leads B and -1 when
B leads A. A change of A and B in the same sample is not counted and sets
the quadrature error flag. The count wraps modulo 2^32.

On every rising edge of the filtered Z the channel latches the count, as
updated in the same cycle, and the aligned system time of that cycle minus
60 ns. The latch becomes an event in the channel event FIFO.

12.2 Event FIFO and sequence numbers
------------------------------------

The event FIFO holds 512 entries of 72 bits. An entry holds the 32-bit
latched count, the low 40 bits of the latch time and an 8-bit sequence
number kept beside it. Sequence numbers run from 1 to 255 and then wrap to
1, and 0 means "no event".

Events are never lost between the FIFO and the master. The oldest entry (the
head) is repeated in every input record until the master acknowledges its
sequence number in the output record. The head is popped when an output
record is applied whose acknowledge equals the head sequence number, and
the next entry then appears in the next input record. An acknowledge that
does not equal the head sequence number is ignored. A latch that finds the
FIFO full is dropped and sets the overflow flag. The flag stays set until an
output record with its clear bit set is applied, so the master always learns
that events were lost.

A reader extends the 40-bit time t40 to 64 bits with the current system time
T by

    T64 = T - ((T - t40) modulo 2^40)

which is exact while the event is younger than 2^40 ns, about 18 minutes.

12.3 Records
------------

io_engine writes one 16-byte input record per channel into the buffer of
SyncManager 3 and reads one 4-byte output record per channel from the
buffer of SyncManager 2. Records are placed in channel order, so channel c
starts at 16c in the input buffer and at 4c in the output buffer. io_engine
runs only while SyncManager 3 is an active three-buffer SyncManager with the
master reading and B at least 256, and SyncManager 2 is an active
three-buffer SyncManager with the master writing and B at least 64. The
input record is laid out as the following table gives.

======  ====  =================================================================
Offset  Size  Content
======  ====  =================================================================
0       4     quadrature count at the record time
4       4     latched count of the head event
8       5     low 40 bits of the latch time of the head event
13      1     sequence number of the head event, 0 when the FIFO is empty
14      1     status: bit 0 event valid, bit 1 overflow, bit 2 quadrature
              error, bits 3 to 5 filtered A, B and Z, bit 6 output state
15      1     number of events in the FIFO, saturating at 255
======  ====  =================================================================

The output record is laid out as the following table gives.

======  ====  =================================================================
Offset  Size  Content
======  ====  =================================================================
0       1     bit 0 output value, bit 1 clear overflow, bit 2 clear
              quadrature error
1       1     acknowledged sequence number
2       2     reserved, ignored
======  ====  =================================================================

io_engine also writes every input record to 0xFE00 + 16c and every applied
output record to 0xFF00 + 4c, as plain memory, so the firmware can serve the
channel objects (13.6) without taking a SyncManager buffer.

12.4 io_engine timing
---------------------

io_engine reads the output buffer as soon as the frame side completes the
SyncManager 2 buffer in a good frame, as a PDI-side reader through port B.
Without distributed clocks the outputs change when that read ends. With
distributed clocks (SYNC0 active in 0x0981) the value waits in a staging
register and is loaded to the pins on the next SYNC0. A record with a parity
error is skipped, so the outputs and the staging register keep their state.

io_engine writes all input records through port B into the SyncManager 3
buffer at each SYNC0 with distributed clocks, or at each frame start at the
processing unit input without them. The record time is the start of that
write.

12.5 Safe value
---------------

Every output is at its safe value 0 unless both of the following hold:

* the firmware has set the OP enable, which is AL status bits 3:0 equal to 8
  (OP),
* the process data watchdog is running (4.9).

When either condition drops, when the CPU domain is reset or when the PDI
watchdog expires, every output goes to 0 and the staging register is cleared
in the same clk_core cycle. Every signal of this rule is in clk_core. A
reset of the CPU domain sets AL status to INIT (4.6), so the OP enable stays
off until the restarted firmware sets it again. An output record applied
while the outputs are held safe updates nothing.

13 CPU Subsystem
================

The CPU subsystem is specified here and is not built in this release.

13.1 Memory map
---------------

The core is RV32IM with machine mode only, in clk_cpu at 50 MHz. Its memory
map is listed in the following table.

===========================  =====================================================
Range                        Content
===========================  =====================================================
0x0000_0000 to 0x0001_FFFF   RAM, 128 KB, instruction fetch and data
0x1000_0000 to 0x1000_FFFF   ESC address space through the PDI bridge
0x2000_0000 to 0x2000_00FF   timer (mtime, mtimecmp), interrupt pending and
                             enable, PDI bridge status
===========================  =====================================================

The protected image occupies the RAM from address 0 to PROTECT_END, which
the build sets from the end of the load copy of initialized data, rounded up
to 256 bytes. The data port cannot write the protected image. A store into it
is dropped and raises a store access fault.

13.2 PDI bridge
---------------

The PDI bridge carries one 32-bit access at a time to port B, with a
four-phase request and acknowledge handshake in which each direction passes
two flip-flops and the address, byte enables and data are held stable across
the crossing. The CPU waits until the access ends. A word load reads four
bytes. A byte or halfword store writes its bytes with byte enables, and a
byte or halfword load reads the whole word. Accesses must be word-aligned,
and an unaligned one raises an access fault.

An access goes through the SyncManager check of port B like every PDI access
(6.1). While clk_core is in reset the bridge refuses every request at once.
A refused access returns 0 on a read, writes nothing and sets the refused
bit of the PDI bridge status.

13.3 Interrupts
---------------

The machine external interrupt is requested while the AL event request AND
the AL event mask is not zero (4.7). It reaches clk_cpu through a two
flip-flop synchronizer. The machine timer interrupt is the standard mtime
and mtimecmp comparison at 1 MHz.

13.4 EEPROM and MDIO access
---------------------------

The EEPROM and MDIO masters are in clk_core at 0x0500 and 0x0510, so both
the master and the firmware use them through their registers (4.10, 4.11).
At start the firmware offers nothing and waits for the master to offer the
EEPROM through 0x0500 bit 0. It then takes the EEPROM with 0x0501 bit 0,
loads the station alias, the identity and the SYNC pulse length, and hands
the EEPROM back by clearing 0x0501 bit 0.

13.5 EtherCAT state machine
---------------------------

The firmware runs the EtherCAT state machine ([ECATFPGA] 2.11, [DL] clause
on the application layer interface). On every AL control event it reads AL
control, which clears the event, and answers by writing AL status and AL
status code within 1 ms. The accepted transitions and their checks are
listed in the following table. Every other requested change is refused.

==============================  ===============================================
Transition                      Check
==============================  ===============================================
any state to INIT               none
INIT to PRE-OP                  SyncManagers 0 and 1 are valid mailboxes
INIT to BOOT                    SyncManagers 0 and 1 are valid mailboxes
PRE-OP to SAFE-OP               SyncManagers 2 and 3 fit the records (12.3)
SAFE-OP to OP                   at least one SyncManager 2 completion since
                                entering SAFE-OP
OP to SAFE-OP                   none
OP to PRE-OP                    none
SAFE-OP to PRE-OP               none
BOOT to INIT                    none
==============================  ===============================================

A refused change leaves the state as it is, sets the error indication (AL
status bit 4) and writes the code to AL status code. The codes are 0x0011
invalid requested state change, 0x0012 unknown requested state, 0x0016
invalid mailbox configuration, 0x001D invalid output configuration, 0x001E
invalid input configuration, 0x0019 no valid outputs and 0x001B process data
watchdog. While the error indication is set, a request without the error
acknowledge bit is ignored. A request with it clears the indication and the
code and is then handled as any request. When the process data watchdog
expires in OP, the firmware changes to SAFE-OP with the error indication and
code 0x001B. BOOT serves no bootstrap protocol in this release, and mailbox
requests in BOOT are answered with a mailbox error.

13.6 CoE SDO server
-------------------

The firmware serves CoE SDO requests through the mailboxes of SyncManager 0
(master to slave) and SyncManager 1 (slave to master) in PRE-OP, SAFE-OP and
OP. It serves expedited and normal upload and expedited download. Segmented
transfers are answered with abort code 0x05040001. The object dictionary is
listed in the following table.

============  =======================  ========  ==============================
Index         Object                   Access    Value
============  =======================  ========  ==============================
0x1000        device type              RO        0x00001389
0x1008        device name              RO        "floe-esc"
0x1018        identity, 4 entries      RO        vendor, product, revision and
                                                 serial from the SII EEPROM
0x1C00        SyncManager types        RO        1, 2, 3, 4
0x1C12        RxPDO assignment         RO        one entry, 0x1600
0x1C13        TxPDO assignment         RO        one entry, 0x1A00
0x6000 + c    channel c inputs         RO        count, status, event count,
                                                 event time, sequence number
0x7000 + c    channel c outputs        RO        output value, acknowledge
============  =======================  ========  ==============================

The record layouts of 12.3 are fixed, so the PDO mapping objects are not in
the dictionary. The channel objects are read from the copies at 0xFE00 and
0xFF00 (12.3). A missing index is answered with abort code 0x06020000, a
missing subindex with 0x06090011 and a write to a read-only entry with
0x06010002.

13.7 Protected image and CPU reset
----------------------------------

The firmware image exists only in the EBR initial contents. The start-up code
copies initialized data from its load copy and clears the rest on every
reset, and the load copy lies in the protected image, so a CPU reset always
restarts from a clean image.

A CPU reset must not corrupt the RAM. Every register that drives the CPU RAM
is reset synchronously to clk_cpu. The RAM clock enables and write enables
are dropped one clk_cpu cycle before the reset is asserted and restored one
cycle after it is released, so no RAM port sees a change of address, data or
enable in a cycle in which it can write.

14 Resets
=========

14.1 Domains
------------

Each clock domain has its own reset, asserted asynchronously and released
synchronously to its own clock. The reset pin and PLL lock reset clk_core
and clk_cpu together. The effect of a reset of each domain alone is listed
in the following table.

===========  ==================================================================
Domain       Effect of its reset alone
===========  ==================================================================
clk_core     Every register, counter, SyncManager state, FMMU, event FIFO and
             DC value returns to its reset value. Process memory and user RAM
             keep their content. Every port is closed and must meet the set
             time again. Outputs are 0. The EEPROM and MDIO masters abandon
             a transfer, and the EEPROM master starts its next command with
             nine SCL clocks to free the bus. The PDI bridge refuses every
             request. The CPU keeps running.
clk_cpu      The CPU restarts from a clean image (13.7). AL status becomes
             INIT and the outputs fall to 0 (12.5). An access that the core
             side of the PDI bridge has accepted is completed there whole and
             its acknowledge is dropped. The EEPROM and MDIO ownership bits
             stay as they are.
rx_clk[p]    The RX data path of port p delivers no nibbles. A frame in flight
             from port p is cut by the elastic buffer rule and counted (9.2).
             The clock-presence toggle keeps running.
tx_clk[p]    TX_EN and TXD of port p are low, so a frame on the wire ends
             early. tx_ready is 0 and the ring sends nothing to port p until
             the TX path has left reset and measured its phase. The
             clock-presence toggle keeps running.
===========  ==================================================================

The core holds the RX and TX data paths of a port in reset while the port is
down for loss of link or clock (8.2), so these domain resets happen in
normal operation as well as in tests.

14.2 No transfer into reset
---------------------------

No port accepts a transfer while the logic behind it is in reset. The PDI
bridge refuses requests while clk_core is in reset. A port whose RX path is
in reset delivers no nibbles to the ring. The ring gives a port nothing to
send until its TX domain has left reset and its phase is known. In the first
cycle after a reset ends, every port accepts a transfer normally, and a
frame that starts in that cycle is handled whole.

14.3 CPU reset sequence
-----------------------

A CPU reset from 0x0041, from the reset pin or from PLL lock follows the
order of 13.7. The RAM enables drop in clk_cpu cycle n, the reset is asserted
in cycle n+1, and after the release in cycle m the enables return in cycle
m+1. The reset from 0x0041 lasts 100 core cycles.

15 Test Plan
============

The rule groups of this specification and the tests that cover them are
listed in the following table. A row names the top-level tests (tb/top),
unit benches (tb/unit) and reference model cases (tests/cases/model) that
exercise it, which need not cover every item of its Test column. A row
without a test is marked not built. The units marked "not in release" are
the distributed clocks, the I/O channels, io_engine and the CPU subsystem.
Every counterexample of the protocol models becomes a test in the row of the
rule it breaks.

=====  =================================  =======================================
Ref.   Tests run                          Test
=====  =================================  =======================================
2.1    top forward, commands; model 07    frames with and without VLAN tag, every
                                          EtherType, type field and L, byte
                                          compare against the reference model
2.3    top errors; model 08               chains with every inconsistency of 2.3,
                                          cut position and counter
2.4    top errors; model 05, 08           N equal to, below and above P+4, odd
                                          nibble counts, frames of 60 and 64
                                          bytes, bad input FCS marking
2.5    top errors; model 07               non-EtherCAT frames and invalid
                                          preambles with DL control bit 0 at 0
                                          and 1
2.6    top errors; unit mii_ring          every cut reason of the table, tail
                                          value checked nibble for nibble
3.2    top commands; model 01             each command addressed and not
                                          addressed, ADP, data and WKC
3.3    top commands; model 11             WKC with refused bytes, length 0, read
                                          only registers and parity errors
3.5    not built                          IRQ field against event request and
                                          mask changes during a frame
3.6    model 05                           reads after writes in one frame, plain
                                          memory kept after a bad FCS
4.1    unit esc_regs                      frame and PDI writes to one register
                                          in one frame, commit cycle collisions,
                                          counter clear with an error in the
                                          commit cycle
4.5    not built                          DL control fields and DL status bits
                                          with link and clock changes
4.6    not built                          AL control event, AL status event, CPU
                                          reset to INIT
4.9    not built                          both watchdogs with divider changes and
                                          time 0
4.10   not built                          EEPROM ownership, commands, refusal of
                                          the non-owner, missing acknowledge
4.11   not built                          MDIO ownership, read and write, read
                                          error
4.15   top resets; unit esc_regs          ESC reset PDI sequences, broken and
                                          mixed between sides
5      top fmmu; unit fmmu_bank           FMMU bit mapping over every start and
                                          stop bit, overlapping FMMUs, merged
                                          accesses, more than four physical bytes
6      top syncman; unit sm_bank          mailbox and three-buffer on both sides,
                                          bad frame drop, repeat, deactivate,
                                          configuration change, model
                                          counterexamples
7.2    unit pmem                          injected parity errors on port A and
                                          port B
7.4    unit pmem                          port B access in every cycle of a
                                          partial frame-side write, both orders
                                          accepted
8.2    top late_links, link_loss          power-up with late links, link loss and
                                          return, RX_CLK and TX_CLK stopped mid
                                          frame and restarted, set time
8.3    top loop_ctrl, in part             every loop setting, auto close reopen by
                                          frame and by write
8.4    top loop_ctrl                      loop changes during traffic, no split
                                          frame
8.5    top circulating; model 06, 14      broken ring with circulating frames and
                                          fragments, quiet time 0, 1000 and port
                                          0 reopening during it
9      top errors; unit mii_ring          every error of 9.2 with its counter and
                                          saturation, marked frame counting
10     top delay, drift_fast              pin-to-pin delay of every nibble at
                                          +100 and -100 ppm remote and local, over
                                          many link-ups, against 10.1
11     not built, not in release          receive times with return delays before,
                                          during and long after the frame end
11.3   not built, not in release          DC tracking at 0, 40 and 80 ppm with and
                                          without a master that applies 0x0938
11.1   not built, not in release          low half starting at 0xFFFFFFF0 with
                                          captures in every cycle across the wrap
11.7   not built, not in release          100 ppm reference, system time checked
                                          at every SYNC0 after settling
12.2   not built, not in release          event FIFO with lost frames, acknowledge
                                          and overflow, time across a 2^40 wrap
12.4   not built, not in release          output pin edges against frame end and
                                          SYNC0 with PDI and mailbox traffic
12.5   not built, not in release          safe value on every dropped condition
13     not built, not in release          ESM transitions, SDO objects, PDI bridge
                                          refusal during core reset, store into
                                          the protected image
13.7   not built, not in release          CPU reset in mid-traffic after changing
                                          initialized data, clean restart
14     top resets, in part                reset of each domain alone in
                                          mid-traffic and an access in the first
                                          cycle after each reset ends
=====  =================================  =======================================

