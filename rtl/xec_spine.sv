module xec_spine
  import xec_pkg::*;
(
  input  logic                   clk_spine,
  input  logic                   clk_east,
  input  logic [3:0]             clk_column,
  input  logic                   rst_sync_n,
  input  logic [2*BUS_NETS-1:0]  bus_tiles,
  output logic [2*BUS_NETS-1:0]  bus_spine,
  output logic [2*BUS_NETS-1:0]  res_out,
  input  logic                   memx_ld_valid,
  input  logic [2:0]             memx_ld_tile,
  input  logic [3:0]             memx_ld_lane,
  input  logic                   memx_ld_half,
  input  logic [2*LOAD_NETS-1:0] memx_ld_nets,
  output logic                   ld_valid,
  output logic [2:0]             ld_tile,
  output logic [3:0]             ld_lane,
  output logic                   ld_half,
  output logic [2*LOAD_NETS-1:0] ld_nets,
  input  logic                   copy_strobe,
  output logic                   ring_copy,
  output logic [7:0]             rst_tile_n,
  output logic [3:0]             reset_scan
);

  logic reset_first;
  logic reset_n;
  logic reset_east_n;

  // reset pipeline
  // Every tile has a reset register of its own, placed at the tile and clocked from the tile's own column
  // tap, so that each scan phase also clocks registers of the top. The keep attribute stops synthesis from
  // merging registers of equal input and clock: the two tiles of a column, and reset_first with column 1.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge clk_column[tile % 4]) begin
      rst_tile_n[tile] <= rst_sync_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk_spine) begin
    reset_first <= rst_sync_n;
  end

  // A column's chain 4c passes its two reset registers between the tiles, north first, and the south tile's
  // scan input takes the south register. A scan flop passes its bit on inverted, at QN.
  for (genvar column = 0; column < 4; column++) begin : g_reset_scan
    assign reset_scan[column] = ~rst_tile_n[4 + column];
  end

  always_ff @(posedge clk_spine) begin
    reset_n <= reset_first;
  end

  always_ff @(posedge clk_east) begin
    reset_east_n <= reset_first;
  end

  // spine register
  always_ff @(posedge clk_spine) begin
    if (!reset_n)
      bus_spine <= {BUS_NETS{NET_X}};
    else
      bus_spine <= bus_tiles;
  end

  // result register at the east edge
  always_ff @(posedge clk_east) begin
    if (!reset_east_n)
      res_out <= {BUS_NETS{NET_X}};
    else
      res_out <= bus_spine;
  end

  // load pipeline
  always_ff @(posedge clk_spine) begin
    if (!reset_n)
      ld_valid <= 1'b0;
    else
      ld_valid <= memx_ld_valid;
  end

  always_ff @(posedge clk_spine) begin
    ld_tile <= memx_ld_tile;
    ld_lane <= memx_ld_lane;
    ld_half <= memx_ld_half;
    ld_nets <= memx_ld_nets;
  end

  // copy strobe, one register to every tile
  always_ff @(posedge clk_spine) begin
    if (!reset_n)
      ring_copy <= 1'b0;
    else
      ring_copy <= copy_strobe;
  end

endmodule
