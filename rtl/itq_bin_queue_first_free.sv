// Lowest free queue entry

module itq_bin_queue_first_free (
  input  logic [127:0] entries,
  output logic         found,
  output logic [6:0]   index
);

  // Reduce pairs of subtrees, left first, in seven levels of 2:1 selects
  for (genvar level = 1; level <= 7; level++) begin : tree
    localparam int NODES = 128 >> level;

    logic [NODES-1:0]            valid;
    logic [NODES-1:0][level-1:0] position;

    for (genvar node = 0; node < NODES; node++) begin : pick
      if (level == 1) begin : leaf
        assign valid[node] = entries[2*node] | entries[2*node+1];
        assign position[node] = ~entries[2*node];
      end else begin : inner
        assign valid[node] = tree[level-1].valid[2*node] | tree[level-1].valid[2*node+1];
        assign position[node] = tree[level-1].valid[2*node]
                              ? {1'b0, tree[level-1].position[2*node]}
                              : {1'b1, tree[level-1].position[2*node+1]};
      end
    end
  end

  assign found = tree[7].valid[0];
  assign index = tree[7].position[0];

endmodule
