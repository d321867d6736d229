Add buffer depth 16
===================

State: the flow of the placement repair record, run with ``make place check-place FLOW_VARIANT=depth16 ADD_DEPTH=16`` and 6 threads, in 4 minutes 15 seconds. ``ADD_DEPTH`` reaches the top module through ``VERILOG_TOP_PARAMS`` without a change to the RTL.

======================================= =========== ===========
figure                                  depth 12    depth 16
======================================= =========== ===========
flops                                   6,121       6,649
cells after placement repair            26,926      27,837
standard cell area (um2)                588,306     627,020
core (um)                               1338 x 1875 1357 x 1901
utilization after repair                52.1%       52.2%
WNS ``clk_core`` (ns)                   -1.672      -1.849
WNS ``clk_ringlet`` (ns)                -0.061      -0.357
WNS ``scan_clk`` in shift (ns)          20.114      18.962
======================================= =========== ===========

One add buffer entry for both ringlets adds about 228 placed cells, below the 270 of the plan. At the deepest allowed buffer the placed count is 27,837, about 4,200 short of the planned 32,000 before clock trees and hold repair. The ``clk_core`` miss is the header check path of the placement repair record in both builds.
