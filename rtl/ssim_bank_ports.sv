// ============================================================
// ssim_bank_ports.sv
// Bank port ownership, write-back slots and read registers
// ============================================================

module ssim_bank_ports (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             accumulate_read_valid,
  input  logic             accumulate_read_parity,
  input  logic [7:0]       accumulate_read_address,
  input  logic             accumulate_write_valid,
  input  logic             accumulate_write_parity,
  input  logic [7:0]       accumulate_write_address,
  input  logic [1:0][31:0] accumulate_sum,

  input  logic [3:0]       butterfly_read,
  input  logic [7:0]       butterfly_address_even,
  input  logic [7:0]       butterfly_address_odd,
  input  logic             butterfly_parity,
  input  logic [31:0]      butterfly_sum,
  input  logic [31:0]      butterfly_diff,

  input  logic [3:0]       readout_read,
  input  logic [7:0]       readout_address,

  input  logic             clear_active,
  input  logic [7:0]       clear_address,

  output logic [3:0]       bank_read_enable,
  output logic [3:0][7:0]  bank_read_address,
  input  logic [3:0][31:0] bank_read_data,
  output logic [3:0]       bank_write_enable,
  output logic [3:0][7:0]  bank_write_address,
  output logic [3:0][31:0] bank_write_data,

  output logic [3:0][31:0] read_data
);

  localparam int unsigned SLOT_DEPTH = 5;

  logic [3:0]                 slot_read;
  logic [7:0]                 slot_address_even;
  logic [7:0]                 slot_address_odd;
  logic [SLOT_DEPTH-1:0][3:0] record_write;
  logic [SLOT_DEPTH-1:0][7:0] record_address_even;
  logic [SLOT_DEPTH-1:0][7:0] record_address_odd;
  logic [SLOT_DEPTH-1:0]      record_butterfly;
  logic [SLOT_DEPTH-1:0]      record_parity;
  logic                       read_pending;
  logic                       clk_read;

  // ============================================================
  // Slot requests
  // ============================================================

  // A readout request pauses the butterfly issue, so the two never share a
  // slot. Each slot writes back exactly five edges after its read, which
  // gives every write edge the same single owner as its read edge.
  assign slot_read = butterfly_read | readout_read;
  assign slot_address_even = (|readout_read) ? readout_address : butterfly_address_even;
  assign slot_address_odd = (|readout_read) ? readout_address : butterfly_address_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= '0;
      record_address_even <= '0;
      record_address_odd <= '0;
      record_butterfly <= '0;
      record_parity <= '0;
    end else begin
      record_write <= {record_write[SLOT_DEPTH-2:0], slot_read};
      record_address_even <= {record_address_even[SLOT_DEPTH-2:0], slot_address_even};
      record_address_odd <= {record_address_odd[SLOT_DEPTH-2:0], slot_address_odd};
      record_butterfly <= {record_butterfly[SLOT_DEPTH-2:0], |butterfly_read};
      record_parity <= {record_parity[SLOT_DEPTH-2:0], butterfly_parity};
    end
  end

  // ============================================================
  // Bank ports
  // ============================================================

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic BANK_PARITY = bank[0];
    localparam int unsigned CHANNEL = bank / 2;

    logic       accumulate_read;
    logic       accumulate_write;
    logic       slot_write;
    logic       butterfly_write;
    logic [7:0] slot_write_address;

    // Port A, reads
    assign accumulate_read = accumulate_read_valid & (accumulate_read_parity == BANK_PARITY);
    assign bank_read_enable[bank] = accumulate_read | slot_read[bank];
    assign bank_read_address[bank] = accumulate_read ? accumulate_read_address
                                   : BANK_PARITY ? slot_address_odd : slot_address_even;

    // Port B, writes
    assign accumulate_write = accumulate_write_valid & (accumulate_write_parity == BANK_PARITY);
    assign slot_write = record_write[SLOT_DEPTH-1][bank];
    assign butterfly_write = slot_write & record_butterfly[SLOT_DEPTH-1];
    assign slot_write_address = BANK_PARITY ? record_address_odd[SLOT_DEPTH-1] : record_address_even[SLOT_DEPTH-1];

    assign bank_write_enable[bank] = clear_active | accumulate_write | slot_write;
    assign bank_write_address[bank] = clear_active ? clear_address
                                    : accumulate_write ? accumulate_write_address : slot_write_address;

    // Readout and clear write zero
    always_comb begin
      if (accumulate_write) begin
        bank_write_data[bank] = accumulate_sum[CHANNEL];
      end else if (butterfly_write) begin
        bank_write_data[bank] = (record_parity[SLOT_DEPTH-1] == BANK_PARITY) ? butterfly_sum : butterfly_diff;
      end else begin
        bank_write_data[bank] = 32'd0;
      end
    end

    port_a_single_owner : assert property (@(posedge clk) disable iff (!rst_n) !(accumulate_read && slot_read[bank]));
    port_b_single_owner : assert property (@(posedge clk) disable iff (!rst_n)
      !((clear_active && accumulate_write) || (clear_active && slot_write) || (accumulate_write && slot_write)));
  end

  slot_single_owner : assert property (@(posedge clk) disable iff (!rst_n) !((|butterfly_read) && (|readout_read)));

  // ============================================================
  // Read registers
  // ============================================================

  // Every macro output goes straight into a register. All four are
  // captured after any read; a bank that was not read holds its output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= |bank_read_enable;
    end
  end

  ssim_clock_gate u_read_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clock (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= bank_read_data;
    end
  end

endmodule
