`timescale 1ns/10ps

module divider_phase_tb;

  logic clk_in = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ringlet_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic clk_core;
  logic clk_ringlet;
  logic clk_cfg;
  logic core_rst_n;
  logic ringlet_rst_n;
  logic cfg_rst_n;
  logic core_hold;
  logic ringlet_hold;
  logic cfg_hold;
  logic ringlet_phase;
  logic [1:0] clock_phase;

  int errors = 0;
  int core_edges = 0;
  int ringlet_rises = 0;
  int cfg_rises = 0;
  realtime ringlet_rise_time = -1.0;
  realtime release_time = -1.0;
  int edges_since_release = -1;
  bit first_edge_checked = 0;

  clock_reset dut (
    .clk_in       (clk_in),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .rst_core_n   (rst_core_n),
    .rst_ringlet_n(rst_ringlet_n),
    .rst_cfg_n    (rst_cfg_n),
    .clk_core     (clk_core),
    .clk_ringlet  (clk_ringlet),
    .clk_cfg      (clk_cfg),
    .core_rst_n   (core_rst_n),
    .ringlet_rst_n(ringlet_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .core_hold    (core_hold),
    .ringlet_hold (ringlet_hold),
    .ringlet_phase(ringlet_phase),
    .clock_phase  (clock_phase)
  );

  // the clk_cfg hold leaves the unit as a port only in releases before 2.0
  assign cfg_hold = dut.u_cfg_reset.hold;

  always #3.75 clk_in = ~clk_in;
  always #20.0 scan_clk = ~scan_clk;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t: %s", $realtime, message);
  endtask

  // the divider's synchronizer is released on a clk_core edge
  always @(posedge dut.divider_rst_n) begin
    release_time = $realtime;
    edges_since_release = 0;
    first_edge_checked = 0;
  end

  always @(posedge clk_core) begin
    core_edges++;
    if (edges_since_release >= 0 && $realtime > release_time) begin
      edges_since_release++;
    end
  end

  // first root edge after release raises both divided clocks
  always @(posedge clk_core) begin
    #0.1;
    if (!test_mode && edges_since_release == 1 && !first_edge_checked) begin
      first_edge_checked = 1;
      if (!(clk_ringlet && clk_cfg)) begin
        fail($sformatf("first clk_core edge after release left clk_ringlet %b clk_cfg %b", clk_ringlet, clk_cfg));
      end else begin
        $display("first clk_core edge after release at %0t raised clk_ringlet and clk_cfg", $realtime);
      end
    end
  end

  always @(posedge clk_ringlet) begin
    ringlet_rises++;
    ringlet_rise_time = $realtime;
  end

  // clk_cfg rises only in the same time step as clk_ringlet
  always @(posedge clk_cfg) begin
    cfg_rises++;
    #0;
    if (!test_mode && ringlet_rise_time != $realtime) begin
      fail("clk_cfg rose without clk_ringlet");
    end
  end

  // The divided clocks are gated root pulses, high in the first half of the clk_core
  // cycle that starts at their rising edge, so they are sampled just after each root edge.
  int phase_checks = 0;

  // ringlet_phase is high in the clk_core cycle that starts at a clk_ringlet rising edge
  always @(posedge clk_core) begin
    #0.5;
    if (!test_mode && dut.divider_rst_n && ringlet_phase !== clk_ringlet) begin
      fail($sformatf("ringlet_phase %b while clk_ringlet %b", ringlet_phase, clk_ringlet));
    end
  end

  // clock_phase counts the clk_core cycles from a common rising edge, and reads 3
  // while the divider is in reset
  always @(posedge clk_core) begin
    #0.5;
    if (!test_mode) begin
      phase_checks++;
      if (clk_ringlet !== !clock_phase[0] || clk_cfg !== (clock_phase == 2'd0)) begin
        fail($sformatf("clock_phase %0d while clk_cfg %b clk_ringlet %b", clock_phase, clk_cfg, clk_ringlet));
      end
      if (!dut.divider_rst_n && clock_phase !== 2'd3) begin
        fail($sformatf("clock_phase %0d while the divider is in reset", clock_phase));
      end
    end
  end

  // the divided clocks are low in the second half of every root cycle
  always @(negedge clk_core) begin
    #0.5;
    if (!test_mode && (clk_ringlet !== 1'b0 || clk_cfg !== 1'b0)) begin
      fail($sformatf("clk_ringlet %b clk_cfg %b in the low half of a root cycle", clk_ringlet, clk_cfg));
    end
  end

  task automatic release_block_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk_in);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic count_edges(input int cycles, input int expect_ringlet, input int expect_cfg);
    int ringlet_start;
    int cfg_start;
    ringlet_start = ringlet_rises;
    cfg_start = cfg_rises;
    repeat (cycles) @(posedge clk_in);
    #1.0;
    if (ringlet_rises - ringlet_start != expect_ringlet) begin
      fail($sformatf("%0d clk_ringlet rises in %0d root cycles, expected %0d", ringlet_rises - ringlet_start, cycles, expect_ringlet));
    end
    if (cfg_rises - cfg_start != expect_cfg) begin
      fail($sformatf("%0d clk_cfg rises in %0d root cycles, expected %0d", cfg_rises - cfg_start, cycles, expect_cfg));
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // block reset, then free running
    release_block_reset(5);
    wait (dut.divider_rst_n);
    @(negedge clk_in);
    count_edges(64, 32, 16);
    if (!first_edge_checked) begin
      fail("no clk_core edge seen after the divider's release");
    end

    // domain resets leave through two stages of their own clock
    if (!(core_rst_n && ringlet_rst_n && cfg_rst_n)) begin
      fail($sformatf("domain resets still asserted: core %b ringlet %b cfg %b", core_rst_n, ringlet_rst_n, cfg_rst_n));
    end
    // a domain port low at one clk_cfg edge holds the domain at that edge, clears it at
    // the next and releases both at the second edge that samples it high
    rst_cfg_n = 1'b0;
    #1.0;
    if (!cfg_rst_n || cfg_hold) begin
      fail("rst_cfg_n acted before a clk_cfg edge sampled it");
    end
    @(posedge clk_cfg);
    #1.0;
    rst_cfg_n = 1'b1;
    if (!cfg_hold || !cfg_rst_n) begin
      fail($sformatf("first clk_cfg edge with rst_cfg_n low left hold %b reset %b", cfg_hold, cfg_rst_n));
    end
    if (core_hold || ringlet_hold || !core_rst_n || !ringlet_rst_n) begin
      fail("rst_cfg_n reached another domain");
    end
    @(posedge clk_cfg);
    #1.0;
    if (!cfg_hold || cfg_rst_n) begin
      fail($sformatf("second clk_cfg edge left hold %b reset %b", cfg_hold, cfg_rst_n));
    end
    @(posedge clk_cfg);
    #1.0;
    if (cfg_hold || !cfg_rst_n) begin
      fail($sformatf("clk_cfg domain not released at the second edge with rst_cfg_n high, hold %b reset %b", cfg_hold, cfg_rst_n));
    end

    // a port that falls again before release keeps the domain cleared
    @(negedge clk_ringlet);
    rst_ringlet_n = 1'b0;
    @(posedge clk_ringlet);
    #1.0;
    rst_ringlet_n = 1'b1;
    @(posedge clk_ringlet);
    #1.0;
    rst_ringlet_n = 1'b0;
    @(posedge clk_ringlet);
    #1.0;
    rst_ringlet_n = 1'b1;
    if (!ringlet_hold || ringlet_rst_n) begin
      fail($sformatf("rst_ringlet_n low again before release left hold %b reset %b", ringlet_hold, ringlet_rst_n));
    end
    repeat (2) @(posedge clk_ringlet);
    #1.0;
    if (ringlet_hold || !ringlet_rst_n) begin
      fail("clk_ringlet domain not released after two edges with rst_ringlet_n high");
    end

    // a clk_core reset alone leaves the divider and clock_phase running
    @(negedge clk_core);
    rst_core_n = 1'b0;
    count_edges(8, 4, 2);
    if (core_rst_n || !core_hold) begin
      fail("rst_core_n held low did not hold and clear the clk_core domain");
    end
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #1.0;
    if (core_hold || !core_rst_n) begin
      fail("clk_core domain not released after two edges with rst_core_n high");
    end

    // a second block reset from a running divider
    repeat (3) @(posedge clk_in);
    release_block_reset(7);
    wait (dut.divider_rst_n);
    @(negedge clk_in);
    count_edges(40, 20, 10);

    // test mode puts every clock on scan_clk and takes each reset from rst_n
    test_mode = 1'b1;
    rst_ringlet_n = 1'b0;
    @(negedge scan_clk);
    repeat (3) begin
      @(posedge scan_clk);
      #0.5;
      if (clk_ringlet !== 1'b1 || clk_cfg !== 1'b1 || clk_core !== 1'b1) begin
        fail("test mode does not pass every scan_clk rising edge to every clock");
      end
      @(negedge scan_clk);
      #0.5;
      if (clk_ringlet !== 1'b0 || clk_cfg !== 1'b0 || clk_core !== 1'b0) begin
        fail("a clock stays high in the low half of scan_clk in test mode");
      end
    end
    if (!(core_rst_n && ringlet_rst_n && cfg_rst_n) || core_hold || ringlet_hold || cfg_hold) begin
      fail("a domain reset follows its own port in test mode");
    end
    rst_ringlet_n = 1'b1;

    if (phase_checks < 100) begin
      fail($sformatf("clock_phase checked in %0d cycles only", phase_checks));
    end
    if (errors == 0) begin
      $display("divider phase: PASS");
    end else begin
      $display("divider phase: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("divider phase: FAIL, watchdog");
    $fatal(1);
  end

endmodule
