// ============================================================================
// tb_master.svh
// Master-side tasks: SyncManager and FMMU set-up, state changes, cycles
// ============================================================================

// ----------------------------------------------------------------------------
// Process data layout
// ----------------------------------------------------------------------------
// Mailboxes at 0x1000 and 0x1080, output records (SyncManager 2) at 0x1100,
// input records (SyncManager 3) at 0x1200. One LRW of 320 bytes at logical
// 0x0001_0000 reads the 256 input bytes and then writes the 64 output bytes.
// The inputs come first so that the frame takes the input buffer before the
// input job of its own frame start completes. The reference model runs a
// frame whole at its start and sees port B accesses at their acknowledge,
// so it would otherwise predict the previous record set.
localparam int MASTER_MBX_OUT     = 16'h1000;
localparam int MASTER_MBX_IN      = 16'h1080;
localparam int MASTER_MBX_LENGTH  = 128;
localparam int MASTER_OUTPUTS     = 16'h1100;
localparam int MASTER_INPUTS      = 16'h1200;
localparam int MASTER_LOGICAL     = 32'h0001_0000;
localparam int MASTER_OUT_LENGTH  = 64;
localparam int MASTER_IN_LENGTH   = 256;

localparam int MASTER_INIT   = 1;
localparam int MASTER_PREOP  = 2;
localparam int MASTER_SAFEOP = 4;
localparam int MASTER_OP     = 8;

// ----------------------------------------------------------------------------
// Replies
// ----------------------------------------------------------------------------
// Data and working counter of datagram n of the processed frame sent under
// tag, as it left port 0. A missing reply fails and returns nothing.
function automatic bytes_t master_data(string tag, int datagram, int length);
  bytes_t data;
  if (!processed_out.exists(tag)) begin
    fail($sformatf("no processed frame came back for '%s'", tag));
    return data;
  end
  tb_parse_clear();
  foreach (processed_out[tag][i]) tb_parse_push(int'(processed_out[tag][i]));
  void'(tb_parse());
  for (int i = 0; i < length; i++) data.push_back(8'(tb_parse_data(datagram, i)));
  return data;
endfunction

function automatic int master_wkc(string tag, int datagram);
  if (!processed_out.exists(tag)) return -1;
  tb_parse_clear();
  foreach (processed_out[tag][i]) tb_parse_push(int'(processed_out[tag][i]));
  void'(tb_parse());
  return tb_parse_wkc(datagram);
endfunction

function automatic int master_le(bytes_t data, int at, int count);
  int value = 0;
  for (int i = count - 1; i >= 0; i--) value = (value << 8) | int'(data[at + i]);
  return value;
endfunction

// Waits until the reply of the last frame has left port 0
task automatic master_wait_reply(string tag, longint timeout_ps = 200_000_000);
  longint limit = $time + timeout_ps;
  while (!processed_out.exists(tag) && $time < limit) #(1_000_000);
endtask

// ----------------------------------------------------------------------------
// Register access through frames
// ----------------------------------------------------------------------------
task automatic master_read(int address, int length, string tag, output bytes_t data);
  processed_out.delete(tag);
  one_read(CMD_FPRD, phys(STATION, address), length, tag);
  master_wait_reply(tag);
  data = master_data(tag, 0, length);
endtask

task automatic master_write(int address, bytes_t data, string tag);
  processed_out.delete(tag);
  one(CMD_FPWR, phys(STATION, address), data, tag);
  master_wait_reply(tag);
endtask

task automatic master_sm(int n, int start, int length, int control, string tag);
  master_write(16'h0800 + 8 * n, sm_image(start, length, control, 1), tag);
endtask

// Byte-aligned FMMU, kind 1 read, 2 write
task automatic master_fmmu(int n, int logical, int length, int physical, int kind, string tag);
  master_write(16'h0600 + 16 * n, fmmu_image(logical, length, 0, 7, physical, 0, kind), tag);
endtask

// ----------------------------------------------------------------------------
// State machine
// ----------------------------------------------------------------------------
task automatic master_al_status(output int state, output int code, input string tag);
  bytes_t data;
  master_read(16'h0130, 6, tag, data);
  state = data.size() == 6 ? master_le(data, 0, 2) : -1;
  code  = data.size() == 6 ? master_le(data, 4, 2) : -1;
endtask

// Writes AL control and polls AL status every 100 us until it shows the
// wanted state (error indication included), then checks the code.
task automatic master_al_change(int request, int want_state, int want_code, string what,
                                int timeout_us = 4000);
  int state = -1, code = -1;
  int polls = 0;
  master_write(16'h0120, le16(request), {what, ": AL control"});
  do begin
    #(100_000_000);
    master_al_status(state, code, $sformatf("%s: AL status %0d", what, polls));
    polls++;
  end while (state != want_state && polls * 100 < timeout_us);
  check(state == want_state && code == want_code,
        $sformatf("%s: AL status 0x%04x code 0x%04x, expected 0x%04x code 0x%04x", what, state, code,
                  want_state, want_code));
endtask

// Waits for the firmware to write AL status INIT after a start
task automatic master_wait_init(string what, int timeout_us = 6000);
  int state = -1, code = -1;
  int polls = 0;
  do begin
    #(100_000_000);
    master_al_status(state, code, $sformatf("%s: AL status %0d", what, polls));
    polls++;
  end while (state != MASTER_INIT && polls * 100 < timeout_us);
  check(state == MASTER_INIT, $sformatf("%s: AL status 0x%04x after start", what, state));
endtask

// ----------------------------------------------------------------------------
// Process data
// ----------------------------------------------------------------------------
// One LRW of the outputs and inputs. A dropped reply is one the master
// treats as lost: it is still judged against the model, but its inputs are
// not returned.
int master_cycles = 0;

task automatic master_lrw(bytes_t outputs, output bytes_t inputs, output int wkc, input string tag = "",
                          input bit drop = 1'b0);
  string  name = tag == "" ? $sformatf("LRW %0d", master_cycles) : tag;
  bytes_t data;
  master_cycles++;
  processed_out.delete(name);
  for (int i = 0; i < MASTER_IN_LENGTH; i++) data.push_back(0);
  for (int i = 0; i < MASTER_OUT_LENGTH; i++) data.push_back(i < outputs.size() ? outputs[i] : 8'h00);
  tb_frame_clear();
  dg(CMD_LRW, MASTER_LOGICAL, data);
  send0(frame_now(), name);
  master_wait_reply(name);
  inputs.delete();
  wkc = master_wkc(name, 0);
  if (!drop && processed_out.exists(name)) inputs = master_data(name, 0, MASTER_IN_LENGTH);
  processed_out.delete(name);
endtask

// Mailboxes, records and FMMUs as specification 13.5 asks, then PRE-OP,
// SAFE-OP with one output buffer, and OP
task automatic master_setup_process(string what);
  bytes_t images;
  images = sm_image(MASTER_MBX_OUT, MASTER_MBX_LENGTH, 8'h26, 1);
  images = {images, sm_image(MASTER_MBX_IN, MASTER_MBX_LENGTH, 8'h22, 1)};
  images = {images, sm_image(MASTER_OUTPUTS, MASTER_OUT_LENGTH, 8'h64, 1)};
  images = {images, sm_image(MASTER_INPUTS, MASTER_IN_LENGTH, 8'h20, 1)};
  master_write(16'h0800, images, {what, ": SyncManagers 0 to 3"});
  images = fmmu_image(MASTER_LOGICAL, MASTER_IN_LENGTH, 0, 7, MASTER_INPUTS, 0, 1);
  images = {images, fmmu_image(MASTER_LOGICAL + MASTER_IN_LENGTH, MASTER_OUT_LENGTH, 0, 7, MASTER_OUTPUTS, 0, 2)};
  master_write(16'h0600, images, {what, ": FMMUs 0 and 1"});
endtask

task automatic master_to_op(bytes_t outputs, string what, bit setup = 1'b1);
  bytes_t inputs;
  int     wkc;
  if (setup) master_setup_process(what);
  master_al_change(MASTER_PREOP, MASTER_PREOP, 0, {what, ": PRE-OP"});
  master_al_change(MASTER_SAFEOP, MASTER_SAFEOP, 0, {what, ": SAFE-OP"});
  for (int k = 0; k < 3; k++) master_lrw(outputs, inputs, wkc, $sformatf("%s: LRW in SAFE-OP %0d", what, k));
  master_al_change(MASTER_OP, MASTER_OP, 0, {what, ": OP"});
endtask
