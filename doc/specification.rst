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
fixes what is seen at the MII pins, the channel, SYNC and LATCH pins, the
EEPROM and MDIO lines, the registers and the PDI, so that a reference model
and tests can be built from it alone.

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
checked, and 2.6 gives what is sent for it. The first datagram of a frame
that is destroyed as circulating (8.5) is not checked either.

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
                                    then a cut at byte P+4. The FCS is
                                    marked as for N = P + 4 when the input
                                    bytes P to P+3 are not a correct FCS.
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
the rule, and with bit 0 at 0 it passes unchanged. A preamble whose first 16
nibbles are 0x5 is cut at its 17th nibble, so 16 nibbles 0x5 followed by 0xD
are cut at the 0xD. The receiving port counts the frame as an invalid frame
(9.1).

The type of a frame is complete with the high nibble of byte T+3. A frame
that ends before that nibble is also handled by DL control bit 0, because its
type is never known. With bit 0 at 0 it passes unchanged and without a tail,
and with bit 0 at 1 it is cut on its frame-end marker. This covers a frame
that ends inside its Ethernet header or EtherCAT header, a frame of preamble
and SFD alone and a frame that ends inside a preamble that is still valid.
The receiving port counts such a frame once as an invalid frame (9.2), and
the next port counts it again whether it arrives unchanged or cut. The
processing unit error counter does not count it.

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
first nibble of a frame, as RX_ER on that nibble gives, therefore sends the
eight tail nibbles 0xF alone. A cut on the frame-end marker appends the tail
after the last nibble of the frame. The cut positions used by this
specification are listed in the following table.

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
type never known (2.5), DL control bit 0     frame-end marker
at 1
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

A frame with no byte after the SFD, because it holds only the preamble and
SFD or because it ends inside a preamble that is still valid, is cut on its
frame-end marker only with DL control bit 0 at 1 (2.5). Its tail is then
0xFFFFFFFF, since the FCS of no bytes is 0x00000000 and a cut before the SFD
adds nothing else. A forwarded frame with no byte after the SFD passes as
received and gets no tail.

A cut on the high nibble of a byte, as RX_ER can give, comes after the low
nibble of that byte has left the processing unit. The transmitter sends that
nibble and then the zero nibble that completes the byte. The value of that
one nibble is free, either as received or as processed (read data or WKC),
and tests must accept both.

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

A datagram in which any frame-side read, the read of a read-modify-write
included, shows a parity error (7.2) is not counted at all by this slave,
neither for reading nor for writing, and the processing unit error counter is
incremented once for that datagram. The WKC is added modulo 2^16.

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
good frame. The SyncManager events of 6.5 are the exception. A frame-side
first-byte access clears them in the cycle in which it is granted, so a
later datagram of the same frame sees them cleared, and the clear stands
when the frame ends bad.

PDI writes to plain memory take effect in the cycle in which port B grants
them. PDI writes to a register and the side effects of PDI register reads
take effect in the second cycle of the port B request, which is the earliest
cycle in which port B can grant it, whether or not pmem waits.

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
0x0500         16    SII EEPROM interface          4.10        4.10      4.10
0x0510         8     MII management interface      4.11        4.11      4.11
0x0600         256   FMMU 0 to 15                  R/W commit  R         0
0x0800         128   SyncManager 0 to 15           R/W commit  R         0
0x0900         256   Distributed clocks            11.6        11.6      0
0x0E00         2     Circulating quiet time (us)   R/W commit  R/W       1000
0x0F80         128   User RAM                      R/W         R/W       none
0x1000         60K   Process memory                R/W         R/W       none
=============  ====  ============================  ==========  ========  ==========

The SyncManager status byte (+5) and PDI control byte (+7) of every
SyncManager follow 4.13 instead of the "R/W commit" of their row. The
distributed clock registers follow section 11. User RAM and process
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
A frame read of DL status clears it at the commit, as 4.7 gives.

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
event (ECAT event bit 3). A frame read of AL status clears it at the commit,
as 4.7 gives.
AL status code (0x0134) holds the code of the last error (13.5).

While the CPU domain is in reset, AL status reads 0x0001 (INIT) and AL status
code reads 0, and PDI writes to both registers are ignored. The code is
cleared because the restarted firmware has no record of the error it
reported. The CPU domain counts as in reset in every cycle in which
cpu_in_reset is 1, in the cycle after the third step of ESC reset PDI (4.15)
and in the 100 cycles after that, which cover the cycles before cpu_in_reset
rises. AL status shows INIT from the cycle after the first such cycle, so the
master sees the restart and the outputs fall to their safe value (4.9). After
the reset the values stay until the firmware writes them.

4.7 Events
----------

The ECAT event request (0x0210) is the source of the IRQ field. Its bits are
listed in the following table. Each bit reaches the IRQ field only where the
ECAT event mask (0x0200) has the same bit set.

=======  ======================================================================
Bit      Source
=======  ======================================================================
0        DC latch event (11.5), a level from the distributed clock unit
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
1         DC latch event (11.5), a level
2         SYNC0 event (11.5), a level
3         SYNC1 event (11.5), a level
4         SyncManager activation changed, set when a commit changes byte +6
          of any SyncManager, cleared when the PDI reads byte +6 of any
          SyncManager
6         process data watchdog expired (4.9), cleared when the PDI reads
          0x0440
8 to 23   SyncManager 0 to 15 event for the PDI side (6.5)
========  =====================================================================

The DC bits follow the latch and SYNC status of the distributed clock unit
in the same cycle and are cleared there, through its own registers (11.5).
The CPU interrupt (al_irq) is a register. It is 1 in the cycle after a cycle
in which the AL event request AND the AL event mask (0x0204) is not zero.

A frame read of DL status (0x0110 to 0x0111) or AL status (0x0130 to
0x0131) clears its event at the commit of the frame only when every byte of
the register that changed after the frame's first read of the register was
read again by the frame after its last change. A change of DL status is a
change of any of its bits, and a change of AL status is a PDI write of the
byte (4.6).

A read takes the value of its byte in the second cycle after its request
(reg_rd_req). A change of either byte in that cycle or later, up to and
including the commit cycle, keeps the event unless a later read of the
changed byte by the frame takes its value in a later cycle. A PDI write of
AL status granted in the cycle after the read request, or earlier, is
therefore in the value read, and its event is cleared at the commit. A write
granted two or more cycles after the request is not in the value read, and
the event stays set after the commit. A DL status change that appears in the
cycle in which the read takes the value also keeps the event, although the
read shows it. The master can thus see one event more than there were
changes, but never one fewer. When one frame reads a byte twice, the later
read decides. A frame that ends bad or cut clears nothing.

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
watchdog. The divider and the watchdog time are taken at each restart, so a
change of either takes effect at the next restart. Every restart also starts
the tick count again, so a watchdog expires exactly its time in ticks after
its last restart. A restart with a time of 0 disables the watchdog until the
next restart. A disabled watchdog never expires.

The process data watchdog restarts two cycles after frame_end_good of every
good frame that wrote at least one byte into an enabled SyncManager whose
watchdog trigger (+4 bit 6) is set. The PDI watchdog restarts on every PDI
access by the PDI bridge, whether refused or not. Accesses by io_engine do
not restart it. Both watchdogs are expired from reset until their first
restart.

Where a restart meets another event in one cycle, the outcome is as follows.
A process data watchdog restart whose commit also writes 0x0400 or 0x0420
takes the values written in that commit. A PDI watchdog restart in the cycle
of frame_end_good of a frame that writes 0x0400 or 0x0410 takes the values
from before that commit, and one in any later cycle takes the values
written. A restart in the cycle in which the watchdog would expire wins, so
the watchdog does not expire and its counter does not count.

The process data watchdog is running while it is enabled and not expired.
0x0440 bit 0 reads 0 while it is expired and 1 otherwise, so a disabled
watchdog reads 1 although it is not running. DL status bit 1 reads 0 while
the PDI watchdog is expired and 1 otherwise. When a watchdog expires, its
counter (0x0442 or 0x0443) increments once, and for the process data
watchdog AL event bit 6 is set.

The outputs may be driven only while every condition in the following table
holds. esc_regs gives the result to io_engine as outputs_enable.

=======================  ======================================================
Condition                Register that shows it
=======================  ======================================================
state is OP              AL status (0x0130) bits 3:0 equal 8
process data watchdog    running, which needs a time other than 0 at its last
                         restart
PDI watchdog             not expired, DL status bit 1 is 1
safe state               clear
=======================  ======================================================

The safe state is a flag in clk_core that keeps the outputs off after a fault
until the firmware has confirmed OP again. It is set by a clk_core reset and
in every cycle in which one of the following happens:

* the process data watchdog stops running, because it expires or because a
  restart disables it,
* the PDI watchdog expires,
* the CPU domain is in reset (4.6),
* AL status bits 3:0 change from 8 to another value.

It is cleared by a PDI write to 0x0130 whose bits 3:0 are 8, granted in a
cycle in which none of these happens. A write of OP while AL status is
already OP clears it too. A process data watchdog that is expired when the
firmware writes OP does not set the safe state again, so the outputs follow
once the next restart makes the watchdog run.

outputs_enable is a register, loaded from the next value of every register
in the table, so it falls at the same clock edge as the cause. It is 0 in
the first cycle in which AL status reads other than OP, in which the process
data watchdog stops running (0x0440 bit 0 reads 0 from the same cycle when it
expires), in which DL status bit 1 reads 0, and in the cycle after
cpu_in_reset is first 1, which is also the first cycle in which AL status
reads 0x0001. For a PDI write of AL status that takes effect in cycle t
(4.1), AL status and outputs_enable change in cycle t + 1. io_engine forces every output to 0 and
clears its staging register from the cycle after the first one in which
outputs_enable is 0 (12.5).

4.10 SII EEPROM interface
-------------------------

The EEPROM interface at 0x0500 drives a 24Cxx-type I2C EEPROM with two
address bytes, from the 24C32 (4 KB) to the 24C512 (64 KB), with its address
pins A2 to A0 tied low. SCL runs at 384.6 kHz, below the 400 kHz of Fast
mode with the oscillator 100 ppm fast. Either the master or the
firmware owns the interface, and only the owner can start a command. The
registers are listed in the following table.

========  ====  ===========  ========  ========================================
Address   Size  ECAT         PDI       Content
========  ====  ===========  ========  ========================================
0x0500    1     R/W commit   R         bit 0 offer control to the PDI, bit 1
                                       force ECAT ownership
0x0501    1     R            R/W       bit 0 PDI takes control
0x0502    2     owner W      owner W   control and status
0x0504    4     owner W      owner W   EEPROM word address A
0x0508    8     owner W      owner W   data
========  ====  ===========  ========  ========================================

The PDI owns the interface while 0x0500 bit 0 is 1, 0x0500 bit 1 is 0 and
0x0501 bit 0 is 1. Otherwise the master owns it. A write by the side that
does not own the interface is ignored. Both sides can always read every
byte. Frame writes take effect at the commit, as for every register. A write
is one PDI access or the commit of one frame.

The control and status word at 0x0502 holds the fields in the following
table. Its reset value is 0x00C0.

========  =====================================================================
Bits      Meaning
========  =====================================================================
0         write enable, must be written 1 in the same write that starts a
          write command, and is cleared when any command ends or is refused
6         1, eight bytes are read per read command
7         1, two address bytes
10:8      command, written 1 read, 2 write, 4 reload. Reads the running
          command while busy and 0 otherwise
11, 12    checksum and device information errors, always 0
13        command error
14        write enable error
15        busy
========  =====================================================================

A write of a command other than 0 starts it or refuses it in the cycle in
which the write takes effect. Read (1) starts, and so does write (2) when
bit 0 is 1 in the same write. A write command without write enable is
refused with bit 14. Reload (4) and the reserved values 3, 5, 6 and 7 are
refused with bit 13, because the firmware, not the hardware, loads the
EEPROM content at start (13.5). A refused command sets its bit, clears the
other one and never sets busy. A started command clears bits 13 and 14 and
sets busy from the cycle in which the write takes effect. Writes to 0x0502
to 0x050F while busy is 1 are ignored, commands included. A command uses the
address and data written together with it.

The byte address is 2A, of which bits 15:0 are sent. Bits 31:15 of A are
ignored, and an EEPROM smaller than 64 KB ignores the upper address bits it
does not have. A read command is a random read followed by a sequential
read: START, device address 0xA0, address bits 15:8, address bits 7:0, a
repeated START, 0xA1, eight data bytes, STOP. The master acknowledges the
first seven data bytes and not the eighth. Byte k goes to 0x0508 + k. A
write command sends START, 0xA0, the two address bytes, the bytes at 0x0508
and 0x0509, and STOP, so word A receives them in that order. It then polls
for the end of the EEPROM's internal write with START, 0xA0 and STOP until
the EEPROM acknowledges. Bytes are sent MSB first.

A byte that the master sends and the EEPROM does not acknowledge ends the
command with a STOP after the acknowledge bit and sets bit 13. A write whose
polls stay unacknowledged for 400 polls (12.5 ms) also ends with bit 13. When
busy falls, bits 13 and 15 and, after a read without error, 0x0508 to
0x050F change in the same cycle, and bit 0 and bits 10:8 return to 0. A read
that ends with bit 13 leaves the data bytes as they were.

The bus timing is built from segments of 52 core cycles (520 ns), as the
following table gives. Every symbol begins with SCL pulled low and SDA held
at its previous level for one segment. SDA then takes its first value for
two segments with SCL low and two with SCL high. START and STOP add their
second value with SCL still high. SCL therefore runs at 384.6 kHz with 1.56
us low and 1.04 us high, which leaves the 600 ns of SCL high, START setup
and STOP setup of Fast mode for an SCL rise of up to 300 ns. The master
samples SDA at the end of segment 3, 520 ns
after it releases SCL, through a two flip-flop synchronizer. The master does
not read SCL back, so a slave that stretches the clock is not supported. A
24Cxx EEPROM never does.

========  ========  ============  ============  ================================
Symbol    Segments  SCL low       SDA value 1   SDA value 2
========  ========  ============  ============  ================================
bit       5         0 to 2        1 to 4        none
START     7         0 to 2        1 to 4, high  5 and 6, low
STOP      8         0 to 2        1 to 4, low   5 to 7, high
========  ========  ============  ============  ================================

A byte is nine bit symbols, the ninth being the acknowledge. busy is 1 for
exactly the cycles given in the following table, counted from the cycle in
which the command takes effect. SCL and SDA come from registers, so each pin
changes one cycle after the step that sets it.

==============================================  ===============  ============
Command                                         Segments         Cycles
==============================================  ===============  ============
read                                            562              29,224
write, first poll acknowledged                  300              15,600
write, each further poll                        60               3,120
device address not acknowledged                 60               3,120
first command after a clk_core reset, added     53               2,756
==============================================  ===============  ============

A clk_core reset abandons a transfer and releases both lines. The first
command after it begins with nine bit symbols with SDA released and a STOP,
to free a bus that the EEPROM may hold in the middle of a byte.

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
Otherwise the master owns it. Writes by the other side are ignored, and both
sides can always read. The control and status word at 0x0510 holds the
fields in the following table. Its reset value is 0x0002.

========  =====================================================================
Bits      Meaning
========  =====================================================================
0         write enable, must be written 1 in the same write that starts a
          write command, and is cleared when any command ends or is refused
1         1, the PDI can take the interface
9:8       command, written 1 read, 2 write. Reads the running command while
          busy and 0 otherwise
13        read error
14        command error
15        busy
========  =====================================================================

A write of a command other than 0 starts it or refuses it in the cycle in
which the write takes effect, as for the EEPROM (4.10). Read (1) starts, and
so does write (2) when bit 0 is 1 in the same write. A write command without
write enable and the reserved value 3 are refused with bit 14 and never set
busy. A started or refused command clears bits 13 and 14 first. Writes to
0x0510 to 0x0515 while busy is 1 are ignored, commands included. A command
uses the PHY address, register address and data written together with it,
so one 32-bit PDI write to 0x0510 can set them and start it.

A command sends one [802.3] clause 22 frame of 64 bits, MSB first within
each field: 32 preamble ones, start 01, opcode 10 for a read or 01 for a
write, the PHY address, the register address, the turnaround and 16 data
bits. A write drives the turnaround as 10 and the data from 0x0514. A read
releases MDIO from the first turnaround bit on. Every bit lasts 42 core
cycles, with MDC low for 21 cycles and high for 21, so MDC runs at 2.38
MHz, below the 2.5 MHz of [802.3] 22.2.2.13 with the oscillator 100 ppm
fast. MDIO changes at the falling MDC edge, 210 ns before the rising edge. The
master samples MDIO through a two flip-flop synchronizer in the cycle in
which it raises MDC, so it sees the pin about 20 ns before the rising edge
and 400 ns after the previous one. MDC and MDIO come from registers and
change one cycle after the step that sets them. Between commands MDC is low
and MDIO is released.

busy is 1 for exactly 2,688 cycles (26.88 us) from the cycle in which the
command takes effect. A read error (bit 13) is set when MDIO is 1 in the
second turnaround bit, which is what an absent PHY gives. When busy falls,
bits 13 and 15 change in the same cycle, bit 0 and bits 9:8 return to 0, and
after a read without error 0x0514 holds the 16 data bits. A read with error
leaves 0x0514 as it was. A clk_core reset abandons a frame, drives MDC low
and releases MDIO.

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
number that maps into each physical byte, and then by physical address, so
that 0x0000 comes before 0xFFFF where one FMMU straddles the top of the
memory. All sixteen FMMUs can map into one logical byte. The processing unit
serves the first four physical accesses, however many FMMUs map into each of
them, so every FMMU is served when the logical byte needs at most four
physical bytes. When more are needed, the rest are not accessed, their read
bits replace nothing (5.3) and their write bits are not written, and the
processing unit error counter is incremented once for that datagram. An LRW that needs a read and a write of one physical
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
or a write by the reader, is refused. An access that both reads and writes
one byte (APRW, FPRW, BRW, or an LRW whose FMMUs read and write that
physical byte) is checked as a read and as a write, each as an access of its
own. The allowed part is carried out and counted in the WKC (3.3), and the
other part is refused.

The visible range is S to S+B-1. Byte S is the first byte and byte S+B-1 is
the last byte. When B is 1 the one byte is first byte and last byte, and the
first-byte rule is applied before the last-byte rule. In three-buffer mode
the SyncManager uses S to S+3B-1, buffer k occupying S+kB to S+kB+B-1, and
every access by either side to S+B to S+3B-1 is refused. An access to the
visible range is redirected to the same offset in the buffer that the side
holds. In mailbox mode only buffer 0 is used.

When the ranges of two active SyncManagers overlap, the lowest-numbered one
that contains the address handles the access. A PDI word access is handled
as byte accesses in ascending address order over its enabled bytes, and each
byte is decided on its own. A byte of the word that lies in no guarded range
is plain memory and is never refused, a byte in the hidden buffers is
refused, and the bytes of one SyncManager follow its rules in 6.3. Because
a rule decides the whole access of a side at its first byte, the visible
bytes of one SyncManager in one word are either all granted or all refused.

Every length B and start S whose range (S to S+B-1, or S to S+3B-1 in
three-buffer mode) lies within 0x1000 to 0xFFFF is allowed in both modes.
Other placements are not allowed. A range below 0x1000 is checked on the
frame side but not on the PDI side (doc/interface.rst 5.6), and a range past
0xFFFF does not wrap to 0x0000. The redirected bytes of a PDI word can
straddle two words of the buffer, and every one of them is still reached. A
completion by a PDI word (6.4) takes effect once, when the last byte of the
buffer is granted.

A refused frame-side byte is not accessed and does not count for the WKC. A
refused PDI byte returns 0 on a read and is not written, and every PDI
access with at least one refused byte, by the PDI bridge or by io_engine,
increments the PDI error counter once.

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
unit error counter increments once for the datagram. The read of a
read-modify-write is checked like any other, also in a datagram that only
writes (LWR), so a partial write never turns bad bits into valid data. The
whole-byte writes of the datagram are still made, because they need no read.
An FPRW, APRW or BRW over a bad byte therefore writes it with good parity,
while its WKC is not incremented. A parity error on a PDI read returns the
stored data and increments the PDI error counter once for the access. A
parity error on an io_engine read makes io_engine skip that output record
(12.4) and increments the PDI error counter. The stored byte keeps its bad
parity until it is written again.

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

Both waits are decided from registers. The collision with the port A access
and the match against the lock entries are compared one cycle before the
grant, so a port B request is granted two cycles after it is first presented
at the earliest, and a lock entry must be valid from one cycle after the
read of its read-modify-write is issued up to one cycle before its write is
issued.

The outcome seen by both sides is that every frame-side byte access,
read-modify-write included, is atomic. A port B access to the same word is
ordered wholly before or wholly after it, and a PDI write can never fall
between the read and the write of a partial frame-side write. Which of the
two orders occurs for accesses in the same few cycles is free, and tests
must accept both. A PDI word access that needs two port B accesses (6.1) is
ordered against the frame side per port B access, not as a whole.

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
counting and a good frame can open a port in auto close. Only a good frame
(1.2) opens it, so a frame with a bad FCS, an odd nibble count or a cut does
not. A committed write of 1 opens it also when the setting already is 1, so
the master can reopen a port after a link loss by writing the unchanged
value. The rise of port_up that starts the closed state may come while the
setting is another value, and a write that changes the setting to 1 opens
the port. At reset every port is in auto.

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
  datagram header, and the quiet time starts. Its chain is not checked, so
  an inconsistent chain in such a frame is not counted in 0x030C.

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
0x030D       PDI error                 PDI access, by the PDI bridge or
                                       io_engine, with a refused byte or a
                                       parity error, once per access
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

The delay of a nibble is counted in core cycles from the RTL, stage by stage,
as the following table gives in nanoseconds for zero routing delay. TX_CLK is
locked to the oscillator, so TX edges keep a fixed place on the core cycle
grid for the life of a link, while the remote RX_CLK moves across it.

==================================================  ======  =======  =======  =======  =======
Step                                                Cycles  Fwd min  Fwd max  Prc min  Prc max
==================================================  ======  =======  =======  =======  =======
RX edge to the first core edge after it                     0        10       0        10
Synchronizer and capture (rx_tog_sync2, rx_cap)     2       20       20       20       20
Elastic buffer write                                1       10       10       10       10
Elastic margin                                      3       30       30       30       30
Elastic buffer output register (rx_out)             1       10       10       10       10
Rounding to the read phase                          0 to 3  0        30       0        30
Drift over the longest frame at 200 ppm                     -24.5    24.5     -24.5    24.5
Ring registers                                      2       20       20       20       20
Processing unit pipeline (EPU_LATENCY)              12      0        0        120      120
TX holding register load                            1       10       10       10       10
Holding register to TX output register edge                 20       30       20       30
TX output register edge to PHY sampling edge        4       40       40       40       40
Total, zero routing delay                                   135.5    234.5    255.5    354.5
Limit                                                                320               360
==================================================  ======  =======  =======  =======  =======

The first row and the rounding together never exceed one slot (40 ns),
because the read starts at the first cycle of the read phase after the
start count. Both maxima are reached at once when the first preamble nibble
is sampled just after a core edge that lies 2 + RX_START_CYCLES cycles
before a read slot (an edge of the rounding grid). The elastic margin is
the start count RX_START_CYCLES (5) less the write and output register
cycles. The drift row holds the last FCS nibble of a 1522-byte frame, 3059
nibbles after the first preamble nibble, at 8 ps per nibble for a remote
clock 100 ppm fast against a core 100 ppm slow (or the reverse for the
minimum). The holding register is loaded at the core cycle that mii_tx
measured to lie midway between two TX edges. With zero routing delay it
changes 10 to 20 ns after a TX edge and waits 20 to 30 ns for the next one.
A TX edge that coincides with a core edge is first seen at the next core
edge, so the 30 ns of that row and the totals built on it are approached
but never reached. The same holds for the 0 ns of the first row.

The routed design adds the delay from the RX edge to the toggle at
rx_tog_sync1 (a) and subtracts the delay from the TX edge to the toggle at
tx_tog_sync1 (g), because a late TX toggle moves the measured load cycle and
with it the whole read grid. Each of a and g holds the insertion delay of
its PHY clock, the clock-to-output of the toggle flip-flop (0.395 ns) and
its route. The clock-to-output cancels. nextpnr 0.11.1 times the global
clock networks as ideal and reports no insertion delay, so the RX_CLK and
TX_CLK insertion delays are assumed equal, since both clocks enter on
PCLKT pins and reach a global network through a DCC in the same way. The
routed terms of run D (the frame path alone) and of run I (the whole image)
in runs/full, seeds 1 to 4 each, are given in the following table, taken
from the crossing check.

=========================================  ==============  ==============  ==============
Routed term                                Run D,          Run D,          Run I,
                                           port 0 to 3     any RX to TX    any RX to TX
=========================================  ==============  ==============  ==============
RX toggle route to rx_tog_sync1            0.775 to 1.136  0.764 to 1.136  0.778 to 1.574
TX toggle route to tx_tog_sync1            0.764 to 0.990  0.764 to 1.116  0.764 to 1.401
a less g, worst seed                       +0.37           +0.37           +0.67
Holding register to TX output register     1.389 to 2.074  1.136 to 2.314  1.432 to 2.751
=========================================  ==============  ==============  ==============

The holding register route only has to meet the setup of the TX output
register within the 20 ns left before the TX edge, so it does not enter the
delay. The bounds with routed delays are given in the following table.

========================================================  ==========  ==========
Bound                                                     Forwarding  Processing
========================================================  ==========  ==========
zero routing delay                                        234.5       354.5
routed, run D                                             234.9       354.9
routed, run I                                             235.2       355.2
routed, at the crossing bounds (toggle at most 3.0 ns)    237.5       357.5
limit                                                     320         360
========================================================  ==========  ==========

Forwarding meets its limit with 85 ns to spare and processing with 5.5 ns
at zero routing delay, 4.8 ns with the routed terms of run I and 2.5 ns at
the crossing bounds. The elastic margin
is three cycles because no more is needed. A capture falls on the first core
edge after its toggle, so nibble i is captured at most 4i plus the drift plus
one cycle after the first nibble, which is less than 3.45 cycles late over
3059 nibbles at 200 ppm and therefore at most three whole cycles late. Every
nibble is thus read in or after the first cycle in which it can be read. A
start count of 6, with four cycles of margin, gave 364.5 ns and missed the
processing limit.

The delay_worst test of the top-level testbench builds the maximum on
purpose, with a remote clock at +100 ppm against a local one at -100 ppm,
the TX edge 0.3 ns before a core edge, the first preamble nibble sampled
0.5 ns after an edge of the rounding grid and one 1486-byte LRW in a 1522-byte
VLAN-tagged frame. It measured 353.7 ns processing and 233.7 ns forwarding,
0.8 ns below the bounds as the chosen phases predict. The delay_margin test
builds the minimum the other way round and measured 256.3 ns and 136.3 ns,
with no cycle of elastic margin left at the last nibble and no elastic buffer
underrun. With the start count of 6 the same tests measured 363.7 ns,
243.7 ns, 266.3 ns and 146.3 ns.

10.3 Repeatability
------------------

The RX elastic buffer starts reading a frame at the first cycle of the read
phase that lies at least RX_START_CYCLES after the first nibble of the frame
reached the core (doc/microarchitecture.rst 2.3). From there the ring, the
processing unit and the TX step exactly four core cycles per nibble. Within
one link the delay of a frame varies with the phase of the remote clock
against the core grid, by the capture spread and the rounding, over 40 ns.
The remote clock drifts against the core, so once the traffic has moved the
remote phase across a whole slot, the first row and the rounding of 10.2
average half a slot (20 ns). With the terms of 10.2 the mean delay is then

    mean = 22 cycles + 2.5 slots - lead + drift mean (processing)
    mean = 10 cycles + 2.5 slots - lead + drift mean (forwarding)

which is 320 ns less the lead and 200 ns less the lead at zero routing
delay. The lead is the time from a TX edge to the holding register update,
10 to 20 ns, and it is the only term fixed at link-up, so it moves the mean
by at most 10 ns between link-ups. The drift mean is the drift of the
average nibble of the traffic, for example 0.7 ns for 72-byte frames and
12.3 ns for the longest frame at 200 ppm. It depends on the oscillator
offsets and the frame lengths, not on the link-up. The remote phase moves
across one slot in 40 ns divided by the frequency offset, which is 200 us
at 200 ppm and 400 us at 100 ppm, and a mean taken over less traffic keeps
part of the rounding of the frames it holds.

The mean repeatability was measured by the delay_repeat test over 32
power-ups and link-ups (eight seeds with one power-up and three link-ups
each). Each run sets the local oscillator and the remote clocks 75 to 100
ppm apart in opposite directions, and each link-up draws new PHY phases and
a new remote offset and sends 72-byte frames for exactly one sweep of the
remote phase across a slot (27 to 36 frames). The results are given in the
following table.

===========  =========  =========  ========  ================
Delay        Lowest     Highest    Spread    Predicted spread
===========  =========  =========  ========  ================
processing   299.44 ns  309.35 ns  9.91 ns   9.51 ns
forwarding   181.20 ns  187.31 ns  6.11 ns   6.18 ns
===========  =========  =========  ========  ================

The predicted spread holds the lead and the drift mean of each link-up.
Each mean differs from the value predicted by its measured lead and drift
mean by -0.85 to +0.66 ns (forwarding -0.89 to +0.54 ns), because one sweep samples
the slot in 27 to 36 steps of 1.1 to 1.5 ns, so the rounding does not average
to exactly half a slot. A mean over finite traffic therefore repeats within
10 ns plus that sampling residual, inside the 40 ns limit. These figures
come from the start count of 5; with 6 the same runs gave 10.54 ns and
6.12 ns, every mean 10 ns higher. The spread of
34.66 ns recorded earlier (runs/sim) came from link-ups with eight frames
each, whose means held the rounding of those few frames.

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
EtherCAT PHY at the routed maxima of 10.2 (run D), rounded up to whole
nanoseconds. The design column exceeds the first for processing while the
processing bound of 10.2 exceeds its limit.

=====================================  =============  =============  =============
Node delay, MDI to MDI                 EtherCAT PHY   802.3 PHY      Design
=====================================  =============  =============  =============
processing (PHY RX + ESC + PHY TX)     670 ns         820 ns         675 ns
forwarding (PHY RX + ESC + PHY TX)     630 ns         780 ns         555 ns
one node in a line, both directions    1300 ns        1600 ns        1230 ns
=====================================  =============  =============  =============

11 Distributed Clocks
=====================

The distributed clock unit (dc_unit, clk_core) keeps local time and system
time, stamps the start of frames at every port and at the processing unit,
compares the system time that the master distributes with its own, and
generates SYNC0, SYNC1 and the LATCH timestamps ([ECATFPGA] 2.9, [DL] clause
on distributed clocks).

11.1 Local time and system time
-------------------------------

Local time is a 64-bit count of nanoseconds that gains 10 every core cycle.
On cycles that the drift loop chooses it gains 9 or 11 instead, so it never
steps by more than 1 ns away from 10. System time is local time plus the
system time offset (0x0920). Both are 0 after reset.

Every time register of the unit (system time, and the copies of local and
system time at the fixed offsets of 11.2 and 11.5) gains its step through
one 64-bit add in the same cycle, so no register is ever split into halves
and no value is ever torn at a 2^32 ns wrap. The output system_time is the
registered system time of the current cycle. The SYNC compares are split
into a registered compare of each half, and both halves are taken from the
same register in the same cycle.

A commit that writes any byte of the offset in cycle c, which is the cycle
after frame_end_good (11.6), sets 0x0920 from cycle c on and changes system
time by the difference from cycle c+4 on, and local time does not move. The
commit also clears the drift loop (11.4). Time is set only in this way.

11.2 Receive times
------------------

The start time of a frame at port p is the local time of the cycle in which
its first nibble (preamble or SFD) leaves the elastic buffer on the slot grid,
which is the first strobe of the frame on rx_stream[p], less 80 ns. The
capture register (rx_cap) takes the nibble on the third core edge after the
RX edge, two cycles after rx_tog_sync1 took the toggle on the first. That is
20 to 30 ns after the RX edge (10.2), 25 ns on average. The first strobe
leaves the elastic buffer RX_START_CYCLES (5) plus r cycles after the
capture, where r is the slot rounding of 11.3. The start time is therefore
the local time of the capture less 30 ns plus 10 r ns, whenever local time
gains 10 in every cycle between the two. Less the rounding, it is the local
time of the core edge before the one at which rx_tog_sync1 takes the toggle,
which lies 0 to 10 ns before the RX edge, 5 ns on average.

The start time lies on the core grid, and so does the path of the frame
through the terminal. Both hold the capture part of the wait, the 0 to 10 ns
from the RX edge to the core edge at which rx_tog_sync1 takes the toggle.
mii_rx measures in which half of that core cycle the RX edge fell. A second
synchronizer (rx_tog_half1, rx_tog_half2) samples rx_tog on the falling edge
of clk_core, and in the capture cycle its sample from half a cycle before
the rx_tog_sync1 edge is compared with the toggle. When that sample already
holds the new value, the RX edge fell in the earlier half and the capture
part is 5 to 10 ns, otherwise it is 0 to 5 ns. The result leaves mii_port as
rx_sof_early, in the cycle of rx_sof, and is reported with the rounding
(11.3). The start time itself is not moved by it, because the departure of
the frame follows the core grid and the master needs the receive time and
the departure on the same grid (11.7). The half boundary is uncertain by
the difference of the two toggle routes, the skew between the clock edges
and the duty cycle of clk_core, assumed at 0.5 ns in all. In the
out-of-context mii_port at 133 MHz the route from rx_tog is 0.94 to 1.01 ns
to rx_tog_sync1 and 1.12 to 1.18 ns to rx_tog_half1.

Each port walks the headers of every frame on its stream, with the rules of
2.1 and 2.2, as follows:

* The EtherType at byte 12 and 13 must be 0x88A4, or 0x8100 followed by
  0x88A4 at byte 16 and 17. The EtherCAT header type must be 1.
* Datagrams are followed by their length and M bit. The walk ends at the
  first datagram with M equal to 0 or at the frame end.
* A datagram marks the frame when its command is BWR, or FPWR with ADP equal
  to the committed station address (0x0010), its ADO is 0x0900 and its
  length is at least 1. The decision is made at header byte 7.

A marked frame is kept when its frame-end marker arrives with no error pulse
of that port (invalid frame, forwarded error, RX_ER or elastic buffer
underrun) between its rx_sof and its frame-end marker, no nibble with cut
set, and a rounding measured in range (11.3). Its start time then becomes
the receive time of the port (0x0900 + 4p, low 32 bits) and its wait is
reported in 0x0938 + p. Both change in the cycle after the frame-end marker.
A frame returns at ports 1 to 3 anywhere from before to long after it ends
at port 0, behind other frames, so each port keeps the time of its own marked
frame and never copies the latest frame start.

The processing unit walks epu_in the same way. port_ring registers the RX
stream once before epu_in, so the processing unit takes the start time from
local time of the cycle before its first strobe, and its value equals the
receive time of the port by which the frame entered. A marked frame sets the
processing unit receive time (0x0918, 64 bits) in the cycle after
frame_end_good and is dropped at frame_end_bad. When every port is closed and
the frame enters from the processing unit output, the time refers to that
pass at epu_in.

dc_unit also finds the port by which each frame entered, for the compare of
11.4. A port is the source of the frame at epu_in when its own first strobe
came one cycle before the first strobe at epu_in and every later strobe at
epu_in repeats its strobe of the cycle before, up to the frame-end marker.
The lowest such port gives its wait for that frame (w, 11.3). A frame with no
such port, such as one that enters from the processing unit output, or one
whose rounding lies out of range, gives a wait of 0.

Other commands to 0x0900 latch nothing, and the data that a frame writes to
0x0900 to 0x0903 is discarded.

11.3 Slot correction
--------------------

Every receive time is corrected by the rounding that the controller applied
to that frame. The elastic buffer of the receiving port starts the frame on
the slot grid of its destination, rounded up by r of 0, 10, 20 or 30 ns, and
the receive time stored for the frame is increased by that r. The correction
is mandatory for port receive times, for the processing unit receive time
and for the receive time that the drift loop uses (11.4). The wait of each
port for the frame that set its receive time is reported in 0x0938 + p, in
nanoseconds, as 10 r plus 5 when rx_sof_early was set for that frame
(11.2). It runs from 0 to 35 ns in steps of 5 ns and equals the time from
the RX edge to the slot instant, less the least such time, to within half a
core cycle.

The unit measures r as the number of cycles from the rx_sof pulse to the
first strobe of the frame, less 4 (RX_START_CYCLES - 1). A frame met on the
grid without rounding has its first strobe 4 cycles after the cycle of
rx_sof. A frame whose count lies outside 4 to 7, or whose first strobe has
no rx_sof before it, never sets a receive time.

With the correction, every receive time refers to the instant at which the
frame takes its place on the slot grid. From that instant the processing and
forwarding delays of the slave are constant for the life of a link. Without
it the processing delay of each frame lies anywhere from 260 to 310 ns, and
the master cannot tell the parts apart.

The TX holding register phase (tx_load_phase) is measured to the nearest
core cycle, and the slot grid of the destination already follows it. What it
leaves open is g, the time from the TX edge to the core edge at which
tx_tog_sync1 takes the phase toggle, 0 to 10 ns. The holding register is
loaded a fixed number of cycles after that core edge and is sent at the next
TX edge, so a frame leaves the port g earlier than it would with g at 0.
mii_tx measures the half of g in the way mii_rx measures the capture wait
(11.2). A second synchronizer (tx_tog_half1, tx_tog_half2) samples tx_tog on
the falling edge of clk_core, and in the cycle in which the phase measurement
ends, tx_phase_early is set when its sample from half a cycle before the
tx_tog_sync1 edge already holds the new value, which puts g at 5 to 10 ns.
The bit is kept for the life of the link and never moves the load phase or
the holding register. It is reported as the TX phase of port p in
0x093C + p, 5 ns when set and 0 ns otherwise.

The following derivation shows what the correction and the two reports
remove and what is left. Take slave A with slave B behind its port 1, a link
delay l each way, and constant delays P from a corrected receive time to the
slot of the departure. Let u be the time from the RX pin edge to the slot
instant at a receiving port, which lies in a 40 ns window set by the phase of
the remote TX clock against the local slot grid, and let d be the time from
that slot to the TX edge at which the frame leaves by a port, which is a
constant less g. A latch frame gives at A

    t'(A1) - t'(A0) = P(A) + d(A1) + 2 l + u(B0) + P(B) + d(B0) + u(A1)

and the true delay from the slot instant at A to the one at B is

    P(A) + d(A1) + l + u(B0).

A master that splits the loop evenly is wrong by

    ((u(A1) - d(A1)) - (u(B0) - d(B0))) / 2

which reaches 25 ns. When neighbouring clocks are 0, 40 or 80 ppm apart and
latch telegrams come every 1 ms, the phase moves by a whole slot or not at
all between telegrams, so every telegram sees the same u, and the mean of
many telegrams keeps the same error. The correction alone therefore turns the
static error of (P(B) - P(A)) / 2, up to 25 ns, into a static link asymmetry
of the same size. Each port p knows the rounding part of u and the half
cycle of its capture part, reported as the wait w in 0x0938 + p, and the half
cycle of g, reported as x in 0x093C + p. Since u - d equals w + x plus a
constant and what the reports leave open, a master that subtracts

    ((w(A1) + x(A1)) - (w(B0) + x(B0))) / 2

from each link is left at each end with the capture part that w does not hold
and the part of g that x does not hold, each within 2.5 ns plus the 0.5 ns of
its half boundary. doc/interface.rst states this condition for the master,
and the budget of 11.7 assumes it. The TX sweep tests/cases/dc/tx_half_sweep.sv
moves TX_CLK across 40 ns in 97 steps against mii_tx and finds the time from
the holding register load to the departing TX edge, plus x, within 25.00 to
29.95 ns, a spread of 4.95 ns, where the time alone spreads over 9.90 ns.

11.4 Drift compensation
-----------------------

The master reads the system time of the reference clock with an ARMW or FRMW
to 0x0910, and the same datagram carries it to every later slave. Let S be
the system time at the corrected processing unit receive time of a frame,
which is the value of 0x0918 that the frame would set plus the offset. A
frame-side read of 0x0910 to 0x0917 returns the bytes of S of the frame that
reads, so the reference answers with the time at which the frame reached
it.

Every frame-side write to 0x0910 to 0x0917, of any command, is a compare and
never sets time. The received value R holds the bytes that the frame wrote,
and every byte it did not write is taken from S. The compare is 64 bits wide
when the frame wrote any byte of 0x0914 to 0x0917 and 32 bits wide otherwise.
The difference D = S - w - (R + delay) is taken modulo 2^w' for the width w'
and read as a signed w'-bit number, with the system time delay of 0x0928 read
as a signed 32-bit number and the wait w of the frame at the port by which it
entered (11.2). A 4-byte write therefore compares modulo 2^32 and never
meets a stale upper half. The compare is made only for a frame that ends
good. With frame_end_good in cycle c, 0x092C shows the result from cycle c+3
in sign and magnitude form: bit 31 is 1 when D is above 0 (local time
ahead), and bits 30:0 hold the magnitude of D saturated at 2^31 - 1.

The compare therefore refers to the RX edge of its frame, to within half a
core cycle, and not to the slot instant. The master writes its value R at the
reference's slot instant, and the frame leaves the reference on its slot
grid, so the wait at the reference leaves no spread. A compare at S would
carry the rounding and the capture wait of each compare frame at the
follower, which spread over 40 ns against the frame when the clock phases
move, while the delay holds only their mean over the latch telegrams. Taking
w off leaves the capture part that the half cycle does not resolve, 5 ns
wide. The master must then write the delay to the same point, as the mean
over the latch telegrams of the propagation delay less the wait that port 0
of the terminal reported for each of them (doc/interface.rst). With the
reference time taken at the port 0 pins, as the top-level testbench does,
that delay lies a few ns below zero, which is why 0x0928 is signed. A
frame-side read of 0x0910 still returns S, because the departure of the
frame follows the slot instant. dc_unit registers S - w two cycles after the
frame-end marker at epu_in, and frame_end_good comes at least EPU_LATENCY
cycles after it. An assertion in dc_unit stops the simulation when a commit
falls within those two cycles.

Each result drives a proportional-integral loop. Let m be the magnitude of D
saturated at 2^31 - 1 and s its sign. The loop holds a phase correction P in nanoseconds
and a rate F in units of 2^-32 ns per cycle, both saturating at
plus or minus 2^31 - 1. It updates them once per compare, and the new
values hold from cycle c+9, as follows.

    P = P + s * floor(m * Gp / 2^(16 + dp))
    F = F + s * floor(m * Gi / 2^di)

The gains are the terminal's registers in the following table. The four
products are formed in four MULT18X18D blocks.

=========  ===========================  ======  ========  =================
Register   Field                        Symbol  Reset     Gain at reset
=========  ===========================  ======  ========  =================
0x0930     rate gain                    Gi      0x29F1    Gi / 2^di = 671.06
0x0934     phase depth, bits 3:0        dp      0         Gp / 2^(16+dp) =
                                                          1/8
0x0935     rate depth, bits 3:0         di      4
0x0936     phase gain                   Gp      0x2000
=========  ===========================  ======  ========  =================

Every cycle a 32-bit accumulator adds the magnitude of F, and its carry asks for one step
against F (9 when F is above 0, 11 when below). A nonzero P asks for one step
towards zero (9 when P is above 0, 11 when below) and is moved by one when the
step is taken. A phase step is taken at most every second cycle and never in
the cycles c+7 to c+9 around an update. When both ask for the same step, one step is taken
and the phase waits. Opposite requests cancel, local time gains 10 and both
count as served. 0x0932 shows floor(F / 2^12) as a signed 16-bit number, in
units of 2^-20 ns per cycle (about 0.095 ppm). It reads 0x7FFF when that
value is above 32767 and 0x8001 when it is below -32768.

The gains at reset follow from the loop per compare interval T. With
a = Gp / 2^(16+dp) and b = T Gi / 2^(32+di), the error after each compare
obeys the characteristic polynomial z^2 - (2 - a - b) z + (1 - a). For
T = 100,000 cycles (1 ms) the reset values give a = 1/8 and b = 1/64, with
poles of magnitude 0.935 and a damping of 0.52. The loop is stable while
b < 4 - 2a, which holds for compare intervals up to 240 ms. The phase term
does not depend on T. The interval model tests/cases/dc/dc_loop_model.py
follows these equations bit for bit at each compare, adds the oscillator
error and a capture error of plus or minus 5 ns at each end of the compare,
and gives the figures in the following table, for an initial error of 1 us
and compares every 1 ms.

=======================  ==============  ==============  =================
Reference against local  Within 20 ns    Within 10 ns    Error after that
=======================  ==============  ==============  =================
+100 ppm                 62 ms           69 ms           6 ns at most
-100 ppm                 58 ms           81 ms           6 ns at most
=======================  ==============  ==============  =================

A commit that writes any byte of the system time offset (0x0920) clears P,
F, the accumulator and 0x092C, as the standard ESC clears its filters on
that write. A compare still in the pipeline at that commit is dropped.

11.5 SYNC and LATCH
-------------------

The cyclic unit runs while bit 0 of the activation register (0x0981) is 1.
Let t0 be the next SYNC0 time (0x0990). SYNC0 starts in the first cycle whose
system time is at or past t0, so its pin edge lies 0 to 10 ns after t0 in
system time. The compare runs 20 ns ahead of the pin register, so when local
time gains 9 or 11 in the two cycles before, the start can move by one cycle.
In the start cycle sync0_pulse is high for one cycle, the SYNC0 pin rises and
0x0990 advances by the SYNC0 cycle time (0x09A0). A cycle time of 0 gives a
single SYNC0, after which the schedule waits until 0x0981 or any byte of
0x0990 is written again. A write of 0x0990 takes effect at once, also while
the unit runs. The master must write a start time in the future, because a
start time in the past gives one SYNC0 every second cycle until 0x0990 has
passed system time.

Each SYNC0 at t0 sets the next SYNC1 time (0x0998) to t0 plus the SYNC1 cycle
time (0x09A4), and SYNC1 starts, once, in the first cycle whose system time
is at or past it. A SYNC1 cycle time of 0 starts SYNC1 in the SYNC0 start
cycle. A SYNC0 that starts before the pending SYNC1, or in the cycle in which
it falls due, replaces it, so a SYNC1 cycle time at or above a nonzero SYNC0
cycle time gives no SYNC1.

The outputs follow the activation bits: bit 1 enables SYNC0 and bit 2 enables
SYNC1, each together with bit 0. A disabled output keeps its pin low and sets
no status. sync0_active, which io_engine uses to stage outputs, is bit 0 and
bit 1 together. A pin stays high for the pulse length (0x0982) in 10 ns
cycles, and a later start in that time restarts the count. A pulse length of
0 selects acknowledged mode, in which the pin stays high until a PDI read of
the word at 0x098C takes effect (4.1) and falls in the cycle after it. Each enabled start sets
bit 0 of its status byte (0x098E for SYNC0, 0x098F for SYNC1). A PDI read of
the word at 0x098C clears both status bits, and a start in the same cycle
wins. Frame reads have no side effect. The SYNC0 and SYNC1 events of AL event
request bits 2 and 3 follow the status bits.

Bit 0 of the cyclic unit control (0x0980) gives the SYNC registers 0x0981,
0x0990, 0x09A0 and 0x09A4 to the PDI. While it is 1, the PDI writes them and
the frame side only reads them, and while it is 0 the reverse holds. Bits 4
and 5 do the same for latch0 control (0x09A8) and latch1 control (0x09A9).
The other bits of 0x0980 read 0.

LATCH0 and LATCH1 pass a two flip-flop synchronizer. An edge is stamped with
the system time of the cycle in which the synchronized level first differs
from its value one cycle before, less the fixed 20 ns of the synchronizer.
The pin edge therefore lies 0 to 10 ns after its stamp, and one cycle later
when the first flip-flop resolves late. The cycle after reset takes no edge,
so a pin already high is not stamped. Positive edges go to 0x09B0 (LATCH0)
and 0x09C0 (LATCH1), and negative edges to 0x09B8 and 0x09C8. The edge modes
are set by the latch control registers as the following table gives.

=====  ======================================================================
Bit    Latch control (0x09A8, 0x09A9)
=====  ======================================================================
0      positive edge: 0 continuous, 1 single event
1      negative edge: 0 continuous, 1 single event
=====  ======================================================================

In continuous mode every edge overwrites its time register and no status bit
is set. In single event mode the first edge after arming is stored and sets
its status bit, and later edges of that polarity are ignored until a read of
the first byte of its time register re-arms it. A frame-side read of 0x09B0,
0x09B8, 0x09C0 or 0x09C8 re-arms at the commit of that frame, and a PDI read
of the word at one of these addresses re-arms at once. A re-arm also clears
the status bit of that edge (0x09AE or 0x09AF, bit 0 or 1). An edge in the
re-arm cycle is stored and sets the bit again. Switching an edge to
continuous clears its status bit. The latch status registers hold the bits in
the following table.

=====  ======================================================================
Bit    Latch status (0x09AE, 0x09AF)
=====  ======================================================================
0      positive edge stored in single event mode
1      negative edge stored in single event mode
2      synchronized pin level
=====  ======================================================================

The DC latch event of ECAT event request bit 0 and AL event request bit 1 is
the OR of bits 0 and 1 of both status registers.

11.6 Register map
-----------------

The distributed clock registers follow the standard ESC layout and are
listed in the following table. "W commit" takes effect in the cycle after
frame_end_good (4.1), and a PDI write takes effect at once. When both fall in
one cycle the commit is applied last. "SYNC" and "LATCH" mark the registers
that 0x0980 gives to one side (11.5). Every byte of 0x0900 to 0x09FF that the
table does not list is plain memory.

======  ====  ==================================  ==========  ========  ==========
Addr.   Size  Register                            ECAT        PDI       Reset
======  ====  ==================================  ==========  ========  ==========
0x0900  4     receive time port 0, a BWR or       R/W commit  R         0
              FPWR latches (11.2)
0x0904  4     receive time port 1                 R           R         0
0x0908  4     receive time port 2                 R           R         0
0x090C  4     receive time port 3                 R           R         0
0x0910  8     system time, read or compare        R/W commit  R         live
              (11.4)
0x0918  8     receive time processing unit        R           R         0
0x0920  8     system time offset                  R/W commit  R         0
0x0928  4     system time delay                   R/W commit  R         0
0x092C  4     system time difference              R           R         0
0x0930  2     rate gain Gi (speed counter start)  R/W commit  R         0x29F1
0x0932  2     rate F / 2^12 (speed counter        R           R         0
              difference)
0x0934  1     phase depth dp, bits 3:0            R/W commit  R         0
0x0935  1     rate depth di, bits 3:0             R/W commit  R         4
0x0936  2     phase gain Gp                       R/W commit  R         0x2000
0x0938  4     receive wait (rounding and half     R           R         0
              cycle), port 0 to 3, in ns
0x093C  4     TX phase, port 0 to 3, in ns        R           R         0
              (11.3)
0x0980  1     cyclic unit control, bits 0, 4, 5   R/W commit  R         0
0x0981  1     activation, bits 2:0 (SYNC)         R/W commit  R/W       0
0x0982  2     pulse length of SYNC signals        R           R/W       0
0x098E  1     SYNC0 status, bit 0                 R           R         0
0x098F  1     SYNC1 status, bit 0                 R           R         0
0x0990  8     start time, then next SYNC0 time    R/W commit  R/W       0
              (SYNC)
0x0998  8     next SYNC1 time                     R           R         0
0x09A0  4     SYNC0 cycle time (SYNC)             R/W commit  R/W       0
0x09A4  4     SYNC1 cycle time (SYNC)             R/W commit  R/W       0
0x09A8  1     latch0 control, bits 1:0 (LATCH)    R/W commit  R/W       0
0x09A9  1     latch1 control, bits 1:0 (LATCH)    R/W commit  R/W       0
0x09AE  1     latch0 status                       R           R         0
0x09AF  1     latch1 status                       R           R         0
0x09B0  8     latch0 time positive edge           R           R         0
0x09B8  8     latch0 time negative edge           R           R         0
0x09C0  8     latch1 time positive edge           R           R         0
0x09C8  8     latch1 time negative edge           R           R         0
======  ====  ==================================  ==========  ========  ==========

Register bits that the table does not name read 0. Registers 0x0936, 0x0938
and 0x093C are specific to this terminal and are plain memory on other
slaves.
The pulse length at 0x0982 is written by the firmware from the SII EEPROM
through the PDI.

The frame side reads one byte per access with the latency of esc_regs
(PORTA_LATENCY, 5 cycles), and reg_rd_hit is set only for the bytes in the
table. A frame-side read of 0x0910 to 0x0917 returns S of 11.4, and the
write data of 0x0900 to 0x0903 is not stored. The PDI side reads whole 32-bit
words, and a word that holds at least one byte of the table is a hit with
its other bytes at 0. A PDI read of 0x0910 returns the live system time of
the cycle in which the read takes effect (4.1), and a PDI read of 0x0914 returns the upper half of the
system time held by the last PDI read of 0x0910, so the pair is never torn.
Other 64-bit registers are read in two words or eight bytes without such a
hold. A latch time in continuous mode or 0x0990 and 0x0998 of a running unit
can change between the two reads, and the reader must read the upper half
again to detect it.

11.7 Error budget
-----------------

Local system time must track a reference that drifts 100 ppm to within 20
ns once compensation settles. The budget below assumes a master that meets
doc/interface.rst. It corrects each link by the reported waits (0x0938) and
TX phases (0x093C), takes each link delay as the mean of at least 16 latch
telegrams, writes each terminal's delay to its RX edge and sends the compare
every 1 ms. Terminal B lies k links behind the reference A in a line.

Following 11.3, each link leaves at its receiving end the capture part c
that the wait does not hold and at its sending end the part e of the TX
phase that x does not hold, each within plus or minus 3 ns (2.5 ns and the
0.5 ns of the half boundary). The mean error of B is

    E = sum over the links of ((c + e)(next, 0) - (c + e)(prev, p)) / 2

plus the terms of the drift loop. The receive time at port 0 of A and the
departure of the frame from A both lie on the core grid of A, so the wait
at A0 leaves no error. The compare at B and the delay of B both refer to
the RX edge at B0, so the wait at B0 leaves only its capture part, once and
halved, in the last link term.

Two cases bound the terms. When two clocks differ by a multiple of 10 ppm,
or by less than about 0.1 ppm, the phases stay put, every c and e term is a
static error and the compares carry no spread. When the phases move across
the 10 ns capture window between telegrams, the mean of the latch telegrams
removes the c terms, and each compare frame meets new waits. B takes its
own wait off the compare (11.4), but every terminal between A and B forwards
the compare frame on its own slot grid, 0 to 40 ns after its RX edge, so the
compares of a terminal k links behind the reference spread over 5 ns plus up
to 40 ns for each terminal in between. The TX phase is fixed for the life of
a link in both cases. The terms are listed in the following table, each at
its worst case and added without credit for averaging. The loop residual is
the worst error after settling of the loop of tests/cases/dc/dc_loop_model.py
at plus and minus 100 ppm over six seeds each, with the spread of single
compares that the line model gives for that terminal as its noise.

==================================================  ==============  ==============
Term                                                Phases static   Phases move
==================================================  ==============  ==============
capture part at the two ends of each link, halved   3 ns per link   0
TX phase at the two ends of each link, halved       3 ns per link   3 ns per link
local time resolution of 10 ns                      5 ns            5 ns
drift loop step of 1 ns per cycle                   1 ns            1 ns
drift loop residual at 100 ppm, k = 1               7 ns            7 ns
drift loop residual at 100 ppm, k = 2               6 ns            14 ns
drift loop residual at 100 ppm, k = 3               6 ns            18 ns
Total for k = 1, 2 and 3                            19, 24, 30 ns   16, 26, 33 ns
==================================================  ==============  ==============

One terminal behind the reference is within 20 ns with static and with
moving phases, and no terminal further away is. Three terminals in a line
with the first as reference give k = 2, so that case is not covered. The
following table gives the totals of the line model for each report and
compare point. Each step of the table is built, and the last row is the
terminal as built.

============================================  ============  ============  ==============
Receive report and compare point              Static,       Moving,       Links within
                                              k = 1, 2, 3   k = 1, 2, 3   20 ns (static,
                                                                          moving)
============================================  ============  ============  ==============
rounding only, compare at the slot            24, 34, 44    25, 33, 43    0, 0
rounding and half cycle                       22, 30, 38    25, 33, 43    0, 0
as above, with the TX phase to half a cycle   20, 26, 32    23, 29, 37    1, 0
as above, with compares at the RX edge        19, 24, 30    16, 26, 33    1, 1
============================================  ============  ============  ==============

A compare at the RX edge takes out only the wait of the terminal that
compares. With compares at the slot, a terminal two links behind the
reference sees its compares spread over 79 ns and a loop residual of 17 ns,
and at the RX edge it still sees 45 ns and 14 ns, which is why no second
link comes within 20 ns with moving phases. The line model
tests/cases/dc/dc_budget_model.py follows a frame down a line and back
through terminals with their own core grids, slot roundings and TX phases,
applies the method of doc/interface.rst and lets each follower settle where
its mean compare difference is zero. The mean errors of the terminals one to
three links behind the reference stay within k times the per-link terms of
the tables above, over 200 seeds with static phases and 16 telegrams and over
20 seeds with moving phases and 1024 telegrams and compares, and its check
requires the link counts of the last column. With moving phases the master
averages 16 telegrams, and the mean of a wait spread over 40 ns then keeps a
sampling error of about 3 ns for each terminal in between, which the table
does not hold. With 16 latch telegrams sent back to back, which span about
half a slot at 40 ppm, the testbench of three terminals in a line (tb/line)
showed that sampling error at up to about 15 ns for the terminal two links
behind. The drift loop residuals are model figures. The top-level tracking
tests hold one follower directly behind an ideal reference at the port 0
pins and confirm the row k = 1. The line testbench confirms k = 2 in 16 of
17 runs, and one run with moving phases reached 21.14 ns (runs/sim
record 7).

12 I/O Channels and Process Data
================================

The sixteen channels and io_engine are in clk_core. io_engine reaches the
process memory as a PDI-side client of port B, so the buffers of
SyncManagers 2 and 3 are redirected by the SyncManager check exactly as for
the PDI bridge (6.1).

12.1 Channel
------------

Each of the 16 channels has inputs A, B and Z and one output. Every input
passes a two flip-flop synchronizer and a fixed four-sample filter at 100
MHz. The filter compares the synchronizer output with its three previous
samples, and the filtered value takes a new level at the end of the cycle in
which all four samples agree on it. That cycle is the latch cycle of the
edge. The channel timing is given in the following table.

==========================================  ==================================
Quantity                                    Value
==========================================  ==================================
pulse that never passes the filter          shorter than 30 ns
pulse that always passes the filter         40 ns or longer
pin edge to change of the filtered value    50 to 60 ns
latch time                                  system time of the latch cycle
                                            minus 50 ns
pin edge after the latch time               more than 0 and at most 10 ns
==========================================  ==================================

The latch time is the system time of the cycle at whose end the first
synchronizer flip-flop could not yet have taken the edge, which is the
convention of the LATCH inputs (11.5). An edge inside the setup window of a
clock edge can be taken one cycle later.

The channel keeps a 32-bit quadrature count with four counts per encoder
period. A change of the filtered A alone or B alone counts +1 when A leads
B, which is A rising while B is 0, B rising while A is 1, A falling while B
is 1 or B falling while A is 0, and -1 in the other four cases. A change of
A and B in the same latch cycle is not counted and sets the quadrature error
flag. The count wraps modulo 2^32 and changes at the end of the latch cycle,
together with the filtered value.

On every rising edge of the filtered Z the channel latches the count as
updated in the latch cycle, so an A or B change in the same cycle is
included, together with the latch time. The latch becomes an event in the
channel event FIFO.

A clk_core reset clears the count, both flags and the FIFO. For the first
four cycles after the reset the filtered values take the sampled levels
without counting or latching, so a level that is already high at reset
release is never taken for an edge.

12.2 Event FIFO and sequence numbers
------------------------------------

Each channel has an event FIFO of 512 entries of 72 bits in two DP16KD
blocks. An entry holds the 32-bit latched count and the low 40 bits of the
latch time. The 8-bit sequence number is kept beside the FIFO as the number
of the head, because consecutive entries carry consecutive numbers. Sequence
numbers run from 1 to 255 and then wrap to 1, and 0 means "no event". The
first event after a clk_core reset is number 1, and a dropped latch takes no
number.

The oldest entry (the head) is repeated in every input record until the
master acknowledges its sequence number in an applied output record. The
head is popped when a record is applied whose acknowledge equals the head
sequence number while the FIFO holds an event, and the next entry is the
head of every later input record. An acknowledge that does not equal the
head sequence number is ignored, which includes 0 and the repeat of an
acknowledge that was already applied. Every event is therefore shown until
it is acknowledged and is popped exactly once, under one sequence number.
An event is shown in every input record whose record time (12.4) is at least
four cycles after its latch cycle.

A latch is dropped, and sets the overflow flag, when the FIFO holds 512
entries in the cycle after its latch cycle, even if a pop falls in the same
cycle.

The overflow flag is cleared only by a 0-to-1 change of the clear overflow
bit between two applied output records of the channel. A clear bit that
stays 1 in later records clears nothing, so an overflow that occurs after
the change stays set until the master returns the bit to 0 and sets it
again. The quadrature error flag and its clear bit follow the same rule.
Skipped records (12.4) do not count as applied. After a clk_core reset the
previous clear bits count as 0. A flag that is set in the cycle of its clear
stays set.

A reader extends the 40-bit time t40 to 64 bits with the current system time
T by

    T64 = T - ((T - t40) modulo 2^40)

which is exact while the event is younger than 2^40 ns, about 18 minutes.

12.3 Records
------------

io_engine writes one 16-byte input record per channel into the buffer of
SyncManager 3 and reads one 4-byte output record per channel from the
buffer of SyncManager 2. Records are placed in channel order, so channel c
starts at 16c in the input buffer and at 4c in the output buffer.

io_engine runs only while both SyncManagers fit the records. The committed
configuration must then be as the following table gives. Every condition is
read from the SyncManager registers (4.13).

=========================  =========================  =========================
Field                      SyncManager 2 (outputs)    SyncManager 3 (inputs)
=========================  =========================  =========================
start (+0)                 a multiple of 4            a multiple of 4
length (+2)                exactly 64                 exactly 256
mode (+4 bits 1:0)         0, three-buffer            0, three-buffer
direction (+4 bits 3:2)    1, master writes           0, master reads
PDI event (+4 bit 5)       1                          any
enable (+6 bit 0)          1                          1
PDI deactivate (+7 bit 0)  0                          0
=========================  =========================  =========================

With any other configuration io_engine writes no record, reads no buffer
and ignores its triggers. A length above the record length would leave a
buffer that never completes, so the frame side would keep reading the first
buffer with a good working counter. The firmware therefore refuses the
change to SAFE-OP for any configuration that does not fit (13.5), with AL
status code 0x001D when SyncManager 2 does not fit and 0x001E when
SyncManager 3 does not. The PDI event of SyncManager 2 is the signal that
starts the output read (12.4), and the standard control byte 0x64 sets it.
The copy area 0xFE00 to 0xFF43 must lie outside every SyncManager.

The input record is laid out as the following table gives. Offsets 4 to 13
are 0 when status bit 0 is 0.

======  ====  =================================================================
Offset  Size  Content
======  ====  =================================================================
0       4     quadrature count at the record time
4       4     latched count of the head event
8       5     low 40 bits of the latch time of the head event
13      1     sequence number of the head event, 0 when the FIFO is empty
14      1     status: bit 0 event valid, bit 1 overflow, bit 2 quadrature
              error, bits 3 to 5 filtered A, B and Z, bit 6 output state
              (ch_out_pin), bit 7 0
15      1     number of events in the FIFO, head included, saturating at 255
======  ====  =================================================================

Every field is sampled in the record time of 12.4, and the head fields are
those of the head in that cycle.

The output record is laid out as the following table gives.

======  ====  =================================================================
Offset  Size  Content
======  ====  =================================================================
0       1     bit 0 output value, bit 1 clear overflow, bit 2 clear
              quadrature error, bits 7:3 ignored
1       1     acknowledged sequence number
2       2     reserved, ignored
======  ====  =================================================================

io_engine also writes every input record to 0xFE00 + 16c and every applied
output record to 0xFF00 + 4c, all four bytes as read, as plain memory, so
the firmware can serve the channel objects (13.6) without taking a
SyncManager buffer. After each job it writes the status word at 0xFF40,
which the firmware reads to follow the SyncManager 2 completions. Its fields
are given in the following table. Both counts are 0 after a clk_core reset
and wrap modulo 2^16.

=====  ========================================================================
Bits   Content
=====  ========================================================================
15:0   number of output jobs that applied their records
31:16  number of input jobs that ran to their end without being ended early
       (12.4), the one that writes the word included
=====  ========================================================================

12.4 io_engine timing
---------------------

io_engine runs one job at a time on port B and keeps one access
outstanding. An output job reads the output records, and an input job
writes the input records. Each access is a 32-bit word access with every
byte enabled.

An output job is due while the PDI event of SyncManager 2 is set. That event
is set at the commit of a good frame that completed the SyncManager 2
buffer and is cleared when the check of the first byte of a PDI read of that
buffer is taken (6.5), so io_engine reads the buffer as soon as the frame
side completes it, and a completion that arrives during a read is followed
by another read. The job reads the 16 words of the buffer in ascending
order. In the cycle after the acknowledge of the last word (the apply cycle)
it applies every record that was read without a parity error and without a
refused byte. A record that fails either check is skipped and changes
nothing. The job then writes each applied record to its copy and writes the
status word. When the first word is refused the job ends without applying,
and no output job starts again until the event has dropped, because the
event would otherwise start the same refused read at once.

Applying a record of channel c pops the head when the acknowledge matches
(12.2), acts on the clear bits and loads the output value into the staging
register of channel c. Without distributed clocks it also loads the value
into the output. With distributed clocks (sync0_active, 0x0981 bits 0 and 1
set) every output is loaded from its staging register at each SYNC0.

An input job is due at each SYNC0 while sync0_active is set, and at each
frame start at the processing unit input while it is not. A trigger that
arrives while an input job is due is merged into it. The record time is the
cycle in which the input job starts, which is the cycle after the trigger
when io_engine is idle. Every input field is sampled in that cycle. The job
writes the 64 words of the records in ascending order into the SyncManager
3 buffer at its start address, then the same 64 words to 0xFE00, then the
status word. A refused write is not repeated.

Every io_engine access with a refused byte or a parity error increments the
PDI error counter once (6.1, 7.2), in the same way as an access of the PDI
bridge, and the job goes on as given above.

When both jobs are due, the output job starts first unless the previous job
was an output job. io_engine checks the rule of 12.3 at the start of each
job, at every acknowledge of an input job and at every acknowledge of the
buffer reads of an output job. It ends the job after the acknowledge at
which the rule no longer holds, without applying or writing further, so an
input job ended early writes no status word.

The output edges have a fixed timing, given in the following table in
clk_core cycles. Cycle X is the cycle of the event, and the new value is on
ch_out_pin, the output register of io_engine, from the cycle given. The
staging register changes in the cycle after the apply cycle.

==========================================  ==========================
Event in cycle X                            New ch_out_pin from cycle
==========================================  ==========================
acknowledge of the last word of an output   X + 2
job, sync0_active clear
SYNC0 (sync0_pulse), sync0_active set       X + 1
outputs_enable 0 (12.5)                     X + 1, every output 0
==========================================  ==========================

A record applied in the cycle of a SYNC0 reaches the outputs at the next
SYNC0. After sync0_active is set the first SYNC0 loads the value last
applied, so the outputs do not step back.

Let N be the longest port B access in cycles, from the first cycle of the
request to the cycle of its acknowledge, including every wait for the PDI
bridge and for port A (7.4). An input job then ends at most 129 N + 5
cycles after its record time, with the last word of the SyncManager 3
buffer written by 64 N + 5 cycles. An output job takes at most 33 N + 35
cycles from its start. In the worst case a SYNC0 finds an output job just
started, so its input records are written within 162 N + 40 cycles of the
SYNC0. This is within a 100 us cycle for every N up to 61 cycles, and takes
19.8 us for N = 12, the length of a port B read that does not wait.

12.5 Safe value
---------------

Every output is at its safe value 0 unless outputs_enable from esc_regs is
1. outputs_enable is 1 only while all of the following hold (4.9):

* AL status bits 3:0 equal 8 (OP), as set by the firmware,
* the process data watchdog is running, which needs a watchdog time other
  than 0 at its last restart,
* the PDI watchdog has not expired,
* the sticky safe state is clear.

The sticky safe state is set when either watchdog expires, when the CPU
domain is reset and when AL status leaves OP. It is cleared only when the
firmware writes AL status OP again after it was set. A master that keeps
sending after a trip therefore cannot drive the outputs again, and neither
can a firmware that hangs in OP, until the firmware has re-entered OP. A
reset of the CPU domain also sets AL status to INIT (4.6).

A process data watchdog disabled by a time of 0 keeps every output at 0,
although 0x0440 bit 0 reads 1. In every cycle in which outputs_enable is 0,
io_engine clears every output and every staging register, so both are 0
from the next cycle (12.4), whatever else happens in that cycle. A record
applied while outputs_enable is 0 changes neither
the outputs nor the staging registers, but its acknowledge and clear bits
are processed as in 12.2, so the event FIFOs drain in SAFE-OP. When
outputs_enable returns to 1 the outputs stay 0 until the next applied
record, and with distributed clocks until the SYNC0 after it.

13 CPU Subsystem
================

13.1 Memory map
---------------

The core is RV32IM with machine mode only, in clk_cpu at 50 MHz. It executes
every RV32I and M instruction with a five-stage pipeline (fetch, decode,
execute, memory, write-back) and starts at address 0 after every reset. Its
memory map is listed in the following table. An access outside every listed
range raises a load access fault (cause 5) or a store access fault (cause 7),
and an instruction fetched from outside the RAM raises an instruction access
fault (cause 1).

===========================  =========================================  ================
Range                        Content                                    Accesses
===========================  =========================================  ================
0x0000_0000 to 0x0001_FFFF   RAM, 128 KB, instruction fetch and data    every size
0x1000_0000 to 0x1000_FFFF   ESC address space at 0x1000_0000 plus the  every size
                             ESC byte address, through the PDI bridge
                             (13.2)
0x2000_0000 to 0x2000_0023   peripherals                                loads of every
                                                                        size, word
                                                                        stores
===========================  =========================================  ================

Every load and store must be naturally aligned in every range: a halfword at
an even address and a word at a multiple of four. Any other access raises a
load address misaligned (cause 4) or store address misaligned (cause 6)
exception and accesses nothing. A byte or halfword store to a peripheral
raises a store access fault.

The peripheral registers are listed in the following table. Every one of
them except the reset cause returns to its reset value on every CPU reset.

============  ===============================================  =====  ===========
Address       Register                                         Acc.   Reset
============  ===============================================  =====  ===========
0x2000_0000   mtime bits 31:0, microseconds                    R/W    0
0x2000_0004   mtime bits 63:32                                 R/W    0
0x2000_0008   mtimecmp bits 31:0                               R/W    0xFFFFFFFF
0x2000_000C   mtimecmp bits 63:32                              R/W    0xFFFFFFFF
0x2000_0010   PDI bridge status: bit 0 refused (sticky, write  R/W1C  0
              1 to clear), bit 1 clk_core in reset (live)
0x2000_0014   CPU watchdog time in microseconds, 0 is off      R/W    0
0x2000_0018   CPU watchdog kick, any written value             W      reads 0
0x2000_001C   reset cause: bit 0 reset pin or PLL lock, bit 1  R/W1C  see 13.7
              ESC reset PDI (0x0041), bit 2 CPU watchdog
0x2000_0020   PROTECT_END                                      R      build value
============  ===============================================  =====  ===========

mtime counts once every 50 clk_cpu cycles, so it counts microseconds. A
store to one half of mtime replaces that half and the count of that cycle is
lost. Reading the two halves is not atomic, so the firmware reads the upper
half again to detect a carry.

The CPU watchdog counts the ticks of mtime while its time is not 0. A write
of the time or a kick restarts the count from 0, and a tick in the same cycle
is not counted. The ticks run free, so the first one comes 1 to 50 clk_cpu
cycles after the write or kick. The watchdog expires at the first tick after
the count has reached the time, and its CPU reset request (13.7, 14.3) rises
two cycles after that tick. The CPU domain reset therefore rises between
time + 0.10 and time + 1.08 microseconds after the cycle of the last write
or kick.

The protected image occupies the RAM from address 0 up to PROTECT_END - 1.
The build sets PROTECT_END from the end of the load copy of initialized
data, rounded up to 256 bytes, and the top level passes it to the CPU
subsystem as FW_PROTECT_END. A store into the protected image is dropped and
raises a store access fault (cause 7, mtval the address). Fetches and loads
of the protected image are not restricted.

13.2 PDI bridge
---------------

The PDI bridge carries one 32-bit access at a time from the memory stage of
the core to port B, where it is client 1 behind io_engine. It uses a
four-phase request and acknowledge handshake in which each direction passes
two flip-flops, and the address, byte enables and data are held stable
across the crossing. The instruction waits in the memory stage until the
access ends, so the instructions behind it wait too. Each access size maps
to one port B word access, as the following table gives.

===================  ==========================  ============================
Instruction          Port B access               Result
===================  ==========================  ============================
LW                   read, byte enables 1111     the word
LH, LHU, LB, LBU     read, byte enables 1111     the addressed bytes of the
                                                 word, sign or zero extended
SW                   write, byte enables 1111    none
SH                   write, byte enables 0011    none
                     or 1100
SB                   write, one byte enable      none
misaligned (13.1)    none                        cause 4 or 6
===================  ==========================  ============================

Note that a byte or halfword load checks and reads all four bytes of its word
against the SyncManagers (6.1), so it takes part in the buffer exchange of
every byte of the word.

An access holds its instruction in the memory stage for 7 + floor((L - 1) /
2) or 7 + floor(L / 2) clk_cpu cycles, where L is the number of clk_core
cycles from pb_req to pb_ack. The request takes two clk_core flip-flops and a
capture cycle to reach port B, and the acknowledge takes two clk_cpu
flip-flops and a result register to return. Which of the two values holds
depends on the phase of clk_core against clk_cpu. The lower one holds when
the first clk_core edge after the clk_cpu edge that raises the request falls
less than 10 ns after it. The higher one holds when the edges of the two
clocks coincide, because the request is then first sampled 10 ns after it
rises. The values differ only for even L, and with L = 3 both give 8 cycles.

The clk_cpu side starts a new request only after the handshake of the
previous one has returned to idle. An ESC access that enters the memory
stage j cycles after the previous ESC access left it therefore waits
max(0, 3 - j) cycles more, so one in the next instruction waits 3 cycles
more.

These figures hold in zero-delay simulation. In hardware the PLL places
the edges of both clocks together within the clock skew, and each
synchronizer flip-flop can then resolve on either side of an edge, so an
isolated access takes 6 + floor((L - 1) / 2) to 9 + floor((L - 1) / 2)
cycles. No rule of this specification and no firmware function depends on
the exact figure, because L itself varies with port B traffic (7.4) and the
bridge treats the two clocks as unrelated.

A byte that port B refuses (pb_refused) reads 0 and is not written, and it
sets the refused bit of the PDI bridge status. The access then ends
normally and raises no exception. While clk_core is in reset, as seen
through two clk_cpu flip-flops, the bridge refuses every request at once.
The access ends after two cycles in the memory stage, reads 0, writes
nothing and sets the refused bit. A request made before the bridge has seen
the reset, or in flight when the reset begins, stays pending and is carried
out after clk_core leaves reset, so a write in flight can take effect twice.

A CPU reset does not reset the clk_cpu side of the handshake. An access that
the bridge has requested is completed on the clk_core side whole, and its
acknowledge is dropped. The first access after the CPU reset waits until
request and acknowledge are both low again.

13.3 Traps, interrupts and CSRs
-------------------------------

The core implements the machine-mode CSRs of the following table. Any other
CSR address raises an illegal instruction exception, and so does an
instruction that would write a read-only CSR (address bits 11:10 equal to
3). CSRRS and CSRRC with rs1 equal to x0, and their immediate forms with 0,
do not write. Every CSR returns to the value in the Reset column on a CPU
reset.

================  ======  =========================================  ==========
CSR               Addr.   Content                                    Reset
================  ======  =========================================  ==========
mstatus           0x300   bit 3 MIE, bit 7 MPIE, bits 12:11 MPP      0x1800
                          read as 3, other bits read 0
misa              0x301   0x40001100 (RV32IM), writes ignored        0x40001100
mie               0x304   bit 7 MTIE, bit 11 MEIE, other bits 0      0
mtvec             0x305   trap address, bits 1:0 read 0 (direct)     0
mstatush          0x310   reads 0, writes ignored                    0
mscratch          0x340   32 bits                                    0
mepc              0x341   bits 1:0 read 0                            0
mcause            0x342   32 bits                                    0
mtval             0x343   32 bits                                    0
mip               0x344   bit 7 MTIP, bit 11 MEIP, writes ignored    live
mcycle, mcycleh   0xB00,  clk_cpu cycles, 64 bits                    0
                  0xB80
minstret,         0xB02,  instructions retired, 64 bits              0
minstreth         0xB82
cycle, cycleh     0xC00,  read-only copies of mcycle                 0
                  0xC80
instret,          0xC02,  read-only copies of minstret               0
instreth          0xC82
mvendorid,        0xF11   0, read-only                               0
marchid, mimpid,  to
mhartid           0xF14
================  ======  =========================================  ==========

The trap causes are listed in the following table, interrupts first and then
the exceptions in order of priority. An exception is raised by the
instruction in the execute stage, which then has no effect.

==========  ====================================  ===========================
mcause      Trap                                  mtval
==========  ====================================  ===========================
0x8000000B  machine external interrupt            0
0x80000007  machine timer interrupt               0
1           instruction access fault, fetch       the instruction address
            outside the RAM
2           illegal instruction, including an     the instruction
            unknown CSR or a read-only CSR write
11          ECALL                                 0
3           EBREAK                                the instruction address
0           jump or taken branch to an address    the target address
            that is not a multiple of four
4, 6        load or store address misaligned      the access address
5, 7        load or store access fault, unmapped  the access address
            address, sub-word peripheral store,
            store into the protected image
==========  ====================================  ===========================

On a trap mepc takes the address of the instruction in execute, mcause and
mtval are written, MPIE takes MIE, MIE is cleared and execution continues
at mtvec. MRET sets MIE to MPIE, sets MPIE to 1 and continues at mepc. ECALL
and EBREAK do not retire. FENCE and WFI execute as instructions without an
effect. FENCE.I refetches the instructions that follow it, so a store ahead
of it that changes the next instruction takes effect.

The machine external interrupt is pending (MEIP) while the AL event request
AND the AL event mask is not zero (al_irq, 4.7). al_irq reaches clk_cpu
through a two flip-flop synchronizer and one register, so MEIP follows it
within three clk_cpu cycles. The machine timer interrupt is pending (MTIP)
while mtime is at least mtimecmp, and it follows a change of either within
two clk_cpu cycles. An interrupt is taken when MIE is set and an interrupt is both
pending and enabled in mie, the external one first. It is taken on the
instruction in the execute stage, which is not executed and whose address
goes to mepc. An interrupt waits while an ESC access is in the memory stage
and while a multiply or divide is under way.

Every instruction takes one clk_cpu cycle except the following. A multiply
takes 3 cycles and a divide or remainder 34 cycles in the execute stage. An
instruction that uses the result of the load just before it waits one cycle.
A taken branch, a jump, MRET, FENCE.I and a trap cost two cycles more. An
ESC access takes the time given in 13.2.

Division by zero gives a quotient of all ones and a remainder equal to the
dividend, and the signed overflow -2^31 / -1 gives -2^31 with a remainder
of 0.

13.4 EEPROM and MDIO access
---------------------------

The EEPROM and MDIO masters are in clk_core at 0x0500 and 0x0510, so both
the master and the firmware use them through their registers (4.10, 4.11).
The firmware never uses the MDIO master.

At start the firmware offers nothing and waits for the master to offer the
EEPROM. It looks for the offer in every pass of its main loop and runs the
state machine and the mailbox meanwhile. When 0x0500 bits 1:0 read 01, it
takes the EEPROM by writing 1 to 0x0501 and makes four read commands, at
word addresses 0, 4, 8 and 12, which return words 0 to 15. A command is
started by writing the word address to 0x0504 and then 0x0100 to 0x0502, and
it has ended when 0x0502 bit 15 (busy) reads 0. A command that ends with bit
13 or bit 14 set, or that stays busy for more than 20 ms, is tried again,
and the load fails after three tries of one command. The firmware writes 0
to 0x0501 after the last command, whether the load succeeded or failed. When
the master takes the EEPROM back during the load (0x0500 bit 0 cleared or
bit 1 set), the firmware writes 0 to 0x0501, waits for a new offer and
starts again from word 0.

The load succeeds when all four commands ended without an error bit and the
low byte of word 7 equals the CRC-8 of words 0 to 6 (polynomial 0x07,
initial value 0xFF, not reflected, bytes taken low byte first). Only then
are the values in the following table applied. A failed load applies nothing
and is not repeated.

=======  ============================  ========================================
Words    Content                       Use
=======  ============================  ========================================
2        SYNC pulse length, 10 ns      written to 0x0982 through the PDI
4        configured station alias      written to 0x0012
8, 9     vendor ID                     0x1018:01
10, 11   product code                  0x1018:02
12, 13   revision                      0x1018:03
14, 15   serial number                 0x1018:04
=======  ============================  ========================================

Until a load succeeds, and for good when the master never offers the
EEPROM, the entries of 0x1018:01 to 0x1018:04 read 0, 0x0012 and 0x0982
keep their values and the terminal otherwise works normally. The EEPROM
content is laid out in doc/interface.rst section 7.

13.5 EtherCAT state machine
---------------------------

The firmware runs the EtherCAT state machine ([ECATFPGA] 2.11, [DL] clause
on the application layer interface) in a polling loop and does not use the
CPU interrupt. Each pass reads the AL event request (0x0220). When bit 0 is
set it reads AL control (0x0120), which clears the event, and handles the
request in the same pass. A pass makes at most about 210 PDI accesses, most
of them the two mailbox buffers of 13.6, so with up to 2 us per access it
lasts at most about 0.5 ms and every AL control event is answered within
1 ms. The 2 us figure is an allowance per access. An access that port B
serves without waiting takes at most 14 clk_cpu cycles (0.28 us, 13.2 with
L = 12 for a read), and the rest covers the waits of port B behind io_engine
(12.4) and port A (7.4).

The accepted transitions and their checks are listed in the following table.
Every other requested change is refused with the code of the table.

==============================  =============================================  ========
Transition                      Check                                          Code
==============================  =============================================  ========
any state to INIT               none
INIT to PRE-OP                  SyncManagers 0 and 1 are valid mailboxes       0x0016
PRE-OP to SAFE-OP               SyncManagers 0 and 1 are valid mailboxes,      0x0016
                                SyncManager 2 and 0x1C12:00 = 1 fit the        0x001D
                                outputs, SyncManager 3 and 0x1C13:00 = 1 fit   0x001E
                                the inputs
SAFE-OP to OP                   a SyncManager 2 completion since SAFE-OP was   0x0019
                                entered, process data watchdog running         0x001B
                                (0x0440 bit 0)
OP to SAFE-OP, OP to PRE-OP,    none
SAFE-OP to PRE-OP
any state to BOOT               refused, no bootstrap protocol                 0x0011
INIT to SAFE-OP, INIT to OP,    refused                                        0x0011
PRE-OP to OP
state 0, 5 to 7, 9 to 15        refused                                        0x0012
==============================  =============================================  ========

The SyncManager checks are listed in the following table. Bits 4 to 6 of the
control byte (event enables and watchdog trigger) are not checked. A length
other than exactly the record length of 12.3 is refused for SyncManagers 2
and 3, because io_engine writes and reads whole record sets and a longer
buffer would never complete.

===================  ==================  ==================  =================  =================
Item                 SyncManager 0       SyncManager 1       SyncManager 2      SyncManager 3
===================  ==================  ==================  =================  =================
mode (+4 bits 1:0)   2, mailbox          2, mailbox          0, three-buffer    0, three-buffer
direction (+4 3:2)   1, master writes    0, master reads     1, master writes   0, master reads
length B             32 to 256, a        32 to 256, a        exactly 64         exactly 256
                     multiple of 4       multiple of 4
start S              a multiple of 4     a multiple of 4     a multiple of 4    a multiple of 4
bytes used           S to S+B-1          S to S+B-1          S to S+3B-1        S to S+3B-1
bytes used within    0x1000 to 0xFDFF    0x1000 to 0xFDFF    0x1000 to 0xFDFF   0x1000 to 0xFDFF
no overlap with      SyncManager 1       SyncManager 0       0, 1 and 3         0, 1 and 2
===================  ==================  ==================  =================  =================

Every SyncManager of the table must also have +6 bit 0 at 1 and +7 bit 0 at
0. The upper bound 0xFDFF keeps the buffers below the io_engine copies of
12.3. The firmware reads the SyncManager registers only when it checks a
transition, so a change made later is not seen until the next one.

A refused change sets the error indication (AL status bit 4) and writes the
code to AL status code. It leaves the state as it is, except in OP, where it
changes to SAFE-OP. While the error indication is set, a request without the
error acknowledge bit (AL control bit 4) is ignored. A request with it
clears the indication and the code and is then handled as any request. AL
control bit 5 (device identification) is ignored and AL status bit 5 stays
0.

The firmware writes AL status code and then AL status, each as one
halfword, so a master that sees the error indication also sees its code. It
writes them only when the state, the error indication or the code changes,
so a request for the current state without an acknowledge writes nothing.
AL status with state OP is written only on the change from SAFE-OP to OP.
The sticky safe state of 12.5 is therefore cleared only by a real entry into
OP, and never by the firmware in OP. At start the firmware writes code 0 and
AL status INIT.

A SyncManager 2 completion is seen through the io_engine status word at
0xFF40, whose bits 15:0 count the applied output records. The firmware reads
the count when it enters SAFE-OP and in every pass in SAFE-OP, and any change
counts as a completion. io_engine must therefore count every output record
it reads after a completion, also while the outputs are held at their safe
value, which they always are in SAFE-OP.

In every pass in OP the firmware reads 0x0440 bit 0. When it reads 0 (the
process data watchdog expired), the firmware changes to SAFE-OP with the
error indication and code 0x001B. The outputs have already fallen to their
safe value in the cycle of the expiry (12.5). A change from INIT to PRE-OP
starts the mailbox service of 13.6 and any change to INIT stops it.

The firmware starts the CPU watchdog (peripheral 0x14) with 100 ms and kicks
it in every pass. A trap of the core stops the firmware in a loop, so the
CPU watchdog then resets the CPU domain and AL status returns to INIT (4.6).

After a reset of clk_core alone the firmware starts again from INIT. A
refused PDI access outside the mailbox buffers, or an AL status whose state
differs from the one written, marks that reset, because register accesses
are refused only while clk_core is in reset. The firmware then writes AL
status code 0 and AL status INIT, writes the station alias and SYNC pulse
length of a loaded SII image again and stops the mailbox service. It repeats
this in every pass until none of these writes is refused.

13.6 CoE SDO server
-------------------

The firmware serves CoE SDO requests (IEC 61158-6-12, Application layer
protocol specification, Type 12 elements, clause on CoE) through the
mailboxes of SyncManager 0 (master to slave, length B0) and SyncManager 1
(slave to master, length B1) in PRE-OP, SAFE-OP and OP. Every message starts
with the mailbox header in the following table, and a CoE message continues
with the two-byte CoE header (bits 8:0 number, bits 15:12 service).

======  ====  =================================================================
Offset  Size  Field
======  ====  =================================================================
0       2     length of the data after the header, in bytes
2       2     address, 0 in every reply
4       1     bits 5:0 channel, bits 7:6 priority, 0 in every reply
5       1     bits 3:0 type (0 error, 3 CoE), bits 6:4 counter
======  ====  =================================================================

13.6.1 Mailbox transport
~~~~~~~~~~~~~~~~~~~~~~~~

In every pass the firmware first compares the repeat request of SyncManager
1 (+6 bit 1) with its repeat acknowledge (+7 bit 1). When they differ it
writes its last reply again if SyncManager 1 is empty, and then sets the
acknowledge equal to the request (6.6). It then writes a reply that waits
for SyncManager 1 to empty. Only when no reply waits does it look at
SyncManager 0, and when the mailbox is full it reads all B0 bytes as word
loads in ascending order, each word once, so the last word empties the
mailbox. A reply is written as all B1 bytes in ascending word order, padded
with 0, because only the last byte hands the buffer to the master. One
request is therefore handled at a time, and the master must read each reply
before its next request is taken.

A request is checked in the order of the following table, and the first
failing check decides the answer. A mailbox error reply has type 0, length
4, and data 0x0001 followed by the detail code.

=============================================  ==============================
Request                                        Answer
=============================================  ==============================
length above B0 - 6                            mailbox error, detail 0x0008
counter not 0 and equal to that of the last    none, it is a repeat
request
type other than 3 (CoE)                        mailbox error, detail 0x0002
length below 2                                 mailbox error, detail 0x0006
CoE service other than 2 (SDO request)         mailbox error, detail 0x0004
length below 10                                mailbox error, detail 0x0006
SDO request                                    SDO response, CoE service 3
=============================================  ==============================

The counter of the last request is cleared on entering PRE-OP from INIT.
Replies carry counters 1 to 7 in turn, starting with 1 after that entry.
The refused bit of the PDI bridge is taken after the B0 words have been read
and after a reply has been written, and a request with a refused word is
dropped.

13.6.2 SDO transfers
~~~~~~~~~~~~~~~~~~~~

The SDO services are listed in the following table by the command byte that
follows the CoE header. A transfer in progress ends when a new upload or
download starts, on an abort from either side and when the mailbox service
stops. Complete access (command bit 4) is refused with 0x06010000, and block
transfers and the SDO information service are not served.

===========  ==================  ==============================================
Command      Request             Reply
===========  ==================  ==============================================
0x23 to      expedited download  0x60 after the write. Bits 3:2 give the
0x2F                             number of unused bytes of the 4-byte field
                                 when bit 0 is set, and the entry size counts
                                 when it is not.
0x21         normal download     4-byte size, then up to B0 - 16 data bytes.
                                 0x60. Segments follow when the size exceeds
                                 the data sent.
0x00 to      download segment    bit 4 toggle, bits 3:1 unused bytes, bit 0
0x1F                             last. The data is the message length less 3,
                                 or 7 less the unused bytes when the length is
                                 10. 0x20 with the toggle.
0x40         upload              a value of 1 to 4 bytes is expedited (0x43
                                 with bits 3:2 unused bytes). A longer value
                                 gives 0x41, its size and the first B1 - 16
                                 bytes, and segments follow when it does not
                                 fit.
0x60, 0x70   upload segment      toggle in bit 4. The reply carries up to B1 -
                                 9 bytes, padded to 7 with bits 3:1 giving the
                                 padding, and bit 0 set on the last segment.
0x80         abort               ends the transfer, no reply
===========  ==================  ==============================================

The first segment of a transfer has toggle 0. A download is written to the
entry only when its last byte has arrived, so an aborted download changes
nothing. An upload takes a copy of the whole value when it starts, so its
segments are consistent. The abort codes are given in the following table.

===========  ==================================================================
Code         Cause
===========  ==================================================================
0x05030000   segment with the wrong toggle
0x05040001   segment without a transfer in progress, normal download without
             a size, block transfer and other unknown commands
0x06010000   complete access
0x06010002   download to a read-only entry
0x06020000   index not in the dictionary
0x06070012   download longer than the entry, or segments past the size given
0x06070013   download shorter than the entry, or last segment before the size
             given
0x06090011   subindex not in the object
0x06090030   value outside the allowed values of the entry
0x08000022   download to an entry writable only in PRE-OP, in SAFE-OP or OP
===========  ==================================================================

No entry is write-only, so 0x06010001 is never sent, and 0x08000000 is sent
only for a write to an entry without a store, which the dictionary does not
hold.

13.6.3 Object dictionary
~~~~~~~~~~~~~~~~~~~~~~~~

The objects are listed in the following table, c being the channel number 0
to 15. Access RO is read-only, RW is writable in PRE-OP, SAFE-OP and OP, and
RW-P is writable in PRE-OP only. The size of a download must equal the size
of a numeric entry, and a VISIBLE_STRING download may have any size from 1
to its capacity. Strings are uploaded without a terminating zero. A missing
subindex between the listed ones (0x1C32:03, 0x1C32:05 to 0x1C32:09) does
not exist.

===========  =======  ==========================  ==============  ======  ===================================
Index        Sub      Name                        Type            Access  Value
===========  =======  ==========================  ==============  ======  ===================================
0x1000       0        device type                 UNSIGNED32      RO      0x00001389
0x1001       0        error register              UNSIGNED8       RO      1 while the AL status error
                                                                          indication is set, else 0
0x1008       0        device name                 VISIBLE_STRING  RO      "floe-esc"
0x1009       0        hardware version            VISIBLE_STRING  RO      "1"
0x100A       0        software version            VISIBLE_STRING  RO      "1.0"
0x1018       0        identity, entries           UNSIGNED8       RO      4
0x1018       1 to 4   vendor ID, product code,    UNSIGNED32      RO      from the SII EEPROM (13.4), 0
                      revision, serial number                             until loaded
0x1600       0        RxPDO mapping, entries      UNSIGNED8       RO      96
0x1600       1+6c     channel c output            UNSIGNED32      RO      0x70000101 + 0x10000 c
             2+6c     channel c clear overflow                            0x70000201 + 0x10000 c
             3+6c     channel c clear quadrature                          0x70000301 + 0x10000 c
             4+6c     gap of 5 bits                                       0x00000005
             5+6c     channel c acknowledge                               0x70000408 + 0x10000 c
             6+6c     gap of 16 bits                                      0x00000010
0x1A00       0        TxPDO mapping, entries      UNSIGNED8       RO      208
0x1A00       1+13c    channel c count             UNSIGNED32      RO      0x60000120 + 0x10000 c
             2+13c    channel c latched count                             0x60000220 + 0x10000 c
             3+13c    channel c latch time                                0x60000328 + 0x10000 c
             4+13c    channel c sequence number                           0x60000408 + 0x10000 c
             5+13c    channel c status bits 0-6                           0x60000501 + 0x10000 c
             to                                                           to 0x60000B01 + 0x10000 c
             11+13c
             12+13c   gap of 1 bit                                        0x00000001
             13+13c   channel c event count                               0x60000C08 + 0x10000 c
0x1C00       0        SyncManager types, entries  UNSIGNED8       RO      4
0x1C00       1 to 4   type of SyncManager 0 to 3  UNSIGNED8       RO      1, 2, 3, 4
0x1C12       0        RxPDO assignment, entries   UNSIGNED8       RW-P    1 at reset, 0 or 1 allowed
0x1C12       1        assigned RxPDO              UNSIGNED16      RW-P    0x1600, only 0x1600 allowed
0x1C13       0        TxPDO assignment, entries   UNSIGNED8       RW-P    1 at reset, 0 or 1 allowed
0x1C13       1        assigned TxPDO              UNSIGNED16      RW-P    0x1A00, only 0x1A00 allowed
0x1C32       0        output sync, highest sub    UNSIGNED8       RO      10
0x1C32       1        synchronization type        UNSIGNED16      RO      2 (DC SYNC0) when 0x0981 bits 0 and
                                                                          1 are set, else 0 (free run)
0x1C32       2        cycle time, ns              UNSIGNED32      RW-P    0 at reset, any value, shared with
                                                                          0x1C33:02
0x1C32       4        supported sync types        UNSIGNED16      RO      0x0005 (bit 0 free run, bit 2 DC
                                                                          SYNC0)
0x1C32       10       SYNC0 cycle time, ns        UNSIGNED32      RO      0x09A0
0x1C33       0-10     input sync                  as 0x1C32       as      as 0x1C32
                                                                  0x1C32
0x2000       0        terminal label              VISIBLE_STRING  RW      capacity 512, 347 bytes of text at
                                                                          reset
0x6000+c     0        channel c inputs, entries   UNSIGNED8       RO      12
0x6000+c     1        count                       UNSIGNED32      RO      input copy bytes 0 to 3
0x6000+c     2        latched count               UNSIGNED32      RO      input copy bytes 4 to 7
0x6000+c     3        latch time                  UNSIGNED40      RO      input copy bytes 8 to 12
0x6000+c     4        sequence number             UNSIGNED8       RO      input copy byte 13
0x6000+c     5-11     event valid, overflow,      BOOLEAN         RO      input copy byte 14, bits 0 to 6
                      quadrature error, A, B, Z,
                      output state
0x6000+c     12       event count                 UNSIGNED8       RO      input copy byte 15
0x7000+c     0        channel c outputs, entries  UNSIGNED8       RO      4
0x7000+c     1-3      output, clear overflow,     BOOLEAN         RO      output copy byte 0, bits 0 to 2
                      clear quadrature error
0x7000+c     4        acknowledge                 UNSIGNED8       RO      output copy byte 1
===========  =======  ==========================  ==============  ======  ===================================

The channel objects are read at each upload from the io_engine copies, the
input copy at 0xFE00 + 16c and the output copy at 0xFF00 + 4c (12.3), and
can hold words of two record times (doc/interface.rst 5.6). The mapping
objects describe the fixed records of 12.3 and are read-only. The PDO
assignment can be written only with its one allowed content, so a master
that clears sub 0, writes sub 1 and sets sub 0 again in PRE-OP is served,
and a sub 0 left at 0 refuses the change to SAFE-OP (13.5). The channels
have no settings in 12.1, so there are no 0x8000 + c objects.

The terminal label and the other writable values are kept in RAM. The label
is initialized data, so every CPU reset returns it to its text (13.7), which
makes it a direct check of the start-up copy. It is the object that needs a
segmented upload at every allowed B1, because its text is longer than 256 -
16 bytes.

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
enable in a cycle in which it can write (14.3).

The sources of a CPU reset are listed in the following table. The reset
cause register (13.1) is 1 after configuration and is changed only as the
table gives and by the firmware, which clears a bit by writing 1 to it.

============================  ===================  ==============================
Source                        Length               Reset cause
============================  ===================  ==============================
reset pin, PLL lock or the    while the source     set to 1 when the reset ends,
power-on counter (14.1)       lasts                because clk_core was also in
                                                   reset during it
ESC reset PDI (0x0041, 4.15)  100 clk_core cycles  bit 1 set when the reset ends
CPU watchdog expiry (13.1)    50 clk_cpu cycles    bit 2 set at the expiry
============================  ===================  ==============================

A CPU reset returns the pipeline, the CSRs (13.3) and the peripheral
registers except the reset cause (13.1) to their reset values, so the
watchdog is off after it. The RAM keeps its content, and the clk_cpu side of
the PDI bridge handshake completes an access in flight (13.2). cpu_in_reset,
the state of the CPU domain seen in clk_core, is high from the cycle in which
the RAM enables drop to the cycle in which they return, delayed by two
clk_core flip-flops. esc_regs uses it to hold AL status at INIT (12.5).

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

Every CPU reset follows the order of 13.7. rst_cpu_n from the clock and
reset block and the watchdog expiry only request a reset. rst_cpu_n is
sampled by two clk_cpu flip-flops, and the request is the OR of that sample
and the watchdog hold count, both clk_cpu registers. The sequence is listed
in the following table, where the request rises in cycle n - 1 and falls in
cycle m - 1.

==========  ============  ================  ====================================
Cycle       RAM enables   Domain reset      Pipeline and peripherals
==========  ============  ================  ====================================
n - 1       on            low               running, request seen
n           off           low               running, no RAM access takes effect
n + 1       off           high              in reset
m           off           low               still held in reset
m + 1       on            low               first fetch, from address 0
==========  ============  ================  ====================================

The pipeline and peripheral registers are reset synchronously from n + 1 to
m, and the sequence registers themselves start from their configuration
value and are never reset, so the sequence also runs at power-up. A request
must last at least two cycles, or the enables drop for one cycle while the
pipeline runs on. Every source meets this, because rst_cpu_n leaves a two
flip-flop reset synchronizer and the watchdog hold lasts 50 cycles.
The reset from 0x0041 lasts 100 clk_core cycles, which is 50 clk_cpu cycles
between n + 1 and m. A loss of PLL lock can disturb clk_cpu before cycle n,
and the order is not guaranteed in that case.

15 Test Plan
============

The rule groups of this specification and the tests that cover them are
listed in the following table. A row names the top-level tests (tb/top, run
from the lists of tests/cases/top), the unit benches (tb/unit), the firmware
host tests (fw-test, run by ``make fw-test``) and the reference model cases
(tests/cases/model) that exercise it. A row marked "in part" has items of its
Test column that no test covers, and a row without any test is marked "no
test yet". Unit checks that fail on the present RTL are listed with their
reason in tests/cases/unit/known_misses.lst. Every counterexample of the
protocol models becomes a test in the row of the rule it breaks.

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
2.6    top errors, cut_first_nibble;      every cut reason of the table, tail
       unit mii_ring                      value checked nibble for nibble, a
                                          cut on the first preamble nibble
3.2    top commands; model 01             each command addressed and not
                                          addressed, ADP, data and WKC
3.3    top commands; model 11             WKC with refused bytes, length 0, read
                                          only registers and parity errors
3.5    unit esc_regs, in part             IRQ field against event request and
                                          mask changes during a frame
3.6    model 05                           reads after writes in one frame, plain
                                          memory kept after a bad FCS
4.1    unit esc_regs                      frame and PDI writes to one register
                                          in one frame, commit cycle collisions,
                                          counter clear with an error in the
                                          commit cycle
4.5    top loop_ctrl, dl_status_port_up;  DL control fields and DL status bits
       unit esc_regs, in part             with link and clock changes, port_up
                                          against LINK with stopped clocks
4.6    unit esc_regs; top cpu_restart,    AL control event, AL status event, CPU
       in part                            reset to INIT
4.7    unit esc_regs, regs_ext; top       status event clears against changes
       dl_event_window                    before, between and after the byte
                                          reads of one frame
4.9    top io_safe, in part               both watchdogs with divider changes and
                                          time 0
4.10   top cpu_eeprom, cpu_esm,           EEPROM ownership, commands, refusal of
       eeprom_read_error, in part         the non-owner, missing acknowledge,
                                          data kept by a read with bit 13
4.11   top cpu_mdio, in part              MDIO ownership, read and write, read
                                          error
4.15   top resets, cpu_restart; unit      ESC reset PDI sequences, broken and
       esc_regs                           mixed between sides
5      top fmmu; unit fmmu_bank           FMMU bit mapping over every start and
                                          stop bit, overlapping FMMUs, merged
                                          accesses, more than four physical bytes
6      top syncman; unit sm_bank, pb      mailbox and three-buffer on both sides,
                                          bad frame drop, repeat, deactivate,
                                          configuration change, model
                                          counterexamples
6.1    unit pb; top io_refused_count      per-byte refusal of PDI word accesses
                                          across SyncManagers, hidden buffers
                                          and plain memory, three-buffer lengths
                                          1 to 9 and 64 at every start offset,
                                          refused io_engine words in 0x030D
7.2    unit pmem, pb; top                 injected parity errors on port A and
       parity_partial_write,              port B, LWR and LRW read-modify-writes
       parity_write_bypass                into a bad byte, also from two logical
                                          bytes through the write bypass
7.4    unit pmem, pb                      port B access in every cycle of a
                                          partial frame-side write, both orders
                                          accepted
8.2    top late_links, link_loss          power-up with late links, link loss and
                                          return, RX_CLK and TX_CLK stopped mid
                                          frame and restarted, set time
8.3    top loop_ctrl, auto_close_write,   every loop setting, auto close reopen by
       auto_close_bad_fcs, in part        frame and by a write of the unchanged
                                          value, a frame with a bad FCS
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
11     unit dc; top dc_receive_return     receive times with return delays before,
                                          during and long after the frame end
11.1   unit dc; top dc_wrap               low half starting at 0xFFFFFFF0 with
                                          captures in every cycle across the wrap
11.3   unit dc; top dc_track_r0,          DC tracking at 0, 40 and 80 ppm with and
       dc_track_r40, dc_track_r80, in     without a master that applies 0x0938
       part
11.4   unit dc; top dc_s2_follower,       compares of 4 and 8 bytes with the
       dc_s2_reference                    terminal as reference and as follower,
                                          sign and saturation of 0x092C, loop
                                          steps, offset clearing the loop
11.5   unit dc; top dc_sync_latch         SYNC0 and SYNC1 cyclic, single shot and
                                          acknowledged, owner bits of 0x0980,
                                          LATCH edges of both pins and polarities
11.7   top dc_track_p100, dc_track_m100,  100 ppm reference, system time checked
       in part                            at every SYNC0 after settling, three
                                          terminals in a line, the first the
                                          reference
12.1   unit io; top io_counts             filter pass and block widths, counting at
                                          the maximum rate, quadrature error,
                                          latch time against the pin edge
12.2   unit io; top io_fifo               event FIFO with lost frames, acknowledge
                                          and overflow, clear window, time across
                                          a 2^40 wrap
12.3   unit io; top cpu_esm               record layout, SyncManager settings
                                          that do not fit, lengths one below,
                                          equal to and one above the records
12.4   unit io; top io_sync, in part      output pin edges against frame end and
                                          SYNC0 with PDI and mailbox traffic
12.5   unit io; top io_safe               safe value on every dropped condition
13     unit cpu                           13.1 to 13.3: every instruction on
                                          corner values, hazards, traps, CSRs,
                                          interrupts, peripherals, ESC accesses
                                          of every size, bridge refusal during
                                          core reset
13.4   top cpu_esm; fw-test               SII load at start, EEPROM offered and
                                          taken back, image checksum
13.5   top cpu_esm; fw-test               ESM transitions and refusals with their
                                          codes, record lengths, OP conditions
13.6   top cpu_sdo; fw-test               SDO uploads and downloads, segmented
                                          transfers, aborts, PDO assignment,
                                          mailbox repeat
13.7   top cpu_restart; unit cpu          CPU reset in mid-traffic after changing
                                          initialized data, clean restart, store
                                          into the protected image, RAM enables
                                          around every reset source
14     top resets; unit cpu, pb, io, dc,  reset of each domain alone in
       in part                            mid-traffic and an access in the first
                                          cycle after each reset ends
=====  =================================  =======================================

The top-level tests named dc_* and io_* are defined in
tb/top/tb_tests_dc.svh and tb/top/tb_tests_io.svh but are not yet in a list
of tests/cases/top, so no make target runs them.

