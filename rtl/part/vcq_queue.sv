module vcq_queue #(
  parameter int WRITERS = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     alloc_valid,
  input  logic [5:0]               alloc_size,
  output logic [1:0]               alloc_id,
  output logic                     alloc_ready,
  output logic [8:0]               free_words,

  input  logic [WRITERS-1:0]       wr_valid,
  input  logic [WRITERS-1:0][1:0]  wr_id,
  input  logic [WRITERS-1:0][5:0]  wr_offset,
  input  logic [WRITERS-1:0][63:0] wr_data,
  output logic [WRITERS-1:0]       wr_grant,

  output logic                     rd_avail,
  input  logic                     rd_req,
  output logic                     rd_grant,
  output logic [63:0]              rd_data,

  output logic                     ram_ce,
  output logic                     ram_we,
  output logic [7:0]               ram_addr,
  output logic [63:0]              ram_wdata,
  input  logic [63:0]              ram_rdata
);

  logic [7:0] region_base   [4];
  logic [4:0] region_size   [4];
  logic [5:0] region_filled [4];
  logic [1:0] alloc_index;
  logic [1:0] commit_index;
  logic [2:0] region_count;
  logic [8:0] alloc_ptr;
  logic [8:0] commit_ptr;
  logic [8:0] read_ptr;
  logic       write;
  logic [1:0] write_id;
  logic [5:0] write_offset;
  logic [63:0] write_data;
  logic       commit;
  logic [1:0] write_rank;
  logic [8:0] alloc_next;
  logic [8:0] free_next;
  logic [8:0] free_returned;

  // fixed priority, writer 0 first
  always_comb begin
    wr_grant     = '0;
    write_id     = '0;
    write_offset = '0;
    write_data   = '0;
    for (int port = WRITERS - 1; port >= 0; port--) begin
      if (wr_valid[port]) begin
        wr_grant     = '0;
        wr_grant[port] = 1'b1;
        write_id     = wr_id[port];
        write_offset = wr_offset[port];
        write_data   = wr_data[port];
      end
    end
  end

  assign write    = |wr_valid;
  assign rd_avail = read_ptr != commit_ptr;
  assign rd_grant = rd_req & rd_avail & ~write;
  assign rd_data  = ram_rdata;

  assign ram_ce    = write | rd_grant;
  assign ram_we    = write;
  assign ram_addr  = write ? region_base[write_id] + 8'(write_offset) : read_ptr[7:0];
  assign ram_wdata = write_data;

  // no request size has bit 4 set, so a region keeps bits 5 and 3:0 of its size
  function automatic logic [5:0] size_of(input logic [4:0] kept);
    return {kept[4], 1'b0, kept[3:0]};
  endfunction

  assign write_rank  = write_id - commit_index;
  assign alloc_id    = alloc_index;
  assign alloc_ready = region_count != 3'd4;
  assign commit      = region_count != 3'd0 && region_filled[commit_index] == size_of(region_size[commit_index]);

  // Requests come in five sizes (1, 2, 3, 9 and 45 words), so the sums are formed ahead of the late
  // allocation decision.
  assign free_returned = free_words + 9'(rd_grant);

  always_comb begin
    case (alloc_size)
      6'd1: begin
        alloc_next = alloc_ptr + 9'd1;
        free_next  = free_returned - 9'd1;
      end
      6'd2: begin
        alloc_next = alloc_ptr + 9'd2;
        free_next  = free_returned - 9'd2;
      end
      6'd3: begin
        alloc_next = alloc_ptr + 9'd3;
        free_next  = free_returned - 9'd3;
      end
      6'd9: begin
        alloc_next = alloc_ptr + 9'd9;
        free_next  = free_returned - 9'd9;
      end
      default: begin
        alloc_next = alloc_ptr + 9'd45;
        free_next  = free_returned - 9'd45;
      end
    endcase
  end

  // Each request is written into a region that is allocated before its first word is known, so its words
  // may arrive in any order. The read side sees a region only once all its words are written, and regions
  // are committed in the order they were allocated.
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      region_base[alloc_index] <= alloc_ptr[7:0];
      region_size[alloc_index] <= {alloc_size[5], alloc_size[3:0]};
    end
    for (int region = 0; region < 4; region++) begin
      if (alloc_valid && alloc_index == 2'(region)) begin
        region_filled[region] <= '0;
      end else if (write && write_id == 2'(region)) begin
        region_filled[region] <= region_filled[region] + 6'd1;
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index  <= '0;
      commit_index <= '0;
      region_count <= '0;
      alloc_ptr    <= '0;
      commit_ptr   <= '0;
      read_ptr     <= '0;
      free_words   <= 9'd256;
    end else begin
      if (alloc_valid) begin
        alloc_index <= alloc_index + 2'd1;
        alloc_ptr   <= alloc_next;
      end
      if (commit) begin
        commit_index <= commit_index + 2'd1;
        commit_ptr   <= commit_ptr + 9'(size_of(region_size[commit_index]));
      end
      region_count <= region_count + 3'(alloc_valid) - 3'(commit);
      if (rd_grant) begin
        read_ptr <= read_ptr + 9'd1;
      end
      free_words <= alloc_valid ? free_next : free_words + 9'(rd_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!alloc_valid || (alloc_ready && 9'(alloc_size) <= free_words));
      assert (!alloc_valid || (alloc_size == 6'd1 || alloc_size == 6'd2 || alloc_size == 6'd3 || alloc_size == 6'd9 || alloc_size == 6'd45));
      assert (!write || region_filled[write_id] < size_of(region_size[write_id]));
      assert (!write || {1'b0, write_rank} < region_count);
    end
  end

endmodule
