// Data store

module vi_data (
  input  logic         clk,
  input  logic         rst_active,

  // S2 bank access of one group
  input  logic [1:0]   bank_enable,
  input  logic         bank_write,
  input  logic [7:0]   bank_row,
  input  logic [511:0] write_line,

  // S3 line register
  output logic [511:0] line
);

  logic [7:0][127:0]   bank_data;
  logic                read_group;

  // Banks: quarter q of a line in bank q (group 0) or bank q+4 (group 1)
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    vi_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_enable[bank / 4]),
      .we    (bank_write),
      .addr  (bank_row),
      .wdata (write_line[128*(bank % 4) +: 128]),
      .rdata (bank_data[bank])
    );
  end

  // Group read at S2
  always_ff @(posedge clk) begin
    if (rst_active) begin
      read_group <= 1'b0;
    end else begin
      read_group <= bank_enable[1];
    end
  end

  // Line register, one quarter from each bank pair
  always_ff @(posedge clk) begin
    if (rst_active) begin
      line <= '0;
    end else begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        line[128*quarter +: 128] <= read_group ? bank_data[quarter + 4] : bank_data[quarter];
      end
    end
  end

endmodule
