package bist_fault_pkg;

  bit     active = 1'b0;
  string  instance_name = "";
  int     address = 0;
  int     position = 0;
  bit     value = 1'b0;

  // further stuck bits in the order they were added, applied after the single one above
  string  fault_instance [$];
  int     fault_address [$];
  int     fault_position [$];
  bit     fault_value [$];

  // coupling faults: a write that takes the aggressor bit to aggressor_value forces the victim bit to
  // victim_value, which holds until the victim word is written again
  string  coupling_instance [$];
  int     aggressor_address [$];
  int     aggressor_position [$];
  bit     aggressor_value [$];
  int     victim_address [$];
  int     victim_position [$];
  bit     victim_value [$];
  bit     victim_forced [$];

  bit     plusargs_read = 1'b0;

  function automatic bit path_contains(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void add_fault(string where, int word_address, int bit_position, bit stuck_value);
    fault_instance.push_back(where);
    fault_address.push_back(word_address);
    fault_position.push_back(bit_position);
    fault_value.push_back(stuck_value);
  endfunction

  function automatic void add_coupling(string where, int from_address, int from_position, bit from_value,
                                       int to_address, int to_position, bit to_value);
    coupling_instance.push_back(where);
    aggressor_address.push_back(from_address);
    aggressor_position.push_back(from_position);
    aggressor_value.push_back(from_value);
    victim_address.push_back(to_address);
    victim_position.push_back(to_position);
    victim_value.push_back(to_value);
    victim_forced.push_back(1'b0);
  endfunction

  function automatic void clear_faults();
    active = 1'b0;
    fault_instance.delete();
    fault_address.delete();
    fault_position.delete();
    fault_value.delete();
    coupling_instance.delete();
    aggressor_address.delete();
    aggressor_position.delete();
    aggressor_value.delete();
    victim_address.delete();
    victim_position.delete();
    victim_value.delete();
    victim_forced.delete();
  endfunction

  function automatic string spaced(string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text.substr(i, i) == ":") begin
        result = {result, " "};
      end else begin
        result = {result, text.substr(i, i)};
      end
    end
    return result;
  endfunction

  // Faults given on the command line, because a model built as a block of its own (Verilator --hierarchical)
  // has its own copy of this package that the testbench cannot reach:
  //   +bist_stuck<n>=instance:address:bit:value
  //   +bist_coupling<n>=instance:aggressor address:bit:value:victim address:bit:value
  function automatic void read_plusargs();
    string spec;
    string where;
    int    numbers [6];
    plusargs_read = 1'b1;
    for (int n = 0; n < 16; n++) begin
      if ($value$plusargs($sformatf("bist_stuck%0d=%%s", n), spec)) begin
        if ($sscanf(spaced(spec), "%s %d %d %d", where, numbers[0], numbers[1], numbers[2]) != 4) begin
          $fatal(1, "bist_fault_pkg: malformed +bist_stuck%0d=%s", n, spec);
        end
        add_fault(where, numbers[0], numbers[1], numbers[2] != 0);
      end
      if ($value$plusargs($sformatf("bist_coupling%0d=%%s", n), spec)) begin
        if ($sscanf(spaced(spec), "%s %d %d %d %d %d %d", where, numbers[0], numbers[1], numbers[2], numbers[3],
                    numbers[4], numbers[5]) != 7) begin
          $fatal(1, "bist_fault_pkg: malformed +bist_coupling%0d=%s", n, spec);
        end
        add_coupling(where, numbers[0], numbers[1], numbers[2] != 0, numbers[3], numbers[4], numbers[5] != 0);
      end
    end
  endfunction

  // a write of the victim word clears its forced bit, and a write that moves the aggressor bit sets it
  function automatic bit write_word(string path, int word_address, logic [255:0] old_word, logic [255:0] new_word);
    write_word = 1'b0;
    if (!plusargs_read) begin
      read_plusargs();
    end
    for (int i = 0; i < coupling_instance.size(); i++) begin
      if (path_contains(path, coupling_instance[i])) begin
        if (word_address == victim_address[i]) begin
          victim_forced[i] = 1'b0;
        end
        if (word_address == aggressor_address[i] && old_word[aggressor_position[i]] != aggressor_value[i] &&
            new_word[aggressor_position[i]] == aggressor_value[i]) begin
          victim_forced[i] = 1'b1;
          write_word = 1'b1;
        end
      end
    end
  endfunction

  // a read of the faulty word returns the stuck bit
  function automatic logic [255:0] read_word(string path, int word_address, logic [255:0] word);
    logic [255:0] result;
    if (!plusargs_read) begin
      read_plusargs();
    end
    result = word;
    if (active && word_address == address && path_contains(path, instance_name)) begin
      result[position] = value;
    end
    for (int i = 0; i < fault_address.size(); i++) begin
      if (fault_address[i] == word_address && path_contains(path, fault_instance[i])) begin
        result[fault_position[i]] = fault_value[i];
      end
    end
    for (int i = 0; i < coupling_instance.size(); i++) begin
      if (victim_forced[i] && victim_address[i] == word_address && path_contains(path, coupling_instance[i])) begin
        result[victim_position[i]] = victim_value[i];
      end
    end
    return result;
  endfunction

endpackage
