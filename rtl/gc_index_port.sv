// Index port
// Lookups from liveness and compare-and-swaps from the update unit share one
// request register at the north port, taking turns when both wait. Responses
// are registered straight off the port and handed to their unit by the
// operation field; a response with an unknown operation is dropped and
// counted.
module gc_index_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [63:0]  lookup_hash,
  output logic         lookup_response_valid,
  output logic [1:0]   lookup_response_result,
  output logic [63:0]  lookup_response_hash,
  output logic [30:0]  lookup_response_location,

  input  logic         update_valid,
  output logic         update_ready,
  input  logic [63:0]  update_hash,
  input  logic [30:0]  update_old,
  input  logic [30:0]  update_new,
  output logic         update_response_valid,
  output logic [1:0]   update_response_result,

  output logic         response_error,

  output logic [127:0] idx_req_data,
  output logic         idx_req_valid,
  input  logic         idx_req_ready,
  // Bits 127:99 of a response read zero and are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] idx_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         idx_rsp_valid,
  output logic         idx_rsp_ready
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_SWAP = 2'd1;

  logic       request_load;
  logic       grant_lookup;
  logic       grant_update;
  logic       update_turn;
  logic       lookup_last;
  logic       update_taken;
  logic       lookup_last_next;
  logic       lookup_first;
  logic       response_valid;
  logic       response_taken;
  logic       response_ready_before;
  logic [98:0] response_data;
  logic [1:0] response_operation;

  // request arbitration
  // The turn is a register, so lookup_ready and the data select do not wait
  // for update_valid, which comes late out of the overwrite compare. An
  // update that is squashed on its turn leaves the port empty for a cycle.
  assign request_load = !idx_req_valid || idx_req_ready;
  assign lookup_ready = request_load && !update_turn;
  assign update_ready = request_load && (update_turn || !lookup_valid);
  assign grant_lookup = lookup_valid && lookup_ready;
  assign grant_update = update_valid && update_ready;

  // After a lookup has been taken, the turn goes to an update that waits,
  // or to one that was taken on the edge before: the update unit presents
  // at most every other cycle, so its next update may only just be coming.
  assign lookup_last_next = grant_lookup || (lookup_last && !grant_update);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_last <= 1'b0;
      update_taken <= 1'b0;
      update_turn <= 1'b0;
    end else begin
      lookup_last <= lookup_last_next;
      update_taken <= grant_update;
      update_turn <= lookup_last_next && !grant_update && (update_valid || update_taken);
    end
  end

  // request register at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_req_valid <= 1'b0;
    end else if (request_load) begin
      idx_req_valid <= grant_update || grant_lookup;
    end
  end

  // The data select comes from the turn alone; only the load enable waits
  // for idx_req_ready.
  assign lookup_first = lookup_valid && !update_turn;

  always_ff @(posedge clk) begin
    if (request_load) begin
      idx_req_data <= lookup_first ? {31'd0, 31'd0, lookup_hash, OP_LOOKUP}
                                   : {update_new, update_old, update_hash, OP_SWAP};
    end
  end

  // response register at the port
  // The port flops load every cycle. A response counts only if it met our
  // ready on its edge, which the second ready flop remembers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_rsp_ready <= 1'b0;
      response_ready_before <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      idx_rsp_ready <= 1'b1;
      response_ready_before <= idx_rsp_ready;
      response_valid <= idx_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= idx_rsp_data[98:0];
  end

  // routing by operation
  assign response_taken = response_valid && response_ready_before;
  assign response_operation = response_data[1:0];

  assign lookup_response_valid = response_taken && response_operation == OP_LOOKUP;
  assign lookup_response_result = response_data[3:2];
  assign lookup_response_hash = response_data[67:4];
  assign lookup_response_location = response_data[98:68];

  assign update_response_valid = response_taken && response_operation == OP_SWAP;
  assign update_response_result = response_data[3:2];

  assign response_error = response_taken && response_operation[1];

endmodule
