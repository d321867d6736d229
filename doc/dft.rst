Design for test
===============

The block is full scan. Every flop is an ``sg13g2_sdfrbpq`` whose scan enable is ``scan_en``, and every clock gate is an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``, so all gated branches run during shift. With ``test_mode`` at 1 the root multiplexer selects ``scan_clk`` and the three domain clock gates are held open, so every flop, the divider's included, runs on ``scan_clk``, and each reset synchronizer output is replaced by ``rst_n``. The flops are swapped for their scan twins after pin placement and stitched into chains after global placement, by location and without mixing clock domains. The modes are defined in the Clocks section of the specification. ``test_mode`` is a static input, and nothing times it. It must change only while ``clk_core`` and ``scan_clk`` are stopped low, with ``rst_n`` asserted across the change, so that the root multiplexer gives no runt pulse and the divider restarts from reset in the phase of the neighbours. With the gates held open in test mode, faults on the divider's enable paths into the gates are not tested by scan.

Chains
------

The figures below are traced from the netlist of the final database of run signoff_third by the scan shift script. The scan shift script traced the same chain lengths on the final databases of run signoff_fifth (release 1.0) and run signoff_sixth (release 1.1). The chains are shared among the domains by their flop counts, and each domain's flops evenly among its chains.

===== =============== ====== ============== ===============
chain domain          length scan input     scan output
===== =============== ====== ============== ===============
0     ``clk_core``    1,107  ``scan_in[0]`` ``scan_out[0]``
1     ``clk_core``    1,107  ``scan_in[1]`` ``scan_out[1]``
2     ``clk_core``    1,107  ``scan_in[2]`` ``scan_out[2]``
3     ``clk_ringlet`` 837    ``scan_in[3]`` ``scan_out[3]``
4     ``clk_ringlet`` 837    ``scan_in[4]`` ``scan_out[4]``
5     ``clk_ringlet`` 837    ``scan_in[5]`` ``scan_out[5]``
6     ``clk_ringlet`` 834    ``scan_in[6]`` ``scan_out[6]``
7     ``clk_cfg``     252    ``scan_in[7]`` ``scan_out[7]``
===== =============== ====== ============== ===============

The 6,918 flops of the block are all on a chain. The stitching keeps the two stages of each reset synchronizer next to each other, with the second stage after the first, so no chain ends on a first stage. The third flop of each domain synchronizer, which drives the hold, is stitched by location like any other flop:

================================= ===== =============================
synchronizer                      chain positions from the scan input
================================= ===== =============================
``u_clock_reset/u_divider_reset`` 2     777 and 778
``u_clock_reset/u_core_reset``    2     779 and 780
``u_clock_reset/u_ringlet_reset`` 5     949 and 950
``u_clock_reset/u_cfg_reset``     7     91 and 92
================================= ===== =============================

Scan shift simulation
---------------------

``make scan-shift`` writes the Verilog netlist of a database with OpenROAD's ``write_verilog`` and shifts patterns through all eight chains in Verilator. The database is ``3_3_repair`` unless ``SCAN_ODB`` names another, such as the final one. Cell models are written by Yosys from the kit's typical Liberty. Yosys leaves out the clock gate, so the testbench has its own model of ``sg13g2_slgcp_1`` (a latch open while the clock is low, holding ``GATE`` or ``SCE``). The SRAMs are empty shells, because ``scan_en`` holds their enables off in shift.

The script ``tests/scan_shift/scan_shift.py`` first traces each chain from ``scan_in[i]`` through the ``SCD`` and ``Q`` pins, across any repeater, to ``scan_out[i]``. It fails when a chain forks, loops, breaks, ends elsewhere, mixes clock domains or ends on a synchronizer's first stage, and when a scan flop is left off every chain. A flop's domain is found by following its clock back through buffers and clock gates to one of the three domain clock gates. The traced lengths then drive the testbench (``tests/scan_shift/scan_shift_tb.sv``), which holds ``test_mode``, ``scan_en`` and the four reset ports at 1 and every other input at 0, and applies random bits to each chain at the 40 ns ``scan_clk`` period, three times the longest chain (3,322 bits on the final database of run signoff_third, 3,084 on the earlier placed databases below). ``clk_core`` carries the same waveform as ``scan_clk``. Each bit must appear at ``scan_out`` exactly one chain length of shifts after it went in, and the three domain resets (``core_rst_n``, ``ringlet_rst_n``, ``cfg_rst_n``) must stay high through the whole shift. Because every synchronizer stage holds more than a thousand zeros during the run, a synchronizer that reached its domain's reset would clear the domain mid-shift and corrupt every chain of that domain.

The simulation is zero-delay. Hold in shift is left to static timing.

Results
~~~~~~~

========================= ====== ================== ========== ==========================
database                  shifts bits compared      mismatches run time
========================= ====== ================== ========== ==========================
``3_3_repair`` (placed)   3,084  18,024 in 8 chains 0          35 s, 31 s of it the build
``4_1_cts`` (clock trees) 3,084  18,031 in 8 chains 0          34 s, before the held resets
========================= ====== ================== ========== ==========================

``make scan-shift-case`` shows that the check fails on two bad inputs:

- ``tests/cases/scan_swapped_si.tcl`` swaps the scan inputs of the two stages of the ``clk_cfg`` synchronizer in a copy of the netlist. The trace stops with ``1 scan flops are on no chain, such as u_clock_reset/u_cfg_reset/stage_1``.
- The same netlist with ``test_mode`` held at 0 leaves the synchronizer outputs to the shifted data. Every domain then stays in reset for all 3,084 shifts, and each chain loses about half its bits.

Four-state simulation
---------------------

``make four-state`` runs the RTL in Icarus (``iverilog -g2012``) with the kit's Verilog models of the clock multiplexer and clock gate cells, and the kit's SRAM models with ``FUNCTIONAL`` defined. Icarus refuses a conditional between two values of an enumerated type without a cast, so the run compiles a copy of the RTL with the two casts of ``cfg_handler`` added (``tests/four_state/icarus_casts.patch``). The testbench (``tests/four_state/four_state_tb.sv``) holds every data and test input at 0 and runs ``clk_core`` at 7.5 ns. The four resets fall together 0.5 ns after the start, because a reset that is low from time 0 gives no edge and leaves the flops of the stopped divided clocks at X. They are released together after 8 ``clk_core`` cycles. Then ``rst_core_n`` (2 cycles), ``rst_ringlet_n`` (4), ``rst_cfg_n`` (8) and ``rst_n`` (8) are each asserted alone for their minimum length, aligned to their own clock, with 300 ``clk_core`` cycles after every release.

In the middle of every ``clk_core`` cycle from the first release on, none of these outputs may be X or Z:

- ``ringlet0_transit_valid``, ``_first``, ``_last`` and the same for ringlet 1
- ``ringlet0_add_valid``, ``_first``, ``_last`` and the same for ringlet 1
- ``client_add_ready``, ``client_copy_valid``, ``client_copy_first``, ``client_copy_last``
- ``cfg_in_ready``, ``cfg_out_valid``
- ``scan_out[7:0]``

The run checks 1,528 ``clk_core`` cycles with no unknown output and takes about 1 s. ``make four-state-case`` applies ``tests/cases/four_state_unreset.patch``, which takes the reset off the ``cfg_out_valid`` flop, and the run then fails with ``cfg_out_valid is x`` in every checked cycle.

Not checked
-----------

- Capture mode (``test_mode`` 1, ``scan_en`` 0) is not simulated, and no fault coverage is measured.
- The shift simulation has not yet run on the routed or final database, which did not exist when these figures were taken. It needs only ``SCAN_ODB``.
- The shift simulation is zero-delay and uses the typical Liberty functions, so shift hold and the clock gate's timing are covered only by static timing in the ``shift`` mode.
- The SRAMs and the logic that only they observe are not tested by scan.
- The four-state run has no traffic. Data outputs (``*_data``, ``*_bytes``, ``client_copy_ringlet``, ``pass_out``, ``cfg_out_data``) are not checked, and a flop without reset that only traffic reaches is not found.
