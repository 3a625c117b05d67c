// Record parser
// We walk each page from word 0 and decode every record header at the head of
// a small beat queue, then pass the record through the 256-bit aligner and the
// CRC32C tree at one aligned beat per cycle. A record is aligned to the end of
// its last aligned beat, so the lanes in front of its first word are zero and
// the CRC starts from a constant chosen by the record length modulo eight. A
// good record leaves as one descriptor once its CRC is known, and every page
// ends with exactly one end marker.
module gc_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [255:0] word_data,
  input  logic [8:0]   word_beat,
  input  logic         word_victim,
  output logic         record_valid,
  input  logic         record_ready,
  output logic         record_end,
  output logic [11:0]  record_offset,
  output logic [12:0]  record_length,
  output logic         record_victim,
  output logic [63:0]  record_hash,
  output logic         crc_error,
  output logic         malformed,
  output logic         record_good,
  output logic         parser_busy
);

  localparam logic [31:0] POLY = 32'h82F63B78;
  localparam logic [12:0] PAGE_WORDS = 13'd4096;
  localparam logic [12:0] LAST_START = 13'd4089;

  // CRC32C matrices
  function automatic logic [31:0] zero_advance(input logic [31:0] state, input int bits);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < bits; i++) begin
      value = value[0] ? ((value >> 1) ^ POLY) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [31:0][255:0] data_rows();
    logic [31:0][255:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 256; j++) begin
      column = zero_advance(POLY, 255 - j);
      for (int k = 0; k < 32; k++) begin
        rows[k][j] = column[k];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0][31:0] state_rows();
    logic [31:0][31:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = zero_advance(32'h1 << j, 256);
      for (int k = 0; k < 32; k++) begin
        rows[k][j] = column[k];
      end
    end
    return rows;
  endfunction

  // The start value for a record whose last aligned beat holds n words is the
  // initial value advanced over 4n zero bytes: the 32 - 4n zero bytes in front
  // of the record and one whole beat cancel out.
  function automatic logic [7:0][31:0] start_values();
    logic [7:0][31:0] values;
    for (int n = 0; n < 8; n++) begin
      values[n] = zero_advance(32'hFFFFFFFF, (n == 0) ? 256 : 32 * n);
    end
    return values;
  endfunction

  localparam logic [31:0][255:0] DATA_ROW = data_rows();
  localparam logic [31:0][31:0] STATE_ROW = state_rows();
  localparam logic [7:0][31:0] START_VALUE = start_values();

  typedef enum logic [1:0] {
    WALK_HEADER,
    WALK_BODY,
    WALK_SKIP
  } walk_state_t;

  // beat queue and window
  logic [255:0] window_low;
  logic         window_low_last;
  logic [255:0] queue_head;
  logic         queue_head_valid;
  logic         queue_head_last;
  logic         queue_head_victim;
  logic [255:0] queue_next;
  logic         queue_next_valid;
  logic         queue_next_last;
  logic         queue_next_victim;
  logic         push;
  logic         pop;
  logic         new_page;

  // walker
  walk_state_t  walk_state;
  walk_state_t  walk_state_next;
  logic [2:0]   lane;
  logic [2:0]   lane_next;
  logic [12:0]  position;
  logic [12:0]  position_next;
  logic [11:0]  record_start;
  logic [31:0]  header_word;
  logic [2:0]   record_n;
  logic         first_beat;
  logic         second_beat;
  logic         final_beat;
  logic [8:0]   beats_left;
  logic         page_victim;
  logic         advance;
  logic         decode;
  logic         start_record;
  logic         emit_beat;

  // header at the queue head
  logic [31:0]  header;
  // The two low bits of each sum only carry into the word count.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]   low_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   header_n;
  logic [3:0]   header_lane_sum;
  logic         header_zero;
  logic         header_short;
  logic         header_advance;
  logic         header_overrun;
  logic [12:0]  decode_position;

  // whole record length, a cycle after the decode
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]  length_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  record_words;
  logic [16:0]  record_stop;
  logic         record_overrun;
  logic [12:0]  beats_after;

  // aligner
  logic [15:0][31:0] window_words;
  logic [7:0][31:0]  aligned;
  logic [7:0]        zero_lane;
  logic [2:0]        crc_word_lane;
  logic              crc_word_here;

  // item into the CRC stage
  logic         item_valid;
  logic         item_beat;
  logic         item_end;
  logic         item_malformed;
  logic         item_victim;

  logic         beat_valid;
  logic         beat_data_valid;
  logic         beat_first;
  logic         beat_second;
  logic         beat_final;
  logic [2:0]   beat_n;
  logic [7:0]   beat_zero_lane;
  logic [255:0] beat_data;
  logic [11:0]  beat_offset;
  logic [12:0]  beat_length;
  logic         beat_victim;
  logic         beat_end;
  logic         beat_malformed;

  // CRC stage
  logic [255:0] crc_input;
  logic [31:0]  crc_data_term;
  logic [31:0]  crc_state_term;
  logic [31:0]  crc_state;
  logic [2:0]   hash_low_lane;
  logic [2:0]   hash_high_lane;
  logic [2:0]   stored_lane;
  logic         hash_low_here;
  logic         hash_high_here;
  logic         stored_here;
  logic         result_valid;
  logic         result_record;
  logic         result_end;
  logic         result_malformed;
  logic [11:0]  result_offset;
  logic [12:0]  result_length;
  logic         result_victim;
  logic [31:0]  result_hash_low;
  logic [31:0]  result_hash_high;
  logic [31:0]  result_stored;
  logic         crc_load;
  logic         crc_match;

  // gated clocks
  logic         next_clk;
  logic         beat_clk;
  logic         crc_clk;
  logic         hash_low_clk;
  logic         hash_high_clk;
  logic         stored_clk;
  logic         meta_clk;
  logic         out_clk;

  // output register
  logic         out_record;
  logic         out_end;
  logic         output_free;
  logic         take;
  logic         stall;

  // Beat queue
  // word_ready is a copy of the queue's free slot in its own flip-flop, so
  // that the ingest buffer's write enable never waits for the header decode.
  assign push = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_valid <= 1'b0;
      queue_next_valid <= 1'b0;
      word_ready <= 1'b0;
      window_low_last <= 1'b0;
    end else begin
      word_ready <= pop || !(queue_next_valid || (push && queue_head_valid));
      if (pop) begin
        queue_head_valid <= queue_next_valid || push;
      end else if (!queue_head_valid) begin
        queue_head_valid <= push;
      end
      if (pop) begin
        queue_next_valid <= 1'b0;
      end else if (push && queue_head_valid) begin
        queue_next_valid <= 1'b1;
      end
      if (new_page) begin
        window_low_last <= 1'b0;
      end else if (pop) begin
        window_low_last <= queue_head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      window_low <= queue_head;
    end
    if (pop || !queue_head_valid) begin
      queue_head <= queue_next_valid ? queue_next : word_data;
      queue_head_last <= queue_next_valid ? queue_next_last : (word_beat == 9'd511);
      queue_head_victim <= queue_next_valid ? queue_next_victim : word_victim;
    end
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    queue_next <= word_data;
    queue_next_last <= word_beat == 9'd511;
    queue_next_victim <= word_victim;
  end

  // Header decode
  // Only the low five bits of each length decide the lane count of the last
  // aligned beat and whether the record fits one beat; the full sum waits a
  // cycle so that this loop stays short.
  assign window_words = {queue_head, window_low};
  assign header = window_words[{1'b1, lane}];
  assign low_sum = header[4:0] + header[20:16] + 5'd3;
  assign header_n = 3'd6 + low_sum[4:2];
  assign header_lane_sum = {1'b0, lane} + {1'b0, header_n};
  assign header_zero = header == 32'd0;
  assign header_short = (header[15:4] == 12'd0) && (header[31:20] == 12'd0) && ({1'b0, header[3:0]} + {1'b0, header[19:16]} <= 5'd8);
  assign header_advance = (header_n == 3'd0) || header_lane_sum[3];
  assign decode_position = new_page ? 13'd0 : position;
  assign header_overrun = header_short && (header_n == 3'd0) && (decode_position == LAST_START);

  // Whole record length
  assign length_sum = {2'b0, header_word[15:0]} + {2'b0, header_word[31:16]} + 18'd27;
  assign record_words = length_sum[17:2];
  assign record_stop = {5'd0, record_start} + {1'b0, record_words};
  assign record_overrun = record_stop > {4'd0, PAGE_WORDS};
  assign beats_after = record_words[15:3] - {12'd0, record_words[2:0] == 3'd0};

  // Walk
  assign advance = !stall;

  always_comb begin
    walk_state_next = walk_state;
    lane_next = lane;
    position_next = position;
    pop = 1'b0;
    new_page = 1'b0;
    decode = 1'b0;
    emit_beat = 1'b0;
    item_valid = 1'b0;
    item_beat = 1'b0;
    item_end = 1'b0;
    item_malformed = 1'b0;
    item_victim = page_victim;
    start_record = 1'b0;

    if (advance) begin
      case (walk_state)
        WALK_HEADER: begin
          decode = queue_head_valid;
        end

        WALK_BODY: begin
          if (!final_beat) begin
            // A first beat whose low half is the page's last beat belongs to
            // a record that runs past the page, so it must not wait for the
            // next page.
            if (queue_head_valid || (first_beat && window_low_last)) begin
              item_valid = 1'b1;
              pop = !(first_beat && window_low_last);
              if (first_beat && record_overrun) begin
                item_end = 1'b1;
                item_malformed = 1'b1;
                walk_state_next = WALK_SKIP;
              end else begin
                item_beat = 1'b1;
                emit_beat = 1'b1;
                if (first_beat) begin
                  position_next = record_stop[12:0];
                end
              end
            end
          end else if ((lane == 3'd0) || queue_head_valid) begin
            item_valid = 1'b1;
            item_beat = 1'b1;
            emit_beat = 1'b1;
            if (position == PAGE_WORDS) begin
              item_end = 1'b1;
              new_page = 1'b1;
              walk_state_next = WALK_HEADER;
              lane_next = 3'd0;
              position_next = 13'd0;
              decode = queue_head_valid && !header_zero;
            end else if (position > LAST_START) begin
              item_end = 1'b1;
              walk_state_next = WALK_SKIP;
            end else begin
              decode = queue_head_valid;
              if (!queue_head_valid) begin
                walk_state_next = WALK_HEADER;
              end
            end
          end
        end

        default: begin
          if (window_low_last) begin
            new_page = 1'b1;
          end else if (queue_head_valid) begin
            pop = 1'b1;
            new_page = queue_head_last;
          end
          if (new_page) begin
            walk_state_next = WALK_HEADER;
            lane_next = 3'd0;
            position_next = 13'd0;
          end
        end
      endcase

      // A terminator or a short record past the page end closes the page. In
      // the body state the end marker rides on the final beat.
      if (decode) begin
        if (header_zero || header_overrun) begin
          item_valid = 1'b1;
          item_end = 1'b1;
          item_malformed = header_overrun;
          if (walk_state == WALK_HEADER) begin
            item_victim = queue_head_victim;
          end
          walk_state_next = WALK_SKIP;
        end else begin
          start_record = 1'b1;
          pop = header_advance;
          walk_state_next = WALK_BODY;
          lane_next = header_lane_sum[2:0];
          if (header_short) begin
            position_next = decode_position + ((header_n == 3'd0) ? 13'd8 : 13'd7);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_HEADER;
      lane <= 3'd0;
      position <= 13'd0;
      first_beat <= 1'b0;
      second_beat <= 1'b0;
      final_beat <= 1'b0;
      page_victim <= 1'b0;
    end else begin
      walk_state <= walk_state_next;
      lane <= lane_next;
      position <= position_next;
      if (start_record) begin
        first_beat <= 1'b1;
        second_beat <= 1'b0;
        final_beat <= header_short;
        page_victim <= queue_head_victim;
      end else if (emit_beat) begin
        first_beat <= 1'b0;
        second_beat <= first_beat;
        final_beat <= first_beat ? (beats_after == 13'd1) : (beats_left == 9'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_record) begin
      record_start <= decode_position[11:0];
      header_word <= header;
      record_n <= header_n;
    end
    if (emit_beat) begin
      beats_left <= first_beat ? (beats_after[8:0] - 9'd1) : (beats_left - 9'd1);
    end
  end

  // Aligner
  // The aligned beat is the window shifted down by the lane of the next
  // header, so the record's last word sits in lane 7 of its last beat. On the
  // first beat the lanes in front of the record are cleared.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      aligned[i] = window_words[{1'b0, lane} + 4'(i)];
      if (first_beat && (record_n != 3'd0) && ({1'b0, record_n} + i[3:0] < 4'd8)) begin
        aligned[i] = 32'd0;
      end
    end
  end

  // stored CRC word, cleared before the CRC tree
  assign crc_word_lane = 3'd5 - record_n;
  assign crc_word_here = first_beat ? ((record_n == 3'd0) || (record_n >= 3'd6)) : (second_beat && (record_n != 3'd0) && (record_n <= 3'd5));

  always_comb begin
    zero_lane = 8'd0;
    zero_lane[crc_word_lane] = crc_word_here;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= item_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_valid <= item_beat;
    beat_first <= first_beat;
    beat_second <= second_beat;
    beat_final <= final_beat;
    beat_n <= record_n;
    beat_zero_lane <= zero_lane;
    beat_data <= aligned;
    beat_offset <= record_start;
    beat_length <= record_words[12:0];
    beat_victim <= item_victim;
    beat_end <= item_end;
    beat_malformed <= item_malformed;
  end

  // CRC tree
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      crc_input[32 * i +: 32] = beat_zero_lane[i] ? 32'd0 : beat_data[32 * i +: 32];
    end
    for (int k = 0; k < 32; k++) begin
      crc_data_term[k] = ^(crc_input & DATA_ROW[k]);
      crc_state_term[k] = beat_first ? START_VALUE[beat_n][k] : ^(crc_state & STATE_ROW[k]);
    end
  end

  // header words by their lane in the first two aligned beats
  assign hash_low_lane = 3'd1 - beat_n;
  assign hash_high_lane = 3'd2 - beat_n;
  assign stored_lane = 3'd5 - beat_n;
  assign hash_low_here = beat_first ? (beat_n != 3'd1) : (beat_second && (beat_n == 3'd1));
  assign hash_high_here = beat_first ? ((beat_n == 3'd0) || (beat_n >= 3'd3)) : (beat_second && (beat_n != 3'd0) && (beat_n <= 3'd2));
  assign stored_here = beat_first ? ((beat_n == 3'd0) || (beat_n >= 3'd6)) : (beat_second && (beat_n != 3'd0) && (beat_n <= 3'd5));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (advance) begin
      result_valid <= beat_valid && (beat_end || (beat_data_valid && beat_final));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      result_record <= beat_data_valid && beat_final;
      result_end <= beat_end;
      result_malformed <= beat_malformed;
      if (beat_valid && (beat_first || !beat_data_valid)) begin
        result_victim <= beat_victim;
      end
    end
  end

  // CRC state and header words
  assign crc_load = advance && beat_valid && beat_data_valid;

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (crc_load && beat_first),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  clock_gate u_hash_low_gate (
    .clk         (clk),
    .enable      (crc_load && hash_low_here),
    .test_enable (scan_en),
    .gated_clk   (hash_low_clk)
  );

  clock_gate u_hash_high_gate (
    .clk         (clk),
    .enable      (crc_load && hash_high_here),
    .test_enable (scan_en),
    .gated_clk   (hash_high_clk)
  );

  clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (crc_load && stored_here),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_state <= crc_data_term ^ crc_state_term;
  end

  always_ff @(posedge meta_clk) begin
    result_offset <= beat_offset;
    result_length <= beat_length;
  end

  always_ff @(posedge hash_low_clk) begin
    result_hash_low <= beat_data[32 * hash_low_lane +: 32];
  end

  always_ff @(posedge hash_high_clk) begin
    result_hash_high <= beat_data[32 * hash_high_lane +: 32];
  end

  always_ff @(posedge stored_clk) begin
    result_stored <= beat_data[32 * stored_lane +: 32];
  end

  // Result and output
  // A record followed by its page's end marker leaves in two cycles, record
  // first.
  assign crc_match = (crc_state ^ 32'hFFFFFFFF) == result_stored;
  assign output_free = (!out_record && !out_end) || (record_ready && !(out_record && out_end));
  assign take = result_valid && output_free;
  assign stall = result_valid && !output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_record <= 1'b0;
      out_end <= 1'b0;
      record_good <= 1'b0;
      crc_error <= 1'b0;
      malformed <= 1'b0;
    end else begin
      if (take) begin
        out_record <= result_record && crc_match;
        out_end <= result_end;
      end else if (record_ready && out_record) begin
        out_record <= 1'b0;
      end else if (record_ready) begin
        out_end <= 1'b0;
      end
      record_good <= take && result_record && crc_match;
      crc_error <= take && result_record && !crc_match;
      malformed <= take && result_malformed;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    record_offset <= result_offset;
    record_length <= result_length;
    record_victim <= result_victim;
    record_hash <= {result_hash_high, result_hash_low};
  end

  assign record_valid = out_record || out_end;
  assign record_end = !out_record;

  assign parser_busy = queue_head_valid || queue_next_valid || (walk_state != WALK_HEADER) || (position != 13'd0) || beat_valid || result_valid || out_record || out_end;

endmodule
