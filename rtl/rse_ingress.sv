// Flit ingress and slot allocation

module rse_ingress
  import rse_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           flush,
  input  logic                           accept_flits,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [TILE_W-1:0]              in_tile,
  input  logic [DIMS*DIM_W-1:0]          in_coord,
  input  logic [FLIT_W-1:0]              in_data,

  output logic                           lk_valid,
  output logic [SLOT_W-1:0]              lk_slot,
  output logic [TILE_W-1:0]              lk_tile,
  output logic [DIMS*DIM_W-1:0]          lk_coord,

  output logic                           write_valid,
  output logic [SLOT_W-1:0]              write_slot,
  output logic [FLIT_W-1:0]              write_data,

  input  logic                           drop_valid,
  input  logic [SLOT_W-1:0]              drop_slot,
  input  logic [BANKS-1:0]               release_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]   release_slot
);

  // One flit may sit in the capture register and one more may be taken in
  // the cycle in which in_ready is seen high, before either is counted
  localparam int READY_MARGIN = 2;

  logic                    flit_valid;
  logic [TILE_W-1:0]       flit_tile;
  logic [DIMS*DIM_W-1:0]   flit_coord;
  logic [FLIT_W-1:0]       flit_data;

  logic [SLOTS-1:0]        free_mask;
  logic                    spare_valid;
  logic [SLOT_W-1:0]       spare_slot;
  logic                    spare_needed;
  logic                    any_free;
  logic [SLOTS-1:0]        first_free;
  logic [SLOT_W-1:0]       first_slot;
  logic [SLOTS-1:0]        taken;

  logic                    release_any;
  logic [SLOT_W-1:0]       release_one;
  logic [SLOTS-1:0]        returned;

  logic [SLOT_W:0]         occupied;
  logic [SLOT_W:0]         occupied_next;

  // Capture the pins
  // in_ready is the port itself, a flop cleared by the core reset, so a flit
  // is captured exactly when the pins show a transfer.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    flit_tile <= in_tile;
    flit_coord <= in_coord;
    flit_data <= in_data;
  end

  // Look up and stage the captured flit
  assign lk_valid = flit_valid;
  assign lk_slot = spare_slot;
  assign lk_tile = flit_tile;
  assign lk_coord = flit_coord;

  assign write_valid = flit_valid;
  assign write_slot = spare_slot;
  assign write_data = flit_data;

  // Keep one free slot in hand for the next flit
  rse_first_set #(
    .WIDTH (SLOTS)
  ) u_first_free (
    .bits  (free_mask),
    .found (any_free),
    .first (first_free)
  );

  always_comb begin
    first_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      first_slot = first_slot | ({SLOT_W{first_free[s]}} & SLOT_W'(s));
    end
  end

  assign spare_needed = ~spare_valid | flit_valid;
  assign taken = first_free & {SLOTS{spare_needed}};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      spare_valid <= 1'b0;
      spare_slot <= '0;
    end else if (spare_needed) begin
      spare_valid <= any_free;
      spare_slot <= first_slot;
    end
  end

  // Collect returned slots
  always_comb begin
    release_one = '0;
    for (int b = 0; b < BANKS; b++) begin
      release_one = release_one | ({SLOT_W{release_valid[b]}} & release_slot[b]);
    end
  end

  assign release_any = |release_valid;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      returned[s] = (release_any & (release_one == SLOT_W'(s))) | (drop_valid & (drop_slot == SLOT_W'(s)));
    end
  end

  // Update the free list
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      free_mask <= '1;
    end else begin
      free_mask <= (free_mask & ~taken) | returned;
    end
  end

  // Count occupied slots for in_ready
  assign occupied_next = occupied + (SLOT_W+1)'(flit_valid) - (SLOT_W+1)'(release_any) - (SLOT_W+1)'(drop_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      occupied <= '0;
      in_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      in_ready <= accept_flits & (occupied_next <= (SLOT_W+1)'(SLOTS - READY_MARGIN));
    end
  end

`ifndef SYNTHESIS
  // The checks wait for the first reset: before it the reset synchronizer's
  // output and every register hold whatever they powered up with, which a
  // simulation with random initial values shows.
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check slot ownership
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !flush) begin
      assert (!flit_valid || spare_valid);
      assert ((release_valid & (release_valid - 1'b1)) == '0);
      assert (!release_any || !free_mask[release_one]);
      assert (!release_any || !spare_valid || release_one != spare_slot);
      assert (!drop_valid || !free_mask[drop_slot]);
      assert (!drop_valid || !spare_valid || drop_slot != spare_slot);
    end
  end
`endif

endmodule
