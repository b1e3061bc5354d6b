// Memory BIST through the TAP
`timescale 1ns/1ps

module bist_tb;
  import bsa_fault_pkg::*;

  // Instructions, registers, memories and the BIST sequence from the TAP definitions
  `include "tap_definitions.vh"

  localparam real CLK_HALF = 0.4717;
  localparam real REG_HALF = 2.0;
  localparam real TCK_HALF = 10.0;
  localparam integer FLUSH = 64;

  reg          clk = 1'b0;
  reg          clk_running = 1'b1;
  reg          reg_clk = 1'b0;
  reg          tck = 1'b0;
  reg          rst_n = 1'b1;
  reg          reg_rst_n = 1'b1;
  reg          trst_n = 1'b1;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  wire         tdo;
  wire         act_ready;
  wire         wgt_ready;
  wire         res_valid;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [95:0]  res_data;
  wire [15:0]  scan_out;

  baelo_bsa dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .act_valid (1'b0),
    .act_ready (act_ready),
    .act_data  (64'h0),
    .wgt_valid (1'b0),
    .wgt_ready (wgt_ready),
    .wgt_data  (128'h0),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .res_data  (res_data),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (8'h00),
    .reg_wdata (32'h0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  // The register checks stop clk, because the TAP needs only tck and the netlist then runs much faster
  always #(CLK_HALF) clk = clk_running ? ~clk : 1'b0;
  always #(REG_HALF) reg_clk = ~reg_clk;
  always #(TCK_HALF) tck = ~tck;

  integer errors = 0;
  integer tck_cycles = 0;
  integer clk_cycles = 0;

  always @(posedge tck)
    tck_cycles = tck_cycles + 1;

  always @(posedge clk)
    clk_cycles = clk_cycles + 1;

  // Step the TAP once: inputs after the falling edge, TDO just before the rising edge
  task tap_step(input tms_value, input tdi_value, output tdo_value);
    begin
      @(negedge tck);
      #1.0;
      tms = tms_value;
      tdi = tdi_value;
      #(TCK_HALF - 2.0);
      tdo_value = tdo;
    end
  endtask

  // Scan the instruction register from Run-Test/Idle back to Run-Test/Idle
  task shift_ir(input [IR_LENGTH-1:0] code);
    integer index;
    reg unused;
    begin
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (index = 0; index < IR_LENGTH; index = index + 1)
        tap_step(index == IR_LENGTH - 1, code[index], unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // Scan a data register of up to 64 bits, noting the edge that captured it
  integer captured_tck;
  integer captured_clk;

  task shift_dr(input integer length, input [63:0] data_in, output [63:0] data_out);
    integer index;
    reg unused;
    reg value;
    begin
      data_out = 64'h0;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      captured_tck = tck_cycles + 1;
      captured_clk = clk_cycles;
      tap_step(1'b0, 1'b0, unused);
      for (index = 0; index < length; index = index + 1) begin
        tap_step(index == length - 1, data_in[index], value);
        data_out[index] = value;
      end
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // Measure a register in Shift-IR or Shift-DR and return to Run-Test/Idle
  // It first shifts out what was captured, then follows one 1 from tdi to tdo. The register is left at 0.
  task measure(output integer length, output [63:0] captured);
    integer index;
    reg value;
    reg unused;
    begin
      captured = 64'h0;
      length = 0;
      for (index = 0; index < FLUSH; index = index + 1) begin
        tap_step(1'b0, 1'b0, value);
        captured[index] = value;
      end
      tap_step(1'b0, 1'b1, unused);
      for (index = 1; index <= FLUSH; index = index + 1) begin
        tap_step(1'b0, 1'b0, value);
        if (value === 1'b1 && length == 0)
          length = index;
      end
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // Hold the instruction and data registers to their definitions
  task check_registers;
    integer index;
    integer length;
    reg [63:0] captured;
    reg unused;
    begin
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      measure(length, captured);
      $display("instruction register: %0d bits, captures %b", length, captured[IR_LENGTH-1:0]);
      if (length != IR_LENGTH || captured[IR_LENGTH-1:0] !== IR_CAPTURE) begin
        errors = errors + 1;
        $display("ERROR: the instruction register has %0d bits and captures %b, defined %0d bits and %b", length,
                 captured[IR_LENGTH-1:0], IR_LENGTH, IR_CAPTURE);
      end
      for (index = 0; index < INSTRUCTIONS; index = index + 1) begin
        shift_ir(instruction_opcode(index));
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        measure(length, captured);
        $display("%0s (%b): %0d bits, captures 0x%0h", instruction_name(index), instruction_opcode(index), length,
                 captured & ((64'h1 << instruction_length(index)) - 1));
        if (length != instruction_length(index)) begin
          errors = errors + 1;
          $display("ERROR: %0s selects %0d bits, defined %0d", instruction_name(index), length,
                   instruction_length(index));
        end
        if (instruction_captures(index)
            && (captured & ((64'h1 << instruction_length(index)) - 1)) !== instruction_capture(index)) begin
          errors = errors + 1;
          $display("ERROR: %0s captures 0x%0h, defined 0x%0h", instruction_name(index),
                   captured & ((64'h1 << instruction_length(index)) - 1), instruction_capture(index));
        end
      end
    end
  endtask

  // Reset every domain with the clocks running
  task reset_domains;
    begin
      #2.1;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      trst_n = 1'b0;
      #60.3;
      trst_n = 1'b1;
      reg_rst_n = 1'b1;
      #10.1;
      rst_n = 1'b1;
      #20.0;
    end
  endtask

  // Judge a read of the sequence
  task judge_read(input [8*16-1:0] name, input [63:0] value, input [63:0] expected, input [63:0] mask);
    begin
      $display("%0.1f ns: %0s reads 0x%0h (tck %0d)", $realtime, name, value, tck_cycles);
      if ((value & mask) !== (expected & mask)) begin
        errors = errors + 1;
        if (name == "MBIST_STATUS" && value[STATUS_DONE] === 1'b1)
          $display("ERROR: status 0x%04h, BIST fail in memory %0d (%0s) at address 0x%02h", value[15:0],
                   value[STATUS_MEMORY +: 4], memory_name(value[STATUS_MEMORY +: 4]), value[STATUS_ADDRESS +: 8]);
        else
          $display("ERROR: %0s reads 0x%0h, expected 0x%0h", name, value & mask, expected & mask);
      end
    end
  endtask

  reg [63:0] value;
  reg [15:0] status;
  integer polls;
  integer planted_memory;
  integer planted_address;
  integer planted_bit;
  integer planted_value;
  integer started_tck;
  integer started_clk;
  integer sequence_tck;
  integer sequence_clk;
  integer running_tck;
  integer running_clk;
  reg unused;

  // The tester's sequence, written from the TAP definitions
  `include "tap_sequence.vh"

  initial begin
    // Plant a fault when asked
    if ($value$plusargs("fault_memory=%d", planted_memory)) begin
      planted_address = 0;
      planted_bit = 0;
      planted_value = 0;
      if (!$value$plusargs("fault_address=%d", planted_address) || !$value$plusargs("fault_bit=%d", planted_bit)
          || !$value$plusargs("fault_value=%d", planted_value)) begin
        $display("BIST FAIL: +fault_memory needs +fault_address, +fault_bit and +fault_value");
        $finish;
      end
      fault_address = planted_address;
      fault_bit = planted_bit;
      fault_value = planted_value;
      fault_memory = planted_memory;
      $display("planted fault: memory %0d (%0s) address 0x%02h bit %0d stuck at %0d", planted_memory,
               memory_name(planted_memory), planted_address[7:0], planted_bit, planted_value);
    end

    // Run the tester's BIST sequence
    $display("BIST sequence of the TAP definitions");
    tester_sequence(sequence_tck, sequence_clk);
    $display("sequence: %0d tck cycles, %0d clk cycles from the first TAP step to the last", sequence_tck,
             sequence_clk);

    // Measure the registers with clk stopped
    clk_running = 1'b0;
    check_registers;
    clk_running = 1'b1;
    repeat (20) @(posedge clk);

    // Time a second test by polling the status as fast as the TAP allows
    shift_ir(instruction_opcode(INDEX_MODE));
    shift_dr(instruction_length(INDEX_MODE), MODE_BIST, value);
    shift_ir(instruction_opcode(INDEX_MBIST_CTRL));
    shift_dr(instruction_length(INDEX_MBIST_CTRL), CTRL_START, value);
    @(posedge tck);
    started_tck = tck_cycles;
    started_clk = clk_cycles;
    shift_ir(instruction_opcode(INDEX_MBIST_STATUS));
    polls = 0;
    status = 16'h0;
    running_tck = 0;
    running_clk = 0;
    while (status[STATUS_DONE] !== 1'b1 && polls < 80) begin
      shift_dr(instruction_length(INDEX_MBIST_STATUS), 64'h0, value);
      status = value[15:0];
      polls = polls + 1;
      if (status[STATUS_RUNNING] === 1'b1) begin
        running_tck = captured_tck - started_tck;
        running_clk = captured_clk - started_clk;
      end
    end
    if (status[STATUS_DONE] !== 1'b1 || (status & STATUS_MASK) !== (STATUS_PASS & STATUS_MASK)) begin
      errors = errors + 1;
      $display("ERROR: the timed test ends with status 0x%04h", status);
    end else begin
      $display("timed test: DONE captured %0d tck (%0d clk) after the START update; RUNNING at %0d tck (%0d clk)",
               captured_tck - started_tck, captured_clk - started_clk, running_tck, running_clk);
    end
    shift_ir(instruction_opcode(INDEX_MODE));
    shift_dr(instruction_length(INDEX_MODE), MODE_FUNCTIONAL, value);
    repeat (20) @(posedge clk);

    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL (%0d errors)", errors);
    $finish;
  end

`ifdef RTL_PROBE
  // Count the sequencer's own cycles in the RTL
  integer probe_start = -1;

  always @(posedge clk) begin
    if (dut.u_mbist.bist_started === 1'b1 && dut.u_mbist.bist_done === 1'b0 && probe_start < 0)
      probe_start = clk_cycles;
    if (dut.u_mbist.bist_done === 1'b1 && probe_start >= 0) begin
      $display("sequencer: RUNNING to DONE in %0d clk cycles", clk_cycles - probe_start);
      probe_start = -1;
    end
  end
`endif

  initial begin
    #100000;
    $display("BIST FAIL (watchdog at %0.1f ns)", $realtime);
    $finish;
  end

endmodule
