// Conditional update
// Relocations wait in the pending-update table until the flash back end
// confirms their output page. Update issue then reads the table from its head
// in page order into a three-entry issue queue, and each update holds one of
// WINDOW_DEPTH window slots from presentation at the index port until its
// response has come back and, if its new copy is dead, the dead-copy log has
// taken it. Every host overwrite is compared with the issue queue, the entry
// arriving from the table and every unanswered slot, and a match squashes the
// update on the second edge after the notification reaches the port.
module gc_update #(
  parameter int WINDOW_DEPTH = 14
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         relocation_valid,
  output logic         relocation_ready,
  input  logic [63:0]  relocation_hash,
  input  logic [18:0]  relocation_page,
  input  logic [11:0]  relocation_old_offset,
  input  logic [11:0]  relocation_new_offset,
  input  logic [12:0]  relocation_length,
  input  logic [3:0]   relocation_tag,

  input  logic         page_open,
  input  logic [3:0]   open_tag,
  input  logic         page_close,
  input  logic [3:0]   close_tag,
  output logic [15:0]  tag_busy,

  input  logic         pgm_valid,
  input  logic [3:0]   pgm_tag,
  input  logic [18:0]  pgm_page,
  input  logic         ovw_valid,
  input  logic [63:0]  ovw_hash,

  output logic         update_valid,
  input  logic         update_ready,
  output logic [63:0]  update_hash,
  output logic [30:0]  update_old,
  output logic [30:0]  update_new,
  input  logic         update_response_valid,
  input  logic [1:0]   update_response_result,

  output logic [4:0]   log_count,
  output logic [30:0]  log_location,
  output logic [12:0]  log_length,
  input  logic         log_pop,

  output logic         update_ok,
  output logic         update_failed,
  output logic         update_squashed,
  output logic         confirm_ignored,
  output logic         update_busy,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_fail
);

  localparam int SLOTS = WINDOW_DEPTH;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int GROUPS = (SLOTS + 3) / 4;
  localparam int QUEUE = 3;
  localparam int QUEUE_BITS = $clog2(QUEUE);
  localparam int QUEUE_SPAN = 2 ** QUEUE_BITS;
  localparam int SLOT_SPAN = 2 ** SLOT_BITS;
  localparam int LOG = 16;

  localparam logic [1:0] TAG_FREE = 2'd0;
  localparam logic [1:0] TAG_OPEN = 2'd1;
  localparam logic [1:0] TAG_CLOSED = 2'd2;
  localparam logic [1:0] TAG_CONFIRMED = 2'd3;

  // Earliest set bit of a vector, as a one-hot vector, through a
  // logarithmic prefix OR so that deep windows keep a short path.
  function automatic logic [SLOTS-1:0] first_set(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < SLOTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  // notification port registers

  // Copy GROUPS serves the issue queue and the entry arriving from the table.
  logic        notice_valid;
  logic [63:0] notice_hash [GROUPS+1];
  logic        confirm_valid;
  logic [3:0]  confirm_tag;
  logic [18:0] confirm_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
      confirm_valid <= 1'b0;
    end else begin
      notice_valid <= ovw_valid;
      confirm_valid <= pgm_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group <= GROUPS; group++) begin
      notice_hash[group] <= ovw_hash;
    end
    confirm_tag <= pgm_tag;
    confirm_page <= pgm_page;
  end

  // page tags

  // Pointers into the table carry a wrap bit, so that a page of 256
  // entries ends at a different value from the one it starts at.
  logic [1:0]  tag_state [16];
  logic [8:0]  tag_end [16];
  logic [18:0] tag_page [16];
  logic [3:0]  head_tag;
  logic [3:0]  head_after;
  logic [8:0]  close_end;
  logic        head_confirmed;
  logic [8:0]  head_end;
  logic        head_free;
  logic        table_write;
  logic        table_read;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [15:0] confirm_hit;
  logic [15:0] close_hit;

  // The head page's state and end are kept in registers of their own, so
  // that update issue and relocation_ready do not wait for a 16-way select.
  assign head_free = head_confirmed && read_pointer == head_end;
  assign head_after = head_tag + 4'd1;
  assign close_end = write_pointer + 9'(table_write);

  for (genvar tag = 0; tag < 16; tag++) begin : g_tag
    logic        page_clk;
    logic        end_clk;
    logic [18:0] page;
    logic [8:0]  last;

    assign tag_busy[tag] = tag_state[tag] != TAG_FREE;
    assign confirm_hit[tag] = confirm_valid && confirm_tag == tag && tag_state[tag] == TAG_CLOSED;
    assign close_hit[tag] = page_close && close_tag == tag;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_state[tag] <= TAG_FREE;
      end else if (page_open && open_tag == tag) begin
        tag_state[tag] <= TAG_OPEN;
      end else if (close_hit[tag]) begin
        tag_state[tag] <= TAG_CLOSED;
      end else if (confirm_hit[tag]) begin
        tag_state[tag] <= TAG_CONFIRMED;
      end else if (head_free && head_tag == tag) begin
        tag_state[tag] <= TAG_FREE;
      end
    end

    // The page's entries end where the table's write pointer stands after
    // its close, including a relocation written in the closing cycle.
    clock_gate u_end_gate (
      .clk         (clk),
      .enable      (close_hit[tag]),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk) begin
      last <= close_end;
    end

    clock_gate u_page_gate (
      .clk         (clk),
      .enable      (confirm_hit[tag]),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk) begin
      page <= confirm_page;
    end

    assign tag_end[tag] = last;
    assign tag_page[tag] = page;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_tag <= 4'd0;
      head_confirmed <= 1'b0;
      head_end <= 9'd0;
      confirm_ignored <= 1'b0;
    end else begin
      // both candidates are formed before head_free selects one
      if (head_free) begin
        head_tag <= head_after;
        head_confirmed <= tag_state[head_after] == TAG_CONFIRMED || confirm_hit[head_after];
        head_end <= close_hit[head_after] ? close_end : tag_end[head_after];
      end else begin
        head_confirmed <= head_confirmed || confirm_hit[head_tag];
        head_end <= close_hit[head_tag] ? close_end : head_end;
      end
      confirm_ignored <= confirm_valid && tag_state[confirm_tag] != TAG_CLOSED;
    end
  end

  // pending-update table

  logic        last_read;
  logic        read_wait;
  logic        write_turn;
  logic        read1_valid;
  logic        read2_valid;
  int          in_flight;
  logic [QUEUE-1:0] queue_valid;
  logic [63:0] table_hash_data;
  // Bits 63:60 of the info word are unused and written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_info_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // A read is issued only when the issue queue has room for every read in
  // flight, since the wrapper holds its read data for one cycle only.
  assign read_wait = head_confirmed && read_pointer != head_end && in_flight < QUEUE;
  logic table_full;

  assign table_full = write_pointer == {!read_pointer[8], read_pointer[7:0]};
  assign write_turn = !read_wait || last_read;
  assign relocation_ready = !table_full && write_turn;
  assign table_write = relocation_valid && relocation_ready;
  assign table_read = read_wait && !table_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      last_read <= 1'b0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      if (table_write) begin
        write_pointer <= write_pointer + 9'd1;
        last_read <= 1'b0;
      end
      if (table_read) begin
        read_pointer <= read_pointer + 9'd1;
        last_read <= 1'b1;
      end
      read1_valid <= table_read;
      read2_valid <= read1_valid;
    end
  end

  sram_256x64 u_table_hash (
    .clk          (clk),
    .enable       (table_write || table_read),
    .write        (table_write),
    .address      (table_write ? write_pointer[7:0] : read_pointer[7:0]),
    .write_data   (relocation_hash),
    .read_data    (table_hash_data),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0])
  );

  sram_256x64 u_table_info (
    .clk          (clk),
    .enable       (table_write || table_read),
    .write        (table_write),
    .address      (table_write ? write_pointer[7:0] : read_pointer[7:0]),
    .write_data   ({4'd0, relocation_length, relocation_tag, relocation_page,
                    relocation_new_offset, relocation_old_offset}),
    .read_data    (table_info_data),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1])
  );

  // issue queue

  logic [63:0]      read_hash;
  logic [30:0]      read_old;
  logic [30:0]      read_new;
  logic [12:0]      read_length;
  logic             read_match;
  logic [QUEUE-1:0] queue_squashed;
  logic [QUEUE-1:0] queue_match;
  logic [63:0]      queue_hash [QUEUE];
  logic [30:0]      queue_old [QUEUE];
  logic [30:0]      queue_new [QUEUE];
  logic [12:0]      queue_length [QUEUE];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_SPAN-1:0] head_valid_view;
  logic [QUEUE_SPAN-1:0] head_squashed_view;
  logic [QUEUE_SPAN-1:0] head_match_view;
  logic [63:0]           head_hash_view [QUEUE_SPAN];
  logic [30:0]           head_old_view [QUEUE_SPAN];
  logic [30:0]           head_new_view [QUEUE_SPAN];
  logic [12:0]           head_length_view [QUEUE_SPAN];
  logic             head_valid;
  logic             head_dead;
  logic             slot_free;
  logic             presenting;
  logic             queue_drop;
  logic             queue_pop;

  always_comb begin
    in_flight = 32'(read1_valid) + 32'(read2_valid);
    for (int entry = 0; entry < QUEUE; entry++) begin
      in_flight = in_flight + 32'(queue_valid[entry]);
    end
  end

  // read data decode
  assign read_hash = table_hash_data;
  assign read_old = {table_info_data[42:24], table_info_data[11:0]};
  assign read_new = {tag_page[table_info_data[46:43]], table_info_data[23:12]};
  assign read_length = table_info_data[59:47];
  assign read_match = notice_valid && read2_valid && read_hash == notice_hash[GROUPS];

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic        gated_clk;
    logic [63:0] hash;
    logic [30:0] old_location;
    logic [30:0] new_location;
    logic [12:0] length;

    assign queue_match[entry] = notice_valid && queue_valid[entry] && !queue_squashed[entry]
                                && queue_hash[entry] == notice_hash[GROUPS];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[entry] <= 1'b0;
        queue_squashed[entry] <= 1'b0;
      end else if (read2_valid && queue_tail == entry) begin
        queue_valid[entry] <= 1'b1;
        queue_squashed[entry] <= read_match;
      end else if (queue_pop && queue_head == entry) begin
        queue_valid[entry] <= 1'b0;
        queue_squashed[entry] <= 1'b0;
      end else if (queue_match[entry]) begin
        queue_squashed[entry] <= 1'b1;
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (read2_valid && queue_tail == entry),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      hash <= read_hash;
      old_location <= read_old;
      new_location <= read_new;
      length <= read_length;
    end

    assign queue_hash[entry] = hash;
    assign queue_old[entry] = old_location;
    assign queue_new[entry] = new_location;
    assign queue_length[entry] = length;
  end

  // Head reads
  // A two-bit pointer can name a fourth entry, which the queue does not
  // have. The head is read through views padded with zero entries, so that
  // every read is defined and synthesis has no value to choose.
  for (genvar entry = 0; entry < QUEUE_SPAN; entry++) begin : g_head_view
    if (entry < QUEUE) begin : g_entry
      assign head_valid_view[entry] = queue_valid[entry];
      assign head_squashed_view[entry] = queue_squashed[entry];
      assign head_match_view[entry] = queue_match[entry];
      assign head_hash_view[entry] = queue_hash[entry];
      assign head_old_view[entry] = queue_old[entry];
      assign head_new_view[entry] = queue_new[entry];
      assign head_length_view[entry] = queue_length[entry];
    end else begin : g_padding
      assign head_valid_view[entry] = 1'b0;
      assign head_squashed_view[entry] = 1'b0;
      assign head_match_view[entry] = 1'b0;
      assign head_hash_view[entry] = '0;
      assign head_old_view[entry] = '0;
      assign head_new_view[entry] = '0;
      assign head_length_view[entry] = '0;
    end
  end

  // The head is presented only when it has a free slot to go to, and never
  // in the cycle in which a notification matches it: it is then dropped into
  // the slot as squashed instead. A presented head moves into its slot on
  // the next edge, so that idx_req_ready, which comes late through the index
  // port, only reaches the presenting flop. Its compare in that cycle still
  // squashes it, now as presented.
  assign head_valid = head_valid_view[queue_head];
  assign head_dead = head_squashed_view[queue_head] || head_match_view[queue_head];
  assign update_valid = head_valid && !head_dead && slot_free && !presenting;
  assign queue_drop = head_valid && head_dead && slot_free && !presenting;
  assign queue_pop = presenting || queue_drop;
  assign update_hash = head_hash_view[queue_head];
  assign update_old = head_old_view[queue_head];
  assign update_new = head_new_view[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presenting <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      presenting <= update_valid && update_ready;
      if (read2_valid) begin
        queue_tail <= queue_tail == QUEUE_BITS'(QUEUE - 1) ? '0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head == QUEUE_BITS'(QUEUE - 1) ? '0 : queue_head + 1'b1;
      end
    end
  end

  // window slots

  logic [SLOTS-1:0]     slot_valid;
  logic [SLOTS-1:0]     slot_presented;
  logic [SLOTS-1:0]     slot_answered;
  logic [SLOTS-1:0]     slot_squashed;
  logic [SLOTS-1:0]     slot_failed;
  logic [SLOTS-1:0]     slot_match;
  logic [SLOTS-1:0]     slot_load;
  logic [SLOTS-1:0]     awaiting;
  logic [SLOTS-1:0]     upper;
  logic [SLOTS-1:0]     answer_select;
  logic [63:0]          slot_hash [SLOTS];
  logic [30:0]          slot_new [SLOTS];
  logic [12:0]          slot_length [SLOTS];
  logic [SLOT_BITS-1:0] alloc_pointer;
  logic [SLOT_BITS-1:0] retire_pointer;
  logic [SLOT_SPAN-1:0] valid_view;
  logic [SLOT_SPAN-1:0] presented_view;
  logic [SLOT_SPAN-1:0] answered_view;
  logic [SLOT_SPAN-1:0] squashed_view;
  logic [SLOT_SPAN-1:0] failed_view;
  logic [30:0]          new_view [SLOT_SPAN];
  logic [12:0]          length_view [SLOT_SPAN];
  logic                 retire_done;
  logic                 retire_dead;
  logic                 retire;
  logic                 log_room;

  // Reads at the pointers
  // As with the queue, the slots are read through views padded to the
  // pointers' range with zero entries. The pointers never reach them.
  for (genvar slot = 0; slot < SLOT_SPAN; slot++) begin : g_slot_view
    if (slot < SLOTS) begin : g_slot
      assign valid_view[slot] = slot_valid[slot];
      assign presented_view[slot] = slot_presented[slot];
      assign answered_view[slot] = slot_answered[slot];
      assign squashed_view[slot] = slot_squashed[slot];
      assign failed_view[slot] = slot_failed[slot];
      assign new_view[slot] = slot_new[slot];
      assign length_view[slot] = slot_length[slot];
    end else begin : g_padding
      assign valid_view[slot] = 1'b0;
      assign presented_view[slot] = 1'b0;
      assign answered_view[slot] = 1'b0;
      assign squashed_view[slot] = 1'b0;
      assign failed_view[slot] = 1'b0;
      assign new_view[slot] = '0;
      assign length_view[slot] = '0;
    end
  end

  assign slot_free = !valid_view[alloc_pointer];

  // Responses pair with the oldest presented slot that has no answer yet,
  // counted from the retire pointer. Dropped slots and answered slots that
  // wait for the log are skipped.
  assign awaiting = slot_valid & slot_presented & ~slot_answered;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      upper[slot] = slot >= retire_pointer;
    end
  end

  assign answer_select = |(awaiting & upper) ? first_set(awaiting & upper) : first_set(awaiting);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        gated_clk;
    logic        answer;
    logic [63:0] hash;
    logic [30:0] new_location;
    logic [12:0] length;

    // A response taken in this cycle came back before the squash edge, so
    // it keeps the slot out of the compare.
    assign answer = update_response_valid && answer_select[slot];
    assign slot_match[slot] = notice_valid && slot_valid[slot] && !slot_squashed[slot]
                              && !slot_answered[slot] && !answer
                              && slot_hash[slot] == notice_hash[slot / 4];

    // The slot at the allocation pointer copies the queue head while it is
    // free, so that presentation itself only sets the state bits.
    assign slot_load[slot] = alloc_pointer == slot && !slot_valid[slot] && head_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_presented[slot] <= 1'b0;
        slot_answered[slot] <= 1'b0;
        slot_squashed[slot] <= 1'b0;
        slot_failed[slot] <= 1'b0;
      end else if (queue_pop && alloc_pointer == slot) begin
        slot_valid[slot] <= 1'b1;
        slot_presented[slot] <= presenting;
        slot_answered[slot] <= 1'b0;
        slot_squashed[slot] <= head_dead;
        slot_failed[slot] <= 1'b0;
      end else if (retire && retire_pointer == slot) begin
        // The other state bits are set anew when the slot is next taken.
        slot_valid[slot] <= 1'b0;
      end else begin
        if (slot_match[slot]) begin
          slot_squashed[slot] <= 1'b1;
        end
        if (answer) begin
          slot_answered[slot] <= 1'b1;
          slot_failed[slot] <= update_response_result != 2'd0;
        end
      end
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      hash <= update_hash;
      new_location <= update_new;
      length <= head_length_view[queue_head];
    end

    assign slot_hash[slot] = hash;
    assign slot_new[slot] = new_location;
    assign slot_length[slot] = length;
  end

  // In-order retirement; a dead copy waits here while the log is full.
  assign retire_done = valid_view[retire_pointer]
                       && (answered_view[retire_pointer]
                           || (squashed_view[retire_pointer] && !presented_view[retire_pointer]));
  assign retire_dead = squashed_view[retire_pointer] || failed_view[retire_pointer];
  assign retire = retire_done && (!retire_dead || log_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      retire_pointer <= '0;
      update_ok <= 1'b0;
      update_failed <= 1'b0;
      update_squashed <= 1'b0;
    end else begin
      if (queue_pop) begin
        alloc_pointer <= alloc_pointer == SLOT_BITS'(SLOTS - 1) ? '0 : alloc_pointer + 1'b1;
      end
      if (retire) begin
        retire_pointer <= retire_pointer == SLOT_BITS'(SLOTS - 1) ? '0 : retire_pointer + 1'b1;
      end
      update_ok <= retire && !retire_dead;
      update_failed <= retire && failed_view[retire_pointer] && !squashed_view[retire_pointer];
      update_squashed <= retire && squashed_view[retire_pointer];
    end
  end

  // dead-copy log

  logic [30:0] log_entry_location [LOG];
  logic [12:0] log_entry_length [LOG];
  logic [3:0]  log_write_pointer;
  logic [3:0]  log_read_pointer;
  logic        log_push;
  logic        log_remove;
  logic [3:0]  log_head_next;
  logic [4:0]  log_count_next;
  logic        log_head_written;
  logic [30:0] log_head_location;
  logic [12:0] log_head_length;

  assign log_room = log_count != 5'(LOG);
  assign log_push = retire && retire_dead;
  assign log_remove = log_pop && log_count != 5'd0;
  assign log_count_next = log_count + 5'(log_push) - 5'(log_remove);
  assign log_head_next = log_read_pointer + 4'(log_remove);

  // The free entry at the write pointer copies the oldest slot while that
  // slot is valid, and a push only moves the pointer on. This keeps the
  // retire decision off the clock-gate enables.
  for (genvar entry = 0; entry < LOG; entry++) begin : g_log
    logic        gated_clk;
    logic [30:0] location;
    logic [12:0] length;

    clock_gate u_log_gate (
      .clk         (clk),
      .enable      (log_write_pointer == entry && log_room && valid_view[retire_pointer]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      location <= new_view[retire_pointer];
      length <= length_view[retire_pointer];
    end

    assign log_entry_location[entry] = location;
    assign log_entry_length[entry] = length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_write_pointer <= 4'd0;
      log_read_pointer <= 4'd0;
      log_count <= 5'd0;
    end else begin
      if (log_push) begin
        log_write_pointer <= log_write_pointer + 4'd1;
      end
      if (log_remove) begin
        log_read_pointer <= log_read_pointer + 4'd1;
      end
      log_count <= log_count_next;
    end
  end

  // oldest entry, registered
  // The registers take the oldest entry that the log holds after each edge,
  // so a register read sees the log of its own cycle while the 16-way select
  // stays on this side of the long path to the register file.
  assign log_head_written = log_write_pointer == log_head_next && log_room && valid_view[retire_pointer];
  assign log_head_location = log_head_written ? new_view[retire_pointer] : log_entry_location[log_head_next];
  assign log_head_length = log_head_written ? length_view[retire_pointer] : log_entry_length[log_head_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_location <= 31'd0;
      log_length <= 13'd0;
    end else begin
      log_location <= log_count_next != 5'd0 ? log_head_location : 31'd0;
      log_length <= log_count_next != 5'd0 ? log_head_length : 13'd0;
    end
  end

  assign update_busy = write_pointer != read_pointer || read1_valid || read2_valid || |queue_valid
                       || |slot_valid || |tag_busy;

  // checks

  assert property (@(posedge clk) disable iff (!rst_n)
    table_write |-> tag_state[relocation_tag] == TAG_OPEN
                    || (page_open && open_tag == relocation_tag));

  assert property (@(posedge clk) disable iff (!rst_n)
    page_close |-> tag_state[close_tag] == TAG_OPEN || (page_open && open_tag == close_tag));

  assert property (@(posedge clk) disable iff (!rst_n)
    page_open |-> tag_state[open_tag] == TAG_FREE);

  assert property (@(posedge clk) disable iff (!rst_n)
    read2_valid |-> !head_valid_view[queue_tail]);

  // The padding entries of the read views are never selected. These two
  // have no condition to hold them off while the pointers are still unknown
  // at power-up, so they wait for a known reset.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_head < QUEUE_BITS'(QUEUE) && queue_tail < QUEUE_BITS'(QUEUE));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    32'(alloc_pointer) < SLOTS && 32'(retire_pointer) < SLOTS);

  assert property (@(posedge clk) disable iff (!rst_n)
    head_confirmed |-> tag_state[head_tag] == TAG_CONFIRMED && head_end == tag_end[head_tag]);

  assert property (@(posedge clk) disable iff (!rst_n)
    tag_state[head_tag] == TAG_CONFIRMED |-> head_confirmed);

  assert property (@(posedge clk) disable iff (!rst_n)
    update_response_valid |-> |awaiting);

  assert property (@(posedge clk) disable iff (!rst_n)
    log_count != 5'd0 |-> log_location == log_entry_location[log_read_pointer]
                          && log_length == log_entry_length[log_read_pointer]);

  assert property (@(posedge clk) disable iff (!rst_n)
    log_count == 5'd0 |-> log_location == 31'd0 && log_length == 13'd0);

  assert property (@(posedge clk) disable iff (!rst_n)
    presenting |-> slot_free && head_valid);

endmodule
