// Weight fetch beside a tile

`include "bsa_config.vh"

module bsa_wgt_fetch #(
  parameter COLS = `BSA_COLS,
  parameter START_STAGES = 2
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              fetch_start,
  input  wire [4:0]        fetch_group,
  input  wire              fetch_bank,
  input  wire              fetch_stop,
  input  wire              load_write,
  input  wire [7:0]        load_addr,
  input  wire [63:0]       load_data,
  output reg               sram_enable,
  output reg               sram_write,
  output reg  [7:0]        sram_addr,
  output reg  [63:0]       sram_wdata,
  input  wire [63:0]       sram_rdata,
  output reg               weight_write,
  output reg               weight_bank,
  output reg  [2:0]        weight_word,
  output reg  [8*COLS-1:0] weight_data
);

  // Carry the command over START_STAGES registers; every tile has the same
  // count, so every bank swap happens at the same edge
  wire       arrive_start;
  wire       arrive_stop;
  wire [4:0] arrive_group;
  wire       arrive_bank;

  generate
    if (START_STAGES == 0) begin : direct
      assign arrive_start = fetch_start;
      assign arrive_stop = fetch_stop;
      assign arrive_group = fetch_group;
      assign arrive_bank = fetch_bank;
    end else begin : start_pipe
      reg [START_STAGES-1:0] start_stage;
      reg [START_STAGES-1:0] stop_stage;
      reg [START_STAGES-1:0] bank_stage;
      reg [4:0]              group_stage [0:START_STAGES-1];
      integer s;

      always @(posedge clk) begin
        if (!rst_n) begin
          start_stage <= {START_STAGES{1'b0}};
          stop_stage <= {START_STAGES{1'b0}};
        end else begin
          start_stage[0] <= fetch_start;
          stop_stage[0] <= fetch_stop;
          for (s = 1; s < START_STAGES; s = s + 1) begin
            start_stage[s] <= start_stage[s-1];
            stop_stage[s] <= stop_stage[s-1];
          end
        end
      end

      always @(posedge clk) begin
        bank_stage[0] <= fetch_bank;
        group_stage[0] <= fetch_group;
        for (s = 1; s < START_STAGES; s = s + 1) begin
          bank_stage[s] <= bank_stage[s-1];
          group_stage[s] <= group_stage[s-1];
        end
      end

      assign arrive_start = start_stage[START_STAGES-1];
      assign arrive_stop = stop_stage[START_STAGES-1];
      assign arrive_group = group_stage[START_STAGES-1];
      assign arrive_bank = bank_stage[START_STAGES-1];
    end
  endgenerate

  // Read eight words, one per cycle
  reg       reading;
  reg [2:0] read_word;
  reg [4:0] read_group;
  reg       read_bank;

  wire       begin_read = arrive_start & !arrive_stop;
  wire       fetch_read = begin_read | (reading & !arrive_stop);
  wire [2:0] word = begin_read ? 3'd0 : read_word;
  wire [4:0] group = begin_read ? arrive_group : read_group;
  wire       bank = begin_read ? arrive_bank : read_bank;

  always @(posedge clk) begin
    if (!rst_n | arrive_stop) begin
      reading <= 1'b0;
      read_word <= 3'd0;
    end else if (fetch_read) begin
      reading <= word != 3'd7;
      read_word <= word + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (begin_read) begin
      read_group <= arrive_group;
      read_bank <= arrive_bank;
    end
  end

  // Weight port writes win over a fetch read; they only come while the engine is idle
  // The reset stops reads but not writes, because the port still passes on the beats that it took before the
  // reset.
  always @(posedge clk) begin
    sram_enable <= (fetch_read & rst_n) | load_write;
    sram_write <= load_write;
  end

  always @(posedge clk) begin
    if (fetch_read | load_write) begin
      sram_addr <= load_write ? load_addr : {group, word};
    end
  end

  always @(posedge clk) begin
    if (load_write) begin
      sram_wdata <= load_data;
    end
  end

  // Follow each read to the tile
  // A stop ends the reads but lets the words already read reach the tile. The
  // slices read before a clear reach the tiles as well, and the first of a group
  // must find all eight of its words.
  reg       port_valid;
  reg [2:0] port_word;
  reg       port_bank;
  reg       data_valid;
  reg [2:0] data_word;
  reg       data_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      data_valid <= 1'b0;
      weight_write <= 1'b0;
    end else begin
      port_valid <= fetch_read & !load_write;
      data_valid <= port_valid;
      weight_write <= data_valid;
    end
  end

  always @(posedge clk) begin
    port_word <= word;
    port_bank <= bank;
    data_word <= port_word;
    data_bank <= port_bank;
  end

  always @(posedge clk) begin
    if (data_valid) begin
      weight_bank <= data_bank;
      weight_word <= data_word;
      weight_data <= sram_rdata[8*COLS-1:0];
    end
  end

endmodule
