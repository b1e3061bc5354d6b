// Memory BIST sequencer

module bsa_mbist (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bist_mode,
  input  wire [1:0]  bist_start_request,
  input  wire        bist_abort_toggle,
  output reg         bist_hold,
  output wire        hold_next,
  output reg         test_enable,
  output reg         test_write,
  output reg  [7:0]  test_addr,
  output reg         test_data,
  input  wire [12:0] collar_fail,
  output reg         bist_started,
  output reg         bist_done,
  output reg         bist_pass,
  output reg  [3:0]  bist_fail_memory,
  output reg  [7:0]  bist_fail_address
);

  // March C- elements
  localparam [2:0] WRITE_ZERO = 3'd0;
  localparam [2:0] UP_READ_ZERO = 3'd1;
  localparam [2:0] UP_READ_ONE = 3'd2;
  localparam [2:0] DOWN_READ_ZERO = 3'd3;
  localparam [2:0] DOWN_READ_ONE = 3'd4;
  localparam [2:0] READ_ZERO = 3'd5;

  wire       mode_synced;
  wire [1:0] start_synced;
  wire       abort_synced;
  reg  [1:0] start_previous;
  reg        abort_previous;
  reg        start_pending;
  reg        running;
  reg  [2:0] element;
  reg  [7:0] address;
  reg        second_operation;
  reg        last_issued;
  reg        last_delayed;
  reg        last_compared;
  reg        read_delayed;
  reg        read_compared;
  reg  [7:0] address_delayed;
  reg  [7:0] address_compared;
  reg  [3:0] lowest_failing;

  // Synchronize the TAP controls
  bsa_sync #(
    .WIDTH (4)
  ) u_tap_sync (
    .clk (clk),
    .d   ({bist_mode, bist_start_request, bist_abort_toggle}),
    .q   ({mode_synced, start_synced, abort_synced})
  );

  always @(posedge clk) begin
    start_previous <= start_synced;
    abort_previous <= abort_synced;
  end

  // Start on a rising request line only. A TAP reset lowers the lines and the mode together,
  // and a falling line starts nothing, whichever of them resolves first.
  wire start_request = |(start_synced & ~start_previous);
  wire abort_request = abort_synced ^ abort_previous;

  // Take a START one edge after its line rises, and only while the mode is high.
  always @(posedge clk) begin
    start_pending <= start_request;
  end

  // Stop on ABORT or on leaving BIST mode. The hold then falls at the same edge as
  // the test bus enable, so no collar is handed back in the middle of an access.
  wire stop = abort_request | ~mode_synced;
  wire start = start_pending & mode_synced & ~stop;

  assign hold_next = rst_n & mode_synced;

  always @(posedge clk) begin
    bist_hold <= hold_next;
  end

  // Decode the current operation
  wire two_operations = element != WRITE_ZERO && element != READ_ZERO;
  wire going_down = element == DOWN_READ_ZERO || element == DOWN_READ_ONE;
  wire read_one = element == UP_READ_ONE || element == DOWN_READ_ONE;
  wire operation_write = element == WRITE_ZERO || second_operation;
  wire operation_data = second_operation ? ~read_one : read_one;
  wire last_address = going_down ? address == 8'd0 : address == 8'd255;
  wire element_end = last_address && (second_operation || !two_operations);
  wire sequence_end = element_end && element == READ_ZERO;

  // Step through the elements
  always @(posedge clk) begin
    if (!rst_n || stop) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= WRITE_ZERO;
      address <= 8'd0;
      second_operation <= 1'b0;
    end else if (running) begin
      if (two_operations && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (sequence_end) begin
          running <= 1'b0;
        end else if (element_end) begin
          case (element)
            WRITE_ZERO: begin
              element <= UP_READ_ZERO;
              address <= 8'd0;
            end
            UP_READ_ZERO: begin
              element <= UP_READ_ONE;
              address <= 8'd0;
            end
            UP_READ_ONE: begin
              element <= DOWN_READ_ZERO;
              address <= 8'd255;
            end
            DOWN_READ_ZERO: begin
              element <= DOWN_READ_ONE;
              address <= 8'd255;
            end
            default: begin
              element <= READ_ZERO;
              address <= 8'd0;
            end
          endcase
        end else begin
          address <= going_down ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // Drive the test bus
  always @(posedge clk) begin
    if (!rst_n || stop || !running) begin
      test_enable <= 1'b0;
      test_write <= 1'b0;
      last_issued <= 1'b0;
    end else begin
      test_enable <= 1'b1;
      test_write <= operation_write;
      last_issued <= sequence_end;
    end
  end

  always @(posedge clk) begin
    test_addr <= address;
    test_data <= operation_data;
  end

  // Follow each read to its compare
  always @(posedge clk) begin
    if (!rst_n || stop) begin
      read_delayed <= 1'b0;
      read_compared <= 1'b0;
      last_delayed <= 1'b0;
      last_compared <= 1'b0;
    end else begin
      read_delayed <= test_enable & ~test_write;
      read_compared <= read_delayed;
      last_delayed <= last_issued;
      last_compared <= last_delayed;
    end
  end

  always @(posedge clk) begin
    address_delayed <= test_addr;
    address_compared <= address_delayed;
  end

  // Report the state with one bit changing at a time, because the TAP synchronizes
  // both bits apart. Idle is 00, running 10 and finished 11.
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_started <= 1'b0;
      bist_done <= 1'b0;
    end else if (stop) begin
      bist_started <= bist_started & bist_done;
    end else if (start) begin
      bist_started <= 1'b1;
      bist_done <= 1'b0;
    end else if (last_compared) begin
      bist_done <= 1'b1;
    end
  end

  // Pick the lowest failing memory of this cycle
  integer index;

  always @(*) begin
    lowest_failing = 4'd0;
    for (index = 12; index >= 0; index = index - 1) begin
      if (collar_fail[index])
        lowest_failing = index[3:0];
    end
  end

  // Record the first failure. The record is cleared as the first read element
  // begins, 256 cycles after DONE falls, so the held fields never change while
  // the TAP can still see DONE high.
  wire clear_record = running && element == WRITE_ZERO && element_end;

  always @(posedge clk) begin
    if (clear_record) begin
      bist_pass <= 1'b1;
      bist_fail_memory <= 4'd0;
      bist_fail_address <= 8'd0;
    end else if (read_compared && bist_pass && |collar_fail) begin
      bist_pass <= 1'b0;
      bist_fail_memory <= lowest_failing;
      bist_fail_address <= address_compared;
    end
  end

endmodule
