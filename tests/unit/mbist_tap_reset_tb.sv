// BIST sequencer against a TAP reset
`timescale 1ns/1ps

module mbist_tap_reset_tb;

  localparam real CLK_PERIOD = 0.944;
  localparam [15:0] STATUS_PASSED = 16'h6000;
  localparam [15:0] STATUS_STOPPED = 16'h0000;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         bist_mode = 1'b0;
  reg  [1:0]  bist_start_request = 2'b00;
  reg         bist_abort_toggle = 1'b0;
  wire        bist_hold;
  wire        hold_next;
  wire        test_enable;
  wire        test_write;
  wire [7:0]  test_addr;
  wire        test_data;
  wire        bist_started;
  wire        bist_done;
  wire        bist_pass;
  wire [3:0]  bist_fail_memory;
  wire [7:0]  bist_fail_address;

  bsa_mbist dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_mode         (bist_mode),
    .bist_start_request (bist_start_request),
    .bist_abort_toggle (bist_abort_toggle),
    .bist_hold         (bist_hold),
    .hold_next         (hold_next),
    .test_enable       (test_enable),
    .test_write        (test_write),
    .test_addr         (test_addr),
    .test_data         (test_data),
    .collar_fail       (13'd0),
    .bist_started      (bist_started),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail_memory  (bist_fail_memory),
    .bist_fail_address (bist_fail_address)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  integer errors = 0;
  integer checks = 0;

  // MBIST_STATUS as the TAP captures it
  wire [15:0] status = {bist_started & ~bist_done, bist_done, bist_pass & bist_done, 1'b0,
                        bist_fail_memory & {4{bist_done}}, bist_fail_address & {8{bist_done}}};

  task automatic expect_status(input [15:0] expected, input string what);
    checks = checks + 1;
    if (status !== expected) begin
      errors = errors + 1;
      $display("ERROR %0.3f ns, %0s: MBIST_STATUS 0x%04h, expected 0x%04h", $realtime, what, status, expected);
    end
  endtask

  // Enter BIST mode and start a test, as the TAP's Update-DR edges do: each START raises
  // one request line in turn and lowers the other.
  task automatic start_test();
    @(posedge clk);
    #(CLK_PERIOD / 3.0);
    bist_mode = 1'b1;
    repeat (20) @(posedge clk);
    #(CLK_PERIOD / 3.0);
    bist_start_request = bist_start_request[0] ? 2'b10 : 2'b01;
    repeat (10) @(posedge clk);
  endtask

  // Run a test to its end
  task automatic finish_test();
    integer waited;
    start_test();
    waited = 0;
    while (!bist_done && waited < 4000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    #(CLK_PERIOD / 3.0);
    expect_status(STATUS_PASSED, "test finished");
  endtask

  // Apply a TAP reset as the clk domain sees it: the request line and the abort toggle that
  // are at 1 and the mode fall at their own times, given in ns from a clk edge.
  task automatic tap_reset(input real request_time, input real mode_time, input bit with_abort);
    @(posedge clk);
    if (request_time <= mode_time) begin
      #(CLK_PERIOD + request_time);
      bist_start_request = 2'b00;
      bist_abort_toggle = bist_abort_toggle & ~with_abort;
      #(mode_time - request_time);
      bist_mode = 1'b0;
    end else begin
      #(CLK_PERIOD + mode_time);
      bist_mode = 1'b0;
      #(request_time - mode_time);
      bist_start_request = 2'b00;
      bist_abort_toggle = bist_abort_toggle & ~with_abort;
    end
    repeat (10) @(posedge clk);
    #(CLK_PERIOD / 3.0);

    // Check that the collars are handed back
    checks = checks + 1;
    if (test_enable !== 1'b0 || bist_hold !== 1'b0) begin
      errors = errors + 1;
      $display("ERROR %0.3f ns: test_enable %b and bist_hold %b after a TAP reset", $realtime, test_enable, bist_hold);
    end
  endtask

  // Finish a test, then reset the TAP
  task automatic reset_after_test(input real request_time, input real mode_time, input bit with_abort, input string name);
    finish_test();
    tap_reset(request_time, mode_time, with_abort);
    expect_status(STATUS_PASSED, name);
    $display("[mbist_tap_reset] %0.1f ns: %0s: MBIST_STATUS 0x%04h (%0d checks, %0d errors)", $realtime, name, status,
             checks, errors);
  endtask

  initial begin
    $display("[mbist_tap_reset] BIST status across a TAP reset whose mode and request changes reach clk apart");

    // Release the core reset
    repeat (8) @(posedge clk);
    #(CLK_PERIOD / 3.0);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Reset the TAP after a finished test, the request line one or more edges ahead of the mode
    reset_after_test(-0.010, 0.010, 1'b0, "request 10 ps before an edge, mode 10 ps after it");
    reset_after_test(-0.040, 0.040, 1'b0, "request 40 ps before an edge, mode 40 ps after it");
    reset_after_test(-0.010, CLK_PERIOD - 0.010, 1'b0, "request 10 ps before an edge, mode 10 ps before the next");
    reset_after_test(-0.010, CLK_PERIOD + 0.010, 1'b0, "request 10 ps before an edge, mode two edges behind it");
    reset_after_test(-0.010, 4.0 * CLK_PERIOD + 0.010, 1'b0, "request 10 ps before an edge, mode five edges behind it");
    reset_after_test(-0.010, 40.0 * CLK_PERIOD, 1'b0, "request 40 clk periods ahead of the mode");

    // Set the abort toggle outside BIST mode and reset the TAP with it and a request line at 1
    bist_abort_toggle = 1'b1;
    reset_after_test(-0.010, 0.010, 1'b1, "request and abort toggle one edge before the mode");

    // Reset it with the abort toggle at 1 after a second START, which raised the other line
    bist_abort_toggle = 1'b1;
    finish_test();
    reset_after_test(-0.010, 0.010, 1'b1, "abort toggle and the other request line one edge before the mode");

    // Reset it with the changes together and with the mode ahead
    reset_after_test(0.200, 0.200, 1'b0, "request and mode together");
    reset_after_test(0.010, -0.010, 1'b0, "mode one edge before the request");

    // Stop a running test by a TAP reset, the request one edge ahead of the mode
    start_test();
    repeat (300) @(posedge clk);
    expect_status(16'h8000, "test running before a TAP reset");
    tap_reset(-0.010, 0.010, 1'b0);
    expect_status(STATUS_STOPPED, "running test stopped by a TAP reset");
    $display("[mbist_tap_reset] %0.1f ns: running test stopped by a TAP reset: MBIST_STATUS 0x%04h (%0d checks, %0d errors)",
             $realtime, status, checks, errors);

    // Start again after the TAP resets
    finish_test();
    $display("[mbist_tap_reset] %0.1f ns: test after the TAP resets: MBIST_STATUS 0x%04h (%0d checks, %0d errors)", $realtime,
             status, checks, errors);

    // Report the verdict
    if (errors == 0)
      $display("UNIT PASS (%0d checks)", checks);
    else
      $display("UNIT FAIL (%0d errors in %0d checks)", errors, checks);
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("UNIT FAIL (watchdog at 100 us)");
    $finish;
  end

endmodule
