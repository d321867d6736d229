Held single-domain resets
=========================

State: the reference design is commit f866b18, the last before the held resets, built with ``make synth place NUM_CORES=3 FLOW_VARIANT=before``. The held design is commit 99714f4, built with ``make synth place NUM_CORES=3``. Both builds were pinned to three cores and took about 7 minutes each. The placed figures come from ``flow/check_place.tcl`` in both modes, and the reset hold figures from ``make reset-hold`` (``flow/reset_hold_check.tcl``). The reference design was checked with its own functional constraints, which lack ``clock_phase``.

Cause
-----

Before this change a domain reset port cleared its synchronizer asynchronously, and the synchronizer output cleared the domain's flops through their reset pins. The clear spreads over the reset tree (about 5 ns from the synchronizer to the farthest pass-through flop at placement), and the flops of the other domains and the SRAMs keep sampling. With the preset and clear arcs enabled and each domain's first synchronizer stage held at 0, the check finds the endpoints that a clear reaches in another domain or at the domain's own SRAM enables::

    core clear (u_clock_reset/u_core_reset/stage_2$_DFF_PN0_), held at u_clock_reset/u_core_reset/stage_1$_DFF_PN0_/Q:
      2301 endpoints after a clear arc, 301 outside the domain or at its SRAM enables
        clk_cfg: 32
        own SRAM enable: 8
        clk_ringlet: 261
      clk_cfg u_client_counters/g_counter[1].value[26]$_DFF_PN0_ to u_cfg_handler/response_data[58]$_DFF_PN0_/D
    ringlet clear (u_clock_reset/u_ringlet_reset/stage_2$_DFF_PN0_), held at u_clock_reset/u_ringlet_reset/stage_1$_DFF_PN0_/Q:
      3346 endpoints after a clear arc, 264 outside the domain or at its SRAM enables
        clk_cfg: 89
        clk_core: 152
        own SRAM enable: 23
      clk_cfg u_ringlet1_lookup/cfg_ack$_DFF_PN0_ to u_cfg_handler/cfg_out_data[0]$_DFF_PN0_/D
    cfg clear (u_clock_reset/u_cfg_reset/stage_2$_DFF_PN0_), held at u_clock_reset/u_cfg_reset/stage_1$_DFF_PN0_/Q:
      939 endpoints after a clear arc, 457 outside the domain or at its SRAM enables
        clk_core: 26
        clk_ringlet: 431
      clk_core u_cfg_handler/station_count[0]$_DFF_PN0_ to u_add_dispatch/flood1_ttl[7]$_DFF_PN0_/D
    reset hold check: FAIL, 1022

Fix
---

The port is now sampled, the domain is held for one cycle before its clear, and every signal that leaves it passes a ``hold_gate`` at the receivers (the Resets section of the specification). The same check on the held design::

    core clear ...: 1966 endpoints after a clear arc, 0 outside the domain or at its SRAM enables
    ringlet clear ...: 2946 endpoints after a clear arc, 0 outside the domain or at its SRAM enables
    cfg clear ...: 482 endpoints after a clear arc, 0 outside the domain or at its SRAM enables
    reset hold check: PASS

The first version of the check set only the first stage to 0. On the held design, whose hold comes from a third flop, it reported 1,023 endpoints, because case analysis does not pass through a flop and the hold stayed free. The check now sets every synchronizer flop except the clear flop, and it fails when no clear arc is followed at all. ``make reset-hold-case`` cuts the hold from the configuration values in a copy of the database, and the check then reports 45 ``clk_cfg`` endpoints in ``clk_core`` and ``clk_ringlet``.

Two placements of the held design missed ``clk_core`` setup on the client copy data, whose select (``captured_ringlet``) drove 128 loads through seven buffers. Detailed placement after timing repair took the path from +0.152 ns to -0.424 ns. The select is now two one-hot flops, each driving half of an AND-OR multiplexer, and the path meets timing.

Figures
-------

Setup at the slow corner with ideal clocks, by launch and capture clock (``timing_func.rpt``), before and after:

=============================== ================ ================
figure                          f866b18          99714f4
=============================== ================ ================
``clk_core`` to ``clk_core``    0.141            0.371
``clk_ringlet`` to itself       0.312            0.541
``clk_cfg`` to itself           10.435           8.681
``clk_core`` to ``clk_ringlet`` 0.870            0.027
``clk_core`` to ``clk_cfg``     1.328            0.214
``clk_ringlet`` to ``clk_core`` 2.153            -0.013 (3 endpoints)
``clk_cfg`` to ``clk_core``     2.780            1.072
``scan_clk`` in shift           21.402           14.425
hold, fast corner (ns)          -0.619           -0.588
reset hold endpoints            1,022            0
placed cells, macros in         29,039           29,715
standard cell area (um2)        641,780          646,347
=============================== ================ ================

The crossings lost slack because each now passes the hold gate, and the hold nets fan out to about 200 to 300 gates each. The remaining miss is the ``clk_ringlet`` hold through ``u_copy_merge/u_ringlet_side_hold`` into ``fetch_ok`` and the load of ``current_remaining`` (-0.013 ns after 5.8 ns of logic and buffers in a 7.5 ns crossing). The shift figure drops because ``rst_n`` now reaches flop data pins through the holds in test mode, with 12 ns of input delay. Two placements of the held design that differed only in the hold flop gave -0.041 and -0.424 ns of ``clk_core`` setup, so these figures carry a few hundred picoseconds of placement noise.

Not run or not met
------------------

- The ``clk_ringlet`` to ``clk_core`` miss of -0.013 ns is open.
- The bench runs ``reset_each``, ``reset_min`` (both seeds) and ``reset_cfg`` fail, because the bench still expects a domain port to act at once and ``client_add_ready`` to fall in a ``clk_cfg`` reset. The first errors are at the edge that first samples the port low and the edge after it, and in ``reset_cfg`` at a client frame that had started before the reset. Each run stops after its first errors, so the behaviour after those edges is not yet checked by the bench. The other eight runs pass.
- Coverage and mutants cannot run, because both need every bench run to pass first.
- ``make scan-shift``, ``make early``, ``make check-place-case`` and ``make check-floorplan-cases`` pass on the held design. The clock trees, routing and sign-off have not been run on it.
