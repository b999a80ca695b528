// ============================================================
// ssim_top.sv
// Scene generator top level
// ============================================================

module ssim_top (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Tile stream
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic        tile_last,
  input  logic [63:0] tile_data,

  // Echo stream
  output logic        echo_valid,
  input  logic        echo_ready,
  output logic        echo_last,
  output logic [63:0] echo_data,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  // The chains are stitched in the layout, so scan_in has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // One lane would double the accumulation time; only two are built
  localparam int GEOMETRY_LANES = 2;

  // ============================================================
  // Resets
  // ============================================================

  // Each synchronized reset is also sampled as data by the other domain's
  // reset-copy synchronizer inside the register port.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic reg_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  ssim_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  ssim_reset_sync u_reset_reg (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  // ============================================================
  // Register port
  // ============================================================

  logic        bridge_request;
  logic        bridge_acknowledge;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic [31:0] core_read_data;
  logic        write_strobe;
  logic [31:0] file_read_data;

  ssim_reg_bridge_reg u_reg_bridge_reg (
    .clk_reg            (clk_reg),
    .rst_reg_n          (reg_rst_n),
    .test_enable        (scan_en),
    .core_rst_n         (core_rst_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .bridge_request     (bridge_request),
    .held_write         (held_write),
    .held_address       (held_address),
    .held_write_data    (held_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .core_read_data     (core_read_data)
  );

  ssim_reg_bridge_core u_reg_bridge_core (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .test_enable        (scan_en),
    .reg_rst_n          (reg_rst_n),
    .bridge_request     (bridge_request),
    .held_write         (held_write),
    .bridge_acknowledge (bridge_acknowledge),
    .core_read_data     (core_read_data),
    .write_strobe       (write_strobe),
    .file_read_data     (file_read_data)
  );

  // ============================================================
  // Register file and sequencer
  // ============================================================

  logic        start_request;
  logic        start_overrun;
  logic        settings_load;
  logic [2:0]  phase;
  logic [1:0]  outstanding;
  logic        open_burst;
  logic        read_enable;
  logic        burst_read_done;
  logic        front_busy;
  logic        tile_last_error;
  logic        contention;
  logic        xf_start;
  logic [3:0]  xf_saturated;
  logic [3:0]  xf_cleared;
  logic        readout_start;
  logic        burst_done;

  logic [2:0]  group;
  logic [3:0]  scale;
  logic [31:0] delay_base;
  logic [15:0] delay_col;
  logic [15:0] delay_col2;
  logic [15:0] delay_row2;
  logic [15:0] delay_height;
  logic [31:0] beam_base;
  logic [15:0] beam_row;
  logic [15:0] beam_col;
  logic        beam_last;
  logic [15:0] phase0_base;
  logic [15:0] phase0_col;
  logic [15:0] phase0_height;
  logic [15:0] phase1_base;
  logic [15:0] phase1_col;
  logic [15:0] phase1_height;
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

  ssim_reg_file u_reg_file (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .write_strobe        (write_strobe),
    .address             (held_address),
    .write_data          (held_write_data),
    .read_data           (file_read_data),
    .start_request       (start_request),
    .settings_load       (settings_load),
    .phase               (phase),
    .outstanding         (outstanding),
    .start_overrun       (start_overrun),
    .burst_done          (burst_done),
    .tile_last_error     (tile_last_error),
    .contention          (contention),
    .xf_saturated        (xf_saturated),
    .beam_last           (beam_last),
    .group               (group),
    .scale               (scale),
    .delay_base          (delay_base),
    .delay_col           (delay_col),
    .delay_col2          (delay_col2),
    .delay_row2          (delay_row2),
    .delay_height        (delay_height),
    .beam_base           (beam_base),
    .beam_row            (beam_row),
    .beam_col            (beam_col),
    .phase0_base         (phase0_base),
    .phase0_col          (phase0_col),
    .phase0_height       (phase0_height),
    .phase1_base         (phase1_base),
    .phase1_col          (phase1_col),
    .phase1_height       (phase1_height),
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

  ssim_sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .start_request   (start_request),
    .start_overrun   (start_overrun),
    .settings_load   (settings_load),
    .phase           (phase),
    .outstanding     (outstanding),
    .open_burst      (open_burst),
    .read_enable     (read_enable),
    .burst_read_done (burst_read_done),
    .front_busy      (front_busy),
    .xf_cleared      (xf_cleared),
    .xf_start        (xf_start),
    .readout_start   (readout_start),
    .burst_done      (burst_done)
  );

  // ============================================================
  // Front end
  // ============================================================

  logic        stall;
  logic        tile_store_busy;
  logic        router_busy;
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

  logic        part0_cell_valid;
  logic [2:0]  part0_cell_beam;
  logic [5:0]  part0_cell_bin;
  logic [9:0]  part0_cell_index0;
  logic [9:0]  part0_cell_index1;
  logic [15:0] part0_cell_amplitude;
  logic        part1_cell_valid;
  logic [2:0]  part1_cell_beam;
  logic [5:0]  part1_cell_bin;
  logic [9:0]  part1_cell_index0;
  logic [9:0]  part1_cell_index1;
  logic [15:0] part1_cell_amplitude;
  logic        part2_cell_valid;
  logic [2:0]  part2_cell_beam;
  logic [5:0]  part2_cell_bin;
  logic [9:0]  part2_cell_index0;
  logic [9:0]  part2_cell_index1;
  logic [15:0] part2_cell_amplitude;
  logic        part3_cell_valid;
  logic [2:0]  part3_cell_beam;
  logic [5:0]  part3_cell_bin;
  logic [9:0]  part3_cell_index0;
  logic [9:0]  part3_cell_index1;
  logic [15:0] part3_cell_amplitude;

  ssim_beam_router u_router (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .lane0_valid          (lane_out_valid[0]),
    .lane0_beam           (lane_out_beam[0]),
    .lane0_bin            (lane_out_bin[0]),
    .lane0_index0         (lane_out_index0[0]),
    .lane0_index1         (lane_out_index1[0]),
    .lane0_amplitude      (lane_out_amplitude[0]),
    .lane1_valid          (lane_out_valid[1]),
    .lane1_beam           (lane_out_beam[1]),
    .lane1_bin            (lane_out_bin[1]),
    .lane1_index0         (lane_out_index0[1]),
    .lane1_index1         (lane_out_index1[1]),
    .lane1_amplitude      (lane_out_amplitude[1]),
    .stall                (stall),
    .contention           (contention),
    .busy                 (router_busy),
    .part0_cell_valid     (part0_cell_valid),
    .part0_cell_beam      (part0_cell_beam),
    .part0_cell_bin       (part0_cell_bin),
    .part0_cell_index0    (part0_cell_index0),
    .part0_cell_index1    (part0_cell_index1),
    .part0_cell_amplitude (part0_cell_amplitude),
    .part1_cell_valid     (part1_cell_valid),
    .part1_cell_beam      (part1_cell_beam),
    .part1_cell_bin       (part1_cell_bin),
    .part1_cell_index0    (part1_cell_index0),
    .part1_cell_index1    (part1_cell_index1),
    .part1_cell_amplitude (part1_cell_amplitude),
    .part2_cell_valid     (part2_cell_valid),
    .part2_cell_beam      (part2_cell_beam),
    .part2_cell_bin       (part2_cell_bin),
    .part2_cell_index0    (part2_cell_index0),
    .part2_cell_index1    (part2_cell_index1),
    .part2_cell_amplitude (part2_cell_amplitude),
    .part3_cell_valid     (part3_cell_valid),
    .part3_cell_beam      (part3_cell_beam),
    .part3_cell_bin       (part3_cell_bin),
    .part3_cell_index0    (part3_cell_index0),
    .part3_cell_index1    (part3_cell_index1),
    .part3_cell_amplitude (part3_cell_amplitude)
  );

  // Empty front end for the drain
  assign front_busy = tile_store_busy || lane_busy[0] || lane_busy[1] || router_busy;

  // ============================================================
  // Echo collector
  // ============================================================

  logic [3:0]  part0_beams_done;
  logic [3:0]  part1_beams_done;
  logic [3:0]  part2_beams_done;
  logic [3:0]  part3_beams_done;
  logic        part0_rd_req;
  logic        part1_rd_req;
  logic        part2_rd_req;
  logic        part3_rd_req;
  logic [2:0]  part0_rd_beam;
  logic [2:0]  part1_rd_beam;
  logic [2:0]  part2_rd_beam;
  logic [2:0]  part3_rd_beam;
  logic [5:0]  part0_rd_sample;
  logic [5:0]  part1_rd_sample;
  logic [5:0]  part2_rd_sample;
  logic [5:0]  part3_rd_sample;
  logic        part0_rd_valid;
  logic        part1_rd_valid;
  logic        part2_rd_valid;
  logic        part3_rd_valid;
  logic [63:0] part0_rd_data;
  logic [63:0] part1_rd_data;
  logic [63:0] part2_rd_data;
  logic [63:0] part3_rd_data;

  ssim_echo_collector u_collector (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .readout_start     (readout_start),
    .burst_done        (burst_done),
    .beam_last         (beam_last),
    .part0_beams_done  (part0_beams_done),
    .part0_rd_req_q    (part0_rd_req),
    .part0_rd_beam_q   (part0_rd_beam),
    .part0_rd_sample_q (part0_rd_sample),
    .part0_rd_valid    (part0_rd_valid),
    .part0_rd_data     (part0_rd_data),
    .part1_beams_done  (part1_beams_done),
    .part1_rd_req_q    (part1_rd_req),
    .part1_rd_beam_q   (part1_rd_beam),
    .part1_rd_sample_q (part1_rd_sample),
    .part1_rd_valid    (part1_rd_valid),
    .part1_rd_data     (part1_rd_data),
    .part2_beams_done  (part2_beams_done),
    .part2_rd_req_q    (part2_rd_req),
    .part2_rd_beam_q   (part2_rd_beam),
    .part2_rd_sample_q (part2_rd_sample),
    .part2_rd_valid    (part2_rd_valid),
    .part2_rd_data     (part2_rd_data),
    .part3_beams_done  (part3_beams_done),
    .part3_rd_req_q    (part3_rd_req),
    .part3_rd_beam_q   (part3_rd_beam),
    .part3_rd_sample_q (part3_rd_sample),
    .part3_rd_valid    (part3_rd_valid),
    .part3_rd_data     (part3_rd_data),
    .echo_valid        (echo_valid),
    .echo_ready        (echo_ready),
    .echo_last         (echo_last),
    .echo_data         (echo_data)
  );

  // ============================================================
  // Partitions
  // ============================================================

  ssim_part u_part0 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .cell_valid     (part0_cell_valid),
    .cell_beam      (part0_cell_beam),
    .cell_bin       (part0_cell_bin),
    .cell_index0    (part0_cell_index0),
    .cell_index1    (part0_cell_index1),
    .cell_amplitude (part0_cell_amplitude),
    .xf_start       (xf_start),
    .xf_beams_done  (part0_beams_done),
    .xf_saturated   (xf_saturated[0]),
    .xf_cleared     (xf_cleared[0]),
    .rd_req         (part0_rd_req),
    .rd_beam        (part0_rd_beam),
    .rd_sample      (part0_rd_sample),
    .rd_valid       (part0_rd_valid),
    .rd_data        (part0_rd_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  ssim_part u_part1 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .cell_valid     (part1_cell_valid),
    .cell_beam      (part1_cell_beam),
    .cell_bin       (part1_cell_bin),
    .cell_index0    (part1_cell_index0),
    .cell_index1    (part1_cell_index1),
    .cell_amplitude (part1_cell_amplitude),
    .xf_start       (xf_start),
    .xf_beams_done  (part1_beams_done),
    .xf_saturated   (xf_saturated[1]),
    .xf_cleared     (xf_cleared[1]),
    .rd_req         (part1_rd_req),
    .rd_beam        (part1_rd_beam),
    .rd_sample      (part1_rd_sample),
    .rd_valid       (part1_rd_valid),
    .rd_data        (part1_rd_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  ssim_part u_part2 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .cell_valid     (part2_cell_valid),
    .cell_beam      (part2_cell_beam),
    .cell_bin       (part2_cell_bin),
    .cell_index0    (part2_cell_index0),
    .cell_index1    (part2_cell_index1),
    .cell_amplitude (part2_cell_amplitude),
    .xf_start       (xf_start),
    .xf_beams_done  (part2_beams_done),
    .xf_saturated   (xf_saturated[2]),
    .xf_cleared     (xf_cleared[2]),
    .rd_req         (part2_rd_req),
    .rd_beam        (part2_rd_beam),
    .rd_sample      (part2_rd_sample),
    .rd_valid       (part2_rd_valid),
    .rd_data        (part2_rd_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  ssim_part u_part3 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .cell_valid     (part3_cell_valid),
    .cell_beam      (part3_cell_beam),
    .cell_bin       (part3_cell_bin),
    .cell_index0    (part3_cell_index0),
    .cell_index1    (part3_cell_index1),
    .cell_amplitude (part3_cell_amplitude),
    .xf_start       (xf_start),
    .xf_beams_done  (part3_beams_done),
    .xf_saturated   (xf_saturated[3]),
    .xf_cleared     (xf_cleared[3]),
    .rd_req         (part3_rd_req),
    .rd_beam        (part3_rd_beam),
    .rd_sample      (part3_rd_sample),
    .rd_valid       (part3_rd_valid),
    .rd_data        (part3_rd_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // Chains 8 to 11 run through the top's own flip-flops
  assign scan_out[11:8] = 4'd0;

endmodule
