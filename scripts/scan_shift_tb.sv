// Scan shift bench of the bilby_m2l netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  // Zeros on either side of the walking one
  localparam int MARGIN = 16;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Run both clocks at the shift period and hold every other input low
  bilby_m2l dut (
    .core_clk(clock), .cfg_clk(clock), .core_rst_n(1'b1), .cfg_rst_n(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .fac_in_valid(1'b0), .fac_in_beat('0), .fac_in_tag(1'b0), .fac_in_data('0),
    .fac_out_valid(), .fac_out_beat(), .fac_out_tag(), .fac_out_data(),
    .chg_valid(1'b0), .chg_first(1'b0), .chg_data('0), .chg_desc('0), .chg_ready(),
    .res_valid(), .res_data(), .res_tid(), .res_last(), .res_ready(1'b0), .res_free(),
    .ctl_req(1'b0), .ctl_we(1'b0), .ctl_addr('0), .ctl_wdata('0), .ctl_ack(), .ctl_rdata()
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  int length [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  // Give bit n of a chain's pattern, 0011 over the whole chain and then a walking one
  function automatic bit pattern(int chain, int n);
    if (n < length[chain]) return n % 4 >= 2;
    return n == length[chain] + MARGIN;
  endfunction

  function automatic int pattern_length(int chain);
    return length[chain] + 2 * MARGIN + 1;
  endfunction

  initial begin
    string path;
    int file, chain, count, flag, cycles, n;

    // Read the chain table
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL cannot open %s", path);
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d\n", chain, count, flag) != 3 || chain != c || count < 1)
        $fatal(1, "SCAN FAIL line %0d of %s is not 'chain length inverted'", c + 1, path);
      length[c] = count;
      inverted[c] = flag[0];
      errors[c] = 0;
      first_error[c] = -1;
    end
    $fclose(file);

    cycles = 0;
    for (int c = 0; c < CHAINS; c++)
      if (length[c] + pattern_length(c) > cycles) cycles = length[c] + pattern_length(c);
    $display("scan shift: %0d cycles at %0.1f ns", cycles, PERIOD_NS);

    // Before each rising edge, compare what has come through and present the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        n = cycle - length[c];
        if (n >= 0 && n < pattern_length(c) && scan_out[c] !== (pattern(c, n) ^ inverted[c])) begin
          if (errors[c] == 0) first_error[c] = n;
          errors[c]++;
        end
        scan_in[c] = cycle < pattern_length(c) ? pattern(c, cycle) : 1'b0;
      end
      if (cycle % 200 == 0) $display("scan shift: cycle %0d", cycle);
    end

    // Report each chain
    count = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0)
        $display("SCAN chain %2d length %4d inverted %0d: pattern came through", c, length[c], inverted[c]);
      else
        $display("SCAN chain %2d length %4d inverted %0d: %0d of %0d bits wrong, first at bit %0d",
                 c, length[c], inverted[c], errors[c], pattern_length(c), first_error[c]);
      count += errors[c] != 0;
    end
    if (count == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d chains", count);
    $finish;
  end

endmodule
