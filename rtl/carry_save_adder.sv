// Sum of ROWS words as a sum word and a carry word, modulo 2^WIDTH
module carry_save_adder #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Each level turns every three rows into two.
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int n = 0; n < level; n++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] tree [LEVELS + 1][ROWS];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int n = 0; n < ROWS; n++) begin
        tree[level][n] = '0;
      end
    end
    tree[0] = rows;

    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < rows_at(level) / 3; group++) begin
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        a = tree[level][3*group];
        b = tree[level][3*group+1];
        c = tree[level][3*group+2];
        tree[level+1][2*group] = a ^ b ^ c;
        tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int rest = 0; rest < rows_at(level) % 3; rest++) begin
        tree[level+1][2*(rows_at(level)/3)+rest] = tree[level][3*(rows_at(level)/3)+rest];
      end
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = ROWS > 1 ? tree[LEVELS][1] : '0;

endmodule
