// Repacker: live records from the ingest buffer into the open output page
// We plan one descriptor at a time. A live record that lies right behind the
// record before it, in the victim page and in the output page, extends that
// record's read run, so back-to-back records stream as one run; any other
// record starts a new run. The issue stage turns runs and page closes into
// operations, one a cycle, kept in a small buffer until the consume stage has
// taken them. The consume stage rotates each beat into its output lanes,
// merges it into the beat being built and takes each record's key hash as it
// passes. An operation that the consume stage cannot take is issued again,
// together with every operation behind it.
module gc_repacker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         descriptor_valid,
  output logic         descriptor_ready,
  input  logic         descriptor_end,
  input  logic [11:0]  descriptor_offset,
  input  logic [12:0]  descriptor_length,
  input  logic         descriptor_victim,
  input  logic         descriptor_live,
  input  logic [18:0]  victim_page0,
  input  logic [18:0]  victim_page1,

  input  logic [1:0]   half_full,
  output logic [1:0]   half_release,
  output logic         buffer_read,
  output logic [8:0]   buffer_read_beat,
  input  logic [255:0] buffer_read_data,

  input  logic [15:0]  tag_busy,
  output logic         page_open,
  output logic [3:0]   open_tag,
  output logic         output_write_valid,
  input  logic         output_write_ready,
  output logic [8:0]   output_write_beat,
  output logic [255:0] output_write_data,
  output logic         page_close,
  output logic [3:0]   close_tag,
  output logic [9:0]   close_beats,

  output logic         relocation_valid,
  input  logic         relocation_ready,
  output logic [63:0]  relocation_hash,
  output logic [18:0]  relocation_page,
  output logic [11:0]  relocation_old_offset,
  output logic [11:0]  relocation_new_offset,
  output logic [12:0]  relocation_length,
  output logic [3:0]   relocation_tag,
  input  logic         table_full,

  input  logic         flush_request,
  output logic         flush_done,
  input  logic         upstream_idle,
  output logic         repacker_busy
);

  // descriptor queue
  logic [27:0] queue_entry [2];
  logic        queue_write_pointer;
  logic        queue_read_pointer;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  logic [27:0] head;
  logic        head_valid;
  logic [11:0] head_offset;
  logic [12:0] head_length;
  logic        head_victim;
  logic        head_live;
  logic        head_end;

  // planning state
  logic        page_is_open;
  logic [3:0]  page_tag;
  logic [12:0] plan_fill;
  logic [8:0]  plan_count;
  logic        page_has_entries;
  logic        half_a_requested;
  logic        flush_acknowledged;

  // read run
  logic        run_active;
  logic [8:0]  run_beat;
  logic [8:0]  run_last_beat;
  logic [2:0]  run_first_lane;
  logic [2:0]  run_last_lane;
  logic [2:0]  run_shift;
  logic        run_victim;
  logic        close_pending;
  logic [3:0]  close_pending_tag;
  logic        close_in_flight;

  // operation buffer and read pipeline
  logic [18:0] operation [4];
  logic [2:0]  operation_head;
  logic [2:0]  operation_next;
  logic [2:0]  operation_tail;
  logic [2:0]  operation_count;
  logic        read_stage0;
  logic        read_stage1;
  logic        read_stage2;

  // halves
  logic [1:0]  release_request;
  logic [1:0]  released;
  logic [1:0]  half_victim;
  logic [1:0]  release_fire;

  // relocation queue
  logic [11:0] slot_old_offset [4];
  logic [11:0] slot_new_offset [4];
  logic [12:0] slot_length [4];
  logic [18:0] slot_page [4];
  logic [3:0]  slot_tag [4];
  logic [63:0] slot_hash [4];
  logic [2:0]  slot_head;
  logic [2:0]  slot_capture;
  logic [2:0]  slot_tail;
  logic [2:0]  slot_count;
  logic        slot_push;
  logic        slot_pop;

  // consume stage
  logic         consume_is_close;
  logic [3:0]   consume_tag;
  logic [12:0]  fill;
  logic [3:0]   fill_tag;
  logic [255:0] assembly;
  logic         beat_valid;
  logic [8:0]   beat_number;
  logic [255:0] beat_data;

  // descriptor queue

  assign descriptor_ready = queue_count != 2'd2;
  assign queue_push = descriptor_valid && descriptor_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write_pointer] <= {descriptor_end, descriptor_live, descriptor_victim,
                                           descriptor_length, descriptor_offset};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (queue_pop) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  assign head = queue_entry[queue_read_pointer];
  assign head_valid = queue_count != 2'd0;
  assign head_offset = head[11:0];
  assign head_length = head[24:12];
  assign head_victim = head[25];
  assign head_live = head[26];
  assign head_end = head[27];

  // record geometry
  logic [11:0] head_last_word;
  logic [13:0] fill_sum;
  logic        head_fits;
  logic        head_fills_page;
  logic [2:0]  head_shift;
  logic [12:0] run_next_word;
  logic        head_contiguous;

  assign head_last_word = head_offset + head_length[11:0] - 12'd1;
  assign fill_sum = {1'b0, plan_fill} + {1'b0, head_length};
  assign head_fits = fill_sum <= 14'd4096;
  assign head_fills_page = fill_sum == 14'd4096;
  assign head_shift = plan_fill[2:0] - head_offset[2:0];
  assign run_next_word = {1'b0, run_last_beat, run_last_lane} + 13'd1;
  assign head_contiguous = run_next_word == {1'b0, head_offset};

  // issue stage
  logic        replaying;
  logic        operation_room;
  logic        run_readable;
  logic        fresh_read;
  logic        fresh_close;
  logic        issue;
  logic        issue_last;
  logic [18:0] fresh_operation;
  logic        issue_close;
  logic [8:0]  issue_beat;
  logic        consume_accept;
  logic        consume_reject;

  assign replaying = operation_next != operation_tail;
  assign operation_count = operation_tail - operation_head;
  assign operation_room = operation_count != 3'd4;
  assign run_readable = half_full[run_beat[8]] && !released[run_beat[8]]
                        && half_victim[run_beat[8]] == run_victim;
  assign fresh_read = !replaying && operation_room && run_active && run_readable;
  assign fresh_close = !replaying && operation_room && !run_active && close_pending
                       && slot_count == 3'd0;
  assign issue = replaying || fresh_read || fresh_close;
  assign issue_last = fresh_read && run_beat == run_last_beat;

  // An operation is {close, beat or tag, first lane, last lane, shift}.
  always_comb begin
    if (fresh_close) begin
      fresh_operation = {1'b1, 5'd0, close_pending_tag, 9'd0};
    end else if (run_beat == run_last_beat) begin
      fresh_operation = {1'b0, run_beat, run_first_lane, run_last_lane, run_shift};
    end else begin
      fresh_operation = {1'b0, run_beat, run_first_lane, 3'd7, run_shift};
    end
  end

  assign issue_close = replaying ? operation[operation_next[1:0]][18] : fresh_operation[18];
  assign issue_beat = replaying ? operation[operation_next[1:0]][17:9] : fresh_operation[17:9];

  always_ff @(posedge clk) begin
    if (issue && !replaying) begin
      operation[operation_tail[1:0]] <= fresh_operation;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_head <= 3'd0;
      operation_next <= 3'd0;
      operation_tail <= 3'd0;
      read_stage0 <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      buffer_read <= 1'b0;
      buffer_read_beat <= 9'd0;
    end else begin
      if (issue && !replaying) begin
        operation_tail <= operation_tail + 3'd1;
      end
      if (consume_accept) begin
        operation_head <= operation_head + 3'd1;
      end
      if (consume_reject) begin
        operation_next <= operation_head;
      end else if (issue) begin
        operation_next <= operation_next + 3'd1;
      end
      read_stage0 <= issue && !consume_reject;
      read_stage1 <= read_stage0 && !consume_reject;
      read_stage2 <= read_stage1 && !consume_reject;
      buffer_read <= issue && !issue_close && !consume_reject;
      if (issue) begin
        buffer_read_beat <= issue_beat;
      end
    end
  end

  // planning
  logic request_half_a;
  logic take_end;
  logic take_dead;
  logic close_first;
  logic open_new;
  logic extend_ok;
  logic start_ok;
  logic launch;
  logic launch_extend;
  logic launch_start;
  logic close_after;
  logic flush_ready;
  logic flush_close;
  logic flush_finish;
  logic close_now;

  assign request_half_a = head_valid && !head_end && head_offset[11] && !half_a_requested;
  assign take_end = head_valid && head_end && !release_request[1]
                    && (half_a_requested || !release_request[0]);
  assign take_dead = head_valid && !head_end && !head_live && !request_half_a;

  assign close_first = head_valid && !head_end && head_live && !request_half_a && page_is_open
                       && (!head_fits || (table_full && page_has_entries)) && !close_pending;
  assign open_new = head_valid && !head_end && head_live && !request_half_a && !page_is_open
                    && !close_pending && !close_in_flight && !tag_busy[page_tag];

  assign extend_ok = run_active && !close_pending && !issue_last && head_contiguous
                     && head_victim == run_victim;
  assign start_ok = (!run_active || issue_last) && !close_pending;
  assign launch = head_valid && !head_end && head_live && !request_half_a && page_is_open
                  && head_fits && !(table_full && page_has_entries)
                  && slot_count != 3'd4 && (extend_ok || start_ok);
  assign launch_extend = launch && extend_ok;
  assign launch_start = launch && !extend_ok;
  assign close_after = launch && (head_fills_page || plan_count == 9'd255);

  assign flush_ready = flush_request && !flush_acknowledged && upstream_idle && !descriptor_valid
                       && !head_valid && !run_active && !close_pending && !close_in_flight
                       && operation_count == 3'd0 && slot_count == 3'd0 && !beat_valid
                       && release_request == 2'b00;
  assign flush_close = flush_ready && page_is_open;
  assign flush_finish = flush_ready && !page_is_open;

  assign close_now = close_first || close_after || flush_close;
  assign queue_pop = take_end || take_dead || launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_is_open <= 1'b0;
      page_tag <= 4'd0;
      plan_fill <= 13'd0;
      plan_count <= 9'd0;
      page_has_entries <= 1'b0;
      half_a_requested <= 1'b0;
      flush_acknowledged <= 1'b0;
      close_pending <= 1'b0;
      close_pending_tag <= 4'd0;
      close_in_flight <= 1'b0;
      page_open <= 1'b0;
      open_tag <= 4'd0;
      flush_done <= 1'b0;
    end else begin
      page_open <= open_new;
      flush_done <= flush_finish;

      if (open_new) begin
        page_is_open <= 1'b1;
        open_tag <= page_tag;
        plan_fill <= 13'd0;
        plan_count <= 9'd0;
        page_has_entries <= 1'b0;
      end else if (close_now) begin
        page_is_open <= 1'b0;
        page_tag <= page_tag + 4'd1;
      end
      if (launch) begin
        plan_fill <= fill_sum[12:0];
        plan_count <= plan_count + 9'd1;
      end
      if (slot_pop && page_is_open && slot_tag[slot_head[1:0]] == page_tag) begin
        page_has_entries <= 1'b1;
      end

      if (close_now) begin
        close_pending <= 1'b1;
        close_pending_tag <= page_tag;
      end else if (fresh_close) begin
        close_pending <= 1'b0;
      end
      if (fresh_close) begin
        close_in_flight <= 1'b1;
      end else if (consume_accept && consume_is_close) begin
        close_in_flight <= 1'b0;
      end

      if (request_half_a && !release_request[0]) begin
        half_a_requested <= 1'b1;
      end else if (take_end) begin
        half_a_requested <= 1'b0;
      end

      if (flush_finish) begin
        flush_acknowledged <= 1'b1;
      end else if (!flush_request) begin
        flush_acknowledged <= 1'b0;
      end
    end
  end

  // run registers
  logic [2:0] head_last_lane;
  logic [8:0] head_last_beat;

  assign head_last_lane = head_last_word[2:0];
  assign head_last_beat = head_last_word[11:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_beat <= 9'd0;
      run_last_beat <= 9'd0;
      run_first_lane <= 3'd0;
      run_last_lane <= 3'd0;
      run_shift <= 3'd0;
      run_victim <= 1'b0;
    end else if (launch_start) begin
      run_active <= 1'b1;
      run_beat <= head_offset[11:3];
      run_first_lane <= head_offset[2:0];
      run_last_beat <= head_last_beat;
      run_last_lane <= head_last_lane;
      run_shift <= head_shift;
      run_victim <= head_victim;
    end else begin
      if (issue_last) begin
        run_active <= 1'b0;
      end else if (fresh_read) begin
        run_beat <= run_beat + 9'd1;
        run_first_lane <= 3'd0;
      end
      if (launch_extend) begin
        run_last_beat <= head_last_beat;
        run_last_lane <= head_last_lane;
      end
    end
  end

  // half release
  // A half goes back to ingest once the plan has moved past it and no read
  // of it is still waiting in the run or in the operation buffer. A run that
  // crosses from A into B holds B from its start, because the end marker can
  // be planned before the run reaches B. After a release we ignore the half
  // until half_full has fallen, since the next page's end marker can ask for
  // the same half again right away.
  logic [3:0] operation_live;
  logic [1:0] half_in_use;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] age;
      age = 2'(slot) - operation_head[1:0];
      operation_live[slot] = {1'b0, age} < operation_count;
    end
    half_in_use[0] = run_active && !run_beat[8] && run_victim == half_victim[0];
    half_in_use[1] = run_active && run_last_beat[8] && run_victim == half_victim[1];
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (operation_live[slot] && !operation[slot][18] && operation[slot][17] == half[0]) begin
          half_in_use[half] = 1'b1;
        end
      end
    end
  end

  assign release_fire = release_request & half_full & ~released & ~half_in_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_request <= 2'b00;
      released <= 2'b00;
      half_victim <= 2'b00;
      half_release <= 2'b00;
    end else begin
      half_release <= release_fire;
      half_victim <= half_victim ^ release_fire;
      released <= (released | release_fire) & half_full;
      release_request[0] <= (release_request[0] && !release_fire[0])
                            || (request_half_a && !release_request[0])
                            || (take_end && !half_a_requested);
      release_request[1] <= (release_request[1] && !release_fire[1]) || take_end;
    end
  end

  // relocation queue
  assign slot_count = slot_tail - slot_head;
  assign slot_push = launch;
  assign slot_pop = relocation_valid && relocation_ready;

  assign relocation_valid = slot_head != slot_capture;
  assign relocation_hash = slot_hash[slot_head[1:0]];
  assign relocation_page = slot_page[slot_head[1:0]];
  assign relocation_old_offset = slot_old_offset[slot_head[1:0]];
  assign relocation_new_offset = slot_new_offset[slot_head[1:0]];
  assign relocation_length = slot_length[slot_head[1:0]];
  assign relocation_tag = slot_tag[slot_head[1:0]];

  // key hash capture
  // The hash words (record words 1 and 2) of at most two records can pass in
  // one beat, so both the oldest record still without its hash and the one
  // after it are checked against the words of the beat at the consume stage.
  logic         consume_read;
  logic [2:0]   consume_first_lane;
  logic [2:0]   consume_last_lane;
  logic [2:0]   consume_shift;
  logic [3:0]   consume_words;
  logic [31:0]  read_lane [8];
  logic [2:0]   capture_slot [2];
  logic [1:0]   capture_valid;
  logic [1:0]   capture_low;
  logic [1:0]   capture_high;
  logic [31:0]  capture_low_word [2];
  logic [31:0]  capture_high_word [2];
  logic [1:0]   capture_done;
  logic         hash_gated_clock;

  assign consume_is_close = operation[operation_head[1:0]][18];
  assign consume_tag = operation[operation_head[1:0]][12:9];
  assign consume_first_lane = operation[operation_head[1:0]][8:6];
  assign consume_last_lane = operation[operation_head[1:0]][5:3];
  assign consume_shift = operation[operation_head[1:0]][2:0];
  assign consume_read = read_stage2 && !consume_is_close;
  assign consume_words = {1'b0, consume_last_lane} - {1'b0, consume_first_lane} + 4'd1;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      read_lane[lane] = buffer_read_data[32 * lane +: 32];
    end
  end

  always_comb begin
    capture_slot[0] = slot_capture;
    capture_slot[1] = slot_capture + 3'd1;
    capture_valid[0] = slot_capture != slot_tail;
    capture_valid[1] = slot_capture != slot_tail && capture_slot[1] != slot_tail;
    for (int index = 0; index < 2; index++) begin
      logic [11:0] new_offset;
      logic [12:0] distance;
      logic [2:0]  lane;
      new_offset = slot_new_offset[capture_slot[index][1:0]];
      distance = {1'b0, new_offset} + 13'd1 - fill;
      lane = new_offset[2:0] + 3'd1 - consume_shift;
      capture_valid[index] = capture_valid[index] && consume_read
                             && slot_tag[capture_slot[index][1:0]] == fill_tag;
      capture_low[index] = capture_valid[index] && distance < {9'd0, consume_words};
      capture_high[index] = capture_valid[index] && distance + 13'd1 < {9'd0, consume_words};
      capture_low_word[index] = read_lane[lane];
      capture_high_word[index] = read_lane[lane + 3'd1];
    end
    capture_done[0] = capture_high[0];
    capture_done[1] = capture_high[0] && capture_high[1];
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_push || consume_read),
    .test_enable (scan_en),
    .gated_clk   (hash_gated_clock)
  );

  always_ff @(posedge hash_gated_clock) begin
    if (slot_push) begin
      slot_old_offset[slot_tail[1:0]] <= head_offset;
      slot_new_offset[slot_tail[1:0]] <= plan_fill[11:0];
      slot_length[slot_tail[1:0]] <= head_length;
      slot_page[slot_tail[1:0]] <= head_victim ? victim_page1 : victim_page0;
      slot_tag[slot_tail[1:0]] <= page_tag;
    end
    for (int index = 0; index < 2; index++) begin
      if (capture_low[index]) begin
        slot_hash[capture_slot[index][1:0]][31:0] <= capture_low_word[index];
      end
      if (capture_high[index]) begin
        slot_hash[capture_slot[index][1:0]][63:32] <= capture_high_word[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= 3'd0;
      slot_capture <= 3'd0;
      slot_tail <= 3'd0;
    end else begin
      if (slot_push) begin
        slot_tail <= slot_tail + 3'd1;
      end
      if (slot_pop) begin
        slot_head <= slot_head + 3'd1;
      end
      slot_capture <= slot_capture + {2'd0, capture_done[0]} + {2'd0, capture_done[1]};
    end
  end

  // lane rotation and merge
  logic [31:0]  rotated [8];
  logic [255:0] merged;
  logic [255:0] closing_beat;
  logic [2:0]   fill_lane;
  logic         beat_complete;
  logic         consume_close;
  logic         close_partial;
  logic         beat_free;
  logic         beat_load;
  logic         datapath_gated_clock;

  assign fill_lane = fill[2:0];
  assign consume_close = read_stage2 && consume_is_close;
  assign beat_complete = {1'b0, fill_lane} + consume_words > 4'd7;
  assign close_partial = fill_lane != 3'd0;
  assign beat_free = !beat_valid || output_write_ready;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rotated[lane] = read_lane[3'(lane) - consume_shift];
      merged[32 * lane +: 32] = 3'(lane) >= fill_lane ? rotated[lane] : assembly[32 * lane +: 32];
      closing_beat[32 * lane +: 32] = 3'(lane) < fill_lane ? assembly[32 * lane +: 32] : 32'd0;
    end
  end

  assign consume_accept = (consume_read && (!beat_complete || beat_free))
                          || (consume_close && (!close_partial || beat_free));
  assign consume_reject = read_stage2 && !consume_accept;
  assign beat_load = consume_accept && (consume_read ? beat_complete : close_partial);

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (read_stage2),
    .test_enable (scan_en),
    .gated_clk   (datapath_gated_clock)
  );

  always_ff @(posedge datapath_gated_clock) begin
    if (consume_accept && consume_read) begin
      assembly <= beat_complete ? {rotated[7], rotated[6], rotated[5], rotated[4],
                                   rotated[3], rotated[2], rotated[1], rotated[0]} : merged;
    end
    if (beat_load) begin
      beat_data <= consume_read ? merged : closing_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 13'd0;
      fill_tag <= 4'd0;
      beat_valid <= 1'b0;
      beat_number <= 9'd0;
      page_close <= 1'b0;
      close_tag <= 4'd0;
      close_beats <= 10'd0;
    end else begin
      page_close <= consume_accept && consume_close;
      if (beat_load) begin
        beat_valid <= 1'b1;
        beat_number <= fill[11:3];
      end else if (output_write_ready) begin
        beat_valid <= 1'b0;
      end
      if (consume_accept && consume_read) begin
        fill <= fill + {9'd0, consume_words};
      end
      if (consume_accept && consume_close) begin
        fill <= 13'd0;
        fill_tag <= consume_tag + 4'd1;
        close_tag <= consume_tag;
        close_beats <= fill[12:3] + {9'd0, close_partial};
      end
    end
  end

  assign output_write_valid = beat_valid;
  assign output_write_beat = beat_number;
  assign output_write_data = beat_data;

  assign repacker_busy = head_valid || run_active || close_pending || close_in_flight
                         || operation_count != 3'd0 || slot_count != 3'd0 || beat_valid
                         || release_request != 2'b00;

endmodule
