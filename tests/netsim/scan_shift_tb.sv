// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, ports, polarities and scan cell taps from the chain definitions
  `include "scan_chains.vh"

  localparam real SHIFT_HALF = 5.0;
  localparam real TCK_HALF = 10.0;
  localparam integer CYCLES = 2 * MAX_LENGTH + 4;
  localparam integer REPORT_LIMIT = 5;

  reg               clk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  reg  [CHAINS-1:0] scan_out_chain;
  wire [CHAINS-1:0] scan_out;
  reg  [CHAINS-1:0] pattern [0:CYCLES-1];

`ifdef TOP_LEVEL
  reg          tck = 1'b0;
  reg          trst_n = 1'b1;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  reg          scan_en = ~SCAN_SHIFT;
  wire         tdo;
  wire         act_ready;
  wire         wgt_ready;
  wire         res_valid;
  wire [95:0]  res_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  baelo_bsa dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (1'b0),
    .reg_rst_n (1'b1),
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
    .res_ready (1'b0),
    .res_data  (res_data),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (8'h00),
    .reg_wdata (32'h0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(TCK_HALF) tck = ~tck;

  // Step the TAP once, inputs after the falling edge
  task tap_step(input tms_value, input tdi_value);
    begin
      @(negedge tck);
      #1.0;
      tms = tms_value;
      tdi = tdi_value;
    end
  endtask

  // Load MODE with scan from Test-Logic-Reset
  task select_scan_mode;
    integer index;
    begin
      tap_step(1'b0, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (index = 0; index < IR_LENGTH; index = index + 1)
        tap_step(index == IR_LENGTH - 1, MODE_OPCODE[index]);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (index = 0; index < MODE_LENGTH; index = index + 1)
        tap_step(index == MODE_LENGTH - 1, MODE_SCAN[index]);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      @(negedge tck);
    end
  endtask
`else
  wire [23:0] unload_data;

  bsa_tile dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .slc_valid       (1'b0),
    .slc_data        (32'h0),
    .slc_row         (3'd0),
    .slc_high        (1'b0),
    .slc_bank        (1'b0),
    .slc_first_group (1'b0),
    .slc_last_group  (1'b0),
    .weight_write    (1'b0),
    .weight_bank     (1'b0),
    .weight_word     (3'd0),
    .weight_data     (64'h0),
    .unload_shift    (1'b0),
    .unload_data     (unload_data),
    .scan_en         (SCAN_SHIFT),
    .test_mode       (TEST_MODE),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  integer seed = 1;
  integer errors = 0;
  integer compared = 0;
  integer cycle;
  integer chain;
  integer offset;
  integer chain_errors [0:CHAINS-1];
  integer cell_errors [0:CHAINS-1];
  reg     expected;

  // Compare every scan cell with the shifted pattern after edge number last_edge
  task check_cell(input integer chain_index, input integer position, input actual, input flip,
                  input integer last_edge);
    begin
      expected = pattern[last_edge - position + 1][chain_index] ^ flip;
      if (actual !== expected) begin
        errors = errors + 1;
        cell_errors[chain_index] = cell_errors[chain_index] + 1;
        if (cell_errors[chain_index] <= REPORT_LIMIT)
          $display("CELL MISMATCH chain %0d position %0d: QN %b, expected %b", chain_index, position, actual, expected);
      end
    end
  endtask

  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
      pattern[cycle] = $random(seed);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      chain_errors[chain] = 0;
      cell_errors[chain] = 0;
    end

`ifdef TOP_LEVEL
    // Reset the TAP and select scan through it
    #3.3;
    trst_n = 1'b0;
    #25.0;
    trst_n = 1'b1;
    select_scan_mode;
    $display("%0.1f ns: MODE = scan", $realtime);
    scan_en = SCAN_SHIFT;
`endif

    // Shift the pattern in and out
    $display("shift %0d cycles through %0d chains of up to %0d cells", CYCLES, CHAINS, MAX_LENGTH);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #(SHIFT_HALF - 1.0);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain_in(chain)] = pattern[cycle][chain];
      #1.0;
      clk = 1'b1;
      #1.0;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_out_chain[chain] = scan_out[chain_out(chain)];
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        offset = cycle - chain_length(chain) + 1;
        if (offset >= 0) begin
          compared = compared + 1;
          expected = pattern[offset][chain] ^ chain_inversion(chain);
          if (scan_out_chain[chain] !== expected) begin
            errors = errors + 1;
            chain_errors[chain] = chain_errors[chain] + 1;
            if (chain_errors[chain] <= REPORT_LIMIT)
              $display("OUT MISMATCH chain %0d after edge %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out_chain[chain], expected);
          end
        end
      end
      if (cycle == MAX_LENGTH - 1) begin
        offset = errors;
        check_cells(cycle);
        $display("loaded after %0d edges: %0d of the scan cells differ", cycle + 1, errors - offset);
      end
      if ((cycle + 1) % 1000 == 0)
        $display("%0d edges shifted, %0d bits compared at scan_out, %0d errors", cycle + 1, compared, errors);
      #(SHIFT_HALF - 1.0);
      clk = 1'b0;
    end

    if (errors == 0)
      $display("SHIFT PASS (%0d bits compared at scan_out)", compared);
    else
      $display("SHIFT FAIL (%0d errors, %0d bits compared at scan_out)", errors, compared);
    $finish;
  end

endmodule
