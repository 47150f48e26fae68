// Scan shift of the routed bank partition through all of its chains.
module scu_bank_scan_tb;

  // CLOCK
  // The shift mode runs clk_core at 5 ns
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;         // unused by the bank
  logic done;

  always #2.5 clk_core = !clk_core;

  // DESIGN
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  scu_bank dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .grp_valid     (1'b0),
    .grp_ready     (),
    .grp_tag       ('0),
    .grp_half      (1'b0),
    .grp_data      ('0),
    .grp_mask      ('0),
    .vic_req       (),
    .vic_req_multi (),
    .vic_grant     (1'b0),
    .vic_valid     (),
    .vic_addr      (),
    .vic_data      (),
    .vic_mask      (),
    .flush_req     (1'b0),
    .bank_empty    (),
    .evt_hit       (),
    .evt_miss      (),
    .evt_evict     (),
    .ft_in         ('0),
    .ft_out        ()
  );

  assign scan_out[39:8] = '0;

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
