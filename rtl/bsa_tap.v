// IEEE 1149.1 TAP controller

module bsa_tap (
  input  wire       tck,
  input  wire       trst_n,
  input  wire       tms,
  input  wire       tdi,
  output reg        tdo,
  output reg        bist_mode,
  output reg        test_mode,
  output reg  [1:0] bist_start_request,
  output reg        bist_abort_toggle,
  input  wire       bist_started,
  input  wire       bist_done,
  input  wire       bist_pass,
  input  wire [3:0] bist_fail_memory,
  input  wire [7:0] bist_fail_address
);

  // Controller states
  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE = 4'hC;
  localparam [3:0] SELECT_DR = 4'h7;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SHIFT_DR = 4'h2;
  localparam [3:0] EXIT1_DR = 4'h1;
  localparam [3:0] PAUSE_DR = 4'h3;
  localparam [3:0] EXIT2_DR = 4'h0;
  localparam [3:0] UPDATE_DR = 4'h5;
  localparam [3:0] SELECT_IR = 4'h4;
  localparam [3:0] CAPTURE_IR = 4'hE;
  localparam [3:0] SHIFT_IR = 4'hA;
  localparam [3:0] EXIT1_IR = 4'h9;
  localparam [3:0] PAUSE_IR = 4'hB;
  localparam [3:0] EXIT2_IR = 4'h8;
  localparam [3:0] UPDATE_IR = 4'hD;

  // Instructions
  localparam [3:0] IDCODE = 4'b0001;
  localparam [3:0] MODE = 4'b0010;
  localparam [3:0] MBIST_CTRL = 4'b0011;
  localparam [3:0] MBIST_STATUS = 4'b0100;

  localparam [31:0] IDCODE_VALUE = 32'h1B5A0001;

  // MODE values
  localparam [1:0] MODE_BIST = 2'b01;
  localparam [1:0] MODE_SCAN = 2'b10;

  reg  [3:0]  state;
  reg  [3:0]  next_state;
  reg  [3:0]  instruction;
  reg  [3:0]  instruction_shift;
  reg  [31:0] data_shift;
  reg  [31:0] data_next;
  reg  [31:0] data_capture;
  reg  [1:0]  mode;
  wire        started_synced;
  wire        done_synced;

  // Move through the controller states
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // Shift and load the instruction
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction_shift <= 4'b0001;
    else if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  // Load IDCODE and clear MODE at the edge that enters Test-Logic-Reset rather than
  // one edge later, so that five edges with tms high leave both reset.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (next_state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // Synchronize the BIST state. The other status fields are held data, read only
  // while the synchronized DONE is high.
  bsa_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (tck),
    .d   ({bist_started, bist_done}),
    .q   ({started_synced, done_synced})
  );

  // Select what Capture-DR loads and where TDI enters
  always @(*) begin
    case (instruction)
      IDCODE: begin
        data_capture = IDCODE_VALUE;
        data_next = {tdi, data_shift[31:1]};
      end
      MODE: begin
        data_capture = {30'd0, mode};
        data_next = {30'd0, tdi, data_shift[1]};
      end
      MBIST_CTRL: begin
        data_capture = 32'd0;
        data_next = {30'd0, tdi, data_shift[1]};
      end
      MBIST_STATUS: begin
        data_capture = {16'd0,
                        started_synced & ~done_synced,
                        done_synced,
                        bist_pass & done_synced,
                        1'b0,
                        bist_fail_memory & {4{done_synced}},
                        bist_fail_address & {8{done_synced}}};
        data_next = {16'd0, tdi, data_shift[15:1]};
      end
      default: begin
        data_capture = 32'd0;
        data_next = {31'd0, tdi};
      end
    endcase
  end

  // Capture and shift the data register
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      data_shift <= 32'd0;
    else if (state == CAPTURE_DR)
      data_shift <= data_capture;
    else if (state == SHIFT_DR)
      data_shift <= data_next;
  end

  // Update MODE, cleared in Test-Logic-Reset
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mode <= 2'b00;
      bist_mode <= 1'b0;
      test_mode <= 1'b0;
    end else if (next_state == TEST_LOGIC_RESET) begin
      mode <= 2'b00;
      bist_mode <= 1'b0;
      test_mode <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MODE) begin
      mode <= data_shift[1:0];
      bist_mode <= data_shift[1:0] == MODE_BIST;
      test_mode <= data_shift[1:0] == MODE_SCAN;
    end
  end

  // Pass the BIST requests, ABORT ahead of START
  // ABORT toggles. Each START raises one of two request lines in turn and lowers the other, and only a rising
  // line starts a test, so trst_n and Test-Logic-Reset, which lower both lines together with the mode, never
  // start one.
  wire control_update = state == UPDATE_DR && instruction == MBIST_CTRL;
  wire start_update = control_update && !data_shift[1] && data_shift[0] && bist_mode;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_abort_toggle <= 1'b0;
    else if (control_update && data_shift[1])
      bist_abort_toggle <= ~bist_abort_toggle;
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_start_request <= 2'b00;
    else if (next_state == TEST_LOGIC_RESET)
      bist_start_request <= 2'b00;
    else if (start_update)
      bist_start_request <= bist_start_request[0] ? 2'b10 : 2'b01;
  end

  // Drive TDO from the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
