Release 2.1 trials to placement
===============================

Release 2.1 is release 2.0 with three RTL patches (eco/mend150), so it was first taken to placement as release 2.0 was: ``make mend150-trial``, 8 threads, synthesis at 6.667 ns, placement, scan stitch and placement repair, then setup at the slow corner by clock pair with ideal clocks and 0.45 ns more uncertainty between clocks (flow/grade150/trial_timing.tcl). Release 2.0's best trial (runs/grade150_trial.rst, t3) had every pair at +0.244 ns or more.

Trial m1: the first copy patch
------------------------------

The first form of patch 02 started the new copy at ``copy_start + start_copy`` and counted ``copy_drop`` by ``value + (twice ? 2 : 1)``, with ``twice`` made in the same cycle. 36,483 cells, 737,142 um2.

==========================  ========  ========  =======
pair                        WNS (ns)  TNS (ns)  failing
==========================  ========  ========  =======
clk_core to clk_core        +0.318    0         0
clk_core to clk_ringlet     -2.972    -65.108   54
clk_ringlet to clk_core     +0.539    0         0
clk_ringlet to clk_ringlet  +0.659    0         0
clk_cfg to clk_ringlet      +0.500    0         0
==========================  ========  ========  =======

Every failing path starts at the bank release hold (``u_ringlet1_bank_release_hold/running``, ``clk_core``), whose crossing has one root period::

  -2.972 clk_core clk_ringlet u_ringlet1_bank_release_hold/running$_DFF_PN0_/Q -> u_ringlet1_copy_writer/write_pointer[8]$_DFF_PN0_/D
  -1.826 clk_core clk_ringlet u_ringlet0_bank_release_hold/running$_DFF_PN0_/Q -> u_ringlet0_counters/g_counter[3].value[2]$_DFF_PN0_/D
  -0.589 clk_core clk_ringlet u_ringlet1_bank_release_hold/running$_DFF_PN0_/Q -> u_copy_merge/ringlet1_descriptor_space$_DFF_PN0_/D

The full test, the start decision, then fed the carry of the 9-bit write pointer adder and the select of a 32-bit count, and the start decision compared the bank release with a pointer chosen by ``copying`` rather than with the write pointer alone.

Trial m2: patch 02 as released
------------------------------

The new copy's pointer is a choice between ``copy_start`` and ``copy_start + 1``, both made from flops. The drop events are registered and counted a cycle late, so the count's carry chain starts at a flop. The start test keeps release 2.0's compare of the write pointer, since the release never passes a copy's start and the bank cannot be full there. 36,285 cells, 735,182 um2.

==========================  ========  ========  =======
pair                        WNS (ns)  TNS (ns)  failing
==========================  ========  ========  =======
clk_core to clk_core        +0.278    0         0
clk_core to clk_ringlet     +0.329    0         0
clk_core to clk_cfg         +0.306    0         0
clk_ringlet to clk_core     +0.218    0         0
clk_ringlet to clk_ringlet  +0.333    0         0
clk_ringlet to clk_cfg      +6.549    0         0
clk_cfg to clk_core         +1.176    0         0
clk_cfg to clk_ringlet      +0.286    0         0
clk_cfg to clk_cfg          +5.727    0         0
inputs to clk_core          +0.321    0         0
==========================  ========  ========  =======

The worst path is release 2.0's, from ringlet 1's read pointer hold to ``client_add_ready`` (+0.218 ns, 26 ps below release 2.0's trial t3), and the whole flow started from this trial. The worst input path runs from ``client_copy_ready`` into the client copy data registers, whose data input now also takes the port hold (+0.321 ns, against +0.353 ns in t3).

Trial m3: counters that count two only where they must
------------------------------------------------------

After the first layout (runs/mend150_first_layout.rst) the counter module counts two only at the counter that its ``TWICE`` parameter names (ringlet counter 3, ``copy_drop``), so the client counters are release 2.0's increments again. 36,359 cells, 734,970 um2.

==========================  ========  ========  =======
pair                        WNS (ns)  TNS (ns)  failing
==========================  ========  ========  =======
clk_core to clk_core        +0.280    0         0
clk_core to clk_ringlet     +0.339    0         0
clk_core to clk_cfg         +0.363    0         0
clk_ringlet to clk_core     +0.323    0         0
clk_ringlet to clk_ringlet  +0.276    0         0
clk_ringlet to clk_cfg      +6.081    0         0
clk_cfg to clk_core         +1.169    0         0
clk_cfg to clk_ringlet      +0.263    0         0
clk_cfg to clk_cfg          +5.655    0         0
inputs to clk_core          +0.334    0         0
==========================  ========  ========  =======

Every pair has +0.263 ns or more, 19 ps more than release 2.0's trial t3, and the whole run of release 2.1 started from this trial.

Trial m4: window select
-----------------------

After run signoff_twentyfourth (runs/signoff_twentyfourth.rst) missed setup on ringlet 1's window update, release 3.0's timing patch 04 was applied as release 2.1's patch 05: the select between ringlet 1's two window tests stands in a module of its own. 36,412 cells, 734,598 um2.

==========================  ========  ========  =======
pair                        WNS (ns)  TNS (ns)  failing
==========================  ========  ========  =======
clk_core to clk_core        +0.310    0         0
clk_core to clk_ringlet     +0.272    0         0
clk_core to clk_cfg         +0.303    0         0
clk_ringlet to clk_core     +0.318    0         0
clk_ringlet to clk_ringlet  +0.486    0         0
clk_ringlet to clk_cfg      +5.114    0         0
clk_cfg to clk_core         +0.846    0         0
clk_cfg to clk_ringlet      +1.803    0         0
clk_cfg to clk_cfg          +5.089    0         0
inputs to clk_core          +0.310    0         0
==========================  ========  ========  =======

The window pair rose from +0.276 to +0.486 ns and the configuration values' path into the same select from +0.263 to +1.803 ns, and no pair fell below +0.272 ns. No whole run has been made of this trial's placement.
