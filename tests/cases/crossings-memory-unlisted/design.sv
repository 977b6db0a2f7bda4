// Dual-clock RAMs

module crossing_case (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        write_a,
  input  logic [8:0]  write_address_a,
  input  logic [35:0] write_data_a,
  input  logic [8:0]  read_address_b,
  output logic [35:0] read_data_b,
  input  logic [3:0]  small_address_a,
  input  logic [3:0]  small_data_a,
  input  logic [3:0]  small_address_b,
  output logic [3:0]  small_data_b
);

  logic [35:0] store [512];
  logic [3:0]  table_ram [16];

  always_ff @(posedge clk_a)
    if (write_a) begin
      store[write_address_a]     <= write_data_a;
      table_ram[small_address_a] <= small_data_a;
    end

  always_ff @(posedge clk_b) begin
    read_data_b  <= store[read_address_b];
    small_data_b <= table_ram[small_address_b];
  end

endmodule
