// Fault that the memory models inject, chosen by the testbench between BIST sessions.
package bist_fault_pkg;

  typedef enum int {
    NONE,
    STUCK_AT_0,    // cell (word, middle bit) reads 0
    STUCK_AT_1,    // cell (word, middle bit) reads 1
    TRANSITION,    // cell (word, middle bit) cannot rise from 0 to 1
    ADDRESS,       // address word + 1 selects word
    COUPLING       // a rising middle bit in word also sets it in word + 1
  } kind_t;

  // SELECTION
  kind_t kind = NONE;
  string target = "";                    // instance name, such as u_lbuf_luma_3
  int unsigned word = 0;
  int unsigned serial = 0;               // counts changes, so that the models see a new choice

  function automatic void select(string name, kind_t fault, int unsigned at_word);
    target = name;
    kind = fault;
    word = at_word;
    serial++;
  endfunction

  function automatic void clear();
    select("", NONE, 0);
  endfunction

  function automatic string kind_name(kind_t fault);
    case (fault)
      STUCK_AT_0: return "stuck-at-0";
      STUCK_AT_1: return "stuck-at-1";
      TRANSITION: return "transition";
      ADDRESS: return "address";
      COUPLING: return "coupling";
      default: return "none";
    endcase
  endfunction

  // INSTANCE MATCH
  // A netlist keeps the flattened instance as an escaped name (\u_lbuf_luma_3.u_macro), and a
  // simulator that flattens it again may put a prefix in front (u_u_lbuf_luma_3.u_macro). So only
  // the end of the name must meet a boundary. No macro instance name ends another one.
  function automatic bit is_word_char(byte c);
    return (c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9") || c == "_" || c == "$";
  endfunction

  function automatic bit names(string path, string name);
    int last = path.len() - name.len();
    if (name.len() == 0)
      return 1'b0;
    for (int i = 0; i <= last; i++)
      if (path.substr(i, i + name.len() - 1) == name &&
          (i == last || !is_word_char(path[i + name.len()])))
        return 1'b1;
    return 1'b0;
  endfunction

  // Fault of the model at path, or NONE.
  function automatic kind_t kind_at(string path);
    return names(path, target) ? kind : NONE;
  endfunction

endpackage
