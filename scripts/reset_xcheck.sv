`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [143:0] req_tag = '0;
  logic [3:0]   req_x0 = 4'd1;
  logic [3:0]   req_x1 = 4'd2;
  logic [3:0]   req_y0 = 4'd1;
  logic [3:0]   req_y1 = 4'd2;
  logic         blk_miss_valid;
  logic         blk_miss_ready = 1'b1;
  logic [35:0]  blk_miss_tag;
  logic         blk_valid = 1'b0;
  logic         blk_ready;
  logic [127:0] blk_data = '0;
  logic         tex_valid;
  logic         tex_ready = 1'b1;
  logic [127:0] tex_data;
  logic         tex_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  keflavik_txd dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_tag        (req_tag),
    .req_x0         (req_x0),
    .req_x1         (req_x1),
    .req_x1_next    (1'b0),
    .req_y0         (req_y0),
    .req_y1         (req_y1),
    .req_y1_next    (1'b0),
    .req_footprint  (4'd0),
    .req_format     (1'b0),
    .blk_miss_valid (blk_miss_valid),
    .blk_miss_ready (blk_miss_ready),
    .blk_miss_tag   (blk_miss_tag),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_data       (blk_data),
    .tex_valid      (tex_valid),
    .tex_ready      (tex_ready),
    .tex_data       (tex_data),
    .tex_last       (tex_last),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // CLOCKS
  always #0.400 clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  // CHECKS
  int  errors = 0;
  bit  core_checks = 1'b0;
  bit  apb_checks = 1'b0;
  int  core_edges_checked = 0;
  int  apb_edges_checked = 0;

  task automatic unknown(input string name);
    errors++;
    if (errors <= 20)
      $display("[%0.3f ns] XCHECK unknown %s", $realtime, name);
  endtask

  always @(posedge clk) begin
    if (core_checks) begin
      core_edges_checked++;
      if ($isunknown(req_ready))      unknown("req_ready");
      if ($isunknown(blk_ready))      unknown("blk_ready");
      if ($isunknown(blk_miss_valid)) unknown("blk_miss_valid");
      if (blk_miss_valid === 1'b1 && $isunknown(blk_miss_tag)) unknown("blk_miss_tag");
      if ($isunknown(tex_valid))      unknown("tex_valid");
      if (tex_valid === 1'b1 && $isunknown({tex_last, tex_data})) unknown("tex_data or tex_last");
`ifdef XCHECK_INTERNAL
      if ($isunknown(dut.u_intake.entry_full))          unknown("u_intake.entry_full");
      if ($isunknown(dut.u_intake.fifo_count))          unknown("u_intake.fifo_count");
      if ($isunknown(dut.u_intake.miss_full))           unknown("u_intake.miss_full");
      if ($isunknown(dut.u_lookup.first_valid))         unknown("u_lookup.first_valid");
      if ($isunknown(dut.u_lookup.second_valid))        unknown("u_lookup.second_valid");
      if ($isunknown(dut.u_lookup.waiting))             unknown("u_lookup.waiting");
      if ($isunknown(dut.u_lookup.pending_miss))        unknown("u_lookup.pending_miss");
      if ($isunknown(dut.u_lookup.pending_fill))        unknown("u_lookup.pending_fill");
      if ($isunknown(dut.u_lookup.entry_valid))         unknown("u_lookup.entry_valid");
      if ($isunknown(dut.u_lookup.lane_valid))          unknown("u_lookup.lane_valid");
      if ($isunknown(dut.u_unpack.intake_full))         unknown("u_unpack.intake_full");
      if ($isunknown(dut.u_unpack.stage_valid))         unknown("u_unpack.stage_valid");
      if ($isunknown(dut.u_unpack.output_valid))        unknown("u_unpack.output_valid");
      if ($isunknown(dut.u_unpack.phase))               unknown("u_unpack.phase");
      if ($isunknown({dut.g_lane[0].u_lane.valid_e3, dut.g_lane[0].u_lane.valid_e4,
                      dut.g_lane[0].u_lane.valid_e5, dut.g_lane[0].u_lane.valid_e6,
                      dut.g_lane[0].u_lane.valid_e7}))  unknown("g_lane[0].u_lane valid bits");
      if ($isunknown({dut.g_lane[1].u_lane.valid_e3, dut.g_lane[1].u_lane.valid_e4,
                      dut.g_lane[1].u_lane.valid_e5, dut.g_lane[1].u_lane.valid_e6,
                      dut.g_lane[1].u_lane.valid_e7}))  unknown("g_lane[1].u_lane valid bits");
      if ($isunknown(dut.u_output.arrived))             unknown("u_output.arrived");
      if ($isunknown(dut.u_output.next_group))          unknown("u_output.next_group");
      if ($isunknown(dut.u_output.entry_valid))         unknown("u_output.entry_valid");
      if ($isunknown(dut.u_output.read_select))         unknown("u_output.read_select");
      if ($isunknown(dut.u_output.write_select))        unknown("u_output.write_select");
      if ($isunknown({dut.u_output.valid_flop, dut.u_output.taken}))
                                                        unknown("u_output.valid_flop or taken");
      // taken_last is read only with taken (the pair count), and loads from
      // an entry's last flag, which is written only with the entry.
      if (dut.u_output.taken === 1'b1 && $isunknown(dut.u_output.taken_last))
                                                        unknown("u_output.taken_last");
      if ($isunknown(dut.u_intake.blocks_owed))         unknown("u_intake.blocks_owed");
      if ($isunknown(dut.u_intake.request_taken))       unknown("u_intake.request_taken");
      if ($isunknown(dut.u_output.advance_flop))        unknown("u_output.advance_flop");
      if ($isunknown(dut.u_counters.known))             unknown("u_counters.known");
      if ($isunknown(dut.u_counters.reset_state))       unknown("u_counters.reset_state");
      if ($isunknown(dut.u_counters.reset_hold))        unknown("u_counters.reset_hold");
`endif
    end
  end

  always @(posedge pclk) begin
    if (apb_checks) begin
      apb_edges_checked++;
      if ($isunknown(apb_pready))  unknown("apb_pready");
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr");
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) unknown("apb_prdata");
`ifdef XCHECK_INTERNAL
      if ($isunknown(dut.u_apb.state))              unknown("u_apb.state");
      if ($isunknown(dut.u_apb.profile_pending))    unknown("u_apb.profile_pending");
      if ($isunknown(dut.u_apb.profile_request))    unknown("u_apb.profile_request");
      if ($isunknown(dut.u_apb.invalidate_request)) unknown("u_apb.invalidate_request");
      if ($isunknown(dut.u_apb.snapshot_request))   unknown("u_apb.snapshot_request");
`endif
    end
  end

`ifdef XCHECK_INTERNAL
  // ROOT CLOCK GATES IN RESET
  // Behavioural flops take a rising edge from 0 to X as a clock edge, so in
  // the RTL a gate whose enable misses the reset still resets its registers
  // from an unknown start. Every root gate must therefore pass a known high
  // clock on every edge of the reset window, as its cell must in silicon.
  bit reset_window = 1'b0;
  int window_edges = 0;
  int gate_misses[string];

  always @(posedge clk)
    if (reset_window)
      window_edges++;

`define CHECK_GATE(name, path) \
  always @(posedge clk) if (reset_window) begin #0.1; \
    if ((path) !== 1'b1) gate_misses[name] = gate_misses.exists(name) ? gate_misses[name] + 1 : 1; end

  `CHECK_GATE("u_intake", dut.u_intake.u_clock_gate.gated_clk)
  `CHECK_GATE("u_lookup", dut.u_lookup.u_clock_gate.gated_clk)
  `CHECK_GATE("u_unpack", dut.u_unpack.u_clock_gate.gated_clk)
  `CHECK_GATE("g_lane[0].u_lane", dut.g_lane[0].u_lane.u_clock_gate.gated_clk)
  `CHECK_GATE("g_lane[1].u_lane", dut.g_lane[1].u_lane.u_clock_gate.gated_clk)
  `CHECK_GATE("u_output", dut.u_output.u_clock_gate.gated_clk)
  `CHECK_GATE("u_counters", dut.u_counters.u_clock_gate.gated_clk)
  `CHECK_GATE("u_bank0", dut.u_bank0.u_clock_gate.gated_clk)
  `CHECK_GATE("u_bank1", dut.u_bank1.u_clock_gate.gated_clk)
  `CHECK_GATE("u_bank2", dut.u_bank2.u_clock_gate.gated_clk)
  `CHECK_GATE("u_bank3", dut.u_bank3.u_clock_gate.gated_clk)

  task automatic check_gates();
    string names[$] = '{"u_intake", "u_lookup", "u_unpack", "g_lane[0].u_lane", "g_lane[1].u_lane",
                        "u_output", "u_counters", "u_bank0", "u_bank1", "u_bank2", "u_bank3"};
    if (window_edges < 30) begin
      errors++;
      $display("XCHECK gate reset window of %0d clock edges is too short", window_edges);
    end
    foreach (names[i])
      if (gate_misses.exists(names[i])) begin
        errors++;
        $display("XCHECK gate %s was not high on %0d of %0d clock edges in reset", names[i],
                 gate_misses[names[i]], window_edges);
      end
  endtask
`endif

  // STIMULUS
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #2.5;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #2.5;
    apb_penable = 1'b1;
    for (int waits = 0; waits < 200; waits++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    #2.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // One LDR void-extent block, requested once, so that the miss, block and
  // texel streams each carry one transfer after the reset.
  localparam logic [35:0] TAG = 36'h0_1234_5670;
  localparam logic [127:0] BLOCK = {64'hFF00_8000_4000_2300, 52'hF_FFFF_FFFF_FFFF, 2'b11, 1'b0, 9'h1FC};
  bit missed = 1'b0;
  bit delivered = 1'b0;

  always @(posedge clk) begin
    if (blk_miss_valid === 1'b1 && blk_miss_ready)
      missed <= 1'b1;
    if (missed && !delivered) begin
      blk_valid <= 1'b1;
      blk_data <= BLOCK;
      delivered <= 1'b1;
    end else begin
      blk_valid <= 1'b0;
    end
  end

  int pairs = 0;
  always @(posedge clk)
    if (tex_valid === 1'b1 && tex_ready)
      pairs++;

  initial begin
    // Both resets are asserted from time zero; checks start once the
    // synchronizers and registered outputs have seen them.
    repeat (4)
      @(posedge pclk);
    #1;
    apb_checks = 1'b1;
    repeat (8)
      @(posedge clk);
    #0.1;
    core_checks = 1'b1;
`ifdef XCHECK_INTERNAL
    reset_window = 1'b1;
`endif
    repeat (40)
      @(posedge clk);
`ifdef XCHECK_INTERNAL
    #0.1;
    reset_window = 1'b0;
    check_gates();
`endif

    // APB side out of reset first, then the core
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4)
      @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200)
      @(posedge clk);

    apb_access(1'b1, 12'h000, 32'h0);
    apb_access(1'b0, 12'h008, 32'h0);
    apb_access(1'b0, 12'h010, 32'h0);
    for (int wait_cycles = 0; wait_cycles < 2000 && req_ready !== 1'b1; wait_cycles++)
      @(posedge clk);
    if (req_ready !== 1'b1) begin
      errors++;
      $display("XCHECK req_ready did not rise after the profile was sent");
    end

    @(negedge clk);
    req_tag = {108'h0, TAG};
    req_valid = 1'b1;
    do @(posedge clk); while (req_ready !== 1'b1);
    #0.2;
    req_valid = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 500 && pairs < 2; wait_cycles++)
      @(posedge clk);
    if (pairs != 2) begin
      errors++;
      $display("XCHECK %0d texel pairs after one request, expected 2", pairs);
    end
    repeat (20)
      @(posedge clk);

    $display("XCHECK checked %0d clk edges and %0d pclk edges, %0d findings",
             core_edges_checked, apb_edges_checked, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown control values after reset");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL");
    $error("time limit reached");
    $finish;
  end

endmodule
