// Slice issue unit

module bsa_issue #(
  parameter FETCH_STAGES = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_rst_n,
  input  wire        run_start,
  input  wire        clear,
  input  wire [5:0]  groups,
  input  wire        block_loaded,
  output reg         slot_release,
  input  wire        low0_write_request,
  input  wire [7:0]  low0_write_addr,
  input  wire [63:0] low0_write_data,
  output wire        low0_write_grant,
  input  wire        low1_write_request,
  input  wire [7:0]  low1_write_addr,
  input  wire [63:0] low1_write_data,
  output wire        low1_write_grant,
  input  wire        high0_write_request,
  input  wire [7:0]  high0_write_addr,
  input  wire [63:0] high0_write_data,
  output wire        high0_write_grant,
  input  wire        high1_write_request,
  input  wire [7:0]  high1_write_addr,
  input  wire [63:0] high1_write_data,
  output wire        high1_write_grant,
  input  wire        bitmap_write_request,
  input  wire [5:0]  bitmap_write_addr,
  input  wire [27:0] bitmap_write_data,
  output wire        bitmap_write_grant,
  output wire        low0_enable,
  output wire        low0_write,
  output wire [7:0]  low0_addr,
  output wire [63:0] low0_wdata,
  input  wire [63:0] low0_rdata,
  output wire        low1_enable,
  output wire        low1_write,
  output wire [7:0]  low1_addr,
  output wire [63:0] low1_wdata,
  input  wire [63:0] low1_rdata,
  output wire        high0_enable,
  output wire        high0_write,
  output wire [7:0]  high0_addr,
  output wire [63:0] high0_wdata,
  input  wire [63:0] high0_rdata,
  output wire        high1_enable,
  output wire        high1_write,
  output wire [7:0]  high1_addr,
  output wire [63:0] high1_wdata,
  input  wire [63:0] high1_rdata,
  output wire        bitmap_enable,
  output wire        bitmap_write,
  output wire [5:0]  bitmap_addr,
  output wire [27:0] bitmap_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [27:0] bitmap_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         slc_valid,
  output reg  [31:0] slc_data,
  output reg  [2:0]  slc_row,
  output reg         slc_high,
  output reg         slc_bank,
  output reg         slc_first_group,
  output reg         slc_last_group,
  output reg         read_valid,
  output reg  [2:0]  read_row,
  output reg         read_high,
  output reg         read_bank,
  output reg         read_first_group,
  output reg         read_last_group,
  output reg         fetch_start,
  output reg  [4:0]  fetch_group,
  output reg         fetch_bank,
  output reg         fetch_stop,
  output reg         unload_start,
  input  wire        unload_done,
  output wire        issue_idle
);

  // Commit each group SEQUENCER_DELAY + 2 cycles before its first store read,
  // so that its fetch start can cross FETCH_STAGES registers and still reach
  // the fetch units at that read.
  localparam SEQUENCER_DELAY = (FETCH_STAGES > 2) ? FETCH_STAGES - 1 : 1;
  localparam FETCH_TAP = SEQUENCER_DELAY + 2 - FETCH_STAGES;
  localparam GO_LENGTH = (FETCH_TAP > SEQUENCER_DELAY) ? FETCH_TAP : SEQUENCER_DELAY;
  localparam PRELOAD_LEAD = 9 + FETCH_STAGES - SEQUENCER_DELAY;
  localparam UNLOAD_DELAY = 12;

  wire restart = !rst_n | clear;

  function [3:0] popcount;
    input [7:0] bits;
    integer k;
    begin
      popcount = 4'd0;
      for (k = 0; k < 8; k = k + 1) begin
        popcount = popcount + {3'd0, bits[k]};
      end
    end
  endfunction

  // Latch the run length
  reg [5:0] last_group;

  always @(posedge clk) begin
    if (run_start) begin
      last_group <= groups - 6'd1;
    end
  end

  // Loaded blocks not yet read by the planner
  reg [2:0] blocks_ready;
  reg [1:0] plan_slot;
  reg [3:0] plan_entry;
  wire      plan_block_done;

  always @(posedge clk) begin
    if (restart) begin
      blocks_ready <= 3'd0;
    end else begin
      blocks_ready <= blocks_ready + {2'b00, block_loaded} - {2'b00, plan_block_done};
    end
  end

  // Bitmap read, one entry in flight at a time
  reg        bitmap_tag_port;
  reg        bitmap_tag_data;
  reg        entry_valid;
  reg        count_valid;
  reg [25:0] entry;
  reg [25:0] counted_entry;
  reg [3:0]  even_count;
  reg [3:0]  odd_count;
  reg [2:0]  descriptor_count;

  wire read_busy = bitmap_tag_port | bitmap_tag_data | entry_valid | count_valid;
  wire bitmap_read = (blocks_ready != 3'd0) & (descriptor_count <= 3'd2) & !read_busy;

  always @(posedge clk) begin
    if (restart) begin
      bitmap_tag_port <= 1'b0;
      bitmap_tag_data <= 1'b0;
      entry_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      bitmap_tag_port <= bitmap_read;
      bitmap_tag_data <= bitmap_tag_port;
      entry_valid <= bitmap_tag_data;
      count_valid <= entry_valid;
    end
  end

  // Keep ten bits of the running count, enough for the 1024-slice ring
  always @(posedge clk) begin
    if (bitmap_tag_data) begin
      entry <= bitmap_rdata[25:0];
    end
  end

  // Count the high slices of each group, then form the descriptors
  always @(posedge clk) begin
    if (entry_valid) begin
      counted_entry <= entry;
      even_count <= popcount(entry[7:0]);
      odd_count <= popcount(entry[15:8]);
    end
  end

  wire [4:0] even_group = {plan_entry, 1'b0};
  wire [4:0] odd_group = {plan_entry, 1'b1};
  wire       even_last = {1'b0, even_group} == last_group;
  wire       odd_last = {1'b0, odd_group} == last_group;
  wire [9:0] even_base = counted_entry[25:16];
  wire [9:0] odd_base = counted_entry[25:16] + {6'd0, even_count};

  // descriptor: {last, first, group, slot, length, base, mask}
  wire [31:0] even_descriptor = {even_last, plan_entry == 4'd0, even_group, plan_slot,
                                 5'd8 + {1'b0, even_count}, even_base, counted_entry[7:0]};
  wire [31:0] odd_descriptor = {odd_last, 1'b0, odd_group, plan_slot,
                                5'd8 + {1'b0, odd_count}, odd_base, counted_entry[15:8]};

  wire push_even = count_valid;
  wire push_odd = count_valid & !even_last;
  assign plan_block_done = count_valid & (even_last | odd_last);

  always @(posedge clk) begin
    if (restart) begin
      plan_slot <= 2'd0;
      plan_entry <= 4'd0;
    end else if (count_valid) begin
      plan_entry <= plan_block_done ? 4'd0 : plan_entry + 4'd1;
      if (plan_block_done) begin
        plan_slot <= plan_slot + 2'd1;
      end
    end
  end

  // Descriptor FIFO
  reg [31:0] descriptors [0:3];
  reg [1:0]  descriptor_write_pointer;
  reg [1:0]  descriptor_read_pointer;
  wire       commit;

  always @(posedge clk) begin
    if (push_even) begin
      descriptors[descriptor_write_pointer] <= even_descriptor;
    end
    if (push_odd) begin
      descriptors[descriptor_write_pointer + 2'd1] <= odd_descriptor;
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      descriptor_write_pointer <= 2'd0;
      descriptor_read_pointer <= 2'd0;
      descriptor_count <= 3'd0;
    end else begin
      descriptor_write_pointer <= descriptor_write_pointer + {1'b0, push_even} + {1'b0, push_odd};
      descriptor_read_pointer <= descriptor_read_pointer + {1'b0, commit};
      descriptor_count <= descriptor_count + {2'b00, push_even} + {2'b00, push_odd} - {2'b00, commit};
    end
  end

  wire [31:0] head = descriptors[descriptor_read_pointer];
  wire        head_last = head[31];
  wire [4:0]  head_group = head[29:25];
  wire [4:0]  head_length = head[22:18];

  // Commit groups ahead of the sequencer, back to back
  reg [4:0]  plan_remaining;
  reg        unload_pending;
  reg        group_parity;
  reg [26:0] next_descriptor;
  reg        next_bank;
  reg [4:0]  command_group;
  reg        command_bank;
  reg [GO_LENGTH:1] go;
  integer k;

  assign commit = (descriptor_count != 3'd0) & (plan_remaining <= 5'd1) & !(head_last & unload_pending);

  always @(posedge clk) begin
    if (restart) begin
      plan_remaining <= 5'd0;
      go <= {GO_LENGTH{1'b0}};
    end else begin
      plan_remaining <= commit ? head_length :
                        (plan_remaining != 5'd0) ? plan_remaining - 5'd1 : 5'd0;
      go[1] <= commit;
      for (k = 2; k <= GO_LENGTH; k = k + 1) begin
        go[k] <= go[k-1];
      end
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      unload_pending <= 1'b0;
    end else begin
      unload_pending <= (unload_pending & !unload_done) | (commit & head_last);
    end
  end

  // Point the parity away from the bank that the tiles used last, on clear and
  // BIST hold. Groups committed but never issued have toggled it, and the next
  // preload must not write that bank.
  reg  bank;
  reg  root_valid;
  reg  root_bank;
  reg  spine_valid;
  reg  spine_bank;
  reg  taken_bank;
  wire taken_bank_next;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      group_parity <= 1'b0;
    end else if (!rst_n) begin
      group_parity <= !taken_bank_next;
    end else if (clear) begin
      group_parity <= !bank;
    end else if (commit) begin
      group_parity <= !group_parity;
    end
  end

  always @(posedge clk) begin
    if (commit) begin
      next_descriptor <= {head[31:23], head[17:0]};
      next_bank <= group_parity;
      command_group <= head_last ? 5'd0 : head_group + 5'd1;
      command_bank <= !group_parity;
    end
  end

  // Start weight fetches: the preload at run start, then one per group
  always @(posedge clk) begin
    if (restart) begin
      fetch_start <= 1'b0;
    end else begin
      fetch_start <= run_start | go[FETCH_TAP];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_stop <= 1'b0;
    end else begin
      fetch_stop <= clear;
    end
  end

  always @(posedge clk) begin
    if (run_start) begin
      fetch_group <= 5'd0;
      fetch_bank <= group_parity;
    end else if (go[FETCH_TAP]) begin
      fetch_group <= command_group;
      fetch_bank <= command_bank;
    end
  end

  // Slice sequencer
  reg       active;
  reg [2:0] row;
  reg       high_phase;
  reg [7:0] mask;
  reg [9:0] high_index;
  reg [1:0] slot;
  reg [4:0] group;
  reg       first_group;
  reg       last_group_flag;

  wire load_group = go[SEQUENCER_DELAY];
  wire group_end = (row == 3'd7) & (high_phase | !mask[7]);

  always @(posedge clk) begin
    if (restart) begin
      active <= 1'b0;
    end else begin
      active <= load_group | (active & !group_end);
    end
  end

  // A clear lets every issued slice reach the tiles, so bank is then the bank
  // that they use last. The BIST hold drops the slices in flight, and bank
  // takes the bank of the last slice that the tiles took.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      bank <= 1'b1;
    end else if (!rst_n) begin
      bank <= taken_bank_next;
    end else if (load_group & !clear) begin
      bank <= next_bank;
    end
  end

  always @(posedge clk) begin
    if (load_group) begin
      row <= 3'd0;
      high_phase <= 1'b0;
      mask <= next_descriptor[7:0];
      high_index <= next_descriptor[17:8];
      slot <= next_descriptor[19:18];
      group <= next_descriptor[24:20];
      first_group <= next_descriptor[25];
      last_group_flag <= next_descriptor[26];
    end else if (active) begin
      if (!high_phase & mask[row]) begin
        high_phase <= 1'b1;
      end else begin
        high_phase <= 1'b0;
        row <= row + 3'd1;
      end
      if (high_phase) begin
        high_index <= high_index + 10'd1;
      end
    end
  end

  // Store read requests
  wire       low0_read = active & !high_phase & !row[1];
  wire       low1_read = active & !high_phase & row[1];
  wire       high0_read = active & high_phase & !high_index[1];
  wire       high1_read = active & high_phase & high_index[1];
  wire [7:0] low_read_addr = {slot, group, row[2]};
  wire [7:0] high_read_addr = high_index[9:2];

  bsa_store_arbiter #(.ADDR_WIDTH(8), .DATA_WIDTH(64)) u_low0_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .read_request(low0_read),
    .read_addr(low_read_addr),
    .write_request(low0_write_request),
    .write_addr(low0_write_addr),
    .write_data(low0_write_data),
    .write_grant(low0_write_grant),
    .sram_enable(low0_enable),
    .sram_write(low0_write),
    .sram_addr(low0_addr),
    .sram_wdata(low0_wdata)
  );

  bsa_store_arbiter #(.ADDR_WIDTH(8), .DATA_WIDTH(64)) u_low1_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .read_request(low1_read),
    .read_addr(low_read_addr),
    .write_request(low1_write_request),
    .write_addr(low1_write_addr),
    .write_data(low1_write_data),
    .write_grant(low1_write_grant),
    .sram_enable(low1_enable),
    .sram_write(low1_write),
    .sram_addr(low1_addr),
    .sram_wdata(low1_wdata)
  );

  bsa_store_arbiter #(.ADDR_WIDTH(8), .DATA_WIDTH(64)) u_high0_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .read_request(high0_read),
    .read_addr(high_read_addr),
    .write_request(high0_write_request),
    .write_addr(high0_write_addr),
    .write_data(high0_write_data),
    .write_grant(high0_write_grant),
    .sram_enable(high0_enable),
    .sram_write(high0_write),
    .sram_addr(high0_addr),
    .sram_wdata(high0_wdata)
  );

  bsa_store_arbiter #(.ADDR_WIDTH(8), .DATA_WIDTH(64)) u_high1_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .read_request(high1_read),
    .read_addr(high_read_addr),
    .write_request(high1_write_request),
    .write_addr(high1_write_addr),
    .write_data(high1_write_data),
    .write_grant(high1_write_grant),
    .sram_enable(high1_enable),
    .sram_write(high1_write),
    .sram_addr(high1_addr),
    .sram_wdata(high1_wdata)
  );

  bsa_store_arbiter #(.ADDR_WIDTH(6), .DATA_WIDTH(28)) u_bitmap_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .read_request(bitmap_read),
    .read_addr({plan_slot, plan_entry}),
    .write_request(bitmap_write_request),
    .write_addr(bitmap_write_addr),
    .write_data(bitmap_write_data),
    .write_grant(bitmap_write_grant),
    .sram_enable(bitmap_enable),
    .sram_write(bitmap_write),
    .sram_addr(bitmap_addr),
    .sram_wdata(bitmap_wdata)
  );

  // Tag each slice beside its read; reset only by rst_n so that every read
  // reaches the tiles
  reg [1:0] read_select;
  reg       read_half;
  reg       store_valid;
  reg [1:0] store_select;
  reg       store_half;
  reg [2:0] store_row;
  reg       store_high;
  reg       store_bank;
  reg       store_first_group;
  reg       store_last_group;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      store_valid <= 1'b0;
      slc_valid <= 1'b0;
    end else begin
      read_valid <= active;
      store_valid <= read_valid;
      slc_valid <= store_valid;
    end
  end

  always @(posedge clk) begin
    read_select <= high_phase ? {1'b1, high_index[1]} : {1'b0, row[1]};
    read_half <= high_phase ? high_index[0] : row[0];
    read_row <= row;
    read_high <= high_phase;
    read_bank <= bank;
    read_first_group <= first_group;
    read_last_group <= last_group_flag;
    store_select <= read_select;
    store_half <= read_half;
    store_row <= read_row;
    store_high <= read_high;
    store_bank <= read_bank;
    store_first_group <= read_first_group;
    store_last_group <= read_last_group;
  end

  // Select the slice from the read data
  reg [63:0] store_word;

  always @(*) begin
    case (store_select)
      2'd0: store_word = low0_rdata;
      2'd1: store_word = low1_rdata;
      2'd2: store_word = high0_rdata;
      default: store_word = high1_rdata;
    endcase
  end

  always @(posedge clk) begin
    if (store_valid) begin
      slc_data <= store_half ? store_word[63:32] : store_word[31:0];
      slc_row <= store_row;
      slc_high <= store_high;
      slc_bank <= store_bank;
      slc_first_group <= store_first_group;
      slc_last_group <= store_last_group;
    end
  end

  // Follow the slices over the broadcast root and spine registers, which the
  // same reset clears, to the tiles' input registers
  always @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      spine_valid <= 1'b0;
    end else begin
      root_valid <= slc_valid;
      spine_valid <= root_valid;
    end
  end

  always @(posedge clk) begin
    root_bank <= slc_bank;
    spine_bank <= root_bank;
  end

  assign taken_bank_next = spine_valid ? spine_bank : taken_bank;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      taken_bank <= 1'b1;
    end else begin
      taken_bank <= taken_bank_next;
    end
  end

  // Free the slot and start the unload timer after the block's last read
  wire block_end = active & group_end & last_group_flag;
  reg [3:0] unload_delay;

  always @(posedge clk) begin
    if (restart) begin
      slot_release <= 1'b0;
      unload_delay <= 4'd0;
      unload_start <= 1'b0;
    end else begin
      slot_release <= block_end;
      unload_delay <= block_end ? UNLOAD_DELAY :
                      (unload_delay != 4'd0) ? unload_delay - 4'd1 : 4'd0;
      unload_start <= unload_delay == 4'd1;
    end
  end

  assign issue_idle = !active & (blocks_ready == 3'd0) & !read_busy & (descriptor_count == 3'd0) &
                      (go == {GO_LENGTH{1'b0}}) & !unload_pending & (unload_delay == 4'd0) &
                      !unload_start;

`ifndef SYNTHESIS
  // The first block of a run cannot be loaded and read before the preload
  // has landed, so no counter holds the first commit. Check that here.
  integer since_run_start;

  always @(posedge clk) begin
    if (!rst_n | run_start) begin
      since_run_start <= 0;
    end else if (since_run_start < PRELOAD_LEAD) begin
      since_run_start <= since_run_start + 1;
    end
    if (rst_n && commit && since_run_start < PRELOAD_LEAD) begin
      $error("bsa_issue: first group committed %0d cycles after run start, before the preload lands",
             since_run_start);
    end
    if (rst_n && load_group && active && !group_end) begin
      $error("bsa_issue: group loaded while the previous group is still issuing");
    end
  end
`endif

endmodule
