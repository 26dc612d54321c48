// STEWARTIA-PCL top-level testbench

`timescale 1ns / 1ps

module pcl_tb;
  import pcl_model_pkg::*;

  localparam int RANGE_COUNT = 48;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int ERROR_LIMIT = 20;

  // Set the driven signals in the initial block, not where they are declared. With a declaration initializer the
  // simulator left logic that reads them one cycle behind.
  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic hdr_valid;
  logic [1:0] hdr_type;
  logic [7:0] hdr_tag;
  logic [319:0] hdr_data;
  logic [263:0] pt_in;
  logic res_valid;
  logic [1:0] res_type;
  logic [7:0] res_tag;
  logic [63:0] res_action;
  logic [263:0] pt_out;

  stewartia_pcl dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr_valid(hdr_valid),
    .hdr_type(hdr_type),
    .hdr_tag(hdr_tag),
    .hdr_data(hdr_data),
    .res_valid(res_valid),
    .res_type(res_type),
    .res_tag(res_tag),
    .res_action(res_action),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  pcl_model model;
  pcl_random random;
  string test_name;
  int unsigned seed;
  real period_ns;
  int cycle;
  int errors;
  bit reset_pin;
  bit verbose;
  bit quiet;
  bit [319:0] step_window;
  bit [7:0] next_tag;
  bit [263:0] pt_history[4];

  // Checks bound to the RTL stay off until the power-up reset has reached the engines, so that a run from
  // random or all-ones states does not trip them before the reset acts.
  logic checks_enabled;

  // a returning ring message for the bound fault injector to corrupt, by its upper 16 bits
  logic ring_fault_armed;
  logic [15:0] ring_fault_header;
  bit ring_faults;

  // workload figures
  bit measuring;
  int measured_results;
  int first_result_cycle;
  int last_result_cycle;
  int latency_min;
  int latency_max;
  int header_cycles[$];

  // clock from the period that the run gives
  initial begin
    clk = 0;
    rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    checks_enabled = 0;
    ring_fault_armed = 0;
    ring_fault_header = 0;
    scan_in = 0;
    hdr_valid = 0;
    hdr_type = 0;
    hdr_tag = 0;
    hdr_data = 0;
    pt_in = 0;
    period_ns = 7.69;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // stop a run that hangs
  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $error("watchdog: run %s did not finish in %0d cycles", test_name, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // report a mismatch; the run stops with $error once the count is known
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // compare every output during this cycle
  function automatic void check_outputs();
    string message;
    int state;
    if (cycle >= model.check_from && ($isunknown({res_valid, res_type, res_tag}) ||
                                      ($isunknown(res_action) && !model.data_unknown(cycle))))
      fail($sformatf("result port unknown: valid %b type %b tag %h", res_valid, res_type, res_tag));
    if (measuring && res_valid === 1'b1 && header_cycles.size() > 0) begin
      int latency;
      latency = cycle - header_cycles.pop_front();
      if (measured_results == 0) begin
        first_result_cycle = cycle;
        latency_min = latency;
        latency_max = latency;
      end
      latency_min = latency < latency_min ? latency : latency_min;
      latency_max = latency > latency_max ? latency : latency_max;
      last_result_cycle = cycle;
      measured_results++;
    end
    if (verbose && (res_valid !== 1'b0 || hdr_valid))
      $display("cycle %0d: header %b type %0d tag %h, result %b type %0d tag %h action %h", cycle, hdr_valid,
               hdr_type, hdr_tag, res_valid, res_type, res_tag, res_action);
    message = model.check(cycle, res_valid, res_type, res_tag, res_action);
    if (message != "")
      fail(message);
    state = model.pass_through_state(cycle);
    if (state == 1 && pt_out !== pt_history[(cycle - 2) % 4])
      fail($sformatf("pt_out %h expected %h", pt_out, pt_history[(cycle - 2) % 4]));
    if (state == 0 && pt_out !== '0)
      fail($sformatf("pt_out %h expected 0 in reset", pt_out));
  endfunction

  // one clock cycle: check the outputs, then drive the inputs
  // drive one cycle's inputs, with noise on an idle header port
  function automatic void drive(bit valid, bit [1:0] kind, bit [7:0] tag);
    bit [319:0] window;
    bit [319:0] noise;
    bit [263:0] pass;
    bit accepted;
    window = step_window;
    noise = random.wide();
    pass = noise[263:0] ^ random.wide();
    pt_history[cycle % 4] = pass;
    if (!valid && !quiet) begin
      kind = noise[1:0];
      tag = noise[9:2];
      window = random.wide();
    end
    rst_n = reset_pin;
    pt_in = pass;
    hdr_valid = valid;
    hdr_type = kind;
    hdr_tag = tag;
    hdr_data = window;

    model.clock(cycle, reset_pin, test_mode);
    if (valid) begin
      accepted = model.header(cycle, kind, tag, window);
      if (accepted && measuring)
        header_cycles.push_back(cycle);
    end
  endfunction

  // One clock cycle. Keep this task small and free of calls to other waiting tasks, so that the simulator can
  // inline it; a task that it must keep apart breaks its split output.
  task automatic step(bit valid = 0, bit [1:0] kind = 0, bit [7:0] tag = 0);
    @(negedge clk);
    check_outputs();
    drive(valid, kind, tag);
    if (errors > ERROR_LIMIT)
      stop_early();
  endtask

  function automatic bit [7:0] new_tag();
    new_tag = next_tag;
    next_tag++;
  endfunction

  task automatic idle(int count);
    for (int i = 0; i < count; i++)
      step();
  endtask

  // send one header, then wait out the rest of its gap
  task automatic send(bit [1:0] kind, bit [319:0] window, int gap = 4);
    step_window = window;
    step(1, kind, new_tag());
    idle(gap - 1);
  endtask

  function automatic bit [319:0] config_window(bit [31:0] address, bit [63:0] data);
    bit [319:0] window;
    window = random.wide();
    window[63:0] = data;
    window[95:64] = address;
    return window;
  endfunction

  task automatic write(bit [31:0] address, bit [63:0] data, int gap = 4);
    send(2'd1, config_window(address, data), gap);
  endtask

  task automatic read(bit [31:0] address, int gap = 4);
    send(2'd2, config_window(address, random.next()), gap);
  endtask

  function automatic bit [319:0] ipv4_window(bit [31:0] src, bit [31:0] dst, bit [15:0] sport, bit [15:0] dport,
                                             bit [7:0] proto);
    bit [319:0] window;
    window = random.wide();
    window[8*9 +: 8] = proto;
    for (int i = 0; i < 4; i++) begin
      window[8*(12 + i) +: 8] = src[31 - 8*i -: 8];
      window[8*(16 + i) +: 8] = dst[31 - 8*i -: 8];
    end
    window[8*20 +: 8] = sport[15:8];
    window[8*21 +: 8] = sport[7:0];
    window[8*22 +: 8] = dport[15:8];
    window[8*23 +: 8] = dport[7:0];
    return window;
  endfunction

  task automatic lookup(bit [31:0] src, bit [31:0] dst, bit [15:0] sport = 0, bit [15:0] dport = 0,
                        bit [7:0] proto = 6, int gap = 4);
    send(2'd0, ipv4_window(src, dst, sport, dport, proto), gap);
  endtask

  // a packet that one rule covers, or that just misses it
  function automatic bit [319:0] rule_window(pcl_rule rule, bit near_miss = 0);
    bit [31:0] dst;
    bit [31:0] src;
    bit [15:0] sport;
    bit [15:0] dport;
    bit [7:0] proto;
    int choice;
    dst = rule.dst_addr | (random.word() & ~prefix_mask(32'hFFFF_FFFF, rule.dst_len));
    src = rule.src_addr | (random.word() & ~prefix_mask(32'hFFFF_FFFF, rule.src_len));
    proto = rule.proto_any ? 8'(random.below(256)) : rule.proto;
    sport = rule.sport_any ? 16'(random.word()) : rule.sport_low + 16'(random.below(rule.sport_high - rule.sport_low + 1));
    dport = rule.dport_any ? 16'(random.word()) : rule.dport_low + 16'(random.below(rule.dport_high - rule.dport_low + 1));
    choice = random.below(8);
    if (!rule.sport_any && choice == 0)
      sport = rule.sport_low;
    if (!rule.sport_any && choice == 1)
      sport = rule.sport_high;
    if (!rule.dport_any && choice == 2)
      dport = rule.dport_low;
    if (!rule.dport_any && choice == 3)
      dport = rule.dport_high;
    if (near_miss) begin
      choice = random.below(6);
      if (choice == 0 && rule.dst_len > 0)
        dst[32 - rule.dst_len] = ~dst[32 - rule.dst_len];
      if (choice == 1 && rule.src_len > 0)
        src[32 - rule.src_len] = ~src[32 - rule.src_len];
      if (choice == 2 && !rule.proto_any)
        proto = proto + 8'd1;
      if (choice == 3 && !rule.sport_any)
        sport = random.below(2) ? rule.sport_low - 16'd1 : rule.sport_high + 16'd1;
      if (choice == 4 && !rule.dport_any)
        dport = random.below(2) ? rule.dport_low - 16'd1 : rule.dport_high + 16'd1;
      if (choice == 5)
        dst = random.word();
    end
    return ipv4_window(src, dst, sport, dport, proto);
  endfunction

  // build and load one database, with its counters cleared
  task automatic load(int engine, pcl_table image, bit clear_counters = 1);
    pcl_access_t accesses[$];
    image.writes(engine, accesses);
    foreach (accesses[i])
      write(accesses[i].address, accesses[i].data);
    if (clear_counters)
      foreach (image.rules[i])
        write(config_address(TARGET_TOP, UNIT_COUNTER, engine * 512 + image.rules[i].counter), 0);
  endtask

  function automatic pcl_table build(pcl_rule rules[$], bit [15:0] default_action, pcl_table previous = null);
    pcl_table image;
    image = new(RANGE_COUNT);
    if (!image.build(rules, default_action, previous))
      fail($sformatf("database rejected: %s", image.error));
    return image;
  endfunction

  // read and clear every counter that a database uses
  task automatic sweep_counters(int engine, pcl_table image);
    foreach (image.rules[i])
      write(config_address(TARGET_TOP, UNIT_COUNTER, engine * 512 + image.rules[i].counter), 0);
  endtask

  task automatic reset_pulse(int length);
    reset_pin = 0;
    idle(length);
    reset_pin = 1;
  endtask

  task automatic drain();
    idle(LATENCY + 4);
  endtask

  function automatic void stop_early();
    $display("%s: stopping after %0d mismatches", test_name, errors);
    $display("BENCH FAIL");
    $error("%s: %0d mismatches", test_name, errors);
    $finish;
  endfunction

  task automatic finish_run();
    drain();
    if (model.pending() != 0)
      fail($sformatf("%0d results still expected", model.pending()));
    $display("%s: %0d cycles, %0d accepted, %0d spacing drops, %0d lookups checked, %0d hits, order-free %0d old %0d new",
             test_name, cycle, model.accepted, model.dropped_spacing, model.lookups_checked, model.hits_seen,
             model.either_taken_old, model.either_taken_new);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && model.bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches, %0d testbench faults", test_name, errors, model.bench_errors);
    end
    $finish;
  endtask

  `include "pcl_tb_databases.svh"
  `include "pcl_tb_tests.svh"

  // one test of the run's list
  task automatic run_test(string name);
    $display("%s: test %s from cycle %0d", test_name, name, cycle);
    case (name)
      "workload": test_workload();
      "prefixes": test_prefixes();
      "write_late": test_write_late();
      "config": test_config();
      "counters": test_counters();
      "spacing": test_spacing();
      "reset_counter": test_reset_counter();
      "reset_table": test_reset_table();
      "reset_short": test_reset_short();
      "isolation": test_isolation();
      "window_hold": test_window_hold();
      "status_window": test_status_window();
      "random": test_random();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    bit first;
    int start;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "prefixes";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    verbose = $test$plusargs("verbose");
    quiet = $test$plusargs("quiet");
    ring_faults = $test$plusargs("ring_faults");
    model = new(RANGE_COUNT);
    next_tag = 8'(seed * 37);
    errors = 0;
    measuring = 0;
    measured_results = 0;

    // power-up reset
    reset_pin = 0;
    idle(10);
    checks_enabled = 1;
    reset_pin = 1;
    idle(7);
    $display("%s: out of reset at cycle %0d", test_name, cycle);

    // Run the tests of a comma-separated list, with the results drained and a reset between two.
    first = 1;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        if (!first) begin
          drain();
          reset_pulse(8);
          idle(7);
        end
        run_test(test_name.substr(start, i - 1));
        first = 0;
        start = i + 1;
      end
    finish_run();
  end

endmodule
