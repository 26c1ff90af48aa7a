// ============================================================================
// snare_fetch_arbiter.sv
// Round-robin memory read port of four channels
// ============================================================================

module snare_fetch_arbiter
  import snare_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Channel requests
  input  logic [3:0]                        fetch_req_valid,
  output logic [3:0]                        fetch_req_ready,
  input  logic [3:0][ADDR_BITS-1:0]         fetch_req_addr,
  input  logic [3:0][CHAN_TAG_BITS-1:0]     fetch_req_tag,

  // Channel returns
  output logic [3:0]                        fetch_ret_valid,
  output logic [CHAN_TAG_BITS-1:0]          fetch_ret_tag,
  output logic [63:0]                       fetch_ret_data,

  // Memory port
  output logic                              mem_req_valid,
  input  logic                              mem_req_ready,
  output logic [ADDR_BITS-1:0]              mem_req_addr,
  output logic [TAG_BITS-1:0]               mem_req_tag,
  input  logic                              mem_ret_valid,
  input  logic [TAG_BITS-1:0]               mem_ret_tag,
  input  logic [63:0]                       mem_ret_data
);

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  logic [1:0] last_grant;
  logic [3:0] grant;
  logic [1:0] grant_channel;
  logic       space;
  logic       take;

  always_comb begin
    logic [1:0] candidate;
    grant         = '0;
    grant_channel = last_grant;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_grant + 2'(step);
      if (fetch_req_valid[candidate]) begin
        grant         = 4'b0001 << candidate;
        grant_channel = candidate;
      end
    end
  end

  assign take            = space & (|fetch_req_valid);
  assign fetch_req_ready = space ? grant : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (take) begin
      last_grant <= grant_channel;
    end
  end

  // --------------------------------------------------------------------------
  // Request register with skid entry
  // --------------------------------------------------------------------------

  // The skid entry keeps mem_req_ready off the channels' ready inputs, so
  // the east pin only reaches flip-flop enables.
  logic [ADDR_BITS-1:0] take_addr;
  logic [TAG_BITS-1:0]  take_tag;
  logic                 skid_valid;
  logic [ADDR_BITS-1:0] skid_addr;
  logic [TAG_BITS-1:0]  skid_tag;
  logic                 out_free;

  assign take_addr = fetch_req_addr[grant_channel];
  assign take_tag  = {grant_channel, fetch_req_tag[grant_channel]};
  assign space     = ~skid_valid;
  assign out_free  = ~mem_req_valid | mem_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (out_free) begin
      mem_req_valid <= skid_valid | take;
      skid_valid    <= 1'b0;
    end else begin
      skid_valid    <= skid_valid | take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      mem_req_addr <= skid_valid ? skid_addr : take_addr;
      mem_req_tag  <= skid_valid ? skid_tag  : take_tag;
    end
    if (!out_free && !skid_valid) begin
      skid_addr <= take_addr;
      skid_tag  <= take_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Return steering
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ret_valid <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        fetch_ret_valid[channel] <= mem_ret_valid & (mem_ret_tag[7:6] == 2'(channel));
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_ret_tag  <= mem_ret_tag[CHAN_TAG_BITS-1:0];
    fetch_ret_data <= mem_ret_data;
  end

endmodule
