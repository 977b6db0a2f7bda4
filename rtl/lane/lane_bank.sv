// Lane state macro in four banks

module lane_bank #(
  parameter int WIDTH = 36
) (
  input  logic             clk,

  // Read
  input  logic             rd_en,
  input  logic [10:0]      rd_index,
  output logic [WIDTH-1:0] rd_data,

  // Write in the next cycle the enabled banks at one word
  input  logic [3:0]       wr_bank,
  input  logic [8:0]       wr_word,
  input  logic [WIDTH-1:0] wr_data,
  output logic [WIDTH-1:0] written
);

  localparam int BYTES = (WIDTH + 8) / 9;

  logic [3:0][WIDTH-1:0] bank_data;

  // Each bank takes its write from registers of its own, which the placer
  // keeps beside the bank, because the write port has half a cycle
  (* keep *) logic [3:0][WIDTH-1:0] data_q;
  (* keep *) logic [3:0][8:0]       word_q;
  logic [3:0]                       enable_q;

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++) begin
      data_q[b]   <= wr_data;
      word_q[b]   <= wr_word;
      enable_q[b] <= wr_bank[b];
    end

  assign written = data_q[0];

  for (genvar b = 0; b < 4; b++) begin : banks
    lane_macro #(.WIDTH(WIDTH), .ADDR_W(9)) macro (
      .clk,
      .rd_en,
      .rd_addr (rd_index[10:2]),
      .rd_data (bank_data[b]),
      .wr_en   (enable_q[b]),
      .wr_addr (word_q[b]),
      .wr_data (data_q[b]),
      .wr_be   ({BYTES{1'b1}})
    );
  end

  // Select the bank of the last read. A register holds the choice, because
  // the EBR's output reset, which could clear the other banks instead, is
  // timed to the inverted clock of the write port and would leave the read
  // decision half a cycle.
  logic [3:0] select_q;

  always_ff @(posedge clk)
    if (rd_en) select_q <= 4'b0001 << rd_index[1:0];

  always_comb begin
    rd_data = '0;
    for (int b = 0; b < 4; b++)
      if (select_q[b]) rd_data = rd_data | bank_data[b];
  end

endmodule
