// Unknown values on the handshake, valid and event outputs of the routed bank after reset.
module scu_bank_xprop_tb;

  // TIMING
  // The bank's reset is synchronous and comes from a top flop. The top holds
  // it for at least its own minimum reset of 4 cfg_clk plus 4 clk_core
  // periods less the clk_core edge that the synchronizer can miss.
  localparam real CORE_PERIOD = 0.937;
  localparam real CFG_PERIOD = 10.0;
  localparam int RESET_EDGES = $rtoi((4 * CFG_PERIOD + 4 * CORE_PERIOD) / CORE_PERIOD) - 1;
  localparam int CHECKED_EDGES = 200;            // edges after the release

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  // DESIGN
  logic grp_ready;
  logic vic_req;
  logic vic_req_multi;
  logic vic_valid;
  logic bank_empty;
  logic evt_hit;
  logic evt_miss;
  logic evt_evict;

  scu_bank dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .grp_valid     (1'b0),
    .grp_ready     (grp_ready),
    .grp_tag       ('0),
    .grp_half      (1'b0),
    .grp_data      ('0),
    .grp_mask      ('0),
    .vic_req       (vic_req),
    .vic_req_multi (vic_req_multi),
    .vic_grant     (1'b0),
    .vic_valid     (vic_valid),
    .vic_addr      (),
    .vic_data      (),
    .vic_mask      (),
    .flush_req     (1'b0),
    .bank_empty    (bank_empty),
    .evt_hit       (evt_hit),
    .evt_miss      (evt_miss),
    .evt_evict     (evt_evict),
    .ft_in         ('0),
    .ft_out        ()
  );

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{"grp_ready", "vic_req", "vic_req_multi", "vic_valid",
                                        "bank_empty", "evt_hit", "evt_miss", "evt_evict"};
  wire [OUTPUTS-1:0] controls = {evt_evict, evt_miss, evt_hit, bank_empty,
                                 vic_valid, vic_req_multi, vic_req, grp_ready};

  // RESET
  // Released at a falling edge, as a flop on the same clock would change it
  int edges = 0;
  int unknown_at_start = -1;

  always @(posedge clk_core) begin
    if (unknown_at_start < 0) unknown_at_start = $countbits(controls, 1'bx, 1'bz);
    edges++;
  end

  initial begin
    wait (edges == RESET_EDGES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  // CHECK
  int checked_edges = 0;
  int samples = 0;
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];

  initial begin
    foreach (unknown[output_index]) begin
      unknown[output_index] = 0;
      first_unknown[output_index] = -1;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      checked_edges++;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        samples++;
        if ($isunknown(controls[output_index])) begin
          if (unknown[output_index] == 0) first_unknown[output_index] = checked_edges;
          unknown[output_index]++;
        end
      end
    end
  end

  initial begin
    automatic int failed = 0;
    wait (checked_edges == CHECKED_EDGES);
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index] == 0) begin
        $display("%0s known at every edge, %b at the end", NAMES[output_index], controls[output_index]);
      end
      else begin
        failed++;
        $display("FAIL %0s unknown at %0d edges, first at edge %0d after the release",
                 NAMES[output_index], unknown[output_index], first_unknown[output_index]);
      end
    end
    $display("%0d of %0d outputs unknown at the first edge", unknown_at_start, OUTPUTS);
    if (failed == 0) begin
      $display("OUTPUTS PASS: 0 unknown of %0d samples of %0d outputs over %0d edges after a reset of %0d edges (limit 0)",
               samples, OUTPUTS, checked_edges, RESET_EDGES);
    end
    else begin
      $display("OUTPUTS FAIL: %0d of %0d outputs unknown after reset (limit 0)", failed, OUTPUTS);
      $error("an output is unknown after reset");
    end
    $finish;
  end

endmodule
