Final route
===========

State: commit 8f81519, which holds the merged RTL (shared window, held single-domain resets, add frames through a ``clk_cfg`` reset, ``clock_phase``), the floorplan of the second global route record, the second clock tree with hold repair in every mode, and route adjustments of 0.45 (Metal2), 0.3 (Metal3) and 0.1 (Metal4, Metal5). Built by ``make views`` with 8 threads, pinned to 8 cores, from synthesis to the hand-off views. The sign-off run on it has its own record (runs/signoff_first.rst).

Global route
------------

The merged design with the second tree carries about 6,000 cells more after hold repair than the first global route record's database (39,639 against 33,738 placed cells), from the tree's leaf padding and the hold buffers of three modes. At the adjustments of 0.55 and 0.4 its global route ended with 1,151 units of overflow, 836 of them in routing cells over the macros, after 12 min 56 s::

   Metal2          205466        128369           62.48%             0 /  2 / 594
   Metal4          412302        195954           47.53%             1 /  3 / 443
   Total          1540544        728214           47.27%             4 /  7 / 1151

The nets that a macro separates had not grown (254 placed, 262 after the tree against 295), so the cause is the demand in the strips, which left the router no room for the detours. With Metal2 at 0.45, Metal3 at 0.3 and Metal4 and Metal5 at 0.1, the same database routed with no overflow in 1 min 51 s, and the rebuilt design in 1 min 44 s. Antenna repair found 521 violations and ended with none.

Detailed route and ECO
----------------------

The detailed route ended with no violation after 10 min 57 s. The ECO stage then ran its four sessions, each with one corner and one mode, extracted parasitics, and a full reroute after any repair:

============== ============ ===================== ============== ================ ===============
session        worst before endpoints repaired    worst after    detailed route   violations
============== ============ ===================== ============== ================ ===============
func, slow     +0.893 ns    none                  unchanged      not run          none
func, fast     -0.235 ns    424                   -0.03 ns       full             0
shift, fast    -0.124 ns    314                   -0.03 ns       full             0
capture, fast  -0.176 ns    274                   -0.03 ns       full             0
============== ============ ===================== ============== ================ ===============

Each hold session repaired to a margin of 0.05 ns on the estimate of the new wires and ended 0.03 ns short once the new route was extracted. A second pass per mode was not run. The final database has 40,528 cells without fill.

Clock tree on this floorplan
----------------------------

``make clock-report`` on ``4_2_hold.odb`` of this build, slow corner::

   domain        sinks  srams   min (ns)   max (ns)     skew    limit
   clk_core       3323      4      2.324      2.785    0.460     2.70
   clk_ringlet    3354      9      3.074      3.689    0.615     3.00
   clk_cfg         252      0      2.533      2.734    0.202     3.00
   worst crossing pair 1.167 ns

The second tree met ``clk_core`` insertion (2.550 ns) and the ``clk_ringlet`` domain skew (0.486 ns) on the first floorplan. Here the ringlet logic lies in the west strip and the ``clk_core`` logic in the east strip, while the divider and its multiplexers stand at the east edge beside the clock port (x = 1,338 to 1,360 um), about 1,000 um from the ringlet sinks. The ringlet tree therefore starts late and spans the die. At the fast corner every insertion and domain skew limit is met, and two crossing ranges miss 0.5 ns (``clk_core`` to ``clk_ringlet`` 0.708 ns, ``clk_cfg`` to ``clk_ringlet`` 0.560 ns).

On the final database, with the routed wires extracted (``make clock-report`` with ``CLOCK_ODB`` on ``6_final.odb``), the placement estimate proves pessimistic for the clock wires, and every insertion limit is met:

======================= =================== =================== =====
figure                  slow, extracted     fast, extracted     limit
======================= =================== =================== =====
insertion, core         2.042               0.877               2.7
insertion, ringlet      2.759               1.166               3.0
insertion, cfg          2.236               0.947               3.0
skew core, ringlet, cfg 0.431, 0.803, 0.286 0.183, 0.341, 0.125 0.6
worst between clocks    1.009               0.419               0.5
======================= =================== =================== =====

The ``clk_ringlet`` domain skew and the skew between clocks still miss at the slow corner, worst between ``u_add_dispatch/write_run[1]`` and ``u_ringlet1_add_buffer/add_valid``. The scan shift simulation on the final netlist flushed all eight chains (6,918 flops) with no mismatch.

Not done
--------

A second hold pass after the reroute, placing the clock unit nearer the column, and the clock buffers that drive more than 8 sinks after the tree's own moves (up to 22, listed by the final stage) were not taken up in this run.
