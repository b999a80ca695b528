// ============================================================
// ssim_frontend_harness.sv
// Tile store and geometry lanes wired as in ssim_top
// ============================================================

module ssim_frontend_harness (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Tile stream
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic        tile_last,
  input  logic [63:0] tile_data,

  // Sequencer
  input  logic        open_burst,
  output logic        tile_last_error,
  input  logic        read_enable,
  output logic        burst_read_done,
  output logic        tile_store_busy,

  // Active settings
  input  logic [2:0]  group,
  input  logic [3:0]  scale,
  input  logic [31:0] delay_base,
  input  logic [15:0] delay_col,
  input  logic [15:0] delay_col2,
  input  logic [15:0] delay_row2,
  input  logic [15:0] delay_height,
  input  logic [31:0] beam_base,
  input  logic [15:0] beam_row,
  input  logic [15:0] beam_col,
  input  logic [15:0] phase0_base,
  input  logic [15:0] phase0_col,
  input  logic [15:0] phase0_height,
  input  logic [15:0] phase1_base,
  input  logic [15:0] phase1_col,
  input  logic [15:0] phase1_height,

  // Beam router
  input  logic        stall,
  output logic        lane0_out_valid,
  output logic [4:0]  lane0_out_beam,
  output logic [5:0]  lane0_out_bin,
  output logic [9:0]  lane0_out_index0,
  output logic [9:0]  lane0_out_index1,
  output logic [15:0] lane0_out_amplitude,
  output logic        lane0_busy,
  output logic        lane1_out_valid,
  output logic [4:0]  lane1_out_beam,
  output logic [5:0]  lane1_out_bin,
  output logic [9:0]  lane1_out_index0,
  output logic [9:0]  lane1_out_index1,
  output logic [15:0] lane1_out_amplitude,
  output logic        lane1_busy
);

  localparam int GEOMETRY_LANES = 2;

  // ============================================================
  // Front end
  // ============================================================

  logic        lane_in_valid     [GEOMETRY_LANES];
  logic [31:0] lane_in_record    [GEOMETRY_LANES];
  logic [6:0]  lane_in_row       [GEOMETRY_LANES];
  logic [6:0]  lane_in_col       [GEOMETRY_LANES];
  logic        lane_out_valid    [GEOMETRY_LANES];
  logic [4:0]  lane_out_beam     [GEOMETRY_LANES];
  logic [5:0]  lane_out_bin      [GEOMETRY_LANES];
  logic [9:0]  lane_out_index0   [GEOMETRY_LANES];
  logic [9:0]  lane_out_index1   [GEOMETRY_LANES];
  logic [15:0] lane_out_amplitude[GEOMETRY_LANES];
  logic        lane_busy         [GEOMETRY_LANES];

  // The instances below copy the top's line for line. The test compares
  // them with ssim_top.sv before it simulates.
  ssim_tile_store u_tile_store (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_last       (tile_last),
    .tile_data       (tile_data),
    .open_burst      (open_burst),
    .tile_last_error (tile_last_error),
    .read_enable     (read_enable),
    .group           (group),
    .burst_read_done (burst_read_done),
    .busy            (tile_store_busy),
    .stall           (stall),
    .lane0_valid     (lane_in_valid[0]),
    .lane0_record    (lane_in_record[0]),
    .lane0_row       (lane_in_row[0]),
    .lane0_col       (lane_in_col[0]),
    .lane1_valid     (lane_in_valid[1]),
    .lane1_record    (lane_in_record[1]),
    .lane1_row       (lane_in_row[1]),
    .lane1_col       (lane_in_col[1])
  );

  ssim_geometry_lane u_lane0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .stall         (stall),
    .in_valid      (lane_in_valid[0]),
    .in_record     (lane_in_record[0]),
    .in_row        (lane_in_row[0]),
    .in_col        (lane_in_col[0]),
    .delay_base    (delay_base),
    .delay_col     (delay_col),
    .delay_col2    (delay_col2),
    .delay_row2    (delay_row2),
    .delay_height  (delay_height),
    .beam_base     (beam_base),
    .beam_row      (beam_row),
    .beam_col      (beam_col),
    .phase0_base   (phase0_base),
    .phase0_col    (phase0_col),
    .phase0_height (phase0_height),
    .phase1_base   (phase1_base),
    .phase1_col    (phase1_col),
    .phase1_height (phase1_height),
    .scale         (scale),
    .out_valid     (lane_out_valid[0]),
    .out_beam      (lane_out_beam[0]),
    .out_bin       (lane_out_bin[0]),
    .out_index0    (lane_out_index0[0]),
    .out_index1    (lane_out_index1[0]),
    .out_amplitude (lane_out_amplitude[0]),
    .busy          (lane_busy[0])
  );

  ssim_geometry_lane u_lane1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .stall         (stall),
    .in_valid      (lane_in_valid[1]),
    .in_record     (lane_in_record[1]),
    .in_row        (lane_in_row[1]),
    .in_col        (lane_in_col[1]),
    .delay_base    (delay_base),
    .delay_col     (delay_col),
    .delay_col2    (delay_col2),
    .delay_row2    (delay_row2),
    .delay_height  (delay_height),
    .beam_base     (beam_base),
    .beam_row      (beam_row),
    .beam_col      (beam_col),
    .phase0_base   (phase0_base),
    .phase0_col    (phase0_col),
    .phase0_height (phase0_height),
    .phase1_base   (phase1_base),
    .phase1_col    (phase1_col),
    .phase1_height (phase1_height),
    .scale         (scale),
    .out_valid     (lane_out_valid[1]),
    .out_beam      (lane_out_beam[1]),
    .out_bin       (lane_out_bin[1]),
    .out_index0    (lane_out_index0[1]),
    .out_index1    (lane_out_index1[1]),
    .out_amplitude (lane_out_amplitude[1]),
    .busy          (lane_busy[1])
  );

  // ============================================================
  // Lane outputs
  // ============================================================

  assign lane0_out_valid     = lane_out_valid[0];
  assign lane0_out_beam      = lane_out_beam[0];
  assign lane0_out_bin       = lane_out_bin[0];
  assign lane0_out_index0    = lane_out_index0[0];
  assign lane0_out_index1    = lane_out_index1[0];
  assign lane0_out_amplitude = lane_out_amplitude[0];
  assign lane0_busy          = lane_busy[0];

  assign lane1_out_valid     = lane_out_valid[1];
  assign lane1_out_beam      = lane_out_beam[1];
  assign lane1_out_bin       = lane_out_bin[1];
  assign lane1_out_index0    = lane_out_index0[1];
  assign lane1_out_index1    = lane_out_index1[1];
  assign lane1_out_amplitude = lane_out_amplitude[1];
  assign lane1_busy          = lane_busy[1];

endmodule
