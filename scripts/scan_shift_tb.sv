`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_stages.svh"

  localparam int CHAINS = 9;
  localparam int AHB_CHAIN = 8;
  localparam int WINDOW = 16;
  localparam int MARGIN = 48;
  localparam int EDGES = LONGEST + WINDOW + MARGIN;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  bit stream [CHAINS][EDGES];
  int chain_errors [CHAINS];
  int errors = 0;
  int stage_checks = 0;
  int output_checks = 0;

  // shift mode, resets held inactive
  mu_sched dut (
    .clk_core(clk_core),
    .clk_ahb(clk_ahb),
    .rst_core_n(1'b1),
    .rst_ahb_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Every 16 consecutive bits of a maximal 16-bit sequence are distinct, so the 16 samples of
  // each stage name its position in the chain.
  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'h1357 * (chain + 1));
      if (lfsr == 16'h0) begin
        lfsr = 16'h1;
      end
      for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
        stream[chain][edge_index] = lfsr[0];
        lfsr = (lfsr >> 1) ^ (lfsr[0] ? 16'hb400 : 16'h0);
      end
      chain_errors[chain] = 0;
    end
  end

  function automatic void report_error(input int chain, input string message);
    errors++;
    chain_errors[chain]++;
    if (errors <= 20) begin
      $display("chain %0d: %s", chain, message);
    end
  endfunction

  // Each SDFH stage inverts, so stage i holds the bit shifted in i edges earlier, inverted i + 1 times.
  function automatic void check_stage(input int chain, input int position, input logic value, input string name,
                                      input int edge_index);
    logic expected;
    expected = stream[chain][edge_index - position] ^ ((position + 1) % 2);
    stage_checks++;
    if (value !== expected) begin
      report_error(chain, $sformatf("edge %0d: stage %0d (%s) is %b, expected %b", edge_index, position, name,
                                    value, expected));
    end
  endfunction

  // One clock runs at a time, so a flop on the other clock breaks its chain.
  task automatic shift_chains(input int first, input int last);
    int longest;
    logic expected;
    longest = 0;
    for (int chain = first; chain <= last; chain++) begin
      longest = chain_length(chain) > longest ? chain_length(chain) : longest;
    end

    for (int edge_index = 0; edge_index < longest + WINDOW + MARGIN; edge_index++) begin
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = stream[chain][edge_index];
      end
      #3;
      if (first == AHB_CHAIN) begin
        clk_ahb = 1'b1;
      end else begin
        clk_core = 1'b1;
      end
      #4;

      for (int chain = first; chain <= last; chain++) begin
        if (edge_index >= chain_length(chain) - 1) begin
          expected = stream[chain][edge_index - chain_length(chain) + 1] ^ (chain_length(chain) % 2);
          output_checks++;
          if (scan_out[chain] !== expected) begin
            report_error(chain, $sformatf("edge %0d: scan_out is %b, expected %b", edge_index, scan_out[chain],
                                          expected));
          end
        end
        if (edge_index >= longest - 1 && edge_index < longest - 1 + WINDOW) begin
          sample_stages(chain, edge_index);
        end
      end

      #1;
      clk_core = 1'b0;
      clk_ahb = 1'b0;
      #2;
    end
  endtask

  initial begin
    #10;
    shift_chains(0, AHB_CHAIN - 1);
    shift_chains(AHB_CHAIN, AHB_CHAIN);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d stages, %s at scan_out, %0d errors", chain, chain_length(chain),
               chain_length(chain) % 2 ? "inverted" : "true", chain_errors[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d stage and %0d scan_out samples", stage_checks, output_checks);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
