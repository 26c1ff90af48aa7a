// ============================================================================
// snare_tree.sv
// Summary tree storage and its read port
// ============================================================================

module snare_tree
  import snare_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         l0_write,
  input  logic [8:0]   l0_addr,
  input  logic [2:0]   l0_child,
  input  logic [15:0]  l0_pair,
  input  logic         l1_write,
  input  logic [5:0]   l1_addr,
  input  logic [2:0]   l1_child,
  input  logic [15:0]  l1_pair,
  input  logic         l2_write,
  input  logic [2:0]   l2_addr,
  input  logic [2:0]   l2_child,
  input  logic [15:0]  l2_pair,
  input  logic         root_write,
  input  logic [2:0]   root_child,
  input  logic [15:0]  root_pair,

  input  logic         rd_en,
  input  logic [1:0]   rd_level,
  input  logic [8:0]   rd_addr,
  output logic [127:0] rd_data,
  output logic [127:0] root_word
);

  // --------------------------------------------------------------------------
  // L0 words: children 0-3 and 4-7 in two macros
  // --------------------------------------------------------------------------

  logic         l0_read;
  logic [1:0]   l0_select;
  logic [8:0]   l0_macro_addr;
  logic [63:0]  l0_mask;
  logic [1:0][63:0] l0_dout;

  assign l0_read       = rd_en & (rd_level == LEVEL_L0);
  assign l0_select[0]  = (l0_write & ~l0_child[2]) | l0_read;
  assign l0_select[1]  = (l0_write & l0_child[2]) | l0_read;
  assign l0_macro_addr = l0_write ? l0_addr : rd_addr;

  for (genvar lane = 0; lane < 4; lane++) begin : g_l0_mask
    assign l0_mask[16*lane +: 16] = {16{l0_child[1:0] == lane}};
  end

  for (genvar half = 0; half < 2; half++) begin : g_l0
    snare_sram_512x64 u_sram (
      .clk    (clk),
      .select (l0_select[half]),
      .write  (l0_write),
      .addr   (l0_macro_addr),
      .wdata  ({4{l0_pair}}),
      .wmask  (l0_mask),
      .rdata  (l0_dout[half])
    );
  end

  // --------------------------------------------------------------------------
  // L1 words: same split in two smaller macros
  // --------------------------------------------------------------------------

  logic         l1_read;
  logic [1:0]   l1_select;
  logic [5:0]   l1_macro_addr;
  logic [63:0]  l1_mask;
  logic [1:0][63:0] l1_dout;

  assign l1_read       = rd_en & (rd_level == LEVEL_L1);
  assign l1_select[0]  = (l1_write & ~l1_child[2]) | l1_read;
  assign l1_select[1]  = (l1_write & l1_child[2]) | l1_read;
  assign l1_macro_addr = l1_write ? l1_addr : rd_addr[5:0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_l1_mask
    assign l1_mask[16*lane +: 16] = {16{l1_child[1:0] == lane}};
  end

  for (genvar half = 0; half < 2; half++) begin : g_l1
    snare_sram_64x64 u_sram (
      .clk    (clk),
      .select (l1_select[half]),
      .write  (l1_write),
      .addr   (l1_macro_addr),
      .wdata  ({4{l1_pair}}),
      .wmask  (l1_mask),
      .rdata  (l1_dout[half])
    );
  end

  // --------------------------------------------------------------------------
  // L2 words and root in gated flip-flops
  // --------------------------------------------------------------------------

  logic [7:0][127:0] l2_words;

  for (genvar word = 0; word < 8; word++) begin : g_l2
    logic         gclk;
    logic [127:0] word_q;

    snare_clock_gate u_gate (
      .clk       (clk),
      .enable    (l2_write & (l2_addr == word)),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      for (int child = 0; child < 8; child++) begin
        if (l2_child == 3'(child)) begin
          word_q[16*child +: 16] <= l2_pair;
        end
      end
    end

    assign l2_words[word] = word_q;
  end

  logic root_gclk;

  snare_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_write),
    .test_mode (test_mode),
    .gclk      (root_gclk)
  );

  always_ff @(posedge root_gclk) begin
    for (int child = 0; child < 8; child++) begin
      if (root_child == 3'(child)) begin
        root_word[16*child +: 16] <= root_pair;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data registers
  // --------------------------------------------------------------------------

  // The L0 register takes the macro outputs with no logic in front, because
  // the 512x64 read leaves almost no slack. The faster 64x64 macros leave room
  // for the L2 word select ahead of the L1 register.

  logic [127:0] l0_data;
  logic [127:0] l1_data;
  logic         l2_read_q;
  logic [2:0]   l2_addr_q;
  logic         l0_level_q;
  logic         l0_level_qq;

  always_ff @(posedge clk) begin
    l2_read_q   <= rd_en & (rd_level == LEVEL_L2);
    l2_addr_q   <= rd_addr[2:0];
    l0_level_q  <= (rd_level == LEVEL_L0);
    l0_level_qq <= l0_level_q;
    l0_data     <= {l0_dout[1], l0_dout[0]};
    l1_data     <= l2_read_q ? l2_words[l2_addr_q] : {l1_dout[1], l1_dout[0]};
  end

  assign rd_data = l0_level_qq ? l0_data : l1_data;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Reads and writes never share a cycle. The check starts at the first
  // clock edge that sees the reset, since a start from a random state holds
  // random requests until the reset has acted. It is off in test mode,
  // where the scan chains drive the partition's command inputs.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || test_mode) !(rd_en && (l0_write || l1_write || l2_write || root_write)));

endmodule
