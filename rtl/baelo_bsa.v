// Baelo-BSA engine top

`include "bsa_config.vh"

module baelo_bsa (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         tck,
  input  wire         trst_n,
  input  wire         tms,
  input  wire         tdi,
  output wire         tdo,
  input  wire         act_valid,
  output wire         act_ready,
  input  wire [63:0]  act_data,
  input  wire         wgt_valid,
  output wire         wgt_ready,
  input  wire [127:0] wgt_data,
  output wire         res_valid,
  input  wire         res_ready,
  output wire [95:0]  res_data,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out
);

  localparam COLS = `BSA_COLS;
  localparam WEIGHT_BITS = 8 * COLS;

  // Clocks and resets
  wire        reg_clock;
  wire        core_rst_n;
  wire        reg_side_rst_n;
  wire        core_ready;
  wire        func_rst_n;

  // Test control
  wire        test_mode;
  wire        bist_mode;
  wire [1:0]  bist_start_request;
  wire        bist_abort_toggle;
  wire        bist_hold;
  wire        bist_started;
  wire        bist_done;
  wire        bist_pass;
  wire [3:0]  bist_fail_memory;
  wire [7:0]  bist_fail_address;
  wire        test_enable;
  wire        test_write;
  wire [7:0]  test_addr;
  wire        test_data;
  wire [12:0] collar_fail;

  // Register file
  wire        access_valid;
  wire        access_write;
  wire [7:0]  access_addr;
  wire [31:0] access_wdata;
  wire [31:0] read_data;
  wire        running;
  wire        run_start;
  wire        clear;
  wire        clear_request;
  wire [5:0]  groups;
  wire [15:0] blocks;
  wire [7:0]  wgt_base;
  wire        wgt_base_write;
  wire [15:0] blocks_done;
  wire        run_end;

  // Port registers
  // The units keep their own handshake registers, which the ports copy.
  /* verilator lint_off UNUSEDSIGNAL */
  wire        act_ready_q;
  wire        wgt_ready_q;
  wire        res_valid_q;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        act_ready_next;
  wire        wgt_ready_next;
  wire        res_valid_next;
  wire        hold_next;
  reg         act_ready_port;
  reg         wgt_ready_port;
  reg         res_valid_port;

  // Loader to issue
  wire        block_loaded;
  wire        slot_release;
  /* verilator lint_off UNUSEDSIGNAL */
  wire        loader_idle;
  wire        issue_idle;
  /* verilator lint_on UNUSEDSIGNAL */

  // Store write requests
  wire        low0_write_request;
  wire [7:0]  low0_write_addr;
  wire [63:0] low0_write_data;
  wire        low0_write_grant;
  wire        low1_write_request;
  wire [7:0]  low1_write_addr;
  wire [63:0] low1_write_data;
  wire        low1_write_grant;
  wire        high0_write_request;
  wire [7:0]  high0_write_addr;
  wire [63:0] high0_write_data;
  wire        high0_write_grant;
  wire        high1_write_request;
  wire [7:0]  high1_write_addr;
  wire [63:0] high1_write_data;
  wire        high1_write_grant;
  wire        bitmap_write_request;
  wire [5:0]  bitmap_write_addr;
  wire [27:0] bitmap_write_data;
  wire        bitmap_write_grant;

  // Store SRAM ports
  wire        low0_func_enable;
  wire        low0_func_write;
  wire [7:0]  low0_func_addr;
  wire [63:0] low0_func_wdata;
  wire [63:0] low0_func_rdata;
  wire        low0_sram_enable;
  wire        low0_sram_write;
  wire [7:0]  low0_sram_addr;
  wire [63:0] low0_sram_wdata;
  wire [63:0] low0_sram_rdata;
  wire        low1_func_enable;
  wire        low1_func_write;
  wire [7:0]  low1_func_addr;
  wire [63:0] low1_func_wdata;
  wire [63:0] low1_func_rdata;
  wire        low1_sram_enable;
  wire        low1_sram_write;
  wire [7:0]  low1_sram_addr;
  wire [63:0] low1_sram_wdata;
  wire [63:0] low1_sram_rdata;
  wire        high0_func_enable;
  wire        high0_func_write;
  wire [7:0]  high0_func_addr;
  wire [63:0] high0_func_wdata;
  wire [63:0] high0_func_rdata;
  wire        high0_sram_enable;
  wire        high0_sram_write;
  wire [7:0]  high0_sram_addr;
  wire [63:0] high0_sram_wdata;
  wire [63:0] high0_sram_rdata;
  wire        high1_func_enable;
  wire        high1_func_write;
  wire [7:0]  high1_func_addr;
  wire [63:0] high1_func_wdata;
  wire [63:0] high1_func_rdata;
  wire        high1_sram_enable;
  wire        high1_sram_write;
  wire [7:0]  high1_sram_addr;
  wire [63:0] high1_sram_wdata;
  wire [63:0] high1_sram_rdata;
  wire        bitmap_func_enable;
  wire        bitmap_func_write;
  wire [5:0]  bitmap_func_addr;
  wire [27:0] bitmap_func_wdata;
  wire [27:0] bitmap_func_rdata;
  wire        bitmap_sram_enable;
  wire        bitmap_sram_write;
  wire [5:0]  bitmap_sram_addr;
  wire [27:0] bitmap_sram_wdata;
  wire [27:0] bitmap_sram_rdata;

  // Slice broadcast
  wire        issue_valid;
  wire [31:0] issue_data;
  wire [2:0]  issue_row;
  wire        issue_high;
  wire        issue_bank;
  wire        issue_first_group;
  wire        issue_last_group;
  wire        root_valid;
  wire [31:0] root_data;
  wire [2:0]  root_row;
  wire        root_high;
  wire        root_bank;
  wire        root_first_group;
  wire        root_last_group;
  wire        slc_valid;
  wire [31:0] slc_data;
  wire [2:0]  slc_row;
  wire        slc_high;
  wire        slc_bank;
  wire        slc_first_group;
  wire        slc_last_group;
  wire        read_valid;
  wire [2:0]  read_row;
  wire        read_high;
  wire        read_bank;
  wire        read_first_group;
  wire        read_last_group;

  // Weight fetch and load
  wire        fetch_start;
  wire [4:0]  fetch_group;
  wire        fetch_bank;
  wire        fetch_stop;
  wire [7:0]  store_write;
  wire [7:0]  store_addr;
  wire [127:0] store_data;
  wire [7:0]  weight_func_enable;
  wire [7:0]  weight_func_write;
  wire [63:0] weight_func_addr;
  wire [511:0] weight_func_wdata;
  wire [511:0] weight_func_rdata;
  wire [7:0]  weight_sram_enable;
  wire [7:0]  weight_sram_write;
  wire [63:0] weight_sram_addr;
  wire [511:0] weight_sram_wdata;
  wire [511:0] weight_sram_rdata;
  wire [7:0]  tile_weight_write;
  wire [7:0]  tile_weight_bank;
  wire [23:0] tile_weight_word;
  wire [8*WEIGHT_BITS-1:0] tile_weight_data;

  // Unload
  wire        unload_start;
  wire        unload_done;
  wire [7:0]  unload_shift;
  wire [191:0] unload_data;

  // Tile scan outputs, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register clock, clk in scan
  bsa_clk_mux u_reg_clk_mux (
    .clk_functional (reg_clk),
    .clk_test       (clk),
    .test_mode      (test_mode),
    .clk_out        (reg_clock)
  );

  // Reset synchronizers
  bsa_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  bsa_reset_sync u_reg_reset_sync (
    .clk        (reg_clock),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_side_rst_n)
  );

  // The core reset seen from the register clock keeps reg_ack from rising while the core is in reset.
  bsa_reset_sync u_reg_core_reset_sync (
    .clk        (reg_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_ready)
  );

  // Hold the functional units in reset during BIST
  assign func_rst_n = core_rst_n & ~bist_hold;

  // Launch each port handshake from one register
  // Each holds its unit's handshake register gated by the BIST hold, so it falls at the edge at which the
  // hold rises, one edge before the unit enters reset. act_ready also falls at the edge at which the register
  // file performs a CLEAR, with RUNNING, one edge before the loader sees the registered clear. rst_n clears
  // each at once, without the reset tree. Its release needs no synchronizer, because the units stay in reset
  // for two edges after it and hold every next value low.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_ready_port <= 1'b0;
      wgt_ready_port <= 1'b0;
      res_valid_port <= 1'b0;
    end else begin
      act_ready_port <= act_ready_next & ~hold_next & ~clear_request;
      wgt_ready_port <= wgt_ready_next & ~hold_next;
      res_valid_port <= res_valid_next & ~hold_next;
    end
  end

  assign act_ready = act_ready_port;
  assign wgt_ready = wgt_ready_port;
  assign res_valid = res_valid_port;

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

  // Test access port
  // test_mode is used without synchronizer flops. It only changes between modes, and
  // synchronizer flops on a scan chain would make it toggle during shift.
  bsa_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .bist_mode          (bist_mode),
    .test_mode          (test_mode),
    .bist_start_request (bist_start_request),
    .bist_abort_toggle  (bist_abort_toggle),
    .bist_started       (bist_started),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail_memory   (bist_fail_memory),
    .bist_fail_address  (bist_fail_address)
  );

  // Memory BIST sequencer
  bsa_mbist u_mbist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_mode          (bist_mode),
    .bist_start_request (bist_start_request),
    .bist_abort_toggle  (bist_abort_toggle),
    .bist_hold          (bist_hold),
    .hold_next          (hold_next),
    .test_enable        (test_enable),
    .test_write         (test_write),
    .test_addr          (test_addr),
    .test_data          (test_data),
    .collar_fail        (collar_fail),
    .bist_started       (bist_started),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail_memory   (bist_fail_memory),
    .bist_fail_address  (bist_fail_address)
  );

  // Activation stores
  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_low0 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (low0_func_enable),
    .func_write  (low0_func_write),
    .func_addr   (low0_func_addr),
    .func_wdata  (low0_func_wdata),
    .func_rdata  (low0_func_rdata),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[0]),
    .sram_enable (low0_sram_enable),
    .sram_write  (low0_sram_write),
    .sram_addr   (low0_sram_addr),
    .sram_wdata  (low0_sram_wdata),
    .sram_rdata  (low0_sram_rdata)
  );

  bsa_sram_256x64 u_sram_low0 (
    .clk    (clk),
    .enable (low0_sram_enable),
    .write  (low0_sram_write),
    .addr   (low0_sram_addr),
    .wdata  (low0_sram_wdata),
    .rdata  (low0_sram_rdata)
  );

  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_low1 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (low1_func_enable),
    .func_write  (low1_func_write),
    .func_addr   (low1_func_addr),
    .func_wdata  (low1_func_wdata),
    .func_rdata  (low1_func_rdata),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[1]),
    .sram_enable (low1_sram_enable),
    .sram_write  (low1_sram_write),
    .sram_addr   (low1_sram_addr),
    .sram_wdata  (low1_sram_wdata),
    .sram_rdata  (low1_sram_rdata)
  );

  bsa_sram_256x64 u_sram_low1 (
    .clk    (clk),
    .enable (low1_sram_enable),
    .write  (low1_sram_write),
    .addr   (low1_sram_addr),
    .wdata  (low1_sram_wdata),
    .rdata  (low1_sram_rdata)
  );

  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_high0 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (high0_func_enable),
    .func_write  (high0_func_write),
    .func_addr   (high0_func_addr),
    .func_wdata  (high0_func_wdata),
    .func_rdata  (high0_func_rdata),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[2]),
    .sram_enable (high0_sram_enable),
    .sram_write  (high0_sram_write),
    .sram_addr   (high0_sram_addr),
    .sram_wdata  (high0_sram_wdata),
    .sram_rdata  (high0_sram_rdata)
  );

  bsa_sram_256x64 u_sram_high0 (
    .clk    (clk),
    .enable (high0_sram_enable),
    .write  (high0_sram_write),
    .addr   (high0_sram_addr),
    .wdata  (high0_sram_wdata),
    .rdata  (high0_sram_rdata)
  );

  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_high1 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (high1_func_enable),
    .func_write  (high1_func_write),
    .func_addr   (high1_func_addr),
    .func_wdata  (high1_func_wdata),
    .func_rdata  (high1_func_rdata),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[3]),
    .sram_enable (high1_sram_enable),
    .sram_write  (high1_sram_write),
    .sram_addr   (high1_sram_addr),
    .sram_wdata  (high1_sram_wdata),
    .sram_rdata  (high1_sram_rdata)
  );

  bsa_sram_256x64 u_sram_high1 (
    .clk    (clk),
    .enable (high1_sram_enable),
    .write  (high1_sram_write),
    .addr   (high1_sram_addr),
    .wdata  (high1_sram_wdata),
    .rdata  (high1_sram_rdata)
  );

  bsa_mbist_collar #(
    .WIDTH(28),
    .ADDR_BITS(6),
    .DEPTH(64)
  ) u_collar_bitmap (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (bitmap_func_enable),
    .func_write  (bitmap_func_write),
    .func_addr   (bitmap_func_addr),
    .func_wdata  (bitmap_func_wdata),
    .func_rdata  (bitmap_func_rdata),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[4]),
    .sram_enable (bitmap_sram_enable),
    .sram_write  (bitmap_sram_write),
    .sram_addr   (bitmap_sram_addr),
    .sram_wdata  (bitmap_sram_wdata),
    .sram_rdata  (bitmap_sram_rdata)
  );

  bsa_sram_64x28 u_sram_bitmap (
    .clk    (clk),
    .enable (bitmap_sram_enable),
    .write  (bitmap_sram_write),
    .addr   (bitmap_sram_addr),
    .wdata  (bitmap_sram_wdata),
    .rdata  (bitmap_sram_rdata)
  );

  // Activation loader
  bsa_loader u_loader (
    .clk                  (clk),
    .rst_n                (func_rst_n),
    .run_start            (run_start),
    .clear                (clear),
    .groups               (groups),
    .blocks               (blocks),
    .act_valid            (act_valid),
    .act_data             (act_data),
    .act_ready            (act_ready_q),
    .act_ready_next       (act_ready_next),
    .low0_write_request   (low0_write_request),
    .low0_write_addr      (low0_write_addr),
    .low0_write_data      (low0_write_data),
    .low0_write_grant     (low0_write_grant),
    .low1_write_request   (low1_write_request),
    .low1_write_addr      (low1_write_addr),
    .low1_write_data      (low1_write_data),
    .low1_write_grant     (low1_write_grant),
    .high0_write_request  (high0_write_request),
    .high0_write_addr     (high0_write_addr),
    .high0_write_data     (high0_write_data),
    .high0_write_grant    (high0_write_grant),
    .high1_write_request  (high1_write_request),
    .high1_write_addr     (high1_write_addr),
    .high1_write_data     (high1_write_data),
    .high1_write_grant    (high1_write_grant),
    .bitmap_write_request (bitmap_write_request),
    .bitmap_write_addr    (bitmap_write_addr),
    .bitmap_write_data    (bitmap_write_data),
    .bitmap_write_grant   (bitmap_write_grant),
    .block_loaded         (block_loaded),
    .slot_release         (slot_release),
    .loader_idle          (loader_idle)
  );

  // Slice issue
  bsa_issue u_issue (
    .clk                  (clk),
    .rst_n                (func_rst_n),
    .core_rst_n           (core_rst_n),
    .run_start            (run_start),
    .clear                (clear),
    .groups               (groups),
    .block_loaded         (block_loaded),
    .slot_release         (slot_release),
    .low0_write_request   (low0_write_request),
    .low0_write_addr      (low0_write_addr),
    .low0_write_data      (low0_write_data),
    .low0_write_grant     (low0_write_grant),
    .low1_write_request   (low1_write_request),
    .low1_write_addr      (low1_write_addr),
    .low1_write_data      (low1_write_data),
    .low1_write_grant     (low1_write_grant),
    .high0_write_request  (high0_write_request),
    .high0_write_addr     (high0_write_addr),
    .high0_write_data     (high0_write_data),
    .high0_write_grant    (high0_write_grant),
    .high1_write_request  (high1_write_request),
    .high1_write_addr     (high1_write_addr),
    .high1_write_data     (high1_write_data),
    .high1_write_grant    (high1_write_grant),
    .bitmap_write_request (bitmap_write_request),
    .bitmap_write_addr    (bitmap_write_addr),
    .bitmap_write_data    (bitmap_write_data),
    .bitmap_write_grant   (bitmap_write_grant),
    .low0_enable          (low0_func_enable),
    .low0_write           (low0_func_write),
    .low0_addr            (low0_func_addr),
    .low0_wdata           (low0_func_wdata),
    .low0_rdata           (low0_func_rdata),
    .low1_enable          (low1_func_enable),
    .low1_write           (low1_func_write),
    .low1_addr            (low1_func_addr),
    .low1_wdata           (low1_func_wdata),
    .low1_rdata           (low1_func_rdata),
    .high0_enable         (high0_func_enable),
    .high0_write          (high0_func_write),
    .high0_addr           (high0_func_addr),
    .high0_wdata          (high0_func_wdata),
    .high0_rdata          (high0_func_rdata),
    .high1_enable         (high1_func_enable),
    .high1_write          (high1_func_write),
    .high1_addr           (high1_func_addr),
    .high1_wdata          (high1_func_wdata),
    .high1_rdata          (high1_func_rdata),
    .bitmap_enable        (bitmap_func_enable),
    .bitmap_write         (bitmap_func_write),
    .bitmap_addr          (bitmap_func_addr),
    .bitmap_wdata         (bitmap_func_wdata),
    .bitmap_rdata         (bitmap_func_rdata),
    .slc_valid            (issue_valid),
    .slc_data             (issue_data),
    .slc_row              (issue_row),
    .slc_high             (issue_high),
    .slc_bank             (issue_bank),
    .slc_first_group      (issue_first_group),
    .slc_last_group       (issue_last_group),
    .read_valid           (read_valid),
    .read_row             (read_row),
    .read_high            (read_high),
    .read_bank            (read_bank),
    .read_first_group     (read_first_group),
    .read_last_group      (read_last_group),
    .fetch_start          (fetch_start),
    .fetch_group          (fetch_group),
    .fetch_bank           (fetch_bank),
    .fetch_stop           (fetch_stop),
    .unload_start         (unload_start),
    .unload_done          (unload_done),
    .issue_idle           (issue_idle)
  );

  // Broadcast root, south centre
  bsa_broadcast_stage u_broadcast_root (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .in_valid        (issue_valid),
    .in_data         (issue_data),
    .in_row          (issue_row),
    .in_high         (issue_high),
    .in_bank         (issue_bank),
    .in_first_group  (issue_first_group),
    .in_last_group   (issue_last_group),
    .out_valid       (root_valid),
    .out_data        (root_data),
    .out_row         (root_row),
    .out_high        (root_high),
    .out_bank        (root_bank),
    .out_first_group (root_first_group),
    .out_last_group  (root_last_group)
  );

  // Broadcast spine, middle channel
  bsa_broadcast_stage u_broadcast_spine (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .in_valid        (root_valid),
    .in_data         (root_data),
    .in_row          (root_row),
    .in_high         (root_high),
    .in_bank         (root_bank),
    .in_first_group  (root_first_group),
    .in_last_group   (root_last_group),
    .out_valid       (slc_valid),
    .out_data        (slc_data),
    .out_row         (slc_row),
    .out_high        (slc_high),
    .out_bank        (slc_bank),
    .out_first_group (slc_first_group),
    .out_last_group  (slc_last_group)
  );

  // Slice latency assertions
  bsa_slice_latency_check u_slice_latency_check (
    .clk              (clk),
    .rst_n            (func_rst_n),
    .read_valid       (read_valid),
    .read_row         (read_row),
    .read_high        (read_high),
    .read_bank        (read_bank),
    .read_first_group (read_first_group),
    .read_last_group  (read_last_group),
    .issue_valid      (issue_valid),
    .issue_data       (issue_data),
    .tile_valid       (slc_valid),
    .tile_data        (slc_data),
    .tile_row         (slc_row),
    .tile_high        (slc_high),
    .tile_bank        (slc_bank),
    .tile_first_group (slc_first_group),
    .tile_last_group  (slc_last_group)
  );

  // Weight load port
  bsa_wgt_port u_wgt_port (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .idle           (~running),
    .run_start      (run_start),
    .wgt_base_write (wgt_base_write),
    .wgt_base       (wgt_base),
    .wgt_valid      (wgt_valid),
    .wgt_ready      (wgt_ready_q),
    .wgt_ready_next (wgt_ready_next),
    .wgt_data       (wgt_data),
    .store_write    (store_write),
    .store_addr     (store_addr),
    .store_data     (store_data)
  );

  // Tile 0 weight fetch and store
  bsa_wgt_fetch u_weight_fetch0 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .fetch_start  (fetch_start),
    .fetch_group  (fetch_group),
    .fetch_bank   (fetch_bank),
    .fetch_stop   (fetch_stop),
    .load_write   (store_write[0]),
    .load_addr    (store_addr),
    .load_data    (store_data[63:0]),
    .sram_enable  (weight_func_enable[0]),
    .sram_write   (weight_func_write[0]),
    .sram_addr    (weight_func_addr[7:0]),
    .sram_wdata   (weight_func_wdata[63:0]),
    .sram_rdata   (weight_func_rdata[63:0]),
    .weight_write (tile_weight_write[0]),
    .weight_bank  (tile_weight_bank[0]),
    .weight_word  (tile_weight_word[2:0]),
    .weight_data  (tile_weight_data[0*WEIGHT_BITS +: WEIGHT_BITS])
  );

  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_weight0 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (weight_func_enable[0]),
    .func_write  (weight_func_write[0]),
    .func_addr   (weight_func_addr[7:0]),
    .func_wdata  (weight_func_wdata[63:0]),
    .func_rdata  (weight_func_rdata[63:0]),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[5]),
    .sram_enable (weight_sram_enable[0]),
    .sram_write  (weight_sram_write[0]),
    .sram_addr   (weight_sram_addr[7:0]),
    .sram_wdata  (weight_sram_wdata[63:0]),
    .sram_rdata  (weight_sram_rdata[63:0])
  );

  bsa_sram_256x64 u_sram_weight0 (
    .clk    (clk),
    .enable (weight_sram_enable[0]),
    .write  (weight_sram_write[0]),
    .addr   (weight_sram_addr[7:0]),
    .wdata  (weight_sram_wdata[63:0]),
    .rdata  (weight_sram_rdata[63:0])
  );

  // Tile 1 weight fetch and store
  bsa_wgt_fetch u_weight_fetch1 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .fetch_start  (fetch_start),
    .fetch_group  (fetch_group),
    .fetch_bank   (fetch_bank),
    .fetch_stop   (fetch_stop),
    .load_write   (store_write[1]),
    .load_addr    (store_addr),
    .load_data    (store_data[127:64]),
    .sram_enable  (weight_func_enable[1]),
    .sram_write   (weight_func_write[1]),
    .sram_addr    (weight_func_addr[15:8]),
    .sram_wdata   (weight_func_wdata[127:64]),
    .sram_rdata   (weight_func_rdata[127:64]),
    .weight_write (tile_weight_write[1]),
    .weight_bank  (tile_weight_bank[1]),
    .weight_word  (tile_weight_word[5:3]),
    .weight_data  (tile_weight_data[1*WEIGHT_BITS +: WEIGHT_BITS])
  );

  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_weight1 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (weight_func_enable[1]),
    .func_write  (weight_func_write[1]),
    .func_addr   (weight_func_addr[15:8]),
    .func_wdata  (weight_func_wdata[127:64]),
    .func_rdata  (weight_func_rdata[127:64]),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[6]),
    .sram_enable (weight_sram_enable[1]),
    .sram_write  (weight_sram_write[1]),
    .sram_addr   (weight_sram_addr[15:8]),
    .sram_wdata  (weight_sram_wdata[127:64]),
    .sram_rdata  (weight_sram_rdata[127:64])
  );

  bsa_sram_256x64 u_sram_weight1 (
    .clk    (clk),
    .enable (weight_sram_enable[1]),
    .write  (weight_sram_write[1]),
    .addr   (weight_sram_addr[15:8]),
    .wdata  (weight_sram_wdata[127:64]),
    .rdata  (weight_sram_rdata[127:64])
  );

  // Tile 2 weight fetch and store
  bsa_wgt_fetch u_weight_fetch2 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .fetch_start  (fetch_start),
    .fetch_group  (fetch_group),
    .fetch_bank   (fetch_bank),
    .fetch_stop   (fetch_stop),
    .load_write   (store_write[2]),
    .load_addr    (store_addr),
    .load_data    (store_data[63:0]),
    .sram_enable  (weight_func_enable[2]),
    .sram_write   (weight_func_write[2]),
    .sram_addr    (weight_func_addr[23:16]),
    .sram_wdata   (weight_func_wdata[191:128]),
    .sram_rdata   (weight_func_rdata[191:128]),
    .weight_write (tile_weight_write[2]),
    .weight_bank  (tile_weight_bank[2]),
    .weight_word  (tile_weight_word[8:6]),
    .weight_data  (tile_weight_data[2*WEIGHT_BITS +: WEIGHT_BITS])
  );

  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_weight2 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (weight_func_enable[2]),
    .func_write  (weight_func_write[2]),
    .func_addr   (weight_func_addr[23:16]),
    .func_wdata  (weight_func_wdata[191:128]),
    .func_rdata  (weight_func_rdata[191:128]),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[7]),
    .sram_enable (weight_sram_enable[2]),
    .sram_write  (weight_sram_write[2]),
    .sram_addr   (weight_sram_addr[23:16]),
    .sram_wdata  (weight_sram_wdata[191:128]),
    .sram_rdata  (weight_sram_rdata[191:128])
  );

  bsa_sram_256x64 u_sram_weight2 (
    .clk    (clk),
    .enable (weight_sram_enable[2]),
    .write  (weight_sram_write[2]),
    .addr   (weight_sram_addr[23:16]),
    .wdata  (weight_sram_wdata[191:128]),
    .rdata  (weight_sram_rdata[191:128])
  );

  // Tile 3 weight fetch and store
  bsa_wgt_fetch u_weight_fetch3 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .fetch_start  (fetch_start),
    .fetch_group  (fetch_group),
    .fetch_bank   (fetch_bank),
    .fetch_stop   (fetch_stop),
    .load_write   (store_write[3]),
    .load_addr    (store_addr),
    .load_data    (store_data[127:64]),
    .sram_enable  (weight_func_enable[3]),
    .sram_write   (weight_func_write[3]),
    .sram_addr    (weight_func_addr[31:24]),
    .sram_wdata   (weight_func_wdata[255:192]),
    .sram_rdata   (weight_func_rdata[255:192]),
    .weight_write (tile_weight_write[3]),
    .weight_bank  (tile_weight_bank[3]),
    .weight_word  (tile_weight_word[11:9]),
    .weight_data  (tile_weight_data[3*WEIGHT_BITS +: WEIGHT_BITS])
  );

  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_weight3 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (weight_func_enable[3]),
    .func_write  (weight_func_write[3]),
    .func_addr   (weight_func_addr[31:24]),
    .func_wdata  (weight_func_wdata[255:192]),
    .func_rdata  (weight_func_rdata[255:192]),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[8]),
    .sram_enable (weight_sram_enable[3]),
    .sram_write  (weight_sram_write[3]),
    .sram_addr   (weight_sram_addr[31:24]),
    .sram_wdata  (weight_sram_wdata[255:192]),
    .sram_rdata  (weight_sram_rdata[255:192])
  );

  bsa_sram_256x64 u_sram_weight3 (
    .clk    (clk),
    .enable (weight_sram_enable[3]),
    .write  (weight_sram_write[3]),
    .addr   (weight_sram_addr[31:24]),
    .wdata  (weight_sram_wdata[255:192]),
    .rdata  (weight_sram_rdata[255:192])
  );

  // Tile 4 weight fetch and store
  bsa_wgt_fetch u_weight_fetch4 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .fetch_start  (fetch_start),
    .fetch_group  (fetch_group),
    .fetch_bank   (fetch_bank),
    .fetch_stop   (fetch_stop),
    .load_write   (store_write[4]),
    .load_addr    (store_addr),
    .load_data    (store_data[63:0]),
    .sram_enable  (weight_func_enable[4]),
    .sram_write   (weight_func_write[4]),
    .sram_addr    (weight_func_addr[39:32]),
    .sram_wdata   (weight_func_wdata[319:256]),
    .sram_rdata   (weight_func_rdata[319:256]),
    .weight_write (tile_weight_write[4]),
    .weight_bank  (tile_weight_bank[4]),
    .weight_word  (tile_weight_word[14:12]),
    .weight_data  (tile_weight_data[4*WEIGHT_BITS +: WEIGHT_BITS])
  );

  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_weight4 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (weight_func_enable[4]),
    .func_write  (weight_func_write[4]),
    .func_addr   (weight_func_addr[39:32]),
    .func_wdata  (weight_func_wdata[319:256]),
    .func_rdata  (weight_func_rdata[319:256]),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[9]),
    .sram_enable (weight_sram_enable[4]),
    .sram_write  (weight_sram_write[4]),
    .sram_addr   (weight_sram_addr[39:32]),
    .sram_wdata  (weight_sram_wdata[319:256]),
    .sram_rdata  (weight_sram_rdata[319:256])
  );

  bsa_sram_256x64 u_sram_weight4 (
    .clk    (clk),
    .enable (weight_sram_enable[4]),
    .write  (weight_sram_write[4]),
    .addr   (weight_sram_addr[39:32]),
    .wdata  (weight_sram_wdata[319:256]),
    .rdata  (weight_sram_rdata[319:256])
  );

  // Tile 5 weight fetch and store
  bsa_wgt_fetch u_weight_fetch5 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .fetch_start  (fetch_start),
    .fetch_group  (fetch_group),
    .fetch_bank   (fetch_bank),
    .fetch_stop   (fetch_stop),
    .load_write   (store_write[5]),
    .load_addr    (store_addr),
    .load_data    (store_data[127:64]),
    .sram_enable  (weight_func_enable[5]),
    .sram_write   (weight_func_write[5]),
    .sram_addr    (weight_func_addr[47:40]),
    .sram_wdata   (weight_func_wdata[383:320]),
    .sram_rdata   (weight_func_rdata[383:320]),
    .weight_write (tile_weight_write[5]),
    .weight_bank  (tile_weight_bank[5]),
    .weight_word  (tile_weight_word[17:15]),
    .weight_data  (tile_weight_data[5*WEIGHT_BITS +: WEIGHT_BITS])
  );

  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_weight5 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (weight_func_enable[5]),
    .func_write  (weight_func_write[5]),
    .func_addr   (weight_func_addr[47:40]),
    .func_wdata  (weight_func_wdata[383:320]),
    .func_rdata  (weight_func_rdata[383:320]),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[10]),
    .sram_enable (weight_sram_enable[5]),
    .sram_write  (weight_sram_write[5]),
    .sram_addr   (weight_sram_addr[47:40]),
    .sram_wdata  (weight_sram_wdata[383:320]),
    .sram_rdata  (weight_sram_rdata[383:320])
  );

  bsa_sram_256x64 u_sram_weight5 (
    .clk    (clk),
    .enable (weight_sram_enable[5]),
    .write  (weight_sram_write[5]),
    .addr   (weight_sram_addr[47:40]),
    .wdata  (weight_sram_wdata[383:320]),
    .rdata  (weight_sram_rdata[383:320])
  );

  // Tile 6 weight fetch and store
  bsa_wgt_fetch u_weight_fetch6 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .fetch_start  (fetch_start),
    .fetch_group  (fetch_group),
    .fetch_bank   (fetch_bank),
    .fetch_stop   (fetch_stop),
    .load_write   (store_write[6]),
    .load_addr    (store_addr),
    .load_data    (store_data[63:0]),
    .sram_enable  (weight_func_enable[6]),
    .sram_write   (weight_func_write[6]),
    .sram_addr    (weight_func_addr[55:48]),
    .sram_wdata   (weight_func_wdata[447:384]),
    .sram_rdata   (weight_func_rdata[447:384]),
    .weight_write (tile_weight_write[6]),
    .weight_bank  (tile_weight_bank[6]),
    .weight_word  (tile_weight_word[20:18]),
    .weight_data  (tile_weight_data[6*WEIGHT_BITS +: WEIGHT_BITS])
  );

  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_weight6 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (weight_func_enable[6]),
    .func_write  (weight_func_write[6]),
    .func_addr   (weight_func_addr[55:48]),
    .func_wdata  (weight_func_wdata[447:384]),
    .func_rdata  (weight_func_rdata[447:384]),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[11]),
    .sram_enable (weight_sram_enable[6]),
    .sram_write  (weight_sram_write[6]),
    .sram_addr   (weight_sram_addr[55:48]),
    .sram_wdata  (weight_sram_wdata[447:384]),
    .sram_rdata  (weight_sram_rdata[447:384])
  );

  bsa_sram_256x64 u_sram_weight6 (
    .clk    (clk),
    .enable (weight_sram_enable[6]),
    .write  (weight_sram_write[6]),
    .addr   (weight_sram_addr[55:48]),
    .wdata  (weight_sram_wdata[447:384]),
    .rdata  (weight_sram_rdata[447:384])
  );

  // Tile 7 weight fetch and store
  bsa_wgt_fetch u_weight_fetch7 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .fetch_start  (fetch_start),
    .fetch_group  (fetch_group),
    .fetch_bank   (fetch_bank),
    .fetch_stop   (fetch_stop),
    .load_write   (store_write[7]),
    .load_addr    (store_addr),
    .load_data    (store_data[127:64]),
    .sram_enable  (weight_func_enable[7]),
    .sram_write   (weight_func_write[7]),
    .sram_addr    (weight_func_addr[63:56]),
    .sram_wdata   (weight_func_wdata[511:448]),
    .sram_rdata   (weight_func_rdata[511:448]),
    .weight_write (tile_weight_write[7]),
    .weight_bank  (tile_weight_bank[7]),
    .weight_word  (tile_weight_word[23:21]),
    .weight_data  (tile_weight_data[7*WEIGHT_BITS +: WEIGHT_BITS])
  );

  bsa_mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_collar_weight7 (
    .clk         (clk),
    .bist_select (bist_hold),
    .func_enable (weight_func_enable[7]),
    .func_write  (weight_func_write[7]),
    .func_addr   (weight_func_addr[63:56]),
    .func_wdata  (weight_func_wdata[511:448]),
    .func_rdata  (weight_func_rdata[511:448]),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (collar_fail[12]),
    .sram_enable (weight_sram_enable[7]),
    .sram_write  (weight_sram_write[7]),
    .sram_addr   (weight_sram_addr[63:56]),
    .sram_wdata  (weight_sram_wdata[511:448]),
    .sram_rdata  (weight_sram_rdata[511:448])
  );

  bsa_sram_256x64 u_sram_weight7 (
    .clk    (clk),
    .enable (weight_sram_enable[7]),
    .write  (weight_sram_write[7]),
    .addr   (weight_sram_addr[63:56]),
    .wdata  (weight_sram_wdata[511:448]),
    .rdata  (weight_sram_rdata[511:448])
  );

  // Tile 0, south row
  bsa_tile u_tile0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slc_valid       (slc_valid),
    .slc_data        (slc_data),
    .slc_row         (slc_row),
    .slc_high        (slc_high),
    .slc_bank        (slc_bank),
    .slc_first_group (slc_first_group),
    .slc_last_group  (slc_last_group),
    .weight_write    (tile_weight_write[0]),
    .weight_bank     (tile_weight_bank[0]),
    .weight_word     (tile_weight_word[2:0]),
    .weight_data     (tile_weight_data[0*WEIGHT_BITS +: WEIGHT_BITS]),
    .unload_shift    (unload_shift[0]),
    .unload_data     (unload_data[23:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (tile_scan_out[3:0])
  );

  // Tile 1, south row
  bsa_tile u_tile1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slc_valid       (slc_valid),
    .slc_data        (slc_data),
    .slc_row         (slc_row),
    .slc_high        (slc_high),
    .slc_bank        (slc_bank),
    .slc_first_group (slc_first_group),
    .slc_last_group  (slc_last_group),
    .weight_write    (tile_weight_write[1]),
    .weight_bank     (tile_weight_bank[1]),
    .weight_word     (tile_weight_word[5:3]),
    .weight_data     (tile_weight_data[1*WEIGHT_BITS +: WEIGHT_BITS]),
    .unload_shift    (unload_shift[1]),
    .unload_data     (unload_data[47:24]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (tile_scan_out[7:4])
  );

  // Tile 2, south row
  bsa_tile u_tile2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slc_valid       (slc_valid),
    .slc_data        (slc_data),
    .slc_row         (slc_row),
    .slc_high        (slc_high),
    .slc_bank        (slc_bank),
    .slc_first_group (slc_first_group),
    .slc_last_group  (slc_last_group),
    .weight_write    (tile_weight_write[2]),
    .weight_bank     (tile_weight_bank[2]),
    .weight_word     (tile_weight_word[8:6]),
    .weight_data     (tile_weight_data[2*WEIGHT_BITS +: WEIGHT_BITS]),
    .unload_shift    (unload_shift[2]),
    .unload_data     (unload_data[71:48]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (tile_scan_out[11:8])
  );

  // Tile 3, south row
  bsa_tile u_tile3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slc_valid       (slc_valid),
    .slc_data        (slc_data),
    .slc_row         (slc_row),
    .slc_high        (slc_high),
    .slc_bank        (slc_bank),
    .slc_first_group (slc_first_group),
    .slc_last_group  (slc_last_group),
    .weight_write    (tile_weight_write[3]),
    .weight_bank     (tile_weight_bank[3]),
    .weight_word     (tile_weight_word[11:9]),
    .weight_data     (tile_weight_data[3*WEIGHT_BITS +: WEIGHT_BITS]),
    .unload_shift    (unload_shift[3]),
    .unload_data     (unload_data[95:72]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (tile_scan_out[15:12])
  );

  // Tile 4, north row
  bsa_tile u_tile4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slc_valid       (slc_valid),
    .slc_data        (slc_data),
    .slc_row         (slc_row),
    .slc_high        (slc_high),
    .slc_bank        (slc_bank),
    .slc_first_group (slc_first_group),
    .slc_last_group  (slc_last_group),
    .weight_write    (tile_weight_write[4]),
    .weight_bank     (tile_weight_bank[4]),
    .weight_word     (tile_weight_word[14:12]),
    .weight_data     (tile_weight_data[4*WEIGHT_BITS +: WEIGHT_BITS]),
    .unload_shift    (unload_shift[4]),
    .unload_data     (unload_data[119:96]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (tile_scan_out[19:16])
  );

  // Tile 5, north row
  bsa_tile u_tile5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slc_valid       (slc_valid),
    .slc_data        (slc_data),
    .slc_row         (slc_row),
    .slc_high        (slc_high),
    .slc_bank        (slc_bank),
    .slc_first_group (slc_first_group),
    .slc_last_group  (slc_last_group),
    .weight_write    (tile_weight_write[5]),
    .weight_bank     (tile_weight_bank[5]),
    .weight_word     (tile_weight_word[17:15]),
    .weight_data     (tile_weight_data[5*WEIGHT_BITS +: WEIGHT_BITS]),
    .unload_shift    (unload_shift[5]),
    .unload_data     (unload_data[143:120]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (tile_scan_out[23:20])
  );

  // Tile 6, north row
  bsa_tile u_tile6 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slc_valid       (slc_valid),
    .slc_data        (slc_data),
    .slc_row         (slc_row),
    .slc_high        (slc_high),
    .slc_bank        (slc_bank),
    .slc_first_group (slc_first_group),
    .slc_last_group  (slc_last_group),
    .weight_write    (tile_weight_write[6]),
    .weight_bank     (tile_weight_bank[6]),
    .weight_word     (tile_weight_word[20:18]),
    .weight_data     (tile_weight_data[6*WEIGHT_BITS +: WEIGHT_BITS]),
    .unload_shift    (unload_shift[6]),
    .unload_data     (unload_data[167:144]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (tile_scan_out[27:24])
  );

  // Tile 7, north row
  bsa_tile u_tile7 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slc_valid       (slc_valid),
    .slc_data        (slc_data),
    .slc_row         (slc_row),
    .slc_high        (slc_high),
    .slc_bank        (slc_bank),
    .slc_first_group (slc_first_group),
    .slc_last_group  (slc_last_group),
    .weight_write    (tile_weight_write[7]),
    .weight_bank     (tile_weight_bank[7]),
    .weight_word     (tile_weight_word[23:21]),
    .weight_data     (tile_weight_data[7*WEIGHT_BITS +: WEIGHT_BITS]),
    .unload_shift    (unload_shift[7]),
    .unload_data     (unload_data[191:168]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (tile_scan_out[31:28])
  );

  // Result merge
  bsa_merge u_merge (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .clear        (clear),
    .run_start    (run_start),
    .running      (running),
    .blocks       (blocks),
    .unload_start (unload_start),
    .unload_done  (unload_done),
    .unload_shift (unload_shift),
    .unload_data  (unload_data),
    .res_valid    (res_valid_q),
    .res_valid_next (res_valid_next),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .blocks_done  (blocks_done),
    .run_end      (run_end)
  );

  // Register file
  bsa_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_hold      (bist_hold),
    .hold_next      (hold_next),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .read_data      (read_data),
    .running        (running),
    .run_start      (run_start),
    .clear_request  (clear_request),
    .clear          (clear),
    .groups         (groups),
    .blocks         (blocks),
    .wgt_base       (wgt_base),
    .wgt_base_write (wgt_base_write),
    .blocks_done    (blocks_done),
    .run_end        (run_end)
  );

  // Register port crossing
  bsa_reg_cdc u_reg_cdc (
    .reg_clock    (reg_clock),
    .reg_rst_n    (reg_side_rst_n),
    .core_ready   (core_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

endmodule
