=========================================
floe-esc Microarchitecture and Unit Ports
=========================================

1 Design
========

The core domain (clk_core, 100 MHz) holds every unit of the frame path. All of
them exchange nibbles on a slot grid of four core cycles and reach the process
memory and the registers through fixed-latency ports. This document fixes the
signals between the units, their timing and the register layout that the units
share. Shared types and constants are in ``rtl/common/floe_esc_pkg.sv``.

The source tree is arranged by unit, as the following table shows.

============================  ==============================================
Folder                        Contents
============================  ==============================================
rtl/common                    package, synchronizers, reset synchronizers, CRC
rtl/top                       floe_esc_top, clock generation, pin cells
rtl/mii                       mii_port and its RX and TX parts
rtl/ring                      port_ring
rtl/epu                       epu, fmmu_bank
rtl/sm                        sm_bank, sm_unit
rtl/pmem                      pmem, pmem_block
rtl/pb                        pb_mux, port B for io_engine and the PDI bridge
rtl/regs                      esc_regs, its watchdogs and LEDs, eeprom_master,
                              mdio_master
rtl/dc                        dc_unit, dc_rx_stamp, dc_loop, dc_sync, dc_latch
rtl/io                        io_engine, io_channel
rtl/cpu                       cpu_subsystem, RV32IM core, RAM, PDI bridge
fw                            firmware, SII EEPROM source, host tests
constraints                   LPF of the frozen pinout
flow                          synthesis and place-and-route scripts
tb                            testbenches, PHY models, reference model
model                         Murphi protocol models
scripts                       checks run by make
tests/cases                   test inputs written for this project
runs                          records of deciding runs
============================  ==============================================

2 Slot Grid and Nibble Stream
=============================

2.1 Core phase
--------------

A free-running two-bit counter ``core_phase`` in clk_core counts core cycles
modulo four. It is generated once in the top level and distributed to every
mii_port. It is never reset after configuration, so phases measured against it
stay valid across port resets.

2.2 Stream format
-----------------

Every path of the ring carries a ``nibble_t`` (package). The fields are listed
in the following table.

=====  =====================================================================
Field  Meaning
=====  =====================================================================
stb    one cycle per slot that carries a nibble or the frame-end marker
dv     the nibble belongs to a frame (preamble and SFD included)
cut    end the frame at this nibble with an inverted FCS
data   the nibble, low nibble of each byte first
=====  =====================================================================

A frame is a run of strobes with dv high, exactly four cycles apart, followed
exactly four cycles later by one strobe with dv low (the frame-end marker).
Between frames strobes can be absent. A stream changes its strobe phase only
between frames.

The transmitter handles ``cut`` as follows. It stops taking nibbles of the
current frame, completes an open byte with a zero nibble, sends the one's
complement of the correct FCS of the bytes sent so far (so the FCS is always
wrong), drops TX_EN and ignores the rest of the source frame up to its
frame-end marker. Every unit that must destroy or truncate a frame does so by
raising ``cut``; no other unit generates FCS tails.

2.3 Phase alignment
-------------------

Each mii_port measures ``tx_load_phase``, the value of ``core_phase`` in which
its TX holding register must be loaded (the cycle midway between two TX_CLK
edges, measured while the port is idle). The TX input of mii_port loads a
nibble only in a cycle where ``tx_in.stb`` is high and ``core_phase`` equals
``tx_load_phase``. A strobe at another phase is a design error and is asserted
against in simulation.

The path latency from the cycle in which a strobe leaves an RX elastic buffer
to the cycle in which it is presented at a TX input is fixed per route, as the
following table gives.

================  =========  ==============================================
Route             Cycles     Made of
================  =========  ==============================================
forwarding        2          ring output register, TX input register
processing        14         ring input register, EPU (12), ring output
================  =========  ==============================================

port_ring therefore asks each RX port to start reading a frame at
``rx_read_phase = (tx_load_phase[dest] - route_latency) mod 4``, where dest is
the TX port that the frame will leave by. The RX elastic buffer starts reading
a frame at the first cycle with that phase that is at least
``RX_START_CYCLES`` after the first nibble of the frame reached the core.

3 Unit Ports
============

3.1 mii_port
------------

One instance per port. It contains the RX input registers in the I/O cells,
the RX toggle and its synchronizer, the RX elastic buffer, the CRC check, the
TX holding register, the TX output registers and the TX phase measurement, the
free-running clock-presence toggles of RX_CLK and TX_CLK, the link input
synchronizer and the port resets. The core-side ports are listed in the
following table.

======================  =====  =============================================
Signal                  Dir    Meaning
======================  =====  =============================================
core_phase[1:0]         in     free-running phase
rx_read_phase[1:0]      in     read phase for the next frame, from port_ring
rx_out                  out    received stream on the slot grid
rx_sof                  out    pulse when the first nibble of a frame reaches
                               the core (before the elastic buffer)
tx_in                   in     stream to send
tx_load_phase[1:0]      out    measured load phase, valid when tx_ready
rx_sof_early            out    with rx_sof: the RX edge of the first nibble
                               fell in the earlier half of its core cycle
tx_ready                out    TX domain out of reset and phase known
tx_phase_early          out    the TX edge falls in the earlier half of its
                               core cycle, valid with tx_ready
tx_busy                 out    a frame is being sent, cut tail included
port_up                 out    link, RX_CLK and TX_CLK present for the set
                               time and both data paths out of reset
link_up                 out    synchronized LINK pin
ev_crc_err              out    pulse, invalid frame (bad unmarked FCS,
                               short, long, odd nibble count, bad preamble)
ev_fwd_err              out    pulse, valid frame with a marked FCS
ev_rx_err               out    pulse, RX_ER seen inside a frame
ev_lost_link            out    pulse, port_up fell
ev_underrun             out    pulse, elastic buffer ran empty inside a frame
rx_fcs_bad              out    pulse at the frame end before the elastic
                               buffer, the frame has no correct FCS over
                               whole bytes
======================  =====  =============================================

3.2 port_ring
-------------

port_ring routes the streams in the order 0, processing unit, 3, 1, 2, back
to 0. A closed port is skipped. Loop control per port comes from the DL
control register (0x0101), two bits per port: 0 auto, 1 auto close, 2 always
open, 3 always closed. A port is open when its loop setting and port_up allow
it. A change of the open state takes effect at a TX only while that TX is not
busy and no frame is routed to it.

=======================  =====  ============================================
Signal                   Dir    Meaning
=======================  =====  ============================================
rx[4]                    in     streams from mii_port
rx_read_phase[4]         out    read phase per RX port
tx[4]                    out    streams to mii_port
tx_load_phase[4]         in     from mii_port
tx_ready[4], tx_busy[4]  in     from mii_port
port_up[4]               in     from mii_port
rx_sof[4]                in     from mii_port
rx_fcs_bad[4]            in     from mii_port, with rx_sof for the good
                                frame of auto close
loop_ctrl[4]             in     DL control bits, two per port
loop_ctrl_write          in     pulse with the loop_ctrl value of a
                                committed frame write of 0x0101
port_open[4]             out    loop state for DL status
epu_in                   out    stream into the processing unit
epu_out                  in     stream out of the processing unit
port0_open               out    port 0 is open (circulating frame handling)
=======================  =====  ============================================

3.3 epu and fmmu_bank
---------------------

The processing unit parses the stream, plans every data byte's accesses ahead
of the data, runs port A, merges read data into the output, updates the
working counter, the circulating bit and the IRQ field and regenerates the
FCS. Its output strobe follows its input strobe by exactly ``EPU_LATENCY``
(12) cycles for every nibble, frame-end marker included.

fmmu_bank is instantiated inside epu. At each logical datagram header it
computes, per FMMU, the window of datagram byte indices it covers, its
physical base and its bit masks for the first, last and inner bytes, in three
cycles from ``dg_start``. The configuration is sampled at ``dg_start``, so a
datagram keeps the mapping it started with. For each data byte it returns up
to ``PHYS_PER_LOG`` (4) physical accesses in the order of
doc/specification.rst 5.2 and an overflow flag when more were needed. Each
FMMU offers two candidates per byte, part 0 at base + index and part 1 at
base + index + 1, so a byte has up to 32 candidates. The per-byte pipeline
is given in the following table, with cycle 0 the cycle of ``step``.

==========  ===============================================================
Cycles      Stage
==========  ===============================================================
0           window flags and logical mask of each FMMU taken (stage W)
1           physical masks, valid candidates (stage M)
2 to 4      round 0: first candidate leads access 0, its address is
            selected and every candidate with that address joins it
5 to 13     rounds 1 to 3 on the candidates left, one access each
11 to 14    assembly stage A of accesses 0 to 3, one access per cycle:
            within pairs of FMMUs, the highest writer of each physical bit
            and the highest reader of each logical bit
12 to 15    assembly stage B of accesses 0 to 3: the same among the pairs,
            response of that access registered
==========  ===============================================================

Steps come with consecutive indices from 0. Each FMMU's window flags for the
next step (first byte, last byte, inside, wrap point) are compared against a
count of the steps and registered between steps, so the shared index feeds
no compare in the step cycle. The leader of a round is the lowest set bit of
the candidates in order, found with a subtract on the carry chain. One
assembler serves the four accesses of a byte in turn. Round k holds its key
and members up to cycle 11 + 3k, so accesses 0 to 2 are fetched into the
assembler one cycle ahead and access 3 is taken from its round directly. A
byte uses the assembler in four cycles of its eight, so two bytes never meet
in it.

``rsp_step`` follows ``step`` by 16 cycles. epu steps data byte N at cycle 1
of byte N-4, so the response arrives at cycle 1 of byte N-2 as the
SyncManager checks need. The rounds and the assembly copies hold a byte for
at most eight cycles, so steps must be at least eight cycles apart. The
window flags are ready four cycles after ``dg_start``, so a step in the
cycle of ``dg_start`` or the three after it would see the previous window.
epu meets these rules because it steps once per byte at cycle 1 and raises
``dg_start`` at cycle 5, and fmmu_bank asserts them in simulation together
with the index sequence. Candidates left after the fourth round are not
served and raise ``rsp_overflow``.

Each read-enabled logical bit of an access comes with its rank in
``rsp_read_rank``, the number of the highest FMMU of that access that reads
the bit. epu takes every bit from the allowed access of highest rank whose
read showed no parity error, so a refused access leaves the bit to the next
lower FMMU that reads it (doc/specification.rst 5.3). The rank order of each
pair of accesses is compared when the response arrives and travels with the
plan.

The ports of epu are listed in the following table.

=========================  =====  ==========================================
Signal                     Dir    Meaning
=========================  =====  ==========================================
in, out                    both   streams
station_addr[15:0]         in     configured station address (0x0010)
fmmu_cfg[16]               in     committed FMMU configuration
irq_word[15:0]             in     ECAT event request AND mask, OR-ed into
                                  every datagram's IRQ field
quiet_time[15:0]           in     circulating-frame quiet time in microseconds
fwd_rule                   in     DL control bit 0, cut non-EtherCAT frames
port0_open                 in     from port_ring
a_*                        out    port A request (3.5)
a_rdata, a_perr            in     port A read data, PORTA_LATENCY later
rmw_lock_valid[7:0]        out    words of partial writes between their read
rmw_lock_word[7:0][13:0]   out    and their write, RMW_LOCKS entries (3.5)
reg_rd_req, reg_rd_addr    out    register read, address < 0x1000
reg_rd_hit, reg_rdata      in     PORTA_LATENCY later; hit selects the
                                  register value over the memory value
reg_wr_en, reg_wr_addr,    out    staged register write
reg_wr_data
fs_chk_*                   out    SyncManager check (3.4)
fs_res_*                   in     SyncManager result, two cycles later
frame_end_good             out    pulse after a frame with a good FCS ended
frame_end_bad              out    pulse after any other processed frame ended
ev_epu_err                 out    pulse, processing unit error
=========================  =====  ==========================================

3.4 sm_bank
-----------

sm_bank holds the buffer state of 16 SyncManagers and answers two check
ports, one for the frame side and one for port B. A check carries the
physical address of one planned access and whether it writes. The result
comes two cycles later and gives whether the address lies in an enabled
SyncManager, whether the access is allowed, and the address redirected to the
buffer that this side owns. Checks can arrive back to back, one per cycle on
each side, and each check is decided on the buffer state left by every
earlier check. Buffer ownership is taken at the check of the first byte. A
frame-side completion (last byte) is held pending and applied on
``frame_end_good`` or dropped on ``frame_end_bad``. A port B completion is
held until ``pb_gnt``. The rules are fixed by the protocol models and
doc/specification.rst.

The bank works in two stages. In the cycle in which a check arrives (compare
stage) every SyncManager compares the address with bounds registered from
``sm_cfg``, adds its buffer length once and twice to the address for the
redirection, and registers each sum as its XOR with the address, together
with its hit, the lowest hit of each group of four and its decoded access
kind. In the next cycle (rule stage) every group lead applies the access
rules as if its group were selected and picks its registered XOR term, which
is zero when the access is not moved. The leads are one-hot within a group,
so each group merges by OR, and the first hitting group gives the result,
which is registered. Only the selected SyncManager updates its buffer state.
``pb_gnt``,
``frame_end_good`` and ``frame_end_bad`` also act in the rule stage, one
cycle after they arrive. Events are therefore ordered by the cycle in which
they arrive at the ports, and within one cycle in the order of the following
table, exactly as in a bank with one-cycle results.

=====  ====================================================================
Order  Event
=====  ====================================================================
1      port B completion held for ``pb_gnt``
2      frame-side check
3      port B check
4      frame end, good or bad
=====  ====================================================================

A grant or frame end that arrives one cycle after a check, while that check
is in the rule stage, is ordered after it. A frame end acts on the pending
state from before the frame-side check of its own arrival cycle, so a
completion checked in a frame-end cycle would be lost. epu never checks in a
frame-end cycle, and sm_bank asserts this in simulation. A check in the cycle
in which ``sm_cfg`` changes is answered from the previous configuration, and
the change resets the buffer state after that check. The status bytes and
events change two cycles after the event that changes them.

sm_bank registers a port B check on entry, so that the range compares of
the sixteen SyncManagers start from a register inside the unit. A check that
pb_mux issues in cycle c therefore takes part in the order above in cycle
c + 1, and its result comes one cycle after that of a frame-side check.

A port B check decides the enabled bytes of one SyncManager at a time. When
an enabled byte lies in a guarded range, the lowest-numbered SyncManager
that guards any enabled byte is selected, and ``pb_res_lanes`` holds the
enabled bytes in its range, hidden buffers included. ``pb_res_allow`` holds
its visible bytes when its rule grants the access, and never a hidden byte.
When no enabled byte is guarded, ``pb_res_hit`` is 0 and ``pb_res_lanes``
and ``pb_res_allow`` both equal ``pb_chk_be``. Every allowed byte lane i is
redirected to ``pb_res_addr + i``, which can lie in the next word when the
buffer length is not a multiple of four. A held port B completion is
dropped by the next port B check, so ``pb_gnt`` must come before it. The
ports are listed in the following table.

=========================  =====  ==========================================
Signal                     Dir    Meaning
=========================  =====  ==========================================
sm_cfg[16]                 in     committed SyncManager configuration
fs_chk_valid               in     frame-side check
fs_chk_addr[15:0]          in     planned physical address
fs_chk_write               in     access writes
fs_res_hit                 out    address lies in an enabled SyncManager
fs_res_allow               out    access may be performed
fs_res_addr[15:0]          out    redirected physical address
frame_end_good/bad         in     from epu
pb_chk_valid               in     port B check, from pb_mux
pb_chk_addr[15:0]          in     byte address of the word, bits 1:0 zero
pb_chk_be[3:0]             in     bytes still to be decided
pb_chk_write               in     access writes
pb_res_hit                 out    an enabled byte lies in a guarded range,
                                  three cycles after pb_chk_valid
pb_res_lanes[3:0]          out    enabled bytes that this check decides
pb_res_allow[3:0]          out    of those, the bytes that may be accessed
pb_res_addr[15:0]          out    redirected address of byte lane 0
pb_gnt                     in     last pmem access of the decided bytes
                                  granted; a held port B completion takes
                                  its place in the order of this cycle
sm_status[16][7:0]         out    status bytes (0x0805 + 8n)
sm_pdi_events[15:0]        out    AL event bits for the SyncManagers
sm_ecat_events[15:0]       out    ECAT event bits for the SyncManagers
=========================  =====  ==========================================

3.5 pmem
--------

pmem is 32 DP16KD blocks in 2048 x 9 mode, four byte lanes by eight banks.
Byte address bits [1:0] select the lane, [15:13] the bank and [12:2] the word
in the block. Every byte carries even parity in its ninth bit.

Port A serves the frame side. A request is accepted in every cycle. Address
and write data pass two register stages to the blocks. Read data returns
through a register beside each block, which holds zero when its block was not
read, and one registered OR across the blocks, after which parity is checked.
``a_rdata`` is therefore valid exactly ``PORTA_LATENCY`` (5) cycles after
``a_req``. Writes take the same path and reach the block in issue order.

The architecture places a registered 8:1 bank mux and a 4:1 lane mux behind
the blocks. The unregistered DP16KD output alone takes 4.1 to 4.3 ns at speed
8, so a mux in front of the first register reached only 126 MHz out of
context. The per-block register and the OR keep the latency and reach
142.9 MHz out of context (the pmem timing run of the first build).

======================  =====  =============================================
Signal                  Dir    Meaning
======================  =====  =============================================
a_req, a_we             in     access this cycle, write
a_addr[15:0]            in     byte address
a_wdata[7:0]            in     write data
a_rvalid                out    read data valid, PORTA_LATENCY after a read
a_rdata[7:0]            out    read data
a_perr                  out    parity error on a_rdata
b_req, b_we             in     port B access, held unchanged until b_gnt
b_word[13:0]            in     word address (byte address bits [15:2])
b_be[3:0]               in     byte enables of a write
b_wdata[31:0]           in     write data
b_gnt                   out    access accepted this cycle, never in the
                               first cycle of a request
b_rvalid                out    read data valid, 4 cycles after b_gnt
b_rdata[31:0]           out    read data, all four bytes
b_perr[3:0]             out    parity error per byte
rmw_lock_valid[7:0]     in     from epu
rmw_lock_word[7:0]      in     from epu
======================  =====  =============================================

Port B waits, without accepting, in a cycle in which port A reaches the same
block word while either access writes, because the cross-port result of a
DP16KD is undefined. It also waits while its word matches a valid
``rmw_lock_word``, so that a port B write can never fall between the read and
the write of a partial frame-side write and be lost.

Both compares are made one cycle ahead and registered. In cycle n-1 the
pending request is compared with the port A request of that cycle and with
the lock entries of that cycle, and ``b_gnt`` in cycle n depends only on
these registers and on the request having been present in cycle n-1 without
a grant. A request is therefore granted two cycles after it is first
presented at the earliest, and a granted access reaches its blocks in the
next cycle, together with the port A access issued in cycle n-1. The
registered lock compare holds port B from the cycle after a lock entry
becomes valid to the cycle after it drops, so a lock must be valid from one
cycle after its read is issued up to one cycle before its write is issued.
epu holds each lock from its read issue to its write issue, which covers
that window.

epu drives one lock entry for each physical access of the two bytes whose
read-modify-writes can overlap, so ``RMW_LOCKS`` is twice ``PHYS_PER_LOG``
and no lock is ever dropped. A lock must be valid from two cycles after its
read is issued, when the read reaches the block, up to and including the
cycle in which its write is issued. In the cycle after that the write is in
the first request stage, and the collision wait holds port B. epu raises each
lock in the cycle of its read issue and drops it after its write issue.

3.6 esc_regs
------------

esc_regs holds the registers of the window 0x0000 to 0x0FFF that need logic.
Frame-side writes are staged per byte and take effect together on
``frame_end_good``; ``frame_end_bad`` drops them. Frame-side reads return the
committed values. The PDI side (32-bit, from pb_mux) registers each request
before any decode, so a PDI access writes or takes its read side effect in
the cycle after ``pdi_req`` and is answered one cycle later. The entry
registers are kept in several copies that synthesis does not merge: one
each for the EEPROM and MII masters, for the other writes and side effects
and for the answer, and one address copy per nibble of the read
multiplexer, so no copy drives much more than 200 loads.
Bytes of the window without logic are plain memory in pmem, so epu reads and
writes pmem for every address and takes ``reg_rdata`` instead where
``reg_rd_hit`` is set.

The frame-side write (``reg_wr_en``, ``reg_wr_addr``, ``reg_wr_data``) is
also registered before any decode, so a frame write reaches its staging
register in the cycle after ``reg_wr_en``. It has four copies, one each for
the misc slots and counter groups, for FMMU 0 to 7, for FMMU 8 to 15 and
for the SyncManagers. dc_unit keeps one copy of its own. The frame-side
read path is not delayed, so ``PORTA_LATENCY`` holds, and the commit and
drop keep their cycle. The write must therefore leave its entry register
before the frame end, which epu ensures with a wide margin. It issues the
write of a data byte in the write slots of the next byte (4), so the last
register write of a frame is followed by at least the second working
counter byte and the FCS (40 cycles) before the frame-end marker enters
epu, and by ``EPU_LATENCY`` more cycles before ``frame_end_good`` or
``frame_end_bad``. A frame that ends early has its last write within eight
cycles of the marker. esc_regs and dc_unit assert in simulation that no
write is in an entry register in a frame-end cycle. The counter group
clears are frame writes and pass the entry register. The staged side
effects of frame reads (the DL status and AL status event clears and the
latch re-arm of dc_unit) are taken from the read path and keep their cycle.

The frame-side read takes the register value in its third stage, two cycles
after ``reg_rd_req``. A frame read of DL status or AL status stages the
clear of its event in that cycle, and any set of the event from that cycle
to the commit drops the staged clear (finding L4). The staged clear is
dropped at every frame end, good or bad.

The ports added for the distributed clocks, the CPU subsystem, io_engine and
the two masters are listed in the following table. Every port is in
clk_core. The EEPROM and MDIO inputs are pins, which each master passes
through two flip-flops with ``async_reg``.

=====================  =====  ===============================================
Signal                 Dir    Meaning
=====================  =====  ===============================================
latch_event            in     dc_unit, a latch status bit is set, level
sync0_event            in     dc_unit, SYNC0 status, level
sync1_event            in     dc_unit, SYNC1 status, level
cpu_in_reset           in     CPU domain in reset, level
outputs_enable         out    to io_engine, outputs allowed (spec. 4.9)
al_irq                 out    AL event request AND mask not zero, register
eeprom_scl_oe          out    1 pulls SCL low
eeprom_sda_oe          out    1 pulls SDA low
eeprom_sda_in          in     SDA pin
mdc                    out    MDC pin
mdio_oe, mdio_out      out    MDIO driven while mdio_oe is 1
mdio_in                in     MDIO pin
=====================  =====  ===============================================

The registers of 0x0500 and 0x0510, their ownership and the command checks
stay in esc_regs. eeprom_master and mdio_master receive a start pulse in the
cycle in which an owner write of a valid command takes effect, together
with the address and data as they are after that write, and report busy, a
done pulse and the result, which esc_regs loads in the done cycle. Both
masters are clocked by clk_core and count their bus timing from it.

outputs_enable and the safe state are loaded from the next value of AL
status, of both watchdogs and of the safe state itself. esc_regs_watchdog
therefore gives its next running and expired values beside the registered
ones. The AL status next value also carries the CPU reset hold, which is
``cpu_in_reset`` or the 0x0041 request and its 100-cycle count.

3.7 cpu_subsystem
-----------------

cpu_subsystem (rtl/cpu) holds the RV32IM core, its 128 KB RAM, the
peripherals, the CPU reset sequence and both sides of the PDI bridge. All of
it runs in clk_cpu except cpu_bridge_core, which is port B client 1 in
clk_core. The behaviour seen by the firmware is fixed in
doc/specification.rst 13 and the crossings in doc/clocks.rst 2.5. The ports
are listed in the following table.

=====================  =====  ===============================================
Signal                 Dir    Meaning
=====================  =====  ===============================================
clk_cpu, rst_cpu_n     in     CPU clock, reset request from clock_reset
clk_core, rst_core_n   in     core clock and reset
pb_req, pb_we          out    port B client 1, request held until pb_ack
pb_addr[15:0]          out    byte address, bits 1:0 zero
pb_be[3:0]             out    byte enables, 1111 for every read
pb_wdata[31:0]         out    write data
pb_ack                 in     access done, one-cycle pulse
pb_rdata[31:0]         in     read data, valid with pb_ack
pb_refused[3:0]        in     refused bytes, valid with pb_ack
pb_perr[3:0]           in     parity errors, not used
al_irq                 in     AL event request AND mask not zero, clk_core
cpu_in_reset           out    CPU domain in reset, clk_core level
=====================  =====  ===============================================

The parameter FW_HEX names the image, one 32-bit little-endian word per line
with word 0 first, which $readmemh loads into the RAM in synthesis and
simulation. In simulation the plusarg ``+firmware=<path>`` takes precedence.
FW_PROTECT_END is the end of the protected image in bytes.

The pipeline has five stages. The RAM address register of port A is the
fetch stage, and the instruction leaves the RAM output straight into decode,
which reads the register file (distributed RAM) with a bypass from
write-back. Execute forwards from memory and write-back, resolves branches,
decides every exception and interrupt, writes the CSRs and issues RAM and
peripheral accesses, so a store can never be undone by an older
instruction. A taken branch, a jump, MRET, FENCE.I and a trap redirect the
fetch from a register one cycle later, so they cost two cycles. The
forwarding selects of execute are decided one cycle ahead from the stage
registers. A load result is forwarded from write-back only, so a dependent
instruction right after a load waits one cycle. That stall is decided after
the RAM output, too late to hold the fetch address, so the fetch goes on and
the waiting instruction is kept in a skid register. Both measures keep the
RAM output and the execute stage away from the fetch address, which was the
critical path (59.27 MHz out of context before, 72.46 MHz after). ESC accesses are made from the memory stage and
hold the pipeline until the bridge answers. Multiply and divide hold the
execute stage in cpu_muldiv, which forms the 64-bit product from four
18 x 18 multiplies (four MULT18X18D) in three cycles and divides one bit per
cycle in 34 cycles.

The RAM is one inferred 32768 x 32 memory with byte write enables. Yosys maps
it to 64 DP16KD in 16384 x 1 mode, two blocks deep per data bit, so only a
2:1 mux follows the blocks. Port A only fetches, and port B serves loads and
stores. The image reaches the INITVAL parameters of every block.

The source files are listed in the following table.

======================  =====================================================
File                    Contents
======================  =====================================================
cpu_subsystem.sv        reset sequence, reset cause, peripherals,
                        synchronizers, instances
cpu_core.sv             pipeline, decoder, CSRs, traps
cpu_muldiv.sv           multiplier and divider
cpu_ram.sv              128 KB RAM and its image
cpu_bridge.sv           PDI bridge, clk_cpu side
cpu_bridge_core.sv      PDI bridge, clk_core side
======================  =====================================================

3.8 dc_unit
-----------

dc_unit (rtl/dc) holds the distributed clocks of doc/specification.rst 11 in
clk_core. It contains one dc_rx_stamp per port and one at ``epu_in`` for the
receive times, dc_loop for the compare and the drift loop, dc_sync for SYNC0
and SYNC1, and one dc_latch per LATCH pin. Its frame-side and PDI ports have
the timing of esc_regs (3.6), and floe_esc_top merges the two units: the
frame-side hit is the OR of both hits, and the read data is taken from
dc_unit where its hit is set. Frame writes to 0x0900 to 0x09FF pass an
entry register as in esc_regs, are staged per byte and are applied on
``frame_end_good``. The owner bits of 0x0980 decide
which side may write the SYNC and LATCH registers, so a commit and a PDI
write never meet on one of them.

Local time, system time and their copies at fixed offsets gain the step of
the loop through one 64-bit add each in the same cycle, so none of them is
ever torn at a 2^32 ns wrap. ``lead_time`` runs 20 ns ahead of system time
for the SYNC compare, which is split into a registered compare of each half
of that one register. ``lag_time`` runs 20 ns behind it for the LATCH
stamps. The four partial products of the loop gains map to four MULT18X18D.
The ports are listed in the following table.

============================  =====  ===========================================
Signal                        Dir    Meaning
============================  =====  ===========================================
reg_rd_req, reg_rd_addr       in     frame-side read from epu, as for esc_regs
reg_rd_hit, reg_rdata[7:0]    out    PORTA_LATENCY later, hit for the bytes of
                                     doc/specification.rst 11.6
reg_wr_en, reg_wr_addr,       in     staged frame write from epu
reg_wr_data
frame_end_good/bad            in     commit or drop of the staged writes
pdi_req, pdi_we,              in     PDI word access from pb_mux, one cycle
pdi_addr[11:2], pdi_be[3:0],
pdi_wdata[31:0]
pdi_ack, pdi_hit,             out    two cycles after pdi_req, hit for a word
pdi_rdata[31:0]                      with a byte of the register table
station_addr[15:0]            in     committed station address, for the FPWR
                                     mark of the receive times
rx_stream[4], rx_sof[4]       in     from mii_port
rx_frame_bad[4]               in     OR of the error pulses of each port
rx_sof_early[4]               in     half-cycle RX edge, from mii_port
tx_phase_early[4]             in     half-cycle TX phase, from mii_port
                                     (invalid frame, forwarded error, RX_ER,
                                     underrun)
epu_in                        in     stream into the processing unit
system_time[63:0]             out    registered system time, to io_engine
sync0_pulse, sync1_pulse      out    high in the cycle in which a SYNC pin
                                     rises
sync0_active                  out    0x0981 bits 0 and 1 set, to io_engine
sync0_pin, sync1_pin          out    SYNC pins, 0 while not activated
latch0_pin, latch1_pin        in     LATCH pins, each through sync_2ff
latch_event, sync0_event,     out    status levels for the event registers of
sync1_event                          esc_regs
============================  =====  ===========================================

3.9 io_engine and io_channel
----------------------------

io_engine (rtl/io) holds the 16 channels of doc/specification.rst 12 as
io_channel instances and runs their records on port B as client 0 of pb_mux
(4.1). It registers the rule of specification 12.3 from ``sm_cfg`` every
cycle and holds the buffer starts while a job runs, so a job never moves
between two buffers. A job is a fixed sequence of word accesses with one
access outstanding. The input words are formed two stages ahead of port B,
so the next word is ready at each acknowledge, and the output words shift
through a chain of 16 records that the copy writes rotate again. Without
distributed clocks an input job is started by ``frame_start``, which
floe_esc_top raises for the first strobe with dv of each frame at
``epu_in``. The ports are listed in the following table.

======================  =====  =================================================
Signal                  Dir    Meaning
======================  =====  =================================================
ch_a_pin[15:0],         in     channel input pins, unsynchronized
ch_b_pin[15:0],
ch_z_pin[15:0]
ch_out_pin[15:0]        out    output register, drives the ch_out pins
system_time[63:0]       in     from dc_unit
sync0_pulse             in     from dc_unit, loads the outputs and starts an
                               input job while sync0_active is 1
sync0_active            in     from dc_unit
frame_start             in     pulse, first strobe of a frame at epu_in
sm_cfg[16]              in     committed SyncManager configuration
sm_pdi_events[15:0]     in     from sm_bank, bit 2 starts an output job
outputs_enable          in     from esc_regs, 0 clears every output and
                               staging register at the next edge
pb_*                    both   client 0 of pb_mux (4.1)
======================  =====  =================================================

Each io_channel passes A, B and Z through one sync_2ff and the four-sample
filter, keeps the quadrature count and the two flags, and latches the count
with ``latch_time`` on a rising Z. io_engine registers ``latch_time`` as the
low 40 bits of system time less 50 ns, the filter delay, so a latch carries
the time that specification 12.1 gives. The event FIFO is an inferred
512 x 72 memory that maps to two DP16KD. Its output is registered twice,
because the block output alone takes over 4 ns. An entry counts for the
head two cycles after its write, so a read of the block in the cycle of a
write to the same entry is never used. The ports are listed in the
following table.

======================  =====  =================================================
Signal                  Dir    Meaning
======================  =====  =================================================
a_pin, b_pin, z_pin     in     channel input pins, unsynchronized
latch_time[39:0]        in     time stamp for a latch in this cycle
apply                   in     an output record of this channel is applied
apply_ack[7:0]          in     its acknowledged sequence number
apply_clear_overflow,   in     its clear bits, acted on at a 0-to-1 change
apply_clear_error
count[31:0]             out    quadrature count
filtered[2:0]           out    filtered A, B and Z
overflow, quad_error    out    flags
head_valid              out    the FIFO holds an event for the records
head_sequence[7:0]      out    sequence number of the head
level[7:0]              out    events in the FIFO, saturating at 255
head_count[31:0],       out    latched count and time of the head
head_time[39:0]
======================  =====  =================================================

3.10 pb_mux
-----------

pb_mux (rtl/pb) runs port B of pmem for its two clients, with the order,
rounds and timing of 4.1. It connects to the port B check of sm_bank (3.4),
to port B of pmem (3.5) and to the PDI ports of esc_regs and dc_unit. The
acknowledge of client 1 also restarts the PDI watchdog in esc_regs, and an
acknowledge of either client with a refused or parity-flagged byte counts in
the PDI error counter. The
ports are listed in the following table.

============================  =====  ===========================================
Signal                        Dir    Meaning
============================  =====  ===========================================
client_*[2]                   both   the client signals of 4.1, client 0
                                     io_engine and client 1 the core side of
                                     the PDI bridge
b_req, b_we, b_word[13:0],    out    pmem port B request, held until b_gnt
b_be[3:0], b_wdata[31:0]
b_gnt, b_rvalid,              in     from pmem
b_rdata[31:0], b_perr[3:0]
pb_chk_valid,                 out    port B check of sm_bank
pb_chk_addr[15:0],
pb_chk_be[3:0], pb_chk_write
pb_res_hit, pb_res_lanes,     in     check result, two cycles later
pb_res_allow, pb_res_addr
pb_gnt                        out    grant of the last pmem access of a round
                                     with a SyncManager hit
regs_req, regs_we,            out    register window access to esc_regs, one
regs_addr[11:2],                     cycle
regs_be[3:0],
regs_wdata[31:0]
regs_ack, regs_hit,           in     two cycles after regs_req
regs_rdata[31:0]
dc_req, dc_we,                out    the same access to dc_unit
dc_addr[11:2], dc_be[3:0],
dc_wdata[31:0]
dc_ack, dc_hit,               in     two cycles after dc_req
dc_rdata[31:0]
============================  =====  ===========================================

4 Port A Schedule
=================

The processing unit steps exactly four core cycles per nibble. Cycle 0 of a
data byte is the cycle in which its low nibble is at the epu input. The byte's
eight port A slots are used as the following table gives.

=========  ================================================================
Cycles     Use
=========  ================================================================
0 to 3     reads of physical accesses 0 to 3 of this byte
4 to 7     writes of physical accesses 0 to 3 of the previous byte
=========  ================================================================

Read data of this byte returns in cycles 5 to 8 and is merged into the output
low nibble, which leaves the epu at cycle 12. A read whose word has a write of
the previous byte still to come takes the data of that write (write bypass).
A partial write whose read showed a parity error is not made, and a read that
bypasses it is flagged bad as well. Its bits then replace nothing, and a
partial write of the next byte is not made either. The access plan of a
byte (addresses, masks, SyncManager results) is complete before its cycle 0.

4.1 Port B
----------

pb_mux serves the two port B clients in clk_core, io_engine as client 0 and
the core side of the PDI bridge as client 1. It takes one access at a time
and runs it to its acknowledge before it takes the next. When both request
in the same cycle, client 0 is taken. Client 1 therefore waits while client 0
issues a new request in the cycle after each acknowledge. Each client has the
signals in the following table.

====================  =====  ================================================
Signal                Dir    Meaning
====================  =====  ================================================
req                   in     access requested, held until ack
we                    in     access writes
addr[15:0]            in     byte address, bits 1:0 zero
be[3:0]               in     enabled bytes, for reads and writes
wdata[31:0]           in     write data
ack                   out    one-cycle pulse, access done
rdata[31:0]           out    read data with ack. A refused or disabled byte
                             reads 0.
refused[3:0]          out    with ack, per byte, the SyncManager check
                             refused the byte (nothing written, 0 read)
perr[3:0]             out    with ack, parity error per byte read
====================  =====  ================================================

An access with no enabled byte is acknowledged without any other action. An
access to 0x0000 to 0x0FFF is presented for one cycle on the PDI ports of
esc_regs and dc_unit (``regs_*`` and ``dc_*``) and is also made on pmem at
its own word, without a SyncManager check. A write goes to both. A read
returns the register word when either unit answers with its hit and the
pmem word otherwise, masked to the enabled bytes.

The request to the units is presented in the first cycle of the pmem
request. Both units act on it in the next cycle, which is the earliest
grant cycle of pmem, and answer in the cycle after that. The answer
therefore comes at least three cycles before the pmem read data, because
pmem never grants in the first cycle of a request and returns read data
four cycles after the grant. A write is acknowledged two cycles after its
request at the earliest, so the answer of a write still falls inside its
own access. A simulation assertion in pb_mux checks both.

Every other access runs in rounds. A round checks the bytes still open on
sm_bank, which decides the bytes of one SyncManager, or all of them when
none is hit (3.4). The refused bytes of the round are added to ``refused``,
and the allowed bytes are accessed at the redirected address. When
``pb_res_addr[1:0]`` is not zero, the allowed bytes straddle two words, and
the round makes two pmem accesses, first at ``pb_res_addr[15:2]`` and then
at the next word, with data and enables shifted by whole bytes. Read data
is shifted back and merged. The grant of the last pmem access of a round
with a SyncManager hit is passed to sm_bank as ``pb_gnt``, so a held
completion is applied exactly once, and the next round starts after it. A
word reaches at most four rounds, one per byte, and two when it lies in one
SyncManager and plain memory.

The cycles of one round in the best case are given in the following table.
pmem adds a wait for every collision and lock.

=========================  =========================================
Step                       Cycles
=========================  =========================================
check to result            4
pmem request to grant      2 per access
grant to read data         5 per read access, merge included
=========================  =========================================

For a word that needs one round and one access, the acknowledge therefore
comes 12 cycles after the first cycle of a read request and 7 cycles after
that of a write request.

5 Implemented Registers
=======================

The registers that esc_regs implements are listed in the following table.
Access is given for the frame side (ECAT) and the PDI side. "W commit" means
a frame write that takes effect at the end of a frame with a good FCS. Every
other byte of 0x0000 to 0x0FFF is plain memory.

=============  ====  ==========================  ==========  ========  =========
Address        Size  Register                    ECAT        PDI       Reset
=============  ====  ==========================  ==========  ========  =========
0x0000         1     Type                        R           R         0xF5
0x0001         1     Revision                    R           R         0x01
0x0002         2     Build                       R           R         0x0001
0x0004         1     FMMUs supported             R           R         16
0x0005         1     SyncManagers supported      R           R         16
0x0006         1     RAM size (KB)               R           R         60
0x0007         1     Port descriptor             R           R         0xFF
0x0008         2     ESC features supported      R           R         0x000C
0x0010         2     Configured station address  R/W commit  R         0
0x0012         2     Configured station alias    R           R/W       0
0x0041         1     ESC reset PDI               W commit    W         0
0x0100         4     DL control                  R/W commit  R         0x00000001
0x0110         2     DL status                   R           R         live
0x0120         2     AL control                  R/W commit  R         0
0x0130         2     AL status                   R           R/W       0x0001
0x0134         2     AL status code              R           R/W       0
0x0200         2     ECAT event mask             R/W commit  R         0
0x0204         4     AL event mask               R           R/W       0x00FFFF0F
0x0210         2     ECAT event request          R           R         live
0x0220         4     AL event request            R           R         live
0x0300         8     RX error counters           R/W clear   R         0
0x0308         4     Forwarded RX error counts   R/W clear   R         0
0x030C         1     Processing unit error cnt   R/W clear   R         0
0x030D         1     PDI error counter           R/W clear   R         0
0x0310         4     Lost link counters          R/W clear   R         0
0x0400         2     Watchdog divider            R/W commit  R         0x09C2
0x0410         2     Watchdog time PDI           R/W commit  R         0x03E8
0x0420         2     Watchdog time process data  R/W commit  R         0x03E8
0x0440         2     Watchdog status PD          R           R         live
0x0442         1     Watchdog counter PD         R/W clear   R         0
0x0443         1     Watchdog counter PDI        R/W clear   R         0
0x0500         16    SII EEPROM interface        owner       owner     0x0502: 0x00C0
0x0510         8     MII management interface    owner       owner     0x0510: 0x0002
0x0600         256   FMMU 0 to 15, 16 B each     R/W commit  R         0
0x0800         128   SyncManager 0 to 15         R/W commit  R         0
0x0E00         2     Circulating quiet time, us  R/W commit  R/W       1000
=============  ====  ==========================  ==========  ========  =========

The SyncManager status byte (+5) and the PDI control byte (+7) are read from
sm_bank and written by the PDI side only. "R/W clear" means that a frame
write of any value to any byte of the counter group clears the whole group at
the commit. DL control bit 0 (forwarding rule) is 1 at reset, so non-EtherCAT
frames are destroyed (cut) by the processing unit. The ESC reset PDI register
resets the CPU domain when the bytes 0x52, 0x45, 0x53 are written in three
consecutive writes. The distributed clock registers from 0x0900 are plain
memory until the distributed clock unit is present. At 0x0500 and 0x0510
"owner" means that the side that owns the interface writes the command and
data bytes, while each side writes only its own ownership byte (0x0500 and
0x0516 by frame commit, 0x0501 and 0x0517 by the PDI). Every other byte of
both blocks resets to 0.
