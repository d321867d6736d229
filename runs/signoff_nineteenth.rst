Run signoff_nineteenth: release 2.0 from one commit, SIGNOFF PASS with the spare keep-out failing
=================================================================================================

State: a clean clone of commit e5dcb9d with an empty build folder and an empty HOME, ``make signoff-2.0 NUM_CORES=8 SIGNOFF_ARGS=--record`` pinned to cores 0 to 7, 16:05 to 17:59 UTC. Nothing in the clone changed while it ran. signoff/pending held the spare keep-out row.

Sign-off gave::

   SIGNOFF PASS rpr_fsu_grade150: 30 passed; not applicable: frozen, rebuilt, levels, record

with DRC the longest check (2,350 s). The figures that ``--record`` wrote into the clone's runs/signoff.csv were equal, figure for figure, to run signoff_eighteenth's rows (the file did not change): setup +0.111 ns, hold +0.045 ns, 792,920 um2, 47.256 mW, 29,659 synthesized cells. The flow is deterministic at a fixed thread count, and the stages of run signoff_eighteenth built after its move to 3dffe87 had the same inputs as this run's.

Every project script and its failing case passed, the clock report, model check, port margins, scan shift, four-state, floorplan, divider phase, reset hold, clock fanout, abstract and the stage inputs of releases 1.0, 1.1.1, 1.3 and 1.4 among them, except the spare cell check with the keep-out, which failed as the open item says::

   FAIL: 249 spare gates with 576 pins in reach of Metal2 of 403 nets outside their islands

so ``make signoff-2.0`` ended with exit status 2. The keep-out route of the next commit (runs/spare_keepout.rst) was made for that item, and run signoff_twentieth judges it.
