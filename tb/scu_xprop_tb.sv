// Unknown values on the handshake and valid outputs of the routed top after reset.
module scu_xprop_tb;

  // TIMING
  // Functional clocks. Both resets are held for the specified minimum of
  // 4 cfg_clk plus 4 clk_core periods from the first instant, while every
  // register is still unknown.
  localparam real CORE_PERIOD = 0.937;
  localparam real CFG_PERIOD = 10.0;
  localparam real RESET_LENGTH = 4 * CFG_PERIOD + 4 * CORE_PERIOD;
  localparam int CHECKED_EDGES = 200;            // clk_core edges after the release

  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(CFG_PERIOD / 2.0) cfg_clk = !cfg_clk;

  // DESIGN
  logic st_ready;
  logic flush_ack;
  logic l2w_valid;
  logic csr_ack;

  scu dut (
    .clk_core   (clk_core),
    .cfg_clk    (cfg_clk),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .st_valid   (1'b0),
    .st_ready   (st_ready),
    .st_active  ('0),
    .st_addr    ('0),
    .st_data    ('0),
    .st_be      ('0),
    .flush_req  (1'b0),
    .flush_ack  (flush_ack),
    .l2w_valid  (l2w_valid),
    .l2w_addr   (),
    .l2w_data   (),
    .l2w_mask   (),
    .l2w_credit (1'b0),
    .rret_in    ('0),
    .rret_out   (),
    .csr_req    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   ('0),
    .csr_wdata  ('0),
    .csr_ack    (csr_ack),
    .csr_rdata  (),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 4;
  localparam string NAMES [OUTPUTS] = '{"st_ready", "l2w_valid", "flush_ack", "csr_ack"};
  wire [OUTPUTS-1:0] controls = {csr_ack, flush_ack, l2w_valid, st_ready};

  // RESET
  initial begin
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  end

  // CHECK
  // Every control output is sampled at each rising edge of either clock
  // from the release on
  int core_edges = 0;
  int cfg_edges = 0;
  int samples = 0;
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int ready_edge = -1;
  int unknown_at_start = -1;

  initial begin
    foreach (unknown[output_index]) begin
      unknown[output_index] = 0;
      first_unknown[output_index] = -1;
    end
  end

  task automatic sample(input int edge_number);
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      samples++;
      if ($isunknown(controls[output_index])) begin
        if (unknown[output_index] == 0) first_unknown[output_index] = edge_number;
        unknown[output_index]++;
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (unknown_at_start < 0) unknown_at_start = $countbits(controls, 1'bx, 1'bz);
    if (rst_core_n) begin
      core_edges++;
      sample(core_edges);
      if (ready_edge < 0 && st_ready === 1'b1) ready_edge = core_edges;
    end
  end

  always @(posedge cfg_clk) begin
    if (rst_cfg_n) begin
      cfg_edges++;
      sample(core_edges);
    end
  end

  initial begin
    automatic int failed = 0;
    wait (core_edges == CHECKED_EDGES);
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index] == 0) begin
        $display("%0s known at every edge, %b at the end", NAMES[output_index], controls[output_index]);
      end
      else begin
        failed++;
        $display("FAIL %0s unknown at %0d edges, first at clk_core edge %0d after the release",
                 NAMES[output_index], unknown[output_index], first_unknown[output_index]);
      end
    end
    $display("%0d of %0d outputs unknown at the first clk_core edge", unknown_at_start, OUTPUTS);
    if (ready_edge < 0) $display("st_ready never high after the release");
    else $display("st_ready first high at clk_core edge %0d after the release", ready_edge);
    if (failed == 0) begin
      $display("OUTPUTS PASS: 0 unknown of %0d samples of %0d outputs over %0d clk_core and %0d cfg_clk edges after a %.2f ns reset (limit 0)",
               samples, OUTPUTS, core_edges, cfg_edges, RESET_LENGTH);
    end
    else begin
      $display("OUTPUTS FAIL: %0d of %0d outputs unknown after reset (limit 0)", failed, OUTPUTS);
      $error("an output is unknown after reset");
    end
    $finish;
  end

endmodule
