// Activation loader

module bsa_loader (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        run_start,
  input  wire        clear,
  input  wire [5:0]  groups,
  input  wire [15:0] blocks,
  input  wire        act_valid,
  input  wire [63:0] act_data,
  output reg         act_ready,
  output wire        act_ready_next,
  output reg         low0_write_request,
  output reg  [7:0]  low0_write_addr,
  output reg  [63:0] low0_write_data,
  input  wire        low0_write_grant,
  output reg         low1_write_request,
  output reg  [7:0]  low1_write_addr,
  output reg  [63:0] low1_write_data,
  input  wire        low1_write_grant,
  output reg         high0_write_request,
  output reg  [7:0]  high0_write_addr,
  output reg  [63:0] high0_write_data,
  input  wire        high0_write_grant,
  output reg         high1_write_request,
  output reg  [7:0]  high1_write_addr,
  output reg  [63:0] high1_write_data,
  input  wire        high1_write_grant,
  output reg         bitmap_write_request,
  output reg  [5:0]  bitmap_write_addr,
  output reg  [27:0] bitmap_write_data,
  input  wire        bitmap_write_grant,
  output reg         block_loaded,
  input  wire        slot_release,
  output wire        loader_idle
);

  localparam FIFO_DEPTH = 4;

  wire restart = !rst_n | clear;

  // Enable the input register by the registered act_ready alone, because the
  // port leaves about 220 ps from pin to flop
  reg [63:0] input_data;
  reg        input_valid;
  reg        input_taken;

  always @(posedge clk) begin
    if (act_ready) begin
      input_data <= act_data;
      input_valid <= act_valid;
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      input_taken <= 1'b0;
    end else begin
      input_taken <= act_ready;
    end
  end

  wire input_beat = input_valid & input_taken;

  // Latch the run parameters
  reg [4:0] last_group;
  reg [8:0] block_beats;

  always @(posedge clk) begin
    if (run_start) begin
      last_group <= groups[4:0] - 5'd1;
      block_beats <= {groups, 3'b000};
    end
  end

  // Count accepted beats, blocks and claimed slots
  reg [15:0] accept_blocks_left;
  reg [8:0]  accept_beats_left;
  reg [2:0]  slots_used;

  wire        block_begin = accept_beats_left == 9'd0;
  wire        claim = input_beat & block_begin;
  wire [15:0] accept_blocks_left_next = accept_blocks_left - {15'd0, claim};
  wire [8:0]  accept_beats_left_next = !input_beat ? accept_beats_left :
                                       block_begin ? block_beats - 9'd1 :
                                       accept_beats_left - 9'd1;
  wire [2:0]  slots_used_next = slots_used + {2'b00, claim} - {2'b00, slot_release};

  always @(posedge clk) begin
    if (restart) begin
      accept_blocks_left <= 16'd0;
      accept_beats_left <= 9'd0;
      slots_used <= 3'd0;
    end else begin
      accept_blocks_left <= run_start ? blocks : accept_blocks_left_next;
      accept_beats_left <= accept_beats_left_next;
      slots_used <= slots_used_next;
    end
  end

  // Skid FIFO, pointers with a wrap bit
  reg [63:0] fifo_data [0:FIFO_DEPTH-1];
  reg [2:0]  fifo_write_pointer;
  reg [2:0]  fifo_read_pointer;
  wire       fifo_pop;

  wire [2:0] fifo_count = fifo_write_pointer - fifo_read_pointer;
  wire       fifo_empty = fifo_write_pointer == fifo_read_pointer;

  always @(posedge clk) begin
    if (input_beat) begin
      fifo_data[fifo_write_pointer[1:0]] <= input_data;
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      fifo_write_pointer <= 3'd0;
      fifo_read_pointer <= 3'd0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + {2'b00, input_beat};
      fifo_read_pointer <= fifo_read_pointer + {2'b00, fifo_pop};
    end
  end

  // Raise act_ready only if the beat that may arrive at this edge and the one
  // after it both fit: FIFO room, run length and a slot for a new block. The
  // room test ignores this cycle's pop to keep it off the stall path, and
  // still allows one beat per cycle.
  wire fifo_room = ({1'b0, fifo_count} + {3'b000, input_beat} + {3'b000, act_ready}) <= FIFO_DEPTH - 1;
  wire beats_left = (accept_blocks_left_next != 16'd0) |
                    (accept_beats_left_next > {8'd0, act_ready});
  wire slot_free = (slots_used_next < 3'd4) |
                   (accept_beats_left_next >= 9'd2) |
                   ((accept_beats_left_next == 9'd1) & !act_ready);

  assign act_ready_next = ~restart & fifo_room & beats_left & slot_free;

  always @(posedge clk) begin
    act_ready <= act_ready_next;
  end

  // Split the head beat into slices and test the high slice for zero
  wire [63:0] head = fifo_data[fifo_read_pointer[1:0]];
  reg  [31:0] head_low;
  reg  [31:0] head_high;
  integer i;

  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      head_low[4*i +: 4] = head[8*i +: 4];
      head_high[4*i +: 4] = head[8*i+4 +: 4];
    end
  end

  reg  [31:0] low_slice;
  reg  [31:0] high_slice;
  reg         high_nonzero;
  reg         slice_valid;
  wire        take_beat;

  assign fifo_pop = !fifo_empty & (!slice_valid | take_beat);

  always @(posedge clk) begin
    if (restart) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= fifo_pop | (slice_valid & !take_beat);
    end
  end

  always @(posedge clk) begin
    if (fifo_pop) begin
      low_slice <= head_low;
      high_slice <= head_high;
      high_nonzero <= |head_high;
    end
  end

  // Block position and packing state
  reg [1:0]  slot;
  reg        block_parity;
  reg [4:0]  group;
  reg [2:0]  row;
  reg [31:0] low_even;
  reg [31:0] high_half;
  reg [11:0] high_index;
  reg [11:0] entry_base;
  reg [15:0] entry_mask;
  reg        block_wait;
  reg        wait_parity;

  reg  group_is_last;
  reg  entry_end;
  reg  block_end;

  // Stall on registered state only, so the enables stay short. A pending
  // write that is granted in this cycle still stalls; that costs at most one
  // cycle because each SRAM sees a loader write at most every fourth beat.
  wire low_busy = row[0] & (row[1] ? low1_write_request : low0_write_request);
  wire high_busy = (high_index[0] | entry_end) &
                   (high_index[1] ? high1_write_request : high0_write_request);
  wire bitmap_busy = entry_end & bitmap_write_request;
  wire block_busy = block_end & block_wait;

  assign take_beat = slice_valid & !(low_busy | high_busy | bitmap_busy | block_busy);

  // Low store word: rows 2j and 2j+1 of one group
  wire       low_write = take_beat & row[0];
  wire [7:0] low_addr = {slot, group, row[2]};
  wire [63:0] low_word = {low_slice, low_even};

  // High store word: closed early at the end of an entry
  wire        high_complete = high_nonzero & high_index[0];
  wire        high_write = take_beat & (high_complete | (entry_end & (high_nonzero | high_index[0])));
  wire [7:0]  high_addr = high_index[9:2];
  wire [63:0] high_word = {high_complete ? high_slice : 32'd0,
                           high_index[0] ? high_half : high_slice};

  // Round up to a word boundary at the end of an entry. Both sums come from
  // registers, so the late zero flag only drives the final select.
  wire [11:0] high_plus_one = high_index + 12'd1;
  wire [11:0] high_next_word = {high_index[11:1] + 11'd1, 1'b0};
  wire [11:0] high_index_next = entry_end ? ((high_nonzero | high_index[0]) ? high_next_word : high_index) :
                                high_nonzero ? high_plus_one : high_index;

  // Bitmap entry: bit 8h+r for group 2e+h, count of earlier high slices above
  wire [3:0]  mask_bit = {group[0], row};
  wire [15:0] mask_next = entry_mask | ({15'd0, high_nonzero} << mask_bit);
  wire        bitmap_write = take_beat & entry_end;

  always @(posedge clk) begin
    if (restart) begin
      slot <= 2'd0;
      block_parity <= 1'b0;
      group <= 5'd0;
      row <= 3'd0;
      high_index <= 12'd0;
      entry_base <= 12'd0;
      entry_mask <= 16'd0;
    end else if (take_beat) begin
      row <= row + 3'd1;
      high_index <= high_index_next;
      entry_mask <= entry_end ? 16'd0 : mask_next;
      if (entry_end) begin
        entry_base <= high_index_next;
      end
      if (row == 3'd7) begin
        group <= group_is_last ? 5'd0 : group + 5'd1;
      end
      if (block_end) begin
        slot <= slot + 2'd1;
        block_parity <= !block_parity;
      end
    end
  end

  // Flag the last beat of an entry and of a block one beat ahead, because
  // they gate the stall terms
  always @(posedge clk) begin
    if (restart) begin
      group_is_last <= last_group == 5'd0;
    end else if (run_start) begin
      group_is_last <= groups == 6'd1;
    end else if (take_beat & (row == 3'd7)) begin
      group_is_last <= group_is_last ? (last_group == 5'd0) : (group + 5'd1 == last_group);
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      entry_end <= 1'b0;
      block_end <= 1'b0;
    end else if (take_beat) begin
      entry_end <= (row == 3'd6) & (group[0] | group_is_last);
      block_end <= (row == 3'd6) & group_is_last;
    end
  end

  always @(posedge clk) begin
    if (take_beat & !row[0]) begin
      low_even <= low_slice;
    end
  end

  always @(posedge clk) begin
    if (take_beat & high_nonzero & !high_index[0]) begin
      high_half <= high_slice;
    end
  end

  // Pending writes, one per SRAM, held until granted
  reg low0_parity;
  reg low1_parity;
  reg high0_parity;
  reg high1_parity;
  reg bitmap_parity;

  always @(posedge clk) begin
    if (restart) begin
      low0_write_request <= 1'b0;
      low1_write_request <= 1'b0;
      high0_write_request <= 1'b0;
      high1_write_request <= 1'b0;
      bitmap_write_request <= 1'b0;
    end else begin
      low0_write_request <= (low0_write_request & !low0_write_grant) | (low_write & !row[1]);
      low1_write_request <= (low1_write_request & !low1_write_grant) | (low_write & row[1]);
      high0_write_request <= (high0_write_request & !high0_write_grant) | (high_write & !high_index[1]);
      high1_write_request <= (high1_write_request & !high1_write_grant) | (high_write & high_index[1]);
      bitmap_write_request <= (bitmap_write_request & !bitmap_write_grant) | bitmap_write;
    end
  end

  always @(posedge clk) begin
    if (low_write & !row[1]) begin
      low0_write_addr <= low_addr;
      low0_write_data <= low_word;
      low0_parity <= block_parity;
    end
    if (low_write & row[1]) begin
      low1_write_addr <= low_addr;
      low1_write_data <= low_word;
      low1_parity <= block_parity;
    end
    if (high_write & !high_index[1]) begin
      high0_write_addr <= high_addr;
      high0_write_data <= high_word;
      high0_parity <= block_parity;
    end
    if (high_write & high_index[1]) begin
      high1_write_addr <= high_addr;
      high1_write_data <= high_word;
      high1_parity <= block_parity;
    end
    if (bitmap_write) begin
      bitmap_write_addr <= {slot, group[4:1]};
      bitmap_write_data <= {entry_base, mask_next};
      bitmap_parity <= block_parity;
    end
  end

  // Report a block once its own writes have left the pending registers
  wire block_pending = (low0_write_request & (low0_parity == wait_parity)) |
                       (low1_write_request & (low1_parity == wait_parity)) |
                       (high0_write_request & (high0_parity == wait_parity)) |
                       (high1_write_request & (high1_parity == wait_parity)) |
                       (bitmap_write_request & (bitmap_parity == wait_parity));
  wire block_done = block_wait & !block_pending;

  always @(posedge clk) begin
    if (restart) begin
      block_wait <= 1'b0;
      block_loaded <= 1'b0;
    end else begin
      block_wait <= (block_wait & block_pending) | (take_beat & block_end);
      block_loaded <= block_done;
    end
  end

  always @(posedge clk) begin
    if (take_beat & block_end) begin
      wait_parity <= block_parity;
    end
  end

  assign loader_idle = (accept_blocks_left == 16'd0) & (accept_beats_left == 9'd0) &
                       !input_beat & fifo_empty & !slice_valid & !block_wait & !block_loaded;

endmodule
