// Victim page ingest
// Beats from the west stream land in two port slots and are written into the
// ingest buffer, half A for beats 0 to 255 and half B for 256 to 511, in the
// cycle the parser takes them. The port accepts the first beat of a half only
// once the repacker has released that half, so a beat that has been accepted
// can always be written.
module gc_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic         hold,
  input  logic [255:0] rd_tdata,
  input  logic         rd_tvalid,
  output logic         rd_tready,
  input  logic         rd_tlast,
  input  logic [18:0]  rd_tuser,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [255:0] word_data,
  output logic [8:0]   word_beat,
  output logic         word_victim,
  output logic [18:0]  victim_page0,
  output logic [18:0]  victim_page1,
  output logic [1:0]   half_full,
  input  logic [1:0]   half_release,
  input  logic         buffer_read,
  input  logic [8:0]   buffer_read_beat,
  output logic [255:0] buffer_read_data,
  output logic         page_taken,
  output logic         framing_error,
  output logic         ingest_busy,
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [3:0]   bist_fail
);

  // west port
  logic         arrive_valid;
  logic         arrive_ready;
  logic         arrive_last;
  logic [18:0]  arrive_user;
  logic         arrive_slot;
  logic         arrived;
  logic [8:0]   port_beat;
  logic [8:0]   known_beat;
  logic [8:0]   later_beat;
  logic         port_victim;
  logic [1:0]   half_claimed;
  logic [1:0]   half_claimed_next;
  logic         known_ok;
  logic         later_ok;
  logic [1:0]   held_next;

  // beat slots
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_present;
  logic [255:0] slot0_data;
  logic [255:0] slot1_data;
  logic         slot0_clk;
  logic         slot1_clk;
  logic         hand_over;

  // buffer
  logic         write_a;
  logic         write_b;
  logic         read_a;
  logic         read_b;
  logic [7:0]   address_a;
  logic [7:0]   address_b;
  logic [1:0]   read_half;
  logic [127:0] read_a_lo;
  logic [127:0] read_a_hi;
  logic [127:0] read_b_lo;
  logic [127:0] read_b_hi;

  // West port
  // Every rd_ input goes straight into a flip-flop. The data lands in one of
  // two slots, whose clock gate opens while rd_tready is set, and we learn a
  // cycle later from the registered rd_tvalid whether a beat was taken.
  always_ff @(posedge clk) begin
    arrive_valid <= rd_tvalid;
    arrive_last <= rd_tlast;
    arrive_user <= rd_tuser;
  end

  assign arrived = arrive_valid && arrive_ready;
  assign write_slot = arrive_slot ^ arrived;

  clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (rd_tready && !write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (rd_tready && write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_data <= rd_tdata;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_data <= rd_tdata;
  end

  // Ready for the next edge
  // A beat may be taken on this edge without our knowing yet, so rd_tready is
  // set only if the slots have room for it and one more, and if both the
  // next beat number and the one after it may start a page or a half.
  assign known_beat = port_beat + {8'd0, arrived};
  assign later_beat = known_beat + 9'd1;
  assign half_claimed_next = (half_claimed & ~half_release) | ({port_beat[8], !port_beat[8]} & {2{arrived && (port_beat[7:0] == 8'd0)}});
  assign known_ok = ((known_beat[7:0] != 8'd0) || !half_claimed_next[known_beat[8]]) && (run || (known_beat != 9'd0));
  assign later_ok = ((later_beat[7:0] != 8'd0) || !half_claimed_next[later_beat[8]]) && (run || (later_beat != 9'd0));
  assign held_next = {1'b0, slot_present[0]} + {1'b0, slot_present[1]} - {1'b0, hand_over} + {1'b0, rd_tready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_tready <= 1'b0;
      arrive_ready <= 1'b0;
      arrive_slot <= 1'b0;
      port_beat <= 9'd0;
      port_victim <= 1'b0;
      half_claimed <= 2'b00;
      framing_error <= 1'b0;
    end else begin
      rd_tready <= !hold && (held_next <= 2'd1) && known_ok && (!rd_tready || later_ok);
      arrive_ready <= rd_tready;
      arrive_slot <= write_slot;
      port_beat <= known_beat;
      if (arrived && (port_beat == 9'd511)) begin
        port_victim <= !port_victim;
      end
      half_claimed <= half_claimed_next;
      framing_error <= arrived && (arrive_last != (port_beat == 9'd511));
    end
  end

  always_ff @(posedge clk) begin
    if (arrived && (port_beat == 9'd0) && !port_victim) begin
      victim_page0 <= arrive_user;
    end
    if (arrived && (port_beat == 9'd0) && port_victim) begin
      victim_page1 <= arrive_user;
    end
  end

  // Slots towards the parser
  assign slot_present[0] = slot_valid[0] || (arrived && !arrive_slot);
  assign slot_present[1] = slot_valid[1] || (arrived && arrive_slot);
  assign word_valid = slot_present[read_slot];
  assign word_data = read_slot ? slot1_data : slot0_data;
  assign hand_over = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      read_slot <= 1'b0;
    end else begin
      slot_valid[0] <= slot_present[0] && !(hand_over && !read_slot);
      slot_valid[1] <= slot_present[1] && !(hand_over && read_slot);
      if (hand_over) begin
        read_slot <= !read_slot;
      end
    end
  end

  // Beat count towards the parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_beat <= 9'd0;
      word_victim <= 1'b0;
      half_full <= 2'b00;
      page_taken <= 1'b0;
    end else begin
      if (hand_over) begin
        word_beat <= word_beat + 9'd1;
      end
      if (hand_over && (word_beat == 9'd511)) begin
        word_victim <= !word_victim;
      end
      for (int h = 0; h < 2; h++) begin
        if (hand_over && (word_beat[8] == h[0]) && (word_beat[7:0] == 8'd255)) begin
          half_full[h] <= 1'b1;
        end else if (half_release[h]) begin
          half_full[h] <= 1'b0;
        end
      end
      page_taken <= hand_over && (word_beat == 9'd511);
    end
  end

  assign ingest_busy = (port_beat != 9'd0) || arrived || (slot_valid != 2'b00);

  // Ingest buffer
  // Writes go to the half being filled and reads only to a full half, so the
  // two never meet in one half.
  assign write_a = hand_over && !word_beat[8];
  assign write_b = hand_over && word_beat[8];
  assign read_a = buffer_read && !buffer_read_beat[8];
  assign read_b = buffer_read && buffer_read_beat[8];
  assign address_a = write_a ? word_beat[7:0] : buffer_read_beat[7:0];
  assign address_b = write_b ? word_beat[7:0] : buffer_read_beat[7:0];

  sram_256x128 u_buf_a_lo (
    .clk          (clk),
    .enable       (write_a || read_a),
    .write        (write_a),
    .address      (address_a),
    .write_data   (word_data[127:0]),
    .read_data    (read_a_lo),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0])
  );

  sram_256x128 u_buf_a_hi (
    .clk          (clk),
    .enable       (write_a || read_a),
    .write        (write_a),
    .address      (address_a),
    .write_data   (word_data[255:128]),
    .read_data    (read_a_hi),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1])
  );

  sram_256x128 u_buf_b_lo (
    .clk          (clk),
    .enable       (write_b || read_b),
    .write        (write_b),
    .address      (address_b),
    .write_data   (word_data[127:0]),
    .read_data    (read_b_lo),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[2])
  );

  sram_256x128 u_buf_b_hi (
    .clk          (clk),
    .enable       (write_b || read_b),
    .write        (write_b),
    .address      (address_b),
    .write_data   (word_data[255:128]),
    .read_data    (read_b_hi),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[3])
  );

  // Read data two cycles after the read, from the half that was read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_half <= 2'b00;
    end else begin
      read_half <= {read_half[0], buffer_read_beat[8]};
    end
  end

  assign buffer_read_data = read_half[1] ? {read_b_hi, read_b_lo} : {read_a_hi, read_a_lo};

endmodule
