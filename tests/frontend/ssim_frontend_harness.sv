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
  logic [31:0] column_delay      [GEOMETRY_LANES];
  logic [31:0] column_beam       [GEOMETRY_LANES];
  logic [15:0] column_phase0     [GEOMETRY_LANES];
  logic [15:0] column_phase1     [GEOMETRY_LANES];
  logic        lane_out_valid    [GEOMETRY_LANES];
  logic [4:0]  lane_out_beam     [GEOMETRY_LANES];
  logic [5:0]  lane_out_bin      [GEOMETRY_LANES];
  logic [9:0]  lane_out_index0   [GEOMETRY_LANES];
  logic [9:0]  lane_out_index1   [GEOMETRY_LANES];
  logic [15:0] lane_out_amplitude[GEOMETRY_LANES];
  logic        lane_busy         [GEOMETRY_LANES];
  logic [3:0]  cell_tile;
  logic        cell_tile_start;
  logic        cell_row_start;
  logic        cell_group_start;
  logic        cell_odd;
  logic [2:0]         row_shift;
  logic signed [16:0] row2_negative;
  logic signed [20:0] row2_group;
  logic signed [21:0] row2_group_negative;
  logic signed [23:0] row2_square;
  logic signed [24:0] row2_jump;
  logic signed [19:0] beam_row_group;
  logic signed [16:0] beam_row_negative;
  logic signed [16:0] col_negative;
  logic signed [16:0] col2_negative;
  logic signed [16:0] col_sum;
  logic signed [16:0] beam_col_negative;
  logic [15:0]        phase0_col_negative;
  logic [15:0]        phase1_col_negative;

  // The top loads these with the settings. The testbench holds its
  // settings for a burst, so here they follow them directly.
  ssim_geometry_constants u_constants (
    .group               (group),
    .delay_col           (delay_col),
    .delay_col2          (delay_col2),
    .delay_row2          (delay_row2),
    .beam_row            (beam_row),
    .beam_col            (beam_col),
    .phase0_col          (phase0_col),
    .phase1_col          (phase1_col),
    .row_shift           (row_shift),
    .row2_negative       (row2_negative),
    .row2_group          (row2_group),
    .row2_group_negative (row2_group_negative),
    .row2_square         (row2_square),
    .row2_jump           (row2_jump),
    .beam_row_group      (beam_row_group),
    .beam_row_negative   (beam_row_negative),
    .col_negative        (col_negative),
    .col2_negative       (col2_negative),
    .col_sum             (col_sum),
    .beam_col_negative   (beam_col_negative),
    .phase0_col_negative (phase0_col_negative),
    .phase1_col_negative (phase1_col_negative)
  );

  // The instances below copy the top's line for line. The test compares
  // them with ssim_top.sv before it simulates.
  ssim_tile_store u_tile_store (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready),
    .tile_last        (tile_last),
    .tile_data        (tile_data),
    .open_burst       (open_burst),
    .tile_last_error  (tile_last_error),
    .read_enable      (read_enable),
    .group            (group),
    .burst_read_done  (burst_read_done),
    .busy             (tile_store_busy),
    .stall            (stall),
    .lane0_valid      (lane_in_valid[0]),
    .lane0_record     (lane_in_record[0]),
    .lane1_valid      (lane_in_valid[1]),
    .lane1_record     (lane_in_record[1]),
    .cell_tile        (cell_tile),
    .cell_tile_start  (cell_tile_start),
    .cell_row_start   (cell_row_start),
    .cell_group_start (cell_group_start),
    .cell_odd         (cell_odd)
  );

  ssim_column_terms u_column_terms (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .stall               (stall),
    .cell_valid          (lane_in_valid[0]),
    .cell_tile_col       (cell_tile[1:0]),
    .cell_row_start      (cell_row_start),
    .cell_odd            (cell_odd),
    .delay_col           (delay_col),
    .delay_col2          (delay_col2),
    .beam_base           (beam_base),
    .beam_col            (beam_col),
    .phase0_base         (phase0_base),
    .phase0_col          (phase0_col),
    .phase1_base         (phase1_base),
    .phase1_col          (phase1_col),
    .col_negative        (col_negative),
    .col2_negative       (col2_negative),
    .col_sum             (col_sum),
    .beam_col_negative   (beam_col_negative),
    .phase0_col_negative (phase0_col_negative),
    .phase1_col_negative (phase1_col_negative),
    .lane0_delay         (column_delay[0]),
    .lane0_beam          (column_beam[0]),
    .lane0_phase0        (column_phase0[0]),
    .lane0_phase1        (column_phase1[0]),
    .lane1_delay         (column_delay[1]),
    .lane1_beam          (column_beam[1]),
    .lane1_phase0        (column_phase0[1]),
    .lane1_phase1        (column_phase1[1])
  );

  ssim_geometry_lane #(
    .GROUP_OFFSET (1'b0)
  ) u_lane0 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .stall               (stall),
    .in_valid            (lane_in_valid[0]),
    .in_record           (lane_in_record[0]),
    .in_tile_row         (cell_tile[3:2]),
    .in_tile_start       (cell_tile_start),
    .in_row_start        (cell_row_start),
    .in_group_start      (cell_group_start),
    .column_delay        (column_delay[0]),
    .column_beam         (column_beam[0]),
    .column_phase0       (column_phase0[0]),
    .column_phase1       (column_phase1[0]),
    .delay_base          (delay_base),
    .delay_row2          (delay_row2),
    .delay_height        (delay_height),
    .beam_row            (beam_row),
    .phase0_height       (phase0_height),
    .phase1_height       (phase1_height),
    .scale               (scale),
    .row_shift           (row_shift),
    .row2_negative       (row2_negative),
    .row2_group          (row2_group),
    .row2_group_negative (row2_group_negative),
    .row2_square         (row2_square),
    .row2_jump           (row2_jump),
    .beam_row_group      (beam_row_group),
    .beam_row_negative   (beam_row_negative),
    .out_valid           (lane_out_valid[0]),
    .out_beam            (lane_out_beam[0]),
    .out_bin             (lane_out_bin[0]),
    .out_index0          (lane_out_index0[0]),
    .out_index1          (lane_out_index1[0]),
    .out_amplitude       (lane_out_amplitude[0]),
    .busy                (lane_busy[0])
  );

  ssim_geometry_lane #(
    .GROUP_OFFSET (1'b1)
  ) u_lane1 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .stall               (stall),
    .in_valid            (lane_in_valid[1]),
    .in_record           (lane_in_record[1]),
    .in_tile_row         (cell_tile[3:2]),
    .in_tile_start       (cell_tile_start),
    .in_row_start        (cell_row_start),
    .in_group_start      (cell_group_start),
    .column_delay        (column_delay[1]),
    .column_beam         (column_beam[1]),
    .column_phase0       (column_phase0[1]),
    .column_phase1       (column_phase1[1]),
    .delay_base          (delay_base),
    .delay_row2          (delay_row2),
    .delay_height        (delay_height),
    .beam_row            (beam_row),
    .phase0_height       (phase0_height),
    .phase1_height       (phase1_height),
    .scale               (scale),
    .row_shift           (row_shift),
    .row2_negative       (row2_negative),
    .row2_group          (row2_group),
    .row2_group_negative (row2_group_negative),
    .row2_square         (row2_square),
    .row2_jump           (row2_jump),
    .beam_row_group      (beam_row_group),
    .beam_row_negative   (beam_row_negative),
    .out_valid           (lane_out_valid[1]),
    .out_beam            (lane_out_beam[1]),
    .out_bin             (lane_out_bin[1]),
    .out_index0          (lane_out_index0[1]),
    .out_index1          (lane_out_index1[1]),
    .out_amplitude       (lane_out_amplitude[1]),
    .busy                (lane_busy[1])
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
