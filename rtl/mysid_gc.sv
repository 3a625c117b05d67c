// Mysid-GC garbage-collection engine
// Victim pages come in from the west, live records leave as new pages to the
// east, and each moved record's index entry is swapped over the north port
// once its new page is programmed. This level only connects the units.
module mysid_gc #(
  parameter int WINDOW_DEPTH = 14
) (
  // clock, reset, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_phase,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // victim page stream
  input  logic [255:0] rd_tdata,
  input  logic         rd_tvalid,
  output logic         rd_tready,
  input  logic         rd_tlast,
  input  logic [18:0]  rd_tuser,

  // output page stream
  output logic [255:0] pg_tdata,
  output logic         pg_tvalid,
  input  logic         pg_tready,
  output logic         pg_tlast,
  output logic [3:0]   pg_tuser,

  // index engine
  output logic [127:0] idx_req_data,
  output logic         idx_req_valid,
  input  logic         idx_req_ready,
  input  logic [127:0] idx_rsp_data,
  input  logic         idx_rsp_valid,
  output logic         idx_rsp_ready,

  // notifications
  input  logic         ovw_valid,
  input  logic [63:0]  ovw_hash,
  input  logic         pgm_valid,
  input  logic [3:0]   pgm_tag,
  input  logic [18:0]  pgm_page,

  // AXI4-Lite
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready
);

  // clocks and resets
  logic clk_lite;
  logic lite_enable;
  logic core_rst_n;

  // BIST bus
  logic        bist_select;
  logic        bist_enable;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic [10:0] bist_fail;
  logic        mbist_select_request;
  logic        mbist_start_request;
  logic        mbist_done;
  logic [10:0] mbist_fail;

  // ingest to parser and repacker
  logic         run;
  logic         word_valid;
  logic         word_ready;
  logic [255:0] word_data;
  logic [8:0]   word_beat;
  logic         word_victim;
  logic [18:0]  victim_page0;
  logic [18:0]  victim_page1;
  logic [1:0]   half_full;
  logic [1:0]   half_release;
  logic         buffer_read;
  logic [8:0]   buffer_read_beat;
  logic [255:0] buffer_read_data;
  logic         page_taken;
  logic         framing_error;
  logic         ingest_busy;

  // parser to liveness
  logic        record_valid;
  logic        record_ready;
  logic        record_end;
  logic [11:0] record_offset;
  logic [12:0] record_length;
  logic        record_victim;
  logic [63:0] record_hash;
  logic        crc_error;
  logic        malformed;
  logic        record_good;
  logic        parser_busy;

  // liveness to index port and repacker
  logic        lookup_valid;
  logic        lookup_ready;
  logic [63:0] lookup_hash;
  logic        lookup_response_valid;
  logic [1:0]  lookup_response_result;
  logic [63:0] lookup_response_hash;
  logic [30:0] lookup_response_location;
  logic        descriptor_valid;
  logic        descriptor_ready;
  logic        descriptor_end;
  logic [11:0] descriptor_offset;
  logic [12:0] descriptor_length;
  logic        descriptor_victim;
  logic        descriptor_live;
  logic        record_live;
  logic        record_dead;
  logic        liveness_busy;

  // repacker to output and update
  logic [15:0]  tag_busy;
  logic         page_open;
  logic [3:0]   open_tag;
  logic         output_write_valid;
  logic         output_write_ready;
  logic [8:0]   output_write_beat;
  logic [255:0] output_write_data;
  logic         page_close;
  logic [3:0]   close_tag;
  logic [9:0]   close_beats;
  logic         relocation_valid;
  logic         relocation_ready;
  logic [63:0]  relocation_hash;
  logic [18:0]  relocation_page;
  logic [11:0]  relocation_old_offset;
  logic [11:0]  relocation_new_offset;
  logic [12:0]  relocation_length;
  logic [3:0]   relocation_tag;
  logic         flush_request;
  logic         flush_done;
  logic         upstream_idle;
  logic         repacker_busy;
  logic         page_sent;
  logic         output_busy;

  // update to index port and registers
  logic        update_valid;
  logic        update_ready;
  logic [63:0] update_hash;
  logic [30:0] update_old;
  logic [30:0] update_new;
  logic        update_response_valid;
  logic [1:0]  update_response_result;
  logic [4:0]  log_count;
  logic [30:0] log_location;
  logic [12:0] log_length;
  logic        log_pop;
  logic        update_ok;
  logic        update_failed;
  logic        update_squashed;
  logic        confirm_ignored;
  logic        update_busy;
  logic        response_error;
  logic        idle;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  assign upstream_idle = !ingest_busy && !parser_busy && !liveness_busy;
  assign idle = upstream_idle && !repacker_busy && !output_busy && !update_busy;

  gc_clock_reset u_clock_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .lite_phase  (lite_phase),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .clk_lite    (clk_lite),
    .lite_enable (lite_enable),
    .core_rst_n  (core_rst_n)
  );

  gc_ingest u_ingest (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .hold             (bist_select),
    .rd_tdata         (rd_tdata),
    .rd_tvalid        (rd_tvalid),
    .rd_tready        (rd_tready),
    .rd_tlast         (rd_tlast),
    .rd_tuser         (rd_tuser),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .word_beat        (word_beat),
    .word_victim      (word_victim),
    .victim_page0     (victim_page0),
    .victim_page1     (victim_page1),
    .half_full        (half_full),
    .half_release     (half_release),
    .buffer_read      (buffer_read),
    .buffer_read_beat (buffer_read_beat),
    .buffer_read_data (buffer_read_data),
    .page_taken       (page_taken),
    .framing_error    (framing_error),
    .ingest_busy      (ingest_busy),
    .bist_select      (bist_select),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_fail        (bist_fail[3:0])
  );

  gc_parser u_parser (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_beat     (word_beat),
    .word_victim   (word_victim),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_end    (record_end),
    .record_offset (record_offset),
    .record_length (record_length),
    .record_victim (record_victim),
    .record_hash   (record_hash),
    .crc_error     (crc_error),
    .malformed     (malformed),
    .record_good   (record_good),
    .parser_busy   (parser_busy)
  );

  gc_liveness u_liveness (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .record_valid             (record_valid),
    .record_ready             (record_ready),
    .record_end               (record_end),
    .record_offset            (record_offset),
    .record_length            (record_length),
    .record_victim            (record_victim),
    .record_hash              (record_hash),
    .victim_page0             (victim_page0),
    .victim_page1             (victim_page1),
    .lookup_valid             (lookup_valid),
    .lookup_ready             (lookup_ready),
    .lookup_hash              (lookup_hash),
    .lookup_response_valid    (lookup_response_valid),
    .lookup_response_result   (lookup_response_result),
    .lookup_response_hash     (lookup_response_hash),
    .lookup_response_location (lookup_response_location),
    .descriptor_valid         (descriptor_valid),
    .descriptor_ready         (descriptor_ready),
    .descriptor_end           (descriptor_end),
    .descriptor_offset        (descriptor_offset),
    .descriptor_length        (descriptor_length),
    .descriptor_victim        (descriptor_victim),
    .descriptor_live          (descriptor_live),
    .record_live              (record_live),
    .record_dead              (record_dead),
    .liveness_busy            (liveness_busy),
    .bist_select              (bist_select),
    .bist_enable              (bist_enable),
    .bist_write               (bist_write),
    .bist_address             (bist_address),
    .bist_data                (bist_data),
    .bist_check               (bist_check),
    .bist_expect              (bist_expect),
    .bist_fail                (bist_fail[8])
  );

  gc_repacker u_repacker (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .descriptor_valid      (descriptor_valid),
    .descriptor_ready      (descriptor_ready),
    .descriptor_end        (descriptor_end),
    .descriptor_offset     (descriptor_offset),
    .descriptor_length     (descriptor_length),
    .descriptor_victim     (descriptor_victim),
    .descriptor_live       (descriptor_live),
    .victim_page0          (victim_page0),
    .victim_page1          (victim_page1),
    .half_full             (half_full),
    .half_release          (half_release),
    .buffer_read           (buffer_read),
    .buffer_read_beat      (buffer_read_beat),
    .buffer_read_data      (buffer_read_data),
    .tag_busy              (tag_busy),
    .page_open             (page_open),
    .open_tag              (open_tag),
    .output_write_valid    (output_write_valid),
    .output_write_ready    (output_write_ready),
    .output_write_beat     (output_write_beat),
    .output_write_data     (output_write_data),
    .page_close            (page_close),
    .close_tag             (close_tag),
    .close_beats           (close_beats),
    .relocation_valid      (relocation_valid),
    .relocation_ready      (relocation_ready),
    .relocation_hash       (relocation_hash),
    .relocation_page       (relocation_page),
    .relocation_old_offset (relocation_old_offset),
    .relocation_new_offset (relocation_new_offset),
    .relocation_length     (relocation_length),
    .relocation_tag        (relocation_tag),
    .flush_request         (flush_request),
    .flush_done            (flush_done),
    .upstream_idle         (upstream_idle),
    .repacker_busy         (repacker_busy)
  );

  gc_output u_output (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .page_open          (page_open),
    .open_tag           (open_tag),
    .output_write_valid (output_write_valid),
    .output_write_ready (output_write_ready),
    .output_write_beat  (output_write_beat),
    .output_write_data  (output_write_data),
    .page_close         (page_close),
    .close_tag          (close_tag),
    .close_beats        (close_beats),
    .pg_tdata           (pg_tdata),
    .pg_tvalid          (pg_tvalid),
    .pg_tready          (pg_tready),
    .pg_tlast           (pg_tlast),
    .pg_tuser           (pg_tuser),
    .page_sent          (page_sent),
    .output_busy        (output_busy),
    .bist_select        (bist_select),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_fail          (bist_fail[7:4])
  );

  gc_update #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_update (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .relocation_valid       (relocation_valid),
    .relocation_ready       (relocation_ready),
    .relocation_hash        (relocation_hash),
    .relocation_page        (relocation_page),
    .relocation_old_offset  (relocation_old_offset),
    .relocation_new_offset  (relocation_new_offset),
    .relocation_length      (relocation_length),
    .relocation_tag         (relocation_tag),
    .page_open              (page_open),
    .open_tag               (open_tag),
    .page_close             (page_close),
    .close_tag              (close_tag),
    .tag_busy               (tag_busy),
    .pgm_valid              (pgm_valid),
    .pgm_tag                (pgm_tag),
    .pgm_page               (pgm_page),
    .ovw_valid              (ovw_valid),
    .ovw_hash               (ovw_hash),
    .update_valid           (update_valid),
    .update_ready           (update_ready),
    .update_hash            (update_hash),
    .update_old             (update_old),
    .update_new             (update_new),
    .update_response_valid  (update_response_valid),
    .update_response_result (update_response_result),
    .log_count              (log_count),
    .log_location           (log_location),
    .log_length             (log_length),
    .log_pop                (log_pop),
    .update_ok              (update_ok),
    .update_failed          (update_failed),
    .update_squashed        (update_squashed),
    .confirm_ignored        (confirm_ignored),
    .update_busy            (update_busy),
    .bist_select            (bist_select),
    .bist_enable            (bist_enable),
    .bist_write             (bist_write),
    .bist_address           (bist_address),
    .bist_data              (bist_data),
    .bist_check             (bist_check),
    .bist_expect            (bist_expect),
    .bist_fail              (bist_fail[10:9])
  );

  gc_index_port u_index_port (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .lookup_valid             (lookup_valid),
    .lookup_ready             (lookup_ready),
    .lookup_hash              (lookup_hash),
    .lookup_response_valid    (lookup_response_valid),
    .lookup_response_result   (lookup_response_result),
    .lookup_response_hash     (lookup_response_hash),
    .lookup_response_location (lookup_response_location),
    .update_valid             (update_valid),
    .update_ready             (update_ready),
    .update_hash              (update_hash),
    .update_old               (update_old),
    .update_new               (update_new),
    .update_response_valid    (update_response_valid),
    .update_response_result   (update_response_result),
    .response_error           (response_error),
    .idx_req_data             (idx_req_data),
    .idx_req_valid            (idx_req_valid),
    .idx_req_ready            (idx_req_ready),
    .idx_rsp_data             (idx_rsp_data),
    .idx_rsp_valid            (idx_rsp_valid),
    .idx_rsp_ready            (idx_rsp_ready)
  );

  gc_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_regs (
    .clk             (clk),
    .clk_lite        (clk_lite),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lite_enable     (lite_enable),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .run             (run),
    .flush_request   (flush_request),
    .flush_done      (flush_done),
    .idle            (idle),
    .log_count       (log_count),
    .log_location    (log_location),
    .log_length      (log_length),
    .log_pop         (log_pop),
    .page_taken      (page_taken),
    .record_good     (record_good),
    .record_live     (record_live),
    .record_dead     (record_dead),
    .crc_error       (crc_error),
    .malformed       (malformed),
    .framing_error   (framing_error),
    .response_error  (response_error),
    .page_sent       (page_sent),
    .update_ok       (update_ok),
    .update_failed   (update_failed),
    .update_squashed (update_squashed),
    .confirm_ignored (confirm_ignored)
  );

  gc_mbist u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .select_request (mbist_select_request),
    .start_request  (mbist_start_request),
    .bist_select    (bist_select),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_fail      (bist_fail),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  gc_tap u_tap (
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tap_tdo        (tdo),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .select_request (mbist_select_request),
    .start_request  (mbist_start_request),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

endmodule
