module seq_alloc_invariants (
  input logic clk,
  input logic rst_n
);

  function automatic logic [1:0] ring(input logic [1:0] index, input int step);
    int sum;
    sum = int'(index) + step;
    return 2'(sum % 3);
  endfunction

  // channel groups of a record that no finish request has been wanted for yet
  function automatic logic [3:0] unwanted_of(input int head, input logic [1:0] record);
    logic closing;
    closing = 1'b0;
    for (int index = 0; index < 4; index++) begin
      logic [1:0] entry;
      entry = 2'(dut.desc_rd + 2'(index));
      if (3'(index) < dut.desc_count && dut.desc_head[entry] == 1'(head) && dut.desc_record[entry] == record &&
          (dut.desc_closes[entry] || dut.desc_fetch[entry])) begin
        closing = 1'b1;
      end
    end
    if (dut.decode_fetch[head] || dut.decode_wait[head]) begin
      return 4'd4;
    end
    if (closing) begin
      if (dut.out_head == 1'(head) && dut.out_record == record && dut.out_closes) begin
        return 4'd4 - 4'(dut.out_slot[4:3]);
      end
      return 4'd4;
    end
    return 4'd0;
  endfunction

  // the first vector of a record has begun to leave the rotation
  function automatic logic started_of(input int head, input logic [1:0] record);
    for (int index = 0; index < 4; index++) begin
      logic [1:0] entry;
      entry = 2'(dut.desc_rd + 2'(index));
      if (3'(index) < dut.desc_count && dut.desc_head[entry] == 1'(head) && dut.desc_record[entry] == record &&
          dut.desc_first[entry] && !(index == 0 && dut.out_slot != 5'd0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic flying_of(input int head, input logic [1:0] record);
    for (int index = 0; index < 4; index++) begin
      logic [1:0] entry;
      entry = 2'(dut.desc_rd + 2'(index));
      if (3'(index) < dut.desc_count && dut.desc_head[entry] == 1'(head) && dut.desc_record[entry] == record) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // receiver and rotation window
  always_comb begin
    if (rst_n) begin
      assert (!seq_alloc_env.streaming || seq_alloc_env.stream_slot != 5'd0);
      assert (u_rotation.in_slot == (seq_alloc_env.streaming ? seq_alloc_env.stream_slot : 5'd0) -
                                    5'(seq_alloc_env.conv_valid) - 5'(seq_alloc_env.vec_valid));
      assert (!seq_alloc_env.vec_valid || seq_alloc_env.vec_slot == u_rotation.in_slot);
      assert (u_rotation.done_count != 2'd3);
      if (u_rotation.done_count != 2'd0) begin
        assert (u_rotation.finish_age <= 8'd39);
        assert (u_rotation.done_age[u_rotation.done_count - 2'd1] > 7'(u_rotation.in_slot));
      end
      if (u_rotation.done_count == 2'd2) begin
        assert (8'(u_rotation.done_age[1]) + 8'd32 <= 8'(u_rotation.done_age[0]));
      end
      assert (dut.out_slot == u_rotation.out_slot);
    end
  end

  // descriptors
  always_comb begin
    if (rst_n) begin
      logic [2:0] heads [2];
      heads[0] = '0;
      heads[1] = '0;
      for (int index = 0; index < 4; index++) begin
        if (3'(index) < dut.desc_count) begin
          heads[dut.desc_head[2'(dut.desc_rd + 2'(index))]] = heads[dut.desc_head[2'(dut.desc_rd + 2'(index))]] + 3'd1;
        end
      end
      assert (dut.desc_count <= 3'd4);
      assert (2'(dut.desc_wr - dut.desc_rd) == dut.desc_count[1:0]);
      assert (dut.rot_count[0] == heads[0]);
      assert (dut.rot_count[1] == heads[1]);
      assert (dut.desc_count == 3'(u_rotation.done_count) + 3'(dut.entering[0]) + 3'(dut.entering[1]));
      for (int index = 0; index < 4; index++) begin
        logic [1:0] entry;
        entry = 2'(dut.desc_rd + 2'(index));
        if (3'(index) < dut.desc_count) begin
          assert (dut.desc_record[entry] != 2'd3);
          assert (dut.record_alive[dut.desc_head[entry]][dut.desc_record[entry]]);
          assert (!dut.record_finished[dut.desc_head[entry]][dut.desc_record[entry]]);
          if (dut.desc_record[entry] == dut.record_old[dut.desc_head[entry]]) begin
            assert (dut.read_ptr[dut.desc_head[entry]] == 7'd0);
          end
          begin
            logic       later_entry;
            logic [3:0] taken;
            later_entry = 1'b0;
            for (int next = index + 1; next < 4; next++) begin
              logic [1:0] other;
              other = 2'(dut.desc_rd + 2'(next));
              if (3'(next) < dut.desc_count && dut.desc_head[other] == dut.desc_head[entry] &&
                  dut.desc_record[other] == dut.desc_record[entry]) begin
                if (!later_entry) begin
                  assert (dut.desc_token[other] == dut.desc_token[entry] + 3'd1);
                end
                later_entry = 1'b1;
              end
            end
            taken = dut.record_closed[dut.desc_head[entry]][dut.desc_record[entry]] ?
                    dut.record_tokens[dut.desc_head[entry]][dut.desc_record[entry]] : 4'(dut.open_token[dut.desc_head[entry]]);
            if (!later_entry) begin
              assert (4'(dut.desc_token[entry]) + 4'd1 == taken);
            end
            if (!dut.record_decode[dut.desc_head[entry]][dut.desc_record[entry]]) begin
              assert (dut.desc_first[entry] == (dut.desc_token[entry] == 3'd0));
            end else begin
              assert (dut.desc_first[entry]);
            end
          end
          if (!dut.desc_first[entry]) begin
            logic earlier;
            earlier = 1'b0;
            for (int prior = 0; prior < index; prior++) begin
              logic [1:0] other;
              other = 2'(dut.desc_rd + 2'(prior));
              if (dut.desc_head[other] == dut.desc_head[entry] && dut.desc_record[other] == dut.desc_record[entry]) begin
                earlier = 1'b1;
              end
            end
            assert (earlier || dut.acc_record[dut.desc_head[entry]] == dut.desc_record[entry]);
          end
          if (dut.desc_fetch[entry]) begin
            assert (!dut.desc_closes[entry] && dut.record_decode[dut.desc_head[entry]][dut.desc_record[entry]]);
            assert (dut.desc_token[entry] != 3'd0);
            assert (dut.record_tokens[dut.desc_head[entry]][dut.desc_record[entry]] == 4'(dut.desc_token[entry]) + 4'd1);
          end
          if (dut.record_decode[dut.desc_head[entry]][dut.desc_record[entry]]) begin
            assert (dut.desc_fetch[entry] || dut.desc_closes[entry]);
            assert (!dut.decode_fetch[dut.desc_head[entry]] && !dut.decode_wait[dut.desc_head[entry]]);
          end
          if (dut.desc_closes[entry]) begin
            assert (dut.record_closed[dut.desc_head[entry]][dut.desc_record[entry]]);
          end else begin
            logic later;
            later = 1'b0;
            for (int next = index + 1; next < 4; next++) begin
              logic [1:0] other;
              other = 2'(dut.desc_rd + 2'(next));
              if (3'(next) < dut.desc_count && dut.desc_head[other] == dut.desc_head[entry] &&
                  dut.desc_record[other] == dut.desc_record[entry] && dut.desc_closes[other]) begin
                later = 1'b1;
              end
            end
            assert (!dut.record_closed[dut.desc_head[entry]][dut.desc_record[entry]] || later ||
                    (dut.record_decode[dut.desc_head[entry]][dut.desc_record[entry]] && dut.desc_fetch[entry]));
          end
        end
      end
      begin
        logic       tail_valid;
        logic       tail_head;
        logic [1:0] first_entering;
        tail_valid = (seq_alloc_env.conv_valid && seq_alloc_env.conv_slot == 5'd31) ||
                     (seq_alloc_env.vec_valid && seq_alloc_env.vec_slot == 5'd31);
        tail_head  = (seq_alloc_env.conv_valid && seq_alloc_env.conv_slot == 5'd31) ? seq_alloc_env.conv_head :
                                                                                      seq_alloc_env.vec_head;
        first_entering = 2'(dut.desc_rd + 2'(u_rotation.done_count));
        assert (!(tail_valid && seq_alloc_env.conv_valid && seq_alloc_env.conv_slot == 5'd31 &&
                  seq_alloc_env.vec_valid && seq_alloc_env.vec_slot == 5'd31));
        if (dut.desc_count > 3'(u_rotation.done_count)) begin
          assert (dut.desc_head[first_entering] == (tail_valid ? tail_head : seq_alloc_env.stream_head));
        end
        if (dut.desc_count == 3'(u_rotation.done_count) + 3'd2) begin
          assert (tail_valid && seq_alloc_env.streaming);
          assert (dut.desc_head[2'(first_entering + 2'd1)] == seq_alloc_env.stream_head);
        end
      end
      if (dut.desc_count != 3'd0 && dut.out_slot != 5'd0) begin
        assert (dut.acc_record[dut.out_head] == dut.out_record);
      end
      if (dut.desc_count == 3'd0) begin
        assert (dut.out_slot == 5'd0);
      end
      if (dut.desc_count != 3'd0) begin
        assert (dut.out_head == dut.desc_head[dut.desc_rd]);
        assert (dut.out_record == dut.desc_record[dut.desc_rd]);
        assert (dut.out_token == dut.desc_token[dut.desc_rd]);
        assert (dut.out_first == dut.desc_first[dut.desc_rd]);
        assert (dut.out_closes == dut.desc_closes[dut.desc_rd]);
        assert (dut.out_fetch == dut.desc_fetch[dut.desc_rd]);
      end
      for (int head = 0; head < 2; head++) begin
        assert (dut.entering[head] ==
                ((seq_alloc_env.streaming && seq_alloc_env.stream_head == 1'(head)) ||
                 (seq_alloc_env.conv_valid && seq_alloc_env.conv_slot == 5'd31 && seq_alloc_env.conv_head == 1'(head)) ||
                 (seq_alloc_env.vec_valid && seq_alloc_env.vec_slot == 5'd31 && seq_alloc_env.vec_head == 1'(head))));
      end
    end
  end

  // records
  always_comb begin
    if (rst_n) begin
      for (int head = 0; head < 2; head++) begin
        assert (dut.record_old[head] != 2'd3);
        assert (dut.open_record[head] != 2'd3);
        assert (dut.acc_record[head] != 2'd3);
        assert (dut.record_new[head] == ring(dut.record_old[head], int'(dut.record_count[head])));
        for (int index = 0; index < 3; index++) begin
          logic [1:0] position;
          position = ring(2'(index), 3 - int'(dut.record_old[head]));
          assert (dut.record_alive[head][index] == (position < dut.record_count[head]));
        end
        if (dut.open[head]) begin
          assert (dut.record_count[head] != 2'd0);
          assert (dut.open_record[head] == ring(dut.record_new[head], 2));
          assert (!dut.record_closed[head][dut.open_record[head]]);
          assert (dut.open_token[head] != 3'd0);
        end
      end
    end
  end

  // record contents
  always_comb begin
    if (rst_n) begin
      for (int head = 0; head < 2; head++) begin
        logic [1:0] old;
        logic [1:0] newest;
        old    = dut.record_old[head];
        newest = ring(dut.record_new[head], 2);
        if (dut.record_count[head] != 2'd0) begin
          assert (dut.record_closed[head][newest] == !dut.open[head]);
        end
        for (int index = 0; index < 3; index++) begin
          if (dut.record_alive[head][index]) begin
            if (2'(index) != newest) begin
              assert (dut.record_closed[head][index]);
              assert (dut.record_reserved[head][index]);
            end
            if (dut.record_closed[head][index]) begin
              assert (dut.record_tokens[head][index] != 4'd0 && dut.record_tokens[head][index] <= 4'd8);
              if (!dut.record_partial[head][index] && !dut.record_decode[head][index]) begin
                assert (dut.record_tokens[head][index] == 4'd8);
              end
            end
            if (dut.record_partial[head][index]) begin
              assert (dut.record_closed[head][index] && !dut.record_decode[head][index]);
              assert (dut.record_tokens[head][index] <= 4'd7);
            end
            if (dut.record_partial[head][index] || dut.record_decode[head][index]) begin
              assert (2'(index) == newest);
            end
            if (dut.record_decode[head][index]) begin
              assert (dut.record_count[head] == 2'd1 && dut.record_closed[head][index] && dut.record_reserved[head][index]);
            end
            if (dut.record_finished[head][index]) begin
              assert (dut.record_closed[head][index]);
              assert (2'(index) == old || dut.record_finished[head][old]);
            end
            if (dut.record_scaled[head][index]) begin
              assert (dut.record_finished[head][index]);
            end
          end
        end

        // every record whose vectors have all left the rotation has been accumulated
        for (int index = 0; index < 3; index++) begin
          if (dut.record_alive[head][index] && !flying_of(head, 2'(index))) begin
            assert (dut.record_alive[head][dut.acc_record[head]]);
            assert (ring(2'(index), 3 - int'(old)) <= ring(dut.acc_record[head], 3 - int'(old)));
          end
        end

        // the read-back of the oldest group stays ahead of the tokens that newer groups write
        for (int index = 0; index < 3; index++) begin
          if (dut.record_alive[head][index] && 2'(index) == ring(old, 1) && dut.record_count[head] >= 2'd2 &&
              dut.record_closed[head][old]) begin
            logic [3:0] taken;
            logic [3:0] written;
            logic [6:0] limit;
            taken   = dut.record_closed[head][index] ? dut.record_tokens[head][index] : 4'(dut.open_token[head]);
            written = taken;
            for (int position = 0; position < 4; position++) begin
              logic [1:0] entry;
              entry = 2'(dut.desc_rd + 2'(position));
              if (3'(position) < dut.desc_count && dut.desc_head[entry] == 1'(head) && dut.desc_record[entry] == 2'(index)) begin
                written = written - 4'd1;
              end
            end
            limit = {dut.record_tokens[head][old], 3'd0};
            assert (taken >= written);
            assert (dut.read_ptr[head] >= ({written, 3'd0} < limit ? {written, 3'd0} : limit));
            if (dut.desc_count != 3'd0 && dut.out_head == 1'(head) && dut.out_record == 2'(index)) begin
              logic [6:0] front;
              front = {1'b0, dut.out_token, 3'd0} + 7'((6'(dut.out_slot) + 6'd3) >> 2);
              assert (dut.read_ptr[head] >= (front < limit ? front : limit));
            end
          end
        end

        // decode step
        if (dut.decode_fetch[head] || dut.decode_wait[head]) begin
          assert (dut.record_count[head] == 2'd1 && dut.record_decode[head][old]);
          assert (!dut.record_finished[head][old]);
          assert (!(dut.decode_fetch[head] && dut.decode_wait[head]));
          assert (!dut.open[head]);
          assert (dut.read_ptr[head] == 7'd0);
          assert (dut.acc_record[head] == old && dut.acc_busy[head]);
        end
        if (dut.record_count[head] != 2'd0 && !dut.record_closed[head][old]) begin
          assert (dut.read_ptr[head] == 7'd0);
        end

        // read-back pointers
        if (dut.read_ptr[head] != 7'd0) begin
          assert (dut.record_count[head] != 2'd0 && dut.record_finished[head][old]);
        end
        assert (dut.sample_ptr[head] <= dut.read_ptr[head]);
        assert (dut.read_ptr[head] <= 7'd64);
        if (dut.record_count[head] == 2'd0) begin
          assert (dut.read_ptr[head] == 7'd0);
        end
        if (dut.record_count[head] != 2'd0 && dut.record_closed[head][old]) begin
          assert (dut.read_ptr[head] <= {dut.record_tokens[head][old], 3'd0});
        end
      end
    end
  end

  // quantizer feed
  always_comb begin
    if (rst_n) begin
      logic [2:0] words [2];
      words[0] = 3'(dut.flight_valid && !dut.flight_head);
      words[1] = 3'(dut.flight_valid && dut.flight_head);
      for (int index = 0; index < 3; index++) begin
        logic [1:0] entry;
        entry = 2'((int'(dut.u_feed.read_index) + index) % 3);
        if (2'(index) < dut.feed_count) begin
          words[dut.u_feed.tag[entry][5]] = words[dut.u_feed.tag[entry][5]] + 3'd1;
        end
      end
      assert (dut.feed_count <= 2'd3);
      assert (dut.u_feed.read_index <= 2'd2 && dut.u_feed.write_index <= 2'd2);
      assert (2'((int'(dut.u_feed.write_index) + 3 - int'(dut.u_feed.read_index)) % 3) == 2'(int'(dut.feed_count) % 3));
      assert (dut.feed_count != 2'd0 || dut.u_feed.sub == 2'd0);
      if (dut.feed_count != 2'd0) begin
        assert (dut.feed_front_tag == dut.u_feed.tag[dut.u_feed.read_index]);
      end
      assert (!(dut.flight_valid && dut.feed_count == 2'd3 && !dut.feed_pop));
      for (int head = 0; head < 2; head++) begin
        assert (7'(words[head]) == dut.read_ptr[head] - dut.sample_ptr[head]);
        if (words[head] != 3'd0) begin
          assert (dut.record_count[head] != 2'd0 && dut.record_finished[head][dut.record_old[head]]);
        end
        if (words[head] != 3'(dut.flight_valid && dut.flight_head == 1'(head))) begin
          assert (dut.params_ready[head]);
        end
      end
    end
  end

  // finish requests in the statistics unit
  logic [3:0] fin_flight [2];

  always_comb begin
    for (int head = 0; head < 2; head++) begin
      fin_flight[head] = 4'(u_stats.f1_valid && u_stats.f1_head == 1'(head)) +
                         4'(u_stats.f2_valid && u_stats.f2_head == 1'(head)) +
                         4'(u_stats.fin_done && u_stats.fin_done_head == 1'(head));
      for (int index = 0; index < 9; index++) begin
        fin_flight[head] = fin_flight[head] + 4'(u_stats.stage_valid[index] && u_stats.stage[index].head == 1'(head));
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      for (int head = 0; head < 2; head++) begin
        logic       unfinished;
        logic [3:0] issued;
        logic [3:0] wanted;
        logic [1:0] target;
        logic [1:0] later;
        logic       target_open;
        logic       later_open;
        logic [3:0] unwanted;
        unfinished = 1'b0;
        for (int index = 0; index < 3; index++) begin
          if (dut.record_alive[head][index] && dut.record_closed[head][index] && !dut.record_finished[head][index]) begin
            unfinished = 1'b1;
          end
        end
        issued = 4'(dut.fin_received[head]) + fin_flight[head];
        wanted = 4'(dut.fin_want[head][0]) + 4'(dut.fin_want[head][1]) + 4'(dut.fin_want[head][2]) +
                 4'(dut.fin_want[head][3]);
        target = dut.record_finished[head][dut.record_old[head]] ? ring(dut.record_old[head], 1) : dut.record_old[head];
        later  = ring(target, 1);
        target_open = dut.record_alive[head][target] && dut.record_closed[head][target] &&
                      !dut.record_finished[head][target];
        later_open  = target_open && dut.record_alive[head][later] && dut.record_closed[head][later] && later != dut.record_old[head];
        assert (dut.fin_issued[head] == 2'(dut.fin_received[head] + 2'(fin_flight[head])));
        assert (issued <= 4'd4);
        if (issued != 4'd0 || wanted != 4'd0) begin
          assert (target_open);
        end
        if (dut.decode_fetch[head] || dut.decode_wait[head]) begin
          assert (issued == 4'd0 && wanted == 4'd0);
        end
        if (target_open && issued != 4'd4) begin
          unwanted = unwanted_of(head, target);
          assert (issued + wanted + unwanted == 4'd4);
          assert ((dut.fin_want[head] >> (4'd4 - unwanted)) == 4'd0);
          assert (flying_of(head, target) || dut.decode_fetch[head] || dut.decode_wait[head] ||
                  dut.acc_record[head] == target);
        end
        if (target_open && issued == 4'd4) begin
          assert (unwanted_of(head, target) == 4'd0);
          if (later_open) begin
            unwanted = unwanted_of(head, later);
            assert (wanted + unwanted == 4'd4);
            assert ((dut.fin_want[head] >> (4'd4 - unwanted)) == 4'd0);
          end else begin
            assert (wanted == 4'd0);
          end
        end
        if (!unfinished) begin
          assert (issued == 4'd0 && wanted == 4'd0);
        end
        if (dut.acc_busy[head]) begin
          assert (dut.record_alive[head][dut.acc_record[head]] && !dut.record_finished[head][dut.acc_record[head]]);
          assert (started_of(head, dut.acc_record[head]));
          assert (dut.acc_record[head] == target ? issued < 4'd4 : (dut.acc_record[head] == later && issued == 4'd4));
        end
        if (dut.record_alive[head][dut.acc_record[head]] && !dut.record_finished[head][dut.acc_record[head]] &&
            started_of(head, dut.acc_record[head]) && (dut.acc_record[head] != target || issued < 4'd4)) begin
          assert (dut.acc_busy[head]);
        end
      end
    end
  end

  // ages of the last input and output slots of each head
  logic [6:0] input_age  [2];
  logic [6:0] output_age [2];
  logic [6:0] input_gap  [2];

  always_ff @(posedge clk) begin
    for (int head = 0; head < 2; head++) begin
      if (!rst_n) begin
        input_age[head]  <= 7'd127;
        output_age[head] <= 7'd127;
        input_gap[head]  <= 7'd127;
      end else begin
        if (seq_alloc_env.vec_valid && seq_alloc_env.vec_head == 1'(head) && seq_alloc_env.vec_slot == 5'd31) begin
          input_age[head] <= 7'd1;
          input_gap[head] <= input_age[head];
        end else if (input_age[head] != 7'd127) begin
          input_age[head] <= input_age[head] + 7'd1;
        end
        if (dut.rot_valid && dut.out_head == 1'(head) && dut.out_vector_end) begin
          output_age[head] <= 7'd1;
        end else if (output_age[head] != 7'd127) begin
          output_age[head] <= output_age[head] + 7'd1;
        end
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      for (int head = 0; head < 2; head++) begin
        logic pending;
        pending = 1'b0;
        assert (input_age[head] >= 7'(dut.since_input[head]));
        assert (input_gap[head] >= 7'd63);
        assert (dut.since_take[head] <= 7'd64 && dut.since_input[head] <= 6'd32);
        if (dut.entering[head]) begin
          assert (8'(input_age[head]) >= 8'd30 + 8'(dut.since_take[head]));
        end
        if (seq_alloc_env.streaming && seq_alloc_env.stream_head == 1'(head)) begin
          assert (8'(dut.since_take[head]) >= 8'(seq_alloc_env.stream_slot));
        end
        if (seq_alloc_env.conv_valid && seq_alloc_env.conv_head == 1'(head)) begin
          assert (8'(dut.since_take[head]) >= 8'(seq_alloc_env.conv_slot) + 8'd1);
        end
        if (seq_alloc_env.vec_valid && seq_alloc_env.vec_head == 1'(head)) begin
          assert (8'(dut.since_take[head]) >= 8'(seq_alloc_env.vec_slot) + 8'd2);
          assert (dut.entering[head]);
        end
        for (int index = 0; index < 2; index++) begin
          if (2'(index) < u_rotation.done_count && dut.desc_head[2'(dut.desc_rd + 2'(index))] == 1'(head)) begin
            if (!pending) begin
              assert (8'(output_age[head]) >= 8'(u_rotation.done_age[index]) + 8'd23);
            end
            assert (input_age[head] == u_rotation.done_age[index]);
            pending = 1'b1;
          end
        end
        if (!pending) begin
          assert (8'(output_age[head]) + 8'd39 >= 8'(input_age[head]));
        end
      end
      if (u_rotation.done_count == 2'd2) begin
        assert (dut.desc_head[dut.desc_rd] != dut.desc_head[2'(dut.desc_rd + 2'd1)]);
      end
      if (dut.rot_valid && dut.out_slot == 5'd0) begin
        assert (output_age[dut.out_head] >= 7'd31);
      end
      for (int head = 0; head < 2; head++) begin
        if (dut.record_count[head] == 2'd3) begin
          assert (dut.acc_record[head] != ring(dut.record_new[head], 2));
          if (dut.desc_count != 3'd0 && dut.out_head == 1'(head) && dut.out_record == ring(dut.record_new[head], 2)) begin
            assert (dut.out_slot == 5'd0 && !dut.rot_valid);
          end
        end
      end
      if (dut.rot_valid && dut.out_slot == 5'd0 && dut.older_out) begin
        assert (dut.record_finished[dut.out_head][dut.record_old[dut.out_head]]);
      end
      if (dut.rot_valid && dut.out_first && dut.out_slot == 5'd0) begin
        assert (dut.clean[dut.out_head] && !dut.acc_busy[dut.out_head] && dut.fin_want[dut.out_head] == 4'd0);
      end
    end
  end

  // page queues
  always_comb begin
    if (rst_n) begin
      assert (dut.g_queue[0].u_queue.region_count <= 3'd4);
      assert (dut.g_queue[1].u_queue.region_count <= 3'd4);
      assert (2'(dut.g_queue[0].u_queue.alloc_index - dut.g_queue[0].u_queue.commit_index) ==
              dut.g_queue[0].u_queue.region_count[1:0]);
      assert (2'(dut.g_queue[1].u_queue.alloc_index - dut.g_queue[1].u_queue.commit_index) ==
              dut.g_queue[1].u_queue.region_count[1:0]);
    end
  end

  // word ends in the quantizer and packer
  always_comb begin
    if (rst_n) begin
      logic [5:1] last;
      last[1] = u_quant.diff_valid && u_quant.diff_tag[0];
      last[2] = u_quant.product_valid && u_quant.product_tag[0];
      last[3] = u_quant.total_valid && u_quant.total_tag[0];
      last[4] = u_quant.out_valid && u_quant.out_tag[0];
      last[5] = u_pack.out_valid;
      assert (4'(last[1]) + 4'(last[2]) + 4'(last[3]) + 4'(last[4]) <= 4'd1);
      assert (4'(last[2]) + 4'(last[3]) + 4'(last[4]) + 4'(last[5]) <= 4'd1);
      for (int stage = 1; stage <= 3; stage++) begin
        if (int'(dut.u_feed.sub) >= stage) begin
          assert (!last[stage]);
        end
      end
    end
  end

  // words owed to each region
  function automatic logic [5:0] copy_words_after(input logic [2:0] word);
    logic [5:0] total;
    total = '0;
    for (int index = 0; index < 8; index++) begin
      if (3'(index) >= word) begin
        total = total + (index % 2 == 0 ? 6'd5 : 6'd4);
      end
    end
    return total;
  endfunction

  logic [3:0] owed_code   [2][4];
  logic [5:0] owed_copy   [2][4];
  logic [1:0] owed_scale  [2][4];
  logic       owed_header [2][4];
  logic       owed_config [2][4];
  logic       region_live [2][4];
  logic [4:0] region_kind [2][4];
  logic [5:0] region_fill [2][4];
  logic [1:0] queue_alloc [2];
  logic [1:0] queue_commit [2];

  for (genvar head = 0; head < 2; head++) begin : g_region
    assign queue_alloc[head]  = dut.g_queue[head].u_queue.alloc_index;
    assign queue_commit[head] = dut.g_queue[head].u_queue.commit_index;

    always_comb begin
      for (int region = 0; region < 4; region++) begin
        logic [3:0] code;
        logic [5:0] copy;
        logic [1:0] rank;
        code = 4'(dut.flight_valid && dut.flight_head == 1'(head) && dut.flight_id == 2'(region));
        for (int index = 0; index < 3; index++) begin
          logic [1:0] entry;
          entry = 2'((int'(dut.u_feed.read_index) + index) % 3);
          if (2'(index) < dut.feed_count && dut.u_feed.tag[entry][5:3] == {1'(head), 2'(region)}) begin
            code = code + 4'd1;
          end
        end
        code = code + 4'(u_quant.diff_valid && u_quant.diff_tag[0] && u_quant.diff_tag[6:4] == {1'(head), 2'(region)});
        code = code + 4'(u_quant.product_valid && u_quant.product_tag[0] &&
                         u_quant.product_tag[6:4] == {1'(head), 2'(region)});
        code = code + 4'(u_quant.total_valid && u_quant.total_tag[0] && u_quant.total_tag[6:4] == {1'(head), 2'(region)});
        code = code + 4'(u_quant.out_valid && u_quant.out_tag[0] && u_quant.out_tag[6:4] == {1'(head), 2'(region)});
        code = code + 4'(u_pack.out_valid && u_pack.out_tag[5:3] == {1'(head), 2'(region)});
        copy = '0;
        if (dut.code_id[head] == 2'(region) && dut.read_ptr[head][2:0] != 3'd0) begin
          code = code + 4'd8 - 4'(dut.read_ptr[head][2:0]);
          if (dut.g_queue[head].u_queue.region_size[region] == 5'd29) begin
            copy = copy_words_after(dut.read_ptr[head][2:0]);
          end
        end
        if (dut.flight_valid && dut.flight_copy && dut.flight_head == 1'(head) && dut.flight_id == 2'(region)) begin
          copy = copy + (dut.flight_word[0] ? 6'd4 : 6'd5);
        end
        if (dut.copy_busy && dut.copy_head == 1'(head) && dut.copy_id == 2'(region)) begin
          copy = copy + 6'd5 - 6'(dut.copy_step);
        end
        owed_code[head][region]   = code;
        owed_copy[head][region]   = copy;
        owed_scale[head][region]  = dut.scale_active && dut.scale_head == 1'(head) && dut.scale_id == 2'(region) ?
                                    2'd3 - dut.scale_step : 2'd0;
        owed_header[head][region] = dut.header_pending[head] && dut.header_id[head] == 2'(region);
        owed_config[head][region] = dut.config_pending[head] && dut.config_id[head] == 2'(region);
        rank = 2'(region) - dut.g_queue[head].u_queue.commit_index;
        region_live[head][region] = {1'b0, rank} < dut.g_queue[head].u_queue.region_count;
        region_kind[head][region] = dut.g_queue[head].u_queue.region_size[region];
        region_fill[head][region] = dut.g_queue[head].u_queue.region_filled[region];
      end
    end
  end

  // word order from the feed to the queue
  always_comb begin
    if (rst_n) begin
      logic       valid [9];
      logic       owner [9];
      logic [1:0] id    [9];
      logic [2:0] word  [9];
      valid[0] = u_pack.out_valid;
      {owner[0], id[0], word[0]} = u_pack.out_tag;
      valid[1] = u_quant.out_valid && u_quant.out_tag[0];
      {owner[1], id[1], word[1]} = u_quant.out_tag[6:1];
      valid[2] = u_quant.total_valid && u_quant.total_tag[0];
      {owner[2], id[2], word[2]} = u_quant.total_tag[6:1];
      valid[3] = u_quant.product_valid && u_quant.product_tag[0];
      {owner[3], id[3], word[3]} = u_quant.product_tag[6:1];
      valid[4] = u_quant.diff_valid && u_quant.diff_tag[0];
      {owner[4], id[4], word[4]} = u_quant.diff_tag[6:1];
      for (int index = 0; index < 3; index++) begin
        logic [1:0] entry;
        entry = 2'((int'(dut.u_feed.read_index) + index) % 3);
        valid[5 + index] = 2'(index) < dut.feed_count;
        {owner[5 + index], id[5 + index], word[5 + index]} = dut.u_feed.tag[entry];
      end
      valid[8] = dut.flight_valid;
      {owner[8], id[8], word[8]} = {dut.flight_head, dut.flight_id, dut.flight_word};
      for (int first = 0; first < 9; first++) begin
        if (valid[first] && id[first] == dut.code_id[owner[first]] && dut.read_ptr[owner[first]][2:0] != 3'd0) begin
          assert (word[first] < dut.read_ptr[owner[first]][2:0]);
        end
        for (int second = first + 1; second < 9; second++) begin
          if (valid[first] && valid[second] && owner[first] == owner[second]) begin
            assert ({2'(id[first] - queue_commit[owner[first]]), word[first]} <
                    {2'(id[second] - queue_commit[owner[second]]), word[second]});
          end
        end
      end
    end
  end

  // group and token of each region, with groups counted by releases
  logic [1:0] release_seq [2];
  logic [1:0] owner_seq   [2][4];
  logic [2:0] owner_token [2][4];

  always_ff @(posedge clk) begin
    for (int head = 0; head < 2; head++) begin
      if (!rst_n) begin
        release_seq[head] <= '0;
      end else if (dut.release_record[head]) begin
        release_seq[head] <= release_seq[head] + 2'd1;
      end
      if (dut.alloc_valid[head]) begin
        owner_seq[head][dut.alloc_id[head]]   <= release_seq[head];
        owner_token[head][dut.alloc_id[head]] <= dut.read_ptr[head][5:3];
      end
    end
  end

  // owners of live regions
  always_comb begin
    if (rst_n) begin
      for (int head = 0; head < 2; head++) begin
        logic [1:0] old;
        logic [2:0] current;
        logic [2:0] previous_codes;
        logic [2:0] previous_scales;
        logic [2:0] scales;
        logic [2:0] previous;
        previous        = '0;
        old             = dut.record_old[head];
        current         = 3'((dut.read_ptr[head] - 7'd1) >> 3);
        previous_codes  = '0;
        previous_scales = '0;
        scales          = '0;
        for (int region = 0; region < 4; region++) begin
          logic complete;
          logic drained;
          complete = owed_code[head][region] == 4'd0 && owed_copy[head][region] == 6'd0 &&
                     owed_scale[head][region] == 2'd0 && !owed_header[head][region] && !owed_config[head][region];
          drained  = owed_copy[head][region] == 6'd0 && owed_scale[head][region] == 2'd0 &&
                     !owed_header[head][region] && !owed_config[head][region] &&
                     !(dut.code_id[head] == 2'(region) && dut.read_ptr[head][2:0] != 3'd0);
          if (region_live[head][region] && region_kind[head][region] != 5'd2) begin
            assert (owner_seq[head][region] == release_seq[head] || owner_seq[head][region] == release_seq[head] - 2'd1);
            if (owner_seq[head][region] == release_seq[head]) begin
              assert (dut.record_count[head] != 2'd0);
              case (region_kind[head][region])
                5'd1: begin
                  assert (dut.record_decode[head][old]);
                end
                5'd3: begin
                  assert (dut.record_finished[head][old]);
                  assert (dut.record_scaled[head][old] == (owed_scale[head][region] == 2'd0));
                  scales = scales + 3'd1;
                end
                default: begin
                  assert (dut.record_finished[head][old] && dut.read_ptr[head] != 7'd0);
                  if (2'(region) == dut.code_id[head]) begin
                    assert (owner_token[head][region] == current);
                  end else begin
                    assert (owner_token[head][region] == current - 3'd1 ||
                            (owner_token[head][region] == current - 3'd2 && complete));
                    assert (current != 3'd0);
                    if (owner_token[head][region] == current - 3'd2) begin
                      assert (current != 3'd1);
                    end
                  end
                end
              endcase
            end else begin
              // A fetch that ends in error before its header is written leaves the header owed after the release.
              assert (drained || (region_kind[head][region] == 5'd1 && owed_header[head][region]));
              assert (dut.read_ptr[head] <= 7'd7);
              previous = previous + 3'd1;
              if (region_kind[head][region] == 5'd3) begin
                previous_scales = previous_scales + 3'd1;
              end else if (region_kind[head][region] != 5'd1) begin
                previous_codes = previous_codes + 3'd1;
              end
            end
          end
        end
        assert (scales <= 3'd1 && previous_scales <= 3'd1 && previous_codes <= 3'd1 && previous <= 3'd2);

        // allocation and fill order
        for (int first = 0; first < 4; first++) begin
          for (int second = 0; second < 4; second++) begin
            logic [1:0] first_rank;
            logic [1:0] second_rank;
            first_rank  = 2'(first) - queue_commit[head];
            second_rank = 2'(second) - queue_commit[head];
            if (region_live[head][first] && region_live[head][second] && first_rank < second_rank &&
                region_kind[head][first] != 5'd2 && region_kind[head][second] != 5'd2) begin
              assert (!(owner_seq[head][first] == release_seq[head] &&
                        owner_seq[head][second] == release_seq[head] - 2'd1));
            end
            if (region_live[head][first] && region_live[head][second] && first_rank < second_rank &&
                region_kind[head][first] inside {5'd9, 5'd29} && region_kind[head][second] inside {5'd9, 5'd29} &&
                owed_code[head][first] != 4'd0) begin
              assert (owed_code[head][second] == 4'd8);
            end
          end
        end
      end
    end
  end

  // writers and regions
  always_comb begin
    if (rst_n) begin
      for (int head = 0; head < 2; head++) begin
        if (dut.copy_busy) begin
          assert (dut.copy_step <= 3'd4);
        end
        if (dut.copy_busy && dut.copy_head == 1'(head)) begin
          assert (dut.record_count[head] != 2'd0 && dut.record_finished[head][dut.record_old[head]] &&
                  dut.record_scaled[head][dut.record_old[head]] &&
                  (dut.record_partial[head][dut.record_old[head]] || dut.record_decode[head][dut.record_old[head]]));
        end
        if (dut.flight_valid && dut.flight_copy && dut.flight_head == 1'(head)) begin
          assert (!dut.copy_busy);
          assert (dut.record_partial[head][dut.record_old[head]] || dut.record_decode[head][dut.record_old[head]]);
        end
        if (dut.scale_active) begin
          assert (dut.scale_step <= 2'd2);
        end
        if (dut.scale_active && dut.scale_head == 1'(head)) begin
          assert (dut.record_count[head] != 2'd0 && dut.record_finished[head][dut.record_old[head]] &&
                  !dut.record_scaled[head][dut.record_old[head]]);
        end
        // newest region during a read-back
        if (dut.read_ptr[head] != 7'd0) begin
          logic [1:0] newest;
          logic [1:0] after;
          logic [2:0] token;
          logic [1:0] old;
          logic       copying;
          old     = dut.record_old[head];
          newest  = queue_alloc[head] - 2'd1;
          after   = newest - dut.code_id[head];
          token   = 3'((dut.read_ptr[head] - 7'd1) >> 3);
          copying = dut.record_partial[head][old] ||
                    (dut.record_decode[head][old] && {1'b0, token} == dut.record_tokens[head][old] - 4'd1);
          assert (after <= 2'd1);
          if (after == 2'd1) begin
            assert (region_kind[head][newest] == 5'd3);
            assert (dut.record_scaled[head][old] ||
                    (dut.scale_active && dut.scale_head == 1'(head) && dut.scale_id == newest));
          end
          if (region_live[head][dut.code_id[head]]) begin
            assert (region_kind[head][dut.code_id[head]] == (copying ? 5'd29 : 5'd9));
          end
        end
        for (int region = 0; region < 4; region++) begin
          if (owed_copy[head][region] != 6'd0) begin
            assert (2'(region) == dut.code_id[head]);
          end
        end
        begin
          logic [1:0] newest;
          newest = queue_alloc[head] - 2'd1;
          if (dut.header_pending[head]) begin
            assert (dut.header_id[head] == newest ||
                    (dut.header_id[head] == newest - 2'd1 && region_kind[head][newest] == 5'd3));
          end
          if (dut.config_pending[head]) begin
            assert (dut.config_id[head] == newest);
          end
        end
        if (dut.read_ptr[head][2:0] != 3'd0) begin
          assert (region_live[head][dut.code_id[head]]);
        end

        // fill count and words owed make the size of each live region
        for (int region = 0; region < 4; region++) begin
          if (region_live[head][region]) begin
            case (region_kind[head][region])
              5'd1: begin
                assert (owed_code[head][region] == 4'd0 && owed_copy[head][region] == 6'd0 &&
                        owed_scale[head][region] == 2'd0 && !owed_config[head][region]);
                assert (region_fill[head][region] == 6'(!owed_header[head][region]));
              end
              5'd2: begin
                assert (owed_code[head][region] == 4'd0 && owed_copy[head][region] == 6'd0 &&
                        owed_scale[head][region] == 2'd0);
                assert (region_fill[head][region] == 6'(!owed_header[head][region]) + 6'(!owed_config[head][region]));
              end
              5'd3: begin
                assert (owed_code[head][region] == 4'd0 && owed_copy[head][region] == 6'd0 &&
                        !owed_header[head][region] && !owed_config[head][region]);
                assert (region_fill[head][region] == 6'd3 - 6'(owed_scale[head][region]));
              end
              5'd9: begin
                assert (owed_copy[head][region] == 6'd0 && owed_scale[head][region] == 2'd0 &&
                        !owed_config[head][region]);
                assert (owed_code[head][region] <= 4'd8);
                assert (region_fill[head][region] == 6'd9 - 6'(owed_header[head][region]) - 6'(owed_code[head][region]));
              end
              5'd29: begin
                assert (owed_scale[head][region] == 2'd0 && !owed_config[head][region]);
                assert (owed_code[head][region] <= 4'd8 && owed_copy[head][region] <= 6'd36);
                assert (region_fill[head][region] == 6'd45 - 6'(owed_header[head][region]) - 6'(owed_code[head][region]) -
                                                     owed_copy[head][region]);
              end
              default: begin
                assert (1'b0);
              end
            endcase
          end else begin
            assert (owed_code[head][region] == 4'd0 && owed_copy[head][region] == 6'd0 &&
                    owed_scale[head][region] == 2'd0 && !owed_header[head][region] && !owed_config[head][region]);
          end
        end
      end
    end
  end

endmodule
