import json
import re
import sys

RUNS = ("reset_core", "reset_axi")

# fault, what it breaks, runs that must fail with it, runs that still pass with it
FAULTS = [
    ("break_walker_ready", "wlk_cpl_ready not cleared at the reset entry, and wlk_cpl_ready[0] held high",
     ["reset_core"], []),
    ("break_ready_late", "wlk_cpl_ready[0] rises one edge late after the core reset",
     ["reset_core"], []),
    ("break_axi_early", "AXI readies without the AXI entry register in their hold",
     ["reset_axi"], []),
    # with the 60 ps clk_axi delay of reset_core the readies are checked low only from F+3 to R+2, so a
    # hold that starts one clk edge late is seen only by reset_axi
    ("break_core_early", "AXI readies without the core entry register in their hold",
     ["reset_axi"], ["reset_core"]),
    ("break_core_late", "AXI readies without the first core pipeline register in their hold",
     ["reset_core", "reset_axi"], []),
    ("break_rvalid", "rvalid not reset by the AXI reset",
     ["reset_axi"], []),
    ("break_held", "write address and data holding not reset by the AXI reset",
     ["reset_axi"], []),
    ("break_bvalid_core", "bvalid also reset by the core reset",
     ["reset_axi"], []),
    ("break_config_core", "configuration registers also reset by the core reset",
     ["reset_core"], []),
    ("break_config_axi", "configuration registers not reset by the AXI reset",
     ["reset_axi"], []),
    ("break_counters_axi", "counters cleared during the AXI reset",
     ["reset_axi"], []),
    ("break_counter_reset", "counters not reset by the core reset",
     ["reset_core", "reset_axi"], []),
    ("break_walker_window", "walker completion window of the check extended to R+4 (forced expectation)",
     ["reset_core"], []),
    ("break_noise_late", "requests and walker credits driven at R+1 and R+2 as well, where the block may take them",
     ["reset_core"], []),
    ("break_hold", "walker pool not holding its credits back after a reset with noise",
     ["reset_core"], []),
    ("break_length", "core resets of five cycles",
     ["reset_core", "reset_axi"], []),
    ("break_plan", "planned number of start states raised beyond reach (forced expectation)",
     ["reset_core"], []),
    ("break_dropped", "WALK_DROPPED expected as 2 after the old completion (forced expectation)",
     ["reset_core"], []),
    ("break_response", "accesses before and after a reset expected to answer SLVERR (forced expectation)",
     ["reset_core", "reset_axi"], []),
    ("break_first_access", "reset value of WEIGHTS expected as 0x205 (forced expectation)",
     ["reset_axi"], []),
    ("break_read_value", "counter read allowed to return only the count before the reset (forced expectation)",
     ["reset_axi"], []),
    ("break_cut_clear", "clear cut off by the AXI reset allowed only to be lost (forced expectation)",
     ["reset_axi"], []),
    ("break_crossing_response", "sweep transfers expected to answer SLVERR (forced expectation)",
     ["reset_axi"], []),
]

# hooks as (file, text, text with the hook), each text found exactly once in the copy
HOOKS = [
    ("rtl/pws.sv",
     """  assign core_rst_early = port_rst || rst_stage;""",
     """  bit break_core_early = $test$plusargs("break_core_early");
  bit break_core_late = $test$plusargs("break_core_late");
  assign core_rst_early = (port_rst && !break_core_early) || (rst_stage && !break_core_late);"""),

    ("rtl/pws_walker_if.sv",
     """  always_ff @(posedge clk) begin
    if (port_rst) begin
      wlk_cpl_ready <= '0;
    end else begin
      wlk_cpl_ready[0] <= !rst;""",
     """  bit break_walker_ready = $test$plusargs("break_walker_ready");
  bit break_ready_late = $test$plusargs("break_ready_late");
  logic rst_late;
  always_ff @(posedge clk) rst_late <= rst;
  always_ff @(posedge clk) begin
    if (port_rst && !break_walker_ready) begin
      wlk_cpl_ready <= '0;
    end else begin
      wlk_cpl_ready[0] <= break_walker_ready || (!rst && !(break_ready_late && rst_late));"""),

    ("rtl/pws_axi_regs.sv",
     """  assign accept_hold = axi_rst_early || core_rst_early;""",
     """  bit break_axi_early = $test$plusargs("break_axi_early");
  bit break_rvalid = $test$plusargs("break_rvalid");
  bit break_held = $test$plusargs("break_held");
  bit break_config_core = $test$plusargs("break_config_core");
  bit break_counters_axi = $test$plusargs("break_counters_axi");
  bit break_bvalid_core = $test$plusargs("break_bvalid_core");
  bit break_config_axi = $test$plusargs("break_config_axi");
  assign accept_hold = (axi_rst_early && !break_axi_early) || core_rst_early;"""),
    ("rtl/pws_axi_regs.sv",
     """    if (axi_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;""",
     """    if (axi_rst && !break_held) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;"""),
    ("rtl/pws_axi_regs.sv",
     """    if (axi_rst) begin
      axi_bvalid <= 1'b0;""",
     """    if (axi_rst || (break_bvalid_core && core_rst_early)) begin
      axi_bvalid <= 1'b0;"""),
    ("rtl/pws_axi_regs.sv",
     """    if (axi_rst) begin
      leaf_weight <= 4'd4;
      dir_weight <= 4'd2;
      age_threshold <= 10'd256;
      counter_clear <= 1'b0;""",
     """    if ((axi_rst && !break_config_axi) || (break_config_core && core_rst_early)) begin
      leaf_weight <= 4'd4;
      dir_weight <= 4'd2;
      age_threshold <= 10'd256;
      counter_clear <= break_counters_axi;"""),
    ("rtl/pws_axi_regs.sv",
     """    if (axi_rst) begin
      axi_rvalid <= 1'b0;""",
     """    if (axi_rst && !break_rvalid) begin
      axi_rvalid <= 1'b0;"""),

    ("rtl/pws_counters.sv",
     """  assign counter_reset = rst || counter_clear;""",
     """  bit break_counter_reset = $test$plusargs("break_counter_reset");
  assign counter_reset = (rst && !break_counter_reset) || counter_clear;"""),

    ("tb/pws_tb.sv",
     """  int credit_hold_until = -1;
""",
     """  int credit_hold_until = -1;
  bit break_noise_late = $test$plusargs("break_noise_late");
  bit break_walker_window = $test$plusargs("break_walker_window");
  bit break_length = $test$plusargs("break_length");
  bit break_plan = $test$plusargs("break_plan");
  bit break_cut_clear = $test$plusargs("break_cut_clear");
  bit break_read_value = $test$plusargs("break_read_value");
  bit break_first_access = $test$plusargs("break_first_access");
  bit break_dropped = $test$plusargs("break_dropped");
  bit break_response = $test$plusargs("break_response");
  bit break_crossing_response = $test$plusargs("break_crossing_response");
  bit break_hold = $test$plusargs("break_hold");
  bit noisy_reset = 1'b0;
"""),
    ("tb/pws_tb.sv",
     """    if (reset_noise) begin
      for (int s = 0; s < SLICES; s++) begin""",
     """    noisy_reset = reset_noise;
    if (reset_noise) begin
      for (int s = 0; s < SLICES; s++) begin"""),
    ("tb/pws_tb.sv",
     """        (release_edge > reset_edge && at > release_edge + 3))""",
     """        (release_edge > reset_edge && at > release_edge + (break_walker_window ? 4 : 3)))"""),
    ("tb/pws_tb.sv",
     """      drive_slices(at);
      drive_walker(at);
    end else begin""",
     """      drive_slices(at);
      drive_walker(at);
      if (break_noise_late && noisy_reset && at <= release_edge + 1) begin
        for (int s = 0; s < SLICES; s++) begin
          tlb_req_valid[s] <= 1'($urandom());
          tlb_req_data[54*s +: 54] <= {$urandom(), $urandom()};
        end
        credit_noise <= 2'b11;
      end
    end else begin"""),
    # the late noise credits are no credits of the walker pool, so they must not pay off what it owes
    ("tb/pws_tb.sv",
     """    for (int p = 0; p < PORTS; p++) begin
      if (wlk_req_credit[p]) begin
        owed[p]--;""",
     """    for (int p = 0; p < PORTS; p++) begin
      if (wlk_req_credit[p] && !(break_noise_late && credit_noise[p])) begin
        owed[p]--;"""),
    ("tb/pws_tb.sv",
     """    core_reset_left = CORE_RESET_CYCLES;
  endtask""",
     """    core_reset_left = CORE_RESET_CYCLES + break_length;
  endtask"""),
    ("tb/pws_tb.sv",
     """    if (resets_with_walks < 10 ||""",
     """    if (break_plan || resets_with_walks < 10 ||"""),
    ("tb/pws_tb.sv",
     """      if (seen == 0) begin
        clear_counts();""",
     """      if (seen == 0 && !break_cut_clear) begin
        clear_counts();"""),
    ("tb/pws_tb.sv",
     """      bit may_clear = first_low >= 0 && axi_response_cycle >= first_low + 3;""",
     """      bit may_clear = first_low >= 0 && axi_response_cycle >= first_low + 3 && !break_read_value;"""),
    ("tb/pws_tb.sv",
     """  function automatic void reset_configuration();
    expect_weights = 32'h0000_0204;""",
     """  function automatic void reset_configuration();
    expect_weights = break_first_access ? 32'h0000_0205 : 32'h0000_0204;"""),
    ("tb/pws_tb.sv",
     """        expect_read(ADDR_WALK_DROPPED, 32'd1);""",
     """        expect_read(ADDR_WALK_DROPPED, break_dropped ? 32'd2 : 32'd1);"""),
    ("tb/pws_tb.sv",
     """    if (done && response !== RESP_OKAY) begin""",
     """    if (done && response !== (break_crossing_response ? RESP_SLVERR : RESP_OKAY)) begin"""),
    ("tb/pws_tb.sv",
     """    if (response !== RESP_OKAY) begin
      fail($sformatf("AXI write of %08h to %03h right after the reset answered %0d", data, address, response));""",
     """    if (response !== (break_response ? RESP_SLVERR : RESP_OKAY)) begin
      fail($sformatf("AXI write of %08h to %03h right after the reset answered %0d", data, address, response));"""),
    ("tb/pws_tb.sv",
     """    if (!axi_cut && response !== RESP_OKAY) begin""",
     """    if (!axi_cut && response !== (break_response ? RESP_SLVERR : RESP_OKAY)) begin"""),
    ("tb/pws_tb.sv",
     """      walker_credit[p] <= owed[p] > 0 && cycle >= credit_hold_until;""",
     """      walker_credit[p] <= owed[p] > 0 && (cycle >= credit_hold_until || break_hold);"""),
]

HOOK_PATTERN = re.compile(r'\$test\$plusargs\("(break_\w*)"\)')


def check_table():
    names = [name for name, _, _, _ in FAULTS]
    if len(set(names)) != len(names):
        sys.exit("faults: a fault is listed twice")

    # $test$plusargs matches by prefix, so one name inside the start of another would plant both
    for name in names:
        for other in names:
            if other != name and other.startswith(name):
                sys.exit(f"faults: {name} is a prefix of {other}")

    for name, _, failing, passing in FAULTS:
        if not failing:
            sys.exit(f"faults: no run must fail with {name}")
        if set(failing) & set(passing):
            sys.exit(f"faults: {name} is expected both to fail and to pass a run")
        for run in failing + passing:
            if run not in RUNS:
                sys.exit(f"faults: {name} names the unknown run {run}")


def plant(root):
    texts = {}
    for path, text, hooked in HOOKS:
        if path not in texts:
            with open(f"{root}/{path}") as source:
                texts[path] = source.read()
            if HOOK_PATTERN.search(texts[path]):
                sys.exit(f"faults: {path} already holds a fault hook")
        count = texts[path].count(text)
        if count != 1:
            first = text.strip().splitlines()[0]
            sys.exit(f"faults: '{first}' found {count} times in {path}, expected once")
        texts[path] = texts[path].replace(text, hooked)

    planted = []
    for text in texts.values():
        planted += HOOK_PATTERN.findall(text)
    names = [name for name, _, _, _ in FAULTS]
    if sorted(planted) != sorted(names):
        missing = sorted(set(names) - set(planted))
        extra = sorted(set(planted) - set(names))
        sys.exit(f"faults: hooks do not match the fault list, without a hook {missing}, not listed {extra}")

    for path, text in texts.items():
        with open(f"{root}/{path}", "w") as target:
            target.write(text)


def cases(selected):
    names = [name for name, _, _, _ in FAULTS]
    for name in selected:
        if name not in names:
            sys.exit(f"faults: unknown fault {name}")
    for name, reason, failing, passing in FAULTS:
        if selected and name not in selected:
            continue
        for run in failing:
            print(name, run, "fail", reason)
        for run in passing:
            print(name, run, "pass", reason)


def plusargs(design, run):
    with open(design) as source:
        entries = json.load(source)["bench"]["plusargs"]
    found = [entry for entry in entries if entry.split()[0] == f"+test={run}"]
    if len(found) != 1:
        sys.exit(f"faults: {len(found)} entries for run {run} in {design}, expected one")
    print(found[0])


if __name__ == "__main__":
    check_table()
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "plant" and len(sys.argv) == 3:
        plant(sys.argv[2])
    elif command == "cases":
        cases(sys.argv[2:])
    elif command == "plusargs" and len(sys.argv) == 4:
        plusargs(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: faults.py plant ROOT | cases [FAULT...] | plusargs DESIGN_JSON RUN")
