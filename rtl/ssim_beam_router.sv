// ============================================================
// ssim_beam_router.sv
// Routes lane cells to partitions with one skid entry
// ============================================================

module ssim_beam_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Geometry lane 0
  input  logic        lane0_valid,
  input  logic [4:0]  lane0_beam,
  input  logic [5:0]  lane0_bin,
  input  logic [9:0]  lane0_index0,
  input  logic [9:0]  lane0_index1,
  input  logic [15:0] lane0_amplitude,

  // Geometry lane 1
  input  logic        lane1_valid,
  input  logic [4:0]  lane1_beam,
  input  logic [5:0]  lane1_bin,
  input  logic [9:0]  lane1_index0,
  input  logic [9:0]  lane1_index1,
  input  logic [15:0] lane1_amplitude,

  // Front-end control
  output logic        stall,
  output logic        contention,
  output logic        busy,

  // Partition 0
  output logic        part0_cell_valid,
  output logic [2:0]  part0_cell_beam,
  output logic [5:0]  part0_cell_bin,
  output logic [9:0]  part0_cell_index0,
  output logic [9:0]  part0_cell_index1,
  output logic [15:0] part0_cell_amplitude,

  // Partition 1
  output logic        part1_cell_valid,
  output logic [2:0]  part1_cell_beam,
  output logic [5:0]  part1_cell_bin,
  output logic [9:0]  part1_cell_index0,
  output logic [9:0]  part1_cell_index1,
  output logic [15:0] part1_cell_amplitude,

  // Partition 2
  output logic        part2_cell_valid,
  output logic [2:0]  part2_cell_beam,
  output logic [5:0]  part2_cell_bin,
  output logic [9:0]  part2_cell_index0,
  output logic [9:0]  part2_cell_index1,
  output logic [15:0] part2_cell_amplitude,

  // Partition 3
  output logic        part3_cell_valid,
  output logic [2:0]  part3_cell_beam,
  output logic [5:0]  part3_cell_bin,
  output logic [9:0]  part3_cell_index0,
  output logic [9:0]  part3_cell_index1,
  output logic [15:0] part3_cell_amplitude
);

  // ============================================================
  // Contention
  // ============================================================

  // Cell fields: local beam, bin, index0, index1, amplitude
  logic [44:0] lane0_cell;
  logic [44:0] lane1_cell;
  logic        conflict;

  assign lane0_cell = {lane0_beam[4:2], lane0_bin, lane0_index0, lane0_index1, lane0_amplitude};
  assign lane1_cell = {lane1_beam[4:2], lane1_bin, lane1_index0, lane1_index1, lane1_amplitude};
  assign conflict   = !stall && lane0_valid && lane1_valid && (lane0_beam[1:0] == lane1_beam[1:0]);

  // Lane 1 parks its cell and the front end holds for the next cycle.
  // The skid entry is occupied exactly while stall is high.
  logic [1:0]  skid_partition;
  logic [44:0] skid_cell;
  logic        skid_clock;

  ssim_clock_gate u_skid_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (conflict),
    .test_enable (test_enable),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= conflict;
    end
  end

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_partition <= '0;
      skid_cell      <= '0;
    end else begin
      skid_partition <= lane1_beam[1:0];
      skid_cell      <= lane1_cell;
    end
  end

  assign contention = stall;

  // ============================================================
  // Per-partition arbitration
  // ============================================================

  logic [3:0]  route_load;
  logic [44:0] route_cell [4];
  logic [3:0]  output_busy;

  for (genvar p = 0; p < 4; p++) begin : gen_route
    localparam logic [1:0] PARTITION = 2'(p);

    logic lane0_hit;
    logic lane1_hit;

    assign lane0_hit     = lane0_valid && (lane0_beam[1:0] == PARTITION);
    assign lane1_hit     = lane1_valid && (lane1_beam[1:0] == PARTITION);
    assign route_load[p] = stall ? (skid_partition == PARTITION) : (lane0_hit || lane1_hit);
    assign route_cell[p] = stall ? skid_cell : (lane0_hit ? lane0_cell : lane1_cell);
  end

  ssim_beam_router_output u_part0_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .load           (route_load[0]),
    .load_cell      (route_cell[0]),
    .cell_valid     (part0_cell_valid),
    .cell_beam      (part0_cell_beam),
    .cell_bin       (part0_cell_bin),
    .cell_index0    (part0_cell_index0),
    .cell_index1    (part0_cell_index1),
    .cell_amplitude (part0_cell_amplitude),
    .busy           (output_busy[0])
  );

  ssim_beam_router_output u_part1_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .load           (route_load[1]),
    .load_cell      (route_cell[1]),
    .cell_valid     (part1_cell_valid),
    .cell_beam      (part1_cell_beam),
    .cell_bin       (part1_cell_bin),
    .cell_index0    (part1_cell_index0),
    .cell_index1    (part1_cell_index1),
    .cell_amplitude (part1_cell_amplitude),
    .busy           (output_busy[1])
  );

  ssim_beam_router_output u_part2_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .load           (route_load[2]),
    .load_cell      (route_cell[2]),
    .cell_valid     (part2_cell_valid),
    .cell_beam      (part2_cell_beam),
    .cell_bin       (part2_cell_bin),
    .cell_index0    (part2_cell_index0),
    .cell_index1    (part2_cell_index1),
    .cell_amplitude (part2_cell_amplitude),
    .busy           (output_busy[2])
  );

  ssim_beam_router_output u_part3_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .load           (route_load[3]),
    .load_cell      (route_cell[3]),
    .cell_valid     (part3_cell_valid),
    .cell_beam      (part3_cell_beam),
    .cell_bin       (part3_cell_bin),
    .cell_index0    (part3_cell_index0),
    .cell_index1    (part3_cell_index1),
    .cell_amplitude (part3_cell_amplitude),
    .busy           (output_busy[3])
  );

  assign busy = stall || (output_busy != 4'd0);

endmodule
