// Operand queue

module m2l_operand_queue #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_first,
  input  logic [WIDTH-1:0] push_second,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [2:0]       count
);

  localparam int DEPTH = 6;

  logic                  entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0][WIDTH-1:0] entries_next;
  logic [2:0]            base;

  // Shift out at the head, append two at the tail
  assign base = count - {2'd0, pop};

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (pop && index < DEPTH - 1) begin
        entries_next[index] = entries[index + 1];
      end
      else begin
        entries_next[index] = entries[index];
      end
      if (push && 3'(index) == base) begin
        entries_next[index] = push_first;
      end
      if (push && 3'(index) == base + 3'd1) begin
        entries_next[index] = push_second;
      end
    end
  end

  m2l_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (push | pop),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entries <= entries_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
    end
    else begin
      count <= count + (push ? 3'd2 : 3'd0) - {2'd0, pop};
    end
  end

  assign head = entries[0];

  // Pushes and pops stay within the queue
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(pop && count == '0));
      assert (!(push && base > 3'(DEPTH - 2)));
    end
  end

endmodule
