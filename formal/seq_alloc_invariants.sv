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

endmodule
