// ===========================================================================
// pse_tile_tree.sv  Partial sums of one channel's products
// ===========================================================================

module pse_tile_tree (
  input  logic [31:0][11:0]  product,
  output logic [3:0][14:0]   partial
);

  localparam int GROUP_SIZE = 8;

  for (genvar group = 0; group < 4; group++) begin : group_sum
    logic signed [14:0] sum;

    always_comb begin
      sum = '0;
      for (int index = 0; index < GROUP_SIZE; index++) begin
        sum = sum + 15'($signed(product[GROUP_SIZE * group + index]));
      end
    end

    assign partial[group] = sum;
  end

endmodule
