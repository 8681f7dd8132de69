=====================
Protocol Model Runs
=====================

1 Runs
======

Every run that decided a rule is listed in the following table. All runs used
rumur 2025.02.02 with two verifier threads and stuttering deadlock detection,
and the generated C was compiled with ``cc -O2 -mcx16``. Times are wall-clock
times of the verifier. State counts of failing runs vary a little between
runs because the verifier searches on two threads.

====  ================  ================================  ========================================  ========  ======
No.   Date (UTC)        Command or variant                Result                                    States    Time
====  ================  ================================  ========================================  ========  ======
1     2026-12-20 14:55  sm_messages, first rules          fail: reader given a buffer that is not   54        < 1 s
                                                          the newest complete one
2     2026-12-20 14:55  sm_messages, restart takes        pass                                      836       1 s
                        newest
3     2026-12-20 14:56  variant reopen (FIX_REOPEN)       fail: unexpected frame end in this        39        < 1 s
                                                          SyncManager state
4     2026-12-20 14:56  variant reopen, frame end also    fail: completed buffer does not hold the  40        < 1 s
                        commits OPEN_PENDING              write that completed it
5     2026-12-20 14:56  variant bad_frame                 fail: access continues a buffer that the  33        < 1 s
                        (FIX_BAD_FRAME)                   side did not open
6     2026-12-20 14:56  variant deactivate                fail: completion of a write that the      39        < 1 s
                        (FIX_DEACTIVATE)                  side had abandoned
7     2026-12-20 14:58  epu_pipeline, first model         fail: liveness, the reader can always     2,348     < 1 s
                                                          complete a buffer
8     2026-12-20 14:58  epu_pipeline                      pass                                      2,354     < 1 s
9     2026-12-20 14:58  variant lock (FIX_LOCK)           fail: lost update                         1,466     < 1 s
10    2026-12-20 14:58  variant merge (FIX_MERGE)         fail: lost update                         256       < 1 s
11    2026-12-20 14:58  variant pb_commit                 fail: mailbox written while it holds a    52        < 1 s
                        (FIX_PB_COMMIT)                   message
12    2026-12-20 14:58  variant bypass (FIX_BYPASS)       fail: bypass took the data of another     1,232     < 1 s
                                                          byte
13    2026-12-20 14:59  no bypass, no lock, no port B     fail: stale read, lost update,            various   < 1 s
                        wait (three check variants)       cross-port collision
14    2026-12-20 15:03  ``make model``                    pass, both models                         836,      1 s
                                                                                                    2,354
15    2026-12-20 15:03  ``make model-bad``                pass, all eight variants fail on the      33 to     < 1 s
                                                          named property                            1,399     each
16    2026-12-20 15:05  sm_messages with BUF_LEN 3        pass                                      2,256     3 s
====  ================  ================================  ========================================  ========  ======

2 Causes and Fixes
==================

Run 1 stopped on a PDI reader of three-buffer that opened buffer 1, saw the
frame complete buffer 0 in a good frame, and then restarted at byte 0. The
restart kept buffer 1, so the reader read older data although a newer
complete buffer existed. The rule was changed so that a reader's first byte
while open takes the newest buffer as from IDLE (FIX_RESTART). Run 2 passed.
The trace is ``sm_messages_restart.trace``.

::

  Rule "frame end", good: true fired.
  writeBuf:2  spareBuf:0  newData:true  latest:Token_3  latestBuf:0
  Rule "access", s: PDI, k: 0, write: false fired.
  Assertion failed: reader given a buffer that is not the newest complete one

Runs 3 to 6 ran the three rules that the message model first held for a
frame side, each behind its switch. Run 3 showed that the first form of the
reopen rule reaches a state (open and pending at once) for which the frame
end has no outcome, and the model stopped on it as an unexpected message.
With frame end committing that state too (run 4), the mailbox became full
with byte 0 of a second write and byte 1 of the first. The fix refuses a
first byte while a frame-side completion is pending. Runs 5 and 6 showed that
a bad frame must close the frame-side buffer and that deactivation must drop
a pending completion.

Run 7 failed because the first pipeline model gave a three-buffer reader no
completion event, so the liveness property could not be met. This was an
error of the model, not of the rules. The reader's buffer switch now counts
as its completion, and run 8 passed.

Runs 9 to 12 ran the pipeline rules in their first form. The lock of a
partial write that ends at the write's issue lets a port B write reach the
block in the cycle before the frame write, which then restores the old
nibble. Two accesses of one logical byte to one physical byte lose the first
one's nibble. A port B completion applied at its check hands a mailbox over
before the write has reached the memory. A bypass matched on the word takes
another byte's data. The fixes are in doc/protocol_models.rst section 5.

::

  Rule "cycle", pdi: 1, frameControl: false fired.      (byte 1 cycle 4)
  pbWaiting:true  pbWrite:true
  Rule "cycle", pdi: 0, frameControl: false fired.      (byte 1 cycle 5)
  plan[0][0].interfered[LO]:true  pbWaiting:false
  Assertion failed: lost update: partial write restored bits changed after its read

Run 13 removed the write bypass, the lock and the same-word wait of port B
from copies of the model, one at a time, to see that the stale read, lost
update and collision properties can fail. These copies are not kept.

The before-and-after figures are given in the following table.

==============  ===============================  ======================  ========
Model           Rules                            Result                  States
==============  ===============================  ======================  ========
sm_messages     first form (each switch clear)   fail on each property   33 to 54
sm_messages     corrected                        no error                836
epu_pipeline    first form (each switch clear)   fail on each property   37 to 1,466
epu_pipeline    corrected                        no error                2,354
==============  ===============================  ======================  ========

3 Not Checked
=============

No run bounds the number of rmw_lock entries, and no run covers the order of
events in one cycle by a failing variant. The scenario files in
``tests/cases/sm`` and ``tests/cases/pipeline`` have not been replayed,
because the sm_bank, pmem and epu testbenches do not exist yet.
