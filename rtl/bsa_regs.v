// Register file

module bsa_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bist_hold,
  input  wire        hold_next,
  input  wire        access_valid,
  input  wire        access_write,
  input  wire [7:0]  access_addr,
  input  wire [31:0] access_wdata,
  output reg  [31:0] read_data,
  output reg         running,
  output wire        run_start,
  output wire        clear_request,
  output reg         clear,
  output reg  [5:0]  groups,
  output reg  [15:0] blocks,
  output reg  [7:0]  wgt_base,
  output reg         wgt_base_write,
  input  wire [15:0] blocks_done,
  input  wire        run_end
);

  localparam [7:0] ADDR_ID          = 8'h00;
  localparam [7:0] ADDR_CTRL        = 8'h04;
  localparam [7:0] ADDR_STATUS      = 8'h08;
  localparam [7:0] ADDR_GROUPS      = 8'h0C;
  localparam [7:0] ADDR_BLOCKS      = 8'h10;
  localparam [7:0] ADDR_WGT_BASE    = 8'h14;
  localparam [7:0] ADDR_BLOCKS_DONE = 8'h18;

  localparam [31:0] ID_VALUE = 32'h42534101;

  wire write_strobe;
  wire write_ctrl;
  wire write_status;
  wire write_groups;
  wire write_blocks;
  wire write_wgt_base;
  wire write_read_only;
  wire run_request;
  wire run_accepted;
  wire groups_in_range;
  wire blocks_in_range;
  wire ignore_write;
  wire run_reset;
  wire [31:0] status_value;

  reg        done_flag;
  reg        ignored_flag;
  reg  [3:0] start_delay;

  // Decode the access
  assign write_strobe = access_valid & access_write;
  assign write_ctrl = write_strobe & (access_addr == ADDR_CTRL);
  assign write_status = write_strobe & (access_addr == ADDR_STATUS);
  assign write_groups = write_strobe & (access_addr == ADDR_GROUPS);
  assign write_blocks = write_strobe & (access_addr == ADDR_BLOCKS);
  assign write_wgt_base = write_strobe & (access_addr == ADDR_WGT_BASE);
  assign write_read_only = write_strobe & ~write_ctrl & ~write_status & ~write_groups & ~write_blocks & ~write_wgt_base;

  // Check the write rules
  assign clear_request = write_ctrl & access_wdata[1];
  assign run_request = write_ctrl & access_wdata[0] & ~access_wdata[1];
  assign run_accepted = run_request & ~running & ~bist_hold;
  assign groups_in_range = (access_wdata[31:6] == 26'd0) & (access_wdata[5:0] != 6'd0) & (access_wdata[5:0] <= 6'd32);
  assign blocks_in_range = (access_wdata[31:16] == 16'd0) & (access_wdata[15:0] != 16'd0);

  assign ignore_write = (run_request & ~run_accepted)
                      | (write_groups & (running | ~groups_in_range))
                      | (write_blocks & (running | ~blocks_in_range))
                      | (write_wgt_base & running)
                      | write_read_only;

  // Configuration registers
  always @(posedge clk) begin
    if (!rst_n) begin
      groups <= 6'd32;
      blocks <= 16'd1;
      wgt_base <= 8'd0;
    end else begin
      if (write_groups & ~running & groups_in_range)
        groups <= access_wdata[5:0];
      if (write_blocks & ~running & blocks_in_range)
        blocks <= access_wdata[15:0];
      if (write_wgt_base & ~running)
        wgt_base <= access_wdata[7:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      wgt_base_write <= 1'b0;
    else
      wgt_base_write <= write_wgt_base & ~running;
  end

  // Run state
  // BIST clears the run and a pending start, but leaves the configuration alone. The run ends at the
  // edge at which the hold rises, so that RUNNING and BIST never read high together.
  assign run_reset = ~rst_n | hold_next;

  always @(posedge clk) begin
    if (run_reset)
      running <= 1'b0;
    else if (clear_request | run_end)
      running <= 1'b0;
    else if (run_accepted)
      running <= 1'b1;
  end

  // Delay the start by four cycles so that a weight beat taken just before the run is written first.
  always @(posedge clk) begin
    if (run_reset | clear_request)
      start_delay <= 4'b0000;
    else
      start_delay <= {start_delay[2:0], run_accepted};
  end

  assign run_start = start_delay[3];

  always @(posedge clk) begin
    if (!rst_n)
      clear <= 1'b0;
    else
      clear <= clear_request;
  end

  // Sticky flags
  // A new event wins over a clear of its flag in the same cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      done_flag <= 1'b0;
      ignored_flag <= 1'b0;
    end else begin
      if (run_end)
        done_flag <= 1'b1;
      else if (write_status & access_wdata[2])
        done_flag <= 1'b0;

      if (ignore_write)
        ignored_flag <= 1'b1;
      else if (write_status & access_wdata[3])
        ignored_flag <= 1'b0;
    end
  end

  // Read data
  assign status_value = {27'd0, bist_hold, ignored_flag, done_flag, ~running, running};

  always @(posedge clk) begin
    if (access_valid & ~access_write) begin
      case (access_addr)
        ADDR_ID:          read_data <= ID_VALUE;
        ADDR_CTRL:        read_data <= {31'd0, running};
        ADDR_STATUS:      read_data <= status_value;
        ADDR_GROUPS:      read_data <= {26'd0, groups};
        ADDR_BLOCKS:      read_data <= {16'd0, blocks};
        ADDR_WGT_BASE:    read_data <= {24'd0, wgt_base};
        ADDR_BLOCKS_DONE: read_data <= {16'd0, blocks_done};
        default:          read_data <= 32'd0;
      endcase
    end
  end

endmodule
