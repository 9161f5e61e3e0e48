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

  function automatic void clear_faults();
    active = 1'b0;
    fault_instance.delete();
    fault_address.delete();
    fault_position.delete();
    fault_value.delete();
  endfunction

  // a read of the faulty word returns the stuck bit
  function automatic logic [255:0] read_word(string path, int word_address, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (active && word_address == address && path_contains(path, instance_name)) begin
      result[position] = value;
    end
    for (int i = 0; i < fault_address.size(); i++) begin
      if (fault_address[i] == word_address && path_contains(path, fault_instance[i])) begin
        result[fault_position[i]] = fault_value[i];
      end
    end
    return result;
  endfunction

endpackage
