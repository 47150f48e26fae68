// Drives every scan chain with its own pattern and checks what comes back.
module scan_shift #(
  parameter int MARGIN = 256       // compared bits beyond the longest chain
) (
  input  logic clk_core,
  input  logic cfg_clk,
  output logic [39:0] scan_in,     // only the chains of the level are used
  input  logic [39:0] scan_out,
  output logic done
);

  // Chain lengths, inversions and clocks, traced from the netlist
  `include "scan_chains.svh"

  function automatic int longest();
    int result = 0;
    foreach (SCAN_LENGTH[chain]) result = SCAN_LENGTH[chain] > result ? SCAN_LENGTH[chain] : result;
    return result;
  endfunction

  function automatic bit uses(bit on_cfg_clk);
    foreach (SCAN_ON_CFG_CLK[chain]) if (SCAN_ON_CFG_CLK[chain] == on_cfg_clk) return 1'b1;
    return 1'b0;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  logic        sent     [SCAN_CHAINS][CYCLES];
  logic        received [SCAN_CHAINS][CYCLES];
  logic [31:0] lfsr     [SCAN_CHAINS];
  int          core_cycle;
  int          cfg_cycle;

  // PATTERN
  // A 32-bit Galois LFSR per chain, each from its own seed, so that a chain
  // joined to another one reads back the wrong data.
  function automatic logic [31:0] step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  initial begin
    scan_in = '0;
    done = 1'b0;
    core_cycle = 0;
    cfg_cycle = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      lfsr[chain] = 32'h1ACE_0001 + 32'h0101_3579 * chain;
    end
  end

  // SHIFT
  // The input changes and the output is sampled at the falling edge of the
  // chain's own clock. The output sampled at falling edge t carries the bit
  // driven at falling edge t - length.
  task automatic shift(input bit on_cfg_clk, input int cycle);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_ON_CFG_CLK[chain] != on_cfg_clk) continue;
      received[chain][cycle] = scan_out[chain];
      sent[chain][cycle] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
      lfsr[chain] = step(lfsr[chain]);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_cycle < CYCLES) begin
      shift(1'b0, core_cycle);
      core_cycle++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_cycle < CYCLES) begin
      shift(1'b1, cfg_cycle);
      cfg_cycle++;
    end
  end

  // CHECK
  // Offset and polarity at which a chain's output matches its input, or -1
  function automatic int measured_length(int chain, output bit inverts);
    for (int offset = 0; offset < CYCLES - 64; offset++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        automatic bit match = 1'b1;
        for (int cycle = offset; cycle < CYCLES && match; cycle++) begin
          match = received[chain][cycle] === (sent[chain][cycle - offset] ^ polarity[0]);
        end
        if (match) begin
          inverts = polarity[0];
          return offset;
        end
      end
    end
    inverts = 1'b0;
    return -1;
  endfunction

  initial begin
    automatic int failed = 0;
    automatic int compared = 0;
    wait ((core_cycle == CYCLES || !uses(1'b0)) && (cfg_cycle == CYCLES || !uses(1'b1)));
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      automatic int length = SCAN_LENGTH[chain];
      automatic int unknown = 0;
      automatic int wrong = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        automatic logic expected = sent[chain][cycle - length] ^ SCAN_INVERTS[chain];
        if ($isunknown(received[chain][cycle])) unknown++;
        else if (received[chain][cycle] !== expected) wrong++;
      end
      compared += CYCLES - length;
      if (unknown == 0 && wrong == 0) begin
        $display("chain %0d: %0d flops, %0s, %0d bits back", chain, length,
                 SCAN_INVERTS[chain] ? "inverted" : "not inverted", CYCLES - length);
      end
      else begin
        bit inverts;
        automatic int measured = measured_length(chain, inverts);
        failed++;
        $display("FAIL chain %0d: %0d unknown and %0d wrong of %0d bits after %0d cycles; %0s", chain,
                 unknown, wrong, CYCLES - length, length,
                 measured < 0 ? "no length matches" :
                 $sformatf("the data comes back after %0d cycles, %0s", measured,
                           inverts ? "inverted" : "not inverted"));
      end
    end
    if (failed == 0) begin
      $display("SHIFT PASS: %0d of %0d chains return their pattern, %0d bits compared, %0d cycles",
               SCAN_CHAINS, SCAN_CHAINS, compared, CYCLES);
    end
    else begin
      $display("SHIFT FAIL: %0d of %0d chains wrong (limit 0)", failed, SCAN_CHAINS);
      $error("the shift check failed");
    end
    done = 1'b1;
  end

endmodule
