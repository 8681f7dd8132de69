// ============================================================================
// tb_scenarios.svh
// Replay of frame-side protocol model scenarios
// ============================================================================

// ----------------------------------------------------------------------------
// Text helpers
// ----------------------------------------------------------------------------
typedef string words_t[$];

function automatic words_t split(string text, byte separator);
  words_t words;
  string  word = "";
  for (int i = 0; i < text.len(); i++) begin
    byte c = text[i];
    if (c == separator || (separator == " " && (c == "\t" || c == "\n" || c == "\r"))) begin
      if (word.len() != 0) words.push_back(word);
      word = "";
    end else begin
      word = {word, string'(c)};
    end
  end
  if (word.len() != 0) words.push_back(word);
  return words;
endfunction

function automatic longint number(string text);
  if (text.len() > 2 && text.substr(0, 1) == "0x") return longint'(text.substr(2, text.len() - 1).atohex());
  return longint'(text.atoi());
endfunction

// key=value field of a setup line
function automatic string field(words_t words, string key);
  foreach (words[i]) begin
    if (words[i].len() > key.len() && words[i].substr(0, key.len()) == {key, "="})
      return words[i].substr(key.len() + 1, words[i].len() - 1);
  end
  return "";
endfunction

function automatic int command_code(string name);
  case (name)
    "LRD": return CMD_LRD;
    "LWR": return CMD_LWR;
    "LRW": return CMD_LRW;
    default: return -1;
  endcase
endfunction

// ----------------------------------------------------------------------------
// Replay
// ----------------------------------------------------------------------------
// Each frame-side access becomes a one-byte datagram, so the working counter
// of every datagram shows whether the access was carried out. The results
// written in the file are checked on the output frame, independently of the
// reference model, which the scoreboard compares as for every frame.
typedef struct {
  string tag;
  int    datagram;
  int    wkc;          // -1 not checked
  int    data [$];     // -1 entries not checked
  int    alternative;  // second allowed value of a one-byte read, -1 none
} outcome_t;

function automatic outcome_t make_outcome(string tag, int datagram, int wkc);
  outcome_t result;
  result.tag         = tag;
  result.datagram    = datagram;
  result.wkc         = wkc;
  result.alternative = -1;
  return result;
endfunction

task automatic test_scenarios();
  string    path;
  int       file;
  string    line;
  words_t   words;
  outcome_t outcomes [$];
  outcome_t outcome;
  int       frame_number = 0;
  int       datagrams = 0;
  bit       in_frame = 1'b0;
  int       fmmu_index;
  words_t   parts;
  string    tag;
  int       line_number = 0;

  if (!$value$plusargs("scn=%s", path)) begin
    fail("no +scn file given");
    return;
  end
  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  test_name = {test_name, " ", path};
  power_up(4'b1111);
  configure_station();

  while ($fgets(line, file) != 0) begin
    line_number++;
    words = split(line, " ");
    if (words.size() == 0 || words[0][0] == "#") continue;
    case (words[0])
      "sm": begin
        one(CMD_FPWR, phys(STATION, 16'h0800),
            sm_image(int'(number(field(words, "start"))), int'(number(field(words, "length"))),
                     (field(words, "mode") == "mailbox" ? 2 : 0) |
                     (field(words, "direction") == "master-writes" ? 4 : 0), 1),
            "SyncManager 0 setup");
      end
      "fmmu": begin
        int log_byte, log_bit, bits, phys_byte, phys_bit, kind, last;
        fmmu_index = words[1].atoi();
        parts      = split(field(words, "log"), ".");
        log_byte   = int'(number(parts[0]));
        log_bit    = parts.size() > 1 ? parts[1].atoi() : 0;
        parts      = split(field(words, "phys"), ".");
        phys_byte  = int'(number(parts[0]));
        phys_bit   = parts.size() > 1 ? parts[1].atoi() : 0;
        bits       = int'(number(field(words, "bits")));
        kind       = field(words, "type") == "r" ? 1 : field(words, "type") == "w" ? 2 : 3;
        last       = 8 * log_byte + log_bit + bits - 1;
        one(CMD_FPWR, phys(STATION, 16'h0600 + 16 * fmmu_index),
            fmmu_image(log_byte, last / 8 - log_byte + 1, log_bit, last % 8, phys_byte, phys_bit, kind),
            $sformatf("FMMU %0d setup", fmmu_index));
      end
      "mem": begin
        one(CMD_FPWR, phys(STATION, int'(number(words[1]))), '{8'(number(words[2]))}, "memory setup");
      end
      "frame": begin
        if (words[1] == "start") begin
          tb_frame_clear();
          in_frame  = 1'b1;
          datagrams = 0;
        end else begin
          tag = $sformatf("scenario frame %0d", frame_number++);
          send0(frame_now(words[2] == "bad"), tag);
          foreach (outcomes[k]) if (outcomes[k].tag == "") outcomes[k].tag = tag;
          in_frame = 1'b0;
        end
      end
      "ecat": begin
        outcome             = make_outcome("", datagrams++, 0);
        outcome.wkc         = words[3] == "ok" ? 1 : 0;
        if (words[1] == "wr") begin
          dg(CMD_FPWR, phys(STATION, int'(number(words[2]))), '{8'(number(words[3]))});
          outcome.wkc = words[4] == "ok" ? 1 : 0;
        end else begin
          dg_zero(CMD_FPRD, phys(STATION, int'(number(words[2]))), 1);
          outcome.data.push_back(words.size() > 4 ? int'(number(words[4])) : -1);
        end
        outcomes.push_back(outcome);
      end
      "status": begin
        parts = split(words[1], "=");
        tb_frame_clear();
        dg_zero(CMD_FPRD, phys(STATION, 16'h0805), 1);
        tag = $sformatf("status read %0d", frame_number++);
        send0(frame_now(), tag);
        outcome = make_outcome(tag, 0, -1);
        outcome.data.push_back(parts[1].atoi() != 0 ? 8'h08 : 8'h00);
        outcome.alternative = 8'h08;   // only bit 3 is compared
        outcomes.push_back(outcome);
      end
      "datagram": begin
        words_t values = split(field(words, "data"), ",");
        bytes_t data;
        foreach (values[i]) data.push_back(8'(number(values[i])));
        tb_frame_clear();
        dg(command_code(words[1]), int'(number(field(words, "log"))), data);
        tag = "scenario datagram";
        send0(frame_now(), tag);
      end
      "expect": begin
        if (words[1] == "read") begin
          words_t values = split(words[2], ",");
          outcome = make_outcome("scenario datagram", 0, -1);
          foreach (values[i]) outcome.data.push_back(int'(number(values[i])));
          outcomes.push_back(outcome);
        end else if (words[1] == "mem") begin
          words_t values = split(words[3], "|");
          tb_frame_clear();
          dg_zero(CMD_FPRD, phys(STATION, int'(number(words[2]))), 1);
          tag = $sformatf("memory check %0d", frame_number++);
          send0(frame_now(), tag);
          outcome = make_outcome(tag, 0, 1);
          outcome.data.push_back(int'(number(values[0])));
          if (values.size() > 1) outcome.alternative = int'(number(values[1]));
          outcomes.push_back(outcome);
        end else begin
          fail($sformatf("%s:%0d: not expressible at the top level: %s", path, line_number, line));
        end
      end
      default: fail($sformatf("%s:%0d: line not recognised: %s", path, line_number, line));
    endcase
  end
  $fclose(file);
  wait_quiet();

  // Results written in the file
  foreach (outcomes[k]) begin
    bytes_t got;
    int     count;
    outcome = outcomes[k];
    if (!processed_out.exists(outcome.tag)) begin
      fail($sformatf("%s: no processed output for %s", path, outcome.tag));
      continue;
    end
    got = processed_out[outcome.tag];
    tb_parse_clear();
    foreach (got[i]) tb_parse_push(int'(got[i]));
    count = tb_parse();
    if (count <= outcome.datagram) begin
      fail($sformatf("%s: %s does not parse", path, outcome.tag));
      continue;
    end
    if (outcome.wkc >= 0)
      check(tb_parse_wkc(outcome.datagram) == outcome.wkc,
            $sformatf("%s datagram %0d: WKC %0d, scenario gives %0d", outcome.tag, outcome.datagram,
                      tb_parse_wkc(outcome.datagram), outcome.wkc));
    foreach (outcome.data[i]) begin
      int value = tb_parse_data(outcome.datagram, i);
      if (outcome.data[i] < 0) continue;
      if (outcome.tag.substr(0, 5) == "status")
        check((value & 8'h08) == outcome.data[i],
              $sformatf("%s: status 0x%02x, scenario full bit %0d", outcome.tag, value, outcome.data[i] != 0));
      else
        check(value == outcome.data[i] || value == outcome.alternative,
              $sformatf("%s datagram %0d byte %0d: 0x%02x, scenario gives 0x%02x", outcome.tag,
                        outcome.datagram, i, value, outcome.data[i]));
    end
  end
  expect_drained("scenario");
endtask
