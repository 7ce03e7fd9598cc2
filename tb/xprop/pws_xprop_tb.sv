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
  integer walker_owed [0:1];
  reg [9:0] walk_group [0:63];
  integer walk_due [0:63];
  reg walk_answered [0:63];
  integer s;
  integer w;
  integer port;
  integer pick;

  // requests of each slice in sending order, and the cycle from which each may go
  localparam integer REQUESTS = 64;
  reg [53:0] request_data [0:7][0:REQUESTS-1];
  integer request_from [0:7][0:REQUESTS-1];
  integer queued [0:7];
  integer next_request [0:7];
  integer requests = 0;

  initial begin
    for (s = 0; s < 8; s = s + 1) begin
      credits[s] = 0;
      queued[s] = 0;
      next_request[s] = 0;
    end
    walker_owed[0] = 32;
    walker_owed[1] = 32;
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

  // line {ctx 0, rest} in a chosen bank and set, by inverting the bank and set folds
  function automatic [53:0] request_to(input integer bank, input integer set, input integer rest, input integer tag);
    reg [31:0] key;
    reg [2:0] bank_fold;
    reg [5:0] set_fold;
    integer i;
    key = {8'd0, 24'(rest)};
    bank_fold = {1'b0, key[31:30]};
    for (i = 0; i < 10; i = i + 1) begin
      bank_fold = bank_fold ^ key[3*i +: 3];
    end
    set_fold = {4'd0, key[31:30]};
    for (i = 0; i < 5; i = i + 1) begin
      set_fold = set_fold ^ key[6*i +: 6];
    end
    request_to = {2'd0, 8'(tag), key, 6'(set) ^ set_fold, 3'(bank) ^ bank_fold, 3'd0};
  endfunction

  task automatic queue_request(input integer slice, input reg [53:0] data, input integer from);
    request_data[slice][queued[slice]] = data;
    request_from[slice][queued[slice]] = from;
    queued[slice] = queued[slice] + 1;
    requests = requests + 1;
  endtask

  // second phase: RETRYs in one bank while its retry_top still holds the power-up value. Two lines hold both
  // ways of the set, so the first RETRY writes the unknown top as its prev. Groups headed by slice 0 in the
  // other banks keep that slice's completion port busy, so the drain buffer fills and later RETRYs stack up
  // into batches whose links are followed.
  localparam integer RETRY_BANK = 3;
  localparam integer RETRY_SET = 5;
  localparam integer PHASE = 130;
  localparam integer HEADS = 16;
  localparam integer RETRIES = 8;
  localparam integer HOLD = 100;
  integer retry_start = -1;
  integer k;

  initial begin
    // three requests a slice, two slices to every line so that groups get members
    for (k = 0; k < 24; k = k + 1) begin
      queue_request(k % 8, {2'd0, 8'(k), 8'((k / 2) % 4), 28'(k / 2), 8'd0}, RELEASE + 20);
    end
    queue_request(1, request_to(RETRY_BANK, RETRY_SET, 1, 100), PHASE);
    queue_request(2, request_to(RETRY_BANK, RETRY_SET, 2, 101), PHASE);
    for (k = 0; k < HEADS; k = k + 1) begin
      queue_request(0, request_to((RETRY_BANK + 1 + k % 7) % 8, 10 + k, 16 + k, 100 + k), PHASE + 1);
    end
    for (k = 0; k < RETRIES; k = k + 1) begin
      queue_request(0, request_to(RETRY_BANK, RETRY_SET, 3 + k, 120 + k), PHASE + 1);
    end

    // a group of three in bank 0, whose drain follows one link
    for (k = 4; k < 7; k = k + 1) begin
      queue_request(k, request_to(0, 20, 40, 100 + k), PHASE + 1);
    end
  end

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
      if (next_request[s] < queued[s] && credits[s] > 0 && cycle >= request_from[s][next_request[s]]
          && (s != 0 || next_request[s] < 3 + HEADS || (retry_start >= 0 && cycle >= retry_start))) begin
        credits[s] = credits[s] - 1;
        tlb_req_valid[s] <= 1'b1;
        tlb_req_data[54*s +: 54] <= request_data[s][next_request[s]];
        next_request[s] = next_request[s] + 1;
        sent = sent + 1;
      end else begin
        tlb_req_valid[s] <= 1'b0;
      end
    end
    rst_n <= cycle >= RELEASE - 1;
  end

  // walker pool: 32 credits a port, each walk answered on port 0 twenty cycles after it was issued, oldest due
  // first, one a cycle. Walks of the retry bank in the second phase are held long enough for every RETRY.
  always @(posedge clk) begin
    if (cycle >= RELEASE) begin
      if (wlk_req_credit[0] === 1'b1) begin
        walker_owed[0] = walker_owed[0] - 1;
      end
      if (wlk_req_credit[1] === 1'b1) begin
        walker_owed[1] = walker_owed[1] - 1;
      end
      for (port = 0; port < 2; port = port + 1) begin
        if (wlk_req_valid[port] === 1'b1 && walks < 64) begin
          walk_group[walks] = wlk_req_data[51*port +: 10];
          walk_due[walks] = cycle + ((cycle >= PHASE && wlk_req_data[51*port+7 +: 3] == RETRY_BANK) ? HOLD : 20);
          walk_answered[walks] = 1'b0;
          walks = walks + 1;
        end
      end
      walker_credit[0] <= walker_owed[0] > 0;
      walker_credit[1] <= walker_owed[1] > 0;
      pick = -1;
      for (w = walks - 1; w >= 0; w = w - 1) begin
        if (!walk_answered[w] && cycle >= walk_due[w]) begin
          pick = w;
        end
      end
      if (pick >= 0 && wlk_cpl_ready[0] === 1'b1) begin
        walk_answered[pick] = 1'b1;
        wlk_cpl_valid[0] <= 1'b1;
        wlk_cpl_data[11:0] <= {2'd1, walk_group[pick]};
        if (cycle >= PHASE && walk_group[pick][9:7] != RETRY_BANK && retry_start < 0) begin
          retry_start = cycle;
        end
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

  // retry_top has no reset, so a probe in each bank follows its value and every reader of it
  reg probing = 1'b0;

  always @(posedge clk) begin
    probing <= cycle >= RELEASE + 3;
  end

  pws_xprop_retry_probe #(.BANK(0)) u_probe0 (
    .clk(clk),
    .checking(probing),
    .retry_top(dut.\u_bank[0].u_bank.u_drain.retry_top ),
    .retry_count(dut.\u_bank[0].u_bank.u_drain.retry_count ),
    .retry_push(dut.\u_bank[0].u_bank.u_drain.retry_push ),
    .retry_load(dut.\u_bank[0].u_bank.u_drain.retry_load ),
    .slot_write_enable(dut.\u_bank[0].u_bank.u_pipe.slot_write_enable ),
    .slot_write_data(dut.\u_bank[0].u_bank.u_pipe.slot_write_data ),
    .hit(dut.\u_bank[0].u_bank.u_pipe.hit ),
    .group_create(dut.\u_bank[0].u_bank.u_pipe.group_create ),
    .slot_read_enable(dut.\u_bank[0].u_bank.u_drain.slot_read_enable ),
    .slot_read_address(dut.\u_bank[0].u_bank.u_drain.slot_read_address ),
    .slot_read_data(dut.\u_bank[0].u_bank.u_drain.slot_read_data ),
    .retry_follow(dut.\u_bank[0].u_bank.u_drain.retry_follow ),
    .closed_follow(dut.\u_bank[0].u_bank.u_drain.closed_follow ),
    .retry_active(dut.\u_bank[0].u_bank.u_drain.retry_active ),
    .retry_batch_slot(dut.\u_bank[0].u_bank.u_drain.retry_batch_slot ),
    .closed_active(dut.\u_bank[0].u_bank.u_drain.closed_active ),
    .closed_slot(dut.\u_bank[0].u_bank.u_drain.closed_slot ),
    .landing_valid(dut.\u_bank[0].u_bank.u_drain.landing_valid ),
    .landing_slot(dut.\u_bank[0].u_bank.u_drain.landing_slot ),
    .drain_free_valid(dut.\u_bank[0].u_bank.u_drain.drain_free_valid ),
    .drain_free_slot(dut.\u_bank[0].u_bank.u_drain.drain_free_slot )
  );

  pws_xprop_retry_probe #(.BANK(1)) u_probe1 (
    .clk(clk),
    .checking(probing),
    .retry_top(dut.\u_bank[1].u_bank.u_drain.retry_top ),
    .retry_count(dut.\u_bank[1].u_bank.u_drain.retry_count ),
    .retry_push(dut.\u_bank[1].u_bank.u_drain.retry_push ),
    .retry_load(dut.\u_bank[1].u_bank.u_drain.retry_load ),
    .slot_write_enable(dut.\u_bank[1].u_bank.u_pipe.slot_write_enable ),
    .slot_write_data(dut.\u_bank[1].u_bank.u_pipe.slot_write_data ),
    .hit(dut.\u_bank[1].u_bank.u_pipe.hit ),
    .group_create(dut.\u_bank[1].u_bank.u_pipe.group_create ),
    .slot_read_enable(dut.\u_bank[1].u_bank.u_drain.slot_read_enable ),
    .slot_read_address(dut.\u_bank[1].u_bank.u_drain.slot_read_address ),
    .slot_read_data(dut.\u_bank[1].u_bank.u_drain.slot_read_data ),
    .retry_follow(dut.\u_bank[1].u_bank.u_drain.retry_follow ),
    .closed_follow(dut.\u_bank[1].u_bank.u_drain.closed_follow ),
    .retry_active(dut.\u_bank[1].u_bank.u_drain.retry_active ),
    .retry_batch_slot(dut.\u_bank[1].u_bank.u_drain.retry_batch_slot ),
    .closed_active(dut.\u_bank[1].u_bank.u_drain.closed_active ),
    .closed_slot(dut.\u_bank[1].u_bank.u_drain.closed_slot ),
    .landing_valid(dut.\u_bank[1].u_bank.u_drain.landing_valid ),
    .landing_slot(dut.\u_bank[1].u_bank.u_drain.landing_slot ),
    .drain_free_valid(dut.\u_bank[1].u_bank.u_drain.drain_free_valid ),
    .drain_free_slot(dut.\u_bank[1].u_bank.u_drain.drain_free_slot )
  );

  pws_xprop_retry_probe #(.BANK(2)) u_probe2 (
    .clk(clk),
    .checking(probing),
    .retry_top(dut.\u_bank[2].u_bank.u_drain.retry_top ),
    .retry_count(dut.\u_bank[2].u_bank.u_drain.retry_count ),
    .retry_push(dut.\u_bank[2].u_bank.u_drain.retry_push ),
    .retry_load(dut.\u_bank[2].u_bank.u_drain.retry_load ),
    .slot_write_enable(dut.\u_bank[2].u_bank.u_pipe.slot_write_enable ),
    .slot_write_data(dut.\u_bank[2].u_bank.u_pipe.slot_write_data ),
    .hit(dut.\u_bank[2].u_bank.u_pipe.hit ),
    .group_create(dut.\u_bank[2].u_bank.u_pipe.group_create ),
    .slot_read_enable(dut.\u_bank[2].u_bank.u_drain.slot_read_enable ),
    .slot_read_address(dut.\u_bank[2].u_bank.u_drain.slot_read_address ),
    .slot_read_data(dut.\u_bank[2].u_bank.u_drain.slot_read_data ),
    .retry_follow(dut.\u_bank[2].u_bank.u_drain.retry_follow ),
    .closed_follow(dut.\u_bank[2].u_bank.u_drain.closed_follow ),
    .retry_active(dut.\u_bank[2].u_bank.u_drain.retry_active ),
    .retry_batch_slot(dut.\u_bank[2].u_bank.u_drain.retry_batch_slot ),
    .closed_active(dut.\u_bank[2].u_bank.u_drain.closed_active ),
    .closed_slot(dut.\u_bank[2].u_bank.u_drain.closed_slot ),
    .landing_valid(dut.\u_bank[2].u_bank.u_drain.landing_valid ),
    .landing_slot(dut.\u_bank[2].u_bank.u_drain.landing_slot ),
    .drain_free_valid(dut.\u_bank[2].u_bank.u_drain.drain_free_valid ),
    .drain_free_slot(dut.\u_bank[2].u_bank.u_drain.drain_free_slot )
  );

  pws_xprop_retry_probe #(.BANK(3)) u_probe3 (
    .clk(clk),
    .checking(probing),
    .retry_top(dut.\u_bank[3].u_bank.u_drain.retry_top ),
    .retry_count(dut.\u_bank[3].u_bank.u_drain.retry_count ),
    .retry_push(dut.\u_bank[3].u_bank.u_drain.retry_push ),
    .retry_load(dut.\u_bank[3].u_bank.u_drain.retry_load ),
    .slot_write_enable(dut.\u_bank[3].u_bank.u_pipe.slot_write_enable ),
    .slot_write_data(dut.\u_bank[3].u_bank.u_pipe.slot_write_data ),
    .hit(dut.\u_bank[3].u_bank.u_pipe.hit ),
    .group_create(dut.\u_bank[3].u_bank.u_pipe.group_create ),
    .slot_read_enable(dut.\u_bank[3].u_bank.u_drain.slot_read_enable ),
    .slot_read_address(dut.\u_bank[3].u_bank.u_drain.slot_read_address ),
    .slot_read_data(dut.\u_bank[3].u_bank.u_drain.slot_read_data ),
    .retry_follow(dut.\u_bank[3].u_bank.u_drain.retry_follow ),
    .closed_follow(dut.\u_bank[3].u_bank.u_drain.closed_follow ),
    .retry_active(dut.\u_bank[3].u_bank.u_drain.retry_active ),
    .retry_batch_slot(dut.\u_bank[3].u_bank.u_drain.retry_batch_slot ),
    .closed_active(dut.\u_bank[3].u_bank.u_drain.closed_active ),
    .closed_slot(dut.\u_bank[3].u_bank.u_drain.closed_slot ),
    .landing_valid(dut.\u_bank[3].u_bank.u_drain.landing_valid ),
    .landing_slot(dut.\u_bank[3].u_bank.u_drain.landing_slot ),
    .drain_free_valid(dut.\u_bank[3].u_bank.u_drain.drain_free_valid ),
    .drain_free_slot(dut.\u_bank[3].u_bank.u_drain.drain_free_slot )
  );

  pws_xprop_retry_probe #(.BANK(4)) u_probe4 (
    .clk(clk),
    .checking(probing),
    .retry_top(dut.\u_bank[4].u_bank.u_drain.retry_top ),
    .retry_count(dut.\u_bank[4].u_bank.u_drain.retry_count ),
    .retry_push(dut.\u_bank[4].u_bank.u_drain.retry_push ),
    .retry_load(dut.\u_bank[4].u_bank.u_drain.retry_load ),
    .slot_write_enable(dut.\u_bank[4].u_bank.u_pipe.slot_write_enable ),
    .slot_write_data(dut.\u_bank[4].u_bank.u_pipe.slot_write_data ),
    .hit(dut.\u_bank[4].u_bank.u_pipe.hit ),
    .group_create(dut.\u_bank[4].u_bank.u_pipe.group_create ),
    .slot_read_enable(dut.\u_bank[4].u_bank.u_drain.slot_read_enable ),
    .slot_read_address(dut.\u_bank[4].u_bank.u_drain.slot_read_address ),
    .slot_read_data(dut.\u_bank[4].u_bank.u_drain.slot_read_data ),
    .retry_follow(dut.\u_bank[4].u_bank.u_drain.retry_follow ),
    .closed_follow(dut.\u_bank[4].u_bank.u_drain.closed_follow ),
    .retry_active(dut.\u_bank[4].u_bank.u_drain.retry_active ),
    .retry_batch_slot(dut.\u_bank[4].u_bank.u_drain.retry_batch_slot ),
    .closed_active(dut.\u_bank[4].u_bank.u_drain.closed_active ),
    .closed_slot(dut.\u_bank[4].u_bank.u_drain.closed_slot ),
    .landing_valid(dut.\u_bank[4].u_bank.u_drain.landing_valid ),
    .landing_slot(dut.\u_bank[4].u_bank.u_drain.landing_slot ),
    .drain_free_valid(dut.\u_bank[4].u_bank.u_drain.drain_free_valid ),
    .drain_free_slot(dut.\u_bank[4].u_bank.u_drain.drain_free_slot )
  );

  pws_xprop_retry_probe #(.BANK(5)) u_probe5 (
    .clk(clk),
    .checking(probing),
    .retry_top(dut.\u_bank[5].u_bank.u_drain.retry_top ),
    .retry_count(dut.\u_bank[5].u_bank.u_drain.retry_count ),
    .retry_push(dut.\u_bank[5].u_bank.u_drain.retry_push ),
    .retry_load(dut.\u_bank[5].u_bank.u_drain.retry_load ),
    .slot_write_enable(dut.\u_bank[5].u_bank.u_pipe.slot_write_enable ),
    .slot_write_data(dut.\u_bank[5].u_bank.u_pipe.slot_write_data ),
    .hit(dut.\u_bank[5].u_bank.u_pipe.hit ),
    .group_create(dut.\u_bank[5].u_bank.u_pipe.group_create ),
    .slot_read_enable(dut.\u_bank[5].u_bank.u_drain.slot_read_enable ),
    .slot_read_address(dut.\u_bank[5].u_bank.u_drain.slot_read_address ),
    .slot_read_data(dut.\u_bank[5].u_bank.u_drain.slot_read_data ),
    .retry_follow(dut.\u_bank[5].u_bank.u_drain.retry_follow ),
    .closed_follow(dut.\u_bank[5].u_bank.u_drain.closed_follow ),
    .retry_active(dut.\u_bank[5].u_bank.u_drain.retry_active ),
    .retry_batch_slot(dut.\u_bank[5].u_bank.u_drain.retry_batch_slot ),
    .closed_active(dut.\u_bank[5].u_bank.u_drain.closed_active ),
    .closed_slot(dut.\u_bank[5].u_bank.u_drain.closed_slot ),
    .landing_valid(dut.\u_bank[5].u_bank.u_drain.landing_valid ),
    .landing_slot(dut.\u_bank[5].u_bank.u_drain.landing_slot ),
    .drain_free_valid(dut.\u_bank[5].u_bank.u_drain.drain_free_valid ),
    .drain_free_slot(dut.\u_bank[5].u_bank.u_drain.drain_free_slot )
  );

  pws_xprop_retry_probe #(.BANK(6)) u_probe6 (
    .clk(clk),
    .checking(probing),
    .retry_top(dut.\u_bank[6].u_bank.u_drain.retry_top ),
    .retry_count(dut.\u_bank[6].u_bank.u_drain.retry_count ),
    .retry_push(dut.\u_bank[6].u_bank.u_drain.retry_push ),
    .retry_load(dut.\u_bank[6].u_bank.u_drain.retry_load ),
    .slot_write_enable(dut.\u_bank[6].u_bank.u_pipe.slot_write_enable ),
    .slot_write_data(dut.\u_bank[6].u_bank.u_pipe.slot_write_data ),
    .hit(dut.\u_bank[6].u_bank.u_pipe.hit ),
    .group_create(dut.\u_bank[6].u_bank.u_pipe.group_create ),
    .slot_read_enable(dut.\u_bank[6].u_bank.u_drain.slot_read_enable ),
    .slot_read_address(dut.\u_bank[6].u_bank.u_drain.slot_read_address ),
    .slot_read_data(dut.\u_bank[6].u_bank.u_drain.slot_read_data ),
    .retry_follow(dut.\u_bank[6].u_bank.u_drain.retry_follow ),
    .closed_follow(dut.\u_bank[6].u_bank.u_drain.closed_follow ),
    .retry_active(dut.\u_bank[6].u_bank.u_drain.retry_active ),
    .retry_batch_slot(dut.\u_bank[6].u_bank.u_drain.retry_batch_slot ),
    .closed_active(dut.\u_bank[6].u_bank.u_drain.closed_active ),
    .closed_slot(dut.\u_bank[6].u_bank.u_drain.closed_slot ),
    .landing_valid(dut.\u_bank[6].u_bank.u_drain.landing_valid ),
    .landing_slot(dut.\u_bank[6].u_bank.u_drain.landing_slot ),
    .drain_free_valid(dut.\u_bank[6].u_bank.u_drain.drain_free_valid ),
    .drain_free_slot(dut.\u_bank[6].u_bank.u_drain.drain_free_slot )
  );

  pws_xprop_retry_probe #(.BANK(7)) u_probe7 (
    .clk(clk),
    .checking(probing),
    .retry_top(dut.\u_bank[7].u_bank.u_drain.retry_top ),
    .retry_count(dut.\u_bank[7].u_bank.u_drain.retry_count ),
    .retry_push(dut.\u_bank[7].u_bank.u_drain.retry_push ),
    .retry_load(dut.\u_bank[7].u_bank.u_drain.retry_load ),
    .slot_write_enable(dut.\u_bank[7].u_bank.u_pipe.slot_write_enable ),
    .slot_write_data(dut.\u_bank[7].u_bank.u_pipe.slot_write_data ),
    .hit(dut.\u_bank[7].u_bank.u_pipe.hit ),
    .group_create(dut.\u_bank[7].u_bank.u_pipe.group_create ),
    .slot_read_enable(dut.\u_bank[7].u_bank.u_drain.slot_read_enable ),
    .slot_read_address(dut.\u_bank[7].u_bank.u_drain.slot_read_address ),
    .slot_read_data(dut.\u_bank[7].u_bank.u_drain.slot_read_data ),
    .retry_follow(dut.\u_bank[7].u_bank.u_drain.retry_follow ),
    .closed_follow(dut.\u_bank[7].u_bank.u_drain.closed_follow ),
    .retry_active(dut.\u_bank[7].u_bank.u_drain.retry_active ),
    .retry_batch_slot(dut.\u_bank[7].u_bank.u_drain.retry_batch_slot ),
    .closed_active(dut.\u_bank[7].u_bank.u_drain.closed_active ),
    .closed_slot(dut.\u_bank[7].u_bank.u_drain.closed_slot ),
    .landing_valid(dut.\u_bank[7].u_bank.u_drain.landing_valid ),
    .landing_slot(dut.\u_bank[7].u_bank.u_drain.landing_slot ),
    .drain_free_valid(dut.\u_bank[7].u_bank.u_drain.drain_free_valid ),
    .drain_free_slot(dut.\u_bank[7].u_bank.u_drain.drain_free_slot )
  );

  initial begin
    #(1.111 * 420);
    if (sent != requests || completed != requests) begin
      errors = errors + 1;
      $display("ERROR traffic did not complete: %0d of %0d sent, %0d completed, %0d walks", sent, requests, completed,
        walks);
    end
    errors = errors + u_probe0.errors + u_probe1.errors + u_probe2.errors + u_probe3.errors + u_probe4.errors
             + u_probe5.errors + u_probe6.errors + u_probe7.errors;
    u_probe0.summary();
    u_probe1.summary();
    u_probe2.summary();
    u_probe3.summary();
    u_probe4.summary();
    u_probe5.summary();
    u_probe6.summary();
    u_probe7.summary();

    // the retry bank must have shown the unknown link and batches that follow links, or the check proves nothing
    if (u_probe3.pushes != RETRIES || u_probe3.unknown_bottoms == 0 || u_probe3.largest_batch < 2
        || u_probe3.retry_follows == 0) begin
      errors = errors + 1;
      $display("ERROR bank %0d: %0d of %0d RETRYs, %0d stack bottoms with an unknown prev, largest batch %0d, %0d links followed",
        RETRY_BANK, u_probe3.pushes, RETRIES, u_probe3.unknown_bottoms, u_probe3.largest_batch, u_probe3.retry_follows);
    end
    if (u_probe0.closed_follows == 0) begin
      errors = errors + 1;
      $display("ERROR bank 0: the group of three was drained without following a link");
    end

    $display("four-state run: %0d cycles, %0d requests, %0d walks, %0d errors", cycle, sent, walks, errors);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule

module pws_xprop_retry_probe #(
  parameter integer BANK = 0
) (
  input logic clk,
  input logic checking,
  input logic [6:0] retry_top,
  input logic [7:0] retry_count,
  input logic retry_push,
  input logic retry_load,
  input logic slot_write_enable,
  input logic [63:0] slot_write_data,
  input logic [1:0] hit,
  input logic group_create,
  input logic slot_read_enable,
  input logic [6:0] slot_read_address,
  input logic [63:0] slot_read_data,
  input logic retry_follow,
  input logic closed_follow,
  input logic retry_active,
  input logic [6:0] retry_batch_slot,
  input logic closed_active,
  input logic [6:0] closed_slot,
  input logic landing_valid,
  input logic [6:0] landing_slot,
  input logic drain_free_valid,
  input logic [6:0] drain_free_slot
);

  integer cycle = 0;
  integer errors = 0;
  integer known_from = -1;
  integer pushes = 0;
  integer loads = 0;
  integer largest_batch = 0;
  integer retry_follows = 0;
  integer closed_follows = 0;
  integer unknown_heads = 0;
  integer unknown_bottoms = 0;

  task automatic error(input string message);
    errors = errors + 1;
    if (errors < 10) begin
      $display("ERROR bank %0d cycle %0d: %s", BANK, cycle, message);
    end
  endtask

  task automatic summary();
    string known;
    known = "to the end";
    if (known_from >= 0) begin
      known = $sformatf("until cycle %0d", known_from);
    end
    $display("bank %0d: retry_top unknown %s, unknown prev in %0d group heads and %0d stack bottoms, %0d RETRYs, %0d batches of up to %0d, %0d retry and %0d group links followed",
      BANK, known, unknown_heads, unknown_bottoms, pushes, loads, largest_batch, retry_follows, closed_follows);
  endtask

  // sampled at the falling edge, where the next rising edge's decisions stand
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      if (known_from < 0 && ^retry_top !== 1'bx) begin
        known_from = cycle;
      end

      // control of the stack, the chains and the read port
      if (^{retry_count, retry_push, retry_load, slot_write_enable, slot_read_enable, retry_follow, closed_follow,
            retry_active, closed_active, landing_valid, drain_free_valid} === 1'bx) begin
        error("a control signal of the stack, the drain chains or the walk-queue ports is unknown");
      end

      // the walk-queue write: only a link that is never followed may be unknown
      if (slot_write_enable === 1'b1) begin
        if (^slot_write_data[9:3] === 1'bx) begin
          if (|hit) begin
            error("a join writes an unknown prev");
          end else if (group_create === 1'b1) begin
            unknown_heads = unknown_heads + 1;
          end else if (retry_load === 1'b1 || retry_count == 8'd0) begin
            unknown_bottoms = unknown_bottoms + 1;
          end else begin
            error("a RETRY on a stack that holds slots writes an unknown prev");
          end
        end
      end
      if (retry_push === 1'b1) begin
        pushes = pushes + 1;
      end

      // the batch takes the top
      if (retry_load === 1'b1) begin
        loads = loads + 1;
        if (retry_count > largest_batch) begin
          largest_batch = retry_count;
        end
        if (^retry_top === 1'bx) begin
          error("the batch takes an unknown retry_top");
        end
      end

      // links followed from the read data
      if (retry_follow === 1'b1 || closed_follow === 1'b1) begin
        retry_follows = retry_follows + (retry_follow === 1'b1);
        closed_follows = closed_follows + (closed_follow === 1'b1);
        if (^slot_read_data[9:3] === 1'bx) begin
          error("a chain follows an unknown prev");
        end
      end

      // addresses that decide a read, a member or a free
      if (slot_read_enable === 1'b1 && ^slot_read_address === 1'bx) begin
        error("walk-queue read at an unknown address");
      end
      if (retry_active === 1'b1 && ^retry_batch_slot === 1'bx) begin
        error("the retry batch holds an unknown slot");
      end
      if (closed_active === 1'b1 && ^closed_slot === 1'bx) begin
        error("the closed-group chain holds an unknown slot");
      end
      if (landing_valid === 1'b1 && ^landing_slot === 1'bx) begin
        error("a drained member lands with an unknown slot");
      end
      if (drain_free_valid === 1'b1 && ^drain_free_slot === 1'bx) begin
        error("an unknown slot is freed");
      end
    end
  end

endmodule
