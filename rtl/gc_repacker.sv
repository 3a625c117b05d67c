// Repacker: live records from the ingest buffer into the open output page
// A live record that lies right behind the one before it, in the victim page
// and in the output page, extends that record's read run, so back-to-back
// records stream as one run at a beat a cycle. Runs and page closes become
// operations, which the consume stage rotates into place, merges into the
// output beat and scans for each record's key hash. An operation that the
// consume stage cannot take is issued again, with all those behind it.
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

  input  logic         flush_request,
  output logic         flush_done,
  input  logic         upstream_idle,
  output logic         repacker_busy
);

  // descriptor queue
  logic [39:0] queue_entry [2];
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [11:0] descriptor_last_word;

  logic        head_valid;
  logic [11:0] head_offset;
  logic [11:0] head_last_word;
  logic [12:0] head_length;
  logic        head_victim;
  logic        head_live;
  logic        head_end;

  // planning state
  logic        page_is_open;
  logic [3:0]  page_tag;
  logic [12:0] plan_fill;
  logic [12:0] plan_space;
  logic [8:0]  plan_count;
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
  logic [3:0]  slot_victim;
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
  // The head always sits in entry 0 and the record's last word is added up
  // on the way in, which keeps both out of the planning path.
  assign descriptor_ready = queue_count != 2'd2;
  assign queue_push = descriptor_valid && descriptor_ready;
  assign descriptor_last_word = descriptor_offset + descriptor_length[11:0] - 12'd1;

  always_ff @(posedge clk) begin
    if (queue_push && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop))) begin
      queue_entry[0] <= {descriptor_last_word, descriptor_end, descriptor_live, descriptor_victim,
                         descriptor_length, descriptor_offset};
    end else if (queue_pop) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (queue_push) begin
      queue_entry[1] <= {descriptor_last_word, descriptor_end, descriptor_live, descriptor_victim,
                         descriptor_length, descriptor_offset};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  assign head_valid = queue_count != 2'd0;
  assign head_offset = queue_entry[0][11:0];
  assign head_length = queue_entry[0][24:12];
  assign head_victim = queue_entry[0][25];
  assign head_live = queue_entry[0][26];
  assign head_end = queue_entry[0][27];
  assign head_last_word = queue_entry[0][39:28];

  // record geometry
  logic        head_fits;
  logic        head_fills_page;
  logic [2:0]  head_shift;
  logic [12:0] run_next_word;
  logic        head_contiguous;

  assign head_fits = head_length <= plan_space;
  assign head_fills_page = head_length == plan_space;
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
                       && !head_fits && !close_pending;
  assign open_new = head_valid && !head_end && head_live && !request_half_a && !page_is_open
                    && !close_pending && !close_in_flight && !tag_busy[page_tag];

  assign extend_ok = run_active && !close_pending && !issue_last && head_contiguous
                     && head_victim == run_victim;
  assign start_ok = (!run_active || issue_last) && !close_pending;
  assign launch = head_valid && !head_end && head_live && !request_half_a && page_is_open
                  && head_fits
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
      plan_space <= 13'd4096;
      plan_count <= 9'd0;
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
        plan_space <= 13'd4096;
        plan_count <= 9'd0;
        end else if (close_now) begin
        page_is_open <= 1'b0;
        page_tag <= page_tag + 4'd1;
      end
      if (launch) begin
        plan_fill <= plan_fill + head_length;
        plan_space <= plan_space - head_length;
        plan_count <= plan_count + 9'd1;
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
  // A half goes back once the plan has passed it and no read of it waits in
  // the run or the operation buffer. A run crossing from A into B holds B
  // from its start, since the end marker can be planned first. Half A is
  // also held while a relocation of the page before waits, because the next
  // page in A overwrites that page's victim page number. A released half is
  // ignored until half_full falls, since the next page can ask for it at once.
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
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] age;
      age = 2'(slot) - slot_head[1:0];
      if ({1'b0, age} < slot_count && slot_victim[slot] != half_victim[0]) begin
        half_in_use[0] = 1'b1;
      end
    end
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
  assign relocation_page = slot_victim[slot_head[1:0]] ? victim_page1 : victim_page0;
  assign relocation_old_offset = slot_old_offset[slot_head[1:0]];
  assign relocation_new_offset = slot_new_offset[slot_head[1:0]];
  assign relocation_length = slot_length[slot_head[1:0]];
  assign relocation_tag = slot_tag[slot_head[1:0]];

  // key hash capture
  // Words 1 and 2 of the oldest record still without its hash are taken when
  // they pass the consume stage. Only records of 7 or 8 words can put the hash
  // words of the next record into the same beat; the stage then takes the
  // first hash and turns the beat away, and the hash of the next record is
  // taken when the beat comes round again.
  logic         consume_read;
  logic [2:0]   consume_first_lane;
  logic [2:0]   consume_last_lane;
  logic [2:0]   consume_shift;
  logic [3:0]   consume_words;
  logic [31:0]  read_lane [8];
  logic [2:0]   next_slot;
  logic [11:0]  capture_offset;
  logic [12:0]  capture_length;
  logic [12:0]  capture_distance;
  logic [4:0]   next_distance;
  logic [2:0]   capture_lane;
  logic         capture_valid;
  logic         capture_low;
  logic         capture_high;
  logic         capture_collision;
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

  assign next_slot = slot_capture + 3'd1;
  assign capture_offset = slot_new_offset[slot_capture[1:0]];
  assign capture_distance = {1'b0, capture_offset} + 13'd1 - fill;
  assign capture_length = slot_length[slot_capture[1:0]];
  assign next_distance = capture_distance[4:0] + {1'b0, capture_length[3:0]};
  assign capture_lane = capture_offset[2:0] + 3'd1 - consume_shift;
  assign capture_valid = consume_read && slot_capture != slot_tail
                         && slot_tag[slot_capture[1:0]] == fill_tag;
  assign capture_low = capture_valid && capture_distance < {9'd0, consume_words};
  assign capture_high = capture_valid && capture_distance + 13'd1 < {9'd0, consume_words};
  // With word 2 in the beat, word 1 of the next record lies the record's
  // length further on, which only a record of 8 words or less can bring
  // into the same beat.
  assign capture_collision = capture_high && capture_length <= 13'd8
                             && next_distance < {1'b0, consume_words};

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (head_valid || consume_read),
    .test_enable (scan_en),
    .gated_clk   (hash_gated_clock)
  );

  always_ff @(posedge hash_gated_clock) begin
    if (slot_push) begin
      slot_old_offset[slot_tail[1:0]] <= head_offset;
      slot_new_offset[slot_tail[1:0]] <= plan_fill[11:0];
      slot_length[slot_tail[1:0]] <= head_length;
      slot_tag[slot_tail[1:0]] <= page_tag;
    end
    if (capture_low) begin
      slot_hash[slot_capture[1:0]][31:0] <= read_lane[capture_lane];
    end
    if (capture_high) begin
      slot_hash[slot_capture[1:0]][63:32] <= read_lane[capture_lane + 3'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= 3'd0;
      slot_capture <= 3'd0;
      slot_tail <= 3'd0;
      slot_victim <= 4'd0;
    end else begin
      if (slot_push) begin
        slot_tail <= slot_tail + 3'd1;
        slot_victim[slot_tail[1:0]] <= head_victim;
      end
      if (slot_pop) begin
        slot_head <= slot_head + 3'd1;
      end
      if (capture_high) begin
        slot_capture <= next_slot;
      end
    end
  end

  // lane rotation and merge
  logic [31:0]  rotated [8];
  logic [255:0] merged;
  logic [7:0]   take_rotated;
  logic [7:0]   take_assembly;
  logic [7:0]   load_assembly;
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

  // A close takes no lanes from the read data, so the same merge gives the
  // partly filled last beat with zeros above the fill.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rotated[lane] = read_lane[3'(lane) - consume_shift];
      take_rotated[lane] = 3'(lane) >= fill_lane && consume_read;
      take_assembly[lane] = 3'(lane) < fill_lane;
      load_assembly[lane] = 3'(lane) >= fill_lane || beat_complete;
      merged[32 * lane +: 32] = ({32{take_rotated[lane]}} & rotated[lane])
                                | ({32{take_assembly[lane]}} & assembly[32 * lane +: 32]);
    end
  end

  assign consume_accept = (consume_read && (!beat_complete || beat_free) && !capture_collision)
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
    for (int lane = 0; lane < 8; lane++) begin
      if (consume_accept && consume_read && load_assembly[lane]) begin
        assembly[32 * lane +: 32] <= rotated[lane];
      end
    end
    if (beat_load) begin
      beat_data <= merged;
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
