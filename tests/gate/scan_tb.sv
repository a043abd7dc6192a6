// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = fme_pkg::UNIT_CHAINS;
  localparam int RUNS = 32;
  localparam int SINGLE = 48;
  localparam int RANDOM = 64;
  localparam int PATTERN = RUNS + SINGLE + RANDOM;
  localparam int PERIOD = 10;

  logic clk = 1'b1;
  logic reset_level = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  fme_top dut (
      .clk(clk), .rst_n(reset_level), .reg_clk(1'b0), .reg_rst_n(reset_level), .tck(1'b0),
      .trst_n(reset_level),
      .cand_valid(1'b0), .cand_ready(), .cand_tag(16'd0), .cand_blk_x(13'd0), .cand_blk_y(13'd0),
      .cand_mv_x(12'd0), .cand_mv_y(12'd0), .cand_ref(3'd0), .cand_filter_x(2'd0),
      .cand_filter_y(2'd0), .cand_cost(16'd0), .cand_src(512'd0),
      .res_valid(), .res_ready(1'b0), .res_tag(), .res_mv_x(), .res_mv_y(), .res_cost(),
      .m_axi_araddr(), .m_axi_arlen(), .m_axi_arsize(), .m_axi_arburst(), .m_axi_arvalid(),
      .m_axi_arready(1'b0), .m_axi_rdata(256'd0), .m_axi_rresp(2'd0), .m_axi_rlast(1'b0),
      .m_axi_rvalid(1'b0), .m_axi_rready(),
      .reg_req(1'b0), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0), .reg_ack(), .reg_rdata(),
      .tms(1'b1), .tdi(1'b0), .tdo(),
      .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Output pin of every flop and lockup latch, in the order of the plan
  `include "scan_probes.svh"

  int latency [CHAINS];
  bit parity [CHAINS];
  int flops [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];

  int element_chain [PROBES];
  int element_position [PROBES];
  int element_offset [PROBES];
  bit element_invert [PROBES];
  string element_name [PROBES];
  int element_wrong [PROBES];

  // Runs of two, a single 1 in 0s, then a pseudo-random tail of its own for each chain
  function automatic bit stimulus(input int chain, input int index);
    logic [31:0] hash;
    if (index < 0 || index >= PATTERN) return 1'b0;
    if (index < RUNS) return index[1];
    if (index < RUNS + SINGLE) return index == RUNS + 8;
    hash = chain * 32'h9E37_79B1 + index * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[9];
  endfunction

  // Read the plan written from the chain definitions
  task automatic read_plan();
    string path;
    string header;
    string name;
    int handle;
    int fields;
    int port, chain_flops, latches, chain_parity, cycles;
    int position, offset, invert;
    if (!$value$plusargs("plan=%s", path)) begin
      $display("scan_tb: FAIL, no +plan= given");
      $fatal(1);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan_tb: FAIL, cannot open %s", path);
      $fatal(1);
    end
    void'($fgets(header, handle));
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(handle, "%d %d %d %d %d\n", port, chain_flops, latches, cycles, chain_parity);
      if (fields != 5 || port != chain) begin
        $display("scan_tb: FAIL, plan line for chain %0d is malformed", chain);
        $fatal(1);
      end
      flops[chain] = chain_flops;
      parity[chain] = chain_parity[0];
      latency[chain] = cycles;
    end
    for (int element = 0; element < PROBES; element++) begin
      fields = $fscanf(handle, "%d %d %d %d %s\n", port, position, offset, invert, name);
      if (fields != 5 || port < 0 || port >= CHAINS) begin
        $display("scan_tb: FAIL, plan line for element %0d is malformed", element);
        $fatal(1);
      end
      element_chain[element] = port;
      element_position[element] = position;
      element_offset[element] = offset;
      element_invert[element] = invert[0];
      element_name[element] = name;
      element_wrong[element] = 0;
    end
    if ($fgetc(handle) != -1) begin
      $display("scan_tb: FAIL, the plan holds more than the %0d elements of the probes", PROBES);
      $fatal(1);
    end
    $fclose(handle);
  endtask

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    int longest;
    int failed;
    int checked;
    int index;
    int elements_checked;
    int wrong_elements;
    int first_wrong;
    bit expected;

    read_plan();
    if ($test$plusargs("resets_low")) reset_level = 1'b0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (latency[chain] > longest) longest = latency[chain];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) pattern[chain][bit_index] = stimulus(chain, bit_index);
    end
    $display("scan_tb: %0d chains, %0d elements, longest shift %0d cycles, %0d pattern bits a chain, reset pins at %0d",
             CHAINS, PROBES, longest, PATTERN, reset_level);

    // Rising edges fall on multiples of the period. Drive each bit in the low
    // phase before its edge and strobe 1 ns before the edge.
    #(PERIOD / 2 + 2);
    checked = 0;
    elements_checked = 0;
    for (int cycle = 0; cycle < PATTERN + longest + 1; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(PERIOD / 2 - 3);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - latency[chain];
        if (index < 0 || index >= PATTERN) continue;
        expected = stimulus(chain, index) ^ parity[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = index;
          mismatches[chain]++;
        end
      end

      // Hold every element to its place in the definition
      for (int element = 0; element < PROBES; element++) begin
        index = cycle - element_offset[element];
        if (index < 0 || index >= PATTERN) continue;
        elements_checked++;
        if (probe[element] !== (pattern[element_chain[element]][index] ^ element_invert[element])) begin
          element_wrong[element]++;
        end
      end
      #(PERIOD / 2 + 3);
      if (cycle % 100 == 0) $display("scan_tb: cycle %0d", cycle);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong_elements = 0;
      first_wrong = -1;
      for (int element = 0; element < PROBES; element++) begin
        if (element_chain[element] != chain || element_wrong[element] == 0) continue;
        if (wrong_elements == 0) first_wrong = element;
        wrong_elements++;
      end
      if (mismatches[chain] != 0 || wrong_elements != 0) begin
        failed++;
        $display("scan_tb: chain %0d (%0d flops, %0d cycles, parity %0d): %0d of %0d bits wrong at scan_out%s",
                 chain, flops[chain], latency[chain], parity[chain], mismatches[chain], PATTERN,
                 mismatches[chain] != 0 ? $sformatf(", first at bit %0d", first_mismatch[chain]) : "");
      end
      if (wrong_elements != 0) begin
        $display("scan_tb: chain %0d: %0d elements out of step, first %s at flop position %0d",
                 chain, wrong_elements, element_name[first_wrong], element_position[first_wrong]);
      end
    end
    $display("scan_tb: %0d bits checked at scan_out and %0d at the elements, %0d of %0d chains failed",
             checked, elements_checked, failed, CHAINS);
    if (failed != 0) begin
      $display("scan_tb: FAIL");
      $fatal(1);
    end
    $display("scan_tb: PASS");
    $finish;
  end

endmodule
