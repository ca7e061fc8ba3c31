// Unknown-value tally of a level's output ports, shared by the four-state harnesses
package four_state_pkg;

  // Kinds of output port
  //   control    checked at every sample once the resets have acted
  //   read       checked in the access phase of every APB transfer
  //   qualified  checked while its qualifier is high
  //   data       counted and printed, never judged
  class port_tally;
    string   names[$];
    int      widths[string];
    string   kinds[string];
    int      checked[string];
    int      unknown[string];
    real     first_unknown[string];

    function void add(string name, int width, string kind);
      names.push_back(name);
      widths[name] = width;
      kinds[name] = kind;
      checked[name] = 0;
      unknown[name] = 0;
    endfunction

    function void sample(string name, bit is_unknown, real now_ns);
      if (!widths.exists(name)) begin
        $display("FOUR_STATE error sample of an unlisted port %s", name);
        return;
      end
      checked[name]++;
      if (is_unknown) begin
        if (unknown[name] == 0) begin
          first_unknown[name] = now_ns;
        end
        unknown[name]++;
      end
    endfunction

    function void report();
      foreach (names[i]) begin
        string name;
        name = names[i];
        if (unknown[name] > 0) begin
          $display("FOUR_STATE port %s width %0d kind %s checked %0d unknown %0d first_ns %0.3f",
                   name, widths[name], kinds[name], checked[name], unknown[name],
                   first_unknown[name]);
        end else begin
          $display("FOUR_STATE port %s width %0d kind %s checked %0d unknown 0 first_ns -",
                   name, widths[name], kinds[name], checked[name]);
        end
      end
    endfunction
  endclass

endpackage
