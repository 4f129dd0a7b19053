// Lowest set bit of a word. We build a balanced binary tree in heap order
// (node n has children 2n and 2n+1, leaves at WIDTH to 2*WIDTH-1), so the
// depth is log2(WIDTH) two-input levels. Each node passes up the found flag
// and the offset of its lower child when that child has a bit set, else the
// offset of its upper child with the level's bit added.
module imsic_find_first #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  logic              node_found [1:2*WIDTH-1];
  logic [LEVELS-1:0] node_index [1:2*WIDTH-1];

  // Leaves
  for (genvar leaf = 0; leaf < WIDTH; leaf++) begin : g_leaf
    assign node_found[WIDTH + leaf] = bits[leaf];
    assign node_index[WIDTH + leaf] = '0;
  end

  // Tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar node = 0; node < (WIDTH >> level); node++) begin : g_node
      localparam int HERE = (WIDTH >> level) + node;
      localparam logic [LEVELS-1:0] UPPER = LEVELS'(1) << (level - 1);

      assign node_found[HERE] = node_found[2*HERE] | node_found[2*HERE + 1];
      assign node_index[HERE] = node_found[2*HERE] ? node_index[2*HERE] : (node_index[2*HERE + 1] | UPPER);
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];

  initial begin
    assert (WIDTH == (1 << LEVELS));
  end

endmodule
