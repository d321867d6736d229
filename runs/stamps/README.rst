Stamps of the signed-off releases
=================================

Generated files, written by the Makefile's stamp macro in the sign-off builds below and copied unchanged from their stamp folders. They are not edited. ``make stage-inputs-releases`` compares this checkout's stage inputs with them (runs/stage_inputs.rst).

============ ======= ===================== ============================== ======
folder       release run                   commit of the writing checkout stamps
============ ======= ===================== ============================== ======
base         1.0     signoff_seventh       034cf9e                        19
hop_mismatch 1.1.1   signoff_seventh       288c368                        3
planned      1.3     signoff_sixteenth     65c4755                        20
status_write 1.4     signoff_sixteenth     65c4755                        3
grade150     2.0     signoff_twentieth     d2bd205                        20
============ ======= ===================== ============================== ======

The stamps name the writing checkout's files by its path (/work/rel111 for run signoff_seventh, /work/rel14 for run signoff_sixteenth, /work/rel20d for run signoff_twentieth). Release 1.0's stages are those of 288c368 (runs/signoff_seventh.rst). Release 1.3's stamps hold the stage inputs of run signoff_fifteenth, which signed it off, at another checkout path (runs/stage_inputs.rst).
