Placement with ADD_DEPTH 16 and the parallel header check
=========================================================

The run placement_repair left 32 ``clk_core`` endpoints failing, all of them the header check bits of ``add_dispatch`` (``u_add_dispatch/beat0[54]`` to ``check1[15]``, slack -1.672 ns, 36 cells of xnor2, xor2 and nand3 in one chain). The wires were short, so the delay was logic depth. The header check was written as the bit-serial CRC loop, and synthesis kept its xor terms as a chain.

The check is now written as one parity per check bit over the header bits that feed it, with the masks computed at elaboration from the serial form. Yosys builds a tree 7 levels deep from it, and 2,000 random headers give the same value as the serial form in Verilator and Icarus. ``ADD_DEPTH`` was raised to 16 in the same run (see the Size section of the specification).

Every clock group meets setup at the slow corner with ideal clocks, OCV and uncertainty (timing_func.rpt):

::

    launch       capture      endpoints      wns        tns  failing
    clk_core     clk_core         7547    0.268       0.00        0
    clk_core     clk_ringlet       250    0.047       0.00        0
    clk_ringlet  clk_ringlet      8046    0.778       0.00        0
    clk_cfg      clk_cfg           779   10.786       0.00        0

============================ ================= ===============
figure                       placement_repair  placement_d16
============================ ================= ===============
ADD_DEPTH                    12                16
clk_core WNS (ns)            -1.672            0.268
clk_ringlet WNS (ns)         -0.061            0.778
clk_cfg WNS (ns)             10.072            10.786
scan_clk WNS (ns)            20.114            21.117
hold, fast corner (ns)       -0.568            -0.593
placed cells, macros in      26,926            28,642
standard cell area (um2)     588,306           637,843
============================ ================= ===============

Hold is not repaired before the clock trees, and the clock trees, routing and extraction have not run. Early sign-off on this database passes lock, sdc, constrained and exceptions.
