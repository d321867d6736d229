Run signoff_twentysixth: release 2.1, one make signoff from a clean checkout, SIGNOFF PASS at 150 MHz and at 133.3 MHz
======================================================================================================================

State: a clean clone of commit c204535, the first commit whose ``make signoff`` judges release 2.1, with an empty build folder (a new folder under /var/cache) and an empty HOME. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran pinned to cores 0 to 7 from 19:45 UTC, without a stop and without a change of commit, and ``make signoff-2.1-133 NUM_CORES=8 SIGNOFF_ARGS=--record`` followed in the same clone and build folder once it had ended. The release runs followed on the same build (runs/release_2_1.rst). Beside the run, ``.ci/run`` with an empty HOME on a second clean clone of c204535, pinned to cores 8 to 14, passed in 874 s.

Stages
------

============  ============  ==========================================================================================
stage         ended (UTC)   what the run printed
============  ============  ==========================================================================================
synthesis     19:45         30,404 cells
5_3_clock     20:24         the clock stage on the routed database
6_1_eco       20:58         ``eco func slow setup before: setup -1.552 ns`` on the routed database; the rounds' figures
                            equal run signoff_twentyfifth's, line for line
6_2_eco       21:27         last round: ``eco strong buffers: 91, 90 of them on failing paths``, then +0.217 ns,
                            +0.177 ns on the first route's extracted wires, ``eco hold pass 1: 1 pins``
keep-out      21:27         four rounds of 384, 17, 14 and 4 nets, each held route with 0 violations left, no net
                            freed; 4, 1, 1 and 0 nets over the antenna rule after rounds 1 to 4
6_final       21:28         ``spare status: 560 spare cells at their placed locations, 1 given their placed status
                            back: spare_21_sdfrbpq_1_0``
GDS           21:29         the GDS, then the views of each corner in a session of their own
sign-off      22:24         ``SIGNOFF PASS rpr_fsu_mend150: 30 passed; not applicable: frozen, rebuilt, levels,
                            record``; DRC took 2,904 s
scripts       22:33         make ended with exit status 0
============  ============  ==========================================================================================

``make picture FLOW_VARIANT=mend150`` on the final database drew the committed runs/mend150_layout.png pixel for pixel (``compare -metric AE``: 0; the files differ only in the PNG's date), so the picture stays as committed.

The final DEF and netlist (6_final.def, 6_final.v) are byte for byte those of run signoff_twentyfifth, which began at commit dc8591c and went on at four later commits; the SPEF and GDS differ only in their date stamps. The figures written to runs/signoff.csv are those already committed, and ``make spare-cells`` rewrote runs/spare_cells_2_1.rst with this build's path in its header and no other change.

Sign-off at 150 MHz
-------------------

``make signoff`` (``make signoff-2.1``) gave::

   SIGNOFF PASS rpr_fsu_mend150: 30 passed; not applicable: frozen, rebuilt, levels, record

and every project script passed with its failing case: scan shift through every chain (3,351 shifts, at least 1,381 zeros through each synchronizer stage), four-state (1,528 ``clk_core`` cycles), the clock report, the model check (1.0 ps worst over 148 figures at each corner), port margins (doc/integration_margins_2_1.rst, unchanged), floorplan and scan, divider phase, reset hold, clock fanout, the abstract against release 1.4's, the spare cell check with the keep-out (``spare cells: 40 islands, 560 cells, 6,967 um2, core 18, ringlet 22, 1,040 gate pins clear by 0.35 um``), the hand-off SDCs in plain ``sta``, the fault cases (the ``window`` and ``cut_frames`` runs fail on release 2.0's RTL and pass on release 2.1's) and the stage inputs of releases 1.0, 1.1.1, 1.3, 1.4 and 2.0 (19, 3, 20, 3 and 20 stamps equal).

Sign-off at 133.3 MHz
---------------------

``make signoff-2.1-133`` wrote the views again from the same final database and ran ``signoff run signoff/rpr_fsu_mend133.toml -j 8 --out build/signoff_133 --record`` from 22:38 UTC, which gave::

   SIGNOFF PASS rpr_fsu_mend133: 30 passed; not applicable: frozen, rebuilt, levels, record

and make ended at 23:32 UTC with exit status 0. DRC took 3,090 s.

Figures
-------

================================ ============================= ============================= =================
figure                           150 MHz (mend150)             133.3 MHz (mend133)           goal, 150 / 133.3
================================ ============================= ============================= =================
func setup, slow                 +0.240 ns                     +1.048 ns                     +0.050
hold, every mode and corner      +0.057 ns                     +0.057 ns                     +0.030
cell area                        810,166 um2                   810,166 um2                   870,000 / 845,000
power, typical workload          47.781 mW                     42.482 mW                     52.0 / 46.0
clock network power              11.010 mW                     9.789 mW                      11.5 / 10.0
static IR drop (VDD)             0.107%                        0.095%                        3%
synthesized / placed cells       30,404 / 40,231               the same                      64,000
coverage, lines / branches       100.0% / 98.3%                the same
mutants, all / control logic     29 of 30 / 20 of 20           the same
DRC, LVS, antenna                clean                         clean                         clean
================================ ============================= ============================= =================

The worst setup path at 150 MHz runs from ``u_add_dispatch/port_ringlet[1]`` to ``clock_gate_copy_147/GATE`` (+0.240 ns), and the worst hold path (+0.057 ns) is at the fast corner. ``make clock-report`` at the slow corner: latest sinks 2.404 ns (``clk_core``), 2.496 ns (``clk_ringlet``) and 2.527 ns (``clk_cfg``), skew in a domain 0.325, 0.390 and 0.313 ns, and the worst crossing pair 0.388 ns (limit 0.45); at the fast corner 1.029, 1.055 and 1.066 ns, 0.139, 0.151 and 0.122 ns, and 0.160 ns. Sign-off read 100.2 ps of clock pin slew (limit 150) and at most 0.220 ns of port skew (limit 0.5). The mean clock arrivals at the slow corner were 2.095 ns (``clk_core``), 2.134 ns (``clk_ringlet``) and 2.283 ns (``clk_cfg``).
