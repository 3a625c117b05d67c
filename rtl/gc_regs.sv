// AXI4-Lite registers, control, status and event counters
// The channel registers run on clk_lite and hold one write and one read at a
// time. Their requests act on the register file, which runs on clk, in the clk
// cycle right after the clk_lite edge that raised them (lite_enable low), so
// each access acts once. Reads are captured in that cycle before any write of
// the same cycle lands, and clk_lite returns the captured value.
module gc_regs #(
  parameter int WINDOW_DEPTH = 14
) (
  input  logic        clk,
  input  logic        clk_lite,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lite_enable,

  // Only whole registers are decoded, so address bits 1:0 and the data above
  // the CTRL bits are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  output logic        run,
  output logic        flush_request,
  input  logic        flush_done,
  input  logic        idle,
  input  logic [4:0]  log_count,
  input  logic [30:0] log_location,
  input  logic [12:0] log_length,
  output logic        log_pop,

  input  logic        page_taken,
  input  logic        record_good,
  input  logic        record_live,
  input  logic        record_dead,
  input  logic        crc_error,
  input  logic        malformed,
  input  logic        framing_error,
  input  logic        response_error,
  input  logic        page_sent,
  input  logic        update_ok,
  input  logic        update_failed,
  input  logic        update_squashed,
  input  logic        confirm_ignored
);

  localparam int COUNTERS = 12;

  // register indices (byte offset / 4)
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONFIG = 10'd1;
  localparam logic [9:0] INDEX_CTRL = 10'd2;
  localparam logic [9:0] INDEX_STATUS = 10'd3;
  localparam logic [9:0] INDEX_COUNTER = 10'd4;
  localparam logic [9:0] INDEX_LOG_LOCATION = 10'd16;
  localparam logic [9:0] INDEX_LOG_LENGTH = 10'd17;
  localparam logic [9:0] INDEX_LOG_POP = 10'd18;

  localparam logic [23:0] ID_NAME = 24'h4D_4743;
  localparam logic [7:0] LOOKUP_DEPTH = 8'd32;
  localparam logic [7:0] LOG_DEPTH = 8'd16;

  // ID revision byte in tie cells, changed by metal
  logic [7:0] id_revision;

  revision_field #(
    .WIDTH (8),
    .VALUE (8'h04)
  ) u_id_revision (
    .value (id_revision)
  );

  // write channel (clk_lite)
  logic       aw_full;
  logic       w_full;
  logic       aw_take;
  logic       w_take;
  logic       b_done;
  logic       aw_full_next;
  logic       w_full_next;
  logic       write_request;
  logic [9:0] write_index;
  logic [2:0] write_data;
  logic       write_strobe;

  assign aw_take = axil_awvalid && axil_awready;
  assign w_take = axil_wvalid && axil_wready;
  assign b_done = axil_bvalid && axil_bready;
  assign aw_full_next = (aw_full || aw_take) && !b_done;
  assign w_full_next = (w_full || w_take) && !b_done;

  always_ff @(posedge clk_lite) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_request <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      write_request <= aw_full_next && w_full_next && !(aw_full && w_full);
      axil_awready <= !aw_full_next;
      axil_wready <= !w_full_next;
      axil_bvalid <= write_request || (axil_bvalid && !axil_bready);
    end
  end

  always_ff @(posedge clk_lite) begin
    if (aw_take) begin
      write_index <= axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= axil_wdata[2:0];
      write_strobe <= axil_wstrb[0];
    end
  end

  // read channel (clk_lite)
  logic       ar_full;
  logic       ar_take;
  logic       r_done;
  logic       ar_full_next;
  logic       read_request;
  logic [9:0] read_index;
  logic [31:0] read_hold;

  assign ar_take = axil_arvalid && axil_arready;
  assign r_done = axil_rvalid && axil_rready;
  assign ar_full_next = (ar_full || ar_take) && !r_done;

  always_ff @(posedge clk_lite) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
      read_request <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
    end else begin
      ar_full <= ar_full_next;
      read_request <= ar_take;
      axil_arready <= !ar_full_next;
      axil_rvalid <= read_request || (axil_rvalid && !axil_rready);
      if (read_request) begin
        axil_rdata <= read_hold;
      end
    end
  end

  always_ff @(posedge clk_lite) begin
    if (ar_take) begin
      read_index <= axil_araddr[11:2];
    end
  end

  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // strobes into the clk side
  logic register_write;
  logic register_read;
  logic ctrl_write;
  logic clear;

  assign register_write = write_request && !lite_enable;
  assign register_read = read_request && !lite_enable;
  assign ctrl_write = register_write && write_index == INDEX_CTRL && write_strobe;
  assign clear = ctrl_write && write_data[2];

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      flush_request <= 1'b0;
      log_pop <= 1'b0;
    end else begin
      if (ctrl_write) begin
        run <= write_data[0];
      end
      // A FLUSH written in the cycle of flush_done is met by that flush, since
      // every page taken so far has been copied. The repacker needs the
      // request low before it can finish another one.
      if (flush_done) begin
        flush_request <= 1'b0;
      end else if (ctrl_write && write_data[1]) begin
        flush_request <= 1'b1;
      end
      log_pop <= register_write && write_index == INDEX_LOG_POP;
    end
  end

  // counters
  // Each counter sits behind its own clock gate, opened by an event, a clear
  // or the reset.
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0][31:0] counter;

  assign counter_event = {confirm_ignored, update_squashed, update_failed, update_ok, page_sent,
                          framing_error || response_error, malformed, crc_error, record_dead,
                          record_live, record_good, page_taken};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;
    logic [31:0] count_next;
    logic [1:0]  restart;

    // Outside a clear or reset the gate opens only for an event, so the count
    // steps by a constant and the event stays out of the adder. Framing and
    // response errors of one cycle both count, and only the last multiplexer
    // sees them. A clear restarts the count at the events of its own cycle,
    // so none is lost.
    if (i == 6) begin : g_double
      logic [31:0] plus_one;
      logic [31:0] plus_two;

      assign plus_one = count + 32'd1;
      assign plus_two = {count[31:1] + 31'd1, count[0]};
      assign count_next = (framing_error && response_error) ? plus_two : plus_one;
      assign restart = (framing_error && response_error) ? 2'd2 : {1'b0, counter_event[i]};
    end else begin : g_single
      assign count_next = count + 32'd1;
      assign restart = {1'b0, counter_event[i]};
    end

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (!rst_n || clear || counter_event[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= {30'd0, restart};
      end else begin
        count <= count_next;
      end
    end

    assign counter[i] = count;
  end

  // read data
  logic        log_not_empty;
  logic [31:0] read_value;
  logic        read_clk;

  assign log_not_empty = log_count != 5'd0;

  always_comb begin
    read_value = '0;
    case (read_index)
      INDEX_ID: read_value = {ID_NAME, id_revision};
      INDEX_CONFIG: read_value = {8'd0, LOG_DEPTH, LOOKUP_DEPTH, 8'(WINDOW_DEPTH)};
      INDEX_CTRL: read_value = {31'd0, run};
      INDEX_STATUS: read_value = {19'd0, log_count, 5'd0, flush_request, log_not_empty, idle};
      INDEX_LOG_LOCATION: read_value = {1'b0, log_location & {31{log_not_empty}}};
      INDEX_LOG_LENGTH: read_value = {19'd0, log_length & {13{log_not_empty}}};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (read_index == INDEX_COUNTER + 10'(i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (register_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule
