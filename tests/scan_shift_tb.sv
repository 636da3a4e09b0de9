// Scan shift through every chain of the placed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int CORE_CHAINS = 16;
  localparam int EXTRA = 64;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // Shift runs both clocks at 10 ns, in phase
  always #5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  lre dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .hdr_valid(1'b0),
    .hdr_ready(),
    .hdr_window(384'd0),
    .hdr_desc(64'd0),
    .copy0_valid(),
    .copy0_header(),
    .copy0_desc(),
    .copy1_valid(),
    .copy1_header(),
    .copy1_desc(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int flops [CHAINS];
  string clock [CHAINS];
  int errors = 0;

  // Chain list written by the layout flow: chain, position, clock, instance
  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    int position;
    string clock_name;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain list %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %s", chain, position, clock_name) != 3 || chain < 0 || chain >= CHAINS)
        $fatal(1, "bad line in %s: %s", path, line);
      if (position + 1 > length[chain]) length[chain] = position + 1;
      flops[chain]++;
      clock[chain] = clock_name;
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int longest;
    bit sent [CHAINS][$];
    int checked [CHAINS];
    int failed [CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    foreach (length[c]) begin
      length[c] = 0;
      flops[c] = 0;
      checked[c] = 0;
      failed[c] = 0;
    end
    read_chains(path);

    // Chain list sanity
    longest = 0;
    foreach (length[c]) begin
      if (length[c] == 0 || flops[c] != length[c]) begin
        $error("chain %0d: %0d flops listed for %0d positions", c, flops[c], length[c]);
        errors++;
      end
      if (clock[c] != (c < CORE_CHAINS ? "core_clk" : "reg_clk")) begin
        $error("chain %0d listed on %s", c, clock[c]);
        errors++;
      end
      if (length[c] > longest) longest = length[c];
    end

    // Shift a random pattern through all chains at once. Every stage inverts, so the
    // output after L edges is the input of L edges before, inverted L times.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge core_clk);
      foreach (length[c]) begin
        if (cycle >= length[c]) begin
          logic expected;
          expected = sent[c][cycle - length[c]] ^ length[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (failed[c] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            failed[c]++;
          end
        end
        scan_in[c] = 1'($urandom);
        sent[c].push_back(scan_in[c]);
      end
    end

    foreach (length[c]) begin
      $display("chain %2d on %-8s %4d flops, %4d bits checked, %4d wrong", c, clock[c], length[c], checked[c], failed[c]);
      if (failed[c] != 0) errors++;
    end
    if (errors != 0) $fatal(1, "SHIFT FAIL: %0d chains or list entries wrong", errors);
    $display("SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
