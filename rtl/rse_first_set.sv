// Lowest set bit

module rse_first_set #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] bits,
  output logic             found,
  output logic [WIDTH-1:0] first
);

  // Search groups of eight side by side, then pick the lowest group, to keep
  // the 128-slot search shallow
  localparam int GROUP = 8;
  localparam int GROUPS = WIDTH / GROUP;

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [WIDTH-1:0]  bit_first;

  // Find the lowest bit inside each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic below;
      below = 1'b0;
      for (int j = 0; j < GROUP; j++) begin
        bit_first[GROUP*g+j] = bits[GROUP*g+j] & ~below;
        below = below | bits[GROUP*g+j];
      end
      group_any[g] = below;
    end
  end

  // Find the lowest group
  always_comb begin
    logic below;
    below = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] & ~below;
      below = below | group_any[g];
    end
    found = below;
  end

  // Keep the lowest bit of the lowest group
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      first[i] = bit_first[i] & group_first[i/GROUP];
    end
  end

endmodule
