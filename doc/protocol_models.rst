=====================================
floe-esc SyncManager Protocol Models
=====================================

1 Design
========

The SyncManager exchange is checked in two Murphi models before sm_bank is
written. ``model/sm_messages.m`` holds the messages between the frame side and
the PDI side for one SyncManager. ``model/epu_pipeline.m`` holds the
processing unit pipeline cycle by cycle against port B. Both are explicit
state models for rumur. Section 2 gives the rules that both models hold and
that sm_bank implements. Sections 3 and 4 describe the models, section 5 the
counterexamples they produced and section 6 the results.

The models are run outside CI with the commands in the following table. Both
targets compile the generated verifier with ``cc -O2 -mcx16``, run it on two
threads with stuttering deadlock detection and a limit of 300 s, and write
the rumur output to ``build/model``.

==================  ===========================================================
Command             Passes when
==================  ===========================================================
``make model``      each model finishes within the limit and reports no error
``make model-bad``  each rule variant listed in ``tests/cases/sm/model_bad.lst``
                    and ``tests/cases/pipeline/model_bad.lst`` stops on the
                    property that the list names
==================  ===========================================================

A rule variant is the model with one or more ``FIX_`` constants cleared,
which restores a rule as it was first written. Idle fields (tokens of closed
buffers, observer records of finished accesses, unused plan entries) are set
undefined with the Murphi ``undefine`` statement, so states that differ only
in stale values are merged. Data tokens are a scalarset, so rumur's symmetry
reduction merges states that differ only in token names.

2 SyncManager Rules
===================

2.1 State
---------

One SyncManager holds the state in the following table. The writing side is
the frame side when the direction is master writes and the PDI side when it
is master reads, and the reading side is the other one.

==============================  =============================================  =========
Field                           Meaning                                        Reset
==============================  =============================================  =========
active                          enabled and not deactivated by the PDI         enable
full                            mailbox holds a complete message               0
write_buf, read_buf, spare_buf  three-buffer assignment, a permutation of       0, 1, 2
                                buffers 0, 1 and 2
new_data                        spare_buf holds a completion that the reader   0
                                has not taken
open_fs, open_pb                the side has opened the buffer with a first    0
                                byte access and not yet completed it
pending                         frame-side completion waiting for frame end    0
pb_complete                     port B completion waiting for b_gnt            0
==============================  =============================================  =========

The buffer of a side is buffer 0 in mailbox mode, write_buf for the writing
side and read_buf for the reading side in three-buffer mode. Buffer b lies at
the SyncManager start plus b times its length, and every access is redirected
to the same offset in the side's buffer. The mailbox full bit of the status
byte is ``full``.

Each side is in one of three states. A side is IDLE when it is neither open nor
pending, OPEN when its open bit is set, and PENDING when it is the frame side
and ``pending`` is set. Open and pending are never set together, because a
first byte in PENDING is refused.

2.2 Events
----------

The events that change or read the state are listed in the following table.
An access is one byte. First byte means offset 0 of the buffer, last byte the
offset length minus one, and middle byte any other offset. A port B word
access with several byte enables is handled as its bytes in ascending
address order in one check.

=======================  ====================================================
Event                    Source
=======================  ====================================================
first, middle, last      frame-side check (fs_chk) or port B check (pb_chk)
byte access
wrong-direction access   a write by the reading side or a read by the
                         writing side
frame end good           frame_end_good
frame end bad            frame_end_bad
port B grant             b_gnt of a checked port B access
deactivate, activate     PDI control byte (+7) bit 0 set or cleared
=======================  ====================================================

2.3 Outcome of Every Event
--------------------------

The outcome of every access is given in the following table. "Refused" means
that the access is not performed, the address is not redirected and a frame
access does not increment the working counter. Every row applies in both
modes unless a mode is named. An access while ``active`` is clear and a
wrong-direction access are refused in every state.

=====================  =======  ===========================================  ===========================================
Access                 State    Mailbox                                      Three-buffer
=====================  =======  ===========================================  ===========================================
writer first byte      IDLE     refused if full, else open, buffer 0         open, write_buf
writer first byte      OPEN     restart, buffer 0                            restart, write_buf
writer first byte      PENDING  refused                                      refused
writer middle byte     OPEN     buffer 0                                     write_buf
writer last byte       OPEN     frame side: close, set pending.              frame side: close, set pending.
                                Port B: close, set full at b_gnt             Port B: close, at b_gnt swap write_buf and
                                                                             spare_buf and set new_data
reader first byte      IDLE     refused if not full, else open, buffer 0     take newest, open, read_buf
reader first byte      OPEN     restart, buffer 0                            take newest, read_buf
reader first byte      PENDING  refused                                      (not reached)
reader middle byte     OPEN     buffer 0                                     read_buf
reader last byte       OPEN     frame side: close, set pending.              close, read_buf
                                Port B: close, clear full at b_gnt
any middle or last     IDLE,    refused                                      refused
byte                   PENDING
=====================  =======  ===========================================  ===========================================

"Take newest" means that when new_data is set, read_buf and spare_buf are
swapped and new_data is cleared, so the reader gets the latest complete
buffer. "Restart" keeps the buffer and lets the side write or read it again
from the start.

The outcome of the other events is given in the following table.

===================  ======================================================
Event                Outcome
===================  ======================================================
frame end good       In PENDING the completion takes effect: a mailbox
                     written by the frame becomes full, a mailbox read by
                     the frame becomes empty, and a three-buffer write swaps
                     write_buf and spare_buf and sets new_data. pending is
                     cleared. open_fs is kept, so a buffer can be written
                     across frames.
frame end bad        pending is cleared without effect and open_fs is
                     cleared.
port B grant         A held port B completion (pb_complete) takes effect in
                     the cycle of b_gnt, after the port B access has reached
                     the memory.
deactivate           active, full, open_fs, open_pb, pending and new_data are
                     cleared and the buffers return to 0, 1, 2.
activate             active is set. Every other field stays at its reset
                     value.
===================  ======================================================

2.4 Decisions
-------------

The models required the following decisions, which the tables above already
contain.

1. Ownership of a buffer is taken by the first byte. A middle or last byte
   without an open buffer is refused. Bytes between the first and the last
   are not checked for order or completeness, so a writer that skips a byte
   completes a buffer holding an older value there.
2. A first byte while the side is open restarts the same buffer. For a
   three-buffer reader it also takes the newest buffer, because otherwise a
   reader that restarts keeps older data although a newer complete buffer
   exists.
3. After a frame-side last byte the completion is pending until the frame
   ends, and every further first byte of that SyncManager in the same frame
   is refused. A second write would otherwise overwrite the buffer whose
   completion is pending, and a second mailbox read would stay open after the
   mailbox is emptied at frame end.
4. A bad frame undoes the pending completion and closes the frame-side
   buffer. Bytes that it wrote stay in the frame side's own buffer, which no
   reader can see until a later write from its first byte completes.
   A three-buffer read is not undone, because its buffer switch only gives
   the reader the newest data, and the master repeats the read.
   A mailbox read whose frame was bad leaves the mailbox full, so the master
   reads the same message again.
5. A PDI access while the frame side holds an open or pending buffer sees
   only its own buffer. A PDI mailbox read during an open or pending
   frame-side write is refused, because the mailbox is not full until frame
   end. A PDI mailbox write during a frame-side read is refused, because the
   mailbox stays full until frame end.
6. Deactivation also drops a pending frame-side completion. A frame that
   ends good after the deactivation therefore changes nothing.
7. A port B completion is held until b_gnt, because port B can wait for a
   collision or a lock after its check. The buffer then changes hands only
   after the last byte has reached the memory.
8. Events of one cycle are applied in a fixed order: a port B completion
   at b_gnt first, then the frame-side check, then a new port B check, each
   seeing the result of the one before. Evaluating them all against the old
   state would let a three-buffer reader and a completing writer take the
   spare buffer in the same cycle. This order is what the pipeline model
   holds, and no variant without it was run.
9. The repeat request and repeat acknowledge bits change no buffer state.
   The PDI answers a repeat request by writing the last message again as an
   ordinary mailbox write, so the rules above cover it and it is not
   modelled.

3 Message Model
===============

3.1 Contents
------------

``sm_messages.m`` holds one SyncManager with two-byte buffers, the frame side
and the PDI side. The start state is chosen among mailbox and three-buffer
mode and both directions, so every run covers all four combinations. The
frame side opens a frame, sends byte accesses and ends the frame good or bad.
The PDI side sends byte accesses, deactivates and activates. A side that is
not open may send any access. An open side continues in address order or
restarts at the first byte (decision 1). Accesses are atomic at this level. A state and
message pair that the SyncManager procedures do not list stops the run as an
unexpected message.

Every write draws a data token that no buffer or observer record holds. An
observer keeps the token of every open write, the bytes seen by every open
read, the latest complete token and whether the last mailbox message was
read. The sizes are given in the following table.

===================  =========  ===============================================
Parameter            Value      Note
===================  =========  ===============================================
BUF_LEN              2          first and last byte, no middle byte
TOKEN_COUNT          7          at most six tokens are live, asserted
SyncManagers         1
Buffers              3          one used in mailbox mode
===================  =========  ===============================================

3.2 Properties
--------------

The properties in the following table are checked in every reachable state.

=====================================  ===========================================================
Property                               Check
=====================================  ===========================================================
Ownership                              no granted access reaches a buffer that the other side has
                                       open or pending, no write reaches the latest complete buffer
                                       of three-buffer mode, a mailbox is written only when its last
                                       message was read and read only when it holds one
Side and SyncManager agree             a middle or last byte is granted only when the side itself
                                       has the buffer open
Complete buffer                        a completion takes effect only on a buffer that holds exactly
                                       the write that completes it
No mix                                 a completed read saw one write in every byte
Newest                                 a three-buffer reader is given the latest complete buffer
Mailbox order                          no message is completed over an unread one, none is read
                                       twice, a read returns the last message written. A read that
                                       ends in a bad frame is not counted
Discarded frame                        a completion dropped by a bad frame or by deactivation never
                                       takes effect later
Progress                               from every state a write and a read can still complete
                                       (rumur liveness), and no state is stuck or stuttering
Unexpected message                     every state and message pair has an outcome
=====================================  ===========================================================

3.3 Left Out
------------

Middle bytes do not exist at two-byte buffers, so their rows in 2.3 are
exercised only by one further run with three-byte buffers (section 6). A writer that skips bytes is not modelled (decision 1). The model
has one SyncManager, so accesses that span two SyncManagers are not covered.
Repeat is not modelled (decision 9), and neither are the watchdog and the
interrupt and event bits.

4 Pipeline Model
================

4.1 Schedule
------------

``epu_pipeline.m`` steps one core cycle per rule. The times of one physical
access j (0 or 1) of datagram data byte n are given in the following table.
Cycle c of byte n is the cycle in which its low nibble is at the epu input.

===========================  ===============================================
Event                        Cycle
===========================  ===============================================
fs_chk                       byte n-1, cycle 4+j, result one cycle later
read issued on port A        byte n, cycle j
read at the block            byte n, cycle j+2
read data returned           byte n, cycle j+5
write issued on port A       byte n+1, cycle 4+j
write at the block           byte n+1, cycle 6+j
rmw_lock_valid               from the read issue to the cycle in which the
                             write reaches the block, partial writes only
pb_chk                       any cycle, result one cycle later
b_gnt and port B at block    the first cycle after pb_chk with no same-word
                             port A block access where either side writes,
                             and no rmw_lock on the word
frame end                    byte 3, cycle 0
===========================  ===============================================

The placement of fs_chk, the block access of port B in its b_gnt cycle and
the two port A register stages are choices of the model. The
microarchitecture fixes only the port A latency, the slots and that the plan
is complete before cycle 0 of its byte.

A read of byte n whose physical byte has a write of byte n-1 still to come
takes the data of that write (write bypass). When several writes of byte n-1
go to that byte, the one issued last is taken. The match is on the byte
address.

4.2 Configurations
------------------

The start state is one of the configurations in the following table. Physical
bytes 0 to 2 lie in one 32-bit word.

=====================  ===========================================================
Configuration          Datagram and mapping
=====================  ===========================================================
STRADDLE               LRW of two bytes, one FMMU with logical bit 0 at physical
                       bit 4, so each logical byte straddles two physical bytes and
                       physical byte 1 takes nibbles of both logical bytes
SHARED_BYTE            LWR of one byte, two FMMUs write its two nibbles into one
                       physical byte
SINGLE_PARTIAL         LWR of one byte, one FMMU writes one nibble of physical byte 0
MBX_MASTER_WRITES      LWR into a one-byte mailbox
MBX_MASTER_READS       LRD from a one-byte mailbox that the PDI writes
BUF_MASTER_WRITES      LWR into one-byte three-buffer
BUF_MASTER_READS       LRD from one-byte three-buffer that the PDI writes
=====================  ===========================================================

Port B is one requester with at most one access outstanding. It may start an
access in any cycle, in a frame or between frames. Without a SyncManager it
writes any of the three bytes. With one it makes the access of its direction
to the SyncManager start. Frames follow each other with any gap and end good
or bad.

4.3 Properties
--------------

Memory contents are not held as values. Every partial write instead keeps a
flag per nibble that is set when another write changes that nibble after the
partial write read it. A bypassed read takes over the flags of the write that
it bypassed. The properties in the following table are checked.

=====================================  ===========================================================
Property                               Check
=====================================  ===========================================================
Ownership                              every port A and port B access reaches the memory while the
                                       SyncManager state gives that buffer to that side, and a write
                                       comes only from the writing side
No lost update                         a partial write never writes back a nibble outside its mask
                                       that changed after its read
No stale read                          a frame read never reaches the memory while a write of an
                                       earlier logical byte to the same byte is still in flight,
                                       unless it bypasses that write
Bypass                                 a bypass takes the data of a write to the same byte
Collision                              port A and port B never reach one word in the same cycle
                                       while either writes
Progress                               a waiting port B access is always granted eventually, and a
                                       SyncManager writer and reader can always complete
=====================================  ===========================================================

Port A writes reach the blocks in issue order by construction, so order on
port A is not a separate property.

4.4 Left Out
------------

The model serves two physical accesses per logical byte instead of four and
two logical bytes per datagram, with one datagram per frame. All bytes share
one word, so the word compares of the collision rule and the lock always
match. SyncManager buffers are one byte long, so every SyncManager access is
first and last byte at once. Port B reads of plain memory, deactivation,
parity errors, register writes and the processing unit error on a fifth
physical byte are not modelled. The number of rmw_lock entries is not
bounded in the model (section 7).

5 Counterexamples
=================

Every counterexample below is produced by rumur on the rule variant behind
the named switch, which holds the rule in its first form. Its trace is in
``runs/model`` and its test case in ``tests/cases``, and ``make model-bad``
shows each failure again.

=======================  ==============  ===================================================  ==============================
Switch                   Model           Failure                                              Test case
=======================  ==============  ===================================================  ==============================
FIX_REOPEN               sm_messages     A mailbox written and completed in one frame is      sm/mbx_reopen_pending.scn
                                         restarted by a second datagram of the same frame.
                                         At frame end the mailbox becomes full with byte 0
                                         of the second write and byte 1 of the first.
FIX_BAD_FRAME            sm_messages     A frame writes byte 0 of a mailbox and ends bad.     sm/mbx_bad_frame_open.scn
                                         The next frame writes byte 1 alone and completes
                                         the mailbox with a byte of the discarded frame.
FIX_DEACTIVATE           sm_messages     The PDI deactivates while a frame-side mailbox       sm/mbx_deactivate_pending.scn
                                         completion is pending. The frame then ends good
                                         and fills the mailbox with a write that the
                                         deactivation discarded.
FIX_RESTART              sm_messages     A PDI reader of three-buffer opens, the frame        sm/buf_restart_newest.scn
                                         completes a buffer, and the PDI restarts at byte 0.
                                         It is given its old buffer, not the newest.
FIX_LOCK                 epu_pipeline    The lock of a partial write ends at its issue.       pipeline/lock_until_landing.scn
                                         A port B write checked at byte 1 cycle 4 is granted
                                         at cycle 5, one cycle before the frame write
                                         reaches the block, and its nibble is written back
                                         with the old value.
FIX_MERGE                epu_pipeline    Two FMMUs place both nibbles of one logical byte     pipeline/merge_shared_byte.scn
                                         in one physical byte. Both accesses read the old
                                         byte and the second write restores the nibble
                                         that the first wrote.
FIX_PB_COMMIT            epu_pipeline    A port B mailbox write completes at its check and    pipeline/pb_commit_at_grant.scn
                                         reaches the memory at b_gnt, after the mailbox
                                         already counts as full. A frame read checked in
                                         between, while port B waits on a collision or a
                                         lock, reads the old byte.
FIX_BYPASS               epu_pipeline    The bypass is matched on the word, as section 4 of   pipeline/bypass_byte_match.scn
                                         the microarchitecture words it. In STRADDLE the
                                         read of physical byte 2 takes the write of
                                         physical byte 1.
=======================  ==============  ===================================================  ==============================

The fixes are the rules of section 2 and of 4.1. FIX_REOPEN is decision 3,
FIX_BAD_FRAME decision 4, FIX_DEACTIVATE decision 6, FIX_RESTART decision 2
and FIX_PB_COMMIT decision 7. FIX_LOCK holds rmw_lock_valid until the write
reaches the block. FIX_MERGE makes fmmu_bank merge the accesses of one
logical byte to one physical byte into one access with the OR of their bit
masks. FIX_BYPASS matches the bypass on the byte address.

The checks themselves were seen to fail on three further variants that are
not kept: with no write bypass the stale read property fails in STRADDLE,
with no lock the lost update property fails in STRADDLE, and without the
same-word wait of port B the collision property fails in SHARED_BYTE.

6 Results
=========

The final runs of ``make model`` gave the figures in the following table, on
two threads. Times are the verifier's own and include the liveness pass.

==============  ========  ===========  ========
Model           States    Rules fired  Time
==============  ========  ===========  ========
sm_messages     836       11,497       < 1 s
epu_pipeline    2,354     12,916       < 1 s
==============  ========  ===========  ========

One further run of ``sm_messages`` with BUF_LEN set to 3, which exercises
the middle byte rows, found no error in 2,256 states and 32,364 rules (3 s).
It is not part of ``make model``. Both models stay far below the five-minute
limit, so nothing was cut for run time. The sizes of 3.1 and 4.2 are the smallest at which the requests
collide.

7 Consequences for the Unit Ports
=================================

The rules above need the following changes to what the microarchitecture
fixes. They are not made there.

1. sm_bank must learn when a checked port B access is granted, to apply a
   held completion (decision 7). Its ports carry no such signal. A pb_gnt
   input from pmem's b_gnt is needed, or the port B requesters must repeat
   the check in the grant cycle.
2. rmw_lock_valid must stay set until the write reaches the block (FIX_LOCK),
   two cycles longer than 3.3 and 3.5 of the microarchitecture state. The
   alternative is that pmem also holds port B while a port A write to the
   same word is in its two register stages.
3. rmw_lock_valid and rmw_lock_word have four entries. With four partial
   accesses per byte, the locks of byte n last into cycle 6 to 9 of byte
   n+1 while the locks of byte n+1 start at its cycles 0 to 3, so up to eight
   words can be locked at once. This holds for the lock timing as first
   written too. Eight entries are needed unless the locked words coincide.
4. The write bypass of section 4 matches the physical byte, not the word.
5. fmmu_bank must merge accesses of one logical byte to one physical byte
   (FIX_MERGE).
