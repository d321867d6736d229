Run signoff_twentieth: release 2.0, SIGNOFF PASS with every project script passing
==================================================================================

State: a clean clone of commit d2bd205 with an empty build folder and an empty HOME, ``make signoff-2.0 NUM_CORES=8 SIGNOFF_ARGS=--record`` pinned to cores 7 to 14, 17:28 to 19:30 UTC. Nothing in the clone changed while it ran, and signoff/pending was empty. The grade's RTL is the frozen series 01 to 05. The commit adds the spare keep-out route to the grade's last ECO stage (runs/spare_keepout.rst) and nothing else to the flow of run signoff_nineteenth.

Sign-off gave::

   SIGNOFF PASS rpr_fsu_grade150: 30 passed; not applicable: frozen, rebuilt, levels, record

and ``make signoff-2.0`` ended with exit status 0: every project script passed with its failing case, the scan shift through every chain, four-state, clock report, model check, port margins, floorplan, divider phase, reset hold, clock fanout, the abstract (byte for byte release 1.4's), the spare cell check with the keep-out, and the stage inputs of releases 1.0, 1.1.1, 1.3 and 1.4 (19, 3, 20 and 3 stamps equal) among them. The spare cell check wrote runs/spare_cells_2_0.rst::

   spare cells: 40 islands, 560 cells, 6,967 um2, core 17, ringlet 23, 1,040 gate pins clear by 0.35 um, written to runs/spare_cells_2_0.rst

The release run on the same checkout then passed (runs/release_2_0.rst).

Figures
-------

Sign-off's figures (runs/signoff.csv), the clock report of ``make clock-report`` and the model check of ``make model-check`` in the run:

======================================= ==================== ==================== ===============
figure                                  signoff_twentieth    signoff_eighteenth   goal or limit
======================================= ==================== ==================== ===============
func setup, slow                        +0.104 ns            +0.111 ns            +0.050
hold, every mode and corner             +0.039 ns            +0.045 ns            +0.030
cell area                               793,067 um2          792,920 um2          870,000
power, typical workload                 47.255 mW            47.256 mW            52.0
clock network power                     10.259 mW            10.258 mW            11.5
static IR drop                          0.096%               0.096%               3%
synthesized / placed cells              29,659 / 39,112      29,659 / 39,085      64,000
clock pin slew, typical                 98.8 ps              99.0 ps              150 ps
``clk_core`` latest sink, slow / fast   2.559 / 1.118 ns     2.557 / 1.118 ns     2.65
divided latest sinks, slow              2.510 / 2.460 ns     2.512 / 2.459 ns     2.95
skew in a domain, slow                  0.457 ns             0.454 ns             0.55
skew between clocks, slow / fast        0.318 / 0.150 ns     0.324 / 0.150 ns     0.45
model check, worst at any corner        0.8 ps               0.8 ps               20 ps
spare gate pins in reach of other nets  none                 576 of 1,040         none
DRC, LVS, antenna                       clean                clean                clean
======================================= ==================== ==================== ===============

The hold figure is shift and capture mode at the fast corner; functional hold at the fast corner is +0.054 ns. The bench gave 8.0 decision cycles and a transit latency of 9.0, coverage 99.8% of lines and 98.3% of branches, and mutants 29 of 30 and 20 of 20 in control logic. The mean clock arrivals at the slow corner were 2.073 ns (``clk_core``), 2.099 ns (``clk_ringlet``) and 2.153 ns (``clk_cfg``), and the port margins are in doc/integration_margins_2_0.rst (client inputs +0.346 ns of setup on ``client_copy_ready``). The worst setup path by clock pair is in runs/grade150_paths.rst, and the layout in runs/grade150_layout.png. DRC was the longest check (2,397 s).

Up to the last ECO route the stages had the same inputs as run signoff_nineteenth's, and the ECO read the same figures as in runs signoff_eighteenth and signoff_nineteenth: -1.704 ns on the routed wires before its sessions and +0.111 ns after its last round. The keep-out route then took setup to +0.104 ns.

Spare keep-out route
--------------------

The route after the last ECO route took 8 minutes at 8 threads, as in the trial on run signoff_eighteenth's database (k3 in runs/spare_keepout.rst)::

   spare keep-out: 576 pins of 249 spare gates within 0.35 um of Metal2 of 403 nets outside their islands
   eco held route: 403 nets to route, every other net held as special wiring
   eco held route: 0 violations left
   spare keep-out: no other net's Metal2 within 0.35 um of 1040 spare gate pins
   spare keep-out: 31 violations of the router's rule check after the splice, 4 new notches of a trunk against itself, 0 other new
   spare keep-out: 8 routed nets over the antenna rule: net655, ringlet0_tail_data\[48\], ringlet1_update_value\[25\], u_ringlet1_lookup/net2663, net3085, net4073, net4112, net4233
   eco compare: the wiring of 403 nets is the kept wires and the routed branches, shape for shape
   spare keep-out: 27 diodes on 8 nets over the antenna rule
   spare keep-out: 60 nets with Metal2 within 1.0 um of a diode routed again with them
   spare keep-out: 68 nets to route, wrote .../keepout/2/route_in.def
   eco held route: 0 violations left
   spare keep-out: 31 violations of the router's rule check after the splice, 0 new notches of a trunk against itself, 0 other new
   spare keep-out: 0 routed nets over the antenna rule
   eco compare: the wiring of 68 nets is the kept wires and the routed branches, shape for shape

The 27 diodes are the 27 cells that the run has over run signoff_eighteenth's 39,085, and 147 um2 of area. The four notch markers of the rerouted ``clock_ringlet_east_north_trunk_net`` went to sign-off's DRC with the final database, which passed.

Copy banks
----------

``make grade150-banks`` on the final database after the release run, with the flow's extraction at the slow corner::

   bank u_ringlet0_copy_bank_high/u_macro: 32 read bits, farthest capture flop 26.1 um, worst read slack 0.483 ns, B_MEN 1.338 ns, B_REN 1.733 ns
   bank u_ringlet0_copy_bank_low/u_macro: 32 read bits, farthest capture flop 24.9 um, worst read slack 0.483 ns, B_MEN 0.186 ns, B_REN 0.575 ns
   bank u_ringlet1_copy_bank_high/u_macro: 32 read bits, farthest capture flop 26.6 um, worst read slack 0.386 ns, B_MEN 0.935 ns, B_REN 1.316 ns
   bank u_ringlet1_copy_bank_low/u_macro: 32 read bits, farthest capture flop 25.3 um, worst read slack 0.486 ns, B_MEN 0.868 ns, B_REN 1.253 ns
