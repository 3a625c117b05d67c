// Output buffer and east page stream
// Even beats of a page live in one pair of macros and odd beats in the other,
// so the repacker writes beat b while we read beat b-1. Pages are queued from
// page_open until their last beat has left, and a beat of the next page takes
// slot b once the page before no longer needs it. A beat that meets
// back-pressure at the output register is read again rather than held in a FIFO.
module gc_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         page_open,
  input  logic [3:0]   open_tag,
  input  logic         output_write_valid,
  output logic         output_write_ready,
  input  logic [8:0]   output_write_beat,
  input  logic [255:0] output_write_data,
  input  logic         page_close,
  input  logic [3:0]   close_tag,
  input  logic [9:0]   close_beats,

  output logic [255:0] pg_tdata,
  output logic         pg_tvalid,
  input  logic         pg_tready,
  output logic         pg_tlast,
  output logic [3:0]   pg_tuser,
  output logic         page_sent,
  output logic         output_busy,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [3:0]   bist_fail
);

  // page queue
  logic [3:0] page_tag [4];
  logic [3:0] page_closed;
  logic [9:0] page_beats [4];
  logic [2:0] page_head;
  logic [2:0] page_read;
  logic [2:0] page_write;
  logic [2:0] page_tail;

  // write side
  logic [9:0] write_count;
  logic       write_page_exists;
  logic       write_page_complete;
  logic [2:0] write_distance;
  logic       slot_free;
  logic       write_conflict;
  logic       write_go;

  // read side
  logic [8:0] read_beat;
  logic [8:0] sent_beat;
  logic       read_page_exists;
  logic       read_zero;
  logic       read_written;
  logic       read_go;
  logic       read_macro;
  logic       stage1_valid;
  logic       stage1_zero;
  logic       stage1_odd;
  logic       stage2_valid;
  logic       stage2_zero;
  logic       stage2_odd;
  logic       output_free;
  logic       commit;
  logic       reject;

  // macros
  logic         even_enable;
  logic         odd_enable;
  logic         even_write;
  logic         odd_write;
  logic [7:0]   even_address;
  logic [7:0]   odd_address;
  logic [255:0] even_read_data;
  logic [255:0] odd_read_data;
  logic         output_gated_clock;

  // page queue

  always_ff @(posedge clk) begin
    if (page_open) begin
      page_tag[page_tail[1:0]] <= open_tag;
    end
    if (page_close) begin
      page_beats[page_tail[1:0] - 2'd1] <= close_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_closed <= 4'b0000;
      page_tail <= 3'd0;
    end else begin
      if (page_open) begin
        page_closed[page_tail[1:0]] <= 1'b0;
        page_tail <= page_tail + 3'd1;
      end
      if (page_close) begin
        page_closed[page_tail[1:0] - 2'd1] <= 1'b1;
      end
    end
  end

  // write side
  // The writer may run one page ahead of the page at the head of the queue,
  // and into slot b of that page only once beat b has left or lies in the
  // zero tail.
  assign write_page_exists = page_write != page_tail;
  assign write_page_complete = page_closed[page_write[1:0]]
                               && write_count == page_beats[page_write[1:0]];
  assign write_distance = page_write - page_head;
  assign slot_free = write_distance == 3'd0
                     || (write_distance == 3'd1
                         && (output_write_beat < sent_beat
                             || (page_closed[page_head[1:0]]
                                 && {1'b0, output_write_beat} >= page_beats[page_head[1:0]])));
  assign write_conflict = read_macro && read_beat[0] == output_write_beat[0];
  assign output_write_ready = write_page_exists && !write_page_complete && write_count != 10'd512
                              && slot_free && !write_conflict;
  assign write_go = output_write_valid && output_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 10'd0;
      page_write <= 3'd0;
    end else if (write_page_exists && write_page_complete) begin
      write_count <= 10'd0;
      page_write <= page_write + 3'd1;
    end else if (write_go) begin
      write_count <= write_count + 10'd1;
    end
  end

  // read side
  // Beat 511 is read only after page_close, so the last beat never leaves
  // before the update unit has seen the page closed.
  assign read_page_exists = page_read != page_tail;
  assign read_zero = page_closed[page_read[1:0]] && {1'b0, read_beat} >= page_beats[page_read[1:0]];
  assign read_written = page_read != page_write || {1'b0, read_beat} < write_count;
  assign read_go = read_page_exists && (read_zero || read_written)
                   && (read_beat != 9'd511 || page_closed[page_read[1:0]]);
  assign read_macro = read_go && !read_zero;

  assign output_free = !pg_tvalid || pg_tready;
  assign commit = stage2_valid && output_free;
  assign reject = stage2_valid && !output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= 9'd0;
      page_read <= 3'd0;
      sent_beat <= 9'd0;
      page_head <= 3'd0;
      stage1_valid <= 1'b0;
      stage1_zero <= 1'b0;
      stage1_odd <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_zero <= 1'b0;
      stage2_odd <= 1'b0;
    end else begin
      if (reject) begin
        read_beat <= sent_beat;
        page_read <= page_head;
      end else if (read_go) begin
        read_beat <= read_beat + 9'd1;
        if (read_beat == 9'd511) begin
          page_read <= page_read + 3'd1;
        end
      end
      if (commit) begin
        sent_beat <= sent_beat + 9'd1;
        if (sent_beat == 9'd511) begin
          page_head <= page_head + 3'd1;
        end
      end
      stage1_valid <= read_go && !reject;
      stage1_zero <= read_zero;
      stage1_odd <= read_beat[0];
      stage2_valid <= stage1_valid && !reject;
      stage2_zero <= stage1_zero;
      stage2_odd <= stage1_odd;
    end
  end

  // macros
  assign even_enable = (read_macro && !read_beat[0]) || (write_go && !output_write_beat[0]);
  assign odd_enable = (read_macro && read_beat[0]) || (write_go && output_write_beat[0]);
  assign even_write = write_go && !output_write_beat[0];
  assign odd_write = write_go && output_write_beat[0];
  assign even_address = even_write ? output_write_beat[8:1] : read_beat[8:1];
  assign odd_address = odd_write ? output_write_beat[8:1] : read_beat[8:1];

  sram_256x128 u_buf_even_lo (
    .clk          (clk),
    .enable       (even_enable),
    .write        (even_write),
    .address      (even_address),
    .write_data   (output_write_data[127:0]),
    .read_data    (even_read_data[127:0]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0])
  );

  sram_256x128 u_buf_even_hi (
    .clk          (clk),
    .enable       (even_enable),
    .write        (even_write),
    .address      (even_address),
    .write_data   (output_write_data[255:128]),
    .read_data    (even_read_data[255:128]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1])
  );

  sram_256x128 u_buf_odd_lo (
    .clk          (clk),
    .enable       (odd_enable),
    .write        (odd_write),
    .address      (odd_address),
    .write_data   (output_write_data[127:0]),
    .read_data    (odd_read_data[127:0]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[2])
  );

  sram_256x128 u_buf_odd_hi (
    .clk          (clk),
    .enable       (odd_enable),
    .write        (odd_write),
    .address      (odd_address),
    .write_data   (output_write_data[255:128]),
    .read_data    (odd_read_data[255:128]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[3])
  );

  // east stream registers
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (output_gated_clock)
  );

  always_ff @(posedge output_gated_clock) begin
    if (commit) begin
      if (stage2_zero) begin
        pg_tdata <= 256'd0;
      end else if (stage2_odd) begin
        pg_tdata <= odd_read_data;
      end else begin
        pg_tdata <= even_read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pg_tvalid <= 1'b0;
      pg_tlast <= 1'b0;
      pg_tuser <= 4'd0;
      page_sent <= 1'b0;
    end else begin
      page_sent <= pg_tvalid && pg_tready && pg_tlast;
      if (commit) begin
        pg_tvalid <= 1'b1;
        pg_tlast <= sent_beat == 9'd511;
        pg_tuser <= page_tag[page_head[1:0]];
      end else if (pg_tready) begin
        pg_tvalid <= 1'b0;
      end
    end
  end

  assign output_busy = page_head != page_tail || stage1_valid || stage2_valid || pg_tvalid;

  // The repacker closes only its one open page, always the newest in the queue.
  assert property (@(posedge clk) disable iff (!rst_n) page_close |-> close_tag == page_tag[page_tail[1:0] - 2'd1]);
  assert property (@(posedge clk) disable iff (!rst_n) page_open |-> page_tail - page_head != 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) write_go |-> {1'b0, output_write_beat} == write_count);

endmodule
