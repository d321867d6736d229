Third clock tree: domain clock gates
====================================

State: four builds of the same RTL, each by ``make route`` with ``NUM_CORES=8``: A at commit c74769b (domain gates, leaf padding towards the latest sink), B on the working tree before commit 86ced75 (domain delay only), C at commit 86ced75 (domain delay, then leaf padding towards the common median) D at commit eb8a8f6 (C with the functional clock gates moved to their trees after the build and the clock buffers over fanout 8 split) and E at commit 2f3bf1b (the gates moved to their sinks before the build). Each routed database (``5_2_route.odb``, before any ECO) was measured by ``make clock-report``, one corner a session, and by sign-off's timing checks (``signoff run signoff/rpr_fsu.toml --only parasitics,slack,clocks,electrical -D variant=...``). The clock report of builds A and B first read the wires with the flow's extraction rules, which have no via resistance; from build B on it reads them as sign-off extracts them (the kit's reference rules, the cut resistances and the capacitance scale of each corner, flow/parasitics.tcl).

Cause
-----

In the second tree the divided clocks were the divider's flop outputs. Their clock-to-output delay (0.43 ns slow, 0.2 ns fast) sat in the divided trees only, and the ``clk_core`` branch carried two buffers to match it. Cells and the long trunk west scale differently between the corners, so the branches met at the fast corner and parted by up to 1 ns at the slow one. The clock unit also stood at the east edge, about 1,000 um from the ringlet logic (runs/route_final.rst: ``clk_ringlet`` skew 0.803 ns, skew between clocks up to 1.009 ns at the slow corner).

Fix
---

The root clock now drives three ``sg13g2_slgcp_1`` gates, one for each domain, and each gate drives a ``sg13g2_buf_16`` that drives its tree. The ``clk_core`` gate is always enabled, and the divider (now a ``clk_core`` sink) enables the other two. Every branch therefore passes the same cells to the same depth before its own tree. The root multiplexer and the three gates stand together east of the group filter, 744 um from the west core edge, halfway between the ringlet logic and the ``clk_core`` logic, and the port buffer stands at the clock port. The test multiplexers of the divided trees, their matched delays and the divider's data buffers are gone.

First build: leaf padding
-------------------------

The first build kept the leaf padding of the second tree, now towards the latest sink of all three domains (1,635, 629, 153 and 7 leaves padded in four passes). Once routed and extracted, the skews fell to about half of the second tree's, but the slow corner still missed:

============ ====== ============== ============== ============== ==============
domain       corner insertion (ns) skew (ns)      second tree    limit
============ ====== ============== ============== ============== ==============
clk_core     slow   2.147          0.498          0.431          0.6
clk_ringlet  slow   2.201          0.612          0.803          0.6
clk_cfg      slow   1.961          0.171          0.286          0.6
clk_core     fast   0.917          0.206                         0.6
clk_ringlet  fast   0.937          0.262                         0.6
clk_cfg      fast   0.835          0.067                         0.6
============ ====== ============== ============== ============== ==============

Skew between clocks was -0.529 to 0.337 ns at the slow corner (``clk_core`` to ``clk_ringlet``) and within -0.219 to 0.148 ns at the fast corner. Sorting the 10,541 sinks by the number of padding cells and gates on their path showed the cause. Unpadded sinks behind two gates arrived at 1.62 to 1.76 ns at the slow corner, and ungated sinks padded once at 1.65 to 2.10 ns (median 2.07). A padding cell takes 0.21 to 0.36 ns there, so the placement estimate, which overrates the wire delay of the ungated trunks, had padded leaves that were already on time. Only the ``clk_cfg`` tree, with 252 sinks and fewer buffer levels, was early as a whole.

Sign-off's checks on that routed database before any ECO gave func setup -1.958 ns at the slow corner on 352 endpoints. The worst paths run through chains of ``sg13g2_buf_1`` that ``repair_design`` had put on high-fanout nets (``fanout4463`` to ``fanout4460``, 0.7 to 1.0 ns each into 120 to 166 fF), behind a launch flop padded by three delay cells and in front of a capture flop padded by two::

   1.4120    4.0775 ^ u_copy_merge/captured_from[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.7275    5.3669 ^ u_copy_merge/fanout4463/X (sg13g2_buf_1)
   1.0381    6.4050 ^ u_copy_merge/fanout4462/X (sg13g2_buf_1)
   0.9157    7.3207 ^ u_copy_merge/fanout4461/X (sg13g2_buf_1)
   0.7089    8.0297 ^ u_copy_merge/fanout4460/X (sg13g2_buf_1)
  -1.9578   slack (VIOLATED)

The reset nets from the synchronizers had the same chains (``fanout3143`` to ``fanout3114``).

Second build: domain delay
--------------------------

Leaf padding is removed. After the trees are built, each domain's median sink arrival is compared with the latest domain median, and a domain that leads by more than 0.06 ns gets ``sg13g2_buf_8`` stages between its tree driver and its tree, one at a time, until it is within that. The balancing delay is then made of the same cells as the trees, in one place, and off every leaf. ``sg13g2_buf_1`` is on the repair stages' dont-use list, so fanout repair builds its trees of ``sg13g2_buf_2`` and larger. At placement the medians were 2.670 ns (``clk_core``), 2.620 ns (``clk_ringlet``, one stage) and 2.636 ns (``clk_cfg``, three stages).

Once routed, and read with the flow's rules, the domain delay alone left the SRAM clock pins 0.4 to 0.7 ns ahead of the bulk of their domains, because the builder hangs them on short branches near the root (``u_ringlet1_copy_bank_high/u_macro/B_CLK`` at 1.028 ns against a median of 1.76 ns). Read as sign-off reads them, the same database spread much further (``clk_core`` 1.480 to 2.643 ns, ``clk_ringlet`` 1.640 to 3.066 ns at the slow corner). The flow's own extraction, without via resistance, had hidden two thirds of the spread, so every clock figure below is taken with sign-off's extraction.

Third build: domain delay and median padding
--------------------------------------------

Build C pads a leaf only where its sinks lead the common median of the three domains by more than 0.25 ns (388, 106, 3 and 2 leaves in four passes), so the SRAM pins and short branches come up and the bulk is left alone. Clock report on sign-off's extraction, before any ECO:

============ ====== ============== ========= ====== ============== =========
domain       corner insertion (ns) skew (ns) limit  insertion lim. result
============ ====== ============== ========= ====== ============== =========
clk_core     slow   2.740          0.567     0.6    2.7            insertion
clk_ringlet  slow   3.273          1.101     0.6    3.0            both
clk_cfg      slow   2.627          0.286     0.6    3.0            met
clk_core     fast   1.156          0.188     0.6    2.7            met
clk_ringlet  fast   1.533          0.608     0.6    3.0            skew
clk_cfg      fast   1.186          0.161     0.6    3.0            met
============ ====== ============== ========= ====== ============== =========

Skew between clocks reached 0.837 ns (``clk_core`` to ``clk_ringlet``) at the slow corner and 0.483 ns at the fast one. The late tail of ``clk_ringlet`` is one branch: the add buffer's output gate in ``u_ringlet0_add_buffer`` took 0.89 ns at the slow corner (1.538 to 2.426 ns), because the weak ``sg13g2_slgcp_1`` stays beside its enable logic while the builder puts its tree at the middle of its sinks, and the gate drives that wire. A padding cell from the placement estimate then sat behind it (3.27 ns at ``u_ringlet0_add_buffer/add_data[62]``).

Fourth and fifth builds: clock gates at their sinks
---------------------------------------------------

Build D moved every functional clock gate to the middle of its tree's loads once the trees were built, and split the 10 clock buffers that the builder had left with 16 sinks. The fanout misses went to none and the ``clk_ringlet`` port register skew passed, but the late branch stayed: the wire from the parent leaf to the moved gate now took the 0.79 ns (1.568 to 2.353 ns). Build E moves the gates to the middle of their sinks before the trees are built, so that the parent tree reaches each gate where its own tree starts. Clock report on sign-off's extraction, before any ECO, in ns:

============ ====== ========== ======== ========== ======== ========== ======== ======
domain       corner C insert.  C skew   D insert.  D skew   E insert.  E skew   limit
============ ====== ========== ======== ========== ======== ========== ======== ======
clk_core     slow   2.740      0.567    2.757      0.536    2.757      0.456    2.7 / 0.6
clk_ringlet  slow   3.273      1.101    3.173      0.997    3.210      0.738    3.0 / 0.6
clk_cfg      slow   2.627      0.286    2.745      0.326    2.686      0.287    3.0 / 0.6
clk_core     fast   1.156      0.188    1.180      0.194    1.218      0.239    2.7 / 0.6
clk_ringlet  fast   1.533      0.608    1.434      0.465    1.500      0.490    3.0 / 0.6
clk_cfg      fast   1.186      0.161    1.221      0.166    1.197      0.152    3.0 / 0.6
============ ====== ========== ======== ========== ======== ========== ======== ======

Worst skew between clocks, in ns, against 0.5:

========== ====== ====== ======
corner     C      D      E
========== ====== ====== ======
slow       0.837  0.731  0.822
fast       0.483  0.387  0.493
========== ====== ====== ======

Build E meets every limit at the fast corner. At the slow corner the bulk of each domain lies within 0.46 ns, and the misses come from a short late tail of ``clk_ringlet``, the add data flops of both add buffers behind their output gates (``u_ringlet1_add_buffer/add_data[44]`` at 3.21 ns), and from the ``clk_core`` insertion being 0.06 ns over its limit. Sign-off's ``clocks`` check on build D passed port register skew and left only the clock pin slew at the typical corner on four ``u_ringlet0_receive/hold_data`` flops (385 ps against 150 ps), whose leaf wire is long.

What was not done
-----------------

The padding and the domain delay still decide from the placement estimate, which ranks the branches differently from the extracted wires, so a padded leaf can come out late. Balancing on the extracted routed database (padding early leaves inside the ECO, where the arrivals are known) was not scripted in this session. The clock nets have no non-default rule, so every via on them costs sign-off's full cut resistance. Build E is the database of the third sign-off run.
