Stage inputs of releases 1.0, 1.1.1 and 1.3
===========================================

State: scripts/stage_inputs.py in a checkout of commit 92aec5b, the commit that run signoff_eighth built, and ``make stage-inputs`` in a checkout of commit 425ced5, which holds the later fix of the recovery repair stage. Each checkout stood at the path of run signoff_seventh's checkout, with its build folder holding links to that run's databases. Both gave the lines below. The stamps compared are those that run signoff_seventh's ``make signoff`` left for variants ``base`` (release 1.0's layout) and ``hop_mismatch`` (release 1.1.1's ECO), written at commit 288c368.

A stamp holds the settings string of its stage and the SHA-256 and path of every input, and make reruns a stage only when its stamp changes. The script takes from ``make -n`` the stamp recipe that the checkout writes for each stamp of the folder, hashes the inputs that it names and compares every line. Release 1.2's flow lives in variant ``recovery``, whose stage scripts and settings are in flow/recovery, so a change to it reaches neither of the older variants.

::

   make stage-inputs FLOW_VARIANT=base STAGE_STAMPS=.../signoff_seventh/flow/base/stamps
   same      base 2_1_floorplan: 5 inputs
   ...
   same      base 6_final: 6 inputs
   same      base synth: 22 inputs
   stage inputs: 19 of 19 stamps of base equal

   make stage-inputs FLOW_VARIANT=hop_mismatch STAGE_STAMPS=.../signoff_seventh/flow/hop_mismatch/stamps
   same      hop_mismatch 6_1_eco: 16 inputs
   same      hop_mismatch 6_final: 6 inputs
   same      hop_mismatch synth: 22 inputs
   stage inputs: 3 of 3 stamps of hop_mismatch equal

Every stage of both variants has the inputs that it had at commit 288c368, so ``make signoff-1.0`` and ``make signoff-1.1.1`` rebuild those releases as before. ``make stage-inputs-case`` copies one stamp with its settings line changed and shows the script failing on it (``DIFFERENT base 2_1_floorplan: line 1: '18 ' against '8 '``), and a stamp with its thread count changed from 8 to 4 failed in the same way.

The same two commands in a checkout of commit 004ad41, which holds release 1.2's second attempt (run signoff_ninth: the tree stage's gate lift, the ECO's setup target and last round, all in variant ``recovery``), against the same stamps of run signoff_seventh, gave the same lines: ``stage inputs: 19 of 19 stamps of base equal`` and ``stage inputs: 3 of 3 stamps of hop_mismatch equal``. The Makefile's new stage ``6_2_eco`` and the final stage's input are set for variant ``recovery`` alone, and the final stage of the other variants keeps ``6_1_eco.odb`` as its input.

The same two commands in a checkout of commit 73f674e, which holds release 1.3's variant ``planned`` (its own folder flow/planned, the shared clock unit script flow/recovery/clock_unit.tcl, the cell account's new option and the clock report's gate endpoints found by cell), against the same stamps, gave ``stage inputs: 19 of 19 stamps of base equal`` and ``stage inputs: 3 of 3 stamps of hop_mismatch equal``.

The same two commands in a checkout of commit 012a29d, release 1.3 as run signoff_fifteenth built it (the planned tree with double-width trunks and the trim pass, and the recovery scripts' changes to the ECO route and the last ECO round), against the same stamps, gave ``stage inputs: 19 of 19 stamps of base equal`` and ``stage inputs: 3 of 3 stamps of hop_mismatch equal``.

Release 1.3's stages (variant ``planned``) are compared in the same way. Run signoff_fifteenth wrote their stamps at commit 012a29d in a checkout at another path, so the script now takes the writing checkout's path from each stamp, hashes the build's files in the folder that holds the stamps (``STAGE_BUILD``, by default three levels above ``STAGE_STAMPS``) and every other input in the checkout that runs it. ``make -n`` takes synthesis and the release database as up to date, because make runs their recipe lines even under ``-n`` and the synthesis line writes its log into the build folder. In a checkout of commit 2958f5f with this change:

::

   make stage-inputs FLOW_VARIANT=planned STAGE_STAMPS=.../signoff_fifteenth/flow/planned/stamps
   same      planned 2_1_floorplan: 9 inputs
   ...
   same      planned 6_2_eco: 15 inputs
   same      planned 6_final: 10 inputs
   same      planned synth: 22 inputs
   stamps written in /work/rel13f, databases read in .../signoff_fifteenth
   stage inputs: 20 of 20 stamps of planned equal

   make stage-inputs-case FLOW_VARIANT=planned STAGE_STAMPS=.../signoff_fifteenth/flow/planned/stamps
   DIFFERENT planned 2_1_floorplan: line 1: '18 ' against '8 '
   stage input check fails on the changed stamp

The same checkout gave ``stage inputs: 19 of 19 stamps of base equal`` and ``stage inputs: 3 of 3 stamps of hop_mismatch equal`` against run signoff_seventh's stamps, now without a checkout at that run's path. A copy of the ``6_2_eco`` stamp with the hash of flow/planned/eco_last.tcl changed failed on its line 10. Release 1.3's stages therefore rebuild unchanged as long as the scripts and settings of variant ``planned`` stay as they are.

Release 1.4 adds its own variant and leaves these stages alone. In the checkout of run signoff_sixteenth (commit 65c4755, release 1.4), ``make stage-inputs FLOW_VARIANT=planned`` gave ``stage inputs: 20 of 20 stamps of planned equal`` against run signoff_fifteenth's stamps and against the stamps that run signoff_sixteenth itself wrote, and the release 1.3 final DEF that it built is byte for byte run signoff_fifteenth's. At the head that records it, base gave 19 of 19 and hop_mismatch 3 of 3 against run signoff_seventh's stamps, and planned 20 of 20 against run signoff_fifteenth's.

Stage inputs in a clean build
-----------------------------

Release 2.0 is signed off in an empty build folder, which holds no database of the earlier releases, so ``make stage-inputs`` has nothing there to hash. The stamps of the signed-off builds are therefore committed in runs/stamps (runs/stamps/README.rst), and ``make stage-inputs-releases`` compares this checkout with them for variants ``base``, ``hop_mismatch``, ``planned`` and ``status_write``. With ``--recorded-databases`` the script compares a file of the build's flow folder that the build lacks by its path alone, with the hash that the stamp records, and reports how many it did not hash. A database that the build does hold is hashed as before. The patched copies of the sources (build/eco_source and build/eco_source_status_write) are not databases: the target builds them first with ``make eco-source`` and ``make status-write-source`` and hashes them, so that a change to rtl/ or to a patch shows in the synthesis stamps. ``--all-stages`` also fails on a stamp that the checkout writes for the variant (``make -n final`` and synthesis) and the committed folder lacks. ``--default-settings`` reads the Makefile without the calling make's command-line variables, because ``make signoff-2.0 NUM_CORES=4`` would otherwise change the thread count in every stamp. ``make signoff-2.0`` runs the target and its case.

In a checkout of this change with an empty build folder:

::

   make stage-inputs-releases
   same      base 2_1_floorplan: 5 inputs, 1 database not hashed
   ...
   same      base synth: 22 inputs
   stamps written in /work/rel111, databases read in .../build
   not hashed: 18 databases missing from .../build, compared by path with the hash in their stamp
   stage inputs: 19 of 19 stamps of base equal
   not hashed: 3 databases missing from .../build, compared by path with the hash in their stamp
   stage inputs: 3 of 3 stamps of hop_mismatch equal
   not hashed: 19 databases missing from .../build, compared by path with the hash in their stamp
   stage inputs: 20 of 20 stamps of planned equal
   not hashed: 3 databases missing from .../build, compared by path with the hash in their stamp
   stage inputs: 3 of 3 stamps of status_write equal

   make stage-inputs-releases-case
   DIFFERENT hop_mismatch 6_1_eco: line 7: '00000000d4c09fcf...  flow/hop_mismatch_eco.tcl' against '3e518f51d4c09fcf...  flow/hop_mismatch_eco.tcl'
   DIFFERENT hop_mismatch 6_1_eco: line 2: 'f848cbee...  /work/rel111/build/flow/base/5_3_clock.odb' against '(not in the stamp)  /work/rel111/build/flow/base/6_final.odb'
   release stage input check fails on the changed script and on the moved database

A line added to rtl/add_buffer.sv failed the synthesis stamp of all four variants, the two patched copies included, and a blank line added to flow/planned/eco_last.tcl failed ``planned 6_2_eco`` on its line 10. ``make stage-inputs`` against the build folders of runs signoff_seventh and signoff_sixteenth still gave 19 of 19 (base), 3 of 3 (hop_mismatch), 20 of 20 (planned) and 3 of 3 (status_write), with the same lines as before the change.

The check cannot see a database of the right path with other content, since it takes that hash from the stamp. The stage that writes the database is held to its own stamp, so the chain of stages is covered from synthesis on. No stamp records the tools' versions.
