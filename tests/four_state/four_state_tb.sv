`timescale 1ns/10ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 7.5;
  localparam int CHECK_CYCLES = 300;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic rst_core_n;
  logic rst_ringlet_n;
  logic rst_cfg_n;

  wire [7:0] scan_out;
  wire [1:0] clock_phase;
  wire ringlet0_transit_valid;
  wire ringlet0_transit_first;
  wire ringlet0_transit_last;
  wire ringlet0_add_valid;
  wire ringlet0_add_first;
  wire ringlet0_add_last;
  wire ringlet1_transit_valid;
  wire ringlet1_transit_first;
  wire ringlet1_transit_last;
  wire ringlet1_add_valid;
  wire ringlet1_add_first;
  wire ringlet1_add_last;
  wire client_add_ready;
  wire client_copy_valid;
  wire client_copy_first;
  wire client_copy_last;
  wire cfg_in_ready;
  wire cfg_out_valid;

  bit checking = 1'b0;
  string phase = "power-up";
  int checked = 0;
  int unknown = 0;
  int reports = 0;

  rpr_fsu u_dut (
    .clk_core              (clk_core),
    .scan_clk              (scan_clk),
    .rst_n                 (rst_n),
    .rst_core_n            (rst_core_n),
    .rst_ringlet_n         (rst_ringlet_n),
    .rst_cfg_n             (rst_cfg_n),
    .test_mode             (1'b0),
    .scan_en               (1'b0),
    .scan_in               (8'd0),
    .scan_out              (scan_out),
    .clock_phase           (clock_phase),
    .ringlet0_rx_valid     (1'b0),
    .ringlet0_rx_first     (1'b0),
    .ringlet0_rx_last      (1'b0),
    .ringlet0_rx_bytes     (3'd0),
    .ringlet0_rx_data      (64'd0),
    .ringlet0_transit_valid(ringlet0_transit_valid),
    .ringlet0_transit_first(ringlet0_transit_first),
    .ringlet0_transit_last (ringlet0_transit_last),
    .ringlet0_transit_bytes(),
    .ringlet0_transit_data (),
    .ringlet0_add_valid    (ringlet0_add_valid),
    .ringlet0_add_ready    (1'b0),
    .ringlet0_add_first    (ringlet0_add_first),
    .ringlet0_add_last     (ringlet0_add_last),
    .ringlet0_add_bytes    (),
    .ringlet0_add_data     (),
    .ringlet1_rx_valid     (1'b0),
    .ringlet1_rx_first     (1'b0),
    .ringlet1_rx_last      (1'b0),
    .ringlet1_rx_bytes     (3'd0),
    .ringlet1_rx_data      (64'd0),
    .ringlet1_transit_valid(ringlet1_transit_valid),
    .ringlet1_transit_first(ringlet1_transit_first),
    .ringlet1_transit_last (ringlet1_transit_last),
    .ringlet1_transit_bytes(),
    .ringlet1_transit_data (),
    .ringlet1_add_valid    (ringlet1_add_valid),
    .ringlet1_add_ready    (1'b0),
    .ringlet1_add_first    (ringlet1_add_first),
    .ringlet1_add_last     (ringlet1_add_last),
    .ringlet1_add_bytes    (),
    .ringlet1_add_data     (),
    .client_add_valid      (1'b0),
    .client_add_ready      (client_add_ready),
    .client_add_first      (1'b0),
    .client_add_last       (1'b0),
    .client_add_bytes      (3'd0),
    .client_add_data       (64'd0),
    .client_add_ringlet    (2'd0),
    .client_copy_valid     (client_copy_valid),
    .client_copy_ready     (1'b0),
    .client_copy_first     (client_copy_first),
    .client_copy_last      (client_copy_last),
    .client_copy_bytes     (),
    .client_copy_data      (),
    .client_copy_ringlet   (),
    .cfg_in_valid          (1'b0),
    .cfg_in_ready          (cfg_in_ready),
    .cfg_in_data           (16'd0),
    .cfg_out_valid         (cfg_out_valid),
    .cfg_out_ready         (1'b0),
    .cfg_out_data          (),
    .pass_in               (144'd0),
    .pass_out              ()
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #20 scan_clk = ~scan_clk;

  task automatic check(input logic value, input string name);
    if ($isunknown(value)) begin
      unknown++;
      if (reports < 20) begin
        reports++;
        $display("%s: %s is %b at %0t", phase, name, value, $realtime);
      end
    end
  endtask

  // control outputs, sampled in the middle of every clk_core cycle
  always @(negedge clk_core) if (checking) begin
    checked++;
    for (int chain = 0; chain < 8; chain++) begin
      check(scan_out[chain], $sformatf("scan_out[%0d]", chain));
    end
    check(clock_phase[0], "clock_phase[0]");
    check(clock_phase[1], "clock_phase[1]");
    check(ringlet0_transit_valid, "ringlet0_transit_valid");
    check(ringlet0_transit_first, "ringlet0_transit_first");
    check(ringlet0_transit_last, "ringlet0_transit_last");
    check(ringlet0_add_valid, "ringlet0_add_valid");
    check(ringlet0_add_first, "ringlet0_add_first");
    check(ringlet0_add_last, "ringlet0_add_last");
    check(ringlet1_transit_valid, "ringlet1_transit_valid");
    check(ringlet1_transit_first, "ringlet1_transit_first");
    check(ringlet1_transit_last, "ringlet1_transit_last");
    check(ringlet1_add_valid, "ringlet1_add_valid");
    check(ringlet1_add_first, "ringlet1_add_first");
    check(ringlet1_add_last, "ringlet1_add_last");
    check(client_add_ready, "client_add_ready");
    check(client_copy_valid, "client_copy_valid");
    check(client_copy_first, "client_copy_first");
    check(client_copy_last, "client_copy_last");
    check(cfg_in_ready, "cfg_in_ready");
    check(cfg_out_valid, "cfg_out_valid");
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.5;
  endtask

  // A domain port is driven just after a rising edge of its own clock, and its low
  // time is counted in clk_core edges as in the minimum length table.
  task automatic pulse(input int domain, input int length);
    case (domain)
      1: @(posedge u_dut.clk_ringlet);
      2: @(posedge u_dut.clk_cfg);
      default: @(posedge clk_core);
    endcase
    #0.5;
    case (domain)
      0: phase = "rst_core_n alone";
      1: phase = "rst_ringlet_n alone";
      2: phase = "rst_cfg_n alone";
      default: phase = "rst_n alone";
    endcase
    drive(domain, 1'b0);
    core_cycles(length);
    drive(domain, 1'b1);
    core_cycles(CHECK_CYCLES);
  endtask

  task automatic drive(input int domain, input logic value);
    case (domain)
      0: rst_core_n = value;
      1: rst_ringlet_n = value;
      2: rst_cfg_n = value;
      default: rst_n = value;
    endcase
  endtask

  // The resets fall just after power-up rather than start low, because a reset that
  // is low from time 0 gives no edge and leaves the stopped divided clocks' flops at X.
  initial begin
    #0.5;
    rst_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ringlet_n = 1'b0;
    rst_cfg_n = 1'b0;

    // all resets together, for the longest minimum
    core_cycles(8);
    phase = "all resets";
    rst_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ringlet_n = 1'b1;
    rst_cfg_n = 1'b1;
    checking = 1'b1;
    core_cycles(CHECK_CYCLES);

    // each domain alone, then rst_n alone
    pulse(0, 2);
    pulse(1, 4);
    pulse(2, 8);
    pulse(3, 8);

    if (unknown == 0 && checked > 0) begin
      $display("four-state: PASS, %0d clk_core cycles checked", checked);
      $finish;
    end else begin
      $display("four-state: FAIL, %0d unknown control outputs in %0d clk_core cycles", unknown, checked);
      $fatal(1);
    end
  end

endmodule
