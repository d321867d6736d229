Timing model
============

State: the final database of the second sign-off run, with sign-off's SPEF of each corner (slow 1.12 and fast 0.88 times the typical capacitance), views written by flow/views.tcl of commit 07d2712, one corner a session as ``make views`` runs it, and checked by ``make model-check``.

Missing arcs
------------

The timing model written before this run had setup, hold and clock-to-output arcs only on the ``clk_core`` ports. The ringlet ports, the configuration ports, ``rst_ringlet_n`` and ``rst_cfg_n`` (460 pins) had none, and the hold arcs of ``rst_n`` covered only its ``clk_core`` registers. write_timing_model relates arcs only to clocks that have a port among their sources, and ``clk_ringlet`` and ``clk_cfg`` start inside the block. The check on that model, on the same database::

   worst difference 1277.0 ps over 64 figures, tolerance 20 ps
   FAIL rst_n hold rise: model -0.196 ns, block 1.081 ns, beyond 0.020 ns

with 84 more figures reported as having no arc. The views session now declares the divided clocks again, as the constraints declare them, with the ``clk_core`` port as a second source that is stopped right behind the port. Their arcs are then written against ``clk_core``. A port with several clocks loses its clock tree arcs, so these are taken from a first model written with the constraints as read.

Clock-to-output delays first read up to 143 ps short at the slow corner. The model's load index is the whole net, so the port's own wire capacitance (the pin's capacitance in the model) must be added to the external load before the table is read. With that, every figure agreed.

Results
-------

============ ===================== ===================== =====================
corner       worst difference      figures compared      largest OCV share
============ ===================== ===================== =====================
slow         3.3 ps                148 on 48 ports       0.465 ns (setup)
typical      3.2 ps                148                   0.288 ns (setup)
fast         2.1 ps                148                   0.187 ns (setup)
============ ===================== ===================== =====================

``make model-check-case`` shifts the setup arc of ``client_add_valid`` by 0.2 ns in a copy of the slow model, and the check fails with::

   FAIL client_add_valid setup rise: model 1.117 ns, block 0.917 ns, beyond 0.020 ns

The model holds nominal delays, because write_timing_model leaves out the 5% derates of the constraints. The OCV share above is what the derates add to the block's own figures, and the integration notes give it to the chip. The same sessions showed the ``client_copy_ready`` budget missed at the slow corner (-0.633 ns with the func constraints, at a clock gate enable in ``copy_merge``) and the mean ``clk_ringlet`` arrival at 3.071 ns at the slow corner against the insertion limit of 3.0 ns.

Not checked
-----------

Only 48 ports are sampled. The model's minimum clock-to-output delay and the shift and capture modes have no model to compare. The views were not written on a database with the rebuilt clock unit.
