module xec_cluster
  import xec_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_ring,
  input  logic                 clk_scan,
  input  logic                 rst_core_n,
  input  logic                 rst_ring_n,
  input  logic [LANES-1:0]     op_t0_valid,
  input  logic [32*LANES-1:0]  op_t0_word,
  input  logic [LANES-1:0]     op_t1_valid,
  input  logic [32*LANES-1:0]  op_t1_word,
  input  logic [LANES-1:0]     op_t2_valid,
  input  logic [32*LANES-1:0]  op_t2_word,
  input  logic [LANES-1:0]     op_t3_valid,
  input  logic [32*LANES-1:0]  op_t3_word,
  input  logic [LANES-1:0]     op_t4_valid,
  input  logic [32*LANES-1:0]  op_t4_word,
  input  logic [LANES-1:0]     op_t5_valid,
  input  logic [32*LANES-1:0]  op_t5_word,
  input  logic [LANES-1:0]     op_t6_valid,
  input  logic [32*LANES-1:0]  op_t6_word,
  input  logic [LANES-1:0]     op_t7_valid,
  input  logic [32*LANES-1:0]  op_t7_word,
  input  logic                 mem_req_valid,
  input  logic                 mem_req_write,
  input  logic                 mem_req_unknown,
  input  logic [1:0]           mem_req_bank,
  input  logic [7:0]           mem_req_addr,
  input  logic [7:0]           mem_req_wmask,
  input  logic [1:0]           mem_req_quarter,
  input  logic [2:0]           mem_req_tile,
  input  logic [3:0]           mem_req_lane,
  input  logic                 mem_req_half,
  input  logic [63:0]          mem_req_wx,
  input  logic [15:0]          mem_rd_value,
  output logic [63:0]          res_out,
  input  logic                 ring_in,
  input  logic                 ring_shift,
  input  logic                 ring_update,
  output logic                 ring_out,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [18:0]          scan_in,
  output logic [18:0]          scan_out
);

  logic                     clk_core_west;
  logic                     clk_ring_west;
  logic [3:0]               clk_core_column;
  logic [3:0]               clk_ring_column;
  logic                     rst_core_sync_n;
  logic                     rst_ring_sync_n;
  logic [7:0]               rst_tile_n;
  logic [7:0][2*SLOTS-1:0]  bus_tile;
  logic [2*BUS_NETS-1:0]    bus_spine;
  logic                     memx_ld_valid;
  logic [2:0]               memx_ld_tile;
  logic [3:0]               memx_ld_lane;
  logic                     memx_ld_half;
  logic [2*LOAD_NETS-1:0]   memx_ld_nets;
  logic                     ld_valid;
  logic [2:0]               ld_tile;
  logic [3:0]               ld_lane;
  logic                     ld_half;
  logic [2*LOAD_NETS-1:0]   ld_nets;
  logic                     chain_in;
  logic                     chain_shift;
  logic                     chain_out;
  logic [6:0]               ring_link;
  logic                     copy_strobe;
  logic                     ring_copy;
  logic [3:0][3:0]          scan_link;
  logic [3:0]               reset_scan;

  // clocks
  xec_scan_clocks u_scan_clocks (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .scan_en        (scan_en),
    .clk_core_column(clk_core_column),
    .clk_ring_column(clk_ring_column),
    .clk_core_west  (clk_core_west),
    .clk_ring_west  (clk_ring_west)
  );

  // reset synchronizers
  xec_reset_sync u_reset_core (
    .clk       (clk_core_west),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_core_sync_n)
  );

  xec_reset_sync u_reset_ring (
    .clk       (clk_ring_west),
    .rst_pin_n (rst_ring_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_ring_sync_n)
  );

  // ring ports and copy strobe
  xec_ring_top u_ring_top (
    .clk_ring       (clk_ring_west),
    .clk_core       (clk_core_west),
    .rst_ring_sync_n(rst_ring_sync_n),
    .rst_core_sync_n(rst_core_sync_n),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .chain_in       (chain_in),
    .chain_shift    (chain_shift),
    .chain_out      (chain_out),
    .copy_strobe    (copy_strobe)
  );

  // memory
  xec_memx u_memx (
    .clk            (clk_core_west),
    .rst_sync_n     (rst_core_sync_n),
    .scan_en        (scan_en),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_unknown(mem_req_unknown),
    .mem_req_bank   (mem_req_bank),
    .mem_req_addr   (mem_req_addr),
    .mem_req_wmask  (mem_req_wmask),
    .mem_req_quarter(mem_req_quarter),
    .mem_req_tile   (mem_req_tile),
    .mem_req_lane   (mem_req_lane),
    .mem_req_half   (mem_req_half),
    .mem_req_wx     (mem_req_wx),
    .mem_rd_value   (mem_rd_value),
    .ld_valid       (memx_ld_valid),
    .ld_tile        (memx_ld_tile),
    .ld_lane        (memx_ld_lane),
    .ld_half        (memx_ld_half),
    .ld_nets        (memx_ld_nets)
  );

  // spine and east edge
  xec_spine u_spine (
    .clk_spine    (clk_core_column[1]),
    .clk_east     (clk_core_column[3]),
    .clk_column   (clk_core_column),
    .rst_sync_n   (rst_core_sync_n),
    .bus_tiles    (bus_tile),
    .bus_spine    (bus_spine),
    .res_out      (res_out),
    .memx_ld_valid(memx_ld_valid),
    .memx_ld_tile (memx_ld_tile),
    .memx_ld_lane (memx_ld_lane),
    .memx_ld_half (memx_ld_half),
    .memx_ld_nets (memx_ld_nets),
    .ld_valid     (ld_valid),
    .ld_tile      (ld_tile),
    .ld_lane      (ld_lane),
    .ld_half      (ld_half),
    .ld_nets      (ld_nets),
    .copy_strobe  (copy_strobe),
    .ring_copy    (ring_copy),
    .rst_tile_n   (rst_tile_n),
    .reset_scan   (reset_scan)
  );

  // tiles
  xec_tile u_tile_n0 (
    .clk_core  (clk_core_column[0]),
    .clk_ring  (clk_ring_column[0]),
    .rst_core_n(rst_tile_n[0]),
    .tile_id   (3'd0),
    .op_valid  (op_t0_valid),
    .op_word   (op_t0_word),
    .bus_in    (bus_spine),
    .bus_out   (bus_tile[0]),
    .ld_valid  (ld_valid),
    .ld_tile   (ld_tile),
    .ld_lane   (ld_lane),
    .ld_half   (ld_half),
    .ld_nets   (ld_nets),
    .ring_copy (ring_copy),
    .ring_in   (chain_in),
    .ring_shift(chain_shift),
    .ring_out  (ring_link[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_link[0])
  );

  xec_tile u_tile_n1 (
    .clk_core  (clk_core_column[1]),
    .clk_ring  (clk_ring_column[1]),
    .rst_core_n(rst_tile_n[1]),
    .tile_id   (3'd1),
    .op_valid  (op_t1_valid),
    .op_word   (op_t1_word),
    .bus_in    (bus_spine),
    .bus_out   (bus_tile[1]),
    .ld_valid  (ld_valid),
    .ld_tile   (ld_tile),
    .ld_lane   (ld_lane),
    .ld_half   (ld_half),
    .ld_nets   (ld_nets),
    .ring_copy (ring_copy),
    .ring_in   (ring_link[0]),
    .ring_shift(chain_shift),
    .ring_out  (ring_link[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_link[1])
  );

  xec_tile u_tile_n2 (
    .clk_core  (clk_core_column[2]),
    .clk_ring  (clk_ring_column[2]),
    .rst_core_n(rst_tile_n[2]),
    .tile_id   (3'd2),
    .op_valid  (op_t2_valid),
    .op_word   (op_t2_word),
    .bus_in    (bus_spine),
    .bus_out   (bus_tile[2]),
    .ld_valid  (ld_valid),
    .ld_tile   (ld_tile),
    .ld_lane   (ld_lane),
    .ld_half   (ld_half),
    .ld_nets   (ld_nets),
    .ring_copy (ring_copy),
    .ring_in   (ring_link[1]),
    .ring_shift(chain_shift),
    .ring_out  (ring_link[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_link[2])
  );

  xec_tile u_tile_n3 (
    .clk_core  (clk_core_column[3]),
    .clk_ring  (clk_ring_column[3]),
    .rst_core_n(rst_tile_n[3]),
    .tile_id   (3'd3),
    .op_valid  (op_t3_valid),
    .op_word   (op_t3_word),
    .bus_in    (bus_spine),
    .bus_out   (bus_tile[3]),
    .ld_valid  (ld_valid),
    .ld_tile   (ld_tile),
    .ld_lane   (ld_lane),
    .ld_half   (ld_half),
    .ld_nets   (ld_nets),
    .ring_copy (ring_copy),
    .ring_in   (ring_link[2]),
    .ring_shift(chain_shift),
    .ring_out  (ring_link[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_link[3])
  );

  xec_tile u_tile_s0 (
    .clk_core  (clk_core_column[0]),
    .clk_ring  (clk_ring_column[0]),
    .rst_core_n(rst_tile_n[4]),
    .tile_id   (3'd4),
    .op_valid  (op_t4_valid),
    .op_word   (op_t4_word),
    .bus_in    (bus_spine),
    .bus_out   (bus_tile[4]),
    .ld_valid  (ld_valid),
    .ld_tile   (ld_tile),
    .ld_lane   (ld_lane),
    .ld_half   (ld_half),
    .ld_nets   (ld_nets),
    .ring_copy (ring_copy),
    .ring_in   (ring_link[6]),
    .ring_shift(chain_shift),
    .ring_out  (chain_out),
    .scan_en   (scan_en),
    .scan_in   ({scan_link[0][3:1], reset_scan[0]}),
    .scan_out  (scan_out[3:0])
  );

  xec_tile u_tile_s1 (
    .clk_core  (clk_core_column[1]),
    .clk_ring  (clk_ring_column[1]),
    .rst_core_n(rst_tile_n[5]),
    .tile_id   (3'd5),
    .op_valid  (op_t5_valid),
    .op_word   (op_t5_word),
    .bus_in    (bus_spine),
    .bus_out   (bus_tile[5]),
    .ld_valid  (ld_valid),
    .ld_tile   (ld_tile),
    .ld_lane   (ld_lane),
    .ld_half   (ld_half),
    .ld_nets   (ld_nets),
    .ring_copy (ring_copy),
    .ring_in   (ring_link[5]),
    .ring_shift(chain_shift),
    .ring_out  (ring_link[6]),
    .scan_en   (scan_en),
    .scan_in   ({scan_link[1][3:1], reset_scan[1]}),
    .scan_out  (scan_out[7:4])
  );

  xec_tile u_tile_s2 (
    .clk_core  (clk_core_column[2]),
    .clk_ring  (clk_ring_column[2]),
    .rst_core_n(rst_tile_n[6]),
    .tile_id   (3'd6),
    .op_valid  (op_t6_valid),
    .op_word   (op_t6_word),
    .bus_in    (bus_spine),
    .bus_out   (bus_tile[6]),
    .ld_valid  (ld_valid),
    .ld_tile   (ld_tile),
    .ld_lane   (ld_lane),
    .ld_half   (ld_half),
    .ld_nets   (ld_nets),
    .ring_copy (ring_copy),
    .ring_in   (ring_link[4]),
    .ring_shift(chain_shift),
    .ring_out  (ring_link[5]),
    .scan_en   (scan_en),
    .scan_in   ({scan_link[2][3:1], reset_scan[2]}),
    .scan_out  (scan_out[11:8])
  );

  xec_tile u_tile_s3 (
    .clk_core  (clk_core_column[3]),
    .clk_ring  (clk_ring_column[3]),
    .rst_core_n(rst_tile_n[7]),
    .tile_id   (3'd7),
    .op_valid  (op_t7_valid),
    .op_word   (op_t7_word),
    .bus_in    (bus_spine),
    .bus_out   (bus_tile[7]),
    .ld_valid  (ld_valid),
    .ld_tile   (ld_tile),
    .ld_lane   (ld_lane),
    .ld_half   (ld_half),
    .ld_nets   (ld_nets),
    .ring_copy (ring_copy),
    .ring_in   (ring_link[3]),
    .ring_shift(chain_shift),
    .ring_out  (ring_link[4]),
    .scan_en   (scan_en),
    .scan_in   ({scan_link[3][3:1], reset_scan[3]}),
    .scan_out  (scan_out[15:12])
  );

  // top chains are stitched after synthesis
  assign scan_out[18:16] = '0;

endmodule
