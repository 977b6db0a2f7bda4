// Trace queue in distributed RAM

module trace_queue #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] store [16];
  logic [4:0]       write_ptr, read_ptr;

  assign full  = write_ptr == {~read_ptr[4], read_ptr[3:0]};
  assign valid = write_ptr != read_ptr;
  assign head  = store[read_ptr[3:0]];

  // Write without reset so the store maps to DPR16X4
  always_ff @(posedge clk)
    if (push && !full && !flush) store[write_ptr[3:0]] <= push_data;

  always_ff @(posedge clk)
    if (flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push && !full) write_ptr <= write_ptr + 1'b1;
      if (pop && valid)  read_ptr  <= read_ptr + 1'b1;
    end

endmodule
