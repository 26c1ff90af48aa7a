// ============================================================================
// snare_fetch_mux.sv
// Round-robin fetch request mux with return steering
// ============================================================================

module snare_fetch_mux
  import snare_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  abort,
  input  logic [WALKERS-1:0]                    req_valid,
  output logic [WALKERS-1:0]                    req_grant,
  input  logic [WALKERS-1:0][ADDR_BITS-1:0]     req_addr,
  input  logic [WALKERS-1:0][1:0]               req_slot,
  output logic [WALKERS-1:0]                    cancel_valid,
  output logic [1:0]                            cancel_slot,
  output logic                                  fetch_req_valid,
  input  logic                                  fetch_req_ready,
  output logic [ADDR_BITS-1:0]                  fetch_req_addr,
  output logic [CHAN_TAG_BITS-1:0]              fetch_req_tag,
  input  logic                                  fetch_ret_valid,
  input  logic [CHAN_TAG_BITS-1:0]              fetch_ret_tag,
  output logic [WALKERS-1:0]                    ret_valid,
  output logic [1:0]                            ret_slot
);

  logic [WALKERS-1:0]   after_last;
  logic [WALKERS-1:0]   masked;
  logic [WALKERS-1:0]   candidates;
  logic [WALKERS-1:0]   pick;
  logic                 load;
  logic [2:0]           pick_walker;
  logic [ADDR_BITS-1:0] pick_addr;
  logic [1:0]           pick_slot;

  // Round robin
  assign load       = (!fetch_req_valid || fetch_req_ready) && !abort;
  assign masked     = req_valid & after_last;
  assign candidates = (masked != '0) ? masked : req_valid;
  assign pick       = candidates & (~candidates + 1'b1);
  assign req_grant  = load ? pick : '0;

  always_comb begin
    pick_walker = 3'd0;
    pick_addr   = '0;
    pick_slot   = 2'd0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (pick[walker]) begin
        pick_walker = 3'(walker);
        pick_addr   = req_addr[walker];
        pick_slot   = req_slot[walker];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (load && req_valid != '0) begin
      after_last <= ~(pick | (pick - 1'b1));
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req_valid <= 1'b0;
    end else if (abort) begin
      fetch_req_valid <= 1'b0;
    end else if (load) begin
      fetch_req_valid <= req_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load && req_valid != '0) begin
      fetch_req_addr <= pick_addr;
      fetch_req_tag  <= {pick_walker, 1'b0, pick_slot};
    end
  end

  // Request withdrawn at an abort
  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      cancel_valid[walker] = abort && fetch_req_valid && !fetch_req_ready && fetch_req_tag[5:3] == 3'(walker);
    end
  end

  assign cancel_slot = fetch_req_tag[1:0];

  // Return steering
  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      ret_valid[walker] = fetch_ret_valid && fetch_ret_tag[5:3] == 3'(walker);
    end
  end

  assign ret_slot = fetch_ret_tag[1:0];

  // Slots 4 to 7 are never requested
  logic unused_tag_bit;

  assign unused_tag_bit = fetch_ret_tag[2];

endmodule
