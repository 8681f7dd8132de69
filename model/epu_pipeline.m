-- ============================================================================
-- epu_pipeline.m
-- Frame-side port A pipeline against port B, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------
const
  LOG_BYTES     : 2;
  SLOTS         : 2;
  PHYS_BYTES    : 3;
  PIPE_STAGES   : 2;      -- port A register stages in front of the blocks
  FRAME_END     : 32;     -- byte 3 cycle 0, after the last write has landed

  -- Each switch selects the corrected rule. make model-bad clears them to
  -- show the rules as first written failing.
  FIX_LOCK      : true;   -- hold rmw_lock until the write reaches the block
  FIX_MERGE     : true;   -- merge accesses of one logical byte to one physical byte
  FIX_PB_COMMIT : true;   -- apply a port B completion at b_gnt, not at the check
  FIX_BYPASS    : true;   -- match the write bypass on the byte, not the word

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  Config    : enum { STRADDLE, SHARED_BYTE, SINGLE_PARTIAL,
                     MBX_MASTER_WRITES, MBX_MASTER_READS,
                     BUF_MASTER_WRITES, BUF_MASTER_READS };
  SmMode    : enum { NO_SM, MAILBOX, BUFFERED };
  Half      : enum { LO, HI };
  LogByte   : 0 .. LOG_BYTES - 1;
  Slot      : 0 .. SLOTS - 1;
  PhysByte  : 0 .. PHYS_BYTES - 1;
  BufIndex  : 0 .. 2;
  Cycle     : 0 .. FRAME_END;
  PdiChoice : 0 .. PHYS_BYTES;      -- 0 idle, k access to byte k - 1
  HalfMask  : array [Half] of boolean;

  Access : record
    present    : boolean;
    phys       : PhysByte;          -- planned address before redirection
    mask       : HalfMask;
    allowed    : boolean;           -- SyncManager result
    target     : PhysByte;          -- redirected address
    interfered : HalfMask;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  config      : Config;
  smMode      : SmMode;
  masterWrites: boolean;            -- LWR or LRW, else LRD

  -- frame side
  inFrame     : boolean;
  f           : Cycle;
  plan        : array [LogByte] of array [Slot] of Access;

  -- SyncManager, one-byte buffers at bytes 0 to 2
  full        : boolean;
  writeBuf    : BufIndex;
  readBuf     : BufIndex;
  spareBuf    : BufIndex;
  newData     : boolean;
  pending     : boolean;

  -- port B
  pbWaiting   : boolean;
  pbWrite     : boolean;
  pbTarget    : PhysByte;
  pbComplete  : boolean;            -- completion held until b_gnt

  -- observer
  writeDone   : boolean;
  readDone    : boolean;

-- ----------------------------------------------------------------------------
-- Schedule
-- ----------------------------------------------------------------------------
function ReadIssue(n : LogByte; j : Slot) : Cycle;
begin return 8 * (n + 1) + j; end;

function WriteIssue(n : LogByte; j : Slot) : Cycle;
begin return 8 * (n + 2) + 4 + j; end;

function CheckCycle(n : LogByte; j : Slot) : Cycle;
begin return 8 * n + 4 + j; end;

function Word(p : PhysByte) : 0 .. 0;
begin return p / 4; end;

function Partial(n : LogByte; j : Slot) : boolean;
begin return masterWrites & !(plan[n][j].mask[LO] & plan[n][j].mask[HI]); end;

function Live(n : LogByte; j : Slot) : boolean;
begin return plan[n][j].present & plan[n][j].allowed; end;

function MasterIsWriter() : boolean;
begin return masterWrites; end;

-- Write of the previous byte that a read takes its data from, or -1.
function BypassSource(n : LogByte; j : Slot) : -1 .. SLOTS - 1;
var source : -1 .. SLOTS - 1;
begin
  source := -1;
  if n = 0 | !masterWrites then return -1; endif;
  for k : Slot do
    if Live(n - 1, k) then
      if FIX_BYPASS then
        if plan[n - 1][k].target = plan[n][j].target then source := k; endif;
      else
        if Word(plan[n - 1][k].target) = Word(plan[n][j].target) then source := k; endif;
      endif;
    endif;
  endfor;
  return source;
end;

-- rmw_lock_valid for a word in the current cycle
function Locked(w : 0 .. 0) : boolean;
var last : Cycle;
begin
  if !inFrame then return false; endif;
  for n : LogByte do
    for j : Slot do
      if Live(n, j) & Partial(n, j) then
        if FIX_LOCK then last := WriteIssue(n, j) + PIPE_STAGES;
        else last := WriteIssue(n, j); endif;
        if Word(plan[n][j].target) = w & f >= ReadIssue(n, j) & f <= last then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Ownership of SyncManager buffers
-- ----------------------------------------------------------------------------
procedure CheckOwner(frameSide : boolean; p : PhysByte; write : boolean);
var writer : boolean;
begin
  if smMode = NO_SM then return; endif;
  writer := (frameSide = MasterIsWriter());
  if write then
    assert writer "write by the reading side reached the memory";
  endif;
  if smMode = MAILBOX then
    assert p = 0 "mailbox access outside its buffer";
    if writer then
      assert !full "mailbox written while it holds a message";
    else
      assert full "mailbox read while it holds no message";
    endif;
  elsif writer then
    assert p = writeBuf "buffer written that the writer does not own";
  else
    assert p = readBuf "buffer read that the reader does not own";
  endif;
end;

-- ----------------------------------------------------------------------------
-- Interference bookkeeping
-- ----------------------------------------------------------------------------
-- A write lands on byte p. Every partial write whose read of p has happened
-- and whose own write has not yet landed records the halves changed under it.
procedure WriteLands(p : PhysByte; halves : HalfMask;
                     fromFrame : boolean; sn : LogByte; sj : Slot);
var start : Cycle; source : -1 .. SLOTS - 1; inWindow : boolean;
begin
  for n : LogByte do
    for j : Slot do
      if Live(n, j) & Partial(n, j) & plan[n][j].target = p
         & !(fromFrame & n = sn & j = sj) then
        source := BypassSource(n, j);
        inWindow := false;
        if source = -1 then
          inWindow := f > ReadIssue(n, j) + PIPE_STAGES;
        elsif fromFrame & n = sn + 1 & source = sj then
          -- the bypassed write itself: the read inherits what it missed
          for h : Half do
            plan[n][j].interfered[h] := plan[n][j].interfered[h] | plan[sn][sj].interfered[h];
          endfor;
        else
          inWindow := f > WriteIssue(n - 1, source) + PIPE_STAGES;
        endif;
        if inWindow & f < WriteIssue(n, j) + PIPE_STAGES then
          for h : Half do
            if halves[h] then plan[n][j].interfered[h] := true; endif;
          endfor;
        endif;
      endif;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- SyncManager checks
-- ----------------------------------------------------------------------------
procedure FrameCheck(n : LogByte; j : Slot);
var b : BufIndex;
begin
  plan[n][j].allowed := true;
  plan[n][j].target  := plan[n][j].phys;
  if smMode = NO_SM then return; endif;

  plan[n][j].allowed := false;
  if masterWrites then
    if pending | (smMode = MAILBOX & full) then return; endif;
    if smMode = MAILBOX then b := 0; else b := writeBuf; endif;
    pending := true;
  else
    if smMode = MAILBOX then
      if pending | !full then return; endif;
      b := 0;
      pending := true;
    else
      if newData then
        b := spareBuf; spareBuf := readBuf; readBuf := b; newData := false;
      endif;
      b := readBuf;
      readDone := true;
    endif;
  endif;
  plan[n][j].allowed := true;
  plan[n][j].target  := b;
end;

procedure PortBComplete();
var b : BufIndex;
begin
  if smMode = MAILBOX then
    full := !MasterIsWriter();
    if MasterIsWriter() then readDone := true; else writeDone := true; endif;
  elsif smMode = BUFFERED & !MasterIsWriter() then
    b := writeBuf; writeBuf := spareBuf; spareBuf := b; newData := true;
    writeDone := true;
  endif;
end;

-- Returns false when the SyncManager refuses the access.
procedure PortBCheck(p : PhysByte; var allowed : boolean);
var writer : boolean; b : BufIndex;
begin
  allowed    := true;
  pbWrite    := true;
  pbTarget   := p;
  pbComplete := false;
  if smMode = NO_SM then return; endif;

  writer  := !MasterIsWriter();
  pbWrite := writer;
  allowed := false;
  if p != 0 then return; endif;
  if smMode = MAILBOX then
    if writer = full then return; endif;
    b := 0;
  elsif writer then
    b := writeBuf;
  else
    if newData then
      b := spareBuf; spareBuf := readBuf; readBuf := b; newData := false;
    endif;
    b := readBuf;
    readDone := true;
  endif;
  allowed  := true;
  pbTarget := b;
  if smMode = MAILBOX | writer then
    if FIX_PB_COMMIT then pbComplete := true; else PortBComplete(); endif;
  endif;
end;

procedure FrameEnd(good : boolean);
var b : BufIndex;
begin
  if pending & good then
    if smMode = MAILBOX then
      full := MasterIsWriter();
      if MasterIsWriter() then writeDone := true; else readDone := true; endif;
    elsif smMode = BUFFERED & MasterIsWriter() then
      b := writeBuf; writeBuf := spareBuf; spareBuf := b; newData := true;
      writeDone := true;
    else
      error "unexpected pending completion at frame end";
    endif;
  endif;
  pending := false;
end;

-- ----------------------------------------------------------------------------
-- Configurations
-- ----------------------------------------------------------------------------
procedure SetAccess(n : LogByte; j : Slot; p : PhysByte; lo : boolean; hi : boolean);
begin
  plan[n][j].present    := true;
  plan[n][j].phys       := p;
  plan[n][j].mask[LO]   := lo;
  plan[n][j].mask[HI]   := hi;
  plan[n][j].allowed    := false;
  plan[n][j].target     := p;
end;

procedure MergeAccesses();
begin
  for n : LogByte do
    if plan[n][0].present & plan[n][1].present then
      if plan[n][0].phys = plan[n][1].phys then
        plan[n][0].mask[LO] := plan[n][0].mask[LO] | plan[n][1].mask[LO];
        plan[n][0].mask[HI] := plan[n][0].mask[HI] | plan[n][1].mask[HI];
        undefine plan[n][1];
        plan[n][1].present := false;
      endif;
    endif;
  endfor;
end;

procedure ClearFrame();
begin
  for n : LogByte do
    for j : Slot do
      if plan[n][j].present then
        plan[n][j].allowed := false;
        plan[n][j].target  := plan[n][j].phys;
        for h : Half do plan[n][j].interfered[h] := false; endfor;
      endif;
    endfor;
  endfor;
end;

ruleset c : Config do
  startstate "reset"
    config := c;
    for n : LogByte do
      for j : Slot do
        undefine plan[n][j];
        plan[n][j].present := false;
      endfor;
    endfor;
    smMode       := NO_SM;
    masterWrites := true;

    switch c
    case STRADDLE:
      -- logical bit 0 at physical bit 4: each logical byte straddles two bytes
      SetAccess(0, 0, 0, false, true);
      SetAccess(0, 1, 1, true, false);
      SetAccess(1, 0, 1, false, true);
      SetAccess(1, 1, 2, true, false);
    case SHARED_BYTE:
      -- two FMMUs place the two nibbles of logical byte 0 into physical byte 0
      SetAccess(0, 0, 0, false, true);
      SetAccess(0, 1, 0, true, false);
    case SINGLE_PARTIAL:
      SetAccess(0, 0, 0, false, true);
    case MBX_MASTER_WRITES, BUF_MASTER_WRITES:
      SetAccess(0, 0, 0, true, true);
    case MBX_MASTER_READS, BUF_MASTER_READS:
      masterWrites := false;
      SetAccess(0, 0, 0, true, true);
    endswitch;

    switch c
    case MBX_MASTER_WRITES, MBX_MASTER_READS: smMode := MAILBOX;
    case BUF_MASTER_WRITES, BUF_MASTER_READS: smMode := BUFFERED;
    else
    endswitch;

    if FIX_MERGE then MergeAccesses(); endif;
    ClearFrame();

    inFrame    := false;
    f          := 0;
    full       := false;
    writeBuf   := 0;
    readBuf    := 1;
    spareBuf   := 2;
    newData    := false;
    pending    := false;
    pbWaiting  := false;
    pbWrite    := false;
    pbTarget   := 0;
    pbComplete := false;
    writeDone  := false;
    readDone   := false;
  endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
ruleset pdi : PdiChoice; frameControl : boolean do
  rule "cycle"
    pdi = 0 | !pbWaiting
  ==>
  var
    aValid   : boolean;
    aWrite   : boolean;
    aTarget  : PhysByte;
    aN       : LogByte;
    aJ       : Slot;
    granted  : boolean;
    allowed  : boolean;
    source   : -1 .. SLOTS - 1;
    both     : HalfMask;
  begin
    writeDone := false;
    readDone  := false;

    -- port A access at the blocks this cycle
    aValid := false;
    aWrite := false;
    aTarget := 0;
    aN := 0;
    aJ := 0;
    if inFrame then
      for n : LogByte do
        for j : Slot do
          if Live(n, j) then
            if f = ReadIssue(n, j) + PIPE_STAGES then
              aValid := true; aWrite := false; aTarget := plan[n][j].target; aN := n; aJ := j;
            elsif masterWrites & f = WriteIssue(n, j) + PIPE_STAGES then
              aValid := true; aWrite := true; aTarget := plan[n][j].target; aN := n; aJ := j;
            endif;
          endif;
        endfor;
      endfor;
    endif;

    if aValid then
      CheckOwner(true, aTarget, aWrite);
      if aWrite then
        if Partial(aN, aJ) then
          for h : Half do
            if !plan[aN][aJ].mask[h] then
              assert !plan[aN][aJ].interfered[h] "lost update: partial write restored bits changed after its read";
            endif;
          endfor;
        endif;
        WriteLands(aTarget, plan[aN][aJ].mask, true, aN, aJ);
      else
        -- stale read: an earlier byte's write to this byte has not landed
        source := BypassSource(aN, aJ);
        if source != -1 then
          assert plan[aN - 1][source].target = aTarget "bypass took the data of another byte";
        endif;
        for n : LogByte do
          for j : Slot do
            if n < aN & masterWrites & Live(n, j) then
              if plan[n][j].target = aTarget & f < WriteIssue(n, j) + PIPE_STAGES then
                assert n = aN - 1 & source != -1 & j <= source "stale read: an earlier write to this byte is still in flight";
              endif;
            endif;
          endfor;
        endfor;
      endif;
    endif;

    -- port B grant and block access
    granted := false;
    if pbWaiting then
      if aValid & Word(aTarget) = Word(pbTarget) & (aWrite | pbWrite) then
        -- same-word collision, port B waits
      elsif Locked(Word(pbTarget)) then
        -- partial write in progress, port B waits
      else
        granted := true;
      endif;
    endif;
    if granted then
      assert !(aValid & Word(aTarget) = Word(pbTarget) & (aWrite | pbWrite)) "cross-port collision on one word";
      CheckOwner(false, pbTarget, pbWrite);
      if pbWrite then
        both[LO] := true;
        both[HI] := true;
        WriteLands(pbTarget, both, false, 0, 0);
      endif;
      pbWaiting := false;
      if pbComplete then
        PortBComplete();
        pbComplete := false;
      endif;
    endif;

    -- frame-side checks for the next byte
    if inFrame then
      for n : LogByte do
        for j : Slot do
          if plan[n][j].present & f = CheckCycle(n, j) then
            FrameCheck(n, j);
          endif;
        endfor;
      endfor;
    endif;

    -- new port B access, checked after the frame side
    if pdi != 0 & !pbWaiting then
      PortBCheck(pdi - 1, allowed);
      pbWaiting := allowed;
      if !allowed then pbComplete := false; endif;
    endif;
    if !pbWaiting then
      pbWrite  := false;
      pbTarget := 0;
    endif;

    -- frame timing
    if !inFrame then
      inFrame := frameControl;
      f := 0;
    elsif f = FRAME_END then
      FrameEnd(frameControl);
      ClearFrame();
      inFrame := false;
      f := 0;
    else
      f := f + 1;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
liveness "port B never waits for ever"
  !pbWaiting;

liveness "the writer can always complete a buffer"
  smMode = NO_SM | writeDone;

liveness "the reader can always complete a buffer"
  smMode = NO_SM | readDone;
