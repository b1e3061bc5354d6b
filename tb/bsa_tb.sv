// Baelo-BSA top-level testbench
`timescale 1ns/1ps
`include "bsa_config.vh"

module bsa_tb;
  import bsa_fault_pkg::*;

  localparam int COLS = `BSA_COLS;
  localparam int TILES = 8;
  localparam int COLUMNS = TILES * COLS;
  localparam int BEATS_PER_BLOCK = 16 * COLS;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_GROUPS = 8'h0C;
  localparam logic [7:0] ADDR_BLOCKS = 8'h10;
  localparam logic [7:0] ADDR_WGT_BASE = 8'h14;
  localparam logic [7:0] ADDR_BLOCKS_DONE = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h42534101;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_IGNORED = 3;
  localparam int STATUS_BIST = 4;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B5A0001;

  localparam real REG_PERIOD = 4.0;

  // Ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b1;
  logic          tck = 1'b0;
  logic          trst_n = 1'b1;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  wire           tdo;
  logic          act_valid = 1'b0;
  wire           act_ready;
  logic [63:0]   act_data = '0;
  logic          wgt_valid = 1'b0;
  wire           wgt_ready;
  logic [127:0]  wgt_data = '0;
  wire           res_valid;
  logic          res_ready = 1'b0;
  wire  [95:0]   res_data;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  baelo_bsa dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .act_data(act_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Checks and verdict
  string   test_name = "workload";
  string   step_name = "start";
  int      checks = 0;
  int      errors = 0;
  real     clk_period = 0.9434;
  longint  cycle = 0;
  int unsigned random_state = 32'h1234_5678;
  bit      finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR [%s] %0.3f ns, cycle %0d, %s: %s", test_name, $realtime, cycle, step_name, message);
    end
  endfunction

  function automatic void expect_equal(longint actual, longint expected, string what);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endfunction

  function automatic void progress(string message);
    $display("[%s] %0.1f ns: %s (%0d checks, %0d errors)", test_name, $realtime, message, checks, errors);
  endfunction

  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      $display("[%s] summary: %0d checks, %0d errors, %0d cycles", test_name, checks, errors, cycle);
      if (errors == 0 && checks > 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  task automatic give_up(string message);
    fail(message);
    finish_bench();
  endtask

  // Seeded random numbers, independent of $urandom
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Clocks at non-integer phase offsets
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.211;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin : register_clock
    #1.37;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Core port state
  logic [63:0]  act_queue[$];
  int           act_queue_run[$];
  logic [127:0] wgt_queue[$];
  logic [95:0]  expect_queue[$];
  int           expect_run[$];
  int           expect_block[$];
  int           expect_beat[$];
  int           act_gap_percent = 0;
  int           wgt_gap_percent = 0;
  int           res_stall_percent = 0;
  bit           act_hold = 1'b0;
  bit           res_hold = 1'b0;
  bit           act_flush = 1'b0;
  bit           wgt_flush = 1'b0;
  int           act_allowed = 0;
  int           run_start_beats = 0;
  bit           weights_locked = 1'b0;
  bit           ports_blocked = 1'b0;
  bit           mode_changing = 1'b0;
  bit           act_fired = 1'b0;
  bit           wgt_fired = 1'b0;
  bit           res_fired = 1'b0;
  bit           res_waiting = 1'b0;
  logic [95:0]  res_waiting_data = '0;
  int           core_resets = 0;
  int           core_resets_seen = 0;
  int           act_taken = 0;
  int           wgt_taken = 0;
  int           res_taken = 0;
  longint       block_end_cycle[$];
  real          block_end_time[$];
  int           block_end_run[$];

  // Weight store as the port writes it
  logic [63:0]  weight_mirror[TILES][256];
  int           mirror_base = 0;
  int           mirror_count = 0;

  // Register values as written
  int           reg_groups = 32;
  int           reg_blocks = 1;
  bit           engine_running = 1'b0;

  // Forget the run and the register values on a core reset
  always @(negedge rst_n) begin
    core_resets++;
    act_allowed = 0;
    run_start_beats = 0;
    weights_locked = 1'b0;
    engine_running = 1'b0;
    mirror_base = 0;
    mirror_count = 0;
    reg_groups = 32;
    reg_blocks = 1;
  end

  task automatic drive_core_ports();
    if (act_flush) begin
      act_queue.delete();
      act_queue_run.delete();
      act_valid = 1'b0;
      act_flush = 1'b0;
    end else if (!act_valid || act_fired) begin
      if (act_queue.size() > 0 && !act_hold && !random_percent(act_gap_percent)) begin
        act_valid = 1'b1;
        act_data = act_queue[0];
      end else begin
        act_valid = 1'b0;
      end
    end

    if (wgt_flush) begin
      wgt_queue.delete();
      wgt_valid = 1'b0;
      wgt_flush = 1'b0;
    end else if (!wgt_valid || wgt_fired) begin
      if (wgt_queue.size() > 0 && !random_percent(wgt_gap_percent)) begin
        wgt_valid = 1'b1;
        wgt_data = wgt_queue[0];
      end else begin
        wgt_valid = 1'b0;
      end
    end

    res_ready = !res_hold && !random_percent(res_stall_percent);
  endtask

  task automatic take_weight_beat(logic [127:0] data);
    int pair;
    int word;
    pair = mirror_count % 4;
    word = (mirror_base + mirror_count / 4) % 256;
    weight_mirror[2 * pair][word] = data[63:0];
    weight_mirror[2 * pair + 1][word] = data[127:64];
    mirror_count++;
  endtask

  task automatic sample_core_ports();
    bit reset_between;
    act_fired = act_valid && act_ready;
    wgt_fired = wgt_valid && wgt_ready;
    res_fired = res_valid && res_ready;
    reset_between = core_resets != core_resets_seen;
    core_resets_seen = core_resets;

    // check ports behind a reset or BIST
    if (!rst_n && (act_ready || wgt_ready || res_valid)) begin
      fail($sformatf("with rst_n asserted act_ready=%0b wgt_ready=%0b res_valid=%0b", act_ready, wgt_ready, res_valid));
    end
    if (ports_blocked && (act_ready || wgt_ready || res_valid)) begin
      fail($sformatf("in BIST mode act_ready=%0b wgt_ready=%0b res_valid=%0b", act_ready, wgt_ready, res_valid));
    end

    // take activations
    if (act_fired) begin
      if (act_allowed == 0) begin
        fail($sformatf("activation beat of run %0d accepted with no block to take", act_queue_run[0]));
      end else begin
        act_allowed--;
      end
      act_queue.pop_front();
      act_queue_run.pop_front();
      act_taken++;
    end else if (act_ready && act_allowed == 0 && rst_n) begin
      fail("act_ready high with no block to take");
    end

    // take weights
    if (wgt_fired) begin
      take_weight_beat(wgt_queue.pop_front());
      wgt_taken++;
    end
    if (wgt_ready && weights_locked) begin
      fail("wgt_ready high while the engine runs");
    end

    // check result beats
    if (res_waiting && !reset_between && rst_n && !mode_changing) begin
      if (!res_valid) begin
        fail("res_valid fell before the beat was taken");
      end else if (res_data != res_waiting_data) begin
        fail("res_data changed before the beat was taken");
      end
    end
    if (res_valid && expect_queue.size() == 0) begin
      fail($sformatf("result beat 0x%024h with none expected", res_data));
    end else if (res_fired) begin
      checks++;
      if (res_data != expect_queue[0]) begin
        fail($sformatf("run %0d block %0d beat %0d: res_data 0x%024h, expected 0x%024h", expect_run[0], expect_block[0],
                       expect_beat[0], res_data, expect_queue[0]));
      end
      if (expect_beat[0] == BEATS_PER_BLOCK - 1) begin
        block_end_cycle.push_back(cycle);
        block_end_time.push_back($realtime);
        block_end_run.push_back(expect_run[0]);
        progress($sformatf("run %0d block %0d: %0d result beats taken", expect_run[0], expect_block[0], BEATS_PER_BLOCK));
      end
      void'(expect_queue.pop_front());
      void'(expect_run.pop_front());
      void'(expect_block.pop_front());
      void'(expect_beat.pop_front());
      res_taken++;
      if (expect_queue.size() == 0) begin
        weights_locked = 1'b0;
        engine_running = 1'b0;
      end
    end
    res_waiting = res_valid && !res_ready;
    res_waiting_data = res_data;
  endtask

  initial begin : core_ports
    forever begin
      @(posedge clk);
      #(clk_period * 0.25);
      drive_core_ports();
      #(clk_period * 0.6);
      sample_core_ports();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_weights_taken(int limit);
    int waited;
    waited = 0;
    while (wgt_queue.size() > 0 || wgt_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        give_up($sformatf("%0d weight beats still waiting after %0d cycles", wgt_queue.size(), limit));
      end
    end
  endtask

  task automatic wait_results_taken(int limit);
    int waited;
    waited = 0;
    while (expect_queue.size() > 0 || act_allowed > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        give_up($sformatf("%0d activation beats and %0d result beats still waiting after %0d cycles", act_allowed,
                          expect_queue.size(), limit));
      end
    end
  endtask

  // Register port
  bit reg_ack_before = 1'b0;
  bit core_reset_before = 1'b0;
  bit reg_reset_at_edge = 1'b0;

  // Watch reg_ack: low from the first reg_clk edge that sees reg_rst_n low, and not rising while the core is in reset
  initial begin : register_monitor
    forever begin
      @(posedge reg_clk);
      reg_reset_at_edge = !reg_rst_n;
      #(REG_PERIOD - 0.2);
      if (reg_reset_at_edge && reg_ack) begin
        fail("reg_ack high after a reg_clk edge with reg_rst_n asserted");
      end
      if (reg_ack && !reg_ack_before && !rst_n && core_reset_before) begin
        fail("reg_ack rose while the core is in reset");
      end
      reg_ack_before = reg_ack;
      core_reset_before = !rst_n;
    end
  end

  // Four-phase access: drive a quarter period after the edge, sample just before the next.
  task automatic register_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output bit aborted);
    int waited;
    bit acked;
    rdata = '0;
    aborted = 1'b0;
    acked = 1'b0;
    waited = 0;
    @(posedge reg_clk);
    #(REG_PERIOD * 0.25);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    if (write && addr == ADDR_CTRL && wdata[0] && !wdata[1]) begin
      act_allowed += run_start_beats;
      run_start_beats = 0;
    end
    while (1) begin
      #(REG_PERIOD * 0.7);
      if (!reg_rst_n) begin
        aborted = 1'b1;
        reg_req = 1'b0;
        return;
      end
      if (!acked && reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
      @(posedge reg_clk);
      #(REG_PERIOD * 0.25);
      if (acked) begin
        reg_req = 1'b0;
        if (!reg_ack) begin
          return;
        end
      end
      waited++;
      if (waited > 400) begin
        give_up($sformatf("register access to 0x%02h not finished after 400 reg_clk cycles", addr));
      end
    end
  endtask

  task automatic register_write_raw(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    register_access(1'b1, addr, data, unused, aborted);
    if (aborted) begin
      fail($sformatf("write to 0x%02h cut by reg_rst_n", addr));
    end
  endtask

  // Write a register and track the values that the engine keeps.
  task automatic register_write(logic [7:0] addr, logic [31:0] data);
    register_write_raw(addr, data);
    if (!engine_running) begin
      if (addr == ADDR_GROUPS && data >= 1 && data <= 32) begin
        reg_groups = data;
      end
      if (addr == ADDR_BLOCKS && data[15:0] != 0) begin
        reg_blocks = data[15:0];
      end
      if (addr == ADDR_WGT_BASE) begin
        mirror_base = data[7:0];
        mirror_count = 0;
      end
    end
  endtask

  task automatic register_read(logic [7:0] addr, output logic [31:0] data);
    bit aborted;
    register_access(1'b0, addr, '0, data, aborted);
    if (aborted) begin
      fail($sformatf("read of 0x%02h cut by reg_rst_n", addr));
    end
  endtask

  task automatic register_expect(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    register_read(addr, value);
    checks++;
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", what, value, expected, mask));
    end
  endtask

  task automatic status_expect(int bit_index, bit expected, string what);
    logic [31:0] value;
    register_read(ADDR_STATUS, value);
    checks++;
    if (value[bit_index] != expected) begin
      fail($sformatf("STATUS 0x%08h: %s is %0b, expected %0b", value, what, value[bit_index], expected));
    end
  endtask

  // TAP: inputs change a quarter period after the falling edge, TDO is sampled just before the rising edge.
  bit tap_in_reset = 1'b1;

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    tck = 1'b0;
    #5;
    tms = tms_value;
    tdi = tdi_value;
    #4;
    tdo_value = tdo;
    #1;
    tck = 1'b1;
    #10;
  endtask

  task automatic tap_park();
    tck = 1'b0;
    #10;
  endtask

  task automatic tap_move(bit tms_value);
    bit unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    tap_park();
  endtask

  task automatic tap_pulse_trst(real low_ns);
    tck = 1'b0;
    #3.3;
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
    tap_in_reset = 1'b1;
    #4.1;
  endtask

  task automatic tap_leave_reset();
    if (tap_in_reset) begin
      tap_move(1'b0);
      tap_in_reset = 1'b0;
    end
  endtask

  // Both scans start and end in Run-Test/Idle.
  task automatic tap_shift_ir(logic [3:0] code, output logic [3:0] captured);
    bit value;
    tap_leave_reset();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], value);
      captured[index] = value;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    tap_park();
  endtask

  task automatic tap_shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit value;
    data_out = '0;
    tap_leave_reset();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], value);
      data_out[index] = value;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    tap_park();
  endtask

  // Shift a DR in two parts with a stay in Pause-DR between them, and the IR likewise.
  task automatic tap_shift_dr_paused(int length, int first_part, logic [63:0] data_in, output logic [63:0] data_out);
    bit value;
    data_out = '0;
    tap_leave_reset();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == first_part - 1 || index == length - 1, data_in[index], value);
      data_out[index] = value;
      if (index == first_part - 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
    tap_park();
  endtask

  task automatic tap_shift_ir_paused(logic [3:0] code, output logic [3:0] captured);
    bit value;
    tap_leave_reset();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 1 || index == 3, code[index], value);
      captured[index] = value;
      if (index == 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
    tap_park();
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    checks++;
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("Capture-IR gave %04b, the two low bits must be 01", captured));
    end
  endtask

  task automatic tap_expect_idcode(string what);
    logic [63:0] value;
    tap_shift_dr(32, 64'h0, value);
    expect_equal(value[31:0], IDCODE_VALUE, what);
  endtask

  task automatic set_mode(logic [1:0] mode);
    logic [63:0] unused;
    tap_instruction(IR_MODE);
    tap_shift_dr(2, {62'b0, mode}, unused);
  endtask

  task automatic bist_control(logic [1:0] control);
    logic [63:0] unused;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(2, {62'b0, control}, unused);
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [63:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(16, 64'h0, value);
    status = value[15:0];
  endtask

  task automatic bist_wait_done(output logic [15:0] status);
    int polls;
    polls = 0;
    bist_status(status);
    while (!status[14]) begin
      #1000;
      bist_status(status);
      polls++;
      if (polls > 60) begin
        give_up($sformatf("BIST not done after %0d polls, status 0x%04h", polls, status));
      end
    end
  endtask

  // Expected results from the weight store as written
  // Keep the loop bounds in variables: Verilator unrolls constant loops and the bench then takes minutes to build.
  int row_count = 8;
  int lane_count = 8;
  int tile_count = TILES;
  int column_count = COLS;

  function automatic void expected_block(int first, int groups, output logic [95:0] beats[BEATS_PER_BLOCK]);
    int acc[8][COLUMNS];
    logic [63:0] beat;
    logic [63:0] word;
    int activation;

    // clear the accumulators
    for (int row = 0; row < row_count; row++) begin
      for (int column = 0; column < tile_count * column_count; column++) begin
        acc[row][column] = 0;
      end
    end

    // multiply and accumulate in port order
    for (int group = 0; group < groups; group++) begin
      for (int row = 0; row < row_count; row++) begin
        beat = act_pool[first + 8 * group + row];
        for (int lane = 0; lane < lane_count; lane++) begin
          activation = int'(beat[8 * lane +: 8]);
          if (activation != 0) begin
            for (int tile = 0; tile < tile_count; tile++) begin
              word = weight_mirror[tile][8 * group + lane];
              for (int column = 0; column < column_count; column++) begin
                acc[row][COLS * tile + column] += activation * int'($signed(word[8 * column +: 8]));
              end
            end
          end
        end
      end
    end

    // pack four tiles per beat
    for (int row = 0; row < row_count; row++) begin
      for (int column = 0; column < column_count; column++) begin
        for (int half = 0; half < 2; half++) begin
          for (int lane = 0; lane < 4; lane++) begin
            beats[(row * COLS + column) * 2 + half][24 * lane +: 24] = acc[row][COLS * (4 * half + lane) + column][23:0];
          end
        end
      end
    end
  endfunction

  // Commands of a case, from a file of the model or from the bench's own generator
  typedef enum int {COMMAND_BASE, COMMAND_LOAD, COMMAND_RUN, COMMAND_ABORT, COMMAND_EARLY} command_kind_t;

  typedef struct {
    command_kind_t kind;
    int value;
    int groups;
    int blocks;
    int stop;
    int first;
    int results;
    int cycles;
    int serial;
    bit offered;
  } command_t;

  command_t     commands[$];
  logic [127:0] weight_pool[$];
  logic [63:0]  act_pool[$];
  logic [95:0]  result_pool[$];
  int           cycles_pool[$];
  int           run_serial = 0;

  task automatic read_case(string path);
    int file;
    int code;
    string word;
    string title;
    int count;
    logic [127:0] weight;
    logic [63:0] activation;
    logic [95:0] result;
    command_t command;
    file = $fopen(path, "r");
    if (file == 0) begin
      give_up($sformatf("cannot open %s", path));
    end
    code = $fgets(title, file);
    progress($sformatf("reading %s: %s", path, title.substr(0, title.len() - 2)));
    while (1) begin
      code = $fscanf(file, "%s", word);
      if (code != 1) begin
        give_up($sformatf("%s ends without 'end'", path));
      end
      command = '{kind: COMMAND_BASE, value: 0, groups: 0, blocks: 0, stop: 0, first: 0, results: -1, cycles: 0, serial: 0,
                  offered: 1'b0};
      if (word == "end") begin
        break;
      end else if (word == "cols") begin
        code = $fscanf(file, "%d", count);
        if (count != COLS) begin
          give_up($sformatf("%s was written for COLS = %0d, the design has %0d", path, count, COLS));
        end
      end else if (word == "base") begin
        code = $fscanf(file, "%d", command.value);
        commands.push_back(command);
      end else if (word == "load") begin
        code = $fscanf(file, "%d", count);
        command.kind = COMMAND_LOAD;
        command.value = count;
        command.first = weight_pool.size();
        for (int index = 0; index < count; index++) begin
          code = $fscanf(file, "%h", weight);
          weight_pool.push_back(weight);
        end
        commands.push_back(command);
      end else if (word == "early") begin
        command.kind = COMMAND_EARLY;
        commands.push_back(command);
      end else if (word == "run" || word == "abort") begin
        command.kind = word == "run" ? COMMAND_RUN : COMMAND_ABORT;
        code = $fscanf(file, "%d %d", command.groups, command.blocks);
        if (command.kind == COMMAND_ABORT) begin
          code = $fscanf(file, "%d", command.stop);
        end
        command.first = act_pool.size();
        command.results = result_pool.size();
        command.cycles = cycles_pool.size();
        for (int block = 0; block < command.blocks; block++) begin
          code = $fscanf(file, "%s %d", word, count);
          if (word != "block") begin
            give_up($sformatf("%s: 'block' expected, found '%s'", path, word));
          end
          cycles_pool.push_back(count);
          for (int index = 0; index < 8 * command.groups; index++) begin
            code = $fscanf(file, "%h", activation);
            act_pool.push_back(activation);
          end
          for (int index = 0; index < BEATS_PER_BLOCK; index++) begin
            code = $fscanf(file, "%h", result);
            result_pool.push_back(result);
          end
        end
        commands.push_back(command);
      end else begin
        give_up($sformatf("%s: unknown word '%s'", path, word));
      end
    end
    $fclose(file);
  endtask

  task automatic add_base(int base);
    command_t command;
    command = '{kind: COMMAND_BASE, value: base, groups: 0, blocks: 0, stop: 0, first: 0, results: -1, cycles: 0, serial: 0,
                offered: 1'b0};
    commands.push_back(command);
  endtask

  task automatic add_load(int channels, int base);
    command_t command;
    logic [127:0] beat;
    add_base(base);
    command = '{kind: COMMAND_LOAD, value: 4 * channels, groups: 0, blocks: 0, stop: 0, first: weight_pool.size(), results: -1,
                cycles: 0, serial: 0, offered: 1'b0};
    for (int index = 0; index < 4 * channels; index++) begin
      beat = {random_next(), random_next(), random_next(), random_next()};
      weight_pool.push_back(beat);
    end
    commands.push_back(command);
  endtask

  // A row group gets a nonzero high slice with the given chance.
  task automatic add_run(int groups, int blocks, int high_percent);
    command_t command;
    logic [63:0] beat;
    bit high;
    command = '{kind: COMMAND_RUN, value: 0, groups: groups, blocks: blocks, stop: 0, first: act_pool.size(), results: -1,
                cycles: -1, serial: 0, offered: 1'b0};
    for (int index = 0; index < 8 * groups * blocks; index++) begin
      high = random_percent(high_percent);
      for (int lane = 0; lane < 8; lane++) begin
        beat[8 * lane +: 8] = {high ? 4'(random_next()) : 4'h0, 4'(random_next())};
      end
      if (high && beat == (beat & 64'h0F0F_0F0F_0F0F_0F0F)) begin
        beat[8 * random_range(0, 7) + 4 +: 4] = 4'(random_range(1, 15));
      end
      act_pool.push_back(beat);
    end
    commands.push_back(command);
  endtask

  // Run control
  task automatic offer_activations(int index, int from, int count);
    for (int beat = from; beat < from + count; beat++) begin
      act_queue.push_back(act_pool[commands[index].first + beat]);
      act_queue_run.push_back(commands[index].serial);
    end
    commands[index].offered = 1'b1;
  endtask

  task automatic launch_run(int index);
    logic [95:0] beats[BEATS_PER_BLOCK];
    int groups;
    int blocks;
    int total;
    groups = commands[index].groups;
    blocks = commands[index].blocks;
    run_serial++;
    commands[index].serial = run_serial;
    total = commands[index].kind == COMMAND_ABORT ? commands[index].stop : 8 * groups * blocks;
    for (int block = 0; block < blocks; block++) begin
      expected_block(commands[index].first + 8 * groups * block, groups, beats);
      for (int beat = 0; beat < BEATS_PER_BLOCK; beat++) begin
        if (commands[index].results >= 0) begin
          checks++;
          if (beats[beat] != result_pool[commands[index].results + BEATS_PER_BLOCK * block + beat]) begin
            fail($sformatf("bench and model disagree on run %0d block %0d beat %0d", run_serial, block, beat));
          end
          beats[beat] = result_pool[commands[index].results + BEATS_PER_BLOCK * block + beat];
        end
        expect_queue.push_back(beats[beat]);
        expect_run.push_back(run_serial);
        expect_block.push_back(block);
        expect_beat.push_back(beat);
      end
    end
    register_write(ADDR_GROUPS, groups);
    register_write(ADDR_BLOCKS, blocks);
    if (reg_groups != groups || reg_blocks != blocks) begin
      fail("GROUPS or BLOCKS not taken before the run");
    end
    if (commands[index].offered) begin
      foreach (act_queue_run[position]) begin
        act_queue_run[position] = run_serial;
      end
    end else begin
      offer_activations(index, 0, total);
    end
    run_start_beats = 8 * groups * blocks;
    engine_running = 1'b1;
    mirror_count = 0;
    register_write_raw(ADDR_CTRL, 32'h1);
    weights_locked = 1'b1;
    progress($sformatf("run %0d started: G = %0d, BLOCKS = %0d", run_serial, groups, blocks));
  endtask

  task automatic finish_run(int index);
    logic [31:0] value;
    wait_results_taken(4000 * commands[index].blocks + 4000);
    register_read(ADDR_STATUS, value);
    expect_equal(value[STATUS_RUNNING], 0, "STATUS.RUNNING after the run");
    expect_equal(value[STATUS_DONE], 1, "STATUS.DONE after the run");
    expect_equal(value[STATUS_IGNORED], 0, "STATUS.IGNORED after the run");
    register_expect(ADDR_BLOCKS_DONE, commands[index].blocks, 32'hFFFF, "BLOCKS_DONE");
    register_write(ADDR_STATUS, 32'h4);
    status_expect(STATUS_DONE, 1'b0, "DONE after its clear");
    progress($sformatf("run %0d finished", commands[index].serial));
  endtask

  // Clear a run after part of its first block's results, holding res_ready so one beat may stay presented.
  task automatic abort_run(int index);
    int waited;
    int taken;
    taken = res_taken;
    launch_run(index);
    waited = 0;
    while (act_queue.size() > 0 || res_taken < taken + 40) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        give_up("the run to be cleared made no progress");
      end
    end
    res_hold = 1'b1;
    wait_cycles(30);
    weights_locked = 1'b0;
    register_write_raw(ADDR_CTRL, 32'h2);
    act_allowed = 0;
    engine_running = 1'b0;
    while (expect_queue.size() > 1) begin
      void'(expect_queue.pop_back());
      void'(expect_run.pop_back());
      void'(expect_block.pop_back());
      void'(expect_beat.pop_back());
    end
    res_hold = 1'b0;
    wait_cycles(400);
    if (expect_queue.size() > 0) begin
      void'(expect_queue.pop_front());
      void'(expect_run.pop_front());
      void'(expect_block.pop_front());
      void'(expect_beat.pop_front());
    end
    register_expect(ADDR_STATUS, 32'h2, 32'h3, "STATUS after CLEAR");
    progress($sformatf("run %0d cleared in its second block, no result beat after it", commands[index].serial));
  endtask

  task automatic play(int first_command);
    int next;
    for (int index = first_command; index < commands.size(); index++) begin
      case (commands[index].kind)
        COMMAND_BASE: begin
          step_name = "WGT_BASE write";
          register_write(ADDR_WGT_BASE, commands[index].value);
        end
        COMMAND_LOAD: begin
          step_name = "weight load";
          for (int beat = 0; beat < commands[index].value; beat++) begin
            wgt_queue.push_back(weight_pool[commands[index].first + beat]);
          end
          wait_weights_taken(20 * commands[index].value + 2000);
          progress($sformatf("%0d weight beats taken", commands[index].value));
        end
        COMMAND_RUN: begin
          step_name = $sformatf("run of G = %0d", commands[index].groups);
          launch_run(index);

          // offer the next run's activations while this one drains
          if (index + 1 < commands.size() && commands[index + 1].kind == COMMAND_EARLY) begin
            next = index + 2;
            while (next < commands.size() && commands[next].kind != COMMAND_RUN) begin
              next++;
            end
            wait_activations_taken();
            offer_activations(next, 0, 8 * commands[next].groups * commands[next].blocks);
            progress($sformatf("next run's activations offered early, G = %0d", commands[next].groups));
          end
          finish_run(index);
        end
        COMMAND_ABORT: begin
          step_name = "CTRL.CLEAR";
          abort_run(index);
        end
        default: begin
        end
      endcase
    end
  endtask

  task automatic wait_activations_taken();
    int waited;
    waited = 0;
    while (act_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 40000) begin
        give_up("activations of the run not taken");
      end
    end
  endtask

  // Run services: the long tasks are called from this one process so that each is built once.
  typedef enum int {SERVICE_NONE, SERVICE_LAUNCH, SERVICE_FINISH, SERVICE_PLAY, SERVICE_FILE} service_t;

  service_t service = SERVICE_NONE;
  int       service_argument = 0;
  string    service_path = "";

  initial begin : run_service
    int first;
    forever begin
      wait (service != SERVICE_NONE);
      case (service)
        SERVICE_LAUNCH: launch_run(service_argument);
        SERVICE_FINISH: finish_run(service_argument);
        SERVICE_PLAY: play(service_argument);
        SERVICE_FILE: begin
          first = commands.size();
          read_case(service_path);
          play(first);
        end
        default: begin
        end
      endcase
      service = SERVICE_NONE;
    end
  end

  task automatic call_service(service_t kind, int argument);
    service_argument = argument;
    service = kind;
    wait (service == SERVICE_NONE);
  endtask

  task automatic play_file(string path);
    service_path = path;
    call_service(SERVICE_FILE, 0);
  endtask

  // Steady-state block figure
  // With no back-pressure the issue unit sets the pace, so consecutive blocks' last result beats are one block's
  // issue time apart. The first two blocks are left out because they still carry the fill of the loader and the
  // merge, and the largest spacing after them is taken.
  function automatic int steady_block_cycles(int serial, output real window_start, output real window_end);
    longint ends[$];
    real times[$];
    int largest;
    foreach (block_end_run[index]) begin
      if (block_end_run[index] == serial) begin
        ends.push_back(block_end_cycle[index]);
        times.push_back(block_end_time[index]);
      end
    end
    largest = 0;
    window_start = 0.0;
    window_end = 0.0;
    for (int index = 2; index < ends.size(); index++) begin
      if (int'(ends[index] - ends[index - 1]) > largest) begin
        largest = int'(ends[index] - ends[index - 1]);
      end
      window_start = times[1];
      window_end = times[index];
    end
    return largest;
  endfunction

  function automatic int model_block_cycles(int serial);
    foreach (commands[index]) begin
      if (commands[index].serial == serial && commands[index].cycles >= 0) begin
        return cycles_pool[commands[index].cycles + 2];
      end
    end
    return 0;
  endfunction

  task automatic report_block_figure(string name, int serial);
    int figure;
    real window_start;
    real window_end;
    figure = steady_block_cycles(serial, window_start, window_end);
    checks++;
    if (figure == 0) begin
      fail("no steady-state block spacing measured");
    end
    progress($sformatf("%0d cycles between last result beats, %0d in the model", figure, model_block_cycles(serial)));
    $display("FIGURE %s %0d", name, figure);
    $display("FIGURE %s_from_ns %0.1f", name, window_start);
    $display("FIGURE %s_to_ns %0.1f", name, window_end);
  endtask

  // Start the resets high so that the asynchronous clears see a falling edge.
  task automatic power_up();
    tms = 1'b1;
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;

    // release each reset away from its own clock's edges, trst_n with tck stopped
    #23.2;
    trst_n = 1'b1;
    #17.07;
    rst_n = 1'b1;
    #3.11;
    reg_rst_n = 1'b1;
    wait_cycles(10);

    // clear the weight mirror
    for (int tile = 0; tile < TILES; tile++) begin
      for (int word = 0; word < 256; word++) begin
        weight_mirror[tile][word] = '0;
      end
    end
    step_name = "after power-up";
  endtask

  task automatic expect_idle_ports(int count, string what);
    int start;
    start = act_taken + wgt_taken;
    wait_cycles(count);
    expect_equal(act_taken + wgt_taken - start, 0, what);
  endtask

  // Tests
  task automatic test_workload();
    play_file("tests/cases/dense.txt");
    report_block_figure("block_cycles", 1);
  endtask

  task automatic test_sparse();
    play_file("tests/cases/sparse.txt");
    report_block_figure("sparse_block_cycles", 1);
  endtask

  task automatic test_cases();
    play_file("tests/cases/depth_8.txt");
    play_file("tests/cases/depth_200.txt");
    play_file("tests/cases/depth_256.txt");
    play_file("tests/cases/reload_16.txt");
    play_file("tests/cases/odd_entries.txt");
    play_file("tests/cases/weight_port.txt");
  endtask

  task automatic test_random();
    int seed;
    int first;
    int groups;
    int blocks;
    int channels;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    progress($sformatf("seed %0d", seed));
    // draw G, BLOCKS, sparsity and stalls per round
    for (int round = 0; round < 4; round++) begin
      case (random_range(0, 4))
        0: groups = 1;
        1: groups = 2;
        2: groups = 32;
        default: groups = random_range(1, 32);
      endcase
      blocks = random_range(1, 3);
      channels = random_percent(50) ? 8 * groups : 256;
      act_gap_percent = random_range(0, 2) * 25;
      res_stall_percent = random_range(0, 2) * 30;
      wgt_gap_percent = random_range(0, 1) * 30;
      first = commands.size();
      add_load(channels, 0);
      for (int run = 0; run < 2; run++) begin
        add_run(groups, blocks, random_range(0, 4) * 25);
      end
      progress($sformatf("round %0d: G = %0d, BLOCKS = %0d, gaps %0d%%, stalls %0d%%", round, groups, blocks, act_gap_percent,
                         res_stall_percent));
      call_service(SERVICE_PLAY, first);
    end
  endtask

  task automatic test_stall();
    int first;

    // stall both ports at random
    first = commands.size();
    add_load(256, 0);
    add_run(32, 3, 50);
    act_gap_percent = 40;
    res_stall_percent = 60;
    wgt_gap_percent = 50;
    call_service(SERVICE_PLAY, first);

    // hold results for long stretches and gap the activations
    first = commands.size();
    add_run(32, 3, 70);
    act_gap_percent = 0;
    res_stall_percent = 0;
    call_service(SERVICE_LAUNCH, first);
    res_hold = 1'b1;
    wait_cycles(700);
    act_hold = 1'b1;
    res_hold = 1'b0;
    wait_cycles(300);
    act_hold = 1'b0;
    wait_cycles(300);
    res_hold = 1'b1;
    wait_cycles(900);
    res_hold = 1'b0;
    call_service(SERVICE_FINISH, first);
    progress("long result holds and an activation gap done");

    // sparse G = 1 blocks limited by the result port
    first = commands.size();
    add_load(8, 0);
    add_run(1, 6, 0);
    add_run(1, 4, 60);
    res_stall_percent = 50;
    act_gap_percent = 30;
    call_service(SERVICE_PLAY, first);
    res_stall_percent = 0;
    act_gap_percent = 0;
  endtask

  // Clock phase
  real clk_rise_time = 0.0;

  initial begin : clk_phase
    forever begin
      @(posedge clk);
      clk_rise_time = $realtime;
    end
  end

  // Wait for a reg_clk edge at a fixed time after a clk edge, so that a sequence started there repeats exactly.
  task automatic wait_clock_phase();
    do begin
      @(posedge reg_clk);
      #0.01;
    end while ($realtime - clk_rise_time < 0.30 || $realtime - clk_rise_time > 0.36);
  endtask

  // Start a run that waits for its activations, then write MODE = BIST and read a register.
  // The scan updates MODE 130 ns after it starts, so the update comes mode_delay after the read starts.
  task automatic read_at_bist_entry(logic [7:0] addr, real mode_delay, output logic [31:0] value);
    logic [63:0] unused;
    run_start_beats = 8 * 32 * 2;
    register_write_raw(ADDR_CTRL, 32'h1);
    wait_clock_phase();
    fork
      begin
        #(mode_delay + 20.0);
        tap_shift_dr(2, 64'h1, unused);
      end
      begin
        #(150.0);
        register_read(addr, value);
      end
    join
    wait_cycles(10);
    act_allowed = 0;
    tap_shift_dr(2, 64'h0, unused);
    wait_cycles(30);
  endtask

  task automatic test_registers();
    int first;
    int taken;
    int reads_running;
    int reads_held;
    real mode_delay;
    logic [31:0] status;
    logic [31:0] control;
    // read the reset values
    step_name = "reset values";
    register_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    register_expect(ADDR_STATUS, 32'h2, 32'h1F, "STATUS");
    register_expect(ADDR_CTRL, 32'h0, 32'h1, "CTRL");
    register_expect(ADDR_GROUPS, 32, 32'h3F, "GROUPS");
    register_expect(ADDR_BLOCKS, 1, 32'hFFFF, "BLOCKS");
    register_expect(ADDR_WGT_BASE, 0, 32'hFF, "WGT_BASE");
    register_expect(ADDR_BLOCKS_DONE, 0, 32'hFFFF, "BLOCKS_DONE");
    progress("reset values read");

    // read and write unused addresses
    step_name = "unused addresses";
    register_expect(8'h1C, 0, 32'hFFFF_FFFF, "register 0x1C");
    register_expect(8'h80, 0, 32'hFFFF_FFFF, "register 0x80");
    register_expect(8'hFC, 0, 32'hFFFF_FFFF, "register 0xFC");
    register_write(8'h1C, 32'hFFFF_FFFF);
    status_expect(STATUS_IGNORED, 1'b1, "IGNORED after a write to 0x1C");
    register_expect(8'h1C, 0, 32'hFFFF_FFFF, "register 0x1C after a write");
    register_write(ADDR_STATUS, 32'h8);
    status_expect(STATUS_IGNORED, 1'b0, "IGNORED after its clear");
    register_write(ADDR_ID, 32'h0);
    register_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    register_write(ADDR_STATUS, 32'h8);
    progress("unused addresses read zero and flag writes");

    // write GROUPS and BLOCKS in and out of range
    step_name = "GROUPS and BLOCKS range";
    register_write(ADDR_GROUPS, 1);
    register_expect(ADDR_GROUPS, 1, 32'h3F, "GROUPS after writing 1");
    status_expect(STATUS_IGNORED, 1'b0, "IGNORED after GROUPS = 1");
    register_write(ADDR_GROUPS, 0);
    register_expect(ADDR_GROUPS, 1, 32'h3F, "GROUPS after writing 0");
    status_expect(STATUS_IGNORED, 1'b1, "IGNORED after GROUPS = 0");
    register_write(ADDR_STATUS, 32'h8);
    register_write(ADDR_GROUPS, 33);
    register_expect(ADDR_GROUPS, 1, 32'h3F, "GROUPS after writing 33");
    status_expect(STATUS_IGNORED, 1'b1, "IGNORED after GROUPS = 33");
    register_write(ADDR_STATUS, 32'h8);
    register_write(ADDR_GROUPS, 63);
    register_expect(ADDR_GROUPS, 1, 32'h3F, "GROUPS after writing 63");
    register_write(ADDR_GROUPS, 32);
    register_expect(ADDR_GROUPS, 32, 32'h3F, "GROUPS after writing 32");
    register_write(ADDR_STATUS, 32'h8);
    register_write(ADDR_BLOCKS, 0);
    register_expect(ADDR_BLOCKS, 1, 32'hFFFF, "BLOCKS after writing 0");
    status_expect(STATUS_IGNORED, 1'b1, "IGNORED after BLOCKS = 0");
    register_write(ADDR_STATUS, 32'h8);
    register_write(ADDR_BLOCKS, 65535);
    register_expect(ADDR_BLOCKS, 65535, 32'hFFFF, "BLOCKS after writing 65535");
    register_write(ADDR_WGT_BASE, 32'h5A);
    register_expect(ADDR_WGT_BASE, 32'h5A, 32'hFF, "WGT_BASE after writing 0x5A");
    status_expect(STATUS_IGNORED, 1'b0, "IGNORED after legal writes");
    progress("GROUPS, BLOCKS and WGT_BASE writes checked");

    // write RUN and CLEAR together with an activation offered
    step_name = "CLEAR with RUN";
    register_write(ADDR_BLOCKS, 1);
    act_queue.push_back(64'h0);
    act_queue_run.push_back(0);
    register_write_raw(ADDR_CTRL, 32'h3);
    register_expect(ADDR_STATUS, 32'h2, 32'h3, "STATUS after RUN and CLEAR together");
    expect_idle_ports(50, "activations taken after RUN and CLEAR together");
    act_flush = 1'b1;
    wait_cycles(2);
    progress("CLEAR wins over RUN");

    // write while a run waits for its activations
    step_name = "writes while running";
    first = commands.size();
    add_load(32, 0);
    call_service(SERVICE_PLAY, first);
    first = commands.size();
    add_run(4, 2, 50);
    commands[first].offered = 1'b1;
    call_service(SERVICE_LAUNCH, first);
    register_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL.RUN while running");
    register_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS while running");
    register_write(ADDR_GROUPS, 7);
    register_expect(ADDR_GROUPS, 4, 32'h3F, "GROUPS after a write while running");
    status_expect(STATUS_IGNORED, 1'b1, "IGNORED after GROUPS while running");
    register_write(ADDR_STATUS, 32'h8);
    register_write(ADDR_BLOCKS, 5);
    register_expect(ADDR_BLOCKS, 2, 32'hFFFF, "BLOCKS after a write while running");
    status_expect(STATUS_IGNORED, 1'b1, "IGNORED after BLOCKS while running");
    register_write(ADDR_STATUS, 32'h8);
    register_write(ADDR_WGT_BASE, 32'h33);
    register_expect(ADDR_WGT_BASE, 0, 32'hFF, "WGT_BASE after a write while running");
    status_expect(STATUS_IGNORED, 1'b1, "IGNORED after WGT_BASE while running");
    register_write(ADDR_STATUS, 32'h8);
    register_write_raw(ADDR_CTRL, 32'h1);
    status_expect(STATUS_IGNORED, 1'b1, "IGNORED after CTRL.RUN while running");
    register_write(ADDR_STATUS, 32'h8);
    for (int beat = 0; beat < 8; beat++) begin
      wgt_queue.push_back(128'h0);
    end
    wait_cycles(100);
    wgt_flush = 1'b1;
    wait_cycles(2);
    progress("writes while running ignored and flagged");

    // count the blocks whose results were taken
    taken = res_taken;
    offer_activations(first, 0, 32);
    while (res_taken < taken + BEATS_PER_BLOCK) begin
      @(posedge clk);
    end
    wait_cycles(20);
    register_expect(ADDR_BLOCKS_DONE, 1, 32'hFFFF, "BLOCKS_DONE after the first block");
    register_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS between the blocks");
    offer_activations(first, 32, 32);
    call_service(SERVICE_FINISH, first);
    register_expect(ADDR_STATUS, 32'h2, 32'h1B, "STATUS after the run");

    // read STATUS and CTRL as the BIST hold reaches a run
    step_name = "reads at BIST entry";
    register_write(ADDR_GROUPS, 32);
    register_write(ADDR_BLOCKS, 2);
    tap_instruction(IR_MODE);
    reads_running = 0;
    reads_held = 0;
    for (int point = 0; point < 21; point++) begin
      mode_delay = 6.0 + 0.4 * point;
      read_at_bist_entry(ADDR_STATUS, mode_delay, status);
      read_at_bist_entry(ADDR_CTRL, mode_delay, control);
      checks++;
      if (status[4:0] == 5'h01) begin
        reads_running++;
      end else if (status[4:0] == 5'h12) begin
        reads_held++;
      end else begin
        fail($sformatf("STATUS reads 0x%08h with MODE = BIST written %0.2f ns after the read, expected 0x01 or 0x12", status,
                       mode_delay));
      end
      checks++;
      if (control[0] != status[0]) begin
        fail($sformatf("CTRL reads 0x%08h where STATUS reads 0x%08h, MODE = BIST written %0.2f ns after the read", control,
                       status, mode_delay));
      end
    end
    checks++;
    if (reads_running == 0 || reads_held == 0) begin
      fail($sformatf("the reads missed the BIST hold: %0d before it, %0d after it", reads_running, reads_held));
    end
    progress($sformatf("STATUS and CTRL read across BIST entry: %0d before the hold, %0d after it", reads_running,
                       reads_held));
  endtask

  task automatic test_runs();
    play_file("tests/cases/back_to_back.txt");
    clear_while_issuing();
    play_file("tests/cases/clear.txt");
    clear_at_run_end();
    clear_at_block_end();
    clear_with_activations();
  endtask

  // Note the cycle of each result beat taken, with its block and beat, until the port has been quiet for 40 cycles.
  longint watch_cycle[$];
  int     watch_block[$];
  int     watch_beat[$];
  bit     watch_on = 1'b0;
  longint act_last_cycle = -1;

  initial begin : beat_watch
    forever begin
      @(posedge clk);
      #(clk_period * 0.5);
      if (watch_on && res_valid && res_ready && expect_queue.size() > 0) begin
        watch_cycle.push_back(cycle);
        watch_block.push_back(expect_block[0]);
        watch_beat.push_back(expect_beat[0]);
      end
      if (watch_on && act_valid && act_ready) begin
        act_last_cycle = cycle;
      end
    end
  end

  task automatic watch_until_quiet(longint start);
    longint last;
    last = start;
    while (cycle < last + 40) begin
      @(posedge clk);
      if (watch_cycle.size() > 0 && watch_cycle[$] > last) begin
        last = watch_cycle[$];
      end
    end
  endtask

  task automatic forget_run();
    act_allowed = 0;
    act_flush = 1'b1;
    engine_running = 1'b0;
    weights_locked = 1'b0;
    expect_queue.delete();
    expect_run.delete();
    expect_block.delete();
    expect_beat.delete();
  endtask

  // Sweep CTRL.CLEAR across the take of the last result beat of a run's first block, with the next block's
  // first beats waiting behind it. Either that beat is taken in the run, so it counts and the beat after it
  // is the one held at CLEAR, or the CLEAR comes first, so it is the held beat and no beat follows it. The
  // held beat is always taken at the same edge after the write, because res_ready is high by then.
  task automatic clear_at_block_end();
    logic [31:0] status;
    logic [31:0] count;
    int first;
    int taken;
    int counted;
    int held;
    longint write_cycle;
    longint block_end;
    longint last_take;
    longint held_offset;
    first = commands.size();
    add_load(8, 0);
    call_service(SERVICE_PLAY, first);
    step_name = "CLEAR at the last result beat of a block";
    counted = 0;
    held = 0;
    held_offset = -1;
    for (int delay = 4; delay < 24; delay++) begin
      first = commands.size();
      add_run(1, 3, 100);
      taken = res_taken;
      call_service(SERVICE_LAUNCH, first);

      // hold the last beat of block 0 on the port while block 1's first beats arrive behind it
      while (res_taken < taken + BEATS_PER_BLOCK - 1) begin
        @(posedge clk);
      end
      res_hold = 1'b1;
      while (!res_valid) begin
        @(posedge clk);
      end
      wait_cycles(400);

      // raise res_ready a swept number of cycles into the CLEAR write
      weights_locked = 1'b0;
      watch_cycle.delete();
      watch_block.delete();
      watch_beat.delete();
      watch_on = 1'b1;
      wait_clock_phase();
      write_cycle = cycle;
      fork
        register_write_raw(ADDR_CTRL, 32'h2);
        begin
          wait_cycles(delay);
          res_hold = 1'b0;
        end
      join
      watch_until_quiet(cycle);
      watch_on = 1'b0;
      forget_run();
      wait_cycles(4);

      // find the take of block 0's last beat and the last take
      block_end = -1;
      foreach (watch_cycle[index]) begin
        if (watch_block[index] == 0 && watch_beat[index] == BEATS_PER_BLOCK - 1) begin
          block_end = watch_cycle[index];
        end
      end
      last_take = watch_cycle.size() > 0 ? watch_cycle[$] : -1;
      register_read(ADDR_STATUS, status);
      register_read(ADDR_BLOCKS_DONE, count);
      expect_equal(status[4:0], 5'h02, $sformatf("STATUS[4:0] with res_ready raised %0d cycles into the CLEAR write", delay));
      checks++;
      if (block_end < 0) begin
        fail($sformatf("res_ready raised %0d cycles into the CLEAR write: the held last beat of block 0 was not taken", delay));
      end else if (count[15:0] == 0) begin
        held++;
        if (last_take != block_end) begin
          fail($sformatf("res_ready raised %0d cycles into the CLEAR write: BLOCKS_DONE 0, but a beat was taken %0d cycles %s",
                         delay, last_take - block_end, "after block 0's last"));
        end
      end else if (count[15:0] == 1) begin
        counted++;
        if (last_take == block_end) begin
          fail($sformatf("res_ready raised %0d cycles into the CLEAR write: BLOCKS_DONE 1, but no beat was held at CLEAR", delay));
        end else if (held_offset < 0) begin
          held_offset = last_take - write_cycle;
        end else if (last_take - write_cycle != held_offset) begin
          fail($sformatf("res_ready raised %0d cycles into the CLEAR write: the last beat taken %0d cycles after the write, %s %0d",
                         delay, last_take - write_cycle, "where the held beat went at", held_offset));
        end
      end else begin
        fail($sformatf("res_ready raised %0d cycles into the CLEAR write: BLOCKS_DONE %0d", delay, count[15:0]));
      end
    end
    checks++;
    if (counted == 0 || held == 0) begin
      fail($sformatf("the sweep missed the CLEAR: block 0 counted %0d times, held %0d times", counted, held));
    end
    progress($sformatf("CLEAR swept across a block's last result beat: counted %0d times, held %0d times", counted, held));
  endtask

  // Clear runs with activations offered in about 30% of cycles, while res_ready rises across the CLEAR write
  // after a hold in the middle of block 0. The beat held at CLEAR is taken at the edge after it at the
  // earliest, and act_ready has fallen by then, so no activation beat is taken at or after that edge.
  task automatic clear_with_activations();
    int first;
    int taken;
    longint last_take;
    first = commands.size();
    add_load(256, 0);
    call_service(SERVICE_PLAY, first);
    step_name = "CLEAR with activations offered";
    act_gap_percent = 70;
    for (int delay = 4; delay < 16; delay++) begin
      first = commands.size();
      add_run(32, 2, 50);
      taken = res_taken;
      call_service(SERVICE_LAUNCH, first);
      while (res_taken < taken + 40) begin
        @(posedge clk);
      end
      res_hold = 1'b1;
      wait_cycles(40);
      weights_locked = 1'b0;
      watch_cycle.delete();
      watch_block.delete();
      watch_beat.delete();
      act_last_cycle = -1;
      watch_on = 1'b1;
      wait_clock_phase();
      fork
        register_write_raw(ADDR_CTRL, 32'h2);
        begin
          wait_cycles(delay);
          res_hold = 1'b0;
        end
      join
      watch_until_quiet(cycle);
      watch_on = 1'b0;
      forget_run();
      wait_cycles(4);
      last_take = watch_cycle.size() > 0 ? watch_cycle[$] : -1;
      checks++;
      if (last_take < 0) begin
        fail($sformatf("res_ready raised %0d cycles into the CLEAR write: no result beat was taken", delay));
      end else if (act_last_cycle >= last_take) begin
        fail($sformatf("res_ready raised %0d cycles into the CLEAR write: an activation beat taken %0d cycles after %s",
                       delay, act_last_cycle - last_take, "the take of the beat held at CLEAR"));
      end
      register_expect(ADDR_STATUS, 32'h2, 32'h7, "STATUS after CLEAR with activations offered");
    end
    act_gap_percent = 0;
    progress("12 runs cleared with activations offered: none taken after the beat held at CLEAR");
  endtask

  // Sweep CTRL.CLEAR across the take of a run's last result beat.
  task automatic clear_at_run_end();
    logic [31:0] status;
    logic [31:0] count;
    int first;
    int taken;
    int ended;
    int cleared;
    longint take_cycle;
    longint idle_cycle;
    first = commands.size();
    add_load(8, 0);
    call_service(SERVICE_PLAY, first);
    step_name = "CLEAR at the last result beat";
    ended = 0;
    cleared = 0;
    for (int delay = 8; delay < 24; delay++) begin
      first = commands.size();
      add_run(1, 2, 50);
      taken = res_taken;
      call_service(SERVICE_LAUNCH, first);

      // hold the last beat of block 1 on the port
      while (res_taken < taken + 2 * BEATS_PER_BLOCK - 1) begin
        @(posedge clk);
      end
      res_hold = 1'b1;
      while (!res_valid) begin
        @(posedge clk);
      end

      // raise res_ready a swept number of cycles into the CLEAR write, and note when the beat goes and the engine idles
      weights_locked = 1'b0;
      take_cycle = -1;
      idle_cycle = -1;
      wait_clock_phase();
      fork
        register_write_raw(ADDR_CTRL, 32'h2);
        begin
          wait_cycles(delay);
          res_hold = 1'b0;
        end
        begin
          while (take_cycle < 0 || idle_cycle < 0) begin
            @(posedge clk);
            #(clk_period * 0.5);
            if (res_valid && res_ready && take_cycle < 0) begin
              take_cycle = cycle;
            end
            if (wgt_ready && idle_cycle < 0) begin
              idle_cycle = cycle;
            end
          end
        end
      join
      engine_running = 1'b0;
      wait_results_taken(400);
      wait_cycles(4);

      // check that the count and DONE agree on one order
      register_read(ADDR_STATUS, status);
      register_read(ADDR_BLOCKS_DONE, count);
      checks++;
      if (status[4:0] == 5'h06 && count[15:0] == 2) begin
        ended++;
      end else if (status[4:0] == 5'h02 && count[15:0] == 1) begin
        cleared++;
      end else begin
        fail($sformatf("res_ready raised %0d cycles into the CLEAR write: STATUS 0x%08h with BLOCKS_DONE %0d, expected %s",
                       delay, status, count[15:0], "0x6 with 2 or 0x2 with 1"));
      end

      // The beat is taken at the edge after take_cycle. If wgt_ready was already high there, the CLEAR came first.
      checks++;
      if (idle_cycle <= take_cycle + 1 && status[STATUS_DONE]) begin
        fail($sformatf("res_ready raised %0d cycles into the CLEAR write: the last beat, taken after the CLEAR, set DONE",
                       delay));
      end
      register_write(ADDR_STATUS, 32'h4);
    end
    checks++;
    if (ended == 0 || cleared == 0) begin
      fail($sformatf("the sweep missed the CLEAR: %0d runs ended first, %0d cleared first", ended, cleared));
    end
    progress($sformatf("CLEAR swept across the last result beat: %0d runs ended first, %0d cleared first", ended, cleared));
  endtask

  // Clear sparse runs at every phase of the eight-cycle group issue. The CLEAR takes effect a few cycles after a
  // reg_clk edge, and each further edge moves it by 4.24 clk cycles, so sixteen attempts land it on every phase.
  task automatic clear_while_issuing();
    int first;
    int taken;
    step_name = "CTRL.CLEAR while groups issue";
    first = commands.size();
    add_load(256, 0);
    call_service(SERVICE_PLAY, first);
    for (int delay = 0; delay < 16; delay++) begin
      first = commands.size();
      add_run(32, 2, 0);
      taken = act_taken;
      call_service(SERVICE_LAUNCH, first);
      while (act_taken < taken + 8 * 32 + 16) begin
        @(posedge clk);
      end
      repeat (delay) @(posedge reg_clk);
      weights_locked = 1'b0;
      register_write_raw(ADDR_CTRL, 32'h2);
      act_allowed = 0;
      engine_running = 1'b0;
      act_flush = 1'b1;
      expect_queue.delete();
      expect_run.delete();
      expect_block.delete();
      expect_beat.delete();
      wait_cycles(40);
      register_expect(ADDR_STATUS, 32'h2, 32'h7, "STATUS after CLEAR in the first block");
      register_expect(ADDR_BLOCKS_DONE, 0, 32'hFFFF, "BLOCKS_DONE after CLEAR in the first block");
    end
    progress("16 sparse runs cleared while their first block issues, no result beat after them");
  endtask

  task automatic pick_busy_cycle(bit want_result, int limit);
    int waited;
    waited = 0;
    while (1) begin
      @(posedge clk);
      #(0.3);
      if (act_valid && act_ready && (!want_result || (res_valid && res_ready))) begin
        return;
      end
      waited++;
      if (waited > limit) begin
        give_up("no cycle with both ports busy");
      end
    end
  endtask

  // Wait for a clk cycle in which some data port transfers a beat.
  task automatic pick_transfer_cycle(int limit);
    int waited;
    waited = 0;
    while (1) begin
      @(posedge clk);
      #(0.3);
      if ((act_valid && act_ready) || (wgt_valid && wgt_ready) || (res_valid && res_ready)) begin
        return;
      end
      waited++;
      if (waited > limit) begin
        give_up("no cycle with a beat transferred");
      end
    end
  endtask

  // Wait for a clk cycle in which a weight beat is offered and wgt_ready is high.
  task automatic pick_weight_cycle(int limit);
    int waited;
    waited = 0;
    while (1) begin
      @(posedge clk);
      #(0.3);
      if (wgt_valid && wgt_ready) begin
        return;
      end
      waited++;
      if (waited > limit) begin
        give_up("no cycle with a weight beat offered and wgt_ready high");
      end
    end
  endtask

  // Queue a load of the weight store from word 0 and return its command index.
  task automatic queue_load(int channels, output int load);
    int first;
    first = commands.size();
    add_load(channels, 0);
    load = first + 1;
    register_write(ADDR_WGT_BASE, 0);
    for (int beat = 0; beat < commands[load].value; beat++) begin
      wgt_queue.push_back(weight_pool[commands[load].first + beat]);
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int first;
    int load;
    int taken;
    bit aborted;
    bit ready_seen;

    // rst_n in the middle of a weight load
    step_name = "rst_n during a weight load";
    first = commands.size();
    add_load(256, 0);
    load = first + 1;
    for (int beat = 0; beat < 1024; beat++) begin
      wgt_queue.push_back(weight_pool[commands[load].first + beat]);
    end
    while (wgt_taken < 300) begin
      @(posedge clk);
    end
    pick_weight_cycle(100);
    rst_n = 1'b0;
    fork
      begin
        #(40.0);
        register_read(ADDR_GROUPS, value);
      end
      begin
        wait_cycles(100);
        wgt_flush = 1'b1;
        act_queue.push_back(64'h1);
        act_queue_run.push_back(0);
        wait_cycles(2);
        @(posedge clk);
        #(0.41);
        rst_n = 1'b1;
        for (int beat = 0; beat < 1024; beat++) begin
          wgt_queue.push_back(weight_pool[commands[load].first + beat]);
        end

        // wgt_ready by the fourth rising edge after the release
        ready_seen = 1'b0;
        repeat (4) begin
          @(posedge clk);
          #(0.5);
          ready_seen |= wgt_ready;
        end
        checks++;
        if (!ready_seen) begin
          fail("wgt_ready still low after the fourth clk edge after rst_n rose");
        end
      end
    join
    expect_equal(value[5:0], 32, "GROUPS read across the end of rst_n");
    wait_weights_taken(6000);
    act_flush = 1'b1;
    wait_cycles(2);
    progress("rst_n in a weight load: ports low, load from the first cycle after it taken");

    // rst_n with activations and results moving
    step_name = "rst_n during a run";
    first = commands.size();
    add_run(32, 6, 50);
    call_service(SERVICE_LAUNCH, first);
    while (res_taken < 150) begin
      @(posedge clk);
    end
    pick_busy_cycle(1'b1, 3000);
    rst_n = 1'b0;
    wait_cycles(20);
    act_flush = 1'b1;
    expect_queue.delete();
    expect_run.delete();
    expect_block.delete();
    expect_beat.delete();
    wait_cycles(2);
    act_queue.push_back(64'h0101_0101_0101_0101);
    act_queue_run.push_back(0);
    @(posedge clk);
    #(0.53);
    rst_n = 1'b1;
    fork
      register_write(ADDR_GROUPS, 5);
      wait_cycles(200);
    join
    act_flush = 1'b1;
    wait_cycles(2);
    register_expect(ADDR_GROUPS, 5, 32'h3F, "GROUPS written in the first reg_clk cycle after rst_n");
    register_expect(ADDR_STATUS, 32'h2, 32'h1F, "STATUS after rst_n");
    first = commands.size();
    add_load(256, 0);
    add_run(4, 2, 60);
    call_service(SERVICE_PLAY, first);
    progress("rst_n in a run: ports low at once, no activation taken before CTRL.RUN, next run correct");

    // rst_n with a register write waiting for its acknowledge
    step_name = "rst_n during a register write";
    fork
      register_access(1'b1, ADDR_GROUPS, 9, value, aborted);
      begin
        wait (reg_req === 1'b1);
        @(posedge clk);
        #(0.3);
        if (reg_ack) begin
          give_up("reg_ack already high when rst_n falls");
        end
        rst_n = 1'b0;
        wait_cycles(12);
        @(posedge clk);
        #(0.47);
        rst_n = 1'b1;
      end
    join
    expect_equal(aborted, 0, "register write over rst_n cut");
    register_read(ADDR_GROUPS, value);
    checks++;
    if (value[5:0] != 9 && value[5:0] != 32) begin
      fail($sformatf("GROUPS reads %0d after a write over rst_n, expected 9 or 32", value[5:0]));
    end
    register_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write over rst_n");
    progress("rst_n with a register write pending: write acknowledged after the reset");

    // reg_rst_n with a read in flight and the core busy
    step_name = "reg_rst_n during a run";
    first = commands.size();
    add_run(32, 2, 50);
    call_service(SERVICE_LAUNCH, first);
    while (res_taken < 60) begin
      @(posedge clk);
    end
    fork
      register_access(1'b0, ADDR_STATUS, '0, value, aborted);
      begin
        @(posedge reg_clk);
        #(REG_PERIOD * 0.25 + REG_PERIOD * 1.43);
        pick_transfer_cycle(4);
        if (!reg_req) begin
          give_up("register read over before reg_rst_n falls");
        end
        reg_rst_n = 1'b0;
      end
    join
    repeat (6) @(posedge reg_clk);
    #(1.77);
    reg_rst_n = 1'b1;
    register_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after reg_rst_n");
    register_expect(ADDR_GROUPS, 32, 32'h3F, "GROUPS kept over reg_rst_n");
    call_service(SERVICE_FINISH, first);
    progress("reg_rst_n: run unaffected, access from the first reg_clk cycle after it");

    // reg_rst_n in the middle of a weight load
    step_name = "reg_rst_n during a weight load";
    queue_load(64, load);
    while (wgt_queue.size() > 128) begin
      @(posedge clk);
    end
    pick_weight_cycle(100);
    taken = wgt_taken;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    checks++;
    if (wgt_taken == taken) begin
      fail("no weight beat taken while reg_rst_n is asserted");
    end
    #(2.9);
    reg_rst_n = 1'b1;
    register_expect(ADDR_WGT_BASE, 0, 32'hFF, "WGT_BASE in the first cycle after reg_rst_n");
    wait_weights_taken(2000);
    first = commands.size();
    add_run(8, 2, 50);
    call_service(SERVICE_PLAY, first);
    progress("reg_rst_n in a weight load: no beat lost, run on the loaded weights correct");

    // trst_n during a weight load, with a register read in flight
    step_name = "trst_n during a weight load";
    queue_load(64, load);
    while (wgt_queue.size() > 128) begin
      @(posedge clk);
    end
    tck = 1'b0;
    fork
      register_access(1'b0, ADDR_ID, '0, value, aborted);
      begin
        wait (reg_req === 1'b1);
        pick_weight_cycle(100);
        taken = wgt_taken;
        trst_n = 1'b0;
        #(31.7);
        checks++;
        if (wgt_taken == taken) begin
          fail("no weight beat taken while trst_n is asserted");
        end
        trst_n = 1'b1;
        tap_in_reset = 1'b1;
      end
    join
    expect_equal(aborted, 0, "register read over trst_n cut");
    expect_equal(value, ID_VALUE, "ID read over trst_n");
    register_expect(ADDR_GROUPS, 8, 32'h3F, "GROUPS after trst_n");
    #(4.1);
    tap_expect_idcode("IDCODE from the first tck edge after trst_n in a weight load");
    wait_weights_taken(2000);
    first = commands.size();
    add_run(8, 2, 50);
    call_service(SERVICE_PLAY, first);
    progress("trst_n in a weight load: register read and load unaffected, run correct");

    // trst_n in the middle of a scan, with activations and results moving
    step_name = "trst_n during a run";
    first = commands.size();
    add_run(32, 6, 50);
    call_service(SERVICE_LAUNCH, first);
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 3; index++) begin
      tap_move(1'b0);
    end
    tck = 1'b0;
    while (res_taken < 150) begin
      @(posedge clk);
    end
    pick_busy_cycle(1'b1, 3000);
    trst_n = 1'b0;
    #(31.1);
    trst_n = 1'b1;
    tap_in_reset = 1'b1;
    #(4.1);
    tap_expect_idcode("IDCODE from the first tck edge after trst_n");
    call_service(SERVICE_FINISH, first);
    progress("trst_n: run unaffected, TAP back in IDCODE from the first edge");

    // rst_n right after two weight beats, then a run without a reload
    step_name = "rst_n after two weight beats";
    queue_load(64, load);
    while (wgt_queue.size() > 128) begin
      @(posedge clk);
    end
    pick_weight_cycle(100);
    taken = wgt_taken;
    @(posedge clk);
    #(0.3);
    if (!(wgt_valid && wgt_ready)) begin
      give_up("no second weight beat offered with wgt_ready high");
    end
    @(posedge clk);
    #(0.3);
    rst_n = 1'b0;
    wgt_flush = 1'b1;
    wait_cycles(5);
    #(0.44);
    rst_n = 1'b1;
    expect_equal(wgt_taken - taken, 2, "weight beats taken at the two edges before rst_n");
    first = commands.size();
    add_run(32, 1, 50);
    call_service(SERVICE_PLAY, first);
    progress("rst_n one edge after two weight beats: both beats in the store, run correct");
  endtask

  // Take the TAP from Run-Test/Idle into a scan
  task automatic tap_enter_scan(int which, output string name);
    case (which)
      0: begin
        name = "Shift-DR with IDCODE";
        tap_instruction(IR_IDCODE);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
      end
      1: begin
        name = "Capture-DR with BYPASS";
        tap_instruction(IR_BYPASS);
        tap_move(1'b1);
        tap_move(1'b0);
      end
      2: begin
        name = "Pause-DR with MODE";
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
      3: begin
        name = "Capture-IR";
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
      end
      4: begin
        name = "Shift-IR";
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
      end
      default: begin
        name = "Pause-IR";
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    endcase
  endtask

  task automatic test_tap();
    logic [63:0] value;
    logic [3:0] captured;
    bit unused;
    int first;
    string scan_name;

    // TMS from the first tck edge after trst_n
    step_name = "first edge after trst_n";
    tap_expect_idcode("IDCODE after power-up");
    progress("IDCODE read from the first tck edge");

    // pulse trst_n with tck stopped and clock the TAP during it
    tck = 1'b0;
    #13.7;
    trst_n = 1'b0;
    for (int index = 0; index < 6; index++) begin
      tap_step(index % 2, 1'b1, unused);
    end
    tap_park();
    trst_n = 1'b1;
    tap_in_reset = 1'b1;
    #4.4;
    tap_expect_idcode("IDCODE after trst_n with tck running in reset");

    // shift each instruction's data register
    step_name = "instructions";
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("IDCODE by instruction");
    tap_instruction(IR_BYPASS);
    tap_shift_dr(9, 64'h0A5, value);
    expect_equal(value[8:0], {8'hA5, 1'b0}, "BYPASS shift");
    tap_instruction(4'b0111);
    tap_shift_dr(9, 64'h05A, value);
    expect_equal(value[8:0], {8'h5A, 1'b0}, "unused instruction 0111 as BYPASS");
    tap_instruction(4'b0000);
    tap_shift_dr(5, 64'h1B, value);
    expect_equal(value[4:0], {4'hB, 1'b0}, "unused instruction 0000 as BYPASS");
    tap_shift_ir_paused(IR_IDCODE, captured);
    expect_equal(captured[1:0], 2'b01, "Capture-IR through Pause-IR");
    tap_shift_dr_paused(32, 13, 64'h0, value);
    expect_equal(value[31:0], IDCODE_VALUE, "IDCODE through Pause-DR");
    tap_instruction(IR_BYPASS);
    tap_shift_dr_paused(9, 4, 64'h0C3, value);
    expect_equal(value[8:0], {8'hC3, 1'b0}, "BYPASS through Pause-DR");
    tap_reset_by_tms();
    tap_expect_idcode("IDCODE after five TMS ones");

    // leave Select-IR-Scan for Test-Logic-Reset
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_park();
    tap_expect_idcode("IDCODE after Select-IR-Scan to Test-Logic-Reset");
    progress("IDCODE, BYPASS and Test-Logic-Reset checked");

    // switch MODE and watch STATUS.BIST and the ports
    step_name = "MODE";
    set_mode(2'b01);
    wait_cycles(30);
    ports_blocked = 1'b1;
    status_expect(STATUS_BIST, 1'b1, "BIST in BIST mode");
    for (int beat = 0; beat < 4; beat++) begin
      wgt_queue.push_back(128'h1);
    end
    expect_idle_ports(200, "weight beats taken in BIST mode");
    wgt_flush = 1'b1;
    wait_cycles(2);
    ports_blocked = 1'b0;
    set_mode(2'b00);
    wait_cycles(30);
    status_expect(STATUS_BIST, 1'b0, "BIST after MODE = functional");
    set_mode(2'b11);
    wait_cycles(30);
    status_expect(STATUS_BIST, 1'b0, "BIST with MODE = 11");
    set_mode(2'b01);
    wait_cycles(30);
    status_expect(STATUS_BIST, 1'b1, "BIST in BIST mode again");
    tap_pulse_trst(20.3);
    wait_cycles(30);
    status_expect(STATUS_BIST, 1'b0, "BIST after trst_n");
    progress("MODE checked, trst_n returns it to functional");

    // leave BIST mode from inside each scan by five tms edges, tck stopped low after the fifth
    step_name = "weights for the runs after five tms edges";
    first = commands.size();
    add_load(8, 0);
    call_service(SERVICE_PLAY, first);
    for (int which = 0; which < 6; which++) begin
      step_name = "MODE = BIST before five tms edges";
      set_mode(2'b01);
      wait_cycles(30);
      ports_blocked = 1'b1;
      tap_enter_scan(which, scan_name);
      step_name = $sformatf("five tms edges from %s", scan_name);
      repeat (4) tap_move(1'b1);
      ports_blocked = 1'b0;
      tap_move(1'b1);
      tap_park();
      wait_cycles(30);
      expect_equal(wgt_ready, 1, "wgt_ready with tck stopped after the fifth edge");
      register_expect(ADDR_STATUS, 32'h02, 32'h1F, "STATUS with tck stopped after the fifth edge");
      first = commands.size();
      add_run(1, 1, 50);
      call_service(SERVICE_PLAY, first);
      tap_in_reset = 1'b1;
      tap_expect_idcode($sformatf("IDCODE after five tms edges from %s", scan_name));
      progress($sformatf("five tms edges from %s: engine released, run taken, IDCODE selected", scan_name));
    end

    // run after the MODE changes
    step_name = "run after MODE changes";
    first = commands.size();
    add_load(64, 0);
    add_run(8, 2, 50);
    call_service(SERVICE_PLAY, first);
  endtask

  // Shift a MODE value and stop in Update-DR, so that tap_update sets it at a chosen time.
  task automatic set_mode_pending(logic [1:0] mode);
    bit unused;
    tap_instruction(IR_MODE);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 2; index++) begin
      tap_step(index == 1, mode[index], unused);
    end
    tap_move(1'b1);
    tap_park();
    tms = 1'b0;
  endtask

  task automatic tap_update();
    tck = 1'b1;
    #10;
    tap_park();
  endtask

  task automatic bist_enter();
    set_mode(2'b01);
    wait_cycles(30);
    ports_blocked = 1'b1;
  endtask

  task automatic bist_leave();
    ports_blocked = 1'b0;
    set_mode(2'b00);
    wait_cycles(30);
  endtask

  task automatic test_bist();
    logic [15:0] status;
    int first;
    int transfers;
    int taken;
    longint withdraw_cycle;

    // load weights, then lose them to BIST
    first = commands.size();
    add_load(64, 0);
    add_run(8, 1, 50);
    call_service(SERVICE_PLAY, first);

    // enter BIST in the middle of a run, with a result beat held, activations still taken and weight beats
    // waiting, the MODE update shifted in beforehand
    step_name = "BIST entry during a run";
    taken = res_taken;
    first = commands.size();
    add_run(8, 24, 50);
    call_service(SERVICE_LAUNCH, first);
    while (res_taken < taken + 40) begin
      @(posedge clk);
    end
    for (int beat = 0; beat < 4; beat++) begin
      wgt_queue.push_back(128'h1);
    end
    set_mode_pending(2'b01);
    pick_busy_cycle(1'b1, 20000);
    res_hold = 1'b1;
    if (!res_valid || !act_valid || !wgt_valid) begin
      give_up("no result beat presented or no beat waiting before MODE = BIST");
    end
    mode_changing = 1'b1;
    act_last_cycle = -1;
    withdraw_cycle = -1;
    watch_on = 1'b1;
    fork
      tap_update();
      begin
        @(posedge clk);
        #(clk_period * 0.5);
        while (res_valid) begin
          @(posedge clk);
          #(clk_period * 0.5);
        end
        withdraw_cycle = cycle;
      end
    join
    checks++;
    if (expect_queue.size() == 0 || act_queue.size() == 0) begin
      fail("run over before MODE = BIST took effect");
    end
    wait_cycles(30);
    watch_on = 1'b0;

    // The hold withdraws the held beat at one edge, and act_ready falls at that edge too.
    checks++;
    if (act_last_cycle >= withdraw_cycle) begin
      fail($sformatf("an activation beat taken %0d cycles after the edge that withdrew the result beat",
                     act_last_cycle + 1 - withdraw_cycle));
    end
    ports_blocked = 1'b1;
    act_flush = 1'b1;
    wgt_flush = 1'b1;
    expect_queue.delete();
    expect_run.delete();
    expect_block.delete();
    expect_beat.delete();
    act_allowed = 0;
    weights_locked = 1'b0;
    engine_running = 1'b0;
    wait_cycles(2);
    mode_changing = 1'b0;
    res_hold = 1'b0;
    for (int beat = 0; beat < 4; beat++) begin
      wgt_queue.push_back(128'h1);
    end
    act_queue.push_back(64'h1);
    act_queue_run.push_back(0);
    expect_idle_ports(100, "port transfers after MODE = BIST in a run");
    act_flush = 1'b1;
    wgt_flush = 1'b1;
    register_expect(ADDR_STATUS, 32'h12, 32'h17, "STATUS after MODE = BIST in a run");
    register_expect(ADDR_BLOCKS_DONE, 0, 32'hFFFF, "BLOCKS_DONE after MODE = BIST in a run");
    progress($sformatf("BIST entry in a run: last activation beat %0d edges before the result beat was withdrawn, run ended without DONE",
                       withdraw_cycle - act_last_cycle - 1));

    // run a clean BIST with both ports offered
    step_name = "BIST pass";
    bist_enter();
    transfers = act_taken + wgt_taken;
    for (int beat = 0; beat < 4; beat++) begin
      wgt_queue.push_back(128'h1);
    end
    act_queue.push_back(64'h1);
    act_queue_run.push_back(0);
    bist_control(2'b01);
    bist_status(status);
    expect_equal(status[15], 1, "MBIST_STATUS.RUNNING after START");

    // March C- takes 10 operations per word, so 2560 cycles of the 256-word memories must pass before DONE.
    #1300;
    bist_status(status);
    expect_equal(status[15:14], 2'b10, "MBIST_STATUS running, not done, 2.2 us after START");
    bist_wait_done(status);
    expect_equal(status[15:13], 3'b011, "MBIST_STATUS running, done, pass");
    expect_equal(act_taken + wgt_taken, transfers, "port transfers in BIST mode");
    act_flush = 1'b1;
    wgt_flush = 1'b1;
    progress($sformatf("BIST passed, status 0x%04h", status));

    // reset the TAP after the finished test, with a START request line high
    step_name = "trst_n after a finished BIST";
    ports_blocked = 1'b0;
    tap_pulse_trst(21.7);
    wait_cycles(30);
    status_expect(STATUS_BIST, 1'b0, "BIST after trst_n");
    bist_status(status);
    expect_equal(status, 16'h6000, "MBIST_STATUS after trst_n with the test finished");
    bist_enter();
    progress($sformatf("finished BIST kept through trst_n, status 0x%04h", status));

    // stop BIST by ABORT, by MODE and by trst_n
    step_name = "BIST abort";
    bist_control(2'b01);
    #500;
    bist_control(2'b10);
    bist_status(status);
    expect_equal(status[15], 0, "MBIST_STATUS.RUNNING after ABORT");
    progress($sformatf("BIST aborted by ABORT, status 0x%04h", status));

    bist_control(2'b01);
    #500;
    bist_status(status);
    expect_equal(status[15], 1, "MBIST_STATUS.RUNNING after a second START");
    bist_leave();
    bist_status(status);
    expect_equal(status[15], 0, "MBIST_STATUS.RUNNING after MODE = functional");
    progress($sformatf("BIST stopped by leaving BIST mode, status 0x%04h", status));

    bist_enter();
    bist_control(2'b01);
    #500;
    ports_blocked = 1'b0;
    tap_pulse_trst(25.0);
    wait_cycles(30);
    bist_status(status);
    expect_equal(status[15:14], 2'b00, "MBIST_STATUS.RUNNING and DONE after trst_n in a test");
    status_expect(STATUS_BIST, 1'b0, "BIST after trst_n");
    progress($sformatf("BIST stopped by trst_n, status 0x%04h", status));

    bist_while_issuing();
    bist_at_run_end();

    // reload the weights and run
    step_name = "run after BIST";
    first = commands.size();
    add_load(64, 0);
    add_run(8, 2, 50);
    add_run(3, 1, 100);
    call_service(SERVICE_PLAY, first);
  endtask

  // Enter BIST mode at each cycle across the start of sparse G = 4 blocks, so that the hold also comes after the
  // issue unit has loaded a group and before that group's first slice reaches the tiles. Each following run's
  // preload then shows whether the hold left the tiles' bank in use.
  task automatic bist_while_issuing();
    int first;
    int taken;
    step_name = "BIST entry while groups issue";
    first = commands.size();
    add_load(32, 0);
    call_service(SERVICE_PLAY, first);
    for (int delay = 0; delay < 24; delay++) begin
      set_mode_pending(2'b01);
      first = commands.size();
      add_run(4, 1, 0);
      taken = act_taken;
      call_service(SERVICE_LAUNCH, first);
      while (act_taken < taken + 8 * 4) begin
        @(posedge clk);
      end
      wait_cycles(delay);
      #(0.3);
      mode_changing = 1'b1;
      tap_update();
      wait_cycles(30);
      ports_blocked = 1'b1;
      act_flush = 1'b1;
      expect_queue.delete();
      expect_run.delete();
      expect_block.delete();
      expect_beat.delete();
      act_allowed = 0;
      weights_locked = 1'b0;
      engine_running = 1'b0;
      wait_cycles(2);
      mode_changing = 1'b0;
      register_expect(ADDR_STATUS, 32'h12, 32'h17, "STATUS after MODE = BIST in a G = 4 block");
      bist_leave();

      // clear the idle engine, which points the parity away from the tiles' bank once more
      register_write_raw(ADDR_CTRL, 32'h2);
    end
    progress("24 sparse G = 4 runs ended by MODE = BIST, one cycle apart");
  endtask

  // Enter BIST mode across the take of a run's last result beat, with res_ready raised a swept number of cycles
  // after the MODE update. Either the beat is taken in the run, which then ends with it and sets DONE, or the
  // hold comes first and the beat is withdrawn.
  task automatic bist_at_run_end();
    logic [31:0] status;
    int first;
    int taken;
    int ended;
    int withdrawn;
    step_name = "BIST entry at the last result beat";
    ended = 0;
    withdrawn = 0;
    for (int delay = 0; delay < 8; delay++) begin
      first = commands.size();
      add_load(8, 0);
      call_service(SERVICE_PLAY, first);
      step_name = "BIST entry at the last result beat";
      set_mode_pending(2'b01);
      first = commands.size();
      add_run(1, 1, 100);
      taken = res_taken;
      call_service(SERVICE_LAUNCH, first);

      // hold the last result beat on the port, then update MODE and raise res_ready
      while (res_taken < taken + BEATS_PER_BLOCK - 1) begin
        @(posedge clk);
      end
      res_hold = 1'b1;
      while (!res_valid) begin
        @(posedge clk);
      end
      wait_cycles(4);
      #(0.3);
      mode_changing = 1'b1;
      fork
        tap_update();
        begin
          wait_cycles(delay);
          res_hold = 1'b0;
        end
      join
      wait_cycles(30);
      ports_blocked = 1'b1;
      forget_run();
      wait_cycles(2);
      mode_changing = 1'b0;

      // check that DONE follows the port
      register_read(ADDR_STATUS, status);
      checks++;
      if (res_taken == taken + BEATS_PER_BLOCK) begin
        ended++;
        if (status[4:0] != 5'h16) begin
          fail($sformatf("res_ready raised %0d cycles after the MODE update: last beat taken, but STATUS 0x%08h, expected 0x16",
                         delay, status));
        end
      end else begin
        withdrawn++;
        if (status[4:0] != 5'h12) begin
          fail($sformatf("res_ready raised %0d cycles after the MODE update: last beat withdrawn, but STATUS 0x%08h, expected 0x12",
                         delay, status));
        end
      end
      register_write(ADDR_STATUS, 32'h4);
      bist_leave();
    end
    checks++;
    if (ended == 0 || withdrawn == 0) begin
      fail($sformatf("the sweep missed the hold: %0d runs ended with their beat, %0d beats withdrawn", ended, withdrawn));
    end
    progress($sformatf("BIST entry swept across the last result beat: %0d runs ended with it, %0d beats withdrawn", ended,
                       withdrawn));
  endtask

  task automatic bist_expect_fault(int memory, int address, int bit_index, bit value);
    logic [15:0] status;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
    fault_memory = memory;
    bist_control(2'b01);
    bist_wait_done(status);
    fault_memory = -1;
    expect_equal(status[15:13], 3'b010, $sformatf("MBIST_STATUS running, done, pass with a fault in memory %0d", memory));
    expect_equal(status[11:8], memory, "MBIST_STATUS.FAIL_MEMORY");
    expect_equal(status[7:0], address, "MBIST_STATUS.FAIL_ADDRESS");
    progress($sformatf("fault in memory %0d at 0x%02h bit %0d stuck at %0b: status 0x%04h", memory, address, bit_index, value,
                       status));
  endtask

  task automatic test_bist_fault();
    logic [15:0] status;
    int first;
    step_name = "BIST with faults";
    bist_enter();

    // plant one stuck bit in each memory in turn
    for (int memory = 0; memory < 13; memory++) begin
      if (memory == 4) begin
        bist_expect_fault(memory, 8'h2B, 27, 1'b0);
      end else begin
        bist_expect_fault(memory, (37 * memory + 11) % 256, (5 * memory + 3) % 64, memory % 2);
      end
    end
    bist_expect_fault(0, 8'h00, 0, 1'b1);
    bist_expect_fault(12, 8'hFF, 63, 1'b0);
    bist_control(2'b01);
    bist_wait_done(status);
    expect_equal(status[15:13], 3'b011, "MBIST_STATUS after the faults are gone");
    bist_leave();
    first = commands.size();
    add_load(32, 0);
    add_run(4, 1, 50);
    call_service(SERVICE_PLAY, first);
  endtask

  // Watchdog
  initial begin : watchdog
    #400000;
    give_up("watchdog: the run took over 400 us");
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    power_up();
    progress("resets released");
    case (test_name)
      "workload": test_workload();
      "sparse": test_sparse();
      "cases": test_cases();
      "random": test_random();
      "stall": test_stall();
      "registers": test_registers();
      "runs": test_runs();
      "resets": test_resets();
      "tap": test_tap();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_bench();
  end

endmodule
