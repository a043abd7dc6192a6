// Reference tile cache
module top_tile_cache (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               invalidate,

    input  logic [3:0]         lookup_valid,
    input  logic [3:0]         lookup_pin,
    input  logic [3:0][2:0]    lookup_ref,
    input  logic [3:0][7:0]    lookup_tile_x,
    input  logic [3:0][9:0]    lookup_tile_y,
    input  logic [3:0][31:0]   lookup_address,
    output logic [3:0]         lookup_done,
    output logic [5:0]         lookup_index,
    input  logic [3:0]         release_pins,
    output logic [63:0]        tile_valid,

    input  logic [3:0]         read_valid,
    input  logic [3:0][1:0]    read_bank,
    input  logic [3:0][7:0]    read_address,
    output logic [3:0]         read_grant,
    output logic [3:0][127:0]  read_data,

    output logic               refill_valid,
    input  logic               refill_ready,
    output logic [5:0]         refill_index,
    output logic [31:0]        refill_address,
    input  logic               write_valid,
    input  logic [5:0]         write_index,
    input  logic [2:0]         write_row,
    input  logic [255:0]       write_data,
    input  logic               write_last,

    output logic               idle,

    input  logic               bist_active,
    input  logic               bist_enable,
    input  logic               bist_write,
    input  logic [7:0]         bist_address,
    input  logic [127:0]       bist_write_data,
    output logic [3:0][127:0]  bist_read_data
);

  localparam int TILES = 64;
  localparam int KEY_W = 21;

  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_COMPARE,
    LOOKUP_RESOLVE
  } lookup_state_t;

  // Tags
  logic [KEY_W-1:0] tile_key [TILES];
  logic [TILES-1:0] tile_pending;
  logic [TILES-1:0] pin_mask [4];
  logic [TILES-1:0] pinned;

  // Lookup pipeline
  lookup_state_t    lookup_state;
  logic [1:0]       lookup_pointer;
  logic [1:0]       chosen_context;
  logic             chosen_any;
  logic [1:0]       request_context;
  logic             request_pin;
  logic [KEY_W-1:0] request_key;
  logic [31:0]      request_address;
  logic [TILES-1:0] hit_vector;
  logic             hit;
  logic [5:0]       hit_index;
  logic [5:0]       victim;
  logic             victim_eligible;
  logic             allocate;
  logic             resolve;
  logic [5:0]       resolve_index;

  // Bank access
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_write_data;
  logic [3:0][127:0] bank_read_data;
  logic [3:0]        bank_read_issued;
  logic [3:0][1:0]   bank_pointer;
  logic [3:0]        refill_bank;

  // Pick the next context to look up, round robin
  always_comb begin
    chosen_any = 1'b0;
    chosen_context = lookup_pointer;
    for (int step = 0; step < 4; step++) begin
      if (!chosen_any && lookup_valid[2'(lookup_pointer + 2'(step))]) begin
        chosen_any = 1'b1;
        chosen_context = 2'(lookup_pointer + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
      lookup_pointer <= '0;
    end else begin
      case (lookup_state)
        LOOKUP_IDLE: begin
          if (chosen_any) begin
            lookup_state <= LOOKUP_COMPARE;
            lookup_pointer <= chosen_context + 2'd1;
          end
        end
        LOOKUP_COMPARE: begin
          lookup_state <= LOOKUP_RESOLVE;
        end
        default: begin
          if (resolve) begin
            lookup_state <= LOOKUP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_state == LOOKUP_IDLE) begin
      request_context <= chosen_context;
      request_pin <= lookup_pin[chosen_context];
      request_key <= {lookup_ref[chosen_context], lookup_tile_x[chosen_context], lookup_tile_y[chosen_context]};
      request_address <= lookup_address[chosen_context];
    end
  end

  // Compare against every tag that is valid or on its way
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      hit_vector[tile] <= (tile_valid[tile] || tile_pending[tile]) && (tile_key[tile] == request_key);
    end
  end

  always_comb begin
    hit = |hit_vector;
    hit_index = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (hit_vector[tile]) begin
        hit_index = hit_index | 6'(tile);
      end
    end
  end

  // Take a victim that no fill has pinned and no refill is writing
  always_comb begin
    pinned = pin_mask[0] | pin_mask[1] | pin_mask[2] | pin_mask[3];
  end

  assign victim_eligible = !tile_pending[victim] && !pinned[victim];
  assign allocate = (lookup_state == LOOKUP_RESOLVE) && !hit && victim_eligible && refill_ready;
  assign resolve = (lookup_state == LOOKUP_RESOLVE) && (hit || allocate);
  assign resolve_index = hit ? hit_index : victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (allocate || !victim_eligible) begin
      victim <= victim + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      tile_key[victim] <= request_key;
    end
  end

  // Update valid, pending and pin state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
      tile_pending <= '0;
      for (int index = 0; index < 4; index++) begin
        pin_mask[index] <= '0;
      end
    end else if (invalidate) begin
      tile_valid <= '0;
      tile_pending <= '0;
      for (int index = 0; index < 4; index++) begin
        pin_mask[index] <= '0;
      end
    end else begin
      if (allocate) begin
        tile_valid[victim] <= 1'b0;
        tile_pending[victim] <= 1'b1;
      end
      if (write_valid && write_last) begin
        tile_valid[write_index] <= 1'b1;
        tile_pending[write_index] <= 1'b0;
      end
      for (int index = 0; index < 4; index++) begin
        if (release_pins[index]) begin
          pin_mask[index] <= '0;
        end
      end
      if (resolve && request_pin) begin
        pin_mask[request_context][resolve_index] <= 1'b1;
      end
    end
  end

  always_comb begin
    lookup_done = '0;
    lookup_done[request_context] = resolve;
  end

  assign lookup_index = resolve_index;
  assign refill_valid = allocate;
  assign refill_index = victim;
  assign refill_address = request_address;
  assign idle = (lookup_state == LOOKUP_IDLE) && (tile_pending == '0);

  // Grant each bank to the refill first, then to the fills in turn
  always_comb begin
    read_grant = '0;
    for (int bank = 0; bank < 4; bank++) begin
      refill_bank[bank] = write_valid && (write_index[0] == 1'(bank >> 1));
      bank_enable[bank] = refill_bank[bank];
      bank_write[bank] = refill_bank[bank];
      bank_address[bank] = {write_index[5:1], write_row};
      bank_write_data[bank] = bank[0] ? write_data[255:128] : write_data[127:0];
      for (int step = 0; step < 4; step++) begin
        if (!bank_enable[bank] && read_valid[2'(bank_pointer[bank] + 2'(step))] && (read_bank[2'(bank_pointer[bank] + 2'(step))] == 2'(bank))) begin
          bank_enable[bank] = 1'b1;
          bank_address[bank] = read_address[2'(bank_pointer[bank] + 2'(step))];
          read_grant[2'(bank_pointer[bank] + 2'(step))] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pointer <= '0;
      bank_read_issued <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_read_issued[bank] <= bank_enable[bank] && !bank_write[bank];
        for (int index = 0; index < 4; index++) begin
          if (read_grant[index] && (read_bank[index] == 2'(bank))) begin
            bank_pointer[bank] <= 2'(index + 1);
          end
        end
      end
    end
  end

  // Bank macros
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_sp_256x128 u_bank (
        .clk(clk),
        .enable(bank_enable[bank]),
        .write(bank_write[bank]),
        .address(bank_address[bank]),
        .write_data(bank_write_data[bank]),
        .read_data(bank_read_data[bank]),
        .bist_active(bist_active),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_write_data(bist_write_data)
    );
  end

  // Register the read data for the fills
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read_issued[bank]) begin
        read_data[bank] <= bank_read_data[bank];
      end
    end
  end

  assign bist_read_data = bank_read_data;

endmodule
