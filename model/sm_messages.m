-- ============================================================================
-- sm_messages.m
-- SyncManager buffer protocol between frame and PDI sides
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------
const
  BUF_LEN       : 2;
  TOKEN_COUNT   : 7;

  -- Each switch selects the corrected rule. make model-bad clears them to
  -- show the rules as first written failing.
  FIX_REOPEN    : true;   -- refuse a first-byte access while a completion is pending
  FIX_BAD_FRAME : true;   -- a bad frame also closes the frame-side buffer
  FIX_DEACTIVATE: true;   -- deactivation drops a pending frame-side completion
  FIX_RESTART   : true;   -- a reader restarting at the first byte takes the newest buffer

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  Mode      : enum { MAILBOX, BUFFERED };
  Direction : enum { MASTER_WRITES, MASTER_READS };
  Side      : enum { FRAME, PDI };
  SideState : enum { IDLE, OPEN, PENDING, OPEN_PENDING };
  Message   : enum { FIRST_BYTE, MIDDLE_BYTE, LAST_BYTE };
  Offset    : 0 .. BUF_LEN - 1;
  BufIndex  : 0 .. 2;
  Token     : scalarset(TOKEN_COUNT);
  Progress  : enum { NONE, WRITE_DONE, READ_DONE };
  Buffer    : array [Offset] of Token;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- SyncManager, as held by sm_bank
  mode        : Mode;
  direction   : Direction;
  active      : boolean;
  full        : boolean;
  writeBuf    : BufIndex;
  readBuf     : BufIndex;
  spareBuf    : BufIndex;
  newData     : boolean;
  opened      : array [Side] of boolean;
  pending     : boolean;

  -- frame side
  inFrame     : boolean;

  -- memory behind the SyncManager
  mem         : array [BufIndex] of Buffer;

  -- observer
  sideOpen    : array [Side] of boolean;
  nextOffset  : array [Side] of Offset;
  heldBuf     : array [Side] of BufIndex;
  writeToken  : array [Side] of Token;
  openToken   : array [Side] of Token;
  readSeen    : array [Side] of Buffer;
  latest      : Token;
  latestBuf   : BufIndex;
  consumed    : boolean;
  progress    : Progress;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function Writer() : Side;
begin
  if direction = MASTER_WRITES then return FRAME; else return PDI; endif;
end;

function Other(s : Side) : Side;
begin
  if s = FRAME then return PDI; else return FRAME; endif;
end;

function StateOf(s : Side) : SideState;
begin
  if opened[s] & s = FRAME & pending then return OPEN_PENDING; endif;
  if opened[s] then return OPEN; endif;
  if s = FRAME & pending then return PENDING; endif;
  return IDLE;
end;

function MessageOf(k : Offset) : Message;
begin
  if k = 0 then return FIRST_BYTE; endif;
  if k = BUF_LEN - 1 then return LAST_BYTE; endif;
  return MIDDLE_BYTE;
end;

function TokenLive(t : Token) : boolean;
begin
  for b : BufIndex do
    for k : Offset do
      if !isundefined(mem[b][k]) then
        if mem[b][k] = t then return true; endif;
      endif;
    endfor;
  endfor;
  for s : Side do
    if !isundefined(writeToken[s]) then
      if writeToken[s] = t then return true; endif;
    endif;
    if !isundefined(openToken[s]) then
      if openToken[s] = t then return true; endif;
    endif;
    for k : Offset do
      if !isundefined(readSeen[s][k]) then
        if readSeen[s][k] = t then return true; endif;
      endif;
    endfor;
  endfor;
  if !isundefined(latest) then
    if latest = t then return true; endif;
  endif;
  return false;
end;

-- ----------------------------------------------------------------------------
-- SyncManager
-- ----------------------------------------------------------------------------
-- Answers one access. granted is false for a refused access, b is the buffer
-- it is redirected to. Every state and message pair that a side can produce
-- has a case below; one that falls through is flagged as unexpected.
procedure Access(s : Side; k : Offset; write : boolean;
                 var granted : boolean; var b : BufIndex);
var st : SideState; msg : Message;
begin
  granted := false;
  b       := 0;
  st      := StateOf(s);
  msg     := MessageOf(k);

  -- refused in every state
  if !active | (write != (Writer() = s)) then
    return;
  endif;

  switch st
  case IDLE:
    switch msg
    case FIRST_BYTE:
      if mode = MAILBOX & write & full then return; endif;
      if mode = MAILBOX & !write & !full then return; endif;
      opened[s] := true;
      if mode = MAILBOX then
        b := 0;
      elsif write then
        b := writeBuf;
      else
        if newData then
          b := spareBuf; spareBuf := readBuf; readBuf := b; newData := false;
        endif;
        b := readBuf;
      endif;
      granted := true;
    case MIDDLE_BYTE, LAST_BYTE:
      return;
    endswitch;

  case OPEN:
    if mode = MAILBOX then
      b := 0;
    elsif write then
      b := writeBuf;
    else
      b := readBuf;
    endif;
    granted := true;
    switch msg
    case FIRST_BYTE:
      if FIX_RESTART & mode = BUFFERED & !write & newData then
        b := spareBuf; spareBuf := readBuf; readBuf := b; newData := false;
      endif;
    case MIDDLE_BYTE:
    case LAST_BYTE:
      opened[s] := false;
      if mode = BUFFERED & !write then
        -- a three-buffer read needs no completion
      elsif s = FRAME then
        pending := true;
      elsif mode = MAILBOX then
        full := write;
      else
        writeBuf := spareBuf; spareBuf := b; newData := true;
      endif;
    endswitch;

  case PENDING:
    switch msg
    case FIRST_BYTE:
      if FIX_REOPEN then return; endif;
      if mode = MAILBOX & write & full then return; endif;
      if mode = MAILBOX & !write & !full then return; endif;
      opened[s] := true;
      if mode = MAILBOX then b := 0; else b := writeBuf; endif;
      granted := true;
    case MIDDLE_BYTE, LAST_BYTE:
      return;
    endswitch;

  else
    error "unexpected access in this SyncManager state";
  endswitch;
end;

-- Returns whether a pending completion took effect and which buffer it completed.
procedure FrameEnd(good : boolean; var committed : boolean; var b : BufIndex);
var st : SideState;
begin
  committed := false;
  b         := 0;
  st        := StateOf(FRAME);

  switch st
  case IDLE, OPEN:
    -- nothing held
  case PENDING, OPEN_PENDING:
    if good then
      committed := true;
      if mode = MAILBOX then
        full := (Writer() = FRAME);
      elsif Writer() = FRAME then
        b := writeBuf; writeBuf := spareBuf; spareBuf := b; newData := true;
      else
        error "unexpected pending completion of a three-buffer read";
      endif;
    endif;
    pending := false;
  else
    error "unexpected frame end in this SyncManager state";
  endswitch;

  if !good & FIX_BAD_FRAME then
    opened[FRAME] := false;
  endif;
end;

procedure Deactivate();
begin
  active        := false;
  full          := false;
  opened[FRAME] := false;
  opened[PDI]   := false;
  newData       := false;
  writeBuf      := 0;
  readBuf       := 1;
  spareBuf      := 2;
  if FIX_DEACTIVATE then
    pending := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Observer
-- ----------------------------------------------------------------------------
procedure Forget(s : Side);
begin
  sideOpen[s] := false;
  undefine nextOffset[s];
  undefine heldBuf[s];
  undefine writeToken[s];
  undefine openToken[s];
  undefine readSeen[s];
end;

procedure CheckOwnership(s : Side; b : BufIndex; write : boolean);
begin
  if sideOpen[Other(s)] | (Other(s) = FRAME & pending) then
    if !isundefined(heldBuf[Other(s)]) then
      assert heldBuf[Other(s)] != b "buffer accessed while the other side holds it";
    endif;
  endif;
  if mode = MAILBOX then
    if write then
      assert consumed "mailbox written while it holds an unread message";
    else
      assert !consumed "mailbox read while it holds no message";
    endif;
  elsif write & !isundefined(latestBuf) then
    assert latestBuf != b "latest complete buffer overwritten";
  endif;
end;

procedure CommitWrite(s : Side; b : BufIndex);
begin
  assert !isundefined(writeToken[s]) "completion of a write that the side had abandoned";
  for k : Offset do
    assert !isundefined(mem[b][k]) "completed buffer holds unwritten bytes";
    assert mem[b][k] = writeToken[s] "completed buffer does not hold the write that completed it";
  endfor;
  if mode = MAILBOX then
    assert consumed "mailbox message lost";
  endif;
  latest    := writeToken[s];
  latestBuf := b;
  consumed  := false;
  progress  := WRITE_DONE;
  Forget(s);
end;

procedure CommitRead(s : Side);
begin
  if !isundefined(openToken[s]) then
    for k : Offset do
      assert !isundefined(readSeen[s][k]) "reader saw bytes of no complete write";
      assert readSeen[s][k] = openToken[s] "reader saw a mix of two writes";
    endfor;
  endif;
  if mode = MAILBOX then
    assert !consumed "mailbox message read twice";
    assert !isundefined(openToken[s]) "mailbox read of no message";
    assert openToken[s] = latest "mailbox read returned a message other than the last one written";
    consumed := true;
  endif;
  progress := READ_DONE;
  Forget(s);
end;

-- ----------------------------------------------------------------------------
-- Side actions
-- ----------------------------------------------------------------------------
procedure SideAccess(s : Side; k : Offset; write : boolean; var t : Token);
var granted : boolean; b : BufIndex;
begin
  progress := NONE;
  Access(s, k, write, granted, b);
  if !granted then return; endif;

  CheckOwnership(s, b, write);
  if MessageOf(k) = FIRST_BYTE then
    sideOpen[s] := true;
    heldBuf[s]  := b;
    if write then
      writeToken[s] := t;
    else
      undefine readSeen[s];
      if isundefined(latest) then
        undefine openToken[s];
      else
        for j : Offset do
          assert !isundefined(mem[b][j]) "reader given a buffer that is not the newest complete one";
          assert mem[b][j] = latest "reader given a buffer that is not the newest complete one";
        endfor;
        openToken[s] := latest;
      endif;
    endif;
  else
    assert sideOpen[s] "access continues a buffer that the side did not open";
    assert heldBuf[s] = b "access redirected to another buffer while open";
  endif;

  if write then
    mem[b][k] := writeToken[s];
  elsif isundefined(mem[b][k]) then
    undefine readSeen[s][k];
  else
    readSeen[s][k] := mem[b][k];
  endif;

  if k < BUF_LEN - 1 then
    nextOffset[s] := k + 1;
  endif;

  if MessageOf(k) = LAST_BYTE then
    undefine nextOffset[s];
    if s = FRAME & !(mode = BUFFERED & !write) then
      sideOpen[s] := false;
    elsif write then
      CommitWrite(s, b);
    else
      CommitRead(s);
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------
ruleset m : Mode; d : Direction do
  startstate "reset"
    mode      := m;
    direction := d;
    active    := true;
    full      := false;
    writeBuf  := 0;
    readBuf   := 1;
    spareBuf  := 2;
    newData   := false;
    for s : Side do opened[s] := false; Forget(s); endfor;
    pending   := false;
    inFrame   := false;
    undefine mem;
    undefine latest;
    undefine latestBuf;
    consumed  := true;
    progress  := NONE;
  endstartstate;
endruleset;

-- frame side
rule "frame start"
  !inFrame
==>
begin
  progress := NONE;
  inFrame  := true;
endrule;

ruleset good : boolean do
  rule "frame end"
    inFrame
  ==>
  var committed : boolean; b : BufIndex; wasHeld : boolean;
  begin
    progress := NONE;
    wasHeld  := pending;
    FrameEnd(good, committed, b);
    if committed then
      if Writer() = FRAME then CommitWrite(FRAME, b); else CommitRead(FRAME); endif;
    elsif wasHeld | !good then
      Forget(FRAME);
    endif;
    inFrame := false;
  endrule;
endruleset;

-- An open side continues in address order or restarts at the first byte,
-- because the SyncManager does not check the order of the bytes between.
ruleset s : Side; k : Offset; write : boolean do
  rule "access"
    (s = PDI | inFrame) & !(write & k = 0)
    & (!sideOpen[s] | k = 0 | isundefined(nextOffset[s]) | k = nextOffset[s])
  ==>
  var t : Token;
  begin
    undefine t;
    SideAccess(s, k, write, t);
  endrule;
endruleset;

-- A first-byte write draws a token that no buffer or observer holds, so every
-- write can be told apart while the token set stays small.
ruleset s : Side; t : Token do
  rule "first write"
    (s = PDI | inFrame) & !TokenLive(t)
  ==>
  var token : Token;
  begin
    token := t;
    SideAccess(s, 0, true, token);
  endrule;
endruleset;

-- PDI deactivation
rule "deactivate"
  active
==>
begin
  progress := NONE;
  Deactivate();
  for s : Side do Forget(s); endfor;
  undefine mem;
  undefine latest;
  undefine latestBuf;
  consumed := true;
endrule;

rule "activate"
  !active
==>
begin
  progress := NONE;
  active   := true;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "token pool large enough"
  exists t : Token do !TokenLive(t) endexists;

invariant "mailbox holds one buffer"
  mode = MAILBOX ->
    forall b : BufIndex do forall k : Offset do
      b = 0 | isundefined(mem[b][k])
    endforall endforall;

liveness "writer can always complete a write"
  progress = WRITE_DONE;

liveness "reader can always complete a read"
  progress = READ_DONE;
