`timescale 1ns / 1ps

module vcq_tb_axi_hbm (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,

  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  typedef struct {
    logic [39:0]  addr;
    int           nbytes;
    logic [511:0] bytes;
    logic [3:0]   id;
    logic [10:0]  attr;
    logic [10:0]  attr_alt;
    bit           lossy;
    bit           check_data;
    logic [1:0]   resp;
    int           tag;
  } write_expect_t;

  typedef struct {
    logic [39:0]  addr;
    logic [7:0]   len;
    logic [3:0]   id;
    logic [10:0]  attr;
    logic [10:0]  attr_alt;
    bit           lossy;
    logic [1:0]   resp;
    int           extra_latency;
    int           tag;
  } fetch_expect_t;

  typedef struct {
    logic [3:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [10:0] attr;
  } address_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strb;
    logic         last;
  } w_t;

  typedef struct {
    logic [1:0] resp;
    longint     due;
  } b_t;

  typedef struct {
    logic [511:0] data [$];
    logic [1:0]   resp [$];
    longint       due;
    int           beats_given;
    int           tag;
  } r_t;

  // run settings
  int          aw_ready_percent = 100;
  int          aw_budget = -1;
  int          w_ready_percent = 100;
  int          ar_ready_percent = 100;
  int          b_latency_min = 1;
  int          b_latency_max = 1;
  int          r_latency_min = 4;
  int          r_latency_max = 4;
  int          r_gap_percent = 0;
  bit          r_interleave = 0;
  bit          r_error_early = 0;
  int          b_extra [16];
  bit          r_hold [16];
  bit          force_ready = 0;
  bit          r_reset_drive = 0;
  logic [3:0]  r_reset_id;
  logic [511:0] r_reset_data;
  logic        r_reset_last;
  bit          judge = 0;
  bit          aw_forbidden = 0;
  bit          ar_forbidden = 0;
  longint      forbidden_since = 0;
  string       forbidden_reason = "while the core logic is held in reset";
  int          late_writes = 0;
  int          writes_before_stop = 0;
  realtime     stop_answered_time = 0;

  // attribute change in flight
  bit          attr_change = 0;
  logic [10:0] attr_old;
  logic [10:0] attr_new;
  bit          aw_old_retired = 0;
  bit          ar_old_retired = 0;

  // state
  logic [63:0]   mem [bit [36:0]];
  write_expect_t wexp [bit [39:0]][$];
  fetch_expect_t rexp [bit [39:0]][$];
  address_t      aw_q [$];
  w_t            w_q [$];
  b_t            b_pending [16][$];
  r_t            r_pending [16][$];
  int            outstanding [16];
  int            stale [16];
  bit            r_error_seen [16];
  bit            b_active = 0;
  bit            r_active = 0;
  logic [3:0]    r_current = 0;
  longint        cycle = 0;
  longint        stale_until = -1;
  bit [63:0]     rng = 64'h0123_4567_89ab_cdef;

  // counts
  int            errors = 0;
  longint        writes = 0;
  longint        fetches = 0;
  logic [3:0]    aw_order [$];
  logic [39:0]   aw_addresses [$];
  logic [3:0]    ar_order [$];
  longint        w_valid_cycles = 0;
  int            b_errors = 0;
  int            r_error_fetches = 0;
  longint        lost_writes = 0;
  longint        aw_starts = 0;
  realtime       last_aw_time = 0;

  // R registers, which the outputs show except in a reset with r_reset_drive set
  logic [3:0]    r_id_q;
  logic [511:0]  r_data_q;
  logic [1:0]    r_resp_q;
  logic          r_last_q;
  logic          r_valid_q;

  // previous edge
  bit            was_in_reset = 1;
  logic          prev_awvalid = 0;
  logic          prev_awready = 0;
  address_t      prev_aw;
  logic          prev_wvalid = 0;
  logic          prev_wready = 0;
  w_t            prev_w;
  logic          prev_arvalid = 0;
  logic          prev_arready = 0;
  address_t      prev_ar;

  function automatic bit [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0];
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void seed(input int unsigned value);
    rng = {value, 32'h6a09_e667} ^ 64'hbb67_ae85_84ca_a73b;
    if (rng == 0) begin
      rng = 1;
    end
    for (int i = 0; i < 16; i++) begin
      b_extra[i] = 0;
      r_hold[i] = 0;
    end
  endfunction

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR t=%0t axi: %s", $realtime, text);
    end
  endfunction

  // memory image
  function automatic logic [63:0] background(input bit [36:0] word);
    return vcq_model_pkg::vcq_hbm_image::fill_word({word, 3'd0});
  endfunction

  function automatic logic [63:0] read_word(input logic [39:0] addr);
    bit [36:0] word = addr[39:3];
    if (mem.exists(word)) begin
      return mem[word];
    end
    return background(word);
  endfunction

  function automatic logic [7:0] read_byte(input logic [39:0] addr);
    logic [63:0] word = read_word(addr);
    return word[8*addr[2:0] +: 8];
  endfunction

  function automatic logic [511:0] read_line(input logic [39:0] addr);
    logic [511:0] line;
    for (int i = 0; i < 8; i++) begin
      line[64*i +: 64] = read_word({addr[39:6], 6'd0} + 40'(8 * i));
    end
    return line;
  endfunction

  function automatic void write_byte(input logic [39:0] addr, input logic [7:0] value);
    bit [36:0] word = addr[39:3];
    logic [63:0] old = read_word(addr);
    old[8*addr[2:0] +: 8] = value;
    mem[word] = old;
  endfunction

  // expectations
  function automatic void expect_write(input logic [39:0] addr, input int nbytes, input logic [511:0] bytes,
                                       input logic [3:0] id, input logic [10:0] attr, input logic [10:0] attr_alt,
                                       input bit lossy, input bit check_data, input logic [1:0] resp, input int tag);
    write_expect_t entry;
    entry.addr = addr;
    entry.nbytes = nbytes;
    entry.bytes = bytes;
    entry.id = id;
    entry.attr = attr;
    entry.attr_alt = attr_alt;
    entry.lossy = lossy;
    entry.check_data = check_data;
    entry.resp = resp;
    entry.tag = tag;
    wexp[addr].push_back(entry);
  endfunction

  function automatic void expect_fetch(input logic [39:0] addr, input logic [7:0] len, input logic [3:0] id,
                                       input logic [10:0] attr, input logic [10:0] attr_alt, input bit lossy,
                                       input logic [1:0] resp, input int extra_latency, input int tag);
    fetch_expect_t entry;
    entry.addr = addr;
    entry.len = len;
    entry.id = id;
    entry.attr = attr;
    entry.attr_alt = attr_alt;
    entry.lossy = lossy;
    entry.resp = resp;
    entry.extra_latency = extra_latency;
    entry.tag = tag;
    rexp[addr].push_back(entry);
  endfunction

  function automatic void dump_pending();
    int shown = 0;
    foreach (wexp[addr]) begin
      foreach (wexp[addr][i]) begin
        if (!wexp[addr][i].lossy && shown < 8) begin
          $display("  expected write %010h id %0d tag %08h", addr, wexp[addr][i].id, wexp[addr][i].tag);
          shown++;
        end
      end
    end
    foreach (rexp[addr]) begin
      foreach (rexp[addr][i]) begin
        if (!rexp[addr][i].lossy && shown < 12) begin
          $display("  expected fetch %010h id %0d tag %08h", addr, rexp[addr][i].id, rexp[addr][i].tag);
          shown++;
        end
      end
    end
  endfunction

  function automatic int pending_writes(input bit strict_only);
    int count = 0;
    foreach (wexp[addr]) begin
      foreach (wexp[addr][i]) begin
        if (!strict_only || !wexp[addr][i].lossy) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int pending_fetches(input bit strict_only);
    int count = 0;
    foreach (rexp[addr]) begin
      foreach (rexp[addr][i]) begin
        if (!strict_only || !rexp[addr][i].lossy) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // end of a phase
  function automatic void settle_expectations();
    foreach (wexp[addr]) begin
      foreach (wexp[addr][i]) begin
        if (wexp[addr][i].lossy) begin
          lost_writes++;
        end else begin
          error($sformatf("missing write at %010h id %0d tag %0d", addr, wexp[addr][i].id, wexp[addr][i].tag));
        end
      end
    end
    wexp.delete();
    foreach (rexp[addr]) begin
      foreach (rexp[addr][i]) begin
        if (rexp[addr][i].lossy) begin
        end else begin
          error($sformatf("missing fetch at %010h id %0d tag %0d", addr, rexp[addr][i].id, rexp[addr][i].tag));
        end
      end
    end
    rexp.delete();
  endfunction

  function automatic bit quiet();
    int open = aw_q.size() + w_q.size();
    for (int i = 0; i < 16; i++) begin
      open += b_pending[i].size() + r_pending[i].size();
    end
    return open == 0 && !b_active && !r_active;
  endfunction

  function automatic bit attr_allowed(input logic [10:0] seen, input logic [10:0] attr, input logic [10:0] attr_alt);
    return seen == attr || seen == attr_alt;
  endfunction

  function automatic void check_attr_order(input logic [10:0] seen, inout bit retired, input string channel);
    if (!attr_change) begin
      return;
    end
    if (seen == attr_new && attr_new != attr_old) begin
      retired = 1;
    end else if (seen == attr_old && retired) begin
      error($sformatf("%s attributes went back to %03h after %03h was seen", channel, attr_old, attr_new));
    end
  endfunction

  // one write, AW and W in order
  function automatic void take_write(input address_t aw, input w_t w);
    int lane = int'(aw.addr[5:0]);
    int count = $countones(w.strb);
    logic [63:0] run = (count >= 64) ? '1 : ((64'd1 << count) - 1);
    logic [511:0] bytes = w.data >> (8 * lane);
    int found = -1;
    bit bad_shape = 0;

    writes++;
    if (aw.len != 0 || aw.size != 3'd6 || aw.burst != 2'd1 || aw.lock != 1'b0) begin
      error($sformatf("AW %010h id %0d: len %0d size %0d burst %0d lock %0d, expected a single 64-byte INCR beat",
                      aw.addr, aw.id, aw.len, aw.size, aw.burst, aw.lock));
    end
    if (!w.last) begin
      error($sformatf("W beat for %010h without WLAST", aw.addr));
    end
    if (count == 0 || count % 8 != 0 || lane % 8 != 0 || lane + count > 64 || w.strb != (run << lane)) begin
      bad_shape = 1;
      error($sformatf("write %010h id %0d: strobes %016h do not cover whole words from lane %0d",
                      aw.addr, aw.id, w.strb, lane));
    end
    check_attr_order(aw.attr, aw_old_retired, "AW");

    if (!wexp.exists(aw.addr) || wexp[aw.addr].size() == 0) begin
      error($sformatf("write to %010h id %0d (%0d bytes) that no stimulus could give", aw.addr, aw.id, count));
    end else if (!bad_shape) begin
      foreach (wexp[aw.addr][i]) begin
        automatic write_expect_t entry = wexp[aw.addr][i];
        automatic logic [511:0] mask = (entry.nbytes >= 64) ? '1 : ((512'd1 << (8 * entry.nbytes)) - 1);
        if (entry.id == aw.id && entry.nbytes == count && (!entry.check_data || ((bytes ^ entry.bytes) & mask) == 0)) begin
          found = i;
          break;
        end
        if (!entry.lossy) begin
          break;
        end
      end
      if (found < 0) begin
        automatic write_expect_t entry = wexp[aw.addr][0];
        error($sformatf("write to %010h id %0d %0d bytes does not match the next expected one (id %0d, %0d bytes, tag %0d): got %h expected %h",
                        aw.addr, aw.id, count, entry.id, entry.nbytes, entry.tag,
                        bytes[63:0], entry.bytes[63:0]));
      end else begin
        automatic write_expect_t entry = wexp[aw.addr][found];
        if (!attr_allowed(aw.attr, entry.attr, entry.attr_alt)) begin
          error($sformatf("write %010h id %0d: attributes %03h, expected %03h", aw.addr, aw.id, aw.attr, entry.attr));
        end
        for (int i = 0; i < found; i++) begin
          lost_writes++;
          void'(wexp[aw.addr].pop_front());
        end
        void'(wexp[aw.addr].pop_front());
        if (wexp[aw.addr].size() == 0) begin
          wexp.delete(aw.addr);
        end
        b_pending[aw.id].push_back('{resp: entry.resp,
                                     due: cycle + pick(b_latency_min, b_latency_max) + b_extra[aw.id]});
      end
    end
    if (found < 0) begin
      b_pending[aw.id].push_back('{resp: OKAY, due: cycle + pick(b_latency_min, b_latency_max)});
    end

    for (int b = 0; b < 64; b++) begin
      if (w.strb[b]) begin
        write_byte({aw.addr[39:6], 6'd0} + 40'(b), w.data[8*b +: 8]);
      end
    end
  endfunction

  function automatic void take_fetch(input address_t ar);
    r_t fetch;
    int found = -1;
    logic [1:0] resp = OKAY;
    int error_beat = -1;
    int extra = 0;
    int tag = -1;

    fetches++;
    ar_order.push_back(ar.id);
    if (ar.size != 3'd6 || ar.burst != 2'd1 || ar.lock != 1'b0 || ar.addr[5:0] != 0) begin
      error($sformatf("AR %010h id %0d: size %0d burst %0d lock %0d, expected aligned 64-byte INCR beats",
                      ar.addr, ar.id, ar.size, ar.burst, ar.lock));
    end
    check_attr_order(ar.attr, ar_old_retired, "AR");
    if (!rexp.exists(ar.addr) || rexp[ar.addr].size() == 0) begin
      error($sformatf("fetch from %010h id %0d len %0d that no stimulus could give", ar.addr, ar.id, ar.len));
    end else begin
      foreach (rexp[ar.addr][i]) begin
        if (rexp[ar.addr][i].id == ar.id && rexp[ar.addr][i].len == ar.len) begin
          found = i;
          break;
        end
        if (!rexp[ar.addr][i].lossy) begin
          break;
        end
      end
      if (found < 0) begin
        error($sformatf("fetch from %010h id %0d len %0d does not match the next expected one (id %0d len %0d)",
                        ar.addr, ar.id, ar.len, rexp[ar.addr][0].id, rexp[ar.addr][0].len));
      end else begin
        automatic fetch_expect_t entry = rexp[ar.addr][found];
        if (!attr_allowed(ar.attr, entry.attr, entry.attr_alt)) begin
          error($sformatf("fetch %010h id %0d: attributes %03h, expected %03h", ar.addr, ar.id, ar.attr, entry.attr));
        end
        resp = entry.resp;
        extra = entry.extra_latency;
        tag = entry.tag;
        for (int i = 0; i <= found; i++) begin
          void'(rexp[ar.addr].pop_front());
        end
        if (rexp[ar.addr].size() == 0) begin
          rexp.delete(ar.addr);
        end
      end
    end

    if (resp != OKAY) begin
      error_beat = pick(0, r_error_early ? 1 : int'(ar.len));
    end
    for (int i = 0; i <= int'(ar.len); i++) begin
      if (i == error_beat) begin
        fetch.data.push_back({16{next_random()}});
        fetch.resp.push_back(resp);
      end else begin
        fetch.data.push_back(read_line(ar.addr + 40'(64 * i)));
        fetch.resp.push_back(OKAY);
      end
    end
    fetch.due = cycle + pick(r_latency_min, r_latency_max) + extra;
    fetch.beats_given = 0;
    fetch.tag = tag;
    r_pending[ar.id].push_back(fetch);
  endfunction

  function automatic address_t aw_now();
    return '{id: awid, addr: awaddr, len: awlen, size: awsize, burst: awburst, lock: awlock,
             attr: {awqos, awprot, awcache}};
  endfunction

  function automatic address_t ar_now();
    return '{id: arid, addr: araddr, len: arlen, size: arsize, burst: arburst, lock: arlock,
             attr: {arqos, arprot, arcache}};
  endfunction

  // a core reset clears the fence counts, so writes still open from before it no longer hold back a fetch
  function automatic void mark_stale();
    for (int i = 0; i < 16; i++) begin
      stale[i] = outstanding[i];
    end
    stale_until = cycle + 40;
  endfunction

  // a write waiting on AW when the hold arrives may still have one more behind it in the output stage
  function automatic void hold_requests();
    forbidden_since = cycle;
    late_writes = awvalid ? 1 : 0;
    aw_forbidden = 1;
    ar_forbidden = 1;
  endfunction

  // writes on AXI still without B, and the one presented and not yet accepted
  function automatic int writes_unanswered();
    int count = awvalid ? 1 : 0;
    for (int i = 0; i < 16; i++) begin
      count += outstanding[i];
    end
    return count;
  endfunction

  function automatic void open_fetch_tags(ref int tags [$]);
    tags.delete();
    for (int i = 0; i < 16; i++) begin
      foreach (r_pending[i][j]) begin
        tags.push_back(r_pending[i][j].tag);
      end
    end
  endfunction

  // step that must not write
  function automatic void forbid_tag(input int tag);
    foreach (wexp[addr]) begin
      for (int i = wexp[addr].size() - 1; i >= 0; i--) begin
        if (wexp[addr][i].tag == tag) begin
          wexp[addr].delete(i);
        end
      end
    end
  endfunction

  // fetch that must not be presented
  function automatic void forbid_fetch(input int tag);
    foreach (rexp[addr]) begin
      for (int i = rexp[addr].size() - 1; i >= 0; i--) begin
        if (rexp[addr][i].tag == tag) begin
          rexp[addr].delete(i);
        end
      end
    end
  endfunction

  // write that must not be presented, and the bytes that it would have written
  function automatic int forbid_write(input logic [39:0] addr);
    int nbytes = 0;
    if (wexp.exists(addr)) begin
      if (wexp[addr].size() > 0) begin
        nbytes = wexp[addr][0].nbytes;
      end
      wexp.delete(addr);
    end
    return nbytes;
  endfunction

  function automatic bit same_request(input address_t a, input address_t b);
    return a.id === b.id && a.addr === b.addr && a.len === b.len && a.size === b.size && a.burst === b.burst
           && a.lock === b.lock && a.attr === b.attr;
  endfunction

  function automatic bit ready_draw(input int percent);
    return force_ready || percent >= 100 || int'(next_random() % 100) < percent;
  endfunction

  // A subordinate reset with the unit may drop RVALID at once and drive any value on the other R signals. With
  // r_reset_drive set, the assertion of rst_n does so, with another ID, other data and OKAY. The switch is a
  // process on rst_n, because Verilator does not update these assignments at once from the bench's writes.
  bit r_reset_shown = 0;

  always @(rst_n) begin
    r_reset_shown = r_reset_drive && !rst_n;
  end

  assign rvalid = r_valid_q & ~r_reset_shown;
  assign rid    = r_reset_shown ? r_reset_id : r_id_q;
  assign rdata  = r_reset_shown ? r_reset_data : r_data_q;
  assign rresp  = r_reset_shown ? OKAY : r_resp_q;
  assign rlast  = r_reset_shown ? r_reset_last : r_last_q;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      // manager quiet in reset
      if (judge && (awvalid || wvalid || arvalid || bready || rready)) begin
        error($sformatf("AXI output high while rst_noc_n is low: awvalid %0b wvalid %0b arvalid %0b bready %0b rready %0b",
                        awvalid, wvalid, arvalid, bready, rready));
      end
      aw_q.delete();
      w_q.delete();
      for (int i = 0; i < 16; i++) begin
        b_pending[i].delete();
        r_pending[i].delete();
        outstanding[i] = 0;
        stale[i] = 0;
        r_error_seen[i] = 0;
      end
      b_active = 0;
      r_active = 0;
      writes_before_stop = 0;
      bvalid <= 1'b0;
      r_valid_q <= 1'b0;
      awready <= ready_draw(aw_ready_percent);
      wready <= ready_draw(w_ready_percent);
      arready <= ready_draw(ar_ready_percent);
      was_in_reset = 1;
    end else begin
      automatic address_t aw = aw_now();
      automatic w_t w = '{data: wdata, strb: wstrb, last: wlast};
      automatic address_t ar = ar_now();

      // stable payload
      if (judge && !was_in_reset) begin
        if (prev_awvalid && !prev_awready && (!awvalid || !same_request(aw, prev_aw))) begin
          error($sformatf("AW dropped or changed while waiting for AWREADY: %010h id %0d became valid %0b %010h id %0d",
                          prev_aw.addr, prev_aw.id, awvalid, aw.addr, aw.id));
        end
        if (prev_wvalid && !prev_wready && (!wvalid || w.data !== prev_w.data || w.strb !== prev_w.strb
                                            || w.last !== prev_w.last)) begin
          error($sformatf("W dropped or changed while waiting for WREADY: valid %0b, strobes %016h to %016h",
                          wvalid, prev_w.strb, w.strb));
        end
        if (prev_arvalid && !prev_arready && (!arvalid || !same_request(ar, prev_ar))) begin
          error($sformatf("AR dropped or changed while waiting for ARREADY: %010h id %0d became valid %0b %010h id %0d",
                          prev_ar.addr, prev_ar.id, arvalid, ar.addr, ar.id));
        end
      end

      // write fence
      if (judge && arvalid && (was_in_reset || !prev_arvalid || prev_arready)) begin
        if (outstanding[arid] != stale[arid]) begin
          error($sformatf("fetch %010h id %0d presented with %0d writes of its queue still without B",
                          araddr, arid, outstanding[arid] - stale[arid]));
        end
        if (ar_forbidden) begin
          error($sformatf("fetch %010h id %0d presented %s, %0d NoC cycles into the hold",
                          araddr, arid, forbidden_reason, cycle - forbidden_since));
        end
      end
      if (awvalid && (was_in_reset || !prev_awvalid || prev_awready)) begin
        aw_starts++;
        last_aw_time = $realtime;
        if (judge && aw_forbidden && late_writes > 0) begin
          late_writes--;
        end else if (judge && aw_forbidden) begin
          error($sformatf("write %010h id %0d presented %s, %0d NoC cycles into the hold",
                          awaddr, awid, forbidden_reason, cycle - forbidden_since));
        end else if (judge && writes_before_stop > 0) begin
          error($sformatf("write %010h id %0d presented while %0d writes issued before the link stopped have no B yet",
                          awaddr, awid, writes_before_stop));
        end
      end

      // handshakes, with at most 3 fetches of one ID outstanding
      if (judge && arvalid && arready && r_pending[ar.id].size() >= 3) begin
        error($sformatf("fetch %010h id %0d accepted with %0d bursts of its ID outstanding", ar.addr, ar.id,
                        r_pending[ar.id].size()));
      end
      if (awvalid && awready) begin
        aw_q.push_back(aw);
        aw_order.push_back(aw.id);
        aw_addresses.push_back(aw.addr);
        if (aw_budget > 0) begin
          aw_budget--;
        end
        outstanding[aw.id]++;
        if (cycle <= stale_until) begin
          stale[aw.id]++;
        end
      end
      if (wvalid && wready) begin
        w_q.push_back(w);
      end
      if (wvalid) begin
        w_valid_cycles++;
      end
      while (aw_q.size() > 0 && w_q.size() > 0) begin
        take_write(aw_q.pop_front(), w_q.pop_front());
      end
      if (arvalid && arready) begin
        take_fetch(ar);
      end

      if (b_active && bready) begin
        void'(b_pending[bid].pop_front());
        outstanding[bid]--;
        if (stale[bid] > 0) begin
          stale[bid]--;
        end
        if (bresp != OKAY) begin
          b_errors++;
        end
        if (writes_before_stop == 1) begin
          stop_answered_time = $realtime;
        end
        if (writes_before_stop > 0) begin
          writes_before_stop--;
        end
        b_active = 0;
      end
      if (r_active && rready) begin
        if (rresp != OKAY) begin
          r_error_seen[rid] = 1;
        end
        void'(r_pending[rid][0].data.pop_front());
        void'(r_pending[rid][0].resp.pop_front());
        r_pending[rid][0].beats_given++;
        if (rlast) begin
          void'(r_pending[rid].pop_front());
          if (r_error_seen[rid]) begin
            r_error_fetches++;
          end
          r_error_seen[rid] = 0;
        end
        r_active = 0;
      end

      // next B, in order per ID
      if (!b_active) begin
        automatic int choices [$];
        for (int i = 0; i < 16; i++) begin
          if (b_pending[i].size() > 0 && b_pending[i][0].due <= cycle) begin
            choices.push_back(i);
          end
        end
        if (choices.size() > 0) begin
          automatic int i = choices[pick(0, choices.size() - 1)];
          b_active = 1;
          bid <= 4'(i);
          bresp <= b_pending[i][0].resp;
        end
      end
      bvalid <= b_active;

      // next R beat
      if (!r_active && (r_gap_percent == 0 || int'(next_random() % 100) >= r_gap_percent)) begin
        automatic int choices [$];
        if (!r_interleave && r_pending[r_current].size() > 0 && r_pending[r_current][0].beats_given > 0) begin
          choices.push_back(int'(r_current));
        end else begin
          for (int i = 0; i < 16; i++) begin
            if (r_pending[i].size() > 0 && r_pending[i][0].due <= cycle && !r_hold[i]) begin
              choices.push_back(i);
            end
          end
        end
        if (choices.size() > 0) begin
          automatic int i = choices[pick(0, choices.size() - 1)];
          r_active = 1;
          r_current = 4'(i);
          r_id_q <= 4'(i);
          r_data_q <= r_pending[i][0].data[0];
          r_resp_q <= r_pending[i][0].resp[0];
          r_last_q <= (r_pending[i][0].data.size() == 1);
        end
      end
      r_valid_q <= r_active;

      // AW takes at most aw_budget more writes, or any number at -1
      awready <= ready_draw(aw_ready_percent) && aw_budget != 0;
      wready <= ready_draw(w_ready_percent);
      arready <= ready_draw(ar_ready_percent);

      prev_awvalid = awvalid;
      prev_awready = awready;
      prev_aw = aw;
      prev_wvalid = wvalid;
      prev_wready = wready;
      prev_w = w;
      prev_arvalid = arvalid;
      prev_arready = arready;
      prev_ar = ar;
      was_in_reset = 0;
    end
  end

endmodule
