// Result merge

`include "bsa_config.vh"

module bsa_merge #(
  parameter COLS = `BSA_COLS
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clear,
  input  wire         run_start,
  input  wire         running,
  input  wire [15:0]  blocks,
  input  wire         unload_start,
  output reg          unload_done,
  output reg  [7:0]   unload_shift,
  input  wire [191:0] unload_data,
  output reg          res_valid,
  output wire         res_valid_next,
  input  wire         res_ready,
  output reg  [95:0]  res_data,
  output reg  [15:0]  blocks_done,
  output wire         run_end
);

  localparam ENTRIES = 8 * COLS;
  localparam DEPTH = 4;

  reg  [6:0]   entries_left;
  reg          command_valid;
  reg          command_last;
  reg          shift_valid;
  reg          shift_last;
  reg          sample_valid;
  reg          sample_last;
  reg  [95:0]  south_unload_q;
  reg  [95:0]  north_unload_q;

  reg  [191:0] fifo_data [0:DEPTH-1];
  reg  [DEPTH-1:0] fifo_last;
  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;
  reg  [2:0]   fifo_count;
  reg          second_half;

  reg          res_last;
  reg          skid_valid;
  reg          skid_last;
  reg  [95:0]  skid_data;
  reg          last_taken;
  reg          last_block;

  wire [2:0]   in_flight;
  wire         space;
  wire         issue;
  wire         fifo_write;
  wire         beat_valid;
  wire [191:0] head;
  wire [95:0]  beat_data;
  wire         beat_last;
  wire         push;
  wire         pop;
  wire         take;
  wire         load_output;
  wire         block_end;

  // Shift commands
  // Credits count FIFO entries plus commands still in the pipeline, so that
  // every entry shifted out of the tiles has a FIFO word waiting for it.
  assign in_flight = {2'd0, command_valid} + {2'd0, shift_valid} + {2'd0, sample_valid};
  assign space = (fifo_count + in_flight) < DEPTH;
  assign issue = (entries_left != 7'd0) & space;

  always @(posedge clk) begin
    if (!rst_n | clear)
      entries_left <= 7'd0;
    else if (unload_start)
      entries_left <= ENTRIES[6:0];
    else if (issue)
      entries_left <= entries_left - 7'd1;
  end

  always @(posedge clk) begin
    if (!rst_n | clear) begin
      command_valid <= 1'b0;
      command_last <= 1'b0;
    end else begin
      command_valid <= issue;
      command_last <= issue & (entries_left == 7'd1);
    end
  end

  // Equal-latency shift to all eight tiles
  always @(posedge clk) begin
    if (!rst_n | clear) begin
      unload_shift <= 8'd0;
      shift_valid <= 1'b0;
      shift_last <= 1'b0;
    end else begin
      unload_shift <= {8{command_valid}};
      shift_valid <= command_valid;
      shift_last <= command_last;
    end
  end

  // Done once the tiles have taken their last shift
  always @(posedge clk) begin
    if (!rst_n | clear)
      unload_done <= 1'b0;
    else
      unload_done <= shift_valid & shift_last;
  end

  // Unload data registers
  // The south row's register is placed in the spine channel. The north row gets the
  // same single register, so both rows return their head entries in the same cycle.
  always @(posedge clk) begin
    south_unload_q <= unload_data[95:0];
    north_unload_q <= unload_data[191:96];
  end

  always @(posedge clk) begin
    if (!rst_n | clear) begin
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= shift_valid;
      sample_last <= shift_last;
    end
  end

  // Entry FIFO
  assign fifo_write = sample_valid;
  assign beat_valid = fifo_count != 3'd0;
  assign head = fifo_data[read_pointer];
  assign beat_data = second_half ? head[191:96] : head[95:0];
  assign beat_last = second_half & fifo_last[read_pointer];
  assign push = beat_valid & ~skid_valid;
  assign pop = push & second_half;

  always @(posedge clk) begin
    if (fifo_write) begin
      fifo_data[write_pointer] <= {north_unload_q, south_unload_q};
      fifo_last[write_pointer] <= sample_last;
    end
  end

  always @(posedge clk) begin
    if (!rst_n | clear) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
      second_half <= 1'b0;
    end else begin
      if (fifo_write)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (push)
        second_half <= ~second_half;
      fifo_count <= fifo_count + {2'd0, fifo_write} - {2'd0, pop};
    end
  end

  // Output register and skid buffer
  // A clear drops the skid beat and the FIFO but leaves a presented beat on the port.
  // Its block tag is cleared, so that taking it later counts toward no run.
  assign take = res_valid & res_ready;
  assign load_output = ~res_valid | res_ready;

  assign res_valid_next = !rst_n ? 1'b0 :
                          clear ? res_valid & ~take :
                          load_output ? skid_valid | push :
                          res_valid;

  always @(posedge clk) begin
    res_valid <= res_valid_next;
  end

  always @(posedge clk) begin
    if (!rst_n | clear)
      res_last <= 1'b0;
    else if (load_output)
      res_last <= skid_valid ? skid_last : beat_last;
  end

  always @(posedge clk) begin
    if (load_output & ~clear)
      res_data <= skid_valid ? skid_data : beat_data;
  end

  always @(posedge clk) begin
    if (!rst_n | clear) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (load_output) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_last <= beat_last;
    end
  end

  always @(posedge clk) begin
    if (push & ~load_output)
      skid_data <= beat_data;
  end

  // Block and run count
  // Count a block in the cycle after its last beat is taken, so that res_ready meets only a flop.
  // The beat counts if the run is on at the edge that takes it, as the ports see it: a CLEAR or BIST
  // entry at that same edge comes after the beat, and the count, the run end and DONE follow one edge later.
  always @(posedge clk) begin
    if (!rst_n)
      last_taken <= 1'b0;
    else
      last_taken <= take & res_last & running;
  end

  assign block_end = last_taken;

  always @(posedge clk) begin
    if (!rst_n | run_start)
      blocks_done <= 16'd0;
    else if (block_end)
      blocks_done <= blocks_done + 16'd1;
  end

  // Compare one cycle ahead, because the count holds for a whole block between changes
  always @(posedge clk) begin
    last_block <= blocks_done + 16'd1 == blocks;
  end

  assign run_end = block_end & last_block;

`ifndef SYNTHESIS
  // Check that a block is never started over one still shifting
  always @(posedge clk) begin
    if (rst_n && unload_start && entries_left != 7'd0)
      $error("bsa_merge: unload_start while %0d entries are still to be shifted", entries_left);
  end
`endif

endmodule
