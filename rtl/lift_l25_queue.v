module lift_l25_queue #(
  parameter DEPTH = 4,
  parameter POINTER = 2,
  parameter WIDTH = 44
) (
  input clk,
  input reset,
  input push,
  input [WIDTH-1:0] push_data,
  input pop,
  output head_valid,
  output [WIDTH-1:0] head_data
);

  reg [WIDTH-1:0] entries [0:DEPTH-1];
  reg [POINTER-1:0] read_pointer;
  reg [POINTER-1:0] write_pointer;
  reg [POINTER:0] count;

  localparam integer LAST_INDEX = DEPTH - 1;
  localparam [POINTER-1:0] LAST = LAST_INDEX[POINTER-1:0];

  wire [POINTER-1:0] read_next = (read_pointer == LAST) ? {POINTER{1'b0}} : read_pointer + 1'b1;
  wire [POINTER-1:0] write_next = (write_pointer == LAST) ? {POINTER{1'b0}} : write_pointer + 1'b1;

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= {POINTER{1'b0}};
      write_pointer <= {POINTER{1'b0}};
      count <= {(POINTER + 1){1'b0}};
    end else begin
      if (push)
        write_pointer <= write_next;
      if (pop)
        read_pointer <= read_next;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  always @(posedge clk) begin
    if (push)
      entries[write_pointer] <= push_data;
  end

  assign head_valid = count != 0;
  assign head_data = entries[read_pointer];

endmodule
