`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int PERIOD = 40;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  logic [31:0] lengths [CHAINS];
  string pattern_file;
  string length_file;
  int cycles;
  int test_mode_value = 1;
  int core_reset_shifts = 0;
  int ringlet_reset_shifts = 0;
  int cfg_reset_shifts = 0;

  // clk_core follows scan_clk, so that with test_mode low every flop still shifts at
  // the scan rate and only the clock and reset bypasses differ
  rpr_fsu u_dut (
    .clk_core              (scan_clk),
    .scan_clk              (scan_clk),
    .rst_n                 (1'b1),
    .rst_core_n            (1'b1),
    .rst_ringlet_n         (1'b1),
    .rst_cfg_n             (1'b1),
    .test_mode             (test_mode),
    .scan_en               (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .ringlet0_rx_valid     (1'b0),
    .ringlet0_rx_first     (1'b0),
    .ringlet0_rx_last      (1'b0),
    .ringlet0_rx_bytes     (3'd0),
    .ringlet0_rx_data      (64'd0),
    .ringlet0_transit_valid(),
    .ringlet0_transit_first(),
    .ringlet0_transit_last (),
    .ringlet0_transit_bytes(),
    .ringlet0_transit_data (),
    .ringlet0_add_valid    (),
    .ringlet0_add_ready    (1'b0),
    .ringlet0_add_first    (),
    .ringlet0_add_last     (),
    .ringlet0_add_bytes    (),
    .ringlet0_add_data     (),
    .ringlet1_rx_valid     (1'b0),
    .ringlet1_rx_first     (1'b0),
    .ringlet1_rx_last      (1'b0),
    .ringlet1_rx_bytes     (3'd0),
    .ringlet1_rx_data      (64'd0),
    .ringlet1_transit_valid(),
    .ringlet1_transit_first(),
    .ringlet1_transit_last (),
    .ringlet1_transit_bytes(),
    .ringlet1_transit_data (),
    .ringlet1_add_valid    (),
    .ringlet1_add_ready    (1'b0),
    .ringlet1_add_first    (),
    .ringlet1_add_last     (),
    .ringlet1_add_bytes    (),
    .ringlet1_add_data     (),
    .client_add_valid      (1'b0),
    .client_add_ready      (),
    .client_add_first      (1'b0),
    .client_add_last       (1'b0),
    .client_add_bytes      (3'd0),
    .client_add_data       (64'd0),
    .client_add_ringlet    (2'd0),
    .client_copy_valid     (),
    .client_copy_ready     (1'b0),
    .client_copy_first     (),
    .client_copy_last      (),
    .client_copy_bytes     (),
    .client_copy_data      (),
    .client_copy_ringlet   (),
    .cfg_in_valid          (1'b0),
    .cfg_in_ready          (),
    .cfg_in_data           (16'd0),
    .cfg_out_valid         (),
    .cfg_out_ready         (1'b0),
    .cfg_out_data          (),
    .pass_in               (144'd0),
    .pass_out              ()
  );

  initial begin
    int failures;

    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("lengths=%s", length_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "missing +patterns, +lengths or +cycles");
    end
    void'($value$plusargs("test_mode=%d", test_mode_value));
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d cycles exceed %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    $readmemh(length_file, lengths);
    test_mode = test_mode_value[0];

    // shift
    #(PERIOD);
    for (int t = 0; t < cycles; t++) begin
      scan_in = pattern[t];
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      observed[t] = scan_out;
      core_reset_shifts += int'(!`CORE_RESET);
      ringlet_reset_shifts += int'(!`RINGLET_RESET);
      cfg_reset_shifts += int'(!`CFG_RESET);
    end
    $display("domain resets asserted in shifts: clk_core %0d, clk_ringlet %0d, clk_cfg %0d",
             core_reset_shifts, ringlet_reset_shifts, cfg_reset_shifts);

    // a bit shifted in at t leaves at t + length - 1
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int compared;
      int mismatches;
      int first;

      length = int'(lengths[chain]);
      compared = 0;
      mismatches = 0;
      first = -1;
      for (int t = length - 1; t < cycles; t++) begin
        compared++;
        if (observed[t][chain] !== pattern[t - length + 1][chain]) begin
          mismatches++;
          if (first < 0) begin
            first = t;
          end
        end
      end
      $display("chain %0d length %0d compared %0d mismatches %0d first %0d", chain, length, compared, mismatches, first);
      if (mismatches > 0 || compared == 0) begin
        failures++;
      end
    end

    if (failures == 0 && core_reset_shifts + ringlet_reset_shifts + cfg_reset_shifts == 0) begin
      $display("scan shift: PASS");
      $finish;
    end else begin
      $display("scan shift: FAIL with %0d chains wrong", failures);
      $fatal(1);
    end
  end

endmodule
