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
  logic [TILES-1:0] tile_busy;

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
  logic [3:0]       done_pending;
  logic             pin_set;
  logic [1:0]       pin_context;
  logic             key_write;

  // Bank access
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_write_data;
  logic [3:0][127:0] bank_read_data;
  logic [3:0]        bank_read_issued;
  logic [3:0][1:0]   bank_pointer;
  logic [3:0]        refill_bank;
  logic [3:0]        bank_read;
  logic [3:0][1:0]   bank_reader;
  logic [3:0]        read_win;

  // Pick the next context to look up, round robin. A context whose done is
  // still on its way holds its request for one more cycle, so skip it.
  always_comb begin
    chosen_any = 1'b0;
    chosen_context = lookup_pointer;
    for (int step = 0; step < 4; step++) begin
      if (!chosen_any && lookup_valid[2'(lookup_pointer + 2'(step))] && !done_pending[2'(lookup_pointer + 2'(step))]) begin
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

  // Register the busy tiles. They lag the pins by two cycles, which is safe
  // because a tile only turns busy through a resolve and the next resolve is
  // at least three cycles away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_busy <= '1;
    end else begin
      tile_busy <= tile_pending | pinned;
    end
  end

  assign victim_eligible = !tile_busy[victim];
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

  // Write the tag and the pin a cycle after the resolve, at the index
  // registered for the fill. The request key is still held then, and the
  // next compare is a cycle later still.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_set <= 1'b0;
      key_write <= 1'b0;
    end else begin
      pin_set <= resolve && request_pin;
      key_write <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve) begin
      pin_context <= request_context;
    end
  end

  always_ff @(posedge clk) begin
    if (key_write) begin
      tile_key[lookup_index] <= request_key;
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
      if (pin_set) begin
        pin_mask[pin_context][lookup_index] <= 1'b1;
      end
    end
  end

  // Register the answer to the fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= '0;
    end else begin
      done_pending <= '0;
      done_pending[request_context] <= resolve;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve) begin
      lookup_index <= resolve_index;
    end
  end

  assign lookup_done = done_pending;
  assign refill_valid = allocate;
  assign refill_index = victim;
  assign refill_address = request_address;
  assign idle = (lookup_state == LOOKUP_IDLE) && (tile_pending == '0);

  // Grant each bank to the refill first, then to the fills in turn. The
  // fills are arbitrated on their own and the refill masks the winner last,
  // because the refill write arrives late from the read master.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = 1'b0;
      bank_reader[bank] = bank_pointer[bank];
      for (int step = 3; step >= 0; step--) begin
        if (read_valid[2'(bank_pointer[bank] + 2'(step))] && (read_bank[2'(bank_pointer[bank] + 2'(step))] == 2'(bank))) begin
          bank_read[bank] = 1'b1;
          bank_reader[bank] = 2'(bank_pointer[bank] + 2'(step));
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      read_win[index] = bank_read[read_bank[index]] && (bank_reader[read_bank[index]] == 2'(index));
      read_grant[index] = read_win[index] && !(write_valid && (write_index[0] == read_bank[index][1]));
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      refill_bank[bank] = write_valid && (write_index[0] == 1'(bank >> 1));
      bank_enable[bank] = refill_bank[bank] || bank_read[bank];
      bank_write[bank] = refill_bank[bank];
      bank_address[bank] = refill_bank[bank] ? {write_index[5:1], write_row} : read_address[bank_reader[bank]];
      bank_write_data[bank] = bank[0] ? write_data[255:128] : write_data[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pointer <= '0;
      bank_read_issued <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_read_issued[bank] <= bank_enable[bank] && !bank_write[bank];
        if (bank_read[bank] && !refill_bank[bank]) begin
          bank_pointer[bank] <= bank_reader[bank] + 2'd1;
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
