`timescale 1ns/1ps
package gatesim_start;

  // the state of every flop and clock gate is drawn from its instance name below the netlist's top,
  // so that two netlists with the same register names start alike whatever their net names and order
  bit ready = 0;
  int mode = 0;
  longint unsigned seed = 0;

  function automatic string own_name(string path);
    string marks [2] = '{"rpe_tb.dut.", "u_shadow."};
    foreach (marks[m]) begin
      for (int i = 0; i + marks[m].len() <= path.len(); i++) begin
        if (path.substr(i, i + marks[m].len() - 1) == marks[m]) begin
          return path.substr(i + marks[m].len(), path.len() - 1);
        end
      end
    end
    return path;
  endfunction

  function automatic bit draw(string path);
    string name;
    longint unsigned hash;
    if (!ready) begin
      string text;
      if ($value$plusargs("start=%s", text)) begin
        mode = text == "ones" ? 1 : text == "random" ? 2 : 0;
      end
      void'($value$plusargs("start_seed=%d", seed));
      ready = 1;
    end
    if (mode != 2) begin
      return mode == 1;
    end
    name = own_name(path);
    hash = 64'hcbf29ce484222325 ^ (seed * 64'h9e3779b97f4a7c15);
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ longint'(name[i])) * 64'h100000001b3;
    end
    hash = (hash ^ (hash >> 33)) * 64'hff51afd7ed558ccd;
    hash = (hash ^ (hash >> 33)) * 64'hc4ceb9fe1a85ec53;
    return hash[40];
  endfunction

endpackage
