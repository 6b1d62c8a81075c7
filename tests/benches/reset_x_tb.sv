`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 7.14;
  localparam real CSR_PERIOD = 40.0;
  localparam real CSR_PHASE = 13.373;                 // keeps clk_csr edges off the clk grid
  localparam real MAIN_RESET_LENGTH = 120.0;          // 4 cycles of clk and 3 of clk_csr
  localparam real CSR_RESET_LENGTH = 160.0;           // 4 cycles of clk_csr and 3 of clk
  localparam int WINDOW_CYCLES = 400;
  localparam int SYNCHRONISER_CYCLES = 2;
  localparam int ACK_TIMEOUT = 50;

  // CLOCKS

  logic clk = 1'b0;
  logic clk_csr = 1'b0;

  initial
    forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(CSR_PHASE);
    forever #(CSR_PERIOD / 2.0) clk_csr = ~clk_csr;
  end

  // DESIGN

  logic rst_n;                                       // unknown until the power-up reset
  logic rst_csr_n;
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

  // CHECKS
  // Each check counts the samples that break it and keeps the first one for the report.

  localparam int CHECKS = 32;

  string check_name [CHECKS];
  int check_samples [CHECKS];
  int check_failures [CHECKS];
  string check_first [CHECKS];
  int check_count = 0;

  function automatic int new_check(string name);
    check_name[check_count] = name;
    check_samples[check_count] = 0;
    check_failures[check_count] = 0;
    check_first[check_count] = "";
    check_count++;
    return check_count - 1;
  endfunction

  string phase = "";

  function automatic void sample(int id, bit ok, string what);
    check_samples[id]++;
    if (!ok) begin
      if (check_failures[id] == 0)
        check_first[id] = $sformatf("%0.3f ns, %s: %s", $realtime, phase, what);
      check_failures[id]++;
    end
  endfunction

  int in_main_reset;
  int in_csr_reset;
  int after_release;
  int ready_known;
  int valid_known;
  int data_known;
  int ack_known;
  int rdata_known;
  int valid_idle;
  int ack_idle;
  int ready_rises;
  int read_check [10];
  int write_check;
  int step_setup;
  int step_beats;
  int step_after;

  string read_name [10] = '{"CONTROL", "STATUS", "SCALE", "BASE_LO", "BASE_HI", "ENABLE_LO", "ENABLE_HI", "STATE_LO",
                            "STATE_HI", "STEPS"};

  initial begin
    in_main_reset = new_check("rst_n low: inj_ready, volt_valid and volt_data are 0");
    in_csr_reset = new_check("rst_csr_n low: csr_ack and csr_rdata are 0");
    after_release = new_check("synchroniser cycles after rst_n: inj_ready and volt_valid are 0");
    ready_known = new_check("window: inj_ready known in every clk cycle");
    valid_known = new_check("window: volt_valid known in every clk cycle");
    data_known = new_check("window: volt_data known in every clk cycle");
    ack_known = new_check("window: csr_ack known in every clk_csr cycle");
    rdata_known = new_check("window: csr_rdata known in every clk_csr cycle");
    valid_idle = new_check("window: volt_valid stays 0 with no strobe");
    ack_idle = new_check("window: csr_ack stays 0 with no request");
    ready_rises = new_check("window: inj_ready rises after the reset");
    for (int k = 0; k < 10; k++)
      read_check[k] = new_check($sformatf("read of %s after reset: acknowledged, csr_rdata 0", read_name[k]));
    write_check = new_check("write of SCALE, then read back 0x15");
    step_setup = new_check("step: RUN written, load taken, STATUS 0 before the strobe");
    step_beats = new_check("step: 16 voltage beats, volt_data known on each");
    step_after = new_check("step: STEPS 1 and STATUS 0 after the step");
  end

  // MONITORS
  // Outputs are sampled half a cycle after the edge that launches them.

  bit main_reset_armed = 1'b0;
  bit csr_reset_armed = 1'b0;
  bit window_open = 1'b0;
  bit port_busy = 1'b0;
  int main_release_cycles = -1;
  bit ready_seen = 1'b0;
  bit step_running = 1'b0;
  int beats_seen = 0;

  always @(negedge clk) begin
    if (main_reset_armed && !rst_n)
      sample(in_main_reset, inj_ready === 1'b0 && volt_valid === 1'b0 && volt_data === '0,
             $sformatf("inj_ready %b volt_valid %b volt_data %h", inj_ready, volt_valid, volt_data));
    if (main_release_cycles >= 0 && main_release_cycles <= SYNCHRONISER_CYCLES)
      sample(after_release, inj_ready === 1'b0 && volt_valid === 1'b0,
             $sformatf("release cycle %0d: inj_ready %b volt_valid %b", main_release_cycles, inj_ready, volt_valid));
    if (window_open) begin
      sample(ready_known, !$isunknown(inj_ready), $sformatf("inj_ready %b", inj_ready));
      sample(valid_known, !$isunknown(volt_valid), $sformatf("volt_valid %b", volt_valid));
      sample(data_known, !$isunknown(volt_data), $sformatf("volt_data %h", volt_data));
      if (!step_running)
        sample(valid_idle, volt_valid !== 1'b1, $sformatf("volt_valid %b", volt_valid));
      ready_seen |= inj_ready === 1'b1;
    end
    if (step_running && volt_valid === 1'b1) begin
      sample(step_beats, !$isunknown(volt_data), $sformatf("beat %0d: volt_data %h", beats_seen, volt_data));
      beats_seen++;
    end
  end

  always @(posedge clk)
    if (main_release_cycles >= 0)
      main_release_cycles++;

  always @(negedge clk_csr) begin
    if (csr_reset_armed && !rst_csr_n)
      sample(in_csr_reset, csr_ack === 1'b0 && csr_rdata === '0,
             $sformatf("csr_ack %b csr_rdata %h", csr_ack, csr_rdata));
    if (window_open) begin
      sample(ack_known, !$isunknown(csr_ack), $sformatf("csr_ack %b", csr_ack));
      sample(rdata_known, !$isunknown(csr_rdata), $sformatf("csr_rdata %h", csr_rdata));
      if (!port_busy)
        sample(ack_idle, csr_ack === 1'b0, $sformatf("csr_ack %b", csr_ack));
    end
  end

  // REGISTER PORT
  // The host drives on the falling edge of clk_csr and reads csr_ack there.

  task automatic csr_transfer(int id, bit write, logic [7:0] address, logic [31:0] wdata, logic [31:0] expected);
    int waited;
    bit acknowledged;
    port_busy = 1'b1;
    @(negedge clk_csr);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    acknowledged = 1'b0;
    for (waited = 0; waited < ACK_TIMEOUT && !acknowledged; waited++) begin
      @(negedge clk_csr);
      sample(id, !$isunknown(csr_ack), $sformatf("csr_ack %b while waiting", csr_ack));
      acknowledged = csr_ack === 1'b1;
    end
    sample(id, acknowledged, $sformatf("no csr_ack in %0d clk_csr cycles", ACK_TIMEOUT));
    if (acknowledged && !write)
      sample(id, csr_rdata === expected, $sformatf("csr_rdata %h, expected %h", csr_rdata, expected));
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    for (waited = 0; waited < ACK_TIMEOUT && csr_ack !== 1'b0; waited++) begin
      @(negedge clk_csr);
      sample(id, !$isunknown(csr_ack), $sformatf("csr_ack %b while returning to idle", csr_ack));
    end
    sample(id, csr_ack === 1'b0, "csr_ack stays high after csr_req fell");
    port_busy = 1'b0;
  endtask

  // Every register from CONTROL (0x80) to STEPS (0x89) resets to 0.
  task automatic read_registers();
    for (int k = 0; k < 10; k++)
      csr_transfer(read_check[k], 1'b0, 8'h80 + 8'(k), '0, '0);
    csr_transfer(write_check, 1'b1, 8'h82, 32'h15, '0);
    csr_transfer(write_check, 1'b0, 8'h82, '0, 32'h15);
  endtask

  // Both resets for their minimum lengths, then the idle window and the register reads.
  task automatic reset_and_check();
    main_release_cycles = -1;
    ready_seen = 1'b0;
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    #(1.0);
    main_reset_armed = 1'b1;
    csr_reset_armed = 1'b1;
    #(MAIN_RESET_LENGTH - 1.0);
    rst_n = 1'b1;
    main_release_cycles = 0;
    #(CSR_RESET_LENGTH - MAIN_RESET_LENGTH);
    rst_csr_n = 1'b1;

    wait (main_release_cycles > SYNCHRONISER_CYCLES);
    repeat (2) @(posedge clk_csr);
    window_open = 1'b1;
    repeat (WINDOW_CYCLES) @(posedge clk);
    sample(ready_rises, ready_seen, "inj_ready never rose");

    read_registers();
    repeat (20) @(posedge clk);
    window_open = 1'b0;
  endtask

  // INJECTION STREAM
  // Called just after a falling edge of clk. inj_ready changes only on rising edges, so its value here decides
  // whether the next rising edge takes the beat.

  task automatic send_beat(bit load, logic [31:0] data);
    bit taken;
    inj_valid = 1'b1;
    inj_load = load;
    inj_data = data;
    taken = 1'b0;
    while (!taken) begin
      taken = inj_ready === 1'b1;
      @(negedge clk);
    end
    inj_valid = 1'b0;
    inj_load = 1'b0;
    inj_data = '0;
  endtask

  // A load of a diagonal Z and one step without events (ENABLE is 0), so the solve reads only loaded words.
  task automatic load_and_step();
    int waited;
    window_open = 1'b1;
    csr_transfer(step_setup, 1'b1, 8'h80, 32'h1, '0);
    @(negedge clk);
    for (int n = 0; n < 32; n++)
      for (int j = 0; j < 32; j++)
        send_beat(1'b1, n == j ? 32'h0001_0000 : 32'(n + j));
    for (int j = 0; j < 32; j++)
      send_beat(1'b0, {3'b000, 5'(j), 24'h000100 + 24'(j)});
    repeat (50) @(negedge clk);
    csr_transfer(step_setup, 1'b0, 8'h81, '0, '0);

    @(negedge clk);
    beats_seen = 0;
    step_running = 1'b1;
    gate_strobe = 1'b1;
    @(negedge clk);
    gate_strobe = 1'b0;
    for (waited = 0; waited < 2000 && beats_seen < 16; waited++)
      @(negedge clk);
    repeat (20) @(negedge clk);
    sample(step_beats, beats_seen == 16, $sformatf("%0d voltage beats", beats_seen));
    step_running = 1'b0;

    csr_transfer(step_after, 1'b0, 8'h89, '0, 32'h1);
    csr_transfer(step_after, 1'b0, 8'h81, '0, '0);
    window_open = 1'b0;
  endtask

  // SEQUENCE
  // The first reset meets flops that have never been clocked, so any flop it does not clear stays unknown. The
  // second comes after register traffic, with SCALE written, and is followed by a load and a step.

  initial begin
    int failed;
    int passed;
    #(1.0);
    phase = "power-up reset";
    reset_and_check();
    #(123.4);
    phase = "second reset";
    reset_and_check();
    phase = "load and step";
    load_and_step();

    // RESULT
    failed = 0;
    passed = 0;
    for (int id = 0; id < check_count; id++) begin
      if (check_samples[id] == 0) begin
        $display("FAIL %s: never sampled", check_name[id]);
        failed++;
      end else if (check_failures[id] != 0) begin
        $display("FAIL %s: %0d of %0d samples, first at %s", check_name[id], check_failures[id], check_samples[id],
                 check_first[id]);
        failed++;
      end else begin
        $display("PASS %s (%0d samples)", check_name[id], check_samples[id]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "unknown or wrong outputs after reset");
    $finish;
  end

  initial begin
    #(200000.0);
    $display("watchdog: run did not finish");
    $fatal(1, "watchdog");
  end

endmodule
