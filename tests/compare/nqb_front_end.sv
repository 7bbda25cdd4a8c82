// Setup and walker as one unit, for the proof of the pair against the reference pair.
module nqb_front_end
  import nqb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,
  input  logic [5:0]                            frame_mtw,
  input  logic [4:0]                            frame_mth,
  input  logic                                  in_valid,
  input  logic [PRIM_EOF_BIT:0]                 in_data,
  output logic                                  prim_discard,
  output logic                                  prim_take,
  output logic                                  lane_advance,
  output logic [LANES-1:0]                      lane_valid,
  output logic [LANES-1:0][MT_W-1:0]            lane_mt,
  output logic [LANES-1:0][2:0][COARSE_R_W-1:0] lane_reduced,
  output logic [2:0][7:0][COARSE_T_W-1:0]       row_terms,
  output logic [2:0][7:0][COARSE_T_W-1:0]       column_terms,
  output logic [PRIM_ID_W-1:0]                  lane_prim_id,
  output logic                                  lane_out_enable,
  output logic                                  lane_out_from_skid,
  output logic                                  lane_skid_enable,
  output logic                                  grp_valid,
  input  logic                                  grp_ready,
  output logic                                  grp_eof
);

  logic               setup_valid;
  walk_prim_t         setup_prim;
  walk_window_t [2:0] setup_window;

  nqb_edge_setup u_setup (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .frame_mtw    (frame_mtw),
    .frame_mth    (frame_mth),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .advance      (prim_take),
    .prim_discard (prim_discard),
    .out_valid    (setup_valid),
    .out_prim     (setup_prim),
    .out_window   (setup_window)
  );

  nqb_mt_walk u_walk (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .setup_valid        (setup_valid),
    .setup_prim         (setup_prim),
    .setup_window       (setup_window),
    .prim_take          (prim_take),
    .lane_advance       (lane_advance),
    .lane_valid         (lane_valid),
    .lane_mt            (lane_mt),
    .lane_reduced       (lane_reduced),
    .row_terms          (row_terms),
    .column_terms       (column_terms),
    .lane_prim_id       (lane_prim_id),
    .lane_out_enable    (lane_out_enable),
    .lane_out_from_skid (lane_out_from_skid),
    .lane_skid_enable   (lane_skid_enable),
    .grp_valid          (grp_valid),
    .grp_ready          (grp_ready),
    .grp_eof            (grp_eof)
  );

endmodule
