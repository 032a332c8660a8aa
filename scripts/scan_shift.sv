`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;      // compared bits beyond the longest chain

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  keflavik_txd dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (1'b1),
    .presetn        (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_tag        (144'h0),
    .req_x0         (4'h0),
    .req_x1         (4'h0),
    .req_x1_next    (1'b0),
    .req_y0         (4'h0),
    .req_y1         (4'h0),
    .req_y1_next    (1'b0),
    .req_footprint  (4'h0),
    .req_format     (1'b0),
    .blk_miss_valid (),
    .blk_miss_ready (1'b0),
    .blk_miss_tag   (),
    .blk_valid      (1'b0),
    .blk_ready      (),
    .blk_data       (128'h0),
    .tex_valid      (),
    .tex_ready      (1'b0),
    .tex_data       (),
    .tex_last       (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'h0),
    .apb_pwdata     (32'h0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    ()
  );

  // CHAIN TABLE
  // One line a chain: shift latency in rising edges in [31:16], 1 in [0]
  // when the chain inverts (an odd number of flops with QN only).
  logic [31:0] table_words [CHAINS];
  int          latency [CHAINS];
  bit          inverts [CHAINS];
  int          cycles;

  // Both clocks at 10 ns and in phase, as the shift mode's constraints have them.
  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

  bit history [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int errors = 0;
  int unsigned lfsr = 32'hACE1_2468;

  function automatic bit next_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains file");
      $error("no chain table");
      $finish;
    end
    $readmemh(path, table_words);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain]) || table_words[chain][31:16] == 0) begin
        $display("SCAN FAIL chain table line %0d is missing", chain);
        $error("bad chain table");
        $finish;
      end
      latency[chain] = table_words[chain][31:16];
      inverts[chain] = table_words[chain][0];
      if (latency[chain] + EXTRA > cycles)
        cycles = latency[chain] + EXTRA;
    end

    // Each rising edge t takes the bit driven after edge t-1. scan_out is
    // read just before edge t+1 and must show the bit of edge t-latency+1.
    for (int t = 1; t <= cycles; t++) begin
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = next_bit();
        scan_in[chain] = value;
        history[chain].push_back(value);
      end
      #8;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        // history[k] holds the bit taken at edge k+2
        source = t - latency[chain] - 1;
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][source] ^ inverts[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("[%0.1f ns] SCAN chain %0d: scan_out %b, expected %b", $realtime, chain,
                       scan_out[chain], history[chain][source] ^ inverts[chain]);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: latency %0d, %s, %0d bits compared, %0d wrong", chain, latency[chain],
               inverts[chain] ? "inverting" : "not inverting", compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] < EXTRA)
        errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", errors);
      $error("scan shift mismatch");
    end
    $finish;
  end

endmodule
