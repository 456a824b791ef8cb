// Coefficient SRAM of one radio, shared by its loader and APB, the loader first.
module txdfe_coef_ram (
  input  logic clk,
  input  logic cross_rst_n,            // clk end of the APB crossing
  input  logic scan_en,

  // loader, read data two cycles later
  input  logic loader_read,
  input  logic [7:0] loader_address,

  // APB access, started by a one-cycle pulse with steady address and data
  input  logic access,
  input  logic access_write,
  input  logic [7:0] access_address,
  input  logic [63:0] access_data,
  output logic access_done,            // read data valid for a read

  output logic [63:0] read_data        // held until the next read
);

  logic access_pending;
  logic access_write_q;
  logic [7:0] access_address_q;
  logic grant;
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic read_taken;
  logic access_issued;
  logic access_read;
  logic read_clk;

  // APB REQUEST, waits for a cycle that the loader leaves free
  assign grant = access_pending & ~loader_read;

  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      access_pending <= 1'b0;
      access_issued <= 1'b0;
      access_read <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (access) begin
        access_pending <= 1'b1;
      end else if (grant) begin
        access_pending <= 1'b0;
      end
      access_issued <= grant;
      access_read <= access_issued;
      access_done <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    access_write_q <= access_write;
    access_address_q <= access_address;
  end

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    ram_enable <= loader_read | grant;
    ram_write <= grant & access_write_q;
    ram_address <= loader_read ? loader_address : access_address_q;
  end

  // The write data is taken in the grant cycle, the only cycle whose data the
  // SRAM writes. The radio's own grant keeps this register apart from the other
  // radio's, which would otherwise hold the same APB data and be merged into one
  // set driving both SRAMs across the die.
  always_ff @(posedge clk) begin
    if (grant) begin
      ram_write_data <= access_data;
    end
  end

  fakeram_256x64 u_sram (
    .rd_out  (ram_read_data),
    .addr_in (ram_address),
    .we_in   (ram_write),
    .wd_in   (ram_write_data),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

  // READ DATA, taken only after a read so that nothing depends on rd_out at other times
  always_ff @(posedge clk) begin
    read_taken <= ram_enable & ~ram_write;
  end

  txdfe_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_taken),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_read_data;
  end

endmodule
