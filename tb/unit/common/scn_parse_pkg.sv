// ============================================================================
// scn_parse_pkg.sv
// Field splitting and numbers of scenario files
// ============================================================================

package scn_parse_pkg;

  // Fields of one line, with the comment from '#' removed
  function automatic void split_fields(input string line, output string fields [$]);
    string token;
    fields.delete();
    token = "";
    for (int i = 0; i <= line.len(); i++) begin
      if (i < line.len() && line[i] == "#") begin
        if (token.len() > 0) fields.push_back(token);
        return;
      end
      if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (token.len() > 0) fields.push_back(token);
        token = "";
      end else token = {token, line.substr(i, i)};
    end
  endfunction

  function automatic bit is_number(string text);
    int start;
    if (text.len() == 0) return 1'b0;
    if (text.len() > 2 && text.substr(0, 1) == "0x") begin
      for (int i = 2; i < text.len(); i++)
        if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") || (text[i] >= "A" && text[i] <= "F")))
          return 1'b0;
      return 1'b1;
    end
    start = (text[0] == "-") ? 1 : 0;
    if (start == text.len()) return 1'b0;
    for (int i = start; i < text.len(); i++) if (!(text[i] >= "0" && text[i] <= "9")) return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint parse_number(string text);
    longint value;
    if (text.len() > 2 && text.substr(0, 1) == "0x") begin
      value = 0;
      for (int i = 2; i < text.len(); i++) begin
        byte c;
        c = text[i];
        value = value * 16 + ((c >= "0" && c <= "9") ? c - "0" : (c >= "a" && c <= "f") ? c - "a" + 10 : c - "A" + 10);
      end
      return value;
    end
    if (text.len() > 0 && text[0] == "-") return -longint'(text.substr(1, text.len() - 1).atoi());
    return longint'(text.atoi());
  endfunction

  // Value of KEY=VALUE, or "" when the field has another key
  function automatic string key_value(string field, string key);
    if (field.len() <= key.len() + 1) return "";
    if (field.substr(0, key.len()) != {key, "="}) return "";
    return field.substr(key.len() + 1, field.len() - 1);
  endfunction

  // A.B with an optional minus sign on A
  function automatic bit parse_dot(string text, output longint first, output int second);
    int dot;
    first = 0;
    second = 0;
    dot = -1;
    for (int i = 0; i < text.len(); i++) if (text[i] == ".") dot = i;
    if (dot <= 0 || dot == text.len() - 1) return 1'b0;
    if (!is_number(text.substr(0, dot - 1)) || !is_number(text.substr(dot + 1, text.len() - 1))) return 1'b0;
    first  = parse_number(text.substr(0, dot - 1));
    second = int'(parse_number(text.substr(dot + 1, text.len() - 1)));
    return 1'b1;
  endfunction

  // File name without folder and extension, for check names
  function automatic string scenario_name(string path);
    int first, last;
    first = 0;
    last = path.len() - 1;
    for (int i = 0; i < path.len(); i++) if (path[i] == "/") first = i + 1;
    for (int i = path.len() - 1; i > first; i--) if (path[i] == ".") begin
      last = i - 1;
      break;
    end
    return path.substr(first, last);
  endfunction

endpackage
