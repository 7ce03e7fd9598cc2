`timescale 1ns / 1ps

module scan_tb;

  localparam int Chains = 16;
  localparam int MaximumCycles = 1 << 16;

  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  logic [Chains-1:0] pattern [MaximumCycles];
  string pattern_file;
  string dump_file;
  int cycles;
  int axi_delay_ps;
  int dump;
  realtime axi_delay;

  // functional inputs float, so in four-state simulation an unknown on them must not reach a chain
  pws dut (
    .clk(clk),
    .clk_axi(clk_axi),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("dump=%s", dump_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL missing +pattern, +dump or +cycles");
      $finish;
    end
    if (cycles < 1 || cycles > MaximumCycles) begin
      $display("SCAN FAIL %0d cycles out of range", cycles);
      $finish;
    end
    if (!$value$plusargs("axi_delay_ps=%d", axi_delay_ps)) begin
      axi_delay_ps = 0;
    end
    if (axi_delay_ps < 0 || axi_delay_ps >= 2500) begin
      $display("SCAN FAIL clk_axi delay %0d ps out of range", axi_delay_ps);
      $finish;
    end
    axi_delay = axi_delay_ps / 1000.0;
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    dump = $fopen(dump_file, "w");

    // 10 ns shift cycle, scan_in applied and scan_out strobed 2.5 ns from the clk edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      if (axi_delay > 0) begin
        #(axi_delay);
      end
      clk_axi = 1'b1;
      #(2.5 - axi_delay);
      scan_in = pattern[cycle];
      #2.5;
      clk = 1'b0;
      if (axi_delay > 0) begin
        #(axi_delay);
      end
      clk_axi = 1'b0;
      #(2.5 - axi_delay);
      $fwrite(dump, "%b\n", scan_out);
      #2.5;
    end
    $fclose(dump);
    $finish;
  end

endmodule
