// both models include this file, and a compile can read each model more than once
`ifndef MEMORY_FAULTS_SVH
`define MEMORY_FAULTS_SVH

package memory_faults;

  // a write of 1 to a bit of word aggressor also sets that bit of word victim, in fixed arrays
  // rather than a queue of structs, which Icarus does not support
  localparam int LIMIT = 4;

  string units [LIMIT];
  int    aggressors [LIMIT];
  int    victims [LIMIT];
  int    count = 0;
  int    version = 0;
  int    planted = 0;

  function automatic void plant(input string unit, input int aggressor, input int victim);
    if (count < LIMIT) begin
      units[count] = unit;
      aggressors[count] = aggressor;
      victims[count] = victim;
      count++;
    end else
      $fatal(1, "more than %0d coupling faults planted", LIMIT);
    version++;
  endfunction

  function automatic void clear();
    count = 0;
    planted = 0;
    version++;
  endfunction

  // the netlists name a macro by an escaped identifier, which the search must ignore
  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int n = 0; n < path.len(); n++)
      if (path[n] != "\\" && path[n] != " ")
        result = {result, path.substr(n, n)};
    return result;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int n = 0; n + part.len() <= text.len(); n++)
      if (text.substr(n, n + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // each model that can take a fault names itself at time 0, since a netlist simulation may
  // bring macro models of its own, which take none
  localparam int MODELS = 128;

  string present [MODELS];
  int    models = 0;

  // returns the model's number, since Icarus calls no package task or void function as a statement
  function automatic int attach(input string path);
    if (models < MODELS)
      present[models] = plain_path(path);
    models++;
    return models - 1;
  endfunction

  function automatic bit has(input string unit);
    for (int k = 0; k < models && k < MODELS; k++)
      if (contains(present[k], unit))
        return 1'b1;
    return 1'b0;
  endfunction

  // a model looks up its own instance path, which must contain the unit name, and gets the
  // fault's index, or -1 (Icarus takes no output arguments of a function)
  function automatic int find(input string path);
    string plain;
    plain = plain_path(path);
    for (int k = 0; k < count; k++)
        if (contains(plain, units[k])) begin
          planted++;
          $display("coupling fault in %s: a 1 written to word %0d also sets word %0d", plain,
            aggressors[k], victims[k]);
          return k;
        end
    return -1;
  endfunction

endpackage

`endif
