module scan_shift_bench #(
  parameter int CHAINS = 4,
  parameter real PERIOD = 5.0
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int                length [CHAINS];
  bit                invert [CHAINS];
  int                mismatches [CHAINS];
  logic [CHAINS-1:0] stream [$];
  int                longest;
  int                reported;

  initial begin
    string       table_path;
    int          table_file;
    int          index;
    int          flops;
    int          inversion;
    int          random_length;
    int          level_length;
    int          cycles;
    longint      seed;
    logic [63:0] state;
    int          failed;

    clock = 1'b0;
    scan_in = '0;

    // chain lengths and inversions as traced from the netlist
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $fatal(1, "scan: cannot open %s", table_path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(table_file, "%d %d %d", index, flops, inversion) != 3
          || index != c || flops < 1 || inversion > 1) begin
        $fatal(1, "scan: %s has no valid line for chain %0d", table_path, c);
      end
      length[c] = flops;
      invert[c] = inversion == 1;
      longest = flops > longest ? flops : longest;
    end
    $fclose(table_file);

    // a random pattern longer than the longest chain, then all ones, all zeros and a flush
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd1;
    end
    state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
    random_length = longest + 64;
    level_length = longest + 1;
    for (int t = 0; t < random_length; t++) begin
      stream.push_back('0);
      for (int c = 0; c < CHAINS; c++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        stream[t][c] = state[0];
      end
    end
    repeat (level_length) stream.push_back('1);
    repeat (level_length) stream.push_back('0);
    repeat (longest) stream.push_back('1);
    cycles = stream.size();

    // scan_in changes with the falling edge, and scan_out is sampled just before the rising edge
    for (int t = 0; t < cycles; t++) begin
      scan_in = stream[t];
      #(PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] && t - length[c] < cycles - longest) begin
          if (scan_out[c] !== (stream[t - length[c]][c] ^ invert[c])) begin
            mismatches[c]++;
            if (reported < 10) begin
              reported++;
              $display("scan: chain %0d cycle %0d: scan_out %b, bit %0d went in as %b", c, t, scan_out[c],
                       t - length[c], stream[t - length[c]][c]);
            end
          end
        end
      end
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d: %0d flops, %0d bits compared, %0d lost or flipped", c, length[c],
               cycles - longest, mismatches[c]);
      failed += mismatches[c] != 0;
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: FAIL");
    end
    $finish;
  end

endmodule
