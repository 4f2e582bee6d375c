`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int FLOPS = `SCAN_FLOPS;
  localparam int STREAM = 32768;
  localparam int SPREAD = 97;
  localparam int SNAPSHOTS = 16;

  logic             core_clk = 1'b0;
  logic             reg_clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  // functional inputs stay open, because with scan_en high every scan flop
  // takes its scan input and every clock gate is open
  `SCAN_TOP dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pattern: one PRBS31 stream, read by chain k from bit SPREAD * k on
  bit stream [STREAM];

  initial begin
    logic [30:0] state;
    state = 31'h2aaa_5555;
    for (int index = 0; index < STREAM; index++) begin
      stream[index] = state[30];
      state = {state[29:0], state[30] ^ state[27]};
    end
  end

  int  length [WIDTH];
  bit  on_reg_clk [WIDTH];
  bit  listed [WIDTH];
  int  measured [WIDTH];
  bit  inverted [WIDTH];
  int  compared [WIDTH];
  int  mismatches [WIDTH];
  int  misplaced [WIDTH];

  // every flop of the chains under test, by name, in the stitch stage's order
  int   probe_chain [FLOPS];
  int   probe_stage [FLOPS];
  logic probe_value [FLOPS];
  bit   probe_wrong [FLOPS];

  task automatic sample_probes;
`include "scan_probes.svh"
  endtask

  // stage s of a chain holds the bit that entered s edges ago, and every stage inverts
  task automatic check_order(input bit reg_pass, input int edge_index);
    sample_probes();
    for (int flop = 0; flop < FLOPS; flop++) begin
      int chain = probe_chain[flop];
      if (on_reg_clk[chain] == reg_pass && probe_value[flop]
          !== (stream[SPREAD * chain + edge_index - 1 - probe_stage[flop]] ^ (probe_stage[flop] % 2 == 0))) begin
        probe_wrong[flop] = 1'b1;
      end
    end
  endtask

  // one pass for each clock, and only that clock pulses. a flop on the other
  // clock stands still and breaks its chain.
  task automatic shift(input bit reg_pass);
    int longest = 0;
    int cycles;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (listed[chain] && on_reg_clk[chain] == reg_pass) begin
        longest = length[chain] > longest ? length[chain] : longest;
        measured[chain] = -1;
      end
    end
    if (longest == 0) begin
      return;
    end

    // the pattern is longer than the chain, so every chain shows it whole
    cycles = 2 * longest + 64;
    if (SPREAD * WIDTH + cycles > STREAM) begin
      $fatal(1, "scan_shift_tb: the stream is too short for %0d cycles", cycles);
    end

    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        scan_in[chain] = listed[chain] && on_reg_clk[chain] == reg_pass ? stream[SPREAD * chain + edge_index - 1] : 1'b0;
      end
      #5;
      if (reg_pass) reg_clk = 1'b1;
      else core_clk = 1'b1;
      #5;
      reg_clk = 1'b0;
      core_clk = 1'b0;

      // a chain's output stays unknown until the first pattern bit arrives,
      // because simulation starts with every flop unknown
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (!listed[chain] || on_reg_clk[chain] != reg_pass) begin
          continue;
        end
        if (measured[chain] < 0) begin
          if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1) begin
            measured[chain] = edge_index;
            inverted[chain] = scan_out[chain] ^ stream[SPREAD * chain];
          end
        end
        if (measured[chain] > 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[SPREAD * chain + edge_index - measured[chain]] ^ inverted[chain])) begin
            mismatches[chain]++;
          end
        end
      end
      if (edge_index > cycles - SNAPSHOTS) begin
        check_order(reg_pass, edge_index);
      end
    end
  endtask

  initial begin
    string file_name;
    int    file;
    int    chain;
    int    chain_length;
    int    clock;
    int    failures;
    int    chains;
    bit    pass;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s", file_name);
    end
    while ($fscanf(file, "%d %d %d", chain, chain_length, clock) == 3) begin
      if (chain < 0 || chain >= WIDTH || listed[chain]) begin
        $fatal(1, "scan_shift_tb: chain %0d is out of range or listed twice", chain);
      end
      listed[chain] = 1'b1;
      length[chain] = chain_length;
      on_reg_clk[chain] = clock;
    end
    $fclose(file);

    if (!$value$plusargs("probes=%s", file_name)) begin
      $fatal(1, "scan_shift_tb: no +probes=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s", file_name);
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      if ($fscanf(file, "%d %d", probe_chain[flop], probe_stage[flop]) != 2 || !listed[probe_chain[flop]]
          || probe_stage[flop] >= length[probe_chain[flop]]) begin
        $fatal(1, "scan_shift_tb: line %0d of %s does not name a stage of a listed chain", flop + 1, file_name);
      end
    end
    $fclose(file);

    #1;
    shift(1'b0);
    shift(1'b1);
    for (int flop = 0; flop < FLOPS; flop++) begin
      misplaced[probe_chain[flop]] += probe_wrong[flop];
    end

    $display("%5s  %-8s  %5s  %5s  %-13s  %-13s  %10s  %9s  %s", "chain", "clock", "flops", "delay",
      "inversion", "seen", "mismatches", "misplaced", "result");
    for (chain = 0; chain < WIDTH; chain++) begin
      if (!listed[chain]) begin
        continue;
      end
      pass = measured[chain] == length[chain] && inverted[chain] == length[chain] % 2
        && mismatches[chain] == 0 && compared[chain] > length[chain] && misplaced[chain] == 0;
      $display("%5d  %-8s  %5d  %5d  %-13s  %-13s  %10d  %9d  %s", chain, on_reg_clk[chain] ? "reg_clk" : "core_clk",
        length[chain], measured[chain], length[chain] % 2 ? "inverting" : "non-inverting",
        measured[chain] < 0 ? "none" : inverted[chain] ? "inverting" : "non-inverting",
        mismatches[chain], misplaced[chain], pass ? "pass" : "FAIL");
      failures += !pass;
      chains += listed[chain];
    end
    $display("scan_shift_chains %0d", chains);
    $display("scan_shift_failures %0d", failures);
    $finish;
  end

endmodule
