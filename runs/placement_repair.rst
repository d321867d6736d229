Placement repair
================

State: the committed flow of global placement with the repair stage (``flow/repair.tcl``, database ``3_3_repair.odb``) added, ``ADD_DEPTH`` 12, run as ``make place check-place check-floorplan`` with 8 threads. The whole run, synthesis included, took 2 minutes 42 seconds, and the checks a further minute.

Before repair
-------------

Nothing was repaired after placement, so ``scan_en`` (over 6,000 scan enable pins), ``test_mode`` and the reset trees were single nets, and every tie cell drove all of its loads. The stage's first report read::

   worst slack max -29.73
   tns max -41804.04

The scan shift mode read -17.2 ns on the same database. Both worst paths ended on nets without a buffer tree.

Cause and fix
-------------

``repair_tie_fanout -max_fanout 8`` gave every tie load a tie of its own (4,453 ``sg13g2_tiehi`` and 1,297 ``sg13g2_tielo``), because most tie loads are the reset pins of flops without a reset and the SRAM test and mask pins. The stage now shares each tie among at most 8 neighbouring loads, which took 704 ties in place of 5,750.

``repair_design`` leaves a net alone when the case analysis holds it constant, so ``scan_en`` and ``test_mode`` were still unbuffered after the first attempt, with a slew of 72 ns at the scan enable pins. The stage lifts the case analysis on both ports while ``repair_design`` runs and sets it again before timing repair. ``buffer_ports`` passes over clock ports and ports under case analysis, so ``clk_core``, ``scan_clk``, ``test_mode`` and ``scan_en`` get their port buffers by ``insert_buffer``. The kit cells inside the wrappers are set dont-touch only after ``repair_design``, because a dont-touch load pin (a clock gate's ``SCE``, a clock multiplexer's select) stops the buffering of the whole net.

After repair
------------

Setup at the slow corner with ideal clocks, OCV and uncertainty, from ``timing_func.rpt`` and ``timing_shift.rpt``:

============ ============ =============== ============== ============== ==============
launch       capture      WNS before (ns) TNS before     WNS after (ns) TNS after
============ ============ =============== ============== ============== ==============
clk_core     clk_core     -14.787         -9535.18       -1.672         -48.73
clk_core     clk_ringlet  -5.475          -41.27         0.177          0
clk_core     clk_cfg      0.633           0              1.544          0
clk_ringlet  clk_core     -5.344          -37.19         2.327          0
clk_ringlet  clk_ringlet  -29.726         -32168.53      -0.061         -0.11
clk_ringlet  clk_cfg      4.832           0              7.258          0
clk_cfg      clk_core     2.295           0              2.502          0
clk_cfg      clk_ringlet  -2.283          -59.06         6.870          0
clk_cfg      clk_cfg      9.891           0              10.072         0
scan_clk     scan_clk     -17.202         -16075.18      20.114         0
============ ============ =============== ============== ============== ==============

Only ``clk_core`` misses its limit of -0.375 ns. All 32 failing endpoints are the regenerated header checks in ``add_dispatch`` (``check0[15:0]`` and ``check1[15:0]``). The worst path starts at ``u_add_dispatch/beat0[54]``, passes 36 cells (``xnor2``, ``xor2`` and ``nand3`` in a chain, with wire loads under 0.05 pF) and arrives at 8.593 ns against a required 6.921 ns::

   u_add_dispatch/check1[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.92    8.59   -1.67 (VIOLATED)

The delay is logic depth, not distance. ``header_check`` is written as a bit-serial CRC loop over 128 bits, and synthesis keeps the XOR terms as a chain. Placement cannot recover it. The two ``clk_ringlet`` failures (``decision_copy`` at -0.061 ns) come from the same function in ``ringlet_receive`` and lie within that clock's limit.

The stage left one slew miss, an SRAM address pin at 0.67 ns against its 0.60 ns limit (``u_ringlet0_lookup/u_station_table/u_macro/A_ADDR[6]``). Hold at the fast corner reads -0.568 ns with ideal clocks. It is not repaired before the clock trees are built.

Cells
-----

The placed design has 26,926 cells with the macros and no fill, 588,306 um2 of standard cells and 52.1% utilization. Synthesis gave 23,398 cells, of which 1,930 ABC buffers are removed at the floorplan. Placement and repair therefore add 3,528 cells (15.1%) to the synthesized count, before clock trees and hold repair.

Not checked
-----------

The power grid is still the one with Metal5 straps over the macros only (see the Metal5 grid record). Hold, clock trees and routing were not run.
