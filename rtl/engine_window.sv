// Engine window banks
module engine_window
  import fme_pkg::*;
(
    input  logic                               clk,
    input  logic                               rst_n,

    input  logic                               win_valid,
    input  logic [SLOT_W-1:0]                  win_slot,
    input  logic [ROW_W-1:0]                   win_row,
    input  logic [WORD_W-1:0]                  win_word,
    input  logic [63:0]                        win_data,

    input  logic [BANKS-1:0]                   read_enable,
    input  logic [BANKS-1:0][BANK_ADDR_W-1:0]  read_address,
    output logic [BANKS-1:0][63:0]             read_data,

    input  logic                               bist_active,
    input  logic                               bist_read_enable,
    input  logic                               bist_write_enable,
    input  logic [BANK_ADDR_W-1:0]             bist_address,
    input  logic [63:0]                        bist_write_data,
    output logic [BANKS-1:0][63:0]             bist_read_data
);

  logic [WORD_W-1:0]       write_bank;
  logic [BANKS-1:0]        write_enable_q;
  logic [BANK_ADDR_W-1:0]  write_address_q;
  logic [63:0]             write_data_q;

  // Skew odd rows by four banks
  assign write_bank = {win_word[2] ^ win_row[0], win_word[1:0]};

  // Register the decoded write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_enable_q[b] <= win_valid && (write_bank == WORD_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= {win_slot, win_row};
    write_data_q <= win_data;
  end

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_1r1w_128x64 u_bank (
        .clk(clk),
        .read_enable(read_enable[b]),
        .read_address(read_address[b]),
        .read_data(read_data[b]),
        .write_enable(write_enable_q[b]),
        .write_address(write_address_q),
        .write_data(write_data_q),
        .bist_active(bist_active),
        .bist_read_enable(bist_read_enable),
        .bist_write_enable(bist_write_enable),
        .bist_address(bist_address),
        .bist_write_data(bist_write_data)
    );
  end

  assign bist_read_data = read_data;

endmodule
