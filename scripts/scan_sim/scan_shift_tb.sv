// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain table from the chain list
  `include "scan_chains.svh"

  typedef enum int {RANDOM, ZEROS, ONES, ALTERNATING} fill_t;

  localparam int RANDOM_SHIFTS = LONGEST + 32;
  localparam int CONSTANT_SHIFTS = LONGEST + 8;
  localparam int STOP_STEPS = 64;
  localparam int SHIFTS_MAX = 2 * RANDOM_SHIFTS + 3 * CONSTANT_SHIFTS + 2 * STOP_STEPS + 8;
  localparam int MATCH_MIN = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Netlist under test
  `include "scan_shift_dut.svh"

  bit in_history [CHAINS][SHIFTS_MAX];
  bit out_history [CHAINS][SHIFTS_MAX + 1];
  int shifts [CHAINS];
  int compared [CHAINS];
  int shift_errors [CHAINS];
  int hold_errors [CHAINS];
  int first_error [CHAINS];
  int unsigned random_state = 32'h1234_5678;

  // Step a xorshift generator, the same on every simulator
  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  function automatic bit fill_bit(fill_t fill, int index);
    case (fill)
      ZEROS: return 1'b0;
      ONES: return 1'b1;
      ALTERNATING: return index[0];
      default: return random_bit();
    endcase
  endfunction

  // Compare every chain against its input delayed by its length
  task automatic check_outputs(bit core_run, bit fabric_run);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int count = shifts[chain];
      int length = CHAIN_LENGTH[chain];
      bit running = CHAIN_ON_HCLK[chain] ? fabric_run : core_run;
      bit expected;
      if (running) begin
        out_history[chain][count] = scan_out[chain];
      end
      if (count < length) begin
        continue;
      end
      expected = in_history[chain][count - length] ^ length[0];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (shift_errors[chain] + hold_errors[chain] == 0) begin
          first_error[chain] = count;
        end
        if (running) begin
          shift_errors[chain]++;
        end else begin
          hold_errors[chain]++;
        end
      end
    end
  endtask

  // Pulse each running clock once, clk rising before hclk
  task automatic pulse(bit core_run, bit fabric_run);
    #2 clk = core_run;
    #3 clk = 1'b0;
    #1 hclk = fabric_run;
    #3 hclk = 1'b0;
    #1;
  endtask

  // Shift once on each running clock.
  // Chains of a stopped clock get fresh random inputs, which they must ignore.
  task automatic step(bit core_run, bit fabric_run, fill_t fill);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit running = CHAIN_ON_HCLK[chain] ? fabric_run : core_run;
      if (running) begin
        scan_in[chain] = fill_bit(fill, shifts[chain]);
        in_history[chain][shifts[chain]] = scan_in[chain];
      end else begin
        scan_in[chain] = random_bit();
      end
    end
    pulse(core_run, fabric_run);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_HCLK[chain] ? fabric_run : core_run) begin
        shifts[chain]++;
      end
    end
    check_outputs(core_run, fabric_run);
  endtask

  task automatic run_phase(string name, int steps, bit core_run, bit fabric_run, fill_t fill);
    $display("scan: %0s, %0d steps, clk %0s, hclk %0s", name, steps,
             core_run ? "running" : "stopped", fabric_run ? "running" : "stopped");
    for (int index = 0; index < steps; index++) begin
      step(core_run, fabric_run, fill);
    end
  endtask

  // Find the delay and polarity that explain a failing chain
  function automatic string diagnose(int chain);
    int count = shifts[chain];
    for (int delay = 1; delay <= count - MATCH_MIN; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit consistent = 1'b1;
        for (int index = delay + 1; index <= count; index++) begin
          if (out_history[chain][index] !== (in_history[chain][index - delay] ^ inverted[0])) begin
            consistent = 1'b0;
            break;
          end
        end
        if (consistent) begin
          return $sformatf("shifts like a chain of %0d flops, %0s", delay,
                           inverted ? "inverting" : "non-inverting");
        end
      end
    end
    return "matches no chain length";
  endfunction

  string failing;
  string clock_name;
  int failures;

  initial begin
    // Replace a zero seed, which would hold the generator at zero
    if (!$value$plusargs("seed=%d", random_state) || random_state == 0) begin
      random_state = 32'h1234_5678;
    end
    $display("scan: %0d chains, longest %0d flops, seed %0d", CHAINS, LONGEST, random_state);

    // Reset with scan enabled and both clocks running
    repeat (8) pulse(1'b1, 1'b1);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) pulse(1'b1, 1'b1);

    // Fill, stop each clock in turn, then shift the fixed patterns and flush
    run_phase("random fill", RANDOM_SHIFTS, 1'b1, 1'b1, RANDOM);
    run_phase("hclk stopped", STOP_STEPS, 1'b1, 1'b0, RANDOM);
    run_phase("clk stopped", STOP_STEPS, 1'b0, 1'b1, RANDOM);
    run_phase("all zeros", CONSTANT_SHIFTS, 1'b1, 1'b1, ZEROS);
    run_phase("all ones", CONSTANT_SHIFTS, 1'b1, 1'b1, ONES);
    run_phase("alternating", CONSTANT_SHIFTS, 1'b1, 1'b1, ALTERNATING);
    run_phase("random flush", RANDOM_SHIFTS, 1'b1, 1'b1, RANDOM);

    // Report each chain
    failing = "";
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock_name = CHAIN_ON_HCLK[chain] ? "hclk" : "clk";
      if (shift_errors[chain] + hold_errors[chain] == 0) begin
        $display("scan: chain %0d (%0s, %0d flops) passed, %0d shifts, %0d outputs compared",
                 chain, clock_name, CHAIN_LENGTH[chain], shifts[chain], compared[chain]);
      end else begin
        $display("scan: chain %0d (%0s, %0d flops) FAILED, %0d shift and %0d hold mismatches from shift %0d, %0s",
                 chain, clock_name, CHAIN_LENGTH[chain], shift_errors[chain], hold_errors[chain],
                 first_error[chain], diagnose(chain));
        failing = {failing, $sformatf(" %0d", chain)};
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL chains%0s", failing);
      $fatal(1, "scan: %0d chains failed", failures);
    end
  end

endmodule
