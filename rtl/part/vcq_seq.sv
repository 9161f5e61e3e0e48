module vcq_seq #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      pkt_valid,
  input  logic [1:0]                pkt_kind,
  input  logic                      pkt_head,
  input  logic                      pkt_mode,
  input  logic                      pkt_last,
  input  logic [3:0]                pkt_pos,
  input  logic [39:0]               pkt_addr,
  input  logic [63:0]               pkt_value,
  output logic                      pkt_take,

  input  logic                      vec_valid,
  input  logic [4:0]                vec_slot,
  input  logic                      vec_head,
  input  logic [39:0]               vec_addr,

  input  logic                      rot_valid,
  input  logic [LANES*16-1:0]       rot_values,
  input  logic                      rot_head,

  output logic                      clr_valid,
  output logic                      clr_head,
  output logic                      acc_a_valid,
  output logic                      acc_a_head,
  output logic [1:0]                acc_a_group,
  output logic [LANES*16-1:0]       acc_a_values,
  output logic                      acc_b_valid,
  output logic                      acc_b_head,
  output logic [1:0]                acc_b_group,
  output logic [255:0]              acc_b_values,
  output logic                      fin_valid,
  output logic                      fin_head,
  output logic [1:0]                fin_group,
  input  logic                      fin_done,
  input  logic                      fin_done_head,
  output logic                      rd_head,
  output logic [1:0]                rd_group,
  output logic                      sw_head,
  input  logic [63:0]               scale_word0,
  input  logic [63:0]               scale_word1,

  output logic                      quant_valid,
  output logic [LANES*16-1:0]       quant_values,
  output logic [6:0]                quant_tag,
  input  logic                      code_valid,
  input  logic [63:0]               code_word,
  input  logic [5:0]                code_tag,

  output logic [1:0]                tail_ce,
  output logic [1:0]                tail_we,
  output logic [1:0][5:0]           tail_addr,
  output logic [1:0][255:0]         tail_wdata,
  input  logic [1:0][255:0]         tail_rdata,

  output logic [1:0]                page_ce,
  output logic [1:0]                page_we,
  output logic [1:0][7:0]           page_addr,
  output logic [1:0][63:0]          page_wdata,
  input  logic [1:0][63:0]          page_rdata,

  output logic                      rq_valid,
  input  logic                      rq_ready,
  output logic                      rq_head,
  output logic [63:0]               rq_data,
  output logic [1:0]                rq_kind,
  output logic                      rq_last,

  input  logic                      rr_valid,
  input  logic                      rr_head,
  input  logic [255:0]              rr_data,
  input  logic                      rr_last
);

  localparam int SLOTS      = 128 / LANES;
  localparam int SLOT_W     = $clog2(SLOTS);
  localparam int PER_WORD   = 16 / LANES;
  localparam int PER_GROUP  = 32 / LANES;
  localparam int SUB_W      = $clog2(PER_WORD);
  localparam int GSUB_W     = $clog2(PER_GROUP);
  localparam int BEAT_SLOTS = 8 / LANES;
  localparam int GATHER_W   = 256 - LANES * 16;

  localparam logic [1:0] PKT_DATA   = 2'd0;
  localparam logic [1:0] PKT_CONFIG = 2'd1;
  localparam logic [1:0] PKT_END    = 2'd2;

  localparam logic [1:0] KIND_WRITE  = 2'd0;
  localparam logic [1:0] KIND_FETCH  = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // queue words of each request, header included
  localparam logic [5:0] CODE_WORDS  = 6'd9;
  localparam logic [5:0] COPY_WORDS  = 6'd45;
  localparam logic [5:0] SCALE_WORDS = 6'd3;
  localparam logic [8:0] GROUP_WORDS = 9'd75;

  // state

  logic [6:0] since_take  [2];
  logic [5:0] since_input [2];
  logic       entering    [2];
  logic       open        [2];
  logic [2:0] open_token  [2];
  logic [1:0] open_record [2];
  logic [2:0] rot_count   [2];

  logic        record_alive    [2][3];
  logic        record_closed   [2][3];
  logic [3:0]  record_tokens   [2][3];
  logic        record_partial  [2][3];
  logic        record_decode   [2][3];
  logic        record_reserved [2][3];
  logic        record_finished [2][3];
  logic        record_scaled   [2][3];
  logic [29:0] record_page     [2][3];
  logic        record_half     [2][3];
  logic [34:0] record_scale    [2][3];
  logic [28:0] record_tail     [2][3];
  logic [1:0]  record_old      [2];
  logic [1:0]  record_new      [2];
  logic [1:0]  record_count    [2];

  logic       capture_active [2];
  logic [1:0] capture_record [2];

  logic       desc_head   [4];
  logic [1:0] desc_record [4];
  logic [2:0] desc_token  [4];
  logic       desc_first  [4];
  logic       desc_closes [4];
  logic       desc_fetch  [4];
  logic [1:0] desc_wr;
  logic [1:0] desc_rd;
  logic [2:0] desc_count;

  logic [SLOT_W-1:0]   out_slot;
  logic [GATHER_W-1:0] gather;
  logic [1:0]          acc_record   [2];
  logic [3:0]          fin_want     [2];
  logic [1:0]          fin_issued   [2];
  logic [1:0]          fin_received [2];
  logic                acc_busy     [2];
  logic                clean        [2];
  logic                fin_turn;

  logic [6:0] read_ptr     [2];
  logic [6:0] sample_ptr   [2];
  logic [1:0] code_id      [2];
  logic       flight_valid;
  logic       flight_head;
  logic [1:0] flight_id;
  logic [2:0] flight_word;
  logic [2:0] flight_token;
  logic       flight_copy;
  logic       read_turn;

  logic [8:0]  reserved       [2];
  logic        header_pending [2];
  logic [1:0]  header_id      [2];
  logic [2:0]  header_length  [2];
  logic [1:0]  header_kind    [2];
  logic [39:0] header_address [2];
  logic        config_pending [2];
  logic [1:0]  config_id      [2];
  logic [63:0] config_value;

  logic       scale_active;
  logic       scale_head;
  logic [1:0] scale_step;
  logic [1:0] scale_id;

  logic         copy_busy;
  logic         copy_head;
  logic [1:0]   copy_id;
  logic [2:0]   copy_token;
  logic [1:0]   copy_pair;
  logic [2:0]   copy_step;
  logic [5:0]   copy_offset;
  logic [255:0] copy_data;

  logic         decode_fetch  [2];
  logic         decode_wait   [2];
  logic [2:0]   decode_tokens [2];
  logic [5:0]   rr_count      [2];
  logic         rr_write      [2];
  logic         rr_valid_q;
  logic         rr_head_q;
  logic         rr_last_q;
  logic [255:0] rr_data_q;

  // functions

  function automatic logic [1:0] next_record(input logic [1:0] index);
    next_record = index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  function automatic logic [8:0] decode_words(input logic [2:0] token);
    decode_words = 9'd9 * (9'(token) + 9'd1) + 9'd39 + 9'(token != 3'd0);
  endfunction

  logic [8:0] free_words         [2];
  logic [8:0] unreserved         [2];
  logic       space_drop         [2];
  logic       space_hold         [2];
  logic [8:0] reserve_add        [2];
  logic [8:0] reserve_sub        [2];
  logic [8:0] reserve_add_q      [2];
  logic [8:0] reserve_sub_q      [2];
  logic [1:0] alloc_id           [2];
  logic       alloc_ready        [2];
  logic       alloc_valid        [2];
  logic [5:0] alloc_size         [2];
  logic       alloc_from_reserve [2];

  logic       partial_pending [2];
  logic       closed_pending  [2];
  logic [1:0] newest          [2];
  logic       need_reserve    [2];

  always_comb begin
    for (int head = 0; head < 2; head++) begin
      partial_pending[head] = 1'b0;
      closed_pending[head]  = 1'b0;
      for (int index = 0; index < 3; index++) begin
        if (record_alive[head][index] && record_closed[head][index]) begin
          closed_pending[head] = 1'b1;
          if (record_partial[head][index] || record_decode[head][index]) begin
            partial_pending[head] = 1'b1;
          end
        end
      end
      newest[head]       = record_new[head] == 2'd0 ? 2'd2 : record_new[head] - 2'd1;
      need_reserve[head] = record_count[head] != 2'd0 && !record_reserved[head][newest[head]];
    end
  end

  // intake

  logic       take_head;
  logic       take_data;
  logic       take_prefill;
  logic       take_decode;
  logic       take_end;
  logic       take_config;
  logic [2:0] take_token;
  logic       take_first;
  logic       take_closes;
  logic [1:0] take_record;
  logic       paced;
  logic       prefill_ok;
  logic       decode_ok;
  logic       end_ok;
  logic       config_ok;
  logic       kind_ok;

  // Besides the head alternation rule, a vector waits until the last slot of the head's previous vector
  // has entered the rotation, and SLOTS - 2 cycles more, so that late beats cannot bring two vectors of a
  // head together at the rotation output.
  assign take_head = pkt_head;
  assign paced     = since_take[take_head] >= 7'(2 * SLOTS) && !entering[take_head] &&
                     since_input[take_head] >= 6'(SLOTS - 2) && desc_count != 3'd4;

  assign prefill_ok = paced && !partial_pending[take_head] &&
                      (open[take_head] ||
                       (record_count[take_head] != 2'd3 &&
                        (!need_reserve[take_head] ||
                         (!space_hold[take_head] && unreserved[take_head] >= GROUP_WORDS))));
  assign decode_ok  = paced && record_count[take_head] == 2'd0 && !open[take_head] && !space_hold[take_head] &&
                      unreserved[take_head] >= decode_words(pkt_pos[2:0]);
  assign end_ok     = !open[take_head] || rot_count[take_head] == 3'd0;
  assign config_ok  = !closed_pending[0] && !closed_pending[1] &&
                      alloc_ready[0] && alloc_ready[1] && !header_pending[0] && !header_pending[1] &&
                      !config_pending[0] && !config_pending[1] && !space_hold[0] && !space_hold[1] &&
                      unreserved[0] >= 9'd2 && unreserved[1] >= 9'd2;

  always_comb begin
    case (pkt_kind)
      PKT_DATA:   kind_ok = pkt_mode ? decode_ok : prefill_ok;
      PKT_CONFIG: kind_ok = config_ok;
      PKT_END:    kind_ok = end_ok;
      default:    kind_ok = 1'b1;
    endcase
  end

  assign pkt_take     = pkt_valid & kind_ok;
  assign take_data    = pkt_take && pkt_kind == PKT_DATA;
  assign take_prefill = take_data && !pkt_mode;
  assign take_decode  = take_data && pkt_mode;
  assign take_end     = pkt_take && pkt_kind == PKT_END && open[take_head];
  assign take_config  = pkt_take && pkt_kind == PKT_CONFIG;

  always_comb begin
    if (pkt_mode) begin
      take_token  = pkt_pos[2:0];
      take_first  = 1'b1;
      take_closes = pkt_pos[2:0] == 3'd0;
      take_record = record_new[take_head];
    end else begin
      take_token  = open[take_head] ? open_token[take_head] : 3'd0;
      take_first  = !open[take_head];
      take_closes = take_token == 3'd7 || pkt_last;
      take_record = open[take_head] ? open_record[take_head] : record_new[take_head];
    end
  end

  // rotation output

  logic             out_head;
  logic [1:0]       out_record;
  logic [2:0]       out_token;
  logic             out_first;
  logic             out_closes;
  logic             out_fetch;
  logic [SUB_W-1:0] out_sub;
  logic [2:0]       out_word;
  logic [1:0]       out_group;
  logic             out_group_end;
  logic             out_vector_end;
  logic             rot_write;
  logic [5:0]       rot_addr;
  logic [1:0]       desc_next;
  logic             desc_pop;
  logic             older_out;
  logic             forced;

  // the front descriptor is kept in its own registers, away from the entry multiplexer
  assign desc_pop  = rot_valid && out_vector_end;
  assign desc_next = desc_rd + 2'(desc_pop);

  always_ff @(posedge clk) begin
    if (take_data && desc_wr == desc_next) begin
      out_head   <= take_head;
      out_record <= take_record;
      out_token  <= take_token;
      out_first  <= take_first;
      out_closes <= take_closes;
      out_fetch  <= take_decode && take_token != 3'd0;
    end else begin
      out_head   <= desc_head[desc_next];
      out_record <= desc_record[desc_next];
      out_token  <= desc_token[desc_next];
      out_first  <= desc_first[desc_next];
      out_closes <= desc_closes[desc_next];
      out_fetch  <= desc_fetch[desc_next];
    end
  end

  assign out_sub        = out_slot[SUB_W-1:0];
  assign out_word       = out_slot[SLOT_W-1:SUB_W];
  assign out_group      = out_slot[SLOT_W-1:GSUB_W];
  assign out_group_end  = out_slot[GSUB_W-1:0] == GSUB_W'(PER_GROUP - 1);
  assign out_vector_end = out_slot == SLOT_W'(SLOTS - 1);
  assign rot_write      = rot_valid && out_sub == SUB_W'(PER_WORD - 1);
  assign rot_addr       = {out_token, out_word};

  // old token j is read when the first slot of the matching word of new token j arrives
  assign older_out = record_count[out_head] != 2'd0 && record_old[out_head] != out_record;
  assign forced    = rot_valid && out_sub == '0 && older_out && read_ptr[out_head] == {1'b0, rot_addr};

  assign acc_a_valid  = rot_valid;
  assign acc_a_head   = out_head;
  assign acc_a_group  = out_group;
  assign acc_a_values = rot_values;

  // read-back

  logic [2:0] leftover_token   [2];
  logic       leftover_start   [2];
  logic       leftover_copy    [2];
  logic [5:0] leftover_size    [2];
  logic       leftover_ok      [2];
  logic       leftover_go      [2];
  logic       leftover_reserve [2];
  logic       read_go          [2];
  logic       read_start       [2];
  logic       read_copy        [2];
  logic       rot_busy         [2];
  logic [1:0] feed_count;
  logic [5:0] feed_front_tag;
  logic       feed_ready;
  logic       feed_pop;
  logic       feed_last;
  logic       front_head;

  always_comb begin
    for (int head = 0; head < 2; head++) begin
      rot_busy[head] = rot_valid && out_head == 1'(head);
    end
  end

  always_comb begin
    for (int head = 0; head < 2; head++) begin
      logic [1:0] old;
      old                  = record_old[head];
      leftover_token[head] = read_ptr[head][5:3];
      leftover_start[head] = read_ptr[head][2:0] == 3'd0;
      leftover_copy[head]  = record_partial[head][old] ||
                             (record_decode[head][old] &&
                              {1'b0, leftover_token[head]} == record_tokens[head][old] - 4'd1);
      leftover_size[head]  = leftover_copy[head] ? COPY_WORDS : CODE_WORDS;
      leftover_ok[head]    = record_count[head] != 2'd0 && record_finished[head][old] && record_scaled[head][old] &&
                             (record_reserved[head][old] || record_partial[head][old]) &&
                             read_ptr[head] < {record_tokens[head][old], 3'd0} &&
                             !rot_busy[head] && !rr_write[head] && !forced &&
                             3'(feed_count) + 3'(flight_valid) <= 3'd1 &&
                             (!leftover_start[head] ||
                              (alloc_ready[head] && !header_pending[head] &&
                               (record_reserved[head][old] ||
                                (!space_hold[head] && unreserved[head] >= 9'(leftover_size[head]))))) &&
                             (!leftover_copy[head] || (!copy_busy && !(flight_valid && flight_copy)));
      // a full group that no later token reserved is reserved here before its leftover pass
      leftover_reserve[head] = record_count[head] != 2'd0 && record_finished[head][old] &&
                               !record_reserved[head][old] && !record_partial[head][old] && !record_decode[head][old] &&
                               !space_hold[head] && unreserved[head] >= GROUP_WORDS &&
                               !(take_data && take_head == 1'(head));
    end
    leftover_go[0] = leftover_ok[0] && (!leftover_ok[1] || !read_turn);
    leftover_go[1] = leftover_ok[1] && !leftover_go[0];
    for (int head = 0; head < 2; head++) begin
      read_go[head]    = (forced && out_head == 1'(head)) || leftover_go[head];
      read_start[head] = read_go[head] && read_ptr[head][2:0] == 3'd0;
      read_copy[head]  = leftover_go[head] && leftover_copy[head];
    end
  end

  // quantizer feed

  logic params_ready [2];

  assign front_head = feed_front_tag[5];
  assign feed_ready = params_ready[front_head];
  assign rd_head    = front_head;
  assign rd_group   = feed_front_tag[2:1];
  assign quant_tag  = {feed_front_tag, feed_last};

  vcq_feed #(
    .LANES (LANES),
    .TAG_W (6)
  ) u_feed (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (flight_valid),
    .push_word   (tail_rdata[flight_head]),
    .push_tag    ({flight_head, flight_id, flight_word}),
    .count       (feed_count),
    .front_tag   (feed_front_tag),
    .front_ready (feed_ready),
    .out_valid   (quant_valid),
    .out_values  (quant_values),
    .out_last    (feed_last),
    .pop         (feed_pop)
  );

  // statistics control

  logic [1:0] fin_low        [2];
  logic       fin_ok         [2];
  logic       fin_pick;
  logic       acc_any        [2];
  logic       clr_go         [2];
  logic       rr_end         [2];
  logic       abandon        [2];
  logic       done           [2];
  logic       release_record [2];
  logic [1:0] done_record    [2];

  always_comb begin
    for (int head = 0; head < 2; head++) begin
      logic [1:0] old;
      logic [6:0] threshold;
      old           = record_old[head];
      fin_low[head] = fin_want[head][0] ? 2'd0 : fin_want[head][1] ? 2'd1 : fin_want[head][2] ? 2'd2 : 2'd3;
      threshold     = {record_tokens[head][old][2:0] - 3'd1, 3'd0} + {4'd0, fin_low[head], 1'b0} + 7'd2;
      // the older group of the head must have passed the quantizer input for this channel group
      fin_ok[head]  = fin_want[head] != 4'd0 &&
                      (record_count[head] == 2'd0 || old == acc_record[head] ||
                       (record_scaled[head][old] && sample_ptr[head] >= threshold));
      acc_any[head] = (rot_valid && out_head == 1'(head)) || rr_write[head];
      rr_end[head]  = rr_last_q && rr_head_q == 1'(head) && decode_wait[head];
      abandon[head] = rr_end[head] && !rr_valid_q;
      done[head]    = record_count[head] != 2'd0 && record_finished[head][old] && record_scaled[head][old] &&
                      sample_ptr[head] == {record_tokens[head][old], 3'd0} && !(copy_busy && copy_head == 1'(head));
      release_record[head] = done[head] || abandon[head];
      done_record[head]    = record_finished[head][old] ? next_record(old) : old;
      clr_go[head]         = !clean[head] && !acc_busy[head] && !acc_any[head];
    end
  end

  assign fin_pick  = fin_ok[0] && (!fin_ok[1] || !fin_turn) ? 1'b0 : 1'b1;
  assign fin_valid = fin_ok[0] || fin_ok[1];
  assign fin_head  = fin_pick;
  assign fin_group = fin_low[fin_pick];

  assign clr_valid = clr_go[0] || clr_go[1];
  assign clr_head  = !clr_go[0];

  assign acc_b_valid  = rr_write[0] || rr_write[1];
  assign acc_b_head   = rr_head_q;
  assign acc_b_group  = rr_count[rr_head_q][2:1];
  assign acc_b_values = rr_data_q;

  // scale and tail-copy writers

  logic        scale_start;
  logic        scale_pick;
  logic        scale_cand   [2];
  logic        fetch_alloc  [2];
  logic        forced_alloc [2];
  logic [1:0]  scale_old;
  logic [63:0] scale_header;
  logic [63:0] scale_data;
  logic [1:0]  copy_old;
  logic [63:0] copy_header;
  logic [63:0] copy_payload;

  always_comb begin
    for (int head = 0; head < 2; head++) begin
      logic [1:0] old;
      old                = record_old[head];
      forced_alloc[head] = forced && out_head == 1'(head) && out_word == 3'd0;
      scale_cand[head]   = record_count[head] != 2'd0 && record_finished[head][old] && !record_scaled[head][old] &&
                           alloc_ready[head] && !forced_alloc[head] &&
                           (record_reserved[head][old] ||
                            (record_partial[head][old] && !space_hold[head] && unreserved[head] >= 9'(SCALE_WORDS)));
      fetch_alloc[head]  = decode_fetch[head] && alloc_ready[head] && !header_pending[head];
    end
  end

  assign scale_start = !scale_active && (scale_cand[0] || scale_cand[1]);
  assign scale_pick  = !scale_cand[0];
  assign sw_head     = scale_head;
  assign scale_old   = record_old[scale_head];

  assign scale_header = {8'd2, 14'd0, KIND_WRITE, record_scale[scale_head][scale_old],
                         record_half[scale_head][scale_old], 4'd0};
  assign scale_data   = scale_step == 2'd0 ? scale_header : scale_step == 2'd1 ? scale_word0 : scale_word1;

  // each tail write carries two tail words (32 channels) and follows the token's code request in its region
  assign copy_old     = record_old[copy_head];
  assign copy_header  = {8'd8, 14'd0, KIND_WRITE, record_tail[copy_head][copy_old], copy_token, copy_pair, 6'd0};
  assign copy_payload = copy_step == 3'd0 ? copy_header : copy_data[64 * 2'(copy_step - 3'd1) +: 64];

  // page queues

  logic [4:0]       wr_valid  [2];
  logic [4:0][1:0]  wr_id     [2];
  logic [4:0][5:0]  wr_offset [2];
  logic [4:0][63:0] wr_data   [2];
  logic [4:0]       wr_grant  [2];
  logic [1:0]       rd_avail;
  logic [1:0]       rd_req;
  logic [1:0]       rd_grant;
  logic [1:0][63:0] rd_data;

  always_comb begin
    for (int head = 0; head < 2; head++) begin
      wr_valid[head][0]  = code_valid && code_tag[5] == 1'(head);
      wr_id[head][0]     = code_tag[4:3];
      wr_offset[head][0] = 6'd1 + 6'(code_tag[2:0]);
      wr_data[head][0]   = code_word;

      wr_valid[head][1]  = header_pending[head];
      wr_id[head][1]     = header_id[head];
      wr_offset[head][1] = 6'd0;
      // a header length (8 words, or 4k beats of a fetch) is a multiple of 4 below 32, kept as length / 4
      wr_data[head][1]   = {3'd0, header_length[head], 16'd0, header_kind[head], header_address[head]};

      wr_valid[head][2]  = scale_active && scale_head == 1'(head);
      wr_id[head][2]     = scale_id;
      wr_offset[head][2] = 6'(scale_step);
      wr_data[head][2]   = scale_data;

      wr_valid[head][3]  = copy_busy && copy_head == 1'(head);
      wr_id[head][3]     = copy_id;
      wr_offset[head][3] = copy_offset;
      wr_data[head][3]   = copy_payload;

      wr_valid[head][4]  = config_pending[head];
      wr_id[head][4]     = config_id[head];
      wr_offset[head][4] = 6'd1;
      wr_data[head][4]   = config_value;

      alloc_valid[head] = forced_alloc[head] || (leftover_go[head] && leftover_start[head]) || fetch_alloc[head] ||
                          (scale_start && scale_pick == 1'(head)) || take_config;
      if (forced_alloc[head]) begin
        alloc_size[head] = CODE_WORDS;
      end else if (leftover_go[head] && leftover_start[head]) begin
        alloc_size[head] = leftover_size[head];
      end else if (fetch_alloc[head]) begin
        alloc_size[head] = 6'd1;
      end else if (scale_start && scale_pick == 1'(head)) begin
        alloc_size[head] = SCALE_WORDS;
      end else begin
        alloc_size[head] = 6'd2;
      end
      alloc_from_reserve[head] = alloc_valid[head] && !take_config && record_reserved[head][record_old[head]];

      if (take_prefill && take_head == 1'(head) && take_first && need_reserve[head]) begin
        reserve_add[head] = GROUP_WORDS;
      end else if (take_decode && take_head == 1'(head)) begin
        reserve_add[head] = decode_words(take_token);
      end else if (leftover_reserve[head]) begin
        reserve_add[head] = GROUP_WORDS;
      end else begin
        reserve_add[head] = '0;
      end
      if (abandon[head]) begin
        reserve_sub[head] = decode_words(decode_tokens[head]) - 9'd1;
      end else if (alloc_from_reserve[head]) begin
        reserve_sub[head] = 9'(alloc_size[head]);
      end else begin
        reserve_sub[head] = '0;
      end
      // the registered space is a cycle old, so decisions on it wait a cycle after it shrinks
      space_drop[head] = reserve_add[head] != '0 || (alloc_valid[head] && !alloc_from_reserve[head]);
    end
  end

  for (genvar head = 0; head < 2; head++) begin : g_queue
    vcq_queue #(
      .WRITERS (5)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .alloc_valid (alloc_valid[head]),
      .alloc_size  (alloc_size[head]),
      .alloc_id    (alloc_id[head]),
      .alloc_ready (alloc_ready[head]),
      .free_words  (free_words[head]),
      .wr_valid    (wr_valid[head]),
      .wr_id       (wr_id[head]),
      .wr_offset   (wr_offset[head]),
      .wr_data     (wr_data[head]),
      .wr_grant    (wr_grant[head]),
      .rd_avail    (rd_avail[head]),
      .rd_req      (rd_req[head]),
      .rd_grant    (rd_grant[head]),
      .rd_data     (rd_data[head]),
      .ram_ce      (page_ce[head]),
      .ram_we      (page_we[head]),
      .ram_addr    (page_addr[head]),
      .ram_wdata   (page_wdata[head]),
      .ram_rdata   (page_rdata[head])
    );
  end

  vcq_request u_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_avail (rd_avail),
    .rd_req   (rd_req),
    .rd_grant (rd_grant),
    .rd_data  (rd_data),
    .rq_valid (rq_valid),
    .rq_ready (rq_ready),
    .rq_head  (rq_head),
    .rq_data  (rq_data),
    .rq_kind  (rq_kind),
    .rq_last  (rq_last)
  );

  // tail SRAM ports; the rotation, the read-back and the read return never meet on one head
  always_comb begin
    for (int head = 0; head < 2; head++) begin
      logic rotation_write;
      rotation_write   = rot_write && out_head == 1'(head);
      tail_ce[head]    = rotation_write || read_go[head] || rr_write[head];
      tail_we[head]    = rotation_write || rr_write[head];
      tail_wdata[head] = rr_write[head] ? rr_data_q : {rot_values, gather};
      if (rotation_write) begin
        tail_addr[head] = rot_addr;
      end else if (rr_write[head]) begin
        tail_addr[head] = rr_count[head];
      end else begin
        tail_addr[head] = read_ptr[head][5:0];
      end
    end
  end

  // data registers

  logic  gather_clk;
  logic  copy_clk;
  logic  rr_clk;
  logic  copy_load;

  assign copy_load = flight_valid && flight_copy;

  vcq_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (rot_valid),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  vcq_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  vcq_clock_gate u_rr_gate (
    .clk         (clk),
    .enable      (rr_valid),
    .test_enable (scan_en),
    .gated_clk   (rr_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather <= GATHER_W'({rot_values, gather} >> (LANES * 16));
  end

  always_ff @(posedge copy_clk) begin
    copy_data <= tail_rdata[flight_head];
  end

  always_ff @(posedge rr_clk) begin
    rr_data_q <= rr_data;
  end

  // control registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int head = 0; head < 2; head++) begin
        since_take[head]     <= 7'(2 * SLOTS);
        since_input[head]    <= 6'(SLOTS);
        entering[head]       <= 1'b0;
        open[head]           <= 1'b0;
        open_token[head]     <= '0;
        open_record[head]    <= '0;
        rot_count[head]      <= '0;
        record_old[head]     <= '0;
        record_new[head]     <= '0;
        record_count[head]   <= '0;
        capture_active[head] <= 1'b0;
        acc_record[head]     <= '0;
        fin_want[head]       <= '0;
        fin_issued[head]     <= '0;
        fin_received[head]   <= '0;
        acc_busy[head]       <= 1'b0;
        clean[head]          <= 1'b0;
        read_ptr[head]       <= '0;
        sample_ptr[head]     <= '0;
        code_id[head]        <= '0;
        params_ready[head]   <= 1'b0;
        reserved[head]       <= '0;
        unreserved[head]     <= 9'd256;
        reserve_add_q[head]  <= '0;
        reserve_sub_q[head]  <= '0;
        space_hold[head]     <= 1'b0;
        header_pending[head] <= 1'b0;
        config_pending[head] <= 1'b0;
        decode_fetch[head]   <= 1'b0;
        decode_wait[head]    <= 1'b0;
        rr_count[head]       <= '0;
        rr_write[head]       <= 1'b0;
        for (int index = 0; index < 3; index++) begin
          record_alive[head][index] <= 1'b0;
        end
      end
      desc_wr      <= '0;
      desc_rd      <= '0;
      desc_count   <= '0;
      out_slot     <= '0;
      fin_turn     <= 1'b0;
      flight_valid <= 1'b0;
      read_turn    <= 1'b0;
      scale_active <= 1'b0;
      copy_busy    <= 1'b0;
      rr_valid_q   <= 1'b0;
      rr_last_q    <= 1'b0;
    end else begin

      // pacing
      for (int head = 0; head < 2; head++) begin
        if (take_data && take_head == 1'(head)) begin
          since_take[head] <= 7'd1;
        end else if (since_take[head] != 7'(2 * SLOTS)) begin
          since_take[head] <= since_take[head] + 7'd1;
        end
        if (vec_valid && vec_head == 1'(head) && vec_slot == 5'(SLOTS - 1)) begin
          since_input[head] <= 6'd1;
        end else if (since_input[head] != 6'(SLOTS)) begin
          since_input[head] <= since_input[head] + 6'd1;
        end
        if (take_data && take_head == 1'(head)) begin
          entering[head] <= 1'b1;
        end else if (vec_valid && vec_head == 1'(head) && vec_slot == 5'(SLOTS - 1)) begin
          entering[head] <= 1'b0;
        end
        rot_count[head] <= rot_count[head] + 3'(take_data && take_head == 1'(head)) -
                           3'(rot_valid && out_vector_end && out_head == 1'(head));
      end

      // descriptors
      if (take_data) begin
        desc_head[desc_wr]   <= take_head;
        desc_record[desc_wr] <= take_record;
        desc_token[desc_wr]  <= take_token;
        desc_first[desc_wr]  <= take_first;
        desc_closes[desc_wr] <= take_closes;
        desc_fetch[desc_wr]  <= take_decode && take_token != 3'd0;
        desc_wr              <= desc_wr + 2'd1;
      end
      desc_rd    <= desc_next;
      desc_count <= desc_count + 3'(take_data) - 3'(desc_pop);

      // group addresses from beats 1 and 2 of a group's first vector, which streams in after the take
      for (int head = 0; head < 2; head++) begin
        if (take_data && take_head == 1'(head)) begin
          capture_active[head] <= take_first;
          capture_record[head] <= take_record;
        end else if (vec_valid && vec_head == 1'(head) && vec_slot == 5'(SLOTS - 1)) begin
          capture_active[head] <= 1'b0;
        end
        if (capture_active[head] && vec_valid && vec_head == 1'(head) && vec_slot == 5'(BEAT_SLOTS)) begin
          record_scale[head][capture_record[head]] <= vec_addr[39:5];
        end
        if (capture_active[head] && vec_valid && vec_head == 1'(head) && vec_slot == 5'(2 * BEAT_SLOTS)) begin
          record_tail[head][capture_record[head]] <= vec_addr[39:11];
        end
      end

      // open groups
      if (take_prefill) begin
        open[take_head]        <= !take_closes;
        open_token[take_head]  <= take_closes ? 3'd0 : take_token + 3'd1;
        open_record[take_head] <= take_record;
      end
      if (take_end) begin
        open[take_head]       <= 1'b0;
        open_token[take_head] <= 3'd0;
      end

      // records
      for (int head = 0; head < 2; head++) begin
        logic [1:0] old;
        old = record_old[head];
        if (release_record[head]) begin
          record_alive[head][old] <= 1'b0;
        end
        if (leftover_reserve[head]) begin
          record_reserved[head][old] <= 1'b1;
        end
        if (take_prefill && take_head == 1'(head) && take_first && need_reserve[head]) begin
          record_reserved[head][newest[head]] <= 1'b1;
        end
        if (scale_active && scale_head == 1'(head) && scale_step == 2'd2 && wr_grant[head][2]) begin
          record_scaled[head][old] <= 1'b1;
        end
        if (fin_done && fin_done_head == 1'(head) && fin_received[head] == 2'd3) begin
          record_finished[head][done_record[head]] <= 1'b1;
        end
        if (take_end && take_head == 1'(head)) begin
          record_closed[head][open_record[head]]  <= 1'b1;
          record_tokens[head][open_record[head]]  <= {1'b0, open_token[head]};
          record_partial[head][open_record[head]] <= 1'b1;
        end
        if (take_data && take_head == 1'(head)) begin
          if (take_first) begin
            record_alive[head][take_record]    <= 1'b1;
            record_reserved[head][take_record] <= take_decode;
            record_finished[head][take_record] <= 1'b0;
            record_scaled[head][take_record]   <= 1'b0;
            record_page[head][take_record]     <= pkt_addr[39:10];
            record_half[head][take_record]     <= pkt_pos[3];
            record_decode[head][take_record]   <= take_decode;
            record_partial[head][take_record]  <= 1'b0;
            record_closed[head][take_record]   <= 1'b0;
          end
          if (take_closes || take_decode) begin
            record_closed[head][take_record]  <= 1'b1;
            record_tokens[head][take_record]  <= 4'(take_token) + 4'd1;
            record_partial[head][take_record] <= take_prefill && take_token != 3'd7;
          end
        end
        if (release_record[head]) begin
          record_old[head] <= next_record(old);
        end
        if (take_data && take_first && take_head == 1'(head)) begin
          record_new[head] <= next_record(record_new[head]);
        end
        record_count[head] <= record_count[head] + 2'(take_data && take_first && take_head == 1'(head)) -
                              2'(release_record[head]);
      end

      // Words that forced reads will write are reserved when the vector that forces them is taken, because
      // the rotation output cannot wait for queue space. The counter takes its changes a cycle late and the
      // registered space includes them, so that the take and allocation decisions end at a register.
      for (int head = 0; head < 2; head++) begin
        reserve_add_q[head] <= reserve_add[head];
        reserve_sub_q[head] <= reserve_sub[head];
        reserved[head]      <= reserved[head] + reserve_add_q[head] - reserve_sub_q[head];
        unreserved[head]    <= free_words[head] - reserved[head] - reserve_add_q[head] + reserve_sub_q[head];
        space_hold[head]    <= space_drop[head];
      end

      // output slots
      if (rot_valid) begin
        out_slot <= out_slot + SLOT_W'(1);
        if (out_first && out_slot == '0) begin
          acc_record[out_head] <= out_record;
        end
        if (out_vector_end && out_fetch) begin
          decode_fetch[out_head]  <= 1'b1;
          decode_tokens[out_head] <= out_token;
        end
      end

      // finalize requests
      for (int head = 0; head < 2; head++) begin
        logic [3:0] want;
        want = fin_want[head];
        if (fin_valid && fin_pick == 1'(head)) begin
          want[fin_low[head]] = 1'b0;
        end
        if (rot_valid && out_head == 1'(head) && out_closes && out_group_end) begin
          want[out_group] = 1'b1;
        end
        if ((take_end && take_head == 1'(head)) || (rr_end[head] && rr_valid_q)) begin
          want = 4'b1111;
        end
        fin_want[head] <= want;

        if (fin_valid && fin_pick == 1'(head)) begin
          fin_issued[head] <= fin_issued[head] + 2'd1;
        end
        if (fin_done && fin_done_head == 1'(head)) begin
          fin_received[head] <= fin_received[head] + 2'd1;
        end

        if (clr_go[head] && (head == 0 || !clr_go[0])) begin
          clean[head] <= 1'b1;
        end else if (acc_any[head]) begin
          clean[head] <= 1'b0;
        end
        if (acc_any[head]) begin
          acc_busy[head] <= 1'b1;
        end else if ((fin_valid && fin_pick == 1'(head) && fin_issued[head] == 2'd3) || abandon[head]) begin
          acc_busy[head] <= 1'b0;
        end
      end
      if (fin_valid) begin
        fin_turn <= ~fin_pick;
      end

      // tail reads
      for (int head = 0; head < 2; head++) begin
        if (release_record[head]) begin
          read_ptr[head]   <= '0;
          sample_ptr[head] <= '0;
        end else begin
          if (read_go[head]) begin
            read_ptr[head] <= read_ptr[head] + 7'd1;
          end
          if (feed_pop && front_head == 1'(head)) begin
            sample_ptr[head] <= sample_ptr[head] + 7'd1;
          end
        end
        if (read_start[head]) begin
          code_id[head] <= alloc_id[head];
        end
      end
      // a word of a new oldest group reaches the feed front two cycles later at the earliest
      for (int head = 0; head < 2; head++) begin
        params_ready[head] <= record_finished[head][record_old[head]];
      end
      flight_valid <= read_go[0] || read_go[1];
      if (read_go[0] || read_go[1]) begin
        flight_head  <= read_go[1];
        flight_word  <= read_go[1] ? read_ptr[1][2:0] : read_ptr[0][2:0];
        flight_token <= read_go[1] ? read_ptr[1][5:3] : read_ptr[0][5:3];
        flight_copy  <= read_copy[0] || read_copy[1];
        flight_id    <= read_go[1] ? (read_start[1] ? alloc_id[1] : code_id[1]) :
                                     (read_start[0] ? alloc_id[0] : code_id[0]);
      end
      if (leftover_go[0] || leftover_go[1]) begin
        read_turn <= leftover_go[0];
      end

      // request headers
      for (int head = 0; head < 2; head++) begin
        logic [1:0] old;
        old = record_old[head];
        if (read_start[head]) begin
          header_pending[head] <= 1'b1;
          header_id[head]      <= alloc_id[head];
          header_length[head]  <= 3'd2;
          header_kind[head]    <= KIND_WRITE;
          header_address[head] <= {record_page[head][old], record_half[head][old], read_ptr[head][5:3], 6'd0};
        end else if (fetch_alloc[head]) begin
          header_pending[head] <= 1'b1;
          header_id[head]      <= alloc_id[head];
          header_length[head]  <= decode_tokens[head];
          header_kind[head]    <= KIND_FETCH;
          header_address[head] <= {record_tail[head][old], 11'd0};
        end else if (take_config) begin
          header_pending[head] <= 1'b1;
          header_id[head]      <= alloc_id[head];
          header_length[head]  <= 3'd0;
          header_kind[head]    <= KIND_CONFIG;
          header_address[head] <= {32'd0, pkt_addr[7:0]};
        end else if (wr_grant[head][1]) begin
          header_pending[head] <= 1'b0;
        end
        if (take_config) begin
          config_pending[head] <= 1'b1;
          config_id[head]      <= alloc_id[head];
        end else if (wr_grant[head][4]) begin
          config_pending[head] <= 1'b0;
        end
      end
      if (take_config) begin
        config_value <= pkt_value;
      end

      // scale writer
      if (scale_start) begin
        scale_active <= 1'b1;
        scale_head   <= scale_pick;
        scale_step   <= 2'd0;
        scale_id     <= alloc_id[scale_pick];
      end else if (scale_active && wr_grant[scale_head][2]) begin
        scale_step   <= scale_step + 2'd1;
        scale_active <= scale_step != 2'd2;
      end

      // tail-copy writer
      if (copy_load) begin
        copy_busy  <= 1'b1;
        copy_head  <= flight_head;
        copy_id    <= flight_id;
        copy_token <= flight_token;
        copy_pair  <= flight_word[2:1];
        copy_step  <= flight_word[0] ? 3'd1 : 3'd0;
        // the tail write of words 2r and 2r+1 starts at 9 + 9r, after the code request
        copy_offset <= 6'd9 + 6'd9 * 6'(flight_word[2:1]) + (flight_word[0] ? 6'd5 : 6'd0);
      end else if (copy_busy && wr_grant[copy_head][3]) begin
        copy_step   <= copy_step + 3'd1;
        copy_offset <= copy_offset + 6'd1;
        copy_busy   <= copy_step != 3'd4;
      end

      // decode fetch and read return
      rr_valid_q <= rr_valid;
      rr_head_q  <= rr_head;
      rr_last_q  <= rr_last;
      for (int head = 0; head < 2; head++) begin
        // a read-return word only arrives while its head waits for the fetch, so the write select of each tail
        // sram can be a register of the port's own valid and head
        rr_write[head] <= rr_valid && rr_head == 1'(head);
        if (fetch_alloc[head]) begin
          decode_fetch[head] <= 1'b0;
          decode_wait[head]  <= 1'b1;
          rr_count[head]     <= '0;
        end
        if (rr_write[head]) begin
          rr_count[head] <= rr_count[head] + 6'd1;
        end
        if (rr_end[head]) begin
          decode_wait[head] <= 1'b0;
        end
      end
    end
  end

  // checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // no tail write to an address that the read-back of the older group has not passed
      if (rot_write && older_out) begin
        assert (read_ptr[out_head] > {1'b0, rot_addr} ||
                {1'b0, rot_addr} >= {record_tokens[out_head][record_old[out_head]], 3'd0});
      end
      if (rot_valid && out_sub == '0 && older_out) begin
        assert (read_ptr[out_head] >= {1'b0, rot_addr});
        assert (record_reserved[out_head][record_old[out_head]] && !record_partial[out_head][record_old[out_head]]);
      end
      for (int head = 0; head < 2; head++) begin
        assert (!(rr_write[head] && (rot_busy[head] || read_go[head])));
        assert (!(read_go[head] && rot_write && out_head == 1'(head)));
        if (acc_any[head] && !acc_busy[head]) begin
          assert (clean[head]);
        end
        if (read_start[head] || fetch_alloc[head] || take_config) begin
          assert (!header_pending[head] || wr_grant[head][1]);
          assert (alloc_ready[head]);
        end
        if (forced_alloc[head]) begin
          assert (!fetch_alloc[head] && !take_config && !(leftover_go[head] && leftover_start[head]));
        end
      end
      if (rot_valid) begin
        assert (desc_count != 3'd0 && rot_head == out_head);
      end
      if (quant_valid) begin
        assert (record_count[front_head] != 2'd0 && record_finished[front_head][record_old[front_head]]);
      end
      if (rot_valid && out_first && out_slot == '0) begin
        assert (clean[out_head] && !acc_busy[out_head] && fin_want[out_head] == 4'd0);
      end
      assert (!(take_data && desc_count == 3'd4));
      assert (!(acc_b_valid && rot_valid && acc_b_head == out_head));
      if (rr_valid_q) begin
        assert (decode_wait[rr_head_q]);
      end
      if (rr_end[0] || rr_end[1]) begin
        assert (!rr_valid_q || rr_count[rr_head_q] + 6'd1 == {decode_tokens[rr_head_q], 3'd0});
      end
    end
  end

endmodule
