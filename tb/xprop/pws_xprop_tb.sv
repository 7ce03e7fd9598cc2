`timescale 1ns / 1ps

module pws_xprop_tb;

  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [7:0] tlb_req_valid = '0;
  logic [431:0] tlb_req_data = '0;
  wire [7:0] tlb_req_credit;
  wire [63:0] tlb_req_credit_tag;
  wire [7:0] tlb_cpl_valid;
  wire [175:0] tlb_cpl_data;
  wire [1:0] wlk_req_valid;
  wire [101:0] wlk_req_data;
  logic [1:0] walker_credit = '0;
  wire [1:0] wlk_req_credit;
  logic [1:0] wlk_cpl_valid = '0;
  logic [23:0] wlk_cpl_data = '0;
  wire [1:0] wlk_cpl_ready;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b1;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b1;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  assign wlk_req_credit = walker_credit & {2{wlk_cpl_ready[0]}};

  pws dut (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_data(tlb_req_data),
    .tlb_req_credit(tlb_req_credit),
    .tlb_req_credit_tag(tlb_req_credit_tag),
    .tlb_cpl_valid(tlb_cpl_valid),
    .tlb_cpl_data(tlb_cpl_data),
    .wlk_req_valid(wlk_req_valid),
    .wlk_req_data(wlk_req_data),
    .wlk_req_credit(wlk_req_credit),
    .wlk_cpl_valid(wlk_cpl_valid),
    .wlk_cpl_data(wlk_cpl_data),
    .wlk_cpl_ready(wlk_cpl_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // clk at 1.111 ns, clk_axi at twice that, 60 ps behind every other clk edge
  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  always @(posedge clk) begin
    #0.060 clk_axi = !clk_axi;
  end

  integer cycle = 0;
  integer axi_cycle = 0;
  integer errors = 0;
  integer sent = 0;
  integer completed = 0;
  integer credits [0:7];
  integer walks = 0;
  integer answered = 0;
  integer walker_owed [0:1];
  reg [9:0] walk_group [0:63];
  integer walk_time [0:63];
  integer s;

  initial begin
    for (s = 0; s < 8; s = s + 1) begin
      credits[s] = 0;
    end
    walker_owed[0] = 16;
    walker_owed[1] = 16;
  end

  // rst_n is sampled low at edges 1 to 8, axi_rst_n at clk_axi edges 1 to 4
  localparam integer RELEASE = 9;
  localparam integer CHECK_FROM = 6;

  task automatic unknown(input string name, input integer bits_unknown);
    if (bits_unknown != 0) begin
      errors = errors + 1;
      if (errors < 20) begin
        $display("ERROR cycle %0d: %s is unknown", cycle, name);
      end
    end
  endtask

  // control outputs, sampled before each edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= CHECK_FROM) begin
      unknown("tlb_req_credit", ^tlb_req_credit === 1'bx);
      unknown("tlb_cpl_valid", ^tlb_cpl_valid === 1'bx);
      unknown("wlk_req_valid", ^wlk_req_valid === 1'bx);
      unknown("wlk_cpl_ready", ^wlk_cpl_ready === 1'bx);
      for (s = 0; s < 8; s = s + 1) begin
        if (tlb_req_credit[s] === 1'b1) begin
          unknown("tlb_req_credit_tag", ^tlb_req_credit_tag[8*s +: 8] === 1'bx);
        end
        if (tlb_cpl_valid[s] === 1'b1) begin
          unknown("tlb_cpl_data", ^tlb_cpl_data[22*s +: 22] === 1'bx);
        end
      end
      if (wlk_req_valid[0] === 1'b1) begin
        unknown("wlk_req_data", ^wlk_req_data[50:0] === 1'bx);
      end
      if (wlk_req_valid[1] === 1'b1) begin
        unknown("wlk_req_data", ^wlk_req_data[101:51] === 1'bx);
      end
    end
  end

  always @(posedge clk_axi) begin
    axi_cycle = axi_cycle + 1;
    if (cycle >= CHECK_FROM) begin
      unknown("axi_awready", ^axi_awready === 1'bx);
      unknown("axi_wready", ^axi_wready === 1'bx);
      unknown("axi_bvalid", ^axi_bvalid === 1'bx);
      unknown("axi_arready", ^axi_arready === 1'bx);
      unknown("axi_rvalid", ^axi_rvalid === 1'bx);
      if (axi_bvalid === 1'b1) begin
        unknown("axi_bresp", ^axi_bresp === 1'bx);
      end
      if (axi_rvalid === 1'b1) begin
        unknown("axi_rdata", ^{axi_rresp, axi_rdata} === 1'bx);
      end
    end
  end

  // slices: three requests each, two slices to every line so that groups get members
  always @(posedge clk) begin
    if (cycle >= RELEASE + 17) begin
      for (s = 0; s < 8; s = s + 1) begin
        if (tlb_req_credit[s] === 1'b1) begin
          credits[s] = credits[s] + 1;
        end
      end
    end
    if (cycle >= RELEASE + 20) begin
      for (s = 0; s < 8; s = s + 1) begin
        if (tlb_cpl_valid[s] === 1'b1) begin
          completed = completed + 1;
        end
      end
    end
    for (s = 0; s < 8; s = s + 1) begin
      if (credits[s] > 0 && sent < 24 && (sent % 8) == s && cycle >= RELEASE + 20) begin
        credits[s] = credits[s] - 1;
        tlb_req_valid[s] <= 1'b1;
        tlb_req_data[54*s +: 54] <= {2'd0, 8'(sent), 8'((sent / 2) % 4), 28'(sent / 2), 8'd0};
        sent = sent + 1;
      end else begin
        tlb_req_valid[s] <= 1'b0;
      end
    end
    rst_n <= cycle >= RELEASE - 1;
  end

  // walker pool: sixteen credits a port, every walk answered on port 0 twenty cycles after it was issued
  always @(posedge clk) begin
    if (cycle >= RELEASE) begin
      if (wlk_req_credit[0] === 1'b1) begin
        walker_owed[0] = walker_owed[0] - 1;
      end
      if (wlk_req_credit[1] === 1'b1) begin
        walker_owed[1] = walker_owed[1] - 1;
      end
      if (wlk_cpl_valid[0] && wlk_cpl_ready[0] === 1'b1) begin
        answered = answered + 1;
      end
      if (wlk_req_valid[0] === 1'b1 && walks < 64) begin
        walk_group[walks] = wlk_req_data[9:0];
        walk_time[walks] = cycle;
        walks = walks + 1;
      end
      if (wlk_req_valid[1] === 1'b1 && walks < 64) begin
        walk_group[walks] = wlk_req_data[60:51];
        walk_time[walks] = cycle;
        walks = walks + 1;
      end
      walker_credit[0] <= walker_owed[0] > 0;
      walker_credit[1] <= walker_owed[1] > 0;
      if (answered < walks && cycle >= walk_time[answered] + 20) begin
        wlk_cpl_valid[0] <= 1'b1;
        wlk_cpl_data[11:0] <= {2'd1, walk_group[answered]};
      end else begin
        wlk_cpl_valid[0] <= 1'b0;
      end
    end
  end

  // one write and one read on AXI once both resets are over
  always @(posedge clk_axi) begin
    axi_rst_n <= axi_cycle >= 4;
    if (axi_cycle == 20) begin
      axi_awvalid <= 1'b1;
      axi_awaddr <= 12'h004;
      axi_wvalid <= 1'b1;
      axi_wdata <= 32'h0000_0305;
      axi_wstrb <= 4'b0011;
      axi_arvalid <= 1'b1;
      axi_araddr <= 12'h010;
    end else begin
      if (axi_awready === 1'b1) begin
        axi_awvalid <= 1'b0;
      end
      if (axi_wready === 1'b1) begin
        axi_wvalid <= 1'b0;
      end
      if (axi_arready === 1'b1) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  initial begin
    #(1.111 * 300);
    if (sent != 24 || completed != 24) begin
      errors = errors + 1;
      $display("ERROR traffic did not complete: %0d sent, %0d completed, %0d walks", sent, completed, walks);
    end
    $display("four-state run: %0d cycles, %0d requests, %0d walks, %0d unknown outputs", cycle, sent, walks, errors);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
