// Victim page ingest
// Beats from the west stream pass a port register with a skid register behind
// it and are written into the ingest buffer, half A for beats 0 to 255 and half
// B for 256 to 511, in the cycle the parser takes them. The port accepts the
// first beat of a half only once the repacker has released that half, so a
// beat that has been accepted can always be written.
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
  logic         accept;
  logic [8:0]   port_beat;
  logic [8:0]   port_beat_next;
  logic         port_victim;
  logic [1:0]   half_claimed;
  logic [1:0]   half_claimed_next;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         hand_over;
  logic         word_load;
  logic         word_valid_next;
  logic         skid_valid_next;
  logic         word_clk;
  logic         skid_clk;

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
  // rd_tready is a register, so a beat may arrive in any cycle in which it was
  // set the edge before. It is only set while the skid register is empty.
  assign accept = rd_tvalid && rd_tready;
  assign hand_over = word_valid && word_ready;
  assign port_beat_next = port_beat + {8'd0, accept};
  assign half_claimed_next = (half_claimed & ~half_release) | ({port_beat[8], !port_beat[8]} & {2{accept && (port_beat[7:0] == 8'd0)}});
  assign word_load = !word_valid || hand_over;
  assign word_valid_next = word_load ? (skid_valid || accept) : 1'b1;
  assign skid_valid_next = skid_valid ? !word_load : (accept && !word_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_tready <= 1'b0;
      port_beat <= 9'd0;
      port_victim <= 1'b0;
      half_claimed <= 2'b00;
      word_valid <= 1'b0;
      skid_valid <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      rd_tready <= !hold && (run || (port_beat_next != 9'd0)) && !skid_valid_next && ((port_beat_next[7:0] != 8'd0) || !half_claimed_next[port_beat_next[8]]);
      port_beat <= port_beat_next;
      if (accept && (port_beat == 9'd511)) begin
        port_victim <= !port_victim;
      end
      half_claimed <= half_claimed_next;
      word_valid <= word_valid_next;
      skid_valid <= skid_valid_next;
      framing_error <= accept && (rd_tlast != (port_beat == 9'd511));
    end
  end

  // Page numbers are taken straight from the port on beat 0.
  always_ff @(posedge clk) begin
    if (accept && (port_beat == 9'd0) && !port_victim) begin
      victim_page0 <= rd_tuser;
    end
    if (accept && (port_beat == 9'd0) && port_victim) begin
      victim_page1 <= rd_tuser;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= skid_valid ? skid_data : rd_tdata;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= rd_tdata;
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

  assign ingest_busy = (port_beat != 9'd0) || word_valid || skid_valid;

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
