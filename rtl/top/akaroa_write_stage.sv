// Register stage beside a bank for the buffer writes and write progress of the expander across the die.
module akaroa_write_stage
  import akaroa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // FROM THE EXPANDER
  input  logic                  in_write_valid,
  input  logic                  in_write_bank,
  input  logic [7:0]            in_write_address,
  input  logic [31:0]           in_write_data,
  input  logic                  in_written_valid,
  input  logic [SLICE_BITS-1:0] in_written,
  input  logic                  in_drained,

  // TO THE BUFFER PORT
  output logic                  write_valid,
  output logic                  write_bank,
  output logic [7:0]            write_address,
  output logic [31:0]           write_data,
  output logic                  written_valid,
  output logic [SLICE_BITS-1:0] written,
  output logic                  drained
);

  // Writes and progress move together, so a read still follows the write of its word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      written_valid <= 1'b0;
      written <= '0;
      drained <= 1'b0;
    end else begin
      write_valid <= in_write_valid;
      written_valid <= in_written_valid;
      written <= in_written;
      drained <= in_drained;
    end
  end

  // The expander holds its word between writes, so these run without an enable.
  always_ff @(posedge clk) begin
    write_bank <= in_write_bank;
    write_address <= in_write_address;
    write_data <= in_write_data;
  end

endmodule
