// Scan shift of the routed top with its four banks through all 40 chains.
module scu_scan_tb;

  // CLOCKS
  // Both clocks run at 5 ns in the shift mode. They are asynchronous, so
  // cfg_clk is offset from clk_core.
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic done;

  always #2.5 clk_core = !clk_core;

  initial begin
    #1.3;
    forever #2.5 cfg_clk = !cfg_clk;
  end

  // DESIGN
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  scu dut (
    .clk_core   (clk_core),
    .cfg_clk    (cfg_clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .st_valid   (1'b0),
    .st_ready   (),
    .st_active  ('0),
    .st_addr    ('0),
    .st_data    ('0),
    .st_be      ('0),
    .flush_req  (1'b0),
    .flush_ack  (),
    .l2w_valid  (),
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
    .csr_ack    (),
    .csr_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  scan_shift u_shift (
    .clk_core (clk_core),
    .cfg_clk  (cfg_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
