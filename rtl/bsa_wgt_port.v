// Weight load port

module bsa_wgt_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         idle,
  input  wire         run_start,
  input  wire         wgt_base_write,
  input  wire [7:0]   wgt_base,
  input  wire         wgt_valid,
  output reg          wgt_ready,
  output wire         wgt_ready_next,
  input  wire [127:0] wgt_data,
  output reg  [7:0]   store_write,
  output reg  [7:0]   store_addr,
  output reg  [127:0] store_data
);

  reg         beat_valid;
  reg [127:0] beat_data;
  reg [1:0]   pair;
  reg [7:0]   word_offset;

  wire restart;

  // Port registers
  assign wgt_ready_next = rst_n & idle;

  always @(posedge clk) begin
    wgt_ready <= wgt_ready_next;
  end

  always @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= wgt_valid & wgt_ready;
  end

  always @(posedge clk) begin
    beat_data <= wgt_data;
  end

  // Beat count
  // A beat already in the port register at a restart keeps the old count.
  assign restart = run_start | wgt_base_write;

  always @(posedge clk) begin
    if (!rst_n | restart) begin
      pair <= 2'd0;
      word_offset <= 8'd0;
    end else if (beat_valid) begin
      pair <= pair + 2'd1;
      if (pair == 2'd3)
        word_offset <= word_offset + 8'd1;
    end
  end

  // SRAM write stage
  // Leave store_write without a reset, so that a beat taken at the edge before a core reset is still written.
  // beat_valid is reset and clears it one edge later.
  always @(posedge clk) begin
    if (beat_valid)
      store_write <= {{2{pair == 2'd3}}, {2{pair == 2'd2}}, {2{pair == 2'd1}}, {2{pair == 2'd0}}};
    else
      store_write <= 8'd0;
  end

  always @(posedge clk) begin
    if (beat_valid) begin
      store_addr <= wgt_base + word_offset;
      store_data <= beat_data;
    end
  end

endmodule
