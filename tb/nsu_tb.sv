`timescale 1ns/1ps

module nsu_tb;

  localparam int MAX_STEPS = 256;
  localparam int STEP_LIMIT = 544;
  localparam int SOLVE_RESET_CYCLES = 420;            // from a strobe, after the sweep and before the voltage PULLs
  localparam real CSR_PERIOD = 40.0;
  localparam real CSR_PHASE = 13.373;                 // keeps clk_csr edges off the clk grid

  localparam logic [7:0] ADDRESS_CONTROL = 8'h80;
  localparam logic [7:0] ADDRESS_STATUS = 8'h81;
  localparam logic [7:0] ADDRESS_SCALE = 8'h82;
  localparam logic [7:0] ADDRESS_BASE_LO = 8'h83;
  localparam logic [7:0] ADDRESS_BASE_HI = 8'h84;
  localparam logic [7:0] ADDRESS_ENABLE_LO = 8'h85;
  localparam logic [7:0] ADDRESS_ENABLE_HI = 8'h86;
  localparam logic [7:0] ADDRESS_STATE_LO = 8'h87;
  localparam logic [7:0] ADDRESS_STATE_HI = 8'h88;
  localparam logic [7:0] ADDRESS_STEPS = 8'h89;

  localparam logic [6:0] FLAG_OVERRUN = 7'h02;
  localparam logic [6:0] FLAG_INDEX = 7'h04;
  localparam logic [6:0] FLAG_SATURATED = 7'h10;
  localparam logic [6:0] FLAG_REFUSED = 7'h20;
  localparam logic [6:0] FLAG_ABORTED = 7'h40;

  // CLOCKS

  real period_ns = 7.14;
  logic clk = 1'b0;
  logic clk_csr = 1'b0;

  function automatic real read_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 7.14;
    return value;
  endfunction

  initial begin
    period_ns = read_period();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(CSR_PHASE);
    forever #(CSR_PERIOD / 2.0) clk_csr = ~clk_csr;
  end

  // DESIGN

  logic rst_n = 1'b1;
  logic rst_csr_n = 1'b1;
  logic inj_valid = 1'b0;
  logic inj_load = 1'b0;
  logic [31:0] inj_data = '0;
  logic inj_ready;
  logic [63:0] gate_state = '0;
  logic gate_strobe = 1'b0;
  logic volt_valid;
  logic [47:0] volt_data;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nsu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .inj_valid(inj_valid),
    .inj_load(inj_load),
    .inj_data(inj_data),
    .inj_ready(inj_ready),
    .gate_state(gate_state),
    .gate_strobe(gate_strobe),
    .volt_valid(volt_valid),
    .volt_data(volt_data),
    .clk_csr(clk_csr),
    .rst_csr_n(rst_csr_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS

  int error_count = 0;
  longint cycle_count = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic real larger(real a, real b);
    return a > b ? a : b;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns, clk cycle %0d: %s", $realtime, cycle_count, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real limit_ns;
    limit_ns = 140000.0 * larger(read_period(), 7.14);
    #(limit_ns);
    report_error("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // CASE VECTORS

  logic [63:0] descriptor_word [64];
  logic [31:0] inverse_entry [1024];
  logic [63:0] setup_word [8];
  logic [63:0] step_gate [MAX_STEPS];
  logic [7:0] step_kind [MAX_STEPS];
  logic [31:0] step_current [32 * MAX_STEPS];
  logic [47:0] step_voltage [16 * MAX_STEPS];
  logic [7:0] step_flag [MAX_STEPS];
  logic [63:0] step_state [MAX_STEPS];
  int step_count = 0;
  logic [63:0] case_enable = '0;
  logic [63:0] case_base = '0;
  logic [4:0] case_scale = '0;
  logic [6:0] case_final_flags = '0;
  logic [63:0] case_final_state = '0;
  string case_name = "";

  task automatic read_vectors(string file, output bit found);
    int handle;
    handle = $fopen(file, "r");
    found = handle != 0;
    if (found)
      $fclose(handle);
    else
      report_error($sformatf("vector file %s is missing", file));
  endtask

  task automatic load_case(string name);
    string names [9] = '{"descriptors", "inverse", "setup", "steps", "kinds", "currents", "voltages", "flags", "state"};
    string folder;
    bit found;
    bit all_found;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    all_found = 1'b1;
    foreach (step_gate[s]) begin
      step_gate[s] = '0;
      step_kind[s] = '0;
      step_flag[s] = '0;
      step_state[s] = '0;
    end
    foreach (names[i]) begin
      read_vectors({folder, names[i], ".mem"}, found);
      all_found &= found;
    end
    if (!all_found)
      finish_run();
    $readmemh({folder, "descriptors.mem"}, descriptor_word);
    $readmemh({folder, "inverse.mem"}, inverse_entry);
    $readmemh({folder, "setup.mem"}, setup_word);
    $readmemh({folder, "steps.mem"}, step_gate);
    $readmemh({folder, "kinds.mem"}, step_kind);
    $readmemh({folder, "currents.mem"}, step_current);
    $readmemh({folder, "voltages.mem"}, step_voltage);
    $readmemh({folder, "flags.mem"}, step_flag);
    $readmemh({folder, "state.mem"}, step_state);
    case_enable = setup_word[0];
    case_base = setup_word[1];
    case_scale = setup_word[2][4:0];
    step_count = int'(setup_word[3]);
    case_final_flags = setup_word[4][6:0];
    case_final_state = setup_word[5];
    if (step_count < 1 || step_count > MAX_STEPS) begin
      report_error($sformatf("case %s has %0d steps, the bench takes 1 to %0d", name, step_count, MAX_STEPS));
      finish_run();
    end
    $display("case %s: %0d steps, ENABLE %016h, BASE %016h, SCALE %0d", name, step_count, case_enable, case_base,
             case_scale);
  endtask

  function automatic logic [63:0] state_before(int s);
    return s <= 0 ? case_base : step_state[s - 1];
  endfunction

  function automatic logic [6:0] flags_through(int s);
    logic [6:0] flags;
    flags = '0;
    for (int t = 0; t <= s; t++)
      flags |= step_flag[t][6:0];
    return flags;
  endfunction

  // A switch that no step can pick and that stays off, so its descriptor can be rewritten at any time.
  function automatic int find_spare_switch();
    bit used;
    for (int d = 63; d >= 0; d--) begin
      used = case_base[d];
      for (int s = 0; s < step_count; s++)
        used |= step_state[s][d] | (case_enable[d] & step_gate[s][d]);
      if (!used)
        return d;
    end
    return -1;
  endfunction

  // INJECTION STREAM

  logic [32:0] stream_beat [$];                       // inj_load, inj_data
  bit stream_bad_index [$];
  int stream_hold [$];                                // beat numbers the source stops at until released
  int stream_sent = 0;
  int stream_bubble_percent = 0;
  bit stream_offering = 1'b0;
  bit index_error_sent = 1'b0;

  function automatic void stream_clear();
    stream_beat.delete();
    stream_bad_index.delete();
    stream_hold.delete();
    stream_sent = 0;
    stream_offering = 1'b0;
  endfunction

  function automatic int push_load();
    for (int k = 0; k < 1024; k++) begin
      stream_beat.push_back({1'b1, inverse_entry[k]});
      stream_bad_index.push_back(1'b0);
    end
    return stream_beat.size();
  endfunction

  // Bits 31:29 of a current are ignored, so the source fills them with noise.
  function automatic void push_block(int s);
    logic [31:0] data;
    for (int j = 0; j < 32; j++) begin
      data = step_current[32 * s + j];
      data[31:29] = 3'($urandom);
      stream_beat.push_back({1'b0, data});
      stream_bad_index.push_back(data[28:24] != 5'(j));
    end
  endfunction

  function automatic void push_junk_block();
    logic [31:0] data;
    for (int j = 0; j < 32; j++) begin
      data = $urandom;
      data[28:24] = 5'(j);
      stream_beat.push_back({1'b0, data});
      stream_bad_index.push_back(1'b0);
    end
  endfunction

  function automatic void release_hold();
    if (stream_hold.size() != 0)
      void'(stream_hold.pop_front());
  endfunction

  int abort_load_end [MAX_STEPS];

  // Blocks of the steps from first to last. A step whose next strobe must be dropped gets a hold ahead of its own
  // block, so it stalls at the solve, and an aborted step gets its load, held, ahead of its block.
  function automatic void push_step_blocks(int first, int last);
    for (int s = first; s <= last; s++) begin
      if (step_kind[s][1]) begin
        stream_hold.push_back(stream_beat.size());
        abort_load_end[s] = push_load();
      end
      if (s < last && step_kind[s] == 8'h00 && step_kind[s + 1][0])
        stream_hold.push_back(stream_beat.size());
      push_block(s);
    end
  endfunction

  always @(negedge clk) begin
    int limit;
    if (!stream_offering) begin
      limit = stream_hold.size() != 0 ? stream_hold[0] : stream_beat.size();
      if (stream_sent < stream_beat.size() && stream_sent < limit && $urandom_range(99) >= stream_bubble_percent) begin
        {inj_load, inj_data} = stream_beat[stream_sent];
        inj_valid = 1'b1;
        stream_offering = 1'b1;
      end else begin
        inj_valid = 1'b0;
        inj_load = 1'($urandom);
        inj_data = $urandom;
      end
    end
  end

  // STEP BOOKKEEPING

  typedef struct {
    int step;                                         // -1 for a strobe outside the case's steps
    bit produces;                                     // the step sends voltages
    bit accepted;                                     // the strobe starts a step
    bit timed;                                        // the step counts towards step_cycles
    logic [6:0] flags;                                // flags that the strobe may raise
  } strobe_record_t;

  strobe_record_t strobe_records [$];                 // strobes the scenario has raised, in order
  int expected_step [$];
  int expected_beat [$];
  longint strobe_edge [MAX_STEPS];
  real done_time [MAX_STEPS];
  bit step_done [MAX_STEPS];
  bit step_timed [MAX_STEPS];
  int last_strobed_step = -1;
  int steps_started = 0;
  int max_step_cycles = 0;
  bit ignore_beats = 1'b0;
  logic [6:0] flags_possible = '0;                    // every flag that may be set by now
  logic [6:0] flags_expected = '0;                    // flags that must be set after the last checked step

  function automatic void forget_steps();
    strobe_records.delete();
    expected_step.delete();
    expected_beat.delete();
    last_strobed_step = -1;
    steps_started = 0;
    flags_possible = '0;
    flags_expected = '0;
    index_error_sent = 1'b0;
    foreach (step_done[s]) begin
      step_done[s] = 1'b0;
      strobe_edge[s] = 0;
    end
  endfunction

  // MAIN DOMAIN MONITOR

  bit checks_armed = 1'b0;
  int main_release_edges = 0;
  real main_release_time = -1.0e9;                    // the clk edge at which the top leaves reset
  real main_reset_fall_time = -1.0e9;
  real main_reset_rise_time = -1.0e9;

  always @(posedge clk) begin
    strobe_record_t record;
    int s;
    int m;
    int cycles;
    cycle_count++;

    // ports in reset
    if (checks_armed && (!rst_n || main_release_edges < 2)) begin
      if (inj_ready)
        report_error("inj_ready is high during the main reset or its two synchroniser cycles");
      if (volt_valid)
        report_error("volt_valid is high during the main reset or its two synchroniser cycles");
    end
    main_release_edges = rst_n ? main_release_edges + 1 : 0;
    if (main_release_edges == 2)
      main_release_time = $realtime;

    // injection transfers
    if (inj_valid && inj_ready && stream_offering) begin
      if (stream_sent < stream_bad_index.size() && stream_bad_index[stream_sent]) begin
        index_error_sent = 1'b1;
        flags_possible |= FLAG_INDEX;
      end
      stream_sent++;
      stream_offering = 1'b0;
    end

    // strobes
    if (gate_strobe && rst_n) begin
      if (strobe_records.size() == 0) begin
        report_error("bench: strobe without a record");
      end else begin
        record = strobe_records.pop_front();
        flags_possible |= record.flags;
        if (record.accepted)
          steps_started++;
        if (record.step >= 0) begin
          s = record.step;
          last_strobed_step = s;
          strobe_edge[s] = cycle_count;
          step_done[s] = 1'b0;
          step_timed[s] = record.timed;
          for (int beat = 0; beat < 16 && record.produces; beat++) begin
            expected_step.push_back(s);
            expected_beat.push_back(beat);
          end
        end
      end
    end

    // voltage beats
    if (volt_valid && checks_armed && !ignore_beats) begin
      if (expected_step.size() == 0) begin
        report_error($sformatf("voltage beat %012h that no step expects", volt_data));
      end else begin
        s = expected_step.pop_front();
        m = expected_beat.pop_front();
        if (volt_data !== step_voltage[16 * s + m])
          report_error($sformatf("case %s step %0d beat %0d: volt_data %012h, expected %012h", case_name, s, m,
                                 volt_data, step_voltage[16 * s + m]));
        if (m == 15) begin
          step_done[s] = 1'b1;
          done_time[s] = $realtime;
          cycles = int'(cycle_count - strobe_edge[s]);
          if (step_timed[s]) begin
            if (cycles > max_step_cycles)
              max_step_cycles = cycles;
            if (cycles > STEP_LIMIT)
              report_error($sformatf("step %0d took %0d cycles from strobe to last beat, over %0d", s, cycles,
                                     STEP_LIMIT));
          end
        end
      end
    end
  end

  initial begin
    @(negedge rst_n);
    repeat (3) @(posedge clk);
    checks_armed = 1'b1;
  end

  always @(negedge rst_n) begin
    main_reset_fall_time = $realtime;
    if (checks_armed) begin
      #0.5;
      if (inj_ready || volt_valid)
        report_error("inj_ready or volt_valid still high 0.5 ns after rst_n fell");
    end
  end

  always @(posedge rst_n)
    main_reset_rise_time = $realtime;

  // REGISTER PORT MONITOR

  int csr_release_edges = 0;
  real csr_reset_fall_time = -1.0e9;
  int csr_reset_count = 0;
  bit ack_before = 1'b0;
  bit req_before = 1'b0;
  bit read_before = 1'b0;
  logic [31:0] rdata_before = '0;
  bit csr_checks_armed = 1'b0;
  bit host_reading = 1'b0;                            // the host's transfer is a read

  // A reset of either side may end a handshake early, so the return-to-idle rules skip a few cycles around it.
  function automatic bit reset_nearby(real now);
    return !rst_n || !rst_csr_n || now - main_reset_rise_time < 200.0 || now - csr_reset_fall_time < 400.0 ||
           now - main_reset_fall_time < 200.0;
  endfunction

  always @(posedge clk_csr) begin
    real now;
    now = $realtime;
    if (csr_checks_armed) begin
      if (!rst_csr_n || csr_release_edges < 2) begin
        if (csr_ack)
          report_error("csr_ack is high during rst_csr_n or its two synchroniser cycles");
        if (!rst_csr_n && csr_rdata != '0)
          report_error($sformatf("csr_rdata is %08h during rst_csr_n", csr_rdata));
      end
      if (csr_ack && !ack_before) begin
        if (!req_before)
          report_error("csr_ack rose with csr_req low");
      end
      if (!csr_ack && ack_before && csr_req && req_before && !reset_nearby(now))
        report_error("csr_ack fell while csr_req stayed high");
      if (csr_ack && ack_before && read_before && host_reading && csr_rdata != rdata_before && !reset_nearby(now))
        report_error($sformatf("csr_rdata changed from %08h to %08h while csr_ack was high", rdata_before, csr_rdata));
    end
    csr_release_edges = rst_csr_n ? csr_release_edges + 1 : 0;
    ack_before = csr_ack;
    req_before = csr_req;
    read_before = host_reading;
    rdata_before = csr_rdata;
  end

  real csr_ack_rise_time = 1.0e18;

  always @(posedge csr_ack) begin
    csr_ack_rise_time = $realtime;
    if (csr_checks_armed && (!rst_n || main_release_edges < 2))
      report_error("csr_ack rose while rst_n was low or the clk domain was still in reset");
  end

  initial begin
    @(negedge rst_csr_n);
    repeat (3) @(posedge clk_csr);
    csr_checks_armed = 1'b1;
  end

  always @(negedge rst_csr_n) begin
    csr_reset_fall_time = $realtime;
    csr_reset_count++;
    if (csr_checks_armed) begin
      #0.5;
      if (csr_ack)
        report_error("csr_ack still high 0.5 ns after rst_csr_n fell");
    end
  end

  // REGISTER PORT HOST

  bit csr_lock = 1'b0;
  real csr_request_time = 0.0;
  real csr_ack_time = 0.0;
  int csr_timeout_cycles = 3000;
  bit csr_start_now = 1'b0;

  // One host process makes every transfer, so the callers' tasks stay small. It drives on the falling edge of
  // clk_csr and reads csr_ack there. A transfer started with csr_start_now set raises its request at once, for an
  // access in the first cycle after a reset.
  bit host_busy = 1'b0;
  bit host_write = 1'b0;
  logic [7:0] host_address = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata = '0;
  bit host_completed = 1'b0;

  // A transfer still waiting for the port when rst_csr_n falls is dropped, as the host is reset with the port.
  initial begin
    int waited;
    int resets;
    forever begin
      wait (host_busy);
      host_completed = 1'b0;
      host_rdata = '0;
      resets = csr_reset_count;
      if (!csr_start_now)
        @(negedge clk_csr);
      csr_start_now = 1'b0;
      while ((!rst_csr_n || csr_ack) && resets == csr_reset_count)
        @(negedge clk_csr);
      if (resets != csr_reset_count) begin
        host_busy = 1'b0;
        continue;
      end
      csr_req = 1'b1;
      csr_write = host_write;
      csr_addr = host_address;
      csr_wdata = host_wdata;
      csr_request_time = $realtime;
      csr_ack_time = 1.0e18;
      csr_ack_rise_time = 1.0e18;
      host_reading = !host_write;
      waited = 0;
      forever begin
        @(negedge clk_csr);
        if (!rst_csr_n)
          break;
        if (csr_ack) begin
          host_rdata = csr_rdata;
          host_completed = 1'b1;
          csr_ack_time = $realtime;
          break;
        end
        waited++;
        if (waited > csr_timeout_cycles) begin
          report_error($sformatf("no csr_ack for %s of address %02h", host_write ? "write" : "read", host_address));
          break;
        end
      end
      csr_req = 1'b0;
      csr_write = 1'($urandom);
      csr_addr = 8'($urandom);
      csr_wdata = $urandom;
      if (host_completed) begin
        waited = 0;
        forever begin
          @(negedge clk_csr);
          if (!rst_csr_n || !csr_ack)
            break;
          waited++;
          if (waited > csr_timeout_cycles) begin
            report_error($sformatf("csr_ack stays high after the request of address %02h fell", host_address));
            break;
          end
        end
      end
      host_reading = 1'b0;
      host_busy = 1'b0;
    end
  end

  real main_reset_minimum = 120.0;
  real csr_reset_minimum = 160.0;
  bit reader_stop = 1'b0;
  bit random_traffic = 1'b0;

  // SCENARIO TASKS

  // Static tasks of a class are not inlined by Verilator, which keeps the bench quick to build.
  class scenario;

    static task automatic csr_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit completed);
      while (csr_lock)
        @(negedge clk_csr);
      csr_lock = 1'b1;
      host_write = write;
      host_address = address;
      host_wdata = wdata;
      host_busy = 1'b1;
      wait (!host_busy);
      rdata = host_rdata;
      completed = host_completed;
      csr_lock = 1'b0;
    endtask

    static task automatic csr_write_word(logic [7:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit completed;
      csr_transfer(1'b1, address, data, unused, completed);
      if (!completed)
        report_error($sformatf("write of %08h to address %02h was not completed", data, address));
    endtask

    static task automatic csr_read_word(logic [7:0] address, output logic [31:0] data);
      bit completed;
      csr_transfer(1'b0, address, '0, data, completed);
      if (!completed)
        report_error($sformatf("read of address %02h was not completed", address));
    endtask

    static task automatic csr_expect(logic [7:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      csr_read_word(address, data);
      if (data !== expected)
        report_error($sformatf("%s: address %02h reads %08h, expected %08h", what, address, data, expected));
    endtask

    static task automatic csr_expect_state(logic [63:0] expected, string what);
      logic [31:0] low;
      logic [31:0] high;
      csr_read_word(ADDRESS_STATE_LO, low);
      csr_read_word(ADDRESS_STATE_HI, high);
      if ({high, low} !== expected)
        report_error($sformatf("%s: STATE reads %016h, expected %016h", what, {high, low}, expected));
    endtask

    // Flags outside the possible set fail at once, and required flags must be present.
    static task automatic csr_expect_status(logic [6:0] required, logic [6:0] allowed, bit idle, string what);
      logic [31:0] status;
      csr_read_word(ADDRESS_STATUS, status);
      if ((status[6:0] & required) != required || (status[6:0] & ~allowed) != '0)
        report_error($sformatf("%s: STATUS flags %02h, expected %02h (may also hold %02h)", what, status[6:0], required,
                               allowed & ~required));
      if (idle && status[9:8] != 2'b00)
        report_error($sformatf("%s: STATUS BUSY %0d LOADING %0d, expected both clear", what, status[8], status[9]));
      if (status[31:10] != '0 || status[7] != 1'b0)
        report_error($sformatf("%s: STATUS undefined bits read %08h", what, status));
    endtask

    // RESETS

    static task automatic assert_main_reset();
      rst_n = 1'b0;
      forget_steps();
      stream_clear();
    endtask

    static task automatic assert_csr_reset();
      rst_csr_n = 1'b0;
      csr_req = 1'b0;
    endtask

    static task automatic initial_reset();
      main_reset_minimum = larger(4.0 * period_ns, 3.0 * CSR_PERIOD);
      csr_reset_minimum = larger(4.0 * CSR_PERIOD, 3.0 * period_ns);
      // Both resets fall only after three clk_csr cycles, so the reset synchronisers hold ones and every flop sees
      // the edge of its reset, whatever state the design starts in. Each is then held for its minimum length.
      #(3.0 * CSR_PERIOD + 1.001);
      pulse_both_resets();
      repeat (10) @(posedge clk);
    endtask

    static task automatic pulse_both_resets();
      assert_main_reset();
      assert_csr_reset();
      fork
        #(main_reset_minimum) rst_n = 1'b1;
        #(csr_reset_minimum) rst_csr_n = 1'b1;
      join
    endtask

    // SETUP

    // Descriptors go first, while STATE is clear and no write can be refused, and BASE goes before the load's end.
    static task automatic write_descriptors();
      for (int d = 0; d < 64; d++) begin
        if ($signed(descriptor_word[d][31:0]) > 0) begin
          csr_write_word(8'(2 * d), descriptor_word[d][31:0]);
          csr_write_word(8'(2 * d + 1), descriptor_word[d][63:32]);
        end else if (case_enable[d]) begin
          report_error($sformatf("case %s enables switch %0d, whose descriptor r is not positive", case_name, d));
        end
      end
    endtask

    static task automatic wait_load_done(int load_end, string what);
      logic [31:0] status;
      int polls;
      polls = 0;
      forever begin
        if (stream_sent >= load_end) begin
          csr_read_word(ADDRESS_STATUS, status);
          if (status[9:8] == 2'b00)
            break;
        end else begin
          repeat (40) @(posedge clk);
        end
        polls++;
        if (polls > 2000) begin
          report_error($sformatf("%s: load did not complete (%0d of %0d beats sent)", what, stream_sent, load_end));
          finish_run();
        end
      end
    endtask

    static task automatic write_base_enable_scale();
      csr_write_word(ADDRESS_BASE_LO, case_base[31:0]);
      csr_write_word(ADDRESS_BASE_HI, case_base[63:32]);
      csr_write_word(ADDRESS_ENABLE_LO, case_enable[31:0]);
      csr_write_word(ADDRESS_ENABLE_HI, case_enable[63:32]);
      csr_write_word(ADDRESS_SCALE, {27'b0, case_scale});
    endtask

    // Load, then the step blocks from first to last, and RUN.
    static task automatic configure_case(bit descriptors, int first, int last);
      int load_end;
      if (descriptors)
        write_descriptors();
      write_base_enable_scale();
      @(negedge clk);
      load_end = push_load();
      push_step_blocks(first, last);
      wait_load_done(load_end, "setup");
      csr_expect_state(case_base, "after the load");
      csr_expect_status('0, flags_possible, 1'b1, "after setup");
      csr_expect(ADDRESS_SCALE, {27'b0, case_scale}, "SCALE after setup");
      csr_expect(ADDRESS_ENABLE_LO, case_enable[31:0], "ENABLE_LO after setup");
      csr_expect(ADDRESS_ENABLE_HI, case_enable[63:32], "ENABLE_HI after setup");
      csr_write_word(ADDRESS_CONTROL, 32'h1);
      csr_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after setup");
    endtask

    // STROBES

    // Called just after a falling edge of clk, so the strobe is sampled by the next rising edge.
    static task automatic strobe_now(int s, bit produces, bit accepted, bit timed, logic [6:0] flags);
      strobe_records.push_back('{s, produces, accepted, timed, flags});
      gate_state = s >= 0 ? step_gate[s] : {$urandom, $urandom};
      gate_strobe = 1'b1;
      @(negedge clk);
      gate_strobe = 1'b0;
      gate_state = {$urandom, $urandom};
    endtask

    // A strobe of a gate word of the scenario's own, for a step whose voltages are not checked.
    static task automatic strobe_gate_now(logic [63:0] gate, logic [6:0] flags);
      strobe_records.push_back('{-1, 1'b0, 1'b1, 1'b0, flags});
      gate_state = gate;
      gate_strobe = 1'b1;
      @(negedge clk);
      gate_strobe = 1'b0;
      gate_state = {$urandom, $urandom};
    endtask

    // Strobes so that the first rising edge of clk after the given moment samples the strobe, or the last one
    // before it when early is set.
    static task automatic strobe_near(real moment, bit early, logic [63:0] gate, logic [6:0] flags);
      real rise;
      forever begin
        @(negedge clk);
        rise = $realtime + period_ns / 2.0;
        if (early ? rise < moment && rise + period_ns > moment : rise > moment && rise - period_ns < moment)
          break;
        if (rise > moment + (early ? 0.0 : period_ns)) begin
          report_error("bench: the strobe came too late for its clk edge");
          break;
        end
      end
      strobe_gate_now(gate, flags);
    endtask

    static task automatic wait_step_done(int s, int limit);
      int waited;
      waited = 0;
      while (!step_done[s]) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          report_error($sformatf("case %s step %0d sent %0d of its 16 voltage beats in %0d cycles", case_name, s,
                                 16 - expected_step.size(), limit));
          finish_run();
        end
      end
    endtask

    // Windowed reads while steps run: STATE and STEPS must match a step between the one running at the request
    // and the last one strobed at the acknowledge.
    static task automatic window_read_check(int segment_first, logic [63:0] segment_state, string what);
      int low_step;
      int low_started;
      logic [31:0] data;
      bit matched;
      logic [63:0] candidate;

      csr_expect_status('0, flags_possible, 1'b0, what);

      for (int half = 0; half < 2; half++) begin
        low_step = last_strobed_step;
        csr_read_word(half == 0 ? ADDRESS_STATE_LO : ADDRESS_STATE_HI, data);
        matched = 1'b0;
        for (int s = low_step - 1; s <= last_strobed_step; s++) begin
          candidate = s < segment_first ? segment_state : step_state[s];
          if (data == (half == 0 ? candidate[31:0] : candidate[63:32]))
            matched = 1'b1;
        end
        if (!matched)
          report_error($sformatf("%s: STATE_%s reads %08h, no step from %0d to %0d left that state", what,
                                 half == 0 ? "LO" : "HI", data, low_step - 1, last_strobed_step));
      end

      low_started = steps_started;
      csr_read_word(ADDRESS_STEPS, data);
      if (int'(data) < low_started || int'(data) > steps_started)
        report_error($sformatf("%s: STEPS reads %0d, expected %0d to %0d", what, data, low_started, steps_started));
    endtask

    static task automatic background_reader(int segment_first, logic [63:0] segment_state);
      while (!reader_stop) begin
        window_read_check(segment_first, segment_state, "reads during steps");
        repeat ($urandom_range(5)) @(posedge clk_csr);
      end
    endtask

    // Strobes as close as allowed: in the cycle after the last beat, or 544 cycles after the previous strobe.
    static task automatic run_back_to_back(int first, int last);
      for (int s = first; s <= last; s++) begin
        if (step_kind[s] != 8'h00) begin
          report_error($sformatf("bench: back-to-back steps take no dropped or aborted step (%s step %0d)", case_name,
                                 s));
          finish_run();
        end
        @(negedge clk);
        if (s > first) begin
          while (!step_done[s - 1]) begin
            if (cycle_count + 1 >= strobe_edge[s - 1] + STEP_LIMIT) begin
              report_error($sformatf("step %0d has not finished %0d cycles after its strobe", s - 1, STEP_LIMIT));
              break;
            end
            @(negedge clk);
          end
        end
        strobe_now(s, 1'b1, 1'b1, 1'b1, step_flag[s][6:0]);
      end
      wait_step_done(last, 4 * STEP_LIMIT);
      flags_expected |= flags_through(last);
    endtask

    // Paced steps, with STATUS, STATE and STEPS read after each step.
    static task automatic check_after_step(int s, string what);
      csr_expect_status(flags_expected, flags_expected | (index_error_sent ? FLAG_INDEX : 7'h00), 1'b1, what);
      csr_expect_state(step_state[s], what);
      csr_expect(ADDRESS_STEPS, steps_started, what);
    endtask

    // SATURATED is cleared after each paced step, so that every step must raise its own flag, and only its own.
    static task automatic clear_saturated();
      csr_write_word(ADDRESS_STATUS, {25'b0, FLAG_SATURATED});
      flags_expected &= ~FLAG_SATURATED;
    endtask

    static task automatic run_abort_step(int s);
      @(negedge clk);
      strobe_now(s, 1'b0, 1'b1, 1'b0, step_flag[s][6:0]);
      release_hold();
      wait_load_done(abort_load_end[s], $sformatf("abort at step %0d", s));
      flags_expected |= step_flag[s][6:0];
      repeat (20) @(negedge clk);
      check_after_step(s, $sformatf("after aborted step %0d", s));
      clear_saturated();
    endtask

    static task automatic run_paced(int first, int last);
      int s;
      int next;
      logic [31:0] status;
      s = first;
      while (s <= last) begin
        if (step_kind[s][1]) begin
          run_abort_step(s);
          s++;
          continue;
        end
        if (step_kind[s][0]) begin
          report_error($sformatf("bench: case %s step %0d is dropped with no running step before it", case_name, s));
          s++;
          continue;
        end
        next = s + 1;
        @(negedge clk);
        if (next <= last && step_kind[next][0]) begin
          // stalled source: the step waits at the solve for its currents while the next strobes arrive
          strobe_now(s, 1'b1, 1'b1, 1'b0, step_flag[s][6:0]);
          repeat (STEP_LIMIT + 60) @(negedge clk);
          if (step_done[s] || expected_step.size() != 16)
            report_error($sformatf("step %0d sent voltages without its currents", s));
          csr_read_word(ADDRESS_STATUS, status);
          if (!status[8])
            report_error($sformatf("step %0d stalled for its currents but STATUS BUSY is clear", s));
          while (next <= last && step_kind[next][0]) begin
            @(negedge clk);
            strobe_now(next, 1'b0, 1'b0, 1'b0, step_flag[next][6:0]);
            flags_expected |= step_flag[next][6:0];
            repeat (20) @(negedge clk);
            next++;
          end
          release_hold();
        end else begin
          strobe_now(s, 1'b1, 1'b1, 1'b1, step_flag[s][6:0]);
        end
        wait_step_done(s, 6 * STEP_LIMIT);
        flags_expected |= step_flag[s][6:0];
        repeat (20) @(negedge clk);
        check_after_step(next - 1, $sformatf("after step %0d", next - 1));
        clear_saturated();
        s = next;
      end
    endtask

    static task automatic check_case_end(string what);
      if (flags_through(step_count - 1) != case_final_flags)
        report_error($sformatf("case %s: flags.mem gives %02h, setup.mem %02h", case_name,
                               flags_through(step_count - 1), case_final_flags));
      if (step_state[step_count - 1] != case_final_state)
        report_error($sformatf("case %s: state.mem ends at %016h, setup.mem gives %016h", case_name,
                               step_state[step_count - 1], case_final_state));
      csr_expect_status(flags_expected, flags_expected, 1'b1, what);
      csr_expect_state(case_final_state, what);
      csr_expect(ADDRESS_STEPS, steps_started, what);
      if (expected_step.size() != 0)
        report_error($sformatf("%s: %0d voltage beats never came", what, expected_step.size()));
    endtask

    // RUNS

    static task automatic run_workload();
      load_case("workload");
      initial_reset();
      configure_case(1'b1, 0, step_count - 1);
      reader_stop = 1'b0;
      fork
        begin
          run_back_to_back(0, step_count - 1);
          reader_stop = 1'b1;
        end
        background_reader(0, case_base);
      join
      repeat (20) @(negedge clk);
      check_case_end("end of the workload");
      if ((flags_expected & FLAG_OVERRUN) != '0)
        report_error("the workload expects a dropped strobe");
      $display("FIGURE step_cycles %0d", max_step_cycles);
    endtask

    static task automatic run_vectors_paced(string name);
      load_case(name);
      stream_bubble_percent = 10;
      initial_reset();
      configure_case(1'b1, 0, step_count - 1);
      run_paced(0, step_count - 1);
      check_case_end({"end of case ", name});
      $display("longest step %0d cycles", max_step_cycles);
    endtask

    // Register traffic that meets steps, on the workload vectors.
    static task automatic run_csr();
      int closing_step;
      int closing_switch;
      int opening_step;
      int opening_switch;
      int spare;
      int picked;
      real held_ack_time;
      logic [63:0] previous;
      logic [63:0] after;
      logic [31:0] changed_r;

      load_case("workload");
      stream_bubble_percent = 10;
      initial_reset();

      // applied closing and opening events, found from the STATE sequence
      closing_step = -1;
      opening_step = -1;
      closing_switch = 0;
      opening_switch = 0;
      for (int s = 1; s < step_count; s++) begin
        previous = state_before(s);
        after = step_state[s];
        for (int k = 0; k < 64; k++) begin
          if (previous[k] != after[k] && after[k] && closing_step < 0) begin
            closing_step = s;
            closing_switch = k;
          end else if (previous[k] != after[k] && !after[k] && opening_step < 0 && s != closing_step) begin
            opening_step = s;
            opening_switch = k;
          end
        end
      end
      spare = find_spare_switch();
      if (closing_step < 0 || opening_step < 0 || spare < 0) begin
        report_error($sformatf("bench: workload has no applied closing (%0d), opening (%0d) or spare switch (%0d)",
                               closing_step, opening_step, spare));
        finish_run();
      end
      $display("held writes: closing of switch %0d at step %0d, opening of switch %0d at step %0d, spare switch %0d",
               closing_switch, closing_step, opening_switch, opening_step, spare);

      configure_case(1'b1, 0, step_count - 1);

      // spare descriptor: accepted write, refused write with r not positive, read-back
      csr_write_word(8'(2 * spare), 32'h0001_2345);
      csr_write_word(8'(2 * spare + 1), 32'hA5A5_0000 | 32'(spare));
      csr_expect(8'(2 * spare), 32'h0001_2345, "spare descriptor low half");
      csr_expect(8'(2 * spare + 1), 32'hA5A5_0000 | 32'(spare), "spare descriptor high half");
      csr_write_word(8'(2 * spare), 32'h8000_0000);
      flags_possible |= FLAG_REFUSED;
      csr_write_word(8'(2 * spare + 1), 32'h5A5A_0000);
      csr_expect_status(FLAG_REFUSED, FLAG_REFUSED, 1'b1, "write with r not positive");
      csr_expect(8'(2 * spare), 32'h0001_2345, "refused spare descriptor low half");
      csr_expect(8'(2 * spare + 1), 32'hA5A5_0000 | 32'(spare), "refused spare descriptor high half");
      csr_write_word(ADDRESS_STATUS, {25'b0, ~FLAG_REFUSED});
      csr_expect_status(FLAG_REFUSED, FLAG_REFUSED, 1'b1, "STATUS written with 1 in other bits");
      csr_write_word(ADDRESS_STATUS, {25'b0, FLAG_REFUSED});
      csr_expect_status('0, '0, 1'b1, "REFUSED written with 1");

      for (int s = 0; s < step_count; s++) begin
        picked = s == closing_step ? closing_switch : s == opening_step ? opening_switch : -1;
        changed_r = descriptor_word[picked < 0 ? 0 : picked][31:0] ^ 32'h0000_1F00;

        // the low half is staged before the strobe and must not reach the step
        if (picked >= 0)
          csr_write_word(8'(2 * picked), changed_r);

        @(negedge clk);
        strobe_now(s, 1'b1, 1'b1, 1'b1, step_flag[s][6:0]);
        held_ack_time = 0.0;
        fork
          wait_step_done(s, 6 * STEP_LIMIT);
          begin
            // a descriptor read that meets the step's own descriptor reads
            if (picked < 0)
              csr_expect(8'(2 * spare + 1), 32'hA5A5_0000 | 32'(spare), "descriptor read meeting a step");
            repeat (10) @(negedge clk);
            if (picked >= 0) begin
              flags_possible |= FLAG_REFUSED;
              csr_write_word(8'(2 * picked + 1), descriptor_word[picked][63:32]);
              held_ack_time = csr_ack_time;
            end else if (s % 2 == 0) begin
              csr_write_word(ADDRESS_SCALE, {27'b0, case_scale ^ 5'h0B});
            end else begin
              csr_write_word(ADDRESS_ENABLE_LO, ~case_enable[31:0]);
              csr_write_word(ADDRESS_ENABLE_HI, ~case_enable[63:32]);
            end
            window_read_check(0, case_base, $sformatf("reads during step %0d", s));
          end
        join
        flags_expected |= step_flag[s][6:0];

        if (picked >= 0 && held_ack_time <= done_time[s])
          report_error($sformatf("write to the descriptor of switch %0d, picked by step %0d, %s", picked, s,
                                 "was acknowledged before the step ended"));

        if (s % 2 == 0)
          csr_write_word(ADDRESS_SCALE, {27'b0, case_scale});
        else begin
          csr_write_word(ADDRESS_ENABLE_LO, case_enable[31:0]);
          csr_write_word(ADDRESS_ENABLE_HI, case_enable[63:32]);
        end
        csr_expect(ADDRESS_SCALE, {27'b0, case_scale}, "SCALE restored");
        csr_expect(ADDRESS_ENABLE_HI, case_enable[63:32], "ENABLE_HI restored");

        if (s == closing_step) begin
          // the held write meets the switch now on in STATE
          flags_expected |= FLAG_REFUSED;
          check_after_step(s, "held write to a closed switch");
          csr_expect(8'(2 * picked), descriptor_word[picked][31:0], "refused descriptor low half");
          csr_expect(8'(2 * picked + 1), descriptor_word[picked][63:32], "refused descriptor high half");
          csr_write_word(ADDRESS_STATUS, {25'b0, FLAG_REFUSED});
          flags_expected &= ~FLAG_REFUSED;
          check_after_step(s, "REFUSED cleared");

          // direct refusal of a switch on in STATE
          csr_write_word(8'(2 * picked), 32'h0000_7777);
          csr_write_word(8'(2 * picked + 1), descriptor_word[picked][63:32] ^ 32'hFFFF_F800);
          flags_expected |= FLAG_REFUSED;
          check_after_step(s, "write to a switch on in STATE");
          csr_expect(8'(2 * picked), descriptor_word[picked][31:0], "refused descriptor low half");
          csr_expect(8'(2 * picked + 1), descriptor_word[picked][63:32], "refused descriptor high half");
          csr_write_word(ADDRESS_STATUS, {25'b0, FLAG_REFUSED});
          flags_expected &= ~FLAG_REFUSED;
        end else if (s == opening_step) begin
          // the held write meets the switch now off in STATE and is made
          check_after_step(s, "held write to an opened switch");
          csr_expect(8'(2 * picked), changed_r, "held descriptor low half");
          csr_expect(8'(2 * picked + 1), descriptor_word[picked][63:32], "held descriptor high half");
          csr_write_word(8'(2 * picked), descriptor_word[picked][31:0]);
          csr_write_word(8'(2 * picked + 1), descriptor_word[picked][63:32]);
          csr_expect(8'(2 * picked), descriptor_word[picked][31:0], "restored descriptor low half");
        end

        if (s == step_count / 2) begin
          csr_write_word(ADDRESS_STATUS, 32'hFFFF_FFFF);
          flags_expected = '0;
        end
        check_after_step(s, $sformatf("after step %0d", s));
      end
      csr_expect_state(case_final_state, "end of the register run");
      csr_expect(ADDRESS_STEPS, step_count, "end of the register run");
      run_write_after_abort();
    endtask

    // HELD WRITES AFTER AN ABORT

    // The step after an aborted step picks the aborted step's switch again while a high write to it arrives. A
    // request crosses the port's two-stage synchroniser at the second clk edge after the clk_csr edge that samples
    // it, so a strobe on the first clk edge after that edge puts the write just ahead of the pick, where it is made,
    // and a strobe one edge earlier puts it just behind, where it is held until the step ends.
    static task automatic run_write_after_abort();
      int target;
      int load_end;
      int beats;
      logic [63:0] state;
      logic [63:0] picked;
      logic [31:0] data;
      logic [31:0] status;
      bit completed;
      real sampled;
      real last_beat_time;
      string what;

      target = -1;
      for (int d = 0; d < 64 && target < 0; d++)
        if (case_enable[d] && !case_base[d] && $signed(descriptor_word[d][31:0]) > 0)
          target = d;
      if (target < 0) begin
        report_error($sformatf("bench: case %s enables no switch that BASE leaves open", case_name));
        finish_run();
      end
      picked = 64'd1 << target;
      ignore_beats = 1'b1;
      csr_write_word(ADDRESS_CONTROL, 32'h1);
      csr_write_word(ADDRESS_STATUS, 32'hFFFF_FFFF);

      for (int late = 0; late < 2; late++) begin
        what = $sformatf("high write to switch %0d just %s the pick of the step after an aborted step", target,
                         late == 1 ? string'("behind") : string'("ahead of"));

        // aborted step on the switch alone
        csr_read_word(ADDRESS_STATE_LO, data);
        state[31:0] = data;
        csr_read_word(ADDRESS_STATE_HI, data);
        state[63:32] = data;
        @(negedge clk);
        stream_hold.push_back(stream_beat.size());
        load_end = push_load();
        push_junk_block();
        push_junk_block();
        strobe_gate_now(state ^ picked, FLAG_ABORTED);
        release_hold();
        wait_load_done(load_end, "load behind an aborted step");
        csr_expect_status(FLAG_ABORTED, FLAG_ABORTED, 1'b1, "step aborted by a load");
        csr_expect_state(case_base, "load behind an aborted step");
        csr_write_word(ADDRESS_STATUS, {25'b0, FLAG_ABORTED});

        // next step closes it again
        csr_write_word(8'(2 * target), descriptor_word[target][31:0]);
        repeat (4) @(posedge clk_csr);
        beats = 0;
        last_beat_time = 1.0e18;
        fork
          csr_transfer(1'b1, 8'(2 * target + 1), descriptor_word[target][63:32], data, completed);
          begin
            @(posedge csr_req);
            sampled = $realtime + CSR_PERIOD / 2.0;
            strobe_near(sampled, late == 1, case_base ^ picked, FLAG_SATURATED);
            while (beats < 16) begin
              @(posedge clk);
              if (volt_valid)
                beats++;
            end
            last_beat_time = $realtime;
          end
        join
        repeat (20) @(negedge clk);

        if (!completed)
          report_error($sformatf("%s was not completed", what));
        else if (late == 0 && csr_ack_time > sampled + 3.5 * CSR_PERIOD + 1.0)
          report_error($sformatf("%s was held: csr_ack seen %0.3f ns after the edge that sampled the request, %s", what,
                                 csr_ack_time - sampled, "expected on the third clk_csr edge"));
        else if (late == 1 && csr_ack_time < last_beat_time)
          report_error($sformatf("%s was acknowledged before the step ended", what));
        csr_expect_state(case_base ^ picked, {what, ", then"});
        csr_read_word(ADDRESS_STATUS, status);
        if (((status[6:0] & FLAG_REFUSED) != '0) != (late == 1))
          report_error($sformatf("%s: STATUS REFUSED is %0d, expected %0d", what, status[5], late));
        csr_expect(8'(2 * target), descriptor_word[target][31:0], what);
        csr_expect(8'(2 * target + 1), descriptor_word[target][63:32], what);
        csr_write_word(ADDRESS_STATUS, 32'hFFFF_FFFF);
      end
      ignore_beats = 1'b0;
    endtask

    // Reads every register that a main reset clears.
    static task automatic expect_main_registers_clear(string what);
      csr_expect(ADDRESS_CONTROL, '0, what);
      csr_expect(ADDRESS_SCALE, '0, what);
      csr_expect(ADDRESS_BASE_LO, '0, what);
      csr_expect(ADDRESS_BASE_HI, '0, what);
      csr_expect(ADDRESS_ENABLE_LO, '0, what);
      csr_expect(ADDRESS_ENABLE_HI, '0, what);
      csr_expect(ADDRESS_STATE_LO, '0, what);
      csr_expect(ADDRESS_STATE_HI, '0, what);
      csr_expect(ADDRESS_STEPS, '0, what);
    endtask

    // Counts the clk_csr cycles of one undisturbed transfer.
    static task automatic measure_transfer(logic [7:0] address, output int cycles);
      logic [31:0] unused;
      csr_read_word(address, unused);
      cycles = int'(($realtime - csr_request_time) / CSR_PERIOD);
      $display("a register transfer takes %0d clk_csr cycles", cycles);
    endtask

    // Counts the clk_csr edges from now to the one that raises csr_ack.
    static task automatic count_acknowledge_edges(output int edges);
      edges = 0;
      while (!csr_ack && edges < 40) begin
        @(posedge clk_csr);
        #(0.001);
        edges++;
      end
    endtask

    // Reset points in a transfer: each clk_csr cycle after the request rises, then the rise of csr_ack, the fall
    // of csr_req with csr_ack still high, and the fall of csr_ack. The handshake phases are taken from the port,
    // because the crossing latency moves by a cycle with the phase of the two clocks.
    static task automatic wait_reset_point(int point, int cycles);
      @(posedge csr_req);
      if (point <= cycles + 1) begin
        repeat (point) @(posedge clk_csr);
      end else begin
        @(posedge csr_ack);
        if (point >= cycles + 3)
          @(negedge csr_req);
        if (point >= cycles + 4)
          @(negedge csr_ack);
      end
      #(7.001);
    endtask

    // Main reset points in a transfer: each clk cycle after the request rises, then the rise of csr_ack, the fall of
    // csr_req with csr_ack still high, and the fall of csr_ack. Each point falls 1 ps after the middle of a clk cycle,
    // which no clk_csr edge of the bench meets.
    static task automatic wait_main_reset_point(int point, int cycles);
      @(posedge csr_req);
      if (point <= cycles + 1) begin
        repeat (point) @(posedge clk);
      end else begin
        @(posedge csr_ack);
        if (point >= cycles + 3)
          @(negedge csr_req);
        if (point >= cycles + 4)
          @(negedge csr_ack);
      end
      #(period_ns / 2.0 + 0.001);
    endtask

    // A written descriptor, for read-back after a main reset.
    static function automatic int written_descriptor(int from);
      for (int d = from; d < 64; d++)
        if ($signed(descriptor_word[d][31:0]) > 0)
          return d;
      return -1;
    endfunction

    // The top is still in reset at the second clk edge after rst_n rises and samples its ports from the third. Of a
    // strobe held over both edges only the third edge counts, and with RUN clear the strobe is dropped and its block
    // discarded.
    static task automatic strobe_at_release();
      @(posedge clk);
      @(negedge clk);
      strobe_records.push_back('{-1, 1'b0, 1'b0, 1'b0, '0});
      strobe_records.push_back('{-1, 1'b0, 1'b0, 1'b0, '0});
      gate_state = {$urandom, $urandom};
      gate_strobe = 1'b1;
      repeat (2) @(negedge clk);
      gate_strobe = 1'b0;
      gate_state = {$urandom, $urandom};
    endtask

    // Holds rst_n low from now for its minimum length, and rst_csr_n too for csr_length unless that is 0. The stream
    // restarts with a load more than a cycle before the release, so a beat is offered in the first cycle after the
    // reset, and the partitions take the first LOAD as early as the ports allow. A strobe meets the release and the
    // junk block behind the load is the one it claims.
    static task automatic pulse_main_reset(real csr_length, int blocks, output int load_end);
      real start;
      start = $realtime;
      assert_main_reset();
      if (csr_length > 0.0) begin
        assert_csr_reset();
        fork
          #(csr_length) rst_csr_n = 1'b1;
        join_none
      end
      #(main_reset_minimum - 2.5 * period_ns);
      @(negedge clk);
      ignore_beats = 1'b0;
      stream_bubble_percent = 0;
      load_end = push_load();
      stream_hold.push_back(load_end - 8);
      push_junk_block();
      if (blocks > 0)
        push_step_blocks(0, blocks - 1);
      #(start + main_reset_minimum - $realtime);
      rst_n = 1'b1;
      fork
        strobe_at_release();
      join_none
    endtask

    // RANDOM TRAFFIC

    // Junk blocks, perhaps a load, strobes at random gaps and register transfers, with the beats left unchecked.
    // Register writes go to STATUS through STEPS when writes is set, and otherwise only to STATUS, so that a reset of
    // either domain alone leaves every register with a value the bench knows.
    static task automatic start_random_traffic(bit writes);
      ignore_beats = 1'b1;
      stream_bubble_percent = 20;
      @(negedge clk);
      for (int b = 0; b < 6; b++)
        push_junk_block();
      if ($urandom_range(1) == 1)
        void'(push_load());
      for (int b = 0; b < 4; b++)
        push_junk_block();
      random_traffic = 1'b1;
      fork
        random_strobes();
        random_transfers(writes);
      join_none
    endtask

    static task automatic random_strobes();
      int gap;
      while (random_traffic) begin
        gap = $urandom_range(300, 1);
        while (gap > 0 && random_traffic) begin
          @(negedge clk);
          gap--;
        end
        if (random_traffic)
          strobe_now(-1, 1'b0, 1'b0, 1'b0, '0);
      end
    endtask

    static task automatic random_transfers(bit writes);
      logic [31:0] data;
      bit completed;
      while (random_traffic) begin
        if (writes)
          csr_transfer($urandom_range(1) == 1, 8'($urandom_range(ADDRESS_STATUS, ADDRESS_STEPS)), $urandom, data,
                       completed);
        else if ($urandom_range(3) == 0)
          csr_transfer(1'b1, ADDRESS_STATUS, $urandom, data, completed);
        else
          csr_transfer(1'b0, 8'($urandom_range(ADDRESS_STEPS)), '0, data, completed);
      end
    endtask

    // Random traffic for a random number of cycles, stopped at a random point of a clk cycle.
    static task automatic run_random_traffic(bit writes, string what);
      int cycles;
      cycles = $urandom_range(3000, 200);
      $display("%s after %0d cycles of random traffic", what, cycles);
      start_random_traffic(writes);
      repeat (cycles) @(negedge clk);
      random_traffic = 1'b0;
      #(1.234 + real'($urandom_range(3000)) / 1000.0);
    endtask

    // BASE goes in while the load is held short of its end, since the load's last beat copies it into STATE.
    static task automatic reload_after_reset(int load_end, string what);
      write_base_enable_scale();
      release_hold();
      wait_load_done(load_end, what);
      csr_expect_state(case_base, what);
      csr_write_word(ADDRESS_CONTROL, 32'h1);
    endtask

    static task automatic run_reset_main();
      int load_end;
      int transfer_cycles;
      int kept;
      logic [31:0] data;
      logic [4:0] value;
      bit completed;
      real reset_start;
      real reset_end;
      bit acknowledged_before;
      int transfer_clk_cycles;
      logic [31:0] expected;
      string kind;
      int carried_after = 0;

      load_case("workload");
      initial_reset();
      configure_case(1'b1, 0, 3);
      run_back_to_back(0, 2);

      // main reset in the middle of a step
      @(negedge clk);
      strobe_now(3, 1'b1, 1'b1, 1'b1, step_flag[3][6:0]);
      repeat (150) @(negedge clk);
      #(1.234);
      pulse_main_reset(0.0, 0, load_end);
      csr_start_now = 1'b1;
      csr_expect_status('0, '0, 1'b0, "first access after a main reset in a step");
      expect_main_registers_clear("after a main reset in a step");
      kept = written_descriptor(0);
      csr_expect(8'(2 * kept), descriptor_word[kept][31:0], "descriptor kept through a main reset");
      kept = written_descriptor(40);
      if (kept >= 0)
        csr_expect(8'(2 * kept + 1), descriptor_word[kept][63:32], "descriptor kept through a main reset");
      reload_after_reset(load_end, "load after a main reset in a step");
      if (expected_step.size() != 0)
        report_error("bench: expectations left after the main reset");

      // main reset alone from a random state, with register traffic going on
      run_random_traffic(1'b0, "main reset");
      pulse_main_reset(0.0, 2, load_end);
      csr_start_now = 1'b1;
      csr_expect_status('0, '0, 1'b0, "first access after a main reset in random traffic");
      expect_main_registers_clear("after a main reset in random traffic");
      reload_after_reset(load_end, "load after a main reset in random traffic");
      run_back_to_back(0, 1);
      repeat (20) @(negedge clk);
      check_after_step(1, "steps after a main reset in random traffic");

      // main reset at its minimum length in each clk cycle of a register write and of a register read
      measure_transfer(ADDRESS_SCALE, transfer_cycles);
      transfer_clk_cycles = int'(real'(transfer_cycles) * CSR_PERIOD / period_ns) + 1;
      for (int k = 0; k <= transfer_clk_cycles + 4; k++) begin
        for (int read = 0; read <= 1; read++) begin
          value = 5'((2 * k + read) % 31 + 1);
          kind = read == 1 ? "read" : "write";
          if (read == 1)
            csr_write_word(ADDRESS_SCALE, {27'b0, value});
          reset_start = 1.0e18;
          reset_end = 1.0e18;
          fork
            csr_transfer(read == 0, ADDRESS_SCALE, {27'b0, value}, data, completed);
            begin
              wait_main_reset_point(k, transfer_clk_cycles);
              reset_start = $realtime;
              assert_main_reset();
              #(main_reset_minimum);
              rst_n = 1'b1;
              reset_end = $realtime;
            end
          join
          repeat (3) @(posedge clk);
          // A transfer acknowledged before rst_n fell was made before the reset, and any other after it
          acknowledged_before = completed && csr_ack_rise_time < reset_start;
          expected = (acknowledged_before == (read == 1)) ? {27'b0, value} : '0;
          carried_after += completed && !acknowledged_before;
          if (!completed)
            report_error($sformatf("%s met by a main reset at clk cycle %0d was never completed", kind, k));
          else if (!acknowledged_before && csr_ack_rise_time < main_release_time)
            report_error($sformatf("%s met by a main reset at clk cycle %0d was acknowledged during the reset",
                                   kind, k));
          if (read == 0) begin
            csr_read_word(ADDRESS_SCALE, data);
            if (data != expected)
              report_error($sformatf("write met by a main reset at clk cycle %0d: SCALE reads %08h, expected %08h", k,
                                     data, expected));
          end else if (data != expected) begin
            report_error($sformatf("read met by a main reset at clk cycle %0d returned %08h, expected %08h", k, data,
                                   expected));
          end
        end
      end
      $display("main reset in %0d clk cycles of a register transfer: %0d of %0d transfers carried out after it",
               transfer_clk_cycles + 5, carried_after, 2 * (transfer_clk_cycles + 5));
      csr_expect_status('0, '0, 1'b1, "after the main resets in register transfers");

      // main reset during a load, with a register write waiting for it
      csr_write_word(ADDRESS_BASE_LO, case_base[31:0]);
      csr_write_word(ADDRESS_BASE_HI, case_base[63:32]);
      @(negedge clk);
      load_end = push_load();
      while (stream_sent < 400)
        @(negedge clk);
      csr_read_word(ADDRESS_STATUS, data);
      if (!data[9])
        report_error("STATUS LOADING is clear during a load");
      fork
        csr_transfer(1'b1, ADDRESS_SCALE, 32'h15, data, completed);
        begin
          @(posedge csr_req);
          @(posedge clk_csr);
          #(7.001);
          if (csr_ack)
            report_error("bench: the write was acknowledged before the main reset");
          pulse_main_reset(0.0, 8, load_end);
          reset_end = $realtime;
        end
      join
      if (!completed || csr_ack_time < reset_end)
        report_error("register write in flight during a main reset was acknowledged before the reset ended");
      csr_expect(ADDRESS_SCALE, 32'h15, "write in flight during a main reset, carried out after it");
      csr_expect_status('0, '0, 1'b0, "after a main reset in a load");
      csr_expect_state('0, "after a main reset in a load");
      reload_after_reset(load_end, "load after a main reset in a load");

      // later steps match the case again
      reader_stop = 1'b0;
      fork
        begin
          run_back_to_back(0, 7);
          reader_stop = 1'b1;
        end
        background_reader(0, case_base);
      join
      repeat (20) @(negedge clk);
      check_after_step(7, "steps after the main resets");

      // main reset between a sweep that saturates a lane and the voltage PULLs that would report the lane's flag
      load_case("limits");
      initial_reset();
      configure_case(1'b1, 0, 4);
      run_back_to_back(0, 3);
      @(negedge clk);
      strobe_now(4, 1'b1, 1'b1, 1'b1, step_flag[4][6:0]);
      repeat (SOLVE_RESET_CYCLES) @(negedge clk);
      pulse_main_reset(0.0, 1, load_end);
      csr_start_now = 1'b1;
      csr_expect_status('0, '0, 1'b0, "first access after a main reset in a saturating step");
      reload_after_reset(load_end, "load after a main reset in a saturating step");
      run_back_to_back(0, 0);
      repeat (20) @(negedge clk);
      check_after_step(0, "quiet step after a main reset in a saturating step");
    endtask

    static task automatic run_reset_csr();
      int transfer_cycles;
      int edges;
      int spare;
      logic [31:0] data;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] low_now;
      logic [31:0] high_now;
      logic [31:0] low_next;
      logic [31:0] high_next;
      logic [31:0] scale;
      logic [4:0] value;
      bit completed;
      int load_end;

      load_case("workload");
      initial_reset();
      spare = find_spare_switch();
      if (spare < 0) begin
        report_error("bench: the workload leaves no spare switch");
        finish_run();
      end
      configure_case(1'b1, 0, step_count - 1);
      low_now = 32'h0000_0101;
      high_now = 32'h0000_0800 | 32'(spare);
      csr_write_word(8'(2 * spare), low_now);
      csr_write_word(8'(2 * spare + 1), high_now);
      measure_transfer(8'(2 * spare + 1), transfer_cycles);

      // rst_csr_n at every point of a transfer, while steps run
      fork
        run_back_to_back(0, step_count - 1);
        for (int k = 0; k <= transfer_cycles + 4; k++) begin
          low_next = 32'h0001_0000 + 32'(k);
          high_next = {21'(k + 7), 11'(spare)};
          if (k % 2 == 0)
            csr_write_word(8'(2 * spare), low_next);
          fork
            csr_transfer(k % 2 == 0, 8'(2 * spare + (k % 2 == 0 ? 1 : 0)), high_next, data, completed);
            begin
              wait_reset_point(k, transfer_cycles);
              assert_csr_reset();
              #(csr_reset_minimum);
              rst_csr_n = 1'b1;
            end
          join
          csr_start_now = 1'b1;
          csr_read_word(8'(2 * spare + 1), high);
          csr_read_word(8'(2 * spare), low);
          if (k % 2 == 0) begin
            if (!((high == high_now && low == low_now) || (high == high_next && low == low_next)))
              report_error($sformatf("write met by rst_csr_n at point %0d left descriptor %08h_%08h, %s",
                                     k, high, low, $sformatf("expected %08h_%08h or %08h_%08h", high_now, low_now,
                                     high_next, low_next)));
            high_now = high;
            low_now = low;
          end else if (high != high_now || low != low_now) begin
            report_error($sformatf("read met by rst_csr_n at point %0d, then descriptor reads %08h_%08h, %s", k,
                                   high, low, $sformatf("expected %08h_%08h", high_now, low_now)));
          end
          repeat ($urandom_range(3)) @(posedge clk_csr);
        end
      join
      repeat (20) @(negedge clk);
      csr_expect(ADDRESS_SCALE, {27'b0, case_scale}, "SCALE after rst_csr_n");
      csr_expect(ADDRESS_ENABLE_LO, case_enable[31:0], "ENABLE_LO after rst_csr_n");
      csr_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after rst_csr_n");
      check_case_end("steps through rst_csr_n");

      // rst_csr_n at every point of a transfer, then a waiting request
      scale = {27'b0, case_scale};
      for (int k = 0; k <= transfer_cycles + 4; k++) begin
        value = 5'(k + 11);
        fork
          csr_transfer(k % 2 == 0, ADDRESS_SCALE, {27'b0, value}, data, completed);
          begin
            wait_reset_point(k, transfer_cycles);
            assert_csr_reset();
            #(csr_reset_minimum);
            rst_csr_n = 1'b1;
          end
        join
        csr_start_now = 1'b1;
        fork
          csr_read_word(ADDRESS_SCALE, data);
          count_acknowledge_edges(edges);
        join
        // Whatever the reset met, the port leaves it at the second clk_csr edge after rst_csr_n rises, samples the
        // request at the third and raises csr_ack on the sixth.
        if (edges != 6)
          report_error($sformatf("first access after rst_csr_n at point %0d: csr_ack rose on clk_csr edge %0d %s", k,
                                 edges, "after the release, expected 6"));
        if (k % 2 == 0 && !(data == scale || data == {27'b0, value}))
          report_error($sformatf("write met by rst_csr_n at point %0d left SCALE %08h, expected %08h or %08h", k, data,
                                 scale, {27'b0, value}));
        if (k % 2 == 1 && data != scale)
          report_error($sformatf("read met by rst_csr_n at point %0d, then SCALE reads %08h, expected %08h", k, data,
                                 scale));
        scale = data;
      end
      csr_write_word(ADDRESS_SCALE, {27'b0, case_scale});

      // rst_csr_n alone from a random state, while the clk domain goes on
      run_random_traffic(1'b0, "rst_csr_n alone");
      assert_csr_reset();
      #(csr_reset_minimum);
      rst_csr_n = 1'b1;
      csr_start_now = 1'b1;
      csr_expect(ADDRESS_CONTROL, 32'h1, "first access after rst_csr_n in random traffic");
      csr_expect(ADDRESS_SCALE, {27'b0, case_scale}, "SCALE after rst_csr_n in random traffic");
      csr_expect(ADDRESS_BASE_LO, case_base[31:0], "BASE_LO after rst_csr_n in random traffic");
      csr_expect(ADDRESS_BASE_HI, case_base[63:32], "BASE_HI after rst_csr_n in random traffic");
      csr_expect(ADDRESS_ENABLE_LO, case_enable[31:0], "ENABLE_LO after rst_csr_n in random traffic");
      csr_expect(ADDRESS_ENABLE_HI, case_enable[63:32], "ENABLE_HI after rst_csr_n in random traffic");
      csr_read_word(ADDRESS_STEPS, data);
      if (int'(data) < step_count)
        report_error($sformatf("STEPS reads %0d after rst_csr_n in random traffic, fewer than the %0d steps before it",
                               data, step_count));

      // both resets, each for its minimum length, at every point of a transfer
      for (int k = 0; k <= transfer_cycles + 4; k++) begin
        value = 5'(k + 1);
        if (k % 2 == 1)
          csr_write_word(ADDRESS_SCALE, {27'b0, value});
        fork
          csr_transfer(k % 2 == 0, ADDRESS_SCALE, {27'b0, value}, data, completed);
          begin
            wait_reset_point(k, transfer_cycles);
            pulse_both_resets();
          end
        join
        csr_start_now = 1'b1;
        csr_read_word(ADDRESS_SCALE, scale);
        if (k % 2 == 0 && !(scale == '0 || scale == {27'b0, value}))
          report_error($sformatf("write met by both resets at point %0d left SCALE %08h, expected 0 or %08h", k, scale,
                                 {27'b0, value}));
        if (k % 2 == 1 && scale != '0)
          report_error($sformatf("read met by both resets at point %0d, then SCALE reads %08h, expected 0", k, scale));
        if (k % 2 == 1 && completed && data != {27'b0, value})
          report_error($sformatf("read met by both resets at point %0d returned %08h, expected %08h", k, data,
                                 {27'b0, value}));
      end
      csr_expect_status('0, '0, 1'b1, "after both resets in register transfers");

      // both resets from a random state
      write_base_enable_scale();
      csr_write_word(ADDRESS_CONTROL, 32'h1);
      run_random_traffic(1'b1, "both resets");
      pulse_main_reset(csr_reset_minimum, 6, load_end);
      csr_start_now = 1'b1;
      csr_expect_status('0, '0, 1'b0, "first access after both resets");
      expect_main_registers_clear("after both resets");
      reload_after_reset(load_end, "load after both resets");
      run_back_to_back(0, 5);
      repeat (20) @(negedge clk);
      check_after_step(5, "steps after both resets");
    endtask

    // Strobes at minimum spacing on the events vectors, a strobe during the load and a strobe with RUN clear.
    static task automatic run_strobes();
      int load_end;
      int middle;
      load_case("events");
      initial_reset();
      middle = step_count / 2;
      write_descriptors();
      write_base_enable_scale();
      csr_write_word(ADDRESS_CONTROL, 32'h1);
      @(negedge clk);
      stream_hold.push_back(512);
      load_end = push_load();
      push_junk_block();
      for (int s = 0; s < step_count; s++) begin
        push_block(s);
        if (s == middle)
          push_junk_block();
      end
      while (stream_sent < 512)
        @(negedge clk);
      repeat (20) @(negedge clk);
      strobe_now(-1, 1'b0, 1'b0, 1'b0, FLAG_OVERRUN);
      flags_expected |= FLAG_OVERRUN;
      release_hold();
      wait_load_done(load_end, "load met by a strobe");
      csr_expect_state(case_base, "load met by a strobe");
      csr_expect_status(FLAG_OVERRUN, FLAG_OVERRUN, 1'b1, "strobe during the load");
      csr_expect(ADDRESS_STEPS, '0, "strobe during the load");

      fork
        run_back_to_back(0, middle);
        begin
          while (last_strobed_step < middle)
            @(negedge clk);
          csr_write_word(ADDRESS_CONTROL, 32'h0);
        end
      join
      @(negedge clk);
      strobe_now(-1, 1'b0, 1'b0, 1'b0, '0);
      csr_expect(ADDRESS_CONTROL, '0, "RUN cleared during a step");
      check_after_step(middle, "strobe with RUN clear");
      csr_write_word(ADDRESS_CONTROL, 32'h1);
      run_back_to_back(middle + 1, step_count - 1);
      repeat (20) @(negedge clk);
      flags_expected |= flags_through(step_count - 1);
      check_case_end("end of the strobe run");
      csr_write_word(ADDRESS_STATUS, {25'b0, FLAG_OVERRUN});
      csr_expect_status(flags_expected & ~FLAG_OVERRUN, flags_expected & ~FLAG_OVERRUN, 1'b1, "OVERRUN written with 1");
      csr_write_word(ADDRESS_STATUS, 32'hFFFF_FFFF);
      csr_expect_status('0, '0, 1'b1, "STATUS written with ones");
      $display("longest step %0d cycles", max_step_cycles);
    endtask

  endclass

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, read_period());
    case (test_name)
      "workload": scenario::run_workload();
      "events": scenario::run_vectors_paced("events");
      "load_first": scenario::run_vectors_paced("load_first");
      "singular": scenario::run_vectors_paced("singular");
      "saturate": begin
        scenario::run_vectors_paced("saturate");
        scenario::run_vectors_paced("limits");
        scenario::run_vectors_paced("largest_product");
      end
      "overrun": scenario::run_vectors_paced("overrun");
      "precision": scenario::run_vectors_paced("precision");
      "abort": scenario::run_vectors_paced("abort");
      "csr": scenario::run_csr();
      "reset_main": scenario::run_reset_main();
      "reset_csr": scenario::run_reset_csr();
      "strobes": scenario::run_strobes();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
