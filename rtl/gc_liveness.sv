// Liveness check: one lookup per record, one verdict per response
// Each good record sends a lookup and waits in a 32-entry queue of flip-flops
// with its own key hash, offset and victim bit until the response, which comes
// back in request order. Descriptors go into the descriptor FIFO two to a word
// and verdicts into a 512-entry queue, and a descriptor is handed to the
// repacker once its verdict is known. An end marker follows the descriptors
// ahead of it.
module gc_liveness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic        record_end,
  input  logic [11:0] record_offset,
  input  logic [12:0] record_length,
  input  logic        record_victim,
  input  logic [63:0] record_hash,
  input  logic [18:0] victim_page0,
  input  logic [18:0] victim_page1,

  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic [63:0] lookup_hash,
  input  logic        lookup_response_valid,
  input  logic [1:0]  lookup_response_result,
  input  logic [63:0] lookup_response_hash,
  input  logic [30:0] lookup_response_location,

  output logic        descriptor_valid,
  input  logic        descriptor_ready,
  output logic        descriptor_end,
  output logic [11:0] descriptor_offset,
  output logic [12:0] descriptor_length,
  output logic        descriptor_victim,
  output logic        descriptor_live,

  output logic        record_live,
  output logic        record_dead,
  output logic        liveness_busy,

  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  localparam int LOOKUP_DEPTH = 32;
  localparam int VERDICT_GROUPS = 32;
  localparam int GROUP_BITS = 16;

  // descriptor: end, victim, offset, length
  localparam int DESCRIPTOR_BITS = 27;

  logic                       record_take;
  logic                       lookup_push;
  logic [DESCRIPTOR_BITS-1:0] record_descriptor;

  assign record_take = record_valid && record_ready;
  assign lookup_push = record_take && !record_end;
  assign record_descriptor = {record_end, record_victim, record_offset, record_length};

  // lookup request
  // Two registers hold the requests not yet taken, so that record_ready can
  // come from a register and the parser still sees one record a cycle.
  logic        spare_valid;
  logic [63:0] spare_hash;
  logic        lookup_take;
  logic        main_load;
  logic        main_from_spare;
  logic        spare_load;
  logic        lookup_valid_next;
  logic        spare_valid_next;
  logic        main_clk;
  logic        spare_clk;

  assign lookup_take = lookup_valid && lookup_ready;
  assign main_from_spare = lookup_take && spare_valid;
  assign main_load = main_from_spare || (lookup_push && (!lookup_valid || lookup_take));
  assign spare_load = lookup_push && lookup_valid && (!lookup_take || spare_valid);
  assign lookup_valid_next = main_load || (lookup_valid && !lookup_take);
  assign spare_valid_next = spare_load || (spare_valid && !lookup_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    lookup_hash <= main_from_spare ? spare_hash : record_hash;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_hash <= record_hash;
  end

  // lookup queue
  logic [5:0]  lookup_tail;
  logic [5:0]  lookup_head;
  logic [LOOKUP_DEPTH-1:0][63:0] entry_hash;
  logic [LOOKUP_DEPTH-1:0][11:0] entry_offset;
  logic [LOOKUP_DEPTH-1:0]       entry_victim;

  for (genvar i = 0; i < LOOKUP_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] hash;
    logic [11:0] offset;
    logic        victim;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (lookup_push && lookup_tail[4:0] == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hash <= record_hash;
      offset <= record_offset;
      victim <= record_victim;
    end

    assign entry_hash[i] = hash;
    assign entry_offset[i] = offset;
    assign entry_victim[i] = victim;
  end

  // response check
  // The comparison is split over two cycles: the first compares the response
  // with the head entry in parts, and the second joins the parts and writes
  // the verdict.
  logic [63:0] own_hash;
  logic [11:0] own_offset;
  logic        own_victim;
  logic        page_match;
  logic        verdict_valid;
  logic [3:0]  hash_match;
  logic        location_match;
  logic        result_match;
  logic        live;

  assign own_hash = entry_hash[lookup_head[4:0]];
  assign own_offset = entry_offset[lookup_head[4:0]];
  assign own_victim = entry_victim[lookup_head[4:0]];
  assign page_match = own_victim ? lookup_response_location[30:12] == victim_page1
                                 : lookup_response_location[30:12] == victim_page0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_tail <= '0;
      lookup_head <= '0;
      verdict_valid <= 1'b0;
      record_live <= 1'b0;
      record_dead <= 1'b0;
    end else begin
      if (lookup_push) begin
        lookup_tail <= lookup_tail + 6'd1;
      end
      if (lookup_response_valid) begin
        lookup_head <= lookup_head + 6'd1;
      end
      verdict_valid <= lookup_response_valid;
      record_live <= verdict_valid && live;
      record_dead <= verdict_valid && !live;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      hash_match[part] <= lookup_response_hash[16*part +: 16] == own_hash[16*part +: 16];
    end
    location_match <= page_match && lookup_response_location[11:0] == own_offset;
    result_match <= lookup_response_result == 2'd0;
  end

  assign live = &hash_match && location_match && result_match;

  // verdict queue
  // Verdicts collect in a staging register and enter the array a group of 16
  // at a time, which needs no write multiplexer per bit. A verdict still in
  // the staging register is read from there.
  logic [9:0]            verdict_tail;
  logic [9:0]            verdict_head;
  logic [GROUP_BITS-2:0] staging;
  logic [VERDICT_GROUPS-1:0][GROUP_BITS-1:0] verdict_group;
  logic                  group_write;
  logic                  verdict_known;
  logic                  verdict_staged;
  logic                  head_verdict;
  logic [GROUP_BITS-1:0] staged_verdicts;

  assign group_write = verdict_valid && verdict_tail[3:0] == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_tail <= '0;
    end else if (verdict_valid) begin
      verdict_tail <= verdict_tail + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < GROUP_BITS - 1; bit_index++) begin
      if (verdict_valid && verdict_tail[3:0] == 4'(bit_index)) begin
        staging[bit_index] <= live;
      end
    end
  end

  for (genvar i = 0; i < VERDICT_GROUPS; i++) begin : g_verdict
    logic                  group_clk;
    logic [GROUP_BITS-1:0] verdicts;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_write && verdict_tail[8:4] == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      verdicts <= {live, staging};
    end

    assign verdict_group[i] = verdicts;
  end

  assign verdict_known = verdict_tail != verdict_head;
  assign verdict_staged = verdict_head[8:4] == verdict_tail[8:4] && verdict_head[3:0] < verdict_tail[3:0];
  assign staged_verdicts = {1'b0, staging};
  assign head_verdict = verdict_staged ? staged_verdicts[verdict_head[3:0]]
                                       : verdict_group[verdict_head[8:4]][verdict_head[3:0]];

  // descriptor FIFO write
  // An even descriptor waits in flip-flops for its partner, and the pair is
  // written in the cycle the odd one arrives. Writes take the macro first.
  logic [9:0]                 write_count;
  logic [9:0]                 read_count;
  logic [DESCRIPTOR_BITS-1:0] pending;
  logic                       pending_clk;
  logic                       fifo_write;
  logic                       fifo_read;
  logic [7:0]                 fifo_address;
  logic [63:0]                fifo_write_data;
  // The five spare bits above each descriptor are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                fifo_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fifo_write = record_take && write_count[0];
  assign fifo_write_data = {5'd0, record_descriptor, 5'd0, pending};

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (record_take && !write_count[0]),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= record_descriptor;
  end

  // descriptor FIFO read
  // Two word slots take read data, and a read is only issued when a slot is
  // sure to be free when the data comes back.
  logic [8:0]                 fetch_count;
  logic [1:0]                 read_pipe;
  logic [1:0]                 slot_valid;
  logic                       slot_head;
  logic                       slot_tail;
  logic [1:0][2*DESCRIPTOR_BITS-1:0] slot_data;
  logic                       fetch_wanted;
  logic [2:0]                 slot_commitments;

  assign slot_commitments = 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(read_pipe[0]) + 3'(read_pipe[1]);
  assign fetch_wanted = fetch_count != write_count[9:1] && slot_commitments < 3'd2;
  assign fifo_read = fetch_wanted && !fifo_write;
  assign fifo_address = fifo_write ? write_count[8:1] : fetch_count[7:0];

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic                       slot_clk;
    logic [2*DESCRIPTOR_BITS-1:0] pair;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (read_pipe[1] && slot_tail == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      pair <= {fifo_read_data[32 +: DESCRIPTOR_BITS], fifo_read_data[0 +: DESCRIPTOR_BITS]};
    end

    assign slot_data[i] = pair;
  end

  sram_256x64 u_desc_fifo (
    .clk          (clk),
    .enable       (fifo_write || fifo_read),
    .write        (fifo_write),
    .address      (fifo_address),
    .write_data   (fifo_write_data),
    .read_data    (fifo_read_data),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  // next descriptor
  logic                       from_pending;
  logic                       next_available;
  logic [DESCRIPTOR_BITS-1:0] next_descriptor;
  logic                       next_end;
  logic                       descriptor_load;
  logic                       slot_release;

  assign from_pending = read_count[9:1] == write_count[9:1] && write_count[0] && !read_count[0];
  assign next_available = from_pending || (read_count[9:1] != write_count[9:1] && slot_valid[slot_head]);
  assign next_descriptor = from_pending ? pending
                         : slot_data[slot_head][read_count[0] * DESCRIPTOR_BITS +: DESCRIPTOR_BITS];
  assign next_end = next_descriptor[DESCRIPTOR_BITS-1];
  assign descriptor_load = next_available && (next_end || verdict_known)
                           && (!descriptor_valid || descriptor_ready);
  assign slot_release = descriptor_load && !from_pending && read_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count <= '0;
      fetch_count <= '0;
      read_pipe <= '0;
      slot_valid <= '0;
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
      verdict_head <= '0;
      descriptor_valid <= 1'b0;
    end else begin
      if (record_take) begin
        write_count <= write_count + 10'd1;
      end
      if (fifo_read) begin
        fetch_count <= fetch_count + 9'd1;
      end
      read_pipe <= {read_pipe[0], fifo_read};
      for (int i = 0; i < 2; i++) begin
        if (read_pipe[1] && slot_tail == 1'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (slot_release && slot_head == 1'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
      if (read_pipe[1]) begin
        slot_tail <= !slot_tail;
      end
      if (slot_release) begin
        slot_head <= !slot_head;
      end
      if (descriptor_load) begin
        read_count <= read_count + 10'd1;
      end
      if (descriptor_load && !next_end) begin
        verdict_head <= verdict_head + 10'd1;
      end
      if (descriptor_load) begin
        descriptor_valid <= 1'b1;
      end else if (descriptor_ready) begin
        descriptor_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_load) begin
      descriptor_end <= next_end;
      descriptor_victim <= next_descriptor[25];
      descriptor_offset <= next_descriptor[24:13];
      descriptor_length <= next_descriptor[12:0];
      descriptor_live <= !next_end && head_verdict;
    end
  end

  // back-pressure
  // record_ready comes from a register, so it looks one record ahead: it
  // stays high only if one more record would still fit after this edge. A
  // descriptor leaving in this cycle is only counted in the next, which keeps
  // the descriptor handshake out of this path.
  logic [9:0] write_count_next;
  logic [5:0] lookup_tail_next;
  logic [5:0] lookup_head_next;
  logic [9:0] fifo_level_next;
  logic [5:0] lookup_level_next;

  assign write_count_next = write_count + 10'(record_take);
  assign lookup_tail_next = lookup_tail + 6'(lookup_push);
  assign lookup_head_next = lookup_head + 6'(lookup_response_valid);
  assign fifo_level_next = write_count_next - read_count;
  assign lookup_level_next = lookup_tail_next - lookup_head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_ready <= 1'b0;
    end else begin
      record_ready <= fifo_level_next < 10'd512 && lookup_level_next < 6'd32 && !spare_valid_next;
    end
  end

  assign liveness_busy = write_count != read_count || descriptor_valid;

  // protocol checks
  response_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    lookup_response_valid |-> lookup_tail != lookup_head);

endmodule
